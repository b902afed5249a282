module bme_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         clock_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic memory_clk;
  logic memory_enable;

  // The test enable opens the clock gate during scan shift, so the macro's own
  // enable is held low then: shifting leaves the memory contents as they were.
  assign memory_enable = enable & ~test_enable;

  // The macro draws energy on every clock edge, so its clock runs only when an
  // access may come. The gate's enable is a superset of ce that leaves out the
  // stall and the read-over-write choice, whose logic is too slow for the gate's
  // early clock.
  bme_clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  fakeram7_64x256 memory (
    .clk     (memory_clk),
    .ce_in   (memory_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
