// -----------------------------------------------------------------------------
// tmu_top_xprop_tb.v : unknown outputs of the top after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tmu_top_xprop_tb;

  parameter CYCLES = 2400;

  localparam MC_VALID   = 0;
  localparam ARR_READY  = 1;
  localparam DEP_VALID  = 2;
  localparam PW_READY   = 3;
  localparam DONE       = 4;
  localparam RP_ACK     = 5;
  localparam MC_DATA    = 6;
  localparam DEP_DATA   = 7;
  localparam RP_RDATA   = 8;
  localparam ITEMS      = 9;

  // ===========================================================================
  // Ports
  // ===========================================================================

  reg          clk;
  reg          rst_n;
  reg          reg_clk;
  reg          reg_rst_n;
  reg          mc_in_valid;
  reg  [511:0] mc_in_data;
  wire         mc_out_valid;
  wire [511:0] mc_out_data;
  reg          arr_valid;
  wire         arr_ready;
  reg  [127:0] arr_data;
  wire         dep_valid;
  reg          dep_ready;
  wire [127:0] dep_data;
  reg          pw_valid;
  wire         pw_ready;
  reg  [95:0]  pw_data;
  reg          start;
  wire         done;
  reg          rp_req;
  wire         rp_ack;
  reg          rp_we;
  reg  [15:0]  rp_addr;
  reg  [31:0]  rp_wdata;
  wire [31:0]  rp_rdata;
  reg          scan_en;
  reg          test_mode;
  reg  [36:0]  scan_in;
  wire [36:0]  scan_out;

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
  // Clocks and resets
  // ===========================================================================

  // 909 ps as 454 ps high and 455 ps low
  initial begin
    clk = 1'b0;
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever #2.0 reg_clk = ~reg_clk;
  end

  reg released;
  reg checking;
  integer cycle;

  initial begin
    released    = 1'b0;
    checking    = 1'b0;
    cycle       = 0;
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    mc_in_valid = 1'b0;
    mc_in_data  = 512'd0;
    arr_valid   = 1'b0;
    arr_data    = 128'd0;
    dep_ready   = 1'b1;
    pw_valid    = 1'b0;
    pw_data     = 96'd0;
    start       = 1'b0;
    rp_req      = 1'b0;
    rp_we       = 1'b0;
    rp_addr     = 16'd0;
    rp_wdata    = 32'd0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 37'd0;
  end

  // Both resets stay low together for eight reg_clk cycles, twice the
  // power-up minimum of the interface specification, and the core leaves
  // reset first.
  initial begin
    repeat (8) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (11) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reg_rst_n) begin
      released <= 1'b1;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  integer samples [0:ITEMS-1];
  integer unknown [0:ITEMS-1];
  integer first   [0:ITEMS-1];
  integer item;

  initial begin
    for (item = 0; item < ITEMS; item = item + 1) begin
      samples[item] = 0;
      unknown[item] = 0;
      first[item]   = -1;
    end
  end

  task sample(input integer id, input known);
    begin
      samples[id] = samples[id] + 1;
      if (!known) begin
        unknown[id] = unknown[id] + 1;
        if (first[id] < 0) first[id] = cycle;
      end
    end
  endtask

  // Outputs are sampled half a cycle after the edge that moves them.
  always @(negedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
      sample(MC_VALID,  mc_out_valid === 1'b0 || mc_out_valid === 1'b1);
      sample(ARR_READY, arr_ready === 1'b0 || arr_ready === 1'b1);
      sample(DEP_VALID, dep_valid === 1'b0 || dep_valid === 1'b1);
      sample(PW_READY,  pw_ready === 1'b0 || pw_ready === 1'b1);
      sample(DONE,      done === 1'b0 || done === 1'b1);
      if (mc_out_valid === 1'b1) sample(MC_DATA, ^mc_out_data !== 1'bx);
      if (dep_valid === 1'b1)    sample(DEP_DATA, ^dep_data !== 1'bx);
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      sample(RP_ACK, rp_ack === 1'b0 || rp_ack === 1'b1);
      if (rp_ack === 1'b1 && rp_we === 1'b0) sample(RP_RDATA, ^rp_rdata !== 1'bx);
    end
  end

  // ===========================================================================
  // Multicast
  // ===========================================================================
  // Idle from power-up and for 32 cycles after the resets, then random words.

  integer mc_seed;

  initial begin
    mc_seed = 11;
    wait (checking);
    repeat (32) @(negedge clk);
    forever begin
      @(negedge clk);
      mc_in_valid = $random(mc_seed);
      mc_in_data  = {16{$random(mc_seed)}};
    end
  end

  // ===========================================================================
  // Register port
  // ===========================================================================

  integer handshake_errors;
  integer waited;

  task register_access(input write, input [15:0] address, input [31:0] data);
    begin
      @(negedge reg_clk);
      rp_we    = write;
      rp_addr  = address;
      rp_wdata = data;
      rp_req   = 1'b1;
      waited   = 0;
      while (rp_ack !== 1'b1 && waited < 32) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      if (!write) $display("xprop: read %h %h", address, rp_rdata);
      rp_req = 1'b0;
      while (rp_ack !== 1'b0 && waited < 64) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      if (waited >= 32) handshake_errors = handshake_errors + 1;
    end
  endtask

  initial begin
    handshake_errors = 0;
    wait (checking);
    repeat (4) @(negedge reg_clk);
    register_access(1'b0, 16'h000, 32'd0);
    register_access(1'b0, 16'h004, 32'd0);
    register_access(1'b0, 16'h008, 32'd0);
    register_access(1'b0, 16'h00C, 32'd0);
    register_access(1'b0, 16'h010, 32'd0);
    register_access(1'b1, 16'h010, 32'h0000_1234);
    register_access(1'b0, 16'h010, 32'd0);
    forever begin
      repeat (50) @(negedge reg_clk);
      register_access(1'b0, 16'h004, 32'd0);
    end
  end

  // ===========================================================================
  // Position writes and one scan
  // ===========================================================================

  integer writes;
  integer pw_ready_cycle;
  integer done_cycle;

  initial begin
    writes         = 0;
    pw_ready_cycle = -1;
    done_cycle     = -1;
    wait (checking);
    wait (pw_ready === 1'b1);
    pw_ready_cycle = cycle;
    while (writes < 4) begin
      @(negedge clk);
      pw_valid = 1'b1;
      pw_data  = {4'd0, 21'd300, 21'd200, 21'd100, 19'd1000 + writes[18:0], writes[9:0]};
      @(posedge clk);
      if (pw_ready === 1'b1) writes = writes + 1;
    end
    @(negedge clk);
    pw_valid = 1'b0;
    start    = 1'b1;
    @(negedge clk);
    start    = 1'b0;
    wait (done === 1'b1);
    done_cycle = cycle;
  end

  // ===========================================================================
  // Run and summary
  // ===========================================================================

  initial begin
    wait (released);
    @(negedge clk);
    checking = 1'b1;
    wait (cycle >= CYCLES);
    $display("xprop: item mc_out_valid %0d %0d %0d", samples[MC_VALID], unknown[MC_VALID], first[MC_VALID]);
    $display("xprop: item arr_ready %0d %0d %0d", samples[ARR_READY], unknown[ARR_READY], first[ARR_READY]);
    $display("xprop: item dep_valid %0d %0d %0d", samples[DEP_VALID], unknown[DEP_VALID], first[DEP_VALID]);
    $display("xprop: item pw_ready %0d %0d %0d", samples[PW_READY], unknown[PW_READY], first[PW_READY]);
    $display("xprop: item done %0d %0d %0d", samples[DONE], unknown[DONE], first[DONE]);
    $display("xprop: item rp_ack %0d %0d %0d", samples[RP_ACK], unknown[RP_ACK], first[RP_ACK]);
    $display("xprop: item mc_out_data %0d %0d %0d", samples[MC_DATA], unknown[MC_DATA], first[MC_DATA]);
    $display("xprop: item dep_data %0d %0d %0d", samples[DEP_DATA], unknown[DEP_DATA], first[DEP_DATA]);
    $display("xprop: item rp_rdata %0d %0d %0d", samples[RP_RDATA], unknown[RP_RDATA], first[RP_RDATA]);
    $display("xprop: event pw_ready_high %0d", pw_ready_cycle);
    $display("xprop: event position_writes %0d", writes);
    $display("xprop: event done_high %0d", done_cycle);
    $display("xprop: event handshake_timeouts %0d", handshake_errors);
    $display("xprop: end %0d cycles", cycle);
    $finish;
  end

endmodule
