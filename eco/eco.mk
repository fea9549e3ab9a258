# Release 2.1 miss flag ECO: the patched sources, the ECO stage on the routed
# release 2.0 partition, and the top of release 2.0 with the ECO partition

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(shell git ls-files rtl model tb tests designs design.json 2>/dev/null)

.PHONY: eco-sources
eco-sources: build/eco/design.json

build/eco/design.json build/eco/gifhorn_partition.json &: $(ECO_PATCHES) $(ECO_BASE_FILES) eco/apply.py
	mkdir -p build/eco
	python3 eco/apply.py --out $(ECO_SRC) > build/eco/apply.log 2>&1 || { tail -n 20 build/eco/apply.log; exit 1; }

ECO_PARTITION := build/$(PARTITION)_eco
ECO_TOP := build/$(TOP)_eco
eco_design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The patched partition synthesized whole, the reference of the equivalence checks
$(ECO_PARTITION)/synth/$(PARTITION).v: build/eco/gifhorn_partition.json $(partition_inputs)
	$(call synth_run,$(PARTITION),$(LANES),$(call eco_design_files,build/eco/gifhorn_partition.json),$(PARTITION_MACROS),)

.PHONY: eco-synth
eco-synth: $(ECO_PARTITION)/synth/$(PARTITION).v

# Start: the routed release 2.0 partition as make rebuilds it, and the tap
# nets of the patch in its netlist
$(ECO_PARTITION)/start/$(PARTITION).odb: build/$(PARTITION)/final/$(PARTITION).odb
	mkdir -p $(@D) && cp $(addprefix build/$(PARTITION)/final/$(PARTITION),.odb .def .v) $(@D)/
	cp build/$(PARTITION)/place/scan_chains.tsv $(@D)/

$(ECO_PARTITION)/start/taps.tcl: $(ECO_PARTITION)/start/$(PARTITION).odb flow/eco_taps.py
	python3 flow/eco_taps.py $(ECO_PARTITION)/start/$(PARTITION).v \
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --lanes $(LANES) --out $@ > $(@D)/taps.log 2>&1 \
	|| { tail -n 20 $(@D)/taps.log; exit 1; }

# The ECO stage: spares reconnected and the changed nets routed again
eco_partition_env = FLOW_DESIGN=$(PARTITION) FLOW_BUILD=$(ECO_PARTITION) FLOW_SDC=flow/sdc/$(PARTITION).sdc \
	FLOW_SCAN_SDC=flow/sdc/$(PARTITION)_scan.sdc FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS="slow fast" \
	ECO_TAPS=$(ECO_PARTITION)/start/taps.tcl ECO_SCAN_CHAINS=$(ECO_PARTITION)/start/scan_chains.tsv
eco_partition_run = mkdir -p $(@D) && TIMEFORMAT='wall %R s' && \
	{ time $(eco_partition_env) SDC_MODE=layout $(2) taskset -c $(PLACE_CPUS) $(PNR) flow/$(1).tcl \
	> $(@D)/$(1)$(3).log 2>&1 ; } 2> $(@D)/$(1)$(3).time || { tail -n 30 $(@D)/$(1)$(3).log; exit 1; }

$(ECO_PARTITION)/route/$(PARTITION).odb: $(ECO_PARTITION)/start/taps.tcl flow/eco_miss_flag.tcl flow/clock_keepout.tcl \
		$(flow_common) flow/$(PARTITION).settings.tcl flow/sdc/$(PARTITION).sdc flow/sdc/$(PARTITION)_scan.sdc
	$(call eco_partition_run,eco_miss_flag)

.PHONY: eco-route
eco-route: $(ECO_PARTITION)/route/$(PARTITION).odb

# Final stage: the released fill kept, the netlist, parasitics and figures
$(ECO_PARTITION)/final/$(PARTITION).odb: $(ECO_PARTITION)/route/$(PARTITION).odb flow/finish.tcl
	$(call eco_partition_run,finish,FLOW_FINISH_FROM=route FLOW_KEEP_FILL=1)

# GDS and views of the ECO partition, each corner's timing view in a session of its own
$(ECO_PARTITION)/final/$(PARTITION).gds: $(ECO_PARTITION)/final/$(PARTITION).odb flow/merge_gds.py
	GDS_DESIGN=$(PARTITION) GDS_DEF=$(ECO_PARTITION)/final/$(PARTITION).def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/sg13g2.lyt \
	GDS_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(PARTITION_MACROS),$(call macro_file,$(master),lef))" \
	GDS_CELLS="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(PARTITION_MACROS),$(call macro_file,$(master),gds))" \
	$(KLAYOUT_PYTHON) flow/merge_gds.py > $(ECO_PARTITION)/final/merge_gds.log 2>&1 || { tail -n 20 $(ECO_PARTITION)/final/merge_gds.log; exit 1; }

$(ECO_PARTITION)/final/$(PARTITION).lef: $(ECO_PARTITION)/final/$(PARTITION).odb flow/abstract.tcl
	grep -v '^ *set_driving_cell' flow/sdc/$(PARTITION).sdc > $(@D)/$(PARTITION)_view.sdc
	$(foreach corner,fast typical slow,$(call eco_partition_run,abstract,SDC_MODE=func FLOW_CORNERS=$(corner) FLOW_CORNER=$(corner) FLOW_VIEW_STAGE=final,_$(corner)) && ) true

.PHONY: eco-partition
eco-partition: $(ECO_PARTITION)/final/$(PARTITION).gds $(ECO_PARTITION)/final/$(PARTITION).lef

# The top of release 2.0 as make rebuilds it, unchanged, with the ECO
# partition's views. The layout stages name a hard block's views relative
# to its own build folder, hence the path through the release partition's.
ECO_TOP_FILES := $(TOP).odb $(TOP).def $(TOP).v $(TOP).spef $(TOP)_slow.spef $(TOP)_fast.spef
ECO_BLOCK_VIEWS := ../$(PARTITION)_eco/final

$(ECO_TOP)/start/$(TOP).odb: build/$(TOP)/final/$(TOP).odb
	mkdir -p $(@D) && cp $(addprefix build/$(TOP)/final/,$(ECO_TOP_FILES)) $(@D)/

$(ECO_TOP)/final/$(TOP).odb: $(ECO_TOP)/start/$(TOP).odb
	mkdir -p $(@D) && cp $(addprefix $(ECO_TOP)/start/,$(ECO_TOP_FILES)) $(@D)/

$(ECO_TOP)/final/$(TOP).gds: $(ECO_TOP)/final/$(TOP).odb flow/merge_gds.py $(ECO_PARTITION)/final/$(PARTITION).gds \
		$(ECO_PARTITION)/final/$(PARTITION).lef
	GDS_DESIGN=$(TOP) GDS_DEF=$(ECO_TOP)/final/$(TOP).def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/sg13g2.lyt \
	GDS_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(TOP_MACROS),$(call macro_file,$(master),lef)) $(ECO_PARTITION)/final/$(PARTITION).lef" \
	GDS_CELLS="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(TOP_MACROS),$(call macro_file,$(master),gds)) $(ECO_PARTITION)/final/$(PARTITION).gds" \
	$(KLAYOUT_PYTHON) flow/merge_gds.py > $(ECO_TOP)/final/merge_gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/final/merge_gds.log; exit 1; }

eco_top_run = mkdir -p $(@D) && TIMEFORMAT='wall %R s' && \
	{ time FLOW_DESIGN=$(TOP) FLOW_BUILD=$(ECO_TOP) FLOW_SDC=flow/sdc/$(TOP).sdc FLOW_SCAN_SDC=flow/sdc/$(TOP)_scan.sdc \
	FLOW_THREADS=$(LAYOUT_THREADS) FLOW_BLOCK_VIEWS=$(ECO_BLOCK_VIEWS) SDC_MODE=func $(2) \
	taskset -c $(PLACE_CPUS) $(PNR) flow/$(1).tcl > $(@D)/$(1)$(3).log 2>&1 ; } 2> $(@D)/$(1)$(3).time \
	|| { tail -n 30 $(@D)/$(1)$(3).log; exit 1; }

$(ECO_TOP)/final/$(TOP).lef: $(ECO_TOP)/final/$(TOP).odb $(ECO_PARTITION)/final/$(PARTITION).lef flow/abstract.tcl
	grep -v '^ *set_driving_cell' flow/sdc/$(TOP).sdc > $(@D)/$(TOP)_view.sdc
	$(foreach corner,fast typical slow,$(call eco_top_run,abstract,FLOW_CORNER=$(corner) FLOW_VIEW_STAGE=final,_$(corner)) && ) true

.PHONY: eco-top
eco-top: $(ECO_TOP)/final/$(TOP).gds $(ECO_TOP)/final/$(TOP).lef
