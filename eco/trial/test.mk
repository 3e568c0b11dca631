# Directed test of the trial ECO: STATUS.UNDERRUN_SEEN and the ID revision, on
# a copy of the RTL with eco/trial/rtl.patch applied

ECO_TRIAL := build/eco_trial
ECO_TRIAL_PATCH := eco/trial/rtl.patch
ECO_TRIAL_RTL := $(patsubst rtl/%,$(ECO_TRIAL)/rtl/%,$(RTL))
ECO_TRIAL_BENCH := model/wfs_model_pkg.sv tb/wfs_tb_pkg.sv eco/trial/tb/underrun_seen_tb.sv

# the test on sources $(1), logged to $(2)
eco_trial_test = $(call run_check,$(call check_bench,underrun_seen_tb,$(1) $(ECO_TRIAL_BENCH)),$(2),^underrun_seen: PASS$$)

.PHONY: eco-trial-rtl eco-trial-test eco-trial-test-bad
eco-trial-rtl:
	rm -rf $(ECO_TRIAL)/rtl && mkdir -p $(ECO_TRIAL) && cp -r rtl $(ECO_TRIAL)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_TRIAL) -i $(CURDIR)/$(ECO_TRIAL_PATCH)

eco-trial-test: eco-trial-rtl
	@$(call eco_trial_test,$(ECO_TRIAL_RTL),$(ECO_TRIAL)/test.log)

# The same test on the released RTL, which it must fail exactly where the ECO
# changes the block: ID reads revision 0x01 and STATUS.UNDERRUN_SEEN stays 0.
ECO_TRIAL_BAD := $(ECO_TRIAL)/bad.log
eco-trial-test-bad:
	mkdir -p $(ECO_TRIAL)
	if $(call eco_trial_test,$(RTL),$(ECO_TRIAL_BAD)); then exit 1; fi
	grep -q '^underrun_seen: [0-9]* checks, [1-9][0-9]* failed' $(ECO_TRIAL_BAD)
	grep -q '^underrun_seen: FAIL ID reads 5746..01, expected 5746..02' $(ECO_TRIAL_BAD)
	grep -q '^underrun_seen: FAIL STATUS.UNDERRUN_SEEN reads 0, expected 1, after the first underrun' $(ECO_TRIAL_BAD)
	if grep '^underrun_seen: FAIL' $(ECO_TRIAL_BAD) | grep -v -e 'FAIL ID reads ' -e 'FAIL STATUS.UNDERRUN_SEEN reads 0, expected 1,'; then exit 1; fi
	@echo "the trial ECO test failed on the released RTL at the ID and STATUS.UNDERRUN_SEEN checks alone"

# the same test in Verilator, which runs the sign-off bench
ECO_TRIAL_VERILATOR := $(ECO_TRIAL)/verilator
.PHONY: eco-trial-test-verilator
eco-trial-test-verilator: eco-trial-rtl
	rm -rf $(ECO_TRIAL_VERILATOR) && mkdir -p $(ECO_TRIAL_VERILATOR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module underrun_seen_tb \
	  -Mdir $(ECO_TRIAL_VERILATOR) $(ECO_TRIAL_RTL) $(ECO_TRIAL_BENCH) $(LINT_MODELS) > $(ECO_TRIAL_VERILATOR)/build.log 2>&1 || \
	  { tail -n 20 $(ECO_TRIAL_VERILATOR)/build.log; exit 1; }
	@$(call run_check,timeout 120 $(ECO_TRIAL_VERILATOR)/Vunderrun_seen_tb,$(ECO_TRIAL_VERILATOR)/test.log,^underrun_seen: PASS$$)
