# malimbe-pra build
#
# Outputs go under build/<level>/. The rules for each step live in tools/*.mk, see tools/README.rst.

LEVELS  := member_rx realigner
BUILD   := build
# Thread counts are pinned, since the placer and the router give another layout on another count.
# The release layouts were built on six.
THREADS ?= 6
LAYOUT_THREADS ?= 6

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

# design sources, from each level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all synth equiv
all: synth

synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

# The layout rules come first, since the ECO rules take their lists of inputs
include tools/layout.mk $(filter-out tools/layout.mk,$(sort $(wildcard tools/*.mk)))

# Continuous integration
#
# make ci runs every step in CI_STEPS as its own make call, CI_JOBS at a time, and ends with the
# count of steps that passed. A failed step does not stop the others, but a step whose inputs
# failed is skipped. The two function checks take every core, so they are chained, and the early
# sign-off runs, which take two or three, go beside them.

CI_STEPS := ci-model synth-member_rx synth-realigner place-member_rx equiv-place-member_rx ci-floorplan \
	ci-function-member_rx ci-function-realigner ci-early-member_rx ci-early-realigner
CI_JOBS ?= 3
CI_SIGNOFF_CORES ?= $(shell nproc)
CI_RESULTS := $(BUILD)/ci/results
CI_LOGS := $(BUILD)/ci/logs

# inputs that must have passed, and steps that must only have ended
CI_NEEDS_place-member_rx := synth-member_rx
CI_NEEDS_equiv-place-member_rx := place-member_rx
CI_NEEDS_ci-floorplan := place-member_rx
CI_NEEDS_ci-early-member_rx := place-member_rx
CI_NEEDS_ci-early-realigner := synth-realigner
CI_AFTER_synth-realigner := ci-model
CI_AFTER_ci-function-realigner := ci-function-member_rx

EARLY_INPUT_member_rx := $(BUILD)/member_rx/place/member_rx.def
EARLY_INPUT_realigner := $(BUILD)/realigner/synth/realigner.v

.PHONY: ci ci-model ci-function ci-early ci-flow $(addprefix ci-function-,$(LEVELS)) \
	$(addprefix ci-early-,$(LEVELS)) ci-floorplan
.NOTPARALLEL: ci-function ci-early

ci:
	@rm -rf $(CI_RESULTS)
	@mkdir -p $(CI_RESULTS) $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)) || exit 1; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_RESULTS)/$$step ]; then cat $(CI_RESULTS)/$$step; else echo "$$step not run"; fi; \
	  if grep -q ' pass ' $(CI_RESULTS)/$$step 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(foreach step,$(CI_STEPS),$(eval ci-step-$(step): | $(addprefix ci-step-,$(CI_NEEDS_$(step)) $(CI_AFTER_$(step)))))

# One step, timed. The step's result goes to a file, so this rule itself never fails.
ci-step-%:
	@for need in $(CI_NEEDS_$*); do \
	  if ! grep -q ' pass ' $(CI_RESULTS)/$$need 2>/dev/null; then \
	    echo "ci: $* skipped, $$need did not pass"; echo "$* skipped 0 s" > $(CI_RESULTS)/$*; exit 0; \
	  fi; \
	done; \
	echo "ci: $* started"; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory $* < /dev/null; status=$$?; \
	took=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then result=pass; else result=FAIL; fi; \
	echo "$* $$result $$took s" > $(CI_RESULTS)/$*; \
	echo "ci: $* $$result after $$took s"

# Model tests. pytest exits with 5 when it collects nothing, which fails here like any other code.
MODEL_TESTS ?= tests

ci-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(MODEL_TESTS); status=$$?; \
	if [ $$status -eq 5 ]; then echo "pytest collected no tests"; fi; exit $$status

# Testbench, coverage, mutants and the trace of every bench run. A sign-off verdict other than
# PARTIAL or OPEN fails the step, as does a missing run log.
ci-function: $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	@echo "signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/ci_function_$*"
	@rm -rf $(BUILD)/signoff/ci_function_$*
	@signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/ci_function_$* < /dev/null; \
	status=$$?; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(BUILD)/signoff/ci_function_$*/report.json 2>/dev/null || echo none); \
	case $$status,$$verdict in 0,PARTIAL|0,OPEN) ;; *) echo "FAIL sign-off of $*: verdict $$verdict, exit $$status"; status=1 ;; esac; \
	mkdir -p $(CI_LOGS)/trace_$*; runs=0; \
	for log in $(BUILD)/signoff/ci_function_$*/bench/run.*.log; do \
	  [ -f "$$log" ] || continue; \
	  runs=$$((runs + 1)); name=$$(basename "$$log" .log); \
	  if python3 model/check_trace.py "$$log" > "$(CI_LOGS)/trace_$*/$$name.txt" 2>&1; then \
	    echo "PASS trace $$name: $$(tail -n 1 "$(CI_LOGS)/trace_$*/$$name.txt")"; \
	  else \
	    echo "FAIL trace $$name:"; head -n 20 "$(CI_LOGS)/trace_$*/$$name.txt"; status=1; \
	  fi; \
	done; \
	if [ $$runs -eq 0 ]; then echo "FAIL trace: no bench run logs under $(BUILD)/signoff/ci_function_$*/bench"; status=1; fi; \
	exit $$status

# Flow through placement of the partition, and equivalence of its last netlist
ci-flow: place-member_rx equiv-place-member_rx

# Early sign-off: constraints and taps of the placed partition, and the top's constraints on its
# synthesized netlist
ci-early: $(addprefix ci-early-,$(LEVELS))

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	@echo "signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early_$*"
	@rm -rf $(BUILD)/signoff/ci_early_$*
	@signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) -j $(CI_SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/ci_early_$* < /dev/null; \
	status=$$?; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(BUILD)/signoff/ci_early_$*/report.json 2>/dev/null || echo none); \
	if [ "$$status,$$verdict" != 0,PARTIAL ]; then echo "FAIL early sign-off of $*: verdict $$verdict, exit $$status"; exit 1; fi

# Floorplan targets of the placed partition
ci-floorplan:
	python3 scripts/check_floorplan.py --level member_rx --layout $(BUILD)/member_rx/place

# Project checks of the targets that sign-off does not measure
#
# make own-checks runs every one of them, goes on past a failure, and ends with the count that
# passed. Each check prints its table and PASS or FAIL as its last line. The simulator's checks
# (four-state-LEVEL, scan-shift-LEVEL) are in tools/checks.mk.

CHECKS_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 2
# The clock-tree and Gray-bus reports, which the hand-off takes
REPORT_DIR ?= $(CHECKS_BUILD)/reports

OWN_CHECKS := $(addprefix four-state-,$(LEVELS)) $(addprefix scan-shift-,$(LEVELS)) \
	check-final-floorplan check-gray-buses check-clock-trees check-flat-timing check-vt-share

.PHONY: own-checks check-final-floorplan check-gray-buses check-clock-trees check-flat-timing check-vt-share

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks: $$check FAIL"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Floorplan targets of both final layouts: partition utilization, outlines, channels, keep-outs
check-final-floorplan:
	python3 scripts/check_floorplan.py --level member_rx --layout $(BUILD)/member_rx/final --stage final
	python3 scripts/check_floorplan.py --level realigner --layout $(BUILD)/realigner/final --stage final \
	    --partition-lef $(BUILD)/member_rx/views/member_rx.lef

# Gray pointer buses of every lane FIFO, in the partition alone and in each copy at the top read
# flat, both modes at both corners
check-gray-buses:
	python3 scripts/check_gray_buses.py --partition-layout $(BUILD)/member_rx/final \
	    --top-layout $(BUILD)/realigner/final --out $(CHECKS_BUILD)/gray_buses \
	    --report-dir $(REPORT_DIR) --threads $(CHECK_THREADS)

# Clock trees of the partition alone and of the top with its partitions, both modes at both corners
check-clock-trees:
	python3 scripts/check_clock_trees.py --partition-layout $(BUILD)/member_rx/final \
	    --top-layout $(BUILD)/realigner/final --out $(CHECKS_BUILD)/clock_trees \
	    --report-dir $(REPORT_DIR) --threads $(CHECK_THREADS)

# Setup and hold of the top with its partitions read flat
check-flat-timing:
	python3 scripts/check_flat_timing.py --partition-layout $(BUILD)/member_rx/final \
	    --top-layout $(BUILD)/realigner/final --out $(CHECKS_BUILD)/flat_timing --threads $(CHECK_THREADS)

# Ten worst setup paths of each clock at SS, the top alone and flat, with their nets in the layout.
# A report, not a check: it fails only when it cannot run. WORST_PATHS_TOP_SPEF can name other
# parasitics for the top, such as sign-off's extraction.
WORST_PATHS_TOP ?= $(BUILD)/realigner
WORST_PATHS_PARTITION ?= $(BUILD)/member_rx
WORST_PATHS_OUT ?= $(CHECKS_BUILD)/worst_paths
WORST_PATHS_TOP_SPEF ?=

.PHONY: report-worst-paths
report-worst-paths:
	python3 scripts/worst_paths.py --top $(WORST_PATHS_TOP) --partition $(WORST_PATHS_PARTITION) \
	    --out $(WORST_PATHS_OUT) --threads $(CHECK_THREADS) \
	    $(if $(WORST_PATHS_TOP_SPEF),--top-spef $(WORST_PATHS_TOP_SPEF))

# Repair buffers of the routed top by cause, with their power when REPAIR_BUFFERS_POWER names a
# sign-off run's power/instances.tsv. A report, not a check: it fails only when it cannot run.
REPAIR_BUFFERS_POWER ?=
REPAIR_BUFFERS_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(BUILD)/member_rx/views/member_rx.lef

.PHONY: report-repair-buffers
report-repair-buffers:
	python3 scripts/repair_buffers.py --netlist $(BUILD)/realigner/final/realigner.v \
	    $(addprefix --lef ,$(REPAIR_BUFFERS_LEFS)) --def $(BUILD)/realigner/final/realigner.def \
	    $(if $(REPAIR_BUFFERS_POWER),--power $(REPAIR_BUFFERS_POWER)) --label "$$(git rev-parse --short HEAD)"

# SLVT share of each level's final netlist
check-vt-share:
	python3 scripts/check_vt_share.py --level member_rx=$(BUILD)/member_rx/final/member_rx.v \
	    --level realigner=$(BUILD)/realigner/final/realigner.v

# Sign-off
#
# Both levels from the current sources to GDS, then two branches side by side: the sign-off command
# on each level (the partition first, since the top's levels check reads its report, and one run
# at a time), and our own checks followed by the hand-off and its check of the views. Both levels
# are built before either branch starts, so that the partition's run judges the GDS that the top
# holds, and nothing in either branch writes a file that the other reads. Every step runs even
# after an earlier one failed, and the target fails if any did. SIGNOFF_FLAGS = --release applies
# the release bars, with nothing open.

SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-runs signoff-checks
signoff:
	@failed=0; \
	for step in back-end-member_rx back-end-realigner; do \
	  echo "== $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then failed=$$((failed + 1)); echo "signoff: $$step FAIL"; fi; \
	done; \
	$(MAKE) --no-print-directory -j 2 -k signoff-runs signoff-checks || failed=$$((failed + 1)); \
	echo "signoff: $$failed steps failed"; \
	[ $$failed -eq 0 ]

signoff-runs:
	@failed=0; \
	for step in signoff-run-member_rx signoff-run-realigner; do \
	  echo "== $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then failed=$$((failed + 1)); echo "signoff: $$step FAIL"; fi; \
	done; \
	[ $$failed -eq 0 ]

signoff-checks:
	@failed=0; \
	for step in own-checks handoff check-views; do \
	  echo "== $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then failed=$$((failed + 1)); echo "signoff: $$step FAIL"; fi; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: $(addprefix signoff-run-,$(LEVELS))
$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

# Small pictures of the routed layouts, for the README
SMALL_IMAGE_WIDTH_member_rx ?= 420
SMALL_IMAGE_WIDTH_realigner ?= 900

define small_image_rule
doc/images/$(1)_small.png: $(call stamps,$(1)/small_image,$(LAYOUT_BUILD)/$(1)/final/$(1).def flow/image.tcl)
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_BUILD)/$(1)/final/$(1).def IMAGE_PNG=$$@ \
	IMAGE_LEFS="$(IMAGE_LEFS_$(1))" IMAGE_WIDTH=$(SMALL_IMAGE_WIDTH_$(1)) \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/image.tcl > $(LAYOUT_BUILD)/$(1)/final/small_image.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call small_image_rule,$(level))))

small-images: doc/images/member_rx_small.png doc/images/realigner_small.png
.PHONY: small-images

# The spare cells alone, with the macros, on the final layout, each marked by a box of
# SPARES_IMAGE_MARK um about it
SPARES_IMAGE_MARK_member_rx ?= 0.5
SPARES_IMAGE_MARK_realigner ?= 2
$(foreach level,$(LEVELS),$(eval $(call stamp_rule,$(level)/spares_image)))
define spares_image_rule
doc/images/$(1)_spares.png: $(call stamps,$(1)/spares_image,$(LAYOUT_BUILD)/$(1)/final/$(1).def flow/image.tcl)
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_BUILD)/$(1)/final/$(1).def IMAGE_PNG=$$@ IMAGE_ONLY='spare_*' \
	IMAGE_MARK=$(SPARES_IMAGE_MARK_$(1)) \
	IMAGE_LEFS="$(IMAGE_LEFS_$(1))" IMAGE_WIDTH=$(ROUTED_IMAGE_WIDTH_$(1)) \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/image.tcl > $(LAYOUT_BUILD)/$(1)/final/spares_image.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call spares_image_rule,$(level))))

spares-images: doc/images/member_rx_spares.png doc/images/realigner_spares.png
.PHONY: spares-images

# Hand-off
#
# make handoff gathers what chip integration takes from both levels into $(HANDOFF_OUT): GDS,
# abstract LEF, netlists with and without power pins, timing models per corner (both modes joined,
# and each mode alone), parasitics per extraction corner, the written constraints of each mode and
# corner, the clock-tree and Gray-bus reports, and MANIFEST.tsv. It reads the finished layouts of
# make back-end-member_rx back-end-realigner and the reports of the own checks, and builds none of
# them: a missing or stale input stops it. The top's views come from tools/handoff.mk. HANDOFF_BUILD points it at another build
# folder.
#
# make check-views times the top with the partition models against the same top read flat.

CHECK_VIEWS_TOLERANCE ?= 10
CHECK_VIEWS_JOBS ?= 2

.PHONY: handoff check-views

# The clock-tree and Gray-bus reports are those of the own checks (make check-clock-trees
# check-gray-buses), which must be newer than both final layouts.
HANDOFF_REPORTS ?= $(HANDOFF_BUILD)/checks/reports

handoff: handoff-views-realigner
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/reports
	@for report in clock_trees.rpt gray_buses.rpt; do \
	  file=$(HANDOFF_REPORTS)/$$report; \
	  if [ ! -f $$file ]; then echo "handoff: FAIL no $$file, run make check-clock-trees check-gray-buses"; exit 1; fi; \
	  for layout in $(HANDOFF_BUILD)/member_rx/final/member_rx.def $(HANDOFF_BUILD)/realigner/final/realigner.def; do \
	    if [ ! $$file -nt $$layout ]; then echo "handoff: FAIL $$file is older than $$layout"; exit 1; fi; \
	  done; \
	  cp $$file $(HANDOFF_OUT)/reports/; \
	done
	python3 flow/handoff.py --build $(HANDOFF_BUILD) --out $(HANDOFF_OUT)

check-views:
	python3 scripts/check_views.py --partition-layout $(HANDOFF_BUILD)/member_rx/final \
	    --top-layout $(HANDOFF_BUILD)/realigner/final --partition-views $(HANDOFF_BUILD)/member_rx/views \
	    --explained scripts/check_views_explained.tsv --tolerance $(CHECK_VIEWS_TOLERANCE) \
	    --out $(HANDOFF_BUILD)/checks/views --jobs $(CHECK_VIEWS_JOBS) --threads $(CHECK_THREADS)
