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
  input  logic                            write_valid,
  input  logic                            write_list,
  input  logic [1:0]                      write_bank,
  input  logic [5:0]                      write_address,
  input  logic [255:0]                    write_data,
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
      write_request[i] = write_valid & ({write_list, write_bank} == 3'(i));
      write_now[i] = write_request[i] & ~read_now[i];
    end
  end

  assign write_grant = |write_now;

  // banks
  for (genvar i = 0; i < 8; i++) begin : bank
    bme_sram_64x256 sram (
      .clk          (clk),
      .test_enable  (scan_en),
      .clock_enable (read_q[i] | write_request[i]),
      .enable       (read_now[i] | write_now[i]),
      .write        (write_now[i]),
      .address      (write_now[i] ? write_address : address_q[i]),
      .write_data   (write_data),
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

endmodule
