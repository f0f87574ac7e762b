// Crossing phase testbench: crossing start and number with the reading clock lagging or leading clk_xing.
`timescale 1ps / 1fs

// One reading clock at one lag, with the toggle and crossing number arriving ARRIVAL_PS after
// each clk_xing edge.
module phase_case #(
  parameter int  CYCLES     = 3,
  parameter real PERIOD_PS  = 8333.333,
  parameter real START_PS   = 16666.667,   // slot 0 after the crossing edge with no lag
  parameter real LAG_PS     = 0.0,         // reading clock behind clk_xing
  parameter real ARRIVAL_PS = 100.0,
  parameter real RELEASE_PS = 82500.0,     // reset released at the first rising edge after this
  parameter bit  EARLY      = 1'b0         // release 1 ps ahead of that edge instead of with it
) (
  output int errors,
  output int starts
);
  localparam real XING_PS = 25000.0;
  localparam int  RUN     = 30;            // crossings simulated

  // CLOCKS
  logic clk_xing = 0, clk = 0;

  initial
    for (int k = 0; k < 2 * RUN; k++) begin
      #(k * XING_PS / 2.0 - $realtime);
      clk_xing = ~clk_xing;
    end

  initial
    for (longint k = 0; k < 6 * RUN; k++) begin
      if (LAG_PS + k * PERIOD_PS / 2.0 > $realtime) #(LAG_PS + k * PERIOD_PS / 2.0 - $realtime);
      clk = (k % 2 == 0);
    end

  // CROSSING CLOCK SIDE
  // Crossing k starts at k * 25 ns and carries number k. Both values reach the reading register
  // ARRIVAL_PS after the edge, as routed.
  logic        toggle_source = 0, xing_toggle = 0;
  logic [31:0] xnum_source = 0, xnum = 0;

  always @(posedge clk_xing) begin
    toggle_source <= ~toggle_source;
    xnum_source   <= longint'($realtime / XING_PS);
  end

  always @(toggle_source) xing_toggle <= #(ARRIVAL_PS) toggle_source;
  always @(xnum_source)   xnum        <= #(ARRIVAL_PS) xnum_source;

  // DEVICE
  logic rst = 1;
  logic xing_start;
  logic [31:0] xnum_local;

  crossing_phase #(.CYCLES(CYCLES)) dut (
    .clk, .rst, .xing_toggle, .xnum, .xing_start, .slot(), .xnum_local);

  initial begin
    #(RELEASE_PS);
    @(negedge clk);
    #(PERIOD_PS / 2.0 - (EARLY ? 1.0 : 0.0));
    rst = 0;
  end

  // CHECK
  // Every slot 0 must start START_PS after a crossing edge, moved by the lag alone, and carry the
  // number of that crossing, once per crossing.
  real last_start = -1.0;

  initial begin
    errors = 0;
    starts = 0;
  end

  always @(posedge clk) begin
    #1;
    if (xing_start) begin
      real    offset;
      longint crossing;
      offset   = $realtime - 1.0 - LAG_PS - START_PS;
      crossing = longint'(offset / XING_PS);
      if (offset - crossing * XING_PS > 2.0 || offset - crossing * XING_PS < -2.0) begin
        errors++;
        $display("CYCLES %0d lag %0.0f ps arrival %0.0f ps: slot 0 at %0.1f ps is %0.1f ps off its place",
                 CYCLES, LAG_PS, ARRIVAL_PS, $realtime - 1.0, offset - crossing * XING_PS);
      end else if (xnum_local != 32'(crossing)) begin
        errors++;
        $display("CYCLES %0d lag %0.0f ps arrival %0.0f ps: crossing %0d started with number %0d",
                 CYCLES, LAG_PS, ARRIVAL_PS, crossing, xnum_local);
      end
      if (last_start >= 0.0 && ($realtime - last_start > XING_PS + 2.0 || $realtime - last_start < XING_PS - 2.0)) begin
        errors++;
        $display("CYCLES %0d lag %0.0f ps arrival %0.0f ps: %0.1f ps between crossing starts",
                 CYCLES, LAG_PS, ARRIVAL_PS, $realtime - last_start);
      end
      last_start = $realtime;
      starts++;
    end
  end
endmodule

module tb_crossing_phase;
  // CASES
  // Reading clocks of clk_proc at grade 8 (120 MHz, three slots) and of clk_out and the grade 7
  // processing clock (80 MHz, two slots). The lags cover the allowance of each clock on both
  // sides, and the arrivals run from a short route past the routed 1.72 to 2.24 ns up to the
  // crossing list's bound.
  localparam int PROC_LAGS = 5, OUT_LAGS = 6, PROC_ARRIVALS = 6, OUT_ARRIVALS = 7;

  function automatic real proc_lag(int i);
    case (i)
      0: return -1300.0;
      1: return -650.0;
      2: return 0.0;
      3: return 650.0;
      default: return 1300.0;
    endcase
  endfunction

  function automatic real out_lag(int i);
    case (i)
      0: return -2500.0;
      1: return -1250.0;
      2: return 0.0;
      3: return 1250.0;
      4: return 2000.0;
      default: return 2500.0;
    endcase
  endfunction

  // No arrival equals a lag, which would make the sample a race of the simulator.
  function automatic real arrival(int i);
    case (i)
      0: return 100.0;
      1: return 1000.0;
      2: return 1500.0;
      3: return 1720.0;
      4: return 2240.0;
      5: return 2800.0;
      default: return 3700.0;
    endcase
  endfunction

  // The reset cases release once with the toggle low and once with it high, at a rising edge and
  // 1 ps before one, so that the first rising edge out of reset finds the toggle registers still
  // holding their reset values.
  localparam int RELEASES = 16;

  function automatic real release_lag(int i, bit fast);
    return (i % 2 == 0) ? 0.0 : (fast ? 1300.0 : 2500.0);
  endfunction

  function automatic real release_arrival(int i);
    return ((i / 2) % 2 == 0) ? 100.0 : 2240.0;
  endfunction

  function automatic real release_time(int i);
    return ((i / 4) % 2 == 0) ? 82500.0 : 107500.0;
  endfunction

  int proc_errors [PROC_LAGS][PROC_ARRIVALS];
  int proc_starts [PROC_LAGS][PROC_ARRIVALS];
  int out_errors [OUT_LAGS][OUT_ARRIVALS];
  int out_starts [OUT_LAGS][OUT_ARRIVALS];
  int release_errors [2][RELEASES];
  int release_starts [2][RELEASES];

  for (genvar i = 0; i < PROC_LAGS; i++) begin : proc
    for (genvar j = 0; j < PROC_ARRIVALS; j++) begin : at
      phase_case #(.CYCLES(3), .PERIOD_PS(25000.0 / 3.0), .START_PS(50000.0 / 3.0),
                   .LAG_PS(proc_lag(i)), .ARRIVAL_PS(arrival(j)))
        one (.errors(proc_errors[i][j]), .starts(proc_starts[i][j]));
    end
  end

  for (genvar i = 0; i < OUT_LAGS; i++) begin : out
    for (genvar j = 0; j < OUT_ARRIVALS; j++) begin : at
      phase_case #(.CYCLES(2), .PERIOD_PS(12500.0), .START_PS(25000.0),
                   .LAG_PS(out_lag(i)), .ARRIVAL_PS(arrival(j)))
        one (.errors(out_errors[i][j]), .starts(out_starts[i][j]));
    end
  end

  for (genvar i = 0; i < RELEASES; i++) begin : reset_release
    phase_case #(.CYCLES(3), .PERIOD_PS(25000.0 / 3.0), .START_PS(50000.0 / 3.0),
                 .LAG_PS(release_lag(i, 1'b1)), .ARRIVAL_PS(release_arrival(i)),
                 .RELEASE_PS(release_time(i)), .EARLY(i >= 8))
      proc (.errors(release_errors[0][i]), .starts(release_starts[0][i]));
    phase_case #(.CYCLES(2), .PERIOD_PS(12500.0), .START_PS(25000.0),
                 .LAG_PS(release_lag(i, 1'b0)), .ARRIVAL_PS(release_arrival(i)),
                 .RELEASE_PS(release_time(i)), .EARLY(i >= 8))
      out (.errors(release_errors[1][i]), .starts(release_starts[1][i]));
  end

  // RESULT
  // A case passes with at least 20 crossing starts and no error.
  int failed = 0;

  initial begin
    #(28 * 25000.0);
    for (int i = 0; i < PROC_LAGS; i++)
      for (int j = 0; j < PROC_ARRIVALS; j++)
        if (proc_errors[i][j] != 0 || proc_starts[i][j] < 20) begin
          failed++;
          $display("FAIL 120 MHz lag %0.0f ps arrival %0.0f ps: %0d errors, %0d starts",
                   proc_lag(i), arrival(j), proc_errors[i][j], proc_starts[i][j]);
        end
    for (int i = 0; i < OUT_LAGS; i++)
      for (int j = 0; j < OUT_ARRIVALS; j++)
        if (out_errors[i][j] != 0 || out_starts[i][j] < 20) begin
          failed++;
          $display("FAIL 80 MHz lag %0.0f ps arrival %0.0f ps: %0d errors, %0d starts",
                   out_lag(i), arrival(j), out_errors[i][j], out_starts[i][j]);
        end
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < RELEASES; i++)
        if (release_errors[k][i] != 0 || release_starts[k][i] < 20) begin
          failed++;
          $display("FAIL %0s MHz lag %0.0f ps arrival %0.0f ps, reset released %0s %0.1f ns: %0d errors, %0d starts",
                   k == 0 ? "120" : "80", release_lag(i, k == 0), release_arrival(i), i >= 8 ? "1 ps before the edge after" : "at the edge after",
                   release_time(i) / 1000.0, release_errors[k][i], release_starts[k][i]);
        end
    $display("crossing phase: %0d of %0d cases failed", failed,
             PROC_LAGS * PROC_ARRIVALS + OUT_LAGS * OUT_ARRIVALS + 2 * RELEASES);
    $display("%0d passed, %0d failed", failed == 0, failed != 0);
    $finish;
  end
endmodule
