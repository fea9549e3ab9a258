# Physical stages from the floorplan to the final layout, for the partition and the top

PLACE_CPUS ?= 0-3
PARTITION_PICTURE_PIXELS ?= 520
TOP_PICTURE_PIXELS ?= 600

stage_env = FLOW_DESIGN=$(1) FLOW_BUILD=build/$(1) FLOW_NETLIST=build/$(1)/synth/$(1).v \
	FLOW_SDC=flow/sdc/$(1).sdc FLOW_SCAN_SDC=flow/sdc/$(1)_scan.sdc FLOW_THREADS=$(LAYOUT_THREADS) \
	SDC_GRADE=$(LAYOUT_GRADE)

# The placer runs on fixed cores so that its threads, and results, repeat
stage_run = mkdir -p $(@D) && TIMEFORMAT='wall %R s' && \
	{ time $(call stage_env,$(1)) SDC_MODE=$(3) $(5) taskset -c $(PLACE_CPUS) $(PNR) flow/$(2).tcl \
	> $(@D)/$(2)$(4).log 2>&1 ; } 2> $(@D)/$(2)$(4).time || { tail -n 30 $(@D)/$(2)$(4).log; exit 1; }

flow_common = flow/setup.tcl flow/views.tcl flow/$(PARTITION).settings.tcl

# Stage rules: design, stage folder, script, input database or netlist, mode of the constraints
define stage_rule
build/$(1)/$(2)/$(1).odb: $(4) flow/$(3).tcl $(flow_common) flow/$(1).settings.tcl flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc
	$$(call stage_run,$(1),$(3),$(5))
endef

$(foreach design,$(PARTITION) $(TOP), \
  $(eval $(call stage_rule,$(design),floorplan,floorplan,build/$(design)/synth/$(design).v,layout)) \
  $(eval $(call stage_rule,$(design),scan,scan_swap,build/$(design)/floorplan/$(design).odb,layout)) \
  $(eval $(call stage_rule,$(design),power,power_grid,build/$(design)/scan/$(design).odb,layout)) \
  $(eval $(call stage_rule,$(design),global,place,build/$(design)/power/$(design).odb,layout)) \
  $(eval $(call stage_rule,$(design),place,scan_stitch,build/$(design)/global/$(design).odb,layout)))

# Spare-cell islands are made in the global placement stage, and the top's logic areas
# are sized with them
$(foreach design,$(PARTITION) $(TOP),build/$(design)/global/$(design).odb): flow/spare_cells.tcl flow/spare_islands.tcl
build/$(TOP)/floorplan/$(TOP).odb: flow/spare_islands.tcl
$(foreach design,$(PARTITION) $(TOP),build/$(design)/cts/$(design).odb): flow/spare_clock.tcl flow/spare_islands.tcl flow/memory_clock.tcl

# The top reads the placed partition as a hardened block, and sizes its logic areas
build/$(TOP)/floorplan/$(TOP).odb: build/$(PARTITION)/abstract/$(PARTITION).lef flow/logic_areas.tcl

# Placed reports in the functional mode, and pictures
define report_rule
build/$(1)/place/figures.txt: build/$(1)/place/$(1).odb flow/report_placed.tcl flow/utilization.tcl
	$$(call stage_run,$(1),report_placed,func)

build/$(1)/place/placed.png: build/$(1)/place/$(1).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(1)/place/$(1).def PICTURE_PNG=$$(CURDIR)/$$@ \
	PICTURE_PIXELS=$(2) PICTURE_LAYERS="" PICTURE_BLOCK_LEFS="$(3)" PICTURE_MASTERS="$(4)" \
	openroad -no_init -no_splash -exit flow/picture.tcl > build/$(1)/place/picture.log 2>&1
endef

$(eval $(call report_rule,$(PARTITION),$(PARTITION_PICTURE_PIXELS),,$(PARTITION_MACROS)))
$(eval $(call report_rule,$(TOP),$(TOP_PICTURE_PIXELS),build/$(PARTITION)/abstract/$(PARTITION).lef,$(TOP_MACROS)))

# Abstract and timing views of the placed partition, each corner in a session of
# its own, so that no view takes another corner's delays. The views are written
# from a copy of the constraints without the port driver, which would count into
# every arc.
build/$(PARTITION)/abstract/$(PARTITION).lef: build/$(PARTITION)/place/$(PARTITION).odb flow/abstract.tcl
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' flow/sdc/$(PARTITION).sdc > $(@D)/$(PARTITION)_view.sdc
	$(foreach corner,fast typical slow,$(call stage_run,$(PARTITION),abstract,func,_$(corner),FLOW_CORNER=$(corner)) && ) true

# Placed-design check, against the floorplan and scan targets: design, DEF,
# and the stitch's order file where the chains must follow it
check_placed_run = FLOW_DESIGN=$(1) CHECK_DEF=$(2)$(if $(3), CHECK_CHAINS=$(3)) \
	CHECK_BLOCK_LEFS="$(if $(filter $(TOP),$(1)),build/$(PARTITION)/abstract/$(PARTITION).lef)" \
	openroad -no_init -no_splash -exit flow/check_placed.tcl

.PHONY: floorplan-partition place-partition floorplan-top place-top \
	picture-partition picture-top check-placed-partition check-placed-top check-placed

floorplan-partition: build/$(PARTITION)/power/$(PARTITION).odb
place-partition: build/$(PARTITION)/place/figures.txt build/$(PARTITION)/abstract/$(PARTITION).lef
floorplan-top: build/$(TOP)/power/$(TOP).odb
place-top: build/$(TOP)/place/figures.txt
picture-partition: build/$(PARTITION)/place/placed.png
picture-top: build/$(TOP)/place/placed.png

check-placed: check-placed-partition check-placed-top
check-placed-partition: build/$(PARTITION)/place/$(PARTITION).odb
	$(call check_placed_run,$(PARTITION),build/$(PARTITION)/place/$(PARTITION).def)
check-placed-top: build/$(TOP)/place/$(TOP).odb
	$(call check_placed_run,$(TOP),build/$(TOP)/place/$(TOP).def)

# Clock tree, routing, the post-route ECO and the final layout. These stages
# time the slow and fast corners together, so that hold is repaired at the
# fast one.
tree_env = FLOW_CORNERS="slow fast" FLOW_BLOCK_VIEWS=$(1)

define tree_stage_rule
build/$(1)/$(2)/$(1).odb: $(4) flow/$(3).tcl $(flow_common) flow/$(1).settings.tcl flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc
	$$(call stage_run,$(1),$(3),layout,,$(call tree_env,$(5)))
endef

$(foreach design,$(PARTITION) $(TOP), \
  $(eval $(call tree_stage_rule,$(design),cts,clock_tree,build/$(design)/place/$(design).odb,$(if $(filter $(TOP),$(design)),final,abstract))) \
  $(eval $(call tree_stage_rule,$(design),groute,global_route,build/$(design)/cts/$(design).odb,$(if $(filter $(TOP),$(design)),final,abstract))) \
  $(eval $(call tree_stage_rule,$(design),route,detail_route,build/$(design)/groute/$(design).odb,$(if $(filter $(TOP),$(design)),final,abstract))) \
  $(eval $(call tree_stage_rule,$(design),eco,eco,build/$(design)/route/$(design).odb,$(if $(filter $(TOP),$(design)),final,abstract))) \
  $(eval $(call tree_stage_rule,$(design),final,finish,build/$(design)/eco/$(design).odb,$(if $(filter $(TOP),$(design)),final,abstract))))

# The tree stage's own scripts, and the tree builder's options
build/$(PARTITION)/cts/$(PARTITION).odb build/$(TOP)/cts/$(TOP).odb: flow/spare_clock.tcl flow/spare_islands.tcl \
	flow/memory_clock.tcl tools/clock_tree.tcl

# The post-route stage keeps its new wires off the tracks beside long clock wires
build/$(PARTITION)/eco/$(PARTITION).odb build/$(TOP)/eco/$(TOP).odb: flow/clock_keepout.tcl

# The top's tree and routes time the routed partition
build/$(TOP)/cts/$(TOP).odb: build/$(PARTITION)/final/$(PARTITION).lef

# GDS from the routed DEF, with the cells', memories' and blocks' own layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
macro_file = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1).$(2)) $(SRAM_DIR)/$(2)/$(1).$(2))

define gds_rule
build/$(1)/final/$(1).gds: build/$(1)/final/$(1).odb flow/merge_gds.py $(3)
	GDS_DESIGN=$(1) GDS_DEF=build/$(1)/final/$(1).def GDS_OUT=$$@ GDS_TECH=$(PLATFORM_DIR)/sg13g2.lyt \
	GDS_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(2),$(call macro_file,$(master),lef)) $(4)" \
	GDS_CELLS="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(2),$(call macro_file,$(master),gds)) $(3)" \
	$(KLAYOUT_PYTHON) flow/merge_gds.py > build/$(1)/final/merge_gds.log 2>&1 || { tail -n 20 build/$(1)/final/merge_gds.log; exit 1; }
endef

$(eval $(call gds_rule,$(PARTITION),$(PARTITION_MACROS),,))
$(eval $(call gds_rule,$(TOP),$(TOP_MACROS),build/$(PARTITION)/final/$(PARTITION).gds,build/$(PARTITION)/final/$(PARTITION).lef))

# Views of each routed level: abstract, each corner's timing in a session of
# its own, and the netlist, which the final stage writes. The partition's are
# read by the top, the top's are the block's hand-off views.
define final_views_rule
build/$(1)/final/$(1).lef: build/$(1)/final/$(1).odb flow/abstract.tcl
	grep -v '^ *set_driving_cell' flow/sdc/$(1).sdc > $$(@D)/$(1)_view.sdc
	$(foreach corner,fast typical slow,$$(call stage_run,$(1),abstract,func,_$(corner),FLOW_CORNER=$(corner) FLOW_VIEW_STAGE=final $(2)) && ) true
endef

$(eval $(call final_views_rule,$(PARTITION),))
$(eval $(call final_views_rule,$(TOP),FLOW_BLOCK_VIEWS=final))

# Flat timing of both routed levels, with each partition's own netlist and
# parasitics: each mode at each corner in a session of its own, at each speed
# grade, then a summary a grade. Its check holds clk's period to the grade's
# locked limits, and the slack and clock insertion delays to the
# specification's limits and the grade's goals.
FLAT_MODES := func scan_shift scan_capture mbist
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

# Goals of each grade in ns: setup and hold slack at least, insertion from a
# partition's clk pin and from the block's clk at most
FLAT_GOALS_150 := 0.15 0.063 1.832 3.007
FLAT_GOALS_126.75 := 1.023 0.063 1.832 3.007

# Runs folder, speed grade in MHz, the suffix that the grade's sign-off
# configuration and limits carry, the top's final files that the runs read,
# and the settings that point the sessions at another top or other cores
define flat_rule
$(1)/%/figures.txt: $(4) build/$(PARTITION)/final/$(PARTITION).lef \
		flow/flat_timing.tcl flow/sdc/$(TOP).sdc flow/sdc/$(TOP)_scan.sdc
	mkdir -p $$(@D) && SDC_GRADE=$(2) FLOW_SDC=flow/sdc/$(TOP).sdc FLOW_SCAN_SDC=flow/sdc/$(TOP)_scan.sdc \
	SDC_MODE=$$(word 1,$$(subst -, ,$$*)) FLAT_CORNER=$$(word 2,$$(subst -, ,$$*)) FLAT_OUT=$$(@D) \
	$(5)$$(PNR_SIDE) flow/flat_timing.tcl > $$(@D)/flat_timing.log 2>&1 \
	|| { tail -n 30 $$(@D)/flat_timing.log; exit 1; }

$(1)/figures.txt: $(foreach run,$(FLAT_RUNS),$(1)/$(run)/figures.txt) flow/flat_summary.py
	python3 flow/flat_summary.py --out $$@ $(foreach run,$(FLAT_RUNS),$(1)/$(run))

.PHONY: flat-timing-check$(subst _,-,$(3))
flat-timing-check$(subst _,-,$(3)): $(1)/figures.txt signoff/$(TOP)$(3).limits.toml
	python3 flow/flat_summary.py --check $$< --limits signoff/$(TOP)$(3).limits.toml --goals $(FLAT_GOALS_$(2))
endef

$(eval $(call flat_rule,build/$(TOP)/flat,126.75,,build/$(TOP)/final/$(TOP).lef,))
$(eval $(call flat_rule,build/$(TOP)/flat_150mhz,150,_150mhz,build/$(TOP)/final/$(TOP).lef,))

# make flat-timing runs both grades
flat-timing: build/$(TOP)/flat_150mhz/figures.txt

# Utilization of each final layout, and the outline that the targets imply
define outline_rule
build/$(1)/final/outline.txt: build/$(1)/final/$(1).odb flow/outline.tcl flow/utilization.tcl flow/$(1).settings.tcl
	$$(call stage_run,$(1),outline,func)
endef
$(foreach design,$(PARTITION) $(TOP),$(eval $(call outline_rule,$(design))))

build/$(TOP)/outline.txt: build/$(PARTITION)/final/outline.txt build/$(TOP)/final/outline.txt \
		build/$(PARTITION)/place/figures.txt build/$(TOP)/place/figures.txt flow/outline.py
	python3 flow/outline.py build > $@

# Pictures of the final layouts
define layout_picture_rule
build/$(1)/final/layout.png: build/$(1)/final/$(1).gds flow/gds_picture.py
	PICTURE_GDS=$$< PICTURE_LYP=$(PLATFORM_DIR)/sg13g2.lyp PICTURE_PIXELS=640 PICTURE_PNG=$$(CURDIR)/$$@ \
	$(KLAYOUT_PYTHON) flow/gds_picture.py
endef

$(foreach design,$(PARTITION) $(TOP),$(eval $(call layout_picture_rule,$(design))))

.PHONY: cts-partition route-partition eco-partition final-partition cts-top route-top eco-top final-top \
	picture-final-partition picture-final-top flat-timing outline

cts-partition: build/$(PARTITION)/cts/$(PARTITION).odb
route-partition: build/$(PARTITION)/route/$(PARTITION).odb
eco-partition: build/$(PARTITION)/eco/$(PARTITION).odb
final-partition: build/$(PARTITION)/final/$(PARTITION).gds build/$(PARTITION)/final/$(PARTITION).lef
cts-top: build/$(TOP)/cts/$(TOP).odb
route-top: build/$(TOP)/route/$(TOP).odb
eco-top: build/$(TOP)/eco/$(TOP).odb
final-top: build/$(TOP)/final/$(TOP).gds build/$(TOP)/final/$(TOP).lef
picture-final-partition: build/$(PARTITION)/final/layout.png
picture-final-top: build/$(TOP)/final/layout.png
flat-timing: build/$(TOP)/flat/figures.txt
outline: build/$(TOP)/outline.txt

# Cells of each of the top's units in its synthesized netlist, for the
# specification's area table
build/$(TOP)/synth/units.txt: build/$(TOP)/synth/$(TOP).v build/$(PARTITION)/abstract/$(PARTITION).lef flow/unit_counts.tcl
	FLOW_DESIGN=$(TOP) FLOW_BUILD=build/$(TOP) FLOW_NETLIST=$< UNIT_COUNTS=$@ \
	$(PNR_SIDE) flow/unit_counts.tcl > build/$(TOP)/synth/unit_counts.log 2>&1 || { tail -n 20 build/$(TOP)/synth/unit_counts.log; exit 1; }

.PHONY: unit-counts
unit-counts: build/$(TOP)/synth/units.txt

# Spare-cell inventory of each final layout, which also checks that every
# spare is as the stitch stage made it, and the copies kept in runs/
define spare_inventory_rule
build/$(1)/final/spare_inventory.rst: build/$(1)/final/$(1).odb flow/spare_inventory.tcl flow/spare_islands.tcl flow/$(1).settings.tcl
	SPARE_REPORT=$$@ FLOW_DESIGN=$(1) FLOW_BUILD=build/$(1) $(PNR_SIDE) flow/spare_inventory.tcl \
	> build/$(1)/final/spare_inventory.log 2>&1 || { tail -n 30 build/$(1)/final/spare_inventory.log; rm -f $$@; exit 1; }
endef
$(foreach design,$(PARTITION) $(TOP),$(eval $(call spare_inventory_rule,$(design))))

.PHONY: spare-inventory spare-inventory-runs
spare-inventory: $(foreach design,$(PARTITION) $(TOP),build/$(design)/final/spare_inventory.rst)
spare-inventory-runs: spare-inventory
	cp build/$(PARTITION)/final/spare_inventory.rst runs/spares_partition.rst
	cp build/$(TOP)/final/spare_inventory.rst runs/spares_top.rst

# Gcell edges over their free tracks in each level's global route. MARGIN_LOG
# names another route's log, such as an ECO's.
.PHONY: routing-margin routing-margin-partition routing-margin-top
routing-margin: routing-margin-partition routing-margin-top
routing-margin-partition: build/$(PARTITION)/groute/$(PARTITION).odb
	$(ROUTING_MARGIN) $(or $(MARGIN_LOG),build/$(PARTITION)/groute/global_route.log)
routing-margin-top: build/$(TOP)/groute/$(TOP).odb
	$(ROUTING_MARGIN) $(or $(MARGIN_LOG),build/$(TOP)/groute/global_route.log)
