# STAND-ALONE CONSTRAINTS
# The committed constraints take each clock's reference from at_mean_arrival, a procedure of the sign-off
# command that chip integration does not have. Each level and mode gets one file per corner, with the
# reference that the procedure picks in that corner's session written into every port delay. The pin
# picked at one corner is not always the one picked at the other, and the other corner's pin can move a
# slack by more than the check allows. The top's files give a reference register that lies inside a
# partition copy by its clock arrival instead, so that they also serve a top timed with the partition's
# Liberty views. A plain session on the routed layout must give the flow's worst slacks with each file,
# and the top's file is read both ways: flat, and with the views.
# Release 1.1 takes the ECO partition inside the 1.0 top, whose netlist and extraction it keeps, and a
# grade takes its own levels and constraints.
SDC_PART_DIR := $(HANDOFF_PART_DIR)
SDC_TOP_DIR := $(TOP_DIR)
SDC_VIEWS_DIR := $(HANDOFF_PART_VIEWS)
SDC_FLAT_DIR := $(HANDOFF_FLAT_DIR)
SDC_PART_STEM := constraints/$(PART)$(SDC_SUFFIX)
SDC_TOP_STEM := constraints/$(TOP)$(SDC_SUFFIX)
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
SDC_VIEWS_CHECKS := $(call sdc_files,$(TOP),views.check.txt)

SDC_PART_LAYOUT := $(SDC_PART_DIR)/6_final.v $(SDC_PART_DIR)/6_final.spef
SDC_TOP_LAYOUT := $(SDC_TOP_DIR)/6_final.v $(SDC_TOP_DIR)/6_final.spef

handoff-sdc: $(SDC_PART_CHECKS) $(SDC_TOP_CHECKS) $(SDC_VIEWS_CHECKS)
	@cat $^

# The hand-off takes the stand-alone files once each has passed its checks.
$(HANDOFF)/contents.txt: $(SDC_PART_CHECKS) $(SDC_TOP_CHECKS) $(SDC_VIEWS_CHECKS)

# SESSIONS
# $(call sdc_env,LEVEL) and $(call sdc_libs,LEVEL,CORNER), with LEVEL partition, flat or views
sdc_env = PARTITION_DESIGN=$(PART) PARTITIONS="$(FLAT_PARTITIONS)" \
  $(if $(filter views,$(1)),,PARTITION_NETLIST=$(SDC_PART_DIR)/6_final.v PARTITION_SPEF=$(SDC_PART_DIR)/6_final.spef) \
  $(if $(filter partition,$(1)),,TOP_DESIGN=$(TOP) TOP_NETLIST=$(SDC_TOP_DIR)/6_final.v \
  TOP_SPEF=$(SDC_TOP_DIR)/6_final.spef)
sdc_libs = $(if $(filter views,$(1)),$(call cell_libs,$(2)) $(SDC_VIEWS_DIR)/$(PART)_$(2).lib,$(LIBS_$(2)))

# GENERATION
# One session a mode and corner: the partition alone, and the top flat with the partition's copies, as
# the flow times them. Each session also keeps the worst slacks and the port delays under the committed
# file. $(call sdc_generate,LEVEL,MODE.CORNER,COMMITTED_SDC)
sdc_generate = $(call run_logged,$(call sdc_env,$(1)) SDC_LEVEL=$(1) SDC_MODE=$(call sdc_word,1,$(2)) \
  SDC_CORNER=$(call sdc_word,2,$(2)) SDC_LIBS="$(LIBS_$(call sdc_word,2,$(2)))" SDC_IN=$(3) SDC_OUT=$@ \
  SDC_FIGURES=$(@:.sdc=.committed.txt) SDC_DELAYS=$(@:.sdc=.committed.delays) \
  sta -no_splash -exit scripts/standalone_sdc.tcl,$(@:.sdc=.log))

$(SDC_PART_FILES): $(SDC_OUT)/$(PART).%.sdc: scripts/standalone_sdc.tcl scripts/annotation.tcl $(SDC_PART_LAYOUT) \
  $(foreach mode,$(SDC_MODES),$(SDC_PART_STEM).$(mode).sdc)
	@mkdir -p $(SDC_OUT)
	$(call sdc_generate,partition,$*,$(SDC_PART_STEM).$(call sdc_word,1,$*).sdc)

$(SDC_TOP_FILES): $(SDC_OUT)/$(TOP).%.sdc: scripts/standalone_sdc.tcl scripts/annotation.tcl $(SDC_PART_LAYOUT) $(SDC_TOP_LAYOUT) \
  $(foreach mode,$(SDC_MODES),$(SDC_TOP_STEM).$(mode).sdc)
	@mkdir -p $(SDC_OUT)
	$(call sdc_generate,flat,$*,$(SDC_TOP_STEM).$(call sdc_word,1,$*).sdc)

$(foreach level,$(PART) $(TOP),$(call sdc_files,$(level),committed.txt)): $(SDC_OUT)/%.committed.txt: $(SDC_OUT)/%.sdc
	@test -s $@ || { echo "no slack figures in $@"; exit 1; }

$(foreach level,$(PART) $(TOP),$(call sdc_files,$(level),committed.delays)): $(SDC_OUT)/%.committed.delays: \
  $(SDC_OUT)/%.sdc
	@test -s $@ || { echo "no port delays in $@"; exit 1; }

# CHECK
# Every port delay must be the committed file's. The partition's slacks are held to its own session
# under the committed file, and the top's flat slacks to the flat timing run's figures. With the views,
# the worst slacks over the top's own endpoints are held to the flat check's on the same endpoints, and
# the port delays to the flat session's from the clock edge: the flat check writes both.
# $(call sdc_check,LEVEL,MODE.CORNER,SDC,FIGURES,DELAYS,OUT)
sdc_check = $(call sdc_env,$(1)) CHECK_LEVEL=$(1) CHECK_MODE=$(call sdc_word,1,$(2)) \
  CHECK_CORNER=$(call sdc_word,2,$(2)) CHECK_LIBS="$(call sdc_libs,$(1),$(call sdc_word,2,$(2)))" \
  CHECK_SDC=$(strip $(3)) CHECK_FIGURES=$(strip $(4)) CHECK_DELAYS=$(strip $(5)) \
  $(if $(filter flat,$(1)),CHECK_TOP_FIGURES=$(patsubst %.check.txt,%.top_endpoints.txt,$(strip $(6))) \
  CHECK_EDGE_DELAYS=$(patsubst %.check.txt,%.edge.delays,$(strip $(6)))) \
  CHECK_TOLERANCE_PS=$(SDC_TOLERANCE_PS) CHECK_OUT=$(strip $(6)) sta -no_splash -exit scripts/check_standalone_sdc.tcl

$(SDC_PART_CHECKS): $(SDC_OUT)/$(PART).%.check.txt: $(SDC_OUT)/$(PART).%.sdc $(SDC_OUT)/$(PART).%.committed.txt \
  $(SDC_OUT)/$(PART).%.committed.delays scripts/check_standalone_sdc.tcl scripts/annotation.tcl
	$(call run_logged,$(call sdc_check,partition,$*,$<,$(SDC_OUT)/$(PART).$*.committed.txt,\
	  $(SDC_OUT)/$(PART).$*.committed.delays,$@),$(@:.txt=.log))

$(SDC_TOP_CHECKS): $(SDC_OUT)/$(TOP).%.check.txt: $(SDC_OUT)/$(TOP).%.sdc $(SDC_OUT)/$(TOP).%.committed.delays \
  scripts/check_standalone_sdc.tcl scripts/annotation.tcl $(foreach run,$(FLAT_RUNS),$(SDC_FLAT_DIR)/$(run).summary.txt)
	$(call run_logged,$(call sdc_check,flat,$*,$<,$(SDC_FLAT_DIR)/$(subst .,_,$*).summary.txt,\
	  $(SDC_OUT)/$(TOP).$*.committed.delays,$@),$(@:.txt=.log))

$(call sdc_files,$(TOP),top_endpoints.txt): $(SDC_OUT)/%.top_endpoints.txt: $(SDC_OUT)/%.check.txt
	@test -s $@ || { echo "no slack figures in $@"; exit 1; }

$(call sdc_files,$(TOP),edge.delays): $(SDC_OUT)/%.edge.delays: $(SDC_OUT)/%.check.txt
	@test -s $@ || { echo "no port delays in $@"; exit 1; }

$(SDC_VIEWS_CHECKS): $(SDC_OUT)/$(TOP).%.views.check.txt: $(SDC_OUT)/$(TOP).%.sdc $(SDC_OUT)/$(TOP).%.top_endpoints.txt \
  $(SDC_OUT)/$(TOP).%.edge.delays scripts/check_standalone_sdc.tcl $(SDC_VIEWS_DIR)/$(PART).lef
	$(call run_logged,$(call sdc_check,views,$*,$<,$(SDC_OUT)/$(TOP).$*.top_endpoints.txt,\
	  $(SDC_OUT)/$(TOP).$*.edge.delays,$@),$(@:.txt=.log))

# CASES
# Each bad file must fail the check on the item named. The partition's committed file with the sign-off
# procedures' lines deleted and no reference pin must fail on the difference in slack, and a stand-alone
# file with one budget changed by 1 ps on its port delays, whatever the slack. Read with the views, a
# top file that names a register inside a partition copy must fail on that name, one whose pattern finds
# nothing on its line, and the top's own file, which passes against the flat figures, against a flat hold
# figure over the top's endpoints 0.6 ps off and against a flat list that lacks one of those endpoints.
SDC_CASES := tests/cases/handoff_sdc
SDC_CASE_OUT := $(BUILD)/handoff_sdc_cases
SDC_CASE_FIGURES := $(SDC_OUT)/$(PART).func.$(SETUP_CORNER).committed.txt
SDC_CASE_DELAYS := $(SDC_OUT)/$(PART).func.$(SETUP_CORNER).committed.delays
SDC_CASE_TOP := $(SDC_OUT)/$(TOP).func.$(SETUP_CORNER)
sdc_case = $(call sdc_check,partition,func.$(SETUP_CORNER),$(1),$(2),$(3),$(SDC_CASE_OUT)/$(notdir $(1)).check.txt)
sdc_views_case = $(call sdc_check,views,func.$(SETUP_CORNER),$(1),$(2),$(3),$(SDC_CASE_OUT)/$(notdir $(1)).views.check.txt)
sdc_expect_failure = status=0; $(1) > $(SDC_CASE_OUT)/$(3).log 2>&1 || status=$$?; \
  { [ $$status = 1 ] && grep -qF '$(2)' $(SDC_CASE_OUT)/$(3).log; } \
  || { cat $(SDC_CASE_OUT)/$(3).log; echo "$(3): should fail on $(2)"; exit 1; }; echo "$(3): failed as it must"

handoff-sdc-cases: $(SDC_OUT)/$(PART).func.$(SETUP_CORNER).check.txt $(SDC_CASE_FIGURES) $(SDC_CASE_DELAYS) \
  $(SDC_CASE_TOP).views.check.txt $(SDC_CASE_TOP).top_endpoints.txt $(SDC_CASE_TOP).edge.delays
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
	sed -f $(SDC_CASES)/dropped_reference.sed $(SDC_PART_STEM).func.sdc > $(SDC_CASE_OUT)/dropped_reference.sdc
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASE_OUT)/dropped_reference.sdc,$(SDC_CASE_FIGURES),\
	  $(SDC_CASE_DELAYS)),FAIL $(PART) func $(SETUP_CORNER) hold:,dropped_reference)
	sed -f $(SDC_CASES)/shifted_budget.sed $(SDC_OUT)/$(PART).func.$(SETUP_CORNER).sdc > $(SDC_CASE_OUT)/shifted_budget.sdc
	@$(call sdc_expect_failure,$(call sdc_case,$(SDC_CASE_OUT)/shifted_budget.sdc,$(SDC_CASE_FIGURES),\
	  $(SDC_CASE_DELAYS)),port delays differ from the committed file,shifted_budget)
	@$(call sdc_expect_failure,$(call sdc_views_case,$(SDC_CASES)/partition_pin.sdc,$(SDC_CASE_TOP).top_endpoints.txt,\
	  $(SDC_CASE_TOP).edge.delays),partition_pin.sdc line 5: names u_part2/u_leaf_store.rule_word[138],partition_pin)
	@$(call sdc_expect_failure,$(call sdc_views_case,$(SDC_CASES)/unmatched_pin.sdc,$(SDC_CASE_TOP).top_endpoints.txt,\
	  $(SDC_CASE_TOP).edge.delays),unmatched_pin.sdc line 5 matches nothing,unmatched_pin)
	awk -f $(SDC_CASES)/top_hold_off.awk $(SDC_CASE_TOP).top_endpoints.txt > $(SDC_CASE_OUT)/top_hold_off.txt
	@$(call sdc_expect_failure,$(call sdc_views_case,$(SDC_CASE_TOP).sdc,$(SDC_CASE_OUT)/top_hold_off.txt,\
	  $(SDC_CASE_TOP).edge.delays),FAIL $(TOP) func $(SETUP_CORNER) views hold over the top,top_hold_off)
	awk -f $(SDC_CASES)/top_endpoint_dropped.awk $(SDC_CASE_TOP).top_endpoints.txt > $(SDC_CASE_OUT)/top_endpoint_dropped.txt
	@$(call sdc_expect_failure,$(call sdc_views_case,$(SDC_CASE_TOP).sdc,$(SDC_CASE_OUT)/top_endpoint_dropped.txt,\
	  $(SDC_CASE_TOP).edge.delays),endpoints differ: 1 only with the views,top_endpoint_dropped)
