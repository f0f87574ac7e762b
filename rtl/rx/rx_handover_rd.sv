// Processing-side read of the four handover buffers and the per-crossing group check.
module rx_handover_rd
  import scp_pkg::*;
#(
  parameter int SLOTS      = 3,
  parameter int READ_SLOT  = 7,   // clk_proc cycles from xing_start to the read
  parameter int ACCEPT_RUN = 5,   // matching crossings needed after a mismatch or arming
  parameter int REALIGN_RUN = 256, // rejected crossings in a row that realign an armed group
  parameter bit ARM_ON_FALL = 1'b0, // take last_seq on the falling edge inside the read cycle
  parameter int OK_COPIES  = 1,   // copies of hv_ok for far consumers
  localparam int ENTRY_W   = LANES * SAMPLE_W + SEQ_W + 1
) (
  input  logic                                     clk_proc,
  input  logic                                     rst_proc,  // read strobe and missed reads
  input  logic [GROUPS-1:0]                        rst_group, // each group's check, counters and arming
  input  logic                                     xing_start,
  input  logic [XNUM_W-1:0]                        xnum,
  input  logic                                     path_enable,
  input  logic [GROUPS-1:0]                        group_enable,

  input  logic [GROUPS-1:0][HANDOVER_DEPTH*ENTRY_W-1:0] hand_entry,
  input  logic [GROUPS-1:0][SEQ_W-1:0]             last_seq,
  input  logic [GROUPS-1:0]                        group_aligned,

  output logic                                     hv_valid,
  output logic [XNUM_W-1:0]                        hv_xnum,
  output logic [CELLS-1:0][SAMPLE_W-1:0]           hv_lane,   // with hv_valid
  // The bits of each group have their own asynchronous reset, which Verilator counts as
  // different clocking of one signal.
  /* verilator lint_off MULTIDRIVEN */
  output logic [GROUPS-1:0]                        hv_ok,     // the cycle after hv_valid
  output logic [OK_COPIES-1:0][GROUPS-1:0]         hv_ok_copies,

  output logic [GROUPS-1:0]                        armed,
  output logic [GROUPS-1:0][31:0]                  accepted,
  output logic [GROUPS-1:0][31:0]                  rejected,
  output logic [GROUPS-1:0][31:0]                  seq_errors,
  output logic [GROUPS-1:0]                        realign_request, // one cycle
  output logic [GROUPS-1:0][31:0]                  realigns
  /* verilator lint_on MULTIDRIVEN */
);

  // The crossings of an acceptance run have rewritten every entry, so the run must be longer than
  // HANDOVER_DEPTH, and the expected number wider than the entry index, for stale entries to fail.
  initial begin
    if (ACCEPT_RUN <= HANDOVER_DEPTH)
      $fatal(1, "rx_handover_rd: ACCEPT_RUN must exceed HANDOVER_DEPTH");
    if (HANDOVER_DEPTH != 4 || SEQ_W <= 2)
      $fatal(1, "rx_handover_rd: the entry index is two bits of a wider sequence number");
    if (REALIGN_RUN <= ACCEPT_RUN + 1)
      $fatal(1, "rx_handover_rd: REALIGN_RUN must exceed the arming run");
  end

  // READ STROBE
  logic [READ_SLOT:0] start_delay;
  logic               read_now;
  logic               check_now;
  logic [XNUM_W-1:0]  xnum_read;

  assign start_delay[0] = xing_start;
  assign read_now       = start_delay[READ_SLOT];

  // The crossing read is labelled with the number it started with, kept from its start, because
  // the number in force at the read belongs to a later crossing and jumps at a bc reset. Starts
  // can be missing (crossing-domain reset), so the label is picked by the starts that came after
  // the one being read, not by a fixed stage.
  localparam int LABEL_STAGES = (READ_SLOT - 1) / SLOTS + 1;   // starts seen by the read cycle

  logic [LABEL_STAGES-1:0][XNUM_W-1:0] start_xnum;
  logic [XNUM_W-1:0]                   read_label;

  always_comb begin
    int newer;
    newer = 0;
    for (int i = 1; i < READ_SLOT; i++)
      if (start_delay[i]) newer++;
    read_label = start_xnum[0];
    for (int k = 1; k < LABEL_STAGES; k++)
      if (newer == k) read_label = start_xnum[k];
  end

  always_ff @(posedge clk_proc)
    if (xing_start) begin
      start_xnum[0] <= xnum;
      for (int i = 1; i < LABEL_STAGES; i++)
        start_xnum[i] <= start_xnum[i - 1];
    end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      start_delay[READ_SLOT:1] <= '0;
      check_now                <= 1'b0;
      xnum_read                <= '0;
    end else begin
      start_delay[READ_SLOT:1] <= start_delay[READ_SLOT-1:0];
      check_now                <= read_now;
      if (read_now)
        xnum_read <= read_label;
    end

  // MISSED READS
  // A reset of the crossing clock's domain stops the crossing starts, so reads are skipped and the
  // expected numbers fall behind for good. Every group disarms after two crossings without a read
  // and arms again at the next one.
  logic [2:0] read_gap;
  logic       read_missed;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)         read_gap <= '0;
    else if (read_now)    read_gap <= '0;
    else if (!read_missed) read_gap <= read_gap + 3'd1;

  assign read_missed = (read_gap == 3'(2 * SLOTS));

  // GROUP ALIGNMENT
  // The state of each group takes a reset of its own, so that no reset net spans the four groups
  // at the corners of the die (one copy for all took 16.9 ns of the 12.5 ns cycle, run ZF). Every
  // rst_group bit must be released in the same cycle as rst_proc.
  logic [GROUPS-1:0] aligned_sync;

  for (genvar q = 0; q < GROUPS; q++) begin : g_aligned
    cdc_sync aligned_cdc (
      .clk(clk_proc),
      .rst(rst_group[q]),
      .d  (group_aligned[q]),
      .q  (aligned_sync[q])
    );
  end

  // HANDOVER READ
  // Listed crossing: hand_entry and last_seq are word-clock registers taken without a synchronizer.
  // The entry read here was written at least the margin derived in the interface document before this
  // edge and is not rewritten for four crossings, and last_seq does not change near its sample edge.
  logic [GROUPS-1:0][ENTRY_W-1:0] cdc_entry;
  logic [GROUPS-1:0][SEQ_W-1:0]   cdc_last_seq;
  logic [GROUPS-1:0][SEQ_W-1:0]   arm_seq;
  /* verilator lint_off MULTIDRIVEN */
  logic [GROUPS-1:0][SEQ_W-1:0]   expected;
  /* verilator lint_on MULTIDRIVEN */

  // Each group reads on its own copy of the read strobe, loaded from the same stage, because the
  // one strobe reached the entry registers at both edges of the die.
  logic [GROUPS-1:0] read_group;

  for (genvar q = 0; q < GROUPS; q++) begin : g_read
    copy_reg_async read_copy (
      .clk(clk_proc), .rst(rst_group[q]), .d(start_delay[READ_SLOT-1]), .q(read_group[q]));
  end

  always_ff @(posedge clk_proc)
    for (int q = 0; q < GROUPS; q++)
      if (read_group[q])
        cdc_entry[q] <= hand_entry[q][expected[q][1:0]*ENTRY_W +: ENTRY_W];

  // At 80 MHz the read edge follows the earliest write of the next crossing by 1.4 ns, so last_seq
  // is taken on the falling edge half a cycle before it, which lies 7.65 ns after the latest write
  // of this crossing and 4.85 ns before the earliest of the next. The copy onto the read edge, and
  // the compare with the expected number taken there, are half-cycle paths inside clk_proc.
  logic [GROUPS-1:0] seq_fresh;   // last_seq at the read is the expected number

  if (ARM_ON_FALL) begin : g_arm_fall
    always_ff @(negedge clk_proc)
      for (int q = 0; q < GROUPS; q++)
        if (read_group[q])
          cdc_last_seq[q] <= last_seq[q];

    always_ff @(posedge clk_proc)
      for (int q = 0; q < GROUPS; q++)
        if (read_group[q]) begin
          arm_seq[q]   <= cdc_last_seq[q];
          seq_fresh[q] <= cdc_last_seq[q] == expected[q];
        end
  end else begin : g_arm_read
    always_ff @(posedge clk_proc)
      for (int q = 0; q < GROUPS; q++)
        if (read_group[q])
          cdc_last_seq[q] <= last_seq[q];

    assign arm_seq = cdc_last_seq;

    for (genvar q = 0; q < GROUPS; q++) begin : g_fresh
      assign seq_fresh[q] = arm_seq[q] == expected[q];
    end
  end

  // PER-CROSSING CHECK
  logic [GROUPS-1:0]       arm_allowed;
  logic [GROUPS-1:0]       seq_match;
  logic [GROUPS-1:0]       arm_now;
  logic [GROUPS-1:0]       crc_good;
  /* verilator lint_off MULTIDRIVEN */
  logic [GROUPS-1:0]       run_complete;   // armed with a full match run, taken at the read edge
  logic [GROUPS-1:0][2:0]  match_run;
  /* verilator lint_on MULTIDRIVEN */
  logic [GROUPS-1:0]       count_accepted;
  logic [GROUPS-1:0]       count_rejected;
  logic [GROUPS-1:0]       count_seq_error;

  // A group that stays aligned while its crossings are all rejected (its sequence jumped, or a lane
  // is stuck) would otherwise stay rejected, so a long enough run of rejections realigns it.
  localparam int REJECT_W = $clog2(REALIGN_RUN);

  logic [GROUPS-1:0][REJECT_W-1:0] reject_run;
  logic [GROUPS-1:0]               hv_ok_next;

  always_comb
    for (int q = 0; q < GROUPS; q++) begin
      seq_match[q] = (cdc_entry[q][ENTRY_W-2 -: SEQ_W] == expected[q]);
      crc_good[q]  = cdc_entry[q][ENTRY_W-1];
    end

  for (genvar q = 0; q < GROUPS; q++) begin : g_check
    // The enables are levels from synchronizers, so taking them one cycle later changes nothing
    // but the depth of the check logic.
    always_ff @(posedge clk_proc or posedge rst_group[q])
      if (rst_group[q]) arm_allowed[q] <= 1'b0;
      else              arm_allowed[q] <= path_enable & group_enable[q] & aligned_sync[q];

    assign arm_now[q] = arm_allowed[q] && seq_fresh[q] && match_run[q] != '0;

    // The check state changes only at checks and missed reads, so its value at the read edge is
    // the one checked in the next cycle.
    always_ff @(posedge clk_proc or posedge rst_group[q])
      if (rst_group[q])      run_complete[q] <= 1'b0;
      else if (read_group[q]) run_complete[q] <= !read_missed && armed[q] && match_run[q] == 3'(ACCEPT_RUN);

    always_ff @(posedge clk_proc or posedge rst_group[q])
      if (rst_group[q]) begin
        armed[q]           <= 1'b0;
        expected[q]        <= '0;
        match_run[q]       <= '0;
        count_accepted[q]  <= 1'b0;
        count_rejected[q]  <= 1'b0;
        count_seq_error[q] <= 1'b0;
        reject_run[q]      <= '0;
        realign_request[q] <= 1'b0;
      end else begin
        count_accepted[q]  <= 1'b0;
        count_rejected[q]  <= 1'b0;
        count_seq_error[q] <= 1'b0;
        realign_request[q] <= 1'b0;

        if (read_missed) begin
          armed[q]      <= 1'b0;
          match_run[q]  <= '0;
          reject_run[q] <= '0;
        end else if (check_now) begin
          if (!arm_allowed[q] || !armed[q]) begin
            // While disarmed the expected number follows last_seq, and match_run marks that it was
            // loaded at the read before. A group arms only when last_seq has advanced by one since
            // that read, because a stopped link leaves last_seq still and an arming from it would
            // put the expected number behind the link's own once the link resumes. The arming
            // crossing is then checked like an armed one and can start the match run, which keeps
            // the first good crossing at the seventh read after a reset.
            armed[q]      <= arm_now[q];
            expected[q]   <= arm_seq[q] + SEQ_W'(1);
            match_run[q]  <= !arm_now[q] ? 3'd1 : seq_match[q] ? 3'd1 : '0;
            reject_run[q] <= '0;
          end else begin
            expected[q] <= expected[q] + SEQ_W'(1);
            if (seq_match[q] && seq_fresh[q]) begin
              if (match_run[q] != 3'(ACCEPT_RUN))
                match_run[q] <= match_run[q] + 3'd1;
            end else begin
              match_run[q]       <= '0;
              count_seq_error[q] <= 1'b1;
            end
            if (seq_match[q] && seq_fresh[q] && crc_good[q] && match_run[q] == 3'(ACCEPT_RUN)) begin
              count_accepted[q] <= 1'b1;
              reject_run[q]     <= '0;
            end else begin
              count_rejected[q] <= 1'b1;
              reject_run[q]     <= reject_run[q] + REJECT_W'(1);
              if (reject_run[q] == REJECT_W'(REALIGN_RUN - 1)) begin
                reject_run[q]      <= '0;
                realign_request[q] <= 1'b1;
              end
            end
          end
        end
      end

    // GROUP RESULT
    // A crossing passes only where last_seq shows that its own write carried the expected number.
    // After a jump of -1 the entry at the expected index holds the next crossing's write under
    // that number, while last_seq holds the older one.
    // The copies load the same next value as hv_ok, each beside its own consumers, because the
    // one register reached the ok bits of every band and the clk_eth synchronizer (14.18 and
    // 12.69 ns, run ZK).
    assign hv_ok_next[q] = read_missed ? 1'b0 :
                           check_now   ? arm_allowed[q] && run_complete[q] && seq_fresh[q] && seq_match[q] &&
                                         crc_good[q] :
                                         hv_ok[q];

    always_ff @(posedge clk_proc or posedge rst_group[q])
      if (rst_group[q]) hv_ok[q] <= 1'b0;
      else              hv_ok[q] <= hv_ok_next[q];

    for (genvar c = 0; c < OK_COPIES; c++) begin : g_ok_copy
      copy_reg_async #(.WIDTH(1)) ok_copy (
        .clk(clk_proc), .rst(rst_group[q]), .d(hv_ok_next[q]), .q(hv_ok_copies[c][q]));
    end

    // CHECK COUNTERS
    // The counters step one cycle after the check from registered flags, so the 32-bit carry
    // chains are not behind the check's compare logic.
    always_ff @(posedge clk_proc or posedge rst_group[q])
      if (rst_group[q]) begin
        accepted[q]   <= '0;
        rejected[q]   <= '0;
        seq_errors[q] <= '0;
        realigns[q]   <= '0;
      end else begin
        if (count_accepted[q])  accepted[q]   <= accepted[q] + 32'd1;
        if (count_rejected[q])  rejected[q]   <= rejected[q] + 32'd1;
        if (count_seq_error[q]) seq_errors[q] <= seq_errors[q] + 32'd1;
        if (realign_request[q]) realigns[q]   <= realigns[q] + 32'd1;
      end
  end

  // OUTPUT
  // The lanes leave straight from cdc_entry with hv_valid, and hv_ok follows one cycle later,
  // so the crossbar starts on the lanes while the group check is still being made.
  assign hv_valid = check_now;
  assign hv_xnum  = xnum_read;

  always_comb
    for (int q = 0; q < GROUPS; q++)
      for (int l = 0; l < LANES; l++)
        hv_lane[LANES*q + l] = cdc_entry[q][l*SAMPLE_W +: SAMPLE_W];

  // synopsys translate_off
  // The check reads the state of the read edge, so a read never falls in the cycle of a check.
  always_ff @(posedge clk_proc)
    if (!rst_proc) begin
      assert (!(read_now && check_now)) else $error("rx_handover_rd: a read in the cycle of a check");
      for (int q = 0; q < GROUPS; q++)
        if (check_now && !rst_group[q]) begin
          assert (run_complete[q] == (armed[q] && match_run[q] == 3'(ACCEPT_RUN)))
            else $error("rx_handover_rd: group %0d run_complete differs from the check state", q);
          assert (seq_fresh[q] == (arm_seq[q] == expected[q]))
            else $error("rx_handover_rd: group %0d seq_fresh differs from last_seq at the read", q);
        end
    end

  // The copies equal hv_ok from the first reset of their group on, not from random start values.
  for (genvar q = 0; q < GROUPS; q++) begin : g_copy_check
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk_proc or posedge rst_group[q]) if (rst_group[q]) reset_seen <= 1'b1;

    always_ff @(posedge clk_proc)
      if (reset_seen)
        for (int c = 0; c < OK_COPIES; c++)
          assert (hv_ok_copies[c][q] == hv_ok[q]) else $error("rx_handover_rd: a copy of hv_ok differs");
  end
  // synopsys translate_on

endmodule
