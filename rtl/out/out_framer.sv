// Trigger output framer: four groups of 20 DDR data lines with a frame line and a forwarded clock.
module out_framer
  import scp_pkg::*;
#(
  parameter int PAD_CYCLES = 0          // clk_out cycles added to reach the fixed latency
) (
  input  logic                           clk_out,
  input  logic                           clk_out90,
  input  logic                           rst_out,
  input  logic                           clock_stopped,  // from out_regs, asynchronous

  // HANDOVER SIDE
  input  logic [GROUPS-1:0]              ho_start,     // per output group, equal values
  input  logic [GROUPS-1:0]              ho_send,
  input  logic [CELLS-1:0][CODE_W-1:0]   ho_code,

  // PINS
  output logic [GROUPS*OUT_LINES-1:0]    out_data,     // line i of group q at 20*q + i
  output logic [GROUPS-1:0]              out_frame,
  output logic [GROUPS-1:0]              out_clock,

  // COUNTING
  output logic                           crossing_sent,   // one cycle per crossing framed
  output logic                           crossing_idle    // one cycle per crossing left idle
);

  // STOP CLEAR
  // The send line and the second cycle are cleared while PLL_LL is unlocked or clk_out is seen
  // stopped, because the first edges after the stop, from PLL_LL or the fallback clock, would
  // otherwise send the rest of a cut frame late. The release is not synchronized. By then the
  // output is disarmed, so every register cleared here loads 0 at the edges around it.
  logic stop_clear;

  assign stop_clear = rst_out || clock_stopped;

  // PADDING DELAY
  logic [GROUPS-1:0]              start;
  logic [GROUPS-1:0]              send;
  logic [CELLS-1:0][CODE_W-1:0]   word;

  generate
    if (PAD_CYCLES == 0) begin : no_pad
      assign start = ho_start;
      assign send  = ho_send;
      assign word  = ho_code;
    end else begin : pad
      logic [PAD_CYCLES-1:0][GROUPS-1:0]                 start_line;
      logic [PAD_CYCLES-1:0][GROUPS-1:0]                 send_line;
      logic [PAD_CYCLES-1:0][CELLS-1:0][CODE_W-1:0]      word_line;

      always_ff @(posedge clk_out or posedge rst_out)
        if (rst_out) start_line <= '0;
        else         start_line <= (PAD_CYCLES*GROUPS)'({start_line, ho_start});

      always_ff @(posedge clk_out or posedge stop_clear)
        if (stop_clear) send_line <= '0;
        else            send_line <= (PAD_CYCLES*GROUPS)'({send_line, ho_send & ho_start});

      always_ff @(posedge clk_out)
        word_line <= (PAD_CYCLES*CELLS*CODE_W)'({word_line, ho_code});

      assign start = start_line[PAD_CYCLES-1];
      assign send  = send_line[PAD_CYCLES-1];
      assign word  = word_line[PAD_CYCLES-1];
    end
  endgenerate

  // SLOT SELECTION
  // The ODDRX1F input registers are the only stage after the handover read, so slots 0 and 1 are
  // chosen in logic from the read word, and the upper half is kept for the second cycle. Each
  // group has its own decision in a block of its own, so no net drives the cells of all four banks
  // and the floorplan can place each block beside its bank.
  logic [GROUPS-1:0][OUT_LINES-1:0]   data_rise;
  logic [GROUPS-1:0][OUT_LINES-1:0]   data_fall;
  logic [GROUPS-1:0]                  frame_level;

  always_ff @(posedge clk_out or posedge rst_out)
    if (rst_out) begin
      crossing_sent <= 1'b0;
      crossing_idle <= 1'b0;
    end else begin
      crossing_sent <= start[0] && send[0];
      crossing_idle <= start[0] && !send[0];
    end

  logic [GROUPS-1:0][8*CODE_W-1:0] group_word;   // W of each output group

  assign group_word = word;

  for (genvar q = 0; q < GROUPS; q++) begin : slot
    logic                   first_cycle;
    logic                   second_cycle;
    logic [2*OUT_LINES-1:0] lower_half;
    logic [2*OUT_LINES-1:0] upper_half;

    assign first_cycle = start[q] & send[q];
    assign lower_half  = group_word[q][0 +: 2*OUT_LINES];

    always_ff @(posedge clk_out or posedge stop_clear)
      if (stop_clear) second_cycle <= 1'b0;
      else            second_cycle <= first_cycle;

    always_ff @(posedge clk_out)
      if (first_cycle)
        upper_half <= group_word[q][2*OUT_LINES +: 2*OUT_LINES];

    always_comb begin
      frame_level[q] = first_cycle;
      if (first_cycle) begin
        data_rise[q] = lower_half[0 +: OUT_LINES];
        data_fall[q] = lower_half[OUT_LINES +: OUT_LINES];
      end else if (second_cycle) begin
        data_rise[q] = upper_half[0 +: OUT_LINES];
        data_fall[q] = upper_half[OUT_LINES +: OUT_LINES];
      end else begin
        data_rise[q] = '0;
        data_fall[q] = '0;
      end
    end
  end

  // OUTPUT CELLS
  // The data and frame cells are not reset. Their inputs are low from the first clk_out edge of a
  // reset, because the slot registers are cleared, and one reset register driving all 84 cells
  // took 17.6 ns to route in the full image. A stopped clk_out leaves them holding the last slot,
  // so the clock lines switch to the fallback after clk_out (clock_gen), and the first fallback
  // edge of clk_out loads the idle inputs before the link device sees a clock edge.
  for (genvar q = 0; q < GROUPS; q++) begin : group
    for (genvar i = 0; i < OUT_LINES; i++) begin : line
      ODDRX1F data_cell (
        .SCLK(clk_out), .RST(1'b0),
        .D0(data_rise[q][i]), .D1(data_fall[q][i]),
        .Q(out_data[OUT_LINES*q + i]));
    end

    ODDRX1F frame_cell (
      .SCLK(clk_out), .RST(1'b0),
      .D0(frame_level[q]), .D1(frame_level[q]),
      .Q(out_frame[q]));

    // The forwarded clock is never reset, so the receiver keeps a clock while the path is idle.
    ODDRX1F clock_cell (
      .SCLK(clk_out90), .RST(1'b0),
      .D0(1'b1), .D1(1'b0),
      .Q(out_clock[q]));
  end

endmodule
