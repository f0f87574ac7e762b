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
  input  logic        lock_main,        // PLL_LL lock, asynchronous
  output logic [GROUPS-1:0] armed,  // equal copies, one per output group
  output logic        clock_stopped,    // PLL_LL unlocked or clk_out seen stopped, asynchronous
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

  // CLK_OUT ACTIVITY
  // clk_out is watched from clk_eth, because a stopped clk_out cannot take the disarm through the
  // synchronizer. A running clk_out changes the toggle at least every two clk_eth samples. The
  // toggle is cleared only by the Ethernet reset, through a synchronizer of its own, so that it
  // keeps running while the output domain is held in reset.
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

  // The arming also falls while clk_out is seen stopped, so that a stop which the supervisor does
  // not see still gives the synchronizer a disarm that releases the hold below.
  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) armed_eth <= 1'b0;
    else         armed_eth <= enable && path_up && !out_stopped;

  // STOP HOLD
  // clk_out, clk_xing and clk_proc stop together, so the crossing labels go on matching after a
  // stop, and a disarm through the synchronizer needs clk_out edges that a stopped clock does not
  // give. The stop detector above sees only stops of more than about 40 ns. PLL_LL drops its lock
  // when its reference stops, before its outputs stop or change their period, so its lock loss
  // and the detector set the hold asynchronously, without a clk_out edge. The hold clears the
  // arming copies at once, and it is released only when the synchronizer shows the disarm after
  // the set has ended, so the armed bit that the synchronizer held at the stop never sends the
  // read that was pending then.
  logic stop_set;
  logic stop_hold;
  logic armed_sync;

  assign stop_set = !lock_main || out_stopped;

  cdc_sync arm_sync (.clk(clk_out), .rst(rst_out), .d(armed_eth), .q(armed_sync));

  always_ff @(posedge clk_out or posedge stop_set)
    if (stop_set)         stop_hold <= 1'b1;
    else if (!armed_sync) stop_hold <= 1'b0;

  // Each output group takes its own copy of the synchronizer's output, one register later, because
  // the synchronizer alone reached the send decisions of all four banks across the die. The copies
  // load the same value and clear with it, so they never differ.
  copy_reg_async #(.WIDTH(GROUPS)) arm_copy (
    .clk(clk_out), .rst(rst_out || stop_set), .d({GROUPS{armed_sync && !stop_hold}}), .q(armed));

  cdc_sync arm_back (.clk(clk_eth), .rst(rst_eth), .d(armed[0]), .q(armed_seen));

  assign clock_stopped = stop_set;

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
