// -----------------------------------------------------------------------------
// fakeram_models.v : four-state SRAM models for gate-level benches
// -----------------------------------------------------------------------------
// The kit's own models OR write data into the stored word, so these replace
// them. Read data is defined only in the cycle after a clean read.

`timescale 1ns/1ps

module tmu_fakeram_model #(
  parameter BITS  = 64,
  parameter DEPTH = 256,
  parameter ADDR  = 8
) (
  output reg [BITS-1:0] rd_out,
  input      [ADDR-1:0] addr_in,
  input                 we_in,
  input      [BITS-1:0] wd_in,
  input                 clk,
  input                 ce_in
);

  reg [BITS-1:0] memory [0:DEPTH-1];
  integer        word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= #0.05 memory[addr_in];
    end else begin
      rd_out <= #0.05 {BITS{1'bx}};
    end

    // write, or a possible write
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (word = 0; word < DEPTH; word = word + 1) begin
          memory[word] <= {BITS{1'bx}};
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= {BITS{1'bx}};
      end
    end
  end

endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  tmu_fakeram_model #(.BITS(128), .DEPTH(256), .ADDR(8)) u_model (
    .rd_out (rd_out), .addr_in (addr_in), .we_in (we_in), .wd_in (wd_in), .clk (clk), .ce_in (ce_in)
  );
endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  tmu_fakeram_model #(.BITS(64), .DEPTH(256), .ADDR(8)) u_model (
    .rd_out (rd_out), .addr_in (addr_in), .we_in (we_in), .wd_in (wd_in), .clk (clk), .ce_in (ce_in)
  );
endmodule

module fakeram7_2048x39 (
  output [38:0] rd_out,
  input  [10:0] addr_in,
  input         we_in,
  input  [38:0] wd_in,
  input         clk,
  input         ce_in
);
  tmu_fakeram_model #(.BITS(39), .DEPTH(2048), .ADDR(11)) u_model (
    .rd_out (rd_out), .addr_in (addr_in), .we_in (we_in), .wd_in (wd_in), .clk (clk), .ce_in (ce_in)
  );
endmodule
