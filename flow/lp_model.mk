# SRAM MODEL OF THE LOW-POWER REVISION
# Behind the clock gate an SRAM gets an edge only when it is accessed, so the locked model's unknown
# read data after an idle edge can no longer show a register that takes read data late. The revision's
# copy of the model replaces read data 1.5 periods after the last access by a word that fails every
# parity check, fails a clock rise without an access, and prints its count of accesses when asked.
# Release 1.1 clocks every SRAM in every cycle, so its workload must fail on the copy.
LP_MODEL_CASES := tests/cases/lp_model
LP_MODEL_BENCH := $(LP_MODEL_CASES)/model_tb.sv
LP_MODEL_OUT = $(LP_DIR)/model_cases
LP_MODEL_PERIOD_NS := 0.8888
LP_MODEL_RISE := fakeram_256x128 .*: clock rise at .* with ce_in low
LP_MODEL_RELEASE := designs/sgc_partition_wildcard_ports.json
LP_MODEL_REVISION := designs/feltre_sgc_lp.json

# The partition's files and the bench's, from the release's design description.
LP_MODEL_RELEASE_FILES = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"]))' $(LP_MODEL_RELEASE))

# File list of a unit bench run: $(call lp_model_unit_list,FOLDER,MODEL)
define lp_model_unit_list
	@mkdir -p $(1)
	printf '%s\n' $(abspath $(2) $(LP_MODEL_BENCH)) > $(1)/files.f
endef

# File list of release 1.1's bench with a model: $(call lp_model_release_list,FOLDER,MODEL)
define lp_model_release_list
	@mkdir -p $(1)
	printf '%s\n' $(abspath $(KIT_MODELS) $(2) $(LP_MODEL_RELEASE_FILES)) > $(1)/files.f
endef

# UNIT BENCH WITH COUNTS
# The unit bench on a model, once as it is, which must end with MODEL PASS, and once with
# +sram_access_counts, whose count must equal the accesses that the bench made. Every failure is a line
# of FOLDER/check.log, and the command fails if there is one. $(call lp_model_unit_check,FOLDER,MODEL)
lp_model_unit_check = mkdir -p $(1)/plain $(1)/counts; \
  printf '%s\n' $$(realpath $(2) $(LP_MODEL_BENCH)) > $(1)/files.f; \
  { \
    $(call sim_run,$(1)/files.f,model_tb,$(1)/plain) +period_ns=$(LP_MODEL_PERIOD_NS) > $(1)/plain/sim.log 2>&1 \
      || echo "unit bench: the run failed"; \
    last=$$(tail -n 1 $(1)/plain/sim.log); \
    [ "$$last" = "MODEL PASS" ] || echo "unit bench: the run without +sram_access_counts ends with $$last"; \
    $(call sim_run,$(1)/files.f,model_tb,$(1)/counts) +period_ns=$(LP_MODEL_PERIOD_NS) +sram_access_counts \
      > $(1)/counts/sim.log 2>&1 || echo "unit bench: the run with +sram_access_counts failed"; \
    made=$$(sed -n 's/^MODEL ACCESSES \([0-9]*\)$$/\1/p' $(1)/counts/sim.log); \
    counted=$$(sed -n 's/^SRAM_ACCESSES [^ ]*model_tb\.u_ram \([0-9]*\)$$/\1/p' $(1)/counts/sim.log); \
    { [ -n "$$made" ] && [ "$$counted" = "$$made" ]; } \
      || echo "unit bench: the copy counts $${counted:-no} accesses, the bench made $${made:-no count}"; \
  } > $(1)/check.log; \
  [ ! -s $(1)/check.log ]

# RUNS ON THE REVISION'S RTL
# The locked bench's workload run as the workload accesses are counted, on the revision's RTL or on an
# edited copy of it, with the copy of the SRAM model. The cell models are the kit's RVT ones, so the
# SRAM clock gates' SLVT cell gets a renamed copy for the run.
LP_MODEL_REVISION_FILES = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"]))' $(LP_MODEL_REVISION))
LP_MODEL_WORKLOAD = +test=workload +verbose +period_ns=$(WORKLOAD_PERIOD_NS) +cases=$(ECO_SRC)/tests/cases
lp_model_revision_files = $(patsubst $(LP_SRC)/rtl/%,$(1)/%,$(LP_MODEL_REVISION_FILES))

# A response with the action of a parity error where the bench expects another.
LP_MODEL_EXPIRED_RESPONSE := BENCH FAIL .*: response action f rule 0000 id [0-9a-f]*, expected action [0-9a-e] rule

# File list of a run on the RTL in a folder: $(call lp_model_revision_list,RTL_FOLDER,FOLDER)
define lp_model_revision_list
	@mkdir -p $(2)
	$(PYTHON) scripts/cell_models.py $(filter $(1)/%,$(call lp_model_revision_files,$(1))) \
	  $(addprefix --kit-model ,$(KIT_MODELS)) --out $(2)/cells --list $(2)/files.f
	printf '%s\n' $(abspath $(LP_SRAM_MODEL) $(call lp_model_revision_files,$(1))) >> $(2)/files.f
endef

# Copy of the revision's RTL with one file changed by a sed script of the cases, which must change exactly
# one line. $(call lp_model_rtl_case,FOLDER,RTL_FILE,SED_SCRIPT)
define lp_model_rtl_case
	rm -rf $(1)/rtl
	mkdir -p $(1)/rtl
	cp $(LP_SRC)/rtl/*.sv $(1)/rtl/
	sed -f $(LP_MODEL_CASES)/$(3) $(LP_SRC)/rtl/$(2) > $(1)/rtl/$(2)
	[ "$$(diff $(LP_SRC)/rtl/$(2) $(1)/rtl/$(2) | grep -c '^>')" = 1 ] \
	  || { echo "$(3): the script must change one line of $(2)"; exit 1; }
endef

.PHONY: lp-model-cases lp-access-counts lp-access-count-cases

lp-model-cases: $(ECO_SRC)/patched $(LP_SRC)/patched
	$(call lp_model_unit_check,$(LP_MODEL_OUT)/unit,$(LP_SRAM_MODEL)) \
	  || { cat $(LP_MODEL_OUT)/unit/check.log; tail -n 20 $(LP_MODEL_OUT)/unit/plain/sim.log; exit 1; }
	@echo "unit bench: MODEL PASS on the copy, with data valid one period after an access and the expired word" \
	  "two periods after it, and the copy counts the bench's $$(sed -n 's/^MODEL ACCESSES //p' \
	  $(LP_MODEL_OUT)/unit/counts/sim.log) accesses"

	$(call lp_model_unit_list,$(LP_MODEL_OUT)/locked,$(SRAM_MODEL))
	status=0; \
	$(call sim_run,$(LP_MODEL_OUT)/locked/files.f,model_tb,$(LP_MODEL_OUT)/locked) +period_ns=$(LP_MODEL_PERIOD_NS) \
	  > $(LP_MODEL_OUT)/locked/sim.log 2>&1 || status=$$?; \
	{ [ $$status != 0 ] && grep -q 'MODEL FAIL .*: capture two periods after the access' $(LP_MODEL_OUT)/locked/sim.log; } \
	  || { tail -n 20 $(LP_MODEL_OUT)/locked/sim.log; echo "locked model: the unit bench must fail on the late capture"; exit 1; }
	@echo "locked model: behind the gate it keeps read data two periods after an access, and the unit bench fails on it as it must"

	grep -v '^#' $(LP_MODEL_CASES)/mutants.txt | while IFS='|' read -r name edit expected; do \
	  folder=$(LP_MODEL_OUT)/mutants/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  sed "$$edit" $(LP_SRAM_MODEL) > $$folder/fakeram_256x128.sv; \
	  ! cmp -s $(LP_SRAM_MODEL) $$folder/fakeram_256x128.sv || { echo "$$name: the edit changes nothing"; exit 1; }; \
	  status=0; \
	  $(call lp_model_unit_check,$$folder,$$folder/fakeram_256x128.sv) || status=$$?; \
	  { [ $$status != 0 ] && cat $$folder/check.log $$folder/plain/sim.log $$folder/counts/sim.log | grep -q "$$expected"; } \
	    || { cat $$folder/check.log; tail -n 20 $$folder/plain/sim.log; echo "$$name: the unit bench must fail with $$expected"; exit 1; }; \
	  echo "$$name: the unit bench fails on the edited copy as it must"; \
	done

	$(call lp_model_unit_list,$(LP_MODEL_OUT)/open_gate,$(LP_SRAM_MODEL))
	status=0; \
	$(call sim_run,$(LP_MODEL_OUT)/open_gate/files.f,model_tb,$(LP_MODEL_OUT)/open_gate) +open_gate \
	  +period_ns=$(LP_MODEL_PERIOD_NS) > $(LP_MODEL_OUT)/open_gate/sim.log 2>&1 || status=$$?; \
	{ [ $$status != 0 ] && grep -q '$(LP_MODEL_RISE)' $(LP_MODEL_OUT)/open_gate/sim.log; } \
	  || { tail -n 20 $(LP_MODEL_OUT)/open_gate/sim.log; echo "open gate: the run must fail with the copy's message"; exit 1; }
	@echo "open gate: a clock rise with ce_in low fails the run with the copy's message, as it must"

	$(call lp_model_release_list,$(LP_MODEL_OUT)/release_1.1/locked,$(SRAM_MODEL))
	$(call sim_run,$(LP_MODEL_OUT)/release_1.1/locked/files.f,feltre_sgc_tb,$(LP_MODEL_OUT)/release_1.1/locked) \
	  +test=workload +period_ns=$(LP_MODEL_PERIOD_NS) > $(LP_MODEL_OUT)/release_1.1/locked/sim.log 2>&1 \
	  || { tail -n 20 $(LP_MODEL_OUT)/release_1.1/locked/sim.log; echo "release 1.1: the run failed on the locked model"; exit 1; }
	@grep -q '^BENCH PASS' $(LP_MODEL_OUT)/release_1.1/locked/sim.log \
	  || { tail -n 20 $(LP_MODEL_OUT)/release_1.1/locked/sim.log; echo "release 1.1: no BENCH PASS on the locked model"; exit 1; }
	@echo "release 1.1, workload on the locked model: BENCH PASS in $$(cat $(LP_MODEL_OUT)/release_1.1/locked/sim.time) s"

	$(call lp_model_release_list,$(LP_MODEL_OUT)/release_1.1/copy,$(LP_SRAM_MODEL))
	status=0; \
	$(call sim_run,$(LP_MODEL_OUT)/release_1.1/copy/files.f,feltre_sgc_tb,$(LP_MODEL_OUT)/release_1.1/copy) \
	  +test=workload +period_ns=$(LP_MODEL_PERIOD_NS) > $(LP_MODEL_OUT)/release_1.1/copy/sim.log 2>&1 || status=$$?; \
	{ [ $$status != 0 ] && grep -q '$(LP_MODEL_RISE)' $(LP_MODEL_OUT)/release_1.1/copy/sim.log; } \
	  || { tail -n 20 $(LP_MODEL_OUT)/release_1.1/copy/sim.log; echo "release 1.1: the workload must fail on the copy"; exit 1; }
	@grep -m 2 '$(LP_MODEL_RISE)' $(LP_MODEL_OUT)/release_1.1/copy/sim.log
	@echo "release 1.1, workload on the copy: fails with the copy's message, as it must," \
	  "$$(grep -c '$(LP_MODEL_RISE)' $(LP_MODEL_OUT)/release_1.1/copy/sim.log) SRAMs clocked without an access"

	$(call lp_model_rtl_case,$(LP_MODEL_OUT)/node_register_early,sgc_trie_level.sv,node_register_early.sed)
	$(call lp_model_revision_list,$(LP_MODEL_OUT)/node_register_early/rtl,$(LP_MODEL_OUT)/node_register_early)
	status=0; \
	$(call sim_run,$(LP_MODEL_OUT)/node_register_early/files.f,feltre_sgc_tb,$(LP_MODEL_OUT)/node_register_early) \
	  $(LP_MODEL_WORKLOAD) > $(LP_MODEL_OUT)/node_register_early/sim.log 2>&1 || status=$$?; \
	{ [ $$status != 0 ] && grep -q '$(LP_MODEL_EXPIRED_RESPONSE)' $(LP_MODEL_OUT)/node_register_early/sim.log; } \
	  || { tail -n 20 $(LP_MODEL_OUT)/node_register_early/sim.log; \
	       echo "node register a cycle early: the workload must fail with parity-error responses"; exit 1; }
	@grep -m 2 '$(LP_MODEL_EXPIRED_RESPONSE)' $(LP_MODEL_OUT)/node_register_early/sim.log
	@echo "node register a cycle early: the workload fails on the copy, as it must;" \
	  "$$(grep -c '$(LP_MODEL_EXPIRED_RESPONSE)' $(LP_MODEL_OUT)/node_register_early/sim.log) of the failures shown" \
	  "are parity-error responses where the node register took the expired word"

# ACCESS COUNTS
# Each SRAM's count of accesses in the copy against the accesses that the workload must make, as the
# workload accesses count them on release 1.1. An enable that is high when no lookup or write needs the
# SRAM changes no result and is seen only here. The case forces level 3's enable high in every partition.
LP_COUNTS_OUT = $(LP_MODEL_OUT)/access_counts
LP_COUNTS := $(PYTHON) scripts/access_counts.py --accesses $(WORKLOAD_DIR)/accesses.tsv
LP_COUNTS_LEVEL3 := $(foreach partition,0 1 2 3,dut.u_part$(partition).u_level3.u_table.u_ram)

# The workload with counts on the RTL in a folder, which must pass: $(call lp_model_count_run,RTL_FOLDER,FOLDER)
define lp_model_count_run
	$(call lp_model_revision_list,$(1),$(2))
	$(call sim_run,$(2)/files.f,feltre_sgc_tb,$(2)) $(LP_MODEL_WORKLOAD) +sram_access_counts > $(2)/sim.log 2>&1 \
	  || { tail -n 20 $(2)/sim.log; echo "$(2): the workload run failed"; exit 1; }
endef

# The table of the workload accesses, made by that target where it is missing. The table needs no
# sign-off report, so none is read for it.
$(WORKLOAD_DIR)/accesses.tsv:
	$(MAKE) workload-accesses WORKLOAD_REPORT=

lp-access-counts: lp-sources $(WORKLOAD_DIR)/accesses.tsv
	$(call lp_model_count_run,$(LP_SRC)/rtl,$(LP_COUNTS_OUT)/revision)
	$(LP_COUNTS) --log $(LP_COUNTS_OUT)/revision/sim.log
	@echo "revision, workload: BENCH PASS, and every SRAM's count of accesses equals the workload's"

lp-access-count-cases: lp-sources $(WORKLOAD_DIR)/accesses.tsv
	$(call lp_model_rtl_case,$(LP_COUNTS_OUT)/level3_enable_high,sgc_trie_level.sv,level3_enable_high.sed)
	$(call lp_model_count_run,$(LP_COUNTS_OUT)/level3_enable_high/rtl,$(LP_COUNTS_OUT)/level3_enable_high)
	status=0; \
	$(LP_COUNTS) --log $(LP_COUNTS_OUT)/level3_enable_high/sim.log > $(LP_COUNTS_OUT)/level3_enable_high/counts.log 2>&1 \
	  || status=$$?; \
	named=$$(grep -o '^access_counts: dut\.[^:]*' $(LP_COUNTS_OUT)/level3_enable_high/counts.log | cut -d ' ' -f 2 | sort | xargs); \
	{ [ $$status = 1 ] && [ "$$named" = "$(LP_COUNTS_LEVEL3)" ]; } \
	  || { cat $(LP_COUNTS_OUT)/level3_enable_high/counts.log; \
	       echo "level 3 enable high: the counts must differ on level 3's SRAMs of every partition and on no other"; exit 1; }
	@cat $(LP_COUNTS_OUT)/level3_enable_high/counts.log
	@echo "level 3 enable high: BENCH PASS, and the counts differ on level 3's SRAMs of every partition, as they must"
