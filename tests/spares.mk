# release 1.2: the checks of releases 1.0 and 1.1 on the levels with spare cells. The spares
# stage's results are read as they stand and rebuilt by none of these rules, since the stage
# may run beside them
SPARES_BUILD = $(BUILD)/spares
SPARES_CHECKS = $(SPARES_BUILD)/checks
SPARES_TILE_RESULTS ?= $(SPARES_BUILD)/vsc_tile/results/ihp-sg13g2/vsc_tile/base
SPARES_TOP_RESULTS ?= $(SPARES_BUILD)/vsc_top/results/ihp-sg13g2/vsc_top/base
SPARES_TILE_LEF ?= $(SPARES_BUILD)/vsc_tile/vsc_tile.lef
SPARES_TILE_NETLIST ?= $(SPARES_TILE_RESULTS)/6_final.v
SPARES_TOP_NETLIST ?= $(SPARES_TOP_RESULTS)/6_final.v
SPARES_RELEASED_TILE ?= $(TILE_ROUTED_DB:.odb=.v)
SPARES_RELEASED_TOP ?= $(ECO1_TOP_RESULTS)/6_final.v

.PHONY: scan-sim-routed-spares scan-sim-routed-spares-bad scan-sim-top-spares scan-sim-top-spares-bad \
        flat-timing-spares flat-timing-spares-bad flat-timing-spares-unclocked-bad xcheck-spares xcheck-spares-bad floorplan-check-spares floorplan-check-spares-bad

# scan shift
SPARES_SCAN = $(SPARES_CHECKS)/scan
SPARES_SCAN_MODELS = $(patsubst $(SCAN_BUILD)/%,$(SPARES_SCAN)/%,$(SCAN_MODELS))
SPARES_SCAN_ARGS = SCAN_BUILD=$(SPARES_SCAN)
SPARES_SPLICED = spare_c00_sdfrbp_0

# the chains must come back as released, flop for flop and in order, so no spare flop is on one
spares_chains = $(PYTHON) tests/scan/chain_growth.py $(1) $(2) $(SPARES_SCAN_MODELS) $(3)
SPARES_TOP_TRACE = --part $(SPARES_TILE_NETLIST) --released-part $(SPARES_RELEASED_TILE) --scan-in scan_in

scan-sim-routed-spares:
	rm -rf $(SPARES_SCAN)/tile
	$(MAKE) scan-sim $(SPARES_SCAN_ARGS) SCAN_NETLIST=$(SPARES_TILE_NETLIST) SCAN_WORK=$(SPARES_SCAN)/tile/sim
	$(call spares_chains,$(SPARES_RELEASED_TILE),$(SPARES_TILE_NETLIST)) >$(SPARES_SCAN)/tile/chains.txt \
	  || (cat $(SPARES_SCAN)/tile/chains.txt; exit 1)
	cat $(SPARES_SCAN)/tile/chains.txt

# the tile's chains first: both share one model folder
scan-sim-top-spares: scan-sim-routed-spares
	rm -rf $(SPARES_SCAN)/top
	$(MAKE) scan-sim-top $(SPARES_SCAN_ARGS) SCAN_TOP_NETLIST=$(SPARES_TOP_NETLIST) \
	  SCAN_TILE_NETLIST=$(SPARES_TILE_NETLIST) SCAN_TOP_WORK=$(SPARES_SCAN)/top/sim
	$(call spares_chains,$(SPARES_RELEASED_TOP),$(SPARES_TOP_NETLIST),$(SPARES_TOP_TRACE)) \
	  >$(SPARES_SCAN)/top/chains.txt || (cat $(SPARES_SCAN)/top/chains.txt; exit 1)
	cat $(SPARES_SCAN)/top/chains.txt

# a spare flop spliced into a chain of a copy must fail the comparison
scan-sim-routed-spares-bad:
	rm -rf $(SPARES_SCAN)/tile_bad
	mkdir -p $(SPARES_SCAN)/tile_bad
	$(MAKE) $(SPARES_SCAN_ARGS) $(SPARES_SCAN)/models/cells.v $(SPARES_SCAN)/models/clock_gate.v
	$(PYTHON) tests/scan/break_chain.py $(SPARES_TILE_NETLIST) $(SPARES_SCAN_MODELS) --splice $(SPARES_SPLICED) \
	  --out $(SPARES_SCAN)/tile_bad/vsc_tile.v
	if $(call spares_chains,$(SPARES_RELEASED_TILE),$(SPARES_SCAN)/tile_bad/vsc_tile.v) \
	  >$(SPARES_SCAN)/tile_bad/chains.txt; then echo "the chain comparison passed a spliced spare flop"; exit 1; fi
	grep -e 'chain growth: chain' -e FAIL $(SPARES_SCAN)/tile_bad/chains.txt

scan-sim-top-spares-bad:
	rm -rf $(SPARES_SCAN)/top_bad
	mkdir -p $(SPARES_SCAN)/top_bad
	$(MAKE) $(SPARES_SCAN_ARGS) $(SPARES_SCAN)/models/cells.v $(SPARES_SCAN)/models/clock_gate.v
	$(PYTHON) tests/scan/break_chain.py $(SPARES_TOP_NETLIST) $(SPARES_SCAN_MODELS) --part $(SPARES_TILE_NETLIST) \
	  --scan-in scan_in --chains 4 5 --splice $(SPARES_SPLICED) --out $(SPARES_SCAN)/top_bad/vsc_top.v
	if $(call spares_chains,$(SPARES_RELEASED_TOP),$(SPARES_SCAN)/top_bad/vsc_top.v,$(SPARES_TOP_TRACE)) \
	  >$(SPARES_SCAN)/top_bad/chains.txt; then echo "the chain comparison passed a spliced spare flop"; exit 1; fi
	grep -e 'chain growth: chain' -e FAIL $(SPARES_SCAN)/top_bad/chains.txt

# flat timing with the top and the tile of release 1.2: the tile's netlist and parasitics come
# from FLAT_TILE_RESULTS, whose default is the released tile. Spare flops with their clock pin
# tied low are counted apart from the registers reached by no clock
SPARES_FLAT = $(SPARES_CHECKS)/flat_timing
SPARES_FLAT_ARGS = FLAT_BUILD=$(SPARES_FLAT) FLAT_TOP_RESULTS=$(SPARES_TOP_RESULTS) FLAT_TILE_RESULTS=$(SPARES_TILE_RESULTS)
SPARES_FLAT_REPORTS = $(patsubst $(FLAT_BUILD)/%,$(SPARES_FLAT)/%,$(FLAT_REPORTS))
spare_flops = $$(grep -c -E '^ *sg13g2_sdfrbp_[0-9]+ +spare_c' $(1))

flat-timing-spares:
	rm -rf $(SPARES_FLAT)
	status=0; \
	$(MAKE) flat-timing $(SPARES_FLAT_ARGS) || status=1; \
	cat $(SPARES_FLAT)/summary.txt || status=1; \
	for report in $(SPARES_FLAT_REPORTS); do \
	  grep -q -F "netlist: $(SPARES_TILE_NETLIST) " $$report && grep -q -F "netlist: $(SPARES_TOP_NETLIST) " $$report \
	    || { echo "$$report does not read both netlists of release 1.2"; status=1; }; \
	  echo "$$(basename $$report .txt): $$(grep '^registers:' $$report)"; done; \
	echo "spare flops: top $(call spare_flops,$(SPARES_TOP_NETLIST)), each of $(words $(FLAT_TILES)) tiles $(call spare_flops,$(SPARES_TILE_NETLIST))"; \
	exit $$status

flat-timing-spares-bad:
	$(MAKE) flat-timing-bad $(SPARES_FLAT_ARGS)

# a spare flop renamed in a copy of the tile, netlist and parasitics alike, is a register that
# no clock reaches, and the row must fail in every session
SPARES_UNCLOCKED = $(SPARES_CHECKS)/flat_timing_unclocked
flat-timing-spares-unclocked-bad:
	rm -rf $(SPARES_UNCLOCKED)
	mkdir -p $(SPARES_UNCLOCKED)/tile
	sed 's/spare_c00_sdfrbp_0/held_c00_sdfrbp_0/g' $(SPARES_TILE_RESULTS)/6_final.v >$(SPARES_UNCLOCKED)/tile/6_final.v
	sed 's/spare_c00_sdfrbp_0/held_c00_sdfrbp_0/g' $(SPARES_TILE_RESULTS)/6_final.spef >$(SPARES_UNCLOCKED)/tile/6_final.spef
	grep -q held_c00_sdfrbp_0 $(SPARES_UNCLOCKED)/tile/6_final.v
	if $(MAKE) flat-timing FLAT_BUILD=$(SPARES_UNCLOCKED) FLAT_TOP_RESULTS=$(SPARES_TOP_RESULTS) \
	  FLAT_TILE_RESULTS=$(SPARES_UNCLOCKED)/tile; then echo "flat timing passed an unclocked register"; exit 1; fi
	grep -e '^registers reached by no clock' $(SPARES_UNCLOCKED)/summary.txt
	grep -q -E '^registers reached by no clock +0 +4 .* FAIL$$' $(SPARES_UNCLOCKED)/summary.txt

# four-state reset check on the routed netlists of both levels, as the synthesized top's check
# runs: the kit's cell models hold the tie cells, and the flow's netlists hold no fill or diodes
SPARES_XCHECK = $(SPARES_CHECKS)/xcheck
SPARES_XCHECK_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(SPARES_TILE_NETLIST) $(SPARES_TOP_NETLIST) $(ECO1_XCHECK_BENCH)

xcheck-spares:
	$(MAKE) xcheck-netlist XCHECK_BUILD=$(SPARES_XCHECK) XCHECK_NETLIST_FILES="$(SPARES_XCHECK_FILES)"

# a copy of the top in which beam_ready is driven by a spare flop whose reset is cut off its tie
# must fail the check
SPARES_XCHECK_BAD = $(SPARES_XCHECK)/bad/vsc_top.v
spares_unreset = perl -0pe 's/(\.A\()[^)]*(\),\n *\.X\(beam_ready\)\);)/$${1}spare_c00_sdfrbp_0_q$$2/; \
	  s/( spare_c00_sdfrbp_0 \(\.RESET_B\()[^)]*\)/$${1}spare_c00_sdfrbp_0_reset)/; \
	  s/( spare_c00_sdfrbp_0 \((?:(?!\);).)*?)\);/$$1,\n    .Q(spare_c00_sdfrbp_0_q));/s; \
	  s/\);\n/);\n wire spare_c00_sdfrbp_0_q;\n wire spare_c00_sdfrbp_0_reset;\n/'

xcheck-spares-bad:
	rm -rf $(dir $(SPARES_XCHECK_BAD))
	mkdir -p $(dir $(SPARES_XCHECK_BAD))
	$(spares_unreset) $(SPARES_TOP_NETLIST) >$(SPARES_XCHECK_BAD)
	test $$(grep -c spare_c00_sdfrbp_0_q $(SPARES_XCHECK_BAD)) = 3 && test $$(grep -c spare_c00_sdfrbp_0_reset $(SPARES_XCHECK_BAD)) = 2 \
	  || (echo "the spare flop was not wired"; exit 1)
	if $(MAKE) xcheck-netlist XCHECK_BUILD=$(dir $(SPARES_XCHECK_BAD)) \
	  XCHECK_NETLIST_FILES="$(patsubst $(SPARES_TOP_NETLIST),$(SPARES_XCHECK_BAD),$(SPARES_XCHECK_FILES))"; then \
	  echo "xcheck passed a port driven by an unreset spare flop"; exit 1; fi
	grep -m 3 'XCHECK beam_ready is' $(dir $(SPARES_XCHECK_BAD))netlist.log

# floorplan targets of both levels. The top region's utilization stands in signoff/pending for
# the ECO 1 top, and the check takes any figure under that key, so a miss that only the list
# excuses fails here
SPARES_FLOORPLAN = $(SPARES_CHECKS)/floorplan

floorplan-check-spares:
	mkdir -p $(SPARES_FLOORPLAN)
	status=0; \
	$(PYTHON) flow/scripts/check_floorplan.py vsc_tile $(SPARES_TILE_RESULTS)/6_final.def \
	  >$(SPARES_FLOORPLAN)/vsc_tile.txt 2>&1 || status=1; \
	$(PYTHON) flow/scripts/check_floorplan.py vsc_top $(SPARES_TOP_RESULTS)/6_final.def $(SPARES_TILE_LEF) \
	  >$(SPARES_FLOORPLAN)/vsc_top.txt 2>&1 || status=1; \
	cat $(SPARES_FLOORPLAN)/vsc_tile.txt $(SPARES_FLOORPLAN)/vsc_top.txt; \
	exit $$status

# a pending row excuses a figure up to its own number only: a copy of the list that bounds the
# top region's utilization below the figure must fail the top
floorplan-check-spares-bad:
	mkdir -p $(SPARES_FLOORPLAN)/bad
	sed -E 's/^(top_region_utilization +)[0-9.]+/\10.730/' signoff/pending >$(SPARES_FLOORPLAN)/bad/pending
	grep -q '^top_region_utilization *0.730 ' $(SPARES_FLOORPLAN)/bad/pending
	if $(PYTHON) flow/scripts/check_floorplan.py vsc_top $(SPARES_TOP_RESULTS)/6_final.def $(SPARES_TILE_LEF) \
	  --pending $(SPARES_FLOORPLAN)/bad/pending >$(SPARES_FLOORPLAN)/bad/vsc_top.txt 2>&1; then \
	  echo "the floorplan check passed a figure beyond its pending row"; exit 1; fi
	grep MISS $(SPARES_FLOORPLAN)/bad/vsc_top.txt

# the spare lists and clock leaves that the stage wrote must equal the committed copies, and a
# copy with one place changed must fail
SPARES_LISTS = vsc_tile/vsc_tile_spares.csv vsc_tile/vsc_tile_spare_clocks.csv \
               vsc_top/vsc_top_spares.csv vsc_top/vsc_top_spare_clocks.csv
spares_list_compare = for list in $(SPARES_LISTS); do \
	  cmp $(1)/$$list doc/spares/$$(basename $$list) || exit 1; done

.PHONY: spares-list-check spares-list-check-bad
spares-list-check:
	$(call spares_list_compare,$(SPARES_BUILD))
	wc -l $(addprefix doc/spares/,$(notdir $(SPARES_LISTS)))

spares-list-check-bad:
	rm -rf $(SPARES_CHECKS)/lists_bad
	$(foreach list,$(SPARES_LISTS),mkdir -p $(SPARES_CHECKS)/lists_bad/$(dir $(list)) && \
	  cp $(SPARES_BUILD)/$(list) $(SPARES_CHECKS)/lists_bad/$(list) &&) true
	sed -i '5s/,[0-9.]*$$/,0.00/' $(SPARES_CHECKS)/lists_bad/vsc_top/vsc_top_spares.csv
	if ($(call spares_list_compare,$(SPARES_CHECKS)/lists_bad)); then echo "the list check passed a changed list"; exit 1; fi
