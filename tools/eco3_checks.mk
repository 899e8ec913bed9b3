# release 1.5: the proofs of release 1.3 on the ECO 3 top, and the simulator's command for the
# single-reset cases, read after tools/eco2_checks.mk, the ECO 3 synthesis and tests/eco3_checks.mk.
# The stage's database and the synthesized copy are read as they stand
XRESETS_SIM = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -D FUNCTIONAL --timescale 1ns/1ps \
              --top xcheck_resets_tb --seed $(SEED) -nospecify

EQ_ECO3 = $(ECO3_CHECKS)/equivalence
EQ_ECO3_NETLIST ?= $(ECO3_NETLIST)
EQ_ECO3_STAGES ?= $(dir $(ECO3_NETLIST))stages
EQ_ECO3_ROUTED_DB ?= $(ECO3_TOP_RESULTS)/6_final.odb
EQ_ECO3_ROUTED_NETLIST ?=
EQ_ECO3_X ?= $(EQ_ECO2_X)
EQ_ECO3_WALL_S ?= $(EQ_TOP_WALL_S)
EQ_ECO3_ROUTED_WALL_S ?= $(EQ_TOP_ROUTED_WALL_S)

# the patched copy can be rebuilt while a proof runs, so its rtl is copied first into folder $(1)
define eco3_rtl_job
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/rtl
	cd $(ECO3_SRC) && cp --parents $(TOP_RTL) $(abspath $(1))/rtl/
	$(GATESYN) ref --top vsc_top $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox vsc_tile \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(addprefix $(1)/rtl/,$(TOP_RTL)) \
	  >$(1)/ref.log 2>&1 || (tail -n 20 $(1)/ref.log; exit 1)
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/findings.txt | sort >$(1)/x.txt
	printf '%s\n' $(EQ_ECO3_X) | sort | diff - $(1)/x.txt \
	  || (echo "the reference's x differ from EQ_ECO3_X"; exit 1)
	cp $(EQ_ECO3_NETLIST) $(1)/in/net.v
	cp -r $(EQ_ECO3_STAGES) $(1)/in/stages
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
	  "budget_wall_s: $(EQ_ECO3_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# as for ECO 2, each spare flop that became a register takes the synthesized register's instance
# name in the routed copy, since a pair that the checker finds by behaviour and that differs
# ends undecided. Those of ECO 2 are named too, so that the spare flops left are the unused ones
EQ_ECO3_PAIRS ?= $(EQ_ECO2_PAIRS) \
                 spare_c08_sdfrbp_0=u_regfile.u_commit_crossing.core_live_stage \
                 spare_c08_sdfrbp_1=u_regfile.u_commit_crossing.core_live \
                 spare_c22_sdfrbp_0=u_regfile.u_tilt_crossing.core_live_stage \
                 spare_c22_sdfrbp_1=u_regfile.u_tilt_crossing.core_live

# the synthesized netlist against routed netlist $(2) in folder $(1), register by register, with
# the reference's boxes from folder $(3) and $(4) ahead of the proof's line
define eco3_routed_job
	rm -rf $(1)
	mkdir -p $(1)/in
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
	  $(EQ_ECO3_NETLIST) >$(1)/in/synth.v
	sed -E -e '/^ *($(EQ_TOP_PHYSICAL)) [^ ]+ \(.*\);$$/d' -e '/^ *scan_out,$$/d' \
	  -e 's/^ output (\[7:0\] scan_out;)$$/ wire \1/' $(2) >$(1)/routed.v
	$(eco2_pair_names) $(1)/in/synth.v $(1)/routed.v $(EQ_ECO3_PAIRS) >$(1)/in/net.v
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
	  "budget_wall_s: $(EQ_ECO3_ROUTED_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	$(4)cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# the patched rtl against its synthesized netlist, then that netlist against the routed top of
# release 1.5, which is release 1.3 with the change made on its spares
.PHONY: equivalence-eco3 equivalence-eco3-bad
equivalence-eco3:
	$(call eco3_rtl_job,$(EQ_ECO3)/synth)
	$(call eco2_routed_netlist,$(EQ_ECO3_ROUTED_DB),$(EQ_ECO3)/routed.v,$(EQ_ECO3_ROUTED_NETLIST))
	$(call eco3_routed_job,$(EQ_ECO3)/eqcheck,$(EQ_ECO3)/routed.v,$(EQ_ECO3)/synth)
	$(call eco2_unpaired,$(EQ_ECO3)/eqcheck)

# passes only when the proof ends with exit 1 on a copy in which the AND gate that believes the
# commit acknowledge takes a tie net of spare_c08 in place of core_live
EQ_ECO3_BAD_GATE ?= spare_c08_and2_0
EQ_ECO3_BAD_TIE ?= spare_c08_tie_4
eco3_bad_pin = perl -0pe 's/( \Q$(EQ_ECO3_BAD_GATE)\E \((?:(?!\);).)*?\.B\()[^)]*\)/$${1}$(EQ_ECO3_BAD_TIE))/s'

equivalence-eco3-bad:
	rm -rf $(EQ_ECO3)/bad
	$(call eco3_rtl_job,$(EQ_ECO3)/bad/synth)
	$(call eco2_routed_netlist,$(EQ_ECO3_ROUTED_DB),$(EQ_ECO3)/bad/routed.v,$(EQ_ECO3_ROUTED_NETLIST))
	grep -q -E '^ *sg13g2_tielo_?[0-9]* +[^ ]+ +\(\.L_LO\($(EQ_ECO3_BAD_TIE)\)\);' $(EQ_ECO3)/bad/routed.v \
	  || (echo "$(EQ_ECO3_BAD_TIE) is not driven by a tie cell"; exit 1)
	$(eco3_bad_pin) $(EQ_ECO3)/bad/routed.v >$(EQ_ECO3)/bad/moved.v
	if cmp -s $(EQ_ECO3)/bad/routed.v $(EQ_ECO3)/bad/moved.v; then echo "no pin was moved"; exit 1; fi
	$(call eco3_routed_job,$(EQ_ECO3)/bad/eqcheck,$(EQ_ECO3)/bad/moved.v,$(EQ_ECO3)/bad/synth,-)
	grep -q '"exit_code": *1,' $(EQ_ECO3)/bad/eqcheck/report.json
	grep -e 'Found difference' -e 'suspect: ' -e 'Verdict' $(EQ_ECO3)/bad/eqcheck/eqcheck.log
