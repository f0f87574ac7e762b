`timescale 1ps/1fs

// Self-checking top-level testbench of the supercell energy processor.
module tb_top;

  import tb_pkg::*;

  localparam int  MAX_ROWS    = 8192;
  localparam real CROSSING_PS = 25000.0;

  // PROCESSING STRUCTURE
  // The image is scp_top with its default parameters, so that the gate-level build, whose netlist
  // has none, takes the same testbench. TB_PROC120 builds the 120 MHz reference structure.
`ifdef TB_PROC120
  localparam bit  PROC80      = 1'b0;
`else
  localparam bit  PROC80      = 1'b1;
`endif

  // PINS
  logic [31:0] link_data_p, link_data_n;
  logic [3:0]  link_check_p, link_check_n;
  logic [3:0]  link_frame_p, link_frame_n;
  wire  [79:0] trig_data;
  wire  [3:0]  trig_frame;
  wire  [3:0]  trig_clk;
  logic        osc_25m = 1'b0;
  logic        rgmii_rxc;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_rx_ctl;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         mdc;
  wire         mdio;
  wire         phy_reset_n;
  logic        accept = 1'b0;
  logic        bc_reset = 1'b0;
  wire         busy;

  pullup (mdio);

  always #20000 osc_25m = ~osc_25m;

  link_device #(.MAX_ROWS(MAX_ROWS)) link (
    .data_p(link_data_p), .data_n(link_data_n),
    .check_p(link_check_p), .check_n(link_check_n),
    .frame_p(link_frame_p), .frame_n(link_frame_n)
  );

`ifdef TB_PROC120
  scp_top #(.PROC80(1'b0)) dut (
`else
  scp_top dut (
`endif
    .link_data(link_data_p), .link_check(link_check_p), .link_frame(link_frame_p),
    .trig_data, .trig_frame, .trig_clk,
    .osc_25m,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .mdc, .mdio, .phy_reset_n,
    .accept, .bc_reset, .busy
  );

  rgmii_phy phy (
    .rxc(rgmii_rxc), .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
    .txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl),
    .mdc, .mdio, .phy_reset_n
  );

  output_monitor monitor (.out_data(trig_data), .out_frame(trig_frame), .out_clock(trig_clk));

  // RUN SETTINGS
  string scenario      = "smoke";
  string scenario_case;
  string scenario_disturbance;
  int    scenario_row;
  string case_directory = "tests/cases";
  real   latency_ps    = 162500.0;
  real   tolerance_ps  = 250.0;
  int    rows_to_run   = 200;
  bit    transparent   = 0;        // behavioural stand-in: code = adc[9:0] of the lane
  int    seed          = 1;
  int    xnum_delay    = 2;        // crossings from the bc_reset crossing to xnum 0
  int    output_lag_ps = 0;        // DCSC delay of the output clocks set by the scenario
`ifndef TB_PROC120
  real   pll_ll_delay_ps = 4536.0;  // frame clock 0 route into PLL_LL, +pll_ll_delay_ps=<n>
  localparam real PLL_LL_LEAD_PS = 17 * CROSSING_PS / 96.0;
`endif

  // EXPECTATIONS
  logic [9:0]  expected_code [MAX_ROWS * 32];      // line 32 i + s of the case
  logic [31:0] case_settings [13];
  logic [17:0] case_coef [2 * 1024];                // bank b at 1024 b
  logic [13:0] case_ped [2 * 128];
  logic [4:0]  case_map [2 * 32];
  int          expected_rows = 0;
  int          source_lane [32];                   // crossbar map, supercell s takes lane source_lane[s]
  int          compare_from = 3;                   // rows before this depend on the filler history

  // Per link crossing and group: strict forces code zero, loose allows zero or the model code.
  bit          strict_bad [][4];
  bit          loose_bad  [][4];
  bit          loose_all  [];
  bit          idle_allowed [];

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  string reasons [$];
  int    codes_checked = 0;
  int    codes_nonzero = 0;
  int    code_errors = 0;
  int    latency_errors = 0;
  int    crossings_checked = 0;
  real   latency_min = 1.0e9;
  real   latency_max = -1.0e9;
  int    seen [][4];
  bit    code_mismatch [];         // a frame of the crossing differed from the model or was malformed
  bit    codes_required = 1;       // cleared by the register scenarios, which run without a case
  real   release_ps = -1.0;        // end of the domain reset of a reset scenario, as seen at the domain
  int    strict_from = -1;         // first crossing compared without the zero allowance after it
  real   release_latency_min = 1.0e9;
  real   release_latency_max = -1.0e9;

  function automatic void fail(string reason);
    if (reasons.size() < 20) reasons.push_back(reason);
    progress({"failed check: ", reason});
  endfunction

  // Progress lines show where a scenario that runs out of time was.
  function automatic void progress(string text);
    $display("[%0.3f us] %s", $realtime / 1.0e6, text);
  endfunction

  // CROSSING OF AN OUTPUT FRAME
  function automatic int input_crossing(real start_ps);
    int  n, best;
    real target, error, best_error;
    target = start_ps - latency_ps;
    n = int'((target - link.edge_ps(0, 0)) / CROSSING_PS);
    best = -1;
    best_error = 1.0e12;
    for (int k = n - 3; k <= n + 3; k++) begin
      if (k < 0 || k >= link.crossings) continue;
      error = target - link.edge_ps(k, 0);
      if (error < 0) error = -error;
      if (error < best_error) begin
        best_error = error;
        best = k;
      end
    end
    return best;
  endfunction

  function automatic logic [9:0] model_code(int n, int s);
    int row;
    row = link.row_of(n);
    if (transparent) return link.sample_word(n, source_lane[s])[9:0];
    if (row < 0 || row >= expected_rows) return 'x;
    return expected_code[32 * row + s];
  endfunction

  function automatic bit comparable(int n);
    int row;
    row = link.row_of(n);
    return row >= compare_from && row < (transparent ? rows_to_run : expected_rows);
  endfunction

  // 0: must match, 1: must be zero, 2: zero or match
  function automatic int window_state(int n, int s);
    int group, state;
    group = source_lane[s] / 8;
    state = 0;
    if (loose_all[n]) state = 2;
    for (int k = 0; k < 4; k++) begin
      if (n - k < 0) continue;
      if (strict_bad[n - k][group]) return 1;
      if (loose_bad[n - k][group]) state = 2;
    end
    return state;
  endfunction

  // CODE AND LATENCY CHECK
  initial begin
    crossing_t item;
    int  n, state, shift;
    real latency;
    logic [9:0] got, want;
    forever begin
      while (monitor.received.size() == 0) #5000;
      item = monitor.received.pop_front();
      n = input_crossing(item.start_ps);
      if (n < 0) begin
        fail($sformatf("output frame at %0.3f ns has no input crossing", item.start_ps / 1000.0));
        continue;
      end
      if (item.malformed) begin
        fail($sformatf("crossing %0d group %0d: malformed output frame", n, item.group));
        code_errors++;
        code_mismatch[n] = 1;
      end
      seen[n][item.group]++;
      if (!comparable(n)) continue;
      crossings_checked++;

      latency = item.start_ps - link.edge_ps(n, 0);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (release_ps >= 0.0 && item.start_ps > release_ps) begin
        if (latency < release_latency_min) release_latency_min = latency;
        if (latency > release_latency_max) release_latency_max = latency;
      end
      if (latency < latency_ps - tolerance_ps || latency > latency_ps + tolerance_ps) begin
        latency_errors++;
        fail($sformatf("crossing %0d group %0d: latency %0.3f ns", n, item.group, latency / 1000.0));
      end

      for (int j = 0; j < 8; j++) begin
        int s;
        s = 8 * item.group + j;
        got = item.word[10 * j +: 10];
        want = model_code(n, s);
        state = window_state(n, s);
        codes_checked++;
        if (got != 0) codes_nonzero++;
        if (got !== want) code_mismatch[n] = 1;
        if (state == 1 ? got == 0 : state == 2 ? (got == 0 || got == want) : got == want) continue;
        code_errors++;
        shift = 0;
        for (int k = -3; k <= 3; k++)
          if (k != 0 && comparable(n + k) && model_code(n + k, s) == got && model_code(n, s) != got) shift = k;
        begin
          string text;
          text = $sformatf("crossing %0d supercell %0d: code %0d, expected %0d", n, s, got, state == 1 ? 10'd0 : want);
          if (state == 2) text = {text, " or 0"};
          if (shift != 0) text = {text, $sformatf(" (matches crossing %0d)", n + shift)};
          fail(text);
        end
      end
    end
  end

  // SCENARIO TABLES
  function automatic void allocate(int count);
    strict_bad   = new[count];
    loose_bad    = new[count];
    loose_all    = new[count];
    idle_allowed = new[count];
    seen         = new[count];
    code_mismatch = new[count];
    for (int n = 0; n < count; n++)
      for (int q = 0; q < 4; q++) begin
        strict_bad[n][q] = 0;
        loose_bad[n][q] = 0;
        seen[n][q] = 0;
      end
  endfunction

  function automatic int load_case(string name);
    string directory;
    directory = {case_directory, "/", name};
    expected_rows = link.load(directory);
    if (expected_rows <= 0) return -1;
    $readmemh({directory, "/settings.hex"}, case_settings);
    $readmemh({directory, "/exp_code.hex"}, expected_code, 0, 32 * expected_rows - 1);
    for (int b = 0; b < 2; b++) begin
      $readmemh($sformatf("%s/coef_bank%0d.hex", directory, b), case_coef, 1024 * b, 1024 * b + 1023);
      $readmemh($sformatf("%s/ped_bank%0d.hex", directory, b), case_ped, 128 * b, 128 * b + 127);
      $readmemh($sformatf("%s/map%0d.hex", directory, b), case_map, 32 * b, 32 * b + 31);
    end
    for (int s = 0; s < 32; s++) source_lane[s] = case_map[s];
    rows_to_run = expected_rows;
    return expected_rows;
  endfunction

  task automatic wait_crossing(int n);
    while (link.now_crossing() < n) #5000;
  endtask

  // Crossings first to last - 1 may carry any code or none.
  function automatic void mark_loose(int first, int last);
    for (int k = first; k < loose_all.size() && k < last; k++) begin
      loose_all[k] = 1;
      idle_allowed[k] = 1;
    end
  endfunction

  // Group q is bad from crossing first on; the re-accept rule leaves the following crossings loose.
  function automatic void mark_bad(int q, int first, int last, int settle);
    for (int n = first; n <= last && n < strict_bad.size(); n++) strict_bad[n][q] = 1;
    for (int n = last + 1; n <= last + settle && n < loose_bad.size(); n++) loose_bad[n][q] = 1;
  endfunction

  // Every comparable crossing must have reached every output group once.
  function automatic void check_coverage(int first, int last);
    int missing, doubled;
    missing = 0;
    doubled = 0;
    for (int n = first; n <= last; n++)
      for (int q = 0; q < 4; q++) begin
        if (seen[n][q] == 0 && !idle_allowed[n]) missing++;
        if (seen[n][q] > 1) doubled++;
      end
    if (missing != 0) fail($sformatf("%0d crossing-groups never reached the output", missing));
    if (doubled != 0) fail($sformatf("%0d crossing-groups reached the output twice", doubled));
  endfunction

  function automatic void report(string name);
    $display("  %s: %0d group crossings, %0d codes (%0d nonzero), latency %0.3f to %0.3f ns, %0d code errors, %0d latency errors",
             name, crossings_checked, codes_checked, codes_nonzero, latency_min / 1000.0, latency_max / 1000.0,
             code_errors, latency_errors);
    if (!codes_required) ;
    else if (crossings_checked == 0) fail("no crossing was compared");
    else if (codes_nonzero < codes_checked / 20) fail("fewer than 5% nonzero codes, so a latency shift could go unseen");
    if (phy.unknown_tx != 0) fail($sformatf("%0d unknown RGMII transmit values", phy.unknown_tx));
    if (reasons.size() == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s: %s", name, reasons[0]);
      for (int i = 1; i < reasons.size(); i++) $display("  also: %s", reasons[i]);
      failed++;
    end
  endfunction

  // LINK SETUP FROM PLUSARGS
  function automatic void setup_link();
    int  value;
    real skew;
    for (int p = 0; p < 40; p++) begin
      skew = $urandom_range(0, 600);
      link.pin_skew_ps[p] = skew - 300.0;
    end
    if ($value$plusargs("group_skew_ps=%d", value))
      for (int q = 1; q < 4; q++) link.group_skew_ps[q] = (q % 2 == 1) ? value : -value;
    else
      for (int q = 1; q < 4; q++) begin
        skew = $urandom_range(0, 2000);
        link.group_skew_ps[q] = skew - 1000.0;
      end
    link.drift_ppm_max = $test$plusargs("no_drift") ? 0.0 : 50.0;
    link.drift_ramp = 100;
    link.start_ps = 100000.0;
  endfunction

  // REGISTER ACCESS THROUGH THE PINS
  // Request: {seq, version 1, count} then per operation {op, 0, address, data}; op 1 writes.
  // Answer: {seq, version, count} then per operation {op, status, address} and the result.
  localparam logic [15:0] REGISTER_PORT = 16'd23552;
  localparam real         ETHERNET_READY_PS = 80.0e6;
  int                     swap_lead = 400;         // crossings from now to the first swap target

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0]  status;          // 0 ok, 1 err, 2 time-out, 3 bad op, FF no answer
    logic [31:0] result;
    bit          checked;         // the answer below is required
    logic [7:0]  want_status;
    logic [31:0] want_value;      // under want_mask, for a read answered ok
    logic [31:0] want_mask;
  } operation_t;

  logic [15:0] request_seq = 16'd1;
  int          register_lost = 0;

  task automatic transact(ref operation_t operations[$]);
    bytes_t    payload;
    datagram_t answer;
    real       deadline;
    bit        found;
    put16(payload, request_seq);
    payload.push_back(8'h01);
    payload.push_back(8'(operations.size()));
    foreach (operations[i]) begin
      payload.push_back({7'd0, operations[i].write});
      payload.push_back(8'h00);
      put16(payload, operations[i].address);
      put32(payload, operations[i].data);
    end
    phy.send_udp(REGISTER_PORT, REGISTER_PORT, payload);
    deadline = $realtime + 100.0e6 + 20.0e3 * operations.size();
    found = 0;
    while (!found && $realtime < deadline) begin
      for (int i = 0; i < phy.received.size(); i++)
        if (phy.received[i].source_port == REGISTER_PORT && phy.received[i].payload.size() >= 4
            && get16(phy.received[i].payload, 0) == request_seq) begin
          answer = phy.received[i];
          phy.received.delete(i);
          found = 1;
          break;
        end
      if (!found) #20000;
    end
    request_seq++;
    foreach (operations[i]) begin
      operations[i].status = 8'hFF;
      operations[i].result = 'x;
      if (found && answer.payload.size() >= 12 + 8 * i) begin
        operations[i].status = answer.payload[4 + 8 * i + 1];
        operations[i].result = get32(answer.payload, 8 + 8 * i);
      end
    end
    if (!found) begin
      register_lost++;
      fail($sformatf("register request %0d got no answer", request_seq - 1));
    end
  endtask

  function automatic void add_write(ref operation_t operations[$], input logic [15:0] address, input logic [31:0] data);
    operation_t item;
    item.write = 1;
    item.address = address;
    item.data = data;
    item.checked = 0;
    operations.push_back(item);
  endfunction

  function automatic void add_read(ref operation_t operations[$], input logic [15:0] address);
    operation_t item;
    item.write = 0;
    item.address = address;
    item.data = 0;
    item.checked = 0;
    operations.push_back(item);
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    operation_t operations[$];
    add_write(operations, address, data);
    transact(operations);
    if (operations[0].status != 0)
      fail($sformatf("write %04h = %08h: status %0d", address, data, operations[0].status));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
    operation_t operations[$];
    add_read(operations, address);
    transact(operations);
    data = operations[0].result;
    status = operations[0].status;
  endtask

  // Writes a list in requests of at most 128 operations and requires every one to succeed.
  task automatic write_all(ref operation_t operations[$]);
    operation_t chunk[$];
    while (operations.size() != 0) begin
      chunk = {};
      while (operations.size() != 0 && chunk.size() < 128) chunk.push_back(operations.pop_front());
      transact(chunk);
      foreach (chunk[i])
        if (chunk[i].status != 0)
          fail($sformatf("write %04h = %08h: status %0d", chunk[i].address, chunk[i].data, chunk[i].status));
    end
  endtask

  task automatic poll(logic [15:0] address, logic [31:0] mask, logic [31:0] value, real timeout_ps, string what);
    logic [31:0] data;
    logic [7:0]  status;
    real         deadline;
    deadline = $realtime + timeout_ps;
    do begin
      read_register(address, data, status);
      if (status == 0 && (data & mask) == value) return;
      #1000000;
    end while ($realtime < deadline);
    fail($sformatf("%s: register %04h = %08h after %0.1f us", what, address, data, timeout_ps / 1.0e6));
  endtask

  // CROSSING NUMBER
  // The crossing counter reset is driven at a known link crossing, so the design's crossing
  // number of link crossing n is n - xnum_zero. An event is checked after later resets may have
  // moved xnum_zero, so the zero of every reset is kept.
  int xnum_zero = 0;
  int zero_history [$];

  function automatic int zero_at(int n);
    int zero;
    zero = 0;
    foreach (zero_history[i]) if (zero_history[i] <= n) zero = zero_history[i];
    return zero;
  endfunction

  task automatic reset_crossing_counter();
    int n;
    n = link.now_crossing() + 2;
    wait_crossing(n);
    #2000;
    bc_reset = 1'b1;
    #25000;
    bc_reset = 1'b0;
    xnum_zero = n + xnum_delay;
    zero_history.push_back(xnum_zero);
  endtask

  // CONFIGURATION OF A CASE
  bit configured_bank = 1'b0;                    // bank that holds set 0 after the configuration

  // A case without a swap or map switch can leave out set 1 and map 1, which halves the writes.
  task automatic configure_case(bit second_set = 1'b1);
    operation_t operations[$];
    logic [31:0] data;
    logic [7:0]  status;

    // The first request waits for the Ethernet clock's PLL to lock (50 us in the PLL model) and its
    // domain reset to end, because a request sent earlier meets no running receiver.
    if ($realtime < ETHERNET_READY_PS) #(ETHERNET_READY_PS - $realtime);
    poll(16'h0002, 32'h1, 32'h1, 400.0e6, "data path up");
    progress("data path up polled");

    // The crossing counter is cleared only once the crossing clock's domain is out of reset, which it
    // is not before the PLLs lock, so the bc reset pulse follows the data path coming up.
    reset_crossing_counter();
    progress("crossing counter reset");

    // selection registers
    for (int i = 0; i < 6; i++) add_write(operations, 16'h4000 + 16'(i), case_settings[3 + i]);
    add_write(operations, 16'h4008, 32'h1);
    write_all(operations);

    // coefficient sets staged, set 0 copied to the idle bank and swapped in, set 1 copied behind it
    for (int b = 0; b < (second_set ? 2 : 1); b++) begin
      add_write(operations, 16'h3004, 32'(b));
      for (int i = 0; i < 1024; i++) add_write(operations, 16'h3400 + 16'(i), 32'(signed'(case_coef[1024 * b + i])));
      for (int i = 0; i < 128; i++) add_write(operations, 16'h3800 + 16'(i), 32'(case_ped[128 * b + i]));
    end
    write_all(operations);
    write_register(16'h3003, 32'd0);
    poll(16'h3000, 32'h6, 32'h0, 50.0e6, "copy of set 0");
    read_register(16'h3005, data, status);
    progress($sformatf("page 3 XNUM %0d (status %0d), swap target %0d", data, status,
                       link.now_crossing() + swap_lead - xnum_zero));
    write_register(16'h3001, 32'(link.now_crossing() + swap_lead - xnum_zero));
    poll(16'h3000, 32'h6, 32'h0, 50.0e6, "swap to set 0");
    configured_bank = 1'b1;
    if (!second_set) return;
    write_register(16'h3003, 32'd1);
    poll(16'h3000, 32'h6, 32'h0, 50.0e6, "copy of set 1");

    // second crossbar map
    for (int s = 0; s < 32; s++) add_write(operations, 16'h2120 + 16'(s), 32'(case_map[32 + s]));
    write_all(operations);
  endtask

  // Switch targets are case indexes counted from row 0.
  task automatic schedule_switches(int first);
    if (case_settings[1] != 32'hFFFF_FFFF) begin
      write_register(16'h3001, 32'(first + int'(case_settings[1]) - xnum_zero));
      progress($sformatf("bank swap at link crossing %0d written", first + int'(case_settings[1])));
    end
    if (case_settings[2] != 32'hFFFF_FFFF) begin
      write_register(16'h2001, 32'(first + int'(case_settings[2]) - xnum_zero));
      progress($sformatf("map switch at link crossing %0d written", first + int'(case_settings[2])));
    end
  endtask

  // SCENARIOS
  task automatic start_link(int count);
    allocate(count);
    link.start(count);
  endtask

  task automatic run_transparent(string name);
    int first;
    start_link(rows_to_run + 500);
    link.fill_random(rows_to_run);
    wait_crossing(40);
    first = link.start_vectors();
    // The stand-in loops frames back, which checks the PHY's framing, FCS and IP checksum both ways.
    write_register(16'h0012, 32'h1234_5678);
    if (phy.fcs_errors != 0 || phy.ip_errors != 0) fail("RGMII loopback frame errors");
    finish_case(name, first);
  endtask

  task automatic finish_case(string name, int first);
    wait_crossing(first + rows_to_run + 12);
    check_coverage(first + compare_from, first + rows_to_run - 1);
    report(name);
  endtask

  // RECOVERY AFTER A DOMAIN RESET
  // The case is replayed every 320 crossings (a multiple of 64, so the check-lane sequence runs
  // on) until a replay starts after the limit, and that replay must match without the zero
  // allowance. The codes are back at the first case row after the last compared crossing, since the
  // release, with a code that differs from the model or a group frame missing.
  function automatic real recovery_limit_us(string kind);
    real value;
    if ($value$plusargs("recovery_limit_us=%f", value)) return value;
    return kind == "word" ? 31.0 : 2.0;
  endfunction

  task automatic finish_reset_case(string name, string kind, int first);
    localparam int REPLAY = 320;
    real limit_ps, back_ps;
    int  start, last_bad, back;
    bit  bad;

    // first run, then replays up to the first one that is compared strictly. The receive reset
    // from page 0 lasts 8 us and can end during the first replay.
    start = first;
    wait_crossing(start + rows_to_run + 12);
    check_coverage(start + compare_from, start + rows_to_run - 1);
    while (start < strict_from || (release_ps < 0.0 && start < first + 4 * REPLAY)) begin
      start += REPLAY;
      wait_crossing(start - 30);
      link.vector_start = start;
      wait_crossing(start + rows_to_run + 12);
      check_coverage(start + compare_from, start + rows_to_run - 1);
    end
    if (release_ps < 0.0) begin
      fail($sformatf("%s reset: no release seen at the domain", kind));
      report(name);
      return;
    end
    limit_ps = recovery_limit_us(kind) * 1.0e6;

    // last bad case row after the release
    last_bad = -1;
    back = -1;
    for (int replay = first; replay <= start; replay += REPLAY)
      for (int r = compare_from; r < rows_to_run; r++) begin
        int n;
        n = replay + r;
        if (link.edge_ps(n, 0) + latency_ps <= release_ps) continue;
        bad = code_mismatch[n];
        for (int q = 0; q < 4; q++) if (seen[n][q] == 0) bad = 1;
        if (bad) begin
          last_bad = n;
          back = -1;
        end else if (back < 0) begin
          back = n;
        end
      end
    if (back < 0) fail($sformatf("codes not back at the end of the replays, last bad crossing %0d", last_bad));
    else begin
      back_ps = link.edge_ps(back, 0) + latency_ps - release_ps;
      $display("  recovery: %s reset released at %0.3f us, codes back %0.3f us after it (limit %0.1f us), latency after it %0.3f to %0.3f ns",
               kind, release_ps / 1.0e6, back_ps / 1.0e6, limit_ps / 1.0e6, release_latency_min / 1000.0,
               release_latency_max / 1000.0);
      if (back_ps > limit_ps) fail($sformatf("codes back %0.3f us after the %s reset, limit %0.1f us", back_ps / 1.0e6, kind,
                                             limit_ps / 1.0e6));
    end
    report(name);
  endtask

  // A case from the model, after lead-in and configuration; disturb runs at the given row.
  task automatic run_case(string name, string case_name, string disturbance = "", int at_row = 100);
    int first;
    if (load_case(case_name) <= 0) begin
      fail($sformatf("cannot load case %s from %s", case_name, case_directory));
      report(name);
      return;
    end
    start_link(rows_to_run + 60000);
    if (transparent) begin
      fail("the behavioural stand-in has no register access");
      report(name);
      return;
    end
    progress({"case ", case_name, " loaded, link started"});
    configure_case();
    progress("case configured");
    first = link.continuous_start(link.now_crossing() + 40);
    link.vector_start = first;
    progress($sformatf("row 0 at link crossing %0d, crossing number %0d", first, first - xnum_zero));
    schedule_switches(first);
    if (disturbance != "") disturb(disturbance, first + at_row);
    if (disturbance.substr(0, 5) == "reset_") finish_reset_case(name, disturbance.substr(6, disturbance.len() - 1), first);
    else finish_case(name, first);
  endtask

  // Disturbances on top of a case. The affected crossings are marked loose because the model
  // does not know them, and every crossing outside them must still match exactly.
  task automatic disturb(string what, int n);
    operation_t operations[$];
    int bit_index, last;
    wait_crossing(n - 4);
    progress($sformatf("%s at link crossing %0d", what, n));
    case (what)
      "side_stop": begin
        // The PLL of the stopped side runs two frame periods past the last frame edge, and the
        // handover write of the last crossing sent falls 48.6 to 61.1 ns after its edge, so that
        // crossing may be lost as well.
        for (int q = 2; q < 4; q++) begin
          link.stop_from[q] = n;
          link.stop_to[q] = n + 40;
          mark_bad(q, n, n + 40 + 3, 6);
          loose_bad[n - 1][q] = 1;
        end
        for (int k = n + 40 + 3 + 6; k < loose_bad.size(); k++) begin
          loose_bad[k][2] = 1;
          loose_bad[k][3] = 1;
        end
      end
      "relock": begin
        // The output clock stops with frame clock 0 two to two and a quarter frame periods after
        // its last edge (PLL stop mode 0), and the lost lock then resets the crossing and
        // processing domains in either stop mode. So the frames of crossings n - 5 to n - 1, due
        // 37.5 ns after edge n and later, may never leave, and the frame of n - 6, due 12.5 ns
        // after edge n, may lose its second cycle, which the disarmed output then sends idle.
        for (int k = n - 6; k < n; k++) idle_allowed[k] = 1;
        loose_all[n - 6] = 1;
        for (int q = 0; q < 4; q++) begin
          link.stop_from[q] = n;
          link.stop_to[q] = n + 200;
        end
        mark_loose(n, n + 200 + 4000);
      end
      default: begin
        // domain resets: xing 0, proc 1, out 2, word_l 3, word_r 4, rx 5
        bit_index = what == "reset_xing" ? 0 : what == "reset_proc" ? 1 : what == "reset_out" ? 2 :
                    what == "reset_word" ? 3 : 5;
        mark_loose(n - 8, loose_all.size());
        fork
          begin
            string kind;
            kind = what.substr(6, what.len() - 1);
            while (domain_reset_level(kind) !== 1'b1) #1000;
            while (domain_reset_level(kind) !== 1'b0) #1000;
            release_ps = $realtime;
            strict_from = link.now_crossing() + int'(recovery_limit_us(kind) * 1.0e6 / CROSSING_PS) + 1;
            for (int k = strict_from; k < loose_all.size(); k++) begin
              loose_all[k] = 0;
              idle_allowed[k] = 0;
            end
          end
        join_none
        add_write(operations, 16'h0004, 32'(1 << bit_index));
        add_read(operations, 16'h0005);
        add_write(operations, 16'h0004, 32'h0);
        add_read(operations, 16'h0005);
        add_read(operations, 16'h0012);
        transact(operations);
        if (operations[0].status != 0 || operations[2].status != 0)
          fail($sformatf("%s: domain reset writes answered %0d, %0d", what, operations[0].status, operations[2].status));
        if (operations[4].status == 8'hFF || operations[4].status == 2)
          fail($sformatf("%s: access right after the reset ended was lost or timed out", what));

        // The receive reset outlasts its request and ends by itself, and the next request must be
        // answered. It runs beside the replays, which must start on time.
        if (bit_index == 5)
          fork
            begin
              operation_t after[$];
              for (int i = 0; i < 10000 && release_ps < 0.0; i++) #5000;
              add_read(after, 16'h0012);
              transact(after);
              if (after[0].status != 0)
                fail($sformatf("%s: first request after the reset ended answered %0d", what, after[0].status));
            end
          join_none
      end
    endcase
  endtask

  // ACCEPTS AND EVENTS
  // Accepts are driven 2 ns after a link crossing starts (accept_phase_ps), held for that
  // crossing, like the bc reset. Each one records the reasons its event may carry, as a bit mask.
  localparam int REASONS_BUILT = 16'h0003;        // reason 0 or 1, as the model's record_valid says
  localparam int REASONS_ANY   = 16'h003F;
  localparam logic [15:0] ACCEPT_LATENCY_ADDRESS = 16'h6000;

  // BUILDER SCHEDULE
  // An accept's event is due a fixed time after its frame edge with the queue empty, and one event
  // time after the event before it otherwise. At a stop of frame clock 0 the event must be built if
  // it is due before the first missing edge, and empty with reason 5 if it is due after the
  // processing domain has stopped, which the PLL model does 25 to 31 ns after that edge.
  localparam real EVENT_PS = PROC80 ? 525000.0 : 350000.0;    // 42 clk_proc cycles per event
  localparam real FIRST_PS = PROC80 ? 712500.0 : 516667.0;    // frame edge to commit with the queue empty
  localparam real CLOSE_PS = 60000.0;

  function automatic real event_due(real previous_ps, int n);
    if (link.crossing_ps[n] + FIRST_PS > previous_ps + EVENT_PS) return link.crossing_ps[n] + FIRST_PS;
    return previous_ps + EVENT_PS;
  endfunction

  function automatic int due_reasons(real due_ps, real stop_ps);
    if (due_ps > stop_ps + CLOSE_PS) return 16'h0020;
    if (due_ps > stop_ps) return REASONS_BUILT | 16'h0020;
    return REASONS_BUILT;
  endfunction

  typedef struct {
    int  crossing;                               // link crossing with the pin high
    real pin_ps;
    bit  rule_broken;                            // less than 4 crossings after the previous accept
    int  reasons;
    bit  xnum_known;                             // crossing counter reset since the last clock loss
    int  latency;                                // ACCEPT_LATENCY in force
  } accept_t;

  int          accept_plan [int];                // link crossing to reasons mask
  accept_t     accepts_sent [$];
  int          last_accept_crossing = -1000;
  bit          xnum_known = 0;
  int          accept_latency = 1200;
  int          accept_xnum_offset = 1;           // sampled xnum of link crossing n is n - xnum_zero + offset
  real         accept_phase_ps = 2000.0;         // pin edge after the link crossing starts, 1 to 19 ns allowed
  bit          poisson_on = 0;
  int          poisson_per_million = 10000;      // 400 kHz at 40 MHz crossings
  int          offered = 0;
  int          lost_dead_time = 0;
  int          lost_busy = 0;
  real         busy_rise_ps = -1.0;
  real         busy_time_ps = 0.0;
  logic        busy_seen;

  logic [1034:0] expected_record [MAX_ROWS];
  logic [1151:0] expected_event      [MAX_ROWS];   // words 0 to 35 of the model's event, word w at [32w+31:32w]
  logic [1151:0] expected_event_mask [MAX_ROWS];
  logic [31:0]   first_event_number = 0;
  int            events_checked = 0;
  int            event_errors = 0;
  int            records_compared = 0;
  int            idle_compared = 0;
  int            reason_count [16];
  int            flagged_count = 0;
  int            rule_flag_count = 0;
  int            window_bad_seen = 0;
  int            first_row_events = 0;           // built events on the rows before compare_from
  int            reason_seen [int];                // reason of the event of each accept, by accept index

  function automatic void event_fail(string text);
    event_errors++;
    fail(text);
  endfunction

  always @(posedge busy) busy_rise_ps = $realtime;
  always @(negedge busy) if (busy_rise_ps >= 0.0) busy_time_ps += $realtime - busy_rise_ps;

  function automatic real busy_total_ps();
    if (busy === 1'b1 && busy_rise_ps >= 0.0) return busy_time_ps + $realtime - busy_rise_ps;
    return busy_time_ps;
  endfunction

  // Busy at the pin, with the 400 ns the trigger takes to react.
  function automatic bit trigger_held();
    return busy === 1'b1 && busy_rise_ps >= 0.0 && $realtime - busy_rise_ps > 400000.0;
  endfunction

  // ACCEPT PIN
  initial begin
    int  n;
    real t;
    bit  send;
    wait (link.running);
    forever begin
      n = link.now_crossing() + 1;
      if (n >= link.crossings) break;
      t = link.crossing_ps[n] + accept_phase_ps;
      if (t > $realtime) #(t - $realtime);
      send = accept_plan.exists(n);
      if (poisson_on && !send && $urandom_range(0, 999999) < poisson_per_million) begin
        offered++;
        if (n - last_accept_crossing < 4) lost_dead_time++;
        else if (trigger_held()) lost_busy++;
        else begin
          send = 1;
          accept_plan[n] = REASONS_BUILT;
        end
      end
      if (send) begin
        accept_t item;
        item.crossing    = n;
        item.pin_ps      = $realtime;
        item.rule_broken = n - last_accept_crossing < 4;
        item.reasons     = accept_plan[n];
        item.xnum_known  = xnum_known;
        item.latency     = accept_latency;
        accepts_sent.push_back(item);
        last_accept_crossing = n;
        accept_plan.delete(n);
      end
      accept = send;
    end
  end

  // RECORDS AFTER A PROCESSING RESET
  // The restart table of a repeating case holds the model's records of the first crossings after
  // a processing reset whose first crossing is each row in turn (line RESTART_CROSSINGS r + k).
  // The bank is restored for the samples of crossing RESTORE_CROSSINGS on. The first samples after
  // the reset reach the filter some crossings late, and the crossings before them have no record.
  localparam int RESTART_CROSSINGS = 25;
  localparam int RESTORE_CROSSINGS = 16;
  localparam int RESTART_LINES     = 128 * RESTART_CROSSINGS;

  logic [1034:0] restart_record      [RESTART_LINES];
  logic [1034:0] restart_record_mask [RESTART_LINES];
  int            restart_first [int];         // accepted link crossing to the first crossing after its reset
  int            restart_trusted [int];       // first crossing after a reset to the first record that must be in the run
  int            restart_built [RESTART_CROSSINGS];
  int            restart_untrusted [RESTART_CROSSINGS];
  int            restart_before = 0;           // events of crossings before a reset
  int            restart_cleared_good = 0;     // records of a window with a cleared crossing that read as good

  function automatic void check_restart_event(string name, logic [31:0] words[$], int reason, int n);
    logic [1034:0] want, mask;
    logic [31:0]   status, want_status, status_mask, want_word, word_mask;
    int            first, k;
    first  = restart_first[n];
    k      = n - first;
    status = words[0];
    name   = $sformatf("%s, crossing %0d after the processing reset (link crossing %0d)", name, k, n);

    // records outside the run
    if (reason == 2 || reason == 3) begin
      if (k >= 0 && n >= restart_trusted[first])
        event_fail($sformatf("%s: reason %0d, but the record was written in the run", name, reason));
      if (status[13] != 0) event_fail($sformatf("%s: record_valid with reason %0d", name, reason));
      for (int s = 0; s < 32; s++)
        if (words[4 + s] != 0) begin
          event_fail($sformatf("%s: data word %0d not zero with reason %0d", name, s, reason));
          break;
        end
      if (k < 0) restart_before++;
      else restart_untrusted[k]++;
      return;
    end
    if (k < 0) begin
      event_fail($sformatf("%s: reason %0d for a record written before the reset", name, reason));
      return;
    end
    if (status[13] != (reason == 0)) event_fail($sformatf("%s: record_valid %b with reason %0d", name, status[13], reason));
    if (status[13] != (status[11:8] == 0))
      event_fail($sformatf("%s: record_valid %b with group_invalid %b", name, status[13], status[11:8]));
    if (k < RESTORE_CROSSINGS + 3 && status[7:4] != 4'hF) begin
      restart_cleared_good++;
      event_fail($sformatf("%s: the window holds a cleared crossing, but group_window_bad is %b (reason %0d)",
                           name, status[7:4], reason));
    end
    restart_built[k]++;

    // model's record of the crossing
    // A group that the design found not ok keeps its samples open, because the model does not
    // time the re-arming of the group check inside the cleared span.
    want = restart_record[RESTART_CROSSINGS * link.row_of(first) + k];
    mask = restart_record_mask[RESTART_CROSSINGS * link.row_of(first) + k];
    if (k >= RESTORE_CROSSINGS) want[1029] = want[1029] ^ configured_bank;
    for (int s = 0; s < 32; s++)
      if (status[8 + source_lane[s] / 8]) mask[14 * s +: 14] = '0;
    want_status = {18'd0, want[1024], 1'b0, want[1028:1025], want[1034:1031], want[1029], want[1030], 2'd0};
    status_mask = {18'd0, mask[1024], 1'b0, mask[1028:1025], mask[1034:1031], mask[1029], mask[1030], 2'd0};
    if (((status ^ want_status) & status_mask) != 0)
      event_fail($sformatf("%s: status %08h, the model's %08h under mask %08h", name, status, want_status, status_mask));
    for (int s = 0; s < 32; s++) begin
      want_word = {want[448 + 18 * s +: 18], want[14 * s +: 14]};
      word_mask = {mask[448 + 18 * s +: 18], mask[14 * s +: 14]};
      if (((words[4 + s] ^ want_word) & word_mask) != 0) begin
        event_fail($sformatf("%s: supercell %0d word %08h (E %0d), the model's %08h (E %0d) under mask %08h", name, s,
                             words[4 + s], $signed(words[4 + s][31:14]), want_word, $signed(want_word[31:14]), word_mask));
        break;
      end
    end
  endfunction

  // EVENT CHECK
  function automatic void check_event(logic [31:0] words[$], bit truncated);
    accept_t     item;
    logic [31:0] status;
    logic [1151:0] want, mask;
    int          reason, index, row, n, zero;
    bit          empty;
    string       name;
    index = events_checked;
    events_checked++;
    if (words.size() == 0) begin
      event_fail($sformatf("event %0d has no words", index));
      return;
    end
    status = words[0];
    reason = status[27:24];
    reason_count[reason]++;
    if (status[14]) flagged_count++;
    if (status[12]) rule_flag_count++;
    if (status[7:4] != 0) window_bad_seen++;
    name = $sformatf("event %0d (status %08h)", index, status);
    if (index >= accepts_sent.size()) begin
      event_fail($sformatf("%s has no accept, %0d accepts sent", name, accepts_sent.size()));
      return;
    end
    item = accepts_sent[index];
    reason_seen[index] = reason;
    name = $sformatf("event %0d of the accept at crossing %0d (status %08h)", index, item.crossing, status);

    // status word and length
    empty = words.size() == 4;
    if (truncated) event_fail($sformatf("%s: truncated", name));
    if (status[31:28] != 4'hE || status[1:0] != 0) event_fail($sformatf("%s: format code or reserved bits", name));
    if (words.size() != status[23:16] || !(words.size() == 36 || words.size() == 4))
      event_fail($sformatf("%s: %0d words, length field %0d", name, words.size(), status[23:16]));
    if (status[15] != empty || empty != (reason >= 4))
      event_fail($sformatf("%s: reason %0d with %0d words, empty bit %b", name, reason, words.size(), status[15]));
    if (status[14] != (reason != 0 || status[12])) event_fail($sformatf("%s: flagged bit", name));
    if (status[12] != (item.rule_broken && reason < 4))
      event_fail($sformatf("%s: rule-violated bit %b, accept rule broken %b", name, status[12], item.rule_broken));
    if (!item.reasons[reason]) event_fail($sformatf("%s: reason %0d, allowed mask %02h", name, reason, item.reasons));
    if (words.size() > 1 && words[1] != first_event_number + 32'(index))
      event_fail($sformatf("%s: event number %0d, expected %0d", name, words[1], first_event_number + 32'(index)));
    if (words.size() < 4) return;

    // empty event
    if (empty) begin
      if (words[2] != 0 || words[3] != 0 || status[13] != 0)
        event_fail($sformatf("%s: empty event with crossing %0d/%0d or record_valid", name, words[2], words[3]));
      return;
    end

    // crossing numbers
    // The accepted crossing is counted in time, so a bc reset between it and the sampling leaves
    // words[3] + zero on the accepted link crossing, with the zero in force at the sampling.
    zero = zero_at(item.crossing + accept_xnum_offset);
    if (words[3] != words[2] - 32'(item.latency))
      event_fail($sformatf("%s: accepted crossing %0d, sampled %0d, latency %0d", name, words[3], words[2], item.latency));
    if (item.xnum_known && words[2] != 32'(item.crossing - zero + accept_xnum_offset))
      event_fail($sformatf("%s: sampled crossing %0d, expected %0d", name, words[2], item.crossing - zero + accept_xnum_offset));
    if (item.xnum_known && restart_first.exists(int'(words[3]) + zero)) begin
      check_restart_event(name, words, reason, int'(words[3]) + zero);
      return;
    end

    // record not trusted
    if (reason == 2 || reason == 3) begin
      if (status[13] != 0) event_fail($sformatf("%s: record_valid with reason %0d", name, reason));
      for (int s = 0; s < 32; s++)
        if (words[4 + s] != 0) begin
          event_fail($sformatf("%s: data word %0d not zero with reason %0d", name, s, reason));
          break;
        end
      return;
    end
    if (status[13] != (reason == 0)) event_fail($sformatf("%s: record_valid %b with reason %0d", name, status[13], reason));
    if (!item.xnum_known || item.reasons != REASONS_BUILT) return;

    // event against the model's event of that crossing, or the idle words outside the case
    n = int'(words[3]) + zero;
    row = link.row_of(n);
    if (row >= compare_from && row < expected_rows && !loose_all[n]) begin
      want = expected_event[row];
      mask = expected_event_mask[row];
      // The configuration swaps set 0 into bank 1, where the model starts in bank 0, and the
      // model's event is that of an accept that kept the rule.
      want[3] = want[3] ^ configured_bank;
      want[14] = want[14] | item.rule_broken;
      records_compared++;
      for (int w = 0; w < 36; w++)
        if (((words[w] ^ want[32 * w +: 32]) & mask[32 * w +: 32]) != 0) begin
          event_fail($sformatf("%s: word %0d of the event of case row %0d is %08h, the model's is %08h under mask %08h",
                               name, w, row, words[w], want[32 * w +: 32], mask[32 * w +: 32]));
          break;
        end
    end else if (row >= 0 && row < compare_from) begin
      first_row_events++;
    end else if (!link.in_case(n) && !link.in_case(n - 3) && n >= 0 && n < loose_all.size() && !loose_all[n]) begin
      idle_compared++;
      if (reason != 0 || status[11:4] != 0) event_fail($sformatf("%s: idle crossing %0d not valid", name, n));
      for (int s = 0; s < 32; s++)
        if (words[4 + s][13:0] != link.idle_word) begin
          event_fail($sformatf("%s: idle crossing %0d supercell %0d sample %04h", name, n, s, words[4 + s][13:0]));
          break;
        end
    end
  endfunction

  initial forever begin
    logic [31:0] words[$];
    bit          truncated;
    while (phy.event_words.size() == 0) #20000;
    words = phy.event_words.pop_front();
    truncated = phy.event_truncated.pop_front();
    void'(phy.event_arrival_ps.pop_front());
    check_event(words, truncated);
  end

  task automatic set_accept_latency(int value);
    write_register(ACCEPT_LATENCY_ADDRESS, 32'(value));
    accept_latency = value;
  endtask

  // Event host, event sending, first event number.
  task automatic enable_events();
    logic [31:0] data;
    logic [7:0]  status;
    write_register(16'h8006, 32'(phy.host_mac[47:32]));
    write_register(16'h8007, phy.host_mac[31:0]);
    write_register(16'h800A, 32'h1);
    read_register(16'h6004, data, status);
    if (status != 0) fail($sformatf("EVENT_NUMBER read: status %0d", status));
    else if (accepts_sent.size() == 0 && data != 0) fail($sformatf("EVENT_NUMBER %0d before the first accept", data));
    first_event_number = data;
  endtask

  // Plans accepts that read the given case rows, with the current latency.
  function automatic void plan_rows(int rows[$], int reasons = REASONS_BUILT);
    foreach (rows[i]) accept_plan[link.vector_start + rows[i] + accept_latency - accept_xnum_offset] = reasons;
  endfunction

  // Waits for every owed event, then compares the clk_eth counters with the accepts sent.
  task automatic finish_events(real timeout_ps);
    real         deadline;
    logic [31:0] data [4];
    logic [7:0]  status;
    operation_t  operations[$];
    deadline = $realtime + timeout_ps;
    while (accept_plan.size() != 0 && $realtime < deadline) #100000;
    while (events_checked < accepts_sent.size() && $realtime < deadline) #100000;
    #30000000;
    if (accepts_sent.size() == 0) fail("no accept was sent");
    if (events_checked != accepts_sent.size())
      event_fail($sformatf("%0d accepts gave %0d events", accepts_sent.size(), events_checked));
    if (phy.event_frame_errors != 0)
      event_fail($sformatf("%0d event frame errors, first: %s", phy.event_frame_errors, phy.event_frame_error_text));
    for (int i = 0; i < 4; i++) add_read(operations, 16'h7040 + 16'(i));
    add_read(operations, 16'h6003);
    add_read(operations, 16'h6006);
    transact(operations);
    if (operations[0].result != accepts_sent.size() || operations[1].result != events_checked
        || operations[2].result != reason_count[4] + reason_count[5] + reason_count[6])
      event_fail($sformatf("counters: accepts %0d, events %0d, empty %0d; sent %0d accepts, %0d events, %0d empty",
                           operations[0].result, operations[1].result, operations[2].result, accepts_sent.size(),
                           events_checked, reason_count[4] + reason_count[5] + reason_count[6]));
    if (operations[4].result[15:0] != 0) event_fail($sformatf("PENDING %04h after the last event", operations[4].result[15:0]));
    if (busy !== 1'b0) event_fail($sformatf("busy %b after the last event", busy));
    $display("  events: %0d accepts, %0d events, %0d records compared, %0d idle records, %0d flagged, %0d rule-violated, %0d window-bad",
             accepts_sent.size(), events_checked, records_compared, idle_compared, flagged_count, rule_flag_count, window_bad_seen);
    $display("  reasons 0-6: %0d %0d %0d %0d %0d %0d %0d, %0d event frames, busy %0.1f us, MATCHING %08h",
             reason_count[0], reason_count[1], reason_count[2], reason_count[3], reason_count[4], reason_count[5],
             reason_count[6], phy.event_frames, busy_time_ps / 1.0e6, operations[5].result);
  endtask

  // Case run with events, up to the point where accepts are planned.
  task automatic start_event_case(string case_name, int latency, int extra_crossings, bit second_set = 1'b1);
    void'(load_case(case_name));
    $readmemh({case_directory, "/", case_name, "/exp_record.hex"}, expected_record, 0, expected_rows - 1);
    $readmemh({case_directory, "/", case_name, "/exp_event.hex"}, expected_event, 0, expected_rows - 1);
    $readmemh({case_directory, "/", case_name, "/exp_event_mask.hex"}, expected_event_mask, 0, expected_rows - 1);
    // The configuration over RGMII takes about 32,000 crossings, which the link must outlast.
    start_link(rows_to_run + extra_crossings + 60000);
    if (busy !== 1'b1) fail($sformatf("busy %b out of reset", busy));
    reset_crossing_counter();
    xnum_known = 1;
    configure_case(second_set);
    set_accept_latency(latency);
    enable_events();
    link.vector_start = link.continuous_start(link.now_crossing() + 40);
    schedule_switches(link.vector_start);
  endtask

  // BUSY FROM OWED EVENTS
  // With event sending off every accept stays owed, so busy must rise with the accept that makes
  // BUSY_THRESHOLD owed, and the trigger then stops. Sending again must drain them all.
  // The count starts from zero owed, so every earlier event must have arrived first. The stream
  // takes 1.44 us per built event and frames leave at the 20 us flush time-out, so after a burst
  // the earlier accepts are still owed for tens of microseconds.
  task automatic check_busy_threshold(int threshold);
    int  first, count;
    real edge_ps, deadline;
    deadline = $realtime + 200.0e6;
    while (events_checked < accepts_sent.size() && $realtime < deadline) #100000;
    if (events_checked < accepts_sent.size())
      fail($sformatf("%0d accepts still without an event before the threshold test", accepts_sent.size() - events_checked));
    write_register(16'h800A, 32'h0);
    if (busy !== 1'b0) fail($sformatf("busy %b before the threshold test", busy));
    first = link.now_crossing() + 20;
    for (int k = 0; k < threshold + 4; k++) accept_plan[first + 8 * k] = REASONS_BUILT;
    count = accepts_sent.size();
    while (busy !== 1'b1 && accept_plan.size() != 0) #5000;
    if (busy !== 1'b1) fail($sformatf("busy never rose with %0d owed accepts", threshold + 4));
    else begin
      edge_ps = busy_rise_ps;
      if (accepts_sent.size() - count != threshold)
        fail($sformatf("busy rose after %0d owed accepts, threshold %0d", accepts_sent.size() - count, threshold));
      else if (edge_ps - accepts_sent[$].pin_ps > 100000.0)
        fail($sformatf("busy rose %0.1f ns after the accept that reached the threshold", (edge_ps - accepts_sent[$].pin_ps) / 1000.0));
    end
    accept_plan.delete();
    #2000000;
    write_register(16'h800A, 32'h1);
  endtask

  // EVENT SCENARIOS
  // Group 1's check word fails at row 100, so the windows ending at rows 100 to 103 must carry
  // group_window_bad[1] while their own group_invalid stays clear. Spacings of 1 to 5 crossings
  // are covered on both sides of that window, then a second latency reads the rows left out.
  task automatic run_replaced_sample_readout(string name);
    int rows[$];
    int first, last;
    start_event_case("crc_error", 400, 6000);
    for (int r = 8; r <= 88; r += 8) rows.push_back(r);
    rows = {rows, 96, 100, 101, 103, 106, 111, 115};
    for (int r = 122; r <= 192; r += 7) rows.push_back(r);
    plan_rows(rows);
    last = link.vector_start + 192 + accept_latency - accept_xnum_offset;
    wait_crossing(last + 8);
    while (events_checked < accepts_sent.size() && link.now_crossing() < last + 400) #100000;
    // The latency write waits behind event frames on the link, so the second batch starts 900
    // crossings ahead and must still lie ahead once the write is done.
    first = link.now_crossing() + 900;
    set_accept_latency(first - link.vector_start - 98 + accept_xnum_offset);
    if (link.now_crossing() + 2 >= first) fail("accept latency write ended after the first accept it was set for");
    plan_rows('{98, 102, 146, 150, 154, 160, 166, 172});
    last = link.vector_start + 172 + accept_latency - accept_xnum_offset;
    wait_crossing(last + 8);
    while (events_checked < accepts_sent.size() && link.now_crossing() < last + 400) #100000;
    check_busy_threshold(18);
    finish_events(200.0e6);
    if (window_bad_seen == 0) fail("no event carried a group_window_bad bit");
    if (rule_flag_count == 0) fail("no event carried the rule-violated bit");
    report(name);
  endtask

  // Frame clock 0 stops for 200 crossings, with accepts from 154 crossings before the stop to the
  // reopening. Busy must hold through the outage and every accept still gets one event.
  task automatic run_accept_clock_loss(string name);
    int  rows[$];
    int  offsets[$];
    int  stop, restart, n;
    real stop_ps, due_ps;
    start_event_case("pileup", 100, 12000);
    for (int r = 6; r <= 90; r += 12) rows.push_back(r);
    plan_rows(rows);
    stop = link.vector_start + 160 + accept_latency - accept_xnum_offset;
    restart = stop + 200;
    for (int k = stop - 14; k < stop - 5; k += 4) accept_plan[k] = REASONS_BUILT;

    // due times of the accepts before the stop
    // The row accepts come 12 crossings apart, faster than the builder, so its queue grows and
    // the last rows are due after the stop at 80 MHz.
    stop_ps = link.crossing_ps[stop];
    due_ps = 0.0;
    foreach (accept_plan[k]) begin
      due_ps = event_due(due_ps, k);
      accept_plan[k] = due_reasons(due_ps, stop_ps);
      progress($sformatf("accept at stop %0d due %0.1f ns after the stop, reasons %02h", k - stop,
                         (due_ps - stop_ps) / 1000.0, accept_plan[k]));
    end
    offsets = '{-2, 2, 12, 40, 44};
    foreach (offsets[i]) accept_plan[stop + offsets[i]] = 16'h0033;
    for (int k = stop + 80; k < restart + 40; k += 9) accept_plan[k] = 16'h0030;
    wait_crossing(stop - 20);
    link.stop_from[0] = stop;
    link.stop_to[0] = restart;
    mark_loose(stop - 8, restart + 4000);
    wait_crossing(stop);
    xnum_known = 0;

    // busy through the outage, checked every 100 ns from 3 us after the stop
    wait_crossing(stop + 120);
    while (link.now_crossing() < restart) begin
      if (busy !== 1'b1) begin
        fail($sformatf("busy %b at crossing %0d of the outage", busy, link.now_crossing()));
        break;
      end
      #100000;
    end

    // accepts while the path comes back, then with a new crossing counter reset
    for (n = restart + 40; n < restart + 6000 && busy !== 1'b0; n += 9) begin
      accept_plan[n] = 16'h0037;
      wait_crossing(n);
    end
    if (busy !== 1'b0) fail("busy still high 150 us after the frame clock returned");
    while (accept_plan.size() != 0) #100000;
    reset_crossing_counter();
    xnum_known = 1;
    n = link.now_crossing() + 20;
    for (int k = 0; k < 8; k++) accept_plan[n + 9 * k] = 16'h0007;
    n = n + 9 * 8 + accept_latency + 20;
    for (int k = 0; k < 10; k++) accept_plan[n + 9 * k] = REASONS_BUILT;
    finish_events(300.0e6);
    if (reason_count[4] + reason_count[5] == 0) fail("no empty event during the outage");
    report(name);
  endtask

  // Poisson accepts at 400 kHz, kept 4 crossings apart and held while busy, as the trigger does.
  // The case rows repeat for the whole run and the first accept reads a compared row, so every
  // code and every built event off the first rows of a replay is compared with the model's.
  task automatic run_accept_rate(string name);
    int     target, value, first, last, built, reported;
    real    start_ps, elapsed_ps, busy_ps, line_mbps;
    longint bytes;
    int     frames, events;
    target = 10000;
    if ($value$plusargs("accepts=%d", value)) target = value;
    start_event_case("pileup", 1200, 130 * target + 20000);
    if (expected_rows % 64 != 0) fail($sformatf("case of %0d rows cannot repeat on the check-lane sequence", expected_rows));
    link.repeat_to = link.crossings;
    first = link.vector_start + compare_from + accept_latency - accept_xnum_offset;
    wait_crossing(first - 1);

    // accepts
    reported = 0;
    start_ps = $realtime;
    busy_ps = busy_total_ps();
    bytes = phy.transmit_bytes;
    frames = phy.transmit_frames;
    events = phy.event_frames;
    poisson_on = 1;
    while (accepts_sent.size() < target) begin
      #1000000;
      if (accepts_sent.size() / 1000 != reported / 1000) begin
        reported = accepts_sent.size();
        progress($sformatf("%0d accepts, %0d events checked, %0d event errors", reported, events_checked, event_errors));
      end
    end
    poisson_on = 0;
    elapsed_ps = $realtime - start_ps;
    busy_ps = busy_total_ps() - busy_ps;
    bytes = phy.transmit_bytes - bytes;
    frames = phy.transmit_frames - frames;
    events = phy.event_frames - events;
    last = link.now_crossing();
    finish_events(500.0e6);
    check_coverage(link.vector_start + compare_from, last);

    // rates
    // Line use counts every byte from the preamble to the FCS and the 12-byte gap of each frame.
    line_mbps = (bytes + 12 * frames) * 8.0 / (elapsed_ps / 1.0e6);
    built = reason_count[0] + reason_count[1];
    $display("  accept rate: %0d offered, %0d sent, %0d events in %0.3f ms, %0.1f kHz of accepts, %0.1f kHz of events",
             offered, accepts_sent.size(), events_checked, elapsed_ps / 1.0e9, accepts_sent.size() / (elapsed_ps / 1.0e9),
             events_checked / (elapsed_ps / 1.0e9));
    $display("  accept rate: %0d lost to the 4-crossing dead time, %0d held by busy, %0d accepts without an event",
             lost_dead_time, lost_busy, accepts_sent.size() - events_checked);
    $display("  accept rate: %0d of %0d built events compared with the model's, %0d on rows 0 to %0d of a replay, %0d idle",
             records_compared, built, first_row_events, compare_from - 1, idle_compared);
    $display("  accept rate: %0d frames sent, %0d with events, %0.2f events per event frame, line %0.1f Mb/s, busy %0.1f us (%0.3f%%)",
             frames, events, phy.event_frames == 0 ? 0.0 : real'(events_checked) / phy.event_frames, line_mbps, busy_ps / 1.0e6,
             100.0 * busy_ps / elapsed_ps);
    if (accepts_sent.size() < target) fail($sformatf("%0d accepts sent, %0d required", accepts_sent.size(), target));
    if (idle_compared != 0) fail($sformatf("%0d events read idle crossings outside the case", idle_compared));
    if (records_compared + first_row_events != built)
      fail($sformatf("%0d of %0d built events compared with the model's, %0d on the first rows", records_compared, built,
                     first_row_events));
    report(name);
  endtask

  // CLKDIVF RESTART PHASES
  // Every phase of both dividers at each frame-clock skew, with a relock between, and the pileup
  // case replayed after each lock. The replay start moves by a multiple of 64 crossings, so the
  // check-lane sequence runs on without a break.
  task automatic run_clkdivf_phases(string name);
    int  skews[$];
    int  phases[$];
    int  first, start, value;
    real low, high, overall_low, overall_high;
    skews  = '{-1000, 0, 1000};
    phases = '{0, 1, 2, 3, 4, 5, 6};
    if ($value$plusargs("phase_count=%d", value)) phases = phases[0 : value - 1];
    if (load_case("pileup") <= 0) begin
      fail("cannot load case pileup");
      report(name);
      return;
    end
    start_link(skews.size() * phases.size() * 6000 + 60000);
    progress("case pileup loaded, link started");
    configure_case();
    progress("case configured");
    first = link.now_crossing() + 40;
    overall_low = 1.0e12;
    overall_high = -1.0e12;
    foreach (skews[i])
      foreach (phases[j]) begin
        // relock with the new phase and skew
        start = link.now_crossing() + 20;
        dut.clocks.divider_l.restart_phase = phases[j];
        dut.clocks.divider_r.restart_phase = (phases[j] + 3) % 7;
        for (int q = 0; q < 4; q++) begin
          link.stop_from[q] = start;
          link.stop_to[q] = start + 200;
        end
        mark_loose(start, start + 4400);
        wait_crossing(start + 40);
        for (int q = 1; q < 4; q++) link.group_skew_ps[q] = (q % 2 == 1) ? skews[i] : -skews[i];
        wait_crossing(start + 200);
        poll(16'h0002, 32'h1, 32'h1, 150.0e6, $sformatf("data path up at skew %0d ps, phase %0d", skews[i], phases[j]));

        // replay and measure
        start = link.now_crossing() + 40;
        start = first + ((start - first + 63) / 64) * 64;
        wait_crossing(start - 30);
        link.vector_start = start;
        latency_min = 1.0e9;
        latency_max = -1.0e9;
        wait_crossing(start + rows_to_run + 12);
        check_coverage(start + compare_from, start + rows_to_run - 1);
        $display("  skew %0d ps, phases %0d/%0d: latency %0.3f to %0.3f ns", skews[i], phases[j], (phases[j] + 3) % 7,
                 latency_min / 1000.0, latency_max / 1000.0);
        if (latency_min < overall_low) overall_low = latency_min;
        if (latency_max > overall_high) overall_high = latency_max;
      end
    latency_min = overall_low;
    latency_max = overall_high;
    if (overall_high - overall_low > 2.0 * tolerance_ps)
      fail($sformatf("latency spread %0.3f ns over the phases and skews", (overall_high - overall_low) / 1000.0));
    report(name);
  endtask

  // REVIEW FINDING SCENARIOS
  // The reasons an event may carry are given to its accept 400 ns after the pin edge, by the
  // rules of the running scenario, so that a rule can start at a reset edge or busy edge seen
  // just after the accept. An event reaches the checker later than that (the stream and the
  // frame flush take longer), and an event checked first fails the scenario.
  localparam real CLASSIFY_DELAY_PS = 400000.0;
  localparam real EDGE_GUARD_PS     = 200000.0;

  typedef struct {
    real from_ps;                                // pin time of the accept
    int  first_accepted;                         // accepted link crossing, inclusive
    int  last_accepted;
    int  reasons;
  } reason_rule_t;

  reason_rule_t reason_rules [$];                // the last rule that holds wins
  int           classified = 0;
  int           schedule_stop = -1;              // link crossing of the first missing edge of frame clock 0
  real          schedule_due_ps = 0.0;           // due time of the last accept classified
  bit           regular_on = 0;
  int           regular_spacing = 100;           // 400 kHz

  function automatic void add_rule(real from_ps, int reasons, int first_accepted = -(1 << 30),
                                   int last_accepted = 1 << 30);
    reason_rule_t rule;
    rule.from_ps        = from_ps;
    rule.first_accepted = first_accepted;
    rule.last_accepted  = last_accepted;
    rule.reasons        = reasons;
    reason_rules.push_back(rule);
  endfunction

  function automatic int rule_reasons(accept_t item);
    int accepted, reasons;
    accepted = item.crossing + accept_xnum_offset - item.latency;
    reasons = REASONS_BUILT;
    foreach (reason_rules[i])
      if (item.pin_ps >= reason_rules[i].from_ps && accepted >= reason_rules[i].first_accepted
          && accepted <= reason_rules[i].last_accepted)
        reasons = reason_rules[i].reasons;
    return reasons;
  endfunction

  function automatic real crossing_time(int n);
    return link.crossing_ps[n] + 2000.0;
  endfunction

  // With schedule_stop set, an accept before that crossing takes its reasons from the builder's
  // schedule in place of the rules, so it must be set before the first accept it can reach is
  // classified. The schedule counts every accept, because every one before the stop enters the
  // builder's queue.
  task automatic start_classifier();
    fork
      forever begin
        int  n;
        real stop_ps;
        while (classified >= accepts_sent.size() || $realtime < accepts_sent[classified].pin_ps + CLASSIFY_DELAY_PS) #5000;
        if (events_checked > classified)
          fail($sformatf("event %0d was checked before its accept was classified", classified));
        n = accepts_sent[classified].crossing;
        schedule_due_ps = event_due(schedule_due_ps, n);
        accepts_sent[classified].reasons = rule_reasons(accepts_sent[classified]);
        if (schedule_stop >= 0 && n < schedule_stop) begin
          stop_ps = link.crossing_ps[schedule_stop];
          accepts_sent[classified].reasons = due_reasons(schedule_due_ps, stop_ps);
          if (schedule_due_ps > stop_ps - 1.0e6)
            progress($sformatf("accept %0d at stop %0d due %0.1f ns after the stop, reasons %02h", classified,
                               n - schedule_stop, (schedule_due_ps - stop_ps) / 1000.0, accepts_sent[classified].reasons));
        end
        classified++;
      end
    join_none
  endtask

  // Accepts every regular_spacing crossings while regular_on, kept 6 crossings from planned ones.
  task automatic start_regular_accepts();
    regular_on = 1;
    fork
      begin
        int n;
        bit near;
        while (regular_on) begin
          n = link.now_crossing() + 10;
          near = n - last_accept_crossing < 6;
          for (int k = n - 6; k <= n + 6; k++) if (accept_plan.exists(k)) near = 1;
          if (!near) accept_plan[n] = REASONS_BUILT;
          wait_crossing(n + regular_spacing - 10);
        end
      end
    join_none
  endtask

  // Link crossing at which the selected domain's reset rises or falls, polled every 5 ns.
  function automatic logic domain_reset_level(string kind);
    case (kind)
      "proc":  return dut.rst_proc[0];
      "xing":  return dut.rst_xing;
      "out":   return dut.rst_out;
      "word":  return dut.rst_word_group[0];
      "rx":    return dut.rst_rx;
      default: return 1'b0;
    endcase
  endfunction

  // After the crossing counter restarted at restart_ps (reset or lost lock), every accepted
  // crossing lies outside the written run until 1,200 crossings have passed, so reason 2 is
  // required. The first records of the run may be written before the path is armed, so reason
  // 1 is allowed for 60 crossings, and after a relock until every group passes the group check,
  // because the path does not wait for the right side. A bc reset then restarts the numbering
  // once more. It changes no reason, because an accept reads the crossing ACCEPT_LATENCY
  // crossings before its sampling in time, and the accepts after it are compared with the model.
  task automatic accepts_after_restart(real restart_ps, real open_ps);
    real bc_ps, valid_ps;
    int  n;
    add_rule(open_ps - EDGE_GUARD_PS, 16'h0034);
    add_rule(open_ps + EDGE_GUARD_PS, 16'h0004);
    add_rule(restart_ps + (accept_latency - 5) * CROSSING_PS, 16'h0007);
    valid_ps = restart_ps + 60 * CROSSING_PS;
    while (dut.hv_ok !== 4'hF && $realtime < open_ps + 100.0e6) #5000;
    if (dut.hv_ok !== 4'hF) fail("a group failed the group check 100 us after the readout opened");
    if ($realtime > valid_ps) valid_ps = $realtime;
    add_rule(valid_ps + accept_latency * CROSSING_PS, 16'h0001);
    n = int'((restart_ps - link.start_ps) / CROSSING_PS) + accept_latency + 200;
    if (n < link.now_crossing() + 10) n = link.now_crossing() + 10;
    wait_crossing(n);
    bc_ps = $realtime;
    reset_crossing_counter();
    xnum_known = 1;
    add_rule(bc_ps, REASONS_BUILT);
    add_rule(bc_ps, 16'h0007, -(1 << 30), int'((valid_ps - link.start_ps) / CROSSING_PS));
    progress($sformatf("bc reset at link crossing %0d after the counter restart", xnum_zero - xnum_delay));
  endtask

  // Case rows placed from the given crossing on, or 40 crossings ahead if that has passed, with
  // accepts that read every 16th row.
  task automatic replay_rows_after(int earliest, output int last_sampled);
    int rows[$];
    if (earliest < link.now_crossing() + 40) earliest = link.now_crossing() + 40;
    link.vector_start = link.continuous_start(earliest);
    for (int r = 3; r < rows_to_run; r += 16) rows.push_back(r);
    plan_rows(rows);
    last_sampled = link.vector_start + rows[$] + accept_latency - accept_xnum_offset;
    progress($sformatf("case rows again from link crossing %0d", link.vector_start));
  endtask

  // R6: accepts at 400 kHz before and after a reset of one domain, or a relock. Each accept's
  // reasons follow the readout interface for that reset, and the rows read after it are compared.
  real reset_assert_ps  = -1.0;
  real reset_release_ps = -1.0;
  real reset_open_ps    = -1.0;

  task automatic reset_accepts(string kind);
    int  bit_index, issue, released, assert_crossing, band_end, last, stop, restart;
    real issue_ps, open_ps, xing_release_ps, deadline;
    operation_t operations[$];
    start_regular_accepts();
    issue = link.vector_start + rows_to_run + accept_latency + 60;
    stop = issue + 20;
    if (kind == "relock") schedule_stop = stop;
    wait_crossing(issue);
    issue_ps = $realtime;
    if (busy !== 1'b0) fail($sformatf("busy %b before the %s reset", busy, kind));
    progress($sformatf("%s at link crossing %0d", kind, issue));

    if (kind == "relock") begin
      restart = stop + 200;
      add_rule(crossing_time(stop), 16'h0033);
      add_rule(crossing_time(stop + 120), 16'h0030);
      add_rule(crossing_time(stop + 800), 16'h0010);
      for (int q = 0; q < 4; q++) begin
        link.stop_from[q] = stop;
        link.stop_to[q] = restart;
      end
      mark_loose(stop - 6, restart + 8000);
      wait_crossing(stop);
      xnum_known = 0;
      wait_crossing(restart);
      xing_release_ps = -1.0;
      while (busy !== 1'b0 && link.now_crossing() < restart + 6000) begin
        if (dut.rst_xing) xing_release_ps = -1.0;
        else if (xing_release_ps < 0.0) xing_release_ps = $realtime;
        #5000;
      end
      open_ps = $realtime;
      if (busy !== 1'b0 || xing_release_ps < 0.0) fail("busy still high 150 us after the frame clocks returned");
      progress($sformatf("readout open %0.1f us after the frame clocks returned, crossing counter restarted %0.1f us before",
                         (open_ps - link.edge_ps(restart, 0)) / 1.0e6, (open_ps - xing_release_ps) / 1.0e6));
      accepts_after_restart(xing_release_ps, open_ps);
      band_end = xnum_zero + 40;
    end else begin
      // domain resets: xing 0, proc 1, out 2, word_l 3, rx 5
      bit_index = kind == "xing" ? 0 : kind == "proc" ? 1 : kind == "out" ? 2 : kind == "word" ? 3 : 5;
      if (kind == "proc" || kind == "xing") add_rule(issue_ps, 16'h0037);
      if (kind == "xing") xnum_known = 0;
      if (kind != "rx")
        mark_loose(issue - 8, issue + 3000);
      reset_assert_ps = -1.0;
      reset_release_ps = -1.0;
      reset_open_ps = -1.0;
      fork
        begin
          int first_written;
          while (domain_reset_level(kind) !== 1'b1) #5000;
          reset_assert_ps = $realtime;
          if (kind == "xing") add_rule($realtime + EDGE_GUARD_PS, 16'h0030);
          if (kind == "proc") add_rule($realtime, 16'h0030);
          while (domain_reset_level(kind) !== 1'b0) #5000;
          reset_release_ps = $realtime;

          // The crossing counter restarts and the readout reopens a few crossings after the
          // release, so the rules that follow are set here.
          if (kind == "xing") begin
            add_rule(reset_release_ps - EDGE_GUARD_PS, 16'h0034);
            add_rule(reset_release_ps + EDGE_GUARD_PS, 16'h0004);
            add_rule(reset_release_ps + (accept_latency - 5) * CROSSING_PS, 16'h0007);
            add_rule(reset_release_ps + (accept_latency + 60) * CROSSING_PS, 16'h0001);
          end
          if (kind == "proc") begin
            if (busy !== 1'b1) fail($sformatf("busy %b at the end of the processing reset", busy));
            while (busy !== 1'b0 && $realtime < reset_release_ps + 20.0e6) #5000;
            reset_open_ps = $realtime;
            first_written = int'((reset_release_ps - link.start_ps) / CROSSING_PS);
            add_rule(reset_open_ps - EDGE_GUARD_PS, 16'h0034);
            add_rule(reset_open_ps + EDGE_GUARD_PS, 16'h0004);
            add_rule(reset_open_ps + EDGE_GUARD_PS, 16'h0007, first_written - 2, first_written + 200);
            add_rule(reset_open_ps + EDGE_GUARD_PS, REASONS_BUILT, first_written + 201);
          end
        end
      join_none

      // The receive reset stops the requests, so it is set and cleared within one request.
      if (kind == "rx") begin
        add_write(operations, 16'h0004, 32'(1 << bit_index));
        for (int i = 0; i < 100; i++) add_read(operations, 16'h0005);
        add_write(operations, 16'h0004, 32'h0);
        add_read(operations, 16'h0005);
        transact(operations);
        foreach (operations[i])
          if (operations[i].status != 0) begin
            fail($sformatf("receive reset request: operation %0d answered %0d", i, operations[i].status));
            break;
          end
      end else begin
        write_register(16'h0004, 32'(1 << bit_index));
        #10000000;
        write_register(16'h0004, 32'h0);
      end
      deadline = $realtime + 40.0e6;
      while (reset_release_ps < 0.0 && $realtime < deadline) #5000;
      if (reset_release_ps < 0.0) fail($sformatf("%s reset not seen at the domain", kind));
      released = int'((reset_release_ps - link.start_ps) / CROSSING_PS);
      assert_crossing = int'((reset_assert_ps - link.start_ps) / CROSSING_PS);
      progress($sformatf("%s reset from %0.3f to %0.3f us, released at link crossing %0d", kind,
                         reset_assert_ps / 1.0e6, reset_release_ps / 1.0e6, released));
      case (kind)
        "proc": begin
          deadline = $realtime + 20.0e6;
          while (reset_open_ps < 0.0 && $realtime < deadline) #5000;
          if (busy !== 1'b0) fail("busy still high 20 us after the processing reset ended");
          progress($sformatf("readout open %0.3f us after the release", (reset_open_ps - reset_release_ps) / 1.0e6));
          band_end = released + 200;
        end
        "xing": begin
          accepts_after_restart(reset_release_ps, reset_release_ps);
          band_end = xnum_zero + 40;
        end
        "word": begin
          add_rule(issue_ps, 16'h0002, assert_crossing + 4, assert_crossing + 40);
          band_end = released + 2400;
        end
        "out": begin
          add_rule(issue_ps, 16'h0001, issue - 8, released + 200);
          band_end = released + 200;
        end
        default: band_end = released + 200;
      endcase
    end

    for (int k = band_end; k < loose_all.size(); k++) begin
      loose_all[k] = 0;
      idle_allowed[k] = 0;
    end
    replay_rows_after(band_end + 20, last);
    wait_crossing(last + 8);
    regular_on = 0;
  endtask

  // R3: frame clock 0 stops for 1 ms with accepts at 400 kHz before, through and after the outage.
  task automatic clock_outage();
    int  rows[$];
    int  stop, restart, last;
    real rise_ps, open_ps, xing_release_ps, return_ps;
    for (int r = 6; r < rows_to_run; r += 16) rows.push_back(r);
    plan_rows(rows);
    start_regular_accepts();
    stop = link.vector_start + rows_to_run + accept_latency + 100;
    restart = stop + 40000;
    schedule_stop = stop;
    add_rule(crossing_time(stop), 16'h0033);
    add_rule(crossing_time(stop + 120), 16'h0030);
    add_rule(crossing_time(stop + 800), 16'h0010);
    wait_crossing(stop - 20);
    if (busy !== 1'b0) fail($sformatf("busy %b before the outage", busy));
    link.stop_from[0] = stop;
    link.stop_to[0] = restart;
    mark_loose(stop - 8, restart + 6000);
    wait_crossing(stop);
    xnum_known = 0;

    // busy from 3 us after the stop to the return
    wait_crossing(stop + 120);
    rise_ps = busy_rise_ps;
    if (busy !== 1'b1) fail($sformatf("busy %b 3 us after frame clock 0 stopped", busy));
    else progress($sformatf("busy rose %0.3f us after the stop", (rise_ps - link.edge_ps(stop, 0)) / 1.0e6));
    while (link.now_crossing() < restart) begin
      if (busy !== 1'b1) begin
        fail($sformatf("busy %b at crossing %0d of the outage", busy, link.now_crossing() - stop));
        break;
      end
      #100000;
    end

    // return
    return_ps = link.edge_ps(restart, 0);
    xing_release_ps = -1.0;
    while (busy !== 1'b0 && link.now_crossing() < restart + 6000) begin
      if (dut.rst_xing) xing_release_ps = -1.0;
      else if (xing_release_ps < 0.0) xing_release_ps = $realtime;
      #5000;
    end
    open_ps = $realtime;
    if (busy !== 1'b0 || xing_release_ps < 0.0) fail("busy still high 150 us after frame clock 0 returned");
    progress($sformatf("busy fell %0.3f us after frame clock 0 returned", (open_ps - return_ps) / 1.0e6));
    accepts_after_restart(xing_release_ps, open_ps);
    last = xnum_zero - xnum_delay + accept_latency + 400;
    while (link.now_crossing() < last) begin
      if (busy !== 1'b0) begin
        fail($sformatf("busy %b at link crossing %0d after the readout reopened", busy, link.now_crossing()));
        break;
      end
      #100000;
    end
    regular_on = 0;
  endtask

  // R7: group 3 stops on accepted rows, so group_invalid[3] (record bit 1028) and
  // group_window_bad[3] (bit 1034) of the records read are compared with the model.
  int group3_planned = 0;
  int group3_not_valid = 0;

  task automatic group3_readout();
    int rows[$];
    int first, last, planned, not_valid;
    rows = '{8, 30, 52, 56, 60, 64, 68, 100, 132, 136, 140, 144, 148, 152, 180, 210};
    planned = rows.size();
    not_valid = 0;
    foreach (rows[i]) if (!expected_record[rows[i]][1024]) not_valid++;
    plan_rows(rows);
    last = link.vector_start + rows[$] + accept_latency - accept_xnum_offset;
    wait_crossing(last + 8);
    while (events_checked < accepts_sent.size() && link.now_crossing() < last + 400) #100000;
    first = link.now_crossing() + 900;
    set_accept_latency(first - link.vector_start - 59 + accept_xnum_offset);
    if (link.now_crossing() + 2 >= first) fail("accept latency write ended after the first accept it was set for");
    rows = '{59, 63, 139, 143, 145, 147};
    planned += rows.size();
    foreach (rows[i]) if (!expected_record[rows[i]][1024]) not_valid++;
    plan_rows(rows);
    last = link.vector_start + rows[$] + accept_latency - accept_xnum_offset;
    wait_crossing(last + 8);
    group3_planned = planned;
    group3_not_valid = not_valid;
  endtask

  // ACCEPTS AT THE READOUT REOPENING
  // Each processing reset closes the readout, and the builder opens again a few crossings after
  // the release. A pair of accepts 1 to 4 crossings apart starts 1, 3, 5 or 7 crossings after the
  // release is seen, so in the early pairs the first accept can be counted in clk_eth before the
  // builder takes its base and be captured after it opens. Half of the pairs come at each end of
  // the accept window (2 and 19 ns after the crossing starts). Both accepts read records from
  // before the reset, so each gets an empty event (reason 4) or a built one of reason 2 with its
  // own crossing numbers and rule bit. A pair must not be split by the base, and the pairs must
  // fall on both sides of it.
  task automatic reopen_accepts();
    int spacings[$];
    int pairs[$];
    int released, last, empty_pairs, built_pairs;
    real deadline;
    spacings = '{1, 2, 3, 4};
    write_register(16'h8008, 32'd125);
    wait_crossing(link.vector_start + rows_to_run + 8);
    for (int cycle = 0; cycle < 16; cycle++) begin
      int spacing, offset;
      spacing = spacings[cycle % 4];
      offset = 1 + 2 * (cycle / 4);
      accept_phase_ps = cycle % 2 == 0 ? 2000.0 : 19000.0;
      fork
        begin
          int n;
          @(negedge dut.rst_proc[0]);
          n = link.now_crossing() + offset;
          pairs.push_back(accepts_sent.size());
          add_rule(0.0, 16'h0014, n + accept_xnum_offset - accept_latency, n + spacing + accept_xnum_offset - accept_latency);
          accept_plan[n] = REASONS_BUILT;
          accept_plan[n + spacing] = REASONS_BUILT;
          progress($sformatf("accepts at link crossings %0d and %0d after the processing reset", n, n + spacing));
        end
      join_none
      write_register(16'h0004, 32'h2);
      #2000000;
      write_register(16'h0004, 32'h0);
      released = link.now_crossing();
      deadline = $realtime + 60.0e6;
      while ((accept_plan.size() != 0 || events_checked < accepts_sent.size()) && $realtime < deadline) #100000;
      if (busy !== 1'b0) fail($sformatf("busy %b after the processing reset with accepts %0d apart", busy, spacing));
    end

    // pairs against the base
    empty_pairs = 0;
    built_pairs = 0;
    foreach (pairs[i])
      if (!reason_seen.exists(pairs[i]) || !reason_seen.exists(pairs[i] + 1))
        fail($sformatf("pair %0d: accept %0d or %0d has no event", i, pairs[i], pairs[i] + 1));
      else if ((reason_seen[pairs[i]] == 4) != (reason_seen[pairs[i] + 1] == 4))
        fail($sformatf("pair %0d split by the base: reasons %0d and %0d", i, reason_seen[pairs[i]], reason_seen[pairs[i] + 1]));
      else if (reason_seen[pairs[i]] == 4) empty_pairs++;
      else built_pairs++;
    $display("  reopening: %0d pairs empty, %0d pairs built", empty_pairs, built_pairs);
    if (empty_pairs == 0 || built_pairs == 0) fail("the pairs did not fall on both sides of the reopening");

    // rows compared with the model once the last reset has settled
    accept_phase_ps = 2000.0;
    write_register(16'h8008, 32'd2500);
    replay_rows_after(released + 220, last);
    wait_crossing(last + 8);
  endtask

  // R10: a pedestal histogram fill over the case rows, read back over RGMII and compared bin by
  // bin with the fill rule applied to the samples the link sent.
  task automatic histogram_readout();
    localparam int HIST_BASE = 800;
    localparam int HIST_GAIN = 0;
    localparam int WINDOW    = 200;
    localparam int SLOTS = PROC80 ? 2 : 3;
    int          cells[$];
    int          expected [256];
    int          filled_cells, mismatches, lane, bin, n;
    logic [31:0] first_xnum, last_xnum, filled, data;
    logic [7:0]  status;
    logic [13:0] word;
    operation_t  operations[$];
    write_register(16'h7000, 32'((HIST_GAIN << 12) | HIST_BASE));
    write_register(16'h7001, 32'(WINDOW));
    write_register(16'h7010, 32'h4);
    poll(16'h7011, 32'h3, 32'h0, 50.0e6, "histogram clear");
    link.vector_start = link.continuous_start(link.now_crossing() + 80);
    wait_crossing(link.vector_start - 30);
    write_register(16'h7010, 32'h1);
    read_register(16'h7100, data, status);
    if (status != 1) fail($sformatf("bin read during the fill answered status %0d, err expected", status));
    poll(16'h7011, 32'h3, 32'h0, 50.0e6, "end of the fill");
    #2000000;
    add_read(operations, 16'h7012);
    add_read(operations, 16'h7013);
    add_read(operations, 16'h7014);
    transact(operations);
    first_xnum = operations[0].result;
    last_xnum  = operations[1].result;
    filled     = operations[2].result;
    progress($sformatf("fill window xnum %0d to %0d, %0d crossings, rows %0d to %0d", first_xnum, last_xnum, filled,
                       int'(first_xnum) + xnum_zero - link.vector_start, int'(last_xnum) + xnum_zero - link.vector_start));
    if (filled != WINDOW || last_xnum - first_xnum + 1 != WINDOW)
      fail($sformatf("fill window %0d to %0d with %0d crossings, %0d expected", first_xnum, last_xnum, filled, WINDOW));
    if (!link.in_case(int'(first_xnum) + xnum_zero) || !link.in_case(int'(last_xnum) + xnum_zero))
      fail("fill window not inside the case rows");

    // every RAM and every row of the RAMs
    cells = '{0, 9, 18, 27, 12, 21, 30, 7};
    mismatches = 0;
    foreach (cells[c]) begin
      for (int b = 0; b < 256; b++) expected[b] = 0;
      lane = source_lane[cells[c]];
      filled_cells = 0;
      for (logic [31:0] x = first_xnum; x <= last_xnum; x++) begin
        if (((cells[c] / 8 - SLOTS * int'(x[1:0])) % 4 + 4) % 4 >= SLOTS) continue;
        n = int'(x) + xnum_zero;
        word = link.sample_word(n, lane);
        filled_cells++;
        if (word[13:12] != HIST_GAIN) continue;
        bin = int'(word[11:0]) - HIST_BASE;
        if (bin < 0) bin = 0;
        if (bin > 255) bin = 255;
        expected[bin]++;
      end
      write_register(16'h7002, 32'(cells[c]));
      for (int half = 0; half < 2; half++) begin
        operations = {};
        for (int b = 0; b < 128; b++) add_read(operations, 16'h7100 + 16'(128 * half + b));
        transact(operations);
        foreach (operations[i]) begin
          bin = 128 * half + i;
          if (operations[i].status != 0 || operations[i].result !== 32'(expected[bin])) begin
            mismatches++;
            fail($sformatf("supercell %0d bin %0d: status %0d, count %0d, expected %0d", cells[c], bin,
                           operations[i].status, operations[i].result, expected[bin]));
          end
        end
      end
      $display("  supercell %0d: filled on %0d crossings, %0d in bins 1 to 254", cells[c], filled_cells,
               filled_cells - expected[0] - expected[255]);
    end
    $display("  histogram: %0d supercells, %0d bins read, %0d mismatches", cells.size(), 256 * cells.size(), mismatches);
    check_coverage(link.vector_start + compare_from, link.vector_start + rows_to_run - 1);
  endtask

  // RECOVERY TIME
  // The case is replayed every 320 crossings (a multiple of 64, so the check-lane sequence runs
  // on), and the four frame clocks stop for 200 crossings. Every output frame after the return
  // is decoded from the pins, and the recovery ends with the first frame at the fixed latency
  // whose codes equal the model with one of them nonzero. A recovery inside the 67 crossings
  // of a replay that are not compared is seen up to 1.7 us late.
  real recovery_return_ps = -1.0;
  real recovery_frame_ps  = -1.0;
  real recovery_valid_ps  = -1.0;

  task automatic watch_recovery(int q);
    real         start_ps, latency;
    logic [79:0] word;
    int          n;
    bit          valid, nonzero;
    forever begin
      @(posedge trig_frame[q]);
      start_ps = $realtime;
      @(posedge trig_clk[q]) word[19:0] = trig_data[20 * q +: 20];
      @(negedge trig_clk[q]) word[39:20] = trig_data[20 * q +: 20];
      @(posedge trig_clk[q]) word[59:40] = trig_data[20 * q +: 20];
      @(negedge trig_clk[q]) word[79:60] = trig_data[20 * q +: 20];
      if (recovery_return_ps < 0.0 || start_ps < recovery_return_ps) continue;
      if (recovery_frame_ps < 0.0) recovery_frame_ps = start_ps;
      n = input_crossing(start_ps);
      if (n < 0 || !comparable(n)) continue;
      latency = start_ps - link.edge_ps(n, 0);
      if (latency < latency_ps - tolerance_ps || latency > latency_ps + tolerance_ps) continue;
      valid = 1;
      nonzero = 0;
      for (int j = 0; j < 8; j++) begin
        if (word[10 * j +: 10] !== model_code(n, 8 * q + j)) valid = 0;
        if (word[10 * j +: 10] != 0) nonzero = 1;
      end
      if (valid && nonzero && recovery_valid_ps < 0.0) begin
        recovery_valid_ps = start_ps;
        progress($sformatf("first valid frame: group %0d, case row %0d", q, n - link.vector_start));
      end
    end
  endtask

  task automatic recovery_time();
    localparam int  REPLAY = 320;
    localparam real LIMIT_PS = 100.0e6;
    int  first, stop, restart, replays;
    real recovery;
    for (int q = 0; q < 4; q++)
      fork
        automatic int group = q;
        watch_recovery(group);
      join_none
    first = link.continuous_start(link.now_crossing() + 40);
    stop = first + REPLAY + 100;
    restart = stop + 200;
    replays = (restart + 6000 - first) / REPLAY + 3;
    for (int q = 0; q < 4; q++) begin
      link.stop_from[q] = stop;
      link.stop_to[q] = restart;
    end
    mark_loose(stop - 6, restart + 6000);
    recovery_return_ps = link.edge_ps(restart, 0);
    for (int k = 0; k < replays; k++) begin
      wait_crossing(first + REPLAY * k - 30);
      link.vector_start = first + REPLAY * k;
      wait_crossing(first + REPLAY * k + rows_to_run + 12);
      if (first + REPLAY * k > restart + 6000) check_coverage(first + REPLAY * k + compare_from, first + REPLAY * k + rows_to_run - 1);
    end
    if (recovery_frame_ps < 0.0) fail("no output frame after the frame clocks returned");
    if (recovery_valid_ps < 0.0) fail("no output frame with valid codes after the frame clocks returned");
    else begin
      recovery = recovery_valid_ps - recovery_return_ps;
      $display("  recovery: first frame %0.3f us, first valid frame %0.3f us after the frame clocks returned, limit %0.1f us",
               (recovery_frame_ps - recovery_return_ps) / 1.0e6, recovery / 1.0e6, LIMIT_PS / 1.0e6);
      if (recovery > LIMIT_PS) fail($sformatf("recovery took %0.3f us, limit %0.1f us", recovery / 1.0e6, LIMIT_PS / 1.0e6));
    end
  endtask

  // GROUP RECOVERY WITHOUT A COMMAND
  // Group 1 (frame lane) and group 2 (check lane) meet a fault in mid-case: their check-lane sequence
  // jumps 21 ahead (sequence_jump), or their check lanes stay high for 400 crossings
  // (check_lane_stuck). The case is replayed every 320 crossings as in recovery_time. Their codes must
  // be zero from the fault until 200 crossings after its end, may be zero or the model's for the
  // next 100 us, and must equal the model after that. A group is valid again at the first output
  // frame of a crossing after the fault whose codes equal the model's codes of that crossing or of one
  // up to three crossings away, one of them nonzero, and the latency of that frame is taken from the
  // crossing whose codes it carries.
  real group_valid_ps [4];
  real group_valid_latency [4];

  task automatic watch_group(int q, int from, real from_ps);
    real         start_ps;
    logic [79:0] word;
    int          n;
    bit          nonzero;
    forever begin
      @(posedge trig_frame[q]);
      start_ps = $realtime;
      @(posedge trig_clk[q]) word[19:0] = trig_data[20 * q +: 20];
      @(negedge trig_clk[q]) word[39:20] = trig_data[20 * q +: 20];
      @(posedge trig_clk[q]) word[59:40] = trig_data[20 * q +: 20];
      @(negedge trig_clk[q]) word[79:60] = trig_data[20 * q +: 20];
      n = input_crossing(start_ps);
      if (start_ps < from_ps || n < from || group_valid_ps[q] >= 0.0) continue;
      for (int k = n - 3; k <= n + 3; k++) begin
        if (!comparable(k)) continue;
        nonzero = 0;
        for (int j = 0; j < 8; j++) begin
          if (word[10 * j +: 10] !== model_code(k, 8 * q + j)) begin
            nonzero = 0;
            break;
          end
          if (word[10 * j +: 10] != 0) nonzero = 1;
        end
        if (nonzero) begin
          group_valid_ps[q] = start_ps;
          group_valid_latency[q] = start_ps - link.edge_ps(k, 0);
          break;
        end
      end
    end
  endtask

  task automatic run_group_recovery(string name);
    localparam int  REPLAY = 320;
    localparam int  STUCK = 400;
    localparam real LIMIT_PS = 100.0e6;
    int  groups[2];
    int  first, fault, fault_end, replays;
    real end_ps;
    groups = '{1, 2};
    if (load_case("pileup") <= 0) begin
      fail("cannot load case pileup");
      report(name);
      return;
    end
    for (int s = 0; s < 32; s++)
      if (source_lane[s] != s) fail("the case must map every supercell to its own lane");
    start_link(rows_to_run + 60000);
    progress("case pileup loaded, link started");
    configure_case();
    progress("case configured");
    first = link.continuous_start(link.now_crossing() + 40);
    fault = first + REPLAY + 100;
    fault_end = name == "sequence_jump" ? fault : fault + STUCK;
    end_ps = link.edge_ps(fault_end, 0);
    foreach (groups[k]) begin
      automatic int q = groups[k];
      if (name == "sequence_jump") begin
        link.seq_jump_from[q] = fault;
        link.seq_jump[q] = 21;
      end else begin
        link.check_stuck_from[q] = fault;
        link.check_stuck_to[q] = fault_end;
      end
      mark_bad(q, fault, fault_end + 200, 3800);
      group_valid_ps[q] = -1.0;
    end
    fork
      watch_group(groups[0], fault_end, end_ps);
      watch_group(groups[1], fault_end, end_ps);
    join_none
    replays = (fault_end + 4000 + 2 * REPLAY - first) / REPLAY + 1;
    for (int k = 0; k < replays; k++) begin
      wait_crossing(first + REPLAY * k - 30);
      link.vector_start = first + REPLAY * k;
      wait_crossing(first + REPLAY * k + rows_to_run + 12);
      check_coverage(first + REPLAY * k + compare_from, first + REPLAY * k + rows_to_run - 1);
    end
    foreach (groups[k]) begin
      automatic int q = groups[k];
      if (group_valid_ps[q] < 0.0)
        fail($sformatf("group %0d not valid again after the fault", q));
      else begin
        $display("  group %0d (%s lane): valid again %0.3f us after the fault ended, latency %0.3f ns", q,
                 q % 2 == 1 ? "frame" : "check", (group_valid_ps[q] - end_ps) / 1.0e6, group_valid_latency[q] / 1000.0);
        if (group_valid_ps[q] - end_ps > LIMIT_PS)
          fail($sformatf("group %0d valid again %0.3f us after the fault ended, limit %0.1f us", q,
                         (group_valid_ps[q] - end_ps) / 1.0e6, LIMIT_PS / 1.0e6));
        if (group_valid_latency[q] < latency_ps - tolerance_ps || group_valid_latency[q] > latency_ps + tolerance_ps)
          fail($sformatf("group %0d returned at a latency of %0.3f ns", q, group_valid_latency[q] / 1000.0));
      end
    end
    report(name);
  endtask

  // ONE GROUP THAT CANNOT ALIGN
  // Sample lane 3 of group 1 (or 3) is held high, so every CRC of that group fails and it never
  // aligns. Its side's frame clocks then stop for 700 crossings and return (unaligned_group_left,
  // unaligned_group_right), or the lane is held from power-up (unaligned_group_power_up). Within
  // 100 us of the return, or of the first frame edge, the path must be up and the other groups must
  // carry the model's codes at the fixed latency, while the failed group's supercells stay at zero.
  real unaligned_start_up_ps  = -1.0;
  real unaligned_return_ps    = -1.0;
  real unaligned_return_up_ps = -1.0;

  // Busy is not asserted by accepts here, so its fall is the path coming up.
  initial
    forever begin
      @(negedge busy);
      if (busy !== 1'b0) continue;
      if (unaligned_start_up_ps < 0.0) unaligned_start_up_ps = $realtime;
      if (unaligned_return_ps >= 0.0 && $realtime >= unaligned_return_ps && unaligned_return_up_ps < 0.0)
        unaligned_return_up_ps = $realtime;
    end

  // Case rows and idle crossings of group q that would pass their CRC with the lane held high.
  // A lane held at 0 would not do here, because a quarter of the pileup case's sample words are 0.
  function automatic int rows_passing_stuck(int q, int lane);
    logic [13:0] lane_words [8];
    logic [13:0] check;
    int          count;
    count = 0;
    for (int r = 0; r < link.rows; r++) begin
      for (int l = 0; l < 8; l++) lane_words[l] = link.words[9 * (MAX_ROWS * q + r) + l];
      check = link.words[9 * (MAX_ROWS * q + r) + 8];
      lane_words[lane] = '1;
      if (link.crc8(lane_words, check[13:8]) == check[7:0]) count++;
    end
    for (int s = 0; s < 64; s++) begin
      for (int l = 0; l < 8; l++) lane_words[l] = link.idle_word;
      check[7:0] = link.crc8(lane_words, 6'(s));
      lane_words[lane] = '1;
      if (link.crc8(lane_words, 6'(s)) == check[7:0]) count++;
    end
    return count;
  endfunction

  task automatic run_unaligned_group(string name);
    localparam int  REPLAY = 320;
    localparam int  STOP = 700;
    localparam int  SETTLE = 4000;               // 100 us
    localparam real LIMIT_PS = 100.0e6;
    bit          power_up;
    int          failed_group, partner, lane, side, first, stuck, stop, restart, replays;
    logic [31:0] status_word;
    logic [7:0]  status_code;
    power_up = name == "unaligned_group_power_up";
    failed_group = name == "unaligned_group_right" ? 3 : 1;
    partner = failed_group - 1;
    side = failed_group / 2;

    lane = 3;
    if (load_case("pileup") <= 0) begin
      fail("cannot load case pileup");
      report(name);
      return;
    end
    for (int s = 0; s < 32; s++)
      if (source_lane[s] != s) fail("the case must map every supercell to its own lane");
    if (rows_passing_stuck(failed_group, lane) != 0) begin
      fail($sformatf("cannot run: %0d crossings of group %0d pass their CRC with lane %0d high",
                     rows_passing_stuck(failed_group, lane), failed_group, lane));
      report(name);
      return;
    end
    link.stuck_pin = 10 * failed_group + lane;
    link.stuck_from = power_up ? 0 : 1 << 30;
    start_link(rows_to_run + 60000);
    progress($sformatf("case pileup loaded, link started, lane %0d of group %0d held high%s", lane, failed_group,
                       power_up ? " from the first crossing" : ""));

    if (power_up) begin
      mark_bad(failed_group, 0, strict_bad.size() - 1, 0);
      fork
        wait (unaligned_start_up_ps >= 0.0);
        #(link.edge_ps(0, 0) + 2.0 * LIMIT_PS - $realtime);
      join_any
      disable fork;
      if (unaligned_start_up_ps < 0.0) begin
        read_register(16'h0002, status_word, status_code);
        fail($sformatf("path not up %0.1f us after the first frame edge, STATUS %08h (status %0d)",
                       2.0 * LIMIT_PS / 1.0e6, status_word, status_code));
        report(name);
        return;
      end
    end
    configure_case();
    progress("case configured");
    $display("  start: path up %0.3f us after the first frame edge", (unaligned_start_up_ps - link.edge_ps(0, 0)) / 1.0e6);
    if (power_up && unaligned_start_up_ps - link.edge_ps(0, 0) > LIMIT_PS)
      fail($sformatf("path up %0.3f us after the first frame edge, limit %0.1f us",
                     (unaligned_start_up_ps - link.edge_ps(0, 0)) / 1.0e6, LIMIT_PS / 1.0e6));
    first = link.continuous_start(link.now_crossing() + 40);
    link.vector_start = first;

    if (power_up)
      restart = first - SETTLE;
    else begin
      stuck = first + 100;
      stop = stuck + 500;
      restart = stop + STOP;
      link.stuck_from = stuck;
      mark_bad(failed_group, stuck, strict_bad.size() - 1, 0);
      for (int q = 2 * side; q < 2 * side + 2; q++) begin
        link.stop_from[q] = stop;
        link.stop_to[q] = restart;
      end
      if (side == 0) begin
        // As in relock, the frames due after the stop of frame clock 0 may be cut or never sent.
        for (int k = stop - 6; k < stop; k++) idle_allowed[k] = 1;
        loose_all[stop - 6] = 1;
        mark_loose(stop, restart + SETTLE);
      end else begin
        mark_bad(partner, stop, restart + 3, SETTLE);
        loose_bad[stop - 1][partner] = 1;
      end
      unaligned_return_ps = link.edge_ps(restart, 2 * side);
      group_valid_ps[partner] = -1.0;
      fork
        watch_group(partner, restart, unaligned_return_ps);
      join_none
      progress($sformatf("lane held from link crossing %0d, frame clocks %0d and %0d stopped over crossings %0d to %0d",
                         stuck, 2 * side, 2 * side + 1, stop, restart - 1));
    end

    replays = (restart + SETTLE + 2 * REPLAY - first) / REPLAY + 1;
    for (int k = 0; k < replays; k++) begin
      wait_crossing(first + REPLAY * k - 30);
      link.vector_start = first + REPLAY * k;
      wait_crossing(first + REPLAY * k + rows_to_run + 12);
      if (k == 0 || first + REPLAY * k > restart + SETTLE)
        check_coverage(first + REPLAY * k + compare_from, first + REPLAY * k + rows_to_run - 1);
    end

    if (!power_up) begin
      if (side == 0) begin
        if (unaligned_return_up_ps < 0.0)
          fail($sformatf("path not up %0.1f us after frame clocks 0 and 1 returned",
                         (link.edge_ps(link.now_crossing(), 0) - unaligned_return_ps) / 1.0e6));
        else begin
          $display("  return: path up %0.3f us after frame clocks 0 and 1 returned, limit %0.1f us",
                   (unaligned_return_up_ps - unaligned_return_ps) / 1.0e6, LIMIT_PS / 1.0e6);
          if (unaligned_return_up_ps - unaligned_return_ps > LIMIT_PS)
            fail($sformatf("path up %0.3f us after the return, limit %0.1f us",
                           (unaligned_return_up_ps - unaligned_return_ps) / 1.0e6, LIMIT_PS / 1.0e6));
        end
      end
      if (group_valid_ps[partner] < 0.0)
        fail($sformatf("group %0d not valid again after the frame clocks returned", partner));
      else begin
        $display("  return: group %0d valid again %0.3f us after the frame clocks returned, latency %0.3f ns", partner,
                 (group_valid_ps[partner] - unaligned_return_ps) / 1.0e6, group_valid_latency[partner] / 1000.0);
        if (group_valid_ps[partner] - unaligned_return_ps > LIMIT_PS)
          fail($sformatf("group %0d valid again %0.3f us after the return, limit %0.1f us", partner,
                         (group_valid_ps[partner] - unaligned_return_ps) / 1.0e6, LIMIT_PS / 1.0e6));
        if (group_valid_latency[partner] < latency_ps - tolerance_ps || group_valid_latency[partner] > latency_ps + tolerance_ps)
          fail($sformatf("group %0d returned at a latency of %0.3f ns", partner, group_valid_latency[partner] / 1000.0));
      end
    end
    read_register(16'h0002, status_word, status_code);
    $display("  end: STATUS %08h (status %0d)", status_word, status_code);
    if (status_code != 0 || status_word[0] !== 1'b1)
      fail($sformatf("STATUS %08h (status %0d) at the end: path not up", status_word, status_code));
    report(name);
  endtask

  // One setup and one event check for every review finding scenario, because each call of a
  // task is inlined into the scenario coroutine and the compile time grows with its size.
  task automatic run_review_finding(string name);
    bit events_used;
    events_used = name != "histogram_readout" && name != "recovery_time";
    start_event_case(name == "group3_readout" ? "stopped_group" : "pileup", name == "group3_readout" ? 400 : 1200,
                     name == "clock_outage_1ms" || name == "histogram_readout" ? 60000 : 12000);
    start_classifier();
    case (name)
      "clock_outage_1ms":  clock_outage();
      "group3_readout":    group3_readout();
      "histogram_readout": histogram_readout();
      "recovery_time":     recovery_time();
      "reopen_accepts":    reopen_accepts();
      default:             reset_accepts(name.substr(14, name.len() - 1));
    endcase
    if (events_used) begin
      finish_events(300.0e6);
      if (classified != accepts_sent.size()) fail($sformatf("%0d of %0d accepts classified", classified, accepts_sent.size()));
    end
    if (name == "clock_outage_1ms" && reason_count[4] < 380)
      fail($sformatf("%0d empty events of reason 4, 380 or more expected in 1 ms at 400 kHz", reason_count[4]));
    if (name == "group3_readout") begin
      if (records_compared != group3_planned)
        fail($sformatf("%0d records compared, %0d planned", records_compared, group3_planned));
      if (reason_count[1] != group3_not_valid)
        fail($sformatf("%0d events of reason 1, %0d rows with record_valid 0", reason_count[1], group3_not_valid));
    end
    report(name);
  endtask

  // ACCEPTS ACROSS BC RESETS
  // Group 3 of the stopped_group case is not ok at rows 60 to 144. Four replays of the case each
  // put one bc reset next to row 60 and one next to row 145, so that the crossing numbered 0 is 1
  // crossing before to 2 after the change. The offset is picked so that the number of the last
  // crossing before each reset takes every value modulo 4 over the replays, because the group
  // flags of a crossing must not be taken from a later crossing whose number has the same low
  // bits. Eight accepts on consecutive crossings read the five crossings before each reset and
  // the three from it on, all sampled after it, and one sampled on the crossing numbered 0 reads
  // the idle crossing ACCEPT_LATENCY before. Five more read rows far from the resets. Every event
  // is compared with the model's word for word, its reason and group flags included.
  int bc_case_rows = 0;

  task automatic bc_reset_for(int zero);
    wait_crossing(zero - xnum_delay);
    #2000;
    bc_reset = 1'b1;
    #25000;
    bc_reset = 1'b0;
    xnum_zero = zero;
    zero_history.push_back(zero);
    progress($sformatf("bc reset: crossing number 0 at link crossing %0d, case row %0d", zero, zero - link.vector_start));
  endtask

  task automatic run_bc_reset_accepts(string name);
    int changes[2] = '{60, 145};
    int far_rows[5] = '{8, 30, 100, 180, 210};
    int zeros[2];
    int previous, start, last, offset;
    real deadline;
    bit  rows [int];
    start_event_case("stopped_group", 400, 12000);
    previous = xnum_zero;
    start = link.vector_start;
    for (int replay = 0; replay < 4; replay++) begin
      link.vector_start = link.continuous_start(start);
      progress($sformatf("case rows from link crossing %0d", link.vector_start));
      rows.delete();
      foreach (far_rows[i]) rows[far_rows[i]] = 1;
      foreach (changes[c]) begin
        offset = ((replay - (link.vector_start + changes[c] - 1 - previous)) % 4 + 4) % 4 - 1;
        zeros[c] = link.vector_start + changes[c] + offset;
        previous = zeros[c];
        for (int r = -5; r <= 2; r++) rows[zeros[c] + r - link.vector_start] = 1;
        accept_plan[zeros[c] - accept_xnum_offset] = REASONS_BUILT;
      end
      foreach (rows[r]) begin
        accept_plan[link.vector_start + r + accept_latency - accept_xnum_offset] = REASONS_BUILT;
        bc_case_rows++;
      end
      foreach (zeros[c]) bc_reset_for(zeros[c]);
      last = link.vector_start + far_rows[4] + accept_latency - accept_xnum_offset;
      wait_crossing(last + 8);
      deadline = $realtime + 200.0e6;
      while (events_checked < accepts_sent.size() && $realtime < deadline) #100000;
      if (events_checked < accepts_sent.size())
        fail($sformatf("replay %0d: %0d accepts without an event", replay, accepts_sent.size() - events_checked));
      start = link.now_crossing() + 40;
    end
    finish_events(200.0e6);
    if (records_compared != bc_case_rows)
      fail($sformatf("%0d records compared, %0d case rows read", records_compared, bc_case_rows));
    if (idle_compared != 8) fail($sformatf("%0d idle records compared, 8 read", idle_compared));
    report(name);
  endtask

  // PROCESSING RESET AND THE RECORD WINDOW FLAGS
  // The proc_restart case repeats with the bank of set 0 in use. Four resets of the processing
  // domain from page 0 each read crossings 4 apart with the default latency, starting 4 to 1
  // crossings before the first crossing after the reset, so that every crossing from 4 before it to
  // 24 after it is read once. Every record read is compared with the model's restart table, and a
  // window that holds a crossing cleared for the bank restore must carry group_window_bad 1111.
  // The first crossing after the reset is found from the time the crossbar hands each sample to the
  // filter: the first sample taken 16 crossing periods or more after the release is the first
  // restored one. The codes of the 19 windows after the reset must be zero.
`ifdef TB_GATE
  wire        dut_xb_valid = 1'b0;
  wire [31:0] dut_xb_xnum  = '0;
`else
  wire        dut_xb_valid = dut.xb_valid;
  wire [31:0] dut_xb_xnum  = dut.xb_xnum;
`endif

  localparam real RESTORE_GUARD_PS = 4000.0;   // under half a clk_proc cycle, far above the drift of 16 crossings

  int restart_resets = 0;
  int restart_planned = 0;

  // The samples after the release are watched from the release on, because the answer to the
  // write that ends the reset arrives well after it. The crossings are marked when the first
  // sample reaches the filter, ahead of their output frames, and the crossing found restored from
  // that sample's time must be the one seen.
  real restart_release_ps;
  int  restart_assert_crossing;
  int  restart_taken;
  int  restart_restored;
  bit  restart_watched;

  task automatic watch_restart();
    real threshold_ps, taken_ps;
    int  predicted, first;
    @(posedge dut.rst_proc[0]);
    restart_assert_crossing = link.now_crossing();
    mark_loose(restart_assert_crossing - 8, restart_assert_crossing + 2000);
    @(negedge dut.rst_proc[0]);
    restart_release_ps = $realtime;
    threshold_ps = restart_release_ps + RESTORE_CROSSINGS * CROSSING_PS - RESTORE_GUARD_PS;
    @(posedge dut_xb_valid);
    taken_ps = $realtime;
    restart_taken = int'(dut_xb_xnum) + xnum_zero;
    predicted = restart_taken;
    while (taken_ps + (predicted - restart_taken) * CROSSING_PS < threshold_ps) predicted++;
    first = predicted - RESTORE_CROSSINGS;
    for (int n = first; n < loose_all.size(); n++) begin
      loose_all[n] = 0;
      idle_allowed[n] = 0;
    end
    for (int n = first; n < predicted; n++)
      for (int q = 0; q < 4; q++) strict_bad[n][q] = 1;
    while (restart_restored < 0) begin
      if ($realtime >= threshold_ps) restart_restored = int'(dut_xb_xnum) + xnum_zero;
      else @(posedge dut_xb_valid);
    end
    if (restart_restored != predicted)
      fail($sformatf("restored sample from link crossing %0d, %0d predicted from the first sample after the release",
                     restart_restored, predicted));
    restart_watched = 1;
  endtask

  task automatic restart_reset(int phase, real hold_ps);
    real deadline;
    int  taken, first, restored, k;
    restart_watched = 0;
    restart_taken = -1;
    restart_restored = -1;
    fork
      watch_restart();
    join_none
    write_register(16'h0004, 32'h2);
    #(hold_ps);
    write_register(16'h0004, 32'h0);
    deadline = $realtime + 20.0e6;
    while (!restart_watched && $realtime < deadline) #5000;
    if (!restart_watched) begin
      fail($sformatf("processing reset %0d: no release, or no restored sample at the filter", phase));
      return;
    end
    taken = restart_taken;
    restored = restart_restored;
    first = restored - RESTORE_CROSSINGS;
    progress($sformatf("processing reset %0d held %0.1f us from link crossing %0d, released at %0.3f us; first crossing after the reset %0d (case row %0d), first sample taken from crossing %0d after it",
                       phase, hold_ps / 1.0e6, restart_assert_crossing, restart_release_ps / 1.0e6, first,
                       link.row_of(first), taken - first));
    if (taken < first) fail($sformatf("processing reset %0d: sample of crossing %0d taken before the reset ended", phase, taken));

    // The writes of the crossings that started before the reset, and of the next two, may fall
    // outside the written run (readout interface, crossing index).
    restart_trusted[first] = taken + 2;
    for (k = phase - 4; k < RESTART_CROSSINGS; k += 4) begin
      restart_first[first + k] = first;
      accept_plan[first + k + accept_latency - accept_xnum_offset] = k < 0 ? 16'h0004 : 16'h0007;
      restart_planned++;
    end
    accept_plan[first + 40 + phase + accept_latency - accept_xnum_offset] = REASONS_BUILT;

    // groups back, then every event in before the next reset closes the readout
    while (dut.hv_ok !== 4'hF && $realtime < restart_release_ps + 2.0e6) #5000;
    if (dut.hv_ok !== 4'hF) fail($sformatf("processing reset %0d: group check %b 2 us after the release", phase, dut.hv_ok));
    wait_crossing(first + 40 + phase + accept_latency + 8);
    deadline = $realtime + 50.0e6;
    while (events_checked < accepts_sent.size() && $realtime < deadline) #100000;
    if (events_checked < accepts_sent.size())
      fail($sformatf("processing reset %0d: %0d accepts without an event", phase, accepts_sent.size() - events_checked));
    restart_resets++;
  endtask

  task automatic run_proc_reset_windows(string name);
    int   rows[$];
    int   path_falls_seen, missing;
    string read_map;
    logic [31:0] data;
    logic [7:0]  status;
    start_event_case("proc_restart", 1200, 12000, 1'b0);
    // A record never has every bit set (record_valid with every group invalid), so all ones marks
    // a line that the file did not fill.
    for (int i = 0; i < RESTART_LINES; i++) restart_record[i] = '1;
    $readmemh({case_directory, "/proc_restart/exp_restart_record.hex"}, restart_record);
    $readmemh({case_directory, "/proc_restart/exp_restart_record_mask.hex"}, restart_record_mask);
    if (expected_rows * RESTART_CROSSINGS >= RESTART_LINES || restart_record[expected_rows * RESTART_CROSSINGS - 1] == '1
        || restart_record[expected_rows * RESTART_CROSSINGS] != '1) begin
      fail($sformatf("restart table of proc_restart: not %0d lines", expected_rows * RESTART_CROSSINGS));
      report(name);
      return;
    end
    link.repeat_to = link.crossings;
    path_falls_seen = 0;
    fork
      forever begin
        @(negedge dut_path_up);
        path_falls_seen++;
      end
    join_none

    // steady rows, then the resets
    for (int r = 3; r < rows_to_run; r += 6) rows.push_back(r);
    plan_rows(rows);
    wait_crossing(link.vector_start + rows[$] + accept_latency + 8);
    while (events_checked < accepts_sent.size() && link.now_crossing() < link.vector_start + rows[$] + accept_latency + 2000)
      #100000;
    for (int phase = 0; phase < 4; phase++) begin
      restart_reset(phase, (1 + 3 * phase) * 1.0e6);
      read_register(16'h0002, data, status);
      if (status != 0 || data[0] !== 1'b1)
        fail($sformatf("processing reset %0d: data path status %08h (answer %0d)", phase, data, status));
    end
    finish_events(200.0e6);

    // every crossing read, built (b) or outside the run (r)
    missing = 0;
    read_map = "";
    for (int k = 0; k < RESTART_CROSSINGS; k++) begin
      if (restart_built[k] + restart_untrusted[k] == 0) missing++;
      read_map = {read_map, restart_built[k] != 0 ? "b" : restart_untrusted[k] != 0 ? "r" : "-"};
    end
    $display("  crossings 0 to %0d after the reset: %s", RESTART_CROSSINGS - 1, read_map);
    $display("  processing resets: %0d, %0d accepts planned on them, %0d events before the resets, %0d cleared windows read as good",
             restart_resets, restart_planned, restart_before, restart_cleared_good);
    if (restart_resets != 4) fail($sformatf("%0d of 4 processing resets done", restart_resets));
    if (missing != 0) fail($sformatf("%0d of the first %0d crossings after a reset were never read", missing, RESTART_CROSSINGS));
    if (restart_before != 4) fail($sformatf("%0d events of crossings before a reset, 4 read", restart_before));
    if (path_falls_seen != 0) fail($sformatf("path_up fell %0d times", path_falls_seen));
    if (records_compared < rows.size()) fail($sformatf("%0d steady records compared, %0d read", records_compared, rows.size()));
    report(name);
  endtask

  // STOPS AND COUNTER RESETS AT THE PINS
  // The pileup case repeats for the whole run (256 rows, a multiple of 64, so the check-lane
  // sequence runs on). Every frame is then compared by the code check with the model's codes of
  // the crossing that its time names, so a frame of old codes shows as a wrong code. Around each
  // disturbance a code may also be zero and a crossing may go unframed, and from a few crossings
  // after the recovery every crossing must be framed on every group with the model's codes.
  localparam real FRAME_GRACE_PS = 140000.0;       // path down to the latest frame start
  bit  pin_start = 0;
  bit  pin_done  = 0;
  real path_down_ps = -1.0;
  int  path_falls = 0;
  bit  clock_returned = 1;
  bit  fell_back = 0;
  bit  fallback_check = 0;
  bit  frames_watched = 0;
  int  fallback_edges = 0;
  int  fallback_total = 0;
  int  fallback_bad = 0;
  int  frames_while_down = 0;
  real pll_clock_ps = -1.0;
  real line_change_ps [4];

  // The netlist keeps no path_up net, and the pin scenarios do not run on it.
`ifdef TB_GATE
  wire dut_path_up = 1'b0;
`else
  wire dut_path_up = dut.path_up;
`endif

  // PIN WATCHERS
  // A rising edge of the clock line that no rising edge of PLL_LL's clk_out90 made (past the
  // DCSC delay) comes from the fallback clock. Its lines are judged 1 ps later, and a line that
  // changed on the edge itself counts as not at 0.
  task automatic watch_path();
    forever begin
      @(negedge dut_path_up);
      path_down_ps = $realtime;
      path_falls++;
      clock_returned = 0;
      fell_back = 0;
    end
  endtask

  task automatic watch_lines();
    logic [79:0] lines;
    logic [3:0]  frames;
    lines = trig_data;
    frames = trig_frame;
    forever begin
      @(trig_data or trig_frame);
      for (int q = 0; q < 4; q++)
        if (trig_data[20 * q +: 20] !== lines[20 * q +: 20] || trig_frame[q] !== frames[q]) line_change_ps[q] = $realtime;
      lines = trig_data;
      frames = trig_frame;
    end
  endtask

  // The four clock lines come from one clk_out90, so one process judges them all, 1 ps after
  // the edge when every line of that time step has settled.
  task automatic watch_fallback();
    logic [3:0] clocks, changed;
    real        edge_ps;
    string      text;
    bit         on_fallback;
    int         pll_run;
    on_fallback = 0;
    pll_run = 0;
    clocks = trig_clk;
    forever begin
      @(trig_clk);
      edge_ps = $realtime;
      #1;
      changed = trig_clk ^ clocks;
      clocks = trig_clk;

      // The output clock is back after four rising edges in a row from PLL_LL, because an edge of
      // the 75 MHz fallback can meet one of them by chance but never two in a row.
      if (changed[0] && clocks[0] === 1'b1) begin
        on_fallback = edge_ps - pll_clock_ps > dut.clocks.switch_out90.delay_ps + 100.0;
        pll_run = on_fallback ? 0 : pll_run + 1;
        if (on_fallback) fell_back = 1;
        else if (fell_back && pll_run >= 4) clock_returned = 1;
      end
      if (!on_fallback || !fallback_check) continue;
      for (int q = 0; q < 4; q++) begin
        if (!changed[q]) continue;
        fallback_edges++;
        fallback_total++;
        if (trig_data[20 * q +: 20] === '0 && trig_frame[q] === 1'b0 && line_change_ps[q] != edge_ps) continue;
        fallback_bad++;
        if (fallback_bad > 5) continue;
        text = $sformatf("fallback clock %0s edge at %0.3f ns on group %0d: data lines %05h, frame line %b",
                         clocks[q] === 1'b1 ? "rising" : "falling", edge_ps / 1000.0, q, trig_data[20 * q +: 20], trig_frame[q]);
        if (line_change_ps[q] == edge_ps) text = {text, ", changed on the edge"};
        fail(text);
      end
    end
  endtask

  task automatic watch_frames();
    logic [3:0] frames;
    frames = trig_frame;
    forever begin
      @(trig_frame);
      for (int q = 0; q < 4; q++) begin
        if (trig_frame[q] !== 1'b1 || frames[q] === 1'b1) continue;
        if (!frames_watched || dut_path_up === 1'b1 || clock_returned || $realtime - path_down_ps <= FRAME_GRACE_PS) continue;
        frames_while_down++;
        if (frames_while_down <= 5)
          fail($sformatf("frame on group %0d at %0.3f ns, %0.3f ns after the path went down and before the output clock returned",
                         q, $realtime / 1000.0, ($realtime - path_down_ps) / 1000.0));
      end
      frames = trig_frame;
    end
  endtask

  // Every crossing from first to last on every group, with a list of the missing ones near a
  // counter reset at crossing at.
  function automatic void check_framed(int first, int last, int at, string what);
    string text;
    int missing;
    missing = 0;
    text = "";
    for (int n = first; n <= last; n++)
      for (int q = 0; q < 4; q++)
        if (seen[n][q] != 1) begin
          missing++;
          if (missing <= 8) text = {text, $sformatf(" %0d/%0d", n - at, q)};
        end
    if (missing != 0)
      fail($sformatf("%s: %0d crossing-groups not framed once (crossing/group from it:%s)", what, missing, text));
  endfunction

  // Crossings from first on are compared strictly again.
  function automatic void compare_from_crossing(int first);
    for (int k = first; k < loose_all.size(); k++) begin
      loose_all[k] = 0;
      idle_allowed[k] = 0;
    end
  endfunction

  // STOPS
  // Every lane and frame clock is held low for length bits (14 to a crossing) from bit start of a
  // crossing n with n mod 8 = residue, which sets the phase of the 75 MHz fallback clock to the
  // stop. Of the eight such crossings in the next 64 the one with the most nonzero codes in the
  // seven crossings before it is taken, so the frames cut by the stop carry codes.
  task automatic output_stop(int length, int start, int residue);
    int  n, best, score, best_score, falls, back;
    real deadline, return_ps, valid_ps;
    n = link.now_crossing() + 12;
    n += ((residue - n) % 8 + 8) % 8;
    best = n;
    best_score = -1;
    for (int k = n; k < n + 64; k += 8) begin
      score = 0;
      for (int m = k - 7; m < k; m++)
        for (int s = 0; s < 32; s++)
          if (comparable(m) && model_code(m, s) != 0) score++;
      if (score > best_score) begin
        best = k;
        best_score = score;
      end
    end
    n = best;
    wait_crossing(n - 10);
    link.halt_from = 14 * n + start;
    link.halt_to = 14 * n + start + length;
    mark_loose(n - 8, loose_all.size());
    falls = path_falls;
    fallback_edges = 0;
    progress($sformatf("stop of %0.2f crossings from bit %0d of link crossing %0d (mod 8: %0d)", length / 14.0, start, n, n % 8));
    wait_crossing((link.halt_to + 13) / 14 + 20);
    return_ps = link.edge_ps(link.halt_to / 14, 0);

    // recovery
    deadline = $realtime + 300.0e6;
    if (path_falls != falls)
      while (dut_path_up !== 1'b1 && $realtime < deadline) #5000;
    while (dut.hv_ok !== 4'hF && $realtime < deadline) #5000;
    if (dut_path_up !== 1'b1 || dut.hv_ok !== 4'hF) begin
      fail($sformatf("path not back 300 us after a stop of %0.2f crossings", length / 14.0));
      return;
    end
    valid_ps = $realtime;
    back = link.now_crossing() + 24;
    compare_from_crossing(back);
    wait_crossing(back + 100);
    check_framed(back, back + 80, back, $sformatf("after the stop at link crossing %0d", n));
    progress($sformatf("stop at link crossing %0d: path %s, %0.3f us from the return to every group valid, %0d fallback edges judged",
                       n, path_falls != falls ? "went down" : "stayed up", (valid_ps - return_ps) / 1.0e6, fallback_edges));
    if (fallback_check && path_falls != falls && fallback_edges == 0)
      fail($sformatf("no fallback clock edge seen after the stop at link crossing %0d", n));
  endtask

  function automatic int crossing_at(real time_ps);
    int n;
    n = link.now_crossing();
    while (n > 0 && link.edge_ps(n, 0) > time_ps) n--;
    return n;
  endfunction

  // DOMAIN_RESET = 0x01 held for a number of reads within one request, or for a wait between two
  // requests, and sent at a phase of the 200 ns in which the crossing, Ethernet and receive clocks
  // come back to one alignment.
  task automatic xing_reset(int reads, real wait_ps, real phase_ps);
    operation_t operations[$];
    int  n, at, released, back;
    real assert_ps, free_ps, deadline;
    n = link.now_crossing() + 20;
    n += (8 - n % 8) % 8;
    wait_crossing(n - 1);
    #(link.edge_ps(n, 0) + phase_ps - $realtime);
    mark_loose(n - 8, loose_all.size());
    assert_ps = -1.0;
    free_ps = -1.0;
    fork
      begin
        while (dut.rst_xing !== 1'b1) #1000;
        assert_ps = $realtime;
        while (dut.rst_xing !== 1'b0) #1000;
        free_ps = $realtime;
      end
    join_none
    if (wait_ps <= 0.0) begin
      add_check(operations, 1, 16'h0004, 32'h1, 0);
      for (int i = 0; i < reads; i++) add_check(operations, 0, 16'h0005, 0, 0);
      add_check(operations, 1, 16'h0004, 32'h0, 0);
      check_transact(operations, "crossing reset request");
    end else begin
      write_register(16'h0004, 32'h1);
      #(wait_ps);
      write_register(16'h0004, 32'h0);
    end
    deadline = $realtime + 40.0e6;
    while (free_ps < 0.0 && $realtime < deadline) #5000;
    if (free_ps < 0.0) begin
      fail("crossing reset not seen at the domain");
      return;
    end

    // codes back within the specification's 2 us
    at = crossing_at(assert_ps);
    released = crossing_at(free_ps);
    back = released + 81;
    compare_from_crossing(back);
    wait_crossing(back + 60);
    check_framed(back, back + 40, back, $sformatf("after the crossing reset released at link crossing %0d", released));
    progress($sformatf("crossing reset asserted %0.1f ns after the edge of link crossing %0d, held %0.1f crossings",
                       (assert_ps - link.edge_ps(at, 0)) / 1000.0, at, (free_ps - assert_ps) / CROSSING_PS));
  endtask

  // bc_reset high for one crossing, both edges phase_ps after frame clock 0 at the pins. Every
  // crossing since the last check must be framed on every group.
  task automatic bc_pulse(int offset, real phase_ps, ref int framed_until);
    int c;
    c = link.now_crossing() + offset;
    wait_crossing(c - 1);
    #(link.edge_ps(c, 0) + phase_ps - $realtime);
    bc_reset = 1'b1;
    #(link.edge_ps(c + 1, 0) + phase_ps - $realtime);
    bc_reset = 1'b0;
    wait_crossing(c + 30);
    check_framed(framed_until + 1, c + 20, c, $sformatf("bc reset at link crossing %0d, %0.1f ns after the frame edge", c,
                                                         phase_ps / 1000.0));
    framed_until = c + 20;
    progress($sformatf("bc reset at link crossing %0d, %0.1f ns after the frame edge", c, phase_ps / 1000.0));
  endtask

  task automatic run_pin_scenario(string name);
    int  first, framed_until;
    int  lengths[$], starts[$], reads[$];
    real waits[$], phases[$];
    if (load_case("pileup") <= 0) begin
      fail("cannot load case pileup");
      report(name);
      return;
    end

    // The frame-clock PLLs lock in 10 us in place of the assumed 50 us, which only shortens the
    // recovery after each stop.
    if (name != "bc_reset_phases" && name != "reset_xing_holds") begin
      dut.clocks.pll_ul.lock_time_us = 10.0;
      dut.clocks.pll_ur.lock_time_us = 10.0;
      dut.clocks.pll_ll.lock_time_us = 10.0;
    end
    start_link(rows_to_run + (name == "short_stops_sweep" ? 240000 : 40000));
    if (case_settings[1] != 32'hFFFF_FFFF || case_settings[2] != 32'hFFFF_FFFF) fail("the case must have no swap or map switch");
    configure_case(1'b0);
    first = link.continuous_start(link.now_crossing() + 40);
    link.vector_start = first;
    link.repeat_to = link.crossings;
    progress($sformatf("pileup rows repeat from link crossing %0d", first));
    wait_crossing(first + 20);
    if (name != "bc_reset_phases" && name != "reset_xing_holds") begin
      fork
        watch_path();
      join_none
      fork
        watch_lines();
      join_none
      fork
        forever begin
          @(posedge dut.clocks.switch_out90.CLK0);
          pll_clock_ps = $realtime;
        end
      join_none
      fork
        watch_fallback();
      join_none
      fork
        watch_frames();
      join_none
      #1;
    end

    // stop lengths in bits and their first bit
    // A stop of 0.5 crossings from bit 7 leaves frame clock 0 running, one from bit 3 leaves a
    // short high phase, and one that ends in a high phase gives a late frame edge.
    case (name)
      "short_stops": begin
        lengths = '{28, 7, 14, 21, 35, 280, 42};
        starts  = '{0, 7, 0, 7, 3, 0, 10};
      end
      "short_stops_sweep": begin
        for (int k = 1; k <= 20; k++) begin
          lengths.push_back(14 * k);
          starts.push_back(k % 3 == 0 ? 5 : 0);
        end
        lengths = {lengths, 7, 7, 21, 21, 35, 35, 49, 49};
        starts  = {starts, 7, 3, 0, 10, 7, 12, 3, 10};
      end
      "fallback_idle":
        for (int k = 0; k < 8; k++) begin
          lengths.push_back(280);
          starts.push_back(0);
        end
      "reset_xing_holds": begin
        // holds from the shortest the bus can make to about 900 crossings
        reads = '{0, 1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 0, 0, 0, 0};
        waits = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 5.0e6, 10.0e6, 15.0e6, 20.5e6};
      end
      "bc_reset_phases": phases = '{1000.0, 4000.0, 7000.0, 10000.0, 13000.0, 16000.0, 19000.0, 2500.0};
      default: fail("unknown pin scenario");
    endcase

    frames_watched = lengths.size() != 0;
    fallback_check = name == "fallback_idle" || name == "short_stops_sweep";
    foreach (lengths[i]) output_stop(lengths[i], starts[i], (3 * i + 6) % 8);
    foreach (reads[i]) xing_reset(reads[i], waits[i], 1000.0 * ((17 * i + 3) % 200));
    framed_until = first + compare_from - 1;
    foreach (phases[i]) bc_pulse(40 + i, phases[i], framed_until);
    frames_watched = 0;
    fallback_check = 0;

    $display("  %s: %0d frames compared with the model's codes of the crossing their time names, %0d fallback edges judged (%0d with a line not at 0), %0d frames while the path was down",
             name, crossings_checked, fallback_total, fallback_bad, frames_while_down);
    report(name);
  endtask

  initial begin
    wait (pin_start);
    run_pin_scenario(scenario);
    pin_done = 1;
  end

  // REGISTER SCENARIOS
  localparam int PROC_MHZ           = PROC80 ? 80 : 120;
  localparam int SLOTS_PER_CROSSING = PROC80 ? 2 : 3;
  int reset_order [5] = '{1, 2, 3, 4, 0};        // DOMAIN_RESET bits: proc, out, word_l, word_r, xing

  // These run on an idle link without a case, so no code is compared. Each checked operation
  // carries the answer it must get.
  function automatic void add_check(ref operation_t operations[$], input bit write, input logic [15:0] address,
                                    input logic [31:0] data, input logic [7:0] status,
                                    input logic [31:0] value = 0, input logic [31:0] mask = 0);
    operation_t item;
    item.write       = write;
    item.address     = address;
    item.data        = data;
    item.checked     = 1;
    item.want_status = status;
    item.want_value  = value;
    item.want_mask   = mask;
    operations.push_back(item);
  endfunction

  function automatic void check_answers(operation_t operations[$], string where);
    string what, kind;
    foreach (operations[i]) begin
      if (!operations[i].checked) continue;
      kind = operations[i].write ? "write" : "read";
      what = $sformatf("%s: %s %04h", where, kind, operations[i].address);
      if (operations[i].write) what = {what, $sformatf(" = %08h", operations[i].data)};
      if (operations[i].status != operations[i].want_status)
        fail($sformatf("%s answered status %0d, %0d expected", what, operations[i].status, operations[i].want_status));
      else if (!operations[i].write && operations[i].status == 0
               && ((operations[i].result ^ operations[i].want_value) & operations[i].want_mask) != 0)
        fail($sformatf("%s gave %08h, %08h expected under mask %08h", what, operations[i].result,
                       operations[i].want_value, operations[i].want_mask));
    end
  endfunction

  task automatic check_transact(ref operation_t operations[$], input string where);
    transact(operations);
    check_answers(operations, where);
    operations = {};
  endtask

  task automatic start_register_scenario();
    codes_required = 0;
    start_link(60000);
    if ($realtime < ETHERNET_READY_PS) #(ETHERNET_READY_PS - $realtime);
    poll(16'h0002, 32'h1, 32'h1, 400.0e6, "data path up");
    progress("data path up polled");
  endtask

  // RAW REQUESTS
  function automatic bytes_t request_payload(logic [15:0] seq, operation_t operations[$]);
    bytes_t payload;
    put16(payload, seq);
    payload.push_back(8'h01);
    payload.push_back(8'(operations.size()));
    foreach (operations[i]) begin
      payload.push_back({7'd0, operations[i].write});
      payload.push_back(8'h00);
      put16(payload, operations[i].address);
      put32(payload, operations[i].data);
    end
    return payload;
  endfunction

  task automatic wait_answer(logic [15:0] seq, real timeout_ps, output bytes_t answer, output bit found);
    real deadline;
    deadline = $realtime + timeout_ps;
    found = 0;
    while (!found && $realtime < deadline) begin
      for (int i = 0; i < phy.received.size(); i++)
        if (phy.received[i].source_port == REGISTER_PORT && phy.received[i].payload.size() >= 4
            && get16(phy.received[i].payload, 0) == seq) begin
          answer = phy.received[i].payload;
          phy.received.delete(i);
          found = 1;
          break;
        end
      if (!found) #20000;
    end
  endtask

  function automatic bit same_bytes(bytes_t first, bytes_t second);
    if (first.size() != second.size()) return 0;
    foreach (first[i]) if (first[i] != second[i]) return 0;
    return 1;
  endfunction

  // ARP REPLY
  typedef struct {
    logic [47:0] destination;
    logic [47:0] sender_mac;
    logic [31:0] sender_ip;
    logic [31:0] target_ip;
    bit          answered;
  } arp_request_t;

  // Requests for our IP, broadcast or to our MAC, are answered to the sender's own addresses;
  // a request for another IP or to another MAC is not.
  task automatic arp_reply();
    arp_request_t requests[$];
    bytes_t       reply, want;
    int           fcs_before, replies;
    requests.push_back('{48'hFFFF_FFFF_FFFF, phy.host_mac, phy.host_ip, phy.device_ip, 1'b1});
    requests.push_back('{phy.device_mac, 48'h02_00_00_5C_00_07, {8'd192, 8'd168, 8'd1, 8'd7}, phy.device_ip, 1'b1});
    requests.push_back('{48'hFFFF_FFFF_FFFF, phy.host_mac, phy.host_ip, phy.device_ip + 32'd1, 1'b0});
    requests.push_back('{48'h02_00_00_5C_00_09, phy.host_mac, phy.host_ip, phy.device_ip, 1'b0});
    fcs_before = phy.fcs_errors;
    replies = 0;
    foreach (requests[i]) begin
      phy.arp_frames.delete();
      phy.send_arp_request(requests[i].destination, requests[i].sender_mac, requests[i].sender_ip, requests[i].target_ip);
      #20000000;
      if (phy.arp_frames.size() != int'(requests[i].answered)) begin
        fail($sformatf("ARP request %0d for %08h to %012h: %0d replies, %0d expected", i, requests[i].target_ip,
                       requests[i].destination, phy.arp_frames.size(), requests[i].answered));
        continue;
      end
      if (!requests[i].answered) continue;

      // reply header and body
      reply = phy.arp_frames.pop_front();
      want = {};
      put48(want, requests[i].sender_mac);
      put48(want, phy.device_mac);
      put16(want, 16'h0806);
      put16(want, 16'd1);
      put16(want, 16'h0800);
      put16(want, 16'h0604);
      put16(want, 16'd2);
      put48(want, phy.device_mac);
      put32(want, phy.device_ip);
      put48(want, requests[i].sender_mac);
      put32(want, requests[i].sender_ip);
      if (reply.size() != 60) fail($sformatf("ARP reply %0d: %0d bytes before the FCS, 60 expected", i, reply.size()));
      foreach (want[k])
        if (k >= reply.size() || reply[k] != want[k]) begin
          fail($sformatf("ARP reply %0d: byte %0d is %02h, %02h expected", i, k, k < reply.size() ? reply[k] : 8'h00, want[k]));
          break;
        end
      replies++;
    end
    if (phy.fcs_errors != fcs_before) fail($sformatf("%0d frames from the device with a bad FCS", phy.fcs_errors - fcs_before));
    $display("  arp: %0d requests, %0d replies checked", requests.size(), replies);
  endtask

  // MDIO THROUGH PAGE 8
  // A second start while the access runs must be refused, and the PHY model's registers are
  // compared with the testbench's own copy after every access.
  task automatic mdio_transfer(bit write, logic [4:0] address, logic [4:0] register, logic [15:0] value,
                               output logic [15:0] result);
    operation_t  operations[$];
    logic [31:0] command, data;
    logic [7:0]  status;
    real         deadline;
    command = {5'd0, write, address, register, value};
    add_check(operations, 1, 16'h800B, command, 0);
    add_check(operations, 0, 16'h800B, 0, 0, 32'h8000_0000, 32'h8000_0000);
    add_check(operations, 1, 16'h800B, command, 1);
    check_transact(operations, "MDIO start");
    deadline = $realtime + 100.0e6;
    do begin
      #5000000;
      read_register(16'h800B, data, status);
    end while (status == 0 && data[31] && $realtime < deadline);
    if (status != 0 || data[31])
      fail($sformatf("MDIO %s of PHY %0d register %0d: status %0d, word %08h", write ? "write" : "read", address, register,
                     status, data));
    result = data[15:0];
  endtask

  task automatic mdio_access();
    logic [15:0] copy [32];
    logic [15:0] result, want;
    logic [31:0] data;
    logic [7:0]  status;
    bit          writes [8]     = '{0, 0, 1, 0, 1, 0, 0, 1};
    logic [4:0]  addresses [8]  = '{1, 1, 1, 1, 1, 1, 7, 7};
    logic [4:0]  registers [8]  = '{2, 3, 4, 4, 16, 16, 2, 4};
    logic [15:0] values [8]     = '{0, 0, 16'h01E1, 0, 16'hA5C3, 0, 0, 16'h0000};
    int          reads_answered;
    for (int r = 0; r < 32; r++) copy[r] = 16'h5A00 | 16'(r);
    read_register(16'h800B, data, status);
    if (status != 0 || data != 0) fail($sformatf("MDIO word %08h status %0d before the first access, 0 expected", data, status));
    reads_answered = 0;
    for (int i = 0; i < 8; i++) begin
      mdio_transfer(writes[i], addresses[i], registers[i], values[i], result);
      if (writes[i]) begin
        if (addresses[i] == phy.mdio_address) copy[registers[i]] = values[i];
      end else begin
        want = addresses[i] == phy.mdio_address ? copy[registers[i]] : 16'hFFFF;
        if (addresses[i] == phy.mdio_address) reads_answered++;
        if (result != want)
          fail($sformatf("MDIO read of PHY %0d register %0d gave %04h, %04h expected", addresses[i], registers[i], result, want));
      end
      for (int r = 0; r < 32; r++)
        if (phy.mdio_registers[r] != copy[r]) begin
          fail($sformatf("after MDIO access %0d the PHY holds %04h in register %0d, %04h expected", i, phy.mdio_registers[r], r, copy[r]));
          break;
        end
    end
    if (phy.mdio_errors != 0 || phy.mdio_reads != reads_answered || phy.mdio_writes != 2)
      fail($sformatf("PHY saw %0d frame errors, %0d reads, %0d writes; 0, %0d and 2 expected", phy.mdio_errors,
                     phy.mdio_reads, phy.mdio_writes, reads_answered));
    $display("  mdio: 8 accesses, PHY saw %0d reads and %0d writes, %0d frame errors", phy.mdio_reads, phy.mdio_writes,
             phy.mdio_errors);
  endtask

  // PAGES 1 AND 5, AND THE SETTINGS OF PAGES 0, 6, 7 AND 8
  logic [31:0] receive_words [2][4][8];        // two sweeps of the group words
  int          receive_crossing [2];
  logic [31:0] output_words [3];               // SENT_COUNT, IDLE_COUNT, GROUP_ACCEPTED of group 0
  int          output_crossing;

  task automatic read_receive_page(int index);
    operation_t operations[$];
    add_check(operations, 0, 16'h1000, 0, 0, 32'hF, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h1001, 0, 0, 32'h0, 32'hFFFF_FFFF);
    for (int q = 0; q < 4; q++)
      for (int f = 0; f < 8; f++)
        add_check(operations, 0, 16'h1000 + 16'(16 * (q + 1) + f), 0, 0, f == 0 ? 32'hD : f == 7 ? 32'h1 : 32'h0,
                  f == 0 ? 32'hF : f == 7 ? 32'hFFFF_FFFF : 32'h0);
    transact(operations);
    check_answers(operations, "page 1 sweep");
    receive_crossing[index] = link.now_crossing();
    for (int q = 0; q < 4; q++)
      for (int f = 0; f < 8; f++) receive_words[index][q][f] = operations[2 + 8 * q + f].result;
  endtask

  // Every crossing is counted once as sent or idle, and group 0 is accepted on every crossing.
  task automatic read_output_page(bit enabled, bit compare);
    operation_t  operations[$];
    logic [31:0] previous [3];
    int          elapsed, accepted, sent, idle;
    previous = output_words;
    add_check(operations, 0, 16'h5000, 0, 0, 32'(enabled), 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h5001, 0, 0, enabled ? 32'hF : 32'h2, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h5002, 0, 0);
    add_check(operations, 0, 16'h5003, 0, 0);
    add_check(operations, 0, 16'h1014, 0, 0);
    transact(operations);
    check_answers(operations, $sformatf("page 5 with enable %0d", enabled));
    for (int i = 0; i < 3; i++) output_words[i] = operations[2 + i].result;
    elapsed = link.now_crossing() - output_crossing;
    output_crossing = link.now_crossing();
    if (!compare) return;
    sent     = int'(output_words[0] - previous[0]);
    idle     = int'(output_words[1] - previous[1]);
    accepted = int'(output_words[2] - previous[2]);
    $display("  page 5 over %0d crossings with enable %0d: %0d sent, %0d idle, %0d accepted in group 0", elapsed, enabled,
             sent, idle, accepted);
    if (accepted < elapsed - 12 || accepted > elapsed + 12)
      fail($sformatf("group 0 accepted %0d crossings in %0d", accepted, elapsed));
    if (enabled ? idle != 0 || sent < accepted - 6 || sent > accepted + 6 : sent != 0 || idle < accepted - 6 || idle > accepted + 6)
      fail($sformatf("with enable %0d: %0d crossings sent and %0d idle against %0d accepted", enabled, sent, idle, accepted));
  endtask

  task automatic register_pages();
    operation_t  operations[$];
    logic [31:0] data, aligned_before;
    logic [7:0]  status;
    logic [15:0] unmapped [6] = '{16'h1002, 16'h1008, 16'h100F, 16'h1019, 16'h1050, 16'h1FFF};
    bytes_t      payload, answer, kept;
    bit          found;
    logic [15:0] last_seq;
    int          drift;

    // page 1: two sweeps 800 crossings apart on a clean link
    read_receive_page(0);
    #20000000;
    read_receive_page(1);
    for (int q = 0; q < 4; q++) begin
      drift = int'(receive_words[1][q][4] - receive_words[0][q][4]) - (receive_crossing[1] - receive_crossing[0]);
      if (drift < -12 || drift > 12)
        fail($sformatf("group %0d accepted %0d crossings in %0d", q, receive_words[1][q][4] - receive_words[0][q][4],
                       receive_crossing[1] - receive_crossing[0]));
      foreach (receive_words[1][q][f])
        if ((f == 2 || f == 3 || f == 5 || f == 6) && receive_words[1][q][f] != receive_words[0][q][f])
          fail($sformatf("group %0d word %0d moved from %0d to %0d on a clean link", q, f, receive_words[0][q][f],
                         receive_words[1][q][f]));
      if (receive_words[1][q][0][31:20] != receive_words[0][q][0][31:20])
        fail($sformatf("group %0d aligned again on a clean link", q));
    end

    // page 1: read-only words, unmapped words, group enable
    for (int q = 0; q < 4; q++)
      for (int f = 0; f < 8; f++) add_check(operations, 1, 16'h1000 + 16'(16 * (q + 1) + f), 0, 1);
    foreach (unmapped[i]) begin
      add_check(operations, 0, unmapped[i], 0, 1);
      add_check(operations, 1, unmapped[i], 0, 1);
    end
    add_check(operations, 1, 16'h1000, 32'h7, 0);
    add_check(operations, 0, 16'h1000, 0, 0, 32'h7, 32'hFFFF_FFFF);
    add_check(operations, 1, 16'h1000, 32'hF, 0);
    add_check(operations, 0, 16'h1000, 0, 0, 32'hF, 32'hFFFF_FFFF);
    check_transact(operations, "page 1 refusals and enable");

    // page 1: realign group 1, which drops aligned at once and comes back with one more alignment
    aligned_before = receive_words[1][1][0];
    add_check(operations, 1, 16'h1001, 32'h2, 0);
    add_check(operations, 0, 16'h0000, 0, 0, 32'h0053_4350, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h0000, 0, 0, 32'h0053_4350, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h1020, 0, 0, 32'h0, 32'h1);
    check_transact(operations, "realign of group 1");
    poll(16'h1020, 32'h1, 32'h1, 200.0e6, "group 1 aligned again");
    read_register(16'h1020, data, status);
    if (data[31:20] != aligned_before[31:20] + 12'd1)
      fail($sformatf("group 1 completed %0d alignments, %0d before the realign", data[31:20], aligned_before[31:20]));
    poll(16'h0002, 32'h1, 32'h1, 200.0e6, "data path up after the realign");
    progress("page 1 done");

    // page 5: counting with the output enabled, then disabled, then enabled again
    read_output_page(1, 0);
    #20000000;
    read_output_page(1, 1);
    write_register(16'h5000, 32'h0);
    #2000000;
    read_output_page(0, 0);
    #20000000;
    add_check(operations, 0, 16'h5003, 0, 0, output_words[1], 32'hFFFF_FFFF);
    check_transact(operations, "IDLE_COUNT without a SENT_COUNT read");
    read_output_page(0, 1);
    add_check(operations, 1, 16'h5000, 32'h3, 1);
    add_check(operations, 0, 16'h5000, 0, 0, 32'h0, 32'hFFFF_FFFF);
    add_check(operations, 1, 16'h5000, 32'h1, 0);
    for (int i = 1; i < 4; i++) add_check(operations, 1, 16'h5000 + 16'(i), 0, 1);
    add_check(operations, 0, 16'h5004, 0, 1);
    add_check(operations, 1, 16'h5004, 0, 1);
    add_check(operations, 0, 16'h5FFF, 0, 1);
    check_transact(operations, "page 5 refusals");
    #2000000;
    read_output_page(1, 0);
    #20000000;
    read_output_page(1, 1);
    progress("page 5 done");

    // page 0
    add_check(operations, 0, 16'h0001, 0, 0, {8'd1, 8'd0, 8'(PROC_MHZ), 8'(SLOTS_PER_CROSSING)}, 32'hFFFF_FFFF);
    for (int a = 16'h0007; a <= 16'h0011; a++) add_check(operations, 0, 16'(a), 0, 0);
    add_check(operations, 1, 16'h0000, 0, 1);
    add_check(operations, 0, 16'h0013, 0, 1);
    add_check(operations, 1, 16'h0012, 32'h1234_5678, 0);
    add_check(operations, 0, 16'h0012, 0, 0, 32'h1234_5678, 32'hFFFF_FFFF);
    add_check(operations, 1, 16'h0006, 32'h0, 0);
    add_check(operations, 0, 16'h0006, 0, 0, 32'h0, 32'h1);
    transact(operations);
    check_answers(operations, "page 0");
    if (operations[5].result < 39 || operations[5].result > 43 || operations[6].result < 39 || operations[6].result > 43
        || operations[7].result < 19 || operations[7].result > 21)
      fail($sformatf("clock checks: word clocks %0d and %0d, crossing clock %0d", operations[5].result,
                     operations[6].result, operations[7].result));
    operations = {};

    // page 6
    add_check(operations, 0, 16'h6000, 0, 0, 32'd1200, 32'hFFFF_FFFF);
    add_check(operations, 1, 16'h6000, 32'd2041, 1);
    add_check(operations, 1, 16'h6001, 32'd0, 1);
    add_check(operations, 1, 16'h6001, 32'd29, 1);
    add_check(operations, 1, 16'h6001, 32'd18, 0);
    add_check(operations, 0, 16'h6001, 0, 0, 32'd18, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h6002, 0, 0, 32'h24, 32'h67);
    add_check(operations, 0, 16'h6003, 0, 0, 32'h0, 32'hFFFF);
    add_check(operations, 0, 16'h6005, 0, 0, 32'h0, 32'hFFFF_FFFF);
    for (int a = 16'h6002; a <= 16'h6006; a++) add_check(operations, 1, 16'(a), 0, 1);
    add_check(operations, 0, 16'h6007, 0, 1);
    add_check(operations, 1, 16'h6007, 0, 1);
    check_transact(operations, "page 6");

    // page 7 settings and status
    add_check(operations, 1, 16'h7008, 32'd0, 1);
    add_check(operations, 1, 16'h7008, 32'h1_0000, 1);
    add_check(operations, 1, 16'h7008, 32'd100, 0);
    add_check(operations, 0, 16'h7008, 0, 0, 32'd100, 32'hFFFF_FFFF);
    add_check(operations, 1, 16'h7009, 32'd2, 0);
    add_check(operations, 0, 16'h7009, 0, 0, 32'd2, 32'hFFFF_FFFF);
    add_check(operations, 1, 16'h7002, 32'd5, 0);
    add_check(operations, 0, 16'h7002, 0, 0, 32'd5, 32'hFFFF_FFFF);
    add_check(operations, 1, 16'h7001, 32'd1234, 0);
    add_check(operations, 0, 16'h7001, 0, 0, 32'd1234, 32'hFFFF_FFFF);
    add_check(operations, 1, 16'h7000, 32'h2123, 0);
    add_check(operations, 0, 16'h7000, 0, 0, 32'h2123, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h7011, 0, 0, 32'h0, 32'h3);
    add_check(operations, 0, 16'h7019, 0, 0, 32'h0, 32'h1);
    for (int a = 16'h701A; a <= 16'h701C; a++) add_check(operations, 0, 16'(a), 0, 0);
    for (int a = 16'h7040; a <= 16'h7043; a++) begin
      add_check(operations, 0, 16'(a), 0, 0, 32'h0, a == 16'h7043 ? 32'h0 : 32'hFFFF_FFFF);
      add_check(operations, 1, 16'(a), 0, 1);
    end
    for (int a = 16'h7048; a <= 16'h704B; a++) add_check(operations, 0, 16'(a), 0, 0);
    add_check(operations, 0, 16'h7047, 0, 1);
    add_check(operations, 1, 16'h7008, 32'd1, 0);
    add_check(operations, 1, 16'h7009, 32'd0, 0);
    add_check(operations, 1, 16'h7002, 32'd0, 0);
    add_check(operations, 1, 16'h7001, 32'd0, 0);
    add_check(operations, 1, 16'h7000, 32'd0, 0);
    check_transact(operations, "page 7");

    // page 8 settings written with their reset values, and the counter clear
    add_check(operations, 1, 16'h8001, 32'h0200, 0);
    add_check(operations, 1, 16'h8002, 32'h005C_0001, 0);
    add_check(operations, 1, 16'h8003, 32'hC0A8_0132, 0);
    add_check(operations, 1, 16'h8004, 32'hC0A8_0101, 0);
    add_check(operations, 1, 16'h8005, 32'd23553, 0);
    add_check(operations, 1, 16'h8008, 32'd2500, 0);
    add_check(operations, 1, 16'h8009, 32'd63, 1);
    add_check(operations, 1, 16'h8009, 32'd1473, 1);
    add_check(operations, 1, 16'h8009, 32'd1472, 0);
    add_check(operations, 1, 16'h800C, 32'h1, 0);
    add_check(operations, 0, 16'h800C, 0, 0, 32'h1, 32'h1);
    add_check(operations, 1, 16'h800C, 32'h0, 0);
    add_check(operations, 0, 16'h8000, 0, 0, 32'h4554_0001, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h8001, 0, 0, 32'h0200, 32'hFFFF);
    add_check(operations, 0, 16'h8002, 0, 0, 32'h005C_0001, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h8003, 0, 0, 32'hC0A8_0132, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h8004, 0, 0, 32'hC0A8_0101, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h8005, 0, 0, 32'd23553, 32'hFFFF);
    add_check(operations, 0, 16'h8008, 0, 0, 32'd2500, 32'hFF_FFFF);
    add_check(operations, 0, 16'h8009, 0, 0, 32'd1472, 32'hFFFF);
    add_check(operations, 1, 16'h8000, 0, 1);
    add_check(operations, 1, 16'h8010, 0, 1);
    add_check(operations, 0, 16'h801A, 0, 1);
    add_check(operations, 1, 16'h80FF, 0, 1);
    add_check(operations, 1, 16'h801F, 32'h1, 0);
    add_check(operations, 0, 16'h8010, 0, 0, 32'h0, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h8014, 0, 0, 32'h0, 32'hFFFF_FFFF);
    check_transact(operations, "page 8");

    // register protocol: bad op code, a repeated request and an older sequence number
    add_read(operations, 16'h0012);
    payload = request_payload(request_seq, operations);
    payload[4] = 8'h02;
    phy.send_udp(REGISTER_PORT, REGISTER_PORT, payload);
    wait_answer(request_seq, 100.0e6, answer, found);
    if (!found || answer.size() != 12 || answer[5] != 8'h03)
      fail($sformatf("op code 2: %0d answered, %0d bytes, status %02h; status 3 expected", found, answer.size(),
                     answer.size() > 5 ? answer[5] : 8'hFF));
    request_seq++;
    operations = {};
    add_write(operations, 16'h0012, 32'h5C5C_0002);
    payload = request_payload(request_seq, operations);
    operations = {};
    phy.send_udp(REGISTER_PORT, REGISTER_PORT, payload);
    wait_answer(request_seq, 100.0e6, kept, found);
    phy.send_udp(REGISTER_PORT, REGISTER_PORT, payload);
    wait_answer(request_seq, 100.0e6, answer, found);
    if (!found || !same_bytes(answer, kept)) fail("repeated request not answered with the kept response");
    last_seq = request_seq;
    payload = {};
    put16(payload, request_seq - 16'd1);
    put16(payload, 16'h0100);
    phy.send_udp(REGISTER_PORT, REGISTER_PORT, payload);
    wait_answer(request_seq - 16'd1, 100.0e6, answer, found);
    if (!found || answer.size() != 8 || answer[2] != 8'h81 || answer[3] != 8'h00 || get16(answer, 4) != last_seq
        || answer[6] != 0 || answer[7] != 0)
      fail($sformatf("older sequence number: %0d answered, %0d bytes, flags %02h, last %04h; stale answer with %04h expected",
                     found, answer.size(), answer.size() > 2 ? answer[2] : 8'hFF, answer.size() > 5 ? get16(answer, 4) : 16'hFFFF,
                     last_seq));
    request_seq++;
    add_check(operations, 0, 16'h0012, 0, 0, 32'h5C5C_0002, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h8015, 0, 0, 32'd1, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h8016, 0, 0, 32'd1, 32'hFFFF_FFFF);
    check_transact(operations, "after the protocol cases");
  endtask

  // REGISTER ACCESS DURING EACH DOMAIN RESET
  // Each probe names the domains whose reset refuses it and, when answered, its required value.
  typedef struct {
    logic [15:0] address;
    logic [5:0]  refusing;                       // DOMAIN_IN_RESET bits {rx, word_r, word_l, out, proc, xing}
    logic [31:0] value;
    logic [31:0] mask;
  } probe_t;

  probe_t probes [$];

  function automatic void add_probe(logic [15:0] address, logic [5:0] refusing, logic [31:0] value = 0,
                                    logic [31:0] mask = 0);
    probe_t item;
    item.address  = address;
    item.refusing = refusing;
    item.value    = value;
    item.mask     = mask;
    probes.push_back(item);
  endfunction

  // Every probe between two reads of DOMAIN_IN_RESET. A probe request in which the two disagree
  // is repeated, up to four times.
  task automatic probe_pages(string where, output int in_reset);
    operation_t operations[$];
    logic [5:0] domains;
    in_reset = -1;
    for (int attempt = 0; attempt < 4 && in_reset < 0; attempt++) begin
      operations = {};
      add_read(operations, 16'h0005);
      foreach (probes[i]) add_read(operations, probes[i].address);
      add_read(operations, 16'h0005);
      transact(operations);
      if (operations[0].status != 0 || operations[$].status != 0 || operations[0].result != operations[$].result) begin
        #2000000;
        continue;
      end
      domains = operations[0].result[5:0];
      in_reset = int'(domains);
      foreach (probes[i]) begin
        operations[1 + i].checked     = 1;
        operations[1 + i].want_status = (domains & probes[i].refusing) != 0 ? 8'd1 : 8'd0;
        operations[1 + i].want_value  = probes[i].value;
        operations[1 + i].want_mask   = probes[i].mask;
        if (probes[i].address == 16'h6002) begin
          operations[1 + i].want_value = {25'd0, domains[1], 6'd0};
          operations[1 + i].want_mask  = 32'h40;
        end
      end
      check_answers(operations, $sformatf("%s, domains in reset %02h", where, domains));
    end
    if (in_reset < 0) fail($sformatf("%s: the domain resets changed during every probe request", where));
  endtask

  task automatic reset_refusal();
    operation_t  operations[$];
    string       name;
    int          bit_index, in_reset, released;
    logic [15:0] first_address;
    logic [31:0] first_value, first_mask, data;
    logic [7:0]  status;
    bytes_t      payload_hold, payload_late, answer;
    bit          found;
    logic [31:0] scratch, replays;
    int          frames, bytes_on_wire;
    string       answered;

    add_probe(16'h0000, 6'h00, 32'h0053_4350, 32'hFFFF_FFFF);
    add_probe(16'h1000, 6'h00, 32'hF, 32'hFFFF_FFFF);
    add_probe(16'h1010, 6'h08);
    add_probe(16'h1023, 6'h08);
    add_probe(16'h1030, 6'h10);
    add_probe(16'h1042, 6'h10);
    add_probe(16'h1014, 6'h02);
    add_probe(16'h1047, 6'h02);
    add_probe(16'h2000, 6'h02, 32'h0, 32'hFFFF);
    add_probe(16'h2105, 6'h02, 32'd5, 32'hFFFF_FFFF);
    add_probe(16'h2127, 6'h02, 32'd7, 32'hFFFF_FFFF);
    add_probe(16'h4000, 6'h02, 32'd400, 32'hFFFF_FFFF);
    add_probe(16'h4001, 6'h02, 32'hFFFF_FFD8, 32'hFFFF_FFFF);
    add_probe(16'h4005, 6'h02, 32'd2, 32'hFFFF_FFFF);
    add_probe(16'h4006, 6'h02);
    add_probe(16'h5000, 6'h04, 32'h1, 32'hFFFF_FFFF);
    add_probe(16'h5002, 6'h04);
    add_probe(16'h6000, 6'h02, 32'd1200, 32'hFFFF_FFFF);
    add_probe(16'h6001, 6'h00, 32'd18, 32'hFFFF_FFFF);
    add_probe(16'h6002, 6'h00);
    add_probe(16'h7000, 6'h00, 32'h0, 32'hFFFF_FFFF);
    add_probe(16'h7011, 6'h02, 32'h0, 32'h3);
    add_probe(16'h7019, 6'h02);
    add_probe(16'h7048, 6'h02);
    add_probe(16'h8000, 6'h00, 32'h4554_0001, 32'hFFFF_FFFF);

    probe_pages("before any reset", in_reset);
    if (in_reset != 0) fail($sformatf("domains %02h in reset before the first reset", in_reset));

    foreach (reset_order[d]) begin
      bit_index = reset_order[d];
      name = bit_index == 0 ? "xing" : bit_index == 1 ? "proc" : bit_index == 2 ? "out" : bit_index == 3 ? "word_l" : "word_r";
      first_address = bit_index == 0 ? 16'h6002 : bit_index == 1 ? 16'h4000 : bit_index == 2 ? 16'h5000
                    : bit_index == 3 ? 16'h1010 : 16'h1030;
      first_value = bit_index == 1 ? 32'd400 : bit_index == 2 ? 32'd1 : 32'd0;
      first_mask  = bit_index == 1 || bit_index == 2 ? 32'hFFFF_FFFF : 32'd0;

      // held in reset, with a realign command to the side held
      add_check(operations, 1, 16'h0004, 32'(1 << bit_index), 0);
      for (int i = 0; i < 3; i++) add_read(operations, 16'h0005);
      if (bit_index == 3) begin
        add_check(operations, 1, 16'h1001, 32'h1, 1);
        add_check(operations, 1, 16'h1001, 32'h3, 1);
      end
      if (bit_index == 4) add_check(operations, 1, 16'h1001, 32'h4, 1);
      check_transact(operations, $sformatf("%s reset", name));
      probe_pages($sformatf("%s held in reset", name), in_reset);
      if (in_reset >= 0 && !in_reset[bit_index]) fail($sformatf("%s reset not shown in DOMAIN_IN_RESET (%02h)", name, in_reset));
      if (bit_index == 0) begin
        read_register(16'h6002, data, status);
        if (status != 0 || data[2:0] == 3'd4) fail($sformatf("readout STATUS %08h (status %0d) in the crossing-clock reset", data, status));
      end

      // released, with the first access right behind
      add_check(operations, 1, 16'h0004, 32'h0, 0);
      add_read(operations, first_address);
      transact(operations);
      released = link.now_crossing();
      if (operations[0].status != 0) fail($sformatf("%s release: status %0d", name, operations[0].status));
      if (operations[1].status == 0 && ((operations[1].result ^ first_value) & first_mask) != 0)
        fail($sformatf("first access after the %s reset: %04h gave %08h, %08h expected", name, first_address,
                       operations[1].result, first_value));
      else if (operations[1].status != 0 && operations[1].status != 1)
        fail($sformatf("first access after the %s reset: status %0d", name, operations[1].status));
      answered = operations[1].status == 0 ? "ok" : "err";
      $display("  %s reset: first access after it, %04h, answered %s", name, first_address, answered);
      operations = {};

      // back in service
      poll(16'h0002, 32'h1, 32'h1, 300.0e6, $sformatf("data path up after the %s reset", name));
      if (bit_index == 0) poll(16'h6002, 32'h7, 32'h4, 50.0e6, "readout open after the crossing-clock reset");
      #5000000;
      probe_pages($sformatf("after the %s reset", name), in_reset);
      if (in_reset != 0) fail($sformatf("domains %02h in reset after the %s reset ended", in_reset, name));
      if (bit_index == 1 || bit_index == 2) begin
        read_register(bit_index == 1 ? 16'h1014 : 16'h5002, data, status);
        if (status != 0 || data > 32'(link.now_crossing() - released + 20))
          fail($sformatf("%s counter %08h (status %0d) after the %s reset, %0d crossings ago", bit_index == 1 ? "GROUP_ACCEPTED" : "SENT_COUNT",
                         data, status, name, link.now_crossing() - released));
      end
      progress($sformatf("%s reset done", name));
    end

    // One request starts the receive reset, which ends by itself within the request's 100 reads
    // (about 13 us), while a second request arrives. That one must never be seen, so its repeat
    // with the same number is executed as new, not answered from the kept response.
    add_read(operations, 16'h0012);
    add_read(operations, 16'h8015);
    transact(operations);
    scratch = operations[0].result;
    replays = operations[1].result;
    operations = {};
    add_write(operations, 16'h0004, 32'h20);
    for (int i = 0; i < 100; i++) add_read(operations, 16'h0005);
    add_write(operations, 16'h0004, 32'h0);
    payload_hold = request_payload(request_seq, operations);
    operations = {};
    add_write(operations, 16'h0012, ~scratch);
    payload_late = request_payload(request_seq + 16'd1, operations);
    frames = phy.frames_sent;
    phy.send_udp(REGISTER_PORT, REGISTER_PORT, payload_hold);
    while (phy.frames_sent == frames) #8000;
    bytes_on_wire = 8 + 14 + 28 + payload_hold.size() + 4;
    #(8000 * bytes_on_wire + 2000000);
    phy.send_udp(REGISTER_PORT, REGISTER_PORT, payload_late);
    progress("request sent into the receive reset");
    wait_answer(request_seq, 100.0e6, answer, found);
    if (!found) fail("request holding the receive reset got no answer");
    else begin
      for (int i = 0; i < 102; i++)
        if (answer[4 + 8 * i + 1] != 0) begin
          fail($sformatf("receive reset request: operation %0d answered %0d", i, answer[4 + 8 * i + 1]));
          break;
        end
      data = get32(answer, 8 + 8 * 2);
      if (data[5] != 1'b1) fail("receive reset not shown in DOMAIN_IN_RESET during its request");
      data = get32(answer, 8 + 8 * 100);
      if (data[5] != 1'b0) fail("receive reset still shown in DOMAIN_IN_RESET at the end of its request");
    end
    wait_answer(request_seq + 16'd1, 30.0e6, answer, found);
    if (found) fail("request that arrived during the receive reset was answered");
    phy.send_udp(REGISTER_PORT, REGISTER_PORT, payload_late);
    wait_answer(request_seq + 16'd1, 100.0e6, answer, found);
    if (!found || answer[5] != 0) fail("repeat of the request sent into the receive reset not answered ok");
    request_seq += 16'd2;
    add_check(operations, 0, 16'h0012, 0, 0, ~scratch, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h8015, 0, 0, replays, 32'hFFFF_FFFF);
    add_check(operations, 0, 16'h0005, 0, 0, 32'h0, 32'h3F);
    check_transact(operations, "after the receive reset");
  endtask

  // RECEIVE RESET ENDING BY ITSELF
  // The first request is queued on the fall of dut.rst_rx, so that its preamble is on the pins at
  // the first receive clock edge after the reset. The second write is judged from the pins alone.
  localparam real RX_RESET_LIMIT_PS = 10.0e6;

  task automatic rx_reset_release();
    operation_t  operations[$];
    real         rise_ps, fall_ps, start_ps;
    bytes_t      payload, answer;
    bit          found;
    logic [15:0] seq;
    logic [31:0] scratch;
    logic [7:0]  status;
    int          frames;

    read_register(16'h0012, scratch, status);

    // reset from one write, with the first request sent when it ends
    seq = request_seq + 16'd1;
    add_read(operations, 16'h0005);
    add_read(operations, 16'h0004);
    add_write(operations, 16'h0012, ~scratch);
    payload = request_payload(seq, operations);
    operations = {};
    rise_ps  = -1.0;
    fall_ps  = -1.0;
    start_ps = -1.0;
    fork
      begin
        @(posedge dut.rst_rx);
        rise_ps = $realtime;
        @(negedge dut.rst_rx);
        fall_ps = $realtime;
        frames = phy.frames_sent;
        phy.send_udp(REGISTER_PORT, REGISTER_PORT, payload);
        while (phy.frames_sent == frames) #500;
        start_ps = $realtime;
      end
    join_none
    add_check(operations, 1, 16'h0004, 32'h20, 0);
    check_transact(operations, "receive reset written alone");
    request_seq++;
    if (rise_ps < 0.0) begin
      fail("a write of DOMAIN_RESET = 0x20 did not reset the receive side");
      return;
    end
    while (fall_ps < 0.0 && $realtime < rise_ps + RX_RESET_LIMIT_PS) #500;
    if (fall_ps < 0.0) begin
      fail($sformatf("receive reset still applied %0.1f us after a write of DOMAIN_RESET = 0x20",
                     ($realtime - rise_ps) / 1.0e6));
      return;
    end
    progress($sformatf("receive reset held %0.3f us", (fall_ps - rise_ps) / 1.0e6));

    // request from the first receive cycle after it
    while (start_ps < 0.0) #500;
    if (start_ps - fall_ps > 8000.0)
      fail($sformatf("first request started %0.1f ns after the receive reset, not in its first cycle",
                     (start_ps - fall_ps) / 1000.0));
    wait_answer(seq, fall_ps + RX_RESET_LIMIT_PS - $realtime, answer, found);
    if (!found) fail("request in the first receive cycle after the receive reset got no answer within 10 us");
    else if (answer.size() < 28 || answer[5] != 0 || answer[13] != 0 || answer[21] != 0)
      fail("request in the first receive cycle after the receive reset was not answered ok");
    else begin
      progress($sformatf("first request answered %0.3f us after the receive reset", ($realtime - fall_ps) / 1.0e6));
      if (get32(answer, 8) & 32'h3F) fail($sformatf("DOMAIN_IN_RESET %08h after the receive reset", get32(answer, 8)));
      if (get32(answer, 16) & 32'h1F) fail($sformatf("DOMAIN_RESET %08h after the receive reset", get32(answer, 16)));
    end
    add_check(operations, 0, 16'h0012, 0, 0, ~scratch, 32'hFFFF_FFFF);
    check_transact(operations, "after the receive reset");

    // second write, then a request 10 us after its answer
    add_check(operations, 1, 16'h0004, 32'h20, 0);
    check_transact(operations, "second receive reset written alone");
    #(RX_RESET_LIMIT_PS);
    seq = request_seq;
    add_read(operations, 16'h0005);
    phy.send_udp(REGISTER_PORT, REGISTER_PORT, request_payload(seq, operations));
    request_seq++;
    operations = {};
    wait_answer(seq, 100.0e6, answer, found);
    if (!found) fail("request sent 10 us after the answer to a write of DOMAIN_RESET = 0x20 got no answer");
    else progress("request after the second receive reset answered");
  endtask

  task automatic run_register_scenario(string name);
    start_register_scenario();
    case (name)
      "arp_reply":      arp_reply();
      "mdio_access":    mdio_access();
      "register_pages": register_pages();
      "rx_reset_release": rx_reset_release();
      default:          reset_refusal();
    endcase
    report(name);
  endtask

  // The register scenarios run from an initial block of their own. Their code then forms a
  // coroutine apart from the other scenarios, which keeps the C++ compile of each one shorter.
  bit register_start = 0;
  bit register_done  = 0;

  initial begin
    wait (register_start);
    run_register_scenario(scenario);
    register_done = 1;
  end

  task automatic not_built(string name, string what);
    fail($sformatf("cannot run: %s", what));
    report(name);
  endtask

  initial begin
    int value;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("rows=%d", rows_to_run));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("xnum_delay=%d", xnum_delay));
    void'($value$plusargs("swap_lead=%d", swap_lead));
    if ($value$plusargs("latency_ps=%d", value)) latency_ps = value;
    if ($value$plusargs("DCSC_DELAY_PS=%d", value)) latency_ps += value;
    if ($value$plusargs("tolerance_ps=%d", value)) tolerance_ps = value;
    void'($value$plusargs("accept_xnum_offset=%d", accept_xnum_offset));
    transparent = $test$plusargs("transparent");
    void'($urandom(seed));
    setup_link();
    for (int s = 0; s < 32; s++) source_lane[s] = s;

    // Each scenario only picks its case and disturbance, so that run_case is called once: Verilator
    // inlines a task at every call, and nineteen calls made one coroutine too large to compile.
    scenario_case        = "";
    scenario_disturbance = "";
    scenario_row         = 100;
    case (scenario)
      "smoke":                   scenario_case = "pileup";
      "skew_drift":              scenario_case = "gain_transitions";
      "mixed_gain":              scenario_case = "gain_transitions";
      "negative_energy":         scenario_case = "negative_energy";
      "pileup":                  scenario_case = "pileup";
      "saturation":              scenario_case = "saturation";
      "window_edges":            scenario_case = "window_edges";
      "window_edges_programmed": scenario_case = "window_edges_programmed";
      "window_edges_low_threshold": scenario_case = "window_edges_low_threshold";
      "crc_error":               scenario_case = "crc_error";
      "lane_stuck":              scenario_case = "stuck_lane";
      "group_stop":              scenario_case = "stopped_group";
      "stale_handover":          scenario_case = "stale_entries";
      "coef_swap":               scenario_case = "bank_swap";
      "map_switch":              scenario_case = "map_switch";
      "side_stop":               begin scenario_case = "pileup"; scenario_disturbance = "side_stop"; scenario_row = 60; end
      "relock":                  begin scenario_case = "pileup"; scenario_disturbance = "relock"; scenario_row = 20; end
      "reset_xing", "reset_proc", "reset_out", "reset_word", "reset_rx":
                                 begin scenario_case = "pileup"; scenario_disturbance = scenario; scenario_row = 60; end
      "trigger_continuous":      scenario_case = "pileup";
      "output_clock_lag":        begin scenario_case = "pileup"; output_lag_ps = 2000; end
      default: ;
    endcase

`ifndef TB_PROC120
    // Frame clock 0 reaches PLL_LL through general routing, by default 4.536 ns after PLL_UL as in
    // the probe's route at speed 7 (make clock-probe; 3.96 to 4.09 ns at speed 8), and the 80 MHz
    // structure leads PLL_LL by 17 eighths of a VCO period for it. The pins follow clk_out by what
    // is left.
    void'($value$plusargs("pll_ll_delay_ps=%f", pll_ll_delay_ps));
    #1;
    dut.clocks.pll_ll.input_delay_ps = pll_ll_delay_ps;
    latency_ps += pll_ll_delay_ps - PLL_LL_LEAD_PS;
    progress($sformatf("frame clock 0 delayed by %0.0f ps into PLL_LL, which leads by %0.1f ps",
                       pll_ll_delay_ps, PLL_LL_LEAD_PS));
`endif

    // The output clocks lag clk_xing by the assumed DCSC and insertion delay, which the crossing
    // phase must not turn into an early crossing start. The pins follow clk_out by the same lag.
    if (output_lag_ps != 0) begin
      #1;
      dut.clocks.switch_out.delay_ps   = output_lag_ps;
      dut.clocks.switch_out90.delay_ps = output_lag_ps;
      latency_ps += output_lag_ps;
      progress($sformatf("clk_out and clk_out90 delayed by %0d ps", output_lag_ps));
    end

    if (transparent && scenario == "smoke") run_transparent(scenario);
    else if (scenario_case != "")          run_case(scenario, scenario_case, scenario_disturbance, scenario_row);
    else
      case (scenario)
        "clkdivf_phases":          run_clkdivf_phases(scenario);
        "accept_clock_loss":       run_accept_clock_loss(scenario);
        "replaced_sample_readout": run_replaced_sample_readout(scenario);
        "accept_rate":             run_accept_rate(scenario);
        "bc_reset_accepts":        run_bc_reset_accepts(scenario);
        "proc_reset_windows":      run_proc_reset_windows(scenario);
        "clock_outage_1ms", "group3_readout", "histogram_readout", "recovery_time", "reset_accepts_proc",
        "reset_accepts_xing", "reset_accepts_out", "reset_accepts_word", "reset_accepts_rx", "reset_accepts_relock",
        "reopen_accepts":          run_review_finding(scenario);
        "sequence_jump", "check_lane_stuck":
                                   run_group_recovery(scenario);
        "unaligned_group_left", "unaligned_group_right", "unaligned_group_power_up":
                                   run_unaligned_group(scenario);
        "arp_reply", "mdio_access", "register_pages", "reset_refusal", "rx_reset_release":
                                   begin register_start = 1; wait (register_done); end
        "short_stops", "short_stops_sweep", "fallback_idle", "reset_xing_holds", "bc_reset_phases":
                                   begin pin_start = 1; wait (pin_done); end
        default:                   not_built(scenario, "unknown scenario");
      endcase

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
