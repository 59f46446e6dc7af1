// ---------------------------------------------------------------------------
// ufd_link_port.sv : command decode, crossbar messages, reports and status
// ---------------------------------------------------------------------------

module ufd_link_port
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,

  // Command bus
  input  logic                   cmd_valid,
  input  logic [3:0]             cmd_op,
  input  logic [CMD_W-1:0]       cmd_data,

  output logic                   load,
  output logic                   weight_write,
  output logic                   grow,
  output logic                   find,
  output logic                   union_round,
  output logic                   add,
  output logic                   refresh,
  output logic                   bfs_init,
  output logic                   bfs_step,
  output logic                   peel_init,
  output logic                   peel_step,
  output logic                   report,
  output logic [TILE_CHECKS-1:0] command_data,
  output logic [1:0]             bus_mode,

  // Crossbar
  output logic                   msg_out_req_valid,
  output logic [MSG_W-1:0]       msg_out_req_data,
  input  logic                   msg_out_req_credit,
  output logic                   msg_out_rsp_valid,
  output logic [MSG_W-1:0]       msg_out_rsp_data,
  input  logic                   msg_out_rsp_credit,
  output logic                   msg_out_ntc_valid,
  output logic [VID_W-1:0]       msg_out_ntc_root,
  input  logic                   msg_out_ntc_credit,
  input  logic                   msg_in_req_valid,
  input  logic [MSG_W-1:0]       msg_in_req_data,
  output logic                   msg_in_req_credit,
  input  logic                   msg_in_rsp_valid,
  input  logic [MSG_W-1:0]       msg_in_rsp_data,
  output logic                   msg_in_rsp_credit,
  input  logic                   msg_in_ntc_valid,
  input  logic [VID_W-1:0]       msg_in_ntc_root,

  // Engine messages
  input  logic                   req_valid,
  input  logic [MSG_W-1:0]       req_data,
  output logic                   req_ready,
  input  logic                   add_msg_valid,
  input  logic [MSG_W-1:0]       add_msg_data,
  output logic                   add_msg_ready,

  // Notices
  input  logic                   link_notice_valid,
  input  logic [VID_W-1:0]       link_notice_root,
  output logic                   link_notice_ready,
  input  logic                   add_notice_valid,
  input  logic [VID_W-1:0]       add_notice_root,
  output logic                   add_notice_ready,
  output logic                   notice_in_valid,
  output logic [VID_W-1:0]       notice_in_root,

  // Incoming requests
  output logic [5:0]             server_index,
  input  logic [VID_W-1:0]       server_pointer,
  input  logic                   server_root,
  input  logic [STATS_W-1:0]     server_stats,
  output logic                   remote_link_valid,
  output logic [5:0]             remote_link_loser,
  output logic [VID_W-1:0]       remote_link_winner,
  input  logic                   remote_link_done,
  input  logic                   link_granted,

  // Incoming responses
  output logic                   ptr_valid,
  output logic [VID_W-1:0]       ptr_pointer,
  output logic                   ptr_root,
  output logic [STATS_W-1:0]     ptr_stats,
  output logic                   lack_valid,
  output logic                   lack_granted,
  output logic                   remote_add_valid,
  output logic [5:0]             remote_add_root,
  output logic [STATS_W-1:0]     remote_add_stats,

  // Reports
  input  logic                   report_valid,
  input  logic [RPT_W-1:0]       report_data,
  output logic                   report_take,
  output logic                   rpt_valid,
  output logic [RPT_W-1:0]       rpt_data,
  input  logic                   rpt_credit,

  // Status
  input  logic                   units_busy,
  input  logic                   became_full,
  input  logic                   pending_any,
  input  logic                   joined,
  input  logic                   odd,
  output logic                   sts_busy,
  output logic                   sts_odd,
  output logic                   sts_flag
);

  // ---------------------------------------------------------------------------
  // Command registers and decode
  // ---------------------------------------------------------------------------
  logic       command_valid;
  logic [3:0] command_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_op    <= '0;
      command_data  <= '0;
    end else begin
      command_valid <= cmd_valid;
      if (cmd_valid) begin
        command_op   <= cmd_op;
        command_data <= cmd_data[TILE_CHECKS-1:0];
      end
    end
  end

  assign load         = command_valid && command_op == CMD_LOAD;
  assign weight_write = command_valid && command_op == CMD_WEIGHT;
  assign grow         = command_valid && command_op == CMD_GROW;
  assign find         = command_valid && command_op == CMD_FIND;
  assign union_round  = command_valid && command_op == CMD_UNION;
  assign add          = command_valid && command_op == CMD_ADD;
  assign refresh      = command_valid && command_op == CMD_REFRESH;
  assign bfs_init     = command_valid && command_op == CMD_BFS_INIT;
  assign bfs_step     = command_valid && command_op == CMD_BFS;
  assign peel_init    = command_valid && command_op == CMD_PEEL_INIT;
  assign peel_step    = command_valid && command_op == CMD_PEEL;
  assign report       = command_valid && command_op == CMD_REPORT;

  // Bus mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_mode <= BUS_GROW;
    end else if (load) begin
      bus_mode <= BUS_GROW;
    end else if (bfs_init) begin
      bus_mode <= BUS_SEARCH;
    end else if (peel_init) begin
      bus_mode <= BUS_PEEL;
    end
  end

  // ---------------------------------------------------------------------------
  // Input port registers
  // ---------------------------------------------------------------------------
  logic             req_in_valid;
  logic [MSG_W-1:0] req_in_data;
  logic             rsp_in_valid;
  logic [MSG_W-1:0] rsp_in_data;
  logic             out_req_credit;
  logic             out_rsp_credit;
  logic             out_ntc_credit;
  logic             out_rpt_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in_valid    <= 1'b0;
      req_in_data     <= '0;
      rsp_in_valid    <= 1'b0;
      rsp_in_data     <= '0;
      notice_in_valid <= 1'b0;
      notice_in_root  <= '0;
      out_req_credit  <= 1'b0;
      out_rsp_credit  <= 1'b0;
      out_ntc_credit  <= 1'b0;
      out_rpt_credit  <= 1'b0;
    end else begin
      req_in_valid    <= msg_in_req_valid;
      rsp_in_valid    <= msg_in_rsp_valid;
      notice_in_valid <= msg_in_ntc_valid;
      out_req_credit  <= msg_out_req_credit;
      out_rsp_credit  <= msg_out_rsp_credit;
      out_ntc_credit  <= msg_out_ntc_credit;
      out_rpt_credit  <= rpt_credit;
      if (msg_in_req_valid) begin
        req_in_data <= msg_in_req_data;
      end
      if (msg_in_rsp_valid) begin
        rsp_in_data <= msg_in_rsp_data;
      end
      if (msg_in_ntc_valid) begin
        notice_in_root <= msg_in_ntc_root;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request buffer
  // ---------------------------------------------------------------------------
  // Entry 0 is the head, so the grant path starts at a register and not at a
  // read multiplexer. Entries shift on every pop.
  logic [MSG_W-1:0] req_buffer [CREDITS];
  logic [2:0]       req_count;
  logic             req_pop;
  logic             head_valid;
  logic [MSG_W-1:0] head;
  logic             head_is_link;
  logic [2:0]       req_fill;

  assign head_valid   = req_count != '0;
  assign head         = req_buffer[0];
  assign head_is_link = head[MSG_TYPE_LSB +: 3] == MSG_LINK;
  assign req_fill     = req_count - 3'(req_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_count <= '0;
      for (int i = 0; i < CREDITS; i++) begin
        req_buffer[i] <= '0;
      end
    end else begin
      for (int i = 0; i < CREDITS; i++) begin
        if (req_in_valid && req_fill == 3'(i)) begin
          req_buffer[i] <= req_in_data;
        end else if (req_pop && i < CREDITS - 1) begin
          req_buffer[i] <= req_buffer[(i + 1) % CREDITS];
        end
      end
      req_count <= req_fill + 3'(req_in_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Response slot
  // ---------------------------------------------------------------------------
  // Answers to requests take the response output first, and the engine's ADD
  // waits for a cycle without one. Each other tile has at most one request
  // outstanding, so answers never take every cycle.
  logic [2:0] rsp_credits;
  logic       rsp_credit_ok;
  logic       head_slot;
  logic       read_answer;
  logic       link_answer;
  logic       add_send;
  logic       rsp_send;

  assign rsp_credit_ok = rsp_credits != '0;
  assign head_slot     = head_valid && rsp_credit_ok;
  assign add_msg_ready = add_msg_valid && rsp_credit_ok && !head_valid;

  assign server_index       = head[5:0];
  assign remote_link_valid  = head_slot && head_is_link;
  assign remote_link_loser  = head[14:9];
  assign remote_link_winner = head[8:0];

  assign read_answer = head_slot && !head_is_link;
  assign link_answer = remote_link_valid && remote_link_done;
  assign add_send    = add_msg_valid && add_msg_ready;
  assign rsp_send    = read_answer || link_answer || add_send;
  assign req_pop     = read_answer || link_answer;

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic [2:0]       req_credits;
  logic [2:0]       ntc_credits;
  logic [2:0]       rpt_credits;
  logic             req_send;
  logic             ntc_send;
  logic             ntc_credit_ok;
  logic [2:0]       answer_dst;
  logic [MSG_W-1:0] answer;

  assign req_ready = req_credits != '0;
  assign req_send  = req_valid && req_ready;

  // Links and adds never overlap, because they run in separate phases. The
  // arbiter still has the notice slot first so that a grant is never held.
  assign ntc_credit_ok     = ntc_credits != '0;
  assign link_notice_ready = ntc_credit_ok;
  assign add_notice_ready  = ntc_credit_ok && !(head_valid && head_is_link);
  assign ntc_send          = link_notice_valid || add_notice_valid;

  assign answer_dst = head[MSG_SRC_LSB +: 3];
  assign answer     = head_is_link
                    ? {MSG_LACK, answer_dst, tile_id, 38'd0, link_granted}
                    : {MSG_PTR, answer_dst, tile_id, head[8:0], server_pointer, server_root,
                       server_root ? server_stats : {STATS_W{1'b0}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_out_req_valid <= 1'b0;
      msg_out_req_data  <= '0;
      msg_out_rsp_valid <= 1'b0;
      msg_out_rsp_data  <= '0;
      msg_out_ntc_valid <= 1'b0;
      msg_out_ntc_root  <= '0;
      msg_in_req_credit <= 1'b0;
      msg_in_rsp_credit <= 1'b0;
    end else begin
      msg_out_req_valid <= req_send;
      msg_out_rsp_valid <= rsp_send;
      msg_out_ntc_valid <= ntc_send;
      msg_in_req_credit <= req_pop;
      msg_in_rsp_credit <= rsp_in_valid;
      if (req_send) begin
        msg_out_req_data <= req_data;
      end
      if (rsp_send) begin
        msg_out_rsp_data <= add_send ? add_msg_data : answer;
      end
      if (ntc_send) begin
        msg_out_ntc_root <= link_notice_valid ? link_notice_root : add_notice_root;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credits <= 3'(CREDITS);
      rsp_credits <= 3'(CREDITS);
      ntc_credits <= 3'(CREDITS);
      rpt_credits <= 3'(CREDITS);
    end else begin
      req_credits <= req_credits + 3'(out_req_credit) - 3'(req_send);
      rsp_credits <= rsp_credits + 3'(out_rsp_credit) - 3'(rsp_send);
      ntc_credits <= ntc_credits + 3'(out_ntc_credit) - 3'(ntc_send);
      rpt_credits <= rpt_credits + 3'(out_rpt_credit) - 3'(report_take);
    end
  end

  // ---------------------------------------------------------------------------
  // Incoming responses
  // ---------------------------------------------------------------------------
  // Every response is taken in the cycle it leaves the port register: the
  // engine waits for its answer and remote adds have the arbiter's add slot.
  logic [2:0] rsp_type;

  assign rsp_type = rsp_in_data[MSG_TYPE_LSB +: 3];

  assign ptr_valid        = rsp_in_valid && rsp_type == MSG_PTR;
  assign ptr_pointer      = rsp_in_data[29:21];
  assign ptr_root         = rsp_in_data[20];
  assign ptr_stats        = rsp_in_data[STATS_W-1:0];
  assign lack_valid       = rsp_in_valid && rsp_type == MSG_LACK;
  assign lack_granted     = rsp_in_data[0];
  assign remote_add_valid = rsp_in_valid && rsp_type == MSG_ADD;
  assign remote_add_root  = rsp_in_data[35:30];
  assign remote_add_stats = rsp_in_data[STATS_W-1:0];

  // ---------------------------------------------------------------------------
  // Unexpected messages
  // ---------------------------------------------------------------------------
  // The phase is the last command taken. A barrier ends every phase only when
  // no message is in flight, so an arrival that the phase does not expect is
  // an error of the design. The properties avoid implication, which the
  // request buffer proof's reader of this file does not take, and the case
  // inequality keeps them off while the reset is still unknown in a four-state
  // simulation.
  request_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !req_in_valid
    || req_in_data[MSG_DST_LSB +: 3] == tile_id && req_in_data[MSG_SRC_LSB +: 3] != tile_id
       && (req_in_data[MSG_TYPE_LSB +: 3] == MSG_RD || req_in_data[MSG_TYPE_LSB +: 3] == MSG_LINK))
    else $error("unexpected message: request %h at tile %0d", $sampled(req_in_data), tile_id);

  read_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(req_in_valid && req_in_data[MSG_TYPE_LSB +: 3] == MSG_RD)
    || req_in_data[8:6] == tile_id && req_in_data[5:0] < 6'(TILE_CHECKS)
       && (command_op == CMD_FIND || command_op == CMD_UNION || command_op == CMD_ADD || command_op == CMD_REFRESH))
    else $error("unexpected message: RD %h at tile %0d after command %0d",
                $sampled(req_in_data), tile_id, $sampled(command_op));

  link_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(req_in_valid && req_in_data[MSG_TYPE_LSB +: 3] == MSG_LINK)
    || req_in_data[17:15] == tile_id && req_in_data[14:9] < 6'(TILE_CHECKS) && command_op == CMD_UNION)
    else $error("unexpected message: LINK %h at tile %0d after command %0d",
                $sampled(req_in_data), tile_id, $sampled(command_op));

  response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !rsp_in_valid
    || rsp_in_data[MSG_DST_LSB +: 3] == tile_id && rsp_in_data[MSG_SRC_LSB +: 3] != tile_id
       && (rsp_type == MSG_PTR || rsp_type == MSG_LACK || rsp_type == MSG_ADD))
    else $error("unexpected message: response %h at tile %0d", $sampled(rsp_in_data), tile_id);

  add_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(rsp_in_valid && rsp_type == MSG_ADD) || rsp_in_data[38:36] == tile_id && command_op == CMD_ADD)
    else $error("unexpected message: ADD %h at tile %0d after command %0d",
                $sampled(rsp_in_data), tile_id, $sampled(command_op));

  notice_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !notice_in_valid || command_op == CMD_UNION || command_op == CMD_ADD)
    else $error("unexpected message: notice of root %0d at tile %0d after command %0d",
                $sampled(notice_in_root), tile_id, $sampled(command_op));

  // ---------------------------------------------------------------------------
  // Reports
  // ---------------------------------------------------------------------------
  assign report_take = report_valid && rpt_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data  <= '0;
    end else begin
      rpt_valid <= report_take;
      if (report_take) begin
        rpt_data <= report_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  localparam logic [1:0] FLAG_NONE  = 2'd0;
  localparam logic [1:0] FLAG_GROW  = 2'd1;
  localparam logic [1:0] FLAG_UNION = 2'd2;
  localparam logic [1:0] FLAG_BFS   = 2'd3;

  logic       command_seen;
  logic       flag_wait;
  logic [1:0] flag_select;
  logic       flag_value;
  logic       port_busy;
  logic       work_done;

  assign port_busy = req_in_valid || head_valid || rsp_in_valid || notice_in_valid
                  || msg_out_req_valid || msg_out_rsp_valid || msg_out_ntc_valid || rpt_valid;

  // Units raise busy in the cycle after the strobe, so the flag is taken two
  // cycles after it at the earliest.
  assign work_done = flag_wait && !command_valid && !command_seen && !units_busy && !port_busy;

  always_comb begin
    case (flag_select)
      FLAG_GROW:  flag_value = became_full;
      FLAG_UNION: flag_value = pending_any;
      FLAG_BFS:   flag_value = joined;
      default:    flag_value = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      flag_wait    <= 1'b0;
      flag_select  <= FLAG_NONE;
      sts_flag     <= 1'b0;
      sts_busy     <= 1'b0;
      sts_odd      <= 1'b0;
    end else begin
      command_seen <= command_valid;
      sts_odd      <= odd;
      sts_busy     <= command_valid || command_seen || flag_wait || units_busy || port_busy;
      if (command_valid) begin
        flag_wait   <= 1'b1;
        sts_flag    <= 1'b0;
        flag_select <= grow ? FLAG_GROW : union_round ? FLAG_UNION : bfs_step ? FLAG_BFS : FLAG_NONE;
      end else if (work_done) begin
        flag_wait <= 1'b0;
        sts_flag  <= flag_value;
      end
    end
  end

endmodule
