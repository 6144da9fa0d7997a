# FLAT TIMING
# Both levels timed as one design by the router's timer, one session for each corner and mode,
# from a copy of the layouts' final files taken at the start of the run. The lane is also timed
# alone, for the comparison of the paths inside it. The target fails on missing or inconsistent
# inputs and on incomplete reports, and only prints the timing misses that it finds.
FLAT_DIR ?= build/flat
FLAT_TOP_DIR ?= build/rxfab
FLAT_LANE_DIR ?= build/rxlane
FLAT_JOBS ?= 4
FLAT_THREADS ?= 1
FLAT_MODES = func shift mbist
FLAT_SESSIONS ?= $(foreach mode,$(FLAT_MODES),SS_$(mode) FF_$(mode) lane_SS_$(mode) lane_FF_$(mode)) TT_func
FLAT_INPUTS = $(FLAT_DIR)/inputs
FLAT_FILES = final.v final.spef final.def
LAYPNR_FLAT ?= laypnr -threads $(FLAT_THREADS) -no_splash -exit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLAT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: flat-timing flat-sessions test-flat-timing

# The final stage writes the netlist and the DEF ahead of the SPEF, so a SPEF older than its
# netlist, or a file that changes while it is copied, means that a layout run is writing. A
# lane newer than the top means that the top was laid out over an older lane.
flat-timing:
	@for level in rxfab:$(FLAT_TOP_DIR) rxlane:$(FLAT_LANE_DIR); do \
	  folder=$${level#*:}; \
	  for file in $(FLAT_FILES); do \
	    [ -s $$folder/$$file ] || { echo "flat timing: no file $$folder/$$file"; exit 1; }; \
	  done; \
	  [ ! $$folder/final.v -nt $$folder/final.spef ] \
	    || { echo "flat timing: $$folder/final.v is newer than $$folder/final.spef"; exit 1; }; \
	done
	@[ ! $(FLAT_LANE_DIR)/final.v -nt $(FLAT_TOP_DIR)/final.v ] \
	  || { echo "flat timing: $(FLAT_LANE_DIR)/final.v is newer than $(FLAT_TOP_DIR)/final.v"; exit 1; }
	@rm -rf $(FLAT_INPUTS) $(FLAT_DIR)/logs $(FLAT_DIR)/summary.tsv \
	  $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt $(FLAT_DIR)/$(session).tsv)
	@mkdir -p $(FLAT_INPUTS)/rxfab $(FLAT_INPUTS)/rxlane $(FLAT_DIR)/logs
	@for level in rxfab:$(FLAT_TOP_DIR) rxlane:$(FLAT_LANE_DIR); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  for file in $(FLAT_FILES); do \
	    cp -p $$folder/$$file $(FLAT_INPUTS)/$$name/$$file; \
	    cmp -s $$folder/$$file $(FLAT_INPUTS)/$$name/$$file \
	      || { echo "flat timing: $$folder/$$file changed while it was copied"; exit 1; }; \
	  done; \
	done
	@cd $(FLAT_INPUTS) && ls -l --time-style=+'%Y-%m-%d %H:%M:%S' */final.* | awk '{print $$6, $$7, $$8}' \
	  > times.txt && sha256sum */final.* > sha256.txt
	@cat $(FLAT_INPUTS)/times.txt
	@$(FLAT_MAKE) -j $(FLAT_JOBS) flat-sessions
	scripts/flat_timing_summary $(FLAT_DIR) $(FLAT_SESSIONS)

flat-sessions: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt)

# FLAT_SDC_EXTRA may name constraints that follow each mode's own, as release 1.3's change
# adds them. A session then reads a file of its own in FLAT_DIR/sdc that sources both.
FLAT_SDC_EXTRA ?=
flat_sdc = $(if $(FLAT_SDC_EXTRA),$(FLAT_DIR)/sdc/$(1).sdc,sdc/rxfab/$(2).sdc)

# session: name, corner, mode, script
define flat_session
	@echo "laypnr $(4) $(2) $(3) -> $(FLAT_DIR)/$(1).rpt"
	$(if $(FLAT_SDC_EXTRA),@mkdir -p $(FLAT_DIR)/sdc && printf 'source %s\n' sdc/rxfab/$(3).sdc $(FLAT_SDC_EXTRA) \
	  > $(call flat_sdc,$(1),$(3)))
	@start=$$(date +%s); env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LIB_CORNER=$(2) FLAT_MODE=$(3) \
	  TOP_NETLIST=$(FLAT_INPUTS)/rxfab/final.v TOP_SPEF=$(FLAT_INPUTS)/rxfab/final.spef \
	  TOP_DEF=$(FLAT_INPUTS)/rxfab/final.def LANE_NETLIST=$(FLAT_INPUTS)/rxlane/final.v \
	  LANE_SPEF=$(FLAT_INPUTS)/rxlane/final.spef LANE_DEF=$(FLAT_INPUTS)/rxlane/final.def \
	  FLAT_SDC=$(call flat_sdc,$(1),$(3)) LANE_SDC=sdc/rxlane/$(3).sdc \
	  FLAT_REPORT=$(FLAT_DIR)/$(1).rpt.part FLAT_TABLE=$(FLAT_DIR)/$(1).tsv.part \
	  $(LAYPNR_FLAT) -log $(FLAT_DIR)/logs/$(1).log $(4) > /dev/null \
	  || { grep -h '^Error' $(FLAT_DIR)/logs/$(1).log; echo "flat timing failed: $(1), $(FLAT_DIR)/logs/$(1).log"; exit 1; }; \
	  echo "$(1) done in $$(( $$(date +%s) - start )) s"
	@mv $(FLAT_DIR)/$(1).tsv.part $(FLAT_DIR)/$(1).tsv
	@mv $(FLAT_DIR)/$(1).rpt.part $(FLAT_DIR)/$(1).rpt
endef

$(FLAT_DIR)/lane_%.rpt:
	$(call flat_session,lane_$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),scripts/flat_timing_alone.tcl)

$(FLAT_DIR)/%.rpt:
	$(call flat_session,$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),scripts/flat_timing.tcl)

$(FLAT_DIR)/summary.tsv:
	$(FLAT_MAKE) flat-timing

# LANE BALANCE OFFSETS
# The routed top ahead of its balance stage, timed flat at SS in func with the lanes' own
# netlist and parasitics, in one session on the layout's threads. The table gives each lane's
# core registers against the top registers' mean; the session's report stays beside it.
$(TOP_DIR)/5_balance_offsets.tsv: $(TOP_DIR)/5_route.spef $(TOP_DIR)/5_route.v $(TOP_DIR)/5_route.def \
  $(addprefix $(LANE_DIR)/,$(FLAT_FILES)) scripts/flat_timing.tcl scripts/flat_timing_paths.tcl \
  scripts/flat_timing_lane.tcl $(TOP_SDC_FILES) sdc/rxlane/func.sdc
	@echo "laypnr scripts/flat_timing.tcl SS func -> $@"
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LIB_CORNER=SS FLAT_MODE=func \
	  TOP_NETLIST=$(TOP_DIR)/5_route.v TOP_SPEF=$(TOP_DIR)/5_route.spef TOP_DEF=$(TOP_DIR)/5_route.def \
	  LANE_NETLIST=$(LANE_DIR)/final.v LANE_SPEF=$(LANE_DIR)/final.spef LANE_DEF=$(LANE_DIR)/final.def \
	  FLAT_SDC=sdc/rxfab/func.sdc LANE_SDC=sdc/rxlane/func.sdc FLAT_REPORT=$(TOP_DIR)/reports/5_balance_flat.rpt \
	  FLAT_TABLE=$(TOP_DIR)/reports/5_balance_flat.tsv FLAT_OFFSETS=$@.part \
	  $(LAYPNR) -log $(TOP_DIR)/logs/balance_flat.log scripts/flat_timing.tcl > /dev/null \
	  || { grep -h '^Error' $(TOP_DIR)/logs/balance_flat.log; echo "flat timing failed: $(TOP_DIR)/logs/balance_flat.log"; \
	       rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# CHECK OF THE CHECK
# Each bad input must stop the run with its own message. The layout cases run the SS func
# session on a copy of the layout with one fault, the report cases run the summary on a copy
# of the last whole run with one fault. Their logs stay in the test folder.
FLAT_TEST_DIR = $(FLAT_DIR)/test

# expect failure: case, command, text that the failing run must print
define flat_fails
	@$(2) > $(FLAT_TEST_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -h -m1 '$(strip $(3))' $(FLAT_TEST_DIR)/$(1).log; then echo "bad input failed: $(1)"; \
	  else tail -5 $(FLAT_TEST_DIR)/$(1).log; echo "bad input not failed as expected (exit $$status): $(1)"; exit 1; fi
endef

# layout case: name, top folder, lane folder, text
flat_layout_case = $(FLAT_MAKE) flat-timing FLAT_DIR=$(FLAT_TEST_DIR)/$(1) FLAT_TOP_DIR=$(2) \
  FLAT_LANE_DIR=$(3) FLAT_SESSIONS=SS_func FLAT_JOBS=1

# The faulty copies keep the times of the files that they come from, so that only their fault
# stops the run.
FLAT_CASES = $(FLAT_TEST_DIR)/cases
test-flat-timing: $(FLAT_DIR)/summary.tsv
	rm -rf $(FLAT_TEST_DIR)
	mkdir -p $(addprefix $(FLAT_CASES)/,no_spef short_spef wrong_spef renamed_port older_top)
	cp -p $(FLAT_INPUTS)/rxlane/final.v $(FLAT_INPUTS)/rxlane/final.def $(FLAT_CASES)/no_spef/
	cp -p $(FLAT_INPUTS)/rxlane/final.v $(FLAT_INPUTS)/rxlane/final.def $(FLAT_CASES)/short_spef/
	awk '/^\*D_NET/ {nets++} nets <= 10' $(FLAT_INPUTS)/rxlane/final.spef > $(FLAT_CASES)/short_spef/final.spef
	cp -p $(FLAT_INPUTS)/rxlane/final.v $(FLAT_INPUTS)/rxlane/final.def $(FLAT_CASES)/wrong_spef/
	cp -p $(FLAT_INPUTS)/rxfab/final.spef $(FLAT_CASES)/wrong_spef/
	cp -p $(FLAT_INPUTS)/rxlane/final.def $(FLAT_INPUTS)/rxlane/final.spef $(FLAT_CASES)/renamed_port/
	sed 's/\brd_slot\b/rd_slot_renamed/g' $(FLAT_INPUTS)/rxlane/final.v > $(FLAT_CASES)/renamed_port/final.v
	touch -r $(FLAT_INPUTS)/rxlane/final.v $(FLAT_CASES)/renamed_port/final.v
	! cmp -s $(FLAT_INPUTS)/rxlane/final.v $(FLAT_CASES)/renamed_port/final.v
	cp $(addprefix $(FLAT_INPUTS)/rxfab/,$(FLAT_FILES)) $(FLAT_CASES)/older_top/
	touch -d '2000-01-01' $(addprefix $(FLAT_CASES)/older_top/,$(FLAT_FILES))
	$(call flat_fails,no_spef,$(call flat_layout_case,no_spef,$(FLAT_INPUTS)/rxfab,$(FLAT_CASES)/no_spef), \
	  no file .*no_spef/final.spef)
	$(call flat_fails,short_spef,$(call flat_layout_case,short_spef,$(FLAT_INPUTS)/rxfab,$(FLAT_CASES)/short_spef), \
	  u_lane_0: only [0-9]* of [0-9]* drivers have parasitics)
	$(call flat_fails,wrong_spef,$(call flat_layout_case,wrong_spef,$(FLAT_INPUTS)/rxfab,$(FLAT_CASES)/wrong_spef), \
	  flat timing failed: SS_func)
	$(call flat_fails,renamed_port,$(call flat_layout_case,renamed_port,$(FLAT_INPUTS)/rxfab,$(FLAT_CASES)/renamed_port), \
	  lane pin u_lane_0/rd_slot_renamed connects to nothing)
	$(call flat_fails,older_top,$(call flat_layout_case,older_top,$(FLAT_CASES)/older_top,$(FLAT_INPUTS)/rxlane), \
	  rxlane/final.v is newer than .*older_top/final.v)
	mkdir -p $(FLAT_TEST_DIR)/empty_section $(FLAT_TEST_DIR)/bad_figure $(FLAT_TEST_DIR)/missing_offset
	cp $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.tsv $(FLAT_TEST_DIR)/empty_section/
	cp $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.tsv $(FLAT_TEST_DIR)/bad_figure/
	cp $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.tsv $(FLAT_TEST_DIR)/missing_offset/
	sed -i '/^== core_clk between the lanes$$/{n;s/.*//}' $(FLAT_TEST_DIR)/empty_section/SS_func.rpt
	sed -i 's/^setup\tlane\t[^\t]*/setup\tlane\tnan ps/' $(FLAT_TEST_DIR)/bad_figure/SS_func.tsv
	! cmp -s $(FLAT_DIR)/SS_func.rpt $(FLAT_TEST_DIR)/empty_section/SS_func.rpt
	! cmp -s $(FLAT_DIR)/SS_func.tsv $(FLAT_TEST_DIR)/bad_figure/SS_func.tsv
	sed -i '/^lane_offset\tu_lane_7\t/d' $(FLAT_TEST_DIR)/missing_offset/SS_func.tsv
	! cmp -s $(FLAT_DIR)/SS_func.tsv $(FLAT_TEST_DIR)/missing_offset/SS_func.tsv
	$(call flat_fails,empty_section,scripts/flat_timing_summary $(FLAT_TEST_DIR)/empty_section $(FLAT_SESSIONS), \
	  section .core_clk between the lanes. is empty)
	$(call flat_fails,bad_figure,scripts/flat_timing_summary $(FLAT_TEST_DIR)/bad_figure $(FLAT_SESSIONS), \
	  no figure in .nan ps.)
	$(call flat_fails,missing_offset,scripts/flat_timing_summary $(FLAT_TEST_DIR)/missing_offset $(FLAT_SESSIONS), \
	  SS_func: lane offsets for)

# INPUT TIMING
# Every top input timed against a recovered clock, once by the router's timer and once by
# OpenSTA, each from the final netlist and extraction with the sign-off mode constraints: func
# and shift, setup at SS and hold at FF. In OpenSTA the constraints' helper takes its sign-off
# branch. The worst slack of each input must agree within INPUT_LIMIT_PS.
INPUT_DIR ?= build/input_timing
INPUT_TOP_DIR ?= build/rxfab
INPUT_LANE_DIR ?= build/rxlane
INPUT_LIMIT_PS ?= 1.0
INPUT_SDC_EXTRA ?=
INPUT_FLOW_REFERENCE ?= tree
INPUT_SESSIONS ?= func_SS func_FF shift_SS shift_FF
INPUT_TABLES = $(foreach session,$(INPUT_SESSIONS),$(INPUT_DIR)/flow_$(session).tsv $(INPUT_DIR)/signoff_$(session).tsv)
INPUT_TIMER_flow = laypnr -threads 2 -no_splash -exit
INPUT_TIMER_signoff = openroad -threads 2 -no_splash -exit
INPUT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: input-timing input-sessions test-input-timing
input-timing:
	@rm -rf $(INPUT_DIR)
	@mkdir -p $(INPUT_DIR)
	@$(INPUT_MAKE) -j 4 input-sessions
	scripts/input_timing_compare --limit-ps $(INPUT_LIMIT_PS) \
	  $(foreach session,$(INPUT_SESSIONS),--pair $(session) $(INPUT_DIR)/flow_$(session).tsv $(INPUT_DIR)/signoff_$(session).tsv)

input-sessions: $(INPUT_TABLES)

# A table's name gives the timer, the mode and the corner.
$(INPUT_DIR)/%.tsv:
	@name=$*; timer=$${name%%_*}; rest=$${name#*_}; mode=$${rest%_*}; corner=$${rest#*_}; \
	  reference=$$([ $$timer = flow ] && echo $(INPUT_FLOW_REFERENCE) || echo tree); \
	  view=$$([ $$corner = SS ] && echo slow || echo fast); \
	  command="$$([ $$timer = flow ] && echo '$(INPUT_TIMER_flow)' || echo '$(INPUT_TIMER_signoff)')"; \
	  env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LIB_CORNER=$$corner INPUT_MODE=$$mode INPUT_SDC_EXTRA=$(INPUT_SDC_EXTRA) \
	    INPUT_REFERENCE=$$reference LANE_LIB=$(INPUT_LANE_DIR)/rxlane_$$view.lib LANE_LEF=$(INPUT_LANE_DIR)/rxlane.lef \
	    TOP_NETLIST=$(INPUT_TOP_DIR)/final.v TOP_SPEF=$(INPUT_TOP_DIR)/final.spef INPUT_TABLE=$@ \
	    $$command scripts/input_timing.tcl > $(INPUT_DIR)/$*.log 2>&1 \
	  || { tail -5 $(INPUT_DIR)/$*.log; echo "input timing: $* failed"; rm -f $@; exit 1; }; \
	  echo "$$timer: $$(grep -h '^input timing:' $(INPUT_DIR)/$*.log)"

# With the router's timer reading the constraints as before the tree, every recovered-clock
# input starts at the ideal edge, about 400 ps from sign-off's reference. The comparison
# must fail on that.
test-input-timing:
	@$(INPUT_MAKE) input-timing INPUT_DIR=$(INPUT_DIR)_ideal INPUT_SESSIONS=func_FF \
	  INPUT_FLOW_REFERENCE=ideal > $(INPUT_DIR)_ideal.log 2>&1; status=$$?; cat $(INPUT_DIR)_ideal.log; \
	  if [ $$status -ne 0 ] && grep -q '^INPUT TIMING FAIL' $(INPUT_DIR)_ideal.log; then echo "ideal edge found"; \
	  else echo "ideal edge not found"; exit 1; fi
