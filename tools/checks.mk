# The project's own checks, beside sign-off. They read the netlists of stage
# NETLIST_STAGE (placed by default, final at sign-off) and the stitching
# reports.

CHECKS := build/checks
NETLIST_STAGE ?= placed
NETLISTS := build/wfs/$(NETLIST_STAGE).v build/wfs_tile/$(NETLIST_STAGE).v
SCAN_LOGS := $(foreach l,wfs wfs_tile,build/$(l)/orfs/logs/ihp-sg13g2/$(l)/base/3_1_place_gp_skip_io.log)

# four states, with the kit's cell and SRAM models read where they lie
check_models = -v $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v -v $(SRAM_DIR)/verilog/$(SRAM).v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
check_sim = timeout 1200 $(simulate) --timescale 1ns/1ps -D FUNCTIONAL -nospecify --threads $(THREADS) $(check_models)

# testbench top $(1) on sources $(2)
check_bench = $(check_sim) $(2) --top $(1)

# Command $(1) passes on exit 0 with the line $(3) in its log $(2), so that
# a run that stops before its verdict fails.
run_check = mkdir -p $(CHECKS) && echo "log: $(2)" && \
  { $(1) > $(2) 2>&1; status=$$?; cat $(2); [ $$status -eq 0 ] && grep -q '$(3)' $(2); }

# the resets at their minimum lengths, from all X, on sources $(1)
reset_x = $(call run_check,$(check_sim) $(1) tests/reset_x_tb.sv --top reset_x_tb,$(2),^reset_x: .* 0 outputs unknown)

# shift mode on netlists $(1), with the lengths of the stitching reports
scan_shift = lengths=$$(python3 scripts/scan_lengths.py $(SCAN_LOGS)) && \
  $(call run_check,$(check_sim) $(1) tests/scan_shift_tb.sv --top scan_shift_tb $$lengths,$(2),^scan_shift: 13 of 13 chains pass)

# Transfers cut by presetn at the APB bridge, on bridge $(1), logged to $(2): the holding
# registers' clock enable moves only at pclk edges, and the core carries out a cut transfer once
# or never (tests/presetn_cut_tb.sv)
PRESETN_CUT_RTL := rtl/wfs_sync.sv rtl/wfs_reset_sync.sv rtl/wfs_clock_gate.sv
presetn_cut = $(call run_check,$(check_sim) $(PRESETN_CUT_RTL) $(1) tests/presetn_cut_tb.sv --top presetn_cut_tb,$(2),^presetn_cut: PASS)

.PHONY: checks check-reset-x check-reset-x-rtl check-reset-x-netlist check-scan checks-bad check-presetn-cut check-presetn-cut-bad
checks: check-reset-x check-scan check-presetn-cut

check-presetn-cut:
	@$(call presetn_cut,rtl/wfs_apb_bridge.sv,$(CHECKS)/presetn_cut.log)

# the same test on the bridge with its holding registers' clock gate enabled by the decision to
# take, as release 1.4 had it, which it must fail there
PRESETN_CUT_BAD := $(CHECKS)/presetn_cut_bad
check-presetn-cut-bad:
	rm -rf $(PRESETN_CUT_BAD) && mkdir -p $(PRESETN_CUT_BAD)
	sed 's/\.enable(~request)/.enable(take)/' rtl/wfs_apb_bridge.sv > $(PRESETN_CUT_BAD)/wfs_apb_bridge.sv
	grep -q '\.enable(take)' $(PRESETN_CUT_BAD)/wfs_apb_bridge.sv
	if $(call presetn_cut,$(PRESETN_CUT_BAD)/wfs_apb_bridge.sv,$(PRESETN_CUT_BAD)/presetn_cut.log); then exit 1; fi
	grep -q "^presetn_cut: FAIL the holding registers' clock enable changed" $(PRESETN_CUT_BAD)/presetn_cut.log
	@echo "the presetn cut test failed on the bridge whose holding registers follow the decision to take"
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	@$(call reset_x,$(RTL),$(CHECKS)/reset_x_rtl.log)

check-reset-x-netlist: $(NETLISTS)
	@$(call reset_x,$(NETLISTS),$(CHECKS)/reset_x_$(NETLIST_STAGE).log)

check-scan: $(NETLISTS) $(SCAN_LOGS)
	@$(call scan_shift,$(NETLISTS),$(CHECKS)/scan_shift.log)

# Each check on an input spoiled on purpose, which it must fail: the pslverr
# register without its reset, the tile's clock gates replaced by another cell, and
# the first scan input pin of the top's netlist cut from its chain.
BAD := $(CHECKS)/bad
checks-bad: $(NETLISTS) $(SCAN_LOGS)
	rm -rf $(BAD) && mkdir -p $(BAD) && cp -r rtl $(BAD)/rtl
	sed -i '/^ *error_reg <= 1.b0;/d' $(BAD)/rtl/wfs_apb_bridge.sv
	@$(call reset_x,$(addprefix $(BAD)/,$(RTL)),$(BAD)/reset_x.log); grep -q '^reset_x: pslverr unknown' $(BAD)/reset_x.log
	sed 's/^\( *\)sg13g2_slgcp_1 /\1sg13g2_spoiled_gate /' build/wfs_tile/$(NETLIST_STAGE).v > $(BAD)/wfs_tile.v
	python3 scripts/check_gating.py $(BAD)/wfs_tile.v | tee $(BAD)/gating.log; grep -q '^wfs_tile: .*FAIL' $(BAD)/gating.log
	sed '0,/\.SCD(/s/\.SCD([^)]*)/.SCD()/' build/wfs/$(NETLIST_STAGE).v > $(BAD)/wfs.v
	@$(call scan_shift,$(BAD)/wfs.v build/wfs_tile/$(NETLIST_STAGE).v,$(BAD)/scan_shift.log); grep -q 'first wrong' $(BAD)/scan_shift.log
	@echo "every check failed on its spoiled input"

# Power of the whole chip at the typical corner, flat across the hierarchy,
# at each speed grade, into build/power/GRADE. Each load run of the testbench
# runs twice on both final netlists: whole, and up to the window's end with
# the activity of its nets, which scripts/saif_pins.py hands on to the cell
# pins. The window holds two epochs from just before the second strobe, so
# every load has the same stream, loads and passes in it.
#
# The bench sets up the first epoch over APB, whose clock stays at 20 ns, so
# the second strobe does not move in proportion to the core clock's period.
# It rises at 16,585 ns at 6.666 ns and at 15,468 ns at 6.0 ns (seed 1). The
# 150 MHz window keeps release 1.2's start, 12.75 cycles ahead of it, and the
# 167 MHz window starts 13 cycles ahead.
POWER_ROOT := build/power
POWER_GRADE ?= 167mhz
POWER = $(POWER_ROOT)/$(POWER_GRADE)
POWER_NETLISTS ?= build/wfs/final.v build/wfs_tile/final.v
POWER_SPEF_TOP ?= build/wfs/handoff/wfs_typ.spef
POWER_SPEF_TILE ?= build/wfs_tile/handoff/wfs_tile_typ.spef
POWER_RUNS := workload quarter idle
POWER_PERIOD_NS = $(CORE_PERIOD_$(POWER_GRADE))
POWER_FROM_NS_167mhz := 15390
POWER_FROM_NS_150mhz := 16500
POWER_FROM_NS ?= $(POWER_FROM_NS_$(POWER_GRADE))
POWER_CYCLES ?= 3280
POWER_SEED ?= 1
power_ps = $(shell awk 'BEGIN { printf "%.0f", ($(1)) * 1000 }')

# The flops start from random states, as in the sign-off runs of netlists.
# From unknown ones, the datapath registers of disabled channels stay unknown
# and hide the switching of the logic behind them.
power_bench = $(check_sim) -initreg random:$(POWER_SEED) rtl/wfs_pkg.sv -f tb/wfs_tb.f $(POWER_NETLISTS) \
  --top wfs_tb +period_ns=$(POWER_PERIOD_NS)
power_window = --activity-scope wfs_tb.dut --activity-from $(call power_ps,$(POWER_FROM_NS)) \
  -timeout $(call power_ps,$(POWER_FROM_NS) + $(POWER_CYCLES) * $(POWER_PERIOD_NS)) --status-ended

# power session of run $(1) in folder $(2), with the constraints at the bench's period
power_session = POWER_REPORT=$(2)/$(1)_power ACTIVITY=$(2)/$(1)_pins.saif ACTIVITY_SCOPE=wfs_tb/dut \
  POWER_NETLISTS="$(POWER_NETLISTS)" SPEF_TOP=$(POWER_SPEF_TOP) SPEF_TILE=$(POWER_SPEF_TILE) CORE_PERIOD=$(POWER_PERIOD_NS) \
  SRAM=$(SRAM) SRAM_LIB=$(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib FLOW_HOME=$(FLOW_HOME) \
  $(call layout_script,flow/power.tcl) > $(2)/$(1)_power.log 2>&1 || { tail -n 20 $(2)/$(1)_power.log; exit 1; }
power_summary = python3 scripts/power_summary.py $(1) --from-ns $(POWER_FROM_NS) --cycles $(POWER_CYCLES) --period-ns $(POWER_PERIOD_NS)

.PHONY: power power-bad $(foreach g,$(GRADES),power-$(g))
power: $(foreach g,$(GRADES),power-$(g))

$(foreach g,$(GRADES),$(eval power-$(g): POWER_GRADE := $(g)))
$(foreach g,$(GRADES),power-$(g)): $(POWER_NETLISTS) $(POWER_SPEF_TOP) $(POWER_SPEF_TILE)
	rm -rf $(POWER) && mkdir -p $(POWER)
	@for run in $(POWER_RUNS); do \
	  echo "power: $$run on the final netlists, clk at $(POWER_PERIOD_NS) ns"; \
	  $(power_bench) +test=$$run > $(POWER)/$$run.log 2>&1; \
	  $(power_bench) +test=$$run $(power_window) --activity $(POWER)/$${run}_nets.saif --status $(POWER)/$$run.status \
	    > $(POWER)/$${run}_window.log 2>&1; \
	  { [ "$$(head -n 1 $(POWER)/$$run.status)" = "stopped 0" ] && grep -q '^timeout [0-9]' $(POWER)/$$run.status; } || \
	    { echo "power: the $$run window did not end at its time limit"; cat $(POWER)/$${run}_window.log; exit 1; }; \
	  python3 scripts/saif_pins.py --top wfs --scope wfs_tb/dut $(addprefix --netlist ,$(POWER_NETLISTS)) \
	    $(POWER)/$${run}_nets.saif $(POWER)/$${run}_pins.saif > $(POWER)/$${run}_pins.log 2>&1 || { cat $(POWER)/$${run}_pins.log; exit 1; }; \
	  $(call power_session,$${run},$(POWER)); \
	done
	$(call power_summary,$(POWER))

# The power check on the activity of the last make power at the 167 MHz
# grade, spoiled on purpose: the idle run takes the full load's, so that idle
# power is all of full load.
POWER_BAD := $(POWER)/bad
power-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	cp $(POWER)/*.log $(POWER)/*.json $(POWER)/*_nets.saif $(POWER)/*_power.activity $(POWER)/*_power.parasitics $(POWER_BAD)/
	cp $(POWER)/workload_pins.saif $(POWER_BAD)/idle_pins.saif
	@$(call power_session,idle,$(POWER_BAD))
	if $(call power_summary,$(POWER_BAD)) > $(POWER_BAD)/result.log; then cat $(POWER_BAD)/result.log; exit 1; fi
	cat $(POWER_BAD)/result.log
	grep -q '^FAIL  idle standard-cell power: 100.0% of full load' $(POWER_BAD)/result.log
	@echo "the power check failed on its spoiled input"
