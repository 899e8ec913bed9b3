# placement density of each part of both levels, from the routed layouts of releases 1.0 to
# 1.2. The layouts are read as they stand and rebuilt by none of these rules
DENSITY_BUILD = $(BUILD)/density
DENSITY_SCRIPT = flow/scripts/density.py
DENSITY_TILE_1_0 ?= $(BUILD)/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.def
DENSITY_TILE_1_2 ?= $(BUILD)/spares/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.def
DENSITY_TOP_1_0 ?= $(BUILD)/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.def
DENSITY_TOP_1_1 ?= $(BUILD)/eco1/flow/results/ihp-sg13g2/vsc_top/base/6_final.def
DENSITY_TOP_1_2 ?= $(BUILD)/spares/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.def
DENSITY_TILE_LEF_1_0 ?= $(BUILD)/flow/vsc_tile/vsc_tile.lef
DENSITY_TILE_LEF_1_2 ?= $(BUILD)/spares/vsc_tile/vsc_tile.lef

# level, def, tile abstract (top only), release
density_run = $(PYTHON) $(DENSITY_SCRIPT) $(1) $(2) $(3) --release $(4) \
  >$(DENSITY_BUILD)/$(1)_$(subst .,_,$(4)).txt.tmp \
  && mv $(DENSITY_BUILD)/$(1)_$(subst .,_,$(4)).txt.tmp $(DENSITY_BUILD)/$(1)_$(subst .,_,$(4)).txt

.PHONY: density density-bad
density:
	mkdir -p $(DENSITY_BUILD)
	$(call density_run,vsc_tile,$(DENSITY_TILE_1_0),,1.0)
	$(call density_run,vsc_tile,$(DENSITY_TILE_1_2),,1.2)
	$(call density_run,vsc_top,$(DENSITY_TOP_1_0),$(DENSITY_TILE_LEF_1_0),1.0)
	$(call density_run,vsc_top,$(DENSITY_TOP_1_1),$(DENSITY_TILE_LEF_1_0),1.1)
	$(call density_run,vsc_top,$(DENSITY_TOP_1_2),$(DENSITY_TILE_LEF_1_2),1.2)
	@for report in $(DENSITY_BUILD)/vsc_*.txt; do sed -n '1p;4,/^$$/p' $$report; done

# a layout cut short in its components and a tile without its srams must both fail
DENSITY_BAD = $(DENSITY_BUILD)/bad
density-bad:
	rm -rf $(DENSITY_BAD)
	mkdir -p $(DENSITY_BAD)
	sed '/^END COMPONENTS/,$$d' $(DENSITY_TILE_1_0) >$(DENSITY_BAD)/cut.def
	grep -v ' RM_IHPSG13_1P_256x64_c2_bm_bist ' $(DENSITY_TILE_1_0) >$(DENSITY_BAD)/no_srams.def
	for layout in cut no_srams; do \
	  if $(PYTHON) $(DENSITY_SCRIPT) vsc_tile $(DENSITY_BAD)/$$layout.def >$(DENSITY_BAD)/$$layout.txt 2>&1; then \
	    echo "density-bad: $$layout.def was measured"; exit 1; fi; \
	  cat $(DENSITY_BAD)/$$layout.txt; \
	done
	@echo "density-bad: both bad layouts fail"
