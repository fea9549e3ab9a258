# Equivalence of each level's last netlist with its RTL

# The last layout stage, and the proof's budget. The final stage writes its
# own netlist, and from an earlier stage's DEF the netlist is written here.
EQUIV_STAGE ?= final
EQUIV_CPUS ?= 0-3
EQUIV_BUDGET_S ?= 600

# Gate of the fault run: the first instance of the first cell becomes the second
EQUIV_FAULT ?= sg13g2_nand2_1 sg13g2_nor2_1

equiv_synth_dir = build/$(1)/synth
equiv_layout_netlist = $(if $(filter final,$(EQUIV_STAGE)),build/$(1)/final/$(1).v,build/equiv/$(1)/$(1).v)
equiv_layout_input = $(if $(filter final,$(EQUIV_STAGE)),build/$(1)/final/$(1).odb,build/equiv/$(1)/$(1).v)
equiv_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
equiv_liberty = $(equiv_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(1),$(equiv_kit)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach word,$(1),'$(word)'))

# Each proof runs in the real folder of its job, with its inputs in in/
equiv_run = cd "$$(realpath $(@D))" && rm -f $(1).pass && TIMEFORMAT='wall %R s' && \
	{ { time taskset -c $(EQUIV_CPUS) $(EQUIV) $(1).yaml > $(1).out 2>&1 ; } 2> $(1).time && \
	touch $(1).pass ; } || { grep -h 'Verdict' $(1).out || tail -n 5 $(1).out ; exit 1 ; }

# Level rules: design, RTL, memories, black boxes, clocks, control rule of the first proof
define equiv_rules
build/equiv/$(1)/in/reference.v: $(2) tools/equiv.mk
	mkdir -p $$(@D)
	gatesyn ref --top $(1) $(foreach lib,$(call equiv_liberty,$(3)),--lib $(lib)) \
		$(foreach box,$(4),--blackbox $(box)) --remove-port scan_out --threads 4 \
		--findings $$(@D)/findings.txt -o $$@ $(2) > $$(@D)/reference.log 2>&1 \
		|| { tail -n 20 $$(@D)/reference.log; exit 1; }

build/equiv/$(1)/in/synthesized.v: $(call equiv_synth_dir,$(1))/$(1).v tools/equiv/remove_outputs.py
	mkdir -p $$(@D)
	python3 tools/equiv/remove_outputs.py $$< $$@ scan_out

build/equiv/$(1)/in/stages/hints.lec: $(call equiv_synth_dir,$(1))/$(1).v
	rm -rf $$(@D)
	mkdir -p $$(dir $$(@D))
	cp -r $(call equiv_synth_dir,$(1))/stages $$(@D)

build/equiv/$(1)/$(1).v: build/$(1)/$(EQUIV_STAGE)/$(1).odb tools/equiv/layout_netlist.tcl
	mkdir -p $$(@D)
	EQUIV_DESIGN=$(1) EQUIV_DEF=build/$(1)/$(EQUIV_STAGE)/$(1).def EQUIV_NETLIST=$$@ \
		openroad -no_init -no_splash -exit tools/equiv/layout_netlist.tcl > $$(@D)/layout_netlist.log 2>&1 \
		|| { tail -n 20 $$(@D)/layout_netlist.log; exit 1; }

build/equiv/$(1)/in/layout.v: $(call equiv_layout_input,$(1)) tools/equiv/remove_outputs.py
	mkdir -p $$(@D)
	python3 tools/equiv/remove_outputs.py $(call equiv_layout_netlist,$(1)) $$@ scan_out

build/equiv/$(1)/synthesis.yaml build/equiv/$(1)/layout.yaml: build/equiv/$(1)/%.yaml: tools/equiv/%.yaml tools/equiv.mk
	mkdir -p $$(@D)
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call equiv_list,$(call equiv_liberty,$(3)))|" \
		-e "s|@CLOCKS@|$(call equiv_list,$(5))|" -e "s|@CONTROL_RULE@|$(6)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $$< > $$@

# The fault run passes only when the proof finds a difference (exit 1)
build/equiv/$(1)_fault/layout.fail: build/equiv/$(1)/layout.yaml build/equiv/$(1)/in/synthesized.v \
		build/equiv/$(1)/in/reference.v build/equiv/$(1)/in/layout.v tools/equiv/change_gate.py
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp build/equiv/$(1)/layout.yaml $$(@D)
	cp build/equiv/$(1)/in/synthesized.v build/equiv/$(1)/in/reference.v.boxes $$(@D)/in
	python3 tools/equiv/change_gate.py build/equiv/$(1)/in/layout.v $$(@D)/in/layout.v $(EQUIV_FAULT) \
		> $$(@D)/fault.txt
	cd "$$$$(realpath $$(@D))" && { taskset -c $(EQUIV_CPUS) $(EQUIV) layout.yaml > layout.out 2>&1 ; \
		status=$$$$? ; grep -h 'Verdict' layout.out ; test $$$$status -eq 1 ; } && touch layout.fail
endef

$(eval $(call equiv_rules,$(PARTITION),$(PARTITION_RTL),$(PARTITION_MACROS),,clk,on))
$(eval $(call equiv_rules,$(TOP),$(TOP_RTL),$(TOP_MACROS),$(PARTITION),clk tck,off))

# Proofs: the RTL against the synthesized netlist, then that netlist against the layout's
build/equiv/%/synthesis.pass: build/equiv/%/synthesis.yaml build/equiv/%/in/reference.v \
		build/equiv/%/in/synthesized.v build/equiv/%/in/stages/hints.lec
	$(call equiv_run,synthesis)

build/equiv/%/layout.pass: build/equiv/%/layout.yaml build/equiv/%/in/reference.v \
		build/equiv/%/in/synthesized.v build/equiv/%/in/layout.v
	$(call equiv_run,layout)

.PHONY: equiv equiv-partition equiv-top equiv-fault

equiv: equiv-partition equiv-top
equiv-partition: build/equiv/$(PARTITION)/synthesis.pass build/equiv/$(PARTITION)/layout.pass
equiv-top: build/equiv/$(TOP)/synthesis.pass build/equiv/$(TOP)/layout.pass
equiv-fault: build/equiv/$(PARTITION)_fault/layout.fail build/equiv/$(TOP)_fault/layout.fail
