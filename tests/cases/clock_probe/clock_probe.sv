// The image's clock generator alone, with a few loads on each clock, for measuring its clock routes.
module clock_probe #(
  parameter bit PROC80 = 1'b1
) (
  input  logic [3:0] link_frame,
  input  logic       osc_25m,
  output logic [5:0] trig_data,
  output logic [1:0] trig_clk,
  output logic       rgmii_txc
);

  logic [3:0] clk_edge;
  logic       clk_word_l, clk_word_r, clk_xing, clk_proc, clk_out, clk_out90, clk_eth, clk_eth90;
  logic       lock_ul, lock_ur, lock_ll, lock_lr;

  clock_gen #(.PROC80(PROC80)) clocks (
    .frame_clk0(link_frame[0]), .frame_clk2(link_frame[2]), .osc_25m,
    .edge_stop(2'b00), .divider_reset(2'b00), .out_fallback(1'b0), .out_mux_mode(1'b0),
    .clk_edge, .clk_word_l, .clk_word_r, .clk_xing, .clk_proc, .clk_out, .clk_out90, .clk_eth, .clk_eth90,
    .lock_ul, .lock_ur, .lock_ll, .lock_lr
  );

  // LOADS
  // A counter on each clock gives it enough loads to be promoted to a global as in the image. With
  // one register per clock nextpnr kept four clocks off the globals and could not route clk_out.
  // The two 90 degree clocks drive forwarded clock cells as in the image.
  logic [5:0][15:0] count;

  always_ff @(posedge clk_word_l) count[0] <= count[0] + 16'(lock_ul);
  always_ff @(posedge clk_word_r) count[1] <= count[1] + 16'(lock_ur);
  always_ff @(posedge clk_xing)   count[2] <= count[2] + 16'(lock_ll);
  always_ff @(posedge clk_proc)   count[3] <= count[3] + 16'(lock_ll);
  always_ff @(posedge clk_out)    count[4] <= count[4] + 16'(lock_ll);
  always_ff @(posedge clk_eth)    count[5] <= count[5] + 16'(lock_lr);

  for (genvar i = 0; i < 6; i++) begin : g_msb
    assign trig_data[i] = count[i][15];
  end

  for (genvar i = 0; i < 2; i++) begin : g_forward
    ODDRX1F out90_cell (.SCLK(clk_out90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(trig_clk[i]));
  end

  ODDRX1F eth90_cell (.SCLK(clk_eth90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
