# Verification, CI and sign-off

SIGNOFF_CONFIG := signoff/hsr.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
PLACED_ODB := $(RESULTS)/3_3_place_gp.odb
# The plan's allowance for the clock tree and repair, with which the outline was sized
PLACED_CELL_GROWTH := 0.175

.PHONY: targets vectors bench function faults sram-model-compare sram-model-compare-selftest ci ci-function ci-model ci-flow \
  ci-early ci-checks signoff signoff-own

# Regenerate the bench vectors from the reference model
vectors:
	$(PYTHON_EXE) model/hsr_model.py

# Bench runs on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/function

# The faults of the configuration; the netlist faults need the final netlist
faults:
	signoff run $(SIGNOFF_CONFIG) --only faults -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/faults

# The bench's SRAM model against the kit's, in the kit's functional and timing views
SRAM_COMPARE_DIR := build/sram_compare
sram-model-compare:
	scripts/sram_model_compare.sh $(SRAM_COMPARE_DIR)/compare

# Drop the bit mask, then invert one read data bit, in copies of the bench model, and expect both to fail
sram-model-compare-selftest:
	mkdir -p $(SRAM_COMPARE_DIR)
	@if scripts/sram_model_compare.sh $(SRAM_COMPARE_DIR)/mask mask functional | tee $(SRAM_COMPARE_DIR)/mask.log; then \
	  echo "sram-model-compare-selftest: a model that ignores A_BM passed"; exit 1; \
	fi
	grep -q "phase A_BM partial writes done, [1-9][0-9]* mismatches" $(SRAM_COMPARE_DIR)/mask.log
	grep -q "^FAIL functional view" $(SRAM_COMPARE_DIR)/mask.log
	@echo "sram-model-compare-selftest: a model that ignores A_BM failed as it must"
	@if scripts/sram_model_compare.sh $(SRAM_COMPARE_DIR)/data data functional | tee $(SRAM_COMPARE_DIR)/data.log; then \
	  echo "sram-model-compare-selftest: a model with an inverted data bit passed"; exit 1; \
	fi
	grep -q "phase read every row done, [1-9][0-9]* mismatches" $(SRAM_COMPARE_DIR)/data.log
	grep -q "^FAIL functional view" $(SRAM_COMPARE_DIR)/data.log
	@echo "sram-model-compare-selftest: a model with an inverted data bit failed as it must"

# Proofs that the surviving mutants change no port: 32 and 5 in the crossbar's room prediction, 27 on the
# lane reset of lane 2. The selftests run them on broken copies, which must fail.
.PHONY: room-proofs room-proofs-selftest reset-proofs reset-proofs-selftest
room-proofs:
	scripts/prove_room_mutants.sh build/room_proofs/prove

room-proofs-selftest:
	scripts/prove_room_mutants.sh build/room_proofs/selftest selftest

reset-proofs:
	scripts/prove_lane_reset.sh build/room_proofs/lane_reset/prove

reset-proofs-selftest:
	scripts/prove_lane_reset.sh build/room_proofs/lane_reset/selftest selftest

# What CI runs on every landing
ci:
	scripts/ci.sh

ci-function:
	@echo "ci: signoff lock, design, bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_function

ci-model:
	@echo "ci: protocol models, and the two that must fail"
	$(MAKE) --no-print-directory model
	mkdir -p build/model
	! $(MAKE) --no-print-directory model-r1 2>&1 | tee build/model/ci_r1.log
	grep -q "FAIL Assertion failed: .*roads lost under an unflagged trailer" build/model/ci_r1.log
	! $(MAKE) --no-print-directory model-region 2>&1 | tee build/model/ci_region.log
	grep -q "FAIL Assertion failed: .*hit copies differ from its masks" build/model/ci_region.log

ci-flow:
	@echo "ci: flow through global placement"
	$(MAKE) --no-print-directory gpl

ci-early:
	@echo "ci: signoff early on the placed database"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/ci_early

ci-checks:
	@echo "ci: own checks of the floorplan, scan, the withdrawn macro, the reset paths, the bench's SRAM model and the mutant proofs"
	$(MAKE) --no-print-directory sram-model-compare sram-model-compare-selftest
	$(MAKE) --no-print-directory room-proofs room-proofs-selftest reset-proofs reset-proofs-selftest
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(PLACED_ODB) CELL_GROWTH=$(PLACED_CELL_GROWTH)
	$(MAKE) --no-print-directory check-withdrawn
	$(MAKE) --no-print-directory check-withdrawn-selftest check-floorplan-selftest check-ports-selftest \
	  check-placed-selftest reset-paths-selftest spef-filter-selftest
	@echo "ci: scan shift and reset simulations on the placed netlist"
	$(MAKE) --no-print-directory own-sims-netlist NETLIST_ODB=$(PLACED_ODB)
	$(MAKE) --no-print-directory scan-shift-sim reset-sim scan-shift-sim-selftest reset-sim-selftest \
	  NETLIST=$(ROOT)/build/own_sims/netlist/$(basename $(notdir $(PLACED_ODB))).v

# The repair stage's filter of the extracted parasitics: a named net leaves the file, the others stay, and a
# name that the file lacks stops it
.PHONY: spef-filter-selftest
spef-filter-selftest:
	mkdir -p build/spef_filter
	$(PYTHON_EXE) tests/spef/two_nets.py build/spef_filter/two_nets.spef
	printf 'u_a.word[0]\n' > build/spef_filter/nets.txt
	$(PYTHON_EXE) scripts/spef_without_nets.py build/spef_filter/two_nets.spef build/spef_filter/kept.spef \
	  build/spef_filter/nets.txt
	grep -q '^\*D_NET \*1 ' build/spef_filter/kept.spef
	! grep -q '^\*D_NET \*2 ' build/spef_filter/kept.spef
	printf 'u_a.word[1]\n' > build/spef_filter/missing.txt
	@if $(PYTHON_EXE) scripts/spef_without_nets.py build/spef_filter/two_nets.spef build/spef_filter/missing.spef \
	    build/spef_filter/missing.txt; then \
	  echo "spef-filter-selftest: a net that the file lacks passed"; exit 1; \
	fi
	@echo "spef-filter-selftest: the named net left the file, and a missing name failed as it must"

# Full sign-off from a clean checkout: the flow to GDS, every check of the signoff command, then the
# project's own scripts on the final layout. A failure of either is reported at the end.
SIGNOFF_FLOW := $(patsubst $(ROOT)/%,%,$(FLOW_DIR))
signoff: gds pictures-routed
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(SIGNOFF_FLOW) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# Release 1.1 targets on the built layout, apart from the sign-off, with the checks that measure their figures
targets:
	signoff run signoff/hsr_targets.toml -D flow=$(SIGNOFF_FLOW) --only design,bench,placement,slack,clocks,power,goals \
	  --out $(SIGNOFF_OUT)/targets -j $(SIGNOFF_CORES)

# The project's own scripts on the final layout
signoff-own:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-withdrawn || status=1; \
	$(MAKE) --no-print-directory macro-crossings macro-crossings-selftest || status=1; \
	$(MAKE) --no-print-directory write-views || status=1; \
	$(MAKE) --no-print-directory check-views check-views-selftest || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(VIEWS_DIR)/hsr_CORNER.spef \
	  || status=1; \
	$(MAKE) --no-print-directory reset-paths RESET_PATHS_SPEF=$(VIEWS_DIR)/hsr_CORNER.spef || status=1; \
	$(MAKE) --no-print-directory scan-shift-sim NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-sim NETLIST=$(RESULTS)/6_final.v || status=1; \
	exit $$status
