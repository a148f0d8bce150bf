// AHB-Lite slave on the fabric clock
//
// ID and STATUS are answered here after one wait state. STATUS also holds
// the sticky record of an ERROR response (revision 2). Every other word in the
// first 64 bytes is sent to the core side over a four-phase request and
// acknowledge handshake, with HREADYOUT low until the answer comes back, and the
// core side decides whether the register exists. A core-side access gets ERROR
// at once while the core is in reset or not ready, and one that is waiting when
// the core goes down is abandoned with ERROR. A request cut by a fabric reset or
// by the core going down is withdrawn once the core has seen it, and the next
// one waits until the core has seen it fall, so an answer always belongs to the
// request that is up, whatever the ratio of the clocks.
module opc_ahb
  import opc_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Only bit 1 tells a transfer (NONSEQ, SEQ) from IDLE or BUSY.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req,
  output logic [3:0]  req_index,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        core_ack,
  input  logic        core_seen,
  input  logic        resp_err,
  input  logic [31:0] resp_rdata,

  input  logic        core_up,
  input  logic        tbl_valid,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass
);

  localparam logic [31:0] ID_VALUE = 32'h4F50_4302;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_CORE,
    ERROR_FIRST,
    ERROR_LAST,
    DONE
  } state_t;

  state_t state;
  state_t state_next;

  logic       addr_in_map;
  logic       addr_fabric;
  logic [3:0] addr_index;
  logic       addr_write;
  logic       size_word;

  logic       ack_sync;
  logic       seen_sync;
  logic       up_sync;
  logic       valid_sync;
  logic       busy_sync;
  logic       done_sync;

  logic       accept;
  logic       channel_free;
  logic       req_cut;
  logic       send;
  logic       answer_fabric;
  logic [31:0] status_word;
  logic       ahb_error;
  logic       error_clear;

  // Core-side status and handshake answers
  opc_sync #(
    .WIDTH (6)
  ) u_sync (
    .clk (hclk),
    .d   ({core_ack, core_seen, core_up, tbl_valid, bist_busy, bist_done}),
    .q   ({ack_sync, seen_sync, up_sync, valid_sync, busy_sync, done_sync})
  );

  // bist_pass is steady whenever done reads high, so done qualifies it here.
  assign status_word = {26'd0, ahb_error, bist_pass & done_sync, done_sync, busy_sync, valid_sync, ~up_sync};

  // Address phase
  assign accept = ahb_hready && ahb_hsel && ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (accept) begin
      addr_in_map <= (ahb_haddr[11:6] == '0) && (ahb_haddr[1:0] == 2'b00);
      addr_fabric <= (ahb_haddr[5:3] == 3'd0);
      addr_index <= ahb_haddr[5:2];
      addr_write <= ahb_hwrite;
      size_word <= (ahb_hsize == 3'b010);
    end
  end

  // Data phase
  // The channel is free once the core's view of the last request and its
  // acknowledge are both low.
  assign channel_free = !req && !ack_sync && !seen_sync;
  assign answer_fabric = fabric_rst_n && (state == DECODE) && addr_in_map && size_word && addr_fabric;
  assign send = fabric_rst_n && (state == DECODE) && addr_in_map && size_word && !addr_fabric
                && up_sync && channel_free;

  always_comb begin
    state_next = state;
    case (state)
      DECODE: begin
        if (fabric_rst_n) begin
          if (!addr_in_map || !size_word) begin
            state_next = ERROR_FIRST;
          end else if (addr_fabric) begin
            state_next = DONE;
          end else if (!up_sync) begin
            state_next = ERROR_FIRST;
          end else if (channel_free) begin
            state_next = WAIT_CORE;
          end
        end
      end
      WAIT_CORE: begin
        if (ack_sync) begin
          state_next = resp_err ? ERROR_FIRST : DONE;
        end else if (!up_sync) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = accept ? DECODE : IDLE;
      end
    endcase
  end

  // The state and the response flops are cleared by hresetn asynchronously, so
  // that a reset of one edge, asserted at any moment, leaves the slave idle with
  // HREADYOUT high. The bus releases hresetn on an edge of hclk, and a transfer
  // in the first cycle after that is captured and held until fabric_rst_n rises.
  // These flops have no scan twin and stay off the chains.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == DONE) || (state_next == ERROR_LAST);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
    end
  end

  // STATUS.ahb_error: set by every transfer that ends in ERROR, in the first
  // cycle of its response, and cleared by a write to STATUS with bit 5 at 1,
  // which ends OKAY. An ERROR response and such a write are never in the same
  // cycle, since only one transfer is in its data phase; should they meet,
  // the set wins, so no error is lost. A STATUS write that is not a word ends
  // in ERROR and sets the bit. Only the fabric reset clears it.
  assign error_clear = answer_fabric && addr_index[0] && addr_write && ahb_hwdata[5];

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      ahb_error <= 1'b0;
    end else if (state == ERROR_FIRST) begin
      ahb_error <= 1'b1;
    end else if (error_clear) begin
      ahb_error <= 1'b0;
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (answer_fabric) begin
      ahb_hrdata <= addr_index[0] ? status_word : ID_VALUE;
    end else if ((state == WAIT_CORE) && ack_sync) begin
      ahb_hrdata <= resp_rdata;
    end
  end

  // Request to the core side
  // A fabric reset or the core going down cuts the request in flight. It stays
  // up until the core has seen it, since a shorter pulse could reach the core
  // after the next request rose and be taken for it.
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      req_cut <= 1'b1;
    end else if (state == WAIT_CORE && !ack_sync && !up_sync) begin
      req_cut <= 1'b1;
    end else if (!req) begin
      req_cut <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      req <= 1'b1;
    end else if (req_cut && seen_sync) begin
      req <= 1'b0;
    end else if (state == WAIT_CORE && ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      req_index <= addr_index;
      req_write <= addr_write;
      req_wdata <= ahb_hwdata;
    end
  end

endmodule
