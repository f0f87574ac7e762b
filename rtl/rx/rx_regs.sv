// Register page 1: receive group status, error and accept counters, group enables and realign.
module rx_regs
  import scp_pkg::*;
(
  input  logic                          clk_eth,
  input  logic [2:0]                    rst_eth,      // copies released together: page, groups 0 and 1, groups 2 and 3
  input  logic                          reg_req,
  input  logic                          reg_wr,
  input  logic [15:0]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   reg_wdata,    // bits 31:4 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          reg_ack,
  output logic                          reg_err,
  output logic [31:0]                   reg_rdata,

  input  logic [GROUPS-1:0]             clk_word,
  input  logic [GROUPS-1:0]             rst_word,
  input  logic [GROUPS-1:0][31:0]       group_status,
  input  logic [GROUPS-1:0][31:0]       group_eye,
  input  logic [GROUPS-1:0][31:0]       group_crc_errors,
  input  logic [GROUPS-1:0][31:0]       group_frame_errors,
  output logic [GROUPS-1:0]             group_realign,

  input  logic                          clk_proc,
  input  logic                          rst_proc,
  input  logic [GROUPS-1:0][31:0]       accepted,
  input  logic [GROUPS-1:0][31:0]       rejected,
  input  logic [GROUPS-1:0][31:0]       seq_errors,
  input  logic [GROUPS-1:0]             armed,
  input  logic [GROUPS-1:0]             realign_request,  // from the group check, one cycle
  input  logic [GROUPS-1:0][31:0]       realigns,
  output logic [GROUPS-1:0]             group_enable
);

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_REALIGN = 12'h001;

  // RESET STATE OF THE FAR DOMAINS
  logic [GROUPS-1:0] word_in_reset;
  logic              proc_in_reset;

  cdc_sync #(.WIDTH(GROUPS), .RESET_VALUE({GROUPS{1'b1}})) word_reset_cdc (
    .clk(clk_eth), .rst(rst_eth[0]), .d(rst_word), .q(word_in_reset)
  );

  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) proc_reset_cdc (
    .clk(clk_eth), .rst(rst_eth[0]), .d(rst_proc), .q(proc_in_reset)
  );

  logic [GROUPS-1:0] realign_pulse;
  logic [GROUPS-1:0] command_realign;
  logic [GROUPS-1:0] check_realign;

  // GROUP SNAPSHOTS
  // Each snapshot reloads as soon as the previous one is acknowledged, so all words of a group are
  // from one clk_word cycle. A snapshot is fresh once one has arrived since the domain left reset,
  // and only a fresh snapshot is read, so the snapshot registers have no reset.
  logic [GROUPS-1:0][127:0] word_snapshot;
  logic [GROUPS-1:0]        word_update;
  logic [GROUPS-1:0]        word_fresh;

  for (genvar q = 0; q < GROUPS; q++) begin : g_group
    logic busy;
    logic fresh;
    logic rst_group_eth;

    assign rst_group_eth = rst_eth[1 + q / 2];

    cdc_bus #(.WIDTH(128), .LOAD_COPIES(4), .DATA_RESET(1'b0)) status_cdc (
      .clk_src   (clk_word[q]),
      .rst_src   (rst_word[q]),
      .data_src  ({group_frame_errors[q], group_crc_errors[q], group_eye[q], group_status[q]}),
      .load_src  (!busy),
      .busy_src  (busy),
      .clk_dst   (clk_eth),
      .rst_dst   (rst_group_eth),
      .data_dst  (word_snapshot[q]),
      .update_dst(word_update[q])
    );

    cdc_pulse realign_cdc (
      .clk_src  (clk_eth),
      .rst_src  (rst_group_eth),
      .pulse_src(realign_pulse[q]),
      .clk_dst  (clk_word[q]),
      .rst_dst  (rst_word[q]),
      .pulse_dst(command_realign[q])
    );

    cdc_pulse check_realign_cdc (
      .clk_src  (clk_proc),
      .rst_src  (rst_proc),
      .pulse_src(realign_request[q]),
      .clk_dst  (clk_word[q]),
      .rst_dst  (rst_word[q]),
      .pulse_dst(check_realign[q])
    );

    assign group_realign[q] = command_realign[q] | check_realign[q];

    always_ff @(posedge clk_eth or posedge rst_group_eth)
      if (rst_group_eth)
        fresh <= 1'b0;
      else if (word_in_reset[q])
        fresh <= 1'b0;
      else if (word_update[q])
        fresh <= 1'b1;

    assign word_fresh[q] = fresh;
  end

  // READER SNAPSHOT
  localparam int PROC_W = GROUPS * 129;

  logic [PROC_W-1:0]    proc_snapshot;
  logic                 proc_update;
  logic                 proc_fresh;
  logic                 proc_busy;

  cdc_bus #(.WIDTH(PROC_W), .LOAD_COPIES(8), .DATA_RESET(1'b0)) reader_cdc (
    .clk_src   (clk_proc),
    .rst_src   (rst_proc),
    .data_src  ({realigns, armed, seq_errors, rejected, accepted}),
    .load_src  (!proc_busy),
    .busy_src  (proc_busy),
    .clk_dst   (clk_eth),
    .rst_dst   (rst_eth[0]),
    .data_dst  (proc_snapshot),
    .update_dst(proc_update)
  );

  always_ff @(posedge clk_eth or posedge rst_eth[0])
    if (rst_eth[0])
      proc_fresh <= 1'b0;
    else if (proc_in_reset)
      proc_fresh <= 1'b0;
    else if (proc_update)
      proc_fresh <= 1'b1;

  // GROUP ENABLE
  logic [GROUPS-1:0] enable_reg;
  logic              enable_busy;

  cdc_bus #(.WIDTH(GROUPS)) enable_cdc (
    .clk_src   (clk_eth),
    .rst_src   (rst_eth[0]),
    .data_src  (enable_reg),
    .load_src  (!enable_busy),
    .busy_src  (enable_busy),
    .clk_dst   (clk_proc),
    .rst_dst   (rst_proc),
    .data_dst  (group_enable),
    .update_dst()
  );

  // REGISTER ACCESS
  // reg_ack rises five cycles after reg_req. The request is held, each snapshot picks its field,
  // the addressed field alone is carried towards the page, and the page takes the OR of the
  // carries in the next cycle. A realign is refused for a group in reset at the request or at the
  // answer.
  logic              request_held;
  logic              write_held;
  logic [11:0]       offset_held;
  logic [GROUPS-1:0] wdata_held;
  logic              field_stage;
  logic              carry_stage;
  logic              answer_stage;

  logic [GROUPS-1:0] reset_held;                // groups in reset at the request

  always_ff @(posedge clk_eth)
    if (reg_req) begin
      write_held  <= reg_wr;
      offset_held <= reg_addr[11:0];
      wdata_held  <= reg_wdata[GROUPS-1:0];
      reset_held  <= word_in_reset;
    end

  always_ff @(posedge clk_eth or posedge rst_eth[0])
    if (rst_eth[0]) begin
      request_held <= 1'b0;
      field_stage  <= 1'b0;
      carry_stage  <= 1'b0;
      answer_stage <= 1'b0;
    end else begin
      request_held <= reg_req && reg_addr[15:12] == PAGE_RX;
      field_stage  <= request_held;
      carry_stage  <= field_stage;
      answer_stage <= carry_stage;
    end

  // FIELD AND GROUP SELECT
  // Groups 0 to 3 sit at 0x010, 0x020, 0x030 and 0x040. offset_held and the field copies stay
  // still until the answer, since the bus holds one request at a time.
  logic                     group_field;
  logic [3:0]               field;
  logic [GROUPS-1:0]        word_field_ok;
  logic [GROUPS-1:0][31:0]  word_field_value;
  logic [GROUPS-1:0]        word_carry_ok;
  logic [GROUPS-1:0][31:0]  word_carry_value;
  logic                     proc_field_ok;
  logic                     proc_carry_ok;
  logic [31:0]              proc_carry_value;
  logic                     group_read_ok;
  logic [31:0]              group_value;

  assign group_field = (offset_held[11:4] >= 8'h01) && (offset_held[11:4] <= 8'h04);
  assign field       = offset_held[3:0];

  // Each snapshot selects its field from its own copy of the address bits, placed beside it, and
  // the results are registered once more before the group select. One offset register feeding
  // the word snapshots at both edges of the die and the processing snapshot took 13.8 to 14.2 ns
  // (run ZK). The copies are slice flip-flops that hold through their own LUT, because synthesis
  // would merge equal registers with an enable.
  // The carry stage passes only the addressed source and clears the others, so the page's pick is
  // a plain OR of registered words. A pick selected by offset_held took 12.5 to 15.0 ns (release
  // 1.1), because its select and its data each crossed half the die.
  for (genvar q = 0; q < GROUPS; q++) begin : g_field
    logic [1:0] word_select;
    logic       word_pick;                      // this group's field 0 to 3 is addressed

    copy_reg #(.WIDTH(2)) word_select_copy (
      .clk(clk_eth), .d(reg_req ? reg_addr[1:0] : word_select), .q(word_select));

    copy_reg #(.WIDTH(1)) word_pick_copy (
      .clk(clk_eth), .d(reg_req ? reg_addr[3:0] <= 4'h3 && reg_addr[11:4] == 8'(q + 1) : word_pick),
      .q(word_pick));

    always_ff @(posedge clk_eth) begin
      word_field_ok[q]    <= word_fresh[q] && !word_in_reset[q];
      word_field_value[q] <= word_snapshot[q][32*word_select +: 32];
      word_carry_ok[q]    <= word_pick && word_field_ok[q];
      word_carry_value[q] <= word_pick ? word_field_value[q] : 32'd0;
    end
  end

  // The processing snapshot is picked in the same two stages: each group's words pick their field
  // from a copy of the offset bits beside them, and the carry stage picks the group from another
  // copy. One select copy driving the whole 516-bit pick took 8.61 ns to route (run ZM).
  logic [GROUPS-1:0][31:0] proc_group_value;
  logic [1:0]              proc_group_select;   // copy of offset bits 5:4 for the group pick
  logic [1:0]              proc_group;
  logic                    proc_pick;           // a field from 4 up is addressed

  copy_reg #(.WIDTH(2)) proc_group_copy (
    .clk(clk_eth), .d(reg_req ? reg_addr[5:4] : proc_group_select), .q(proc_group_select));

  copy_reg #(.WIDTH(1)) proc_pick_copy (
    .clk(clk_eth), .d(reg_req ? reg_addr[3:0] > 4'h3 : proc_pick), .q(proc_pick));

  assign proc_group = proc_group_select - 2'd1;

  for (genvar q = 0; q < GROUPS; q++) begin : g_proc_field
    logic [3:0] proc_select;                    // copy of offset bits 3:0

    copy_reg #(.WIDTH(4)) proc_select_copy (
      .clk(clk_eth), .d(reg_req ? reg_addr[3:0] : proc_select), .q(proc_select));

    always_ff @(posedge clk_eth) begin
      proc_group_value[q] <= '0;
      unique case (proc_select)
        4'h4, 4'h5, 4'h6: proc_group_value[q] <= proc_snapshot[GROUPS*32*32'(proc_select - 4'h4) + 32*q +: 32];
        4'h7:             proc_group_value[q] <= {31'd0, proc_snapshot[GROUPS*96 + q]};
        4'h8:             proc_group_value[q] <= proc_snapshot[GROUPS*97 + 32*q +: 32];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_eth) begin
    proc_field_ok    <= proc_fresh && !proc_in_reset;
    proc_carry_ok    <= proc_pick && proc_field_ok;
    proc_carry_value <= proc_pick ? proc_group_value[proc_group] : 32'd0;
  end

  logic        pick_ok;
  logic [31:0] pick_value;

  always_comb begin
    pick_ok    = proc_carry_ok;
    pick_value = proc_carry_value;
    for (int q = 0; q < GROUPS; q++) begin
      pick_ok    = pick_ok || word_carry_ok[q];
      pick_value = pick_value | word_carry_value[q];
    end
  end

  always_ff @(posedge clk_eth) begin
    group_read_ok <= pick_ok;
    group_value   <= pick_value;
  end

  // ANSWER
  always_ff @(posedge clk_eth or posedge rst_eth[0])
    if (rst_eth[0]) begin
      reg_ack       <= 1'b0;
      reg_err       <= 1'b0;
      reg_rdata     <= '0;
      enable_reg    <= {GROUPS{1'b1}};
      realign_pulse <= '0;
    end else begin
      reg_ack       <= 1'b0;
      reg_err       <= 1'b0;
      reg_rdata     <= '0;
      realign_pulse <= '0;
      if (answer_stage) begin
        reg_ack <= 1'b1;
        if (offset_held == ADDR_CONTROL) begin
          if (write_held)
            enable_reg <= wdata_held;
          else
            reg_rdata <= {28'd0, enable_reg};
        end else if (offset_held == ADDR_REALIGN) begin
          if (write_held && (wdata_held & (word_in_reset | reset_held)) != '0)
            reg_err <= 1'b1;
          else if (write_held)
            realign_pulse <= wdata_held;
        end else if (group_field && field <= 4'h8) begin
          if (write_held || !group_read_ok)
            reg_err <= 1'b1;
          else
            reg_rdata <= group_value;
        end else
          reg_err <= 1'b1;
      end
    end

endmodule
