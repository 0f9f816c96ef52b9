// -----------------------------------------------------------------------------
// tmu_dep_merge.sv : round-robin merge of departing words
// -----------------------------------------------------------------------------
module tmu_dep_merge
  import tmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     ports_open,

  // departing port
  output logic                     dep_valid,
  input  logic                     dep_ready,
  output logic [TERM_W-1:0]        dep_data,

  // slices
  input  logic [SLICES-1:0]        term_out_valid,
  input  logic [SLICES-1:0]        term_out_last,
  input  logic [SLICES*BEAT_W-1:0] term_out_data,
  output logic [SLICES-1:0]        term_out_credit,

  output logic                     departed_event
);

  // slice beat capture
  logic [SLICES-1:0]   beat_valid;
  logic [SLICES-1:0]   beat_last;
  logic [BEAT_W-1:0]   beat_data   [SLICES];

  // per-slice buffer of two words
  logic [TERM_W-1:0]   buffer      [SLICES][2];
  logic [1:0]          buffer_full [SLICES];
  logic [SLICES-1:0]   write_word;
  logic [SLICES-1:0]   read_word;
  logic [1:0]          owed        [SLICES];

  // choice
  logic [SLICES-1:0]   request;
  logic [SLICES-1:0]   grant;
  logic [SLICES-1:0]   grant_upper;
  logic [SLICES-1:0]   after_last;
  logic [SLICES-1:0]   last_grant;
  logic [SLICES-1:0]   chosen;
  logic                chosen_valid;
  logic [TERM_W-1:0]   chosen_word;

  // output queue, entry 0 drives the port
  logic [TERM_W-1:0]   out_word    [3];
  logic [2:0]          out_valid;
  logic                take;
  logic [TERM_W-1:0]   held_word   [3];
  logic [TERM_W-1:0]   taken_word  [3];
  logic [2:0]          held_valid;
  logic [2:0]          taken_valid;
  logic                room;
  logic [1:0]          fill;

  function automatic logic [SLICES-1:0] first_of(input logic [SLICES-1:0] bits);
    first_of = bits & ~(bits - SLICES'(1));
  endfunction

  // ===========================================================================
  // Slice buffers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= '0;
      beat_last  <= '0;
      for (int s = 0; s < SLICES; s++) begin
        beat_data[s] <= '0;
      end
    end else begin
      beat_valid <= term_out_valid;
      beat_last  <= term_out_last;
      for (int s = 0; s < SLICES; s++) begin
        if (term_out_valid[s]) begin
          beat_data[s] <= term_out_data[s * BEAT_W +: BEAT_W];
        end
      end
    end
  end

  // The slice sends only with a drain credit, so a beat never finds its half
  // of the buffer occupied.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_word <= '0;
      read_word  <= '0;
      for (int s = 0; s < SLICES; s++) begin
        buffer[s][0]   <= '0;
        buffer[s][1]   <= '0;
        buffer_full[s] <= '0;
        owed[s]        <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (beat_valid[s]) begin
          if (beat_last[s]) begin
            buffer[s][write_word[s]][TERM_W-1:BEAT_W] <= beat_data[s];
            buffer_full[s][write_word[s]]             <= 1'b1;
            write_word[s]                             <= ~write_word[s];
          end else begin
            buffer[s][write_word[s]][BEAT_W-1:0]      <= beat_data[s];
          end
        end
        if (chosen_valid && chosen[s]) begin
          buffer_full[s][read_word[s]] <= 1'b0;
          read_word[s]                 <= ~read_word[s];
        end
        owed[s] <= owed[s] - 2'((owed[s] != '0)) + ((chosen_valid && chosen[s]) ? 2'd2 : 2'd0);
      end
    end
  end

  // one credit pulse per beat taken from the buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term_out_credit <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        term_out_credit[s] <= owed[s] != '0;
      end
    end
  end

  // ===========================================================================
  // Round-robin choice
  // ===========================================================================
  // The slice chosen in the last cycle is masked because its word leaves the
  // buffer only now.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      request[s] = buffer_full[s][read_word[s]] & ~(chosen_valid & chosen[s]);
    end
  end

  assign after_last  = ~((last_grant << 1) - SLICES'(1));
  assign grant_upper = first_of(request & after_last);
  assign grant       = (|grant_upper) ? grant_upper : first_of(request);
  assign fill        = 2'(out_valid[0]) + 2'(out_valid[1]) + 2'(out_valid[2]) + 2'(chosen_valid);
  assign room        = ~(&out_valid) & (fill != 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chosen       <= '0;
      chosen_valid <= 1'b0;
      last_grant   <= SLICES'(1) << (SLICES - 1);
    end else begin
      chosen_valid <= (|request) & room;
      if ((|request) && room) begin
        chosen     <= grant;
        last_grant <= grant;
      end
    end
  end

  always_comb begin
    chosen_word = '0;
    for (int s = 0; s < SLICES; s++) begin
      chosen_word = chosen_word | (chosen[s] ? buffer[s][read_word[s]] : '0);
    end
  end

  // ===========================================================================
  // Output queue
  // ===========================================================================
  // dep_ready acts only on the last select of this queue, because it arrives
  // late from the network interface. Both next states are formed from
  // registers alone. Choices use the registered fill level, and the third
  // entry absorbs the word chosen in the cycle in which the port stalled.
  assign take = out_valid[0] & ports_open & dep_ready;

  assign held_valid[0]  = out_valid[0] | chosen_valid;
  assign held_valid[1]  = out_valid[1] | (chosen_valid & out_valid[0]);
  assign held_valid[2]  = out_valid[2] | (chosen_valid & out_valid[1]);
  assign taken_valid[0] = out_valid[1] | chosen_valid;
  assign taken_valid[1] = out_valid[2] | (chosen_valid & out_valid[1]);
  assign taken_valid[2] = chosen_valid & out_valid[2];

  assign held_word[0]  = out_valid[0] ? out_word[0] : chosen_word;
  assign held_word[1]  = out_valid[1] ? out_word[1] : chosen_word;
  assign held_word[2]  = (chosen_valid && out_valid[1] && !out_valid[2]) ? chosen_word : out_word[2];
  assign taken_word[0] = out_valid[1] ? out_word[1] : chosen_word;
  assign taken_word[1] = out_valid[2] ? out_word[2] : chosen_word;
  assign taken_word[2] = (chosen_valid && out_valid[2]) ? chosen_word : out_word[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid   <= '0;
      out_word[0] <= '0;
      out_word[1] <= '0;
      out_word[2] <= '0;
    end else begin
      out_valid   <= take ? taken_valid : held_valid;
      out_word[0] <= take ? taken_word[0] : held_word[0];
      out_word[1] <= take ? taken_word[1] : held_word[1];
      out_word[2] <= take ? taken_word[2] : held_word[2];
    end
  end

  assign dep_valid = out_valid[0] & ports_open;
  assign dep_data  = out_word[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      departed_event <= 1'b0;
    end else begin
      departed_event <= take;
    end
  end

endmodule
