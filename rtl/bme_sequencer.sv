module bme_sequencer #(
  parameter int SAMPLES_PER_CYCLE = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        job_valid,
  input  logic [7:0]  job_tag,
  input  logic [2:0]  job_slot,
  input  logic [3:0]  job_block,
  input  logic        job_release_slot,
  input  logic        job_release_block,
  input  logic [7:0]  slot_valid,
  input  logic [15:0] block_valid,
  output logic        job_pop,

  input  logic        ref_force_write,
  input  logic        ctu_force_write,
  input  logic        result_full,
  output logic        read_stall,
  output logic        stall_next,

  input  logic        update,
  input  logic [3:0]  winner,
  input  logic [4:0]  vector_l0_x,
  input  logic [4:0]  vector_l0_y,
  input  logic [4:0]  vector_l1_x,
  input  logic [4:0]  vector_l1_y,

  output logic                             tested_list,
  output logic [SAMPLES_PER_CYCLE/2-1:0]   phase,
  output logic                             setup_pending,
  output logic [79:0]                      tested_shift,
  output logic [SAMPLES_PER_CYCLE*5/2-1:0] held_shift,

  output logic        request_load,
  output logic [7:0]  bank_read,
  output logic [47:0] bank_address,
  output logic        ctu_read,
  output logic [7:0]  ctu_address,

  output logic                             read_valid,
  output logic [3:0]                       read_pair,
  output logic [SAMPLES_PER_CYCLE/2+7:0]   read_tested_rotation,
  output logic [SAMPLES_PER_CYCLE/8-1:0]   read_held_rotation,

  output logic        result_valid,
  output logic [7:0]  result_tag,
  output logic [2:0]  result_slot,
  output logic [3:0]  result_block,
  output logic        result_release_slot,
  output logic        result_release_block
);

  localparam int ROWS = SAMPLES_PER_CYCLE / 8;
  localparam int PAIRS = 16 / ROWS;
  localparam logic [3:0] LAST_PAIR = 4'(PAIRS - 1);
  localparam logic [4:0] CENTRE = 5'd8;
  localparam logic [4:0] FIRST_TESTED_ROW = CENTRE - 5'd1;

  // Copies of the shuffle controls. Each copy is its own always_ff with a keep
  // attribute, because synthesis merges flops that share D, clock and enable, and
  // a keep on the variable does not stop it.
  localparam int TESTED_SHIFT_COPIES = 16;
  localparam int HELD_SHIFT_COPIES = 4 * ROWS;
  localparam int PHASE_COPIES = 4 * ROWS;
  localparam int TESTED_ROTATION_COPIES = 2 * (ROWS + 2);

  // per bank {read, row / 4} for count rows starting at first_row
  function automatic logic [15:0] bank_rows(input logic [4:0] first_row, input int count);
    logic [1:0] offset;
    logic [2:0] quarter;
    for (int b = 0; b < 4; b++) begin
      offset = 2'(b) - first_row[1:0];
      quarter = 3'((first_row + {3'b000, offset}) >> 2);
      bank_rows[4*b +: 4] = {int'(offset) < count, quarter};
    end
  endfunction

  logic        busy_q;
  logic [2:0]  iteration_q;
  logic        iteration_load;
  logic [2:0]  iteration_next;
  logic        stall_q;
  logic        last_iteration;
  logic        runnable;
  logic        next_load;
  logic        performed;
  logic        more;

  logic        pending_q;
  logic [3:0]  pair_q;
  logic [4:0]  tested_row_q;
  logic [4:0]  held_row_q;

  logic        request_pending;
  logic [3:0]  request_pair;
  logic [4:0]  request_tested_row;
  logic [4:0]  request_held_row;
  logic        request_list;
  logic        request_phase;
  logic [2:0]  request_slot;
  logic [3:0]  request_block;
  logic [15:0] request_tested;
  logic [15:0] request_held;
  logic [4:0]  follow_tested_row;
  logic [4:0]  follow_held_row;
  logic [1:0]  held_option;

  logic        flight_valid_q;
  logic [3:0]  flight_pair_q;
  logic [1:0]  flight_tested_rotation_q;

  logic        setup_clk;
  logic [4:0]  tested_x;
  logic [4:0]  tested_y;
  logic [4:0]  held_x;
  logic [4:0]  held_y;
  logic [4:0]  tested_shift_next;
  logic [4:0]  held_shift_next;
  logic [4:0]  next_tested_row_q;
  logic [15:0] next_tested_request_q;
  logic [4:0]  next_held_row_q [3];
  logic [15:0] next_held_request_q [3];

  logic [7:0]  tag_q;
  logic [2:0]  slot_q;
  logic [3:0]  block_q;
  logic        release_slot_q;
  logic        release_block_q;

  // job start and stall
  assign runnable = job_valid & slot_valid[job_slot] & block_valid[job_block];
  assign job_pop = ~busy_q & runnable & ~reset;

  // An idle engine stalls only once its search has drained, so a job that is
  // not runnable never holds back the result of the one in flight. A pending
  // read implies a search in flight, where the idle term is zero, so read issue
  // and the bank enables take only the loader and result sources.
  assign read_stall = ref_force_write | ctu_force_write | result_full;
  assign stall_next = read_stall | (~busy_q & ~runnable);

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_q <= 1'b1;
    end else begin
      stall_q <= stall_next;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      tag_q <= job_tag;
      slot_q <= job_slot;
      block_q <= job_block;
      release_slot_q <= job_release_slot;
      release_block_q <= job_release_block;
    end
  end

  assign result_tag = tag_q;
  assign result_slot = slot_q;
  assign result_block = block_q;
  assign result_release_slot = release_slot_q;
  assign result_release_block = release_block_q;

  // iterations
  assign last_iteration = iteration_q == 3'd5;
  assign tested_list = ~iteration_q[0];
  assign next_load = update & ~last_iteration;
  assign iteration_load = job_pop | next_load;
  assign iteration_next = job_pop ? 3'd0 : iteration_q + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else if (job_pop) begin
      busy_q <= 1'b1;
    end else if (update) begin
      busy_q <= ~last_iteration;
    end
  end

  // kept too, or synthesis merges it into a phase copy
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      iteration_q <= 3'd0;
    end else if (iteration_load) begin
      iteration_q <= iteration_next;
    end
  end

  // phase copies, iteration_q[0] duplicated
  for (genvar c = 0; c < PHASE_COPIES; c++) begin : phase_copy
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        phase[c] <= 1'b0;
      end else if (iteration_load) begin
        phase[c] <= iteration_next[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= update & last_iteration;
    end
  end

  // read issue
  assign performed = pending_q & ~read_stall;
  assign more = pair_q != LAST_PAIR;
  assign request_load = job_pop | next_load | performed;
  assign follow_tested_row = tested_row_q + 5'(ROWS);
  assign follow_held_row = held_row_q + 5'(ROWS);

  always_comb begin
    case (winner)
      4'd1, 4'd2, 4'd3: held_option = 2'd0;
      4'd6, 4'd7, 4'd8: held_option = 2'd2;
      default: held_option = 2'd1;
    endcase
  end

  always_comb begin
    if (job_pop) begin
      request_pending = 1'b1;
      request_pair = 4'd0;
      request_tested_row = FIRST_TESTED_ROW;
      request_held_row = CENTRE;
      request_tested = bank_rows(FIRST_TESTED_ROW, ROWS + 2);
      request_held = bank_rows(CENTRE, ROWS);
      request_list = 1'b1;
      request_phase = 1'b0;
      request_slot = job_slot;
      request_block = job_block;
    end else if (!pending_q) begin
      request_pending = 1'b1;
      request_pair = 4'd0;
      request_tested_row = next_tested_row_q;
      request_held_row = next_held_row_q[held_option];
      request_tested = next_tested_request_q;
      request_held = next_held_request_q[held_option];
      request_list = ~tested_list;
      request_phase = ~iteration_q[0];
      request_slot = slot_q;
      request_block = block_q;
    end else begin
      request_pending = more;
      request_pair = pair_q + 4'd1;
      request_tested_row = follow_tested_row;
      request_held_row = follow_held_row;
      request_tested = bank_rows(follow_tested_row, ROWS + 2);
      request_held = bank_rows(follow_held_row, ROWS);
      request_list = tested_list;
      request_phase = iteration_q[0];
      request_slot = slot_q;
      request_block = block_q;
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 4; b++) begin
        if (request_list == l[0]) begin
          bank_read[4*l + b] = request_pending & request_tested[4*b + 3];
          bank_address[6*(4*l + b) +: 6] = {request_slot, request_tested[4*b +: 3]};
        end else begin
          bank_read[4*l + b] = request_pending & request_held[4*b + 3];
          bank_address[6*(4*l + b) +: 6] = {request_slot, request_held[4*b +: 3]};
        end
      end
    end
  end

  // one current word covers two block rows
  if (ROWS == 2) begin : ctu_pair
    assign ctu_read = request_pending;
    assign ctu_address = {request_block, request_phase, request_pair[2:0]};
  end else begin : ctu_row
    assign ctu_read = request_pending & ~request_pair[0];
    assign ctu_address = {request_block, request_phase, request_pair[3:1]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else if (request_load) begin
      pending_q <= request_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      pair_q <= request_pair;
      tested_row_q <= request_tested_row;
      held_row_q <= request_held_row;
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid_q <= 1'b0;
    end else begin
      flight_valid_q <= performed;
    end
  end

  always_ff @(posedge clk) begin
    if (performed) begin
      flight_pair_q <= pair_q;
      flight_tested_rotation_q <= tested_row_q[1:0];
    end
  end

  // read register stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (!stall_q) begin
      read_valid <= flight_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid_q) begin
      read_pair <= flight_pair_q;
    end
  end

  for (genvar c = 0; c < TESTED_ROTATION_COPIES; c++) begin : tested_rotation_copy
    (* keep *) always_ff @(posedge clk) begin
      if (flight_valid_q) begin
        read_tested_rotation[2*c +: 2] <= flight_tested_rotation_q;
      end
    end
  end

  // Only the low bit picks the held register of a row pair, and a single row
  // needs no pick.
  if (ROWS == 2) begin : held_rotation
    logic flight_q;

    always_ff @(posedge clk) begin
      if (performed) begin
        flight_q <= held_row_q[0];
      end
    end

    for (genvar c = 0; c < ROWS; c++) begin : copy
      (* keep *) always_ff @(posedge clk) begin
        if (flight_valid_q) begin
          read_held_rotation[c] <= flight_q;
        end
      end
    end
  end else begin : held_rotation_unused
    assign read_held_rotation = '0;
  end

  // iteration setup, one cycle after the vectors change
  always_ff @(posedge clk) begin
    if (reset) begin
      setup_pending <= 1'b0;
    end else if (job_pop || next_load) begin
      setup_pending <= 1'b1;
    end else if (!stall_q) begin
      setup_pending <= 1'b0;
    end
  end

  assign tested_x = tested_list ? vector_l1_x : vector_l0_x;
  assign tested_y = tested_list ? vector_l1_y : vector_l0_y;
  assign held_x = tested_list ? vector_l0_x : vector_l1_x;
  assign held_y = tested_list ? vector_l0_y : vector_l1_y;

  bme_clock_gate setup_gate (
    .clk         (clk),
    .enable      ((setup_pending & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  // The next iteration tests the list held now, and holds this list at one of
  // three rows picked by the winner, so its first read is ready at the update.
  always_ff @(posedge setup_clk) begin
    next_tested_row_q <= CENTRE - 5'd1 + held_y;
    next_tested_request_q <= bank_rows(CENTRE - 5'd1 + held_y, ROWS + 2);
    for (int n = 0; n < 3; n++) begin
      next_held_row_q[n] <= CENTRE - 5'd1 + tested_y + 5'(n);
      next_held_request_q[n] <= bank_rows(CENTRE - 5'd1 + tested_y + 5'(n), ROWS);
    end
  end

  // shift copies
  assign tested_shift_next = CENTRE - 5'd1 + tested_x;
  assign held_shift_next = CENTRE + held_x;

  for (genvar c = 0; c < TESTED_SHIFT_COPIES; c++) begin : tested_shift_copy
    (* keep *) always_ff @(posedge setup_clk) begin
      tested_shift[5*c +: 5] <= tested_shift_next;
    end
  end

  for (genvar c = 0; c < HELD_SHIFT_COPIES; c++) begin : held_shift_copy
    (* keep *) always_ff @(posedge setup_clk) begin
      held_shift[5*c +: 5] <= held_shift_next;
    end
  end

  // ROWS = SAMPLES_PER_CYCLE / 8 drops any remainder: the design computes the
  // plan's results at 16 and 8 only, so any other size stops elaboration.
  if (SAMPLES_PER_CYCLE != 16 && SAMPLES_PER_CYCLE != 8) begin : unsupported_size
    $fatal(1, "bme_sequencer: SAMPLES_PER_CYCLE = %0d is not supported; the design computes 16 or 8", SAMPLES_PER_CYCLE);
  end

endmodule
