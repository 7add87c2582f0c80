# acs_port: one root-port partition, placed six times in acs_top.
# Limits from the specification. Port budgets of this level follow the
# top's and are kept in the level's own configuration.

kind = "block"
kit = "asap7"
cells = 102000                       # ceiling: twice the 51,000-cell estimate

[limits]
ir_drop_pct = 0.5                    # the partition's share of the 2.5% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 1.8              # two-port
fakeram_32x46 = 1.2                  # single-port
fakeram7_64x28 = 1.2
fakeram7_128x64 = 1.2
fakeram_256x64 = 1.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407                   # 1.35 GHz
uncertainty_ns = [0.008, 0.022]      # hold, setup

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                     # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.022]
