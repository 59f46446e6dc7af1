// ---------------------------------------------------------------------------
// ufd_apb_regs.sv : APB slave, handshake into clk and control registers
// ---------------------------------------------------------------------------

module ufd_apb_regs
  import ufd_pkg::*;
(
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,

  output logic        decode_en,
  output logic        decode_start,
  output logic        power_iso,
  output logic        power_trst,
  output logic        power_tclk_en,
  output logic        index_error_clear,
  output logic        max_cycles_clear,

  output logic        weight_request,
  output logic [2:0]  weight_tile,
  output logic [4:0]  weight_word,
  output logic [31:0] weight_data,
  input  logic        weight_done,

  input  logic        busy,
  input  logic        buffer_full,
  input  logic        index_error,
  input  logic [31:0] windows,
  input  logic [31:0] last_cycles,
  input  logic [31:0] max_cycles,
  input  logic [11:0] round_index,
  input  logic [31:0] index_gaps
);

  // Transfers that start up to this many pclk cycles after the clk side is
  // seen out of reset still end with PSLVERR, covering the synchronizer skew.
  localparam int RESET_HOLD = 2;

  typedef enum logic [2:0] {
    P_IDLE,
    P_REQUEST,
    P_RESPOND,
    P_DONE,
    P_DRAIN
  } pstate_t;

  typedef enum logic [1:0] {
    C_WAIT_LOW,
    C_IDLE,
    C_WEIGHT,
    C_ACK
  } cstate_t;

  // pclk side
  pstate_t     pstate_q;
  logic        request_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        error_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [1:0]  reset_hold_q;
  logic        ack_sync;
  logic        engaged_sync;
  logic        clk_reset_sync;
  logic        clk_in_reset;
  logic        reset_seen_q;
  logic        met_clk_reset;

  // clk side
  cstate_t     cstate_q;
  logic        ack_q;
  logic        engaged_q;
  logic        reset_flag_q;
  logic [31:0] rdata_q;
  logic        rerror_q;
  logic        request_sync;
  logic        decode_en_q;
  logic        decode_start_q;
  logic [2:0]  power_q;
  logic        index_error_clear_q;
  logic        max_cycles_clear_q;
  logic        weight_request_q;
  logic [2:0]  weight_tile_q;
  logic [4:0]  weight_word_q;
  logic [31:0] weight_data_q;

  logic        power_on;
  logic        weight_addr;
  logic        mapped;
  logic [31:0] read_value;
  logic        access_error;
  logic        access_weight;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  ufd_sync #(.WIDTH(3)) u_sync_pclk (
    .clk      (pclk),
    .data_in  ({ack_q, engaged_q, reset_flag_q}),
    .data_out ({ack_sync, engaged_sync, clk_reset_sync})
  );

  ufd_sync #(.WIDTH(1)) u_sync_clk (
    .clk      (clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // ---------------------------------------------------------------------------
  // pclk side
  // ---------------------------------------------------------------------------
  assign clk_in_reset  = clk_reset_sync | (reset_hold_q != '0);
  assign met_clk_reset = clk_in_reset | reset_seen_q;

  // The view of the clk reset is kept through presetn, so a transfer that
  // starts right after both resets still sees the clk side in reset.
  always_ff @(posedge pclk) begin
    if (clk_reset_sync) begin
      reset_hold_q <= 2'(RESET_HOLD);
    end else if (reset_hold_q != '0) begin
      reset_hold_q <= reset_hold_q - 1'b1;
    end
  end

  // A transfer that saw the clk side in reset at any edge ends with PSLVERR,
  // also when it began while the pclk side was still leaving its own reset.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      reset_seen_q <= apb_psel & met_clk_reset;
    end else if (pstate_q == P_DONE) begin
      reset_seen_q <= 1'b0;
    end else if (apb_psel && clk_in_reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  // After its own reset the pclk side waits in P_DRAIN until the clk side has
  // finished any request it had already taken.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      pstate_q  <= P_DRAIN;
      request_q <= 1'b0;
      addr_q    <= '0;
      write_q   <= 1'b0;
      wdata_q   <= '0;
      error_q   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      case (pstate_q)
        P_IDLE: begin
          if (apb_psel) begin
            if (met_clk_reset) begin
              error_q  <= 1'b1;
              prdata_q <= '0;
              pstate_q <= P_RESPOND;
            end else begin
              request_q <= 1'b1;
              addr_q    <= apb_paddr;
              write_q   <= apb_pwrite;
              wdata_q   <= apb_pwdata;
              pstate_q  <= P_REQUEST;
            end
          end
        end
        P_REQUEST: begin
          if (met_clk_reset) begin
            request_q <= 1'b0;
            error_q   <= 1'b1;
            prdata_q  <= '0;
            pstate_q  <= P_RESPOND;
          end else if (ack_sync) begin
            request_q <= 1'b0;
            error_q   <= rerror_q;
            prdata_q  <= rdata_q;
            pstate_q  <= P_RESPOND;
          end
        end
        P_RESPOND: begin
          if (apb_psel && apb_penable) begin
            pready_q  <= 1'b1;
            pslverr_q <= error_q | met_clk_reset;
            pstate_q  <= P_DONE;
          end
        end
        P_DONE: begin
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
          error_q   <= 1'b0;
          pstate_q  <= P_DRAIN;
        end
        default: begin
          if (!ack_sync && !engaged_sync) begin
            pstate_q <= P_IDLE;
          end
        end
      endcase
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // ---------------------------------------------------------------------------
  // Register access in clk
  // ---------------------------------------------------------------------------
  assign power_on    = power_q == POWER_ON;
  assign weight_addr = (addr_q[11:10] == ADDR_WEIGHT_TOP) & (addr_q[1:0] == 2'b00)
                     & (addr_q[6:2] < 5'(WEIGHT_WORDS));

  // Read values
  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (addr_q)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_CTRL:        read_value = {31'd0, decode_en_q};
      ADDR_POWER:       read_value = {29'd0, power_q};
      ADDR_STATUS:      read_value = {29'd0, index_error, buffer_full, busy};
      ADDR_WINDOWS:     read_value = windows;
      ADDR_LAST_CYCLES: read_value = last_cycles;
      ADDR_MAX_CYCLES:  read_value = max_cycles;
      ADDR_ROUND_INDEX: read_value = {20'd0, round_index};
      ADDR_INDEX_GAPS:  read_value = index_gaps;
      default:          mapped     = weight_addr;
    endcase
  end

  // Access checks
  always_comb begin
    access_error  = ~mapped;
    access_weight = 1'b0;
    if (mapped && write_q) begin
      if (weight_addr) begin
        access_error  = ~power_on;
        access_weight = power_on;
      end else if (addr_q == ADDR_CTRL) begin
        access_error  = wdata_q[0] & ~decode_en_q & ~power_on;
      end else if (addr_q == ADDR_POWER) begin
        access_error  = decode_en_q | busy;
      end
    end
  end

  // Reset flag for the pclk side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_flag_q <= 1'b1;
    end else begin
      reset_flag_q <= 1'b0;
    end
  end

  // The pclk-side address and data registers only change while the request
  // line is low, so they are read here directly once the request is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cstate_q            <= C_WAIT_LOW;
      ack_q               <= 1'b0;
      engaged_q           <= 1'b0;
      decode_en_q         <= 1'b0;
      decode_start_q      <= 1'b0;
      power_q             <= POWER_OFF;
      index_error_clear_q <= 1'b0;
      max_cycles_clear_q  <= 1'b0;
      weight_request_q    <= 1'b0;
      weight_tile_q       <= '0;
      weight_word_q       <= '0;
      weight_data_q       <= '0;
    end else begin
      decode_start_q      <= 1'b0;
      index_error_clear_q <= 1'b0;
      max_cycles_clear_q  <= 1'b0;
      case (cstate_q)
        C_WAIT_LOW: begin
          if (!request_sync) begin
            cstate_q <= C_IDLE;
          end
        end
        C_IDLE: begin
          if (request_sync) begin
            engaged_q <= 1'b1;
            if (access_weight) begin
              weight_request_q <= 1'b1;
              weight_tile_q    <= addr_q[9:7];
              weight_word_q    <= addr_q[6:2];
              weight_data_q    <= wdata_q;
              cstate_q         <= C_WEIGHT;
            end else begin
              ack_q    <= 1'b1;
              cstate_q <= C_ACK;
            end
            if (write_q && !access_error) begin
              case (addr_q)
                ADDR_CTRL: begin
                  decode_en_q    <= wdata_q[0];
                  decode_start_q <= wdata_q[0] & ~decode_en_q;
                end
                ADDR_POWER: begin
                  power_q <= wdata_q[2:0];
                end
                ADDR_STATUS: begin
                  index_error_clear_q <= wdata_q[2];
                end
                ADDR_MAX_CYCLES: begin
                  max_cycles_clear_q <= 1'b1;
                end
                default: begin
                end
              endcase
            end
          end
        end
        C_WEIGHT: begin
          if (weight_done) begin
            weight_request_q <= 1'b0;
            ack_q            <= 1'b1;
            cstate_q         <= C_ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            ack_q     <= 1'b0;
            engaged_q <= 1'b0;
            cstate_q  <= C_IDLE;
          end
        end
      endcase
    end
  end

  // Read response
  // The acknowledge and the reset flag cross in separate synchronizer bits, so
  // pclk can take an acknowledge from before a clk reset ahead of the flag. The
  // reset therefore leaves the response alone until the request line is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!request_sync) begin
        rdata_q  <= '0;
        rerror_q <= 1'b0;
      end
    end else if (cstate_q == C_IDLE && request_sync) begin
      rdata_q  <= write_q ? '0 : read_value;
      rerror_q <= access_error;
    end
  end

  assign decode_en         = decode_en_q;
  assign decode_start      = decode_start_q;
  assign power_iso         = power_q[0];
  assign power_trst        = power_q[1];
  assign power_tclk_en     = power_q[2];
  assign index_error_clear = index_error_clear_q;
  assign max_cycles_clear  = max_cycles_clear_q;
  assign weight_request    = weight_request_q;
  assign weight_tile       = weight_tile_q;
  assign weight_word       = weight_word_q;
  assign weight_data       = weight_data_q;

endmodule
