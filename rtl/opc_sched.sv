// Operand scheduler at the middle of the north strip
//
// An accepted instruction goes straight into a four-entry pending table kept in age order,
// with each source already turned into a bank request vector and equal sources merged.
// Every cycle each bank grants its oldest request, and an instruction takes the lowest free
// collector at its first grant. The oldest entry dispatches in the cycle of its last grant
// or later, with FP64 two cycles and SFU LANES cycles apart. Grants, dispatch and the
// writeback W0 control are registered here and broadcast to every slice.
module opc_sched
  import opc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_rst_n,
  input  logic                           core_ready,
  input  logic                           bist_hold,
  input  logic                           tbl_wait,

  // Issue
  input  logic                           iss_valid,
  output logic                           iss_ready,
  input  logic [WARP-1:0]                iss_mask,
  input  logic [1:0]                     iss_kind,
  input  logic [2:0]                     iss_func,
  input  logic [NSRC-1:0]                iss_src_en,
  input  logic [REG_W-1:0]               iss_src0,
  input  logic [REG_W-1:0]               iss_src1,
  input  logic [REG_W-1:0]               iss_src2,
  input  logic [REG_W-1:0]               iss_dst,
  input  logic [TAG_W-1:0]               iss_tag,
  output logic                           iss_rd_done,
  output logic [TAG_W-1:0]               iss_rd_tag,

  // Writeback control, W0
  input  logic                           wb_valid,
  output logic                           wb_ready,
  input  logic                           wb_wide,
  input  logic [REG_W-1:0]               wb_dst,
  output logic                           w0_valid,
  output logic                           w0_wide,
  output logic [REG_W-1:0]               w0_dst,

  // Grant broadcast, E1
  output logic [BANKS-1:0]               rd_en,
  output logic [BANKS*ENTRY_W-1:0]       rd_addr,
  output logic [NSLOT*3-1:0]             xb_op,
  output logic [NSLOT*2-1:0]             xb_bank,
  output logic                           dsp_valid,
  output logic [1:0]                     dsp_coll,
  output logic [1:0]                     dsp_kind,
  output logic [2:0]                     dsp_func,
  output logic [TAG_W-1:0]               dsp_tag,
  output logic [REG_W-1:0]               dsp_dst,
  output logic [WARP-1:0]                dsp_mask,

  // Control block
  output logic                           core_idle,
  output logic                           sfu_quiet
);

  // A table access sent at edge v reaches the tables at v + BCAST_STAGES + 1, and it meets
  // no SFU read when v >= u + QUIET_GAP for the newest SFU dispatch edge u. The handshake
  // registers put the access further behind the flag, which only adds margin. The same
  // counter enforces the SFU spacing.
  localparam int QUIET_GAP = 4 + SFU_TBL_OFFSET + LANES - BCAST_STAGES;
  localparam int GAP_W = $clog2(QUIET_GAP);
  localparam logic [GAP_W-1:0] GAP_FULL = GAP_W'(QUIET_GAP - 1);
  localparam logic [GAP_W-1:0] SFU_SPACING = GAP_W'(LANES - 1);

  // Cycles from the last dispatch until the slices and their SFUs are empty
  localparam int DRAIN = 5 + SFU_LAT;
  localparam int DRAIN_W = $clog2(DRAIN + 1);
  localparam logic [DRAIN_W-1:0] DRAIN_FULL = DRAIN_W'(DRAIN);

  // Merge flags, one for each pair of an older and a younger source
  localparam int MERGE_W = NSRC * (NSRC - 1) / 2;

  function automatic int merge_index(int older, int younger);
    return younger * (younger - 1) / 2 + older;
  endfunction

  function automatic logic [MERGE_W-1:0] merge_column(int younger);
    logic [MERGE_W-1:0] column;
    column = '0;
    for (int older = 0; older < younger; older++) begin
      column[merge_index(older, younger)] = 1'b1;
    end
    return column;
  endfunction

  // Pending table
  logic [PEND_DEPTH-1:0]                              valid_q;
  logic [PEND_DEPTH-1:0][1:0]                         kind_q;
  logic [PEND_DEPTH-1:0][2:0]                         func_q;
  logic [PEND_DEPTH-1:0][TAG_W-1:0]                   tag_q;
  logic [PEND_DEPTH-1:0][REG_W-1:0]                   dst_q;
  logic [PEND_DEPTH-1:0][WARP-1:0]                    mask_q;
  logic [PEND_DEPTH-1:0][NSRC-1:0]                    used_q;
  logic [PEND_DEPTH-1:0][MERGE_W-1:0]                 merged_q;
  logic [PEND_DEPTH-1:0][NSRC-1:0][ENTRY_W-1:0]       entry_q;
  logic [PEND_DEPTH-1:0][NSRC-1:0][1:0]               bank_q;
  logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0]         pending_q;
  logic [PEND_DEPTH-1:0]                              reported_q;
  logic [PEND_DEPTH-1:0]                              owner_q;
  logic [PEND_DEPTH-1:0][NCOLL-1:0]                   coll_q;

  logic [PEND_DEPTH-1:0]                              valid_next;
  logic [PEND_DEPTH-1:0][1:0]                         kind_next;
  logic [PEND_DEPTH-1:0][2:0]                         func_next;
  logic [PEND_DEPTH-1:0][TAG_W-1:0]                   tag_next;
  logic [PEND_DEPTH-1:0][REG_W-1:0]                   dst_next;
  logic [PEND_DEPTH-1:0][WARP-1:0]                    mask_next;
  logic [PEND_DEPTH-1:0][NSRC-1:0]                    used_next;
  logic [PEND_DEPTH-1:0][MERGE_W-1:0]                 merged_next;
  logic [PEND_DEPTH-1:0][NSRC-1:0][ENTRY_W-1:0]       entry_next;
  logic [PEND_DEPTH-1:0][NSRC-1:0][1:0]               bank_next;
  logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0]         pending_next;
  logic [PEND_DEPTH-1:0]                              reported_next;
  logic [PEND_DEPTH-1:0]                              owner_next;
  logic [PEND_DEPTH-1:0][NCOLL-1:0]                   coll_next;

  // Issue decode at E0
  logic                                   accept;
  logic                                   new_wide;
  logic                                   new_special;
  logic [NSRC-1:0][REG_W-1:0]             new_source;
  logic [NSRC-1:0]                        new_used;
  logic [MERGE_W-1:0]                     new_merged;
  logic [NSRC-1:0]                        new_leads;
  logic [NSRC-1:0][BANKS-1:0]             new_pending;
  logic [NSRC-1:0][ENTRY_W-1:0]           new_entry;
  logic [NSRC-1:0][1:0]                   new_bank;

  assign accept = iss_valid & iss_ready;
  assign new_wide = iss_kind == KIND_FP64;
  assign new_special = iss_kind == KIND_SFU;
  assign new_source[0] = iss_src0;
  assign new_source[1] = iss_src1;
  assign new_source[2] = iss_src2;

  for (genvar s = 0; s < NSRC; s++) begin : g_decode
    logic [BANKS-1:0] single_banks;
    logic [BANKS-1:0] pair_banks;

    // An SFU reads source 0 alone
    if (s == 0) begin : g_first
      assign new_used[s] = iss_src_en[s];
    end else begin : g_other
      assign new_used[s] = iss_src_en[s] & ~new_special;
    end

    assign new_entry[s] = new_source[s][REG_W-1:2];
    assign new_bank[s] = {new_source[s][1], new_source[s][0] & ~new_wide};

    assign single_banks = BANKS'(1) << new_source[s][1:0];
    assign pair_banks = new_source[s][1] ? 4'b1100 : 4'b0011;

    assign new_pending[s] = (new_used[s] & new_leads[s]) ? (new_wide ? pair_banks : single_banks) : '0;
  end

  // A merged group is read by its lowest source. Bit merge_index(older, s) marks source s
  // as filled by the read of source older. A pair is named by its even register, so bit 0
  // is compared only for single reads. The kind enters after the compare because the
  // issue inputs arrive late and this path ends at the pending table.
  logic [MERGE_W-1:0] same_upper;
  logic [MERGE_W-1:0] same_lowest;

  always_comb begin
    for (int s = 1; s < NSRC; s++) begin
      for (int older = 0; older < s; older++) begin
        same_upper[merge_index(older, s)] = new_source[s][REG_W-1:1] == new_source[older][REG_W-1:1];
        same_lowest[merge_index(older, s)] = new_source[s][0] == new_source[older][0];
      end
    end
  end

  always_comb begin
    new_merged = '0;
    new_leads = '1;
    for (int s = 1; s < NSRC; s++) begin
      for (int older = s - 1; older >= 0; older--) begin
        if (new_used[older] && new_used[s] && same_upper[merge_index(older, s)] && (same_lowest[merge_index(older, s)] || new_wide)) begin
          new_merged = new_merged & ~merge_column(s);
          new_merged[merge_index(older, s)] = 1'b1;
          new_leads[s] = 1'b0;
        end
      end
    end
  end

  // Dispatch of the oldest entry
  logic             oldest_wide;
  logic             oldest_special;
  logic [BANKS-1:0] banks_seen;
  logic [BANKS-1:0] banks_twice;
  logic             oldest_finishing;
  logic             wide_recent_q;
  logic [GAP_W-1:0] since_special_q;
  logic             dispatch;

  assign oldest_wide = kind_q[0] == KIND_FP64;
  assign oldest_special = kind_q[0] == KIND_SFU;

  // The oldest entry wins every bank it asks for, so its reads finish this cycle unless two
  // of its own sources still want one bank. That keeps the dispatch decision off the arbiter.
  always_comb begin
    banks_seen = '0;
    banks_twice = '0;
    for (int s = 0; s < NSRC; s++) begin
      banks_twice = banks_twice | (banks_seen & pending_q[0][s]);
      banks_seen = banks_seen | pending_q[0][s];
    end
  end

  assign oldest_finishing = ~|banks_twice;

  assign dispatch = valid_q[0]
                  & oldest_finishing
                  & (~oldest_wide | ~wide_recent_q)
                  & (~oldest_special | (since_special_q >= SFU_SPACING && !tbl_wait));

  // Collector limit. With four entries and three collectors, only a full table can hold more
  // instructions without a collector than there are free ones, and then exactly one too many.
  // That one is the youngest of them, and it may take a collector only if an older one
  // gets no grant this cycle and so leaves its collector free.
  logic [PEND_DEPTH-1:0] needing;
  logic [PEND_DEPTH-1:0] limited;
  logic [PEND_DEPTH-1:0] younger_needing;

  assign needing = valid_q & ~owner_q;

  always_comb begin
    younger_needing[PEND_DEPTH-1] = 1'b0;
    for (int e = PEND_DEPTH - 2; e >= 0; e--) begin
      younger_needing[e] = younger_needing[e+1] | needing[e+1];
    end
  end

  assign limited = {PEND_DEPTH{valid_q[PEND_DEPTH-1]}} & needing & ~younger_needing;

  // Bank arbitration, with and without the limited entry. Older entries get the same grants in
  // both, so the choice waits only for their outcome. An entry without reads counts as left
  // out only while no entry is limited, because it takes a collector in its first unlimited
  // cycle and nothing younger is accepted before that cycle.
  logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0] request_all;
  logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0] request_held;
  logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0] grant_all;
  logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0] grant_held;
  logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0] grant;
  logic [PEND_DEPTH-1:0]                      has_request;
  logic [PEND_DEPTH-1:0]                      left_out;
  logic                                       limit_lifted;

  for (genvar e = 0; e < PEND_DEPTH; e++) begin : g_request
    assign has_request[e] = |pending_q[e];
    for (genvar s = 0; s < NSRC; s++) begin : g_source
      assign request_all[e][s] = pending_q[e][s] & {BANKS{valid_q[e]}};
      assign request_held[e][s] = pending_q[e][s] & {BANKS{valid_q[e] & ~limited[e]}};
    end
    assign left_out[e] = needing[e] & ~limited[e] & ~|grant_all[e];
  end

  opc_arbiter u_arbiter_all (
    .request (request_all),
    .grant   (grant_all)
  );

  opc_arbiter u_arbiter_held (
    .request (request_held),
    .grant   (grant_held)
  );

  assign limit_lifted = |left_out;
  assign grant = limit_lifted ? grant_all : grant_held;

  // Collectors taken this cycle. Every entry without one is offered the next free collector in
  // age order, and the limited entry the lowest one left by an entry that got no grant.
  logic [NCOLL-1:0]                  held;
  logic [NCOLL-1:0]                  offer_pool;
  logic [PEND_DEPTH-1:0][NCOLL-1:0]  offered;
  logic [NCOLL-1:0]                  left_free;
  logic [NCOLL-1:0]                  limited_offer;
  logic [PEND_DEPTH-1:0]             taking;
  logic [PEND_DEPTH-1:0]             owning;
  logic [PEND_DEPTH-1:0][NCOLL-1:0]  collector;

  always_comb begin
    held = '0;
    for (int e = 0; e < PEND_DEPTH; e++) begin
      held = held | ({NCOLL{valid_q[e] & owner_q[e]}} & coll_q[e]);
    end
  end

  always_comb begin
    offer_pool = ~held;
    for (int e = 0; e < PEND_DEPTH; e++) begin
      offered[e] = '0;
      if (needing[e] && !limited[e]) begin
        offered[e] = offer_pool & ~(offer_pool - 1'b1);
      end
      offer_pool = offer_pool & ~offered[e];
    end
  end

  always_comb begin
    left_free = '0;
    for (int e = 0; e < PEND_DEPTH; e++) begin
      left_free = left_free | ({NCOLL{left_out[e]}} & offered[e]);
    end
  end

  assign limited_offer = left_free & ~(left_free - 1'b1);

  for (genvar e = 0; e < PEND_DEPTH; e++) begin : g_take
    assign taking[e] = needing[e] & (~limited[e] | limit_lifted) & (~has_request[e] | |grant[e]);
    assign owning[e] = (valid_q[e] & owner_q[e]) | taking[e];
    assign collector[e] = owner_q[e] ? coll_q[e] : (limited[e] ? limited_offer : offered[e]);
  end

  // Bank reads
  logic [BANKS-1:0]               read_enable;
  logic [BANKS-1:0][ENTRY_W-1:0]  read_address;

  always_comb begin
    read_enable = '0;
    read_address = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < PEND_DEPTH; e++) begin
        for (int s = 0; s < NSRC; s++) begin
          read_enable[b] = read_enable[b] | grant[e][s][b];
          read_address[b] = read_address[b] | ({ENTRY_W{grant[e][s][b]}} & entry_q[e][s]);
        end
      end
    end
  end

  // Collector slot operations
  logic [NCOLL-1:0][NSRC-1:0][2:0] slot_op;
  logic [NCOLL-1:0][NSRC-1:0][1:0] slot_bank;

  always_comb begin
    logic [BANKS-1:0] filled;
    logic             low;
    logic             high;
    logic [2:0]       operation;

    slot_op = '0;
    slot_bank = '0;
    for (int e = 0; e < PEND_DEPTH; e++) begin
      for (int s = 0; s < NSRC; s++) begin
        filled = grant[e][s];
        for (int older = 0; older < s; older++) begin
          filled = filled | ({BANKS{merged_q[e][merge_index(older, s)]}} & grant[e][older]);
        end
        low = filled[0] | filled[2];
        high = filled[1] | filled[3];

        operation = XB_HOLD;
        if (kind_q[e] == KIND_FP64) begin
          if (low && high) begin
            operation = XB_PAIR;
          end else if (low) begin
            operation = XB_PAIR_LO;
          end else if (high) begin
            operation = XB_PAIR_HI;
          end
        end else if (low || high) begin
          operation = XB_SINGLE;
        end

        // Unused sources are cleared in the dispatch cycle, which no read of theirs can meet
        if (e == 0 && dispatch && !used_q[e][s]) begin
          operation = XB_ZERO;
        end

        for (int c = 0; c < NCOLL; c++) begin
          if (owning[e] && collector[e][c]) begin
            slot_op[c][s] = slot_op[c][s] | operation;
            slot_bank[c][s] = slot_bank[c][s] | bank_q[e][s];
          end
        end
      end
    end
  end

  // Table update: drop the dispatched entry, clear granted requests, append the new one
  logic [PEND_DEPTH-1:0] stay_valid;
  logic [PEND_DEPTH-1:0] write_here;
  logic [PEND_DEPTH-1:0] read_complete;
  logic [PEND_DEPTH-1:0] prefix_complete;
  logic [PEND_DEPTH-1:0][NSRC-1:0][BANKS-1:0] pending_left;

  for (genvar e = 0; e < PEND_DEPTH; e++) begin : g_left
    assign pending_left[e] = pending_q[e] & ~grant[e];
    assign read_complete[e] = valid_q[e] & ~|pending_q[e];
  end

  assign prefix_complete[0] = read_complete[0];

  for (genvar e = 1; e < PEND_DEPTH; e++) begin : g_prefix
    assign prefix_complete[e] = prefix_complete[e-1] & read_complete[e];
  end

  for (genvar e = 0; e < PEND_DEPTH; e++) begin : g_shift
    if (e + 1 < PEND_DEPTH) begin : g_inner
      assign stay_valid[e] = dispatch ? valid_q[e+1] : valid_q[e];
    end else begin : g_last
      assign stay_valid[e] = ~dispatch & valid_q[e];
    end

    if (e == 0) begin : g_head
      assign write_here[e] = accept & ~stay_valid[e];
    end else begin : g_tail
      assign write_here[e] = accept & ~stay_valid[e] & stay_valid[e-1];
    end

    assign valid_next[e] = stay_valid[e] | write_here[e];

    if (e + 1 < PEND_DEPTH) begin : g_move
      always_comb begin
        if (write_here[e]) begin
          kind_next[e] = iss_kind;
          func_next[e] = iss_func;
          tag_next[e] = iss_tag;
          dst_next[e] = iss_dst;
          mask_next[e] = iss_mask;
          used_next[e] = new_used;
          merged_next[e] = new_merged;
          entry_next[e] = new_entry;
          bank_next[e] = new_bank;
          pending_next[e] = new_pending;
          reported_next[e] = 1'b0;
        end else if (dispatch) begin
          kind_next[e] = kind_q[e+1];
          func_next[e] = func_q[e+1];
          tag_next[e] = tag_q[e+1];
          dst_next[e] = dst_q[e+1];
          mask_next[e] = mask_q[e+1];
          used_next[e] = used_q[e+1];
          merged_next[e] = merged_q[e+1];
          entry_next[e] = entry_q[e+1];
          bank_next[e] = bank_q[e+1];
          pending_next[e] = pending_left[e+1];
          reported_next[e] = reported_q[e+1] | prefix_complete[e+1];
        end else begin
          kind_next[e] = kind_q[e];
          func_next[e] = func_q[e];
          tag_next[e] = tag_q[e];
          dst_next[e] = dst_q[e];
          mask_next[e] = mask_q[e];
          used_next[e] = used_q[e];
          merged_next[e] = merged_q[e];
          entry_next[e] = entry_q[e];
          bank_next[e] = bank_q[e];
          pending_next[e] = pending_left[e];
          reported_next[e] = reported_q[e] | prefix_complete[e];
        end
      end
    end else begin : g_end
      always_comb begin
        if (write_here[e]) begin
          kind_next[e] = iss_kind;
          func_next[e] = iss_func;
          tag_next[e] = iss_tag;
          dst_next[e] = iss_dst;
          mask_next[e] = iss_mask;
          used_next[e] = new_used;
          merged_next[e] = new_merged;
          entry_next[e] = new_entry;
          bank_next[e] = new_bank;
          pending_next[e] = new_pending;
          reported_next[e] = 1'b0;
        end else begin
          kind_next[e] = kind_q[e];
          func_next[e] = func_q[e];
          tag_next[e] = tag_q[e];
          dst_next[e] = dst_q[e];
          mask_next[e] = mask_q[e];
          used_next[e] = used_q[e];
          merged_next[e] = merged_q[e];
          entry_next[e] = entry_q[e];
          bank_next[e] = bank_q[e];
          pending_next[e] = pending_left[e];
          reported_next[e] = reported_q[e] | prefix_complete[e];
        end
      end
    end
  end

  // Collector ownership moves with its entry, and the dispatched collector is free for the
  // grants of the next cycle.
  for (genvar e = 0; e < PEND_DEPTH; e++) begin : g_owner
    if (e + 1 < PEND_DEPTH) begin : g_inner
      always_comb begin
        if (write_here[e]) begin
          owner_next[e] = 1'b0;
          coll_next[e] = collector[e];
        end else if (dispatch) begin
          owner_next[e] = owning[e+1];
          coll_next[e] = collector[e+1];
        end else begin
          owner_next[e] = owning[e];
          coll_next[e] = collector[e];
        end
      end
    end else begin : g_end
      always_comb begin
        if (write_here[e]) begin
          owner_next[e] = 1'b0;
          coll_next[e] = collector[e];
        end else begin
          owner_next[e] = owning[e];
          coll_next[e] = collector[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    kind_q <= kind_next;
    func_q <= func_next;
    tag_q <= tag_next;
    dst_q <= dst_next;
    mask_q <= mask_next;
    used_q <= used_next;
    merged_q <= merged_next;
    entry_q <= entry_next;
    bank_q <= bank_next;
    pending_q <= pending_next;
    reported_q <= reported_next;
    owner_q <= owner_next;
    coll_q <= coll_next;
  end

  // Kind spacing
  logic [GAP_W-1:0] since_special_next;

  always_comb begin
    if (dispatch && oldest_special) begin
      since_special_next = '0;
    end else if (since_special_q != GAP_FULL) begin
      since_special_next = since_special_q + 1'b1;
    end else begin
      since_special_next = since_special_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_recent_q <= 1'b0;
      since_special_q <= GAP_FULL;
      sfu_quiet <= 1'b1;
    end else begin
      wide_recent_q <= dispatch & oldest_wide;
      since_special_q <= since_special_next;
      sfu_quiet <= since_special_next == GAP_FULL;
    end
  end

  // Grant and dispatch registers, E1
  logic [1:0] oldest_coll;

  // The oldest entry is never the limited one, because a dispatch frees a collector for the
  // entry behind it, so its collector is either held already or offered from state.
  logic [NCOLL-1:0] oldest_collector;

  assign oldest_collector = owner_q[0] ? coll_q[0] : offered[0];

  always_comb begin
    oldest_coll = '0;
    for (int c = 0; c < NCOLL; c++) begin
      if (oldest_collector[c]) begin
        oldest_coll = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      xb_op <= '0;
      dsp_valid <= 1'b0;
    end else begin
      rd_en <= read_enable;
      xb_op <= slot_op;
      dsp_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= read_address;
    xb_bank <= slot_bank;
    dsp_coll <= oldest_coll;
    dsp_kind <= kind_q[0];
    dsp_func <= func_q[0];
    dsp_tag <= tag_q[0];
    dsp_dst <= dst_q[0];
    dsp_mask <= mask_q[0];
  end

  // Read completion: the youngest instruction whose reads, and all older ones', are granted.
  // The entry dispatched at the last edge has left the table, so it is kept for one cycle.
  logic             last_valid_q;
  logic [TAG_W-1:0] last_tag_q;
  logic             last_reported_q;
  logic             done_reported;
  logic [TAG_W-1:0] done_tag;

  always_comb begin
    done_reported = ~last_valid_q | last_reported_q;
    done_tag = last_tag_q;
    for (int e = 0; e < PEND_DEPTH; e++) begin
      if (prefix_complete[e]) begin
        done_reported = reported_q[e];
        done_tag = tag_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
      iss_rd_done <= 1'b0;
    end else begin
      last_valid_q <= dispatch;
      iss_rd_done <= ~done_reported;
    end
  end

  always_ff @(posedge clk) begin
    last_tag_q <= tag_q[0];
    last_reported_q <= reported_q[0] | prefix_complete[0];
    iss_rd_tag <= done_tag;
  end

  // Ready flags and writeback W0
  // The flags are registered, but the synchronizer's output, which falls as soon as
  // rst_n does, also closes both ports. Without it a transfer would be taken at the
  // first edge of a reset and then dropped by the synchronous reset behind it.
  logic iss_ready_q;
  logic wb_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_ready_q <= 1'b0;
      wb_ready_q <= 1'b0;
      w0_valid <= 1'b0;
    end else begin
      iss_ready_q <= core_ready & ~bist_hold & ~valid_next[PEND_DEPTH-1];
      wb_ready_q <= core_ready & ~bist_hold;
      w0_valid <= wb_valid & wb_ready;
    end
  end

  assign iss_ready = iss_ready_q & port_rst_n;
  assign wb_ready = wb_ready_q & port_rst_n;

  always_ff @(posedge clk) begin
    w0_wide <= wb_wide;
    w0_dst <= wb_dst;
  end

  // Idle: the table and W0 have been empty for DRAIN cycles and neither port can accept
  logic               busy;
  logic [DRAIN_W-1:0] quiet_cycles_q;
  logic [DRAIN_W-1:0] quiet_cycles_next;

  assign busy = |valid_q | w0_valid;

  always_comb begin
    if (busy) begin
      quiet_cycles_next = '0;
    end else if (quiet_cycles_q != DRAIN_FULL) begin
      quiet_cycles_next = quiet_cycles_q + 1'b1;
    end else begin
      quiet_cycles_next = quiet_cycles_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles_q <= '0;
      core_idle <= 1'b0;
    end else begin
      quiet_cycles_q <= quiet_cycles_next;
      core_idle <= (quiet_cycles_next == DRAIN_FULL) & ~iss_ready_q & ~wb_ready_q;
    end
  end

endmodule
