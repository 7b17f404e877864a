# STAND-ALONE CONSTRAINTS
# The committed constraints take each clock's reference from at_mean_arrival, a procedure of the sign-off
# command that chip integration does not have. Each level and mode gets one file per corner, with the
# reference pin that the procedure picks in that corner's session written into every port delay. The
# pin picked at one corner is not always the one picked at the other, and the other corner's pin can
# move a slack by more than the check allows. A plain session on the routed layout must give the flow's
# worst slacks with each file. The layout folders can be set, so that the same files are made for a
# partition rebuilt elsewhere (an ECO) under the same top.
SDC_PART_DIR := $(HANDOFF_PART_DIR)
SDC_TOP_DIR := $(TOP_DIR)
SDC_FLAT_DIR := $(HANDOFF_FLAT_DIR)
SDC_OUT := $(GRADE_BUILD)/handoff_sdc
SDC_MODES := func shift
SDC_CORNERS := $(SETUP_CORNER) $(HOLD_CORNER)
SDC_TOLERANCE_PS := 0.5

.PHONY: handoff-sdc handoff-sdc-cases

sdc_word = $(word $(1),$(subst ., ,$(2)))
sdc_files = $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(SDC_OUT)/$(1).$(mode).$(corner).$(2)))
SDC_PART_FILES := $(call sdc_files,$(PART),sdc)
SDC_TOP_FILES := $(call sdc_files,$(TOP),sdc)
SDC_PART_CHECKS := $(call sdc_files,$(PART),check.txt)
SDC_TOP_CHECKS := $(call sdc_files,$(TOP),check.txt)

SDC_PART_LAYOUT := $(SDC_PART_DIR)/6_final.v $(SDC_PART_DIR)/6_final.spef
SDC_TOP_LAYOUT := $(SDC_TOP_DIR)/6_final.v $(SDC_TOP_DIR)/6_final.spef
SDC_PART_ENV := PARTITION_DESIGN=$(PART) PARTITION_NETLIST=$(SDC_PART_DIR)/6_final.v \
  PARTITION_SPEF=$(SDC_PART_DIR)/6_final.spef
SDC_FLAT_ENV := $(SDC_PART_ENV) TOP_DESIGN=$(TOP) TOP_NETLIST=$(SDC_TOP_DIR)/6_final.v \
  TOP_SPEF=$(SDC_TOP_DIR)/6_final.spef PARTITIONS="$(FLAT_PARTITIONS)"

handoff-sdc: $(SDC_PART_CHECKS) $(SDC_TOP_CHECKS)
	@cat $^

# The hand-off takes the stand-alone files once each has passed its check.
$(HANDOFF)/contents.txt: $(SDC_PART_CHECKS) $(SDC_TOP_CHECKS)

# GENERATION
# One session a mode and corner: the partition alone, and the top flat with the partition's copies, as
# the flow times them. Each session also keeps the worst slacks and the port delays under the committed
# file. $(call sdc_generate,LEVEL,ENV,COMMITTED_SDC,MODE.CORNER)
sdc_generate = $(call run_logged,$(2) SDC_LEVEL=$(1) SDC_MODE=$(call sdc_word,1,$(4)) \
  SDC_CORNER=$(call sdc_word,2,$(4)) SDC_LIBS="$(LIBS_$(call sdc_word,2,$(4)))" SDC_IN=$(3) SDC_OUT=$@ \
  SDC_FIGURES=$(@:.sdc=.committed.txt) SDC_DELAYS=$(@:.sdc=.committed.delays) \
  sta -no_splash -exit scripts/standalone_sdc.tcl,$(@:.sdc=.log))

$(SDC_PART_FILES): $(SDC_OUT)/$(PART).%.sdc: scripts/standalone_sdc.tcl $(SDC_PART_LAYOUT) \
  $(foreach mode,$(SDC_MODES),constraints/$(PART_DESIGN).$(mode).sdc)
	@mkdir -p $(SDC_OUT)
	$(call sdc_generate,partition,$(SDC_PART_ENV),constraints/$(PART_DESIGN).$(call sdc_word,1,$*).sdc,$*)

$(SDC_TOP_FILES): $(SDC_OUT)/$(TOP).%.sdc: scripts/standalone_sdc.tcl $(SDC_PART_LAYOUT) $(SDC_TOP_LAYOUT) \
  $(foreach mode,$(SDC_MODES),constraints/$(TOP_DESIGN).$(mode).sdc)
	@mkdir -p $(SDC_OUT)
	$(call sdc_generate,flat,$(SDC_FLAT_ENV),constraints/$(TOP_DESIGN).$(call sdc_word,1,$*).sdc,$*)

$(foreach level,$(PART) $(TOP),$(call sdc_files,$(level),committed.txt)): $(SDC_OUT)/%.committed.txt: $(SDC_OUT)/%.sdc
	@test -s $@ || { echo "no slack figures in $@"; exit 1; }

$(foreach level,$(PART) $(TOP),$(call sdc_files,$(level),committed.delays)): $(SDC_OUT)/%.committed.delays: \
  $(SDC_OUT)/%.sdc
	@test -s $@ || { echo "no port delays in $@"; exit 1; }

# CHECK
# Every port delay must be the committed file's. The partition's slacks are held to its own session
# under the committed file, and the top's to the flat timing run's figures.
# $(call sdc_check,LEVEL,ENV,MODE.CORNER,SDC,FIGURES,DELAYS,OUT)
sdc_check = CHECK_LEVEL=$(1) CHECK_MODE=$(call sdc_word,1,$(3)) CHECK_CORNER=$(call sdc_word,2,$(3)) \
  CHECK_LIBS="$(LIBS_$(call sdc_word,2,$(3)))" CHECK_SDC=$(strip $(4)) CHECK_FIGURES=$(strip $(5)) \
  CHECK_DELAYS=$(strip $(6)) CHECK_TOLERANCE_PS=$(SDC_TOLERANCE_PS) CHECK_OUT=$(strip $(7)) $(2) \
  sta -no_splash -exit scripts/check_standalone_sdc.tcl

$(SDC_PART_CHECKS): $(SDC_OUT)/$(PART).%.check.txt: $(SDC_OUT)/$(PART).%.sdc $(SDC_OUT)/$(PART).%.committed.txt \
  $(SDC_OUT)/$(PART).%.committed.delays scripts/check_standalone_sdc.tcl
	$(call run_logged,$(call sdc_check,partition,$(SDC_PART_ENV),$*,$<,$(SDC_OUT)/$(PART).$*.committed.txt,\
	  $(SDC_OUT)/$(PART).$*.committed.delays,$@),$(@:.txt=.log))

$(SDC_TOP_CHECKS): $(SDC_OUT)/$(TOP).%.check.txt: $(SDC_OUT)/$(TOP).%.sdc $(SDC_OUT)/$(TOP).%.committed.delays \
  scripts/check_standalone_sdc.tcl $(foreach run,$(FLAT_RUNS),$(SDC_FLAT_DIR)/$(run).summary.txt)
	$(call run_logged,$(call sdc_check,flat,$(SDC_FLAT_ENV),$*,$<,$(SDC_FLAT_DIR)/$(subst .,_,$*).summary.txt,\
	  $(SDC_OUT)/$(TOP).$*.committed.delays,$@),$(@:.txt=.log))

# CASES
# Each bad file must fail the check on the item named. The partition's committed file with the sign-off
# procedures' lines deleted and no reference pin must fail on the difference in slack, and a stand-alone
# file with one budget changed by 1 ps on its port delays, whatever the slack.
SDC_CASES := tests/cases/handoff_sdc
SDC_CASE_OUT := $(BUILD)/handoff_sdc_cases
SDC_CASE_FIGURES := $(SDC_OUT)/$(PART).func.$(SETUP_CORNER).committed.txt
SDC_CASE_DELAYS := $(SDC_OUT)/$(PART).func.$(SETUP_CORNER).committed.delays
sdc_case = $(call sdc_check,partition,$(SDC_PART_ENV),func.$(SETUP_CORNER),$(1),$(2),$(3),\
  $(SDC_CASE_OUT)/$(notdir $(1)).check.txt)
sdc_expect_failure = status=0; $(1) > $(SDC_CASE_OUT)/$(3).log 2>&1 || status=$$?; \
  { [ $$status = 1 ] && grep -qF '$(2)' $(SDC_CASE_OUT)/$(3).log; } \
  || { cat $(SDC_CASE_OUT)/$(3).log; echo "$(3): should fail on $(2)"; exit 1; }; echo "$(3): failed as it must"

handoff-sdc-cases: $(SDC_OUT)/$(PART).func.$(SETUP_CORNER).check.txt $(SDC_CASE_FIGURES) $(SDC_CASE_DELAYS)
	@mkdir -p $(SDC_CASE_OUT)
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASES)/calls_at_mean_arrival.sdc,$(SDC_CASES)/flow.summary.txt,\
	  $(SDC_CASES)/flow.delays),calls_at_mean_arrival.sdc line 6: calls at_mean_arrival,calls_at_mean_arrival)
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASES)/sources_signoff.sdc,$(SDC_CASES)/flow.summary.txt,\
	  $(SDC_CASES)/flow.delays),sources_signoff.sdc line 5: sources /opt/signoff/sdc.tcl,sources_signoff)
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASES)/calls_mean_clock_arrival.sdc,$(SDC_CASES)/flow.summary.txt,\
	  $(SDC_CASES)/flow.delays),calls_mean_clock_arrival.sdc line 5: calls mean_clock_arrival,calls_mean_clock_arrival)
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASES)/written_out.sdc,$(SDC_CASES)/no_hold.summary.txt,\
	  $(SDC_CASES)/flow.delays),no hold_wns_ps figure,no_hold)
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASES)/written_out.sdc,$(SDC_CASE_OUT)/missing.summary.txt,\
	  $(SDC_CASES)/flow.delays),no flow figures,missing_figures)
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASES)/written_out.sdc,$(SDC_CASES)/flow.summary.txt,\
	  $(SDC_CASE_OUT)/missing.delays),no committed port delays,missing_delays)
	sed -f $(SDC_CASES)/dropped_reference.sed constraints/$(PART).func.sdc > $(SDC_CASE_OUT)/dropped_reference.sdc
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASE_OUT)/dropped_reference.sdc,$(SDC_CASE_FIGURES),\
	  $(SDC_CASE_DELAYS)),FAIL $(PART) func $(SETUP_CORNER) hold:,dropped_reference)
	sed -f $(SDC_CASES)/shifted_budget.sed $(SDC_OUT)/$(PART).func.$(SETUP_CORNER).sdc > $(SDC_CASE_OUT)/shifted_budget.sdc
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASE_OUT)/shifted_budget.sdc,$(SDC_CASE_FIGURES),\
	  $(SDC_CASE_DELAYS)),port delays of this session are not in the committed file,shifted_budget)
