// Register decoder testbench: a request in the first cycle after the Ethernet reset ends, and in its last cycle.
`timescale 1ps / 1ps
module tb_decode_reset;

  localparam longint PERIOD = 8000;

  logic clk_eth = 1'b0;
  always #(PERIOD / 2) clk_eth = ~clk_eth;

  // DEVICE UNDER TEST
  logic               rst_eth = 1'b1;
  logic               reg_req = 1'b0;
  logic               reg_wr = 1'b0;
  logic [15:0]        reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_ack;
  logic               reg_err;
  logic [31:0]        reg_rdata;
  logic [15:0]        page_req;
  logic [15:0]        page_wr;
  logic [15:0][15:0]  page_addr;
  logic [15:0][31:0]  page_wdata;
  wire  [15:0]        page_ack;
  wire  [15:0]        page_err;
  wire  [15:0][31:0]  page_rdata;

  int errors = 0;
  int checks = 0;

  reg_decode #(.PAGES_PRESENT(16'h01FF), .PAGES_LOCAL(16'h0100)) dut (.*);

  // PAGES
  // Every page answers in the cycle after its request, with a value made from
  // its bus, and refuses offset 0xFFF. Page 8 takes the master's bus directly.
  int page_requests [16];

  function automatic logic [31:0] answer_of(input int page, input logic wr, input logic [15:0] addr,
                                            input logic [31:0] wdata);
    return {4'(page), 3'd0, wr, addr[11:0] ^ 12'hA5A, wdata[11:0]};
  endfunction

  for (genvar p = 0; p < 16; p++) begin : g_page
    logic        request;
    logic        wr;
    logic [15:0] addr;
    logic [31:0] wdata;

    if (p == 8) begin : g_local
      assign request = reg_req && reg_addr[15:12] == 4'(p);
      assign wr      = reg_wr;
      assign addr    = reg_addr;
      assign wdata   = reg_wdata;
    end else begin : g_remote
      assign request = page_req[p];
      assign wr      = page_wr[p];
      assign addr    = page_addr[p];
      assign wdata   = page_wdata[p];
    end

    if (p <= 8) begin : g_present
      logic        ack;
      logic        err;
      logic [31:0] rdata;

      always_ff @(posedge clk_eth or posedge rst_eth)
        if (rst_eth) begin
          ack   <= 1'b0;
          err   <= 1'b0;
          rdata <= '0;
        end else begin
          ack   <= request;
          err   <= request && addr[11:0] == 12'hFFF;
          rdata <= request ? answer_of(p, wr, addr, wdata) : 32'd0;
        end

      assign page_ack[p]   = ack;
      assign page_err[p]   = err;
      assign page_rdata[p] = rdata;

      always @(posedge clk_eth)
        if (request && !rst_eth) begin
          page_requests[p]++;
          if (addr[15:12] != 4'(p)) begin
            $display("ERROR: page %0d took a request for address %h", p, addr);
            errors++;
          end
        end
    end else begin : g_absent
      assign page_ack[p]   = 1'b0;
      assign page_err[p]   = 1'b0;
      assign page_rdata[p] = '0;
    end
  end

  // ANSWERS
  int          acks = 0;
  longint      ack_time;
  logic        ack_err;
  logic [31:0] ack_rdata;

  always @(posedge clk_eth)
    if (reg_ack) begin
      acks++;
      ack_time  = $time;
      ack_err   = reg_err;
      ack_rdata = reg_rdata;
    end

  // RESET CASE
  // The reset falls 1 ps after the edge at release_time, as a register output does, so the edge one
  // period later is the first out of reset. The request is sampled at edge_index periods after that edge (-1 is the last edge
  // in reset).
  task automatic reset_case(input int page, input int edge_index, input bit wr, input logic [11:0] offset);
    longint      release_time;
    longint      request_time;
    logic [15:0] addr;
    logic [31:0] wdata;
    int          expected_delay;
    bit          expect_err;

    addr  = {4'(page), offset};
    wdata = $urandom();
    @(posedge clk_eth);
    rst_eth <= 1'b1;
    repeat (6) @(posedge clk_eth);
    foreach (page_requests[p]) page_requests[p] = 0;
    acks = 0;

    release_time = $time + 4 * PERIOD;
    request_time = release_time + PERIOD + edge_index * PERIOD;
    fork
      begin
        #(release_time + 1 - $time);
        rst_eth = 1'b0;
      end
      begin
        #(request_time - PERIOD / 2 - $time);
        reg_req   = 1'b1;
        reg_wr    = wr;
        reg_addr  = addr;
        reg_wdata = wdata;
        #(PERIOD);
        reg_req   = 1'b0;
      end
    join
    repeat (70) @(posedge clk_eth);

    checks++;
    if (edge_index < 0) begin
      if (acks != 0 || page_requests[page] != 0) begin
        $display("ERROR: page %0d, request in the last reset cycle: %0d answers, %0d page requests, expected none",
                 page, acks, page_requests[page]);
        errors++;
      end
      $display("page %0d, request in the last cycle of the Ethernet reset: not taken", page);
      return;
    end

    expected_delay = page > 8 ? 2 : (page == 8 ? 2 : 5);
    expect_err     = page > 8 || offset == 12'hFFF;
    if (acks != 1 || (page <= 8 && page_requests[page] != 1)) begin
      $display("ERROR: page %0d, request at release edge %0d: %0d answers, %0d page requests, expected one each",
               page, edge_index, acks, page_requests[page]);
      errors++;
    end else if (ack_time - request_time != expected_delay * PERIOD) begin
      $display("ERROR: page %0d, request at release edge %0d answered after %0d cycles, expected %0d", page,
               edge_index, (ack_time - request_time) / PERIOD, expected_delay);
      errors++;
    end else if (ack_err != expect_err || (!expect_err && ack_rdata != answer_of(page, wr, addr, wdata))) begin
      $display("ERROR: page %0d, request at release edge %0d: err %0d data %h, expected err %0d data %h", page,
               edge_index, ack_err, ack_rdata, expect_err, answer_of(page, wr, addr, wdata));
      errors++;
    end
    $display("page %0d, request at release edge %0d: answered after %0d cycles, err %0d", page, edge_index,
             (ack_time - request_time) / PERIOD, ack_err);
  endtask

  initial begin
    repeat (4) @(posedge clk_eth);
    rst_eth <= 1'b0;
    repeat (4) @(posedge clk_eth);

    foreach (page_requests[p]) page_requests[p] = 0;
    for (int edge_index = -1; edge_index <= 2; edge_index++) begin
      reset_case(2, edge_index, 1'b0, 12'h123);
      reset_case(7, edge_index, 1'b1, 12'h040);
      reset_case(0, edge_index, 1'b1, 12'hFFF);
      reset_case(8, edge_index, 1'b0, 12'h00C);
      reset_case(12, edge_index, 1'b0, 12'h000);
    end

    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

endmodule
