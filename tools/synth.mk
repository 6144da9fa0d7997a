# SYNTHESIS
# Both levels are synthesized against their layout constraints. The top takes the lane as a
# black box, timed by the lane's slow view where the lane's layout has written one. A view
# that exists is a prerequisite, so that a new lane view synthesizes the top again, but a
# missing one is not, so that synthesis never starts the lane's layout.
GATESYN ?= gatesyn
SYNTH_DIR ?= build/synth
RXLANE_VIEW ?= $(wildcard build/rxlane/rxlane_slow.lib)

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RXLANE_RTL := $(call rtl_files,designs/rxlane.json)
RXFAB_RTL := $(call rtl_files,design.json)

define run_synthesis
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl $(1) $(@D) $(2) $(3) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(@D)/synth.log
endef

.PHONY: synth synth-rxlane synth-rxfab
synth: synth-rxlane synth-rxfab
synth-rxlane: $(SYNTH_DIR)/rxlane/synth.v
synth-rxfab: $(SYNTH_DIR)/rxfab/synth.v

$(SYNTH_DIR)/rxlane/synth.v: tools/synth.tcl designs/rxlane.json $(RXLANE_RTL) $(wildcard sdc/rxlane/*.sdc)
	$(call run_synthesis,rxlane,sdc/rxlane/flow.sdc,$(RXLANE_RTL))

$(SYNTH_DIR)/rxfab/synth.v: export SYNTH_BLOCK_LIBS = $(RXLANE_VIEW)
$(SYNTH_DIR)/rxfab/synth.v: tools/synth.tcl design.json $(RXFAB_RTL) $(wildcard sdc/rxfab/*.sdc) $(RXLANE_VIEW)
	$(call run_synthesis,rxfab,sdc/rxfab/flow.sdc,-blackbox rxlane $(RXFAB_RTL))
