// ===========================================================================
// dru_axi_regs.sv : AXI4-Lite register file and redirect counters
// ===========================================================================

module dru_axi_regs
  import dru_pkg::*;
(
  input  logic         axi_clk,
  input  logic         axi_rst,
  input  logic         core_rst,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Core side, on the synchronous core clock
  input  logic [1:0]   event_count_decode,
  input  logic [1:0]   event_count_exec,
  input  logic [3:0]   event_count_dropped,
  output logic [3:0]   check_enable
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CNT_DECODE  = 12'h010;
  localparam logic [11:0] ADDR_CNT_EXEC    = 12'h014;
  localparam logic [11:0] ADDR_CNT_DROPPED = 12'h018;

  localparam logic [31:0] ID_VALUE         = {16'h5044, 8'h02, 8'(CHECK_LANES)};
  localparam logic [3:0]  CTRL_ERROR_RESET = 4'hF;
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  logic [3:0]   error_enable;
  logic         count_enable;
  logic [31:0]  count_decode;
  logic [31:0]  count_exec;
  logic [31:0]  count_dropped;

  // The core sees the reset value from the first cycle of an AXI reset.
  assign check_enable = axi_rst ? CTRL_ERROR_RESET : error_enable;

  function automatic logic listed(input logic [11:0] address);
    return (address == ADDR_ID)
        || (address == ADDR_CTRL)
        || (address == ADDR_CNT_DECODE)
        || (address == ADDR_CNT_EXEC)
        || (address == ADDR_CNT_DROPPED);
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [3:0]  strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return result;
  endfunction

  // A count that would carry out of bit 31 stays at all ones
  function automatic logic [31:0] saturate(input logic [31:0] count,
                                           input logic [3:0]  delta);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(delta);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic         aw_held;
  logic [11:0]  aw_addr;
  logic         w_held;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         aw_fire;
  logic         w_fire;
  logic         write_now;
  logic [11:0]  write_addr;
  logic [31:0]  write_data;
  logic [3:0]   write_strb;

  logic  b_pending;
  logic  r_pending;

  // The response registers only clear at the next edge, so the first cycle
  // of a reset masks them.
  assign s_axi_bvalid  = b_pending & ~axi_rst;
  assign s_axi_rvalid  = r_pending & ~axi_rst;

  assign s_axi_awready = ~axi_rst & ~aw_held & ~b_pending;
  assign s_axi_wready  = ~axi_rst & ~w_held & ~b_pending;
  assign aw_fire       = s_axi_awvalid & s_axi_awready;
  assign w_fire        = s_axi_wvalid & s_axi_wready;
  assign write_now     = (aw_held | aw_fire) & (w_held | w_fire);
  assign write_addr    = aw_held ? aw_addr : s_axi_awaddr;
  assign write_data    = w_held ? w_data : s_axi_wdata;
  assign write_strb    = w_held ? w_strb : s_axi_wstrb;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      if (write_now) begin
        aw_held      <= 1'b0;
        w_held       <= 1'b0;
        b_pending <= 1'b1;
      end else begin
        if (aw_fire) begin
          aw_held <= 1'b1;
        end
        if (w_fire) begin
          w_held <= 1'b1;
        end
        if (s_axi_bready) begin
          b_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_fire) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (write_now) begin
      s_axi_bresp <= listed(write_addr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      error_enable <= CTRL_ERROR_RESET;
      count_enable <= 1'b1;
    end else if (write_now && write_addr == ADDR_CTRL) begin
      if (write_strb[0]) begin
        error_enable <= write_data[3:0];
      end
      if (write_strb[1]) begin
        count_enable <= write_data[8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // The core counts run free and are sampled every cycle. Only the
  // difference is added, and a reset of either side reloads the sample so
  // that no event is invented.
  logic [1:0]  seen_decode;
  logic [1:0]  seen_exec;
  logic [3:0]  seen_dropped;
  logic        counting;

  assign counting = count_enable & ~core_rst;

  always_ff @(posedge axi_clk) begin
    seen_decode  <= event_count_decode;
    seen_exec    <= event_count_exec;
    seen_dropped <= event_count_dropped;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      count_decode  <= '0;
      count_exec    <= '0;
      count_dropped <= '0;
    end else begin
      if (write_now && write_addr == ADDR_CNT_DECODE) begin
        count_decode <= merge(count_decode, write_data, write_strb);
      end else if (counting) begin
        count_decode <= saturate(count_decode, 4'(2'(event_count_decode - seen_decode)));
      end
      if (write_now && write_addr == ADDR_CNT_EXEC) begin
        count_exec <= merge(count_exec, write_data, write_strb);
      end else if (counting) begin
        count_exec <= saturate(count_exec, 4'(2'(event_count_exec - seen_exec)));
      end
      if (write_now && write_addr == ADDR_CNT_DROPPED) begin
        count_dropped <= merge(count_dropped, write_data, write_strb);
      end else if (counting) begin
        count_dropped <= saturate(count_dropped, 4'(event_count_dropped - seen_dropped));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic [31:0]  read_value;

  assign s_axi_arready = ~axi_rst & ~r_pending;

  always_comb begin
    case (s_axi_araddr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {23'b0, count_enable, 4'b0, error_enable};
      ADDR_CNT_DECODE:  read_value = count_decode;
      ADDR_CNT_EXEC:    read_value = count_exec;
      ADDR_CNT_DROPPED: read_value = count_dropped;
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      r_pending <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      r_pending <= 1'b1;
    end else if (s_axi_rready) begin
      r_pending <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= listed(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
