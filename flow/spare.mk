# Distance from every standard cell of each level's final layout to its
# nearest spare cluster, against the reach set in the level's settings

SPARE_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
spare_reach = $(shell sed -n 's/^export SPARE_REACH = //p' flow/$(1).mk)
spare_distance = python3 scripts/spare_distance.py --lef $(SPARE_LEF) --reach $(call spare_reach,$(1)) --revision wfs $(1)=$(2)

.PHONY: spare-reach spare-distance spare-distance-bad

# delay of each size-1 spare gate against the wire that it drives, at the
# slow corner, on the placed tile
spare-reach: build/wfs_tile/placed.odb flow/spare_reach.tcl
	mkdir -p build/spare
	FLOW_HOME=$(FLOW_HOME) STAGE_ODB=$< $(call layout_script,flow/spare_reach.tcl) > build/spare/reach.log 2>&1 || \
	  { tail -n 5 build/spare/reach.log; exit 1; }
	sed -n '/^gate /,$$p' build/spare/reach.log

spare-distance: $(foreach l,$(LEVELS),build/$(l)/final.gds)
	$(call spare_distance,wfs_tile,build/wfs_tile/final.def)
	$(call spare_distance,wfs,build/wfs/final.def)

# the tile's final layout without its first four clusters, and the top's
# without the tie-low of revision bit 3, which the check must fail
SPARE_BAD := build/checks/spare_bad
spare-distance-bad: $(foreach l,$(LEVELS),build/$(l)/final.gds)
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	grep -v '^ *- u_regs\.u_revision\.g_bit\\\[3\\\]\.u_low ' build/wfs/final.def > $(SPARE_BAD)/wfs.def
	! cmp -s build/wfs/final.def $(SPARE_BAD)/wfs.def
	if $(call spare_distance,wfs,$(SPARE_BAD)/wfs.def) > $(SPARE_BAD)/revision.log; then cat $(SPARE_BAD)/revision.log; exit 1; fi
	cat $(SPARE_BAD)/revision.log
	grep -q '^FAIL  wfs: revision bits with both tie cells: \[0, 1, 2, 4, 5, 6, 7\]' $(SPARE_BAD)/revision.log
	grep -v '^ *- spare_[0-3]_' build/wfs_tile/final.def > $(SPARE_BAD)/wfs_tile.def
	if $(call spare_distance,wfs_tile,$(SPARE_BAD)/wfs_tile.def) > $(SPARE_BAD)/result.log; then cat $(SPARE_BAD)/result.log; exit 1; fi
	cat $(SPARE_BAD)/result.log
	grep -q '^FAIL  wfs_tile: largest distance [0-9.]* um, over the reach of $(call spare_reach,wfs_tile) um' $(SPARE_BAD)/result.log
	@echo "the spare distance check failed on its spoiled input"
