// IEEE 1149.1 TAP controller with IDCODE, BIST_START, BIST_STATUS and BYPASS
//
// One shift register serves every data register, with tdi entering at the
// length that the instruction selects. BIST_START raises a request level toward
// the core that stays high until the core's echo of it comes back. The
// controller, the instruction and the request are cleared asynchronously, so a
// TAP reset works with TCK stopped.
module opc_tap
  import opc_pkg::*;
(
  input  logic                  tck,
  input  logic                  tap_rst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,

  input  logic                  core_up,
  input  logic                  tbl_valid,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic [ALL_MACROS-1:0] bist_fail,
  output logic                  start_req,
  input  logic                  start_echo
);

  localparam logic [31:0] IDCODE_VALUE = 32'h10C0_0001;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  localparam int STATUS_W = ALL_MACROS + 4;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t state_next;

  logic [3:0]          ir;
  logic [3:0]          ir_shift;
  logic [STATUS_W-1:0] dr_shift;

  logic                up_sync;
  logic                valid_sync;
  logic                busy_sync;
  logic                done_sync;
  logic                echo_sync;

  // Core-side status
  opc_sync #(
    .WIDTH (5)
  ) u_sync (
    .clk (tck),
    .d   ({core_up, tbl_valid, bist_busy, bist_done, start_echo}),
    .q   ({up_sync, valid_sync, busy_sync, done_sync, echo_sync})
  );

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Data registers
  // The fail bits are steady whenever done reads high, so done qualifies them.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= STATUS_W'(IDCODE_VALUE);
        IR_BIST_STATUS: dr_shift <= {~up_sync, valid_sync, busy_sync, done_sync, bist_fail & {ALL_MACROS{done_sync}}};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift <= {tdi, dr_shift[STATUS_W-1:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // BIST start request
  // Ignored while the core is in reset or an earlier request is still in flight.
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_req <= 1'b0;
    end else if (echo_sync) begin
      start_req <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST_START && dr_shift[0] && up_sync) begin
      start_req <= 1'b1;
    end
  end

  // Test data out, on the falling edge
  // Outside the shift states tdo is held low, because the data register has no
  // reset and would otherwise put an unknown value on the pin after trst_n.
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
