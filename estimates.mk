ESTIMATES_DIR ?= $(CURDIR)/build/estimates
ESTIMATES_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ESTIMATES_LEF = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: macro-paths

# worst paths at the lane's macro pins
# The fakeram and fakeregfile views are typical at every corner, so these slacks and the macros'
# power are estimates. Each session loads the views, the repaired lane's netlist and sign-off's
# parasitics as sign-off's timing does, one mode and corner a session.
MACRO_NETLIST ?= $(CURDIR)/build/tfs_lane/eco/6_final.v
MACRO_SIGNOFF ?= $(CURDIR)/build/signoff/tfs_lane
MACRO_SPEF ?= $(MACRO_SIGNOFF)/parasitics/CORNER.spef
MACRO_POWER ?= $(MACRO_SIGNOFF)/power/instances.tsv
MACRO_REPORT ?= $(MACRO_SIGNOFF)/report.json
MACRO_RUNS ?= func:SS func:FF bist:SS bist:FF shift:SS shift:FF
MACRO_JOBS ?= 2
MACRO_DIR = $(ESTIMATES_DIR)/paths
MACRO_LEFS = $(ESTIMATES_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ESTIMATES_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ESTIMATES_LEF)/fakeram_256x128.lef $(ESTIMATES_LEF)/fakeregfile_128x64.lef

# views
# the same edit of the sequential views as sign-off's run-time copies, which drop the when
# condition of the clock gates' GCLK arcs
$(ESTIMATES_DIR)/liberty/%.lib: $(ESTIMATES_LIB)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

define macro_liberty
$(foreach vt,RVT LVT SLVT,$(addprefix $(ESTIMATES_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ESTIMATES_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ESTIMATES_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ESTIMATES_LIB)/fakeram_256x128.lib $(ESTIMATES_LIB)/fakeregfile_128x64.lib
endef

macro-paths: $(call macro_liberty,SS) $(call macro_liberty,FF)
	rm -rf $(MACRO_DIR)
	mkdir -p $(MACRO_DIR)
	for file in $(MACRO_NETLIST) $(subst CORNER,SS,$(MACRO_SPEF)) $(subst CORNER,FF,$(MACRO_SPEF)) $(MACRO_POWER) \
	  $(MACRO_REPORT); do \
	  test -s $$file || { echo "FAIL unread input $$file"; exit 1; }; \
	done
	for run in $(MACRO_RUNS); do echo $$run | tr : ' '; done \
	| MACRO_LIBERTY_SS="$(call macro_liberty,SS)" MACRO_LIBERTY_FF="$(call macro_liberty,FF)" \
	  MACRO_LEFS="$(MACRO_LEFS)" MACRO_NETLIST=$(MACRO_NETLIST) MACRO_SPEF=$(MACRO_SPEF) MACRO_DIR=$(MACRO_DIR) \
	  xargs -P $(MACRO_JOBS) -L 1 sh -c 'MACRO_MODE=$$0 MACRO_CORNER=$$1 openroad -no_splash -no_init -threads 1 -exit \
	    scripts/signoff/macro_paths.tcl > $$MACRO_DIR/$$0_$$1.log 2>&1; echo "EXIT $$?" >> $$MACRO_DIR/$$0_$$1.log'
	python3 scripts/signoff/macro_summary.py $(MACRO_DIR) --runs "$(MACRO_RUNS)" --power $(MACRO_POWER) \
	  --report $(MACRO_REPORT) --config signoff/tfs_lane.toml --out $(ESTIMATES_DIR)
