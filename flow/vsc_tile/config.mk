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
# the growth is the routed tile's cell area over the netlist's with scan flops (312,256 over
# 260,800 um2 on the first layouts), so that the routed tile lands on the target
export PLAN_UTILIZATION = 0.61
export PLAN_GROWTH = 1.20
export PLAN_MARGIN = 4.8 3.78
# channels of slots 0 to 2; the lowest also holds the write data registers that all six srams
# share
export PLAN_CHANNEL = 64.26 64.26 79.38
export PLAN_GAP = 7.56
export PLAN_CORRIDOR = 48.0 48.0
export PLAN_SOUTH_MIN = 170.1
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
# wire resistance and capacitance fitted to sign-off's extraction at its corners
export LAYER_PARASITICS_FILE = $(HOOKS)/layer_rc.tcl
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
export PLAN_STRIP_LEVELS = 3
export PLAN_SELECT_END = u_read_window.neighbor*
export POST_MACRO_PLACE_TCL = $(HOOKS)/tile_pins.tcl
export PIN_LAYER = Metal5
export PIN_PITCH = 0.42
export TAPCELL_TCL = $(HOOKS)/tile_rows.tcl

# power grid
export PDN_TCL = $(HOOKS)/tile_pdn.tcl
export SRAM_STRAPS = 2.0 2.0 28.0 8.0

# placement: the channels' spare rows open, gates and shared nets go into the channels that
# they serve, the chains are stitched by location and the port buffers kept. The placer weighs
# nets by timing but leaves the netlist alone, since its own buffer trees would ignore the
# srams' walls; the repair after placement buffers the nets
export PLACE_DENSITY_LB_ADDON = 0.1
export GPL_KEEP_OVERFLOW = 0
export CHANNEL_BUFFER = sg13g2_buf_4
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
# leaves span at most 60 um and keep their registers' clock slew under 150 ps, the limit
# that sign-off reads at the typical corner
export CTS_CLUSTER_DIAMETER = 60
export CTS_SINK_SLEW = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -max_sink_slew $(CTS_SINK_SLEW) -max_skew $(CTS_MAX_SKEW)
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
# the repair on the routed database extracts as sign-off does, at its corners, and repairs,
# legalizes and routes the changed nets again, until both checks meet or a round gains nothing
export POST_DETAIL_ROUTE_TCL = $(HOOKS)/routed_eco.tcl
export ROUTED_ECO_ROUNDS = 3
export ROUTED_SETUP_MARGIN = 0.0
export ROUTED_HOLD_MARGIN = 0.03
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
