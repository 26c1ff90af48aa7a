// ============================================================================
// RM_IHPSG13_1P_256x32_c2_bm_bist.sv
// Simulation model of the 256x32 single-port SRAM
// ============================================================================

`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [7:0]   A_ADDR,
  input  logic [31:0]  A_DIN,
  input  logic         A_DLY,
  output logic [31:0]  A_DOUT,
  input  logic [31:0]  A_BM,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [7:0]   A_BIST_ADDR,
  input  logic [31:0]  A_BIST_DIN,
  input  logic [31:0]  A_BIST_BM
);

  logic [31:0] memory [256];

  // Port selection
  wire         clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire         enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire         write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire         read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]   address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0]  data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0]  mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // Write under bit mask, read or write-through, output held otherwise
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read)
        A_DOUT <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
      A_DOUT <= memory[address];
    end
  end

endmodule
