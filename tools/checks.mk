# FOUR-STATE RUN
# Poppy runs the bench of tests/four_state in four states. No register has an initial value,
# so the design starts unknown, and every lane stays off.
FOUR_STATE_DIR ?= build/checks/four_state
FOUR_STATE_THREADS ?= 2
FOUR_STATE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
FOUR_STATE_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
FOUR_STATE_BENCH = model/fakeregfile_32x46.sv tests/four_state/rxfab_four_state_tb.sv

# run: folder, RTL files. Leaves Poppy's exit in status and the verdict in verdict.
define four_state_run
	mkdir -p $(1)
	printf '%s\n' $(2) $(FOUR_STATE_BENCH) > $(1)/files.f
	printf -- '-v %s\n' $(FOUR_STATE_CELLS) >> $(1)/files.f
	poppy sim -f $(1)/files.f --timescale 1ns/1ps --top rxfab_four_state_tb --threads $(FOUR_STATE_THREADS) \
	  > $(1)/run.log 2>&1; status=$$?; \
	  grep -h '^FOUR-STATE\|FOUR-STATE ERROR\|^FIGURE\|alone at' $(1)/run.log | head -30; \
	  verdict=$$(grep -h -o '^FOUR-STATE \(PASS\|FAIL\)' $(1)/run.log | tail -1); \
	  echo "poppy exit $$status, $${verdict:-no verdict}, $(1)/run.log";
endef

.PHONY: four-state test-four-state
four-state: $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH)
	@$(call four_state_run,$(FOUR_STATE_DIR),$(FOUR_STATE_RTL)) \
	  [ $$status -eq 0 ] && [ "$$verdict" = "FOUR-STATE PASS" ]

# CHECK OF THE CHECK
# A copy of the RTL whose lane lock-loss counters have lost their reset must fail. A run that
# ends without a verdict proves nothing, so only FOUR-STATE FAIL passes this test.
FOUR_STATE_MUTANT_DIR = $(FOUR_STATE_DIR)_mutant
FOUR_STATE_MUTANT_RTL = $(foreach file,$(FOUR_STATE_RTL),$(FOUR_STATE_MUTANT_DIR)/$(file))
test-four-state: $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH)
	rm -rf $(FOUR_STATE_MUTANT_DIR)
	mkdir -p $(FOUR_STATE_MUTANT_DIR)/rtl
	cp $(FOUR_STATE_RTL) $(FOUR_STATE_MUTANT_DIR)/rtl/
	perl -0pi -e 's/!core_reset_n \|\| (cmd_clear\) begin\s*core_lane_lock_losses)/$$1/' \
	  $(FOUR_STATE_MUTANT_DIR)/rtl/rxfab.sv
	! diff rtl/rxfab.sv $(FOUR_STATE_MUTANT_DIR)/rtl/rxfab.sv > /dev/null
	@$(call four_state_run,$(FOUR_STATE_MUTANT_DIR),$(FOUR_STATE_MUTANT_RTL)) \
	  if [ "$$verdict" = "FOUR-STATE FAIL" ]; then echo "reset removal found"; else echo "reset removal not found"; exit 1; fi
