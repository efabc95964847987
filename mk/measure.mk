MEASURE_WORK ?= $(BUILD)/measure
MEASURE_SLOW_LIBS = $(PLATFORM_COPY)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_COPY)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
MEASURE_FAST_LIBS = $(PLATFORM_COPY)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_COPY)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib

# lane configuration is never stored
CFG_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
CFG_CHECK = python3 scripts/check_cfg_unstored.py --top vtx_lane --liberty $(MEASURE_SLOW_LIBS) \
	--hold scan_en=0 test_mode=0 --netlist

.PHONY: check-lane-cfg
check-lane-cfg:
	$(CFG_CHECK) $(CFG_NETLIST)

# flat timing
# sign-off's netlist and corner parasitics are taken where its run has written
# them. otherwise the flow's own 6_final.spef stands in for both corners. it is
# one OpenRCX extraction with the kit's rules, without the spread of the slow
# and fast RC corners, so it is optimistic for setup at slow and hold at fast.
FLAT_LANE_SIGNOFF ?= $(BUILD)/signoff/vtx_lane
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/vtx_fitter
FLAT_NETLISTS = $(MEASURE_WORK)/netlists
flat_pick = $(if $(wildcard $(1)/layout/final.v),$(1)/$(2),$(3))

FLAT_LANE_NETLIST ?= $(call flat_pick,$(FLAT_LANE_SIGNOFF),layout/final.v,$(FLAT_NETLISTS)/vtx_lane.v)
FLAT_LANE_SLOW_SPEF ?= $(call flat_pick,$(FLAT_LANE_SIGNOFF),parasitics/slow_1p08V_125C.spef,$(LANE_FINAL_RESULTS)/6_final.spef)
FLAT_LANE_FAST_SPEF ?= $(call flat_pick,$(FLAT_LANE_SIGNOFF),parasitics/fast_1p32V_m40C.spef,$(LANE_FINAL_RESULTS)/6_final.spef)
FLAT_TOP_NETLIST ?= $(call flat_pick,$(FLAT_TOP_SIGNOFF),layout/final.v,$(FLAT_NETLISTS)/vtx_fitter.v)
FLAT_TOP_SLOW_SPEF ?= $(call flat_pick,$(FLAT_TOP_SIGNOFF),parasitics/slow_1p08V_125C.spef,$(TOP_FINAL_RESULTS)/6_final.spef)
FLAT_TOP_FAST_SPEF ?= $(call flat_pick,$(FLAT_TOP_SIGNOFF),parasitics/fast_1p32V_m40C.spef,$(TOP_FINAL_RESULTS)/6_final.spef)

FLAT_SLOW_LIBS ?= $(MEASURE_SLOW_LIBS)
FLAT_FAST_LIBS ?= $(MEASURE_FAST_LIBS)
FLAT_SDC_STEM ?= constraints/vtx_fitter_
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3
FLAT_CLOCK_TREE ?= 1
# the boundary skew goal of 0.05 ns, within the specification's budget of
# 0.15 ns, and the slack, slew and load margins of the specification
FLAT_SKEW_BUDGET ?= 0.05
FLAT_SETUP_MARGIN ?= 0.10
FLAT_HOLD_MARGIN ?= 0.05
FLAT_CAPACITANCE_RATIO ?= 0.80
FLAT_DATA_SLEW ?= 1.25
FLAT_MIN_PORT_REGISTERS ?= 100
FLAT_OUT ?= $(MEASURE_WORK)/flat

FLAT_STA = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	FLAT_TOP_SLOW_SPEF=$(FLAT_TOP_SLOW_SPEF) FLAT_TOP_FAST_SPEF=$(FLAT_TOP_FAST_SPEF) \
	FLAT_LANE_SLOW_SPEF=$(FLAT_LANE_SLOW_SPEF) FLAT_LANE_FAST_SPEF=$(FLAT_LANE_FAST_SPEF) \
	FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" \
	FLAT_LANES="$(FLAT_LANES)" FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_SKEW_BUDGET=$(FLAT_SKEW_BUDGET) \
	FLAT_MIN_PORT_REGISTERS=$(FLAT_MIN_PORT_REGISTERS) FLAT_SETUP_MARGIN=$(FLAT_SETUP_MARGIN) \
	FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) FLAT_CAPACITANCE_RATIO=$(FLAT_CAPACITANCE_RATIO) FLAT_DATA_SLEW=$(FLAT_DATA_SLEW) \
	sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

# the flow's 6_final.v leaves out the antenna diodes, which 6_final.spef still
# connects, and OpenSTA then drops those nets' parasitics in part. the
# fallback netlists are therefore written again from the final databases.
define flat_netlist
	mkdir -p $(@D)
	FLAT_DATABASE=$< FLAT_NETLIST=$@.partial $(OPENROAD) -no_init -exit scripts/flat_netlist.tcl > $@.log 2>&1
	mv $@.partial $@
endef

$(FLAT_NETLISTS)/vtx_lane.v: $(LANE_FINAL_RESULTS)/6_final.odb
	$(flat_netlist)

$(FLAT_NETLISTS)/vtx_fitter.v: $(TOP_FINAL_RESULTS)/6_final.odb
	$(flat_netlist)

# every mode and corner runs in a session of its own, and all of them run
# before the target fails, so that each has its reports
.PHONY: flat-timing
flat-timing: $(filter $(FLAT_NETLISTS)/%,$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST))
	@failed=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			out=$(FLAT_OUT)/$$mode-$$corner; \
			rm -rf $$out; \
			mkdir -p $$out; \
			echo "flat-timing: $$mode at $$corner, reports in $$out"; \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_STEM)$$mode.sdc FLAT_OUT=$$out \
				$(FLAT_STA) > $$out/sta.log 2>&1 || failed=1; \
			if [ -f $$out/summary.txt ]; then cat $$out/summary.txt; else tail -n 3 $$out/sta.log; fi; \
			grep -q '^PASS:' $$out/summary.txt 2>/dev/null || failed=1; \
		done; \
	done; \
	exit $$failed

# ir drop split between the levels
IR_LANE_REPORT ?= $(BUILD)/signoff/vtx_lane/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/vtx_fitter/report.json

.PHONY: ir-split
ir-split:
	python3 scripts/ir_split.py --lane $(IR_LANE_REPORT) --top $(IR_TOP_REPORT)

# bad inputs
# each case must fail, and with its own message, so that a case failing for
# another reason is caught. the flat cases are timed on a small netlist of
# four lanes with a register each.
MEASURE_DEFECTS = $(MEASURE_WORK)/defects
FLAT_CASE = $(MAKE) --no-print-directory flat-timing FLAT_MODES=func \
	FLAT_TOP_NETLIST=tests/cases/flat_top.v FLAT_LANE_NETLIST=tests/cases/flat_lane.v \
	FLAT_TOP_SLOW_SPEF=tests/cases/flat_top.spef FLAT_TOP_FAST_SPEF=tests/cases/flat_top.spef \
	FLAT_LANE_SLOW_SPEF=tests/cases/flat_lane.spef FLAT_LANE_FAST_SPEF=tests/cases/flat_lane.spef \
	FLAT_MIN_PORT_REGISTERS=1 FLAT_OUT=$(MEASURE_DEFECTS)/flat
IR_CASE = python3 scripts/ir_split.py

measure_defect = if $(3) > $(MEASURE_DEFECTS)/$(1).log 2>&1; then \
		echo "$(1): passed, but must fail"; exit 1; fi; \
	if ! grep -q -e '$(2)' $(MEASURE_DEFECTS)/$(1).log; then \
		echo "$(1): failed without the message '$(2)':"; tail -n 20 $(MEASURE_DEFECTS)/$(1).log; exit 1; fi; \
	echo "$(1): fails as it must: $$(grep -m 1 -e '$(2)' $(MEASURE_DEFECTS)/$(1).log)"

measure_control = if ! $(2) > $(MEASURE_DEFECTS)/$(1).log 2>&1; then \
		echo "$(1): the control case must pass:"; tail -n 20 $(MEASURE_DEFECTS)/$(1).log; exit 1; fi; \
	echo "$(1): passes"

.PHONY: check-measure-defects
check-measure-defects:
	@mkdir -p $(MEASURE_DEFECTS)
	@$(call measure_defect,cfg_direct,FAIL: stored_reg\[0\] .* alone,$(CFG_CHECK) tests/cases/cfg_stored_direct.v)
	@$(call measure_defect,cfg_test_mode,FAIL: stored_reg\[1\] .* alone,$(CFG_CHECK) tests/cases/cfg_stored_direct.v)
	@$(call measure_defect,cfg_scan,FAIL: stored_reg .* alone,$(CFG_CHECK) tests/cases/cfg_stored_scan.v)
	@$(call measure_defect,cfg_hold,FAIL: stored_reg .* alone,$(CFG_CHECK) tests/cases/cfg_stored_hold.v)
	@$(call measure_defect,cfg_missing,No such file,$(CFG_CHECK) tests/cases/cfg_missing.v)
	@$(call measure_control,flat_control,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_pass_)
	@$(call measure_defect,flat_setup,FAIL: setup worst slack,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_setup_ FLAT_CORNERS=slow)
	@$(call measure_defect,flat_hold,FAIL: hold worst slack,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_hold_ FLAT_CORNERS=fast)
	@$(call measure_defect,flat_margin,FAIL: setup worst slack .* below the margin,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_margin_ FLAT_CORNERS=slow)
	@$(call measure_defect,flat_unbound,pins in no clock domain over 1.25 ns,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_unbound_ FLAT_CORNERS=slow FLAT_TOP_NETLIST=tests/cases/flat_top_unbound.v FLAT_TOP_SLOW_SPEF=none)
	@$(call measure_defect,flat_heavy,of its limit of 0.3000 pF. over 0.80,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_heavy_ FLAT_CORNERS=slow)
	@$(call measure_defect,flat_unclocked,FAIL: setup worst slack: no figure,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_unclocked_ FLAT_CORNERS=slow)
	@$(call measure_defect,flat_unannotated,loaded drivers without parasitics,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_pass_ FLAT_CORNERS=slow FLAT_LANE_SLOW_SPEF=tests/cases/flat_lane_partial.spef)
	@$(call measure_defect,flat_skew,over the budget of,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_pass_ FLAT_CORNERS=slow FLAT_LANE_NETLIST=tests/cases/flat_lane_skewed.v FLAT_LANE_SLOW_SPEF=none)
	@$(call measure_defect,flat_missing,FAIL: missing tests/cases/flat_missing.v,$(FLAT_CASE) FLAT_SDC_STEM=tests/cases/flat_pass_ FLAT_CORNERS=slow FLAT_LANE_NETLIST=tests/cases/flat_missing.v)
	@$(call measure_defect,power_moved,FAIL: the feed points in,python3 scripts/splice_power.py --toml tests/cases/power_config_moved.toml --table tests/cases/power_table.toml --check)
	@$(call measure_control,ir_control,$(IR_CASE) --lane tests/cases/ir_lane_pass.json --top tests/cases/ir_top_pass.json)
	@$(call measure_defect,ir_level,FAIL: VDD drops 1.640% in the lane,$(IR_CASE) --lane tests/cases/ir_lane_over.json --top tests/cases/ir_top_pass.json)
	@$(call measure_defect,ir_sum,FAIL: VDD drops 3.090% in lane and top together,$(IR_CASE) --lane tests/cases/ir_lane_over.json --top tests/cases/ir_top_high.json)
	@$(call measure_defect,ir_unmeasured,drop/VSS is .error,$(IR_CASE) --lane tests/cases/ir_lane_pass.json --top tests/cases/ir_top_error.json)
	@$(call measure_defect,ir_missing,No such file,$(IR_CASE) --lane tests/cases/ir_lane_pass.json --top tests/cases/ir_missing.json)
