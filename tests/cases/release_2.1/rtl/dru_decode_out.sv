// ===========================================================================
// dru_decode_out.sv : east buffer and decode port registers
// ===========================================================================

module dru_decode_out
  import dru_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst,

  // Flush
  input  logic                                  flush_valid,
  input  logic [QIDX_W-1:0]                     flush_qidx,
  input  logic [2:0]                            flush_slot,
  input  logic [QIDX_W-1:0]                     age_base,

  // Masked pair from slot select (D2)
  input  logic [BLOCKS-1:0]                     pair_valid,
  input  logic [BLOCKS-1:0][SLOTS*32-1:0]       pair_instr,
  input  logic [BLOCKS-1:0][SLOTS-1:0]          pair_mask,
  input  logic [BLOCKS-1:0][PC_W-1:0]           pair_pc,
  input  logic [BLOCKS-1:0][QIDX_W-1:0]         pair_qidx,

  // Occupancy for fetch ready
  output logic [3:0]                            east_count_next,

  // East ports
  output logic [BLOCKS-1:0]                     decode_valid,
  input  logic [BLOCKS-1:0]                     decode_ready,
  output logic [BLOCKS-1:0][SLOTS*32-1:0]       decode_instr,
  output logic [BLOCKS-1:0][SLOTS-1:0]          decode_mask,
  output logic [BLOCKS-1:0][PC_W-1:0]           decode_pc,
  output logic [BLOCKS-1:0][QIDX_W-1:0]         decode_qidx
);

  localparam int DEPTH   = 4 * BLOCKS;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [SLOTS*32-1:0]  instr;
    logic [SLOTS-1:0]     mask;
    logic [PC_W-1:0]      pc;
    logic [QIDX_W-1:0]    qidx;
  } east_block_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic [BLOCKS-1:0]               port_valid;
  east_block_t [BLOCKS-1:0]        port_block;
  east_block_t [DEPTH-1:0]         buffer;
  logic [INDEX_W-1:0]              head;
  logic [COUNT_W-1:0]              count;
  east_block_t [BLOCKS-1:0]        incoming;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_incoming
    assign incoming[b] = '{instr: pair_instr[b], mask: pair_mask[b], pc: pair_pc[b],
                           qidx: pair_qidx[b]};
  end

  // ---------------------------------------------------------------------------
  // Flush drop
  // ---------------------------------------------------------------------------

  // Ages are compared on the ring cut at the age base, without subtracting
  // the base, which keeps the flush drop to a single compare.
  logic  flush_wrapped;

  assign flush_wrapped = flush_qidx < age_base;

  function automatic logic kept(input logic [QIDX_W-1:0] qidx, input logic [2:0] entry);
    logic  wrapped;
    logic  later;
    logic  younger;
    wrapped = qidx < age_base;
    later   = (wrapped == flush_wrapped) ? (qidx > flush_qidx) : wrapped;
    younger = later || (qidx == flush_qidx && entry > flush_slot);
    return !(flush_valid && younger);
  endfunction

  // Blocks are held in queue order and a flush removes a younger tail, so the
  // kept blocks of the ports and of the buffer are each a leading run.
  logic [BLOCKS-1:0]   port_keep;
  logic [COUNT_W-1:0]  port_kept;
  logic [COUNT_W-1:0]  buffer_kept;
  logic [COUNT_W-1:0]  incoming_count;

  always_comb begin
    port_kept = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      port_keep[i] = port_valid[i] && kept(port_block[i].qidx, port_block[i].pc[2:0]);
      port_kept    = port_kept + COUNT_W'(port_keep[i]);
    end
  end

  always_comb begin
    buffer_kept = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (COUNT_W'(INDEX_W'(INDEX_W'(j) - head)) < count && kept(buffer[j].qidx, buffer[j].pc[2:0])) begin
        buffer_kept = buffer_kept + 1'b1;
      end
    end
  end

  always_comb begin
    incoming_count = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      incoming_count = incoming_count + COUNT_W'(pair_valid[b]);
    end
  end

  // ---------------------------------------------------------------------------
  // East ports
  // ---------------------------------------------------------------------------

  logic [BLOCKS-1:0]   transfer;
  logic [COUNT_W-1:0]  transfer_count;

  // Offers younger than a flush are withdrawn in the flush cycle itself, and
  // every offer is held low in the first cycle of reset.
  assign decode_valid = port_keep & {BLOCKS{!rst}};

  always_comb begin
    transfer       = '0;
    transfer_count = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      transfer[i]    = decode_valid[i] && decode_ready[i] && (i == 0 || transfer[i-1]);
      transfer_count = transfer_count + COUNT_W'(transfer[i]);
    end
  end

  for (genvar i = 0; i < BLOCKS; i++) begin : g_port_out
    assign decode_instr[i] = port_block[i].instr;
    assign decode_mask[i]  = port_block[i].mask;
    assign decode_pc[i]    = port_block[i].pc;
    assign decode_qidx[i]  = port_block[i].qidx;
  end

  // ---------------------------------------------------------------------------
  // Refill
  // ---------------------------------------------------------------------------

  // The incoming pair is always written behind the kept buffer entries, and
  // each port takes one of the port blocks or of the oldest blocks behind
  // them. The source is worked out for every possible transfer count, so that
  // ready only picks a small select vector and stays off the write enables.
  localparam int SOURCES = 2 * BLOCKS;

  logic [DEPTH-1:0]                             buffer_load;
  logic [BLOCKS-1:0]                            stream_valid;
  east_block_t [BLOCKS-1:0]                     stream;
  east_block_t [SOURCES-1:0]                    source;
  logic [BLOCKS:0][BLOCKS-1:0]                  option_valid;
  logic [BLOCKS:0][BLOCKS-1:0][SOURCES-1:0]     option_select;
  logic [BLOCKS:0][COUNT_W-1:0]                 option_taken;
  logic [BLOCKS-1:0][SOURCES-1:0]               port_select;
  east_block_t [BLOCKS-1:0]                     port_block_next;

  always_comb begin
    buffer_load = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (pair_valid[b]) begin
        buffer_load[INDEX_W'(head + INDEX_W'(buffer_kept) + INDEX_W'(b))] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < BLOCKS; j++) begin
      stream_valid[j] = COUNT_W'(j) < buffer_kept + incoming_count;
      if (COUNT_W'(j) < buffer_kept) begin
        stream[j] = buffer[INDEX_W'(head + INDEX_W'(j))];
      end else begin
        stream[j] = incoming[COUNT_W'(j) - buffer_kept];
      end
    end
  end

  assign source = {stream, port_block};

  always_comb begin
    for (int t = 0; t <= BLOCKS; t++) begin
      logic [COUNT_W-1:0]  left;
      logic [COUNT_W-1:0]  room;
      left             = (COUNT_W'(t) < port_kept) ? port_kept - COUNT_W'(t) : '0;
      room             = COUNT_W'(BLOCKS) - left;
      option_taken[t]  = (room < buffer_kept + incoming_count) ? room : buffer_kept + incoming_count;
      option_select[t] = '0;
      for (int i = 0; i < BLOCKS; i++) begin
        if (COUNT_W'(i) < left) begin
          option_valid[t][i] = 1'b1;
          option_select[t][i][(t + i) % BLOCKS] = 1'b1;
        end else begin
          option_valid[t][i] = stream_valid[i-int'(left)];
          option_select[t][i][BLOCKS + i - int'(left)] = 1'b1;
        end
      end
    end
  end

  assign port_select = option_select[transfer_count];

  always_comb begin
    port_block_next = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      for (int k = 0; k < SOURCES; k++) begin
        if (port_select[i][k]) begin
          port_block_next[i] = port_block_next[i] | source[k];
        end
      end
    end
  end

  assign east_count_next = 4'(port_kept) - 4'(transfer_count) + 4'(buffer_kept)
                           + 4'(incoming_count);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (rst) begin
      port_valid <= '0;
      head       <= '0;
      count      <= '0;
    end else begin
      port_valid <= option_valid[transfer_count];
      head       <= head + INDEX_W'(option_taken[transfer_count]);
      count      <= buffer_kept + incoming_count - option_taken[transfer_count];
    end
  end

  always_ff @(posedge core_clk) begin
    port_block <= port_block_next;
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_buffer
    always_ff @(posedge core_clk) begin
      if (buffer_load[j]) begin
        for (int b = 0; b < BLOCKS; b++) begin
          if (INDEX_W'(head + INDEX_W'(buffer_kept) + INDEX_W'(b)) == INDEX_W'(j)) begin
            buffer[j] <= incoming[b];
          end
        end
      end
    end
  end

endmodule
