# release 1.6: the proofs of release 1.5 on the ECO 4 top, read after tools/eco3_checks.mk, the
# ECO 4 synthesis and tests/eco4_checks.mk. The stage's database and the synthesized copy are
# read as they stand
EQ_ECO4 = $(ECO4_CHECKS)/equivalence
EQ_ECO4_NETLIST ?= $(ECO4_NETLIST)
EQ_ECO4_STAGES ?= $(dir $(ECO4_NETLIST))stages
EQ_ECO4_ROUTED_DB ?= $(ECO4_TOP_RESULTS)/6_final.odb
EQ_ECO4_ROUTED_NETLIST ?=
EQ_ECO4_X ?= $(EQ_ECO3_X)
EQ_ECO4_WALL_S ?= $(EQ_TOP_WALL_S)
EQ_ECO4_ROUTED_WALL_S ?= $(EQ_TOP_ROUTED_WALL_S)
ECO4_RTL = $(TOP_RTL) rtl/common/vsc_sync_single.sv

# the patched copy can be rebuilt while a proof runs, so its rtl is copied first into folder $(1)
define eco4_rtl_job
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/rtl
	cd $(ECO4_SRC) && cp --parents $(ECO4_RTL) $(abspath $(1))/rtl/
	$(GATESYN) ref --top vsc_top $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox vsc_tile \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(addprefix $(1)/rtl/,$(ECO4_RTL)) \
	  >$(1)/ref.log 2>&1 || (tail -n 20 $(1)/ref.log; exit 1)
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/findings.txt | sort >$(1)/x.txt
	printf '%s\n' $(EQ_ECO4_X) | sort | diff - $(1)/x.txt \
	  || (echo "the reference's x differ from EQ_ECO4_X"; exit 1)
	cp $(EQ_ECO4_NETLIST) $(1)/in/net.v
	cp -r $(EQ_ECO4_STAGES) $(1)/in/stages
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
	  "budget_wall_s: $(EQ_ECO4_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# the spare flops that became registers, and the two busy flops that the patch moved into their
# synchronizer, take the synthesized register's instance name in the routed copy, since a pair
# that the checker finds by behaviour and that differs ends undecided
EQ_ECO4_PAIRS ?= $(EQ_ECO2_PAIRS) \
                 spare_c08_sdfrbp_0=u_regfile.u_commit_crossing.u_live_sync.stage1 \
                 spare_c08_sdfrbp_1=u_regfile.u_commit_crossing.u_live_sync.stage2 \
                 spare_c22_sdfrbp_0=u_regfile.u_tilt_crossing.u_live_sync.stage1 \
                 spare_c22_sdfrbp_1=u_regfile.u_tilt_crossing.u_live_sync.stage2 \
                 spare_c02_sdfrbp_1=u_regfile.u_commit_crossing.busy_last \
                 spare_c15_sdfrbp_0=u_regfile.u_tilt_crossing.busy_last \
                 spare_c01_sdfrbp_0=u_regfile.u_commit_crossing.u_live_seen_sync.stage1 \
                 spare_c01_sdfrbp_1=u_regfile.u_commit_crossing.u_live_seen_sync.q \
                 spare_c23_sdfrbp_1=u_regfile.u_tilt_crossing.u_live_seen_sync.stage1 \
                 spare_c23_sdfrbp_0=u_regfile.u_tilt_crossing.u_live_seen_sync.q
EQ_ECO4_MOVED ?= u_regfile.u_commit_crossing.busy=u_regfile.u_commit_crossing.u_busy_sync.q \
                 u_regfile.u_tilt_crossing.busy=u_regfile.u_tilt_crossing.u_busy_sync.q
eco4_moved_names = perl -e 'my ($$synth, $$net, @pairs) = @ARGV; local $$/; \
	  open(my $$handle, "<", $$synth) or die "$$synth: $$!\n"; my $$golden = <$$handle>; \
	  open($$handle, "<", $$net) or die "$$net: $$!\n"; my $$text = <$$handle>; \
	  for (@pairs) { my ($$old, $$register) = split /=/; \
	    my @names = $$golden =~ /\n *sg13g2_\w+ (\\\Q$$register\E\$$\S*) +\(/g; \
	    @names == 1 or die "$$register: " . @names . " instances in $$synth\n"; \
	    my $$count = () = $$text =~ /(\n *sg13g2_sdfrbp_\w+) \\\Q$$old\E\$$\S* +\(/g; \
	    $$count == 1 or die "$$old: $$count flops in $$net\n"; \
	    $$text =~ s/(\n *sg13g2_sdfrbp_\w+) \\\Q$$old\E\$$\S* +\(/$$1 $$names[0]  (/; \
	    print STDERR "paired: $$old as $$names[0]\n"; } \
	  print $$text'

# the synthesized netlist against routed netlist $(2) in folder $(1), register by register, with
# the reference's boxes from folder $(3) and $(4) ahead of the proof's line
define eco4_routed_job
	rm -rf $(1)
	mkdir -p $(1)/in
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
	  $(EQ_ECO4_NETLIST) >$(1)/in/synth.v
	sed -E -e '/^ *($(EQ_TOP_PHYSICAL)) [^ ]+ \(.*\);$$/d' -e '/^ *scan_out,$$/d' \
	  -e 's/^ output (\[7:0\] scan_out;)$$/ wire \1/' $(2) >$(1)/routed.v
	$(eco2_pair_names) $(1)/in/synth.v $(1)/routed.v $(EQ_ECO4_PAIRS) >$(1)/paired.v
	$(eco4_moved_names) $(1)/in/synth.v $(1)/paired.v $(EQ_ECO4_MOVED) >$(1)/in/net.v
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
	  "budget_wall_s: $(EQ_ECO4_ROUTED_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	$(4)cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# the patched rtl against its synthesized netlist, then that netlist against the routed top of
# release 1.6, which is release 1.5 with the change made on its spares
.PHONY: equivalence-eco4 equivalence-eco4-bad
equivalence-eco4:
	$(call eco4_rtl_job,$(EQ_ECO4)/synth)
	$(call eco2_routed_netlist,$(EQ_ECO4_ROUTED_DB),$(EQ_ECO4)/routed.v,$(EQ_ECO4_ROUTED_NETLIST))
	$(call eco4_routed_job,$(EQ_ECO4)/eqcheck,$(EQ_ECO4)/routed.v,$(EQ_ECO4)/synth)
	$(call eco2_unpaired,$(EQ_ECO4)/eqcheck)

# passes only when the proof ends with exit 1 on a copy in which the gate that sets COMMIT_DONE
# as it reads takes a tie net of spare_c10 in place of busy_last
EQ_ECO4_BAD_GATE ?= spare_c10_a21oi_0
EQ_ECO4_BAD_TIE ?= spare_c10_tie_3
eco4_bad_pin = perl -0pe 's/( \Q$(EQ_ECO4_BAD_GATE)\E \((?:(?!\);).)*?\.A1\()[^)]*\)/$${1}$(EQ_ECO4_BAD_TIE))/s'

equivalence-eco4-bad:
	rm -rf $(EQ_ECO4)/bad
	$(call eco4_rtl_job,$(EQ_ECO4)/bad/synth)
	$(call eco2_routed_netlist,$(EQ_ECO4_ROUTED_DB),$(EQ_ECO4)/bad/routed.v,$(EQ_ECO4_ROUTED_NETLIST))
	grep -q -E '^ *sg13g2_tielo_?[0-9]* +[^ ]+ +\(\.L_LO\($(EQ_ECO4_BAD_TIE)\)\);' $(EQ_ECO4)/bad/routed.v \
	  || (echo "$(EQ_ECO4_BAD_TIE) is not driven by a tie cell"; exit 1)
	$(eco4_bad_pin) $(EQ_ECO4)/bad/routed.v >$(EQ_ECO4)/bad/moved.v
	if cmp -s $(EQ_ECO4)/bad/routed.v $(EQ_ECO4)/bad/moved.v; then echo "no pin was moved"; exit 1; fi
	$(call eco4_routed_job,$(EQ_ECO4)/bad/eqcheck,$(EQ_ECO4)/bad/moved.v,$(EQ_ECO4)/bad/synth,-)
	grep -q '"exit_code": *1,' $(EQ_ECO4)/bad/eqcheck/report.json
	grep -e 'Found difference' -e 'suspect: ' -e 'Verdict' $(EQ_ECO4)/bad/eqcheck/eqcheck.log
