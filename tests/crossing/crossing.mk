CROSSING = $(BUILD)/eco4/checks/crossing
CROSSING_BENCH = tests/crossing/crossing_tb.sv
CROSSING_ECO3_RTL = rtl/common/vsc_sync.sv rtl/common/vsc_reset_sync.sv rtl/top/vsc_commit_crossing.sv
CROSSING_ECO4_RTL = $(CROSSING_ECO3_RTL) rtl/common/vsc_sync_single.sv
CROSSING_TIMEOUT ?= 60

# runs
CROSSING_FORMS = commit tilt
CROSSING_SEEDS ?= 1 2 3
# clk:hclk in ns; hclk moves as well as clk, since the hazards of the handshake show at some
# ratios only
CROSSING_PERIODS ?= 6.666:16.666 5.8:16.666 7.3:16.666 6.666:12.5 6.666:15.0 6.666:20.0 6.666:25.0

# files $(3) of tree $(2) are copied into folder $(1) first, since the tree can be rebuilt while
# the runs go on
crossing_copy = rm -rf $(1) && mkdir -p $(1) && cd $(2) && cp --parents $(3) $(abspath $(1))/

# runs of files $(2) in folder $(1), with a line each in verdicts.txt
define crossing_runs
	@: >$(1)/verdicts.txt; \
	for form in $(CROSSING_FORMS); do for periods in $(CROSSING_PERIODS); do for seed in $(CROSSING_SEEDS); do \
	  run=$(1)/$$form-$${periods%:*}-$${periods#*:}-$$seed; \
	  timeout $(CROSSING_TIMEOUT) $(CROSSING_SIM) $(addprefix $(1)/,$(2)) $(CROSSING_BENCH) +form=$$form \
	    +seed=$$seed +clk_period=$${periods%:*} +hclk_period=$${periods#*:} >$$run.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -a -m 1 -o 'CROSSING \(PASS\|FAIL\) .*' $$run.log); \
	  echo "$$status $${verdict:-no verdict in $$run.log}" >>$(1)/verdicts.txt; \
	done; done; done
endef

# totals
crossing_totals = awk '{ for (i = 1; i < NF; i++) { \
	    if ($$i == "accesses") accesses += $$(i + 1); \
	    if ($$i == "resets") { resets += $$(i + 1); taken += substr($$(i + 2), 2) } \
	    if ($$i ~ /^(stale_end|lost|take_after_end|unstable|torn)$$/) faults[$$i] += $$(i + 1) } } \
	  END { printf "%s: %d accesses, %d core resets, %d of them after a take; stale_end %d lost %d", \
	          name, accesses, resets, taken, faults["stale_end"], faults["lost"]; \
	        printf " take_after_end %d unstable %d torn %d\n", faults["take_after_end"], faults["unstable"], \
	          faults["torn"] }' name=$(notdir $(1)) $(1)/verdicts.txt

# every run passed
define crossing_passed
	@grep -v '^0 CROSSING PASS ' $(1)/verdicts.txt || true
	@$(crossing_totals)
	@passed=$$(grep -c '^0 CROSSING PASS ' $(1)/verdicts.txt); total=$$(wc -l <$(1)/verdicts.txt); \
	echo "$(notdir $(1)): $$passed passed, $$((total - passed)) failed"; \
	test $$total -gt 0 && test $$passed = $$total
endef

.PHONY: crossing-sim-eco4 crossing-sim-eco4-bad crossing-sim-eco3

crossing-sim-eco4: $(ECO4_SRC)/design.json
	$(call crossing_copy,$(CROSSING)/eco4,$(ECO4_SRC),$(CROSSING_ECO4_RTL))
	$(call crossing_runs,$(CROSSING)/eco4,$(CROSSING_ECO4_RTL))
	$(call crossing_passed,$(CROSSING)/eco4)

crossing-sim-eco3: $(ECO3_SRC)/design.json
	$(call crossing_copy,$(CROSSING)/eco3,$(ECO3_SRC),$(CROSSING_ECO3_RTL))
	$(call crossing_runs,$(CROSSING)/eco3,$(CROSSING_ECO3_RTL))
	$(call crossing_passed,$(CROSSING)/eco3)

# set term of the request without live_seen. Passes only when every run ends with a verdict
# and some of them fail with take_after_end or stale_end
CROSSING_BAD = $(CROSSING)/eco4_bad
CROSSING_BAD_FILE = $(CROSSING_BAD)/rtl/top/vsc_commit_crossing.sv
CROSSING_BAD_FOUND = ^1 CROSSING FAIL .*\(stale_end [1-9]\|take_after_end [1-9]\)

crossing-sim-eco4-bad: $(ECO4_SRC)/design.json
	$(call crossing_copy,$(CROSSING_BAD),$(ECO4_SRC),$(CROSSING_ECO4_RTL))
	cp $(CROSSING_BAD_FILE) $(CROSSING_BAD)/released.sv
	sed -i -e 's/\(busy & ~engaged_seen & settled\) & live_seen)/\1)/' $(CROSSING_BAD_FILE)
	if diff $(CROSSING_BAD)/released.sv $(CROSSING_BAD_FILE); then \
	  echo "the set term was not changed"; exit 1; fi
	$(call crossing_runs,$(CROSSING_BAD),$(CROSSING_ECO4_RTL))
	@if grep 'no verdict' $(CROSSING_BAD)/verdicts.txt; then exit 1; fi
	@if grep -v -e '^0 CROSSING PASS ' -e '^1 CROSSING FAIL ' $(CROSSING_BAD)/verdicts.txt; then \
	  echo "runs above ended with another status than their verdict"; exit 1; fi
	@$(call crossing_totals,$(CROSSING_BAD))
	@found=$$(grep -c '$(CROSSING_BAD_FOUND)' $(CROSSING_BAD)/verdicts.txt); \
	grep -m 3 '$(CROSSING_BAD_FOUND)' $(CROSSING_BAD)/verdicts.txt; \
	echo "eco4_bad: $$found of $$(wc -l <$(CROSSING_BAD)/verdicts.txt) runs failed with take_after_end" \
	  "or stale_end"; \
	test $$found -gt 0
