// Supervisor testbench: loss and return of the frame clocks, with and without a group that cannot align.
`timescale 1ns / 1ps
module tb_supervisor;

  // CLOCKS
  logic clk_eth = 0;
  logic clk_word_l = 0, clk_word_r = 0, clk_xing = 0;
  bit   left_running = 1, right_running = 1;

  always #4 clk_eth = ~clk_eth;
  always #12.5 if (left_running) clk_xing = ~clk_xing;

  // DEVICE UNDER TEST
  logic        rst_eth = 1;
  logic        lock_ul = 0, lock_ur = 0, lock_ll = 0;
  logic [3:0]  group_aligned = 0, group_ok = 0;
  logic [1:0]  edge_stop, divider_reset, hold_word, side_up, path_state;
  logic        out_fallback, out_mux_mode, hold_path, path_up;

  always #6.25 if (left_running && !divider_reset[0] && !edge_stop[0]) clk_word_l = ~clk_word_l;
  always #6.25 if (right_running && !divider_reset[1] && !edge_stop[1]) clk_word_r = ~clk_word_r;
  logic [3:0]  arm_group;
  logic [15:0] loss_count, recovery_count, retry_count;
  logic [19:0] recovery_cycles;
  logic [15:0] freq_l, freq_r, freq_x;
  logic        good_l, good_r, good_x;

  freq_meter #(.WINDOW(256), .EXPECTED(41), .TOLERANCE(3)) meter_l (.clk_watch(clk_word_l), .clk_eth, .rst_eth, .count(freq_l), .good(good_l));
  freq_meter #(.WINDOW(256), .EXPECTED(41), .TOLERANCE(3)) meter_r (.clk_watch(clk_word_r), .clk_eth, .rst_eth, .count(freq_r), .good(good_r));
  freq_meter #(.WINDOW(256), .EXPECTED(20), .TOLERANCE(3)) meter_x (.clk_watch(clk_xing), .clk_eth, .rst_eth, .count(freq_x), .good(good_x));

  supervisor dut (
    .clk_eth, .rst_eth, .lock_ul, .lock_ur, .lock_ll, .word_good_l(good_l), .word_good_r(good_r), .xing_good(good_x),
    .group_aligned, .group_ok, .force_fallback(1'b0), .restart_request(1'b0),
    .edge_stop, .divider_reset, .out_fallback, .out_mux_mode, .hold_word, .hold_path, .arm_group, .path_up,
    .side_up, .path_state, .loss_count, .recovery_count, .retry_count, .recovery_cycles
  );

  // RECEIVE GROUP MODEL
  // A group aligns 20 us after its side's word domain is released and reports good crossings
  // once armed. A group with a stuck lane never aligns, and after a bad divider phase no group
  // of the side aligns until the next release.
  localparam realtime ALIGN_TIME = 20us;
  logic [3:0] stuck = 0;
  int         bad_phase [2] = '{0, 0};     // releases of the side with a bad divider phase
  logic [3:0] group_broken = 4'h0;          // never aligns, as with every group held unaligned

  for (genvar side = 0; side < 2; side++) begin : g_side
    always @(hold_word[side]) begin
      if (hold_word[side]) group_aligned[2 * side +: 2] = 2'b00;
      else if (bad_phase[side] > 0) bad_phase[side]--;
      else begin
        #(ALIGN_TIME);
        if (!hold_word[side]) group_aligned[2 * side +: 2] = ~(stuck[2 * side +: 2] | group_broken[2 * side +: 2]);
      end
    end
  end
  always @(stuck) group_aligned = group_aligned & ~stuck;
  always @(posedge clk_eth) group_ok <= arm_group & group_aligned;

  // CHECKS
  int errors = 0;
  int retries, losses;
  realtime lock_back, clock_back;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  // LEFT OUTAGE
  // Frame clock 0 stops, the left locks drop 2 us later, and the locks return 50 us after the clock.
  task automatic left_outage(input realtime stop_time, input int group);
    left_running = 0;
    #2us lock_ul = 0; lock_ll = 0;
    #(stop_time - 2us) left_running = 1;
    clock_back = $realtime;
    #50us lock_ul = 1; lock_ll = 1;
    while (!path_up && $realtime - clock_back < 200us) #8ns;
    $display("left return, group %0d stuck: path up %0.1f us after the clock return", group,
             ($realtime - clock_back) / 1us);
    check(path_up && $realtime - clock_back <= 100us,
          $sformatf("path not up within 100 us from the clock return with group %0d stuck", group));
  endtask

  // The divider must never leave reset while its edge clock runs.
  always @(negedge divider_reset[0]) check(edge_stop[0], "left divider released with the edge clock running");
  always @(negedge divider_reset[1]) check(edge_stop[1], "right divider released with the edge clock running");

  // The dividers start unknown, as every flip-flop does in the four-state run, and only the
  // Ethernet reset may define them.
  initial begin
    force meter_l.quarter = 2'bxx;
    force meter_r.quarter = 2'bxx;
    force meter_x.quarter = 2'bxx;
    #1;
    release meter_l.quarter;
    release meter_r.quarter;
    release meter_x.quarter;
  end

  // BOTH SIDES AT ONCE
  // Run alone with +both_sides. Every frame clock stops in one crossing, so both sides go down from
  // up together, and then both return with every group held unaligned, so their alignment
  // time-outs fall in the same cycles. LOSS_COUNT must count both sides and RETRY_COUNT every
  // time-out, each side's restart being seen as a new divider reset.
  bit          counting = 0;
  realtime     side_down_at [2] = '{0, 0};
  realtime     restart_left [$], restart_right [$];

  always @(negedge side_up[0]) side_down_at[0] = $realtime;
  always @(negedge side_up[1]) side_down_at[1] = $realtime;
  always @(posedge divider_reset[0]) if (counting) restart_left.push_back($realtime);
  always @(posedge divider_reset[1]) if (counting) restart_right.push_back($realtime);

  task automatic both_sides();
    logic [15:0] loss_before, retry_before;
    int          coinciding;
    #100 rst_eth = 0;
    #50us lock_ul = 1; lock_ur = 1; lock_ll = 1;
    wait (path_up);
    #10us check(side_up == 2'b11, "both sides not up before the stop");
    loss_before  = loss_count;
    retry_before = retry_count;

    // every frame clock stops
    left_running = 0;
    right_running = 0;
    #2us lock_ul = 0; lock_ur = 0; lock_ll = 0;
    #20us;
    $display("both sides stopped: left down at %0.3f us, right at %0.3f us, LOSS_COUNT %0d before, %0d after",
             side_down_at[0] / 1us, side_down_at[1] / 1us, loss_before, loss_count);
    check(side_up == 2'b00, "a side still up after the stop");
    check(loss_count == loss_before + 2, $sformatf("LOSS_COUNT went up by %0d, 2 expected", loss_count - loss_before));

    // both return together and time out together
    group_broken = 4'hF;
    #100us left_running = 1; right_running = 1;
    counting = 1;
    #50us lock_ul = 1; lock_ur = 1; lock_ll = 1;
    #180us counting = 0;
    coinciding = 0;
    for (int i = 0; i < restart_left.size() && i < restart_right.size(); i++)
      if (restart_left[i] == restart_right[i]) coinciding++;
    $display("time-outs after the return: %0d left, %0d right, %0d in the same cycle, RETRY_COUNT %0d before, %0d after",
             restart_left.size(), restart_right.size(), coinciding, retry_before, retry_count);
    check(restart_left.size() >= 2 && restart_right.size() >= 2, "fewer than two time-outs of a side");
    check(coinciding >= 1, "no two time-outs in the same cycle");
    check(retry_count == retry_before + restart_left.size() + restart_right.size(),
          $sformatf("RETRY_COUNT went up by %0d, %0d time-outs seen", retry_count - retry_before,
                    restart_left.size() + restart_right.size()));

    // the groups align again and the path comes back
    group_broken = 4'h0;
    fork
      wait (path_up);
      #200us;
    join_any
    disable fork;
    check(path_up, "path not up once the groups could align");
    check(loss_count == loss_before + 2, $sformatf("LOSS_COUNT went up by %0d in all, 2 expected", loss_count - loss_before));
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  endtask

  initial begin
    if ($test$plusargs("both_sides")) both_sides();
    #100 rst_eth = 0;

    // power-up: references present, PLLs lock after 50 us
    #50us lock_ul = 1; lock_ur = 1; lock_ll = 1;
    lock_back = $realtime;
    wait (path_up);
    $display("first start: path up %0.1f us after lock", ($realtime - lock_back) / 1us);
    check(!out_fallback, "output still on the fallback after start");

    // frame clock 0 stops for 1 ms
    #10us left_running = 0;
    #2us lock_ul = 0; lock_ll = 0;
    #1us check(out_fallback && hold_path && !path_up, "path not held, or output not on the fallback, 3 us into the loss");
    check(side_up[1], "right side went down with the left");
    #1ms left_running = 1;
    #50us lock_ul = 1; lock_ll = 1;
    lock_back = $realtime;
    wait (path_up);
    $display("left return: path up %0.1f us after relock, %0.1f us after the clock return",
             ($realtime - lock_back) / 1us, ($realtime - lock_back + 50us) / 1us);
    check($realtime - lock_back + 50us <= 100us, "recovery beyond 100 us from the clock return");
    check(recovery_cycles * 8ns <= $realtime - lock_back, "RECOVERY_CYCLES larger than the measured time");

    // the right side alone stops for 100 us
    #10us right_running = 0;
    #2us lock_ur = 0;
    #1us check(path_up && !out_fallback, "path went down with the right side");
    check(arm_group[3:2] == 2'b00 && arm_group[1:0] == 2'b11, "arming of the groups wrong with the right side down");
    #100us right_running = 1;
    #50us lock_ur = 1;
    wait (side_up[1]);
    #1us check(arm_group == 4'hF, "right groups not re-armed");

    check(loss_count == 2, $sformatf("loss count %0d, 2 expected", loss_count));
    check(recovery_count == 2, $sformatf("recovery count %0d, 2 expected", recovery_count));

    // group 1 stuck, then frame clocks 0 and 1 stop for 700 crossings
    #10us stuck = 4'b0010;
    retries = retry_count;
    #12.5us left_outage(17.5us, 1);
    check(side_up[0] && arm_group[0], "left side not up on group 0 alone");
    check(retry_count == retries, $sformatf("%0d retries with group 1 stuck", retry_count - retries));

    // group 3 stuck, then the right side stops
    #10us stuck = 4'b1000;
    retries = retry_count;
    #10us right_running = 0;
    #2us lock_ur = 0;
    #100us right_running = 1;
    clock_back = $realtime;
    #50us lock_ur = 1;
    while (!side_up[1] && $realtime - clock_back < 200us) #8ns;
    $display("right return, group 3 stuck: side up %0.1f us after the clock return", ($realtime - clock_back) / 1us);
    check(side_up[1] && $realtime - clock_back <= 100us, "right side not up within 100 us from the clock return with group 3 stuck");
    #1us check(arm_group[2] && path_up, "group 2 not armed, or path down, with group 3 stuck");
    check(retry_count == retries, $sformatf("%0d retries with group 3 stuck", retry_count - retries));

    // group 0 stuck: the path runs on group 1, its clocks still from frame clock 0
    #10us stuck = 4'b0001;
    retries = retry_count;
    #10us left_outage(17.5us, 0);
    check(side_up[0] && arm_group[1], "left side not up on group 1 alone");
    check(retry_count == retries, $sformatf("%0d retries with group 0 stuck", retry_count - retries));

    // every frame clock stops in one cycle, and both sides come back on a bad divider phase
    #10us stuck = 4'b0000;
    losses = loss_count;
    retries = retry_count;
    bad_phase = '{1, 1};
    #10us left_running = 0; right_running = 0; lock_ul = 0; lock_ll = 0; lock_ur = 0;
    #1us check(loss_count == losses + 2, $sformatf("loss count rose by %0d for two sides, 2 expected", loss_count - losses));
    #50us left_running = 1; right_running = 1;
    #50us lock_ul = 1; lock_ll = 1; lock_ur = 1;
    lock_back = $realtime;
    while (!(path_up && side_up[1]) && $realtime - lock_back < 200us) #8ns;
    $display("return on a bad divider phase: path up %0.1f us after lock, %0d retries", ($realtime - lock_back) / 1us,
             retry_count - retries);
    check(path_up && side_up[1], "no start after a bad divider phase on both sides");
    check(retry_count == retries + 2, $sformatf("retry count rose by %0d for two time-outs, 2 expected", retry_count - retries));

    // power-up with group 1 stuck
    #10us rst_eth = 1; lock_ul = 0; lock_ur = 0; lock_ll = 0; stuck = 4'b0010;
    #100 rst_eth = 0;
    #50us lock_ul = 1; lock_ur = 1; lock_ll = 1;
    lock_back = $realtime;
    while (!(path_up && side_up[1]) && $realtime - lock_back < 150us) #8ns;
    $display("start, group 1 stuck: path up %0.1f us after lock", ($realtime - lock_back) / 1us);
    check(path_up && side_up[1] && $realtime - lock_back <= 50us, "no start within 100 us of the clock start with group 1 stuck");
    check(retry_count == 0, $sformatf("%0d retries at a start with group 1 stuck", retry_count));

    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

  initial begin
    #6ms;
    $display("FAIL: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
