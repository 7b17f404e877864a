# CONTINUOUS INTEGRATION
CI_OUT := build/ci
CI_JOBS := 8

.PHONY: ci ci-model ci-bench ci-early ci-floorplan ci-sim ci-cases

ci: ci-model ci-bench ci-flow ci-early ci-floorplan ci-sim ci-cases
	@echo "ci: every step passed"

ci-model: eco-sources
	$(PYTHON) -m pytest -q -p no:cacheprovider model tests/cases
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model $(ECO_SRC)/tests/cases

# Release 1.0 and the ECO's patched sources of release 1.1.
ci-bench: eco-sources
	signoff run signoff/sgc_partition.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/sgc_partition
	signoff run signoff/feltre_sgc.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/feltre_sgc
	signoff run signoff/sgc_partition_$(ECO).toml --only lock,design,bench,mutants -j $(CI_JOBS) \
	  --out $(CI_OUT)/sgc_partition_$(ECO)

ci-early: ci-flow top-place
	signoff run signoff/sgc_partition.toml --early build/sgc_partition/3_1_place_gp.def -j $(CI_JOBS) --out $(CI_OUT)/sgc_partition.early
	signoff run signoff/feltre_sgc.toml --early build/feltre_sgc/3_2_place_dp.def -j $(CI_JOBS) --out $(CI_OUT)/feltre_sgc.early

ci-floorplan: ci-flow top-place
	$(MAKE) part-check top-check

ci-sim: ci-flow top-place
	$(MAKE) xcheck scan-shift

ci-cases: ci-flow top-place
	$(MAKE) floorplan-cases hold-share-cases scan-cases xcheck-cases unit-sizes-cases reset-proof handoff-cases
