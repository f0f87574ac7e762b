// Multi-bit value carried by a toggle handshake, loaded on the far side in one cycle.
module cdc_bus #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit VALID_BIT = 1'b0,      // data_src[WIDTH-1] marks a command, see VALID WORDS
  parameter int LOAD_COPIES = 0,       // 0: one load enable, else registered copies, see SPLIT LOAD
  parameter int TAKE_COPIES = 0,       // 0: held loads on take_src, else registered copies, see SPLIT TAKE
  parameter bit DATA_RESET = 1'b1      // 0: data_dst is unknown until the first update
) (
  input  logic             clk_src,
  input  logic             rst_src,
  input  logic [WIDTH-1:0] data_src,
  input  logic             load_src,   // request a transfer of data_src
  output logic             busy_src,   // a transfer is under way, load_src is ignored

  input  logic             clk_dst,
  input  logic             rst_dst,
  output logic [WIDTH-1:0] data_dst,
  output logic             update_dst  // one cycle, data_dst has just been loaded
);

  initial if (VALID_BIT && WIDTH < 2) $fatal(1, "cdc_bus: a valid bit needs a word beside it");
  initial if (LOAD_COPIES < 0 || LOAD_COPIES > WIDTH) $fatal(1, "cdc_bus: LOAD_COPIES out of range");
  initial if (TAKE_COPIES < 0 || TAKE_COPIES > WIDTH) $fatal(1, "cdc_bus: TAKE_COPIES out of range");
  initial if (TAKE_COPIES > 0 && VALID_BIT) $fatal(1, "cdc_bus: split take is for plain words");

  // SOURCE SIDE
  localparam int TAKE_SLICES = TAKE_COPIES > 0 ? TAKE_COPIES : 1;

  // The held word stays still from the request toggle until the acknowledge returns, so the
  // destination samples it only while it is stable.
  logic [WIDTH-1:0] held;
  logic             req_toggle;
  logic             ack_toggle_src;
  logic             take_src;
  logic             toggle_now;        // the request toggles at the next edge
  logic [TAKE_SLICES-1:0] take_slice;

  assign take_src = load_src && !busy_src;

  always_ff @(posedge clk_src or posedge rst_src)
    if (rst_src)         req_toggle <= 1'b0;
    else if (toggle_now) req_toggle <= ~req_toggle;

  // VALID WORDS
  // A source reset returns the request toggle to 0, which the destination can take as one more
  // transfer, and it can land while a transfer is being sampled. With VALID_BIT only the top bit
  // of the held word is reset, the rest stays still, and the destination passes on only a word
  // whose top bit it sampled set, so it never takes a word from a source in reset.
  if (VALID_BIT) begin : valid_word
    logic             held_valid;
    logic [WIDTH-2:0] held_word;

    always_ff @(posedge clk_src or posedge rst_src)
      if (rst_src)       held_valid <= 1'b0;
      else if (take_src) held_valid <= data_src[WIDTH-1];

    always_ff @(posedge clk_src)
      if (take_src) held_word <= data_src[WIDTH-2:0];

    assign held = {held_valid, held_word};
    assign toggle_now = take_src;
    assign take_slice = '0;
  end else if (TAKE_COPIES == 0) begin : plain_word
    always_ff @(posedge clk_src or posedge rst_src)
      if (rst_src)       held <= RESET_VALUE;
      else if (take_src) held <= data_src;

    assign toggle_now = take_src;
    assign take_slice = '0;
  end else begin : split_take
    // SPLIT TAKE
    // The word is staged at every edge and the take is registered in TAKE_COPIES slice
    // flip-flops, each enabling its own slice of held one cycle later, so the take's gate does not
    // drive the enables of a wide word. The request toggles with the copies, after held is loaded
    // from the staged word of the take, and busy_src covers the cycle between.
    logic [WIDTH-1:0] staged;

    always_ff @(posedge clk_src)
      staged <= data_src;

    copy_reg_async #(.WIDTH(TAKE_COPIES)) take_copy (
      .clk(clk_src), .rst(rst_src), .d({TAKE_COPIES{take_src}}), .q(take_slice));

    always_ff @(posedge clk_src or posedge rst_src)
      if (rst_src)
        held <= RESET_VALUE;
      else
        for (int b = 0; b < WIDTH; b++)
          if (take_slice[b * TAKE_COPIES / WIDTH])
            held[b] <= staged[b];

    assign toggle_now = take_slice[0];

`ifndef SYNTHESIS
    // Take copies check, from the first reset on
    logic take_reset_seen;

    initial take_reset_seen = 1'b0;

    always @(posedge clk_src or posedge rst_src) if (rst_src) take_reset_seen <= 1'b1;

    always @(posedge clk_src)
      if (take_reset_seen && !rst_src && take_slice != {TAKE_COPIES{take_slice[0]}})
        $error("cdc_bus %m: take copies differ (%b)", take_slice);
`endif
  end

  assign busy_src = (req_toggle ^ ack_toggle_src) || take_slice[0];

  // DESTINATION SIDE
  localparam int SLICES = LOAD_COPIES > 0 ? LOAD_COPIES : 1;

  logic              req_toggle_dst;
  logic              req_seen;
  logic              req_taken;        // to the acknowledge, changes at the load edge
  logic              loaded;
  logic [SLICES-1:0] load_slice;
  (* keep *) logic [WIDTH-1:0] cdc_data;

  assign data_dst = cdc_data;

  cdc_sync req_sync (.clk(clk_dst), .rst(rst_dst), .d(req_toggle), .q(req_toggle_dst));

  if (LOAD_COPIES == 0) begin : single_load
    always_ff @(posedge clk_dst or posedge rst_dst)
      if (rst_dst) begin
        req_seen <= 1'b0;
        loaded   <= 1'b0;
      end else begin
        req_seen <= req_toggle_dst;
        loaded   <= req_toggle_dst ^ req_seen;
      end

    assign load_slice = req_toggle_dst ^ req_seen;
    assign req_taken  = req_seen;
  end else begin : split_load
    // SPLIT LOAD
    // The load condition is registered in LOAD_COPIES slice flip-flops, each enabling its own
    // slice of cdc_data, so no single net drives the enable of a wide word. The load lands one
    // cycle later, and the acknowledge and update_dst follow it by that cycle, so the held word
    // keeps the margin of the single-enable bus at the load.
    logic req_done;

    copy_reg_async #(.WIDTH(LOAD_COPIES)) load_copy (
      .clk(clk_dst), .rst(rst_dst), .d({LOAD_COPIES{req_toggle_dst ^ req_seen}}), .q(load_slice));

    always_ff @(posedge clk_dst or posedge rst_dst)
      if (rst_dst) begin
        req_seen <= 1'b0;
        req_done <= 1'b0;
        loaded   <= 1'b0;
      end else begin
        req_seen <= req_toggle_dst;
        req_done <= req_seen;
        loaded   <= req_seen ^ req_done;
      end

    assign req_taken = req_done;

`ifndef SYNTHESIS
    // Copies check, from the first reset on
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk_dst or posedge rst_dst) if (rst_dst) reset_seen <= 1'b1;

    always @(posedge clk_dst)
      if (reset_seen && !rst_dst && load_slice != {LOAD_COPIES{load_slice[0]}})
        $error("cdc_bus %m: load copies differ (%b)", load_slice);
`endif
  end

  // Held word into cdc_data
  if (DATA_RESET) begin : data_reset
    always_ff @(posedge clk_dst or posedge rst_dst)
      if (rst_dst)
        cdc_data <= RESET_VALUE;
      else
        for (int b = 0; b < WIDTH; b++)
          if (load_slice[b * SLICES / WIDTH])
            cdc_data[b] <= held[b];
  end else begin : data_free
    // Only for a destination that reads data_dst after an update, because a reset leaves the
    // word as it was and the first update is the first defined value.
    always_ff @(posedge clk_dst)
      for (int b = 0; b < WIDTH; b++)
        if (load_slice[b * SLICES / WIDTH])
          cdc_data[b] <= held[b];
  end

  // The valid bit is judged a cycle after the load, because a source reset can clear it at the
  // sampling edge and leave cdc_data settling.
  if (VALID_BIT) begin : valid_update
    always_ff @(posedge clk_dst or posedge rst_dst)
      if (rst_dst) update_dst <= 1'b0;
      else         update_dst <= loaded && cdc_data[WIDTH-1];
  end else begin : plain_update
    assign update_dst = loaded;
  end

  // ACKNOWLEDGE
  cdc_sync ack_sync (.clk(clk_src), .rst(rst_src), .d(req_taken), .q(ack_toggle_src));

endmodule
