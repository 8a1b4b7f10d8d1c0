METRICS_DIR ?= $(CURDIR)/build/metrics
METRICS_THREADS ?= 4
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the levels' final results, from each level's sign-off run (make signoff writes both)
LANE_SIGNOFF ?= $(CURDIR)/build/signoff/tfs_lane
LANE_ODB ?= $(LANE_SIGNOFF)/layout/final.odb
LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
LANE_SPEF ?= $(LANE_SIGNOFF)/parasitics/CORNER.spef
LANE_ACTIVITY ?= $(LANE_SIGNOFF)/activity/activity.tcl
TOP_SIGNOFF ?= $(CURDIR)/build/signoff/tfs_top_eco
TOP_ODB ?= $(TOP_SIGNOFF)/layout/final.odb
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef

.PHONY: flat-timing ir ir-activity ir-pictures metrics

# views
# OpenSTA passes no rising edge through an ICG whose enable is held at 1, so the GCLK arcs lose
# their when condition in a run-time copy of the sequential views
$(METRICS_DIR)/liberty/%.lib: $(PLATFORM_LIB)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

define corner_liberty
$(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(METRICS_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeregfile_128x64.lib
endef

# flat timing
# with TOP_SPEF empty, the top's netlist and placement parasitics are written from TOP_ODB, for a
# top that is not routed yet, and FLAT_CLOCKS = ideal times such a top before its clock tree
FLAT_DIR = $(METRICS_DIR)/flat
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= SS FF
FLAT_CLOCKS ?= propagated
FLAT_JOBS ?= 2
FLAT_THREADS ?= $(shell echo $$(( $(METRICS_THREADS) / $(FLAT_JOBS) )))
FLAT_TOP_NETLIST = $(if $(TOP_SPEF),$(TOP_NETLIST),$(FLAT_DIR)/top.v)
FLAT_TOP_SPEF = $(if $(TOP_SPEF),$(TOP_SPEF),$(FLAT_DIR)/top.spef)

flat-timing: $(call corner_liberty,SS) $(call corner_liberty,FF)
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	for file in $(if $(TOP_SPEF),$(TOP_NETLIST) $(subst CORNER,SS,$(TOP_SPEF)) $(subst CORNER,FF,$(TOP_SPEF)),$(TOP_ODB)) \
	  $(LANE_NETLIST) $(subst CORNER,SS,$(LANE_SPEF)) $(subst CORNER,FF,$(LANE_SPEF)); do \
	  test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	done
	if [ -z "$(TOP_SPEF)" ]; then \
	  FLOW_HOME=$(FLOW_HOME) LIBERTY="$(call corner_liberty,SS)" TOP_ODB=$(TOP_ODB) \
	    OUT_NETLIST=$(FLAT_DIR)/top.v OUT_SPEF=$(FLAT_DIR)/top.spef \
	    openroad -no_splash -no_init -threads 1 -exit scripts/signoff/top_estimate.tcl \
	    > $(FLAT_DIR)/estimate.log 2>&1 || { tail -n 20 $(FLAT_DIR)/estimate.log; exit 1; }; \
	fi
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo $$mode $$corner; done; done \
	| FLAT_LIBERTY_SS="$(call corner_liberty,SS)" FLAT_LIBERTY_FF="$(call corner_liberty,FF)" \
	  FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(LANE_NETLIST)" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LANE_SPEF=$(LANE_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_DIR=$(FLAT_DIR) \
	  xargs -P $(FLAT_JOBS) -L 1 sh -c 'mkdir -p $$FLAT_DIR/$$0_$$1; \
	    FLAT_MODE=$$0 FLAT_CORNER=$$1 sta -no_init -no_splash -threads $(FLAT_THREADS) -exit \
	    scripts/signoff/flat_timing.tcl > $$FLAT_DIR/$$0_$$1.log 2>&1; echo "EXIT $$?" >> $$FLAT_DIR/$$0_$$1.log'
	python3 scripts/signoff/flat_summary.py $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --clocks $(FLAT_CLOCKS) --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --lane-netlist $(LANE_NETLIST) --lane-spef $(LANE_SPEF)

# static ir
# power is the workload's at TT, as sign-off simulates it, and each drop is scaled by IR_SCALE
# afterwards, since the solution is linear in the currents and psm adds a power set by the user
# to the one sta gives a cell rather than replacing it
IR_DIR = $(METRICS_DIR)/ir
IR_VOLTAGE ?= 0.7
IR_SCALE ?= 1.25
MACRO_MW ?= fakeram_256x128 3.0 fakeregfile_128x64 1.0
LANE_REPORT ?= $(LANE_SIGNOFF)/report.json
IR_WORK ?= $(CURDIR)/build/ir-work
TOP_ACTIVITY ?= $(IR_WORK)/top_activity.tcl

ir: $(call corner_liberty,TT)
	rm -rf $(IR_DIR)
	mkdir -p $(IR_DIR)
	for file in $(LANE_ODB) $(subst CORNER,TT,$(LANE_SPEF)) $(LANE_ACTIVITY) $(LANE_REPORT) $(TOP_ODB) \
	  $(if $(TOP_SPEF),$(subst CORNER,TT,$(TOP_SPEF))) $(TOP_ACTIVITY) bumps/tfs_top_sources.toml; do \
	  test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	done
	python3 scripts/signoff/bump_sources.py bumps/tfs_top_sources.toml $(IR_DIR) --voltage $(IR_VOLTAGE)
	FLOW_HOME=$(FLOW_HOME) LIBERTY="$(filter-out %/fakeram_256x128.lib %/fakeregfile_128x64.lib,$(call corner_liberty,TT))" \
	  LANE_ODB=$(LANE_ODB) LANE_SPEF=$(subst CORNER,TT,$(LANE_SPEF)) LANE_ACTIVITY=$(LANE_ACTIVITY) \
	  MACRO_MW="$(MACRO_MW)" IR_VOLTAGE=$(IR_VOLTAGE) IR_DIR=$(IR_DIR) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/signoff/ir_lane.tcl > $(IR_DIR)/lane.log 2>&1 || true
	python3 scripts/signoff/ir_lane_power.py $(IR_DIR)/lane.log $(LANE_REPORT) > $(IR_DIR)/lane_power.txt
	FLOW_HOME=$(FLOW_HOME) LIBERTY="$(filter-out %/fakeram_256x128.lib %/fakeregfile_128x64.lib,$(call corner_liberty,TT))" \
	  TOP_ODB=$(TOP_ODB) TOP_SPEF=$(if $(TOP_SPEF),$(subst CORNER,TT,$(TOP_SPEF))) TOP_ACTIVITY=$(TOP_ACTIVITY) \
	  IR_VOLTAGE=$(IR_VOLTAGE) IR_DIR=$(IR_DIR) LANE_POWER=$$(cat $(IR_DIR)/lane_power.txt) \
	  openroad -no_splash -no_init -threads $(METRICS_THREADS) -exit scripts/signoff/ir_top.tcl \
	  > $(IR_DIR)/top.log 2>&1 || true
	@echo "lane $(LANE_ODB), top $(TOP_ODB), top activity $(TOP_ACTIVITY)"
	python3 scripts/signoff/ir_summary.py $(IR_DIR) --voltage $(IR_VOLTAGE) --scale $(IR_SCALE)

# activity of the top's own nets in the bench's workload run
# the top's final netlist runs with the lanes' RTL, and a probe bound into the bench dumps every net
# of the top and none of the lanes
IR_BENCH_THREADS ?= 2
IR_BENCH_RTL = $(filter-out %/tfs_top.sv %/tfs_spine.sv,$(wildcard $(CURDIR)/rtl/*.sv))
IR_BENCH_FILES = $(addprefix $(CURDIR)/tb/,models/fakeram_256x128.v models/fakeregfile_128x64.v \
	tfs_tb.sv tfs_tb_apb.sv tfs_tb_sink.sv tfs_tb_source.sv tfs_tb_tap.sv)
IR_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(CURDIR)/tests/gate/cells.v

ir-activity:
	test -s $(TOP_NETLIST) || { echo "FAIL missing input $(TOP_NETLIST)"; exit 1; }
	rm -rf $(IR_WORK)/obj $(IR_WORK)/top.vcd $(TOP_ACTIVITY)
	mkdir -p $(IR_WORK)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(IR_CELL_MODELS); done > $(IR_WORK)/cells.v
	python3 scripts/signoff/ir_probe.py $(TOP_NETLIST) --out $(IR_WORK)/ir_probe.sv
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module tfs_tb \
	  -I$(CURDIR)/tb -I$(CURDIR)/tb/models -I$(CURDIR)/rtl -j $(IR_BENCH_THREADS) --output-split 20000 \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" -Mdir $(IR_WORK)/obj -o bench \
	  $(TOP_NETLIST) $(IR_WORK)/cells.v $(IR_BENCH_RTL) $(IR_BENCH_FILES) $(IR_WORK)/ir_probe.sv \
	  > $(IR_WORK)/build.log 2>&1 || { tail -n 20 $(IR_WORK)/build.log; exit 1; }
	$(IR_WORK)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.943 +dump=$(IR_WORK)/top.vcd \
	  > $(IR_WORK)/bench.log 2>&1 || { tail -n 20 $(IR_WORK)/bench.log; exit 1; }
	grep -q "^BENCH PASS" $(IR_WORK)/bench.log || { tail -n 20 $(IR_WORK)/bench.log; exit 1; }
	python3 scripts/signoff/ir_activity.py $(IR_WORK)/top.vcd --out $(TOP_ACTIVITY)

# drop maps of each rail at the top and in the lane, from the voltage files of the last ir run
IR_PICTURES ?= runs

ir-pictures:
	python3 scripts/signoff/ir_pictures.py $(IR_DIR) --voltage $(IR_VOLTAGE) --scale $(IR_SCALE) --out $(IR_PICTURES)

# slvt share, utilisation and channels
METRICS_COUNTS = $(METRICS_DIR)/counts

metrics:
	mkdir -p $(METRICS_COUNTS)
	for file in $(LANE_ODB) $(TOP_ODB); do \
	  test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	done
	METRICS_DB=$(LANE_ODB) METRICS_LEVEL=lane openroad -no_splash -no_init -threads 1 -exit \
	  scripts/signoff/metrics.tcl > $(METRICS_COUNTS)/lane.log 2>&1 || true
	METRICS_DB=$(TOP_ODB) METRICS_LEVEL=top openroad -no_splash -no_init -threads 1 -exit \
	  scripts/signoff/metrics.tcl > $(METRICS_COUNTS)/top.log 2>&1 || true
	@echo "lane $(LANE_ODB), top $(TOP_ODB)"
	python3 scripts/signoff/metrics.py --lane-log $(METRICS_COUNTS)/lane.log --top-log $(METRICS_COUNTS)/top.log
