// ============================================================================
// root_outputs_cases.v : netlists for the root-port output check
// ============================================================================

// ---------------------------------------------------------------- good
// A flop through one inverter, a flop holding the complement straight at
// the pin, a scan flop and an assigned flop output, with one pin net also
// read inside
module good (clk, d, rp_rx_ready, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data, seen);
  input clk;
  input [5:0] d;
  output rp_rx_ready;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output [1:0] rp_tx_hdr;
  output rp_tx_data;
  output seen;
  wire ready_n;
  wire valid_n;
  wire hdr_n;
  wire data_q;
  DFFHQNx1_ASAP7_75t_L \u_ingress.ready_pin_q$_DFF_P_  (
    .QN(ready_n),
    .CLK(clk),
    .D(d[0])
  );
  INVx1_ASAP7_75t_L _1_ (
    .Y(rp_rx_ready),
    .A(ready_n)
  );
  DFFHQNx1_ASAP7_75t_L _2_ (.QN(valid_n), .CLK(clk), .D(d[1]));
  INVx2_ASAP7_75t_SL _3_ (.Y(rp_tx_valid), .A(valid_n));
  AND2x2_ASAP7_75t_L _4_ (.Y(seen), .A(rp_tx_valid), .B(rp_tx_sop));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_sop), .CLK(clk), .D(d[2]));
  SDFHx1_ASAP7_75t_L _6_ (.QN(rp_tx_eop), .CLK(clk), .D(d[3]), .SE(d[4]), .SI(d[5]));
  DFFHQNx1_ASAP7_75t_L _7_ (.QN(hdr_n), .CLK(clk), .D(d[4]));
  INVx1_ASAP7_75t_L _8_ (.Y(rp_tx_hdr[0]), .A(hdr_n));
  INVx1_ASAP7_75t_L _9_ (.Y(rp_tx_hdr[1]), .A(hdr_n));
  DFFHQNx1_ASAP7_75t_L _10_ (.QN(data_q), .CLK(clk), .D(d[5]));
  assign rp_tx_data = data_q;
endmodule

// ---------------------------------------------------------------- select after the register
module select_after (clk, d, rp_rx_ready, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data);
  input clk;
  input [3:0] d;
  output rp_rx_ready;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output rp_tx_hdr;
  output rp_tx_data;
  wire zero_n;
  wire one_n;
  DFFHQNx1_ASAP7_75t_L _1_ (.QN(rp_rx_ready), .CLK(clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_L _2_ (.QN(rp_tx_valid), .CLK(clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_L _3_ (.QN(rp_tx_sop), .CLK(clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_L _4_ (.QN(rp_tx_eop), .CLK(clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_hdr), .CLK(clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_L _6_ (.QN(zero_n), .CLK(clk), .D(d[1]));
  DFFHQNx1_ASAP7_75t_L _7_ (.QN(one_n), .CLK(clk), .D(d[2]));
  OAI22x1_ASAP7_75t_SL _8_ (.Y(rp_tx_data), .A1(zero_n), .A2(d[3]), .B1(one_n), .B2(d[3]));
endmodule

// ---------------------------------------------------------------- two inverters
module two_inverters (clk, d, rp_rx_ready, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data);
  input clk;
  input d;
  output rp_rx_ready;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output rp_tx_hdr;
  output rp_tx_data;
  wire flop_n;
  wire once;
  DFFHQNx1_ASAP7_75t_L _1_ (.QN(rp_rx_ready), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _2_ (.QN(rp_tx_valid), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _3_ (.QN(rp_tx_sop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _4_ (.QN(rp_tx_eop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_hdr), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _6_ (.QN(flop_n), .CLK(clk), .D(d));
  INVx1_ASAP7_75t_L _7_ (.Y(once), .A(flop_n));
  INVx1_ASAP7_75t_L _8_ (.Y(rp_tx_data), .A(once));
endmodule

// ---------------------------------------------------------------- buffer after the register
module buffer_after (clk, d, rp_rx_ready, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data);
  input clk;
  input d;
  output rp_rx_ready;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output rp_tx_hdr;
  output rp_tx_data;
  wire flop_n;
  DFFHQNx1_ASAP7_75t_L _1_ (.QN(flop_n), .CLK(clk), .D(d));
  BUFx2_ASAP7_75t_L _2_ (.Y(rp_rx_ready), .A(flop_n));
  DFFHQNx1_ASAP7_75t_L _3_ (.QN(rp_tx_valid), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _4_ (.QN(rp_tx_sop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_eop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _6_ (.QN(rp_tx_hdr), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _7_ (.QN(rp_tx_data), .CLK(clk), .D(d));
endmodule

// ---------------------------------------------------------------- inverter from an input
module from_input (clk, d, rp_tx_ready, rp_rx_ready, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data);
  input clk;
  input d;
  input rp_tx_ready;
  output rp_rx_ready;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output rp_tx_hdr;
  output rp_tx_data;
  DFFHQNx1_ASAP7_75t_L _1_ (.QN(rp_rx_ready), .CLK(clk), .D(d));
  INVx1_ASAP7_75t_L _2_ (.Y(rp_tx_valid), .A(rp_tx_ready));
  DFFHQNx1_ASAP7_75t_L _3_ (.QN(rp_tx_sop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _4_ (.QN(rp_tx_eop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_hdr), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _6_ (.QN(rp_tx_data), .CLK(clk), .D(d));
endmodule

// ---------------------------------------------------------------- latch at the pin
module latch_at_pin (clk, d, rp_rx_ready, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data);
  input clk;
  input d;
  output rp_rx_ready;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output rp_tx_hdr;
  output rp_tx_data;
  DFFHQNx1_ASAP7_75t_L _1_ (.QN(rp_rx_ready), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _2_ (.QN(rp_tx_valid), .CLK(clk), .D(d));
  DHLx1_ASAP7_75t_L _3_ (.Q(rp_tx_sop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _4_ (.QN(rp_tx_eop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_hdr), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _6_ (.QN(rp_tx_data), .CLK(clk), .D(d));
endmodule

// ---------------------------------------------------------------- undriven and doubly driven bits
module bad_drivers (clk, d, rp_rx_ready, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data);
  input clk;
  input d;
  output rp_rx_ready;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output [1:0] rp_tx_hdr;
  output rp_tx_data;
  DFFHQNx1_ASAP7_75t_L _1_ (.QN(rp_rx_ready), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _2_ (.QN(rp_tx_valid), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _3_ (.QN(rp_tx_valid), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _4_ (.QN(rp_tx_sop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_eop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _6_ (.QN(rp_tx_hdr[0]), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _7_ (.QN(rp_tx_data), .CLK(clk), .D(d));
endmodule

// ---------------------------------------------------------------- port missing
module port_missing (clk, d, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data);
  input clk;
  input d;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output rp_tx_hdr;
  output rp_tx_data;
  DFFHQNx1_ASAP7_75t_L _1_ (.QN(rp_tx_valid), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _2_ (.QN(rp_tx_sop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _3_ (.QN(rp_tx_eop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _4_ (.QN(rp_tx_hdr), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_data), .CLK(clk), .D(d));
endmodule

// ---------------------------------------------------------------- cell of no library
module unknown_cell (clk, d, rp_rx_ready, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data);
  input clk;
  input d;
  output rp_rx_ready;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output rp_tx_hdr;
  output rp_tx_data;
  DFFHQNx1_ASAP7_75t_L _1_ (.QN(rp_rx_ready), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _2_ (.QN(rp_tx_valid), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _3_ (.QN(rp_tx_sop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _4_ (.QN(rp_tx_eop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_hdr), .CLK(clk), .D(d));
  pin_driver _6_ (.Y(rp_tx_data), .A(d));
endmodule

// ---------------------------------------------------------------- unread statement
module unread (clk, d, rp_rx_ready, rp_tx_valid, rp_tx_sop, rp_tx_eop, rp_tx_hdr, rp_tx_data);
  input clk;
  input d;
  output rp_rx_ready;
  output rp_tx_valid;
  output rp_tx_sop;
  output rp_tx_eop;
  output rp_tx_hdr;
  output rp_tx_data;
  DFFHQNx1_ASAP7_75t_L _1_ (.QN(rp_rx_ready), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _2_ (.QN(rp_tx_valid), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _3_ (.QN(rp_tx_sop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _4_ (.QN(rp_tx_eop), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _5_ (.QN(rp_tx_hdr), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_L _6_ (.QN(rp_tx_data), .CLK(clk), .D(d));
  always @(posedge clk) rp_tx_data <= d;
endmodule
