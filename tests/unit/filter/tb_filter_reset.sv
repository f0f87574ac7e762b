// Filter page testbench: accesses at the end of a processing or Ethernet reset.
`timescale 1ps / 1ps

module tb_filter_reset
  import scp_pkg::*;
#(
  parameter bit PROC80      = 1'b1,       // 0 for the 120 MHz reference structure
  parameter int MULT_PER_SC = PROC80 ? 4 : 3,
  parameter int SLOTS       = PROC80 ? 2 : 3,
  parameter int BANK_STAGE  = 0,
  parameter int PED_STAGE   = PROC80 ? 0 : 1,
  parameter int MULT_PIPE   = 0,
  parameter int SAT_STAGE   = PROC80 ? 0 : 1,
  parameter int OK_LAG      = PROC80 ? 0 : 1
);

  int checks = 0;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t ns: %s", $time / 1000, what);
  endtask

  // CLOCKS
  // Edges of the two clocks never coincide. A reset changes 1 ps after an edge of its own clock,
  // as a register output does.
  localparam longint PROC_PERIOD = SLOTS == 3 ? 8332 : 12500;
  localparam longint PROC_PHASE  = 500;
  localparam longint ETH_PERIOD  = 8000;
  localparam longint ETH_PHASE   = 1300;

  logic clk_proc = 1'b0;
  logic clk_eth  = 1'b0;

  initial begin
    #(PROC_PHASE);
    forever begin clk_proc = 1'b1; #(PROC_PERIOD / 2); clk_proc = 1'b0; #(PROC_PERIOD / 2); end
  end

  initial begin
    #(ETH_PHASE);
    forever begin clk_eth = 1'b1; #(ETH_PERIOD / 2); clk_eth = 1'b0; #(ETH_PERIOD / 2); end
  end

  // DEVICE UNDER TEST
  logic                           rst_proc = 1'b1;
  logic                           rst_eth  = 1'b1;
  logic [8:0]                     rst_cells;
  logic                           rst_regs;
  logic                           xing_start = 1'b0;
  logic                           xb_valid = 1'b0;
  logic                           xb_valid_cells;
  logic [XNUM_W-1:0]              xb_xnum = 32'd3000;
  logic [CELLS-1:0][SAMPLE_W-1:0] xb_sample = '0;
  logic [CELLS-1:0]               xb_ok = '0;
  logic                           fa_valid;
  logic                     fa_valid_early;
  logic [XNUM_W-1:0]              fa_xnum;
  logic [CELLS-1:0][E_W-1:0]      fa_e;
  logic [CELLS-1:0][ET_W-1:0]     fa_et;
  logic [CELLS-1:0]               fa_bad;
  logic [CELLS-1:0][SAMPLE_W-1:0] fa_sample;
  logic                           fa_bank;
  logic                           fa_mixed;
  logic                           fa_restored;
  logic                           reg_req = 1'b0;
  logic                           reg_wr = 1'b0;
  logic [15:0]                    reg_addr = '0;
  logic [31:0]                    reg_wdata = '0;
  logic                           reg_ack;
  logic                           reg_err;
  logic [31:0]                    reg_rdata;
  logic [0:0]                     page_ack;

  assign rst_cells      = {9{rst_proc}};
  assign rst_regs       = rst_proc;
  assign xb_valid_cells = xb_valid;
  assign page_ack       = reg_ack;

  filter_unit #(
    .MULT_PER_SC (MULT_PER_SC),
    .SLOTS       (SLOTS),
    .BANK_STAGE  (BANK_STAGE),
    .PED_STAGE   (PED_STAGE),
    .MULT_PIPE   (MULT_PIPE),
    .SAT_STAGE   (SAT_STAGE),
    .OK_LAG      (OK_LAG)
  ) dut (.*);

  // CROSSINGS
  // One crossing every SLOTS cycles while the processing domain runs, every sample failing its check.
  int phase = 0;

  always @(posedge clk_proc) begin
    xb_valid   <= 1'b0;
    xing_start <= 1'b0;
    if (rst_proc) phase <= 0;
    else begin
      phase <= phase == SLOTS - 1 ? 0 : phase + 1;
      if (phase == 0) begin
        xing_start <= 1'b1;
        xb_valid   <= 1'b1;
        xb_xnum    <= xb_xnum + 32'd1;
        for (int s = 0; s < CELLS; s++) xb_sample[s] <= SAMPLE_W'($urandom());
      end
    end
  end

  // Commands that reach the processing side
  int swap_requests = 0;
  int copy_requests = 0;

  always @(posedge clk_proc) begin
    if (dut.swap_request) swap_requests++;
    if (dut.copy_request) copy_requests++;
  end

  // REGISTER BUS
  `include "reset_edge_access.svh"

  task automatic access_now(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output bit err, output logic [31:0] rdata);
    bit answered;
    access_at(next_edge(ETH_PERIOD, ETH_PHASE, $time + ETH_PERIOD), write, addr, wdata, answered, err, rdata);
    if (!answered) fail($sformatf("access to %h not answered", addr));
  endtask

  // Polls STATUS until the page answers, and returns that answer.
  task automatic status_when_ready(output logic [31:0] status, output int polls);
    bit err;
    polls = 0;
    do begin
      access_now(1'b0, STATUS, '0, err, status);
      polls++;
    end while (err && polls < 200);
    if (err) fail("the page never answered STATUS");
  endtask

  localparam logic [15:0] STATUS      = 16'h3000;
  localparam logic [15:0] SWAP_TARGET = 16'h3001;
  localparam logic [15:0] SWAP_XNUM   = 16'h3002;
  localparam logic [15:0] XNUM        = 16'h3005;
  localparam logic [15:0] STAGE_WORD  = 16'h3400 + 16'd37;   // one coefficient of set 0

  // RESET CASES
  // The reset of one domain is released at one of its edges, and the access is sampled by the
  // clk_eth edge `edge_index` after the release (-1: the last clk_eth edge of the reset).
  longint release_time;
  bit     bank_in_use;
  logic [31:0] first_target;
  logic [31:0] staged_word;

  function automatic longint eth_edge(input int edge_index);
    return next_edge(ETH_PERIOD, ETH_PHASE, release_time) + edge_index * ETH_PERIOD;
  endfunction

  task automatic hold_reset(input bit ethernet);
    if (ethernet) begin
      @(posedge clk_eth);
      #1 rst_eth = 1'b1;
      repeat (8) @(posedge clk_eth);
      release_time = next_edge(ETH_PERIOD, ETH_PHASE, $time + 3 * ETH_PERIOD);
    end else begin
      @(posedge clk_proc);
      #1 rst_proc = 1'b1;
      repeat (8) @(posedge clk_proc);
      release_time = next_edge(PROC_PERIOD, PROC_PHASE, $time + 3 * ETH_PERIOD);
    end
    fork
      begin
        automatic bit released_eth = ethernet;
        wait_until(release_time + 1);
        if (released_eth) rst_eth = 1'b0;
        else              rst_proc = 1'b0;
      end
    join_none
  endtask

  // After either reset the page answers again with the bank kept, no swap pending and no copy
  // running, and the staged word is unchanged.
  task automatic check_after(input string label);
    logic [31:0] status;
    logic [31:0] word;
    bit          err;
    int          polls;
    status_when_ready(status, polls);
    access_now(1'b0, STAGE_WORD, '0, err, word);
    checks++;
    if (status[2:0] != {2'b00, bank_in_use} || err || word != staged_word)
      fail($sformatf("%s: STATUS 0x%08h after %0d polls, staged word 0x%08h (err %0d), expected bank %0d and 0x%08h",
                     label, status, polls, word, err, bank_in_use, staged_word));
  endtask

  // Every access until the bank is restored is refused and changes nothing.
  task automatic proc_case(input int edge_index, input int kind);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    int          swaps_before;
    string       label;
    string       what;
    what  = kind == 0 ? "STATUS read" : (kind == 1 ? "SWAP_TARGET write" : "coefficient write");
    label = $sformatf("page 3 %s, processing reset, access at release edge %0d", what, edge_index);
    hold_reset(1'b0);
    swaps_before = swap_requests;
    case (kind)
      0: access_at(eth_edge(edge_index), 1'b0, STATUS, '0, answered, err, rdata);
      1: access_at(eth_edge(edge_index), 1'b1, SWAP_TARGET, xb_xnum + 32'd200, answered, err, rdata);
      default: access_at(eth_edge(edge_index), 1'b1, STAGE_WORD, staged_word + 32'd1, answered, err, rdata);
    endcase
    checks++;
    if (!answered || !err)
      fail($sformatf("%s: answered %0d err %0d, before the bank is restored", label, answered, err));
    $display("%s: %s", label, !answered ? "no answer" : (err ? "err" : $sformatf("0x%08h", rdata)));
    check_after(label);
    checks++;
    if (swap_requests != swaps_before) fail($sformatf("%s: a swap reached the processing side", label));
  endtask

  // An access less than 18 cycles after the Ethernet reset is refused (the edge edge_index is
  // edge_index + 1 cycles after the releasing edge); in the last cycle of the reset the page takes
  // nothing.
  task automatic eth_case(input int edge_index);
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    string       label;
    label = $sformatf("page 3 STATUS read, Ethernet reset, access at release edge %0d", edge_index);
    hold_reset(1'b1);
    access_at(eth_edge(edge_index), 1'b0, STATUS, '0, answered, err, rdata);
    checks++;
    if (edge_index < 0 && answered)
      fail($sformatf("%s: answered a request taken in the last cycle of the reset", label));
    else if (edge_index >= 0 && edge_index + 1 < 18 && (!answered || !err))
      fail($sformatf("%s: answered %0d err %0d 0x%08h within 18 cycles of the reset", label, answered, err, rdata));
    else if (edge_index + 1 >= 18 && (!answered || (!err && rdata[2:0] != {2'b00, bank_in_use})))
      fail($sformatf("%s: answered %0d err %0d 0x%08h", label, answered, err, rdata));
    $display("%s: %s", label, !answered ? "no answer" : (err ? "err" : $sformatf("0x%08h", rdata)));
    check_after(label);
  endtask

  // SWAP_XNUM ACROSS A PROCESSING RESET
  // With +part=swap_xnum the testbench swaps twice, each time waits well past the status crossing
  // and holds the processing domain in reset for 20 crossings. After each reset the page must
  // show the kept bank and the crossing at which its swap took effect.
  task automatic swap_xnum_case();
    bit          err;
    logic [31:0] rdata;
    logic [31:0] lead;
    logic [31:0] target;
    logic [31:0] status;
    int          polls;
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        access_now(1'b0, XNUM, '0, err, lead);
        target = lead + 32'd8;
        access_now(1'b1, SWAP_TARGET, target, err, rdata);
        if (err) fail($sformatf("swap %0d to crossing %0d refused", round + 1, target));
        polls = 0;
        do begin
          access_now(1'b0, STATUS, '0, err, status);
          polls++;
        end while ((err || status[1]) && polls < 200);
        bank_in_use = status[0];
      end else target = first_target;
      repeat (100) @(posedge clk_eth);
      access_now(1'b0, SWAP_XNUM, '0, err, rdata);
      checks++;
      if (err || rdata != target)
        fail($sformatf("swap %0d: SWAP_XNUM %0d (err %0d) before the reset, expected %0d", round + 1, rdata, err, target));

      @(posedge clk_proc);
      #1 rst_proc = 1'b1;
      repeat (20 * SLOTS) @(posedge clk_proc);
      #1 rst_proc = 1'b0;
      status_when_ready(status, polls);
      access_now(1'b0, SWAP_XNUM, '0, err, rdata);
      checks++;
      if (status[0] != bank_in_use)
        fail($sformatf("swap %0d: STATUS 0x%08h after a processing reset of 20 crossings, expected bank %0d",
                       round + 1, status, bank_in_use));
      if (err || rdata != target)
        fail($sformatf("swap %0d: SWAP_XNUM %0d (err %0d) after a processing reset of 20 crossings, expected %0d",
                       round + 1, rdata, err, target));
      $display("swap %0d to crossing %0d: after the processing reset STATUS 0x%08h, SWAP_XNUM %0d",
               round + 1, target, status, rdata);
    end
  endtask

  // SEQUENCE
  // The bank is restored 400 ns (50 clk_eth cycles) after the processing reset ends.
  int proc_edges [8] = '{-1, 0, 1, 2, 3, 10, 30, 45};
  int eth_edges [8]  = '{-1, 0, 1, 2, 17, 18, 19, 20};

  initial begin
    bit          err;
    logic [31:0] rdata;
    logic [31:0] lead;
    int          polls;
    string       part;

    repeat (10) @(posedge clk_eth);
    #1 rst_eth = 1'b0;
    @(posedge clk_proc);
    #1 rst_proc = 1'b0;
    status_when_ready(rdata, polls);

    // bank 1 in use, and a staged word to watch
    staged_word = 32'h0001_2345;
    access_now(1'b1, STAGE_WORD, staged_word, err, rdata);
    access_now(1'b0, XNUM, '0, err, lead);
    access_now(1'b1, SWAP_TARGET, lead + 32'd8, err, rdata);
    first_target = lead + 32'd8;
    if (err) fail("the swap before the resets was refused");
    polls = 0;
    do begin
      access_now(1'b0, STATUS, '0, err, rdata);
      polls++;
    end while ((err || rdata[1]) && polls < 200);
    bank_in_use = rdata[0];
    checks++;
    if (!bank_in_use) fail("bank 1 not in use after the swap");

    if ($value$plusargs("part=%s", part)) begin
      if (part == "swap_xnum") swap_xnum_case();
      else fail($sformatf("unknown part %s", part));
      $display("filter page %s, %0d slots: %0d checks, %0d errors", part, SLOTS, checks, errors);
      if (errors == 0) $display("PASS");
      else             $display("FAIL: %0d errors", errors);
      $finish;
    end

    for (int kind = 0; kind < 3; kind++)
      foreach (proc_edges[i]) proc_case(proc_edges[i], kind);
    foreach (eth_edges[i]) eth_case(eth_edges[i]);

    $display("filter page reset edges, %0d slots: %0d checks, %0d errors", SLOTS, checks, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(500_000_000);
    fail("time-out");
    $finish;
  end

endmodule
