# the top against its rtl with the tile as a box, read after tools.mk
EQ_TOP = $(BUILD)/eq_top
EQ_TOP_NETLIST ?= $(TOP_NETLIST)
EQ_TOP_WALL_S ?= 1200

# x of the reference as the rtl gives it, from five reads past the end of an array and the x
# defaults of choices; golden_x: dont_care lets these take any value, so the rule stops if the
# list changes
EQ_TOP_X = 'x Index in vsc_top' 'x Const in vsc_top' 'x u_geometry.gap_sweep_start' \
           'x u_geometry.gap_angle_a' 'x u_geometry.gap_angle_b' 'x u_geometry.gap_dir' \
           'x u_averager.u_tickets.head'

# job in folder $(1) on netlist $(2), with job lines $(3)
define eq_top_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top vsc_top $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox vsc_tile \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(TOP_RTL) \
	  >$(1)/ref.log 2>&1 || (tail -n 20 $(1)/ref.log; exit 1)
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/findings.txt | sort >$(1)/x.txt
	printf '%s\n' $(EQ_TOP_X) | sort | diff - $(1)/x.txt \
	  || (echo "the reference's x differ from EQ_TOP_X"; exit 1)
	cp $(2) $(1)/in/net.v
	cp -r $(BUILD)/vsc_top/synth/stages $(1)/in/stages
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
	  $(3) \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_TOP_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

.PHONY: equivalence-top equivalence-top-bad
equivalence-top: $(EQ_TOP_NETLIST)
	$(call eq_top_job,$(EQ_TOP)/eqcheck,$(EQ_TOP_NETLIST),$(EQ_TOP_JOB))

# passes only when the check finds the fault in a copy where one and gate on the data of the
# averager's write queue, a queue without reset, is an or gate
equivalence-top-bad: $(TOP_NETLIST)
	mkdir -p $(EQ_TOP)/bad
	perl -0pe 's/ sg13g2_and2_1( \S+ \(\n *\.X\([^)]*\),\n *\.A\([^)]*\),\n *\.B\(\\u_averager\.u_write_queue\.entry\[)/ sg13g2_or2_1$$1/' \
	  $(TOP_NETLIST) >$(EQ_TOP)/bad/vsc_top.v
	if cmp -s $(TOP_NETLIST) $(EQ_TOP)/bad/vsc_top.v; then echo "no gate was changed"; exit 1; fi
	-$(MAKE) equivalence-top EQ_TOP=$(EQ_TOP)/bad EQ_TOP_NETLIST=$(EQ_TOP)/bad/vsc_top.v
	grep -q '"exit_code": *1,' $(EQ_TOP)/bad/eqcheck/report.json

# routed top, written from the router's database, with scan enable and scan mode held at 0. A
# direct proof against the rtl found no relation between the registers in 15 minutes, so the proof
# goes through the synthesized netlist: the rtl against it as above, then it against the routed
# netlist register by register, which takes seconds. The rtl ties the chain outputs, so they are
# taken off both netlists, and the lockup latches and output gates at the chain ends go unread.
# The checker would drop fill cells and let off antenna diodes as loads, and name both in its
# pass line, so they are deleted from the routed copy by name and a cell dropped for any other
# reason still shows there.
EQ_TOP_ROUTED = $(BUILD)/eq_top_routed
EQ_TOP_ROUTED_DB ?= $(BUILD)/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.odb
EQ_TOP_ROUTED_NETLIST ?= $(EQ_TOP_ROUTED)/routed.v
EQ_TOP_ROUTED_WALL_S ?= 600
EQ_TOP_PHYSICAL = sg13g2_fill_[0-9]+|sg13g2_decap_[0-9]+|sg13g2_antennanp

# written anew on every call, because the database can be swapped for one that is older
.PHONY: $(EQ_TOP_ROUTED)/routed.v
$(EQ_TOP_ROUTED)/routed.v: $(EQ_TOP_ROUTED_DB) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(EQ_TOP_ROUTED_DB) SCAN_NETLIST=$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl >$(@D)/write_netlist.log 2>&1 \
	  || (cat $(@D)/write_netlist.log; exit 1)

.PHONY: equivalence-top-routed equivalence-top-routed-bad
equivalence-top-routed: $(EQ_TOP_ROUTED_NETLIST) $(TOP_NETLIST)
	$(call eq_top_job,$(EQ_TOP_ROUTED)/synth,$(TOP_NETLIST),$(EQ_TOP_JOB))
	rm -rf $(EQ_TOP_ROUTED)/eqcheck
	mkdir -p $(EQ_TOP_ROUTED)/eqcheck/in
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
	  $(TOP_NETLIST) >$(EQ_TOP_ROUTED)/eqcheck/in/synth.v
	sed -E -e '/^ *($(EQ_TOP_PHYSICAL)) [^ ]+ \(.*\);$$/d' -e '/^ *scan_out,$$/d' \
	  -e 's/^ output (\[7:0\] scan_out;)$$/ wire \1/' $(EQ_TOP_ROUTED_NETLIST) >$(EQ_TOP_ROUTED)/eqcheck/in/net.v
	if grep -q -E '^ *($(EQ_TOP_PHYSICAL)) ' $(EQ_TOP_ROUTED)/eqcheck/in/net.v; then \
	  echo "fill or diode cells are left in the routed copy"; exit 1; fi
	for netlist in synth net; do \
	  if grep -q -E -e '[ (]scan_out[,)]' -e 'output .*scan_out' $(EQ_TOP_ROUTED)/eqcheck/in/$$netlist.v; then \
	    echo "scan_out is still a port of $$netlist.v"; exit 1; fi; done
	cp $(EQ_TOP_ROUTED)/synth/in/ref.v.boxes $(EQ_TOP_ROUTED)/eqcheck/in/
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
	  >$(EQ_TOP_ROUTED)/eqcheck/job.yaml
	cd $$(realpath $(EQ_TOP_ROUTED)/eqcheck) && $(EQCHECK) --config job.yaml

# passes only when the check finds the fault in a copy where one and gate on the data of the
# averager's write queue is an or gate
equivalence-top-routed-bad: $(EQ_TOP_ROUTED)/routed.v
	rm -rf $(EQ_TOP_ROUTED)/bad
	mkdir -p $(EQ_TOP_ROUTED)/bad
	perl -0pe 's/ sg13g2_and2_1( \S+ \(\.A\([^)]*\),\n *\.B\(\\u_averager\.u_write_queue\.entry\[)/ sg13g2_or2_1$$1/' \
	  $(EQ_TOP_ROUTED)/routed.v >$(EQ_TOP_ROUTED)/bad/vsc_top.v
	if cmp -s $(EQ_TOP_ROUTED)/routed.v $(EQ_TOP_ROUTED)/bad/vsc_top.v; then echo "no gate was changed"; exit 1; fi
	-$(MAKE) equivalence-top-routed EQ_TOP_ROUTED=$(EQ_TOP_ROUTED)/bad EQ_TOP_ROUTED_NETLIST=$(EQ_TOP_ROUTED)/bad/vsc_top.v
	grep -q '"exit_code": *1,' $(EQ_TOP_ROUTED)/bad/eqcheck/report.json
