TOP_LAYOUT_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
TOP_LAYOUT_LANE_ODB ?= $(LANE_FINAL_RESULTS)/6_final.odb

# the TopMetal2 rule runs in a session of its own, and each session runs
# even when the other fails
.PHONY: check-top-layout
check-top-layout:
	@status=0; \
	TOP_LAYOUT_ODB=$(abspath $(TOP_LAYOUT_ODB)) TOP_LAYOUT_LANE_ODB=$(abspath $(TOP_LAYOUT_LANE_ODB)) \
		$(OPENROAD) -no_init -exit scripts/check_top_layout.tcl || status=1; \
	DESIGN=$(abspath $(TOP_LAYOUT_ODB)) $(OPENROAD) -no_init -exit scripts/check_top_tm2.tcl || status=1; \
	exit $$status

# check-top-layout must fail on scratch copies of the top, or of the lane for
# lane_full, with one defect each, and name the defect in a FAIL line
TOP_LAYOUT_DEFECT_DIR = $(BUILD)/top_layout_defects
TOP_LAYOUT_DEFECTS = pin_edge:cand_valid lane_channel:u_lane1 tm2_close:closer \
	lane_missing:u_lane3 lane_full:utilization

.PHONY: check-top-layout-defects
check-top-layout-defects:
	mkdir -p $(TOP_LAYOUT_DEFECT_DIR)
	for entry in $(TOP_LAYOUT_DEFECTS); do \
		defect=$${entry%:*}; \
		expected=$${entry#*:}; \
		log=$(TOP_LAYOUT_DEFECT_DIR)/$$defect.log; \
		top=$(abspath $(TOP_LAYOUT_ODB)); \
		lane=$(abspath $(TOP_LAYOUT_LANE_ODB)); \
		if [ $$defect = lane_full ]; then lane=$(TOP_LAYOUT_DEFECT_DIR)/$$defect.odb; \
		else top=$(TOP_LAYOUT_DEFECT_DIR)/$$defect.odb; fi; \
		TOP_LAYOUT_DEFECT=$$defect TOP_LAYOUT_DEFECT_TOP=$(abspath $(TOP_LAYOUT_ODB)) \
			TOP_LAYOUT_DEFECT_LANE=$(abspath $(TOP_LAYOUT_LANE_ODB)) \
			TOP_LAYOUT_DEFECT_ODB=$(TOP_LAYOUT_DEFECT_DIR)/$$defect.odb \
			$(OPENROAD) -no_init -exit tests/cases/top_layout_defects.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
		if $(MAKE) --no-print-directory check-top-layout TOP_LAYOUT_ODB=$$top TOP_LAYOUT_LANE_ODB=$$lane \
			>> $$log 2>&1; then \
			echo "$$defect: check-top-layout passed a layout that it should fail"; \
			exit 1; \
		fi; \
		if ! grep "FAIL" $$log | grep -q -- "$$expected"; then \
			echo "$$defect: check-top-layout failed, but no FAIL line names $$expected:"; \
			grep "FAIL" $$log; \
			exit 1; \
		fi; \
		echo "$$defect: check-top-layout failed:"; \
		grep "FAIL" $$log; \
	done
