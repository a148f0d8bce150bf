// Writeback pin registers and bank steering
module opc_slice_wb
  import opc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wb_valid,
  input  logic                  wb_wide,
  input  logic [REG_W-1:0]      wb_dst,
  input  logic [LANES-1:0]      wb_mask,
  input  logic [LANES*64-1:0]   wb_data,

  output logic [BANKS-1:0]      bank_write,
  output logic [ENTRY_W-1:0]    entry,
  output logic [LANES*32-1:0]   even_data,
  output logic [LANES*32-1:0]   odd_data,
  output logic [LANES-1:0]      lane_mask
);

  logic                valid_pin;
  logic                wide_pin;
  logic [REG_W-1:0]    dst_pin;
  logic [LANES*64-1:0] data_pin;

  // W1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
    end else begin
      valid_pin <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    wide_pin <= wb_wide;
    dst_pin <= wb_dst;
    lane_mask <= wb_mask;
    data_pin <= wb_data;
  end

  // Bank select
  // A wide writeback covers the pair {dst[1], 0} and {dst[1], 1} whatever dst[0] is.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (wide_pin) begin
        bank_write[bank] = valid_pin && (dst_pin[1] == bank[1]);
      end else begin
        bank_write[bank] = valid_pin && (dst_pin[1:0] == bank[1:0]);
      end
    end
  end

  assign entry = dst_pin[REG_W-1:2];

  // Lane data
  // Even banks always take the low half. Odd banks take the high half of a pair
  // and the low half of a single write.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      even_data[32*lane +: 32] = data_pin[64*lane +: 32];
      odd_data[32*lane +: 32] = wide_pin ? data_pin[64*lane + 32 +: 32] : data_pin[64*lane +: 32];
    end
  end

endmodule
