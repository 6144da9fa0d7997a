# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so each job runs
# in the real path of build/equiv/<name>, with its inputs in inputs/ below it.
EQCHECK ?= eqcheck
GATESYN ?= gatesyn
EQUIV_THREADS ?= 4
EQUIV_WALL_SECONDS ?= 600
EQUIV_LAYPNR ?= laypnr -threads $(EQUIV_THREADS) -no_splash -exit
EQUIV_DIR ?= build/equiv
SYNTH_DIR ?= build/synth
LAYOUT_BUILD ?= build
EQUIV_PLACED_DB ?= $(LAYOUT_BUILD)/rxlane/3_place.odb
EQUIV_SCAN_OUTPUTS ?= scan_out

EQUIV_RXLANE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rxlane.json)

# Slow corner of every Vt that the layout may use, and the register file. Only the cells'
# functions matter here.
EQUIV_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(EQUIV_LIB_DIR)/fakeregfile_32x46.lib

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))]

# folder: clean folder with inputs/ below it
define equiv_folder
	rm -rf $(1)
	mkdir -p $(1)/inputs
endef

# reference: folder, options of the reference
define equiv_reference
	@echo "gatesyn ref -> $(1)/inputs/reference.v"
	@$(GATESYN) ref --top rxlane $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(EQUIV_THREADS) $(2) \
	  -o $(1)/inputs/reference.v --findings $(1)/inputs/reference.findings $(EQUIV_RXLANE_RTL) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef

# job: folder, template
define equiv_job
	@echo "$(2) -> $(1)/job.yaml"
	@sed -e "s|@LIBERTY_FILES@|$(call equiv_list,$(realpath $(EQUIV_LIBERTY)))|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_SECONDS@|$(EQUIV_WALL_SECONDS)|" $(2) > $(1)/job.yaml
endef

# check: folder. Leaves eqcheck's exit in status for the recipe to judge.
define equiv_check
	real=$$(cd $(1) && pwd -P) && cd "$$real" || exit 1; \
	  start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' run.log || tail -5 run.log; \
	  echo "eqcheck exit $$status in $$(( $$(date +%s) - start )) s, $(1)";
endef

.PHONY: equiv equiv-rxlane-synth equiv-rxlane-place test-equiv-rxlane
equiv: equiv-rxlane-synth equiv-rxlane-place

# SYNTHESIZED LANE
equiv-rxlane-synth: $(SYNTH_DIR)/rxlane/synth.v tools/equiv_rxlane_synth.yaml designs/rxlane.json \
  $(EQUIV_RXLANE_RTL) $(EQUIV_LIBERTY)
	$(call equiv_folder,$(EQUIV_DIR)/rxlane-synth)
	$(call equiv_reference,$(EQUIV_DIR)/rxlane-synth)
	cp $(SYNTH_DIR)/rxlane/synth.v $(EQUIV_DIR)/rxlane-synth/inputs/netlist.v
	cp -r $(SYNTH_DIR)/rxlane/stages $(EQUIV_DIR)/rxlane-synth/inputs/stages
	$(call equiv_job,$(EQUIV_DIR)/rxlane-synth,tools/equiv_rxlane_synth.yaml)
	@$(call equiv_check,$(EQUIV_DIR)/rxlane-synth) exit $$status

# PLACED LANE
# The placement stage writes only its database, in which the scan chains are stitched. The
# netlist is written from it, once as it is and once without the scan outputs for the check.
# The synthesis stages still guide the proof.
equiv-rxlane-place: $(EQUIV_PLACED_DB) $(SYNTH_DIR)/rxlane/synth.v tools/equiv_rxlane_place.yaml \
  tools/equiv_placed_netlist.tcl designs/rxlane.json $(EQUIV_RXLANE_RTL) $(EQUIV_LIBERTY)
	$(call equiv_folder,$(EQUIV_DIR)/rxlane-place)
	$(call equiv_reference,$(EQUIV_DIR)/rxlane-place,$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)))
	@echo "laypnr tools/equiv_placed_netlist.tcl -> $(EQUIV_DIR)/rxlane-place/inputs/netlist.v"
	@env STAGE_INPUT=$(EQUIV_PLACED_DB) NETLIST_FILE=$(EQUIV_DIR)/rxlane-place/placed.v \
	  CANDIDATE_FILE=$(EQUIV_DIR)/rxlane-place/inputs/netlist.v SCAN_OUTPUT_PORTS="$(EQUIV_SCAN_OUTPUTS)" \
	  $(EQUIV_LAYPNR) -log $(EQUIV_DIR)/rxlane-place/netlist.log tools/equiv_placed_netlist.tcl > /dev/null \
	  || { tail -5 $(EQUIV_DIR)/rxlane-place/netlist.log; exit 1; }
	@grep -h '^netlist:' $(EQUIV_DIR)/rxlane-place/netlist.log
	cp -r $(SYNTH_DIR)/rxlane/stages $(EQUIV_DIR)/rxlane-place/inputs/stages
	$(call equiv_job,$(EQUIV_DIR)/rxlane-place,tools/equiv_rxlane_place.yaml)
	@$(call equiv_check,$(EQUIV_DIR)/rxlane-place) exit $$status

# CHECK OF THE CHECK
# A copy of the synthesized netlist with its first AND2x2 made an OR2x2 has to be found
# different. Only exit 1 passes this test: no answer (2) is no proof that the check can fail.
EQUIV_MUTANT_DIR = $(EQUIV_DIR)/rxlane-mutant
test-equiv-rxlane: $(SYNTH_DIR)/rxlane/synth.v tools/equiv_rxlane_synth.yaml designs/rxlane.json \
  $(EQUIV_RXLANE_RTL) $(EQUIV_LIBERTY)
	$(call equiv_folder,$(EQUIV_MUTANT_DIR))
	$(call equiv_reference,$(EQUIV_MUTANT_DIR))
	awk '!done && /^ *AND2x2_ASAP7_75t_R / {sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1} {print}' \
	  $(SYNTH_DIR)/rxlane/synth.v > $(EQUIV_MUTANT_DIR)/inputs/netlist.v
	! diff $(SYNTH_DIR)/rxlane/synth.v $(EQUIV_MUTANT_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/rxlane/stages $(EQUIV_MUTANT_DIR)/inputs/stages
	$(call equiv_job,$(EQUIV_MUTANT_DIR),tools/equiv_rxlane_synth.yaml)
	@$(call equiv_check,$(EQUIV_MUTANT_DIR)) \
	  if [ $$status -eq 1 ]; then echo "mutant found different"; else echo "mutant not found different"; exit 1; fi
