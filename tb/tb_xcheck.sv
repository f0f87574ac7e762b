`timescale 1ps/1ps

// Four-state check that no output pin is unknown once the reset of its clock domain has ended.
module tb_xcheck;

  logic [31:0] link_data  = '0;
  logic [3:0]  link_check = '0;
  logic [3:0]  link_frame = '0;
  wire  [79:0] trig_data;
  wire  [3:0]  trig_frame;
  wire  [3:0]  trig_clk;
  logic        osc_25m = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;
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

  scp_top dut (.*);

  // CLOCKS
  always #20000 osc_25m = ~osc_25m;
  always #4000 rgmii_rxc = ~rgmii_rxc;

  // LINK
  // Every group sends idle samples (gain 0, ADC 256) with its crossing sequence and CRC, so that
  // the groups align and the path arms. With +lanes_low only the frame clocks run, which is
  // enough to lock and reset.
  localparam logic [13:0] IDLE_WORD = 14'h0100;

  bit link_active;

  function automatic logic [7:0] link_crc(input logic [5:0] seq);
    logic [7:0]   crc;
    logic [117:0] message;
    crc = 8'hFF;
    message = {{8{IDLE_WORD}}, seq};
    for (int i = 117; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // Bit edges are placed from the start of each crossing, so the 1,785.7 ps bit time does not
  // accumulate rounding.
  initial begin
    logic [13:0] check_word;
    longint      edge_ps;
    link_active = !$test$plusargs("lanes_low");
    if (!link_active) $display("link: frame clocks only, lanes low");
    for (longint n = 0; ; n++) begin
      check_word = {n[5:0], link_crc(n[5:0])};
      for (int b = 0; b < 14; b++) begin
        edge_ps = n * 25000 + (b * 25000) / 14;
        #(edge_ps - $time);
        link_frame = b < 7 ? 4'hF : 4'h0;
        link_data  = link_active ? {32{IDLE_WORD[13 - b]}} : '0;
        link_check = link_active ? {4{check_word[13 - b]}} : '0;
      end
    end
  end

  // DOMAIN RESETS
  // The synchronized reset of each domain, by its instance name in the flat netlist.
  localparam int DOMAINS = 7;
  localparam int ETH = 0, OUT = 1;

  wire [DOMAINS-1:0] domain_reset = {dut.\reset_word_r.rst_out , dut.\reset_word_l.rst_out , dut.\eth.rx_reset_sync.rst_out ,
                                     dut.\reset_proc.rst_out , dut.\reset_xing.rst_out , dut.\reset_out.rst_out ,
                                     dut.\reset_eth.rst_out };
  string domain_name [DOMAINS] = '{"clk_eth", "clk_out", "clk_xing", "clk_proc", "rgmii_rxc", "clk_word_l", "clk_word_r"};
  realtime released [DOMAINS];

  initial foreach (released[d]) released[d] = -1.0;

  always @(domain_reset)
    foreach (released[d])
      if (domain_reset[d] === 1'b0 && released[d] < 0) begin
        released[d] = $realtime;
        $display("%0.3f us: reset of %s ended", $realtime / 1.0e6, domain_name[d]);
      end

  // OUTPUT PINS
  // Each pin is checked from SETTLE_NS after the reset of the domain that drives it, which
  // covers the output register and the first edges of a forwarded clock.
  localparam int PINS = 10;

  wire [PINS-1:0] pin_unknown = {$isunknown(busy), $isunknown(phy_reset_n), $isunknown(mdc), $isunknown(mdio),
                                 $isunknown(rgmii_tx_ctl), $isunknown(rgmii_txc), $isunknown(rgmii_txd),
                                 $isunknown(trig_frame), $isunknown(trig_clk), $isunknown(trig_data)};
  string   pin_name [PINS] = '{"trig_data", "trig_clk", "trig_frame", "rgmii_txd", "rgmii_txc", "rgmii_tx_ctl",
                               "mdio", "mdc", "phy_reset_n", "busy"};
  int      pin_domain [PINS] = '{OUT, OUT, OUT, ETH, ETH, ETH, ETH, ETH, ETH, ETH};
  int      unknown_samples [PINS];
  realtime first_unknown [PINS];

  real settle_ns = 100.0;
  real check_us = 30.0;
  real limit_us = 400.0;

  function automatic bit checked(input int pin);
    return released[pin_domain[pin]] >= 0 && $realtime >= released[pin_domain[pin]] + settle_ns * 1.0e3;
  endfunction

  // Every pin is sampled each nanosecond.
  always #1000
    for (int pin = 0; pin < PINS; pin++)
      if (checked(pin) && pin_unknown[pin]) begin
        if (unknown_samples[pin] == 0) first_unknown[pin] = $realtime;
        unknown_samples[pin]++;
      end

  // PATH
  // The path is armed once an output frame has left. Busy falls when the readout opens and rises
  // while it is closed.
  realtime busy_fall = -1.0;
  realtime frame_first = -1.0;
  int      frames_out;
  int      busy_rises;
  int      busy_falls;

  always @(negedge busy)
    if (busy === 1'b0) begin
      if (busy_fall < 0) $display("%0.3f us: busy released", $realtime / 1.0e6);
      busy_fall = $realtime;
      busy_falls++;
    end

  always @(posedge busy)
    if (busy === 1'b1 && busy_fall >= 0) begin
      $display("%0.3f us: busy asserted", $realtime / 1.0e6);
      busy_rises++;
    end

  always @(posedge trig_frame[0])
    if (trig_frame[0] === 1'b1) begin
      if (frame_first < 0) begin
        frame_first = $realtime;
        $display("%0.3f us: first output frame", $realtime / 1.0e6);
      end
      frames_out++;
    end

  function automatic bit path_armed();
    return frame_first >= 0;
  endfunction

  // RGMII RECEIVE, HOST TO DEVICE
  // Each nibble is set 2 ns ahead of its RXC edge, as a PHY with its receive delay on gives it.
  localparam logic [47:0] DEVICE_MAC    = 48'h02_00_00_5C_00_01;
  localparam logic [47:0] HOST_MAC      = 48'h02_00_00_5C_00_02;
  localparam logic [31:0] DEVICE_IP     = 32'hC0A8_0132;
  localparam logic [31:0] HOST_IP       = 32'hC0A8_0101;
  localparam logic [15:0] REGISTER_PORT = 16'd23552;
  localparam logic [15:0] EVENT_PORT    = 16'd23553;
  localparam int          OPERATIONS    = 16;

  logic [7:0]  frame [0:255];
  int          frame_length;
  logic [15:0] request_seq = 16'd1;
  int          operation_count;
  bit          operation_write [OPERATIONS];
  logic [15:0] operation_address [OPERATIONS];
  logic [31:0] operation_data [OPERATIONS];
  logic [31:0] operation_result [OPERATIONS];
  int          failures;

  task automatic put_byte(input logic [7:0] value);
    frame[frame_length] = value;
    frame_length++;
  endtask

  task automatic put_word(input logic [31:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) put_byte(value[8 * i +: 8]);
  endtask

  task automatic add_operation(input bit write, input logic [15:0] address, input logic [31:0] data = 0);
    operation_write[operation_count]   = write;
    operation_address[operation_count] = address;
    operation_data[operation_count]    = data;
    operation_count++;
  endtask

  function automatic logic [31:0] frame_crc(input int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ {24'd0, frame[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic send_request();
    logic [31:0] sum, crc;
    int          total;
    frame_length = 0;
    total = 28 + 4 + 8 * operation_count;

    // Ethernet, IPv4 and UDP headers
    put_word(DEVICE_MAC[47:16], 4);
    put_word(DEVICE_MAC[15:0], 2);
    put_word(HOST_MAC[47:16], 4);
    put_word(HOST_MAC[15:0], 2);
    put_word(16'h0800, 2);
    put_word(32'h4500_0000 | total, 4);
    put_word({request_seq, 16'h4000}, 4);
    put_word(32'h4011_0000, 4);
    put_word(HOST_IP, 4);
    put_word(DEVICE_IP, 4);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum = sum + {frame[i], frame[i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];
    put_word({REGISTER_PORT, REGISTER_PORT}, 4);
    put_word({16'(total - 20), 16'h0000}, 4);

    // register protocol
    put_word({request_seq, 8'h01, 8'(operation_count)}, 4);
    for (int i = 0; i < operation_count; i++) begin
      put_word({7'd0, operation_write[i], 8'h00, operation_address[i]}, 4);
      put_word(operation_data[i], 4);
    end
    while (frame_length < 60) put_byte(8'h00);
    crc = frame_crc(frame_length);
    for (int i = 0; i < 4; i++) put_byte(crc[8 * i +: 8]);

    // preamble, frame and gap on the pins
    @(negedge rgmii_rxc);
    for (int i = -8; i < frame_length; i++) begin
      logic [7:0] value;
      value = i < -1 ? 8'h55 : i == -1 ? 8'hD5 : frame[i];
      #2000 rgmii_rxd = value[3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rgmii_rxc);
      #2000 rgmii_rxd = value[7:4];
      @(negedge rgmii_rxc);
    end
    #2000 rgmii_rxd = 4'h0;
    rgmii_rx_ctl = 1'b0;
    repeat (12) @(negedge rgmii_rxc);
  endtask

  // RGMII TRANSMIT, DEVICE TO HOST
  // A register answer is kept whole, an event frame is only counted.
  logic [7:0] incoming [0:2047];
  int         incoming_length;
  logic [7:0] answer [0:2047];
  int         answer_length;
  int         answers;
  int         event_frames;
  bit         in_frame;
  logic [3:0] low_nibble;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    if (rgmii_tx_ctl === 1'b1) in_frame = 1;
    else if (in_frame) begin
      in_frame = 0;
      if (incoming_length > 44 && incoming[0] == 8'hD5) begin
        if ({incoming[35], incoming[36]} == REGISTER_PORT) begin
          for (int i = 0; i < incoming_length; i++) answer[i] = incoming[i + 1];
          answer_length = incoming_length - 1;
          answers++;
        end else if ({incoming[35], incoming[36]} == EVENT_PORT) begin
          event_frames++;
        end
      end
      incoming_length = 0;
    end
  end

  always @(negedge rgmii_txc)
    if (in_frame && incoming_length < 2048) begin
      // The preamble is dropped, so byte 0 is the start delimiter.
      if (incoming_length > 0 || {rgmii_txd, low_nibble} == 8'hD5) begin
        incoming[incoming_length] = {rgmii_txd, low_nibble};
        incoming_length++;
      end
    end

  // Sends the operations added since the last request and checks every status of the answer.
  task automatic transact(input string what, input real timeout_us);
    int      earlier;
    realtime deadline;
    logic [7:0]  status;
    logic [31:0] result;
    earlier = answers;
    send_request();
    deadline = $realtime + timeout_us * 1.0e6;
    while (answers == earlier && $realtime < deadline) #100000;
    if (answers == earlier) begin
      $display("%0.3f us: %s: no answer within %0.1f us", $realtime / 1.0e6, what, timeout_us);
      failures++;
    end else if ({answer[42], answer[43]} !== request_seq || answer[45] !== 8'(operation_count)) begin
      $display("%0.3f us: %s: answer header %02h%02h %02h %02h", $realtime / 1.0e6, what, answer[42], answer[43],
               answer[44], answer[45]);
      failures++;
    end else begin
      $write("%0.3f us: %s:", $realtime / 1.0e6, what);
      for (int i = 0; i < operation_count; i++) begin
        status = answer[46 + 8 * i + 1];
        result = {answer[50 + 8 * i], answer[51 + 8 * i], answer[52 + 8 * i], answer[53 + 8 * i]};
        operation_result[i] = result;
        $write(" %04h %s %h", operation_address[i], status === 8'h00 ? "ok" : "status", status === 8'h00 ? result : status);
        if (status !== 8'h00 || $isunknown(result)) failures++;
      end
      $write("\n");
    end
    request_seq++;
    operation_count = 0;
  endtask

  // STIMULUS
  // An accept is held for one crossing from 2 ns after the frame edge.
  task automatic send_accept();
    longint n;
    n = longint'($realtime) / 25000 + 2;
    #(n * 25000 + 2000 - $realtime);
    accept = 1'b1;
    #25000 accept = 1'b0;
  endtask

  // Waits until output frames leave again, counted from here.
  task automatic wait_armed(input string what, input real timeout_us);
    realtime deadline;
    int      earlier;
    earlier = frames_out;
    deadline = $realtime + timeout_us * 1.0e6;
    while (frames_out <= earlier + 4 && $realtime < deadline) #100000;
    if (frames_out > earlier + 4)
      $display("%0.3f us: %s: output frames leaving, busy %b", $realtime / 1.0e6, what, busy);
    else begin
      $display("%0.3f us: %s: no output frame within %0.1f us", $realtime / 1.0e6, what, timeout_us);
      failures++;
    end
  endtask

  // BUSY CHECKS
  task automatic wait_busy_low(input string what, input real timeout_us);
    realtime deadline;
    deadline = $realtime + timeout_us * 1.0e6;
    while (busy !== 1'b0 && $realtime < deadline) #100000;
    if (busy !== 1'b0) begin
      $display("%0.3f us: %s: busy is %b, not low within %0.1f us", $realtime / 1.0e6, what, busy, timeout_us);
      failures++;
    end
  endtask

  task automatic expect_busy_steady(input string what, input int rises_before);
    if (busy !== 1'b0 || busy_rises != rises_before) begin
      $display("%0.3f us: %s: busy is %b and rose %0d times, where it must stay low", $realtime / 1.0e6, what, busy,
               busy_rises - rises_before);
      failures++;
    end
  endtask

  // PROGRESS
  always #10_000_000 $display("%0.0f us simulated", $realtime / 1.0e6);

  // RESULT
  real arm_us = 40.0;

  initial begin
    realtime start;
    realtime deadline;
    int      unknown_pins;
    int      earlier;
    int      rises;

    if ($value$plusargs("settle_ns=%f", settle_ns)) $display("settle time %0.1f ns", settle_ns);
    if ($value$plusargs("check_us=%f", check_us)) $display("check time %0.1f us", check_us);
    if ($value$plusargs("limit_us=%f", limit_us)) $display("reset limit %0.1f us", limit_us);
    if ($value$plusargs("arm_us=%f", arm_us)) $display("arming limit %0.1f us", arm_us);

    while ((released[ETH] < 0 || released[OUT] < 0) && $realtime < limit_us * 1.0e6) #1000;
    if (released[ETH] < 0 || released[OUT] < 0) begin
      $display("FAIL xcheck: the output domains were still in reset at %0.1f us (clk_eth %s, clk_out %s)", limit_us,
               released[ETH] < 0 ? "in reset" : "released", released[OUT] < 0 ? "in reset" : "released");
      $display("0 passed, 1 failed");
      $finish;
    end
    start = (released[ETH] > released[OUT] ? released[ETH] : released[OUT]) + settle_ns * 1.0e3;
    $display("%0.3f us: checking every output pin each nanosecond to the end of the run", start / 1.0e6);

    // registers while the path comes up, once a frequency window has passed
    #(start - $realtime + 5.0e6);
    add_operation(1, 16'h8006, {16'd0, HOST_MAC[47:32]});
    add_operation(1, 16'h8007, HOST_MAC[31:0]);
    add_operation(1, 16'h8008, 32'd64);
    add_operation(1, 16'h800A, 32'h1);
    add_operation(0, 16'h0000);
    add_operation(0, 16'h0003);
    add_operation(0, 16'h000B);
    add_operation(0, 16'h000C);
    add_operation(0, 16'h000D);
    transact("event host, flush time and clock status", 20.0);

    // armed path
    deadline = start + arm_us * 1.0e6;
    while (!path_armed() && $realtime < deadline) #100000;
    if (!path_armed()) begin
      $display("%0.3f us: no output frame %0.1f us after the Ethernet reset", $realtime / 1.0e6, arm_us);
      failures++;
    end
    wait_busy_low("readout open", 10.0);
    rises = busy_rises;
    #2000000;
    operation_result[0] = 'x;
    add_operation(0, 16'h0002);
    add_operation(0, 16'h000B);
    add_operation(0, 16'h000C);
    add_operation(0, 16'h000D);
    add_operation(0, 16'h1014);
    add_operation(0, 16'h5002);
    transact("status with the path armed", 20.0);
    if (operation_result[0][0] !== 1'b1) begin
      $display("%0.3f us: STATUS does not show the path up", $realtime / 1.0e6);
      failures++;
    end

    // one accept and its event frame
    earlier = event_frames;
    send_accept();
    $display("%0.3f us: accept sent", $realtime / 1.0e6);
    deadline = $realtime + 10.0e6;
    while (event_frames == earlier && $realtime < deadline) #100000;
    if (event_frames == earlier) begin
      $display("%0.3f us: no event frame within 10 us of the accept", $realtime / 1.0e6);
      failures++;
    end else $display("%0.3f us: event frame received", $realtime / 1.0e6);
    add_operation(0, 16'h7040);
    add_operation(0, 16'h7041);
    add_operation(0, 16'h6004);
    transact("accept and event counters", 20.0);
    expect_busy_steady("open readout with one accept", rises);

    // processing, then output domain reset, each held for one read
    // The processing reset closes the readout, so busy must rise and fall again. The output
    // reset leaves it open.
    rises = busy_rises;
    add_operation(1, 16'h0004, 32'h2);
    add_operation(0, 16'h0005);
    add_operation(1, 16'h0004, 32'h0);
    transact("processing domain reset", 20.0);
    wait_armed("after the processing reset", 20.0);
    wait_busy_low("readout open after the processing reset", 20.0);
    if (busy_rises == rises) begin
      $display("%0.3f us: busy did not rise for the processing reset", $realtime / 1.0e6);
      failures++;
    end
    rises = busy_rises;
    add_operation(1, 16'h0004, 32'h4);
    add_operation(0, 16'h0005);
    add_operation(1, 16'h0004, 32'h0);
    transact("output domain reset", 20.0);
    wait_armed("after the output reset", 20.0);
    send_accept();
    add_operation(0, 16'h0002);
    add_operation(0, 16'h0005);
    add_operation(0, 16'h7040);
    transact("status after the resets", 20.0);
    #(check_us * 1.0e6);
    expect_busy_steady("output reset, accept and status", rises);

    unknown_pins = 0;
    $display("%-14s %-9s %-10s %s", "pin", "domain", "from (us)", "unknown samples");
    for (int pin = 0; pin < PINS; pin++) begin
      $write("%-14s %-9s %-10.3f %0d", pin_name[pin], domain_name[pin_domain[pin]],
             (released[pin_domain[pin]] + settle_ns * 1.0e3) / 1.0e6, unknown_samples[pin]);
      if (unknown_samples[pin]) begin
        $write(", first at %0.3f us", first_unknown[pin] / 1.0e6);
        unknown_pins++;
      end
      $write("\n");
    end
    foreach (released[d])
      if (released[d] < 0) $display("note: the reset of %s had not ended at %0.3f us", domain_name[d], $realtime / 1.0e6);
    $display("%0d output frames, %0d register answers, %0d event frames", frames_out, answers, event_frames);
    if (busy_fall < 0) $display("busy never fell, so the readout did not open");
    else $display("busy fell %0d and rose %0d times, last fell at %0.3f us", busy_falls, busy_rises, busy_fall / 1.0e6);

    if (unknown_pins == 0 && failures == 0) begin
      $display("PASS xcheck");
      $display("1 passed, 0 failed");
    end else begin
      if (unknown_pins != 0) $display("FAIL xcheck: %0d output pins unknown after the reset of their domain", unknown_pins);
      if (failures != 0) $display("FAIL xcheck: %0d stimulus steps failed", failures);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
