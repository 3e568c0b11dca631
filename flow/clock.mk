# Clock network of each level at each corner, from a finished build and a
# power run's activity

# The build is read from CLOCK_FROM and the figures are written to CLOCK_TO:
# a file per level and corner, summary.txt and clock.rst. CLOCK_GRADE picks
# the speed grade's constraints and full-load power run (make power).
CLOCK_GRADE ?= 167mhz
CLOCK_FROM ?= build
CLOCK_ACTIVITY ?= $(CLOCK_FROM)/power/$(CLOCK_GRADE)/workload_pins.saif
CLOCK_TO ?= build/clock/$(CLOCK_GRADE)
CLOCK_CORNERS := slow typ fast

# Inputs are named by their absolute paths, which no rule of the build
# matches, so that the figures never start a layout step.
clock_from := $(abspath $(CLOCK_FROM))
clock_top := $(clock_from)/wfs/handoff
clock_tile := $(clock_from)/wfs_tile/handoff
clock_tile_spef = $(clock_from)/wfs_tile/final_timing.spef$(if $(filter typ,$(1)),,.$(1))
clock_views := $(clock_top)/wfs_timing.v $(clock_tile)/wfs_tile_timing.v

CLOCK_INPUTS := $(clock_from)/wfs_tile/final.odb $(foreach c,$(CLOCK_CORNERS),$(call clock_tile_spef,$(c))) \
  $(clock_views) $(clock_top)/wfs_func_$(CLOCK_GRADE).sdc \
  $(foreach c,$(CLOCK_CORNERS),$(clock_top)/wfs_$(c).spef $(clock_tile)/wfs_tile_$(c).spef) $(abspath $(CLOCK_ACTIVITY))
CLOCK_SCRIPTS := flow/clock_figures.tcl flow/integration_common.tcl scripts/clock_summary.py scripts/integration_summary.py

clock_env = FLOW_HOME=$(FLOW_HOME) SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR) HANDOFF_TOP=$(clock_top) HANDOFF_TILE=$(clock_tile) \
  HANDOFF_GRADE=$(CLOCK_GRADE) CORE_PERIOD=$(CORE_PERIOD_$(CLOCK_GRADE)) TILE_ODB=$(clock_from)/wfs_tile/final.odb ACTIVITY=$(abspath $(CLOCK_ACTIVITY)) ACTIVITY_SCOPE=wfs_tb/dut
clock_summary = python3 scripts/clock_summary.py $(1) --views $(clock_views) --rst $(1)/clock.rst --grade $(CLOCK_GRADE)

.PHONY: clock-figures clock-figures-bad
clock-figures: $(CLOCK_INPUTS) $(CLOCK_SCRIPTS)
	rm -rf $(CLOCK_TO) && mkdir -p $(CLOCK_TO)
	@$(foreach c,$(CLOCK_CORNERS),for level in wfs_tile wfs; do \
	  start=$$(date +%s); \
	  CLOCK_LEVEL=$$level CLOCK_CORNER=$(c) TILE_SPEF=$(call clock_tile_spef,$(c)) CLOCK_FIGURES=$(CLOCK_TO)/$${level}_$(c).txt \
	    $(clock_env) $(call layout_script,flow/clock_figures.tcl) > $(CLOCK_TO)/$${level}_$(c).log 2>&1 || \
	    { tail -n 5 $(CLOCK_TO)/$${level}_$(c).log; exit 1; }; \
	  echo "clock network of $$level at the $(c) corner: $$(( $$(date +%s) - start )) s"; \
	done;)
	$(call clock_summary,$(CLOCK_TO)) > $(CLOCK_TO)/summary.txt; status=$$?; cat $(CLOCK_TO)/summary.txt; exit $$status

# The summary on the last figures, spoiled on purpose: the top's typical
# corner loses its power section.
CLOCK_BAD := $(CLOCK_TO)/bad
clock-figures-bad:
	rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	cp $(CLOCK_TO)/wfs*.txt $(CLOCK_BAD)/
	grep -v '^power ' $(CLOCK_TO)/wfs_typ.txt > $(CLOCK_BAD)/wfs_typ.txt
	if $(call clock_summary,$(CLOCK_BAD)) > $(CLOCK_BAD)/result.log; then cat $(CLOCK_BAD)/result.log; exit 1; fi
	cat $(CLOCK_BAD)/result.log
	grep -q '^FAIL  wfs_typ.txt: no power section' $(CLOCK_BAD)/result.log
	@echo "the clock summary failed on its spoiled input"
