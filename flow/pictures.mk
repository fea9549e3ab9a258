# IR drop maps of both levels, from the whole sign-off runs in build/signoff

IR_PYTHON ?= $(or $(PYTHON_EXE),python3)
IR_RAILS := VDD VSS
ir_runs := $(foreach design,$(PARTITION) $(TOP),build/signoff/$(design)/report.json \
	$(foreach rail,$(IR_RAILS),build/signoff/$(design)/ir/$(rail).voltage.csv build/signoff/$(design)/ir/$(rail).log))

.PHONY: ir-pictures ir-pictures-runs

ir-pictures: build/pictures/ir_figures.rst

build/pictures/ir_figures.rst: $(ir_runs) flow/ir_picture.py signoff/$(PARTITION).toml signoff/$(TOP).toml
	$(IR_PYTHON) flow/ir_picture.py --signoff build/signoff --out build/pictures > /dev/null

# Reduced copies for the power and IR record
ir-pictures-runs: build/pictures/ir_figures.rst
	cp $(foreach level,partition top,$(foreach rail,$(IR_RAILS),build/pictures/small/ir_$(level)_$(rail).png)) runs/
