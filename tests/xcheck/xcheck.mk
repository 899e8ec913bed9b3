XCHECK_BUILD = $(BUILD)/xcheck
XCHECK_BENCH = tests/xcheck/xcheck_tb.sv
XCHECK_CLOCK_GATE = $(XCHECK_BUILD)/models/clock_gate.v
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

XCHECK_RTL_FILES = $(SRAM_MODELS) $(XCHECK_CLOCK_GATE) $(TOP_RTL) $(XCHECK_BENCH)

# the synthesized top keeps the tile as a box, so the tile comes from its rtl; the kit's cell
# models bring their own clock gate
XCHECK_NETLIST_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(TILE_RTL) $(TOP_NETLIST) $(XCHECK_BENCH)

# a copy of the rtl in which beam_ready loses its reset, which the check must catch
XCHECK_BAD = $(XCHECK_BUILD)/bad/vsc_frame_geometry.sv
XCHECK_BAD_FILES = $(SRAM_MODELS) $(XCHECK_CLOCK_GATE) $(filter-out rtl/top/vsc_frame_geometry.sv,$(TOP_RTL)) \
                   $(XCHECK_BAD) $(XCHECK_BENCH)

$(XCHECK_BAD): rtl/top/vsc_frame_geometry.sv
	mkdir -p $(@D)
	sed "/^      beam_ready <= 1'b0;$$/d" $< >$@
	if cmp -s $< $@; then echo "no reset of beam_ready found in $<"; exit 1; fi
