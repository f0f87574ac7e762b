// Pin latency of the trigger path from the handover buffer to the output pins, with the image's parameters.
`timescale 1ps/1fs
module tb_latency;
  import scp_pkg::*;

  parameter bit  PROC80      = 1'b1;
  parameter real EXPECTED_PS = 162500.0;

  localparam int  SLOTS       = PROC80 ? 2 : 3;
  localparam int  MULT_PER_SC = PROC80 ? 4 : 3;
  localparam int  ENTRY_W     = LANES * SAMPLE_W + SEQ_W + 1;
  localparam real XING        = 25000.0;
  localparam real T0          = 1000000.0;  // frame edge of physical crossing 0
  localparam int  ACCEPT_RUN  = 5;

  int  errors = 0;
  int  checks = 0;
  real write_ps = 61100.0;        // handover entry write after the frame edge, +write_ps=

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t ps: %s", $realtime, text);
  endtask

  // CLOCKS
  // Every clock of PLL_LL has a rising edge on each frame-clock-0 edge, as with zero phase.
  logic clk_xing = 0, clk_proc_own = 0, clk_out = 0, clk_out90 = 0;
  logic clk_proc;

  task automatic run_clock(ref logic clk, input real period, input real offset);
    longint k = 0;
    forever begin
      real t;
      t = T0 - 40.0 * XING + offset + k * period / 2.0;
      if (t > $realtime) #(t - $realtime);
      clk = ~clk;
      k++;
    end
  endtask

  // +proc_lag_ps= and +out_lag_ps= delay clk_proc and clk_out behind clk_xing, as their clock
  // insertion and the DCSC do. The pins then follow clk_out by its lag.
  function automatic real lag_setting(string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) value = 0.0;
    return value;
  endfunction

  real out_lag_ps;

  initial run_clock(clk_xing, XING, 0.0);
  initial run_clock(clk_proc_own, XING / 3.0, lag_setting("proc_lag_ps"));
  initial begin
    out_lag_ps = lag_setting("out_lag_ps");
    run_clock(clk_out, XING / 2.0, out_lag_ps);
  end
  initial run_clock(clk_out90, XING / 2.0, XING / 8.0 + lag_setting("out_lag_ps"));

  assign clk_proc = PROC80 ? clk_out : clk_proc_own;

  // RESETS
  logic rst_xing = 1, rst_proc = 1, rst_out = 1;

  // CROSSING PHASE
  logic        xing_toggle;
  logic [31:0] xnum;
  logic        xing_start_proc, xing_start_out;
  logic [31:0] xnum_proc, xnum_out;

  crossing_counter crossings (
    .clk_xing, .rst_xing, .rst_lock(1'b0), .bc_reset_pin(1'b0), .accept_pin(1'b0),
    .xing_toggle, .xnum, .accept_pulse(), .accept_xnum());

  // The crossing clock's registers switch 100 ps after the common edge, as clock to output does,
  // so a reading clock that lags by more than that finds the new toggle at its coincident edge.
  logic        xing_toggle_late;
  logic [31:0] xnum_late;

  assign #100 xing_toggle_late = xing_toggle;
  assign #100 xnum_late        = xnum;

  crossing_phase #(.CYCLES(SLOTS)) phase_proc (
    .clk(clk_proc), .rst(rst_proc), .xing_toggle(xing_toggle_late), .xnum(xnum_late),
    .xing_start(xing_start_proc), .slot(), .xnum_local(xnum_proc));

  crossing_phase #(.CYCLES(2)) phase_out (
    .clk(clk_out), .rst(rst_out), .xing_toggle(xing_toggle_late), .xnum(xnum_late),
    .xing_start(xing_start_out), .slot(), .xnum_local(xnum_out));

  // HANDOVER WRITES
  // Physical crossing k is written into entry k mod 4 of every group at WRITE_PS after its frame
  // edge, with sequence k mod 64, a good CRC and the sample word k on every lane.
  logic [GROUPS-1:0][HANDOVER_DEPTH*ENTRY_W-1:0] hand_entry = '0;
  logic [GROUPS-1:0][SEQ_W-1:0]                  last_seq = '0;

  initial begin
    longint k = -30;
    if ($value$plusargs("write_ps=%f", write_ps))
      $display("handover entries written %0.1f ps after their frame edge", write_ps);
    forever begin
      real t;
      t = T0 + k * XING + write_ps;
      if (t > $realtime) #(t - $realtime);
      for (int q = 0; q < GROUPS; q++) begin
        logic [ENTRY_W-1:0] entry;
        entry = {1'b1, SEQ_W'(k), {LANES{SAMPLE_W'(k)}}};
        hand_entry[q][(k & 3) * ENTRY_W +: ENTRY_W] = entry;
        last_seq[q] = SEQ_W'(k);
      end
      k++;
    end
  end

  // TRIGGER PATH, AS WIRED IN THE TOP LEVEL
  logic                            hv_valid;
  logic [XNUM_W-1:0]               hv_xnum;
  logic [CELLS-1:0][SAMPLE_W-1:0]  hv_lane;
  logic [GROUPS-1:0]               hv_ok;

  rx_handover_rd #(.SLOTS(SLOTS), .READ_SLOT(PROC80 ? 3 : 5), .ARM_ON_FALL(PROC80)) handover_rx (
    .clk_proc, .rst_proc, .rst_group({GROUPS{rst_proc}}), .xing_start(xing_start_proc), .xnum(xnum_proc),
    .path_enable(1'b1), .group_enable(4'hF), .hand_entry, .last_seq,
    .group_aligned(4'hF),
    .hv_valid, .hv_xnum, .hv_lane, .hv_ok, .hv_ok_copies(),
    .armed(), .accepted(), .rejected(), .seq_errors());

  logic                            xb_valid, xb_map_sel;
  logic [XNUM_W-1:0]               xb_xnum;
  logic [CELLS-1:0][SAMPLE_W-1:0]  xb_sample;
  logic [CELLS-1:0]                xb_ok;
  logic [1:0][CELLS-1:0][4:0]      identity_map;

  always_comb
    for (int s = 0; s < CELLS; s++) begin
      identity_map[0][s] = 5'(s);
      identity_map[1][s] = 5'(s);
    end

  crossbar #(.OK_LAG(PROC80 ? 0 : 1)) xbar (
    .clk(clk_proc), .rst(rst_proc), .hv_valid, .hv_xnum, .hv_lane, .hv_ok,
    .map(identity_map), .switch_request(1'b0), .switch_xnum('0),
    .switch_pending(), .switch_effective_xnum(), .switch_count(),
    .xb_valid, .xb_valid_copies(), .xb_xnum, .xb_sample, .xb_ok, .xb_map_sel);

  logic                            fa_valid, fa_valid_early, fa_bank, fa_mixed, fa_restored;
  logic [XNUM_W-1:0]               fa_xnum;
  logic [CELLS-1:0][E_W-1:0]       fa_e;
  logic [CELLS-1:0][ET_W-1:0]      fa_et;
  logic [CELLS-1:0]                fa_bad;
  logic [CELLS-1:0][SAMPLE_W-1:0]  fa_sample;

  // The register side's bank restore after a processing reset is held asserted, with bank 0.
  filter_array #(.MULT_PER_SC(MULT_PER_SC), .SLOTS(SLOTS), .BANK_STAGE(0), .PED_STAGE(PROC80 ? 0 : 1), .MULT_PIPE(0),
                 .SAT_STAGE(PROC80 ? 0 : 1), .OK_LAG(PROC80 ? 0 : 1)) filter (
    .clk_proc, .rst_proc, .rst_cells({9{rst_proc}}), .xing_start(xing_start_proc),
    .xb_valid, .xb_valid_cells(xb_valid), .xb_xnum, .xb_sample, .xb_ok,
    .fa_valid, .fa_valid_early, .fa_xnum, .fa_e, .fa_et, .fa_bad, .fa_sample, .fa_bank, .fa_mixed, .fa_restored,
    .command_enable(1'b1), .swap_request(1'b0), .swap_target('0), .restore_request(1'b1), .restore_bank(1'b0),
    .copy_request(1'b0), .copy_set(3'd0), .stage_address(), .stage_word('0),
    .active_bank(), .bank_restored(), .xnum_seen(), .xnum_lead(), .swap_pending(), .swap_xnum(),
    .swap_done_toggle(), .copy_busy(), .copy_done_toggle(), .copy_loaded(), .copied_set());

  localparam int SEL_VALIDS = PROC80 ? 32 : 4;

  logic [SEL_VALIDS-1:0]           sel_valid;
  logic [XNUM_W-1:0]               sel_xnum;
  select_word_t [CELLS-1:0]        sel_word;

  select_array #(.VALID_COPIES(SEL_VALIDS), .VALID_LEAD(PROC80 ? 1 : 5)) selection (
    .clk(clk_proc), .rst(rst_proc), .lead_valid(PROC80 ? fa_valid_early : xb_valid), .fa_valid, .fa_xnum, .fa_e, .fa_et, .fa_bad,
    .t_high(18'sd400), .t_neg(-18'sd40), .sh_high(2'd1), .sh_mid(2'd3), .sh_neg(2'd3), .code_shift(3'd2),
    .settings_update(1'b0), .settings_xnum(), .settings_count(),
    .sel_valid, .sel_xnum, .word(sel_word));

  logic [GROUPS-1:0]               ho_start, ho_send;
  logic [XNUM_W-1:0]               ho_xnum;
  logic [CELLS-1:0][CODE_W-1:0]    ho_code;
  logic [GROUPS*OUT_LINES-1:0]     trig_data;
  logic [GROUPS-1:0]               trig_frame, trig_clk;

  out_handover #(.SAME_CLOCK(PROC80), .LAT_OUT(4), .READ_SLOT(1), .LINE_DELAY(0), .WRITE_COPIES(SEL_VALIDS)) handover_out (
    .clk_proc, .rst_proc, .sel_valid, .sel_xnum, .word(sel_word),
    .clk_out, .rst_out, .xing_start_out, .xnum_out, .armed('1),
    .ho_start, .ho_send, .ho_xnum, .ho_code);

  out_framer #(.PAD_CYCLES(0)) framer (
    .clk_out, .clk_out90, .rst_out, .clock_stopped(1'b0), .ho_start, .ho_send, .ho_code,
    .out_data(trig_data), .out_frame(trig_frame), .out_clock(trig_clk),
    .crossing_sent(), .crossing_idle());

  // REGISTER COPIES
  // Every copy of a read strobe or label must equal its original, or the first copy where there is
  // none, in every cycle, resets included.
  always @(negedge clk_proc)
    for (int q = 0; q < GROUPS; q++) begin
      checks++;
      if (handover_rx.read_group[q] !== handover_rx.read_now)
        fail($sformatf("receive read strobe copy %0d is %b, the strobe %b", q, handover_rx.read_group[q],
                       handover_rx.read_now));
    end

  if (PROC80) begin : out_copies
    for (genvar g = 0; g < GROUPS; g++) begin : group
      always @(negedge clk_out) begin
        checks++;
        if (handover_out.delay_line.group[g].read_now !== (handover_out.slot == 2'd1))
          fail($sformatf("output read strobe copy %0d is %b at slot %0d", g,
                         handover_out.delay_line.group[g].read_now, handover_out.slot));
        if (handover_out.delay_line.group[g].read_done !== handover_out.delay_line.group[0].read_done ||
            handover_out.delay_line.group[g].label_held !== handover_out.delay_line.group[0].label_held ||
            handover_out.delay_line.group[g].entry_xnum !== handover_out.delay_line.group[0].entry_xnum)
          fail($sformatf("output group %0d read %b label %0d entry %0d, group 0 read %b label %0d entry %0d", g,
                         handover_out.delay_line.group[g].read_done, handover_out.delay_line.group[g].label_held,
                         handover_out.delay_line.group[g].entry_xnum, handover_out.delay_line.group[0].read_done,
                         handover_out.delay_line.group[0].label_held, handover_out.delay_line.group[0].entry_xnum));
      end
    end
  end

  // FIRST ACCEPTED CROSSING
  // After a processing reset the latency is checked from the first label at which every group
  // passes the group check. The labels before it were read while the groups armed and carry no
  // input crossing, so their frames are only counted and must carry code zero.
  longint first_label = -1;
  bit     check_cycle = 0;

  always @(posedge clk_proc)
    if (rst_proc) begin
      first_label = -1;
      check_cycle = 0;
    end else begin
      if (check_cycle && first_label < 0 && hv_ok == '1)
        first_label = longint'(hv_xnum);
      check_cycle = hv_valid;
    end

  // LABEL TO PHYSICAL CROSSING
  // fa_sample carries the sample word, which is the physical crossing number, under its label.
  longint label_offset = 0;
  bit     offset_known = 0;

  always @(posedge clk_proc)
    if (rst_proc)
      offset_known = 0;
    else if (fa_valid && first_label >= 0 && longint'(fa_xnum) >= first_label) begin
      longint offset;
      offset = longint'(fa_sample[0]) - longint'(fa_xnum[13:0]);
      offset = ((offset % 16384) + 16384) % 16384;
      if (offset_known && offset != label_offset)
        fail($sformatf("label %0d carries crossing %0d, offset changed", fa_xnum, fa_sample[0]));
      label_offset = offset;
      offset_known = 1;
    end

  // FRAMES IN FLIGHT AT A PROCESSING RESET
  // Crossings written into the output handover before a processing reset still leave after it.
  // They were read before the reset, so they are neither checked nor counted among the frames
  // before the first accepted crossing.
  longint written_label = -1;
  longint flushed_label = -1;

  always @(posedge clk_proc)
    if (rst_proc)          flushed_label = written_label;
    else if (sel_valid[0]) written_label = longint'(sel_xnum);

  // PIN LATENCY
  // Each frame line rise is slot 0 of the crossing that the read just before it sent.
  longint sent_labels [$];
  bit     sent_zero [$];
  int     frames = 0;
  int     skipped = 0;
  int     flushed = 0;
  real    latency_min = 1.0e12, latency_max = -1.0e12;

  always @(posedge clk_out)
    if (ho_start[0] && ho_send[0]) begin
      sent_labels.push_back(longint'(ho_xnum));
      sent_zero.push_back(ho_code == '0);
    end

  always @(posedge trig_frame[0]) begin
    longint label, k;
    real    latency;
    bit     zero;
    if (sent_labels.size() == 0) begin
      fail("frame line rose with no crossing sent");
    end else if (sent_labels[0] <= flushed_label) begin
      void'(sent_labels.pop_front());
      void'(sent_zero.pop_front());
      flushed++;
    end else if (first_label < 0 || sent_labels[0] < first_label) begin
      label = sent_labels.pop_front();
      zero  = sent_zero.pop_front();
      skipped++;
      if (!zero)
        fail($sformatf("label %0d, sent before the first accepted crossing, has a nonzero code", label));
    end else begin
      label = sent_labels.pop_front();
      void'(sent_zero.pop_front());
      k = longint'(($realtime - T0) / XING);
      k = k - ((k - label - label_offset) & 16383);
      latency = $realtime - (T0 + k * XING);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      checks++;
      frames++;
      if (latency < EXPECTED_PS + out_lag_ps - 1.0 || latency > EXPECTED_PS + out_lag_ps + 1.0)
        fail($sformatf("crossing %0d: slot 0 at the pins %0.1f ps after its frame edge, expected %0.1f ps",
                       k, latency, EXPECTED_PS + out_lag_ps));
    end
  end

  // NO UNKNOWN OUTPUT
  always @(posedge clk_out)
    if (!rst_out && ($isunknown(trig_data) || $isunknown(trig_frame)))
      fail("unknown value on an output line");

  // SEQUENCE
  // The labels before the first accepted crossing are the first read, which only loads the expected
  // number, the match run from the arming crossing on and at most one read made before the aligned
  // status has passed its synchronizer.
  task automatic report(string phase);
    $display("%s: %0d frames, latency %0.1f to %0.1f ps, %0d frames before the first accepted crossing, %0d read before the reset",
             phase, frames, latency_min, latency_max, skipped, flushed);
    if (frames < 100) fail($sformatf("%s: only %0d frames", phase, frames));
    if (skipped > ACCEPT_RUN + 2)
      fail($sformatf("%s: %0d frames before the first accepted crossing, at most %0d expected",
                     phase, skipped, ACCEPT_RUN + 2));
    frames = 0;
    skipped = 0;
    flushed = 0;
    latency_min = 1.0e12;
    latency_max = -1.0e12;
  endtask

  initial begin
    #(T0 - 30.0 * XING);
    rst_xing = 0;
    @(posedge clk_proc);
    rst_proc = 0;
    @(posedge clk_out);
    rst_out = 0;
    #(200 * XING);
    report("after start");

    // processing reset in mid-traffic, released on a processing edge away from the crossing start
    #(7300.0);
    rst_proc = 1;
    #(50 * XING);
    @(posedge clk_proc);
    @(posedge clk_proc);
    rst_proc = 0;
    #(200 * XING);
    report("after a processing reset");

    // output reset in mid-traffic
    #(3100.0);
    rst_out = 1;
    #(20 * XING);
    @(posedge clk_out);
    rst_out = 0;
    sent_labels.delete();
    sent_zero.delete();
    #(200 * XING);
    report("after an output reset");

    $display("tb_latency PROC80=%0d write %0.1f ps, clk_proc lag %0.1f ps, clk_out lag %0.1f ps: %0d checks, %0d errors",
             PROC80, write_ps, lag_setting("proc_lag_ps"), out_lag_ps, checks, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
