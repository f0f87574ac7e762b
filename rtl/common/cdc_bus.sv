// Multi-bit value carried by a toggle handshake, loaded on the far side in one cycle.
module cdc_bus #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit VALID_BIT = 1'b0       // data_src[WIDTH-1] marks a command, see VALID WORDS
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

  // SOURCE SIDE
  // The held word stays still from the request toggle until the acknowledge returns, so the
  // destination samples it only while it is stable.
  logic [WIDTH-1:0] held;
  logic             req_toggle;
  logic             ack_toggle_src;
  logic             take_src;

  assign take_src = load_src && !busy_src;

  always_ff @(posedge clk_src or posedge rst_src)
    if (rst_src)       req_toggle <= 1'b0;
    else if (take_src) req_toggle <= ~req_toggle;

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
  end else begin : plain_word
    always_ff @(posedge clk_src or posedge rst_src)
      if (rst_src)       held <= RESET_VALUE;
      else if (take_src) held <= data_src;
  end

  assign busy_src = req_toggle ^ ack_toggle_src;

  // DESTINATION SIDE
  logic req_toggle_dst;
  logic req_seen;
  logic loaded;
  (* keep *) logic [WIDTH-1:0] cdc_data;

  assign data_dst = cdc_data;

  cdc_sync req_sync (.clk(clk_dst), .rst(rst_dst), .d(req_toggle), .q(req_toggle_dst));

  always_ff @(posedge clk_dst or posedge rst_dst)
    if (rst_dst) begin
      req_seen <= 1'b0;
      cdc_data <= RESET_VALUE;
      loaded   <= 1'b0;
    end else begin
      req_seen <= req_toggle_dst;
      loaded   <= req_toggle_dst ^ req_seen;
      if (req_toggle_dst ^ req_seen)
        cdc_data <= held;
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
  cdc_sync ack_sync (.clk(clk_src), .rst(rst_src), .d(req_seen), .q(ack_toggle_src));

endmodule
