# PROJECT CHECKS
CHECKS_DIR ?= build/checks
CHECK_TOP_NETLIST ?= build/rxfab/final.v
CHECK_BLOCK_NETLISTS ?= build/rxlane/final.v

# check: log name, command. Shows the log and keeps the command's exit.
define project_check
	@mkdir -p $(CHECKS_DIR)
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1).log; \
	  echo "exit $$status, $(CHECKS_DIR)/$(1).log"; exit $$status
endef

# expect failure: log name, command, text that the failing run must print
define project_check_fails
	@mkdir -p $(CHECKS_DIR)
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1).log; \
	  if [ $$status -eq 1 ] && grep -q '$(3)' $(CHECKS_DIR)/$(1).log; then echo "bad input failed: $(1)"; \
	  else echo "bad input not failed as expected (exit $$status): $(1)"; exit 1; fi
endef

.PHONY: gating-share vt-share power-runs power-ratios project-checks \
  test-gating-share test-vt-share test-power-ratios test-project-checks
project-checks: gating-share vt-share power-ratios power-routed lane-power four-state four-state-netlist \
  scan-shift ir-map flat-timing input-timing check-floorplan
test-project-checks: test-gating-share test-vt-share test-power-ratios test-power-routed test-lane-power \
  test-four-state test-four-state-netlist test-scan-shift test-ir-map test-flat-timing test-input-timing test-spares \
  test-vt-mix test-leakage-split test-hold-between

# CLOCK GATING AND VT MIX
gating-share:
	$(call project_check,gating_share,scripts/gating_share $(CHECK_TOP_NETLIST) $(CHECK_BLOCK_NETLISTS))

vt-share:
	$(call project_check,vt_share,scripts/vt_share $(CHECK_TOP_NETLIST) $(CHECK_BLOCK_NETLISTS))

# IR MAP
# Static drop of both levels, with each register file at the specification's 0.6 mW times
# its enable duty in place of its stand-in Liberty: once at the duty that the routed power
# run measured in the workload, once at IR_DUTY (1.0 is full access). The top adds the
# lane's own drop from the lane's map, and its worst sum of the two at 1.25 times the
# workload's power must stay within 3%. The measured duty comes from power-routed's summary,
# so that check must have run first. The top runs even when the lane fails, and the target
# keeps the worst exit (1 for a failed limit, 2 for a map that could not be made).
IR_DIR ?= build/ir_map
IR_DUTY ?= 1.0
IR_DUTY_FROM ?= $(POWER_ROUTED_DIR)/power_routed.json
IR_SESSION ?= $(OPENROAD)
# set_layer_rc values of the ASAP7 extraction rules, since the platform gives M8 and M9 none
IR_M8_RESISTANCE ?= 8.4e-3
IR_M9_RESISTANCE ?= 8.9e-3
# the specification's IR split
IR_LANE_LIMIT_PCT = 0.6
IR_TOP_LIMIT_PCT = 1.8
IR_LANE_DEF ?= build/rxlane/final.def
IR_LANE_LEF ?= build/rxlane/rxlane.lef
IR_TOP_DEF ?= build/rxfab/final.def
IR_BUMPS ?= build/rxfab/bumps.tsv
IR_LANE_POWER ?= build/signoff/rxlane/power/instances.tsv
IR_TOP_POWER ?= build/signoff/rxfab/power/instances.tsv
IR_THREADS ?= 2
IR_MAP = env PLATFORM_DIR=$(PLATFORM_DIR) scripts/ir_map --session "$(IR_SESSION)" --threads $(IR_THREADS) \
  --m8-resistance $(IR_M8_RESISTANCE) --m9-resistance $(IR_M9_RESISTANCE)
IR_SETTINGS = measured:--duty-from=$(IR_DUTY_FROM) full:--duty=$(IR_DUTY)

.PHONY: ir-map ir-map-pictures test-ir-map
ir-map:
	@worst=0; for setting in $(IR_SETTINGS); do \
	  name=$${setting%%:*}; duty=$${setting#*:}; dir=$(IR_DIR)/$$name; mkdir -p $$dir; \
	  $(IR_MAP) $$duty --level rxlane --design $(IR_LANE_DEF) --power $(IR_LANE_POWER) \
	    --limit-pct $(IR_LANE_LIMIT_PCT) --out $$dir/rxlane > $$dir/rxlane.log 2>&1; lane=$$?; cat $$dir/rxlane.log; \
	  if [ $$lane -le 1 ]; then \
	    $(IR_MAP) $$duty --level rxfab --design $(IR_TOP_DEF) --block-lef $(IR_LANE_LEF) --power $(IR_TOP_POWER) \
	      --lane-map $$dir/rxlane/ir_map.json --bumps $(IR_BUMPS) --limit-pct $(IR_TOP_LIMIT_PCT) \
	      --out $$dir/rxfab > $$dir/rxfab.log 2>&1; top=$$?; cat $$dir/rxfab.log; \
	  else top=$$lane; fi; \
	  echo "$$name: exit $$lane for the lane, $$top for the top, logs in $$dir"; \
	  for code in $$lane $$top; do [ $$code -le $$worst ] || worst=$$code; done; \
	done; exit $$worst

# The pictures of the measured duty's map go into runs/.
ir-map-pictures: ir-map
	$(foreach level,rxlane rxfab,$(foreach net,VDD VSS, \
	  cp $(IR_DIR)/measured/$(level)/$(net).png runs/ir_$(level)_$(shell echo $(net) | tr A-Z a-z).png &&)) true

test-ir-map:
	env PLATFORM_DIR=$(PLATFORM_DIR) IR_CASE_DIR=$(IR_DIR)/cases IR_SESSION="$(IR_SESSION)" \
	  IR_M8_RESISTANCE=$(IR_M8_RESISTANCE) IR_M9_RESISTANCE=$(IR_M9_RESISTANCE) \
	  IR_LANE_LIMIT_PCT=$(IR_LANE_LIMIT_PCT) IR_TOP_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) \
	  IR_LANE_DEF=$(IR_LANE_DEF) IR_LANE_LEF=$(IR_LANE_LEF) \
	  IR_TOP_DEF=$(IR_TOP_DEF) IR_BUMPS=$(IR_BUMPS) tests/cases/ir_map/run

# POWER RATIOS
# Sign-off's own power check runs once for each bench run, at the top and on the lane. The
# run is set with -D, so each configuration needs a workload entry under [vars]. The top
# counts every lane copy with the lane's own full-workload run, so power_ratios adds the
# lane's share for each workload itself. The lane's check refuses the partial run, whose
# recovered clock is slower than the signed-off period, so the lane runs only the other two.
# Run at most two side by side (make -j 2).
POWER_DIR ?= build/power
POWER_JOBS ?= 3
POWER_WORKLOADS = workload idle partial
TOP_POWER_CONFIG ?= signoff/rxfab.toml
LANE_POWER_CONFIG ?= signoff/rxlane.toml
TOP_POWER_REPORTS = $(foreach run,$(POWER_WORKLOADS),$(POWER_DIR)/$(run)/report.json)
LANE_POWER_REPORTS = $(foreach run,workload idle,$(POWER_DIR)/rxlane_$(run)/report.json)
TOP_POWER_INPUTS ?= build/rxfab/final.def $(TOP_POWER_CONFIG) design.json
LANE_POWER_INPUTS ?= build/rxlane/final.def $(LANE_POWER_CONFIG) designs/rxlane.json

# run: configuration, bench run, folder
define power_run
	@mkdir -p $(POWER_DIR)
	signoff run $(1) --only power -D workload=test=$(2) --out $(3) -j $(POWER_JOBS) > $(3).log 2>&1 \
	  || { tail -20 $(3).log; rm -f $(3)/report.json; exit 1; }
	@tail -3 $(3).log
endef

power-runs: $(TOP_POWER_REPORTS) $(LANE_POWER_REPORTS)

$(POWER_DIR)/rxlane_%/report.json: $(LANE_POWER_INPUTS)
	$(call power_run,$(LANE_POWER_CONFIG),$*,$(POWER_DIR)/rxlane_$*)

# TOP_POWER_OPTIONS may add sign-off options to the top's runs, such as -D for a variable
TOP_POWER_OPTIONS ?=
$(POWER_DIR)/%/report.json: $(TOP_POWER_INPUTS)
	$(call power_run,$(TOP_POWER_CONFIG) $(TOP_POWER_OPTIONS),$*,$(POWER_DIR)/$*)

power-ratios: $(TOP_POWER_REPORTS) $(LANE_POWER_REPORTS)
	$(call project_check,power_ratios,scripts/power_ratios $(TOP_POWER_REPORTS) $(LANE_POWER_REPORTS))

# LANE POWER AT THE TOP
# The top's drop analysis counts each lane at the figure typed in its configuration. It must
# match the lane's standard cells in the lane's own power run on the workload, plus its
# register files at the specification's 0.6 mW, within 1%.
LANE_POWER_REPORT ?= $(POWER_DIR)/rxlane_workload/report.json
LANE_POWER_DEF ?= build/rxlane/final.def
LANE_POWER = scripts/power_lane_macro --lane-def $(LANE_POWER_DEF) --lane-netlist $(POWER_LANE_NETLIST)

.PHONY: lane-power test-lane-power
lane-power:
	$(call project_check,lane_power,$(LANE_POWER) --config $(TOP_POWER_CONFIG) --lane-report $(LANE_POWER_REPORT))

# The cases edit the file that types the figure, which the top's configurations include.
LANE_POWER_TYPED_CONFIG = signoff/rxfab_top.toml
test-lane-power:
	env LANE_POWER_CASE_DIR=$(CHECK_BAD_DIR)/lane_power LANE_POWER_CONFIG=$(LANE_POWER_TYPED_CONFIG) \
	  LANE_POWER_REPORT=$(LANE_POWER_REPORT) LANE_POWER_DEF=$(LANE_POWER_DEF) \
	  LANE_POWER_NETLIST=$(POWER_LANE_NETLIST) tests/cases/lane_power/run

# SPARES
# Spare cells named spare_* whose outputs drive nothing, or only other such spares, are left
# out of the own checks, which print how many. A spare that drives a real load is judged
# as any cell. The tests below make a copy of a layout whose first spare flop drives the
# input of one buffer of the top's logic, and a copy of the lane's placed DEF without one
# island. The placed DEFs and the lane's LEF are not prerequisites, to avoid starting a
# layout run from a test.
SPARE_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
SPARE_TOP_DEF ?= build/rxfab/3_place.def
SPARE_LANE_DEF ?= build/rxlane/3_place.def
SPARE_LANE_LEF ?= build/rxlane/rxlane.lef
SPARE_FLOW_DIR ?= flow
SPARE_DROPPED_ISLAND ?= rx
SPARE_CASE_DIR = $(CHECKS_DIR)/bad_inputs/spares
SPARE_USED_DIR = $(SPARE_CASE_DIR)/used

# Shell expressions: the flop that the copy put to use, the left-out count of a log, and
# a test that a copy leaves out two spares less than the unchanged layout. The flop's own
# tie cell now drives a spare in use, so it counts as a cell as well.
spare_used_flop = $$(sed -n 's/^[^ ]*: \([^ .]*\)\.QN drives .*/\1/p' $(SPARE_USED_DIR)/use.log)
spare_left_out = $$(sed -n 's/.*spares left out: \([0-9]*\) (of .*/\1/p' $(1) | tail -1)
spare_fewer = before=$(call spare_left_out,$(1)); after=$(call spare_left_out,$(2)); \
  echo "spares left out: $${before:-none} unchanged, $${after:-none} with one flop in use"; \
  [ -n "$$before" ] && [ -n "$$after" ] && [ $$after -eq $$(( before - 2 )) ]

# floorplan check: DEF
floorplan_check_lane = env FLOW_DIR=$(SPARE_FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxlane DEF_FILE=$(1) \
  $(OPENROAD) scripts/check_floorplan
floorplan_check_top = env FLOW_DIR=$(SPARE_FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxfab DEF_FILE=$(1) \
  BLOCK_LEF_FILES=$(SPARE_LANE_LEF) $(OPENROAD) scripts/check_floorplan

.PHONY: spare-use-copy test-spares test-gating-share-spare test-check-floorplan-spare test-check-floorplan-island
spare-use-copy:
	rm -rf $(SPARE_USED_DIR) && mkdir -p $(SPARE_USED_DIR)
	scripts/spare_copy use --netlist $(SPARE_TOP_NETLIST) --def $(SPARE_TOP_DEF) --out $(SPARE_USED_DIR) \
	  > $(SPARE_USED_DIR)/use.log; status=$$?; cat $(SPARE_USED_DIR)/use.log; exit $$status
	! cmp -s $(SPARE_TOP_NETLIST) $(SPARE_USED_DIR)/$(notdir $(SPARE_TOP_NETLIST))
	! cmp -s $(SPARE_TOP_DEF) $(SPARE_USED_DIR)/$(notdir $(SPARE_TOP_DEF))

test-spares: test-gating-share-spare test-check-floorplan-spare test-check-floorplan-island \
  test-scan-shift-spare test-four-state-netlist-spare

test-gating-share-spare: spare-use-copy
	scripts/gating_share $(SPARE_TOP_NETLIST) $(CHECK_BLOCK_NETLISTS) > $(SPARE_CASE_DIR)/gating_unchanged.log 2>&1; \
	  cat $(SPARE_CASE_DIR)/gating_unchanged.log
	scripts/gating_share $(SPARE_USED_DIR)/$(notdir $(SPARE_TOP_NETLIST)) $(CHECK_BLOCK_NETLISTS) \
	  > $(SPARE_CASE_DIR)/gating_used.log 2>&1; cat $(SPARE_CASE_DIR)/gating_used.log
	@flops() { sed -n 's/^flops \([0-9]*\),.*/\1/p' $$1; }; \
	  $(call spare_fewer,$(SPARE_CASE_DIR)/gating_unchanged.log,$(SPARE_CASE_DIR)/gating_used.log) \
	  && grep -q "spare in use $(spare_used_flop), counted" $(SPARE_CASE_DIR)/gating_used.log \
	  && grep -q "spare in use $(spare_used_flop)_tie, counted" $(SPARE_CASE_DIR)/gating_used.log \
	  && [ "$$(flops $(SPARE_CASE_DIR)/gating_used.log)" -eq $$(( $$(flops $(SPARE_CASE_DIR)/gating_unchanged.log) + 1 )) ] \
	  && echo "spare in use counted as a flop" || { echo "spare in use not counted as a flop"; exit 1; }

# The spare flop in use is on no chain, which fails the chain cover as for any scan flop.
test-check-floorplan-spare: spare-use-copy
	$(call floorplan_check_top,$(SPARE_TOP_DEF)) > $(SPARE_CASE_DIR)/floorplan_unchanged.log 2>&1; \
	  grep -v '^\[' $(SPARE_CASE_DIR)/floorplan_unchanged.log
	$(call floorplan_check_top,$(SPARE_USED_DIR)/$(notdir $(SPARE_TOP_DEF))) \
	  > $(SPARE_CASE_DIR)/floorplan_used.log 2>&1; grep -v '^\[' $(SPARE_CASE_DIR)/floorplan_used.log
	@$(call spare_fewer,$(SPARE_CASE_DIR)/floorplan_unchanged.log,$(SPARE_CASE_DIR)/floorplan_used.log) \
	  && grep -q "^spare in use: $(spare_used_flop)$$" $(SPARE_CASE_DIR)/floorplan_used.log \
	  && grep -q "^FAIL chain_cover: .* $(spare_used_flop)" $(SPARE_CASE_DIR)/floorplan_used.log \
	  && echo "spare in use counted as used and judged as a scan flop" \
	  || { echo "spare in use not seen by the floorplan check"; exit 1; }

test-check-floorplan-island:
	rm -rf $(SPARE_CASE_DIR)/dropped && mkdir -p $(SPARE_CASE_DIR)/dropped
	scripts/spare_copy drop --island $(SPARE_DROPPED_ISLAND) --def $(SPARE_LANE_DEF) --out $(SPARE_CASE_DIR)/dropped
	$(call floorplan_check_lane,$(SPARE_LANE_DEF)) > $(SPARE_CASE_DIR)/floorplan_islands.log 2>&1; \
	  grep '^FAIL\|^check_floorplan' $(SPARE_CASE_DIR)/floorplan_islands.log
	@! grep -q '^FAIL spare_islands' $(SPARE_CASE_DIR)/floorplan_islands.log \
	  || { echo "the unchanged lane already fails spare_islands"; exit 1; }
	$(call project_check_fails,floorplan_island_dropped, \
	  $(call floorplan_check_lane,$(SPARE_CASE_DIR)/dropped/$(notdir $(SPARE_LANE_DEF))),^FAIL spare_islands: .*missing: $(SPARE_DROPPED_ISLAND)$$)

# CHECKS OF THE CHECKS
# Each script is run once on an input that it must reject, made in a scratch folder from
# the real netlists or from small reports written here.
CHECK_BAD_DIR = $(CHECKS_DIR)/bad_inputs
CHECK_LANE_NETLIST = $(firstword $(CHECK_BLOCK_NETLISTS))

test-gating-share: $(CHECK_LANE_NETLIST)
	rm -rf $(CHECK_BAD_DIR)/gating && mkdir -p $(CHECK_BAD_DIR)/gating
	sed 's/^\( *\)ICG/\1REMOVED_ICG/' $(CHECK_LANE_NETLIST) > $(CHECK_BAD_DIR)/gating/ungated.v
	! cmp -s $(CHECK_LANE_NETLIST) $(CHECK_BAD_DIR)/gating/ungated.v
	: > $(CHECK_BAD_DIR)/gating/empty.v
	$(call project_check_fails,gating_share_ungated,scripts/gating_share $(CHECK_BAD_DIR)/gating/ungated.v,^FAIL:)
	$(call project_check_fails,gating_share_empty,scripts/gating_share $(CHECK_BAD_DIR)/gating/empty.v,no module)

test-vt-share: $(CHECK_LANE_NETLIST)
	rm -rf $(CHECK_BAD_DIR)/vt && mkdir -p $(CHECK_BAD_DIR)/vt
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_LANE_NETLIST) > $(CHECK_BAD_DIR)/vt/slvt.v
	! cmp -s $(CHECK_LANE_NETLIST) $(CHECK_BAD_DIR)/vt/slvt.v
	: > $(CHECK_BAD_DIR)/vt/empty.v
	$(call project_check_fails,vt_share_slvt,scripts/vt_share $(CHECK_BAD_DIR)/vt/slvt.v,^FAIL:)
	$(call project_check_fails,vt_share_empty,scripts/vt_share $(CHECK_BAD_DIR)/vt/empty.v,no module)

# power report: file, run name, total mW, macro mW
define power_report
	printf '{"name": "rxfab", "figures": {"power_mw": %s, "macro_power_mw": %s}, "checks": {"power": {"status": "pass", "items": [{"name": "total", "status": "pass", "text": "%s mW on the run %s, mode func, corner TT"}]}}}\n' $(3) $(4) $(3) $(2) > $(1)
endef

test-power-ratios:
	rm -rf $(CHECK_BAD_DIR)/power && mkdir -p $(CHECK_BAD_DIR)/power
	$(call power_report,$(CHECK_BAD_DIR)/power/top_workload.json,test=workload,30.0,20.0)
	$(call power_report,$(CHECK_BAD_DIR)/power/top_idle.json,test=idle,26.0,20.0)
	$(call power_report,$(CHECK_BAD_DIR)/power/top_partial.json,test=partial,24.0,20.0)
	$(call power_report,$(CHECK_BAD_DIR)/power/lane_workload.json,test=workload,4.0,2.0)
	$(call power_report,$(CHECK_BAD_DIR)/power/lane_idle.json,test=idle,2.5,2.0)
	sed 's/, "macro_power_mw": [0-9.]*//' $(CHECK_BAD_DIR)/power/lane_idle.json > $(CHECK_BAD_DIR)/power/lane_no_macro.json
	$(call project_check_fails,power_ratios_high,scripts/power_ratios $(addprefix $(CHECK_BAD_DIR)/power/, \
	  top_workload.json top_idle.json top_partial.json lane_workload.json lane_idle.json),^FAIL: idle)
	$(call project_check_fails,power_ratios_missing,scripts/power_ratios $(addprefix $(CHECK_BAD_DIR)/power/, \
	  top_workload.json top_idle.json top_partial.json lane_workload.json lane_no_macro.json), \
	  no figure macro_power_mw)

# ROUTED POWER
# Both routed levels with their SPEF, on the activity that the bench's workload, idle and
# partial runs give the routed netlists, with every clock at the period that the run drove.
# The simulator's SAIF holds nets, and the timing session annotates only cell pins, so
# power_saif writes each net's activity onto the pins that it connects.
POWER_ROUTED_DIR ?= build/power_routed
POWER_TOP_SPEF ?= build/rxfab/final.spef
POWER_LANE_SPEF ?= build/rxlane/final.spef
POWER_LANE_LIB ?= build/rxlane/rxlane_typical.lib
POWER_SESSION ?= sta -no_splash -exit
POWER_SESSION_THREADS ?= 2
# the sign-off configurations' port defaults
POWER_PORT_DRIVER ?= BUFx2_ASAP7_75t_R
POWER_PORT_LOAD_FF ?= 4
POWER_ROUTED_RUNS = workload idle partial
POWER_ROUTED = env PLATFORM_DIR=$(PLATFORM_DIR) scripts/power_routed --top-netlist $(POWER_TOP_NETLIST) \
  --top-spef $(POWER_TOP_SPEF) --lane-netlist $(POWER_LANE_NETLIST) --lane-spef $(POWER_LANE_SPEF) \
  --port-driver $(POWER_PORT_DRIVER) --port-load-ff $(POWER_PORT_LOAD_FF) \
  --session "$(POWER_SESSION)" --threads $(POWER_SESSION_THREADS)

.PRECIOUS: $(POWER_ACTIVITY_DIR)/%.pins.saif
$(POWER_ACTIVITY_DIR)/%.pins.saif: $(POWER_ACTIVITY_DIR)/%.saif $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST)
	scripts/power_saif $< --netlist $(POWER_TOP_NETLIST) --netlist $(POWER_LANE_NETLIST) \
	  --cell fakeregfile_32x46 --out $@ --summary $(POWER_ACTIVITY_DIR)/$*.summary.json

.PHONY: power-routed test-power-routed
power-routed: $(foreach run,$(POWER_ROUTED_RUNS),$(POWER_ACTIVITY_DIR)/$(run).pins.saif)
	$(call project_check,power_routed,$(POWER_ROUTED) --lane-lib $(POWER_LANE_LIB) \
	  --activity-dir $(POWER_ACTIVITY_DIR) $(foreach run,$(POWER_ROUTED_RUNS),--run $(run)) --out $(POWER_ROUTED_DIR))

test-power-routed: $(POWER_ACTIVITY_DIR)/workload.pins.saif
	env PLATFORM_DIR=$(PLATFORM_DIR) POWER_CASE_DIR=$(POWER_ROUTED_DIR)/cases POWER_ACTIVITY_DIR=$(POWER_ACTIVITY_DIR) \
	  POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	  POWER_LANE_NETLIST=$(POWER_LANE_NETLIST) POWER_LANE_SPEF=$(POWER_LANE_SPEF) POWER_LANE_LIB=$(POWER_LANE_LIB) \
	  POWER_PORT_DRIVER=$(POWER_PORT_DRIVER) POWER_PORT_LOAD_FF=$(POWER_PORT_LOAD_FF) POWER_SESSION="$(POWER_SESSION)" \
	  tests/cases/power_routed/run


# LEAKAGE BY CORNER
# Leakage of both levels on the workload's activity, standard cells and register files apart,
# at TT and at SS (the kit's slow Liberty, 0.63 V and 100 C). The register files have a
# typical view only, so their figure is the same at both corners. The top's session links the
# lane's view of the same corner, and each lane is measured at its own scope. No ratio is
# judged here.
POWER_LEAKAGE_DIR ?= build/power_leakage
POWER_LANE_SLOW_LIB ?= build/rxlane/rxlane_slow.lib
power_leakage = $(POWER_ROUTED) --corner $(1) --lane-lib $(2) --no-ratios --activity-dir $(POWER_ACTIVITY_DIR) \
  --run workload --out $(POWER_LEAKAGE_DIR)/$(1)

.PHONY: power-leakage
power-leakage: $(POWER_ACTIVITY_DIR)/workload.pins.saif
	$(call project_check,power_leakage_TT,$(call power_leakage,TT,$(POWER_LANE_LIB)))
	$(call project_check,power_leakage_SS,$(call power_leakage,SS,$(POWER_LANE_SLOW_LIB)))

# FLAVOUR MIX AND SIGN-OFF LEAKAGE
# Cells of each routed level by threshold flavour and class, from the DEF and the LEFs, with
# the netlist held to the same instances. The register files' and the lanes' clock pins carry
# no mark in their LEFs, so they are named here. Sign-off's instance power of each level is
# split into standard cells by flavour and macros by master, and must add up to the run's own
# totals. Both run on other builds' files when the folders below point there.
VT_MIX_DIR ?= build/vt_mix
VT_MIX_LANE_DIR ?= $(LANE_DIR)
VT_MIX_TOP_DIR ?= $(TOP_DIR)
VT_MIX_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(VT_MIX_LANE_DIR)/rxlane.lef
VT_MIX_OPTIONS = $(foreach lef,$(VT_MIX_LEFS),--lef $(lef)) --clock-pins fakeregfile_32x46:wclk,rclk \
  --clock-pins rxlane:core_clk,rx_clk
vt_mix = scripts/vt_mix $(VT_MIX_OPTIONS) --level $(1) --def $(2)/final.def --netlist $(2)/final.v \
  --out $(VT_MIX_DIR)/$(1).tsv --classes-out $(VT_MIX_DIR)/$(1)_cells.tsv

LEAKAGE_DIR ?= build/leakage_split
LEAKAGE_LANE_RUN ?= $(POWER_DIR)/rxlane_workload
LEAKAGE_TOP_RUN ?= $(POWER_DIR)/workload
leakage_split = scripts/leakage_split --level $(1) --instances $(2)/power/instances.tsv --report $(2)/report.json \
  --classes $(VT_MIX_DIR)/$(1)_cells.tsv --out $(LEAKAGE_DIR)/$(1).tsv

.PHONY: vt-mix leakage-split test-vt-mix test-leakage-split
vt-mix:
	@mkdir -p $(VT_MIX_DIR)
	$(call project_check,vt_mix_rxlane,$(call vt_mix,rxlane,$(VT_MIX_LANE_DIR)))
	$(call project_check,vt_mix_rxfab,$(call vt_mix,rxfab,$(VT_MIX_TOP_DIR)))

leakage-split:
	@mkdir -p $(LEAKAGE_DIR)
	$(call project_check,leakage_split_rxlane,$(call leakage_split,rxlane,$(LEAKAGE_LANE_RUN)))
	$(call project_check,leakage_split_rxfab,$(call leakage_split,rxfab,$(LEAKAGE_TOP_RUN)))

# The cases edit copies of the lane's routed DEF, of the lane's power run and of vt_mix's
# table of the lane's cells. The top's netlist stands for a netlist of another layout.
test-vt-mix:
	env VT_MIX_CASE_DIR=$(CHECK_BAD_DIR)/vt_mix VT_MIX_DEF=$(VT_MIX_LANE_DIR)/final.def \
	  VT_MIX_NETLIST=$(VT_MIX_LANE_DIR)/final.v VT_MIX_OTHER_NETLIST=$(VT_MIX_TOP_DIR)/final.v \
	  VT_MIX_RVT_LEF=$(firstword $(VT_MIX_LEFS)) VT_MIX_OPTIONS="$(VT_MIX_OPTIONS)" tests/cases/vt_mix/run

# The cases read vt-mix's table of the lane's cells, so vt-mix runs first.
test-leakage-split: vt-mix
	env LEAKAGE_CASE_DIR=$(CHECK_BAD_DIR)/leakage_split LEAKAGE_INSTANCES=$(LEAKAGE_LANE_RUN)/power/instances.tsv \
	  LEAKAGE_REPORT=$(LEAKAGE_LANE_RUN)/report.json LEAKAGE_CLASSES=$(VT_MIX_DIR)/rxlane_cells.tsv \
	  tests/cases/leakage_split/run
