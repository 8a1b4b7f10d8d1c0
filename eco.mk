# The TAP's MBIST_STAT repair is an ECO on the repaired top (make top-eco), whose RTL and scripts
# stay as they are, so that make rebuilds that database. The patches in eco/ apply to a copy of
# the RTL, which is synthesised as the ECO's reference netlist, and flow/tfs_top/tap_eco.tcl makes
# the same change on the routed database.
ECO_DIR = $(CURDIR)/build/eco
ECO_RTL = $(ECO_DIR)/rtl
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
TOP_TAP_DIR = $(TOP_DIR)/tap
TOP_TAP_START ?= $(TOP_ECO_DIR)/6_final.odb
TOP_TAP_FLOW = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/tfs_top/config.mk \
	WORK_HOME=$(TOP_TAP_DIR) RESULTS_DIR=$(TOP_TAP_DIR) LOG_DIR=$(TOP_TAP_DIR)/logs \
	REPORTS_DIR=$(TOP_TAP_DIR)/reports OBJECTS_DIR=$(TOP_DIR)/objects

.PHONY: eco-rtl eco-synth top-tap-eco

# the patched copy; a file whose content is unchanged keeps its date, so that the gate-level
# models built from the copy are not rebuilt
eco-rtl:
	rm -rf $(ECO_DIR)/patching
	mkdir -p $(ECO_DIR)/patching $(ECO_RTL)
	cp -r rtl $(ECO_DIR)/patching/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_DIR)/patching < $$patch || exit 1; done
	for file in $(ECO_DIR)/patching/rtl/*.sv; do \
	  cmp -s $$file $(ECO_RTL)/$$(basename $$file) || cp $$file $(ECO_RTL)/; \
	done
	for file in $(ECO_RTL)/*.sv; do test -f $(ECO_DIR)/patching/rtl/$$(basename $$file) || rm $$file; done
	rm -rf $(ECO_DIR)/patching

# synthesis as for the frozen top, against the placed lane's views
eco-synth: eco-rtl
	$(TOP_TAP_FLOW) TOP_LANE_VIEWS=$(TOPLANE_DIR) VERILOG_FILES="$(sort $(wildcard $(ECO_RTL)/*.sv))" $(TOP_TAP_DIR)/1_2_yosys.v
	grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(TOP_TAP_DIR)/reports/synth_stat.txt

# the change on the routed database, then the flow's final report and layout, with the repaired
# lane's views as in the top's repair round
TOP_TAP_LANE_VIEWS ?= $(CURDIR)/build/tfs_lane/views
top-tap-eco: eco-synth
	$(TOP_TAP_FLOW) TOP_LANE_VIEWS=$(TOP_TAP_LANE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/tfs_top/tap_eco.tcl \
	  RUN_LOG_NAME_STEM=tap_eco ECO_START=$(TOP_TAP_START) ECO_SYNTH=$(TOP_TAP_DIR)/1_2_yosys.v
	$(TOP_TAP_FLOW) TOP_LANE_VIEWS=$(TOP_TAP_LANE_VIEWS) do-6_report do-gds
