# Hand-off figures: IR, power and timing tables and pictures for the documents

# Inputs of one run. RUN names the run in runs/, and COMMIT the commit that
# made it (HEAD unless told).
FIGURES_CHAIN ?= build/signoff/dpam_chain
FIGURES_TOP ?= build/signoff/dpam_top
FIGURES_TOP_NAME ?= dpam_top
FIGURES_POWER ?= build/power/final
FIGURES_FLAT ?= build/flat/final
FIGURES_RESULTS ?= doc/results.rst
FIGURES_IMAGES ?= doc/images
FIGURES_WORK ?= build/figures
COMMIT ?= $(shell git rev-parse --short HEAD)

# $(call figures_run,RUN,CHAIN,POWER,RESULTS,IMAGES)
figures_run = $(PYTHON_EXE) scripts/figures.py --run "$(1)" --commit "$(COMMIT)" \
  --chain $(2) --top $(FIGURES_TOP) --top-name $(FIGURES_TOP_NAME) --power $(3) --flat $(FIGURES_FLAT) \
  --results $(4) --images $(5)

figures:
	@if [ -z "$(RUN)" ]; then echo "figures: name the run, for example make figures RUN=r08"; exit 1; fi
	@$(call figures_run,$(RUN),$(FIGURES_CHAIN),$(FIGURES_POWER),$(FIGURES_RESULTS),$(FIGURES_IMAGES))

# $(call figures_copy,FOLDER,COPY,BROKEN,CASE): COPY links every entry of
# FOLDER but BROKEN, which is the file CASE from tests/cases
define figures_copy
	@rm -rf $(2)
	@mkdir -p $(2)
	@if [ ! -d $(1) ]; then echo "figures-bad: no folder $(1)"; exit 1; fi
	@for entry in $(abspath $(1))/*; do \
	  [ "$$(basename $$entry)" = "$(3)" ] || ln -s $$entry $(2)/; \
	done
	@cp tests/cases/$(4) $(2)/$(3)
endef

# $(call figures_expect_fail,NAME,CHAIN,POWER,PATTERN): the generator must
# stop with PATTERN and write nothing
define figures_expect_fail
	@if $(call figures_run,figures-bad,$(2),$(3),$(FIGURES_WORK)/bad/$(1).rst,$(FIGURES_WORK)/bad/$(1)_images) \
	  > $(FIGURES_WORK)/bad/$(1).log 2>&1; then \
	  echo "figures passed on $(1)"; exit 1; \
	elif ! grep -q "$(4)" $(FIGURES_WORK)/bad/$(1).log; then \
	  cat $(FIGURES_WORK)/bad/$(1).log; echo "figures did not fail on $(1) with: $(4)"; exit 1; \
	elif [ -e $(FIGURES_WORK)/bad/$(1).rst ] || [ -e $(FIGURES_WORK)/bad/$(1)_images ]; then \
	  echo "figures wrote results on $(1)"; exit 1; \
	else \
	  grep -m 1 "$(4)" $(FIGURES_WORK)/bad/$(1).log; echo "figures failed on $(1), as it must"; \
	fi
endef

# Must fail: the partition's report.json cut short, then an idle-power log
# without its idle window
figures-bad:
	@rm -rf $(FIGURES_WORK)/bad
	@mkdir -p $(FIGURES_WORK)/bad
	$(call figures_copy,$(FIGURES_CHAIN),$(FIGURES_WORK)/bad/chain,report.json,figures_truncated_report.json)
	$(call figures_expect_fail,truncated_report,$(FIGURES_WORK)/bad/chain,$(FIGURES_POWER),report.json is not complete JSON)
	$(call figures_copy,$(FIGURES_POWER),$(FIGURES_WORK)/bad/power,idle_power.log,figures_idle_power_no_idle.log)
	$(call figures_expect_fail,idle_power_no_idle,$(FIGURES_CHAIN),$(FIGURES_WORK)/bad/power,no FIGURE idle_cell_power_mw)

.PHONY: figures figures-bad
