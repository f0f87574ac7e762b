// Selection units: every window edge for both ET signs, code clamping, random vectors, and a
// settings change through the register page in mid-run.
`timescale 1ns/1ps
module tb_select;
  import scp_pkg::*;

  parameter bit PROC80 = 1'b1;            // 0 for the 120 MHz reference structure
  parameter int SLOTS  = PROC80 ? 2 : 3;
  parameter real PROC_HALF = PROC80 ? 6.25 : 4.1667;
  parameter int RANDOM_CROSSINGS = 2000;

  int checks = 0;
  int errors = 0;

  // CLOCKS AND RESETS
  logic clk_proc = 0, clk_eth = 0;
  logic rst_proc = 1, rst_eth = 1;

  always #(PROC_HALF) clk_proc = ~clk_proc;
  always #4.0         clk_eth  = ~clk_eth;

  // REGISTER BUS
  logic        reg_req = 0, reg_wr = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;

  `include "reg_tasks.svh"

  // SETTINGS
  typedef struct {
    int t_high;
    int t_neg;
    int sh_high;
    int sh_mid;
    int sh_neg;
    int code_shift;
  } settings_t;

  localparam settings_t DEFAULTS = '{400, -40, 1, 3, 3, 2};

  // REFERENCE
  // Written from the window rules with products instead of shifts, in 64-bit arithmetic.
  function automatic int reference_code(input longint e, input longint et, input bit bad, input settings_t k);
    longint bound;
    longint scaled;
    bit selected;
    selected = 0;
    bound = e * (64'sd1 << k.sh_high);
    if (e >= k.t_high && -bound < et && et < bound) selected = 1;
    bound = e * (64'sd1 << k.sh_mid);
    if (e >= 0 && e < k.t_high && -bound < et && et < bound) selected = 1;
    bound = e * (64'sd1 << k.sh_neg);
    if (e >= k.t_neg && e < 0 && e < k.t_high && bound < et && et < -bound) selected = 1;
    if (!selected || bad) return 0;
    scaled = e / (64'sd1 << k.code_shift);
    if (scaled * (64'sd1 << k.code_shift) > e) scaled = scaled - 1;   // floor
    scaled = scaled + 32;
    if (scaled < 1) return 1;
    if (scaled > 1023) return 1023;
    return int'(scaled);
  endfunction

  // DIRECT DUT
  logic                          fa_valid = 0;
  logic [XNUM_W-1:0]             fa_xnum = 0;
  logic [CELLS-1:0][E_W-1:0]     fa_e;
  logic [CELLS-1:0][ET_W-1:0]    fa_et;
  logic [CELLS-1:0]              fa_bad;
  logic [E_W-1:0]                t_high, t_neg;
  logic [1:0]                    sh_high, sh_mid, sh_neg;
  logic [2:0]                    code_shift;
  logic                          sel_valid;
  logic [XNUM_W-1:0]             sel_xnum;
  select_word_t [CELLS-1:0]      word;
  logic [CELLS-1:0][CODE_W-1:0]  code;
  logic [XNUM_W-1:0]             settings_xnum_direct;
  logic [7:0]                    settings_count_direct;

  select_array direct (
    .clk(clk_proc), .rst(rst_proc), .lead_valid(1'b0),
    .fa_valid, .fa_xnum, .fa_e, .fa_et, .fa_bad,
    .t_high, .t_neg, .sh_high, .sh_mid, .sh_neg, .code_shift,
    .settings_update(1'b0), .settings_xnum(settings_xnum_direct), .settings_count(settings_count_direct),
    .sel_valid, .sel_xnum, .word);

  // The code stage follows the array in the same cycle here. The image splits the two at the
  // output handover entry, and the testbench of the handover covers that split.
  for (genvar s = 0; s < CELLS; s++) begin : direct_code
    select_finish finish (.word(word[s]), .code(code[s]));
  end

  // DUT BEHIND THE REGISTER PAGE
  logic [E_W-1:0]                r_t_high, r_t_neg;
  logic [1:0]                    r_sh_high, r_sh_mid, r_sh_neg;
  logic [2:0]                    r_code_shift;
  logic                          r_update;
  logic [XNUM_W-1:0]             r_settings_xnum;
  logic [7:0]                    r_settings_count;
  logic                          r_valid;
  logic [XNUM_W-1:0]             r_xnum;
  select_word_t [CELLS-1:0]      r_word;
  logic [CELLS-1:0][CODE_W-1:0]  r_code;

  select_regs regs (
    .clk_eth, .rst_eth, .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .clk_proc, .rst_proc,
    .t_high(r_t_high), .t_neg(r_t_neg), .sh_high(r_sh_high), .sh_mid(r_sh_mid), .sh_neg(r_sh_neg),
    .code_shift(r_code_shift), .settings_update(r_update),
    .settings_xnum(r_settings_xnum), .settings_count(r_settings_count));

  select_array behind_regs (
    .clk(clk_proc), .rst(rst_proc), .lead_valid(1'b0),
    .fa_valid, .fa_xnum, .fa_e, .fa_et, .fa_bad,
    .t_high(r_t_high), .t_neg(r_t_neg), .sh_high(r_sh_high), .sh_mid(r_sh_mid), .sh_neg(r_sh_neg),
    .code_shift(r_code_shift), .settings_update(r_update),
    .settings_xnum(r_settings_xnum), .settings_count(r_settings_count),
    .sel_valid(r_valid), .sel_xnum(r_xnum), .word(r_word));

  for (genvar s = 0; s < CELLS; s++) begin : regs_code
    select_finish finish (.word(r_word[s]), .code(r_code[s]));
  end

  // VECTOR QUEUE
  typedef struct {
    longint e;
    longint et;
    bit     bad;
  } vector_t;

  vector_t   pending_vectors[$];
  vector_t   crossing_vectors [logic [31:0]][CELLS];
  settings_t crossing_settings [logic [31:0]];
  logic [CELLS-1:0][CODE_W-1:0] regs_codes [logic [31:0]];
  int        vectors_checked = 0;

  task automatic apply_settings(input settings_t k);
    @(posedge clk_proc);
    t_high     <= E_W'(k.t_high);
    t_neg      <= E_W'(k.t_neg);
    sh_high    <= 2'(k.sh_high);
    sh_mid     <= 2'(k.sh_mid);
    sh_neg     <= 2'(k.sh_neg);
    code_shift <= 3'(k.code_shift);
    repeat (2) @(posedge clk_proc);   // the units hold a copy one cycle later
  endtask

  // Sends the queued vectors, 32 per crossing, under settings k.
  // The label is counted here and not read back from fa_xnum, to keep clear of the
  // scheduling order of the nonblocking update.
  logic [31:0] label = 0;

  task automatic send_vectors(input settings_t k);
    while (pending_vectors.size() > 0) begin
      @(posedge clk_proc);
      label    = label + 1;
      fa_valid <= 1'b1;
      fa_xnum  <= label;
      crossing_settings[label] = k;
      for (int s = 0; s < CELLS; s++) begin
        vector_t v;
        v = (pending_vectors.size() > 0) ? pending_vectors.pop_front() : '{0, 0, 0};
        fa_e[s]   <= E_W'(v.e);
        fa_et[s]  <= ET_W'(v.et);
        fa_bad[s] <= v.bad;
        crossing_vectors[label][s] = v;
      end
      @(posedge clk_proc);
      fa_valid <= 1'b0;
      repeat (SLOTS - 2) @(posedge clk_proc);
    end
  endtask

  // CHECK OF THE DIRECT UNITS
  bit checking_direct = 0;

  always @(posedge clk_proc)
    if (sel_valid && checking_direct) begin
      for (int s = 0; s < CELLS; s++) begin
        vector_t v;
        int expected;
        v = crossing_vectors[sel_xnum][s];
        expected = reference_code(v.e, v.et, v.bad, crossing_settings[sel_xnum]);
        checks++;
        vectors_checked++;
        if (code[s] !== CODE_W'(expected)) begin
          $display("ERROR: xnum %0d cell %0d E %0d ET %0d bad %0d settings %p: code %0d, expected %0d", sel_xnum, s,
                   v.e, v.et, v.bad, crossing_settings[sel_xnum], code[s], expected);
          errors++;
        end
      end
    end

  always @(posedge clk_proc)
    if (r_valid)
      regs_codes[r_xnum] = r_code;

  // EDGE VECTORS
  // Vectors outside the input ranges of E and ET are dropped.
  task automatic push(input longint e, input longint et);
    if (e < -131072 || e > 131071 || et < -8388608 || et > 8388607) return;
    pending_vectors.push_back('{e, et, 1'b0});
    pending_vectors.push_back('{e, et, 1'b1});
  endtask

  // ET at, inside and outside both edges of the window of energy e with bound b = |E << sh|.
  task automatic push_et_edges(input longint e, input longint b);
    for (int d = -1; d <= 1; d++) begin
      push(e,  b + d);
      push(e, -b + d);
    end
    push(e, 0);
  endtask

  task automatic push_edges(input settings_t k);
    longint e;
    // high window: energy edge and ET edges
    for (int d = -1; d <= 1; d++) push_et_edges(k.t_high + d, (k.t_high + d) * (1 << k.sh_high));
    // mid window: lower and upper energy edges
    for (int d = -1; d <= 1; d++) push_et_edges(d, d * (1 << k.sh_mid));
    e = k.t_high - 1;
    push_et_edges(e, e * (1 << k.sh_mid));
    push_et_edges(1, 1 << k.sh_mid);
    // neg window: lower and upper energy edges
    for (int d = -1; d <= 1; d++) push_et_edges(k.t_neg + d, -(k.t_neg + d) * (1 << k.sh_neg));
    for (int d = -2; d <= 0; d++) push_et_edges(d, -d * (1 << k.sh_neg));
    // extremes of both inputs
    push(131071, 0);
    push(-131072, 0);
    push(131071, 8388607);
    push(131071, -8388608);
    push(-131072, 8388607);
    push(-131072, -8388608);
  endtask

  // With T_high below zero, a negative E at or above T_high belongs to the empty high window, so
  // ET inside the neg window's bounds must not select it. E just below T_high still selects.
  task automatic push_owner(input settings_t k);
    if (k.t_high >= 0) return;
    for (longint e = k.t_high - 2; e < 0 && e <= k.t_high + 2; e++)
      for (int d = -1; d <= 1; d++) push(e, d);
    push(-1, 0);
  endtask

  // Energies around the clamp points of the code, in the high window with T_high low.
  task automatic push_clamps(input settings_t k);
    longint low_edge, high_edge;
    low_edge  = -(32 << k.code_shift);              // scaled 0
    high_edge = (1023 - 32 + 1) << k.code_shift;    // scaled 1024
    for (int d = -2; d <= 2; d++) begin
      push(low_edge + d, 0);
      push(low_edge + (1 << k.code_shift) + d, 0);
      push(high_edge + d, 0);
      push(high_edge - (1 << k.code_shift) + d, 0);
    end
    push(131071, 0);
    push(-131072, 0);
  endtask

  // Both ends of the energy range at the settings' shifts, ET at the 21-bit edge, and ET whose
  // low 21 bits alone would lie within the bound.
  task automatic push_extremes(input settings_t k);
    push_et_edges(131071, 131071 * (1 << k.sh_high));
    push_et_edges(-131072, -131072 * (1 << k.sh_neg));
    push_et_edges(-131071, -131071 * (1 << k.sh_neg));
    push_et_edges(-1, -(1 << k.sh_neg));
    for (int d = -1; d <= 1; d++) begin
      push(-131072, (1 << 20) + d);
      push(-131072, -(1 << 20) + d);
      push(131071, (1 << 20) + d);
      push(131071, -(1 << 20) + d);
    end
    for (int j = -3; j <= 3; j++)
      if (j != 0) begin
        push(1000, j * (1 << 21) + 5);
        push(-1000, j * (1 << 21) - 5);
      end
  endtask

  // SEQUENCE
  initial begin
    settings_t k;
    logic [31:0] value, effective, first_xnum, regs_start;
    settings_t changed;

    fa_e = '0; fa_et = '0; fa_bad = '0;
    repeat (5) @(posedge clk_eth);
    rst_eth = 0;
    repeat (3) @(posedge clk_proc);
    rst_proc = 0;
    checking_direct = 1;

    // Defaults, then shift and threshold variants, T_high at or below zero, and wide neg window.

    for (int variant = 0; variant < 6; variant++) begin
      case (variant)
        0: k = DEFAULTS;
        1: k = '{400, -40, 0, 0, 0, 0};
        2: k = '{1000, -500, 3, 2, 1, 5};
        3: k = '{0, -40, 1, 3, 3, 2};
        4: k = '{-100, -300, 2, 3, 1, 7};
        5: k = '{131071, -131072, 3, 3, 3, 3};
      endcase
      apply_settings(k);
      push_edges(k);
      push_owner(k);
      send_vectors(k);
    end

    // clamp points for every code shift, neg window open to the full range
    for (int shift = 0; shift < 8; shift++) begin
      k = '{-131072, -131072, 3, 3, 3, shift};
      apply_settings(k);
      push_clamps(k);
      send_vectors(k);
    end

    // every shift at the ends of the energy range
    for (int shift = 0; shift < 4; shift++) begin
      k = '{1, -131072, shift, shift, shift, 2};
      apply_settings(k);
      push_extremes(k);
      send_vectors(k);
    end

    // random vectors and settings
    for (int n = 0; n < RANDOM_CROSSINGS; n++) begin
      if (n % 16 == 0) begin
        k.t_high     = $urandom_range(0, 3000) - 1000;
        k.t_neg      = -$urandom_range(0, 2000);
        k.sh_high    = $urandom_range(0, 3);
        k.sh_mid     = $urandom_range(0, 3);
        k.sh_neg     = $urandom_range(0, 3);
        k.code_shift = $urandom_range(0, 7);
        apply_settings(k);
      end
      for (int s = 0; s < CELLS; s++) begin
        longint e, et;
        e  = (n % 4 == 0) ? longint'($signed(18'($urandom))) : longint'($urandom_range(0, 6000)) - 3000;
        et = (n % 3 == 0) ? longint'($signed(24'($urandom))) : e * longint'($urandom_range(0, 20)) / 2 - e * 5;
        pending_vectors.push_back('{e, et, ($urandom_range(0, 7) == 0)});
      end
      if (n % 16 == 15 || n == RANDOM_CROSSINGS - 1) begin
        send_vectors(k);
      end
    end
    repeat (10) @(posedge clk_proc);
    checking_direct = 0;

    // SETTINGS THROUGH THE REGISTER PAGE
    wait_ready(16'h4000);
    reg_read(16'h4000, value, 1'b0);
    checks++;
    if (value != 32'd400) begin
      $display("ERROR: T_high default reads %0d", value);
      errors++;
    end
    reg_read(16'h4001, value, 1'b0);
    checks++;
    if (value != 32'hFFFF_FFD8) begin
      $display("ERROR: T_neg default reads %h", value);
      errors++;
    end
    reg_write(16'h4000, 32'h0002_0000, 1'b1);   // not an 18-bit signed value
    reg_write(16'h4002, 32'd4, 1'b1);           // shift out of range
    reg_write(16'h4007, 32'd0, 1'b1);           // read only

    // A steady stream of vectors whose codes differ between the two settings sets; staged
    // fields must change nothing until the apply.
    changed = '{50, -400, 2, 1, 2, 0};
    regs_start = label;
    fork
      begin
        for (int n = 0; n < 400; n++) begin
          @(posedge clk_proc);
          label    = label + 1;
          fa_valid <= 1'b1;
          fa_xnum  <= label;
          for (int s = 0; s < CELLS; s++) begin
            vector_t v;
            v.e   = 40 + 10 * s - 200;
            v.et  = (s % 3) - 1;
            v.bad = 0;
            fa_e[s]  <= E_W'(v.e);
            fa_et[s] <= ET_W'(v.et);
            fa_bad[s] <= 1'b0;
            crossing_vectors[label][s] = v;
          end
          @(posedge clk_proc);
          fa_valid <= 1'b0;
          repeat (SLOTS - 2) @(posedge clk_proc);
        end
      end
      begin
        repeat (40 * SLOTS) @(posedge clk_proc);
        reg_write(16'h4000, 32'(changed.t_high), 1'b0);
        reg_write(16'h4001, 32'(changed.t_neg), 1'b0);
        reg_write(16'h4002, 32'(changed.sh_high), 1'b0);
        reg_write(16'h4003, 32'(changed.sh_mid), 1'b0);
        reg_write(16'h4004, 32'(changed.sh_neg), 1'b0);
        reg_write(16'h4005, 32'(changed.code_shift), 1'b0);
        repeat (40 * SLOTS) @(posedge clk_proc);
        first_xnum = label;
        reg_write(16'h4008, 32'd1, 1'b0);
      end
    join
    repeat (10) @(posedge clk_proc);
    reg_read(16'h4007, effective, 1'b0);
    reg_read(16'h4006, value, 1'b0);
    checks++;
    if (value[7:0] != 8'd2 || effective <= first_xnum) begin
      $display("ERROR: settings status %h effective %0d (apply started after %0d)", value, effective, first_xnum);
      errors++;
    end
    foreach (regs_codes[n]) begin
      settings_t in_force;
      if (n <= regs_start) continue;
      in_force = (n >= effective) ? changed : DEFAULTS;
      for (int s = 0; s < CELLS; s++) begin
        int expected;
        expected = reference_code(crossing_vectors[n][s].e, crossing_vectors[n][s].et, 0, in_force);
        checks++;
        if (regs_codes[n][s] !== CODE_W'(expected)) begin
          $display("ERROR: crossing %0d cell %0d code %0d, expected %0d under %s settings",
                   n, s, regs_codes[n][s], expected, n >= effective ? "new" : "old");
          errors++;
        end
      end
    end

    if (vectors_checked < 50000) begin
      $display("ERROR: only %0d vectors checked", vectors_checked);
      errors++;
    end
    $display("tb_select SLOTS=%0d: %0d checks, %0d errors, %0d direct vectors", SLOTS, checks, errors, vectors_checked);
    if (errors != 0) $fatal(1, "tb_select failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_select timed out");
  end

endmodule
