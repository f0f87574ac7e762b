// Behavioural ECP5 PLL: locks to its reference, tracks its drift, drops lock when it stops.
`timescale 1ps / 1fs
module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "DISABLED",
  parameter         CLKOS2_ENABLE = "DISABLED",
  parameter         CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter         FEEDBK_PATH   = "CLKOP",
  parameter         CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA = "DIVA",
  parameter         OUTDIVIDER_MUXB = "DIVB",
  parameter         OUTDIVIDER_MUXC = "DIVC",
  parameter         OUTDIVIDER_MUXD = "DIVD",
  parameter         PLLRST_ENA    = "DISABLED",
  parameter         PLL_LOCK_MODE = 0,
  parameter         PLL_LOCK_DELAY = 200,
  parameter         REFIN_RESET   = "DISABLED",
  parameter         SYNC_ENABLE   = "DISABLED",
  parameter         INT_LOCK_STICKY = "ENABLED",
  parameter         DPHASE_SOURCE = "DISABLED",
  parameter         STDBY_ENABLE  = "DISABLED",
  parameter         INTFB_WAKE    = "DISABLED"
) (
  input  CLKI, CLKFB,
  input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // SETTINGS FROM PLUSARGS
  // +pll_lock_us=N    lock time after the reference is steady (assumed figure, see below)
  // +pll_stop_mode=N  0 outputs stop low when the reference stops, 1 outputs keep running
  //                   (frozen at their last frequency), as a real VCO may drift on
  // The default lock time is an assumed 50 us: the device data sheet figure was not available to
  // us, and a larger data sheet maximum would exceed the recovery budget.
  // +EHXPLLL_INPUT_DELAY_PS_<instance path>=N delays the reference by N ps, standing for routing
  // from the pad that the feedback does not compensate. A testbench may write input_delay_ps instead.
  real    lock_time_us;
  integer stop_mode;
  real    input_delay_ps;
  reg [8*160-1:0] instance_delay;

  initial begin
    if (!$value$plusargs("pll_lock_us=%f", lock_time_us)) lock_time_us = 50.0;
    if (!$value$plusargs("pll_stop_mode=%d", stop_mode))   stop_mode = 0;
    input_delay_ps = 0.0;
    $sformat(instance_delay, "EHXPLLL_INPUT_DELAY_PS_%m=%%f");
    if ($value$plusargs(instance_delay, input_delay_ps)) ;
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0; LOCK = 1'b0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // REFERENCE MEASUREMENT
  // The VCO period follows the last reference period, and every output is re-anchored on each
  // phase-detector edge, so the outputs track a drifting reference with zero static phase error.
  localparam integer FB_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                              (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                              (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

  // The loop aligns the feedback output with the reference, so a phase set on it moves the other
  // outputs the opposite way. Its phase in eighths of a VCO period:
  localparam integer FB_EIGHTHS =
    (FEEDBK_PATH == "CLKOS")  ? 8 * (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) + CLKOS_FPHASE  :
    (FEEDBK_PATH == "CLKOS2") ? 8 * (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE :
    (FEEDBK_PATH == "CLKOS3") ? 8 * (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE :
                                8 * (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) + CLKOP_FPHASE;

  realtime last_edge;
  realtime ref_period;
  realtime vco_period;
  realtime steady_since;
  integer  ref_count;
  integer  pfd_count;
  reg      running;
  reg      pfd_event;

  initial begin
    last_edge    = 0;
    ref_period   = 0;
    vco_period   = 0;
    steady_since = 0;
    ref_count    = 0;
    pfd_count    = 0;
    running      = 1'b0;
    pfd_event    = 1'b0;
  end

  // REFERENCE DELAY
  reg clki_late;

  initial clki_late = 1'b0;

  always @(CLKI) clki_late <= #(input_delay_ps) CLKI;

  always @(posedge clki_late) begin
    if (last_edge > 0) begin
      // lock is lost on a period step of more than 2 percent
      if (ref_period == 0 || $time - last_edge > 1.02 * ref_period || $time - last_edge < 0.98 * ref_period) begin
        steady_since = $time;
        LOCK <= 1'b0;
      end
      ref_period = $time - last_edge;
    end
    last_edge = $time;
    ref_count = ref_count + 1;
    if (ref_period > 0 && ref_count % CLKI_DIV == 0) begin
      vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
      running    = 1'b1;
      pfd_count  = pfd_count + 1;
      pfd_event  = ~pfd_event;
      if (!RST && $time - steady_since >= lock_time_us * 1.0e6)
        LOCK <= 1'b1;
    end
  end

  // REFERENCE LOSS
  // Two reference periods without an edge count as a stopped reference.
  always @(posedge RST) begin
    LOCK    <= 1'b0;
    running = 1'b0;
  end

  initial begin : stop_detect
    forever begin
      if (ref_period > 0 && $time - last_edge > 2.0 * ref_period) begin
        LOCK <= 1'b0;
        steady_since = $time;
        if (stop_mode == 0) running = 1'b0;
      end
      #(ref_period > 0 ? ref_period / 4.0 : 1000.0);
    end
  end

  // OUTPUTS
  // Phase in VCO periods: CPHASE - (DIV - 1) whole periods plus FPHASE eighths, less the phase of
  // the feedback output. Each re-anchor starts a new generation; an older one stops at its next
  // half period, so a generation runs on by itself (at the last frequency) only while no reference
  // edge arrives.
  integer generation [0:3];

  initial begin
    generation[0] = 0; generation[1] = 0; generation[2] = 0; generation[3] = 0;
  end

  task automatic drive_output(input integer divide, input integer cphase, input integer fphase,
                              input integer which);
    realtime anchor;
    realtime period;
    integer  per_pfd;
    integer  mine;
    begin
      per_pfd = CLKFB_DIV * FB_DIV;
      forever begin
        @(pfd_event);
        if (running && ((pfd_count * per_pfd) % divide == 0)) begin
          period = vco_period * divide;
          anchor = $time + vco_period * ((cphase - (divide - 1)) + (fphase - FB_EIGHTHS) / 8.0);
          while (anchor < $time) anchor = anchor + period;
          generation[which] = generation[which] + 1;
          mine = generation[which];
          fork
            run_output(which, mine, anchor - $time, period);
          join_none
        end
      end
    end
  endtask

  // Every edge is placed at the anchor plus a whole number of half periods, so outputs of one VCO
  // that share an edge switch at exactly the same time. Summing rounded half periods instead let
  // CLKOS land some femtoseconds off CLKOP, and a register between them then sampled a race.
  task automatic run_output(input integer which, input integer mine, input realtime wait_time,
                            input realtime period);
    realtime start;
    integer  half;
    begin
      start = $realtime + wait_time;
      half  = 0;
      #(wait_time);
      while (mine == generation[which] && running) begin
        set_output(which, 1'b1);
        half = half + 1;
        #(start + half * period / 2.0 - $realtime);
        if (mine != generation[which] || !running) begin
          set_output(which, 1'b0);
        end else begin
          set_output(which, 1'b0);
          half = half + 1;
          #(start + half * period / 2.0 - $realtime);
        end
      end
    end
  endtask

  task automatic set_output(input integer which, input reg value);
    case (which)
      0: CLKOP  = value;
      1: CLKOS  = value;
      2: CLKOS2 = value;
      default: CLKOS3 = value;
    endcase
  endtask

  initial if (CLKOP_ENABLE  == "ENABLED") drive_output(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  0);
  initial if (CLKOS_ENABLE  == "ENABLED") drive_output(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  1);
  initial if (CLKOS2_ENABLE == "ENABLED") drive_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") drive_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule
