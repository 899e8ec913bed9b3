SRAM_CHECKS_BUILD = $(BUILD)/sram_checks
SRAM_CHECKS_WORK ?= $(SRAM_CHECKS_BUILD)/sim
SRAM_CHECKS_FILE = tb/vsc_tb_sram_checks.sv
SRAM_CHECKS_CLOCK_GATE = $(SRAM_CHECKS_BUILD)/models/clock_gate.v
SRAM_CHECKS_RTL ?= $(TOP_RTL)
SRAM_CHECKS_ONLY ?=

# the bench of design.json with the assertions added, since the sign-off's bench may only use
# the ports; every run of design.json, or those that SRAM_CHECKS_ONLY names
bench_json = $(PYTHON) -c "import json; d = json.load(open('design.json')); print(*$(1), sep='\n')"
SRAM_CHECKS_BENCH = $(shell $(call bench_json,d['bench']['files']))
SRAM_CHECKS_PERIOD = $(shell $(call bench_json,[d['clocks'][0]['period_ns']]))

.PHONY: sram-checks sram-checks-bad

sram-checks: $(SRAM_CHECKS_CLOCK_GATE)
	mkdir -p $(SRAM_CHECKS_WORK)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --top-module vsc_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL --Mdir $(SRAM_CHECKS_WORK)/obj -o ../bench \
	  $(SRAM_MODELS) $(SRAM_CHECKS_CLOCK_GATE) $(SRAM_CHECKS_RTL) $(SRAM_CHECKS_BENCH) $(SRAM_CHECKS_FILE) \
	  >$(SRAM_CHECKS_WORK)/build.log 2>&1 || (tail -n 20 $(SRAM_CHECKS_WORK)/build.log; exit 1)
	$(if $(SRAM_CHECKS_ONLY),echo "$(SRAM_CHECKS_ONLY)",$(call bench_json,d['bench']['plusargs'])) >$(SRAM_CHECKS_WORK)/runs.txt
	@passed=0; failed=0; number=0; \
	while read -r args; do \
	  number=$$((number + 1)); log=$(SRAM_CHECKS_WORK)/run$$number.log; \
	  if $(SRAM_CHECKS_WORK)/bench $$args +period_ns=$(SRAM_CHECKS_PERIOD) >$$log 2>&1 \
	     && grep -qx 'BENCH PASS' $$log && ! grep -q '%Error' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$args ($$log)"; grep -m 2 -e '%Error' -e 'BENCH FAIL' $$log; \
	  fi; \
	done <$(SRAM_CHECKS_WORK)/runs.txt; \
	echo "sram-checks: $$passed runs passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# three faults, each in a copy of the rtl, must each fail the workload run with its own message
SRAM_CHECKS_BAD = $(SRAM_CHECKS_BUILD)/bad
sram_checks_fault = \
	rm -rf $(SRAM_CHECKS_BAD)/$(1) && mkdir -p $(SRAM_CHECKS_BAD)/$(1) && \
	cp --parents $(TOP_RTL) $(SRAM_CHECKS_BAD)/$(1) && \
	perl -pi -e '$(3)' $(SRAM_CHECKS_BAD)/$(1)/$(2) && \
	! cmp -s $(2) $(SRAM_CHECKS_BAD)/$(1)/$(2) && \
	! $(MAKE) --no-print-directory sram-checks SRAM_CHECKS_WORK=$(SRAM_CHECKS_BAD)/$(1)/sim \
	    SRAM_CHECKS_RTL="$(addprefix $(SRAM_CHECKS_BAD)/$(1)/,$(TOP_RTL))" SRAM_CHECKS_ONLY=+test=workload \
	    >$(SRAM_CHECKS_BAD)/$(1).log 2>&1 && \
	grep -q '$(4)' $(SRAM_CHECKS_BAD)/$(1)/sim/run1.log && echo "$(1) caught: $(4)"

sram-checks-bad: $(SRAM_CHECKS_CLOCK_GATE)
	@$(call sram_checks_fault,read_enable,rtl/common/vsc_sram_256x64.sv,s/\(~write\)/(~1'"'"'b0)/,A_WEN and A_REN both high)
	@$(call sram_checks_fault,beam_enable,rtl/tile/vsc_beam_store.sv,s/\(pin_enable\[0\]\[1\]\)/(1'"'"'b1)/,enabled in a cycle with no access requested)
	@$(call sram_checks_fault,lane_enable,rtl/tile/vsc_lane_control.sv,s/^  assign lane_enable = .*/  assign lane_enable = 1'"'"'b1;/,lane clock enabled while the tile holds no segment)
