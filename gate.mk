FLOW_HOME ?= /opt/orfs/flow
GATE_THREADS ?= 4
GATE_DIR ?= $(CURDIR)/build/gatesim
GATE_TESTS = $(CURDIR)/tests/gate
# the lane after its repair round and the top after its ECO, which sign-off judges
GATE_LANE ?= $(CURDIR)/build/tfs_lane/eco/6_final.v
GATE_TOP_FINAL ?= $(CURDIR)/build/tfs_top/tap/6_final.v
GATE_TOP_DB ?= $(CURDIR)/build/tfs_top/3_place.odb

# the top's final netlist once it exists, else one written from its placed database
GATE_TOP ?= $(if $(wildcard $(GATE_TOP_FINAL)),$(GATE_TOP_FINAL),$(GATE_DIR)/tfs_top_place.v)

GATE_CELLS = $(GATE_DIR)/cells.v
GATE_KIT_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
GATE_MODELS = $(CURDIR)/tb/models/fakeram_256x128.v $(CURDIR)/tb/models/fakeregfile_128x64.v
GATE_FAULT_MODELS = $(GATE_TESTS)/fault_fakeram_256x128.v $(GATE_TESTS)/fault_fakeregfile_128x64.v \
	$(GATE_TESTS)/fault_select.vh

# unknown constants and initial values become random, so that a bit that depends on one is seen
# to change from seed to seed in a two-state simulator
GATE_VERILATOR = verilator --binary --timing -j $(GATE_THREADS) --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I$(GATE_TESTS)
GATE_RANDOM = +verilator+rand+reset+2
GATE_RUN = $(GATE_TESTS)/run.sh

# the RTL with the ECO patches, as eco-rtl writes it
GATE_TOP_RTL = $(addprefix $(CURDIR)/build/eco/rtl/,tfs_top.sv tfs_spine.sv drift_tracker.sv apb_regs.sv jtag_tap.sv \
	reset_ctrl.sv sync_2ff.sv sync_2ff_async_reset.sv clock_gate.sv carry_save_multiplier.sv)
GATE_RTL ?= $(patsubst $(CURDIR)/rtl/%,$(CURDIR)/build/eco/rtl/%,$(wildcard $(CURDIR)/rtl/*.sv))

# the fault for the planted runs: lane 5, staging bank O (macro 9), one bit stuck at 1
GATE_FAULT_LANE ?= 5
GATE_FAULT_UNIT ?= u_staging.g_bank[1]
GATE_FAULT_MACRO ?= 9
GATE_FAULT_BIT ?= 77
GATE_FAULT_ARGS = +stuck_bit=$(GATE_FAULT_BIT) +stuck_value=1

# the fault for the core reset sweep across an MBIST_STAT capture: lane 7, plane bank 4, bit 5 stuck at 1
GATE_SWEEP_LANE ?= 7
GATE_SWEEP_UNIT ?= u_stackbuf.g_bank[4]
GATE_SWEEP_MACRO ?= 4
GATE_SWEEP_BIT ?= 5
GATE_SWEEP_ARGS = '+stuck_macro=u_lane$(GATE_SWEEP_LANE).$(GATE_SWEEP_UNIT)' +stuck_bit=$(GATE_SWEEP_BIT) +stuck_value=1 \
	+expect_fail=$(shell echo $$(( 11 * $(GATE_SWEEP_LANE) + $(GATE_SWEEP_MACRO) ))) +reset_sweep
GATE_DONE_SWEEP_ARGS = $(filter-out +reset_sweep,$(GATE_SWEEP_ARGS)) +done_sweep

.PHONY: scan-sim bist-sim tap-sim bist-rtl drift-loop gate-netlist

# the kit's combinational models for each threshold voltage, with the project's sequential models
$(GATE_CELLS): $(GATE_KIT_CELLS) $(GATE_TESTS)/cells.v
	mkdir -p $(GATE_DIR)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

$(GATE_DIR)/tfs_top_place.v: $(GATE_TOP_DB) $(GATE_TESTS)/write_netlist.tcl
	mkdir -p $(GATE_DIR)
	NETLIST_DB=$(GATE_TOP_DB) NETLIST_OUT=$@ openroad -no_splash -threads 1 -exit \
	  $(GATE_TESTS)/write_netlist.tcl > $(GATE_DIR)/write_netlist.log

gate-netlist: $(GATE_TOP)

$(GATE_DIR)/chains.txt: $(GATE_TESTS)/chains.py $(GATE_LANE) $(GATE_TOP)
	mkdir -p $(@D)
	python3 $< --lane $(GATE_LANE) --top $(GATE_TOP) --out $@

# scan shift
$(GATE_DIR)/scan_lane/Vscan_tb: $(GATE_TESTS)/scan_tb.sv $(GATE_LANE) $(GATE_CELLS)
	$(GATE_VERILATOR) --top-module scan_tb -Mdir $(@D) $^ $(GATE_MODELS) > $(GATE_DIR)/scan_lane.build.log

$(GATE_DIR)/scan_top/Vscan_tb: $(GATE_TESTS)/scan_tb.sv $(GATE_TOP) $(GATE_LANE) $(GATE_CELLS)
	$(GATE_VERILATOR) -DTOP --top-module scan_tb -Mdir $(@D) $^ $(GATE_MODELS) > $(GATE_DIR)/scan_top.build.log

scan-sim: $(GATE_DIR)/chains.txt $(GATE_DIR)/scan_lane/Vscan_tb $(GATE_DIR)/scan_top/Vscan_tb
	for seed in 1 2; do \
	  $(GATE_RUN) scan_lane $(GATE_DIR)/scan_lane_$$seed.log $(GATE_DIR)/scan_lane/Vscan_tb \
	    +chains=$(GATE_DIR)/chains.txt +seed=$$seed $(GATE_RANDOM) +verilator+seed+$$seed || exit 1; \
	  $(GATE_RUN) scan_top $(GATE_DIR)/scan_top_$$seed.log $(GATE_DIR)/scan_top/Vscan_tb \
	    +chains=$(GATE_DIR)/chains.txt +seed=$$seed $(GATE_RANDOM) +verilator+seed+$$seed || exit 1; \
	done

# memory bist, on the lane through its ports and on the top through the tap
$(GATE_DIR)/bist_lane/Vbist_tb: $(GATE_TESTS)/bist_tb.sv $(CURDIR)/tb/tfs_tb_tap.sv $(GATE_LANE) $(GATE_CELLS)
	$(GATE_VERILATOR) --top-module bist_tb -Mdir $(@D) $^ $(GATE_MODELS) > $(GATE_DIR)/bist_lane.build.log

$(GATE_DIR)/bist_lane_fault/Vbist_tb: $(GATE_TESTS)/bist_tb.sv $(CURDIR)/tb/tfs_tb_tap.sv $(GATE_LANE) $(GATE_CELLS) \
	  $(GATE_FAULT_MODELS)
	$(GATE_VERILATOR) --top-module bist_tb -Mdir $(@D) $(filter-out %.vh,$^) > $(GATE_DIR)/bist_lane_fault.build.log

$(GATE_DIR)/bist_top/Vbist_tb: $(GATE_TESTS)/bist_tb.sv $(CURDIR)/tb/tfs_tb_tap.sv $(GATE_TOP) $(GATE_LANE) \
	  $(GATE_CELLS)
	$(GATE_VERILATOR) -DTOP --top-module bist_tb -Mdir $(@D) $^ $(GATE_MODELS) > $(GATE_DIR)/bist_top.build.log

$(GATE_DIR)/bist_top_fault/Vbist_tb: $(GATE_TESTS)/bist_tb.sv $(CURDIR)/tb/tfs_tb_tap.sv $(GATE_TOP) $(GATE_LANE) \
	  $(GATE_CELLS) $(GATE_FAULT_MODELS)
	$(GATE_VERILATOR) -DTOP --top-module bist_tb -Mdir $(@D) $(filter-out %.vh,$^) \
	  > $(GATE_DIR)/bist_top_fault.build.log

bist-sim: $(GATE_DIR)/bist_lane/Vbist_tb $(GATE_DIR)/bist_lane_fault/Vbist_tb $(GATE_DIR)/bist_top/Vbist_tb \
	  $(GATE_DIR)/bist_top_fault/Vbist_tb
	$(GATE_RUN) bist_lane_clean $(GATE_DIR)/bist_lane_clean.log $(GATE_DIR)/bist_lane/Vbist_tb $(GATE_RANDOM)
	$(GATE_RUN) bist_lane_fault $(GATE_DIR)/bist_lane_fault.log $(GATE_DIR)/bist_lane_fault/Vbist_tb \
	  $(GATE_RANDOM) '+stuck_macro=$(GATE_FAULT_UNIT)' $(GATE_FAULT_ARGS) +expect_fail=$(GATE_FAULT_MACRO)
	$(GATE_RUN) bist_top_clean $(GATE_DIR)/bist_top_clean.log $(GATE_DIR)/bist_top/Vbist_tb $(GATE_RANDOM)
	$(GATE_RUN) bist_top_fault $(GATE_DIR)/bist_top_fault.log $(GATE_DIR)/bist_top_fault/Vbist_tb \
	  $(GATE_RANDOM) '+stuck_macro=u_lane$(GATE_FAULT_LANE).$(GATE_FAULT_UNIT)' $(GATE_FAULT_ARGS) \
	  +expect_fail=$(shell echo $$(( 11 * $(GATE_FAULT_LANE) + $(GATE_FAULT_MACRO) )))
	$(GATE_RUN) bist_top_sweep $(GATE_DIR)/bist_top_sweep.log $(GATE_DIR)/bist_top_fault/Vbist_tb \
	  $(GATE_RANDOM) $(GATE_SWEEP_ARGS)
	$(GATE_RUN) bist_top_done_sweep $(GATE_DIR)/bist_top_done_sweep.log $(GATE_DIR)/bist_top_fault/Vbist_tb \
	  $(GATE_RANDOM) $(GATE_DONE_SWEEP_ARGS)

# the tap alone, on the clean top, from random flip-flops and from all ones, where the TAP's
# flip-flops start with Q low
tap-sim: $(GATE_DIR)/bist_top/Vbist_tb
	$(GATE_RUN) tap $(GATE_DIR)/tap.log $(GATE_DIR)/bist_top/Vbist_tb $(GATE_RANDOM) +tap_only
	$(GATE_RUN) tap_ones $(GATE_DIR)/tap_ones.log $(GATE_DIR)/bist_top/Vbist_tb +verilator+rand+reset+1 +tap_only

# The patched copies come from eco-rtl, which rewrites a copy only when its content changes. The
# empty recipe makes make read a copy's date again after eco-rtl, so that a model is rebuilt only
# for a changed copy.
$(CURDIR)/build/eco/rtl/%.sv: $(CURDIR)/rtl/%.sv $(wildcard $(CURDIR)/eco/*.patch) | eco-rtl ;

# the reset sweeps and the tap alone on the RTL top, with the same fault models and bench
$(GATE_DIR)/bist_rtl/Vbist_tb: $(GATE_TESTS)/bist_tb.sv $(CURDIR)/tb/tfs_tb_tap.sv $(GATE_RTL) $(GATE_CELLS) \
	  $(GATE_FAULT_MODELS) | eco-rtl
	$(GATE_VERILATOR) -DTOP --top-module bist_tb -Mdir $(@D) $(filter-out %.vh,$^) > $(GATE_DIR)/bist_rtl.build.log

bist-rtl: $(GATE_DIR)/bist_rtl/Vbist_tb
	$(GATE_RUN) bist_rtl_sweep $(GATE_DIR)/bist_rtl_sweep.log $(GATE_DIR)/bist_rtl/Vbist_tb $(GATE_RANDOM) \
	  $(GATE_SWEEP_ARGS)
	$(GATE_RUN) bist_rtl_done_sweep $(GATE_DIR)/bist_rtl_done_sweep.log $(GATE_DIR)/bist_rtl/Vbist_tb $(GATE_RANDOM) \
	  $(GATE_DONE_SWEEP_ARGS)
	$(GATE_RUN) tap_rtl $(GATE_DIR)/tap_rtl.log $(GATE_DIR)/bist_rtl/Vbist_tb $(GATE_RANDOM) +tap_only

# drift loop on the RTL top and on the top netlist, each with stand-ins for the lanes
$(GATE_DIR)/drift_rtl/Vdrift_tb: $(GATE_TESTS)/drift_tb.sv $(GATE_TESTS)/lane_standin.sv $(GATE_TOP_RTL) $(GATE_CELLS) \
	  | eco-rtl
	$(GATE_VERILATOR) --top-module drift_tb -Mdir $(@D) $^ > $(GATE_DIR)/drift_rtl.build.log

$(GATE_DIR)/drift_gate/Vdrift_tb: $(GATE_TESTS)/drift_tb.sv $(GATE_TESTS)/lane_standin.sv $(GATE_TOP) $(GATE_CELLS)
	$(GATE_VERILATOR) --top-module drift_tb -Mdir $(@D) $^ > $(GATE_DIR)/drift_gate.build.log

drift-loop: $(GATE_DIR)/drift_rtl/Vdrift_tb $(GATE_DIR)/drift_gate/Vdrift_tb
	$(GATE_RUN) drift_rtl $(GATE_DIR)/drift_rtl.log $(GATE_DIR)/drift_rtl/Vdrift_tb $(GATE_RANDOM) +level=rtl
	$(GATE_RUN) drift_gate $(GATE_DIR)/drift_gate.log $(GATE_DIR)/drift_gate/Vdrift_tb $(GATE_RANDOM) +level=gate
