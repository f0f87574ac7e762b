// Self-checking testbench of the filter unit against a direct-form reference of the filter arithmetic.
`timescale 1ps / 1ps

module tb_filter
  import scp_pkg::*;
#(
  parameter bit PROC80      = 1'b1,       // 0 for the 120 MHz reference structure
  parameter int MULT_PER_SC = PROC80 ? 4 : 3,
  parameter int SLOTS       = PROC80 ? 2 : 3,
  parameter int BANK_STAGE  = 0,
  parameter int PED_STAGE   = PROC80 ? 0 : 1,
  parameter int MULT_PIPE   = 0,
  parameter int SAT_STAGE   = PROC80 ? 0 : 1,
  parameter int OK_LAG      = PROC80 ? 0 : 1,
  parameter int CROSSINGS   = 3000,
  parameter int SEED        = 1
);

  localparam int LATENCY = BANK_STAGE + PED_STAGE + 2 + MULT_PIPE + 1 + SAT_STAGE;

  // CLOCKS AND RESETS
  localparam int PROC_PERIOD = 2 * (25000 / SLOTS / 2);
  localparam int ETH_PERIOD  = 8000;

  logic clk_proc = 1'b0;
  logic clk_eth  = 1'b0;
  logic rst_proc = 1'b1;
  logic rst_eth  = 1'b1;
  logic [8:0] rst_cells;
  logic       rst_regs;

  assign rst_cells = {9{rst_proc}};
  assign rst_regs  = rst_proc;

  always #(PROC_PERIOD / 2) clk_proc = ~clk_proc;
  always #(ETH_PERIOD / 2)  clk_eth  = ~clk_eth;

  // DUT
  logic                              xing_start;
  logic                              xb_valid;
  logic                              xb_valid_cells;

  assign xb_valid_cells = xb_valid;
  logic [XNUM_W-1:0]                 xb_xnum;
  logic [CELLS-1:0][SAMPLE_W-1:0]    xb_sample;
  logic [CELLS-1:0]                  xb_ok;
  logic                              fa_valid;
  logic                        fa_valid_early;
  logic [XNUM_W-1:0]                 fa_xnum;
  logic [CELLS-1:0][E_W-1:0]         fa_e;
  logic [CELLS-1:0][ET_W-1:0]        fa_et;
  logic [CELLS-1:0]                  fa_bad;
  logic [CELLS-1:0][SAMPLE_W-1:0]    fa_sample;
  logic                              fa_bank;
  logic                              fa_mixed;
  logic                              fa_restored;
  logic                              reg_req = 1'b0;
  logic                              reg_wr = 1'b0;
  logic [15:0]                       reg_addr = '0;
  logic [31:0]                       reg_wdata = '0;
  logic                              reg_ack;
  logic                              reg_err;
  logic [31:0]                       reg_rdata;

  filter_unit #(
    .MULT_PER_SC (MULT_PER_SC),
    .SLOTS       (SLOTS),
    .BANK_STAGE  (BANK_STAGE),
    .PED_STAGE   (PED_STAGE),
    .MULT_PIPE   (MULT_PIPE),
    .SAT_STAGE   (SAT_STAGE),
    .OK_LAG      (OK_LAG)
  ) dut (.*);

  // REFERENCE STATE
  int stage_a [8][CELLS][GAINS][TAPS];
  int stage_b [8][CELLS][GAINS][TAPS];
  int stage_p [8][CELLS][GAINS];
  int work_a  [2][CELLS][GAINS][TAPS];
  int work_b  [2][CELLS][GAINS][TAPS];
  int work_p  [2][CELLS][GAINS];
  bit work_loaded [2];

  int  hist_x  [CELLS][TAPS];   // [0] newest
  int  hist_g  [CELLS][TAPS];
  int  hist_ca [CELLS][TAPS][TAPS];   // coefficients chosen for that sample when it arrived
  int  hist_cb [CELLS][TAPS][TAPS];
  bit  hist_ok [CELLS][TAPS];
  bit  hist_b  [TAPS];
  bit  hist_known [TAPS];       // the window's bank was loaded with known values

  bit          ref_bank;
  bit          ref_pending;
  int unsigned ref_target;
  int unsigned ref_swap_xnum = 0;   // crossing at which the last swap took effect

  typedef struct {
    logic [XNUM_W-1:0]              xnum;
    logic [CELLS-1:0][E_W-1:0]      e;
    logic [CELLS-1:0][ET_W-1:0]     et;
    logic [CELLS-1:0]               bad;
    logic [CELLS-1:0][SAMPLE_W-1:0] sample;
    logic                           bank;
    logic                           mixed;
    bit                             known;
    longint                         sent_time;
  } expect_t;

  expect_t expected [$];

  int errors    = 0;
  int checked   = 0;
  int unknown   = 0;
  int saturated = 0;
  int mixed_seen = 0;
  int bad_seen  = 0;
  int gain_mixed_seen = 0;

  function automatic void clear_history();
    for (int s = 0; s < CELLS; s++)
      for (int k = 0; k < TAPS; k++) begin
        hist_x[s][k] = 0; hist_g[s][k] = 0; hist_ok[s][k] = 0;
        for (int t = 0; t < TAPS; t++) begin hist_ca[s][k][t] = 0; hist_cb[s][k][t] = 0; end
      end
    for (int k = 0; k < TAPS; k++) begin
      hist_b[k] = 0; hist_known[k] = 1'b1;
    end
  endfunction

  // Direct form of the filter arithmetic: exact sums, floor shift, saturation.
  function automatic longint round_shift(input longint sum, input int shift);
    return (sum + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(input longint value, input int width);
    longint hi = (64'sd1 <<< (width - 1)) - 1;
    longint lo = -(64'sd1 <<< (width - 1));
    return value > hi ? hi : (value < lo ? lo : value);
  endfunction

  // REGISTER BUS
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output bit err, output logic [31:0] rdata);
    int waited = 0;
    @(posedge clk_eth);
    reg_req   <= 1'b1;
    reg_wr    <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    @(posedge clk_eth);
    reg_req   <= 1'b0;
    while (!reg_ack) begin
      @(posedge clk_eth);
      waited++;
      if (waited > 64) begin
        $display("%0t ERROR: " , $time, "register access 0x%04h not answered", addr);
        errors++;
        err = 1'b1;
        return;
      end
    end
    err   = reg_err;
    rdata = reg_rdata;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input bit expect_err = 1'b0);
    bit err;
    logic [31:0] rdata;
    reg_access(1'b1, addr, data, err, rdata);
    if (err != expect_err) begin
      $display("%0t ERROR: " , $time, "write 0x%04h = 0x%08h: err %0d, expected %0d", addr, data, err, expect_err);
      errors++;
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata, input bit expect_err = 1'b0);
    bit err;
    reg_access(1'b0, addr, 32'h0, err, rdata);
    if (err != expect_err) begin
      $display("%0t ERROR: " , $time, "read 0x%04h: err %0d, expected %0d", addr, err, expect_err);
      errors++;
    end
  endtask

  localparam logic [15:0] STATUS      = 16'h3000;
  localparam logic [15:0] SWAP_TARGET = 16'h3001;
  localparam logic [15:0] SWAP_XNUM   = 16'h3002;
  localparam logic [15:0] COPY        = 16'h3003;
  localparam logic [15:0] STAGE_SET   = 16'h3004;
  localparam logic [15:0] XNUM        = 16'h3005;
  localparam logic [15:0] COEF_BASE   = 16'h3400;
  localparam logic [15:0] PED_BASE    = 16'h3800;

  function automatic int random_coef(input int kind);
    case (kind)
      0: return $signed($urandom_range(0, 262143)) - 131072;       // full range
      1: return $signed($urandom_range(0, 16383)) - 8192;          // small
      default: return ($urandom_range(0, 1) != 0) ? 131071 : -131072;
    endcase
  endfunction

  task automatic load_set(input int set, input int kind);
    reg_write(STAGE_SET, set);
    for (int s = 0; s < CELLS; s++)
      for (int g = 0; g < GAINS; g++) begin
        for (int k = 0; k < TAPS; k++) begin
          stage_a[set][s][g][k] = random_coef(kind);
          stage_b[set][s][g][k] = random_coef(kind);
          reg_write(COEF_BASE + 16'(s * 32 + g * 8 + 0 * 4 + k), stage_a[set][s][g][k]);
          reg_write(COEF_BASE + 16'(s * 32 + g * 8 + 1 * 4 + k), stage_b[set][s][g][k]);
        end
        stage_p[set][s][g] = (kind == 2) ? 0 : $urandom_range(0, 16383);
        reg_write(PED_BASE + 16'(s * 4 + g), stage_p[set][s][g]);
      end
  endtask

  task automatic wait_status(input int mask, input int value);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while ((status & mask) != value && polls < 2000);
    if (polls >= 2000) begin
      $display("%0t ERROR: " , $time, "status 0x%08h never matched 0x%0h under mask 0x%0h", status, value, mask);
      errors++;
    end
  endtask

  // Copy of set into the inactive bank; the reference takes it at once because the bank is unused until a swap.
  task automatic copy_set(input int set);
    reg_write(COPY, set);
    for (int s = 0; s < CELLS; s++)
      for (int g = 0; g < GAINS; g++) begin
        for (int k = 0; k < TAPS; k++) begin
          work_a[!ref_bank][s][g][k] = stage_a[set][s][g][k];
          work_b[!ref_bank][s][g][k] = stage_b[set][s][g][k];
        end
        work_p[!ref_bank][s][g] = stage_p[set][s][g];
      end
    work_loaded[!ref_bank] = 1'b1;
    wait_status(32'h4, 32'h0);
  endtask

  // SAMPLE SOURCE
  int unsigned xnum_next = 32'hFFFF_FFF0;   // wraps through zero early in the run
  bit          source_on = 1'b0;
  int          gain_now [CELLS];
  int          phase    = 0;
  int          extreme  = 0;                // 1: every ADC code at full scale
  int          source_mode = 0;             // 0 random, 1 every sample bad, 2 model vectors

  // MODEL VECTORS
  int          vec_count = 0;
  int          vec_swap  = 0;
  int          vec_index = 0;
  int          vec_start = 0;
  int          vec_coef [2][CELLS][GAINS][2 * TAPS];
  int          vec_ped  [2][CELLS][GAINS];
  logic [CELLS-1:0][SAMPLE_W-1:0] vec_sample [$];
  logic [CELLS-1:0]               vec_ok     [$];
  expect_t                        vec_expect [$];
  expect_t                        model_expected [$];
  int          model_checked = 0;

  // ok is driven OK_LAG cycles after its sample and is random in every other cycle
  logic [CELLS-1:0] ok_late;
  int               ok_wait = 0;

  typedef struct {
    int unsigned                    xnum;
    logic [CELLS-1:0][SAMPLE_W-1:0] sample;
    logic [CELLS-1:0]               ok;
    bit                             use_vector;
    longint                         sent_time;
  } sent_t;

  sent_t sent [$];
  int    restores = 0;
  int    unusable_seen = 0;

  always @(posedge clk_proc) begin
    xb_valid   <= 1'b0;
    xing_start <= 1'b0;
    xb_ok      <= {$urandom(), $urandom()};
    if (ok_wait == 1) xb_ok <= ok_late;
    if (ok_wait > 0) ok_wait--;
    if (rst_proc) phase <= 0;
    else begin
      phase <= (phase == SLOTS - 1) ? 0 : phase + 1;
      if (phase == 0) xing_start <= 1'b1;
      if (phase == 0 && source_on) send_crossing();
    end
  end

  task automatic send_crossing();
    sent_t                          item;
    logic [CELLS-1:0][SAMPLE_W-1:0] sample;
    logic [CELLS-1:0]               ok;
    bit                             use_vector;
    bit                             force_bad;

    use_vector = source_mode == 2 && xnum_next >= vec_start && vec_index < vec_count;
    force_bad  = source_mode == 1 || (source_mode == 2 && xnum_next < vec_start);

    for (int s = 0; s < CELLS; s++) begin
      int adc;
      int r = $urandom_range(0, 99);
      if ($urandom_range(0, 99) < 30) gain_now[s] = $urandom_range(0, 3);
      adc = (extreme != 0 || r < 8) ? 4095 : (r < 14 ? 0 : $urandom_range(0, 4095));
      sample[s] = {2'(gain_now[s]), 12'(adc)};
      ok[s]     = $urandom_range(0, 99) >= 4 && !force_bad;
      if (use_vector) begin
        sample[s]   = vec_sample[vec_index][s];
        ok[s]       = vec_ok[vec_index][s];
        gain_now[s] = int'(sample[s][13:12]);
      end
    end
    if (use_vector) begin
      expect_t model = vec_expect[vec_index];
      model.xnum   = xnum_next;
      model.known  = vec_index >= TAPS - 1;   // the model compares banks only inside the run
      model_expected.push_back(model);
      vec_index++;
    end

    item.xnum       = xnum_next;
    item.sample     = sample;
    item.ok         = ok;
    item.use_vector = use_vector;
    item.sent_time  = $time;
    sent.push_back(item);

    xb_valid  <= 1'b1;
    xb_xnum   <= xnum_next;
    xb_sample <= sample;
    if (OK_LAG == 0) xb_ok <= ok;
    else begin
      ok_late = ok;
      ok_wait = OK_LAG;
    end
    xnum_next++;
  endtask

  // REFERENCE
  // The reference takes each crossing in the cycle the unit sees it, because a sample that arrives
  // before the bank is restored after a processing reset is cleared, and the restore moment is only
  // known there.
  task automatic take_crossing(input bit usable);
    expect_t item;
    sent_t   in;
    bit      bank;
    bit      known;

    in = sent.pop_front();
    bank = ref_bank;
    if (ref_pending && in.xnum == ref_target) begin
      bank          = !ref_bank;
      ref_bank      = bank;
      ref_pending   = 1'b0;
      ref_swap_xnum = in.xnum;
    end
    if (!usable) begin
      bank = 1'b0;
      unusable_seen++;
    end

    for (int s = 0; s < CELLS; s++) begin
      int g   = int'(in.sample[s][13:12]);
      int adc = int'(in.sample[s][11:0]);
      bit ok  = in.ok[s] && usable;
      for (int k = TAPS - 1; k > 0; k--) begin
        hist_x[s][k]  = hist_x[s][k - 1];
        hist_g[s][k]  = hist_g[s][k - 1];
        hist_ok[s][k] = hist_ok[s][k - 1];
        hist_ca[s][k] = hist_ca[s][k - 1];
        hist_cb[s][k] = hist_cb[s][k - 1];
      end
      hist_ca[s][0] = work_a[bank][s][g];
      hist_cb[s][0] = work_b[bank][s][g];
      hist_g[s][0]  = g;
      hist_ok[s][0] = ok;
      hist_x[s][0]  = ok ? 4 * adc - work_p[bank][s][g] : 0;
    end
    for (int k = TAPS - 1; k > 0; k--) begin
      hist_b[k]     = hist_b[k - 1];
      hist_known[k] = hist_known[k - 1];
    end
    hist_b[0]     = bank;
    hist_known[0] = usable ? work_loaded[bank] : 1'b1;

    known = 1'b1;
    for (int k = 0; k < TAPS; k++) known &= hist_known[k];

    item.xnum   = in.xnum;
    item.sample = in.sample;
    item.bank   = bank;
    item.mixed  = !(hist_b[0] == hist_b[1] && hist_b[1] == hist_b[2] && hist_b[2] == hist_b[3]);
    item.known  = known;
    item.sent_time = in.sent_time;
    for (int s = 0; s < CELLS; s++) begin
      longint sum_e = 0;
      longint sum_et = 0;
      longint e;
      longint et;
      bit     all_ok = 1'b1;
      for (int k = 0; k < TAPS; k++) begin
        sum_e  += longint'(hist_ca[s][k][k]) * hist_x[s][k];
        sum_et += longint'(hist_cb[s][k][k]) * hist_x[s][k];
        all_ok &= hist_ok[s][k];
      end
      e  = round_shift(sum_e, E_SHIFT);
      et = round_shift(sum_et, ET_SHIFT);
      if (clamp(e, E_W) != e || clamp(et, ET_W) != et) saturated++;
      item.e[s]   = E_W'(clamp(e, E_W));
      item.et[s]  = ET_W'(clamp(et, ET_W));
      item.bad[s] = !all_ok;
      if (!all_ok) bad_seen++;
      if (hist_g[s][0] != hist_g[s][1] || hist_g[s][1] != hist_g[s][2] || hist_g[s][2] != hist_g[s][3]) gain_mixed_seen++;
    end
    expected.push_back(item);
  endtask

  // The array's signals are read before the edge updates them, as the array itself sees them.
  always @(posedge clk_proc) begin
    if (!rst_proc && xb_valid) take_crossing(dut.array.bank_restored);
    if (!rst_proc && dut.array.cells_state_load && dut.array.command_enable) begin
      restores++;
      if (dut.array.cells_state_bank != ref_bank) begin
        $display("%0t ERROR: bank %0d restored, expected %0d", $time, dut.array.cells_state_bank, ref_bank);
        errors++;
      end
      for (int k = 0; k < TAPS - 1; k++) hist_b[k] = ref_bank;
    end
  end

  // OUTPUT CHECK
  always @(posedge clk_proc) begin
    if (fa_valid) begin
      expect_t item;
      if (expected.size() == 0) begin
        $display("%0t ERROR: " , $time, "fa_valid with no crossing outstanding");
        errors++;
      end else begin
        item = expected.pop_front();
        // xb_valid is driven one edge after send_crossing and fa_valid is seen one edge after it rises
        if ($time - item.sent_time != longint'((LATENCY + 1) * PROC_PERIOD)) begin
          $display("%0t ERROR: " , $time, "crossing %0d: latency %0d ps, expected %0d cycles", item.xnum, $time - item.sent_time, LATENCY);
          errors++;
        end
        if (fa_xnum != item.xnum || fa_sample != item.sample || fa_bank != item.bank || fa_mixed != item.mixed ||
            fa_bad != item.bad) begin
          $display("%0t ERROR: " , $time, "crossing %0d: labels differ (xnum %0d bank %0d/%0d mixed %0d/%0d bad %h/%h)", item.xnum, fa_xnum,
                 fa_bank, item.bank, fa_mixed, item.mixed, fa_bad, item.bad);
          errors++;
        end
        if (model_expected.size() != 0 && model_expected[0].xnum == fa_xnum) begin
          expect_t model;
          model = model_expected.pop_front();
          model_checked++;
          if (fa_e != model.e || fa_et != model.et || fa_bad != model.bad || (model.known && fa_mixed != model.mixed)) begin
            $display("%0t ERROR: crossing %0d differs from the model (mixed %0d/%0d)", $time, fa_xnum, fa_mixed, model.mixed);
            for (int s = 0; s < CELLS; s++)
              if (fa_e[s] != model.e[s] || fa_et[s] != model.et[s] || fa_bad[s] != model.bad[s])
                $display("  cell %0d: E %0d/%0d ET %0d/%0d bad %0d/%0d", s, $signed(fa_e[s]), $signed(model.e[s]),
                         $signed(fa_et[s]), $signed(model.et[s]), fa_bad[s], model.bad[s]);
            errors++;
          end
        end
        if (item.mixed) mixed_seen++;
        if (!item.known) unknown++;
        else begin
          checked++;
          for (int s = 0; s < CELLS; s++)
            if (fa_e[s] != item.e[s] || fa_et[s] != item.et[s]) begin
              if (errors < 20)
                $display("%0t ERROR: " , $time, "crossing %0d cell %0d: E %0d ET %0d, expected E %0d ET %0d", item.xnum, s,
                       $signed(fa_e[s]), $signed(fa_et[s]), $signed(item.e[s]), $signed(item.et[s]));
              errors++;
            end
        end
      end
    end
  end

  // SEQUENCE
  task automatic wait_crossings(input int count);
    repeat (count * SLOTS) @(posedge clk_proc);
  endtask

  task automatic schedule_swap(input int ahead);
    logic [31:0] status;
    logic [31:0] xnum_read;
    ref_target  = xnum_next + ahead;
    reg_write(SWAP_TARGET, ref_target);
    ref_pending = 1'b1;
    // the refusals are probed only when the swap is far enough ahead to be still pending
    if (ahead >= 20) begin
      reg_read(STATUS, status);
      if (status[1] != 1'b1) begin $display("%0t ERROR: " , $time, "swap not pending after scheduling"); errors++; end
      reg_write(SWAP_TARGET, ref_target + 5, 1'b1);
      reg_write(COPY, 0, 1'b1);
    end
    wait_status(32'h2, 32'h0);
    reg_read(SWAP_XNUM, xnum_read);
    if (xnum_read != ref_target) begin $display("%0t ERROR: " , $time, "swap xnum %0d, expected %0d", xnum_read, ref_target); errors++; end
    reg_read(STATUS, status);
    if (status[0] != ref_bank) begin $display("%0t ERROR: " , $time, "status bank %0d, expected %0d", status[0], ref_bank); errors++; end
  endtask

  task automatic proc_reset();
    logic [31:0] status;
    logic [31:0] xnum_read;
    bit          err;
    int          tries;
    rst_proc <= 1'b1;
    repeat (20) @(posedge clk_eth);
    reg_read(STATUS, status, 1'b1);
    reg_write(COEF_BASE, 0, 1'b1);
    // the reference drops everything still in flight and restarts its history; the bank is kept
    expected.delete();
    model_expected.delete();
    sent.delete();
    ref_pending = 1'b0;
    clear_history();
    @(posedge clk_proc);
    rst_proc <= 1'b0;
    // the first access after the release is refused until the bank has been restored
    reg_read(STATUS, status, 1'b1);
    tries = 0;
    do begin
      reg_access(1'b0, STATUS, 32'h0, err, status);
      tries++;
    end while (err && tries < 50);
    if (err || status[0] != ref_bank || status[2:1] != 2'b00) begin
      $display("%0t ERROR: " , $time, "status 0x%08h (err %0d) after processing reset, bank %0d expected", status, err, ref_bank); errors++;
    end
    reg_read(SWAP_XNUM, xnum_read);
    if (xnum_read != ref_swap_xnum) begin
      $display("%0t ERROR: swap xnum %0d after processing reset, %0d expected", $time, xnum_read, ref_swap_xnum); errors++;
    end
    $display("register side answered %0d accesses after the processing reset, bank %0d, swap xnum %0d", tries, status[0], xnum_read);
  endtask

  task automatic load_vectors(input string path);
    int fd;
    int mixed;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("%0t ERROR: cannot open %s", $time, path);
      errors++;
      return;
    end
    void'($fscanf(fd, "%d %d", vec_count, vec_swap));
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < CELLS; s++)
        for (int g = 0; g < GAINS; g++) begin
          for (int k = 0; k < 2 * TAPS; k++) void'($fscanf(fd, "%d", vec_coef[b][s][g][k]));
          void'($fscanf(fd, "%d", vec_ped[b][s][g]));
        end
    for (int n = 0; n < vec_count; n++) begin
      logic [CELLS-1:0][SAMPLE_W-1:0] sample;
      logic [CELLS-1:0]               ok;
      expect_t                        item;
      void'($fscanf(fd, "%d", mixed));
      item.mixed = mixed != 0;
      for (int s = 0; s < CELLS; s++) begin
        int word, okay, e, et, bad;
        void'($fscanf(fd, "%d %d %d %d %d", word, okay, e, et, bad));
        sample[s]   = SAMPLE_W'(word);
        ok[s]       = okay != 0;
        item.e[s]   = E_W'(e);
        item.et[s]  = ET_W'(et);
        item.bad[s] = bad != 0;
      end
      vec_sample.push_back(sample);
      vec_ok.push_back(ok);
      vec_expect.push_back(item);
    end
    $fclose(fd);
    $display("model vectors: %0d crossings, swap at %0d, first E %0d bad %0d", vec_count, vec_swap,
             $signed(vec_expect[0].e[0]), vec_expect[0].bad[0]);
    if (vec_count == 0 || vec_sample.size() != vec_count) begin
      $display("%0t ERROR: %s holds no complete vectors", $time, path);
      errors++;
    end
  endtask

  // Model bank 1 is staged in set 4 and bank 0 in set 5; the run starts on bank 0 after bad samples.
  task automatic stage_model_bank(input int set, input int bank);
    reg_write(STAGE_SET, set);
    for (int s = 0; s < CELLS; s++)
      for (int g = 0; g < GAINS; g++) begin
        for (int k = 0; k < TAPS; k++) begin
          stage_a[set][s][g][k] = vec_coef[bank][s][g][k];
          stage_b[set][s][g][k] = vec_coef[bank][s][g][TAPS + k];
          reg_write(COEF_BASE + 16'(s * 32 + g * 8 + k), stage_a[set][s][g][k]);
          reg_write(COEF_BASE + 16'(s * 32 + g * 8 + 4 + k), stage_b[set][s][g][k]);
        end
        stage_p[set][s][g] = vec_ped[bank][s][g];
        reg_write(PED_BASE + 16'(s * 4 + g), stage_p[set][s][g]);
      end
  endtask

  task automatic model_run(input string path);
    load_vectors(path);
    stage_model_bank(4, 1);
    stage_model_bank(5, 0);
    copy_set(4);
    schedule_swap(30);
    copy_set(5);
    source_mode = 1;
    wait_crossings(TAPS);
    vec_start   = xnum_next + 40;
    source_mode = 2;
    schedule_swap(vec_start - xnum_next);
    ref_target  = vec_start + vec_swap;
    reg_write(SWAP_TARGET, ref_target);
    ref_pending = 1'b1;
    wait_crossings(vec_count + 20);
    if (vec_index != vec_count) begin
      $display("%0t ERROR: %0d of %0d vectors sent", $time, vec_index, vec_count);
      errors++;
    end
    source_mode = 0;
  endtask

  // Targets behind, at and one after the leading crossing number. The array asserts that an accepted
  // target's decision crossing has not passed, which checks the lead.
  task automatic swap_boundary();
    logic [31:0] lead;
    logic [31:0] rdata;
    bit          err;
    int          accepted = 0;
    reg_write(SWAP_TARGET, xnum_next - 1, 1'b1);
    reg_write(SWAP_TARGET, xnum_next + 32'h8000_0100, 1'b1);
    reg_read(XNUM, lead);
    reg_write(SWAP_TARGET, lead, 1'b1);
    for (int i = 0; i < 8; i++) begin
      reg_read(XNUM, lead);
      reg_access(1'b1, SWAP_TARGET, lead + 1, err, rdata);
      if (!err) begin
        ref_target  = lead + 1;
        ref_pending = 1'b1;
        accepted++;
        wait_status(32'h2, 32'h0);
        reg_read(SWAP_XNUM, rdata);
        if (rdata != ref_target) begin $display("%0t ERROR: swap xnum %0d, expected %0d", $time, rdata, ref_target); errors++; end
      end
    end
    $display("swaps one after the leading crossing: %0d of 8 accepted", accepted);
    if (accepted == 0) begin $display("%0t ERROR: no swap at the lead was accepted", $time); errors++; end
  endtask

  // An Ethernet-side reset cancels a swap scheduled far ahead; the bank in use is kept.
  task automatic eth_reset();
    logic [31:0] status;
    bit          err;
    int          tries = 0;
    reg_write(SWAP_TARGET, xnum_next + 400);
    rst_eth <= 1'b1;
    repeat (10) @(posedge clk_eth);
    rst_eth <= 1'b0;
    reg_read(STATUS, status, 1'b1);          // first access after the release
    do begin
      reg_access(1'b0, STATUS, 32'h0, err, status);
      tries++;
    end while (err && tries < 50);
    if (err || status[0] != ref_bank || status[2:1] != 2'b00) begin
      $display("%0t ERROR: status 0x%08h (err %0d) after Ethernet reset, bank %0d expected", $time, status, err, ref_bank);
      errors++;
    end
    reg_read(SWAP_XNUM, status);
    if (status != ref_swap_xnum) begin
      $display("%0t ERROR: swap xnum %0d after Ethernet reset, %0d expected", $time, status, ref_swap_xnum); errors++;
    end
    $display("register side answered %0d accesses after the Ethernet reset", tries);
  endtask

  // ETHERNET RESET AFTER A COMMAND
  // clk_eth is reset in each of the first cycles after the page has taken a swap or a copy, at
  // four points of the cycle, so every phase against clk_proc is met. The processing side may
  // take the command as written or not at all, and the restart then cancels it. It must never take
  // another word, which with the reset value would be a swap at crossing 0 or a copy of set 0.
  bit                trial_on = 1'b0;
  bit                trial_swap;
  logic [XNUM_W-1:0] trial_target;
  logic [2:0]        trial_set;
  string             trial_name;
  int                trial_taken;
  int                trials_taken = 0;

  always @(posedge clk_proc)
    if (trial_on && !rst_proc && dut.command_enable) begin
      if (dut.swap_request) begin
        trial_taken++;
        if (!trial_swap || dut.swap_target != trial_target - 1) begin
          $display("%0t ERROR: swap with target %0d taken after an Ethernet reset (%s)", $time, dut.swap_target + 1, trial_name);
          errors++;
        end
      end
      if (dut.copy_request) begin
        trial_taken++;
        if (trial_swap || dut.copy_set != trial_set) begin
          $display("%0t ERROR: copy of set %0d taken after an Ethernet reset (%s)", $time, dut.copy_set, trial_name);
          errors++;
        end
      end
    end

  task automatic command_reset(input bit swap, input int cycle, input int offset);
    logic [31:0] status;
    bit          err;
    int          tries = 0;
    trial_swap   = swap;
    trial_target = xnum_next + 400;
    trial_set    = 3'd6;
    trial_name   = $sformatf("%s written, reset in cycle %0d at %0d ps", swap ? $sformatf("swap at %0d", trial_target)
                             : $sformatf("copy of set %0d", trial_set), cycle, offset);
    trial_taken  = 0;
    trial_on     = 1'b1;

    @(posedge clk_eth);
    reg_req   <= 1'b1;
    reg_wr    <= 1'b1;
    reg_addr  <= swap ? SWAP_TARGET : COPY;
    reg_wdata <= swap ? trial_target : 32'(trial_set);
    @(posedge clk_eth);
    reg_req   <= 1'b0;
    // the page loads the handshake bus at the edge after swap_load or copy_load
    #1;
    while (!(swap ? dut.regs.swap_load : dut.regs.copy_load) && tries < 8) begin
      @(posedge clk_eth);
      #1;
      tries++;
    end
    if (tries >= 8) begin
      $display("%0t ERROR: %s command not taken by the page", $time, swap ? "swap" : "copy");
      errors++;
    end
    @(posedge clk_eth);
    repeat (cycle) @(posedge clk_eth);
    #(offset);
    rst_eth <= 1'b1;
    repeat (10) @(posedge clk_eth);
    rst_eth <= 1'b0;

    tries = 0;
    do begin
      reg_access(1'b0, STATUS, 32'h0, err, status);
      tries++;
    end while (err && tries < 50);
    if (err || status[0] != ref_bank || status[2:1] != 2'b00) begin
      $display("%0t ERROR: status 0x%08h (err %0d), bank %0d expected (%s)", $time, status, err, ref_bank, trial_name);
      errors++;
    end
    wait_crossings(10);
    trial_on = 1'b0;
    if (trial_taken > 1) begin
      $display("%0t ERROR: %0d commands taken (%s)", $time, trial_taken, trial_name);
      errors++;
    end
    if (trial_taken != 0) trials_taken++;
    // an aborted copy leaves the inactive bank part written
    if (!swap) work_loaded[!ref_bank] = 1'b0;
  endtask

  task automatic command_resets();
    for (int swap = 1; swap >= 0; swap--)
      for (int cycle = 0; cycle <= 5; cycle++)
        for (int offset = 1000; offset < ETH_PERIOD; offset += 2000)
          command_reset(swap != 0, cycle, offset);
    $display("Ethernet resets after a command: the processing side took %0d of 48 commands", trials_taken);
  endtask

  initial begin
    logic [31:0] value;
    string       vector_path;
    int seed = SEED;
    void'($urandom(seed));
    for (int s = 0; s < CELLS; s++) gain_now[s] = 0;
    work_loaded[0] = 1'b0;
    work_loaded[1] = 1'b0;
    clear_history();
    xb_valid = 1'b0;
    xb_xnum  = '0;
    xb_sample = '0;
    xb_ok = '0;

    repeat (10) @(posedge clk_eth);
    rst_eth <= 1'b0;
    reg_read(STATUS, value, 1'b1);          // processing domain still in reset
    rst_proc <= 1'b0;
    source_on = 1'b1;
    begin
      bit err;
      int tries = 0;
      do begin
        reg_access(1'b0, STATUS, 32'h0, err, value);
        tries++;
      end while (err && tries < 50);
      if (err) begin $display("%0t ERROR: register page still refused after the first restore", $time); errors++; end
    end

    // staging window, bad values, read-back
    reg_write(STAGE_SET, 8, 1'b1);
    reg_write(STATUS, 0, 1'b1);
    reg_write(16'h3010, 0, 1'b1);
    reg_write(COEF_BASE, 32'h0002_0000, 1'b1);
    reg_write(PED_BASE, 32'h0000_4000, 1'b1);
    load_set(0, 0);
    load_set(1, 1);
    load_set(2, 2);
    reg_write(STAGE_SET, 1);
    reg_read(COEF_BASE + 16'(5 * 32 + 2 * 8 + 4 + 3), value);
    if ($signed(value) != stage_b[1][5][2][3]) begin $display("%0t ERROR: " , $time, "read-back %0d, expected %0d", $signed(value), stage_b[1][5][2][3]); errors++; end
    reg_read(PED_BASE + 16'(31 * 4 + 3), value);
    if (value != stage_p[1][31][3]) begin $display("%0t ERROR: " , $time, "pedestal read-back %0d, expected %0d", value, stage_p[1][31][3]); errors++; end

    // first copy and swap: set 0 into bank 1; a staging write to the copied set is refused, another set is taken
    reg_write(COPY, 0);
    reg_write(COPY, 1, 1'b1);
    reg_write(SWAP_TARGET, xnum_next + 100, 1'b1);
    reg_write(STAGE_SET, 0);
    reg_write(COEF_BASE, 0, 1'b1);
    reg_write(STAGE_SET, 3);
    reg_write(COEF_BASE, 0);
    reg_write(STAGE_SET, 1);
    for (int s = 0; s < CELLS; s++)
      for (int g = 0; g < GAINS; g++) begin
        for (int k = 0; k < TAPS; k++) begin
          work_a[1][s][g][k] = stage_a[0][s][g][k];
          work_b[1][s][g][k] = stage_b[0][s][g][k];
        end
        work_p[1][s][g] = stage_p[0][s][g];
      end
    work_loaded[1] = 1'b1;
    wait_status(32'h4, 32'h0);
    reg_read(STATUS, value);
    if (value[3] != 1'b1 || value[6:4] != 3'd0) begin $display("%0t ERROR: " , $time, "status 0x%08h after copy", value); errors++; end
    schedule_swap(30);
    wait_crossings(50);

    // set 1 into bank 0, swap mid-run, then alternate with the saturating set
    copy_set(1);
    schedule_swap(30);
    wait_crossings(CROSSINGS / 6);
    copy_set(2);
    schedule_swap(32);
    extreme = 1;
    wait_crossings(40);
    extreme = 0;
    copy_set(0);
    schedule_swap(34);
    wait_crossings(CROSSINGS / 6);

    // swap refusals, an Ethernet reset with a swap pending, then a processing reset in mid-traffic on
    // bank 1, which the register side must restore
    swap_boundary();
    eth_reset();
    command_resets();
    copy_set(1);
    wait_crossings(500);
    if (!ref_bank) schedule_swap(30);
    wait_crossings(20);
    reg_write(STAGE_SET, 1);
    proc_reset();
    wait_crossings(20);
    copy_set(2);
    schedule_swap(30);
    wait_crossings(CROSSINGS / 6);
    copy_set(1);
    schedule_swap(30);
    wait_crossings(CROSSINGS / 3);

    if ($value$plusargs("vectors=%s", vector_path)) model_run(vector_path);

    source_on = 1'b0;
    wait_crossings(LATENCY + 4);

    $display("filter unit: %0d multipliers, %0d slots, ok lag %0d, latency %0d cycles", MULT_PER_SC, SLOTS, OK_LAG, LATENCY);
    $display("bank restores %0d, crossings cleared before a restore %0d", restores, unusable_seen);
    if (restores != 2 || unusable_seen != 2 * 16) begin
      $display("%0t ERROR: %0d bank restores and %0d cleared crossings, expected 2 and 32", $time, restores, unusable_seen);
      errors++;
    end
    $display("crossings checked %0d, unloaded-bank windows skipped %0d, saturated %0d, bad %0d, mixed-bank %0d, mixed-gain %0d",
             checked, unknown, saturated, bad_seen, mixed_seen, gain_mixed_seen);
    if (checked < CROSSINGS / 2) begin $display("%0t ERROR: " , $time, "too few crossings checked"); errors++; end
    if (saturated == 0 || bad_seen == 0 || mixed_seen == 0 || gain_mixed_seen == 0) begin
      $display("%0t ERROR: " , $time, "a stimulus class was never produced"); errors++;
    end
    if (vector_path != "") begin
      $display("crossings compared with the model %0d of %0d", model_checked, vec_count);
      if (model_checked != vec_count) begin $display("ERROR: model comparison incomplete"); errors++; end
    end
    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
