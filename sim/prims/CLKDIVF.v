// Behavioural model of the ECP5 edge-clock divider, DIV "2.0" and "3.5".
//
// After RST is released the divider starts on an edge-clock phase that the device does not fix. The
// model waits RESTART_PHASE edge-clock half periods before its first rising edge, so a testbench can
// visit every phase (0 to 6 for "3.5"). The plusarg +CLKDIVF_PHASE=<n> overrides the parameter for every
// divider, +CLKDIVF_PHASE_<instance path>=<n> (for example +CLKDIVF_PHASE_tb_top.dut.clocks.divider_l=3)
// for one divider, and restart_phase can be written hierarchically between resets. The "3.5" output is high for four
// half periods and low for three, or high for three and low for four with +CLKDIVF_HIGH=3, because the
// device's duty cycle is not known. An ALIGNWD pulse stalls the divider for two half periods.
`timescale 1ps/1fs
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0",
  parameter integer RESTART_PHASE = 0
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  localparam integer HALVES = (DIV == "3.5") ? 7 : 4;
  integer high;
  integer restart_phase;
  reg [8*160-1:0] instance_phase;
  integer count;
  integer skip;
  reg     alignwd_seen;

  initial begin
    if (DIV != "3.5" && DIV != "2.0") begin
      $display("CLKDIVF: DIV %s is not modelled", DIV);
      $finish;
    end
    high = (DIV == "3.5") ? 4 : 2;
    if ($value$plusargs("CLKDIVF_HIGH=%d", high)) ;
    if (DIV == "3.5" ? (high != 3 && high != 4) : high != 2) begin
      $display("CLKDIVF %m: high time of %0d half periods not modelled", high);
      $finish;
    end
    restart_phase = RESTART_PHASE;
    if ($value$plusargs("CLKDIVF_PHASE=%d", restart_phase)) ;
    $sformat(instance_phase, "CLKDIVF_PHASE_%m=%%d");
    if ($value$plusargs(instance_phase, restart_phase)) ;
    if (restart_phase < 0 || restart_phase >= HALVES) begin
      $display("CLKDIVF %m: restart phase %0d outside 0 to %0d", restart_phase, HALVES - 1);
      $finish;
    end
    count        = 0;
    skip         = restart_phase;
    alignwd_seen = 1'b0;
    CDIVX        = 1'b0;
  end

  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX        = 1'b0;
      count        = 0;
      skip         = restart_phase;
      alignwd_seen = 1'b0;
    end else begin
      if (ALIGNWD && !alignwd_seen)
        skip = skip + 2;
      alignwd_seen = ALIGNWD;
      if (skip > 0)
        skip = skip - 1;
      else begin
        CDIVX = (count < high);
        count = (count + 1) % HALVES;
      end
    end
  end

endmodule
