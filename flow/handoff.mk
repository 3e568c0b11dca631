# Hand-off views of each level, and flat timing of the top with its tiles

# Final layouts are read from HANDOFF_FROM/LEVEL, and the views are written
# to HANDOFF_TO/LEVEL/handoff. The final stage writes its database and GDS
# together, so the GDS stands for both.
HANDOFF_FROM ?= build
HANDOFF_TO ?= build
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
handoff_dir = $(HANDOFF_TO)/$(1)/handoff
handoff_logs = $(HANDOFF_TO)/$(1)/handoff_logs
final_layout = $(HANDOFF_FROM)/$(1)/final.gds

handoff_files = $(addprefix $(call handoff_dir,$(1))/$(1),.gds .v .lef \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).spef) $(foreach m,$(HANDOFF_MODES),_$(m).sdc) \
  $(if $(filter wfs_tile,$(1)),$(foreach c,$(HANDOFF_CORNERS),_$(c).lib)))

.PHONY: handoff $(foreach l,$(LEVELS),handoff-$(l)) flat-timing flat-timing-sessions flat-timing-bad
handoff: $(foreach l,$(LEVELS),handoff-$(l))

define handoff_rules
handoff-$(1): $$(call handoff_files,$(1))

$(call handoff_dir,$(1))/$(1).gds: $(call final_layout,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1))/$(1).v: $(call final_layout,$(1)) flow/write_netlist.tcl
	@mkdir -p $$(@D) $(call handoff_logs,$(1))
	NETLIST=$$@ STAGE_ODB=$(HANDOFF_FROM)/$(1)/final.odb $$(call layout_script,flow/write_netlist.tcl) > $(call handoff_logs,$(1))/netlist.log 2>&1

# parasitics, one corner a session
$(call handoff_dir,$(1))/$(1)_%.spef: $(call final_layout,$(1)) flow/write_spef.tcl
	@mkdir -p $$(@D) $(call handoff_logs,$(1))
	SPEF_CORNER=$$* SPEF=$$@ STAGE_ODB=$(HANDOFF_FROM)/$(1)/final.odb $$(call layout_script,flow/write_spef.tcl) > $(call handoff_logs,$(1))/spef_$$*.log 2>&1

# constraints of a mode, against the extracted layout at both corners
$(call handoff_dir,$(1))/$(1)_%.sdc: $(call final_layout,$(1)) constraints/$(1)_%.sdc constraints/$(1)_ports.sdc \
    $(call handoff_dir,$(1))/$(1)_slow.spef $(call handoff_dir,$(1))/$(1)_fast.spef $$(MACRO_LIBS_$(1)) $$(MACRO_LIBS_FAST_$(1)) flow/write_sdc.tcl
	@mkdir -p $$(@D) $(call handoff_logs,$(1))
	LEVEL=$(1) SDC_MODE=$$* STAGE_ODB=$(HANDOFF_FROM)/$(1)/final.odb MACRO_LIBS_SLOW="$$(MACRO_LIBS_$(1))" MACRO_LIBS_FAST="$$(MACRO_LIBS_FAST_$(1))" \
	  SPEF_SLOW=$(call handoff_dir,$(1))/$(1)_slow.spef SPEF_FAST=$(call handoff_dir,$(1))/$(1)_fast.spef SDC=$$@ \
	  $$(call layout_script,flow/write_sdc.tcl) > $(call handoff_logs,$(1))/sdc_$$*.log 2>&1
endef
$(foreach l,$(LEVELS),$(eval $(call handoff_rules,$(l))))

# the tile's abstract and timing views, as the top reads them
$(call handoff_dir,wfs_tile)/wfs_tile.lef: $(TILE_VIEWS)/wfs_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_dir,wfs_tile)/wfs_tile_%.lib: $(TILE_VIEWS)/wfs_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the top's abstract, from its final layout
$(call handoff_dir,wfs)/wfs.lef: $(call final_layout,wfs) flow/write_lef.tcl
	@mkdir -p $(@D) $(call handoff_logs,wfs)
	LEF=$@ STAGE_ODB=$(HANDOFF_FROM)/wfs/final.odb $(call layout_script,flow/write_lef.tcl) > $(call handoff_logs,wfs)/lef.log 2>&1

# Flat timing of the top with its tiles, from both levels' netlists and
# SPEFs and the top's constraints. CORNER and MODE in a path stand for each
# corner and mode. A session per mode and corner writes FLAT_DIR/MODE_CORNER.txt
# (figures), .rpt (paths), .log and .status; the summary then judges them all.
FLAT_DIR ?= build/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= $(call handoff_dir,wfs)/wfs.v
FLAT_TILE_NETLIST ?= $(call handoff_dir,wfs_tile)/wfs_tile.v
FLAT_TOP_SPEF ?= $(call handoff_dir,wfs)/wfs_CORNER.spef
FLAT_TILE_SPEF ?= $(call handoff_dir,wfs_tile)/wfs_tile_CORNER.spef
FLAT_SDC ?= $(call handoff_dir,wfs)/wfs_MODE.sdc

# The tiles are timed through their netlists: of the top's macro views only
# the SRAM's stay.
flat_macro_libs = $(filter-out $(TILE_VIEWS)/%,$(if $(filter slow,$(1)),$(MACRO_LIBS_wfs),$(MACRO_LIBS_FAST_wfs)))
flat_macro_lefs = $(filter-out $(TILE_VIEWS)/%,$(MACRO_LEFS_wfs))
flat_inputs = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(foreach m,$(FLAT_MODES),$(subst MODE,$(m),$(FLAT_SDC))) \
  $(foreach c,$(FLAT_CORNERS),$(subst CORNER,$(c),$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF)))

# session of mode $(1) at corner $(2)
flat_session = echo "flat timing, $(1) mode at the $(2) corner"; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_MACRO_LIBS="$(call flat_macro_libs,$(2))" FLAT_MACRO_LEFS="$(flat_macro_lefs)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) FLAT_TILE_SPEF=$(subst CORNER,$(2),$(FLAT_TILE_SPEF)) \
  FLAT_SDC=$(subst MODE,$(1),$(FLAT_SDC)) FLAT_FIGURES=$(FLAT_DIR)/$(1)_$(2).txt FLAT_PATHS=$(FLAT_DIR)/$(1)_$(2).rpt \
  $(call layout_script,flow/flat_timing.tcl) > $(FLAT_DIR)/$(1)_$(2).log 2>&1; echo $$? > $(FLAT_DIR)/$(1)_$(2).status

flat-timing: $(flat_inputs) flow/flat_timing.tcl scripts/check_flat_timing.py
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-sessions

# Every session runs, also after one fails, so that the summary sees them all.
flat-timing-sessions:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@$(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(call flat_session,$(m),$(c));))
	python3 scripts/check_flat_timing.py $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) > $(FLAT_DIR)/summary.txt; \
	  status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

# Flat timing on spoiled inputs, which it must fail: the tile's capacitance
# ten times the slow corner's, and the top's SPEF missing at the fast corner.
FLAT_BAD := build/checks/flat_bad
flat-timing-bad: $(flat_inputs)
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	awk 'NR < 20 && /^\*C_UNIT / { $$2 = $$2 * 10 } { print }' $(subst CORNER,slow,$(FLAT_TILE_SPEF)) > $(FLAT_BAD)/wfs_tile_slow.spef
	grep -m 1 '^\*C_UNIT' $(FLAT_BAD)/wfs_tile_slow.spef
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-sessions FLAT_DIR=$(FLAT_BAD)/capacitance FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_TILE_SPEF=$(FLAT_BAD)/wfs_tile_CORNER.spef; then exit 1; fi
	grep -q '^FAIL  func  slow  setup' $(FLAT_BAD)/capacitance/summary.txt
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-sessions FLAT_DIR=$(FLAT_BAD)/missing FLAT_MODES=func FLAT_CORNERS=fast \
	  FLAT_TOP_SPEF=$(FLAT_BAD)/no_such_CORNER.spef; then exit 1; fi
	grep -q '^FAIL  func  fast  missing' $(FLAT_BAD)/missing/summary.txt
	@echo "flat timing failed on its spoiled inputs"
