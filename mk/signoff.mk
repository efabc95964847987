# The whole sign-off rebuilds both levels to GDS, judges the lane and then the
# top with the signoff command, and runs the project's own scripts. It takes
# hours, so it runs outside CI. The top is built while the lane's sign-off
# runs, since it needs only the lane's routed database. Every part runs even
# after a failure, and the target fails at the end if any part failed.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS = 4
# a release is made with SIGNOFF_FLAGS=--release, which judges both levels
# against the release bars in the same runs
SIGNOFF_FLAGS ?=

SIGNOFF_SCRIPTS = check-withdrawn-final check-lane-cfg scan-shift four-state \
	flat-timing ir-split check-top-layout handoff
SIGNOFF_DEFECTS = check-defects check-measure-defects scan-shift-defects \
	four-state-defects check-top-layout-defects handoff-defects

.PHONY: signoff signoff-lane signoff-lane-run signoff-top check-withdrawn-final
signoff:
	@failed=""; \
	echo "signoff: lane-eco"; \
	$(MAKE) --no-print-directory lane-eco || failed="$$failed lane-eco"; \
	echo "signoff: signoff-lane, log in $(BUILD)/signoff-lane.log"; \
	mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory signoff-lane-run > $(BUILD)/signoff-lane.log 2>&1 & lane=$$!; \
	echo "signoff: top-eco"; \
	$(MAKE) --no-print-directory top-eco || failed="$$failed top-eco"; \
	wait $$lane || failed="$$failed signoff-lane"; \
	cat $(BUILD)/signoff-lane.log; \
	for part in signoff-top $(SIGNOFF_SCRIPTS) $(SIGNOFF_DEFECTS); do \
		echo "signoff: $$part"; \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# The whole sign-off runs the lane's judgement beside the top's build with
# no prerequisites, since two makes checking the lane's stages at once both
# wrote its tools key, and the lane's run stopped there (fresh clone of
# d6b180a).
signoff-lane: lane-eco
	$(MAKE) --no-print-directory signoff-lane-run

signoff-lane-run:
	signoff run signoff/vtx_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/vtx_lane

signoff-top: lane-views top-eco check-power-sources
	signoff run signoff/vtx_fitter.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/vtx_fitter

# The top is fed at both ends of its TopMetal2 straps. The feed points are
# taken from the final database into the top's sign-off configuration by
# make power-sources, and sign-off stops if they no longer match it.
POWER_TABLE = $(BUILD)/power_sources.toml

.PHONY: power-sources check-power-sources power-table
power-table: top-eco
	SOURCES_DB=$(TOP_FINAL_RESULTS)/6_final.odb SOURCES_OUT=$(POWER_TABLE) \
		$(OPENROAD) -no_init -exit scripts/power_sources.tcl

power-sources: power-table
	python3 scripts/splice_power.py --toml signoff/vtx_fitter.toml --table $(POWER_TABLE)

check-power-sources: power-table
	python3 scripts/splice_power.py --toml signoff/vtx_fitter.toml --table $(POWER_TABLE) --check

# no netlist of either level may instance the withdrawn SRAM
check-withdrawn-final:
	python3 scripts/check_withdrawn_sram.py $(LANE_RESULTS)/1_2_yosys.v $(LANE_FINAL_RESULTS)/6_final.v \
		$(TOP_RESULTS)/1_2_yosys.v $(TOP_FINAL_RESULTS)/6_final.v

# layout pictures of the final databases, reduced for runs/images by
# convert -colors
IMAGE_PIXELS = 1000
layout_image = mkdir -p $(BUILD)/images && IMAGE_ODB=$(1) IMAGE_PNG=$(BUILD)/images/$(2).png \
	IMAGE_PIXELS=$(IMAGE_PIXELS) IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	timeout 600 $(OPENROAD) -gui -no_init scripts/layout_image.tcl

.PHONY: layout-images
layout-images:
	$(call layout_image,$(LANE_FINAL_RESULTS)/6_final.odb,lane_final)
	$(call layout_image,$(TOP_FINAL_RESULTS)/6_final.odb,top_final)
