# Routed delays into and out of the PLLs of the image's clock generator at both speed grades, and
# whether PLL_LL cancels the general routing that takes frame clock 0 to it.
CLOCK_BUILD := build/clock_probe
CLOCK_CASE  := tests/cases/clock_probe
CLOCK_CELLS := $(shell yosys-config --datdir)/ecp5
CLOCK_PORTS := link_frame\[[0-3]\]|osc_25m|trig_data\[[0-5]\]|trig_clk\[[01]\]|rgmii_txc

# CLOCK_PROBE_IMAGE names the routed design of a full-size run, whose own routes into the PLLs are
# then timed and checked as well.
CLOCK_PROBE_IMAGE ?=

.PHONY: clock-probe clock-probe-bad frame-route-bad

$(CLOCK_BUILD)/probe.json: $(CLOCK_CASE)/clock_probe.sv rtl/top/clock_gen.sv
	mkdir -p $(CLOCK_BUILD)
	yosys -q -l $(CLOCK_BUILD)/synth.log -p "read_slang $(CLOCK_CELLS)/cells_bb.v rtl/top/clock_gen.sv \
	  $(CLOCK_CASE)/clock_probe.sv --top clock_probe; synth_ecp5 -top clock_probe -json $@"

# Outside CI. One netlist serves both speed grades, as in the image, and the frame clock route into
# PLL_LL is bound as in the image.
clock-probe: $(CLOCK_BUILD)/probe.json flow/frame_clock_route.py flow/clock_probe_routes.py flow/clock_probe.py
	rm -f $(CLOCK_BUILD)/*.log $(CLOCK_BUILD)/*.txt
	grep -E '"($(CLOCK_PORTS))"' constraints/scp.lpf > $(CLOCK_BUILD)/probe.lpf
	for speed in 8 7; do \
	  CLOCK_PROBE_IMAGE=$(CLOCK_PROBE_IMAGE) nextpnr-ecp5 --85k --package CABGA554 --speed $$speed \
	    --json $(CLOCK_BUILD)/probe.json --lpf $(CLOCK_BUILD)/probe.lpf --router router2 \
	    --pre-route flow/frame_clock_route.py --post-route flow/clock_probe_routes.py \
	    --report $(CLOCK_BUILD)/report$$speed.json \
	    -l $(CLOCK_BUILD)/pnr$$speed.log > $(CLOCK_BUILD)/routes$$speed.txt 2>&1; \
	  echo "nextpnr exit status $$?" >> $(CLOCK_BUILD)/routes$$speed.txt; \
	done
	python3 flow/clock_probe.py $(CLOCK_BUILD) 8 7

# The 120 MHz structure keeps the whole route, and the check must say so.
CLOCK_BAD := $(CLOCK_BUILD)/bad

clock-probe-bad: $(CLOCK_CASE)/clock_probe.sv rtl/top/clock_gen.sv flow/frame_clock_route.py flow/clock_probe_routes.py \
  flow/clock_probe.py
	mkdir -p $(CLOCK_BAD)
	rm -f $(CLOCK_BAD)/*.json $(CLOCK_BAD)/*.log $(CLOCK_BAD)/*.txt
	grep -E '"($(CLOCK_PORTS))"' constraints/scp.lpf > $(CLOCK_BAD)/probe.lpf
	yosys -q -l $(CLOCK_BAD)/synth.log -p "read_slang $(CLOCK_CELLS)/cells_bb.v rtl/top/clock_gen.sv \
	  $(CLOCK_CASE)/clock_probe.sv --top clock_probe -G PROC80=0; synth_ecp5 -top clock_probe -json $(CLOCK_BAD)/probe.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(CLOCK_BAD)/probe.json --lpf $(CLOCK_BAD)/probe.lpf \
	  --router router2 --pre-route flow/frame_clock_route.py --post-route flow/clock_probe_routes.py \
	  -l $(CLOCK_BAD)/pnr8.log > $(CLOCK_BAD)/routes8.txt 2>&1; \
	echo "nextpnr exit status $$?" >> $(CLOCK_BAD)/routes8.txt
	! python3 flow/clock_probe.py $(CLOCK_BAD) 8 > $(CLOCK_BAD)/check.txt
	cat $(CLOCK_BAD)/check.txt
	grep -q "WRONG" $(CLOCK_BAD)/check.txt

# A wire of the frame clock route that another net holds must stop the run before routing.
CLOCK_TAKEN := $(CLOCK_BUILD)/taken

frame-route-bad: $(CLOCK_BUILD)/probe.json flow/frame_clock_route.py $(CLOCK_CASE)/route_taken.py
	mkdir -p $(CLOCK_TAKEN)
	rm -f $(CLOCK_TAKEN)/*.log $(CLOCK_TAKEN)/*.txt
	grep -E '"($(CLOCK_PORTS))"' constraints/scp.lpf > $(CLOCK_TAKEN)/probe.lpf
	! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(CLOCK_BUILD)/probe.json --lpf $(CLOCK_TAKEN)/probe.lpf \
	  --router router2 --pre-route $(CLOCK_CASE)/route_taken.py --pre-route flow/frame_clock_route.py \
	  -l $(CLOCK_TAKEN)/pnr8.log > $(CLOCK_TAKEN)/out.txt 2>&1
	grep "RouteError: X2/Y41/V06S0003 is already taken by osc_25m" $(CLOCK_TAKEN)/out.txt
	! grep -q "Running router2" $(CLOCK_TAKEN)/pnr8.log
