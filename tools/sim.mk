# Simulator targets (Poppy), for inclusion or for make -f tools/sim.mk from the repository root

POPPY ?= poppy
SIM_THREADS ?= 4
RESET_X_DIR ?= build/tb/reset_x

# four-state reset check; the file list is written by scripts/reset_x.py
.PHONY: reset-x-sim
reset-x-sim:
	$(POPPY) sim -f $(RESET_X_DIR)/files.f --top reset_x_tb --seed 1 \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify
