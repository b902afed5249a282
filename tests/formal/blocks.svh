  always_comb begin
    // pair count of a block that is not loading
    for (int b = 0; b < 16; b++) begin
      if (gold.ctu_loader.block_state_q[b] != 2'd1) begin
        assert (gold.ctu_loader.block_pairs_q[b] == 3'd0);
      end
    end

    // a buffered pair for a block in use waits
    for (int i = 0; i < 2; i++) begin
      if (gold.ctu_loader.entry_valid_q[i] && gold.ctu_loader.block_busy[gold.ctu_loader.entry_block_q[i]]) begin
        assert (gold.ctu_loader.entry_blocked_q[i]);
      end
    end
  end
