# SIGN-OFF
# Every step runs even when an earlier one fails, and the target fails at the end if any did. The top's
# check of levels reads the partition's report, so the partition runs first.
SIGNOFF_JOBS := 8
SIGNOFF_OWN_CHECKS := part-check top-check scan-shift xcheck unit-sizes part-channels floorplan-cases \
  hold-share-cases scan-cases xcheck-cases unit-sizes-cases reset-proof handoff-cases

.PHONY: signoff

signoff: part-gds part-views part-image top-gds top-image top-check-final flat-timing clock-report
	failed=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/sgc_partition.toml -j $(SIGNOFF_JOBS) --out build/signoff/sgc_partition --record \
	  || failed="$$failed sign-off/sgc_partition"; \
	signoff run signoff/feltre_sgc.toml -j $(SIGNOFF_JOBS) --out build/signoff/feltre_sgc --record \
	  || failed="$$failed sign-off/feltre_sgc"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"
