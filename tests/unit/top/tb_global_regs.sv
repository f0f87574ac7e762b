// Page 0 testbench: the receive reset from DOMAIN_RESET bit 5 ends by itself, the other bits are levels.
`timescale 1ps / 1ps
module tb_global_regs;

  localparam longint PERIOD    = 8000;
  localparam int     RX_CYCLES = 1000;       // 8 us, the page's receive reset
  localparam logic [15:0] DOMAIN_RESET = 16'h0004;
  localparam logic [15:0] SCRATCH      = 16'h0012;

  logic clk_eth = 1'b0;
  always #(PERIOD / 2) clk_eth = ~clk_eth;

  // DEVICE UNDER TEST
  logic        rst_eth = 1'b1;
  logic        page_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        page_ack, page_err;
  logic [31:0] page_rdata;
  logic [5:0]  domain_reset;
  logic        force_fallback, restart_request;

  global_regs dut (
    .clk_eth, .rst_eth, .page_req, .reg_wr, .reg_addr, .reg_wdata, .page_ack, .page_err, .page_rdata,
    .lock(4'hF), .word_good_l(1'b1), .word_good_r(1'b1), .xing_good(1'b1), .word_freq_l(16'd41),
    .word_freq_r(16'd41), .xing_freq(16'd20), .group_aligned(4'hF), .group_ok(4'hF), .crc_error(4'h0),
    .domain_in_reset(domain_reset), .path_up(1'b1), .out_fallback(1'b0), .side_up(2'b11), .path_state(2'd3),
    .loss_count(16'd0), .recovery_count(16'd0), .retry_count(16'd0), .recovery_cycles(20'd0),
    .domain_reset, .force_fallback, .restart_request
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
  endtask

  // ACCESS
  // The page answers two cycles after its request.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output bit err, output logic [31:0] rdata);
    @(negedge clk_eth);
    page_req  = 1'b1;
    reg_wr    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    @(negedge clk_eth);
    page_req  = 1'b0;
    if (page_ack) fail($sformatf("answer to %h one cycle after the request", addr));
    @(negedge clk_eth);
    if (!page_ack) fail($sformatf("no answer to %s of %h", write ? "a write" : "a read", addr));
    err   = page_err;
    rdata = page_rdata;
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] wdata);
    bit          err;
    logic [31:0] rdata;
    access(1'b1, addr, wdata, err, rdata);
    checks++;
    if (err) fail($sformatf("write %h = %h refused", addr, wdata));
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    bit          err;
    logic [31:0] rdata;
    access(1'b0, addr, '0, err, rdata);
    checks++;
    if (err || rdata != expected) fail($sformatf("%s: %h reads %h (err %0d), %h expected", what, addr, rdata, err, expected));
  endtask

  // RECEIVE RESET LENGTH
  // Cycles with bit 5 high from the rising edge on, counted at every clk_eth edge.
  int  rx_high = 0;
  bit  rx_last = 1'b0;
  bit  rx_watch = 1'b1;
  int  pulse_lengths [$];

  always @(posedge clk_eth) if (rx_watch) begin
    if (domain_reset[5]) rx_high++;
    if (rx_last && !domain_reset[5]) begin
      pulse_lengths.push_back(rx_high);
      rx_high = 0;
    end
    rx_last = domain_reset[5];
  end

  // A bit-5 write, then the reads and writes of the host while the reset runs. The testbench stands in
  // for the request that is already in the receive ring, so the page stays reachable.
  task automatic receive_reset(input logic [31:0] value, input int cycles_before_clear);
    write_check(DOMAIN_RESET, value);
    checks++;
    if (domain_reset !== (value[5:0] | 6'h20)) fail($sformatf("domain resets %b after writing %h", domain_reset, value));
    read_check(DOMAIN_RESET, value[5:0] | 6'h20, "receive reset running");
    repeat (cycles_before_clear) @(posedge clk_eth);
    write_check(DOMAIN_RESET, 32'h0);
    checks++;
    if (domain_reset !== 6'h20) fail($sformatf("domain resets %b after clearing bits 0 to 4 with the receive reset running", domain_reset));
  endtask

  task automatic wait_release(input string what);
    int waited = 0;
    while (domain_reset[5] && waited < 2 * RX_CYCLES) begin
      @(posedge clk_eth);
      waited++;
    end
    checks++;
    if (domain_reset[5]) fail($sformatf("%s: receive reset still held %0d cycles later", what, waited));
  endtask

  // SEQUENCE
  initial begin
    repeat (5) @(posedge clk_eth);
    #1000;
    rst_eth = 1'b0;
    repeat (3) @(posedge clk_eth);
    read_check(DOMAIN_RESET, 32'h0, "after the Ethernet reset");

    // bits 0 to 4 are levels
    write_check(DOMAIN_RESET, 32'h1F);
    repeat (2 * RX_CYCLES) @(posedge clk_eth);
    read_check(DOMAIN_RESET, 32'h1F, "levels held");
    checks++;
    if (domain_reset !== 6'h1F) fail($sformatf("domain resets %b with 0x1F written", domain_reset));
    write_check(DOMAIN_RESET, 32'h0);
    checks++;
    if (domain_reset !== 6'h00) fail($sformatf("domain resets %b with 0 written", domain_reset));

    // receive reset alone, with the clearing write of the host and without one
    receive_reset(32'h20, 10);
    wait_release("cleared by the host");
    read_check(SCRATCH, 32'h0, "first access after the receive reset");
    write_check(DOMAIN_RESET, 32'h20);
    wait_release("left alone");
    read_check(DOMAIN_RESET, 32'h0, "after the receive reset ended");

    // with the other bits, which stay as written
    receive_reset(32'h3F, 100);
    write_check(DOMAIN_RESET, 32'h05);
    wait_release("with other bits set");
    read_check(DOMAIN_RESET, 32'h05, "levels after the receive reset");
    write_check(DOMAIN_RESET, 32'h0);

    // a second write with bit 5 restarts the time
    write_check(DOMAIN_RESET, 32'h20);
    repeat (RX_CYCLES / 2) @(posedge clk_eth);
    write_check(DOMAIN_RESET, 32'h20);
    wait_release("written twice");

    // an Ethernet reset ends it
    rx_watch = 1'b0;
    write_check(DOMAIN_RESET, 32'h20);
    repeat (20) @(posedge clk_eth);
    rst_eth = 1'b1;
    #1000;
    checks++;
    if (domain_reset !== 6'h00) fail($sformatf("domain resets %b in the Ethernet reset", domain_reset));
    @(posedge clk_eth);
    #1000;
    rst_eth = 1'b0;
    repeat (3) @(posedge clk_eth);
    read_check(DOMAIN_RESET, 32'h0, "after an Ethernet reset during the receive reset");

    // pulse lengths: the restarted one lasts RX_CYCLES from its second write, whose request comes
    // RX_CYCLES / 2 cycles after the answer to the first, two cycles after that request
    foreach (pulse_lengths[i]) $display("receive reset %0d: %0d cycles", i, pulse_lengths[i]);
    checks++;
    if (pulse_lengths.size() != 4) fail($sformatf("%0d receive reset pulses ended by themselves, 4 expected", pulse_lengths.size()));
    else begin
      for (int i = 0; i < 4; i++) begin
        int expected;
        expected = i == 3 ? RX_CYCLES + RX_CYCLES / 2 + 2 : RX_CYCLES;
        if (pulse_lengths[i] != expected) fail($sformatf("receive reset %0d lasted %0d cycles, %0d expected", i, pulse_lengths[i], expected));
      end
    end

    $display("%0d checks", checks);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

  initial begin
    #100_000_000;
    fail("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
