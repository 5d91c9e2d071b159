# Views for chip integration

VIEWS_DIR := $(ROOT)/build/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEWS_SOURCE ?= the layout of commit $(shell git -C $(ROOT) rev-parse --short HEAD)
SIGNOFF_REPORT ?= $(ROOT)/$(SIGNOFF_OUT)/full/report.json

.PHONY: views write-views integration-figures check-views check-views-selftest

views: gds
	$(MAKE) --no-print-directory write-views

# Write every view from the final database as it stands, without running the flow
write-views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/reports
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=views_abstract VIEWS_DIR=$(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  SIGNOFF_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    VIEWS_DIR=$(VIEWS_DIR) || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/hsr.gds
	cp flow/pin_order.cfg $(VIEWS_DIR)/hsr_pin_order.cfg
	$(PYTHON_EXE) scripts/check_withdrawn_macro.py $(VIEWS_DIR)/hsr.gds $(VIEWS_DIR)/hsr.v
	$(MAKE) --no-print-directory integration-figures
	@echo "views: written to $(VIEWS_DIR)"

# Figures of the integration notes from the views
# The clock report fails while the SRAM clock advance is short of its plan, which the notes then show,
# so only a report that stops before its last line stops the figures.
integration-figures:
	for corner in $(VIEW_CORNERS); do \
	  SIGNOFF_MODE=func $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/report_clock.tcl RUN_LOG_NAME_STEM=views_clock_$$corner \
	    CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SPEF=$(VIEWS_DIR)/hsr_$$corner.spef REPORT_CORNER=$$corner \
	    > $(VIEWS_DIR)/reports/clock_$$corner.log; \
	  grep "^report_clock: [0-9]* failed" $(VIEWS_DIR)/reports/clock_$$corner.log \
	    || { echo "views: the clock report of the $$corner corner did not finish"; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/integration_figures.py --views $(VIEWS_DIR) --pin-order flow/pin_order.cfg \
	  --power signoff/hsr_power.toml --signoff-report $(SIGNOFF_REPORT) --database $(RESULTS)/6_final.odb \
	  --source "$(VIEWS_SOURCE)" \
	  --output doc/integration_figures.inc

# Read-back check of the views
VIEW_CHECK_DIR := $(ROOT)/build/views_check
VIEW_LIBRARIES = slow=$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); \
  fast=$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
VIEW_CHECK = $(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_DIR) --database $(RESULTS)/6_final.odb \
  --constraints constraints/hsr.sdc --pin-order flow/pin_order.cfg --tech-lef $(KIT_DIR)/lef/sg13g2_tech.lef \
  --libraries slow "$$slow" --libraries fast "$$fast"

check-views:
	$(VIEW_LIBRARIES); $(VIEW_CHECK) --out $(VIEW_CHECK_DIR)

# Move a pin to the wrong edge, scale a clock-to-output and slow the clock, and expect each to fail
check-views-selftest:
	mkdir -p $(VIEW_CHECK_DIR)/selftest
	@$(VIEW_LIBRARIES); \
	for damage in lef liberty sdc; do \
	  if $(VIEW_CHECK) --break $$damage --out $(VIEW_CHECK_DIR)/selftest/$$damage \
	      | tee $(VIEW_CHECK_DIR)/selftest/$$damage.log; then \
	    echo "check-views-selftest: a damaged $$damage view passed"; exit 1; \
	  fi; \
	done
	grep -q "^FAIL lef: west lane0: 1 pins off the west edge: hit0_data\[0\] on north" $(VIEW_CHECK_DIR)/selftest/lef.log
	grep -q "^FAIL liberty slow: sector0_valid setup slack" $(VIEW_CHECK_DIR)/selftest/liberty.log
	grep -q "^FAIL sdc func slow: worst setup slack" $(VIEW_CHECK_DIR)/selftest/sdc.log
	@echo "check-views-selftest: the moved pin, the scaled arc and the slowed clock failed as they must"
