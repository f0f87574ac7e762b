BUILD := build/top
SEED  := $(shell cat flow/seed)
SEEDS := $(SEED) $(filter-out $(SEED),1 2 3 4)
RTL   := rtl/common/scp_pkg.sv $(sort $(filter-out rtl/common/scp_pkg.sv,$(shell find rtl -name '*.sv')))
STAGE := python3 flow/stage.py

.PHONY: all ci ci-top route-attempts-bad test-top test-top-plant test-cdc-take-plant pins check-pins check-pins-bad synth pnr pnr7 seeds seeds7 bit release crossings-bad endpoint-report-bad crossings-doc clean-top \
        lint docs pack faults router-settings-bad seed-table-bad floorplan-bad reset-loads reset-loads-bad reset-loads-rows
all: synth

# UNIT TARGETS
CI_TARGETS :=
include $(sort $(wildcard flow/*.mk))

# The test command: every CI target side by side, with a total line.
ci:
	python3 flow/ci.py

ci-top: check-pins check-pins-bad crossings-bad endpoint-report-bad router-settings-bad test-top synth reset-loads reset-loads-bad

# LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  -Wno-SYNCASYNCNET -Wno-GENUNNAMED -Wno-VARHIDDEN --top-module scp_top flow/lint.vlt \
	  $(shell yosys-config --datdir)/ecp5/cells_bb.v sim/prims/DP16KD.v $(RTL)

# DOCUMENTS
docs:
	python3 flow/check_docs.py doc/*.rst runs/*.rst README.rst

# PLANTED FAULTS
# F01 runs the whole receive-group testbench, which took 1,091 s in CI beside six place-and-route
# runs, so each fault has 1,500 s.
faults:
	python3 flow/plant_faults.py run --timeout 1500

# PIN AND BANK PLAN
pins:
	python3 flow/pinplan.py --lpf constraints/scp.lpf --doc doc/pin_plan.rst

# The committed constraints and pin plan must be exactly what the generator writes today.
check-pins:
	python3 flow/check_pins.py constraints/scp.lpf rtl/top/scp_top.sv
	mkdir -p $(BUILD)/pins
	python3 flow/pinplan.py --lpf $(BUILD)/pins/scp.lpf --doc $(BUILD)/pins/pin_plan.rst
	diff -u constraints/scp.lpf $(BUILD)/pins/scp.lpf
	diff -u doc/pin_plan.rst $(BUILD)/pins/pin_plan.rst

check-pins-bad:
	python3 flow/check_pins.py --expect-fail tests/cases/pins_bad.lpf rtl/top/scp_top.sv

# TOP-LEVEL AND COMMON UNIT TESTS
test-top:
	mkdir -p $(BUILD)/test
	iverilog -g2012 -o $(BUILD)/test/tb_supervisor.vvp tests/unit/top/tb_supervisor.sv \
	  rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/hold_timer.sv rtl/top/freq_meter.sv rtl/top/side_restart.sv rtl/top/supervisor.sv
	vvp -n $(BUILD)/test/tb_supervisor.vvp | tee $(BUILD)/test/tb_supervisor.log
	grep -q "^1 passed, 0 failed" $(BUILD)/test/tb_supervisor.log
	iverilog -g2012 -o $(BUILD)/test/tb_pll.vvp tests/unit/top/tb_pll.sv sim/prims/EHXPLLL.v
	vvp -n $(BUILD)/test/tb_pll.vvp | tee $(BUILD)/test/tb_pll.log
	grep -q "^1 passed, 0 failed" $(BUILD)/test/tb_pll.log
	iverilog -g2012 -o $(BUILD)/test/tb_crossing_phase.vvp tests/unit/top/tb_crossing_phase.sv rtl/top/crossing_phase.sv
	vvp -n $(BUILD)/test/tb_crossing_phase.vvp | tee $(BUILD)/test/tb_crossing_phase.log
	grep -q "^1 passed, 0 failed" $(BUILD)/test/tb_crossing_phase.log
	iverilog -g2012 -o $(BUILD)/test/tb_decode_reset.vvp tests/unit/top/tb_decode_reset.sv rtl/common/copy_reg.sv rtl/top/reg_decode.sv
	vvp -n $(BUILD)/test/tb_decode_reset.vvp | tee $(BUILD)/test/tb_decode_reset.log
	grep -q "^1 passed, 0 failed" $(BUILD)/test/tb_decode_reset.log
	iverilog -g2012 -o $(BUILD)/test/tb_global_regs.vvp tests/unit/top/tb_global_regs.sv rtl/top/global_regs.sv
	vvp -n $(BUILD)/test/tb_global_regs.vvp | tee $(BUILD)/test/tb_global_regs.log
	grep -q "^1 passed, 0 failed" $(BUILD)/test/tb_global_regs.log
	iverilog -g2012 -o $(BUILD)/test/tb_cdc_bus_reset.vvp tests/unit/common/tb_cdc_bus_reset.sv rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv \
	  rtl/common/copy_reg.sv
	vvp -n $(BUILD)/test/tb_cdc_bus_reset.vvp | tee $(BUILD)/test/tb_cdc_bus_reset.log
	grep -q "^1 passed, 0 failed" $(BUILD)/test/tb_cdc_bus_reset.log
	iverilog -g2012 -o $(BUILD)/test/tb_cdc_bus_take.vvp tests/unit/common/tb_cdc_bus_take.sv rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv \
	  rtl/common/copy_reg.sv
	vvp -n $(BUILD)/test/tb_cdc_bus_take.vvp | tee $(BUILD)/test/tb_cdc_bus_take.log
	grep -q "^[1-9][0-9]* passed, 0 failed$$" $(BUILD)/test/tb_cdc_bus_take.log
	vvp -n $(BUILD)/test/tb_supervisor.vvp +both_sides | tee $(BUILD)/test/tb_supervisor_both_sides.log
	grep -q "^1 passed, 0 failed" $(BUILD)/test/tb_supervisor_both_sides.log

# Each fault removes a reset gate in a copy of the decoder or the handshake bus, and the reset
# testbench must fail on it. Outside CI.
TOP_PLANT := $(BUILD)/plant

test-top-plant:
	mkdir -p $(TOP_PLANT)
	sed "s/      request_near <= '0;/      for (int p = 0; p < 16; p++) request_near[p] <= reg_req \&\& reg_addr[15:12] == p[3:0] \&\& PAGES_REMOTE[p];/" \
	  rtl/top/reg_decode.sv > $(TOP_PLANT)/reg_decode.sv
	sed "s/    if (rst_src) begin/    if (rst_src \&\& !load_src) begin/" rtl/common/cdc_bus.sv > $(TOP_PLANT)/cdc_bus_source.sv
	sed -e "s/    if (rst_dst) begin/    if (1'b0) begin/" -e "s/req_sync (.clk(clk_dst), .rst(rst_dst),/req_sync (.clk(clk_dst), .rst(1'b0),/" \
	  rtl/common/cdc_bus.sv > $(TOP_PLANT)/cdc_bus_destination.sv
	! cmp -s rtl/top/reg_decode.sv $(TOP_PLANT)/reg_decode.sv
	! cmp -s rtl/common/cdc_bus.sv $(TOP_PLANT)/cdc_bus_source.sv
	! cmp -s rtl/common/cdc_bus.sv $(TOP_PLANT)/cdc_bus_destination.sv
	iverilog -g2012 -o $(TOP_PLANT)/decode.vvp tests/unit/top/tb_decode_reset.sv rtl/common/copy_reg.sv $(TOP_PLANT)/reg_decode.sv
	for bus in source destination; do \
	  iverilog -g2012 -o $(TOP_PLANT)/$$bus.vvp tests/unit/common/tb_cdc_bus_reset.sv rtl/common/cdc_sync.sv \
	    rtl/common/copy_reg.sv $(TOP_PLANT)/cdc_bus_$$bus.sv || exit 1; \
	done
	for run in decode source destination; do \
	  vvp -n $(TOP_PLANT)/$$run.vvp > $(TOP_PLANT)/$$run.log; \
	  grep -q '^0 passed, 1 failed' $(TOP_PLANT)/$$run.log || { echo "MISSED $$run"; exit 1; }; \
	  echo "caught $$run: $$(grep -m 1 ERROR $(TOP_PLANT)/$$run.log)"; \
	done

# One load copy of the split buses held low. The copy check must report it and the testbench fail.
test-cdc-copies-plant:
	mkdir -p $(TOP_PLANT)
	sed "s/.d({LOAD_COPIES{req_toggle_dst ^ req_seen}})/.d({1'b0, {(LOAD_COPIES - 1){req_toggle_dst ^ req_seen}}})/" \
	  rtl/common/cdc_bus.sv > $(TOP_PLANT)/cdc_bus_copies.sv
	! cmp -s rtl/common/cdc_bus.sv $(TOP_PLANT)/cdc_bus_copies.sv
	iverilog -g2012 -o $(TOP_PLANT)/copies.vvp tests/unit/common/tb_cdc_bus_reset.sv rtl/common/cdc_sync.sv \
	  rtl/common/copy_reg.sv $(TOP_PLANT)/cdc_bus_copies.sv
	vvp -n $(TOP_PLANT)/copies.vvp > $(TOP_PLANT)/copies.log
	grep -q '^0 passed, 1 failed' $(TOP_PLANT)/copies.log
	grep -m 1 'load copies differ' $(TOP_PLANT)/copies.log

# Each fault breaks the split take in a copy of the handshake bus, and the split-take testbench
# must print a failing result line on it. A copy that sed leaves unchanged or that does not build
# fails the target. Outside CI, two runs at a time.
TAKE_PLANTS := staged busy toggle late reset

test-cdc-take-plant:
	mkdir -p $(TOP_PLANT)
	sed "s/held\[b\] <= staged\[b\];/held[b] <= data_src[b];/" rtl/common/cdc_bus.sv > $(TOP_PLANT)/cdc_bus_take_staged.sv
	sed "s/assign busy_src = (req_toggle ^ ack_toggle_src) || take_slice\[0\];/assign busy_src = req_toggle ^ ack_toggle_src;/" \
	  rtl/common/cdc_bus.sv > $(TOP_PLANT)/cdc_bus_take_busy.sv
	sed "s/assign toggle_now = take_slice\[0\];/assign toggle_now = take_src;/" rtl/common/cdc_bus.sv > $(TOP_PLANT)/cdc_bus_take_toggle.sv
	sed "s/\.d({TAKE_COPIES{take_src}})/.d(TAKE_COPIES'({take_slice[0], {TAKE_COPIES{take_src}}} >> 1))/" \
	  rtl/common/cdc_bus.sv > $(TOP_PLANT)/cdc_bus_take_late.sv
	sed "s/\.rst(rst_src), \.d({TAKE_COPIES{take_src}})/.rst(1'b0), .d({TAKE_COPIES{take_src}})/" \
	  rtl/common/cdc_bus.sv > $(TOP_PLANT)/cdc_bus_take_reset.sv
	for plant in $(TAKE_PLANTS); do \
	  ! cmp -s rtl/common/cdc_bus.sv $(TOP_PLANT)/cdc_bus_take_$$plant.sv || { echo "UNBUILT $$plant: sed changed nothing"; exit 1; }; \
	  iverilog -g2012 -o $(TOP_PLANT)/take_$$plant.vvp tests/unit/common/tb_cdc_bus_take.sv rtl/common/cdc_sync.sv \
	    rtl/common/copy_reg.sv $(TOP_PLANT)/cdc_bus_take_$$plant.sv || { echo "UNBUILT $$plant"; exit 1; }; \
	done
	printf '%s\n' $(TAKE_PLANTS) | xargs -P 2 -I PLANT sh -c 'vvp -n $(TOP_PLANT)/take_PLANT.vvp > $(TOP_PLANT)/take_PLANT.log'
	for plant in $(TAKE_PLANTS); do \
	  grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(TOP_PLANT)/take_$$plant.log || { echo "MISSED $$plant"; exit 1; }; \
	  echo "caught $$plant: $$(grep -m 1 '^[0-9]* passed' $(TOP_PLANT)/take_$$plant.log), $$(grep -m 1 '^ERROR: ' $(TOP_PLANT)/take_$$plant.log)"; \
	done

# SYNTHESIS
# One netlist serves both speed grades.
NETLIST := $(BUILD)/synth/scp_top.json

$(NETLIST): FORCE
	$(STAGE) --out $(BUILD)/synth --inputs $(RTL) flow/synth.sh -- flow/synth.sh $(BUILD)/synth $(RTL)

synth: $(NETLIST)

# PLACE AND ROUTE
# pnr<grade>-<seed>: one run of the netlist at speed grade 8 or 7; the crossing report runs on every
# routed result. $(1) is the speed grade, $(2) the seed.
define PNR_RUN
	rm -f $(BUILD)/pnr$(1)_s$(2)/target.status; \
	$(STAGE) --out $(BUILD)/pnr$(1)_s$(2) --inputs $(NETLIST) constraints/scp.lpf constraints/clocks.lpf flow/pnr.sh flow/router_settings.py \
	  constraints/routing_clocks.lpf flow/floorplan.py flow/frame_clock_route.py flow/clock_probe_routes.py flow/clock_probe.py \
	  flow/route_attempts.py -- flow/pnr.sh $(1) $(2) $(NETLIST) $(BUILD)/pnr$(1)_s$(2); status=$$?; \
	python3 flow/crossing_report.py $(BUILD)/pnr$(1)_s$(2)/report.json flow/crossings.csv > $(BUILD)/pnr$(1)_s$(2)/crossings.txt; \
	crossings=$$?; cat $(BUILD)/pnr$(1)_s$(2)/crossings.txt; [ $$status = 0 ] && [ $$crossings = 0 ]; \
	result=$$?; mkdir -p $(BUILD)/pnr$(1)_s$(2); echo $$result > $(BUILD)/pnr$(1)_s$(2)/target.status; exit $$result
endef

pnr8-%: $(NETLIST)
	$(call PNR_RUN,8,$*)

pnr7-%: $(NETLIST)
	$(call PNR_RUN,7,$*)

pnr: pnr8-$(SEED)
pnr7: pnr7-$(SEED)

# Two runs at a time by default: nextpnr-ecp5 is single-threaded and the machine is shared. The
# release runs four of each grade at once.
PNR_JOBS ?= 2

# A seed passes only where its pnr target succeeded (route bound, router settings, crossing report)
# and every clock met, so make's own status is not needed and the table decides.
seeds: synth
	-$(MAKE) -j$(PNR_JOBS) -k $(addprefix pnr8-,$(SEEDS))
	python3 flow/seed_table.py $(foreach s,$(SEEDS),$(BUILD)/pnr8_s$(s))

seeds7: synth
	-$(MAKE) -j$(PNR_JOBS) -k $(addprefix pnr7-,$(SEEDS))
	python3 flow/seed_table.py $(foreach s,$(SEEDS),$(BUILD)/pnr7_s$(s))

# A seed that meets every clock but whose target failed must not pass.
seed-table-bad:
	mkdir -p $(BUILD)
	! python3 flow/seed_table.py tests/cases/seed_table_bad/committed tests/cases/seed_table_bad/other \
	  > $(BUILD)/seed_table_bad.log
	cat $(BUILD)/seed_table_bad.log
	grep -q 'committed seed (committed) failed its pnr target' $(BUILD)/seed_table_bad.log

crossings-bad:
	python3 flow/crossing_report.py --expect-fail tests/cases/crossing_report_bad.json flow/crossings.csv

# A misspelt setting, which leaves its default in force, and a setting at its default must each be
# reported.
router-settings-bad:
	mkdir -p $(BUILD)
	! python3 flow/router_settings.py check tests/cases/router_settings_bad.json > $(BUILD)/router_settings_bad.log
	cat $(BUILD)/router_settings_bad.log
	test $$(grep -c '^FAIL' $(BUILD)/router_settings_bad.log) -eq 2

# The give-up rule keeps a recorded route that finished, stops one that turned back up, and fails on
# an unparsed or skipped iteration line.
route-attempts-bad:
	python3 tests/cases/make_route_attempt_cases.py $(BUILD)/route_attempt_cases
	python3 flow/route_attempts.py --check $(BUILD)/route_attempt_cases/routed.log:kept \
	  $(BUILD)/route_attempt_cases/turned_up.log:up $(BUILD)/route_attempt_cases/unparsed.log:error \
	  $(BUILD)/route_attempt_cases/skipped.log:error

crossings-doc:
	python3 flow/crossing_report.py --doc doc/crossings.rst flow/crossings.csv

# RESET LOADS
# The reset copy tables of the clock and reset plan must give the loads of the synthesized netlist.
# reset-loads-rows prints the tables with the netlist's counts, to be pasted over the old ones.
RESET_DOC := doc/clock_reset_plan.rst

reset-loads: $(NETLIST)
	python3 flow/reset_loads.py check $(NETLIST) $(RESET_DOC)

reset-loads-rows: $(NETLIST)
	python3 flow/reset_loads.py print $(NETLIST) $(RESET_DOC)

# The bad case is the plan itself with the count of rst_eth[12] one load short, written at test
# time so that it follows the tables, and exactly that count must be reported.
reset-loads-bad: $(NETLIST)
	mkdir -p $(BUILD)
	python3 -c "import re, sys; text = open('$(RESET_DOC)').read(); \
	  bad, count = re.subn(r'(- \x60\x60rst_eth\[12\]\x60\x60\n[^\n]*\n *- )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) - 1), text); \
	  sys.exit('reset-loads-bad: no rst_eth[12] row') if count != 1 else open('$(BUILD)/reset_loads_bad.rst', 'w').write(bad)"
	! python3 flow/reset_loads.py check $(NETLIST) $(BUILD)/reset_loads_bad.rst > $(BUILD)/reset_loads_bad.log
	cat $(BUILD)/reset_loads_bad.log
	test $$(grep -c '^FAIL' $(BUILD)/reset_loads_bad.log) -eq 1
	grep -q '^FAIL rst_eth\[12\]: the document gives' $(BUILD)/reset_loads_bad.log

# PACKING
# CI packs the synthesized image into the device's cells with its pins, and runs the placement
# regions on the packed cells; the full place and route is a release step. The region script runs
# under the Python that nextpnr embeds, whose iteration rules it must meet.
pack: $(NETLIST)
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf constraints/scp.lpf \
	  --lpf constraints/clocks.lpf --pack-only --write $(BUILD)/pack/packed.json -l $(BUILD)/pack/pack.log > /dev/null
	grep -A40 "Device utilisation" $(BUILD)/pack/pack.log | head -40
	! grep "ignoring clock constraint" $(BUILD)/pack/pack.log
	python=$$(ldd $$(command -v nextpnr-ecp5) | grep -o 'libpython3\.[0-9]*' | head -n 1 | sed 's/^lib//'); \
	  [ -n "$$python" ] || { echo "pack: no Python found in nextpnr-ecp5"; exit 1; }; \
	  $$python tests/unit/top/floorplan_check.py $(BUILD)/pack/packed.json flow/floorplan.py

# A copy of the regions that leaves the LUTs of receive group 2 free must be reported, and only that
# block. So must a copy that puts each held code in the window of another supercell, one that
# leaves the held words of the status handshakes free, one that boxes their clk_eth side too, one
# that puts each lane copy in the window of the next copy, and one whose rule for the lane copy of
# each column differs from the crossbar's.
floorplan-bad:
	python=$$(ldd $$(command -v nextpnr-ecp5) | grep -o 'libpython3\.[0-9]*' | head -n 1 | sed 's/^lib//'); \
	  [ -n "$$python" ] || { echo "floorplan-bad: no Python found in nextpnr-ecp5"; exit 1; }; \
	  plant() { \
	    sed "$$2" flow/floorplan.py > $(BUILD)/pack/floorplan_$$1.py; \
	    ! cmp -s flow/floorplan.py $(BUILD)/pack/floorplan_$$1.py || { echo "floorplan-bad: $$1 not planted"; return 1; }; \
	    ! $$python tests/unit/top/floorplan_check.py $(BUILD)/pack/packed.json $(BUILD)/pack/floorplan_$$1.py > $(BUILD)/pack/floorplan_$$1.log; \
	    cat $(BUILD)/pack/floorplan_$$1.log; \
	    test $$(grep -c '^FAIL' $(BUILD)/pack/floorplan_$$1.log) -eq 1 && grep -q "^FAIL $$3" $(BUILD)/pack/floorplan_$$1.log; \
	  }; \
	  plant bad 's/elif rx_cell.match(name) and cell.type in LOGIC:/elif rx_cell.match(name) and cell.type in LOGIC and not (name.startswith("g_rx[2].") and cell.type == "TRELLIS_COMB"):/' 'receive group' && \
	  plant held 's/return "window%d" % int(match.group(1))/return "window%d" % ((int(match.group(1)) + 16) % 32)/' 'slice ties' && \
	  plant status_free 's/(?:held|req_toggle/(?:req_toggle/' 'status handshake' && \
	  plant status_eth 's/(?:held|req_toggle|ack_sync|data_src)//' 'status handshake' && \
	  plant copy_moved 's/region = "copy%s" % lane_copy_cell.match(name).group(1)/region = "copy%d" % ((int(lane_copy_cell.match(name).group(1)) + 1) % 8)/' 'lane copy' && \
	  plant copy_rule 's/return base + (supercell - first) \* count \/\/ size/return (base + (supercell - first) * count \/\/ size + 1) % copies/' 'floorplan: the region script stopped'

# BITSTREAM
# The routed configuration of the committed seed is packed whether or not its clocks were met:
# the place-and-route target reports the timing, and the release reports both. Without a routed
# result the run is made first.
bit:
	[ -f $(BUILD)/pnr8_s$(SEED)/scp_top.config ] || $(MAKE) pnr || true
	$(STAGE) --out $(BUILD)/bit --inputs $(BUILD)/pnr8_s$(SEED)/scp_top.config \
	  -- ecppack --compress $(BUILD)/pnr8_s$(SEED)/scp_top.config $(BUILD)/bit/scp_top.bit

# RELEASE
# Pins, synthesis, four seeds at each grade, the CI scenario list, the rate run, coverage, the
# smoke test on the netlist, the four-state run and the bitstream (flow/release.sh), with a summary
# in build/release/summary.txt.
release:
	bash flow/release.sh

clean-top:
	rm -rf $(BUILD)

FORCE:
