# RV-11: the four-state check of release 1.3 with one reset at a time, on the routed top beside the
# tile of release 1.2 (include after tests/eco2_checks.mk). tests/xcheck/xcheck_resets_tb.sv runs
# each case of ECO2_XRESETS_CASES in a simulation of its own; xcheck-eco2, which releases both
# resets together, stays as it was
ECO2_XRESETS = $(ECO2_CHECKS)/xcheck_resets
ECO2_XRESETS_BENCH = tests/xcheck/xcheck_resets_tb.sv
ECO2_XRESETS_CASES = ahb_reset core_reset core_first
# the cases that a bad copy must fail: core_first does not judge the AHB-Lite side
ECO2_XRESETS_BAD_CASES = ahb_reset core_reset

# case $(3) on top netlist $(1), in folder $(2)
eco2_xresets_sim = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -D FUNCTIONAL --timescale 1ns/1ps --top xcheck_resets_tb --seed $(SEED) -nospecify \
	  $(CELL_MODELS) $(SRAM_MODELS) $(ECO2_TILE_NETLIST) $(1) $(2)/xcheck_resets_tb.sv +case=$(3) >$(2)/$(3).log 2>&1

.PHONY: xcheck-eco2-resets xcheck-eco2-resets-bad

xcheck-eco2-resets:
	rm -rf $(ECO2_XRESETS)
	mkdir -p $(ECO2_XRESETS)
	cp $(ECO2_XRESETS_BENCH) $(ECO2_XRESETS)/
	@status=0; \
	for case in $(ECO2_XRESETS_CASES); do \
	  $(call eco2_xresets_sim,$(ECO2_TOP_NETLIST),$(ECO2_XRESETS),$$case) \
	    || { status=1; grep -a -m 10 -e 'XCHECK [a-z_]* is' -e 'XCHECK .* expected' $(ECO2_XRESETS)/$$case.log; }; \
	  grep -a -e 'XCHECK note' -e 'XCHECK PASS' -e 'XCHECK FAIL' $(ECO2_XRESETS)/$$case.log \
	    || { echo "$$case: no verdict in $(ECO2_XRESETS)/$$case.log"; status=1; }; \
	done; \
	exit $$status

# two copies of the top, each of which the single-reset cases must fail:
# moved: the reset pin of S (IRQ_STATUS.COMMIT_DONE, spare_c09_sdfrbp_0) on the core reset net of
#   u_regfile.u_commit_crossing.engaged in place of its ahb_hresetn net, as a wrong pick of the
#   stage would join it. Both resets low together reset it all the same, so xcheck-eco2 passes it
# cut: the reset pin of E (IRQ_ENABLE.COMMIT_DONE, spare_c09_sdfrbp_1) held high, so that nothing
#   resets it; xcheck-eco2 passes that too, since ahb_irq takes S and E together
ECO2_XRESETS_BAD = $(ECO2_XRESETS)/bad
ECO2_XRESETS_CORE_FLOP = u_regfile.u_commit_crossing.engaged
eco2_reset_pin = perl -0pe 'BEGIN { ($$flop, $$net) = splice(@ARGV, 1) } \
	  if ($$net =~ /^@(.*)$$/) { my $$donor = $$1; \
	    /\n *sg13g2_\w+ \\\Q$$donor\E\$$\S* +\(\.RESET_B\(([^)]*)\)/ or die "$$donor: no reset pin\n"; $$net = $$1 } \
	  s/( \Q$$flop\E \((?:(?!\);).)*?\.RESET_B\()[^)]*\)/$${1}$$net)/s or die "$$flop: no reset pin\n"; \
	  print STDERR "$$flop: reset pin on $$net\n"'

xcheck-eco2-resets-bad:
	rm -rf $(ECO2_XRESETS_BAD)
	mkdir -p $(ECO2_XRESETS_BAD)
	cp $(ECO2_XRESETS_BENCH) $(ECO2_XRESETS_BAD)/
	$(eco2_reset_pin) $(ECO2_TOP_NETLIST) $(word 1,$(ECO2_USED_FLOPS)) '@$(ECO2_XRESETS_CORE_FLOP)' \
	  >$(ECO2_XRESETS_BAD)/moved.v
	$(eco2_reset_pin) $(ECO2_TOP_NETLIST) $(word 2,$(ECO2_USED_FLOPS)) "1'b1" >$(ECO2_XRESETS_BAD)/cut.v
	for fault in moved cut; do \
	  if cmp -s $(ECO2_TOP_NETLIST) $(ECO2_XRESETS_BAD)/$$fault.v; then echo "$$fault: the copy is the netlist"; exit 1; fi; \
	  test $$(diff $(ECO2_TOP_NETLIST) $(ECO2_XRESETS_BAD)/$$fault.v | grep -c '^>') = 1 \
	    || { echo "$$fault: not exactly one line changed"; exit 1; }; done
	@for fault in moved cut; do \
	  mkdir -p $(ECO2_XRESETS_BAD)/$$fault; cp $(ECO2_XRESETS_BENCH) $(ECO2_XRESETS_BAD)/$$fault/; \
	  for case in $(ECO2_XRESETS_BAD_CASES); do \
	    if $(call eco2_xresets_sim,$(ECO2_XRESETS_BAD)/$$fault.v,$(ECO2_XRESETS_BAD)/$$fault,$$case); then \
	      echo "$$fault: $$case passed the copy"; exit 1; fi; \
	    grep -a -q 'XCHECK FAIL' $(ECO2_XRESETS_BAD)/$$fault/$$case.log \
	      || { echo "$$fault: $$case failed without a verdict"; tail -n 5 $(ECO2_XRESETS_BAD)/$$fault/$$case.log; exit 1; }; \
	    echo "$$fault, $$case: $$(grep -a -m 1 -o -e 'XCHECK [a-z_]* is .*' -e 'XCHECK [^F].* expected .*' \
	      $(ECO2_XRESETS_BAD)/$$fault/$$case.log)"; \
	  done; done
