// Receive page and handover reader testbench: accesses, requests and reads at the end of a word or processing reset.
`timescale 1ps/1ps
module tb_rx_reset;
  import scp_pkg::*;

  parameter bit PROC80    = 1'b1;         // 0 for the 120 MHz reference structure
  parameter int SLOTS     = PROC80 ? 2 : 3;
  parameter int READ_SLOT = PROC80 ? 3 : 5;

  localparam int ENTRY_W = LANES * SAMPLE_W + SEQ_W + 1;

  int checks = 0;
  int errors = 0;

  localparam longint PROC_PERIOD = SLOTS == 3 ? 8332 : 12500;

  `include "rx_page_bench.svh"

  // SOURCE MODELS
  // Every counter value carries the number of resets of its domain in its top byte, so a value
  // from before a reset is told apart from one after it.
  int unsigned word_resets [2] = '{0, 0};
  int unsigned proc_resets = 0;
  int unsigned word_count [2] = '{0, 0};
  int unsigned proc_count = 0;

  logic [GROUPS-1:0][31:0] group_status;
  logic [GROUPS-1:0][31:0] group_eye;
  logic [GROUPS-1:0][31:0] group_crc_errors;
  logic [GROUPS-1:0][31:0] group_frame_errors;
  logic [GROUPS-1:0][31:0] model_accepted;
  logic [GROUPS-1:0][31:0] model_rejected;
  logic [GROUPS-1:0][31:0] model_seq_errors;
  logic [GROUPS-1:0]       model_armed;
  logic [GROUPS-1:0]       group_realign;
  logic [GROUPS-1:0]       group_enable;

  function automatic logic [31:0] tag_value(input int unsigned resets, input int field, input int unsigned count);
    return {8'(resets), 8'(field), 16'(count)};
  endfunction

  for (genvar side = 0; side < 2; side++) begin : g_word_source
    always @(posedge clk_side[side] or posedge rst_side[side])
      if (rst_side[side]) word_count[side] <= 0;
      else                word_count[side] <= word_count[side] + 1;
  end

  always @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) proc_count <= 0;
    else          proc_count <= proc_count + 1;

  always_comb
    for (int q = 0; q < GROUPS; q++) begin
      group_status[q]       = tag_value(word_resets[q / 2], 16 * q + 0, word_count[q / 2]);
      group_eye[q]          = tag_value(word_resets[q / 2], 16 * q + 1, word_count[q / 2]);
      group_crc_errors[q]   = tag_value(word_resets[q / 2], 16 * q + 2, word_count[q / 2]);
      group_frame_errors[q] = tag_value(word_resets[q / 2], 16 * q + 3, word_count[q / 2]);
      model_accepted[q]     = tag_value(proc_resets, 16 * q + 4, proc_count);
      model_rejected[q]     = tag_value(proc_resets, 16 * q + 5, proc_count);
      model_seq_errors[q]   = tag_value(proc_resets, 16 * q + 6, proc_count);
      model_armed[q]        = 1'b1;
    end

  int realign_pulses [GROUPS];
  int realign_in_reset = 0;

  for (genvar q = 0; q < GROUPS; q++) begin : g_realign
    always @(posedge clk_word[q])
      if (group_realign[q]) begin
        realign_pulses[q]++;
        if (rst_word[q]) realign_in_reset++;
      end
  end

  // GROUP CHECK REQUESTS
  // The source toggle of each request bus is cleared by the processing reset, so the testbench counts
  // the requests sent since that reset.
  logic [GROUPS-1:0]       check_request = '0;
  logic [GROUPS-1:0][31:0] check_realigns = '0;
  int                      check_sent [GROUPS];

  always @(posedge rst_proc)
    foreach (check_sent[q]) check_sent[q] = 0;

  // PAGE 1
  rx_regs page (
    .clk_eth, .rst_eth({3{rst_eth}}),
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .clk_word, .rst_word, .group_status, .group_eye, .group_crc_errors, .group_frame_errors, .group_realign,
    .clk_proc, .rst_proc, .accepted(model_accepted), .rejected(model_rejected), .seq_errors(model_seq_errors),
    .armed(model_armed), .realign_request(check_request), .realigns(check_realigns), .group_enable
  );

  // PAGE CASES
  // A reset of one side's word domain or of the processing domain is released at one of its edges,
  // and the access is sampled by the clk_eth edge `edge_index` after the release (-1: the last edge
  // of the reset as seen by clk_eth).
  longint release_time;

  task automatic word_edge(input int side);
    if (side == 0) @(posedge clk_side[0]);
    else           @(posedge clk_side[1]);
  endtask

  task automatic hold_reset(input int domain);     // 0 left word, 1 right word, 2 processing
    if (domain < 2) begin
      word_edge(domain);
      rst_side[domain] <= 1'b1;
      word_resets[domain]++;
      repeat (8) word_edge(domain);
      release_time = next_edge(WORD_PERIOD, WORD_PHASE[domain], $time + 2 * ETH_PERIOD);
    end else begin
      @(posedge clk_proc);
      rst_proc <= 1'b1;
      proc_resets++;
      repeat (8) @(posedge clk_proc);
      release_time = next_edge(PROC_PERIOD, PROC_PHASE, $time + 2 * ETH_PERIOD);
    end
    fork
      begin
        automatic int released = domain;
        wait_until(release_time + 1);
        if (released < 2) rst_side[released] = 1'b0;
        else              rst_proc = 1'b0;
      end
    join_none
  endtask

  function automatic longint access_edge(input int edge_index);
    return next_edge(ETH_PERIOD, ETH_PHASE, release_time) + edge_index * ETH_PERIOD;
  endfunction

  // A counter read must be refused, or return a value taken after the reset.
  task automatic counter_case(input int domain, input int group, input int field, input int edge_index);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    int unsigned resets;
    string       label;

    label = $sformatf("page 1 group %0d field %0d, %s reset, access at release edge %0d", group, field,
                      domain == 2 ? "processing" : "word", edge_index);
    hold_reset(domain);
    resets = domain == 2 ? proc_resets : word_resets[domain];
    access_at(access_edge(edge_index), 1'b0, {PAGE_RX, 8'(group + 1), 4'(field)}, '0, answered, err, rdata);
    checks++;
    if (!answered) begin
      $display("ERROR: %s: no answer", label);
      errors++;
    end else if (edge_index < 0 && !err) begin
      $display("ERROR: %s: answered 0x%08h while the domain is in reset", label, rdata);
      errors++;
    end else if (!err && rdata[31:24] != 8'(resets)) begin
      $display("ERROR: %s: answered 0x%08h, a value from before the reset", label, rdata);
      errors++;
    end else if (!err && rdata[23:16] != 8'(16 * group + field)) begin
      $display("ERROR: %s: answered 0x%08h, another register", label, rdata);
      errors++;
    end
    $display("%s: %s", label, err ? "err" : $sformatf("0x%08h", rdata));

    // a later access answers normally
    repeat (40) @(posedge clk_eth);
    access_at(next_edge(ETH_PERIOD, ETH_PHASE, $time + ETH_PERIOD), 1'b0, {PAGE_RX, 8'(group + 1), 4'(field)}, '0,
              answered, err, rdata);
    checks++;
    if (!answered || err || rdata[31:24] != 8'(resets)) begin
      $display("ERROR: %s: later access answered %0d err %0d 0x%08h", label, answered, err, rdata);
      errors++;
    end
  endtask

  // A write of RX_CONTROL is never refused, and the value reaches clk_proc after the reset; until
  // then the enables read 0 there.
  logic [GROUPS-1:0] enable_seen [$];
  always @(posedge clk_proc)
    if (!rst_proc && (enable_seen.size() == 0 || enable_seen[$] != group_enable)) enable_seen.push_back(group_enable);

  task automatic control_case(input int edge_index, input logic [GROUPS-1:0] value);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    logic [GROUPS-1:0] previous;
    string       label;

    label = $sformatf("page 1 RX_CONTROL write 0x%0h, processing reset, access at release edge %0d", value, edge_index);
    access_at(next_edge(ETH_PERIOD, ETH_PHASE, $time + ETH_PERIOD), 1'b0, {PAGE_RX, 12'h000}, '0, answered, err, rdata);
    previous = rdata[GROUPS-1:0];
    hold_reset(2);
    enable_seen.delete();
    access_at(access_edge(edge_index), 1'b1, {PAGE_RX, 12'h000}, 32'(value), answered, err, rdata);
    repeat (40) @(posedge clk_eth);
    checks++;
    if (!answered || err) begin
      $display("ERROR: %s: answered %0d err %0d", label, answered, err);
      errors++;
    end else if (enable_seen.size() == 0 || enable_seen[$] != value) begin
      $display("ERROR: %s: clk_proc holds 0x%0h", label, group_enable);
      errors++;
    end else
      foreach (enable_seen[i])
        if (enable_seen[i] != value && enable_seen[i] != previous && enable_seen[i] != '0) begin
          $display("ERROR: %s: clk_proc took 0x%0h", label, enable_seen[i]);
          errors++;
        end
    $display("%s: %0d values in clk_proc, last 0x%0h", label, enable_seen.size(), group_enable);
  endtask

  // A realign write naming a group in reset is refused and realigns nothing; otherwise the group
  // gets exactly one pulse, never while in reset.
  task automatic realign_case(input int side, input int edge_index);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    int          group;
    string       label;

    group = 2 * side + 1;
    label = $sformatf("page 1 RX_REALIGN group %0d, word reset, access at release edge %0d", group, edge_index);
    hold_reset(side);
    foreach (realign_pulses[q]) realign_pulses[q] = 0;
    realign_in_reset = 0;
    access_at(access_edge(edge_index), 1'b1, {PAGE_RX, 12'h001}, 32'(1 << group), answered, err, rdata);
    repeat (20) word_edge(side);
    checks++;
    if (!answered || realign_in_reset != 0 || (edge_index < 0 && !err) || realign_pulses[group] != (err ? 0 : 1)) begin
      $display("ERROR: %s: answered %0d err %0d, %0d pulses, %0d in reset", label, answered, err,
               realign_pulses[group], realign_in_reset);
      errors++;
    end
    $display("%s: %s, %0d pulses", label, err ? "err" : "ok", realign_pulses[group]);
  endtask

  // A request of the group check for group q, held for the clk_proc edge before the word edge
  // `word_time`, so that edge of the group's clock is the first to sample the new toggle.
  task automatic send_check_request(input int q, input longint word_time);
    longint proc_time;
    proc_time = next_edge(PROC_PERIOD, PROC_PHASE, word_time - PROC_PERIOD - 1);
    wait_until(proc_time - PROC_PERIOD + 1);
    check_request[q] = 1'b1;
    wait_until(proc_time + 1);
    check_request[q] = 1'b0;
    if (!rst_proc) check_sent[q]++;
  endtask

  // A request on a running side, given twelve word edges to arrive.
  task automatic request_and_settle(input int q, input int side);
    send_check_request(q, next_edge(WORD_PERIOD, WORD_PHASE[side], $time + 2 * WORD_PERIOD));
    repeat (12) word_edge(side);
  endtask

  // Each case starts with an odd number of requests since the processing reset, so the toggle
  // differs from its reset value, as after one realign by the group check. The word reset of the
  // side then ends, and a request is taken by the word edge `edge_index` after the release (-1: the
  // last edge of the reset; -2: no request). Nothing reaches the group while it is in reset, a
  // request taken by the first edge after the release is lost with the reset, a later one arrives
  // exactly once, and nothing arrives without a request.
  task automatic check_realign_case(input int side, input int edge_index);
    int    q;
    int    expected;
    string label;

    q = 2 * side;
    label = edge_index < -1 ? $sformatf("group check realign of group %0d, word reset, no request", q)
                            : $sformatf("group check realign of group %0d, word reset, request at release edge %0d",
                                        q, edge_index);
    if (check_sent[q] % 2 == 0) begin
      foreach (realign_pulses[g]) realign_pulses[g] = 0;
      request_and_settle(q, side);
      checks++;
      if (realign_pulses[q] != 1) begin
        $display("ERROR: %s: a request before the reset gave %0d pulses", label, realign_pulses[q]);
        errors++;
      end
    end
    hold_reset(side);
    foreach (realign_pulses[g]) realign_pulses[g] = 0;
    realign_in_reset = 0;
    if (edge_index >= -1) send_check_request(q, release_time + (edge_index + 1) * WORD_PERIOD);
    wait_until(release_time + 24 * WORD_PERIOD);
    expected = edge_index >= 1 ? 1 : 0;
    checks++;
    if (realign_in_reset != 0 || realign_pulses[q] != expected) begin
      $display("ERROR: %s: %0d pulses, %0d in reset, expected %0d", label, realign_pulses[q], realign_in_reset, expected);
      errors++;
    end
    // the command bus of every group is idle
    foreach (realign_pulses[g])
      if (g != q && realign_pulses[g] != 0) begin
        $display("ERROR: %s: group %0d realigned without a command", label, g);
        errors++;
      end
    $display("%s: %0d pulses", label, realign_pulses[q]);
  endtask

  // A processing reset clears the source toggle of a running group's request bus, which must not
  // realign the group.
  task automatic check_realign_proc_case(input int side);
    int    q;
    string label;

    q = 2 * side;
    label = $sformatf("group check realign of group %0d, processing reset", q);
    if (check_sent[q] % 2 == 0) begin
      request_and_settle(q, side);
    end
    foreach (realign_pulses[g]) realign_pulses[g] = 0;
    hold_reset(2);
    wait_until(release_time + 24 * PROC_PERIOD);
    checks++;
    if (realign_pulses[q] != 0) begin
      $display("ERROR: %s: %0d pulses without a request", label, realign_pulses[q]);
      errors++;
    end
    request_and_settle(q, side);
    checks++;
    if (realign_pulses[q] != 1) begin
      $display("ERROR: %s: a request after the reset gave %0d pulses", label, realign_pulses[q]);
      errors++;
    end
    $display("%s: %0d pulses in all, one requested", label, realign_pulses[q]);
  endtask

  // HANDOVER READER
  // The writer puts crossing n into entry n mod 4, with seq n mod 64, at the first word edge 20 ns
  // after the crossing start that carries n, inside the write window of the specification, so the
  // read of label n finds it and the next write comes after that read in both structures. A group
  // reports aligned from its first written entry on.
  logic                                            reader_rst = 1'b1;
  logic                                            xing_start = 1'b0;
  logic [XNUM_W-1:0]                               xnum = 32'hFFFF_FF00;
  logic [GROUPS-1:0][HANDOVER_DEPTH*ENTRY_W-1:0]   hand_entry = '0;
  logic [GROUPS-1:0][SEQ_W-1:0]                    last_seq = '0;
  logic [GROUPS-1:0]                               group_aligned = '0;
  logic                                            hv_valid;
  logic [XNUM_W-1:0]                               hv_xnum;
  logic [CELLS-1:0][SAMPLE_W-1:0]                  hv_lane;
  logic [GROUPS-1:0]                               hv_ok;
  logic [GROUPS-1:0]                               armed;
  logic [GROUPS-1:0][31:0]                         accepted;
  logic [GROUPS-1:0][31:0]                         rejected;
  logic [GROUPS-1:0][31:0]                         seq_errors;

  rx_handover_rd #(.SLOTS(SLOTS), .READ_SLOT(READ_SLOT), .ARM_ON_FALL(PROC80)) reader (
    .clk_proc, .rst_proc(reader_rst), .rst_group({GROUPS{reader_rst}}), .xing_start, .xnum, .path_enable(1'b1), .group_enable('1),
    .hand_entry, .last_seq, .group_aligned,
    .hv_valid, .hv_xnum, .hv_lane, .hv_ok, .hv_ok_copies(), .armed, .accepted, .rejected, .seq_errors
  );

  // The read strobe copies must equal the strobe in every cycle, resets included.
  always @(negedge clk_proc)
    for (int q = 0; q < GROUPS; q++) begin
      checks++;
      if (reader.read_group[q] !== reader.read_now) begin
        $display("ERROR: read strobe copy %0d is %b, the strobe %b", q, reader.read_group[q], reader.read_now);
        errors++;
      end
    end

  function automatic logic [SAMPLE_W-1:0] sample_of(input logic [XNUM_W-1:0] n, input int q, input int l);
    logic [31:0] h;
    h = n * 32'h9E3779B1 + 32'(8 * q + l) * 32'h85EBCA77;
    return SAMPLE_W'(h >> 9);
  endfunction

  int phase = 0;
  always @(posedge clk_proc) begin
    phase      <= phase == SLOTS - 1 ? 0 : phase + 1;
    xing_start <= phase == SLOTS - 1;
    if (phase == SLOTS - 1) xnum <= xnum + 1;
  end

  // writes waiting for their word edge
  typedef struct { longint at; logic [XNUM_W-1:0] n; } write_t;
  write_t pending [GROUPS][$];
  bit     link_on = 1'b0;

  always @(posedge clk_proc)
    if (link_on && xing_start)
      for (int q = 0; q < GROUPS; q++) begin
        write_t w;
        w.at = next_edge(WORD_PERIOD, WORD_PHASE[q / 2], $time + 20000);
        w.n  = xnum;
        pending[q].push_back(w);
      end

  for (genvar q = 0; q < GROUPS; q++) begin : g_writer
    always @(posedge clk_word[q] or posedge rst_word[q])
      if (rst_word[q]) begin
        last_seq[q]      <= '0;
        group_aligned[q] <= 1'b0;
        while (pending[q].size() != 0 && pending[q][0].at <= $time) void'(pending[q].pop_front());
      end else if (pending[q].size() != 0 && pending[q][0].at <= $time) begin
        write_t w;
        logic [ENTRY_W-1:0] entry;
        w = pending[q].pop_front();
        if (w.at != $time) begin
          $display("ERROR: testbench write of crossing %0d missed its word edge", w.n);
          errors++;
        end
        for (int l = 0; l < LANES; l++) entry[l * SAMPLE_W +: SAMPLE_W] = sample_of(w.n, q, l);
        entry[ENTRY_W - 2 -: SEQ_W] = SEQ_W'(w.n);
        entry[ENTRY_W - 1]          = 1'b1;
        hand_entry[q][w.n[1:0] * ENTRY_W +: ENTRY_W] <= entry;
        last_seq[q]      <= SEQ_W'(w.n);
        group_aligned[q] <= 1'b1;
      end
  end

  // READ LOG
  // Each read is matched with a crossing start that the reader sampled out of reset.
  longint starts [$];
  typedef struct { logic [XNUM_W-1:0] label; logic [GROUPS-1:0] ok; bit checked; } read_t;
  read_t  reads [$];
  int     read_errors = 0;

  always @(posedge clk_proc)
    if (!reader_rst && xing_start) starts.push_back($time);

  bit ok_due = 1'b0;

  always @(posedge clk_proc) begin
    if (ok_due && reads.size() != 0) begin
      reads[$].ok      = hv_ok;
      reads[$].checked = 1'b1;
      for (int q = 0; q < GROUPS; q++)
        if (hv_ok[q])
          for (int l = 0; l < LANES; l++)
            if (hv_lane[LANES * q + l] != sample_of(reads[$].label, q, l)) begin
              $display("ERROR: read of label %0d group %0d accepted with the samples of another crossing",
                       reads[$].label, q);
              read_errors++;
              break;
            end
    end
    ok_due = hv_valid;
    if (hv_valid) begin
      longint start;
      read_t  r;
      start = $time - (READ_SLOT + 1) * PROC_PERIOD;
      while (starts.size() != 0 && starts[0] < start) void'(starts.pop_front());
      if (starts.size() == 0 || starts[0] != start) begin
        $display("ERROR: read at %0t without a crossing start sampled out of reset", $time);
        read_errors++;
      end else
        void'(starts.pop_front());
      r.label   = hv_xnum;
      r.ok      = '0;
      r.checked = 1'b0;
      reads.push_back(r);
    end
  end

  // Crossing starts are periodic from the first one sampled.
  longint            first_start_time = -1;
  logic [XNUM_W-1:0] first_start_xnum;

  always @(posedge clk_proc)
    if (xing_start && first_start_time < 0) begin
      first_start_time = $time;
      first_start_xnum = xnum;
    end

  function automatic logic [XNUM_W-1:0] xnum_at(input longint t);
    return first_start_xnum + XNUM_W'((t - first_start_time) / PROC_PERIOD / SLOTS);
  endfunction

  function automatic longint start_after(input longint t);
    longint edge_time = first_start_time;
    if (t >= first_start_time)
      edge_time = first_start_time + ((t - first_start_time) / (SLOTS * PROC_PERIOD) + 1) * SLOTS * PROC_PERIOD;
    return edge_time;
  endfunction

  // The start sampled by the processing edge `edge_index` after the release of the reader's reset
  // (-1: the edge of the release itself, still in reset) must be read; the first accepted crossing
  // follows the first read, which only loads the expected number, and five matches from the arming
  // read on, with at most one more read before the aligned status is synchronized.
  task automatic reader_case(input int edge_index);
    longint start_edge;
    int     first_ok [GROUPS];
    int     extra;
    string  label;

    label = $sformatf("handover reader, processing reset, crossing start at release edge %0d", edge_index);
    @(posedge clk_proc);
    reader_rst <= 1'b1;
    repeat (4 * SLOTS) @(posedge clk_proc);
    // the next start edge far enough ahead, then the release placed so that it is edge_index after it
    start_edge = start_after($time + 4 * PROC_PERIOD);
    wait_until(start_edge - (edge_index + 1) * PROC_PERIOD + 1);
    reader_rst = 1'b0;
    reads.delete();
    read_errors = 0;
    repeat (12 * SLOTS) @(posedge clk_proc);

    checks++;
    extra = edge_index < 0 ? 1 : 0;
    if (reads.size() == 0 || reads[0].label != xnum_at(start_edge + extra * SLOTS * PROC_PERIOD)) begin
      $display("ERROR: %s: first read labelled %0d, expected %0d", label, reads.size() == 0 ? 0 : reads[0].label,
               xnum_at(start_edge + extra * SLOTS * PROC_PERIOD));
      errors++;
    end
    foreach (first_ok[q]) begin
      first_ok[q] = -1;
      foreach (reads[i]) if (reads[i].ok[q] && first_ok[q] < 0) first_ok[q] = i + 1;
      if (first_ok[q] < 7 || first_ok[q] > 8) begin
        $display("ERROR: %s: group %0d first accepted at read %0d, expected read 7 or 8", label, q, first_ok[q]);
        errors++;
      end
    end
    errors += read_errors;
    $display("%s: %0d reads, first labelled %0d, first accepted read %0d", label, reads.size(),
             reads.size() == 0 ? 0 : reads[0].label, first_ok[0]);
  endtask

  // A word reset of one side: its groups keep their stale entries and write nothing until the
  // release, and the first entry after it is written at the word edge `edge_index` after the
  // release (-1: the release edge itself, still in reset, so that write is lost). The other side
  // stays accepted, and this side's groups are taken again only after the arming run.
  task automatic word_reader_case(input int side, input int edge_index);
    longint start_edge;
    longint write_edge;
    int     q;
    int     first_ok;
    int     first_write_read;
    logic [XNUM_W-1:0] first_label;
    string  label;

    q = 2 * side;
    label = $sformatf("handover reader, word reset of side %0d, first write at release edge %0d", side, edge_index);
    word_edge(side);
    rst_side[side] <= 1'b1;
    repeat (20) word_edge(side);
    reads.delete();
    read_errors = 0;
    start_edge  = start_after($time + 4 * SLOTS * PROC_PERIOD);
    write_edge  = next_edge(WORD_PERIOD, WORD_PHASE[side], start_edge + 20000);
    first_label = xnum_at(start_edge) + 32'(edge_index < 0 ? 1 : 0);
    wait_until(write_edge - (edge_index + 1) * WORD_PERIOD + 1);
    rst_side[side] = 1'b0;
    repeat (14 * SLOTS) @(posedge clk_proc);

    checks++;
    first_ok = -1;
    first_write_read = -1;
    foreach (reads[i]) begin
      if (reads[i].label == first_label) first_write_read = i;
      if (reads[i].ok[q] && first_ok < 0) first_ok = i;
      for (int g = 0; g < GROUPS; g++)
        if (g / 2 != side && reads[i].checked && !reads[i].ok[g]) begin
          $display("ERROR: %s: group %0d of the other side rejected at label %0d", label, g, reads[i].label);
          errors++;
        end
    end
    if (first_write_read < 0 || first_ok < 0 || first_ok - first_write_read < 6 || first_ok - first_write_read > 7) begin
      $display("ERROR: %s: first entry at read %0d, group %0d accepted again at read %0d, expected 6 or 7 reads later",
               label, first_write_read, q, first_ok);
      errors++;
    end
    errors += read_errors;
    $display("%s: group %0d accepted again %0d reads after its first entry", label, q, first_ok - first_write_read);
  endtask

  // SEQUENCE
  initial begin
    foreach (realign_pulses[q]) realign_pulses[q] = 0;
    repeat (4) @(posedge clk_eth);
    rst_eth <= 1'b0;
    rst_side <= '0;
    rst_proc <= 1'b0;
    reader_rst <= 1'b0;
    link_on = 1'b1;
    repeat (40) @(posedge clk_eth);

    for (int edge_index = -1; edge_index <= 6; edge_index++) begin
      counter_case(0, 1, 2, edge_index);
      counter_case(1, 2, 0, edge_index);
      counter_case(2, 3, 4, edge_index);
    end
    for (int edge_index = -1; edge_index <= 2; edge_index++) begin
      control_case(edge_index, 4'(edge_index + 6));
      realign_case(0, edge_index);
      realign_case(1, edge_index);
    end

    for (int edge_index = -2; edge_index <= 5; edge_index++) begin
      check_realign_case(0, edge_index);
      check_realign_case(1, edge_index);
    end
    check_realign_proc_case(0);
    check_realign_proc_case(1);

    for (int edge_index = -1; edge_index < SLOTS; edge_index++)
      reader_case(edge_index);
    for (int edge_index = -1; edge_index <= 1; edge_index++) begin
      word_reader_case(1, edge_index);
      word_reader_case(0, edge_index);
    end

    $display("rx reset edges, %0d slots, read slot %0d: %0d checks, %0d errors", SLOTS, READ_SLOT, checks, errors);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("ERROR: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
