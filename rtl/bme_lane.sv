module bme_lane #(
  parameter int SAMPLES_PER_CYCLE = 16,
  parameter int OFFSET_X = 0,
  parameter int OFFSET_Y = 0
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            stage1_enable,
  input  logic                            stage2_enable,
  input  logic                            accumulate_enable,
  input  logic                            first,
  input  logic                            candidate_valid,
  input  logic [SAMPLES_PER_CYCLE*51-1:0] tested_views,
  input  logic [SAMPLES_PER_CYCLE*8-1:0]  held_samples,
  input  logic [SAMPLES_PER_CYCLE*8-1:0]  current_samples,
  input  logic [15:0]                     preload,
  output logic [15:0]                     cost
);

  localparam int ROWS = SAMPLES_PER_CYCLE / 8;
  localparam int VIEW = 17;
  localparam int SUM_WIDTH = (SAMPLES_PER_CYCLE > 8) ? 12 : 11;

  logic [7:0]           tested [SAMPLES_PER_CYCLE];
  logic [7:0]           difference [SAMPLES_PER_CYCLE];
  logic [7:0]           difference_q [SAMPLES_PER_CYCLE];
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH-1:0] sum_q;
  logic [15:0]          base;
  logic                 stage1_clk;
  logic                 stage2_clk;
  logic                 accumulate_clk;

  // tested pixels of this candidate, fixed columns of its own views
  always_comb begin
    for (int h = 0; h < ROWS; h++) begin
      for (int j = 0; j < 8; j++) begin
        tested[8*h + j] = tested_views[8*(((OFFSET_Y + 1)*ROWS + h)*VIEW + OFFSET_X + 1 + 2*j) +: 8];
      end
    end
  end

  // |c - ((a + b + 1) >> 1)| is taken from 2c - a - b, with both signs formed
  // in parallel to keep the carry chains short
  always_comb begin
    for (int s = 0; s < SAMPLES_PER_CYCLE; s++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [9:0] positive;
      logic [9:0] negative;
      // verilator lint_on UNUSEDSIGNAL
      positive = {1'b0, current_samples[8*s +: 8], 1'b0} - {2'b00, held_samples[8*s +: 8]} - {2'b00, tested[s]};
      negative = {2'b00, held_samples[8*s +: 8]} + {2'b00, tested[s]} + 10'd1 - {1'b0, current_samples[8*s +: 8], 1'b0};
      difference[s] = positive[9] ? negative[8:1] : positive[8:1];
    end
  end

  // stage 1, held in a stall and for an invalid candidate
  bme_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (stage1_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int s = 0; s < SAMPLES_PER_CYCLE; s++) begin
      difference_q[s] <= difference[s];
    end
  end

  // stage 2, adder tree
  always_comb begin
    sum = '0;
    for (int s = 0; s < SAMPLES_PER_CYCLE; s++) begin
      sum = sum + SUM_WIDTH'(difference_q[s]);
    end
  end

  bme_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage2_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    sum_q <= sum;
  end

  // accumulator, preloaded with the rate term
  assign base = first ? preload : cost;

  bme_clock_gate accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (candidate_valid) begin
      cost <= base + 16'(sum_q);
    end else begin
      cost <= 16'hffff;
    end
  end

endmodule
