// -----------------------------------------------------------------------------
// tmu_dep_buffer.sv : departing buffer with six link regions
// -----------------------------------------------------------------------------
module tmu_dep_buffer
  import tmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // lane writes
  input  logic [LANES-1:0]                  request,
  input  logic [LANES-1:0][2:0]             region,
  input  logic [LANES-1:0][TERM_W-1:0]      word,
  output logic [LANES-1:0]                  grant,
  output logic [LINKS-1:0]                  region_full,

  // drain to the top
  output logic                              beat_valid,
  output logic                              beat_last,
  output logic [BEAT_W-1:0]                 beat_data,
  input  logic                              credit
);

  localparam int REGION_W = 6;
  localparam int CREDIT_W = 3;
  localparam int DIRECT   = LANES - 1;

  typedef enum logic [1:0] {
    HOLD_EMPTY,
    HOLD_LOW,
    HOLD_HIGH
  } hold_state_t;

  function automatic logic [TERM_AW-1:0] region_base(int r);
    return TERM_AW'(r * REGION_DEPTH);
  endfunction

  function automatic logic [TERM_AW-1:0] step(logic [TERM_AW-1:0] address, int r);
    return (address == region_base(r) + TERM_AW'(REGION_DEPTH - 1)) ? region_base(r) : address + 1'b1;
  endfunction

  logic                                     stage_open;
  logic                                     stage_take;
  logic [2:0]                               stage_take_region;
  logic                                     stage_valid;
  logic [2:0]                               stage_region;
  logic [TERM_W-1:0]                        stage_word;
  logic                                     stage_write;
  logic                                     direct_write;
  logic                                     favour_direct_q;

  logic                                     write;
  logic [2:0]                               write_region;
  logic [TERM_AW-1:0]                       write_address;
  logic [TERM_W-1:0]                        write_data;
  logic [LINKS-1:0][TERM_AW-1:0]            write_address_q;
  logic [LINKS-1:0][TERM_AW-1:0]            read_address_q;
  logic [LINKS-1:0][REGION_W-1:0]           region_count;
  logic [LINKS-1:0][REGION_W-1:0]           region_count_q;
  logic [LINKS-1:0]                         region_last_q;
  logic [LINKS-1:0]                         region_used;

  logic [2:0]                               drain_turn_q;
  logic                                     read;
  logic [2:0]                               read_region;
  logic                                     read_found;
  logic                                     read_pending_q;
  logic [TERM_W-1:0]                        read_data;

  hold_state_t                              hold_state_q;
  logic                                     hold_clk;
  logic [TERM_W-1:0]                        hold_q;
  logic [CREDIT_W-1:0]                      credits_q;
  logic                                     drain_ready;

  // ---------------------------------------------------------------------------
  // Departing stage, lanes 0 to LANES-2
  // ---------------------------------------------------------------------------
  tmu_dep_stage u_stage (
    .clk          (clk),
    .reset_n      (reset_n),
    .request      (request[STAGED_LANES-1:0]),
    .region       (region[STAGED_LANES-1:0]),
    .word         (word[STAGED_LANES-1:0]),
    .grant        (grant[STAGED_LANES-1:0]),
    .open         (stage_open),
    .take         (stage_take),
    .take_region  (stage_take_region),
    .written      (stage_write),
    .valid        (stage_valid),
    .stage_region (stage_region),
    .stage_word   (stage_word)
  );

  // ---------------------------------------------------------------------------
  // Write arbiter, stage against the direct lane
  // ---------------------------------------------------------------------------
  // The last winner gives way, so the two alternate while both wait.
  assign stage_write   = stage_valid && (!request[DIRECT] || !favour_direct_q);
  assign direct_write  = request[DIRECT] && (!stage_valid || favour_direct_q);
  assign grant[DIRECT] = direct_write;

  // A region with one entry left can take only one of two words that are
  // reserved in the same cycle, so the stage waits for a cycle then.
  assign stage_open = (!stage_valid || stage_write) && !(direct_write && region_last_q[region[DIRECT]]);

  assign write         = stage_write || direct_write;
  assign write_region  = stage_write ? stage_region : region[DIRECT];
  assign write_address = write_address_q[write_region];
  assign write_data    = stage_write ? stage_word : word[DIRECT];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      favour_direct_q <= 1'b0;
    end else if (stage_write) begin
      favour_direct_q <= 1'b1;
    end else if (direct_write) begin
      favour_direct_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Regions
  // ---------------------------------------------------------------------------
  // A word is counted from its grant, so a staged word holds its entry. The
  // stage always has the port while it is full, so no read is issued while
  // a counted entry is still unwritten.
  always_comb begin
    for (int r = 0; r < LINKS; r++) begin
      region_count[r] = region_count_q[r]
                      + REGION_W'(stage_take && stage_take_region == 3'(r))
                      + REGION_W'(direct_write && region[DIRECT] == 3'(r))
                      - REGION_W'(read && read_region == 3'(r));
      region_used[r]  = region_count_q[r] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int r = 0; r < LINKS; r++) begin
        write_address_q[r] <= region_base(r);
        read_address_q[r]  <= region_base(r);
        region_count_q[r]  <= '0;
        region_full[r]     <= 1'b0;
        region_last_q[r]   <= 1'b0;
      end
    end else begin
      for (int r = 0; r < LINKS; r++) begin
        if (write && write_region == 3'(r)) begin
          write_address_q[r] <= step(write_address_q[r], r);
        end
        if (read && read_region == 3'(r)) begin
          read_address_q[r] <= step(read_address_q[r], r);
        end
        region_count_q[r] <= region_count[r];
        region_full[r]    <= region_count[r] == REGION_W'(REGION_DEPTH);
        region_last_q[r]  <= region_count[r] == REGION_W'(REGION_DEPTH - 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer memory, writes first
  // ---------------------------------------------------------------------------
  tmu_sram_256x128 u_buffer (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .address    (write ? write_address : read_address_q[read_region]),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Drain, regions in rotation
  // ---------------------------------------------------------------------------
  always_comb begin
    read_region = '0;
    read_found  = 1'b0;
    for (int p = 0; p < LINKS; p++) begin
      if (drain_turn_q == 3'(p)) begin
        for (int k = 0; k < LINKS; k++) begin
          if (region_used[(p + k) % LINKS] && !read_found) begin
            read_region = 3'((p + k) % LINKS);
            read_found  = 1'b1;
          end
        end
      end
    end
  end

  // A read is issued only when the hold register is certain to be free in
  // the next cycle, because the macro keeps its read data for one cycle only.
  assign drain_ready = !read_pending_q
                    && (hold_state_q == HOLD_EMPTY
                     || (hold_state_q == HOLD_LOW && credits_q >= CREDIT_W'(2))
                     || (hold_state_q == HOLD_HIGH && credits_q != '0));
  assign read        = !write && read_found && drain_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_turn_q   <= '0;
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read;
      if (read) begin
        drain_turn_q <= (read_region == 3'(LINKS - 1)) ? '0 : read_region + 1'b1;
      end
    end
  end

  tmu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= read_data;
  end

  assign beat_valid = hold_state_q != HOLD_EMPTY && credits_q != '0;
  assign beat_last  = hold_state_q == HOLD_HIGH;
  assign beat_data  = beat_last ? hold_q[TERM_W-1:BEAT_W] : hold_q[BEAT_W-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_state_q <= HOLD_EMPTY;
      credits_q    <= CREDIT_W'(DRAIN_CREDITS);
    end else begin
      credits_q <= credits_q - CREDIT_W'(beat_valid) + CREDIT_W'(credit);
      case (hold_state_q)
        HOLD_EMPTY: begin
          if (read_pending_q) begin
            hold_state_q <= HOLD_LOW;
          end
        end
        HOLD_LOW: begin
          if (beat_valid) begin
            hold_state_q <= HOLD_HIGH;
          end
        end
        default: begin
          if (beat_valid) begin
            hold_state_q <= read_pending_q ? HOLD_LOW : HOLD_EMPTY;
          end
        end
      endcase
    end
  end

endmodule
