# Layout stages: floorplan, placement and partition views, run by laypnr; pictures by openroad.
# A stage is redone only when the content of one of its inputs changes (md5 stamps).

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_THREADS ?= 4
LAYOUT_BUILD ?= build
LAYOUT_STAMPS := $(LAYOUT_BUILD)/layout_stamps
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
IMAGE_WIDTH_member_rx ?= 700
IMAGE_WIDTH_realigner ?= 2000

layout_saved_goal := $(.DEFAULT_GOAL)

SYNTH_BUILD ?= build
NETLIST_member_rx ?= $(SYNTH_BUILD)/member_rx/synth/member_rx.v
NETLIST_realigner ?= $(SYNTH_BUILD)/realigner/synth/realigner.v
SDC_member_rx ?= constraints/member_rx.func.sdc
SDC_realigner ?= constraints/realigner.func.sdc

LAYOUT_COMMON := flow/common.tcl flow/constraints.tcl flow/checks.tcl flow/layout_settings.py \
	tools/layout.mk $(LAYOUT_HOOKS)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.py flow/macros.py flow/$(1)/settings.tcl \
	flow/pdn_$(1).tcl $(NETLIST_$(1)) $(SDC_$(1)) $(LAYOUT_COMMON)
PLACE_INPUTS = flow/place.tcl flow/report.tcl flow/$(1)/settings.tcl $(SDC_$(1)) $(LAYOUT_COMMON) \
	$(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb
PARTITION_VIEWS := $(LAYOUT_BUILD)/member_rx/abstract

stamps = $(patsubst %,$(LAYOUT_STAMPS)/%.md5,$(1))

.PHONY: layout layout-member_rx layout-realigner layout-images check-floorplan layout-stamp-force

$(LAYOUT_STAMPS)/%.md5: % layout-stamp-force
	@mkdir -p $(@D)
	@md5sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One stage of one level: $(1) level, $(2) stage, $(3) input database or empty
define run_laypnr
	@mkdir -p $(LAYOUT_BUILD)/$(1)/$(2)
	@echo "laypnr: $(1) $(2)"
	@start=$$(date +%s); \
	LAYOUT_LEVEL=$(1) LAYOUT_OUT=$(LAYOUT_BUILD)/$(1)/$(2) LAYOUT_IN=$(3) \
	LAYOUT_NETLIST=$(NETLIST_$(1)) LAYOUT_SDC=$(SDC_$(1)) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	$(LAYPNR) -exit flow/$(2).tcl > $(LAYOUT_BUILD)/$(1)/$(2)/$(2).log 2>&1; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(LAYOUT_BUILD)/$(1)/$(2)/runtime.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW-FAIL|ERROR|Error' -A12 $(LAYOUT_BUILD)/$(1)/$(2)/$(2).log | head -40; exit 1; fi
	@grep -E '^(Figure|Timing|Outline)' $(LAYOUT_BUILD)/$(1)/$(2)/$(2).log || true
endef

# member_rx
$(LAYOUT_BUILD)/member_rx/floorplan/member_rx.odb: $(call stamps,$(call FLOORPLAN_INPUTS,member_rx))
	$(call run_laypnr,member_rx,floorplan,)

$(LAYOUT_BUILD)/member_rx/place/member_rx.odb: $(call stamps,$(call PLACE_INPUTS,member_rx))
	$(call run_laypnr,member_rx,place,$(LAYOUT_BUILD)/member_rx/floorplan/member_rx.odb)

$(PARTITION_VIEWS)/member_rx.lef: $(call stamps,flow/abstract.tcl $(LAYOUT_COMMON) $(SDC_member_rx) \
		$(LAYOUT_BUILD)/member_rx/place/member_rx.odb)
	$(call run_laypnr,member_rx,abstract,$(LAYOUT_BUILD)/member_rx/place/member_rx.odb)

$(PARTITION_VIEWS)/member_rx.lib: $(PARTITION_VIEWS)/member_rx.lef

# realigner, on the partition's views
$(LAYOUT_BUILD)/realigner/floorplan/realigner.odb: $(call stamps,$(call FLOORPLAN_INPUTS,realigner) \
		$(PARTITION_VIEWS)/member_rx.lef $(PARTITION_VIEWS)/member_rx.lib)
	$(call run_laypnr,realigner,floorplan,)

$(LAYOUT_BUILD)/realigner/place/realigner.odb: $(call stamps,$(call PLACE_INPUTS,realigner) \
		$(PARTITION_VIEWS)/member_rx.lef $(PARTITION_VIEWS)/member_rx.lib)
	$(call run_laypnr,realigner,place,$(LAYOUT_BUILD)/realigner/floorplan/realigner.odb)

floorplan-member_rx: $(LAYOUT_BUILD)/member_rx/floorplan/member_rx.odb
place-member_rx: $(LAYOUT_BUILD)/member_rx/place/member_rx.odb
floorplan-realigner: $(LAYOUT_BUILD)/realigner/floorplan/realigner.odb
place-realigner: $(LAYOUT_BUILD)/realigner/place/realigner.odb
layout-member_rx: place-member_rx $(PARTITION_VIEWS)/member_rx.lef
layout-realigner: place-realigner
layout: layout-member_rx layout-realigner
.PHONY: floorplan-member_rx place-member_rx floorplan-realigner place-realigner

# Pictures, drawn from the placed DEF
IMAGE_LEFS_member_rx :=
IMAGE_LEFS_realigner := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(PARTITION_VIEWS)/member_rx.lef

define image_rule
doc/images/$(1)_placement.png: $(call stamps,$(LAYOUT_BUILD)/$(1)/place/$(1).odb flow/image.tcl)
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_BUILD)/$(1)/place/$(1).def IMAGE_PNG=$$@ \
	IMAGE_LEFS="$(IMAGE_LEFS_$(1))" IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/image.tcl > $(LAYOUT_BUILD)/$(1)/place/image.log 2>&1
endef
$(foreach level,member_rx realigner,$(eval $(call image_rule,$(level))))

layout-images: doc/images/member_rx_placement.png doc/images/realigner_placement.png

# Floorplan targets on the placed layouts
check-floorplan: place-member_rx place-realigner
	python3 scripts/check_floorplan.py --level member_rx --layout $(LAYOUT_BUILD)/member_rx/place
	python3 scripts/check_floorplan.py --level realigner --layout $(LAYOUT_BUILD)/realigner/place \
		--partition-lef $(PARTITION_VIEWS)/member_rx.lef

.DEFAULT_GOAL := $(layout_saved_goal)
