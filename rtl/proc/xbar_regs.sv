// Register page of the remap crossbar: both maps, the scheduled switch and its status.
module xbar_regs
  import scp_pkg::*;
#(
  parameter logic [3:0] PAGE    = PAGE_XBAR,
  parameter int         TIMEOUT = 40           // eth cycles before an unconfirmed write answers err
) (
  input  logic                        clk_eth,
  input  logic [1:0]                  rst_eth,      // copies released together: page, map transfer

  // REGISTER BUS
  input  logic                        reg_req,
  input  logic                        reg_wr,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic                        reg_err,
  output logic [31:0]                 reg_rdata,

  // PROCESSING SIDE (clk_proc)
  input  logic                        clk_proc,
  input  logic                        rst_proc,
  output logic [1:0][CELLS-1:0][4:0]  map,
  output logic                        switch_request,
  output logic [XNUM_W-1:0]           switch_xnum,
  input  logic                        switch_pending,
  input  logic [XNUM_W-1:0]           switch_effective_xnum,
  input  logic [7:0]                  switch_count
);

  localparam int MAP_W    = 2 * CELLS * 5;
  localparam int STATUS_W = 8 + 1 + XNUM_W;

  function automatic logic [MAP_W-1:0] identity_maps();
    logic [1:0][CELLS-1:0][4:0] maps;
    for (int m = 0; m < 2; m++)
      for (int s = 0; s < CELLS; s++)
        maps[m][s] = 5'(s);
    return maps;
  endfunction

  // DOMAIN STATE
  logic proc_in_reset;
  logic ready;                 // status has arrived since the processing domain left reset

  cdc_sync #(.RESET_VALUE(1'b1)) reset_sync_eth (
    .clk(clk_eth), .rst(rst_eth[0]), .d(rst_proc), .q(proc_in_reset));

  // STATUS FROM PROCESSING DOMAIN
  logic [STATUS_W-1:0] status_proc;
  logic [STATUS_W-1:0] status_sent;
  logic                status_dirty;
  logic                status_busy;
  logic [STATUS_W-1:0] status_eth;
  logic                status_update;

  assign status_proc = {switch_count, switch_pending, switch_effective_xnum};

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      status_sent  <= '0;
      status_dirty <= 1'b1;
    end else if (!status_busy && (status_dirty || status_proc != status_sent)) begin
      status_sent  <= status_proc;
      status_dirty <= 1'b0;
    end

  cdc_bus #(.WIDTH(STATUS_W)) status_bus (
    .clk_src(clk_proc), .rst_src(rst_proc),
    .data_src(status_proc),
    .load_src(!status_busy && (status_dirty || status_proc != status_sent)),
    .busy_src(status_busy),
    .clk_dst(clk_eth), .rst_dst(rst_eth[0]),
    .data_dst(status_eth), .update_dst(status_update));

  logic [7:0]        done_count;
  logic              proc_pending;
  logic [XNUM_W-1:0] effective_xnum;

  assign {done_count, proc_pending, effective_xnum} = status_eth;

  always_ff @(posedge clk_eth or posedge rst_eth[0])
    if (rst_eth[0])         ready <= 1'b0;
    else if (proc_in_reset) ready <= 1'b0;
    else if (status_update) ready <= 1'b1;

  // MAP SHADOW AND TRANSFER
  logic [1:0][CELLS-1:0][4:0] map_shadow;
  logic                       map_dirty;
  logic                       map_busy;
  logic                       map_load;
  logic                       map_update_unused;

  assign map_load = map_dirty && !map_busy && !proc_in_reset;

  // The map is loaded through eight copies of the load enable, since one enable into all 320
  // bits took 11.57 ns of clk_out (run ZK). The bus takes the map without take copies: with them
  // (TAKE_COPIES of 8) none of six seed routes of run ZZb finished, and without them the take met
  // in runs ZZ and ZZc.
  cdc_bus #(.WIDTH(MAP_W), .RESET_VALUE(identity_maps()), .LOAD_COPIES(8)) map_bus (
    .clk_src(clk_eth), .rst_src(rst_eth[1]),
    .data_src(map_shadow), .load_src(map_load), .busy_src(map_busy),
    .clk_dst(clk_proc), .rst_dst(rst_proc),
    .data_dst(map), .update_dst(map_update_unused));

  // SWITCH REQUEST TRANSFER
  // The source side restarts while the processing domain is in reset. Otherwise the destination,
  // cleared by that reset, would take the held target again when it leaves reset and schedule a
  // switch that the reset dropped.
  logic [XNUM_W-1:0] switch_target;
  logic              switch_load;
  logic              switch_busy;

  cdc_bus #(.WIDTH(XNUM_W)) switch_bus (
    .clk_src(clk_eth), .rst_src(rst_eth[0] || proc_in_reset),
    .data_src(switch_target), .load_src(switch_load), .busy_src(switch_busy),
    .clk_dst(clk_proc), .rst_dst(rst_proc),
    .data_dst(switch_xnum), .update_dst(switch_request));

  // SWITCH BOOKKEEPING
  // Pending is judged from the count of switches requested against the count done, so the
  // flag and the effective crossing come from one snapshot.
  logic [7:0] request_count;
  logic       pending;
  logic       active_map;

  assign pending    = request_count != done_count;
  assign active_map = done_count[0];

  // REQUEST STAGE
  // The request is decoded in the cycle after reg_req and acted on in the next, and a map entry
  // is written one cycle later again, because the decode, the 64-entry read mux and the write
  // enables of the map took 15 ns of clk_eth in the full image. Pending is registered with the
  // request. A switch completes only while pending is set, so a write judged on the previous
  // cycle's pending and active map is refused, never sent to the active map.
  //
  // A map read takes two more cycles (READ_WAIT): the held index is copied once more and the
  // 64-entry mux is split into eight 8-entry muxes and a final 8-to-1, each registered. In the
  // routed image (run ZA) the one-cycle read was the worst clk_eth path, 17.3 ns, 16.0 ns of it
  // routing from the index register beside the bus decode to the mux beside the map registers.
  typedef enum logic [2:0] {IDLE, READ_WAIT, READ_MAP, WRITE_MAP, WAIT_MAP, WAIT_SWITCH} state_t;
  state_t      state;
  logic [5:0]  wait_cycles;
  logic        selected;
  logic        write;
  logic [11:0] offset;
  logic [31:0] wdata;
  logic        map_access;
  logic        map_index;
  logic [4:0]  cell_index;
  logic        wdata_narrow;                   // upper 27 bits zero
  logic        pending_held;
  logic        active_held;
  logic [4:0]  map_word;                       // entry at the held index

  always_ff @(posedge clk_eth or posedge rst_eth[0])
    if (rst_eth[0]) begin
      selected     <= 1'b0;
      pending_held <= 1'b0;
      active_held  <= 1'b0;
    end else begin
      selected     <= reg_req && reg_addr[15:12] == PAGE;
      pending_held <= pending;
      active_held  <= active_map;
    end

  always_ff @(posedge clk_eth)
    if (reg_req) begin
      write        <= reg_wr;
      offset       <= reg_addr[11:0];
      wdata        <= reg_wdata;
      map_access   <= reg_addr[11:6] == 6'h04;   // 0x100 to 0x13F
      map_index    <= reg_addr[5];
      cell_index   <= reg_addr[4:0];
      wdata_narrow <= reg_wdata[31:5] == '0;
    end

  // READ PIPELINE
  // read_index is stable from the cycle after the request to the answer, since the bus holds one
  // request at a time; map_part and map_word are therefore settled when READ_MAP takes map_word.
  logic [5:0]       read_index;
  logic [7:0][4:0]  map_part;

  always_ff @(posedge clk_eth) begin
    read_index <= {map_index, cell_index};
    for (int part = 0; part < 8; part++)
      map_part[part] <= map_shadow[part / 4][{2'(part % 4), read_index[2:0]}];
    map_word <= map_part[read_index[5:3]];
  end

  // MAP ENTRY WRITE
  // Each entry's enable is its own decoded index, registered before WRITE_MAP, and the state, so
  // the enables sit apart from the request decisions. Merged with them, the path from the held
  // offset to the entry enables took seven LUT levels and 12.2 ns (run ZZ).
  logic [63:0] entry_select;

  always_ff @(posedge clk_eth)
    for (int k = 0; k < 64; k++)
      entry_select[k] <= {map_index, cell_index} == 6'(k);

  always_ff @(posedge clk_eth or posedge rst_eth[0])
    if (rst_eth[0])
      map_shadow <= identity_maps();
    else
      for (int k = 0; k < 64; k++)
        if (state == WRITE_MAP && entry_select[k])
          map_shadow[k / 32][k % 32] <= wdata[4:0];

  always_ff @(posedge clk_eth or posedge rst_eth[0])
    if (rst_eth[0]) begin
      state         <= IDLE;
      wait_cycles   <= '0;
      reg_ack       <= 1'b0;
      reg_err       <= 1'b0;
      reg_rdata     <= '0;
      map_dirty     <= 1'b1;
      switch_target <= '0;
      switch_load   <= 1'b0;
      request_count <= '0;
    end else begin
      reg_ack     <= 1'b0;
      reg_err     <= 1'b0;
      reg_rdata   <= '0;
      switch_load <= 1'b0;

      if (map_load)
        map_dirty <= 1'b0;

      // A reset of the processing domain drops its maps and any scheduled switch, so the
      // maps are sent again and the request count restarts with the done count.
      if (proc_in_reset) begin
        map_dirty     <= 1'b1;
        request_count <= '0;
      end

      case (state)
        IDLE:
          if (selected) begin
            if (!ready) begin
              reg_ack <= 1'b1;
              reg_err <= 1'b1;
            end else if (!write) begin
              if (map_access) begin
                wait_cycles <= '0;
                state       <= READ_WAIT;
              end
              else begin
                reg_ack <= 1'b1;
                case (offset)
                  12'h000: reg_rdata <= {16'd0, done_count, 5'd0, proc_pending, active_map, pending};
                  12'h001: reg_rdata <= switch_target;
                  12'h002: reg_rdata <= effective_xnum;
                  default: reg_err   <= 1'b1;
                endcase
              end
            end else if (map_access) begin
              if (!wdata_narrow || pending_held || map_index == active_held) begin
                reg_ack <= 1'b1;
                reg_err <= 1'b1;
              end else begin
                state <= WRITE_MAP;
              end
            end else if (offset == 12'h001) begin
              if (pending_held || map_dirty || map_busy || switch_busy) begin
                reg_ack <= 1'b1;
                reg_err <= 1'b1;
              end else begin
                switch_target <= wdata;
                switch_load   <= 1'b1;
                request_count <= request_count + 8'd1;
                wait_cycles   <= '0;
                state         <= WAIT_SWITCH;
              end
            end else begin
              reg_ack <= 1'b1;
              reg_err <= 1'b1;
            end
          end

        READ_WAIT: begin
          wait_cycles <= wait_cycles + 6'd1;
          if (wait_cycles == 6'd1)
            state <= READ_MAP;
        end

        READ_MAP: begin
          reg_ack   <= 1'b1;
          reg_rdata <= 32'(map_word);
          state     <= IDLE;
        end

        WRITE_MAP: begin
          map_dirty   <= 1'b1;
          wait_cycles <= '0;
          state       <= WAIT_MAP;
        end

        // The write is answered once the far side has loaded it, so a switch written later
        // can never overtake a map entry written earlier.
        WAIT_MAP: begin
          wait_cycles <= wait_cycles + 6'd1;
          if (!map_dirty && !map_busy && !map_load) begin
            reg_ack <= 1'b1;
            state   <= IDLE;
          end else if (wait_cycles == 6'(TIMEOUT) || proc_in_reset) begin
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            state   <= IDLE;
          end
        end

        WAIT_SWITCH: begin
          wait_cycles <= wait_cycles + 6'd1;
          if (!switch_busy && !switch_load) begin
            reg_ack <= 1'b1;
            state   <= IDLE;
          end else if (wait_cycles == 6'(TIMEOUT) || proc_in_reset) begin
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            state   <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end

endmodule
