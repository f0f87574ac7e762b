// Crossing labels from the crossing counter through the output handover, across bc resets and domain resets.
`timescale 1ps/1ps
module tb_labels;
  import scp_pkg::*;

  localparam int     LAT_OUT     = 4;
  localparam int     WRITE_DELAY = 8;        // clk_proc cycles from the crossing start to sel_valid
  localparam longint CROSSING_PS = 25000;

  int checks = 0;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 40) $display("ERROR %0t ps: %s", $time, what);
  endtask

  // CLOCKS
  // clk_out (and clk_proc) at 80 MHz on the grid of clk_xing, lagging by 1.0 ns.
  logic clk_xing = 0, clk_out = 0;

  always #(CROSSING_PS / 2) clk_xing = ~clk_xing;

  initial begin
    #1000;
    forever begin
      clk_out = 1; #6250;
      clk_out = 0; #6250;
    end
  end

  // Crossing index in time, which no reset or bc reset moves.
  int tick = 0;
  always @(posedge clk_xing) tick <= tick + 1;

  // DEVICES
  logic rst_xing = 1, rst_proc = 1, rst_out = 1;
  logic bc_reset_pin = 0;
  logic xing_toggle;
  logic [31:0] xnum;
  logic xing_start_proc, xing_start_out;
  logic [31:0] xnum_proc, xnum_out;

  crossing_counter counter (
    .clk_xing, .rst_xing, .rst_lock(1'b0), .bc_reset_pin, .accept_pin(1'b0),
    .xing_toggle, .xnum, .accept_pulse(), .accept_xnum());

  crossing_phase #(.CYCLES(2)) phase_proc (
    .clk(clk_out), .rst(rst_proc), .xing_toggle, .xnum,
    .xing_start(xing_start_proc), .slot(), .xnum_local(xnum_proc));

  crossing_phase #(.CYCLES(2)) phase_out (
    .clk(clk_out), .rst(rst_out), .xing_toggle, .xnum,
    .xing_start(xing_start_out), .slot(), .xnum_local(xnum_out));

  // PROCESSING SIDE
  // Each crossing start enters a fixed delay and leaves as an entry under its label, with codes
  // that name its crossing index. A processing reset empties the delay.
  logic                     sel_valid = 0;
  logic [31:0]              sel_xnum = 0;
  select_word_t [CELLS-1:0] word = '0;

  logic [WRITE_DELAY-1:0] pipe_valid = '0;
  logic [31:0]            pipe_label [WRITE_DELAY];
  int                     pipe_index [WRITE_DELAY];

  function automatic select_word_t word_of(input int index, input int s);
    select_word_t w;
    w = '0;
    w.use_a        = 1'b1;
    w.sum_negative = 4'b0001;
    w.upper_ok     = 1'b1;
    w.shifted      = CODE_W'((index + s) % 900);
    return w;
  endfunction

  function automatic int index_of(input logic [CODE_W-1:0] code, input int s);
    return (int'(code) - 32 - s + 900) % 900;
  endfunction

  int proc_index = 0;                    // crossing index of the last processing start
  int sel_index = 0;                     // crossing index of the entry on sel_xnum

  always @(posedge clk_out) begin
    if (rst_proc) begin
      pipe_valid <= '0;
      sel_valid  <= 1'b0;
    end else begin
      pipe_valid[0] <= xing_start_proc;
      pipe_label[0] <= xnum_proc;
      pipe_index[0] <= proc_index;
      for (int i = 1; i < WRITE_DELAY; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_label[i] <= pipe_label[i-1];
        pipe_index[i] <= pipe_index[i-1];
      end
      sel_valid <= pipe_valid[WRITE_DELAY-1];
      if (pipe_valid[WRITE_DELAY-1]) begin
        sel_xnum  <= pipe_label[WRITE_DELAY-1];
        sel_index <= pipe_index[WRITE_DELAY-1];
        for (int s = 0; s < CELLS; s++) word[s] <= word_of(pipe_index[WRITE_DELAY-1], s);
      end
    end
  end

  // OUTPUT HANDOVER
  logic [GROUPS-1:0]            ho_start, ho_send;
  logic [31:0]                  ho_xnum;
  logic [CELLS-1:0][CODE_W-1:0] ho_code;

  out_handover #(.SAME_CLOCK(1'b1), .LAT_OUT(LAT_OUT), .READ_SLOT(1), .LINE_DELAY(0)) handover (
    .clk_proc(clk_out), .rst_proc, .sel_valid, .sel_xnum, .word,
    .clk_out, .rst_out, .xing_start_out, .xnum_out, .armed(4'hF),
    .ho_start, .ho_send, .ho_xnum, .ho_code);

  // CHECKS
  // An output crossing at index T reads the entry of index T - LAT_OUT. Every send must carry
  // exactly those codes. The send is required when the output crossings T - LAT_OUT to T all
  // started and the entry of T - LAT_OUT was written.
  bit        out_started [int];
  bit        entry_written [int];
  int        out_index = -1;
  int        sent = 0;
  int        required = 0;
  longint    reset_edge = -1;          // clk_xing edges seen since rst_xing was asserted, -1 when released
  logic [31:0] last_label = 0;
  bit        label_known = 0;
  bit        bc_pending = 0;            // a bc reset was driven and its number 0 is still to come
  bit        restart_pending = 0;       // a crossing reset was driven and its number 1 is still to come

  // An entry counts as written when the processing domain is still out of reset after its write edge.
  bit write_pending = 0;
  int write_index;

  always @(negedge clk_out) begin
    if (write_pending && !rst_proc) entry_written[write_index] = 1;
    write_pending = sel_valid && !rst_proc;
    write_index   = sel_index;
    if (rst_proc) label_known = 0;

    if (ho_start[0] && out_index >= 0) begin
      bit must;
      must = entry_written.exists(out_index - LAT_OUT);
      for (int k = out_index - LAT_OUT; k <= out_index; k++) must = must && out_started.exists(k);
      if (must) required++;
      for (int g = 0; g < GROUPS; g++) begin
        checks++;
        if (ho_send[g]) begin
          for (int c = 0; c < 8; c++)
            if (index_of(ho_code[8 * g + c], 8 * g + c) != (out_index - LAT_OUT + 900) % 900) begin
              fail($sformatf("output crossing %0d group %0d sends the codes of crossing %0d, expected %0d",
                             out_index, g, index_of(ho_code[8 * g + c], 8 * g + c), out_index - LAT_OUT));
              break;
            end
          if (g == 0) sent++;
        end else if (must) begin
          fail($sformatf("output crossing %0d group %0d idle, label %0d", out_index, g, ho_xnum));
        end
      end
    end

    if (xing_start_proc) proc_index = tick;
    if (xing_start_out) begin
      out_index = tick;
      out_started[out_index] = 1;
    end

    // Crossing starts: none two clk_xing edges after the reset is asserted until it ends, and the
    // numbers follow by one, except the 0 of a bc reset and the 1 after a crossing reset.
    if (xing_start_proc) begin
      checks++;
      if (reset_edge > 3)
        fail($sformatf("crossing start labelled %0d while the crossing domain is in reset", xnum_proc));
      else if (label_known && xnum_proc != last_label + 1 && !(bc_pending && xnum_proc == 0) &&
               !(restart_pending && xnum_proc == 1))
        fail($sformatf("crossing start labelled %0d after %0d", xnum_proc, last_label));
      if (xnum_proc == 0) bc_pending = 0;
      if (xnum_proc == 1) restart_pending = 0;
      last_label  = xnum_proc;
      label_known = 1;
    end
  end

  always @(posedge clk_xing) if (reset_edge >= 0) reset_edge <= reset_edge + 1;

  // SEQUENCE
  task automatic wait_crossings(input int n);
    repeat (n) @(posedge clk_xing);
  endtask

  // The line changes offset_ps after a crossing edge and stays high for one crossing.
  task automatic pulse_bc_reset(input int offset_ps);
    @(posedge clk_xing);
    #(offset_ps);
    bc_reset_pin = 1;
    bc_pending   = 1;
    #(CROSSING_PS);
    bc_reset_pin = 0;
  endtask

  // Asserted offset_ps after a crossing edge, released on an edge, as reset_sync does.
  task automatic reset_crossing_domain(input int offset_ps, input int crossings);
    @(posedge clk_xing);
    #(offset_ps);
    rst_xing        = 1;
    reset_edge      = 0;
    restart_pending = 1;
    wait_crossings(crossings);
    @(posedge clk_xing);
    rst_xing   <= 0;
    reset_edge <= -1;
  endtask

  initial begin
    int bc_offsets[4] = '{1000, 7000, 13000, 19000};
    int hold[6]       = '{1, 2, 3, 5, 9, 30};
    int required_before;

    #100000;
    @(posedge clk_xing); rst_xing <= 0;
    @(posedge clk_out);  rst_proc <= 0; rst_out <= 0;
    wait_crossings(40);

    // bc reset pulses: every crossing framed with its own codes
    foreach (bc_offsets[i]) begin
      required_before = required;
      pulse_bc_reset(bc_offsets[i]);
      wait_crossings(30);
      checks++;
      if (required - required_before < 25) fail($sformatf("only %0d crossings around a bc reset", required - required_before));
    end

    // crossing domain reset alone, asserted at several phases
    foreach (hold[h])
      for (int phase = 0; phase < 4; phase++) begin
        reset_crossing_domain(1500 + 6250 * phase, hold[h]);
        wait_crossings(20);
      end

    // processing reset with a bc reset inside: the held entry's label comes round again
    pulse_bc_reset(5000);
    wait_crossings(12);
    @(posedge clk_out); rst_proc <= 1;
    pulse_bc_reset(5000);
    wait_crossings(40);
    @(posedge clk_out); rst_proc <= 0;
    wait_crossings(30);

    // a bc reset during the first crossings after a crossing reset
    reset_crossing_domain(3000, 4);
    pulse_bc_reset(9000);
    wait_crossings(30);

    checks++;
    if (sent < 300) fail($sformatf("only %0d crossings sent", sent));

    $display("tb_labels: %0d crossings sent, %0d required, %0d checks, %0d errors", sent, required, checks, errors);
    if (errors != 0) $fatal(1, "tb_labels failed");
    $finish;
  end

endmodule
