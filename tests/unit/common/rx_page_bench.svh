// CLOCKS
// The including module must declare PROC_PERIOD, errors and GROUPS (from scp_pkg) before this file.
// Edges never coincide across clocks, so the edge that first sees a release is unambiguous. A
// reset falls 1 ps after the edge of its own clock that releases it, as a register output does.
localparam longint ETH_PERIOD  = 8000;
localparam longint ETH_PHASE   = 1300;
localparam longint WORD_PERIOD = 12500;
localparam longint PROC_PHASE  = 500;
localparam longint WORD_PHASE [2] = '{3700, 9100};

logic clk_eth = 1'b0;
logic clk_proc = 1'b0;
logic [1:0] clk_side = '0;
logic [GROUPS-1:0] clk_word;

initial begin
  #(ETH_PHASE);
  forever begin clk_eth = 1'b1; #(ETH_PERIOD / 2); clk_eth = 1'b0; #(ETH_PERIOD / 2); end
end

initial begin
  #(PROC_PHASE);
  forever begin clk_proc = 1'b1; #(PROC_PERIOD / 2); clk_proc = 1'b0; #(PROC_PERIOD / 2); end
end

for (genvar side = 0; side < 2; side++) begin : g_side_clock
  initial begin
    #(WORD_PHASE[side]);
    forever begin clk_side[side] = 1'b1; #(WORD_PERIOD / 2); clk_side[side] = 1'b0; #(WORD_PERIOD / 2); end
  end
end

assign clk_word = {clk_side[1], clk_side[1], clk_side[0], clk_side[0]};

// RESETS
logic              rst_eth = 1'b1;
logic [1:0]        rst_side = '1;
logic              rst_proc = 1'b1;
logic [GROUPS-1:0] rst_word;

assign rst_word = {rst_side[1], rst_side[1], rst_side[0], rst_side[0]};

// REGISTER BUS
logic        reg_req = 1'b0;
logic        reg_wr = 1'b0;
logic [15:0] reg_addr = '0;
logic [31:0] reg_wdata = '0;
logic        reg_ack;
logic        reg_err;
logic [31:0] reg_rdata;
logic [0:0]  page_ack;

assign page_ack = reg_ack;

`include "reset_edge_access.svh"
