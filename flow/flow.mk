# Flow targets, included from the top Makefile

FLOW_THREADS := 8
OPENROAD := openroad
YOSYS := yosys

chain_rtl := $(sort $(wildcard rtl/dpam_chain*.v)) rtl/dpam_clock_gate.v rtl/dpam_sram_256x32.v
top_rtl := $(sort $(wildcard rtl/dpam_top*.v)) rtl/dpam_clock_gate.v rtl/dpam_sync.v \
  rtl/dpam_sram_256x32.v rtl/dpam_sram_256x128.v
top_black_boxes := rtl/dpam_chain.v

# Shared Tcl of every OpenROAD stage. The clock helpers serve the clock tree
# and route stages alone, which name them themselves.
flow_lib := $(filter-out flow/lib/clock.tcl,$(sort $(wildcard flow/lib/*.tcl)))

# A stage reruns when the content of its inputs changes: the stamp holds their
# sha256 sums and is rewritten only when one of them differs
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call openroad_stage,DESIGN,STAGE[,VARIABLES])
define openroad_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2) $(3)"
	@start=$$(date +%s); \
	  FLOW_DESIGN=$(1) $(3) timeout $(or $(FLOW_TIMEOUT_$(2)),$(FLOW_TIMEOUT)) $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash \
	  -exit flow/stages/$(2).tcl > build/$(1)/logs/$(2)$(subst FLOW_CORNER=,_,$(3)).log 2>&1; \
	  status=$$?; echo "$$(( $$(date +%s) - start )) $(or $(FLOW_TIMEOUT_$(2)),$(FLOW_TIMEOUT)) exit $$status" \
	    > build/$(1)/logs/$(2)$(subst FLOW_CORNER=,_,$(3)).seconds; \
	  [ $$status = 0 ] || { tail -n 40 build/$(1)/logs/$(2)$(subst FLOW_CORNER=,_,$(3)).log; exit 1; }
	@cat build/$(1)/reports/$(2).rpt

endef

# $(call flow_level,PREFIX,DESIGN,RTL,BLACK_BOXES,EXTRA_FLOORPLAN_INPUTS,EXTRA_LAYOUT_INPUTS)
define flow_level
$(2)_setup := flow/$(2)/setup.tcl $(flow_lib)

build/$(2)/stamps/synth.sha: FORCE
	$$(call stamp,$$@,flow/stages/synth.tcl flow/lib/platform.tcl flow/$(2)/setup.tcl $(3) $(4))

build/$(2)/1_synth.v: build/$(2)/stamps/synth.sha
	@mkdir -p build/$(2)/logs build/$(2)/reports
	@echo "$(2): synth"
	@start=$$$$(date +%s); \
	  FLOW_DESIGN=$(2) FLOW_RTL="$(3)" FLOW_BLACK_BOXES="$(4)" timeout $(FLOW_TIMEOUT) \
	  $(YOSYS) -q -l build/$(2)/logs/synth.log -c flow/stages/synth.tcl > /dev/null; \
	  status=$$$$?; echo "$$$$(( $$$$(date +%s) - start )) $(FLOW_TIMEOUT) exit $$$$status" > build/$(2)/logs/synth.seconds; \
	  [ $$$$status = 0 ] || { tail -n 40 build/$(2)/logs/synth.log; exit 1; }
	@cat build/$(2)/reports/synth.rpt

build/$(2)/stamps/floorplan.sha: build/$(2)/1_synth.v $(5) FORCE
	$$(call stamp,$$@,flow/stages/floorplan.tcl flow/$(2)/floorplan.tcl $$($(2)_setup) \
	  constraints/$(2).func.sdc build/$(2)/1_synth.v $(5))

build/$(2)/2_floorplan.odb: build/$(2)/stamps/floorplan.sha
	$$(call openroad_stage,$(2),floorplan)

build/$(2)/stamps/place.sha: build/$(2)/2_floorplan.odb FORCE
	$$(call stamp,$$@,flow/stages/place.tcl $(wildcard flow/$(2)/place.tcl) $$($(2)_setup) constraints/$(2).func.sdc \
	  build/$(2)/2_floorplan.odb)

build/$(2)/3_place.odb: build/$(2)/stamps/place.sha
	$$(call openroad_stage,$(2),place)

build/$(2)/stamps/groute.sha: build/$(2)/3_place.odb FORCE
	$$(call stamp,$$@,flow/stages/groute.tcl $$($(2)_setup) constraints/$(2).func.sdc build/$(2)/3_place.odb)

build/$(2)/3_groute.odb: build/$(2)/stamps/groute.sha
	$$(call openroad_stage,$(2),groute)

build/$(2)/stamps/cts.sha: build/$(2)/3_place.odb $(6) FORCE
	$$(call stamp,$$@,flow/stages/cts.tcl flow/lib/clock.tcl flow/$(2)/clock.tcl scripts/clock_report.tcl $$($(2)_setup) \
	  constraints/$(2).func.sdc build/$(2)/3_place.odb $(6))

build/$(2)/4_cts.odb: build/$(2)/stamps/cts.sha
	$$(call openroad_stage,$(2),cts)
	@cat build/$(2)/reports/cts_clock.rpt

build/$(2)/stamps/route.sha: build/$(2)/4_cts.odb $(6) FORCE
	$$(call stamp,$$@,flow/stages/route.tcl flow/lib/clock.tcl flow/$(2)/clock.tcl scripts/clock_report.tcl $$($(2)_setup) \
	  constraints/$(2).func.sdc build/$(2)/4_cts.odb $(6))

build/$(2)/5_route.odb: build/$(2)/stamps/route.sha
	$$(call openroad_stage,$(2),route)

build/$(2)/stamps/eco.sha: build/$(2)/5_route.odb $(6) FORCE
	$$(call stamp,$$@,flow/stages/eco.tcl $(wildcard flow/$(2)/eco.tcl) flow/lib/clock.tcl scripts/clock_report.tcl $$($(2)_setup) constraints/$(2).func.sdc build/$(2)/5_route.odb $(6))

build/$(2)/5_eco.odb: build/$(2)/stamps/eco.sha
	$$(call openroad_stage,$(2),eco)

build/$(2)/stamps/final.sha: build/$(2)/5_eco.odb $(6) FORCE
	$$(call stamp,$$@,flow/stages/final.tcl flow/stages/final_db.tcl flow/lib/stream.py scripts/clock_report.tcl $$($(2)_setup) \
	  constraints/$(2).func.sdc \
	  build/$(2)/5_eco.odb $(6))

$(2)_final := $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.gds \
  $(foreach corner,slow typical fast,6_final_$(corner).spef),build/$(2)/$(file))

$$($(2)_final) &: build/$(2)/stamps/final.sha
	$$(call openroad_stage,$(2),final)

# Wire ends that the GDS writer's DEF reader loses, added back. The GDS is
# changed in place only where one is found.
build/$(2)/stamps/gds.sha: $$($(2)_final) FORCE
	$$(call stamp,$$@,flow/lib/gds_stubs.py build/$(2)/6_final.def)

build/$(2)/stamps/gds.done: build/$(2)/stamps/gds.sha build/$(2)/6_final.gds
	@timeout $(UTILITY_TIMEOUT) $$(PYTHON_EXE) flow/lib/gds_stubs.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --def build/$(2)/6_final.def --gds build/$(2)/6_final.gds
	@touch $$@

# Hand-off views: Liberty one corner a session, then LEF, netlist, SPEF and SDCs
$(2)_views := build/views/$(2)/$(2).lef $(foreach corner,slow typical fast,build/views/$(2)/$(2)_$(corner).lib)

build/$(2)/stamps/views.sha: $$($(2)_final) build/$(2)/stamps/gds.done FORCE
	$$(call stamp,$$@,flow/stages/views.tcl $$($(2)_setup) constraints/$(2).func.sdc constraints/$(2).shift.sdc \
	  $$($(2)_final))

$$($(2)_views) &: build/$(2)/stamps/views.sha
	$(foreach corner,fast typical slow,$$(call openroad_stage,$(2),views,FLOW_CORNER=$(corner)))

$(1)-synth: build/$(2)/1_synth.v
$(1)-floorplan: build/$(2)/2_floorplan.odb
$(1)-place: build/$(2)/3_place.odb
$(1)-groute: build/$(2)/3_groute.odb
$(1)-cts: build/$(2)/4_cts.odb
$(1)-route: build/$(2)/5_route.odb
$(1)-eco: build/$(2)/5_eco.odb
$(1)-final: build/$(2)/stamps/gds.done
$(1)-views: $$($(2)_views)

$(1)-check: build/$(2)/3_place.odb
	@CHECK_DESIGN=$(2) CHECK_DB=build/$(2)/3_place.odb timeout $(UTILITY_TIMEOUT) $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash \
	  -exit scripts/check_floorplan.tcl

$(1)-clean:
	rm -rf build/$(2)/stamps build/$(2)/logs build/$(2)/reports build/$(2)/*.odb build/$(2)/*.v \
	  build/$(2)/*.def build/$(2)/*.spef build/$(2)/*.gds build/views/$(2)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-groute $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-views \
  $(1)-check $(1)-clean
endef

# Placement views of the partition for the top
chain_abstract := build/dpam_chain/abstract/dpam_chain.lef \
  $(foreach corner,slow typical fast,build/dpam_chain/abstract/dpam_chain_$(corner).lib)

build/dpam_chain/stamps/abstract.sha: build/dpam_chain/3_place.odb FORCE
	$(call stamp,$@,flow/stages/abstract.tcl $(dpam_chain_setup) constraints/dpam_chain.func.sdc build/dpam_chain/3_place.odb)

$(chain_abstract) &: build/dpam_chain/stamps/abstract.sha
	$(foreach corner,slow typical fast,$(call openroad_stage,dpam_chain,abstract,FLOW_CORNER=$(corner)))

# The top's tree and routing take the partition's routed views and GDS
chain_layout := build/views/dpam_chain/dpam_chain.lef \
  $(foreach corner,slow typical fast,build/views/dpam_chain/dpam_chain_$(corner).lib) \
  build/dpam_chain/6_final.gds

$(eval $(call flow_level,chain,dpam_chain,$(chain_rtl),,,))
$(eval $(call flow_level,top,dpam_top,$(top_rtl),$(top_black_boxes),$(chain_abstract),$(chain_layout)))

chain-abstract: $(chain_abstract)

# Hand-off views and layouts of both levels
views: chain-views top-views
layouts: chain-final top-final

# Partition through global placement, for every landing
ci-flow: chain-place

FORCE:

.PHONY: chain-abstract views layouts ci-flow FORCE
