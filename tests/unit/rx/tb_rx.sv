// Both receive group variants and the handover reader against a 560 Mb/s link model, self-checking.
`timescale 1ps/1fs
module tb_rx;
  import scp_pkg::*;

  localparam int    ENTRY_W    = LANES * SAMPLE_W + SEQ_W + 1;
  localparam real   XING       = 25000.0;           // ps per crossing
  localparam real   UI         = XING / 14.0;
  localparam real   T0         = 1000000.0;         // start of crossing 0 on frame clock 0
  localparam real   EDGE_PHASE = 400.0;             // edge clock against frame clock 0
  localparam int    READ_SLOT  = 7;                 // 120 MHz reference structure, read at 66.7 ns
  localparam int    SLOTS      = 3;
  localparam int    READ_SLOT_80 = 5;               // the image's 80 MHz structure, read at 75.0 ns
  localparam int    SLOTS_80   = 2;
  localparam real   MARGIN_PS  = 1000.0;            // write-to-read margin required in simulation
  localparam real   WRITE_EARLIEST = 48600.0;       // handover write window that sets the latency
  localparam real   WRITE_LATEST   = 61150.0;
  localparam real   ARM_MARGIN_80 = 4000.0;        // least margin of the 80 MHz arming source either side of its sample
  // Frame clock 0 reaches PLL_LL through general routing (make clock-probe). The 120 MHz structure
  // keeps the latest difference to PLL_UL routed at speed 8, and the 80 MHz structure's lead leaves
  // at most the tolerance of the probe's check.
  localparam real   PROC_LAG_PS    = 4090.0;
  localparam real   PROC_LAG_PS_80 = 500.0;
  localparam real   READ_EDGE      = (READ_SLOT + 1) * XING / SLOTS + PROC_LAG_PS;
  localparam real   READ_EDGE_80   = (READ_SLOT_80 + 1) * XING / SLOTS_80 + PROC_LAG_PS_80;
  localparam real   TAP_PS     = 25.0;              // DELAYF model step
  localparam real   WINDOW_PS  = 150.0;             // IDDR71B model setup and hold
  localparam real   ALIGN_LIMIT = 30.0e6;           // alignment after a reset, both variants
  localparam real   CENTRE_LOSS = 50.0;             // eye margin given away against the best tap
  localparam int    SWEEP_STEP  = 2;                // taps per eye-search step of both variants
  localparam real   SPREAD_EDGE = 300.0;            // lane skew of the link, each side of nominal
  localparam int    REALIGN_RUN = 256;              // rejected crossings in a row that realign a group
  localparam real   RECOVERY_LIMIT = 100.0e6;       // fault end to the first good crossing, both groups

  // Sequence states of GROUP_STATUS [19:16]
  localparam logic [3:0] SWEEP_MOVE  = 4'd3;
  localparam logic [3:0] CENTRE_LOAD = 4'd4;
  localparam logic [3:0] CENTRE_MOVE = 4'd5;
  localparam logic [3:0] SLIP_SETTLE = 4'd6;

  // Boundary search at the eye centre, in words: 13 wrong boundaries of 5 settling words and one
  // crossing each, the right one with 5 words and 8 crossings, and the first entry one crossing later.
  localparam int    CENTRE_SEARCH_WORDS = 13 * (5 + 2) + (5 + 2 * 8) + 2;

  // LINK MODEL STATE
  real    group_skew = 0.0;
  real    lane_skew [10];
  bit     link_stopped = 1'b0;
  bit     stuck_lane   = 1'b0;
  bit     stuck_check  = 1'b0;
  longint crc_error_at = -1;
  longint seq_jump_at  = -1;                       // from this crossing on the sequence runs ahead
  int     seq_jump     = 0;

  // CLOCKS
  logic pll_edge = 1'b0;
  logic edge_stop = 1'b0;
  logic clk_edge_sync;
  logic clk_edge;
  logic clk_word;
  logic divider_rst = 1'b1;
  logic clk_proc = 1'b0;

  initial begin
    automatic longint k = 0;
    forever begin
      automatic real t;
      t = T0 + EDGE_PHASE + k * UI - 20.0 * XING;
      if (t > $realtime) #(t - $realtime);
      pll_edge = ~pll_edge;
      k++;
    end
  end

  ECLKSYNCB edge_sync (.ECLKI(pll_edge), .STOP(edge_stop), .ECLKO(clk_edge_sync));
  ECLKBRIDGECS edge_bridge (.CLK0(clk_edge_sync), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(clk_edge));
  CLKDIVF #(.DIV("3.5")) divider (.CLKI(clk_edge), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(clk_word));

  initial begin
    automatic longint k = 0;
    forever begin
      automatic real t;
      t = T0 + PROC_LAG_PS + k * XING / 6.0 - 20.0 * XING;
      if (t > $realtime) #(t - $realtime);
      clk_proc = ~clk_proc;
      k++;
    end
  end

  logic clk_proc80 = 1'b0;

  initial begin
    automatic longint k = 0;
    forever begin
      automatic real t;
      t = T0 + PROC_LAG_PS_80 + k * XING / 4.0 - 20.0 * XING;
      if (t > $realtime) #(t - $realtime);
      clk_proc80 = ~clk_proc80;
      k++;
    end
  end

  logic clk_eth = 1'b0;
  always #4000 clk_eth = ~clk_eth;

  // LINK MODEL
  function automatic logic [13:0] sample_of(longint n, int l);
    logic [31:0] h;
    if (l == 0) return 14'(n);
    h = 32'(n) * 32'h9E3779B1 + 32'(l) * 32'h85EBCA77;
    return 14'(h >> 11);
  endfunction

  // CRC of crossing n with its sample words, sequence number seq and lane 3 given apart.
  function automatic logic [7:0] crc_with(longint n, logic [5:0] seq, logic [13:0] lane3);
    logic [117:0] message;
    logic [7:0]   crc = 8'hFF;
    for (int l = 0; l < 8; l++)
      message[117 - 14*l -: 14] = (l == 3) ? lane3 : sample_of(n, l);
    message[5:0] = seq;
    for (int b = 117; b >= 0; b--) begin
      logic feedback = crc[7] ^ message[b];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc_of(longint n, logic [5:0] seq);
    return crc_with(n, seq, sample_of(n, 3));
  endfunction

  function automatic logic [5:0] sent_seq(longint n);
    return 6'(n + ((seq_jump_at >= 0 && n >= seq_jump_at) ? seq_jump : 0));
  endfunction

  // Whether crossing n passes its CRC with lane 3 held high over any part of its word. One crossing
  // in 256 does, and the group check cannot reject it.
  function automatic bit stuck_passes(longint n);
    logic [13:0] ones_after;
    for (int b = 0; b <= 14; b++) begin
      ones_after = 14'h3FFF >> b;
      if ((sample_of(n, 3) | ones_after) != sample_of(n, 3) &&
          crc_with(n, 6'(n), sample_of(n, 3) | ones_after) == crc_of(n, 6'(n)))
        return 1'b1;
      if ((sample_of(n, 3) | ~ones_after) != sample_of(n, 3) &&
          crc_with(n, 6'(n), sample_of(n, 3) | ~ones_after) == crc_of(n, 6'(n)))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  logic [9:0] lane_in = '0;

  for (genvar i = 0; i < 10; i++) begin : g_serializer
    initial begin
      automatic longint      n = -20;
      automatic int          b = 0;
      automatic logic [13:0] word = '0;
      forever begin
        automatic real t;
        t = T0 + n * XING + b * UI + group_skew + lane_skew[i];
        if (t > $realtime) #(t - $realtime);
        if (b == 0) begin
          if (i == 9)
            word = 14'h3F80;
          else if (i == 8)
            word = {sent_seq(n), crc_of(n, sent_seq(n)) ^ ((n == crc_error_at) ? 8'h01 : 8'h00)};
          else
            word = sample_of(n, i);
        end
        if (!link_stopped)
          lane_in[i] = ((stuck_lane && i == 3) || (stuck_check && i == 8)) ? 1'b1 : word[13 - b];
        b++;
        if (b == 14) begin
          b = 0;
          n++;
        end
      end
    end
  end

  // CROSSING PHASE IN CLK_PROC
  // strobes_held stands for a reset of the crossing domain: no crossing starts while the numbers run on.
  bit          strobes_held = 1'b0;
  logic [1:0]  slot = 2'd2;
  logic        xing_start = 1'b0;
  bit          xing_held = 1'b0;                 // no crossing starts, as in a crossing-domain reset
  logic [31:0] xnum = 32'hFFFF_FFEB;

  always @(posedge clk_proc) begin
    slot       <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    xing_start <= (slot == 2'd2) && !xing_held && !strobes_held;
    if (slot == 2'd2)
      xnum <= xnum + 32'd1;
  end

  logic        slot80 = 1'b1;
  logic        xing_start80 = 1'b0;
  logic [31:0] xnum80 = 32'hFFFF_FFEB;

  always @(posedge clk_proc80) begin
    slot80       <= ~slot80;
    xing_start80 <= slot80 && !xing_held && !strobes_held;
    if (slot80)
      xnum80 <= xnum80 + 32'd1;
  end

  // DEVICES UNDER TEST
  logic        rst_word = 1'b1;
  logic        rst_proc = 1'b1;
  logic        realign  = 1'b0;
  logic        path_enable = 1'b1;
  logic [3:0]  group_enable = 4'b0011;

  logic [HANDOVER_DEPTH*ENTRY_W-1:0] hand_entry;
  logic [SEQ_W-1:0]  last_seq;
  logic [31:0]       status, eye, crc_errors, frame_errors;

  // Group 0 aligns from its frame lane, group 1 from its check lane, on the same link and word clock.
  rx_group dut (
    .clk_edge    (clk_edge),
    .clk_word    (clk_word),
    .rst_word    (rst_word),
    .lane_in     (lane_in),
    .realign     (realign | group_realign[0]),
    .hand_entry  (hand_entry),
    .last_seq    (last_seq),
    .status      (status),
    .eye         (eye),
    .crc_errors  (crc_errors),
    .frame_errors(frame_errors)
  );

  logic [HANDOVER_DEPTH*ENTRY_W-1:0] hand_entry_check;
  logic [SEQ_W-1:0]  last_seq_check;
  logic [31:0]       status_check, eye_check, crc_errors_check, frame_errors_check;

  rx_group #(.FRAME_CAPTURED(1'b0)) dut_check (
    .clk_edge    (clk_edge),
    .clk_word    (clk_word),
    .rst_word    (rst_word),
    .lane_in     (lane_in),
    .realign     (realign | group_realign[1]),
    .hand_entry  (hand_entry_check),
    .last_seq    (last_seq_check),
    .status      (status_check),
    .eye         (eye_check),
    .crc_errors  (crc_errors_check),
    .frame_errors(frame_errors_check)
  );

  logic                         hv_valid;
  logic [31:0]                  hv_xnum;
  logic [CELLS-1:0][13:0]       hv_lane;
  logic [3:0]                   hv_ok;
  logic [3:0]                   armed;
  logic [3:0][31:0]             accepted, rejected, seq_errors;
  logic [3:0]                   check_realign;
  logic [3:0][31:0]             check_realigns;

  rx_handover_rd #(.SLOTS(SLOTS), .READ_SLOT(READ_SLOT)) reader (
    .clk_proc     (clk_proc),
    .rst_proc     (rst_proc),
    .rst_group    ({GROUPS{rst_proc}}),
    .xing_start   (xing_start),
    .xnum         (xnum),
    .path_enable  (path_enable),
    .group_enable (group_enable & regs_enable),
    .hand_entry   ({{2{{HANDOVER_DEPTH*ENTRY_W{1'b0}}}}, hand_entry_check, hand_entry}),
    .last_seq     ({12'd0, last_seq_check, last_seq}),
    .group_aligned({2'b00, status_check[0], status[0]}),
    .hv_valid     (hv_valid),
    .hv_xnum      (hv_xnum),
    .hv_lane      (hv_lane),
    .hv_ok        (hv_ok),
    .hv_ok_copies (),
    .armed        (armed),
    .accepted     (accepted),
    .rejected     (rejected),
    .seq_errors   (seq_errors),
    .realign_request(check_realign),
    .realigns     (check_realigns)
  );

  // The 80 MHz structure reads the same groups at 75.0 ns and takes last_seq on the falling edge
  // before it.
  logic                         hv_valid80;
  logic [31:0]                  hv_xnum80;
  logic [CELLS-1:0][13:0]       hv_lane80;
  logic [3:0]                   hv_ok80;
  logic [3:0]                   armed80;

  rx_handover_rd #(.SLOTS(SLOTS_80), .READ_SLOT(READ_SLOT_80), .ARM_ON_FALL(1'b1)) reader80 (
    .clk_proc     (clk_proc80),
    .rst_proc     (rst_proc),
    .rst_group    ({GROUPS{rst_proc}}),
    .xing_start   (xing_start80),
    .xnum         (xnum80),
    .path_enable  (path_enable),
    .group_enable (group_enable & regs_enable),
    .hand_entry   ({{2{{HANDOVER_DEPTH*ENTRY_W{1'b0}}}}, hand_entry_check, hand_entry}),
    .last_seq     ({12'd0, last_seq_check, last_seq}),
    .group_aligned({2'b00, status_check[0], status[0]}),
    .hv_valid     (hv_valid80),
    .hv_xnum      (hv_xnum80),
    .hv_lane      (hv_lane80),
    .hv_ok        (hv_ok80),
    .hv_ok_copies (),
    .armed        (armed80),
    .accepted     (),
    .rejected     (),
    .seq_errors   (),
    .realign_request(),
    .realigns     ()
  );

  logic        rst_eth = 1'b1;
  logic        reg_req = 1'b0, reg_wr = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;
  logic [3:0]  group_realign;
  logic [3:0]  regs_enable;

  rx_regs regs (
    .clk_eth           (clk_eth),
    .rst_eth           ({3{rst_eth}}),
    .reg_req           (reg_req),
    .reg_wr            (reg_wr),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata),
    .clk_word          ({2'b00, clk_word, clk_word}),
    .rst_word          ({2'b11, rst_word, rst_word}),
    .group_status      ({64'd0, status_check, status}),
    .group_eye         ({64'd0, eye_check, eye}),
    .group_crc_errors  ({64'd0, crc_errors_check, crc_errors}),
    .group_frame_errors({64'd0, frame_errors_check, frame_errors}),
    .group_realign     (group_realign),
    .clk_proc          (clk_proc),
    .rst_proc          (rst_proc),
    .accepted          (accepted),
    .rejected          (rejected),
    .seq_errors        (seq_errors),
    .armed             (armed),
    .realign_request   (check_realign),
    .realigns          (check_realigns),
    .group_enable      (regs_enable)
  );

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data,
                            output logic error, output logic [31:0] value);
    @(negedge clk_eth);
    reg_req   = 1'b1;
    reg_wr    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk_eth);
    reg_req = 1'b0;
    while (!reg_ack) @(negedge clk_eth);
    error = reg_err;
    value = reg_rdata;
  endtask

  task automatic expect_read(string label, logic [15:0] address, bit want_error, logic [31:0] want);
    logic        error;
    logic [31:0] value;
    reg_access(1'b0, address, '0, error, value);
    if (error !== want_error || (!want_error && value !== want))
      fail($sformatf("%s: read %h gave err %b value %h, expected err %b value %h",
                     label, address, error, value, want_error, want));
  endtask

  // CHECKERS
  int     errors = 0;
  int     kept_checks = 0;
  real    write_min [2] = '{1.0e9, 1.0e9};
  real    write_max [2] = '{-1.0e9, -1.0e9};
  real    case_min [2], case_max [2];
  real    arm_before [2] = '{1.0e9, 1.0e9};      // least arming-source margins, per reader
  real    arm_after [2] = '{1.0e9, 1.0e9};
  real    released_at = 0.0;
  real    aligned_at [2];
  real    align_max [2] = '{0.0, 0.0};
  bit     realign_cases = 1'b0;
  real    realign_max [2] = '{0.0, 0.0};
  real    loss_max [2] = '{0.0, 0.0};
  int     located_tap;
  bit     sweeping = 1'b0;
  real    latency_ref [2] = '{-1.0, -1.0};
  bit     ok_at [2][2][longint];          // structure (120 MHz, 80 MHz), group, crossing
  longint carried [2][2][longint];        // crossing whose lane 0 was read, same indices
  longint last_xnum [2] = '{-1, -1};
  bit     label_gap [2] = '{1'b0, 1'b0};      // the next label may skip, per reader
  int     foreign_crossings = 0;              // good crossings carrying samples of another crossing
  int     structure_checks [2] = '{0, 0};

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t ps: %s", $realtime, text);
  endtask

  function automatic longint crossing_of(logic [13:0] tag, real t);
    longint n = longint'((t - T0) / XING);
    return n - ((n - longint'(tag)) & 16383);
  endfunction

  // EYE MARGIN
  // Distance of the nearest data transition from the sampling edges, less the sampling window, at a
  // given tap. Both groups are judged on the eye common to the lanes they capture, because every
  // lane must sample the same bit. The frame-lane group (kind 0) must sample the bit that its frame
  // lane gives. The check-lane group (kind 1) may sample any bit, so the margin is taken for the bit
  // of each lane in turn and the best of these counts. Kind 2 is the frame lane alone, which the
  // frame-lane group was once centred on, and is only reported.
  function automatic real edge_after_bit(int lane, int tap);
    return EDGE_PHASE - (group_skew + lane_skew[lane] + tap * TAP_PS);
  endfunction

  function automatic real bit_margin(int lane, int tap, real bit_start);
    real offset;
    offset = edge_after_bit(lane, tap) - bit_start;
    return ((offset < UI - offset) ? offset : UI - offset) - WINDOW_PS;
  endfunction

  function automatic real eye_margin(int kind, int tap);
    real best;
    real worst;
    real bit_start;
    if (kind == 2)
      return bit_margin(9, tap, UI * $floor(edge_after_bit(9, tap) / UI));
    if (kind == 0) begin
      bit_start = UI * $floor(edge_after_bit(9, tap) / UI);
      worst = 1.0e9;
      for (int i = 0; i < 10; i++)
        if (bit_margin(i, tap, bit_start) < worst)
          worst = bit_margin(i, tap, bit_start);
      return worst;
    end
    best = -1.0e9;
    for (int j = 0; j < 9; j++) begin
      bit_start = UI * $floor(edge_after_bit(j, tap) / UI);
      worst = 1.0e9;
      for (int i = 0; i < 9; i++)
        if (bit_margin(i, tap, bit_start) < worst)
          worst = bit_margin(i, tap, bit_start);
      if (worst > best)
        best = worst;
    end
    return best;
  endfunction

  function automatic real best_margin(int kind);
    real best;
    best = -1.0e9;
    for (int t = 0; t < 128; t++)
      if (eye_margin(kind, t) > best)
        best = eye_margin(kind, t);
    return best;
  endfunction

  // Taps of the open eye around a tap, where the margin stays positive, or -1 when it is closed there.
  task automatic open_eye(int kind, int tap, output int low, output int high);
    low  = -1;
    high = -1;
    if (eye_margin(kind, tap) <= 0.0)
      return;
    low  = tap;
    high = tap;
    while (low > 0 && eye_margin(kind, low - 1) > 0.0)
      low--;
    while (high < 127 && eye_margin(kind, high + 1) > 0.0)
      high++;
  endtask

  // Write time of each entry against the start of its crossing on frame clock 0.
  task automatic note_write(int variant, logic [13:0] tag);
    longint n;
    real    t;
    n = crossing_of(tag, $realtime);
    t = $realtime - (T0 + n * XING);
    if (t < case_min[variant]) case_min[variant] = t;
    if (t > case_max[variant]) case_max[variant] = t;
    if (sweeping) begin
      if (t < WRITE_EARLIEST || t > WRITE_LATEST)
        fail($sformatf("group %0d wrote crossing %0d at %0.1f ps, outside the handover write window", variant, n, t));
      if (t < write_min[variant]) write_min[variant] = t;
      if (t > write_max[variant]) write_max[variant] = t;
    end
  endtask

  // ARMING SOURCE MARGINS
  // Each reader takes the arming source of a group into cdc_last_seq once per crossing, and every
  // load changes it. The margin before a load runs from the source's last change, the margin after
  // it to the source's next change. Both are measured at the loads the reader makes, whichever
  // edge they fall on.
  real              source_at [2][2];
  real              load_at [2][2];
  logic [SEQ_W-1:0] source_now [2][2];

  function automatic bit arm_counted(int q);
    return sweeping && !rst_word && (q == 0 ? status[0] : status_check[0]) === 1'b1;
  endfunction

  task automatic note_source(int k, int q, logic [SEQ_W-1:0] value);
    if (arm_counted(q) && load_at[k][q] > source_at[k][q] && $realtime - load_at[k][q] < arm_after[k])
      arm_after[k] = $realtime - load_at[k][q];
    source_at[k][q]  = $realtime;
    source_now[k][q] = value;
  endtask

  task automatic note_load(int k, int q, logic [SEQ_W-1:0] value);
    real margin;
    margin = (value === source_now[k][q]) ? $realtime - source_at[k][q] : 0.0;
    if (arm_counted(q) && load_at[k][q] > 0.0 && margin < arm_before[k])
      arm_before[k] = margin;
    load_at[k][q] = $realtime;
  endtask

  initial begin
    source_at = '{'{0.0, 0.0}, '{0.0, 0.0}};
    load_at   = '{'{0.0, 0.0}, '{0.0, 0.0}};
  end

  always @(last_seq) begin
    note_source(0, 0, last_seq);
    note_source(1, 0, last_seq);
  end
  always @(last_seq_check) begin
    note_source(0, 1, last_seq_check);
    note_source(1, 1, last_seq_check);
  end
  always @(reader.cdc_last_seq[0])   note_load(0, 0, reader.cdc_last_seq[0]);
  always @(reader.cdc_last_seq[1])   note_load(0, 1, reader.cdc_last_seq[1]);
  always @(reader80.cdc_last_seq[0]) note_load(1, 0, reader80.cdc_last_seq[0]);
  always @(reader80.cdc_last_seq[1]) note_load(1, 1, reader80.cdc_last_seq[1]);

  // Tap at which the check-lane group located its boundary, last since the case started.
  always @(posedge dut_check.located)
    located_tap = int'(dut_check.tap);

  always @(posedge clk_word) begin
    if (dut.write_now && dut.word_crc_ok)
      note_write(0, dut.word_samples[13:0]);
    if (dut_check.write_now && dut_check.word_crc_ok)
      note_write(1, dut_check.word_samples[13:0]);
  end

  // Every lane multiplexer must see the slip value that its group held one cycle before, in every
  // cycle out of reset.
  int         slip_copy_errors = 0;
  logic [2:0] slip_before [2];

  always @(posedge clk_word) begin
    if (!rst_word)
      for (int i = 0; i < 10; i++) begin
        if (dut.lane_slip[i] !== slip_before[0])
          slip_copy_errors++;
        if (i != 9 && dut_check.lane_slip[i] !== slip_before[1])
          slip_copy_errors++;
      end
    slip_before[0] = dut.slip;
    slip_before[1] = dut_check.slip;
  end

  // Every word that the alignment judges, and every word of a written entry, must have passed the
  // lane multiplexers on the slip value that the state machine holds when it judges them. A checked
  // crossing was taken in the two cycles before, a frame-pattern check and an entry in this cycle
  // and the one before. In a frame-lane sweep step the slip follows the frame lane, which on its own
  // eye edge changes its offset at random, so such a step is judged only when the frame lane read its
  // pattern in every word of it. A step in which it did not fails anyway.
  localparam logic [3:0] SWEEP_OBSERVE = 4'd2;
  localparam logic [3:0] SLIP_OBSERVE  = 4'd7;
  localparam logic [3:0] ALIGNED       = 4'd8;

  int         boundary_errors [2] = '{0, 0};
  logic [2:0] lanes_then [2][3];   // lane 0 slip in this cycle and the two before
  bit         step_steady = 1'b0;
  string      step_off = "";       // first word of the step judged off the boundary

  function automatic string off_boundary(int variant, logic [3:0] state, logic [2:0] slip, int tap,
                                         bit checked, bit pattern, bit written);
    bit judged_two_before;
    bit judged_now;
    judged_two_before = checked && (state == SWEEP_OBSERVE || state == SLIP_OBSERVE || state == ALIGNED);
    judged_now        = (pattern && (state == SLIP_OBSERVE || state == ALIGNED)) || written;
    if ((judged_two_before && (lanes_then[variant][1] !== slip || lanes_then[variant][2] !== slip)) ||
        (judged_now && (lanes_then[variant][0] !== slip || lanes_then[variant][1] !== slip)))
      return $sformatf("%s group judged a word taken on slip %0d, %0d, %0d with slip at %0d (state %0d, tap %0d)",
                       variant == 0 ? "frame-lane" : "check-lane", lanes_then[variant][2], lanes_then[variant][1],
                       lanes_then[variant][0], slip, state, tap);
    return "";
  endfunction

  task automatic count_off_boundary(int variant, string text);
    boundary_errors[variant]++;
    if (boundary_errors[variant] <= 3)
      fail(text);
  endtask

  always @(posedge clk_word) begin
    string text;
    lanes_then[0] = '{dut.lane_slip[0], lanes_then[0][0], lanes_then[0][1]};
    lanes_then[1] = '{dut_check.lane_slip[0], lanes_then[1][0], lanes_then[1][1]};

    if (rst_word || dut.realign || dut.state != SWEEP_OBSERVE) begin
      if (step_off != "" && step_steady)
        count_off_boundary(0, step_off);
      step_steady = 1'b1;
      step_off    = "";
    end
    if (!rst_word && !dut.realign) begin
      text = off_boundary(0, dut.state, dut.slip, int'(dut.tap), dut.checked, 1'b1, dut.write_now);
      if (dut.state == SWEEP_OBSERVE) begin
        step_steady &= dut.observe_match;
        if (step_off == "")
          step_off = text;
      end else if (text != "")
        count_off_boundary(0, text);
    end

    if (!rst_word && !dut_check.realign) begin
      text = off_boundary(1, dut_check.state, dut_check.slip, int'(dut_check.tap), dut_check.checked, 1'b0,
                          dut_check.write_now);
      if (text != "")
        count_off_boundary(1, text);
    end
  end

`ifdef RX_LOCKSTEP
  // LOCKSTEP REFERENCE
  // Both variants run beside the receive group before the slip copies, and every output must agree
  // at every edge of the word clock up to the realign cases. There the reference, after a reload
  // from a high tap, can start the first crossing of the tap 0 step on a word that holds samples
  // from the reload and fail that step, so its differences are only counted.
  logic [HANDOVER_DEPTH*ENTRY_W-1:0] reference_entry [2];
  logic [SEQ_W-1:0]                  reference_seq [2], reference_seq_fall [2];  // the reference still has its falling-edge copy
  logic [31:0]                       reference_status [2], reference_eye [2];
  logic [31:0]                       reference_crc_errors [2], reference_frame_errors [2];
  int                                lockstep_errors = 0;
  longint                            lockstep_edges = 0;
  int                                realign_differ [2] = '{0, 0};
  longint                            realign_edges = 0;

  rx_group_reference reference (
    .clk_edge(clk_edge), .clk_word(clk_word), .rst_word(rst_word), .lane_in(lane_in),
    .realign(realign | group_realign[0]), .hand_entry(reference_entry[0]), .last_seq(reference_seq[0]),
    .last_seq_fall(reference_seq_fall[0]), .status(reference_status[0]), .eye(reference_eye[0]),
    .crc_errors(reference_crc_errors[0]), .frame_errors(reference_frame_errors[0])
  );

  rx_group_reference #(.FRAME_CAPTURED(1'b0)) reference_check (
    .clk_edge(clk_edge), .clk_word(clk_word), .rst_word(rst_word), .lane_in(lane_in),
    .realign(realign | group_realign[1]), .hand_entry(reference_entry[1]), .last_seq(reference_seq[1]),
    .last_seq_fall(reference_seq_fall[1]), .status(reference_status[1]), .eye(reference_eye[1]),
    .crc_errors(reference_crc_errors[1]), .frame_errors(reference_frame_errors[1])
  );

  always @(posedge clk_word or negedge clk_word) begin
    bit differ [2];
    #1;
    differ[0] = {hand_entry, last_seq, status, eye, crc_errors, frame_errors} !==
                {reference_entry[0], reference_seq[0], reference_status[0], reference_eye[0],
                 reference_crc_errors[0], reference_frame_errors[0]};
    differ[1] = {hand_entry_check, last_seq_check, status_check, eye_check, crc_errors_check, frame_errors_check} !==
                {reference_entry[1], reference_seq[1], reference_status[1], reference_eye[1],
                 reference_crc_errors[1], reference_frame_errors[1]};
    if (realign_cases) begin
      realign_edges++;
      for (int q = 0; q < 2; q++)
        if (differ[q]) realign_differ[q]++;
    end else begin
      lockstep_edges++;
      for (int q = 0; q < 2; q++)
        if (differ[q]) begin
          lockstep_errors++;
          if (lockstep_errors <= 5)
            fail($sformatf("lockstep: %s group differs from the reference, status %h against %h",
                           q == 0 ? "frame-lane" : "check-lane", q == 0 ? status : status_check,
                           reference_status[q]));
        end
    end
  end
`endif

  // Every crossing marked good must carry the samples of the crossing it is labelled with, and every
  // structure must give all its good crossings one latency. The lanes come with hv_valid and hv_ok one
  // cycle later, so the lanes and the label are kept for the ok cycle and checked there.
  task automatic check_crossing(int k, logic [31:0] label, logic [3:0] ok, logic [CELLS-1:0][13:0] lanes, real at);
    longint n;
    real    latency;
    string  name;
    name = k == 0 ? "120 MHz" : "80 MHz";
    n = longint'(label) - ((label[31]) ? 64'h1_0000_0000 : 0);
    latency = at - (T0 + n * XING);
    if (last_xnum[k] >= 0 && n != last_xnum[k] + 1 && !label_gap[k])
      fail($sformatf("%s reader: crossing label jumped from %0d to %0d", name, last_xnum[k], n));
    label_gap[k] = 1'b0;
    last_xnum[k] = n;
    ok_at[k][0][n] = ok[0];
    ok_at[k][1][n] = ok[1];
    carried[k][0][n] = crossing_of(lanes[0], at);
    carried[k][1][n] = crossing_of(lanes[8], at);
    if (ok[2] || ok[3])
      fail($sformatf("%s reader: an undriven group is marked good", name));
    for (int q = 0; q < 2; q++)
      if (ok[q])
        for (int l = 0; l < 8; l++)
          if (lanes[8*q + l] != sample_of(n, l)) begin
            foreign_crossings++;
            if (foreign_crossings <= 20)
              fail($sformatf("%s reader, group %0d crossing %0d lane %0d: read %h, sent %h (sent at crossing %0d)",
                             name, q, n, l, lanes[8*q + l], sample_of(n, l), crossing_of(lanes[8*q], at)));
            else
              errors++;
            break;
          end
    if (ok[0] || ok[1]) begin
      structure_checks[k]++;
      if (latency_ref[k] < 0)
        latency_ref[k] = latency;
      else if (latency > latency_ref[k] + 1.0 || latency < latency_ref[k] - 1.0)
        fail($sformatf("%s reader: latency %0.1f ps, expected %0.1f ps", name, latency, latency_ref[k]));
    end
  endtask

  logic                   lanes_seen [2] = '{1'b0, 1'b0};
  logic [31:0]            lanes_xnum [2];
  logic [CELLS-1:0][13:0] lanes_held [2];
  real                    lanes_at [2];

  always @(posedge clk_proc) begin
    if (lanes_seen[0]) begin
      check_crossing(0, lanes_xnum[0], hv_ok, lanes_held[0], lanes_at[0]);
      if ($test$plusargs("debug") && armed[0])
        $display("dbg t %0.0f xnum %0d ok %b expected %0d entry seq %0d crc %b lane0 %0d last_seq %0d status %h",
                 $realtime - T0, last_xnum[0], hv_ok[0], reader.expected[0], reader.cdc_entry[0][117:112],
                 reader.cdc_entry[0][118], lanes_held[0][0], last_seq, status);
    end
    lanes_seen[0] = hv_valid;
    if (hv_valid) begin
      lanes_xnum[0] = hv_xnum;
      lanes_held[0] = hv_lane;
      lanes_at[0]   = $realtime;
    end
  end

  always @(posedge clk_proc80) begin
    if (lanes_seen[1])
      check_crossing(1, lanes_xnum[1], hv_ok80, lanes_held[1], lanes_at[1]);
    lanes_seen[1] = hv_valid80;
    if (hv_valid80) begin
      lanes_xnum[1] = hv_xnum80;
      lanes_held[1] = hv_lane80;
      lanes_at[1]   = $realtime;
    end
  end

  // A hung sequence ends the run as a failure.
  initial begin
    #(10.0e9);
    fail("time limit reached");
    $display("0 passed, 1 failed");
    $finish;
  end

  // SEQUENCES
  function automatic longint now_xing();
    return longint'(($realtime - T0) / XING);
  endfunction

  task automatic wait_crossings(int count);
    #(count * XING);
  endtask

  // A spread of 0 or more sets the sample and check lanes to alternate between -spread and +spread.
  // A nonzero frame edge spreads them evenly over +-SPREAD_EDGE instead and puts the frame lane at
  // that edge.
  task automatic restart_group(int phase, real skew, int seed, real spread, real frame_edge);
    int unsigned state = seed;
    logic [1:0][HANDOVER_DEPTH*ENTRY_W-1:0] kept;
    kept        = {hand_entry_check, hand_entry};
    rst_word    = 1'b1;
    divider_rst = 1'b1;
    #(100000.0);
    // A word reset keeps the handover entries, which the reader refuses as stale.
    if (kept != '0) begin
      kept_checks++;
      if ({hand_entry_check, hand_entry} !== kept)
        fail("word reset: the handover entries changed during the reset");
    end
    seq_jump_at = -1;
    divider.restart_phase = phase;
    group_skew = skew;
    for (int i = 0; i < 10; i++) begin
      state = state * 1103515245 + 12345;
      lane_skew[i] = (spread >= 0.0) ? ((i % 2 == 1) ? spread : -spread) : (real'(state % 601) - 300.0);
    end
    lane_skew[9] = 0.0;
    if (frame_edge != 0.0) begin
      for (int i = 0; i < 9; i++)
        lane_skew[i] = -SPREAD_EDGE + 2.0 * SPREAD_EDGE * i / 8.0;
      lane_skew[9] = frame_edge;
    end
    #(50000.0);
    divider_rst = 1'b0;
    repeat (4) @(posedge clk_word);
    @(negedge clk_word);
    rst_word    = 1'b0;
    released_at = $realtime;
  endtask

  task automatic wait_aligned(string label);
    aligned_at = '{-1.0, -1.0};
    fork
      begin
        wait (status[0] === 1'b1);
        aligned_at[0] = $realtime;
      end
      begin
        wait (status_check[0] === 1'b1);
        aligned_at[1] = $realtime;
      end
    join_none
    fork
      begin
        wait (status[0] === 1'b1 && status_check[0] === 1'b1);
      end
      begin
        #(200.0e6);
      end
    join_any
    disable fork;
    if (status[0] !== 1'b1)
      fail({label, ": no alignment from the frame lane"});
    if (status_check[0] !== 1'b1)
      fail({label, ": no alignment from the check lane"});
  endtask

  // A load parity of 0 or 1 times the command so that the frame-lane group reloads its delay in a
  // word of that parity.
  task automatic pulse_realign(string label, int load_parity = -1);
    @(negedge clk_word);
    while (load_parity >= 0 && dut.parity === 1'(load_parity))
      @(negedge clk_word);
    realign = 1'b1;
    @(negedge clk_word);
    realign = 1'b0;
    repeat (3) @(posedge clk_word);
    if (status[0] !== 1'b0 || status_check[0] !== 1'b0)
      fail({label, ": still aligned after realign"});
    wait_aligned(label);
  endtask

  // Crossings from first to last (inclusive) must all be good.
  // Both structures are checked.
  task automatic expect_good(string label, longint first, longint last, int only = -1);
    wait (last_xnum[0] >= last && last_xnum[1] >= last);
    for (int k = 0; k < 2; k++)
      for (int q = 0; q < 2; q++)
        if (only < 0 || only == q)
          for (longint n = first; n <= last; n++)
            if (!ok_at[k][q].exists(n) || !ok_at[k][q][n])
              fail($sformatf("%s: group %0d crossing %0d not good (%0d MHz reader)", label, q, n, k == 0 ? 120 : 80));
  endtask

  task automatic expect_bad(string label, longint first, longint last, int only = -1);
    wait (last_xnum[0] >= last && last_xnum[1] >= last);
    for (int k = 0; k < 2; k++)
      for (int q = 0; q < 2; q++)
        if (only < 0 || only == q)
          for (longint n = first; n <= last; n++)
            if (!ok_at[k][q].exists(n) || ok_at[k][q][n])
              fail($sformatf("%s: group %0d crossing %0d not rejected (%0d MHz reader)", label, q, n, k == 0 ? 120 : 80));
  endtask

  // RECOVERY WITHOUT A COMMAND
  // Time from the end of a fault to the frame edge of each group's first good crossing. Both readers
  // must then take every crossing of both groups.
  real recovered_after [2];
  real recovery_max [2] = '{0.0, 0.0};

  task automatic wait_recovered(string label, real fault_end);
    longint first;
    first = longint'((fault_end - T0) / XING);
    recovered_after = '{-1.0, -1.0};
    fork
      forever begin
        @(posedge clk_proc);
        for (int q = 0; q < 2; q++)
          if (recovered_after[q] < 0.0 && last_xnum[0] >= first && ok_at[0][q].exists(last_xnum[0]) &&
              ok_at[0][q][last_xnum[0]])
            recovered_after[q] = T0 + last_xnum[0] * XING - fault_end;
        if (recovered_after[0] >= 0.0 && recovered_after[1] >= 0.0)
          break;
      end
      #(RECOVERY_LIMIT);
    join_any
    disable fork;
    for (int q = 0; q < 2; q++) begin
      if (recovered_after[q] < 0.0)
        fail($sformatf("%s: %s group not valid again within %0.0f us", label, q == 0 ? "frame-lane" : "check-lane",
                       RECOVERY_LIMIT / 1.0e6));
      else if (recovered_after[q] > recovery_max[q])
        recovery_max[q] = recovered_after[q];
    end
    if (recovered_after[0] >= 0.0 && recovered_after[1] >= 0.0)
      $display("%s: valid again %0.1f us (frame-lane group) and %0.1f us (check-lane group) after the fault ended, no command given",
               label, recovered_after[0] / 1.0e6, recovered_after[1] / 1.0e6);
    wait_crossings(20);
    expect_good(label, now_xing() - 8, now_xing() - 3);

    // The delay must be centred as after a reset.
    begin
      real margin [2];
      margin[0] = eye_margin(0, int'(status[14:8]));
      margin[1] = eye_margin(1, int'(status_check[14:8]));
      $display("%s: eye margin %0.0f of %0.0f ps (frame-lane group), %0.0f of %0.0f ps (check-lane group)",
               label, margin[0], best_margin(0), margin[1], best_margin(1));
      for (int q = 0; q < 2; q++)
        if (best_margin(q) - margin[q] > CENTRE_LOSS)
          fail($sformatf("%s: %s group eye margin %0.0f ps at its tap, %0.0f ps at the best tap", label,
                         q == 0 ? "frame-lane" : "check-lane", margin[q], best_margin(q)));
    end
  endtask

  // Realigns started by the group check, as read from GROUP_REALIGNS.
  task automatic expect_check_realigns(string label, logic [31:0] frame_count, logic [31:0] check_count);
    #(2.0e6);
    expect_read({label, ", realigns of the frame-lane group"}, 16'h1018, 1'b0, frame_count);
    expect_read({label, ", realigns of the check-lane group"}, 16'h1028, 1'b0, check_count);
  endtask

  // COMMON EYE CENTRE
  // With the frame lane at one edge of the lane spread, each group must set its delay within one
  // sweep step of the middle of the eye common to its lanes. The frame lane's own centre lies half
  // the spread (12 taps) away from it and is reported beside it.
  int centre_error_max [2] = '{0, 0};

  task automatic check_centre(string label, real frame_edge);
    int tap [2];
    int low, high, centre, error;
    int frame_low, frame_high;
    tap[0] = int'(status[14:8]);
    tap[1] = int'(status_check[14:8]);
    for (int q = 0; q < 2; q++) begin
      open_eye(q, tap[q], low, high);
      if (low < 0) begin
        fail($sformatf("%s, frame lane at %0.0f ps: %s group tap %0d lies outside the common eye", label,
                       frame_edge, q == 0 ? "frame-lane" : "check-lane", tap[q]));
        continue;
      end
      centre = (low + high) / 2;
      error  = (tap[q] > centre) ? tap[q] - centre : centre - tap[q];
      if (error > centre_error_max[q])
        centre_error_max[q] = error;
      if (q == 0) begin
        open_eye(2, tap[0], frame_low, frame_high);
        $display("centre %-22s frame lane at %4.0f ps: frame-lane group tap %3d, common eye %3d to %3d (centre %3d), frame lane alone %3d to %3d (centre %3d)",
                 label, frame_edge, tap[0], low, high, centre, frame_low, frame_high, (frame_low + frame_high) / 2);
      end else
        $display("centre %-22s frame lane at %4.0f ps: check-lane group tap %3d, common eye %3d to %3d (centre %3d)",
                 label, frame_edge, tap[1], low, high, centre);
      if (error > SWEEP_STEP)
        fail($sformatf("%s, frame lane at %0.0f ps: %s group tap %0d is %0d taps from the centre %0d of the common eye",
                       label, frame_edge, q == 0 ? "frame-lane" : "check-lane", tap[q], error, centre));
    end
  endtask

  task automatic run_case(int phase, real skew, int seed, real spread = -1.0, real frame_edge = 0.0,
                          bit realign_after = 1'b0);
    longint start;
    real    margin [2];
    real    best [2];
    string  label = $sformatf("phase %0d skew %0.0f ps", phase, skew);
    restart_group(phase, skew, seed, spread, frame_edge);
    located_tap = -1;
    case_min = '{1.0e9, 1.0e9};
    case_max = '{-1.0e9, -1.0e9};
    wait_aligned(label);
    margin[0] = eye_margin(0, int'(status[14:8]));
    margin[1] = eye_margin(1, int'(status_check[14:8]));
    for (int q = 0; q < 2; q++) begin
      best[q] = best_margin(q);
      if (aligned_at[q] - released_at > align_max[q])
        align_max[q] = aligned_at[q] - released_at;
      if (best[q] - margin[q] > loss_max[q])
        loss_max[q] = best[q] - margin[q];
      if (aligned_at[q] - released_at > ALIGN_LIMIT)
        fail($sformatf("%s: %s group aligned %0.1f us after reset, limit %0.1f us", label,
                       q == 0 ? "frame-lane" : "check-lane", (aligned_at[q] - released_at) / 1.0e6, ALIGN_LIMIT / 1.0e6));
      if (best[q] - margin[q] > CENTRE_LOSS)
        fail($sformatf("%s: %s group eye margin %0.0f ps at its tap, %0.0f ps at the best tap", label,
                       q == 0 ? "frame-lane" : "check-lane", margin[q], best[q]));
    end
    if (frame_edge != 0.0)
      check_centre(label, frame_edge);
    $display("align %-22s frame: %5.1f us margin %4.0f of %4.0f ps | check: %5.1f us margin %4.0f of %4.0f ps",
             label, (aligned_at[0] - released_at) / 1.0e6, margin[0], best[0],
             (aligned_at[1] - released_at) / 1.0e6, margin[1], best[1]);
    fork
      wait (armed[1:0] === 2'b11 && armed80[1:0] === 2'b11);
      #(20.0 * XING);
    join_any
    disable fork;
    if (armed[1:0] !== 2'b11 || armed80[1:0] !== 2'b11)
      fail({label, ": groups not armed"});
    start = now_xing();
    wait_crossings(20);
    expect_good(label, start + 8, start + 17);

    // Both variants must write each crossing in the same word-clock cycle, whatever tap they chose.
    // The write times are compared to 1 ps, because each is the difference of two large real times
    // and groups that align at different times take their extremes from different crossings.
    if (case_min[0] - case_min[1] > 1.0 || case_min[1] - case_min[0] > 1.0 ||
        case_max[0] - case_max[1] > 1.0 || case_max[1] - case_max[0] > 1.0)
      fail($sformatf("%s: entries written at %0.1f to %0.1f ps by the frame-lane group, %0.1f to %0.1f ps by the check-lane group",
                     label, case_min[0], case_max[0], case_min[1], case_max[1]));
    $display("case %-22s frame: tap %3d slip %0d eye %3d+%2d write %0.0f to %0.0f ps | check: tap %3d slip %0d phase %0d eye %3d+%2d write %0.0f to %0.0f ps",
             label, status[14:8], status[6:4], eye[7:0], eye[15:8], case_min[0], case_max[0],
             status_check[14:8], status_check[6:4], status_check[7], eye_check[7:0], eye_check[15:8], case_min[1], case_max[1]);

    // A realign sweeps again from tap 0, which the delay now reaches from the chosen tap and not
    // from tap 0, and must find the same tap, boundary and eye as the reset. The command is timed
    // so that the frame-lane settle after the reload is the shortest one.
    if (realign_after) begin
      logic [31:0] status_reset [2];
      logic [31:0] eye_reset [2];
      real         realign_at;
      status_reset = '{status, status_check};
      eye_reset    = '{eye, eye_check};
      realign_at   = $realtime;
      pulse_realign({label, ", realign"}, 1);
      for (int q = 0; q < 2; q++) begin
        if (aligned_at[q] - realign_at > realign_max[q])
          realign_max[q] = aligned_at[q] - realign_at;
        if (aligned_at[q] - realign_at > ALIGN_LIMIT)
          fail($sformatf("%s: %s group aligned %0.1f us after the realign, limit %0.1f us", label,
                         q == 0 ? "frame-lane" : "check-lane", (aligned_at[q] - realign_at) / 1.0e6, ALIGN_LIMIT / 1.0e6));
      end
      if (status[14:4] !== status_reset[0][14:4] || eye !== eye_reset[0])
        fail($sformatf("%s: frame-lane group realigned to tap %0d slip %0d eye %h, after the reset tap %0d slip %0d eye %h",
                       label, status[14:8], status[6:4], eye, status_reset[0][14:8], status_reset[0][6:4], eye_reset[0]));
      if (status_check[14:4] !== status_reset[1][14:4] || eye_check !== eye_reset[1])
        fail($sformatf("%s: check-lane group realigned to tap %0d boundary %0d eye %h, after the reset tap %0d boundary %0d eye %h",
                       label, status_check[14:8], status_check[7:4], eye_check, status_reset[1][14:8],
                       status_reset[1][7:4], eye_reset[1]));
    end
  endtask

  // HANDOVER FAULTS
  // Run alone with +handover_faults. The frame-lane group (reader group 0) meets a sequence jump of
  // +1 to +3, or arms while its link is stopped, where a reader that runs behind the link finds
  // entries written one to three crossings earlier under the number that it expects. After a jump
  // of -1 both groups find the entry that they read rewritten by the next crossing. Every good
  // crossing must still carry its own samples (check_crossing), and the groups must come back at
  // the fixed latency without a command.
  real    armed_at = -1.0;
  bit     disarm_seen = 1'b0;
  bit     arm_watch = 1'b0;
  bit     armed_before = 1'b0;

  always @(posedge clk_proc80) begin
    #1;
    if (armed80[0] !== 1'b1)
      disarm_seen = 1'b1;
    if (arm_watch && armed80[0] === 1'b1 && !armed_before) begin
      armed_at  = $realtime;
      arm_watch = 1'b0;
    end
    armed_before = armed80[0] === 1'b1;
  end

  // Crossings from first to last (inclusive) of one group must all be rejected, reported once per
  // reader.
  task automatic expect_rejected(string label, longint first, longint last, int q);
    int     passed;
    longint first_passed;
    wait (last_xnum[0] >= last && last_xnum[1] >= last);
    for (int k = 0; k < 2; k++) begin
      passed = 0;
      first_passed = -1;
      for (longint n = first; n <= last; n++)
        if (!ok_at[k][q].exists(n) || ok_at[k][q][n]) begin
          passed++;
          if (first_passed < 0) first_passed = n;
        end
      if (passed != 0)
        fail($sformatf("%s: group %0d, %0d of crossings %0d to %0d not rejected, the first %0d (%0d MHz reader)",
                       label, q, passed, first, last, first_passed, k == 0 ? 120 : 80));
    end
  endtask

  task automatic read_realigns(output logic [31:0] frame_count, output logic [31:0] check_count);
    logic error;
    #(2.0e6);
    reg_access(1'b0, 16'h1018, '0, error, frame_count);
    if (error) fail("GROUP_REALIGNS of the frame-lane group refused");
    reg_access(1'b0, 16'h1028, '0, error, check_count);
    if (error) fail("GROUP_REALIGNS of the check-lane group refused");
  endtask

  // The link's check word runs d ahead from a crossing on, with its CRC, and its clocks run on.
  task automatic jump_case(int d, int phase, int seed);
    string       label = $sformatf("sequence jump +%0d", d);
    longint      at;
    real         fault_end;
    logic [31:0] frame_before, check_before, frame_after, check_after;
    int          foreign_before;
    run_case(phase, 0.0, seed);
    read_realigns(frame_before, check_before);
    foreign_before = foreign_crossings;
    at = now_xing() + 4;
    seq_jump_at = at;
    seq_jump    = d;
    fault_end   = T0 + at * XING;
    expect_rejected(label, at, at + REALIGN_RUN - 8, 0);
    wait_recovered(label, fault_end);
    read_realigns(frame_after, check_after);
    if (frame_after - frame_before != 32'd1)
      fail($sformatf("%s: %0d realigns of the frame-lane group by the group check, expected 1", label,
                     frame_after - frame_before));
    if (check_after != check_before)
      fail($sformatf("%s: %0d realigns of the check-lane group by the group check, expected 0", label,
                     check_after - check_before));
    if (foreign_crossings != foreign_before)
      fail($sformatf("%s: %0d good crossings carried samples of another crossing", label,
                     foreign_crossings - foreign_before));
  endtask

  // Aligned status of both groups after a fault, first fall and the rise after it, and the first
  // realign request of the frame-lane group
  bit  status_watch = 1'b0;
  bit  frame_lost_seen;
  real fell_at [2];
  real rose_at [2];
  real requested_at;

  always @(posedge check_realign[0])
    if (status_watch && requested_at < 0.0)
      requested_at = $realtime;

  always @(status[0] or status[1] or status_check[0]) begin
    if (status_watch) begin
      if (status[1] === 1'b1)
        frame_lost_seen = 1'b1;
      if (fell_at[0] < 0.0 && status[0] === 1'b0)
        fell_at[0] = $realtime;
      if (fell_at[0] >= 0.0 && rose_at[0] < 0.0 && status[0] === 1'b1)
        rose_at[0] = $realtime;
      if (fell_at[1] < 0.0 && status_check[0] === 1'b0)
        fell_at[1] = $realtime;
      if (fell_at[1] >= 0.0 && rose_at[1] < 0.0 && status_check[0] === 1'b1)
        rose_at[1] = $realtime;
    end
  end

  function automatic string jump_outcome(int k, int q, longint n, longint at);
    longint offset;
    if (!ok_at[k][q].exists(n))
      return "not read";
    if (!ok_at[k][q][n])
      return "rejected";
    offset = carried[k][q][n] - at;
    if (carried[k][q][n] == n)
      return "passed with its own samples";
    return $sformatf("passed with the samples of crossing n%s", offset == 0 ? "" :
                     $sformatf(" %s %0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset));
  endfunction

  // At crossing n the link sends the number of n - 1 again, with its CRC, and counts on from there,
  // so crossing n carries the index of the entry that n - 1 is read from. The groups run 1.0 ns
  // early at the divider phase that writes at the start of the window, where a write of that entry
  // would land 1.9 ns before the 80 MHz read (1.4 ns in the image).
  task automatic jump_back_case(int seed);
    string       label = "sequence jump -1";
    string       names [2] = '{"frame-lane", "check-lane"};
    longint      at;
    longint      rejected_from;
    int          phase;
    int          steps;
    real         written;
    real         fault_end;
    real         run_end_at;
    real         lost_by;
    logic [31:0] frame_before, check_before, frame_after, check_after;
    int          foreign_before;

    // Divider phase of the earliest write
    // Each restart begins on a frame edge, so the phase alone sets the write time, and one phase
    // step writes one bit time later, modulo the 7 bit times of a word.
    #(T0 + (now_xing() + 1) * XING - $realtime);
    run_case(0, -1000.0, seed);
    steps = int'($floor((case_max[0] - WRITE_EARLIEST) / UI + 0.5));
    phase = ((-steps) % 7 + 7) % 7;
    if (phase != 0) begin
      #(T0 + (now_xing() + 1) * XING - $realtime);
      run_case(phase, -1000.0, seed);
    end
    written = case_max[0];
    $display("%s: entries written at %0.1f ps after the frame edge at phase %0d, read at %0.1f ps (80 MHz)", label,
             written, phase, READ_EDGE_80);
    if (case_max[0] > WRITE_EARLIEST + UI / 2.0 || case_max[1] > WRITE_EARLIEST + UI / 2.0) begin
      fail($sformatf("%s: no divider phase writes at the start of the handover write window, phase %0d wrote at %0.1f ps",
                     label, phase, written));
      return;
    end

    read_realigns(frame_before, check_before);
    foreign_before = foreign_crossings;
    at = now_xing() + 8;
    seq_jump_at = at;
    seq_jump    = -1;
    fault_end   = T0 + at * XING;
    expect_good({label, ", before the jump"}, at - 6, at - 2);

    // Drop and return of both groups
    fell_at = '{-1.0, -1.0};
    rose_at = '{-1.0, -1.0};
    requested_at = -1.0;
    frame_lost_seen = 1'b0;
    status_watch = 1'b1;
    wait_crossings(10);
    if (status[0] !== 1'b1)
      fail({label, ": frame-lane group lost its alignment"});
    if (status_check[1] !== 1'b1 || status_check[0] !== 1'b0)
      fail({label, ": check-lane group did not report lost and unaligned"});
    wait_recovered(label, fault_end);
    status_watch = 1'b0;
    if (frame_lost_seen)
      fail({label, ": frame-lane group reported lost"});

    for (int k = 0; k < 2; k++)
      for (int q = 0; q < 2; q++)
        $display("%s, %0d MHz reader, %s group: crossing n - 1 %s, crossing n %s", label, k == 0 ? 120 : 80,
                 names[q], jump_outcome(k, q, at - 1, at), jump_outcome(k, q, at, at));

    // Rejected from the jump to the return
    for (int q = 0; q < 2; q++)
      if (rose_at[q] < 0.0)
        fail($sformatf("%s: %s group not realigned", label, names[q]));
      else
        expect_rejected(label, at, longint'((rose_at[q] - T0) / XING), q);

    // The check-lane group is lost on the second unexpected number (crossing n + 1). The 120 MHz
    // reader, whose request alone is wired, must ask for the realign of the frame-lane group with
    // the result of its 256th rejected crossing, and the group must drop its alignment on it.
    lost_by = T0 + (at + 1) * XING + written + 1.5 * XING;
    rejected_from = ok_at[0][0][at - 1] ? at : at - 1;
    run_end_at = T0 + (rejected_from + REALIGN_RUN - 1) * XING + READ_EDGE;
    $display("%s: realign request %0.1f ns after the read of the 256th rejected crossing, frame-lane group unaligned %0.1f ns after the request, check-lane group %0.1f ns after the write of crossing n + 1",
             label, (requested_at - run_end_at) / 1000.0, (fell_at[0] - requested_at) / 1000.0,
             (fell_at[1] - (T0 + (at + 1) * XING + written)) / 1000.0);
    if (fell_at[1] < fault_end || fell_at[1] > lost_by)
      fail($sformatf("%s: check-lane group not unaligned within %0.1f ns of the write of crossing n + 1", label,
                     1.5 * XING / 1000.0));
    if (requested_at < run_end_at || requested_at > run_end_at + XING)
      fail($sformatf("%s: realign request of the frame-lane group %0.1f ns after the read of its 256th rejected crossing, expected within %0.1f ns",
                     label, (requested_at - run_end_at) / 1000.0, XING / 1000.0));
    if (fell_at[0] < requested_at || fell_at[0] > requested_at + 4 * XING)
      fail($sformatf("%s: frame-lane group unaligned %0.1f ns after the realign request, expected within %0.1f ns",
                     label, (fell_at[0] - requested_at) / 1000.0, 4 * XING / 1000.0));
    read_realigns(frame_after, check_after);
    if (frame_after - frame_before != 32'd1)
      fail($sformatf("%s: %0d realigns of the frame-lane group by the group check, expected 1", label,
                     frame_after - frame_before));
    if (check_after != check_before)
      fail($sformatf("%s: %0d realigns of the check-lane group by the group check, expected 0", label,
                     check_after - check_before));
    if (foreign_crossings != foreign_before)
      fail($sformatf("%s: %0d good crossings carried samples of another crossing", label,
                     foreign_crossings - foreign_before));
  endtask

  // The link stops at crossing S and resumes at S + 30, its numbering having run on. The reader
  // is given the chance to arm again during the stop, by the group enable ("enable"), by held crossing starts
  // ("crossing reset") or by the processing reset ("processing reset"), held for 3 crossings up to
  // the given time after the frame edge of S.
  task automatic stop_arm_case(string kind, real arm_after, int phase, int seed);
    string  label = $sformatf("%s %0.1f crossings after the stop", kind, arm_after / XING);
    longint stop;
    real    stop_at, trigger_end;
    int     foreign_before;
    run_case(phase, 0.0, seed);
    foreign_before = foreign_crossings;
    stop = now_xing() + 8;
    stop_at = T0 + stop * XING;
    trigger_end = stop_at + arm_after;
    fork
      begin
        #(stop_at - $realtime);
        link_stopped = 1'b1;
        #(30 * XING);
        link_stopped = 1'b0;
      end
      begin
        #(trigger_end - 3 * XING - $realtime);
        case (kind)
          "enable":          group_enable[0] = 1'b0;
          "crossing reset":  strobes_held = 1'b1;
          default:           rst_proc = 1'b1;
        endcase
        @(posedge clk_proc80);
        disarm_seen = 1'b0;
        #(trigger_end - $realtime);
        armed_at = -1.0;
        arm_watch = 1'b1;
        case (kind)
          "enable":          group_enable[0] = 1'b1;
          "crossing reset":  strobes_held = 1'b0;
          default:           rst_proc = 1'b0;
        endcase

        // Reads in flight at the start are checked by now, and the first after the end is not.
        #(2 * XING);
        label_gap = '{1'b1, 1'b1};
      end
    join
    if (!disarm_seen)
      fail({label, ": the frame-lane group was not disarmed"});
    // Arming during the stop is allowed but not required: a reader may wait for the link to write.
    if (armed_at < 0.0)
      $display("%s: armed again only after the link resumed", label);
    else
      $display("%s: armed at %0.1f ns after the stop", label, (armed_at - stop_at) / 1000.0);
    wait_recovered(label, stop_at + 30 * XING);
    if (foreign_crossings != foreign_before)
      fail($sformatf("%s: %0d good crossings carried samples of another crossing", label,
                     foreign_crossings - foreign_before));
  endtask

  task automatic run_handover_faults();
    int   seed = 300;
    real  arm_times [7] = '{0.4 * XING, 1.4 * XING, 2.4 * XING, 3.4 * XING, 4.4 * XING, 5.4 * XING, 6.4 * XING};
    string kinds [3] = '{"enable", "crossing reset", "processing reset"};
    for (int d = 1; d <= 3; d++)
      jump_case(d, d, seed++);
    jump_back_case(340);
    foreach (kinds[k])
      foreach (arm_times[a])
        stop_arm_case(kinds[k], arm_times[a], (k + a) % 7, seed++);
    $display("handover faults: %0d good crossings carried samples of another crossing", foreign_crossings);
  endtask

  initial begin
    automatic real fault_end;
    automatic int  phases = 7;
    automatic real skews [4] = '{-1000.0, -300.0, 400.0, 1000.0};
    automatic longint at;

    foreach (lane_skew[i]) lane_skew[i] = 0.0;
    #(1.0e6);
    rst_eth = 1'b0;
    #(100000.0);
    expect_read("word domain in reset", 16'h1010, 1'b1, '0);
    expect_read("reader domain in reset", 16'h1014, 1'b1, '0);
    expect_read("control", 16'h1000, 1'b0, 32'hF);
    rst_proc = 1'b0;
    expect_read("first access after reader reset", 16'h1014, 1'b1, '0);
    #(200000.0);
    expect_read("reader counter after reset", 16'h1014, 1'b0, '0);

    if ($test$plusargs("handover_faults")) begin
      run_handover_faults();
      $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
      $finish;
    end

    // DIVIDER PHASES AND FRAME-CLOCK SKEW
    sweeping = 1'b1;
    for (int p = 0; p < phases; p++)
      foreach (skews[s])
        run_case(p, skews[s], 17 * p + s + 1);

    // FRAME LANE AT THE EDGE OF THE LANE SPREAD
    foreach (skews[s]) begin
      run_case((2 * s) % phases, skews[s], 41 + s, -1.0, -SPREAD_EDGE);
      run_case((2 * s + 1) % phases, skews[s], 45 + s, -1.0, SPREAD_EDGE);
    end

    // CORNERS OF THE ASSUMED SKEW
    // Every restart phase at a group skew of -1.0 and +1.0 ns, with the frame lane at either end of
    // the lane spread, and with every lane at one skew. A skew of -1,300 ps with no lane skew stands for
    // a group 1.0 ns early whose lanes are all 0.3 ns earlier still. At -1,150 ps no eye is bounded at
    // both ends, and at -1,300 ps only the lower one is, which the widest-eye choice took.
    begin
      automatic real corner_edges [2] = '{-1000.0, 1000.0};
      automatic real corner_skews [5] = '{-1300.0, -1150.0, -700.0, 700.0, 1300.0};
      for (int p = 0; p < phases; p++) begin
        foreach (corner_edges[c]) begin
          run_case(p, corner_edges[c], 200 + 4 * p + 2 * c, -1.0, -SPREAD_EDGE);
          run_case(p, corner_edges[c], 201 + 4 * p + 2 * c, -1.0, SPREAD_EDGE);
        end
        foreach (corner_skews[c])
          run_case(p, corner_skews[c], 240 + 5 * p + c, 0.0);
      end
    end
    $display("frame lane at the edge of the lane spread: largest distance from the common eye centre %0d taps (frame-lane group), %0d taps (check-lane group)",
             centre_error_max[0], centre_error_max[1]);

    sweeping = 1'b0;

    // NARROW EYE
    // Lanes 1,000 ps apart, beyond the lane skew of the link, leave a check-lane eye of about 19
    // taps and failing regions of about 52. At some frame-clock skews the boundary is then located
    // only at tap 72 and must be moved one bit on for the sweep from tap 0, and at others the eye
    // lies between the taps of the first locate. The write window is not checked here, and the
    // alignment figures of these cases are kept apart.
    begin
      automatic int  located_high = 0;
      automatic real normal_align [2] = align_max;
      automatic real normal_loss [2] = loss_max;
      automatic real narrow_align = 0.0;
      loss_max = '{0.0, 0.0};
      for (int s = 0; s < 9; s++) begin
        align_max = '{0.0, 0.0};
        run_case(s % 7, -1000.0 + 250.0 * s, 101 + s, 500.0);
        $display("narrow eye, skew %0.0f ps: boundary located at tap %0d", -1000.0 + 250.0 * s, located_tap);
        if (located_tap >= 71)
          located_high++;
        if (align_max[1] > narrow_align)
          narrow_align = align_max[1];
      end
      if (located_high == 0)
        fail("narrow eye: no boundary located a bit or more above tap 0");
      $display("narrow eye: longest alignment %0.1f us from the check lane, largest margin given away %0.0f ps",
               narrow_align / 1.0e6, loss_max[1]);
      align_max = normal_align;
      loss_max  = normal_loss;
      run_case(0, 0.0, 7);
    end

    // SINGLE CRC ERROR
    at = now_xing() + 6;
    crc_error_at = at;
    wait_crossings(16);
    expect_good("crc error", at - 3, at - 1);
    expect_bad("crc error", at, at);
    expect_good("crc error", at + 1, at + 4);
    if (crc_errors != 32'd1 || crc_errors_check != 32'd1)
      fail($sformatf("crc error: counters %0d and %0d, expected 1", crc_errors, crc_errors_check));
    if (status_check[1] !== 1'b0 || frame_errors_check != 32'd0)
      fail("crc error: check-lane group dropped its alignment");

    begin
      logic        error;
      logic [31:0] value;
      #(1.0e6);
      expect_read("crc error counter", 16'h1012, 1'b0, 32'd1);
      expect_read("crc error counter, check-lane group", 16'h1022, 1'b0, 32'd1);
      expect_read("group 2 in reset", 16'h1032, 1'b1, '0);
      expect_read("unmapped", 16'h1050, 1'b1, '0);
      reg_access(1'b1, 16'h1012, 32'd0, error, value);
      if (!error) fail("write to a read-only counter accepted");
      reg_access(1'b1, 16'h1001, 32'd4, error, value);
      if (!error) fail("realign of a group in reset accepted");
      reg_access(1'b0, 16'h1014, '0, error, value);
      if (error || value == 0) fail($sformatf("accept counter: err %b value %0d", error, value));
    end

    // STUCK LANE
    // The stuck crossings are placed where none passes its CRC by chance.
    at = now_xing() + 2;
    for (int k = -1; k <= 12; k++)
      if (stuck_passes(at + k)) begin
        at = at + k + 2;
        k  = -2;
      end
    #(T0 + at * XING - $realtime);
    stuck_lane = 1'b1;
    wait_crossings(12);
    stuck_lane = 1'b0;
    expect_bad("stuck lane", at + 3, at + 9);
    wait_crossings(8);
    expect_good("stuck lane", now_xing() - 4, now_xing() - 2);
    if (status[1] !== 1'b0 || status_check[1] !== 1'b0)
      fail("stuck lane: a group reported lost");

    // STUCK CHECK LANE
    // The check-lane group loses its alignment and searches again by itself, while the frame-lane
    // group only rejects the crossings of the fault and is taken again after the usual run.
    expect_check_realigns("before the faults", 0, 0);
    at = now_xing();
    stuck_check = 1'b1;
    wait_crossings(12);
    if (status_check[1] !== 1'b1 || status_check[0] !== 1'b0)
      fail("stuck check lane: check-lane group did not report lost and unaligned");
    if (status[1] !== 1'b0 || status[0] !== 1'b1)
      fail("stuck check lane: frame-lane group lost its alignment");
    stuck_check = 1'b0;
    fault_end = $realtime;
    expect_bad("stuck check lane", at + 3, at + 9);
    wait_crossings(12);
    expect_good("stuck check lane", now_xing() - 4, now_xing() - 2, 0);
    wait_recovered("stuck check lane", fault_end);
    if (status_check[1] !== 1'b0)
      fail("stuck check lane: lost still reported after the alignment");
    expect_check_realigns("stuck check lane", 0, 0);

    // SEQUENCE JUMP
    // The link restarts its sequence 21 ahead without a break in its clocks. The check-lane group
    // takes two unexpected numbers as a lost alignment and searches again by itself. The frame-lane
    // group stays aligned, its entries fail the per-crossing check, and the group check realigns it
    // after REALIGN_RUN rejected crossings.
    at = now_xing() + 2;
    seq_jump_at = at;
    seq_jump = 21;
    fault_end = T0 + at * XING;
    wait_crossings(10);
    if (status_check[1] !== 1'b1 || status[1] !== 1'b0 || status[0] !== 1'b1)
      fail("sequence jump: lost not reported by the check-lane group alone");
    expect_bad("sequence jump", at, at + 7);
    wait_crossings(REALIGN_RUN - 20);
    if (status[0] !== 1'b1)
      fail("sequence jump: frame-lane group realigned before the run of rejected crossings");
    wait_recovered("sequence jump", fault_end);
    if (recovered_after[0] >= 0.0 && recovered_after[0] < REALIGN_RUN * XING)
      fail("sequence jump: frame-lane group valid again before the run of rejected crossings");
    expect_check_realigns("sequence jump", 1, 0);

    // STUCK CHECK LANE, LONGER THAN THE REALIGN RUN
    // The group check also realigns the frame-lane group, whose alignment then fails until the lane
    // is released.
    at = now_xing();
    stuck_check = 1'b1;
    wait_crossings(REALIGN_RUN + 64);
    if (status[0] !== 1'b0 || status_check[0] !== 1'b0)
      fail("long stuck check lane: a group still aligned");
    stuck_check = 1'b0;
    fault_end = $realtime;
    expect_bad("long stuck check lane", at + 3, at + REALIGN_RUN + 60);
    wait_recovered("long stuck check lane", fault_end);
    expect_check_realigns("long stuck check lane", 2, 0);

    // STOPPED GROUP: word clock stops, entries go stale
    at = now_xing();
    edge_stop = 1'b1;
    wait_crossings(80);
    expect_bad("stopped group", at + 3, at + 78);
    edge_stop = 1'b0;
    wait_crossings(10);
    pulse_realign("stopped group realign");
    wait_crossings(20);
    expect_good("stopped group realign", now_xing() - 8, now_xing() - 3);

    // STOPPED LINK: the check-lane group reports lost, the frame-lane group keeps its boundary
    // and is taken again without a realign once the link resumes in phase
    at = now_xing();
    link_stopped = 1'b1;
    wait_crossings(20);
    if (status_check[1] !== 1'b1)
      fail("stopped link: lost not reported by the check-lane group");
    if (status[1] !== 1'b0)
      fail("stopped link: frame-lane group reported lost");
    expect_bad("stopped link", at + 4, at + 18);
    link_stopped = 1'b0;
    wait_crossings(20);
    expect_good("stopped link, frame-lane group resumed", now_xing() - 8, now_xing() - 3, 0);
    begin
      logic        error;
      logic [31:0] value;
      reg_access(1'b1, 16'h1001, 32'd3, error, value);
      if (error) fail("realign by register refused");
      repeat (8) @(posedge clk_word);
      if (status[0] !== 1'b0 || status_check[0] !== 1'b0) fail("realign by register: still aligned");
      wait_aligned("stopped link realign");
    end
    wait_crossings(20);
    expect_good("stopped link realign", now_xing() - 8, now_xing() - 3);

    // SMALL SEQUENCE JUMPS
    // After a jump of 1 to 3 the entry at the expected index was written 1 to 3 crossings before
    // and carries the expected number. The frame-lane group must be rejected from the jump on until
    // the group check realigns it, and no crossing may pass with the samples of another one.
    for (int d = 1; d <= 3; d++) begin
      string       label;
      logic        error;
      logic [31:0] realigns_before;
      label = $sformatf("sequence jump of %0d", d);
      reg_access(1'b0, 16'h1018, '0, error, realigns_before);
      at = now_xing() + 2;
      #(T0 + (at - 0.5) * XING - $realtime);
      if (seq_jump_at < 0) begin
        seq_jump_at = at;
        seq_jump    = d;
      end else
        seq_jump = seq_jump + d;
      fault_end = T0 + at * XING;
      wait_crossings(10);
      if (status[1] !== 1'b0 || status[0] !== 1'b1)
        fail({label, ": frame-lane group lost its alignment"});
      expect_bad(label, at, at + REALIGN_RUN - 10, 0);
      wait_recovered(label, fault_end);
      if (recovered_after[0] >= 0.0 && recovered_after[0] < REALIGN_RUN * XING)
        fail({label, ": frame-lane group valid again before the run of rejected crossings"});
      #(2.0e6);
      expect_read({label, ", realigns of the frame-lane group"}, 16'h1018, 1'b0, realigns_before + 32'd1);
    end

    // ARMING DURING A STOP
    // The frame-lane group keeps its boundary while the link is stopped, so last_seq keeps the number
    // of the last crossing written (stop_at - 1, read at about stop_at + 3). The group is enabled
    // during the stop, or its reader is reset in the processing domain, or the crossing starts are
    // held for two crossings, so that it could arm 1 to 3 crossings behind the link. The link resumes
    // with its own numbering 30 crossings after the stop, and the group must be taken again with its
    // own samples, without waiting for the group check.
    for (int c = 0; c < 5; c++) begin
      string  label;
      longint stop_at;
      case (c)
        3:       label = "processing reset during a stop";
        4:       label = "crossing starts held during a stop";
        default: label = $sformatf("enabled %0d crossings into a stop", c + 2);
      endcase
      if (c < 3)
        group_enable[0] = 1'b0;
      wait_crossings(4);
      stop_at = now_xing() + 3;
      if (c == 4) begin
        #(T0 + (stop_at - 0.5) * XING - $realtime);
        xing_held = 1'b1;
      end
      #(T0 + stop_at * XING - $realtime);
      link_stopped = 1'b1;

      case (c)
        3: begin
          #(T0 + (stop_at + 0.25) * XING - $realtime);
          rst_proc = 1'b1;
          wait_crossings(1);
          rst_proc = 1'b0;
          #(T0 + (stop_at + 2.5) * XING - $realtime);
          last_xnum = '{-1, -1};
        end
        4: begin
          #(T0 + (stop_at + 1.5) * XING - $realtime);
          xing_held = 1'b0;
          #(T0 + (stop_at + 4.0) * XING - $realtime);
          last_xnum = '{-1, -1};
        end
        default: begin
          #(T0 + (stop_at + 2 + c + 0.25) * XING - $realtime);
          group_enable[0] = 1'b1;
        end
      endcase

      #(T0 + (stop_at + 30) * XING - $realtime);
      link_stopped = 1'b0;
      fault_end = $realtime;
      if (status[1] !== 1'b0 || status[0] !== 1'b1)
        fail({label, ": frame-lane group lost its alignment"});
      wait_recovered(label, fault_end);
      if (recovered_after[0] >= REALIGN_RUN * XING)
        fail({label, ": frame-lane group taken again only after the group check"});
    end

    // BOUNDARY SEARCH AT THE EYE CENTRE
    // The link is moved one bit later once the check-lane group has chosen its eye, so the boundary
    // of the chosen eye fails at the centre and the passing one is the last of the 14 in search order.
    begin
      logic        error;
      logic [31:0] value;
      int          visited [$];
      bit          swept;
      bit          settling;
      real         search_at;
      logic [6:0]  centre_tap;
      logic [11:0] count_before;

      count_before = status_check[31:20];
      reg_access(1'b1, 16'h1001, 32'd2, error, value);
      if (error) fail("boundary search: realign by register refused");
      fork
        wait (status_check[19:16] === CENTRE_LOAD || status_check[19:16] === CENTRE_MOVE);
        #(200.0e6);
      join_any
      disable fork;
      if (status_check[19:16] !== CENTRE_LOAD && status_check[19:16] !== CENTRE_MOVE)
        fail("boundary search: check-lane group found no eye");
      group_skew = group_skew + UI;

      swept     = 1'b0;
      settling  = 1'b0;
      search_at = -1.0;
      fork
        forever begin
          @(negedge clk_word);
          if (status_check[19:16] <= SWEEP_MOVE)
            swept = 1'b1;
          if (status_check[19:16] == SLIP_SETTLE && !settling) begin
            visited.push_back(status_check[7] ? 7 + int'(status_check[6:4]) : int'(status_check[6:4]));
            if (search_at < 0.0) begin
              search_at  = $realtime;
              centre_tap = status_check[14:8];
            end
          end
          settling = (status_check[19:16] == SLIP_SETTLE);
        end
        wait (status_check[0] === 1'b1);
        #(200.0e6);
      join_any
      disable fork;

      begin
        string order = "";
        foreach (visited[i])
          order = {order, $sformatf(" %0d", visited[i])};
        $display("boundary search at the eye centre: tap %0d, boundaries tried%s, aligned %0.1f ns after the first",
                 centre_tap, order, ($realtime - search_at) / 1000.0);
      end
      if (status_check[0] !== 1'b1)
        fail("boundary search: no alignment");
      if (swept)
        fail("boundary search: a failing boundary at the eye centre restarted the eye sweep");
      if (visited.size() != 14)
        fail($sformatf("boundary search: %0d boundaries tried, expected 14", visited.size()));
      foreach (visited[i])
        if (visited[i] != (visited[0] + i) % 14)
          fail($sformatf("boundary search: boundary %0d tried in place %0d, expected %0d",
                         visited[i], i, (visited[0] + i) % 14));
      if (status_check[14:8] !== centre_tap)
        fail($sformatf("boundary search: tap moved from %0d to %0d", centre_tap, status_check[14:8]));
      if (status_check[31:20] !== count_before + 12'd1)
        fail($sformatf("boundary search: %0d alignments completed, expected one", status_check[31:20] - count_before));
      if ($realtime - search_at > CENTRE_SEARCH_WORDS * XING / 2.0)
        fail($sformatf("boundary search: aligned %0.1f ns after the first boundary, bound %0.1f ns",
                       ($realtime - search_at) / 1000.0, CENTRE_SEARCH_WORDS * XING / 2.0 / 1000.0));
      wait_crossings(20);
      expect_good("boundary search", now_xing() - 8, now_xing() - 3, 1);
    end
    pulse_realign("after boundary search");
    wait_crossings(20);
    expect_good("after boundary search", now_xing() - 8, now_xing() - 3);

    // UNUSED STATE CODE
    // A state register upset into an unused code in a first-half word must drop aligned at the next
    // edge, or the entry enables write the second half while the group is leaving its alignment.
    for (int q = 0; q < 2; q++) begin
      @(negedge clk_word);
      while ((q == 0 ? dut.is_first : dut_check.is_first) !== 1'b1)
        @(negedge clk_word);
      /* verilator lint_off ENUMVALUE */
      if (q == 0) force dut.state = 4'hF;
      else        force dut_check.state = 4'hF;
      /* verilator lint_on ENUMVALUE */
      #(1000.0);
      if (q == 0) release dut.state;
      else        release dut_check.state;
      @(posedge clk_word);
      #(100.0);
      if ((q == 0 ? dut.aligned : dut_check.aligned) !== 1'b0)
        fail($sformatf("unused state code: %s group still aligned after it", q == 0 ? "frame-lane" : "check-lane"));
      wait_aligned("unused state code");
    end
    wait_crossings(20);
    expect_good("unused state code", now_xing() - 8, now_xing() - 3);

    // REALIGN FROM THE CHOSEN TAP
    // These cases come last, so that the restarts above keep their divider phases. Their figures
    // are kept apart from those of the cases above.
    begin
      automatic real normal_align [2] = align_max;
      automatic real normal_loss [2] = loss_max;
      align_max = '{0.0, 0.0};
      loss_max  = '{0.0, 0.0};
      sweeping  = 1'b1;
      realign_cases = 1'b1;
      for (int p = 0; p < phases; p++)
        foreach (skews[s])
          run_case(p, skews[s], 61 + 4 * p + s, -1.0, 0.0, 1'b1);
      sweeping = 1'b0;
      $display("realign cases: longest alignment %0.1f us after the reset and %0.1f us after the realign from the frame lane, %0.1f us and %0.1f us from the check lane",
               align_max[0] / 1.0e6, realign_max[0] / 1.0e6, align_max[1] / 1.0e6, realign_max[1] / 1.0e6);
      $display("realign cases: largest margin given away %0.0f ps frame-lane group, %0.0f ps check-lane group",
               loss_max[0], loss_max[1]);
      align_max = normal_align;
      loss_max  = normal_loss;
    end

    for (int q = 0; q < 2; q++) begin
      $display("%s entry write %0.1f to %0.1f ps after the crossing start, read edges at %0.1f ps (120 MHz) and %0.1f ps (80 MHz)",
               q == 0 ? "frame-lane group:" : "check-lane group:", write_min[q], write_max[q], READ_EDGE, READ_EDGE_80);
      if (write_max[q] + MARGIN_PS > READ_EDGE || write_min[q] + XING < READ_EDGE + MARGIN_PS)
        fail("handover write too close to the read edge");
      if (write_max[q] + MARGIN_PS > READ_EDGE_80)
        fail("handover write too close to the 80 MHz read edge");
    end
    for (int k = 0; k < 2; k++) begin
      $display("%0d MHz reader: arming source margin at least %0.1f ps before and %0.1f ps after its sample, CLKDIVF high for %0d half periods",
               k == 0 ? 120 : 80, arm_before[k], arm_after[k], divider.high);
      if (arm_before[k] > 1.0e8 || arm_after[k] > 1.0e8)
        fail($sformatf("%0d MHz reader: no arming sample measured", k == 0 ? 120 : 80));
      else if (arm_before[k] < (k == 0 ? MARGIN_PS : ARM_MARGIN_80) || arm_after[k] < (k == 0 ? MARGIN_PS : ARM_MARGIN_80))
        fail($sformatf("%0d MHz reader: the arming source changes too close to its sample", k == 0 ? 120 : 80));
    end
    $display("recovery without a command, longest: %0.1f us frame-lane group, %0.1f us check-lane group",
             recovery_max[0] / 1.0e6, recovery_max[1] / 1.0e6);
    $display("alignment after reset, longest: %0.1f us from the frame lane, %0.1f us from the check lane",
             align_max[0] / 1.0e6, align_max[1] / 1.0e6);
    $display("eye margin given away against the best tap, largest: %0.0f ps frame-lane group, %0.0f ps check-lane group",
             loss_max[0], loss_max[1]);
    // hv_valid is high in the cycle after the read edge and is seen at the edge that ends it
    begin
      automatic real seen_at [2] = '{READ_EDGE + XING / SLOTS, READ_EDGE_80 + XING / SLOTS_80};
      for (int k = 0; k < 2; k++) begin
        $display("%0d MHz reader: latency from frame clock 0 to hv_valid %0.1f ps, %0d crossings checked",
                 k == 0 ? 120 : 80, latency_ref[k], structure_checks[k]);
        if (latency_ref[k] < seen_at[k] - 1.0 || latency_ref[k] > seen_at[k] + 1.0)
          fail($sformatf("%0d MHz reader: hv_valid seen at %0.1f ps, expected %0.1f ps", k == 0 ? 120 : 80,
                         latency_ref[k], seen_at[k]));
        if (structure_checks[k] == 0)
          fail($sformatf("%0d MHz reader: nothing checked", k == 0 ? 120 : 80));
      end
    end
    $display("handover entries compared through a word reset: %0d resets", kept_checks);
    if (kept_checks == 0) fail("no word reset met written handover entries");
    $display("slip copies differing from slip one cycle before: %0d lane cycles", slip_copy_errors);
    if (slip_copy_errors != 0) fail("a slip copy differed from slip one cycle before");
    $display("words judged off the boundary of the state machine: %0d frame-lane group, %0d check-lane group",
             boundary_errors[0], boundary_errors[1]);
`ifdef RX_LOCKSTEP
    $display("lockstep against the reference: %0d of %0d word-clock edges differ before the realign cases", lockstep_errors, lockstep_edges);
    $display("lockstep in the realign cases, counted only: %0d frame-lane and %0d check-lane of %0d word-clock edges differ",
             realign_differ[0], realign_differ[1], realign_edges);
    if (lockstep_edges == 0) fail("lockstep: no edge compared");
`endif
    if (foreign_crossings != 0)
      $display("good crossings carrying samples of another crossing: %0d", foreign_crossings);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule

`ifdef RX_LOCKSTEP
// Stand-in for the IDDR71B of the lockstep reference, giving the word captured by the same lane of
// the group under test.
module IDDR71B_MIRROR #(
  parameter int LANE   = 0,
  parameter bit SOURCE = 1'b0,  // 0: frame-lane group, 1: check-lane group
  parameter     GSR    = "DISABLED"
) (
  input  logic D, SCLK, ECLK, RST, ALIGNWD,
  output logic Q0, Q1, Q2, Q3, Q4, Q5, Q6
);
  logic unused;

  assign unused = D ^ SCLK ^ ECLK ^ RST ^ ALIGNWD;
  assign {Q0, Q1, Q2, Q3, Q4, Q5, Q6} = SOURCE ? tb_rx.dut_check.raw[LANE] : tb_rx.dut.raw[LANE];
endmodule
`endif
