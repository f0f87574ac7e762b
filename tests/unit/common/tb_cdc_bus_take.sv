// Handshake bus testbench for the split take.
`timescale 1ps / 1ps

module cdc_take_case #(
  parameter string  NAME        = "bus",
  parameter int     WIDTH       = 10,
  parameter int     TAKE_COPIES = 3,
  parameter int     LOAD_COPIES = 0,
  parameter bit     DATA_RESET  = 1'b1,
  parameter longint SRC_PERIOD  = 8000,
  parameter longint SRC_PHASE   = 1300,
  parameter longint DST_PERIOD  = 12503,
  parameter longint DST_PHASE   = 5100,
  parameter int     TRAFFIC     = 100      // words taken with each load pattern
) (
  output bit done,
  output int checks,
  output int errors
);

  localparam int     TAKE_SLICES = TAKE_COPIES > 0 ? TAKE_COPIES : 1;
  localparam longint SLOW_PERIOD = SRC_PERIOD > DST_PERIOD ? SRC_PERIOD : DST_PERIOD;
  localparam longint FAST_PERIOD = SRC_PERIOD < DST_PERIOD ? SRC_PERIOD : DST_PERIOD;
  localparam int     STUCK_LIMIT = 16 + 8 * int'(DST_PERIOD / SRC_PERIOD + 1);

  function automatic logic [WIDTH-1:0] reset_word();
    logic [WIDTH-1:0] word;
    for (int b = 0; b < WIDTH; b++) word[b] = b % 3 == 1;
    return word;
  endfunction

  localparam logic [WIDTH-1:0] RESET_VALUE = reset_word();

  function automatic int slice_of(input int b);
    return b * TAKE_SLICES / WIDTH;
  endfunction

  // CLOCKS
  logic clk_src = 1'b0;
  logic clk_dst = 1'b0;

  // Both clocks stop once the case is done, so that a wide bus does not run on beside the others.
  initial begin
    #(SRC_PHASE);
    while (!done) begin clk_src = 1'b1; #(SRC_PERIOD / 2); clk_src = 1'b0; #(SRC_PERIOD - SRC_PERIOD / 2); end
  end

  initial begin
    #(DST_PHASE);
    while (!done) begin clk_dst = 1'b1; #(DST_PERIOD / 2); clk_dst = 1'b0; #(DST_PERIOD - DST_PERIOD / 2); end
  end

  function automatic longint next_edge(input longint period, input longint phase, input longint after);
    if (after < phase) return phase;
    return phase + ((after - phase) / period + 1) * period;
  endfunction

  task automatic wait_until(input longint t);
    if (t > longint'($time)) #(t - longint'($time));
  endtask

  // A reset is asserted at least 5 ps away from every edge of both clocks, so that no sample
  // races it.
  function automatic bit near_edge(input longint t, input longint period, input longint phase);
    longint position;
    position = ((t - phase) % period + period) % period;
    return position < 5 || position > period - 5 || (position > period / 2 - 5 && position < period / 2 + 5);
  endfunction

  function automatic longint clear_of_edges(input longint t);
    while (near_edge(t, SRC_PERIOD, SRC_PHASE) || near_edge(t, DST_PERIOD, DST_PHASE)) t += 7;
    return t;
  endfunction

  // DEVICE UNDER TEST
  logic             rst_src = 1'b1;
  logic             rst_dst = 1'b1;
  logic [WIDTH-1:0] data_src = '0;
  logic             load_src = 1'b0;
  logic             busy_src;
  logic [WIDTH-1:0] data_dst;
  logic             update_dst;

  cdc_bus #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .LOAD_COPIES(LOAD_COPIES), .TAKE_COPIES(TAKE_COPIES),
            .DATA_RESET(DATA_RESET))
    dut (.*);

  // ERRORS
  int    shown = 0;
  string step = "start";

  task automatic fail(input string message);
    errors++;
    if (shown < 12) $display("ERROR: %s, %s, at %0t ps: %s", NAME, step, $time, message);
    if (shown == 12) $display("ERROR: %s: further errors not shown", NAME);
    shown++;
  endtask

  // SOURCE STIMULUS
  // Inputs change on the falling edge. The first bit of every take slice is inverted in every cycle
  // and the rest are random, so a slice loaded from any other cycle than the take never matches.
  localparam int LOAD_OFF    = 0;
  localparam int LOAD_HELD   = 1;
  localparam int LOAD_RANDOM = 2;
  localparam int LOAD_BURST  = 3;

  int mode = LOAD_OFF;
  int burst_left = 0;
  int gap_left = 0;

  function automatic logic [WIDTH-1:0] slice_starts();
    logic [WIDTH-1:0] starts;
    for (int b = 0; b < WIDTH; b++) starts[b] = b == 0 || slice_of(b) != slice_of(b - 1);
    return starts;
  endfunction

  localparam logic [WIDTH-1:0] SLICE_STARTS = slice_starts();

  function automatic logic [WIDTH-1:0] next_word(input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] fresh;
    fresh = '0;
    for (int b = 0; b < WIDTH; b += 32) fresh = (fresh << 32) | WIDTH'($urandom());
    return (fresh & ~SLICE_STARTS) | (~word & SLICE_STARTS);
  endfunction

  always @(negedge clk_src) begin
    data_src <= next_word(data_src);
    case (mode)
      LOAD_HELD:   load_src <= 1'b1;
      LOAD_RANDOM: load_src <= 1'($urandom_range(1, 0));
      LOAD_BURST: begin
        if (burst_left == 0 && gap_left == 0) begin
          burst_left = $urandom_range(3, 1);
          gap_left   = $urandom_range(6, 0);
        end
        if (burst_left > 0) begin
          load_src <= 1'b1;
          burst_left--;
        end else begin
          load_src <= 1'b0;
          gap_left--;
        end
      end
      default:     load_src <= 1'b0;
    endcase
  end

  // SCOREBOARD
  // Every word taken waits here until it arrives. A reset of either side makes the words in flight
  // optional, and so are the words taken at the first two source edges of a destination reset,
  // because the acknowledge of the old toggle can still end those transfers. Until the case has
  // settled, a destination reset may reload the last word delivered, and a source reset may
  // deliver its reset value, as the bus without the split take does.
  logic [WIDTH-1:0] expected [$];
  bit               required [$];
  longint           taken_at [$];
  logic [WIDTH-1:0] last_delivered;
  logic [WIDTH-1:0] last_data;
  logic [WIDTH-1:0] last_taken;
  longint           last_take = 0;
  longint           early_take = -1;     // word already reported for an early busy_src fall
  bit               started = 1'b0;
  bit               window_source = 1'b0;
  bit               window_destination = 1'b0;
  bit               took_last_edge = 1'b0;
  int               edges_since_dst_reset = 1000;
  int               stuck_cycles = 0;
  int               takes = 0;
  int               delivered = 0;
  int               dropped = 0;
  int               reloads = 0;
  int               strays = 0;

  function automatic longint first_required_take();
    for (int i = 0; i < required.size(); i++)
      if (required[i]) return taken_at[i];
    return -1;
  endfunction

  function automatic logic [TAKE_SLICES-1:0] slices_apart(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [TAKE_SLICES-1:0] mask;
    mask = '0;
    for (int i = 0; i < WIDTH; i++)
      if (a[i] !== b[i]) mask[slice_of(i)] = 1'b1;
    return mask;
  endfunction

  task automatic make_optional();
    for (int i = 0; i < required.size(); i++) required[i] = 1'b0;
  endtask

  // A narrow word can repeat, so an update that equals the first required word is taken as that
  // word even where an optional one before it is equal too.
  task automatic check_update(input logic [WIDTH-1:0] word);
    int first_required;
    int found;
    first_required = 0;
    while (first_required < expected.size() && !required[first_required]) first_required++;
    found = -1;
    if (first_required < expected.size() && expected[first_required] === word) found = first_required;
    for (int i = 0; i < first_required && found < 0; i++)
      if (expected[i] === word) found = i;

    if (found < 0 && !(window_destination && word === last_delivered) && !(window_source && word === RESET_VALUE)) begin
      for (int i = first_required + 1; i < expected.size() && found < 0; i++)
        if (expected[i] === word) found = i;
      if (found >= 0)
        fail($sformatf("update carries the word taken at %0t ps, and the required word taken at %0t ps %s",
                       taken_at[found], taken_at[first_required], "before it was skipped"));
    end

    if (found >= 0) begin
      dropped += found;
      for (int i = 0; i <= found; i++) begin
        expected.delete(0);
        required.delete(0);
        taken_at.delete(0);
      end
      last_delivered = word;
      delivered++;
    end else if (window_destination && word === last_delivered) begin
      reloads++;
    end else if (window_source && word === RESET_VALUE) begin
      strays++;
    end else if (expected.size() > 0) begin
      fail($sformatf("update 0x%h is not the word taken at %0t ps (0x%h), take slices apart %b, %s %b", word,
                     taken_at[0], expected[0], slices_apart(word, expected[0]), "from the last word delivered",
                     slices_apart(word, last_delivered)));
    end else begin
      fail($sformatf("update 0x%h with no word taken, take slices apart from the last word delivered %b", word,
                     slices_apart(word, last_delivered)));
    end
  endtask

  // Lost words are counted here, and a required one is an error.
  task automatic settle(input string label);
    for (int i = 0; i < required.size(); i++)
      if (required[i]) fail($sformatf("%s: the word taken at %0t ps never arrived", label, taken_at[i]));
    dropped += expected.size();
    expected.delete();
    required.delete();
    taken_at.delete();
    window_source      = 1'b0;
    window_destination = 1'b0;
    checks++;
  endtask

  // SOURCE MONITOR
  always @(posedge clk_src) begin
    if (edges_since_dst_reset < 1000) edges_since_dst_reset++;
    if (started && dut.take_slice !== {TAKE_SLICES{dut.take_slice[0]}})
      fail($sformatf("take copies differ (%b)", dut.take_slice));

    if (rst_src || !started) begin
      took_last_edge = 1'b0;
      stuck_cycles   = 0;
    end else begin
      if (busy_src !== 1'b0 && busy_src !== 1'b1)
        fail("busy_src unknown");
      if (took_last_edge && busy_src !== 1'b1)
        fail("busy_src low in the cycle after a take");
      if (busy_src === 1'b0 && first_required_take() >= 0 && first_required_take() != early_take) begin
        early_take = first_required_take();
        fail($sformatf("busy_src low before the word taken at %0t ps arrived", early_take));
      end

      took_last_edge = 1'b0;
      if (load_src && busy_src === 1'b0) begin
        took_last_edge = edges_since_dst_reset > 2;
        expected.push_back(data_src);
        required.push_back(edges_since_dst_reset > 2);
        taken_at.push_back($time);
        last_take  = $time;
        last_taken = data_src;
        takes++;
      end

      stuck_cycles = load_src && busy_src && !rst_dst ? stuck_cycles + 1 : 0;
      if (stuck_cycles == STUCK_LIMIT) fail($sformatf("load_src held for %0d cycles and no word taken", STUCK_LIMIT));
    end
  end

  always @(posedge rst_src)
    if (started) begin
      window_source = 1'b1;
      make_optional();
    end

  always @(posedge rst_dst)
    if (started) begin
      window_destination    = 1'b1;
      edges_since_dst_reset = 0;
      make_optional();
    end

  // DESTINATION MONITOR
  // Sampled just after the edge, so that an update is seen at the edge that loads it.
  always @(posedge clk_dst) begin
    #1;
    if (started) begin
      if (rst_dst) begin
        if (update_dst !== 1'b0) fail("update_dst while the destination is in reset");
        if (DATA_RESET && data_dst !== RESET_VALUE) fail($sformatf("data_dst 0x%h in reset", data_dst));
      end else if (update_dst === 1'b1) begin
        check_update(data_dst);
      end else if (update_dst !== 1'b0) begin
        fail("update_dst unknown");
      end else if (data_dst !== last_data) begin
        fail($sformatf("data_dst changed from 0x%h to 0x%h without an update", last_data, data_dst));
      end
    end
    last_data = data_dst;
  end

  // SEQUENCES
  task automatic quiet();
    int calm;
    calm = 0;
    mode = LOAD_OFF;
    for (int cycle = 0; calm < 4; cycle++) begin
      @(posedge clk_src);
      calm = busy_src === 1'b0 ? calm + 1 : 0;
      if (cycle == 4 * STUCK_LIMIT) begin
        fail("busy_src never falls");
        break;
      end
    end
    repeat (4) @(posedge clk_dst);
  endtask

  // load_src stays high until `count` more words have been taken.
  task automatic take_words(input int count);
    int target;
    target = takes + count;
    mode   = LOAD_HELD;
    for (int cycle = 0; takes < target; cycle++) begin
      @(posedge clk_src);
      #1;
      if (cycle == count * STUCK_LIMIT + 64) begin
        fail($sformatf("%0d of %0d words taken", count - (target - takes), count));
        break;
      end
    end
    mode = LOAD_OFF;
  endtask

  task automatic traffic(input int pattern, input string label);
    int target;
    target = takes + TRAFFIC;
    mode   = pattern;
    step   = label;
    for (int cycle = 0; takes < target; cycle++) begin
      @(posedge clk_src);
      #1;
      if (cycle == TRAFFIC * STUCK_LIMIT) begin
        fail($sformatf("%s: %0d of %0d words taken", label, TRAFFIC - (target - takes), TRAFFIC));
        break;
      end
    end
    quiet();
    settle(label);
    if (data_dst !== last_delivered)
      fail($sformatf("%s: data_dst 0x%h, last word 0x%h", label, data_dst, last_delivered));
  endtask

  task automatic set_parity(input bit parity);
    if (dut.req_toggle !== parity) begin
      take_words(1);
      quiet();
    end
  endtask

  task automatic reset_pulse(input bit source_side, input longint when);
    wait_until(when);
    if (source_side) rst_src = 1'b1;
    else             rst_dst = 1'b1;
    wait_until(when + 8 * SLOW_PERIOD);
    if (source_side) begin @(posedge clk_src); #2; rst_src = 1'b0; end
    else             begin @(posedge clk_dst); #2; rst_dst = 1'b0; end
  endtask

  // After a reset the bus must take and deliver three words with load_src held, then random
  // loads, and end holding the last word taken.
  task automatic recover(input string label);
    take_words(3);
    mode = LOAD_RANDOM;
    repeat (24) @(posedge clk_src);
    quiet();
    if (data_dst !== last_taken || last_delivered !== last_taken)
      fail($sformatf("%s: data_dst 0x%h after the recovery, last word taken 0x%h", label, data_dst, last_taken));
    settle(label);
  endtask

  // RESET AROUND A TAKE
  // The take lands on `take_edge` with load_src held from then on. The reset is asserted `offset`
  // after that edge, from two source cycles before it to two after the first transfer would have
  // ended.
  task automatic reset_around_take(input bit source_side, input bit parity, input longint offset);
    longint take_edge;
    string  label;
    quiet();
    set_parity(parity);
    take_edge = next_edge(SRC_PERIOD, SRC_PHASE, longint'($time) + 4 * SRC_PERIOD);
    if (source_side) label = $sformatf("source reset %0d ps after the take, toggle %0d", offset, parity);
    else             label = $sformatf("destination reset %0d ps after the take, toggle %0d", offset, parity);
    step  = label;
    fork
      begin
        wait_until(take_edge - SRC_PERIOD + 1);
        mode = LOAD_HELD;
      end
      reset_pulse(source_side, clear_of_edges(take_edge + offset));
    join
    recover(label);
  endtask

  // DESTINATION RELEASE AROUND A TAKE
  // The destination leaves reset at the edge `edge_index` destination cycles from the first one
  // after the take.
  task automatic release_around_take(input bit parity, input int edge_index);
    longint take_edge;
    longint release_edge;
    string  label;
    quiet();
    set_parity(parity);
    wait_until(clear_of_edges(longint'($time) + DST_PERIOD / 2));
    rst_dst   = 1'b1;
    take_edge = next_edge(SRC_PERIOD, SRC_PHASE, longint'($time) + 12 * SLOW_PERIOD);
    release_edge = next_edge(DST_PERIOD, DST_PHASE, take_edge) + edge_index * DST_PERIOD;
    label = $sformatf("destination release at edge %0d of the take, toggle %0d", edge_index, parity);
    step  = label;
    fork
      begin
        wait_until(take_edge - SRC_PERIOD + 1);
        mode = LOAD_HELD;
      end
      begin
        wait_until(release_edge + 2);
        rst_dst = 1'b0;
      end
    join
    recover(label);
  endtask

  initial begin
    longint span;
    int     cases;
    cases = 0;
    last_delivered = RESET_VALUE;

    repeat (4) @(posedge clk_src);
    #2 rst_src = 1'b0;
    @(posedge clk_dst);
    #2 rst_dst = 1'b0;
    repeat (4) @(posedge clk_src);
    started = 1'b1;

    // LOAD PATTERNS
    traffic(LOAD_HELD, "load held");
    traffic(LOAD_RANDOM, "random loads");
    traffic(LOAD_BURST, "load bursts");

    // TRANSFER SPAN
    quiet();
    take_words(1);
    while (busy_src !== 1'b0) @(posedge clk_src);
    span = longint'($time) - last_take;
    quiet();
    settle("single word");

    // RESET SWEEPS
    for (int side = 0; side < 2; side++)
      for (int parity = 0; parity < 2; parity++)
        for (longint offset = -2 * SRC_PERIOD + FAST_PERIOD / 4; offset < span + 2 * SRC_PERIOD;
             offset += FAST_PERIOD / 2) begin
          reset_around_take(side[0], parity[0], offset);
          cases++;
        end

    for (int parity = 0; parity < 2; parity++)
      for (int edge_index = -4; edge_index <= 4; edge_index++) begin
        release_around_take(parity[0], edge_index);
        cases++;
      end

    traffic(LOAD_BURST, "load bursts after the resets");

    $display("%s: transfer %0d ps, %0d reset cases, %0d words taken, %0d delivered, %0d lost in a reset", NAME, span,
             cases, takes, delivered, dropped);
    $display("%s: %0d reloads after a destination reset, %0d reset values after a source reset, %0d checks, %0d errors",
             NAME, reloads, strays, checks, errors);
    done = 1'b1;
  end

endmodule

module tb_cdc_bus_take;

  localparam int CASES = 9;

  bit done [CASES];
  int checks [CASES];
  int errors [CASES];

  // The crossbar map bus, clk_eth into clk_proc, and a word of uneven slices the other way
  cdc_take_case #(.NAME("map bus of 320 bits, eth to proc"), .WIDTH(320), .TAKE_COPIES(8), .LOAD_COPIES(8),
                  .SRC_PERIOD(8000), .SRC_PHASE(1300), .DST_PERIOD(12503), .DST_PHASE(5100))
    map_eth_to_proc (.done(done[0]), .checks(checks[0]), .errors(errors[0]));
  cdc_take_case #(.NAME("321 bits, 8 take copies, 8 load copies, 12.5 to 8.0 ns"), .WIDTH(321), .TAKE_COPIES(8),
                  .LOAD_COPIES(8), .SRC_PERIOD(12503), .SRC_PHASE(700), .DST_PERIOD(8000), .DST_PHASE(3900))
    wide_proc_to_eth (.done(done[1]), .checks(checks[1]), .errors(errors[1]));

  // Small words, source faster and slower. Only with the slow source and a single load enable does
  // the destination load within one source cycle of the request toggle, so a toggle that runs ahead
  // of the held word shows in that case alone.
  cdc_take_case #(.NAME("10 bits, 3 take copies, 8.0 to 12.5 ns"), .WIDTH(10), .TAKE_COPIES(3),
                  .SRC_PERIOD(8000), .SRC_PHASE(2200), .DST_PERIOD(12517), .DST_PHASE(6100))
    small_fast (.done(done[2]), .checks(checks[2]), .errors(errors[2]));
  cdc_take_case #(.NAME("10 bits, 3 take copies, 2 load copies, 8.3 to 8.0 ns"), .WIDTH(10), .TAKE_COPIES(3),
                  .LOAD_COPIES(2), .SRC_PERIOD(8332), .SRC_PHASE(700), .DST_PERIOD(8000), .DST_PHASE(3900))
    small_near (.done(done[3]), .checks(checks[3]), .errors(errors[3]));
  cdc_take_case #(.NAME("10 bits, 3 take copies, 25.0 to 8.0 ns"), .WIDTH(10), .TAKE_COPIES(3),
                  .SRC_PERIOD(25013), .SRC_PHASE(3100), .DST_PERIOD(8000), .DST_PHASE(1700))
    small_slow (.done(done[4]), .checks(checks[4]), .errors(errors[4]));
  cdc_take_case #(.NAME("10 bits, 3 take copies, 3 load copies, 8.0 to 25.0 ns"), .WIDTH(10), .TAKE_COPIES(3),
                  .LOAD_COPIES(3), .SRC_PERIOD(8000), .SRC_PHASE(1700), .DST_PERIOD(25013), .DST_PHASE(3100))
    small_far (.done(done[5]), .checks(checks[5]), .errors(errors[5]));

  // One copy for every bit, one copy for the word, and no data reset
  cdc_take_case #(.NAME("7 bits, 7 take copies, 12.5 to 8.3 ns"), .WIDTH(7), .TAKE_COPIES(7),
                  .SRC_PERIOD(12500), .SRC_PHASE(900), .DST_PERIOD(8332), .DST_PHASE(4300))
    every_bit (.done(done[6]), .checks(checks[6]), .errors(errors[6]));
  cdc_take_case #(.NAME("5 bits, 1 take copy, 1 load copy, no data reset, 8.0 to 12.5 ns"), .WIDTH(5), .TAKE_COPIES(1),
                  .LOAD_COPIES(1), .DATA_RESET(1'b0), .SRC_PERIOD(8000), .SRC_PHASE(500), .DST_PERIOD(12503),
                  .DST_PHASE(2900))
    one_copy (.done(done[7]), .checks(checks[7]), .errors(errors[7]));

  // The map bus without the split take, under the same checks
  cdc_take_case #(.NAME("map bus of 320 bits without take copies"), .WIDTH(320), .TAKE_COPIES(0), .LOAD_COPIES(8),
                  .SRC_PERIOD(8000), .SRC_PHASE(1300), .DST_PERIOD(12503), .DST_PHASE(5100))
    plain (.done(done[8]), .checks(checks[8]), .errors(errors[8]));

  initial begin
    int passed;
    int total_checks;
    passed       = 0;
    total_checks = 0;
    for (int c = 0; c < CASES; c++) wait (done[c]);
    for (int c = 0; c < CASES; c++) begin
      total_checks += checks[c];
      if (errors[c] == 0) passed++;
    end
    $display("%0d checks", total_checks);
    $display("%0d passed, %0d failed", passed, CASES - passed);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("ERROR: time-out");
    $display("0 passed, %0d failed", CASES);
    $finish;
  end

endmodule
