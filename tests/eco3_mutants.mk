# ECO 3 (release 1.5): the runs of the three mends against faults planted in the patched copy.
# Include after eco/eco3.mk, tests/eco2.mk and tools/eco3_mutants.mk. Each mutant is a copy of
# the patched sources (make eco3-src) outside the repository with one scripted edit of one RTL
# file, and runs ECO 3's six runs. The target passes only if the copy without an edit passes
# all six, every edit changes its file and every mutant fails at least one run; the runs that
# catch each mutant and the first failing line are kept in $(ECO3_MUTANTS_DIR)/summary.txt
ECO3_MUTANTS_DIR ?= $(ECO3)/mutants
ECO3_RUNS = one_column_gap column_outside_volume last_column_late front_skipped front_first_sweep commit_core_reset

# the faults, each a perl substitution on the whole file (\x27 stands for a quote)
ECO3_MUTANTS = idle_done_dropped idle_done_late idle_done_while_feeding front_kept front_older_fan front_newer_fan front_forward_only front_reverse_only live_dropped live_one_flop live_by_hresetn live_on_clk
# mend 1 undone: the cycle of the CORDIC's done counts as idle again
ECO3_MUTANT_FILE_idle_done_dropped = rtl/top/vsc_column_unit.sv
ECO3_MUTANT_idle_done_dropped = s/(assign idle = !feed_active && !cordic_busy && )!cordic_done && /$$1/
# mend 1 one cycle late: done taken through a flop, so the done cycle itself is idle
ECO3_MUTANT_FILE_idle_done_late = rtl/top/vsc_column_unit.sv
ECO3_MUTANT_idle_done_late = s/(  assign idle = !feed_active && !cordic_busy && )!cordic_done/  logic done_late;\n  always_ff \@(posedge clk) done_late <= cordic_done;\n$$1!done_late/
# mend 1 only while the row feed is active, so not for a row's last column
ECO3_MUTANT_FILE_idle_done_while_feeding = rtl/top/vsc_column_unit.sv
ECO3_MUTANT_idle_done_while_feeding = s/(assign idle = !feed_active && !cordic_busy && )!cordic_done/$$1!(cordic_done && feed_active)/
# mend 2 undone: a skipped gap keeps the front, the previous sweep's or the power-up value
ECO3_MUTANT_FILE_front_kept = rtl/top/vsc_column_scheduler.sv
ECO3_MUTANT_front_kept = s/front <= beyond \? angle_b : front_now;/front <= beyond ? angle_b : front;/
# mend 2 with the older fan's angle for every skipped gap, not only a sweep's first
ECO3_MUTANT_FILE_front_older_fan = rtl/top/vsc_column_scheduler.sv
ECO3_MUTANT_front_older_fan = s/front <= beyond \? angle_b : front_now;/front <= beyond ? angle_b : angle_a;/
# mend 2 loading the newer fan's angle on a skipped first gap
ECO3_MUTANT_FILE_front_newer_fan = rtl/top/vsc_column_scheduler.sv
ECO3_MUTANT_front_newer_fan = s/front <= beyond \? angle_b : front_now;/front <= (beyond || first_gap) ? angle_b : front_now;/
# mend 2 in direction-0 sweeps only
ECO3_MUTANT_FILE_front_forward_only = rtl/top/vsc_column_scheduler.sv
ECO3_MUTANT_front_forward_only = s/front <= beyond \? angle_b : front_now;/front <= beyond ? angle_b : (sweep_dir ? front : front_now);/
# mend 2 in direction-1 sweeps only
ECO3_MUTANT_FILE_front_reverse_only = rtl/top/vsc_column_scheduler.sv
ECO3_MUTANT_front_reverse_only = s/front <= beyond \? angle_b : front_now;/front <= beyond ? angle_b : (sweep_dir ? front_now : front);/
# mend 3 undone: done no longer held off by the hclk copy of the core reset
ECO3_MUTANT_FILE_live_dropped = rtl/top/vsc_commit_crossing.sv
ECO3_MUTANT_live_dropped = s/ & core_live;/;/
# mend 3 released after one hclk flop, while the acknowledge synchronizer may still hold a value from before the reset
ECO3_MUTANT_FILE_live_one_flop = rtl/top/vsc_commit_crossing.sv
ECO3_MUTANT_live_one_flop = s/core_live <= core_live_stage;/core_live <= 1\x27b1;/
# mend 3 with its copy reset by ahb_hresetn instead of rst_n
ECO3_MUTANT_FILE_live_by_hresetn = rtl/top/vsc_commit_crossing.sv
ECO3_MUTANT_live_by_hresetn = s/negedge rst_n\) begin\n    if \(!rst_n\) begin\n      core_live_stage/negedge hresetn) begin\n    if (!hresetn) begin\n      core_live_stage/
# mend 3 with the copy clocked by clk, so it is released two clk edges after rst_n
ECO3_MUTANT_FILE_live_on_clk = rtl/top/vsc_commit_crossing.sv
ECO3_MUTANT_live_on_clk = s/always_ff \@\(posedge hclk or negedge rst_n\)/always_ff \@(posedge clk or negedge rst_n)/


eco3_mutant_copy = rm -rf $(ECO3_MUTANTS_DIR)/$(1) && mkdir -p $(ECO3_MUTANTS_DIR)/$(1) && \
	  cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/tests $(ECO3_MUTANTS_DIR)/$(1)/
eco3_passed = { grep -qx 'BENCH PASS' $(1) && ! grep -q -e '%Error' -e '^ERROR' $(1); }
eco3_first = grep -a -E ' (bench|ahb|monitor|store|writes): ' $(1) \
	  | grep -v -E 'rst_n asserted|COMMIT_BUSY read 0 from|first clk edge after|store writes and' | head -n 1 | sed 's/^ *//'
eco3_say = echo "$(1)" | tee -a $(ECO3_MUTANTS_DIR)/summary.txt

# a copy and every run; the shell variable caught lists the runs that fail
eco3_runs = caught=""; first=""; \
	  for run in $(ECO3_RUNS); do \
	    log=$(ECO3_MUTANTS_DIR)/$(1).$$run.log; \
	    $(call eco3_mutant_sim,$(ECO3_MUTANTS_DIR)/$(1),$$run,$$log); \
	    if ! $(call eco3_passed,$$log); then caught="$$caught $$run"; \
	      test -n "$$first" || first="$$run: $$($(call eco3_first,$$log))"; fi; \
	  done

eco3_mutant = ( $(call eco3_mutant_copy,$(1)) && \
	  perl -0pi -e '$(ECO3_MUTANT_$(1))' $(ECO3_MUTANTS_DIR)/$(1)/$(ECO3_MUTANT_FILE_$(1)) || exit 1; \
	  if cmp -s $(ECO3_SRC)/$(ECO3_MUTANT_FILE_$(1)) $(ECO3_MUTANTS_DIR)/$(1)/$(ECO3_MUTANT_FILE_$(1)); then \
	    $(call eco3_say,$(1): the edit changed nothing); exit 1; fi; \
	  $(call eco3_runs,$(1)); \
	  if [ -z "$$caught" ]; then $(call eco3_say,$(1): SURVIVES$(,) every run passed); exit 1; fi; \
	  $(call eco3_say,$(1): caught by$$caught; $$first) )

.PHONY: eco3-mutants
eco3-mutants: $(ECO3_SRC)/design.json $(ECO2_MUTANT_GATE)
	@failed=""; mkdir -p $(ECO3_MUTANTS_DIR); : >$(ECO3_MUTANTS_DIR)/summary.txt; \
	$(call eco3_mutant_copy,unmutated); $(call eco3_runs,unmutated); \
	if [ -n "$$caught" ]; then $(call eco3_say,unmutated: FAILS$$caught; $$first); failed=" unmutated"; \
	else $(call eco3_say,unmutated: all $(words $(ECO3_RUNS)) runs pass); fi; \
	$(foreach mutant,$(ECO3_MUTANTS),$(call eco3_mutant,$(mutant)) || failed="$$failed $(mutant)";) \
	true; \
	if [ -n "$$failed" ]; then $(call eco3_say,eco3-mutants: not as required:$$failed); exit 1; fi; \
	$(call eco3_say,eco3-mutants: all $(words $(ECO3_MUTANTS)) mutants fail a run of ECO 3$(,) the copy without an edit passes)
