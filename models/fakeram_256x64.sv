// Behavioural model of the single-port 256 x 64 table macro
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import opc_fault_pkg::*;

  localparam int WORDS = 256;

  logic [63:0] memory [WORDS];
  string instance_path;

  initial begin
    instance_path = $sformatf("%m");
  end

  // A write leaves rd_out unchanged, as does an idle cycle.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= stored_word(addr_in);
    end
  end

  // Fault injection
  // The macro has no write mask, so only the stored-bit faults apply here. Path
  // matching is slow, so its result is kept for each fault setting. The kept
  // values and the counts are written in the block below alone, because the
  // port's own block must be the only writer of what it writes.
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

  function automatic bit fault_hits(logic [7:0] address);
    return fault_here() && fault_active() && (fault_bit / 64 == int'(address));
  endfunction

  always @(posedge clk) begin
    if (select_epoch != fault_epoch) begin
      select_epoch = fault_epoch;
      selected = fault_selects(instance_path);
    end
    if (ce_in && we_in && selected) begin
      if (write_epoch != fault_epoch) begin
        write_epoch <= fault_epoch;
        writes_seen <= 1;
      end else begin
        writes_seen <= writes_seen + 1;
      end
    end
    if (ce_in && !we_in && fault_hits(addr_in)) begin
      fault_reads++;
    end
  end

  function automatic logic [63:0] stored_word(logic [7:0] address);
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

endmodule
