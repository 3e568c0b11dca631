# Figures of the integration notes, from a finished build's final layouts,
# hand-off views, stitching reports and full-load power run

# The build is read from INTEGRATION_FROM and the figures are written to
# INTEGRATION_TO: a file per group (pins, clocks, ports, scan, ir) and
# summary.txt, whose header names the commit and the run. INTEGRATION_GRADE
# picks the speed grade's constraints and full-load power run (make power).
INTEGRATION_GRADE ?= 167mhz
INTEGRATION_FROM ?= build
INTEGRATION_TO ?= build/integration/$(INTEGRATION_GRADE)

# Inputs are named by their absolute paths, which no rule of the build
# matches, so that the figures never start a layout step and a missing input
# stops them.
integration_from := $(abspath $(INTEGRATION_FROM))
integration_top := $(integration_from)/wfs/handoff
integration_tile := $(integration_from)/wfs_tile/handoff
integration_scan_logs := $(foreach l,wfs wfs_tile,$(integration_from)/$(l)/orfs/logs/ihp-sg13g2/$(l)/base/3_1_place_gp_skip_io.log)
integration_activity := $(integration_from)/power/$(INTEGRATION_GRADE)/workload_pins.saif
integration_power_check := $(integration_from)/power/$(INTEGRATION_GRADE)/workload_power.json
integration_views := $(integration_top)/wfs.lef $(integration_top)/wfs_timing.v $(integration_tile)/wfs_tile_timing.v

INTEGRATION_INPUTS := $(integration_from)/wfs/final.odb $(integration_views) \
  $(foreach m,func shift,$(integration_top)/wfs_$(m)_$(INTEGRATION_GRADE).sdc) $(integration_tile)/wfs_tile_typ.lib \
  $(foreach c,slow typ fast,$(integration_top)/wfs_$(c).spef $(integration_tile)/wfs_tile_$(c).spef) \
  $(integration_scan_logs) $(integration_activity) $(integration_power_check)
INTEGRATION_SCRIPTS := flow/integration_common.tcl flow/integration_clocks.tcl flow/integration_clock_roots.tcl \
  flow/integration_ports.tcl flow/integration_tile_power.tcl flow/integration_ir.tcl \
  scripts/abstract_pins.py scripts/scan_lengths.py scripts/ir_drop.py scripts/integration_summary.py

integration_sessions := $(INTEGRATION_TO)/sessions
integration_env := FLOW_HOME=$(FLOW_HOME) SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR) \
  HANDOFF_TOP=$(integration_top) HANDOFF_TILE=$(integration_tile) HANDOFF_GRADE=$(INTEGRATION_GRADE) STAGE_ODB=$(integration_from)/wfs/final.odb \
  ACTIVITY=$(integration_activity) ACTIVITY_SCOPE=wfs_tb/dut

# session of script $(1), logged as $(2)
integration_session = $(integration_env) $(call layout_script,flow/$(1)) > $(integration_sessions)/$(2).log 2>&1 || \
  { tail -n 5 $(integration_sessions)/$(2).log; exit 1; }

.PHONY: integration-figures
integration-figures: $(INTEGRATION_INPUTS) $(INTEGRATION_SCRIPTS)
	rm -rf $(INTEGRATION_TO) && mkdir -p $(integration_sessions) $(INTEGRATION_TO)/ir

	python3 scripts/abstract_pins.py $(integration_top)/wfs.lef --sources $(INTEGRATION_TO)/ir > $(INTEGRATION_TO)/pins.txt
	lengths=$$(python3 scripts/scan_lengths.py $(integration_scan_logs)) && printf '%s\n' $$lengths > $(INTEGRATION_TO)/scan.txt

	@for corner in slow typ fast; do \
	  echo "clock insertion at the $$corner corner"; \
	  CLOCK_CORNER=$$corner CLOCK_FIGURES=$(integration_sessions)/clocks_$$corner.txt \
	    $(call integration_session,integration_clocks.tcl,clocks_$$corner); \
	done
	ROOT_FIGURES=$(integration_sessions)/clock_roots.txt $(call integration_session,integration_clock_roots.tcl,clock_roots)
	cat $(foreach c,slow typ fast,$(integration_sessions)/clocks_$(c).txt) $(integration_sessions)/clock_roots.txt \
	  > $(INTEGRATION_TO)/clocks.txt

	@for mode in func shift; do for corner in slow fast; do \
	  echo "port slacks, $$mode mode at the $$corner corner"; \
	  PORT_MODE=$$mode PORT_CORNER=$$corner PORT_FIGURES=$(integration_sessions)/ports_$${mode}_$$corner.txt \
	    PORT_PATHS=$(integration_sessions)/ports_$${mode}_$$corner.rpt \
	    $(call integration_session,integration_ports.tcl,ports_$${mode}_$$corner); \
	done; done
	cat $(foreach m,func shift,$(foreach c,slow fast,$(integration_sessions)/ports_$(m)_$(c).txt)) > $(INTEGRATION_TO)/ports.txt

	POWER_FIGURES=$(integration_sessions)/tile_power.txt $(call integration_session,integration_tile_power.tcl,tile_power)
	IR_TILE_POWER=$(integration_sessions)/tile_power.txt IR_SOURCES=$(INTEGRATION_TO)/ir IR_RESULTS=$(INTEGRATION_TO)/ir \
	  $(call integration_session,integration_ir.tcl,ir)
	python3 scripts/ir_drop.py $(INTEGRATION_TO)/ir > $(integration_sessions)/ir_drop.txt
	cat $(integration_sessions)/tile_power.txt $(integration_sessions)/ir_drop.txt > $(INTEGRATION_TO)/ir.txt

	python3 scripts/integration_summary.py $(INTEGRATION_TO) --commit $(HANDOFF_COMMIT) --run $(HANDOFF_RUN) \
	  --views $(integration_views) --power-check $(integration_power_check) --grade $(INTEGRATION_GRADE) > $(INTEGRATION_TO)/summary.txt; \
	  status=$$?; cat $(INTEGRATION_TO)/summary.txt; exit $$status
