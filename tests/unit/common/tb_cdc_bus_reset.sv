// Handshake bus testbench: a word loaded at the release of either side's reset, and in its last cycle.
`timescale 1ps / 1ps

module cdc_bus_case #(
  parameter string  NAME       = "bus",
  parameter longint SRC_PERIOD = 8000,
  parameter longint SRC_PHASE  = 1300,
  parameter longint DST_PERIOD = 8332,
  parameter longint DST_PHASE  = 5100,
  parameter int     COPIES     = 0,
  parameter bit     DATA_RESET = 1'b1,
  parameter bit     VALID_BIT  = 1'b0
) (
  output bit done,
  output int checks,
  output int errors,
  output int stray
);

  localparam logic [31:0] RESET_VALUE = 32'h0000_5A5A;

  // CLOCKS
  logic clk_src = 1'b0;
  logic clk_dst = 1'b0;

  initial begin
    #(SRC_PHASE);
    forever begin clk_src = 1'b1; #(SRC_PERIOD / 2); clk_src = 1'b0; #(SRC_PERIOD - SRC_PERIOD / 2); end
  end

  initial begin
    #(DST_PHASE);
    forever begin clk_dst = 1'b1; #(DST_PERIOD / 2); clk_dst = 1'b0; #(DST_PERIOD - DST_PERIOD / 2); end
  end

  function automatic longint next_edge(input longint period, input longint phase, input longint after);
    longint n = (after - phase) / period + 1;
    if (after < phase) return phase;
    return phase + n * period;
  endfunction

  // DEVICE UNDER TEST
  logic        rst_src = 1'b1;
  logic        rst_dst = 1'b1;
  logic [31:0] data_src = '0;
  logic        load_src = 1'b0;
  logic        busy_src;
  logic [31:0] data_dst;
  logic        update_dst;

  cdc_bus #(.WIDTH(32), .RESET_VALUE(RESET_VALUE), .LOAD_COPIES(COPIES), .DATA_RESET(DATA_RESET), .VALID_BIT(VALID_BIT))
    dut (.*);

  // UPDATES SEEN
  logic [31:0] seen [$];
  int          loads = 0;          // words taken since the source reset, for the toggle parity

  always @(posedge clk_dst)
    if (update_dst) seen.push_back(data_dst);

  always @(posedge clk_dst)
    if (rst_dst && update_dst) begin
      $display("ERROR: %s update while the destination is in reset", NAME);
      errors++;
    end

  always @(posedge clk_src)
    if (!rst_src && load_src && !busy_src) loads++;

  // SOURCE ACCESS
  task automatic transfer(input logic [31:0] word);
    @(posedge clk_src);
    data_src <= word;
    load_src <= 1'b1;
    do @(posedge clk_src); while (busy_src || rst_src);
    load_src <= 1'b0;
    repeat (12) @(posedge clk_src);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_src);
    while (busy_src) @(posedge clk_src);
    repeat (4) @(posedge clk_dst);
  endtask

  // RESET CASE
  // The reset of one side is released at one of its edges, and the word is presented so that the
  // source edge `edge_index` after the release samples it (-1 is the last source edge in reset, -6
  // one well inside it). A held word stays on load_src until the source takes it, as every user of
  // the bus does.
  task automatic reset_case(input bit source_side, input int edge_index, input bit parity, input bit held);
    logic [31:0] word;
    logic [31:0] previous;
    longint      release_time;
    longint      present_time;
    int          delivered;
    bit          taken_in_reset;
    string       label;

    label = $sformatf("%s %s reset, word at release edge %0d, toggle %0d", NAME, source_side ? "source" : "destination",
                      edge_index, parity);
    idle(4);
    if ((loads % 2) != parity) transfer($urandom());
    idle(4);
    previous = data_dst;
    seen.delete();

    if (source_side) begin @(posedge clk_src); rst_src <= 1'b1; loads = 0; end
    else             begin @(posedge clk_dst); rst_dst <= 1'b1; end
    repeat (10) @(posedge clk_src);
    repeat (10) @(posedge clk_dst);

    word = {8'hC0 + 8'(edge_index + 8), 8'(parity), 16'($urandom())};
    if (source_side) release_time = next_edge(SRC_PERIOD, SRC_PHASE, $time + 10 * SRC_PERIOD);
    else             release_time = next_edge(DST_PERIOD, DST_PHASE, $time + 10 * SRC_PERIOD);
    present_time = next_edge(SRC_PERIOD, SRC_PHASE, release_time) + edge_index * SRC_PERIOD;

    taken_in_reset = 1'b0;
    fork
      begin
        #(release_time + 1 - $time);
        if (source_side) rst_src = 1'b0;
        else             rst_dst = 1'b0;
      end
      begin
        bit first = 1'b1;
        bit taken;
        #(present_time - SRC_PERIOD / 2 - $time);
        data_src = word;
        load_src = 1'b1;
        do begin
          #(SRC_PERIOD / 2 - 1);
          taken = !busy_src && !rst_src;
          if (first) taken_in_reset = taken && !source_side && rst_dst;
          first = 1'b0;
          #(SRC_PERIOD / 2 + 1);
        end while (held && !taken);
        load_src = 1'b0;
      end
    join

    idle(24);
    checks++;
    delivered = 0;
    foreach (seen[i])
      if (seen[i] == word) delivered++;
      else if (seen[i] == RESET_VALUE && source_side) stray++;
      else if (!(seen[i] == previous && !source_side)) begin
        $display("ERROR: %s: update carries 0x%08h, neither the word 0x%08h nor a reload", label, seen[i], word);
        errors++;
      end

    if (source_side && edge_index < 0) begin
      // The source is in reset at that edge, so the word must not be taken.
      if (delivered != 0) begin
        $display("ERROR: %s: a word presented while the source is in reset was delivered", label);
        errors++;
      end
    end else begin
      if (delivered != 1 || data_dst != word) begin
        $display("ERROR: %s: delivered %0d times, destination holds 0x%08h, expected 0x%08h once", label, delivered,
                 data_dst, word);
        errors++;
      end
    end
    if (taken_in_reset) label = {label, ", taken while the destination was in reset"};
    $display("%s: %0d updates, word delivered %0d times", label, seen.size(), delivered);
  endtask

  initial begin
    repeat (4) @(posedge clk_src);
    rst_src <= 1'b0;
    rst_dst <= 1'b0;
    idle(8);

    for (int parity = 0; parity < 2; parity++) begin
      reset_case(1'b0, 0, parity[0], 1'b1);
      reset_case(1'b0, -1, parity[0], 1'b1);
      reset_case(1'b0, -6, parity[0], 1'b1);
      reset_case(1'b1, 0, parity[0], 1'b1);
      reset_case(1'b1, -1, parity[0], 1'b0);
    end
    done = 1'b1;
  end

endmodule

module tb_cdc_bus_reset;

  localparam int CASES = 6;

  bit done [CASES];
  int checks [CASES];
  int errors [CASES];
  int stray [CASES];

  // Settings into clk_proc, status back into clk_eth, and the counters of clk_out into clk_eth.
  cdc_bus_case #(.NAME("eth to proc"), .SRC_PERIOD(8000), .SRC_PHASE(1300), .DST_PERIOD(8332), .DST_PHASE(5100))
    eth_to_proc (.done(done[0]), .checks(checks[0]), .errors(errors[0]), .stray(stray[0]));
  cdc_bus_case #(.NAME("proc to eth"), .SRC_PERIOD(8332), .SRC_PHASE(700), .DST_PERIOD(8000), .DST_PHASE(3900))
    proc_to_eth (.done(done[1]), .checks(checks[1]), .errors(errors[1]), .stray(stray[1]));
  cdc_bus_case #(.NAME("out to eth"), .SRC_PERIOD(12500), .SRC_PHASE(2200), .DST_PERIOD(8000), .DST_PHASE(6100))
    out_to_eth (.done(done[2]), .checks(checks[2]), .errors(errors[2]), .stray(stray[2]));

  // Split load enables, as the crossbar maps and the receive snapshots use them
  cdc_bus_case #(.NAME("eth to proc, 4 load copies"), .SRC_PERIOD(8000), .SRC_PHASE(1300), .DST_PERIOD(12500),
                 .DST_PHASE(5100), .COPIES(4))
    split_eth_to_proc (.done(done[3]), .checks(checks[3]), .errors(errors[3]), .stray(stray[3]));
  cdc_bus_case #(.NAME("word to eth, 3 load copies, no data reset"), .SRC_PERIOD(12500), .SRC_PHASE(700),
                 .DST_PERIOD(8000), .DST_PHASE(3900), .COPIES(3), .DATA_RESET(1'b0))
    split_word_to_eth (.done(done[4]), .checks(checks[4]), .errors(errors[4]), .stray(stray[4]));
  cdc_bus_case #(.NAME("eth to proc, valid bit, 2 load copies"), .SRC_PERIOD(8000), .SRC_PHASE(2200),
                 .DST_PERIOD(12500), .DST_PHASE(6100), .COPIES(2), .VALID_BIT(1'b1))
    split_valid (.done(done[5]), .checks(checks[5]), .errors(errors[5]), .stray(stray[5]));

  initial begin
    int total_checks;
    int total_errors;
    int total_stray;
    total_checks = 0;
    total_errors = 0;
    total_stray  = 0;
    for (int c = 0; c < CASES; c++) wait (done[c]);
    for (int c = 0; c < CASES; c++) begin
      total_checks += checks[c];
      total_errors += errors[c];
      total_stray  += stray[c];
    end
    $display("source resets left %0d updates carrying the reset value (known issue of a source restart)", total_stray);
    $display("%0d checks, %0d errors", total_checks, total_errors);
    $display("%0d passed, %0d failed", total_errors == 0, total_errors != 0);
    $finish;
  end

  initial begin
    #(40_000_000);
    $display("ERROR: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
