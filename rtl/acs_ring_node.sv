// ============================================================================
// acs_ring_node.sv : register ring node, control and counters
// ============================================================================

module acs_ring_node
  import acs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_rst_n,
  input  logic [2:0]         port_id,

  input  logic               ring_in_valid,
  input  logic [7:0]         ring_in_data,
  output logic               ring_out_valid,
  output logic [7:0]         ring_out_data,

  input  logic               drained,
  input  logic               fence_done,
  input  logic               count_malformed,
  input  logic               count_blocked,
  output logic               tables_valid,
  output logic               update_hold,

  output logic               cfg_boundary_write,
  output logic               cfg_boundary_read,
  output logic               cfg_window_write,
  output logic               cfg_window_read,
  output logic               cfg_policy_write,
  output logic               cfg_policy_read,
  output logic [7:0]         cfg_index,
  output logic [63:0]        cfg_wdata,
  input  logic [KEY_W-1:0]   boundary_rdata,
  input  logic [63:0]        window_rdata,
  input  logic [63:0]        policy_rdata
);

  localparam int FRAME_W = RING_FRAME_BYTES * 8;

  // --------------------------------------------------------------------------
  // Receive
  // --------------------------------------------------------------------------

  // A frame is taken whole before it is forwarded, because a control write
  // can only be judged from its data, which comes after the status byte.
  logic               in_valid_q;
  logic [7:0]         in_data_q;
  logic [3:0]         position_q;
  logic [FRAME_W-9:0] gather_q;
  logic               complete;
  logic [FRAME_W-1:0] frame;

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      position_q <= 4'd0;
    end else begin
      in_valid_q <= ring_in_valid;
      if (in_valid_q) begin
        position_q <= complete ? 4'd0 : position_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
    if (in_valid_q) begin
      gather_q <= {in_data_q, gather_q[FRAME_W-9:8]};
    end
  end

  assign complete = in_valid_q & (position_q == 4'(RING_FRAME_BYTES - 1));
  assign frame    = {in_data_q, gather_q};

  // --------------------------------------------------------------------------
  // Access check
  // --------------------------------------------------------------------------

  logic [1:0]  op;
  logic [2:0]  frame_port;
  logic [2:0]  target;
  logic [7:0]  index;
  logic [7:0]  status;
  logic [63:0] data;
  logic        is_write;
  logic        is_read;
  logic        mine;
  logic        tables_open;
  logic        tables_fenced;
  logic        changes_valid;
  logic        index_ok;
  logic        access_ok;
  logic        allowed;
  logic [7:0]  status_out;

  assign op         = frame[7:6];
  assign frame_port = frame[5:3];
  assign target     = frame[2:0];
  assign index      = frame[15:8];
  assign status     = frame[23:16];
  assign data       = frame[87:24];

  assign is_write      = (op == RING_OP_WRITE);
  assign is_read       = (op == RING_OP_READ);
  assign mine          = complete & (is_write | is_read) & (frame_port == port_id);
  assign tables_open   = update_hold & drained;
  assign tables_fenced = update_hold & fence_done;
  assign changes_valid = (data[0] != tables_valid);

  always_comb begin
    case (target)
      RING_TGT_CTRL:     index_ok = is_write ? (index == 8'd0) : (index <= 8'd3);
      RING_TGT_BOUNDARY: index_ok = (index <= 8'd126);
      RING_TGT_WINDOW:   index_ok = (index <= 8'd127);
      RING_TGT_POLICY:   index_ok = 1'b1;
      default:           index_ok = 1'b0;
    endcase
  end

  // Boundary reads need the drained pipeline as well, because three of
  // every four boundaries sit in the search macros. Table writes need the
  // completed fence, because a new route must not pass an older one.
  always_comb begin
    case (target)
      RING_TGT_CTRL:     access_ok = ~is_write | ~changes_valid | (update_hold & fence_done);
      RING_TGT_BOUNDARY: access_ok = is_write ? tables_fenced : tables_open;
      RING_TGT_WINDOW:   access_ok = is_write ? tables_fenced : tables_open;
      RING_TGT_POLICY:   access_ok = is_write ? tables_fenced : tables_open;
      default:           access_ok = 1'b0;
    endcase
  end

  // Nothing is taken while the core is in reset.
  assign allowed    = rst_n & index_ok & access_ok;
  assign status_out = mine ? {status[7:2], ~allowed, allowed} : status;

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  logic       write_ok;
  logic       read_ok;
  logic       read_q;
  logic [2:0] read_target_q;

  assign write_ok = mine & is_write & allowed;
  assign read_ok  = mine & is_read & allowed;

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      cfg_boundary_write <= 1'b0;
      cfg_boundary_read  <= 1'b0;
      cfg_window_write   <= 1'b0;
      cfg_window_read    <= 1'b0;
      cfg_policy_write   <= 1'b0;
      cfg_policy_read    <= 1'b0;
      read_q             <= 1'b0;
    end else begin
      cfg_boundary_write <= write_ok & (target == RING_TGT_BOUNDARY);
      cfg_boundary_read  <= read_ok & (target == RING_TGT_BOUNDARY);
      cfg_window_write   <= write_ok & (target == RING_TGT_WINDOW);
      cfg_window_read    <= read_ok & (target == RING_TGT_WINDOW);
      cfg_policy_write   <= write_ok & (target == RING_TGT_POLICY);
      cfg_policy_read    <= read_ok & (target == RING_TGT_POLICY);
      read_q             <= read_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      cfg_index     <= index;
      cfg_wdata     <= data;
      read_target_q <= target;
    end
  end

  // --------------------------------------------------------------------------
  // Control register and counters
  // --------------------------------------------------------------------------

  logic        control_write;
  logic [31:0] drop_malformed;
  logic [31:0] drop_blocked;

  assign control_write = write_ok & (target == RING_TGT_CTRL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_valid <= 1'b0;
      update_hold  <= 1'b0;
    end else if (control_write) begin
      if (changes_valid) begin
        tables_valid <= data[0];
      end else begin
        update_hold <= data[1];
      end
    end
  end

  // Each counter is two halves. The upper half takes its carry from a
  // registered flag that the lower half is all ones, which keeps the
  // increment to sixteen bits a cycle.
  logic [1:0] count_pulse;
  logic [1:0] low_full_q;
  logic [15:0] low_q  [2];
  logic [15:0] high_q [2];

  assign count_pulse = {count_blocked, count_malformed};

  for (genvar counter = 0; counter < 2; counter++) begin : g_counter
    logic [15:0] low_next;

    assign low_next = low_q[counter] + 16'(count_pulse[counter]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_q[counter]      <= '0;
        high_q[counter]     <= '0;
        low_full_q[counter] <= 1'b0;
      end else begin
        low_q[counter]      <= low_next;
        high_q[counter]     <= high_q[counter] + 16'(count_pulse[counter] & low_full_q[counter]);
        low_full_q[counter] <= (low_next == 16'hffff);
      end
    end
  end

  assign drop_malformed = {high_q[0], low_q[0]};
  assign drop_blocked   = {high_q[1], low_q[1]};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [63:0] control_word;
  logic [63:0] read_word;

  always_comb begin
    case (cfg_index[1:0])
      2'd0:    control_word = {62'd0, update_hold, tables_valid};
      2'd1:    control_word = {61'd0, update_hold, fence_done, drained};
      2'd2:    control_word = {32'd0, drop_malformed};
      default: control_word = {32'd0, drop_blocked};
    endcase
  end

  always_comb begin
    case (read_target_q)
      RING_TGT_BOUNDARY: read_word = {{(64 - KEY_W){1'b0}}, boundary_rdata};
      RING_TGT_WINDOW:   read_word = window_rdata;
      RING_TGT_POLICY:   read_word = policy_rdata;
      default:           read_word = control_word;
    endcase
  end

  // --------------------------------------------------------------------------
  // Transmit
  // --------------------------------------------------------------------------

  // The frame leaves one byte a cycle from the edge after it is complete.
  // Read data arrives two cycles later and is laid into the data bytes,
  // which by then sit at bits 71:8 of the shifting frame.
  logic               merge_q;
  logic [3:0]         left_q;
  logic [FRAME_W-1:0] send_q;

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      merge_q        <= 1'b0;
      left_q         <= 4'd0;
      ring_out_valid <= 1'b0;
    end else begin
      merge_q        <= read_q;
      ring_out_valid <= (left_q != 4'd0);
      if (complete) begin
        left_q <= 4'(RING_FRAME_BYTES);
      end else if (left_q != 4'd0) begin
        left_q <= left_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= send_q[7:0];
    if (complete) begin
      send_q <= {data, status_out, frame[15:0]};
    end else if (merge_q) begin
      send_q <= {16'd0, read_word, send_q[15:8]};
    end else begin
      send_q <= {8'd0, send_q[FRAME_W-1:8]};
    end
  end

endmodule
