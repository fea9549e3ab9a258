# Release 1.1 channel enable ECO: the patched sources

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(shell git ls-files rtl model tb tests designs design.json 2>/dev/null)

.PHONY: eco-sources
eco-sources: build/eco/design.json

build/eco/design.json: $(ECO_PATCHES) $(ECO_BASE_FILES) eco/apply.py
	mkdir -p $(@D)
	python3 eco/apply.py --out $(ECO_SRC) > $(@D)/apply.log 2>&1 || { tail -n 20 $(@D)/apply.log; exit 1; }

# The correction logic, synthesized alone like the top
ECO_BUILD ?= build/gifhorn_eco
ECO_DELTA := $(ECO_BUILD)/delta/gifhorn_channel_enable_eco.v

$(ECO_DELTA): eco/gifhorn_channel_enable_eco.sv eco/gifhorn_channel_enable_eco.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(@D) && SYNTH_TOP=gifhorn_channel_enable_eco SYNTH_OUT=$(@D) SYNTH_LANES=$(LANES) \
	SYNTH_FILES=eco/gifhorn_channel_enable_eco.sv SYNTH_SDC=eco/gifhorn_channel_enable_eco.sdc SYNTH_MACROS= SYNTH_BLACKBOX= \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# The patched top synthesized whole, the reference of sign-off's equivalence check
$(ECO_BUILD)/synth/gifhorn.v: build/eco/design.json flow/sdc/gifhorn.sdc flow/sdc/gifhorn_scan.sdc tools/synth.tcl tools/tools.mk
	$(call synth_run,$(TOP),$(LANES),$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<),$(TOP_MACROS),$(PARTITION))

# Start: the routed top of release 1.0 as make builds it
$(ECO_BUILD)/start/gifhorn.odb: build/$(TOP)/final/$(TOP).odb
	mkdir -p $(@D) && cp build/$(TOP)/final/$(TOP).odb build/$(TOP)/final/$(TOP).def build/$(TOP)/final/$(TOP).spef $(@D)/

# ECO stages on the start: the change, then the flow's own post-route ECO and final stages
eco_stage_env = FLOW_DESIGN=$(TOP) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=flow/sdc/$(TOP).sdc \
	FLOW_SCAN_SDC=flow/sdc/$(TOP)_scan.sdc FLOW_THREADS=$(LAYOUT_THREADS) SDC_MODE=layout \
	FLOW_CORNERS="slow fast" FLOW_BLOCK_VIEWS=final ECO_DELTA=$(ECO_DELTA) \
	ECO_START_CHAINS=build/$(TOP)/place/scan_chains.tsv ECO_REPAIR=$(ECO_REPAIR)
eco_stage_run = mkdir -p $(@D) && TIMEFORMAT='wall %R s' && \
	{ time $(eco_stage_env) taskset -c $(PLACE_CPUS) $(PNR) flow/$(1).tcl > $(@D)/$(1).log 2>&1 ; } \
	2> $(@D)/$(1).time || { tail -n 30 $(@D)/$(1).log; exit 1; }

$(ECO_BUILD)/route/$(TOP).odb: $(ECO_BUILD)/start/$(TOP).odb $(ECO_DELTA) build/$(TOP)/place/scan_chains.tsv \
		flow/eco_channel_enable.tcl flow/eco_supply_straps.tcl flow/eco_clock_keepout.tcl $(ECO_REPAIR) $(flow_common) flow/$(TOP).settings.tcl flow/sdc/$(TOP).sdc flow/sdc/$(TOP)_scan.sdc
	$(call eco_stage_run,eco_channel_enable)

# The flow's post-route ECO stage routes with the clock keep-out in place, and
# the keep-out goes before the final stage
$(ECO_BUILD)/eco/$(TOP).odb: $(ECO_BUILD)/route/$(TOP).odb flow/eco.tcl flow/eco_clock_keepout_remove.tcl
	$(call eco_stage_run,eco)
	$(call eco_stage_run,eco_clock_keepout_remove)

$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/eco/$(TOP).odb flow/finish.tcl
	$(call eco_stage_run,finish)

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).odb flow/merge_gds.py build/$(PARTITION)/final/$(PARTITION).gds
	GDS_DESIGN=$(TOP) GDS_DEF=$(ECO_BUILD)/final/$(TOP).def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/sg13g2.lyt \
	GDS_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(TOP_MACROS),$(call macro_file,$(master),lef)) build/$(PARTITION)/final/$(PARTITION).lef" \
	GDS_CELLS="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(TOP_MACROS),$(call macro_file,$(master),gds)) build/$(PARTITION)/final/$(PARTITION).gds" \
	$(KLAYOUT_PYTHON) flow/merge_gds.py > $(ECO_BUILD)/final/merge_gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/final/merge_gds.log; exit 1; }

.PHONY: eco-delta eco-synth eco-route eco-final
eco-delta: $(ECO_DELTA)
eco-synth: $(ECO_BUILD)/synth/$(TOP).v
eco-route: $(ECO_BUILD)/route/$(TOP).odb
eco-final: $(ECO_BUILD)/final/$(TOP).gds

# The project's own checks on the ECO top
-include eco/checks.mk

# Sign-off of the ECO: its sources, its routed groups, and the whole run
ECO_SIGNOFF := signoff/gifhorn_channel_enable.toml
.PHONY: check-eco routed-eco mutants-eco coverage-eco signoff-eco
check-eco: build/eco/design.json
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/gifhorn_channel_enable.check
routed-eco: $(ECO_BUILD)/final/$(TOP).gds build/eco/design.json
	signoff run $(ECO_SIGNOFF) --only $(ROUTED_CHECKS),frozen -j 4 --out build/signoff/gifhorn_channel_enable.routed
mutants-eco: build/eco/design.json
	signoff run $(ECO_SIGNOFF) --only mutants -j 4 --out build/signoff/gifhorn_channel_enable.mutants
coverage-eco: build/eco/design.json
	signoff run $(ECO_SIGNOFF) --only coverage -j 4 --out build/signoff/gifhorn_channel_enable.coverage
signoff-eco: $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/synth/$(TOP).v build/eco/design.json signoff-top
	signoff run $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

# Picture of the changed area, the added cells highlighted
$(ECO_BUILD)/final/changed_area.png: $(ECO_BUILD)/final/$(TOP).odb flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/final/$(TOP).def PICTURE_PNG=$(CURDIR)/$@ PICTURE_PIXELS=600 \
	PICTURE_BLOCK_LEFS=build/$(PARTITION)/final/$(PARTITION).lef PICTURE_MASTERS="$(TOP_MACROS)" \
	openroad -no_init -no_splash -exit flow/eco_picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1 \
	|| { tail -n 20 $(ECO_BUILD)/final/picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final/changed_area.png
