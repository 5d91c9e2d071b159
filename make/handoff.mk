# Views for chip integration

VIEWS_DIR := $(ROOT)/build/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift

.PHONY: views write-views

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
	@echo "views: written to $(VIEWS_DIR)"
