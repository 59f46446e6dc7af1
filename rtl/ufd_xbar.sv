// ---------------------------------------------------------------------------
// ufd_xbar.sv : 8-port registered crossbar with notice broadcast
// ---------------------------------------------------------------------------

module ufd_xbar
  import ufd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [TILES-1:0]            port_reset,

  input  logic [TILES-1:0]            req_in_valid,
  input  logic [TILES-1:0][MSG_W-1:0] req_in_data,
  output logic [TILES-1:0]            req_in_credit,
  input  logic [TILES-1:0]            rsp_in_valid,
  input  logic [TILES-1:0][MSG_W-1:0] rsp_in_data,
  output logic [TILES-1:0]            rsp_in_credit,
  input  logic [TILES-1:0]            ntc_in_valid,
  input  logic [TILES-1:0][VID_W-1:0] ntc_in_root,
  output logic [TILES-1:0]            ntc_in_credit,

  output logic [TILES-1:0]            req_out_valid,
  output logic [TILES-1:0][MSG_W-1:0] req_out_data,
  input  logic [TILES-1:0]            req_out_credit,
  output logic [TILES-1:0]            rsp_out_valid,
  output logic [TILES-1:0][MSG_W-1:0] rsp_out_data,
  input  logic [TILES-1:0]            rsp_out_credit,
  output logic [TILES-1:0]            ntc_out_valid,
  output logic [TILES-1:0][VID_W-1:0] ntc_out_root,

  output logic                        idle,

  input  logic                        scan_en
);

  // Class 0 carries requests and class 1 responses, as type bit 2 does.
  localparam int CLASSES = 2;
  localparam int FILL_W  = $clog2(CREDITS + 1);

  logic                                     rst_n_q;
  logic [CLASSES-1:0][TILES-1:0]            in_valid;
  logic [CLASSES-1:0][TILES-1:0][MSG_W-1:0] in_data;
  logic [CLASSES-1:0][TILES-1:0]            out_credit;

  logic [MSG_W-1:0]                         entry_q [CLASSES][TILES][CREDITS];
  logic [MSG_W-1:0]                         entry_next [CLASSES][TILES][CREDITS];
  logic [CREDITS-1:0]                       held_q [CLASSES][TILES];
  logic [CREDITS-1:0]                       shifted_held [CLASSES][TILES];
  logic [CREDITS-1:0]                       free_slot [CLASSES][TILES];
  logic [CLASSES-1:0][TILES-1:0]            in_credit_q;

  logic [CLASSES-1:0][TILES-1:0]            head_valid;
  logic [MSG_W-1:0]                         head [CLASSES][TILES];
  logic [CLASSES-1:0][TILES-1:0]            next_valid;
  logic [2:0]                               next_dst [CLASSES][TILES];
  logic [CLASSES-1:0][TILES-1:0][TILES-1:0] request;
  logic [CLASSES-1:0][TILES-1:0][TILES-1:0] grant;
  logic [CLASSES-1:0][TILES-1:0][TILES-1:0] grant_q;
  logic [CLASSES-1:0][TILES-1:0]            send_q;
  logic [CLASSES-1:0][TILES-1:0][TILES-2:0] mask_q;
  logic [CLASSES-1:0][TILES-1:0]            pop;

  logic [FILL_W-1:0]                        credit_q [CLASSES][TILES];
  logic [CLASSES-1:0][TILES-1:0]            out_valid_q;
  logic [CLASSES-1:0][TILES-1:0][MSG_W-1:0] out_data_q;

  logic [VID_W-1:0]                         ntc_entry_q [TILES][CREDITS];
  logic [VID_W-1:0]                         ntc_entry_next [TILES][CREDITS];
  logic [CREDITS-1:0]                       ntc_held_q [TILES];
  logic [CREDITS-1:0]                       ntc_shifted_held [TILES];
  logic [CREDITS-1:0]                       ntc_free_slot [TILES];
  logic [TILES-1:0]                         ntc_head_valid;
  logic [TILES-1:0]                         ntc_grant;
  logic [TILES-2:0]                         ntc_mask_q;
  logic [TILES-1:0]                         ntc_credit_q;
  logic [VID_W-1:0]                         ntc_pick;
  logic                                     ntc_valid_q;
  logic [VID_W-1:0]                         ntc_root_q;

  logic                                     busy_now;
  logic                                     idle_q;

  // Lowest request above the last grant, else the lowest request. The mask
  // holds the bits above the last grant, which never include bit 0.
  function automatic logic [TILES-1:0] round_robin(
    input logic [TILES-1:0] requests,
    input logic [TILES-2:0] mask
  );
    logic [TILES-1:0] masked;
    masked = requests & {mask, 1'b0};
    if (masked != '0) begin
      return masked & (~masked + 1'b1);
    end
    return requests & (~requests + 1'b1);
  endfunction

  // Bits above a one-hot grant, from bit 1 up.
  function automatic logic [TILES-2:0] mask_above(input logic [TILES-2:0] granted);
    logic [TILES-2:0] above;
    logic             seen;
    seen = 1'b0;
    for (int k = 0; k < TILES - 1; k++) begin
      seen     = seen | granted[k];
      above[k] = seen;
    end
    return above;
  endfunction

  // ---------------------------------------------------------------------------
  // Unit reset
  // ---------------------------------------------------------------------------
  // The synchronized reset passes a flop of this unit first, so that the unit's
  // reset tree starts beside it and not at the synchronizer in the spine centre.
  // The unit therefore enters and leaves reset one cycle after the APB block.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Classes side by side
  assign in_valid   = {rsp_in_valid, req_in_valid};
  assign in_data    = {rsp_in_data, req_in_data};
  assign out_credit = {rsp_out_credit, req_out_credit};

  // ---------------------------------------------------------------------------
  // Input buffers
  // ---------------------------------------------------------------------------
  // The buffers shift towards entry 0, so the head and the entry behind it
  // come straight from flops, and arbitration chooses between those two alone.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < TILES; i++) begin
        head_valid[c][i] = held_q[c][i][0];
        head[c][i]       = entry_q[c][i][0];
      end
    end
  end

  // Shift and write
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < TILES; i++) begin
        shifted_held[c][i] = pop[c][i] ? (held_q[c][i] >> 1) : held_q[c][i];
        free_slot[c][i]    = ~shifted_held[c][i] & {shifted_held[c][i][CREDITS-2:0], 1'b1};
        for (int e = 0; e < CREDITS; e++) begin
          entry_next[c][i][e] = entry_q[c][i][e];
          if (pop[c][i] && e < CREDITS - 1) begin
            entry_next[c][i][e] = entry_q[c][i][(e + 1) % CREDITS];
          end
          if (in_valid[c][i] && free_slot[c][i][e]) begin
            entry_next[c][i][e] = in_data[c][i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int i = 0; i < TILES; i++) begin
          held_q[c][i] <= '0;
        end
      end
      in_credit_q <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int i = 0; i < TILES; i++) begin
          if (port_reset[i]) begin
            held_q[c][i]      <= '0;
            in_credit_q[c][i] <= 1'b0;
          end else begin
            held_q[c][i]      <= shifted_held[c][i] | (in_valid[c][i] ? free_slot[c][i] : '0);
            in_credit_q[c][i] <= pop[c][i];
          end
        end
      end
    end
  end

  // Buffer entries
  // The entries of a buffer load only when a message arrives or its head
  // leaves, so each buffer takes a gated clock, held open during reset.
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    for (genvar i = 0; i < TILES; i++) begin : g_port
      logic             entry_clk;
      logic [MSG_W-1:0] entries [CREDITS];

      ufd_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (!rst_n_q || pop[c][i] || in_valid[c][i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        for (int e = 0; e < CREDITS; e++) begin
          if (!rst_n_q) begin
            entries[e] <= '0;
          end else begin
            entries[e] <= entry_next[c][i][e];
          end
        end
      end

      assign entry_q[c][i] = entries;
    end
  end

  assign req_in_credit = in_credit_q[0];
  assign rsp_in_credit = in_credit_q[1];

  // ---------------------------------------------------------------------------
  // Arbitration per output and class
  // ---------------------------------------------------------------------------
  // The grant is registered, for timing, and the granted head leaves its buffer
  // in the next cycle, when the output register takes it. Arbitration therefore
  // looks at the entry that heads each buffer after that cycle's pop. An output
  // takes a message only while it holds a credit of the tile, so its register
  // never waits.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < TILES; i++) begin
        pop[c][i] = 1'b0;
        for (int o = 0; o < TILES; o++) begin
          pop[c][i] = pop[c][i] | grant_q[c][o][i];
        end
        next_valid[c][i] = ~port_reset[i] & (pop[c][i] ? held_q[c][i][1] : held_q[c][i][0]);
        next_dst[c][i]   = pop[c][i] ? entry_q[c][i][1][MSG_DST_LSB +: 3]
                                     : entry_q[c][i][0][MSG_DST_LSB +: 3];
      end
      for (int o = 0; o < TILES; o++) begin
        for (int i = 0; i < TILES; i++) begin
          request[c][o][i] = next_valid[c][i] & (next_dst[c][i] == 3'(o));
        end
        grant[c][o] = '0;
        if (credit_q[c][o] != '0) begin
          grant[c][o] = round_robin(request[c][o], mask_q[c][o]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers and credit counters
  // ---------------------------------------------------------------------------
  // A message granted while its output's tile is in reset is dropped, as its
  // credit counter is cleared then.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      mask_q      <= '0;
      grant_q     <= '0;
      send_q      <= '0;
      out_valid_q <= '0;
      out_data_q  <= '0;
      for (int c = 0; c < CLASSES; c++) begin
        for (int o = 0; o < TILES; o++) begin
          credit_q[c][o] <= FILL_W'(CREDITS);
        end
      end
    end else begin
      grant_q <= grant;
      for (int c = 0; c < CLASSES; c++) begin
        for (int o = 0; o < TILES; o++) begin
          if (grant[c][o] != '0) begin
            mask_q[c][o] <= mask_above(grant[c][o][TILES-2:0]);
          end
          send_q[c][o]      <= (grant[c][o] != '0) & ~port_reset[o];
          out_valid_q[c][o] <= send_q[c][o] & ~port_reset[o];
          for (int i = 0; i < TILES; i++) begin
            if (grant_q[c][o][i]) begin
              out_data_q[c][o] <= head[c][i];
            end
          end
          if (port_reset[o]) begin
            credit_q[c][o] <= FILL_W'(CREDITS);
          end else begin
            credit_q[c][o] <= credit_q[c][o] - FILL_W'(grant[c][o] != '0) + FILL_W'(out_credit[c][o]);
          end
        end
      end
    end
  end

  assign req_out_valid = out_valid_q[0];
  assign req_out_data  = out_data_q[0];
  assign rsp_out_valid = out_valid_q[1];
  assign rsp_out_data  = out_data_q[1];

  // ---------------------------------------------------------------------------
  // Notice buffers and broadcast
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      ntc_head_valid[i] = ntc_held_q[i][0];
    end
    ntc_grant = round_robin(ntc_head_valid, ntc_mask_q);
    ntc_pick  = '0;
    for (int i = 0; i < TILES; i++) begin
      if (ntc_grant[i]) begin
        ntc_pick = ntc_entry_q[i][0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      ntc_shifted_held[i] = ntc_grant[i] ? (ntc_held_q[i] >> 1) : ntc_held_q[i];
      ntc_free_slot[i]    = ~ntc_shifted_held[i] & {ntc_shifted_held[i][CREDITS-2:0], 1'b1};
      for (int e = 0; e < CREDITS; e++) begin
        ntc_entry_next[i][e] = ntc_entry_q[i][e];
        if (ntc_grant[i] && e < CREDITS - 1) begin
          ntc_entry_next[i][e] = ntc_entry_q[i][(e + 1) % CREDITS];
        end
        if (ntc_in_valid[i] && ntc_free_slot[i][e]) begin
          ntc_entry_next[i][e] = ntc_in_root[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int i = 0; i < TILES; i++) begin
        ntc_held_q[i] <= '0;
      end
      ntc_credit_q <= '0;
      ntc_mask_q   <= '0;
      ntc_valid_q  <= 1'b0;
      ntc_root_q   <= '0;
    end else begin
      for (int i = 0; i < TILES; i++) begin
        if (port_reset[i]) begin
          ntc_held_q[i]   <= '0;
          ntc_credit_q[i] <= 1'b0;
        end else begin
          ntc_held_q[i]   <= ntc_shifted_held[i] | (ntc_in_valid[i] ? ntc_free_slot[i] : '0);
          ntc_credit_q[i] <= ntc_grant[i];
        end
      end
      if (ntc_grant != '0) begin
        ntc_mask_q <= mask_above(ntc_grant[TILES-2:0]);
        ntc_root_q <= ntc_pick;
      end
      ntc_valid_q <= ntc_grant != '0;
    end
  end

  for (genvar i = 0; i < TILES; i++) begin : g_notice
    logic             entry_clk;
    logic [VID_W-1:0] entries [CREDITS];

    ufd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (!rst_n_q || ntc_grant[i] || ntc_in_valid[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int e = 0; e < CREDITS; e++) begin
        if (!rst_n_q) begin
          entries[e] <= '0;
        end else begin
          entries[e] <= ntc_entry_next[i][e];
        end
      end
    end

    assign ntc_entry_q[i] = entries;
  end

  assign ntc_in_credit = ntc_credit_q;

  // Same notice to every tile
  always_comb begin
    for (int o = 0; o < TILES; o++) begin
      ntc_out_valid[o] = ntc_valid_q;
      ntc_out_root[o]  = ntc_root_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle flag for the barrier
  // ---------------------------------------------------------------------------
  // Messages arriving from the clamps count as held, so a message is never
  // between the tile and the buffers while the flag is high.
  assign busy_now = (in_valid != '0) | (head_valid != '0) | (out_valid_q != '0)
                  | (ntc_in_valid != '0) | (ntc_head_valid != '0) | ntc_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= ~busy_now;
    end
  end

  assign idle = idle_q;

endmodule
