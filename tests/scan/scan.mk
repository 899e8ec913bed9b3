SCAN_BUILD = $(BUILD)/scan
SCAN_NETLIST ?= $(SCAN_BUILD)/vsc_tile.v
SCAN_WORK ?= $(SCAN_BUILD)/sim
SCAN_SEED ?= 1
SCAN_CELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MODELS = $(SCAN_BUILD)/models/cells.v $(SCAN_BUILD)/models/clock_gate.v $(SRAM_MODELS)

# cell models from the kit's liberty, since its own verilog models are built of primitives
$(SCAN_BUILD)/models/cells.v: $(SCAN_CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" >$(@D)/cells.log 2>&1

# the liberty gives the clock gate as a state table, which the reader skips
$(BUILD)/%/models/clock_gate.v:
	mkdir -p $(@D)
	printf '%s\n' \
	  "module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);" \
	  "  input GATE;" \
	  "  input SCE;" \
	  "  input CLK;" \
	  "  output GCLK;" \
	  "  reg enable;" \
	  "  always @(CLK or GATE or SCE)" \
	  "    if (!CLK) enable = GATE | SCE;" \
	  "  assign GCLK = CLK & enable;" \
	  "endmodule" >$@

$(SCAN_WORK)/chains.svh: $(SCAN_NETLIST) $(SCAN_MODELS) tests/scan/trace_chains.py
	mkdir -p $(@D)
	$(PYTHON) tests/scan/trace_chains.py $(SCAN_NETLIST) $(SCAN_MODELS) --out $@

$(SCAN_WORK)/scan_sim: $(SCAN_WORK)/chains.svh tests/scan/scan_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --top-module scan_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
	  -DFUNCTIONAL -I$(SCAN_WORK) --Mdir $(SCAN_WORK)/obj -o ../scan_sim \
	  $(SCAN_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv >$(SCAN_WORK)/build.log 2>&1 \
	  || (tail -n 20 $(SCAN_WORK)/build.log; exit 1)

.PHONY: scan-sim-broken

# the same check on a copy with two chains crossed must fail
scan-sim-broken: $(SCAN_NETLIST) $(SCAN_MODELS)
	mkdir -p $(SCAN_BUILD)/broken
	$(PYTHON) tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_MODELS) --out $(SCAN_BUILD)/broken/vsc_tile.v
	if $(MAKE) scan-sim SCAN_NETLIST=$(SCAN_BUILD)/broken/vsc_tile.v SCAN_WORK=$(SCAN_BUILD)/broken/sim; then \
	  echo "scan-sim passed a broken chain"; exit 1; fi
