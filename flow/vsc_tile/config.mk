export DESIGN_NAME = vsc_tile
export PLATFORM = ihp-sg13g2

PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
HOOKS = $(PROJECT_DIR)/flow/scripts

# inputs
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/vsc_tile.sdc
export MODE = func

# views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export PRE_FLOORPLAN_TCL = $(HOOKS)/tile_outline.tcl
export PLAN_UTILIZATION = 0.62
export PLAN_GROWTH = 1.10
export PLAN_MARGIN = 4.8 3.78
export PLAN_COLUMN = 150.24
export PLAN_CHANNEL = 75.6
export PLAN_GAP = 7.56
export PLAN_CORRIDOR = 60.48
export PLAN_SOUTH_MIN = 75.6
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl

# scan flops, before the grid
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export SCAN_FLOP = sg13g2_sdfrbp_1
export SCAN_SWAP_PATTERN = sg13g2_dfrbp*

# macros, keep-outs and pins
export MACRO_PLACEMENT_TCL = $(HOOKS)/tile_macros.tcl
export MACRO_PLACE_HALO = 9.6 3.78
export PLAN_STRIP_FILL = 0.5
export POST_MACRO_PLACE_TCL = $(HOOKS)/tile_pins.tcl
export PIN_LAYER = Metal5
export PIN_PITCH = 0.84
export TAPCELL_TCL = $(HOOKS)/tile_rows.tcl

# power grid
export PDN_TCL = $(HOOKS)/tile_pdn.tcl
export SRAM_STRAPS = 2.0 2.0 28.0 8.0

# placement: east ports served from the logic column, then the chains stitched by location
export PLACE_DENSITY_LB_ADDON = 0.1
# the placer's second draw left half the overflow of the first at global route
export GLOBAL_PLACEMENT_ARGS = -random_seed 2
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/tile_global_place.tcl
export PORT_BUFFER_PATTERN = sg13g2_buf_*
export SCAN_FLOP_PATTERN = sg13g2_sdfrbp_*
export SCAN_BAND = 26.46
export SCAN_BUFFER = sg13g2_buf_2
export SCAN_LOCKUP = sg13g2_dllrq_1
export SCAN_TIE_HIGH = sg13g2_tiehi
export SCAN_TIE_LOW = sg13g2_tielo
export SCAN_CLOCK = clk
export POST_DETAIL_PLACE_TCL = $(HOOKS)/place_report.tcl

# clock tree, leaves within the kit's fanout of 8; the builder would spend skew on timing
# unless bounded, and a site's registers must stay within 0.15 ns of its mean
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.2
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/tile_cts.tcl
export CONSTRAINTS = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
# the srams' clock leads their read registers by a target and at most a limit (ns)
export SRAM_CLOCK_LEAD = 0.15 0.35
export SRAM_CLOCK_PIN = A_CLK

# routing and finish
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/tile_route_layers.tcl
export METAL2_ADJUSTMENT = 0.4
export CHANNEL_ADJUSTMENT = 0.05
export CORRIDOR_ADJUSTMENT = 0.15
# margins of the repair on extracted wires; a setup margin of 0.3 ns, meant for the spread
# of sign-off's RC corners, left the repair worse off than none
export ROUTED_SETUP_MARGIN = 0.0
export ROUTED_HOLD_MARGIN = 0.03
# sign-off's extractor reads the channel paths about 0.33 ns slower than the flow's; a late
# data derate of 1.06 in the repair took the sign-off setup misses from 169 ends to 56 and
# the hold misses from 117 to 23, where 1.12 left the repair short of both
export ROUTED_LATE_DERATE = 1.06
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
