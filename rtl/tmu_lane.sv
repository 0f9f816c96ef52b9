// -----------------------------------------------------------------------------
// tmu_lane.sv : term scan lane with atom fetch and decision
// -----------------------------------------------------------------------------
module tmu_lane
  import tmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // scan control
  input  logic                                  scan_start,
  input  logic [2:0][COORD_W-1:0]               face_lo,
  input  logic [2:0][COORD_W-1:0]               face_hi,
  output logic                                  idle,

  // position reads
  output logic [POS_BANKS-1:0]                  bank_request,
  output logic [2:0]                            atoms_left,
  output logic [POS_BANKS-1:0][POS_AW-1:0]      bank_address,
  input  logic [POS_BANKS-1:0]                  bank_grant,
  input  logic [POS_W-1:0]                      position,

  // arrivals
  input  logic                                  arrival_valid,
  input  logic [TERM_W-1:0]                     arrival_word,
  output logic                                  arrival_accept,

  // departures
  output logic                                  depart_request,
  output logic [2:0]                            depart_region,
  output logic [TERM_W-1:0]                     depart_word,
  input  logic                                  depart_grant,
  input  logic [LINKS-1:0]                      region_full,
  output logic                                  entry_freed
);

  // Six held terms keep bonds at full rate while the terms ahead of them wait
  // four cycles for their decision.
  localparam int HOLD     = 6;
  localparam int HOLD_W   = 3;
  localparam int ATOMS    = 4;
  localparam int COUNT_W  = TERM_AW + 1;

  typedef struct packed {
    logic [POS_BANKS-1:0][ATOMS-1:0]   bank_atoms;
    logic [2:0]                        left;
  } progress_t;

  typedef struct packed {
    progress_t                         progress;
    logic [ATOMS-1:0][POS_AW-1:0]      address;
    logic                              first;
    logic                              set;
  } fetch_t;

  typedef struct packed {
    progress_t                         current;
    progress_t                         next;
  } pair_t;

  typedef struct packed {
    logic                              current_hit;
    logic                              shift;
    logic                              fresh_current;
    logic                              fresh_next;
  } control_t;

  typedef struct packed {
    logic                              depart;
    logic [2:0]                        region;
    logic [5:0]                        offset;
  } outcome_t;

  function automatic logic [HOLD_W-1:0] advance(logic [HOLD_W-1:0] index);
    return (index == HOLD_W'(HOLD - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic fetch_t fresh_term(logic [TERM_W-1:0] word, logic set);
    fetch_t     term;
    logic [2:0] count;
    term  = '0;
    count = atom_count(word[TYPE_LSB +: TYPE_W]);
    for (int a = 0; a < ATOMS; a++) begin
      logic [SLOT_W-1:0] slot;
      slot            = word[SLOT_LSB + a * SLOT_W +: SLOT_W];
      term.address[a] = slot[SLOT_W-1:2];
      if (a < int'(count)) begin
        term.progress.bank_atoms[slot[1:0]][a] = 1'b1;
      end
    end
    term.progress.left = count;
    term.first         = 1'b1;
    term.set           = set;
    return term;
  endfunction

  function automatic logic [POS_BANKS-1:0] requests_of(logic [POS_BANKS-1:0][ATOMS-1:0] bank_atoms);
    logic [POS_BANKS-1:0] result;
    for (int b = 0; b < POS_BANKS; b++) begin
      result[b] = |bank_atoms[b];
    end
    return result;
  endfunction

  // address of the lowest unread atom in one bank
  function automatic logic [POS_AW-1:0] address_of(logic [ATOMS-1:0] atoms, logic [ATOMS-1:0][POS_AW-1:0] address);
    logic [ATOMS-1:0]  lowest;
    logic [POS_AW-1:0] result;
    lowest = atoms & (~atoms + 1'b1);
    result = '0;
    for (int a = 0; a < ATOMS; a++) begin
      result = result | ({POS_AW{lowest[a]}} & address[a]);
    end
    return result;
  endfunction

  // drop the lowest unread atom in the granted bank
  function automatic progress_t consume(progress_t term, logic [POS_BANKS-1:0] grant);
    progress_t result;
    result = term;
    for (int b = 0; b < POS_BANKS; b++) begin
      if (grant[b]) begin
        result.bank_atoms[b] = term.bank_atoms[b] & (term.bank_atoms[b] - 1'b1);
      end
    end
    result.left = term.left - 1'b1;
    return result;
  endfunction

  // The current term is done after its last atom. The next term then moves
  // up, and a fresh term from the held words fills the gap.
  function automatic control_t fetch_control(progress_t current, logic [2:0] next_left, logic fresh_ready,
                                             logic [POS_BANKS-1:0] grant);
    control_t control;
    logic     current_free;
    logic     next_valid;
    control.current_hit   = |(grant & requests_of(current.bank_atoms));
    current_free          = (control.current_hit && current.left == 3'd1) || current.left == '0;
    next_valid            = next_left != '0;
    control.shift         = current_free && next_valid;
    control.fresh_current = fresh_ready && current_free && !next_valid;
    control.fresh_next    = fresh_ready && (current_free || !next_valid) && !control.fresh_current;
    return control;
  endfunction

  function automatic pair_t fetch_step(progress_t current, progress_t next, progress_t fresh, logic fresh_ready,
                                       logic [POS_BANKS-1:0] grant);
    control_t control;
    pair_t    result;
    control        = fetch_control(current, next.left, fresh_ready, grant);
    result.current = control.current_hit ? consume(current, grant) : current;
    result.next    = (|grant && !control.current_hit) ? consume(next, grant) : next;
    if (control.shift) begin
      result.current = next;
      result.next    = '0;
    end
    if (control.fresh_current) begin
      result.current = fresh;
    end
    if (control.fresh_next) begin
      result.next = fresh;
    end
    return result;
  endfunction

  // While the current term waits for its last atom, the lane also asks for
  // the next term. Its last atom is held back, so terms finish in order.
  function automatic logic [POS_BANKS-1:0] request_after(pair_t pair);
    logic look_ahead;
    look_ahead = pair.current.left == 3'd1 && pair.next.left > 3'd1;
    return requests_of(pair.current.bank_atoms) | (look_ahead ? requests_of(pair.next.bank_atoms) : '0);
  endfunction

  // term bank queue
  logic [TERM_AW-1:0]                   queue_head_q;
  logic [TERM_AW-1:0]                   queue_tail_q;
  logic [COUNT_W-1:0]                   count_q;
  logic [COUNT_W-1:0]                   scan_left_q;
  logic                                 pop;
  logic                                 write_back;
  logic                                 arrival_write;
  logic                                 keep_wanted;
  logic                                 keep_first;
  logic                                 prefer_arrival_q;
  logic [TERM_W-1:0]                    bank_read_data;

  // held terms
  logic [HOLD-1:0][TERM_W-1:0]          hold_word;
  outcome_t [HOLD-1:0]                  outcome_q;
  logic [HOLD_W-1:0]                    alloc_count_q;
  logic [HOLD_W-1:0]                    ready_count_q;
  logic [HOLD_W-1:0]                    decided_count_q;
  logic [HOLD_W-1:0]                    pop_index_q;
  logic [HOLD_W-1:0]                    fetch_index_q;
  logic [HOLD_W-1:0]                    decide_index_q;
  logic [HOLD_W-1:0]                    head_index_q;
  logic                                 fill_valid_q;
  logic [HOLD_W-1:0]                    fill_index_q;
  logic                                 head_decided_q;
  outcome_t                             head_outcome_q;
  logic [TERM_W-1:0]                    head_word;
  logic                                 departed;
  logic                                 retire;

  // atom fetch
  fetch_t                               current_q;
  fetch_t                               next_q;
  fetch_t                               current_d;
  fetch_t                               next_d;
  fetch_t                               fresh;
  logic                                 fresh_ready;
  control_t                             control;
  pair_t                                pair;
  logic                                 granted;
  logic                                 load;
  logic                                 load_set_q;
  logic [POS_BANKS-1:0]                 request_q;
  logic [POS_BANKS:0]                   request_select;
  logic [POS_BANKS:0][POS_BANKS-1:0]    request_option;
  logic [POS_BANKS-1:0]                 request;
  logic                                 read_valid_q;
  logic                                 read_first_q;
  logic                                 read_last_q;
  logic                                 read_set_q;

  // decision
  logic                                 decide_valid;
  outcome_t                             decide_outcome;

  // ---------------------------------------------------------------------------
  // Term bank port
  // ---------------------------------------------------------------------------
  // Pops come first. They stop once every hold entry is taken, so write-backs
  // always get a turn. Write-backs and arrivals alternate when both wait.
  assign pop            = scan_left_q != '0 && alloc_count_q != HOLD_W'(HOLD);
  assign keep_first     = keep_wanted && (!arrival_valid || !prefer_arrival_q);
  assign write_back     = !pop && keep_first;
  assign arrival_write  = !pop && arrival_valid && !keep_first;
  assign arrival_accept = arrival_write;

  tmu_sram_256x128 u_term_bank (
    .clk        (clk),
    .enable     (pop || write_back || arrival_write),
    .write      (write_back || arrival_write),
    .address    (pop ? queue_head_q : queue_tail_q),
    .write_data (keep_first ? head_word : arrival_word),
    .read_data  (bank_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head_q     <= '0;
      queue_tail_q     <= '0;
      count_q          <= '0;
      scan_left_q      <= '0;
      prefer_arrival_q <= 1'b0;
    end else begin
      if (pop) begin
        queue_head_q <= queue_head_q + 1'b1;
      end
      if (write_back || arrival_write) begin
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      if (arrival_write && !departed) begin
        count_q <= count_q + 1'b1;
      end else if (departed && !arrival_write) begin
        count_q <= count_q - 1'b1;
      end
      if (scan_start) begin
        scan_left_q <= count_q;
      end else if (pop) begin
        scan_left_q <= scan_left_q - 1'b1;
      end
      if (write_back && arrival_valid) begin
        prefer_arrival_q <= 1'b1;
      end else if (arrival_write && keep_wanted) begin
        prefer_arrival_q <= 1'b0;
      end
    end
  end

  // Entries popped and not yet retired stay counted, so the bank holds
  // count_q - alloc_count_q words. The top's credits keep this below 256.
  always_ff @(posedge clk) begin
    if (reset_n && (write_back || arrival_write)) begin
      assert (count_q - COUNT_W'(alloc_count_q) != COUNT_W'(TERM_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Held terms
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < HOLD; e++) begin : g_hold
    logic              hold_clk;
    logic [TERM_W-1:0] word_q;

    tmu_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (fill_valid_q && fill_index_q == HOLD_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word_q <= bank_read_data;
    end

    assign hold_word[e] = word_q;
  end

  assign head_word = hold_word[head_index_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_count_q   <= '0;
      ready_count_q   <= '0;
      decided_count_q <= '0;
      pop_index_q     <= '0;
      fetch_index_q   <= '0;
      decide_index_q  <= '0;
      head_index_q    <= '0;
      fill_valid_q    <= 1'b0;
      fill_index_q    <= '0;
    end else begin
      fill_valid_q <= pop;
      fill_index_q <= pop_index_q;
      if (pop) begin
        pop_index_q <= advance(pop_index_q);
      end
      if (load) begin
        fetch_index_q <= advance(fetch_index_q);
      end
      if (decide_valid) begin
        decide_index_q <= advance(decide_index_q);
      end
      if (retire) begin
        head_index_q <= advance(head_index_q);
      end
      alloc_count_q   <= alloc_count_q + HOLD_W'(pop) - HOLD_W'(retire);
      ready_count_q   <= ready_count_q + HOLD_W'(fill_valid_q) - HOLD_W'(load);
      decided_count_q <= decided_count_q + HOLD_W'(decide_valid) - HOLD_W'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      outcome_q[decide_index_q] <= decide_outcome;
    end
  end

  // The head outcome is kept in its own register to shorten the path from
  // the retire decision through the departure arbiter.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_decided_q <= 1'b0;
    end else if (retire) begin
      head_decided_q <= decided_count_q != HOLD_W'(1) || decide_valid;
    end else if (decide_valid) begin
      head_decided_q <= 1'b1;
    end
  end

  // The outcome is reset, because its region selects a region_full bit for
  // the departure request and an unknown region would leave the departing
  // path unknown in four-state simulation after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_outcome_q <= '0;
    end else if (retire && decided_count_q != HOLD_W'(1)) begin
      head_outcome_q <= outcome_q[advance(head_index_q)];
    end else if (decide_valid && (retire || !head_decided_q)) begin
      head_outcome_q <= decide_outcome;
    end
  end

  assign idle = scan_left_q == '0 && alloc_count_q == '0;

  // ---------------------------------------------------------------------------
  // Retire
  // ---------------------------------------------------------------------------
  // A term whose region is full is kept and goes back to the tail.
  assign depart_request = head_decided_q && head_outcome_q.depart && !region_full[head_outcome_q.region];
  assign keep_wanted    = head_decided_q && (!head_outcome_q.depart || region_full[head_outcome_q.region]);
  assign depart_region  = head_outcome_q.region;
  assign depart_word    = {head_word[TERM_W-1:GID_LSB], {(GID_LSB - 6){1'b0}}, head_outcome_q.offset};
  assign departed       = depart_request && depart_grant;
  assign retire         = departed || write_back;
  assign entry_freed    = departed;

  // ---------------------------------------------------------------------------
  // Atom fetch
  // ---------------------------------------------------------------------------
  assign bank_request = request_q;
  assign atoms_left   = current_q.progress.left;

  always_comb begin
    for (int b = 0; b < POS_BANKS; b++) begin
      bank_address[b] = (|current_q.progress.bank_atoms[b])
                      ? address_of(current_q.progress.bank_atoms[b], current_q.address)
                      : address_of(next_q.progress.bank_atoms[b], next_q.address);
    end
  end

  assign fresh       = fresh_term(hold_word[fetch_index_q], load_set_q);
  assign fresh_ready = ready_count_q != '0;
  assign granted     = |bank_grant;
  assign control     = fetch_control(current_q.progress, next_q.progress.left, fresh_ready, bank_grant);
  assign pair        = fetch_step(current_q.progress, next_q.progress, fresh.progress, fresh_ready, bank_grant);
  assign load        = control.fresh_current || control.fresh_next;

  always_comb begin
    current_d = current_q;
    next_d    = next_q;
    if (control.current_hit) begin
      current_d.first = 1'b0;
    end else if (granted) begin
      next_d.first = 1'b0;
    end
    if (control.shift) begin
      current_d = next_q;
    end
    if (control.fresh_current) begin
      current_d = fresh;
    end
    if (control.fresh_next) begin
      next_d = fresh;
    end
    current_d.progress = pair.current;
    next_d.progress    = pair.next;
  end

  // The requests for the next cycle are prepared for every possible grant
  // and picked by the grant, which arrives late in the cycle.
  assign request_select = {!granted, bank_grant};

  for (genvar g = 0; g <= POS_BANKS; g++) begin : g_request
    assign request_option[g] = request_after(fetch_step(current_q.progress, next_q.progress, fresh.progress,
                                                        fresh_ready, (g == POS_BANKS) ? '0 : POS_BANKS'(1 << g)));
  end

  always_comb begin
    request = '0;
    for (int g = 0; g <= POS_BANKS; g++) begin
      request = request | ({POS_BANKS{request_select[g]}} & request_option[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_q    <= '0;
      next_q       <= '0;
      request_q    <= '0;
      load_set_q   <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      current_q    <= current_d;
      next_q       <= next_d;
      request_q    <= request;
      read_valid_q <= granted;
      if (load) begin
        load_set_q <= !load_set_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_first_q <= control.current_hit ? current_q.first : next_q.first;
    read_last_q  <= control.current_hit && current_q.progress.left == 3'd1;
    read_set_q   <= control.current_hit ? current_q.set : next_q.set;
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  tmu_lane_decide u_decide (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid_q),
    .read_first    (read_first_q),
    .read_last     (read_last_q),
    .read_set      (read_set_q),
    .position      (position),
    .face_lo       (face_lo),
    .face_hi       (face_hi),
    .decide_valid  (decide_valid),
    .decide_depart (decide_outcome.depart),
    .decide_region (decide_outcome.region),
    .decide_offset (decide_outcome.offset)
  );

endmodule
