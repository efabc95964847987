# gate-level simulation of the netlists
GATE_WORK ?= $(BUILD)/gate
GATE_RUNS ?= $(GATE_WORK)
GATE_LANE_NETLIST ?= $(LANE_FINAL_RESULTS)/6_final.v
GATE_LANE_CHAINS ?= $(LANE_RESULTS)/scan_chains.txt
GATE_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
GATE_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
GATE_TIMEOUT ?= 3600
GATE_CELLS = $(GATE_WORK)/models/sg13g2_stdcell.v
GATE_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

GATE_SIM = LANE_NETLIST=$(abspath $(GATE_LANE_NETLIST)) LANE_CHAINS=$(abspath $(GATE_LANE_CHAINS)) \
	TOP_NETLIST=$(abspath $(GATE_TOP_NETLIST)) TOP_CHAINS=$(abspath $(GATE_TOP_CHAINS)) \
	CELLS=$(GATE_CELLS) GATE_TIMEOUT=$(GATE_TIMEOUT) tests/gate/simulate.sh

# The kit's flip-flops switch with zero delay in Icarus, so a flip-flop deeper
# in the clock tree than its neighbour takes the neighbour's new value. The
# copy puts 100 ps on the 21 Q and Q_N outputs of the kit's flip-flops and
# latches, and stops if a kit release has a different count.
$(GATE_CELLS): $(GATE_KIT_CELLS)
	mkdir -p $(dir $@)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
		-e 's/buf (Q_N, int_fwire_IQN);/buf #(0.1) (Q_N, int_fwire_IQN);/' $< > $@.new
	test $$(grep -c 'buf #(0.1) (Q' $@.new) -eq 21
	mv $@.new $@

# scan shift
.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-defects
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane scan-shift-top: scan-shift-%: $(GATE_CELLS)
	$(GATE_SIM) scan_shift $* $(GATE_RUNS)/scan_shift_$*

# defects, each of which must fail
GATE_DEFECTS = $(GATE_WORK)/defects
GATE_DEFECT = $(MAKE) --no-print-directory

scan-shift-defects: $(GATE_CELLS)
	mkdir -p $(GATE_DEFECTS)

	python3 tests/cases/gate_netlist_defects.py chain_swap $(GATE_LANE_NETLIST) \
		$(GATE_DEFECTS)/lane_chain_swap.v --chains $(GATE_LANE_CHAINS)
	! $(GATE_DEFECT) scan-shift-lane GATE_RUNS=$(GATE_DEFECTS)/chain_swap \
		GATE_LANE_NETLIST=$(GATE_DEFECTS)/lane_chain_swap.v
	grep -q "^SCAN SHIFT ERROR chain 1 .*: position 90[01] is" \
		$(GATE_DEFECTS)/chain_swap/scan_shift_lane/sim.log

	python3 tests/cases/gate_netlist_defects.py chain_skip $(GATE_LANE_NETLIST) \
		$(GATE_DEFECTS)/lane_chain_skip.v --chains $(GATE_LANE_CHAINS)
	! $(GATE_DEFECT) scan-shift-lane GATE_RUNS=$(GATE_DEFECTS)/chain_skip \
		GATE_LANE_NETLIST=$(GATE_DEFECTS)/lane_chain_skip.v
	grep -q "^SCAN SHIFT ERROR chain 1 .*: scan_out is" \
		$(GATE_DEFECTS)/chain_skip/scan_shift_lane/sim.log

	grep -v '^3 ' $(GATE_LANE_CHAINS) > $(GATE_DEFECTS)/lane_chain_missing.txt
	! $(GATE_DEFECT) scan-shift-lane GATE_RUNS=$(GATE_DEFECTS)/chain_missing \
		GATE_LANE_CHAINS=$(GATE_DEFECTS)/lane_chain_missing.txt > $(GATE_DEFECTS)/chain_missing.log 2>&1
	grep -q "has chains \[0, 1, 2\], expected \[0, 1, 2, 3\]" $(GATE_DEFECTS)/chain_missing.log

	! $(GATE_DEFECT) scan-shift-lane GATE_RUNS=$(GATE_DEFECTS)/no_netlist \
		GATE_LANE_NETLIST=$(GATE_DEFECTS)/absent.v > $(GATE_DEFECTS)/no_netlist.log 2>&1
	grep -q "GATE FAIL scan_shift lane: missing .*absent.v" $(GATE_DEFECTS)/no_netlist.log

	! $(GATE_DEFECT) scan-shift-lane GATE_RUNS=$(GATE_DEFECTS)/time_out \
		GATE_TIMEOUT=10 > $(GATE_DEFECTS)/time_out.log 2>&1
	grep -q "GATE FAIL scan_shift lane: time-out after 10 s" $(GATE_DEFECTS)/time_out.log
	@echo "scan-shift-defects: every defect failed as expected"

# four-state simulation of the top in func mode
.PHONY: four-state four-state-defects
four-state: $(GATE_CELLS)
	$(GATE_SIM) four_state top $(GATE_RUNS)/four_state_top

four-state-defects: $(GATE_CELLS)
	mkdir -p $(GATE_DEFECTS)
	python3 tests/cases/gate_netlist_defects.py reset_tie $(GATE_TOP_NETLIST) \
		$(GATE_DEFECTS)/top_reset_tie.v --port cand_ready
	! $(GATE_DEFECT) four-state GATE_RUNS=$(GATE_DEFECTS)/reset_tie \
		GATE_TOP_NETLIST=$(GATE_DEFECTS)/top_reset_tie.v
	grep -q "^FOUR STATE ERROR .* cand_ready x" $(GATE_DEFECTS)/reset_tie/four_state_top/sim.log
	@echo "four-state-defects: the defect failed as expected"
