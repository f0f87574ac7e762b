`timescale 1ps/1ps
// Self-checking testbench of the readout and monitor units.
module tb_readout;

  parameter bit PROC80 = 1'b1;   // 0 for the 120 MHz reference structure
  parameter int SLOTS  = PROC80 ? 2 : 3;
  parameter int SEED   = 1;

  localparam int PIPE     = 4;      // crossings from sampling to the record write
  localparam int LAT      = 1200;
  localparam int LAT_MAX  = 2020;   // largest ACCEPT_LATENCY the page takes
  localparam int CROSSING = 25000;  // ps

  // CLOCKS AND CROSSINGS
  logic clk_xing = 0, clk_proc = 0, clk_eth = 0;
  logic clocks_on = 1;
  logic xing_start = 0;
  int   xnum = 1000;
  int   skip_next = 0;              // crossings skipped by the next record write
  int   crossing_count = 0;         // crossings since the start, never reset
  bit   number_load = 0;            // the next crossing takes number_value, as after a bc_reset
  int   number_value = 0;
  bit   counter_cleared = 0;        // crossing domain in reset: number held at 0, no crossing start

  logic rst_xing = 1, rst_proc = 1, rst_eth = 1;

  // RECORDS
  logic                  rec_valid = 0;
  logic [31:0]           rec_xnum = 0;
  logic [31:0][13:0]     rec_sample = '0;
  logic [31:0][17:0]     rec_e = '0;
  logic [3:0]            rec_group_ok = '0;
  logic                  rec_restored = 1;
  logic                  rec_armed = 0;
  logic                  rec_bank = 0;
  logic                  rec_mixed = 0;
  int                    record_mode = 0;  // 0 general, 1 histogram pattern

  logic [1034:0] written [int];
  logic          written_ok [int];
  int            delivered [$];
  int            run_start = -1;
  int            last_written = -1;
  bit            settling [int];    // written while the record index settled after a break
  int            settle_left = 0;
  logic [3:0][2:0] ok_history = '0;
  int            unrestored_left = 0;   // records still to write without rec_restored
  int            unrestored_first = -1; // first of them
  bit            unrestored_read [int];   // record of such a window compared with reason 0 or 1
  bit            unrestored_window [int];  // the window of this record holds a crossing without rec_restored
  logic [2:0]    restore_history = 3'b111;

  function automatic logic [13:0] make_sample(int x, int s);
    if (record_mode == 0) return {2'((x + s) >> 3), 12'((x * 37 + s * 101) & 'hFFF)};
    if (s == 30) return {2'd0, 12'd100};
    if (s == 29) return {2'd0, 12'd4000};
    if (s == 31 && x[0]) return {2'd1, 12'd231};
    return {2'd0, 12'(200 + s + ((x % 5 == 0) ? 1 : 0))};
  endfunction

  function automatic logic make_ok(int x, int q);
    return !((x % 61) == q * 7 + 3);
  endfunction

  function automatic bit all_ok(int x);
    return make_ok(x, 0) && make_ok(x, 1) && make_ok(x, 2) && make_ok(x, 3);
  endfunction

  task automatic write_record();
    int x;
    logic [1034:0] r;
    x = xnum - PIPE + skip_next;
    skip_next = 0;
    rec_xnum = x;
    rec_armed = 1;
    rec_bank = x[10];
    rec_mixed = (x % 1024) < 3;
    for (int s = 0; s < 32; s++) begin
      rec_sample[s] = make_sample(x, s);
      rec_e[s] = 18'(x * 1013 + s * 4099);
      r[14*s +: 14] = rec_sample[s];
      r[448 + 18*s +: 18] = rec_e[s];
    end
    for (int q = 0; q < 4; q++) rec_group_ok[q] = make_ok(x, q);
    rec_restored = unrestored_left == 0;
    if (unrestored_left > 0) begin
      if (unrestored_first < 0) unrestored_first = x;
      unrestored_left--;
    end
    r[1024] = &rec_group_ok;
    r[1028:1025] = ~rec_group_ok;
    r[1029] = rec_bank;
    r[1030] = rec_mixed;

    // A crossing without rec_restored counts as not ok for every group, in its own window and the
    // three after it, while record_valid and group_invalid keep its group check.
    unrestored_window[x] = !rec_restored || restore_history != 3'b111;
    for (int q = 0; q < 4; q++) begin
      r[1031 + q] = !(rec_group_ok[q] && rec_restored && (&ok_history[q]));
      ok_history[q] = {ok_history[q][1:0], rec_group_ok[q] && rec_restored};
    end
    restore_history = {restore_history[1:0], rec_restored};
    // A break in the numbers is also a break of the index check in the latency buffer, and the
    // records of crossings started before the break, and the two after, may read as not written.
    if (run_start < 0 || x != last_written + 1) begin
      run_start = x;
      settle_left = PIPE + 2;
    end
    settling[x] = settle_left > 0;
    if (settle_left > 0) settle_left--;
    last_written = x;
    written[x] = r;
    written_ok[x] = r[1024];
    delivered.push_back(x);
    rec_valid = 1;
  endtask

  real half [0:5];
  initial begin
    if (SLOTS == 3) begin
      half[0] = 4167; half[1] = 4166; half[2] = 4167; half[3] = 4167; half[4] = 4166; half[5] = 4167;
    end else begin
      half[0] = 6250; half[1] = 6250; half[2] = 6250; half[3] = 6250;
    end
    forever begin
      if (!clocks_on) begin
        clk_xing = 0; clk_proc = 0; xing_start = 0; rec_valid = 0;
        #(CROSSING);
      end else begin
        crossing_count++;
        if (counter_cleared) xnum = 0;
        else if (number_load) xnum = number_value;
        else xnum = xnum + 1;
        number_load = 0;
        for (int k = 0; k < 2 * SLOTS; k++) begin
          clk_proc = (k % 2 == 0);
          if (k == 0) clk_xing = 1;
          if (k == SLOTS) clk_xing = 0;
          #1;
          if (k == 0 && !counter_cleared) xing_start = 1;
          if (k == 2) begin
            xing_start = 0;
            if (!rst_proc && !counter_cleared) write_record();
          end else if (k % 2 == 0) rec_valid = 0;
          #(half[k] - 1);
        end
      end
    end
  end

  initial begin
    #1300;
    forever #4000 clk_eth = ~clk_eth;
  end

  always @(posedge rst_proc) begin
    ok_history = '0;
    restore_history = 3'b111;
    run_start = -1;
  end

  // ACCEPT PIN
  logic        accept_pin = 0;
  logic        accept_xing = 0;
  logic [31:0] accept_xnum = 0;
  logic        path_up = 0;

  typedef struct {
    int  sampled;      // xnum at sampling, -1 if never sampled
    bit  may_empty;
    bit  must_empty;
    bit  fresh;
    bit  violated;
    int  run_start;
    int  last_written;
    int  latency;      // ACCEPT_LATENCY at sampling
    bit  age_judged;   // reason 3 with zero data is allowed for a record in the run
    bit  rule_only;    // only the rule flag is judged, the record may be of either numbering
    string label;
  } accept_t;

  localparam int RULE_GAP = 4;      // crossings from one accept to the next

  accept_t accepts [$];
  int      unsampled = 0;           // first accept not yet sampled
  bit      allow_empty = 0;
  bit      path_down_now = 0;
  int      previous_sample = -1;    // crossing_count of the last accept the processing side saw
  int      accept_latency = LAT;
  bit      age_judging = 0;
  bit      rule_judging = 0;
  string   accept_label = "";

  always @(posedge rst_proc) previous_sample = -1;

  // Every crossing with the pin high is one accept. The pin passes two crossing-clock registers
  // before the unit, the pin register and the accept register of the top's crossing counter, so
  // the capture and the count read keep the top's timing.
  logic        pin_register = 0;
  logic [31:0] pin_xnum = 0;

  always @(posedge clk_xing) begin
    pin_register <= accept_pin;
    pin_xnum     <= xnum;
    accept_xing  <= pin_register;
    accept_xnum  <= pin_xnum;
    if (accept_pin && unsampled < accepts.size()) begin
      int x;
      x = xnum - accept_latency;
      accepts[unsampled].sampled = xnum;
      accepts[unsampled].latency = accept_latency;
      accepts[unsampled].run_start = run_start;
      accepts[unsampled].last_written = last_written;
      accepts[unsampled].fresh = written.exists(x) && run_start >= 0 && x >= run_start && (last_written - x) < 2048 - 20;
      accepts[unsampled].violated = previous_sample >= 0 && crossing_count - previous_sample < RULE_GAP;
      if (!rst_proc) previous_sample = crossing_count;
      unsampled++;
    end
  end

  task automatic fire_accept(input int crossings = 1);
    accept_t a;
    a.sampled = -1;
    a.may_empty = allow_empty;
    a.must_empty = path_down_now;
    a.fresh = 0;
    a.violated = 0;
    a.latency = accept_latency;
    a.age_judged = age_judging;
    a.rule_only = rule_judging;
    a.label = accept_label;
    unsampled = accepts.size();
    repeat (crossings) accepts.push_back(a);
    accept_pin = 1;
    #(crossings * CROSSING);
    accept_pin = 0;
  endtask

  task automatic wait_crossings(input int n);
    repeat (n) @(posedge clk_xing);
    #5000;
  endtask

  // DEVICES UNDER TEST
  logic        busy;
  logic [31:0] evt_data;
  logic        evt_valid, evt_last;
  logic        evt_ready = 1;
  logic        reg_req = 0, reg_wr = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        ro_ack, ro_err, mon_ack, mon_err;
  logic [31:0] ro_rdata, mon_rdata;
  logic        accept_seen, event_sent, event_empty;

  readout #(.SLOTS(SLOTS)) dut (
    .clk_xing, .rst_xing, .accept_xing, .accept_xnum,
    .clk_proc, .rst_proc, .xing_start, .start_xnum (32'(xnum)),
    .rec_valid, .rec_xnum, .rec_sample, .rec_e, .rec_group_ok, .rec_restored, .rec_armed, .rec_bank, .rec_mixed,
    .clk_eth, .rst_eth, .accept_async (accept_pin), .path_up, .busy,
    .evt_data, .evt_valid, .evt_last, .evt_ready,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .page_ack (ro_ack), .page_err (ro_err), .page_rdata (ro_rdata),
    .accept_seen, .event_sent, .event_empty
  );

  monitor #(.SLOTS(SLOTS)) mon (
    .clk_proc, .rst_proc,
    .rec_valid, .rec_xnum, .rec_sample, .rec_group_ok, .rec_armed,
    .clk_eth, .rst_eth, .accept_seen, .event_sent, .event_empty, .busy,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .page_ack (mon_ack), .page_err (mon_err), .page_rdata (mon_rdata)
  );

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 30) $display("FAIL %0t ps: %s", $time, what);
  endtask

  // EVENT CONSUMER
  int  ready_percent = 50;
  int  events_seen = 0;
  int  empties_seen = 0;
  int  violations_seen = 0;
  int  accept_base = 0;             // first accept after the last Ethernet reset
  int  event_base = 0;
  int  reason_count [16];
  logic [31:0] words [$];

  always @(posedge clk_eth) begin
    if (rst_eth) words.delete();
    else if (evt_valid && evt_ready) begin
      words.push_back(evt_data);
      if (evt_last) begin
        check_event();
        words.delete();
      end
    end
    #100 evt_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic check_event();
    accept_t a;
    logic [31:0] w0;
    int reason, length, x;
    logic [1034:0] r;
    w0 = words[0];
    reason = w0[27:24];
    length = w0[23:16];
    reason_count[reason]++;
    checks++;
    if (accept_base + events_seen - event_base >= accepts.size()) begin
      fail($sformatf("event %0d without an accept (status %h, number %0d)", events_seen, w0, words[1]));
      events_seen++;
      return;
    end
    a = accepts[accept_base + events_seen - event_base];
    if (w0[31:28] != 4'hE) fail($sformatf("event %0d format %h", events_seen, w0[31:28]));
    if (length != words.size()) fail($sformatf("event %0d length %0d, %0d words", events_seen, length, words.size()));
    if (words[1] != 32'(events_seen - event_base))
      fail($sformatf("event number %0d, expected %0d", words[1], events_seen - event_base));
    if (w0[15]) begin
      empties_seen++;
      if (!(a.may_empty || a.must_empty))
        fail($sformatf("event %0d empty (reason %0d) for an accept in steady running", events_seen, reason));
      if (!(reason inside {4, 5, 6}) || !w0[14] || length != 4)
        fail($sformatf("event %0d empty with reason %0d length %0d", events_seen, reason, length));
    end else begin
      if (a.must_empty) fail($sformatf("event %0d built for an accept while the path was down", events_seen));
      if (a.sampled < 0) fail($sformatf("event %0d built for an accept never sampled", events_seen));
      if (w0[12] != a.violated)
        fail($sformatf("event %0d rule flag %0d, expected %0d (sampled %0d%s)", events_seen, w0[12], a.violated, a.sampled,
                       a.label == "" ? "" : {", ", a.label}));
      if (w0[12] && !w0[14]) fail($sformatf("event %0d breaks the rule but is not flagged", events_seen));
      if (a.violated) violations_seen++;
      if (words[2] != 32'(a.sampled)) fail($sformatf("event %0d sampled xnum %0d, expected %0d", events_seen, words[2], a.sampled));
      x = a.sampled - a.latency;
      if (words[3] != 32'(x)) fail($sformatf("event %0d accepted xnum %0d, expected %0d", events_seen, words[3], x));
      if (a.rule_only) ;
      else if (a.fresh && a.age_judged && reason == 3) begin
        int nonzero;
        nonzero = 0;
        for (int s = 0; s < 32; s++) if (words[4 + s] != 0) nonzero++;
        if (w0[13] || !w0[14] || nonzero != 0)
          fail($sformatf("ACCEPT_LATENCY %0d, %s: reason 3 with status %h and %0d data words not zero",
                         a.latency, a.label, w0, nonzero));
      end else if (a.fresh && a.age_judged) begin
        int wrong, first_wrong, later;
        logic [1034:0] overwriting;
        r = written[x];
        overwriting = written.exists(x + 2048) ? written[x + 2048] : 'x;
        wrong = 0;
        later = 0;
        first_wrong = -1;
        for (int s = 0; s < 32; s++)
          if (words[4 + s] != {r[448 + 18*s +: 18], r[14*s +: 14]}) begin
            wrong++;
            if (first_wrong < 0) first_wrong = s;
            if (words[4 + s] === {overwriting[448 + 18*s +: 18], overwriting[14*s +: 14]}) later++;
          end
        if (reason != (r[1024] ? 0 : 1))
          fail($sformatf("ACCEPT_LATENCY %0d, %s: reason %0d for a record of the run, record valid %0d",
                         a.latency, a.label, reason, r[1024]));
        else if (wrong != 0)
          fail($sformatf("ACCEPT_LATENCY %0d, %s: reason %0d event of crossing %0d with %0d of 32 data words from another crossing (%0d of crossing %0d), from supercell %0d",
                         a.latency, a.label, reason, x, wrong, later, x + 2048, first_wrong));
      end else if (a.fresh) begin
        r = written[x];
        if (reason != (r[1024] ? 0 : 1) && !((a.may_empty || settling[x]) && reason == 2))
          fail($sformatf("event %0d reason %0d, record valid %0d", events_seen, reason, r[1024]));
        if (reason <= 1) begin
          if (unrestored_window[x]) begin
            unrestored_read[x] = 1;
            if (w0[7:4] != r[1034:1031])
              fail($sformatf("event %0d of record %0d, whose window holds a crossing without rec_restored: group_window_bad %b, expected %b",
                             events_seen, x, w0[7:4], r[1034:1031]));
          end
          if (w0[13] != r[1024] || w0[11:8] != r[1028:1025] || w0[7:4] != r[1034:1031] ||
              w0[3] != r[1029] || w0[2] != r[1030])
            fail($sformatf("event %0d status %h, record flags %h", events_seen, w0, r[1034:1024]));
          for (int s = 0; s < 32; s++)
            if (words[4 + s] != {r[448 + 18*s +: 18], r[14*s +: 14]})
              fail($sformatf("event %0d word %0d %h, expected %h", events_seen, 4 + s, words[4 + s],
                             {r[448 + 18*s +: 18], r[14*s +: 14]}));
        end
      end else begin
        if (reason != 2)
          fail($sformatf("event %0d of a stale record has reason %0d (accepted %0d, run from %0d, last %0d)",
                         events_seen, reason, x, a.run_start, a.last_written));
        if (w0[13]) fail($sformatf("event %0d of a stale record is marked valid", events_seen));
        for (int s = 0; s < 32; s++)
          if (words[4 + s] != 0) fail($sformatf("event %0d stale word %0d not zero", events_seen, 4 + s));
      end
    end
    events_seen++;
  endtask

  // REGISTER BUS
  task automatic reg_access(input bit wr, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited;
    @(posedge clk_eth); #100;
    reg_req = 1; reg_wr = wr; reg_addr = addr; reg_wdata = wdata;
    @(posedge clk_eth); #100;
    reg_req = 0;
    waited = 0;
    while (!(ro_ack || mon_ack) && waited < 64) begin
      @(posedge clk_eth); #100;
      waited++;
    end
    if (waited >= 64) begin
      fail($sformatf("register %h: no answer in 64 cycles", addr));
      err = 1;
      rdata = 0;
    end else begin
      err = ro_err || mon_err;
      rdata = ro_rdata | mon_rdata;
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata, input bit expect_err = 0);
    logic [31:0] rdata;
    bit err;
    reg_access(1, addr, wdata, rdata, err);
    if (err != expect_err) fail($sformatf("write %h: err %0d, expected %0d", addr, err, expect_err));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata, input bit expect_err = 0);
    bit err;
    reg_access(0, addr, 0, rdata, err);
    if (err != expect_err) fail($sformatf("read %h: err %0d, expected %0d", addr, err, expect_err));
  endtask

  task automatic wait_drained(input int limit_us = 200);
    int waited;
    waited = 0;
    while ((accept_base + events_seen - event_base < accepts.size() || accept_pin) && waited < limit_us * 125) begin
      @(posedge clk_eth);
      waited++;
    end
    if (accept_base + events_seen - event_base != accepts.size())
      fail($sformatf("%0d events for %0d accepts after %0d us", events_seen - event_base,
                     accepts.size() - accept_base, limit_us));
  endtask

  task automatic wait_up();
    int waited;
    waited = 0;
    while (busy && waited < 10000) begin
      @(posedge clk_eth);
      waited++;
    end
    if (busy) fail("busy did not fall after the path came up");
  endtask

  // POISSON ACCEPTS honouring busy with a reaction delay
  task automatic poisson_accepts(input int count, input int mean_crossings);
    for (int i = 0; i < count; i++) begin
      int gap;
      real u;
      u = ($urandom_range(1000000) + 1) / 1000001.0;
      gap = int'(-$ln(u) * mean_crossings);
      if (gap < 2) gap = 2;
      wait_crossings(gap - 1);
      while (busy) wait_crossings(1);
      fire_accept();
      if (i % 50 == 25)
        repeat (6) begin
          wait_crossings(1);
          fire_accept();
        end
    end
  endtask

  // MONITOR ADDRESS MAP
  // Addresses of page 7 that answer without err while the histograms are idle, for a write of zero.
  // CALIB_CROSSINGS refuses the value zero, so it is absent from the writable list.
  function automatic bit monitor_answers(input bit wr, input logic [11:0] offset);
    if (wr) return offset inside {12'h000, 12'h001, 12'h002, 12'h009, 12'h010, 12'h018, 12'h047, 12'h04F};
    return offset inside {12'h000, 12'h001, 12'h002, 12'h008, 12'h009, [12'h011:12'h014], [12'h019:12'h01C],
                          [12'h020:12'h03F], [12'h040:12'h043], [12'h048:12'h04B], [12'h100:12'h1FF]};
  endfunction

  // The registered occupancy flag of the histogram pipeline must equal the OR of the update stages.
  always @(posedge clk_proc)
    if (mon.access.hist.updating !== ((|mon.access.hist.update_b) || (|mon.access.hist.update_c)))
      fail("histogram occupancy flag differs from its update stages");

  // A page 7 answer takes the response word a cycle after its tag matched, so the word must not move.
  always @(posedge clk_eth)
    if (mon.regs.response_match && mon.regs.response[36:33] !== mon.regs.tag)
      fail("page 7 response replaced between the tag match and the answer");

  // HISTOGRAM REFERENCE
  int hist_ref [32][256];

  task automatic hist_reference(input int first, input int filled);
    int started, count, base;
    base = 190;
    foreach (hist_ref[s, b]) hist_ref[s][b] = 0;
    started = 0;
    count = 0;
    foreach (delivered[i]) begin
      int x;
      x = delivered[i];
      if (x == first) started = 1;
      if (started && count < filled) begin
        count++;
        if (written_ok[x])
          for (int j = 0; j < SLOTS; j++)
            for (int e = 0; e < 8; e++) begin
              int s, adc, bin;
              logic [13:0] w;
              s = (8 * SLOTS * x + 8 * j + e) % 32;
              if (s < 0) s += 32;
              w = written[x][14*s +: 14];
              if (w[13:12] == 0) begin
                adc = w[11:0];
                bin = adc - base;
                if (bin < 0) bin = 0;
                if (bin > 255) bin = 255;
                hist_ref[s][bin]++;
              end
            end
      end
    end
  endtask

  // SEQUENCE
  localparam logic [15:0] P6 = 16'h6000;
  localparam logic [15:0] P7 = 16'h7000;

  // PARTS
  // +part=record_age and +part=accept_rule run one case after the start-up instead of the whole
  // sequence.
  string part = "";

  // Every latency from 2,020 to 2,040 with a lone accept and a burst of four 4 crossings apart.
  // A record that can be overwritten during its read must give reason 3 with zero data, and a
  // value the register refuses must leave it unchanged.
  task automatic record_age();
    logic [31:0] value;
    bit          err;
    wait_crossings(2100);
    age_judging = 1;
    for (int latency = 2020; latency <= 2040; latency++) begin
      reg_access(1, P6 | 16'h000, latency, value, err);
      reg_read(P6 | 16'h000, value);
      if (err && value != accept_latency)
        fail($sformatf("ACCEPT_LATENCY %0d refused, but reads %0d after holding %0d", latency, value, accept_latency));
      else if (!err && value != latency)
        fail($sformatf("ACCEPT_LATENCY %0d taken, but reads %0d", latency, value));
      accept_latency = value;
      $display("INFO ACCEPT_LATENCY %0d written: %s, holds %0d", latency, err ? "err" : "ok", value);
      wait_crossings(10);
      accept_label = "lone accept";
      fire_accept();
      wait_crossings(40);
      for (int i = 0; i < 4; i++) begin
        accept_label = i == 0 ? "first of a burst" : $sformatf("accept %0d of a burst", i + 1);
        fire_accept();
        wait_crossings(3);
      end
      wait_crossings(40);
      wait_drained();
    end
    age_judging = 0;
    accept_label = "";
    $display("INFO record age: reasons 0:%0d 1:%0d 2:%0d 3:%0d", reason_count[0], reason_count[1],
             reason_count[2], reason_count[3]);
  endtask

  task automatic expect_sampled(input int index, input int number, input string what);
    if (accepts[index].sampled != number)
      fail($sformatf("%s: sampled with number %0d, the case needs %0d", what, accepts[index].sampled, number));
  endtask

  // The next crossing takes the given number.
  task automatic load_number(input int value);
    number_value = value;
    number_load  = 1;
  endtask

  // Three accepts whose sampled numbers disagree with their distance in time: (a) 24 crossings
  // apart with the same number, (b) 2 crossings apart with the number falling from 400 to 0,
  // (c) 114 crossings apart with numbers 71 and 74 across a restart of the crossing domain.
  task automatic accept_rule();
    int first;
    rule_judging = 1;
    wait_crossings(30);

    // (a) bc_reset 22 crossings after an accept sampled with 2
    first = accepts.size();
    accept_label = "case (a), 24 crossings after an accept of the same number";
    load_number(0);
    wait_crossings(2);
    fire_accept();
    wait_crossings(21);
    load_number(0);
    wait_crossings(2);
    fire_accept();
    wait_crossings(30);
    expect_sampled(first, 2, "case (a) first accept");
    expect_sampled(first + 1, 2, "case (a) second accept");

    // (b) bc_reset on the crossing of the second accept
    first = accepts.size();
    accept_label = "case (b), 2 crossings after an accept sampled with 400";
    load_number(400);
    fire_accept();
    wait_crossings(1);
    load_number(0);
    fire_accept();
    wait_crossings(30);
    expect_sampled(first, 400, "case (b) first accept");
    expect_sampled(first + 1, 0, "case (b) second accept");

    // (c) crossing domain reset for 10 crossings, which also closes the readout as in the top
    wait_drained();
    first = accepts.size();
    accept_label = "case (c), first accept 114 crossings after the previous one, across a crossing reset";
    load_number(71);
    fire_accept();
    wait_crossings(30);
    rst_xing = 1;
    counter_cleared = 1;
    path_up = 0;
    wait_crossings(10);
    rst_xing = 0;
    counter_cleared = 0;
    path_up = 1;
    wait_crossings(73);
    if (busy) fail("case (c): readout not open 70 crossings after the crossing reset");
    fire_accept();
    wait_crossings(30);
    expect_sampled(first, 71, "case (c) first accept");
    expect_sampled(first + 1, 74, "case (c) second accept");
    if (accepts[first + 1].violated) fail("case (c): the testbench judges the second accept a violation");

    accept_label = "";
    rule_judging = 0;
  endtask

  initial begin
    logic [31:0] value;
    int first_x, filled_x, fired;
    int burst_gaps[$] = '{2, 3, 5, 4};
    void'($urandom(SEED));

    // RESET
    #100000;
    if (busy !== 1'b1) fail("busy is not asserted during reset");
    rst_xing = 0;
    rst_eth = 0;
    wait_crossings(2);
    rst_proc = 0;
    wait_crossings(20);
    if (busy !== 1'b1) fail("busy is not asserted while the path is down");

    reg_read(P6 | 16'h000, value);
    if (value != LAT) fail($sformatf("accept latency reads %0d", value));
    reg_write(P6 | 16'h000, 0, 1);
    reg_write(P6 | 16'h000, 4000, 1);
    reg_write(P6 | 16'h002, 1, 1);
    reg_read(P6 | 16'h0FF, value, 1);
    reg_read(P6 | 16'h001, value);
    if (value != 18) fail($sformatf("busy threshold reads %0d", value));

    // Busy threshold range
    // 22 is the largest threshold whose reserve of 5 accepts still fits the 27 events of the FIFO.
    reg_write(P6 | 16'h001, 0, 1);
    reg_write(P6 | 16'h001, 23, 1);
    reg_write(P6 | 16'h001, 22, 0);
    reg_read(P6 | 16'h001, value);
    if (value != 22) fail($sformatf("busy threshold reads %0d after writing 22", value));
    reg_write(P6 | 16'h001, 18, 0);

    // An accept while the path is down gives an empty event at once.
    path_down_now = 1;
    fire_accept();
    path_down_now = 0;
    wait_drained(20);

    path_up = 1;
    allow_empty = 1;
    wait_up();
    wait_crossings(10);
    allow_empty = 0;

    if ($value$plusargs("part=%s", part)) begin
      if (part == "record_age") record_age();
      else if (part == "accept_rule") accept_rule();
      else fail($sformatf("unknown part %s", part));
      wait_drained();
      $display("INFO %0d accepts, %0d events, %0d empty, %0d checks", accepts.size(), events_seen, empties_seen, checks);
      if (errors == 0) $display("PASS readout %s SLOTS=%0d", part, SLOTS);
      else             $display("FAIL readout %s SLOTS=%0d: %0d errors", part, SLOTS, errors);
      $finish;
    end

    // STALE RECORDS right after the first start: the buffer holds nothing older
    fired = 0;
    for (int i = 0; i < 8; i++) begin
      wait_crossings(30);
      fire_accept();
    end
    wait_crossings(1250);
    wait_drained();
    $display("INFO start-up: %0d events, reasons 0:%0d 1:%0d 2:%0d", events_seen, reason_count[0],
             reason_count[1], reason_count[2]);

    // POISSON ACCEPTS at 400 kHz with bursts
    poisson_accepts(200, 100);
    wait_drained();
    $display("INFO poisson: %0d events", events_seen);

    // ACCEPT RULE: accepts 1, 2 and 3 crossings after the previous one are flagged, 4 and 5 are not
    wait_crossings(20);
    fired = violations_seen;
    fire_accept(2);
    wait_crossings(20);
    for (int d = 2; d <= 5; d++) begin
      fire_accept();
      wait_crossings(d - 1);
      fire_accept();
      wait_crossings(20);
    end
    // A pair on consecutive crossings, then spacings of 2, 3, 5 and 4 crossings
    fire_accept(2);
    foreach (burst_gaps[i]) begin
      wait_crossings(burst_gaps[i] - 1);
      fire_accept();
    end
    wait_crossings(20);
    wait_drained();
    if (violations_seen - fired != 6)
      fail($sformatf("%0d events flagged for breaking the accept rule, expected 6", violations_seen - fired));

    // ACCEPT RULE ACROSS A BC RESET: the crossing numbers jump between two accepts, and the flag
    // follows the time between them. Accepts 24 crossings apart sampled with the same number are
    // not flagged, and accepts 2 crossings apart across a jump of -400 are.
    // The record of an accept read after the jump has left the written run gives reason 2.
    fired = violations_seen;
    allow_empty = 1;
    fire_accept();
    xnum = xnum - 24;
    wait_crossings(23);
    fire_accept();
    wait_crossings(30);
    fire_accept();
    xnum = xnum - 400;
    wait_crossings(1);
    fire_accept();
    wait_crossings(20);
    wait_drained();
    allow_empty = 0;
    if (violations_seen - fired != 1)
      fail($sformatf("%0d events flagged across a bc reset, expected 1", violations_seen - fired));
    $display("INFO accept rule across bc resets: %0d flagged", violations_seen - fired);

    // BUSY from the FIFO level, accepts while busy still give events
    ready_percent = 0;
    wait_crossings(5);
    fired = 0;
    while (!busy && fired < 40) begin
      fire_accept();
      wait_crossings(3);
      fired++;
    end
    if (fired != 18) fail($sformatf("busy rose after %0d outstanding accepts, threshold 18", fired));
    reg_read(P6 | 16'h003, value);
    if (value[7:0] < 18) fail($sformatf("outstanding reads %0d while busy", value[7:0]));
    fire_accept();
    wait_crossings(3);
    fire_accept();
    wait_crossings(100);
    if (!busy) fail("busy fell while the stream was stalled");
    ready_percent = 50;
    wait_drained();
    wait_crossings(4);
    if (busy) fail("busy stayed asserted after the FIFO drained");

    // PATH LOSS: accepts just before the frame clock stops, while it is stopped and before and
    // after the supervisor takes the path down
    allow_empty = 1;
    wait_crossings(50);
    fire_accept();
    #15000;
    clocks_on = 0;
    #300000;
    fire_accept();
    #650000;
    fire_accept();
    #40000;
    path_up = 0;
    #20000;
    fire_accept();
    #30000;
    rst_proc = 1;
    #500000;
    path_down_now = 1;
    fire_accept();
    #200000;
    fire_accept();
    path_down_now = 0;
    clocks_on = 1;
    wait_crossings(20);
    rst_proc = 0;
    wait_crossings(20);
    path_up = 1;
    wait_up();
    wait_crossings(20);
    allow_empty = 0;
    wait_drained();
    $display("INFO path loss: %0d events, %0d empty, reasons 4:%0d 5:%0d", events_seen, empties_seen,
             reason_count[4], reason_count[5]);

    // Path down with the clocks running: accepts just before and after
    wait_crossings(1300);
    allow_empty = 1;
    fire_accept();
    wait_crossings(1);
    path_up = 0;
    #20000;
    fire_accept();
    wait_crossings(40);
    path_down_now = 1;
    fire_accept();
    path_down_now = 0;
    wait_crossings(10);
    path_up = 1;
    wait_up();
    wait_crossings(20);
    allow_empty = 0;
    wait_drained();

    // REOPENING: a pair 1 to 4 crossings apart whose first accept comes 7 crossings before to 2
    // crossings after path_up returns, so that in some of them it is counted before the builder
    // takes its base and captured after it opens. Each accept gets an empty event or its own
    // record.
    reg_read(P6 | 16'h006, value);
    fired = value[15:0];
    for (int d = 1; d <= 4; d++)
      for (int offset = -7; offset <= 2; offset++) begin
        path_up = 0;
        wait_crossings(40);
        allow_empty = 1;
        fork
          begin
            wait_crossings(8);
            path_up = 1;
          end
          begin
            wait_crossings(8 + offset);
            fire_accept();
            if (d > 1) wait_crossings(d - 1);
            fire_accept();
          end
        join
        allow_empty = 0;
        wait_crossings(20);
        wait_drained();
      end
    reg_read(P6 | 16'h006, value);
    $display("INFO reopening: %0d built events dropped", value[15:0] - fired);

    // STALE RECORDS AFTER A PROCESSING RESET: accepts at R+1 .. R+1200
    for (int k = 1; k <= 24; k++) begin
      wait_crossings(30);
      rst_proc = 1;
      wait_crossings(10);
      rst_proc = 0;
      allow_empty = 1;
      wait_crossings(k);
      for (int i = 0; i < 50; i++) begin
        allow_empty = (k + 24 * i) < 16;
        fire_accept();
        wait_crossings(23);
      end
      allow_empty = 0;
      wait_drained();
    end
    wait_crossings(1250);
    $display("INFO stale: %0d events, reason 2: %0d", events_seen, reason_count[2]);

    // CROSSINGS WITHOUT rec_restored: the first 16 records after a processing reset, as while the
    // filter restores its bank, then a stretch of 5 and a single one 40 and 20 crossings later.
    // Each of four rounds reads every fourth record from 4 before each stretch to 8 after it,
    // starting one record later than the round before, so every place in a stretch is read.
    begin
      int lengths[3] = '{16, 5, 1};
      int stretches[3];
      int place_read [int];
      int unread, places;
      for (int round = 0; round < 4; round++) begin
        wait_crossings(30);
        rst_proc = 1;
        wait_crossings(10);
        foreach (lengths[i]) begin
          unrestored_first = -1;
          unrestored_left = lengths[i];
          if (i == 0) rst_proc = 0;
          while (unrestored_left != 0) wait_crossings(1);
          stretches[i] = unrestored_first;
          wait_crossings(i == 0 ? 40 : 20);
        end
        foreach (stretches[i])
          for (int x = stretches[i] + round - 4; x < stretches[i] + lengths[i] + 8; x += 4) begin
            while (xnum < x + accept_latency - 1) wait_crossings(1);
            fire_accept();
          end
        wait_crossings(20);
        wait_drained();

        // every record read whose window holds a crossing without rec_restored was compared
        unread = 0;
        foreach (stretches[i])
          for (int x = stretches[i] + round - 4; x < stretches[i] + lengths[i] + 8; x += 4) begin
            if (unrestored_window[x] != (x >= stretches[i] && x < stretches[i] + lengths[i] + 3))
              fail($sformatf("record %0d: the testbench's window flag is %0d", x, unrestored_window[x]));
            if (unrestored_read.exists(x)) place_read[64 * i + x - stretches[i]] = 1;
            else if (unrestored_window[x] && !settling[x]) unread++;
          end
        if (unread != 0) fail($sformatf("round %0d: %0d records of a window without rec_restored not compared", round, unread));
      end
      places = 0;
      foreach (lengths[i])
        for (int k = i == 0 ? PIPE + 2 : 0; k < lengths[i] + 3; k++)
          if (!place_read.exists(64 * i + k)) fail($sformatf("stretch %0d: record %0d of it never compared", i, k));
          else places++;
      $display("INFO window flags without rec_restored: %0d records compared, %0d places of the stretches", unrestored_read.size(), places);
    end

    // REGISTER ACCESS while the processing domain is in reset
    rst_proc = 1;
    wait_crossings(4);
    reg_read(P6 | 16'h000, value, 1);
    reg_read(P7 | 16'h011, value, 1);
    reg_read(P7 | 16'h000, value, 0);
    rst_proc = 0;
    reg_read(P6 | 16'h000, value, 1);
    wait_crossings(4);
    reg_read(P6 | 16'h000, value, 0);
    wait_up();
    wait_crossings(1250);

    // MONITOR ADDRESS MAP: err on every address of the first 512 and on a spread above them
    for (int a = 0; a < 4096; a += (a < 512) ? 1 : 37)
      for (int wr = 0; wr < 2; wr++) begin
        logic [31:0] rdata;
        bit err;
        reg_access(wr[0], P7 | 16'(a), 0, rdata, err);
        checks++;
        if (err == monitor_answers(wr[0], 12'(a)))
          fail($sformatf("page 7 address %h, write %0d: err %0d", a, wr, err));
      end

    // HISTOGRAMS: the same bin on consecutive crossings, one skipped crossing number
    record_mode = 1;
    reg_write(P7 | 16'h000, {2'd0, 12'd190});
    reg_write(P7 | 16'h001, 400);
    reg_write(P7 | 16'h010, 4);
    reg_write(P7 | 16'h010, 4, 1);
    reg_write(P7 | 16'h010, 1, 1);
    do begin
      wait_crossings(100);
      reg_read(P7 | 16'h011, value);
    end while (value[1]);
    if (value[0]) fail("histogram start taken while clearing");
    reg_write(P7 | 16'h010, 1);
    wait_crossings(100);
    reg_read(P7 | 16'h100, value, 1);
    reg_write(P7 | 16'h010, 4, 1);
    // The skip joins two crossings whose samples of supercells 0 to 7 fall in the same bin (neither
    // is a multiple of 5), and the last slot of the first fills supercells 0 to 7 as the first slot
    // of the next does (first crossing 2 modulo 4), so the checked cell 0 meets the hazard.
    // Both crossings must also be valid, or one of them is not filled at all.
    while (last_written % 4 != 2 || last_written % 5 == 0 || last_written % 5 == 3
           || !all_ok(last_written) || !all_ok(last_written + 2)) wait_crossings(1);
    skip_next = 1;
    wait_crossings(400);
    reg_read(P7 | 16'h011, value);
    if (value != 0) fail($sformatf("histogram status %h after the fill", value));
    reg_read(P7 | 16'h012, value);
    first_x = value;
    reg_read(P7 | 16'h014, value);
    filled_x = value;
    if (filled_x != 400) fail($sformatf("histogram filled %0d crossings", filled_x));
    hist_reference(first_x, filled_x);
    foreach (hist_ref[s]) begin
      reg_write(P7 | 16'h002, s);
      for (int b = 0; b < 256; b++) begin
        if (!(s inside {0, 5, 29, 30, 31}) && !(b inside {0, 9, 10, 11, 12, 13, 40, 41, 42, 255})) continue;
        reg_read(P7 | 16'h100 | 16'(b), value);
        checks++;
        if (value != hist_ref[s][b]) fail($sformatf("histogram cell %0d bin %0d: %0d, expected %0d", s, b, value, hist_ref[s][b]));
      end
    end
    record_mode = 0;
    $display("INFO histogram: first xnum %0d, %0d crossings", first_x, filled_x);

    // CALIBRATION SUMS
    reg_write(P7 | 16'h008, 100);
    reg_write(P7 | 16'h009, 1);
    reg_write(P7 | 16'h018, 1);
    wait_crossings(160);
    reg_read(P7 | 16'h019, value);
    if (value != 2) fail($sformatf("calibration status %h", value));
    reg_read(P7 | 16'h01A, value);
    first_x = value;
    begin
      longint sum [32];
      logic [31:0] mismatch;
      int count, started;
      count = 0;
      started = 0;
      mismatch = 0;
      foreach (sum[s]) sum[s] = 0;
      foreach (delivered[i]) begin
        int x;
        x = delivered[i];
        if (x == first_x) started = 1;
        if (started && count < 100 && written_ok[x]) begin
          count++;
          for (int s = 0; s < 32; s++) begin
            sum[s] += written[x][14*s +: 12];
            if (written[x][14*s + 12 +: 2] != 1) mismatch[s] = 1;
          end
        end
      end
      for (int s = 0; s < 32; s++) begin
        reg_read(P7 | 16'h020 | 16'(s), value);
        checks++;
        if (value != sum[s]) fail($sformatf("calibration sum %0d: %0d, expected %0d", s, value, sum[s]));
      end
      reg_read(P7 | 16'h01C, value);
      if (value != mismatch) fail($sformatf("gain mismatch %h, expected %h", value, mismatch));
    end

    // clk_eth counts every crossing with the pin high, the consecutive pairs and the accepts while
    // the clocks were stopped included.
    reg_read(P6 | 16'h006, value);
    $display("INFO before the Ethernet reset: %0d built events dropped", value[15:0]);
    if (value[31:16] != 0) fail($sformatf("MATCHING reserved bits %h", value[31:16]));
    reg_read(P7 | 16'h040, value);
    if (value != accepts.size()) fail($sformatf("accept counter %0d, %0d accepts", value, accepts.size()));

    // ETHERNET RESET in mid-traffic: committed events are discarded and numbering restarts
    ready_percent = 0;
    for (int i = 0; i < 5; i++) begin
      fire_accept();
      wait_crossings(5);
    end
    wait_crossings(20);
    ready_percent = 50;
    #3000;
    rst_eth = 1;
    wait_crossings(2);
    rst_eth = 0;
    accept_base = accepts.size();
    event_base = events_seen;
    reg_read(P6 | 16'h001, value);
    if (value != 18) fail($sformatf("busy threshold reads %0d in the first access after an Ethernet reset", value));
    wait_up();
    reg_read(P6 | 16'h004, value);
    if (value != 0) fail($sformatf("event number %0d after an Ethernet reset", value));
    for (int i = 0; i < 10; i++) begin
      fire_accept();
      wait_crossings(40);
    end
    wait_drained();

    // COUNTERS
    reg_read(P7 | 16'h040, value);
    if (value != accepts.size() - accept_base)
      fail($sformatf("accept counter %0d, %0d accepts", value, accepts.size() - accept_base));
    reg_read(P7 | 16'h041, value);
    if (value != events_seen - event_base) fail($sformatf("event counter %0d, %0d events", value, events_seen - event_base));
    reg_read(P7 | 16'h042, value);
    if (value != 0) fail($sformatf("empty event counter %0d after an Ethernet reset", value));
    reg_read(P7 | 16'h048, value);
    if (value == 0) fail("no invalid crossings counted for group 0");

    // END
    wait_drained();
    reg_read(P6 | 16'h006, value);
    $display("INFO %0d accepts, %0d events, %0d empty, %0d breaking the accept rule, %0d checks", accepts.size(),
             events_seen, empties_seen, violations_seen, checks);
    $display("INFO since the Ethernet reset: %0d built events dropped", value[15:0]);
    if (errors == 0) $display("PASS readout SLOTS=%0d", SLOTS);
    else             $display("FAIL readout SLOTS=%0d: %0d errors", SLOTS, errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL readout: time-out");
    $finish;
  end

endmodule
