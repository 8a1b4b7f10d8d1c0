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

function:
	signoff run signoff/tfs_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/top-function
	signoff run signoff/tfs_lane.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/lane-function

mutants:
	signoff run signoff/tfs_top.toml -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/top-mutants
	signoff run signoff/tfs_lane.toml -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/lane-mutants

coverage:
	signoff run signoff/tfs_top.toml -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/top-coverage
	signoff run signoff/tfs_lane.toml -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/lane-coverage

xprop:
	tests/xprop/run.sh build/xprop

# every level from the checkout to GDS, the sign-off runs and the project's own checks, in the
# order and at the thread counts of the runs that were signed off (lane route 6 and eco 6, top
# placement run 9, tree and route 12 and eco 2), since a run repeats exactly only at the same
# thread count and the top's repair round names cells and nets of route 12:
# - the lane to GDS on 8 threads, its views from the routed lane before its repair round into
#   LANE_ROUTE_VIEWS, then the repair round and the views that sign-off reads;
# - the top placed against the placed lane's views (build/toplane) on 6 threads, with the flow's
#   bound on scan_en and test_mode at the one period of placement run 9, its tree timed
#   by the routed lane's views on 2 threads, global and detailed routing on 8, and the final
#   stages and repair round with the repaired lane's views and layout.
LANE_ROUTE_VIEWS = $(CURDIR)/build/tfs_lane/views_route
signoff:
	$(MAKE) lane-place lane-cts lane-grt lane-route lane-final FLOW_THREADS=8
	$(MAKE) lane-views LANE_FINAL=$(CURDIR)/build/tfs_lane LANE_VIEWS=$(LANE_ROUTE_VIEWS) FLOW_THREADS=8
	$(MAKE) lane-eco FLOW_THREADS=8
	$(MAKE) lane-views LANE_FINAL=$(CURDIR)/build/tfs_lane/eco FLOW_THREADS=8
	$(MAKE) top-place TOP_THREADS=6 TOP_SCAN_BOUND_PERIODS=1
	$(MAKE) top-cts TOP_LANE_VIEWS=$(LANE_ROUTE_VIEWS) TOP_THREADS=2
	$(MAKE) top-grt top-route TOP_LANE_VIEWS=$(LANE_ROUTE_VIEWS) TOP_THREADS=8
	$(MAKE) top-final top-eco TOP_LANE_VIEWS=$(CURDIR)/build/tfs_lane/views TOP_THREADS=6
	signoff run signoff/tfs_lane.toml -j $(SIGNOFF_THREADS) --out build/signoff/tfs_lane
	signoff run signoff/tfs_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/tfs_top
	$(MAKE) flat-timing ir metrics scan-sim bist-sim tap-sim drift-loop
