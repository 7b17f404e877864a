# CONTINUOUS INTEGRATION
# Model tests, the bench on the RTL with coverage and mutants at each level, the partition through
# global placement with its equivalence proof, both levels placed, the early sign-off of both levels,
# the floorplan and scan target check, the scan shift and four-state reset simulations, and each own
# check on its bad inputs.
CI_OUT := build/ci
CI_JOBS := 8

.PHONY: ci ci-model ci-bench ci-early ci-floorplan ci-sim ci-cases

ci: ci-model ci-bench ci-flow ci-early ci-floorplan ci-sim ci-cases
	@echo "ci: every step passed"

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model tests/cases

ci-bench:
	signoff run signoff/sgc_partition.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/sgc_partition
	signoff run signoff/feltre_sgc.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/feltre_sgc

ci-early: ci-flow top-place
	signoff run signoff/sgc_partition.toml --early build/sgc_partition/3_1_place_gp.def -j $(CI_JOBS) --out $(CI_OUT)/sgc_partition.early
	signoff run signoff/feltre_sgc.toml --early build/feltre_sgc/3_2_place_dp.def -j $(CI_JOBS) --out $(CI_OUT)/feltre_sgc.early

ci-floorplan: ci-flow top-place
	$(MAKE) part-check top-check

ci-sim: ci-flow top-place
	$(MAKE) xcheck scan-shift

ci-cases: ci-flow top-place
	$(MAKE) floorplan-cases hold-share-cases scan-cases xcheck-cases unit-sizes-cases reset-proof
