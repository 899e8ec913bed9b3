# ECO 3's mutants: one run of the patched copy in folder $(1), run $(2), log $(3), in the
# four-state simulator as make sim builds the bench (tests/eco3_mutants.mk)
eco3_mutant_sim = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -D FUNCTIONAL --timescale 1ns/1ps \
	  $(SRAM_MODELS) $(ECO2_MUTANT_GATE) $(addprefix $(1)/,$(TOP_RTL)) $(addprefix $(1)/tb/,$(ECO2_MUTANT_BENCH)) \
	  --top vsc_tb +test=$(2) +period_ns=$(SRAM_CHECKS_PERIOD) >$(3) 2>&1
