PRIMS_BUILD  := build/prims_dp16kd
PRIMS_TESTS  := tests/unit/prims
PRIMS_TB     := $(PRIMS_TESTS)/dp16kd_case.sv $(PRIMS_TESTS)/tb_dp16kd.sv
PRIMS_VFLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd

CI_TARGETS += prims-test

.PHONY: prims-test prims-test-icarus prims-lint prims-oddrx1f

# LINT
# The model is linted in the modes that the image uses.
prims-lint:
	verilator --lint-only -Wall sim/prims/DP16KD.v
	verilator --lint-only -Wall -GDATA_WIDTH_A=36 -GDATA_WIDTH_B=36 -GRESETMODE='"ASYNC"' sim/prims/DP16KD.v
	verilator --lint-only -Wall -GDATA_WIDTH_A=4 -GDATA_WIDTH_B=4 -GRESETMODE='"ASYNC"' \
	  -GWRITEMODE_A='"READBEFOREWRITE"' -GWRITEMODE_B='"READBEFOREWRITE"' sim/prims/DP16KD.v
	verilator --lint-only -Wall -GDATA_WIDTH_A=9 -GDATA_WIDTH_B=9 -GREGMODE_B='"OUTREG"' sim/prims/DP16KD.v

# BUILD
$(PRIMS_BUILD)/%/tb: $(PRIMS_BUILD)/%/DP16KD.v $(PRIMS_TB)
	verilator $(PRIMS_VFLAGS) -Mdir $(@D) -o tb $< $(PRIMS_TB) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "FAIL prims: $* did not build"; exit 1; }

$(PRIMS_BUILD)/model/DP16KD.v: sim/prims/DP16KD.v
	mkdir -p $(@D)
	cp $< $@

# PLANTED FAULTS
# Each copy of the model carries one fault, and the test must fail on every copy: port A shows
# the old word in place of the written one in WRITETHROUGH, the halves of a 36-bit read word are
# swapped, an asynchronous reset acts as a synchronous one, and ADA13 is wired to ADA12.
PRIMS_PLANTS := writethrough halves async_reset address_bit

$(PRIMS_BUILD)/writethrough/DP16KD.v: sim/prims/DP16KD.v
	mkdir -p $(@D)
	sed 's/latch_a <= written_word(DATA_WIDTH_A, address_a, data_a)/latch_a <= read_word(DATA_WIDTH_A, address_a)/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(PRIMS_BUILD)/halves/DP16KD.v: sim/prims/DP16KD.v
	mkdir -p $(@D)
	sed 's/(DATA_WIDTH_B == 36 ? out_b\[17:0\]/(DATA_WIDTH_B == 36 ? out_b[35:18]/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(PRIMS_BUILD)/async_reset/DP16KD.v: sim/prims/DP16KD.v
	mkdir -p $(@D)
	sed 's/localparam ASYNC = (RESETMODE == "ASYNC");/localparam ASYNC = 0;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(PRIMS_BUILD)/address_bit/DP16KD.v: sim/prims/DP16KD.v
	mkdir -p $(@D)
	sed 's/address_a = {ADA13, ADA12,/address_a = {ADA12, ADA12,/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

# FOUR-STATE RUN
# The four-state run of the image takes this model into Icarus, so the test runs there too.
# Icarus has no option for a default time scale, so a one-line file ahead of the sources sets it.
$(PRIMS_BUILD)/icarus/tb.vvp: sim/prims/DP16KD.v $(PRIMS_TB)
	mkdir -p $(@D)
	printf '`timescale 1ns/1ps\n' > $(@D)/timescale.v
	iverilog -g2012 -s tb_dp16kd -o $@ $(@D)/timescale.v sim/prims/DP16KD.v $(PRIMS_TB)

prims-test-icarus: $(PRIMS_BUILD)/icarus/tb.vvp
	timeout 900 vvp -n $< > $(PRIMS_BUILD)/icarus.log 2>&1; grep -v WARNING $(PRIMS_BUILD)/icarus.log | tail -4
	grep -q "^PASS dp16kd$$" $(PRIMS_BUILD)/icarus.log

# OUTPUT DDR CELL
# The model runs with every variable random at start, from several Verilator seeds, and in Icarus,
# where the cell starts unknown. Each planted copy must fail: one leaves the configuration state
# out, and one sends D1 in the low half without registering it.
ODDR_BUILD  := build/prims_oddrx1f
ODDR_TB     := $(PRIMS_TESTS)/tb_oddrx1f.sv
ODDR_SEEDS  := 1 2 3 4 5 6 7 8
ODDR_PLANTS := start_state half_order

$(ODDR_BUILD)/%/tb: $(ODDR_BUILD)/%/ODDRX1F.v $(ODDR_TB)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_oddrx1f \
	  -Mdir $(@D) -o tb $< $(ODDR_TB) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "FAIL prims: oddrx1f $* did not build"; exit 1; }

$(ODDR_BUILD)/model/ODDRX1F.v: sim/prims/ODDRX1F.v
	mkdir -p $(@D)
	cp $< $@

$(ODDR_BUILD)/start_state/ODDRX1F.v: sim/prims/ODDRX1F.v
	mkdir -p $(@D)
	sed 's/initial if (GSR == "ENABLED") {fall_bit, q_reg} = 2.b00;//' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(ODDR_BUILD)/half_order/ODDRX1F.v: sim/prims/ODDRX1F.v
	mkdir -p $(@D)
	sed 's/q_reg <= fall_bit;/q_reg <= D1;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(ODDR_BUILD)/%/icarus.vvp: $(ODDR_BUILD)/%/ODDRX1F.v $(ODDR_TB)
	printf '`timescale 1ns/1ps\n' > $(@D)/timescale.v
	iverilog -g2012 -s tb_oddrx1f -o $@ $(@D)/timescale.v $< $(ODDR_TB)

# A copy passes when every run passes, and a planted copy is caught when any run fails.
prims-oddrx1f: $(foreach copy,model $(ODDR_PLANTS),$(ODDR_BUILD)/$(copy)/tb $(ODDR_BUILD)/$(copy)/icarus.vvp)
	verilator --lint-only -Wall sim/prims/ODDRX1F.v
	status=0; \
	for copy in model $(ODDR_PLANTS); do \
	  failed=0; \
	  for seed in $(ODDR_SEEDS); do \
	    $(ODDR_BUILD)/$$copy/tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(ODDR_BUILD)/$$copy/seed$$seed.log 2>&1; \
	    grep -q "^PASS oddrx1f$$" $(ODDR_BUILD)/$$copy/seed$$seed.log || failed=$$((failed + 1)); \
	  done; \
	  vvp -n $(ODDR_BUILD)/$$copy/icarus.vvp > $(ODDR_BUILD)/$$copy/icarus.log 2>&1; \
	  grep -q "^PASS oddrx1f$$" $(ODDR_BUILD)/$$copy/icarus.log || failed=$$((failed + 1)); \
	  runs="$$failed of $(words $(ODDR_SEEDS) icarus) runs failed, Icarus: $$(grep -m1 'checks of' $(ODDR_BUILD)/$$copy/icarus.log)"; \
	  if [ $$copy = model ]; then \
	    echo "oddrx1f model: $$runs"; [ $$failed -eq 0 ] || status=1; \
	  elif [ $$failed -gt 0 ]; then \
	    echo "caught $$copy: $$runs"; \
	  else \
	    echo "MISSED $$copy: the test did not fail on this copy of the model"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0

# TEST
prims-test: prims-oddrx1f prims-lint prims-test-icarus $(PRIMS_BUILD)/model/tb $(foreach plant,$(PRIMS_PLANTS),$(PRIMS_BUILD)/$(plant)/tb)
	$(PRIMS_BUILD)/model/tb > $(PRIMS_BUILD)/model.log 2>&1; grep -v WARNING $(PRIMS_BUILD)/model.log | tail -20
	grep -q "^PASS dp16kd$$" $(PRIMS_BUILD)/model.log
	status=0; \
	for plant in $(PRIMS_PLANTS); do \
	  $(PRIMS_BUILD)/$$plant/tb > $(PRIMS_BUILD)/$$plant.log 2>&1; \
	  if grep -q "^FAIL dp16kd$$" $(PRIMS_BUILD)/$$plant.log; then \
	    echo "caught $$plant: $$(grep -c '^ERROR' $(PRIMS_BUILD)/$$plant.log) errors shown, $$(grep -m1 'passed,' $(PRIMS_BUILD)/$$plant.log)"; \
	  else \
	    echo "MISSED $$plant: the test did not fail on this copy of the model"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0
