`timescale 1ns/1ps

module bme_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ref_fill_valid = 1'b0;
  logic         ref_fill_ready;
  logic [8:0]   ref_fill_addr = '0;
  logic [255:0] ref_fill_data = '0;
  logic         ctu_fill_valid = 1'b0;
  logic         ctu_fill_ready;
  logic [7:0]   ctu_fill_addr = '0;
  logic [127:0] ctu_fill_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  integer       unknown = 0;

  bme dut (.*);

  always #0.5 clk = ~clk;

  // every register starts unknown; only reset may clear the control outputs
  initial begin
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      if ($isunknown({ref_fill_ready, ctu_fill_ready, cmd_ready, res_valid, scan_out})) begin
        unknown = unknown + 1;
        if (unknown < 5)
          $display("unknown control output at %0t: ref %b ctu %b cmd %b res %b", $time, ref_fill_ready,
                   ctu_fill_ready, cmd_ready, res_valid);
      end
    end
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
