# Project checks outside sign-off: scan shift and four-state reset simulations

asap7_verilog = $(FLOW_HOME)/platforms/asap7/verilog

# Scan shift simulation of every chain, on the final netlists unless told
# otherwise. The targets check the netlists that exist and never build them.
SCAN_CHAIN_NETLIST ?= build/dpam_chain/6_final.v
SCAN_TOP_NETLIST ?= build/dpam_top/6_final.v
SCAN_CHAIN_REPORT ?= build/dpam_chain/reports/scan_chains.txt
SCAN_TOP_REPORT ?= build/dpam_top/reports/scan_chains.txt
SCAN_TOP_OUT ?= build/scan/top

# $(call scan_shift_chain,NETLIST,OUT)
define scan_shift_chain
	tclsh scripts/scan_shift.tcl -design dpam_chain -netlist $(1) -chains $(SCAN_CHAIN_REPORT) \
	  -timeout $(SIM_TIMEOUT) -out $(2)
endef

# $(call scan_shift_top,NETLIST,PARTITION_NETLIST,OUT): the partition
# netlist is linked into each of the four instances
define scan_shift_top
	tclsh scripts/scan_shift.tcl -design dpam_top -netlist $(1) -chains $(SCAN_TOP_REPORT) \
	  -partition-netlist $(2) -partition-chains $(SCAN_CHAIN_REPORT) -timeout $(SIM_TIMEOUT) -out $(3)
endef

# $(call place_netlist,DESIGN): netlist of the placed database
define place_netlist
	@mkdir -p build/scan
	echo "read_db build/$(1)/3_place.odb; write_verilog build/scan/$(1)_3_place.v" | timeout $(UTILITY_TIMEOUT) \
	  $(OPENROAD) -threads 2 -no_init -no_splash -exit > build/scan/$(1)_3_place.log 2>&1 \
	  || { cat build/scan/$(1)_3_place.log; exit 1; }
	@test -s build/scan/$(1)_3_place.v
endef

scan-shift: scan-shift-chain scan-shift-top

scan-shift-chain:
	$(call scan_shift_chain,$(SCAN_CHAIN_NETLIST),build/scan/chain)

scan-shift-top:
	$(call scan_shift_top,$(SCAN_TOP_NETLIST),$(SCAN_CHAIN_NETLIST),$(SCAN_TOP_OUT))

# The same on netlists written from the placed databases
scan-shift-place:
	$(call place_netlist,dpam_chain)
	$(call place_netlist,dpam_top)
	$(call scan_shift_chain,build/scan/dpam_chain_3_place.v,build/scan/chain_place)
	$(call scan_shift_top,build/scan/dpam_top_3_place.v,build/scan/dpam_chain_3_place.v,build/scan/top_place)

# Must fail: two scan inputs swapped between chains 1 and 2 of the partition
scan-shift-bad:
	@rm -rf build/scan/bad
	@mkdir -p build/scan/bad
	tclsh tests/cases/scan_swap_si.tcl $(SCAN_CHAIN_NETLIST) $(SCAN_CHAIN_REPORT) build/scan/bad/dpam_chain.v
	@if tclsh scripts/scan_shift.tcl -design dpam_chain -netlist build/scan/bad/dpam_chain.v -chains $(SCAN_CHAIN_REPORT) \
	  -timeout $(SIM_TIMEOUT) -out build/scan/bad > build/scan/bad/scan_shift.txt 2>&1; then \
	  cat build/scan/bad/scan_shift.txt; echo "scan shift passed on swapped chains"; exit 1; \
	elif grep -q "^SCAN SHIFT FAIL: 2 of 4 chains wrong" build/scan/bad/scan_shift.txt; then \
	  grep "wrong\|carries\|matches" build/scan/bad/scan_shift.txt; echo "scan shift failed on swapped chains, as it must"; \
	else \
	  cat build/scan/bad/scan_shift.txt; echo "scan shift did not fail on the swapped chains alone"; exit 1; \
	fi

# Four-state reset simulation of the RTL
sram_models := $(sort $(wildcard tests/cases/sram_models/*.v))

# $(call reset_x_run,DIRECTORY,RTL): compile and simulate, leaving simulation.log
define reset_x_run
	@mkdir -p $(1)
	@timeout $(SIM_TIMEOUT) iverilog -g2005 -o $(1)/reset_x.vvp -s reset_x_tb tests/reset_x_tb.v $(2) $(sram_models) \
	  -l $(asap7_verilog)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(1)/compile.log 2>&1 \
	  || { cat $(1)/compile.log; echo "RESET X FAIL: iverilog failed"; exit 1; }
	@timeout $(SIM_TIMEOUT) vvp -n $(1)/reset_x.vvp > $(1)/simulation.log 2>&1; echo "exit $$?" >> $(1)/simulation.log
endef

reset-x:
	$(call reset_x_run,build/reset,$(sort $(wildcard rtl/*.v)))
	@cat build/reset/simulation.log
	@grep -q "^exit 0" build/reset/simulation.log && grep -q "^RESET X PASS" build/reset/simulation.log

# $(call reset_x_bad,NAME,MESSAGE): must fail with MESSAGE on a copy of the
# RTL patched by tests/cases/reset_x_NAME.patch
define reset_x_bad
	@rm -rf build/reset/$(1)
	@mkdir -p build/reset/$(1)/rtl
	@cp rtl/*.v build/reset/$(1)/rtl/
	patch -s -p1 -d build/reset/$(1)/rtl < tests/cases/reset_x_$(1).patch
	$(call reset_x_run,build/reset/$(1),build/reset/$(1)/rtl/*.v)
	@if grep -q "^RESET X PASS" build/reset/$(1)/simulation.log; then \
	  cat build/reset/$(1)/simulation.log; echo "reset check passed on $(1)"; exit 1; \
	elif grep -q "^RESET X FAIL" build/reset/$(1)/simulation.log && grep -q "$(2)" build/reset/$(1)/simulation.log; then \
	  grep -m 3 "$(2)" build/reset/$(1)/simulation.log; echo "reset check failed on $(1), as it must"; \
	else \
	  cat build/reset/$(1)/simulation.log; echo "reset check did not fail on $(1) with: $(2)"; exit 1; \
	fi
endef

# Must fail: the valid pipeline and then the rotation pointers lose their reset
reset-x-bad:
	$(call reset_x_bad,valid_reset_removed,pa_valid unknown)
	$(call reset_x_bad,pointer_reset_removed,wrong code)

.PHONY: scan-shift scan-shift-chain scan-shift-top scan-shift-place scan-shift-bad reset-x reset-x-bad

# SRAM setup and hold times at 1.10 times their library values in both modes
# of each level, on the final databases unless told
SRAM_DERATE_CHAIN ?= build/dpam_chain/6_final.odb
SRAM_DERATE_TOP ?= build/dpam_top/6_final.odb
SRAM_DERATE_VIEWS ?= routed

# $(call sram_derate,DESIGN,MODE,INPUT,LOG)
define sram_derate
	@mkdir -p build/sram_derate
	@DERATE_DESIGN=$(1) DERATE_MODE=$(2) DERATE_INPUT=$(3) DERATE_BLOCK_VIEWS=$(SRAM_DERATE_VIEWS) \
	  timeout $(UTILITY_TIMEOUT) $(OPENROAD) -threads 2 -no_init -no_splash -exit scripts/sram_derate.tcl > $(4) 2>&1; \
	  status=$$?; grep -E "SRAMs,|^  |SRAM DERATE" $(4) || tail -n 20 $(4); \
	  grep -q "^SRAM DERATE PASS" $(4) && [ $$status = 0 ]
endef

sram-derate:
	$(call sram_derate,dpam_chain,func,$(SRAM_DERATE_CHAIN),build/sram_derate/dpam_chain_func.log)
	$(call sram_derate,dpam_chain,shift,$(SRAM_DERATE_CHAIN),build/sram_derate/dpam_chain_shift.log)
	$(call sram_derate,dpam_top,func,$(SRAM_DERATE_TOP),build/sram_derate/dpam_top_func.log)
	$(call sram_derate,dpam_top,shift,$(SRAM_DERATE_TOP),build/sram_derate/dpam_top_shift.log)

# Before CI's layout exists: the placed partition and the synthesized top
sram-derate-early:
	@$(MAKE) --no-print-directory sram-derate SRAM_DERATE_CHAIN=build/dpam_chain/3_place.odb \
	  SRAM_DERATE_TOP=build/dpam_top/1_synth.v SRAM_DERATE_VIEWS=abstract

# Must fail: the checks left at their library values, as -cell_delay alone leaves them
sram-derate-bad:
	@if $(MAKE) --no-print-directory sram-derate SRAM_DERATE_CHAIN=build/dpam_chain/3_place.odb \
	    SRAM_DERATE_TOP=build/dpam_top/1_synth.v SRAM_DERATE_VIEWS=abstract \
	    DERATE_EXTRA=tests/cases/sram_checks_library_values.tcl > build/sram_derate_bad.log 2>&1; then \
	  cat build/sram_derate_bad.log; echo "sram_derate passed SRAM checks at their library values"; exit 1; \
	elif grep -q "^SRAM DERATE FAIL: .* not at 1.10 times their library time" build/sram_derate_bad.log; then \
	  grep "SRAM DERATE FAIL" build/sram_derate_bad.log; echo "sram_derate failed on SRAM checks at their library values, as it must"; \
	else cat build/sram_derate_bad.log; exit 1; fi

.PHONY: sram-derate sram-derate-early sram-derate-bad
