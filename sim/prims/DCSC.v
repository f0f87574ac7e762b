// Behavioural model of the ECP5 dynamic clock select with clock control.
// Modelled after ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, section Dynamic
// Clock Select (DCS). That section could not be read while this model was written, so the
// select coding below is assumed and must be checked against it before hardware use:
// SEL1 and SEL0 both low select CLK0, SEL0 high with SEL1 low selects CLK1, and any other code
// holds the output at the mode's idle level. With MODESEL high the cell is a plain mux on SEL0.
// In the glitch-free modes a change waits for the old clock to reach the idle level (falling
// edge for POS, rising edge for NEG), holds the output there, and hands over at the new clock's
// edge of the same kind. Other DCSMODE values are not modelled and are reported at start.
// The output follows the selected clock at once unless delay_ps, written hierarchically by a
// testbench or set with +DCSC_DELAY_PS=<n>, delays it by that many picoseconds, standing for the
// DCSC and the clock insertion behind it.
`timescale 1ps / 1fs
module DCSC (
  input  CLK1,
  input  CLK0,
  input  SEL1,
  input  SEL0,
  input  MODESEL,
  output DCSOUT
);
  parameter DCSMODE = "POS";

  localparam IDLE_LEVEL = (DCSMODE == "NEG") ? 1'b1 : 1'b0;
  localparam [1:0] HOLD = 2'd2;   // select code that parks the output

  initial
    if (DCSMODE != "POS" && DCSMODE != "NEG")
      $display("ERROR: DCSC model supports DCSMODE POS and NEG only, got %s", DCSMODE);

  // REQUESTED SOURCE
  wire [1:0] request = (!SEL1 && !SEL0) ? 2'd0 :
                       (!SEL1 &&  SEL0) ? 2'd1 : HOLD;

  reg [1:0] current;
  reg       holding;

  initial begin
    current = 2'd0;
    holding = 1'b0;
  end

  // HANDOVER AT IDLE-LEVEL EDGES
  task idle_edge(input [1:0] source);
    begin
      // A hold request parks here, with the output at the idle level, until a clock is asked for.
      if (!holding && request != current && source == current)
        holding = 1'b1;
      else if (holding && source == request) begin
        current = request;
        holding = 1'b0;
      end
    end
  endtask

  always @(CLK0)
    if (CLK0 == IDLE_LEVEL) idle_edge(2'd0);

  always @(CLK1)
    if (CLK1 == IDLE_LEVEL) idle_edge(2'd1);

  wire selected = (current == 2'd0) ? CLK0 : CLK1;
  wire glitch_free = holding ? IDLE_LEVEL : selected;
  wire plain = SEL0 ? CLK1 : CLK0;

  wire direct = MODESEL ? plain : glitch_free;

  // OUTPUT DELAY
  integer delay_ps;
  reg     delayed;

  initial begin
    delayed = 1'b0;
    if (!$value$plusargs("DCSC_DELAY_PS=%d", delay_ps)) delay_ps = 0;
  end

  always @(direct) delayed <= #(delay_ps) direct;

  assign DCSOUT = (delay_ps == 0) ? direct : delayed;
endmodule
