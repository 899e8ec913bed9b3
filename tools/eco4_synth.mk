# ECO 4: synthesis of the patched copy, with the hardened tile kept as a box as at release 1.0.
# The netlist is the reference of the stage's equivalence and of its sign-off; the stage itself
# maps the change onto spare cells by its connection list (flow/vsc_top/eco4_connections.csv).
# The patch adds the single-flop synchronizer's wrapper to the sources
ECO4_TOP_RTL = $(patsubst %,$(ECO4_SRC)/%,$(TOP_RTL)) $(ECO4_SRC)/rtl/common/vsc_sync_single.sv
ECO4_NETLIST = $(ECO4)/synth/vsc_top.v

.PHONY: eco4-synth
eco4-synth: $(ECO4_NETLIST)

$(BUILD)/stamps/eco4.synth: $(ECO4_SRC)/design.json FORCE
	@$(STAMP) $@ $(ECO4_TOP_RTL) flow/constraints/vsc_top.sdc tools/synth.tcl --value '$(SYNTH_ENV)'

$(ECO4_NETLIST): $(BUILD)/stamps/eco4.synth
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=vsc_top SYNTH_OUT=$(@D) SYNTH_BLACKBOXES=vsc_tile SYNTH_RESETS="rst_n ahb_hresetn" \
	  SYNTH_FILES="$(ECO4_TOP_RTL)" SYNTH_SDC=flow/constraints/vsc_top.sdc \
	  $(GATESYN) tools/synth.tcl >$(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)

# release 1.6: the ECO 4 stage on the routed top of release 1.5, after the ECO 3 stage
.PHONY: layout-eco4
layout-eco4: $(ECO4_NETLIST)
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) eco4-routed
