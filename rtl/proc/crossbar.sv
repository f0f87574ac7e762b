// Remap crossbar from the 32 received lanes to the 32 supercell columns, with two switchable maps.
module crossbar
  import scp_pkg::*;
#(
  parameter int LANE_COPIES   = 8,     // lane register copies, 3 to 32, spread over the bands
  parameter int SELECT_COPIES = 1,     // column select copies, a divisor of 14
  parameter int VALID_COPIES  = 1,     // copies of xb_valid
  parameter int OK_LAG        = 0,     // cycles from xb_valid to xb_ok, 1 at 120 MHz
  parameter int OK_COPIES     = 1      // equal copies of hv_ok, each for a share of the columns
) (
  input  logic                                 clk,       // clk_proc
  input  logic                                 rst,

  // HANDOVER SIDE
  input  logic                                 hv_valid,
  input  logic [XNUM_W-1:0]                    hv_xnum,
  input  logic [CELLS-1:0][SAMPLE_W-1:0]       hv_lane,   // lane 8*q + l, with hv_valid
  input  logic [OK_COPIES-1:0][GROUPS-1:0]     hv_ok,     // the cycle after hv_valid

  // MAPS AND SWITCH
  input  logic [1:0][CELLS-1:0][4:0]           map,       // map[m][s]: input lane of supercell s
  input  logic                                 switch_request,
  input  logic [XNUM_W-1:0]                    switch_xnum,
  output logic                                 switch_pending,
  output logic [XNUM_W-1:0]                    switch_effective_xnum,
  output logic [7:0]                           switch_count,

  // FILTER SIDE
  output logic                                 xb_valid,
  output logic [VALID_COPIES-1:0]              xb_valid_copies,   // equal to xb_valid, for wide consumers
  output logic [XNUM_W-1:0]                    xb_xnum,
  output logic [CELLS-1:0][SAMPLE_W-1:0]       xb_sample,
  output logic [CELLS-1:0]                     xb_ok,     // OK_LAG cycles after xb_valid
  output logic                                 xb_map_sel
);

  // SWITCH CONTROL
  // The map of crossing n + 1 is decided when crossing n arrives, by comparing its label with the
  // target minus one. Only the registered result leaves the compare, and the map choice changes
  // in the cycle after, which is still ahead of crossing n + 1 because crossings are at least two
  // cycles apart. Status follows when the first crossing on the new map arrives, so
  // the effective label is the one that crossing carries.
  logic              choice;                  // map of the next crossing
  logic [XNUM_W-1:0] decision_xnum;           // target minus one
  logic              decided;
  logic              hit;
  logic              hit_reg;

  assign hit = hv_valid && switch_pending && !decided && (hv_xnum == decision_xnum);

  always_ff @(posedge clk or posedge rst)
    if (rst) hit_reg <= 1'b0;
    else     hit_reg <= hit;

  // The decision label needs no reset because it is compared only while a switch is pending.
  always_ff @(posedge clk)
    if (switch_request)
      decision_xnum <= switch_xnum - XNUM_W'(1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      choice                <= 1'b0;
      decided               <= 1'b0;
      switch_pending        <= 1'b0;
      switch_effective_xnum <= '0;
      switch_count          <= '0;
    end else begin
      choice <= choice ^ hit_reg;
      if (hit_reg)
        decided <= 1'b1;
      if (hv_valid && decided) begin
        decided               <= 1'b0;
        switch_pending        <= 1'b0;
        switch_effective_xnum <= hv_xnum;
        switch_count          <= switch_count + 8'd1;
      end else if (switch_request) begin
        switch_pending        <= 1'b1;
      end
    end

`ifndef SYNTHESIS
  // CROSSING SPACING
  logic valid_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_last <= 1'b0;
    else     valid_last <= hv_valid;

  always_ff @(posedge clk)
    if (hv_valid && valid_last)
      $error("crossbar: hv_valid on two cycles in a row, the map choice would be late");
`endif

  // GROUP OK BY SOURCE LANE
  function automatic logic source_ok(input logic [GROUPS-1:0] ok, input logic [1:0] group);
    return ok[group];
  endfunction

  // STAGE 1: LOCAL COPIES
  // Every column registers its own select from the map choice, and the lanes are registered
  // once per group of columns, in cells that synthesis cannot merge, because a single lane
  // register fanning out to all 32 columns left the router with about 19,000 overused wires
  // on the full die.
  localparam int BITS_PER_SELECT  = SAMPLE_W / SELECT_COPIES;

  // The copies follow the three multiplier bands of the floorplan, band s * 3 / 32 (11, 11 and 10
  // columns): band b has the copies from ceil(8b / 3) on (3, 3 and 2 of them), each feeding an equal
  // run of the band's columns (4, 4, 3 | 4, 4, 3 | 5, 5), so no copy feeds columns of two bands.
  localparam int BANDS = 3;

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int copy_of(input int s);
    int band, first, size, base, count;
    band  = s * BANDS / CELLS;
    first = ceil_div(band * CELLS, BANDS);
    size  = ceil_div((band + 1) * CELLS, BANDS) - first;
    base  = ceil_div(band * LANE_COPIES, BANDS);
    count = ceil_div((band + 1) * LANE_COPIES, BANDS) - base;
    return base + (s - first) * count / size;
  endfunction

  initial begin
    if (LANE_COPIES < BANDS || LANE_COPIES > CELLS)
      $fatal(1, "crossbar: %0d lane copies for %0d bands of %0d columns", LANE_COPIES, BANDS, CELLS);
    if (SAMPLE_W % SELECT_COPIES != 0) $fatal(1, "crossbar: %0d select copies do not divide %0d bits", SELECT_COPIES, SAMPLE_W);
    if (OK_LAG != 0 && OK_LAG != 1) $fatal(1, "crossbar: OK_LAG %0d, only 0 or 1", OK_LAG);
  end

  logic [LANE_COPIES-1:0][CELLS-1:0][SAMPLE_W-1:0] lane_reg;
  logic [CELLS-1:0][SELECT_COPIES-1:0][4:0]       column_select;
  logic                                            valid_reg;
  logic [XNUM_W-1:0]                               xnum_reg;
  logic                                            map_sel_reg;

  for (genvar c = 0; c < LANE_COPIES; c++) begin : lane_copy
    copy_reg #(.WIDTH(CELLS * SAMPLE_W)) copy (
      .clk(clk),
      .d  (hv_lane),
      .q  (lane_reg[c])
    );
  end

  for (genvar s = 0; s < CELLS; s++) begin : select_copy
    copy_reg #(.WIDTH(SELECT_COPIES * 5)) copy (
      .clk(clk),
      .d  ({SELECT_COPIES{map[choice][s]}}),
      .q  (column_select[s])
    );
  end

  always_ff @(posedge clk) begin
    xnum_reg    <= hv_xnum;
    map_sel_reg <= choice;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_reg <= 1'b0;
    else     valid_reg <= hv_valid;

  // STAGE 2: LANE MUX
  logic [CELLS-1:0][SAMPLE_W-1:0] picked;

  for (genvar s = 0; s < CELLS; s++) begin : column
    localparam int COPY = copy_of(s);

    for (genvar b = 0; b < SAMPLE_W; b++) begin : bit_slice
      logic [CELLS-1:0] lane_bit;
      for (genvar l = 0; l < CELLS; l++) begin : lane
        assign lane_bit[l] = lane_reg[COPY][l][b];
      end
      crossbar_mux32 mux (.d(lane_bit), .s(column_select[s][b / BITS_PER_SELECT]), .z(picked[s][b]));
    end
  end

  always_ff @(posedge clk) begin
    xb_sample  <= picked;
    xb_xnum    <= xnum_reg;
    xb_map_sel <= map_sel_reg;
  end

  // OK BITS
  // hv_ok arrives in the cycle of the lane mux, so each column picks its source group's bit with
  // the select it registered in stage 1, and xb_ok loads with xb_sample. Column s reads copy
  // s * OK_COPIES / CELLS, the copy of its floorplan band.
  logic [CELLS-1:0][1:0] ok_group;

  for (genvar s = 0; s < CELLS; s++) begin : column_group
    assign ok_group[s] = column_select[s][0][4:3];
  end

  if (OK_LAG == 0) begin : ok_aligned
    always_ff @(posedge clk)
      for (int s = 0; s < CELLS; s++)
        xb_ok[s] <= source_ok(hv_ok[s * OK_COPIES / CELLS], ok_group[s]);
  end else begin : ok_behind
    logic [CELLS-1:0][1:0] ok_group_reg;
    logic [GROUPS-1:0]     ok_reg;

    always_ff @(posedge clk) begin
      ok_group_reg <= ok_group;
      ok_reg       <= hv_ok[0];
      for (int s = 0; s < CELLS; s++)
        xb_ok[s] <= source_ok(ok_reg, ok_group_reg[s]);
    end
  end

  // VALID
  // The copies are cleared synchronously, because slice copies cannot share the reset of
  // xb_valid, and their consumers are held in reset through that cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) xb_valid <= 1'b0;
    else     xb_valid <= valid_reg;

  copy_reg #(.WIDTH(VALID_COPIES)) valid_copy (
    .clk(clk), .d({VALID_COPIES{valid_reg && !rst}}), .q(xb_valid_copies));

endmodule

// One bit of a 32-to-1 lane mux.
// Synthesis maps it to about 27 LUT4 and no slice multiplexers. Trees built by hand from LUT4, PFUMX
// and L6MUX21 take 17 or 18 LUT4 per bit, but each packs a whole 16-to-1 or 8-to-1 mux with its
// selects into one PFU, and the full image then routed with 40 to 50% more overused wires.
module crossbar_mux32 (
  input  logic [31:0] d,
  input  logic [4:0]  s,
  output logic        z
);

  assign z = d[s];

endmodule
