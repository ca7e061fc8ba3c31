# Testbench runs: every plusargs entry of a level's design description, in Poppy (sim-LEVEL) and in
# Verilator (bench-time-LEVEL, which also times the runs against the 40 s budget of a level).
# A run passes only when the simulator exits cleanly, no line says BENCH FAIL, the last line of
# the bench's own output is BENCH PASS and the trace checker passes on the log.

POPPY ?= poppy
VERILATOR ?= verilator
SIM_LEVELS ?= member_rx realigner
SIM_BUILD ?= build/tb
SIM_DESIGNS ?= designs
SIM_MODELS ?= tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_THREADS ?= 2
BENCH_BUDGET_S ?= 40
SIM_TRACE_CHECK ?= python3 model/check_trace.py

sim_saved_goal := $(.DEFAULT_GOAL)

# One field of a design description, by a Python expression over it (d)
sim_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(2))' $(SIM_DESIGNS)/$(1).json)

.PHONY: sim bench-time

sim: $(addprefix sim-,$(SIM_LEVELS))
bench-time: $(addprefix bench-time-,$(SIM_LEVELS))

# File list and run list of a level
$(SIM_BUILD)/%/files.f: $(SIM_DESIGNS)/%.json FORCE_SIM
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' $< $(SIM_MODELS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_BUILD)/%/runs.txt: $(SIM_DESIGNS)/%.json FORCE_SIM
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; print("\n".join(runs)); sys.exit(0 if runs else "no bench runs in " + sys.argv[1])' $< > $@

.PHONY: FORCE_SIM
.SECONDARY:
FORCE_SIM:

# Judge one log: $(1) log file, $(2) run name, $(3) simulator exit status
define sim_judge
if [ $(3) -ne 0 ] || grep -q "BENCH FAIL" $(1) || [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
  echo "FAIL $(2) (see $(1))"; status=1; \
elif ! $(SIM_TRACE_CHECK) $(1) > $(1).trace 2>&1; then \
  echo "FAIL $(2), trace check (see $(1).trace)"; status=1; \
else \
  echo "PASS $(2)$$(grep -h '^FIGURE' $(1) | sed 's/^FIGURE/,/' | tr '\n' ' ')"; \
fi
endef

sim-%: $(SIM_BUILD)/%/files.f $(SIM_BUILD)/%/runs.txt
	@mkdir -p $(SIM_BUILD)/$*/poppy
	@top=$(call sim_field,$*,d["bench"]["top"]); \
	period=$(call sim_field,$*,d["clocks"][0]["period_ns"]); \
	status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_BUILD)/$*/poppy/$$name.log; \
	  $(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) -f $(SIM_BUILD)/$*/files.f --top $$top \
	    $$run +period_ns=$$period > $$log 2>&1; \
	  rc=$$?; \
	  $(call sim_judge,$$log,$$name,$$rc); \
	done < $(SIM_BUILD)/$*/runs.txt; \
	exit $$status

bench-time-%: $(SIM_BUILD)/%/files.f $(SIM_BUILD)/%/runs.txt
	@mkdir -p $(SIM_BUILD)/$*/verilator
	@top=$(call sim_field,$*,d["bench"]["top"]); \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top $$top \
	  -Mdir $(SIM_BUILD)/$*/verilator/obj -o $$top -f $(SIM_BUILD)/$*/files.f > $(SIM_BUILD)/$*/verilator/build.log 2>&1 \
	  || { echo "FAIL build of $$top (see $(SIM_BUILD)/$*/verilator/build.log)"; exit 1; }
	@top=$(call sim_field,$*,d["bench"]["top"]); \
	period=$(call sim_field,$*,d["clocks"][0]["period_ns"]); \
	status=0; total=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_BUILD)/$*/verilator/$$name.log; \
	  start=$$(date +%s%N); \
	  $(SIM_BUILD)/$*/verilator/obj/$$top $$run +period_ns=$$period > $$log 2>&1 < /dev/null; \
	  rc=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + took )); \
	  printf '%6d ms  ' $$took; \
	  $(call sim_judge,$$log,$$name,$$rc); \
	done < $(SIM_BUILD)/$*/runs.txt; \
	echo "total $$total ms for $*, budget $(BENCH_BUDGET_S) s"; \
	if [ $$total -gt $$(( $(BENCH_BUDGET_S) * 1000 )) ]; then echo "FAIL $* runs take longer than the budget"; status=1; fi; \
	exit $$status

.DEFAULT_GOAL := $(sim_saved_goal)
