# stitched tile netlist for the scan shift simulation, from the router's database
SCAN_DB ?= $(BUILD)/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/4_cts.odb

$(SCAN_BUILD)/vsc_tile.v: $(SCAN_DB) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl >$(@D)/write_netlist.log 2>&1 \
	  || (cat $(@D)/write_netlist.log; exit 1)

# placed top for the top's scan shift simulation, from the router's database
SCAN_TOP_DB ?= $(BUILD)/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/3_place.odb

$(BUILD)/scan_top/placed/vsc_top.v: $(SCAN_TOP_DB) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl >$(@D)/write_netlist.log 2>&1 \
	  || (cat $(@D)/write_netlist.log; exit 1)

# four-state reset check of the top
XCHECK_SIM = $(POPPY) sim -D FUNCTIONAL --timescale 1ns/1ps --top xcheck_tb --seed $(SEED)

.PHONY: xcheck-rtl xcheck-netlist xcheck-bad
xcheck-rtl: $(XCHECK_CLOCK_GATE)
	mkdir -p $(XCHECK_BUILD)
	$(XCHECK_SIM) $(XCHECK_RTL_FILES) >$(XCHECK_BUILD)/rtl.log 2>&1 || (tail -n 30 $(XCHECK_BUILD)/rtl.log; exit 1)
	tail -n 1 $(XCHECK_BUILD)/rtl.log

xcheck-netlist: | $(TOP_NETLIST)
	mkdir -p $(XCHECK_BUILD)
	$(XCHECK_SIM) -nospecify $(XCHECK_NETLIST_FILES) >$(XCHECK_BUILD)/netlist.log 2>&1 \
	  || (tail -n 30 $(XCHECK_BUILD)/netlist.log; exit 1)
	tail -n 1 $(XCHECK_BUILD)/netlist.log

# passes when the simulator reports the unknown output of the bad copy
xcheck-bad: $(XCHECK_CLOCK_GATE) $(XCHECK_BAD)
	mkdir -p $(XCHECK_BUILD)
	if $(XCHECK_SIM) $(XCHECK_BAD_FILES) >$(XCHECK_BUILD)/bad.log 2>&1; then \
	  echo "xcheck passed an unreset beam_ready"; exit 1; fi
	grep -m 3 'XCHECK beam_ready is' $(XCHECK_BUILD)/bad.log

# flat timing of the top with the tiles as logic, one session per mode and corner
FLAT_BUILD ?= $(BUILD)/flat_timing
FLAT_TOP_RESULTS ?= $(BUILD)/flow/vsc_top/results/ihp-sg13g2/vsc_top/base
FLAT_TILE_RESULTS ?= $(BUILD)/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TILE_SPEF ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_SDC ?= flow/constraints/vsc_top.sdc
FLAT_TILES ?= u_tile_0 u_tile_1 u_tile_2 u_tile_3
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow

# corners as sign-off reads them
FLAT_CAP_SCALE_slow = 1.12
FLAT_CAP_SCALE_fast = 0.88
FLAT_CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_LIBS_slow = $(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).txt))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_SDC) flow/scripts/flat_timing.tcl

$(FLAT_BUILD)/spef/vsc_top_%.spef: $(FLAT_TOP_SPEF) flow/scripts/flat_timing_spef.py
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/flat_timing_spef.py $(FLAT_CAP_SCALE_$*) $< $@

$(FLAT_BUILD)/spef/vsc_tile_%.spef: $(FLAT_TILE_SPEF) flow/scripts/flat_timing_spef.py
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/flat_timing_spef.py $(FLAT_CAP_SCALE_$*) $< $@

# mode, corner, report, then the tiles that get the corner's tile parasitics
define flat_session
MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_BUILD)/spef/vsc_top_$(2).spef \
	  FLAT_TILE_SPEFS="$(foreach tile,$(4),$(tile) $(FLAT_BUILD)/spef/vsc_tile_$(2).spef)" \
	  FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$(3).part FLAT_REGISTERS=$(basename $(3))_registers.txt \
	  $(LAYPNR) -threads $(FLAT_THREADS) -exit flow/scripts/flat_timing.tcl >$(basename $(3)).log 2>&1
endef

# the netlists leave the antenna diodes out, so the parasitics may name their pins and no others
flat_foreign_pins = ! grep 'STA-1647' $(1) | grep -v -e 'has no pin ANTENNA_' -e 'has no pin antenna_guard_'

$(FLAT_BUILD)/%_slow.txt: $(FLAT_INPUTS) $(FLAT_LIBS_slow) $(FLAT_BUILD)/spef/vsc_top_slow.spef $(FLAT_BUILD)/spef/vsc_tile_slow.spef
	$(call flat_session,$*,slow,$@,$(FLAT_TILES)) || (tail -n 5 $(basename $@).log; exit 1)
	$(call flat_foreign_pins,$(basename $@).log)
	mv $@.part $@

$(FLAT_BUILD)/%_fast.txt: $(FLAT_INPUTS) $(FLAT_LIBS_fast) $(FLAT_BUILD)/spef/vsc_top_fast.spef $(FLAT_BUILD)/spef/vsc_tile_fast.spef
	$(call flat_session,$*,fast,$@,$(FLAT_TILES)) || (tail -n 5 $(basename $@).log; exit 1)
	$(call flat_foreign_pins,$(basename $@).log)
	mv $@.part $@

# the exit code follows faults of the run alone; budget rows that fail are counted in the summary
.PHONY: flat-timing flat-timing-reports flat-timing-bad
flat-timing:
	rm -f $(FLAT_BUILD)/summary.txt
	$(MAKE) -j $(FLAT_JOBS) flat-timing-reports
	$(PYTHON) flow/scripts/flat_timing_summary.py $(FLAT_BUILD)/summary.txt --pending=signoff/pending $(FLAT_REPORTS)

flat-timing-reports: $(FLAT_REPORTS)

# passes when the session refuses a layout whose third tile has no parasitics
flat-timing-bad: $(FLAT_INPUTS) $(FLAT_BUILD)/spef/vsc_top_slow.spef $(FLAT_BUILD)/spef/vsc_tile_slow.spef
	mkdir -p $(FLAT_BUILD)/bad
	if $(call flat_session,func,slow,$(FLAT_BUILD)/bad/func_slow.txt,$(filter-out u_tile_2,$(FLAT_TILES))); then \
	  echo "flat timing passed a layout without parasitics in u_tile_2"; exit 1; fi
	grep -m 1 'flat timing: .* drivers without parasitics' $(FLAT_BUILD)/bad/func_slow.log
	grep -m 3 'annotation: no parasitics at' $(FLAT_BUILD)/bad/func_slow.txt.part
