module bme_ctu_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_stall,
  input  logic         request_load,
  input  logic         request_read,
  input  logic [7:0]   request_address,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_grant,
  output logic [127:0] current_word
);

  logic         pin_clk;
  logic         read_q;
  logic [7:0]   address_q;
  logic         read_now;
  logic         write_now;
  logic         read_done_q;
  logic         word_clk;
  logic [127:0] read_data;

  // pin register
  bme_clock_gate pin_gate (
    .clk         (clk),
    .enable      (request_load | reset),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= request_read;
    end
  end

  always_ff @(posedge pin_clk) begin
    address_q <= request_address;
  end

  // read first, the loader takes a free cycle
  assign read_now = read_q & ~read_stall;
  assign write_now = write_valid & ~read_now;
  assign write_grant = write_now;

  bme_sram_256x128 sram (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (read_q | write_valid),
    .enable       (read_now | write_now),
    .write        (write_now),
    .address      (write_now ? write_address : address_q),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_now;
    end
  end

  // read register
  bme_clock_gate word_gate (
    .clk         (clk),
    .enable      (read_done_q | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    current_word <= read_data;
  end

endmodule
