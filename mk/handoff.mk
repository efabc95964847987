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

# parasitics, one SPEF a corner, with the kit's nominal rules scaled as in
# the ECO's extraction
RCX_RULES = $(PLATFORM_COPY)/IHP_rcx_patterns.rules
HANDOFF_RC_FACTORS = slow 1.12 typ 1.0 fast 0.88
PYTHON_EXE ?= python3
STA = $(shell command -v sta)

# run names and checkout, for the manifest
HANDOFF_LANE_RUN ?= unrecorded
HANDOFF_TOP_RUN ?= unrecorded

# Liberty of the cells and SRAMs at each corner, with the lane's views of
# the hand-off for the top
handoff_libs = $(addprefix $(PLATFORM_COPY)/lib/,$(LATENCY_LIBS_$(1))) $(if $(2),$(2)/vtx_lane_$(1).lib)
handoff_sta_libs = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_STA_LIBS_$(corner)="$(call handoff_libs,$(corner),$(1))")

define handoff_spef
	$(PYTHON_EXE) scripts/spef_functional.py --spef $(HANDOFF_DIR)/work/$(1)_views/$(1)_$(2).spef \
		--out $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef --masters $(HANDOFF_DIR)/work/$(1)_views/physical_masters.txt \
		--liberty $(call handoff_libs,$(2))

endef

# $(1) design, $(2) final results, $(3) abstract and Liberty views, $(4)
# database of the views, $(5) its stage, $(6) logs of the abstract
# sessions, $(7) Liberty of the level's own macros at the slow corner
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)_views $(HANDOFF_DIR)/manifest.sha256
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)_views
	cp $(3)/$(1).lef $(HANDOFF_DIR)/$(1)/
	for corner in $(HANDOFF_CORNERS); do \
		sed "1s/^library ($(1))/library ($(1)_$$corner)/" $(3)/$(1)_$$corner.lib \
			> $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib || exit 1; \
	done
	if [ -f $(2)/6_final.gds ]; then cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds; fi
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_LEVEL=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_DIR)/work/$(1)_views \
		HANDOFF_RC_FACTORS="$(HANDOFF_RC_FACTORS)" RCX_RULES=$(RCX_RULES) \
		$(OPENROAD) -no_init -threads 4 -exit scripts/handoff_extract.tcl > $(HANDOFF_DIR)/work/$(1)_views/extract.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/work/$(1)_views/extract.log; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
	for mode in func shift; do \
		HANDOFF_SDC_ODB=$(4) HANDOFF_SDC_LIBS="$(HANDOFF_SDC_LIBS) $(7)" \
			HANDOFF_SDC_SPEF=$(2)/6_final.spef HANDOFF_SDC_SOURCE=constraints/$(1)_$$mode.sdc \
			HANDOFF_SDC_FILE=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
			$(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/work/sdc_$(1)_$$mode.log 2>&1 \
			|| { cat $(HANDOFF_DIR)/work/sdc_$(1)_$$mode.log; exit 1; }; \
	done
endef

# the read-back check of one level's folder: $(1) folder, $(2) design,
# $(3) stage of the views, $(4) logs of the abstract sessions, $(5) folder
# of the lane's Liberty for the top
define handoff_check
	HANDOFF_LEVEL=$(1) HANDOFF_DESIGN=$(2) HANDOFF_SOURCE=$(3) HANDOFF_ABSTRACT_LOGS="$(4)" \
		TECH_LEF=$(PLATFORM_COPY)/lef/sg13g2_tech.lef OPENROAD=$(OPENROAD) STA=$(STA) PYTHON_EXE=$(PYTHON_EXE) \
		$(call handoff_sta_libs,$(5)) scripts/handoff_check.sh
endef

# lane views come from lane-views, which writes them from the lane's routed
# database unless LANE_ABSTRACT_SOURCE says otherwise
LANE_VIEW_LOG = $(LANE_VIEW_WORK)/logs/ihp-sg13g2/vtx_lane/base/generate_abstract.log
LANE_HANDOFF = $(HANDOFF_DIR)/vtx_lane
TOP_HANDOFF = $(HANDOFF_DIR)/vtx_fitter

# The views are written by the -views targets, which build nothing else, so
# that they can also be written from copies of the final databases.
.PHONY: handoff handoff-lane handoff-top handoff-lane-views handoff-top-views handoff-manifest
handoff-lane: lane-views
	$(MAKE) --no-print-directory handoff-lane-views

handoff-lane-views:
	$(call handoff_level,vtx_lane,$(LANE_VIEW_SOURCE),$(LANE_VIEW_DIR),$(LANE_VIEW_SOURCE)/$(LANE_ABSTRACT_SOURCE).odb,$(LANE_ABSTRACT_SOURCE),$(LANE_VIEW_LOG),)
	cp $(LANE_VIEW_DIR)/vtx_lane_latency.txt $(LANE_HANDOFF)/vtx_lane_port_latency.txt
	PIN_ORDER_ODB=$(LANE_VIEW_SOURCE)/6_final.odb PIN_ORDER_FILE=$(LANE_HANDOFF)/vtx_lane.pins \
		PIN_ORDER_SDC_FUNC=$(LANE_HANDOFF)/vtx_lane_func.sdc PIN_ORDER_SDC_SHIFT=$(LANE_HANDOFF)/vtx_lane_shift.sdc \
		$(OPENROAD) -no_init -exit scripts/pin_order.tcl
	$(PYTHON_EXE) scripts/scan_chains.py --netlist $(LANE_HANDOFF)/vtx_lane.v --design vtx_lane \
		> $(LANE_HANDOFF)/vtx_lane_scan_chains.txt
	$(call handoff_check,$(LANE_HANDOFF),vtx_lane,$(LANE_ABSTRACT_SOURCE),$(LANE_VIEW_LOG),)

# the top's abstract is made into the chip's block view: obstructions over
# the whole outline, the TopMetal2 straps open and antenna areas at the pins
TOP_ABSTRACT_LEFS = $(PLATFORM_COPY)/lef/sg13g2_stdcell.lef $(PLATFORM_COPY)/lef/$(TOP_SRAM).lef \
	$(LANE_VIEW_DIR)/vtx_lane.lef
PASS_THROUGH_REPORT = $(HANDOFF_DIR)/work/vtx_fitter_views/pass_through.txt

handoff-top: lane-views $(TOP_ABSTRACT_STAGE) $(TOP_VIEW_DIR)/vtx_fitter.lef
	$(MAKE) --no-print-directory handoff-top-views

handoff-top-views:
	$(call handoff_level,vtx_fitter,$(TOP_FINAL_RESULTS),$(TOP_VIEW_DIR),$(TOP_FINAL_RESULTS)/$(TOP_ABSTRACT_SOURCE).odb,$(TOP_ABSTRACT_SOURCE),$(addprefix $(TOP_VIEW_DIR)/generate_abstract_,$(addsuffix .log,$(HANDOFF_CORNERS))),$(LANE_HANDOFF)/vtx_lane_slow.lib)
	$(PYTHON_EXE) scripts/block_abstract.py --lef $(TOP_VIEW_DIR)/vtx_fitter.lef --out $(TOP_HANDOFF)/vtx_fitter.lef \
		--netlist $(TOP_HANDOFF)/vtx_fitter_physical.v --cell-lef $(TOP_ABSTRACT_LEFS)
	HANDOFF_STA_DESIGN=vtx_fitter HANDOFF_STA_CORNERS="$(HANDOFF_CORNERS)" \
		HANDOFF_STA_NETLIST=$(TOP_HANDOFF)/vtx_fitter.v HANDOFF_STA_SDC=$(TOP_HANDOFF)/vtx_fitter_func.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_STA_SPEF_$(corner)=$(TOP_HANDOFF)/vtx_fitter_$(corner).spef) \
		$(call handoff_sta_libs,$(LANE_HANDOFF)) HANDOFF_STA_PASS=$(PASS_THROUGH_REPORT) \
		$(STA) -no_init -exit scripts/handoff_sta.tcl > $(PASS_THROUGH_REPORT).log 2>&1 \
		|| { cat $(PASS_THROUGH_REPORT).log; exit 1; }
	cat $(PASS_THROUGH_REPORT)
	PIN_ORDER_ODB=$(TOP_FINAL_RESULTS)/6_final.odb PIN_ORDER_FILE=$(TOP_HANDOFF)/vtx_fitter.pins \
		PIN_ORDER_SDC_FUNC=$(TOP_HANDOFF)/vtx_fitter_func.sdc PIN_ORDER_SDC_SHIFT=$(TOP_HANDOFF)/vtx_fitter_shift.sdc \
		PIN_ORDER_NOTES="link_formatter $(PASS_THROUGH_REPORT)" \
		$(OPENROAD) -no_init -exit scripts/pin_order.tcl
	$(PYTHON_EXE) scripts/scan_chains.py --netlist $(TOP_HANDOFF)/vtx_fitter.v --design vtx_fitter \
		--lane-netlist $(LANE_HANDOFF)/vtx_lane.v > $(TOP_HANDOFF)/vtx_fitter_scan_chains.txt
	$(call handoff_check,$(TOP_HANDOFF),vtx_fitter,$(TOP_ABSTRACT_SOURCE),$(addprefix $(TOP_VIEW_DIR)/generate_abstract_,$(addsuffix .log,$(HANDOFF_CORNERS))),$(LANE_HANDOFF))

# the manifest also names the checkout and the runs that the views come from
handoff: handoff-lane handoff-top
	$(MAKE) --no-print-directory handoff-manifest

handoff-manifest:
	rm -f $(HANDOFF_DIR)/manifest.sha256
	commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	{ \
		echo "# commit $$commit"; \
		echo "# vtx_lane run $(HANDOFF_LANE_RUN)"; \
		echo "# vtx_fitter run $(HANDOFF_TOP_RUN)"; \
		cd $(HANDOFF_DIR) && find vtx_lane vtx_fitter -type f | LC_ALL=C sort | xargs sha256sum; \
	} > $(HANDOFF_DIR)/manifest.sha256.partial
	mv $(HANDOFF_DIR)/manifest.sha256.partial $(HANDOFF_DIR)/manifest.sha256
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF_DIR)/manifest.sha256) files in $(HANDOFF_DIR)/manifest.sha256"

# each hand-off check must fail on a scratch copy of one level's hand-off
# folder with one defect, and name the defect in its FAIL line (a + in the
# expected text stands for a space). The copies are judged as views of the
# routed level.
HANDOFF_DEFECT_DIR = $(HANDOFF_DIR)/defects
HANDOFF_DEFECTS = same_name:vtx_lane:STA-1140 \
	missing_view:vtx_lane:vtx_lane_shift.sdc \
	estimated_parasitics:vtx_lane:estimated \
	stale_source:vtx_lane:written \
	pin_wrong_edge:vtx_fitter:cand_data[0]+lies+on+the+east+edge \
	pin_direction:vtx_lane:in_last+is+output \
	pin_missing:vtx_lane:no+pin+for+port+stat_busy \
	liberty_pin_removed:vtx_lane:vtx_lane_typ.lib+has+no+pin+stat_free \
	liberty_arc_removed:vtx_lane:vtx_lane_slow.lib+has+no+arc+or+check+against+a+clock+at+1+pins:+in_last \
	gds_renamed:vtx_lane:top+cells+vtx_lane_old \
	gds_outline:vtx_lane:vtx_lane.gds+spans \
	sdc_missing_port:vtx_lane:vtx_lane_func.sdc+read+in+OpenSTA \
	obstruction_short:vtx_fitter:obstruction+on+Metal1+does+not+cover \
	supply_layer:vtx_fitter:supply+pin+VDD+is+on+TopMetal1 \
	latency_missing:vtx_lane:latency+at+the+fast+corner

.PHONY: handoff-defects
handoff-defects:
	rm -rf $(HANDOFF_DEFECT_DIR)
	mkdir -p $(HANDOFF_DEFECT_DIR)
	for entry in $(HANDOFF_DEFECTS); do \
		defect=$${entry%%:*}; \
		rest=$${entry#*:}; \
		design=$${rest%%:*}; \
		expected=$$(echo "$${rest#*:}" | tr + ' '); \
		folder=$(HANDOFF_DEFECT_DIR)/$$defect; \
		log=$$folder.log; \
		if [ $$design = vtx_lane ]; then abstract_log=$(LANE_VIEW_LOG); \
		else abstract_log=$(TOP_VIEW_DIR)/generate_abstract_slow.log; fi; \
		PYTHON_EXE=$(PYTHON_EXE) tests/cases/handoff_defects.sh $$defect $(HANDOFF_DIR)/$$design $$abstract_log $$folder \
			> $$log 2>&1 || { cat $$log; exit 1; }; \
		if [ $$design = vtx_lane ]; then \
			$(call handoff_check,$$folder/vtx_lane,vtx_lane,6_final,$$folder/generate_abstract.log,) >> $$log 2>&1; \
		else \
			$(call handoff_check,$$folder/vtx_fitter,vtx_fitter,6_final,$$folder/generate_abstract.log,$(LANE_HANDOFF)) >> $$log 2>&1; \
		fi; \
		status=$$?; \
		if [ $$status -eq 0 ]; then \
			echo "$$defect: the hand-off check passed a folder that it should fail"; \
			exit 1; \
		fi; \
		if ! grep "FAIL:" $$log | grep -qF -- "$$expected"; then \
			echo "$$defect: the hand-off check failed, but no FAIL line names $$expected:"; \
			grep "FAIL:" $$log; \
			exit 1; \
		fi; \
		echo "$$defect: the hand-off check failed:"; \
		grep "FAIL:" $$log | grep -F -- "$$expected"; \
	done
