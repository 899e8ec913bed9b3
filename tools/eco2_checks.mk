# release 1.3: the proofs of the ECO 1 top on the ECO 2 top, read after tools.mk,
# equivalence_top.mk, the ECO 1 proofs, the ECO 2 synthesis and tests/eco2_checks.mk. The
# stage's database and the synthesized copy are read as they stand
EQ_ECO2 = $(ECO2_CHECKS)/equivalence
EQ_ECO2_NETLIST ?= $(ECO2_NETLIST)
EQ_ECO2_STAGES ?= $(dir $(ECO2_NETLIST))stages
EQ_ECO2_ROUTED_DB ?= $(ECO2_TOP_RESULTS)/6_final.odb
EQ_ECO2_ROUTED_NETLIST ?=
EQ_ECO2_X ?= $(EQ_TOP_X)
EQ_ECO2_WALL_S ?= $(EQ_TOP_WALL_S)
EQ_ECO2_ROUTED_WALL_S ?= $(EQ_TOP_ROUTED_WALL_S)

# the patched copy can be rebuilt while a proof runs, so its rtl is copied first into folder $(1)
define eco2_rtl_job
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/rtl
	cd $(ECO2_SRC) && cp --parents $(TOP_RTL) $(abspath $(1))/rtl/
	$(GATESYN) ref --top vsc_top $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox vsc_tile \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(addprefix $(1)/rtl/,$(TOP_RTL)) \
	  >$(1)/ref.log 2>&1 || (tail -n 20 $(1)/ref.log; exit 1)
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/findings.txt | sort >$(1)/x.txt
	printf '%s\n' $(EQ_ECO2_X) | sort | diff - $(1)/x.txt \
	  || (echo "the reference's x differ from EQ_ECO2_X"; exit 1)
	cp $(EQ_ECO2_NETLIST) $(1)/in/net.v
	cp -r $(EQ_ECO2_STAGES) $(1)/in/stages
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
	  "budget_wall_s: $(EQ_ECO2_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# the checker pairs registers by name, and by behaviour where no name matches. A pair found by
# behaviour that differs ends undecided (exit 2), so the spare flops that became registers take
# the synthesized register's instance name in the routed copy, and a difference there is decided
EQ_ECO2_PAIRS ?= spare_c09_sdfrbp_0=u_regfile.irq_status[2] spare_c09_sdfrbp_1=u_regfile.irq_enable[2]
eco2_pair_names = perl -e 'my ($$synth, $$net, @pairs) = @ARGV; local $$/; \
	  open(my $$handle, "<", $$synth) or die "$$synth: $$!\n"; my $$golden = <$$handle>; \
	  open($$handle, "<", $$net) or die "$$net: $$!\n"; my $$text = <$$handle>; \
	  for (@pairs) { my ($$spare, $$register) = split /=/; \
	    my @names = $$golden =~ /\n *sg13g2_\w+ (\\\Q$$register\E\$$\S*) +\(/g; \
	    @names == 1 or die "$$register: " . @names . " instances in $$synth\n"; \
	    $$text =~ s/(\n *sg13g2_sdfrbp_\w+) \Q$$spare\E \(/$$1 $$names[0]  (/ or die "$$spare: no spare flop in $$net\n"; \
	    print STDERR "paired: $$spare as $$names[0]\n"; } \
	  print $$text'

# the synthesized netlist against routed netlist $(2) in folder $(1), register by register, with
# the reference's boxes from folder $(3) and $(4) ahead of the proof's line
define eco2_routed_job
	rm -rf $(1)
	mkdir -p $(1)/in
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
	  $(EQ_ECO2_NETLIST) >$(1)/in/synth.v
	sed -E -e '/^ *($(EQ_TOP_PHYSICAL)) [^ ]+ \(.*\);$$/d' -e '/^ *scan_out,$$/d' \
	  -e 's/^ output (\[7:0\] scan_out;)$$/ wire \1/' $(2) >$(1)/routed.v
	$(eco2_pair_names) $(1)/in/synth.v $(1)/routed.v $(EQ_ECO2_PAIRS) >$(1)/in/net.v
	if grep -q -E '^ *($(EQ_TOP_PHYSICAL)) ' $(1)/in/net.v; then \
	  echo "fill or diode cells are left in the routed copy"; exit 1; fi
	for netlist in synth net; do \
	  if grep -q -E -e '[ (]scan_out[,)]' -e 'output .*scan_out' $(1)/in/$$netlist.v; then \
	    echo "scan_out is still a port of $$netlist.v"; exit 1; fi; done
	cp $(3)/in/ref.v.boxes $(1)/in/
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
	  "budget_wall_s: $(EQ_ECO2_ROUTED_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	$(4)cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# the checker passes registers of the candidate that nothing reads and only counts them as
# unpaired, so these must be exactly the spare flops left and the lockup latches of the chains
define eco2_unpaired
	spares=$$(grep -c -E '^ *sg13g2_sdfrbp_[0-9]+ +spare_c' $(1)/in/net.v); \
	lockups=$$(grep -c -E '^ *sg13g2_dllrq_[0-9]+ ' $(1)/in/net.v); \
	unpaired=$$($(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["registers"]["unpaired"])' $(1)/report.json); \
	echo "unpaired registers $$unpaired, spare flops $$spares, lockup latches $$lockups"; \
	test "$$unpaired" = "0 $$((spares + lockups))" || { echo "the unpaired registers are not the spare flops and lockup latches"; exit 1; }
endef

# database $(1) written to netlist $(2), or netlist $(3) copied there where it is given
eco2_routed_netlist = mkdir -p $(dir $(2)) && $(if $(3),cp $(3) $(2),SCAN_DB=$(1) SCAN_NETLIST=$(2) \
	  $(LAYPNR) -exit tests/scan/write_netlist.tcl >$(2).log 2>&1 || (cat $(2).log; exit 1))

# the patched rtl against its synthesized netlist, then that netlist against the routed top. As
# for ECO 1, the routed top is release 1.2 with the change made on its spares, so the second
# proof decides the change
.PHONY: equivalence-eco2 equivalence-eco2-bad
equivalence-eco2:
	$(call eco2_rtl_job,$(EQ_ECO2)/synth)
	$(call eco2_routed_netlist,$(EQ_ECO2_ROUTED_DB),$(EQ_ECO2)/routed.v,$(EQ_ECO2_ROUTED_NETLIST))
	$(call eco2_routed_job,$(EQ_ECO2)/eqcheck,$(EQ_ECO2)/routed.v,$(EQ_ECO2)/synth)
	$(call eco2_unpaired,$(EQ_ECO2)/eqcheck)

# passes only when the proof ends with exit 1 on a copy in which the second input of the OR gate
# that sets COMMIT_DONE is moved to the tie net of spare_c09's buffer
EQ_ECO2_BAD_GATE ?= spare_c09_or2_0
EQ_ECO2_BAD_TIE ?= spare_c09_tie_4
eco2_bad_pin = perl -0pe 's/( \Q$(EQ_ECO2_BAD_GATE)\E \((?:(?!\);).)*?\.B\()[^)]*\)/$${1}$(EQ_ECO2_BAD_TIE))/s'

equivalence-eco2-bad:
	rm -rf $(EQ_ECO2)/bad
	$(call eco2_rtl_job,$(EQ_ECO2)/bad/synth)
	$(call eco2_routed_netlist,$(EQ_ECO2_ROUTED_DB),$(EQ_ECO2)/bad/routed.v,$(EQ_ECO2_ROUTED_NETLIST))
	grep -q -E '^ *sg13g2_tielo_?[0-9]* +[^ ]+ +\(\.L_LO\($(EQ_ECO2_BAD_TIE)\)\);' $(EQ_ECO2)/bad/routed.v \
	  || (echo "$(EQ_ECO2_BAD_TIE) is not driven by a tie cell"; exit 1)
	$(eco2_bad_pin) $(EQ_ECO2)/bad/routed.v >$(EQ_ECO2)/bad/moved.v
	if cmp -s $(EQ_ECO2)/bad/routed.v $(EQ_ECO2)/bad/moved.v; then echo "no pin was moved"; exit 1; fi
	$(call eco2_routed_job,$(EQ_ECO2)/bad/eqcheck,$(EQ_ECO2)/bad/moved.v,$(EQ_ECO2)/bad/synth,-)
	grep -q '"exit_code": *1,' $(EQ_ECO2)/bad/eqcheck/report.json
	grep -e 'Found difference' -e 'suspect: ' -e 'Verdict' $(EQ_ECO2)/bad/eqcheck/eqcheck.log
