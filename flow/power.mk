# POWER
# Where the power of each level goes, from the figures of sign-off's power check, and the SRAM accesses of
# the workload run that gives the activity. Both feed the estimates of the low-power revision.
POWER_DIR := $(BUILD)/lp/power
POWER_ALLOWANCE_MW := 3.0

.PHONY: power-breakdown power-breakdown-cases workload-accesses workload-accesses-cases

# POWER BREAKDOWN
# The sign-off folders of both levels, and their netlists, which tell gated flops from ungated ones. Any
# other sign-off run can be given on the command line, with POWER_STATE naming its output folder.
POWER_PARTITION_SIGNOFF := $(BUILD)/signoff/$(PART)_$(ECO)
POWER_TOP_SIGNOFF := $(BUILD)/signoff/$(TOP)_$(ECO)
POWER_PARTITION_NETLIST := $(ECO_PART_DIR)/6_final.v
POWER_TOP_NETLIST := $(ECO_TOP_DIR)/6_final.v
POWER_STATE := before
POWER_BREAKDOWN := $(PYTHON) scripts/power_breakdown.py --block $(PART)=partition --allowance-mw $(POWER_ALLOWANCE_MW)

power-breakdown:
	@mkdir -p $(POWER_DIR)/$(POWER_STATE)
	$(POWER_BREAKDOWN) \
	  --level partition $(POWER_PARTITION_SIGNOFF)/report.json $(POWER_PARTITION_SIGNOFF)/power/instances.tsv \
	  --level top $(POWER_TOP_SIGNOFF)/report.json $(POWER_TOP_SIGNOFF)/power/instances.tsv \
	  --netlist partition $(POWER_PARTITION_NETLIST) --netlist top $(POWER_TOP_NETLIST) \
	  --out $(POWER_DIR)/$(POWER_STATE)/breakdown | tee $(POWER_DIR)/$(POWER_STATE)/breakdown.txt

# POWER BREAKDOWN CASES
# The good case must give the breakdown worked out by hand, and each bad one fail with its own message.
POWER_CASES := tests/cases/power_breakdown
POWER_CASES_OUT := $(POWER_DIR)/cases

power-breakdown-cases:
	@mkdir -p $(POWER_CASES_OUT)
	$(POWER_BREAKDOWN) --level partition $(POWER_CASES)/partition.json $(POWER_CASES)/partition.tsv \
	  --level top $(POWER_CASES)/top.json $(POWER_CASES)/top.tsv --netlist partition $(POWER_CASES)/partition.v \
	  --out $(POWER_CASES_OUT)/good > $(POWER_CASES_OUT)/good.log
	diff $(POWER_CASES)/expected.tsv $(POWER_CASES_OUT)/good.tsv
	@echo "good: passes with the expected breakdown"
	grep -v '^#' $(POWER_CASES)/cases.txt | while IFS=$$'\t' read -r name report instances message; do \
	  status=0; \
	  $(POWER_BREAKDOWN) --level partition $(POWER_CASES)/$$report $(POWER_CASES)/$$instances \
	    --netlist partition $(POWER_CASES)/partition.v --out $(POWER_CASES_OUT)/$$name \
	    > $(POWER_CASES_OUT)/$$name.log 2>&1 || status=$$?; \
	  { [ $$status = 1 ] && grep -qF "$$message" $(POWER_CASES_OUT)/$$name.log; } \
	    || { cat $(POWER_CASES_OUT)/$$name.log; echo "$$name: should fail with: $$message"; exit 1; }; \
	  echo "$$name: fails with \"$$message\" as it must"; \
	done

# WORKLOAD ACCESSES
# The testbench's workload run on the RTL of release 1.1, verbose, so that the replay of the program is
# held to every slot edge and to the response count. The replay then counts the lookups and the SRAM
# accesses, and the partition's report gives the run's time and energy.
WORKLOAD_DIR := $(POWER_DIR)/workload
WORKLOAD_PERIOD_NS := 0.888
WORKLOAD_REPORT := $(POWER_PARTITION_SIGNOFF)/report.json
WORKLOAD_ACCESSES := $(PYTHON) scripts/workload_accesses.py --core-period-ns $(WORKLOAD_PERIOD_NS)

workload-accesses: $(ECO_SRC)/patched
	@mkdir -p $(WORKLOAD_DIR)/bench
	printf '%s\n' $(abspath $(KIT_MODELS) $(SRAM_MODEL) $(call design_files,$(TOP)_$(ECO)) \
	  $(ECO_SRC)/tb/feltre_sgc_tb.sv) > $(WORKLOAD_DIR)/bench/files.f
	$(call run_logged,$(call sim_run,$(WORKLOAD_DIR)/bench/files.f,feltre_sgc_tb,$(WORKLOAD_DIR)/bench) \
	  +test=workload +verbose +period_ns=$(WORKLOAD_PERIOD_NS) +cases=$(ECO_SRC)/tests/cases,$(WORKLOAD_DIR)/bench/sim.log)
	$(WORKLOAD_ACCESSES) --source $(ECO_SRC) $(if $(WORKLOAD_REPORT),--report $(WORKLOAD_REPORT)) \
	  --bench-log $(WORKLOAD_DIR)/bench/sim.log --out $(WORKLOAD_DIR)

# WORKLOAD ACCESS CASES
# The tiny program must give the counts worked out by hand, and each broken one fail with its own message.
WORKLOAD_CASES := tests/cases/workload_accesses
WORKLOAD_CASES_OUT := $(WORKLOAD_DIR)/cases

workload-accesses-cases:
	@mkdir -p $(WORKLOAD_CASES_OUT)
	$(WORKLOAD_ACCESSES) --source . --program $(WORKLOAD_CASES)/tiny.hex --out $(WORKLOAD_CASES_OUT)/tiny \
	  > $(WORKLOAD_CASES_OUT)/tiny.log
	diff $(WORKLOAD_CASES)/expected_lookups.tsv $(WORKLOAD_CASES_OUT)/tiny/lookups.tsv
	cut -f 1-5 $(WORKLOAD_CASES_OUT)/tiny/accesses.tsv | diff $(WORKLOAD_CASES)/expected_accesses.tsv -
	@echo "tiny: gives the expected lookups and accesses"
	grep -v '^#' $(WORKLOAD_CASES)/cases.txt | while IFS=$$'\t' read -r name program message; do \
	  status=0; \
	  $(WORKLOAD_ACCESSES) --source . --program $(WORKLOAD_CASES)/$$program --out $(WORKLOAD_CASES_OUT)/$$name \
	    > $(WORKLOAD_CASES_OUT)/$$name.log 2>&1 || status=$$?; \
	  { [ $$status = 1 ] && grep -qF "$$message" $(WORKLOAD_CASES_OUT)/$$name.log; } \
	    || { cat $(WORKLOAD_CASES_OUT)/$$name.log; echo "$$name: should fail with: $$message"; exit 1; }; \
	  echo "$$name: fails with \"$$message\" as it must"; \
	done
