# release 1.6: the checks of release 1.5 on the ECO 4 top beside the same tile, and the fill check
# on its filled stream. The stage's results, its fill and the patched copy are read as
# they stand and rebuilt by none of these rules, since any of them may be rebuilt beside them
ECO4_CHECKS = $(ECO4)/checks
ECO4_TOP_RESULTS ?= $(ECO4)/flow/results/ihp-sg13g2/vsc_top/base
ECO4_TOP_NETLIST ?= $(ECO4_TOP_RESULTS)/6_final.v
ECO4_TILE_RESULTS ?= $(SPARES_TILE_RESULTS)
ECO4_TILE_NETLIST ?= $(ECO4_TILE_RESULTS)/6_final.v
ECO4_TILE_LEF ?= $(SPARES_TILE_LEF)
ECO4_RELEASED_TOP ?= $(ECO3_TOP_NETLIST)
ECO4_RELEASED_TOP_DEF ?= $(ECO3_TOP_RESULTS)/6_final.def

# cells of the change
ECO4_USED_FLOPS = spare_c02_sdfrbp_1 spare_c15_sdfrbp_0 spare_c01_sdfrbp_0 spare_c01_sdfrbp_1 spare_c23_sdfrbp_1 \
                  spare_c23_sdfrbp_0
ECO4_CELLS = spare_c10_a21oi_0 spare_c22_or2_0 spare_c22_inv_0 spare_c22_nand2_0 spare_c08_or2_0 spare_c15_or2_0 \
             $(ECO4_USED_FLOPS)

.PHONY: flat-timing-eco4 flat-timing-eco4-bad scan-sim-top-eco4 scan-sim-top-eco4-bad \
        xcheck-eco4 xcheck-eco4-bad xcheck-eco4-resets xcheck-eco4-resets-bad \
        floorplan-check-eco4 floorplan-check-eco4-bad fill-check-eco4 fill-check-eco4-bad

# flat timing
ECO4_FLAT = $(ECO4_CHECKS)/flat_timing
ECO4_FLAT_ARGS = FLAT_BUILD=$(ECO4_FLAT) FLAT_TOP_RESULTS=$(ECO4_TOP_RESULTS) FLAT_TILE_RESULTS=$(ECO4_TILE_RESULTS) \
                 FLAT_THROUGH="$(ECO4_CELLS)"
ECO4_FLAT_REPORTS = $(patsubst $(FLAT_BUILD)/%,$(ECO4_FLAT)/%,$(FLAT_REPORTS))

# six spare flops fewer than in release 1.5 are tied low, since six became registers
ECO4_TIED_TOP = $$(( $(ECO3_TIED_TOP) - $(words $(ECO4_USED_FLOPS)) ))
ECO4_TIED_TILES = $$(( $(words $(FLAT_TILES)) * $(call spare_flops,$(ECO4_TILE_NETLIST)) ))

# a name of FLAT_THROUGH that matches no cell is dropped by the session, so each through line
# must count all the cells of the change
flat-timing-eco4:
	rm -rf $(ECO4_FLAT)
	status=0; \
	$(MAKE) flat-timing $(ECO4_FLAT_ARGS) || status=1; \
	cat $(ECO4_FLAT)/summary.txt || status=1; \
	expected=$$(( $(ECO4_TIED_TOP) + $(ECO4_TIED_TILES) )); \
	for report in $(ECO4_FLAT_REPORTS); do \
	  grep -q -F "netlist: $(ECO4_TILE_NETLIST) " $$report && grep -q -F "netlist: $(ECO4_TOP_NETLIST) " $$report \
	    || { echo "$$report does not read the top of release 1.6 and the tile of release 1.2"; status=1; }; \
	  tied=$$(sed -n 's/^spare flops with their clock tied low: //p' $$report); \
	  echo "$$(basename $$report .txt): $$(grep '^registers:' $$report), spares tied $$tied of $$expected"; \
	  test "$$tied" = "$$expected" || { echo "$$report counts $$tied spare flops tied, not $$expected"; status=1; }; done; \
	echo "spare flops: top $(call spare_flops,$(ECO4_TOP_NETLIST)) (release 1.5 $(call spare_flops,$(ECO4_RELEASED_TOP))), each of $(words $(FLAT_TILES)) tiles $(call spare_flops,$(ECO4_TILE_NETLIST))"; \
	for report in $(ECO4_FLAT_REPORTS); do \
	  sed -n "s/^through: /$$(basename $$report .txt): /p" $$report; \
	  for side in setup hold; do \
	    grep -q -E "^through: $$side slack .*, $(words $(ECO4_CELLS)) cells$$" $$report \
	      || { echo "$$report lacks the $$side path through the $(words $(ECO4_CELLS)) cells of the change"; status=1; }; \
	  done; done; \
	grep -q -E '^flat timing: 33 rows judged, 33 pass, 0 fail$$' $(ECO4_FLAT)/summary.txt \
	  || { echo "flat timing: not all 33 rows pass"; status=1; }; \
	exit $$status

# the third tile without parasitics must be refused, and so must a session whose cells of the
# change match nothing
ECO4_FLAT_BAD = $(ECO4_CHECKS)/flat_timing_bad

flat-timing-eco4-bad:
	rm -rf $(ECO4_FLAT_BAD)
	$(MAKE) flat-timing-bad $(ECO4_FLAT_ARGS) FLAT_BUILD=$(ECO4_FLAT_BAD)
	if $(MAKE) $(ECO4_FLAT_ARGS) FLAT_BUILD=$(ECO4_FLAT_BAD) FLAT_THROUGH=spare_c02_none $(ECO4_FLAT_BAD)/func_slow.txt; then \
	  echo "flat timing passed a session with no cell of the change"; exit 1; fi
	grep -m 1 'no cell matches FLAT_THROUGH' $(ECO4_FLAT_BAD)/func_slow.log

# floorplan targets of the top. Nothing moved in the stage, so the figures must be those of the
# top of release 1.5
ECO4_FLOORPLAN = $(ECO4_CHECKS)/floorplan
eco4_floorplan = $(PYTHON) flow/scripts/check_floorplan.py vsc_top $(1) $(ECO4_TILE_LEF) $(2) >$(3) 2>&1

floorplan-check-eco4:
	rm -rf $(ECO4_FLOORPLAN)
	mkdir -p $(ECO4_FLOORPLAN)
	status=0; \
	$(call eco4_floorplan,$(ECO4_TOP_RESULTS)/6_final.def,,$(ECO4_FLOORPLAN)/vsc_top.txt) || status=1; \
	cat $(ECO4_FLOORPLAN)/vsc_top.txt; \
	$(call eco4_floorplan,$(ECO4_RELEASED_TOP_DEF),,$(ECO4_FLOORPLAN)/released.txt) || status=1; \
	diff $(ECO4_FLOORPLAN)/released.txt $(ECO4_FLOORPLAN)/vsc_top.txt \
	  || { echo "the floorplan figures differ from release 1.5"; status=1; }; \
	exit $$status

floorplan-check-eco4-bad:
	rm -rf $(ECO4_FLOORPLAN)/bad
	mkdir -p $(ECO4_FLOORPLAN)/bad
	sed -E 's/^(top_region_utilization +)[0-9.]+/\10.730/' signoff/pending >$(ECO4_FLOORPLAN)/bad/pending
	grep -q '^top_region_utilization *0.730 ' $(ECO4_FLOORPLAN)/bad/pending
	if $(call eco4_floorplan,$(ECO4_TOP_RESULTS)/6_final.def,--pending $(ECO4_FLOORPLAN)/bad/pending,$(ECO4_FLOORPLAN)/bad/vsc_top.txt); then \
	  echo "the floorplan check passed a figure beyond its pending row"; exit 1; fi
	grep MISS $(ECO4_FLOORPLAN)/bad/vsc_top.txt

# scan shift
ECO4_SCAN = $(ECO4_CHECKS)/scan
ECO4_SCAN_MODELS = $(patsubst $(SCAN_BUILD)/%,$(ECO4_SCAN)/%,$(SCAN_MODELS))
ECO4_SCAN_ARGS = SCAN_BUILD=$(ECO4_SCAN)
ECO4_SCAN_TRACE = --part $(ECO4_TILE_NETLIST) --scan-in scan_in

# every chain must come back as in release 1.5, except that each crossing's three new flops
# follow the flop that the stage stitched them behind on the hclk chain
ECO4_SCAN_COMMIT_AFTER = u_regfile.u_commit_crossing.data_held[53]
ECO4_SCAN_TILT_AFTER = u_regfile.u_snapshot_crossing.snapshot[30]
ECO4_SCAN_COMMIT_FLOP = $(word 1,$(ECO4_USED_FLOPS))
ECO4_SCAN_TILT_FLOP = $(word 2,$(ECO4_USED_FLOPS))
ECO4_SCAN_COMMIT_FLOPS = $(ECO4_SCAN_COMMIT_FLOP),$(word 3,$(ECO4_USED_FLOPS)),$(word 4,$(ECO4_USED_FLOPS))
ECO4_SCAN_TILT_FLOPS = $(ECO4_SCAN_TILT_FLOP),$(word 5,$(ECO4_USED_FLOPS)),$(word 6,$(ECO4_USED_FLOPS))
ECO4_SCAN_INSERTS = $(ECO4_SCAN_COMMIT_AFTER):$(ECO4_SCAN_COMMIT_FLOPS)=hclk $(ECO4_SCAN_TILT_AFTER):$(ECO4_SCAN_TILT_FLOPS)=hclk
eco4_chains = $(PYTHON) tests/scan/chain_growth.py $(ECO4_RELEASED_TOP) $(1) $(ECO4_SCAN_MODELS) $(ECO4_SCAN_TRACE) \
	  $(foreach insert,$(ECO4_SCAN_INSERTS),--insert '$(insert)')

scan-sim-top-eco4:
	rm -rf $(ECO4_SCAN)/top
	$(MAKE) scan-sim-top $(ECO4_SCAN_ARGS) SCAN_TOP_NETLIST=$(ECO4_TOP_NETLIST) \
	  SCAN_TILE_NETLIST=$(ECO4_TILE_NETLIST) SCAN_TOP_WORK=$(ECO4_SCAN)/top/sim
	$(call eco4_chains,$(ECO4_TOP_NETLIST)) >$(ECO4_SCAN)/top/chains.txt || (cat $(ECO4_SCAN)/top/chains.txt; exit 1)
	cat $(ECO4_SCAN)/top/chains.txt

# the commit busy_last flop moved behind the flop that follows it, and the tilt busy_last flop
# moved to a clk chain, must each fail the comparison with the fault that was made, and not
# with another
ECO4_SCAN_COMMIT_NEXT = $(word 3,$(ECO4_USED_FLOPS))
ECO4_SCAN_SWAPPED = $(subst $(comma),$(comma)$(space),$(ECO4_SCAN_COMMIT_FLOPS)): not in this order right after $(ECO4_SCAN_COMMIT_AFTER)
ECO4_SCAN_MOVED = $(subst $(comma),$(comma)$(space),$(ECO4_SCAN_TILT_FLOPS)) on a chain of clk, hclk, not hclk

scan-sim-top-eco4-bad:
	rm -rf $(ECO4_SCAN)/top_bad
	mkdir -p $(ECO4_SCAN)/top_bad
	$(MAKE) $(ECO4_SCAN_ARGS) $(ECO4_SCAN)/models/cells.v $(ECO4_SCAN)/models/clock_gate.v
	$(eco2_move_flops) $(ECO4_TOP_NETLIST) $(ECO4_SCAN_COMMIT_FLOP) '$(ECO4_SCAN_COMMIT_NEXT)' >$(ECO4_SCAN)/top_bad/swapped.v
	$(eco2_move_flops) $(ECO4_TOP_NETLIST) $(ECO4_SCAN_TILT_FLOP) $(ECO4_SCAN_TILT_FLOP) '$(ECO2_SCAN_BAD_AHEAD)' >$(ECO4_SCAN)/top_bad/moved.v
	for fault in swapped moved; do \
	  if $(call eco4_chains,$(ECO4_SCAN)/top_bad/$$fault.v) >$(ECO4_SCAN)/top_bad/$$fault.txt 2>&1; then \
	    echo "the chain comparison passed the $$fault flops"; exit 1; fi; \
	  grep -e 'chain growth: ' -e ' after ' -e 'trace_chains: ' $(ECO4_SCAN)/top_bad/$$fault.txt; done
	grep -q -F 'chain growth: $(ECO4_SCAN_SWAPPED)' $(ECO4_SCAN)/top_bad/swapped.txt \
	  || (echo "the swapped flops failed for another reason"; exit 1)
	grep -q -E 'chain growth: chain [0-9]+: $(ECO4_SCAN_MOVED)$$' $(ECO4_SCAN)/top_bad/moved.txt \
	  || (echo "the moved flop failed for another reason"; exit 1)

# four-state reset check on the routed netlists of both levels with the patched copy's bench,
# which is copied first since the copy can be rebuilt meanwhile
ECO4_XCHECK = $(ECO4_CHECKS)/xcheck
ECO4_XCHECK_BENCH = $(ECO4_SRC)/$(XCHECK_BENCH)
ECO4_XCHECK_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(ECO4_TILE_NETLIST) $(ECO4_TOP_NETLIST) $(ECO4_XCHECK)/xcheck_tb.sv

xcheck-eco4:
	rm -rf $(ECO4_XCHECK)
	mkdir -p $(ECO4_XCHECK)
	cp $(ECO4_XCHECK_BENCH) $(ECO4_XCHECK)/xcheck_tb.sv
	$(MAKE) xcheck-netlist XCHECK_BUILD=$(ECO4_XCHECK) XCHECK_NETLIST_FILES="$(ECO4_XCHECK_FILES)"

# the new flops cannot be seen in reset and idle alone: with their reset pins on an undriven net
# the check still passes, since only an acknowledge in flight reads them (xcheck-eco4-resets
# does). So the bad copy cuts the reset of the two registers of ECO 2 instead, which must still
# fail on ahb_irq in the top of release 1.6
ECO4_XCHECK_BAD = $(ECO4_XCHECK)/bad/vsc_top.v

xcheck-eco4-bad:
	rm -rf $(ECO4_XCHECK)/bad
	mkdir -p $(ECO4_XCHECK)/bad
	cp $(ECO4_XCHECK_BENCH) $(ECO4_XCHECK)/bad/xcheck_tb.sv
	$(eco2_unreset) $(ECO4_TOP_NETLIST) $(ECO2_USED_FLOPS) >$(ECO4_XCHECK_BAD)
	test $$(grep -c eco2_reset_cut $(ECO4_XCHECK_BAD)) = $$(( $(words $(ECO2_USED_FLOPS)) + 1 )) \
	  || (echo "the resets were not cut"; exit 1)
	if $(MAKE) xcheck-netlist XCHECK_BUILD=$(ECO4_XCHECK)/bad XCHECK_NETLIST_FILES="$(CELL_MODELS) $(SRAM_MODELS) \
	  $(ECO4_TILE_NETLIST) $(ECO4_XCHECK_BAD) $(ECO4_XCHECK)/bad/xcheck_tb.sv"; then \
	  echo "xcheck passed an interrupt from flops without reset"; exit 1; fi
	grep -m 3 'XCHECK ahb_irq is' $(ECO4_XCHECK)/bad/netlist.log

# the same check with one reset at a time; core_first judges the clk side alone
ECO4_XRESETS = $(ECO4_CHECKS)/xcheck_resets
ECO4_XRESETS_BENCH = $(ECO4_SRC)/tests/xcheck/xcheck_resets_tb.sv
ECO4_XRESETS_CASES = ahb_reset core_reset core_first
ECO4_XRESETS_BAD_CASES = ahb_reset core_reset

# case $(3) on top netlist $(1), in folder $(2)
eco4_xresets_sim = $(XRESETS_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(ECO4_TILE_NETLIST) $(1) $(2)/xcheck_resets_tb.sv \
	  +case=$(3) >$(2)/$(3).log 2>&1

xcheck-eco4-resets:
	rm -rf $(ECO4_XRESETS)
	mkdir -p $(ECO4_XRESETS)
	cp $(ECO4_XRESETS_BENCH) $(ECO4_XRESETS)/
	@status=0; \
	for case in $(ECO4_XRESETS_CASES); do \
	  $(call eco4_xresets_sim,$(ECO4_TOP_NETLIST),$(ECO4_XRESETS),$$case) \
	    || { status=1; grep -a -m 10 -e 'XCHECK [a-z_]* is' -e 'XCHECK .* expected' $(ECO4_XRESETS)/$$case.log; }; \
	  grep -a -e 'XCHECK note' -e 'XCHECK PASS' -e 'XCHECK FAIL' $(ECO4_XRESETS)/$$case.log \
	    || { echo "$$case: no verdict in $(ECO4_XRESETS)/$$case.log"; status=1; }; \
	done; \
	exit $$status

# the two busy_last flops with their reset pins on an undriven net must fail both single-reset cases
# at the first commit, where COMMIT_DONE reads the unknown busy_last. A reset pin held high or
# moved to another reset net passes them; the proof of equivalence-eco4 compares the reset pins
# and fails those
ECO4_XRESETS_BAD = $(ECO4_XRESETS)/bad
ECO4_XRESETS_CUT = $(wordlist 1,2,$(ECO4_USED_FLOPS))

xcheck-eco4-resets-bad:
	rm -rf $(ECO4_XRESETS_BAD)
	mkdir -p $(ECO4_XRESETS_BAD)
	cp $(ECO4_XRESETS_BENCH) $(ECO4_XRESETS_BAD)/
	$(eco2_unreset) $(ECO4_TOP_NETLIST) $(ECO4_XRESETS_CUT) >$(ECO4_XRESETS_BAD)/cut.v
	test $$(grep -c eco2_reset_cut $(ECO4_XRESETS_BAD)/cut.v) = $$(( $(words $(ECO4_XRESETS_CUT)) + 1 )) \
	  || (echo "the resets were not cut"; exit 1)
	@for case in $(ECO4_XRESETS_BAD_CASES); do \
	  if $(call eco4_xresets_sim,$(ECO4_XRESETS_BAD)/cut.v,$(ECO4_XRESETS_BAD),$$case); then \
	    echo "cut: $$case passed the copy"; exit 1; fi; \
	  grep -a -q 'XCHECK FAIL' $(ECO4_XRESETS_BAD)/$$case.log \
	    || { echo "cut: $$case failed without a verdict"; tail -n 5 $(ECO4_XRESETS_BAD)/$$case.log; exit 1; }; \
	  echo "cut, $$case: $$(grep -a -m 1 -o 'XCHECK [a-z_]* is .*' $(ECO4_XRESETS_BAD)/$$case.log)"; \
	  grep -a 'XCHECK FAIL' $(ECO4_XRESETS_BAD)/$$case.log; \
	done

# fill of release 1.6: the filled top holds the routed ECO 4 stream in every cell, with fill in
# its own top cell and the filled tile of release 1.4
ECO4_FILLED = $(ECO4)/fill/vsc_top.gds
ECO4_FILL_CHECK = $(ECO4_CHECKS)/fill
ECO4_FILL_CHECK_TOP = $(PYTHON) flow/scripts/fill_check.py --released $(ECO4_TOP_RESULTS)/6_final.gds --top vsc_top \
                      --filled-child vsc_tile=$(FILL_BUILD)/vsc_tile/vsc_tile.gds

fill-check-eco4:
	rm -rf $(ECO4_FILL_CHECK)
	mkdir -p $(ECO4_FILL_CHECK)
	$(ECO4_FILL_CHECK_TOP) --filled $(ECO4_FILLED) >$(ECO4_FILL_CHECK)/vsc_top.txt 2>&1 \
	  || (cat $(ECO4_FILL_CHECK)/vsc_top.txt; exit 1)
	cat $(ECO4_FILL_CHECK)/vsc_top.txt

# the filled stream of release 1.5 in place of that of release 1.6, as a fill left behind by the
# stage would be, and a copy of the filled stream with a Metal3 fill box in the cell of an AND
# gate, must each fail
ECO4_FILL_BAD = $(ECO4_FILL_CHECK)/bad
ECO4_FILL_BAD_CELL = sg13g2_and2_2

fill-check-eco4-bad:
	rm -rf $(ECO4_FILL_BAD)
	mkdir -p $(ECO4_FILL_BAD)
	if $(ECO4_FILL_CHECK_TOP) --filled $(ECO3_FILLED) >$(ECO4_FILL_BAD)/stale.txt 2>&1; then \
	  echo "fill check passed the filled stream of release 1.5 as that of release 1.6"; exit 1; fi
	grep -E "^fill check: \('vsc_top', (10|19|29|30|49|50), 0\): released" $(ECO4_FILL_BAD)/stale.txt
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell(sys.argv[3]); cell.shapes(layout.layer(30, 22)).insert(db.DBox(0.1, 0.5, 0.3, 1.5)); \
	  layout.write(sys.argv[2])' $(ECO4_FILLED) $(ECO4_FILL_BAD)/vsc_top.gds $(ECO4_FILL_BAD_CELL)
	if $(ECO4_FILL_CHECK_TOP) --filled $(ECO4_FILL_BAD)/vsc_top.gds >$(ECO4_FILL_BAD)/cell.txt 2>&1; then \
	  echo "fill check passed fill in a standard cell"; exit 1; fi
	grep "fill on 30/22 in cell $(ECO4_FILL_BAD_CELL)" $(ECO4_FILL_BAD)/cell.txt
	tail -q -n 1 $(ECO4_FILL_BAD)/stale.txt $(ECO4_FILL_BAD)/cell.txt
