// Behavioural model of the ECP5 one-to-two output DDR cell.
// D0 and D1 are registered on the rising edge of SCLK. D0 drives the pad for the high half of
// the cycle and D1 for the low half, so both bits of a cycle leave in time order D0, D1.
// RST clears the cell asynchronously and holds the pad low.
module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  parameter GSR = "ENABLED";

  reg fall_bit;
  reg q_reg;

  // CONFIGURATION STATE
  // With GSR enabled the configuration leaves both registers cleared, as the library's slice
  // flip-flop model starts at its reset value, so the pad is low until the first SCLK edge.
  initial if (GSR == "ENABLED") {fall_bit, q_reg} = 2'b00;

  always @(posedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D1;

  // OUTPUT HALVES
  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST)
      q_reg <= 1'b0;
    else if (SCLK)
      q_reg <= D0;
    else
      q_reg <= fall_bit;

  assign Q = q_reg;
endmodule
