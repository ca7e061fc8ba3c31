# Hand-off views of the top, written by laypnr: a timing model per mode and corner, joined per
# corner, and the abstract LEF. The packaging, reports and manifest are in the Makefile.
#
# The rule reads a finished layout and builds none: it stops on a missing input, and writes the
# views again only when the content of an input has changed (md5 of every input in inputs.md5).

HANDOFF_BUILD ?= $(BUILD)
HANDOFF_OUT ?= $(HANDOFF_BUILD)/handoff
HANDOFF_THREADS ?= 4
LAYPNR ?= laypnr

TOP_VIEWS = $(HANDOFF_BUILD)/realigner/views
TOP_VIEW_FILES = $(TOP_VIEWS)/realigner.lef \
	$(foreach corner,slow typical fast,$(TOP_VIEWS)/realigner_$(corner).lib \
	$(foreach mode,func shift,$(TOP_VIEWS)/realigner_$(mode)_$(corner).lib))
TOP_VIEW_SDC_func = $(HANDOFF_BUILD)/realigner/scan/realigner.func.sdc
TOP_VIEW_SDC_shift = constraints/realigner.shift.sdc
TOP_VIEW_INPUTS = $(HANDOFF_BUILD)/realigner/final/realigner.odb \
	$(foreach corner,slow typical fast,$(HANDOFF_BUILD)/realigner/final/realigner.$(corner).spef \
	$(HANDOFF_BUILD)/member_rx/views/member_rx_$(corner).lib) \
	$(HANDOFF_BUILD)/member_rx/views/member_rx.lef $(TOP_VIEW_SDC_func) $(TOP_VIEW_SDC_shift) \
	flow/views.tcl flow/merge_liberty.py flow/common.tcl flow/realigner/settings.tcl tools/handoff.mk

.PHONY: handoff-views-realigner

# Each corner is written in a session of its own with that corner's partition model and the
# SRAM's typical view, and each mode from its own constraints; the two models of a corner are
# then joined.
handoff-views-realigner:
	@missing=""; \
	for file in $(TOP_VIEW_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: FAIL inputs of the top's views missing:$$missing"; exit 1; fi
	@mkdir -p $(TOP_VIEWS)
	@md5sum $(TOP_VIEW_INPUTS) > $(TOP_VIEWS)/inputs.md5.new; \
	if cmp -s $(TOP_VIEWS)/inputs.md5.new $(TOP_VIEWS)/inputs.md5 && ls $(TOP_VIEW_FILES) > /dev/null 2>&1; then \
		rm $(TOP_VIEWS)/inputs.md5.new; echo "handoff: views of realigner up to date"; exit 0; \
	fi; \
	rm -f $(TOP_VIEWS)/inputs.md5 $(TOP_VIEW_FILES); \
	for corner in SS TT FF; do \
		name=$$(case $$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
		for mode in func shift; do \
			if [ $$mode = func ]; then sdc=$(TOP_VIEW_SDC_func); else sdc=$(TOP_VIEW_SDC_shift); fi; \
			echo "laypnr: realigner views $$corner $$mode"; \
			LAYOUT_LEVEL=realigner LAYOUT_OUT=$(TOP_VIEWS) LAYOUT_IN=$(HANDOFF_BUILD)/realigner/final/realigner.odb \
			LAYOUT_SDC=$$sdc LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner LAYOUT_THREADS=$(HANDOFF_THREADS) \
			LAYOUT_SPEF=$(HANDOFF_BUILD)/realigner/final/realigner.$$name.spef \
			PARTITION_VIEWS=$(HANDOFF_BUILD)/member_rx/views \
			$(LAYPNR) -exit flow/views.tcl > $(TOP_VIEWS)/views_$${corner}_$$mode.log 2>&1 \
			|| { grep -E 'FLOW-FAIL|ERROR|Error' -A12 $(TOP_VIEWS)/views_$${corner}_$$mode.log | head -40; \
				echo "handoff: FAIL realigner views $$corner $$mode, see $(TOP_VIEWS)/views_$${corner}_$$mode.log"; exit 1; }; \
		done; \
		python3 flow/merge_liberty.py --functional $(TOP_VIEWS)/realigner_func_$$name.lib \
			--shift $(TOP_VIEWS)/realigner_shift_$$name.lib --library realigner_$$name \
			--output $(TOP_VIEWS)/realigner_$$name.lib || exit 1; \
	done; \
	mv $(TOP_VIEWS)/inputs.md5.new $(TOP_VIEWS)/inputs.md5
