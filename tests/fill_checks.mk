# release 1.4: each filled stream holds its release's stream unchanged, and fill only where the
# plan puts it (doc/fill.rst)
FILL_BUILD = $(BUILD)/fill
FILL_CHECK = $(BUILD)/fill_check
FILL_RELEASED_TILE = $(BUILD)/spares/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.gds
FILL_RELEASED_TOP = $(BUILD)/eco2/flow/results/ihp-sg13g2/vsc_top/base/6_final.gds
FILL_CHECK_TILE = $(PYTHON) flow/scripts/fill_check.py --released $(FILL_RELEASED_TILE) --top vsc_tile --no-top-metal2
FILL_CHECK_TOP = $(PYTHON) flow/scripts/fill_check.py --released $(FILL_RELEASED_TOP) --top vsc_top \
                 --filled-child vsc_tile=$(FILL_BUILD)/vsc_tile/vsc_tile.gds

.PHONY: fill-check fill-check-bad
fill-check:
	mkdir -p $(FILL_CHECK)
	status=0; \
	$(FILL_CHECK_TILE) --filled $(FILL_BUILD)/vsc_tile/vsc_tile.gds >$(FILL_CHECK)/vsc_tile.txt 2>&1 || status=1; \
	$(FILL_CHECK_TOP) --filled $(FILL_BUILD)/vsc_top/vsc_top.gds >$(FILL_CHECK)/vsc_top.txt 2>&1 || status=1; \
	tail -n 1 $(FILL_CHECK)/vsc_tile.txt $(FILL_CHECK)/vsc_top.txt; exit $$status

# a copy of the filled tile with a Metal2 wire added, an Activ fill box over its first instance
# and a Metal2 fill box at the west edge, all of which the check must report
fill-check-bad:
	mkdir -p $(FILL_CHECK)/bad
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("vsc_tile"); \
	  top.shapes(layout.layer(10, 0)).insert(db.DBox(100, 100, 101, 110)); \
	  box = next(iter(top.each_inst())).bbox(); top.shapes(layout.layer(1, 22)).insert(box); \
	  top.shapes(layout.layer(10, 22)).insert(db.DBox(0.5, 600, 1.5, 605)); layout.write(sys.argv[2])' \
	  $(FILL_BUILD)/vsc_tile/vsc_tile.gds $(FILL_CHECK)/bad/vsc_tile.gds
	if $(FILL_CHECK_TILE) --filled $(FILL_CHECK)/bad/vsc_tile.gds >$(FILL_CHECK)/bad/vsc_tile.txt 2>&1; then \
	  echo "fill check passed a tile with a wire added and fill over a cell"; exit 1; fi
	grep -q "('vsc_tile', 10, 0): released" $(FILL_CHECK)/bad/vsc_tile.txt
	grep -q "fill shapes on layer 1 over an instance" $(FILL_CHECK)/bad/vsc_tile.txt
	grep -q "fill shapes on layer 10 nearer the outline" $(FILL_CHECK)/bad/vsc_tile.txt
	grep "fill check" $(FILL_CHECK)/bad/vsc_tile.txt

# each level's routed netlist of release 1.4 against its release's, both written by one writer:
# they must be the same text. The -bad twin holds the tile of release 1.2 against that of 1.0,
# which lacks the spare cells
FILL_SPARES_TILE_LEF = $(BUILD)/spares/vsc_tile/vsc_tile.lef
FILL_FLOW_HOME = $(or $(FLOW_HOME),/opt/orfs/flow)
fill_netlist = DEF=$(1) OUT=$(2) BLOCK_LEFS=$(3) FLOW_HOME=$(FILL_FLOW_HOME) PDK_ROOT=$(PDK_ROOT) openroad -no_init -exit flow/scripts/fill_netlist.tcl >$(2).log 2>&1
.PHONY: fill-netlists fill-netlists-bad
fill-netlists:
	mkdir -p $(FILL_CHECK)/netlists
	$(call fill_netlist,$(BUILD)/spares/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.def,$(FILL_CHECK)/netlists/tile_released.v,)
	$(call fill_netlist,$(FILL_BUILD)/vsc_tile/vsc_tile.def,$(FILL_CHECK)/netlists/tile_filled.v,)
	$(call fill_netlist,$(BUILD)/eco2/flow/results/ihp-sg13g2/vsc_top/base/6_final.def,$(FILL_CHECK)/netlists/top_released.v,$(FILL_SPARES_TILE_LEF))
	$(call fill_netlist,$(FILL_BUILD)/vsc_top/vsc_top.def,$(FILL_CHECK)/netlists/top_filled.v,$(FILL_SPARES_TILE_LEF))
	cmp $(FILL_CHECK)/netlists/tile_released.v $(FILL_CHECK)/netlists/tile_filled.v
	cmp $(FILL_CHECK)/netlists/top_released.v $(FILL_CHECK)/netlists/top_filled.v
	grep -c '^ *[a-z0-9_]* [^ ]* (' $(FILL_CHECK)/netlists/tile_filled.v $(FILL_CHECK)/netlists/top_filled.v
	echo "fill netlists: both levels equal their releases"

fill-netlists-bad: fill-netlists
	mkdir -p $(FILL_CHECK)/netlists/bad
	$(call fill_netlist,$(BUILD)/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.def,$(FILL_CHECK)/netlists/bad/tile_1_0.v,)
	if cmp -s $(FILL_CHECK)/netlists/bad/tile_1_0.v $(FILL_CHECK)/netlists/tile_filled.v; then \
	  echo "fill netlists: the tile of release 1.0 passed as that of release 1.4"; exit 1; fi
	echo "fill netlists: the tile of release 1.0 differs from that of release 1.4, as it must"
