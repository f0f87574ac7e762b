// Crossbar and its register page: both maps, switches mid-run, crossing-number jumps and a reset.
`timescale 1ns/1ps
module tb_crossbar;
  import scp_pkg::*;

  parameter bit PROC80 = 1'b1;            // 0 for the 120 MHz reference structure
  parameter int OK_LAG = PROC80 ? 0 : 1;
  localparam int STAGES = 2;
  parameter int SLOTS  = PROC80 ? 2 : 3;
  parameter real PROC_HALF = PROC80 ? 6.25 : 4.1667;

  int checks = 0;
  int errors = 0;

  // CLOCKS AND RESETS
  logic clk_proc = 0, clk_eth = 0;
  logic rst_proc = 1, rst_eth = 1;

  always #(PROC_HALF) clk_proc = ~clk_proc;
  always #4.0         clk_eth  = ~clk_eth;

  // REGISTER BUS
  logic        reg_req = 0, reg_wr = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;

  `include "reg_tasks.svh"

  // DUT
  logic                            hv_valid = 0;
  logic [XNUM_W-1:0]               hv_xnum = 0;
  logic [CELLS-1:0][SAMPLE_W-1:0]  hv_lane;
  logic [GROUPS-1:0]               hv_ok;
  logic [1:0][CELLS-1:0][4:0]      map;
  logic                            switch_request, switch_pending;
  logic [XNUM_W-1:0]               switch_xnum, switch_effective_xnum;
  logic [7:0]                      switch_count;
  logic                            xb_valid, xb_map_sel;
  logic                            xb_valid_copies;
  logic [XNUM_W-1:0]               xb_xnum;
  logic [CELLS-1:0][SAMPLE_W-1:0]  xb_sample;
  logic [CELLS-1:0]                xb_ok;

  crossbar #(.OK_LAG(OK_LAG)) dut (.clk(clk_proc), .rst(rst_proc), .*);

  xbar_regs regs (
    .clk_eth, .rst_eth({2{rst_eth}}), .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .clk_proc, .rst_proc, .map, .switch_request, .switch_xnum, .switch_pending,
    .switch_effective_xnum, .switch_count);

  // STIMULUS
  function automatic logic [SAMPLE_W-1:0] lane_word(input int lane, input logic [31:0] n);
    return {5'(lane), n[8:0]};
  endfunction

  function automatic logic [GROUPS-1:0] ok_pattern(input logic [31:0] n);
    return 4'(n * 5 + 3);
  endfunction

  logic [31:0] next_xnum = 0;
  bit          running = 0;
  int          proc_cycle = 0;

  // A jump of the crossing number is made either at once or right after the crossing labelled
  // jump_after, as an external crossing reset does.
  bit          jump_armed = 0;
  logic [31:0] jump_after;
  logic [31:0] jump_to;

  // The lanes are valid only with hv_valid and the ok bits only in the cycle after it; both carry
  // a wrong pattern in every other cycle, so a stage that takes them in the wrong cycle is seen.
  logic [31:0] ok_xnum;

  always @(posedge clk_proc) begin
    proc_cycle <= proc_cycle + 1;
    hv_valid <= 1'b0;
    for (int l = 0; l < CELLS; l++) hv_lane[l] <= ~lane_word(l, next_xnum);
    hv_ok <= hv_valid ? ok_pattern(ok_xnum) : ~ok_pattern(ok_xnum);
    if (running && proc_cycle % SLOTS == 0) begin
      hv_valid <= 1'b1;
      hv_xnum  <= next_xnum;
      ok_xnum  <= next_xnum;
      for (int l = 0; l < CELLS; l++) hv_lane[l] <= lane_word(l, next_xnum);
      if (jump_armed && next_xnum == jump_after) begin
        next_xnum  <= jump_to;
        jump_armed <= 0;
      end else
        next_xnum <= next_xnum + 1;
    end
  end

  // REFERENCE
  // A switch request is taken in the cycle of switch_request. The crossing labelled target - 1
  // that arrives after that cycle decides, and the crossing after it is the first on the new map.
  // The expected map of every crossing is queued as it enters and compared as it leaves.
  logic [1:0][CELLS-1:0][4:0] ref_map;
  int          ref_sel = 0;
  logic [31:0] ref_target;
  bit          ref_pending = 0;
  bit          ref_decided = 0;
  bit          checking = 0;
  int          crossings_checked = 0;
  logic [32:0] expected_queue[$];
  int          request_with_decider = 0;   // the deciding crossing enters with the request
  int          decider_after_request = 0;  // and in the cycle after it
  bit          request_last = 0;
  int          entry_cycle[$];

  always @(posedge clk_proc) begin
    if (rst_proc) begin
      ref_sel     = 0;
      ref_pending = 0;
      ref_decided = 0;
      expected_queue.delete();
      entry_cycle.delete();
    end else begin
      if (hv_valid && request_last && ref_pending && hv_xnum == ref_target - 1)
        decider_after_request++;
      if (hv_valid) begin
        if (ref_decided) begin
          ref_sel     = 1 - ref_sel;
          ref_decided = 0;
          ref_pending = 0;
        end
        expected_queue.push_back({1'(ref_sel), hv_xnum});
        entry_cycle.push_back(proc_cycle);
        if (ref_pending && hv_xnum == ref_target - 1)
          ref_decided = 1;
      end
      if (switch_request) begin
        ref_pending = 1;
        ref_target  = switch_xnum;
        if (hv_valid && hv_xnum == switch_xnum - 1) request_with_decider++;
      end
      request_last = switch_request;
    end
  end

  // xb_ok is checked OK_LAG cycles after xb_valid against the sources kept here.
  logic [CELLS-1:0] ok_expected;
  logic [31:0]      ok_label;
  bit               ok_due = 0;

  task automatic check_ok();
    for (int s = 0; s < CELLS; s++)
      if (xb_ok[s] !== ok_expected[s]) begin
        $display("ERROR: crossing %0d cell %0d ok %0d, expected %0d", ok_label, s, xb_ok[s], ok_expected[s]);
        errors++;
      end
  endtask

  always @(posedge clk_proc) begin
    if (ok_due) check_ok();
    ok_due = 0;
    if (xb_valid && !rst_proc) begin
      logic [32:0] expected;
      int entered = 0;
      int m;
      if (expected_queue.size() == 0) begin
        $display("ERROR: crossing %0d leaves without entering", xb_xnum);
        errors++;
        expected = {1'b0, xb_xnum};
      end else begin
        expected = expected_queue.pop_front();
        entered  = entry_cycle.pop_front();
      end
      m = int'(expected[32]);
      if (checking) begin
        checks++;
        crossings_checked++;
        if (proc_cycle - entered != STAGES) begin
          $display("ERROR: crossing %0d left %0d cycles after it entered, expected %0d", xb_xnum, proc_cycle - entered, STAGES);
          errors++;
        end
        if (xb_xnum !== expected[31:0]) begin
          $display("ERROR: crossing %0d out of order, expected %0d", xb_xnum, expected[31:0]);
          errors++;
        end
        if (xb_map_sel !== 1'(m)) begin
          $display("ERROR: crossing %0d map %0d, expected %0d", xb_xnum, xb_map_sel, m);
          errors++;
        end
        for (int s = 0; s < CELLS; s++) begin
          int src;
          src = ref_map[m][s];
          ok_expected[s] = ok_pattern(xb_xnum)[src / 8];
          if (xb_sample[s] !== lane_word(src, xb_xnum)) begin
            $display("ERROR: crossing %0d cell %0d sample %h, expected %h (map %0d lane %0d)",
                     xb_xnum, s, xb_sample[s], lane_word(src, xb_xnum), m, src);
            errors++;
          end
        end
        ok_label = xb_xnum;
        if (OK_LAG == 0) check_ok();
        else             ok_due = 1;
      end
      if (errors > 2000) $fatal(1, "tb_crossbar stopped after %0d errors", errors);
    end
  end

  // SEQUENCE TASKS
  task automatic program_map(input int m, input int multiplier, input int offset);
    for (int s = 0; s < CELLS; s++) begin
      logic [4:0] lane;
      lane = 5'((s * multiplier + offset) % CELLS);
      reg_write(16'h2100 + 16'(32 * m + s), 32'(lane), 1'b0);
      ref_map[m][s] = lane;
    end
  endtask

  logic [31:0] target;

  task automatic schedule_switch(input logic [31:0] label);
    target = label;
    reg_write(16'h2001, label, 1'b0);
  endtask

  task automatic jump_now(input logic [31:0] label);
    @(posedge clk_proc);
    next_xnum <= label;
  endtask

  // The switch must still be pending after the given number of crossings.
  task automatic expect_pending(input int crossings, input int count_before);
    logic [31:0] status;
    repeat (crossings * SLOTS) @(posedge clk_proc);
    reg_read(16'h2000, status, 1'b0);
    checks++;
    if (!status[0] || status[15:8] != 8'(count_before)) begin
      $display("ERROR: status %h, expected a pending switch after %0d switches", status, count_before);
      errors++;
    end
  endtask

  // Reads status until the switch has taken effect; every snapshot must be self-consistent.
  task automatic watch_switch(input int count_before, input int map_before, input logic [31:0] target);
    logic [31:0] status, effective;
    int polls = 0;
    do begin
      reg_read(16'h2000, status, 1'b0);
      polls++;
      checks++;
      if (status[0]) begin
        if (status[15:8] != 8'(count_before) || status[1] != 1'(map_before)) begin
          $display("ERROR: status %h while pending, expected count %0d map %0d", status, count_before, map_before);
          errors++;
        end
      end else if (status[15:8] != 8'(count_before + 1) || status[1] != 1'(1 - map_before)) begin
        $display("ERROR: status %h after switch, expected count %0d map %0d", status, count_before + 1, 1 - map_before);
        errors++;
      end
    end while (status[0] && polls < 2000);
    reg_read(16'h2002, effective, 1'b0);
    checks++;
    if (effective != target) begin
      $display("ERROR: effective crossing %0d, expected %0d", effective, target);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    for (int m = 0; m < 2; m++)
      for (int s = 0; s < CELLS; s++) ref_map[m][s] = 5'(s);

    repeat (5) @(posedge clk_eth);
    rst_eth = 0;
    repeat (3) @(posedge clk_proc);
    rst_proc = 0;
    running = 1;
    wait_ready(16'h2000);
    checking = 1;

    // map 1 while map 0 runs, and refused writes
    program_map(1, 7, 3);
    reg_write(16'h2100, 32'd5, 1'b1);            // map 0 is active
    reg_write(16'h2120, 32'd32, 1'b1);           // value wider than 5 bits
    reg_write(16'h2003, 32'd0, 1'b1);            // unmapped
    reg_write(16'h2002, 32'd0, 1'b1);            // read only
    // Every entry of map 1 reads back, which takes each of the eight parts of the read mux.
    for (int s = 0; s < CELLS; s++) begin
      reg_read(16'h2120 + 16'(s), value, 1'b0);
      checks++;
      if (value != 32'((s * 7 + 3) % 32)) begin
        $display("ERROR: map 1 cell %0d reads %0d", s, value);
        errors++;
      end
    end
    repeat (30) @(posedge clk_proc);

    // switch to map 1, a second request while pending is refused
    schedule_switch(next_xnum + 40);
    reg_write(16'h2001, next_xnum + 80, 1'b1);
    reg_write(16'h2121, 32'd1, 1'b1);            // any map write while pending
    watch_switch(0, 0, target);
    repeat (20) @(posedge clk_proc);

    // map 0 reprogrammed and switched back
    program_map(0, 13, 9);
    reg_write(16'h2121, 32'd1, 1'b1);            // map 1 is now active
    schedule_switch(next_xnum + 25);
    watch_switch(1, 1, target);
    repeat (20) @(posedge clk_proc);

    // external crossing reset: the handover reader's labels restart one below zero
    program_map(1, 3, 1);
    schedule_switch(32'd0);
    repeat (10 * SLOTS) @(posedge clk_proc);
    jump_now(32'hFFFF_FFFF);
    watch_switch(2, 0, 32'd0);
    repeat (20) @(posedge clk_proc);

    // a jump onto the target skips its deciding crossing, so the switch waits for target - 1
    program_map(0, 5, 2);
    schedule_switch(32'h100);
    repeat (10 * SLOTS) @(posedge clk_proc);
    jump_now(32'h100);
    expect_pending(30, 3);
    jump_now(32'hF0);
    watch_switch(3, 1, 32'h100);
    repeat (20) @(posedge clk_proc);

    // a target whose deciding crossing has passed waits until the label comes round again
    program_map(1, 9, 4);
    schedule_switch(next_xnum - 1);
    expect_pending(40, 4);
    jump_now(target - 6);
    watch_switch(4, 0, target);
    repeat (20) @(posedge clk_proc);

    // a jump right after the deciding crossing: the first crossing after the jump switches
    program_map(0, 11, 6);
    schedule_switch(next_xnum + 60);
    jump_after = target - 1;
    jump_to    = 32'h7000_0000;
    jump_armed = 1;
    watch_switch(5, 1, 32'h7000_0000);
    repeat (30) @(posedge clk_proc);

    // requests that land around their deciding crossing, at every phase of the two clocks
    for (int k = 0; k < 36; k++) begin
      logic [31:0] status;
      int count_before;
      count_before = 6 + k;
      repeat (k % 12) @(posedge clk_eth);
      schedule_switch(next_xnum + 1 + k / 12);
      repeat (10 * SLOTS) @(posedge clk_proc);
      reg_read(16'h2000, status, 1'b0);
      if (status[0])
        jump_now(target - 6);
      watch_switch(count_before, count_before % 2, target);
    end
    if (request_with_decider == 0 || decider_after_request == 0) begin
      $display("ERROR: the request met its deciding crossing %0d times in its cycle and %0d times in the next",
               request_with_decider, decider_after_request);
      errors++;
    end
    repeat (20) @(posedge clk_proc);

    // processing reset: maps come back from the shadow, map 0 active
    checking = 0;
    @(posedge clk_proc);
    rst_proc = 1;
    repeat (10) @(posedge clk_proc);
    reg_read(16'h2000, value, 1'b1);             // domain in reset
    rst_proc = 0;
    wait_ready(16'h2000);
    reg_read(16'h2000, value, 1'b0);
    checks++;
    if (value[15:0] != 16'h0000) begin
      $display("ERROR: status after reset %h", value);
      errors++;
    end
    repeat (10 * SLOTS) @(posedge clk_proc);
    checking = 1;
    repeat (40 * SLOTS) @(posedge clk_proc);

    if (crossings_checked < 200) begin
      $display("ERROR: only %0d crossings checked", crossings_checked);
      errors++;
    end
    $display("tb_crossbar OK_LAG=%0d: %0d checks, %0d errors, %0d crossings, deciding crossing with the request %0d, after it %0d",
             OK_LAG, checks, errors, crossings_checked, request_with_decider, decider_after_request);
    if (errors != 0) $fatal(1, "tb_crossbar failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_crossbar timed out");
  end

endmodule
