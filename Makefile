# Winnipeg-WFS: build of each level, from synthesis to GDS

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
.DEFAULT_GOAL := all

# speed grades, by the core clock's period in ns (CORE_PERIOD of the constraints)
GRADES := 167mhz 150mhz
CORE_PERIOD_167mhz := 6.0
CORE_PERIOD_150mhz := 6.666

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

# views of the tile that the top reads: its abstract, written from its routed layout
TILE_VIEWS := build/wfs_tile/views
TILE_VIEW_FILES := $(TILE_VIEWS)/wfs_tile.lef $(foreach c,fast typ slow,$(TILE_VIEWS)/wfs_tile_$(c).lib)
MACRO_LIBS_wfs := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/wfs_tile_slow.lib
MACRO_LIBS_FAST_wfs := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/wfs_tile_fast.lib
MACRO_LEFS_wfs := $(SRAM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS)/wfs_tile.lef

.PHONY: all synth floorplan place cts grt route final views check check-flow-bad clean FORCE
STAGES := synth floorplan place cts grt route final
.PHONY: $(foreach l,$(LEVELS),$(foreach s,$(STAGES),$(s)-$(l)) equivalence-$(l) check-layout-$(l))
all: final

synth: $(foreach l,$(LEVELS),synth-$(l))
floorplan: $(foreach l,$(LEVELS),floorplan-$(l))
place: $(foreach l,$(LEVELS),place-$(l))
cts: $(foreach l,$(LEVELS),cts-$(l))
grt: $(foreach l,$(LEVELS),grt-$(l))
route: $(foreach l,$(LEVELS),route-$(l))
final: $(foreach l,$(LEVELS),final-$(l))
views: $(TILE_VIEW_FILES)

# A stage starts again only when the content of its inputs changes: each
# stamp holds their checksums and is rewritten only when those differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# inputs of each stage
synth_inputs_wfs_tile = $(RTL_wfs_tile) tools/synth.tcl constraints/core_period.sdc constraints/wfs_tile_func.sdc constraints/wfs_tile_ports.sdc
synth_inputs_wfs = $(RTL_wfs) tools/synth.tcl constraints/core_period.sdc constraints/wfs_func.sdc constraints/wfs_ports.sdc \
  $(TILE_VIEWS)/wfs_tile.lef $(TILE_VIEWS)/wfs_tile_slow.lib
# Every stage from placement on repairs against the constraints and, at the
# top, the tile's views, so these count as its inputs too.
timing_inputs = constraints/core_period.sdc constraints/$(1)_func.sdc constraints/$(1)_ports.sdc \
  $(if $(filter wfs,$(1)),$(TILE_VIEWS)/wfs_tile.lef $(TILE_VIEWS)/wfs_tile_slow.lib $(TILE_VIEWS)/wfs_tile_fast.lib)
floorplan_inputs = build/$(1)/synth/$(1).v flow/$(1).mk flow/tracks.tcl flow/scan_replace.tcl flow/$(1)_pdn.tcl \
  $(wildcard flow/$(1)_macros.tcl) $(if $(filter wfs,$(1)),flow/revision_ties.tcl) $(timing_inputs)
place_inputs = build/$(1)/floorplan.odb flow/$(1).mk flow/$(1)_pins.tcl $(wildcard flow/$(1)_pin_positions.tcl) \
  flow/$(1)_scan.tcl flow/scan_chains.tcl flow/spare_cells.tcl \
  flow/pre_resize.tcl flow/buffer_tree.tcl flow/scan_enable_tree.tcl flow/bus_trees.tcl flow/input_buffers.tcl flow/share_ties.tcl $(timing_inputs)
cts_inputs = build/$(1)/placed.odb flow/$(1).mk flow/post_cts.tcl flow/cts_aims.tcl tools/cts_options.tcl $(if $(filter wfs,$(1)),flow/scan_reorder.tcl) $(wildcard flow/$(1)_cts.tcl flow/$(1)_post_cts.tcl) \
  $(timing_inputs)
grt_inputs = build/$(1)/cts.odb flow/$(1).mk flow/$(1)_route.tcl flow/grt_repair.tcl tools/hold_repair.tcl $(timing_inputs)
route_inputs = build/$(1)/grt.odb flow/$(1).mk flow/read_extracted.tcl $(wildcard flow/$(1)_eco.tcl) \
  $(if $(filter wfs,$(1)),tools/hold_repair.tcl) $(timing_inputs)
final_inputs = build/$(1)/routed.odb flow/$(1).mk $(if $(filter wfs,$(1)),build/wfs_tile/final.gds)

ORFS_RESULTS = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
ORFS_REPORTS = build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base

# Database, DEF, netlist and timing report of stage $(2) of level $(1), from
# the flow's result $(3)
save_stage = cp $(call ORFS_RESULTS,$(1))/$(3).odb build/$(1)/$(2).odb && \
  STAGE_ODB=build/$(1)/$(2).odb STAGE_DEF=build/$(1)/$(2).def STAGE_NETLIST=build/$(1)/$(2).v \
    $(call layout_script,flow/write_def.tcl) > build/$(1)/$(2)_def.log 2>&1 && \
  LEVEL=$(1) STAGE=$(2) STAGE_ODB=build/$(1)/$(2).odb REPORT=build/$(1)/$(2)_timing.rpt \
    MACRO_LIBS_SLOW="$(MACRO_LIBS_$(1))" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))" \
    $(call layout_script,flow/report_timing.tcl) > build/$(1)/$(2)_timing.log 2>&1 && \
  head -n 7 build/$(1)/$(2)_timing.rpt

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
	$$(call save_stage,$(1),placed,3_place)

build/$(1)/cts.sha: $$(call cts_inputs,$(1)) FORCE
	$$(stamp)

build/$(1)/cts.odb: build/$(1)/cts.sha
	$$(call layout,$(1),do-cts)
	$$(call save_stage,$(1),cts,4_cts)

build/$(1)/grt.sha: $$(call grt_inputs,$(1)) FORCE
	$$(stamp)

build/$(1)/grt.odb: build/$(1)/grt.sha
	$$(call layout,$(1),do-grt)
	$$(call save_stage,$(1),grt,5_1_grt)

build/$(1)/route.sha: $$(call route_inputs,$(1)) FORCE
	$$(stamp)

build/$(1)/routed.odb: build/$(1)/route.sha
	$$(call layout,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$$(call save_stage,$(1),routed,5_route)
	cp $$(call ORFS_REPORTS,$(1))/5_route_drc.rpt build/$(1)/routed_drc.rpt

build/$(1)/final.sha: $$(call final_inputs,$(1)) FORCE
	$$(stamp)

build/$(1)/final.gds: build/$(1)/final.sha
	$$(call layout,$(1),do-finish do-gds)
	$$(call save_stage,$(1),final,6_final)
	cp $$(call ORFS_RESULTS,$(1))/6_final.def build/$(1)/final.def
	cp $$(call ORFS_RESULTS,$(1))/6_final.v build/$(1)/final.v
	cp $$(call ORFS_RESULTS,$(1))/6_final.gds build/$(1)/final.gds

synth-$(1): build/$(1)/synth/$(1).v
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/placed.odb
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/routed.odb
final-$(1): build/$(1)/final.gds
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# abstract of the routed tile for the top, one corner a session
$(TILE_VIEW_FILES) &: build/wfs_tile/routed.odb flow/write_views.tcl flow/handoff_common.tcl
	@mkdir -p $(TILE_VIEWS)
	for corner in fast typ slow; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) STAGE_ODB=$< STAGE_SDC=$(call ORFS_RESULTS,wfs_tile)/5_route.sdc \
	    $(call layout_script,flow/write_views.tcl) > $(TILE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# Equivalence of a level's netlist with its RTL: that of stage EQUIVALENCE_STAGE,
# by default the last one that CI builds
EQUIVALENCE_STAGE ?= routed
define equivalence_rules
equivalence-$(1):
	$$(call equivalence,$(1),build/$(1)/$$(EQUIVALENCE_STAGE).v)
endef
$(foreach l,$(LEVELS),$(eval $(call equivalence_rules,$(l))))

# cells as placed in each final layout, fill, taps, antenna diodes and macros apart
.PHONY: cells
cells: $(foreach l,$(LEVELS),build/$(l)/final.gds)
	python3 scripts/cell_count.py build/wfs_tile/final.def --kinds
	python3 scripts/cell_count.py build/wfs/final.def --kinds --macro wfs_tile --macro $(SRAM)

# layout pictures for the documents, from each level's final DEF
.PHONY: pictures
pictures: doc/wfs_tile.png doc/wfs.png
doc/%.png: build/%/final.gds flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/$*/final.def IMAGE=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl > build/$*/picture.log 2>&1

# Faults of a level's layout at stage CHECK_STAGE that CI fails on
CHECK_STAGE ?= routed
define layout_check_rules
check-layout-$(1):
	LEVEL=$(1) STAGE=$$(CHECK_STAGE) STAGE_ODB=build/$(1)/$$(CHECK_STAGE).odb REPORT=build/$(1)/$$(CHECK_STAGE)_check.rpt \
	  MACRO_LIBS_SLOW="$(MACRO_LIBS_$(1))" $(call layout_script,flow/check_layout.tcl) > build/$(1)/$$(CHECK_STAGE)_check.log 2>&1
	python3 scripts/check_flow.py $(1) $$(CHECK_STAGE)
endef
$(foreach l,$(LEVELS),$(eval $(call layout_check_rules,$(l))))

# worst slack by class of path on stage CLASS_STAGE of each level
CLASS_STAGE ?= routed
define path_class_rules
path-classes-$(1):
	LEVEL=$(1) STAGE=$$(CLASS_STAGE) STAGE_ODB=build/$(1)/$$(CLASS_STAGE).odb REPORT=build/$(1)/$$(CLASS_STAGE)_classes.rpt \
	  MACRO_LIBS_SLOW="$(MACRO_LIBS_$(1))" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))" \
	  $(call layout_script,flow/path_classes.tcl) > build/$(1)/$$(CLASS_STAGE)_classes.log 2>&1 || { tail -n 5 build/$(1)/$$(CLASS_STAGE)_classes.log; exit 1; }
	cat build/$(1)/$$(CLASS_STAGE)_classes.rpt
endef
$(foreach l,$(LEVELS),$(eval $(call path_class_rules,$(l))))
.PHONY: $(foreach l,$(LEVELS),path-classes-$(l))

# worst setup path of each pipeline stage on stage STAGE_PATHS_STAGE of each level
STAGE_PATHS_STAGE ?= placed
define stage_path_rules
stage-paths-$(1):
	LEVEL=$(1) STAGE=$$(STAGE_PATHS_STAGE) STAGE_ODB=build/$(1)/$$(STAGE_PATHS_STAGE).odb REPORT=build/$(1)/$$(STAGE_PATHS_STAGE)_stage_paths.rpt \
	  MACRO_LIBS_SLOW="$(MACRO_LIBS_$(1))" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))" \
	  $(call layout_script,flow/stage_paths.tcl) > build/$(1)/$$(STAGE_PATHS_STAGE)_stage_paths.log 2>&1 \
	  || { tail -n 5 build/$(1)/$$(STAGE_PATHS_STAGE)_stage_paths.log; rm -f build/$(1)/$$(STAGE_PATHS_STAGE)_stage_paths.rpt*; exit 1; }
	rm -f build/$(1)/$$(STAGE_PATHS_STAGE)_stage_paths.spef*
	cat build/$(1)/$$(STAGE_PATHS_STAGE)_stage_paths.rpt
endef
$(foreach l,$(LEVELS),$(eval $(call stage_path_rules,$(l))))
.PHONY: $(foreach l,$(LEVELS),stage-paths-$(l)) stage-paths-bad

# the stage paths on the placed tile with one stage's pattern spoiled, which must fail
STAGE_PATHS_BAD := build/checks/stage_paths_bad
stage-paths-bad:
	rm -rf $(STAGE_PATHS_BAD) && mkdir -p $(STAGE_PATHS_BAD)
	cp flow/set_rc.tcl flow/read_extracted.tcl $(STAGE_PATHS_BAD)/
	sed 's/g_lane\*\.u_lane\.part_\*/g_lane*.u_lane.partial_*/' flow/stage_paths.tcl > $(STAGE_PATHS_BAD)/stage_paths.tcl
	grep -q 'partial_' $(STAGE_PATHS_BAD)/stage_paths.tcl
	if LEVEL=wfs_tile STAGE=placed STAGE_ODB=build/wfs_tile/placed.odb REPORT=$(STAGE_PATHS_BAD)/placed_stage_paths.rpt \
	  $(call layout_script,$(STAGE_PATHS_BAD)/stage_paths.tcl) > $(STAGE_PATHS_BAD)/run.log 2>&1; then exit 1; fi
	grep 'no register matches' $(STAGE_PATHS_BAD)/run.log
	@echo "the stage paths failed on their spoiled pattern"

# The flow check on spoiled inputs, which it must fail: a constraint on a
# port that the tile lacks, and a timing report with a setup miss.
FLOW_BAD := build/checks/flow_bad
check-flow-bad: build/wfs_tile/routed.odb
	rm -rf $(FLOW_BAD) && mkdir -p $(FLOW_BAD)/wfs_tile
	sed 's/^set tile_mode func/set_false_path -from [get_ports no_such_port]\n&/' constraints/wfs_tile_func.sdc > $(FLOW_BAD)/func.sdc
	CHECK_SDC=$(FLOW_BAD)/func.sdc LEVEL=wfs_tile STAGE=routed STAGE_ODB=build/wfs_tile/routed.odb \
	  REPORT=$(FLOW_BAD)/wfs_tile/routed_check.rpt $(call layout_script,flow/check_layout.tcl) > $(FLOW_BAD)/check.log 2>&1
	sed 's/^wns .*/wns -0.100 ns (setup, slow)/' build/wfs_tile/routed_timing.rpt > $(FLOW_BAD)/wfs_tile/routed_timing.rpt
	cp build/wfs_tile/routed_drc.rpt $(FLOW_BAD)/wfs_tile/
	if python3 scripts/check_flow.py wfs_tile routed --build $(FLOW_BAD) --pending /dev/null > $(FLOW_BAD)/result.log; then exit 1; fi
	cat $(FLOW_BAD)/result.log
	grep -q '^FAIL  unmatched_constraints: 2' $(FLOW_BAD)/result.log
	grep -q '^FAIL  setup slack at the slow corner: -0.100 ns' $(FLOW_BAD)/result.log
	@echo "the flow check failed on its spoiled inputs"

# share of flops behind clock gates in each placed level
.PHONY: check-gating
checks: check-gating
check-gating: $(NETLISTS)
	python3 scripts/check_gating.py $(NETLISTS)

# The RTL elaborated and linted at 2, 4 and 5 lanes, each from a copy of the
# package, with the kit's cell and SRAM models for the wrapped cells
LINT_MODELS := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v $(SRAM_DIR)/verilog/$(SRAM).v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
lint_rtl = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module wfs $(1) $(LINT_MODELS)
.PHONY: lanes lanes-bad
lanes:
	@for lanes in 2 4 5; do \
	  mkdir -p build/lanes/$$lanes && sed 's/LANES = [0-9]*/LANES = '$$lanes'/' rtl/wfs_pkg.sv > build/lanes/$$lanes/wfs_pkg.sv && \
	  grep -q "LANES = $$lanes;" build/lanes/$$lanes/wfs_pkg.sv && \
	  $(call lint_rtl,build/lanes/$$lanes/wfs_pkg.sv $(filter-out rtl/wfs_pkg.sv,$(RTL))) > build/lanes/$$lanes/lint.log 2>&1 && \
	  echo "LANES = $$lanes: elaborates" || { cat build/lanes/$$lanes/lint.log; echo "LANES = $$lanes: FAIL"; exit 1; }; \
	done

# the same lint on a copy of the RTL without its synchronizer, which it must fail
lanes-bad:
	rm -rf build/lanes/bad && mkdir -p build/lanes/bad && cp rtl/*.sv build/lanes/bad/
	rm build/lanes/bad/wfs_sync.sv
	if $(call lint_rtl,build/lanes/bad/wfs_pkg.sv $$(ls build/lanes/bad/*.sv | grep -v wfs_pkg)) > build/lanes/bad/lint.log 2>&1; then exit 1; fi
	grep -q "Cannot find .*wfs_sync" build/lanes/bad/lint.log
	@echo "the lint failed on its spoiled input"

# Sign-off of every level from this checkout: build to GDS, the sign-off
# command on each level and the project's own checks on the final layouts
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

check: place
	python3 scripts/check_floorplan.py wfs_tile build/wfs_tile/placed.def
	python3 scripts/check_floorplan.py wfs build/wfs/placed.def

clean:
	rm -rf $(foreach l,$(LEVELS),build/$(l)) build/flat

# hand-off views of each level, and flat timing across the hierarchy
include flow/handoff.mk
include flow/integration.mk
include flow/clock.mk
include flow/repair.mk
include flow/antenna.mk
include flow/spare.mk
include flow/eco.mk
include eco/trial/test.mk
