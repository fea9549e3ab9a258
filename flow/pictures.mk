# IR drop maps of both levels, from the whole sign-off runs in build/signoff

IR_PYTHON ?= $(or $(PYTHON_EXE),python3)
IR_RAILS := VDD VSS

# The IR limit holds at the virus power of the 150 MHz speed grade, so the
# maps and the block's figures read that grade's runs
IR_RUN_SUFFIX := _150mhz
ir_runs := $(foreach design,$(PARTITION) $(TOP),build/signoff/$(design)$(IR_RUN_SUFFIX)/report.json \
	$(foreach rail,$(IR_RAILS),build/signoff/$(design)$(IR_RUN_SUFFIX)/ir/$(rail).voltage.csv \
	build/signoff/$(design)$(IR_RUN_SUFFIX)/ir/$(rail).log))

.PHONY: ir-pictures ir-pictures-runs

ir-pictures: build/pictures/ir_figures.rst

build/pictures/ir_figures.rst: $(ir_runs) flow/ir_picture.py signoff/$(PARTITION)$(IR_RUN_SUFFIX).toml \
		signoff/$(TOP)$(IR_RUN_SUFFIX).toml
	$(IR_PYTHON) flow/ir_picture.py --signoff build/signoff --run-suffix "$(IR_RUN_SUFFIX)" --out build/pictures > /dev/null

# Reduced copies for the power and IR record
ir-pictures-runs: build/pictures/ir_figures.rst
	cp $(foreach level,partition top,$(foreach rail,$(IR_RAILS),build/pictures/small/ir_$(level)_$(rail).png)) runs/

# The block's static drop at 1.25 times virus power, from both levels' whole
# sign-off runs, copied first so that a sign-off run started meanwhile cannot
# mix two layouts into the figures
IR_BLOCK := build/ir_block

.PHONY: ir-block
ir-block:
	rm -rf $(IR_BLOCK) && mkdir -p $(foreach design,$(PARTITION) $(TOP),$(IR_BLOCK)/signoff/$(design)$(IR_RUN_SUFFIX)/ir)
	$(foreach file,$(ir_runs),cp -p $(file) $(IR_BLOCK)/$(patsubst build/%,%,$(file)) && ) true
	$(IR_PYTHON) flow/ir_picture.py --signoff $(IR_BLOCK)/signoff --run-suffix "$(IR_RUN_SUFFIX)" --out $(IR_BLOCK) \
	> $(IR_BLOCK)/ir_picture.log 2>&1 || { tail -n 20 $(IR_BLOCK)/ir_picture.log; exit 1; }
	awk "$$IR_BLOCK_VERDICT" $(IR_BLOCK)/ir_figures.rst

ir-block: export IR_BLOCK_VERDICT = $(ir_block_verdict)

# Rows of the block's table: the drop at 1.25 times virus power and the limit,
# and the runs read, whose DEF must still be the one in the build
define ir_block_verdict
/^.. list-table:: The block/ { table = 1; next }
/^.. list-table::/ { table = 0 }
table && /^   \* - / { rail = $$3; cell = 0; next }
table && /^     - / { cell++; text = substr($$0, 8); sub(/ \(/, " mV (", text); if (cell == 6) drop[rail] = text; if (cell == 7) limit[rail] = text }
/^\* ``/ { print "ir block: run " substr($$0, 3); if (/has changed in the build since/) stale++ }
END {
  split("$(IR_RAILS)", rails)
  for (number = 1; number <= 2; number++) {
    rail = rails[number]
    print "ir block: " rail " at 1.25 x virus power " drop[rail] ", limit " limit[rail]
    if (limit[rail] !~ /, met$$/) missed++
  }
  verdict = !missed && !stale ? "PASS" : "FAIL"
  print "ir block: " verdict
  exit verdict != "PASS"
}
endef
