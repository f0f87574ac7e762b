module tb_oddrx1f;

  localparam int CELLS  = 64;
  localparam int CYCLES = 400;

  logic             sclk = 1'b0;
  logic             rst  = 1'b0;
  logic [CELLS-1:0] d0   = '0;
  logic [CELLS-1:0] d1   = '0;
  wire  [CELLS-1:0] q;

  for (genvar i = 0; i < CELLS; i++) begin : pad
    ODDRX1F dut (.SCLK(sclk), .RST(rst), .D0(d0[i]), .D1(d1[i]), .Q(q[i]));
  end

  int errors = 0;
  int checks = 0;
  int shown  = 0;

  function automatic void expect_pads(logic [CELLS-1:0] want, string what);
    checks++;
    if (q !== want) begin
      errors++;
      if (shown < 10) $display("ERROR %0.1f ns %s: pads %h, expected %h", $realtime, what, q, want);
      shown++;
    end
  endfunction

  initial begin
    logic [CELLS-1:0] rise_word, fall_word;

    // START STATE
    // No SCLK edge has come yet, so every pad shows what the configuration left in the cell.
    #1;
    expect_pads('0, "before the first SCLK edge");

    // HALVES
    // The inputs change 1 ns after each rising edge, so a cell that passes D1 through unregistered
    // shows the next cycle's bit in the low half.
    #4;
    for (int n = 0; n < CYCLES; n++) begin
      rise_word = {$urandom, $urandom};
      fall_word = {$urandom, $urandom};
      d0 = rise_word;
      d1 = fall_word;
      #4 sclk = 1'b1;
      #1 d0 = ~rise_word;
      d1 = ~fall_word;
      #2 expect_pads(rise_word, "high half");
      #2 sclk = 1'b0;
      #2 expect_pads(fall_word, "low half");
      #1;
    end

    // ASYNCHRONOUS RESET
    // Raised in a high half, the reset clears the pad at once and holds it low over two edges.
    d0 = '1;
    d1 = '1;
    #4 sclk = 1'b1;
    #2 expect_pads('1, "high half before the reset");
    rst = 1'b1;
    #1 expect_pads('0, "reset raised in a high half");
    #2 sclk = 1'b0;
    #2 expect_pads('0, "low half in reset");
    #3 sclk = 1'b1;
    #2 expect_pads('0, "high half in reset");
    #3 sclk = 1'b0;
    #2 rst = 1'b0;
    #1 expect_pads('0, "low half after the release, before a rising edge");
    #2 sclk = 1'b1;
    #2 expect_pads('1, "first high half after the release");
    #3 sclk = 1'b0;
    #2 expect_pads('1, "first low half after the release");

    $display("oddrx1f: %0d checks of %0d pads, %0d errors", checks, CELLS, errors);
    if (errors == 0) $display("PASS oddrx1f");
    else             $display("FAIL oddrx1f");
    $finish;
  end

endmodule
