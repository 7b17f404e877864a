# REPAIR BENCH IN THE SIMULATOR
# The reset crossing repair's bench, in the simulator: every run of release 1.1's design description and
# the repair's own runs on the repaired RTL of release 1.1, and every run of release 1.4's design
# description and the repair's own runs on the repaired RTL of release 1.4. The repair's own runs also
# run with the 1.25 GHz grade's core clock. They must fail on the RTL without the repair, each with its
# own messages: the core reset runs without either RTL patch, the ring reset runs without
# rtl_ring_reset.patch. ring_reset_clear must also fail on the repaired RTL with must_fail_ring_reset_ack.diff,
# whose ring side acknowledges its view's reset value after a ring reset.
# The sources are copies made here from the checked-in RTL, bench, model and cases, with the ECO's
# patches, the repair's, the derivative's and those of the rules-per-leaf code change, in the order in
# which the parts take them.
REPAIR_BENCH_DIR := $(BUILD)/repair_bench
REPAIR_BENCH_STAMPS := $(REPAIR_BENCH_DIR)/stamps
REPAIR_BENCH_SRC := $(REPAIR_BENCH_DIR)/wildcard_ports/src
REPAIR_BENCH_R2_SRC := $(REPAIR_BENCH_DIR)/rule_count/src
REPAIR_BENCH_UNREPAIRED := $(REPAIR_BENCH_DIR)/unrepaired
REPAIR_BENCH_RTL_PATCH := repair/reset_crossing/rtl.patch
REPAIR_BENCH_RING_UNREPAIRED := $(REPAIR_BENCH_DIR)/unrepaired_ring_reset
REPAIR_BENCH_RING_RTL_PATCH := repair/reset_crossing/rtl_ring_reset.patch
REPAIR_BENCH_ACK_RTL := $(REPAIR_BENCH_DIR)/must_fail_ring_reset_ack
REPAIR_BENCH_ACK_DIFF := repair/reset_crossing/must_fail_ring_reset_ack.diff
REPAIR_BENCH_PATCHES := $(sort $(filter-out %_r2.patch,$(wildcard repair/reset_crossing/*.patch)))
REPAIR_BENCH_R2_PATCHES := $(sort $(wildcard repair/reset_crossing/*_r2.patch))
REPAIR_BENCH_PERIOD_NS := 0.8888
REPAIR_BENCH_GRADE_PERIOD_NS := 0.8
REPAIR_BENCH_CORE_RUNS := reset_write gray_steps
REPAIR_BENCH_RING_RUNS := power_up_reads ring_reset_clear
REPAIR_BENCH_RUNS := $(REPAIR_BENCH_CORE_RUNS) $(REPAIR_BENCH_RING_RUNS)

# The Gray register check reaches inside the design, so it is bound in for these RTL runs alone.
REPAIR_BENCH_GRAY_CHECK := tb/parity_gray_check.sv

# Messages that each of the repair's own runs must give on the RTL without the repair.
REPAIR_BENCH_FAILS_reset_write := 'taken write performed and recorded as dropped as well' \
  'second write taken while the first, performed in the slot at edge [0-9]*, was not yet acknowledged'
REPAIR_BENCH_FAILS_gray_steps := 'its Gray register went from [01]* to [01]* at one core edge' \
  'status read taken [0-9]* core cycles after the core reset gives parity counts [0-9a-f]*, expected the counts before the reset'
REPAIR_BENCH_FAILS_power_up_reads := 'read header at f + [23] left with status 1, expected 3 (refused in reset)' \
  'write header at f + [23] left with status 2, expected 3 (refused in reset)' \
  'read taken at f + [23] after power-up gives parity counts [0-9a-f]*, expected 0'
REPAIR_BENCH_FAILS_ring_reset_clear := 'read header at f + [23] left with status 1, expected 3 (refused in reset)' \
  'read taken at f + [23] gives parity counts [0-9a-f]*, expected [0-9a-f]* (before the core reset) or 0'

# Messages that ring_reset_clear must give on the repaired RTL with the must-fail acknowledge.
REPAIR_BENCH_ACK_FAILS_ring_reset_clear := \
  'read taken at f + 4 gives parity counts [0-9a-f]*, expected [0-9a-f]* (before the core reset) or 0' \
  'taken frame leaves with status 1, allowed set 1000'

.PHONY: repair-bench-sources repair-bench-sim repair-bench-unrepaired

repair-bench-sources: $(REPAIR_BENCH_DIR)/patched

# SOURCES
$(REPAIR_BENCH_STAMPS)/sources: FORCE
	@mkdir -p $(REPAIR_BENCH_STAMPS)
	@$(STAMP) $@ $(ECO_PATCHES) $(REPAIR_BENCH_PATCHES) $(DERIVATIVE_PATCHES) $(RULE_COUNT_PATCHES) \
	  $(REPAIR_BENCH_R2_PATCHES) $(REPAIR_BENCH_ACK_DIFF) derivative/$(DERIVATIVE)/make_cases.py \
	  $(wildcard eco/$(RULE_COUNT)/make_cases.py) $(ECO_COPIED)

$(REPAIR_BENCH_DIR)/patched: $(REPAIR_BENCH_STAMPS)/sources
	rm -rf $(REPAIR_BENCH_SRC) $(REPAIR_BENCH_R2_SRC) $(REPAIR_BENCH_UNREPAIRED) $(REPAIR_BENCH_RING_UNREPAIRED) \
	  $(REPAIR_BENCH_ACK_RTL)
	mkdir -p $(REPAIR_BENCH_SRC) $(REPAIR_BENCH_R2_SRC)
	cp -r --parents $(ECO_COPIED) $(REPAIR_BENCH_SRC)/
	find $(REPAIR_BENCH_SRC) -name __pycache__ -prune -exec rm -rf {} +
	$(foreach patch,$(ECO_PATCHES) $(REPAIR_BENCH_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(REPAIR_BENCH_SRC) < $(patch);)
	$(PYTHON) $(REPAIR_BENCH_SRC)/tests/cases/make_cases.py --out $(REPAIR_BENCH_SRC)/tests/cases \
	  > $(REPAIR_BENCH_DIR)/cases.log
	cd $(REPAIR_BENCH_SRC) && cp -r --parents $(ECO_COPIED) $(abspath $(REPAIR_BENCH_R2_SRC))/
	$(foreach patch,$(DERIVATIVE_PATCHES) $(RULE_COUNT_PATCHES) $(REPAIR_BENCH_R2_PATCHES),\
	  patch -p1 --no-backup-if-mismatch -s -d $(REPAIR_BENCH_R2_SRC) < $(patch);)
	rm -f $(REPAIR_BENCH_R2_SRC)/tests/cases/*.hex
	$(PYTHON) $(REPAIR_BENCH_R2_SRC)/tests/cases/make_cases.py --out $(REPAIR_BENCH_R2_SRC)/tests/cases \
	  >> $(REPAIR_BENCH_DIR)/cases.log
	$(PYTHON) derivative/$(DERIVATIVE)/make_cases.py --src $(REPAIR_BENCH_R2_SRC) --out $(REPAIR_BENCH_R2_SRC)/tests/cases \
	  >> $(REPAIR_BENCH_DIR)/cases.log
	$(if $(wildcard eco/$(RULE_COUNT)/make_cases.py),$(PYTHON) eco/$(RULE_COUNT)/make_cases.py --src $(REPAIR_BENCH_R2_SRC) \
	  --out $(REPAIR_BENCH_R2_SRC)/tests/cases >> $(REPAIR_BENCH_DIR)/cases.log)
	for part in wildcard_ports rule_count; do \
	  mkdir -p $(REPAIR_BENCH_UNREPAIRED)/$$part $(REPAIR_BENCH_RING_UNREPAIRED)/$$part $(REPAIR_BENCH_ACK_RTL)/$$part; \
	  cp -r $(REPAIR_BENCH_DIR)/$$part/src/rtl $(REPAIR_BENCH_UNREPAIRED)/$$part/; \
	  patch -R -p1 --no-backup-if-mismatch -s -d $(REPAIR_BENCH_UNREPAIRED)/$$part < $(REPAIR_BENCH_RING_RTL_PATCH); \
	  patch -R -p1 --no-backup-if-mismatch -s -d $(REPAIR_BENCH_UNREPAIRED)/$$part < $(REPAIR_BENCH_RTL_PATCH); \
	  cp -r $(REPAIR_BENCH_DIR)/$$part/src/rtl $(REPAIR_BENCH_RING_UNREPAIRED)/$$part/; \
	  patch -R -p1 --no-backup-if-mismatch -s -d $(REPAIR_BENCH_RING_UNREPAIRED)/$$part < $(REPAIR_BENCH_RING_RTL_PATCH); \
	  cp -r $(REPAIR_BENCH_DIR)/$$part/src/rtl $(REPAIR_BENCH_ACK_RTL)/$$part/; \
	  patch -p1 --no-backup-if-mismatch -s -d $(REPAIR_BENCH_ACK_RTL)/$$part < $(REPAIR_BENCH_ACK_DIFF); \
	done
	touch $@

# File list of a part's bench on an RTL folder: $(call repair_bench_list,DESIGN,RTL_FOLDER,SOURCES,LIST)
# DESIGN's RTL files are those of its own sources folder, found again in RTL_FOLDER.
define repair_bench_list
	@mkdir -p $(dir $(4))
	printf '%s\n' $(abspath $(KIT_MODELS) $(SRAM_MODEL) \
	  $(addprefix $(2)/,$(notdir $(call design_files,$(1)))) $(3)/tb/feltre_sgc_tb.sv $(3)/$(REPAIR_BENCH_GRAY_CHECK)) > $(4)
endef

# Runs of a design description, then the repair's own that it does not list, then the repair's own with
# the grade's core clock: $(call repair_bench_runs,DESIGN). A plusarg given twice takes its first value,
# so a run's own +period_ns goes ahead of the default one.
repair_bench_runs = $(PYTHON) -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  own = sys.argv[3:]; runs += [run for run in own if run not in runs]; \
  runs += [run + " +period_ns=" + sys.argv[2] for run in own]; print("\n".join(runs))' \
  designs/$(1).json $(REPAIR_BENCH_GRADE_PERIOD_NS) $(addprefix +test=,$(REPAIR_BENCH_RUNS))

# Every run must pass: $(call repair_bench_pass,DESIGN,SOURCES,FOLDER)
define repair_bench_pass
	$(call repair_bench_list,$(1),$(2)/rtl,$(2),$(3)/files.f)
	$(call repair_bench_runs,$(1)) | while read -r plusargs; do \
	  folder=$(3)/$$(echo $$plusargs | tr -d + | tr ' ' ,); \
	  mkdir -p $$folder; \
	  $(call sim_run,$(3)/files.f,feltre_sgc_tb,$$folder) $$plusargs +cases=$(2)/tests/cases \
	    +period_ns=$(REPAIR_BENCH_PERIOD_NS) > $$folder/sim.log 2>&1 || { tail -n 20 $$folder/sim.log; echo "$(1) $$plusargs: the run failed"; exit 1; }; \
	  grep -q '^BENCH PASS' $$folder/sim.log && ! grep -q 'BENCH FAIL' $$folder/sim.log \
	    || { tail -n 20 $$folder/sim.log; echo "$(1) $$plusargs: no BENCH PASS"; exit 1; }; \
	  echo "$(1) $$plusargs: BENCH PASS in $$(cat $$folder/sim.time) s"; \
	done
endef

# The shell case arm that sets a run's messages: $(call repair_bench_messages,RUN,MESSAGES)
repair_bench_messages = $(1)) messages=($($(2)_$(1)));;

# Each of the runs must fail with its messages, those of REPAIR_BENCH_FAILS unless MESSAGES names others:
# $(call repair_bench_fail,DESIGN,SOURCES,RTL_FOLDER,FOLDER,RUNS[,MESSAGES])
define repair_bench_fail
	$(call repair_bench_list,$(1),$(3),$(2),$(4)/files.f)
	for run in $(5); do \
	  folder=$(4)/test=$$run; \
	  mkdir -p $$folder; \
	  status=0; \
	  $(call sim_run,$(4)/files.f,feltre_sgc_tb,$$folder) +test=$$run +cases=$(2)/tests/cases \
	    +period_ns=$(REPAIR_BENCH_PERIOD_NS) > $$folder/sim.log 2>&1 || status=$$?; \
	  { [ $$status != 0 ] && grep -q 'BENCH FAIL [0-9]* errors' $$folder/sim.log; } \
	    || { tail -n 20 $$folder/sim.log; echo "$(1) +test=$$run: must fail on $(3)"; exit 1; }; \
	  messages=(); \
	  case $$run in \
	    $(foreach run,$(REPAIR_BENCH_RUNS),$(call repair_bench_messages,$(run),$(or $(6),REPAIR_BENCH_FAILS))) \
	  esac; \
	  [ $${#messages[@]} != 0 ] || { echo "$(1) +test=$$run: no messages to look for"; exit 1; }; \
	  for message in "$${messages[@]}"; do \
	    grep -q "^BENCH FAIL .*$$message" $$folder/sim.log \
	      || { tail -n 20 $$folder/sim.log; echo "$(1) +test=$$run: no failure '$$message'"; exit 1; }; \
	    grep -m 1 "^BENCH FAIL .*$$message" $$folder/sim.log; \
	  done; \
	  echo "$(1) +test=$$run: fails on $(3), as it must"; \
	done
endef

repair-bench-sim: $(REPAIR_BENCH_DIR)/patched
	$(call repair_bench_pass,feltre_sgc_wildcard_ports,$(REPAIR_BENCH_SRC),$(REPAIR_BENCH_DIR)/runs/wildcard_ports)
	$(call repair_bench_pass,feltre_sgc_r2_rule_count,$(REPAIR_BENCH_R2_SRC),$(REPAIR_BENCH_DIR)/runs/rule_count)

REPAIR_BENCH_UNREPAIRED_RUNS := $(REPAIR_BENCH_DIR)/unrepaired_runs
REPAIR_BENCH_RING_UNREPAIRED_RUNS := $(REPAIR_BENCH_DIR)/unrepaired_ring_reset_runs
REPAIR_BENCH_ACK_RUNS := $(REPAIR_BENCH_DIR)/must_fail_ring_reset_ack_runs

repair-bench-unrepaired: $(REPAIR_BENCH_DIR)/patched
	$(call repair_bench_fail,feltre_sgc_wildcard_ports,$(REPAIR_BENCH_SRC),$(REPAIR_BENCH_UNREPAIRED)/wildcard_ports/rtl,$(REPAIR_BENCH_UNREPAIRED_RUNS)/wildcard_ports,$(REPAIR_BENCH_CORE_RUNS))
	$(call repair_bench_fail,feltre_sgc_r2_rule_count,$(REPAIR_BENCH_R2_SRC),$(REPAIR_BENCH_UNREPAIRED)/rule_count/rtl,$(REPAIR_BENCH_UNREPAIRED_RUNS)/rule_count,$(REPAIR_BENCH_CORE_RUNS))
	$(call repair_bench_fail,feltre_sgc_wildcard_ports,$(REPAIR_BENCH_SRC),$(REPAIR_BENCH_RING_UNREPAIRED)/wildcard_ports/rtl,$(REPAIR_BENCH_RING_UNREPAIRED_RUNS)/wildcard_ports,$(REPAIR_BENCH_RING_RUNS))
	$(call repair_bench_fail,feltre_sgc_r2_rule_count,$(REPAIR_BENCH_R2_SRC),$(REPAIR_BENCH_RING_UNREPAIRED)/rule_count/rtl,$(REPAIR_BENCH_RING_UNREPAIRED_RUNS)/rule_count,$(REPAIR_BENCH_RING_RUNS))
	$(call repair_bench_fail,feltre_sgc_wildcard_ports,$(REPAIR_BENCH_SRC),$(REPAIR_BENCH_ACK_RTL)/wildcard_ports/rtl,$(REPAIR_BENCH_ACK_RUNS)/wildcard_ports,ring_reset_clear,REPAIR_BENCH_ACK_FAILS)
	$(call repair_bench_fail,feltre_sgc_r2_rule_count,$(REPAIR_BENCH_R2_SRC),$(REPAIR_BENCH_ACK_RTL)/rule_count/rtl,$(REPAIR_BENCH_ACK_RUNS)/rule_count,ring_reset_clear,REPAIR_BENCH_ACK_FAILS)
