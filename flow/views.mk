# Hand-off views of each routed level, from its final stage, and their read-back

VIEWS_CPUS ?= 8-9
VIEWS_TIMER = taskset -c $(VIEWS_CPUS) openroad -no_init -no_splash -exit -threads 2
VIEWS_MODES := func scan_shift scan_capture mbist
VIEWS_CORNERS := slow typical fast
VIEWS_LOGS := build/views/logs

views_files = $(addprefix build/views/$(1)/,$(1).gds $(1).lef $(1).v $(1)_pg.v \
	$(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(1)_$(mode).sdc))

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

build/views/$(1)/$(1)_%.sdc: build/$(1)/final/$(1).odb build/$(1)/final/$(1).lef $(2) \
		flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc flow/views_sdc.tcl flow/views_read.tcl
	mkdir -p $$(@D) $(VIEWS_LOGS)/$(1) && VIEWS_DESIGN=$(1) SDC_MODE=$$* VIEWS_SDC_OUT=$$@ \
	$(VIEWS_TIMER) flow/views_sdc.tcl > $(VIEWS_LOGS)/$(1)/sdc_$$*.log 2>&1 \
	|| { tail -n 20 $(VIEWS_LOGS)/$(1)/sdc_$$*.log; exit 1; }

build/views/$(1)/manifest.csv: $(call views_files,$(1)) flow/views_manifest.py
	python3 flow/views_manifest.py $$(@D) $(1)
endef

$(eval $(call views_rule,$(PARTITION),))
$(eval $(call views_rule,$(TOP),build/$(PARTITION)/final/$(PARTITION).lef))

# Read-back: each mode in a session of its own, from the views with their own
# constraints and from the final stage with the committed ones (layout mode
# too), then the comparison. VIEWS_ROOT and VIEWS_CHECK_DIR point it elsewhere.
VIEWS_ROOT ?= build/views
VIEWS_CHECK_DIR ?= build/views_check

views_check_session = mkdir -p $(VIEWS_CHECK_DIR)/$(1)/$(2)-$(3) && VIEWS_DESIGN=$(1) VIEWS_SOURCE=$(2) \
	VIEWS_ROOT=$(VIEWS_ROOT) SDC_MODE=$(3) VIEWS_SDC="$(4)" VIEWS_CHECK_OUT=$(VIEWS_CHECK_DIR)/$(1)/$(2)-$(3) \
	$(VIEWS_TIMER) flow/views_check.tcl > $(VIEWS_CHECK_DIR)/$(1)/$(2)-$(3)/session.log 2>&1 \
	|| { tail -n 20 $(VIEWS_CHECK_DIR)/$(1)/$(2)-$(3)/session.log; exit 1; }

define views_check_rule
views-check-$(1): $(VIEWS_ROOT)/$(1)/manifest.csv $(3)
	rm -rf $(VIEWS_CHECK_DIR)/$(1)
	$(foreach mode,$(VIEWS_MODES),$(call views_check_session,$(1),views,$(mode),$(VIEWS_ROOT)/$(1)/$(1)_$(mode).sdc) && ) true
	$(foreach mode,$(VIEWS_MODES) layout,$(call views_check_session,$(1),final,$(mode),flow/sdc/$(1).sdc flow/sdc/$(1)_scan.sdc) && ) true
	python3 flow/views_check.py --design $(1) --runs $(VIEWS_CHECK_DIR)/$(1) $(2) --out $(VIEWS_CHECK_DIR)/$(1)/summary.txt
endef

$(eval $(call views_check_rule,$(PARTITION),))
# The top's read-back also compares with flat timing's latest clock sink
$(eval $(call views_check_rule,$(TOP),--flat build/$(TOP)/flat,build/$(TOP)/flat/figures.txt))

.PHONY: views views-partition views-top views-check views-check-$(PARTITION) views-check-$(TOP)

views: views-partition views-top
views-partition: build/views/$(PARTITION)/manifest.csv
views-top: build/views/$(TOP)/manifest.csv
views-check: views-check-$(PARTITION) views-check-$(TOP)
