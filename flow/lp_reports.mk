# REPORTS OF THE LOW-POWER REVISION
# The enable paths of the SRAM clock gates, and the SRAM clocks of each placed copy for the hand-off. Both
# read the revision's build, so they run under its grade. The layouts are no prerequisites, so that a
# report never starts a stage of the flow; the reports run every time, and fail on a file that is missing.
# The file can be named with -f as well as included, so it is read once, and the run under the grade
# reads it again.
ifndef LP_REPORTS_MK
LP_REPORTS_MK := $(lastword $(MAKEFILE_LIST))
LP_REPORTS := $(LP_DIR)/reports
LP_SRAM_CLOCK_CASES := tests/cases/sram_clock_gates

.PHONY: lp-enable-paths lp-sram-clocks lp-sram-clocks-cases

ifneq ($(GRADE),$(LP))

lp-enable-paths lp-sram-clocks lp-sram-clocks-cases:
	$(LP_MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(LP_REPORTS_MK) $@

else

LP_SRAMS := $(foreach level,1 2 3 4 5 6 7,u_level$(level).u_table.u_ram) \
  $(foreach half,0 1,u_leaf_store.g_half[$(half)].u_sram.u_ram)
LP_SRAM_GATES := $(subst .u_ram,.u_clock_gate,$(LP_SRAMS))

# Instance names with brackets, quoted for the shell.
lp_quoted = $(foreach word,$(1),'$(word)')

# ENABLE PATHS
# Setup and hold into each gate's enable: at the slow corner after the tree step, with parasitics
# estimated from the placement, and on the routed layout with its extraction, setup at the slow corner
# and hold at the fast one. The SRAM's typical view serves every corner.
LP_ENABLE := $(LP_REPORTS)/enable_paths
LP_ENABLE_RUNS := placed_$(SETUP_CORNER) routed_$(SETUP_CORNER) routed_$(HOLD_CORNER)
LP_ENABLE_ENV = ENABLE_SDC=$(PART_SDC) ENABLE_SRAM=$(SRAM_MASTER) ENABLE_SRAM_CLOCK_PIN=$(SRAM_CLOCK_PIN) \
  ENABLE_GATE=$(SRAM_CLOCK_GATE) ENABLE_THREADS=1

lp-enable-paths: $(LP_ENABLE).txt

$(LP_ENABLE)/placed_$(SETUP_CORNER).tsv: scripts/enable_paths.tcl scripts/annotation.tcl $(PART_SDC) FORCE
	@mkdir -p $(LP_ENABLE)
	$(call run_logged,$(LP_ENABLE_ENV) ENABLE_STAGE=placed ENABLE_CORNER=$(SETUP_CORNER) ENABLE_CHECKS="setup hold" \
	  ENABLE_LIBS="$(LIBS_$(SETUP_CORNER))" ENABLE_LEFS="$(LEF_FILES)" ENABLE_DEF=$(PART_DIR)/4_1_cts.def \
	  ENABLE_OUT=$@ openroad -no_init -exit scripts/enable_paths.tcl,$(LP_ENABLE)/placed_$(SETUP_CORNER).log)

$(LP_ENABLE)/routed_%.tsv: scripts/enable_paths.tcl scripts/annotation.tcl $(PART_SDC) FORCE
	@mkdir -p $(LP_ENABLE)
	$(call run_logged,$(LP_ENABLE_ENV) ENABLE_STAGE=routed ENABLE_CORNER=$* \
	  ENABLE_CHECKS="$(if $(filter $(SETUP_CORNER),$*),setup) $(if $(filter $(HOLD_CORNER),$*),hold)" \
	  ENABLE_LIBS="$(LIBS_$*)" ENABLE_NETLIST=$(PART_DIR)/6_final.v ENABLE_SPEF=$(PART_DIR)/6_final.spef \
	  ENABLE_OUT=$@ sta -no_splash -exit scripts/enable_paths.tcl,$(LP_ENABLE)/routed_$*.log)

$(LP_ENABLE).txt: $(foreach run,$(LP_ENABLE_RUNS),$(LP_ENABLE)/$(run).tsv) scripts/enable_paths.py
	rm -f $(LP_ENABLE).tsv
	$(PYTHON) scripts/enable_paths.py $(filter %.tsv,$^) --gates $(call lp_quoted,$(LP_SRAM_GATES)) --table $(LP_ENABLE).tsv --report $@

# SRAM CLOCKS
# Each SRAM clock pin in each placed copy: its gate and the tree buffer that clocks the gate, from the
# partition's netlist, the partition's latency and lead, and the flat insertion at both corners from the
# hand-off's clock report. The table joins the hand-off, whose list of files is written again.
LP_SRAM_CLOCK_HANDOFF := $(HANDOFF)/clock_handoff.tsv
lp_sram_clocks = $(PYTHON) scripts/sram_clock_gates.py --netlist $(1) --lef $(LEF_FILES) --srams $(call lp_quoted,$(2)) \
  --sram-master $(SRAM_MASTER) --sram-clock-pin $(SRAM_CLOCK_PIN) --gate-master $(SRAM_CLOCK_GATE) \
  --gate-clock-pin $(SRAM_CLOCK_GATE_CLOCK_PIN) --tree-buffers $(CTS_BUFFERS) --sram-clocks $(3) --handoff $(4) \
  --copies $(5) --corners $(SETUP_CORNER) $(HOLD_CORNER) --table $(6).tsv --report $(6).txt

lp-sram-clocks: scripts/sram_clock_gates.py
	@mkdir -p $(LP_REPORTS)
	rm -f $(LP_REPORTS)/sram_clock_gates.tsv $(LP_REPORTS)/sram_clock_gates.txt
	$(call lp_sram_clocks,$(PART_DIR)/6_final.v,$(LP_SRAMS),$(PART_REPORTS)/6_final.sram_clocks.txt,\
	  $(LP_SRAM_CLOCK_HANDOFF),$(FLAT_PARTITIONS),$(LP_REPORTS)/sram_clock_gates)
	cp $(LP_REPORTS)/sram_clock_gates.tsv $(LP_REPORTS)/sram_clock_gates.txt $(HANDOFF)/
	cd $(HANDOFF) && ls -l --time-style=+ | awk 'NR > 1 && $$NF != "contents.txt" { print $$5, $$NF }' > contents.txt

# The check must pass a partition whose SRAMs are each behind a gate on the tree, and fail one whose
# level 1 SRAM is clocked through a buffer, as in release 1.1.
LP_SRAM_CLOCK_CASE_OUT := $(LP_REPORTS)/sram_clock_cases
lp_sram_clock_case = $(call lp_sram_clocks,$(LP_SRAM_CLOCK_CASES)/$(1).v,u_level1.u_table.u_ram \
  u_leaf_store.g_half[0].u_sram.u_ram,$(LP_SRAM_CLOCK_CASES)/sram_clocks.txt,\
  $(LP_SRAM_CLOCK_CASES)/clock_handoff.tsv,u_part0 u_part1,$(LP_SRAM_CLOCK_CASE_OUT)/$(1))
LP_SRAM_CLOCK_BUFFERED := u_level1.u_table.u_ram: its clock pin is driven by u_level1.u_table.sram_clock_buffer

lp-sram-clocks-cases: scripts/sram_clock_gates.py
	@mkdir -p $(LP_SRAM_CLOCK_CASE_OUT)
	$(call lp_sram_clock_case,gated) > $(LP_SRAM_CLOCK_CASE_OUT)/gated.log 2>&1 \
	  || { cat $(LP_SRAM_CLOCK_CASE_OUT)/gated.log; echo "gated: must pass"; exit 1; }
	@tail -n 1 $(LP_SRAM_CLOCK_CASE_OUT)/gated.log
	status=0; \
	$(call lp_sram_clock_case,buffered) > $(LP_SRAM_CLOCK_CASE_OUT)/buffered.log 2>&1 || status=$$?; \
	{ [ $$status = 1 ] && grep -qF '$(LP_SRAM_CLOCK_BUFFERED)' $(LP_SRAM_CLOCK_CASE_OUT)/buffered.log; } \
	  || { cat $(LP_SRAM_CLOCK_CASE_OUT)/buffered.log; echo "buffered: must fail on $(LP_SRAM_CLOCK_BUFFERED)"; exit 1; }
	@cat $(LP_SRAM_CLOCK_CASE_OUT)/buffered.log
	@echo "buffered: failed as it must"

endif
endif
