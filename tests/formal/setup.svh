  function automatic logic [15:0] bank_rows(input logic [4:0] first_row, input int count);
    logic [1:0] offset;
    logic [2:0] quarter;
    for (int b = 0; b < 4; b++) begin
      offset = 2'(b) - first_row[1:0];
      quarter = 3'((first_row + {3'b000, offset}) >> 2);
      bank_rows[4*b +: 4] = {int'(offset) < count, quarter};
    end
  endfunction

  function automatic logic [3:0] bit_length(input logic [10:0] value);
    logic [10:0] magnitude;
    magnitude = value[10] ? -value : value;
    bit_length = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (magnitude[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  function automatic int offset_x(input int k);
    int position;
    position = (k < 5) ? k - 1 : k;
    return (k == 0) ? 0 : position % 3 - 1;
  endfunction

  function automatic int offset_y(input int k);
    int position;
    position = (k < 5) ? k - 1 : k;
    return (k == 0) ? 0 : position / 3 - 1;
  endfunction

  // setup done for the running iteration, and the rate stages behind it
  logic steady, differenced, measured, rated;
  assign steady = gold.sequencer.busy_q & ~gold.sequencer.setup_pending;
  assign differenced = steady & ~gold.select.difference_valid;
  assign measured = differenced & ~gold.select.length_valid;
  assign rated = measured & ~gold.select.bits_valid;

  // what each setup register holds once loaded
  logic [8:0]   valid_now;
  logic [10:0]  tested_difference_x_now [3];
  logic [10:0]  tested_difference_y_now [3];
  logic [10:0]  held_difference_x_now;
  logic [10:0]  held_difference_y_now;
  logic [3:0]   tested_length_x_now [3];
  logic [3:0]   tested_length_y_now [3];
  logic [4:0]   held_length_now;
  logic [5:0]   half_bits_now [9];
  logic [143:0] preload_now;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      valid_now[k] = (k == 0) ? 1'b1 : gold.select.valid_x[offset_x(k) + 1] & gold.select.valid_y[offset_y(k) + 1];
    end
    for (int n = 0; n < 3; n++) begin
      tested_difference_x_now[n] = {{5{gold.select.candidate_x[n][5]}}, gold.select.candidate_x[n]}
                                 - {gold.select.tested_pred_x[9], gold.select.tested_pred_x};
      tested_difference_y_now[n] = {{5{gold.select.candidate_y[n][5]}}, gold.select.candidate_y[n]}
                                 - {gold.select.tested_pred_y[9], gold.select.tested_pred_y};
      tested_length_x_now[n] = bit_length(gold.select.tested_difference_x[n]);
      tested_length_y_now[n] = bit_length(gold.select.tested_difference_y[n]);
    end
    held_difference_x_now = {{6{gold.select.held_x[4]}}, gold.select.held_x} - {gold.select.held_pred_x[9], gold.select.held_pred_x};
    held_difference_y_now = {{6{gold.select.held_y[4]}}, gold.select.held_y} - {gold.select.held_pred_y[9], gold.select.held_pred_y};
    held_length_now = 5'(bit_length(gold.select.held_difference_x)) + 5'(bit_length(gold.select.held_difference_y));
    for (int k = 0; k < 9; k++) begin
      half_bits_now[k] = 6'(gold.select.held_length) + 6'(gold.select.tested_length_x[offset_x(k) + 1])
                       + 6'(gold.select.tested_length_y[offset_y(k) + 1]) + 6'd2;
      preload_now[16*k +: 16] = {1'b0, gold.select.multiple[gold.select.half_bits[k][5:3]]
                              + {3'b000, gold.select.multiple[gold.select.half_bits[k][2:0]][14:3]}};
    end
  end

  always_comb begin
    // setup flag of both copies
    assert (!gold.sequencer.setup_pending || gold.sequencer.busy_q);
    assert (!gold.sequencer.busy_q || mutant.sequencer.setup_pending);
    assert (!steady || mutant.select.difference_valid);
    assert (!differenced || mutant.select.length_valid);
    assert (!measured || mutant.select.bits_valid);

    // no row reaches the read register before its setup, nor a stage before its rate term
    assert (!gold.sequencer.setup_pending || !(gold.sequencer.read_valid || gold.shuffle.valid || gold.lane_array.stage1_valid
                                               || gold.lane_array.stage2_valid || gold.lane_array.cost_valid
                                               || gold.select.minimum1_valid || gold.select.minimum2_valid));
    assert (!gold.shuffle.valid || differenced);
    assert (!gold.lane_array.stage1_valid || measured);
    assert (!gold.lane_array.stage2_valid || rated);

    // iteration setup
    if (steady) begin
      assert (gold.sequencer.tested_shift == {16{gold.sequencer.tested_shift_next}});
      assert (mutant.sequencer.tested_shift == {16{gold.sequencer.tested_shift_next}});
      assert (gold.sequencer.held_shift == {8{gold.sequencer.held_shift_next}});
      assert (mutant.sequencer.held_shift == {8{gold.sequencer.held_shift_next}});
      assert (gold.sequencer.next_tested_row_q == 5'd7 + gold.sequencer.held_y);
      assert (mutant.sequencer.next_tested_row_q == 5'd7 + gold.sequencer.held_y);
      assert (gold.sequencer.next_tested_request_q == bank_rows(5'd7 + gold.sequencer.held_y, 4));
      assert (mutant.sequencer.next_tested_request_q == bank_rows(5'd7 + gold.sequencer.held_y, 4));
      for (int n = 0; n < 3; n++) begin
        assert (gold.sequencer.next_held_row_q[n] == 5'd7 + gold.sequencer.tested_y + 5'(n));
        assert (mutant.sequencer.next_held_row_q[n] == 5'd7 + gold.sequencer.tested_y + 5'(n));
        assert (gold.sequencer.next_held_request_q[n] == bank_rows(5'd7 + gold.sequencer.tested_y + 5'(n), 2));
        assert (mutant.sequencer.next_held_request_q[n] == bank_rows(5'd7 + gold.sequencer.tested_y + 5'(n), 2));
      end
    end

    // rate stages, each once its input has settled
    if (steady) begin
      assert (gold.select.candidate_valid == valid_now);
      assert (mutant.select.candidate_valid == valid_now);
      for (int n = 0; n < 3; n++) begin
        assert (gold.select.tested_difference_x[n] == tested_difference_x_now[n]);
        assert (mutant.select.tested_difference_x[n] == tested_difference_x_now[n]);
        assert (gold.select.tested_difference_y[n] == tested_difference_y_now[n]);
        assert (mutant.select.tested_difference_y[n] == tested_difference_y_now[n]);
      end
      assert (gold.select.held_difference_x == held_difference_x_now);
      assert (mutant.select.held_difference_x == held_difference_x_now);
      assert (gold.select.held_difference_y == held_difference_y_now);
      assert (mutant.select.held_difference_y == held_difference_y_now);
    end
    if (differenced) begin
      for (int n = 0; n < 3; n++) begin
        assert (gold.select.tested_length_x[n] == tested_length_x_now[n]);
        assert (mutant.select.tested_length_x[n] == tested_length_x_now[n]);
        assert (gold.select.tested_length_y[n] == tested_length_y_now[n]);
        assert (mutant.select.tested_length_y[n] == tested_length_y_now[n]);
      end
      assert (gold.select.held_length == held_length_now);
      assert (mutant.select.held_length == held_length_now);
    end
    if (measured) begin
      for (int k = 0; k < 9; k++) begin
        assert (gold.select.half_bits[k] == half_bits_now[k]);
        assert (mutant.select.half_bits[k] == half_bits_now[k]);
      end
    end
    if (rated) begin
      assert (gold.select.preload == preload_now);
      assert (mutant.select.preload == preload_now);
    end

    // shuffle and lane registers wherever they are used
    if (gold.shuffle.valid) begin
      assert (gold.shuffle.tested_views == mutant.shuffle.tested_views);
      assert (gold.shuffle.held_samples == mutant.shuffle.held_samples);
    end
  end

  for (genvar k = 0; k < 9; k++) begin : lane_rows
    always_comb begin
      if (gold.lane_array.stage1_valid && gold.select.candidate_valid[k]) begin
        assert (gold.lane_array.lane[k].candidate.difference_q == mutant.lane_array.lane[k].candidate.difference_q);
      end
      if (gold.lane_array.stage2_valid && gold.select.candidate_valid[k]) begin
        assert (gold.lane_array.lane[k].candidate.sum_q == mutant.lane_array.lane[k].candidate.sum_q);
        assert (gold.lane_array.lane[k].candidate.carry_q == mutant.lane_array.lane[k].candidate.carry_q);
      end
    end
  end

  // the minimum, and the result word that reads the rate terms
  always_comb begin
    assert (!gold.lane_array.cost_valid || rated);
    assert (!gold.select.minimum1_valid || rated);
    assert (!gold.select.minimum2_valid || rated);
    if (gold.sequencer.result_valid) begin
      assert (mutant.select.preload == gold.select.preload);
    end
  end
