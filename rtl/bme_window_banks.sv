module bme_window_banks #(
  parameter int SAMPLES_PER_CYCLE = 16
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            read_stall,
  input  logic                            request_load,
  input  logic [7:0]                      request_read,
  input  logic [47:0]                     request_address,
  input  logic                            tested_list,
  input  logic [3:0]                      offer_pair,
  input  logic                            offer_bank,
  input  logic [5:0]                      offer_address,
  input  logic [255:0]                    offer_data,
  input  logic                            offer_clear,
  input  logic                            offer_follows,
  input  logic                            pair_full,
  input  logic [3:0]                      pair_release,
  output logic                            write_grant,
  output logic [1023:0]                   tested_rows,
  output logic [SAMPLES_PER_CYCLE*32-1:0] held_rows
);

  localparam int ROWS = SAMPLES_PER_CYCLE / 8;

  logic         pin_clk;
  logic [7:0]   read_q;
  logic [5:0]   address_q [8];
  logic [7:0]   read_now;
  logic [7:0]   write_request;
  logic [7:0]   write_now;
  logic [7:0]   read_done_q;
  logic [255:0] read_data [8];
  logic [5:0]   pair_address [4];
  logic [255:0] pair_data [4];

  // pin registers
  bme_clock_gate pin_gate (
    .clk         (clk),
    .enable      (request_load | reset),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (reset) begin
      read_q <= '0;
    end else begin
      read_q <= request_read;
    end
  end

  always_ff @(posedge pin_clk) begin
    for (int i = 0; i < 8; i++) begin
      address_q[i] <= request_address[6*i +: 6];
    end
  end

  // A read still at the pins is not performed while the stall is rising, because
  // the shuffle freezes one cycle later and would miss its row pair.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_now[i] = read_q[i] & ~read_stall;
      write_now[i] = write_request[i] & ~read_now[i];
    end
  end

  assign write_grant = |write_now;

  // Each pair of banks (2p and 2p + 1) has its own write register beside it.
  // Together they hold the oldest row of the loader's buffer, at most one row
  // in all, and take the next row at the edge at which that one is written.
  for (genvar p = 0; p < 4; p++) begin : pair
    logic         load;
    logic         row_clk;
    logic         request_q;
    logic         bank_q;
    logic [5:0]   row_address_q;
    logic [255:0] row_data_q;

    assign load = offer_pair[p] & (~pair_full | write_grant);

    bme_clock_gate gate (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      bank_q <= offer_bank;
      row_address_q <= offer_address;
      row_data_q <= offer_data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        request_q <= 1'b0;
      end else if (load) begin
        request_q <= offer_clear & ~(write_grant & offer_follows);
      end else begin
        request_q <= (request_q & ~write_grant) | pair_release[p];
      end
    end

    assign write_request[2*p] = request_q & ~bank_q;
    assign write_request[2*p + 1] = request_q & bank_q;
    assign pair_address[p] = row_address_q;
    assign pair_data[p] = row_data_q;
  end

  // banks
  for (genvar i = 0; i < 8; i++) begin : bank
    bme_sram_64x256 sram (
      .clk          (clk),
      .test_enable  (scan_en),
      .clock_enable (read_q[i] | write_request[i]),
      .enable       (read_now[i] | write_now[i]),
      .write        (write_now[i]),
      .address      (write_now[i] ? pair_address[i / 2] : address_q[i]),
      .write_data   (pair_data[i / 2]),
      .read_data    (read_data[i])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done_q <= '0;
    end else begin
      read_done_q <= read_now;
    end
  end

  // tested list read registers, one per bank
  for (genvar b = 0; b < 4; b++) begin : tested
    logic         tested_clk;
    logic [255:0] row_q;

    bme_clock_gate gate (
      .clk         (clk),
      .enable      (read_done_q[{tested_list, 2'(b)}] | reset),
      .test_enable (scan_en),
      .gated_clk   (tested_clk)
    );

    always_ff @(posedge tested_clk) begin
      row_q <= tested_list ? read_data[4 + b] : read_data[b];
    end

    assign tested_rows[256*b +: 256] = row_q;
  end

  // held list read registers, register j takes banks b with b mod ROWS = j
  for (genvar j = 0; j < ROWS; j++) begin : held
    logic [7:0]   select;
    logic [255:0] data;
    logic         held_clk;
    logic [255:0] row_q;

    always_comb begin
      data = '0;
      for (int i = 0; i < 8; i++) begin
        select[i] = read_done_q[i] & ((i / 4) != int'(tested_list)) & ((i % 4) % ROWS == j);
        data = data | ({256{select[i]}} & read_data[i]);
      end
    end

    bme_clock_gate gate (
      .clk         (clk),
      .enable      ((|select) | reset),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      row_q <= data;
    end

    assign held_rows[256*j +: 256] = row_q;
  end

  // ROWS = SAMPLES_PER_CYCLE / 8 drops any remainder: the design computes the
  // plan's results at 16 and 8 only, so any other size stops elaboration.
  if (SAMPLES_PER_CYCLE != 16 && SAMPLES_PER_CYCLE != 8) begin : unsupported_size
    $fatal(1, "bme_window_banks: SAMPLES_PER_CYCLE = %0d is not supported; the design computes 16 or 8", SAMPLES_PER_CYCLE);
  end

endmodule
