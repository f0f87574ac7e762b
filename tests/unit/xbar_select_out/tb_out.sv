// Output handover, framer and page 5: the pins are decoded back into codes on every line.
`timescale 1ps/1ps
module tb_out;
  import scp_pkg::*;

  parameter bit PROC80     = 1'b1;        // 0 for the 120 MHz reference structure
  parameter bit SAME_CLOCK = PROC80;
  parameter int LAT_OUT    = 2;
  parameter int PAD_CYCLES = 1;
  parameter int WRITE_SLOT = SAME_CLOCK ? 1 : 2;          // proc cycle of sel_valid in a crossing
  parameter int PROC_SLOTS = SAME_CLOCK ? 2 : 3;
  parameter int CROSSINGS  = 400;
  // Crossing start to the centre of slot 0: the ODDRX1F cells are the only register after the read.
  parameter longint LATENCY_PS = 90625;

  // Stall lengths from half a crossing to 20 crossings.
  localparam longint STALL_LENGTHS [8] = '{12500, 25000, 37500, 50000, 62500, 100000, 250000, 500000};

  localparam longint CROSSING_PS = 25000;
  localparam longint T0          = 100000;

  int checks = 0;
  int errors = 0;

  // CLOCKS
  // Edges are placed from absolute times so the three clocks keep their phase exactly. A clk_out
  // cycle that starts inside the stop window is not run, by clk_out or clk_out90, as when the PLL
  // output stops, and the clocks come back on the same grid as from the fallback source.
  logic clk_out = 0, clk_out90 = 0, clk_proc_own = 0, clk_eth = 0;
  logic clk_proc;
  longint stop_from = -1, stop_to = -1;

  // A stall stops clk_out and clk_out90 like a stop, and the crossing numbering waits with them,
  // as when PLL_LL stops clk_xing too. stall_ps is the time lost so far, and each stall records
  // the first clk_out cycle it held back, so that a crossing's start is known on either side.
  longint stall_ps = 0;
  longint stall_cycle [$];
  longint stall_length [$];

  function automatic longint crossing_start(input logic [31:0] n);
    longint start;
    start = T0 + longint'(n) * CROSSING_PS;
    foreach (stall_cycle[k]) if (2 * longint'(n) >= stall_cycle[k]) start += stall_length[k];
    return start;
  endfunction

  function automatic bit cycle_runs(input longint start);
    return !(start >= stop_from && start < stop_to);
  endfunction

  initial begin
    #(T0);
    forever begin
      if (cycle_runs($time)) clk_out = 1;
      #6250; clk_out = 0; #6250;
    end
  end

  initial begin
    #(T0 + 3125);
    forever begin
      if (cycle_runs($time - 3125)) clk_out90 = 1;
      #6250; clk_out90 = 0; #6250;
    end
  end

  initial begin
    longint k = 0;
    #(T0);
    forever begin
      clk_proc_own = ~clk_proc_own;
      k++;
      #((T0 + k * CROSSING_PS / 6) - $time);
    end
  end

  assign clk_proc = SAME_CLOCK ? clk_out : clk_proc_own;

  always #4000 clk_eth = ~clk_eth;

  // RESETS AND CONTROL
  logic rst_proc = 1, rst_out = 1, rst_eth = 1;
  logic path_up = 0;
  logic lock_main = 0;

  // REGISTER BUS
  logic        reg_req = 0, reg_wr = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;

  `include "reg_tasks.svh"

  // CODES OF A CROSSING
  // Cells 0 and 1 carry the crossing number so the decoder can name each frame.
  function automatic logic [CODE_W-1:0] code_of(input logic [31:0] n, input int s);
    if (s == 0) return n[9:0];
    if (s == 1) return n[19:10];
    return CODE_W'((n * 97 + s * 389 + (n >> 3) * s) ^ (s << 5));
  endfunction

  // SELECTION WORD OF A CODE
  // The handover carries the words of the first selection stage and makes the codes after the
  // read. Each word is built here from the meaning of its fields: the code is zero unless an
  // enabled window has its ET bound met at its shift (sum sign differing from the ET sign), and
  // otherwise clamp({e_negative, shifted} + 32, 1, 1023) when upper_ok says that E >>> S has 11
  // bits, or the clamp of the sign when it has more. The other fields vary with n and s.
  function automatic select_word_t word_of(input logic [CODE_W-1:0] code, input logic [31:0] n, input int s);
    select_word_t w;
    logic [31:0]  mix;
    logic [3:0]   in_bound;
    int           value;
    mix           = n * 32'h9E37_79B9 ^ (32'(s) * 32'h85EB_CA6B) ^ (n >> 5);
    w             = '0;
    w.et_negative = mix[0];
    w.shift_a     = mix[2:1];
    w.shift_b     = mix[4:3];
    in_bound      = mix[8:5];
    if (code == '0) begin
      w.use_a = mix[9];
      w.use_b = mix[10] && !mix[9];
      if (w.use_a) in_bound[w.shift_a] = 1'b0;
      if (w.use_b) in_bound[w.shift_b] = 1'b0;
      w.e_negative = mix[11];
      w.upper_ok   = mix[12];
      w.shifted    = mix[22:13];
    end else begin
      if (mix[9]) begin
        w.use_a = 1'b1;
        in_bound[w.shift_a] = 1'b1;
      end else begin
        w.use_b = 1'b1;
        in_bound[w.shift_b] = 1'b1;
      end
      value = int'(code) - 32;
      if ((code == 1 || code == 1023) && mix[10]) begin
        // beyond 11 bits, or inside them but past the clamp
        w.e_negative = (code == 1);
        w.upper_ok   = mix[11];
        w.shifted    = mix[11] ? (code == 1 ? CODE_W'(mix[22:13] % 993) : CODE_W'(992 + mix[17:13]))
                               : mix[22:13];
      end else begin
        w.e_negative = value < 0;
        w.upper_ok   = 1'b1;
        w.shifted    = CODE_W'(value);
      end
    end
    w.sum_negative = in_bound ^ {4{w.et_negative}};
    return w;
  endfunction

  // PROCESSING SIDE STIMULUS
  logic                          sel_valid = 0;
  logic [XNUM_W-1:0]             sel_xnum = 0;
  select_word_t [CELLS-1:0]      word;
  bit                            writing = 0;
  bit                            skipped [logic [31:0]];

  function automatic bit skip(input logic [31:0] n);
    return (n % 37 == 5) || (n % 37 == 6);
  endfunction

  // Cycles are counted from the time, so they stay in step with the crossings across a clock stop.
  always @(posedge clk_proc) begin
    int proc_cycle, n;
    proc_cycle = int'((($time - T0 - stall_ps) * PROC_SLOTS + CROSSING_PS / 2) / CROSSING_PS);
    n = proc_cycle / PROC_SLOTS;
    sel_valid <= 1'b0;
    if (writing && proc_cycle % PROC_SLOTS == WRITE_SLOT) begin
      if (skip(n)) begin
        skipped[n] = 1;
      end else begin
        sel_valid <= 1'b1;
        sel_xnum  <= n;
        for (int s = 0; s < CELLS; s++) word[s] <= word_of(code_of(n, s), n, s);
      end
    end
  end

  // OUTPUT CROSSING TIMING
  logic              xing_start_out = 0;
  logic [XNUM_W-1:0] xnum_out = 0;
  bit                crossings_run = 0;
  int                read_slots = 0;

  always @(posedge clk_out) begin
    int out_cycle;
    out_cycle = int'(($time - T0 - stall_ps) / 12500);
    xing_start_out <= 1'b0;
    if (crossings_run && out_cycle % 2 == 1) begin
      xing_start_out <= 1'b1;
      xnum_out       <= (out_cycle + 1) / 2;
    end
  end

  bit counted_read [logic [31:0]];

  always @(posedge clk_out)
    if (xing_start_out && !rst_out) begin
      read_slots++;
      counted_read[xnum_out] = 1;
    end

  // DUT
  logic [3:0]                    armed;
  logic                          clock_stopped;
  logic [GROUPS-1:0]             ho_start, ho_send;
  logic [XNUM_W-1:0]             ho_xnum;
  logic [CELLS-1:0][CODE_W-1:0]  ho_code;
  logic [GROUPS*OUT_LINES-1:0]   out_data;
  logic [GROUPS-1:0]             out_frame, out_clock;
  logic                          crossing_sent, crossing_idle;

  out_handover #(.SAME_CLOCK(SAME_CLOCK), .LAT_OUT(LAT_OUT), .READ_SLOT(1),
                 .LINE_DELAY(2 * LAT_OUT - WRITE_SLOT)) handover (
    .clk_proc, .rst_proc, .sel_valid, .sel_xnum, .word,
    .clk_out, .rst_out, .xing_start_out, .xnum_out, .armed,
    .ho_start, .ho_send, .ho_xnum, .ho_code);

  out_framer #(.PAD_CYCLES(PAD_CYCLES)) framer (
    .clk_out, .clk_out90, .rst_out, .clock_stopped, .ho_start, .ho_send, .ho_code,
    .out_data, .out_frame, .out_clock, .crossing_sent, .crossing_idle);

  out_regs regs (
    .clk_eth, .rst_eth, .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .path_up, .clk_out, .rst_out, .lock_main, .armed, .clock_stopped, .crossing_sent, .crossing_idle);

  // REGISTER COPIES
  // The arming copies must hold the synchronizer's value of the edge before, unless the stop hold
  // held it back, or be cleared with it, and the one-clock handover's per-group strobes and labels
  // must agree with group 0.
  logic armed_before;

  always @(posedge clk_out) armed_before <= regs.armed_sync && !regs.stop_hold;

  always @(negedge clk_out)
    for (int g = 0; g < GROUPS; g++) begin
      checks++;
      if (armed[g] !== ((rst_out || regs.stop_set) ? 1'b0 : armed_before)) begin
        $display("ERROR: arming copy %0d is %b, the synchronizer held %b", g, armed[g], armed_before);
        errors++;
      end
    end

  if (SAME_CLOCK) begin : out_copies
    for (genvar g = 1; g < GROUPS; g++) begin : group
      always @(negedge clk_out) begin
        checks++;
        if (handover.delay_line.group[g].read_now !== handover.delay_line.group[0].read_now ||
            handover.delay_line.group[g].read_done !== handover.delay_line.group[0].read_done ||
            handover.delay_line.group[g].label_held !== handover.delay_line.group[0].label_held ||
            handover.delay_line.group[g].entry_xnum !== handover.delay_line.group[0].entry_xnum) begin
          $display("ERROR: output group %0d copies differ from group 0", g);
          errors++;
        end
      end
    end
  end

  // RECEIVER
  // Each group is sampled on both edges of its own forwarded clock, as the link device does.
  typedef struct {
    logic [OUT_LINES-1:0] data;
    logic                 frame;
    longint               at;
  } sample_t;

  sample_t history [GROUPS][4];      // [0] newest
  int      frames_decoded = 0;
  longint  reset_asserted_at = -1;
  int      idle_slots = 0;
  longint  latency_ps = -1;
  bit      framed [logic [31:0]];
  logic [31:0] last_frame_xnum [GROUPS];
  int      cut_frames [GROUPS];
  logic [31:0] cut_xnum = '1;

  task automatic receive(input int q, input logic [OUT_LINES-1:0] data, input logic frame);
    for (int i = 3; i > 0; i--) history[q][i] = history[q][i-1];
    history[q][0] = '{data, frame, $time};

    // slot 3 of a frame cut by a clk_out stop: every slot after the stop must be idle, so no part
    // of the frame leaves on the fallback clock
    if (!history[q][0].frame && !history[q][1].frame && history[q][2].frame && history[q][3].frame
        && history[q][0].at - history[q][3].at != 3 * 6250) begin
      int gap;
      gap = 0;
      for (int t = 1; t < 4; t++)
        if (history[q][3-t].at - history[q][4-t].at != 6250) gap = t;
      cut_frames[q]++;
      if (q == 0) cut_xnum = {12'd0, history[q][3].data};
      for (int t = gap; t < 4; t++) begin
        checks++;
        if (history[q][3-t].data !== '0 || history[q][3-t].frame !== 1'b0) begin
          $display("ERROR: group %0d slot %0d of a cut frame left %0d ns late with data %h frame %b",
                   q, t, (history[q][3-t].at - history[q][3].at - t * 6250) / 1000, history[q][3-t].data,
                   history[q][3-t].frame);
          errors++;
        end
      end
    end

    // slot 3 of a frame: decode the whole word
    else if (!history[q][0].frame && !history[q][1].frame && history[q][2].frame && history[q][3].frame) begin
      logic [8*CODE_W-1:0] word;
      logic [31:0] n;
      for (int t = 0; t < 4; t++) word[OUT_LINES*t +: OUT_LINES] = history[q][3-t].data;
      if (q == 0) begin
        n = {12'd0, word[2*CODE_W-1:CODE_W], word[CODE_W-1:0]};
        last_frame_xnum[0] = n;
      end else begin
        n = last_frame_xnum[0];
      end
      checks++;
      // A reset asserted inside a frame clears its second half; that frame is not judged.
      if (!(history[q][3].at < reset_asserted_at + 25000 && history[q][0].at > reset_asserted_at))
      for (int p = 0; p < 8; p++)
        if (word[CODE_W*p +: CODE_W] !== code_of(n, 8 * q + p)) begin
          $display("ERROR: group %0d crossing %0d cell %0d decoded %0d, expected %0d",
                   q, n, 8 * q + p, word[CODE_W*p +: CODE_W], code_of(n, 8 * q + p));
          errors++;
        end
      if (q == 0) begin
        longint latency;
        frames_decoded++;
        framed[n] = 1;
        if (skipped.exists(n)) begin
          $display("ERROR: crossing %0d was never written but was framed", n);
          errors++;
        end
        latency = history[q][3].at - crossing_start(n);
        if (latency_ps < 0) latency_ps = latency;
        if (latency != LATENCY_PS) begin
          $display("ERROR: crossing %0d latency %0d ps, expected %0d ps", n, latency, LATENCY_PS);
          errors++;
        end else if (latency != latency_ps) begin
          $display("ERROR: crossing %0d latency %0d ps, earlier %0d ps", n, latency, latency_ps);
          errors++;
        end
      end
    end

    // a slot outside any frame must be idle on every data line
    if (!history[q][0].frame && !(history[q][1].frame && history[q][2].frame)
        && !(history[q][2].frame && history[q][3].frame)) begin
      if (q == 0) idle_slots++;
      if (history[q][0].data !== '0) begin
        $display("ERROR: group %0d idle slot carries %h", q, history[q][0].data);
        errors++;
      end
    end

    // the frame line is high for exactly two slots
    if (history[q][0].frame && history[q][1].frame && history[q][2].frame) begin
      $display("ERROR: group %0d frame line high for three slots", q);
      errors++;
    end
  endtask

  int clock_edges [GROUPS];

  for (genvar q = 0; q < GROUPS; q++) begin : receiver
    always @(posedge out_clock[q]) begin
      clock_edges[q]++;
      receive(q, out_data[OUT_LINES*q +: OUT_LINES], out_frame[q]);
    end
    always @(negedge out_clock[q]) begin
      clock_edges[q]++;
      receive(q, out_data[OUT_LINES*q +: OUT_LINES], out_frame[q]);
    end
  end

  // SEQUENCE
  task automatic wait_crossings(input int count);
    repeat (2 * count) @(posedge clk_out);
  endtask

  // STALLS
  // clk_out, clk_out90 and the crossing numbering stop for `length` from the cycle `offset` cycles
  // after the first cycle of a frame. PLL_LL drops its lock as its outputs stop, or with
  // lock_at_end as they come back, the way the PLL model does on a late reference edge. The
  // supervisor takes the path down 66 ns after the lock loss. The lock returns 1 us after the
  // stall and the path 1.5 us later. No frame read before the stall may leave after it.
  int stall_first [$];     // first crossing that must not be framed, per stall
  int stall_rearm [$];     // xnum_out when the path came back

  task automatic stall(input longint length, input int offset, input bit lock_at_end);
    longint from, lock_lost;
    @(posedge out_frame[0]);
    stall_first.push_back(int'(xnum_out) - LAT_OUT + 2);
    from      = $time + offset * 12500;
    stop_from = from;
    stop_to   = from + length;
    lock_lost = lock_at_end ? stop_to - 1000 : from;
    fork
      begin #(lock_lost - $time) lock_main = 0; end
      begin #(lock_lost + 66000 - $time) path_up = 0; end
      begin
        #(stop_to - 1 - $time);
        stall_cycle.push_back((from - T0 - stall_ps) / 12500);
        stall_length.push_back(length);
        stall_ps += length;
      end
    join
    #1000000 lock_main = 1;
    #1500000 path_up = 1;
    stall_rearm.push_back(int'(xnum_out));
    wait_crossings(40);
  endtask

  task automatic expect_framed(input int first, input int last, input bit framed_expected);
    for (int n = first; n <= last; n++) begin
      bit expected;
      expected = framed_expected && !skip(n);
      checks++;
      if (framed.exists(n) != expected) begin
        $display("ERROR: crossing %0d framed %0d, expected %0d", n, framed.exists(n), expected);
        errors++;
      end
    end
  endtask

  initial begin
    logic [31:0] value, sent, idle;
    int edges_before, reads_at_reset, mark_disable, mark_enable, mark_down, mark_up, mark_reset, mark_back, mark_end;
    int cut_at_stop [GROUPS];
    logic [31:0] cut_xnum_stop;
    word = '0;

    #(T0 + 50000);
    lock_main = 1;
    rst_eth = 0;
    @(posedge clk_proc); rst_proc = 0;
    @(posedge clk_out);  rst_out = 0;
    writing = 1;
    crossings_run = 1;
    path_up = 1;
    wait_ready(16'h5001);
    reg_read(16'h5000, value, 1'b0);
    checks++;
    if (value != 32'd1) begin
      $display("ERROR: enable reads %h", value);
      errors++;
    end
    wait_crossings(60);

    // output domain reset in mid-traffic: idle while held, same latency after
    edges_before = clock_edges[0];
    @(posedge clk_out);
    #3000 rst_out = 1;
    reset_asserted_at = $time;
    wait_crossings(5);
    reg_read(16'h5002, value, 1'b1);
    @(posedge clk_out) rst_out = 0;
    mark_reset = xnum_out;
    reads_at_reset = read_slots;
    counted_read.delete();
    if (clock_edges[0] - edges_before < 20) begin
      $display("ERROR: forwarded clock stopped during the output reset");
      errors++;
    end
    wait_ready(16'h5001);
    wait_crossings(60);

    // disabled through the register page
    reg_write(16'h5000, 32'd0, 1'b0);
    mark_disable = xnum_out;
    wait_crossings(30);
    reg_read(16'h5001, value, 1'b0);
    checks++;
    if (value[0] || value[3]) begin
      $display("ERROR: status %h while disabled", value);
      errors++;
    end
    reg_write(16'h5000, 32'd2, 1'b1);
    reg_write(16'h5000, 32'd1, 1'b0);
    mark_enable = xnum_out;
    wait_crossings(40);

    // path down as on the fallback clock
    path_up = 0;
    mark_down = xnum_out;
    wait_crossings(30);
    path_up = 1;
    mark_up = xnum_out;
    wait_crossings(60);

    // clk_out and clk_out90 stop after the first cycle of a frame and return 3 us later, as from
    // the fallback source; the supervisor takes the path down 200 ns into the stop and keeps it
    // down for 20 crossings after the return
    @(posedge out_frame[0]);
    stop_from = $time + 12500;
    stop_to   = stop_from + 240 * 12500;
    #200000 path_up = 0;
    wait (clk_out === 1'b1 && $time >= stop_to);
    wait_crossings(20);
    path_up = 1;
    mark_back = xnum_out;
    wait_crossings(CROSSINGS - 260);
    cut_at_stop = cut_frames;
    cut_xnum_stop = cut_xnum;

    // stalls of half a crossing to 20 crossings, inside a frame and after one
    if (SAME_CLOCK)
      foreach (STALL_LENGTHS[k]) begin
        stall(STALL_LENGTHS[k], 1, 1'b0);
        stall(STALL_LENGTHS[k], 2, 1'b1);
      end
    mark_end = xnum_out;

    // crossings stop: no read slot, no frame, clock still running
    crossings_run = 0;
    writing = 0;
    wait_crossings(4);
    edges_before = clock_edges[0];
    value = frames_decoded;
    wait_crossings(20);
    checks++;
    if (frames_decoded != value || clock_edges[0] - edges_before < 70) begin
      $display("ERROR: frames or clock after the crossings stopped (%0d frames, %0d edges)",
               frames_decoded - value, clock_edges[0] - edges_before);
      errors++;
    end

    // counters against the receiver
    repeat (20) @(posedge clk_eth);
    reg_read(16'h5002, sent, 1'b0);
    reg_read(16'h5003, idle, 1'b0);
    checks++;
    if (sent + idle != read_slots - reads_at_reset) begin
      $display("ERROR: sent %0d + idle %0d, read slots %0d", sent, idle, read_slots - reads_at_reset);
      errors++;
    end
    begin
      int framed_after_reset = 0;
      foreach (framed[n]) if (counted_read.exists(n + LAT_OUT)) framed_after_reset++;
      checks++;
      if (sent != framed_after_reset + cut_frames[0]) begin
        $display("ERROR: sent counter %0d, frames decoded since reset %0d and %0d cut", sent, framed_after_reset,
                 cut_frames[0]);
        errors++;
      end
    end

    // which crossings went out, away from the transitions
    expect_framed(LAT_OUT + 10, mark_reset - LAT_OUT - 12, 1'b1);
    expect_framed(mark_reset + 8, mark_disable - LAT_OUT - 4, 1'b1);
    expect_framed(mark_disable + 8, mark_enable - LAT_OUT - 4, 1'b0);
    expect_framed(mark_enable + 8, mark_down - LAT_OUT - 4, 1'b1);
    expect_framed(mark_down + 8, mark_up - LAT_OUT - 4, 1'b0);
    expect_framed(mark_up + 8, cut_xnum_stop - 1, 1'b1);
    expect_framed(cut_xnum_stop, mark_back - LAT_OUT - 4, 1'b0);
    expect_framed(mark_back + 8, mark_back + CROSSINGS - 320, 1'b1);
    foreach (stall_first[k]) begin
      expect_framed(stall_first[k], stall_rearm[k] - LAT_OUT - 2, 1'b0);
      expect_framed(stall_rearm[k] + 6, (k + 1 < stall_first.size() ? stall_first[k + 1] : mark_end) - 6, 1'b1);
    end

    // exactly one frame of every group was cut by the stop
    for (int q = 0; q < GROUPS; q++) begin
      checks++;
      if (cut_at_stop[q] != 1) begin
        $display("ERROR: group %0d: %0d frames cut by the clock stop, expected 1", q, cut_at_stop[q]);
        errors++;
      end
    end
    if (cut_xnum_stop < mark_up || cut_xnum_stop > mark_back) begin
      $display("ERROR: cut frame of crossing %0d outside the stop", cut_xnum_stop);
      errors++;
    end

    $display("tb_out SAME_CLOCK=%0d: %0d checks, %0d errors, %0d frames decoded, latency %0d ps from crossing start to slot 0 centre, crossing %0d cut by the clock stop, %0d stalls",
             SAME_CLOCK, checks, errors, frames_decoded, latency_ps, cut_xnum_stop, stall_first.size());
    if (frames_decoded < 200) begin
      $display("ERROR: only %0d frames decoded", frames_decoded);
      errors++;
    end
    if (errors != 0) $fatal(1, "tb_out failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_out timed out");
  end

endmodule
