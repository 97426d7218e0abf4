// ===========================================================================
// dru_ftq.sv : fetch-target queue with its macros and readers
// ===========================================================================

module dru_ftq
  import dru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // West: predictor enqueue
  input  logic [BLOCKS-1:0]                    enq_valid,
  output logic [BLOCKS-1:0]                    enq_ready,
  input  logic [BLOCKS-1:0][WORD_W-1:0]        enq_startpc,
  input  logic [BLOCKS-1:0][WORD_W-1:0]        enq_target,
  input  logic [BLOCKS-1:0][WORD_W-1:0]        enq_snap,
  input  logic [BLOCKS-1:0][WORD_W-1:0]        enq_meta0,
  input  logic [BLOCKS-1:0][WORD_W-1:0]        enq_meta1,

  // Redirect window and registered winner
  input  logic                                 path_hold,
  input  logic                                 flush_valid,
  input  logic                                 winner_valid,
  input  logic [QIDX_W-1:0]                    winner_qidx,
  input  logic [2:0]                           winner_slot,
  input  logic                                 winner_taken,
  input  logic                                 winner_from_exec,
  input  logic                                 winner_late,

  // Commit pointer
  input  logic [QIDX_W-1:0]                    commit_ptr,

  // East port transfers
  input  logic [BLOCKS-1:0]                    decode_fire,
  input  logic [BLOCKS-1:0][QIDX_W-1:0]        decode_qidx,

  // Decode reader
  input  logic [BLOCKS-1:0]                    d1_valid,
  input  logic [BLOCKS-1:0][QIDX_W-1:0]        d1_qidx,
  output logic [BLOCKS-1:0][HIST_PTR_W-1:0]    d2_hist_ptr,

  // Entry state of the execute candidates
  input  logic [3:0][QIDX_W-1:0]               check_qidx,
  output logic [3:0]                           check_in_queue,
  output logic [3:0]                           check_decoded,
  output logic [3:0]                           check_recorded,
  output logic [3:0][2:0]                      check_slot,
  output logic [3:0]                           check_by_exec,

  // Execute reader, captured on the redirect transfer
  input  logic                                 redirect_fire,
  input  logic                                 redirect_bank,
  output logic [PC_W-4:0]                      repair_start_base,
  output logic [PC_W-1:0]                      repair_pred_target,
  output logic [61:0]                          repair_snap,

  // West: predictor update
  output logic [BLOCKS-1:0]                    update_valid,
  input  logic [BLOCKS-1:0]                    update_ready,
  output logic [BLOCKS-1:0][QIDX_W-1:0]        update_qidx,
  output logic [BLOCKS-1:0][WORD_W-1:0]        update_startpc,
  output logic [BLOCKS-1:0][WORD_W-1:0]        update_target,
  output logic [BLOCKS-1:0][WORD_W-1:0]        update_snap,
  output logic [BLOCKS-1:0][WORD_W-1:0]        update_meta0,
  output logic [BLOCKS-1:0][WORD_W-1:0]        update_meta1,
  output logic [BLOCKS-1:0]                    update_mispredict,
  output logic [BLOCKS-1:0][2:0]               update_exit_slot,
  output logic [BLOCKS-1:0]                    update_exit_taken
);

  localparam int BANKS   = 2;
  localparam int INDEX_W = 7;
  localparam int COUNT_W = $clog2(BLOCKS + 1);

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------

  logic [QIDX_W-1:0]   tail;
  logic [QIDX_W-1:0]   tail_now;
  logic [QIDX_W-1:0]   head;
  logic [QIDX_W-1:0]   occupancy;
  logic [BLOCKS-1:0]   enq_accept;
  logic [COUNT_W-1:0]  enq_count;
  logic [COUNT_W-1:0]  free_count;

  // The trim to k + 1 counts from the cycle that shows the flush.
  assign tail_now  = flush_valid ? winner_qidx + 1'b1 : tail;
  assign occupancy = tail_now - head;

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      enq_ready[b] = ~rst & (occupancy <= QIDX_W'(ENTRIES - 1 - b));
    end
  end

  // Enqueues in the redirect window change no state.
  always_comb begin
    enq_accept = enq_valid & enq_ready & {BLOCKS{~path_hold}};
    for (int b = 1; b < BLOCKS; b++) begin
      enq_accept[b] &= enq_accept[0];
    end
    enq_count = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      enq_count += COUNT_W'(enq_accept[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
    end else begin
      tail <= tail_now + QIDX_W'(enq_count);
      head <= head + QIDX_W'(free_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Enqueue registers
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]               bank_load;
  logic [BANKS-1:0]               bank_port;
  logic [BANKS-1:0][QIDX_W-1:0]   bank_qidx_next;
  logic [BANKS-1:0]               bank_clk;
  logic [BANKS-1:0]               bank_write;
  logic [BANKS-1:0][QIDX_W-1:0]   bank_qidx;
  logic [BANKS-1:0][WORD_W-1:0]   bank_startpc;
  logic [BANKS-1:0][WORD_W-1:0]   bank_target;
  logic [BANKS-1:0][WORD_W-1:0]   bank_snap;
  logic [BANKS-1:0][WORD_W-1:0]   bank_meta0;
  logic [BANKS-1:0][WORD_W-1:0]   bank_meta1;

  // Port 0 writes the bank of the tail, port 1 the other bank.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_port[k]      = (BLOCKS > 1) && (tail[0] != 1'(k));
      bank_qidx_next[k] = tail + QIDX_W'(bank_port[k]);
      if (BLOCKS > 1) begin
        bank_load[k] = enq_accept[BLOCKS-1] && (tail[0] != 1'(k))
                     || enq_accept[0] && (tail[0] == 1'(k));
      end else begin
        bank_load[k] = enq_accept[0] && (tail[0] == 1'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= '0;
    end else begin
      bank_write <= bank_load;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic                port;
    logic [QIDX_W-1:0]   qidx;
    logic [WORD_W-1:0]   startpc;
    logic [WORD_W-1:0]   target;
    logic [WORD_W-1:0]   snap;
    logic [WORD_W-1:0]   meta0;
    logic [WORD_W-1:0]   meta1;

    assign port = bank_port[k];

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_load[k]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[k])
    );

    always_ff @(posedge bank_clk[k]) begin
      qidx    <= bank_qidx_next[k];
      startpc <= enq_startpc[port];
      target  <= enq_target[port];
      snap    <= enq_snap[port];
      meta0   <= enq_meta0[port];
      meta1   <= enq_meta1[port];
    end

    assign bank_qidx[k]    = qidx;
    assign bank_startpc[k] = startpc;
    assign bank_target[k]  = target;
    assign bank_snap[k]    = snap;
    assign bank_meta0[k]   = meta0;
    assign bank_meta1[k]   = meta1;
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]        decoded;
  logic [ENTRIES-1:0]        recorded;
  logic [ENTRIES-1:0][2:0]   recorded_slot;
  logic [ENTRIES-1:0]        recorded_by_exec;
  logic [ENTRIES-1:0]        outcome_mispredict;
  logic [ENTRIES-1:0][2:0]   outcome_slot;
  logic [ENTRIES-1:0]        outcome_taken;

  // Enqueue clears come last so that they win over a stale decode transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      decoded  <= '0;
      recorded <= '0;
    end else begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (decode_fire[b]) begin
          decoded[decode_qidx[b][INDEX_W-1:0]] <= 1'b1;
        end
      end
      if (flush_valid) begin
        recorded[winner_qidx[INDEX_W-1:0]] <= 1'b1;
      end
      for (int k = 0; k < BANKS; k++) begin
        if (bank_load[k]) begin
          decoded[bank_qidx_next[k][INDEX_W-1:0]]  <= 1'b0;
          recorded[bank_qidx_next[k][INDEX_W-1:0]] <= 1'b0;
        end
      end
    end
  end

  // A redirect accepted after its block committed cuts later candidates but
  // stays out of the update outcome.
  always_ff @(posedge clk) begin
    if (flush_valid) begin
      recorded_slot[winner_qidx[INDEX_W-1:0]]    <= winner_slot;
      recorded_by_exec[winner_qidx[INDEX_W-1:0]] <= winner_from_exec;
      if (!winner_late) begin
        outcome_mispredict[winner_qidx[INDEX_W-1:0]] <= 1'b1;
        outcome_slot[winner_qidx[INDEX_W-1:0]]       <= winner_slot;
        outcome_taken[winner_qidx[INDEX_W-1:0]]      <= winner_taken;
      end
    end
    for (int k = 0; k < BANKS; k++) begin
      if (bank_load[k]) begin
        outcome_mispredict[bank_qidx_next[k][INDEX_W-1:0]] <= 1'b0;
        outcome_slot[bank_qidx_next[k][INDEX_W-1:0]]       <= '0;
        outcome_taken[bank_qidx_next[k][INDEX_W-1:0]]      <= 1'b0;
      end
    end
  end

  // Execute candidate lookups
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      check_in_queue[port] = (check_qidx[port] - head) < (tail - head);
      check_decoded[port]  = decoded[check_qidx[port][INDEX_W-1:0]];
      check_recorded[port] = recorded[check_qidx[port][INDEX_W-1:0]];
      check_slot[port]     = recorded_slot[check_qidx[port][INDEX_W-1:0]];
      check_by_exec[port]  = recorded_by_exec[check_qidx[port][INDEX_W-1:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]               x_read;
  logic [BANKS-1:0][5:0]          x_addr;
  logic [BANKS-1:0]               d_read;
  logic [BANKS-1:0][5:0]          d_addr;
  logic [BANKS-1:0]               u_read;
  logic [BANKS-1:0][5:0]          u_addr;
  logic [BANKS-1:0][WORD_W-1:0]   x_startpc_data;
  logic [BANKS-1:0][WORD_W-1:0]   x_target_data;
  logic [BANKS-1:0][WORD_W-1:0]   x_snap_data;
  logic [BANKS-1:0][WORD_W-1:0]   d_snap_data;
  logic [BANKS-1:0][WORD_W-1:0]   u_startpc_data;
  logic [BANKS-1:0][WORD_W-1:0]   u_target_data;
  logic [BANKS-1:0][WORD_W-1:0]   u_snap_data;
  logic [BANKS-1:0][WORD_W-1:0]   u_meta0_data;
  logic [BANKS-1:0][WORD_W-1:0]   u_meta1_data;

  // Bank 0: even blocks
  dru_ram_64x64 u_b0_x_startpc (
    .clk          (clk),
    .read_enable  (x_read[0]),
    .read_addr    (x_addr[0]),
    .read_data    (x_startpc_data[0]),
    .write_enable (bank_write[0]),
    .write_addr   (bank_qidx[0][6:1]),
    .write_data   (bank_startpc[0])
  );

  dru_ram_64x64 u_b0_u_startpc (
    .clk          (clk),
    .read_enable  (u_read[0]),
    .read_addr    (u_addr[0]),
    .read_data    (u_startpc_data[0]),
    .write_enable (bank_write[0]),
    .write_addr   (bank_qidx[0][6:1]),
    .write_data   (bank_startpc[0])
  );

  dru_ram_64x64 u_b0_x_target (
    .clk          (clk),
    .read_enable  (x_read[0]),
    .read_addr    (x_addr[0]),
    .read_data    (x_target_data[0]),
    .write_enable (bank_write[0]),
    .write_addr   (bank_qidx[0][6:1]),
    .write_data   (bank_target[0])
  );

  dru_ram_64x64 u_b0_u_target (
    .clk          (clk),
    .read_enable  (u_read[0]),
    .read_addr    (u_addr[0]),
    .read_data    (u_target_data[0]),
    .write_enable (bank_write[0]),
    .write_addr   (bank_qidx[0][6:1]),
    .write_data   (bank_target[0])
  );

  dru_ram_64x64 u_b0_x_snap (
    .clk          (clk),
    .read_enable  (x_read[0]),
    .read_addr    (x_addr[0]),
    .read_data    (x_snap_data[0]),
    .write_enable (bank_write[0]),
    .write_addr   (bank_qidx[0][6:1]),
    .write_data   (bank_snap[0])
  );

  dru_ram_64x64 u_b0_d_snap (
    .clk          (clk),
    .read_enable  (d_read[0]),
    .read_addr    (d_addr[0]),
    .read_data    (d_snap_data[0]),
    .write_enable (bank_write[0]),
    .write_addr   (bank_qidx[0][6:1]),
    .write_data   (bank_snap[0])
  );

  dru_ram_64x64 u_b0_u_snap (
    .clk          (clk),
    .read_enable  (u_read[0]),
    .read_addr    (u_addr[0]),
    .read_data    (u_snap_data[0]),
    .write_enable (bank_write[0]),
    .write_addr   (bank_qidx[0][6:1]),
    .write_data   (bank_snap[0])
  );

  dru_ram_64x64 u_b0_u_meta0 (
    .clk          (clk),
    .read_enable  (u_read[0]),
    .read_addr    (u_addr[0]),
    .read_data    (u_meta0_data[0]),
    .write_enable (bank_write[0]),
    .write_addr   (bank_qidx[0][6:1]),
    .write_data   (bank_meta0[0])
  );

  dru_ram_64x64 u_b0_u_meta1 (
    .clk          (clk),
    .read_enable  (u_read[0]),
    .read_addr    (u_addr[0]),
    .read_data    (u_meta1_data[0]),
    .write_enable (bank_write[0]),
    .write_addr   (bank_qidx[0][6:1]),
    .write_data   (bank_meta1[0])
  );

  // Bank 1: odd blocks
  dru_ram_64x64 u_b1_x_startpc (
    .clk          (clk),
    .read_enable  (x_read[1]),
    .read_addr    (x_addr[1]),
    .read_data    (x_startpc_data[1]),
    .write_enable (bank_write[1]),
    .write_addr   (bank_qidx[1][6:1]),
    .write_data   (bank_startpc[1])
  );

  dru_ram_64x64 u_b1_u_startpc (
    .clk          (clk),
    .read_enable  (u_read[1]),
    .read_addr    (u_addr[1]),
    .read_data    (u_startpc_data[1]),
    .write_enable (bank_write[1]),
    .write_addr   (bank_qidx[1][6:1]),
    .write_data   (bank_startpc[1])
  );

  dru_ram_64x64 u_b1_x_target (
    .clk          (clk),
    .read_enable  (x_read[1]),
    .read_addr    (x_addr[1]),
    .read_data    (x_target_data[1]),
    .write_enable (bank_write[1]),
    .write_addr   (bank_qidx[1][6:1]),
    .write_data   (bank_target[1])
  );

  dru_ram_64x64 u_b1_u_target (
    .clk          (clk),
    .read_enable  (u_read[1]),
    .read_addr    (u_addr[1]),
    .read_data    (u_target_data[1]),
    .write_enable (bank_write[1]),
    .write_addr   (bank_qidx[1][6:1]),
    .write_data   (bank_target[1])
  );

  dru_ram_64x64 u_b1_x_snap (
    .clk          (clk),
    .read_enable  (x_read[1]),
    .read_addr    (x_addr[1]),
    .read_data    (x_snap_data[1]),
    .write_enable (bank_write[1]),
    .write_addr   (bank_qidx[1][6:1]),
    .write_data   (bank_snap[1])
  );

  dru_ram_64x64 u_b1_d_snap (
    .clk          (clk),
    .read_enable  (d_read[1]),
    .read_addr    (d_addr[1]),
    .read_data    (d_snap_data[1]),
    .write_enable (bank_write[1]),
    .write_addr   (bank_qidx[1][6:1]),
    .write_data   (bank_snap[1])
  );

  dru_ram_64x64 u_b1_u_snap (
    .clk          (clk),
    .read_enable  (u_read[1]),
    .read_addr    (u_addr[1]),
    .read_data    (u_snap_data[1]),
    .write_enable (bank_write[1]),
    .write_addr   (bank_qidx[1][6:1]),
    .write_data   (bank_snap[1])
  );

  dru_ram_64x64 u_b1_u_meta0 (
    .clk          (clk),
    .read_enable  (u_read[1]),
    .read_addr    (u_addr[1]),
    .read_data    (u_meta0_data[1]),
    .write_enable (bank_write[1]),
    .write_addr   (bank_qidx[1][6:1]),
    .write_data   (bank_meta0[1])
  );

  dru_ram_64x64 u_b1_u_meta1 (
    .clk          (clk),
    .read_enable  (u_read[1]),
    .read_addr    (u_addr[1]),
    .read_data    (u_meta1_data[1]),
    .write_enable (bank_write[1]),
    .write_addr   (bank_qidx[1][6:1]),
    .write_data   (bank_meta1[1])
  );

  // ---------------------------------------------------------------------------
  // Decode reader
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][HIST_PTR_W-1:0]  forward_hist_ptr;
  logic [BLOCKS-1:0]                 d2_bank;
  logic [BLOCKS-1:0]                 d2_forward;

  always_comb begin
    d_read = '0;
    d_addr = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (d1_valid[b]) begin
        d_read[d1_qidx[b][0]] = 1'b1;
        d_addr[d1_qidx[b][0]] = d1_qidx[b][6:1];
      end
    end
  end

  // A block fetched in the cycle of its enqueue is read while its macro
  // write is in progress, so its pointer comes from the enqueue register.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      d2_bank[b]    <= d1_qidx[b][0];
      d2_forward[b] <= bank_write[d1_qidx[b][0]] && (bank_qidx[d1_qidx[b][0]] == d1_qidx[b]);
    end
    for (int k = 0; k < BANKS; k++) begin
      if (bank_write[k]) begin
        forward_hist_ptr[k] <= bank_snap[k][SNAP_HIST_LSB +: HIST_PTR_W];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      if (d2_forward[b]) begin
        d2_hist_ptr[b] = forward_hist_ptr[d2_bank[b]];
      end else begin
        d2_hist_ptr[b] = d_snap_data[d2_bank[b]][SNAP_HIST_LSB +: HIST_PTR_W];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Execute reader
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      x_read[k] = winner_valid && (winner_qidx[0] == 1'(k));
      x_addr[k] = winner_qidx[6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (redirect_fire) begin
      repair_start_base  <= x_startpc_data[redirect_bank][PC_W-1:3];
      repair_pred_target <= x_target_data[redirect_bank][PC_W-1:0];
      repair_snap        <= x_snap_data[redirect_bank][61:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Update reader
  // ---------------------------------------------------------------------------

  // The commit pointer is delayed by two cycles so that a redirect accepted
  // in the cycle of the commit is recorded before its block is read out.
  logic [QIDX_W-1:0]   commit_delay;
  logic [QIDX_W-1:0]   commit_seen;
  logic [QIDX_W-1:0]   read_ptr;
  logic [QIDX_W-1:0]   read_ptr_next;
  logic [COUNT_W-1:0]  read_count;
  logic [COUNT_W-1:0]  read_count_next;
  logic [QIDX_W-1:0]   fetch_base;
  logic [QIDX_W-1:0]   fetch_room;
  logic [COUNT_W-1:0]  fetch_count;
  logic [BLOCKS-1:0]   transfer;
  logic [COUNT_W-1:0]  held_count;
  logic [COUNT_W-1:0]  kept_count;
  logic [COUNT_W-1:0]  accept_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_delay <= '0;
      commit_seen  <= '0;
    end else begin
      commit_delay <= commit_ptr;
      commit_seen  <= commit_delay;
    end
  end

  // Macro reads
  // The reads run ahead of the blocks arriving now, as if all of them were
  // taken, so that the read address and enable come from registers only.
  assign fetch_base = read_ptr + QIDX_W'(read_count);
  assign fetch_room = commit_seen - fetch_base;

  always_comb begin
    if (fetch_room < QIDX_W'(BLOCKS)) begin
      fetch_count = COUNT_W'(fetch_room);
    end else begin
      fetch_count = COUNT_W'(BLOCKS);
    end
    u_read = '0;
    u_addr = '0;
    for (int m = 0; m < BLOCKS; m++) begin
      logic [INDEX_W-1:0] block;
      block = fetch_base[INDEX_W-1:0] + INDEX_W'(m);
      u_read[block[0]] = ~rst && (COUNT_W'(m) < fetch_count);
      u_addr[block[0]] = block[6:1];
    end
  end

  // Transfers and room
  always_comb begin
    transfer = update_valid & update_ready;
    for (int b = 1; b < BLOCKS; b++) begin
      transfer[b] &= transfer[0];
    end
    held_count = '0;
    free_count = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      held_count += COUNT_W'(update_valid[b]);
      free_count += COUNT_W'(transfer[b]);
    end
    kept_count = held_count - free_count;
    if (read_count < COUNT_W'(BLOCKS) - kept_count) begin
      accept_count = read_count;
    end else begin
      accept_count = COUNT_W'(BLOCKS) - kept_count;
    end
  end

  // Blocks that find no room in the output registers are dropped. The read
  // issued in the same cycle is then discarded on arrival, and the read
  // pointer stops at the first dropped block so that it is read again.
  assign read_ptr_next = read_ptr + QIDX_W'(accept_count);

  always_comb begin
    if (accept_count == read_count) begin
      read_count_next = fetch_count;
    end else begin
      read_count_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr   <= '0;
      read_count <= '0;
    end else begin
      read_ptr   <= read_ptr_next;
      read_count <= read_count_next;
    end
  end

  // Arriving blocks
  logic [BLOCKS-1:0][QIDX_W-1:0]     arrive_qidx;
  logic [BLOCKS-1:0][WORD_W-1:0]     arrive_startpc;
  logic [BLOCKS-1:0][WORD_W-1:0]     arrive_target;
  logic [BLOCKS-1:0][WORD_W-1:0]     arrive_snap;
  logic [BLOCKS-1:0][WORD_W-1:0]     arrive_meta0;
  logic [BLOCKS-1:0][WORD_W-1:0]     arrive_meta1;
  logic [BLOCKS-1:0]                 arrive_mispredict;
  logic [BLOCKS-1:0][2:0]            arrive_exit_slot;
  logic [BLOCKS-1:0]                 arrive_exit_taken;

  always_comb begin
    for (int m = 0; m < BLOCKS; m++) begin
      logic [INDEX_W-1:0] index;
      logic               bank;

      arrive_qidx[m]       = read_ptr + QIDX_W'(m);
      index                = arrive_qidx[m][INDEX_W-1:0];
      bank                 = index[0];
      arrive_startpc[m]    = u_startpc_data[bank];
      arrive_target[m]     = u_target_data[bank];
      arrive_snap[m]       = u_snap_data[bank];
      arrive_meta0[m]      = u_meta0_data[bank];
      arrive_meta1[m]      = u_meta1_data[bank];
      arrive_mispredict[m] = outcome_mispredict[index];
      arrive_exit_slot[m]  = outcome_slot[index];
      arrive_exit_taken[m] = outcome_taken[index];
    end
  end

  // Output registers
  logic [BLOCKS-1:0]                 slot_load;
  logic [BLOCKS-1:0]                 slot_valid_next;
  logic [BLOCKS-1:0]                 slot_clk;
  logic [BLOCKS-1:0][QIDX_W-1:0]     slot_qidx;
  logic [BLOCKS-1:0][WORD_W-1:0]     slot_startpc;
  logic [BLOCKS-1:0][WORD_W-1:0]     slot_target;
  logic [BLOCKS-1:0][WORD_W-1:0]     slot_snap;
  logic [BLOCKS-1:0][WORD_W-1:0]     slot_meta0;
  logic [BLOCKS-1:0][WORD_W-1:0]     slot_meta1;
  logic [BLOCKS-1:0]                 slot_mispredict;
  logic [BLOCKS-1:0][2:0]            slot_exit_slot;
  logic [BLOCKS-1:0]                 slot_exit_taken;

  // A kept block moves down only when port 0 alone transfers, which leaves
  // the block of port 1 as the oldest. The ready inputs only pick among
  // words that are already read.
  always_comb begin
    for (int s = 0; s < BLOCKS; s++) begin
      slot_load[s]       = 1'b0;
      slot_valid_next[s] = 1'b0;
      slot_qidx[s]       = '0;
      slot_startpc[s]    = '0;
      slot_target[s]     = '0;
      slot_snap[s]       = '0;
      slot_meta0[s]      = '0;
      slot_meta1[s]      = '0;
      slot_mispredict[s] = 1'b0;
      slot_exit_slot[s]  = '0;
      slot_exit_taken[s] = 1'b0;

      if (COUNT_W'(s) < kept_count) begin
        slot_valid_next[s] = 1'b1;
        if (free_count != '0) begin
          slot_load[s]       = 1'b1;
          slot_qidx[s]       = update_qidx[BLOCKS-1];
          slot_startpc[s]    = update_startpc[BLOCKS-1];
          slot_target[s]     = update_target[BLOCKS-1];
          slot_snap[s]       = update_snap[BLOCKS-1];
          slot_meta0[s]      = update_meta0[BLOCKS-1];
          slot_meta1[s]      = update_meta1[BLOCKS-1];
          slot_mispredict[s] = update_mispredict[BLOCKS-1];
          slot_exit_slot[s]  = update_exit_slot[BLOCKS-1];
          slot_exit_taken[s] = update_exit_taken[BLOCKS-1];
        end
      end else if (COUNT_W'(s) < kept_count + accept_count) begin
        slot_valid_next[s] = 1'b1;
        slot_load[s]       = 1'b1;
        for (int m = 0; m <= s; m++) begin
          if (COUNT_W'(s - m) == kept_count) begin
            slot_qidx[s]       = arrive_qidx[m];
            slot_startpc[s]    = arrive_startpc[m];
            slot_target[s]     = arrive_target[m];
            slot_snap[s]       = arrive_snap[m];
            slot_meta0[s]      = arrive_meta0[m];
            slot_meta1[s]      = arrive_meta1[m];
            slot_mispredict[s] = arrive_mispredict[m];
            slot_exit_slot[s]  = arrive_exit_slot[m];
            slot_exit_taken[s] = arrive_exit_taken[m];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= '0;
    end else begin
      update_valid <= slot_valid_next;
    end
  end

  for (genvar s = 0; s < BLOCKS; s++) begin : g_update
    logic [QIDX_W-1:0]   qidx;
    logic [WORD_W-1:0]   startpc;
    logic [WORD_W-1:0]   target;
    logic [WORD_W-1:0]   snap;
    logic [WORD_W-1:0]   meta0;
    logic [WORD_W-1:0]   meta1;
    logic                mispredict;
    logic [2:0]          exit_slot;
    logic                exit_taken;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      qidx       <= slot_qidx[s];
      startpc    <= slot_startpc[s];
      target     <= slot_target[s];
      snap       <= slot_snap[s];
      meta0      <= slot_meta0[s];
      meta1      <= slot_meta1[s];
      mispredict <= slot_mispredict[s];
      exit_slot  <= slot_exit_slot[s];
      exit_taken <= slot_exit_taken[s];
    end

    assign update_qidx[s]       = qidx;
    assign update_startpc[s]    = startpc;
    assign update_target[s]     = target;
    assign update_snap[s]       = snap;
    assign update_meta0[s]      = meta0;
    assign update_meta1[s]      = meta1;
    assign update_mispredict[s] = mispredict;
    assign update_exit_slot[s]  = exit_slot;
    assign update_exit_taken[s] = exit_taken;
  end

endmodule
