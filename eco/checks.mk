# Release 2.1: sign-off of the ECO configurations and the project's own checks on the ECO's builds

ECO_PARTITION_SIGNOFF := signoff/$(PARTITION)_miss_flag.toml
ECO_TOP_SIGNOFF := signoff/$(TOP)_miss_flag.toml
eco_layouts := $(ECO_PARTITION)/final/$(PARTITION).gds $(ECO_PARTITION)/final/$(PARTITION).lef \
	$(ECO_TOP)/final/$(TOP).gds $(ECO_TOP)/final/$(TOP).lef $(ECO_PARTITION)/synth/$(PARTITION).v build/eco/design.json

.PHONY: eco-layouts signoff-partition-eco signoff-top-eco check-partition-eco check-top-eco routed-partition-eco
eco-layouts: $(eco_layouts)
signoff-partition-eco: $(eco_layouts)
	signoff run $(ECO_PARTITION_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top-eco: $(eco_layouts)
	signoff run $(ECO_TOP_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)
check-partition-eco: build/eco/design.json
	signoff run $(ECO_PARTITION_SIGNOFF) --only lock,design,bench --out build/signoff/$(PARTITION)_miss_flag.check
check-top-eco: build/eco/design.json
	signoff run $(ECO_TOP_SIGNOFF) --only lock,design,bench --out build/signoff/$(TOP)_miss_flag.check
routed-partition-eco: $(eco_layouts)
	signoff run $(ECO_PARTITION_SIGNOFF) --only $(ROUTED_CHECKS),frozen -j 4 --out build/signoff/$(PARTITION)_miss_flag.routed

# Flat timing of the release 2.0 top with the ECO partition in each copy
$(eval $(call flat_rule,$(ECO_TOP)/flat,$(ECO_TOP)/final/$(TOP).lef $(ECO_PARTITION)/final/$(PARTITION).lef,FLAT_TOP_BUILD=$(ECO_TOP) FLAT_PARTITION_BUILD=$(ECO_PARTITION) ))

# Goals of flat timing that release 2.0 kept from release 1.1.1: setup and
# hold at least, insertion inside a partition and in the block at most (ns)
ECO_FLAT_GOALS := 1.023 0.063 1.832 3.007

.PHONY: eco-flat-timing
eco-flat-timing: $(ECO_TOP)/flat/figures.txt
	python3 flow/flat_summary.py --check $< --goals $(ECO_FLAT_GOALS)

# The block's drop at 1.25 times virus power from the ECO configurations'
# whole runs, under the level names that the figures take
IR_BLOCK_ECO := build/ir_block_eco
eco_ir_runs := $(foreach pair,$(PARTITION)_miss_flag:$(PARTITION) $(TOP)_miss_flag:$(TOP),$(pair))

.PHONY: eco-ir-block
eco-ir-block:
	rm -rf $(IR_BLOCK_ECO) && mkdir -p $(foreach design,$(PARTITION) $(TOP),$(IR_BLOCK_ECO)/signoff/$(design)/ir)
	$(foreach pair,$(eco_ir_runs),$(foreach run,$(word 1,$(subst :, ,$(pair))),$(foreach design,$(word 2,$(subst :, ,$(pair))), \
	cp -p build/signoff/$(run)/report.json $(IR_BLOCK_ECO)/signoff/$(design)/ && \
	$(foreach rail,$(IR_RAILS),cp -p build/signoff/$(run)/ir/$(rail).voltage.csv build/signoff/$(run)/ir/$(rail).log \
	$(IR_BLOCK_ECO)/signoff/$(design)/ir/ && )))) true
	$(IR_PYTHON) flow/ir_picture.py --signoff $(IR_BLOCK_ECO)/signoff --out $(IR_BLOCK_ECO) \
	> $(IR_BLOCK_ECO)/ir_picture.log 2>&1 || { tail -n 20 $(IR_BLOCK_ECO)/ir_picture.log; exit 1; }
	awk "$$IR_BLOCK_VERDICT" $(IR_BLOCK_ECO)/ir_figures.rst

eco-ir-block: export IR_BLOCK_VERDICT = $(ir_block_verdict)

# Scan shift through every chain, memory BIST through the TAP and the
# four-state reset check, on the ECO's netlists and the patched RTL
ECO_CHECKS := build/eco_checks
eco_scan_env = SCAN_STAGE=final SCAN_PARTITION_BUILD=$(ECO_PARTITION) SCAN_PARTITION_VIEWS=$(ECO_PARTITION)/final \
	SCAN_PARTITION_CHAINS=$(ECO_PARTITION)/route/scan_chains.tsv

.PHONY: eco-scan eco-mbist-gate eco-reset-x eco-mutants eco-lanes1
eco-scan: $(eco_layouts)
	$(eco_scan_env) tests/scan/run.sh $(PARTITION) $(ECO_CHECKS)/scan_partition
	$(eco_scan_env) tests/scan/run.sh $(TOP) $(ECO_CHECKS)/scan_top
eco-mbist-gate: $(eco_layouts)
	MBIST_GATE_PARTITION_NETLIST=$(ECO_PARTITION)/final/$(PARTITION).v MBIST_GATE_SOURCES=$(ECO_SRC) \
	tests/mbist_gate/run.sh $(ECO_CHECKS)/mbist_gate
eco-reset-x: build/eco/design.json
	RESET_X_REPLACE="$(ECO_SRC)/rtl/gifhorn_tracker.sv" tests/reset_x/run.sh $(ECO_CHECKS)/reset_x

# Spare inventory after the ECO: each island's used and free cells, and
# every free spare still as the stitch stage made it
$(ECO_PARTITION)/final/spare_inventory.rst: $(ECO_PARTITION)/final/$(PARTITION).odb flow/spare_inventory.tcl flow/spare_islands.tcl
	SPARE_REPORT=$@ SPARE_USES=$(ECO_PARTITION)/route/mapping.tsv FLOW_DESIGN=$(PARTITION) FLOW_BUILD=$(ECO_PARTITION) \
	$(PNR_SIDE) flow/spare_inventory.tcl > $(ECO_PARTITION)/final/spare_inventory.log 2>&1 \
	|| { tail -n 30 $(ECO_PARTITION)/final/spare_inventory.log; rm -f $@; exit 1; }

.PHONY: eco-spare-inventory
eco-spare-inventory: $(ECO_PARTITION)/final/spare_inventory.rst

# Picture of the spare column and the trackers with the spares that the ECO used
.PHONY: eco-picture
eco-picture: build/pictures/eco_miss_flag.png
build/pictures/eco_miss_flag.png: $(ECO_PARTITION)/final/$(PARTITION).gds flow/eco_picture.py
	mkdir -p $(@D) && PICTURE_ROUTE=$(ECO_PARTITION)/route PICTURE_DEF=$(ECO_PARTITION)/final/$(PARTITION).def \
	PICTURE_GDS=$< PICTURE_LYP=$(PLATFORM_DIR)/sg13g2.lyp PICTURE_BOX="840 100 1320 1080" PICTURE_PIXELS=600 \
	PICTURE_PNG=$(CURDIR)/$@ $(KLAYOUT_PYTHON) flow/eco_picture.py

# Own mutants of the miss flag rule against the patched main bench, and the
# patched LANES = 1 run
eco-mutants: build/eco/design.json
	tests/eco_mutants/run.sh $(ECO_CHECKS)/mutants
eco-lanes1: build/eco/design.json
	$(ECO_SRC)/tests/lanes1/run.sh $(ECO_CHECKS)/lanes1
