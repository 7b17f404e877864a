# ECO: WILDCARD PORTS
# Release 1.1 is the 1.0 partition with one functional change, made on its routed database. The RTL,
# bench, model and cases of 1.0 stay as they are. Their changes are patches in eco/wildcard_ports,
# applied to a copy in the build folder, from which the cases are made again.
ECO := wildcard_ports
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED := rtl tb model tests/cases

# The repair of the core reset against the write handshake and of the parity counters' clearing, in the
# top of every part in use, with its bench changes: applied after the ECO's patches, so that every part
# whose sources copy these takes it.
REPAIR := reset_crossing
REPAIR_PATCHES := $(sort $(filter-out %_r2.patch,$(wildcard repair/$(REPAIR)/*.patch)))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/patched

$(ECO_STAMPS)/sources: FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(STAMP) $@ $(ECO_PATCHES) $(REPAIR_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/patched: $(ECO_STAMPS)/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	$(foreach patch,$(ECO_PATCHES) $(REPAIR_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(patch);)
	$(PYTHON) $(ECO_SRC)/tests/cases/make_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_DIR)/cases.log
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence checks. The layout keeps the 1.0 netlist and adds the patch.
ECO_PART_DIR := $(ECO_DIR)/$(PART)
ECO_PART_LOGS := $(ECO_PART_DIR)/logs
ECO_PART_REPORTS := $(ECO_PART_DIR)/reports
ECO_PART_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(PART_RTL))
ECO_VIEWS := $(ECO_PART_DIR)/views

.PHONY: eco-synth eco-part eco-part-gds eco-part-views eco-part-image eco-equiv

eco-synth: $(ECO_PART_DIR)/1_synth.v
eco-part: $(ECO_PART_DIR)/6_final.odb
eco-part-gds: $(ECO_PART_DIR)/6_final.gds
eco-part-views: $(ECO_PART_DIR)/views/$(PART).lef
eco-part-image: $(ECO_PART_REPORTS)/layout.png

# In the top's own build (GRADE=wildcard_ports) the ECO partition is an input, built by make without GRADE:
# its rules, which read 1.0's partition, are left out there.
ifneq ($(GRADE),$(ECO))

$(ECO_STAMPS)/synth: $(ECO_SRC)/patched FORCE
	$(call part_stamp,$(ECO_PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) $(LEF_FILES) $(LIBS_SS),$(SYNTH_SETTINGS))

$(ECO_PART_DIR)/1_synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_PART_LOGS) $(ECO_PART_REPORTS)
	rm -rf $(ECO_PART_DIR)/synth_stages
	$(call run_logged,SYNTH_TOP=$(PART) SYNTH_FILES="$(ECO_PART_RTL)" SYNTH_SDC=$(PART_SDC) \
	  SYNTH_LIBS="$(call cell_libs,SS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_BLACKBOXES="" \
	  SYNTH_LEFS="$(LEF_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(ECO_PART_DIR)/synth_stages SYNTH_REPORTS=$(ECO_PART_REPORTS)/1_synth $(SYNTH_RUN),$(ECO_PART_LOGS)/1_synth.log)

# LAYOUT ECO
# On the routed 1.0 database, which make rebuilds from the 1.0 scripts. New cells go into free sites next
# to the rule compare registers, no start cell moves, and only the nets that the patch touches are routed
# again. RULES_PER_LEAF of the partition sets the number of rules patched. The scan chains are those of
# 1.0, and keep the date that marks the netlists stitched after them.
export ECO_RULES := 4
export ECO_FILL_WINDOW_X := 4.0
export ECO_FILL_WINDOW_Y := 0.81
export ECO_MAX_DISPLACEMENT := 20 5

# The compare paths must end no worse than the partition's worst setup slack at 1.0 (37.5 ps in the flow).
export ECO_COMPARE_SLACK_PS := 37.5
ECO_SETTINGS := ECO_RULES ECO_FILL_WINDOW_X ECO_FILL_WINDOW_Y ECO_MAX_DISPLACEMENT ECO_COMPARE_SLACK_PS FILL_CELLS \
  TAP_CELL SIGNAL_LAYERS

$(ECO_STAMPS)/layout: $(PART_DIR)/6_final.odb $(PART_FAST_SRAM_LIB) FORCE
	$(call part_stamp,$(PART_DIR)/6_final.odb $(PART_COMMON) $(LIBS_$(HOLD_CORNER)) eco/$(ECO)/layout_eco.tcl \
	  flow/common/reports.tcl flow/common/clocks.tcl,$(CTS_SETTINGS) $(ECO_SETTINGS))

$(ECO_PART_DIR)/6_final.odb: $(ECO_STAMPS)/layout
	@mkdir -p $(ECO_PART_LOGS) $(ECO_PART_REPORTS) $(ECO_DIR)/scratch
	$(call run_logged,$(PART_TIMED_ENV) REPORTS=$(ECO_PART_REPORTS) SCRATCH=$(ECO_DIR)/scratch CLOCK_TREE_BUILT=1 \
	  IN_DB=$(PART_DIR)/6_final.odb OUT_DB=$@ OUT_DEF=$(ECO_PART_DIR)/6_final.def \
	  OUT_NETLIST=$(ECO_PART_DIR)/6_final.v OUT_SPEF=$(ECO_PART_DIR)/6_final.spef \
	  $(call router_run,eco/$(ECO)/layout_eco.tcl),$(ECO_PART_LOGS)/6_final.log)
	cp -p $(PART_DIR)/scan_chains.txt $(ECO_PART_DIR)/

$(ECO_PART_DIR)/6_final.def $(ECO_PART_DIR)/6_final.v $(ECO_PART_DIR)/6_final.spef: $(ECO_PART_DIR)/6_final.odb
	@test -f $@

# RULE COMPARE PATH
# Slack from the rule word register to the compare registers, before and after the ECO, in the
# partition alone and flat in every placed copy, with the worst path of the whole design beside it.
ECO_PATHS := $(ECO_DIR)/paths
ECO_PATH_FROM := u_leaf_store.rule_word*
ECO_PATH_TO := u_rule_match.match_compare*/D
ECO_PATH_RUNS := $(foreach release,1.0 1.1,$(foreach level,partition flat,$(foreach corner,$(SETUP_CORNER) $(HOLD_CORNER),\
  $(release)_$(level)_$(corner))))
eco_word = $(word $(1),$(subst _, ,$(2)))
eco_part_dir = $(if $(filter 1.0,$(1)),$(PART_DIR),$(ECO_PART_DIR))

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)/compare_path.txt

$(foreach run,$(ECO_PATH_RUNS),$(ECO_PATHS)/$(run).tsv): $(ECO_PATHS)/%.tsv: $(PART_DIR)/6_final.odb \
  $(ECO_PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb scripts/path_slack.tcl $(PART_SDC) $(TOP_SDC)
	@mkdir -p $(ECO_PATHS)
	$(call run_logged,PATH_LEVEL=$(call eco_word,2,$*) PATH_CORNER=$(call eco_word,3,$*) \
	  PATH_LIBS="$(LIBS_$(call eco_word,3,$*))" \
	  PATH_SDC=$(if $(filter flat,$(call eco_word,2,$*)),$(TOP_SDC),$(PART_SDC)) \
	  PARTITION_NETLIST=$(call eco_part_dir,$(call eco_word,1,$*))/6_final.v \
	  PARTITION_SPEF=$(call eco_part_dir,$(call eco_word,1,$*))/6_final.spef \
	  TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SPEF=$(TOP_DIR)/6_final.spef PARTITIONS="$(FLAT_PARTITIONS)" \
	  PATH_FROM='$(ECO_PATH_FROM)' PATH_TO='$(ECO_PATH_TO)' PATHS_OUT=$@ \
	  sta -no_splash -exit scripts/path_slack.tcl,$(ECO_PATHS)/$*.log)

$(ECO_PATHS)/compare_path.txt: $(foreach run,$(ECO_PATH_RUNS),$(ECO_PATHS)/$(run).tsv)
	( $(foreach run,$(ECO_PATH_RUNS),echo "# $(run)"; cat $(ECO_PATHS)/$(run).tsv;) ) > $@
	cat $@

# FINAL REPORTS
# The hold cells' share and the share of SLVT cells, held to the limits of 1.0.
.PHONY: eco-part-checks
eco-part-checks: $(ECO_PART_DIR)/6_final.odb
	$(PYTHON) flow/scripts/hold_share.py $(ECO_PART_REPORTS)/6_final.cells.tsv --hold-cells '$(HOLD_CELL_NAMES)' \
	  --delay-masters '$(HOLD_DELAY_MASTERS)' --not-hold '$(HOLD_EXEMPT_NAMES)' \
	  --max-pct $(MAX_HOLD_SHARE_PCT) --json $(ECO_PART_REPORTS)/6_final.hold_share.json
	$(PYTHON) flow/scripts/netlist_cell_counts.py $(ECO_PART_DIR)/6_final.v --json $(ECO_PART_REPORTS)/6_final.cells.json \
	  --max-slvt-pct $(MAX_SLVT_PCT)
	openroad -python -no_init -exit flow/scripts/channel_cells.py --def $(ECO_PART_DIR)/6_final.def \
	  $(addprefix --lef ,$(LEF_FILES))

# GDS, PICTURE AND VIEWS
# As for 1.0, from the ECO's database.
$(ECO_PART_DIR)/6_final.gds: $(ECO_PART_DIR)/6_final.odb flow/scripts/merge_gds.py $(PART_CELL_GDS)
	$(call run_logged,$(PYTHON) flow/scripts/merge_gds.py $(ECO_PART_DIR)/6_final.def $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(PART_CELL_GDS)) \
	  --black-box $(SRAM_MASTER),$(ECO_PART_LOGS)/6_final_gds.log)

$(ECO_PART_REPORTS)/layout.png: $(ECO_PART_DIR)/6_final.gds flow/scripts/layout_image.py
	$(call run_logged,$(PYTHON) flow/scripts/layout_image.py $< $@ --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --show 30 40 50 60 235,$(ECO_PART_LOGS)/layout_image.log)

ECO_VIEWS_ENV = DESIGN=$(PART) SDC_FILE=$(ECO_VIEWS)/$(PART).views.sdc IN_DB=$(ECO_PART_DIR)/6_final.odb \
  SPEF_FILE=$(ECO_PART_DIR)/6_final.spef CLOCK_TREE_BUILT=1

$(ECO_STAMPS)/views: $(ECO_PART_DIR)/6_final.odb FORCE
	$(call part_stamp,$(ECO_PART_DIR)/6_final.odb $(ECO_PART_DIR)/6_final.spef $(PART_SDC) $(PART_COMMON) \
	  flow/common/views.tcl $(LIBS_TT) $(LIBS_FF))

$(ECO_VIEWS)/$(PART).lef: $(ECO_STAMPS)/views
	@mkdir -p $(ECO_VIEWS)
	sed '/set_driving_cell/d' $(PART_SDC) > $(ECO_VIEWS)/$(PART).views.sdc
	$(foreach corner,SS TT FF,$(call run_logged,$(ECO_VIEWS_ENV) LIB_FILES="$(LIBS_$(corner))" CORNER=$(corner) \
	  OUT_LIB=$(ECO_VIEWS)/$(PART)_$(corner).lib \
	  $(call router_run,flow/common/views.tcl),$(ECO_PART_LOGS)/views_$(corner).log);)
	$(call run_logged,$(ECO_VIEWS_ENV) LIB_FILES="$(LIBS_SS)" OUT_LEF=$@ \
	  $(call router_run,flow/common/views.tcl),$(ECO_PART_LOGS)/views_lef.log)

# EQUIVALENCE OF THE ROUTED ECO NETLIST
# Against the patched RTL, in functional mode as for 1.0.
ECO_EQUIV := $(realpath $(BUILD))/eco/$(ECO)/equiv

$(ECO_STAMPS)/equiv: $(ECO_PART_DIR)/6_final.odb $(ECO_PART_DIR)/1_synth.v FORCE
	$(call part_stamp,$(ECO_PART_DIR)/6_final.v $(ECO_PART_DIR)/synth_stages $(ECO_PART_RTL) $(LIBS_SS) \
	  flow/scripts/netlist_remove_ports.py tools/equiv_job.py)

$(ECO_DIR)/equiv.passed: $(ECO_STAMPS)/equiv
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	$(call run_logged,$(call synth_reference,$(PART),$(LIBS_SS),$(ECO_PART_RTL),$(ECO_EQUIV)/in/ref.v,scan_out),$(ECO_PART_LOGS)/equiv_reference.log)
	$(PYTHON) flow/scripts/netlist_remove_ports.py $(ECO_PART_DIR)/6_final.v $(ECO_EQUIV)/in/netlist.v \
	  --top $(PART) --port scan_out
	cp -r $(ECO_PART_DIR)/synth_stages $(ECO_EQUIV)/in/stages
	$(call run_logged,$(call equiv_run,$(ECO_EQUIV),$(PART),$(LIBS_SS),clk,scan_en=0),$(ECO_PART_LOGS)/equiv.log)
	touch $@

eco-equiv: $(ECO_DIR)/equiv.passed

endif

# TOP OF RELEASE 1.1
# A run of its own, from the patched RTL with the repair, in the floorplan of 1.0 around the ECO partition:
# `make GRADE=wildcard_ports TARGET` runs any stage or check of the top under build/wildcard_ports (its
# partition targets are not used). Up to release 1.5 the top of 1.1 was the routed 1.0 top with the ECO
# partition's views read in (eco/wildcard_ports/top_eco.tcl, run by make at a2558d4); the repair needs a
# new top, and that script is no longer part of the build.
ECO_MAKE := $(MAKE) GRADE=$(ECO)
ECO_TOP_DIR := $(BUILD)/$(ECO)/$(TOP)
ECO_FLAT_DIR := $(BUILD)/$(ECO)/flat

ifeq ($(GRADE),$(ECO))
$(TOP_STAMPS)/synth: $(ECO_SRC)/patched
SIM_RTL := $(ECO_SRC)/rtl
endif

.PHONY: eco-top eco-top-gds eco-top-image eco-flat-timing eco-clock-report

eco-top-gds eco-top-image eco-flat-timing eco-clock-report: eco-part-gds eco-part-views
	$(ECO_MAKE) $(patsubst eco-%,%,$@)

eco-top: eco-part-gds eco-part-views
	$(ECO_MAKE) top-final
