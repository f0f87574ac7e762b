// Output clocks through the PLLs and both DCSCs: no clock line edge on the fallback meets a set line.
`timescale 1ps/1fs
module tb_fallback;
  import scp_pkg::*;

  parameter int STOPS = 24;

  int checks = 0;
  int errors = 0;

  // FRAME CLOCK AND OSCILLATOR
  // The frame clock stops low for 2 us at a time and comes back shifted by a few ns, so that the
  // switch to the fallback meets the 75 MHz clocks at a different phase each time.
  logic frame_clk = 0;
  logic osc_25m = 0;
  bit   frame_running = 1;
  int   resume_shift_ps = 0;

  always #20000 osc_25m = ~osc_25m;

  initial
    forever begin
      if (frame_running) begin
        frame_clk = 1; #12500;
        frame_clk = 0; #12500;
      end else begin
        wait (frame_running);
        #(resume_shift_ps);
      end
    end

  // CLOCKS
  logic       clk_xing, clk_proc, clk_out, clk_out90, clk_eth, clk_eth90;
  logic       clk_word_l, clk_word_r;
  logic [3:0] clk_edge;
  logic       lock_ul, lock_ur, lock_ll, lock_lr;
  logic       out_fallback, out_mux_mode;

  clock_gen #(.PROC80(1'b1)) clocks (
    .frame_clk0(frame_clk), .frame_clk2(frame_clk), .osc_25m,
    .edge_stop(2'b00), .divider_reset(2'b00), .out_fallback, .out_mux_mode,
    .clk_edge, .clk_word_l, .clk_word_r, .clk_xing, .clk_proc, .clk_out, .clk_out90, .clk_eth, .clk_eth90,
    .lock_ul, .lock_ur, .lock_ll, .lock_lr);

  // A short lock time keeps the run short; it does not change how the outputs stop.
  initial begin
    #1;
    clocks.pll_ll.lock_time_us = 1.0;
    clocks.pll_lr.lock_time_us = 1.0;
    clocks.pll_ul.lock_time_us = 1.0;
    clocks.pll_ur.lock_time_us = 1.0;
  end

  // SUPERVISOR STAND-IN
  // As the supervisor: mux mode while the left side is down, the fallback 16 cycles after the path
  // goes down, the path up 64 cycles after the side comes back.
  logic       rst_eth, rst_out;
  logic [1:0] lock_seen;
  int         lock_cycles;
  logic       side_up, path_down, path_up;
  int         up_cycles;

  reset_sync reset_eth (.clk(clk_eth), .rst_in(!lock_lr), .rst_out(rst_eth));
  reset_sync reset_out (.clk(clk_out), .rst_in(!lock_lr), .rst_out(rst_out));

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      lock_seen    <= '0;
      lock_cycles  <= 0;
      side_up      <= 1'b0;
      path_down    <= 1'b1;
      out_mux_mode <= 1'b1;
      up_cycles    <= 0;
      path_up      <= 1'b0;
    end else begin
      lock_seen    <= {lock_seen[0], lock_ll};
      lock_cycles  <= lock_seen[1] ? lock_cycles + 1 : 0;
      side_up      <= lock_seen[1] && lock_cycles > 250;
      path_down    <= !side_up;
      out_mux_mode <= !side_up;
      up_cycles    <= side_up ? up_cycles + 1 : 0;
      path_up      <= side_up && up_cycles > 64;
    end

  hold_timer #(.CYCLES(16), .RESET_VALUE(1'b1)) fallback_hold (
    .clk(clk_eth), .rst(rst_eth), .condition(path_down), .flag(out_fallback));

  // OUTPUT PAGE AND FRAMER
  logic [GROUPS-1:0]            armed;
  logic                         clock_stopped;
  logic [GROUPS-1:0]            ho_start = '0;
  logic [GROUPS-1:0]            ho_send;
  logic [CELLS-1:0][CODE_W-1:0] ho_code;
  logic [GROUPS*OUT_LINES-1:0]  out_data;
  logic [GROUPS-1:0]            out_frame, out_clock;
  logic                         crossing_sent, crossing_idle;
  logic                         reg_ack, reg_err;
  logic [31:0]                  reg_rdata;

  out_regs regs (
    .clk_eth, .rst_eth, .reg_req(1'b0), .reg_wr(1'b0), .reg_addr(16'h0), .reg_wdata(32'h0),
    .reg_ack, .reg_err, .reg_rdata,
    .path_up, .clk_out, .rst_out, .lock_main(lock_ll), .armed, .clock_stopped, .crossing_sent, .crossing_idle);

  out_framer #(.PAD_CYCLES(0)) framer (
    .clk_out, .clk_out90, .rst_out, .clock_stopped, .ho_start, .ho_send, .ho_code,
    .out_data, .out_frame, .out_clock, .crossing_sent, .crossing_idle);

  // SENDER
  // A read every second clk_out cycle, sent while armed, as the handover does. Every code has its
  // low bit set and varies above it, so every slot of a frame carries a set line.
  logic [9:0] count = '0;

  always @(posedge clk_out) begin
    ho_start <= {GROUPS{!ho_start[0] && !rst_out}};
    if (!ho_start[0]) count <= count + 10'd1;
  end

  assign ho_send = ho_start & armed;

  for (genvar s = 0; s < CELLS; s++) begin : code
    assign ho_code[s] = {count[8:0] ^ 9'(s * 37), 1'b1};
  end

  // RECEIVER CHECK
  // On the fallback every rising edge of a clock line must find that group's data and frame lines
  // at 0, from the first edge on.
  int fallback_edges = 0;
  int frames_before_stop = 0;

  for (genvar q = 0; q < GROUPS; q++) begin : receiver
    always @(posedge out_clock[q])
      if (out_fallback) begin
        checks++;
        if (q == 0) fallback_edges++;
        if (out_data[OUT_LINES*q +: OUT_LINES] !== '0 || out_frame[q] !== 1'b0) begin
          $display("ERROR: group %0d clock line edge on the fallback at %0.3f ns with data %h frame %b",
                   q, $realtime / 1000.0, out_data[OUT_LINES*q +: OUT_LINES], out_frame[q]);
          errors++;
        end
      end
  end

  always @(posedge out_frame[0]) frames_before_stop++;

  // SEQUENCE
  initial begin
    for (int k = 0; k < STOPS; k++) begin
      wait (armed[0] === 1'b1);
      frames_before_stop = 0;
      #(1000000 + k * 2300);
      checks++;
      if (frames_before_stop < 20) begin
        $display("ERROR: stop %0d: only %0d frames sent before it", k, frames_before_stop);
        errors++;
      end
      @(negedge frame_clk);
      frame_running = 0;
      #2000000;
      checks++;
      if (!out_fallback) begin
        $display("ERROR: stop %0d: the output is not on the fallback", k);
        errors++;
      end
      resume_shift_ps = 2900 * (k % 9);
      frame_running = 1;
    end
    wait (armed[0] === 1'b1);
    #100000;
    checks++;
    if (fallback_edges < 100 * STOPS) begin
      $display("ERROR: only %0d clock line edges on the fallback", fallback_edges);
      errors++;
    end
    $display("tb_fallback: %0d checks, %0d errors, %0d stops, %0d clock line edges on the fallback",
             checks, errors, STOPS, fallback_edges);
    if (errors != 0) $fatal(1, "tb_fallback failed");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_fallback timed out");
  end

endmodule
