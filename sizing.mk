SIZING_DIR ?= $(CURDIR)/build/sizing
SIZING_MACS ?= 12 16 20
SIZING_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SIZING_NETLISTS = $(foreach macs,$(SIZING_MACS),$(SIZING_DIR)/macs_$(macs)/1_2_yosys.v)

.PHONY: lane-sizing

# the lane alone through synthesis with its own flow settings, one thread a run, from a copy of
# rtl/ whose correlator dot products take the MACS split between the engines
$(SIZING_DIR)/macs_%/1_2_yosys.v: $(wildcard rtl/*.sv) scripts/sizing_rtl.py flow/tfs_lane/config.mk
	python3 scripts/sizing_rtl.py $* $(SIZING_DIR)/macs_$*/rtl
	$(ORFS) NUM_CORES=1 DESIGN_CONFIG=$(CURDIR)/flow/tfs_lane/config.mk WORK_HOME=$(SIZING_DIR)/macs_$* \
	  RESULTS_DIR=$(SIZING_DIR)/macs_$* LOG_DIR=$(SIZING_DIR)/macs_$*/logs \
	  REPORTS_DIR=$(SIZING_DIR)/macs_$*/reports OBJECTS_DIR=$(SIZING_DIR)/macs_$*/objects \
	  VERILOG_FILES="$$(echo $(SIZING_DIR)/macs_$*/rtl/*.sv)" $@ > $(SIZING_DIR)/macs_$*/synth.log 2>&1 \
	  || { tail -n 20 $(SIZING_DIR)/macs_$*/synth.log; exit 1; }
	grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(SIZING_DIR)/macs_$*/reports/synth_stat.txt

# the resized dot product against the sum of its products, odd counts included
$(SIZING_DIR)/dot_check.log: scripts/sizing_dot_tb.sv scripts/sizing_rtl.py rtl/lane_corr_dot.sv
	python3 scripts/sizing_rtl.py 12 $(SIZING_DIR)/dot_check/rtl
	for terms in 5 7 8 9 12; do \
	  iverilog -g2012 -P sizing_dot_tb.TERMS=$$terms -o $(SIZING_DIR)/dot_check/dot_$$terms.vvp \
	    scripts/sizing_dot_tb.sv $(SIZING_DIR)/dot_check/rtl/lane_corr_dot.sv \
	    $(SIZING_DIR)/dot_check/rtl/lane_corr_compress.sv $(SIZING_DIR)/dot_check/rtl/clock_gate.sv \
	    tests/unit/correlator/icg_model.sv || exit 1; \
	  vvp -n $(SIZING_DIR)/dot_check/dot_$$terms.vvp | grep -E "^(PASS|FAIL)" || exit 1; \
	done > $@.part
	cat $@.part
	! grep -v "^PASS" $@.part
	mv $@.part $@

# the correlator's unit bench on each copy, whose verdict is recorded and does not stop the run
$(SIZING_DIR)/bench.txt: $(SIZING_NETLISTS)
	for macs in $(SIZING_MACS); do \
	  copy=$(SIZING_DIR)/macs_$$macs; \
	  rm -rf $$copy/corr; mkdir -p $$copy/corr; \
	  $(MAKE) -C tests/unit/correlator run BUILD=$$copy/corr THREADS=1 \
	    RTL="$$(echo $$copy/rtl/lane_correlator.sv $$copy/rtl/lane_corr_*.sv $$copy/rtl/clock_gate.sv)" \
	    > $$copy/corr.log 2>&1; \
	  verdict=$$(grep -m1 -E "^(PASS|FAIL)" $$copy/corr/sim.log 2>/dev/null); \
	  test -n "$$verdict" || { echo "FAIL the bench did not run at MACS $$macs, see $$copy/corr.log"; exit 1; }; \
	  echo "MACS $$macs: $$verdict"; \
	done > $@.part
	cat $@.part
	mv $@.part $@

# cells as placed on the signed-off databases of both levels
SIZING_LANE_DB ?= $(CURDIR)/build/tfs_lane/eco/6_final.odb
SIZING_TOP_DB ?= $(CURDIR)/build/tfs_top/tap/6_final.odb

$(SIZING_DIR)/placed.txt: $(SIZING_LANE_DB) $(SIZING_TOP_DB) scripts/placed_cells.tcl scripts/placed_summary.py
	mkdir -p $(SIZING_DIR)/placed
	PLACED_DB=$(SIZING_LANE_DB) PLACED_LEVEL=lane openroad -no_splash -no_init -threads 1 -exit \
	  scripts/placed_cells.tcl > $(SIZING_DIR)/placed/lane.log 2>&1 || true
	PLACED_DB=$(SIZING_TOP_DB) PLACED_LEVEL=top openroad -no_splash -no_init -threads 1 -exit \
	  scripts/placed_cells.tcl > $(SIZING_DIR)/placed/top.log 2>&1 || true
	python3 scripts/placed_summary.py --lane-log $(SIZING_DIR)/placed/lane.log \
	  --top-log $(SIZING_DIR)/placed/top.log > $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

lane-sizing: $(SIZING_NETLISTS) $(SIZING_DIR)/dot_check.log $(SIZING_DIR)/bench.txt $(SIZING_DIR)/placed.txt
	python3 scripts/cells_by_unit.py --liberty $(SIZING_LIBERTY) \
	  --netlist $(foreach macs,$(SIZING_MACS),$(macs)=$(SIZING_DIR)/macs_$(macs)/1_2_yosys.v) \
	  --stat $(foreach macs,$(SIZING_MACS),$(macs)=$(SIZING_DIR)/macs_$(macs)/reports/synth_stat.txt) \
	  --csv $(SIZING_DIR)/cells_by_unit.csv | tee $(SIZING_DIR)/cells_by_unit.txt
	grep -q "^COUNTED" $(SIZING_DIR)/cells_by_unit.txt
