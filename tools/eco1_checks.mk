# ECO 1 top: the proofs of equivalence-top-routed on the patched copy, read after tools.mk,
# equivalence_top.mk and the ECO's synthesis. The inputs are taken as they stand, so that no
# proof rebuilds the patch's netlists under a run of the ECO stage
ECO1_TOP_RESULTS ?= $(ECO1)/flow/results/ihp-sg13g2/vsc_top/base
EQ_ECO1 = $(ECO1)/eq_top
EQ_ECO1_RTL ?= $(ECO1_TOP_RTL)
EQ_ECO1_NETLIST ?= $(ECO1_NETLIST)
EQ_ECO1_STAGES ?= $(dir $(ECO1_NETLIST))stages
EQ_ECO1_ROUTED_DB ?= $(ECO1_TOP_RESULTS)/6_final.odb
EQ_ECO1_ROUTED_NETLIST ?= $(EQ_ECO1)/routed.v
EQ_ECO1_X ?= $(EQ_TOP_X)

# reference from the patched rtl in folder $(1), proved against netlist $(2)
define eco1_rtl_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top vsc_top $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox vsc_tile \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(EQ_ECO1_RTL) \
	  >$(1)/ref.log 2>&1 || (tail -n 20 $(1)/ref.log; exit 1)
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/findings.txt | sort >$(1)/x.txt
	printf '%s\n' $(EQ_ECO1_X) | sort | diff - $(1)/x.txt \
	  || (echo "the reference's x differ from EQ_ECO1_X"; exit 1)
	cp $(2) $(1)/in/net.v
	cp -r $(EQ_ECO1_STAGES) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: vsc_top" \
	  "verilog_design2_top: vsc_top" \
	  "liberty_files: [$(call yaml_list,$(EQ_LIBS))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'hclk']" \
	  $(EQ_TOP_JOB) \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_TOP_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

.PHONY: $(EQ_ECO1)/routed.v
$(EQ_ECO1)/routed.v: $(EQ_ECO1_ROUTED_DB) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(EQ_ECO1_ROUTED_DB) SCAN_NETLIST=$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl >$(@D)/write_netlist.log 2>&1 \
	  || (cat $(@D)/write_netlist.log; exit 1)

# the patched rtl against its synthesized netlist, then that netlist against the routed one
# register by register. The routed netlist is the released one with the changed cones copied
# in, not a layout of the synthesized netlist, so the second proof is what decides the patch.
# Chain outputs, fill cells and antenna diodes are taken off as for release 1.0
.PHONY: equivalence-eco1 equivalence-eco1-bad equivalence-eco1-routed-bad
equivalence-eco1: $(EQ_ECO1_ROUTED_NETLIST)
	$(call eco1_rtl_job,$(EQ_ECO1)/synth,$(EQ_ECO1_NETLIST))
	rm -rf $(EQ_ECO1)/eqcheck
	mkdir -p $(EQ_ECO1)/eqcheck/in
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
	  $(EQ_ECO1_NETLIST) >$(EQ_ECO1)/eqcheck/in/synth.v
	sed -E -e '/^ *($(EQ_TOP_PHYSICAL)) [^ ]+ \(.*\);$$/d' -e '/^ *scan_out,$$/d' \
	  -e 's/^ output (\[7:0\] scan_out;)$$/ wire \1/' $(EQ_ECO1_ROUTED_NETLIST) >$(EQ_ECO1)/eqcheck/in/net.v
	if grep -q -E '^ *($(EQ_TOP_PHYSICAL)) ' $(EQ_ECO1)/eqcheck/in/net.v; then \
	  echo "fill or diode cells are left in the routed copy"; exit 1; fi
	for netlist in synth net; do \
	  if grep -q -E -e '[ (]scan_out[,)]' -e 'output .*scan_out' $(EQ_ECO1)/eqcheck/in/$$netlist.v; then \
	    echo "scan_out is still a port of $$netlist.v"; exit 1; fi; done
	cp $(EQ_ECO1)/synth/in/ref.v.boxes $(EQ_ECO1)/eqcheck/in/
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: vsc_top" \
	  "verilog_design2_top: vsc_top" \
	  "liberty_files: [$(call yaml_list,$(EQ_LIBS))]" \
	  "registers: paired" \
	  "clock: ['clk', 'hclk']" \
	  "constants: {scan_en: 0$(comma) scan_mode: 0}" \
	  "control_rule: off" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_TOP_ROUTED_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(EQ_ECO1)/eqcheck/job.yaml
	cd $$(realpath $(EQ_ECO1)/eqcheck) && $(EQCHECK) --config job.yaml

# each passes only when its proof ends with exit 1 on a copy where the first two bits of
# BLEND_T take each other's data, in the synthesized netlist and in the routed one. The
# release's fault on the write queue lands on a hold path here that the checker leaves
# undecided (exit 2), and the patch's gates change from run to run while its registers
# keep their names
eco1_bad_swap = perl -0pe 'sub data { /\\\Q$$_[0]\E\S* +\((?:(?!\);).)*?\.D\(([^)]*)\)/s; $$1 } \
	  my ($$first, $$second) = (data("u_regfile.staging[156]"), data("u_regfile.staging[157]")); \
	  s/(\\\Qu_regfile.staging[156]\E\S* +\((?:(?!\);).)*?\.D\()\Q$$first\E\)/$$1$$second)/s; \
	  s/(\\\Qu_regfile.staging[157]\E\S* +\((?:(?!\);).)*?\.D\()\Q$$second\E\)/$$1$$first)/s'

equivalence-eco1-bad:
	rm -rf $(EQ_ECO1)/bad
	mkdir -p $(EQ_ECO1)/bad
	$(eco1_bad_swap) $(EQ_ECO1_NETLIST) >$(EQ_ECO1)/bad/vsc_top.v
	if cmp -s $(EQ_ECO1_NETLIST) $(EQ_ECO1)/bad/vsc_top.v; then echo "no register was changed"; exit 1; fi
	-$(MAKE) equivalence-eco1 EQ_ECO1=$(EQ_ECO1)/bad EQ_ECO1_NETLIST=$(EQ_ECO1)/bad/vsc_top.v
	grep -q '"exit_code": *1,' $(EQ_ECO1)/bad/synth/report.json

equivalence-eco1-routed-bad: $(EQ_ECO1)/routed.v
	rm -rf $(EQ_ECO1)/routed_bad
	mkdir -p $(EQ_ECO1)/routed_bad
	$(eco1_bad_swap) $(EQ_ECO1)/routed.v >$(EQ_ECO1)/routed_bad/vsc_top.v
	if cmp -s $(EQ_ECO1)/routed.v $(EQ_ECO1)/routed_bad/vsc_top.v; then echo "no register was changed"; exit 1; fi
	-$(MAKE) equivalence-eco1 EQ_ECO1=$(EQ_ECO1)/routed_bad EQ_ECO1_ROUTED_NETLIST=$(EQ_ECO1)/routed_bad/vsc_top.v
	grep -q '"exit_code": *1,' $(EQ_ECO1)/routed_bad/eqcheck/report.json
