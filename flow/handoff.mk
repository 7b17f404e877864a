# HAND-OFF
# What chip integration receives, in one folder: the top's GDS with the partitions merged in, the routed
# databases of both levels, the abstracts and timing views by corner, both levels' netlists and
# extractions, the constraints of both modes for each level, the flat timing summaries, and the
# partition budgets, pin order and clock report, which are measured here on the routed layouts.
HANDOFF := $(GRADE_BUILD)/handoff
HANDOFF_WORK := $(GRADE_BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := $(SETUP_CORNER) $(HOLD_CORNER)

# Release 1.1: its own top around the ECO partition. A grade: its own levels.
ifeq ($(GRADE),$(ECO))
HANDOFF_PART_DIR := $(ECO_PART_DIR)
HANDOFF_PART_VIEWS := $(ECO_VIEWS)
else
HANDOFF_PART_DIR := $(PART_DIR)
HANDOFF_PART_VIEWS := $(PART_VIEWS)
endif
HANDOFF_TOP_DIR := $(TOP_DIR)
HANDOFF_TOP_GDS := $(TOP_DIR)/6_final.gds
HANDOFF_FLAT_DIR := $(FLAT_DIR)

# The routed top that the views, timing sessions, pin order and clock report read. Release 1.4's hand-off
# of the changed top sets it, with the other folders above, on make's command line.
HANDOFF_ROUTED_TOP := $(TOP_DIR)

.PHONY: handoff handoff-grades handoff-cases

# Without GRADE, every part in use is handed off, each into its own folder: release 1.1, the 1.25 GHz grade,
# the two-rule derivative and the low-power revision with its SRAM clock table; handoff-grades hands off
# the first two alone.
handoff: handoff-grades
ifeq ($(GRADE),)
	$(DERIVATIVE_MAKE) handoff
	$(LP_MAKE) handoff
	$(MAKE) lp-sram-clocks
endif

ifeq ($(GRADE),)
handoff-grades:
	$(ECO_MAKE) handoff-grades
	$(GRADE_MAKE) handoff-grades
else
handoff-grades: $(HANDOFF)/contents.txt
	@cat $(HANDOFF)/contents.txt
endif

# TIMING VIEWS
# The top's views come from its routed database and extraction, one session a corner, from the
# functional constraints without their driving cells. Each Liberty view of both levels must carry its
# corner's name and the nominal conditions of the kit's cells at that corner.
HANDOFF_ENV = DESIGN=$(TOP) SDC_FILE=$(HANDOFF_WORK)/$(TOP).views.sdc IN_DB=$(HANDOFF_ROUTED_TOP)/6_final.odb \
  SPEF_FILE=$(HANDOFF_ROUTED_TOP)/6_final.spef CLOCK_TREE_BUILT=1
HANDOFF_VIEW_CORNERS := SS TT FF
kit_lib = $(firstword $(call cell_libs,$(1)))

$(HANDOFF)/$(TOP).lef: $(HANDOFF_ROUTED_TOP)/6_final.odb $(HANDOFF_PART_VIEWS)/$(PART).lef flow/common/views.tcl scripts/view_corners.py
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	sed '/set_driving_cell/d' $(TOP_SDC) > $(HANDOFF_WORK)/$(TOP).views.sdc
	$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(call run_logged,$(HANDOFF_ENV) \
	  LIB_FILES="$(call cell_libs,$(corner)) $(HANDOFF_PART_VIEWS)/$(PART)_$(corner).lib" CORNER=$(corner) \
	  OUT_LIB=$(HANDOFF)/$(TOP)_$(corner).lib $(call router_run,flow/common/views.tcl),$(HANDOFF_WORK)/views_$(corner).log);)
	$(call run_logged,$(HANDOFF_ENV) LIB_FILES="$(call cell_libs,SS) $(HANDOFF_PART_VIEWS)/$(PART)_SS.lib" \
	  OUT_LEF=$(HANDOFF)/$(TOP).lef.new $(call router_run,flow/common/views.tcl),$(HANDOFF_WORK)/views_lef.log)
	$(foreach corner,$(HANDOFF_VIEW_CORNERS),cp $(HANDOFF_PART_VIEWS)/$(PART)_$(corner).lib $(HANDOFF)/;)
	cp $(HANDOFF_PART_VIEWS)/$(PART).lef $(HANDOFF)/
	$(foreach level,$(TOP) $(PART),$(PYTHON) scripts/view_corners.py $(foreach corner,$(HANDOFF_VIEW_CORNERS),\
	  --view $(corner)=$(HANDOFF)/$(level)_$(corner).lib --kit $(corner)=$(call kit_lib,$(corner)));)
	mv $(HANDOFF)/$(TOP).lef.new $@

# TIMING SESSIONS
# Each mode at the setup and the hold corner, once for the partition alone under its own constraints and
# once flat under the top's: LEVEL_MODE_CORNER.tsv. The flat functional sessions also take every
# register's clock arrival for the clock report, and the one at the setup corner measures how long
# scan_en takes to settle at every register once it is no longer held.
HANDOFF_TABLES := $(foreach level,partition flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/$(level)_$(mode)_$(corner).tsv)))
handoff_word = $(word $(1),$(subst _, ,$(2)))
handoff_sdc = constraints/$(if $(filter flat,$(1)),$(TOP),$(PART))$(SDC_SUFFIX).$(2).sdc

$(HANDOFF_TABLES): $(HANDOFF_WORK)/%.tsv: $(HANDOFF_ROUTED_TOP)/6_final.odb $(HANDOFF_PART_DIR)/6_final.odb scripts/partition_budgets.tcl scripts/annotation.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(TOP)$(SDC_SUFFIX).$(mode).sdc constraints/$(PART)$(SDC_SUFFIX).$(mode).sdc)
	@mkdir -p $(HANDOFF_WORK)
	$(call run_logged,BUDGET_LEVEL=$(call handoff_word,1,$*) BUDGET_MODE=$(call handoff_word,2,$*) \
	  BUDGET_CORNER=$(call handoff_word,3,$*) BUDGET_LIBS="$(LIBS_$(call handoff_word,3,$*))" \
	  BUDGET_SDC=$(call handoff_sdc,$(call handoff_word,1,$*),$(call handoff_word,2,$*)) BUDGET_CLOCK=clk \
	  BUDGET_MACROS='$(SRAM_MASTER)' BUDGET_SCAN_PINS='scan_en scan_in* scan_out*' PARTITION_DESIGN=$(PART) PARTITION_NETLIST=$(HANDOFF_PART_DIR)/6_final.v \
	  PARTITION_SPEF=$(HANDOFF_PART_DIR)/6_final.spef TOP_DESIGN=$(TOP) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PARTITIONS="$(FLAT_PARTITIONS)" BUDGET_OUT=$@ \
	  $(if $(filter flat_func,$(call handoff_word,1,$*)_$(call handoff_word,2,$*)),CLOCK_OUT=$(HANDOFF_WORK)/clock_arrivals_$(call handoff_word,3,$*).tsv) \
	  $(if $(filter flat_func_$(SETUP_CORNER),$*),SETTLE_PIN=scan_en SETTLE_OUT=$(HANDOFF_WORK)/scan_en_settle.txt) \
	  sta -no_splash -exit scripts/partition_budgets.tcl,$(HANDOFF_WORK)/$*.log)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_arrivals_$(corner).tsv): \
  $(HANDOFF_WORK)/clock_arrivals_%.tsv: $(HANDOFF_WORK)/flat_func_%.tsv
	@test -s $@ || { echo "no clock arrivals in $@"; exit 1; }

# PARTITION BUDGETS
# Every partition port in each mode and placed copy: the delay the partition was built to and the flat
# figure, both from the mean clock arrival at the partition's registers, setup at the setup corner and
# hold at the hold corner. A budget that a copy misses fails the hand-off.
$(HANDOFF)/$(PART).budgets.tsv: $(HANDOFF_TABLES) scripts/partition_budgets.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/partition_budgets.py $(foreach mode,$(HANDOFF_MODES),--mode $(mode) \
	  $(foreach level,partition flat,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)_$(mode)_$(corner).tsv))) \
	  --contexts $(FLAT_PARTITIONS) --table $@ --report $(HANDOFF)/$(PART).budgets.txt
	cp $(HANDOFF_WORK)/scan_en_settle.txt $(HANDOFF)/

# PIN ORDER
# Positions from the routed layouts: the partition's own frame, each placed copy and the top's pins.
$(HANDOFF)/pin_order.csv: $(HANDOFF_PART_DIR)/6_final.odb $(HANDOFF_ROUTED_TOP)/6_final.odb scripts/pin_order.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/pin_order.py --partition-def $(HANDOFF_PART_DIR)/6_final.def --top-def $(HANDOFF_ROUTED_TOP)/6_final.def \
	  --table $@ --report $(HANDOFF)/pin_order.txt

# CLOCK REPORT
# Flat clock arrivals at the setup and the hold corner.
$(HANDOFF)/clock_report.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_arrivals_$(corner).tsv) \
  scripts/clock_report.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/clock_report.py $(HANDOFF_WORK)/clock_arrivals_$(SETUP_CORNER).tsv --corner $(SETUP_CORNER) \
	  --also $(HOLD_CORNER)=$(HANDOFF_WORK)/clock_arrivals_$(HOLD_CORNER).tsv --def $(HANDOFF_ROUTED_TOP)/6_final.def \
	  --report $@ --handoff $(HANDOFF)/clock_handoff.tsv

# LAYOUTS, NETLISTS, EXTRACTIONS AND CONSTRAINTS
# The flat timing run must pass in both modes at both corners before anything is handed off. The
# constraints are the stand-alone files, one per level, mode and corner, each checked on the layout
# (flow/handoff_sdc.mk adds those checks to the prerequisites).
HANDOFF_FLAT := $(foreach run,$(FLAT_RUNS),$(HANDOFF_FLAT_DIR)/$(run).summary.txt)

$(HANDOFF)/contents.txt: $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_PART_DIR)/6_final.gds $(HANDOFF_PART_DIR)/6_final.odb \
  $(HANDOFF_FLAT) \
  $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(PART).budgets.tsv $(HANDOFF)/pin_order.csv $(HANDOFF)/clock_report.txt
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/$(TOP).gds
	cp $(HANDOFF_PART_DIR)/6_final.gds $(HANDOFF)/$(PART).gds
	$(foreach kind,odb def v spef,cp $(HANDOFF_TOP_DIR)/6_final.$(kind) $(HANDOFF)/$(TOP).$(kind);)
	$(foreach kind,odb def v spef,cp $(HANDOFF_PART_DIR)/6_final.$(kind) $(HANDOFF)/$(PART).$(kind);)
	cp $(SDC_PART_FILES) $(SDC_TOP_FILES) $(HANDOFF)/
	$(foreach run,$(FLAT_RUNS),cp $(HANDOFF_FLAT_DIR)/$(run).summary.txt $(HANDOFF)/flat_timing_$(run).txt;)
	cd $(HANDOFF) && ls -l --time-style=+ | awk 'NR > 1 && $$NF != "contents.txt" { print $$5, $$NF }' > contents.txt

# HAND-OFF CASES
# Each own check of the hand-off must pass its good case and fail its bad one on the item named.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASE_OUT := $(BUILD)/handoff_cases
expect_failure = status=0; $(1) > $(HANDOFF_CASE_OUT)/case.log 2>&1 || status=$$?; \
  { [ $$status = 1 ] && grep -qF '$(2)' $(HANDOFF_CASE_OUT)/case.log; } \
  || { cat $(HANDOFF_CASE_OUT)/case.log; echo "$(3): should fail on $(2)"; exit 1; }; echo "$(3): failed as it must"

budget_case = $(PYTHON) scripts/partition_budgets.py --mode func $(foreach table,partition_SS partition_FF flat_SS flat_FF,\
  $(HANDOFF_CASES)/$(1)/$(table).tsv) --contexts u_part0 u_part1 --table $(HANDOFF_CASE_OUT)/$(1).tsv \
  --report $(HANDOFF_CASE_OUT)/$(1).txt
pin_case = $(PYTHON) scripts/pin_order.py --partition-def $(HANDOFF_CASES)/pins/partition.def \
  --top-def $(HANDOFF_CASES)/pins/$(1).def --table $(HANDOFF_CASE_OUT)/$(1).csv --report $(HANDOFF_CASE_OUT)/$(1).txt
clock_case = $(PYTHON) scripts/clock_report.py $(HANDOFF_CASES)/clock/arrivals_SS.tsv \
  --also FF=$(HANDOFF_CASES)/clock/$(1).tsv --def $(HANDOFF_CASES)/pins/top.def \
  --report $(HANDOFF_CASE_OUT)/$(1).txt --handoff $(HANDOFF_CASE_OUT)/$(1).handoff.tsv
view_case = $(PYTHON) scripts/view_corners.py --view SS=$(HANDOFF_CASES)/views/$(1)_SS.lib \
  --view FF=$(HANDOFF_CASES)/views/$(1)_FF.lib --kit SS=$(call kit_lib,SS) --kit FF=$(call kit_lib,FF)

handoff-cases:
	@mkdir -p $(HANDOFF_CASE_OUT)
	$(call budget_case,budget_met)
	@$(call expect_failure,$(call budget_case,budget_missed),FAIL func u_part1/req_valid max,budget_missed)
	$(call pin_case,top)
	@$(call expect_failure,$(call pin_case,top_facing_out),is on the east edge,top_facing_out)
	$(call clock_case,arrivals_FF)
	@$(call expect_failure,$(call clock_case,arrivals_FF_skewed),clk skew 112.0 ps over 100 ps at FF,arrivals_FF_skewed)
	$(call view_case,block)
	@$(call expect_failure,$(call view_case,block_swapped),not one of the corner FF,block_swapped)
