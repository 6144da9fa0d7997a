# FOUR-STATE RUN
# Poppy runs the bench of tests/four_state in four states. No register has an initial value,
# so the design starts unknown, and every lane stays off.
FOUR_STATE_DIR ?= build/checks/four_state
FOUR_STATE_THREADS ?= 2
FOUR_STATE_SECONDS ?= 600
FOUR_STATE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
FOUR_STATE_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
FOUR_STATE_BENCH = model/fakeregfile_32x46.sv tests/four_state/rxfab_four_state_tb.sv

# KNOWN REGISTERS
# FOUR_STATE_KNOWN may name a table of registers that must be known after every reset, such
# as release 1.3's new registers, which the bench sees only through other registers. A
# checker bound into the bench reads each of them at the start of every register read after
# the first, by the table's column FOUR_STATE_KNOWN_COLUMN: register (the RTL name) on the
# RTL, spare (the cell that holds it) on a netlist. An unknown register is printed once and
# counted as an error of the bench. A name that is not in the design stops Poppy before the
# verdict, which fails the run.
FOUR_STATE_KNOWN ?=
FOUR_STATE_KNOWN_COLUMN ?= register

# checker: folder
define four_state_known_checker
	awk -F '\t' -v column=$(FOUR_STATE_KNOWN_COLUMN) -v pin=$(if $(filter register,$(FOUR_STATE_KNOWN_COLUMN)),,.QN) ' \
	  NR == 1 { for (i = 1; i <= NF; i++) if ($$i == column) field = i; if (!field) exit 1; next } \
	  { rtl[++count] = $$1; name[count] = $$field } \
	  END { if (!field || !count) exit 1; \
	    print "module rxfab_four_state_known;"; \
	    printf "  bit reported [%d];\n", count; \
	    print "  always @(posedge rxfab_four_state_tb.apb_psel) if (rxfab_four_state_tb.register_reads > 0) begin"; \
	    for (i = 1; i <= count; i++) { \
	      path = "rxfab_four_state_tb.dut." name[i] pin; \
	      printf "    if (!reported[%d] && $$isunknown(%s)) begin\n", i - 1, path; \
	      printf "      reported[%d] = 1;\n      rxfab_four_state_tb.errors++;\n", i - 1; \
	      printf "      $$display(\"FOUR-STATE ERROR at %%t: %s (%s) is %%b\", $$realtime, %s);\n", rtl[i], name[i], path; \
	      print "    end" } \
	    print "  end"; print "endmodule"; \
	    print "bind rxfab_four_state_tb rxfab_four_state_known u_known();" }' \
	  $(FOUR_STATE_KNOWN) > $(1)/known.sv \
	  || { echo "no column $(FOUR_STATE_KNOWN_COLUMN) or no register in $(FOUR_STATE_KNOWN)"; exit 1; }
	echo "$$(grep -c 'isunknown' $(1)/known.sv) registers of $(FOUR_STATE_KNOWN) must be known, by their $(FOUR_STATE_KNOWN_COLUMN)"
	echo $(1)/known.sv >> $(1)/files.f
endef

# run: folder, design files, cell models, Poppy options. Leaves Poppy's exit in status and the
# verdict in verdict. A run stopped by the timeout exits 124.
define four_state_run
	mkdir -p $(1)
	printf '%s\n' $(2) $(FOUR_STATE_BENCH) > $(1)/files.f
	$(if $(FOUR_STATE_KNOWN),$(call four_state_known_checker,$(1)))
	printf -- '-v %s\n' $(3) >> $(1)/files.f
	start=$$(date +%s); \
	  timeout $(FOUR_STATE_SECONDS) poppy sim -f $(1)/files.f --timescale 1ns/1ps $(4) --top rxfab_four_state_tb \
	  --threads $(FOUR_STATE_THREADS) > $(1)/run.log 2>&1; status=$$?; \
	  grep -h '^FOUR-STATE\|FOUR-STATE ERROR\|^FIGURE\|alone at' $(1)/run.log | head -30; \
	  verdict=$$(grep -h -o '^FOUR-STATE \(PASS\|FAIL\)' $(1)/run.log | tail -1); \
	  echo "poppy exit $$status after $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}, $(1)/run.log";
endef

.PHONY: four-state test-four-state
four-state: $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH)
	@$(call four_state_run,$(FOUR_STATE_DIR),$(FOUR_STATE_RTL),$(FOUR_STATE_CELLS)) \
	  [ $$status -eq 0 ] && [ "$$verdict" = "FOUR-STATE PASS" ]

# CHECK OF THE CHECK
# A copy of the RTL whose lane lock-loss counters have lost their reset must fail. A run that
# ends without a verdict proves nothing, so only FOUR-STATE FAIL passes this test.
FOUR_STATE_MUTANT_DIR = $(FOUR_STATE_DIR)_mutant
# The copy is flat, so that a file list with paths outside rtl/ works.
FOUR_STATE_MUTANT_RTL = $(foreach file,$(FOUR_STATE_RTL),$(FOUR_STATE_MUTANT_DIR)/rtl/$(notdir $(file)))
test-four-state: $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH)
	rm -rf $(FOUR_STATE_MUTANT_DIR)
	mkdir -p $(FOUR_STATE_MUTANT_DIR)/rtl
	cp $(FOUR_STATE_RTL) $(FOUR_STATE_MUTANT_DIR)/rtl/
	perl -0pi -e 's/!core_reset_n \|\| (cmd_clear\) begin\s*core_lane_lock_losses)/$$1/' \
	  $(FOUR_STATE_MUTANT_DIR)/rtl/rxfab.sv
	! diff $(filter %/rxfab.sv,$(FOUR_STATE_RTL)) $(FOUR_STATE_MUTANT_DIR)/rtl/rxfab.sv > /dev/null
	@$(call four_state_run,$(FOUR_STATE_MUTANT_DIR),$(FOUR_STATE_MUTANT_RTL),$(FOUR_STATE_CELLS)) \
	  if [ "$$verdict" = "FOUR-STATE FAIL" ]; then echo "reset removal found"; else echo "reset removal not found"; exit 1; fi

# FOUR-STATE RUN ON THE NETLISTS
# The same bench on a routed top and the routed lane, with -nospecify. The file list is built
# as for the power activity runs, with scripts/power_cells for the cells that the kit's models
# lack. Both netlists are copied into inputs/ first, so that a layout run that rewrites them
# cannot change what was simulated. They are not prerequisites, to avoid starting a layout
# run from this check, and a missing netlist fails at its copy.
FOUR_STATE_NETLIST_DIR ?= build/checks/four_state_netlist
FOUR_STATE_TOP_NETLIST ?= build/rxfab/final.v
FOUR_STATE_LANE_NETLIST ?= build/rxlane/final.v
FOUR_STATE_NETLIST_CELLS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

# inputs: folder. Unused spares are taken out of the copies, since their outputs reach
# nothing, and a spare that drives a load stays in as any cell.
define four_state_netlist_inputs
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp $(FOUR_STATE_TOP_NETLIST) $(1)/inputs/rxfab.v
	cp $(FOUR_STATE_LANE_NETLIST) $(1)/inputs/rxlane.v
	scripts/spare_prune $(1)/inputs/rxfab.v $(1)/inputs/rxlane.v > $(1)/spares.log || { cat $(1)/spares.log; exit 1; }
	cat $(1)/spares.log
endef

# shims: folder. The checksums cover every file in inputs/.
define four_state_netlist_shims
	scripts/power_cells --netlist $(1)/inputs/rxfab.v --netlist $(1)/inputs/rxlane.v \
	  $(foreach file,$(FOUR_STATE_NETLIST_CELLS),--cells $(file)) --out $(1)/inputs/cells.v
	cd $(1)/inputs && sha256sum * > ../inputs.sha256
endef

four_state_netlist_run = $(call four_state_run,$(1),$(addprefix $(1)/inputs/,rxfab.v rxlane.v cells.v), \
  $(FOUR_STATE_NETLIST_CELLS),-nospecify)

.PHONY: four-state-netlist test-four-state-netlist
four-state-netlist: $(FOUR_STATE_BENCH)
	$(call four_state_netlist_inputs,$(FOUR_STATE_NETLIST_DIR))
	$(call four_state_netlist_shims,$(FOUR_STATE_NETLIST_DIR))
	@$(call four_state_netlist_run,$(FOUR_STATE_NETLIST_DIR)) \
	  [ $$status -eq 0 ] && [ "$$verdict" = "FOUR-STATE PASS" ]

# CHECK OF THE CHECK
# Each case ties the D pin of one register in a copy of the top netlist to its own QN, so the
# register keeps its unknown start value through every reset. A case passes only on
# FOUR-STATE FAIL with its own error, because a failure elsewhere would not show that the edit
# was seen. The apb_irq register shows at its output. IRQ_ENABLE[2] shows only in a register
# read, since the cleared IRQ_STATUS hides it from apb_irq.
FOUR_STATE_NETLIST_MUTANT_DIR = $(FOUR_STATE_NETLIST_DIR)_mutant
four_state_register_irq = u_regs\.irq\$$_SDFF_PP0_
four_state_error_irq = apb_irq x
four_state_register_irq_enable = u_regs\.irq_enable_q\[2\]\$$_SDFF_PP0_
four_state_error_irq_enable = IRQ_ENABLE reads

# cut: register name as a Perl pattern
four_state_netlist_cut = s{(\\$(1) \s*\(.*?\);)}{my $$cell = $$1; \
  my ($$out) = $$cell =~ /\.QN\(([^()]+)\)/; $$cell =~ s/\.D\([^()]+\)/.D($$out)/ if $$out; $$cell}se

# case: name. The copy must differ from the netlist in exactly one line.
define four_state_netlist_case
	$(call four_state_netlist_inputs,$(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1))
	mv $(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)/inputs/rxfab.v $(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)/rxfab_unbroken.v
	perl -0pe '$(call four_state_netlist_cut,$(four_state_register_$(1)))' \
	  $(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)/rxfab_unbroken.v > $(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)/inputs/rxfab.v
	diff $(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)/rxfab_unbroken.v $(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)/inputs/rxfab.v \
	  | tee $(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)/cut.diff; [ $$(grep -c '^[<>]' $(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)/cut.diff) -eq 2 ]
	$(call four_state_netlist_shims,$(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1))
	@$(call four_state_netlist_run,$(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)) \
	  if [ "$$verdict" = "FOUR-STATE FAIL" ] \
	    && grep -q 'FOUR-STATE ERROR.*$(four_state_error_$(1))' $(FOUR_STATE_NETLIST_MUTANT_DIR)/$(1)/run.log; \
	  then echo "$(1): reset removal found"; else echo "$(1): reset removal not found"; exit 1; fi
endef

test-four-state-netlist: $(FOUR_STATE_BENCH)
	rm -rf $(FOUR_STATE_NETLIST_MUTANT_DIR)
	$(call four_state_netlist_case,irq)
	$(call four_state_netlist_case,irq_enable)

# With FOUR_STATE_KNOWN, one more case cuts the cell that holds the register
# FOUR_STATE_KNOWN_CUT of the table, and must fail on the checker's error for that cell.
FOUR_STATE_KNOWN_CUT ?=
four_state_known_cell = $(shell awk -F '\t' -v name='$(FOUR_STATE_KNOWN_CUT)' \
  'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "$(FOUR_STATE_KNOWN_COLUMN)") field = i; next } \
   field && $$1 == name { print $$field }' $(FOUR_STATE_KNOWN))
four_state_register_known = ?$(four_state_known_cell)
four_state_error_known = ($(four_state_known_cell)) is

.PHONY: test-four-state-netlist-known
test-four-state-netlist-known: $(FOUR_STATE_BENCH)
	@[ -n "$(FOUR_STATE_KNOWN)" ] && [ -n "$(four_state_known_cell)" ] \
	  || { echo "no cell for register '$(FOUR_STATE_KNOWN_CUT)' in '$(FOUR_STATE_KNOWN)'"; exit 1; }
	rm -rf $(FOUR_STATE_NETLIST_MUTANT_DIR)/known
	$(call four_state_netlist_case,known)

# SPARE IN USE
# The same run on a copy of the top whose first spare flop drives a buffer of the logic
# (spare-use-copy). Its count of unused spares must be two less than the top's, with that
# flop and its tie cell kept. The flop is never clocked, so what it drives stays unknown,
# and the run may end in either verdict but must reach one.
FOUR_STATE_SPARE_DIR = $(FOUR_STATE_NETLIST_DIR)_spare
.PHONY: test-four-state-netlist-spare
test-four-state-netlist-spare: spare-use-copy $(FOUR_STATE_BENCH)
	rm -rf $(FOUR_STATE_SPARE_DIR) && mkdir -p $(FOUR_STATE_SPARE_DIR)/unchanged
	cp $(SPARE_TOP_NETLIST) $(FOUR_STATE_SPARE_DIR)/unchanged/rxfab.v
	cp $(FOUR_STATE_LANE_NETLIST) $(FOUR_STATE_SPARE_DIR)/unchanged/rxlane.v
	scripts/spare_prune $(addprefix $(FOUR_STATE_SPARE_DIR)/unchanged/,rxfab.v rxlane.v) \
	  > $(FOUR_STATE_SPARE_DIR)/unchanged/spares.log; status=$$?; cat $(FOUR_STATE_SPARE_DIR)/unchanged/spares.log; exit $$status
	$(MAKE) --no-print-directory four-state-netlist FOUR_STATE_NETLIST_DIR=$(FOUR_STATE_SPARE_DIR)/used \
	  FOUR_STATE_TOP_NETLIST=$(SPARE_USED_DIR)/$(notdir $(SPARE_TOP_NETLIST)) \
	  > $(FOUR_STATE_SPARE_DIR)/used.log 2>&1; cat $(FOUR_STATE_SPARE_DIR)/used.log
	@$(call spare_fewer,$(FOUR_STATE_SPARE_DIR)/unchanged/spares.log,$(FOUR_STATE_SPARE_DIR)/used/spares.log) \
	  && grep -q "spare in use $(spare_used_flop), kept" $(FOUR_STATE_SPARE_DIR)/used/spares.log \
	  && grep -q '^poppy exit .*FOUR-STATE \(PASS\|FAIL\)' $(FOUR_STATE_SPARE_DIR)/used.log \
	  && echo "spare in use simulated as a cell: $$(grep -o 'FOUR-STATE \(PASS\|FAIL\)' $(FOUR_STATE_SPARE_DIR)/used.log | tail -1)" \
	  || { echo "spare in use not seen by the four-state check"; exit 1; }

# POWER ACTIVITY
# Poppy runs the bench on the routed netlists twice for each power run: once to find the
# run's power window, then again to record SAIF over that window alone. The second run ends
# on -timeout at the window's end, which makes Poppy exit 1, so it is judged by its log
# instead: it must repeat the first run's window lines.
POWER_ACTIVITY_DIR ?= build/power_routed/activity
POWER_TOP_NETLIST ?= build/rxfab/final.v
POWER_LANE_NETLIST ?= build/rxlane/final.v
POWER_SIM_SEED ?= 1
POWER_CORE_PERIOD_NS ?= 0.9412
POWER_SIM_THREADS ?= 2
POWER_SIM_SECONDS ?= 3600
POWER_SIM_CELLS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
POWER_SIM_SOURCE_DIR ?= .
POWER_SIM_SOURCES = $(addprefix $(POWER_SIM_SOURCE_DIR)/,rtl/rxfab_pkg.sv model/fakeregfile_32x46.sv \
  model/lane_model_pkg.sv model/scoreboard_pkg.sv tb/rxfab_tb.sv)
POWER_SIM = timeout $(POWER_SIM_SECONDS) poppy sim -f $(POWER_ACTIVITY_DIR)/files.f \
  +incdir+$(abspath $(POWER_SIM_SOURCE_DIR)/tb) \
  --timescale 1ns/1ps -nospecify --top rxfab_tb --seed $(POWER_SIM_SEED) --threads $(POWER_SIM_THREADS) \
  +period_ns=$(POWER_CORE_PERIOD_NS)

$(POWER_ACTIVITY_DIR)/files.f: $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) $(POWER_SIM_SOURCES)
	mkdir -p $(POWER_ACTIVITY_DIR)
	scripts/power_cells --netlist $(POWER_TOP_NETLIST) --netlist $(POWER_LANE_NETLIST) \
	  $(foreach file,$(POWER_SIM_CELLS),--cells $(file)) --out $(POWER_ACTIVITY_DIR)/cells.v
	printf '%s\n' $(abspath $(firstword $(POWER_SIM_SOURCES)) $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) \
	  $(POWER_ACTIVITY_DIR)/cells.v $(wordlist 2,$(words $(POWER_SIM_SOURCES)),$(POWER_SIM_SOURCES))) > $@
	printf -- '-v %s\n' $(POWER_SIM_CELLS) >> $@

.PRECIOUS: $(POWER_ACTIVITY_DIR)/%.window.log $(POWER_ACTIVITY_DIR)/%.saif
$(POWER_ACTIVITY_DIR)/%.window.log: $(POWER_ACTIVITY_DIR)/files.f $(POWER_SIM_SOURCE_DIR)/tb/rxfab_tests.svh
	$(POWER_SIM) +test=$* > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	grep -q '^BENCH PASS' $@.part || { tail -5 $@.part; exit 1; }
	mv $@.part $@

# ticks: window log, from or to. The bench's precision is 1 ps.
power_window_ticks = $$(awk '/^FIGURE power_$(2)_ns / {printf "%d", $$3 * 1000 + 0.5}' $(1))

$(POWER_ACTIVITY_DIR)/%.saif: $(POWER_ACTIVITY_DIR)/%.window.log
	rm -f $@
	$(POWER_SIM) +test=$* --activity $@.part --activity-scope rxfab_tb.dut \
	  --activity-from $(call power_window_ticks,$<,from) -timeout $(call power_window_ticks,$<,to) \
	  > $(POWER_ACTIVITY_DIR)/$*.activity.log 2>&1; \
	  [ "$$(grep '^FIGURE power_' $<)" = "$$(grep '^FIGURE power_' $(POWER_ACTIVITY_DIR)/$*.activity.log)" ] \
	  || { echo "$*: the recording run did not reach its window's end as $< did"; \
	       tail -5 $(POWER_ACTIVITY_DIR)/$*.activity.log; exit 1; }
	mv $@.part $@
