SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_THREADS ?= 6

.DEFAULT_GOAL := check

include flow.mk
include gate.mk
include model/model.mk
include checks.mk
include views.mk
include sizing.mk
include docs.mk
include estimates.mk
include eco.mk

.PHONY: check function mutants coverage xprop units signoff

# the continuous-integration set, in three groups side by side, each with its own log
check:
	mkdir -p build/check
	status=0; \
	( $(MAKE) model-check xprop coverage ) > build/check/simulation.log 2>&1 & simulation=$$!; \
	( $(MAKE) function mutants ) > build/check/function.log 2>&1 & function=$$!; \
	( $(MAKE) lane-place check-floorplan top-synth early ) > build/check/flow.log 2>&1 & flow=$$!; \
	passed=0; failed=0; \
	for group in simulation function flow; do \
	  if wait $${!group}; then passed=$$((passed + 1)); echo "group $$group passed"; \
	  else failed=$$((failed + 1)); echo "group $$group failed"; tail -n 40 build/check/$$group.log; fi; \
	done; \
	grep -h "^SIGNOFF\|^XPROP\|^PASS \|^FAIL \|^OPEN " build/check/*.log || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

function: eco-rtl
	signoff run signoff/tfs_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/top-function
	signoff run signoff/tfs_top_eco.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/top-eco-function
	signoff run signoff/tfs_lane.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/lane-function

mutants:
	signoff run signoff/tfs_top.toml -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/top-mutants
	signoff run signoff/tfs_lane.toml -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/lane-mutants

coverage:
	signoff run signoff/tfs_top.toml -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/top-coverage
	signoff run signoff/tfs_lane.toml -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/lane-coverage

xprop:
	tests/xprop/run.sh build/xprop

# every level from the checkout to GDS, the hand-off views, both levels' release runs of sign-off
# and the project's own checks, in the order and at the thread counts of the signed-off runs (lane
# route 6 and eco 6, top placement run 9, tree and route 12 and eco 2), since a run repeats
# exactly only at the same thread count:
# - the lane to GDS on 8 threads, its views from the routed lane before its repair round into
#   LANE_ROUTE_VIEWS, then the repair round, on the routed lane's own extraction, and the views
#   that the top and sign-off read;
# - the top placed against the placed lane's views (build/toplane) on 6 threads, keyed on the
#   lane's inputs rather than its whole stage, so that it may start once the lane is placed; its tree timed
#   by the routed lane's views on 2 threads, global and detailed routing on 12, and the final
#   stages and repair round with the repaired lane's views and layout;
# - the TAP's MBIST_STAT ECO on the repaired top on 8 threads (eco.mk), which the views, the top's
#   sign-off (signoff/tfs_top_eco.toml) and the project's checks then judge.
# Each stage is kept when the content of its inputs and the stamps of the stages before it are
# those of its last successful run (scripts/stage.sh), so an interrupted run resumes where it
# stopped, in a new checkout too.
LANE_ROUTE_VIEWS = $(CURDIR)/build/tfs_lane/views_route
STAGE = scripts/stage.sh
# the lane's key holds the sources of its own hierarchy only; the top's files are parsed by its
# synthesis but enter no cell of it, and the top's stages key on every source
LANE_RTL = $(wildcard rtl/tfs_lane.sv rtl/lane_*.sv rtl/clock_gate.sv rtl/sram_*.sv)
LANE_INPUTS = -i flow.mk $(addprefix -i ,$(LANE_RTL)) -i constraints/tfs_lane_common.sdc -i constraints/tfs_lane_flow.sdc \
	-i constraints/tfs_lane_func.sdc -i constraints/tfs_lane_shift.sdc -i constraints/tfs_lane_bist.sdc \
	$(addprefix -i flow/lib/,check_sdc.tcl checks.tcl floorplan.tcl placed_check.tcl scan.tcl \
	  supply_check.tcl timing.tcl) \
	$(addprefix -i flow/tfs_lane/,config.mk floorplan.tcl pdn.tcl scan.tcl clock_wires.tcl clock.tcl \
	  pin_room.tcl)
LANE_VIEW_INPUTS = -i flow/tfs_lane/views.tcl -i flow/tfs_lane/views.sdc
TOP_INPUTS = -i rtl -i constraints/tfs_top_common.sdc -i constraints/tfs_top_flow.sdc -i bumps/tfs_top_bumps.csv \
	$(addprefix -i flow/tfs_top/,config.mk floorplan.tcl fences.tcl pdn.tcl scan.tcl repair.tcl \
	  report.tcl lane_views.tcl lane_views.sdc clock_wires.tcl clock.tcl)
TOP_ECO_INPUTS = $(addprefix -i flow/tfs_top/,eco.tcl port_clocks.tcl route_alone.tcl route_alone_session.tcl \
	route_check_session.tcl def_wiring.py)
TOP_TAP_INPUTS = -i eco.mk -i eco -i flow/tfs_top/tap_eco.tcl
RELEASE_JOBS ?= 12
# the lane's run goes beside the top's routing on 8 threads
LANE_RELEASE_JOBS ?= 6
SIGNOFF_INPUTS = -i signoff -i rtl -i eco -i tb -i tests -i constraints -i model -i designs -i design.json
signoff:
	$(STAGE) lane $(LANE_INPUTS) -c build/tfs_lane -- \
	  $(MAKE) lane-place lane-cts lane-grt lane-route lane-final FLOW_THREADS=8
	$(STAGE) lane-route-views $(LANE_INPUTS) $(LANE_VIEW_INPUTS) -u lane -- \
	  $(MAKE) lane-views LANE_FINAL=$(CURDIR)/build/tfs_lane LANE_VIEWS=$(LANE_ROUTE_VIEWS) FLOW_THREADS=8
	$(STAGE) lane-eco $(LANE_INPUTS) -i flow/tfs_lane/eco.tcl -u lane -- \
	  $(MAKE) lane-eco LANE_PARASITICS=$(CURDIR)/build/tfs_lane FLOW_THREADS=8
	$(STAGE) lane-views $(LANE_INPUTS) $(LANE_VIEW_INPUTS) -u lane-eco -- \
	  $(MAKE) lane-views LANE_FINAL=$(CURDIR)/build/tfs_lane/eco FLOW_THREADS=8
	$(STAGE) top-place $(LANE_INPUTS) $(TOP_INPUTS) -c build/tfs_top -c build/toplane -- \
	  $(MAKE) top-place TOP_THREADS=6
	$(STAGE) top-cts $(LANE_INPUTS) $(TOP_INPUTS) -u top-place -u lane-route-views -- \
	  $(MAKE) top-cts TOP_LANE_VIEWS=$(LANE_ROUTE_VIEWS) TOP_THREADS=2
	$(STAGE) top-route $(LANE_INPUTS) $(TOP_INPUTS) -u top-cts -- \
	  $(MAKE) top-grt top-route TOP_LANE_VIEWS=$(LANE_ROUTE_VIEWS) TOP_THREADS=12
	$(STAGE) top-eco $(LANE_INPUTS) $(TOP_INPUTS) $(TOP_ECO_INPUTS) -u top-route -u lane-views -- \
	  $(MAKE) top-final top-eco TOP_LANE_VIEWS=$(CURDIR)/build/tfs_lane/views TOP_THREADS=6
	$(STAGE) top-tap-eco $(LANE_INPUTS) $(TOP_INPUTS) $(TOP_ECO_INPUTS) $(TOP_TAP_INPUTS) -u top-eco -- \
	  $(MAKE) top-tap-eco TOP_THREADS=8
	$(STAGE) views -i views.mk -i flow -i constraints -u lane-views -u top-tap-eco -- \
	  $(MAKE) views
	$(MAKE) eco-rtl
	$(STAGE) signoff-lane $(SIGNOFF_INPUTS) -u lane-views -- \
	  signoff run signoff/tfs_lane.toml -j $(LANE_RELEASE_JOBS) --release --out build/signoff/tfs_lane
	$(STAGE) signoff-top $(SIGNOFF_INPUTS) -u top-tap-eco -u signoff-lane -- \
	  signoff run signoff/tfs_top_eco.toml -j $(RELEASE_JOBS) --release --out build/signoff/tfs_top_eco
	$(STAGE) checks -i checks.mk -i gate.mk -i eco.mk -i eco -i scripts -i tests -i tb -i bumps -u signoff-top -- \
	  $(MAKE) flat-timing ir-activity ir metrics scan-sim bist-sim tap-sim bist-rtl drift-loop
