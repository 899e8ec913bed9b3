export DESIGN_NAME = vsc_top
export PLATFORM = ihp-sg13g2

PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM64 = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM32 = RM_IHPSG13_1P_256x32_c2_bm_bist
TILE = $(FLOW_BUILD)/vsc_tile/vsc_tile
HOOKS = $(PROJECT_DIR)/flow/scripts

# inputs
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/vsc_top.sdc
export MODE = func

# views, the tile's from its abstract
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM64).lef $(SRAM_DIR)/lef/$(SRAM32).lef $(TILE).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM64).gds $(SRAM_DIR)/gds/$(SRAM32).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM64)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM32)_slow_1p08V_125C.lib \
                        $(TILE)_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM64)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM32)_fast_1p32V_m55C.lib \
                        $(TILE)_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM64)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM32)_typ_1p20V_25C.lib \
                       $(TILE)_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export PRE_FLOORPLAN_TCL = $(HOOKS)/top_outline.tcl
export PLAN_UTILIZATION = 0.70
export PLAN_GROWTH = 1.10
export PLAN_MARGIN = 4.8 3.78
# empty die along the north edge: with it the die is 3.47 times as long as tall and 6.25 mm2
# (doc/floorplan.rst, section Top)
export PLAN_NORTH_KEEPOUT = 79.38
export PLAN_CLOCK_STRIP = 26.46
export PLAN_TILE_CHANNEL = 10.08
# east of the last tile, rows for the tie cells of its 77 open east inputs
export PLAN_END_CHANNEL = 20.16
export PLAN_PARK_CHANNEL = 40.32
export PLAN_STATIONS = 45.12
export PLAN_AVERAGER = 120.96
export PLAN_BEAM_BAND = 90.72
# the motor pins' channel between the tilt tables also carries the wires from the west edge
# into the region: 316 nets crossed it where 60.48 um gave 253 tracks
export PLAN_TILT_CHANNEL = 83.16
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
export MACRO_PLACEMENT_TCL = $(HOOKS)/top_macros.tcl
export MACRO_PLACE_HALO = 10.08 3.78
export PLAN_STRIP_FILL = 0.5
export PLAN_STRIP_LEVELS = 0
export POST_MACRO_PLACE_TCL = $(HOOKS)/top_pins.tcl
export TAPCELL_TCL = $(HOOKS)/rows.tcl

# power grid
export PDN_TCL = $(HOOKS)/top_pdn.tcl
export TOP_STRAP_WIDTH = 10.0
export SRAM_STRAPS = 2.0 2.0 28.0 8.0

# placement, then the top's own chains stitched by location, three on clk and one for the
# hclk registers alone
export PLACE_DENSITY = 0.70
# the placer weighs nets by timing but adds no buffers, which would stand far from the tiles'
# row-free channels
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/top_global_place.tcl
# the first cell of each sram output joins the sram's pin strip before legalization
export POST_RESIZE_TCL = $(HOOKS)/top_sram_outputs.tcl
export SCAN_CHAINS = 4 clk 5 clk 6 clk 7 hclk
export SCAN_FLOP_PATTERN = sg13g2_sdfrbp_*
export SCAN_CLOCK_GATE_PATTERN = sg13g2_slgcp_*
export SCAN_END_AVOID = *_sync.*
# bands of eight rows; with seven, the clock tree left the gated registers up to 0.23 ns behind
# the top region's mean
export SCAN_BAND = 30.24
export SCAN_BUFFER = sg13g2_buf_2
export SCAN_LOCKUP = sg13g2_dllrq_1
export SCAN_OUTPUT_GATE = sg13g2_and2_1
export SCAN_TIE_HIGH = sg13g2_tiehi
export SCAN_TIE_LOW = sg13g2_tielo
export PORT_BUFFER_PATTERN = sg13g2_buf_*
export POST_DETAIL_PLACE_TCL = $(HOOKS)/place_report.tcl

# clock tree: a spine of equal stages in the strip to the five sites, and the tree builder on
# the top region's leaf nets alone; a tile's own tree takes about 1.4 ns behind its pin at the
# slow corner, which the top region's branch makes up in extra stages. Flat timing of the first
# top with this tile read the top region 0.36 ns after the tiles with four such stages and 0.18 ns
# with two (0.15 ns at the fast corner, which cost the top's inputs hold against the block's mean
# arrival), so one remains
export PRE_CTS_TCL = $(HOOKS)/top_clock_spine.tcl
export CLOCK_SPINE_BUFFER = sg13g2_buf_8
export CLOCK_SPINE_STEP = 258.72
export CLOCK_TOP_LEAD_STAGES = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export TILE_CLOCK_LATENCY = slow 1.43 fast 0.59
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
# leaves span at most 60 um and keep their registers' clock slew under 150 ps, as in the tile
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 60 -max_sink_slew 0.15 \
                  -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/top_cts.tcl
export CONSTRAINTS = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
export SRAM_CLOCK_LEAD = 0.15 0.3
export SRAM_CLOCK_PIN = A_CLK
export SCAN_PORT_BUFFER = sg13g2_buf_4

# routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/top_route.tcl
export METAL2_ADJUSTMENT = 0.2
export METAL3_ADJUSTMENT = 0.2
export METAL4_ADJUSTMENT = 0.05
export ANTENNA_DIODE = sg13g2_antennanp
# sign-off's extractor reads long wires slower than the repair's. After routing, a setup margin
# of 0.2 ns left the motor inputs 0.089 ns short on 2 ends, where none left them 0.188 ns short
# on 11, and an sram output drove 66.5 fF against 64; 0.3 ns with 30% of the slew and 25% of
# the capacitance limits in hand met setup and left that output at 65.5 fF. The same margins
# in every repair, or late data derated by 1.06, took the reset synchronizer's paths 0.9 to
# 2.1 ns short
export ROUTED_SETUP_MARGIN = 0.3
export ROUTED_DESIGN_ARGS = -slew_margin 30 -cap_margin 25
# the top's port budgets count from the block's mean arrival, tiles included, which flat timing
# reads up to 0.11 ns before the top region's own at the fast corner; the top's repair keeps
# that much hold in hand on its extracted wires
export ROUTED_HOLD_MARGIN = 0.12

# finish, with the tiles' own gds merged in; decap cells break the kit's Metal1 rules
export ADDITIONAL_GDS += $(FLOW_BUILD)/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.gds
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
