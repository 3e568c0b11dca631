# Command lines of synthesis (gatesyn), place and route (laypnr), simulation
# (poppy) and equivalence (eqcheck). Nothing else in the build names them.

THREADS := 4
PNR := /usr/local/bin/laypnr
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TOOLS := gatesyn $(PNR) poppy eqcheck

# the layout tool's own form of a step that the flow's hooks call
export HOLD_REPAIR_TCL := $(CURDIR)/tools/hold_repair.tcl
export CTS_OPTIONS_TCL := $(CURDIR)/tools/cts_options.tcl

# synthesis of level $(1) into folder $(2), from the sources in RTL_$(1)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(RTL_$(1))" SDC=constraints/$(1)_func.sdc \
  MACRO_LIBS="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  gatesyn tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1

# stages of the layout flow on level $(1): the words after the level are its targets
layout = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) $(2)

# one script in a session of the layout tool
layout_script = $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1)

# equivalence of netlist $(2) of level $(1) with its RTL, scan held off. eqcheck
# refuses links and inputs in its working folder, so it runs in the build's
# real folder with its inputs one below, and the netlist loses the scan_out
# port there, as the reference does.
equivalence = dir=$$(realpath build)/$(1)/equivalence && rm -rf $$dir && mkdir -p $$dir/in && \
  gatesyn ref --top $(1) --threads $(THREADS) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach lib,$(MACRO_LIBS_$(1)),--lib $(lib)) --remove-port scan_out --ignore-assertions \
    -o $$dir/in/ref.v $(RTL_$(1)) && \
  python3 tools/drop_scan_out.py $(2) $$dir/in/net.v && \
  cp -r build/$(1)/synth/stages $$dir/in/stages && \
  $(if $(MACRO_LIBS_$(1)),cp $(MACRO_LIBS_$(1)) $$dir/in/ &&) \
  cd $$dir && eqcheck --config $(CURDIR)/tools/eqcheck_$(1).yaml

# simulation
simulate = poppy sim

# every tool that the build runs, or the build stops here
tools-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
