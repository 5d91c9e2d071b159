# hsr block

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON_EXE ?= python3

# ---------------------------------------------------------------------------
# Flow: kit, synthesis, floorplan, placement, clock tree, routing, GDS
# ---------------------------------------------------------------------------

FLOW_DIR ?= $(ROOT)/build/flow
KIT_DIR := $(ROOT)/build/kit/ihp-sg13g2
FLOW_CONFIG := $(ROOT)/flow/config.mk
FILE_LIST ?= rtl/files.f
OUTLINE ?= flow/outline.mk
FLOW_ARGS ?=
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) \
  HSR_FILE_LIST=$(ROOT)/$(FILE_LIST) HSR_OUTLINE=$(ROOT)/$(OUTLINE) $(FLOW_ARGS)
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/hsr/base
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/hsr/base
STAMPS := $(FLOW_DIR)/stamps
STAGE = $(PYTHON_EXE) scripts/flow_stage.py --stamps $(STAMPS)
RTL = $(if $(wildcard $(FILE_LIST)),$(shell sed -e 's/\#.*//' $(FILE_LIST)))

.PHONY: kit synth outline floorplan gpl place cts grt route repair clock-eco gds pictures

kit:
	scripts/kit_setup.sh $(KIT_DIR)

synth: kit
	@test -f $(FILE_LIST) || { echo "synth: $(FILE_LIST) is missing"; exit 1; }
	$(STAGE) synth --inputs $(FILE_LIST) $(RTL) $(KIT_DIR)/.inputs.sha256 flow/config.mk flow/synth.mk \
	  --outputs $(RESULTS)/1_2_yosys.v -- $(ORFS) do-yosys-canonicalize do-yosys

# Derive the outline once for the plan, from the synthesized area or from a measured cell area
# The frozen outline comes from the routed cells of commit 0b802b4 (1,195,804 um2 after the tree and
# repair), so that area less the 17.5% allowance is the placed area given here.
OUTLINE_CELL_AREA ?= 1017705
OUTLINE_SOURCE ?= the routed cell area of commit 0b802b4
outline: synth
	$(PYTHON_EXE) flow/floorplan.py $(if $(OUTLINE_CELL_AREA),--cell-area $(OUTLINE_CELL_AREA) \
	  --source "$(OUTLINE_SOURCE)",--stat $(REPORTS)/synth_stat.txt) \
	  --liberty $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --output flow/outline.mk

# Regenerate the committed pin order
.PHONY: pin-order
pin-order:
	$(PYTHON_EXE) flow/pin_order.py flow/pin_order.cfg

# The constraints are read again here, so that an SDC change does not rerun synthesis
floorplan: synth
	$(STAGE) floorplan --after synth --inputs constraints/hsr.sdc flow/config.mk flow/floorplan.mk $(OUTLINE) \
	  flow/floorplan.tcl flow/make_tracks.tcl flow/macro_place.tcl flow/pdn.tcl \
	  --outputs $(RESULTS)/2_floorplan.odb -- \
	  bash -c "cp constraints/hsr.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan"

gpl: floorplan
	$(STAGE) gpl --after floorplan --inputs flow/place.mk flow/scan_stitch.tcl flow/pins.tcl flow/pin_order.cfg \
	  flow/connect_supplies.tcl flow/first_placement.tcl flow/lane_registers.tcl flow/unit_registers.tcl flow/sector_row.tcl \
	  flow/deal_columns.tcl flow/lane_release.tcl flow/lane_channels.tcl flow/port_cells.tcl flow/pin_site.tcl flow/read_back_cells.tcl \
	  --outputs $(RESULTS)/3_3_place_gp.odb -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory check-placed CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

place: gpl
	$(STAGE) place --after gpl --inputs flow/connect_supplies.tcl --outputs $(RESULTS)/3_place.odb -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place
	$(STAGE) cts --after place --inputs flow/cts.mk flow/sram_clock_detach.tcl flow/sram_clock.tcl \
	  flow/post_cts.tcl flow/port_clock.tcl flow/port_clock_late.tcl flow/pin_site.tcl flow/clock_strays.tcl flow/rebuffer_chains.tcl flow/reset_trees.tcl flow/channel_strays.tcl flow/clock_pull.tcl flow/corner_rc.tcl \
	  flow/lane_channels.tcl \
	  --outputs $(RESULTS)/4_cts.odb -- \
	  $(ORFS) do-cts

# Global routing, with the overflow that it leaves reported for the detailed router
grt: cts
	$(STAGE) grt --after cts --inputs flow/route.mk flow/global_route.tcl flow/routing_obstructions.tcl flow/corner_rc.tcl flow/port_diodes.tcl flow/grt_repair.tcl \
	  flow/post_global_route.tcl flow/congestion_picture.tcl --outputs $(RESULTS)/5_1_grt.odb -- \
	  $(ORFS) do-5_1_grt

# Detailed routing runs to the router's own end; antenna repair follows in the repair stage
# ROUTE_LAST_PASS caps the passes for a trial route (counted from 0, so 3 gives four).
ROUTE_LAST_PASS ?=
route: grt
	$(STAGE) route --after grt --outputs $(RESULTS)/5_2_route.odb -- \
	  $(ORFS) $(if $(ROUTE_LAST_PASS),DETAILED_ROUTE_END_ITERATION=$(ROUTE_LAST_PASS)) do-5_2_route

# Timing and electrical repair on the routed database, then incremental routing and fill, then one edit for
# each cause that the repair leaves, on its extracted wires, in two passes (flow/post_repair_eco.tcl says
# which and why).
# Extraction runs in a session of its own ahead of the repair (flow/post_route_extract.tcl says why); the
# repair extracts its result after writing it, and the edits read those files. A second repair round
# (HSR_REPAIR_ROUND=2, flow/repair_round.tcl) is not run: on the second release candidate it took setup
# from -0.234 to -1.997 ns and mended none of the SRAM pin slews.
repair: route
	$(STAGE) repair --after route --inputs flow/post_route_extract.tcl flow/post_route_repair.tcl flow/routed_eco.tcl flow/routed_finish.tcl \
	  flow/post_repair_eco.tcl flow/corner_rc.tcl flow/repair_round.tcl flow/routing_obstructions.tcl \
	  scripts/spef_without_nets.py \
	  --outputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc -- \
	  bash -c "$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/post_route_extract.tcl RUN_LOG_NAME_STEM=5_3_extract && \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=5_3_repair && \
	    HSR_ECO_PASS=1 $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/post_repair_eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	    HSR_ECO_PASS=2 $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/post_repair_eco.tcl RUN_LOG_NAME_STEM=5_5_eco"

# Fallback when the repair stage cannot finish: the routed database with fill and without repair, then the
# final stage and the GDS, run outside the stage stamps (make gds reruns the repair stage as usual)
.PHONY: gds-route-only
gds-route-only:
	test -f $(RESULTS)/5_2_route.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/route_only.tcl RUN_LOG_NAME_STEM=5_3_route_only
	$(ORFS) PRE_FINAL_REPORT_TCL=$(ROOT)/flow/final_report.tcl do-finish do-gds

# Clock slew guard on the repaired database (flow/clock_eco.tcl): a buffer beside any register clock pin
# that the extraction reads over 0.16 ns at the slow corner, or no edit. It starts from the repair stage's
# database, kept as 5_5_repaired.odb and taken again whenever the repair stage has run with other inputs,
# and its result replaces 5_route.odb for the final stage.
clock-eco: repair
	$(STAGE) clock-eco --after repair --inputs flow/clock_eco.tcl flow/routed_eco.tcl flow/routed_finish.tcl \
	  flow/routing_obstructions.tcl --outputs $(RESULTS)/5_6_clock_eco.odb -- \
	  bash -c "if ! cmp -s $(STAMPS)/repair $(RESULTS)/5_5_repaired.stamp; then \
	      cp $(RESULTS)/5_route.odb $(RESULTS)/5_5_repaired.odb && cp $(RESULTS)/5_route.sdc $(RESULTS)/5_5_repaired.sdc && \
	      cp $(STAMPS)/repair $(RESULTS)/5_5_repaired.stamp; fi && \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/clock_eco.tcl RUN_LOG_NAME_STEM=5_6_clock_eco && \
	    cp $(RESULTS)/5_6_clock_eco.odb $(RESULTS)/5_route.odb && cp $(RESULTS)/5_6_clock_eco.sdc $(RESULTS)/5_route.sdc"

gds: clock-eco
	$(STAGE) gds --after clock-eco --inputs flow/final_report.tcl \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds -- \
	  $(ORFS) PRE_FINAL_REPORT_TCL=$(ROOT)/flow/final_report.tcl do-finish do-gds
	$(MAKE) --no-print-directory check-withdrawn

# Timing and size of the placed design at both corners
.PHONY: timing-report
timing-report: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_timing \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

# Pictures of the placed design
pictures: place
	$(STAGE) pictures --after place --inputs flow/pictures.tcl --outputs $(FLOW_DIR)/pictures/placement.png -- \
	  env PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_DIR=$(FLOW_DIR)/pictures \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/pictures.tcl RUN_LOG_NAME_STEM=pictures

# Placement picture with the cells coloured by unit, with each unit's box, centre and area beside it
PICTURE_ODB ?= $(RESULTS)/3_place.odb
.PHONY: unit-picture
unit-picture:
	env PICTURE_ODB=$(PICTURE_ODB) PICTURE_DIR=$(FLOW_DIR)/pictures \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/unit_picture.tcl RUN_LOG_NAME_STEM=unit_picture

# Nets through each lane channel's east mouth, from the global route's guides, and other units' registers in
# the channels
MOUTHS_ODB ?= $(RESULTS)/5_1_grt.odb
.PHONY: channel-mouths
channel-mouths:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/channel_mouths.tcl RUN_LOG_NAME_STEM=channel_mouths CHECK_ODB=$(MOUTHS_ODB)

# Picture of the routed design; the global route stage saves the congestion picture beside it
.PHONY: pictures-routed
pictures-routed: gds
	$(STAGE) pictures-routed --after gds --inputs flow/routed_picture.tcl --outputs $(FLOW_DIR)/pictures/routed.png -- \
	  env PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_DIR=$(FLOW_DIR)/pictures \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/routed_picture.tcl RUN_LOG_NAME_STEM=routed_picture

# Smaller copies of the routed and congestion pictures for the run records (ImageMagick)
.PHONY: runs-pictures
runs-pictures: pictures-routed
	convert $(FLOW_DIR)/pictures/routed.png -resize 900x -colors 64 runs/route_final.png
	convert $(FLOW_DIR)/pictures/global_route_congestion.png -resize 900x -colors 64 runs/route_final_congestion.png

# Feed points of the chip grid for the sign-off drop analysis, from the block's straps
.PHONY: power-sources
power-sources: floorplan
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  CHECK_ODB=$(RESULTS)/2_floorplan.odb POWER_SOURCES=$(ROOT)/signoff/hsr_power.toml

# ---------------------------------------------------------------------------
# Flow checks
# ---------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_place.odb
CELL_GROWTH ?=
MODES := flow func shift

.PHONY: check-placed check-placed-selftest check-floorplan check-floorplan-selftest check-withdrawn \
  check-withdrawn-selftest clock-report clock-report-selftest reset-paths reset-paths-selftest

# Constraints in every mode, macros and supplies
check-placed:
	for mode in $(MODES); do \
	  SIGNOFF_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    CHECK_ODB=$(CHECK_ODB) || exit 1; \
	done

check-placed-selftest:
	mkdir -p $(FLOW_DIR)/selftest
	@if $(MAKE) --no-print-directory check-placed CHECK_ODB=$(RESULTS)/3_3_place_gp.odb \
	    FLOW_ARGS="$(FLOW_ARGS) HSR_SDC=$(ROOT)/tests/cases/unmatched_port.sdc" | tee $(FLOW_DIR)/selftest/check_placed.log; then \
	  echo "check-placed-selftest: a budget on a missing port passed"; exit 1; \
	fi
	grep -q "^FAIL constraints: 1 warnings" $(FLOW_DIR)/selftest/check_placed.log
	@echo "check-placed-selftest: a budget on a missing port failed as it must"

# Floorplan and scan targets of the placed design
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CHECK_ODB) \
	  CELL_GROWTH=$(CELL_GROWTH)

check-floorplan-selftest:
	mkdir -p $(FLOW_DIR)/selftest
	@if $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb \
	    FLOW_ARGS="$(FLOW_ARGS) MAX_ROUTING_LAYER=TopMetal2" \
	    | tee $(FLOW_DIR)/selftest/check_floorplan.log; then \
	  echo "check-floorplan-selftest: a top layer of TopMetal2 passed"; exit 1; \
	fi
	grep -q "^FAIL routing layers: MAX_ROUTING_LAYER is TopMetal2" $(FLOW_DIR)/selftest/check_floorplan.log
	@echo "check-floorplan-selftest: a top layer of TopMetal2 failed as it must"

# Move the driver of sector7_valid 600 um from its pin in a copy of the placed database, and require the
# moved port's own line and distance, not only a failure
.PHONY: check-ports-selftest
check-ports-selftest:
	mkdir -p $(FLOW_DIR)/selftest
	$(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/port_driver_moved.tcl RUN_LOG_NAME_STEM=check_ports_selftest_edit \
	  SOURCE_ODB=$(RESULTS)/3_3_place_gp.odb OUTPUT_ODB=$(FLOW_DIR)/selftest/port_driver_moved.odb
	@if $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FLOW_DIR)/selftest/port_driver_moved.odb \
	    FLOW_ARGS="$(FLOW_ARGS) PORT_OFFENDERS=2000" | tee $(FLOW_DIR)/selftest/check_ports.log; then \
	  echo "check-ports-selftest: an output driver 600 um from its pin passed"; exit 1; \
	fi
	grep -q "^FAIL port distance: " $(FLOW_DIR)/selftest/check_ports.log
	awk '$$1 == "sector7_valid" && $$3 == "um" && $$2 >= 590 { found = 1 } END { exit !found }' \
	  $(FLOW_DIR)/selftest/check_ports.log
	@echo "check-ports-selftest: an output driver 600 um from its pin failed as it must"

# SRAM clock offset, and clock arrival at the port registers, in each mode at each corner
# CLOCK_SPEF names one file for each corner, with CORNER in place of the corner's name, or none for the
# placement estimate. On the final layout it is the views' extraction, scaled to each corner as the
# sign-off scales its own: the flow's 6_final.spef is nominal and read lane 2's SRAM clock advance on run
# rc10 0.022 ns short of the sign-off's extraction.
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
clock-report:
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/report_clock.tcl \
	      RUN_LOG_NAME_STEM=clock_report_$${mode}_$$corner CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(subst CORNER,$$corner,$(CLOCK_SPEF)) \
	      REPORT_CORNER=$$corner || status=1; \
	  done; \
	done; \
	exit $$status

clock-report-selftest:
	mkdir -p $(FLOW_DIR)/selftest
	@if SIGNOFF_MODE=func $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/report_clock.tcl RUN_LOG_NAME_STEM=clock_report_selftest \
	    CHECK_ODB=$(RESULTS)/3_place.odb REPORT_CORNER=slow | tee $(FLOW_DIR)/selftest/clock_report.log; then \
	  echo "clock-report-selftest: a design without a clock tree passed"; exit 1; \
	fi
	grep -q "^FAIL SRAM clock offset" $(FLOW_DIR)/selftest/clock_report.log
	@echo "clock-report-selftest: a design without a clock tree failed as it must"

# Reset paths into the table SRAMs, with the clear and preset arcs enabled, at each corner
RESET_PATHS_ODB ?= $(RESULTS)/6_final.odb
RESET_PATHS_SPEF ?= $(ROOT)/build/views/hsr_CORNER.spef
reset-paths:
	status=0; \
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_reset_paths.tcl RUN_LOG_NAME_STEM=reset_paths_$$corner \
	    CHECK_ODB=$(RESET_PATHS_ODB) CHECK_SPEF=$(subst CORNER,$$corner,$(RESET_PATHS_SPEF)) REPORT_CORNER=$$corner || status=1; \
	done; \
	exit $$status

# Connect an address pin of lane 0's first SRAM to a flop that the raw reset clears, in a copy of the
# globally placed database, whose lane reset net is not yet buffered
reset-paths-selftest:
	mkdir -p $(FLOW_DIR)/selftest
	$(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/reset_to_sram.tcl RUN_LOG_NAME_STEM=reset_paths_selftest_edit \
	  SOURCE_ODB=$(RESULTS)/3_3_place_gp.odb OUTPUT_ODB=$(FLOW_DIR)/selftest/reset_to_sram.odb
	@if $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_reset_paths.tcl RUN_LOG_NAME_STEM=reset_paths_selftest \
	    CHECK_ODB=$(FLOW_DIR)/selftest/reset_to_sram.odb CHECK_SPEF= REPORT_CORNER=slow \
	    | tee $(FLOW_DIR)/selftest/reset_paths.log; then \
	  echo "reset-paths-selftest: an SRAM address driven by a flop on the raw reset passed"; exit 1; \
	fi
	grep -q "^FAIL SRAM inputs: u_lane_0.u_bank_0.u_macro/A_ADDR\[0\] is reached from the reset input rst_n" \
	  $(FLOW_DIR)/selftest/reset_paths.log
	grep -q "^FAIL SRAM inputs: u_lane_0.u_bank_0.u_macro/A_ADDR\[0\] is reached through a clear or set pin" \
	  $(FLOW_DIR)/selftest/reset_paths.log
	grep -q "^FAIL lane reset to snapshot hold: worst setup slack" $(FLOW_DIR)/selftest/reset_paths.log
	@echo "reset-paths-selftest: an SRAM address driven by a flop on the raw reset, and the unbuffered lane reset into the snapshot hold registers, failed as they must"

# Signal nets routed over the SRAMs, each with its reason
CROSSINGS_ODB ?= $(RESULTS)/6_final.odb
.PHONY: macro-crossings macro-crossings-selftest
macro-crossings:
	openroad -python -exit scripts/macro_crossings.py $(CROSSINGS_ODB) --output $(REPORTS)/macro_crossings.tsv \
	  --reasons flow/macro_crossing_reasons.tsv

macro-crossings-selftest:
	mkdir -p $(FLOW_DIR)/selftest
	openroad -python -exit tests/plant_crossing.py $(CROSSINGS_ODB) $(FLOW_DIR)/selftest/planted_crossing.odb
	@if openroad -python -exit scripts/macro_crossings.py $(FLOW_DIR)/selftest/planted_crossing.odb \
	    --output $(FLOW_DIR)/selftest/macro_crossings.tsv | tee $(FLOW_DIR)/selftest/macro_crossings.log; then \
	  echo "macro-crossings-selftest: a net routed straight across an SRAM passed"; exit 1; \
	fi
	grep -q "^FAIL macro crossings: .*selftest_crossing" $(FLOW_DIR)/selftest/macro_crossings.log
	printf 'selftest_missing\treason for a net that the layout does not have\n' > $(FLOW_DIR)/selftest/stale_reasons.tsv
	@if openroad -python -exit scripts/macro_crossings.py $(CROSSINGS_ODB) --output $(FLOW_DIR)/selftest/stale.tsv \
	    --reasons $(FLOW_DIR)/selftest/stale_reasons.tsv | tee $(FLOW_DIR)/selftest/stale_reasons.log; then \
	  echo "macro-crossings-selftest: a reason for a net that crosses no SRAM passed"; exit 1; \
	fi
	grep -q "^FAIL macro crossings: 1 nets of the reasons file cross no SRAM (selftest_missing)" \
	  $(FLOW_DIR)/selftest/stale_reasons.log
	@echo "macro-crossings-selftest: a net routed straight across an SRAM, and a reason for a net that crosses none, failed as they must"

# No view of the withdrawn SRAM in the kit, the netlists, the DEF or the GDS
check-withdrawn:
	$(PYTHON_EXE) scripts/check_withdrawn_macro.py $(KIT_DIR) $(wildcard $(RESULTS)/1_2_yosys.v $(RESULTS)/*.def \
	  $(RESULTS)/6_final.v $(RESULTS)/6_final.gds)

check-withdrawn-selftest:
	mkdir -p $(FLOW_DIR)/selftest
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); top = layout.create_cell('top'); \
	  cell = layout.create_cell('RM_IHPSG13_1P_512x64_c2_bm_bist'); \
	  top.insert(db.CellInstArray(cell.cell_index(), db.Trans())); layout.write(sys.argv[1])" \
	  $(FLOW_DIR)/selftest/withdrawn_macro.gds
	@for case in tests/cases/withdrawn_macro.v $(FLOW_DIR)/selftest/withdrawn_macro.gds; do \
	  if $(PYTHON_EXE) scripts/check_withdrawn_macro.py $$case | tee $(FLOW_DIR)/selftest/withdrawn.log; then \
	    echo "check-withdrawn-selftest: $$case passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$case: names RM_IHPSG13_1P_512x64_c2_bm_bist" $(FLOW_DIR)/selftest/withdrawn.log || exit 1; \
	  echo "check-withdrawn-selftest: $$case failed as it must"; \
	done

# ---------------------------------------------------------------------------
# Verification, protocol models, CI and sign-off
# ---------------------------------------------------------------------------

include make/verification.mk
include make/own_sims.mk
include make/handoff.mk
include model/model.mk
