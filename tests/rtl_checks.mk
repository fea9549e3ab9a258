# Own simulations of the RTL beside sign-off's bench

clock_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))

# LANES = 1 bench run at both speed grades, 126.75 and 150 MHz
LANES1_PERIODS := $(call clock_period,design.json) $(call clock_period,designs/gifhorn_150mhz.json)
LANES1_RUNS := $(addprefix lanes1-,$(LANES1_PERIODS))

.PHONY: lanes1 $(LANES1_RUNS) miss-flag-mutants port-cases port-cases-mutants port-cases-netlists
lanes1: $(LANES1_RUNS)
	@test $(words $(LANES1_PERIODS)) -eq 2 || { echo "lanes1: expected a period for each of the two speed grades, got '$(LANES1_PERIODS)'"; exit 1; }
$(LANES1_RUNS): lanes1-%:
	tests/lanes1/run.sh build/lanes1/$*ns $*

# The miss flag's own mutants, at the 150 MHz grade's period
miss-flag-mutants:
	tests/miss_flag_mutants/run.sh build/miss_flag_mutants

# Port-level cases of the BIST command, the BIST status after rst_n and the SF
# disable, at both grades' periods: on the RTL, with the new rule's own
# mutants, and on both levels' final netlists
port-cases:
	tests/port_cases/run.sh build/port_cases
port-cases-mutants:
	tests/port_cases/run.sh build/port_cases_mutants --mutants
port-cases-netlists: final-top
	tests/port_cases/run.sh build/port_cases_netlists \
	--netlists build/$(TOP)/final/$(TOP).def build/$(PARTITION)/final/$(PARTITION).def
