// Frequency of a watched clock counted against clk_eth, with a stopped-clock flag.
module freq_meter #(
  parameter int WINDOW   = 1024,      // clk_eth cycles per measurement
  parameter int EXPECTED = 164,       // quarter-rate edges per window
  parameter int TOLERANCE = 4,
  parameter int STOP_CYCLES = 32      // clk_eth cycles without an edge
) (
  input  logic        clk_watch,
  input  logic        clk_eth,
  input  logic        rst_eth,
  output logic [15:0] count,          // last complete window
  output logic        good            // within tolerance and not stopped
);

  // WATCHED CLOCK DIVIDER
  // Cleared only by the Ethernet reset, through a synchronizer of its own, so that it keeps
  // counting while the watched clock's domain is held in reset.
  logic       rst_watch;
  logic [1:0] quarter;

  reset_sync watch_reset (.clk(clk_watch), .rst_in(rst_eth), .rst_out(rst_watch));

  always_ff @(posedge clk_watch or posedge rst_watch)
    if (rst_watch) quarter <= '0;
    else           quarter <= quarter + 1'b1;

  // EDGE COUNT
  logic quarter_eth;
  logic quarter_seen;
  logic [15:0] running;
  logic [$clog2(WINDOW)-1:0] window_timer;
  logic [$clog2(STOP_CYCLES):0] idle_timer;
  logic in_window;

  cdc_sync watch_sync (.clk(clk_eth), .rst(rst_eth), .d(quarter[1]), .q(quarter_eth));

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      quarter_seen <= 1'b0;
      running      <= '0;
      count        <= '0;
      window_timer <= '0;
      idle_timer   <= '0;
      in_window    <= 1'b0;
    end else begin
      quarter_seen <= quarter_eth;
      window_timer <= window_timer + 1'b1;
      if (window_timer == WINDOW - 1) begin
        count     <= running + (quarter_eth && !quarter_seen);
        running   <= '0;
        in_window <= 1'b1;
      end else if (quarter_eth && !quarter_seen) begin
        running <= running + 1'b1;
      end
      if (quarter_eth != quarter_seen)
        idle_timer <= '0;
      else if (idle_timer != STOP_CYCLES)
        idle_timer <= idle_timer + 1'b1;
    end

  assign good = in_window && idle_timer != STOP_CYCLES
                && count >= EXPECTED - TOLERANCE && count <= EXPECTED + TOLERANCE;

endmodule
