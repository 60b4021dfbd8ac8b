# Hand-off: views, merged layout and manifest from one make signoff run.
# The targets read the build as it is and never rebuild it.

HANDOFF_RUN ?= local

# NAME=SOURCE of every file but the merged GDS
handoff_files := $(foreach level,dpam_chain dpam_top, \
  $(level)/$(level).lef=build/views/$(level)/$(level).lef \
  $(foreach corner,slow typical fast,$(level)/$(level)_$(corner).lib=build/views/$(level)/$(level)_$(corner).lib) \
  $(level)/$(level).v=build/$(level)/6_final.v \
  $(foreach corner,slow typical fast,$(level)/$(level)_$(corner).spef=build/$(level)/6_final_$(corner).spef) \
  $(foreach mode,func shift,$(level)/$(level).$(mode).sdc=constraints/$(level).$(mode).sdc))

# The ASAP7 SRAMs have no layout in the kit, so their cells stay empty in
# every GDS; they count here by their instances.
handoff_layout := --top dpam_top --gds build/dpam_top/6_final.gds --netlist build/dpam_top/6_final.v \
  --partition dpam_chain --partition-gds build/dpam_chain/6_final.gds --partition-netlist build/dpam_chain/6_final.v \
  --srams 'fakeram.*' --partition-count 4 --sram-count 40 \
  --stamp build/dpam_chain/stamps/views.sha --stamp build/dpam_top/stamps/views.sha \
  --stamp build/dpam_top/stamps/final.sha

# $(call handoff_build,OUT,LAYOUT,FILES)
define handoff_build
	timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff_build.py --out $(1) --run '$(HANDOFF_RUN)' $(2) $(3)
endef

handoff:
	@rm -rf build/handoff
	@$(call handoff_build,build/handoff,$(handoff_layout),$(handoff_files))

# $(call handoff_bad,CASE,LAYOUT,FILES,MESSAGE): must fail with MESSAGE
define handoff_bad
	@rm -rf build/h2/$(1)
	@mkdir -p build/h2/$(1)
	@if $(call handoff_build,build/h2/$(1)/handoff,$(2),$(3)) > build/h2/$(1)/handoff.txt 2>&1; then \
	  cat build/h2/$(1)/handoff.txt; echo "handoff passed on $(1)"; exit 1; \
	elif grep -q "$(strip $(4))" build/h2/$(1)/handoff.txt; then \
	  grep "$(strip $(4))\|no manifest" build/h2/$(1)/handoff.txt; echo "handoff failed on $(1), as it must"; \
	else \
	  cat build/h2/$(1)/handoff.txt; echo "handoff did not fail on $(1) with: $(strip $(4))"; exit 1; \
	fi
endef

# Must fail: the partition's slow Liberty empty, then a top GDS with one
# capture SRAM deleted
handoff-bad:
	$(call handoff_bad,empty_liberty,$(handoff_layout),\
	  $(subst =build/views/dpam_chain/dpam_chain_slow.lib,=tests/cases/handoff_empty.lib,$(handoff_files)),\
	  ^handoff: empty tests/cases/handoff_empty.lib)
	@mkdir -p build/h2
	timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) tests/cases/handoff_drop_instance.py build/dpam_top/6_final.gds \
	  dpam_top fakeram_256x128 build/h2/dpam_top_drop_sram.gds
	$(call handoff_bad,dropped_sram,\
	  $(subst --gds build/dpam_top/6_final.gds,--gds build/h2/dpam_top_drop_sram.gds,$(handoff_layout)),\
	  $(handoff_files),^handoff: fakeram_256x128: 3 in build/h2/dropped_sram/handoff/dpam_top.gds but 4 in the netlists)

.PHONY: handoff handoff-bad
