// Supercell energy processor on LFE5U-85F: pins, clocking, resets, supervisor and unit wiring.
module scp_top #(
  parameter bit PROC80      = 1'b1,    // 0 builds the unbuilt 120 MHz reference structure
  parameter int MULT_PER_SC = PROC80 ? 4 : 3,
  parameter int SLOTS       = PROC80 ? 2 : 3
) (
  // LINK INPUTS, LVDS (true pin of each pair)
  input  logic [31:0] link_data,      // lane 8q+l of group q
  input  logic [3:0]  link_check,
  input  logic [3:0]  link_frame,

  // TRIGGER OUTPUTS, LVCMOS15
  output logic [79:0] trig_data,      // line 20q+i of group q
  output logic [3:0]  trig_frame,
  output logic [3:0]  trig_clk,

  // ETHERNET
  input  logic        osc_25m,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  // CONTROL
  input  logic        accept,
  input  logic        bc_reset,
  output logic        busy
);

  import scp_pkg::*;

  // REGISTER BUS
  logic        reg_req, reg_wr, reg_ack, reg_err;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [15:0] page_req, page_ack, page_err;
  logic [15:0][31:0] page_rdata;
  logic [15:0] page_wr;
  logic [15:0][15:0] page_addr;
  logic [15:0][31:0] page_wdata;

  // CLOCKING
  logic [3:0] clk_edge;
  logic       clk_word_l, clk_word_r;
  logic       clk_xing, clk_proc, clk_out, clk_out90, clk_eth, clk_eth90;
  logic       lock_ul, lock_ur, lock_ll, lock_lr;
  logic [1:0] edge_stop;
  logic [1:0] divider_reset;
  logic       out_fallback;
  logic       out_mux_mode;

  clock_gen #(.PROC80(PROC80)) clocks (
    .frame_clk0(link_frame[0]), .frame_clk2(link_frame[2]), .osc_25m,
    .edge_stop, .divider_reset, .out_fallback, .out_mux_mode,
    .clk_edge, .clk_word_l, .clk_word_r, .clk_xing, .clk_proc, .clk_out, .clk_out90, .clk_eth, .clk_eth90,
    .lock_ul, .lock_ur, .lock_ll, .lock_lr
  );

  // ETHERNET DOMAIN RESET
  // The Ethernet PLL is the only one whose reference never stops, so its lock alone resets
  // the register domain.
  logic rst_eth_root;
  logic rst_rx;

  reset_sync reset_eth (.clk(clk_eth), .rst_in(!lock_lr), .rst_out(rst_eth_root));

  // ETHERNET RESET COPIES
  // Every unit's clk_eth side takes its own copy, or several where it has more than about 600
  // flip-flops, because the root reaching 5,316 flip-flops over the die was the worst clk_eth
  // path of the full image. All copies leave reset in the same cycle, one after the root, so no
  // page answers while another is still held.
  localparam int ETH_RESETS = 16;

  logic [ETH_RESETS-1:0] rst_eth;

  copy_reset #(.WIDTH(ETH_RESETS)) eth_reset_copies (
    .clk(clk_eth), .rst_in(!lock_lr), .root(rst_eth_root), .q(rst_eth));

  // LOCKS IN clk_eth
  logic lock_ul_eth, lock_ur_eth, lock_ll_eth;

  cdc_sync #(.WIDTH(3)) lock_sync (
    .clk(clk_eth), .rst(rst_eth[0]), .d({lock_ll, lock_ur, lock_ul}), .q({lock_ll_eth, lock_ur_eth, lock_ul_eth}));

  // FREQUENCY CHECKS
  logic [15:0] word_freq_l, word_freq_r, xing_freq;
  logic        word_good_l, word_good_r, xing_good;

  freq_meter #(.WINDOW(256), .EXPECTED(41), .TOLERANCE(3)) meter_word_l (
    .clk_watch(clk_word_l), .clk_eth, .rst_eth(rst_eth[0]), .count(word_freq_l), .good(word_good_l));
  freq_meter #(.WINDOW(256), .EXPECTED(41), .TOLERANCE(3)) meter_word_r (
    .clk_watch(clk_word_r), .clk_eth, .rst_eth(rst_eth[0]), .count(word_freq_r), .good(word_good_r));
  freq_meter #(.WINDOW(256), .EXPECTED(20), .TOLERANCE(3)) meter_xing (
    .clk_watch(clk_xing), .clk_eth, .rst_eth(rst_eth[0]), .count(xing_freq), .good(xing_good));

  // SUPERVISOR
  logic [3:0]  group_aligned_eth;
  logic [3:0]  group_ok_eth;
  logic [1:0]  hold_word;
  logic        hold_path;
  logic [3:0]  arm_group;
  logic        path_up;
  logic [1:0]  side_up;
  logic [1:0]  path_state;
  logic [15:0] loss_count, recovery_count, retry_count;
  logic [19:0] recovery_cycles;
  logic        force_fallback;
  logic        restart_request;

  supervisor supervise (
    .clk_eth, .rst_eth(rst_eth[0]),
    .lock_ul(lock_ul_eth), .lock_ur(lock_ur_eth), .lock_ll(lock_ll_eth),
    .word_good_l, .word_good_r, .xing_good,
    .group_aligned(group_aligned_eth), .group_ok(group_ok_eth),
    .force_fallback, .restart_request,
    .edge_stop, .divider_reset, .out_fallback, .out_mux_mode,
    .hold_word, .hold_path, .arm_group, .path_up,
    .side_up, .path_state, .loss_count, .recovery_count, .retry_count, .recovery_cycles
  );

  // DOMAIN RESETS
  // Each is asserted at once by its PLL's lock, the supervisor or the register bus (the output
  // domain's register-bus reset 128 ns late, below), and released on its own clock. The receive
  // domain's register-bus reset is a pulse of fixed length from page 0, which ends by itself.
  logic [5:0] domain_reset;        // {rx (pulse), word_r, word_l, out, proc, xing}

  // An output reset from the register bus first disarms the output and takes effect 16 cycles
  // (128 ns, more than a crossing and the arming synchronizer) later, because an asynchronous
  // reset of the output cells in the middle of a frame would send the receiver a cut frame.
  logic out_reset_apply;

  hold_timer #(.CYCLES(16)) out_reset_hold (
    .clk(clk_eth), .rst(rst_eth[0]), .condition(domain_reset[2]), .flag(out_reset_apply));

  logic proc_reset_request;
  logic word_l_reset_request, word_r_reset_request;

  assign proc_reset_request   = !lock_ll || hold_path || domain_reset[1];
  assign word_l_reset_request = !lock_ul || hold_word[0] || domain_reset[3];
  assign word_r_reset_request = !lock_ur || hold_word[1] || domain_reset[4];

  logic rst_xing, rst_xing_lock, rst_proc_root, rst_out, rst_word_l_root, rst_word_r_root;

  reset_sync reset_xing   (.clk(clk_xing),   .rst_in(!lock_ll || hold_path || domain_reset[0]), .rst_out(rst_xing));
  reset_sync reset_lock   (.clk(clk_xing),   .rst_in(!lock_ll),                                 .rst_out(rst_xing_lock));
  reset_sync reset_proc   (.clk(clk_proc),   .rst_in(proc_reset_request),                       .rst_out(rst_proc_root));
  reset_sync reset_out    (.clk(clk_out),    .rst_in(!lock_lr || out_reset_apply),              .rst_out(rst_out));
  reset_sync reset_word_l (.clk(clk_word_l), .rst_in(word_l_reset_request),                     .rst_out(rst_word_l_root));
  reset_sync reset_word_r (.clk(clk_word_r), .rst_in(word_r_reset_request),                     .rst_out(rst_word_r_root));

  // PROCESSING RESET COPIES
  // Each unit of clk_proc takes its own copy of the reset, because one register driving the
  // resets of every unit took 14.6 ns to route in the full image. The filter array takes one more
  // copy for each two or three supercells of a band (three or four in the 120 MHz structure, whose
  // supercells have fewer flip-flops). Every copy, and the status seen by clk_eth, leaves reset in
  // the same cycle, one after the root. The handover reader takes one more copy for the state of
  // each receive group, which is placed beside that group's corner of the die. The filter's register
  // page takes a copy apart from the array's (rst_proc[11]), because the array's copy reached it
  // at 12.6 ns (run ZK).
  localparam int CELL_RESETS = PROC80 ? 12 : 9;

  logic [11:0]            rst_proc;
  logic [CELL_RESETS-1:0] rst_filter_cells;
  logic [3:0]             rst_proc_group;

  copy_reset #(.WIDTH(16 + CELL_RESETS)) proc_reset_copies (
    .clk(clk_proc), .rst_in(proc_reset_request), .root(rst_proc_root), .q({rst_proc_group, rst_filter_cells, rst_proc}));

  // WORD RESET COPIES
  // Each receive group takes its own copy of its side's reset (one net reached both groups of a
  // side, 1,606 flip-flops), released in the same cycle as the other group's.
  logic [3:0] rst_word_group;

  copy_reset #(.WIDTH(2)) word_l_reset_copies (
    .clk(clk_word_l), .rst_in(word_l_reset_request), .root(rst_word_l_root), .q(rst_word_group[1:0]));

  copy_reset #(.WIDTH(2)) word_r_reset_copies (
    .clk(clk_word_r), .rst_in(word_r_reset_request), .root(rst_word_r_root), .q(rst_word_group[3:2]));

  logic [5:0] domain_in_reset;

  cdc_sync #(.WIDTH(6), .RESET_VALUE(6'h3F)) reset_status_sync (
    .clk(clk_eth), .rst(rst_eth[0]),
    .d({rst_rx, rst_word_group[2], rst_word_group[0], rst_out, rst_proc[0], rst_xing}), .q(domain_in_reset));

  // CROSSING CLOCK DOMAIN
  logic        xing_toggle;
  logic [31:0] xnum;
  logic        accept_xing;
  logic [31:0] accept_xnum;

  crossing_counter crossings (
    .clk_xing, .rst_xing, .rst_lock(rst_xing_lock), .bc_reset_pin(bc_reset), .accept_pin(accept),
    .xing_toggle, .xnum, .accept_pulse(accept_xing), .accept_xnum
  );

  // CROSSING PHASE IN clk_proc AND clk_out
  logic        xing_start_proc, xing_start_out;
  logic [31:0] xnum_proc, xnum_out;

  crossing_phase #(.CYCLES(SLOTS)) phase_proc (
    .clk(clk_proc), .rst(rst_proc[0]), .xing_toggle, .xnum,
    .xing_start(xing_start_proc), .slot(), .xnum_local(xnum_proc));

  crossing_phase #(.CYCLES(2)) phase_out (
    .clk(clk_out), .rst(rst_out), .xing_toggle, .xnum,
    .xing_start(xing_start_out), .slot(), .xnum_local(xnum_out));

  // ARMING IN THE PROCESSING DOMAIN
  logic [3:0] arm_proc;

  cdc_sync #(.WIDTH(4)) arm_proc_sync (.clk(clk_proc), .rst(rst_proc[0]), .d(arm_group), .q(arm_proc));

  // RECEIVE GROUPS
  // Frame clock pads 0 and 2 also feed PLL_UL, PLL_LL and PLL_UR, and nextpnr places no capture
  // cell on such a pad, so groups 0 and 2 align from their check lanes alone.
  localparam int ENTRY_W = LANES * SAMPLE_W + SEQ_W + 1;

  logic [3:0]  clk_word_group;
  logic [3:0][HANDOVER_DEPTH*ENTRY_W-1:0] hand_entry;
  logic [3:0][5:0]  last_seq;
  logic [3:0][31:0] group_status, group_eye, group_crc_errors, group_frame_errors;
  logic [3:0]  group_realign;
  logic [3:0]  group_aligned;

  assign clk_word_group = {clk_word_r, clk_word_r, clk_word_l, clk_word_l};

  for (genvar q = 0; q < 4; q++) begin : g_rx
    rx_group #(.FRAME_CAPTURED(q == 1 || q == 3)) rx (
      .clk_edge(clk_edge[q]), .clk_word(clk_word_group[q]), .rst_word(rst_word_group[q]),
      .lane_in({link_frame[q], link_check[q], link_data[8 * q +: 8]}), .realign(group_realign[q]),
      .hand_entry(hand_entry[q]), .last_seq(last_seq[q]),
      .status(group_status[q]), .eye(group_eye[q]),
      .crc_errors(group_crc_errors[q]), .frame_errors(group_frame_errors[q])
    );
    assign group_aligned[q] = group_status[q][0];
  end

  // CRC ERRORS IN clk_eth
  // Bit 0 of a group's error counter toggles once per error, at most once per crossing.
  logic [3:0] crc_toggle_eth;
  logic [3:0] crc_toggle_seen;
  logic [3:0] crc_error_eth;

  for (genvar q = 0; q < 4; q++) begin : g_crc
    cdc_sync crc_sync (.clk(clk_eth), .rst(rst_eth[0]), .d(group_crc_errors[q][0]), .q(crc_toggle_eth[q]));
  end

  always_ff @(posedge clk_eth or posedge rst_eth[0])
    if (rst_eth[0]) crc_toggle_seen <= '0;
    else            crc_toggle_seen <= crc_toggle_eth;

  assign crc_error_eth = crc_toggle_eth ^ crc_toggle_seen;

  cdc_sync #(.WIDTH(4)) aligned_sync (.clk(clk_eth), .rst(rst_eth[0]), .d(group_aligned), .q(group_aligned_eth));

  // HANDOVER TO clk_proc
  logic        hv_valid;
  logic [31:0] hv_xnum;
  logic [31:0][13:0] hv_lane;
  logic [3:0]  hv_ok;
  logic [3:0][3:0] hv_ok_copies;        // three for the bands of ok bits, one for clk_eth
  logic [3:0]  rx_group_enable;
  logic [3:0]  rx_armed;
  logic [3:0][31:0] rx_accepted, rx_rejected, rx_seq_errors;
  logic [3:0]  rx_realign_request;
  logic [3:0][31:0] rx_realigns;

  // The read at 75.0 ns follows the earliest write of the next crossing (73.6 ns), so at 80 MHz the
  // reader takes last_seq on the falling edge before it (68.75 ns), inside its 61.1 to 73.6 ns.
  rx_handover_rd #(.SLOTS(SLOTS), .READ_SLOT(PROC80 ? 3 : 5), .ARM_ON_FALL(PROC80), .OK_COPIES(4)) handover_rx (
    .clk_proc, .rst_proc(rst_proc[1]), .rst_group(rst_proc_group), .xing_start(xing_start_proc), .xnum(xnum_proc),
    .path_enable(arm_proc[0]), .group_enable(rx_group_enable & arm_proc),
    .hand_entry, .last_seq, .group_aligned,
    .hv_valid, .hv_xnum, .hv_lane, .hv_ok, .hv_ok_copies,
    .armed(rx_armed), .accepted(rx_accepted), .rejected(rx_rejected), .seq_errors(rx_seq_errors),
    .realign_request(rx_realign_request), .realigns(rx_realigns)
  );

  cdc_sync #(.WIDTH(4)) group_ok_sync (.clk(clk_eth), .rst(rst_eth[0]), .d(hv_ok_copies[3]), .q(group_ok_eth));

  // CROSSBAR
  logic        xb_valid;
  logic [31:0] xb_xnum;
  logic [31:0][13:0] xb_sample;
  logic [31:0] xb_ok;
  logic        xb_map_sel;
  logic [1:0][31:0][4:0] xb_map;
  logic        xb_switch_request, xb_switch_pending;
  logic [31:0] xb_switch_xnum, xb_switch_effective_xnum;
  logic [7:0]  xb_switch_count;

  // The supercells take xb_valid from eight copies, one per four neighbours, because the one
  // register reached the enables of all 32 cells across the bands (run AH).
  localparam int CELL_VALIDS = 8;

  logic [CELL_VALIDS-1:0] xb_valid_cells;

  // hv_ok reaches the crossbar in its second stage, so xb_ok leaves with xb_sample in the image and
  // a cycle after it at 120 MHz, where the filter registers x before the multipliers.
  crossbar #(.VALID_COPIES(CELL_VALIDS), .OK_LAG(PROC80 ? 0 : 1), .OK_COPIES(3)) xbar (
    .clk(clk_proc), .rst(rst_proc[2]), .hv_valid, .hv_xnum, .hv_lane, .hv_ok(hv_ok_copies[2:0]),
    .map(xb_map), .switch_request(xb_switch_request), .switch_xnum(xb_switch_xnum),
    .switch_pending(xb_switch_pending), .switch_effective_xnum(xb_switch_effective_xnum),
    .switch_count(xb_switch_count),
    .xb_valid, .xb_valid_copies(xb_valid_cells), .xb_xnum, .xb_sample, .xb_ok, .xb_map_sel
  );

  // FILTER ARRAY
  logic        fa_valid;
  logic        fa_valid_early;
  logic [31:0] fa_xnum;
  logic [31:0][17:0] fa_e;
  logic [31:0][23:0] fa_et;
  logic [31:0] fa_bad;
  logic [31:0][13:0] fa_sample;
  logic        fa_bank, fa_mixed, fa_restored;
  // Three cycles from xb_valid to fa_valid in the image, with the pedestal subtraction in front of
  // the operand registers and the saturation in the last (five at 120 MHz).
  filter_unit #(.MULT_PER_SC(MULT_PER_SC), .SLOTS(SLOTS), .BANK_STAGE(0), .PED_STAGE(PROC80 ? 0 : 1), .MULT_PIPE(0),
                .SAT_STAGE(PROC80 ? 0 : 1), .OK_LAG(PROC80 ? 0 : 1), .CELL_RESETS(CELL_RESETS), .CELL_VALIDS(CELL_VALIDS)) filter (
    .clk_proc, .rst_proc(rst_proc[3]), .rst_cells(rst_filter_cells), .rst_regs(rst_proc[11]), .xing_start(xing_start_proc),
    .xb_valid, .xb_valid_cells, .xb_xnum, .xb_sample, .xb_ok,
    .fa_valid, .fa_valid_early, .fa_xnum, .fa_e, .fa_et, .fa_bad, .fa_sample, .fa_bank, .fa_mixed, .fa_restored,
    .clk_eth, .rst_eth(rst_eth[3]), .reg_req(page_req[PAGE_FILTER]), .reg_wr(page_wr[PAGE_FILTER]), .reg_addr(page_addr[PAGE_FILTER]), .reg_wdata(page_wdata[PAGE_FILTER]),
    .reg_ack(page_ack[PAGE_FILTER]), .reg_err(page_err[PAGE_FILTER]), .reg_rdata(page_rdata[PAGE_FILTER])
  );

  // GROUP VALIDITY OF THE RECORDED CROSSING
  // hv_ok is kept per crossing in a four-entry queue, written the cycle after hv_valid and read
  // with fa_valid, so the record carries the check result of its own crossing. Every crossing
  // passes from hv_valid to fa_valid in order and in a fixed number of cycles, two crossings in
  // the image, so the queue is indexed by counts of the two strobes and not by crossing numbers,
  // which a bc reset clears while crossings are in flight.
  logic [3:0][3:0] group_ok_table;
  logic [3:0]      fa_group_ok;
  logic            hv_ok_valid;
  logic [1:0]      group_ok_write;
  logic [1:0]      group_ok_read;

  always_ff @(posedge clk_proc or posedge rst_proc[0])
    if (rst_proc[0]) begin
      hv_ok_valid    <= 1'b0;
      group_ok_table <= '0;
      group_ok_write <= '0;
      group_ok_read  <= '0;
    end else begin
      hv_ok_valid <= hv_valid;
      if (hv_ok_valid) begin
        group_ok_table[group_ok_write] <= hv_ok;
        group_ok_write                 <= group_ok_write + 1'b1;
      end
      if (fa_valid) group_ok_read <= group_ok_read + 1'b1;
    end

  assign fa_group_ok = group_ok_table[group_ok_read];

`ifndef SYNTHESIS
  // QUEUE ORDER CHECK
  logic [3:0][31:0] group_ok_xnum;

  always_ff @(posedge clk_proc)
    if (!rst_proc[0] && hv_ok_valid) group_ok_xnum[group_ok_write] <= hv_xnum;

  always_ff @(posedge clk_proc)
    if (!rst_proc[0] && fa_valid && group_ok_xnum[group_ok_read] != fa_xnum)
      $error("scp_top: group-ok entry of crossing %0d read for crossing %0d", group_ok_xnum[group_ok_read], fa_xnum);
`endif

  // SELECTION
  localparam int SEL_VALIDS = PROC80 ? 32 : 4;

  logic [SEL_VALIDS-1:0] sel_valid;
  logic [31:0] sel_xnum;
  select_word_t [31:0] sel_word;
  logic [17:0] sel_t_high, sel_t_neg;
  logic [1:0]  sel_sh_high, sel_sh_mid, sel_sh_neg;
  logic [2:0]  sel_code_shift;
  logic        sel_settings_update;
  logic [31:0] sel_settings_xnum;
  logic [7:0]  sel_settings_count;

  // The copies of sel_valid are registered from a valid one cycle ahead of fa_valid in the image,
  // one per supercell because the held codes of all 32 took 16 ns from fa_valid alone (run ZF).
  // At 120 MHz they are made from xb_valid, five cycles ahead of fa_valid.
  select_array #(.VALID_COPIES(SEL_VALIDS), .VALID_LEAD(PROC80 ? 1 : 5)) selection (
    .clk(clk_proc), .rst(rst_proc[4]), .lead_valid(PROC80 ? fa_valid_early : xb_valid), .fa_valid, .fa_xnum, .fa_e, .fa_et, .fa_bad,
    .t_high(sel_t_high), .t_neg(sel_t_neg), .sh_high(sel_sh_high), .sh_mid(sel_sh_mid), .sh_neg(sel_sh_neg),
    .code_shift(sel_code_shift), .settings_update(sel_settings_update),
    .settings_xnum(sel_settings_xnum), .settings_count(sel_settings_count),
    .sel_valid, .sel_xnum, .word(sel_word)
  );

  // OUTPUT HANDOVER AND FRAMER
  logic [3:0]  ho_start, ho_send;
  logic [31:0] ho_xnum;
  logic [31:0][9:0] ho_code;
  logic [3:0]  out_armed;
  logic        out_clock_stopped;
  logic        crossing_sent, crossing_idle;

  // With clk_proc equal to clk_out the handover is a delay line. The codes of crossing n take the
  // clk_out edge of 150.0 ns after its frame edge, slot 1 of crossing n + 4, which is also where
  // the 120 MHz structure reads the entry it wrote at 133.3 ns.
  out_handover #(.SAME_CLOCK(PROC80), .LAT_OUT(4), .READ_SLOT(1), .LINE_DELAY(0), .WRITE_COPIES(SEL_VALIDS)) handover_out (
    .clk_proc, .rst_proc(rst_proc[5]), .sel_valid, .sel_xnum, .word(sel_word),
    .clk_out, .rst_out, .xing_start_out, .xnum_out, .armed(out_armed),
    .ho_start, .ho_send, .ho_xnum, .ho_code
  );

  out_framer #(.PAD_CYCLES(0)) framer (
    .clk_out, .clk_out90, .rst_out, .clock_stopped(out_clock_stopped), .ho_start, .ho_send, .ho_code,
    .out_data(trig_data), .out_frame(trig_frame), .out_clock(trig_clk),
    .crossing_sent, .crossing_idle
  );

  // REGISTER DECODER AND PAGES
  reg_decode decode (
    .clk_eth, .rst_eth(rst_eth[1]), .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .page_req, .page_wr, .page_addr, .page_wdata, .page_ack, .page_err, .page_rdata
  );

  assign page_ack[15:9]   = '0;
  assign page_err[15:9]   = '0;
  assign page_rdata[15:9] = '0;

  global_regs #(.PROC80(PROC80), .SLOTS(SLOTS)) globals (
    .clk_eth, .rst_eth(rst_eth[2]),
    .page_req(page_req[PAGE_GLOBAL]), .reg_wr(page_wr[PAGE_GLOBAL]), .reg_addr(page_addr[PAGE_GLOBAL]), .reg_wdata(page_wdata[PAGE_GLOBAL]),
    .page_ack(page_ack[PAGE_GLOBAL]), .page_err(page_err[PAGE_GLOBAL]), .page_rdata(page_rdata[PAGE_GLOBAL]),
    .lock({lock_lr, lock_ll_eth, lock_ur_eth, lock_ul_eth}),
    .word_good_l, .word_good_r, .xing_good, .word_freq_l, .word_freq_r, .xing_freq,
    .group_aligned(group_aligned_eth), .group_ok(group_ok_eth), .crc_error(crc_error_eth),
    .domain_in_reset, .path_up, .out_fallback, .side_up, .path_state,
    .loss_count, .recovery_count, .retry_count, .recovery_cycles,
    .domain_reset, .force_fallback, .restart_request
  );

  xbar_regs xbar_page (
    .clk_eth, .rst_eth(rst_eth[5:4]), .reg_req(page_req[PAGE_XBAR]), .reg_wr(page_wr[PAGE_XBAR]), .reg_addr(page_addr[PAGE_XBAR]), .reg_wdata(page_wdata[PAGE_XBAR]),
    .reg_ack(page_ack[PAGE_XBAR]), .reg_err(page_err[PAGE_XBAR]), .reg_rdata(page_rdata[PAGE_XBAR]),
    .clk_proc, .rst_proc(rst_proc[6]), .map(xb_map), .switch_request(xb_switch_request), .switch_xnum(xb_switch_xnum),
    .switch_pending(xb_switch_pending), .switch_effective_xnum(xb_switch_effective_xnum),
    .switch_count(xb_switch_count)
  );

  select_regs select_page (
    .clk_eth, .rst_eth(rst_eth[6]), .reg_req(page_req[PAGE_SELECT]), .reg_wr(page_wr[PAGE_SELECT]), .reg_addr(page_addr[PAGE_SELECT]), .reg_wdata(page_wdata[PAGE_SELECT]),
    .reg_ack(page_ack[PAGE_SELECT]), .reg_err(page_err[PAGE_SELECT]), .reg_rdata(page_rdata[PAGE_SELECT]),
    .clk_proc, .rst_proc(rst_proc[7]), .t_high(sel_t_high), .t_neg(sel_t_neg), .sh_high(sel_sh_high), .sh_mid(sel_sh_mid),
    .sh_neg(sel_sh_neg), .code_shift(sel_code_shift), .settings_update(sel_settings_update),
    .settings_xnum(sel_settings_xnum), .settings_count(sel_settings_count)
  );

  out_regs output_page (
    .clk_eth, .rst_eth(rst_eth[7]), .reg_req(page_req[PAGE_OUTPUT]), .reg_wr(page_wr[PAGE_OUTPUT]), .reg_addr(page_addr[PAGE_OUTPUT]), .reg_wdata(page_wdata[PAGE_OUTPUT]),
    .reg_ack(page_ack[PAGE_OUTPUT]), .reg_err(page_err[PAGE_OUTPUT]), .reg_rdata(page_rdata[PAGE_OUTPUT]),
    .path_up(path_up && !domain_reset[2]), .clk_out, .rst_out, .lock_main(lock_ll), .armed(out_armed), .clock_stopped(out_clock_stopped),
    .crossing_sent, .crossing_idle
  );

  rx_regs rx_page (
    .clk_eth, .rst_eth(rst_eth[10:8]), .reg_req(page_req[PAGE_RX]), .reg_wr(page_wr[PAGE_RX]), .reg_addr(page_addr[PAGE_RX]), .reg_wdata(page_wdata[PAGE_RX]),
    .reg_ack(page_ack[PAGE_RX]), .reg_err(page_err[PAGE_RX]), .reg_rdata(page_rdata[PAGE_RX]),
    .clk_word(clk_word_group), .rst_word(rst_word_group), .group_status, .group_eye, .group_crc_errors,
    .group_frame_errors, .group_realign,
    .clk_proc, .rst_proc(rst_proc[8]), .accepted(rx_accepted), .rejected(rx_rejected), .seq_errors(rx_seq_errors),
    .armed(rx_armed), .realign_request(rx_realign_request), .realigns(rx_realigns), .group_enable(rx_group_enable)
  );

  // READOUT AND MONITOR
  // The readout also closes while the crossing clock's domain alone is reset, from the request on
  // until the reset has ended in clk_xing, because accepts are not sampled then and only clk_eth
  // sees them, so each must get its empty event.
  logic readout_path_up;
  assign readout_path_up = path_up && !domain_reset[0] && !domain_in_reset[0];

  // The readout takes the accept both as sampled on the crossing clock and as the raw pin, which
  // it counts in clk_eth so that accepts are seen while the crossing clock is stopped.
  logic [31:0] evt_data;
  logic        evt_valid, evt_last, evt_ready;
  logic        accept_seen, event_sent, event_empty;

  readout #(.SLOTS(SLOTS)) readout_unit (
    .clk_xing, .rst_xing, .accept_xing, .accept_xnum,
    .clk_proc, .rst_proc(rst_proc[9]), .xing_start(xing_start_proc), .start_xnum(xnum_proc),
    .rec_valid(fa_valid), .rec_xnum(fa_xnum), .rec_sample(fa_sample), .rec_e(fa_e),
    .rec_group_ok(fa_group_ok), .rec_restored(fa_restored), .rec_armed(arm_proc[0]), .rec_bank(fa_bank), .rec_mixed(fa_mixed),
    .clk_eth, .rst_eth(rst_eth[11]), .accept_async(accept), .path_up(readout_path_up), .busy,
    .evt_data, .evt_valid, .evt_last, .evt_ready,
    .reg_req(page_req[PAGE_READOUT]), .reg_wr(page_wr[PAGE_READOUT]), .reg_addr(page_addr[PAGE_READOUT]), .reg_wdata(page_wdata[PAGE_READOUT]),
    .page_ack(page_ack[PAGE_READOUT]), .page_err(page_err[PAGE_READOUT]), .page_rdata(page_rdata[PAGE_READOUT]),
    .accept_seen, .event_sent, .event_empty
  );

  monitor #(.SLOTS(SLOTS)) monitor_unit (
    .clk_proc, .rst_proc(rst_proc[10]), .rec_valid(fa_valid), .rec_xnum(fa_xnum), .rec_sample(fa_sample),
    .rec_group_ok(fa_group_ok), .rec_armed(arm_proc[0]),
    .clk_eth, .rst_eth(rst_eth[12]), .accept_seen, .event_sent, .event_empty, .busy,
    .reg_req(page_req[PAGE_MONITOR]), .reg_wr(page_wr[PAGE_MONITOR]), .reg_addr(page_addr[PAGE_MONITOR]), .reg_wdata(page_wdata[PAGE_MONITOR]),
    .page_ack(page_ack[PAGE_MONITOR]), .page_err(page_err[PAGE_MONITOR]), .page_rdata(page_rdata[PAGE_MONITOR])
  );

  // ETHERNET
  logic mdio_in, mdio_out, mdio_oe;

  assign mdio    = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in = mdio;

  eth_top eth (
    .clk_eth, .clk_eth90, .rst_eth(rst_eth[15:13]), .clk_rx(rgmii_rxc), .rx_reset(domain_reset[5]), .rst_rx,
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .mdc, .mdio_in, .mdio_out, .mdio_oe, .phy_reset_n,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .page_ack(page_ack[PAGE_ETH]), .page_err(page_err[PAGE_ETH]), .page_rdata(page_rdata[PAGE_ETH]),
    .evt_data, .evt_valid, .evt_last, .evt_ready
  );

endmodule
