`timescale 1ns/1ps

package sram_guard_pkg;

  int macros = 0;
  int bist_changes = 0;
  int breaches = 0;

  // Set by the bench from power-up until its first reset ends, and again in every core reset,
  // which drops A_BIST_EN at once.
  bit core_reset = 1'b1;

endpackage

// Bench model of the kit's single-port SRAMs, written from the datasheet's operation table.
// It also counts every read, write or write-through in the cycle before, of or after a change
// of A_BIST_EN, which the datasheet forbids. The count lives in a package rather than in an
// assertion, so that it stays active in runs built without assertions.
module sram_bench_model #(
  parameter int WORDS = 512,
  parameter int BITS = 64
) (
  input  wire                     A_CLK,
  input  wire                     A_MEN,
  input  wire                     A_WEN,
  input  wire                     A_REN,
  input  wire [$clog2(WORDS)-1:0] A_ADDR,
  input  wire [BITS-1:0]          A_DIN,
  input  wire [BITS-1:0]          A_BM,
  output wire [BITS-1:0]          A_DOUT,
  input  wire                     A_BIST_CLK,
  input  wire                     A_BIST_EN,
  input  wire                     A_BIST_MEN,
  input  wire                     A_BIST_WEN,
  input  wire                     A_BIST_REN,
  input  wire [$clog2(WORDS)-1:0] A_BIST_ADDR,
  input  wire [BITS-1:0]          A_BIST_DIN,
  input  wire [BITS-1:0]          A_BIST_BM
);

  reg [BITS-1:0] memory [WORDS];
  reg [BITS-1:0] read_data;

  // port select
  wire                     bist = A_BIST_EN == 1'b1;
  wire                     clock = bist ? A_BIST_CLK : A_CLK;
  wire                     enable = bist ? A_BIST_MEN : A_MEN;
  wire                     write = bist ? A_BIST_WEN : A_WEN;
  wire                     read = bist ? A_BIST_REN : A_REN;
  wire [$clog2(WORDS)-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
  wire [BITS-1:0]          data = bist ? A_BIST_DIN : A_DIN;
  wire [BITS-1:0]          mask = bist ? A_BIST_BM : A_BM;

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read)
        read_data <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

  // access beside a change of A_BIST_EN
  bit bist_last = 1'b0;
  bit access_last = 1'b0;
  bit after_change = 1'b0;
  bit access;
  bit changed;

  initial sram_guard_pkg::macros++;

  always @(posedge A_CLK) begin
    access = A_MEN === 1'b1 || A_BIST_MEN === 1'b1;
    changed = (A_BIST_EN === 1'b1) != bist_last && !sram_guard_pkg::core_reset;
    if (changed) begin
      sram_guard_pkg::bist_changes++;
      if (access || access_last) begin
        sram_guard_pkg::breaches++;
        $display("SRAM model %m: access beside a change of A_BIST_EN to %b at time %0t", A_BIST_EN, $time);
      end
    end else if (after_change && access) begin
      sram_guard_pkg::breaches++;
      $display("SRAM model %m: access in the cycle after a change of A_BIST_EN at time %0t", $time);
    end
    after_change = changed;
    bist_last = A_BIST_EN === 1'b1;
    access_last = access;
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_bench_model #(.WORDS(512), .BITS(64)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_bench_model #(.WORDS(256), .BITS(64)) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  sram_bench_model #(.WORDS(512), .BITS(32)) u_model (.*);

endmodule
