# ECO 1 top: the checks of release 1.0 on the patched copy and the patch's routed top. The
# patch's netlists and databases are taken as they stand, so that no check rebuilds them
# under a run of the ECO stage
ECO1_TOP_RESULTS ?= $(ECO1)/flow/results/ihp-sg13g2/vsc_top/base
ECO1_TILE_RTL = $(patsubst %,$(ECO1_SRC)/%,$(TILE_RTL))

.PHONY: scan-sim-top-eco1 scan-sim-top-eco1-bad flat-timing-eco1 flat-timing-eco1-bad \
        xcheck-eco1 xcheck-eco1-bad floorplan-check-eco1

# scan shift
ECO1_SCAN_BUILD = $(ECO1)/scan_top
ECO1_SCAN_NETLIST ?= $(ECO1_TOP_RESULTS)/6_final.v
ECO1_SCAN_RELEASED ?= $(BUILD)/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.v
ECO1_SCAN_GROUPS ?= u_averager.threshold[7:0]=clk u_regfile.set_pending[163:156]=clk \
                    u_scheduler.set_active[163:156]=clk u_regfile.staging[163:156]=hclk \
                    u_regfile.u_commit_crossing.data_held[163:156]=hclk

# every chain of the released top must come back in the same order, with each new register's
# bits side by side in one chain of its own clock. The simulation is built anew on every call,
# as the flat timing below is
eco1_chain_growth = $(PYTHON) tests/scan/chain_growth.py $(ECO1_SCAN_RELEASED) $(1) $(SCAN_MODELS) $(SCAN_TOP_TRACE) \
	  $(foreach group,$(ECO1_SCAN_GROUPS),--group '$(group)')

scan-sim-top-eco1: $(SCAN_MODELS)
	rm -rf $(ECO1_SCAN_BUILD)/sim
	$(MAKE) scan-sim-top SCAN_TOP_NETLIST=$(ECO1_SCAN_NETLIST) SCAN_TOP_WORK=$(ECO1_SCAN_BUILD)/sim
	$(call eco1_chain_growth,$(ECO1_SCAN_NETLIST)) >$(ECO1_SCAN_BUILD)/chain_growth.txt \
	  || (cat $(ECO1_SCAN_BUILD)/chain_growth.txt; exit 1)
	cat $(ECO1_SCAN_BUILD)/chain_growth.txt

# the patched top with two of its own chains crossed must fail the shift and the growth check
scan-sim-top-eco1-bad: $(SCAN_MODELS)
	$(MAKE) scan-sim-top-broken SCAN_TOP_NETLIST=$(ECO1_SCAN_NETLIST) SCAN_TOP_BUILD=$(ECO1_SCAN_BUILD)
	if $(call eco1_chain_growth,$(ECO1_SCAN_BUILD)/broken/vsc_top.v) >$(ECO1_SCAN_BUILD)/broken/chain_growth.txt; then \
	  echo "the growth check passed a broken chain"; exit 1; fi
	grep -e 'chain growth: chain' -e FAIL $(ECO1_SCAN_BUILD)/broken/chain_growth.txt

# flat timing, with the released tiles; the reports are made anew on every call, since the
# patch's database can be swapped for one that is older than them
ECO1_FLAT_BUILD ?= $(ECO1)/flat_timing

flat-timing-eco1:
	rm -rf $(ECO1_FLAT_BUILD)
	$(MAKE) flat-timing FLAT_BUILD=$(ECO1_FLAT_BUILD) FLAT_TOP_RESULTS=$(ECO1_TOP_RESULTS)

flat-timing-eco1-bad:
	$(MAKE) flat-timing-bad FLAT_BUILD=$(ECO1_FLAT_BUILD) FLAT_TOP_RESULTS=$(ECO1_TOP_RESULTS)

# four-state reset check on the patched rtl and its synthesized top
ECO1_XCHECK_BUILD = $(ECO1)/xcheck
ECO1_XCHECK_BENCH = $(ECO1_SRC)/$(XCHECK_BENCH)
ECO1_XCHECK_GATE = $(ECO1_XCHECK_BUILD)/models/clock_gate.v
ECO1_XCHECK_FILES = XCHECK_BUILD=$(ECO1_XCHECK_BUILD) \
	  XCHECK_RTL_FILES="$(SRAM_MODELS) $(ECO1_XCHECK_GATE) $(ECO1_TOP_RTL) $(ECO1_XCHECK_BENCH)" \
	  XCHECK_NETLIST_FILES="$(CELL_MODELS) $(SRAM_MODELS) $(ECO1_TILE_RTL) $(ECO1_NETLIST) $(ECO1_XCHECK_BENCH)"

xcheck-eco1:
	$(MAKE) xcheck-rtl xcheck-netlist $(ECO1_XCHECK_FILES)

# the patch leaves the geometry unit alone, so the released bad copy stands in for the patched one
xcheck-eco1-bad:
	cmp rtl/top/vsc_frame_geometry.sv $(ECO1_SRC)/rtl/top/vsc_frame_geometry.sv
	$(MAKE) xcheck-bad $(ECO1_XCHECK_FILES) XCHECK_BAD_FILES="$(SRAM_MODELS) $(ECO1_XCHECK_GATE) \
	  $(filter-out %/vsc_frame_geometry.sv,$(ECO1_TOP_RTL)) $(ECO1_XCHECK_BUILD)/bad/vsc_frame_geometry.sv $(ECO1_XCHECK_BENCH)"

# floorplan targets on the patched top. The patch has no placed database of its own and every
# cell that it added was placed by the patch, so the clock strip is checked on the routed
# layout, which release 1.0 passes as well
ECO1_FLOORPLAN_DEF ?= $(ECO1_TOP_RESULTS)/6_final.def

floorplan-check-eco1:
	$(PYTHON) flow/scripts/check_floorplan.py vsc_top $(ECO1_FLOORPLAN_DEF)
