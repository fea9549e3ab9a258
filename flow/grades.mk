# Sign-off runs at the 150 MHz speed grade, beside the 126.75 MHz ones
# (signoff-partition, signoff-top, check-*, early-*, mutants-*, coverage-* and routed-*)

.PHONY: signoff-partition-150mhz signoff-top-150mhz check-150mhz check-partition-150mhz check-top-150mhz \
	early-150mhz early-partition-150mhz early-top-150mhz mutants-150mhz mutants-partition-150mhz \
	mutants-top-150mhz coverage-150mhz coverage-partition-150mhz coverage-top-150mhz \
	routed-150mhz routed-partition-150mhz routed-top-150mhz

# Whole sign-off of one level. The top reads the partition's run at the same
# grade, so the partition's runs first.
signoff-partition-150mhz: final-partition
	signoff run signoff/$(PARTITION)_150mhz.toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top-150mhz: final-top
	signoff run signoff/$(TOP)_150mhz.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Sources alone
check-150mhz: check-partition-150mhz check-top-150mhz
check-partition-150mhz:
	signoff run signoff/$(PARTITION)_150mhz.toml --only lock,design,bench --out build/signoff/$(PARTITION)_150mhz.check
check-top-150mhz:
	signoff run signoff/$(TOP)_150mhz.toml --only lock,design,bench --out build/signoff/$(TOP)_150mhz.check

# Constraints before routing
early-150mhz: early-partition-150mhz early-top-150mhz
early-partition-150mhz: synth-partition
	signoff run signoff/$(PARTITION)_150mhz.toml --early $(call early_input,$(PARTITION))
early-top-150mhz: synth-top
	signoff run signoff/$(TOP)_150mhz.toml --early $(call early_input,$(TOP))

# Mutants and coverage of the testbench
mutants-150mhz: mutants-partition-150mhz mutants-top-150mhz
mutants-partition-150mhz:
	signoff run signoff/$(PARTITION)_150mhz.toml --only mutants -j 4 --out build/signoff/$(PARTITION)_150mhz.mutants
mutants-top-150mhz:
	signoff run signoff/$(TOP)_150mhz.toml --only mutants -j 4 --out build/signoff/$(TOP)_150mhz.mutants

coverage-150mhz: coverage-partition-150mhz coverage-top-150mhz
coverage-partition-150mhz:
	signoff run signoff/$(PARTITION)_150mhz.toml --only coverage -j 4 --out build/signoff/$(PARTITION)_150mhz.coverage
coverage-top-150mhz:
	signoff run signoff/$(TOP)_150mhz.toml --only coverage -j 4 --out build/signoff/$(TOP)_150mhz.coverage

# Layout and timing groups on the routed database
routed-150mhz: routed-partition-150mhz routed-top-150mhz
routed-partition-150mhz: final-partition
	signoff run signoff/$(PARTITION)_150mhz.toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/$(PARTITION)_150mhz.routed
routed-top-150mhz: final-top
	signoff run signoff/$(TOP)_150mhz.toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/$(TOP)_150mhz.routed
