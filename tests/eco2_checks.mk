# release 1.3: the checks of release 1.2 on the ECO 2 top beside the tile of release 1.2. The
# stage's results and the patched copy are read as they stand and rebuilt by none of these
# rules, since the stage or the copy may be rebuilt beside them
ECO2_CHECKS = $(ECO2)/checks
ECO2_TOP_RESULTS ?= $(ECO2)/flow/results/ihp-sg13g2/vsc_top/base
ECO2_TOP_NETLIST ?= $(ECO2_TOP_RESULTS)/6_final.v
ECO2_TILE_RESULTS ?= $(SPARES_TILE_RESULTS)
ECO2_TILE_NETLIST ?= $(ECO2_TILE_RESULTS)/6_final.v
ECO2_TILE_LEF ?= $(SPARES_TILE_LEF)
ECO2_RELEASED_TOP ?= $(SPARES_TOP_NETLIST)
ECO2_RELEASED_TOP_DEF ?= $(SPARES_TOP_RESULTS)/6_final.def

.PHONY: flat-timing-eco2 flat-timing-eco2-bad scan-sim-top-eco2 scan-sim-top-eco2-bad \
        xcheck-eco2 xcheck-eco2-bad floorplan-check-eco2 floorplan-check-eco2-bad

# flat timing
ECO2_FLAT = $(ECO2_CHECKS)/flat_timing
# the worst paths through the cells of the change are reported apart
ECO2_CELLS = spare_c09_sdfrbp_0 spare_c09_sdfrbp_1 spare_c09_mux2_0 spare_c09_a21oi_0 spare_c09_or2_0 \
             spare_c09_nor2_0 spare_c09_nor2_1 spare_c09_nand2_0 spare_c09_nand2_1 spare_c09_o21ai_0 \
             spare_c09_and2_0 spare_c09_inv_0 spare_c09_inv_1 spare_c02_or2_0
ECO2_FLAT_ARGS = FLAT_BUILD=$(ECO2_FLAT) FLAT_TOP_RESULTS=$(ECO2_TOP_RESULTS) FLAT_TILE_RESULTS=$(ECO2_TILE_RESULTS) \
                 FLAT_THROUGH="$(ECO2_CELLS)"
ECO2_FLAT_REPORTS = $(patsubst $(FLAT_BUILD)/%,$(ECO2_FLAT)/%,$(FLAT_REPORTS))

# the two spare flops that became registers leave the count of spares with their clock tied low
ECO2_USED_FLOPS = spare_c09_sdfrbp_0 spare_c09_sdfrbp_1
ECO2_TIED_TOP = $$(( $(call spare_flops,$(ECO2_RELEASED_TOP)) - $(words $(ECO2_USED_FLOPS)) ))
ECO2_TIED_TILES = $$(( $(words $(FLAT_TILES)) * $(call spare_flops,$(ECO2_TILE_NETLIST)) ))

flat-timing-eco2:
	rm -rf $(ECO2_FLAT)
	status=0; \
	$(MAKE) flat-timing $(ECO2_FLAT_ARGS) || status=1; \
	cat $(ECO2_FLAT)/summary.txt || status=1; \
	expected=$$(( $(ECO2_TIED_TOP) + $(ECO2_TIED_TILES) )); \
	for report in $(ECO2_FLAT_REPORTS); do \
	  grep -q -F "netlist: $(ECO2_TILE_NETLIST) " $$report && grep -q -F "netlist: $(ECO2_TOP_NETLIST) " $$report \
	    || { echo "$$report does not read the top of release 1.3 and the tile of release 1.2"; status=1; }; \
	  tied=$$(sed -n 's/^spare flops with their clock tied low: //p' $$report); \
	  echo "$$(basename $$report .txt): $$(grep '^registers:' $$report), spares tied $$tied of $$expected"; \
	  test "$$tied" = "$$expected" || { echo "$$report counts $$tied spare flops tied, not $$expected"; status=1; }; done; \
	echo "spare flops: top $(call spare_flops,$(ECO2_TOP_NETLIST)) (release 1.2 $(call spare_flops,$(ECO2_RELEASED_TOP))), each of $(words $(FLAT_TILES)) tiles $(call spare_flops,$(ECO2_TILE_NETLIST))"; \
	for report in $(ECO2_FLAT_REPORTS); do \
	  through=$$(grep -c '^through: ' $$report); sed -n "s/^through: /$$(basename $$report .txt): /p" $$report; \
	  test "$$through" = 2 || { echo "$$report lacks the paths through the cells of the change"; status=1; }; done; \
	grep -q -E '^flat timing: 33 rows judged, 33 pass, 0 fail$$' $(ECO2_FLAT)/summary.txt \
	  || { echo "flat timing: not all 33 rows pass"; status=1; }; \
	exit $$status

flat-timing-eco2-bad:
	$(MAKE) flat-timing-bad $(ECO2_FLAT_ARGS)

# floorplan targets of the top. Nothing moved in the stage, so the figures must be those of the
# top of release 1.2
ECO2_FLOORPLAN = $(ECO2_CHECKS)/floorplan
eco2_floorplan = $(PYTHON) flow/scripts/check_floorplan.py vsc_top $(1) $(ECO2_TILE_LEF) $(2) >$(3) 2>&1

floorplan-check-eco2:
	rm -rf $(ECO2_FLOORPLAN)
	mkdir -p $(ECO2_FLOORPLAN)
	status=0; \
	$(call eco2_floorplan,$(ECO2_TOP_RESULTS)/6_final.def,,$(ECO2_FLOORPLAN)/vsc_top.txt) || status=1; \
	cat $(ECO2_FLOORPLAN)/vsc_top.txt; \
	$(call eco2_floorplan,$(ECO2_RELEASED_TOP_DEF),,$(ECO2_FLOORPLAN)/released.txt) || status=1; \
	diff $(ECO2_FLOORPLAN)/released.txt $(ECO2_FLOORPLAN)/vsc_top.txt \
	  || { echo "the floorplan figures differ from release 1.2"; status=1; }; \
	exit $$status

# as for release 1.2, a copy of the list that bounds the top region's utilization below the
# figure must fail
floorplan-check-eco2-bad:
	rm -rf $(ECO2_FLOORPLAN)/bad
	mkdir -p $(ECO2_FLOORPLAN)/bad
	sed -E 's/^(top_region_utilization +)[0-9.]+/\10.730/' signoff/pending >$(ECO2_FLOORPLAN)/bad/pending
	grep -q '^top_region_utilization *0.730 ' $(ECO2_FLOORPLAN)/bad/pending
	if $(call eco2_floorplan,$(ECO2_TOP_RESULTS)/6_final.def,--pending $(ECO2_FLOORPLAN)/bad/pending,$(ECO2_FLOORPLAN)/bad/vsc_top.txt); then \
	  echo "the floorplan check passed a figure beyond its pending row"; exit 1; fi
	grep MISS $(ECO2_FLOORPLAN)/bad/vsc_top.txt

# scan shift
ECO2_SCAN = $(ECO2_CHECKS)/scan
ECO2_SCAN_MODELS = $(patsubst $(SCAN_BUILD)/%,$(ECO2_SCAN)/%,$(SCAN_MODELS))
ECO2_SCAN_ARGS = SCAN_BUILD=$(ECO2_SCAN)
ECO2_SCAN_TRACE = --part $(ECO2_TILE_NETLIST) --scan-in scan_in

# every chain must come back as in release 1.2, flop for flop and in order, except that the two
# new registers follow irq_enable[1] on the hclk chain. The spare flops keep their names, so
# they are named as instances
ECO2_SCAN_AFTER = u_regfile.irq_enable[1]
ECO2_SCAN_INSERT = $(ECO2_SCAN_AFTER):$(subst $(space),$(comma),$(ECO2_USED_FLOPS))=hclk
eco2_chains = $(PYTHON) tests/scan/chain_growth.py $(ECO2_RELEASED_TOP) $(1) $(ECO2_SCAN_MODELS) $(ECO2_SCAN_TRACE) \
	  --insert '$(ECO2_SCAN_INSERT)'

scan-sim-top-eco2:
	rm -rf $(ECO2_SCAN)/top
	$(MAKE) scan-sim-top $(ECO2_SCAN_ARGS) SCAN_TOP_NETLIST=$(ECO2_TOP_NETLIST) \
	  SCAN_TILE_NETLIST=$(ECO2_TILE_NETLIST) SCAN_TOP_WORK=$(ECO2_SCAN)/top/sim
	$(call eco2_chains,$(ECO2_TOP_NETLIST)) >$(ECO2_SCAN)/top/chains.txt || (cat $(ECO2_SCAN)/top/chains.txt; exit 1)
	cat $(ECO2_SCAN)/top/chains.txt

# a netlist in which two flops that follow each other on a chain are taken in the other order,
# or moved ahead of a flop of another chain where one is named. Only scan inputs are rewired, and
# the chain is closed behind moved flops
eco2_move_flops = perl -e 'my ($$netlist, $$first, $$second, $$ahead) = @ARGV; local $$/; \
	  open(my $$handle, "<", $$netlist) or die "$$netlist: $$!\n"; my $$text = <$$handle>; \
	  sub pin { my ($$name, $$pin) = @_; $$text =~ /\n *sg13g2_\w+ \\?\Q$$name\E +\((?:(?!\);).)*?\.$$pin\(([^)]*)\)/s \
	    or die "$$name: no pin $$pin\n"; [$$-[1], $$+[1], $$1] } \
	  my ($$in_first, $$in_second, $$out_second) = (pin($$first, "SCD"), pin($$second, "SCD"), pin($$second, "Q")); \
	  my @next; while ($$text =~ /\.SCD\(\Q$$out_second->[2]\E\)/g) { push @next, [$$-[0] + 5, $$+[0] - 1] } \
	  @next == 1 or die "$$second: " . @next . " scan inputs on its output\n"; \
	  my @edits = $$ahead \
	    ? ([@{$$next[0]}, $$in_first->[2]], [@$$in_first[0, 1], pin($$ahead, "SCD")->[2]], [@{pin($$ahead, "SCD")}[0, 1], $$out_second->[2]]) \
	    : ([@$$in_first[0, 1], $$out_second->[2]], [@$$in_second[0, 1], $$in_first->[2]], [@{$$next[0]}, $$in_second->[2]]); \
	  for (sort { $$b->[0] <=> $$a->[0] } @edits) { substr($$text, $$_->[0], $$_->[1] - $$_->[0]) = $$_->[2] } \
	  print $$text'
ECO2_SCAN_BAD_AHEAD ?= u_averager.threshold[3]$$_DFF_PP1_

# the two flops in the other order, and both moved to a clk chain, must each fail the comparison
scan-sim-top-eco2-bad:
	rm -rf $(ECO2_SCAN)/top_bad
	mkdir -p $(ECO2_SCAN)/top_bad
	$(MAKE) $(ECO2_SCAN_ARGS) $(ECO2_SCAN)/models/cells.v $(ECO2_SCAN)/models/clock_gate.v
	$(eco2_move_flops) $(ECO2_TOP_NETLIST) $(ECO2_USED_FLOPS) >$(ECO2_SCAN)/top_bad/swapped.v
	$(eco2_move_flops) $(ECO2_TOP_NETLIST) $(ECO2_USED_FLOPS) '$(ECO2_SCAN_BAD_AHEAD)' >$(ECO2_SCAN)/top_bad/moved.v
	for fault in swapped moved; do \
	  if $(call eco2_chains,$(ECO2_SCAN)/top_bad/$$fault.v) >$(ECO2_SCAN)/top_bad/$$fault.txt; then \
	    echo "the chain comparison passed the $$fault flops"; exit 1; fi; \
	  grep -e 'chain growth: ' -e ' after ' $(ECO2_SCAN)/top_bad/$$fault.txt; done

# four-state reset check on the routed netlists of both levels with the patched copy's bench,
# which is copied first since the copy can be rebuilt meanwhile
ECO2_XCHECK = $(ECO2_CHECKS)/xcheck
ECO2_XCHECK_BENCH = $(ECO2_SRC)/$(XCHECK_BENCH)
ECO2_XCHECK_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(ECO2_TILE_NETLIST) $(ECO2_TOP_NETLIST) $(ECO2_XCHECK)/xcheck_tb.sv

xcheck-eco2:
	rm -rf $(ECO2_XCHECK)
	mkdir -p $(ECO2_XCHECK)
	cp $(ECO2_XCHECK_BENCH) $(ECO2_XCHECK)/xcheck_tb.sv
	$(MAKE) xcheck-netlist XCHECK_BUILD=$(ECO2_XCHECK) XCHECK_NETLIST_FILES="$(ECO2_XCHECK_FILES)"

# a copy of the top in which both new flops have their reset cut off must fail on ahb_irq. The
# interrupt is the AND of the two, so one unknown flop alone is masked by the other's 0
ECO2_XCHECK_BAD = $(ECO2_XCHECK)/bad/vsc_top.v
eco2_unreset = perl -0pe 'BEGIN { @flops = splice(@ARGV, 1) } \
	  for my $$flop (@flops) { s/( \Q$$flop\E \((?:(?!\);).)*?\.RESET_B\()[^)]*\)/$${1}eco2_reset_cut)/s } \
	  s/\);\n/);\n wire eco2_reset_cut;\n/'

xcheck-eco2-bad:
	rm -rf $(ECO2_XCHECK)/bad
	mkdir -p $(ECO2_XCHECK)/bad
	cp $(ECO2_XCHECK_BENCH) $(ECO2_XCHECK)/bad/xcheck_tb.sv
	$(eco2_unreset) $(ECO2_TOP_NETLIST) $(ECO2_USED_FLOPS) >$(ECO2_XCHECK_BAD)
	test $$(grep -c eco2_reset_cut $(ECO2_XCHECK_BAD)) = $$(( $(words $(ECO2_USED_FLOPS)) + 1 )) \
	  || (echo "the resets were not cut"; exit 1)
	if $(MAKE) xcheck-netlist XCHECK_BUILD=$(ECO2_XCHECK)/bad XCHECK_NETLIST_FILES="$(CELL_MODELS) $(SRAM_MODELS) \
	  $(ECO2_TILE_NETLIST) $(ECO2_XCHECK_BAD) $(ECO2_XCHECK)/bad/xcheck_tb.sv"; then \
	  echo "xcheck passed an interrupt from flops without reset"; exit 1; fi
	grep -m 3 'XCHECK ahb_irq is' $(ECO2_XCHECK)/bad/netlist.log
