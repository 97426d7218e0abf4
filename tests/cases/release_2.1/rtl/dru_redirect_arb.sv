// ===========================================================================
// dru_redirect_arb.sv : oldest-first redirect arbiter
// ===========================================================================

module dru_redirect_arb
  import dru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [QIDX_W-1:0]      age_base,

  // Decode candidate
  input  logic                   dcand_valid,
  input  logic [QIDX_W-1:0]      dcand_qidx,
  input  logic [2:0]             dcand_slot,
  input  logic [PC_W-1:0]        dcand_target,
  input  logic                   dcand_taken,
  input  logic [1:0]             dcand_kind,

  // Execute candidates
  input  logic [3:0]             port_valid,
  input  logic [3:0][QIDX_W-1:0] port_qidx,
  input  logic [3:0][2:0]        port_slot,
  input  logic [3:0]             port_taken,
  input  logic [3:0][PC_W-1:0]   port_target,
  input  logic [3:0][1:0]        port_kind,
  input  logic [3:0][QIDX_W-1:0] port_distance,
  input  logic [3:0][QIDX_W-1:0] port_distance_prev,

  // FTQ entry state of each execute candidate
  input  logic [3:0]             check_in_queue,
  input  logic [3:0]             check_decoded,
  input  logic [3:0]             check_recorded,
  input  logic [3:0][2:0]        check_slot,
  input  logic [3:0]             check_by_exec,

  // West port transfer
  input  logic                   redirect_fire,
  input  logic                   redirect_from_exec,

  // Registered winner
  output logic                   winner_valid,
  output logic [QIDX_W-1:0]      winner_qidx,
  output logic [2:0]             winner_slot,
  output logic [2:0]             winner_source,
  output logic [PC_W-1:0]        winner_target,
  output logic                   winner_taken,
  output logic [1:0]             winner_kind,
  output logic                   winner_late,

  // Flush and wrong-path hold
  output logic                   flush_valid,
  output logic                   path_hold,

  // Free-running event counts
  output logic [1:0]             event_count_decode,
  output logic [1:0]             event_count_exec,
  output logic [3:0]             event_count_dropped
);

  localparam int CANDIDATES = 5;
  localparam int DECODE     = 4;
  localparam int KEY_W      = QIDX_W + 3;

  logic [CANDIDATES-1:0]            cand_valid;
  logic [CANDIDATES-1:0][QIDX_W-1:0] cand_qidx;
  logic [CANDIDATES-1:0][2:0]       cand_slot;
  logic [CANDIDATES-1:0][2:0]       cand_source;
  logic [CANDIDATES-1:0][PC_W-1:0]  cand_target;
  logic [CANDIDATES-1:0]            cand_taken;
  logic [CANDIDATES-1:0][1:0]       cand_kind;
  logic [CANDIDATES-1:0]            cand_late;
  logic [CANDIDATES-1:0][KEY_W-1:0] cand_key;
  logic [CANDIDATES-1:0]            eligible;
  logic [CANDIDATES-1:0]            oldest;
  logic [CANDIDATES-1:0]            older_than_held;
  logic [CANDIDATES-1:0]            take;
  logic                             take_any;
  logic [KEY_W-1:0]                 held_key;
  logic                             release_held;
  logic [2:0]                       drop_count;

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [QIDX_W-1:0] distance;
      logic [QIDX_W-1:0] distance_prev;
      logic              cut;

      distance      = port_distance[port];
      distance_prev = port_distance_prev[port];
      cut = check_recorded[port]
          & ((check_slot[port] < port_slot[port])
           | ((check_slot[port] == port_slot[port]) & check_by_exec[port]));

      cand_valid[port]  = port_valid[port];
      cand_qidx[port]   = port_qidx[port];
      cand_slot[port]   = port_slot[port];
      cand_source[port] = 3'(port + 1);
      cand_target[port] = port_target[port];
      cand_taken[port]  = port_taken[port];
      cand_kind[port]   = port_kind[port];
      cand_late[port]   = (distance_prev == '0) | (distance_prev > QIDX_W'(ENTRIES));
      cand_key[port]    = {distance, port_slot[port]};
      eligible[port]    = port_valid[port]
                        & check_in_queue[port]
                        & check_decoded[port]
                        & (distance <= QIDX_W'(ENTRIES))
                        & ~cut;
    end

    cand_valid[DECODE]  = dcand_valid;
    cand_qidx[DECODE]   = dcand_qidx;
    cand_slot[DECODE]   = dcand_slot;
    cand_source[DECODE] = SOURCE_DECODE;
    cand_target[DECODE] = dcand_target;
    cand_taken[DECODE]  = dcand_taken;
    cand_kind[DECODE]   = dcand_kind;
    cand_late[DECODE]   = 1'b0;
    cand_key[DECODE]    = {dcand_qidx - age_base, dcand_slot};
    eligible[DECODE]    = dcand_valid;
  end

  // ---------------------------------------------------------------------------
  // Oldest eligible candidate
  // ---------------------------------------------------------------------------

  // On equal positions the lower index wins, which puts the execute ports in
  // port order ahead of decode.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < i) begin
          oldest[i] &= ~eligible[j] | (cand_key[i] < cand_key[j]);
        end else if (j > i) begin
          oldest[i] &= ~eligible[j] | (cand_key[i] <= cand_key[j]);
        end
      end
    end
  end

  // Held winner, aged from the current base
  assign held_key = {winner_qidx - age_base, winner_slot};

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      older_than_held[i] = cand_key[i] < held_key;
      take[i]            = oldest[i] & (~winner_valid | older_than_held[i]);
    end
  end

  assign take_any = |take;

  // ---------------------------------------------------------------------------
  // Winner register
  // ---------------------------------------------------------------------------

  // A transfer in the cycle that shows a new winner belongs to the previous
  // one, so the new winner stays held.
  assign release_held = redirect_fire & ~flush_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      winner_valid <= 1'b0;
      flush_valid  <= 1'b0;
    end else begin
      winner_valid <= take_any | (winner_valid & ~release_held);
      flush_valid  <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (take[i]) begin
          winner_qidx   <= cand_qidx[i];
          winner_slot   <= cand_slot[i];
          winner_source <= cand_source[i];
          winner_target <= cand_target[i];
          winner_taken  <= cand_taken[i];
          winner_kind   <= cand_kind[i];
          winner_late   <= cand_late[i];
        end
      end
    end
  end

  assign path_hold = winner_valid;

  // ---------------------------------------------------------------------------
  // Event counts
  // ---------------------------------------------------------------------------

  always_comb begin
    drop_count = '0;
    for (int port = 0; port < 4; port++) begin
      drop_count += {2'b0, cand_valid[port] & ~take[port]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_count_decode  <= '0;
      event_count_exec    <= '0;
      event_count_dropped <= '0;
    end else begin
      event_count_decode  <= event_count_decode + {1'b0, redirect_fire & ~redirect_from_exec};
      event_count_exec    <= event_count_exec + {1'b0, redirect_fire & redirect_from_exec};
      event_count_dropped <= event_count_dropped + {1'b0, drop_count};
    end
  end

endmodule
