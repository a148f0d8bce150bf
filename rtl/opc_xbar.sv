// Bank-to-collector crossbar
//
// Each of the nine collector slots takes its low word from any bank and its high
// word from an odd bank, as its xb_op and xb_bank say. The slot commands wait
// at the pins and beside the macro, and are decoded into one-hot selects at the
// read data edge, so the crossbar itself is only AND-OR gates between the read
// data registers and the slots. Each half of the slice has its own select
// registers, so the west and east crossbars share no wires.
module opc_xbar
  import opc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [NSLOT*3-1:0]          xb_op,
  input  logic [NSLOT*2-1:0]          xb_bank,

  input  logic [BANKS*LANES*32-1:0]   bank_data,

  output logic [NSLOT*LANES*32-1:0]   low_data,
  output logic [NSLOT*LANES*32-1:0]   high_data,
  output logic [NSLOT*2-1:0]          low_write,
  output logic [NSLOT*2-1:0]          high_write
);

  localparam int HALVES = 2;
  localparam int HALF_LANES = LANES / HALVES;

  logic [NSLOT*3-1:0] op_pin;
  logic [NSLOT*2-1:0] bank_pin;
  logic [NSLOT*3-1:0] op_macro;
  logic [NSLOT*2-1:0] bank_macro;

  logic [NSLOT-1:0][BANKS-1:0] low_select_next;
  logic [NSLOT-1:0][1:0]       high_select_next;
  logic [NSLOT-1:0]            low_write_next;
  logic [NSLOT-1:0]            high_write_next;

  logic [NSLOT-1:0][HALVES-1:0][BANKS-1:0] low_select;
  logic [NSLOT-1:0][HALVES-1:0][1:0]       high_select;

  // E2 and E3 command registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_pin <= '0;
      op_macro <= '0;
    end else begin
      op_pin <= xb_op;
      op_macro <= op_pin;
    end
  end

  always_ff @(posedge clk) begin
    bank_pin <= xb_bank;
    bank_macro <= bank_pin;
  end

  // Slot command decode
  always_comb begin
    for (int slot = 0; slot < NSLOT; slot++) begin
      logic [2:0] op;
      logic [1:0] bank;
      logic       low_load;
      logic       high_load;
      op = op_macro[3*slot +: 3];
      bank = bank_macro[2*slot +: 2];
      low_load = (op == XB_SINGLE) || (op == XB_PAIR_LO) || (op == XB_PAIR);
      high_load = (op == XB_PAIR_HI) || (op == XB_PAIR);
      low_write_next[slot] = low_load || (op == XB_ZERO);
      high_write_next[slot] = high_load || (op == XB_SINGLE) || (op == XB_ZERO);
      for (int select_bank = 0; select_bank < BANKS; select_bank++) begin
        low_select_next[slot][select_bank] = low_load && (bank == 2'(select_bank));
      end
      high_select_next[slot][0] = high_load && !bank[1];
      high_select_next[slot][1] = high_load && bank[1];
    end
  end

  // E4 select registers, one copy per half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_select <= '0;
      high_select <= '0;
      low_write <= '0;
      high_write <= '0;
    end else begin
      for (int slot = 0; slot < NSLOT; slot++) begin
        for (int half = 0; half < HALVES; half++) begin
          low_select[slot][half] <= low_select_next[slot];
          high_select[slot][half] <= high_select_next[slot];
          low_write[HALVES*slot + half] <= low_write_next[slot];
          high_write[HALVES*slot + half] <= high_write_next[slot];
        end
      end
    end
  end

  // Crossbar
  // A slot that is zeroed has no select set, so the AND-OR gives zero.
  always_comb begin
    for (int slot = 0; slot < NSLOT; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] low_word;
        logic [31:0] high_word;
        low_word = '0;
        high_word = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          low_word = low_word | ({32{low_select[slot][lane / HALF_LANES][bank]}} & bank_data[32*(LANES*bank + lane) +: 32]);
        end
        for (int pair = 0; pair < 2; pair++) begin
          high_word = high_word | ({32{high_select[slot][lane / HALF_LANES][pair]}} & bank_data[32*(LANES*(2*pair + 1) + lane) +: 32]);
        end
        low_data[32*(LANES*slot + lane) +: 32] = low_word;
        high_data[32*(LANES*slot + lane) +: 32] = high_word;
      end
    end
  end

endmodule
