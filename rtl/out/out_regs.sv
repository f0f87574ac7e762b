// Register page of the trigger output: enable, armed state and crossing counters.
module out_regs
  import scp_pkg::*;
#(
  parameter logic [3:0] PAGE = PAGE_OUTPUT
) (
  input  logic        clk_eth,
  input  logic        rst_eth,

  // REGISTER BUS
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // SUPERVISOR (clk_eth)
  input  logic        path_up,          // data path aligned and clk_out on its main source

  // OUTPUT SIDE (clk_out)
  input  logic        clk_out,
  input  logic        rst_out,
  output logic [GROUPS-1:0] armed,  // equal copies, one per output group
  output logic        clock_stopped,    // clk_out seen stopped, asynchronous to it
  input  logic        crossing_sent,
  input  logic        crossing_idle
);

  // DOMAIN STATE
  logic out_in_reset;
  logic ready;

  cdc_sync #(.RESET_VALUE(1'b1)) reset_sync_eth (
    .clk(clk_eth), .rst(rst_eth), .d(rst_out), .q(out_in_reset));

  // ARMING
  logic enable;
  logic armed_eth;
  logic armed_seen;            // armed as held in clk_out, brought back

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) armed_eth <= 1'b0;
    else         armed_eth <= enable && path_up;

  // CLK_OUT ACTIVITY
  // A stopped clk_out cannot take the disarm through the synchronizer, and when the fallback
  // clock starts, the frame whose read was pending would leave at once, at no fixed latency. So
  // clk_out is watched from clk_eth, and while it is stopped the arming is cleared
  // asynchronously. A running clk_out changes the toggle at least every two clk_eth samples.
  // The toggle is cleared only by the Ethernet reset, through a synchronizer of its own, so that
  // it keeps running while the output domain is held in reset.
  logic rst_toggle;
  logic out_toggle;
  logic out_toggle_eth;
  logic out_toggle_seen;
  logic [2:0] still_count;
  logic out_stopped;

  reset_sync toggle_reset (.clk(clk_out), .rst_in(rst_eth), .rst_out(rst_toggle));

  always_ff @(posedge clk_out or posedge rst_toggle)
    if (rst_toggle) out_toggle <= 1'b0;
    else            out_toggle <= !out_toggle;

  cdc_sync toggle_sync (.clk(clk_eth), .rst(rst_eth), .d(out_toggle), .q(out_toggle_eth));

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      out_toggle_seen <= 1'b0;
      still_count     <= '0;
      out_stopped     <= 1'b1;
    end else begin
      out_toggle_seen <= out_toggle_eth;
      if (out_toggle_eth != out_toggle_seen) begin
        still_count <= '0;
        out_stopped <= 1'b0;
      end else if (still_count != 3'd4) begin
        still_count <= still_count + 3'd1;
      end else begin
        out_stopped <= 1'b1;
      end
    end

  // Each output group takes its own copy of the synchronizer's output, one register later, because
  // the synchronizer alone reached the send decisions of all four banks across the die. The copies
  // load the same value and clear with it, so they never differ.
  logic armed_sync;

  cdc_sync arm_sync (.clk(clk_out), .rst(rst_out || out_stopped), .d(armed_eth), .q(armed_sync));

  copy_reg_async #(.WIDTH(GROUPS)) arm_copy (
    .clk(clk_out), .rst(rst_out || out_stopped), .d({GROUPS{armed_sync}}), .q(armed));

  cdc_sync arm_back (.clk(clk_eth), .rst(rst_eth), .d(armed[0]), .q(armed_seen));

  assign clock_stopped = out_stopped;

  // COUNTERS IN CLK_OUT
  logic [31:0] sent_count;
  logic [31:0] idle_count;

  always_ff @(posedge clk_out or posedge rst_out)
    if (rst_out) begin
      sent_count <= '0;
      idle_count <= '0;
    end else begin
      if (crossing_sent) sent_count <= sent_count + 32'd1;
      if (crossing_idle) idle_count <= idle_count + 32'd1;
    end

  // SNAPSHOT TO CLK_ETH
  // Both counters travel in one word, so a pair read back belongs to one instant.
  logic        snapshot_busy;
  logic [63:0] snapshot;
  logic        snapshot_update;

  cdc_bus #(.WIDTH(64)) count_bus (
    .clk_src(clk_out), .rst_src(rst_out),
    .data_src({sent_count, idle_count}), .load_src(!snapshot_busy), .busy_src(snapshot_busy),
    .clk_dst(clk_eth), .rst_dst(rst_eth),
    .data_dst(snapshot), .update_dst(snapshot_update));

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth)              ready <= 1'b0;
    else if (out_in_reset)    ready <= 1'b0;
    else if (snapshot_update) ready <= 1'b1;

  // ACCESS DECODE
  logic        selected;
  logic [11:0] offset;
  logic [31:0] idle_latched;

  assign selected = reg_req && reg_addr[15:12] == PAGE;
  assign offset   = reg_addr[11:0];

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      reg_ack      <= 1'b0;
      reg_err      <= 1'b0;
      reg_rdata    <= '0;
      enable       <= 1'b1;
      idle_latched <= '0;
    end else begin
      reg_ack   <= selected;
      reg_err   <= 1'b0;
      reg_rdata <= '0;

      if (selected) begin
        if (!ready) begin
          reg_err <= 1'b1;
        end else if (reg_wr) begin
          if (offset == 12'h000 && reg_wdata[31:1] == '0)
            enable <= reg_wdata[0];
          else
            reg_err <= 1'b1;
        end else begin
          case (offset)
            12'h000: reg_rdata <= {31'd0, enable};
            12'h001: reg_rdata <= {28'd0, armed_seen, enable, path_up, armed_eth};
            12'h002: begin
              reg_rdata    <= snapshot[63:32];
              idle_latched <= snapshot[31:0];
            end
            12'h003: reg_rdata <= idle_latched;
            default: reg_err   <= 1'b1;
          endcase
        end
      end
    end

endmodule
