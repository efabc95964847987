# top level
TOP_FLOW = $(CURDIR)/flow/vtx_fitter
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC = constraints/vtx_fitter_flow.sdc
TOP_WORK = $(BUILD)/vtx_fitter
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vtx_fitter/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/vtx_fitter/base
TOP_KEYS = $(TOP_WORK)/keys
TOP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# lane views
# the top reads the lane as an abstract of the lane's routed database. CI,
# which takes the lane through global placement only, writes them from that
# database, with the floorplan's SDC, which global placement does not rewrite.
LANE_ABSTRACT_SOURCE ?= 6_final
LANE_ABSTRACT_STAGE ?= lane-eco
LANE_VIEW_DIR = $(BUILD)/views/$(LANE_ABSTRACT_SOURCE)
LANE_VIEW_SOURCE = $(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),$(LANE_ECO_RESULTS),$(LANE_RESULTS))
LANE_VIEW_WORK = $(LANE_VIEW_DIR)/work
LANE_VIEW_RESULTS = $(LANE_VIEW_WORK)/results/ihp-sg13g2/vtx_lane/base

LANE_VIEW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(LANE_FLOW)/config.mk \
	WORK_HOME=$(LANE_VIEW_WORK) \
	PLATFORM_DIR=$(PLATFORM_COPY) \
	ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) \
	TYP_LIB_FILES="$(PLATFORM_COPY)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_COPY)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib" \
	OPENROAD_EXE=$(OPENROAD) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(YOSYS)

.PHONY: lane-views
lane-views: platform $(LANE_ABSTRACT_STAGE) $(LANE_VIEW_DIR)/vtx_lane.lef \
	$(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),$(LANE_VIEW_DIR)/vtx_lane_latency.txt)

# Each timing view is written in a session of its own corner. With several
# corners loaded, the fast view gets the slow clock-to-output, which hides
# hold misses at the top. The SDC loses its driving cells, which
# write_timing_model would count into every arc of the clock port.
# The routed lane's views and latency rows are timed with that corner's own
# extraction. Release 1.2 timed every corner with the one nominal
# extraction, so the slow view lacked the max-RC wire delay and the fast
# view the min-RC one.
LANE_VIEW_CORNERS = slow 1.12 typ 1.0 fast 0.88
LANE_VIEW_SPEF = $(LANE_VIEW_WORK)/spef/vtx_lane

$(LANE_VIEW_DIR)/vtx_lane.lef: $(LANE_VIEW_SOURCE)/$(LANE_ABSTRACT_SOURCE).odb flow/common/eco_extract.tcl
	rm -rf $(LANE_VIEW_WORK)
	mkdir -p $(LANE_VIEW_RESULTS) $(dir $(LANE_VIEW_SPEF))
	cp $< $(LANE_VIEW_RESULTS)/
	sdc=$(LANE_VIEW_SOURCE)/$(LANE_ABSTRACT_SOURCE).sdc; \
	if [ ! -f $$sdc ]; then sdc=$(LANE_VIEW_SOURCE)/2_floorplan.sdc; fi; \
	grep -v '^set_driving_cell' $$sdc > $(LANE_VIEW_RESULTS)/$(LANE_ABSTRACT_SOURCE).sdc
	if [ -f $(LANE_VIEW_SOURCE)/$(LANE_ABSTRACT_SOURCE).spef ]; then \
		$(LANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl \
			RUN_LOG_NAME_STEM=6_views_extract EXTRACT_STEM=$(LANE_VIEW_SPEF) \
			EXTRACT_CORNERS="$(LANE_VIEW_CORNERS)" || exit 1; \
	fi
	for corner in fast typ slow; do \
		if [ -f $(LANE_VIEW_SPEF)_$$corner.spef ]; then \
			cp $(LANE_VIEW_SPEF)_$$corner.spef $(LANE_VIEW_RESULTS)/$(LANE_ABSTRACT_SOURCE).spef; \
		fi; \
		$(LANE_VIEW_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
		cp $(LANE_VIEW_RESULTS)/vtx_lane_$$corner.lib $(LANE_VIEW_DIR)/vtx_lane_$$corner.lib; \
	done
	cp $(LANE_VIEW_RESULTS)/vtx_lane.lef $@

# clock latency at the routed lane's stream port registers, which the top's
# tree meets at the boundary, one corner a session. It is timed from the SDC
# without driving cells, as the views are: the top's own buffer drives the
# lane's clock pin, and a driving cell counted here as well put the lanes'
# registers 0.04 to 0.18 ns later than flat timing found them (run T6).
LATENCY_LIBS_slow = sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAM)_slow_1p08V_125C.lib
LATENCY_LIBS_typ = sg13g2_stdcell_typ_1p20V_25C.lib $(TOP_SRAM)_typ_1p20V_25C.lib
LATENCY_LIBS_fast = sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_SRAM)_fast_1p32V_m55C.lib

LATENCY_SLEWS = 0 0.05 0.1 0.2 0.3 0.45 0.6

define latency_corner
	LATENCY_SLEWS="$(LATENCY_SLEWS)" LATENCY_DB=$(LANE_VIEW_SOURCE)/6_final.odb LATENCY_SDC=$(LANE_VIEW_RESULTS)/6_final.sdc \
		LATENCY_SPEF=$(LANE_VIEW_SPEF)_$(1).spef LATENCY_CORNER=$(1) \
		LATENCY_LIBS="$(addprefix $(PLATFORM_COPY)/lib/,$(LATENCY_LIBS_$(1)))" \
		LATENCY_PORTS="in_* out_*" LATENCY_OUT=$(LANE_VIEW_WORK)/latency_$(1).txt \
		$(OPENROAD) -no_init -exit $(CURDIR)/scripts/port_latency.tcl
	cat $(LANE_VIEW_WORK)/latency_$(1).txt >> $@.partial

endef

$(LANE_VIEW_DIR)/vtx_lane_latency.txt: $(LANE_VIEW_DIR)/vtx_lane.lef scripts/port_latency.tcl scripts/port_registers.tcl
	rm -f $@ $@.partial
	$(foreach corner,slow typ fast,$(call latency_corner,$(corner)))
	mv $@.partial $@

# top stages
# the lanes' layout merged into the top's GDS is the lane's final one, also
# when the top was built on views of an earlier lane database
TOP_LANE_GDS ?= $(LANE_ECO_RESULTS)/6_final.gds

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	WORK_HOME=$(TOP_WORK) \
	PLATFORM_DIR=$(PLATFORM_COPY) \
	TOP_RTL="$(abspath $(TOP_RTL))" \
	TOP_SDC=$(abspath $(TOP_SDC)) \
	LANE_VIEWS=$(LANE_VIEW_DIR) \
	LANE_GDS=$(TOP_LANE_GDS) \
	OPENROAD_EXE=$(OPENROAD) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(YOSYS)

TOP_STAGE = scripts/flow_stage.sh $(TOP_KEYS)

$(TOP_KEYS)/tools.txt: FORCE
	@mkdir -p $(TOP_KEYS)
	@new=$@.$$$$; { $(OPENROAD) -version; $(YOSYS) -V; } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
top-synth: lane-views $(TOP_KEYS)/tools.txt
	$(TOP_STAGE) synth - $(TOP_RESULTS)/1_synth.odb \
		$(TOP_RTL) $(TOP_SDC) $(addprefix $(TOP_FLOW)/,config.mk synth_tmr.tcl) \
		$(LANE_VIEW_DIR)/vtx_lane.lef $(LANE_VIEW_DIR)/vtx_lane_slow.lib $(LANE_VIEW_DIR)/vtx_lane_fast.lib \
		$(PLATFORM_COPY)/manifest.sha256 $(TOP_KEYS)/tools.txt \
		-- $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(MAKE) --no-print-directory check-top-tmr

top-floorplan: top-synth
	$(TOP_STAGE) floorplan synth $(TOP_RESULTS)/2_floorplan.odb \
		$(addprefix $(TOP_FLOW)/,floorplan.mk die_area.tcl floorplan.tcl capture.tcl \
			make_tracks.tcl fastroute.tcl pdn.tcl pins.tcl) \
		$(LANE_FLOW)/scan_replace.tcl $(CURDIR)/flow/common/set_rc.tcl \
		-- $(TOP_ORFS) do-floorplan
	$(MAKE) --no-print-directory check-top-tm2

# The report of the placed top runs in the GUI for its pictures, which
# stays open on an error, so it has a time limit.
TOP_SLOW_LIBS = $(PLATFORM_COPY)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_COPY)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
	$(LANE_VIEW_DIR)/vtx_lane_slow.lib

top-place: top-floorplan
	$(TOP_STAGE) place floorplan $(TOP_RESULTS)/3_place.odb \
		$(addprefix $(TOP_FLOW)/,place.mk scan_stitch.tcl resize.tcl lane_inputs.tcl detail_place.tcl) \
		-- $(TOP_ORFS) do-place
	TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) TOP_FLOW=$(TOP_FLOW) \
		PLATFORM_DIR=$(PLATFORM_COPY) TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" QT_QPA_PLATFORM=offscreen \
		timeout 1800 $(OPENROAD) -gui -no_init -threads 4 scripts/top_place_report.tcl
	$(MAKE) --no-print-directory check-top-tmr TMR_NETLIST=$(TOP_RESULTS)/3_place.v

top-cts: top-place
	$(TOP_STAGE) cts place $(TOP_RESULTS)/4_cts.odb \
		$(addprefix $(TOP_FLOW)/,cts.mk lane_clock.tcl lane_latency.tcl gate_balance.tcl sram_clock.tcl) $(addprefix $(CURDIR)/flow/common/,post_cts.tcl clock_fanout.tcl set_rc.tcl) \
		$(LANE_VIEW_DIR)/vtx_lane_latency.txt \
		-- $(TOP_ORFS) do-cts

top-route: top-cts
	$(TOP_STAGE) route cts $(TOP_RESULTS)/5_route.odb \
		$(addprefix $(TOP_FLOW)/,route.mk global_route.tcl) \
		-- $(TOP_ORFS) do-route

# the lanes' layout is merged into the top's GDS
top-final: top-route
	$(TOP_STAGE) final route $(TOP_RESULTS)/6_final.gds \
		$(TOP_FLOW)/route.mk $(TOP_LANE_GDS) \
		-- $(TOP_ORFS) do-finish do-gds

# ECO on the routed top, as on the lane
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vtx_fitter/eco
TOP_ECO_DIRS = $(addsuffix /ihp-sg13g2/vtx_fitter/eco,$(addprefix $(TOP_WORK)/,logs reports))
TOP_FINAL_RESULTS = $(TOP_ECO_RESULTS)

.PHONY: top-eco top-eco-steps
top-eco: top-final
	$(TOP_STAGE) eco final $(TOP_ECO_RESULTS)/6_final.gds \
		$(addprefix $(CURDIR)/flow/common/,eco_extract.tcl capacitance_ratio.tcl eco_sizing.tcl) $(addprefix $(TOP_FLOW)/,eco.tcl lane_clock.tcl lane_latency.tcl) \
		ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_JUDGE_ROUND=$(TOP_ECO_JUDGE_ROUND) ECO_ELECTRICAL=$(ECO_ELECTRICAL) \
		-- $(MAKE) --no-print-directory top-eco-steps

# four rounds of repair, and a fifth that judges the last edits
TOP_ECO_ROUNDS = 5
TOP_ECO_JUDGE_ROUND = 5
top-eco-steps: ECO_ROUNDS = $(TOP_ECO_ROUNDS)
top-eco-steps: export ECO_JUDGE_ROUND = $(TOP_ECO_JUDGE_ROUND)
top-eco-steps:
	$(call eco_steps,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_DIRS),$(TOP_SDC),$(TOP_FLOW)/eco.tcl)

# checks on the top
TMR_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v

.PHONY: check-top-tmr check-top-tm2
check-top-tmr:
	python3 scripts/check_top_tmr.py --top vtx_fitter --rtl $(TOP_RTL) --netlist $(TMR_NETLIST)

check-top-tm2:
	DESIGN=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD) -no_init -exit scripts/check_top_tm2.tcl

# the top's final GDS streamed again with the lane's final layout, for a top
# that was routed while the lane's ECO still ran
.PHONY: top-eco-gds
top-eco-gds:
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds
