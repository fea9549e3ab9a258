# Release 1.1 channel enable ECO: the project's own checks on the ECO top

ECO_CHECKS ?= $(ECO_BUILD)/checks
ECO_LAYOUT := $(ECO_CHECKS)/layout
ECO_CHECK_CPUS ?= 8-11
ECO_IR_SIGNOFF ?= build/signoff/gifhorn_channel_enable

# The ECO's final stage, its merged GDS and its chain order file, copied once,
# so that every check reads the same layout while the ECO stage is being
# rerun. The database is copied first and compared last, so a copy taken while
# the final stage rewrote its files fails. A GDS older than the database comes
# from an earlier layout and is left out, which only the views need.
ECO_FINAL_FILES := $(TOP).def $(TOP).v $(TOP).spef $(TOP)_slow.spef $(TOP)_fast.spef figures.txt clock_latency.rpt

$(ECO_LAYOUT)/final/$(TOP).odb: $(ECO_BUILD)/final/$(TOP).odb $(ECO_BUILD)/place/scan_chains.tsv
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)/final $(ECO_LAYOUT)/place
	cp $(ECO_BUILD)/final/$(TOP).odb $@.copy
	cp $(ECO_BUILD)/place/scan_chains.tsv $(ECO_LAYOUT)/place/
	cp $(addprefix $(ECO_BUILD)/final/,$(ECO_FINAL_FILES)) $(ECO_LAYOUT)/final/
	[ ! $(ECO_BUILD)/final/$(TOP).gds -nt $(ECO_BUILD)/final/$(TOP).odb ] || cp $(ECO_BUILD)/final/$(TOP).gds $(@D)/$(TOP).gds.copy
	for file in $(ECO_FINAL_FILES); do [ ! $(ECO_BUILD)/final/$$file -nt $@.copy ] || \
		{ echo "eco checks: $(ECO_BUILD)/final/$$file changed while it was copied"; exit 1; }; done
	cmp -s $(ECO_BUILD)/final/$(TOP).odb $@.copy || { echo "eco checks: $(ECO_BUILD)/final/$(TOP).odb changed while it was copied"; exit 1; }
	mv $@.copy $@
	[ ! -f $(@D)/$(TOP).gds.copy ] || mv $(@D)/$(TOP).gds.copy $(@D)/$(TOP).gds

$(ECO_LAYOUT)/final/$(TOP).gds: $(ECO_LAYOUT)/final/$(TOP).odb
	@echo "eco checks: no GDS was merged from the final stage that $(ECO_LAYOUT) holds"; exit 1

# Abstract and timing views of the ECO top, as the release's final views rule makes them
eco_abstract_run = FLOW_DESIGN=$(TOP) FLOW_BUILD=$(ECO_LAYOUT) FLOW_SDC=flow/sdc/$(TOP).sdc \
	FLOW_SCAN_SDC=flow/sdc/$(TOP)_scan.sdc FLOW_THREADS=2 SDC_MODE=func FLOW_CORNER=$(1) FLOW_VIEW_STAGE=final \
	FLOW_BLOCK_VIEWS=final taskset -c $(ECO_CHECK_CPUS) $(PNR_SIDE) flow/abstract.tcl \
	> $(ECO_LAYOUT)/final/abstract_$(1).log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/final/abstract_$(1).log; exit 1; }

$(ECO_LAYOUT)/final/$(TOP).lef: $(ECO_LAYOUT)/final/$(TOP).odb build/$(PARTITION)/final/$(PARTITION).lef flow/abstract.tcl
	grep -v '^ *set_driving_cell' flow/sdc/$(TOP).sdc > $(@D)/$(TOP)_view.sdc
	$(foreach corner,fast typical slow,$(call eco_abstract_run,$(corner)) && ) true

# Scan shift through every chain, the ECO's top with the release's partition
.PHONY: eco-scan
eco-scan: $(ECO_LAYOUT)/final/$(TOP).odb
	SCAN_STAGE=final SCAN_TOP_BUILD=$(ECO_LAYOUT) taskset -c $(ECO_CHECK_CPUS) tests/scan/run.sh $(TOP) $(ECO_CHECKS)/scan

# Memory BIST on the ECO's netlist with the release's partition, run by the patched bench
.PHONY: eco-mbist-gate
eco-mbist-gate: $(ECO_LAYOUT)/final/$(TOP).odb build/eco/design.json
	MBIST_GATE_TOP_NETLIST=$(ECO_LAYOUT)/final/$(TOP).v MBIST_GATE_SOURCES=$(ECO_SRC) \
	taskset -c $(ECO_CHECK_CPUS) tests/mbist_gate/run.sh $(ECO_CHECKS)/mbist_gate

# Placed-design check on the final DEF, with the chains held to the ECO's order file
.PHONY: eco-check-placed
eco-check-placed: $(ECO_LAYOUT)/final/$(TOP).odb
	set -o pipefail && taskset -c $(ECO_CHECK_CPUS) env \
	$(call check_placed_run,$(TOP),$(ECO_LAYOUT)/final/$(TOP).def,$(ECO_LAYOUT)/place/scan_chains.tsv) \
	2>&1 | tee $(ECO_CHECKS)/check_placed.log

# Flat timing with the four release partitions, then the check of slack and
# insertion. Its sessions wait for the abstract views, as the release's do,
# since those rewrite the corners' parasitics.
$(eval $(call flat_rule,$(ECO_CHECKS)/flat,$(ECO_LAYOUT)/final/$(TOP).lef,FLAT_TOP_BUILD=$(ECO_LAYOUT) taskset -c $(ECO_CHECK_CPUS) ))

.PHONY: eco-flat-timing
eco-flat-timing: $(ECO_CHECKS)/flat/figures.txt
	python3 flow/flat_summary.py --check $<

# The block's static drop at 1.25 times virus power, from the ECO's sign-off
# run and the release partition's, as the IR pictures compute them, with the
# ECO's own supply sources
ECO_IR := $(ECO_CHECKS)/ir
ECO_IR_RAILS := VDD VSS

.PHONY: eco-ir-block
eco-ir-block:
	rm -rf $(ECO_IR) && mkdir -p $(foreach design,$(PARTITION) $(TOP),$(ECO_IR)/signoff/$(design)/ir)
	cp -p build/signoff/$(PARTITION)/report.json $(ECO_IR)/signoff/$(PARTITION)/
	cp -p $(foreach rail,$(ECO_IR_RAILS),build/signoff/$(PARTITION)/ir/$(rail).log build/signoff/$(PARTITION)/ir/$(rail).voltage.csv) \
		$(ECO_IR)/signoff/$(PARTITION)/ir/
	cp -p $(ECO_IR_SIGNOFF)/report.json $(ECO_IR)/signoff/$(TOP)/
	cp -p $(foreach rail,$(ECO_IR_RAILS),$(ECO_IR_SIGNOFF)/ir/$(rail).log $(ECO_IR_SIGNOFF)/ir/$(rail).voltage.csv) \
		$(ECO_IR)/signoff/$(TOP)/ir/
	taskset -c $(ECO_CHECK_CPUS) $(IR_PYTHON) flow/ir_picture.py --signoff $(ECO_IR)/signoff --out $(ECO_IR) \
	--top-config signoff/$(TOP)_channel_enable.toml \
	> $(ECO_IR)/ir_picture.log 2>&1 || { tail -n 20 $(ECO_IR)/ir_picture.log; exit 1; }
	awk "$$ECO_IR_VERDICT" $(ECO_IR)/ir_figures.rst

eco-ir-block: export ECO_IR_VERDICT = $(eco_ir_verdict)

# Rows of the block's table: the drop at 1.25 times virus power and the limit,
# and the runs read, whose DEF must still be the one in the build
define eco_ir_verdict
/^.. list-table:: The block/ { table = 1; next }
/^.. list-table::/ { table = 0 }
table && /^   \* - / { rail = $$3; cell = 0; next }
table && /^     - / { cell++; text = substr($$0, 8); sub(/ \(/, " mV (", text); if (cell == 6) drop[rail] = text; if (cell == 7) limit[rail] = text }
/^\* ``/ { print "eco ir block: run " substr($$0, 3); if (/has changed in the build since/) stale++ }
END {
  split("VDD VSS", rails)
  for (number = 1; number <= 2; number++) {
    rail = rails[number]
    print "eco ir block: " rail " at 1.25 x virus power " drop[rail] ", limit " limit[rail]
    if (limit[rail] !~ /, met$$/) missed++
  }
  verdict = !missed && !stale ? "PASS" : "FAIL"
  print "eco ir block: " verdict
  exit verdict != "PASS"
}
endef

# Hand-off views of the ECO top beside those of the release's partition, which
# the top's read-back takes, then the read-back against the ECO's final stage
# and flat timing
$(eval $(call views_rule,$(PARTITION),,,$(ECO_CHECKS)/views/$(PARTITION)))
$(eval $(call views_rule,$(TOP),build/$(PARTITION)/final/$(PARTITION).lef,$(ECO_LAYOUT),$(ECO_CHECKS)/views/$(TOP)))
$(eval $(call views_check_rule,$(TOP),--flat $(ECO_CHECKS)/flat,$(ECO_CHECKS)/flat/figures.txt $(ECO_CHECKS)/views/$(PARTITION)/manifest.csv,\
	eco-views-check,$(ECO_CHECKS)/views,$(ECO_CHECKS)/views_check,$(ECO_LAYOUT)))

.PHONY: eco-views eco-views-check eco-checks
eco-views: $(ECO_CHECKS)/views/$(PARTITION)/manifest.csv $(ECO_CHECKS)/views/$(TOP)/manifest.csv

eco-checks: eco-scan eco-mbist-gate eco-check-placed eco-flat-timing eco-ir-block eco-views-check
