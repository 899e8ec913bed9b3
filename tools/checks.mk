# stitched tile netlist for the scan shift simulation, from the router's database
SCAN_DB ?= $(BUILD)/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/4_cts.odb

$(BUILD)/scan/vsc_tile.v: $(SCAN_DB) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl >$(@D)/write_netlist.log 2>&1 \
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
