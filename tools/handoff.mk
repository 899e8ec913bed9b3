# hand-off views per mode and corner, and their reading back, on the layout tool
HANDOFF ?= $(BUILD)/handoff
VIEW_FINAL = $(or $(VIEW_FINAL_$(1)),$(BUILD)/flow/$(1)/results/ihp-sg13g2/$(1)/base/6_final)
VIEW_KIT_LIBS_slow = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
VIEW_KIT_LIBS_typ = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
VIEW_KIT_LIBS_fast = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                     $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
VIEW_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
            $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
# the top's constraints time the tiles by their slow views
VIEW_LEVEL_LIBS_vsc_tile = $(VIEW_KIT_LIBS_slow)
VIEW_LEVEL_LIBS_vsc_top = $(VIEW_KIT_LIBS_slow) $(HANDOFF)/vsc_tile/vsc_tile_slow.lib

# an SDC for each mode, and the parasitics at sign-off's RC corners (capacitance scaled as
# sign-off scales it, unscaled at the typical corner)
.PHONY: handoff-modes handoff-read
handoff-modes:
	$(foreach level,vsc_tile vsc_top,\
	  $(PYTHON) flow/scripts/flat_timing_spef.py 1.12 $(call VIEW_FINAL,$(level)).spef $(HANDOFF)/$(level)/$(level)_slow.spef && \
	  $(PYTHON) flow/scripts/flat_timing_spef.py 0.88 $(call VIEW_FINAL,$(level)).spef $(HANDOFF)/$(level)/$(level)_fast.spef && \
	  $(PYTHON) flow/scripts/flat_timing_spef.py 1.0 $(call VIEW_FINAL,$(level)).spef $(HANDOFF)/$(level)/$(level)_typ.spef && \
	  $(foreach mode,func shift,\
	    MODE=$(mode) VIEW_LIBS="$(VIEW_LEVEL_LIBS_$(level))" VIEW_DB=$(call VIEW_FINAL,$(level)).odb \
	    VIEW_SPEF=$(HANDOFF)/$(level)/$(level)_slow.spef VIEW_CONSTRAINTS=flow/constraints/$(level).sdc \
	    VIEW_SDC=$(HANDOFF)/$(level)/$(level)_$(mode).sdc \
	    $(LAYPNR) -threads $(THREADS) -exit flow/scripts/write_mode_sdc.tcl >$(HANDOFF)/$(level)/$(level)_$(mode).sdc.log 2>&1 \
	    || (tail -n 20 $(HANDOFF)/$(level)/$(level)_$(mode).sdc.log; exit 1) && \
	    ! grep -q -e '^source' -e 'at_mean_arrival' $(HANDOFF)/$(level)/$(level)_$(mode).sdc &&) true &&) true

# every corner in a fresh session, in both modes; the figures go to read_back.txt
VIEW_RC_slow = slow
VIEW_RC_typ = typ
VIEW_RC_fast = fast
handoff-read:
	rm -f $(HANDOFF)/read_back.txt
	$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	  (MODE=$(mode) VIEW_CORNER=$(corner) VIEW_RC=$(VIEW_RC_$(corner)) VIEW_DIR=$(HANDOFF) VIEW_TECH_LEF=$(TECH_LEF) \
	  VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(VIEW_KIT_LIBS_$(corner))" \
	  $(LAYPNR) -threads $(THREADS) -exit flow/scripts/read_views.tcl >$(HANDOFF)/read_$(mode)_$(corner).log 2>&1 \
	  || (tail -n 20 $(HANDOFF)/read_$(mode)_$(corner).log; exit 1)) && \
	  grep "^views:" $(HANDOFF)/read_$(mode)_$(corner).log >>$(HANDOFF)/read_back.txt &&) true &&) true
	cat $(HANDOFF)/read_back.txt
	$(MAKE) handoff-read-tile HANDOFF=$(HANDOFF)

# the tile timed alone from its own netlist, SPEF and SDC in the same sessions, with the worst
# slack per clock in read_back_tile.txt. A session fails when a view can't be read, when a
# driven net has no parasitics or when a clock below has no setup or hold figure
VIEW_CLOCKS_vsc_tile = clk
.PHONY: handoff-read-tile
handoff-read-tile:
	rm -f $(HANDOFF)/read_back_tile.txt
	$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	  (MODE=$(mode) VIEW_CORNER=$(corner) VIEW_RC=$(VIEW_RC_$(corner)) VIEW_DIR=$(HANDOFF) VIEW_TECH_LEF=$(TECH_LEF) \
	  VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(VIEW_KIT_LIBS_$(corner))" VIEW_CLOCKS="$(VIEW_CLOCKS_vsc_tile)" \
	  $(LAYPNR) -threads $(THREADS) -exit flow/scripts/read_tile_views.tcl >$(HANDOFF)/read_tile_$(mode)_$(corner).log 2>&1 \
	  || (tail -n 20 $(HANDOFF)/read_tile_$(mode)_$(corner).log; exit 1)) && \
	  grep "^views: vsc_tile" $(HANDOFF)/read_tile_$(mode)_$(corner).log >>$(HANDOFF)/read_back_tile.txt &&) true &&) true
	cat $(HANDOFF)/read_back_tile.txt

# ECO 1's hand-off in a folder of its own: the top of release 1.1 beside the tile of release 1.0
HANDOFF_ECO1 = $(BUILD)/handoff_eco1
ECO1_FINAL = $(BUILD)/eco1/flow/results/ihp-sg13g2/vsc_top/base/6_final
.PHONY: handoff-eco1
handoff-eco1:
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) eco1-abstract
	rm -rf $(HANDOFF_ECO1)
	mkdir -p $(HANDOFF_ECO1)/vsc_tile $(HANDOFF_ECO1)/vsc_top
	cp $(HANDOFF)/vsc_tile/vsc_tile.gds $(HANDOFF)/vsc_tile/vsc_tile.v $(HANDOFF)/vsc_tile/vsc_tile.lef \
	  $(HANDOFF)/vsc_tile/vsc_tile_*.lib $(HANDOFF_ECO1)/vsc_tile/
	cp $(ECO1_FINAL).gds $(HANDOFF_ECO1)/vsc_top/vsc_top.gds
	cp $(ECO1_FINAL).v $(HANDOFF_ECO1)/vsc_top/vsc_top.v
	cp $(BUILD)/eco1/flow/vsc_top.lef $(foreach corner,slow typ fast,$(BUILD)/eco1/flow/vsc_top_$(corner).lib) \
	  $(HANDOFF_ECO1)/vsc_top/
	$(MAKE) handoff-modes handoff-read HANDOFF=$(HANDOFF_ECO1) VIEW_FINAL_vsc_top=$(ECO1_FINAL)
	ls -l $(HANDOFF_ECO1)/*

# release 1.2's hand-off in a folder of its own: both levels with their spares, and the
# spare lists
HANDOFF_SPARES = $(BUILD)/handoff_spares
SPARES_FINAL = $(BUILD)/spares/$(1)/results/ihp-sg13g2/$(1)/base/6_final
.PHONY: handoff-spares
handoff-spares:
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) spares-top-abstract
	rm -rf $(HANDOFF_SPARES)
	$(foreach level,vsc_tile vsc_top,mkdir -p $(HANDOFF_SPARES)/$(level) && \
	  cp $(call SPARES_FINAL,$(level)).gds $(HANDOFF_SPARES)/$(level)/$(level).gds && \
	  cp $(call SPARES_FINAL,$(level)).v $(HANDOFF_SPARES)/$(level)/$(level).v && \
	  cp $(BUILD)/spares/$(level)/$(level).lef $(foreach corner,slow typ fast,$(BUILD)/spares/$(level)/$(level)_$(corner).lib) \
	    $(BUILD)/spares/$(level)/$(level)_spares.csv $(HANDOFF_SPARES)/$(level)/ &&) true
	$(MAKE) handoff-modes handoff-read HANDOFF=$(HANDOFF_SPARES) \
	  VIEW_FINAL_vsc_tile=$(call SPARES_FINAL,vsc_tile) VIEW_FINAL_vsc_top=$(call SPARES_FINAL,vsc_top)
	ls -l $(HANDOFF_SPARES)/*

# release 1.3's hand-off in a folder of its own: the top of release 1.3 beside the tile of
# release 1.2, and the spare list of the top with the spares that ECO 2 uses marked
HANDOFF_ECO2 = $(BUILD)/handoff_eco2
ECO2_FINAL = $(BUILD)/eco2/flow/results/ihp-sg13g2/vsc_top/base/6_final
.PHONY: handoff-eco2
handoff-eco2:
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) eco2-abstract
	rm -rf $(HANDOFF_ECO2)
	mkdir -p $(HANDOFF_ECO2)/vsc_tile $(HANDOFF_ECO2)/vsc_top
	cp $(HANDOFF_SPARES)/vsc_tile/vsc_tile.gds $(HANDOFF_SPARES)/vsc_tile/vsc_tile.v $(HANDOFF_SPARES)/vsc_tile/vsc_tile.lef \
	  $(HANDOFF_SPARES)/vsc_tile/vsc_tile_*.lib $(HANDOFF_SPARES)/vsc_tile/vsc_tile_spares.csv $(HANDOFF_ECO2)/vsc_tile/
	cp $(ECO2_FINAL).gds $(HANDOFF_ECO2)/vsc_top/vsc_top.gds
	cp $(ECO2_FINAL).v $(HANDOFF_ECO2)/vsc_top/vsc_top.v
	cp $(BUILD)/eco2/flow/vsc_top.lef $(foreach corner,slow typ fast,$(BUILD)/eco2/flow/vsc_top_$(corner).lib) \
	  $(HANDOFF_ECO2)/vsc_top/
	$(PYTHON) flow/scripts/eco2_spares.py doc/spares/vsc_top_spares.csv flow/vsc_top/eco2_connections.csv \
	  >$(HANDOFF_ECO2)/vsc_top/vsc_top_spares.csv
	$(MAKE) handoff-modes handoff-read HANDOFF=$(HANDOFF_ECO2) \
	  VIEW_FINAL_vsc_tile=$(call SPARES_FINAL,vsc_tile) VIEW_FINAL_vsc_top=$(ECO2_FINAL)
	ls -l $(HANDOFF_ECO2)/*

# release 1.4: the views of releases 1.2 and 1.3 with the filled streams, read back as those
HANDOFF_FILL = $(BUILD)/handoff_fill
.PHONY: handoff-fill
handoff-fill:
	$(MAKE) -f flow/Makefile NUM_CORES=$(THREADS) fill
	rm -rf $(HANDOFF_FILL)
	mkdir -p $(HANDOFF_FILL)
	cp -r $(HANDOFF_ECO2)/vsc_tile $(HANDOFF_ECO2)/vsc_top $(HANDOFF_FILL)/
	cp $(BUILD)/fill/vsc_tile/vsc_tile.gds $(HANDOFF_FILL)/vsc_tile/vsc_tile.gds
	cp $(BUILD)/fill/vsc_top/vsc_top.gds $(HANDOFF_FILL)/vsc_top/vsc_top.gds
	$(MAKE) handoff-modes handoff-read HANDOFF=$(HANDOFF_FILL) \
	  VIEW_FINAL_vsc_tile=$(call SPARES_FINAL,vsc_tile) VIEW_FINAL_vsc_top=$(ECO2_FINAL)
	ls -l $(HANDOFF_FILL)/*

# release 1.5: the filled tile of release 1.4 beside the top of release 1.5 with its fill, and
# the top's spare list with the spares of ECO 2 and ECO 3 marked
HANDOFF_ECO3 = $(BUILD)/handoff_eco3
ECO3_FINAL = $(BUILD)/eco3/flow/results/ihp-sg13g2/vsc_top/base/6_final
.PHONY: handoff-eco3
handoff-eco3:
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) eco3-abstract
	$(MAKE) -f flow/Makefile NUM_CORES=$(THREADS) fill-eco3
	rm -rf $(HANDOFF_ECO3)
	mkdir -p $(HANDOFF_ECO3)/vsc_top
	cp -r $(HANDOFF_FILL)/vsc_tile $(HANDOFF_ECO3)/
	cp $(BUILD)/eco3/fill/vsc_top.gds $(HANDOFF_ECO3)/vsc_top/vsc_top.gds
	cp $(ECO3_FINAL).v $(HANDOFF_ECO3)/vsc_top/vsc_top.v
	cp $(BUILD)/eco3/flow/vsc_top.lef $(foreach corner,slow typ fast,$(BUILD)/eco3/flow/vsc_top_$(corner).lib) \
	  $(HANDOFF_ECO3)/vsc_top/
	$(PYTHON) flow/scripts/eco3_spares.py doc/spares/vsc_top_spares_1_3.csv flow/vsc_top/eco3_connections.csv \
	  >$(HANDOFF_ECO3)/vsc_top/vsc_top_spares.csv
	cmp $(HANDOFF_ECO3)/vsc_top/vsc_top_spares.csv doc/spares/vsc_top_spares_1_5.csv
	$(MAKE) handoff-modes handoff-read HANDOFF=$(HANDOFF_ECO3) \
	  VIEW_FINAL_vsc_tile=$(call SPARES_FINAL,vsc_tile) VIEW_FINAL_vsc_top=$(ECO3_FINAL)
	ls -l $(HANDOFF_ECO3)/*

# release 1.6: the filled top of ECO 4 with its own views and netlist beside the tile of
# release 1.4, and the spare list that its connection list gives, which must equal the one kept
HANDOFF_ECO4 = $(BUILD)/handoff_eco4
ECO4_FINAL = $(BUILD)/eco4/flow/results/ihp-sg13g2/vsc_top/base/6_final
.PHONY: handoff-eco4
handoff-eco4:
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) eco4-abstract
	$(MAKE) -f flow/Makefile NUM_CORES=$(THREADS) fill-eco4
	rm -rf $(HANDOFF_ECO4)
	mkdir -p $(HANDOFF_ECO4)/vsc_top
	cp -r $(HANDOFF_FILL)/vsc_tile $(HANDOFF_ECO4)/
	cp $(BUILD)/eco4/fill/vsc_top.gds $(HANDOFF_ECO4)/vsc_top/vsc_top.gds
	cp $(ECO4_FINAL).v $(HANDOFF_ECO4)/vsc_top/vsc_top.v
	cp $(BUILD)/eco4/flow/vsc_top.lef $(foreach corner,slow typ fast,$(BUILD)/eco4/flow/vsc_top_$(corner).lib) \
	  $(HANDOFF_ECO4)/vsc_top/
	$(PYTHON) flow/scripts/eco4_spares.py doc/spares/vsc_top_spares_1_5.csv flow/vsc_top/eco4_connections.csv \
	  >$(HANDOFF_ECO4)/vsc_top/vsc_top_spares.csv
	cmp $(HANDOFF_ECO4)/vsc_top/vsc_top_spares.csv doc/spares/vsc_top_spares_1_6.csv
	$(MAKE) handoff-modes handoff-read HANDOFF=$(HANDOFF_ECO4) \
	  VIEW_FINAL_vsc_tile=$(call SPARES_FINAL,vsc_tile) VIEW_FINAL_vsc_top=$(ECO4_FINAL)
	ls -l $(HANDOFF_ECO4)/*
