// ============================================================================
// hwb_sequencer.sv  Pages, drain choice, forced drains and flush
// ============================================================================

module hwb_sequencer
  import hwb_pkg::*;
#(
  parameter int STAMP_W = 17
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  input  logic                            pf_seen,
  input  logic                            gear_idle,
  input  logic [15:0]                     age_limit,
  input  logic [STREAMS-1:0]              remap,

  // Table
  input  logic [UNITS-1:0]                entry_valid,
  input  logic [UNITS-1:0]                entry_draining,
  input  logic [UNITS-1:0]                entry_wip,
  input  logic [UNITS-1:0]                entry_full_write,
  input  logic [UNITS-1:0][SECTORS-1:0]   entry_mask,
  input  logic [UNITS-1:0]                entry_wait_older,
  input  logic [UNITS-1:0][JIDX_W-1:0]    entry_jidx,
  input  logic [UNITS-1:0][TAG_W-1:0]     entry_tag,
  input  logic [UNITS-1:0][STREAM_W-1:0]  entry_stream,
  input  logic                            allocated,
  input  logic [ENTRY_W-1:0]              allocated_entry,
  input  logic [STREAM_W-1:0]             allocated_stream,
  input  logic                            yielded,
  input  logic                            need_slot,
  input  logic [BANK_W-1:0]               need_bank,
  input  logic                            freed,
  input  logic [ENTRY_W-1:0]              freed_entry,
  input  logic                            table_empty,
  output logic [UNITS-1:0]                lock,
  output logic [STREAMS-1:0]              stream_lock,
  output logic [UNITS-1:0]                close,
  output logic [UNITS-1:0]                mark,

  // Journal
  output logic [STAMP_W-1:0]              stamp_now,
  output logic                            stamp_read,
  output logic [JIDX_W-1:0]               stamp_index,
  input  logic                            stamp_taken,
  input  logic                            stamp_valid,
  input  logic [STAMP_W-1:0]              stamp,
  input  logic                            head_report,
  input  logic [ENTRY_W-1:0]              head_unit,
  output logic                            flush_start,
  input  logic                            flush_valid,
  input  logic [ENTRY_W-1:0]              flush_unit,
  input  logic [JIDX_W-1:0]               flush_index,
  output logic                            flush_take,
  input  logic                            flush_end,

  // Drain output
  input  logic                            dr_req_ready,
  input  logic                            taken,
  output logic                            offer,
  output logic [2:0]                      offer_units,
  input  logic                            issue_any,
  input  logic                            issue_same,
  input  logic [BANK_W-1:0]               issue_bank,
  input  logic                            drain_idle,
  output logic                            unit_issue,
  output logic [BANK_W-1:0]               unit_bank,
  output logic [ENTRY_W-1:0]              unit_entry,
  output logic [TAG_W-1:0]                unit_tag,
  output logic [STREAM_W-1:0]             unit_stream,
  output logic [1:0]                      unit_index,
  output logic                            unit_flush,
  output logic                            unit_last,

  // Bank drain commands
  output logic [BANKS-1:0]                dc_valid,
  input  logic [BANKS-1:0]                dc_ready,
  output logic [BANKS-1:0][SLOT_W-1:0]    dc_slot,

  output logic                            flush_busy,
  output logic                            flush_done
);

  localparam int COUNT_W = 3;
  localparam int ORDER_W = ENTRY_W + 1;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [BANK_W-1:0] bank_of(input logic [ENTRY_W-1:0] e);
    return e[ENTRY_W-1 -: BANK_W];
  endfunction

  function automatic logic [SLOT_W-1:0] slot_of(input logic [ENTRY_W-1:0] e);
    return e[SLOT_W-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Page state, kept at the page's first unit (its leader)
  // ==========================================================================
  logic [UNITS-1:0]                 page_live;
  logic [UNITS-1:0][COUNT_W-1:0]    page_count;
  logic [UNITS-1:0][SLOTS-1:0]      page_member;
  logic [UNITS-1:0]                 page_forced;
  logic [UNITS-1:0]                 page_remapped;
  logic [UNITS-1:0]                 page_aged;
  logic [UNITS-1:0]                 page_sat;

  logic [UNITS-1:0]                 in_page;
  logic [UNITS-1:0][SLOT_W-1:0]     leader_slot;
  logic [UNITS-1:0][ENTRY_W-1:0]    leader;
  logic [UNITS-1:0][1:0]            position;

  // A page's units share its leader's bank, so only the slot is kept.
  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      leader[e] = {BANK_W'(e / SLOTS), leader_slot[e]};
    end
  end

  // Members of a page are the units of its bank that name it as leader.
  always_comb begin
    for (int p = 0; p < UNITS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        page_member[p][s] = in_page[(p / SLOTS) * SLOTS + s]
                          & (leader_slot[(p / SLOTS) * SLOTS + s] == SLOT_W'(p % SLOTS));
      end
    end
  end

  logic [STREAMS-1:0]               open_valid;
  logic [STREAMS-1:0][ENTRY_W-1:0]  open_leader;

  logic [UNITS-1:0][ENTRY_W-1:0]    order;
  logic [ORDER_W-1:0]               order_count;

  logic                             cand_valid;
  logic [ENTRY_W-1:0]               cand;
  logic                             choice_valid;
  logic                             choice_flush;
  logic [ENTRY_W-1:0]               choice;

  // ==========================================================================
  // Join of a new unit
  // ==========================================================================
  logic [ENTRY_W-1:0] join_page;
  logic               joining;
  logic               create;

  assign join_page = open_leader[allocated_stream];
  assign joining   = allocated & open_valid[allocated_stream] & page_live[join_page]
                   & ~page_forced[join_page] & ~page_remapped[join_page]
                   & (page_count[join_page] < COUNT_W'(UNITS_PER_PAGE))
                   & (bank_of(join_page) == bank_of(allocated_entry));
  assign create    = allocated & ~joining;

  // ==========================================================================
  // Eligibility
  // ==========================================================================
  logic [UNITS-1:0] complete;
  logic [UNITS-1:0] early_fourth;
  logic [UNITS-1:0] elig_now;
  logic [UNITS-1:0] elig_q;

  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      complete[e]     = (entry_mask[e] == '1) & ~entry_wip[e];
      early_fourth[e] = (position[e] == 2'd3) & entry_wip[e] & entry_full_write[e];
    end
  end

  always_comb begin
    for (int p = 0; p < UNITS; p++) begin
      logic [SLOTS-1:0] members;
      logic             busy;
      logic             waits;
      logic             ready;
      logic             pending_join;
      int               base;
      base         = (p / SLOTS) * SLOTS;
      members      = page_member[p];
      busy         = 1'b0;
      waits        = 1'b0;
      ready        = page_count[p] == COUNT_W'(UNITS_PER_PAGE);
      for (int s = 0; s < SLOTS; s++) begin
        busy  = busy  | (members[s] & entry_wip[base + s]);
        waits = waits | (members[s] & entry_wait_older[base + s]);
        ready = ready & (~members[s] | complete[base + s] | early_fourth[base + s]);
      end
      pending_join = joining & (join_page == ENTRY_W'(p));
      elig_now[p]  = page_live[p] & ~pf_seen & ~waits & ~pending_join
                   & (((page_aged[p] | page_forced[p] | page_remapped[p]) & ~busy) | ready);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      elig_q   <= '0;
    end else begin
      elig_q   <= elig_now;
    end
  end

  // ==========================================================================
  // Candidate: forced pages first, then the oldest
  // ==========================================================================
  // When a forced page is eligible only forced pages take part, so one pass
  // over the order list finds the oldest of the right kind.
  logic [UNITS-1:0]   wanted;
  logic [UNITS-1:0]   order_wanted;
  logic               first_found;
  logic [ENTRY_W-1:0] first_page;

  assign wanted = ((elig_q & page_forced) != '0) ? (elig_q & page_forced) : elig_q;

  always_comb begin
    for (int k = 0; k < UNITS; k++) begin
      order_wanted[k] = (ORDER_W'(k) < order_count) & wanted[order[k]];
    end
  end

  always_comb begin
    first_found = 1'b0;
    first_page  = '0;
    for (int k = UNITS - 1; k >= 0; k--) begin
      if (order_wanted[k]) begin
        first_found = 1'b1;
        first_page  = order[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cand_valid <= 1'b0;
      cand       <= '0;
    end else begin
      cand_valid <= first_found;
      cand       <= first_page;
    end
  end

  // ==========================================================================
  // Offer
  // ==========================================================================
  // The page offered next is locked against merges and new units in the
  // cycle before the offer, while it is offered and until its acceptance
  // has reached the table. A command that meets the lock yields: the offer is
  // withdrawn for a cycle and the command then merges or takes a newer copy.
  logic               hold_choice;
  logic               next_valid;
  logic               next_flush;
  logic [ENTRY_W-1:0] next_choice;
  logic               flushing;
  logic               normal_lock;
  logic               offer_lock;

  // The drain port registers the handshake at the east edge for its own
  // counts. Acceptance marks the table and the journal here, so the
  // handshake is registered a second time on this side of the die.
  logic               request;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= taken;
    end
  end

  assign hold_choice = dr_req_ready | request;

  always_comb begin
    if (hold_choice) begin
      next_valid  = choice_valid;
      next_flush  = choice_flush;
      next_choice = choice;
    end else if (flushing) begin
      next_valid  = flush_valid;
      next_flush  = 1'b1;
      next_choice = flush_unit;
    end else begin
      next_valid  = cand_valid;
      next_flush  = 1'b0;
      next_choice = cand;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      choice_valid <= 1'b0;
      choice_flush <= 1'b0;
      choice       <= '0;
    end else begin
      choice_valid <= next_valid;
      choice_flush <= next_flush;
      choice       <= next_choice;
    end
  end

  always_comb begin
    if (next_flush) begin
      offer = next_valid & flushing & flush_valid & entry_valid[flush_unit]
            & (entry_jidx[flush_unit] == flush_index) & ~entry_draining[flush_unit];
    end else begin
      offer = next_valid & ~yielded & elig_now[next_choice]
            & (~dr_req_ready | (cand_valid & (cand == choice)));
    end
  end

  assign normal_lock = ~yielded & ~pf_seen;
  assign offer_lock  = hold_choice & choice_valid & ~choice_flush;

  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      lock[e] = in_page[e]
              & ((normal_lock & ((cand_valid & (leader[e] == cand))
                                 | (choice_valid & ~choice_flush & (leader[e] == choice))))
                 | (offer_lock & (leader[e] == choice)));
    end
    for (int s = 0; s < STREAMS; s++) begin
      stream_lock[s] = open_valid[s]
                     & ((normal_lock & ((cand_valid & (open_leader[s] == cand))
                                        | (choice_valid & ~choice_flush & (open_leader[s] == choice))))
                        | (offer_lock & (open_leader[s] == choice)));
    end
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================
  logic                          accept;
  logic                          accept_flush;
  logic [UNITS-1:0]              accept_members;
  logic [UNITS_PER_PAGE-1:0]     unit_present;
  logic [UNITS_PER_PAGE-1:0][ENTRY_W-1:0] unit_list;
  logic [COUNT_W-1:0]            unit_count;

  assign accept       = request & ~choice_flush;
  assign accept_flush = request & choice_flush;

  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      accept_members[e] = in_page[e] & entry_valid[e] & (leader[e] == choice);
    end
  end

  always_comb begin
    unit_present = '0;
    unit_list    = '0;
    for (int k = 0; k < UNITS_PER_PAGE; k++) begin
      for (int e = 0; e < UNITS; e++) begin
        if (accept_members[e] && position[e] == 2'(k)) begin
          unit_present[k] = 1'b1;
          unit_list[k]    = unit_list[k] | ENTRY_W'(e);
        end
      end
    end
    if (choice_flush) begin
      unit_present = 4'b0001;
      unit_list    = '0;
      unit_list[0] = choice;
    end
  end

  always_comb begin
    unit_count = '0;
    for (int k = 0; k < UNITS_PER_PAGE; k++) begin
      unit_count = unit_count + COUNT_W'(unit_present[k]);
    end
  end

  assign offer_units = unit_count;
  assign flush_take  = accept_flush;

  always_comb begin
    mark = '0;
    if (accept) begin
      mark = accept_members;
    end else if (accept_flush) begin
      mark[choice] = 1'b1;
    end
  end

  // ==========================================================================
  // Forced drains
  // ==========================================================================
  logic               slot_force;
  logic [ENTRY_W-1:0] slot_page;
  logic               head_force;
  logic [ENTRY_W-1:0] head_page;
  logic [UNITS-1:0]   force_page;

  always_comb begin
    slot_force = 1'b0;
    slot_page  = '0;
    for (int k = UNITS - 1; k >= 0; k--) begin
      if (ORDER_W'(k) < order_count && bank_of(order[k]) == need_bank) begin
        slot_force = 1'b1;
        slot_page  = order[k];
      end
    end
    slot_force = slot_force & need_slot & ~pf_seen;
  end

  assign head_page  = leader[head_unit];
  // The journal reports only a head whose unit is still buffered.
  assign head_force = head_report & ~pf_seen & in_page[head_unit];

  always_comb begin
    force_page = '0;
    if (slot_force) begin
      force_page[slot_page] = 1'b1;
    end
    if (head_force) begin
      force_page[head_page] = 1'b1;
    end
    for (int e = 0; e < UNITS; e++) begin
      close[e] = in_page[e] & ((slot_force & (leader[e] == slot_page)) | (head_force & (leader[e] == head_page)));
    end
  end

  // ==========================================================================
  // Page bookkeeping
  // ==========================================================================
  logic               drop;
  logic [ENTRY_W-1:0] drop_page;
  logic               drop_pending;
  logic [ENTRY_W-1:0] drop_pending_page;
  logic               remove;
  logic [ENTRY_W-1:0] remove_page;
  logic               free_member;
  logic [ENTRY_W-1:0] free_leader;

  assign free_leader = leader[freed_entry];
  assign free_member = freed & in_page[freed_entry];
  assign drop        = free_member & (page_count[free_leader] == COUNT_W'(1));
  assign drop_page   = free_leader;

  // A stream's open page closes when it is accepted, dropped or remapped. A
  // stream keeps the leader of a closed page, which may lead another
  // stream's page later, so only a page that is still open is closed, and
  // never one created in the same cycle.
  logic [STREAMS-1:0] close_open;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      close_open[s] = open_valid[s] & ~(create & (allocated_stream == STREAM_W'(s)))
                    & ((accept & (open_leader[s] == choice))
                       | (drop & (open_leader[s] == drop_page))
                       | remap[s]);
    end
  end

  // One page leaves the order list a cycle, acceptance first.
  always_comb begin
    remove      = 1'b0;
    remove_page = '0;
    if (accept) begin
      remove      = 1'b1;
      remove_page = choice;
    end else if (drop_pending) begin
      remove      = 1'b1;
      remove_page = drop_pending_page;
    end else if (drop) begin
      remove      = 1'b1;
      remove_page = drop_page;
    end
  end

  // Age counter in units of 256 cycles. A page's age is that of its leader,
  // whose allocation time the journal keeps beside the unit. The scan reads
  // one leader's time at a time through the journal's port.
  logic [7:0]         prescale;
  logic [STAMP_W-1:0] now;
  logic [ENTRY_W-1:0] scan;
  logic               scan_wait;
  logic               scan_fresh;
  logic [STAMP_W-1:0] age;
  logic               scan_next;

  // The SRAM's read data is registered before the age is worked out.
  logic               stamp_ready;
  logic [STAMP_W-1:0] stamp_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stamp_ready <= 1'b0;
      stamp_q     <= '0;
    end else begin
      stamp_ready <= stamp_valid;
      stamp_q     <= stamp;
    end
  end

  assign age         = now - stamp_q;
  assign stamp_now   = now;
  assign stamp_read  = page_live[scan] & ~scan_wait;
  assign stamp_index = entry_jidx[scan];
  assign scan_next   = (~page_live[scan] & ~scan_wait) | stamp_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      page_live         <= '0;
      page_count        <= '0;
      page_forced       <= '0;
      page_remapped     <= '0;
      page_aged         <= '0;
      page_sat          <= '0;
      in_page           <= '0;
      leader_slot       <= '0;
      position          <= '0;
      open_valid        <= '0;
      open_leader       <= '0;
      drop_pending      <= 1'b0;
      drop_pending_page <= '0;
      prescale          <= '0;
      now               <= '0;
      scan              <= '0;
      scan_wait         <= 1'b0;
      scan_fresh        <= 1'b0;
    end else begin
      prescale <= prescale + 1'b1;
      if (prescale == '1) begin
        now <= now + 1'b1;
      end

      // Age check. Ages are counted in whole ticks, and a page is aged only
      // after more than the limit has passed for certain. A result for a page
      // that was started again meanwhile is dropped.
      if (stamp_read && stamp_taken) begin
        scan_wait  <= 1'b1;
        scan_fresh <= 1'b1;
      end
      if (create && allocated_entry == scan) begin
        scan_fresh <= 1'b0;
      end
      if (scan_next) begin
        scan      <= scan + 1'b1;
        scan_wait <= 1'b0;
      end
      if (stamp_ready && scan_fresh && page_live[scan]) begin
        if (age[STAMP_W-1]) begin
          page_sat[scan] <= 1'b1;
        end
        page_aged[scan] <= (age_limit != '0) & (page_sat[scan] | age[STAMP_W-1] | (age[15:0] > age_limit));
      end

      // New unit
      if (joining) begin
        page_count[join_page] <= page_count[join_page] + 1'b1;
        in_page[allocated_entry]  <= 1'b1;
        leader_slot[allocated_entry] <= slot_of(join_page);
        position[allocated_entry] <= page_count[join_page][1:0];
      end
      if (create) begin
        page_live[allocated_entry]     <= 1'b1;
        page_count[allocated_entry]    <= COUNT_W'(1);
        page_forced[allocated_entry]   <= 1'b0;
        page_remapped[allocated_entry] <= 1'b0;
        page_aged[allocated_entry]     <= 1'b0;
        page_sat[allocated_entry]      <= 1'b0;
        in_page[allocated_entry]       <= 1'b1;
        leader_slot[allocated_entry]   <= slot_of(allocated_entry);
        position[allocated_entry]      <= 2'd0;
        open_valid[allocated_stream]   <= 1'b1;
        open_leader[allocated_stream]  <= allocated_entry;
      end

      // Freed unit: always the newest of its page before power fail
      if (free_member) begin
        page_count[free_leader] <= page_count[free_leader] - 1'b1;
        in_page[freed_entry]    <= 1'b0;
      end
      if (drop) begin
        page_live[drop_page] <= 1'b0;
      end
      if (drop && (accept || drop_pending)) begin
        drop_pending      <= 1'b1;
        drop_pending_page <= drop_page;
      end else if (drop_pending && !accept) begin
        drop_pending <= 1'b0;
      end

      // Forced and remapped pages take no new units
      for (int p = 0; p < UNITS; p++) begin
        if (force_page[p]) begin
          page_forced[p] <= 1'b1;
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (remap[s] && open_valid[s]) begin
          page_remapped[open_leader[s]] <= 1'b1;
        end
      end

      // Accepted page leaves the page state
      if (accept) begin
        page_live[choice] <= 1'b0;
        for (int e = 0; e < UNITS; e++) begin
          if (accept_members[e]) begin
            in_page[e] <= 1'b0;
          end
        end
      end

      for (int s = 0; s < STREAMS; s++) begin
        if (close_open[s]) begin
          open_valid[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Order list
  // ==========================================================================
  // A leaving page is taken out one cycle later, because its page state
  // already marks it gone and the search does not fit behind the free.
  logic               remove_q;
  logic [ENTRY_W-1:0] remove_page_q;
  logic               remove_found;
  logic [ORDER_W-1:0] remove_at;
  logic [ORDER_W-1:0] count_after;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      remove_q      <= 1'b0;
      remove_page_q <= '0;
    end else begin
      remove_q      <= remove;
      remove_page_q <= remove_page;
    end
  end

  always_comb begin
    remove_found = 1'b0;
    remove_at    = '0;
    for (int k = UNITS - 1; k >= 0; k--) begin
      if (ORDER_W'(k) < order_count && order[k] == remove_page_q) begin
        remove_found = 1'b1;
        remove_at    = ORDER_W'(k);
      end
    end
    remove_found = remove_found & remove_q;
  end

  assign count_after = order_count - ORDER_W'(remove_found);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      order       <= '0;
      order_count <= '0;
    end else begin
      for (int k = 0; k < UNITS; k++) begin
        if (remove_found && ORDER_W'(k) >= remove_at && k < UNITS - 1) begin
          order[k] <= order[k+1];
        end
      end
      if (create) begin
        order[count_after[ENTRY_W-1:0]] <= allocated_entry;
      end
      order_count <= count_after + ORDER_W'(create);
    end
  end

  // ==========================================================================
  // Transfers and unit issue
  // ==========================================================================
  logic [1:0]                                     xfer_valid;
  logic [1:0]                                     xfer_flush;
  logic [1:0][COUNT_W-1:0]                        xfer_count;
  logic [1:0][1:0]                                xfer_next;
  logic [1:0][UNITS_PER_PAGE-1:0][ENTRY_W-1:0]    xfer_unit;

  // The first unit of an offered page goes to its bank's command register at
  // the handshake edge itself, when the unit ahead allows it. A page taken
  // with seven beats of the running transfer left then starts right behind
  // them. Otherwise the first unit issues from the transfer queue.
  logic               early_ok;
  logic               early_issue;
  logic               issued_early;
  logic [ENTRY_W-1:0] early_entry;
  logic [BANK_W-1:0]  early_bank;

  // The drain output counts a unit a cycle after its issue, so its window
  // flags are not used in the cycle after an issue.
  logic window_any;
  logic window_same;
  logic output_idle;

  assign window_any  = issue_any  & ~unit_issue;
  assign window_same = issue_same & ~unit_issue;
  assign output_idle = drain_idle & ~unit_issue;

  assign early_entry = unit_list[0];
  assign early_bank  = bank_of(early_entry);
  assign early_ok    = dr_req_ready & ~request & ~xfer_valid[0] & (unit_count != '0)
                     & ~dc_valid[early_bank]
                     & (window_any | (window_same & (early_bank == issue_bank)));
  assign early_issue = taken & early_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issued_early <= 1'b0;
    end else begin
      issued_early <= early_issue;
    end
  end

  logic                                   fresh;
  logic                                   lead_fresh;
  logic                                   lead_valid;
  logic                                   lead_flush;
  logic [COUNT_W-1:0]                     lead_count;
  logic [1:0]                             lead_next;
  logic [UNITS_PER_PAGE-1:0][ENTRY_W-1:0] lead_unit;

  assign fresh      = request & (unit_count != '0) & ~(issued_early & (unit_count == COUNT_W'(1)));
  assign lead_fresh = ~xfer_valid[0] & fresh;
  assign lead_valid = xfer_valid[0] | lead_fresh;
  assign lead_flush = xfer_valid[0] ? xfer_flush[0] : choice_flush;
  assign lead_count = xfer_valid[0] ? xfer_count[0] : unit_count;
  assign lead_next  = xfer_valid[0] ? xfer_next[0]  : {1'b0, issued_early};
  assign lead_unit  = xfer_valid[0] ? xfer_unit[0]  : unit_list;

  logic               issue;
  logic               issue_last;
  logic [ENTRY_W-1:0] issue_entry;
  logic [BANK_W-1:0]  issue_to;

  assign issue_entry = lead_unit[lead_next];
  assign issue_to    = bank_of(issue_entry);
  assign issue_last  = lead_next == 2'(lead_count - 1'b1);
  assign issue       = lead_valid & ~dc_valid[issue_to]
                     & (window_any | (window_same & (issue_to == issue_bank)));

  logic [ENTRY_W-1:0] out_entry;
  logic               out_issue;

  // The early issue and the queue never issue in one cycle, so the fields
  // follow early_ok and only the enables see the late handshake.
  assign out_entry = early_ok ? early_entry : issue_entry;
  assign out_issue = issue | early_issue;

  // Unit descriptor register
  // The drain output sits at the far edge, so the descriptor of an issued
  // unit leaves from a register here, one cycle behind the bank command.
  // Its first beat comes several cycles after that command.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unit_issue  <= 1'b0;
      unit_bank   <= '0;
      unit_entry  <= '0;
      unit_index  <= '0;
      unit_flush  <= 1'b0;
      unit_last   <= 1'b0;
    end else begin
      unit_issue  <= out_issue;
      unit_bank   <= bank_of(out_entry);
      unit_entry  <= out_entry;
      unit_index  <= (early_ok | lead_flush) ? 2'd0 : lead_next;
      unit_flush  <= early_ok ? choice_flush : lead_flush;
      unit_last   <= early_ok ? (unit_count == COUNT_W'(1)) : issue_last;
    end
  end

  // The tag and stream follow a cycle behind the issue, selected by the
  // registered entry, which keeps the 32-way field select off the issue
  // decision. The drain output needs them only when the unit's first beat
  // arrives, several cycles later.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unit_tag    <= '0;
      unit_stream <= '0;
    end else if (unit_issue) begin
      unit_tag    <= entry_tag[unit_entry];
      unit_stream <= entry_stream[unit_entry];
    end
  end

  logic shift;

  assign shift = xfer_valid[0] & issue & issue_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      xfer_valid <= '0;
      xfer_flush <= '0;
      xfer_count <= '0;
      xfer_next  <= '0;
      xfer_unit  <= '0;
    end else if (lead_fresh) begin
      if (!(issue && issue_last)) begin
        xfer_valid[0] <= 1'b1;
        xfer_flush[0] <= choice_flush;
        xfer_count[0] <= unit_count;
        xfer_next[0]  <= lead_next + 2'(issue);
        xfer_unit[0]  <= unit_list;
      end
    end else begin
      if (issue && !issue_last) begin
        xfer_next[0] <= xfer_next[0] + 1'b1;
      end

      if (shift) begin
        xfer_valid[0] <= xfer_valid[1];
        xfer_flush[0] <= xfer_flush[1];
        xfer_count[0] <= xfer_count[1];
        xfer_next[0]  <= xfer_next[1];
        xfer_unit[0]  <= xfer_unit[1];
        xfer_valid[1] <= 1'b0;
      end

      if (fresh) begin
        if (shift && !xfer_valid[1]) begin
          xfer_valid[0] <= 1'b1;
          xfer_flush[0] <= choice_flush;
          xfer_count[0] <= unit_count;
          xfer_next[0]  <= '0;
          xfer_unit[0]  <= unit_list;
        end else begin
          xfer_valid[1] <= 1'b1;
          xfer_flush[1] <= choice_flush;
          xfer_count[1] <= unit_count;
          xfer_next[1]  <= '0;
          xfer_unit[1]  <= unit_list;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dc_valid <= '0;
      dc_slot  <= '0;
    end else begin
      // The slot follows the issue candidate while the bank's command
      // register is empty, so the late handshake reaches only dc_valid.
      for (int b = 0; b < BANKS; b++) begin
        if (!dc_valid[b]) begin
          dc_slot[b] <= slot_of(out_entry);
        end
        if (out_issue && bank_of(out_entry) == BANK_W'(b)) begin
          dc_valid[b] <= 1'b1;
        end else if (dc_ready[b]) begin
          dc_valid[b] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Power-fail flush
  // ==========================================================================
  // The flush starts once the write path is idle and every transfer taken
  // before the power fail has left. Units then go one per transfer in log
  // order.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flushing   <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (pf_seen && gear_idle && output_idle && xfer_valid == '0 && !request && !dr_req_ready
          && dc_valid == '0) begin
        flushing <= 1'b1;
      end
      if (flushing && flush_end && table_empty && output_idle && xfer_valid == '0 && !request
          && dc_valid == '0) begin
        flush_done <= 1'b1;
      end
    end
  end

  assign flush_start = flushing;
  assign flush_busy  = pf_seen & ~flush_done;

endmodule
