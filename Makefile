SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_THREADS ?= 6

.DEFAULT_GOAL := check

include flow.mk
include gate.mk
include model/model.mk
include checks.mk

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

# every level from the checkout to GDS, the sign-off runs and the project's own checks. The views
# come from the lane after its repair round, and the top's final stages merge that lane's layout.
signoff:
	$(MAKE) lane-place lane-cts lane-grt lane-route lane-final lane-eco
	$(MAKE) lane-views LANE_FINAL=$(CURDIR)/build/tfs_lane/eco
	$(MAKE) top-place top-cts top-grt top-route top-final top-eco TOP_LANE_VIEWS=$(CURDIR)/build/tfs_lane/views
	signoff run signoff/tfs_lane.toml -j $(SIGNOFF_THREADS) --out build/signoff/tfs_lane
	signoff run signoff/tfs_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/tfs_top
	$(MAKE) flat-timing ir metrics scan-sim bist-sim tap-sim drift-loop
