# Project checks that run the simulator (Poppy). Each rule leaves the simulator's log under
# build/checks and hands it to a script in scripts/, which prints the table and PASS or FAIL.
#
# make four-state-LEVEL   four-state run of the level's RTL from an unknown start
# make scan-shift-LEVEL   shift through every scan chain of the level's final netlist

POPPY ?= poppy
CHECKS_BUILD ?= build/checks
CHECK_SIM_TIMEOUT_S ?= 900
CHECK_SIM_THREADS ?= 2

.PHONY: four-state scan-shift
four-state: $(addprefix four-state-,$(LEVELS))
scan-shift: $(addprefix scan-shift-,$(LEVELS))

# Four-state run
# The RTL is copied, so that FOUR_STATE_PATCH (a patch against the RTL, paths from the project's
# root) can plant a fault without touching the tree.
FOUR_STATE_PATCH ?=
FOUR_STATE_MODELS := tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_R.sv

four-state-%: designs/%.json tests/four_state/%_four_state.sv tests/four_state/four_state_pkg.sv
	@dir=$(CHECKS_BUILD)/four_state/$*; \
	rm -rf $$dir; mkdir -p $$dir; \
	for file in $(call design_files,$*); do mkdir -p $$dir/$$(dirname $$file); cp $$file $$dir/$$file; done; \
	$(if $(FOUR_STATE_PATCH),patch -s -p0 -d $$dir < $(FOUR_STATE_PATCH) || exit 1;) \
	for file in $(call design_files,$*); do echo $$dir/$$file; done > $$dir/files.f; \
	echo $(FOUR_STATE_MODELS) tests/four_state/four_state_pkg.sv tests/four_state/$*_four_state.sv \
	    | tr ' ' '\n' >> $$dir/files.f; \
	timeout $(CHECK_SIM_TIMEOUT_S) $(POPPY) sim --threads 1 --build-threads $(CHECK_SIM_THREADS) \
	    -f $$dir/files.f --top $*_four_state --seed 1 > $$dir/sim.log 2>&1; \
	status=$$?; \
	python3 scripts/check_four_state.py --level $* --rtl $$dir/rtl/$*.sv --log $$dir/sim.log --status $$status

# Scan shift
# The chain records come from the scan stage. At the top the partition's netlist and records stand
# for each of its four copies.
CHECK_LAYOUT_BUILD ?= build
SCAN_SHIFT_NETLIST_member_rx ?= $(CHECK_LAYOUT_BUILD)/member_rx/final/member_rx.v
SCAN_SHIFT_CHAINS_member_rx ?= $(CHECK_LAYOUT_BUILD)/member_rx/scan/chains.json
SCAN_SHIFT_NETLIST_realigner ?= $(CHECK_LAYOUT_BUILD)/realigner/final/realigner.v
SCAN_SHIFT_CHAINS_realigner ?= $(CHECK_LAYOUT_BUILD)/realigner/scan/chains.json
SCAN_SHIFT_OPTIONS_realigner ?= --partition-netlist $(SCAN_SHIFT_NETLIST_member_rx) \
	--partition-chains $(SCAN_SHIFT_CHAINS_member_rx) --extra tb/models/fakeram7_256x256.sv
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

scan-shift-%:
	@dir=$(CHECKS_BUILD)/scan_shift/$*; \
	rm -rf $$dir; \
	python3 scripts/check_scan_shift.py prepare --level $* --netlist $(SCAN_SHIFT_NETLIST_$*) \
	    --chains $(SCAN_SHIFT_CHAINS_$*) $(SCAN_SHIFT_OPTIONS_$*) --kit-models $(CELL_MODELS) --out $$dir \
	    || exit 1; \
	timeout $(CHECK_SIM_TIMEOUT_S) $(POPPY) sim --threads 1 --build-threads $(CHECK_SIM_THREADS) \
	    -f $$dir/files.f --top scan_shift_tb --seed 1 -nospecify > $$dir/sim.log 2>&1; \
	status=$$?; \
	python3 scripts/check_scan_shift.py judge --expected $$dir/expected.json --log $$dir/sim.log --status $$status
