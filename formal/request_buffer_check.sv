// ---------------------------------------------------------------------------
// request_buffer_check.sv : request buffer bound under the credit protocol
// ---------------------------------------------------------------------------

// Bound into the link port, which is the top of the proof. Every input of
// the port is free except where the crossbar's side of the credit protocol
// constrains it. The engine, arbiter and status inputs stay free, so every
// behaviour of the tile's own units is included.
module request_buffer_check
  import ufd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       tile_id,
  input  logic             msg_in_req_valid,
  input  logic             msg_in_req_credit,
  input  logic             msg_out_rsp_valid,
  input  logic [MSG_W-1:0] msg_out_rsp_data,
  input  logic             msg_out_rsp_credit,
  input  logic             req_in_valid,
  input  logic [MSG_W-1:0] req_in_data,
  input  logic [2:0]       req_count,
  input  logic [MSG_W-1:0] req_buffer [CREDITS],
  input  logic [2:0]       req_fill,
  input  logic             req_pop,
  input  logic             add_send
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Reset in the first cycle and never again: a later reset of the tile also
  // returns the crossbar's credit counter of the tile to its start.
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // ---------------------------------------------------------------------------
  // Crossbar side of the request credits
  // ---------------------------------------------------------------------------
  // The crossbar's output to this tile starts with CREDITS credits, spends one
  // on each request that it sends and gets one back with each returned
  // credit. It never sends without a credit.
  logic [2:0] crossbar_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossbar_credits <= 3'(CREDITS);
    end else begin
      crossbar_credits <= crossbar_credits - 3'(msg_in_req_valid) + 3'(msg_in_req_credit);
    end
  end

  always_comb begin
    if (!rst_n || crossbar_credits == '0) begin
      assume (!msg_in_req_valid);
    end
  end

  // Fixed tile id
  logic [2:0] first_tile_id;

  always_ff @(posedge clk) begin
    first_tile_id <= tile_id;
  end

  always_comb begin
    if (rst_n) begin
      assume (tile_id == first_tile_id);
    end
  end

  // The crossbar returns a response credit only for a response that the tile
  // sent.
  logic [2:0] rsp_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_outstanding <= '0;
    end else begin
      rsp_outstanding <= rsp_outstanding + 3'(msg_out_rsp_valid) - 3'(msg_out_rsp_credit);
    end
  end

  always_comb begin
    if (!rst_n || (rsp_outstanding == '0 && !msg_out_rsp_valid)) begin
      assume (!msg_out_rsp_credit);
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  // Every credit is in exactly one place: in the crossbar, on its way to the
  // buffer, in the buffer, or on its way back.
  always_comb begin
    if (rst_n) begin
      within_depth: assert (req_count <= 3'(CREDITS));
      no_overflow: assert (!(req_in_valid && req_fill == 3'(CREDITS)));
      credits_conserved: assert (32'(req_count) + 32'(req_in_valid) + 32'(crossbar_credits) + 32'(msg_in_req_credit) == CREDITS);
    end
  end

  // ---------------------------------------------------------------------------
  // Order and content of the answers
  // ---------------------------------------------------------------------------
  // A shadow queue of the requests that the tile has taken. Each answer leaves
  // for the requester's tile in arrival order, a LACK for a LINK and for a
  // read a PTR with the vertex that was read.
  logic [MSG_W-1:0] shadow [CREDITS];
  logic [2:0]       shadow_count;
  logic             answer_sent;
  logic [MSG_W-1:0] answer_request;
  logic             add_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_sent    <= 1'b0;
      add_sent       <= 1'b0;
      answer_request <= '0;
    end else begin
      answer_sent    <= req_pop;
      add_sent       <= add_send;
      answer_request <= shadow[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_count <= '0;
    end else begin
      for (int i = 0; i < CREDITS; i++) begin
        if (req_in_valid && 32'(shadow_count) - 32'(req_pop) == i) begin
          shadow[i] <= req_in_data;
        end else if (req_pop && i < CREDITS - 1) begin
          shadow[i] <= shadow[i + 1];
        end
      end
      shadow_count <= shadow_count - 3'(req_pop) + 3'(req_in_valid);
    end
  end

  // Shadow equal to the buffer
  logic entries_match;

  always_comb begin
    entries_match = 1'b1;
    for (int i = 0; i < CREDITS; i++) begin
      if (3'(i) < req_count && shadow[i] != req_buffer[i]) begin
        entries_match = 1'b0;
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      queue_length: assert (shadow_count == req_count);
      entries_kept: assert (entries_match);
      if (req_pop) begin
        pop_of_entry: assert (shadow_count != '0);
      end
      if (answer_sent) begin
        answer_leaves: assert (msg_out_rsp_valid);
        answer_not_add: assert (!add_sent);
        answer_to_requester: assert (msg_out_rsp_data[MSG_DST_LSB +: 3] == answer_request[MSG_SRC_LSB +: 3]);
        answer_from_tile: assert (msg_out_rsp_data[MSG_SRC_LSB +: 3] == tile_id);
        if (answer_request[MSG_TYPE_LSB +: 3] == MSG_LINK) begin
          answer_lack: assert (msg_out_rsp_data[MSG_TYPE_LSB +: 3] == MSG_LACK);
        end else begin
          answer_pointer: assert (msg_out_rsp_data[MSG_TYPE_LSB +: 3] == MSG_PTR);
          answer_vertex: assert (msg_out_rsp_data[38:30] == answer_request[8:0]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Full path
  // ---------------------------------------------------------------------------
  // Full for three cycles against a waiting head, then empty again
  logic [2:0] full_cycles;
  logic       was_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_cycles <= '0;
      was_full    <= 1'b0;
    end else begin
      if (req_count != 3'(CREDITS)) begin
        full_cycles <= '0;
      end else if (full_cycles != 3'd7) begin
        full_cycles <= full_cycles + 3'd1;
      end
      if (full_cycles >= 3'd3) begin
        was_full <= 1'b1;
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      held_full: cover (full_cycles == 3'd3);
      drained: cover (was_full && req_count == '0);
    end
  end

endmodule

bind ufd_link_port request_buffer_check u_request_buffer_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .tile_id            (tile_id),
  .msg_in_req_valid   (msg_in_req_valid),
  .msg_in_req_credit  (msg_in_req_credit),
  .msg_out_rsp_valid  (msg_out_rsp_valid),
  .msg_out_rsp_data   (msg_out_rsp_data),
  .msg_out_rsp_credit (msg_out_rsp_credit),
  .req_in_valid       (req_in_valid),
  .req_in_data        (req_in_data),
  .req_count          (req_count),
  .req_buffer         (req_buffer),
  .req_fill           (req_fill),
  .req_pop            (req_pop),
  .add_send           (add_send)
);
