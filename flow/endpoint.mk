# Setup timing of every endpoint of a routed run, grouped by block (flow/endpoint_report.py).
ENDPOINT_BUILD  := build/endpoint
ENDPOINT_SCRIPT ?= flow/endpoint_report.py
ENDPOINT_LPF    := --lpf constraints/scp.lpf --lpf constraints/routing_clocks.lpf
ENDPOINT_CASES  := $(ENDPOINT_BUILD)/cases

# ROUTED names the folder that holds the pnr<grade>_s<seed> runs, which are read and not written.
BUILD  ?= build/top
ROUTED ?= $(BUILD)

.PHONY: endpoint-report-bad

# endpoint<grade>-<seed>: the report of one routed run, in build/endpoint/pnr<grade>_s<seed>.txt.
endpoint8-%:
	mkdir -p $(ENDPOINT_BUILD)
	python3 $(ENDPOINT_SCRIPT) $(ROUTED)/pnr8_s$*/routed.json $(ROUTED)/pnr8_s$*/report.json --speed 8 \
	  $(ENDPOINT_LPF) --out $(ENDPOINT_BUILD)/pnr8_s$*.txt

endpoint7-%:
	mkdir -p $(ENDPOINT_BUILD)
	python3 $(ENDPOINT_SCRIPT) $(ROUTED)/pnr7_s$*/routed.json $(ROUTED)/pnr7_s$*/report.json --speed 7 \
	  $(ENDPOINT_LPF) --out $(ENDPOINT_BUILD)/pnr7_s$*.txt

# A small routed design and its report, written with their delays worked out apart from the script,
# must pass, and each of eight broken copies (truncated report, missing net timing, unknown cell
# type, unparsed constraint line, period that differs from the constraint, worst path and arrival
# 0.2 ns off, broken route) must be refused for its own reason.
endpoint-report-bad:
	rm -rf $(ENDPOINT_CASES)
	python3 tests/cases/make_endpoint_cases.py $(ENDPOINT_CASES)
	python3 $(ENDPOINT_SCRIPT) $(ENDPOINT_CASES)/good/routed.json $(ENDPOINT_CASES)/good/report.json --speed 8 \
	  --lpf $(ENDPOINT_CASES)/good/clocks.lpf --out $(ENDPOINT_CASES)/good/endpoints.txt > $(ENDPOINT_CASES)/good/run.log
	grep -q '^Clock clk, period 1.250 ns: 2 failing endpoints' $(ENDPOINT_CASES)/good/endpoints.txt
	refused=0; cases=0; \
	for folder in $(ENDPOINT_CASES)/*; do \
	  [ -f $$folder/expect ] || continue; \
	  name=$$(basename $$folder); cases=$$((cases + 1)); \
	  if python3 $(ENDPOINT_SCRIPT) $$folder/routed.json $$folder/report.json --speed 8 --lpf $$folder/clocks.lpf \
	       --out $$folder/endpoints.txt > $$folder/run.log 2>&1; then \
	    echo "NOT REFUSED $$name"; continue; \
	  fi; \
	  if grep -qF "$$(cat $$folder/expect)" $$folder/run.log; then \
	    refused=$$((refused + 1)); echo "refused $$name: $$(tail -n 1 $$folder/run.log)"; \
	  else \
	    echo "WRONG REASON $$name: $$(tail -n 1 $$folder/run.log)"; \
	  fi; \
	done; \
	echo "endpoint-report-bad: $$refused of $$cases bad cases refused"; \
	[ $$cases -ge 3 ] && [ $$refused -eq $$cases ]
