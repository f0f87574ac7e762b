// PLL model testbench: lock, output frequencies and phases, drift, reference loss and relock.
`timescale 1ps / 1ps
module tb_pll;
  logic ref_clk = 0;
  logic clk40, clk120, clk80, clk80_90, lock;
  real half_period = 12500.0;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4),  .CLKOS_CPHASE(3),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(6), .CLKOS3_FPHASE(4)) dut (
    .CLKI(ref_clk), .CLKFB(clk40), .CLKOP(clk40), .CLKOS(clk120), .CLKOS2(clk80), .CLKOS3(clk80_90), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB(), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  // The 80 MHz structure feeds back CLKOS and leads the other outputs by 18 eighths of a VCO period,
  // which must cancel a reference delayed by exactly that much.
  logic lead40, feedback40, lead80, lead80_90, lead_lock;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(12), .CLKOP_CPHASE(20), .CLKOP_FPHASE(6),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(12), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(8),  .CLKOS2_FPHASE(6),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(10), .CLKOS3_FPHASE(2)) lead (
    .CLKI(ref_clk), .CLKFB(feedback40), .CLKOP(lead40), .CLKOS(feedback40), .CLKOS2(lead80), .CLKOS3(lead80_90),
    .LOCK(lead_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
    .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  // A phase on the feedback output moves the others the opposite way: CLKOP one VCO period late
  // puts CLKOS2 one period early.
  logic late40, early80, late_lock;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(12), .CLKOP_CPHASE(12), .CLKOP_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0)) late (
    .CLKI(ref_clk), .CLKFB(late40), .CLKOP(late40), .CLKOS(), .CLKOS2(early80), .CLKOS3(), .LOCK(late_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB(), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0));

  initial #1 lead.input_delay_ps = 18 * 25000.0 / 96.0;

  bit stop = 0;
  always begin #(half_period); if (!stop) ref_clk = ~ref_clk; end
  realtime t_ref, t80, t80_90, t120; int n120 = 0; int n120_any = 0; int errors = 0;
  always @(posedge ref_clk) t_ref = $realtime;
  always @(posedge clk80) t80 = $realtime;
  always @(posedge clk80_90) if (lock) begin
    if ($realtime - t80 < 3100 || $realtime - t80 > 3150) begin errors++; $display("phase 90 wrong %0t %0t", $realtime, t80); end
  end
  always @(posedge clk40) if (lock && !stop && $realtime - t_ref > 10 && $realtime - t_ref < 24990 - 10) begin
    errors++; $display("clk40 not aligned %0t ref %0t", $realtime, t_ref); end
  // Each lead output must fall within 10 ps of its place on the reference's own grid. The lead is a
  // fraction of the reference period and the delay is not, so the drift step is left out.
  int lead_edges = 0;
  task automatic check_grid(string name, real offset, real period);
    real phase;
    phase = $realtime - t_ref - offset;
    phase = phase - period * $floor(phase / period + 0.5);
    if (phase > 10.0 || phase < -10.0) begin
      errors++;
      $display("%s %0.1f ps off the reference grid at %0t", name, phase, $realtime);
    end
  endtask
  always @(posedge lead40) if (lead_lock && !stop && half_period == 12500.0) begin lead_edges++; check_grid("lead clk40", 0.0, 25000.0); end
  always @(posedge lead80) if (lead_lock && !stop && half_period == 12500.0) check_grid("lead clk80", 0.0, 12500.0);
  always @(posedge lead80_90) if (lead_lock && !stop && half_period == 12500.0) check_grid("lead clk80 at 90 degrees", 3125.0, 12500.0);
  always @(posedge early80) if (late_lock && !stop && half_period == 12500.0) check_grid("clk80 behind a late feedback", -25000.0 / 12.0, 12500.0);
  always @(posedge clk120) if (lock) n120++;
  always @(posedge clk120) n120_any++;
  // STEPS
  // Lock within 60 us (50 us lock time), 120 edges per microsecond, a 0.8 percent drift tracked
  // without losing lock, lock dropped and outputs stopped 200 ns after the reference stops, and
  // no relock before the lock time has passed again.
  initial begin
    #(60us);
    if (!lock) begin errors++; $display("no lock at 60 us"); end
    n120 = 0; #(1us); $display("clk120 edges in 1 us: %0d", n120); if (n120 < 119 || n120 > 121) errors++;
    if (!lead_lock || !late_lock || lead_edges == 0) begin errors++; $display("lead or late PLL not locked"); end
    half_period = 12400.0; #(5us);    // 0.8 percent drift: stays locked and tracks
    if (!lock) begin errors++; $display("lock lost on drift"); end
    n120 = 0; #(1us); $display("clk120 edges in 1 us after drift: %0d", n120); if (n120 < 120 || n120 > 122) errors++;
    stop = 1; #(200ns);
    if (lock) begin errors++; $display("lock held with reference stopped"); end
    n120_any = 0; #(1us); $display("clk120 edges in 1 us, reference stopped: %0d", n120_any); if (n120_any != 0) errors++;
    stop = 0; half_period = 12500.0; #(40us);
    if (lock) begin errors++; $display("relocked before the lock time"); end
    #(20us);
    if (!lock) begin errors++; $display("not relocked"); end
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end
endmodule
