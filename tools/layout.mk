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
ROUTED_IMAGE_WIDTH_member_rx ?= 600
ROUTED_IMAGE_WIDTH_realigner ?= 1200

layout_saved_goal := $(.DEFAULT_GOAL)

SYNTH_BUILD ?= build
NETLIST_member_rx ?= $(SYNTH_BUILD)/member_rx/synth/member_rx.v
NETLIST_realigner ?= $(SYNTH_BUILD)/realigner/synth/realigner.v
SDC_member_rx ?= constraints/member_rx.func.sdc
SDC_realigner ?= constraints/realigner.func.sdc
SHIFT_SDC_member_rx ?= constraints/member_rx.shift.sdc
SHIFT_SDC_realigner ?= constraints/realigner.shift.sdc

LAYOUT_COMMON := flow/common.tcl flow/constraints.tcl flow/checks.tcl flow/layout_settings.py \
	tools/layout.mk $(LAYOUT_HOOKS)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.py flow/macros.py flow/$(1)/settings.tcl \
	flow/pdn_$(1).tcl $(NETLIST_$(1)) $(SDC_$(1)) $(LAYOUT_COMMON)
SCAN_INPUTS = flow/scan.tcl flow/scan.py flow/$(1)/settings.tcl $(SDC_$(1)) $(LAYOUT_COMMON) \
	$(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb
PLACE_INPUTS = flow/place.tcl flow/spares.tcl flow/spares.py flow/report.tcl flow/$(1)/settings.tcl $(LAYOUT_COMMON) \
	$(LAYOUT_BUILD)/$(1)/scan/$(1).odb
PARTITION_VIEWS := $(LAYOUT_BUILD)/member_rx/views
PLACED_ABSTRACT := $(LAYOUT_BUILD)/member_rx/abstract
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/member_rx.lef \
	$(foreach corner,slow typical fast,$(PARTITION_VIEWS)/member_rx_$(corner).lib)

# Every rule keeps stamps of its own: make redid the partition's stages, with no reason given,
# when one stamp file served rules of both levels.
stamps = $(patsubst %,$(LAYOUT_STAMPS)/$(1)/%.md5,$(2))
STAMP_SETS := $(foreach level,member_rx realigner,$(foreach stage,floorplan scan place abstract cts route \
	eco final gds views placement_image routed_image small_image,$(level)/$(stage)))

.PHONY: layout layout-member_rx layout-realigner layout-images check-floorplan layout-stamp-force

define stamp_rule
$(LAYOUT_STAMPS)/$(1)/%.md5: % layout-stamp-force
	@mkdir -p $$(@D)
	@md5sum < $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach set,$(STAMP_SETS),$(eval $(call stamp_rule,$(set))))

# Constraints of the stitched netlist, which the scan stage writes for every later stage
FLOW_SDC = $(LAYOUT_BUILD)/$(1)/scan/$(1).func.sdc

# One stage of one level: $(1) level, $(2) stage, $(3) input database or empty, $(4) constraints
# if not the committed ones
define run_laypnr
	@mkdir -p $(LAYOUT_BUILD)/$(1)/$(2)
	@echo "laypnr: $(1) $(2)"
	@start=$$(date +%s); \
	LAYOUT_LEVEL=$(1) LAYOUT_OUT=$(LAYOUT_BUILD)/$(1)/$(2) LAYOUT_IN=$(3) \
	LAYOUT_NETLIST=$(NETLIST_$(1)) LAYOUT_SDC=$(if $(4),$(4),$(SDC_$(1))) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	LAYOUT_SHIFT_SDC=$(SHIFT_SDC_$(1)) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	$(LAYPNR) -exit flow/$(2).tcl > $(LAYOUT_BUILD)/$(1)/$(2)/$(2).log 2>&1; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(LAYOUT_BUILD)/$(1)/$(2)/runtime.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW-FAIL|ERROR|Error' -A12 $(LAYOUT_BUILD)/$(1)/$(2)/$(2).log | head -40; exit 1; fi
	@grep -E '^(Figure|Timing|Outline)' $(LAYOUT_BUILD)/$(1)/$(2)/$(2).log || true
endef

# member_rx
$(LAYOUT_BUILD)/member_rx/floorplan/member_rx.odb: $(call stamps,member_rx/floorplan,$(call FLOORPLAN_INPUTS,member_rx))
	$(call run_laypnr,member_rx,floorplan,)

$(LAYOUT_BUILD)/member_rx/scan/member_rx.odb: $(call stamps,member_rx/scan,$(call SCAN_INPUTS,member_rx))
	$(call run_laypnr,member_rx,scan,$(LAYOUT_BUILD)/member_rx/floorplan/member_rx.odb)

$(LAYOUT_BUILD)/member_rx/place/member_rx.odb: $(call stamps,member_rx/place,$(call PLACE_INPUTS,member_rx))
	$(call run_laypnr,member_rx,place,$(LAYOUT_BUILD)/member_rx/scan/member_rx.odb,$(call FLOW_SDC,member_rx))

$(PLACED_ABSTRACT)/member_rx.lef: $(call stamps,member_rx/abstract,flow/abstract.tcl $(LAYOUT_COMMON) $(SDC_member_rx) \
		$(LAYOUT_BUILD)/member_rx/place/member_rx.odb)
	$(call run_laypnr,member_rx,abstract,$(LAYOUT_BUILD)/member_rx/place/member_rx.odb)

# realigner, on the partition's views
$(LAYOUT_BUILD)/realigner/floorplan/realigner.odb: $(call stamps,realigner/floorplan,$(call FLOORPLAN_INPUTS,realigner) \
		$(PARTITION_VIEW_FILES))
	$(call run_laypnr,realigner,floorplan,)

$(LAYOUT_BUILD)/realigner/scan/realigner.odb: $(call stamps,realigner/scan,$(call SCAN_INPUTS,realigner) \
		$(PARTITION_VIEW_FILES))
	$(call run_laypnr,realigner,scan,$(LAYOUT_BUILD)/realigner/floorplan/realigner.odb)

$(LAYOUT_BUILD)/realigner/place/realigner.odb: $(call stamps,realigner/place,$(call PLACE_INPUTS,realigner) \
		$(PARTITION_VIEW_FILES))
	$(call run_laypnr,realigner,place,$(LAYOUT_BUILD)/realigner/scan/realigner.odb,$(call FLOW_SDC,realigner))

$(call FLOW_SDC,member_rx): $(LAYOUT_BUILD)/member_rx/scan/member_rx.odb
$(call FLOW_SDC,realigner): $(LAYOUT_BUILD)/realigner/scan/realigner.odb

floorplan-member_rx: $(LAYOUT_BUILD)/member_rx/floorplan/member_rx.odb
scan-member_rx: $(LAYOUT_BUILD)/member_rx/scan/member_rx.odb
scan-realigner: $(LAYOUT_BUILD)/realigner/scan/realigner.odb
place-member_rx: $(LAYOUT_BUILD)/member_rx/place/member_rx.odb
floorplan-realigner: $(LAYOUT_BUILD)/realigner/floorplan/realigner.odb
place-realigner: $(LAYOUT_BUILD)/realigner/place/realigner.odb
layout-member_rx: place-member_rx $(PLACED_ABSTRACT)/member_rx.lef
layout-realigner: place-realigner
layout: layout-member_rx layout-realigner
.PHONY: floorplan-member_rx scan-member_rx place-member_rx floorplan-realigner scan-realigner place-realigner

# Back end: clock trees, routing, ECO, final views, partition views and GDS
BACK_COMMON = flow/scenes.tcl flow/report_scenes.tcl flow/checks.tcl flow/$(1)/settings.tcl \
	$(LAYOUT_COMMON) $(call FLOW_SDC,$(1)) $(SHIFT_SDC_$(1))
TOP_VIEWS_realigner = $(PARTITION_VIEW_FILES)

define back_end_rules
$(LAYOUT_BUILD)/$(1)/cts/$(1).odb: $(call stamps,$(1)/cts,flow/cts.tcl $(call BACK_COMMON,$(1)) $(TOP_VIEWS_$(1)) \
		$(LAYOUT_BUILD)/$(1)/place/$(1).odb)
	$$(call run_laypnr,$(1),cts,$(LAYOUT_BUILD)/$(1)/place/$(1).odb,$(call FLOW_SDC,$(1)))

$(LAYOUT_BUILD)/$(1)/route/$(1).odb: $(call stamps,$(1)/route,flow/route.tcl $(call BACK_COMMON,$(1)) $(TOP_VIEWS_$(1)) \
		$(LAYOUT_BUILD)/$(1)/cts/$(1).odb)
	$$(call run_laypnr,$(1),route,$(LAYOUT_BUILD)/$(1)/cts/$(1).odb,$(call FLOW_SDC,$(1)))

$(LAYOUT_BUILD)/$(1)/eco/$(1).odb: $(call stamps,$(1)/eco,flow/eco.tcl $(call BACK_COMMON,$(1)) $(TOP_VIEWS_$(1)) \
		$(LAYOUT_BUILD)/$(1)/route/$(1).odb)
	$$(call run_laypnr,$(1),eco,$(LAYOUT_BUILD)/$(1)/route/$(1).odb,$(call FLOW_SDC,$(1)))

$(LAYOUT_BUILD)/$(1)/final/$(1).def: $(call stamps,$(1)/final,flow/final.tcl $(call BACK_COMMON,$(1)) $(TOP_VIEWS_$(1)) \
		$(LAYOUT_BUILD)/$(1)/eco/$(1).odb)
	$$(call run_laypnr,$(1),final,$(LAYOUT_BUILD)/$(1)/eco/$(1).odb,$(call FLOW_SDC,$(1)))

$(LAYOUT_BUILD)/$(1)/final/$(1).gds: $(call stamps,$(1)/gds,flow/gds.py $(LAYOUT_BUILD)/$(1)/final/$(1).def $(GDS_BLOCKS_$(1)))
	@echo "klayout: $(1) gds"
	@klayout -zz -rd layout_def=$(LAYOUT_BUILD)/$(1)/final/$(1).def -rd gds=$$@ \
		-rd lefs="$(GDS_LEFS_$(1))" -rd blocks="$(GDS_BLOCKS_$(1))" \
		-r flow/gds.py > $(LAYOUT_BUILD)/$(1)/final/gds.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(1)/final/gds.log; exit 1; }
	@tail -1 $(LAYOUT_BUILD)/$(1)/final/gds.log

cts-$(1): $(LAYOUT_BUILD)/$(1)/cts/$(1).odb
route-$(1): $(LAYOUT_BUILD)/$(1)/route/$(1).odb
eco-$(1): $(LAYOUT_BUILD)/$(1)/eco/$(1).odb
final-$(1): $(LAYOUT_BUILD)/$(1)/final/$(1).def
gds-$(1): $(LAYOUT_BUILD)/$(1)/final/$(1).gds
.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
endef

GDS_LEFS_member_rx :=
GDS_BLOCKS_member_rx :=
GDS_LEFS_realigner := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(PARTITION_VIEWS)/member_rx.lef
GDS_BLOCKS_realigner := $(LAYOUT_BUILD)/member_rx/final/member_rx.gds
$(foreach level,member_rx realigner,$(eval $(call back_end_rules,$(level))))

# Partition views, one session per corner and mode; the two models of a corner are then joined
$(PARTITION_VIEW_FILES) &: $(call stamps,member_rx/views,flow/views.tcl flow/merge_liberty.py $(LAYOUT_COMMON) \
		$(call FLOW_SDC,member_rx) $(SHIFT_SDC_member_rx) $(LAYOUT_BUILD)/member_rx/final/member_rx.def)
	@mkdir -p $(PARTITION_VIEWS)
	@for corner in SS TT FF; do \
		for mode in func shift; do \
			if [ $$mode = func ]; then sdc=$(call FLOW_SDC,member_rx); else sdc=$(SHIFT_SDC_member_rx); fi; \
			echo "laypnr: member_rx views $$corner $$mode"; \
			LAYOUT_LEVEL=member_rx LAYOUT_OUT=$(PARTITION_VIEWS) LAYOUT_IN=$(LAYOUT_BUILD)/member_rx/final/member_rx.odb \
			LAYOUT_SDC=$$sdc LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner LAYOUT_THREADS=$(LAYOUT_THREADS) \
			LAYOUT_SPEF=$(LAYOUT_BUILD)/member_rx/final/member_rx.slow.spef \
			$(LAYPNR) -exit flow/views.tcl > $(PARTITION_VIEWS)/views_$${corner}_$$mode.log 2>&1 \
			|| { grep -E 'FLOW-FAIL|ERROR|Error' -A12 $(PARTITION_VIEWS)/views_$${corner}_$$mode.log | head -40; exit 1; }; \
		done; \
		name=$$(case $$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
		python3 flow/merge_liberty.py --functional $(PARTITION_VIEWS)/member_rx_func_$$name.lib \
			--shift $(PARTITION_VIEWS)/member_rx_shift_$$name.lib --library member_rx_$$name \
			--output $(PARTITION_VIEWS)/member_rx_$$name.lib || exit 1; \
	done

views-member_rx: $(PARTITION_VIEW_FILES)
back-end-member_rx: gds-member_rx views-member_rx
back-end-realigner: gds-realigner
.PHONY: views-member_rx back-end-member_rx back-end-realigner

# Pictures, drawn from the placed DEF
IMAGE_LEFS_member_rx :=
IMAGE_LEFS_realigner := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(PARTITION_VIEWS)/member_rx.lef

define image_rule
doc/images/$(1)_placement.png: $(call stamps,$(1)/placement_image,$(LAYOUT_BUILD)/$(1)/place/$(1).odb flow/image.tcl)
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_BUILD)/$(1)/place/$(1).def IMAGE_PNG=$$@ \
	IMAGE_LEFS="$(IMAGE_LEFS_$(1))" IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/image.tcl > $(LAYOUT_BUILD)/$(1)/place/image.log 2>&1
endef
$(foreach level,member_rx realigner,$(eval $(call image_rule,$(level))))

define routed_image_rule
doc/images/$(1)_routed.png: $(call stamps,$(1)/routed_image,$(LAYOUT_BUILD)/$(1)/final/$(1).def flow/image.tcl)
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_BUILD)/$(1)/final/$(1).def IMAGE_PNG=$$@ \
	IMAGE_LEFS="$(IMAGE_LEFS_$(1))" IMAGE_WIDTH=$(ROUTED_IMAGE_WIDTH_$(1)) \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/image.tcl > $(LAYOUT_BUILD)/$(1)/final/image.log 2>&1
endef
$(foreach level,member_rx realigner,$(eval $(call routed_image_rule,$(level))))

layout-images: doc/images/member_rx_placement.png doc/images/realigner_placement.png
routed-images: doc/images/member_rx_routed.png doc/images/realigner_routed.png
.PHONY: routed-images

# Floorplan targets on the placed layouts
check-floorplan: place-member_rx place-realigner
	python3 scripts/check_floorplan.py --level member_rx --layout $(LAYOUT_BUILD)/member_rx/place
	python3 scripts/check_floorplan.py --level realigner --layout $(LAYOUT_BUILD)/realigner/place \
		--partition-lef $(PARTITION_VIEWS)/member_rx.lef

.DEFAULT_GOAL := $(layout_saved_goal)
