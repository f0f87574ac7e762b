READOUT_BUILD  := build/readout
READOUT_RTL    := rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/cdc_bus.sv rtl/common/copy_reg.sv \
                  rtl/readout/accept_capture.sv rtl/readout/latency_buffer.sv rtl/readout/event_builder.sv \
                  rtl/readout/event_fifo.sv rtl/readout/event_stream.sv rtl/readout/readout_regs.sv \
                  rtl/readout/readout.sv
MONITOR_RTL    := rtl/readout/monitor_hist.sv rtl/readout/monitor_calib.sv rtl/readout/monitor_counters.sv \
                  rtl/readout/monitor_access.sv rtl/readout/monitor_regs.sv rtl/readout/monitor.sv
READOUT_TB     := sim/prims/DP16KD.v tests/unit/readout/tb_readout.sv
READOUT_VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_readout -O2

CI_TARGETS     += readout-ci

readout-ci: readout-test readout-planted readout-parts readout-bc

.PHONY: readout-ci readout-test readout-sim readout-parts readout-bc readout-reset readout-test-proc120 readout-reset-plant readout-lint readout-planted \
        readout-ooc readout-ooc-proc120 monitor-ooc monitor-ooc-proc120

# The testbenches default to the image's 80 MHz structure (two slots). PROC80=0, the 120 MHz
# reference structure with three slots, runs outside CI.
READOUT_FORM ?=
READOUT_NAME ?=

readout-test: readout-lint readout-sim readout-reset

readout-test-proc120:
	$(MAKE) -f flow/readout.mk readout-sim readout-reset readout-parts readout-bc READOUT_FORM=-GPROC80=0 READOUT_NAME=_proc120

readout-lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module readout $(READOUT_RTL) sim/prims/DP16KD.v
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module monitor \
	  rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv $(MONITOR_RTL)

readout-sim:
	mkdir -p $(READOUT_BUILD)
	verilator $(READOUT_VFLAGS) $(READOUT_FORM) --Mdir $(READOUT_BUILD)/sim$(READOUT_NAME) $(READOUT_RTL) $(MONITOR_RTL) $(READOUT_TB)
	$(READOUT_BUILD)/sim$(READOUT_NAME)/Vtb_readout | tee $(READOUT_BUILD)/sim$(READOUT_NAME).log
	grep -q '^PASS' $(READOUT_BUILD)/sim$(READOUT_NAME).log

# Cases of the same testbench run alone after its start-up: record_age writes ACCEPT_LATENCY 2,020
# to 2,040 and judges the data of every event against the age of its record, and accept_rule
# judges the rule flag across two bc_resets and a restart of the crossing domain. Every part runs,
# and the target fails if one of them does.
READOUT_PARTS ?= record_age accept_rule

readout-parts: readout-sim
	status=0; for part in $(READOUT_PARTS); do \
	  $(READOUT_BUILD)/sim$(READOUT_NAME)/Vtb_readout +part=$$part > $(READOUT_BUILD)/$$part$(READOUT_NAME).log 2>&1; \
	  grep -m 5 '^FAIL' $(READOUT_BUILD)/$$part$(READOUT_NAME).log; \
	  grep -q '^PASS' $(READOUT_BUILD)/$$part$(READOUT_NAME).log && echo "PASS readout part $$part" \
	    || { echo "FAIL readout part $$part, $(READOUT_BUILD)/$$part$(READOUT_NAME).log"; status=1; }; \
	done; exit $$status

# Accepts across bc resets, with the record written 1, 9 and 12 clk_proc cycles after its crossing
# starts (up to 6 crossings in the image). Every delay runs, and the target fails if one of them does.
READOUT_BC_DELAYS ?= 1 9 12
READOUT_BC_VFLAGS := $(subst tb_readout,tb_readout_bc,$(READOUT_VFLAGS))

readout-bc:
	mkdir -p $(READOUT_BUILD)
	verilator $(READOUT_BC_VFLAGS) $(READOUT_FORM) --Mdir $(READOUT_BUILD)/bc$(READOUT_NAME) $(READOUT_RTL) \
	  sim/prims/DP16KD.v tests/unit/readout/tb_readout_bc.sv > $(READOUT_BUILD)/bc$(READOUT_NAME)_build.log 2>&1 \
	  || { tail -20 $(READOUT_BUILD)/bc$(READOUT_NAME)_build.log; exit 1; }
	status=0; for delay in $(READOUT_BC_DELAYS); do \
	  log=$(READOUT_BUILD)/bc$(READOUT_NAME)_delay$$delay.log; \
	  $(READOUT_BUILD)/bc$(READOUT_NAME)/Vtb_readout_bc +write_delay=$$delay > $$log 2>&1; \
	  grep -m 5 '^FAIL' $$log; grep '^INFO' $$log | tail -n 1; \
	  grep -q '^PASS' $$log && echo "PASS readout bc reset, write delay $$delay" \
	    || { echo "FAIL readout bc reset, write delay $$delay, $$log"; status=1; }; \
	done; exit $$status

# Pages 6 and 7, the event FIFO and the accept capture at the end of a crossing, processing or Ethernet reset.
READOUT_RESET_RTL := rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/cdc_bus.sv rtl/common/copy_reg.sv rtl/readout/accept_capture.sv \
                     rtl/readout/event_fifo.sv rtl/readout/readout_regs.sv $(MONITOR_RTL) sim/prims/DP16KD.v \
                     tests/unit/readout/tb_readout_reset.sv
READOUT_RESET_VFLAGS := $(subst tb_readout,tb_readout_reset,$(READOUT_VFLAGS)) -Itests/unit/common

readout-reset:
	mkdir -p $(READOUT_BUILD)
	verilator $(READOUT_RESET_VFLAGS) $(READOUT_FORM) --Mdir $(READOUT_BUILD)/reset$(READOUT_NAME) $(READOUT_RESET_RTL) \
	  > $(READOUT_BUILD)/reset$(READOUT_NAME)_build.log
	$(READOUT_BUILD)/reset$(READOUT_NAME)/Vtb_readout_reset | tee $(READOUT_BUILD)/reset$(READOUT_NAME).log
	grep -q '^PASS' $(READOUT_BUILD)/reset$(READOUT_NAME).log

# Each fault removes a reset gate in a copy, and the reset testbench must report the failure named.
# Outside CI.
readout-reset-plant:
	for fault in held capture latency issue read write; do \
	  dir=$(READOUT_BUILD)/reset-plant/$$fault; rm -rf $$dir; mkdir -p $$dir; cp rtl/readout/*.sv $$dir/; \
	  case $$fault in \
	    held)    file=accept_capture.sv; sed -i "s/      held_accept <= 1'b0;/      held_accept <= accept_xing;/" $$dir/$$file; \
	             expect='crossing reset, accept at release edge -1: 1 accepts';; \
	    capture) file=accept_capture.sv; sed -i "s/      captured        <= 1'b0;/      captured        <= capture;/; s/      cdc_accept      <= 1'b0;/      cdc_accept      <= held_accept;/" $$dir/$$file; \
	             expect='processing reset, capture at release edge -1: 1 accepts';; \
	    latency) file=readout_regs.sv; sed -i "/A_ACCEPT_LATENCY:/{n;s/            if (proc_in_reset)/            if (1'b0)/}" $$dir/$$file; \
	             expect='ACCEPT_LATENCY.*in the last cycle of the reset';; \
	    issue)   file=event_fifo.sv; sed -i "s/      read_issue    <= 1'b0;/      read_issue    <= rd_en;/" $$dir/$$file; \
	             expect='a read in reset changed the read word';; \
	    read)    file=event_fifo.sv; sed -i "s/      rd_ptr       <= '0;/      rd_ptr       <= rd_ptr;/" $$dir/$$file; \
	             expect='Ethernet reset.*not the first word of event';; \
	    write)   file=event_fifo.sv; sed -i "s/      wr_ptr        <= '0;/      wr_ptr        <= wr_ptr;/" $$dir/$$file; \
	             expect='Ethernet reset.*not the first word of event';; \
	  esac; \
	  if cmp -s $$dir/$$file rtl/readout/$$file; then echo "FAIL fault $$fault was not planted"; exit 1; fi; \
	  verilator $(READOUT_RESET_VFLAGS) --Mdir $$dir/sim \
	    $$(echo $(READOUT_RESET_RTL) | sed "s|rtl/readout/|$$dir/|g") > $$dir/build.log 2>&1 || { echo "FAIL fault $$fault does not build"; exit 1; }; \
	  $$dir/sim/Vtb_readout_reset > $$dir/sim.log 2>&1; \
	  grep -q "$$expect" $$dir/sim.log || { echo "FAIL fault $$fault was not caught"; exit 1; }; \
	  echo "fault $$fault caught: $$(grep -m 1 "$$expect" $$dir/sim.log)"; \
	done

# OUT-OF-CONTEXT TIMING
# DP16KD is instantiated by name; its parameters come from the yosys cell library, and the cell
# stays a black box for synth_ecp5.
# The processing clock is timed about a third above its rate: 107 MHz for 80 MHz on speed grade 7,
# and 160 MHz for the 120 MHz reference structure on grade 8. The Ethernet and crossing clocks get
# the same margin.
READOUT_CELLS  := -v $(shell yosys-config --datdir)/ecp5/cells_sim.v -Wno-duplicate-definition --blackboxed-module DP16KD

readout-ooc-proc120:
	mkdir -p $(READOUT_BUILD)/ooc_proc120
	yosys -q -l $(READOUT_BUILD)/ooc_proc120/synth.log -p "read_slang $(READOUT_CELLS) $(READOUT_RTL) --top readout -G SLOTS=3; \
	  synth_ecp5 -nowidelut -top readout -json $(READOUT_BUILD)/ooc_proc120/readout.json; \
	  tee -q -o $(READOUT_BUILD)/ooc_proc120/utilization.txt stat"
	printf 'ctx.addClock("clk_proc", 160)\nctx.addClock("clk_eth", 166)\nctx.addClock("clk_xing", 53)\n' \
	  > $(READOUT_BUILD)/ooc_proc120/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
	  --json $(READOUT_BUILD)/ooc_proc120/readout.json --pre-pack $(READOUT_BUILD)/ooc_proc120/clocks.py \
	  --report $(READOUT_BUILD)/ooc_proc120/report.json -l $(READOUT_BUILD)/ooc_proc120/pnr.log > /dev/null
	grep -E "Max frequency for clock|DP16KD|LUT4|TRELLIS_COMB" $(READOUT_BUILD)/ooc_proc120/pnr.log | tail -n 12

readout-ooc:
	mkdir -p $(READOUT_BUILD)/ooc
	yosys -q -l $(READOUT_BUILD)/ooc/synth.log -p "read_slang $(READOUT_CELLS) $(READOUT_RTL) --top readout -G SLOTS=2; \
	  synth_ecp5 -nowidelut -top readout -json $(READOUT_BUILD)/ooc/readout.json; \
	  tee -q -o $(READOUT_BUILD)/ooc/utilization.txt stat"
	printf 'ctx.addClock("clk_proc", 107)\nctx.addClock("clk_eth", 166)\nctx.addClock("clk_xing", 53)\n' \
	  > $(READOUT_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 \
	  --json $(READOUT_BUILD)/ooc/readout.json --pre-pack $(READOUT_BUILD)/ooc/clocks.py \
	  --report $(READOUT_BUILD)/ooc/report.json -l $(READOUT_BUILD)/ooc/pnr.log > /dev/null
	grep -E "Max frequency for clock|DP16KD|LUT4|TRELLIS_COMB" $(READOUT_BUILD)/ooc/pnr.log | tail -n 12

# The monitor alone, with the same margins: 107 MHz (160 MHz for the 120 MHz structure) for the
# processing clock and 166 MHz for the Ethernet clock.
MONITOR_OOC_PROC120 := $(READOUT_BUILD)/monitor_ooc_proc120

monitor-ooc-proc120:
	mkdir -p $(MONITOR_OOC_PROC120)
	yosys -q -l $(MONITOR_OOC_PROC120)/synth.log -p "read_slang $(READOUT_CELLS) rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv \
	  $(MONITOR_RTL) --top monitor -G SLOTS=3; synth_ecp5 -nowidelut -top monitor -json $(MONITOR_OOC_PROC120)/monitor.json; \
	  tee -q -o $(MONITOR_OOC_PROC120)/utilization.txt stat"
	printf 'ctx.addClock("clk_proc", 160)\nctx.addClock("clk_eth", 166)\n' > $(MONITOR_OOC_PROC120)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
	  --json $(MONITOR_OOC_PROC120)/monitor.json --pre-pack $(MONITOR_OOC_PROC120)/clocks.py \
	  --report $(MONITOR_OOC_PROC120)/report.json -l $(MONITOR_OOC_PROC120)/pnr.log > /dev/null
	grep -E "Max frequency for clock|DP16KD|LUT4|TRELLIS_COMB" $(MONITOR_OOC_PROC120)/pnr.log | tail -n 8

MONITOR_OOC := $(READOUT_BUILD)/monitor_ooc

monitor-ooc:
	mkdir -p $(MONITOR_OOC)
	yosys -q -l $(MONITOR_OOC)/synth.log -p "read_slang $(READOUT_CELLS) rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv \
	  $(MONITOR_RTL) --top monitor -G SLOTS=2; synth_ecp5 -nowidelut -top monitor -json $(MONITOR_OOC)/monitor.json; \
	  tee -q -o $(MONITOR_OOC)/utilization.txt stat"
	printf 'ctx.addClock("clk_proc", 107)\nctx.addClock("clk_eth", 166)\n' > $(MONITOR_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 \
	  --json $(MONITOR_OOC)/monitor.json --pre-pack $(MONITOR_OOC)/clocks.py \
	  --report $(MONITOR_OOC)/report.json -l $(MONITOR_OOC)/pnr.log > /dev/null
	grep -E "Max frequency for clock|DP16KD|LUT4|TRELLIS_COMB" $(MONITOR_OOC)/pnr.log | tail -n 8

# PLANTED FAULTS
# Each fault is planted in a copy of the unit and the testbench must fail on it. The match fault
# (an accept whose count has not moved takes the next index) stays listed but is left out of the
# run, because it is equivalent: the builder opens only on a steady count and reads the count
# after the accept's own has arrived, so no accept reaches that branch.
READOUT_FAULTS ?= stale bypass lost rule decode steady restored
READOUT_FILES := accept_capture.sv latency_buffer.sv event_builder.sv event_fifo.sv event_stream.sv \
                 readout_regs.sv readout.sv monitor_hist.sv monitor_calib.sv monitor_counters.sv \
                 monitor_access.sv monitor_regs.sv monitor.sv

readout-planted:
	for fault in $(READOUT_FAULTS); do \
	  dir=$(READOUT_BUILD)/planted/$$fault; rm -rf $$dir; mkdir -p $$dir; cp rtl/readout/*.sv $$dir/; \
	  case $$fault in \
	    stale)  file=latency_buffer.sv; sed -i "s/      age_next = 2'd1;/      age_next = 2'd0;/" $$dir/$$file ;; \
	    bypass) file=monitor_hist.sv; sed -i "s/repeated\[r\]      <= (update_c\[r\]/repeated[r]      <= 1'b0 \&\& (update_c[r]/; s/(written_valid\[r\] \&\& written_address\[r\] == address_b\[r\]);/1'b0;/" $$dir/$$file ;; \
	    lost)   file=event_stream.sv; sed -i "/state != S_OPENING \&\& state != S_UP/{n;s/empty_end <= accept_count;/empty_end <= answered;/}" $$dir/$$file ;; \
	    match)  file=event_builder.sv; sed -i "s/? next_index : next_index - 1'b1;/? next_index : next_index;/" $$dir/$$file ;; \
	    rule)   file=event_builder.sv; sed -i "s/since_accept < RULE_WIDTH'(RULE_CYCLES)/since_accept < RULE_WIDTH'(1)/" $$dir/$$file ;; \
	    decode) file=monitor_regs.sv; sed -i "s/offset\[11:5\] == 7'h01;/offset[10:5] == 6'h01;/" $$dir/$$file ;; \
	    steady) file=event_builder.sv; sed -i "s/ \&\& steady == STEADY_WIDTH'(STEADY);/;/" $$dir/$$file ;; \
	    restored) file=latency_buffer.sv; sed -i "s/  assign window_ok_now = rec_group_ok \& {4{rec_restored}};/  assign window_ok_now = rec_group_ok;/" $$dir/$$file ;; \
	  esac; \
	  if cmp -s $$dir/$$file rtl/readout/$$file; then echo "FAIL fault $$fault was not planted"; exit 1; fi; \
	  verilator $(READOUT_VFLAGS) --Mdir $$dir/sim rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/cdc_bus.sv rtl/common/copy_reg.sv \
	    $(addprefix $$dir/,$(READOUT_FILES)) $(READOUT_TB) > $$dir/build.log 2>&1 || { echo "FAIL fault $$fault does not build"; exit 1; }; \
	  $$dir/sim/Vtb_readout > $$dir/sim.log 2>&1; \
	  if grep -q '^PASS' $$dir/sim.log; then echo "FAIL fault $$fault was not caught"; exit 1; fi; \
	  echo "fault $$fault caught: $$(grep -m 1 '^FAIL' $$dir/sim.log)"; \
	done
