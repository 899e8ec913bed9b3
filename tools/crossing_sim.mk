# the simulator's command for the stand-alone bench of vsc_commit_crossing (tests/crossing)
CROSSING_THREADS ?= 2
CROSSING_SIM = $(POPPY) sim --threads $(CROSSING_THREADS) --build-threads $(CROSSING_THREADS) \
               --timescale 1ns/1ps --top crossing_tb
