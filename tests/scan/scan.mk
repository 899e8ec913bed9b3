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

# the top's own chains and the four through the tiles, on the routed top with the routed tile
# read alongside; SCAN_TOP_NETLIST can name the placed top's netlist instead, with a work folder
# of its own
SCAN_TOP_BUILD = $(BUILD)/scan_top
SCAN_TOP_NETLIST ?= $(BUILD)/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.v
SCAN_TILE_NETLIST ?= $(BUILD)/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.v
SCAN_TOP_WORK ?= $(SCAN_TOP_BUILD)/sim
SCAN_TOP_TRACE = --part $(SCAN_TILE_NETLIST) --scan-in scan_in

# the bus clock and both resets are held by the testbench
$(SCAN_TOP_WORK)/chains.svh: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_MODELS) tests/scan/trace_chains.py
	mkdir -p $(@D)
	$(PYTHON) tests/scan/trace_chains.py $(SCAN_TOP_NETLIST) $(SCAN_MODELS) $(SCAN_TOP_TRACE) \
	  --held hclk rst_n ahb_hresetn --out $@

$(SCAN_TOP_WORK)/scan_sim: $(SCAN_TOP_WORK)/chains.svh tests/scan/scan_top_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --top-module scan_top_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
	  -DFUNCTIONAL -I$(SCAN_TOP_WORK) --Mdir $(SCAN_TOP_WORK)/obj -o ../scan_sim \
	  $(SCAN_MODELS) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/scan_top_tb.sv >$(SCAN_TOP_WORK)/build.log 2>&1 \
	  || (tail -n 20 $(SCAN_TOP_WORK)/build.log; exit 1)

.PHONY: scan-sim-top scan-sim-top-broken

# scan shift through every chain of the top, with one capture cycle
scan-sim-top: $(SCAN_TOP_WORK)/scan_sim
	$(SCAN_TOP_WORK)/scan_sim +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) >$(SCAN_TOP_WORK)/scan_sim.log 2>&1 \
	  || (grep -e SCAN -e Error $(SCAN_TOP_WORK)/scan_sim.log; exit 1)
	grep SCAN $(SCAN_TOP_WORK)/scan_sim.log

# the same check on a copy with two of the top's own chains crossed must fail
scan-sim-top-broken: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_MODELS)
	mkdir -p $(SCAN_TOP_BUILD)/broken
	$(PYTHON) tests/scan/break_chain.py $(SCAN_TOP_NETLIST) $(SCAN_MODELS) $(SCAN_TOP_TRACE) --chains 4 5 \
	  --out $(SCAN_TOP_BUILD)/broken/vsc_top.v
	if $(MAKE) scan-sim-top SCAN_TOP_NETLIST=$(SCAN_TOP_BUILD)/broken/vsc_top.v SCAN_TOP_WORK=$(SCAN_TOP_BUILD)/broken/sim; then \
	  echo "scan-sim-top passed a broken chain"; exit 1; fi
