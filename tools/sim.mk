SIM_DIR    ?= build/tb/poppy
SEED       ?= 1
PERIOD_NS  ?= 0.9412
RUNS       ?= workload idle partial skp_add skp_drop legacy bonding drift markers resets protocol bist
KIT_CELLS  ?= $(addprefix /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                SIMPLE_RVT_TT_201020.v)

SIM_SOURCES = rtl/rxfab_pkg.sv model/fakeregfile_32x46.sv \
              $(filter-out rtl/rxfab_pkg.sv,$(wildcard rtl/*.sv)) \
              model/lane_model_pkg.sv model/scoreboard_pkg.sv tb/rxfab_tb.sv

# BENCH RUNS
.PHONY: poppy-bench
poppy-bench: $(addprefix $(SIM_DIR)/,$(addsuffix .log,$(RUNS)))
	@for run in $(RUNS); do printf '%-10s %s\n' $$run "$$(grep -h '^BENCH \(PASS\|FAIL\)' $(SIM_DIR)/$$run.log | tail -1)"; done

$(SIM_DIR)/files.f: $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(abspath $(SIM_SOURCES)) > $@
	printf -- '-v %s\n' $(KIT_CELLS) >> $@

$(SIM_DIR)/%.log: $(SIM_DIR)/files.f tb/rxfab_tests.svh
	-poppy sim -f $< +incdir+$(abspath tb) --timescale 1ns/1ps --top rxfab_tb --seed $(SEED) \
	  +test=$* +period_ns=$(PERIOD_NS) > $@ 2>&1
