// Crossing start and crossing number in a clock that is a multiple of the crossing clock.
module crossing_phase #(
  parameter int CYCLES = 3           // destination cycles per crossing
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        xing_toggle,    // clk_xing, same PLL at a fixed phase
  input  logic [31:0] xnum,           // clk_xing, changes with xing_toggle

  output logic        xing_start,     // slot 0 of every crossing
  output logic [$clog2(CYCLES)-1:0] slot,
  output logic [31:0] xnum_local      // valid from slot 0, held for the crossing
);

  // LISTED CROSSING
  // clk_xing and this clock come from one VCO with aligned edges. The toggle and the crossing
  // number are taken on the falling edge, half a cycle from the clk_xing edge that launches them,
  // because a rising edge coincides with that launch and, with this clock lagging, could take the
  // toggle a cycle early. The routed delay is bounded on both sides in the crossing list; a
  // synchronizer here could move the crossing start by a cycle.
  (* keep *) logic        cdc_toggle;
  (* keep *) logic [31:0] cdc_xnum;

  always_ff @(negedge clk or posedge rst)
    if (rst) begin
      cdc_toggle <= 1'b0;
      cdc_xnum   <= '0;
    end else begin
      cdc_toggle <= xing_toggle;
      cdc_xnum   <= xnum;
    end

  // RISING EDGE COPY
  logic        toggle_rise;
  logic [31:0] xnum_rise;
  logic        toggle_seen;
  logic [2:0]  primed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      toggle_rise <= 1'b0;
      xnum_rise   <= '0;
      toggle_seen <= 1'b0;
      primed      <= '0;
    end else begin
      toggle_rise <= cdc_toggle;
      xnum_rise   <= cdc_xnum;
      toggle_seen <= toggle_rise;
      primed      <= {primed[1:0], 1'b1};
    end

  // SLOT COUNTER
  // No edge is taken until toggle_rise and toggle_seen both hold falling-edge samples, because the
  // reset value against a high toggle would start a crossing mid-way, one output frame early and
  // overlapping the next. A reset released just before a rising edge lets that edge copy the
  // reset value of cdc_toggle, so three rising edges are counted.
  // An edge is also taken only once a whole crossing has passed since the last one, so that a
  // toggle edge out of step with the crossings cannot start a second crossing a cycle after a true
  // start. The crossing domain stops its toggle on a clock edge when it is reset, so a reset of
  // clk_xing alone gives no edge.
  logic edge_found;
  assign edge_found = primed[2] && (toggle_rise ^ toggle_seen) && (slot == CYCLES - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      xing_start <= 1'b0;
      slot       <= '0;
      xnum_local <= '0;
    end else begin
      xing_start <= edge_found;
      if (edge_found) begin
        slot       <= '0;
        xnum_local <= xnum_rise;
      end else if (slot != CYCLES - 1) begin
        slot <= slot + 1'b1;
      end
    end

endmodule
