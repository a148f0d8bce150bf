// Core-side registers and the core end of the AHB-Lite handshake
//
// A request from the fabric side is taken when its synchronized level is high
// and we have not answered it yet. BIST and most table registers answer in the
// next cycle, while a table commit or readback answers once the table control
// has finished it. After a core reset we refuse, with ERROR, any request that was
// already high, because it was sent before the reset and must not be performed.
// A request that falls before its answer was cut on the fabric side, so its
// table command is dropped unless it has reached the table, and it is never
// answered. req_seen tells the fabric side that we have seen the request and
// then its fall.
module opc_csr
  import opc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  core_ready,

  input  logic                  req,
  input  logic [3:0]            req_index,
  input  logic                  req_write,
  input  logic [31:0]           req_wdata,
  output logic                  ack,
  output logic                  req_seen,
  output logic                  resp_err,
  output logic [31:0]           resp_rdata,
  output logic                  core_up,

  output logic                  bist_start,
  input  logic                  bist_done,
  input  logic [ALL_MACROS-1:0] bist_fail,

  output logic                  tbl_cmd_valid,
  output logic [1:0]            tbl_cmd,
  output logic [31:0]           tbl_cmd_data,
  output logic                  tbl_cmd_drop,
  input  logic                  tbl_cmd_done,
  input  logic [31:0]           tbl_cmd_rdata,
  input  logic [10:0]           tbl_position,
  input  logic [31:0]           tbl_low_word,
  input  logic [31:0]           tbl_high_word
);

  // Word index of each core-side register (byte address / 4)
  localparam logic [3:0] REG_BIST_CTRL = 4'd2;
  localparam logic [3:0] REG_BIST_FAIL0 = 4'd4;
  localparam logic [3:0] REG_BIST_FAIL1 = 4'd5;
  localparam logic [3:0] REG_BIST_FAIL2 = 4'd6;
  localparam logic [3:0] REG_TBL_ADDR = 4'd8;
  localparam logic [3:0] REG_TBL_WDATA_LO = 4'd9;
  localparam logic [3:0] REG_TBL_WDATA_HI = 4'd10;
  localparam logic [3:0] REG_TBL_RDATA_LO = 4'd11;
  localparam logic [3:0] REG_TBL_RDATA_HI = 4'd12;

  // Table commands
  localparam logic [1:0] CMD_SET_ADDR = 2'd0;
  localparam logic [1:0] CMD_SET_LOW = 2'd1;
  localparam logic [1:0] CMD_COMMIT = 2'd2;
  localparam logic [1:0] CMD_READ = 2'd3;

  localparam int FAIL_WORDS = 3;

  logic                     req_sync;
  logic                     armed;
  logic                     waiting;
  logic                     take;
  logic                     mapped;
  logic                     table_op;
  logic [1:0]               table_cmd_code;
  logic [31:0]              read_value;
  logic [FAIL_WORDS*32-1:0] fail_words;

  // Request level from the fabric clock
  opc_sync u_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_ready;
    end
  end

  // Register decode
  assign fail_words = (FAIL_WORDS * 32)'(bist_fail);

  always_comb begin
    mapped = 1'b1;
    table_op = 1'b0;
    table_cmd_code = CMD_SET_ADDR;
    read_value = '0;
    case (req_index)
      REG_BIST_CTRL: begin
        read_value = '0;
      end
      REG_BIST_FAIL0: begin
        read_value = bist_done ? fail_words[31:0] : '0;
      end
      REG_BIST_FAIL1: begin
        read_value = bist_done ? fail_words[63:32] : '0;
      end
      REG_BIST_FAIL2: begin
        read_value = bist_done ? fail_words[95:64] : '0;
      end
      REG_TBL_ADDR: begin
        read_value = {21'd0, tbl_position};
        table_op = req_write;
        table_cmd_code = CMD_SET_ADDR;
      end
      REG_TBL_WDATA_LO: begin
        read_value = tbl_low_word;
        table_op = req_write;
        table_cmd_code = CMD_SET_LOW;
      end
      REG_TBL_WDATA_HI: begin
        read_value = '0;
        table_op = req_write;
        table_cmd_code = CMD_COMMIT;
      end
      REG_TBL_RDATA_LO: begin
        table_op = !req_write;
        table_cmd_code = CMD_READ;
      end
      REG_TBL_RDATA_HI: begin
        read_value = tbl_high_word;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Handshake
  assign take = req_sync && !ack && !waiting;
  assign tbl_cmd_drop = waiting && !req_sync;

  // While the core is in reset nothing taken survives and a request still up
  // at its end is refused, so the echo stands high then. That also gives the
  // slave's request a known value after the resets, though it has no reset.
  always_ff @(posedge clk) begin
    req_seen <= !core_rst_n || req_sync;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      waiting <= 1'b0;
      bist_start <= 1'b0;
      tbl_cmd_valid <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      tbl_cmd_valid <= 1'b0;
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (!req_sync) begin
        ack <= 1'b0;
      end else if (take && (!armed || !core_up || !mapped || !table_op)) begin
        ack <= 1'b1;
      end else if (waiting && tbl_cmd_done) begin
        ack <= 1'b1;
      end
      if (take && armed && core_up && mapped && table_op) begin
        waiting <= 1'b1;
        tbl_cmd_valid <= 1'b1;
      end else if (tbl_cmd_done || !req_sync) begin
        waiting <= 1'b0;
      end
      if (take && armed && core_up && (req_index == REG_BIST_CTRL) && req_write) begin
        bist_start <= req_wdata[0];
      end
    end
  end

  // Answer, steady while ack is high
  always_ff @(posedge clk) begin
    if (take) begin
      resp_err <= !armed || !core_up || !mapped;
      resp_rdata <= read_value;
    end else if (waiting && tbl_cmd_done) begin
      resp_rdata <= tbl_cmd_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tbl_cmd <= table_cmd_code;
      tbl_cmd_data <= req_wdata;
    end
  end

endmodule
