# Metal-only ECOs on the databases that make rebuilds from the frozen RTL and
# scripts, each in a folder eco/NAME (the plan's section ECO procedure)

ECOS := trial
ECO_LEVEL_trial := wfs

eco_routing_layers = $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/$(1).mk)-$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1).mk)
eco_variant_results = build/$(2)/orfs/results/ihp-sg13g2/$(2)/eco_$(1)

.PHONY: eco $(foreach e,$(ECOS),eco-$(e) eco-synth-$(e))
eco: $(foreach e,$(ECOS),eco-$(e))

# $(1): ECO, $(2): level
define eco_rules
ECO_RTL_$(1) := $$(patsubst rtl/%,build/eco/$(1)/rtl/%,$$(RTL_$(2)))

# patched copies of the sources, and a design file of each speed grade that names them
build/eco/$(1)/sources.sha: $$(RTL) $$(wildcard eco/$(1)/*.patch) $$(if $$(wildcard eco/$(1)/tb.patch),$$(wildcard tb/*.sv)) \
    design.json design_167mhz.json FORCE
	$$(stamp)

$$(ECO_RTL_$(1)) build/eco/$(1)/design.json build/eco/$(1)/design_167mhz.json &: build/eco/$(1)/sources.sha
	rm -rf build/eco/$(1)/rtl build/eco/$(1)/tb
	cp -r rtl build/eco/$(1)/rtl
	$$(if $$(wildcard eco/$(1)/rtl.patch),patch -s --no-backup-if-mismatch -d build/eco/$(1) -p1 < eco/$(1)/rtl.patch)
	$$(if $$(wildcard eco/$(1)/tb.patch),cp -r tb build/eco/$(1)/tb && patch -s --no-backup-if-mismatch -d build/eco/$(1) -p1 < eco/$(1)/tb.patch)
	for design in design design_167mhz; do \
	  sed -e 's|"rtl/|"build/eco/$(1)/rtl/|' $$(if $$(wildcard eco/$(1)/tb.patch),-e 's|"tb/|"build/eco/$(1)/tb/|' -e 's|"tb"|"build/eco/$(1)/tb"|') \
	    $$$$design.json > build/eco/$(1)/$$$$design.json || exit 1; \
	done
	touch $$(ECO_RTL_$(1)) build/eco/$(1)/design.json build/eco/$(1)/design_167mhz.json

# the patched copy, synthesized as the level is
build/eco/$(1)/synth/inputs.sha: $$(filter-out $$(RTL_$(2)),$$(synth_inputs_$(2))) $$(ECO_RTL_$(1)) FORCE
	$$(stamp)

build/eco/$(1)/synth/$(2).v: private RTL_$(2) = $$(ECO_RTL_$(1))
build/eco/$(1)/synth/$(2).v: build/eco/$(1)/synth/inputs.sha
	@mkdir -p $$(@D)
	$$(call synthesize,$(2),build/eco/$(1)/synth)
	@tail -n 12 build/eco/$(1)/synth/results.txt

# the change on the routed database
build/$(2)/eco/$(1)/eco.sha: build/$(2)/routed.odb eco/$(1)/changes.tcl flow/eco_metal.tcl flow/read_extracted.tcl \
  flow/set_rc.tcl flow/$(2).mk $$(call timing_inputs,$(2)) FORCE
	$$(stamp)

build/$(2)/eco/$(1)/routed.odb: build/$(2)/eco/$(1)/eco.sha
	LEVEL=$(2) ECO_START=build/$(2)/routed.odb ECO_CHANGES=eco/$(1)/changes.tcl ECO_DIR=build/$(2)/eco/$(1) \
	  ECO_RESULT=$$@.new ECO_REPORT=build/$(2)/eco/$(1)/eco.rpt ECO_ROUTING_LAYERS=$$(call eco_routing_layers,$(2)) \
	  MACRO_LIBS_SLOW="$$(MACRO_LIBS_$(2))" MACRO_LIBS_FAST="$$(MACRO_LIBS_FAST_$(2))" \
	  $$(call layout_script,flow/eco_metal.tcl) > build/$(2)/eco/$(1)/eco.log 2>&1 || { tail -n 20 build/$(2)/eco/$(1)/eco.log; exit 1; }
	mv $$@.new $$@
	head -n 15 build/$(2)/eco/$(1)/eco.rpt

# the flow's final stage on the changed database, as its own variant
build/$(2)/eco/$(1)/final.sha: build/$(2)/eco/$(1)/routed.odb flow/$(2).mk $$(if $$(filter wfs,$(2)),build/wfs_tile/final.gds) FORCE
	$$(stamp)

build/$(2)/eco/$(1)/final.gds: build/$(2)/eco/$(1)/final.sha
	rm -rf $$(call eco_variant_results,$(1),$(2)) && mkdir -p $$(call eco_variant_results,$(1),$(2))
	cp build/$(2)/eco/$(1)/routed.odb $$(call eco_variant_results,$(1),$(2))/5_route.odb
	cp $$(call ORFS_RESULTS,$(2))/5_route.sdc $$(call eco_variant_results,$(1),$(2))/5_route.sdc
	$$(call layout,$(2),FLOW_VARIANT=eco_$(1) do-finish do-gds) > build/$(2)/eco/$(1)/final.log 2>&1 || { tail -n 20 build/$(2)/eco/$(1)/final.log; exit 1; }
	for kind in odb def v sdc; do cp $$(call eco_variant_results,$(1),$(2))/6_final.$$$$kind build/$(2)/eco/$(1)/final.$$$$kind || exit 1; done
	LEVEL=$(2) STAGE=final STAGE_ODB=build/$(2)/eco/$(1)/final.odb REPORT=build/$(2)/eco/$(1)/final_timing.rpt \
	  MACRO_LIBS_SLOW="$$(MACRO_LIBS_$(2))" MACRO_LIBS_FAST="$$(MACRO_LIBS_FAST_$(2))" \
	  $$(call layout_script,flow/report_timing.tcl) > build/$(2)/eco/$(1)/final_timing.log 2>&1
	head -n 7 build/$(2)/eco/$(1)/final_timing.rpt
	cp $$(call eco_variant_results,$(1),$(2))/6_final.gds $$@

eco-synth-$(1): build/eco/$(1)/synth/$(2).v build/eco/$(1)/design.json build/eco/$(1)/design_167mhz.json
eco-$(1): eco-synth-$(1) build/$(2)/eco/$(1)/final.gds
endef
$(foreach e,$(ECOS),$(eval $(call eco_rules,$(e),$(ECO_LEVEL_$(e)))))

# The ECO stage on spoiled descriptions, each of which it must refuse: a cell
# moved, and loads left without a driver
ECO_BAD := build/checks/eco_bad
eco_bad_run = LEVEL=wfs ECO_START=build/wfs/routed.odb ECO_CHANGES=tests/cases/eco_$(1).tcl ECO_DIR=$(ECO_BAD)/$(1) \
  ECO_RESULT=$(ECO_BAD)/$(1)/routed.odb ECO_REPORT=$(ECO_BAD)/$(1)/eco.rpt ECO_ROUTING_LAYERS=$(call eco_routing_layers,wfs) \
  MACRO_LIBS_SLOW="$(MACRO_LIBS_wfs)" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_wfs)" \
  $(call layout_script,flow/eco_metal.tcl) > $(ECO_BAD)/$(1).log 2>&1

.PHONY: eco-bad
eco-bad: build/wfs/routed.odb
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	if $(call eco_bad_run,moved_cell); then exit 1; fi
	grep -q "ECO: not metal only" $(ECO_BAD)/moved_cell.log
	if $(call eco_bad_run,undriven); then exit 1; fi
	grep -q "ECO: net .* has 0 drivers and [1-9]" $(ECO_BAD)/undriven.log
	test ! -e $(ECO_BAD)/moved_cell/routed.odb -a ! -e $(ECO_BAD)/undriven/routed.odb
	@echo "the ECO stage refused both spoiled descriptions"
