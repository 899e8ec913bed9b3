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

.PHONY: equivalence-top equivalence-top-bad
equivalence-top: $(EQ_TOP_NETLIST)
	rm -rf $(EQ_TOP)/eqcheck
	mkdir -p $(EQ_TOP)/eqcheck/in
	$(GATESYN) ref --top vsc_top $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox vsc_tile \
	  --findings $(EQ_TOP)/eqcheck/in/findings.txt -o $(EQ_TOP)/eqcheck/in/ref.v $(TOP_RTL) \
	  >$(EQ_TOP)/eqcheck/ref.log 2>&1 || (tail -n 20 $(EQ_TOP)/eqcheck/ref.log; exit 1)
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQ_TOP)/eqcheck/in/findings.txt | sort >$(EQ_TOP)/eqcheck/x.txt
	printf '%s\n' $(EQ_TOP_X) | sort | diff - $(EQ_TOP)/eqcheck/x.txt \
	  || (echo "the reference's x differ from EQ_TOP_X"; exit 1)
	cp $(EQ_TOP_NETLIST) $(EQ_TOP)/eqcheck/in/net.v
	cp -r $(BUILD)/vsc_top/synth/stages $(EQ_TOP)/eqcheck/in/stages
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
	  >$(EQ_TOP)/eqcheck/job.yaml
	cd $$(realpath $(EQ_TOP)/eqcheck) && $(EQCHECK) --config job.yaml

# passes only when the check finds the fault in a copy where one and gate on the data of the
# averager's write queue, a queue without reset, is an or gate
equivalence-top-bad: $(TOP_NETLIST)
	mkdir -p $(EQ_TOP)/bad
	perl -0pe 's/ sg13g2_and2_1( \S+ \(\n *\.X\([^)]*\),\n *\.A\([^)]*\),\n *\.B\(\\u_averager\.u_write_queue\.entry\[)/ sg13g2_or2_1$$1/' \
	  $(TOP_NETLIST) >$(EQ_TOP)/bad/vsc_top.v
	if cmp -s $(TOP_NETLIST) $(EQ_TOP)/bad/vsc_top.v; then echo "no gate was changed"; exit 1; fi
	-$(MAKE) equivalence-top EQ_TOP=$(EQ_TOP)/bad EQ_TOP_NETLIST=$(EQ_TOP)/bad/vsc_top.v
	grep -q '"exit_code": *1,' $(EQ_TOP)/bad/eqcheck/report.json
