// PLLs, edge clocks, word-clock dividers and the output clock switch.
module clock_gen #(
  parameter bit PROC80 = 1'b1        // processing on clk_out, CLKOS of PLL_LL the feedback
) (
  // REFERENCES
  input  logic       frame_clk0,      // link 0 frame clock pad, PLL_UL and PLL_LL
  input  logic       frame_clk2,      // link 2 frame clock pad, PLL_UR
  input  logic       osc_25m,

  // RESTART CONTROL, clk_eth
  input  logic [1:0] edge_stop,       // ECLKSYNCB STOP, left and right
  input  logic [1:0] divider_reset,   // CLKDIVF RST, left and right
  input  logic       out_fallback,    // 1 selects the 75 MHz fallback
  input  logic       out_mux_mode,    // 1 switches without waiting for the old clock

  // CLOCKS
  output logic [3:0] clk_edge,        // 280 MHz per link bank (7, 6, 2, 3)
  output logic       clk_word_l,
  output logic       clk_word_r,
  output logic       clk_xing,
  output logic       clk_proc,
  output logic       clk_out,
  output logic       clk_out90,
  output logic       clk_eth,
  output logic       clk_eth90,

  // LOCKS
  output logic       lock_ul,
  output logic       lock_ur,
  output logic       lock_ll,
  output logic       lock_lr
);

  // EDGE CLOCK PLLS
  // 40 MHz reference, VCO 560 MHz, CLKOP 280 MHz. A zero-phase output has CPHASE = DIV - 1.
  logic pll_edge_l;
  logic pll_edge_r;

  (* LOC = "EHXPLL_UL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .OUTDIVIDER_MUXA("DIVA"), .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_ul (
    .CLKI(frame_clk0), .CLKFB(pll_edge_l), .CLKOP(pll_edge_l), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_ul), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  (* LOC = "EHXPLL_UR" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .OUTDIVIDER_MUXA("DIVA"), .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_ur (
    .CLKI(frame_clk2), .CLKFB(pll_edge_r), .CLKOP(pll_edge_r), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_ur), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // EDGE CLOCK DISTRIBUTION
  // Each side goes through its bridge into the bridge's own ECLKSYNCB, whose output nextpnr buffers
  // onto the edge clock of both banks of the side. Both banks then see one phase and one CLKDIVF
  // serves both.
  logic [1:0] bridge_out;
  logic       edge_l;
  logic       edge_r;

  // Both bridge inputs take the same PLL output because nextpnr routes them on dedicated edge-clock
  // wires, which cannot carry a constant.
  ECLKBRIDGECS bridge_l (.CLK0(pll_edge_l), .CLK1(pll_edge_l), .SEL(1'b0), .ECSOUT(bridge_out[0]));
  ECLKBRIDGECS bridge_r (.CLK0(pll_edge_r), .CLK1(pll_edge_r), .SEL(1'b0), .ECSOUT(bridge_out[1]));

  ECLKSYNCB sync_l (.ECLKI(bridge_out[0]), .STOP(edge_stop[0]), .ECLKO(edge_l));
  ECLKSYNCB sync_r (.ECLKI(bridge_out[1]), .STOP(edge_stop[1]), .ECLKO(edge_r));

  assign clk_edge = {edge_r, edge_r, edge_l, edge_l};

  CLKDIVF #(.DIV("3.5")) divider_l (.CLKI(edge_l), .RST(divider_reset[0]), .ALIGNWD(1'b0), .CDIVX(clk_word_l));
  CLKDIVF #(.DIV("3.5")) divider_r (.CLKI(edge_r), .RST(divider_reset[1]), .ALIGNWD(1'b0), .CDIVX(clk_word_r));

  // PROCESSING PLL
  // Reference is the frame clock 0 pad itself, not PLL_UL, so both relock in parallel. VCO 480 MHz,
  // CLKOP 40 MHz, CLKOS 120, CLKOS2 80, CLKOS3 80 at 90 degrees (1.5 VCO periods: CPHASE one above
  // DIV - 1, FPHASE 4 eighths).
  //
  // The pad reaches PLL_LL through general routing, 3.96 to 4.09 ns (speed 8) and 4.54 to 4.67 ns
  // (speed 7) later than PLL_UL in the routes of make clock-probe. In the 80 MHz structure CLKOS is
  // free, so it becomes a 40 MHz feedback output and the three clocks lead it by LEAD eighths of a
  // VCO period (4.43 ns) to cancel that delay. One netlist serves both grades, so the lead leaves
  // -0.47 to -0.34 ns at speed 8 and +0.11 to +0.24 ns at speed 7. The 120 MHz structure has no
  // spare output and keeps the lag.
  localparam int LEAD = PROC80 ? 17 : 0;

  // Phase in eighths after the lead, wrapped into one output period.
  function automatic int led(int divide, int eighths);
    return ((eighths - LEAD) % (8 * divide) + 8 * divide) % (8 * divide);
  endfunction

  function automatic int cphase(int divide, int eighths);
    return divide - 1 + led(divide, eighths) / 8;
  endfunction

  function automatic int fphase(int divide, int eighths);
    return led(divide, eighths) % 8;
  endfunction

  logic pll_out;
  logic pll_out90;
  logic pll_clkos;
  logic pll_feedback;

  assign pll_feedback = PROC80 ? pll_clkos : clk_xing;

  (* LOC = "EHXPLL_LL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH(PROC80 ? "CLKOS" : "CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(12), .CLKOP_CPHASE(cphase(12, 0)), .CLKOP_FPHASE(fphase(12, 0)),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(PROC80 ? 12 : 4), .CLKOS_CPHASE(PROC80 ? 11 : 3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(cphase(6, 0)), .CLKOS2_FPHASE(fphase(6, 0)),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(cphase(6, 12)), .CLKOS3_FPHASE(fphase(6, 12)),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_ll (
    .CLKI(frame_clk0), .CLKFB(pll_feedback), .CLKOP(clk_xing), .CLKOS(pll_clkos), .CLKOS2(pll_out), .CLKOS3(pll_out90),
    .LOCK(lock_ll), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // ETHERNET PLL
  // 25 MHz reference, VCO 750 MHz: CLKOP 125, CLKOS 125 at 90 degrees for TXC, CLKOS2 75 and
  // CLKOS3 75 at 90 degrees as the output fallback pair (2.5 VCO periods).
  logic clk_out_fb;
  logic clk_out_fb90;

  (* LOC = "EHXPLL_LR" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(6),   .CLKOP_CPHASE(5),   .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(6),   .CLKOS_CPHASE(6),   .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(9),  .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(10), .CLKOS3_CPHASE(11), .CLKOS3_FPHASE(4),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_lr (
    .CLKI(osc_25m), .CLKFB(clk_eth), .CLKOP(clk_eth), .CLKOS(clk_eth90), .CLKOS2(clk_out_fb), .CLKOS3(clk_out_fb90),
    .LOCK(lock_lr), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // OUTPUT CLOCK SWITCH
  // Toward the fallback the old clock may already be stopped, so the switch runs in mux mode;
  // back to PLL_LL both clocks run and it switches glitch-free. SEL0 alone selects CLK1, an
  // assumed coding that the behavioural DCSC model shares and hardware must confirm.
  //
  // clk_out90 follows clk_out two clk_eth cycles (16 ns, more than a fallback period) later. A
  // stopped clk_out leaves the data cells holding the last slot sent, and with both switches at
  // once in mux mode the clock lines could rise on the fallback before clk_out's first fallback
  // edge had loaded the idle inputs.
  logic [1:0] fallback_lines;       // select of switch_out90, clk_eth

  always_ff @(posedge clk_eth or negedge lock_lr)
    if (!lock_lr) fallback_lines <= 2'b11;
    else          fallback_lines <= {fallback_lines[0], out_fallback};

  DCSC #(.DCSMODE("POS")) switch_out (
    .CLK0(pll_out), .CLK1(clk_out_fb), .SEL1(1'b0), .SEL0(out_fallback),
    .MODESEL(out_mux_mode), .DCSOUT(clk_out)
  );

  DCSC #(.DCSMODE("POS")) switch_out90 (
    .CLK0(pll_out90), .CLK1(clk_out_fb90), .SEL1(1'b0), .SEL0(fallback_lines[1]),
    .MODESEL(out_mux_mode), .DCSOUT(clk_out90)
  );

  // PROCESSING CLOCK
  if (PROC80) begin : g_proc_out
    assign clk_proc = clk_out;
  end else begin : g_proc_pll
    assign clk_proc = pll_clkos;
  end

endmodule
