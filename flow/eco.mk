# Release 1.1: capture decimation as a functional ECO of the release 1.0 top.
# Not included by the Makefile since the top is laid out from rtl/, which now
# holds the change. It runs at the commit that the README names.

eco_patches := eco/rtl.patch eco/tb.patch
eco_src := build/eco/src

build/eco/stamps/sources.sha: FORCE
	$(call stamp,$@,$(eco_patches) $(top_rtl) rtl/dpam_chain*.v tb/dpam_tb.sv tb/dpam_gate_tb.sv)

$(eco_src)/done: build/eco/stamps/sources.sha
	@rm -rf $(eco_src)
	@mkdir -p $(eco_src)
	@cp -r rtl tb $(eco_src)/
	@for patch in $(eco_patches); do \
	  patch -d $(eco_src) -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch > /dev/null \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: sources patched in $(eco_src)"

eco-sources: $(eco_src)/done

.PHONY: eco-sources

# The frozen flow's own scripts run on the patched sources in a work tree,
# whose build folder holds the ECO's results beside the released partition
eco_work := build/eco/work

$(eco_work)/done:
	@rm -rf $(eco_work)
	@mkdir -p $(eco_work)/build/views build/eco/dpam_top/logs build/eco/dpam_top/reports build/eco/views/dpam_top
	@for item in flow scripts constraints tests; do ln -s $(CURDIR)/$$item $(eco_work)/$$item; done
	@ln -s ../src/rtl $(eco_work)/rtl
	@ln -s $(CURDIR)/build/eco/dpam_top $(eco_work)/build/dpam_top
	@ln -s $(CURDIR)/build/dpam_chain $(eco_work)/build/dpam_chain
	@ln -s $(CURDIR)/build/views/dpam_chain $(eco_work)/build/views/dpam_chain
	@ln -s $(CURDIR)/build/eco/views/dpam_top $(eco_work)/build/views/dpam_top
	@touch $@

eco_top_rtl := $(subst rtl/,$(eco_src)/rtl/,$(top_rtl))

# $(call eco_stage,NAME,SCRIPT,VARIABLES): an OpenROAD step in the work tree
define eco_stage
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	  cd $(eco_work) && FLOW_DESIGN=dpam_top PYTHON_EXE=$(PYTHON_EXE) $(3) timeout $(or $(FLOW_TIMEOUT_eco_$(1)),$(FLOW_TIMEOUT)) \
	  $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit $(2) > build/dpam_top/logs/eco_$(1).log 2>&1; \
	  status=$$?; cd $(CURDIR); echo "$$(( $$(date +%s) - start )) $(or $(FLOW_TIMEOUT_eco_$(1)),$(FLOW_TIMEOUT)) exit $$status" \
	    > build/eco/dpam_top/logs/eco_$(1).seconds; \
	  [ $$status = 0 ] || { tail -n 40 build/eco/dpam_top/logs/eco_$(1).log; exit 1; }
endef

# Synthesis of the patched RTL with the released script
build/eco/stamps/synth.sha: $(eco_src)/done FORCE
	$(call stamp,$@,flow/stages/synth.tcl flow/lib/platform.tcl flow/dpam_top/setup.tcl $(eco_top_rtl) $(eco_src)/rtl/dpam_chain.v)

build/eco/dpam_top/1_synth.v: build/eco/stamps/synth.sha $(eco_work)/done
	@echo "eco: synth"
	@cd $(eco_work) && FLOW_DESIGN=dpam_top FLOW_RTL="$(top_rtl)" FLOW_BLACK_BOXES="$(top_black_boxes)" \
	  timeout $(FLOW_TIMEOUT) $(YOSYS) -q -l build/dpam_top/logs/synth.log -c flow/stages/synth.tcl > /dev/null \
	  || { tail -n 40 build/dpam_top/logs/synth.log; exit 1; }
	@cat build/eco/dpam_top/reports/synth.rpt

# Changed endpoints against the released synthesis. The prover reads the
# slow corner's cell functions, as synthesis does.
eco_liberty := $(foreach vt,L R SL,$(foreach group,SIMPLE AO OA,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

build/eco/stamps/diff.sha: build/eco/dpam_top/1_synth.v build/dpam_top/1_synth.v FORCE
	$(call stamp,$@,flow/eco/eco_diff.py flow/eco/netlist_json.tcl build/eco/dpam_top/1_synth.v build/dpam_top/1_synth.v)

build/eco/dpam_top/eco_patch.txt: build/eco/stamps/diff.sha
	@echo "eco: diff"
	@for level in released:build/dpam_top patched:build/eco/dpam_top; do \
	  ECO_PARTITION=rtl/dpam_chain.v ECO_NETLIST=$${level#*:}/1_synth.v ECO_JSON=build/eco/dpam_top/$${level%%:*}.json \
	    timeout $(UTILITY_TIMEOUT) $(YOSYS) -q -c flow/eco/netlist_json.tcl || exit 1; \
	done
	@ECO_LIBERTY="$(eco_liberty)" python3 flow/eco/eco_diff.py build/eco/dpam_top/released.json build/eco/dpam_top/patched.json \
	  build/eco/dpam_top/eco_patch.txt.tmp build/eco/dpam_top/reports/eco_diff.rpt
	@mv build/eco/dpam_top/eco_patch.txt.tmp $@

# Patch, placement, scan, clocks and incremental route on the released database
build/eco/stamps/patch.sha: build/eco/dpam_top/eco_patch.txt build/dpam_top/6_final.odb FORCE
	$(call stamp,$@,flow/eco/apply.tcl flow/eco/lib.tcl $(dpam_top_setup) flow/lib/clock.tcl flow/lib/scan.tcl constraints/dpam_top.func.sdc \
	  build/eco/dpam_top/eco_patch.txt build/dpam_top/6_final.odb build/dpam_top/reports/scan_chains.txt)

build/eco/dpam_top/eco_2_route.odb: build/eco/stamps/patch.sha
	$(call eco_stage,patch,flow/eco/apply.tcl,ECO_START=$(CURDIR)/build/dpam_top/6_final.odb \
	  ECO_PATCH=build/dpam_top/eco_patch.txt ECO_SCAN_REPORT=$(CURDIR)/build/dpam_top/reports/scan_chains.txt)
	@cat build/eco/dpam_top/reports/eco_patch.rpt | grep -v "^removed \|^moved \|^clock \|^scan "

# Mean clk arrival inside the released partition at FF and SS, from its
# routed netlist and SPEF, for the repair's input hold reference
STA ?= sta
eco_partition_clock := $(foreach corner,fast slow,build/eco/dpam_top/reports/partition_clock_$(corner).txt)

build/eco/stamps/partition_clock.sha: build/views/dpam_chain/dpam_chain.v FORCE
	$(call stamp,$@,flow/eco/partition_clock.tcl flow/lib/platform.tcl build/views/dpam_chain/dpam_chain.v \
	  build/views/dpam_chain/view.sdc build/views/dpam_chain/dpam_chain_fast.spef build/views/dpam_chain/dpam_chain_slow.spef)

$(eco_partition_clock) &: build/eco/stamps/partition_clock.sha
	@mkdir -p build/eco/dpam_top/reports build/eco/dpam_top/logs
	@for corner in fast slow; do \
	  ECO_CORNER=$$corner ECO_CHAIN_NETLIST=build/views/dpam_chain/dpam_chain.v \
	    ECO_CHAIN_SPEF=build/views/dpam_chain/dpam_chain_$$corner.spef ECO_CHAIN_SDC=build/views/dpam_chain/view.sdc \
	    ECO_OUT=build/eco/dpam_top/reports/partition_clock_$$corner.txt \
	    timeout $(UTILITY_TIMEOUT) $(STA) -no_init -exit flow/eco/partition_clock.tcl \
	    > build/eco/dpam_top/logs/partition_clock_$$corner.log 2>&1 \
	    || { tail -n 20 build/eco/dpam_top/logs/partition_clock_$$corner.log; exit 1; }; \
	  cat build/eco/dpam_top/reports/partition_clock_$$corner.txt; \
	done

# Slew, capacitance and hold repair on the extracted wires, then fill
build/eco/stamps/repair.sha: build/eco/dpam_top/eco_2_route.odb $(eco_partition_clock) FORCE
	$(call stamp,$@,flow/eco/repair.tcl flow/eco/lib.tcl $(dpam_top_setup) flow/lib/clock.tcl scripts/clock_report.tcl \
	  constraints/dpam_top.func.sdc build/eco/dpam_top/eco_2_route.odb $(eco_partition_clock))

build/eco/dpam_top/5_eco.odb: build/eco/stamps/repair.sha
	$(call eco_stage,repair,flow/eco/repair.tcl)

# The released final stage and views, run in the work tree
eco_final := $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.gds \
  $(foreach corner,slow typical fast,6_final_$(corner).spef),build/eco/dpam_top/$(file))

build/eco/stamps/final.sha: build/eco/dpam_top/5_eco.odb FORCE
	$(call stamp,$@,flow/stages/final.tcl flow/stages/final_db.tcl flow/lib/stream.py scripts/clock_report.tcl \
	  $(dpam_top_setup) constraints/dpam_top.func.sdc build/eco/dpam_top/5_eco.odb $(chain_layout))

$(eco_final) &: build/eco/stamps/final.sha
	$(call eco_stage,final,flow/stages/final.tcl)
	@cat build/eco/dpam_top/reports/final.rpt

build/eco/stamps/gds.done: $(eco_final)
	@timeout $(UTILITY_TIMEOUT) $(PYTHON_EXE) flow/lib/gds_stubs.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --def build/eco/dpam_top/6_final.def --gds build/eco/dpam_top/6_final.gds
	@touch $@

eco_views := build/eco/views/dpam_top/dpam_top.lef \
  $(foreach corner,slow typical fast,build/eco/views/dpam_top/dpam_top_$(corner).lib)

build/eco/stamps/views.sha: $(eco_final) build/eco/stamps/gds.done FORCE
	$(call stamp,$@,flow/stages/views.tcl $(dpam_top_setup) constraints/dpam_top.func.sdc constraints/dpam_top.shift.sdc \
	  $(eco_final))

$(eco_views) &: build/eco/stamps/views.sha
	$(call eco_stage,views_fast,flow/stages/views.tcl,FLOW_CORNER=fast)
	$(call eco_stage,views_typical,flow/stages/views.tcl,FLOW_CORNER=typical)
	$(call eco_stage,views_slow,flow/stages/views.tcl,FLOW_CORNER=slow)

# Every start cell that the patch removes is a frozen exception of the ECO's
# sign-off configuration, and nothing else is; the bad case must fail
eco-except: build/eco/dpam_top/eco_2_route.odb
	python3 flow/eco/check_except.py build/eco/dpam_top/reports/eco_patch.rpt signoff/dpam_top_eco.toml

eco-except-bad:
	@mkdir -p build/eco/bad
	@if python3 flow/eco/check_except.py tests/cases/eco_except/eco_patch.rpt tests/cases/eco_except/missing_one.toml \
	  > build/eco/bad/except.log 2>&1; then \
	  cat build/eco/bad/except.log; echo "the exception check passed a removed cell that is not listed"; exit 1; \
	elif grep -q "^ECO EXCEPT FAIL: removed _0102_ is not in the frozen exceptions" build/eco/bad/except.log; then \
	  grep "^ECO EXCEPT FAIL" build/eco/bad/except.log; echo "the exception check failed on an unlisted removed cell, as it must"; \
	else \
	  cat build/eco/bad/except.log; exit 1; \
	fi

.PHONY: eco-except eco-except-bad

eco-synth: build/eco/dpam_top/1_synth.v
eco-diff: build/eco/dpam_top/eco_patch.txt
eco-patch: build/eco/dpam_top/eco_2_route.odb
eco-repair: build/eco/dpam_top/5_eco.odb
eco-final: build/eco/stamps/gds.done
eco-views: $(eco_views)

.PHONY: eco-synth eco-diff eco-patch eco-repair eco-final eco-views

# The diff must refuse what the patch cannot carry: a removed register
eco-diff-bad:
	@mkdir -p build/eco/bad
	@for case in released patched_removed_register; do \
	  ECO_PARTITION=rtl/dpam_chain.v ECO_NETLIST=tests/cases/eco_diff/$$case.v ECO_JSON=build/eco/bad/$$case.json \
	    timeout $(UTILITY_TIMEOUT) $(YOSYS) -q -c flow/eco/netlist_json.tcl || exit 1; \
	done
	@if ECO_LIBERTY="$(eco_liberty)" python3 flow/eco/eco_diff.py build/eco/bad/released.json \
	  build/eco/bad/patched_removed_register.json build/eco/bad/patch.txt build/eco/bad/diff.rpt > build/eco/bad/diff.log 2>&1; then \
	  cat build/eco/bad/diff.log; echo "the ECO diff passed a removed register"; exit 1; \
	elif grep -q "^ECO DIFF FAIL: removed register second_reg" build/eco/bad/diff.log; then \
	  grep "^ECO DIFF FAIL" build/eco/bad/diff.log; echo "the ECO diff failed on a removed register, as it must"; \
	else \
	  cat build/eco/bad/diff.log; exit 1; \
	fi

.PHONY: eco-diff-bad

# Four-state reset simulation of the patched RTL
reset-x-eco: $(eco_src)/done
	$(call reset_x_run,build/reset-eco,$$(ls $(eco_src)/rtl/*.v))
	@cat build/reset-eco/simulation.log
	@grep -q "^exit 0" build/reset-eco/simulation.log && grep -q "^RESET X PASS" build/reset-eco/simulation.log

.PHONY: reset-x-eco

# Sign-off of the ECO top and the project's scripts on its netlist
eco_scripts := SCAN_TOP_NETLIST=build/eco/dpam_top/6_final.v SCAN_TOP_REPORT=build/eco/dpam_top/reports/scan_chains.txt \
  SCAN_TOP_OUT=build/scan/top-eco
eco_power := POWER_STAGE=eco POWER_TOP_DB=build/eco/dpam_top/6_final.odb POWER_TOP_NETLIST=build/eco/dpam_top/6_final.v \
  POWER_TOP_SPEF=build/eco/dpam_top/6_final_%.spef POWER_BENCH=$(eco_src)/tb/dpam_tb.sv

eco: eco-views eco-except

scan-shift-eco: build/eco/dpam_top/6_final.v
	$(MAKE) --no-print-directory scan-shift-top $(eco_scripts)

power-checks-eco: build/eco/dpam_top/6_final.v $(eco_src)/done
	$(MAKE) --no-print-directory -k power-checks $(eco_power)

.PHONY: eco scan-shift-eco power-checks-eco
