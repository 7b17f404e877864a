# RULE COUNT: METAL-ONLY CHANGE ON THE TWO-RULE DERIVATIVE'S TOP
# Release 1.4 gives the ring's status read the part's rules-per-leaf code. The derivative's sources,
# settings and layouts stay those of release 1.3, whose routed top the change starts from. Its RTL,
# bench, model and case changes are the patches in eco/rule_count, applied to a copy of the derivative's
# patched sources, from which the cases are made again.
# RULE_COUNT, RULE_COUNT_DIR and RULE_COUNT_SRC are set in flow/derivative.mk.
RULE_COUNT_STAMPS := $(RULE_COUNT_DIR)/stamps
RULE_COUNT_PATCHES := $(sort $(wildcard eco/$(RULE_COUNT)/*.patch))
# The repair's own changes to the derivative's bench, where its patch for release 1.1 does not apply.
RULE_COUNT_REPAIR_PATCHES := $(sort $(wildcard repair/$(REPAIR)/*_r2.patch))

.PHONY: rule-count-sources

rule-count-sources: $(RULE_COUNT_SRC)/patched

# SOURCES
$(RULE_COUNT_STAMPS)/sources: $(DERIVATIVE_SRC)/patched FORCE
	@mkdir -p $(RULE_COUNT_STAMPS)
	@$(STAMP) $@ $(RULE_COUNT_PATCHES) $(RULE_COUNT_REPAIR_PATCHES) $(wildcard eco/$(RULE_COUNT)/make_cases.py) derivative/$(DERIVATIVE)/make_cases.py \
	  $(addprefix $(DERIVATIVE_SRC)/,$(ECO_COPIED))

$(RULE_COUNT_SRC)/patched: $(RULE_COUNT_STAMPS)/sources
	rm -rf $(RULE_COUNT_SRC)
	mkdir -p $(RULE_COUNT_SRC)
	cd $(DERIVATIVE_SRC) && cp -r --parents $(ECO_COPIED) $(abspath $(RULE_COUNT_SRC))/
	find $(RULE_COUNT_SRC) -name __pycache__ -prune -exec rm -rf {} +
	$(foreach patch,$(RULE_COUNT_PATCHES) $(RULE_COUNT_REPAIR_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(RULE_COUNT_SRC) < $(patch);)
	rm -f $(RULE_COUNT_SRC)/tests/cases/*.hex
	$(PYTHON) $(RULE_COUNT_SRC)/tests/cases/make_cases.py --out $(RULE_COUNT_SRC)/tests/cases \
	  > $(RULE_COUNT_DIR)/cases.log
	$(PYTHON) derivative/$(DERIVATIVE)/make_cases.py --src $(RULE_COUNT_SRC) --out $(RULE_COUNT_SRC)/tests/cases \
	  >> $(RULE_COUNT_DIR)/cases.log
	$(if $(wildcard eco/$(RULE_COUNT)/make_cases.py),$(PYTHON) eco/$(RULE_COUNT)/make_cases.py --src $(RULE_COUNT_SRC) \
	  --out $(RULE_COUNT_SRC)/tests/cases >> $(RULE_COUNT_DIR)/cases.log)
	touch $@

ifeq ($(GRADE),$(DERIVATIVE))

# LAYOUT CHANGE
# On the routed derivative top of release 1.3, which make rebuilds from the 1.3 scripts. No instance is
# added, removed, moved or resized: one spare AO22 of the top makes the new bit of the status read. The
# netlist stage rewires it and takes the wires off the nets that it touched. The scratch stage routes
# those nets on M1 to M4 while every other wire stays, and only their wiring goes into the patched DEF.
RULE_COUNT_TOP_DIR := $(RULE_COUNT_DIR)/$(TOP)
RULE_COUNT_LOGS := $(RULE_COUNT_TOP_DIR)/logs
RULE_COUNT_REPORTS := $(RULE_COUNT_TOP_DIR)/reports

export ECO_REGISTER := u_ring_node.ring_out_data[8]$$_SDFF_PP0_
export ECO_DATA_DRIVER := hold2039
export ECO_TERM_DRIVERS := A1 _06931_ A2 _06921_
export ECO_SPARE_PATTERN := spare_ao22_*
export ECO_OUTPUT_NET := rule_count_data8
export ECO_LAYERS := M2-M4
export ECO_HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
RULE_COUNT_SETTINGS := ECO_REGISTER ECO_DATA_DRIVER ECO_TERM_DRIVERS ECO_SPARE_PATTERN ECO_OUTPUT_NET ECO_LAYERS \
  ECO_HELD_LAYERS

$(RULE_COUNT_TOP_DIR)/%: THREADS := 4

$(RULE_COUNT_STAMPS)/netlist: $(TOP_DIR)/6_final.odb FORCE
	@mkdir -p $(RULE_COUNT_STAMPS)
	@$(STAMP) $@ $(TOP_DIR)/6_final.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_PART_LIB) $(TOP_PART_LIB_FF) \
	  eco/$(RULE_COUNT)/netlist_eco.tcl eco/$(RULE_COUNT)/start.sha256 --text "$(TOOL_VERSIONS)" --text "$(TOP_LIB_FILES_FF)" \
	  $(addprefix --setting ,$(RULE_COUNT_SETTINGS))

# The start must be the routed top of the 1.3 release run, database and DEF byte for byte.
$(RULE_COUNT_TOP_DIR)/6_1_netlist.odb: $(RULE_COUNT_STAMPS)/netlist
	@mkdir -p $(RULE_COUNT_LOGS) $(RULE_COUNT_REPORTS)
	sha256sum -c eco/$(RULE_COUNT)/start.sha256
	$(call run_logged,$(TOP_ROUTED_ENV) IN_DB=$(TOP_DIR)/6_final.odb OUT_DB=$@ OUT_DEF=$(RULE_COUNT_TOP_DIR)/6_1_netlist.def \
	  TOUCHED_NETS=$(RULE_COUNT_TOP_DIR)/touched_nets.txt TAKEN_SPARES=$(RULE_COUNT_TOP_DIR)/taken_spares.txt \
	  SPARE_REPORT=$(RULE_COUNT_REPORTS)/spare_choice.tsv \
	  $(call router_run,eco/$(RULE_COUNT)/netlist_eco.tcl),$(RULE_COUNT_LOGS)/6_1_netlist.log)

$(RULE_COUNT_STAMPS)/route: $(RULE_COUNT_TOP_DIR)/6_1_netlist.odb FORCE
	@$(STAMP) $@ $(RULE_COUNT_TOP_DIR)/6_1_netlist.def $(RULE_COUNT_TOP_DIR)/touched_nets.txt $(TOP_COMMON) \
	  eco/$(RULE_COUNT)/route_eco.tcl --text "$(TOOL_VERSIONS)" --text "$(TOP_LEF_FILES)" \
	  $(addprefix --setting ,ECO_LAYERS)

$(RULE_COUNT_TOP_DIR)/6_2_route.def: $(RULE_COUNT_STAMPS)/route
	$(call run_logged,THREADS=$(THREADS) LEF_FILES="$(TOP_LEF_FILES)" IN_DEF=$(RULE_COUNT_TOP_DIR)/6_1_netlist.def \
	  TOUCHED_NETS=$(RULE_COUNT_TOP_DIR)/touched_nets.txt REPORTS=$(RULE_COUNT_REPORTS) OUT_DEF=$@ \
	  $(call router_run,eco/$(RULE_COUNT)/route_eco.tcl),$(RULE_COUNT_LOGS)/6_2_route.log)

# FINAL
# The netlist stage's database takes the scratch routes of the touched nets and is written out before
# extraction. The hold cells' share and the SLVT share are measured as for 1.3.
$(RULE_COUNT_STAMPS)/final: $(RULE_COUNT_TOP_DIR)/6_2_route.def FORCE
	@$(STAMP) $@ $(RULE_COUNT_TOP_DIR)/6_1_netlist.odb $(RULE_COUNT_TOP_DIR)/6_2_route.def $(TOP_SDC) $(TOP_COMMON) \
	  $(TOP_PART_LIB) $(TOP_PART_LIB_FF) flow/top/settings.tcl flow/top/reports.tcl eco/$(RULE_COUNT)/final_eco.tcl \
	  flow/scripts/hold_share.py flow/scripts/netlist_cell_counts.py --text "$(TOOL_VERSIONS)" --text "$(TOP_LIB_FILES_FF)" \
	  $(addprefix --setting ,ECO_OUTPUT_NET $(HOLD_SHARE_SETTINGS))

$(RULE_COUNT_TOP_DIR)/6_final.odb: $(RULE_COUNT_STAMPS)/final
	$(call run_logged,$(TOP_ROUTED_ENV) REPORTS=$(RULE_COUNT_REPORTS) IN_DB=$(RULE_COUNT_TOP_DIR)/6_1_netlist.odb \
	  ROUTE_DEF=$(RULE_COUNT_TOP_DIR)/6_2_route.def TOUCHED_NETS=$(RULE_COUNT_TOP_DIR)/touched_nets.txt OUT_DB=$@ \
	  OUT_DEF=$(RULE_COUNT_TOP_DIR)/6_final.def OUT_NETLIST=$(RULE_COUNT_TOP_DIR)/6_final.v \
	  OUT_SPEF=$(RULE_COUNT_TOP_DIR)/6_final.spef $(call router_run,eco/$(RULE_COUNT)/final_eco.tcl),$(RULE_COUNT_LOGS)/6_final.log)
	$(PYTHON) flow/scripts/hold_share.py $(RULE_COUNT_REPORTS)/6_final.cells.tsv --hold-cells '$(HOLD_CELL_NAMES)' \
	  --delay-masters '$(HOLD_DELAY_MASTERS)' --not-hold '$(HOLD_EXEMPT_NAMES)' \
	  --max-pct $(MAX_HOLD_SHARE_PCT) --json $(RULE_COUNT_REPORTS)/6_final.hold_share.json
	$(PYTHON) flow/scripts/netlist_cell_counts.py $(RULE_COUNT_TOP_DIR)/6_final.v --json $(RULE_COUNT_REPORTS)/6_final.cells.json \
	  --max-slvt-pct $(MAX_SLVT_PCT)

$(RULE_COUNT_TOP_DIR)/6_final.def $(RULE_COUNT_TOP_DIR)/6_final.v $(RULE_COUNT_TOP_DIR)/6_final.spef: $(RULE_COUNT_TOP_DIR)/6_final.odb
	@test -f $@

# SYNTHESIS OF THE PATCHED TOP
# The reference of sign-off's equivalence check. The layout keeps the 1.3 netlist and adds the change.
RULE_COUNT_TOP_RTL := $(call design_files,$(TOP)_$(DERIVATIVE)_$(RULE_COUNT))

$(RULE_COUNT_STAMPS)/synth: $(RULE_COUNT_SRC)/patched $(TOP_PART_LEF) FORCE
	@$(STAMP) $@ $(RULE_COUNT_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_PART_LIB) $(TOP_PART_LEF) \
	  --text "$(TOOL_VERSIONS)" --text "$(call cell_libs,SS) $(TECH_LEF) $(CELL_LEFS)" --text "$(SYNTH_DONT_USE)"

$(RULE_COUNT_TOP_DIR)/1_synth.v: $(RULE_COUNT_STAMPS)/synth
	@mkdir -p $(RULE_COUNT_LOGS) $(RULE_COUNT_REPORTS)
	rm -rf $(RULE_COUNT_TOP_DIR)/synth_stages
	$(call run_logged,SYNTH_TOP=$(TOP) SYNTH_FILES="$(RULE_COUNT_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_LIBS="$(call cell_libs,SS)" SYNTH_MACRO_LIBS="$(TOP_PART_LIB)" SYNTH_BLACKBOXES=sgc_partition \
	  SYNTH_LEFS="$(TOP_LEF_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(RULE_COUNT_TOP_DIR)/synth_stages SYNTH_REPORTS=$(RULE_COUNT_REPORTS)/1_synth $(SYNTH_RUN),$(RULE_COUNT_LOGS)/1_synth.log)

# GDS AND PICTURE
# As for 1.3, from the changed DEF, with the partition's GDS of 1.3 at each copy.
$(RULE_COUNT_TOP_DIR)/6_final.gds: $(RULE_COUNT_TOP_DIR)/6_final.odb $(TOP_PART_GDS) flow/scripts/top_gds.py
	$(call run_logged,$(TOP_KLAYOUT) -rd design_def=$(RULE_COUNT_TOP_DIR)/6_final.def -rd lyt=$(TOP_LYT) \
	  -rd lefs="$(TOP_LEF_FILES)" -rd cell_gds="$(TOP_CELL_GDS)" -rd partition_gds=$(TOP_PART_GDS) \
	  -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' -rd out=$@ -r flow/scripts/top_gds.py,$(RULE_COUNT_LOGS)/6_final_gds.log)

$(RULE_COUNT_REPORTS)/layout.png: $(RULE_COUNT_TOP_DIR)/6_final.gds flow/scripts/top_image.py
	$(call run_logged,$(TOP_KLAYOUT) -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@ \
	  -r flow/scripts/top_image.py,$(RULE_COUNT_LOGS)/layout_image.log)

# FLAT TIMING AND CLOCKS
# As for 1.3, with the changed top's netlist and extraction and the partition of 1.3 in each copy.
RULE_COUNT_FLAT_DIR := $(RULE_COUNT_DIR)/flat

$(foreach run,$(FLAT_RUNS),$(RULE_COUNT_FLAT_DIR)/$(run).summary.txt): $(RULE_COUNT_FLAT_DIR)/%.summary.txt: \
  $(RULE_COUNT_TOP_DIR)/6_final.odb $(PART_DIR)/6_final.odb scripts/flat_timing.tcl scripts/annotation.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	@mkdir -p $(RULE_COUNT_FLAT_DIR)
	$(call run_logged,FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SETUP_CORNER=$(SETUP_CORNER) FLAT_LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" \
	  FLAT_SDC=constraints/$(TOP_DESIGN).$(word 1,$(subst _, ,$*)).sdc TOP_NETLIST=$(RULE_COUNT_TOP_DIR)/6_final.v \
	  TOP_SPEF=$(RULE_COUNT_TOP_DIR)/6_final.spef PARTITION_NETLIST=$(FLAT_PART_NETLIST) PARTITION_SPEF=$(FLAT_PART_SPEF) \
	  PARTITIONS="$(FLAT_PARTITIONS)" FLAT_OUT=$(RULE_COUNT_FLAT_DIR) sta -no_splash -exit scripts/flat_timing.tcl,$(RULE_COUNT_FLAT_DIR)/$*.log)

$(RULE_COUNT_FLAT_DIR)/clock_report.txt: $(RULE_COUNT_FLAT_DIR)/func_$(SETUP_CORNER).summary.txt scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(RULE_COUNT_FLAT_DIR)/clock_arrivals.tsv --def $(RULE_COUNT_TOP_DIR)/6_final.def \
	  --report $@ --handoff $(RULE_COUNT_FLAT_DIR)/clock_handoff.tsv

# SPARE LIST
# The top's spares as at 1.3, with the taken gate marked: it must have left its tie net and be in use.
$(RULE_COUNT_REPORTS)/6_final.spares.tsv: $(RULE_COUNT_TOP_DIR)/6_final.odb flow/scripts/spare_list.py
	$(SPARE_LIST) --def $(RULE_COUNT_TOP_DIR)/6_final.def $(addprefix --lef ,$(TOP_LEF_FILES)) \
	  --cells "$(TOP_SPARE_CELLS)" --taken "$$(paste -sd, $(RULE_COUNT_TOP_DIR)/taken_spares.txt)" --tsv $@

# SIMULATIONS
# The scan shift through every chain of the changed top, whose chains are those of 1.3, and the
# four-state reset check on the patched RTL and on the changed top's netlist.
$(RULE_COUNT_TOP_DIR)/scan_chains.txt: $(RULE_COUNT_TOP_DIR)/6_final.odb
	cp -p $(TOP_DIR)/scan_chains.txt $@

# LAYER CHANGES
# Taken from the two GDS files layer by layer, flattened as the mask shop sees them, so that a mask order
# built from the list is complete. The layers that changed must be exactly these. M1 keeps its mask,
# because the new V1 vias land inside the cells' M1 pins.
RULE_COUNT_LAYERS := V1 M2 V2 M3 V3 M4
GDS_LAYER_CHANGES := $(PYTHON) flow/scripts/gds_layer_changes.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(THREADS)

$(RULE_COUNT_REPORTS)/changed_layers.tsv: $(TOP_DIR)/6_final.gds $(RULE_COUNT_TOP_DIR)/6_final.gds flow/scripts/gds_layer_changes.py
	$(call run_logged,$(GDS_LAYER_CHANGES) $(TOP_DIR)/6_final.gds $(RULE_COUNT_TOP_DIR)/6_final.gds \
	  --top $(TOP) --tsv $@ --expect "$(RULE_COUNT_LAYERS)",$(RULE_COUNT_LOGS)/changed_layers.log)
	@cat $(RULE_COUNT_LOGS)/changed_layers.log

# PICTURES OF THE CHANGED AREA
# The same windows of both layouts: from the spare cluster to the ring node, and the cluster alone.
$(RULE_COUNT_REPORTS)/changed_area.png: $(TOP_DIR)/6_final.gds $(RULE_COUNT_TOP_DIR)/6_final.gds flow/scripts/eco_area_image.py
	$(call run_logged,$(PYTHON) flow/scripts/eco_area_image.py $(TOP_DIR)/6_final.gds $(RULE_COUNT_TOP_DIR)/6_final.gds \
	  --window 195 250 225 328 --out $@,$(RULE_COUNT_LOGS)/changed_area.log)
	$(call run_logged,$(PYTHON) flow/scripts/eco_area_image.py $(TOP_DIR)/6_final.gds $(RULE_COUNT_TOP_DIR)/6_final.gds \
	  --window 200 251 207 257 --out $(RULE_COUNT_REPORTS)/changed_area_spares.png,$(RULE_COUNT_LOGS)/changed_area_spares.log)

ifeq ($(HANDOFF),$(RULE_COUNT_DIR)/handoff)
$(HANDOFF)/contents.txt: $(HANDOFF)/changed_layers.tsv

$(HANDOFF)/changed_layers.tsv: $(RULE_COUNT_REPORTS)/changed_layers.tsv
	@mkdir -p $(HANDOFF)
	cp $< $@
endif

# FLOORPLAN CHECK
# The changed top's routed DEF against the derivative's die, ratio, pin band and keep-out.
.PHONY: rule-count-floorplan
rule-count-floorplan: $(RULE_COUNT_TOP_DIR)/6_final.odb
	$(CHECK_FLOORPLAN) top --def $(RULE_COUNT_TOP_DIR)/6_final.def $(addprefix --lef ,$(TOP_LEF_FILES)) \
	  $(call layer_range,$(TOP_SIGNAL_LAYERS)) $(TOP_CHECK_ARGS)

endif

# TARGETS
# From any grade: the changed top, its checks and its simulations.
.PHONY: rule-count-top rule-count-flat rule-count-simulations

rule-count-top: rule-count-sources
	$(DERIVATIVE_MAKE) $(addprefix $(RULE_COUNT_DIR)/$(TOP)/,1_synth.v 6_final.gds reports/layout.png reports/6_final.spares.tsv)

rule-count-flat: rule-count-top
	$(DERIVATIVE_MAKE) $(foreach run,$(FLAT_RUNS),$(RULE_COUNT_DIR)/flat/$(run).summary.txt) $(RULE_COUNT_DIR)/flat/clock_report.txt

rule-count-simulations: rule-count-top
	$(DERIVATIVE_MAKE) $(RULE_COUNT_DIR)/$(TOP)/scan_chains.txt
	$(DERIVATIVE_MAKE) scan-shift-top SIM_TOP_DIR=$(RULE_COUNT_DIR)/$(TOP) SIM_OUT=$(RULE_COUNT_DIR)/sim
	$(DERIVATIVE_MAKE) xcheck-rtl xcheck-top SIM_RTL=$(RULE_COUNT_SRC)/rtl XCHECK_TOP_NETLIST=$(RULE_COUNT_DIR)/$(TOP)/6_final.v \
	  SIM_OUT=$(RULE_COUNT_DIR)/sim

# HAND-OFF
# As the derivative's, into a folder of its own, from the changed top with the partition of 1.3, with the
# spare list marking the taken gate and the list of changed layers.
RULE_COUNT_HANDOFF_SETTINGS = HANDOFF=$(RULE_COUNT_DIR)/handoff HANDOFF_WORK=$(RULE_COUNT_DIR)/handoff_work \
  HANDOFF_TOP_DIR=$(RULE_COUNT_DIR)/$(TOP) HANDOFF_TOP_GDS=$(RULE_COUNT_DIR)/$(TOP)/6_final.gds \
  HANDOFF_FLAT_DIR=$(RULE_COUNT_DIR)/flat HANDOFF_ROUTED_TOP=$(RULE_COUNT_DIR)/$(TOP) \
  FLAT_TOP_NETLIST=$(RULE_COUNT_DIR)/$(TOP)/6_final.v FLAT_TOP_SPEF=$(RULE_COUNT_DIR)/$(TOP)/6_final.spef \
  SDC_TOP_DIR=$(RULE_COUNT_DIR)/$(TOP) SDC_OUT=$(RULE_COUNT_DIR)/handoff_sdc \
  HANDOFF_TAKEN_SPARES="$$(paste -sd, $(RULE_COUNT_DIR)/$(TOP)/taken_spares.txt)"

.PHONY: rule-count-handoff rule-count-layers rule-count-floorplan-check gds-layer-cases
rule-count-floorplan-check: rule-count-top
	$(DERIVATIVE_MAKE) rule-count-floorplan

rule-count-layers: rule-count-top
	$(DERIVATIVE_MAKE) $(addprefix $(RULE_COUNT_DIR)/$(TOP)/reports/,changed_layers.tsv changed_area.png)

# The layer comparison must fail on each bad case, naming its layer.
gds-layer-cases:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/cases/gds_layers/run_cases.py --out $(BUILD)/gds_layer_cases

rule-count-handoff: rule-count-flat
	$(DERIVATIVE_MAKE) handoff-grades $(RULE_COUNT_HANDOFF_SETTINGS)
