HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast

# top abstract
# written like the lane's, one corner a session and from an SDC without
# driving cells. The sessions run in a work folder of their own, because the
# stripped SDC must not replace the flow's.
TOP_ABSTRACT_SOURCE ?= 6_final
TOP_ABSTRACT_STAGE ?= top-eco
TOP_VIEW_DIR = $(HANDOFF_DIR)/work/vtx_fitter
TOP_VIEW_WORK = $(TOP_VIEW_DIR)/work
TOP_VIEW_RESULTS = $(TOP_VIEW_WORK)/results/ihp-sg13g2/vtx_fitter/base
TOP_VIEW_LOG = $(TOP_VIEW_WORK)/logs/ihp-sg13g2/vtx_fitter/base/generate_abstract.log
TOP_TYP_LIBS = $(PLATFORM_COPY)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_COPY)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib \
	$(LANE_VIEW_DIR)/vtx_lane_typ.lib

$(TOP_VIEW_DIR)/vtx_fitter.lef: $(TOP_FINAL_RESULTS)/$(TOP_ABSTRACT_SOURCE).odb $(LANE_VIEW_DIR)/vtx_lane.lef
	rm -rf $(TOP_VIEW_DIR)
	mkdir -p $(TOP_VIEW_RESULTS)
	cp $< $(TOP_VIEW_RESULTS)/
	grep -v '^set_driving_cell' $(TOP_FINAL_RESULTS)/$(TOP_ABSTRACT_SOURCE).sdc \
		> $(TOP_VIEW_RESULTS)/$(TOP_ABSTRACT_SOURCE).sdc
	if [ -f $(TOP_FINAL_RESULTS)/$(TOP_ABSTRACT_SOURCE).spef ]; then \
		cp $(TOP_FINAL_RESULTS)/$(TOP_ABSTRACT_SOURCE).spef $(TOP_VIEW_RESULTS)/; \
	fi
	for corner in fast typ slow; do \
		$(TOP_ORFS) WORK_HOME=$(TOP_VIEW_WORK) ABSTRACT_SOURCE=$(TOP_ABSTRACT_SOURCE) \
			TYP_LIB_FILES="$(TOP_TYP_LIBS)" CORNERS=$$corner do-generate_abstract || exit 1; \
		cp $(TOP_VIEW_RESULTS)/vtx_fitter_$$corner.lib $(TOP_VIEW_DIR)/; \
		cp $(TOP_VIEW_LOG) $(TOP_VIEW_DIR)/generate_abstract_$$corner.log; \
	done
	cp $(TOP_VIEW_RESULTS)/vtx_fitter.lef $@

# one level's views
# each corner's Liberty is renamed after its corner, because OpenSTA warns
# (STA-1140) when three share one name and many tools tell libraries apart by
# name. A missing layout file is left to the check, which lists every gap at
# once.
# the slow corner's Liberty, for the SDC sessions; $(7) adds a level's macros
HANDOFF_SDC_LIBS = $(PLATFORM_COPY)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_COPY)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib

define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/manifest.sha256
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(3)/$(1).lef $(HANDOFF_DIR)/$(1)/
	for corner in $(HANDOFF_CORNERS); do \
		sed "1s/^library ($(1))/library ($(1)_$$corner)/" $(3)/$(1)_$$corner.lib \
			> $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib || exit 1; \
	done
	for view in gds v spef; do \
		if [ -f $(2)/6_final.$$view ]; then cp $(2)/6_final.$$view $(HANDOFF_DIR)/$(1)/$(1).$$view; fi; \
	done
	for mode in func shift; do \
		HANDOFF_SDC_ODB=$(4) HANDOFF_SDC_LIBS="$(HANDOFF_SDC_LIBS) $(7)" \
			HANDOFF_SDC_SPEF=$(2)/6_final.spef HANDOFF_SDC_SOURCE=constraints/$(1)_$$mode.sdc \
			HANDOFF_SDC_FILE=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
			$(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/work/sdc_$(1)_$$mode.log 2>&1 \
			|| { cat $(HANDOFF_DIR)/work/sdc_$(1)_$$mode.log; exit 1; }; \
	done
	PIN_ORDER_ODB=$(4) PIN_ORDER_FILE=$(HANDOFF_DIR)/$(1)/$(1).pins \
		$(OPENROAD) -no_init -exit scripts/pin_order.tcl
	HANDOFF_LEVEL=$(HANDOFF_DIR)/$(1) HANDOFF_DESIGN=$(1) HANDOFF_SOURCE=$(5) \
		HANDOFF_ABSTRACT_LOGS="$(6)" TECH_LEF=$(PLATFORM_COPY)/lef/sg13g2_tech.lef \
		$(OPENROAD) -no_init -exit scripts/handoff_check.tcl
endef

# lane views come from lane-views, which writes them from the lane's routed
# database unless LANE_ABSTRACT_SOURCE says otherwise
LANE_VIEW_LOG = $(LANE_VIEW_WORK)/logs/ihp-sg13g2/vtx_lane/base/generate_abstract.log

.PHONY: handoff handoff-lane handoff-top
handoff-lane: lane-views
	$(call handoff_level,vtx_lane,$(LANE_VIEW_SOURCE),$(LANE_VIEW_DIR),$(LANE_VIEW_SOURCE)/$(LANE_ABSTRACT_SOURCE).odb,$(LANE_ABSTRACT_SOURCE),$(LANE_VIEW_LOG),)

handoff-top: lane-views $(TOP_ABSTRACT_STAGE) $(TOP_VIEW_DIR)/vtx_fitter.lef
	$(call handoff_level,vtx_fitter,$(TOP_FINAL_RESULTS),$(TOP_VIEW_DIR),$(TOP_FINAL_RESULTS)/$(TOP_ABSTRACT_SOURCE).odb,$(TOP_ABSTRACT_SOURCE),$(addprefix $(TOP_VIEW_DIR)/generate_abstract_,$(addsuffix .log,$(HANDOFF_CORNERS))),$(LANE_VIEW_DIR)/vtx_lane_slow.lib)

handoff: handoff-lane handoff-top
	rm -f $(HANDOFF_DIR)/manifest.sha256
	cd $(HANDOFF_DIR) && find vtx_lane vtx_fitter -type f | LC_ALL=C sort | xargs sha256sum > manifest.sha256.partial
	mv $(HANDOFF_DIR)/manifest.sha256.partial $(HANDOFF_DIR)/manifest.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/manifest.sha256) files in $(HANDOFF_DIR)/manifest.sha256"

# each hand-off check must fail on a scratch copy of the lane's hand-off
# folder with one defect, and name the defect in its FAIL line. The copies
# are judged as views of the routed lane.
HANDOFF_DEFECT_DIR = $(HANDOFF_DIR)/defects
HANDOFF_DEFECTS = same_name:STA-1140 \
	missing_view:vtx_lane_shift.sdc \
	estimated_parasitics:estimated \
	stale_source:written

.PHONY: handoff-defects
handoff-defects:
	rm -rf $(HANDOFF_DEFECT_DIR)
	mkdir -p $(HANDOFF_DEFECT_DIR)
	for entry in $(HANDOFF_DEFECTS); do \
		defect=$${entry%:*}; \
		expected=$${entry#*:}; \
		folder=$(HANDOFF_DEFECT_DIR)/$$defect; \
		log=$$folder.log; \
		tests/cases/handoff_defects.sh $$defect $(HANDOFF_DIR)/vtx_lane $(LANE_VIEW_LOG) $$folder \
			> $$log 2>&1 || { cat $$log; exit 1; }; \
		if HANDOFF_LEVEL=$$folder/vtx_lane HANDOFF_DESIGN=vtx_lane HANDOFF_SOURCE=6_final \
			HANDOFF_ABSTRACT_LOGS=$$folder/generate_abstract.log \
			TECH_LEF=$(PLATFORM_COPY)/lef/sg13g2_tech.lef \
			$(OPENROAD) -no_init -exit scripts/handoff_check.tcl >> $$log 2>&1; then \
			echo "$$defect: the hand-off check passed a folder that it should fail"; \
			exit 1; \
		fi; \
		if ! grep "FAIL:" $$log | grep -q -- "$$expected"; then \
			echo "$$defect: the hand-off check failed, but no FAIL line names $$expected:"; \
			grep "FAIL:" $$log; \
			exit 1; \
		fi; \
		echo "$$defect: the hand-off check failed:"; \
		grep "FAIL:" $$log | grep -- "$$expected"; \
	done
