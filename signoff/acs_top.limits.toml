# acs_top: the unit's top level, holding six acs_port partitions, the
# peer crossbar, the register ring head and the pass-through stages.

kind = "block"
kit = "asap7"
cells = 46000                        # ceiling: twice the 23,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.8                    # the top's share of the 2.5% rail budget; the partition has 0.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407                   # 1.35 GHz
uncertainty_ns = [0.008, 0.022]      # hold, setup

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0                     # register ring, 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["scan_clk", "scan_ring_clk"]
modes = ["shift"]
period_ns = 10.0                     # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["rp*"]
modes = ["func"]
input_ns = [0.0, 0.300]              # root ports
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["hb_*"]
modes = ["func"]
input_ns = [0.0, 0.370]              # host bridge upstream channels and the return channel
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.330]              # pass-through, at each edge
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]                # register ring, on ring_clk
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_egress_gbyte_s"      # FIGURE egress_gbyte_s: lowest egress, sustained workload
min = 43.0

[[goal]]
figure = "bench_peer_latency_max_cycles"   # FIGURE peer_latency_max_cycles: direct peer posted write, header in to header out
max = 21

[[goal]]
figure = "die_area_um2"              # outline at RTL freeze: six partitions at 62% in one row, channels, spine and north row band
max = 350000
