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
final_sdc = $(HANDOFF_FROM)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/6_final.sdc

# Every view names in its header the commit and the run that made it (the
# GDS aside). A release or a sign-off run sets HANDOFF_RUN.
HANDOFF_RUN ?= local
HANDOFF_COMMIT := $(or $(shell git rev-parse --short HEAD 2>/dev/null),unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo -dirty)
export HANDOFF_RUN HANDOFF_COMMIT

# macros' timing views at each corner
MACRO_LIBS_TYP_wfs := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE_VIEWS)/wfs_tile_typ.lib
macro_libs = $(MACRO_LIBS_$(if $(filter slow,$(2)),,$(if $(filter fast,$(2)),FAST_,TYP_))$(1))

# The constraints come once for each mode and speed grade (LEVEL_MODE_GRADE.sdc).
# Both grades share every other view: the Liberty views come out the same
# from either grade's constraints.
handoff_files = $(addprefix $(call handoff_dir,$(1))/$(1),.gds .v _timing.v _physical.v .lef \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).spef _$(c).lib) $(foreach m,$(HANDOFF_MODES),$(foreach g,$(GRADES),_$(m)_$(g).sdc)))

.PHONY: handoff $(foreach l,$(LEVELS),handoff-$(l)) flat-timing flat-timing-sessions flat-timing-bad
handoff: $(foreach l,$(LEVELS),handoff-$(l))

define handoff_rules
handoff-$(1): $$(call handoff_files,$(1))

$(call handoff_dir,$(1))/$(1).gds: $(call final_layout,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

# logical, timing and physical netlists
$(addprefix $(call handoff_dir,$(1))/$(1),.v _timing.v _physical.v) &: $(call final_layout,$(1)) \
    flow/write_netlist.tcl flow/handoff_common.tcl
	@mkdir -p $$(@D) $(call handoff_logs,$(1))
	NETLIST=$(call handoff_dir,$(1))/$(1).v NETLIST_TIMING=$(call handoff_dir,$(1))/$(1)_timing.v \
	  NETLIST_PHYSICAL=$(call handoff_dir,$(1))/$(1)_physical.v STAGE_ODB=$(HANDOFF_FROM)/$(1)/final.odb \
	  $$(call layout_script,flow/write_netlist.tcl) > $(call handoff_logs,$(1))/netlist.log 2>&1

# parasitics, one corner a session
$(call handoff_dir,$(1))/$(1)_%.spef: $(call final_layout,$(1)) flow/write_spef.tcl flow/handoff_common.tcl
	@mkdir -p $$(@D) $(call handoff_logs,$(1))
	SPEF_CORNER=$$* SPEF=$$@ STAGE_ODB=$(HANDOFF_FROM)/$(1)/final.odb $$(call layout_script,flow/write_spef.tcl) > $(call handoff_logs,$(1))/spef_$$*.log 2>&1
endef
$(foreach l,$(LEVELS),$(eval $(call handoff_rules,$(l))))

# constraints of mode $(2) at grade $(3), against the extracted layout at both corners
define handoff_sdc_rule
$(call handoff_dir,$(1))/$(1)_$(2)_$(3).sdc: $(call final_layout,$(1)) constraints/core_period.sdc constraints/$(1)_$(2).sdc \
    constraints/$(1)_ports.sdc $(call handoff_dir,$(1))/$(1)_slow.spef $(call handoff_dir,$(1))/$(1)_fast.spef \
    $$(MACRO_LIBS_$(1)) $$(MACRO_LIBS_FAST_$(1)) flow/write_sdc.tcl flow/handoff_common.tcl
	@mkdir -p $$(@D) $(call handoff_logs,$(1))
	CORE_PERIOD=$(CORE_PERIOD_$(3)) SDC_GRADE=$(3) LEVEL=$(1) SDC_MODE=$(2) STAGE_ODB=$(HANDOFF_FROM)/$(1)/final.odb \
	  MACRO_LIBS_SLOW="$$(MACRO_LIBS_$(1))" MACRO_LIBS_FAST="$$(MACRO_LIBS_FAST_$(1))" \
	  SPEF_SLOW=$(call handoff_dir,$(1))/$(1)_slow.spef SPEF_FAST=$(call handoff_dir,$(1))/$(1)_fast.spef SDC=$$@ \
	  $$(call layout_script,flow/write_sdc.tcl) > $(call handoff_logs,$(1))/sdc_$(2)_$(3).log 2>&1
endef
$(foreach l,$(LEVELS),$(foreach m,$(HANDOFF_MODES),$(foreach g,$(GRADES),$(eval $(call handoff_sdc_rule,$(l),$(m),$(g))))))

# The tile's abstract and timing views are those that the top was built
# with.
$(call handoff_dir,wfs_tile)/wfs_tile.lef: $(TILE_VIEWS)/wfs_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_dir,wfs_tile)/wfs_tile_%.lib: $(TILE_VIEWS)/wfs_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the top's abstract, from its final layout
$(call handoff_dir,wfs)/wfs.lef: $(call final_layout,wfs) flow/write_lef.tcl flow/handoff_common.tcl
	@mkdir -p $(@D) $(call handoff_logs,wfs)
	LEF=$@ STAGE_ODB=$(HANDOFF_FROM)/wfs/final.odb $(call layout_script,flow/write_lef.tcl) > $(call handoff_logs,wfs)/lef.log 2>&1

# The top's timing view at corner $(1), with the tiles' and the SRAM's views
# of that corner, from the flow's last constraints and the SPEF of the corner
define top_liberty_rule
$(call handoff_dir,wfs)/wfs_$(1).lib: $(call final_layout,wfs) $(call final_sdc,wfs) $(call handoff_dir,wfs)/wfs_$(1).spef \
    $(call macro_libs,wfs,$(1)) flow/write_liberty.tcl flow/handoff_common.tcl
	@mkdir -p $$(@D) $(call handoff_logs,wfs)
	LIBERTY_CORNER=$(1) LIBERTY=$$@ LIBERTY_SPEF=$(call handoff_dir,wfs)/wfs_$(1).spef LIBERTY_MACRO_LIBS="$(call macro_libs,wfs,$(1))" \
	  LIBERTY_LOGS=$(call handoff_logs,wfs) STAGE_ODB=$(HANDOFF_FROM)/wfs/final.odb STAGE_SDC=$(call final_sdc,wfs) \
	  $$(call layout_script,flow/write_liberty.tcl) > $(call handoff_logs,wfs)/liberty_$(1).log 2>&1
endef
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call top_liberty_rule,$(c))))

# Each level's Liberty view against its routed layout's own timing at the
# ports, at every corner: setup and hold at the inputs, clock to output and
# the clock's insertion. Both sides keep the flow's constraints, with their
# drivers, loads and derates, and run once more without the drivers, which
# tells a difference that only a driver brings out. The views are the same
# for both speed grades, and each grade checks them with the constraints
# written again at its own period. HANDOFF_CHECK/GRADE/LEVEL holds those
# constraints (constraints.sdc), the figures of each side (SIDE_CORNER.txt,
# SIDE_CORNER_undriven.txt) and the comparison (summary.txt).
HANDOFF_CHECK ?= $(HANDOFF_TO)/handoff_check
check_dir = $(HANDOFF_CHECK)/$(2)/$(1)

# session of side $(2) of level $(1) at corner $(3) in folder $(4), with
# Liberty view $(5) on the model's side, and without the ports' driving
# cells if $(6) is 0
port_figures = $(1)/$(2)_$(3)$(if $(filter 0,$(4)),_undriven).txt
port_session = PORT_SIDE=$(2) PORT_CORNER=$(3) PORT_DRIVERS=$(6) PORT_SDC=$(4)/constraints.sdc \
  PORT_FIGURES=$(call port_figures,$(4),$(2),$(3),$(6)) \
  $(if $(filter layout,$(2)),PORT_LIBS="$(call macro_libs,$(1),$(3))" STAGE_ODB=$(HANDOFF_FROM)/$(1)/final.odb \
    PORT_SPEF=$(call handoff_dir,$(1))/$(1)_$(3).spef,PORT_LIBS="$(5)" PORT_SHELL=$(4)/shell.v PORT_TOP=$(1)_shell) \
  $(call layout_script,flow/port_timing.tcl) > $(basename $(call port_figures,$(4),$(2),$(3),$(6))).log 2>&1 || \
  { tail -n 5 $(basename $(call port_figures,$(4),$(2),$(3),$(6))).log; exit 1; }

# every session of level $(1) at corner $(2) in folder $(3), with view $(4)
port_sessions = $(foreach side,layout model,$(foreach drivers,1 0,$(call port_session,$(1),$(side),$(2),$(3),$(4),$(drivers));))
# comparison of level $(1) at grade $(4) in folder $(2), at corners $(3)
compare_liberty = python3 scripts/check_liberty.py compare $(1) $(2)/SIDE_CORNER.txt $(2)/SIDE_CORNER_undriven.txt \
  --corners $(3) --grade $(4) --core-period $(CORE_PERIOD_$(4)) --commit $(HANDOFF_COMMIT) --run $(HANDOFF_RUN)

# The flow's functional constraints of level $(1) at grade $(2), written
# against the final layout as the flow times it: scan_en and test_mode free.
check_constraints = FLOW_SCAN_FREE=1 CORE_PERIOD=$(CORE_PERIOD_$(2)) SDC_GRADE=$(2) LEVEL=$(1) SDC_MODE=func \
  STAGE_ODB=$(HANDOFF_FROM)/$(1)/final.odb MACRO_LIBS_SLOW="$(MACRO_LIBS_$(1))" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))" \
  SPEF_SLOW=$(call handoff_dir,$(1))/$(1)_slow.spef SPEF_FAST=$(call handoff_dir,$(1))/$(1)_fast.spef \
  SDC=$(call check_dir,$(1),$(2))/constraints.sdc $(call layout_script,flow/write_sdc.tcl) \
  > $(call check_dir,$(1),$(2))/constraints.log 2>&1 || { tail -n 5 $(call check_dir,$(1),$(2))/constraints.log; exit 1; }

.PHONY: handoff-check handoff-check-bad $(foreach g,$(GRADES),handoff-check-$(g) $(foreach l,$(LEVELS),handoff-check-$(l)-$(g)))
handoff-check: $(foreach g,$(GRADES),handoff-check-$(g))

# level $(1) at grade $(2)
define handoff_check_rules
handoff-check-$(1)-$(2): $$(call handoff_files,$(1)) constraints/core_period.sdc constraints/$(1)_func.sdc constraints/$(1)_ports.sdc \
    flow/write_sdc.tcl flow/port_timing.tcl scripts/check_liberty.py
	rm -rf $(call check_dir,$(1),$(2)) && mkdir -p $(call check_dir,$(1),$(2))
	@echo "constraints of $(1) at grade $(2)"
	@$$(call check_constraints,$(1),$(2))
	python3 scripts/check_liberty.py shell $(call handoff_dir,$(1))/$(1)_slow.lib $(1) $(1)_shell $(call check_dir,$(1),$(2))/shell.v
	@$$(foreach c,$(HANDOFF_CORNERS),echo "ports of $(1) at the $$(c) corner, grade $(2)"; \
	  $$(call port_sessions,$(1),$$(c),$(call check_dir,$(1),$(2)),$(call handoff_dir,$(1))/$(1)_$$(c).lib))
	$$(call compare_liberty,$(1),$(call check_dir,$(1),$(2)),$(HANDOFF_CORNERS),$(2)) > $(call check_dir,$(1),$(2))/summary.txt; \
	  status=$$$$?; cat $(call check_dir,$(1),$(2))/summary.txt; exit $$$$status
endef
$(foreach g,$(GRADES),$(foreach l,$(LEVELS),$(eval $(call handoff_check_rules,$(l),$(g)))))
$(foreach g,$(GRADES),$(eval handoff-check-$(g): $(foreach l,$(LEVELS),handoff-check-$(l)-$(g))))

# The comparison on a spoiled view, which it must fail: the top's slow view
# with the clock to output of elem_valid half as long again. It reads the
# constraints and the layout's figures of the last make handoff-check at the
# 167 MHz grade. The figures of the 150 MHz grade, judged as the 167 MHz
# grade's, must fail too.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
handoff-check-bad: $(call handoff_dir,wfs)/wfs_slow.lib
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	awk '/pin\("elem_valid"\)/ { inside = 1 } inside && /^ *pin\(/ && !/"elem_valid"/ { inside = 0 } \
	  inside && /^ *(values\()?"[-0-9.,e]+"/ { line = $$0; $$0 = ""; \
	    while (match(line, /-?[0-9]+\.?[0-9]*(e-?[0-9]+)?/)) { \
	      $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", 1.5 * substr(line, RSTART, RLENGTH)); line = substr(line, RSTART + RLENGTH) } \
	    $$0 = $$0 line } { print }' $< > $(HANDOFF_BAD)/wfs_slow.lib
	cmp -s $< $(HANDOFF_BAD)/wfs_slow.lib && exit 1 || true
	cp $(addprefix $(call check_dir,wfs,167mhz)/,constraints.sdc shell.v layout_slow.txt layout_slow_undriven.txt) $(HANDOFF_BAD)/
	@$(foreach drivers,1 0,$(call port_session,wfs,model,slow,$(HANDOFF_BAD),$(HANDOFF_BAD)/wfs_slow.lib,$(drivers));)
	if $(call compare_liberty,wfs,$(HANDOFF_BAD),slow,167mhz) > $(HANDOFF_BAD)/summary.txt; then \
	  cat $(HANDOFF_BAD)/summary.txt; exit 1; fi
	grep '^FAIL' $(HANDOFF_BAD)/summary.txt
	grep -q '^FAIL  slow elem_valid clk output_max' $(HANDOFF_BAD)/summary.txt
	if $(call compare_liberty,wfs,$(call check_dir,wfs,150mhz),slow,167mhz) > $(HANDOFF_BAD)/grade.txt; then \
	  cat $(HANDOFF_BAD)/grade.txt; exit 1; fi
	grep "^FAIL" $(HANDOFF_BAD)/grade.txt
	grep -q "^FAIL  slow: clk period on the layout side is 6.6660 ns, not the grade's 6.0 ns" $(HANDOFF_BAD)/grade.txt
	@echo "the Liberty check failed on its spoiled view"

# Flat timing of the top with its tiles, from both levels' netlists and
# SPEFs and the top's constraints, at each speed grade. CORNER, MODE and
# GRADE in a path stand for each corner, mode and grade. A session per mode
# and corner writes FLAT_DIR/MODE_CORNER.txt (figures), .rpt (paths), .log and
# .status; the summary then judges them all. FLAT_DIR is build/flat/GRADE.
# The netlists are those that the SPEF describes, antenna diodes included.
FLAT_GRADE ?= 167mhz
FLAT_DIR ?= build/flat/$(FLAT_GRADE)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= $(call handoff_dir,wfs)/wfs_timing.v
FLAT_TILE_NETLIST ?= $(call handoff_dir,wfs_tile)/wfs_tile_timing.v
FLAT_TOP_SPEF ?= $(call handoff_dir,wfs)/wfs_CORNER.spef
FLAT_TILE_SPEF ?= $(call handoff_dir,wfs_tile)/wfs_tile_CORNER.spef
FLAT_SDC ?= $(call handoff_dir,wfs)/wfs_MODE_GRADE.sdc
flat_sdc = $(subst GRADE,$(2),$(subst MODE,$(1),$(FLAT_SDC)))

# The tiles are timed through their netlists: of the top's macro views only
# the SRAM's stay.
flat_macro_libs = $(filter-out $(TILE_VIEWS)/%,$(if $(filter slow,$(1)),$(MACRO_LIBS_wfs),$(MACRO_LIBS_FAST_wfs)))
flat_macro_lefs = $(filter-out $(TILE_VIEWS)/%,$(MACRO_LEFS_wfs))
flat_inputs = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(foreach m,$(FLAT_MODES),$(foreach g,$(GRADES),$(call flat_sdc,$(m),$(g)))) \
  $(foreach c,$(FLAT_CORNERS),$(subst CORNER,$(c),$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF)))

# session of mode $(1) at corner $(2)
flat_session = echo "flat timing, $(1) mode at the $(2) corner"; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_MACRO_LIBS="$(call flat_macro_libs,$(2))" FLAT_MACRO_LEFS="$(flat_macro_lefs)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) FLAT_TILE_SPEF=$(subst CORNER,$(2),$(FLAT_TILE_SPEF)) \
  FLAT_SDC=$(call flat_sdc,$(1),$(FLAT_GRADE)) FLAT_FIGURES=$(FLAT_DIR)/$(1)_$(2).txt FLAT_PATHS=$(FLAT_DIR)/$(1)_$(2).rpt \
  $(call layout_script,flow/flat_timing.tcl) > $(FLAT_DIR)/$(1)_$(2).log 2>&1; echo $$? > $(FLAT_DIR)/$(1)_$(2).status

.PHONY: $(foreach g,$(GRADES),flat-timing-$(g))
flat-timing: $(foreach g,$(GRADES),flat-timing-$(g))

$(foreach g,$(GRADES),flat-timing-$(g)): flat-timing-%: $(flat_inputs) flow/flat_timing.tcl scripts/check_flat_timing.py
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-sessions FLAT_GRADE=$*

# Every session runs, also after one fails, so that the summary sees them all.
flat-timing-sessions:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@$(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(call flat_session,$(m),$(c));))
	python3 scripts/check_flat_timing.py $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --grade $(FLAT_GRADE) --core-period $(CORE_PERIOD_$(FLAT_GRADE)) > $(FLAT_DIR)/summary.txt; \
	  status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

# Flat timing on spoiled inputs, which it must fail: the tile's capacitance
# ten times the slow corner's, and the top's SPEF missing at the fast corner,
# both at the 167 MHz grade, and the 150 MHz grade given the constraints of
# the 167 MHz one.
FLAT_BAD := build/checks/flat_bad
flat-timing-bad: $(flat_inputs)
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	awk 'NR < 20 && /^\*C_UNIT / { $$2 = $$2 * 10 } { print }' $(subst CORNER,slow,$(FLAT_TILE_SPEF)) > $(FLAT_BAD)/wfs_tile_slow.spef
	grep -m 1 '^\*C_UNIT' $(FLAT_BAD)/wfs_tile_slow.spef
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-sessions FLAT_GRADE=167mhz FLAT_DIR=$(FLAT_BAD)/capacitance FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_TILE_SPEF=$(FLAT_BAD)/wfs_tile_CORNER.spef; then exit 1; fi
	grep -q '^FAIL  func  slow  setup' $(FLAT_BAD)/capacitance/summary.txt
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-sessions FLAT_GRADE=167mhz FLAT_DIR=$(FLAT_BAD)/missing FLAT_MODES=func FLAT_CORNERS=fast \
	  FLAT_TOP_SPEF=$(FLAT_BAD)/no_such_CORNER.spef; then exit 1; fi
	grep -q '^FAIL  func  fast  missing' $(FLAT_BAD)/missing/summary.txt
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-sessions FLAT_GRADE=150mhz FLAT_DIR=$(FLAT_BAD)/grade FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SDC=$(call handoff_dir,wfs)/wfs_MODE_167mhz.sdc; then exit 1; fi
	grep -q "^FAIL  func  slow  clk period 6.000 ns, not the grade's 6.666 ns" $(FLAT_BAD)/grade/summary.txt
	@echo "flat timing failed on its spoiled inputs"
