# an hclk register that the core reset does not clear takes data from registers that it clears
# only in a synchronizer's first stage
RESET_PATHS = $(BUILD)/eco4/checks/reset_paths
RESET_PATHS_LIBS = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
RESET_PATHS_TIMEOUT ?= 300
RESET_PATHS_ROUTED = flow/results/ihp-sg13g2/vsc_top/base/6_final.v

# routed tops and the registers that their spare flops hold
RESET_PATHS_ECO2_ROUTED ?= $(BUILD)/eco2/$(RESET_PATHS_ROUTED)
RESET_PATHS_ECO3_ROUTED ?= $(BUILD)/eco3/$(RESET_PATHS_ROUTED)
RESET_PATHS_ECO4_ROUTED ?= $(BUILD)/eco4/$(RESET_PATHS_ROUTED)
RESET_PATHS_ECO2_NAMES = spare_c09_sdfrbp_0=u_regfile.irq_status[2] spare_c09_sdfrbp_1=u_regfile.irq_enable[2]
RESET_PATHS_ECO3_NAMES = $(RESET_PATHS_ECO2_NAMES) \
                         spare_c08_sdfrbp_0=u_regfile.u_commit_crossing.core_live_stage \
                         spare_c08_sdfrbp_1=u_regfile.u_commit_crossing.core_live \
                         spare_c22_sdfrbp_0=u_regfile.u_tilt_crossing.core_live_stage \
                         spare_c22_sdfrbp_1=u_regfile.u_tilt_crossing.core_live
# release 1.6 keeps both busy flops under their names of release 1.5
RESET_PATHS_ECO4_NAMES ?= $(RESET_PATHS_ECO2_NAMES) \
                          spare_c08_sdfrbp_0=u_regfile.u_commit_crossing.u_live_sync.stage1 \
                          spare_c08_sdfrbp_1=u_regfile.u_commit_crossing.u_live_sync.stage2 \
                          spare_c22_sdfrbp_0=u_regfile.u_tilt_crossing.u_live_sync.stage1 \
                          spare_c22_sdfrbp_1=u_regfile.u_tilt_crossing.u_live_sync.stage2 \
                          spare_c02_sdfrbp_1=u_regfile.u_commit_crossing.busy_last \
                          spare_c15_sdfrbp_0=u_regfile.u_tilt_crossing.busy_last \
                          spare_c01_sdfrbp_0=u_regfile.u_commit_crossing.u_live_seen_sync.stage1 \
                          spare_c01_sdfrbp_1=u_regfile.u_commit_crossing.u_live_seen_sync.q \
                          spare_c23_sdfrbp_1=u_regfile.u_tilt_crossing.u_live_seen_sync.stage1 \
                          spare_c23_sdfrbp_0=u_regfile.u_tilt_crossing.u_live_seen_sync.q \
                          u_regfile.u_commit_crossing.busy$$_DFFE_PN0P_=u_regfile.u_commit_crossing.u_busy_sync.q \
                          u_regfile.u_tilt_crossing.busy$$_DFFE_PN0P_=u_regfile.u_tilt_crossing.u_busy_sync.q

# release 1.5 takes core_live, which rst_n clears, straight into the hclk flops of both crossings
RESET_PATHS_BITS = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
RESET_PATHS_ECO3_EXPECTED = u_regfile.irq_status[2]:u_regfile.u_commit_crossing.core_live \
	$(foreach bit,$(RESET_PATHS_BITS),u_regfile.tilt_data_read[$(bit)]:u_regfile.u_tilt_crossing.core_live) \
	$(foreach crossing,commit tilt,$(foreach flop,busy req, \
	  u_regfile.u_$(crossing)_crossing.$(flop):u_regfile.u_$(crossing)_crossing.core_live))

# case $(1) on netlist $(2) with the sources in $(3) and the names $(4); sets status
reset_paths_run = timeout $(RESET_PATHS_TIMEOUT) $(PYTHON) tests/resets/reset_paths.py --top vsc_top \
	  --netlist $(2) --rtl-list $(3)/design.json $(foreach lib,$(RESET_PATHS_LIBS),--liberty $(lib)) \
	  $(foreach name,$(4),--name '$(name)') >$(RESET_PATHS)/$(1).txt 2>&1; status=$$?; \
	  sed -n 's/^reset paths: /$(1): /p' $(RESET_PATHS)/$(1).txt

reset_paths_pass = { $(call reset_paths_run,$(1),$(2),$(3),$(4)); \
	  if [ $$status -gt 2 ]; then echo "$(1): the check ended with status $$status"; fi; test $$status = 0; }

# a status of 2 is a check that could not run, which is no failure found
reset_paths_fail = { $(call reset_paths_run,$(1),$(2),$(3),$(4)); \
	  if [ $$status != 1 ]; then echo "$(1): the check ended with status $$status, not 1"; false; else \
	    sed -n 's/^path: \([^ ]*\) from \([^ ]*\) .*/\1:\2/p' $(RESET_PATHS)/$(1).txt | LC_ALL=C sort \
	      >$(RESET_PATHS)/$(1).found; \
	    if diff $(RESET_PATHS)/eco3_expected.txt $(RESET_PATHS)/$(1).found >$(RESET_PATHS)/$(1).diff; then \
	      echo "$(1): fails as expected, $$(wc -l <$(RESET_PATHS)/$(1).found) paths"; \
	    else echo "$(1): other paths than expected (<) or found (>):"; cat $(RESET_PATHS)/$(1).diff; false; fi; \
	  fi; }

.PHONY: reset-paths-eco2 reset-paths-eco3-bad reset-paths-eco4

reset-paths-eco4:
	@mkdir -p $(RESET_PATHS); failed=0; \
	$(call reset_paths_pass,eco4_synth,$(ECO4_NETLIST),$(ECO4_SRC)) || failed=1; \
	$(if $(RESET_PATHS_ECO4_ROUTED),$(call reset_paths_pass,eco4_routed,$(RESET_PATHS_ECO4_ROUTED),$(ECO4_SRC),$(RESET_PATHS_ECO4_NAMES)) || failed=1;) \
	exit $$failed

reset-paths-eco3-bad:
	@mkdir -p $(RESET_PATHS); failed=0; \
	printf '%s\n' $(foreach pair,$(RESET_PATHS_ECO3_EXPECTED),'$(pair)') | LC_ALL=C sort >$(RESET_PATHS)/eco3_expected.txt; \
	$(call reset_paths_fail,eco3_synth,$(ECO3_NETLIST),$(ECO3_SRC)) || failed=1; \
	$(call reset_paths_fail,eco3_routed,$(RESET_PATHS_ECO3_ROUTED),$(ECO3_SRC),$(RESET_PATHS_ECO3_NAMES)) || failed=1; \
	exit $$failed

reset-paths-eco2:
	@mkdir -p $(RESET_PATHS); failed=0; \
	$(call reset_paths_pass,eco2_synth,$(ECO2_NETLIST),$(ECO2_SRC)) || failed=1; \
	$(call reset_paths_pass,eco2_routed,$(RESET_PATHS_ECO2_ROUTED),$(ECO2_SRC),$(RESET_PATHS_ECO2_NAMES)) || failed=1; \
	exit $$failed
