# Strict antenna check of the top's GDS, beside sign-off's antenna check
#
# The kit's antenna deck judges a gate's net against the 200 of Ant.b only if
# no diode joins the net at all; with a diode anywhere on it, the limit is the
# 20,000 of Ant.e. A diode that only a higher metal joins (a tile input whose
# driver is reached through Metal4 at the top, say) thus lets the metal below
# it pass, though that metal is etched while the gate has no protection. The
# strict deck, made from the kit's at run time, counts a diode only on the
# layers that already join it, and judges every other net against the 200 of
# Ant.b and the 20 of Ant.d. Four edits make it; each must apply once, or the
# target stops. The merged top GDS holds the tiles, so one run covers both
# levels. The deck runs on one core (runs/antenna_strict.txt gives its time).

ANTENNA_GDS ?= build/wfs/final.gds
ANTENNA_TOP ?= wfs
ANTENNA_TO ?= build/antenna
antenna_kit_deck := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
antenna_python := $(or $(PYTHON_EXE),python3)

# $(1): the kit's deck, $(2): the strict deck
define antenna_strict_deck
mkdir -p $(dir $(2))
sed -e "s/area(d) > 0.16 ? 1 : 0/0/" \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var}) \//area(d) > 0.16 ? 0 : area(#{var}) \//' \
    -e "s|^ *script_dir = File.expand_path(File.dirname(__FILE__))|script_dir = '$(dir $(1))'|" $(1) > $(2)
test "$$(grep -c "put('has_diode', 0)" $(2))" = 1
test "$$(grep -c '{ "d" => diode, var =>' $(2))" = 1
test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) /' $(2))" = 1
test "$$(grep -c "^script_dir = '" $(2))" = 1
endef

# $(1): deck, $(2): GDS, $(3): top cell, $(4): report, $(5): log
# The deck takes a relative report path from the GDS's folder, and KLayout
# exits with 0 when it can't write the report, so the paths are absolute and
# the summary stops on a missing report.
antenna_run = klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)) \
  > $(5) 2>&1 || { tail -n 5 $(5); exit 1; }

.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(ANTENNA_GDS) scripts/antenna_summary.py
	rm -rf $(ANTENNA_TO) && mkdir -p $(ANTENNA_TO)
	$(call antenna_strict_deck,$(antenna_kit_deck),$(ANTENNA_TO)/strict.drc)
	$(call antenna_run,$(ANTENNA_TO)/strict.drc,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_TO)/strict.lyrdb,$(ANTENNA_TO)/strict.log)
	python3 scripts/antenna_summary.py $(ANTENNA_TO)/strict.lyrdb > $(ANTENNA_TO)/summary.txt; \
	  status=$$?; cat $(ANTENNA_TO)/summary.txt; exit $$status

# One gate whose diode only Metal3 joins: the kit's deck passes it, and the
# strict deck must flag its Metal2
antenna-strict-bad: scripts/antenna_bad_gds.py scripts/antenna_summary.py
	rm -rf $(ANTENNA_TO)/bad && mkdir -p $(ANTENNA_TO)/bad
	$(antenna_python) scripts/antenna_bad_gds.py $(ANTENNA_TO)/bad/antenna_bad.gds
	$(call antenna_strict_deck,$(antenna_kit_deck),$(ANTENNA_TO)/bad/strict.drc)
	$(call antenna_run,$(antenna_kit_deck),$(ANTENNA_TO)/bad/antenna_bad.gds,antenna_bad,$(ANTENNA_TO)/bad/kit.lyrdb,$(ANTENNA_TO)/bad/kit.log)
	python3 scripts/antenna_summary.py $(ANTENNA_TO)/bad/kit.lyrdb
	$(call antenna_run,$(ANTENNA_TO)/bad/strict.drc,$(ANTENNA_TO)/bad/antenna_bad.gds,antenna_bad,$(ANTENNA_TO)/bad/strict.lyrdb,$(ANTENNA_TO)/bad/strict.log)
	if python3 scripts/antenna_summary.py $(ANTENNA_TO)/bad/strict.lyrdb > $(ANTENNA_TO)/bad/result.log; then \
	  cat $(ANTENNA_TO)/bad/result.log; exit 1; fi
	cat $(ANTENNA_TO)/bad/result.log
	python3 scripts/antenna_summary.py $(ANTENNA_TO)/bad/strict.lyrdb --expect Ant.b_Metal2
	@echo "the strict antenna check failed on its spoiled input, which the kit's deck passes"
