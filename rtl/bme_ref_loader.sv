module bme_ref_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         ref_fill_valid,
  input  logic [8:0]   ref_fill_addr,
  input  logic [255:0] ref_fill_data,
  input  logic         start_valid,
  input  logic [2:0]   start_slot,
  input  logic         start_release_slot,
  input  logic         free_slot_valid,
  input  logic [2:0]   free_slot,
  input  logic         write_grant,
  output logic         ref_fill_ready,
  output logic [7:0]   slot_valid,
  output logic         write_valid,
  output logic         write_list,
  output logic [1:0]   write_bank,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,
  output logic         force_write
);

  localparam int DEPTH = 4;
  localparam int SLOTS = 8;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;
  localparam logic [1:0] RETIRING = 2'd3;

  logic               row_valid_q;
  logic               row_taken_q;
  logic [8:0]         row_addr_q;
  logic [255:0]       row_data_q;
  logic               arrival;
  logic [2:0]         arrival_slot;
  logic               arrival_blocked;

  logic [8:0]         entry_addr_q [DEPTH];
  logic [255:0]       entry_data_q [DEPTH];
  logic [DEPTH-1:0]   entry_valid_q;
  logic [DEPTH-1:0]   entry_blocked_q;
  logic [1:0]         read_ptr_q;
  logic [1:0]         write_ptr_q;
  logic [2:0]         count_q;
  logic [2:0]         count_next;
  logic [DEPTH-1:0]   entering;
  logic [DEPTH-1:0]   leaving;
  logic [DEPTH-1:0]   kept_blocked;
  logic [DEPTH-1:0]   valid_next;
  logic [DEPTH-1:0]   blocked_next;
  logic               waiting_next;
  logic               space_next;

  logic [2:0]         entry_slot [DEPTH];
  logic [DEPTH-1:0]   entry_last;
  logic [DEPTH-1:0]   entry_unblock;
  logic [DEPTH-1:0]   entry_same_head;
  logic [DEPTH-1:0]   arrival_same;
  logic               arrival_same_head;
  logic [8:0]         head_addr;
  logic [2:0]         head_slot;
  logic               fire;
  logic               complete;

  logic [1:0]         slot_state_q [SLOTS];
  logic [5:0]         slot_rows_q [SLOTS];
  logic [SLOTS-1:0]   slot_busy;
  logic [SLOTS-1:0]   slot_last;
  logic [SLOTS-1:0]   slot_retiring;
  logic [SLOTS-1:0]   slot_write;
  logic [SLOTS-1:0]   slot_start;
  logic [SLOTS-1:0]   slot_unblock;

  logic               ready_q;

  // pin registers
  always_ff @(posedge clk) begin
    row_valid_q <= ref_fill_valid;
    row_taken_q <= ref_fill_ready;
  end

  always_ff @(posedge clk) begin
    if (ref_fill_ready) begin
      row_addr_q <= ref_fill_addr;
      row_data_q <= ref_fill_data;
    end
  end

  assign arrival = row_valid_q & row_taken_q;
  assign arrival_slot = row_addr_q[8:6];

  // head row
  assign head_addr = entry_addr_q[read_ptr_q];
  assign head_slot = head_addr[8:6];
  assign write_valid = entry_valid_q[read_ptr_q] & ~entry_blocked_q[read_ptr_q];
  assign write_list = head_addr[5];
  assign write_bank = head_addr[1:0];
  assign write_address = {head_slot, head_addr[4:2]};
  assign write_data = entry_data_q[read_ptr_q];
  assign fire = write_valid & write_grant;
  assign complete = fire & entry_last[read_ptr_q];

  // slot scoreboard
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam logic [2:0] ID = 3'(s);

    assign slot_busy[s] = slot_state_q[s][1];
    assign slot_last[s] = &slot_rows_q[s];
    assign slot_valid[s] = slot_state_q[s] == VALID;
    assign slot_retiring[s] = slot_state_q[s] == RETIRING;
    assign slot_write[s] = fire & (head_slot == ID);
    assign slot_start[s] = start_valid & start_release_slot & (start_slot == ID) & slot_valid[s];
    assign slot_unblock[s] = free_slot_valid & (free_slot == ID) & slot_retiring[s];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state_q[s] <= FREE;
        slot_rows_q[s] <= 6'd0;
      end else if (slot_write[s]) begin
        slot_state_q[s] <= slot_last[s] ? VALID : LOADING;
        slot_rows_q[s] <= slot_rows_q[s] + 6'd1;
      end else if (slot_start[s]) begin
        slot_state_q[s] <= RETIRING;
      end else if (slot_unblock[s]) begin
        slot_state_q[s] <= FREE;
        slot_rows_q[s] <= 6'd0;
      end
    end
  end

  // Each entry keeps a copy of its slot's busy bit (valid or retiring), updated with the
  // same events as the scoreboard, so that the head's write request comes from flops.
  // The lookups are made per entry, ahead of the late write grant.
  assign arrival_same_head = arrival_same[read_ptr_q];
  assign arrival_blocked = (slot_busy[arrival_slot] & ~slot_unblock[arrival_slot]) | (complete & arrival_same_head);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    localparam logic [1:0] ID = 2'(i);

    assign entry_slot[i] = entry_addr_q[i][8:6];
    assign entry_last[i] = slot_last[entry_slot[i]];
    assign entry_unblock[i] = free_slot_valid & (free_slot == entry_slot[i]) & slot_retiring[entry_slot[i]];
    assign entry_same_head[i] = entry_slot[i] == head_slot;
    assign arrival_same[i] = arrival_slot == entry_slot[i];

    assign entering[i] = arrival & (write_ptr_q == ID);
    assign leaving[i] = fire & (read_ptr_q == ID);
    assign kept_blocked[i] = (entry_blocked_q[i] & ~entry_unblock[i]) | (complete & entry_same_head[i]);
    assign valid_next[i] = entering[i] | (entry_valid_q[i] & ~leaving[i]);
    assign blocked_next[i] = entering[i] ? arrival_blocked : kept_blocked[i];

    always_ff @(posedge clk) begin
      if (entering[i]) begin
        entry_addr_q[i] <= row_addr_q;
        entry_data_q[i] <= row_data_q;
      end
    end
  end

  // buffer pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= '0;
      entry_blocked_q <= '0;
      read_ptr_q <= 2'd0;
      write_ptr_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      entry_valid_q <= valid_next;
      entry_blocked_q <= blocked_next;
      read_ptr_q <= read_ptr_q + {1'b0, fire};
      write_ptr_q <= write_ptr_q + {1'b0, arrival};
      count_q <= count_next;
    end
  end

  // ready and forced write
  assign count_next = count_q + {2'b0, arrival} - {2'b0, fire};
  assign waiting_next = |(valid_next & blocked_next);

  // The row taken at this edge is still unseen in the pin register. Ready stays high only
  // if that row and the next one both fit, unless no row could be taken at this edge.
  assign space_next = (count_next <= 3'd2) | ((count_next == 3'd3) & ~ref_fill_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
      force_write <= 1'b0;
    end else begin
      ready_q <= space_next & ~waiting_next;
      force_write <= (count_next == 3'd4) & ~waiting_next;
    end
  end

  assign ref_fill_ready = ready_q & ~reset;

endmodule
