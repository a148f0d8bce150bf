// Coefficient table load, readback and the table-valid bit
//
// A commit writes {high, low} to the current entry of all eight tables and steps
// the entry, and a readback reads one slice's entry and returns it TBL_RD_LAT
// edges later. Both raise tbl_wait and go out only when the scheduler reports
// that no special-function read can meet them. tbl_valid is set by the 256th
// commit after a TBL_ADDR write and cleared by any other commit, by reset and by
// a BIST start. A command whose request was cut is dropped where it stands,
// unless it goes out to the table in that cycle, and is not reported done.
module opc_tbl_ctrl
  import opc_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd,
  input  logic [31:0] cmd_data,
  input  logic        cmd_drop,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,
  output logic [10:0] position,
  output logic [31:0] low_word,
  output logic [31:0] high_word,

  input  logic        bist_active,
  input  logic        bist_start,
  output logic        busy,

  input  logic        sfu_quiet,
  output logic        tbl_wait,
  output logic        tbl_valid,
  output logic        tbl_req,
  output logic        tbl_we,
  output logic [7:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  output logic [2:0]  tbl_slice,
  input  logic [63:0] tbl_rdata_in
);

  localparam logic [1:0] CMD_SET_ADDR = 2'd0;
  localparam logic [1:0] CMD_SET_LOW = 2'd1;
  localparam logic [1:0] CMD_COMMIT = 2'd2;
  localparam logic [1:0] CMD_READ = 2'd3;

  // tbl_wait reaches the scheduler and its quiet flag comes back through HANDSHAKE_STAGES each
  // way, and we register the flag once more, so ARMING lasts until the flag covers every
  // dispatch that the scheduler could still make after tbl_wait rose.
  localparam int ARM_CYCLES = 1 + 2 * HANDSHAKE_STAGES;
  localparam int COUNT_W = $clog2(TBL_RD_LAT + ARM_CYCLES);
  localparam logic [COUNT_W-1:0] RETURN_START = COUNT_W'(TBL_RD_LAT - 1);
  localparam logic [COUNT_W-1:0] ARM_START = COUNT_W'(ARM_CYCLES - 1);

  typedef enum logic [2:0] {
    IDLE,
    PARKED,
    ARMING,
    WAITING,
    RETURNING
  } state_t;

  state_t state;

  logic [7:0]         entry;
  logic [7:0]         commits;
  logic               load_armed;
  logic               is_commit;
  logic [31:0]        commit_high;
  logic [COUNT_W-1:0] count;
  logic               quiet;
  logic               issue;

  assign busy = (state == ARMING) || (state == WAITING) || (state == RETURNING);
  assign position = {tbl_slice, entry};

  // sfu_quiet comes from the middle of the top, so we register it here and use
  // it one cycle late. That is safe because tbl_wait has been high for a cycle
  // by then, so no special-function dispatch can have followed the sample.
  always_ff @(posedge clk) begin
    quiet <= sfu_quiet;
  end

  assign issue = (state == WAITING) && quiet && !cmd_drop;

  // Access sequencing
  // A command that arrives during BIST is parked without tbl_wait, since
  // holding special-function dispatch then would keep the core from draining.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      tbl_wait <= 1'b0;
      tbl_req <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      tbl_req <= 1'b0;
      cmd_done <= 1'b0;
      if (cmd_drop) begin
        state <= IDLE;
        tbl_wait <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (cmd_valid && (cmd == CMD_COMMIT || cmd == CMD_READ)) begin
              state <= bist_active ? PARKED : ARMING;
              tbl_wait <= !bist_active;
            end else if (cmd_valid) begin
              cmd_done <= 1'b1;
            end
          end
          PARKED: begin
            if (!bist_active) begin
              state <= ARMING;
              tbl_wait <= 1'b1;
            end
          end
          ARMING: begin
            if (count == '0) begin
              state <= WAITING;
            end
          end
          WAITING: begin
            if (quiet) begin
              tbl_wait <= 1'b0;
              tbl_req <= 1'b1;
              state <= is_commit ? IDLE : RETURNING;
              cmd_done <= is_commit;
            end
          end
          default: begin
            if (count == '0) begin
              state <= IDLE;
              cmd_done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != ARMING && state != WAITING && state != RETURNING) begin
      count <= ARM_START;
    end else if (issue) begin
      count <= RETURN_START;
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  // Command registers
  always_ff @(posedge clk) begin
    if (cmd_valid && state == IDLE) begin
      is_commit <= (cmd == CMD_COMMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd == CMD_SET_LOW) begin
      low_word <= cmd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd == CMD_COMMIT) begin
      commit_high <= cmd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tbl_slice <= '0;
      entry <= '0;
    end else if (cmd_valid && cmd == CMD_SET_ADDR) begin
      tbl_slice <= cmd_data[10:8];
      entry <= cmd_data[7:0];
    end else if (issue && is_commit) begin
      entry <= entry + 1'b1;
    end
  end

  // Table port
  always_ff @(posedge clk) begin
    if (issue) begin
      tbl_we <= is_commit;
      tbl_addr <= entry;
      tbl_wdata <= {commit_high, low_word};
    end
  end

  // Read data returns TBL_RD_LAT edges after tbl_req
  always_ff @(posedge clk) begin
    if (state == RETURNING && count == '0) begin
      high_word <= tbl_rdata_in[63:32];
      cmd_rdata <= tbl_rdata_in[31:0];
    end
  end

  // Load count and table-valid
  always_ff @(posedge clk) begin
    if (!core_rst_n || bist_start) begin
      load_armed <= 1'b0;
      tbl_valid <= 1'b0;
    end else if (cmd_valid && cmd == CMD_SET_ADDR) begin
      load_armed <= 1'b1;
    end else if (issue && is_commit) begin
      tbl_valid <= load_armed && (commits == 8'd255);
      if (commits == 8'd255) begin
        load_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd == CMD_SET_ADDR) begin
      commits <= '0;
    end else if (issue && is_commit) begin
      commits <= commits + 1'b1;
    end
  end

endmodule
