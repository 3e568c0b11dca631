# Repair cells of each level's layout, by kind and by the net that they
# serve, from the stage databases of the build in REPAIR_FROM

REPAIR_FROM ?= build
REPAIR_TO ?= build/repair
REPAIR_STAGES ?= floorplan placed cts grt routed final

# Inputs are named by their absolute paths, so that a missing database stops
# the lists and never starts a layout step.
repair_from := $(abspath $(REPAIR_FROM))
repair_last := $(lastword $(REPAIR_STAGES))
repair_inputs := $(foreach l,$(LEVELS),$(foreach s,$(REPAIR_STAGES),$(repair_from)/$(l)/$(s).odb))

# Each stage's list looks its cells up in the lists of the stages before it.
.PHONY: repair-cells repair-cells-bad
repair-cells: $(repair_inputs) flow/repair_cells.tcl scripts/repair_summary.py
	rm -rf $(REPAIR_TO) && mkdir -p $(REPAIR_TO)
	@for level in $(LEVELS); do earlier=""; for stage in $(REPAIR_STAGES); do \
	  echo "repair cells of $$level at stage $$stage"; \
	  list=$(REPAIR_TO)/$${level}_$$stage.csv; \
	  FLOW_HOME=$(FLOW_HOME) REPAIR_LEVEL=$$level REPAIR_STAGE=$$stage REPAIR_ODB=$(repair_from)/$$level/$$stage.odb \
	    REPAIR_EARLIER="$$earlier" REPAIR_LIST=$$list $(call layout_script,flow/repair_cells.tcl) \
	    > $(REPAIR_TO)/$${level}_$$stage.log 2>&1 || { tail -n 5 $(REPAIR_TO)/$${level}_$$stage.log; exit 1; }; \
	  earlier="$$earlier $$list"; \
	done; done
	python3 scripts/repair_summary.py $(foreach l,$(LEVELS),$(REPAIR_TO)/$(l)_$(repair_last).csv) > $(REPAIR_TO)/summary.txt; \
	  status=$$?; cat $(REPAIR_TO)/summary.txt; exit $$status

# The summary on two spoiled tile lists, which it must fail: one whose
# first row lost a field, and one whose weight bus went under another name.
repair-cells-bad: $(REPAIR_TO)/wfs_tile_$(repair_last).csv
	rm -rf $(REPAIR_TO)/bad && mkdir -p $(REPAIR_TO)/bad
	sed '4s/,[^,]*$$//' $< > $(REPAIR_TO)/bad/field.csv
	sed 's/weight_data/weight_word/g; s/wgt_/wt_/g' $< > $(REPAIR_TO)/bad/weight.csv
	@for spoiled in field weight; do \
	  if python3 scripts/repair_summary.py $(REPAIR_TO)/bad/$$spoiled.csv > $(REPAIR_TO)/bad/$$spoiled.log; then \
	    echo "the repair summary passed $$spoiled.csv"; exit 1; fi; \
	  cat $(REPAIR_TO)/bad/$$spoiled.log; \
	done
	grep -q '^FAIL  .* line 4: 17 fields, 18 expected' $(REPAIR_TO)/bad/field.log
	grep -qx 'FAIL  wfs_tile: no root net of the weight bus' $(REPAIR_TO)/bad/weight.log
	@echo "the repair summary failed on both spoiled inputs"

# scan_en's latest arrival at the scan flops and clock gates of each level, at
# the slow corner of the build in REPAIR_FROM
SCAN_ENABLE_TO ?= build/scan_enable
scan_enable_libs_wfs_tile :=
scan_enable_libs_wfs := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(repair_from)/wfs_tile/views/wfs_tile_slow.lib

.PHONY: scan-enable-figures
scan-enable-figures: $(foreach l,$(LEVELS),$(repair_from)/$(l)/final.odb) flow/scan_enable_arrival.tcl
	rm -rf $(SCAN_ENABLE_TO) && mkdir -p $(SCAN_ENABLE_TO)
	@for level in $(LEVELS); do \
	  libs="$(scan_enable_libs_wfs)"; [ $$level = wfs_tile ] && libs=""; \
	  LEVEL=$$level STAGE_ODB=$(repair_from)/$$level/final.odb STAGE_SPEF=$(repair_from)/$$level/final_timing.spef.slow \
	    MACRO_LIBS_SLOW="$$libs" SCAN_ENABLE_FIGURES=$(SCAN_ENABLE_TO)/$$level.txt FLOW_HOME=$(FLOW_HOME) \
	    $(call layout_script,flow/scan_enable_arrival.tcl) > $(SCAN_ENABLE_TO)/$$level.log 2>&1 || \
	    { tail -n 5 $(SCAN_ENABLE_TO)/$$level.log; exit 1; }; \
	  grep -qx finished $(SCAN_ENABLE_TO)/$$level.txt || { echo "$$level: figures cut short"; exit 1; }; \
	  cat $(SCAN_ENABLE_TO)/$$level.txt; \
	done
