# The project's own checks, beside sign-off. They read the placed netlists and
# the stitching reports, so they run after make place.

CHECKS := build/checks
NETLISTS := build/wfs/placed.v build/wfs_tile/placed.v
SCAN_LOGS := $(foreach l,wfs wfs_tile,build/$(l)/orfs/logs/ihp-sg13g2/$(l)/base/3_1_place_gp_skip_io.log)

# four states, with the kit's cell and SRAM models read where they lie
check_models = -v $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v -v $(SRAM_DIR)/verilog/$(SRAM).v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
check_sim = timeout 1200 $(simulate) --timescale 1ns/1ps -D FUNCTIONAL -nospecify --threads $(THREADS) $(check_models)

# Command $(1) passes on exit 0 with the line $(3) in its log $(2), so that
# a run that stops before its verdict fails.
run_check = mkdir -p $(CHECKS) && echo "log: $(2)" && \
  { $(1) > $(2) 2>&1; status=$$?; cat $(2); [ $$status -eq 0 ] && grep -q '$(3)' $(2); }

# the resets at their minimum lengths, from all X, on sources $(1)
reset_x = $(call run_check,$(check_sim) $(1) tests/reset_x_tb.sv --top reset_x_tb,$(2),^reset_x: .* 0 outputs unknown)

# shift mode on netlists $(1), with the lengths of the stitching reports
scan_shift = lengths=$$(python3 scripts/scan_lengths.py $(SCAN_LOGS)) && \
  $(call run_check,$(check_sim) $(1) tests/scan_shift_tb.sv --top scan_shift_tb $$lengths,$(2),^scan_shift: 13 of 13 chains pass)

.PHONY: checks check-reset-x check-reset-x-rtl check-reset-x-placed check-scan checks-bad
checks: check-reset-x check-scan
check-reset-x: check-reset-x-rtl check-reset-x-placed

check-reset-x-rtl:
	@$(call reset_x,$(RTL),$(CHECKS)/reset_x_rtl.log)

check-reset-x-placed: $(NETLISTS)
	@$(call reset_x,$(NETLISTS),$(CHECKS)/reset_x_placed.log)

check-scan: $(NETLISTS) $(SCAN_LOGS)
	@$(call scan_shift,$(NETLISTS),$(CHECKS)/scan_shift.log)

# Each check on an input spoiled on purpose, which it must fail: the pslverr
# register without its reset, half of the tile's gated clocks bypassed, and
# the first scan input pin of the top's netlist cut from its chain.
BAD := $(CHECKS)/bad
checks-bad: $(NETLISTS) $(SCAN_LOGS)
	rm -rf $(BAD) && mkdir -p $(BAD) && cp -r rtl $(BAD)/rtl
	sed -i '/^ *error_reg <= 1.b0;/d' $(BAD)/rtl/wfs_apb_bridge.sv
	@$(call reset_x,$(addprefix $(BAD)/,$(RTL)),$(BAD)/reset_x.log); grep -q '^reset_x: pslverr unknown' $(BAD)/reset_x.log
	sed 's/\.CLK(_\([0-9]*[02468]\)_)/.CLK(clk)/' build/wfs_tile/placed.v > $(BAD)/wfs_tile.v
	python3 scripts/check_gating.py $(BAD)/wfs_tile.v | tee $(BAD)/gating.log; grep -q '^wfs_tile: .*FAIL' $(BAD)/gating.log
	sed '0,/\.SCD(/s/\.SCD([^)]*)/.SCD()/' build/wfs/placed.v > $(BAD)/wfs.v
	@$(call scan_shift,$(BAD)/wfs.v build/wfs_tile/placed.v,$(BAD)/scan_shift.log); grep -q 'first wrong' $(BAD)/scan_shift.log
	@echo "every check failed on its spoiled input"
