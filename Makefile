# malimbe-pra build
#
# Outputs go under build/<level>/. The rules for each step live in tools/*.mk, see tools/README.rst.

LEVELS  := member_rx realigner
BUILD   := build
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

# design sources, from each level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all synth equiv
all: synth

synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

include $(sort $(wildcard tools/*.mk))
