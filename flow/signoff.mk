# SIGN-OFF
# The top's check of levels reads the partition's report, so the partition runs first.
SIGNOFF_JOBS := 8

.PHONY: signoff

signoff: part-gds part-views part-image top-gds top-image top-check-final flat-timing clock-report
	$(MAKE) part-check top-check scan-shift xcheck unit-sizes part-channels handoff
	$(MAKE) floorplan-cases hold-share-cases scan-cases xcheck-cases unit-sizes-cases reset-proof
	signoff run signoff/sgc_partition.toml -j $(SIGNOFF_JOBS) --out build/signoff/sgc_partition --record
	signoff run signoff/feltre_sgc.toml -j $(SIGNOFF_JOBS) --out build/signoff/feltre_sgc --record
