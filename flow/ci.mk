# CONTINUOUS INTEGRATION
# Both grades in one parallel make. Each job runs at most CI_THREADS threads, so that CI_JOBS jobs stay
# within the machine's 15 cores.
CI_OUT := $(BUILD)/ci
CI_JOBS := 5
CI_THREADS := 3
CI_GRADE_BUILD := $(BUILD)/1250

.PHONY: ci ci-jobs ci-model ci-lock ci-bench-partition ci-bench-top ci-bench-eco ci-release-flow \
  ci-release-early-partition ci-release-early-top ci-sim ci-cases ci-standalone-cases ci-grade-top \
  ci-grade-early-partition ci-grade-early-top ci-bench-derivative ci-derivative-flow ci-derivative-top \
  ci-derivative-early-partition ci-derivative-early-top ci-bench-rule-count ci-bench-lp ci-lp-flow \
  ci-lp-early-partition ci-lp-model ci-repair-bench

# No Python writes byte code into the sources during the run. It would change the stamp of the ECO's
# patched copy, which the grade's makes would then make again under the running jobs.
ci:
	PYTHONDONTWRITEBYTECODE=1 $(MAKE) -j $(CI_JOBS) --output-sync=target THREADS=$(CI_THREADS) ci-jobs
	@echo "ci: every step passed"

# Longest chains first
ci-jobs: ci-grade-early-top ci-derivative-early-top ci-cases ci-bench-top ci-bench-lp ci-bench-rule-count ci-bench-eco \
  ci-repair-bench \
  ci-bench-derivative ci-bench-partition ci-release-early-top ci-grade-early-partition ci-derivative-early-partition \
  ci-release-early-partition ci-lp-early-partition ci-lp-model ci-release-flow ci-lock ci-model ci-standalone-cases

# MODEL
ci-model: eco-sources derivative-sources rule-count-sources
	$(PYTHON) -m pytest -q -p no:cacheprovider model tests/cases
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model $(ECO_SRC)/tests/cases
	$(PYTHON) -m pytest -q -p no:cacheprovider $(DERIVATIVE_SRC)/model $(DERIVATIVE_SRC)/tests/cases
	$(PYTHON) -m pytest -q -p no:cacheprovider $(RULE_COUNT_SRC)/model $(RULE_COUNT_SRC)/tests/cases

# RTL SETS
# Design, bench, coverage and mutants once for each RTL set in use: the ECO's patched copy of 1.0 with the
# repair, whose top the 1.25 GHz grade and the low-power revision share (the top of 1.1, and its partition),
# the derivative's partition, the derivative's top with the rules-per-leaf code and the repair, and the
# low-power revision's partition (below); the 1.0 partition gets design, bench and mutants. The other
# configurations get the lock alone. The bench of release 1.4 must fail on the 1.3 RTL, and the repair's
# new bench runs must fail on the RTL without it.
ci-bench-partition: eco-sources
	signoff run signoff/sgc_partition.toml --only lock,design,bench,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/sgc_partition

ci-bench-top: eco-sources
	signoff run signoff/feltre_sgc_$(ECO).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/feltre_sgc_$(ECO)

ci-bench-eco: eco-sources
	signoff run signoff/sgc_partition_$(ECO).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/sgc_partition_$(ECO)

ci-bench-derivative: derivative-sources
	signoff run signoff/sgc_partition_$(DERIVATIVE).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/sgc_partition_$(DERIVATIVE)

ci-bench-rule-count: rule-count-sources
	signoff run signoff/feltre_sgc_$(DERIVATIVE).toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_THREADS) --out $(CI_OUT)/feltre_sgc_$(DERIVATIVE)
	$(MAKE) rule-count-bench-1.3

# The repair bench and the proofs of reads and writes across resets share the repair bench's sources, so
# one make makes them once. The write proof's reach tasks and must-fail runs are left to make
# ring-reset-proof (minutes each).
ci-repair-bench: eco-sources rule-count-sources
	$(MAKE) repair-bench-sim repair-bench-unrepaired ring-reset-proof-ci

ci-lock: eco-sources derivative-sources lp-sources
	signoff run signoff/feltre_sgc_$(LP).toml --only lock -j $(CI_THREADS) --out $(CI_OUT)/feltre_sgc_$(LP).lock
	signoff run signoff/feltre_sgc_$(ECO).toml --only lock -j $(CI_THREADS) --out $(CI_OUT)/feltre_sgc_$(ECO).lock
	signoff run signoff/sgc_partition_1250.toml --only lock -j $(CI_THREADS) --out $(CI_OUT)/sgc_partition_1250.lock
	signoff run signoff/feltre_sgc_1250.toml --only lock -j $(CI_THREADS) --out $(CI_OUT)/feltre_sgc_1250.lock

# LOW-POWER REVISION
# Its RTL set gets design, bench, coverage and mutants with its SRAM model copy, the copy's own cases and
# the SRAMs' clock edges against the workload's accesses. Its partition is placed, checked, proved equal
# to its RTL at global placement, before the tree step, and judged early.
ci-bench-lp: lp-sources
	signoff run signoff/sgc_partition_$(LP).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/sgc_partition_$(LP)

ci-lp-model: lp-sources
	$(MAKE) lp-model-cases lp-access-counts lp-access-count-cases

ci-lp-flow: lp-sources
	$(LP_MAKE) part-place-global part-check part-equiv

ci-lp-early-partition: ci-lp-flow
	signoff run signoff/sgc_partition_$(LP).toml --early $(BUILD)/$(LP)/$(PART)/3_1_place_gp.def \
	  -j $(CI_THREADS) --out $(CI_OUT)/sgc_partition_$(LP).early

# 1.25 GHZ GRADE
# ci-flow places the grade's partition, checks its floorplan and scan chains and proves it equal to the
# RTL. Its views and the placed top follow in a make of their own, after that one.
ci-grade-top: ci-flow
	$(GRADE_MAKE) top-place top-check

ci-grade-early-partition: ci-flow
	signoff run signoff/sgc_partition_1250.toml --early $(CI_GRADE_BUILD)/$(PART)/3_1_place_gp.def \
	  -j $(CI_THREADS) --out $(CI_OUT)/sgc_partition_1250.early

# The top is judged placed, after the scan swap, because the shift mode's case analysis names the scan
# flops, which the synthesized netlist does not have yet.
ci-grade-early-top: ci-grade-top
	signoff run signoff/feltre_sgc_1250.toml --early $(CI_GRADE_BUILD)/$(TOP)/3_2_place_dp.def \
	  -j $(CI_THREADS) --out $(CI_OUT)/feltre_sgc_1250.early

# TWO-RULE DERIVATIVE
# Its partition is placed, checked and proved equal to its RTL, and judged early. Its top is placed on the
# partition's views, which need the routed partition, and judged early on its placed DEF like the grade's.
CI_DERIVATIVE_BUILD = $(BUILD)/$(DERIVATIVE)

ci-derivative-flow: derivative-sources
	$(DERIVATIVE_MAKE) part-place-global part-check part-equiv

ci-derivative-top: ci-derivative-flow
	$(DERIVATIVE_MAKE) top-place top-check

ci-derivative-early-partition: ci-derivative-flow
	signoff run signoff/sgc_partition_$(DERIVATIVE).toml --early $(CI_DERIVATIVE_BUILD)/$(PART)/3_1_place_gp.def \
	  -j $(CI_THREADS) --out $(CI_OUT)/sgc_partition_$(DERIVATIVE).early

ci-derivative-early-top: ci-derivative-top
	signoff run signoff/feltre_sgc_$(DERIVATIVE).toml --early $(CI_DERIVATIVE_BUILD)/$(TOP)/3_2_place_dp.def \
	  -j $(CI_THREADS) --out $(CI_OUT)/feltre_sgc_$(DERIVATIVE).early

# 1.0 LAYOUTS
# The simulations and the cases run on the partition and the placed top of 1.0, which the cases were
# made from.
ci-release-flow: part-place-global part-equiv part-check top-check

ci-release-early-partition: part-place-global
	signoff run signoff/sgc_partition.toml --early $(PART_DIR)/3_1_place_gp.def -j $(CI_THREADS) \
	  --out $(CI_OUT)/sgc_partition.early

ci-release-early-top: top-place
	signoff run signoff/feltre_sgc.toml --early $(TOP_DIR)/3_2_place_dp.def -j $(CI_THREADS) \
	  --out $(CI_OUT)/feltre_sgc.early

# SIMULATIONS AND CASES
# The cases come after the simulations, since both write the four-state runs' file lists.
ci-sim: top-place
	$(MAKE) xcheck scan-shift

ci-cases: ci-sim
	$(MAKE) scan-cases xcheck-cases

ci-standalone-cases: floorplan-cases hold-share-cases unit-sizes-cases reset-proof handoff-cases grade-drop-in-cases \
  derivative-sram-row-cases spares-cases annotation-cases gds-layer-cases power-breakdown-cases workload-accesses-cases \
  lp-sram-clocks-cases
