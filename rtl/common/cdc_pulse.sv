// Pulse crossing by toggle; pulses closer than three destination cycles merge.
module cdc_pulse (
  input  logic clk_src,
  input  logic rst_src,
  input  logic pulse_src,
  input  logic clk_dst,
  input  logic rst_dst,
  output logic pulse_dst
);

  logic       toggle_src;
  logic       toggle_dst;
  logic       toggle_late;
  logic       toggle_seen;
  logic       reset_src;           // rst_src, released at the next clk_src edge
  logic       src_in_reset;
  logic [3:0] quiet;               // after a destination reset, until the toggle is followed

  always_ff @(posedge clk_src or posedge rst_src)
    if (rst_src)        toggle_src <= 1'b0;
    else if (pulse_src) toggle_src <= ~toggle_src;

  // SOURCE RESET REGISTER
  // A slice flip-flop instance, because synthesis merges an inferred one into a single register
  // per reset copy, and that copy's route into the destination is what this register shortens.
  copy_reg_async #(.RESET_VALUE(1'b1)) reset_reg (
    .clk(clk_src), .rst(rst_src), .d(1'b0), .q(reset_src)
  );

  // RESET OF EITHER SIDE
  // A reset of one side alone leaves the two toggles apart, which would read as one more pulse.
  // The destination takes up the source's toggle without a pulse in the first cycles after its own
  // reset, and while the source is in reset. The source's reset is followed beside the toggle and
  // one register ahead of the compare, so it always blocks the change that its reset makes.
  // reset_src is set with the toggle's clear and falls at the first edge at which the toggle can
  // change again. The two bits then reach the destination at most one cycle apart, and toggle_late
  // delays the change by one more, so the clear stays blocked and the first pulse after the reset
  // still passes.
  cdc_sync #(.WIDTH(2)) sync (
    .clk(clk_dst), .rst(rst_dst), .d({reset_src, toggle_src}), .q({src_in_reset, toggle_dst})
  );

  always_ff @(posedge clk_dst or posedge rst_dst)
    if (rst_dst) begin
      toggle_late <= 1'b0;
      toggle_seen <= 1'b0;
      quiet       <= '1;
    end else begin
      toggle_late <= toggle_dst;
      toggle_seen <= toggle_late;
      quiet       <= {quiet[2:0], 1'b0};
    end

  assign pulse_dst = (toggle_late ^ toggle_seen) && !src_in_reset && !quiet[3];

endmodule
