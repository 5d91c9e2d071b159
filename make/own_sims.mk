# Scan shift and four-state reset simulations

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESULTS ?= $(ROOT)/build/flow/results/ihp-sg13g2/hsr/base
PYTHON_EXE ?= python3
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

OWN_SIMS_DIR := $(ROOT)/build/own_sims
NETLIST ?= $(RESULTS)/6_final.v
NETLIST_ODB ?= $(RESULTS)/6_final.odb
RESET_SELFTEST_REGISTER := u_cdc.cfg_loaded

.PHONY: scan-shift-sim scan-shift-sim-selftest reset-sim reset-sim-selftest own-sims-netlist

# Trace every chain in the netlist and shift a pattern through it
scan-shift-sim:
	$(PYTHON_EXE) $(ROOT)/scripts/scan_shift_sim.py --netlist $(NETLIST) --out $(OWN_SIMS_DIR)/scan

# Both resets with every flop and SRAM output unknown, then no control output may stay unknown
reset-sim:
	$(PYTHON_EXE) $(ROOT)/scripts/reset_sim.py --netlist $(NETLIST) --out $(OWN_SIMS_DIR)/reset

# Swap two scan inputs, then hold one flop of chain 0 out of shift, and expect both to fail
scan-shift-sim-selftest:
	mkdir -p $(OWN_SIMS_DIR)/selftest
	@if $(PYTHON_EXE) $(ROOT)/scripts/scan_shift_sim.py --netlist $(NETLIST) --out $(OWN_SIMS_DIR)/selftest/scan_swap \
	    --break swap | tee $(OWN_SIMS_DIR)/selftest/scan_swap.log; then \
	  echo "scan-shift-sim-selftest: swapped scan inputs passed"; exit 1; \
	fi
	grep -q "^FAIL trace: chain 0 starts at scan_in\[0\] but ends at scan_out\[1\]" $(OWN_SIMS_DIR)/selftest/scan_swap.log
	grep -q "^FAIL chain 0:" $(OWN_SIMS_DIR)/selftest/scan_swap.log
	@echo "scan-shift-sim-selftest: swapped scan inputs failed as they must"
	@if $(PYTHON_EXE) $(ROOT)/scripts/scan_shift_sim.py --netlist $(NETLIST) --out $(OWN_SIMS_DIR)/selftest/scan_enable \
	    --break enable | tee $(OWN_SIMS_DIR)/selftest/scan_enable.log; then \
	  echo "scan-shift-sim-selftest: a flop held out of shift passed"; exit 1; \
	fi
	! grep -q "^FAIL trace" $(OWN_SIMS_DIR)/selftest/scan_enable.log
	grep -q "^FAIL chain 0:" $(OWN_SIMS_DIR)/selftest/scan_enable.log
	@echo "scan-shift-sim-selftest: a flop held out of shift failed in simulation as it must"

# Tie off the reset of the core configuration flag behind every ready and expect an unknown hit0_ready
reset-sim-selftest:
	mkdir -p $(OWN_SIMS_DIR)/selftest
	@if $(PYTHON_EXE) $(ROOT)/scripts/reset_sim.py --netlist $(NETLIST) --out $(OWN_SIMS_DIR)/selftest/reset \
	    --remove-reset $(RESET_SELFTEST_REGISTER) | tee $(OWN_SIMS_DIR)/selftest/reset.log; then \
	  echo "reset-sim-selftest: a flop without reset passed"; exit 1; \
	fi
	grep -q "^UNKNOWN hit0_ready" $(OWN_SIMS_DIR)/selftest/reset.log
	grep -q "^FAIL reset:" $(OWN_SIMS_DIR)/selftest/reset.log
	@echo "reset-sim-selftest: a flop without reset failed as it must"

# Write a netlist from any database of the flow, for a trial run before the final one
own-sims-netlist:
	mkdir -p $(OWN_SIMS_DIR)/netlist
	rm -f $(OWN_SIMS_DIR)/netlist/$(basename $(notdir $(NETLIST_ODB))).v
	echo "read_db $(NETLIST_ODB); write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} \
	  $(OWN_SIMS_DIR)/netlist/$(basename $(notdir $(NETLIST_ODB))).v" | openroad -no_init -exit
	test -s $(OWN_SIMS_DIR)/netlist/$(basename $(notdir $(NETLIST_ODB))).v
	@echo "own-sims-netlist: $(OWN_SIMS_DIR)/netlist/$(basename $(notdir $(NETLIST_ODB))).v"
