FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(dir $(FLOW_MAKEFILE))/..)
include $(PROJECT_DIR)/tools/pnr.mk
include $(PROJECT_DIR)/tools/eco2_pnr.mk
include $(PROJECT_DIR)/tools/eco3_pnr.mk
include $(PROJECT_DIR)/tools/eco4_pnr.mk

export PROJECT_DIR
export FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 4
# the stock flow's folder, where the machine's environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# the stages follow one another, also under a parallel make that runs other steps beside them
.NOTPARALLEL:

ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
       WORK_HOME=$(FLOW_BUILD)/$(1) NUM_CORES=$(NUM_CORES)
RESULTS = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

TILE_NETLIST ?= $(PROJECT_DIR)/build/vsc_tile/synth/vsc_tile.v
TOP_NETLIST ?= $(PROJECT_DIR)/build/vsc_top/synth/vsc_top.v
export TILE_NETLIST TOP_NETLIST

.PHONY: all tile tile-layout tile-cts tile-grt tile-route tile-finish top top-layout top-cts top-grt top-route \
        top-finish top-clock tile-abstract top-abstract repair images tile-image top-image check clean
all: routed images check

# both levels to the gds and the hand-off views. Each stage runs again when the content of its
# inputs changes: a stamp holds their digest and is rewritten only when that changes
STAMP = python3 $(PROJECT_DIR)/flow/scripts/stamp.py
GDS_PYTHON = $(or $(PYTHON_EXE),python3)
STAMPS = $(FLOW_BUILD)/stamps
OTHER_LEVEL = $(if $(filter vsc_tile,$(1)),top,tile)
LEVEL_INPUTS = $(PROJECT_DIR)/flow/$(1)/config.mk $(PROJECT_DIR)/flow/constraints/$(1).sdc \
               $(filter-out $(PROJECT_DIR)/flow/scripts/$(OTHER_LEVEL)_% $(PROJECT_DIR)/flow/scripts/flat_timing% \
                   $(PROJECT_DIR)/flow/scripts/spares% $(PROJECT_DIR)/flow/scripts/eco2% $(PROJECT_DIR)/flow/scripts/eco3% $(PROJECT_DIR)/flow/scripts/eco4% \
                   $(PROJECT_DIR)/flow/scripts/fill% \
                   $(PROJECT_DIR)/flow/scripts/read_% $(PROJECT_DIR)/flow/scripts/write_mode_sdc.tcl, \
                 $(wildcard $(PROJECT_DIR)/flow/scripts/*.tcl)) \
               $(filter-out $(PROJECT_DIR)/tools/eco2_% $(PROJECT_DIR)/tools/eco3_% $(PROJECT_DIR)/tools/eco4_%,$(wildcard $(PROJECT_DIR)/tools/*.tcl)) $(PROJECT_DIR)/tools/pnr.mk
TILE_RESULTS = $(call RESULTS,vsc_tile)
TOP_RESULTS = $(call RESULTS,vsc_top)
TILE_VIEWS = $(foreach corner,slow typ fast,$(FLOW_BUILD)/vsc_tile/vsc_tile_$(corner).lib) $(FLOW_BUILD)/vsc_tile/vsc_tile.lef
TOP_VIEWS = $(foreach corner,slow typ fast,$(FLOW_BUILD)/vsc_top/vsc_top_$(corner).lib) $(FLOW_BUILD)/vsc_top/vsc_top.lef

.PHONY: routed views FORCE
routed: $(TOP_RESULTS)/6_final.gds
views: $(TILE_VIEWS) $(TOP_VIEWS)

$(STAMPS)/vsc_tile.place: FORCE
	@$(STAMP) $@ $(TILE_NETLIST) $(call LEVEL_INPUTS,vsc_tile)
$(TILE_RESULTS)/3_place.odb: $(STAMPS)/vsc_tile.place
	$(MAKE) -f $(FLOW_MAKEFILE) tile

$(STAMPS)/vsc_tile.route: $(TILE_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $< $(call LEVEL_INPUTS,vsc_tile)
$(TILE_RESULTS)/6_final.gds: $(STAMPS)/vsc_tile.route
	$(MAKE) -f $(FLOW_MAKEFILE) tile-layout

$(STAMPS)/vsc_tile.views: $(TILE_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/6_final.spef
$(TILE_VIEWS) &: $(STAMPS)/vsc_tile.views
	$(MAKE) -f $(FLOW_MAKEFILE) tile-abstract TILE_VIEW_STAGE=6_final

$(STAMPS)/vsc_top.place: $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TILE_VIEWS) $(TILE_RESULTS)/6_final.gds $(call LEVEL_INPUTS,vsc_top)
$(TOP_RESULTS)/3_place.odb: $(STAMPS)/vsc_top.place
	$(MAKE) -f $(FLOW_MAKEFILE) top

$(STAMPS)/vsc_top.route: $(TOP_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS) $(TILE_RESULTS)/6_final.gds $(call LEVEL_INPUTS,vsc_top)
$(TOP_RESULTS)/6_final.gds: $(STAMPS)/vsc_top.route
	$(MAKE) -f $(FLOW_MAKEFILE) top-layout

$(STAMPS)/vsc_top.views: $(TOP_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef
$(TOP_VIEWS) &: $(STAMPS)/vsc_top.views
	$(MAKE) -f $(FLOW_MAKEFILE) top-abstract

# the netlist comes from synthesis and is handed to the flow as its own result; the
# stages run anew each time, since the flow does not see changes to the hooks
define run_to_place
	mkdir -p $(call RESULTS,$(1))
	cp $(2) $(call RESULTS,$(1))/1_2_yosys.v
	cp $(PROJECT_DIR)/flow/constraints/$(1).sdc $(call RESULTS,$(1))/1_2_yosys.sdc
	$(call ORFS,$(1)) do-1_synth do-floorplan do-place
	$(call ORFS,$(1)) 3_place.odb.def
endef

tile:
	$(call run_to_place,vsc_tile,$(TILE_NETLIST))

# the placed tile on to the gds; global routing stops the run while it overflows
tile-layout:
	$(MAKE) -f $(FLOW_MAKEFILE) tile-cts
	$(MAKE) -f $(FLOW_MAKEFILE) tile-grt
	$(MAKE) -f $(FLOW_MAKEFILE) tile-route
	$(MAKE) -f $(FLOW_MAKEFILE) tile-finish

# each stage leaves its database; overflow and slack are judged at global route before the
# detailed route starts
tile-cts:
	$(call ORFS,vsc_tile) do-cts

tile-grt:
	$(call ORFS,vsc_tile) do-5_1_grt

tile-route:
	$(call ORFS,vsc_tile) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the final step writes the def that sign-off reads, and the gds is merged from it
tile-finish:
	$(call ORFS,vsc_tile) do-finish
	$(call ORFS,vsc_tile) do-gds
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/gds_stable.py $(call RESULTS,vsc_tile)/6_final.gds

# timing views one corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the top. The driving cells come out of the constraints,
# since the model would count the clock port's into every arc, and so does the case analysis,
# so that one view serves both of the top's modes. The views follow the placed tile until
# the routed one stands (TILE_VIEW_STAGE=6_final).
TILE_VIEW_STAGE ?= 3_place
TILE_VIEW = $(firstword $(subst _, ,$(TILE_VIEW_STAGE)))_9_abstract

define abstract
	cp $(call RESULTS,$(1))/$(2).odb $(call RESULTS,$(1))/$(3).odb
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(call RESULTS,$(1))/$(2).sdc > $(call RESULTS,$(1))/$(3).sdc
	if [ -f $(call RESULTS,$(1))/$(2).spef ]; then cp $(call RESULTS,$(1))/$(2).spef $(call RESULTS,$(1))/$(3).spef; fi
	$(foreach corner,slow typ fast,$(call ORFS,$(1)) ABSTRACT_SOURCE=$(3) CORNERS=$(corner) do-generate_abstract \
	  && cp $(call RESULTS,$(1))/$(1)_$(corner).lib $(FLOW_BUILD)/$(1)/$(1)_$(corner).lib &&) true
	cp $(call RESULTS,$(1))/$(1).lef $(FLOW_BUILD)/$(1)/$(1).lef
endef

tile-abstract:
	$(call abstract,vsc_tile,$(TILE_VIEW_STAGE),$(TILE_VIEW))

# the top's own views, for an integrator who places the converter as one block
top-abstract:
	$(call abstract,vsc_top,6_final,6_9_abstract)

top:
	$(call run_to_place,vsc_top,$(TOP_NETLIST))

# the placed top on to the gds, in the same stages as the tile; the tiles' gds is merged in
top-layout:
	$(MAKE) -f $(FLOW_MAKEFILE) top-cts
	$(MAKE) -f $(FLOW_MAKEFILE) top-grt
	$(MAKE) -f $(FLOW_MAKEFILE) top-route
	$(MAKE) -f $(FLOW_MAKEFILE) top-finish

top-cts:
	$(call ORFS,vsc_top) do-cts

top-grt:
	$(call ORFS,vsc_top) do-5_1_grt

top-route:
	$(call ORFS,vsc_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-finish:
	$(call ORFS,vsc_top) do-finish
	$(call ORFS,vsc_top) do-gds
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/gds_stable.py $(call RESULTS,vsc_top)/6_final.gds

# arrivals per site and the worst slacks, one corner a session
TOP_CLOCK_STAGE ?= 4_1_cts
top-clock:
	$(foreach corner,slow fast,echo "source $(PROJECT_DIR)/flow/scripts/top_clock_session.tcl" \
	  | $(call ORFS,vsc_top) CORNERS=$(corner) GUI_TIMING=0 open_$(TOP_CLOCK_STAGE).odb \
	  | grep -e '^clock:' -e '^timing:' | tee $(FLOW_BUILD)/vsc_top/clock_$(TOP_CLOCK_STAGE)_$(corner).txt;)

# setup and hold repair on the placed layouts, to show what placement leaves to the
# later stages; the flow's next stage starts from 3_place, not from this
repair:
	$(call ORFS,vsc_tile) do-3_6_place_repair_timing
	$(call ORFS,vsc_top) do-3_6_place_repair_timing

# pictures for the documents: drawn by openroad from the DEF, cut to a small palette
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
define draw
	QT_QPA_PLATFORM=offscreen DEF=$(call RESULTS,$(1))/3_place.odb.def IMAGE=$(FLOW_BUILD)/$(1).full.png \
	  IMAGE_WIDTH=$(2) BLOCK_LEFS="$(3)" openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/save_image.tcl
	convert $(FLOW_BUILD)/$(1).full.png -colors 32 PNG8:$(FLOW_BUILD)/$(1).png
endef

images:
	$(call draw,vsc_tile,700,)
	$(call draw,vsc_top,1600,$(FLOW_BUILD)/vsc_tile/vsc_tile.lef)

# the routed levels, from the defs that sign-off reads
tile-image:
	QT_QPA_PLATFORM=offscreen DEF=$(call RESULTS,vsc_tile)/6_final.def IMAGE=$(FLOW_BUILD)/vsc_tile_routed.full.png \
	  IMAGE_WIDTH=700 BLOCK_LEFS="" openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/save_image.tcl
	convert $(FLOW_BUILD)/vsc_tile_routed.full.png -colors 32 PNG8:$(FLOW_BUILD)/vsc_tile_routed.png

top-image:
	QT_QPA_PLATFORM=offscreen DEF=$(call RESULTS,vsc_top)/6_final.def IMAGE=$(FLOW_BUILD)/vsc_top_routed.full.png \
	  IMAGE_WIDTH=2400 BLOCK_LEFS="$(FLOW_BUILD)/vsc_tile/vsc_tile.lef" openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/save_image.tcl
	convert $(FLOW_BUILD)/vsc_top_routed.full.png -colors 32 PNG8:$(FLOW_BUILD)/vsc_top_routed.png

check:
	python3 $(PROJECT_DIR)/flow/scripts/check_floorplan.py vsc_tile $(call RESULTS,vsc_tile)/6_final.def
	python3 $(PROJECT_DIR)/flow/scripts/check_floorplan.py vsc_top $(call RESULTS,vsc_top)/6_final.def \
	  --placed $(call RESULTS,vsc_top)/3_place.odb.def

clean:
	rm -rf $(FLOW_BUILD)/vsc_tile $(FLOW_BUILD)/vsc_top

# ECO 1 on the released top's routed database: the patch's edits come from the released and the
# patched netlists, and the stage writes the routed database that the finishing steps take
ECO1_WORK = $(PROJECT_DIR)/build/eco1/flow
ECO1_RESULTS = $(ECO1_WORK)/results/ihp-sg13g2/vsc_top/base
ECO1_NETLIST ?= $(PROJECT_DIR)/build/eco1/synth/vsc_top.v
ECO1_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/vsc_top/config.mk \
            WORK_HOME=$(ECO1_WORK) NUM_CORES=$(NUM_CORES)
ECO1_LIBS = $(PLATFORM_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PLATFORM_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
            $(PLATFORM_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(FLOW_BUILD)/vsc_tile/vsc_tile_slow.lib
PLATFORM_LIBS = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

.PHONY: eco1 eco1-routed eco1-abstract eco1-image
eco1-routed: $(ECO1_RESULTS)/6_final.gds
$(STAMPS)/eco1.route: $(TOP_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(ECO1_NETLIST) $(TOP_NETLIST) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc \
	  $(PROJECT_DIR)/flow/scripts/eco1.tcl $(PROJECT_DIR)/flow/scripts/eco_diff.py $(call LEVEL_INPUTS,vsc_top)
$(ECO1_RESULTS)/6_final.gds: $(STAMPS)/eco1.route
	$(MAKE) -f $(FLOW_MAKEFILE) eco1

# a released net may stand for a patched one up to six levels shallower: the released blend
# bytes lie three to five levels deeper than the patched ones, counting the repair's inverter
# pairs, and met the clock as they stand, while a net cut from the middle of the released
# adder had left the copied rest of it behind a path 2.9 ns too long
ECO1_DEPTH_SLACK = 6

# the blend's result takes over the loads of the released blend bytes, which the patched
# copy keeps as nets of their own, so the write queue and its select trees stay as released
ECO1_RECTIFY = u_averager.u_blend.result=u_averager.u_blend.product

# a leaf has room while it drives fewer sinks than the limits' fanout of 8
eco1:
	rm -rf $(ECO1_WORK)
	mkdir -p $(ECO1_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	python3 $(PROJECT_DIR)/flow/scripts/eco_diff.py --released $(TOP_RESULTS)/6_final.v --patched $(ECO1_NETLIST) \
	  --routed $(TOP_RESULTS)/6_final.v --depth-slack $(ECO1_DEPTH_SLACK) --rectify $(ECO1_RECTIFY) \
	  $(foreach lib,$(ECO1_LIBS),--lib $(lib)) \
	  --tcl $(ECO1_RESULTS)/eco1_edits.tcl --summary $(ECO1_RESULTS)/eco1_edits.json
	$(ECO1_ORFS) ECO_EDITS=$(ECO1_RESULTS)/eco1_edits.tcl ECO_LEAF_FANOUT=8 \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 run
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/gds_stable.py $(ECO1_RESULTS)/6_final.gds

# the ECO top's timing views, one corner a session as for the released top
eco1-abstract: $(ECO1_RESULTS)/6_final.gds
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_9_abstract.odb
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(ECO1_RESULTS)/6_final.sdc > $(ECO1_RESULTS)/6_9_abstract.sdc
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_9_abstract.spef
	$(foreach corner,slow typ fast,$(ECO1_ORFS) ABSTRACT_SOURCE=6_9_abstract CORNERS=$(corner) do-generate_abstract \
	  && cp $(ECO1_RESULTS)/vsc_top_$(corner).lib $(ECO1_WORK)/vsc_top_$(corner).lib &&) true
	cp $(ECO1_RESULTS)/vsc_top.lef $(ECO1_WORK)/vsc_top.lef

# the ECO top's region with the patch's cells lit
eco1-image:
	QT_QPA_PLATFORM=offscreen DEF=$(ECO1_RESULTS)/6_final.def IMAGE=$(ECO1_WORK)/vsc_top_eco1.full.png \
	  IMAGE_WIDTH=1000 IMAGE_AREA="0 0 1035 1342" BLOCK_LEFS="$(FLOW_BUILD)/vsc_tile/vsc_tile.lef" \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/eco1_image.tcl
	convert $(ECO1_WORK)/vsc_top_eco1.full.png -colors 32 PNG8:$(ECO1_WORK)/vsc_top_eco1.png

# Release 1.2: spare cells in the base layers of both levels, on the released routed databases
# (the tile of release 1.0, the ECO 1 top of release 1.1). The top of release 1.2 reads the
# tile of release 1.2: its views, and its gds in the merge.
SPARES_WORK = $(PROJECT_DIR)/build/spares/$(1)
SPARES_RESULTS = $(call SPARES_WORK,$(1))/results/ihp-sg13g2/$(1)/base
SPARES_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
              WORK_HOME=$(call SPARES_WORK,$(1)) NUM_CORES=$(NUM_CORES)
SPARES_TILE = $(call SPARES_WORK,vsc_tile)/vsc_tile
SPARES_TOP_ARGS = TILE=$(SPARES_TILE) \
  ADDITIONAL_GDS="$(PLATFORM_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
  $(PLATFORM_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(call SPARES_RESULTS,vsc_tile)/6_final.gds"
SPARES_START_vsc_tile = $(TILE_RESULTS)
SPARES_START_vsc_top = $(ECO1_RESULTS)

# spare logic cells as a share of each level's logic cells, and the inputs that one tie cell
# drives (the kit's Liberty allows a fanout of 8)
SPARES_FRACTION = 0.02
SPARES_TIE_FANOUT = 6
# the distance from a logic cell to a cluster that the plan aims at, in um
SPARES_REACH_vsc_tile = 150
SPARES_REACH_vsc_top = 200

.PHONY: spares spares-tile spares-top spares-tile-abstract spares-top-abstract spares-image
spares: $(call SPARES_RESULTS,vsc_top)/6_final.gds

$(STAMPS)/spares_vsc_tile.route: $(TILE_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(PROJECT_DIR)/flow/scripts/spares.tcl \
	  $(call LEVEL_INPUTS,vsc_tile) --value '$(SPARES_FRACTION) $(SPARES_TIE_FANOUT) $(SPARES_REACH_vsc_tile)'
$(call SPARES_RESULTS,vsc_tile)/6_final.gds: $(STAMPS)/spares_vsc_tile.route
	$(MAKE) -f $(FLOW_MAKEFILE) spares-tile

$(STAMPS)/spares_vsc_tile.views: $(call SPARES_RESULTS,vsc_tile)/6_final.gds FORCE
	@$(STAMP) $@ $(call SPARES_RESULTS,vsc_tile)/6_final.odb $(call SPARES_RESULTS,vsc_tile)/6_final.sdc \
	  $(call SPARES_RESULTS,vsc_tile)/6_final.spef
$(SPARES_TILE).lef: $(STAMPS)/spares_vsc_tile.views
	$(MAKE) -f $(FLOW_MAKEFILE) spares-tile-abstract

$(STAMPS)/spares_vsc_top.route: $(ECO1_RESULTS)/6_final.gds $(SPARES_TILE).lef FORCE
	@$(STAMP) $@ $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.sdc $(PROJECT_DIR)/flow/scripts/spares.tcl \
	  $(call SPARES_RESULTS,vsc_tile)/6_final.gds $(SPARES_TILE).lef $(foreach corner,slow typ fast,$(SPARES_TILE)_$(corner).lib) \
	  $(call LEVEL_INPUTS,vsc_top) --value '$(SPARES_FRACTION) $(SPARES_TIE_FANOUT) $(SPARES_REACH_vsc_top)'
$(call SPARES_RESULTS,vsc_top)/6_final.gds: $(STAMPS)/spares_vsc_top.route
	$(MAKE) -f $(FLOW_MAKEFILE) spares-top

# one level's stage: the released routed database is the start, the stage's script adds the
# spares and routes their nets, and the finishing steps write the gds without timestamps
define spares_stage
	rm -rf $(call SPARES_WORK,$(1))/results $(call SPARES_WORK,$(1))/logs $(call SPARES_WORK,$(1))/reports \
	  $(call SPARES_WORK,$(1))/objects
	mkdir -p $(call SPARES_RESULTS,$(1))
	cp $(SPARES_START_$(1))/6_final.odb $(call SPARES_RESULTS,$(1))/spares_start.odb
	cp $(SPARES_START_$(1))/6_final.sdc $(call SPARES_RESULTS,$(1))/spares_start.sdc
	cp $(SPARES_START_$(1))/6_final.sdc $(call SPARES_RESULTS,$(1))/5_route.sdc
	$(call SPARES_ORFS,$(1)) $(2) SPARES_LEVEL=$(1) SPARES_FRACTION=$(SPARES_FRACTION) \
	  SPARES_TIE_FANOUT=$(SPARES_TIE_FANOUT) SPARES_REACH=$(SPARES_REACH_$(1)) SPARES_LIST=$(call SPARES_WORK,$(1))/$(1)_spares.csv \
	  SPARES_RECORD=$(call SPARES_WORK,$(1))/$(1)_spares_record.txt \
	  SPARES_CLOCKS=$(call SPARES_WORK,$(1))/$(1)_spare_clocks.csv \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/spares.tcl RUN_LOG_NAME_STEM=5_spares run
	$(call SPARES_ORFS,$(1)) $(2) do-finish
	$(call SPARES_ORFS,$(1)) $(2) do-gds
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/gds_stable.py $(call SPARES_RESULTS,$(1))/6_final.gds
endef

spares-tile:
	$(call spares_stage,vsc_tile,)

spares-top:
	$(call spares_stage,vsc_top,$(SPARES_TOP_ARGS))

# the tile of release 1.2's own views, one corner a session, as for the released tile
spares-tile-abstract:
	cp $(call SPARES_RESULTS,vsc_tile)/6_final.odb $(call SPARES_RESULTS,vsc_tile)/6_9_abstract.odb
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(call SPARES_RESULTS,vsc_tile)/6_final.sdc \
	  > $(call SPARES_RESULTS,vsc_tile)/6_9_abstract.sdc
	cp $(call SPARES_RESULTS,vsc_tile)/6_final.spef $(call SPARES_RESULTS,vsc_tile)/6_9_abstract.spef
	$(foreach corner,slow typ fast,$(call SPARES_ORFS,vsc_tile) ABSTRACT_SOURCE=6_9_abstract CORNERS=$(corner) \
	  do-generate_abstract && cp $(call SPARES_RESULTS,vsc_tile)/vsc_tile_$(corner).lib $(SPARES_TILE)_$(corner).lib &&) true
	cp $(call SPARES_RESULTS,vsc_tile)/vsc_tile.lef $(SPARES_TILE).lef

# the top of release 1.2's own views, for an integrator who places the converter as one block
spares-top-abstract: $(call SPARES_RESULTS,vsc_top)/6_final.gds
	cp $(call SPARES_RESULTS,vsc_top)/6_final.odb $(call SPARES_RESULTS,vsc_top)/6_9_abstract.odb
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(call SPARES_RESULTS,vsc_top)/6_final.sdc \
	  > $(call SPARES_RESULTS,vsc_top)/6_9_abstract.sdc
	cp $(call SPARES_RESULTS,vsc_top)/6_final.spef $(call SPARES_RESULTS,vsc_top)/6_9_abstract.spef
	$(foreach corner,slow typ fast,$(call SPARES_ORFS,vsc_top) $(SPARES_TOP_ARGS) ABSTRACT_SOURCE=6_9_abstract \
	  CORNERS=$(corner) do-generate_abstract \
	  && cp $(call SPARES_RESULTS,vsc_top)/vsc_top_$(corner).lib $(call SPARES_WORK,vsc_top)/vsc_top_$(corner).lib &&) true
	cp $(call SPARES_RESULTS,vsc_top)/vsc_top.lef $(call SPARES_WORK,vsc_top)/vsc_top.lef

# each level of release 1.2 with its spares lit: the tile whole, the top's region
spares-image:
	QT_QPA_PLATFORM=offscreen DEF=$(call SPARES_RESULTS,vsc_tile)/6_final.def \
	  IMAGE=$(call SPARES_WORK,vsc_tile)/vsc_tile_spares.full.png IMAGE_WIDTH=700 BLOCK_LEFS="" \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/spares_image.tcl
	convert $(call SPARES_WORK,vsc_tile)/vsc_tile_spares.full.png -colors 32 PNG8:$(call SPARES_WORK,vsc_tile)/vsc_tile_spares.png
	QT_QPA_PLATFORM=offscreen DEF=$(call SPARES_RESULTS,vsc_top)/6_final.def \
	  IMAGE=$(call SPARES_WORK,vsc_top)/vsc_top_spares.full.png IMAGE_WIDTH=1000 IMAGE_AREA="0 0 1035 1342" \
	  BLOCK_LEFS="$(SPARES_TILE).lef" openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/spares_image.tcl
	convert $(call SPARES_WORK,vsc_top)/vsc_top_spares.full.png -colors 32 PNG8:$(call SPARES_WORK,vsc_top)/vsc_top_spares.png

# Release 1.3: ECO 2 in metal alone on the spare cells of the top of release 1.2, with the
# tile of release 1.2. The connection list names every pin that the change joins
ECO2_WORK = $(PROJECT_DIR)/build/eco2/flow
ECO2_RESULTS = $(ECO2_WORK)/results/ihp-sg13g2/vsc_top/base
ECO2_CONNECTIONS = $(PROJECT_DIR)/flow/vsc_top/eco2_connections.csv
# the routing layers of the nets that the change touches: Metal5 and the layers above it, and
# Via4, stay as released (doc/eco2.rst, section Masks). The layout tool's hook that applies
# them is ECO2_ROUTE_SETTINGS
ECO2_LAYERS = Metal2-Metal4
ECO2_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/vsc_top/config.mk \
            WORK_HOME=$(ECO2_WORK) NUM_CORES=$(NUM_CORES) $(SPARES_TOP_ARGS)

.PHONY: eco2 eco2-routed eco2-abstract eco2-image
eco2-routed: $(ECO2_RESULTS)/6_final.gds

$(STAMPS)/eco2.route: $(call SPARES_RESULTS,vsc_top)/6_final.gds FORCE
	@$(STAMP) $@ $(call SPARES_RESULTS,vsc_top)/6_final.odb $(call SPARES_RESULTS,vsc_top)/6_final.sdc \
	  $(PROJECT_DIR)/flow/scripts/eco2.tcl $(ECO2_CONNECTIONS) $(call SPARES_RESULTS,vsc_tile)/6_final.gds \
	  $(SPARES_TILE).lef $(foreach corner,slow typ fast,$(SPARES_TILE)_$(corner).lib) $(call LEVEL_INPUTS,vsc_top) \
	  $(ECO2_ROUTE_SETTINGS) --value '$(ECO2_LAYERS) $(ECO2_ROUTE_SETTINGS)'
$(ECO2_RESULTS)/6_final.gds: $(STAMPS)/eco2.route
	$(MAKE) -f $(FLOW_MAKEFILE) eco2

# a leaf has room while it drives fewer sinks than the limits' fanout of 8
eco2:
	rm -rf $(ECO2_WORK)
	mkdir -p $(ECO2_RESULTS)
	cp $(call SPARES_RESULTS,vsc_top)/6_final.odb $(ECO2_RESULTS)/eco2_start.odb
	cp $(call SPARES_RESULTS,vsc_top)/6_final.sdc $(ECO2_RESULTS)/eco2_start.sdc
	cp $(call SPARES_RESULTS,vsc_top)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) ECO2_CONNECTIONS=$(ECO2_CONNECTIONS) ECO_LEAF_FANOUT=8 ECO2_RECORD=$(ECO2_WORK)/eco2_record.txt \
	  ECO2_LAYERS=$(ECO2_LAYERS) ECO2_ROUTE_SETTINGS=$(ECO2_ROUTE_SETTINGS) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco2.tcl RUN_LOG_NAME_STEM=5_eco2 run
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/gds_stable.py $(ECO2_RESULTS)/6_final.gds

# the top of release 1.3's own views, one corner a session as for the released top
eco2-abstract: $(ECO2_RESULTS)/6_final.gds
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_9_abstract.odb
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(ECO2_RESULTS)/6_final.sdc > $(ECO2_RESULTS)/6_9_abstract.sdc
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_RESULTS)/6_9_abstract.spef
	$(foreach corner,slow typ fast,$(ECO2_ORFS) ABSTRACT_SOURCE=6_9_abstract CORNERS=$(corner) do-generate_abstract \
	  && cp $(ECO2_RESULTS)/vsc_top_$(corner).lib $(ECO2_WORK)/vsc_top_$(corner).lib &&) true
	cp $(ECO2_RESULTS)/vsc_top.lef $(ECO2_WORK)/vsc_top.lef

# the part of the top region that the change takes, with the cells that it joins and their
# nets' wires
ECO2_IMAGE_AREA ?= 280 20 560 360
eco2-image:
	QT_QPA_PLATFORM=offscreen DEF=$(ECO2_RESULTS)/6_final.def IMAGE=$(ECO2_WORK)/vsc_top_eco2.full.png \
	  IMAGE_WIDTH=900 IMAGE_AREA="$(ECO2_IMAGE_AREA)" BLOCK_LEFS="$(SPARES_TILE).lef" ECO2_CONNECTIONS=$(ECO2_CONNECTIONS) \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/eco2_image.tcl
	convert $(ECO2_WORK)/vsc_top_eco2.full.png -colors 32 PNG8:$(ECO2_WORK)/vsc_top_eco2.png

# Release 1.4: fill in each level's stream alone, the tile of release 1.2 and the top of release
# 1.3 (doc/fill.rst). The top's stream carries the filled tile. Nothing in either database
# changes: each level's database of release 1.4 is its release's, read and written again, since
# sign-off's frozen check refuses a start that is the final database's very file
FILL_WORK = $(PROJECT_DIR)/build/fill
FILL_DATABASE = $(PROJECT_DIR)/flow/scripts/fill_database.tcl
FILL_TILE = $(FILL_WORK)/vsc_tile/vsc_tile.gds
FILL_TOP = $(FILL_WORK)/vsc_top/vsc_top.gds
FILL_SCRIPT = $(PROJECT_DIR)/flow/scripts/fill.py
# space of metal fill to every wire, and to the wires of clock nets (doc/fill.rst, section Shapes)
FILL_METAL_SPACE = 0.5
FILL_CLOCK_SPACE = 1.0
FILL_SETTINGS = --metal-space $(FILL_METAL_SPACE) --clock-space $(FILL_CLOCK_SPACE)
# the clock nets from the top's pins to the roots of their trees, which the database marks as signal
FILL_TOP_CLOCKS = clk,hclk

.PHONY: fill fill-image fill-density
fill: $(FILL_TOP)

$(STAMPS)/fill.tile: $(call SPARES_RESULTS,vsc_tile)/6_final.gds FORCE
	@$(STAMP) $@ $(call SPARES_RESULTS,vsc_tile)/6_final.gds $(call SPARES_RESULTS,vsc_tile)/6_final.def $(FILL_SCRIPT) \
	  $(FILL_DATABASE) --value '$(FILL_SETTINGS)'
$(FILL_TILE): $(STAMPS)/fill.tile
	mkdir -p $(@D)
	$(GDS_PYTHON) $(FILL_SCRIPT) --gds $(call SPARES_RESULTS,vsc_tile)/6_final.gds \
	  --def $(call SPARES_RESULTS,vsc_tile)/6_final.def --top vsc_tile \
	  --layers Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 $(FILL_SETTINGS) --jobs $(NUM_CORES) \
	  --out $@.tmp >$(@D)/fill.txt
	DEF=$(call SPARES_RESULTS,vsc_tile)/6_final.def OUT=$(@D)/vsc_tile.def BLOCK_LEFS= \
	  openroad -no_init -exit $(FILL_DATABASE) >$(@D)/database.log
	mv $@.tmp $@
	cat $(@D)/fill.txt

$(STAMPS)/fill.top: $(ECO2_RESULTS)/6_final.gds $(FILL_TILE) FORCE
	@$(STAMP) $@ $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.def $(FILL_TILE) $(FILL_SCRIPT) \
	  $(FILL_DATABASE) $(SPARES_TILE).lef --value '$(FILL_SETTINGS) $(FILL_TOP_CLOCKS)'
$(FILL_TOP): $(STAMPS)/fill.top
	mkdir -p $(@D)
	$(GDS_PYTHON) $(FILL_SCRIPT) --gds $(ECO2_RESULTS)/6_final.gds --def $(ECO2_RESULTS)/6_final.def --top vsc_top \
	  --keep-out-cells vsc_tile --over-cells TopMetal2 --filled-child vsc_tile=$(FILL_TILE) --wide-nets $(FILL_TOP_CLOCKS) \
	  $(FILL_SETTINGS) --jobs $(NUM_CORES) --out $@.tmp >$(@D)/fill.txt
	DEF=$(ECO2_RESULTS)/6_final.def OUT=$(@D)/vsc_top.def BLOCK_LEFS=$(SPARES_TILE).lef \
	  openroad -no_init -exit $(FILL_DATABASE) >$(@D)/database.log
	mv $@.tmp $@
	cat $(@D)/fill.txt

# the fill at the south-west corner of the tile's SRAM stack, over the southern part's cells
FILL_IMAGE_AREA ?= 30 230 150 350
fill-image: $(FILL_TILE)
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/fill_image.py $(FILL_TILE) vsc_tile \
	  $(FILL_WORK)/vsc_tile_fill.full.png $(FILL_IMAGE_AREA)
	convert $(FILL_WORK)/vsc_tile_fill.full.png -colors 32 PNG8:$(FILL_WORK)/vsc_tile_fill.png

# least and greatest 800 um window of each layer of the tile, released and filled, for
# runs/fill_windows.txt (the top's streams take too long for the script)
FILL_DENSITY = $(FILL_WORK)/density
fill-density: $(FILL_TILE)
	mkdir -p $(FILL_DENSITY)
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/density_windows.py $(call SPARES_RESULTS,vsc_tile)/6_final.gds \
	  --jobs $(NUM_CORES) >$(FILL_DENSITY)/released_tile.txt
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/density_windows.py $(FILL_TILE) --jobs $(NUM_CORES) >$(FILL_DENSITY)/filled_tile.txt
	(echo "written by make -f flow/Makefile fill-density (flow/scripts/density_windows.py)"; \
	  for stream in released_tile filled_tile; do echo; echo $$stream; \
	  tail -n +2 $(FILL_DENSITY)/$$stream.txt; done) >$(FILL_DENSITY)/windows.txt

# Release 1.5: ECO 3 in metal alone on the spare cells of the top of release 1.3, with the tile
# of release 1.2, and the fill of release 1.4 done again on the changed top. The connection
# list names every pin that the change joins
ECO3_WORK = $(PROJECT_DIR)/build/eco3/flow
ECO3_RESULTS = $(ECO3_WORK)/results/ihp-sg13g2/vsc_top/base
ECO3_CONNECTIONS = $(PROJECT_DIR)/flow/vsc_top/eco3_connections.csv
# the changed nets keep to Metal2-Metal4 as in ECO 2, so that Via4 and the layers above stay as
# released (doc/eco3.rst, section Masks)
ECO3_LAYERS = Metal2-Metal4
ECO3_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/vsc_top/config.mk \
            WORK_HOME=$(ECO3_WORK) NUM_CORES=$(NUM_CORES) $(SPARES_TOP_ARGS)

.PHONY: eco3 eco3-routed eco3-abstract eco3-image fill-eco3
eco3-routed: $(ECO3_RESULTS)/6_final.gds

$(STAMPS)/eco3.route: $(ECO2_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.sdc \
	  $(PROJECT_DIR)/flow/scripts/eco3.tcl $(ECO3_CONNECTIONS) $(call SPARES_RESULTS,vsc_tile)/6_final.gds \
	  $(SPARES_TILE).lef $(foreach corner,slow typ fast,$(SPARES_TILE)_$(corner).lib) $(call LEVEL_INPUTS,vsc_top) \
	  $(ECO3_ROUTE_SETTINGS) --value '$(ECO3_LAYERS) $(ECO3_ROUTE_SETTINGS)'
$(ECO3_RESULTS)/6_final.gds: $(STAMPS)/eco3.route
	$(MAKE) -f $(FLOW_MAKEFILE) eco3

eco3:
	rm -rf $(ECO3_WORK)
	mkdir -p $(ECO3_RESULTS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/eco3_start.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/eco3_start.sdc
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_route.sdc
	$(ECO3_ORFS) ECO3_CONNECTIONS=$(ECO3_CONNECTIONS) ECO_LEAF_FANOUT=8 ECO3_RECORD=$(ECO3_WORK)/eco3_record.txt \
	  ECO3_LAYERS=$(ECO3_LAYERS) ECO3_ROUTE_SETTINGS=$(ECO3_ROUTE_SETTINGS) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco3.tcl RUN_LOG_NAME_STEM=5_eco3 run
	$(ECO3_ORFS) do-finish
	$(ECO3_ORFS) do-gds
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/gds_stable.py $(ECO3_RESULTS)/6_final.gds

# the top of release 1.5's own views, one corner a session as for the released top
eco3-abstract: $(ECO3_RESULTS)/6_final.gds
	cp $(ECO3_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_9_abstract.odb
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(ECO3_RESULTS)/6_final.sdc > $(ECO3_RESULTS)/6_9_abstract.sdc
	cp $(ECO3_RESULTS)/6_final.spef $(ECO3_RESULTS)/6_9_abstract.spef
	$(foreach corner,slow typ fast,$(ECO3_ORFS) ABSTRACT_SOURCE=6_9_abstract CORNERS=$(corner) do-generate_abstract \
	  && cp $(ECO3_RESULTS)/vsc_top_$(corner).lib $(ECO3_WORK)/vsc_top_$(corner).lib &&) true
	cp $(ECO3_RESULTS)/vsc_top.lef $(ECO3_WORK)/vsc_top.lef

# the parts of the top region that the change takes, with the cells that it joins and their
# nets' wires
ECO3_IMAGE_AREA ?= 0 0 600 620
eco3-image:
	QT_QPA_PLATFORM=offscreen DEF=$(ECO3_RESULTS)/6_final.def IMAGE=$(ECO3_WORK)/vsc_top_eco3.full.png \
	  IMAGE_WIDTH=900 IMAGE_AREA="$(ECO3_IMAGE_AREA)" BLOCK_LEFS="$(SPARES_TILE).lef" ECO2_CONNECTIONS=$(ECO3_CONNECTIONS) \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/eco2_image.tcl
	convert $(ECO3_WORK)/vsc_top_eco3.full.png -colors 32 PNG8:$(ECO3_WORK)/vsc_top_eco3.png

# the changed top filled as release 1.4's, over the same filled tile
FILL_ECO3 = $(PROJECT_DIR)/build/eco3/fill/vsc_top.gds
fill-eco3: $(FILL_ECO3)

$(STAMPS)/fill.eco3: $(ECO3_RESULTS)/6_final.gds $(FILL_TILE) FORCE
	@$(STAMP) $@ $(ECO3_RESULTS)/6_final.gds $(ECO3_RESULTS)/6_final.def $(FILL_TILE) $(FILL_SCRIPT) \
	  $(FILL_DATABASE) $(SPARES_TILE).lef --value '$(FILL_SETTINGS) $(FILL_TOP_CLOCKS)'
$(FILL_ECO3): $(STAMPS)/fill.eco3
	mkdir -p $(@D)
	$(GDS_PYTHON) $(FILL_SCRIPT) --gds $(ECO3_RESULTS)/6_final.gds --def $(ECO3_RESULTS)/6_final.def --top vsc_top \
	  --keep-out-cells vsc_tile --over-cells TopMetal2 --filled-child vsc_tile=$(FILL_TILE) --wide-nets $(FILL_TOP_CLOCKS) \
	  $(FILL_SETTINGS) --jobs $(NUM_CORES) --out $@.tmp >$(@D)/fill.txt
	mv $@.tmp $@
	cat $(@D)/fill.txt

# Release 1.6: ECO 4 in metal alone on the spare cells of the top of release 1.5, with the same
# tile, and the fill of release 1.4 done again on the changed top. The connection list names
# every pin that the change joins, and the names list the nets that take a register's name
ECO4_WORK = $(PROJECT_DIR)/build/eco4/flow
ECO4_RESULTS = $(ECO4_WORK)/results/ihp-sg13g2/vsc_top/base
ECO4_CONNECTIONS = $(PROJECT_DIR)/flow/vsc_top/eco4_connections.csv
ECO4_NAMES = $(PROJECT_DIR)/flow/vsc_top/eco4_names.csv
# the changed nets keep to Metal2-Metal4 as in ECO 2 and ECO 3, so that Via4 and the layers
# above stay as released
ECO4_LAYERS = Metal2-Metal4
ECO4_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/vsc_top/config.mk \
            WORK_HOME=$(ECO4_WORK) NUM_CORES=$(NUM_CORES) $(SPARES_TOP_ARGS)

.PHONY: eco4 eco4-routed eco4-abstract eco4-image fill-eco4
eco4-routed: $(ECO4_RESULTS)/6_final.gds

$(STAMPS)/eco4.route: $(ECO3_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(ECO3_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_final.sdc \
	  $(PROJECT_DIR)/flow/scripts/eco4.tcl $(PROJECT_DIR)/flow/scripts/eco_upper_nets.py $(ECO4_CONNECTIONS) $(ECO4_NAMES) \
	  $(ECO3_RESULTS)/6_final.def $(call SPARES_RESULTS,vsc_tile)/6_final.gds \
	  $(SPARES_TILE).lef $(foreach corner,slow typ fast,$(SPARES_TILE)_$(corner).lib) $(call LEVEL_INPUTS,vsc_top) \
	  $(ECO4_ROUTE_SETTINGS) --value '$(ECO4_LAYERS) $(ECO4_ROUTE_SETTINGS)'
$(ECO4_RESULTS)/6_final.gds: $(STAMPS)/eco4.route
	$(MAKE) -f $(FLOW_MAKEFILE) eco4

eco4:
	rm -rf $(ECO4_WORK)
	mkdir -p $(ECO4_RESULTS)
	cp $(ECO3_RESULTS)/6_final.odb $(ECO4_RESULTS)/eco4_start.odb
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_RESULTS)/eco4_start.sdc
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_RESULTS)/5_route.sdc
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/eco_upper_nets.py $(ECO3_RESULTS)/6_final.def \
	  --top-layer $(lastword $(subst -, ,$(ECO4_LAYERS))) >$(ECO4_WORK)/upper_nets.txt
	$(ECO4_ORFS) ECO4_CONNECTIONS=$(ECO4_CONNECTIONS) ECO4_NAMES=$(ECO4_NAMES) ECO_LEAF_FANOUT=8 \
	  ECO4_UPPER_NETS=$(ECO4_WORK)/upper_nets.txt \
	  ECO4_RECORD=$(ECO4_WORK)/eco4_record.txt ECO4_LAYERS=$(ECO4_LAYERS) ECO4_ROUTE_SETTINGS=$(ECO4_ROUTE_SETTINGS) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco4.tcl RUN_LOG_NAME_STEM=5_eco4 run
	$(ECO4_ORFS) do-finish
	$(ECO4_ORFS) do-gds
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/scripts/gds_stable.py $(ECO4_RESULTS)/6_final.gds

# the top of release 1.6's own views, one corner a session as for the released top
eco4-abstract: $(ECO4_RESULTS)/6_final.gds
	cp $(ECO4_RESULTS)/6_final.odb $(ECO4_RESULTS)/6_9_abstract.odb
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(ECO4_RESULTS)/6_final.sdc > $(ECO4_RESULTS)/6_9_abstract.sdc
	cp $(ECO4_RESULTS)/6_final.spef $(ECO4_RESULTS)/6_9_abstract.spef
	$(foreach corner,slow typ fast,$(ECO4_ORFS) ABSTRACT_SOURCE=6_9_abstract CORNERS=$(corner) do-generate_abstract \
	  && cp $(ECO4_RESULTS)/vsc_top_$(corner).lib $(ECO4_WORK)/vsc_top_$(corner).lib &&) true
	cp $(ECO4_RESULTS)/vsc_top.lef $(ECO4_WORK)/vsc_top.lef

# the part of the top region that the change takes, with the cells that it joins and their
# nets' wires
ECO4_IMAGE_AREA ?= 100 50 650 620
eco4-image:
	QT_QPA_PLATFORM=offscreen DEF=$(ECO4_RESULTS)/6_final.def IMAGE=$(ECO4_WORK)/vsc_top_eco4.full.png \
	  IMAGE_WIDTH=900 IMAGE_AREA="$(ECO4_IMAGE_AREA)" BLOCK_LEFS="$(SPARES_TILE).lef" ECO2_CONNECTIONS=$(ECO4_CONNECTIONS) \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/eco2_image.tcl
	convert $(ECO4_WORK)/vsc_top_eco4.full.png -colors 32 PNG8:$(ECO4_WORK)/vsc_top_eco4.png

# the changed top filled as release 1.4's, over the same filled tile
FILL_ECO4 = $(PROJECT_DIR)/build/eco4/fill/vsc_top.gds
fill-eco4: $(FILL_ECO4)

$(STAMPS)/fill.eco4: $(ECO4_RESULTS)/6_final.gds $(FILL_TILE) FORCE
	@$(STAMP) $@ $(ECO4_RESULTS)/6_final.gds $(ECO4_RESULTS)/6_final.def $(FILL_TILE) $(FILL_SCRIPT) \
	  $(FILL_DATABASE) $(SPARES_TILE).lef --value '$(FILL_SETTINGS) $(FILL_TOP_CLOCKS)'
$(FILL_ECO4): $(STAMPS)/fill.eco4
	mkdir -p $(@D)
	$(GDS_PYTHON) $(FILL_SCRIPT) --gds $(ECO4_RESULTS)/6_final.gds --def $(ECO4_RESULTS)/6_final.def --top vsc_top \
	  --keep-out-cells vsc_tile --over-cells TopMetal2 --filled-child vsc_tile=$(FILL_TILE) --wide-nets $(FILL_TOP_CLOCKS) \
	  $(FILL_SETTINGS) --jobs $(NUM_CORES) --out $@.tmp >$(@D)/fill.txt
	mv $@.tmp $@
	cat $(@D)/fill.txt
