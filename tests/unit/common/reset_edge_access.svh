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
// The including module must declare ETH_PERIOD and the reg_ bus signals before this file.
// The request is sampled by the clk_eth edge at `when`. The answer is sampled in mid-cycle, where it
// is stable, and must come within the master's 64 cycles.
task automatic access_at(input longint when, input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                         output bit answered, output bit err, output logic [31:0] rdata);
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
      answered = 1'b1;
      err      = reg_err;
      rdata    = reg_rdata;
      return;
    end
    #(ETH_PERIOD);
  end
endtask
