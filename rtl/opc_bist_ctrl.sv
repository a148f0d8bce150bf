// Memory BIST sequencer for every macro of the eight slices
//
// A start from the AHB-Lite register or the TAP raises bist_hold, waits until
// the scheduler reports the core idle and no table access is in flight, then
// switches the macros to the BIST path and broadcasts March C- over 256
// addresses followed by the masked-write passes over the register macros'
// 128 entries. Once the last compare has reached the slices' sticky fail bits,
// the bits are collected, the macros are switched back and bist_hold drops.
module opc_bist_ctrl
  import opc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  core_up,

  input  logic                  ahb_start,
  input  logic                  tap_req,
  output logic                  tap_echo,
  input  logic                  core_idle,
  input  logic                  tbl_busy,

  output logic                  active,
  output logic                  started,
  output logic                  done,
  output logic                  pass,
  output logic [ALL_MACROS-1:0] fail,

  output logic                  bist_hold,
  output logic                  bist_mode,
  output logic                  bist_clr,
  output logic                  bist_we,
  output logic                  bist_re,
  output logic [7:0]            bist_addr,
  output logic [1:0]            bist_wdata,
  output logic [1:0]            bist_wmask,
  output logic [1:0]            bist_rexp,
  input  logic [ALL_MACROS-1:0] bist_fail_in
);

  // Edges from the last read command to the one that samples its fail bit: the
  // broadcast stages, the slice's pin register, the macro, the read data
  // register, the collar's sticky bit, the return stages and our own sample.
  // SETTLE ends one edge early because COLLECT takes the sample.
  localparam int DRAIN = BCAST_STAGES + RET_STAGES + 5;

  // The scheduler sees bist_hold and answers with core_idle through HANDSHAKE_STAGES each
  // way, so core_idle is trusted only HOLD_MIN edges after the hold rises, when it can no
  // longer be left over from before the hold. After a run the first writeback is written
  // HANDSHAKE_STAGES + 4 edges after the BIST select drops, and the select needs
  // BCAST_STAGES + 2 to switch every slice back, so RELEASE waits for the difference.
  localparam int HOLD_MIN = 2 * HANDSHAKE_STAGES + 3;
  localparam int RELEASE_WAIT = (BCAST_STAGES > HANDSHAKE_STAGES + 3) ? BCAST_STAGES - HANDSHAKE_STAGES - 3 : 0;
  localparam int COUNT_W = $clog2(DRAIN + HOLD_MIN + RELEASE_WAIT + 1);
  localparam logic [COUNT_W-1:0] DRAIN_START = COUNT_W'(DRAIN - 2);
  localparam logic [COUNT_W-1:0] HOLD_START = COUNT_W'(HOLD_MIN - 1);
  localparam logic [COUNT_W-1:0] RELEASE_START = COUNT_W'(RELEASE_WAIT);

  localparam logic [3:0] LAST_ELEMENT = 4'd11;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    RUN,
    SETTLE,
    COLLECT,
    RELEASE
  } state_t;

  state_t state;

  logic               tap_sync;
  logic               tap_start;
  logic               start;

  logic [3:0]         element;
  logic [7:0]         address;
  logic               second;
  logic [COUNT_W-1:0] wait_count;

  logic               element_down;
  logic               element_two;
  logic               element_short;
  logic               first_read;
  logic [1:0]         first_code;
  logic [1:0]         second_code;
  logic [1:0]         mask_code;
  logic               op_read;
  logic [1:0]         op_code;
  logic               element_end;
  logic [7:0]         next_first;

  // TAP start request
  // The echo follows the synchronized level in and out of reset, so a request
  // that rose before or during a core reset never starts a run afterwards.
  opc_sync u_sync (
    .clk (clk),
    .d   (tap_req),
    .q   (tap_sync)
  );

  always_ff @(posedge clk) begin
    tap_echo <= tap_sync;
  end

  assign tap_start = tap_sync && !tap_echo;
  assign start = (state == IDLE) && core_up && (ahb_start || tap_start);

  // Sequence
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_mode <= 1'b0;
      bist_clr <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_clr <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            bist_hold <= 1'b1;
            done <= 1'b0;
          end
        end
        HOLD: begin
          if (wait_count == '0 && core_idle && !tbl_busy) begin
            state <= RUN;
            bist_mode <= 1'b1;
            bist_clr <= 1'b1;
          end
        end
        RUN: begin
          if (element == LAST_ELEMENT && element_end) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (wait_count == '0) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          state <= RELEASE;
          bist_mode <= 1'b0;
        end
        default: begin
          if (wait_count == '0) begin
            state <= IDLE;
            bist_hold <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Busy goes to two synchronizers, so it must come from a flop and never a
  // state decode, which can glitch as several state bits change
  assign active = bist_hold;
  assign started = start;

  always_ff @(posedge clk) begin
    if (start) begin
      wait_count <= HOLD_START;
    end else if (state == RUN) begin
      wait_count <= DRAIN_START;
    end else if (state == COLLECT) begin
      wait_count <= RELEASE_START;
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // Results, steady while done is high
  always_ff @(posedge clk) begin
    if (state == COLLECT) begin
      fail <= bist_fail_in;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RELEASE) begin
      pass <= ~|fail;
    end
  end

  // March elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0, then
  // over entries 0 to 127: 6 w0, 7 w1 under P, 8 r P, 9 w0, 10 w1 under ~P, 11 r ~P.
  always_comb begin
    element_down = 1'b0;
    element_two = 1'b0;
    element_short = 1'b0;
    first_read = 1'b0;
    first_code = PAT_ZERO;
    second_code = PAT_ZERO;
    mask_code = PAT_ONES;
    case (element)
      4'd0: begin
        first_code = PAT_ZERO;
      end
      4'd1: begin
        element_two = 1'b1;
        first_read = 1'b1;
        first_code = PAT_ZERO;
        second_code = PAT_ONES;
      end
      4'd2: begin
        element_two = 1'b1;
        first_read = 1'b1;
        first_code = PAT_ONES;
        second_code = PAT_ZERO;
      end
      4'd3: begin
        element_down = 1'b1;
        element_two = 1'b1;
        first_read = 1'b1;
        first_code = PAT_ZERO;
        second_code = PAT_ONES;
      end
      4'd4: begin
        element_down = 1'b1;
        element_two = 1'b1;
        first_read = 1'b1;
        first_code = PAT_ONES;
        second_code = PAT_ZERO;
      end
      4'd5: begin
        first_read = 1'b1;
        first_code = PAT_ZERO;
      end
      4'd6: begin
        element_short = 1'b1;
        first_code = PAT_ZERO;
      end
      4'd7: begin
        element_short = 1'b1;
        first_code = PAT_ONES;
        mask_code = PAT_ALT;
      end
      4'd8: begin
        element_short = 1'b1;
        first_read = 1'b1;
        first_code = PAT_ALT;
        mask_code = PAT_ALT;
      end
      4'd9: begin
        element_short = 1'b1;
        first_code = PAT_ZERO;
      end
      4'd10: begin
        element_short = 1'b1;
        first_code = PAT_ONES;
        mask_code = PAT_ALT_INV;
      end
      default: begin
        element_short = 1'b1;
        first_read = 1'b1;
        first_code = PAT_ALT_INV;
        mask_code = PAT_ALT_INV;
      end
    endcase
  end

  assign op_read = first_read && !second;
  assign op_code = second ? second_code : first_code;
  assign element_end = (!element_two || second)
                       && (element_down ? (address == 8'd0)
                                        : (address == (element_short ? 8'd127 : 8'd255)));
  // Elements 3 and 4 count down from the top, every other one up from zero.
  assign next_first = (element == 4'd2 || element == 4'd3) ? 8'd255 : 8'd0;

  always_ff @(posedge clk) begin
    if (state != RUN) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (element_two && !second) begin
      second <= 1'b1;
    end else if (element_end) begin
      element <= element + 1'b1;
      address <= next_first;
      second <= 1'b0;
    end else begin
      address <= element_down ? address - 1'b1 : address + 1'b1;
      second <= 1'b0;
    end
  end

  // Command registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_we <= 1'b0;
      bist_re <= 1'b0;
    end else begin
      bist_we <= (state == RUN) && !op_read;
      bist_re <= (state == RUN) && op_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_wdata <= op_code;
    bist_rexp <= op_code;
    bist_wmask <= mask_code;
  end

endmodule
