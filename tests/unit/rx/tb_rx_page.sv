// Receive page testbench: every register of every group read against known values.
`timescale 1ps/1ps
module tb_rx_page;
  import scp_pkg::*;

  localparam int LATENCY = 5;           // clk_eth cycles from reg_req to reg_ack
  localparam int SETTLE  = 40;          // clk_eth cycles for a new value to reach both snapshots
  localparam int ROUNDS  = 10;

  int errors = 0;

  localparam longint PROC_PERIOD = 12500;

  `include "rx_page_bench.svh"

  // REGISTER VALUES
  // Every counter word of every round, group and offset is a different nonzero value, because the
  // mix is a bijection of a key that is never zero. A wrong answer can then be traced to its source.
  localparam string NAMES [9] = '{"GROUP_STATUS", "GROUP_EYE", "GROUP_CRC_ERRORS", "GROUP_FRAME_ERRORS",
                                  "GROUP_ACCEPTED", "GROUP_REJECTED", "GROUP_SEQ_ERRORS", "GROUP_ARMED",
                                  "GROUP_REALIGNS"};
  localparam logic [GROUPS-1:0] ARMED_PATTERN [4] = '{4'b0101, 4'b1010, 4'b0011, 4'b1100};

  function automatic logic [31:0] counter_value(input int round, input int group, input int offset);
    logic [31:0] x;
    x = {8'hA5, 16'(round), 4'(group), 4'(offset)};
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] register_value(input int round, input int group, input int offset);
    if (offset == 7) return {31'd0, ARMED_PATTERN[round % 4][group]};
    return counter_value(round, group, offset);
  endfunction

  function automatic string source_of(input logic [31:0] value, input int last_round);
    if (value <= 1) return "an armed bit";
    for (int round = last_round; round >= 0; round--)
      for (int group = 0; group < GROUPS; group++)
        for (int offset = 0; offset <= 8; offset++)
          if (offset != 7 && value == counter_value(round, group, offset))
            return $sformatf("round %0d group %0d %s", round, group, NAMES[offset]);
    return "no value driven";
  endfunction

  // SOURCES
  // Each domain takes the round from the testbench at its own edge, as a counter register would.
  int source_round = 0;
  int proc_round;
  int left_round;
  int right_round;

  always @(posedge clk_proc) proc_round <= source_round;
  always @(posedge clk_side[0]) left_round <= source_round;
  always @(posedge clk_side[1]) right_round <= source_round;

  logic [GROUPS-1:0][31:0] group_status;
  logic [GROUPS-1:0][31:0] group_eye;
  logic [GROUPS-1:0][31:0] group_crc_errors;
  logic [GROUPS-1:0][31:0] group_frame_errors;
  logic [GROUPS-1:0][31:0] accepted;
  logic [GROUPS-1:0][31:0] rejected;
  logic [GROUPS-1:0][31:0] seq_errors;
  logic [GROUPS-1:0]       armed;
  logic [GROUPS-1:0][31:0] realigns;
  logic [GROUPS-1:0]       group_realign;
  logic [GROUPS-1:0]       group_enable;

  always_comb
    for (int q = 0; q < GROUPS; q++) begin
      automatic int word_round = q < 2 ? left_round : right_round;
      group_status[q]       = counter_value(word_round, q, 0);
      group_eye[q]          = counter_value(word_round, q, 1);
      group_crc_errors[q]   = counter_value(word_round, q, 2);
      group_frame_errors[q] = counter_value(word_round, q, 3);
      accepted[q]           = counter_value(proc_round, q, 4);
      rejected[q]           = counter_value(proc_round, q, 5);
      seq_errors[q]         = counter_value(proc_round, q, 6);
      armed[q]              = ARMED_PATTERN[proc_round % 4][q];
      realigns[q]           = counter_value(proc_round, q, 8);
    end

  // PAGE 1
  rx_regs page (
    .clk_eth, .rst_eth({3{rst_eth}}),
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .clk_word, .rst_word, .group_status, .group_eye, .group_crc_errors, .group_frame_errors, .group_realign,
    .clk_proc, .rst_proc, .accepted, .rejected, .seq_errors, .armed, .realign_request('0), .realigns, .group_enable
  );

  // ACCESSES
  // The first access of a sequence goes out after SETTLE cycles. Each later one leaves `gap` idle
  // cycles after the cycle of reg_ack, so gap 0 is the earliest request that a master waiting for
  // reg_ack can make.
  int  reads = 0;
  bit  first_access = 1'b1;
  int  gap = 0;

  function automatic longint request_edge();
    if (first_access) return next_edge(ETH_PERIOD, ETH_PHASE, longint'($time) + ETH_PERIOD);
    return answer_edge + (gap + 1) * ETH_PERIOD;
  endfunction

  task automatic access(input bit write, input logic [15:0] address, input bit want_err, input logic [31:0] want,
                        input string label);
    longint      when;
    bit          answered;
    bit          err;
    logic [31:0] rdata;
    longint      cycles;

    when = request_edge();
    first_access = 1'b0;
    access_at(when, write, address, 32'hFFFF_FFFF, answered, err, rdata);
    reads++;
    if (!answered) begin
      $display("ERROR: %s (0x%04h): no answer", label, address);
      errors++;
      return;
    end
    cycles = (answer_edge - when) / ETH_PERIOD;
    if (cycles != LATENCY) begin
      $display("ERROR: %s (0x%04h): answered %0d clk_eth cycles after the request, expected %0d", label, address,
               cycles, LATENCY);
      errors++;
    end
    if (err != want_err) begin
      $display("ERROR: %s (0x%04h): %s, expected %s", label, address, err ? "err" : $sformatf("0x%08h", rdata),
               want_err ? "err" : $sformatf("0x%08h", want));
      errors++;
    end else if (!want_err && rdata !== want) begin
      $display("ERROR: %s (0x%04h): 0x%08h (%s), expected 0x%08h", label, address, rdata,
               source_of(rdata, source_round), want);
      errors++;
    end
  endtask

  task automatic read_group(input int group, input int offset);
    string label;
    label = $sformatf("round %0d gap %0d, group %0d %s", source_round, gap, group,
                      offset <= 8 ? NAMES[offset] : $sformatf("offset %0d", offset));
    access(1'b0, {PAGE_RX, 8'(group + 1), 4'(offset)}, offset > 8, register_value(source_round, group, offset), label);
  endtask

  // ROUNDS
  // The processing counters are read in one of five orders per round: by field (one field of
  // neighbouring groups back to back), by group (neighbouring fields of one group back to back),
  // both reversed, with a stride of 7 through the 20 registers, and interleaved with the word
  // registers of the same group.
  task automatic new_round(input int round);
    source_round = round;
    gap = round < ROUNDS / 2 ? 0 : 3;
    repeat (SETTLE) @(posedge clk_eth);
    first_access = 1'b1;
  endtask

  task automatic counter_order(input int order);
    case (order)
      0: for (int offset = 4; offset <= 8; offset++) for (int group = 0; group < GROUPS; group++) read_group(group, offset);
      1: for (int group = 0; group < GROUPS; group++) for (int offset = 4; offset <= 8; offset++) read_group(group, offset);
      2: for (int group = GROUPS - 1; group >= 0; group--) for (int offset = 8; offset >= 4; offset--) read_group(group, offset);
      3: for (int step = 0; step < 5 * GROUPS; step++) read_group((7 * step) % GROUPS, 4 + (7 * step) % (5 * GROUPS) / GROUPS);
      default:
        for (int group = 0; group < GROUPS; group++) begin
          for (int offset = 0; offset < 4; offset++) begin
            read_group(group, offset);
            read_group(group, offset + 4);
          end
          read_group(group, 8);
        end
    endcase
  endtask

  task automatic word_registers();
    for (int offset = 0; offset < 4; offset++)
      for (int group = 0; group < GROUPS; group++) read_group(group, offset);
  endtask

  // Unmapped offsets inside and outside the blocks, and a write to a counter, return err. The next
  // read must answer normally.
  task automatic refused_accesses(input int round);
    int group;
    group = round % GROUPS;
    for (int offset = 9; offset < 16; offset++) read_group(group, offset);
    access(1'b0, {PAGE_RX, 12'h002}, 1'b1, '0, $sformatf("round %0d, unmapped offset 0x002", round));
    access(1'b0, {PAGE_RX, 12'h050}, 1'b1, '0, $sformatf("round %0d, unmapped offset 0x050", round));
    access(1'b1, {PAGE_RX, 8'(group + 1), 4'h4}, 1'b1, '0, $sformatf("round %0d, write to group %0d GROUP_ACCEPTED", round, group));
    read_group(group, 4);
    access(1'b0, {PAGE_RX, 12'h000}, 1'b0, 32'h0000_000F, $sformatf("round %0d, RX_CONTROL", round));
    access(1'b0, {PAGE_RX, 12'h001}, 1'b0, '0, $sformatf("round %0d, RX_REALIGN", round));
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk_eth);
    rst_eth <= 1'b0;
    rst_side <= '0;
    rst_proc <= 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      new_round(round);
      counter_order(round % 5);
      word_registers();
      refused_accesses(round);
    end

    $display("rx page reads: %0d rounds, %0d accesses, %0d errors", ROUNDS, reads, errors);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("ERROR: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
