FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# the platform sets DONT_USE_CELLS with '=', so the list is given on make's command line
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_DIR=$(CURDIR) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

LANE_DIR ?= $(CURDIR)/build/tfs_lane
TOP_DIR ?= $(CURDIR)/build/tfs_top

LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tfs_lane/config.mk WORK_HOME=$(LANE_DIR) \
	RESULTS_DIR=$(LANE_DIR) LOG_DIR=$(LANE_DIR)/logs REPORTS_DIR=$(LANE_DIR)/reports \
	OBJECTS_DIR=$(LANE_DIR)/objects
LANE_ECO_DIR = $(LANE_DIR)/eco
LANE_ECO_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tfs_lane/config.mk WORK_HOME=$(LANE_ECO_DIR) \
	RESULTS_DIR=$(LANE_ECO_DIR) LOG_DIR=$(LANE_ECO_DIR)/logs REPORTS_DIR=$(LANE_ECO_DIR)/reports \
	OBJECTS_DIR=$(LANE_DIR)/objects
LANE_PARASITICS ?= $(CURDIR)/build/signoff/tfs_lane/parasitics
LANE_FINAL ?= $(LANE_DIR)
LANE_VIEWS ?= $(LANE_DIR)/views
TOP_THREADS ?= 6
TOPLANE_DIR ?= $(CURDIR)/build/toplane
TOP_LANE_DB ?= $(LANE_DIR)/3_place.odb
TOP_LANE_VIEWS ?= $(TOPLANE_DIR)
TOP_FLOW = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/tfs_top/config.mk \
	WORK_HOME=$(TOP_DIR) RESULTS_DIR=$(TOP_DIR) LOG_DIR=$(TOP_DIR)/logs REPORTS_DIR=$(TOP_DIR)/reports \
	OBJECTS_DIR=$(TOP_DIR)/objects TOP_LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS))
TOP_ECO_DIR = $(TOP_DIR)/eco
TOP_ECO_FLOW = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/tfs_top/config.mk \
	WORK_HOME=$(TOP_ECO_DIR) RESULTS_DIR=$(TOP_ECO_DIR) LOG_DIR=$(TOP_ECO_DIR)/logs \
	REPORTS_DIR=$(TOP_ECO_DIR)/reports OBJECTS_DIR=$(TOP_DIR)/objects \
	TOP_LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS))
TOPLANE_FLOW = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/tfs_lane/config.mk \
	WORK_HOME=$(TOPLANE_DIR) RESULTS_DIR=$(TOPLANE_DIR) LOG_DIR=$(TOPLANE_DIR)/logs \
	REPORTS_DIR=$(TOPLANE_DIR)/reports OBJECTS_DIR=$(TOPLANE_DIR)/objects

SIGNOFF_MODES = func shift bist

# constraints are read strictly on a database of the lane, and the flow's own SDC must leave no
# endpoint untimed, the sign-off modes none that all of them leave untimed
define lane_sdc_flow
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(1)_flow \
	  CHECK_DB=$(LANE_DIR)/$(1).odb CHECK_SDC=constraints/tfs_lane_flow.sdc CHECK_ALONE=1 \
	  CHECK_OUT=$(LANE_DIR)/reports/untimed_$(1)_flow.txt
endef

define lane_sdc_modes
	for mode in $(SIGNOFF_MODES); do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(1)_$$mode \
	    CHECK_DB=$(LANE_DIR)/$(1).odb CHECK_SDC=constraints/tfs_lane_$$mode.sdc CHECK_ALONE=0 \
	    CHECK_OUT=$(LANE_DIR)/reports/untimed_$(1)_$$mode.txt || exit 1; \
	done
	cat $(foreach mode,$(SIGNOFF_MODES),$(LANE_DIR)/reports/untimed_$(1)_$(mode).txt) | sort | uniq -c \
	  | awk '$$1 == $(words $(SIGNOFF_MODES)) {print "untimed in every mode:", $$2; bad = 1} END {exit bad}'
endef

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-eco \
	lane-views top-synth top-lane-views top-place top-cts top-grt top-route top-final top-eco top-pictures \
	check-floorplan lane-pictures early lane-move-probe

lane-synth:
	$(LANE_FLOW) synth
	grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(LANE_DIR)/reports/synth_stat.txt

lane-floorplan: lane-synth
	$(LANE_FLOW) floorplan
	$(call lane_sdc_flow,2_floorplan)

lane-place: lane-floorplan
	$(LANE_FLOW) place
	$(call lane_sdc_flow,3_place)
	$(call lane_sdc_modes,3_place)

# the stages after placement start from the database that the stage before left, without make's
# dependency checks, so that a change to one stage's hooks reruns that stage and no earlier one
lane-cts:
	$(LANE_FLOW) do-cts

lane-grt:
	$(LANE_FLOW) do-5_1_grt

lane-route:
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-final:
	$(LANE_FLOW) do-finish do-gds

# a repair round on the routed lane against sign-off's parasitics, finished and streamed apart
lane-eco:
	mkdir -p $(LANE_ECO_DIR)
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_lane/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_PARASITICS=$(LANE_PARASITICS) ECO_RESULTS=$(LANE_ECO_DIR)
	$(LANE_ECO_FLOW) do-6_report do-gds

# views for the top, from the repaired lane, with one corner's Liberty loaded in each session, and a
# typical one for the top's power
lane-views:
	mkdir -p $(LANE_VIEWS)
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_lane/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEW_CORNER=slow VIEW_FIRST=1 VIEW_DB=$(LANE_FINAL)/6_final.odb VIEW_DIR=$(LANE_VIEWS)
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_lane/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEW_CORNER=fast VIEW_FIRST=0 VIEW_DB=$(LANE_FINAL)/6_final.odb VIEW_DIR=$(LANE_VIEWS)
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_lane/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEW_CORNER=typical VIEW_FIRST=0 VIEW_DB=$(LANE_FINAL)/6_final.odb VIEW_DIR=$(LANE_VIEWS)

top-synth:
	$(TOP_FLOW) $(TOP_DIR)/1_2_yosys.v
	grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(TOP_DIR)/reports/synth_stat.txt

# the placed lane's views for the top, from a copy of its database, one corner a session
$(TOPLANE_DIR)/tfs_lane_slow.lib: $(TOP_LANE_DB) flow/tfs_top/lane_views.tcl flow/tfs_top/lane_views.sdc
	mkdir -p $(TOPLANE_DIR)
	cp $(TOP_LANE_DB) $(TOPLANE_DIR)/tfs_lane.odb
	$(TOPLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_top/lane_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEW_CORNER=fast VIEW_FIRST=1 VIEW_DB=$(TOPLANE_DIR)/tfs_lane.odb VIEW_DIR=$(TOPLANE_DIR)
	$(TOPLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_top/lane_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEW_CORNER=slow VIEW_FIRST=0 VIEW_DB=$(TOPLANE_DIR)/tfs_lane.odb VIEW_DIR=$(TOPLANE_DIR)

top-lane-views: $(TOPLANE_DIR)/tfs_lane_slow.lib

# the stages from the netlist's database on run again each time, since the sourced constraints
# and the stages' scripts are no dependencies
top-place: top-synth $(TOP_LANE_VIEWS)/tfs_lane_slow.lib
	$(TOP_FLOW) do-1_synth do-floorplan do-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_top/report.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_DB=$(TOP_DIR)/3_place.odb REPORT_SDC=$(TOP_DIR)/3_place.sdc

# as for the lane, each stage after placement starts from the database that the stage before left
top-cts:
	$(TOP_FLOW) do-cts

top-grt:
	$(TOP_FLOW) do-5_1_grt

top-route:
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(TOP_FLOW) do-finish do-gds

# a metal-only round on the routed top (the supply grid's V6 arrays), finished and streamed apart
top-eco:
	mkdir -p $(TOP_ECO_DIR)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_top/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_RESULTS=$(TOP_ECO_DIR)
	$(TOP_ECO_FLOW) do-6_report do-gds

# the placed top's picture, or a later stage's with TOP_PICTURE_DB and TOP_PICTURE, its wires too
# with TOP_PICTURE_WIRES = 1
TOP_PICTURE_DB ?= $(TOP_DIR)/3_place.odb
TOP_PICTURE ?= runs/tfs_top_place_layout.png
TOP_PICTURE_WIRES ?= 0
top-pictures:
	rm -rf $(TOP_DIR)/pictures
	mkdir -p $(TOP_DIR)/pictures
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_top/pictures.tcl RUN_LOG_NAME_STEM=pictures \
	  PICTURE_DB=$(TOP_PICTURE_DB) PICTURE_DIR=$(TOP_DIR)/pictures PICTURE_WIRES=$(TOP_PICTURE_WIRES)
	$(PYTHON_EXE) flow/tfs_top/pictures.py $(TOP_DIR)/pictures $(TOP_PICTURE)

check-floorplan:
	CHECK_DB=$(LANE_DIR)/3_place.odb openroad -no_splash -threads $(FLOW_THREADS) -exit \
	  scripts/check_floorplan.tcl

# layout and global-routing congestion of the placed lane, or of a later stage's database
LANE_PICTURE_DB ?= $(LANE_DIR)/3_place.odb
lane-pictures:
	mkdir -p $(LANE_DIR)/pictures
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(LANE_DIR)/pictures $(LANE_FLOW) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/pictures.tcl RUN_LOG_NAME_STEM=pictures \
	  PICTURE_DB=$(LANE_PICTURE_DB) PICTURE_DIR=$(LANE_DIR)/pictures
	$(PYTHON_EXE) flow/lib/pictures.py $(LANE_DIR)/pictures tfs_lane

early:
	signoff run signoff/tfs_lane.toml --early $(LANE_DIR)/3_place.odb
	signoff run signoff/tfs_top.toml --early $(TOP_DIR)/1_2_yosys.v

# the probe of the lane's first repair round, which moved the egress gate's enable logic beside the
# gate (the record *Repair rounds on the routed lane and top*): placement and a DEF, with
# PROBE_ROUTE=1 the router's markers, and with PROBE_MOVES=0 the same steps without the moves
PROBE_DIR ?= $(CURDIR)/build/tfs_lane/move_probe
PROBE_ROUTE ?= 0
PROBE_MOVES ?= 1
PROBE_ITERATIONS ?= 3
lane-move-probe:
	mkdir -p $(PROBE_DIR)
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_lane/move_probe.tcl RUN_LOG_NAME_STEM=move_probe_$(PROBE_MOVES) \
	  PROBE_DB=$(LANE_DIR)/6_final.odb PROBE_DIR=$(PROBE_DIR) PROBE_ROUTE=$(PROBE_ROUTE) PROBE_MOVES=$(PROBE_MOVES) \
	  PROBE_ITERATIONS=$(PROBE_ITERATIONS)
	if [ "$(PROBE_ROUTE)" = 1 ]; then \
	  python3 flow/tfs_lane/move_probe_markers.py $(PROBE_DIR)/route_drc.rpt $(PROBE_DIR)/moved_cells.txt \
	    > $(PROBE_DIR)/markers.txt && cat $(PROBE_DIR)/markers.txt; fi
