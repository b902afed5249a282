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

  // full adders across three words, returned as {carry, sum}
  function automatic logic [23:0] compress(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    logic [10:0] majority;
    majority = (a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]);
    compress = {majority, 1'b0, a ^ b ^ c};
  endfunction

  logic [7:0]           tested [SAMPLES_PER_CYCLE];
  logic [7:0]           difference [SAMPLES_PER_CYCLE];
  logic [7:0]           difference_q [SAMPLES_PER_CYCLE];
  logic [11:0]          tree0 [16];
  logic [11:0]          tree1 [11];
  logic [11:0]          tree2 [8];
  logic [11:0]          tree3 [6];
  logic [11:0]          tree4 [4];
  logic [11:0]          tree5 [3];
  logic [11:0]          sum;
  logic [11:0]          carry;
  logic [11:0]          sum_q;
  logic [11:0]          carry_q;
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

  // stage 2, carry-save tree of 16 to 2
  // The carry word is added in the accumulator to keep this stage free of a carry
  // chain. A sum of 16 samples fits 12 bits, so the top carry is dropped.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      tree0[s] = (s < SAMPLES_PER_CYCLE) ? {4'b0000, difference_q[s % SAMPLES_PER_CYCLE]} : 12'd0;
    end
    for (int g = 0; g < 5; g++) begin
      {tree1[2*g + 1], tree1[2*g]} = compress(tree0[3*g], tree0[3*g + 1], tree0[3*g + 2]);
    end
    tree1[10] = tree0[15];
    for (int g = 0; g < 3; g++) begin
      {tree2[2*g + 1], tree2[2*g]} = compress(tree1[3*g], tree1[3*g + 1], tree1[3*g + 2]);
    end
    tree2[6] = tree1[9];
    tree2[7] = tree1[10];
    for (int g = 0; g < 2; g++) begin
      {tree3[2*g + 1], tree3[2*g]} = compress(tree2[3*g], tree2[3*g + 1], tree2[3*g + 2]);
    end
    tree3[4] = tree2[6];
    tree3[5] = tree2[7];
    for (int g = 0; g < 2; g++) begin
      {tree4[2*g + 1], tree4[2*g]} = compress(tree3[3*g], tree3[3*g + 1], tree3[3*g + 2]);
    end
    {tree5[1], tree5[0]} = compress(tree4[0], tree4[1], tree4[2]);
    tree5[2] = tree4[3];
    {carry, sum} = compress(tree5[0], tree5[1], tree5[2]);
  end

  bme_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage2_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    sum_q <= sum;
    carry_q <= carry;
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
      cost <= base + {4'b0000, sum_q} + {4'b0000, carry_q};
    end else begin
      cost <= 16'hffff;
    end
  end

  // ROWS = SAMPLES_PER_CYCLE / 8 drops any remainder: the design computes the
  // plan's results at 16 and 8 only, so any other size stops elaboration.
  if (SAMPLES_PER_CYCLE != 16 && SAMPLES_PER_CYCLE != 8) begin : unsupported_size
    $fatal(1, "bme_lane: SAMPLES_PER_CYCLE = %0d is not supported; the design computes 16 or 8", SAMPLES_PER_CYCLE);
  end

endmodule
