`timescale 1ns / 1ps

module scan_tb #(
  parameter int CHAINS = 16
);

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0] pattern;
  int cycles;
  int seed;

  bme dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ref_fill_valid (1'b0),
    .ref_fill_ready (),
    .ref_fill_addr  ('0),
    .ref_fill_data  ('0),
    .ctu_fill_valid (1'b0),
    .ctu_fill_ready (),
    .ctu_fill_addr  ('0),
    .ctu_fill_data  ('0),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_data       ('0),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       ()
  );

  always #5 clk = ~clk;

  // Each line holds scan_out as it stands after one rising edge and the scan_in
  // value that the next edge takes, so a chain of N flops repeats a column of
  // scan_in N lines later in scan_out.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    pattern = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    $display("SHIFT BEGIN chains %0d cycles %0d", CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      pattern ^= pattern << 13;
      pattern ^= pattern >> 7;
      pattern ^= pattern << 17;
      scan_in = pattern[CHAINS-1:0];
      $display("%h %h", scan_out, scan_in);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
