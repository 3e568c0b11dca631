# Winnipeg-WFS: build of each level, from synthesis to placement

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
.DEFAULT_GOAL := all
include tools/tools.mk
include tools/checks.mk

LEVELS := wfs_tile wfs
RTL := rtl/wfs_pkg.sv $(filter-out rtl/wfs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
WRAPPERS := rtl/wfs_clock_gate.sv rtl/wfs_sync.sv rtl/wfs_reset_sync.sv rtl/wfs_sram.sv
TILE_RTL := $(sort $(wildcard rtl/wfs_tile*.sv))

# sources by level; the top reads the tile as a cell of its timing view
RTL_wfs_tile := rtl/wfs_pkg.sv $(WRAPPERS) $(TILE_RTL)
RTL_wfs := $(filter-out $(TILE_RTL),$(RTL))
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist

# views of the tile that the top reads: its abstract, written from its placement
TILE_VIEWS := build/wfs_tile/views
MACRO_LIBS_wfs := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/wfs_tile_slow.lib
MACRO_LEFS_wfs := $(SRAM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS)/wfs_tile.lef

.PHONY: all synth floorplan place check clean FORCE $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) place-$(l) equivalence-$(l))
all: place

synth: $(foreach l,$(LEVELS),synth-$(l))
floorplan: $(foreach l,$(LEVELS),floorplan-$(l))
place: $(foreach l,$(LEVELS),place-$(l))

# A stage starts again only when the content of its inputs changes: each
# stamp holds their checksums and is rewritten only when those differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# inputs of each stage
synth_inputs_wfs_tile = $(RTL_wfs_tile) tools/synth.tcl constraints/wfs_tile_func.sdc constraints/wfs_tile_ports.sdc
synth_inputs_wfs = $(RTL_wfs) tools/synth.tcl constraints/wfs_func.sdc constraints/wfs_ports.sdc \
  $(TILE_VIEWS)/wfs_tile.lef $(TILE_VIEWS)/wfs_tile_slow.lib
floorplan_inputs = build/$(1)/synth/$(1).v flow/$(1).mk flow/scan_replace.tcl flow/$(1)_pdn.tcl \
  $(wildcard flow/$(1)_macros.tcl) constraints/$(1)_func.sdc constraints/$(1)_ports.sdc \
  $(if $(filter wfs,$(1)),$(TILE_VIEWS)/wfs_tile.lef $(TILE_VIEWS)/wfs_tile_slow.lib)
place_inputs = build/$(1)/floorplan.odb flow/$(1).mk flow/$(1)_pins.tcl flow/$(1)_scan.tcl flow/scan_chains.tcl

ORFS_RESULTS = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

define level_rules
build/$(1)/synth/inputs.sha: $$(synth_inputs_$(1)) FORCE
	$$(stamp)

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha
	@mkdir -p $$(@D)
	$$(call synthesize,$(1),build/$(1)/synth)
	@tail -n 12 build/$(1)/synth/results.txt

build/$(1)/floorplan.sha: $$(call floorplan_inputs,$(1)) FORCE
	$$(stamp)

build/$(1)/floorplan.odb: build/$(1)/floorplan.sha
	$$(call layout,$(1),do-yosys do-1_synth do-floorplan)
	cp $$(call ORFS_RESULTS,$(1))/2_floorplan.odb $$@
	STAGE_ODB=$$@ STAGE_DEF=build/$(1)/floorplan.def STAGE_NETLIST=build/$(1)/floorplan.v $$(call layout_script,flow/write_def.tcl)

build/$(1)/place.sha: $$(call place_inputs,$(1)) FORCE
	$$(stamp)

build/$(1)/placed.odb: build/$(1)/place.sha
	$$(call layout,$(1),do-place)
	cp $$(call ORFS_RESULTS,$(1))/3_place.odb $$@
	STAGE_ODB=$$@ STAGE_DEF=build/$(1)/placed.def STAGE_NETLIST=build/$(1)/placed.v $$(call layout_script,flow/write_def.tcl)
	LEVEL=$(1) STAGE_ODB=$$@ REPORT=build/$(1)/placed_timing.rpt $$(call layout_script,flow/report_timing.tcl)

synth-$(1): build/$(1)/synth/$(1).v
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/placed.odb
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# abstract of the placed tile for the top, one corner a session
$(TILE_VIEWS)/wfs_tile.lef $(TILE_VIEWS)/wfs_tile_slow.lib: build/wfs_tile/placed.odb
	@mkdir -p $(TILE_VIEWS)
	for corner in fast typ slow; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) STAGE_ODB=$< STAGE_SDC=$(call ORFS_RESULTS,wfs_tile)/3_place.sdc \
	    $(call layout_script,flow/write_views.tcl) > $(TILE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# equivalence of the last netlist of each level with its RTL
define equivalence_rules
equivalence-$(1): build/$(1)/placed.odb
	$$(call equivalence,$(1),build/$(1)/placed.v)
endef
$(foreach l,$(LEVELS),$(eval $(call equivalence_rules,$(l))))

# share of flops behind clock gates in each placed level
.PHONY: check-gating
checks: check-gating
check-gating: build/wfs_tile/placed.v build/wfs/placed.v
	python3 scripts/check_gating.py build/wfs_tile/placed.v build/wfs/placed.v

check: place
	python3 scripts/check_floorplan.py wfs_tile build/wfs_tile/placed.def
	python3 scripts/check_floorplan.py wfs build/wfs/placed.def

clean:
	rm -rf $(foreach l,$(LEVELS),build/$(l))
