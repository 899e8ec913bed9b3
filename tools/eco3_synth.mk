# ECO 3: synthesis of the patched copy, with the hardened tile kept as a box as at release 1.0.
# The netlist is the reference of the stage's equivalence and of its sign-off; the stage itself
# maps the change onto spare cells by its connection list (flow/vsc_top/eco3_connections.csv)
ECO3_TOP_RTL = $(patsubst %,$(ECO3_SRC)/%,$(TOP_RTL))
ECO3_NETLIST = $(ECO3)/synth/vsc_top.v

.PHONY: eco3-synth
eco3-synth: $(ECO3_NETLIST)

$(BUILD)/stamps/eco3.synth: $(ECO3_SRC)/design.json FORCE
	@$(STAMP) $@ $(ECO3_TOP_RTL) flow/constraints/vsc_top.sdc tools/synth.tcl --value '$(SYNTH_ENV)'

$(ECO3_NETLIST): $(BUILD)/stamps/eco3.synth
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=vsc_top SYNTH_OUT=$(@D) SYNTH_BLACKBOXES=vsc_tile SYNTH_RESETS="rst_n ahb_hresetn" \
	  SYNTH_FILES="$(ECO3_TOP_RTL)" SYNTH_SDC=flow/constraints/vsc_top.sdc \
	  $(GATESYN) tools/synth.tcl >$(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)

# release 1.5: the ECO 3 stage on the routed top of release 1.3, after the ECO 2 stage
.PHONY: layout-eco3
layout-eco3: $(ECO3_NETLIST)
	$(MAKE) -f flow/Makefile OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) eco3-routed
