# ============================================================================
# acs_top.cfg.tcl : settings of the top, by stage
# ============================================================================

# ---------------------------------------------------------------- views
# The partition's views come from its own placed build; CORNER is replaced
# by the corner of the session.
set cell_flavours   {L SL}
set lib_flavours    {LVT SLVT}
set sram_masters    {}
set partition_dir   [file normalize $::env(PARTITION_DIR)]
set block_lefs      [list $partition_dir/acs_port.lef]
set block_libs      [list $partition_dir/acs_port.CORNER.lib]

# ---------------------------------------------------------------- floorplan
set site_name       asap7sc7p5t
set row_height      0.27
set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25.0
set top_core_inset  1.08

# Rows narrower than this get no tap, so the rows in the channels between
# partitions are dropped and the top's cells stay in the spine.
set row_min_width   14.0
set macro_halo      1.08
set partition_master acs_port

# ---------------------------------------------------------------- pins
# Root-port pins stand straight above the partition's own pins, and the
# upstream pins straight below its up_ pins. The rest take spans given as
# shares of the edge, from west to east or from south to north.
set pin_layers_vertical   {M5 M3}
set pin_layers_horizontal {M4 M6}
set pin_depth             0.384
# The middle group stays west of the clock, since partition 3's upstream
# pins begin just east of the middle. An upstream credit is registered at
# its pin and reaches the allocators' grant in the next cycle, so the six
# credit pins stand in the middle, below the allocators. The pass-through keeps to the south
# band of the spine, below the crossbar, whose channels fill the rows next
# to the partitions.
set pin_spans {
  south {hb_ret_* hb_ready hb_epoch*}                    0.390 0.460
  south {scan_in* rst_n}                                 0.461 0.480
  south {scan_en scan_out*}                              0.481 0.4920
  south {hb_up*_credit}                                  0.4925 0.4985
  south {clk}                                            0.4995 0.5005
  west  {pt_in_*}                                        0.010 0.140
  west  {ring_clk ring_rst_n ring_in_* ring_out_*}       0.305 0.360
  east  {pt_out_*}                                       0.010 0.140
}

# ---------------------------------------------------------------- power
# Straps: layer, width, spacing, pitch and offset in um. Connections: the
# two layers and the cut pitch, empty for the default.
set supply_pin_layer M9
set rail_width       0.018
set power_straps {
  M5  0.120  0.072   5.400  0.300
  M6  0.288  0.096   5.400  0.513
  M7  0.544  0.192  10.800  2.000
  M8  1.600  2.400   8.000  2.000
  M9  1.600  2.400   8.000  2.000
}

# The deck wants 45 nm between V6 cuts and the grid's default via arrays
# break gds wires on V8, so both connections take a set cut pitch.
set power_connects {
  M1  M2  {}
  M2  M5  {}
  M5  M6  {}
  M6  M7  {0.078 0.078}
  M7  M8  {}
  M8  M9  {0.114 0.114}
}
set sram_straps     {}
set sram_connects   {}
set block_masters   {^acs_port$}
set block_connects {
  M6  M7  {0.078 0.078}
}

# Bumps: one array a supply net at this pitch, the two nets staggered by
# half of it, each over an M9 strap of its net.
set bump_pitch      40.0
set bump_pad        16.0

# ---------------------------------------------------------------- scan
set scan_master     SDFHx1_ASAP7_75t_L
set scan_flops      {DFFHQNx1_ASAP7_75t_* DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
set scan_inverter   INVx1_ASAP7_75t_L
set scan_end_buffer BUFx2_ASAP7_75t_L
set clock_gates     {ICGx*_ASAP7_75t_*}
set scan_enable     scan_en
# Chains by clock port, numbered in this order from scan_in[scan_port_base];
# chains 0 to 14 on core_clk and chain 15 on ring_clk.
set scan_chains     {clk 15 ring_clk 1}
set scan_port_base  96
set chain_limit     2000
set synchronizers   {*sync*stage1* *reset*stage1*}

# ---------------------------------------------------------------- place
set place_density   0.60

# The crossbar's muxes crowd their wires at the middle of the spine, where
# the global router finds more demand than tracks, so cells there are
# swollen to spread them.
set place_options   {-routability_driven}

# Regions: name, flop patterns, then x span as shares of the core's width
# and y span as shares of the spine's height. The pass-through stages stand
# where the three wire segments keep about the same slack, with 330 ps taken
# at each pin and a flop's weak output driving the middle and east
# segments. The allocators and request queues stand in a tight block at the
# middle, next to the partitions, so that no request crosses more than half
# the spine and the allocation loop stays short.
#
# The return bus has one stage a side, bits of side 0 (west) first in each
# register. Each stands under the middle of its half of the die, so that the
# wire from the return input at the middle and the wire on to the farthest
# partition of that half each get a cycle; left to the placer, the stages
# sat where the partitions' pins missed by up to -337 ps at global route.
set place_regions {
  pass_in     {u_pass.stage1_*}         0.343 0.363  0.03 0.40
  pass_out    {u_pass.stage2_*}         0.808 0.828  0.03 0.40
  allocators  {u_alloc_array.*}         0.475 0.525  0.62 0.98
  return_west {u_ret_bus.stage_data\\[?\\]* u_ret_bus.stage_data\\[??\\]* u_ret_bus.stage_data\\[1??\\]*
               u_ret_bus.stage_data\\[2[0-4]?\\]* u_ret_bus.stage_data\\[25[0-5]\\]*
               u_ret_bus.stage_hdr\\[?\\]* u_ret_bus.stage_hdr\\[??\\]* u_ret_bus.stage_hdr\\[1[01]?\\]*
               u_ret_bus.stage_hdr\\[12[0-7]\\]*
               u_ret_bus.stage_side\\[?\\]* u_ret_bus.stage_side\\[1[0-3]\\]*
               u_ret_bus.stage_valid\\[[0-2]\\]*}
                                        0.235 0.265  0.50 0.95
  return_east {u_ret_bus.stage_data\\[25[6-9]\\]* u_ret_bus.stage_data\\[2[6-9]?\\]*
               u_ret_bus.stage_data\\[3??\\]* u_ret_bus.stage_data\\[4??\\]* u_ret_bus.stage_data\\[50?\\]*
               u_ret_bus.stage_data\\[51[01]\\]*
               u_ret_bus.stage_hdr\\[12[89]\\]* u_ret_bus.stage_hdr\\[1[3-9]?\\]* u_ret_bus.stage_hdr\\[2??\\]*
               u_ret_bus.stage_side\\[1[4-9]\\]* u_ret_bus.stage_side\\[2?\\]*
               u_ret_bus.stage_valid\\[[3-5]\\]*}
                                        0.735 0.765  0.50 0.95
}
# Partition-side regions: the crossbar's last stage for each outer egress
# stands at that partition's xbar_dst_ pins. The muxes and their middle
# stage stay in the block at the middle, so the long wire to an outer
# partition runs between two registers of the top, with a whole cycle, and
# not in the pin budget (run top-9: -186.5 ps from the middle to u_port5's
# pins). The number of wires along the spine does not change. Name, rules
# (a regular expression whose group is a bit index, and the bits a
# partition), the partitions, x span as shares of the partition's width,
# and the members' density in the box.
#
# The first stage stays in the middle block: held at its source's pins
# (run top-10a), each of its bits had to cross the spine and then reach the
# muxes of five egresses across the block in one cycle, and missed by
# -454 ps at global route. Partitions 2 and 3 keep their last stage in the
# middle block too: their pins are next to it, and a region for partition 2
# stood against the allocators' (run top-10c).
set partition_regions {
  xbar_dst  {{^u_xbar\.g_out\[(\d+)\]\.u_out\.dst_} 1}
            {0 1 4 5}  0.54 0.755  0.50
}

# No limit on wire length is set. The repair warns that a limit under
# 152 um lengthens wire delays, and a run at 150 um (top-10b) put 18,254
# buffers on 17,576 nets at global route and ended at -381.7 ps there, no
# better than without the limit (top-10c, -344.9 ps).
set max_wire_length 0

# Timing repair gave up with room to spare: the long wires along the spine
# kept chains of two- and three-drive buffers (-172 ps at global route,
# 1,026% of the cells' area free). A price of area for period lets it go on
# sizing them, and the ends within reach are closed too.
set opt_config      {-area_per_period 20 -close_reachable 1}

set routing_layers  M2-M7
set clock_layers    M4-M7
set layer_adjust    0.25
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ---------------------------------------------------------------- ports
# Every switching port gets a buffer. The root-port pins stand over the
# partitions, and their buffers stand in the band of rows along the north
# edge. Their nets are held until the clock-tree stage buffers them, so
# that no earlier repair puts a cell for them in the spine (160 ps at SS on
# rp3_rx_data into u_port3, run top-11).
set port_buffers         1
set direct_ports         {rp*_rx_* rp*_tx_*}

# The partition's root-port budgets count the LVT cell's delays, its least
# one at FF towards the hold margin (specification, section 7). The SLVT
# cell is faster at SS, where rp5_tx_ready missed by 2.4 ps with the LVT one
# and the partition's paths to the spine had 4 ps to give (top-34), and the
# top's last hold pass pads the wire behind it where FF needs more.
set band_buffer          BUFx4_ASAP7_75t_SL

# ---------------------------------------------------------------- clock tree
# Clock wires are estimated on M5, not at the platform's mean of all layers,
# which is nearly three times as resistive. The trunk, the leaves and the
# delays are SLVT, as the partition's own tree is, so that both sides of a
# tap slow down alike from FF to SS. With LVT delays the spine's leaves fell
# 50 to 75 ps behind the partitions at SS while even at FF.
set clock_wire_layer     M5
set clock_buffers        {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer    BUFx24_ASAP7_75t_SL
set clock_gate_flavour   SL
set sram_clock_buffer    BUFx12f_ASAP7_75t_L

# Trunk: the root at the clock pin, a delay chain and the spine's tree at
# trunk_y in the spine's middle, and a trunk to each partition with
# repeaters at most trunk_step apart and a branch buffer branch_gap below
# its clk pin. The partitions' registers lead the spine's at SS by
# tap_lead_ss, within tap_window_ss either side, and at FF by no less than
# tap_lead_ff. Setup out of the partitions needs the lead at SS, and the
# root-port inputs and the spine's paths into the partitions lose it. A
# lead balanced at FF alone gave the outer partitions 47 to 51 ps at SS
# (top-32), where the root-port inputs missed by up to 38 ps. The root
# ports' hold at FF bounds how late a partition may come there. The routed
# clock reaches the western partitions 20 to 30 ps later than the estimate
# on placed wires (u_port0 in top-42 and top-43), so no partition may trail
# the spine at FF in the estimate. Times in ps, places in um.
set clock_trunk          1
set keep_clock_tree      1
set trunk_clock          core_clk
set trunk_clock_port     clk
set other_clock_ports    {ring_clk}
set trunk_buffer         BUFx24_ASAP7_75t_SL
set branch_buffer        BUFx12f_ASAP7_75t_SL
set leaf_buffer          BUFx24_ASAP7_75t_SL
set delay_buffer         BUFx12f_ASAP7_75t_SL
set trunk_rule           clk_trunk_2w2s
set trunk_layers         M6-M7
set trunk_y              55.0
set trunk_step           60.0
set branch_gap           3.0
set tap_lead_ss          28.0
set tap_window_ss        8.0
set tap_lead_ff          0.0
set trunk_rounds         12
set delay_step           9.0
set setup_margin         0
set hold_margin          5
set hold_buffer_percent  35

# The platform bars the HB delay cells with its other weak cells. Hold
# repair takes them, so that a scan link or a port path needs one cell and
# not a chain of buffers.
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ---------------------------------------------------------------- route
# The crossbar's middle block takes about 25,000 tracks over the adjusted
# capacity at global route, on edges that all keep free tracks, and the
# detailed router absorbed that with no violation left (run top-6). A full
# edge, or more overflow than this, stops the flow before detailed routing.
set route_overflow_limit 40000
set route_iterations     64

# After the repair on extracted wires, the router went on for 20 minutes
# between 24 and 280 violations in the crowded middle of the spine (run
# top-8). Its routes there stop after this many passes, and the nets that
# still carry a violation are routed again from scratch.
set route_eco_iterations 20
# Sign-off read hold at FF 7.7 ps worse than the routed check on the return
# channel's input register (run top-13), so the repair on extracted wires
# keeps this margin; at 10 ps the routed check read +8.5 ps at FF (top-17).
set route_hold_margin    16
# Hold repair on extracted wires padded the return channel's input register
# and the allocators' queues to zero setup slack; a 10 ps setup margin there
# halved the routed TNS (run top-22). Every hold repair keeps it.
set hold_setup_margin    10

# ---------------------------------------------------------------- eco
# The last repairs keep the routed hold margin, since sign-off reads hold
# at FF a few ps worse than the flow, and let hold take setup down to 3 ps.
set eco_rounds             8
set eco_setup_margin       3
set eco_hold_margin        10
set eco_hold_setup_margin  3
# The spine's rows are mostly empty. Filled with two-site fillers alone they
# took 3.4 million instances, five sixths of the routed database's 0.93 GB
# (top-19); the decap cells of 4 to 22 sites fill the gaps first.
set filler_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
