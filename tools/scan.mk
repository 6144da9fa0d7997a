# SCAN SHIFT
# Poppy shifts a pattern through every chain of the final lane and top netlists, and
# scripts/scan_shift compares each chain with its scan table and its trace in the netlist.
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_LANE_NETLIST ?= build/rxlane/final.v
SCAN_LANE_TABLE ?= build/rxlane/rxlane_scan.tsv
SCAN_TOP_NETLIST ?= build/rxfab/final.v
SCAN_TOP_TABLE ?= build/rxfab/rxfab_scan.tsv
SCAN_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
SCAN_MODELS ?= model/fakeregfile_32x46.sv
SCAN_BENCH ?= tests/scan_shift/scan_shift_tb.sv
SCAN_BAD_INPUTS ?= tests/cases/scan_shift/bad_inputs.tsv
SCAN_SEED ?= 1
SCAN_THREADS ?= 3
SCAN_SECONDS ?= 3600

SCAN_CELL_ARGUMENTS = $(foreach file,$(SCAN_CELLS),--cells $(file)) $(foreach file,$(SCAN_MODELS),--model $(file))

# run: folder, netlist copies in its inputs/ (top first). A failed preparation or
# simulation is left to the judge, which fails on it.
define scan_shift_run
	scripts/scan_shift prepare $(foreach file,$(2),--netlist $(1)/inputs/$(file)) --table $(1)/inputs/scan.tsv \
	  $(SCAN_CELL_ARGUMENTS) --template $(SCAN_BENCH) --out $(1) > $(1)/prepare.log 2>&1 \
	  && { cat $(1)/prepare.log; start=$$(date +%s); \
	       timeout $(SCAN_SECONDS) poppy sim -f $(1)/files.f +incdir+$(abspath $(1)) --timescale 1ns/1ps -nospecify \
	         --top scan_shift_tb --seed $(SCAN_SEED) --threads $(SCAN_THREADS) > $(1)/sim.log 2>&1; \
	       echo $$? > $(1)/sim.status; \
	       echo "$$(basename $(1)): simulation exit $$(cat $(1)/sim.status) after $$(( $$(date +%s) - start )) s"; } \
	  || tail -3 $(1)/prepare.log
endef

# copy: folder, then pairs of source and name in its inputs/
define scan_shift_inputs
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(foreach pair,$(2),cp $(subst :, $(1)/inputs/,$(pair)) &&) true
	cd $(1)/inputs && sha256sum * > ../inputs.sha256
endef

.PHONY: scan-shift test-scan-shift
scan-shift:
	$(call scan_shift_inputs,$(SCAN_SHIFT_DIR)/rxlane,$(SCAN_LANE_NETLIST):rxlane.v $(SCAN_LANE_TABLE):scan.tsv)
	@$(call scan_shift_run,$(SCAN_SHIFT_DIR)/rxlane,rxlane.v)
	$(call scan_shift_inputs,$(SCAN_SHIFT_DIR)/rxfab,$(SCAN_TOP_NETLIST):rxfab.v \
	  $(SCAN_LANE_NETLIST):rxlane.v $(SCAN_TOP_TABLE):scan.tsv)
	@$(call scan_shift_run,$(SCAN_SHIFT_DIR)/rxfab,rxfab.v rxlane.v)
	@scripts/scan_shift judge $(SCAN_SHIFT_DIR)/rxlane $(SCAN_SHIFT_DIR)/rxfab > $(SCAN_SHIFT_DIR)/report.txt; \
	  status=$$?; cat $(SCAN_SHIFT_DIR)/report.txt; echo "exit $$status, $(SCAN_SHIFT_DIR)/report.txt"; exit $$status

# CHECK OF THE CHECK
# Each case of SCAN_BAD_INPUTS breaks one chain in a copy of the lane netlist. The check
# must exit 1 and print the case's message. The runs are kept in bad_inputs/.
SCAN_BAD_DIR = $(SCAN_SHIFT_DIR)/bad_inputs
SCAN_BAD_CASES = $(shell tail -n +2 $(SCAN_BAD_INPUTS) | cut -f 1)
scan_bad_field = $(shell awk -F '\t' '$$1 == "$(1)" { print $$$(2) }' $(SCAN_BAD_INPUTS))

test-scan-shift:
	@test -n "$(SCAN_BAD_CASES)" || { echo "no case in $(SCAN_BAD_INPUTS)"; exit 1; }
	@$(foreach case,$(SCAN_BAD_CASES),$(call scan_bad_case,$(case)) &&) echo "every bad input failed"

# case: name. The broken copy must differ from the netlist it was made from.
define scan_bad_case
	rm -rf $(SCAN_BAD_DIR)/$(1) && mkdir -p $(SCAN_BAD_DIR)/$(1)/inputs \
	  && cp $(SCAN_LANE_NETLIST) $(SCAN_BAD_DIR)/$(1)/inputs/rxlane_unbroken.v \
	  && cp $(SCAN_LANE_TABLE) $(SCAN_BAD_DIR)/$(1)/inputs/scan.tsv \
	  && scripts/scan_shift break --netlist $(SCAN_BAD_DIR)/$(1)/inputs/rxlane_unbroken.v $(SCAN_CELL_ARGUMENTS) \
	       --change $(call scan_bad_field,$(1),2) --chain $(call scan_bad_field,$(1),3) \
	       --position $(call scan_bad_field,$(1),4) --out $(SCAN_BAD_DIR)/$(1)/inputs/rxlane.v \
	  && ! cmp -s $(SCAN_BAD_DIR)/$(1)/inputs/rxlane_unbroken.v $(SCAN_BAD_DIR)/$(1)/inputs/rxlane.v \
	  && { $(call scan_shift_run,$(SCAN_BAD_DIR)/$(1),rxlane.v); true; } \
	  && { scripts/scan_shift judge $(SCAN_BAD_DIR)/$(1) > $(SCAN_BAD_DIR)/$(1)/report.txt; status=$$?; \
	       cat $(SCAN_BAD_DIR)/$(1)/report.txt; \
	       if [ $$status -eq 1 ] && grep -q '$(call scan_bad_field,$(1),5)' $(SCAN_BAD_DIR)/$(1)/report.txt; \
	       then echo "bad input failed: $(1)"; \
	       else echo "bad input not failed as expected (exit $$status): $(1)"; false; fi; }
endef

# SPARE IN USE
# The top's run on a copy whose first spare flop drives a buffer of the logic
# (spare-use-copy). The flop is on no chain, so the check must fail on it as on any scan
# flop off the chains, and leave out two spares less than on the unchanged top (the flop
# and its tie cell).
SCAN_SPARE_DIR = $(SCAN_SHIFT_DIR)/spare
.PHONY: test-scan-shift-spare
test-scan-shift-spare: spare-use-copy
	$(call scan_shift_inputs,$(SCAN_SPARE_DIR)/unchanged,$(SPARE_TOP_NETLIST):rxfab.v \
	  $(SCAN_LANE_NETLIST):rxlane.v $(SCAN_TOP_TABLE):scan.tsv)
	@$(call scan_shift_run,$(SCAN_SPARE_DIR)/unchanged,rxfab.v rxlane.v)
	$(call scan_shift_inputs,$(SCAN_SPARE_DIR)/used,$(SPARE_USED_DIR)/$(notdir $(SPARE_TOP_NETLIST)):rxfab.v \
	  $(SCAN_LANE_NETLIST):rxlane.v $(SCAN_TOP_TABLE):scan.tsv)
	@$(call scan_shift_run,$(SCAN_SPARE_DIR)/used,rxfab.v rxlane.v)
	@scripts/scan_shift judge $(SCAN_SPARE_DIR)/used > $(SCAN_SPARE_DIR)/report.txt; status=$$?; \
	  cat $(SCAN_SPARE_DIR)/report.txt; \
	  $(call spare_fewer,$(SCAN_SPARE_DIR)/unchanged/prepare.log,$(SCAN_SPARE_DIR)/report.txt) \
	  && [ $$status -eq 1 ] && grep -q "^FAIL: rxfab: 1 scan flops on no chain: $(spare_used_flop)$$" $(SCAN_SPARE_DIR)/report.txt \
	  && echo "spare in use judged as a scan flop off the chains" \
	  || { echo "spare in use not seen by the scan check (exit $$status)"; exit 1; }
