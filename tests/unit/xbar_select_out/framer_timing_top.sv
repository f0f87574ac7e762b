// Timing harness that places the output framer on its own pins, fed from a serial code load.
module framer_timing_top
  import scp_pkg::*;
#(
  parameter bit CODE_STAGE = 1'b0,     // load selection words and make the codes in front of the framer
  localparam int SOURCE_W = CODE_STAGE ? SELECT_W : CODE_W
) (
  input  logic        clk_out,       // on the oscillator pin for this run
  input  logic        clk_out90,     // on the frame clock 2 pin for this run
  input  logic        rst_out,
  input  logic        serial_in,
  input  logic        send_in,
  output logic [79:0] trig_data,
  output logic [3:0]  trig_frame,
  output logic [3:0]  trig_clk
);

  // CODE SOURCE
  // With CODE_STAGE the shift register stands for the handover's read registers, and the code
  // stage and the slot selection lie between them and the output cells, as in the 120 MHz structure.
  logic [CELLS*SOURCE_W-1:0]      source;
  logic [CELLS-1:0][CODE_W-1:0]   codes;
  logic                           phase;
  logic                           send;

  always_ff @(posedge clk_out or posedge rst_out)
    if (rst_out) begin
      source <= '0;
      phase  <= 1'b0;
      send   <= 1'b0;
    end else begin
      source <= {source[CELLS*SOURCE_W-2:0], serial_in};
      phase  <= ~phase;
      send   <= send_in;
    end

  for (genvar s = 0; s < CELLS; s++) begin : supercell
    if (CODE_STAGE) begin : code_stage
      select_finish finish (.word(source[s * SOURCE_W +: SOURCE_W]), .code(codes[s]));
    end else begin : codes_only
      assign codes[s] = source[s * SOURCE_W +: SOURCE_W];
    end
  end

  // FRAMER
  out_framer #(.PAD_CYCLES(CODE_STAGE ? 0 : 1)) framer (
    .clk_out, .clk_out90, .rst_out, .clock_stopped(1'b0),
    .ho_start({GROUPS{phase}}), .ho_send({GROUPS{send}}), .ho_code(codes),
    .out_data(trig_data), .out_frame(trig_frame), .out_clock(trig_clk),
    .crossing_sent(), .crossing_idle());

endmodule
