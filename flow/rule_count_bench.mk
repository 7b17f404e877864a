# RULE COUNT BENCH IN THE SIMULATOR
# The release 1.4 bench and its cases, in the simulator: every run of the design description on the
# changed RTL, and the run ring_frames on the RTL of release 1.3, which must fail on the rules-per-leaf
# code of the status read. Release 1.3 reads 0 there, which the interface gives as four rules.
RULE_COUNT_DESIGN := designs/feltre_sgc_r2_rule_count.json
RULE_COUNT_BENCH := $(RULE_COUNT_SRC)/tb/feltre_sgc_tb.sv
RULE_COUNT_SIM := $(RULE_COUNT_DIR)/bench_sim
RULE_COUNT_PERIOD_NS := 0.8888
RULE_COUNT_CODE_FAILURE := BENCH FAIL .* gives rules-per-leaf code 0, expected 1

# One plusargs entry of the bench a line.
RULE_COUNT_RUNS = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(RULE_COUNT_DESIGN)

# File list of a bench on the RTL in a folder: $(call rule_count_list,RTL_FOLDER,LIST)
define rule_count_list
	@mkdir -p $(dir $(2))
	printf '%s\n' $(abspath $(KIT_MODELS) $(SRAM_MODEL) \
	  $(patsubst $(RULE_COUNT_SRC)/rtl/%,$(1)/%,$(call design_files,feltre_sgc_r2_rule_count)) $(RULE_COUNT_BENCH)) > $(2)
endef

.PHONY: rule-count-bench-sim rule-count-bench-1.3

rule-count-bench-sim: $(RULE_COUNT_SRC)/patched
	$(call rule_count_list,$(RULE_COUNT_SRC)/rtl,$(RULE_COUNT_SIM)/bench/files.f)
	$(RULE_COUNT_RUNS) | while read -r plusargs; do \
	  folder=$(RULE_COUNT_SIM)/bench/$$(echo $$plusargs | tr -d + | tr ' ' ,); \
	  mkdir -p $$folder; \
	  $(call sim_run,$(RULE_COUNT_SIM)/bench/files.f,feltre_sgc_tb,$$folder) $$plusargs +period_ns=$(RULE_COUNT_PERIOD_NS) \
	    > $$folder/sim.log 2>&1 || { tail -n 20 $$folder/sim.log; echo "$$plusargs: the run failed"; exit 1; }; \
	  grep -q '^BENCH PASS' $$folder/sim.log || { tail -n 20 $$folder/sim.log; echo "$$plusargs: no BENCH PASS"; exit 1; }; \
	  echo "$$plusargs: BENCH PASS in $$(cat $$folder/sim.time) s"; \
	done

rule-count-bench-1.3: $(RULE_COUNT_SRC)/patched $(DERIVATIVE_SRC)/patched
	$(call rule_count_list,$(DERIVATIVE_SRC)/rtl,$(RULE_COUNT_SIM)/release_1.3/files.f)
	status=0; \
	$(call sim_run,$(RULE_COUNT_SIM)/release_1.3/files.f,feltre_sgc_tb,$(RULE_COUNT_SIM)/release_1.3) \
	  +test=ring_frames +period_ns=$(RULE_COUNT_PERIOD_NS) > $(RULE_COUNT_SIM)/release_1.3/sim.log 2>&1 || status=$$?; \
	{ [ $$status != 0 ] && grep -q '$(RULE_COUNT_CODE_FAILURE)' $(RULE_COUNT_SIM)/release_1.3/sim.log; } \
	  || { tail -n 20 $(RULE_COUNT_SIM)/release_1.3/sim.log; echo "release 1.3: the bench must fail on the rules-per-leaf code"; exit 1; }
	@grep -m 3 '$(RULE_COUNT_CODE_FAILURE)' $(RULE_COUNT_SIM)/release_1.3/sim.log
	@echo "release 1.3: the bench fails on the rules-per-leaf code, as it must"
