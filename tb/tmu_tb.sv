// -----------------------------------------------------------------------------
// tmu_tb.sv : self-checking top-level testbench of the migration unit
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

// Waits at falling clk edges until the condition holds, and fails after limit.
`define TB_WAIT(condition, limit, what) \
  begin \
    int waited_cycles; \
    waited_cycles = 0; \
    while (!(condition)) begin \
      @(tick); \
      waited_cycles++; \
      if (waited_cycles > (limit)) begin \
        fail("a_progress", $sformatf("%s not reached within %0d cycles", what, limit)); \
        break; \
      end \
    end \
  end

module tmu_tb;

  import tmu_pkg::*;
  import tmu_model_pkg::*;
  import tmu_stimulus_pkg::*;

  // ===========================================================================
  // Unit under test
  // ===========================================================================

  logic                   clk;
  logic                   rst_n;
  logic                   reg_clk;
  logic                   reg_rst_n;
  logic                   mc_in_valid;
  logic [MC_W-1:0]        mc_in_data;
  logic                   mc_out_valid;
  logic [MC_W-1:0]        mc_out_data;
  logic                   arr_valid;
  logic                   arr_ready;
  logic [TERM_W-1:0]      arr_data;
  logic                   dep_valid;
  logic                   dep_ready;
  logic [TERM_W-1:0]      dep_data;
  logic                   pw_valid;
  logic                   pw_ready;
  logic [PW_W-1:0]        pw_data;
  logic                   start;
  logic                   done;
  logic                   rp_req;
  logic                   rp_ack;
  logic                   rp_we;
  logic [15:0]            rp_addr;
  logic [31:0]            rp_wdata;
  logic [31:0]            rp_rdata;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tmu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .mc_in_valid  (mc_in_valid),
    .mc_in_data   (mc_in_data),
    .mc_out_valid (mc_out_valid),
    .mc_out_data  (mc_out_data),
    .arr_valid    (arr_valid),
    .arr_ready    (arr_ready),
    .arr_data     (arr_data),
    .dep_valid    (dep_valid),
    .dep_ready    (dep_ready),
    .dep_data     (dep_data),
    .pw_valid     (pw_valid),
    .pw_ready     (pw_ready),
    .pw_data      (pw_data),
    .start        (start),
    .done         (done),
    .rp_req       (rp_req),
    .rp_ack       (rp_ack),
    .rp_we        (rp_we),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_rdata     (rp_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string     test_name;
  int        seed;
  real       period_ns;
  real       register_phase_ns;
  longint    cycle_limit;
  int        register_timeout;
  bit        verbose;
  bit        settings_ready;
  tmu_random random;
  tmu_random traffic;
  tmu_scene  scene;
  tmu_model  model;

  initial begin : settings
    settings_ready = 0;
    clk = 0;
    reg_clk = 0;
    rst_n = 0;
    reg_rst_n = 0;
    mc_in_valid = 0;
    mc_in_data = '0;
    arr_valid = 0;
    arr_data = '0;
    dep_ready = 0;
    pw_valid = 0;
    pw_data = '0;
    start = 0;
    rp_req = 0;
    rp_we = 0;
    rp_addr = '0;
    rp_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    random = new(64'(seed));
    traffic = new(64'(seed) * 64'd7919 + 64'd17);
    scene = new(random);
    model = new();
    register_phase_ns = 0.25 + 0.001 * real'(random.range(0, 3500));
    if (!$value$plusargs("max_cycles=%d", cycle_limit))
      cycle_limit = 400000;
    register_timeout = 600;
    verbose = $test$plusargs("verbose");
    settings_ready = 1;
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real last_clock_edge;

  initial last_clock_edge = 0.0;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    wait (settings_ready);
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1;
      last_clock_edge = $realtime;
      #(high_ps / 1000.0);
      clk = 0;
      last_clock_edge = $realtime;
    end
  end

  initial begin : register_clock
    wait (settings_ready);
    #(register_phase_ns);
    forever begin
      reg_clk = 1;
      #2.0;
      reg_clk = 0;
      #2.0;
    end
  end

  // ===========================================================================
  // Edge and reset tracking
  // ===========================================================================

  longint cycle;
  int     reset_low_edges;
  longint reset_rise_cycle;
  int     register_low_edges;
  int     register_high_edges;
  event   tick;

  initial begin
    cycle = 0;
    reset_low_edges = 0;
    reset_rise_cycle = 0;
    register_low_edges = 0;
    register_high_edges = 0;
  end

  always @(posedge clk) begin
    cycle++;
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (cycle >= cycle_limit) begin
      fail("a_watchdog", $sformatf("run not finished after %0d cycles", cycle));
      finish_run();
    end
  end

  always @(posedge rst_n)
    reset_rise_cycle = cycle;

  always @(posedge reg_clk) begin
    register_low_edges = reg_rst_n ? 0 : register_low_edges + 1;
    register_high_edges = reg_rst_n ? register_high_edges + 1 : 0;
  end

  // The ports are closed from the second rising edge after rst_n falls until
  // the hash clear that follows the release is over.
  function automatic bit ports_closed();
    if (!rst_n)
      return reset_low_edges >= 2;
    return cycle - reset_rise_cycle < CLEAR_CYCLES;
  endfunction

  // Asynchronous pins are moved at least 50 ps away from any clk edge.
  task automatic clear_of_clock_edge();
    if ($realtime - last_clock_edge < 0.05)
      #0.05;
  endtask

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int error_count;

  initial error_count = 0;

  function automatic void fail(input string name, input string message);
    error_count++;
    $display("BENCH ERROR cycle %0d %s: %s", cycle, name, message);
    if (error_count >= 25)
      finish_run();
  endfunction

  function automatic void check(input bit condition, input string name, input string message);
    if (!condition)
      fail(name, message);
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in test %s)", error_count, test_name);
    $finish;
  endfunction

  function automatic void report_model(input string name);
    while (model.messages.size() > 0)
      fail(name, model.messages.pop_front());
  endfunction

  function automatic void figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // ===========================================================================
  // Port engine on the falling clk edge
  // ===========================================================================

  typedef struct {
    logic [TERM_W-1:0] data;
    longint            not_before;
  } arrival_item_t;

  typedef struct {
    logic [PW_W-1:0] data;
    longint          not_before;
  } position_item_t;

  arrival_item_t     arrival_queue[$];
  position_item_t    position_queue[$];
  int                boundary_pairs[$];

  // traffic shape
  int                arrival_gap;
  int                position_gap;
  int                departure_stall;
  bit                departure_hold;
  bit                departure_plan[$];
  int                plan_ready_cycles;
  int                plan_words;
  bit                loopback;
  int                loopback_depth;
  int                multicast_load;
  longint            start_request;
  longint            start_issued;
  bit                chain_start;
  bit                chain_arrival;
  logic [TERM_W-1:0] chain_word;

  // observations
  bit                armed;
  bit                closed_before;
  bit                done_before;
  bit                departure_offered;
  bit                departure_taken;
  logic [TERM_W-1:0] departure_before;
  bit                arrival_taken;
  bit                position_taken;
  int                departure_idle;
  int                departure_streak;
  int                longest_streak;
  longint            last_departure_edge;
  bit                record_departures;
  int                departure_slices[$];
  longint            departure_edges[$];
  longint            start_edge;
  longint            done_edge;
  longint            drain_edge;
  longint            first_offer_edge;
  longint            last_position_edge;
  longint            last_arrival_edge;
  int                migrate_cycles;
  int                arrivals_accepted;
  int                arrivals_dropped;
  int                positions_accepted;
  int                departures_seen;
  int                scans_finished;
  int                starts_ignored;
  int                resets_seen;
  logic              multicast_valid_history[4];
  logic [MC_W-1:0]   multicast_data_history[4];

  initial begin
    arrival_gap = 0;
    position_gap = 0;
    departure_stall = 0;
    departure_hold = 0;
    loopback = 0;
    loopback_depth = 8;
    multicast_load = 50;
    start_request = -1;
    start_issued = -1;
    chain_start = 0;
    chain_arrival = 0;
    chain_word = '0;
    armed = 0;
    closed_before = 0;
    done_before = 0;
    departure_offered = 0;
    departure_taken = 0;
    departure_before = '0;
    arrival_taken = 0;
    position_taken = 0;
    departure_idle = 0;
    departure_streak = 0;
    longest_streak = 0;
    plan_ready_cycles = 0;
    plan_words = 0;
    last_departure_edge = 0;
    record_departures = 0;
    start_edge = 0;
    done_edge = 0;
    drain_edge = 0;
    first_offer_edge = -1;
    last_position_edge = 0;
    last_arrival_edge = 0;
    migrate_cycles = 0;
    arrivals_accepted = 0;
    arrivals_dropped = 0;
    positions_accepted = 0;
    departures_seen = 0;
    scans_finished = 0;
    starts_ignored = 0;
    resets_seen = 0;
    foreach (multicast_valid_history[index]) begin
      multicast_valid_history[index] = 0;
      multicast_data_history[index] = '0;
    end
  end

  always @(negedge clk) begin : port_engine
    longint upcoming;
    bit     closed;
    upcoming = cycle + 1;
    closed = ports_closed();
    if (!armed && !rst_n && reset_low_edges >= 3)
      armed = 1;
    if (armed) begin
      watch_reset(closed);
      watch_clear();
      watch_done(closed);
    end
    watch_multicast(upcoming);
    drive_start(upcoming);
    drive_departures(upcoming, closed);
    drive_arrivals(upcoming);
    drive_positions(upcoming);
    closed_before = closed;
    -> tick;
  end

  // ---------------------------------------------------------------------------
  // Reset, clear and done
  // ---------------------------------------------------------------------------

  function automatic void watch_reset(input bit closed);
    if (!closed)
      return;
    check(!arr_ready && !pw_ready && !dep_valid, "a_no_transfer_in_reset",
          $sformatf("port open while closed by reset: arr_ready %b pw_ready %b dep_valid %b", arr_ready, pw_ready, dep_valid));
    if (!rst_n)
      check(!done, "a_done_low_in_reset", "done high after the ports closed");
    if (!closed_before) begin
      model.reset();
      resets_seen++;
    end
  endfunction

  function automatic void watch_clear();
    if (model.phase != PHASE_CLEAR || !pw_ready || !rst_n)
      return;
    check(cycle - reset_rise_cycle <= CLEAR_CYCLES + 24, "a_clear_length",
          $sformatf("load phase began %0d cycles after the reset release", cycle - reset_rise_cycle));
    model.phase = PHASE_LOAD;
  endfunction

  function automatic void watch_done(input bit closed);
    if (done && !done_before) begin
      if (model.phase == PHASE_MIGRATE) begin
        done_edge = cycle;
        migrate_cycles = int'(cycle - start_edge);
        model.scan_done();
        scans_finished++;
        if (verbose)
          $display("cycle %0d done after %0d cycles", cycle, migrate_cycles);
      end
      else
        fail("a_done_after_scan", $sformatf("done rose in phase %s", model.phase.name()));
    end
    else if (!done && done_before && !closed)
      check(model.phase == PHASE_MIGRATE, rst_n ? "a_done_holds" : "a_done_falls_with_ports",
            rst_n ? "done fell without an accepted start" : "done fell before the ports closed");
    done_before = done;
  endfunction

  // ---------------------------------------------------------------------------
  // Multicast
  // ---------------------------------------------------------------------------

  function automatic void watch_multicast(input longint upcoming);
    int earlier;
    earlier = int'((upcoming - 2) % 4);
    if (upcoming >= 3) begin
      check(mc_out_valid === multicast_valid_history[earlier], "a_multicast_two_cycles",
            $sformatf("mc_out_valid %b, two cycles earlier mc_in_valid %b", mc_out_valid, multicast_valid_history[earlier]));
      if (multicast_valid_history[earlier])
        check(mc_out_data === multicast_data_history[earlier], "a_multicast_two_cycles",
              "mc_out_data differs from mc_in_data two cycles earlier");
    end
    mc_in_valid = cycle >= 4 && traffic.percent(multicast_load);
    if (mc_in_valid)
      mc_in_data = traffic.wide();
    multicast_valid_history[upcoming % 4] = mc_in_valid;
    multicast_data_history[upcoming % 4] = mc_in_data;
  endfunction

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  function automatic void drive_start(input longint upcoming);
    start = start_request == upcoming;
    if (!start)
      return;
    start_issued = upcoming;
    if (model.start()) begin
      start_edge = upcoming;
      if (verbose)
        $display("cycle %0d start, %0d terms to scan, %0d to depart", upcoming, model.scan_terms, model.scan_departures);
    end
    else begin
      starts_ignored++;
      if (verbose)
        $display("cycle %0d start ignored", upcoming);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Departing words
  // ---------------------------------------------------------------------------

  function automatic void drive_departures(input longint upcoming, input bit closed);
    if (armed && departure_offered && !departure_taken && !closed)
      check(dep_valid && dep_data === departure_before, "a_departure_held",
            "dep_valid or dep_data changed before the word was taken");
    if (!armed)
      dep_ready = 0;
    else if (loopback)
      dep_ready = arrival_queue.size() < loopback_depth;
    else if (departure_hold)
      dep_ready = 0;
    else if (departure_plan.size() > 0) begin
      dep_ready = departure_plan.pop_front();
      plan_ready_cycles += dep_ready;
      plan_words += dep_valid && dep_ready;
    end
    else
      dep_ready = !traffic.percent(departure_stall);
    departure_offered = dep_valid;
    departure_before = dep_data;
    departure_taken = dep_valid && dep_ready;
    departure_idle = dep_valid ? 0 : departure_idle + 1;
    departure_streak = departure_taken ? departure_streak + 1 : 0;
    if (departure_streak > longest_streak)
      longest_streak = departure_streak;
    if (departure_taken)
      on_departure(dep_data, upcoming);
  endfunction

  function automatic void on_departure(input logic [TERM_W-1:0] word, input longint edge_number);
    departures_seen++;
    last_departure_edge = edge_number;
    if (record_departures && model.pending_ids.exists(word)) begin
      departure_slices.push_back(model.terms[model.pending_ids[word][0]].slice);
      departure_edges.push_back(edge_number);
    end
    if (verbose)
      $display("cycle %0d departing word %032h", edge_number, word);
    if (!model.departure(word))
      fail("a_departure_expected", $sformatf("departing word %032h matches no scanned term", word));
    if (loopback) begin
      arrival_item_t item;
      item.data = word;
      item.not_before = edge_number + 1;
      arrival_queue.push_back(item);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Arrivals
  // ---------------------------------------------------------------------------

  function automatic void drive_arrivals(input longint upcoming);
    if (arrival_taken) begin
      arr_valid = 0;
      arrival_taken = 0;
    end
    if (!arr_valid) begin
      arr_data = {traffic.next(), traffic.next()};
      if (armed && arrival_queue.size() > 0 && arrival_queue[0].not_before <= upcoming
          && !traffic.percent(arrival_gap)) begin
        arr_valid = 1;
        arr_data = arrival_queue[0].data;
      end
    end
    if (arr_valid && arr_ready) begin
      arrival_taken = 1;
      void'(arrival_queue.pop_front());
      on_arrival(arr_data, upcoming);
    end
  endfunction

  function automatic void on_arrival(input logic [TERM_W-1:0] word, input longint edge_number);
    logic [TERM_W-1:0] stored;
    arrival_e          outcome;
    arrivals_accepted++;
    last_arrival_edge = edge_number;
    if (verbose)
      $display("cycle %0d arrival %032h", edge_number, word);
    if (model.phase == PHASE_CLEAR || model.phase == PHASE_LOAD)
      fail("a_no_arrival_in_load", $sformatf("arrival accepted in phase %s", model.phase.name()));
    if (model.phase == PHASE_DRAIN && edge_number > drain_edge + 4)
      fail("a_arrival_closed_in_drain", $sformatf("arrival accepted %0d cycles after the drain began", edge_number - drain_edge));
    outcome = model.arrival(word, stored);
    if (outcome == ARRIVAL_OVERFLOW)
      fail("a_arrival_credit", "arrival accepted while every lane entry was held or reserved");
    if (outcome == ARRIVAL_MISS || outcome == ARRIVAL_EMPTY)
      arrivals_dropped++;
  endfunction

  // ---------------------------------------------------------------------------
  // Position writes
  // ---------------------------------------------------------------------------

  function automatic void drive_positions(input longint upcoming);
    if (position_taken) begin
      pw_valid = 0;
      position_taken = 0;
    end
    if (!pw_valid) begin
      pw_data = {traffic.next(), traffic.next()};
      if (armed && position_queue.size() > 0 && position_queue[0].not_before <= upcoming
          && !traffic.percent(position_gap)) begin
        pw_valid = 1;
        pw_data = position_queue[0].data;
        if (first_offer_edge < 0)
          first_offer_edge = upcoming;
      end
    end
    if (pw_valid && model.phase == PHASE_ARRIVE) begin
      model.phase = PHASE_DRAIN;
      drain_edge = upcoming;
    end
    if (pw_valid && pw_ready) begin
      check(model.phase != PHASE_MIGRATE, "a_no_position_in_migrate", "position write accepted during the scan");
      check(!arrival_taken, "a_write_wins", "arrival accepted in the cycle of a position write");
      position_taken = 1;
      void'(position_queue.pop_front());
      positions_accepted++;
      last_position_edge = upcoming;
      model.position_write(pw_data);
      if (chain_start && position_queue.size() == 0) begin
        chain_start = 0;
        start_request = upcoming + 1;
        if (chain_arrival) begin
          arrival_item_t item;
          item.data = chain_word;
          item.not_before = upcoming + 2;
          arrival_queue.push_back(item);
          chain_arrival = 0;
        end
      end
    end
  endfunction

  // ===========================================================================
  // Register port on reg_clk
  // ===========================================================================

  bit          register_busy;
  bit          register_pending;
  bit          register_write;
  logic [15:0] register_address;
  logic [31:0] register_data;
  logic [31:0] register_result;
  bit          register_completed;
  bit          register_armed;
  bit          request_at_edge;
  bit          ack_before;
  logic [31:0] read_data_before;

  initial begin
    register_busy = 0;
    register_pending = 0;
    register_write = 0;
    register_address = '0;
    register_data = '0;
    register_result = '0;
    register_completed = 0;
    register_armed = 0;
    request_at_edge = 0;
    ack_before = 0;
    read_data_before = '0;
  end

  // rp_req only changes at falling edges, so this is what the unit samples.
  always @(posedge reg_clk)
    request_at_edge = rp_req;

  always @(negedge reg_clk) begin : register_monitor
    bit in_reset;
    in_reset = !reg_rst_n || register_high_edges < 3;
    if (!register_armed && register_low_edges >= 3)
      register_armed = 1;
    if (register_armed) begin
      if (!in_reset && rp_ack && !ack_before)
        check(request_at_edge, "a_ack_needs_req", "rp_ack rose without rp_req");
      if (!in_reset && !rp_ack && ack_before)
        check(!request_at_edge, "a_ack_held_until_req_falls", "rp_ack fell while rp_req was high");
      if (rp_ack && ack_before)
        check(rp_rdata === read_data_before, "a_rdata_steady", "rp_rdata changed while rp_ack was high");
      if (!reg_rst_n && register_low_edges >= 2)
        check(!rp_ack, "a_no_ack_in_reg_reset", "rp_ack high during the register reset");
    end
    ack_before = rp_ack;
    read_data_before = rp_rdata;
  end

  // Four-phase master. A register reset abandons the access.
  initial begin : register_master
    forever begin
      int waited;
      wait (register_pending);
      register_completed = 0;
      register_result = '0;
      @(negedge reg_clk);
      rp_we = register_write;
      rp_addr = register_address;
      rp_wdata = register_data;
      rp_req = 1;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (!reg_rst_n)
          break;
        if (rp_ack) begin
          register_completed = 1;
          register_result = rp_rdata;
          break;
        end
        waited++;
        if (waited > register_timeout) begin
          fail("a_register_answer", $sformatf("no rp_ack for address %03h", register_address));
          break;
        end
      end
      rp_req = 0;
      rp_we = traffic.percent(50);
      rp_addr = 16'(traffic.next());
      rp_wdata = 32'(traffic.next());
      waited = 0;
      while (register_completed && rp_ack && reg_rst_n) begin
        @(negedge reg_clk);
        waited++;
        if (waited > register_timeout) begin
          fail("a_ack_held_until_req_falls", "rp_ack stayed high after rp_req fell");
          break;
        end
      end
      register_pending = 0;
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed);
    while (register_busy)
      @(negedge reg_clk);
    register_busy = 1;
    register_write = write;
    register_address = address;
    register_data = data;
    register_pending = 1;
    wait (!register_pending);
    read_data = register_result;
    completed = register_completed;
    register_busy = 0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    register_access(1, address, data, unused, completed);
    if (completed)
      model.register_write(address, data);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    register_access(0, address, 32'h0, data, completed);
  endtask

  task automatic expect_register(input logic [15:0] address, input string name);
    logic [31:0] data;
    logic [31:0] expected;
    read_register(address, data);
    if (model.register_read(address, expected))
      check(data === expected, "a_register_value", $sformatf("%s read %08h, expected %08h", name, data, expected));
  endtask

  task automatic expect_value(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, "a_register_value", $sformatf("%s read %08h, expected %08h", name, data, expected));
  endtask

  task automatic expect_phase(input int phase, input string when);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    check(data[2:0] == 3'(phase), "a_status_phase", $sformatf("STATUS phase %0d %s, expected %0d", data[2:0], when, phase));
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic wait_ticks(input int count);
    repeat (count) @(tick);
  endtask

  task automatic release_register_reset();
    @(negedge reg_clk);
    #0.7;
    reg_rst_n = 1;
  endtask

  task automatic wait_for_load(input string when);
    `TB_WAIT(model.phase == PHASE_LOAD, CLEAR_CYCLES + 400, {"load phase ", when})
  endtask

  task automatic power_up();
    rst_n = 0;
    reg_rst_n = 0;
    wait_ticks(10);
    #(0.3 * period_ns);
    rst_n = 1;
    release_register_reset();
    wait_for_load("after power-up");
  endtask

  task automatic set_faces(input int face[6]);
    for (int index = 0; index < 6; index++)
      write_register(ADDR_FACE + 16'(4 * index), 32'(face[index]));
  endtask

  function automatic void queue_positions(input logic [PW_W-1:0] words[$], input longint not_before = 0);
    foreach (words[index]) begin
      position_item_t item;
      item.data = words[index];
      item.not_before = not_before;
      position_queue.push_back(item);
    end
  endfunction

  function automatic void queue_arrivals(input logic [TERM_W-1:0] words[$], input longint not_before = 0,
                                         input int spacing = 0);
    foreach (words[index]) begin
      arrival_item_t item;
      item.data = words[index];
      item.not_before = not_before + longint'(index) * spacing;
      arrival_queue.push_back(item);
    end
  endfunction

  function automatic void all_positions(output logic [PW_W-1:0] words[$], input bit scratch = 0);
    words.delete();
    foreach (scene.used[index])
      words.push_back(scratch ? scene.scratch_word(scene.used[index]) : scene.position_word(scene.used[index]));
  endfunction

  // Returns the cycles from the first write offered to the last one accepted.
  task automatic write_positions(input logic [PW_W-1:0] words[$], output int load_cycles);
    first_offer_edge = -1;
    queue_positions(words);
    `TB_WAIT(position_queue.size() == 0 && !pw_valid, 8 * words.size() + 2 * CLEAR_CYCLES + 400, "position writes accepted")
    load_cycles = int'(last_position_edge - first_offer_edge + 1);
  endtask

  task automatic write_all_positions(input bit scratch = 0);
    logic [PW_W-1:0] words[$];
    int              load_cycles;
    all_positions(words, scratch);
    write_positions(words, load_cycles);
  endtask

  task automatic request_start();
    start_request = cycle + 2;
    `TB_WAIT(start_issued == start_request, 4, "start pulse")
  endtask

  task automatic wait_done(input int finished, input int limit = 20000);
    `TB_WAIT(scans_finished > finished, limit, "done after start")
  endtask

  task automatic run_scan(input int limit = 20000);
    int finished;
    finished = scans_finished;
    request_start();
    wait_done(finished, limit);
  endtask

  task automatic wait_arrivals_accepted(input int limit);
    `TB_WAIT(arrival_queue.size() == 0 && !arr_valid, limit, "arrivals accepted")
  endtask

  // Polls the counters until every accepted arrival is stored or dropped,
  // and fails once they stop moving for the given number of cycles.
  task automatic wait_arrivals_stored(input int stall_cycles = 4000);
    logic [31:0] arrived;
    logic [31:0] missed;
    logic [31:0] last_total;
    longint      deadline;
    deadline = cycle + stall_cycles;
    last_total = '0;
    forever begin
      read_register(ADDR_ARRIVED_COUNT, arrived);
      read_register(ADDR_MISS_COUNT, missed);
      if (arrived == model.arrived_count && missed == model.miss_count)
        break;
      if (arrived + missed != last_total) begin
        last_total = arrived + missed;
        deadline = cycle + stall_cycles;
      end
      if (arrived > model.arrived_count || missed > model.miss_count || cycle > deadline) begin
        fail("a_arrivals_stored", $sformatf("ARRIVED_COUNT %0d MISS_COUNT %0d, model %0d and %0d",
                                            arrived, missed, model.arrived_count, model.miss_count));
        break;
      end
    end
  endtask

  task automatic settle_departures(input int limit = 40000);
    int lost;
    `TB_WAIT(model.phase != PHASE_MIGRATE && !departure_hold
             && (model.pending_total == 0 || departure_idle >= 128 && cycle >= done_edge + 128),
             limit, "departing buffers drained")
    lost = model.settle();
    report_model("a_no_term_lost");
  endtask

  task automatic check_lanes();
    int          observed[LANES_TOTAL];
    logic [31:0] value;
    for (int lane = 0; lane < LANES_TOTAL; lane++) begin
      read_register(ADDR_LANE_COUNT + 16'(4 * lane), value);
      observed[lane] = int'(value);
    end
    void'(model.check_lane_counts(observed));
    report_model("a_lane_count");
  endtask

  task automatic check_counters();
    expect_register(ADDR_ARRIVED_COUNT, "ARRIVED_COUNT");
    expect_register(ADDR_MISS_COUNT, "MISS_COUNT");
    expect_register(ADDR_DEPARTED_COUNT, "DEPARTED_COUNT");
    expect_register(ADDR_STEP_COUNT, "STEP_COUNT");
    expect_register(ADDR_ERROR, "ERROR");
    expect_register(ADDR_EPOCH, "EPOCH");
  endtask

  // The bench counts the edge at which done rises, the register does not.
  task automatic check_migrate_register();
    logic [31:0] value;
    read_register(ADDR_MIGRATE_CYCLES, value);
    check(int'(value) == migrate_cycles - 1, "a_migrate_cycles_register",
          $sformatf("MIGRATE_CYCLES %0d, measured %0d edges from start to done", value, migrate_cycles));
  endtask

  function automatic logic [TERM_W-1:0] term_of(input int first, input int second, input int third = -1);
    int slots[$];
    slots.push_back(first);
    slots.push_back(second);
    if (third >= 0)
      slots.push_back(third);
    return scene.term_from_slots(slots, scene.type_for(slots.size()));
  endfunction

  // Terms of every lane, in the order that the rotation stores them.
  function automatic void interleave(input logic [TERM_W-1:0] lane_words[QUEUE_ARRAY][$],
                                     output logic [TERM_W-1:0] words[$]);
    int depth;
    words.delete();
    depth = 0;
    foreach (lane_words[lane])
      if (lane_words[lane].size() > depth)
        depth = lane_words[lane].size();
    for (int index = 0; index < depth; index++)
      for (int lane = 0; lane < LANES_TOTAL; lane++)
        if (index < lane_words[lane].size())
          words.push_back(lane_words[lane][index]);
  endfunction

  // With 40 per mille departing by construction, about 5% of the terms
  // depart: the rest come from terms on a face or reaching out of the box.
  function automatic logic [TERM_W-1:0] workload_term(input int atoms, input int depart_per_mille);
    int draw;
    draw = random.range(0, 999);
    if (draw < depart_per_mille)
      return scene.depart_term(atoms, random.range(0, LINKS - 1));
    if (draw < depart_per_mille + 20)
      return scene.edge_term(atoms);
    if (draw < depart_per_mille + 30)
      return scene.mixed_term(atoms);
    return scene.keep_term(atoms);
  endfunction

  // Bonds on the boundary pairs, if any, lead every lane.
  function automatic void workload_lanes(input int per_lane, input int depart_per_mille,
                                         output logic [TERM_W-1:0] words[$]);
    logic [TERM_W-1:0] lane_words[QUEUE_ARRAY][$];
    for (int lane = 0; lane < LANES_TOTAL; lane++) begin
      int atoms[$];
      for (int pair = 0; pair < boundary_pairs.size() / 2; pair++)
        lane_words[lane].push_back(term_of(boundary_pairs[2 * pair], boundary_pairs[2 * pair + 1]));
      scene.lane_mix(per_lane - lane_words[lane].size(), atoms);
      foreach (atoms[index])
        lane_words[lane].push_back(workload_term(atoms[index], depart_per_mille));
    end
    interleave(lane_words, words);
  endfunction

  task automatic load_terms(input logic [TERM_W-1:0] words[$], input int spacing = 0);
    queue_arrivals(words, cycle, spacing);
    wait_arrivals_accepted(words.size() * (12 + spacing) + 2000);
    wait_arrivals_stored();
  endtask

  // Positions, an empty scan and a load of terms: the start of most runs.
  task automatic prepare_node(input int per_lane, input int depart_per_mille, input bit scratch);
    logic [TERM_W-1:0] words[$];
    set_faces(scene.face);
    write_all_positions(scratch);
    run_scan();
    workload_lanes(per_lane, depart_per_mille, words);
    load_terms(words);
    check_lanes();
  endtask

  function automatic void print_lane_atoms(input int cycles);
    int largest;
    largest = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      string line;
      line = $sformatf("slice %0d atoms:", slice);
      for (int lane = slice * LANES; lane < (slice + 1) * LANES; lane++) begin
        line = {line, $sformatf(" %4d", model.lane_atoms[lane])};
        if (model.lane_atoms[lane] > largest)
          largest = model.lane_atoms[lane];
      end
      $display("%s", line);
    end
    $display("largest lane %0d atoms, migrate_cycles %0d, at most %0d cycles of stall or latency",
             largest, cycles, cycles - largest);
  endfunction

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    logic [PW_W-1:0]   words[$];
    logic [TERM_W-1:0] further[$];
    int                load_cycles;
    int                per_lane;
    int                finished;
    if (!$value$plusargs("per_lane=%d", per_lane))
      per_lane = TERM_DEPTH;
    scene.build(4, 6);
    power_up();
    multicast_load = 60;
    prepare_node(per_lane, 40, 1);

    // next step with the real positions
    all_positions(words);
    write_positions(words, load_cycles);
    expect_register(ADDR_EPOCH, "EPOCH");

    // arrivals wait for credits from the scan
    for (int index = 0; index < 120; index++)
      further.push_back(random.percent(80) ? scene.keep_term(random.range(2, 4))
                                          : scene.depart_term(random.range(2, 4), random.range(0, LINKS - 1)));
    finished = scans_finished;
    request_start();
    queue_arrivals(further, start_edge + 1);
    wait_done(finished);
    $display("scan of %0d terms: %0d depart", model.scan_terms, model.scan_departures);
    print_lane_atoms(migrate_cycles);
    check(model.scan_departures > 0, "a_workload_shape", "no term departs");
    check_migrate_register();

    settle_departures();
    wait_arrivals_accepted(4000);
    wait_arrivals_stored();
    check_lanes();
    check_counters();
    expect_phase(PHASE_ARRIVE, "after the scan");
    figure("migrate_cycles", migrate_cycles);
    figure("load_cycles", load_cycles);
    figure("last_arrival_cycle", last_arrival_edge - start_edge);
  endtask

  // ===========================================================================
  // Test: loopback
  // ===========================================================================

  task automatic test_loopback();
    logic [PW_W-1:0] words[$];
    int              load_cycles;
    int              per_lane;
    int              looped;
    int              wide[6];
    longint          stored_edge;
    logic [31:0]     arrived;
    int              finished;
    longint          last_arrival;
    if (!$value$plusargs("per_lane=%d", per_lane))
      per_lane = 64;
    scene.build(4, 6);
    scene.build_boundary(boundary_pairs);
    power_up();
    prepare_node(per_lane, 40, 1);

    all_positions(words);
    write_positions(words, load_cycles);

    // departures return as arrivals through an eight-word queue
    loopback = 1;
    loopback_depth = 8;
    looped = departures_seen;
    finished = scans_finished;
    request_start();

    // faces moved outwards take effect at the next start
    wide = '{COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX};
    set_faces(wide);
    wait_done(finished);
    settle_departures();
    wait_arrivals_accepted(20000);
    looped = departures_seen - looped;

    // ARRIVED_COUNT is polled to bound the time of the last store
    forever begin
      read_register(ADDR_ARRIVED_COUNT, arrived);
      if (arrived >= model.arrived_count || cycle > last_arrival_edge + 4000)
        break;
    end
    stored_edge = cycle;
    last_arrival = last_arrival_edge - start_edge;
    loopback = 0;
    wait_arrivals_stored();
    check_lanes();
    $display("looped %0d terms in a scan of %0d cycles; last accepted %0d cycles after start, all stored by %0d cycles",
             looped, migrate_cycles, last_arrival, stored_edge - start_edge);
    check(looped == model.scan_departures, "a_loopback", "not every departure came back");

    // every returned term is kept with the wider faces
    run_scan();
    check(model.scan_departures == 0, "a_loopback_kept", $sformatf("%0d terms depart after the faces moved", model.scan_departures));
    settle_departures();
    check_lanes();
    check_counters();
    figure("load_cycles", load_cycles);
    figure("last_arrival_cycle", last_arrival);
  endtask

  // ===========================================================================
  // Test: core_reset
  // ===========================================================================

  // rst_n falls at the given fraction of a clk cycle after a rising edge.
  // A hold of four cycles is timed exactly, the shortest reset allowed, so
  // that rst_n is low at four rising edges.
  task automatic core_reset_at(input real fraction, input int hold_cycles);
    int resets;
    resets = resets_seen;
    multicast_load = 100;
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 0;
    $display("cycle %0d rst_n falls %.3f ns after a rising clk edge", cycle, fraction * period_ns);
    if (hold_cycles == 4)
      #(4.0 * period_ns);
    else begin
      wait_ticks(hold_cycles);
      @(posedge clk);
      #(0.45 * period_ns);
    end
    check(resets_seen == resets + 1, "a_no_transfer_in_reset", "ports did not close");
    rst_n = 1;
    multicast_load = 60;
  endtask

  // Keeps the word on each port, as a master would, and drops the rest.
  function automatic void trim_queues();
    while (arrival_queue.size() > (arr_valid ? 1 : 0))
      void'(arrival_queue.pop_back());
    while (position_queue.size() > (pw_valid ? 1 : 0))
      void'(position_queue.pop_back());
  endfunction

  task automatic depart_load(input int per_lane);
    logic [TERM_W-1:0] words[$];
    for (int index = 0; index < per_lane * LANES_TOTAL; index++)
      words.push_back(scene.depart_term(random.range(2, 4), index % LINKS));
    load_terms(words);
  endtask

  task automatic test_core_reset();
    logic [PW_W-1:0]   words[$];
    logic [TERM_W-1:0] terms[$];
    logic [31:0]       value;
    int                accepted;
    int                seen;
    int                crowded[QUEUE_ARRAY][$];
    int                directions[LINKS][3];
    scene.build(4, 6, 64);
    for (int link = 0; link < LINKS; link++)
      scene.reserve_bank(1, 0, crowded[link]);
    power_up();
    multicast_load = 60;
    set_faces(scene.face);

    // 1: load phase with position writes flowing
    all_positions(words);
    queue_positions(words);
    for (int index = 0; index < 4; index++)
      terms.push_back(scene.keep_term(3));
    queue_arrivals(terms);
    `TB_WAIT(positions_accepted >= 150, 4000, "position writes before reset 1")
    core_reset_at(0.15, 10);
    fork
      begin
        logic [31:0] epoch_value;
        read_register(ADDR_EPOCH, epoch_value);
        check(epoch_value == 32'h1, "a_register_after_reset", $sformatf("EPOCH read %08h in the first access after reset", epoch_value));
      end
    join_none
    trim_queues();
    wait_for_load("after reset 1");
    expect_register(ADDR_ID, "ID");
    set_faces(scene.face);

    // 2: arrive phase with arrivals flowing, and the next step's first write offered
    write_all_positions();
    run_scan();
    terms.delete();
    for (int index = 0; index < 300; index++)
      terms.push_back(scene.keep_term(random.range(2, 4)));
    accepted = arrivals_accepted;
    queue_arrivals(terms);
    `TB_WAIT(arrivals_accepted >= accepted + 40, 4000, "arrivals before reset 2")
    words.delete();
    words.push_back(scene.position_word(0));
    queue_positions(words, cycle + 2);
    core_reset_at(0.40, 10);
    trim_queues();
    wait_for_load("after reset 2");
    set_faces(scene.face);

    // 3: scan with arrivals and a refused position write. Every atom of the
    // scan is in position bank 0, so the lanes of a slice share one bank and
    // keep fetched terms waiting. The reset is the shortest allowed and comes
    // while the lanes hold the most of them, so stale ones would outlast it.
    directions = '{'{-1, 0, 0}, '{1, 0, 0}, '{0, -1, 0}, '{0, 1, 0}, '{0, 0, -1}, '{0, 0, 1}};
    for (int link = 0; link < LINKS; link++)
      scene.move(crowded[link], directions[link][0], directions[link][1], directions[link][2]);
    write_all_positions();
    run_scan();
    terms.delete();
    for (int index = 0; index < 8 * LANES_TOTAL; index++)
      terms.push_back(scene.pool_term(crowded[index % LINKS], 4));
    load_terms(terms);
    request_start();
    terms.delete();
    for (int index = 0; index < 60; index++)
      terms.push_back(scene.keep_term(random.range(2, 4)));
    queue_arrivals(terms);
    words.delete();
    words.push_back(scene.position_word(1));
    queue_positions(words);
    `TB_WAIT(cycle >= start_edge + 19, 40, "reset 3 in the scan")
    core_reset_at(0.65, 4);
    trim_queues();
    wait_for_load("after reset 3");
    set_faces(scene.face);

    // 4: departing buffers draining under back-pressure after done
    write_all_positions();
    run_scan();
    depart_load(10);
    departure_hold = 1;
    run_scan();
    departure_hold = 0;
    departure_stall = 40;
    seen = departures_seen;
    terms.delete();
    for (int index = 0; index < 60; index++)
      terms.push_back(scene.keep_term(random.range(2, 4)));
    queue_arrivals(terms);
    `TB_WAIT(departures_seen >= seen + 8, 4000, "departures before reset 4")
    words.delete();
    words.push_back(scene.position_word(2));
    queue_positions(words);
    core_reset_at(0.90, 8);
    trim_queues();
    departure_stall = 0;

    // a read acknowledged before a reset returns its data, a later one the reset value
    for (int delay = 0; delay <= 10; delay++) begin
      logic [31:0] sweep_value;
      bit          sweep_done;
      wait_ticks(40);
      write_register(ADDR_FACE, 32'h001A_BCDE);
      fork
        register_access(0, ADDR_FACE, 32'h0, sweep_value, sweep_done);
      join_none
      @(posedge rp_req);
      #(real'(delay));
      clear_of_clock_edge();
      rst_n = 0;
      wait_ticks(12);
      @(posedge clk);
      #(0.45 * period_ns);
      rst_n = 1;
      wait (!register_busy);
      check(sweep_done && (sweep_value == 32'hFFFA_BCDE || sweep_value == 32'h0), "a_read_across_reset",
            $sformatf("FACE_X_LO read %08h with rst_n %0d ns after rp_req", sweep_value, delay));
      $display("rst_n %2d ns after rp_req: FACE_X_LO read %08h (%0s)", delay, sweep_value,
               sweep_value == 32'h0 ? "reset value" : "value before reset");
    end

    // a start during the clear is ignored
    wait_ticks(20);
    request_start();
    wait_for_load("after the sweep");
    expect_register(ADDR_ERROR, "ERROR");
    expect_register(ADDR_STEP_COUNT, "STEP_COUNT");
    expect_register(ADDR_FACE, "FACE_X_LO");

    // the unit works normally afterwards
    set_faces(scene.face);
    write_all_positions();
    run_scan();
    depart_load(4);
    run_scan();
    settle_departures();
    check_lanes();
    check_counters();
  endtask

  // ===========================================================================
  // Test: reg_reset
  // ===========================================================================

  task automatic test_reg_reset();
    logic [TERM_W-1:0] terms[$];
    int                finished;
    scene.build(4, 6, 64);
    power_up();
    multicast_load = 60;
    prepare_node(20, 200, 0);
    departure_stall = 30;
    for (int index = 0; index < 150; index++)
      terms.push_back(scene.keep_term(random.range(2, 4)));
    finished = scans_finished;
    request_start();
    queue_arrivals(terms, cycle, 8);

    // register resets against a write in flight, while the core runs on
    for (int attempt = 0; attempt < 6; attempt++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [31:0] unused;
      bit          completed;
      old_value = 32'(model.face_register[FACE_Z_HI]);
      new_value = 32'(sign_extend(32'(random.range(0, (1 << COORD_W) - 1)), COORD_W));
      fork
        register_access(1, ADDR_FACE + 16'(4 * FACE_Z_HI), new_value, unused, completed);
      join_none
      @(posedge rp_req);
      #(0.2 + 1.3 * real'(attempt));
      reg_rst_n = 0;
      repeat (5) @(posedge reg_clk);
      release_register_reset();
      wait (!register_busy);
      read_register(ADDR_FACE + 16'(4 * FACE_Z_HI), value);
      check(value == old_value || value == new_value, "a_write_old_or_new",
            $sformatf("FACE_Z_HI read %08h, written %08h over %08h", value, new_value, old_value));
      $display("reg_rst_n %.1f ns after rp_req: FACE_Z_HI holds the %s value", 0.2 + 1.3 * real'(attempt),
               value == new_value ? "new" : "old");
      model.register_write(ADDR_FACE + 16'(4 * FACE_Z_HI), value);
      for (int face = FACE_X_LO; face < FACE_Z_HI; face++)
        expect_register(ADDR_FACE + 16'(4 * face), "FACE");
      expect_register(ADDR_EPOCH, "EPOCH");
    end

    wait_done(finished);
    departure_stall = 0;
    settle_departures();
    wait_arrivals_accepted(8000);
    wait_arrivals_stored();
    check_lanes();
    check_counters();

    // the faces written around the resets drive the next scan
    run_scan();
    settle_departures();
    check_lanes();
    check_counters();
  endtask

  // ===========================================================================
  // Test: full_node
  // ===========================================================================

  task automatic test_full_node();
    logic [TERM_W-1:0] lane_words[QUEUE_ARRAY][$];
    logic [TERM_W-1:0] words[$];
    logic [TERM_W-1:0] queued[$];
    logic [PW_W-1:0]   positions[$];
    int                mover_second[$];
    int                mover_third[$];
    int                mover_fill[QUEUE_ARRAY][$];
    int                own_atoms[QUEUE_ARRAY][$];
    int                mover_late[$];
    int                directions[LINKS][3];
    int                accepted;
    int                load_cycles;
    longint            offered;
    scene.build(4, 6, 128);
    scene.reserve(8, mover_second);
    scene.reserve(8, mover_third);
    for (int lane = 0; lane < LANES; lane++)
      for (int link = 0; link < LINKS; link++)
        scene.reserve_bank(2, POS_BANKS - 1 - lane, mover_fill[lane * LINKS + link]);
    for (int lane = 0; lane < LANES; lane++)
      scene.reserve_bank(4, POS_BANKS - 1 - lane, own_atoms[lane]);
    scene.reserve_bank(2, POS_BANKS - 1 - (LANES - 1), mover_late);
    power_up();
    multicast_load = 60;
    set_faces(scene.face);
    write_all_positions(1);
    run_scan();

    // Departures in lanes 2 and 20 first, then lane 19, then lane 5, and at
    // last 14 bonds a link from every lane of slice 0. Each of these lanes
    // reads its last bonds from a bank of its own, so they decide faster than
    // the departing buffer takes words. The kept terms are bonds, which
    // halves the time to fill the node.
    //
    // The lanes of slices 0 and 6 also read their first 120 terms from their
    // own banks. Lanes 2 and 20 then keep a bond every two cycles, and the pop
    // and the write-back of each fill the term bank port, so the arrivals for
    // their first free entries make the kept bonds wait. Their later
    // departures, every sixth term from 18 on, are decided while kept bonds
    // ahead of them still wait.
    for (int lane = 0; lane < LANES_TOTAL; lane++)
      for (int index = 0; index < TERM_DEPTH; index++) begin
        int atoms;
        atoms = random.range(2, 4);
        if (lane == 2 && index < 14 || lane == 20 && index < 6)
          lane_words[lane].push_back(scene.depart_term(atoms, random.range(0, LINKS - 1)));
        else if ((lane == 2 && index < 54 || lane == 20 && index < 42) && index >= 18 && index % 6 == 0)
          lane_words[lane].push_back(scene.pool_term(mover_late, 2));
        else if (lane == 19 && index >= 100 && index < 111)
          lane_words[lane].push_back(scene.pool_term(mover_second, atoms));
        else if (lane == 5 && index >= 200 && index < 205)
          lane_words[lane].push_back(scene.pool_term(mover_third, atoms));
        else if (lane < LANES && index >= 120 && index < 120 + 2 * REGION_DEPTH)
          lane_words[lane].push_back(scene.pool_term(mover_fill[lane * LINKS + (index + lane) % LINKS], 2));
        else if ((lane < LANES || lane / LANES == 6) && index < 120)
          lane_words[lane].push_back(scene.pool_term(own_atoms[lane % LANES], 2));
        else
          lane_words[lane].push_back(scene.keep_term(2));
      end
    interleave(lane_words, words);
    load_terms(words);
    check_lanes();

    // arrivals queued on a full node: 30 departures and 40 arrivals
    for (int index = 0; index < 40; index++)
      queued.push_back(scene.keep_term(random.range(2, 4)));
    accepted = arrivals_accepted;
    queue_arrivals(queued);
    wait_ticks(200);
    check(arrivals_accepted == accepted, "a_full_node_refuses", "arrival accepted by a full node");
    scene.move(mover_late, 0, 1, 0);
    all_positions(positions);
    write_positions(positions, load_cycles);
    run_scan();
    check(model.scan_departures == 30, "a_full_node_shape", $sformatf("%0d departures, 30 planned", model.scan_departures));
    settle_departures();
    `TB_WAIT(arrivals_accepted == accepted + 30, 4000, "arrivals on freed entries")
    wait_ticks(100);
    check(arrivals_accepted == accepted + 30, "a_arrival_credit", "more arrivals accepted than entries freed");
    wait_arrivals_stored();
    check_lanes();

    // the ten held arrivals are stored after the next start
    scene.move(mover_second, 0, 1, 0);
    all_positions(positions);
    write_positions(positions, load_cycles);
    run_scan();
    check(model.scan_departures == 11, "a_full_node_shape", $sformatf("%0d departures, 11 planned", model.scan_departures));
    settle_departures();
    `TB_WAIT(arrivals_accepted == accepted + 40, 4000, "held arrivals after the next start")
    wait_arrivals_stored();
    check_lanes();

    // two arrivals back to back with one entry free
    queued.delete();
    queued.push_back(scene.keep_term(2));
    queued.push_back(scene.keep_term(3));
    accepted = arrivals_accepted;
    queue_arrivals(queued);
    wait_ticks(300);
    check(arrivals_accepted == accepted + 1, "a_arrival_credit",
          $sformatf("%0d of two arrivals accepted with one entry free", arrivals_accepted - accepted));
    wait_arrivals_stored();

    // the next step's first write is not held by the waiting arrival
    scene.move(mover_third, 0, 0, -1);
    all_positions(positions);
    offered = cycle;
    queue_positions(positions);
    `TB_WAIT(positions_accepted > 0 && last_position_edge > offered, 600, "first position write with an arrival waiting")
    `TB_WAIT(position_queue.size() == 0 && !pw_valid, 12000, "position writes accepted")
    check(arrivals_accepted == accepted + 1, "a_arrival_credit", "arrival accepted without a free entry");
    run_scan();
    settle_departures();
    `TB_WAIT(arrivals_accepted == accepted + 2, 4000, "waiting arrival after departures")
    wait_arrivals_stored();
    check_lanes();
    check(model.scan_departures == 5, "a_full_node_shape", $sformatf("%0d departures, 5 planned", model.scan_departures));

    // Every link region of slice 0 gets exactly 42 words while dep_ready is
    // low, so none of them may be kept. Only the moved atoms are written.
    directions = '{'{-1, -1, 1}, '{1, 1, -1}, '{0, -1, 1}, '{0, 1, -1}, '{0, 0, -1}, '{0, 0, 1}};
    positions.delete();
    for (int group = 0; group < LANES * LINKS; group++) begin
      int link;
      link = group % LINKS;
      scene.move(mover_fill[group], directions[link][0], directions[link][1], directions[link][2]);
      foreach (mover_fill[group][index])
        positions.push_back(scene.position_word(mover_fill[group][index]));
    end
    write_positions(positions, load_cycles);
    departure_hold = 1;
    run_scan();
    check(model.scan_departures == LINKS * REGION_DEPTH, "a_full_node_shape",
          $sformatf("%0d departures, %0d planned", model.scan_departures, LINKS * REGION_DEPTH));
    wait_ticks(100);
    departure_hold = 0;
    settle_departures();
    check_lanes();
    check_migrate_register();
    check_counters();
    check(model.held_terms() + departures_seen == arrivals_accepted - arrivals_dropped, "a_term_balance",
          $sformatf("held %0d + departed %0d != loaded %0d + arrived %0d", model.held_terms(), departures_seen,
                    NODE_TERMS, arrivals_accepted - arrivals_dropped - NODE_TERMS));
    $display("terms held %0d, departed %0d, arrived after the load %0d", model.held_terms(), departures_seen,
             arrivals_accepted - NODE_TERMS);
  endtask

  // ===========================================================================
  // Test: hash_edges
  // ===========================================================================

  task automatic test_hash_edges();
    logic [PW_W-1:0]   words[$];
    logic [TERM_W-1:0] terms[$];
    int                atoms[$];
    int                target;
    int                repeated;
    int                moved;
    int                partner;
    int                floor_partner;
    int                load_cycles;
    scene.build(4, 6, 64);
    power_up();
    multicast_load = 50;
    set_faces(scene.face);
    scene.pick(scene.group[INSIDE], 18, atoms);
    target = atoms[11];
    for (int index = 0; index < 12; index++)
      words.push_back(scene.position_word(atoms[index]));

    // last write, start and an arrival naming that atom on consecutive edges
    chain_word = term_of(target, atoms[0]);
    chain_arrival = 1;
    chain_start = 1;
    write_positions(words, load_cycles);
    `TB_WAIT(scans_finished == 1, 2000, "done after the chained start")
    wait_arrivals_accepted(2000);
    check(last_arrival_edge > start_edge, "a_no_arrival_in_load", "chained arrival accepted before the scan");
    wait_arrivals_stored();
    expect_value(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT after the chained arrival");

    // arrivals 1 to 8 cycles before the next step's first write, and in its cycle
    for (int gap = 8; gap >= 0; gap--) begin
      longint offer;
      int     accepted_before;
      terms.delete();
      terms.push_back(term_of(atoms[gap], target, atoms[gap + 1]));
      offer = cycle + 4;
      accepted_before = arrivals_accepted;
      queue_arrivals(terms, offer);
      queue_positions(words, offer + gap);
      `TB_WAIT(position_queue.size() == 0 && !pw_valid, 8000, "step writes")
      if (gap > 0)
        check(arrivals_accepted == accepted_before + 1 && last_arrival_edge == offer, "a_arrival_before_write",
              $sformatf("arrival offered %0d cycles before the write not taken at once", gap));
      else
        $display("arrival offered with the first write: %s", arrivals_accepted > accepted_before ? "accepted before the drain" : "refused");
      run_scan();
      wait_arrivals_accepted(2000);
    end
    wait_arrivals_stored();
    expect_value(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT");

    // arrivals offered without a break across the first write
    terms.delete();
    for (int index = 0; index < 12; index++)
      terms.push_back(term_of(atoms[index], target));
    queue_arrivals(terms);
    queue_positions(words, cycle + 3);
    `TB_WAIT(position_queue.size() == 0 && !pw_valid, 8000, "step writes")
    run_scan();
    wait_arrivals_accepted(4000);
    wait_arrivals_stored();
    expect_value(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT");

    // two writes of one global ID, and two writes of one slot, in one step
    repeated = atoms[12];
    moved = atoms[13];
    partner = atoms[14];
    floor_partner = atoms[15];
    words.push_back(scene.custom_word(atoms[16], scene.gid[repeated], scene.face[FACE_X_LO] + 1, 0, 0));
    words.push_back(scene.custom_word(atoms[17], scene.gid[repeated], COORD_MAX, 0, 0));
    words.push_back(scene.custom_word(partner, scene.gid[partner], scene.face[FACE_X_HI] - 1, 0, 0));
    words.push_back(scene.custom_word(moved, scene.gid[moved], 0, scene.face[FACE_Y_LO] + 1, 0));
    words.push_back(scene.custom_word(moved, scene.gid[moved], 0, scene.face[FACE_Y_LO] - 1000, 0));
    words.push_back(scene.custom_word(floor_partner, scene.gid[floor_partner], 0, scene.face[FACE_Y_LO], 0));
    write_positions(words, load_cycles);
    run_scan();
    terms.delete();
    terms.push_back(term_of(repeated, partner));
    terms.push_back(term_of(moved, floor_partner));
    queue_arrivals(terms);
    wait_arrivals_accepted(2000);
    wait_arrivals_stored();
    run_scan();
    check(model.scan_departures == 2, "a_later_write_used", $sformatf("%0d departures, 2 expected", model.scan_departures));
    settle_departures();
    check_lanes();
    check_counters();
  endtask

  // ===========================================================================
  // Test: epoch_wrap
  // ===========================================================================

  task automatic test_epoch_wrap();
    logic [PW_W-1:0]   common[$];
    logic [PW_W-1:0]   words[$];
    logic [TERM_W-1:0] terms[$];
    int                atoms[$];
    int                old_atom;
    int                wrap_atom;
    int                partner;
    int                second_slot;
    int                load_cycles;
    scene.build(4, 6, 64);
    power_up();
    multicast_load = 40;
    set_faces(scene.face);
    expect_value(ADDR_EPOCH, 32'h1, "EPOCH after reset");

    scene.pick(scene.group[INSIDE], 13, atoms);
    old_atom = atoms[10];
    wrap_atom = atoms[11];
    second_slot = atoms[12];
    partner = atoms[9];
    for (int index = 0; index < 9; index++)
      common.push_back(scene.position_word(atoms[index]));

    // epoch 1: the old atom is written
    words = common;
    words.push_back(scene.position_word(old_atom));
    write_positions(words, load_cycles);
    run_scan();
    terms.push_back(term_of(old_atom, atoms[0]));
    queue_arrivals(terms);
    wait_arrivals_accepted(2000);
    wait_arrivals_stored();

    // preset, then the step before the wrap writes the wrap atom only
    write_register(ADDR_EPOCH, 32'd1022);
    expect_value(ADDR_EPOCH, 32'd1022, "EPOCH after preset");
    words = common;
    words.push_back(scene.custom_word(wrap_atom, scene.gid[wrap_atom], scene.face[FACE_X_LO] + 1, 0, 0));
    write_positions(words, load_cycles);
    expect_value(ADDR_EPOCH, 32'd1023, "EPOCH before the wrap");
    run_scan();
    terms.delete();
    terms.push_back(term_of(wrap_atom, atoms[1]));
    queue_arrivals(terms);
    wait_arrivals_accepted(2000);
    wait_arrivals_stored();
    expect_value(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT before the wrap");

    // the wrap clears the table before the first write is taken
    fork
      begin
        wait_ticks(200);
        expect_phase(PHASE_CLEAR, "during the wrap clear");
      end
    join_none
    write_positions(common, load_cycles);
    check(load_cycles >= CLEAR_CYCLES, "a_wrap_clear", $sformatf("first write of the wrap step taken after %0d cycles", load_cycles));
    $display("wrap step: first write taken %0d cycles after it was offered", load_cycles - common.size() + 1);
    expect_value(ADDR_EPOCH, 32'h1, "EPOCH after the wrap");
    run_scan();
    terms.delete();
    terms.push_back(term_of(old_atom, atoms[2]));
    queue_arrivals(terms);
    wait_arrivals_accepted(2000);
    wait_arrivals_stored();
    expect_value(ADDR_MISS_COUNT, 32'h1, "MISS_COUNT for the atom of the old epoch 1");
    terms.delete();
    terms.push_back(term_of(wrap_atom, atoms[3]));
    queue_arrivals(terms);
    wait_arrivals_accepted(2000);
    wait_arrivals_stored();
    expect_value(ADDR_MISS_COUNT, 32'h2, "MISS_COUNT for the atom of epoch 1023");
    expect_register(ADDR_ERROR, "ERROR");

    // the wrap atom returns in another slot, beyond the x face
    words = common;
    words.push_back(scene.custom_word(second_slot, scene.gid[wrap_atom], COORD_MAX, 0, 0));
    words.push_back(scene.custom_word(partner, scene.gid[partner], scene.face[FACE_X_HI] - 1, 0, 0));
    write_positions(words, load_cycles);
    expect_value(ADDR_EPOCH, 32'h2, "EPOCH after the wrap step");
    run_scan();
    terms.delete();
    terms.push_back(term_of(wrap_atom, partner));
    queue_arrivals(terms);
    wait_arrivals_accepted(2000);
    wait_arrivals_stored();
    run_scan();
    check(model.scan_departures == 1, "a_new_slot_found", $sformatf("%0d departures, 1 expected", model.scan_departures));
    settle_departures();
    check_lanes();
    check_counters();
  endtask

  // ===========================================================================
  // Test: arbiter
  // ===========================================================================

  // Each lane reads 7 atoms. In the pattern, slice 0 reaches lane A {0,2},
  // lane B {0}, lane C {1} in its third read cycle, and a maximum matching
  // still serves all three lanes in every cycle, so the scan must take
  // exactly as long as the reference, where every lane owns a bank. An
  // arbiter that gives lane A bank 0 there stalls lane B and adds a cycle.
  function automatic void arbiter_terms(input bit pattern, input int first_address, ref int used[$],
                                        output logic [TERM_W-1:0] words[$]);
    int                own_bank[3];
    int                sizes[3][3];
    int                pattern_banks[3][3][4];
    int                next_address[4];
    logic [TERM_W-1:0] lane_words[QUEUE_ARRAY][$];
    own_bank = '{3, 2, 1};
    sizes = '{'{2, 2, 3}, '{3, 2, 2}, '{2, 2, 3}};
    pattern_banks = '{'{'{3, 3, 0, 0}, '{0, 2, 0, 0}, '{2, 2, 2, 0}},
                      '{'{2, 2, 0, 0}, '{3, 3, 0, 0}, '{0, 0, 0, 0}},
                      '{'{0, 0, 0, 0}, '{1, 1, 0, 0}, '{1, 1, 1, 0}}};
    next_address = '{first_address, first_address, first_address, first_address};
    for (int lane = 0; lane < LANES_TOTAL; lane++)
      for (int term = 0; term < 3; term++) begin
        int slots[$];
        int role;
        role = lane % LANES;
        for (int atom = 0; atom < sizes[role][term]; atom++) begin
          int bank;
          bank = pattern && lane < LANES ? pattern_banks[role][term][atom] : own_bank[role];
          slots.push_back(next_address[bank] * POS_BANKS + bank);
          next_address[bank]++;
        end
        foreach (slots[index])
          used.push_back(slots[index]);
        lane_words[lane].push_back(scene.term_from_slots(slots, scene.type_for(slots.size())));
      end
    interleave(lane_words, words);
  endfunction

  // Tie order. In the tie scan lanes A and B of every slice hold bonds whose
  // atoms all lie in bank 0, and lane C holds bonds on bank 1. A and B tie
  // on unread atoms every other cycle, so the ties meet every turn, and bank
  // 0 must still be read in every cycle until both are done. In the
  // reference every lane reads four-atom terms from its own bank, so each
  // lane reads as many atoms in a row as bank 0 does in the tie scan.
  localparam int TIE_TERMS   = 6;
  localparam int TIE_ADDRESS = 200;

  function automatic int tie_slot(input int bank, input int atom);
    return (TIE_ADDRESS + atom) * POS_BANKS + bank;
  endfunction

  function automatic void tie_positions(ref int used[$]);
    for (int bank = 0; bank < POS_BANKS; bank++)
      for (int atom = 0; atom < 4; atom++)
        used.push_back(tie_slot(bank, atom));
  endfunction

  function automatic void tie_terms(input bit contended, output logic [TERM_W-1:0] words[$]);
    int                own_bank[3];
    logic [TERM_W-1:0] lane_words[QUEUE_ARRAY][$];
    own_bank = '{3, 2, 1};
    for (int lane = 0; lane < LANES_TOTAL; lane++)
      for (int index = 0; index < TIE_TERMS; index++) begin
        int slots[$];
        int bank;
        int atoms;
        bank = own_bank[lane % LANES];
        atoms = contended ? 2 : 4;
        if (contended && lane % LANES < LANES - 1)
          bank = 0;
        for (int atom = 0; atom < atoms; atom++)
          slots.push_back(tie_slot(bank, atom));
        lane_words[lane].push_back(scene.term_from_slots(slots, scene.type_for(atoms)));
      end
    interleave(lane_words, words);
  endfunction

  // Each scan starts from empty lanes and ends with its terms departed.
  task automatic tie_scans(input int keep_all[6], input int leave_all[6]);
    logic [TERM_W-1:0] words[$];
    int                cycles[2];
    logic [31:0]       register[2];
    for (int contended = 0; contended < 2; contended++) begin
      tie_terms(contended, words);
      load_terms(words);
      check_lanes();
      set_faces(keep_all);
      run_scan();
      cycles[contended] = migrate_cycles;
      read_register(ADDR_MIGRATE_CYCLES, register[contended]);
      check(int'(register[contended]) == cycles[contended] - 1, "a_migrate_cycles_register",
            $sformatf("MIGRATE_CYCLES %0d, measured %0d edges from start to done",
                      register[contended], cycles[contended]));

      set_faces(leave_all);
      run_scan();
      check(model.scan_departures == TIE_TERMS * LANES_TOTAL, "a_arbiter_setup",
            "not every tie-order term departed");
      settle_departures();
    end
    $display("scan with own banks %0d cycles (register %0d), with lanes A and B tied on bank 0 %0d cycles (register %0d)",
             cycles[0], register[0], cycles[1], register[1]);
    check(cycles[1] == cycles[0], "a_tie_rotation",
          $sformatf("tie scan took %0d cycles, %0d expected", cycles[1], cycles[0]));
    check(register[1] == register[0], "a_tie_rotation", "MIGRATE_CYCLES differs between the scans");
  endtask

  // Departing bursts. Lanes 0, 1 and 2 of every slice read only banks 3, 2
  // and 1, so no lane waits for a position bank, and each link region of a
  // slice receives at most 12 words of a burst.
  localparam int BURST_TERMS   = 24;
  localparam int BURST_ADDRESS = 160;
  localparam int BURST_SLACK   = 4;
  localparam int BURST_INSIDE  = LINKS;

  typedef enum int {
    BURST_ALL_LANES,
    BURST_STAGED_LANES
  } burst_e;

  function automatic string burst_name(input burst_e shape);
    return shape == BURST_ALL_LANES ? "all-lanes" : "staged-lanes";
  endfunction

  // Four addresses of each bank for every link, and four for the inside.
  function automatic int burst_slot(input int group, input int bank, input int atom);
    return (BURST_ADDRESS + 4 * group + atom) * POS_BANKS + bank;
  endfunction

  function automatic void burst_positions(ref int used[$]);
    int directions[LINKS][3];
    int slots[$];
    directions = '{'{-1, -1, 1}, '{1, 1, -1}, '{0, -1, 1}, '{0, 1, -1}, '{0, 0, -1}, '{0, 0, 1}};
    for (int group = 0; group <= BURST_INSIDE; group++) begin
      slots.delete();
      for (int bank = 1; bank < POS_BANKS; bank++)
        for (int atom = 0; atom < 4; atom++)
          slots.push_back(burst_slot(group, bank, atom));
      if (group == BURST_INSIDE)
        scene.scatter(slots);
      else
        scene.move(slots, directions[group][0], directions[group][1], directions[group][2]);
      foreach (slots[index])
        used.push_back(slots[index]);
    end
  endfunction

  // Lanes 0 and 1 hold departing bonds. Lane 2 holds departing dihedrals,
  // or bonds inside the box that stay.
  function automatic void burst_terms(input burst_e shape, output logic [TERM_W-1:0] words[$]);
    int                own_bank[3];
    logic [TERM_W-1:0] lane_words[QUEUE_ARRAY][$];
    own_bank = '{3, 2, 1};
    for (int lane = 0; lane < LANES_TOTAL; lane++)
      for (int index = 0; index < BURST_TERMS; index++) begin
        int slots[$];
        int role;
        int group;
        int atoms;
        role = lane % LANES;
        group = (index + lane) % LINKS;
        atoms = 2;
        if (role == LANES - 1 && shape == BURST_ALL_LANES)
          atoms = 4;
        else if (role == LANES - 1)
          group = BURST_INSIDE;
        for (int atom = 0; atom < atoms; atom++)
          slots.push_back(burst_slot(group, own_bank[role], atom));
        lane_words[lane].push_back(scene.term_from_slots(slots, scene.type_for(atoms)));
      end
    interleave(lane_words, words);
  endfunction

  // The same terms are scanned kept and then departing. The write rates of
  // the departing buffer keep pace with the lanes in both shapes, so only
  // the last words in flight may make the departing scan longer.
  task automatic burst_scan(input burst_e shape, input int keep_all[6]);
    logic [TERM_W-1:0] words[$];
    int                departures;
    int                kept_cycles;
    int                burst_cycles;
    burst_terms(shape, words);
    departures = SLICES * BURST_TERMS * (shape == BURST_ALL_LANES ? LANES : LANES - 1);
    load_terms(words);
    check_lanes();
    set_faces(keep_all);
    run_scan();
    kept_cycles = migrate_cycles;
    set_faces(scene.face);
    run_scan();
    burst_cycles = migrate_cycles;
    $display("%s burst: kept %0d cycles, departing %0d cycles", burst_name(shape), kept_cycles, burst_cycles);
    check(model.scan_departures == departures, "a_burst_shape",
          $sformatf("%0d departures, %0d planned", model.scan_departures, departures));
    check(burst_cycles <= kept_cycles + BURST_SLACK, "a_departure_rate",
          $sformatf("%s burst took %0d cycles, the same terms kept %0d", burst_name(shape), burst_cycles, kept_cycles));
    check_migrate_register();
    settle_departures();
    check_lanes();
  endtask

  task automatic test_arbiter();
    logic [PW_W-1:0]   words[$];
    logic [TERM_W-1:0] reference[$];
    logic [TERM_W-1:0] pattern[$];
    int                used[$];
    int                keep_all[6];
    int                leave_all[6];
    int                reference_cycles;
    int                pattern_cycles;
    int                load_cycles;
    logic [31:0]       reference_register;
    logic [31:0]       pattern_register;
    scene.build(4, 6, 64);
    power_up();
    multicast_load = 30;
    keep_all = '{COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX};
    leave_all = '{COORD_MAX, COORD_MAX, COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX};
    set_faces(keep_all);
    arbiter_terms(0, 4, used, reference);
    arbiter_terms(1, 80, used, pattern);
    tie_positions(used);
    scene.scatter(used);
    burst_positions(used);
    foreach (used[index])
      words.push_back(scene.position_word(used[index]));
    write_positions(words, load_cycles);
    run_scan();

    // reference: every lane of a slice owns a bank
    load_terms(reference, 12);
    check_lanes();
    run_scan();
    reference_cycles = migrate_cycles;
    read_register(ADDR_MIGRATE_CYCLES, reference_register);

    // empty the lanes
    set_faces(leave_all);
    run_scan();
    check(model.scan_departures == 3 * LANES_TOTAL, "a_arbiter_setup", "not every reference term departed");
    settle_departures();
    check_lanes();
    set_faces(keep_all);

    // pattern in slice 0
    load_terms(pattern, 12);
    check_lanes();
    run_scan();
    pattern_cycles = migrate_cycles;
    read_register(ADDR_MIGRATE_CYCLES, pattern_register);
    $display("scan with own banks %0d cycles (register %0d), with the conflict pattern %0d cycles (register %0d)",
             reference_cycles, reference_register, pattern_cycles, pattern_register);
    check(pattern_cycles == reference_cycles, "a_maximum_matching",
          $sformatf("conflict pattern took %0d cycles, %0d expected", pattern_cycles, reference_cycles));
    check(pattern_register == reference_register, "a_maximum_matching", "MIGRATE_CYCLES differs between the scans");
    check(int'(reference_register) == reference_cycles - 1 && int'(pattern_register) == pattern_cycles - 1,
          "a_migrate_cycles_register", "MIGRATE_CYCLES is not one less than the edges from start to done");
    check_counters();
    figure("arbiter_cycles", pattern_cycles);

    // tie order and departing bursts once the pattern terms have left
    set_faces(leave_all);
    run_scan();
    settle_departures();
    check_lanes();
    tie_scans(keep_all, leave_all);
    burst_scan(BURST_ALL_LANES, keep_all);
    burst_scan(BURST_STAGED_LANES, keep_all);
    check_counters();
  endtask

  // ===========================================================================
  // Test: traffic
  // ===========================================================================

  task automatic test_traffic();
    logic [TERM_W-1:0] lane_words[QUEUE_ARRAY][$];
    logic [TERM_W-1:0] stored[$];
    logic [TERM_W-1:0] words[$];
    logic [PW_W-1:0]   positions[$];
    int                per_lane;
    int                dropped;
    int                kept;
    int                load_cycles;
    int                finished;
    logic [31:0]       value;
    scene.build(4, 6, 64);
    power_up();
    multicast_load = 50;
    set_faces(scene.face);
    write_all_positions(1);
    run_scan();

    // slice 0 sends 75 words to link x+, more than its region holds
    per_lane = 25;
    for (int lane = 0; lane < LANES_TOTAL; lane++)
      for (int index = 0; index < per_lane; index++) begin
        int atoms;
        atoms = random.range(2, 4);
        if (lane < LANES)
          lane_words[lane].push_back(scene.depart_term(atoms, 1));
        else if (random.percent(10))
          lane_words[lane].push_back(scene.depart_term(atoms, random.range(0, LINKS - 1)));
        else
          lane_words[lane].push_back(scene.keep_term(atoms));
      end
    interleave(lane_words, stored);

    // misses and empty terms, which do not move the rotation
    dropped = 0;
    foreach (stored[index]) begin
      if (random.percent(5)) begin
        words.push_back(random.percent(60) ? scene.miss_term(random.range(2, 4), scene.absent_gid())
                                          : scene.empty_term());
        dropped++;
      end
      words.push_back(stored[index]);
    end
    arrival_gap = 30;
    load_terms(words);
    arrival_gap = 0;
    check(model.miss_count == dropped, "a_traffic_shape", "dropped arrivals not as planned");
    check_lanes();
    expect_register(ADDR_ERROR, "ERROR");

    // scan with dep_ready low, a second start and a refused position write
    all_positions(positions);
    position_gap = 30;
    write_positions(positions, load_cycles);
    position_gap = 0;
    departure_hold = 1;
    finished = scans_finished;
    request_start();
    wait_ticks(20);
    request_start();
    check(starts_ignored == 1, "a_start_while_busy", "start during the scan was not ignored");
    positions.delete();
    positions.push_back(scene.position_word(0));
    queue_positions(positions);
    wait_done(finished);
    expect_register(ADDR_ERROR, "ERROR");
    expect_register(ADDR_STEP_COUNT, "STEP_COUNT");
    check_migrate_register();
    departure_hold = 0;
    departure_stall = 30;
    settle_departures();
    kept = model.kept_region_full;
    $display("%0d terms kept for a full region", kept);
    check(kept > 0, "a_region_full_kept", "no term was kept although a region overflowed");
    check_lanes();

    // the held write opens the next step, where the kept terms depart
    `TB_WAIT(position_queue.size() == 0 && !pw_valid, 4000, "held position write")
    all_positions(positions);
    write_positions(positions, load_cycles);
    run_scan();
    settle_departures();
    check(model.kept_region_full == kept, "a_region_full_kept", "terms kept again in the later step");
    check_lanes();
    check_counters();

    // ERROR bits clear one at a time, counters on any write
    write_register(ADDR_ERROR, 32'h2);
    expect_register(ADDR_ERROR, "ERROR");
    write_register(ADDR_ERROR, 32'h5);
    expect_register(ADDR_ERROR, "ERROR");
    write_register(ADDR_MISS_COUNT, 32'h1234);
    write_register(ADDR_DEPARTED_COUNT, 32'h0);
    check_counters();
    read_register(ADDR_ARRIVED_COUNT, value);
    check(value == model.arrived_count, "a_register_value", "ARRIVED_COUNT changed by a read");
  endtask

  // ===========================================================================
  // Test: registers
  // ===========================================================================

  task automatic test_registers();
    logic [31:0]       value;
    logic [31:0]       patterns[$];
    logic [15:0]       unmapped[$];
    logic [15:0]       read_only[$];
    logic [TERM_W-1:0] terms[$];
    int                faces[6];
    $display("reg_clk starts %.3f ns after clk", register_phase_ns);

    // reset values, read during the clear
    rst_n = 0;
    reg_rst_n = 0;
    wait_ticks(10);
    #(0.3 * period_ns);
    rst_n = 1;
    release_register_reset();
    expect_phase(PHASE_CLEAR, "during the clear");
    expect_register(ADDR_ID, "ID");
    expect_register(ADDR_ERROR, "ERROR");
    expect_register(ADDR_EPOCH, "EPOCH");
    for (int face = 0; face < 6; face++)
      expect_register(ADDR_FACE + 16'(4 * face), "FACE");
    expect_register(ADDR_MISS_COUNT, "MISS_COUNT");
    expect_register(ADDR_ARRIVED_COUNT, "ARRIVED_COUNT");
    expect_register(ADDR_DEPARTED_COUNT, "DEPARTED_COUNT");
    expect_register(ADDR_STEP_COUNT, "STEP_COUNT");
    expect_value(ADDR_MIGRATE_CYCLES, 32'h0, "MIGRATE_CYCLES");
    for (int lane = 0; lane < LANES_TOTAL; lane++)
      expect_value(ADDR_LANE_COUNT + 16'(4 * lane), 32'h0, "LANE_COUNT");
    request_start();
    expect_register(ADDR_ERROR, "ERROR after a start in the clear");
    wait_for_load("after reset");
    expect_value(ADDR_STATUS, 32'h1, "STATUS in the load phase");

    // faces keep 21 bits and read sign-extended, whatever the low address bits
    patterns = '{32'h000F_FFFF, 32'h0010_0000, 32'hFFFF_FFFF, 32'h1234_5678, 32'h8000_0001, 32'h0000_0000};
    foreach (patterns[index])
      for (int face = 0; face < 6; face++) begin
        logic [15:0] address;
        address = ADDR_FACE + 16'(4 * face) + 16'((index + face) % 4);
        write_register(address, patterns[index] ^ 32'(face));
        expect_register(ADDR_FACE + 16'(4 * face) + 16'(face % 4), "FACE");
      end

    // EPOCH presets on non-zero values only
    write_register(ADDR_EPOCH, 32'd5);
    expect_register(ADDR_EPOCH, "EPOCH");
    write_register(ADDR_EPOCH, 32'd0);
    expect_register(ADDR_EPOCH, "EPOCH after a write of 0");
    write_register(ADDR_EPOCH, 32'h3FF);
    expect_register(ADDR_EPOCH, "EPOCH");
    write_register(ADDR_EPOCH + 16'd2, 32'h1);
    expect_register(ADDR_EPOCH, "EPOCH");

    // read-only registers ignore writes
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_MIGRATE_CYCLES, ADDR_LANE_COUNT, ADDR_LANE_COUNT + 16'h5C};
    foreach (read_only[index]) begin
      write_register(read_only[index], 32'hFFFF_FFFF);
    end
    expect_register(ADDR_ID, "ID after a write");
    expect_value(ADDR_STATUS, 32'h1, "STATUS after a write");
    expect_value(ADDR_MIGRATE_CYCLES, 32'h0, "MIGRATE_CYCLES after a write");
    expect_value(ADDR_LANE_COUNT, 32'h0, "LANE_COUNT[0] after a write");
    expect_value(ADDR_LANE_COUNT + 16'h5C, 32'h0, "LANE_COUNT[23] after a write");

    // unmapped addresses read 0 and ignore writes
    unmapped = '{16'h028, 16'h02C, 16'h044, 16'h0FC, 16'h160, 16'h200, 16'h1000, 16'h1010, 16'h8000, 16'hFFFC};
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_value(unmapped[index], 32'h0, $sformatf("unmapped %04h", unmapped[index]));
    end
    expect_register(ADDR_ID, "ID");
    expect_register(ADDR_EPOCH, "EPOCH");
    expect_register(ADDR_ERROR, "ERROR");
    for (int face = 0; face < 6; face++)
      expect_register(ADDR_FACE + 16'(4 * face), "FACE after unmapped writes");
    check_counters();

    // every error bit and counter
    scene.build(4, 6, 64);
    faces = scene.face;
    set_faces(faces);
    write_all_positions();
    run_scan();
    check_migrate_register();
    expect_value(ADDR_STATUS, 32'hB, "STATUS in the arrive phase");
    terms.push_back(scene.keep_term(2));
    terms.push_back(scene.depart_term(3, 0));
    terms.push_back(scene.miss_term(3, scene.absent_gid()));
    terms.push_back(scene.keep_term(4));
    terms.push_back(scene.empty_term());
    terms.push_back(scene.depart_term(4, 5));
    terms.push_back(scene.keep_term(3));
    load_terms(terms);
    check_counters();
    check_lanes();
    run_scan();
    settle_departures();
    check_counters();
    check_lanes();
    check_migrate_register();
    write_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, "ERROR after writing 0");
    write_register(ADDR_ERROR, 32'h1);
    expect_register(ADDR_ERROR, "ERROR after clearing lookup_miss");
    write_register(ADDR_ERROR, 32'h6);
    expect_register(ADDR_ERROR, "ERROR after clearing the others");
    expect_register(ADDR_STEP_COUNT, "STEP_COUNT read twice");
    expect_register(ADDR_STEP_COUNT, "STEP_COUNT read twice");
    write_register(ADDR_MISS_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_ARRIVED_COUNT, 32'h0);
    write_register(ADDR_DEPARTED_COUNT, 32'h1);
    write_register(ADDR_STEP_COUNT, 32'h8000_0000);
    check_counters();

    // a core reset returns every register to its reset value
    write_register(ADDR_EPOCH, 32'd77);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 0;
    wait_ticks(6);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1;
    expect_register(ADDR_EPOCH, "EPOCH after a core reset");
    for (int face = 0; face < 6; face++)
      expect_register(ADDR_FACE + 16'(4 * face), "FACE after a core reset");
    check_counters();
    expect_value(ADDR_MIGRATE_CYCLES, 32'h0, "MIGRATE_CYCLES after a core reset");
    expect_value(ADDR_LANE_COUNT + 16'h8, 32'h0, "LANE_COUNT[2] after a core reset");
    wait_for_load("after the core reset");
  endtask

  // ===========================================================================
  // Test: dep_bursts
  // ===========================================================================

  // Slices 0 and 1 hold more departures than the others, so that the last
  // words of the step come from two slices and then from one.
  function automatic int drain_share(input int slice);
    return slice == 0 ? 1000 : slice == 1 ? 750 : 500;
  endfunction

  // The departing terms of a lane are spread along it, and each takes the
  // link after that of the one before, so each region of a slice gets about
  // a sixth of its words.
  function automatic void drain_terms(input int per_lane, output logic [TERM_W-1:0] words[$]);
    logic [TERM_W-1:0] lane_words[QUEUE_ARRAY][$];
    for (int lane = 0; lane < LANES_TOTAL; lane++) begin
      int atoms[$];
      int share;
      int departing;
      share = drain_share(lane / LANES);
      departing = 0;
      scene.lane_mix(per_lane, atoms);
      foreach (atoms[index])
        if ((index + 1) * share / 1000 > departing) begin
          lane_words[lane].push_back(scene.depart_term(atoms[index], (departing + lane) % LINKS));
          departing++;
        end
        else
          lane_words[lane].push_back(scene.keep_term(atoms[index]));
    end
    interleave(lane_words, words);
  endfunction

  // dep_ready high for each burst and then low for 8 cycles
  function automatic void plan_bursts();
    int bursts[$];
    bursts = '{8, 8, 8, 8, 16, 16, 32, 32, 64};
    departure_plan.delete();
    foreach (bursts[index]) begin
      repeat (bursts[index]) departure_plan.push_back(1);
      repeat (8) departure_plan.push_back(0);
    end
  endfunction

  task automatic test_dep_bursts();
    logic [TERM_W-1:0] words[$];
    int                per_lane;
    int                planned;
    int                peak;
    int                seen;
    int                finished;
    int                words_of[SLICES];
    longint            last_of[SLICES];
    int                order[$];
    longint            release_edge;
    if (!$value$plusargs("drain_terms=%d", per_lane))
      per_lane = 64;
    scene.build(4, 6, 64);
    power_up();
    multicast_load = 50;
    set_faces(scene.face);
    write_all_positions();
    run_scan();
    drain_terms(per_lane, words);
    load_terms(words);
    check_lanes();

    // scan with dep_ready low
    planned = 0;
    for (int slice = 0; slice < SLICES; slice++)
      planned += LANES * (per_lane * drain_share(slice) / 1000);
    seen = departures_seen;
    record_departures = 1;
    departure_hold = 1;
    finished = scans_finished;
    request_start();
    wait_done(finished);
    check_migrate_register();
    peak = 0;
    foreach (model.region_peak[slice, link])
      if (model.region_peak[slice][link] > peak)
        peak = model.region_peak[slice][link];
    $display("scan of %0d terms: %0d depart, at most %0d words for one region", model.scan_terms,
             model.scan_departures, peak);
    check(model.scan_departures == planned, "a_drain_shape",
          $sformatf("%0d departures, %0d planned", model.scan_departures, planned));
    check(peak <= REGION_DEPTH, "a_drain_shape", $sformatf("%0d words due to one region", peak));

    // release in bursts, then dep_ready high
    wait_ticks(100);
    plan_bursts();
    release_edge = cycle + 2;
    longest_streak = 0;
    departure_hold = 0;
    settle_departures();
    record_departures = 0;
    check(departures_seen - seen == planned && model.kept_region_full == 0, "a_term_balance",
          $sformatf("%0d words departed, %0d kept, %0d planned", departures_seen - seen,
                    model.kept_region_full, planned));
    check_lanes();
    check_counters();

    // words and last departure of every slice
    foreach (words_of[slice]) begin
      words_of[slice] = 0;
      last_of[slice] = 0;
    end
    foreach (departure_slices[index]) begin
      words_of[departure_slices[index]]++;
      last_of[departure_slices[index]] = departure_edges[index];
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("slice %0d: %3d words, last accepted %0d cycles after start", slice, words_of[slice],
               last_of[slice] - start_edge);
      order.push_back(slice);
    end
    order.sort(slice) with (last_of[slice]);

    // the slices that still send once the others have finished
    for (int left = 2; left >= 1; left--) begin
      longint from_edge;
      longint to_edge;
      int     tail;
      from_edge = last_of[order[SLICES - 1 - left]];
      to_edge = last_of[order[SLICES - left]];
      tail = 0;
      foreach (departure_edges[index])
        if (departure_edges[index] > from_edge && departure_edges[index] <= to_edge)
          tail++;
      if (left > 1)
        $display("two slices left: %0d words in %0d cycles", tail, to_edge - from_edge);
      else
        $display("one slice left: %0d words in %0d cycles", tail, to_edge - from_edge);
    end

    figure("migrate_cycles", migrate_cycles);
    $display("last departure accepted %0d cycles after start, %0d after the release",
             last_departure_edge - start_edge, last_departure_edge - release_edge);
    $display("%0d words in the %0d cycles of the bursts with dep_ready high", plan_words, plan_ready_cycles);
    $display("longest run of back-to-back departures %0d", longest_streak);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic close_run();
    wait_ticks(20);
    $display("cycles %0d, arrivals %0d (%0d dropped), departures %0d, position writes %0d, scans %0d",
             cycle, arrivals_accepted, arrivals_dropped, departures_seen, positions_accepted, scans_finished);
    finish_run();
  endtask

  initial begin : run
    string known[$];
    wait (settings_ready);
    $display("test %s, seed %0d, clk %.3f ns", test_name, seed, period_ns);
    known = '{"workload", "loopback", "core_reset", "reg_reset", "full_node", "hash_edges", "epoch_wrap", "arbiter",
              "traffic", "registers", "dep_bursts"};
    if (known.find_first_index(name) with (name == test_name).size() == 0) begin
      fail("a_test_name", {"unknown test ", test_name});
      finish_run();
    end
  end

  // Each test runs in a process of its own, which keeps the compiled code small.
  initial begin wait (settings_ready); if (test_name == "workload")   begin test_workload();   close_run(); end end
  initial begin wait (settings_ready); if (test_name == "loopback")   begin test_loopback();   close_run(); end end
  initial begin wait (settings_ready); if (test_name == "core_reset") begin test_core_reset(); close_run(); end end
  initial begin wait (settings_ready); if (test_name == "reg_reset")  begin test_reg_reset();  close_run(); end end
  initial begin wait (settings_ready); if (test_name == "full_node")  begin test_full_node();  close_run(); end end
  initial begin wait (settings_ready); if (test_name == "hash_edges") begin test_hash_edges(); close_run(); end end
  initial begin wait (settings_ready); if (test_name == "epoch_wrap") begin test_epoch_wrap(); close_run(); end end
  initial begin wait (settings_ready); if (test_name == "arbiter")    begin test_arbiter();    close_run(); end end
  initial begin wait (settings_ready); if (test_name == "traffic")    begin test_traffic();    close_run(); end end
  initial begin wait (settings_ready); if (test_name == "registers")  begin test_registers();  close_run(); end end
  initial begin wait (settings_ready); if (test_name == "dep_bursts") begin test_dep_bursts(); close_run(); end end

endmodule

`undef TB_WAIT
