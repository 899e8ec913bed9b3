# timing with fill, on the released layouts of the tile and the top
FILL_TIMING ?= $(BUILD)/fill_timing
FILL_TILE_GDS ?= $(BUILD)/fill/vsc_tile/vsc_tile.gds
FILL_TOP_GDS ?= $(BUILD)/fill/vsc_top/vsc_top.gds
FILL_TILE_DEF ?= $(BUILD)/spares/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.def
FILL_TOP_DEF ?= $(BUILD)/eco2/flow/results/ihp-sg13g2/vsc_top/base/6_final.def
FILL_TILE_VIEWS ?= $(BUILD)/spares/vsc_tile
FILL_SIGNOFF_TILE ?= $(BUILD)/signoff/vsc_tile_spares/report.json
FILL_SIGNOFF_TOP ?= $(BUILD)/signoff/vsc_top_eco2/report.json
FILL_SLACK_MIN ?= 0.0
FILL_JOBS ?= 6
FILL_OPENROAD ?= openroad
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)

FILL_GDS_vsc_tile = $(FILL_TILE_GDS)
FILL_GDS_vsc_top = $(FILL_TOP_GDS)
FILL_DEF_vsc_tile = $(FILL_TILE_DEF)
FILL_DEF_vsc_top = $(FILL_TOP_DEF)
FILL_SDC_vsc_tile = flow/constraints/vsc_tile.sdc
FILL_SDC_vsc_top = flow/constraints/vsc_top.sdc

# views as sign-off reads them
FILL_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
FILL_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_LEFS_vsc_tile = $(FILL_PLATFORM)/lef/sg13g2_tech.lef $(FILL_PLATFORM)/lef/sg13g2_stdcell.lef \
                     $(FILL_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                     $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
FILL_LEFS_vsc_top = $(FILL_LEFS_vsc_tile) $(FILL_TILE_VIEWS)/vsc_tile.lef
fill_kit_libs = $(FILL_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(FILL_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(2).lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(2).lib
FILL_LIBS_slow = $(call fill_kit_libs,slow_1p08V_125C,slow_1p08V_125C)
FILL_LIBS_typ = $(call fill_kit_libs,typ_1p20V_25C,typ_1p20V_25C)
FILL_LIBS_fast = $(call fill_kit_libs,fast_1p32V_m40C,fast_1p32V_m55C)
# the top times the tiles by their views of the corner
fill_libs = $(FILL_LIBS_$(2)) $(if $(filter vsc_top,$(1)),$(FILL_TILE_VIEWS)/vsc_tile_$(2).lib)
FILL_CAP_SCALE_slow = 1.12
FILL_CAP_SCALE_typ = 1.0
FILL_CAP_SCALE_fast = 0.88

FILL_LEVELS = vsc_tile vsc_top
FILL_CASES = without with
FILL_MODES = func shift
FILL_CORNERS = slow typ fast

# fill boxes of the level's own cell, and one extraction without and one with them; the corners
# scale the capacitance as sign-off does
fill_extract = FILL_LEFS="$(FILL_LEFS_$(1))" FILL_DEF=$(FILL_DEF_$(1)) FILL_NET=VSS FILL_RULES=$(FILL_RULES) \
	  FILL_SHAPES=$(2) FILL_SPEF=$(3).part $(FILL_OPENROAD) -threads 1 -exit flow/scripts/fill_timing_extract.tcl \
	  >$(basename $(3)).log 2>&1 || { tail -n 5 $(basename $(3)).log; exit 1; }; mv $(3).part $(3)

define fill_level
$(FILL_TIMING)/$(1)/shapes.txt: $(FILL_GDS_$(1)) $(FILL_DEF_$(1)) flow/scripts/fill_timing_shapes.py
	mkdir -p $$(@D)
	$$(FILL_PYTHON) flow/scripts/fill_timing_shapes.py $(FILL_GDS_$(1)) $(1) $(FILL_DEF_$(1)) $$@ >$$(@D)/shapes.log \
	  || { cat $$(@D)/shapes.log; exit 1; }
	cat $$(@D)/shapes.log

$(FILL_TIMING)/$(1)/without.spef: $(FILL_DEF_$(1)) flow/scripts/fill_timing_extract.tcl
	mkdir -p $$(@D)
	$$(call fill_extract,$(1),,$$@)

$(FILL_TIMING)/$(1)/with.spef: $(FILL_TIMING)/$(1)/shapes.txt flow/scripts/fill_timing_extract.tcl
	$$(call fill_extract,$(1),$$<,$$@)
endef

define fill_corner_spef
$(FILL_TIMING)/$(1)/$(2)_$(3).spef: $(FILL_TIMING)/$(1)/$(2).spef flow/scripts/flat_timing_spef.py
	$$(PYTHON) flow/scripts/flat_timing_spef.py $$(FILL_CAP_SCALE_$(3)) $$< $$@
endef

define fill_session
$(FILL_TIMING)/$(1)/$(2)/$(3)_$(4).txt: $(FILL_TIMING)/$(1)/$(2)_$(4).spef $(FILL_SDC_$(1)) flow/scripts/fill_timing.tcl
	mkdir -p $$(@D)
	MODE=$(3) FILL_LEVEL=$(1) FILL_CASE=$(2) FILL_CORNER=$(4) FILL_LIBS="$$(call fill_libs,$(1),$(4))" \
	  FILL_LEFS="$$(FILL_LEFS_$(1))" FILL_DEF=$(FILL_DEF_$(1)) FILL_SPEF=$$< FILL_SDC=$(FILL_SDC_$(1)) \
	  FILL_REPORT=$$@ FILL_ENDS=$$(basename $$@)_ends.txt \
	  $$(FILL_OPENROAD) -threads 1 -exit flow/scripts/fill_timing.tcl >$$(basename $$@).log 2>&1 \
	  || { tail -n 5 $$(basename $$@).log; exit 1; }
endef

$(foreach level,$(FILL_LEVELS),$(eval $(call fill_level,$(level))))
$(foreach level,$(FILL_LEVELS),$(foreach case,$(FILL_CASES),$(foreach corner,$(FILL_CORNERS),\
  $(eval $(call fill_corner_spef,$(level),$(case),$(corner))))))
$(foreach level,$(FILL_LEVELS),$(foreach case,$(FILL_CASES),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
  $(eval $(call fill_session,$(level),$(case),$(mode),$(corner)))))))

FILL_REPORTS = $(foreach level,$(FILL_LEVELS),$(foreach case,$(FILL_CASES),$(foreach mode,$(FILL_MODES),\
  $(foreach corner,$(FILL_CORNERS),$(FILL_TIMING)/$(level)/$(case)/$(mode)_$(corner).txt))))
FILL_SIGNOFF_vsc_tile = $(FILL_SIGNOFF_TILE)
FILL_SIGNOFF_vsc_top = $(FILL_SIGNOFF_TOP)
FILL_SUMMARY = $(PYTHON) flow/scripts/fill_timing_summary.py $(1) $(FILL_TIMING) \
  $(foreach level,$(FILL_LEVELS),--level $(level)=$(FILL_SIGNOFF_$(level)):$(FILL_DEF_$(level))) \
  --modes $(FILL_MODES) --corners $(FILL_CORNERS) --slack-min $(2)

.PHONY: fill-timing fill-timing-reports fill-timing-bad fill-timing-crowd-bad fill-timing-touch-bad fill-flat-timing
fill-timing:
	rm -f $(FILL_TIMING)/summary.txt
	status=0; $(MAKE) -j $(FILL_JOBS) fill-timing-reports || status=1; \
	$(call FILL_SUMMARY,$(FILL_TIMING)/summary.txt,$(FILL_SLACK_MIN)) || status=1; \
	exit $$status

fill-timing-reports: $(FILL_REPORTS)

# passes when the summary refuses the reports of fill-timing against a limit of 1 ns
fill-timing-bad:
	if $(call FILL_SUMMARY,$(FILL_TIMING)/bad/summary.txt,1.0) >/dev/null; then \
	  echo "fill timing passed a slack below 1 ns"; exit 1; fi
	grep -m 3 -e '^fail: ' -e '^fault: ' $(FILL_TIMING)/bad/summary.txt

# copies of the tile's fill with boxes along the net of its worst setup path (the feed of
# west_bw_data[61]), in func at the slow corner: beside its wires, where the slack must go
# negative and the summary name the net, and on its wires, which the shapes step refuses
FILL_CROWD = $(FILL_TIMING)/crowd
FILL_CROWD_NET = net3695
fill_crowd_args = FILL_TIMING=$(FILL_CROWD)/$(1) FILL_TILE_GDS=$(FILL_CROWD)/$(1).gds FILL_LEVELS=vsc_tile \
                  FILL_MODES=func FILL_CORNERS=slow
define fill_crowd
	rm -rf $(FILL_CROWD)/$(1)
	mkdir -p $(FILL_CROWD)
	$(FILL_PYTHON) flow/scripts/fill_timing_crowd.py $(FILL_TILE_GDS) vsc_tile $(FILL_TILE_DEF) $(FILL_CROWD_NET) \
	  $(1) $(FILL_CROWD)/$(1).gds
	if $(MAKE) fill-timing $(call fill_crowd_args,$(1)) >$(FILL_CROWD)/$(1).log 2>&1; then \
	  echo "fill timing passed fill $(1) the wires of $(FILL_CROWD_NET)"; exit 1; fi
endef

fill-timing-crowd-bad:
	$(call fill_crowd,beside)
	grep -A 3 '^  below' $(FILL_CROWD)/beside.log | grep -m 1 -w $(FILL_CROWD_NET)
	grep '^fail: ' $(FILL_CROWD)/beside.log

fill-timing-touch-bad:
	$(call fill_crowd,onto)
	grep -m 4 'touch drawn shapes' $(FILL_CROWD)/onto.log

# flat timing of release 1.4 (the top of 1.3 and the tile of 1.2, both with fill), and the same
# sessions on the parasitics without fill, each with the checks of release 1.3
FILL_FLAT_JOBS ?= 3
fill-flat-timing: $(foreach level,$(FILL_LEVELS),$(FILL_TIMING)/$(level)/with.spef $(FILL_TIMING)/$(level)/without.spef)
	status=0; \
	for case in without with; do \
	  $(MAKE) flat-timing-eco2 ECO2_FLAT=$(FILL_TIMING)/flat_$$case FLAT_JOBS=$(FILL_FLAT_JOBS) \
	    FLAT_TOP_SPEF=$(FILL_TIMING)/vsc_top/$$case.spef FLAT_TILE_SPEF=$(FILL_TIMING)/vsc_tile/$$case.spef \
	    >$(FILL_TIMING)/flat_$$case.log 2>&1 || status=1; \
	  echo "flat timing $$case fill:"; \
	  grep -e '^flat timing: [0-9]' -e 'slack, worst path' -e 'not all 33' -e '^fault' $(FILL_TIMING)/flat_$$case.log || status=1; \
	  grep -q -F 'parasitics: top $(FILL_TIMING)/flat_'$$case'/spef/vsc_top_slow.spef' \
	    $(FILL_TIMING)/flat_$$case/func_slow.txt || { echo "flat timing of $$case did not read its parasitics"; status=1; }; \
	done; \
	exit $$status
