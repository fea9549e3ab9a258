# Hand-off views of each routed level, from its final stage, and their read-back

VIEWS_CPUS ?= 8-9
VIEWS_TIMER = taskset -c $(VIEWS_CPUS) openroad -no_init -no_splash -exit -threads 2
VIEWS_MODES := func scan_shift scan_capture mbist
VIEWS_CORNERS := slow typical fast
VIEWS_LOGS := build/views/logs

# Speed grades in MHz. Both grades share one layout, so one GDS, LEF,
# netlist, Liberty and SPEF serve both, and only the constraints are written
# for each grade. As with the sign-off configurations, the 150 MHz files carry
# _150mhz after the design's name and the 126.75 MHz files carry nothing.
VIEWS_GRADES := 150 126.75
views_suffix = $(if $(filter 150,$(1)),_150mhz)

views_sdc_files = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(2)/$(1)$(call views_suffix,$(3))_$(mode)_$(corner).sdc))
views_files = $(addprefix build/views/$(1)/,$(1).gds $(1).lef $(1).v $(1)_pg.v \
	$(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)) \
	$(foreach grade,$(VIEWS_GRADES),$(call views_sdc_files,$(1),build/views/$(1),$(grade)))

# Mode and corner of a constraints file's stem, such as scan_shift_fast
views_corner_of = $(lastword $(subst _, ,$(1)))
views_mode_of = $(patsubst %_$(call views_corner_of,$(1)),%,$(1))

# Constraints of each mode at each corner at one grade, from a session with
# that corner alone, since the port budgets' reference register is chosen per
# corner: design, grade, the hard blocks' final abstract
define views_sdc_rule
$(call views_sdc_files,$(1),build/views/$(1),$(2)): build/views/$(1)/$(1)$(call views_suffix,$(2))_%.sdc: \
		build/$(1)/final/$(1).odb build/$(1)/final/$(1).lef $(3) \
		flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc flow/views_sdc.tcl flow/views_read.tcl
	mkdir -p $$(@D) $(VIEWS_LOGS)/$(1) && VIEWS_DESIGN=$(1) SDC_GRADE=$(2) \
	SDC_MODE=$$(call views_mode_of,$$*) VIEWS_CORNERS=$$(call views_corner_of,$$*) VIEWS_SDC_OUT=$$@ \
	$(VIEWS_TIMER) flow/views_sdc.tcl > $(VIEWS_LOGS)/$(1)/sdc$(call views_suffix,$(2))_$$*.log 2>&1 \
	|| { tail -n 20 $(VIEWS_LOGS)/$(1)/sdc$(call views_suffix,$(2))_$$*.log; exit 1; }
endef

# Views of a level: design, the hard blocks' final abstract that its timing reads
define views_rule
build/views/$(1)/$(1).gds: build/$(1)/final/$(1).gds
	mkdir -p $$(@D) && cp $$< $$@

build/views/$(1)/$(1).lef: build/$(1)/final/$(1).lef
	mkdir -p $$(@D) && cp $$< $$@

# The final stage writes the netlist and the slow and fast parasitics, and the
# abstract rule each corner's Liberty and the typical parasitics
build/views/$(1)/$(1).v: build/$(1)/final/$(1).odb
	mkdir -p $$(@D) && cp build/$(1)/final/$(1).v $$@

build/views/$(1)/$(1)_%.spef: build/$(1)/final/$(1).odb build/$(1)/final/$(1).lef
	mkdir -p $$(@D) && cp build/$(1)/final/$(1)_$$*.spef $$@

build/views/$(1)/$(1)_%.lib: build/$(1)/final/$(1).lef
	mkdir -p $$(@D) && cp build/$(1)/final/$(1)_$$*.lib $$@

build/views/$(1)/$(1)_pg.v: build/$(1)/final/$(1).odb $(2) flow/views_netlist.tcl
	mkdir -p $$(@D) $(VIEWS_LOGS)/$(1) && FLOW_DESIGN=$(1) FLOW_BUILD=build/$(1) FLOW_BLOCK_VIEWS=final \
	VIEWS_NETLIST_OUT=$$@ taskset -c $(VIEWS_CPUS) $(PNR_SIDE) flow/views_netlist.tcl \
	> $(VIEWS_LOGS)/$(1)/netlist.log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1)/netlist.log; exit 1; }

$(call views_sdc_rule,$(1),150,$(2))

$(call views_sdc_rule,$(1),126.75,$(2))

build/views/$(1)/manifest.csv: $(call views_files,$(1)) flow/views_manifest.py
	python3 flow/views_manifest.py $$(@D) $(1)
endef

$(eval $(call views_rule,$(PARTITION),))
$(eval $(call views_rule,$(TOP),build/$(PARTITION)/final/$(PARTITION).lef))

# Read-back at one grade: each mode and corner in a session of its own, from
# the views with that grade's constraints of the mode and corner, and from the
# final stage with the committed ones at that grade, then the comparison,
# which also holds clk's period in each mode to the grade's locked limits. A
# session never loads both corners, since with both loaded the fast corner's
# clock arrival mixes in the slow one's (49 ps at the top's farthest
# register). The standalone constraints are read without SDC_GRADE, so that
# they cannot lean on it. The layout mode is timed at the grade that the
# layout closed at, as the routed run that it is shown against.
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_CHECK_CORNERS := slow fast

views_check_session = mkdir -p $(5)/$(2)-$(3)-$(6) && VIEWS_DESIGN=$(1) VIEWS_SOURCE=$(2) \
	VIEWS_ROOT=build/views VIEWS_CORNERS=$(6) SDC_MODE=$(3) VIEWS_SDC="$(4)" $(if $(7),SDC_GRADE=$(7),env -u SDC_GRADE) \
	VIEWS_CHECK_OUT=$(5)/$(2)-$(3)-$(6) $(VIEWS_TIMER) flow/views_check.tcl > $(5)/$(2)-$(3)-$(6)/session.log 2>&1 \
	|| { tail -n 20 $(5)/$(2)-$(3)-$(6)/session.log; exit 1; }

# Read-back of a level at a grade: design, grade, further options of the
# comparison, further prerequisites
define views_check_rule
$(eval views_check_out := $(VIEWS_CHECK_DIR)/$(1)$(call views_suffix,$(2)))
.PHONY: views-check-$(1)$(subst _,-,$(call views_suffix,$(2)))
views-check-$(1)$(subst _,-,$(call views_suffix,$(2))): build/views/$(1)/manifest.csv \
		signoff/$(1)$(call views_suffix,$(2)).limits.toml $(4)
	rm -rf $(views_check_out)
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_check_session,$(1),views,$(mode),build/views/$(1)/$(1)$(call views_suffix,$(2))_$(mode)_$(corner).sdc,$(views_check_out),$(corner),) && )) true
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_check_session,$(1),final,$(mode),flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc,$(views_check_out),$(corner),$(2)) && )) true
	$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_check_session,$(1),final,layout,flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc,$(views_check_out),$(corner),$(LAYOUT_GRADE)) && ) true
	python3 flow/views_check.py --design $(1) --limits signoff/$(1)$(call views_suffix,$(2)).limits.toml \
	--sdc-suffix "$(call views_suffix,$(2))" --runs $(views_check_out) $(3) --out $(views_check_out)/summary.txt
endef

$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_check_rule,$(PARTITION),$(grade),,)))
# The top's read-back also compares with flat timing's latest clock sink at the same grade
$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_check_rule,$(TOP),$(grade),\
	--flat build/$(TOP)/flat$(call views_suffix,$(grade)),build/$(TOP)/flat$(call views_suffix,$(grade))/figures.txt)))

.PHONY: views views-partition views-top views-check views-check-150mhz

views: views-partition views-top
views-partition: build/views/$(PARTITION)/manifest.csv
views-top: build/views/$(TOP)/manifest.csv
views-check: views-check-$(PARTITION) views-check-$(TOP)
views-check-150mhz: views-check-$(PARTITION)-150mhz views-check-$(TOP)-150mhz
