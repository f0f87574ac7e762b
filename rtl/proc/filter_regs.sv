// Register page 3: staging window, copy and swap commands, filter status.
module filter_regs
  import scp_pkg::*;
(
  input  logic                     clk_eth,
  input  logic                     rst_eth,

  // register bus
  input  logic                     reg_req,
  input  logic                     reg_wr,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic                     reg_err,
  output logic [31:0]              reg_rdata,

  // processing side
  input  logic                     clk_proc,
  input  logic                     rst_proc,
  output logic                     command_enable,
  output logic                     swap_request,
  output logic [XNUM_W-1:0]        swap_target,     // target - 1
  output logic                     restore_request,
  output logic                     restore_bank,
  output logic                     copy_request,
  output logic [2:0]               copy_set,
  input  logic [9:0]               stage_address,
  output logic [15:0][COEF_W-1:0]  stage_word,
  input  logic                     active_bank,
  input  logic                     bank_restored,
  input  logic                     xnum_seen,
  input  logic [XNUM_W-1:0]        xnum_lead,
  input  logic [XNUM_W-1:0]        swap_xnum,
  input  logic                     swap_done_toggle,
  input  logic                     copy_done_toggle,
  input  logic                     copy_loaded,
  input  logic [2:0]               copied_set
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_STATUS      = 12'h000;
  localparam logic [11:0] ADDR_SWAP_TARGET = 12'h001;
  localparam logic [11:0] ADDR_SWAP_XNUM   = 12'h002;
  localparam logic [11:0] ADDR_COPY        = 12'h003;
  localparam logic [11:0] ADDR_STAGE_SET   = 12'h004;
  localparam logic [11:0] ADDR_XNUM        = 12'h005;

  // PROCESSING DOMAIN STATE
  // Commands are refused until the processing reset has been seen released for four cycles. The
  // command crossings restart from their reset state meanwhile, so a toggle left over from before
  // the reset is never taken as a new command.
  logic       proc_down;
  logic [3:0] ready_shift;
  logic       link_down;
  logic       rst_link;

  cdc_sync #(.RESET_VALUE(1'b1)) proc_reset_sync (
    .clk (clk_eth), .rst (rst_eth), .d (rst_proc), .q (proc_down)
  );

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      ready_shift <= '0;
      link_down   <= 1'b1;
    end else begin
      ready_shift <= proc_down ? 4'b0 : {ready_shift[2:0], 1'b1};
      link_down   <= !(&ready_shift) || proc_down;
    end

  assign rst_link = rst_eth || link_down;

  // processing side takes commands only once the register side has restarted its crossings
  logic proc_accept;

  cdc_sync accept_sync (.clk (clk_proc), .rst (rst_proc), .d (!link_down), .q (proc_accept));

  assign command_enable = proc_accept;

  // STATUS FROM THE PROCESSING DOMAIN
  localparam int STATUS_W = 2 * XNUM_W + 9;

  logic [STATUS_W-1:0] status_proc;
  logic                status_busy;
  logic [STATUS_W-1:0] status;
  logic                status_update;
  logic                status_fresh;

  assign status_proc = {bank_restored, xnum_seen, xnum_lead, copied_set, copy_loaded, copy_done_toggle, swap_done_toggle,
                        active_bank, swap_xnum};

  // The status is sent again as soon as each transfer ends, because the crossing number in it moves
  // every crossing.
  cdc_bus #(.WIDTH(STATUS_W)) status_bus (
    .clk_src    (clk_proc),
    .rst_src    (rst_proc),
    .data_src   (status_proc),
    .load_src   (1'b1),
    .busy_src   (status_busy),
    .clk_dst    (clk_eth),
    .rst_dst    (rst_link),
    .data_dst   (status),
    .update_dst (status_update)
  );

  logic              status_restored;
  logic              status_seen;
  logic [XNUM_W-1:0] status_xnum;
  logic [2:0]        status_copied_set;
  logic              status_copy_loaded;
  logic              status_copy_done;
  logic              status_swap_done;
  logic              status_bank;
  logic [XNUM_W-1:0] status_swap_xnum;

  assign {status_restored, status_seen, status_xnum, status_copied_set, status_copy_loaded, status_copy_done,
          status_swap_done, status_bank, status_swap_xnum} = status;

  // Accesses wait for a status that was loaded after the restart and shows the bank restored. The
  // first status after the restart can be one that was already held in the crossing before it, so
  // it is used only to start the restore; the second is loaded after the restart was seen.
  logic status_any;

  always_ff @(posedge clk_eth or posedge rst_link)
    if (rst_link) begin
      status_any   <= 1'b0;
      status_fresh <= 1'b0;
    end else if (status_update) begin
      status_any   <= 1'b1;
      if (status_any && status_restored) status_fresh <= 1'b1;
    end

  // BANK RESTORE
  // The register side keeps the bank last reported in use, reset only with its own domain. After a
  // processing reset the processing side reports the bank as not restored, and this bank is sent back,
  // so a processing reset keeps the coefficients in use.
  // Only a status that shows the bank restored is kept. The processing reset clears the status
  // crossing's held word to bank 0, not restored, at once, and a transfer of that word can land in
  // the two clk_eth cycles before link_down rises.
  logic kept_bank;
  logic restore_update;
  logic restore_sent;
  logic restore_load;
  logic restore_busy;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth)                                             kept_bank <= 1'b0;
    else if (status_fresh && status_restored && !link_down)  kept_bank <= status_bank;

  // SWAP_XNUM is kept beside the bank, because the processing reset clears its own copy while the
  // bank is restored. Every swap changes the bank, so a new swap shows as a bank that differs from
  // the kept one, and the first status after an Ethernet reset is taken as it is.
  logic              kept_valid;
  logic [XNUM_W-1:0] kept_swap_xnum;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      kept_valid     <= 1'b0;
      kept_swap_xnum <= '0;
    end else if (status_fresh && status_restored && !link_down) begin
      kept_valid <= 1'b1;
      if (!kept_valid || status_bank != kept_bank) kept_swap_xnum <= status_swap_xnum;
    end

  assign restore_load = status_any && !status_restored && !restore_sent;

  always_ff @(posedge clk_eth or posedge rst_link)
    if (rst_link)          restore_sent <= 1'b0;
    else if (restore_load) restore_sent <= 1'b1;

  cdc_bus #(.WIDTH(1)) restore_bus (
    .clk_src    (clk_eth),
    .rst_src    (rst_link),
    .data_src   (kept_bank),
    .load_src   (restore_load),
    .busy_src   (restore_busy),
    .clk_dst    (clk_proc),
    .rst_dst    (rst_proc),
    .data_dst   (restore_bank),
    .update_dst (restore_update)
  );

  assign restore_request = restore_update && proc_accept;

  // REQUEST DECODE
  logic              req_q;
  logic              wr_q;
  logic [15:0]       addr_q;
  logic [31:0]       reg_wdata_q;
  logic              act_q;
  logic              act_error;
  logic              act_write;
  logic              act_stage;
  logic [11:0]       act_addr;
  logic [31:0]       act_wdata;
  logic [15:0]       act_select;
  logic [15:0]       act_enable;

  // A staging read is sent to the EBRs in the cycle after the request, a cycle ahead of the action,
  // so that its word can leave the EBR through the output register and still be answered three
  // cycles after the request. A read changes nothing, so it is sent before its error is known.
  logic stage_read;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      req_q      <= 1'b0;
      stage_read <= 1'b0;
    end else begin
      req_q      <= reg_req && reg_addr[15:12] == PAGE_FILTER;
      stage_read <= reg_req && reg_addr[15:12] == PAGE_FILTER && !reg_wr
                    && (reg_addr[11:10] == 2'b01 || reg_addr[11:7] == 5'b10000);
    end

  always_ff @(posedge clk_eth)
    if (reg_req) begin
      wr_q        <= reg_wr;
      addr_q      <= reg_addr;
      reg_wdata_q <= reg_wdata;
    end

  // COMMANDS
  logic              swap_update;
  logic              copy_update;
  logic              swap_issue;
  logic              copy_issue;
  logic              swap_pending;
  logic              copy_busy;
  logic              swap_load;
  logic              copy_load;
  logic              swap_bus_busy;
  logic              copy_bus_busy;
  logic [XNUM_W-1:0] target_written;
  logic [2:0]        set_requested;
  logic [2:0]        stage_set;

  assign swap_pending = swap_issue ^ status_swap_done;
  assign copy_busy    = copy_issue ^ status_copy_done;

  // Each command carries a valid bit, so that a clk_eth reset just after it cannot pass the reset
  // word on as a swap decided at crossing 0 or a copy of set 0.
  logic swap_word_valid;
  logic copy_word_valid;

  cdc_bus #(.WIDTH(XNUM_W + 1), .VALID_BIT(1'b1)) swap_bus (
    .clk_src    (clk_eth),
    .rst_src    (rst_link),
    .data_src   ({1'b1, act_wdata - 32'd1}),
    .load_src   (swap_load),
    .busy_src   (swap_bus_busy),
    .clk_dst    (clk_proc),
    .rst_dst    (rst_proc),
    .data_dst   ({swap_word_valid, swap_target}),
    .update_dst (swap_update)
  );

  cdc_bus #(.WIDTH(4), .VALID_BIT(1'b1)) copy_bus (
    .clk_src    (clk_eth),
    .rst_src    (rst_link),
    .data_src   ({1'b1, act_wdata[2:0]}),
    .load_src   (copy_load),
    .busy_src   (copy_bus_busy),
    .clk_dst    (clk_proc),
    .rst_dst    (rst_proc),
    .data_dst   ({copy_word_valid, copy_set}),
    .update_dst (copy_update)
  );

  assign swap_request = swap_update && proc_accept;
  assign copy_request = copy_update && proc_accept;

  // Address and value checks are made as the request is captured, so that only the state-dependent
  // terms remain in the cycle that decides the error.
  logic        in_coef;
  logic        in_ped;
  logic        mapped;
  logic        read_only;
  logic        bad_value;
  logic        not_ahead;
  logic        refused;
  logic        error;
  logic [3:0]  ram;
  logic [9:0]  ram_address;

  always_ff @(posedge clk_eth)
    if (reg_req) begin
      in_coef   <= reg_addr[11:10] == 2'b01;
      in_ped    <= reg_addr[11:7] == 5'b10000;
      mapped    <= reg_addr[11:10] == 2'b01 || reg_addr[11:7] == 5'b10000 || reg_addr[11:0] <= ADDR_XNUM;
      read_only <= reg_addr[11:0] == ADDR_STATUS || reg_addr[11:0] == ADDR_SWAP_XNUM || reg_addr[11:0] == ADDR_XNUM;
      not_ahead  <= reg_wdata == status_xnum || (reg_wdata - status_xnum) >= 32'h8000_0000;
      bad_value <= 1'b0;
      if (reg_addr[11:10] == 2'b01)                   bad_value <= reg_wdata[31:17] != {15{reg_wdata[17]}};
      else if (reg_addr[11:7] == 5'b10000)            bad_value <= reg_wdata[31:14] != '0;
      else if (reg_addr[11:0] == ADDR_COPY ||
               reg_addr[11:0] == ADDR_STAGE_SET)      bad_value <= reg_wdata[31:3] != '0;

      // Staging layout: coefficient {cell, gain, half, tap} sits in EBR {cell[4:3], tap} at
      // {set, 0, cell[2:0], gain, half}; pedestal {cell, gain} sits in EBR {cell[4:3], gain} at {set, 1000, cell[2:0]}.
      // EBRs {j, *} feed row bus j, which writes supercells 8 j to 8 j + 7; these sit side by side on the
      // die, so each bus stays within one or two multiplier rows.
      if (reg_addr[11:10] == 2'b01) begin
        ram         <= {reg_addr[9:8], reg_addr[1:0]};
        ram_address <= {stage_set, 1'b0, reg_addr[7:5], reg_addr[4:3], reg_addr[2]};
      end else begin
        ram         <= {reg_addr[6:5], reg_addr[1:0]};
        ram_address <= {stage_set, 4'b1000, reg_addr[4:2]};
      end
    end

  always_comb begin
    refused = 1'b0;
    if (wr_q) begin
      case (addr_q[11:0])
        ADDR_SWAP_TARGET: refused = swap_pending || copy_busy || swap_bus_busy || !status_seen || not_ahead;
        ADDR_COPY:        refused = swap_pending || copy_busy || copy_bus_busy;
        default:          refused = (in_coef || in_ped) && copy_busy && set_requested == stage_set;
      endcase
    end
  end

  assign error = !mapped || (wr_q && (read_only || bad_value)) || refused || link_down || !status_fresh;

  // ACTION
  // The decode is registered before anything is written, so the error terms and the 16 EBR enables
  // are a cycle apart.
  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) act_q <= 1'b0;
    else         act_q <= req_q;

  // The read selection is decoded here, a cycle ahead of the read data register.
  logic [2:0] act_read;

  always_ff @(posedge clk_eth) begin
    act_read        <= (addr_q[11:0] <= ADDR_XNUM) ? addr_q[2:0] : 3'd7;
    act_error       <= error;
    act_write       <= req_q && wr_q;
    act_stage       <= in_coef || in_ped;
    act_addr        <= addr_q[11:0];
    act_wdata       <= reg_wdata_q;
    for (int e = 0; e < 16; e++)
      act_select[e] <= req_q && (in_coef || in_ped) && ram == e;
  end

  logic act_ok_write;

  // The error gates each EBR enable beside its EBR, because the 16 EBRs are spread over the die.
  assign act_enable = act_select & {16{!act_error}};

  assign act_ok_write = act_q && act_write && !act_error;
  assign swap_load    = act_ok_write && act_addr == ADDR_SWAP_TARGET;
  assign copy_load    = act_ok_write && act_addr == ADDR_COPY;

  // REGISTERS
  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      target_written <= '0;
      set_requested  <= '0;
      stage_set      <= '0;
    end else if (act_ok_write) begin
      case (act_addr)
        ADDR_SWAP_TARGET: target_written <= act_wdata;
        ADDR_COPY:        set_requested  <= act_wdata[2:0];
        ADDR_STAGE_SET:   stage_set      <= act_wdata[2:0];
        default: ;
      endcase
    end

  always_ff @(posedge clk_eth or posedge rst_link)
    if (rst_link) begin
      swap_issue <= 1'b0;
      copy_issue <= 1'b0;
    end else begin
      if (swap_load) swap_issue <= ~swap_issue;
      if (copy_load) copy_issue <= ~copy_issue;
    end

  // STAGING MEMORIES
  logic [COEF_W-1:0] stage_rdata;

  coef_stage stage (
    .clk_eth      (clk_eth),
    .eth_enable   (act_enable),
    .eth_write    (act_write),
    .eth_read     (stage_read),
    .eth_ram      (ram),
    .eth_address  (ram_address),
    .eth_wdata    (act_wdata[COEF_W-1:0]),
    .eth_rdata    (stage_rdata),
    .clk_proc     (clk_proc),
    .proc_address (stage_address),
    .proc_word    (stage_word)
  );

  // ANSWER
  logic        ack_q;
  logic        err_q;
  logic        from_coef;
  logic        from_ped;
  logic [31:0] rdata_q;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      ack_q <= 1'b0;
      err_q <= 1'b0;
    end else begin
      ack_q <= act_q;
      err_q <= act_q && act_error;
    end

  always_ff @(posedge clk_eth) begin
    from_coef <= act_stage && !act_write && act_addr[11:10] == 2'b01;
    from_ped  <= act_stage && !act_write && act_addr[11:10] == 2'b10;
    case (act_read)
      ADDR_STATUS[2:0]:      rdata_q <= {25'b0, status_copied_set, status_copy_loaded, copy_busy, swap_pending, status_bank};
      ADDR_SWAP_TARGET[2:0]: rdata_q <= target_written;
      ADDR_SWAP_XNUM[2:0]:   rdata_q <= kept_swap_xnum;
      ADDR_COPY[2:0]:        rdata_q <= {29'b0, set_requested};
      ADDR_STAGE_SET[2:0]:   rdata_q <= {29'b0, stage_set};
      ADDR_XNUM[2:0]:        rdata_q <= status_xnum;
      default:               rdata_q <= '0;
    endcase
  end

  // The answer is registered once more in the page, because the table read's select and the pick
  // of the source reached the decoder's answer register over five LUT levels in 10.9 to 12.0 ns.
  logic [31:0] answer_value;

  always_comb begin
    answer_value = '0;
    if (ack_q && !err_q) begin
      if (from_coef)     answer_value = {{(32 - COEF_W){stage_rdata[COEF_W-1]}}, stage_rdata};
      else if (from_ped) answer_value = {{(32 - PED_W){1'b0}}, stage_rdata[PED_W-1:0]};
      else               answer_value = rdata_q;
    end
  end

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= ack_q;
      reg_err   <= err_q;
      reg_rdata <= answer_value;
    end

endmodule
