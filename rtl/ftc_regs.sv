// AXI4-Lite register slave in the clk_cfg domain.
module ftc_regs (
  input  logic              clk,
  input  logic              cfg_rst,

  // AXI4-LITE
  input  logic [11:0]       axi_awaddr,
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  output logic [1:0]        axi_bresp,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  input  logic [11:0]       axi_araddr,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,
  output logic              axi_rvalid,
  input  logic              axi_rready,

  // REQUESTS TO THE CORE DOMAIN
  output logic              cfg_enable,
  output logic [15:0]       cfg_wait_limit,
  output logic              flow_toggle,
  output logic [6:0]        flow_conn,
  output logic              snap_toggle,
  output logic              snap_clear,

  // CORE DOMAIN VALUES
  input  logic              flow_seen,
  input  logic              flow_busy,
  input  logic              flow_done,
  input  logic              flow_error,
  input  logic [255:0]      flow_data,
  input  logic              snap_seen,
  input  logic [15:0][31:0] snapshot,
  input  logic [1:0]        status
);

  localparam logic [31:0] BLOCK_ID = 32'h4654_4301;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // REGISTER MAP (word addresses)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_WAIT_LIMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_FLOW_CMD = 10'h008;
  localparam logic [9:0] ADDR_FLOW_STATUS = 10'h009;
  localparam logic [9:0] ADDR_FLOW_DATA = 10'h010;   // eight words
  localparam logic [9:0] ADDR_SNAPSHOT = 10'h020;
  localparam logic [9:0] ADDR_COUNT = 10'h040;       // sixteen words

  logic             aw_ready;
  logic             ar_ready;
  logic             b_valid;
  logic             r_valid;
  logic             write_fire;
  logic             read_fire;
  logic [9:0]       write_addr;
  logic [9:0]       read_addr;
  logic             write_mapped;
  logic             read_mapped;
  logic             flow_busy_any;
  logic             snap_busy;
  logic [31:0]      read_value;
  logic [7:0][31:0] flow_words;
  logic             unused_bits;

  // HANDSHAKES
  // A write needs both address and data valid, and both ready outputs rise together.
  assign write_fire = aw_ready & axi_awvalid & axi_wvalid;
  assign read_fire = ar_ready & axi_arvalid;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      aw_ready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      aw_ready <= axi_awvalid & axi_wvalid & ~aw_ready & (~b_valid | axi_bready);
      if (write_fire) begin
        b_valid <= 1'b1;
      end else if (axi_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      ar_ready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      ar_ready <= axi_arvalid & ~ar_ready & (~r_valid | axi_rready);
      if (read_fire) begin
        r_valid <= 1'b1;
      end else if (axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  // The registers clear one edge after the domain enters reset, so the reset gates these outputs.
  assign axi_awready = aw_ready & ~cfg_rst;
  assign axi_wready = aw_ready & ~cfg_rst;
  assign axi_bvalid = b_valid & ~cfg_rst;
  assign axi_arready = ar_ready & ~cfg_rst;
  assign axi_rvalid = r_valid & ~cfg_rst;

  // ADDRESS DECODE
  assign write_addr = axi_awaddr[11:2];
  assign read_addr = axi_araddr[11:2];

  // No register uses the byte offset or the two upper data bytes.
  assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:16], axi_wstrb[3:2]};

  function automatic logic in_map(input logic [9:0] addr);
    return addr <= ADDR_STATUS
      || addr == ADDR_FLOW_CMD
      || addr == ADDR_FLOW_STATUS
      || addr[9:3] == ADDR_FLOW_DATA[9:3]
      || addr == ADDR_SNAPSHOT
      || addr[9:4] == ADDR_COUNT[9:4];
  endfunction

  assign write_mapped = in_map(write_addr);
  assign read_mapped = in_map(read_addr);

  // CONTROL REGISTERS
  assign flow_busy_any = flow_busy | (flow_toggle != flow_seen);
  assign snap_busy = snap_toggle != snap_seen;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      cfg_enable <= 1'b1;
      cfg_wait_limit <= 16'h0400;
      flow_toggle <= 1'b0;
      flow_conn <= '0;
      snap_toggle <= 1'b0;
      snap_clear <= 1'b0;
    end else if (write_fire) begin
      if (write_addr == ADDR_CTRL && axi_wstrb[0]) begin
        cfg_enable <= axi_wdata[0];
      end
      if (write_addr == ADDR_WAIT_LIMIT && axi_wstrb[0]) begin
        cfg_wait_limit[7:0] <= axi_wdata[7:0];
      end
      if (write_addr == ADDR_WAIT_LIMIT && axi_wstrb[1]) begin
        cfg_wait_limit[15:8] <= axi_wdata[15:8];
      end
      if (write_addr == ADDR_FLOW_CMD && axi_wstrb[0] && !flow_busy_any) begin
        flow_conn <= axi_wdata[6:0];
        flow_toggle <= ~flow_toggle;
      end
      if (write_addr == ADDR_SNAPSHOT && axi_wstrb[0] && axi_wdata[0] && !snap_busy) begin
        snap_clear <= axi_wdata[1];
        snap_toggle <= ~snap_toggle;
      end
    end
  end

  // READ MUX
  assign flow_words = flow_data;

  always_comb begin
    read_value = '0;
    if (read_addr[9:3] == ADDR_FLOW_DATA[9:3]) begin
      read_value = flow_words[read_addr[2:0]];
    end else if (read_addr[9:4] == ADDR_COUNT[9:4]) begin
      read_value = snapshot[read_addr[3:0]];
    end else begin
      case (read_addr)
        ADDR_ID: read_value = BLOCK_ID;
        ADDR_CTRL: read_value = {31'd0, cfg_enable};
        ADDR_WAIT_LIMIT: read_value = {16'd0, cfg_wait_limit};
        ADDR_STATUS: read_value = {30'd0, status};
        ADDR_FLOW_CMD: read_value = {25'd0, flow_conn};
        ADDR_FLOW_STATUS: read_value = {29'd0, flow_error, flow_done, flow_busy_any};
        ADDR_SNAPSHOT: read_value = {31'd0, snap_busy};
        default: read_value = '0;
      endcase
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      if (write_fire) begin
        axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      if (read_fire) begin
        axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        axi_rdata <= read_value;
      end
    end
  end

endmodule
