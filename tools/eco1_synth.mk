# ECO 1: synthesis of the patched copy, with the hardened tile kept as a box as at release 1.0
ECO1_TOP_RTL = $(patsubst %,$(ECO1_SRC)/%,$(TOP_RTL))
ECO1_NETLIST = $(ECO1)/synth/vsc_top.v

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

$(BUILD)/stamps/eco1.synth: $(ECO1_SRC)/design.json FORCE
	@$(STAMP) $@ $(ECO1_TOP_RTL) flow/constraints/vsc_top.sdc tools/synth.tcl --value '$(SYNTH_ENV)'

$(ECO1_NETLIST): $(BUILD)/stamps/eco1.synth
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=vsc_top SYNTH_OUT=$(@D) SYNTH_BLACKBOXES=vsc_tile SYNTH_RESETS="rst_n ahb_hresetn" \
	  SYNTH_FILES="$(ECO1_TOP_RTL)" SYNTH_SDC=flow/constraints/vsc_top.sdc \
	  $(GATESYN) tools/synth.tcl >$(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)

# the ECO stage on the released top's routed database, after the release is laid out
.PHONY: layout-eco1
layout-eco1: $(ECO1_NETLIST)
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) eco1-routed
