module bme_shuffle #(
  parameter int SAMPLES_PER_CYCLE = 16
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             stall_next,
  input  logic                             read_valid,
  input  logic [3:0]                       read_pair,
  input  logic [SAMPLES_PER_CYCLE/2+7:0]   read_tested_rotation,
  input  logic [SAMPLES_PER_CYCLE/8-1:0]   read_held_rotation,
  input  logic [79:0]                      tested_shift,
  input  logic [SAMPLES_PER_CYCLE*5/2-1:0] held_shift,
  input  logic [SAMPLES_PER_CYCLE/2-1:0]   phase,
  input  logic [1023:0]                    tested_rows,
  input  logic [SAMPLES_PER_CYCLE*32-1:0]  held_rows,
  input  logic [127:0]                     current_word,
  output logic                             valid,
  output logic                             first,
  output logic                             last,
  output logic [SAMPLES_PER_CYCLE*51-1:0]  tested_views,
  output logic [SAMPLES_PER_CYCLE*8-1:0]   held_samples,
  output logic [SAMPLES_PER_CYCLE*8-1:0]   current_samples
);

  localparam int ROWS = SAMPLES_PER_CYCLE / 8;
  localparam int PAIRS = 16 / ROWS;
  localparam int STRIP = 18;
  localparam int VIEW = 17;
  localparam int HELD = 16;
  localparam int GROUPS = 4;
  localparam int HALVES = 2;

  logic [7:0]                      tested_stage [4][6][32];
  logic [7:0]                      shifted [4][STRIP];
  logic [7:0]                      half_turned [4][STRIP];
  logic [7:0]                      strip [ROWS+2][STRIP];
  logic                            row_parity;
  logic                            view_phase [3*ROWS];
  logic [7:0]                      held_stage [ROWS][6][32];
  logic                            held_phase [ROWS];
  logic [7:0]                      held_picked [ROWS][8];
  logic [SAMPLES_PER_CYCLE*51-1:0] views;
  logic [SAMPLES_PER_CYCLE*8-1:0]  held;
  logic [SAMPLES_PER_CYCLE*8-1:0]  current;
  logic                            stall_q;
  logic                            data_clk;

  // The rotators take the largest step first, so stage s, which moves by 2^s,
  // builds only the pixels that the smaller steps after it still need.
  function automatic int stage_width(input int needed, input int stage);
    return (needed + (1 << stage) - 1 < 32) ? needed + (1 << stage) - 1 : 32;
  endfunction

  // Copy (row, group) of a shift steers one quarter of the pixels of every
  // stage of that row, and stage s takes bit s of it.
  function automatic int shift_copy(input int row, input int pixel, input int width);
    return row * GROUPS + pixel * GROUPS / width;
  endfunction

  // tested rotators, pixel x of the result is pixel (x + shift) mod 32 of the row
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int x = 0; x < 32; x++) begin
        tested_stage[b][5][x] = tested_rows[256*b + 8*x +: 8];
      end
      for (int s = 4; s >= 0; s--) begin
        for (int x = 0; x < 32; x++) begin
          if (x >= stage_width(STRIP, s)) begin
            tested_stage[b][s][x] = '0;
          end else if (tested_shift[5*shift_copy(b, x, stage_width(STRIP, s)) + s]) begin
            tested_stage[b][s][x] = tested_stage[b][s+1][(x + (1 << s)) % 32];
          end else begin
            tested_stage[b][s][x] = tested_stage[b][s+1][x];
          end
        end
      end
      for (int x = 0; x < STRIP; x++) begin
        shifted[b][x] = tested_stage[b][0][x];
      end
    end
  end

  // Strip row i is bank (rotation + i) mod 4, turned by two rows and then one.
  // Copy (i, half) steers strip row i and row i of the first turn.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int x = 0; x < STRIP; x++) begin
        if (read_tested_rotation[2*(HALVES*(b % (ROWS + 2)) + x*HALVES/STRIP) + 1]) begin
          half_turned[b][x] = shifted[(b + 2) % 4][x];
        end else begin
          half_turned[b][x] = shifted[b][x];
        end
      end
    end
    for (int i = 0; i < ROWS + 2; i++) begin
      for (int x = 0; x < STRIP; x++) begin
        if (read_tested_rotation[2*(HALVES*i + x*HALVES/STRIP)]) begin
          strip[i][x] = half_turned[(i + 1) % 4][x];
        end else begin
          strip[i][x] = half_turned[i][x];
        end
      end
    end
  end

  // checkerboard phase of each block row in this cycle
  assign row_parity = (ROWS == 1) ? read_pair[0] : 1'b0;

  // View (c, h) is strip row c + h at the phase of block row h, so a lane with
  // vertical offset c - 1 reads fixed columns in every phase. Each view has its
  // own phase copy, and the copies after them go to the held rows.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int h = 0; h < ROWS; h++) begin
        view_phase[c*ROWS + h] = phase[c*ROWS + h] ^ row_parity ^ h[0];
        for (int m = 0; m < VIEW; m++) begin
          views[8*((c*ROWS + h)*VIEW + m) +: 8] = strip[c + h][m + int'(view_phase[c*ROWS + h])];
        end
      end
    end
  end

  // held rotators, then the phase of the block row that each bank row will feed
  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      for (int x = 0; x < 32; x++) begin
        held_stage[j][5][x] = held_rows[256*j + 8*x +: 8];
      end
      for (int s = 4; s >= 0; s--) begin
        for (int x = 0; x < 32; x++) begin
          if (x >= stage_width(HELD, s)) begin
            held_stage[j][s][x] = '0;
          end else if (held_shift[5*shift_copy(j, x, stage_width(HELD, s)) + s]) begin
            held_stage[j][s][x] = held_stage[j][s+1][(x + (1 << s)) % 32];
          end else begin
            held_stage[j][s][x] = held_stage[j][s+1][x];
          end
        end
      end
    end
    for (int j = 0; j < ROWS; j++) begin
      held_phase[j] = phase[3*ROWS + j] ^ row_parity ^ j[0] ^ ((ROWS == 2) & read_held_rotation[j]);
      for (int n = 0; n < 8; n++) begin
        held_picked[j][n] = held_stage[j][0][2*n + int'(held_phase[j])];
      end
    end
  end

  // bank row j feeds block row (j - rotation) mod ROWS
  always_comb begin
    for (int h = 0; h < ROWS; h++) begin
      for (int n = 0; n < 8; n++) begin
        if (ROWS == 2 && read_held_rotation[h]) begin
          held[8*(8*h + n) +: 8] = held_picked[(h + 1) % ROWS][n];
        end else begin
          held[8*(8*h + n) +: 8] = held_picked[h][n];
        end
      end
    end
  end

  // current samples
  if (ROWS == 2) begin : current_pair
    assign current = current_word;
  end else begin : current_row
    assign current = row_parity ? current_word[127:64] : current_word[63:0];
  end

  // stall copy for this unit
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      stall_q <= 1'b1;
    end else begin
      stall_q <= stall_next;
    end
  end

  // shuffle register
  bme_clock_gate data_gate (
    .clk         (clk),
    .enable      ((~stall_q & read_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tested_views <= views;
    held_samples <= held;
    current_samples <= current;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (!stall_q) begin
      valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_q && read_valid) begin
      first <= read_pair == 4'd0;
      last <= read_pair == 4'(PAIRS - 1);
    end
  end

  // ROWS = SAMPLES_PER_CYCLE / 8 drops any remainder: the design computes the
  // plan's results at 16 and 8 only, so any other size stops elaboration.
  if (SAMPLES_PER_CYCLE != 16 && SAMPLES_PER_CYCLE != 8) begin : unsupported_size
    $fatal(1, "bme_shuffle: SAMPLES_PER_CYCLE = %0d is not supported; the design computes 16 or 8", SAMPLES_PER_CYCLE);
  end

endmodule
