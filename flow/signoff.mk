# SIGN-OFF
# Release 1.1: the 1.0 layouts are rebuilt as the ECO's start, the ECO is made on them, and both ECO
# configurations are signed off. signoff-1.0 signs off the 1.0 configurations. Every step runs even when
# an earlier one fails, and the target fails at the end if any did. The top's check of levels reads the
# partition's report, so the partition runs first.
SIGNOFF_JOBS := 8
SIGNOFF_CASES := floorplan-cases hold-share-cases unit-sizes-cases reset-proof handoff-cases
SIGNOFF_OWN_CHECKS := part-check top-check scan-shift xcheck unit-sizes part-channels scan-cases xcheck-cases \
  $(SIGNOFF_CASES)
ECO_OWN_CHECKS := part-check top-check unit-sizes eco-part-checks eco-equiv eco-paths eco-top-unchanged scan-cases \
  xcheck-cases $(SIGNOFF_CASES) handoff-sdc-cases eco-top-unchanged-cases

# The simulations of 1.1 read the ECO partition's netlists and the patched RTL. The cases of the own checks
# run on 1.0's, which they were made from.
ECO_SIMULATIONS := scan-shift xcheck
ECO_SIMULATION_SETTINGS := SIM_PART_DIR=$(ECO_PART_DIR) SIM_RTL=$(ECO_SRC)/rtl SIM_OUT=$(ECO_DIR)/sim

.PHONY: signoff signoff-1.0

signoff: part-gds part-views eco-part-gds eco-part-views eco-part-image eco-top-gds eco-top-image top-check-final \
  eco-flat-timing eco-clock-report
	failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) $(ECO_SIMULATIONS) $(ECO_SIMULATION_SETTINGS) || failed="$$failed simulations"; \
	signoff run signoff/sgc_partition_$(ECO).toml -j $(SIGNOFF_JOBS) --out build/signoff/sgc_partition_$(ECO) --record \
	  || failed="$$failed sign-off/sgc_partition_$(ECO)"; \
	signoff run signoff/feltre_sgc_$(ECO).toml -j $(SIGNOFF_JOBS) --out build/signoff/feltre_sgc_$(ECO) --record \
	  || failed="$$failed sign-off/feltre_sgc_$(ECO)"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: release 1.1, every level and every own check passed"

signoff-1.0: part-gds part-views part-image top-gds top-image top-check-final flat-timing clock-report
	failed=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/sgc_partition.toml -j $(SIGNOFF_JOBS) --out build/signoff/sgc_partition \
	  || failed="$$failed sign-off/sgc_partition"; \
	signoff run signoff/feltre_sgc.toml -j $(SIGNOFF_JOBS) --out build/signoff/feltre_sgc \
	  || failed="$$failed sign-off/feltre_sgc"; \
	if [ -n "$$failed" ]; then echo "signoff-1.0: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.0: every level and every own check passed"
