# Hand-off views of each routed level, from its final stage, and their read-back

VIEWS_CPUS ?= 8-9
VIEWS_TIMER = taskset -c $(VIEWS_CPUS) openroad -no_init -no_splash -exit -threads 2
VIEWS_MODES := func scan_shift scan_capture mbist
VIEWS_CORNERS := slow typical fast
VIEWS_LOGS := build/views/logs

views_files = $(addprefix $(or $(2),build/views/$(1))/,$(1).gds $(1).lef $(1).v $(1)_pg.v \
	$(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
	$(foreach mode,$(VIEWS_MODES),$(1)_$(mode)_$(corner).sdc)))

# Mode and corner of a constraints file's stem, such as scan_shift_fast
views_corner_of = $(lastword $(subst _, ,$(1)))
views_mode_of = $(patsubst %_$(call views_corner_of,$(1)),%,$(1))

# Views of a level: design, the hard blocks' final abstract that its timing
# reads, and where the level is built and its views go when not in
# build/DESIGN and build/views/DESIGN, such as an ECO's, and the hard blocks'
# views when not their own final stage, named from the block's build folder
# as the layout stages name them
define views_rule
$(eval views_build := $(or $(3),build/$(1)))
$(eval views_out := $(or $(4),build/views/$(1)))
$(eval views_logs := $(if $(4),$(dir $(4))logs,$(VIEWS_LOGS)))
$(views_out)/$(1).gds: $(views_build)/final/$(1).gds
	mkdir -p $$(@D) && cp $$< $$@

$(views_out)/$(1).lef: $(views_build)/final/$(1).lef
	mkdir -p $$(@D) && cp $$< $$@

# The final stage writes the netlist and the slow and fast parasitics, and the
# abstract rule each corner's Liberty and the typical parasitics
$(views_out)/$(1).v: $(views_build)/final/$(1).odb
	mkdir -p $$(@D) && cp $(views_build)/final/$(1).v $$@

$(views_out)/$(1)_%.spef: $(views_build)/final/$(1).odb $(views_build)/final/$(1).lef
	mkdir -p $$(@D) && cp $(views_build)/final/$(1)_$$*.spef $$@

$(views_out)/$(1)_%.lib: $(views_build)/final/$(1).lef
	mkdir -p $$(@D) && cp $(views_build)/final/$(1)_$$*.lib $$@

$(views_out)/$(1)_pg.v: $(views_build)/final/$(1).odb $(2) flow/views_netlist.tcl
	mkdir -p $$(@D) $(views_logs)/$(1) && FLOW_DESIGN=$(1) FLOW_BUILD=$(views_build) FLOW_BLOCK_VIEWS=$(or $(5),final) \
	VIEWS_NETLIST_OUT=$$@ taskset -c $(VIEWS_CPUS) $(PNR_SIDE) flow/views_netlist.tcl \
	> $(views_logs)/$(1)/netlist.log 2>&1 || { tail -n 20 $(views_logs)/$(1)/netlist.log; exit 1; }

# Constraints of each mode at each corner, from a session with that corner
# alone, since the port budgets' reference register is chosen per corner
$(views_out)/$(1)_%.sdc: $(views_build)/final/$(1).odb $(views_build)/final/$(1).lef $(2) \
		flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc flow/views_sdc.tcl flow/views_read.tcl
	mkdir -p $$(@D) $(views_logs)/$(1) && VIEWS_DESIGN=$(1) $(if $(3),VIEWS_BUILD=$(3) )$(if $(5),FLOW_BLOCK_VIEWS=$(5) )\
	SDC_MODE=$$(call views_mode_of,$$*) VIEWS_CORNERS=$$(call views_corner_of,$$*) VIEWS_SDC_OUT=$$@ \
	$(VIEWS_TIMER) flow/views_sdc.tcl > $(views_logs)/$(1)/sdc_$$*.log 2>&1 \
	|| { tail -n 20 $(views_logs)/$(1)/sdc_$$*.log; exit 1; }

$(views_out)/manifest.csv: $(call views_files,$(1),$(4)) flow/views_manifest.py
	python3 flow/views_manifest.py $$(@D) $(1)
endef

$(eval $(call views_rule,$(PARTITION),))
$(eval $(call views_rule,$(TOP),build/$(PARTITION)/final/$(PARTITION).lef))

# Read-back: each mode and corner in a session of its own, from the views with
# that mode's and corner's constraints and from the final stage with the
# committed ones (layout mode too), then the comparison. A session never loads
# both corners, since with both loaded the fast corner's clock arrival mixes
# in the slow one's (49 ps at the top's farthest register). VIEWS_ROOT and
# VIEWS_CHECK_DIR point it elsewhere.
VIEWS_ROOT ?= build/views
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_CHECK_CORNERS := slow fast

views_check_session = mkdir -p $(6)/$(1)/$(2)-$(3)$(8) && VIEWS_DESIGN=$(1) VIEWS_SOURCE=$(2) \
	VIEWS_ROOT=$(5) $(if $(7),VIEWS_BUILD=$(7) )$(if $(8),VIEWS_CORNERS=$(patsubst -%,%,$(8)) )SDC_MODE=$(3) \
	$(if $(9),FLOW_BLOCK_VIEWS=$(9) )VIEWS_SDC="$(4)" VIEWS_CHECK_OUT=$(6)/$(1)/$(2)-$(3)$(8) \
	$(VIEWS_TIMER) flow/views_check.tcl > $(6)/$(1)/$(2)-$(3)$(8)/session.log 2>&1 \
	|| { tail -n 20 $(6)/$(1)/$(2)-$(3)$(8)/session.log; exit 1; }

# Read-back of a level: design, further options of the comparison, further
# prerequisites, and for a level built elsewhere, such as an ECO's, the
# target, views folder, read-back folder, build folder and the hard blocks'
# views as views_rule takes them
define views_check_rule
$(eval views_target := $(or $(4),views-check-$(1)))
$(eval views_root := $(or $(5),$(VIEWS_ROOT)))
$(eval views_check_dir := $(or $(6),$(VIEWS_CHECK_DIR)))
$(views_target): $(views_root)/$(1)/manifest.csv $(3)
	rm -rf $(views_check_dir)/$(1)
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_check_session,$(1),views,$(mode),$(views_root)/$(1)/$(1)_$(mode)_$(corner).sdc,$(views_root),$(views_check_dir),$(7),-$(corner),$(8)) && )) true
	$(foreach mode,$(VIEWS_MODES) layout,$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_check_session,$(1),final,$(mode),flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc,$(views_root),$(views_check_dir),$(7),-$(corner),$(8)) && )) true
	python3 flow/views_check.py --design $(1) $(if $(7),--build $(7) )--runs $(views_check_dir)/$(1) $(2) --out $(views_check_dir)/$(1)/summary.txt
endef

$(eval $(call views_check_rule,$(PARTITION),))
# The top's read-back also compares with flat timing's latest clock sink
$(eval $(call views_check_rule,$(TOP),--flat build/$(TOP)/flat,build/$(TOP)/flat/figures.txt))

.PHONY: views views-partition views-top views-check views-check-$(PARTITION) views-check-$(TOP)

views: views-partition views-top
views-partition: build/views/$(PARTITION)/manifest.csv
views-top: build/views/$(TOP)/manifest.csv
views-check: views-check-$(PARTITION) views-check-$(TOP)
