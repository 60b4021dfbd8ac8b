# Activity, idle power, size and flat timing of both levels

POWER_THREADS := 4
OPENROAD ?= openroad
STA ?= sta
VERILATOR ?= verilator

# Inputs, the final views unless overridden. A SPEF path holds % for the
# corner. POWER_STAGE names the folder of the results.
POWER_STAGE ?= final
POWER_TOP_DB ?= build/dpam_top/6_final.odb
POWER_CHAIN_DB ?= build/dpam_chain/6_final.odb
POWER_TOP_NETLIST ?= build/dpam_top/6_final.v
POWER_CHAIN_NETLIST ?= build/dpam_chain/6_final.v
POWER_TOP_SPEF ?= build/dpam_top/6_final_%.spef
POWER_CHAIN_SPEF ?= build/dpam_chain/6_final_%.spef
FLAT_IDEAL_CLOCKS ?= 0
POWER_BENCH ?= tb/dpam_tb.sv

power_out := build/power/$(POWER_STAGE)
size_out := build/size/$(POWER_STAGE)
flat_out := build/flat/$(POWER_STAGE)
power_simulation := $(power_out)/simulation/activity_bench
power_activity := $(power_out)/activity/full.saif $(power_out)/activity/idle.saif

# Stand-ins from the placement databases: netlists and estimated parasitics
power_place := POWER_STAGE=place \
  POWER_TOP_DB=build/dpam_top/3_place.odb POWER_CHAIN_DB=build/dpam_chain/3_place.odb \
  POWER_TOP_NETLIST=build/power/views/dpam_top.v POWER_CHAIN_NETLIST=build/power/views/dpam_chain.v \
  POWER_TOP_SPEF=build/power/views/dpam_top.spef POWER_CHAIN_SPEF=build/power/views/dpam_chain.spef \
  FLAT_IDEAL_CLOCKS=1

# Cell models from the typical Liberty of every flavour
power_liberty := $(FLOW_HOME)/platforms/asap7/lib/NLDM
power_cell_libs := $(foreach vt,L R SL,\
  $(foreach group,SIMPLE AO OA,$(power_liberty)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_211120.lib.gz) \
  $(power_liberty)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(power_liberty)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) \
  $(power_liberty)/fakeram7_256x32.lib $(power_liberty)/fakeram_256x128.lib

# The simulation rebuilds when the content of a netlist changes. A missing
# input stops here, before any tool runs.
define power_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new || { rm -f $(1).new; echo "missing input among: $(2)"; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call power_step,COMMAND,LOG): one shell step that sets status=1 on a
# failure and shows FIGURE, PASS and FAIL lines, or else the end of the log
power_step = { $(1) > $(2) 2>&1 || status=1; \
  grep -E '^(FIGURE|ERROR|Error|\[ERROR|FAIL|.*(PASS|FAIL)$$)' $(2) || tail -n 20 $(2); }

# $(call power_expect_fail,NAME,COMMAND,PATTERN): the check must fail on its bad input
define power_expect_fail
	@mkdir -p $(power_out)/bad
	@if $(2) > $(power_out)/bad/$(1).log 2>&1; then \
	  echo "$(1) passed on a bad input"; exit 1; \
	elif grep -q "$(3)" $(power_out)/bad/$(1).log; then \
	  grep -m 3 "$(3)" $(power_out)/bad/$(1).log; echo "$(1) failed on its bad input, as it must"; \
	else \
	  tail -n 20 $(power_out)/bad/$(1).log; exit 1; \
	fi
endef

# Gate-level simulation of the top netlist with the partition netlist
build/power/cells.v: scripts/cell_models.py
	@mkdir -p $(dir $@)
	@timeout $(UTILITY_TIMEOUT) python3 scripts/cell_models.py $@ $(power_cell_libs)

$(power_out)/stamps/simulation.sha: FORCE
	$(call power_stamp,$@,$(POWER_TOP_NETLIST) $(POWER_CHAIN_NETLIST) $(POWER_BENCH) scripts/activity_window.v)

$(power_simulation): $(power_out)/stamps/simulation.sha build/power/cells.v
	@echo "power: building the gate-level simulation in $(dir $@)"
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@timeout $(POWER_TIMEOUT) $(VERILATOR) --cc --exe --main --build --build-jobs $(POWER_THREADS) --timing \
	  --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-ZERODLY --x-assign fast --x-initial fast --top-module activity_bench \
	  -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(dir $@) -o $(notdir $@) \
	  build/power/cells.v $(POWER_TOP_NETLIST) $(POWER_CHAIN_NETLIST) $(POWER_BENCH) scripts/activity_window.v \
	  > $(power_out)/simulation.log 2>&1 || { tail -n 20 $(power_out)/simulation.log; exit 1; }

$(power_activity) &: $(power_simulation) scripts/activity.sh scripts/saif_window.py
	@echo "power: workload run and its full-load and idle windows"
	@scripts/activity.sh $(power_simulation) $(power_out)/activity

activity: $(power_activity)

# Idle-to-full standard-cell power
idle-power: $(power_activity)
	@status=0; $(call power_step,POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_CHAIN_NETLIST=$(POWER_CHAIN_NETLIST) \
	  POWER_TOP_SPEF=$(subst %,typical,$(POWER_TOP_SPEF)) POWER_CHAIN_SPEF=$(subst %,typical,$(POWER_CHAIN_SPEF)) \
	  POWER_FULL_SAIF=$(power_out)/activity/full.saif POWER_IDLE_SAIF=$(power_out)/activity/idle.saif \
	  POWER_OUT=$(power_out) timeout $(POWER_TIMEOUT) $(STA) -no_init -exit scripts/idle_power.tcl,$(power_out)/idle_power.log); \
	exit $$status

# Cell counts, SLVT share, utilization and channels, the partition first
# $(call size_report,DESIGN,OUT)
size_report = SIZE_DESIGN=$(1) SIZE_DB=$(POWER_$(if $(filter dpam_top,$(1)),TOP,CHAIN)_DB) SIZE_OUT=$(2) \
  SIZE_PARTITION=$(size_out)/dpam_chain.txt \
  timeout $(UTILITY_TIMEOUT) $(OPENROAD) -threads $(POWER_THREADS) -no_init -no_splash -exit scripts/size_report.tcl

size-report:
	@mkdir -p $(size_out)
	@rm -f $(size_out)/dpam_chain.txt $(size_out)/dpam_top.txt
	@status=0; \
	$(call power_step,$(call size_report,dpam_chain,$(size_out)),$(size_out)/dpam_chain.log); \
	$(call power_step,$(call size_report,dpam_top,$(size_out)),$(size_out)/dpam_top.log); \
	exit $$status

# Flat timing, one corner and mode per run of sta
flat_timing = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP_NETLIST=$(POWER_TOP_NETLIST) \
  FLAT_CHAIN_NETLIST=$(POWER_CHAIN_NETLIST) FLAT_TOP_SPEF=$(subst %,$(1),$(POWER_TOP_SPEF)) \
  FLAT_CHAIN_SPEF=$(if $(3),$(3),$(subst %,$(1),$(POWER_CHAIN_SPEF))) FLAT_OUT=$(flat_out) \
  FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) timeout $(POWER_TIMEOUT) $(STA) -no_init -exit scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(flat_out)
	@status=0; \
	$(call power_step,$(call flat_timing,slow,func),$(flat_out)/slow_func.log); \
	$(call power_step,$(call flat_timing,slow,shift),$(flat_out)/slow_shift.log); \
	$(call power_step,$(call flat_timing,fast,func),$(flat_out)/fast_func.log); \
	$(call power_step,$(call flat_timing,fast,shift),$(flat_out)/fast_shift.log); \
	exit $$status

# All checks; make -k runs the rest after a failure
power-checks: idle-power size-report flat-timing

# Every check on a bad input, where it must fail
power-checks-bad: idle-power-bad size-report-bad flat-timing-bad

# The idle window taken from the full-load run, as if no clock gate closed
idle-power-bad: $(power_activity)
	$(call power_expect_fail,idle-power,POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
	  POWER_CHAIN_NETLIST=$(POWER_CHAIN_NETLIST) POWER_TOP_SPEF=$(subst %,typical,$(POWER_TOP_SPEF)) \
	  POWER_CHAIN_SPEF=$(subst %,typical,$(POWER_CHAIN_SPEF)) POWER_FULL_SAIF=$(power_out)/activity/full.saif \
	  POWER_IDLE_SAIF=$(power_out)/activity/full.saif POWER_OUT=$(power_out)/bad \
	  timeout $(POWER_TIMEOUT) $(STA) -no_init -exit scripts/idle_power.tcl,idle power FAIL)

# A channel limit of 6 um, under the 8 um channels of the floorplan. The
# partition's counts come first, whatever its own result.
size-report-bad:
	@mkdir -p $(size_out) $(power_out)/bad
	@$(call size_report,dpam_chain,$(size_out)) > $(power_out)/bad/size-report-chain.log 2>&1 || true
	$(call power_expect_fail,size-report,SIZE_CHANNEL_LIMIT_UM=6 $(call size_report,dpam_top,$(power_out)/bad),FAIL: channel between)

# A partition SPEF that stops inside its first net
flat-timing-bad:
	$(call power_expect_fail,flat-timing,$(call flat_timing,slow,func,tests/cases/flat_timing_truncated.spef),syntax error)

# Netlists and estimated parasitics from the placement databases, then
# every check on them
power-place-views:
	@mkdir -p build/power/views
	@for design in dpam_chain dpam_top; do \
	  VIEWS_DESIGN=$$design VIEWS_DB=build/$$design/3_place.odb VIEWS_OUT=build/power/views \
	    timeout $(UTILITY_TIMEOUT) $(OPENROAD) -threads $(POWER_THREADS) -no_init -no_splash -exit scripts/placement_views.tcl \
	    > build/power/views/$$design.log 2>&1 || { tail -n 20 build/power/views/$$design.log; exit 1; }; \
	  tail -n 1 build/power/views/$$design.log; \
	done

power-place: power-place-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k power-checks $(power_place)

power-place-bad: power-place-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k power-checks-bad $(power_place)

FORCE:

.PHONY: activity idle-power size-report flat-timing power-checks power-checks-bad idle-power-bad \
  size-report-bad flat-timing-bad power-place-views power-place power-place-bad
