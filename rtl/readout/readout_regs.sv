// Readout register page: accept latency, busy threshold and bookkeeping status.
module readout_regs (
  input  logic        clk_eth,
  input  logic        rst_eth,

  // REGISTER BUS
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        page_ack,
  output logic        page_err,
  output logic [31:0] page_rdata,

  // ETHERNET CLOCK SIDE
  output logic [5:0]  busy_threshold,
  input  logic [2:0]  stream_state,
  input  logic        busy,
  input  logic        path_up,
  input  logic        close_timeout,
  input  logic [7:0]  outstanding,
  input  logic [7:0]  empty_pending,
  input  logic [31:0] next_event,
  input  logic [15:0] dropped,
  input  logic [9:0]  fifo_events,

  // PROCESSING CLOCK SIDE
  input  logic        clk_proc,
  input  logic        rst_proc,
  output logic [10:0] accept_latency
);

  localparam logic [3:0]  PAGE = 4'h6;
  localparam logic [11:0] A_ACCEPT_LATENCY = 12'h000;
  localparam logic [11:0] A_BUSY_THRESHOLD = 12'h001;
  localparam logic [11:0] A_STATUS         = 12'h002;
  localparam logic [11:0] A_PENDING        = 12'h003;
  localparam logic [11:0] A_EVENT_NUMBER   = 12'h004;
  localparam logic [11:0] A_FIFO_EVENTS    = 12'h005;
  localparam logic [11:0] A_MATCHING       = 12'h006;

  localparam logic [10:0] LATENCY_DEFAULT = 11'd1200;
  localparam logic [10:0] LATENCY_MAX     = 11'd2020;   // a lone accept stays inside the age guard
  localparam logic [5:0]  BUSY_DEFAULT    = 6'd18;
  localparam logic [5:0]  BUSY_MAX        = 6'd22;

  // PROCESSING DOMAIN RESET
  logic proc_in_reset;
  cdc_sync #(.RESET_VALUE(1'b1)) proc_reset_sync (.clk(clk_eth), .rst(rst_eth), .d(rst_proc), .q(proc_in_reset));

  // ACCESS
  logic [10:0] latency_reg;
  logic [11:0] offset;
  logic        hit;

  assign offset = reg_addr[11:0];
  assign hit    = reg_req && reg_addr[15:12] == PAGE;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      latency_reg    <= LATENCY_DEFAULT;
      busy_threshold <= BUSY_DEFAULT;
      page_ack       <= 1'b0;
      page_err       <= 1'b0;
      page_rdata     <= '0;
    end else begin
      page_ack   <= hit;
      page_err   <= 1'b0;
      page_rdata <= '0;
      if (hit)
        case (offset)
          A_ACCEPT_LATENCY:
            if (proc_in_reset)
              page_err <= 1'b1;
            else if (reg_wr) begin
              if (reg_wdata == '0 || reg_wdata > 32'(LATENCY_MAX)) page_err <= 1'b1;
              else latency_reg <= reg_wdata[10:0];
            end else
              page_rdata <= 32'(latency_reg);
          A_BUSY_THRESHOLD:
            if (reg_wr) begin
              if (reg_wdata == '0 || reg_wdata > 32'(BUSY_MAX)) page_err <= 1'b1;
              else busy_threshold <= reg_wdata[5:0];
            end else
              page_rdata <= 32'(busy_threshold);
          A_STATUS:
            if (reg_wr) page_err <= 1'b1;
            else page_rdata <= {24'd0, close_timeout, proc_in_reset, path_up, busy, 1'b0, stream_state};
          A_PENDING:
            if (reg_wr) page_err <= 1'b1;
            else page_rdata <= {16'd0, empty_pending, outstanding};
          A_EVENT_NUMBER:
            if (reg_wr) page_err <= 1'b1;
            else page_rdata <= next_event;
          A_FIFO_EVENTS:
            if (reg_wr) page_err <= 1'b1;
            else page_rdata <= 32'(fifo_events);
          A_MATCHING:
            if (reg_wr) page_err <= 1'b1;
            else page_rdata <= {16'd0, dropped};
          default:
            page_err <= 1'b1;
        endcase
    end

  // TRANSFER TO THE PROCESSING CLOCK
  // The value is sent again as soon as each transfer ends, so a processing-domain reset
  // alone is followed by the programmed value within a few cycles.
  logic latency_busy;
  logic latency_update;

  cdc_bus #(.WIDTH(11), .RESET_VALUE(LATENCY_DEFAULT)) latency_transfer (
    .clk_src (clk_eth), .rst_src (rst_eth), .data_src (latency_reg), .load_src (1'b1), .busy_src (latency_busy),
    .clk_dst (clk_proc), .rst_dst (rst_proc), .data_dst (accept_latency), .update_dst (latency_update)
  );

endmodule
