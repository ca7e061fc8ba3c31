# Synthesis (gatesyn) and equivalence (eqcheck) of each level
#
# make synth-LEVEL   build/LEVEL/synth/LEVEL.v, with reports beside it
# make equiv-LEVEL   proves that netlist equal to the RTL in build/LEVEL/equiv

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                   $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(ASAP7_LIB_DIR)/fakeram7_256x256.lib

# The top takes member_rx as a hardened block with its own netlist.
SYNTH_OPTIONS_realigner := -blackbox member_rx
REF_OPTIONS_realigner   := --blackbox member_rx

CLOCKS_member_rx := core_clk $(foreach n,0 1 2 3,rx_lane_clk_$(n)) test_clk
CLOCKS_realigner := core_clk $(foreach n,$(shell seq 0 15),rx_lane_clk_$(n)) apb_clk test_clk

EQUIV_WALL_S ?= 3600

comma := ,
quoted_list = $(subst $() ,$(comma) ,$(foreach word,$(1),'$(word)'))

.DELETE_ON_ERROR:

define synthesis_rules
.PHONY: synth-$(1) equiv-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
equiv-$(1): $(BUILD)/$(1)/equiv/passed

$(BUILD)/$(1)/synth/$(1).v: tools/synthesis.tcl constraints/$(1).func.sdc designs/$(1).json $(call design_files,$(1))
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth
	gatesyn tools/synthesis.tcl $(1) $(BUILD)/$(1)/synth constraints/$(1).func.sdc $(THREADS) \
	    $(SYNTH_OPTIONS_$(1)) -- $(call design_files,$(1)) > $(BUILD)/$(1)/synth/gatesyn.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth/gatesyn.log; exit 1; }
	! grep -E "Warning: \[SDC-" $(BUILD)/$(1)/synth/gatesyn.log | grep -v "get_fanin follows the text"
	grep -E 'FLOW-04[0-9]|PROOF-001' $(BUILD)/$(1)/synth/gatesyn.log
	cat $(BUILD)/$(1)/synth/vt_share.txt

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/synth/$(1).v tools/equivalence.yaml.in
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(ASAP7_LIBS)) $(REF_OPTIONS_$(1)) \
	    -o $(BUILD)/$(1)/equiv/in/reference.v --findings $(BUILD)/$(1)/equiv/in/findings.txt \
	    $(call design_files,$(1)) > $(BUILD)/$(1)/equiv/reference.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/equiv/reference.log; exit 1; }
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/equiv/in/netlist.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call quoted_list,$(CLOCKS_$(1)))|" \
	    -e "s|@LIBS@|$(call quoted_list,$(ASAP7_LIBS))|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equivalence.yaml.in > $(BUILD)/$(1)/equiv/job.yaml
	cd $$$$(realpath $(BUILD)/$(1)/equiv) && /usr/bin/time -f 'wall %e s, peak %M kB' \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; tail -5 eqcheck.out; exit $$$$status
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))
