module bme_cmd_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        cmd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] cmd_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        job_pop,
  output logic        cmd_ready,
  output logic        job_valid,
  output logic [7:0]  job_tag,
  output logic [2:0]  job_slot,
  output logic [3:0]  job_block,
  output logic        job_release_slot,
  output logic        job_release_block,
  output logic [39:0] job_pred,
  output logic [11:0] job_lambda,
  output logic [3:0]  job_hlimit,
  output logic [3:0]  job_vlimit
);

  localparam int DEPTH = 4;

  localparam logic [1:0] KIND_HEAD = 2'd0;
  localparam logic [1:0] KIND_PRED = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  typedef struct packed {
    logic [7:0]  tag;
    logic [2:0]  slot;
    logic [3:0]  block;
    logic        release_slot;
    logic        release_block;
    logic [39:0] pred;
    logic [11:0] lambda;
    logic [3:0]  hlimit;
    logic [3:0]  vlimit;
  } job_entry_t;

  logic             word_valid_q;
  logic             word_taken_q;
  logic [1:0]       word_kind_q;
  logic [39:0]      word_field_q;
  logic             ready_q;
  logic             word;
  logic             is_head;
  logic             is_pred;
  logic             is_config;
  logic             push;
  logic             pop;
  logic             head_valid_q;
  logic [16:0]      head_q;
  logic [11:0]      lambda_q;
  logic [3:0]       hlimit_q;
  logic [3:0]       vlimit_q;
  logic [3:0]       hlimit_word;
  logic [3:0]       vlimit_word;
  job_entry_t       incoming;
  job_entry_t       oldest;
  job_entry_t       entry_q [DEPTH];
  logic [DEPTH-1:0] entry_valid_q;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] load_new;
  logic [DEPTH-1:0] entry_valid_next;

  // pin registers
  always_ff @(posedge clk) begin
    word_valid_q <= cmd_valid;
    word_taken_q <= cmd_ready;
  end

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      word_kind_q <= cmd_data[63:62];
      word_field_q <= cmd_data[39:0];
    end
  end

  // word decode
  assign word = word_valid_q & word_taken_q;
  assign is_head = word & (word_kind_q == KIND_HEAD);
  assign is_pred = word & (word_kind_q == KIND_PRED);
  assign is_config = word & (word_kind_q == KIND_CONFIG);
  assign push = is_pred & head_valid_q;

  // held head word
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
    end else if (word) begin
      head_valid_q <= is_head;
    end
  end

  always_ff @(posedge clk) begin
    if (is_head) begin
      head_q <= word_field_q[16:0];
    end
  end

  // configuration
  assign hlimit_word = (word_field_q[15:12] > 4'd8) ? 4'd8 : word_field_q[15:12];
  assign vlimit_word = (word_field_q[19:16] > 4'd8) ? 4'd8 : word_field_q[19:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      lambda_q <= 12'd0;
      hlimit_q <= 4'd8;
      vlimit_q <= 4'd8;
    end else if (is_config) begin
      lambda_q <= word_field_q[11:0];
      hlimit_q <= hlimit_word;
      vlimit_q <= vlimit_word;
    end
  end

  // job queue
  assign incoming.tag = head_q[7:0];
  assign incoming.slot = head_q[10:8];
  assign incoming.block = head_q[14:11];
  assign incoming.release_slot = head_q[15];
  assign incoming.release_block = head_q[16];
  assign incoming.pred = word_field_q;
  assign incoming.lambda = lambda_q;
  assign incoming.hlimit = hlimit_q;
  assign incoming.vlimit = vlimit_q;

  assign pop = job_pop & entry_valid_q[0];
  assign kept_valid = pop ? {1'b0, entry_valid_q[DEPTH-1:1]} : entry_valid_q;
  assign load_new = {DEPTH{push}} & ~kept_valid & {kept_valid[DEPTH-2:0], 1'b1};
  assign entry_valid_next = kept_valid | load_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= entry_valid_next;
    end
  end

  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (load_new[i]) begin
        entry_q[i] <= incoming;
      end else if (pop) begin
        entry_q[i] <= entry_q[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_new[DEPTH-1]) begin
      entry_q[DEPTH-1] <= incoming;
    end
  end

  // A predictor word needs a free entry two edges after its transfer. Two words in a row
  // never both push, so one free entry after this edge is enough for the next transfer.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~entry_valid_next[DEPTH-1];
    end
  end

  assign cmd_ready = ready_q & ~reset;

  // oldest job
  assign oldest = entry_q[0];
  assign job_valid = entry_valid_q[0];
  assign job_tag = oldest.tag;
  assign job_slot = oldest.slot;
  assign job_block = oldest.block;
  assign job_release_slot = oldest.release_slot;
  assign job_release_block = oldest.release_block;
  assign job_pred = oldest.pred;
  assign job_lambda = oldest.lambda;
  assign job_hlimit = oldest.hlimit;
  assign job_vlimit = oldest.vlimit;

endmodule
