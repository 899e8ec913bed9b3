# ECO 2: synthesis of the patched copy, with the hardened tile kept as a box as at release 1.0.
# The netlist is the reference of the stage's equivalence and of its sign-off; the stage itself
# maps the change onto spare cells by its connection list (flow/vsc_top/eco2_connections.csv)
ECO2_TOP_RTL = $(patsubst %,$(ECO2_SRC)/%,$(TOP_RTL))
ECO2_NETLIST = $(ECO2)/synth/vsc_top.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_NETLIST)

$(BUILD)/stamps/eco2.synth: $(ECO2_SRC)/design.json FORCE
	@$(STAMP) $@ $(ECO2_TOP_RTL) flow/constraints/vsc_top.sdc tools/synth.tcl --value '$(SYNTH_ENV)'

$(ECO2_NETLIST): $(BUILD)/stamps/eco2.synth
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=vsc_top SYNTH_OUT=$(@D) SYNTH_BLACKBOXES=vsc_tile SYNTH_RESETS="rst_n ahb_hresetn" \
	  SYNTH_FILES="$(ECO2_TOP_RTL)" SYNTH_SDC=flow/constraints/vsc_top.sdc \
	  $(GATESYN) tools/synth.tcl >$(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)

# release 1.3: the ECO 2 stage on the routed top of release 1.2, after the spares stages
.PHONY: layout-eco2
layout-eco2: $(ECO2_NETLIST)
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) eco2-routed
