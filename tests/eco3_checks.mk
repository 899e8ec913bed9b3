# release 1.5: the checks of release 1.3 on the ECO 3 top beside the tile of release 1.2, and the
# fill check on its filled stream. The stage's results, its fill and the patched copy are read as
# they stand and rebuilt by none of these rules, since any of them may be rebuilt beside them
ECO3_CHECKS = $(ECO3)/checks
ECO3_TOP_RESULTS ?= $(ECO3)/flow/results/ihp-sg13g2/vsc_top/base
ECO3_TOP_NETLIST ?= $(ECO3_TOP_RESULTS)/6_final.v
ECO3_TILE_RESULTS ?= $(SPARES_TILE_RESULTS)
ECO3_TILE_NETLIST ?= $(ECO3_TILE_RESULTS)/6_final.v
ECO3_TILE_LEF ?= $(SPARES_TILE_LEF)
ECO3_RELEASED_TOP ?= $(ECO2_TOP_NETLIST)
ECO3_RELEASED_TOP_DEF ?= $(ECO2_TOP_RESULTS)/6_final.def

# cells of the change
ECO3_USED_FLOPS = spare_c08_sdfrbp_0 spare_c08_sdfrbp_1 spare_c22_sdfrbp_0 spare_c22_sdfrbp_1
ECO3_CELLS = spare_c03_mux2_0 spare_c16_nand2_0 spare_c14_nor2_0 spare_c08_and2_0 spare_c22_and2_0 $(ECO3_USED_FLOPS)

.PHONY: flat-timing-eco3 flat-timing-eco3-bad scan-sim-top-eco3 scan-sim-top-eco3-bad \
        xcheck-eco3 xcheck-eco3-bad xcheck-eco3-resets xcheck-eco3-resets-bad \
        floorplan-check-eco3 floorplan-check-eco3-bad fill-check-eco3 fill-check-eco3-bad

# flat timing
ECO3_FLAT = $(ECO3_CHECKS)/flat_timing
ECO3_FLAT_ARGS = FLAT_BUILD=$(ECO3_FLAT) FLAT_TOP_RESULTS=$(ECO3_TOP_RESULTS) FLAT_TILE_RESULTS=$(ECO3_TILE_RESULTS) \
                 FLAT_THROUGH="$(ECO3_CELLS)"
ECO3_FLAT_REPORTS = $(patsubst $(FLAT_BUILD)/%,$(ECO3_FLAT)/%,$(FLAT_REPORTS))

# four spare flops fewer than in release 1.3 are tied low, since four became registers
ECO3_TIED_TOP = $$(( $(ECO2_TIED_TOP) - $(words $(ECO3_USED_FLOPS)) ))
ECO3_TIED_TILES = $$(( $(words $(FLAT_TILES)) * $(call spare_flops,$(ECO3_TILE_NETLIST)) ))

# a name of FLAT_THROUGH that matches no cell is dropped by the session, so each through line
# must count all the cells of the change
flat-timing-eco3:
	rm -rf $(ECO3_FLAT)
	status=0; \
	$(MAKE) flat-timing $(ECO3_FLAT_ARGS) || status=1; \
	cat $(ECO3_FLAT)/summary.txt || status=1; \
	expected=$$(( $(ECO3_TIED_TOP) + $(ECO3_TIED_TILES) )); \
	for report in $(ECO3_FLAT_REPORTS); do \
	  grep -q -F "netlist: $(ECO3_TILE_NETLIST) " $$report && grep -q -F "netlist: $(ECO3_TOP_NETLIST) " $$report \
	    || { echo "$$report does not read the top of release 1.5 and the tile of release 1.2"; status=1; }; \
	  tied=$$(sed -n 's/^spare flops with their clock tied low: //p' $$report); \
	  echo "$$(basename $$report .txt): $$(grep '^registers:' $$report), spares tied $$tied of $$expected"; \
	  test "$$tied" = "$$expected" || { echo "$$report counts $$tied spare flops tied, not $$expected"; status=1; }; done; \
	echo "spare flops: top $(call spare_flops,$(ECO3_TOP_NETLIST)) (release 1.3 $(call spare_flops,$(ECO3_RELEASED_TOP))), each of $(words $(FLAT_TILES)) tiles $(call spare_flops,$(ECO3_TILE_NETLIST))"; \
	for report in $(ECO3_FLAT_REPORTS); do \
	  sed -n "s/^through: /$$(basename $$report .txt): /p" $$report; \
	  for side in setup hold; do \
	    grep -q -E "^through: $$side slack .*, $(words $(ECO3_CELLS)) cells$$" $$report \
	      || { echo "$$report lacks the $$side path through the $(words $(ECO3_CELLS)) cells of the change"; status=1; }; \
	  done; done; \
	grep -q -E '^flat timing: 33 rows judged, 33 pass, 0 fail$$' $(ECO3_FLAT)/summary.txt \
	  || { echo "flat timing: not all 33 rows pass"; status=1; }; \
	exit $$status

# the third tile without parasitics must be refused, and so must a session whose cells of the
# change match nothing
ECO3_FLAT_BAD = $(ECO3_CHECKS)/flat_timing_bad

flat-timing-eco3-bad:
	rm -rf $(ECO3_FLAT_BAD)
	$(MAKE) flat-timing-bad $(ECO3_FLAT_ARGS) FLAT_BUILD=$(ECO3_FLAT_BAD)
	if $(MAKE) $(ECO3_FLAT_ARGS) FLAT_BUILD=$(ECO3_FLAT_BAD) FLAT_THROUGH=spare_c08_none $(ECO3_FLAT_BAD)/func_slow.txt; then \
	  echo "flat timing passed a session with no cell of the change"; exit 1; fi
	grep -m 1 'no cell matches FLAT_THROUGH' $(ECO3_FLAT_BAD)/func_slow.log

# floorplan targets of the top. Nothing moved in the stage, so the figures must be those of the
# top of release 1.3
ECO3_FLOORPLAN = $(ECO3_CHECKS)/floorplan
eco3_floorplan = $(PYTHON) flow/scripts/check_floorplan.py vsc_top $(1) $(ECO3_TILE_LEF) $(2) >$(3) 2>&1

floorplan-check-eco3:
	rm -rf $(ECO3_FLOORPLAN)
	mkdir -p $(ECO3_FLOORPLAN)
	status=0; \
	$(call eco3_floorplan,$(ECO3_TOP_RESULTS)/6_final.def,,$(ECO3_FLOORPLAN)/vsc_top.txt) || status=1; \
	cat $(ECO3_FLOORPLAN)/vsc_top.txt; \
	$(call eco3_floorplan,$(ECO3_RELEASED_TOP_DEF),,$(ECO3_FLOORPLAN)/released.txt) || status=1; \
	diff $(ECO3_FLOORPLAN)/released.txt $(ECO3_FLOORPLAN)/vsc_top.txt \
	  || { echo "the floorplan figures differ from release 1.3"; status=1; }; \
	exit $$status

floorplan-check-eco3-bad:
	rm -rf $(ECO3_FLOORPLAN)/bad
	mkdir -p $(ECO3_FLOORPLAN)/bad
	sed -E 's/^(top_region_utilization +)[0-9.]+/\10.730/' signoff/pending >$(ECO3_FLOORPLAN)/bad/pending
	grep -q '^top_region_utilization *0.730 ' $(ECO3_FLOORPLAN)/bad/pending
	if $(call eco3_floorplan,$(ECO3_TOP_RESULTS)/6_final.def,--pending $(ECO3_FLOORPLAN)/bad/pending,$(ECO3_FLOORPLAN)/bad/vsc_top.txt); then \
	  echo "the floorplan check passed a figure beyond its pending row"; exit 1; fi
	grep MISS $(ECO3_FLOORPLAN)/bad/vsc_top.txt

# scan shift
ECO3_SCAN = $(ECO3_CHECKS)/scan
ECO3_SCAN_MODELS = $(patsubst $(SCAN_BUILD)/%,$(ECO3_SCAN)/%,$(SCAN_MODELS))
ECO3_SCAN_ARGS = SCAN_BUILD=$(ECO3_SCAN)
ECO3_SCAN_TRACE = --part $(ECO3_TILE_NETLIST) --scan-in scan_in

# every chain must come back as in release 1.3, except that each pair of new flops follows the
# flop that the stage stitched it behind on the hclk chain
ECO3_SCAN_COMMIT_AFTER = u_regfile.u_commit_crossing.data_held[72]
ECO3_SCAN_TILT_AFTER = u_regfile.tilt_data_read[31]
ECO3_SCAN_COMMIT_FLOPS = $(wordlist 1,2,$(ECO3_USED_FLOPS))
ECO3_SCAN_TILT_FLOPS = $(wordlist 3,4,$(ECO3_USED_FLOPS))
ECO3_SCAN_INSERTS = $(ECO3_SCAN_COMMIT_AFTER):$(subst $(space),$(comma),$(ECO3_SCAN_COMMIT_FLOPS))=hclk \
                    $(ECO3_SCAN_TILT_AFTER):$(subst $(space),$(comma),$(ECO3_SCAN_TILT_FLOPS))=hclk
eco3_chains = $(PYTHON) tests/scan/chain_growth.py $(ECO3_RELEASED_TOP) $(1) $(ECO3_SCAN_MODELS) $(ECO3_SCAN_TRACE) \
	  $(foreach insert,$(ECO3_SCAN_INSERTS),--insert '$(insert)')

scan-sim-top-eco3:
	rm -rf $(ECO3_SCAN)/top
	$(MAKE) scan-sim-top $(ECO3_SCAN_ARGS) SCAN_TOP_NETLIST=$(ECO3_TOP_NETLIST) \
	  SCAN_TILE_NETLIST=$(ECO3_TILE_NETLIST) SCAN_TOP_WORK=$(ECO3_SCAN)/top/sim
	$(call eco3_chains,$(ECO3_TOP_NETLIST)) >$(ECO3_SCAN)/top/chains.txt || (cat $(ECO3_SCAN)/top/chains.txt; exit 1)
	cat $(ECO3_SCAN)/top/chains.txt

# the commit pair in the other order, and the tilt pair moved to a clk chain, must each fail the
# comparison with the fault that was made, and not with another
ECO3_SCAN_SWAPPED = $(subst $(space),$(comma)$(space),$(ECO3_SCAN_COMMIT_FLOPS)): not in this order right after $(ECO3_SCAN_COMMIT_AFTER)
ECO3_SCAN_MOVED = $(subst $(space),$(comma)$(space),$(ECO3_SCAN_TILT_FLOPS)) on a chain of clk, hclk, not hclk

scan-sim-top-eco3-bad:
	rm -rf $(ECO3_SCAN)/top_bad
	mkdir -p $(ECO3_SCAN)/top_bad
	$(MAKE) $(ECO3_SCAN_ARGS) $(ECO3_SCAN)/models/cells.v $(ECO3_SCAN)/models/clock_gate.v
	$(eco2_move_flops) $(ECO3_TOP_NETLIST) $(ECO3_SCAN_COMMIT_FLOPS) >$(ECO3_SCAN)/top_bad/swapped.v
	$(eco2_move_flops) $(ECO3_TOP_NETLIST) $(ECO3_SCAN_TILT_FLOPS) '$(ECO2_SCAN_BAD_AHEAD)' >$(ECO3_SCAN)/top_bad/moved.v
	for fault in swapped moved; do \
	  if $(call eco3_chains,$(ECO3_SCAN)/top_bad/$$fault.v) >$(ECO3_SCAN)/top_bad/$$fault.txt 2>&1; then \
	    echo "the chain comparison passed the $$fault flops"; exit 1; fi; \
	  grep -e 'chain growth: ' -e ' after ' -e 'trace_chains: ' $(ECO3_SCAN)/top_bad/$$fault.txt; done
	grep -q -F 'chain growth: $(ECO3_SCAN_SWAPPED)' $(ECO3_SCAN)/top_bad/swapped.txt \
	  || (echo "the swapped flops failed for another reason"; exit 1)
	grep -q -E 'chain growth: chain [0-9]+: $(ECO3_SCAN_MOVED)$$' $(ECO3_SCAN)/top_bad/moved.txt \
	  || (echo "the moved flops failed for another reason"; exit 1)

# four-state reset check on the routed netlists of both levels with the patched copy's bench,
# which is copied first since the copy can be rebuilt meanwhile
ECO3_XCHECK = $(ECO3_CHECKS)/xcheck
ECO3_XCHECK_BENCH = $(ECO3_SRC)/$(XCHECK_BENCH)
ECO3_XCHECK_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(ECO3_TILE_NETLIST) $(ECO3_TOP_NETLIST) $(ECO3_XCHECK)/xcheck_tb.sv

xcheck-eco3:
	rm -rf $(ECO3_XCHECK)
	mkdir -p $(ECO3_XCHECK)
	cp $(ECO3_XCHECK_BENCH) $(ECO3_XCHECK)/xcheck_tb.sv
	$(MAKE) xcheck-netlist XCHECK_BUILD=$(ECO3_XCHECK) XCHECK_NETLIST_FILES="$(ECO3_XCHECK_FILES)"

# the new flops cannot be seen in reset and idle alone: with their reset pins on an undriven net
# the check still passes, since only an acknowledge in flight reads them (xcheck-eco3-resets
# does). So the bad copy cuts the reset of the two registers of ECO 2 instead, which must still
# fail on ahb_irq in the top of release 1.5
ECO3_XCHECK_BAD = $(ECO3_XCHECK)/bad/vsc_top.v

xcheck-eco3-bad:
	rm -rf $(ECO3_XCHECK)/bad
	mkdir -p $(ECO3_XCHECK)/bad
	cp $(ECO3_XCHECK_BENCH) $(ECO3_XCHECK)/bad/xcheck_tb.sv
	$(eco2_unreset) $(ECO3_TOP_NETLIST) $(ECO2_USED_FLOPS) >$(ECO3_XCHECK_BAD)
	test $$(grep -c eco2_reset_cut $(ECO3_XCHECK_BAD)) = $$(( $(words $(ECO2_USED_FLOPS)) + 1 )) \
	  || (echo "the resets were not cut"; exit 1)
	if $(MAKE) xcheck-netlist XCHECK_BUILD=$(ECO3_XCHECK)/bad XCHECK_NETLIST_FILES="$(CELL_MODELS) $(SRAM_MODELS) \
	  $(ECO3_TILE_NETLIST) $(ECO3_XCHECK_BAD) $(ECO3_XCHECK)/bad/xcheck_tb.sv"; then \
	  echo "xcheck passed an interrupt from flops without reset"; exit 1; fi
	grep -m 3 'XCHECK ahb_irq is' $(ECO3_XCHECK)/bad/netlist.log

# the same check with one reset at a time; core_first judges the clk side alone
ECO3_XRESETS = $(ECO3_CHECKS)/xcheck_resets
ECO3_XRESETS_BENCH = $(ECO3_SRC)/tests/xcheck/xcheck_resets_tb.sv
ECO3_XRESETS_CASES = ahb_reset core_reset core_first
ECO3_XRESETS_BAD_CASES = ahb_reset core_reset

# case $(3) on top netlist $(1), in folder $(2)
eco3_xresets_sim = $(XRESETS_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(ECO3_TILE_NETLIST) $(1) $(2)/xcheck_resets_tb.sv \
	  +case=$(3) >$(2)/$(3).log 2>&1

xcheck-eco3-resets:
	rm -rf $(ECO3_XRESETS)
	mkdir -p $(ECO3_XRESETS)
	cp $(ECO3_XRESETS_BENCH) $(ECO3_XRESETS)/
	@status=0; \
	for case in $(ECO3_XRESETS_CASES); do \
	  $(call eco3_xresets_sim,$(ECO3_TOP_NETLIST),$(ECO3_XRESETS),$$case) \
	    || { status=1; grep -a -m 10 -e 'XCHECK [a-z_]* is' -e 'XCHECK .* expected' $(ECO3_XRESETS)/$$case.log; }; \
	  grep -a -e 'XCHECK note' -e 'XCHECK PASS' -e 'XCHECK FAIL' $(ECO3_XRESETS)/$$case.log \
	    || { echo "$$case: no verdict in $(ECO3_XRESETS)/$$case.log"; status=1; }; \
	done; \
	exit $$status

# the commit crossing's two new flops with their reset pins on an undriven net must fail both
# single-reset cases at the first commit. A reset pin held high or moved to an ahb_hresetn net
# passes them, since no commit is in flight when rst_n falls; the proof of equivalence-eco3
# compares the reset pins and fails those
ECO3_XRESETS_BAD = $(ECO3_XRESETS)/bad
ECO3_XRESETS_CUT = $(wordlist 1,2,$(ECO3_USED_FLOPS))

xcheck-eco3-resets-bad:
	rm -rf $(ECO3_XRESETS_BAD)
	mkdir -p $(ECO3_XRESETS_BAD)
	cp $(ECO3_XRESETS_BENCH) $(ECO3_XRESETS_BAD)/
	$(eco2_unreset) $(ECO3_TOP_NETLIST) $(ECO3_XRESETS_CUT) >$(ECO3_XRESETS_BAD)/cut.v
	test $$(grep -c eco2_reset_cut $(ECO3_XRESETS_BAD)/cut.v) = $$(( $(words $(ECO3_XRESETS_CUT)) + 1 )) \
	  || (echo "the resets were not cut"; exit 1)
	@for case in $(ECO3_XRESETS_BAD_CASES); do \
	  if $(call eco3_xresets_sim,$(ECO3_XRESETS_BAD)/cut.v,$(ECO3_XRESETS_BAD),$$case); then \
	    echo "cut: $$case passed the copy"; exit 1; fi; \
	  grep -a -q 'XCHECK FAIL' $(ECO3_XRESETS_BAD)/$$case.log \
	    || { echo "cut: $$case failed without a verdict"; tail -n 5 $(ECO3_XRESETS_BAD)/$$case.log; exit 1; }; \
	  echo "cut, $$case: $$(grep -a -m 1 -o 'XCHECK [a-z_]* is .*' $(ECO3_XRESETS_BAD)/$$case.log)"; \
	  grep -a 'XCHECK FAIL' $(ECO3_XRESETS_BAD)/$$case.log; \
	done

# fill of release 1.5: the filled top holds the routed ECO 3 stream in every cell, with fill in
# its own top cell and the filled tile of release 1.4
ECO3_FILLED = $(ECO3)/fill/vsc_top.gds
ECO3_FILL_CHECK = $(ECO3_CHECKS)/fill
ECO3_FILL_CHECK_TOP = $(PYTHON) flow/scripts/fill_check.py --released $(ECO3_TOP_RESULTS)/6_final.gds --top vsc_top \
                      --filled-child vsc_tile=$(FILL_BUILD)/vsc_tile/vsc_tile.gds

fill-check-eco3:
	rm -rf $(ECO3_FILL_CHECK)
	mkdir -p $(ECO3_FILL_CHECK)
	$(ECO3_FILL_CHECK_TOP) --filled $(ECO3_FILLED) >$(ECO3_FILL_CHECK)/vsc_top.txt 2>&1 \
	  || (cat $(ECO3_FILL_CHECK)/vsc_top.txt; exit 1)
	cat $(ECO3_FILL_CHECK)/vsc_top.txt

# the filled stream of release 1.4 in place of that of release 1.5, as a fill left behind by the
# stage would be, and a copy of the filled stream with a Metal3 fill box in the cell of the
# commit crossing's AND gate, must each fail
ECO3_FILL_BAD = $(ECO3_FILL_CHECK)/bad
ECO3_FILL_BAD_CELL = sg13g2_and2_2

fill-check-eco3-bad:
	rm -rf $(ECO3_FILL_BAD)
	mkdir -p $(ECO3_FILL_BAD)
	if $(ECO3_FILL_CHECK_TOP) --filled $(FILL_BUILD)/vsc_top/vsc_top.gds >$(ECO3_FILL_BAD)/stale.txt 2>&1; then \
	  echo "fill check passed the filled stream of release 1.4 as that of release 1.5"; exit 1; fi
	grep -E "^fill check: \('vsc_top', (10|19|29|30|49|50), 0\): released" $(ECO3_FILL_BAD)/stale.txt
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell(sys.argv[3]); cell.shapes(layout.layer(30, 22)).insert(db.DBox(0.1, 0.5, 0.3, 1.5)); \
	  layout.write(sys.argv[2])' $(ECO3_FILLED) $(ECO3_FILL_BAD)/vsc_top.gds $(ECO3_FILL_BAD_CELL)
	if $(ECO3_FILL_CHECK_TOP) --filled $(ECO3_FILL_BAD)/vsc_top.gds >$(ECO3_FILL_BAD)/cell.txt 2>&1; then \
	  echo "fill check passed fill in a standard cell"; exit 1; fi
	grep "fill on 30/22 in cell $(ECO3_FILL_BAD_CELL)" $(ECO3_FILL_BAD)/cell.txt
	tail -q -n 1 $(ECO3_FILL_BAD)/stale.txt $(ECO3_FILL_BAD)/cell.txt
