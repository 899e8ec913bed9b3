# release 1.2: each level's routed netlist against its released routed netlist, register by
# register, read after tools.mk, equivalence_top.mk, the ECO 1 proofs and tests/spares.mk. The
# databases are read as they stand, and every netlist is written anew on each call
SPARES_EQ = $(SPARES_CHECKS)/equivalence
SPARES_EQ_WALL_S ?= $(EQ_TOP_ROUTED_WALL_S)
SPARES_EQ_TILE_DB ?= $(SPARES_TILE_RESULTS)/6_final.odb
SPARES_EQ_TOP_DB ?= $(SPARES_TOP_RESULTS)/6_final.odb
SPARES_EQ_RELEASED_TILE_DB ?= $(TILE_ROUTED_DB)
SPARES_EQ_RELEASED_TOP_DB ?= $(EQ_ECO1_ROUTED_DB)
SPARES_EQ_TILE_NETLIST ?=
SPARES_EQ_TOP_NETLIST ?=

# database $(1) written to netlist $(2), or netlist $(3) copied there where it is given
spares_netlist = $(if $(3),cp $(3) $(2),SCAN_DB=$(1) SCAN_NETLIST=$(2) $(LAYPNR) -exit tests/scan/write_netlist.tcl \
	  >$(2).log 2>&1 || (cat $(2).log; exit 1))

# netlist $(1) copied to $(2) without fill, decap and diode cells and with the chain output $(3)
# as a wire
define spares_eq_copy
	sed -E -e '/^ *($(EQ_TOP_PHYSICAL)) [^ ]+ \(.*\);$$/d' -e '/^ *$(3),$$/d' \
	  -e 's/^ output (\[[0-9]+:0\] $(3);)$$/ wire \1/' $(1) >$(2)
	if grep -q -E '^ *($(EQ_TOP_PHYSICAL)) ' $(2); then echo "fill or diode cells are left in $(2)"; exit 1; fi
	if grep -q -E -e '^ *$(3)[,)]' -e 'output .*$(3)' $(2); then echo "$(3) is still a port of $(2)"; exit 1; fi
endef

# job in folder $(1) on in/released.v and in/spares.v, with top $(2), the boxes file $(3) in in/ if
# any, and job lines $(4)
define spares_eq_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/released.v'$(if $(3),$(comma) 'in/$(3)')]" \
	  "  - ['in/spares.v'$(if $(3),$(comma) 'in/$(3)')]" \
	  "verilog_design1_top: $(2)" \
	  "verilog_design2_top: $(2)" \
	  "liberty_files: [$(call yaml_list,$(EQ_LIBS))]" \
	  "registers: paired" \
	  $(4) \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(SPARES_EQ_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  >$(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# the checker passes registers of the candidate that nothing reads and counts them as unpaired
# in its report alone, so every cell that the netlist of release 1.2 adds must be a spare, and
# the unpaired registers exactly its spare flops
define spares_eq_unpaired
	grep -o -E '^ *sg13g2_[a-z0-9_]+ +[^ ]+ ' $(1)/in/released.v | awk '{print $$2}' | LC_ALL=C sort >$(1)/released_cells.txt
	grep -o -E '^ *sg13g2_[a-z0-9_]+ +[^ ]+ ' $(1)/in/spares.v | awk '{print $$2}' | LC_ALL=C sort >$(1)/spares_cells.txt
	LC_ALL=C comm -13 $(1)/released_cells.txt $(1)/spares_cells.txt >$(1)/added_cells.txt
	if grep -v -E '^spare_c[0-9]+_[a-z0-9]+_[0-9]+$$' $(1)/added_cells.txt; then echo "cells added besides the spares"; exit 1; fi
	flops=$$(grep -c -E '^ *sg13g2_sdfrbp_[0-9]+ +spare_c' $(1)/in/spares.v); \
	unpaired=$$($(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["registers"]["unpaired"])' $(1)/report.json); \
	echo "spares: $$(wc -l <$(1)/added_cells.txt) cells added, all spares; unpaired registers $$unpaired, spare flops $$flops"; \
	test "$$unpaired" = "0 $$flops" || { echo "the unpaired registers are not the spare flops"; exit 1; }
endef

SPARES_EQ_TILE_JOB = "clock: ['clk']" "constants: {west_scan_en: 0$(comma) west_scan_mode: 0}"
SPARES_EQ_TOP_JOB = "clock: ['clk'$(comma) 'hclk']" "constants: {scan_en: 0$(comma) scan_mode: 0}" "control_rule: off"

.PHONY: equivalence-spares-tile equivalence-spares-top equivalence-spares-tile-bad equivalence-spares-top-bad

equivalence-spares-tile:
	rm -rf $(SPARES_EQ)/tile
	mkdir -p $(SPARES_EQ)/tile/eqcheck/in
	$(call spares_netlist,$(SPARES_EQ_RELEASED_TILE_DB),$(SPARES_EQ)/tile/released.v)
	$(call spares_netlist,$(SPARES_EQ_TILE_DB),$(SPARES_EQ)/tile/spares.v,$(SPARES_EQ_TILE_NETLIST))
	$(call spares_eq_copy,$(SPARES_EQ)/tile/released.v,$(SPARES_EQ)/tile/eqcheck/in/released.v,east_scan_out)
	$(call spares_eq_copy,$(SPARES_EQ)/tile/spares.v,$(SPARES_EQ)/tile/eqcheck/in/spares.v,east_scan_out)
	$(call spares_eq_job,$(SPARES_EQ)/tile/eqcheck,vsc_tile,,$(SPARES_EQ_TILE_JOB))
	$(call spares_eq_unpaired,$(SPARES_EQ)/tile/eqcheck)

# the tile stands as a box in both tops, declared from the patched rtl
equivalence-spares-top:
	rm -rf $(SPARES_EQ)/top
	mkdir -p $(SPARES_EQ)/top/eqcheck/in
	$(GATESYN) ref --top vsc_top $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox vsc_tile \
	  -o $(SPARES_EQ)/top/ref.v $(EQ_ECO1_RTL) >$(SPARES_EQ)/top/ref.log 2>&1 || (tail -n 20 $(SPARES_EQ)/top/ref.log; exit 1)
	cp $(SPARES_EQ)/top/ref.v.boxes $(SPARES_EQ)/top/eqcheck/in/
	$(call spares_netlist,$(SPARES_EQ_RELEASED_TOP_DB),$(SPARES_EQ)/top/released.v)
	$(call spares_netlist,$(SPARES_EQ_TOP_DB),$(SPARES_EQ)/top/spares.v,$(SPARES_EQ_TOP_NETLIST))
	$(call spares_eq_copy,$(SPARES_EQ)/top/released.v,$(SPARES_EQ)/top/eqcheck/in/released.v,scan_out)
	$(call spares_eq_copy,$(SPARES_EQ)/top/spares.v,$(SPARES_EQ)/top/eqcheck/in/spares.v,scan_out)
	$(call spares_eq_job,$(SPARES_EQ)/top/eqcheck,vsc_top,ref.v.boxes,$(SPARES_EQ_TOP_JOB))
	$(call spares_eq_unpaired,$(SPARES_EQ)/top/eqcheck)

# each passes only when the proof ends with exit 1 on every copy with a fault. At both levels the
# spare inverter spare_c00_inv_0, whose input is tied low, drives the data input of a register.
# At the top a second copy takes the fault of the ECO 1 proofs, in which the first two bits of
# BLEND_T take each other's data
SPARES_EQ_TAKEN_TILE ?= u_packer.data_q[2]
SPARES_EQ_TAKEN_TOP ?= u_regfile.staging[158]
spares_take = perl -0pe 's/(\\\Q$(1)\E\S* +\((?:(?!\);).)*?\.D\()[^)]*\)/$${1}spare_c00_inv_0_y)/s; \
	  s/( spare_c00_inv_0 \(\.A\([^)]*\))\);/$$1,\n    .Y(spare_c00_inv_0_y));/; \
	  s/\);\n/);\n wire spare_c00_inv_0_y;\n/'

equivalence-spares-tile-bad:
	rm -rf $(SPARES_EQ)/tile_bad
	mkdir -p $(SPARES_EQ)/tile_bad
	$(call spares_netlist,$(SPARES_EQ_TILE_DB),$(SPARES_EQ)/tile_bad/spares.v)
	$(call spares_take,$(SPARES_EQ_TAKEN_TILE)) $(SPARES_EQ)/tile_bad/spares.v >$(SPARES_EQ)/tile_bad/taken.v
	test $$(grep -c spare_c00_inv_0_y $(SPARES_EQ)/tile_bad/taken.v) = 3 || (echo "the spare was not wired"; exit 1)
	-$(MAKE) equivalence-spares-tile SPARES_EQ=$(SPARES_EQ)/tile_bad/taken SPARES_EQ_TILE_NETLIST=$(SPARES_EQ)/tile_bad/taken.v
	grep -q '"exit_code": *1,' $(SPARES_EQ)/tile_bad/taken/tile/eqcheck/report.json
	grep -e 'Found difference' -e 'suspect: spare' -e 'Verdict' $(SPARES_EQ)/tile_bad/taken/tile/eqcheck/eqcheck.log

equivalence-spares-top-bad:
	rm -rf $(SPARES_EQ)/top_bad
	mkdir -p $(SPARES_EQ)/top_bad
	$(call spares_netlist,$(SPARES_EQ_TOP_DB),$(SPARES_EQ)/top_bad/spares.v)
	$(call spares_take,$(SPARES_EQ_TAKEN_TOP)) $(SPARES_EQ)/top_bad/spares.v >$(SPARES_EQ)/top_bad/taken.v
	test $$(grep -c spare_c00_inv_0_y $(SPARES_EQ)/top_bad/taken.v) = 3 || (echo "the spare was not wired"; exit 1)
	$(eco1_bad_swap) $(SPARES_EQ)/top_bad/spares.v >$(SPARES_EQ)/top_bad/swapped.v
	if cmp -s $(SPARES_EQ)/top_bad/spares.v $(SPARES_EQ)/top_bad/swapped.v; then echo "no register was changed"; exit 1; fi
	for fault in taken swapped; do \
	  $(MAKE) equivalence-spares-top SPARES_EQ=$(SPARES_EQ)/top_bad/$$fault SPARES_EQ_TOP_NETLIST=$(SPARES_EQ)/top_bad/$$fault.v; \
	  grep -q '"exit_code": *1,' $(SPARES_EQ)/top_bad/$$fault/top/eqcheck/report.json || exit 1; \
	  grep -e 'Found difference' -e 'suspect: spare' -e 'Verdict' $(SPARES_EQ)/top_bad/$$fault/top/eqcheck/eqcheck.log; done
