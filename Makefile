FLOW_HOME ?= /opt/orfs/flow
BUILD = $(CURDIR)/build

OPENROAD = $(shell command -v openroad)
YOSYS = $(shell command -v yosys)

# technology
PLATFORM_SOURCE = $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_COPY = $(BUILD)/platform/ihp-sg13g2
WITHDRAWN_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist

# lane partition
LANE_FLOW = $(CURDIR)/flow/vtx_lane
LANE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC = constraints/vtx_lane_flow.sdc
LANE_WORK = $(BUILD)/vtx_lane
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/vtx_lane/base
LANE_KEYS = $(LANE_WORK)/keys

LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(LANE_FLOW)/config.mk \
	WORK_HOME=$(LANE_WORK) \
	PLATFORM_DIR=$(PLATFORM_COPY) \
	LANE_RTL="$(abspath $(LANE_RTL))" \
	LANE_SDC=$(abspath $(LANE_SDC)) \
	OPENROAD_EXE=$(OPENROAD) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(YOSYS)

STAGE = scripts/flow_stage.sh $(LANE_KEYS)

.PHONY: platform
platform: $(PLATFORM_COPY)/manifest.sha256
	@if find $(PLATFORM_COPY) -name '*$(WITHDRAWN_SRAM)*' | grep .; then \
		echo "platform: views of the withdrawn $(WITHDRAWN_SRAM) are still in $(PLATFORM_COPY)"; \
		exit 1; \
	fi

# the memory release withdraws the 1024x64 shape, so the flow runs on a copy
# of the platform without any of its views. the macros' Liberty gives their
# 64 fF output limit in farads against a unit of pF, which the resizer reads
# as zero (RSZ-0169), so the copy states it in pF.
$(PLATFORM_COPY)/manifest.sha256:
	rm -rf $(PLATFORM_COPY) $(PLATFORM_COPY).partial
	mkdir -p $$(readlink -f $(BUILD))/platform
	cp -r $(PLATFORM_SOURCE) $(PLATFORM_COPY).partial
	find $(PLATFORM_COPY).partial -name '*$(WITHDRAWN_SRAM)*' -print -delete
	sed -i 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' \
		$(PLATFORM_COPY).partial/lib/RM_IHPSG13_*.lib
	cd $(PLATFORM_COPY).partial && find . -type f | sort | xargs sha256sum > manifest.sha256
	mv $(PLATFORM_COPY).partial $(PLATFORM_COPY)

$(LANE_KEYS)/tools.txt: FORCE
	@mkdir -p $(LANE_KEYS)
	@new=$@.$$$$; { $(OPENROAD) -version; $(YOSYS) -V; } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# lane stages
.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final
lane-synth: platform $(LANE_KEYS)/tools.txt
	$(STAGE) synth - $(LANE_RESULTS)/1_synth.odb \
		$(LANE_RTL) $(LANE_SDC) $(LANE_FLOW)/config.mk \
		$(PLATFORM_COPY)/manifest.sha256 $(LANE_KEYS)/tools.txt \
		-- $(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

lane-floorplan: lane-synth
	$(STAGE) floorplan synth $(LANE_RESULTS)/2_floorplan.odb \
		$(addprefix $(LANE_FLOW)/,floorplan.mk die_area.tcl scan_replace.tcl floorplan.tcl \
			make_tracks.tcl fastroute.tcl pdn.tcl pins.tcl) $(CURDIR)/flow/common/set_rc.tcl \
		-- $(LANE_ORFS) do-floorplan

lane-place: lane-floorplan
	$(STAGE) place floorplan $(LANE_RESULTS)/3_place.odb \
		$(addprefix $(LANE_FLOW)/,place.mk scan_stitch.tcl port_buffers.tcl detail_place.tcl) \
		-- $(LANE_ORFS) do-place

# global placement alone, which CI judges
.PHONY: lane-global-place
lane-global-place: lane-floorplan
	$(STAGE) global_place floorplan $(LANE_RESULTS)/3_3_place_gp.odb \
		$(addprefix $(LANE_FLOW)/,place.mk scan_stitch.tcl) \
		-- $(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

lane-cts: lane-place
	$(STAGE) cts place $(LANE_RESULTS)/4_cts.odb \
		$(LANE_FLOW)/cts.mk $(addprefix $(CURDIR)/flow/common/,post_cts.tcl clock_fanout.tcl set_rc.tcl) \
		-- $(LANE_ORFS) do-cts

lane-route: lane-cts
	$(STAGE) route cts $(LANE_RESULTS)/5_route.odb \
		$(addprefix $(LANE_FLOW)/,route.mk global_route.tcl) \
		-- $(LANE_ORFS) do-route

lane-final: lane-route
	$(STAGE) final route $(LANE_RESULTS)/6_final.gds \
		$(LANE_FLOW)/route.mk \
		-- $(LANE_ORFS) do-finish do-gds

# ECO of one level: $(1) flow command, $(2) routed results, $(3) ECO
# results, $(4) its logs and reports, $(5) flow SDC, $(6) ECO script. Each round repairs the
# routed database of the round before against its own extraction, and the
# rounds stop once a round finds nothing to repair. The last round only
# judges. The lane of L6 still missed hold by 0.005 ns at a bank input after
# three, where a hold buffer of round 3 met its margin on the estimated wire
# and lost it once routed.
# Where no round is clean, the database that the best round judged is kept,
# not the last one: in the release run of b014aca round 4 met setup by
# 0.071 ns and the repairs of round 4 ended at 0.021 ns.
ECO_ROUNDS ?= 5
ECO_ELECTRICAL ?= 1

define eco_steps
	rm -rf $(3) $(4)
	mkdir -p $(3) $(4)
	cp $(addprefix $(2)/,6_final.odb 6_final.sdc) $(3)/
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		$(1) FLOW_VARIANT=eco NUM_CORES=8 \
			run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract_$$round || exit 1; \
		cp $(3)/6_final.odb $(3)/6_0_eco_judged_$$round.odb; \
		cp $(3)/6_final.sdc $(3)/6_0_eco_judged_$$round.sdc; \
		$(1) FLOW_VARIANT=eco NUM_CORES=8 FLOW_CTS_SDC=$(abspath $(5)) ECO_ROUND=$$round ECO_ELECTRICAL=$(ECO_ELECTRICAL) \
			ECO_JUDGE_ROUND=$(ECO_ROUNDS) \
			run RUN_SCRIPT=$(6) RUN_LOG_NAME_STEM=6_0_eco_$$round || exit 1; \
		if [ -f $(3)/6_0_eco_clean ]; then break; fi; \
		if [ $$round -lt $(ECO_ROUNDS) ]; then \
			mv $(3)/6_1_fill.odb $(3)/6_final.odb; \
			mv $(3)/6_1_fill.sdc $(3)/6_final.sdc; \
		fi; \
	done
	scores=$(subst /results/,/reports/,$(3))/6_0_eco_scores.txt; \
	best=$$(sort -k2,2n -k3,3gr $$scores | head -n 1 | cut -d ' ' -f 1); \
	if [ -z "$$best" ]; then echo "eco: no judged round in $$scores"; exit 1; fi; \
	echo "eco: the database judged in round $$best is kept"; \
	cp $(3)/6_0_eco_judged_$$best.odb $(3)/6_1_fill.odb; \
	cp $(3)/6_0_eco_judged_$$best.sdc $(3)/6_1_fill.sdc; \
	echo "kept round $$best" >> $(subst /results/,/reports/,$(3))/6_0_eco_rounds.txt
	rm -f $(3)/6_0_eco_judged_*
	$(1) FLOW_VARIANT=eco do-6_report do-gds
endef
# The ECO repairs timing and fanout against the extracted wires of the
# routed lane, routes the touched nets again and streams a new GDS.
LANE_ECO_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/vtx_lane/eco
LANE_ECO_DIRS = $(addsuffix /ihp-sg13g2/vtx_lane/eco,$(addprefix $(LANE_WORK)/,logs reports))
LANE_FINAL_RESULTS = $(LANE_ECO_RESULTS)

.PHONY: lane-eco lane-eco-steps
lane-eco: lane-final
	$(STAGE) eco final $(LANE_ECO_RESULTS)/6_final.gds $(addprefix $(CURDIR)/flow/common/,eco_extract.tcl eco.tcl capacitance_ratio.tcl eco_sizing.tcl) \
		ECO_ROUNDS=$(ECO_ROUNDS) ECO_ELECTRICAL=$(ECO_ELECTRICAL) \
		-- $(MAKE) --no-print-directory lane-eco-steps

lane-eco-steps:
	$(call eco_steps,$(LANE_ORFS),$(LANE_RESULTS),$(LANE_ECO_RESULTS),$(LANE_ECO_DIRS),$(LANE_SDC),$(CURDIR)/flow/common/eco.tcl)

# checks on the placed lane
LANE_CHECK_ODB = $(LANE_RESULTS)/3_place.odb
LANE_CHECK_SDC = $(LANE_SDC)
LANE_CHECK_LEGAL = 1

# CI takes the lane through global placement, where the cells are not yet
# legal, so check_placement is left to the full flow there
.PHONY: ci-flow check-withdrawn check-placed check-floorplan
ci-flow: lane-global-place
	$(MAKE) --no-print-directory check-withdrawn check-placed check-floorplan \
		LANE_CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb LANE_CHECK_LEGAL=0

check-withdrawn:
	python3 scripts/check_withdrawn_sram.py $(LANE_RESULTS)/1_2_yosys.v

check-placed check-floorplan: check-%:
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_$*.tcl RUN_LOG_NAME_STEM=$(or $(LANE_CHECK_LOG),check_$*) \
		LANE_CHECK_ODB=$(abspath $(LANE_CHECK_ODB)) LANE_CHECK_SDC=$(abspath $(LANE_CHECK_SDC)) \
		LANE_CHECK_LEGAL=$(LANE_CHECK_LEGAL)

# each check must fail on the netlist and the SDCs in tests/cases, and on
# scratch copies of the placed lane with one defect each
LANE_DEFECTS = macro_overlap:placed macro_off_grid:placed supply_open:placed \
	bank_orient:floorplan bank_not_flush:floorplan pin_north:floorplan pin_layer:floorplan \
	chain_break:floorplan keep_out:floorplan utilization:floorplan routing_layer:floorplan \
	supply_pin_layer:floorplan

.PHONY: check-defects
check-defects:
	! python3 scripts/check_withdrawn_sram.py tests/cases/withdrawn_sram.v
	! $(MAKE) --no-print-directory check-placed LANE_CHECK_SDC=tests/cases/lane_unmatched.sdc \
		LANE_CHECK_LOG=defect_unmatched_sdc
	! $(MAKE) --no-print-directory check-placed LANE_CHECK_SDC=tests/cases/lane_clock_only.sdc \
		LANE_CHECK_LOG=defect_clock_only_sdc
	mkdir -p $(LANE_WORK)/defects
	for entry in $(LANE_DEFECTS); do \
		defect=$${entry%:*}; \
		check=$${entry#*:}; \
		log=$(LANE_WORK)/defects/$$defect.log; \
		LANE_DEFECT=$$defect LANE_DEFECT_SOURCE=$(LANE_RESULTS)/3_place.odb \
			LANE_DEFECT_ODB=$(LANE_WORK)/defects/$$defect.odb \
			$(OPENROAD) -no_init -exit tests/cases/lane_defects.tcl > $$log 2>&1 || exit 1; \
		if $(MAKE) --no-print-directory check-$$check LANE_CHECK_LOG=defect_$$defect \
			LANE_CHECK_ODB=$(LANE_WORK)/defects/$$defect.odb >> $$log 2>&1; then \
			echo "$$defect: check-$$check passed a lane that it should fail"; \
			exit 1; \
		fi; \
		echo "$$defect: check-$$check failed:"; \
		grep "FAIL:" $$log; \
	done

# landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: FORCE
FORCE:

include flow/vtx_fitter/top.mk

# sign-off scripts, gate-level simulations and hand-off views
-include $(sort $(wildcard mk/*.mk))
