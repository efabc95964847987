ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BUILD := $(ROOT)/build/bench/reset
TESTS := access_cycle sc_reset core_reset

# the clock-gate cell is modelled by its function, as in the upset bench
MODELS := $(ROOT)/tests/upset/sg13g2_slgcp_1.sv \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RTL := $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
	$(sort $(wildcard $(ROOT)/rtl/lane/*.sv)) \
	$(sort $(wildcard $(ROOT)/rtl/top/*.sv))
BENCH := $(ROOT)/tb/vtx_tb_pkg.sv $(ROOT)/tests/reset/vtx_reset_tb.sv

.PHONY: reset
reset: $(BUILD)/obj/reset
	@cd $(ROOT) && for test in $(TESTS); do \
		$(BUILD)/obj/reset +test=$$test > $(BUILD)/$$test.log 2>&1; \
		grep -E "^RESET (PASS|FAIL)" $(BUILD)/$$test.log || echo "RESET FAIL $$test: no verdict"; \
	done; \
	! grep -L "^RESET PASS" $(addprefix $(BUILD)/,$(addsuffix .log,$(TESTS))) | grep .

$(BUILD)/obj/reset: $(RTL) $(BENCH) $(MODELS) $(lastword $(MAKEFILE_LIST))
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-ZERODLY -j 4 --top-module vtx_reset_tb --Mdir $(BUILD)/obj -o reset \
		$(MODELS) $(BENCH) $(RTL) > $(BUILD)/build.log 2>&1 || { tail -20 $(BUILD)/build.log; exit 1; }
