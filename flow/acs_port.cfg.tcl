# ============================================================================
# acs_port.cfg.tcl : settings of the partition, by stage
# ============================================================================

# ---------------------------------------------------------------- views
set cell_flavours   {L SL}
set lib_flavours    {LVT SLVT}
set sram_masters    {fakeregfile_64x64 fakeram_32x46 fakeram7_64x28 fakeram7_128x64 fakeram_256x64}
set block_lefs      {}
set block_libs      {}

# ---------------------------------------------------------------- floorplan
set site_name       asap7sc7p5t
set row_height      0.27
set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25.0

# Rows narrower than this beside a macro get no tap, so they are dropped.
set row_min_width   14.0
set macro_halo      1.08
set macro_gap       0.54

# Buffers: lanes in rows, the two banks in columns facing one channel that
# holds the bank select and the write registers.
set buffer_master   fakeregfile_64x64
set buffer_channel  15.12
set ingress_unit    u_ingress
set egress_unit     u_egress

# Tables: one column just west of the centre line, pins facing west, listed
# from north to south.
set table_order     {fakeram_256x64 fakeram_32x46 fakeram7_64x28 fakeram7_128x64}

# ---------------------------------------------------------------- pins
# Edge spans are shares of the edge, from west to east.
set pin_layers_vertical   {M5 M3}
set pin_layers_horizontal {M4}
set pin_depth             0.384
set pin_spans {
  north {rp_rx_*}                                        0.020 0.480
  north {rp_tx_*}                                        0.520 0.980
  south {up_*}                                           0.020 0.240
  south {xbar_src_*}                                     0.250 0.470
  south {scan_in* rst_n ring_rst_n}                      0.472 0.498
  south {clk}                                            0.499 0.501
  south {port_id* scan_en scan_out*}                     0.502 0.528
  south {xbar_dst_*}                                     0.540 0.755
  south {xbar_ret_*}                                     0.765 0.980
  west  {ring_in_*}                                      0.400 0.600
  east  {ring_out_*}                                     0.400 0.600
}

# ---------------------------------------------------------------- power
# Straps: layer, width, spacing, pitch and offset in um. Connections: the
# two layers and the cut pitch, empty for the default.
set supply_pin_layer M6
set rail_width       0.018
# M5 at twice the density of M6: at 5.4 um the drop to the SRAMs and rails
# was 1.7% against the partition's 0.5% share.
set power_straps {
  M5  0.216  0.072  2.700  0.300
  M6  0.288  0.096  5.400  0.513
}
set power_connects {
  M1  M2  {}
  M2  M5  {}
  M5  M6  {}
}

# The SRAMs' supply pins run across them on M4. The core's M5 straps pass
# over every macro, since the macros block M1 to M4 only, and a VDD and VSS
# pair crosses even the narrowest (6.08 um).
set sram_straps {}
set sram_connects {
  M4  M5  {}
}
# The final database draws the SRAMs' supply pins as strips of their nets.
set sram_pin_strips 1
set block_masters   {}
set block_connects  {}
set bump_pitch      0

# The hand-off view gives each supply strap on the pin layer as segments of
# about this length (um), one for each VDD strap of the top's M7 above it.
set supply_pin_segment 10.8

# ---------------------------------------------------------------- scan
set scan_master     SDFHx1_ASAP7_75t_L
set scan_flops      {DFFHQNx1_ASAP7_75t_* DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
set scan_inverter   INVx1_ASAP7_75t_L
set scan_end_buffer BUFx2_ASAP7_75t_L
set clock_gates     {ICGx*_ASAP7_75t_*}
set scan_enable     scan_en
# Chains by clock port, numbered in this order from scan_in[scan_port_base].
set scan_chains     {clk 16}
set scan_port_base  0
set chain_limit     2000
set synchronizers   {}

# ---------------------------------------------------------------- place
set place_density   0.70
set place_options   {}
set place_regions   {}
set routing_layers  M2-M6
set clock_layers    M4-M6
set layer_adjust    0.25
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ---------------------------------------------------------------- ports
set port_buffers         1
set direct_ports         {}

# ---------------------------------------------------------------- clock tree
# Clock wires are estimated on M5, not at the platform's mean of all layers,
# which is nearly three times as resistive. Every path between a partition
# and the top pays the 5% derate on the partition's own insertion delay, so
# the tree is built of large SLVT buffers, which cut that delay.
set clock_wire_layer     M5
set clock_buffers        {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer    BUFx24_ASAP7_75t_SL
set clock_gate_flavour   SL
set sram_clock_buffer    BUFx12f_ASAP7_75t_SL
set clock_trunk          0
set setup_margin         0
set hold_margin          5
set hold_buffer_percent  35

# Hold repair keeps this much setup slack in hand, so that padding placed on
# estimated wires does not leave setup misses once they are routed.
set hold_setup_margin    10

# The HB delay cells slow down about 2.2 times from FF to SS, against 1.6
# for a buffer, so hold padding on a port path with a tight budget costs
# too much setup at SS. The partition pads with buffers alone.
set hold_cells           {}

# ---------------------------------------------------------------- route
# Global routing may end a few tracks over the adjusted capacity on edges
# that still have free tracks, which the detailed router absorbs; a full
# edge, or more overflow than this, stops the flow before detailed routing.
# At the 62% start the partition ends 212 tracks over on 206 edges, none
# full, and 197 on 194 after repair (port-27); earlier 62% layouts took up
# to 483 on 467 edges in one block of the egress, 40 x 40 um.
set route_overflow_limit 500
set route_iterations     64
set route_hold_margin    3

# ---------------------------------------------------------------- eco
# The input registers of xbar_dst_ and xbar_ret_ have narrow windows
# between setup at SS and hold at FF (port-23: -4.9 ps and -1.3 ps), so the
# last repairs let hold take setup down to 1 ps.
set eco_rounds             8
set eco_setup_margin       2
set eco_hold_margin        2
set eco_hold_setup_margin  1

set filler_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
