VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_WORK ?= $(CURDIR)/build/views-work
VIEWS_THREADS ?= 2
VIEWS_JOBS ?= 2
VIEWS_CORNERS = slow fast typical

# the levels' final databases and layouts, and the lane's views that the top's flow reads
VIEWS_LANE_DB ?= $(CURDIR)/build/tfs_lane/eco/6_final.odb
VIEWS_LANE_GDS ?= $(CURDIR)/build/tfs_lane/eco/6_final.gds
VIEWS_LANE_FROM ?= $(CURDIR)/build/tfs_lane/views
VIEWS_TOP_DB ?= $(CURDIR)/build/tfs_top/tap/6_final.odb
VIEWS_TOP_GDS ?= $(CURDIR)/build/tfs_top/tap/6_final.gds

VIEWS_LANE = $(VIEWS_DIR)/tfs_lane
VIEWS_TOP = $(VIEWS_DIR)/tfs_top
VIEWS_TOP_WORK = $(VIEWS_WORK)/tfs_top

.PHONY: views views-check

# liberty of each level and corner for the timing sessions, the lanes by their own views
VIEWS_PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_LIBERTY = $(VIEWS_WORK)/liberty
views_cells = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_PLATFORM_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
VIEWS_SEQUENTIAL = $(foreach corner,SS FF TT,$(foreach vt,LVT RVT SLVT,$(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# OpenSTA passes no clock through an ICG whose enable is held at 1, which left 17,258 of the
# lane's endpoints unclocked in shift, so the GCLK arcs lose their when condition in a copy
$(VIEWS_LIBERTY)/%.lib: $(VIEWS_PLATFORM_LIB)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
VIEWS_MACRO_LIBS = $(VIEWS_PLATFORM_LIB)/fakeram_256x128.lib $(VIEWS_PLATFORM_LIB)/fakeregfile_128x64.lib
VIEWS_ENV = \
  VIEWS_LIBERTY_tfs_lane_slow="$(call views_cells,SS) $(VIEWS_MACRO_LIBS)" \
  VIEWS_LIBERTY_tfs_lane_fast="$(call views_cells,FF) $(VIEWS_MACRO_LIBS)" \
  VIEWS_LIBERTY_tfs_lane_typical="$(call views_cells,TT) $(VIEWS_MACRO_LIBS)" \
  VIEWS_LIBERTY_tfs_top_slow="$(call views_cells,SS) $(VIEWS_LANE)/tfs_lane_slow.lib" \
  VIEWS_LIBERTY_tfs_top_fast="$(call views_cells,FF) $(VIEWS_LANE)/tfs_lane_fast.lib" \
  VIEWS_LIBERTY_tfs_top_typical="$(call views_cells,TT) $(VIEWS_LANE)/tfs_lane_typical.lib" \
  VIEWS_ROOT=$(VIEWS_DIR)

# lane
# the lane's views are those that the top was built and signed off with, so they are copied, and
# their netlist must be the final database's own, or they belong to another round
VIEWS_LANE_FILES = $(addprefix $(VIEWS_LANE)/,tfs_lane.gds tfs_lane.lef tfs_lane.v \
  $(foreach corner,$(VIEWS_CORNERS),tfs_lane_$(corner).lib tfs_lane_$(corner).spef))

$(VIEWS_LANE_FILES) &: $(VIEWS_LANE_DB) $(VIEWS_LANE_GDS) $(wildcard $(VIEWS_LANE_FROM)/*)
	cmp $(VIEWS_LANE_FROM)/tfs_lane.v $(dir $(VIEWS_LANE_DB))6_final.v
	mkdir -p $(VIEWS_LANE)
	cp $(VIEWS_LANE_GDS) $(VIEWS_LANE)/tfs_lane.gds
	cp $(VIEWS_LANE_FROM)/tfs_lane.lef $(VIEWS_LANE_FROM)/tfs_lane.v $(VIEWS_LANE)/
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_LANE_FROM)/tfs_lane_$$corner.lib $(VIEWS_LANE)/ && \
	  cp $(VIEWS_LANE_FROM)/tfs_lane.spef $(VIEWS_LANE)/tfs_lane_$$corner.spef || exit 1; \
	done

# top
# one corner a session, as for the lane, with the lanes' views of the same corner
VIEWS_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_DIR=$(CURDIR) \
	NUM_CORES=$(VIEWS_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/tfs_top/config.mk WORK_HOME=$(VIEWS_TOP_WORK) \
	RESULTS_DIR=$(VIEWS_TOP_WORK) LOG_DIR=$(VIEWS_TOP_WORK)/logs REPORTS_DIR=$(VIEWS_TOP_WORK)/reports \
	OBJECTS_DIR=$(VIEWS_TOP_WORK)/objects TOP_LANE_VIEWS=$(VIEWS_LANE)
VIEWS_TOP_WRITTEN = $(addprefix $(VIEWS_TOP_WORK)/,tfs_top.lef tfs_top.v tfs_top.spef \
  $(foreach corner,$(VIEWS_CORNERS),tfs_top_$(corner).lib))

$(VIEWS_TOP_WRITTEN) &: $(VIEWS_TOP_DB) $(VIEWS_LANE_FILES) flow/tfs_top/views.tcl flow/tfs_top/views.sdc
	rm -f $(VIEWS_TOP_WRITTEN)
	mkdir -p $(VIEWS_TOP_WORK)
	first=1; for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tfs_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_FIRST=$$first VIEW_DB=$(VIEWS_TOP_DB) VIEW_DIR=$(VIEWS_TOP_WORK) > /dev/null \
	    || { tail -n 20 $(VIEWS_TOP_WORK)/logs/views_$$corner.log; exit 1; }; \
	  first=0; \
	done
	for file in $(VIEWS_TOP_WRITTEN); do test -s $$file || { echo "FAIL missing view $$file"; exit 1; }; done

VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP)/,tfs_top.gds tfs_top.lef tfs_top.v \
  $(foreach corner,$(VIEWS_CORNERS),tfs_top_$(corner).lib tfs_top_$(corner).spef))

$(VIEWS_TOP_FILES) &: $(VIEWS_TOP_WRITTEN) $(VIEWS_TOP_GDS)
	mkdir -p $(VIEWS_TOP)
	cp $(VIEWS_TOP_GDS) $(VIEWS_TOP)/tfs_top.gds
	cp $(VIEWS_TOP_WORK)/tfs_top.lef $(VIEWS_TOP_WORK)/tfs_top.v $(VIEWS_TOP)/
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_TOP_WORK)/tfs_top_$$corner.lib $(VIEWS_TOP)/ && \
	  cp $(VIEWS_TOP_WORK)/tfs_top.spef $(VIEWS_TOP)/tfs_top_$$corner.spef || exit 1; \
	done

# hand-off constraints
# the project's constraints of each mode, evaluated on the level's views at every corner at once,
# written out with the helper's reference registers and every value as a plain number
VIEWS_LEVELS = tfs_lane tfs_top
VIEWS_SDC = $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(SIGNOFF_MODES),$(VIEWS_DIR)/$(level)/$(level)_$(mode).sdc))
VIEWS_SDC_SCRIPTS = flow/lib/handoff_sdc.tcl flow/lib/views_load.tcl

$(VIEWS_SDC) &: $(VIEWS_LANE_FILES) $(VIEWS_TOP_FILES) $(VIEWS_SEQUENTIAL) $(VIEWS_SDC_SCRIPTS) \
  $(wildcard constraints/*.sdc)
	mkdir -p $(VIEWS_WORK)/sdc
	rm -f $(VIEWS_SDC)
	for level in $(VIEWS_LEVELS); do for mode in $(SIGNOFF_MODES); do echo $$level $$mode; done; done \
	| $(VIEWS_ENV) VIEWS_WORK=$(VIEWS_WORK) xargs -P $(VIEWS_JOBS) -L 1 sh -c \
	  'VIEWS_DESIGN=$$0 VIEWS_DIR=$$VIEWS_ROOT/$$0 VIEWS_MODE=$$1 VIEWS_SDC=$$VIEWS_ROOT/$$0/$${0}_$$1.sdc \
	   sta -no_init -no_splash -threads 1 -exit flow/lib/handoff_sdc.tcl > $$VIEWS_WORK/sdc/$$0_$$1.log 2>&1 \
	   || { echo "FAIL hand-off constraints of $$0 $$1"; tail -n 5 $$VIEWS_WORK/sdc/$$0_$$1.log; exit 1; }'

# check
# each mode is timed at every corner in a plain session, once with the project's constraints and
# once with the hand-off file alone, and the two must agree; VIEWS_HANDOFF points it at other files
VIEWS_HANDOFF ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR ?= $(VIEWS_WORK)/check
VIEWS_CHECK_LEVELS ?= $(VIEWS_LEVELS)
VIEWS_CHECK_MODES ?= $(SIGNOFF_MODES)
VIEWS_TOLERANCE_PS ?= 0.01
VIEWS_SIGNOFF_REPORTS ?= tfs_lane=$(CURDIR)/build/signoff/tfs_lane/report.json \
  tfs_top=$(CURDIR)/build/signoff/tfs_top_eco/report.json

views-check: $(VIEWS_SEQUENTIAL)
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	for level in $(VIEWS_CHECK_LEVELS); do for mode in $(VIEWS_CHECK_MODES); do \
	  echo $$level $$mode project constraints/$${level}_$$mode.sdc; \
	  echo $$level $$mode handoff $(VIEWS_HANDOFF)/$$level/$${level}_$$mode.sdc; \
	done; done \
	| $(VIEWS_ENV) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) xargs -P $(VIEWS_JOBS) -L 1 sh -c \
	  'VIEWS_DESIGN=$$0 VIEWS_DIR=$$VIEWS_ROOT/$$0 VIEWS_CONSTRAINTS=$$3 VIEWS_PLAIN=$$([ $$2 = handoff ] && echo 1 || echo 0) \
	   sta -no_init -no_splash -threads 1 -exit flow/lib/handoff_timing.tcl > $$VIEWS_CHECK_DIR/$$0_$$1_$$2.log 2>&1; \
	   echo "EXIT $$?" >> $$VIEWS_CHECK_DIR/$$0_$$1_$$2.log'
	python3 flow/lib/handoff_compare.py $(VIEWS_CHECK_DIR) --levels "$(VIEWS_CHECK_LEVELS)" \
	  --modes "$(VIEWS_CHECK_MODES)" --tolerance $(VIEWS_TOLERANCE_PS) $(addprefix --signoff ,$(VIEWS_SIGNOFF_REPORTS))

views: $(VIEWS_LANE_FILES) $(VIEWS_TOP_FILES) $(VIEWS_SDC)
	for file in $^; do test -s $$file || { echo "FAIL empty view $$file"; exit 1; }; done
	$(MAKE) --no-print-directory views-check
