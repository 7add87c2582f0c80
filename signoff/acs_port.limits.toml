# acs_port: one root-port partition, placed six times in acs_top.
# Limits from the specification. Port budgets of this level follow the
# top's and are kept in the level's own configuration.

kind = "block"
kit = "asap7"
cells = 102000                       # ceiling: twice the 51,000-cell estimate

[limits]
ir_drop_pct = 0.7                    # the partition's share of the 2.5% rail budget; the top has 1.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# No power.macro_mw: sign-off adds it to each SRAM's Liberty power, and the
# Liberty views already draw more than the specification's 1.8 mW (two-port)
# and 1.2 mW (single-port) for an SRAM clocked every cycle (2.69 pJ a cycle
# on each clock pin). The project's own script holds each SRAM's power in
# the sign-off run at or above those figures.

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
