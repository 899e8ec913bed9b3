FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(dir $(FLOW_MAKEFILE))/..)
include $(PROJECT_DIR)/tools/pnr.mk

export PROJECT_DIR
export FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 4

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
       WORK_HOME=$(FLOW_BUILD)/$(1) NUM_CORES=$(NUM_CORES)
RESULTS = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

TILE_NETLIST ?= $(PROJECT_DIR)/build/vsc_tile/synth/vsc_tile.v
TOP_NETLIST ?= $(PROJECT_DIR)/build/vsc_top/synth/vsc_top.v
export TILE_NETLIST TOP_NETLIST

.PHONY: all tile tile-layout tile-cts tile-grt tile-route tile-finish top top-layout top-cts top-grt top-route \
        top-finish top-clock tile-abstract repair images top-image check clean
all:
	$(MAKE) -f $(FLOW_MAKEFILE) tile
	$(MAKE) -f $(FLOW_MAKEFILE) tile-abstract
	$(MAKE) -f $(FLOW_MAKEFILE) top
	$(MAKE) -f $(FLOW_MAKEFILE) images
	$(MAKE) -f $(FLOW_MAKEFILE) check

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

# timing views one corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the top. The driving cells come out of the constraints,
# since the model would count the clock port's into every arc, and so does the case analysis,
# so that one view serves both of the top's modes. The views follow the placed tile until
# the routed one stands (TILE_VIEW_STAGE=6_final).
TILE_VIEW_STAGE ?= 3_place
TILE_VIEW = $(firstword $(subst _, ,$(TILE_VIEW_STAGE)))_9_abstract

tile-abstract:
	cp $(call RESULTS,vsc_tile)/$(TILE_VIEW_STAGE).odb $(call RESULTS,vsc_tile)/$(TILE_VIEW).odb
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(call RESULTS,vsc_tile)/$(TILE_VIEW_STAGE).sdc \
	  > $(call RESULTS,vsc_tile)/$(TILE_VIEW).sdc
	if [ -f $(call RESULTS,vsc_tile)/$(TILE_VIEW_STAGE).spef ]; then \
	  cp $(call RESULTS,vsc_tile)/$(TILE_VIEW_STAGE).spef $(call RESULTS,vsc_tile)/$(TILE_VIEW).spef; fi
	$(foreach corner,slow typ fast,$(call ORFS,vsc_tile) ABSTRACT_SOURCE=$(TILE_VIEW) CORNERS=$(corner) do-generate_abstract \
	  && cp $(call RESULTS,vsc_tile)/vsc_tile_$(corner).lib $(FLOW_BUILD)/vsc_tile/vsc_tile_$(corner).lib;)
	cp $(call RESULTS,vsc_tile)/vsc_tile.lef $(FLOW_BUILD)/vsc_tile/vsc_tile.lef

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

# the routed top, from the def that sign-off reads
top-image:
	QT_QPA_PLATFORM=offscreen DEF=$(call RESULTS,vsc_top)/6_final.def IMAGE=$(FLOW_BUILD)/vsc_top_routed.full.png \
	  IMAGE_WIDTH=2400 BLOCK_LEFS="$(FLOW_BUILD)/vsc_tile/vsc_tile.lef" openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/save_image.tcl
	convert $(FLOW_BUILD)/vsc_top_routed.full.png -colors 32 PNG8:$(FLOW_BUILD)/vsc_top_routed.png

check:
	python3 $(PROJECT_DIR)/flow/scripts/check_floorplan.py vsc_tile $(call RESULTS,vsc_tile)/3_place.odb.def
	python3 $(PROJECT_DIR)/flow/scripts/check_floorplan.py vsc_top $(call RESULTS,vsc_top)/3_place.odb.def

clean:
	rm -rf $(FLOW_BUILD)/vsc_tile $(FLOW_BUILD)/vsc_top
