GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

THREADS ?= 4
# synthesis keeps its own count, so that its netlist does not follow the threads of other steps
SYNTH_THREADS ?= 4
BUILD ?= build
SIGNOFF_DIR ?= /opt/signoff
PDK_ROOT ?= /opt/pdk

# kit views
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# sources by level
COMMON_RTL = rtl/common/vsc_pkg.sv $(filter-out rtl/common/vsc_pkg.sv,$(wildcard rtl/common/*.sv))
TILE_RTL = $(COMMON_RTL) $(wildcard rtl/tile/*.sv)
TOP_RTL = $(TILE_RTL) $(wildcard rtl/top/*.sv)

TILE_NETLIST = $(BUILD)/vsc_tile/synth/vsc_tile.v
TOP_NETLIST = $(BUILD)/vsc_top/synth/vsc_top.v

# synthesis
SYNTH_ENV = MODE=func \
            SYNTH_CELL_LIB=$(CELL_LIB_SLOW) \
            SYNTH_MACRO_LIBS="$(SRAM_LIBS_SLOW)" \
            SYNTH_TECH_LEF=$(TECH_LEF) \
            SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
            SYNTH_THREADS=$(SYNTH_THREADS)

.PHONY: synth synth-tile synth-top
synth: synth-tile synth-top
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

# synthesis runs again when the content of its inputs changes, not their dates
STAMP = python3 flow/scripts/stamp.py
.PHONY: FORCE
$(BUILD)/stamps/vsc_tile.synth: FORCE
	@$(STAMP) $@ $(TILE_RTL) flow/constraints/vsc_tile.sdc tools/synth.tcl --value '$(SYNTH_ENV)'
$(BUILD)/stamps/vsc_top.synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/constraints/vsc_top.sdc tools/synth.tcl --value '$(SYNTH_ENV)'

$(TILE_NETLIST): $(BUILD)/stamps/vsc_tile.synth
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=vsc_tile SYNTH_OUT=$(@D) SYNTH_BLACKBOXES= SYNTH_RESETS=west_ctl_rst_n \
	  SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=flow/constraints/vsc_tile.sdc \
	  $(GATESYN) tools/synth.tcl >$(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)

# the top keeps the hardened tile as a box
$(TOP_NETLIST): $(BUILD)/stamps/vsc_top.synth
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=vsc_top SYNTH_OUT=$(@D) SYNTH_BLACKBOXES=vsc_tile SYNTH_RESETS="rst_n ahb_hresetn" \
	  SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=flow/constraints/vsc_top.sdc \
	  $(GATESYN) tools/synth.tcl >$(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)

# equivalence of a netlist with its rtl in the folder given; the checker refuses linked paths and
# inputs in its own folder, so it runs in the real folder with the inputs one level below
EQ_LIBS = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
EQ_WALL_S ?= 3600

define eqcheck_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	  $(foreach port,$(8),--remove-port $(port)) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4)
	cp $(3) $(1)/in/net.v
	cp -r $(BUILD)/$(2)/synth/stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(2)" \
	  "verilog_design2_top: $(2)" \
	  "liberty_files: [$(call yaml_list,$(EQ_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call yaml_list,$(6))]" \
	  $(7) \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

eqcheck_level = $(call eqcheck_job,$(BUILD)/$(1)/eqcheck,$(1),$(BUILD)/$(1)/synth/$(1).v,$(2),$(3),$(4),$(5))

empty =
space = $(empty) $(empty)
comma = ,
yaml_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

.PHONY: eqcheck eqcheck-tile eqcheck-top
eqcheck: eqcheck-tile equivalence-top equivalence-top-routed

# scan mode is static in use, and its reset mux would otherwise count as a possible pulse on every clear
eqcheck-tile: $(TILE_NETLIST)
	$(call eqcheck_level,vsc_tile,$(TILE_RTL),,clk,"constants: {west_scan_mode: 0}")

# two clocks need the pulse rule off, which leaves glitches and crossings to other checks, and both
# resets are named so that registers without a reset start from states that the rtl can reach
eqcheck-top: $(TOP_NETLIST)
	$(call eqcheck_level,vsc_top,$(TOP_RTL),vsc_tile,clk hclk,$(EQ_TOP_JOB))

EQ_TOP_JOB = "constants: {scan_mode: 0}" "control_rule: off" "reset: {rst_n: 0$(comma) ahb_hresetn: 0}" "reset_cycles: 4"
include tools/equivalence_top.mk

# placed tile, written from the router's database, with scan enable and scan mode held at 0; the
# chain outputs, which the rtl ties to 0, are taken off both sides, so the lockup latches that drive
# them go unread
EQ_PLACED = $(BUILD)/eq_placed/vsc_tile
TILE_PLACED_DB ?= $(BUILD)/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/3_place.odb
TILE_PLACED_NETLIST ?= $(EQ_PLACED)/placed.v
EQ_PLACED_JOB = "constants: {west_scan_en: 0$(comma) west_scan_mode: 0}"

$(EQ_PLACED)/placed.v: $(TILE_PLACED_DB) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(TILE_PLACED_DB) SCAN_NETLIST=$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl >$(@D)/write_netlist.log 2>&1 \
	  || (cat $(@D)/write_netlist.log; exit 1)

.PHONY: eqcheck-tile-placed
eqcheck-tile-placed: $(TILE_PLACED_NETLIST) $(TILE_NETLIST)
	mkdir -p $(EQ_PLACED)
	sed -e '/^ *east_scan_out,$$/d' -e 's/^ output \(\[3:0\] east_scan_out;\)$$/ wire \1/' $(TILE_PLACED_NETLIST) >$(EQ_PLACED)/net.v
	if grep -q -e '^ *east_scan_out[,)]' -e 'output .*east_scan_out' $(EQ_PLACED)/net.v; then \
	  echo "east_scan_out is still a port of $(EQ_PLACED)/net.v"; exit 1; fi
	$(call eqcheck_job,$(EQ_PLACED)/eqcheck,vsc_tile,$(EQ_PLACED)/net.v,$(TILE_RTL),,clk,$(EQ_PLACED_JOB),east_scan_out)

# passes only when the check finds the fault in a copy where one and gate on the result packer's
# data is an or gate
.PHONY: eqcheck-tile-placed-bad
eqcheck-tile-placed-bad: $(TILE_PLACED_NETLIST)
	mkdir -p $(EQ_PLACED)/bad
	perl -0pe 's/ sg13g2_and2_1( \S+ \(\.A\([^)]*\),\n *\.B\(\\u_packer\.data_q\[)/ sg13g2_or2_1$$1/' \
	  $(TILE_PLACED_NETLIST) >$(EQ_PLACED)/bad/vsc_tile.v
	if cmp -s $(TILE_PLACED_NETLIST) $(EQ_PLACED)/bad/vsc_tile.v; then echo "no gate was changed"; exit 1; fi
	-$(MAKE) eqcheck-tile-placed EQ_PLACED=$(EQ_PLACED)/bad TILE_PLACED_NETLIST=$(EQ_PLACED)/bad/vsc_tile.v
	grep -q '"exit_code": *1,' $(EQ_PLACED)/bad/eqcheck/report.json

# simulation of the rtl with the kit's memory models; the kit's clock gate model is built of
# primitives, so SIM_MODELS names a behavioural one kept in the build folder
BENCH_TOP ?= vsc_tb
BENCH_FILES ?= $(wildcard tb/*.sv)
SIM_MODELS ?=
SEED ?= 1

.PHONY: sim
sim:
	$(POPPY) sim -D FUNCTIONAL $(SRAM_MODELS) $(SIM_MODELS) $(TOP_RTL) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED)

# layout of both levels from the synthesized netlists
.PHONY: layout
layout: $(TILE_NETLIST) $(TOP_NETLIST)
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS)
	$(MAKE) layout-eco1
	$(MAKE) layout-spares
	$(MAKE) layout-eco2
	$(MAKE) -f flow/Makefile fill NUM_CORES=$(THREADS)
	$(MAKE) layout-eco3
	$(MAKE) -f flow/Makefile fill-eco3 NUM_CORES=$(THREADS)
	$(MAKE) layout-eco4
	$(MAKE) -f flow/Makefile fill-eco4 NUM_CORES=$(THREADS)

# release 1.2: the spares stages on the released tile and the ECO 1 top, the tile's views
# between them
.PHONY: layout-spares
layout-spares:
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) spares

# CI's step: the tile must prove equal after synthesis and after routing, its last netlist, and the
# top is proved after synthesis and after routing
TILE_ROUTED_DB = $(BUILD)/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.odb
equivalence:
	$(MAKE) eqcheck-tile
	$(MAKE) eqcheck-tile-placed TILE_PLACED_DB=$(abspath $(TILE_ROUTED_DB)) EQ_PLACED=$(abspath $(BUILD))/eq_routed/vsc_tile
	$(MAKE) equivalence-top
	$(MAKE) equivalence-top-routed

