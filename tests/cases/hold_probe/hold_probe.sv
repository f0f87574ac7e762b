// Register pair with one clock delayed through a chain of LUTs, for checking the hold analysis.
module hold_probe #(
  parameter int LUTS         = 12,
  parameter bit LATE_CAPTURE = 1'b1    // 1: the capturing register takes the delayed clock
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // CLOCK DELAY
  (* keep *) logic [LUTS:0] chain;
  assign chain[0] = clk;

  for (genvar i = 0; i < LUTS; i++) begin : delay
    (* keep *) LUT4 #(.INIT(16'haaaa)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
  end

  logic clk_launch, clk_capture;
  assign clk_launch  = LATE_CAPTURE ? clk : chain[LUTS];
  assign clk_capture = LATE_CAPTURE ? chain[LUTS] : clk;

  // REGISTER PAIR
  logic launch, capture;

  always_ff @(posedge clk_launch)  launch  <= d;
  always_ff @(posedge clk_capture) capture <= launch;

  assign q = capture;

endmodule
