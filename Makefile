# Gifhorn-PDB build: synthesis, layout stages, sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

LANES ?= 2

# Speed grade in MHz at which synthesis and layout close timing; the same
# layout is signed off at 150 and at 126.75 MHz (specification, "Speed grades")
LAYOUT_GRADE := 150

PARTITION := gifhorn_partition
TOP := gifhorn

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL := $(call design_files,designs/$(PARTITION).json)
TOP_RTL := $(call design_files,design.json)

PARTITION_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: all synth synth-partition synth-top synth-lanes clean-synth \
	check check-partition check-top early early-partition early-top \
	signoff signoff-partition signoff-top power-exercise-off mutants mutants-partition mutants-top coverage coverage-partition coverage-top routed routed-partition routed-top ci

all: synth

# Synthesis: design, lanes, RTL files, memories, black boxes
synth_run = mkdir -p $(@D) && \
	SDC_GRADE=$(LAYOUT_GRADE) SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_LANES=$(2) SYNTH_FILES="$(3)" \
	SYNTH_SDC="flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc" SYNTH_MACROS="$(4)" SYNTH_BLACKBOX="$(5)" \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

partition_inputs := $(PARTITION_RTL) designs/$(PARTITION).json flow/sdc/$(PARTITION).sdc \
	flow/sdc/$(PARTITION)_scan.sdc tools/synth.tcl tools/tools.mk
top_inputs := $(TOP_RTL) design.json flow/sdc/$(TOP).sdc flow/sdc/$(TOP)_scan.sdc \
	tools/synth.tcl tools/tools.mk

synth: synth-partition synth-top
synth-partition: build/$(PARTITION)/synth/$(PARTITION).v
synth-top: build/$(TOP)/synth/$(TOP).v

build/$(PARTITION)/synth/$(PARTITION).v: $(partition_inputs)
	$(call synth_run,$(PARTITION),$(LANES),$(PARTITION_RTL),$(PARTITION_MACROS),)

# The top takes the partition as a black box, since the partition is hardened on its own
build/$(TOP)/synth/$(TOP).v: $(top_inputs)
	$(call synth_run,$(TOP),$(LANES),$(TOP_RTL),$(TOP_MACROS),$(PARTITION))

# Both levels at one, two and three lanes, for the outline
SIZING_LANES := 1 2 3
synth-lanes: $(foreach lanes,$(SIZING_LANES),build/$(PARTITION)/synth_lanes$(lanes)/$(PARTITION).v \
	build/$(TOP)/synth_lanes$(lanes)/$(TOP).v)

build/$(PARTITION)/synth_lanes%/$(PARTITION).v: $(partition_inputs)
	$(call synth_run,$(PARTITION),$*,$(PARTITION_RTL),$(PARTITION_MACROS),)

build/$(TOP)/synth_lanes%/$(TOP).v: $(top_inputs)
	$(call synth_run,$(TOP),$*,$(TOP_RTL),$(TOP_MACROS),$(PARTITION))

clean-synth:
	rm -rf build/$(PARTITION)/synth build/$(PARTITION)/synth_lanes* build/$(TOP)/synth build/$(TOP)/synth_lanes*

# Layout stages, from the floorplan to the final views
-include flow/physical.mk
-include flow/pictures.mk

# Hand-off views of both routed levels, and their read-back
-include flow/views.mk

# Sign-off runs at the 150 MHz speed grade
-include flow/grades.mk

# Equivalence of the laid-out netlists with the RTL
include tools/equiv.mk

# Own simulations of the RTL: LANES = 1 at both grades, the miss flag's mutants
include tests/rtl_checks.mk

# Sign-off on the sources alone
check: check-partition check-top
check-partition:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench --out build/signoff/$(PARTITION).check
check-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/$(TOP).check

# Constraints before routing, on the placed layout where there is one, else on the netlist
early_input = $(firstword $(wildcard build/$(1)/place/$(1).def) build/$(1)/synth/$(1).v)
early: early-partition early-top
early-partition: synth-partition
	signoff run signoff/$(PARTITION).toml --early $(call early_input,$(PARTITION))
early-top: synth-top
	signoff run signoff/$(TOP).toml --early $(call early_input,$(TOP))

# Whole sign-off: both levels built to GDS, the sign-off command on the
# partition and then on the top, since the top reads the partition's views and
# verdict, and the project's own checks on the same layouts, with a line a
# check. SIGNOFF_FLAGS=--release sets the release bars, and --record renews
# runs/signoff.csv after a change that moves the main figures. PLACE_CPUS,
# SIGNOFF_CPUS and CHECK_CPUS take taskset lists and default to every core.
SIGNOFF_FLAGS ?=
signoff:
	THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash tests/signoff.sh

# The sign-off command alone, on one level
signoff-partition: final-partition
	signoff run signoff/$(PARTITION).toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top: final-top
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Mutants of the RTL against the testbench, drawn by sign-off
mutants: mutants-partition mutants-top
mutants-partition:
	signoff run signoff/$(PARTITION).toml --only mutants -j 4 --out build/signoff/$(PARTITION).mutants
mutants-top:
	signoff run signoff/$(TOP).toml --only mutants -j 4 --out build/signoff/$(TOP).mutants

# Sign-off's layout and timing groups on the routed database of each level
ROUTED_CHECKS := placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions
routed: routed-partition routed-top
routed-partition: final-partition
	signoff run signoff/$(PARTITION).toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/$(PARTITION).routed
routed-top: final-top
	signoff run signoff/$(TOP).toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/$(TOP).routed

# Partition power under the virus with the exercise bit cleared, beside the
# whole run's power with it set (design review R2): the same check on a copy
# of the design description whose bench clears the bit before the window
EXERCISE_OFF_DESIGN := build/variants/$(PARTITION)_exercise_off.json
$(EXERCISE_OFF_DESIGN): designs/$(PARTITION)_150mhz.json
	mkdir -p $(@D) && python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	d["bench"]["defines"] = ["GIFHORN_VIRUS_EXERCISE_OFF"]; d["bench"]["plusargs"] = ["+test=virus"]; \
	json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@
power-exercise-off: $(EXERCISE_OFF_DESIGN) final-partition
	signoff run signoff/$(PARTITION)_150mhz.toml -D partition_design=$(EXERCISE_OFF_DESIGN) --only power,ir -j 4 \
	--out build/signoff/$(PARTITION).exercise_off

# Line and branch coverage of the RTL by the testbench
coverage: coverage-partition coverage-top
coverage-partition:
	signoff run signoff/$(PARTITION).toml --only coverage -j 4 --out build/signoff/$(PARTITION).coverage
coverage-top:
	signoff run signoff/$(TOP).toml --only coverage -j 4 --out build/signoff/$(TOP).coverage

# Continuous integration at full size: every step in tests/ci.sh, with a closing count.
# CI builds the layout targets in one make before any step that reads them
# starts, then the rest of the flow targets beside those steps.
CI_LAYOUT_TARGETS ?= final-partition final-top
CI_FLOW_TARGETS ?= $(CI_LAYOUT_TARGETS) check-placed flat-timing outline
CI_EQUIV_STAGE ?= final
ci:
	bash tests/ci.sh

# The README's picture, a reduced copy of the routed top's
readme-picture: runs/layout_top.png
	/usr/bin/convert runs/layout_top.png -resize 420x -colors 64 runs/layout_top_small.png

print-%:
	@echo $($*)
