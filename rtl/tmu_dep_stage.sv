// -----------------------------------------------------------------------------
// tmu_dep_stage.sv : staging register for the far lanes' departing words
// -----------------------------------------------------------------------------
module tmu_dep_stage
  import tmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  // lane side
  input  logic [STAGED_LANES-1:0]               request,
  input  logic [STAGED_LANES-1:0][2:0]          region,
  input  logic [STAGED_LANES-1:0][TERM_W-1:0]   word,
  output logic [STAGED_LANES-1:0]               grant,

  // buffer side
  input  logic                                  open,
  output logic                                  take,
  output logic [2:0]                            take_region,
  input  logic                                  written,
  output logic                                  valid,
  output logic [2:0]                            stage_region,
  output logic [TERM_W-1:0]                     stage_word
);

  localparam int TURN_W = (STAGED_LANES > 1) ? $clog2(STAGED_LANES) : 1;

  logic [TURN_W-1:0]            turn_q;
  logic [STAGED_LANES-1:0]      pick;
  logic [TERM_W-1:0]            take_word;
  logic                         valid_q;
  logic [2:0]                   region_q;
  logic [TERM_W-1:0]            word_q;

  // ---------------------------------------------------------------------------
  // Lane select, round robin
  // ---------------------------------------------------------------------------
  always_comb begin
    logic found;
    pick  = '0;
    found = 1'b0;
    for (int p = 0; p < STAGED_LANES; p++) begin
      if (turn_q == TURN_W'(p)) begin
        for (int k = 0; k < STAGED_LANES; k++) begin
          if (request[(p + k) % STAGED_LANES] && !found) begin
            pick[(p + k) % STAGED_LANES] = 1'b1;
            found = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    take_region = '0;
    take_word   = '0;
    for (int i = 0; i < STAGED_LANES; i++) begin
      take_region = take_region | ({3{pick[i]}} & region[i]);
      take_word   = take_word | ({TERM_W{pick[i]}} & word[i]);
    end
  end

  assign take  = open && |request;
  assign grant = open ? pick : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn_q <= '0;
    end else begin
      for (int i = 0; i < STAGED_LANES; i++) begin
        if (grant[i]) begin
          turn_q <= (i == STAGED_LANES - 1) ? '0 : TURN_W'(i + 1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else if (take) begin
      valid_q <= 1'b1;
    end else if (written) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      region_q <= take_region;
      word_q   <= take_word;
    end
  end

  assign valid        = valid_q;
  assign stage_region = region_q;
  assign stage_word   = word_q;

endmodule
