RX_BUILD  := build/rx
RX_COMMON := rtl/common/scp_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/cdc_bus.sv rtl/common/copy_reg.sv
RX_RTL    := rtl/rx/rx_group.sv rtl/rx/rx_handover_rd.sv rtl/rx/rx_regs.sv
RX_PRIMS  := sim/prims/IDDR71B.v sim/prims/DELAYF.v sim/prims/CLKDIVF.v sim/prims/ECLKSYNCB.v sim/prims/ECLKBRIDGECS.v
RX_JOBS   ?= 2
RX_VFLAGS := --binary --timing -j $(RX_JOBS) -O2 --timescale 1ps/1fs -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND

CI_TARGETS += rx-test

.PHONY: rx-test rx-handover-faults rx-lint rx-ooc rx-ooc-sited rx-plant rx-plant-ok-copy rx-recovery rx-lockstep

rx-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timing --top-module rx_regs $(RX_COMMON) $(RX_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timing --top-module rx_handover_rd $(RX_COMMON) $(RX_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timing --top-module rx_handover_rd -GSLOTS=2 -GREAD_SLOT=3 -GARM_ON_FALL=1 $(RX_COMMON) $(RX_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timing --timescale 1ps/1fs --top-module rx_group $(RX_COMMON) $(RX_RTL) $(RX_PRIMS)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timing --timescale 1ps/1fs --top-module rx_group -GFRAME_CAPTURED=0 $(RX_COMMON) $(RX_RTL) $(RX_PRIMS)

# The testbench runs twice, with the CLKDIVF output high for 4 and for 3 edge-clock half periods,
# because the device's duty cycle is not known.
rx-test:
	mkdir -p $(RX_BUILD)
	flow/verilator_build.sh $(RX_VFLAGS) \
	  --top-module tb_rx --Mdir $(RX_BUILD)/obj_tb_rx -o tb_rx \
	  $(RX_COMMON) $(RX_RTL) $(RX_PRIMS) tests/unit/rx/tb_rx.sv
	$(RX_BUILD)/obj_tb_rx/tb_rx +CLKDIVF_HIGH=3 > $(RX_BUILD)/tb_rx_high3.log & \
	$(RX_BUILD)/obj_tb_rx/tb_rx +CLKDIVF_HIGH=4 | tee $(RX_BUILD)/tb_rx.log; wait
	grep -E '^[0-9]+ MHz reader: arming|passed,' $(RX_BUILD)/tb_rx_high3.log
	grep -q '^1 passed, 0 failed' $(RX_BUILD)/tb_rx.log
	grep -q '^1 passed, 0 failed' $(RX_BUILD)/tb_rx_high3.log
	$(MAKE) -f flow/rx.mk rx-reset
	$(MAKE) -f flow/rx.mk rx-page
	$(MAKE) -f flow/rx.mk rx-handover-faults

# The same binary, after rx-test has built it, runs only the sequence jumps of +1 to +3 and -1 and
# the arming during a stopped link, by the group enable, held crossing starts and the processing reset.
rx-handover-faults:
	$(RX_BUILD)/obj_tb_rx/tb_rx +CLKDIVF_HIGH=4 +handover_faults > $(RX_BUILD)/tb_rx_handover_faults.log
	grep -E '^(sequence jump|enable|crossing reset|processing reset).*(armed|valid again)|^sequence jump -1, |^handover faults|passed,' $(RX_BUILD)/tb_rx_handover_faults.log
	grep -q '^1 passed, 0 failed' $(RX_BUILD)/tb_rx_handover_faults.log

# Page 1, its pulse crossings into the word clocks and the handover reader at the end of a word or
# processing reset, with the read slot of the image's 80 MHz structure. rx-reset-proc120 runs the 120 MHz reference structure, outside CI.
RX_RESET_VFLAGS := $(RX_VFLAGS) -Itests/unit/common --top-module tb_rx_reset
RX_RESET_RTL    := $(RX_COMMON) rtl/rx/rx_handover_rd.sv rtl/rx/rx_regs.sv tests/unit/rx/tb_rx_reset.sv

.PHONY: rx-reset rx-reset-proc120

# $(1) build name, $(2) parameters
define RX_RESET_RUN
	mkdir -p $(RX_BUILD)
	verilator $(RX_RESET_VFLAGS) $(2) --Mdir $(RX_BUILD)/obj_$(1) -o tb_rx_reset $(RX_RESET_RTL) > $(RX_BUILD)/$(1)_build.log
	$(RX_BUILD)/obj_$(1)/tb_rx_reset > $(RX_BUILD)/$(1).log; grep -E 'checks|passed' $(RX_BUILD)/$(1).log
	grep -q '^1 passed, 0 failed' $(RX_BUILD)/$(1).log
endef

rx-reset:
	$(call RX_RESET_RUN,reset,)

rx-reset-proc120:
	$(call RX_RESET_RUN,reset_proc120,-GPROC80=0)

# Each fault removes a reset gate of page 1, of the reader or of the pulse crossing in a copy, and
# the checks of rx-reset must fail on it. The run is taken past the reader's simulation assertions,
# because Verilator stops at the first one and the testbench would then never report its checks.
RX_RESET_PLANT_fresh   := rx/rx_regs/s/field_ok\[q\]    <= word_fresh\[q\] \&\& !word_in_reset\[q\];/field_ok[q]    <= !word_in_reset[q];/
RX_RESET_PLANT_realign := rx/rx_regs/s/          if (write_held \&\& (wdata_held \& (word_in_reset | reset_held)) != '0)/          if (1'b0)/
RX_RESET_PLANT_start   := rx/rx_handover_rd/s/      start_delay\[READ_SLOT:1\] <= '0;/      start_delay[READ_SLOT:1] <= start_delay[READ_SLOT-1:0];/
RX_RESET_PLANT_quiet   := common/cdc_pulse/s/ \&\& !quiet\[3\];/;/
RX_RESET_PLANT_source  := common/cdc_pulse/s/ \&\& !src_in_reset \&\& / \&\& /

.PHONY: rx-reset-plant

rx-reset-plant:
	for fault in fresh realign start quiet source; do \
	  dir=$(RX_BUILD)/reset-plant-$$fault; mkdir -p $$dir; cp rtl/rx/rx_regs.sv rtl/rx/rx_handover_rd.sv rtl/common/cdc_pulse.sv $$dir/; \
	  case $$fault in \
	    fresh)   plant="$(RX_RESET_PLANT_fresh)";; \
	    realign) plant="$(RX_RESET_PLANT_realign)";; \
	    start)   plant="$(RX_RESET_PLANT_start)";; \
	    quiet)   plant="$(RX_RESET_PLANT_quiet)";; \
	    source)  plant="$(RX_RESET_PLANT_source)";; \
	  esac; \
	  folder=$${plant%%/*}; plant=$${plant#*/}; file=$${plant%%/*}; sed -i "$${plant#*/}" $$dir/$$file.sv; \
	  ! cmp -s rtl/$$folder/$$file.sv $$dir/$$file.sv || { echo "fault $$fault not planted"; exit 1; }; \
	  verilator $(RX_RESET_VFLAGS) --Mdir $$dir/obj -o tb_rx_reset $(filter-out rtl/common/cdc_pulse.sv,$(RX_COMMON)) \
	    $$dir/cdc_pulse.sv $$dir/rx_handover_rd.sv $$dir/rx_regs.sv tests/unit/rx/tb_rx_reset.sv > $$dir/build.log || exit 1; \
	  $$dir/obj/tb_rx_reset +verilator+error+limit+100000 > $$dir/run.log; \
	  grep -q '^0 passed, 1 failed' $$dir/run.log || { echo "MISSED $$fault"; exit 1; }; \
	  echo "caught $$fault: $$(grep -m 1 ERROR $$dir/run.log)"; \
	done

# Page 1 alone, every register of every group read in several orders against values that change
# between rounds.
RX_PAGE_VFLAGS := $(RX_VFLAGS) -Itests/unit/common --top-module tb_rx_page

.PHONY: rx-page

rx-page:
	mkdir -p $(RX_BUILD)
	verilator $(RX_PAGE_VFLAGS) --Mdir $(RX_BUILD)/obj_page -o tb_rx_page $(RX_COMMON) rtl/rx/rx_regs.sv \
	  tests/unit/rx/tb_rx_page.sv > $(RX_BUILD)/page_build.log
	$(RX_BUILD)/obj_page/tb_rx_page > $(RX_BUILD)/page.log; grep -E '^rx page reads|passed,' $(RX_BUILD)/page.log
	grep -q '^1 passed, 0 failed' $(RX_BUILD)/page.log

# Each fault goes into a copy of the page, and rx-page must fail on it. Every fault is tried, and the
# target fails if any was missed or did not build.
RX_PAGE_PLANT_group      := s/assign proc_group = proc_group_select - 2'd1;/assign proc_group = proc_group_select;/
RX_PAGE_PLANT_seq_errors := s/32'(proc_select - 4'h4)/32'(proc_select == 4'h6 ? 4'h1 : proc_select - 4'h4)/
RX_PAGE_PLANT_armed      := s/proc_snapshot\[GROUPS\*96 + q\]/proc_snapshot[GROUPS*96]/
RX_PAGE_PLANT_source     := s/reg_addr\[3:0\] <= 4'h3/reg_addr[3:0] <= 4'h4/; s/reg_addr\[3:0\] > 4'h3/reg_addr[3:0] > 4'h4/
RX_PAGE_PLANT_early      := s/answer_stage <= carry_stage;/answer_stage <= field_stage;/
RX_PAGE_PLANT_late       := s/answer_stage <= carry_stage;/answer_stage <= late_stage;\n      late_stage   <= carry_stage;/; s/^  logic              answer_stage;/&\n  logic              late_stage;/
RX_PAGE_PLANT_stale      := s/.load_src  (!proc_busy),/.load_src  (!proc_busy \&\& !proc_fresh),/
RX_PAGE_PLANTS := group seq_errors armed source early late stale

.PHONY: rx-page-plant

rx-page-plant:
	missed=0; for fault in $(RX_PAGE_PLANTS); do $(MAKE) -s -f flow/rx.mk rx-page-plant-$$fault || missed=1; done; exit $$missed

rx-page-plant-%:
	mkdir -p $(RX_BUILD)/page-plant-$*
	sed -e "$(RX_PAGE_PLANT_$*)" rtl/rx/rx_regs.sv > $(RX_BUILD)/page-plant-$*/rx_regs.sv
	! cmp -s rtl/rx/rx_regs.sv $(RX_BUILD)/page-plant-$*/rx_regs.sv || { echo "MISSED $*: not planted"; exit 1; }
	verilator $(RX_PAGE_VFLAGS) --Mdir $(RX_BUILD)/page-plant-$*/obj -o tb_rx_page $(RX_COMMON) $(RX_BUILD)/page-plant-$*/rx_regs.sv \
	  tests/unit/rx/tb_rx_page.sv > $(RX_BUILD)/page-plant-$*/build.log 2>&1 || { echo "MISSED $*: does not build"; exit 1; }
	$(RX_BUILD)/page-plant-$*/obj/tb_rx_page > $(RX_BUILD)/page-plant-$*/run.log 2>&1; \
	grep -q '^0 passed, 1 failed' $(RX_BUILD)/page-plant-$*/run.log || { echo "MISSED $*"; exit 1; }; \
	echo "caught $*: $$(grep -m 1 '^ERROR' $(RX_BUILD)/page-plant-$*/run.log)"

# Groups 0 and 2 of the image leave their frame lane uncaptured, so the check-lane variant is timed by default.
RX_FRAME_CAPTURED ?= 0
RX_OOC := $(RX_BUILD)/ooc_frame$(RX_FRAME_CAPTURED)

$(RX_OOC)/rx_group.json: $(RX_COMMON) rtl/rx/rx_group.sv
	mkdir -p $(RX_OOC)
	yosys -q -l $(RX_OOC)/yosys.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(RX_COMMON) rtl/rx/rx_group.sv --top rx_group -G OOC_STANDIN=1 -G FRAME_CAPTURED=$(RX_FRAME_CAPTURED); synth_ecp5 -nowidelut -top rx_group -json $@"

rx-ooc: $(RX_OOC)/rx_group.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
	  --json $< --pre-pack flow/rx_ooc.py \
	  --report $(RX_OOC)/report.json --log $(RX_OOC)/nextpnr.log

# The same netlist with the capture registers of each lane placed beside its pad in group 2 of the
# image, where the lanes span 27 rows of the right side. The routes from the lanes are then those of
# the image, so the word clock is held to its own 80 MHz and not to the out-of-context margin.
RX_SEED ?= 1

rx-ooc-sited: $(RX_OOC)/rx_group.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $(RX_SEED) --freq 80 \
	  --json $< --pre-place tests/unit/rx/lane_sites.py \
	  --report $(RX_OOC)/report_sited$(RX_SEED).json --log $(RX_OOC)/nextpnr_sited$(RX_SEED).log > $(RX_OOC)/nextpnr_sited$(RX_SEED).out 2>&1
	grep '^lane_sites: registers per lane' $(RX_OOC)/nextpnr_sited$(RX_SEED).out
	grep 'Max frequency for clock' $(RX_OOC)/nextpnr_sited$(RX_SEED).log | tail -n 1

# Each planted fault in the check-lane variant, or in the reader where RX_PLANT_FILE_ names it, must
# make rx-test fail.
RX_PLANT_lost_on_crc := s/bad_words <= checked_seq_ok ?/bad_words <= (checked_seq_ok \&\& checked_crc_ok) ?/; s/checked \&\& !checked_seq_ok \&\& bad_words/checked \&\& !(checked_seq_ok \&\& checked_crc_ok) \&\& bad_words/
RX_PLANT_no_phase_hold := s/parity_next     = parity;/parity_next     = ~parity;/
RX_PLANT_arm_on_read := s/    always_ff @(negedge clk_proc)/    always_ff @(posedge clk_proc)/
RX_PLANT_FILE_arm_on_read := rx_handover_rd
RX_PLANT_slow_failing_step := s/last_try = (slip_tries == (any_good ? 4'd1 : 4'd2));/last_try = last_boundary;/
RX_PLANT_track_wrong_way := s/boundary_previous(track_word) : boundary_next(track_word)/boundary_next(track_word) : boundary_previous(track_word)/
RX_PLANT_frame_only_eye := s/(checked \&\& !crossing_ok)/1'b0/g
# slip_copy_late puts a second register in front of every slip copy, so the lanes take a boundary
# two words after slip instead of one.
RX_PLANT_slip_copy_late := s/slip_copy (.clk(clk_word), .d(slip),/slip_copy (.clk(clk_word), .d(slip_late),/; s/^\( *\)copy_reg \#(.WIDTH(3)) slip_copy/\1logic [2:0] slip_late;\n\1copy_reg \#(.WIDTH(3)) slip_delay (.clk(clk_word), .d(slip), .q(slip_late));\n&/
RX_PLANTS := lost_on_crc no_phase_hold arm_on_read slow_failing_step track_wrong_way frame_only_eye slip_copy_late

rx-plant: $(addprefix rx-plant-,$(RX_PLANTS))

rx-plant-%:
	mkdir -p $(RX_BUILD)/plant-$*
	cp rtl/rx/rx_group.sv rtl/rx/rx_handover_rd.sv $(RX_BUILD)/plant-$*/
	sed -e "$(RX_PLANT_$*)" rtl/rx/$(or $(RX_PLANT_FILE_$*),rx_group).sv > $(RX_BUILD)/plant-$*/$(or $(RX_PLANT_FILE_$*),rx_group).sv
	! cmp -s rtl/rx/$(or $(RX_PLANT_FILE_$*),rx_group).sv $(RX_BUILD)/plant-$*/$(or $(RX_PLANT_FILE_$*),rx_group).sv
	flow/verilator_build.sh $(RX_VFLAGS) \
	  --top-module tb_rx --Mdir $(RX_BUILD)/plant-$*/obj -o tb_rx \
	  $(RX_COMMON) $(RX_BUILD)/plant-$*/rx_group.sv $(RX_BUILD)/plant-$*/rx_handover_rd.sv rtl/rx/rx_regs.sv $(RX_PRIMS) \
	  tests/unit/rx/tb_rx.sv \
	  > $(RX_BUILD)/plant-$*/build.log
	$(RX_BUILD)/plant-$*/obj/tb_rx > $(RX_BUILD)/plant-$*/tb_rx.log
	grep -m 3 '^FAIL' $(RX_BUILD)/plant-$*/tb_rx.log
	grep -q '^0 passed, 1 failed' $(RX_BUILD)/plant-$*/tb_rx.log

# A copy of hv_ok loaded from the register instead of its next value lags it by a cycle, which the
# reader's copy assertion must report.
rx-plant-ok-copy:
	mkdir -p $(RX_BUILD)/plant-ok-copy
	sed -e 's/.d(hv_ok_next\[q\]), .q(hv_ok_copies/.d(hv_ok[q]), .q(hv_ok_copies/' rtl/rx/rx_handover_rd.sv > $(RX_BUILD)/plant-ok-copy/rx_handover_rd.sv
	! cmp -s rtl/rx/rx_handover_rd.sv $(RX_BUILD)/plant-ok-copy/rx_handover_rd.sv
	flow/verilator_build.sh $(RX_VFLAGS) \
	  --top-module tb_rx --Mdir $(RX_BUILD)/plant-ok-copy/obj -o tb_rx \
	  $(RX_COMMON) rtl/rx/rx_group.sv $(RX_BUILD)/plant-ok-copy/rx_handover_rd.sv rtl/rx/rx_regs.sv $(RX_PRIMS) \
	  tests/unit/rx/tb_rx.sv \
	  > $(RX_BUILD)/plant-ok-copy/build.log
	$(RX_BUILD)/plant-ok-copy/obj/tb_rx > $(RX_BUILD)/plant-ok-copy/tb_rx.log 2>&1 || true
	grep -m 1 'a copy of hv_ok differs' $(RX_BUILD)/plant-ok-copy/tb_rx.log

# Recovery after every relock of the top-level divider-phase scenario, from the return of frame
# clock 0 to every group valid, by a probe bound into the top-level testbench (a build of 5 to 6
# minutes on 6 jobs, outside CI). RX_TB_ARGS=+recovery_trace prints every step.
RX_TB_JOBS    ?= 6
RX_TB_ARGS    ?=
RX_TB_SOURCES := tb/tb_pkg.sv tb/link_device.sv tb/rgmii_phy.sv tb/output_monitor.sv tb/tb_top.sv tests/unit/rx/recovery_probe.sv

rx-recovery:
	$(MAKE) -f flow/tb.mk tb-build TB_BUILD=$(RX_BUILD)/recovery TB_JOBS=$(RX_TB_JOBS) TB_SOURCES="$(RX_TB_SOURCES)"
	$(RX_BUILD)/recovery/obj/tb_top +scenario=clkdivf_phases $(RX_TB_ARGS) > $(RX_BUILD)/recovery/clkdivf_phases.log 2>&1
	grep '^recover' $(RX_BUILD)/recovery/clkdivf_phases.log
	grep -q '^PASS clkdivf_phases' $(RX_BUILD)/recovery/clkdivf_phases.log
	! grep -q '^FAIL' $(RX_BUILD)/recovery/clkdivf_phases.log
	grep -q '^recoveries measured: 21,' $(RX_BUILD)/recovery/clkdivf_phases.log

# Both variants run in lockstep with the receive group of commit 53e7134, before the slip copies,
# through the unit testbench up to its realign cases. There the reference can judge a word taken
# during the delay reload, so the testbench only counts its differences. RX_LOCKSTEP_RTL names the
# group under test (a planted copy).
# The reference takes the words captured by the group under test, because the IDDR71B model draws a
# random bit for a sample inside its setup and hold window and two models would not agree there.
RX_REFERENCE    := 53e7134
RX_LOCKSTEP_RTL ?= rtl/rx/rx_group.sv
RX_LOCKSTEP     := $(RX_BUILD)/lockstep

rx-lockstep:
	mkdir -p $(RX_LOCKSTEP)
	git show $(RX_REFERENCE):rtl/rx/rx_group.sv \
	  | sed -e 's/^module rx_group$$/module rx_group_reference/' -e 's/IDDR71B #(/IDDR71B_MIRROR #(.LANE(i), .SOURCE(!FRAME_CAPTURED), /' \
	  > $(RX_LOCKSTEP)/rx_group_reference.sv
	grep -q '^module rx_group_reference$$' $(RX_LOCKSTEP)/rx_group_reference.sv
	grep -q 'IDDR71B_MIRROR #(.LANE(i)' $(RX_LOCKSTEP)/rx_group_reference.sv
	flow/verilator_build.sh $(RX_VFLAGS) \
	  -DRX_LOCKSTEP --top-module tb_rx --Mdir $(RX_LOCKSTEP)/obj -o tb_rx \
	  $(RX_COMMON) $(RX_LOCKSTEP_RTL) $(RX_LOCKSTEP)/rx_group_reference.sv rtl/rx/rx_handover_rd.sv rtl/rx/rx_regs.sv \
	  $(RX_PRIMS) tests/unit/rx/tb_rx.sv > $(RX_LOCKSTEP)/build.log
	$(RX_LOCKSTEP)/obj/tb_rx | tee $(RX_LOCKSTEP)/tb_rx.log
	grep -q '^lockstep against the reference: 0 of [1-9][0-9]* word-clock edges differ' $(RX_LOCKSTEP)/tb_rx.log
	grep -q '^1 passed, 0 failed' $(RX_LOCKSTEP)/tb_rx.log
