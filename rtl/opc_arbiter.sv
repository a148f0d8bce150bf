// Bank read arbiter: each bank grants its oldest request
module opc_arbiter
  import opc_pkg::*;
(
  input  logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0] request,
  output logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0] grant
);

  // Age order is entry, then source, and the two halves of a pair fall on different banks,
  // so each bank needs one priority chain over entries and sources.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PEND_DEPTH*NSRC-1:0] bank_request;
    logic [PEND_DEPTH*NSRC-1:0] bank_grant;

    for (genvar e = 0; e < PEND_DEPTH; e++) begin : g_entry
      for (genvar s = 0; s < NSRC; s++) begin : g_source
        assign bank_request[e*NSRC+s] = request[e][s][b];
        assign grant[e][s][b] = bank_grant[e*NSRC+s];
      end
    end

    assign bank_grant = bank_request & ~(bank_request - 1'b1);
  end

endmodule
