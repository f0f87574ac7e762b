// Register bank built from slice flip-flops, so that copies with the same input stay apart.
// Synthesis merges equal inferred flip-flops, even in separate modules or with a keep attribute
// on the signal, and a merged copy would again drive every load alone.
module copy_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
`ifndef VERILATOR
  for (genvar b = 0; b < WIDTH; b++) begin : bit_reg
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"), .SRMODE("LSR_OVER_CE"))
      flop (.CLK(clk), .LSR(1'b0), .DI(d[b]), .Q(q[b]));
  end
`else
  always_ff @(posedge clk) q <= d;
`endif
`else
  always_ff @(posedge clk) q <= d;
`endif

endmodule

// The same with an asynchronous reset, for copies of a register that has one.
/* verilator lint_off DECLFILENAME */
module copy_reg_async #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
`ifndef VERILATOR
  for (genvar b = 0; b < WIDTH; b++) begin : bit_reg
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                 .REGSET(RESET_VALUE[b] ? "SET" : "RESET"), .SRMODE("ASYNC"))
      flop (.CLK(clk), .LSR(rst), .DI(d[b]), .Q(q[b]));
  end
`else
  always_ff @(posedge clk or posedge rst)
    if (rst) q <= RESET_VALUE;
    else     q <= d;
`endif
`else
  always_ff @(posedge clk or posedge rst)
    if (rst) q <= RESET_VALUE;
    else     q <= d;
`endif

endmodule

// The same with a synchronous clear, which the slice flip-flop applies without a LUT in front.
module copy_reg_clear #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
`ifndef VERILATOR
  for (genvar b = 0; b < WIDTH; b++) begin : bit_reg
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"), .SRMODE("LSR_OVER_CE"))
      flop (.CLK(clk), .LSR(clear), .DI(d[b]), .Q(q[b]));
  end
`else
  always_ff @(posedge clk) q <= clear ? '0 : d;
`endif
`else
  always_ff @(posedge clk) q <= clear ? '0 : d;
`endif

endmodule
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
`ifndef VERILATOR
// SLICE FLIP-FLOP
// Declared for the synthesis front end, which cannot elaborate the library model.
(* blackbox *)
module TRELLIS_FF #(
  parameter GSR = "ENABLED", parameter CEMUX = "1", parameter CLKMUX = "CLK", parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE", parameter REGSET = "RESET"
) (input logic CLK, LSR, CE, DI, M, output logic Q);
endmodule

// LOOK-UP TABLE
// Declared likewise, for a LUT that must stay apart from equal ones.
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (input logic A, B, C, D, output logic Z);
endmodule
`endif
`endif
