# Equivalence of the placed partition (eqcheck), the last netlist of the flow that CI runs
#
# make equiv-place-member_rx   proves build/member_rx/place/member_rx.odb equal to the RTL

LAYPNR ?= laypnr
LAYOUT_BUILD ?= build

EQUIV_PLACE_DIR ?= $(BUILD)/member_rx/equiv_place
EQUIV_PLACE_WALL_S ?= 600
EQUIV_PLACE_EDIT ?=
PHYSICAL_CELLS := $(foreach vt,R L SL,$(foreach cell,TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 \
	DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: equiv-place-member_rx
equiv-place-member_rx: $(EQUIV_PLACE_DIR)/passed

# The placed netlist holds scan flops, stitched chains and the buffers of repair. scan_en is held
# at 0 by the job and the scan outputs are taken off both sides. EQUIV_PLACE_EDIT names a sed
# script that is applied to the netlist copy, to see the check fail on a known fault.
$(EQUIV_PLACE_DIR)/passed: $(LAYOUT_BUILD)/member_rx/place/member_rx.odb $(BUILD)/member_rx/synth/member_rx.v \
		tools/placed_netlist.tcl tools/equivalence.yaml.in tools/ci.mk $(EQUIV_PLACE_EDIT)
	rm -rf $(EQUIV_PLACE_DIR)
	mkdir -p $(EQUIV_PLACE_DIR)/in
	gatesyn ref --top member_rx $(addprefix --lib ,$(ASAP7_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_PLACE_DIR)/in/reference.v --findings $(EQUIV_PLACE_DIR)/in/findings.txt \
	    $(call design_files,member_rx) > $(EQUIV_PLACE_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_PLACE_DIR)/reference.log; exit 1; }
	PLACED_DB=$(LAYOUT_BUILD)/member_rx/place/member_rx.odb PLACED_NETLIST=$(EQUIV_PLACE_DIR)/in/netlist.v \
	PHYSICAL_CELLS="$(PHYSICAL_CELLS)" $(LAYPNR) -exit tools/placed_netlist.tcl > $(EQUIV_PLACE_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_PLACE_DIR)/netlist.log; exit 1; }
	$(if $(EQUIV_PLACE_EDIT),sed -i -f $(EQUIV_PLACE_EDIT) $(EQUIV_PLACE_DIR)/in/netlist.v)
	cp -r $(BUILD)/member_rx/synth/stages $(EQUIV_PLACE_DIR)/in/stages
	sed -e "s|@TOP@|member_rx|" -e "s|@CLOCKS@|$(call quoted_list,$(CLOCKS_member_rx))|" \
	    -e "s|@LIBS@|$(call quoted_list,$(ASAP7_LIBS))|" -e "s|@WALL@|$(EQUIV_PLACE_WALL_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equivalence.yaml.in > $(EQUIV_PLACE_DIR)/job.yaml
	cd $$(realpath $(EQUIV_PLACE_DIR)) && /usr/bin/time -f 'wall %e s, peak %M kB' \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -3 eqcheck.out; exit $$status
	touch $@
