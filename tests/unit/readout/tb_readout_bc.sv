`timescale 1ps/1ps
module tb_readout_bc;

  parameter bit PROC80 = 1'b1;   // 0 for the 120 MHz reference structure
  parameter int SLOTS  = PROC80 ? 2 : 3;

  localparam int CROSSING = 25000;  // ps
  localparam int RULE_GAP = 4;      // crossings from one accept to the next

  // CLOCKS AND CROSSINGS
  // Crossings are indexed in time (now), and each carries the number that the crossing counter
  // gave it. A bc reset makes the next crossing number 0.
  logic clk_xing = 0, clk_proc = 0, clk_eth = 0;
  logic xing_start = 0;
  logic [31:0] start_xnum = 0;
  int   xnum = 5000;
  int   now = 0;
  int   number_of [int];
  bit   number_load = 0;
  int   resets [$];                 // first crossing of each new numbering
  bit   counter_cleared = 0;        // crossing domain in reset: number held at 0, no crossing start
  int   restarts [$];               // first crossing after each crossing-domain reset
  bit   xnum_stopped = 0;
  longint cycle = 0;
  int   write_delay = 2;            // clk_proc cycles from xing_start to the record write

  logic rst_xing = 1, rst_proc = 1, rst_eth = 1;

  // RECORDS
  logic                  rec_valid = 0;
  logic [31:0]           rec_xnum = 0;
  logic [31:0][13:0]     rec_sample = '0;
  logic [31:0][17:0]     rec_e = '0;
  logic [3:0]            rec_group_ok = '0;
  logic                  rec_armed = 0;
  logic                  rec_bank = 0;
  logic                  rec_mixed = 0;

  typedef struct {
    int     crossing;
    longint due;
  } write_t;

  write_t        writes [$];
  write_t        next_write;
  logic [1034:0] written [int];     // by crossing index
  logic [3:0]    forced_bad [int];  // groups not ok at a crossing near a bc reset
  logic [3:0][2:0] ok_history = '0;

  function automatic logic [13:0] sample_of(int t, int s);
    return {2'((t + s) >> 3), 12'((t * 37 + s * 101) & 'hFFF)};
  endfunction

  function automatic logic [17:0] energy_of(int t, int s);
    return 18'(t * 1013 + s * 4099);
  endfunction

  function automatic logic group_ok(int t, int q);
    if (forced_bad.exists(t) && forced_bad[t][q]) return 1'b0;
    return (t % 53) != q * 7 + 3;
  endfunction

  task automatic write_record(input int t);
    logic [1034:0] r;
    rec_xnum  = number_of[t];
    rec_armed = 1;
    rec_bank  = t[10];
    rec_mixed = (t % 1024) < 3;
    for (int s = 0; s < 32; s++) begin
      rec_sample[s] = sample_of(t, s);
      rec_e[s]      = energy_of(t, s);
      r[14*s +: 14]       = rec_sample[s];
      r[448 + 18*s +: 18] = rec_e[s];
    end
    for (int q = 0; q < 4; q++) rec_group_ok[q] = group_ok(t, q);
    r[1024]      = &rec_group_ok;
    r[1028:1025] = ~rec_group_ok;
    r[1029]      = rec_bank;
    r[1030]      = rec_mixed;
    for (int q = 0; q < 4; q++) begin
      r[1031 + q] = !(rec_group_ok[q] && (&ok_history[q]));
      ok_history[q] = {ok_history[q][1:0], rec_group_ok[q]};
    end
    written[t] = r;
    rec_valid = 1;
  endtask

  // The record of each crossing is written write_delay cycles after its xing_start, under the
  // number the crossing started with.
  real half [0:5];
  initial begin
    if (SLOTS == 3) begin
      half[0] = 4167; half[1] = 4166; half[2] = 4167; half[3] = 4167; half[4] = 4166; half[5] = 4167;
    end else begin
      half[0] = 6250; half[1] = 6250; half[2] = 6250; half[3] = 6250;
    end
    forever begin
      now++;
      if (counter_cleared) xnum = 0;
      else xnum = number_load ? 0 : xnum + 1;
      if (number_load) resets.push_back(now);
      number_load = 0;
      if (!counter_cleared && xnum_stopped) restarts.push_back(now);
      xnum_stopped = counter_cleared;
      number_of[now] = xnum;
      for (int k = 0; k < 2 * SLOTS; k++) begin
        clk_proc = (k % 2 == 0);
        if (k == 0) clk_xing = 1;
        if (k == SLOTS) clk_xing = 0;
        #1;
        if (k % 2 == 0) begin
          cycle++;
          rec_valid = 0;
          xing_start = k == 0 && !counter_cleared;
          if (xing_start) begin
            start_xnum = xnum;
            if (!rst_proc) begin
              next_write.crossing = now;
              next_write.due = cycle + write_delay;
              writes.push_back(next_write);
            end
          end
          if (writes.size() != 0 && writes[0].due == cycle) begin
            next_write = writes.pop_front();
            write_record(next_write.crossing);
          end
        end
        #(half[k] - 1);
      end
    end
  end

  initial begin
    #1300;
    forever #4000 clk_eth = ~clk_eth;
  end

  // ACCEPT PIN
  // The pin passes the pin register and the crossing counter's accept register before the unit,
  // as in the top. An accept is sampled at the start of the crossing after the one in which the
  // pin rose, with that crossing's number.
  logic        accept_pin = 0;
  logic        accept_xing = 0;
  logic [31:0] accept_xnum = 0;
  logic        pin_register = 0;
  logic [31:0] pin_xnum = 0;
  logic        path_up = 0;

  typedef struct {
    int    planned;      // crossing index at which the accept must be sampled
    int    sampled_at;   // crossing index at sampling, -1 until sampled
    int    sampled;      // crossing number at sampling
    int    latency;
    string label;
  } accept_t;

  accept_t accepts [$];
  int      unsampled = 0;
  int      accept_latency = 1200;
  int      last_sampled_at = -1000;

  always @(posedge clk_xing) begin
    pin_register <= accept_pin;
    pin_xnum     <= xnum;
    accept_xing  <= pin_register;
    accept_xnum  <= pin_xnum;
    if (accept_pin && unsampled < accepts.size()) begin
      accepts[unsampled].sampled_at = now;
      accepts[unsampled].sampled    = xnum;
      accepts[unsampled].latency    = accept_latency;
      unsampled++;
    end
  end

  // Waits for the start of crossing t.
  task automatic wait_for(input int t);
    if (now >= t) fail($sformatf("crossing %0d already started (now %0d)", t, now));
    while (now < t) @(posedge clk_xing);
  endtask

  // Raises the pin in crossing t - 1, so that the accept is sampled at crossing t.
  task automatic accept_at(input int t, input string label);
    accept_t a;
    if (t - last_sampled_at < RULE_GAP)
      fail($sformatf("%s: accept %0d crossings after the previous one", label, t - last_sampled_at));
    last_sampled_at = t;
    wait_for(t - 1);
    #5000;
    a.planned    = t;
    a.sampled_at = -1;
    a.sampled    = 0;
    a.latency    = accept_latency;
    a.label      = label;
    accepts.push_back(a);
    accept_pin = 1;
    #(CROSSING);
    accept_pin = 0;
  endtask

  // The counter reset: crossing t is the first of the new numbering.
  task automatic bc_reset_at(input int t);
    wait_for(t - 1);
    #5000;
    number_load = 1;
  endtask

  // DEVICE UNDER TEST
  logic        busy;
  logic [31:0] evt_data;
  logic        evt_valid, evt_last;
  logic        evt_ready = 1;
  logic        reg_req = 0, reg_wr = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        ro_ack, ro_err;
  logic [31:0] ro_rdata;
  logic        accept_seen, event_sent, event_empty;

  readout #(.SLOTS(SLOTS)) dut (
    .clk_xing, .rst_xing, .accept_xing, .accept_xnum,
    .clk_proc, .rst_proc, .xing_start, .start_xnum,
    .rec_valid, .rec_xnum, .rec_sample, .rec_e, .rec_group_ok, .rec_restored(1'b1), .rec_armed, .rec_bank, .rec_mixed,
    .clk_eth, .rst_eth, .accept_async (accept_pin), .path_up, .busy,
    .evt_data, .evt_valid, .evt_last, .evt_ready,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .page_ack (ro_ack), .page_err (ro_err), .page_rdata (ro_rdata),
    .accept_seen, .event_sent, .event_empty
  );

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 40) $display("FAIL %0t ps: %s", $time, what);
  endtask

  // Crossings from two crossings before the first of two close bc resets to two after the second
  // may be read out flagged, with zero data, but never with the data of another crossing.
  int loose_first [$];
  int loose_last [$];

  function automatic bit loose(int t);
    foreach (loose_first[i]) if (t >= loose_first[i] && t <= loose_last[i]) return 1;
    return 0;
  endfunction

  // EVENT CONSUMER
  int events_seen = 0;
  int reason_count [16];
  int before_reset = 0;             // events whose accepted crossing lies before a bc reset that precedes the sampling
  logic [31:0] words [$];

  always @(posedge clk_eth) begin
    if (evt_valid && evt_ready) begin
      words.push_back(evt_data);
      if (evt_last) begin
        check_event();
        words.delete();
      end
    end
  end

  // Whether a bc reset lies between the accepted crossing and the sampling.
  function automatic bit across_reset(int accepted, int sampled_at);
    foreach (resets[i]) if (resets[i] > accepted && resets[i] <= sampled_at) return 1;
    return 0;
  endfunction

  // Whether the crossing domain was reset between them. The crossings of the reset are lost to the
  // count, so such a record must be flagged as not written since the restart.
  function automatic bit across_restart(int accepted, int sampled_at);
    foreach (restarts[i]) if (restarts[i] > accepted && restarts[i] <= sampled_at) return 1;
    return 0;
  endfunction

  task automatic check_event();
    accept_t a;
    logic [31:0] w0;
    logic [1034:0] r;
    int reason, t, wrong, first_wrong, zero;
    string name;
    w0 = words[0];
    reason = w0[27:24];
    reason_count[reason]++;
    checks++;
    if (events_seen >= accepts.size()) begin
      fail($sformatf("event %0d without an accept (status %h)", events_seen, w0));
      events_seen++;
      return;
    end
    a = accepts[events_seen];
    t = a.sampled_at - a.latency;
    name = $sformatf("%s, crossing %0d read at latency %0d from crossing %0d", a.label, t, a.latency, a.sampled_at);
    if (across_reset(t, a.sampled_at)) before_reset++;

    if (words[1] != 32'(events_seen)) fail($sformatf("%s: event number %0d, expected %0d", name, words[1], events_seen));
    if (w0[31:28] != 4'hE || w0[23:16] != words.size()) fail($sformatf("%s: status %h with %0d words", name, w0, words.size()));
    if (w0[15] || words.size() != 36) begin
      fail($sformatf("%s: empty event, reason %0d", name, reason));
      events_seen++;
      return;
    end
    if (a.sampled_at != a.planned)
      fail($sformatf("%s: sampled at crossing %0d, planned for %0d", name, a.sampled_at, a.planned));
    if (w0[12]) fail($sformatf("%s: rule flag set", name));
    if (words[2] != 32'(a.sampled)) fail($sformatf("%s: sampled xnum %0d, expected %0d", name, words[2], a.sampled));
    if (words[3] != 32'(a.sampled - a.latency))
      fail($sformatf("%s: accepted xnum %0d, expected %0d", name, words[3], 32'(a.sampled - a.latency)));
    zero = 0;
    for (int s = 0; s < 32; s++) if (words[4 + s] == 0) zero++;
    if (across_restart(t, a.sampled_at)) begin
      if (!(reason == 2 || reason == 3) || w0[13] || !w0[14] || zero != 32)
        fail($sformatf("%s: reason %0d with status %h and %0d data words not zero across a crossing-domain reset",
                       name, reason, w0, 32 - zero));
      events_seen++;
      return;
    end
    if (!written.exists(t)) begin
      fail($sformatf("%s: no record was written for it", name));
      events_seen++;
      return;
    end
    r = written[t];

    // data words against the crossing in time
    wrong = 0;
    first_wrong = -1;
    for (int s = 0; s < 32; s++)
      if (words[4 + s] != {r[448 + 18*s +: 18], r[14*s +: 14]}) begin
        wrong++;
        if (first_wrong < 0) first_wrong = s;
      end

    if (loose(t) && (reason == 2 || reason == 3)) begin
      if (w0[13] || !w0[14] || zero != 32)
        fail($sformatf("%s: reason %0d with status %h and %0d data words not zero", name, reason, w0, 32 - zero));
    end else if (reason != (r[1024] ? 0 : 1)) begin
      fail($sformatf("%s: reason %0d, record_valid %0d, expected reason %0d", name, reason, r[1024], r[1024] ? 0 : 1));
    end else begin
      if (w0[13] != r[1024] || w0[11:8] != r[1028:1025] || w0[7:4] != r[1034:1031] || w0[3] != r[1029] || w0[2] != r[1030])
        fail($sformatf("%s: status %h, record flags %h", name, w0, r[1034:1024]));
      if (w0[14] != (reason != 0)) fail($sformatf("%s: flagged bit %0d with reason %0d", name, w0[14], reason));
      if (wrong != 0)
        fail($sformatf("%s: %0d of 32 data words differ, first supercell %0d: %h, expected %h", name, wrong, first_wrong,
                       words[4 + first_wrong], {r[448 + 18*first_wrong +: 18], r[14*first_wrong +: 14]}));
    end
    events_seen++;
  endtask

  // REGISTER BUS, PAGE 6
  localparam logic [15:0] P6 = 16'h6000;

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    int waited;
    @(posedge clk_eth); #100;
    reg_req = 1; reg_wr = 1; reg_addr = addr; reg_wdata = wdata;
    @(posedge clk_eth); #100;
    reg_req = 0;
    waited = 0;
    while (!ro_ack && waited < 64) begin
      @(posedge clk_eth); #100;
      waited++;
    end
    if (waited >= 64 || ro_err) fail($sformatf("write %h = %0d: %s", addr, wdata, ro_err ? "err" : "no answer"));
  endtask

  task automatic set_latency(input int value);
    reg_write(P6 | 16'h000, value);
    accept_latency = value;
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((events_seen < accepts.size() || accept_pin) && waited < 200 * 125) begin
      @(posedge clk_eth);
      waited++;
    end
    if (events_seen != accepts.size())
      fail($sformatf("%0d events for %0d accepts after 200 us", events_seen, accepts.size()));
  endtask

  // ONE BC RESET
  // Accepts sampled before the reset, across it and after it. The sweep samples at j crossings
  // after the reset (from sweep_from in steps of 61), reading the crossing latency - j before it,
  // three more read the crossings near_from + 2 gap, near_from + gap and near_from before it, and
  // the next the crossing gap - near_from after it. Groups 2, 0 and 3 are not ok at the crossings
  // two and one before the reset and at that last one. Above a latency of 2,000 the accepts are
  // kept 25 crossings apart, because an accept that waits in the builder's queue behind another
  // may find its record overwritten (reason 3).
  task automatic single_reset(input int latency, input int sweep_from, input int near_from);
    int zero, gap;
    int plan [$];
    string labels [$];
    set_latency(latency);
    gap = latency > 2000 ? 25 : RULE_GAP;
    zero = now + 500;
    forced_bad[zero - 2] = 4'b0100;
    forced_bad[zero - 1] = 4'b0001;
    forced_bad[zero + gap - near_from] = 4'b1000;
    plan = '{zero - 400, zero - 200, zero - gap};
    labels = '{"accept sampled before the reset", "accept sampled before the reset", "accept sampled just before the reset"};
    for (int j = sweep_from; j < latency - near_from - 3 * gap; j += 61) begin
      plan.push_back(zero + j);
      labels.push_back("accept after the reset");
    end
    for (int k = 2; k >= 0; k--) begin
      plan.push_back(zero + latency - near_from - gap * k);
      labels.push_back("accept after the reset, near it");
    end
    plan.push_back(zero + latency + gap - near_from);
    labels.push_back("accept just after the reset");
    plan.push_back(zero + latency + 150);
    labels.push_back("accept after the reset, far from it");
    fork
      bc_reset_at(zero);
      foreach (plan[i]) accept_at(plan[i], labels[i]);
    join
    wait_drained();
    $display("INFO bc reset at crossing %0d, latency %0d: %0d events, reasons 0:%0d 1:%0d 2:%0d 3:%0d", zero, latency,
             events_seen, reason_count[0], reason_count[1], reason_count[2], reason_count[3]);
  endtask

  // TWO BC RESETS 3 CROSSINGS APART
  // Each round reads every fourth crossing from 12 before the first reset to 12 after the second,
  // starting one crossing later than the round before.
  task automatic double_reset(input int latency);
    int first, second;
    set_latency(latency);
    for (int round = 0; round < 4; round++) begin
      first  = now + 100;
      second = first + 3;
      loose_first.push_back(first - 2);
      loose_last.push_back(second + 2);
      forced_bad[first - 1] = 4'b0010;
      forced_bad[second]    = 4'b0100;
      forced_bad[second + 1] = 4'b0001;
      fork
        begin
          bc_reset_at(first);
          bc_reset_at(second);
        end
        for (int t = first - 12 + round; t <= second + 12; t += 4)
          accept_at(t + latency, "accept across two bc resets 3 crossings apart");
      join
      wait_drained();
    end
    $display("INFO two bc resets 3 crossings apart, latency %0d: %0d events, reasons 0:%0d 1:%0d 2:%0d 3:%0d", latency,
             events_seen, reason_count[0], reason_count[1], reason_count[2], reason_count[3]);
  endtask

  // CROSSING-DOMAIN RESET
  // The crossing domain is held in reset for 10 crossings, with the readout closed, as the top does.
  // Accepts after the reopening whose accepted crossing lies before the restart must be flagged
  // with zero data, and the later ones must read their own crossing.
  task automatic crossing_domain_reset(input int latency);
    int restart;
    set_latency(latency);
    wait_for(now + 50);
    rst_xing = 1;
    counter_cleared = 1;
    path_up = 0;
    wait_for(now + 10);
    #5000;
    rst_xing = 0;
    counter_cleared = 0;
    path_up = 1;
    restart = now + 1;
    while (busy) @(posedge clk_eth);
    for (int t = now + 10; t < restart + latency + 120; t += 25)
      accept_at(t, t - latency < restart ? "accept across a crossing-domain reset" : "accept after a crossing-domain reset");
    wait_drained();
    $display("INFO crossing-domain reset before crossing %0d, latency %0d: %0d events, reasons 0:%0d 1:%0d 2:%0d 3:%0d",
             restart, latency, events_seen, reason_count[0], reason_count[1], reason_count[2], reason_count[3]);
  endtask

  initial begin
    void'($value$plusargs("write_delay=%d", write_delay));
    $display("INFO records written %0d clk_proc cycles after their crossing starts, SLOTS=%0d", write_delay, SLOTS);

    // START-UP
    #100000;
    rst_xing = 0;
    rst_eth = 0;
    wait_for(now + 2);
    rst_proc = 0;
    wait_for(now + 20);
    path_up = 1;
    while (busy) @(posedge clk_eth);

    // Accepts far from any reset, then a full buffer before the first reset.
    accept_at(now + 1300, "accept in steady running");
    accept_at(now + 61, "accept in steady running");
    wait_for(now + 2100);

    single_reset(1200, 1, 1);
    single_reset(2020, 0, 2);
    single_reset(1200, 30, 3);
    single_reset(1200, 7, 4);
    single_reset(2020, 45, 1);
    double_reset(40);
    double_reset(1200);
    crossing_domain_reset(200);

    wait_drained();
    if (before_reset == 0) fail("no event read a crossing before a bc reset that preceded its sampling");
    $display("INFO %0d accepts, %0d events, %0d read across a bc reset, %0d checks", accepts.size(), events_seen,
             before_reset, checks);
    if (errors == 0) $display("PASS readout bc reset, write delay %0d", write_delay);
    else             $display("FAIL readout bc reset, write delay %0d: %0d errors", write_delay, errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL readout bc reset: time-out");
    $finish;
  end

endmodule
