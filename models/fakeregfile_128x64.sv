// Behavioural model of the two-clock 1R1W 128 x 64 register macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import opc_fault_pkg::*;

  localparam int WORDS = 128;

  logic [63:0] memory [WORDS];
  string instance_path;

  initial begin
    instance_path = $sformatf("%m");
  end

  // Read port
  // A read and a write of one word at one edge return the old word, because
  // both clocks come from core_clk and the write lands in the NBA region.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored_word(raddr_in);
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~write_mask()) | (wdata_in & write_mask());
    end
  end

  // Fault injection
  // Path matching is slow, so its result is kept for each fault setting. The kept
  // values and the counts are written in the blocks below alone, because the
  // ports' own blocks must be the only writers of what they write.
  int select_epoch = -1;
  bit selected = 1'b0;
  int write_epoch = -1;
  int writes_seen = 0;

  function automatic bit fault_here();
    if (select_epoch == fault_epoch) begin
      return selected;
    end
    return fault_selects(instance_path);
  endfunction

  function automatic bit fault_active();
    if (fault_after_writes == 0) begin
      return 1'b1;
    end
    return (write_epoch == fault_epoch) && (writes_seen >= fault_after_writes);
  endfunction

  function automatic bit fault_hits(logic [6:0] address);
    return fault_here() && fault_active() && (fault_bit / 64 == int'(address));
  endfunction

  always @(posedge rclk) begin
    if (select_epoch != fault_epoch) begin
      select_epoch = fault_epoch;
      selected = fault_selects(instance_path);
    end
    if (ren_in && fault_hits(raddr_in)) begin
      fault_reads++;
    end
  end

  always @(posedge wclk) begin
    if (wen_in && fault_here()) begin
      if (write_epoch != fault_epoch) begin
        write_epoch <= fault_epoch;
        writes_seen <= 1;
      end else begin
        writes_seen <= writes_seen + 1;
      end
    end
  end

  function automatic logic [63:0] stored_word(logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
    if (fault_hits(address)) begin
      if (fault_kind == FAULT_STUCK_AT_0) begin
        word[fault_bit % 64] = 1'b0;
      end
      if (fault_kind == FAULT_STUCK_AT_1) begin
        word[fault_bit % 64] = 1'b1;
      end
    end
    return word;
  endfunction

  function automatic logic [63:0] write_mask();
    logic [63:0] mask;
    mask = wmask_in;
    if (fault_here() && (fault_kind == FAULT_MASK_STUCK)) begin
      mask[fault_bit % 64] = 1'b1;
    end
    return mask;
  endfunction

endmodule
