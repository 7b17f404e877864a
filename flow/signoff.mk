# SIGN-OFF
# Release 1.4 signs off the metal-only change on the two-rule derivative's top, with the derivative's two
# levels of release 1.3 that it starts from, and keeps the verdicts of releases 1.2 and 1.3 for the
# 1.125 GHz grade of release 1.1 and the 1.25 GHz grade. signoff-derivative builds the derivative, runs
# its own checks, signs off its partition and then its top, whose check of levels reads the partition's
# report, then makes the change on the routed top, runs its own checks, signs it off and hands off both
# tops. signoff-grades is release 1.2's run: the 1.0 layouts rebuilt as the ECO's start and the ECO made
# on them, the 1.25 GHz grade built in full, every own check of both, sign-off of their four
# configurations and their hand-off. make signoff runs both, the derivative first; each can also run
# alone in a clean clone of its own. SIGNOFF_WRAP goes in front of every sign-off run, for example a lock
# that keeps the runs of two clones from overlapping. Every step runs even when an earlier one fails, and
# a target fails at the end if any did. A level whose verdict is SIGNOFF OPEN does not fail a target:
# only its SIGNOFF line tells it from a pass. signoff-1.0 signs off the 1.0 configurations, and signoff-lp
# (flow/lp.mk) the low-power revision of release 1.5, which make signoff runs first.
SIGNOFF_JOBS := 8
SIGNOFF_CASES := floorplan-cases hold-share-cases unit-sizes-cases reset-proof handoff-cases annotation-cases
SIGNOFF_OWN_CHECKS := part-check top-check scan-shift xcheck unit-sizes part-channels scan-cases xcheck-cases \
  $(SIGNOFF_CASES)
ECO_OWN_CHECKS := part-check top-check unit-sizes eco-part-checks eco-equiv eco-paths eco-top-unchanged scan-cases \
  xcheck-cases $(SIGNOFF_CASES) handoff-sdc-cases eco-top-unchanged-cases
GRADE_OWN_CHECKS := part-check top-check top-check-final unit-sizes part-channels scan-shift xcheck
GRADE_CHECKS := grade-drop-in grade-drop-in-cases

# The simulations of 1.1 read the ECO partition's netlists and the patched RTL. The cases of the own checks
# run on 1.0's, which they were made from.
ECO_SIMULATIONS := scan-shift xcheck
ECO_SIMULATION_SETTINGS := SIM_PART_DIR=$(ECO_PART_DIR) SIM_RTL=$(ECO_SRC)/rtl SIM_OUT=$(ECO_DIR)/sim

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
	echo "signoff: releases 1.2 to 1.5: every own check and the hand-off passed, and no sign-off run failed;" \
	  "a SIGNOFF OPEN verdict also exits 0, so each level's verdict is its SIGNOFF line above"

# TWO-RULE DERIVATIVE
DERIVATIVE_OWN_CHECKS := part-check part-equiv top-check top-check-final unit-sizes part-channels scan-shift xcheck \
  part-spares top-spares
DERIVATIVE_CASES := derivative-sram-row-cases spares-cases floorplan-cases
RULE_COUNT_OWN_CHECKS := rule-count-simulations rule-count-layers rule-count-floorplan-check rule-count-bench-1.3 \
  gds-layer-cases

signoff-derivative: derivative-sources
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
	$(MAKE) rule-count-top rule-count-flat || failed="$$failed $(RULE_COUNT)"; \
	for check in $(RULE_COUNT_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(call signoff_level,feltre_sgc_$(DERIVATIVE)_$(RULE_COUNT)); \
	$(DERIVATIVE_MAKE) handoff || failed="$$failed handoff/$(DERIVATIVE)"; \
	$(MAKE) rule-count-handoff || failed="$$failed handoff/$(RULE_COUNT)"; \
	if [ -n "$$failed" ]; then echo "signoff-derivative: failed:$$failed"; exit 1; fi; \
	echo "signoff-derivative: every own check and the hand-off passed, and no sign-off run failed;" \
	  "each level's verdict is its SIGNOFF line above"

# BOTH GRADES OF RELEASE 1.2
signoff-grades: part-gds part-views eco-part-gds eco-part-views eco-part-image eco-top-gds eco-top-image top-check-final \
  eco-flat-timing eco-clock-report
	failed=""; \
	$(GRADE_MAKE) part-gds part-views part-image top-gds top-image flat-timing clock-report || failed="$$failed grade"; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) $(ECO_SIMULATIONS) $(ECO_SIMULATION_SETTINGS) || failed="$$failed simulations"; \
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
