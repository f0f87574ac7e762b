// Pages 2, 4 and 5 and the output handover: accesses and crossings at the end of a processing or output reset.
`timescale 1ps/1ps
module tb_reset_edge;
  import scp_pkg::*;

  parameter bit PROC80     = 1'b1;        // 0 for the 120 MHz reference structure
  parameter bit SAME_CLOCK = PROC80;      // clk_proc is clk_out
  parameter int LAT_OUT    = 4;

  int checks = 0;
  int errors = 0;

  // CLOCKS
  // Edges of different clocks never coincide, so the edge that first sees a release is unambiguous.
  // A reset changes 1 ps after an edge of its own clock, as a register output does.
  localparam longint ETH_PERIOD  = 8000;
  localparam longint ETH_PHASE   = 1300;
  localparam longint OUT_PERIOD  = 12500;
  localparam longint OUT_PHASE   = 3100;
  localparam longint PROC_PERIOD = SAME_CLOCK ? OUT_PERIOD : 8332;
  localparam longint PROC_PHASE  = SAME_CLOCK ? OUT_PHASE : 500;

  logic clk_eth = 1'b0;
  logic clk_out = 1'b0;
  logic clk_proc_own = 1'b0;
  logic clk_proc;

  initial begin
    #(ETH_PHASE);
    forever begin clk_eth = 1'b1; #(ETH_PERIOD / 2); clk_eth = 1'b0; #(ETH_PERIOD / 2); end
  end

  initial begin
    #(OUT_PHASE);
    forever begin clk_out = 1'b1; #(OUT_PERIOD / 2); clk_out = 1'b0; #(OUT_PERIOD / 2); end
  end

  initial begin
    #(PROC_PHASE);
    forever begin clk_proc_own = 1'b1; #(PROC_PERIOD / 2); clk_proc_own = 1'b0; #(PROC_PERIOD / 2); end
  end

  assign clk_proc = SAME_CLOCK ? clk_out : clk_proc_own;

  // RESETS
  logic rst_eth  = 1'b1;
  logic rst_proc = 1'b1;
  logic rst_out  = 1'b1;
  int   proc_resets = 0;
  int   out_resets = 0;
  longint release_time;

  // The domain is held in reset, and released at one of its edges after the current time plus `lead`.
  task automatic hold_reset(input bit output_domain, input longint lead);
    if (output_domain) begin
      @(posedge clk_out);
      #1 rst_out = 1'b1;
      out_resets++;
      repeat (8) @(posedge clk_out);
      release_time = next_edge(OUT_PERIOD, OUT_PHASE, $time + lead);
    end else begin
      @(posedge clk_proc);
      #1 rst_proc = 1'b1;
      proc_resets++;
      repeat (8) @(posedge clk_proc);
      release_time = next_edge(PROC_PERIOD, PROC_PHASE, $time + lead);
    end
    fork
      begin
        automatic bit released_out = output_domain;
        wait_until(release_time + 1);
        if (released_out) rst_out = 1'b0;
        else              rst_proc = 1'b0;
      end
    join_none
  endtask

  function automatic longint eth_edge(input int edge_index);
    return next_edge(ETH_PERIOD, ETH_PHASE, release_time) + edge_index * ETH_PERIOD;
  endfunction

  // REGISTER BUS
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic [2:0]  page_ack;
  logic [2:0]  page_err;
  logic [2:0][31:0] page_rdata;

  assign reg_ack   = |page_ack;
  assign reg_err   = |(page_ack & page_err);
  assign reg_rdata = page_rdata[0] | page_rdata[1] | page_rdata[2];

  `include "reset_edge_access.svh"

  task automatic access_now(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output bit err, output logic [31:0] rdata);
    bit answered;
    access_at(next_edge(ETH_PERIOD, ETH_PHASE, $time + ETH_PERIOD), write, addr, wdata, answered, err, rdata);
    if (!answered) begin
      $display("ERROR: access to %h not answered", addr);
      errors++;
    end
  endtask

  task automatic wait_ready(input logic [15:0] addr);
    bit          err;
    logic [31:0] rdata;
    for (int i = 0; i < 100; i++) begin
      access_now(1'b0, addr, '0, err, rdata);
      if (!err) return;
    end
    $display("ERROR: page of %h never answered after the reset", addr);
    errors++;
  endtask

  // CROSSBAR PAGE AND ITS PROCESSING SIDE
  // The side counts the switches it applies, so a status from before a reset tells itself apart.
  logic [1:0][CELLS-1:0][4:0] map;
  logic                       switch_request;
  logic [XNUM_W-1:0]          switch_xnum;
  logic                       switch_pending;
  logic [XNUM_W-1:0]          switch_effective_xnum;
  logic [7:0]                 switch_count;
  int                         switch_wait;
  logic [XNUM_W-1:0]          switch_requests [$];

  always @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      switch_pending        <= 1'b0;
      switch_effective_xnum <= '0;
      switch_count          <= '0;
      switch_wait           <= 0;
    end else if (switch_request) begin
      switch_pending <= 1'b1;
      switch_wait    <= 30;
      switch_requests.push_back(switch_xnum);
    end else if (switch_wait == 1) begin
      switch_pending        <= 1'b0;
      switch_effective_xnum <= switch_xnum;
      switch_count          <= switch_count + 8'd1;
      switch_wait           <= 0;
    end else if (switch_wait != 0)
      switch_wait <= switch_wait - 1;

  always @(posedge clk_proc)
    if (rst_proc && switch_request) begin
      $display("ERROR: switch request while the processing domain is in reset");
      errors++;
    end

  xbar_regs xbar_page (
    .clk_eth, .rst_eth({2{rst_eth}}),
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack(page_ack[0]), .reg_err(page_err[0]), .reg_rdata(page_rdata[0]),
    .clk_proc, .rst_proc, .map, .switch_request, .switch_xnum, .switch_pending, .switch_effective_xnum, .switch_count
  );

  // SELECTION PAGE AND ITS PROCESSING SIDE
  logic [E_W-1:0]    t_high;
  logic [E_W-1:0]    t_neg;
  logic [1:0]        sh_high;
  logic [1:0]        sh_mid;
  logic [1:0]        sh_neg;
  logic [2:0]        code_shift;
  logic              settings_update;
  logic [XNUM_W-1:0] settings_xnum;
  logic [7:0]        settings_count;
  logic [E_W-1:0]    t_high_taken [$];

  always @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      settings_xnum  <= '0;
      settings_count <= '0;
    end else if (settings_update) begin
      settings_xnum  <= settings_xnum + 32'd100;
      settings_count <= settings_count + 8'd1;
      t_high_taken.push_back(t_high);
    end

  always @(posedge clk_proc)
    if (rst_proc && settings_update) begin
      $display("ERROR: settings update while the processing domain is in reset");
      errors++;
    end

  select_regs select_page (
    .clk_eth, .rst_eth,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack(page_ack[1]), .reg_err(page_err[1]), .reg_rdata(page_rdata[1]),
    .clk_proc, .rst_proc, .t_high, .t_neg, .sh_high, .sh_mid, .sh_neg, .code_shift, .settings_update,
    .settings_xnum, .settings_count
  );

  // OUTPUT PAGE
  logic [3:0] armed;
  logic crossing_sent = 1'b0;
  logic crossing_idle = 1'b0;

  always @(posedge clk_out) crossing_sent <= !crossing_sent && !rst_out;

  out_regs output_page (
    .clk_eth, .rst_eth,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack(page_ack[2]), .reg_err(page_err[2]), .reg_rdata(page_rdata[2]),
    .path_up(1'b1), .clk_out, .rst_out, .lock_main(1'b1), .armed, .crossing_sent, .crossing_idle
  );

  // PAGE CASES
  // The access is sampled by the clk_eth edge `edge_index` after the release of the domain's reset
  // (-1: the last clk_eth edge of the reset). It must be refused, or answer with a value of the
  // domain after its reset; a later access must answer normally.
  localparam logic [15:0] XBAR_STATUS   = {PAGE_XBAR, 12'h000};
  localparam logic [15:0] XBAR_SWITCH   = {PAGE_XBAR, 12'h001};
  localparam logic [15:0] XBAR_MAP1     = {PAGE_XBAR, 12'h120};
  localparam logic [15:0] SELECT_T_HIGH = {PAGE_SELECT, 12'h000};
  localparam logic [15:0] SELECT_STATUS = {PAGE_SELECT, 12'h006};
  localparam logic [15:0] SELECT_APPLY  = {PAGE_SELECT, 12'h008};
  localparam logic [15:0] OUTPUT_SENT   = {PAGE_OUTPUT, 12'h002};

  task automatic report(input string label, input bit answered, input bit err, input logic [31:0] rdata,
                        input int edge_index, input bit value_ok);
    checks++;
    if (!answered) begin
      $display("ERROR: %s: no answer", label);
      errors++;
    end else if (edge_index < 0 && !err) begin
      $display("ERROR: %s: answered 0x%08h in the last cycle of the reset", label, rdata);
      errors++;
    end else if (!err && !value_ok) begin
      $display("ERROR: %s: answered 0x%08h, not a value after the reset", label, rdata);
      errors++;
    end
    $display("%s: %s", label, err ? "err" : $sformatf("0x%08h", rdata));
  endtask

  // Crossbar STATUS: the switch count restarts with the processing domain.
  task automatic xbar_status_case(input int edge_index);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    string       label;
    label = $sformatf("page 2 STATUS, processing reset, access at release edge %0d", edge_index);
    hold_reset(1'b0, 3 * ETH_PERIOD);
    access_at(eth_edge(edge_index), 1'b0, XBAR_STATUS, '0, answered, err, rdata);
    report(label, answered, err, rdata, edge_index, rdata[15:8] == 8'd0 && rdata[1] == 1'b0);
    wait_ready(XBAR_STATUS);
    // the reset drops any switch and leaves map 0 in force
    repeat (40) @(posedge clk_proc);
    access_now(1'b0, XBAR_STATUS, '0, err, rdata);
    checks++;
    if (err || rdata[15:0] != 16'd0) begin
      $display("ERROR: %s: STATUS 0x%08h (err %0d) after the reset, expected no switch and map 0", label, rdata, err);
      errors++;
    end
  endtask

  // A switch written at the release reaches clk_proc exactly once if it is accepted, and never if
  // it is refused.
  task automatic xbar_switch_case(input int edge_index);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    logic [31:0] target;
    string       label;
    label  = $sformatf("page 2 SWITCH_XNUM, processing reset, access at release edge %0d", edge_index);
    target = 32'h1000_0000 + 32'(edge_index + 7) * 32'h100;
    hold_reset(1'b0, 3 * ETH_PERIOD);
    switch_requests.delete();
    access_at(eth_edge(edge_index), 1'b1, XBAR_SWITCH, target, answered, err, rdata);
    repeat (80) @(posedge clk_proc);
    report(label, answered, err, rdata, edge_index, 1'b1);
    checks++;
    if (switch_requests.size() != (err ? 0 : 1) || (!err && switch_requests[0] != target)) begin
      $display("ERROR: %s: %0d switch requests in clk_proc%s", label, switch_requests.size(),
               switch_requests.size() == 0 ? "" : $sformatf(", the first for crossing 0x%08h", switch_requests[0]));
      errors++;
    end
    wait_ready(XBAR_STATUS);
    // the first switch the page takes after the reset reaches clk_proc once
    switch_requests.delete();
    access_now(1'b1, XBAR_SWITCH, target + 32'd1, err, rdata);
    repeat (80) @(posedge clk_proc);
    checks++;
    if (err || switch_requests.size() != 1 || switch_requests[0] != target + 32'd1) begin
      $display("ERROR: %s: a later switch answered err %0d and gave %0d requests", label, err, switch_requests.size());
      errors++;
    end
  endtask

  // Selection STATUS: the set count restarts with the processing domain.
  task automatic select_status_case(input int edge_index);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    string       label;
    label = $sformatf("page 4 STATUS, processing reset, access at release edge %0d", edge_index);
    hold_reset(1'b0, 3 * ETH_PERIOD);
    access_at(eth_edge(edge_index), 1'b0, SELECT_STATUS, '0, answered, err, rdata);
    report(label, answered, err, rdata, edge_index, rdata[7:0] == 8'd0);
    wait_ready(SELECT_STATUS);
  endtask

  // APPLY at the release: an accepted set reaches clk_proc; either way the last applied set is sent
  // again after the reset and is what clk_proc holds at the end.
  logic [E_W-1:0] applied_t_high;

  task automatic select_apply_case(input int edge_index);
    bit             answered;
    bit             err;
    logic [31:0]    rdata;
    logic [E_W-1:0] value;
    string          label;
    label = $sformatf("page 4 APPLY, processing reset, access at release edge %0d", edge_index);
    // one set applied before the reset, so the handshake toggle alternates from case to case,
    // and another staged
    value = E_W'(600 + 10 * edge_index);
    access_now(1'b1, SELECT_T_HIGH, 32'(value), err, rdata);
    access_now(1'b1, SELECT_APPLY, '0, err, rdata);
    if (!err) applied_t_high = value;
    value = E_W'(500 + 10 * edge_index);
    access_now(1'b1, SELECT_T_HIGH, 32'(value), err, rdata);
    hold_reset(1'b0, 3 * ETH_PERIOD);
    t_high_taken.delete();
    access_at(eth_edge(edge_index), 1'b1, SELECT_APPLY, '0, answered, err, rdata);
    if (answered && !err) applied_t_high = value;
    repeat (80) @(posedge clk_proc);
    report(label, answered, err, rdata, edge_index, 1'b1);
    checks++;
    if (t_high != applied_t_high || t_high_taken.size() == 0 || t_high_taken[$] != applied_t_high) begin
      $display("ERROR: %s: clk_proc holds T_HIGH %0d after %0d sets, last applied %0d", label, t_high,
               t_high_taken.size(), applied_t_high);
      errors++;
    end
    wait_ready(SELECT_STATUS);
  endtask

  // SENT_COUNT restarts with the output domain, so a count after the reset is below the crossings
  // sent since the release.
  task automatic output_count_case(input int edge_index);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    string       label;
    label = $sformatf("page 5 SENT_COUNT, output reset, access at release edge %0d", edge_index);
    hold_reset(1'b1, 3 * ETH_PERIOD);
    access_at(eth_edge(edge_index), 1'b0, OUTPUT_SENT, '0, answered, err, rdata);
    report(label, answered, err, rdata, edge_index, longint'(rdata) * 2 * OUT_PERIOD <= $time - release_time);
    wait_ready(OUTPUT_SENT);
  endtask

  // OUTPUT HANDOVER
  // Crossing n carries codes 33 to 1000 made from n, each in the word of the first selection stage
  // that gives it. Its entry is written in crossing n + 2 and read in output crossing n + LAT_OUT. In
  // the one-clock form the entry is written at the start edge of its reading crossing.
  function automatic logic [CODE_W-1:0] code_of(input logic [31:0] n, input int s);
    logic [31:0] h;
    h = (n + 32'd7) * 32'h9E37_79B1 + 32'(s) * 32'h85EB_CA77;
    return CODE_W'(33 + (h >> 8) % 968);
  endfunction

  function automatic select_word_t word_of(input logic [31:0] n, input int s);
    select_word_t w;
    w              = '0;
    w.use_a        = 1'b1;
    w.sum_negative = 4'b0001;              // ET positive, bound of shift 0 met
    w.upper_ok     = 1'b1;
    w.shifted      = code_of(n, s) - CODE_W'(32);
    return w;
  endfunction

  logic                          xing_start_out = 1'b0;
  logic [XNUM_W-1:0]             xnum_out = 32'd100;
  logic [3:0]                    sel_valid = '0;
  logic [XNUM_W-1:0]             sel_xnum = '0;
  select_word_t [CELLS-1:0]      sel_word;
  logic [GROUPS-1:0]             ho_start;
  logic [GROUPS-1:0]             ho_send;
  logic [XNUM_W-1:0]             ho_xnum;
  logic [CELLS-1:0][CODE_W-1:0]  ho_code;
  bit                            out_phase = 1'b0;

  always @(posedge clk_out) begin
    out_phase      <= !out_phase;
    xing_start_out <= !out_phase;
    if (!out_phase) xnum_out <= xnum_out + 32'd1;
  end

  // In the buffered form crossing n is written at the third processing edge after the output start
  // of crossing n + 2.
  longint proc_write_at [$];
  logic [XNUM_W-1:0] proc_write_n [$];
  bit proc_writes_on = 1'b1;
  int proc_write_pushes = 0;

  always @(posedge clk_out)
    if (!SAME_CLOCK && xing_start_out) begin
      proc_write_pushes++;
      proc_write_at.push_back(next_edge(PROC_PERIOD, PROC_PHASE, $time) + 2 * PROC_PERIOD);
      proc_write_n.push_back(xnum_out - 32'd2);
    end

  always @(posedge clk_proc) begin
    sel_valid <= '0;
    if (SAME_CLOCK) begin
      if (!out_phase) begin
        sel_valid <= '1;
        sel_xnum  <= xnum_out + 32'd1 - 32'(LAT_OUT);
        for (int s = 0; s < CELLS; s++) sel_word[s] <= word_of(xnum_out + 32'd1 - 32'(LAT_OUT), s);
      end
    end else if (proc_write_at.size() != 0 && proc_write_at[0] == $time + PROC_PERIOD) begin
      logic [XNUM_W-1:0] n;
      void'(proc_write_at.pop_front());
      n = proc_write_n.pop_front();
      if (proc_writes_on) begin
        sel_valid <= '1;
        sel_xnum  <= n;
        for (int s = 0; s < CELLS; s++) sel_word[s] <= word_of(n, s);
      end
    end
  end

  out_handover #(.SAME_CLOCK(SAME_CLOCK), .LAT_OUT(LAT_OUT), .READ_SLOT(1), .LINE_DELAY(0), .WRITE_COPIES(4)) handover (
    .clk_proc, .rst_proc, .sel_valid, .sel_xnum, .word(sel_word),
    .clk_out, .rst_out, .xing_start_out, .xnum_out, .armed('1),
    .ho_start, .ho_send, .ho_xnum, .ho_code
  );

  // READ LOG
  // Every read must come from an output start sampled out of reset, name crossing start - LAT_OUT
  // and send that crossing's codes.
  longint            out_starts [$];
  logic [XNUM_W-1:0] out_start_xnum [$];
  int                handover_reads = 0;
  int                handover_sent = 0;
  int                handover_errors = 0;

  longint last_out_start = 0;

  always @(posedge clk_out)
    if (xing_start_out) last_out_start = $time;

  always @(posedge clk_out)
    if (!rst_out && xing_start_out) begin
      out_starts.push_back($time);
      out_start_xnum.push_back(xnum_out);
    end

  always @(posedge clk_out)
    if (|ho_start) begin
      longint            start;
      logic [XNUM_W-1:0] label;
      start = $time - 2 * OUT_PERIOD;
      while (out_starts.size() != 0 && out_starts[0] < start) begin
        void'(out_starts.pop_front());
        void'(out_start_xnum.pop_front());
      end
      handover_reads++;
      if (ho_start != '1 || out_starts.size() == 0 || out_starts[0] != start) begin
        $display("ERROR: output handover read at %0t without a crossing start sampled out of reset", $time);
        handover_errors++;
      end else begin
        void'(out_starts.pop_front());
        label = out_start_xnum.pop_front() - 32'(LAT_OUT);
        if (ho_xnum != label) begin
          $display("ERROR: output handover read labelled %0d, expected %0d", ho_xnum, label);
          handover_errors++;
        end
        if (ho_send != '0) handover_sent++;
        if (ho_send != '0 && ho_send != '1) begin
          $display("ERROR: output handover sends crossing %0d in part of the groups", label);
          handover_errors++;
        end
        for (int s = 0; s < CELLS; s++)
          if (ho_send[s / 8] && ho_code[s] != code_of(label, s)) begin
            $display("ERROR: output handover sends crossing %0d with the codes of another crossing", label);
            handover_errors++;
            break;
          end
      end
    end

  // The output start sampled by the clk_out edge `edge_index` after the release of the output reset
  // (-1: the release edge itself, still in reset) must be read and sent, and nothing else.
  task automatic handover_out_case(input int edge_index);
    longint start_edge;
    int     reads_before;
    int     sent_before;
    int     expected;
    string  label;
    label = $sformatf("output handover, output reset, crossing start at release edge %0d", edge_index);
    @(posedge clk_out);
    #1 rst_out = 1'b1;
    out_resets++;
    repeat (8) @(posedge clk_out);
    // place the release so that a start two crossings ahead is sampled edge_index edges after it
    start_edge = last_out_start + 6 * OUT_PERIOD;
    handover_errors = 0;
    reads_before = handover_reads;
    sent_before  = handover_sent;
    wait_until(start_edge - (edge_index + 1) * OUT_PERIOD + 1);
    rst_out = 1'b0;
    wait_until(start_edge + 3 * OUT_PERIOD - 1);
    checks++;
    expected = edge_index < 0 ? 0 : 1;
    if (handover_reads - reads_before != expected || handover_sent - sent_before != expected || handover_errors != 0) begin
      $display("ERROR: %s: %0d reads, %0d sent, expected %0d", label, handover_reads - reads_before,
               handover_sent - sent_before, expected);
      errors++;
    end
    errors += handover_errors;
    $display("%s: %0d crossings read and %0d sent up to the next start", label, handover_reads - reads_before,
             handover_sent - sent_before);
    repeat (8) @(posedge clk_out);
  endtask

  // The first entry written after a processing reset, at the first processing edge out of it, is
  // read and sent in its output crossing.
  task automatic handover_proc_case();
    longint            write_edge;
    logic [XNUM_W-1:0] n;
    int                sent_before;
    int                pushes;
    string             label;
    label = "output handover, processing reset, entry written at release edge 0";
    @(posedge clk_proc);
    #1 rst_proc = 1'b1;
    proc_writes_on = 1'b0;
    proc_resets++;
    repeat (12) @(posedge clk_proc);
    pushes = proc_write_pushes;
    wait (proc_write_pushes != pushes);
    write_edge = proc_write_at[$];
    n          = proc_write_n[$];
    wait_until(write_edge - PROC_PERIOD + 1);
    rst_proc = 1'b0;
    proc_writes_on = 1'b1;
    handover_errors = 0;
    sent_before = handover_sent;
    wait (xnum_out == n + 32'(LAT_OUT) + 32'd1);
    repeat (4) @(posedge clk_out);
    checks++;
    if (handover_errors != 0 || handover_sent == sent_before) begin
      $display("ERROR: %s: crossing %0d not sent", label, n);
      errors++;
    end
    errors += handover_errors;
    $display("%s: crossing %0d sent", label, n);
  endtask

  // SEQUENCE
  initial begin
    bit          err;
    logic [31:0] rdata;
    repeat (4) @(posedge clk_eth);
    rst_eth  = 1'b0;
    rst_proc = 1'b0;
    rst_out  = 1'b0;
    wait_ready(XBAR_STATUS);
    wait_ready(SELECT_STATUS);
    wait_ready(OUTPUT_SENT);

    // a switch and a set applied before the resets, and a map entry that must come back after each
    access_now(1'b1, XBAR_MAP1 + 16'd5, 32'd17, err, rdata);
    access_now(1'b1, XBAR_SWITCH, 32'h0000_0200, err, rdata);
    repeat (60) @(posedge clk_proc);
    access_now(1'b1, SELECT_T_HIGH, 32'd321, err, rdata);
    access_now(1'b1, SELECT_APPLY, '0, err, rdata);
    applied_t_high = E_W'(321);
    if (switch_count == 0 || settings_count == 0 || map[1][5] != 5'd17) begin
      $display("ERROR: the settings before the resets did not land");
      errors++;
    end

    for (int edge_index = -1; edge_index <= 6; edge_index++) begin
      xbar_status_case(edge_index);
      checks++;
      if (map[1][5] != 5'd17) begin
        $display("ERROR: map 1 entry 5 is %0d after the processing reset, 17 was written", map[1][5]);
        errors++;
      end
      select_status_case(edge_index);
      output_count_case(edge_index);
    end
    for (int edge_index = -1; edge_index <= 2; edge_index++) begin
      xbar_switch_case(edge_index);
      select_apply_case(edge_index);
    end
    for (int edge_index = -1; edge_index <= 1; edge_index++)
      handover_out_case(edge_index);
    if (!SAME_CLOCK) handover_proc_case();

    if (SAME_CLOCK) $display("reset edges, one-clock handover: %0d checks, %0d errors", checks, errors);
    else            $display("reset edges, buffered handover: %0d checks, %0d errors", checks, errors);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("ERROR: time-out");
    $display("%0d checks, %0d errors", checks, errors + 1);
    $finish;
  end

endmodule
