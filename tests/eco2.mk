# ECO 2 (release 1.3): the commit-done run against faults planted in the patched register file.
# Include after eco/eco2.mk. Each mutant is a copy of the patched sources (make eco2-src) outside
# the repository, with one scripted edit of rtl/top/vsc_regfile.sv, and runs +test=commit_done in
# the four-state simulator, built as make sim builds the bench. The target passes only if the
# copy without an edit passes, every edit changes the file and every mutant fails the run; each
# mutant's first failing line is printed and kept in $(ECO2_MUTANTS)/summary.txt
ECO2_MUTANTS ?= $(ECO2)/mutants
ECO2_MUTANT_FILE = rtl/top/vsc_regfile.sv
ECO2_MUTANT_BENCH = vsc_tb_write_check.sv vsc_tb_ahb_master.sv vsc_tb_beam_driver.sv vsc_tb_store.sv \
                    vsc_tb_monitor.sv vsc_tb.sv
ECO2_MUTANT_GATE = $(ECO2_MUTANTS)/models/clock_gate.v
, = ,

# the faults, each a perl substitution on the patched file (\x27 stands for a quote)
COMMIT_DONE_MUTANTS = clear_wins irq_without_bit2 ignored_commit_sets set_late late_ack \
                      enable_unwritten done_kept_by_ahb_reset enable_kept_by_ahb_reset \
                      core_reset_clears tilt_ack_sets set_at_write read_without_bit2
# a W1C write of bit 2 in the cycle of a set clears it
ECO2_MUTANT_clear_wins = s/\(irq_status & ~ahb_hwdata\[2:0\]\) \| irq_set;/(irq_status & ~ahb_hwdata[2:0]) | (irq_set & {~ahb_hwdata[2], 2\x27b11});/
# bit 2 left out of ahb_irq
ECO2_MUTANT_irq_without_bit2 = s/assign ahb_irq = \|\(irq_status & irq_enable\);/assign ahb_irq = |(irq_status[1:0] & irq_enable[1:0]);/
# a commit written while one is busy sets the bit
ECO2_MUTANT_ignored_commit_sets = s/assign irq_set\[2\] = commit_done;/assign irq_set[2] = commit_done | (commit_start & commit_busy);/
# the bit set one hclk cycle after COMMIT_BUSY falls
ECO2_MUTANT_set_late = s/assign irq_set\[2\] = commit_done;/logic done_late;\n  always_ff \@(posedge hclk or negedge ahb_hresetn) begin\n    if (!ahb_hresetn) done_late <= 1\x27b0;\n    else done_late <= commit_done;\n  end\n  assign irq_set[2] = done_late;/
# the bit set by the synchronized acknowledge without the request standing, as a late
# acknowledge after ahb_hresetn would set it
ECO2_MUTANT_late_ack = s/assign irq_set\[2\] = commit_done;/assign irq_set[2] = u_commit_crossing.ack_seen & u_commit_crossing.engaged_seen;/
# IRQ_ENABLE bit 2 not written
ECO2_MUTANT_enable_unwritten = s/irq_enable <= ahb_hwdata\[2:0\];/irq_enable <= {1\x27b0, ahb_hwdata[1:0]};/
# ahb_hresetn keeps a set COMMIT_DONE, or a set enable
ECO2_MUTANT_done_kept_by_ahb_reset = s/irq_status <= 3.b000;/irq_status <= {irq_status[2] === 1\x27b1, 2\x27b00};/
ECO2_MUTANT_enable_kept_by_ahb_reset = s/irq_enable <= 3.b000;/irq_enable <= {irq_enable[2] === 1\x27b1, 2\x27b00};/
# the core reset clears COMMIT_DONE
ECO2_MUTANT_core_reset_clears = s/irq_status <= irq_status \| irq_set;/irq_status <= (irq_status | irq_set) & {core_ready, 2\x27b11};/
# a tilt access's acknowledge sets the bit too
ECO2_MUTANT_tilt_ack_sets = s/assign irq_set\[2\] = commit_done;/assign irq_set[2] = commit_done | tilt_ack;/
# the bit set when the commit is written instead of when COMMIT_BUSY falls
ECO2_MUTANT_set_at_write = s/assign irq_set\[2\] = commit_done;/assign irq_set[2] = commit_start;/
# IRQ_STATUS reads bit 2 as 0
ECO2_MUTANT_read_without_bit2 = s/R_IRQ_STATUS: ahb_hrdata = \{29.d0, irq_status\};/R_IRQ_STATUS: ahb_hrdata = {30\x27d0, irq_status[1:0]};/

# a copy, the run, its verdict (the last line BENCH PASS and no error) and its first failing line;
# the lines that the bench prints as it goes are left out of the last
eco2_mutant_copy = rm -rf $(ECO2_MUTANTS)/$(1) && mkdir -p $(ECO2_MUTANTS)/$(1) && \
	  cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_MUTANTS)/$(1)/
eco2_mutant_sim = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -D FUNCTIONAL --timescale 1ns/1ps \
	  $(SRAM_MODELS) $(ECO2_MUTANT_GATE) $(addprefix $(ECO2_MUTANTS)/$(1)/,$(TOP_RTL)) \
	  $(addprefix $(ECO2_MUTANTS)/$(1)/tb/,$(ECO2_MUTANT_BENCH)) --top vsc_tb +test=commit_done \
	  +period_ns=$(SRAM_CHECKS_PERIOD) >$(ECO2_MUTANTS)/$(1).log 2>&1
eco2_mutant_passed = grep -qx 'BENCH PASS' $(ECO2_MUTANTS)/$(1).log && ! grep -q -e '%Error' -e '^ERROR' $(ECO2_MUTANTS)/$(1).log
eco2_mutant_first = grep -a -E ' (bench|ahb|monitor|store|writes): ' $(ECO2_MUTANTS)/$(1).log \
	  | grep -v -E 'rst_n asserted|COMMIT_BUSY read 0 from|first clk edge after|store writes and' | head -n 1 | sed 's/^ *//'

eco2_mutant_say = echo "$(1)" | tee -a $(ECO2_MUTANTS)/summary.txt

eco2_mutant = ( $(call eco2_mutant_copy,$(1)) && \
	  perl -pi -e '$(ECO2_MUTANT_$(1))' $(ECO2_MUTANTS)/$(1)/$(ECO2_MUTANT_FILE) || exit 1; \
	  if cmp -s $(ECO2_SRC)/$(ECO2_MUTANT_FILE) $(ECO2_MUTANTS)/$(1)/$(ECO2_MUTANT_FILE); then \
	    $(call eco2_mutant_say,$(1): the edit changed nothing); exit 1; fi; \
	  $(call eco2_mutant_sim,$(1)); \
	  if $(call eco2_mutant_passed,$(1)); then $(call eco2_mutant_say,$(1): SURVIVES$(,) commit_done passed); exit 1; fi; \
	  $(call eco2_mutant_say,$(1): caught: $$($(call eco2_mutant_first,$(1)))) )

.PHONY: commit-done-mutants
commit-done-mutants: $(ECO2_SRC)/design.json $(ECO2_MUTANT_GATE)
	@failed=""; : >$(ECO2_MUTANTS)/summary.txt; \
	( $(call eco2_mutant_copy,unmutated) && $(call eco2_mutant_sim,unmutated) ); \
	if $(call eco2_mutant_passed,unmutated); then \
	  $(call eco2_mutant_say,unmutated: passes: $$(grep -a -m 1 '^commit_done:' $(ECO2_MUTANTS)/unmutated.log)); \
	else $(call eco2_mutant_say,unmutated: FAILS: $$($(call eco2_mutant_first,unmutated))); failed="$$failed unmutated"; fi; \
	$(foreach mutant,$(COMMIT_DONE_MUTANTS),$(call eco2_mutant,$(mutant)) || failed="$$failed $(mutant)";) \
	true; \
	if [ -n "$$failed" ]; then $(call eco2_mutant_say,commit-done-mutants: not as required:$$failed); exit 1; fi; \
	$(call eco2_mutant_say,commit-done-mutants: all $(words $(COMMIT_DONE_MUTANTS)) mutants fail commit_done$(,) the copy without an edit passes)

# the behavioural clock gate of make sim, beside the mutants
$(ECO2_MUTANT_GATE):
	mkdir -p $(@D)
	printf '%s\n' \
	  "module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);" \
	  "  input GATE;" \
	  "  input SCE;" \
	  "  input CLK;" \
	  "  output GCLK;" \
	  "  reg enable;" \
	  "  always @(CLK or GATE or SCE)" \
	  "    if (!CLK) enable = GATE | SCE;" \
	  "  assign GCLK = CLK & enable;" \
	  "endmodule" >$@
