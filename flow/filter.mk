FILTER_BUILD   := build/filter
FILTER_RTL     := rtl/common/scp_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/cdc_bus.sv rtl/common/copy_reg.sv \
                  rtl/proc/coef_stage.sv rtl/proc/filter_mult.sv rtl/proc/filter_cell.sv rtl/proc/filter_array.sv \
                  rtl/proc/filter_regs.sv rtl/proc/filter_unit.sv
FILTER_TB      := sim/prims/MULT18X18D.v sim/prims/DP16KD.v tests/unit/filter/tb_filter.sv
FILTER_VFLAGS  := --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_filter -O2

CI_TARGETS += filter-test

# STRUCTURES
# The testbenches default to the image's 80 MHz structure (PROC80=1: four multipliers, two slots, no
# pedestal or saturation stage, ok with its sample). PROC80=0 is the 120 MHz reference structure,
# tested outside CI.
FILTER_PROC120 := -GPROC80=0

.PHONY: filter-test filter-sim filter-reset filter-swap-xnum filter-test-proc120 filter-reset-plant filter-ooc filter-ooc8 filter-ooc-proc120 \
        filter-adder-check

filter-test: filter-sim filter-reset filter-adder-check filter-swap-xnum

$(FILTER_BUILD)/model_vectors.txt: tests/unit/filter/model_vectors.py model/scpmodel/datapath.py
	mkdir -p $(FILTER_BUILD)
	python3 tests/unit/filter/model_vectors.py $@ 600

# $(1) build folder, $(2) parameters
define FILTER_SIM
	verilator $(FILTER_VFLAGS) $(2) --Mdir $(FILTER_BUILD)/$(1) $(FILTER_RTL) $(FILTER_TB)
	$(FILTER_BUILD)/$(1)/Vtb_filter +vectors=$(FILTER_BUILD)/model_vectors.txt | tee $(FILTER_BUILD)/$(1).log
	grep -q '^PASS' $(FILTER_BUILD)/$(1).log
endef

filter-sim: $(FILTER_BUILD)/model_vectors.txt
	$(call FILTER_SIM,sim,)

# The register page at the end of a processing or Ethernet reset.
FILTER_RESET_VFLAGS := $(subst tb_filter,tb_filter_reset,$(FILTER_VFLAGS)) -Itests/unit/common

define FILTER_RESET
	mkdir -p $(FILTER_BUILD)
	verilator $(FILTER_RESET_VFLAGS) $(2) --Mdir $(FILTER_BUILD)/$(1) $(FILTER_RTL) $(filter-out %/tb_filter.sv,$(FILTER_TB)) \
	  tests/unit/filter/tb_filter_reset.sv > $(FILTER_BUILD)/$(1)_build.log
	$(FILTER_BUILD)/$(1)/Vtb_filter_reset | tee $(FILTER_BUILD)/$(1).log
	grep -q '^PASS' $(FILTER_BUILD)/$(1).log
endef

filter-reset:
	$(call FILTER_RESET,reset,)

# SWAP_XNUM and the bank after a processing reset of 20 crossings, with the reset testbench's build.
filter-swap-xnum: filter-reset
	$(FILTER_BUILD)/reset/Vtb_filter_reset +part=swap_xnum | tee $(FILTER_BUILD)/swap_xnum.log
	grep -q '^PASS' $(FILTER_BUILD)/swap_xnum.log

filter-test-proc120: $(FILTER_BUILD)/model_vectors.txt
	$(call FILTER_SIM,sim_proc120,$(FILTER_PROC120))
	$(call FILTER_SIM,sim_proc120_ok0,$(FILTER_PROC120) -GOK_LAG=0)
	$(call FILTER_RESET,reset_proc120,$(FILTER_PROC120))

# The page answers before the bank is restored when its freshness gate is removed.
filter-reset-plant:
	mkdir -p $(FILTER_BUILD)/reset-plant
	sed "s/ || link_down || !status_fresh;/ || link_down;/" rtl/proc/filter_regs.sv > $(FILTER_BUILD)/reset-plant/filter_regs.sv
	! cmp -s rtl/proc/filter_regs.sv $(FILTER_BUILD)/reset-plant/filter_regs.sv
	verilator $(FILTER_RESET_VFLAGS) --Mdir $(FILTER_BUILD)/reset-plant/obj \
	  $(subst rtl/proc/filter_regs.sv,$(FILTER_BUILD)/reset-plant/filter_regs.sv,$(FILTER_RTL)) \
	  $(filter-out %/tb_filter.sv,$(FILTER_TB)) tests/unit/filter/tb_filter_reset.sv > $(FILTER_BUILD)/reset-plant/build.log
	$(FILTER_BUILD)/reset-plant/obj/Vtb_filter_reset > $(FILTER_BUILD)/reset-plant/run.log || true
	grep -m 1 'before the bank is restored' $(FILTER_BUILD)/reset-plant/run.log

# SELECT ADDER PROOF
# The CCU2C form of filter_select_add, flattened through the library model of the cell, is proved equal
# to its behavioural form by a SAT miter over all inputs.
FILTER_ADDER_PROOF = read_slang -D VERILATOR -G WIDTH=34 --top filter_select_add rtl/common/scp_pkg.sv $(1); \
  hierarchy -top filter_select_add; proc; rename filter_select_add gold; design -stash gold; \
  read_slang -G WIDTH=34 --top filter_select_add rtl/common/scp_pkg.sv $(1); \
  read_verilog -overwrite $(FILTER_YOSYS_DATA)/ecp5/cells_sim.v; \
  hierarchy -top filter_select_add; flatten -wb; proc; opt_clean; \
  rename filter_select_add gate; design -stash gate; design -copy-from gold -as gold gold; \
  design -copy-from gate -as gate gate; miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; \
  sat -verify -prove-asserts miter

filter-adder-check:
	mkdir -p $(FILTER_BUILD)/adder
	yosys -q -l $(FILTER_BUILD)/adder/proof.log -p "$(call FILTER_ADDER_PROOF,rtl/proc/filter_cell.sv)"
	grep -q 'SUCCESS' $(FILTER_BUILD)/adder/proof.log

# OUT-OF-CONTEXT TIMING
# The unit is placed and routed alone with both clocks a third above their rates: clk_proc at 107 MHz
# on speed grades 7 and 8 (160 MHz on grade 8 for the 120 MHz structure) and clk_eth at 166 MHz. The
# crossbar side comes from registers in a harness, as from the crossbar's output stage, so that the
# pedestal path into the multipliers is timed.
FILTER_YOSYS_DATA := $(shell yosys-config --datdir)
FILTER_HARNESS    := tests/unit/filter/filter_timing_top.sv
# DP16KD is declared only in the simulation library, so it is read from there and kept a black box.
FILTER_YOSYS_READ = read_slang --best-effort-hierarchy -v $(FILTER_YOSYS_DATA)/ecp5/cells_bb.v \
  -v $(FILTER_YOSYS_DATA)/ecp5/cells_sim.v -Wno-duplicate-definition --blackboxed-module DP16KD \
  --top filter_timing_top $(1) $(FILTER_RTL) $(FILTER_HARNESS); hierarchy -top filter_timing_top
FILTER_PARAMS     := -G MULT_PER_SC=4 -G SLOTS=2 -G BANK_STAGE=0 -G PED_STAGE=0 -G MULT_PIPE=0 -G SAT_STAGE=0 -G OK_LAG=0 \
                     -G CELL_RESETS=12
FILTER_PARAMS_120 := -G MULT_PER_SC=3 -G SLOTS=3 -G BANK_STAGE=0 -G PED_STAGE=1 -G MULT_PIPE=0 -G SAT_STAGE=1 -G OK_LAG=1 \
                     -G CELL_RESETS=9
FILTER_PLACER  ?= heap
FILTER_OOC     ?= $(FILTER_BUILD)/ooc

$(FILTER_OOC)/filter.json: $(FILTER_RTL) $(FILTER_HARNESS)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p "$(call FILTER_YOSYS_READ,$(FILTER_PARAMS)); synth_ecp5 -nowidelut -top filter_timing_top -json $@; \
	  tee -q -o $(dir $@)stat.txt stat"

$(FILTER_BUILD)/ooc_proc120/filter.json: $(FILTER_RTL) $(FILTER_HARNESS)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p "$(call FILTER_YOSYS_READ,$(FILTER_PARAMS_120)); synth_ecp5 -nowidelut -top filter_timing_top -json $@; \
	  tee -q -o $(dir $@)stat.txt stat"

# $(1) folder, $(2) speed grade, $(3) clk_proc MHz
define FILTER_OOC_RUN
	printf 'ctx.addClock("clk_proc", $(3))\nctx.addClock("clk_eth", 166)\n' > $(1)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed $(2) --out-of-context --placer $(FILTER_PLACER) --seed 1 \
	  --json $(1)/filter.json --pre-pack $(1)/clocks.py --report $(1)/report$(2).json -l $(1)/nextpnr$(2).log
	python3 tests/unit/filter/ooc_summary.py --stat $(1)/stat.txt $(1)/report$(2).json clk_proc=$(3) clk_eth=166
endef

filter-ooc: $(FILTER_OOC)/filter.json
	$(call FILTER_OOC_RUN,$(FILTER_OOC),7,107)

filter-ooc8: $(FILTER_OOC)/filter.json
	$(call FILTER_OOC_RUN,$(FILTER_OOC),8,107)

filter-ooc-proc120: $(FILTER_BUILD)/ooc_proc120/filter.json
	$(call FILTER_OOC_RUN,$(FILTER_BUILD)/ooc_proc120,8,160)

# PLANTED FAULTS
# Each copy of the RTL carries one fault; the testbench must report FAIL on every one of them.
FILTER_PLANTS := round swap mixed restore oklag kept lead valid adder band

filter-plant: $(addprefix filter-plant-,$(FILTER_PLANTS))

# the select adder's LUT gives a wrong generate term, which only the proof can see
filter-plant-adder:
	mkdir -p $(FILTER_BUILD)/plant-adder
	cp rtl/proc/filter_cell.sv $(FILTER_BUILD)/plant-adder/
	python3 tests/unit/filter/plant.py adder $(FILTER_BUILD)/plant-adder
	! yosys -q -l $(FILTER_BUILD)/plant-adder/proof.log \
	  -p "$(call FILTER_ADDER_PROOF,$(FILTER_BUILD)/plant-adder/filter_cell.sv)" > /dev/null 2>&1
	grep -q 'model found: FAIL' $(FILTER_BUILD)/plant-adder/proof.log

filter-plant-%: $(FILTER_BUILD)/model_vectors.txt
	mkdir -p $(FILTER_BUILD)/plant-$*
	cp $(FILTER_RTL) $(FILTER_BUILD)/plant-$*/
	python3 tests/unit/filter/plant.py $* $(FILTER_BUILD)/plant-$*
	verilator $(FILTER_VFLAGS) --Mdir $(FILTER_BUILD)/plant-$*/obj \
	  $(addprefix $(FILTER_BUILD)/plant-$*/,$(notdir $(FILTER_RTL))) $(FILTER_TB) > $(FILTER_BUILD)/plant-$*/build.log 2>&1
	$(FILTER_BUILD)/plant-$*/obj/Vtb_filter +vectors=$(FILTER_BUILD)/model_vectors.txt > $(FILTER_BUILD)/plant-$*/sim.log 2>&1 || true
	tail -3 $(FILTER_BUILD)/plant-$*/sim.log
	grep -qE '^FAIL|Assertion failed' $(FILTER_BUILD)/plant-$*/sim.log
