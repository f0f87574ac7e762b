// TIME AND EDGES
task automatic wait_until(input longint t);
  longint now;
  now = longint'($time);
  if (t > now) #(t - now);
endtask

function automatic longint next_edge(input longint period, input longint phase, input longint after);
  if (after < phase) return phase;
  return phase + ((after - phase) / period + 1) * period;
endfunction

// REGISTER BUS
// The including module must declare ETH_PERIOD, errors, the reg_ bus signals and page_ack (one bit
// per page on the bus) before this file.
// The request is sampled by the clk_eth edge at `when`. The answer is sampled in mid-cycle, where it
// is stable, and must come within the master's 64 cycles.
longint answer_edge = -1;          // clk_eth edge that ends the cycle of the last answer taken

task automatic access_at(input longint when, input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                         output bit answered, output bit err, output logic [31:0] rdata);
  // A caller that comes too late would put the request on a later edge than the case intends.
  if (longint'($time) > when - ETH_PERIOD / 2) begin
    $display("ERROR: request to %h for the clk_eth edge at %0t presented at %0t, after that edge", addr, when, $time);
    errors++;
  end
  wait_until(when - ETH_PERIOD / 2);
  reg_req   = 1'b1;
  reg_wr    = write;
  reg_addr  = addr;
  reg_wdata = wdata;
  #(ETH_PERIOD);
  reg_req   = 1'b0;
  answered  = 1'b0;
  err       = 1'b1;
  rdata     = '0;
  for (int cycle = 0; cycle < 64; cycle++) begin
    if (reg_ack) begin
      answered    = 1'b1;
      err         = reg_err;
      rdata       = reg_rdata;
      answer_edge = longint'($time) + ETH_PERIOD / 2;
      return;
    end
    #(ETH_PERIOD);
  end
endtask

// BUS MONITOR
// Every acknowledge must be the one answer that access_at took, from one page. The pages drive
// their acknowledge from registers, so the value sampled at an edge is that of the cycle it ends.
always @(posedge clk_eth) begin
  if ($countones(page_ack) > 1) begin
    $display("ERROR: pages %b answer at once at %0t", page_ack, $time);
    errors++;
  end
  if (page_ack != '0 && longint'($time) != answer_edge) begin
    $display("ERROR: acknowledge from pages %b outside its answer cycle, in the cycle ending at %0t", page_ack, $time);
    errors++;
  end
end
