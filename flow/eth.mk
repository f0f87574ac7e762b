ETH_BUILD := build/eth
ETH_RTL := rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/copy_reg.sv rtl/common/reset_sync.sv \
	rtl/eth/eth_pkg.sv rtl/eth/eth_rgmii_rx.sv rtl/eth/eth_rx_fifo.sv rtl/eth/eth_mac_rx.sv \
	rtl/eth/eth_ctrl.sv rtl/eth/eth_event.sv rtl/eth/eth_tx.sv rtl/eth/eth_rgmii_tx.sv \
	rtl/eth/eth_mdio.sv rtl/eth/eth_regs.sv rtl/eth/eth_top.sv
ETH_MODEL := tests/model_check/regproto.m

CI_TARGETS += eth-test

.PHONY: eth-model eth-test eth-lint eth-ooc model

model: eth-model

# MODEL CHECKING
# The shipped rule must pass at both sizes; the rule "any other number executes" and a
# planted missing replay check must each be caught, or the target fails.
eth-model:
	mkdir -p $(ETH_BUILD)/model
	cp $(ETH_MODEL) $(ETH_BUILD)/model/pass.m
	sed 's/REQUESTS : 2;/REQUESTS : 3;/; s/SLOTS    : 3;/SLOTS    : 4;/' $(ETH_MODEL) > $(ETH_BUILD)/model/large.m
	sed 's/REPLAY_ANY : false/REPLAY_ANY : true/' $(ETH_MODEL) > $(ETH_BUILD)/model/replay_any.m
	sed 's/PLANT_NO_REPLAY : false/PLANT_NO_REPLAY : true/' $(ETH_MODEL) > $(ETH_BUILD)/model/planted.m
	for m in pass large replay_any planted; do \
	  rumur --deadlock-detection stuck --output $(ETH_BUILD)/model/$$m.c $(ETH_BUILD)/model/$$m.m || exit 1; \
	  cc -O2 -mcx16 -o $(ETH_BUILD)/model/$$m $(ETH_BUILD)/model/$$m.c -lpthread || exit 1; \
	done
	timeout 300 $(ETH_BUILD)/model/pass > $(ETH_BUILD)/model/pass.log
	grep -H "No error found" $(ETH_BUILD)/model/pass.log
	timeout 300 $(ETH_BUILD)/model/large > $(ETH_BUILD)/model/large.log
	grep -H "No error found" $(ETH_BUILD)/model/large.log
	! timeout 300 $(ETH_BUILD)/model/replay_any > $(ETH_BUILD)/model/replay_any.log
	grep -H 'invariant "no write applied twice" failed' $(ETH_BUILD)/model/replay_any.log
	! timeout 300 $(ETH_BUILD)/model/planted > $(ETH_BUILD)/model/planted.log
	grep -H 'failed' $(ETH_BUILD)/model/planted.log

# LINT
# SYNCASYNCNET is off because the page 8 counters clear on rst_eth synchronously, which saves a
# LUT per counter bit; rst_eth lasts many cycles, so the clear always lands.
eth-lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-SYNCASYNCNET --top-module eth_top \
	  -y tests/unit/eth $(ETH_RTL) sim/prims/IDDRX1F.v tests/unit/eth/eth_prims.sv

# UNIT TEST
eth-test:
	mkdir -p $(ETH_BUILD)/sim
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module eth_top -GPHY_RESET_CYCLES=16 \
	  -Mdir $(ETH_BUILD)/sim -o eth_tb $(ETH_RTL) sim/prims/IDDRX1F.v tests/unit/eth/eth_prims.sv tests/unit/eth/eth_tb.cpp
	$(ETH_BUILD)/sim/eth_tb

# OUT OF CONTEXT
eth-ooc:
	rm -rf $(ETH_BUILD)/ooc
	mkdir -p $(ETH_BUILD)/ooc
	yosys -q -l $(ETH_BUILD)/ooc/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang $(ETH_RTL) --top eth_top -G DDR_CELLS=0; \
	  synth_ecp5 -top eth_top -json $(ETH_BUILD)/ooc/eth.json; tee -o $(ETH_BUILD)/ooc/stat.txt stat"
	printf 'for name in ("clk_eth", "clk_eth90", "clk_rx"):\n    ctx.addClock(name, 167)\n' > $(ETH_BUILD)/ooc/clocks.py
	status=0; for speed in 8 7; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $$speed --out-of-context --seed 1 \
	    --json $(ETH_BUILD)/ooc/eth.json --pre-pack $(ETH_BUILD)/ooc/clocks.py \
	    --report $(ETH_BUILD)/ooc/report_$$speed.json -l $(ETH_BUILD)/ooc/pnr_$$speed.log || status=1; \
	done; \
	grep -H "Max frequency for clock" $(ETH_BUILD)/ooc/pnr_8.log $(ETH_BUILD)/ooc/pnr_7.log; \
	exit $$status
