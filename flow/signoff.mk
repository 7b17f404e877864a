# SIGN-OFF
# Every part in use carries the repair of the core reset against the write handshake in a top of its own
# run: release 1.1 (its ECO partition with a new top), the 1.25 GHz grade, the two-rule derivative with the
# rules-per-leaf code, and the low-power revision. signoff-grades builds the 1.0 partition as the ECO's
# start, makes the ECO on it, builds the top of 1.1 around it and the 1.25 GHz grade in full, runs every
# own check of both, signs off their four configurations, each partition before its top, whose check of
# levels reads the partition's report, and writes their hand-off. signoff-derivative does the same for
# the derivative, and signoff-lp (flow/lp.mk) for the low-power revision. make signoff runs all three;
# each can also run alone in a clean clone of its own. SIGNOFF_WRAP goes in front of every sign-off run,
# for example a lock that keeps the runs of two clones from overlapping. Every step runs even when an
# earlier one fails, and a target fails at the end if any did. A level whose verdict is SIGNOFF OPEN does
# not fail a target: only its SIGNOFF line tells it from a pass. signoff-1.0 signs off the 1.0
# configurations on the 1.0 layouts, which no part in use carries.
SIGNOFF_JOBS := 8
SIGNOFF_CASES := floorplan-cases hold-share-cases unit-sizes-cases reset-proof handoff-cases annotation-cases
SIGNOFF_OWN_CHECKS := part-check top-check scan-shift xcheck unit-sizes part-channels scan-cases xcheck-cases \
  $(SIGNOFF_CASES)
ECO_OWN_CHECKS := part-check unit-sizes eco-part-checks eco-equiv eco-paths scan-cases xcheck-cases $(SIGNOFF_CASES) \
  handoff-sdc-cases
ECO_TOP_OWN_CHECKS := top-check top-check-final unit-sizes scan-shift xcheck
GRADE_OWN_CHECKS := part-check top-check top-check-final unit-sizes part-channels scan-shift xcheck
GRADE_CHECKS := grade-drop-in grade-drop-in-cases

# The top of 1.1 is checked in its own build (GRADE=wildcard_ports), whose simulations read the ECO
# partition's netlists and the patched RTL. The cases of the own checks run on 1.0's, which they were made
# from.
ECO_TOP_SETTINGS := SIM_PART_DIR=$(ECO_PART_DIR)

# $(call signoff_level,CONFIGURATION)
SIGNOFF_WRAP :=
signoff_level = $(SIGNOFF_WRAP) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(1) --record \
  || failed="$$failed sign-off/$(1)"

.PHONY: signoff signoff-grades signoff-derivative signoff-1.0

signoff:
	failed=""; \
	$(MAKE) signoff-lp || failed="$$failed lp"; \
	$(MAKE) signoff-derivative || failed="$$failed derivative"; \
	$(MAKE) signoff-grades || failed="$$failed grades"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part in use: every own check and the hand-off passed, and no sign-off run failed;" \
	  "a SIGNOFF OPEN verdict also exits 0, so each level's verdict is its SIGNOFF line above"

# TWO-RULE DERIVATIVE
DERIVATIVE_OWN_CHECKS := part-check part-equiv top-check top-check-final unit-sizes part-channels scan-shift xcheck \
  part-spares top-spares
DERIVATIVE_CASES := derivative-sram-row-cases spares-cases floorplan-cases rule-count-bench-1.3

signoff-derivative: derivative-sources rule-count-sources
	failed=""; \
	$(DERIVATIVE_MAKE) part-gds part-views part-image top-gds top-image flat-timing clock-report \
	  || failed="$$failed derivative"; \
	for check in $(DERIVATIVE_OWN_CHECKS); do \
	  $(DERIVATIVE_MAKE) $$check || failed="$$failed $$check/$(DERIVATIVE)"; \
	done; \
	for check in $(DERIVATIVE_CASES); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(call signoff_level,sgc_partition_$(DERIVATIVE)); \
	$(call signoff_level,feltre_sgc_$(DERIVATIVE)); \
	$(DERIVATIVE_MAKE) handoff || failed="$$failed handoff/$(DERIVATIVE)"; \
	if [ -n "$$failed" ]; then echo "signoff-derivative: failed:$$failed"; exit 1; fi; \
	echo "signoff-derivative: every own check and the hand-off passed, and no sign-off run failed;" \
	  "each level's verdict is its SIGNOFF line above"

# RELEASE 1.1 AND THE 1.25 GHZ GRADE
signoff-grades: part-gds part-views eco-part-gds eco-part-views eco-part-image
	failed=""; \
	$(ECO_MAKE) top-gds top-image flat-timing clock-report || failed="$$failed $(ECO)"; \
	$(GRADE_MAKE) part-gds part-views part-image top-gds top-image flat-timing clock-report || failed="$$failed grade"; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	for check in $(ECO_TOP_OWN_CHECKS); do \
	  $(ECO_MAKE) $$check $(ECO_TOP_SETTINGS) || failed="$$failed $$check/$(ECO)"; \
	done; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(GRADE_MAKE) $$check || failed="$$failed $$check/1250"; \
	done; \
	for check in $(GRADE_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(call signoff_level,sgc_partition_1250); \
	$(call signoff_level,feltre_sgc_1250); \
	$(call signoff_level,sgc_partition_$(ECO)); \
	$(call signoff_level,feltre_sgc_$(ECO)); \
	$(MAKE) handoff-grades || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff-grades: failed:$$failed"; exit 1; fi; \
	echo "signoff-grades: both grades: every own check and the hand-off passed, and no sign-off run" \
	  "failed; a SIGNOFF OPEN verdict also exits 0, so each level's verdict is its SIGNOFF line above"

signoff-1.0: part-gds part-views part-image top-gds top-image top-check-final flat-timing clock-report
	failed=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(call signoff_level,sgc_partition); \
	$(call signoff_level,feltre_sgc); \
	if [ -n "$$failed" ]; then echo "signoff-1.0: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.0: every own check passed, and no sign-off run failed; a SIGNOFF OPEN verdict also" \
	  "exits 0, so each level's verdict is its SIGNOFF line above"
