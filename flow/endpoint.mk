# Setup timing of every endpoint of a routed run, grouped by block (flow/endpoint_report.py).
ENDPOINT_BUILD  := build/endpoint
ENDPOINT_SCRIPT ?= flow/endpoint_report.py
ENDPOINT_LPF    := --lpf constraints/scp.lpf --lpf constraints/routing_clocks.lpf

# ROUTED names the folder that holds the pnr<grade>_s<seed> runs, which are read and not written.
ROUTED ?= $(BUILD)

# endpoint<grade>-<seed>: the report of one routed run, in build/endpoint/pnr<grade>_s<seed>.txt.
endpoint8-%:
	mkdir -p $(ENDPOINT_BUILD)
	python3 $(ENDPOINT_SCRIPT) $(ROUTED)/pnr8_s$*/routed.json $(ROUTED)/pnr8_s$*/report.json --speed 8 \
	  $(ENDPOINT_LPF) --out $(ENDPOINT_BUILD)/pnr8_s$*.txt

endpoint7-%:
	mkdir -p $(ENDPOINT_BUILD)
	python3 $(ENDPOINT_SCRIPT) $(ROUTED)/pnr7_s$*/routed.json $(ROUTED)/pnr7_s$*/report.json --speed 7 \
	  $(ENDPOINT_LPF) --out $(ENDPOINT_BUILD)/pnr7_s$*.txt
