# Top-level testbench: build, scenarios, coverage and the four-state run.

# TB_PROC80=0 builds the 120 MHz reference structure (PROC80=0) into a folder of its own.
TB_PROC80   ?= 1
TB_BUILD    ?= build/tb$(if $(filter 1,$(TB_STUB)),_stub)$(if $(filter 0,$(TB_PROC80)),_proc120)
TB_JOBS     ?= 4
SCENARIO    ?= smoke
TB_ARGS     ?=
TB_LONG_TIMEOUT ?= 36000
VERILATOR   ?= verilator
IVERILOG    ?= iverilog

# SOURCES
# The behavioural stand-in is used only while the top level is missing (or with TB_STUB=1).
TB_SOURCES   := tb/tb_pkg.sv tb/link_device.sv tb/rgmii_phy.sv tb/output_monitor.sv tb/tb_top.sv
PRIM_SOURCES := $(sort $(wildcard sim/prims/*.v sim/prims/*.sv))
TB_STUB     ?= $(if $(wildcard rtl/top/scp_top.sv),0,1)
ifeq ($(TB_STUB),0)
RTL_SOURCES  := rtl/common/scp_pkg.sv $(sort $(filter-out rtl/common/scp_pkg.sv,$(wildcard rtl/*/*.sv)))
TB_TRANSPARENT :=
else
RTL_SOURCES  := rtl/common/scp_pkg.sv tb/stub/scp_top.sv
PRIM_SOURCES :=
TB_TRANSPARENT := +transparent
endif

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
                   --top-module tb_top -j $(TB_JOBS) -O2 $(if $(filter 0,$(TB_PROC80)),+define+TB_PROC120)

# Short scenarios of the CI run, each under two minutes (histogram_readout is the longest). They run
# on the image, whose RTL is the same at both speed grades, so no list runs a second structure.
TB_CI_SCENARIOS ?= smoke skew_drift mixed_gain negative_energy pileup window_edges \
                   window_edges_programmed window_edges_low_threshold saturation \
                   reset_xing reset_proc reset_out reset_word reset_rx relock clkdivf_phases \
                   side_stop group_stop lane_stuck crc_error coef_swap map_switch \
                   accept_clock_loss stale_handover replaced_sample_readout \
                   clock_outage_1ms reset_accepts_proc reset_accepts_xing reset_accepts_out \
                   reset_accepts_word reset_accepts_rx reset_accepts_relock reopen_accepts group3_readout \
                   histogram_readout recovery_time sequence_jump check_lane_stuck \
                   unaligned_group_left unaligned_group_right unaligned_group_power_up \
                   output_clock_lag arp_reply mdio_access register_pages reset_refusal rx_reset_release \
                   short_stops fallback_idle reset_xing_holds bc_reset_phases bc_reset_accepts \
                   proc_reset_windows

# Saturation again with every variable random at start (runner entry scenario:seed). Seed 3 sent
# three frames from the output cells before their first clock edge while the model left them random.
TB_CI_RANDOM_START ?= saturation:3 saturation:7

.PHONY: tb-ci-proc120 tb-release tb-build tb-run tb-ci tb-runner-bad tb-long tb-coverage tb-coverage-build tb-coverage-bad tb-xcheck tb-xcheck-cells tb-xcheck-plant tb-gate tb-gate-build tb-gate-plant tb-gate-ram

# BUILD
$(TB_BUILD)/obj/tb_top: $(TB_SOURCES) $(RTL_SOURCES) $(PRIM_SOURCES) flow/tb.mk flow/verilator_build.sh
	mkdir -p $(TB_BUILD)
	flow/verilator_build.sh $(VERILATOR_FLAGS) -Mdir $(TB_BUILD)/obj -o tb_top \
	  $(PRIM_SOURCES) $(RTL_SOURCES) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

tb-build: $(TB_BUILD)/obj/tb_top

# SCENARIOS
tb-run: tb-build
	$(TB_BUILD)/obj/tb_top +scenario=$(SCENARIO) $(TB_TRANSPARENT) $(TB_ARGS) | tee $(TB_BUILD)/$(SCENARIO).log

tb-ci: tb-build
	TB_BUILD=$(TB_BUILD) TB_TRANSPARENT="$(TB_TRANSPARENT)" tb/run_scenarios.sh $(TB_BUILD)/obj/tb_top $(TB_CI_SCENARIOS) $(TB_CI_RANDOM_START)

# RUNNER LOG FORMS
# The runner must tell a log that it could not write, and a job that left no log, from a
# simulation that wrote nothing. A file size limit of zero, with SIGXFSZ ignored, makes every write
# of the log fail as a full disk does, a scenario name in a missing folder leaves no log as a failed
# fork does, and /bin/true stands for a simulation that ends without output.
RUNNER_BAD := build/runner_bad

tb-runner-bad:
	rm -rf $(RUNNER_BAD); mkdir -p $(RUNNER_BAD)
	( trap '' XFSZ; ulimit -f 0; TB_BUILD=$(RUNNER_BAD)/unwritten tb/run_scenarios.sh /bin/true saturation 2>&1 ) \
	  | cat > $(RUNNER_BAD)/unwritten.out || true
	TB_BUILD=$(RUNNER_BAD)/silent tb/run_scenarios.sh /bin/true saturation > $(RUNNER_BAD)/silent.out 2>&1 || true
	TB_BUILD=$(RUNNER_BAD)/absent tb/run_scenarios.sh /bin/true absent/saturation > $(RUNNER_BAD)/absent.out 2>&1 || true
	cat $(RUNNER_BAD)/unwritten.out $(RUNNER_BAD)/silent.out $(RUNNER_BAD)/absent.out
	grep -q "^FAIL saturation: log not written, its start line is missing" $(RUNNER_BAD)/unwritten.out
	grep -q "^FAIL saturation: no result line, 2 log lines, last: exit 0$$" $(RUNNER_BAD)/silent.out
	grep -q "^FAIL absent/saturation: no log, the job did not start or could not create its log" $(RUNNER_BAD)/absent.out
	@echo "runner: unwritten log, absent log and silent simulation told apart"

# RELEASE LIST
# The release runs the CI list and judges a failure against the known-failure list as CI does.
tb-release:
	$(MAKE) -f flow/tb.mk tb-build
	mkdir -p build
	$(MAKE) -f flow/tb.mk tb-ci > build/tb_release.log 2>&1; cat build/tb_release.log
	python3 flow/ci.py --judge tb-ci build/tb_release.log

# 120 MHZ REFERENCE STRUCTURE
# The CI list on PROC80=0, outside CI and the release. Its failures are not judged against the
# known-failure list, which covers the image.
tb-ci-proc120:
	$(MAKE) -f flow/tb.mk tb-ci TB_PROC80=0

# The Poisson run is far longer than the per-scenario limit of the CI runner, so it runs alone.
# The pileup case repeats under it, and every code and built event off the first three rows of a
# replay is compared with the model's.
# The trigger_continuous pass ignores +rows and +long and runs the 256 rows of its case once.
tb-long: tb-build
	mkdir -p $(TB_BUILD)/logs
	timeout $(TB_LONG_TIMEOUT) stdbuf -oL $(TB_BUILD)/obj/tb_top +scenario=accept_rate $(TB_TRANSPARENT) $(TB_ARGS) \
	  > $(TB_BUILD)/logs/accept_rate.log 2>&1; echo "exit $$?" >> $(TB_BUILD)/logs/accept_rate.log
	grep "accept rate\|accept_rate:\|  events:\|  reasons\|^PASS\|^FAIL\|^exit" $(TB_BUILD)/logs/accept_rate.log
	TB_BUILD=$(TB_BUILD) TB_TRANSPARENT="$(TB_TRANSPARENT) +rows=1000000 +long" \
	  tb/run_scenarios.sh $(TB_BUILD)/obj/tb_top trigger_continuous
	grep -q "^PASS accept_rate$$" $(TB_BUILD)/logs/accept_rate.log && grep -q "^exit 0$$" $(TB_BUILD)/logs/accept_rate.log

# COVERAGE
# Only the RTL is instrumented, and the C++ is compiled at -O1 in place of -Os, which keeps the
# coverage build near five minutes on six jobs.
COV_BUILD ?= build/cov_tb$(if $(filter 0,$(TB_PROC80)),_proc120)
COV_OPT   ?= -O1

$(COV_BUILD)/obj/tb_top: $(TB_SOURCES) $(RTL_SOURCES) $(PRIM_SOURCES) flow/tb.mk
	mkdir -p $(COV_BUILD)
	printf '`verilator_config\ncoverage_off -file "tb/*"\ncoverage_off -file "sim/*"\n' > $(COV_BUILD)/rtl_only.vlt
	$(VERILATOR) $(VERILATOR_FLAGS) --coverage-line -MAKEFLAGS "OPT_FAST=$(COV_OPT) OPT_SLOW=$(COV_OPT)" \
	  -Mdir $(COV_BUILD)/obj -o tb_top $(COV_BUILD)/rtl_only.vlt \
	  $(PRIM_SOURCES) $(RTL_SOURCES) $(TB_SOURCES) > $(COV_BUILD)/build.log 2>&1 \
	  || { tail -40 $(COV_BUILD)/build.log; exit 1; }

tb-coverage-build: $(COV_BUILD)/obj/tb_top

# The figure is printed whatever the scenarios gave. A scenario that stops on an assertion
# writes no coverage file, which leaves its lines out of the figure and fails the target too.
tb-coverage: tb-coverage-bad $(COV_BUILD)/obj/tb_top
	rm -f $(COV_BUILD)/coverage_*.dat
	TB_BUILD=$(COV_BUILD) TB_TRANSPARENT="$(TB_TRANSPARENT)" TB_COVERAGE=1 \
	  tb/run_scenarios.sh $(COV_BUILD)/obj/tb_top $(TB_CI_SCENARIOS) || true
	verilator_coverage --write $(COV_BUILD)/coverage.dat $(COV_BUILD)/coverage_*.dat
	verilator_coverage --annotate $(COV_BUILD)/annotated --annotate-min 1 $(COV_BUILD)/coverage.dat > /dev/null
	verilator_coverage --write-info $(COV_BUILD)/coverage.info $(COV_BUILD)/coverage.dat
	status=0; \
	python3 tb/coverage_summary.py $(COV_BUILD)/coverage.dat rtl 90 --info $(COV_BUILD)/coverage.info || status=1; \
	for name in $(TB_CI_SCENARIOS); do \
	  [ -f $(COV_BUILD)/coverage_$$name.dat ] || { echo "FAIL coverage: $$name wrote no coverage"; status=1; }; \
	done; \
	test $$status -eq 0

# The summary must fail on a missing file, a file that is not Verilator coverage, an unparsed
# line, a figure below the bar and a disagreement with the lcov file, and pass the same small
# file at a lower bar.
COV_BAD := $(COV_BUILD)/bad

tb-coverage-bad:
	mkdir -p $(COV_BAD)
	printf '# SystemC::Coverage-3\n' > $(COV_BAD)/half.dat
	printf "C '\001f\002rtl/a.sv\001l\0023\001page\002v_line/a\001S\0023-4\001h\002t' 5\n" >> $(COV_BAD)/half.dat
	printf "C '\001f\002rtl/a.sv\001l\0026\001page\002v_branch/a\001S\0026-7\001h\002t' 0\n" >> $(COV_BAD)/half.dat
	sed 's/^# SystemC.*/# coverage/' $(COV_BAD)/half.dat > $(COV_BAD)/no_header.dat
	{ cat $(COV_BAD)/half.dat; echo "C 'truncated"; } > $(COV_BAD)/unparsed.dat
	printf 'SF:rtl/a.sv\nDA:3,5\nDA:4,5\nDA:6,0\nDA:7,0\nend_of_record\n' > $(COV_BAD)/half.info
	sed 's/^DA:6,0/DA:6,1/' $(COV_BAD)/half.info > $(COV_BAD)/disagree.info
	python3 tb/coverage_summary.py $(COV_BAD)/half.dat rtl 50 --info $(COV_BAD)/half.info > $(COV_BAD)/half50.log
	caught=0; \
	for run in "missing.dat 50" "no_header.dat 50" "unparsed.dat 50" "half.dat 90" "half.dat 50 --info $(COV_BAD)/disagree.info"; do \
	  set -- $$run; \
	  if python3 tb/coverage_summary.py $(COV_BAD)/$$1 rtl $$2 $$3 $$4 > $(COV_BAD)/bad.log 2>&1; then \
	    echo "MISSED $$run: the summary passed"; \
	  else \
	    caught=$$((caught + 1)); echo "caught $$1 $$2 $$3: $$(grep -m1 FAIL $(COV_BAD)/bad.log)"; \
	  fi; \
	done; \
	echo "coverage summary: $$caught of 5 bad inputs caught"; test $$caught -eq 5

# GATE-LEVEL SMOKE TEST
# The top-level testbench runs on the yosys ECP5 netlist with the library's logic cell models and
# the device models of sim/prims, block RAM included, for the cells that synthesis leaves as
# primitives. clock_gen alone keeps its own level of hierarchy, because the CLKDIVF
# phase sweep of the testbench reaches into it by name, and every other level is flattened as in
# the synthesis flow. The netlist is that of scp_top's default parameters, the image's PROC80=1.
GATE_BUILD   ?= build/gate_tb
GATE_OPT     ?= -O1
GATE_TIMEOUT ?= 5400
GATE_CELLS   := $(shell yosys-config --datdir)/ecp5

$(GATE_BUILD)/scp_top_netlist.v: $(RTL_SOURCES) flow/tb.mk
	mkdir -p $(GATE_BUILD)
	yosys -q -l $(GATE_BUILD)/synth.log -p "\
	  read_slang $(GATE_CELLS)/cells_bb.v -v $(GATE_CELLS)/cells_sim.v -Wno-duplicate-definition \
	    --blackboxed-module DP16KD --best-effort-hierarchy $(RTL_SOURCES) --top scp_top; \
	  setattr -mod -unset keep_hierarchy *; setattr -mod -set keep_hierarchy 1 clock_gen*; \
	  synth_ecp5 -nowidelut -top scp_top; \
	  tee -q -o $(GATE_BUILD)/utilization.txt stat; \
	  write_verilog -noattr $@"

# The block RAM model has no input inversion, and no block RAM of the image inverts an input,
# so the pass-through input selections are dropped from a copy of the netlist. Any other value
# stays and stops the build.
GATE_SED := sed -E -e '/^ *\.((AD|DI|DO|CS)[AB][0-9]+|(CLK|CE|OCE|RST|WE)[AB])MUX\("\1"\),$$/d'

$(GATE_BUILD)/scp_top_sim.v: $(GATE_BUILD)/scp_top_netlist.v
	$(GATE_SED) $< > $@

GATE_PRIMS := $(sort $(wildcard sim/prims/*.v sim/prims/*.sv))

$(GATE_BUILD)/obj/tb_top: $(GATE_BUILD)/scp_top_sim.v $(TB_SOURCES) $(GATE_PRIMS) tb/gate/ecp5_cells.v tb/xcheck_cells.v
	$(VERILATOR) $(VERILATOR_FLAGS) +define+TB_GATE -MAKEFLAGS "OPT_FAST=$(GATE_OPT) OPT_SLOW=$(GATE_OPT)" -I$(GATE_CELLS) \
	  -Mdir $(GATE_BUILD)/obj -o tb_top tb/gate/ecp5_cells.v tb/xcheck_cells.v $(GATE_PRIMS) \
	  rtl/common/scp_pkg.sv $(GATE_BUILD)/scp_top_sim.v $(TB_SOURCES) > $(GATE_BUILD)/build.log 2>&1 \
	  || { tail -40 $(GATE_BUILD)/build.log; echo "FAIL gate: netlist testbench did not build"; exit 1; }

tb-gate-build: $(GATE_BUILD)/obj/tb_top

tb-gate: tb-gate-ram $(GATE_BUILD)/obj/tb_top
	mkdir -p $(GATE_BUILD)/logs
	timeout $(GATE_TIMEOUT) $(GATE_BUILD)/obj/tb_top +scenario=$(SCENARIO) $(TB_ARGS) \
	  > $(GATE_BUILD)/logs/$(SCENARIO).log 2>&1; echo "exit $$?" >> $(GATE_BUILD)/logs/$(SCENARIO).log
	tail -12 $(GATE_BUILD)/logs/$(SCENARIO).log
	grep -q "^PASS $(SCENARIO)$$" $(GATE_BUILD)/logs/$(SCENARIO).log && grep -q "^exit 0$$" $(GATE_BUILD)/logs/$(SCENARIO).log \
	  || { echo "FAIL gate: $(SCENARIO) on the netlist (log $(GATE_BUILD)/logs/$(SCENARIO).log)"; exit 1; }

# BLOCK RAM MODEL ON MAPPED MEMORIES
# Three memories written as the image writes its own are synthesized and simulated on the block
# RAM model beside their source. A copy of the model with the two halves of the 36-bit read
# word swapped must fail.
GATE_RAM := $(GATE_BUILD)/ram

$(GATE_RAM)/ram_modes_sim.v: tb/gate/ram_modes.sv
	mkdir -p $(GATE_RAM)
	yosys -q -l $(GATE_RAM)/synth.log -p "read_slang $< --top ram_modes; synth_ecp5 -nowidelut -top ram_modes; \
	  rename -top ram_modes_netlist; write_verilog -noattr $(GATE_RAM)/ram_modes_netlist.v"
	$(GATE_SED) $(GATE_RAM)/ram_modes_netlist.v > $@

$(GATE_RAM)/%/tb: $(GATE_RAM)/ram_modes_sim.v $(GATE_RAM)/%/DP16KD.v tb/gate/ram_modes.sv tb/gate/tb_ram_modes.sv
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(GATE_CELLS) --top-module tb_ram_modes \
	  -Mdir $(@D) -o tb tb/gate/ecp5_cells.v $(GATE_RAM)/$*/DP16KD.v tb/gate/ram_modes.sv $< tb/gate/tb_ram_modes.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(GATE_RAM)/model/DP16KD.v: sim/prims/DP16KD.v
	mkdir -p $(@D)
	cp $< $@

$(GATE_RAM)/halves/DP16KD.v: sim/prims/DP16KD.v
	mkdir -p $(@D)
	sed 's/(DATA_WIDTH_B == 36 ? out_b\[17:0\]/(DATA_WIDTH_B == 36 ? out_b[35:18]/' $< > $@
	! cmp -s $< $@

tb-gate-ram: $(GATE_RAM)/model/tb $(GATE_RAM)/halves/tb
	$(GATE_RAM)/model/tb > $(GATE_RAM)/model.log 2>&1; tail -2 $(GATE_RAM)/model.log
	grep -q "^1 passed, 0 failed" $(GATE_RAM)/model.log
	$(GATE_RAM)/halves/tb > $(GATE_RAM)/halves.log 2>&1 || true
	grep -q "^0 passed, 1 failed" $(GATE_RAM)/halves.log \
	  && echo "caught swapped halves: $$(grep -c ERROR $(GATE_RAM)/halves.log) errors shown" \
	  || { echo "MISSED: the model with swapped halves passed"; exit 1; }

# PLANTED NETLIST FAULT
# Line 0 of output group 0 is tied low on its first edge (bit 0 of the codes of supercells 0
# and 4) in a copy of the netlist, and the smoke test on that copy must fail.
GATE_PLANT := $(GATE_BUILD)/plant

$(GATE_PLANT)/scp_top_sim.v: $(GATE_BUILD)/scp_top_sim.v
	mkdir -p $(GATE_PLANT)
	sed 's/^    \.D0(\\framer\.data_rise \[0\]),$$/    .D0(1'"'"'h0),/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(GATE_PLANT)/obj/tb_top: $(GATE_PLANT)/scp_top_sim.v $(TB_SOURCES) $(GATE_PRIMS) tb/gate/ecp5_cells.v tb/xcheck_cells.v
	$(VERILATOR) $(VERILATOR_FLAGS) +define+TB_GATE -MAKEFLAGS "OPT_FAST=$(GATE_OPT) OPT_SLOW=$(GATE_OPT)" -I$(GATE_CELLS) \
	  -Mdir $(GATE_PLANT)/obj -o tb_top tb/gate/ecp5_cells.v tb/xcheck_cells.v $(GATE_PRIMS) \
	  rtl/common/scp_pkg.sv $(GATE_PLANT)/scp_top_sim.v $(TB_SOURCES) > $(GATE_PLANT)/build.log 2>&1 \
	  || { tail -40 $(GATE_PLANT)/build.log; echo "FAIL gate: planted netlist did not build"; exit 1; }

tb-gate-plant: $(GATE_PLANT)/obj/tb_top
	timeout $(GATE_TIMEOUT) $(GATE_PLANT)/obj/tb_top +scenario=smoke > $(GATE_PLANT)/smoke.log 2>&1; \
	echo "exit $$?" >> $(GATE_PLANT)/smoke.log
	grep -m 1 "^FAIL smoke" $(GATE_PLANT)/smoke.log \
	  || { echo "MISSED: smoke passed on the netlist with output line 0 tied low"; exit 1; }

# FOUR-STATE RUN
# Icarus cannot read every RTL construct, so the run uses the synthesized netlist. Its slice
# cells are the models of tb/xcheck, because Icarus does not finish elaborating the library's
# flip-flop at the image's size. DELAYF's transport delay is rewritten as an intra-assignment
# delay for Icarus in a build copy. The PLL model locks after 10 us in place of its assumed
# 50 us, which only shortens the wait for the resets.
XCHECK_DIR     ?= build/xcheck_run
XCHECK_TIMEOUT ?= 3600
XCHECK_ARGS    ?= +pll_lock_us=10 +check_us=5
XCHECK_PRIMS   := $(filter-out sim/prims/DELAYF.v,$(sort $(wildcard sim/prims/*.v sim/prims/*.sv)))
YOSYS_DATDIR    = $(shell yosys-config --datdir)

$(XCHECK_DIR)/scp_top_netlist.v: $(RTL_SOURCES) flow/tb.mk
	mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/synth.log -p "\
	  read_slang $(YOSYS_DATDIR)/ecp5/cells_bb.v -v $(YOSYS_DATDIR)/ecp5/cells_sim.v \
	    -Wno-duplicate-definition --blackboxed-module DP16KD $(RTL_SOURCES) --top scp_top; \
	  synth_ecp5 -nowidelut -top scp_top; \
	  write_verilog -noattr $@"

# Synthesis leaves the initial value of every LUT RAM undefined, and nextpnr configures it as
# zero, so the build copy starts them at zero as the device does.
$(XCHECK_DIR)/scp_top_sim.v: $(XCHECK_DIR)/scp_top_netlist.v
	$(GATE_SED) $< | sed -E "s/\.INITVAL\(64'hx{16}\)/.INITVAL(64'h0000000000000000)/" > $@
	! grep -q "INITVAL(64'h[0-9a-f]*x" $@

$(XCHECK_DIR)/DELAYF.v: sim/prims/DELAYF.v
	mkdir -p $(XCHECK_DIR)
	perl -0pe 's/\n(\s*)fork\s*begin : transport.*?join_none/\n$$1Z <= #(tap * TAP_PS) A;/s' $< > $@
	! grep -q "fork" $@

# $(1) build folder, $(2) netlist copy
define XCHECK_BUILD
	timeout $(XCHECK_TIMEOUT) $(IVERILOG) -g2012 -o $(1)/xcheck.vvp -s tb_xcheck \
	  tb/xcheck/slice_cells.v tb/xcheck_cells.v $(XCHECK_PRIMS) $(XCHECK_DIR)/DELAYF.v $(2) tb/tb_xcheck.sv \
	  > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "FAIL xcheck: the netlist did not elaborate within $(XCHECK_TIMEOUT) s"; exit 1; }
endef

$(XCHECK_DIR)/xcheck.vvp: $(XCHECK_DIR)/scp_top_sim.v $(XCHECK_DIR)/DELAYF.v tb/xcheck/slice_cells.v tb/xcheck_cells.v \
                          $(XCHECK_PRIMS) tb/tb_xcheck.sv
	$(call XCHECK_BUILD,$(XCHECK_DIR),$(XCHECK_DIR)/scp_top_sim.v)

tb-xcheck: tb-xcheck-cells $(XCHECK_DIR)/xcheck.vvp
	timeout $(XCHECK_TIMEOUT) vvp -n $(XCHECK_DIR)/xcheck.vvp $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	echo "exit $$?" >> $(XCHECK_DIR)/xcheck.log
	grep -v "simulated$$" $(XCHECK_DIR)/xcheck.log
	grep -q "^1 passed, 0 failed" $(XCHECK_DIR)/xcheck.log && grep -q "^exit 0$$" $(XCHECK_DIR)/xcheck.log

# SLICE CELL MODELS
# The models are compared with the library cells, renamed in a build copy, on random inputs
# that include unknowns. A copy whose LUT4 indexes its table directly, which gives the same
# logic but an unknown output for any unknown input, must fail.
XCHECK_CELLS := build/xcheck_cells

$(XCHECK_CELLS)/library_cells.v:
	mkdir -p $(XCHECK_CELLS)
	cat $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh | grep -v '`include' \
	  | sed -E 's/^(\s*)module ([A-Za-z][A-Za-z0-9_]*)/\1module library_\2/; s/^(\s*)(LUT4|LUT2) (#|lut)/\1library_\2 \3/' > $@

$(XCHECK_CELLS)/plant/slice_cells.v: tb/xcheck/slice_cells.v
	mkdir -p $(@D)
	sed 's/^  assign Z = A ? by_b\[1\] : by_b\[0\];$$/  assign Z = INIT[{D, C, B, A}];/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(XCHECK_CELLS)/model/tb.vvp: tb/xcheck/slice_cells.v $(XCHECK_CELLS)/library_cells.v tb/xcheck/tb_slice_cells.sv
	mkdir -p $(@D)
	$(IVERILOG) -g2012 -o $@ -s tb_slice_cells $^

$(XCHECK_CELLS)/plant/tb.vvp: $(XCHECK_CELLS)/plant/slice_cells.v $(XCHECK_CELLS)/library_cells.v tb/xcheck/tb_slice_cells.sv
	$(IVERILOG) -g2012 -o $@ -s tb_slice_cells $^

tb-xcheck-cells: $(XCHECK_CELLS)/model/tb.vvp $(XCHECK_CELLS)/plant/tb.vvp
	vvp -n $(XCHECK_CELLS)/model/tb.vvp > $(XCHECK_CELLS)/model.log 2>&1; tail -2 $(XCHECK_CELLS)/model.log
	grep -q "^1 passed, 0 failed" $(XCHECK_CELLS)/model.log
	vvp -n $(XCHECK_CELLS)/plant/tb.vvp > $(XCHECK_CELLS)/plant.log 2>&1 || true
	grep -q "^0 passed, 1 failed" $(XCHECK_CELLS)/plant.log \
	  && echo "caught the LUT4 that indexes its table: $$(grep -m1 'differences' $(XCHECK_CELLS)/plant.log)" \
	  || { echo "MISSED: the LUT4 that indexes its table passed"; exit 1; }

# PLANTED UNKNOWN OUTPUTS
# In a copy of the netlist the flip-flop that drives busy loads an unknown, and so does bit 0 of
# the second-cycle word of output group 0, which reaches a pin only while frames are sent. The run
# must fail on busy and on trig_data.
XCHECK_PLANT := $(XCHECK_DIR)/plant
XCHECK_PLANT_Q := busy|\\framer\.upper_half \[0\]

$(XCHECK_PLANT)/scp_top_sim.v: $(XCHECK_DIR)/scp_top_sim.v
	mkdir -p $(XCHECK_PLANT)
	perl -0pe 's/\.DI\([^()]*\)((?:,\s*\.LSR\([^()]*\))?,\s*\.Q\((?:$(XCHECK_PLANT_Q))\))/.DI(1'"'"'bx)$$1/g' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

$(XCHECK_PLANT)/xcheck.vvp: $(XCHECK_PLANT)/scp_top_sim.v $(XCHECK_DIR)/DELAYF.v tb/xcheck/slice_cells.v tb/xcheck_cells.v \
                            $(XCHECK_PRIMS) tb/tb_xcheck.sv
	$(call XCHECK_BUILD,$(XCHECK_PLANT),$(XCHECK_PLANT)/scp_top_sim.v)

tb-xcheck-plant: $(XCHECK_PLANT)/xcheck.vvp
	timeout $(XCHECK_TIMEOUT) vvp -n $(XCHECK_PLANT)/xcheck.vvp $(XCHECK_ARGS) > $(XCHECK_PLANT)/xcheck.log 2>&1; \
	echo "exit $$?" >> $(XCHECK_PLANT)/xcheck.log
	grep -Eq "^busy +clk_eth +[0-9.]+ +[1-9][0-9]*, first at" $(XCHECK_PLANT)/xcheck.log \
	  && grep -Eq "^trig_data +clk_out +[0-9.]+ +[1-9][0-9]*, first at" $(XCHECK_PLANT)/xcheck.log \
	  && grep -q "^0 passed, 1 failed" $(XCHECK_PLANT)/xcheck.log \
	  && echo "caught both unknowns: $$(grep -E '^(busy|trig_data) ' $(XCHECK_PLANT)/xcheck.log | tr -s ' ')" \
	  || { tail -30 $(XCHECK_PLANT)/xcheck.log; echo "MISSED: the run passed with busy or a framer word bit loading an unknown"; exit 1; }
