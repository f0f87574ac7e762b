// Pages 6 and 7, event FIFO and accept capture: transfers at the end of a crossing, processing or Ethernet reset.
`timescale 1ps/1ps
module tb_readout_reset;

  parameter bit PROC80 = 1'b1;   // 0 for the 120 MHz reference structure
  parameter int SLOTS  = PROC80 ? 2 : 3;

  localparam longint CROSSING    = 25000;
  localparam longint PROC_PERIOD = CROSSING / SLOTS;     // 8333 or 12500; every third edge of 8333 is 8334 later
  localparam longint T0          = 20000;
  localparam longint ETH_PERIOD  = 8000;
  localparam longint ETH_PHASE   = 1300;

  int checks = 0;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t ns: %s", $time / 1000, what);
  endtask

  // CLOCKS
  // clk_xing and clk_proc rise together at the start of each crossing, as outputs of one PLL, and
  // xing_start is high in the first clk_proc cycle of the crossing. clk_eth shares no edge with them.
  // A reset changes 1 ps after an edge of its own clock, as a register output does.
  logic clk_xing = 1'b0;
  logic clk_proc = 1'b0;
  logic clk_eth = 1'b0;
  logic xing_start = 1'b0;
  logic [31:0] xnum = 32'd5000;

  function automatic longint proc_edge(input longint index);
    return T0 + (index / SLOTS) * CROSSING + ((index % SLOTS) * CROSSING) / SLOTS;
  endfunction

  function automatic longint next_proc_edge(input longint after);
    longint index = (after - T0) / CROSSING * SLOTS;
    while (proc_edge(index) <= after) index++;
    return proc_edge(index);
  endfunction

  function automatic longint next_xing_edge(input longint after);
    return T0 + ((after - T0) / CROSSING + 1) * CROSSING;
  endfunction

  initial begin
    longint index = 0;
    wait_until(T0);
    forever begin
      clk_proc = 1'b1;
      #1;
      xing_start = index % SLOTS == 0;
      if (index % SLOTS == 0) xnum = xnum + 32'd1;
      wait_until((proc_edge(index) + proc_edge(index + 1)) / 2);
      clk_proc = 1'b0;
      index++;
      wait_until(proc_edge(index));
    end
  end

  initial begin
    wait_until(T0);
    forever begin clk_xing = 1'b1; #(CROSSING / 2); clk_xing = 1'b0; #(CROSSING / 2); end
  end

  initial begin
    wait_until(ETH_PHASE);
    forever begin clk_eth = 1'b1; #(ETH_PERIOD / 2); clk_eth = 1'b0; #(ETH_PERIOD / 2); end
  end

  // RESETS
  logic rst_xing = 1'b1;
  logic rst_proc = 1'b1;
  logic rst_eth  = 1'b1;

  // RECORDS
  // Group 0 fails every crossing, so the invalid counter of group 0 counts crossings since the
  // processing reset.
  logic              rec_valid = 1'b0;
  logic [31:0]       rec_xnum = '0;
  logic [31:0][13:0] rec_sample = '0;
  logic [3:0]        rec_group_ok = 4'b1110;

  always @(posedge clk_proc) begin
    rec_valid <= xing_start && !rst_proc;
    rec_xnum  <= xnum;
  end

  // REGISTER BUS
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        ro_ack, ro_err, mon_ack, mon_err;
  logic [31:0] ro_rdata, mon_rdata;
  logic [1:0]  page_ack;

  // Page 6 is taken if both pages answer at once, which the bus monitor reports.
  assign page_ack  = {mon_ack, ro_ack};
  assign reg_ack   = ro_ack || mon_ack;
  assign reg_err   = ro_ack ? ro_err : mon_err;
  assign reg_rdata = ro_ack ? ro_rdata : mon_rdata;

  `include "reset_edge_access.svh"

  task automatic access_now(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output bit err, output logic [31:0] rdata);
    bit answered;
    access_at(next_edge(ETH_PERIOD, ETH_PHASE, $time + ETH_PERIOD), write, addr, wdata, answered, err, rdata);
    if (!answered) fail($sformatf("access to %h not answered", addr));
  endtask

  // PAGE 6
  logic [5:0]  busy_threshold;
  logic [10:0] accept_latency;

  readout_regs readout_page (
    .clk_eth, .rst_eth,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .page_ack(ro_ack), .page_err(ro_err), .page_rdata(ro_rdata),
    .busy_threshold, .stream_state(3'd4), .busy(1'b0), .path_up(1'b1), .close_timeout(1'b0), .outstanding('0),
    .empty_pending('0), .next_event('0), .dropped('0), .fifo_events('0),
    .clk_proc, .rst_proc, .accept_latency
  );

  // PAGE 7
  monitor #(.SLOTS(SLOTS)) monitor_unit (
    .clk_proc, .rst_proc,
    .rec_valid, .rec_xnum, .rec_sample, .rec_group_ok, .rec_armed(1'b1),
    .clk_eth, .rst_eth, .accept_seen(1'b0), .event_sent(1'b0), .event_empty(1'b0), .busy(1'b0),
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .page_ack(mon_ack), .page_err(mon_err), .page_rdata(mon_rdata)
  );

  // PROCESSING RESET CASES OF THE PAGES
  // The processing reset is released at one of its edges, and the access is sampled by the clk_eth
  // edge `edge_index` after the release (-1: the last clk_eth edge of the reset).
  localparam logic [15:0] ACCEPT_LATENCY = 16'h6000;
  localparam logic [15:0] INVALID_0      = 16'h7048;
  localparam logic [15:0] HIST_COMMAND   = 16'h7010;
  localparam logic [15:0] HIST_STATUS    = 16'h7011;

  longint release_time;
  int     proc_resets = 0;

  task automatic hold_proc_reset(input int cycles);
    @(posedge clk_proc);
    #1 rst_proc = 1'b1;
    proc_resets++;
    repeat (cycles) @(posedge clk_proc);
    release_time = next_proc_edge($time + 3 * ETH_PERIOD);
    fork
      begin
        wait_until(release_time + 1);
        rst_proc = 1'b0;
      end
    join_none
  endtask

  function automatic longint eth_edge(input int edge_index);
    return next_edge(ETH_PERIOD, ETH_PHASE, release_time) + edge_index * ETH_PERIOD;
  endfunction

  task automatic page_result(input string label, input bit answered, input bit err, input logic [31:0] rdata,
                             input int edge_index, input bit value_ok);
    checks++;
    if (!answered) fail($sformatf("%s: no answer within 64 cycles", label));
    else if (edge_index < 0 && !err) fail($sformatf("%s: answered 0x%08h in the last cycle of the reset", label, rdata));
    else if (!err && !value_ok) fail($sformatf("%s: answered 0x%08h, not a value after the reset", label, rdata));
    $display("%s: %s", label, err ? "err" : $sformatf("0x%08h", rdata));
  endtask

  // ACCEPT_LATENCY lives in clk_eth and is sent again after the reset.
  logic [10:0] latency_programmed = 11'd1200;

  task automatic latency_case(input int edge_index);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    logic [10:0] value;
    string       label;
    label = $sformatf("page 6 ACCEPT_LATENCY write, processing reset, access at release edge %0d", edge_index);
    value = 11'(700 + edge_index);
    hold_proc_reset(8);
    access_at(eth_edge(edge_index), 1'b1, ACCEPT_LATENCY, 32'(value), answered, err, rdata);
    if (answered && !err) latency_programmed = value;
    page_result(label, answered, err, rdata, edge_index, 1'b1);
    repeat (8) @(posedge clk_eth);
    access_now(1'b0, ACCEPT_LATENCY, '0, err, rdata);
    repeat (20) @(posedge clk_proc);
    checks++;
    if (err || rdata[10:0] != latency_programmed || accept_latency != latency_programmed)
      fail($sformatf("%s: page holds %0d (err %0d), clk_proc %0d, programmed %0d", label, rdata[10:0], err,
                     accept_latency, latency_programmed));
  endtask

  // INVALID of group 0 restarts with the processing domain, so a value after the reset is at most
  // the crossings since the release.
  task automatic invalid_case(input int edge_index);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    longint      crossings;
    string       label;
    label = $sformatf("page 7 INVALID 0 read, processing reset, access at release edge %0d", edge_index);
    hold_proc_reset(8);
    access_at(eth_edge(edge_index), 1'b0, INVALID_0, '0, answered, err, rdata);
    crossings = ($time - release_time) / CROSSING + 1;
    page_result(label, answered, err, rdata, edge_index, longint'(rdata) <= crossings);
    repeat (8) @(posedge clk_eth);
    access_now(1'b0, INVALID_0, '0, err, rdata);
    crossings = ($time - release_time) / CROSSING + 1;
    checks++;
    if (err || longint'(rdata) > crossings || rdata == 0)
      fail($sformatf("%s: later read err %0d value %0d after %0d crossings", label, err, rdata, crossings));
  endtask

  // A histogram start at the release is refused and changes nothing, or starts the fill.
  task automatic command_case(input int edge_index);
    bit          answered;
    bit          err;
    bit          status_err;
    logic [31:0] rdata;
    logic [31:0] status;
    string       label;
    label = $sformatf("page 7 HIST_COMMAND start, processing reset, access at release edge %0d", edge_index);
    hold_proc_reset(1100 * SLOTS);       // past the clear that a start must wait for
    access_at(eth_edge(edge_index), 1'b1, HIST_COMMAND, 32'h1, answered, err, rdata);
    page_result(label, answered, err, rdata, edge_index, 1'b1);
    repeat (8) @(posedge clk_eth);
    access_now(1'b0, HIST_STATUS, '0, status_err, status);
    checks++;
    if (status_err || status[0] != !err)
      fail($sformatf("%s: answered err %0d, then HIST_STATUS 0x%08h (err %0d)", label, err, status, status_err));
    access_now(1'b1, HIST_COMMAND, 32'h2, status_err, rdata);
  endtask

  // ACCEPT CAPTURE
  logic        cap_rst_xing = 1'b1;
  logic        cap_rst_proc = 1'b1;
  logic        accept_xing = 1'b0;
  logic [31:0] accept_xnum = '0;
  logic        accept_valid;
  logic [31:0] accept_sample_xnum;
  logic [31:0] captured [$];

  accept_capture #(.SLOTS(SLOTS), .ACCEPT_SLOT(0)) capture (
    .clk_xing, .rst_xing(cap_rst_xing), .accept_xing, .accept_xnum,
    .clk_proc, .rst_proc(cap_rst_proc), .xing_start, .accept_valid, .accept_sample_xnum
  );

  always @(posedge clk_proc)
    if (accept_valid) captured.push_back(accept_sample_xnum);

  // The accept is sampled by the clk_xing edge `edge_index` after the release of the crossing
  // reset (-1: the release edge itself).
  task automatic accept_xing_case(input int edge_index);
    longint release_edge;
    longint sample_edge;
    logic [31:0] number;
    string  label;
    label = $sformatf("accept capture, crossing reset, accept at release edge %0d", edge_index);
    @(posedge clk_xing);
    #1 cap_rst_xing = 1'b1;
    repeat (3) @(posedge clk_xing);
    release_edge = next_xing_edge($time + CROSSING);
    sample_edge  = release_edge + (edge_index + 1) * CROSSING;
    number       = 32'hA000_0000 + 32'(edge_index + 2);
    captured.delete();
    fork
      begin
        wait_until(release_edge + 1);
        cap_rst_xing = 1'b0;
      end
    join_none
    wait_until(sample_edge - CROSSING / 2);
    accept_xing = 1'b1;
    accept_xnum = number;
    wait_until(sample_edge + CROSSING / 2);
    accept_xing = 1'b0;
    repeat (4 * SLOTS) @(posedge clk_proc);
    checks++;
    if (edge_index < 0 ? captured.size() != 0 : (captured.size() != 1 || captured[0] != number))
      fail($sformatf("%s: %0d accepts captured", label, captured.size()));
    $display("%s: %0d accepts captured", label, captured.size());
  endtask

  // The held accept is captured by the clk_proc edge `edge_index` after the release of the
  // processing reset (-1: the release edge itself, so the accept is swallowed by the reset).
  task automatic accept_proc_case(input int edge_index);
    longint capture_edge;
    longint release_edge;
    logic [31:0] number;
    string  label;
    label = $sformatf("accept capture, processing reset, capture at release edge %0d", edge_index);
    @(posedge clk_proc);
    #1 cap_rst_proc = 1'b1;
    repeat (4) @(posedge clk_proc);
    capture_edge = next_xing_edge($time + CROSSING) + CROSSING / SLOTS;   // end of slot 0
    if (CROSSING % SLOTS != 0) capture_edge = proc_edge((capture_edge - T0) / CROSSING * SLOTS + 1);
    release_edge = capture_edge - (edge_index + 1) * (CROSSING / SLOTS);
    if (edge_index == 1) release_edge = proc_edge((capture_edge - T0) / CROSSING * SLOTS - 1);
    number = 32'hB000_0000 + 32'(edge_index + 2);
    captured.delete();
    // the accept is sampled by the clk_xing edge that starts the crossing of the capture
    wait_until(capture_edge - CROSSING / SLOTS - CROSSING / 2);
    accept_xing = 1'b1;
    accept_xnum = number;
    wait_until(release_edge + 1);
    cap_rst_proc = 1'b0;
    wait_until(capture_edge - CROSSING / SLOTS + CROSSING / 2);
    accept_xing = 1'b0;
    repeat (4 * SLOTS) @(posedge clk_proc);
    checks++;
    if (edge_index < 0 ? captured.size() != 0 : (captured.size() != 1 || captured[0] != number))
      fail($sformatf("%s: %0d accepts captured", label, captured.size()));
    $display("%s: %0d accepts captured", label, captured.size());
  endtask

  // EVENT FIFO
  // Events of four words: word 0 names the event, words 1 to 3 are made from its number. The FIFO
  // takes no processing reset, so fifo_rst_proc only places the writes as the builder's reset would.
  logic        fifo_rst_proc = 1'b1;
  logic        fifo_rst_eth = 1'b1;
  logic        wr_en = 1'b0;
  logic [31:0] wr_data = '0;
  logic        commit = 1'b0;
  logic [10:0] free_words;
  logic        rd_en = 1'b0;
  logic [31:0] rd_data;
  logic        event_done = 1'b0;
  logic [9:0]  events_ready;

  event_fifo #(.AW(10)) fifo (
    .clk_proc, .wr_en, .wr_data, .commit, .abort(1'b0), .free_words,
    .clk_eth, .rst_eth(fifo_rst_eth), .rd_en, .rd_data, .event_done, .events_ready
  );

  // The read side never counts more events than are committed and not yet done.
  int next_read = 0;
  int next_write_committed = 0;
  int events_over = 0;           // cycles with too many events ready since the last case began
  int events_most = 0;

  always @(posedge clk_proc)
    if (wr_en && commit) next_write_committed++;

  always @(posedge clk_eth)
    if (!fifo_rst_eth && int'(events_ready) > next_write_committed - next_read) begin
      events_over++;
      if (int'(events_ready) > events_most) events_most = int'(events_ready);
    end

  task automatic check_events_ready(input string label);
    checks++;
    if (events_over != 0)
      fail($sformatf("%s: for %0d cycles up to %0d events ready, more than are committed and not read", label,
                     events_over, events_most));
    events_over = 0;
    events_most = 0;
  endtask

  function automatic logic [31:0] event_word(input int number, input int index);
    return index == 0 ? 32'hE000_0000 | 32'(number) : 32'(number) * 32'h0101_0101 + 32'(index);
  endfunction

  // One word per clk_proc cycle from `first` on; the writes are presented in mid-cycle.
  task automatic write_event_at(input longint first, input int number);
    for (int i = 0; i < 4; i++) begin
      wait_until(first - PROC_PERIOD / 2);
      wr_en   = 1'b1;
      wr_data = event_word(number, i);
      commit  = i == 3;
      wait_until(first + PROC_PERIOD / 4);
      first = next_proc_edge(first);
    end
    wr_en  = 1'b0;
    commit = 1'b0;
  endtask

  task automatic write_event(input int number);
    write_event_at(next_proc_edge($time + PROC_PERIOD), number);
  endtask

  // One read at the clk_eth edge `when`; the word is taken four cycles later.
  task automatic read_word_at(input longint when, output logic [31:0] word);
    wait_until(when - ETH_PERIOD / 2);
    rd_en = 1'b1;
    #(ETH_PERIOD);
    rd_en = 1'b0;
    #(4 * ETH_PERIOD);
    word = rd_data;
  endtask

  task automatic finish_event();
    wait_until(next_edge(ETH_PERIOD, ETH_PHASE, $time) + ETH_PERIOD / 2);
    event_done = 1'b1;
    #(ETH_PERIOD);
    event_done = 1'b0;
    #(2 * ETH_PERIOD);
  endtask

  // Reads a whole event, which must be the next one expected.

  task automatic read_event(input string label);
    logic [31:0] word;
    for (int i = 0; i < 4; i++) begin
      read_word_at(next_edge(ETH_PERIOD, ETH_PHASE, $time), word);
      if (word != event_word(next_read, i)) begin
        fail($sformatf("%s: word %0d of event %0d reads 0x%08h", label, i, next_read, word));
        break;
      end
    end
    finish_event();
    next_read++;
  endtask

  // Processing reset of the write side: the first word of an event is presented at the clk_proc
  // edge `edge_index` after the release (-1: the release edge itself). Events committed before the
  // reset stay readable, and the read side sees whole events only.
  int next_write = 0;

  task automatic fifo_proc_case(input int edge_index);
    longint release_edge;
    longint first;
    int     ready_before;
    string  label;
    label = $sformatf("event FIFO, processing reset, first word at release edge %0d", edge_index);
    write_event(next_write++);
    repeat (8) @(posedge clk_eth);
    ready_before = events_ready;
    @(posedge clk_proc);
    #1 fifo_rst_proc = 1'b1;
    repeat (6) @(posedge clk_proc);
    checks++;
    if (events_ready != ready_before) fail($sformatf("%s: events ready moved during the reset", label));
    release_edge = next_proc_edge($time + 2 * PROC_PERIOD);
    fork
      begin
        wait_until(release_edge + 1);
        fifo_rst_proc = 1'b0;
      end
    join_none
    first = release_edge;
    repeat (edge_index + 1) first = next_proc_edge(first);
    write_event_at(first, next_write);
    repeat (8) @(posedge clk_eth);
    checks++;
    if (edge_index < 0) begin
      // The documents leave open whether this event is taken; it must be whole or absent.
      if (events_ready == ready_before + 1) begin
        next_write++;
        $display("%s: the event was taken", label);
      end else if (events_ready == ready_before)
        $display("%s: the event was refused", label);
      else
        fail($sformatf("%s: %0d events ready, %0d before", label, events_ready, ready_before));
    end else if (events_ready != ready_before + 1)
      fail($sformatf("%s: %0d events ready, %0d expected", label, events_ready, ready_before + 1));
    else begin
      next_write++;
      $display("%s: the event was taken", label);
    end
    while (events_ready != 0) read_event(label);
    checks++;
    if (next_read != next_write) fail($sformatf("%s: %0d events read, %0d written", label, next_read, next_write));
    check_events_ready(label);
  endtask

  // Ethernet reset in the middle of an event, with the processing side held in reset beyond it as
  // the supervisor does. The reset discards every event, a read presented in its last cycle
  // (edge_index -1) is ignored, and the first event written after the processing release, its
  // first word at the clk_proc edge `edge_index` after that release, reads out whole.
  task automatic fifo_eth_case(input int edge_index);
    logic [31:0] word;
    longint      release_edge;
    longint      proc_release;
    longint      first;
    int          ready_seen;
    string       label;
    label = $sformatf("event FIFO, Ethernet reset, access at release edge %0d", edge_index);
    write_event(next_write++);
    write_event(next_write++);
    repeat (8) @(posedge clk_eth);
    read_word_at(next_edge(ETH_PERIOD, ETH_PHASE, $time), word);
    read_word_at(next_edge(ETH_PERIOD, ETH_PHASE, $time), word);
    @(posedge clk_eth);
    #1 fifo_rst_eth = 1'b1;
    fifo_rst_proc = 1'b1;
    next_read = next_write;
    repeat (6) @(posedge clk_eth);
    checks++;
    if (events_ready != 0) fail($sformatf("%s: %0d events ready during the reset", label, events_ready));
    release_edge = next_edge(ETH_PERIOD, ETH_PHASE, $time + ETH_PERIOD);
    proc_release = next_proc_edge(release_edge + 20 * PROC_PERIOD);
    fork
      begin
        wait_until(release_edge + 1);
        fifo_rst_eth = 1'b0;
        wait_until(proc_release + 1);
        fifo_rst_proc = 1'b0;
      end
    join_none
    if (edge_index < 0) begin
      read_word_at(release_edge, word);
      checks++;
      if (word != event_word(next_read - 2, 1)) fail($sformatf("%s: a read in reset changed the read word", label));
    end

    // nothing left over
    wait_until(release_edge + 10 * ETH_PERIOD + 1);
    checks++;
    if (events_ready != 0 || free_words != 11'd1024)
      fail($sformatf("%s: %0d events ready and %0d words free after the reset", label, events_ready, free_words));

    // first event after the reset
    first = proc_release;
    repeat (edge_index + 1) first = next_proc_edge(first);
    write_event_at(first, next_write);
    ready_seen = 0;
    repeat (12) begin
      @(posedge clk_eth);
      if (events_ready != 0) begin
        ready_seen = events_ready;
        break;
      end
    end
    checks++;
    if (edge_index < 0 && ready_seen == 0)
      $display("%s: the event in the last cycle of the processing reset was refused", label);
    else if (ready_seen != 1)
      fail($sformatf("%s: %0d events ready after one write", label, ready_seen));
    else begin
      next_write++;
      read_word_at(next_edge(ETH_PERIOD, ETH_PHASE, $time), word);
      checks++;
      if (word != event_word(next_read, 0))
        fail($sformatf("%s: first word after the reset is 0x%08h, not the first word of event %0d", label, word, next_read));
      else
        $display("%s: first word read is the first of event %0d", label, next_read);
      for (int i = 1; i < 4; i++) begin
        read_word_at(next_edge(ETH_PERIOD, ETH_PHASE, $time), word);
        checks++;
        if (word != event_word(next_read, i)) begin
          fail($sformatf("%s: word %0d of event %0d reads 0x%08h", label, i, next_read, word));
          break;
        end
      end
      finish_event();
      next_read++;
    end
    repeat (6) @(posedge clk_eth);
    checks++;
    if (events_ready != 0) fail($sformatf("%s: %0d events ready after the last read", label, events_ready));
    check_events_ready(label);
  endtask

  // SEQUENCE
  initial begin
    bit          err;
    logic [31:0] rdata;
    wait_until(T0 + 2 * CROSSING);
    rst_eth = 1'b0;
    rst_xing = 1'b0;
    rst_proc = 1'b0;
    cap_rst_xing = 1'b0;
    cap_rst_proc = 1'b0;
    fifo_rst_proc = 1'b0;
    fifo_rst_eth = 1'b0;
    repeat (1100 * SLOTS) @(posedge clk_proc);       // the histogram clear after the reset

    for (int edge_index = -1; edge_index <= 4; edge_index++) begin
      latency_case(edge_index);
      invalid_case(edge_index);
    end
    for (int edge_index = -1; edge_index <= 2; edge_index++)
      command_case(edge_index);

    for (int edge_index = -1; edge_index <= 1; edge_index++) begin
      accept_xing_case(edge_index);
      accept_proc_case(edge_index);
    end

    for (int edge_index = -1; edge_index <= 1; edge_index++) begin
      fifo_proc_case(edge_index);
      fifo_eth_case(edge_index);
    end

    $display("readout reset edges, %0d slots: %0d checks, %0d errors", SLOTS, checks, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    fail("time-out");
    $display("FAIL: time-out");
    $finish;
  end

endmodule
