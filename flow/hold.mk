# Hold analysis of nextpnr on a register pair whose clocks differ by a chain of LUTs.
HOLD_BUILD := build/hold_probe
HOLD_CASE  := tests/cases/hold_probe
HOLD_CELLS := $(shell yosys-config --datdir)/ecp5

.PHONY: hold-probe

# The late-capture build has a hold violation and the late-launch build has none; the check
# fails unless nextpnr reports exactly the first. Outside CI.
hold-probe: $(HOLD_CASE)/hold_probe.sv $(HOLD_CASE)/hold_probe.lpf flow/hold_probe_clocks.py flow/hold_probe.py
	mkdir -p $(HOLD_BUILD)
	rm -f $(HOLD_BUILD)/*.json $(HOLD_BUILD)/*.log $(HOLD_BUILD)/*.txt
	for capture in 1 0; do \
	  yosys -q -l $(HOLD_BUILD)/synth$$capture.log -p "\
	    read_slang $(HOLD_CELLS)/cells_bb.v -v $(HOLD_CELLS)/cells_sim.v -Wno-duplicate-definition \
	      --blackboxed-module LUT4 $(HOLD_CASE)/hold_probe.sv --top hold_probe -G LATE_CAPTURE=$$capture; \
	    synth_ecp5 -top hold_probe -json $(HOLD_BUILD)/probe$$capture.json" || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(HOLD_BUILD)/probe$$capture.json \
	    --lpf $(HOLD_CASE)/hold_probe.lpf --post-route flow/hold_probe_clocks.py \
	    --report $(HOLD_BUILD)/report$$capture.json -l $(HOLD_BUILD)/pnr$$capture.log \
	    > $(HOLD_BUILD)/clocks$$capture.txt 2>&1; \
	  echo "nextpnr exit status $$?" >> $(HOLD_BUILD)/clocks$$capture.txt; \
	done
	python3 flow/hold_probe.py $(HOLD_BUILD)
