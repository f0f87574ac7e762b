XSO_BUILD := build/xso
XSO_TESTS := tests/unit/xbar_select_out
XSO_COMMON := rtl/common/scp_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/cdc_bus.sv rtl/common/copy_reg.sv
XSO_XBAR := rtl/proc/crossbar.sv rtl/proc/xbar_regs.sv
XSO_SELECT := rtl/proc/select_code.sv rtl/proc/select_finish.sv rtl/proc/select_array.sv rtl/proc/select_regs.sv
XSO_OUT := rtl/proc/select_finish.sv rtl/out/out_handover.sv rtl/out/out_framer.sv rtl/out/out_regs.sv sim/prims/ODDRX1F.v
XSO_VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -I$(XSO_TESTS) -Itests/unit/common
XSO_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET

CI_TARGETS += xso-test xso-plant

.PHONY: xso-lint xso-test xso-test-proc120 xso-plant xso-plant-proc120 xso-reset-plant xso-access-plant xso-ooc xso-ooc-proc120 \
        xso-ooc-crossbar xso-ooc-crossbar8 xso-ooc-crossbar_proc120 xso-ooc-select xso-ooc-select_proc120

# LINT
# SYNCASYNCNET is off because the register pages bring the far domain's reset into clk_eth
# through cdc_sync as data, on purpose.
xso-lint:
	for top in crossbar xbar_regs select_array select_regs out_handover out_framer out_regs; do \
	  $(XSO_LINT) --top-module $$top $(XSO_COMMON) $(XSO_XBAR) $(XSO_SELECT) $(filter-out $(XSO_SELECT),$(XSO_OUT)) || exit 1; \
	done
	$(XSO_LINT) -GOK_LAG=1 --top-module crossbar $(XSO_COMMON) rtl/proc/crossbar.sv
	$(XSO_LINT) -DSYNTHESIS --top-module crossbar $(XSO_COMMON) rtl/proc/crossbar.sv $(XSO_TESTS)/ecp5_logic_models.sv
	$(XSO_LINT) -GVALID_COPIES=4 -GVALID_LEAD=5 --top-module select_array $(XSO_COMMON) $(XSO_SELECT)
	$(XSO_LINT) -GSAME_CLOCK=1 --top-module out_handover $(XSO_COMMON) rtl/proc/select_finish.sv rtl/out/out_handover.sv
	$(XSO_LINT) -GPAD_CYCLES=3 --top-module out_framer $(XSO_COMMON) rtl/out/out_framer.sv sim/prims/ODDRX1F.v

# UNIT TESTS
# The testbenches default to the image's 80 MHz structure (PROC80=1). A run named *_proc120 builds
# the 120 MHz reference structure and runs outside CI. The last line counts the runs.
XSO_PROC120 := -GPROC80=0

# $(1) testbench, $(2) parameters, $(3) sources
define XSO_BUILD_TB
	mkdir -p $(@D)
	verilator $(XSO_VFLAGS) $(2) --top-module $(1) -Mdir $(@D) -o tb $(3)
endef

XSO_CROSSBAR_SOURCES := $(XSO_COMMON) $(XSO_XBAR) $(XSO_TESTS)/tb_crossbar.sv
XSO_SELECT_SOURCES   := $(XSO_COMMON) $(XSO_SELECT) $(XSO_TESTS)/tb_select.sv
XSO_OUT_SOURCES      := $(XSO_COMMON) $(XSO_OUT) $(XSO_TESTS)/tb_out.sv

$(XSO_BUILD)/tb_crossbar/tb: $(XSO_CROSSBAR_SOURCES) $(XSO_TESTS)/reg_tasks.svh
	$(call XSO_BUILD_TB,tb_crossbar,,$(XSO_CROSSBAR_SOURCES))

$(XSO_BUILD)/tb_crossbar_proc120/tb: $(XSO_CROSSBAR_SOURCES) $(XSO_TESTS)/reg_tasks.svh
	$(call XSO_BUILD_TB,tb_crossbar,$(XSO_PROC120),$(XSO_CROSSBAR_SOURCES))

# The crossbar is also simulated with SYNTHESIS defined, the way synthesis reads it, with the slice
# cell models at hand for any cell it instantiates.
$(XSO_BUILD)/tb_crossbar_m/tb: $(XSO_CROSSBAR_SOURCES) $(XSO_TESTS)/reg_tasks.svh $(XSO_TESTS)/ecp5_logic_models.sv
	$(call XSO_BUILD_TB,tb_crossbar,-DSYNTHESIS,$(XSO_COMMON) $(XSO_XBAR) $(XSO_TESTS)/ecp5_logic_models.sv $(XSO_TESTS)/tb_crossbar.sv)

$(XSO_BUILD)/tb_select/tb: $(XSO_SELECT_SOURCES) $(XSO_TESTS)/reg_tasks.svh
	$(call XSO_BUILD_TB,tb_select,,$(XSO_SELECT_SOURCES))

$(XSO_BUILD)/tb_select_proc120/tb: $(XSO_SELECT_SOURCES) $(XSO_TESTS)/reg_tasks.svh
	$(call XSO_BUILD_TB,tb_select,$(XSO_PROC120),$(XSO_SELECT_SOURCES))

# The output unit with one pad cycle, and in the image's framer form without pad cycles.
XSO_OUT_P0 := -GPAD_CYCLES=0 -GLATENCY_PS=78125

$(XSO_BUILD)/tb_out/tb: $(XSO_OUT_SOURCES) $(XSO_TESTS)/reg_tasks.svh
	$(call XSO_BUILD_TB,tb_out,,$(XSO_OUT_SOURCES))

$(XSO_BUILD)/tb_out_p0/tb: $(XSO_OUT_SOURCES) $(XSO_TESTS)/reg_tasks.svh
	$(call XSO_BUILD_TB,tb_out,$(XSO_OUT_P0),$(XSO_OUT_SOURCES))

$(XSO_BUILD)/tb_out_proc120/tb: $(XSO_OUT_SOURCES) $(XSO_TESTS)/reg_tasks.svh
	$(call XSO_BUILD_TB,tb_out,$(XSO_PROC120),$(XSO_OUT_SOURCES))

$(XSO_BUILD)/tb_out_p0_proc120/tb: $(XSO_OUT_SOURCES) $(XSO_TESTS)/reg_tasks.svh
	$(call XSO_BUILD_TB,tb_out,$(XSO_OUT_P0) $(XSO_PROC120),$(XSO_OUT_SOURCES))

# Pages 2, 4 and 5 and the output handover at the end of a processing or output reset.
XSO_RESET := $(XSO_COMMON) $(XSO_XBAR) rtl/proc/select_regs.sv $(XSO_OUT) $(XSO_TESTS)/tb_reset_edge.sv

$(XSO_BUILD)/tb_reset_edge/tb: $(XSO_RESET) tests/unit/common/reset_edge_access.svh
	$(call XSO_BUILD_TB,tb_reset_edge,,$(XSO_RESET))

$(XSO_BUILD)/tb_reset_edge_proc120/tb: $(XSO_RESET) tests/unit/common/reset_edge_access.svh
	$(call XSO_BUILD_TB,tb_reset_edge,$(XSO_PROC120),$(XSO_RESET))

# Crossing labels from the crossing counter to the output handover, across bc resets and resets of
# the crossing and processing domains.
XSO_LABELS := $(XSO_COMMON) rtl/top/crossing_counter.sv rtl/top/crossing_phase.sv rtl/proc/select_finish.sv \
              rtl/out/out_handover.sv $(XSO_TESTS)/tb_labels.sv

$(XSO_BUILD)/tb_labels/tb: $(XSO_LABELS)
	$(call XSO_BUILD_TB,tb_labels,,$(XSO_LABELS))

$(XSO_BUILD)/tb_dcsc/tb: sim/prims/DCSC.v $(XSO_TESTS)/tb_dcsc.sv
	$(call XSO_BUILD_TB,tb_dcsc,,sim/prims/DCSC.v $(XSO_TESTS)/tb_dcsc.sv)

# The output clocks from the PLL and DCSC models through page 5 and the framer, at the switch to the
# fallback.
XSO_FALLBACK := $(XSO_COMMON) rtl/common/hold_timer.sv rtl/out/out_framer.sv rtl/out/out_regs.sv rtl/top/clock_gen.sv \
  sim/prims/EHXPLLL.v sim/prims/DCSC.v sim/prims/ECLKBRIDGECS.v sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v \
  sim/prims/ODDRX1F.v $(XSO_TESTS)/tb_fallback.sv

$(XSO_BUILD)/tb_fallback/tb: $(XSO_FALLBACK)
	$(call XSO_BUILD_TB,tb_fallback,--timescale 1ps/1fs,$(XSO_FALLBACK))

# $(1) runs
define XSO_RUN_ALL
	passed=0; failed=0; \
	for run in $(1); do \
	  if $(XSO_BUILD)/$$run/tb > $(XSO_BUILD)/$$run.log 2>&1 && grep -q ' 0 errors' $(XSO_BUILD)/$$run.log; then \
	    passed=$$((passed + 1)); echo "PASS $$run: $$(grep ' checks, ' $(XSO_BUILD)/$$run.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run (log $(XSO_BUILD)/$$run.log)"; grep -m 5 ERROR $(XSO_BUILD)/$$run.log; \
	  fi; \
	done; \
	echo "xso: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

XSO_RUNS         := tb_crossbar tb_crossbar_m tb_select tb_out tb_out_p0 tb_dcsc tb_fallback tb_reset_edge tb_labels
XSO_RUNS_PROC120 := tb_crossbar_proc120 tb_select_proc120 tb_out_proc120 tb_out_p0_proc120 tb_reset_edge_proc120

xso-test: xso-lint $(foreach run,$(XSO_RUNS),$(XSO_BUILD)/$(run)/tb)
	$(call XSO_RUN_ALL,$(XSO_RUNS))

xso-test-proc120: $(foreach run,$(XSO_RUNS_PROC120),$(XSO_BUILD)/$(run)/tb)
	$(call XSO_RUN_ALL,$(XSO_RUNS_PROC120))

# PLANTED BUGS
# Each copy carries one bug; the testbench of its unit must fail on it, or the target fails.
XSO_PLANT := $(XSO_BUILD)/plant

# One planted bug: $(1) name, $(2) RTL file, $(3) sed edit, $(4) parameters and top module, $(5)
# sources, in which the planted copy takes the file's place. The edits are variables because they
# hold commas.
define XSO_PLANT_RUN
	sed $(3) $(2) > $(XSO_PLANT)/$(1).sv
	! cmp -s $(2) $(XSO_PLANT)/$(1).sv
	verilator $(XSO_VFLAGS) $(4) -Mdir $(XSO_PLANT)/$(1) -o tb $(subst $(2),$(XSO_PLANT)/$(1).sv,$(5))
	! $(XSO_PLANT)/$(1)/tb > $(XSO_PLANT)/$(1).log 2>&1
	grep -c ERROR $(XSO_PLANT)/$(1).log
endef

XSO_EDIT_SLOT_ORDER        := 's/data_fall\[q\] = lower_half\[OUT_LINES +: OUT_LINES\]/data_fall[q] = word[8*q +: 8][2*OUT_LINES +: OUT_LINES]/'
XSO_EDIT_NO_LABEL_CHECK    := 's/assign ho_send\[g\]  = read_done \&\& armed\[g\] \&\& label_valid \&\& entry_valid \&\& (entry_xnum == label_held);/assign ho_send[g]  = read_done \&\& armed[g];/'
XSO_EDIT_LATE_HALF         := 's/assign stop_clear = rst_out || clock_stopped;/assign stop_clear = rst_out;/'
XSO_EDIT_LABEL_ARITHMETIC  := 's/read_xnum_next  = read_valid_next ? entered_xnum\[LAT_OUT-1\] : xnum_out - XNUM_W.(LAT_OUT);/read_xnum_next = xnum_out - XNUM_W'"'"'(LAT_OUT); read_valid_next = 1'"'"'b1;/'
XSO_EDIT_NO_LOCK_HOLD      := 's/assign stop_set = !lock_main || out_stopped;/assign stop_set = out_stopped;/'
XSO_EDIT_LINES_FIRST       := 's/.SEL0(fallback_lines\[1\]),/.SEL0(out_fallback),/'

xso-plant:
	mkdir -p $(XSO_PLANT)
	for bug in late_switch late_choice request_decides late_ok; do \
	  case $$bug in \
	    late_switch) edit="s/decision_xnum <= switch_xnum - XNUM_W'(1);/decision_xnum <= switch_xnum;/";; \
	    late_choice) edit="s/.d  ({SELECT_COPIES{map\[choice\]\[s\]}}),/.d  ({SELECT_COPIES{map[map_sel_reg][s]}}),/";; \
	    late_ok) edit="s/if (OK_LAG == 0) begin : ok_aligned/if (OK_LAG == 2) begin : ok_aligned/";; \
	    request_decides) edit="s/hv_valid \&\& switch_pending \&\& !decided \&\& (hv_xnum == decision_xnum)/hv_valid \&\& (switch_pending || switch_request) \&\& !decided \&\& (hv_xnum == (switch_request ? switch_xnum - 1 : decision_xnum))/";; \
	  esac; \
	  mkdir -p $(XSO_PLANT)/$$bug; \
	  sed "$$edit" rtl/proc/crossbar.sv > $(XSO_PLANT)/$$bug/crossbar.sv; \
	  ! cmp -s rtl/proc/crossbar.sv $(XSO_PLANT)/$$bug/crossbar.sv || exit 1; \
	  verilator $(XSO_VFLAGS) --top-module tb_crossbar -Mdir $(XSO_PLANT)/$$bug -o tb \
	    $(XSO_COMMON) $(XSO_PLANT)/$$bug/crossbar.sv rtl/proc/xbar_regs.sv $(XSO_TESTS)/tb_crossbar.sv \
	    > $(XSO_PLANT)/$$bug/build.log 2>&1 || exit 1; \
	  ! $(XSO_PLANT)/$$bug/tb > $(XSO_PLANT)/$$bug.log 2>&1 || exit 1; \
	  echo "$$bug: $$(grep -c ERROR $(XSO_PLANT)/$$bug.log) errors"; \
	done
	for bug in window_edge clamp_low wide_et; do \
	  case $$bug in \
	    window_edge) file=select_code; edit="s/{bound, same_sign}/{bound, 1'b0}/";; \
	    clamp_low)   file=select_finish; edit="s/ \&\& |word\.shifted\[4:0\]//";; \
	    wide_et)     file=select_code; edit="s/assign et_fits     = .*/assign et_fits     = 1'b1;/";; \
	  esac; \
	  mkdir -p $(XSO_PLANT)/$$bug; \
	  sed "$$edit" rtl/proc/$$file.sv > $(XSO_PLANT)/$$bug/$$file.sv; \
	  ! cmp -s rtl/proc/$$file.sv $(XSO_PLANT)/$$bug/$$file.sv || exit 1; \
	  verilator $(XSO_VFLAGS) --top-module tb_select -Mdir $(XSO_PLANT)/$$bug -o tb \
	    $(XSO_COMMON) $$(echo $(XSO_SELECT) | sed "s|rtl/proc/$$file.sv|$(XSO_PLANT)/$$bug/$$file.sv|") \
	    $(XSO_TESTS)/tb_select.sv > $(XSO_PLANT)/$$bug/build.log 2>&1 || exit 1; \
	  ! $(XSO_PLANT)/$$bug/tb > $(XSO_PLANT)/$$bug.log 2>&1 || exit 1; \
	  echo "$$bug: $$(grep -c ERROR $(XSO_PLANT)/$$bug.log) errors"; \
	done
	$(call XSO_PLANT_RUN,slot_order,rtl/out/out_framer.sv,$(XSO_EDIT_SLOT_ORDER),--top-module tb_out,$(XSO_COMMON) $(XSO_OUT) $(XSO_TESTS)/tb_out.sv)
	$(call XSO_PLANT_RUN,no_label_check,rtl/out/out_handover.sv,$(XSO_EDIT_NO_LABEL_CHECK),--top-module tb_out,$(XSO_COMMON) $(XSO_OUT) $(XSO_TESTS)/tb_out.sv)
	$(call XSO_PLANT_RUN,late_half,rtl/out/out_framer.sv,$(XSO_EDIT_LATE_HALF),$(XSO_OUT_P0) --top-module tb_out,$(XSO_COMMON) $(XSO_OUT) $(XSO_TESTS)/tb_out.sv)
	$(call XSO_PLANT_RUN,label_arithmetic,rtl/out/out_handover.sv,$(XSO_EDIT_LABEL_ARITHMETIC),--top-module tb_labels,$(XSO_LABELS))
	verilator $(XSO_VFLAGS) -GMODESEL=1 --top-module tb_dcsc -Mdir $(XSO_PLANT)/dcsc_plain -o tb \
	  sim/prims/DCSC.v $(XSO_TESTS)/tb_dcsc.sv
	! $(XSO_PLANT)/dcsc_plain/tb > $(XSO_PLANT)/dcsc_plain.log 2>&1
	grep -c ERROR $(XSO_PLANT)/dcsc_plain.log
	$(call XSO_PLANT_RUN,no_lock_hold,rtl/out/out_regs.sv,$(XSO_EDIT_NO_LOCK_HOLD),--top-module tb_out,$(XSO_COMMON) $(XSO_OUT) $(XSO_TESTS)/tb_out.sv)
	$(call XSO_PLANT_RUN,lines_first,rtl/top/clock_gen.sv,$(XSO_EDIT_LINES_FIRST),--timescale 1ps/1fs --top-module tb_fallback,$(XSO_FALLBACK))
	@echo "xso-plant: every planted bug was caught"

# The label check of the buffered handover, which only the 120 MHz structure builds. Outside CI.
xso-plant-proc120:
	mkdir -p $(XSO_PLANT)
	sed 's/assign ho_send\[g\]  = read_done \&\& armed\[g\] \&\& label_valid \&\& cdc_label_valid \&\& (cdc_label == label_held);/assign ho_send[g]  = read_done \&\& armed[g];/' \
	  rtl/out/out_handover.sv > $(XSO_PLANT)/out_handover_buffered.sv
	! cmp -s rtl/out/out_handover.sv $(XSO_PLANT)/out_handover_buffered.sv
	verilator $(XSO_VFLAGS) $(XSO_PROC120) --top-module tb_out -Mdir $(XSO_PLANT)/no_label_check_proc120 -o tb \
	  $(XSO_COMMON) $(subst rtl/out/out_handover.sv,$(XSO_PLANT)/out_handover_buffered.sv,$(XSO_OUT)) \
	  $(XSO_TESTS)/tb_out.sv
	! $(XSO_PLANT)/no_label_check_proc120/tb > $(XSO_PLANT)/no_label_check_proc120.log 2>&1
	grep -c ERROR $(XSO_PLANT)/no_label_check_proc120.log

# PLANTED RESET FAULTS
# Each copy loses a reset gate of a page or of the handover read, and the reset testbench must fail
# on it. The read gate belongs to the buffered handover, so it runs on the 120 MHz structure.
# Outside CI.
XSO_RESET_PLANT := $(XSO_BUILD)/reset-plant

xso-reset-plant:
	for fault in xbar_ready select_reload out_ready read_gate; do \
	  case $$fault in \
	    xbar_ready)    file=rtl/proc/xbar_regs.sv;    edit="s/    else if (proc_in_reset) ready <= 1'b0;/    else if (1'b0) ready <= 1'b0;/"; form="";; \
	    select_reload) file=rtl/proc/select_regs.sv;  edit="/      if (proc_in_reset)$$/{n;s/        settings_dirty <= 1'b1;/        settings_dirty <= settings_dirty;/}"; form="";; \
	    out_ready)     file=rtl/out/out_regs.sv;      edit="s/    else if (out_in_reset)    ready <= 1'b0;/    else if (1'b0)    ready <= 1'b0;/"; form="";; \
	    read_gate)     file=rtl/out/out_handover.sv;  edit="s/.d  ({!rst_out \&\& slot_next == 2'(READ_SLOT),/.d  ({slot_next == 2'(READ_SLOT),/"; \
	      form="$(XSO_PROC120)";; \
	  esac; \
	  mkdir -p $(XSO_RESET_PLANT)/$$fault; \
	  sed "$$edit" $$file > $(XSO_RESET_PLANT)/$$fault/$$(basename $$file); \
	  ! cmp -s $$file $(XSO_RESET_PLANT)/$$fault/$$(basename $$file) || { echo "fault $$fault not planted"; exit 1; }; \
	  verilator $(XSO_VFLAGS) $$form --top-module tb_reset_edge -Mdir $(XSO_RESET_PLANT)/$$fault -o tb \
	    $$(echo $(XSO_RESET) | sed "s|$$file|$(XSO_RESET_PLANT)/$$fault/$$(basename $$file)|") \
	    > $(XSO_RESET_PLANT)/$$fault/build.log 2>&1 || exit 1; \
	  $(XSO_RESET_PLANT)/$$fault/tb > $(XSO_RESET_PLANT)/$$fault.log 2>&1; \
	  ! grep -q ' 0 errors' $(XSO_RESET_PLANT)/$$fault.log || { echo "MISSED $$fault"; exit 1; }; \
	  echo "caught $$fault: $$(grep -m 1 ERROR $(XSO_RESET_PLANT)/$$fault.log)"; \
	done

# PLANTED BUS FAULTS
# Each copy breaks the register bus in one way that the shared access task must report: a request
# placed after its edge, an acknowledge held for a second cycle, and the selection page answering
# on page 5 beside the output page. Outside CI.
XSO_ACCESS_PLANT := $(XSO_BUILD)/access-plant

xso-access-plant:
	for fault in late_request long_ack two_pages; do \
	  dir=$(XSO_ACCESS_PLANT)/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  cp $(XSO_TESTS)/tb_reset_edge.sv rtl/out/out_regs.sv $$dir/; \
	  case $$fault in \
	    late_request) file=tb_reset_edge.sv; expect='after that edge'; \
	      edit="s/access_at(eth_edge(edge_index), 1'b0, OUTPUT_SENT,/access_at(eth_edge(edge_index) - 8 * ETH_PERIOD, 1'b0, OUTPUT_SENT,/";; \
	    long_ack)     file=out_regs.sv; expect='outside its answer cycle'; \
	      edit="s/^  logic        selected;/  logic        selected, ack_again;/; s/      reg_ack   <= selected;/      reg_ack   <= selected || ack_again; ack_again <= selected;/";; \
	    two_pages)    file=tb_reset_edge.sv; expect='answer at once'; \
	      edit="s/  select_regs select_page (/  select_regs #(.PAGE(PAGE_OUTPUT)) select_page (/";; \
	  esac; \
	  sed -i "$$edit" $$dir/$$file; \
	  ! cmp -s $$dir/$$file $$( [ $$file = out_regs.sv ] && echo rtl/out || echo $(XSO_TESTS))/$$file || { echo "fault $$fault not planted"; exit 1; }; \
	  verilator $(XSO_VFLAGS) --top-module tb_reset_edge -Mdir $$dir/obj -o tb \
	    $$(echo $(XSO_RESET) | sed "s|rtl/out/out_regs.sv|$$dir/out_regs.sv|; s|$(XSO_TESTS)/tb_reset_edge.sv|$$dir/tb_reset_edge.sv|") \
	    > $$dir/build.log 2>&1 || { echo "fault $$fault does not build"; exit 1; }; \
	  $$dir/obj/tb > $$dir/run.log 2>&1; \
	  grep -q "ERROR: .*$$expect" $$dir/run.log || { echo "MISSED $$fault"; exit 1; }; \
	  echo "caught $$fault: $$(grep -m 1 "ERROR: .*$$expect" $$dir/run.log)"; \
	done

# SYNTHESIZED SELECTION
# The selection testbench runs on the yosys ECP5 netlists of the array and of the code stage, with
# the library's cell models, at the crossing spacing of both structures. It takes a few minutes, so
# it is not a CI target.
XSO_GATE := $(XSO_BUILD)/gate
XSO_CELLS := $(shell yosys-config --datdir)/lattice

.PHONY: xso-gate

$(XSO_GATE)/select.v: $(XSO_COMMON) rtl/proc/select_code.sv rtl/proc/select_array.sv
	mkdir -p $(@D)
	yosys -q -l $(XSO_GATE)/select_synth.log -p "read_slang $(XSO_COMMON) rtl/proc/select_code.sv rtl/proc/select_array.sv \
	  --top select_array; synth_ecp5 -nowidelut -top select_array; \
	  rename -top select_array_netlist; write_verilog -noattr $@"

$(XSO_GATE)/finish.v: $(XSO_COMMON) rtl/proc/select_finish.sv
	mkdir -p $(@D)
	yosys -q -l $(XSO_GATE)/finish_synth.log -p "read_slang $(XSO_COMMON) rtl/proc/select_finish.sv \
	  --top select_finish; synth_ecp5 -nowidelut -top select_finish; \
	  rename -top select_finish_netlist; write_verilog -noattr $@"

$(XSO_GATE)/tb_select/tb $(XSO_GATE)/tb_select_proc120/tb: $(XSO_GATE)/tb_select%/tb: $(XSO_GATE)/select.v $(XSO_GATE)/finish.v $(XSO_TESTS)/select_netlist_wrap.sv $(XSO_TESTS)/tb_select.sv
	verilator $(XSO_VFLAGS) -Wno-lint -Wno-style -I$(XSO_CELLS) $(if $(filter _proc120,$*),$(XSO_PROC120)) \
	  --top-module tb_select -Mdir $(@D) -o tb rtl/common/scp_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv \
	  rtl/proc/select_regs.sv $(XSO_TESTS)/select_netlist_wrap.sv $(XSO_GATE)/select.v $(XSO_GATE)/finish.v \
	  $(XSO_CELLS)/cells_sim_ecp5.v $(XSO_TESTS)/tb_select.sv

xso-gate: $(XSO_GATE)/tb_select/tb $(XSO_GATE)/tb_select_proc120/tb
	failed=0; \
	for run in tb_select tb_select_proc120; do \
	  if $(XSO_GATE)/$$run/tb > $(XSO_GATE)/$$run.log 2>&1 && grep -q ' 0 errors' $(XSO_GATE)/$$run.log; then \
	    echo "PASS netlist $$run: $$(grep ' checks, ' $(XSO_GATE)/$$run.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL netlist $$run (log $(XSO_GATE)/$$run.log)"; \
	  fi; \
	done; \
	test $$failed -eq 0

# OUT-OF-CONTEXT TIMING
# Clocks are set about a third above their rates: 107 MHz for the 80 MHz processing and output
# clocks on speed grade 7, and 160 MHz for the 120 MHz reference structure on grade 8. Synthesis
# uses the top level's options. Every run is made; the target fails if any misses.
XSO_OOC := $(XSO_BUILD)/ooc
XSO_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

# The crossbar and the selection array are timed inside harnesses that register their inputs
# (and the selection's entry, as the output handover does), so that every path of the unit is timed.
XSO_HARNESS := $(XSO_TESTS)/unit_timing_top.sv
xso_proc120 = $(filter %_proc120,$(1))

$(XSO_OOC)/crossbar.json $(XSO_OOC)/crossbar_proc120.json: $(XSO_OOC)/%.json: $(XSO_COMMON) rtl/proc/crossbar.sv $(XSO_HARNESS)
	mkdir -p $(@D)
	yosys -q -l $(XSO_OOC)/$*_synth.log -p "read_slang $(XSO_COMMON) rtl/proc/crossbar.sv $(XSO_HARNESS) \
	  --top crossbar_timing_top -G OK_LAG=$(if $(call xso_proc120,$*),1,0); synth_ecp5 -nowidelut -top crossbar_timing_top -json $@; \
	  tee -q -o $(XSO_OOC)/$*_stat.txt stat"

$(XSO_OOC)/select.json $(XSO_OOC)/select_proc120.json: $(XSO_OOC)/%.json: $(XSO_COMMON) $(XSO_SELECT) $(XSO_HARNESS)
	mkdir -p $(@D)
	yosys -q -l $(XSO_OOC)/$*_synth.log -p "read_slang $(XSO_COMMON) rtl/proc/select_code.sv rtl/proc/select_finish.sv \
	  rtl/proc/select_array.sv $(XSO_HARNESS) --top select_timing_top -G CODE_STAGE=$(if $(call xso_proc120,$*),0,1); \
	  synth_ecp5 -nowidelut -top select_timing_top -json $@; tee -q -o $(XSO_OOC)/$*_stat.txt stat"

# The framer is placed on its own pins in a harness, because nextpnr accepts ODDRX1F only
# when it drives a top-level output, which an out-of-context run does not have.
$(XSO_OOC)/framer.json: $(XSO_COMMON) rtl/out/out_framer.sv $(XSO_TESTS)/framer_timing_top.sv
	mkdir -p $(@D)
	yosys -q -l $(XSO_OOC)/framer_synth.log -p "read_slang $(XSO_BB) $(XSO_COMMON) rtl/out/out_framer.sv \
	  $(XSO_TESTS)/framer_timing_top.sv --top framer_timing_top; synth_ecp5 -nowidelut -top framer_timing_top -json $@; \
	  tee -q -o $(XSO_OOC)/framer_stat.txt stat"

# In the 120 MHz structure the code stage runs in clk_out between the handover's read registers and
# the framer.
$(XSO_OOC)/framer_code.json: $(XSO_COMMON) rtl/proc/select_finish.sv rtl/out/out_framer.sv $(XSO_TESTS)/framer_timing_top.sv
	mkdir -p $(@D)
	yosys -q -l $(XSO_OOC)/framer_code_synth.log -p "read_slang $(XSO_BB) $(XSO_COMMON) rtl/proc/select_finish.sv \
	  rtl/out/out_framer.sv $(XSO_TESTS)/framer_timing_top.sv --top framer_timing_top -G CODE_STAGE=1; \
	  synth_ecp5 -nowidelut -top framer_timing_top -json $@; tee -q -o $(XSO_OOC)/framer_code_stat.txt stat"

XSO_PNR := nextpnr-ecp5 --85k --package CABGA554 --out-of-context --seed 1

$(XSO_OOC)/framer.lpf: constraints/scp.lpf $(XSO_TESTS)/framer_timing.lpf
	mkdir -p $(@D)
	grep trig_ constraints/scp.lpf > $@
	cat $(XSO_TESTS)/framer_timing.lpf >> $@

# $(1) run, $(2) speed grade, $(3) MHz, $(4) netlist when it is not the run's own
define XSO_OOC_UNIT
	printf 'ctx.addClock("clk", $(3))\n' > $(XSO_OOC)/clk_$(1).py; \
	$(XSO_PNR) --speed $(2) --json $(XSO_OOC)/$(or $(4),$(1)).json --pre-pack $(XSO_OOC)/clk_$(1).py \
	  --report $(XSO_OOC)/$(1)_report.json -l $(XSO_OOC)/$(1)_pnr.log > /dev/null 2>&1 || status=1;
endef

define XSO_OOC_SUMMARY
	for run in $(1); do \
	  echo "$$run: $$(grep -h 'Max frequency for clock' $(XSO_OOC)/$${run}_pnr.log | tail -n 2 | tr -s ' ' | tr '\n' ' ')"; \
	  grep -h -E 'TRELLIS_COMB|TRELLIS_FF' $(XSO_OOC)/$${run}_pnr.log | head -n 2; \
	done
endef

xso-ooc: $(XSO_OOC)/crossbar.json $(XSO_OOC)/select.json $(XSO_OOC)/framer.json $(XSO_OOC)/framer.lpf
	status=0; \
	$(call XSO_OOC_UNIT,crossbar,7,107) \
	$(call XSO_OOC_UNIT,select,7,107) \
	nextpnr-ecp5 --85k --package CABGA554 --seed 1 --speed 7 --json $(XSO_OOC)/framer.json --lpf $(XSO_OOC)/framer.lpf \
	  --report $(XSO_OOC)/framer_report.json -l $(XSO_OOC)/framer_pnr.log > /dev/null 2>&1 || status=1; \
	$(call XSO_OOC_SUMMARY,crossbar select framer); \
	test $$status -eq 0

xso-ooc-proc120: $(XSO_OOC)/crossbar_proc120.json $(XSO_OOC)/select_proc120.json $(XSO_OOC)/framer_code.json $(XSO_OOC)/framer.lpf
	status=0; \
	$(call XSO_OOC_UNIT,crossbar_proc120,8,160) \
	$(call XSO_OOC_UNIT,select_proc120,8,160) \
	nextpnr-ecp5 --85k --package CABGA554 --seed 1 --speed 8 --json $(XSO_OOC)/framer_code.json --lpf $(XSO_OOC)/framer.lpf \
	  --report $(XSO_OOC)/framer_code_report.json -l $(XSO_OOC)/framer_code_pnr.log > /dev/null 2>&1 || status=1; \
	$(call XSO_OOC_SUMMARY,crossbar_proc120 select_proc120 framer_code); \
	test $$status -eq 0

# The image's crossbar on speed grade 8 as well, at the same 107 MHz.
xso-ooc-crossbar8: $(XSO_OOC)/crossbar.json
	status=0; \
	$(call XSO_OOC_UNIT,crossbar8,8,107,crossbar) \
	echo "crossbar8: $$(grep -h 'Max frequency for clock' $(XSO_OOC)/crossbar8_pnr.log | tail -n 1 | tr -s ' ')"; \
	grep -h -E 'TRELLIS_COMB|TRELLIS_FF' $(XSO_OOC)/crossbar8_pnr.log | head -n 2; \
	test $$status -eq 0

# One run alone, for example make -f flow/xso.mk xso-ooc-select.
xso-ooc-crossbar xso-ooc-crossbar_proc120 xso-ooc-select xso-ooc-select_proc120: xso-ooc-%: $(XSO_OOC)/%.json
	status=0; \
	$(call XSO_OOC_UNIT,$*,$(if $(call xso_proc120,$*),8,7),$(if $(call xso_proc120,$*),160,107)) \
	echo "$*: $$(grep -h 'Max frequency for clock' $(XSO_OOC)/$*_pnr.log | tail -n 1 | tr -s ' ')"; \
	grep -h -E 'TRELLIS_COMB|TRELLIS_FF' $(XSO_OOC)/$*_pnr.log | head -n 2; \
	grep -h -E '^ +[0-9]+ +(CCU2C|LUT4|TRELLIS_FF|PFUMX|L6MUX21)$$' $(XSO_OOC)/$*_stat.txt | head -n 5; \
	test $$status -eq 0

# PIN LATENCY
# The trigger path from the handover buffer to the ODDRX1F pins with the top level's parameters, at
# the earliest, middle and latest handover write of the receive testbench. latency-test runs the
# image's 80 MHz structure and latency-test-proc120 the 120 MHz reference structure.
LAT_BUILD := build/latency
LAT_SOURCES := rtl/common/scp_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/cdc_bus.sv rtl/common/copy_reg.sv \
  rtl/top/crossing_counter.sv rtl/top/crossing_phase.sv rtl/rx/rx_handover_rd.sv rtl/proc/crossbar.sv \
  rtl/proc/coef_stage.sv rtl/proc/filter_mult.sv rtl/proc/filter_cell.sv rtl/proc/filter_unit.sv \
  rtl/proc/filter_array.sv rtl/proc/select_code.sv rtl/proc/select_finish.sv rtl/proc/select_array.sv \
  rtl/out/out_handover.sv rtl/out/out_framer.sv sim/prims/ODDRX1F.v sim/prims/MULT18X18D.v \
  tests/unit/latency/tb_latency.sv
LAT_VFLAGS := --binary --timing -j 2 -O2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_latency

.PHONY: latency-test latency-test-proc120 latency-plant

LAT_WRITES := 48600 54850 61100

$(LAT_BUILD)/proc80/tb_latency: $(LAT_SOURCES)
	mkdir -p $(@D)
	verilator $(LAT_VFLAGS) -Mdir $(@D) -o tb_latency $(LAT_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(LAT_BUILD)/proc120/tb_latency: $(LAT_SOURCES)
	mkdir -p $(@D)
	verilator $(LAT_VFLAGS) -GPROC80=0 -Mdir $(@D) -o tb_latency $(LAT_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# The lagged runs delay clk_proc by 1.3 ns and clk_out by 2.0 ns behind clk_xing, the allowance
# into clk_proc and the assumed DCSC and insertion delay of clk_out. With PROC80=1 clk_proc is
# clk_out and takes the clk_out lag.
LAT_LAGS := +proc_lag_ps=1300 +out_lag_ps=2000

# $(1) structure folder
define LAT_RUNS
	passed=0; failed=0; \
	for write in $(LAT_WRITES) lag48600 lag61100; do \
	  log=$(LAT_BUILD)/$(1)/write$$write.log; \
	  case $$write in lag*) args="+write_ps=$${write#lag} $(LAT_LAGS)";; *) args="+write_ps=$$write";; esac; \
	  $(LAT_BUILD)/$(1)/tb_latency $$args > $$log 2>&1; \
	  grep -E '^(after|tb_latency)' $$log; \
	  if grep -q '^1 passed, 0 failed' $$log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); grep -m 5 ERROR $$log; fi; \
	done; \
	echo "latency: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

latency-test: $(LAT_BUILD)/proc80/tb_latency
	$(call LAT_RUNS,proc80)

latency-test-proc120: $(LAT_BUILD)/proc120/tb_latency
	$(call LAT_RUNS,proc120)

# PLANTED ARMING FAULTS
# Each copy arms one crossing ahead and must fail latency-test: the reader loads its expected number
# two ahead of last_seq in both structures, or the 80 MHz reader takes last_seq at the read edge.
LAT_PLANT := $(LAT_BUILD)/plant

latency-plant:
	mkdir -p $(LAT_PLANT)/ahead $(LAT_PLANT)/rising
	sed "s/expected\[q\] *<= arm_seq\[q\] + SEQ_W'(1);/expected[q] <= arm_seq[q] + SEQ_W'(2);/" \
	  rtl/rx/rx_handover_rd.sv > $(LAT_PLANT)/ahead/rx_handover_rd.sv
	! cmp -s rtl/rx/rx_handover_rd.sv $(LAT_PLANT)/ahead/rx_handover_rd.sv
	sed 's/.ARM_ON_FALL(PROC80)) handover_rx (/.ARM_ON_FALL(1'"'"'b0)) handover_rx (/' \
	  tests/unit/latency/tb_latency.sv > $(LAT_PLANT)/rising/tb_latency.sv
	! cmp -s tests/unit/latency/tb_latency.sv $(LAT_PLANT)/rising/tb_latency.sv
	for proc80 in 1 0; do \
	  verilator $(LAT_VFLAGS) -GPROC80=$$proc80 -Mdir $(LAT_PLANT)/ahead/proc80_$$proc80 -o tb_latency \
	    $(subst rtl/rx/rx_handover_rd.sv,$(LAT_PLANT)/ahead/rx_handover_rd.sv,$(LAT_SOURCES)) \
	    > $(LAT_PLANT)/ahead/build$$proc80.log 2>&1 || exit 1; \
	done
	verilator $(LAT_VFLAGS) -Mdir $(LAT_PLANT)/rising/proc80_1 -o tb_latency \
	  $(subst tests/unit/latency/tb_latency.sv,$(LAT_PLANT)/rising/tb_latency.sv,$(LAT_SOURCES)) \
	  > $(LAT_PLANT)/rising/build1.log 2>&1
	caught=0; missed=0; \
	for run in ahead/proc80_1 ahead/proc80_0 rising/proc80_1; do \
	  log=$(LAT_PLANT)/$$(echo $$run | tr / _).log; \
	  $(LAT_PLANT)/$$run/tb_latency +write_ps=48600 > $$log 2>&1; \
	  if grep -q '^0 passed, 1 failed' $$log; then \
	    caught=$$((caught + 1)); echo "caught $$run: $$(grep -c ERROR $$log) errors, $$(grep -m 1 ERROR $$log)"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $$run (log $$log)"; \
	  fi; \
	done; \
	echo "latency-plant: $$caught caught, $$missed missed"; \
	test $$missed -eq 0

# PLANTED COPY FAULTS
# Each copy loads one copy of a strobe, label or arming from another value than its siblings, and
# the testbench that checks those copies must fail. Outside CI.
COPY_PLANT := $(XSO_BUILD)/copy-plant

.PHONY: copy-plant

copy-plant:
	mkdir -p $(COPY_PLANT)/read_strobe $(COPY_PLANT)/out_label $(COPY_PLANT)/arm_copy
	sed 's/.d(start_delay\[READ_SLOT-1\]), .q(read_group\[q\]));/.d(q == GROUPS - 1 ? start_delay[READ_SLOT-2] : start_delay[READ_SLOT-1]), .q(read_group[q]));/' \
	  rtl/rx/rx_handover_rd.sv > $(COPY_PLANT)/read_strobe/rx_handover_rd.sv
	! cmp -s rtl/rx/rx_handover_rd.sv $(COPY_PLANT)/read_strobe/rx_handover_rd.sv
	sed 's/.clk(clk_out), .d(read_now ? read_xnum : label_held), .q(label_held));/.clk(clk_out), .d(read_now \&\& g != 3 ? read_xnum : label_held), .q(label_held));/' \
	  rtl/out/out_handover.sv > $(COPY_PLANT)/out_label/out_handover.sv
	! cmp -s rtl/out/out_handover.sv $(COPY_PLANT)/out_label/out_handover.sv
	sed 's/.d({GROUPS{armed_sync \&\& !stop_hold}}), .q(armed));/.d({armed_eth, {(GROUPS-1){armed_sync \&\& !stop_hold}}}), .q(armed));/' \
	  rtl/out/out_regs.sv > $(COPY_PLANT)/arm_copy/out_regs.sv
	! cmp -s rtl/out/out_regs.sv $(COPY_PLANT)/arm_copy/out_regs.sv
	verilator $(LAT_VFLAGS) -Mdir $(COPY_PLANT)/read_strobe/obj -o tb_latency \
	  $(subst rtl/rx/rx_handover_rd.sv,$(COPY_PLANT)/read_strobe/rx_handover_rd.sv,$(LAT_SOURCES)) \
	  > $(COPY_PLANT)/read_strobe/build.log 2>&1
	verilator $(LAT_VFLAGS) -Mdir $(COPY_PLANT)/out_label/obj -o tb_latency \
	  $(subst rtl/out/out_handover.sv,$(COPY_PLANT)/out_label/out_handover.sv,$(LAT_SOURCES)) \
	  > $(COPY_PLANT)/out_label/build.log 2>&1
	verilator $(XSO_VFLAGS) --top-module tb_out -Mdir $(COPY_PLANT)/arm_copy/obj -o tb \
	  $(XSO_COMMON) $(subst rtl/out/out_regs.sv,$(COPY_PLANT)/arm_copy/out_regs.sv,$(XSO_OUT)) $(XSO_TESTS)/tb_out.sv \
	  > $(COPY_PLANT)/arm_copy/build.log 2>&1
	caught=0; missed=0; \
	for run in read_strobe out_label arm_copy; do \
	  log=$(COPY_PLANT)/$$run.log; \
	  if [ $$run = arm_copy ]; then $(COPY_PLANT)/$$run/obj/tb > $$log 2>&1; \
	  else $(COPY_PLANT)/$$run/obj/tb_latency +write_ps=48600 > $$log 2>&1; fi; \
	  if grep -q ERROR $$log && ! grep -q -E ' 0 errors' $$log; then \
	    caught=$$((caught + 1)); echo "caught $$run: $$(grep -c ERROR $$log) errors, $$(grep -m 1 ERROR $$log)"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $$run (log $$log)"; \
	  fi; \
	done; \
	echo "copy-plant: $$caught caught, $$missed missed"; \
	test $$missed -eq 0
