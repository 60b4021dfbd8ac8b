.DEFAULT_GOAL := help

include flow/timeouts.mk
include flow/flow.mk
include scripts/scripts.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/tables.mk

SIGNOFF_CORES := 4
PYTHON_EXE ?= /opt/eda/bin/python3

help:
	@echo "make test            reference model, then testbench, coverage and mutants at both levels"
	@echo "make chain-synth | chain-floorplan | chain-place | chain-groute | chain-check | chain-abstract"
	@echo "make top-synth | top-floorplan | top-place | top-groute | top-check"
	@echo "make ci-flow         partition through placement"
	@echo "make early           early sign-off of the placed partition and the synthesized top"
	@echo "make check-floorplan-bad   the floorplan check on its deliberately wrong settings (must fail)"
	@echo "make signoff         both levels to GDS, sign-off at each level and the project's scripts"
	@echo "make reset-x | reset-x-bad    four-state reset simulation of the RTL, and its bad case"
	@echo "make scan-shift | scan-shift-place | scan-shift-bad   scan shift through every chain"
	@echo "make handoff         merged top GDS, views of both levels and manifest in build/handoff (HANDOFF_RUN=name)"
	@echo "make stage-times     each flow stage's wall time against its time-out (stage-times-bad must fail)"
	@echo "make handoff-bad     the hand-off check on an empty Liberty and a GDS short of one SRAM (must fail)"

# Reference model and function sign-off
test: model-test function

model-test:
	python3 model/test_model.py

vectors:
	python3 model/gen_vectors.py

function:
	signoff run signoff/dpam_chain.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/chain-function
	signoff run signoff/dpam_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/top-function

# Constraints and taps before routing
early: chain-place chain-abstract top-synth
	signoff run signoff/dpam_chain.toml --early build/dpam_chain/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/chain-early
	signoff run signoff/dpam_top.toml --early build/dpam_top/1_synth.v -D chain_views=build/dpam_chain/abstract -j $(SIGNOFF_CORES) --out build/signoff/top-early

# The floorplan check must fail on the settings in tests/cases
check-floorplan-bad: build/dpam_chain/3_place.odb
	@if CHECK_DESIGN=dpam_chain CHECK_DB=build/dpam_chain/3_place.odb \
	  CHECK_SETTINGS=tests/cases/check_floorplan_wrong_orientation.tcl timeout $(UTILITY_TIMEOUT) \
	  $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > build/dpam_chain/reports/check_floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan passed on wrong settings"; exit 1; \
	elif grep -q "VIOLATION: .* is MY, not R0\|VIOLATION: pin pa_" build/dpam_chain/reports/check_floorplan_bad.txt; then \
	  echo "check_floorplan failed on wrong settings, as it must"; \
	else \
	  tail -n 20 build/dpam_chain/reports/check_floorplan_bad.txt; exit 1; \
	fi

.PHONY: help test model-test vectors function early check-floorplan-bad

# Full sign-off from a clean checkout: both levels to GDS, the command at each
# level, then the project's own scripts. Failures are collected, not stopped on.
# One make process holds the whole graph, so the top's synthesis and placement
# run beside the partition's tree and routing, the partition's sign-off beside
# the top's tree and routing, and the project's scripts beside the top's
# sign-off. Each OpenROAD stage keeps its pinned thread count.
SIGNOFF_PARTS := dpam_chain dpam_top scan-shift reset-x sram-derate power-checks ir-total

signoff:
	@rm -f build/signoff/summary.txt
	@mkdir -p build/signoff
	-$(MAKE) -k -j3 signoff-run-chain signoff-run-top signoff-run-scripts
	@touch build/signoff/summary.txt
	-@if grep -q "^dpam_chain exit" build/signoff/summary.txt && grep -q "^dpam_top exit" build/signoff/summary.txt; then \
	  $(MAKE) --no-print-directory ir-total; echo "ir-total exit $$?" >> build/signoff/summary.txt; fi
	-@python3 scripts/stage_times.py build/dpam_chain/logs build/dpam_top/logs > build/signoff/stage_times.txt; \
	  cat build/signoff/stage_times.txt
	@cat build/signoff/summary.txt
	@status=0; for part in $(SIGNOFF_PARTS); do \
	  if ! grep -q "^$$part exit " build/signoff/summary.txt; then \
	    echo "$$part not run: a stage before it failed"; status=1; \
	  elif ! grep -q "^$$part exit 0$$" build/signoff/summary.txt; then status=1; fi; \
	done; exit $$status

signoff-run-chain: chain-final chain-views
	-signoff run signoff/dpam_chain.toml -j $(SIGNOFF_CORES) --out build/signoff/dpam_chain; \
	  echo "dpam_chain exit $$?" >> build/signoff/summary.txt

signoff-run-top: top-final top-views
	-signoff run signoff/dpam_top.toml -j $(SIGNOFF_CORES) --out build/signoff/dpam_top; \
	  echo "dpam_top exit $$?" >> build/signoff/summary.txt

signoff-run-scripts: top-final top-views
	-$(MAKE) -j1 scan-shift; echo "scan-shift exit $$?" >> build/signoff/summary.txt
	-$(MAKE) -j1 reset-x; echo "reset-x exit $$?" >> build/signoff/summary.txt
	-$(MAKE) -j1 -k sram-derate; echo "sram-derate exit $$?" >> build/signoff/summary.txt
	-$(MAKE) -j1 -k power-checks; echo "power-checks exit $$?" >> build/signoff/summary.txt

.PHONY: signoff-run-chain signoff-run-top signoff-run-scripts

# Whole-path static IR at 1.25 times peak from sign-off's worst drop at
# each level; the bad case (a top over its own share) must fail
IR_TOTAL_CHAIN ?= build/signoff/dpam_chain/report.json
IR_TOTAL_TOP ?= build/signoff/dpam_top/report.json

ir-total:
	python3 scripts/ir_total.py $(IR_TOTAL_CHAIN) $(IR_TOTAL_TOP)

ir-total-bad:
	@if python3 scripts/ir_total.py tests/cases/ir_total/chain_at_limit.json tests/cases/ir_total/top_over.json \
	  > build/ir_total_bad.log 2>&1; then \
	  cat build/ir_total_bad.log; echo "ir_total passed a top over its share"; exit 1; \
	elif grep -q "^IR TOTAL FAIL: VDD 3.250% over 3.0%" build/ir_total_bad.log; then \
	  grep "IR TOTAL FAIL" build/ir_total_bad.log; echo "ir_total failed on a top over its share, as it must"; \
	else cat build/ir_total_bad.log; exit 1; fi

.PHONY: ir-total ir-total-bad

# Each stage's wall time against its time-out (flow/timeouts.mk); fails
# where the headroom is below 2.5. The bad case must fail.
stage-times:
	python3 scripts/stage_times.py build/dpam_chain/logs build/dpam_top/logs

stage-times-bad:
	@if python3 scripts/stage_times.py tests/cases/stage_times_low/dpam_chain/logs; then \
	  echo "stage_times passed a stage with too little headroom"; exit 1; \
	else echo "stage_times failed on too little headroom, as it must"; fi

.PHONY: stage-times stage-times-bad
.PHONY: signoff

# Pictures of the routed levels for the run records, and congestion maps of
# the route stage's global route (on the tree stage's database)
pictures:
	$(PYTHON_EXE) scripts/layout_picture.py build/dpam_chain/6_final.gds build/dpam_chain/reports/route.png 600
	$(PYTHON_EXE) scripts/layout_picture.py build/dpam_top/6_final.gds build/dpam_top/reports/route.png 800
	@for design in dpam_chain dpam_top; do \
	  CONG_DESIGN=$$design CONG_DB=build/$$design/4_cts.odb CONG_OUT=build/$$design/reports/congestion.csv \
	    timeout $(UTILITY_TIMEOUT) $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit scripts/congestion_map.tcl \
	    > build/$$design/logs/congestion_map.log 2>&1 || { tail -n 20 build/$$design/logs/congestion_map.log; exit 1; }; \
	  python3 scripts/congestion_map.py build/$$design/reports/congestion.csv build/$$design/reports/congestion.png 400 || exit 1; \
	done

.PHONY: pictures
