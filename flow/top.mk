TOP := feltre_sgc
TOP_DESIGN := $(TOP)$(GRADE_SUFFIX)
TOP_DIR := $(GRADE_BUILD)/$(TOP)
TOP_SCRATCH := $(GRADE_BUILD)/flow_top
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_LOGS := $(TOP_DIR)/logs
TOP_REPORTS := $(TOP_DIR)/reports
TOP_RTL := $(call design_files,$(TOP_DESIGN))
TOP_SDC := constraints/$(TOP)$(SDC_SUFFIX).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP)$(SDC_SUFFIX).shift.sdc

# Views of the placed partition, from the partition flow; for release 1.1, from its ECO partition.
TOP_PART_DIR := $(if $(filter $(ECO_GRADE),$(GRADE)),$(BUILD)/eco/$(ECO_GRADE)/$(PART),$(PART_DIR))
TOP_PART_LEF := $(TOP_PART_DIR)/views/sgc_partition.lef
TOP_PART_LIB := $(TOP_PART_DIR)/views/sgc_partition_SS.lib

TOP_PART_LIB_FF := $(TOP_PART_DIR)/views/sgc_partition_FF.lib
TOP_PART_GDS := $(TOP_PART_DIR)/6_final.gds

TOP_LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(TOP_PART_LEF)
TOP_LIB_FILES := $(call cell_libs,SS) $(TOP_PART_LIB)
TOP_LIB_FILES_FF := $(call cell_libs,FF) $(TOP_PART_LIB_FF)

# Files that every stage of the router reads besides its own.
TOP_COMMON := flow/common/open.tcl flow/common/checks.tcl tools/router_stage.tcl tools/tools.mk \
  $(TOP_SHIFT_SDC)

.PHONY: top-synth top-floorplan top-scan top-pdn top-place-global top-place top-cts top-route-global top-route \
  top-final top-gds top-image top-check top-check-final top-early part-check floorplan-cases

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-scan: $(TOP_DIR)/2_2_scan.odb
top-pdn: $(TOP_DIR)/2_3_pdn.odb
top-place-global: $(TOP_DIR)/3_1_place_gp.odb
top-place: $(TOP_DIR)/3_2_place_dp.odb
top-cts: $(TOP_DIR)/4_1_cts.odb
top-route-global: $(TOP_DIR)/5_1_route_global.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
top-image: $(TOP_REPORTS)/layout.png

# Every tool of the top level runs on four threads.
$(TOP_DIR)/%: THREADS := 4

# FLOORPLAN SETTINGS
# Lengths in um. The die was frozen at RTL freeze. Two partitions stand beside the spine and two above
# each other with the channel between them, centred in the die's height.
export TOP_DIE := 445.616 342.6
export TOP_SPINE_WIDTH := 50
export TOP_CHANNEL := 12
export TOP_CORE_MARGIN := 1.08
export TOP_KEEPOUT := 30
export TOP_PIN_LAYER := M5
export TOP_PIN_TRACK_OFFSET := 0.012
export TOP_PIN_TRACK_PITCH := 0.048
export TOP_TAP_DISTANCE := 25
export TOP_MACRO_HALO := 1.08
export TOP_ROW_MIN_WIDTH := 14
export TOP_SIGNAL_LAYERS := M2-M7
export TOP_CLOCK_LAYERS := M4-M7
TOP_FLOORPLAN_SETTINGS := TOP_DIE TOP_SPINE_WIDTH TOP_CHANNEL TOP_CORE_MARGIN TOP_KEEPOUT \
  TOP_PIN_LAYER TOP_PIN_TRACK_OFFSET TOP_PIN_TRACK_PITCH \
  TOP_TAP_DISTANCE TOP_MACRO_HALO TOP_ROW_MIN_WIDTH TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS

# POWER GRID SETTINGS
# Straps as width, spacing, pitch and offset in um. The M9 straps take the partitions' M6 pins through
# via stacks where they cross, and the M8 straps the spine's M5 straps. Each stack's pads on the layers
# between take the width of the straps it joins, and M6 and M7 allow at most 0.64 um, so M8 and M9 are
# 0.6 um wide and close enough that the stacks hold the drop: at 20 um of M9 it read 2.8% at the
# partitions against the top's 2%.
export TOP_PDN_M5 := 0.12 0.072 10.8 2.0
export TOP_PDN_M8 := 0.6 2.0 7.0 4.0
export TOP_PDN_M9 := 0.6 1.2 4.0 1.0
export TOP_PDN_HALO := 0.54
TOP_PDN_SETTINGS := TOP_PDN_M5 TOP_PDN_M8 TOP_PDN_M9 TOP_PDN_HALO

# PLACEMENT SETTINGS
# The ideal clock slew in ps stands for the tree until it is built.
export TOP_PLACE_DENSITY := 0.55
export TOP_SETUP_MARGIN := 0
export TOP_IDEAL_CLOCK_SLEW := 50
TOP_PLACE_SETTINGS := TOP_PLACE_DENSITY TOP_SETUP_MARGIN TOP_IDEAL_CLOCK_SLEW

# SCAN SETTINGS
# Chains by clock: eight on clk, which go on through the partitions, and one on ring_clk.
export TOP_SCAN_CHAINS := clk 8 ring_clk 1
TOP_SCAN_SETTINGS := TOP_SCAN_CHAINS SCAN_SYNC_FIRST SCAN_BUFFER SCAN_INVERTER

# CLOCK TREE SETTINGS
# The trunk, its pads and the taps are placed by flow/top/cts.tcl, and the tree builder makes the
# leaf trees below the taps and the clock gates. SLVT cells, as in the partition's tree. The pad step
# is a first estimate of one pad buffer's delay at the slow corner in ps. The trim cells stand in for
# the last buffer of a pad whose registers lie further than the trim tolerance (ps) from their target.
# The end buffers sit this many um from the partition clock pins.
export TOP_CLOCK_TRUNK_CELL := BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_TAP_CELL := BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_PAD_CELL := BUFx4f_ASAP7_75t_SL
export TOP_CLOCK_PAD_STEP := 16
export TOP_CLOCK_TRIM_CELLS := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL \
  BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R
export TOP_CLOCK_TRIM_TOLERANCE := 3
export TOP_CLOCK_END_OFFSET := 2
export TOP_CTS_BUFFERS := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export TOP_HOLD_MARGIN := 5
TOP_CTS_SETTINGS := TOP_CLOCK_TRUNK_CELL TOP_CLOCK_TAP_CELL TOP_CLOCK_PAD_CELL TOP_CLOCK_PAD_STEP \
  TOP_CLOCK_TRIM_CELLS TOP_CLOCK_TRIM_TOLERANCE TOP_CLOCK_END_OFFSET TOP_CTS_BUFFERS TOP_SETUP_MARGIN TOP_HOLD_MARGIN

# ROUTING SETTINGS
# The share of each layer's tracks that global routing leaves to the detailed router, and the filler
# cells of each threshold voltage for the rows left empty after routing.
export TOP_ROUTE_ADJUSTMENT := 0.25
export TOP_FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_ROUTE_SETTINGS := TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_ROUTE_ADJUSTMENT TOP_FILL_CELLS

TOP_STAGE_ENV = DESIGN=$(TOP) LIB_FILES="$(TOP_LIB_FILES)" LEF_FILES="$(TOP_LEF_FILES)" SDC_FILE=$(TOP_SDC) \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) SCRATCH=$(TOP_SCRATCH) REPORTS=$(TOP_REPORTS)

# SYNTHESIS
# The partition is a black box, timed by its Liberty from the partition flow.
$(TOP_STAMPS)/synth: $(TOP_PART_LEF) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_PART_LIB) $(TOP_PART_LEF) \
	  --text "$(TOOL_VERSIONS)" --text "$(call cell_libs,SS) $(TECH_LEF) $(CELL_LEFS)" --text "$(SYNTH_DONT_USE)"

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	rm -rf $(TOP_DIR)/synth_stages
	$(call run_logged,SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_LIBS="$(call cell_libs,SS)" SYNTH_MACRO_LIBS="$(TOP_PART_LIB)" SYNTH_BLACKBOXES=sgc_partition \
	  SYNTH_LEFS="$(TOP_LEF_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(TOP_DIR)/synth_stages SYNTH_REPORTS=$(TOP_REPORTS)/1_synth $(SYNTH_RUN),$(TOP_LOGS)/1_synth.log)

# FLOORPLAN
# The die, the partition places, the keep-out and the pins are computed first and then applied.
$(TOP_STAMPS)/floorplan: $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) FORCE
	@$(STAMP) $@ $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_SDC) $(TOP_COMMON) \
	  flow/common/checks.tcl flow/top/floorplan.tcl flow/scripts/top_floorplan.py flow/scripts/top_pins.py \
	  --text "$(TOOL_VERSIONS)" --text "$(TOP_LIB_FILES) $(TOP_LEF_FILES)" $(addprefix --setting ,$(TOP_FLOORPLAN_SETTINGS))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_SCRATCH)
	$(PYTHON) flow/scripts/top_floorplan.py --partition-lef $(TOP_PART_LEF) --netlist $(TOP_DIR)/1_synth.v \
	  --spine $(TOP_SPINE_WIDTH) --channel $(TOP_CHANNEL) --die $(TOP_DIE) \
	  --core-margin $(TOP_CORE_MARGIN) --keepout $(TOP_KEEPOUT) \
	  --pin-layer $(TOP_PIN_LAYER) --pin-track-offset $(TOP_PIN_TRACK_OFFSET) \
	  --pin-track-pitch $(TOP_PIN_TRACK_PITCH) --output $(TOP_DIR)/plan.tcl
	$(call run_logged,$(TOP_STAGE_ENV) IN_NETLIST=$(TOP_DIR)/1_synth.v TOP_PLAN=$(TOP_DIR)/plan.tcl OUT_DB=$@ \
	  $(call router_run,flow/top/floorplan.tcl),$(TOP_LOGS)/2_1_floorplan.log)

# SCAN SWAP
$(TOP_STAMPS)/scan: $(TOP_DIR)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/2_1_floorplan.odb $(TOP_COMMON) flow/common/scan.tcl flow/common/scan_swap.tcl \
	  --text "$(TOOL_VERSIONS)"

$(TOP_DIR)/2_2_scan.odb: $(TOP_STAMPS)/scan
	$(call run_logged,$(TOP_STAGE_ENV) IN_DB=$(TOP_DIR)/2_1_floorplan.odb OUT_DB=$@ \
	  $(call router_run,flow/common/scan_swap.tcl),$(TOP_LOGS)/2_2_scan.log)

# POWER GRID
$(TOP_STAMPS)/pdn: $(TOP_DIR)/2_2_scan.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/2_2_scan.odb $(TOP_COMMON) flow/common/checks.tcl flow/top/pdn.tcl \
	  --text "$(TOOL_VERSIONS)" $(addprefix --setting ,$(TOP_PDN_SETTINGS))

$(TOP_DIR)/2_3_pdn.odb: $(TOP_STAMPS)/pdn
	$(call run_logged,$(TOP_STAGE_ENV) IN_DB=$(TOP_DIR)/2_2_scan.odb OUT_DB=$@ \
	  $(call router_run,flow/top/pdn.tcl),$(TOP_LOGS)/2_3_pdn.log)

# GLOBAL PLACEMENT
$(TOP_STAMPS)/place_gp: $(TOP_DIR)/2_3_pdn.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/2_3_pdn.odb $(TOP_SDC) $(TOP_COMMON) flow/common/checks.tcl \
	  flow/top/settings.tcl flow/top/place_global.tcl flow/top/scan_stitch.tcl flow/scripts/scan_chains.py --text "$(TOOL_VERSIONS)" \
	  $(addprefix --setting ,$(TOP_PLACE_SETTINGS) $(TOP_SCAN_SETTINGS))

$(TOP_DIR)/3_1_place_gp.odb: $(TOP_STAMPS)/place_gp
	$(call run_logged,$(TOP_STAGE_ENV) IN_DB=$(TOP_DIR)/2_3_pdn.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/3_1_place_gp.def \
	  SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SCAN_CHAIN_FILE=$(TOP_DIR)/scan_chains.txt \
	  $(call router_run,flow/top/place_global.tcl),$(TOP_LOGS)/3_1_place_gp.log)

# REPAIR AND DETAILED PLACEMENT
$(TOP_STAMPS)/place_dp: $(TOP_DIR)/3_1_place_gp.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/3_1_place_gp.odb $(TOP_SDC) $(TOP_COMMON) flow/common/checks.tcl flow/top/settings.tcl \
	  flow/top/place_detail.tcl --text "$(TOOL_VERSIONS)" $(addprefix --setting ,$(TOP_PLACE_SETTINGS))

$(TOP_DIR)/3_2_place_dp.odb: $(TOP_STAMPS)/place_dp
	$(call run_logged,$(TOP_STAGE_ENV) IN_DB=$(TOP_DIR)/3_1_place_gp.odb OUT_DB=$@ \
	  OUT_DEF=$(TOP_DIR)/3_2_place_dp.def $(call router_run,flow/top/place_detail.tcl),$(TOP_LOGS)/3_2_place_dp.log)

# CLOCK TREE AND TIMING REPAIR
# From here on the slow corner is loaded for setup and the fast one for hold.
TOP_TIMED_ENV = $(TOP_STAGE_ENV) CORNERS="$(SETUP_CORNER) $(HOLD_CORNER)" SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
  LIB_FILES_$(SETUP_CORNER)="$(TOP_LIB_FILES)" \
  LIB_FILES_$(HOLD_CORNER)="$(TOP_LIB_FILES_FF)" PARTITION_LIB=$(TOP_PART_LIB)
TOP_ROUTED_ENV = $(TOP_TIMED_ENV) CLOCK_TREE_BUILT=1

$(TOP_STAMPS)/cts: $(TOP_DIR)/3_2_place_dp.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/3_2_place_dp.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_PART_LIB) $(TOP_PART_LIB_FF) \
	  flow/top/settings.tcl flow/top/clocks.tcl flow/top/cts.tcl flow/top/reports.tcl flow/top/hold_classes.tcl --text "$(TOOL_VERSIONS)" \
	  --text "$(TOP_LIB_FILES_FF)" $(addprefix --setting ,$(TOP_CTS_SETTINGS) SETUP_CORNER HOLD_CORNER SRAM_CLOCK_LEAD)

$(TOP_DIR)/4_1_cts.odb: $(TOP_STAMPS)/cts
	$(call run_logged,$(TOP_TIMED_ENV) IN_DB=$(TOP_DIR)/3_2_place_dp.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/4_1_cts.def \
	  $(call router_run,flow/top/cts.tcl),$(TOP_LOGS)/4_1_cts.log)

# GLOBAL ROUTE
$(TOP_STAMPS)/route_global: $(TOP_DIR)/4_1_cts.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/4_1_cts.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_PART_LIB) $(TOP_PART_LIB_FF) \
	  flow/top/settings.tcl flow/top/clocks.tcl flow/top/route_global.tcl flow/top/reports.tcl --text "$(TOOL_VERSIONS)" \
	  --text "$(TOP_LIB_FILES_FF)" $(addprefix --setting ,$(TOP_ROUTE_SETTINGS) $(TOP_CTS_SETTINGS) SRAM_CLOCK_LEAD)

$(TOP_DIR)/5_1_route_global.odb: $(TOP_STAMPS)/route_global
	$(call run_logged,$(TOP_ROUTED_ENV) IN_DB=$(TOP_DIR)/4_1_cts.odb OUT_DB=$@ \
	  $(call router_run,flow/top/route_global.tcl),$(TOP_LOGS)/5_1_route_global.log)

# DETAILED ROUTE
$(TOP_STAMPS)/route: $(TOP_DIR)/5_1_route_global.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/5_1_route_global.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_PART_LIB) $(TOP_PART_LIB_FF) \
	  flow/top/settings.tcl flow/top/clocks.tcl flow/top/route_detail.tcl flow/top/reports.tcl flow/top/hold_classes.tcl \
	  --text "$(TOOL_VERSIONS)" --text "$(TOP_LIB_FILES_FF)" \
	  $(addprefix --setting ,$(TOP_ROUTE_SETTINGS) $(TOP_CTS_SETTINGS) SRAM_CLOCK_LEAD)

$(TOP_DIR)/5_2_route.odb: $(TOP_STAMPS)/route
	$(call run_logged,$(TOP_ROUTED_ENV) IN_DB=$(TOP_DIR)/5_1_route_global.odb OUT_DB=$@ \
	  $(call router_run,flow/top/route_detail.tcl),$(TOP_LOGS)/5_2_route.log)

# FILL AND FINAL VIEWS
# TOP_BUDGET_SLVT_PATHS names the partition ports whose top paths the final stage gives SLVT cells on the
# routed database (flow/top/finish.tcl).
export TOP_BUDGET_SLVT_PATHS ?=
$(TOP_STAMPS)/final: $(TOP_DIR)/5_2_route.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/5_2_route.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_PART_LIB) $(TOP_PART_LIB_FF) \
	  flow/top/settings.tcl flow/top/finish.tcl flow/top/reports.tcl flow/scripts/hold_share.py \
	  flow/scripts/netlist_cell_counts.py --text "$(TOOL_VERSIONS)" --text "$(TOP_LIB_FILES_FF)" \
	  $(addprefix --setting ,$(TOP_ROUTE_SETTINGS) $(HOLD_SHARE_SETTINGS) TOP_BUDGET_SLVT_PATHS)

$(TOP_DIR)/6_final.odb: $(TOP_STAMPS)/final
	$(call run_logged,$(TOP_ROUTED_ENV) IN_DB=$(TOP_DIR)/5_2_route.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/6_final.def \
	  OUT_NETLIST=$(TOP_DIR)/6_final.v OUT_SPEF=$(TOP_DIR)/6_final.spef \
	  $(call router_run,flow/top/finish.tcl),$(TOP_LOGS)/6_final.log)
	$(PYTHON) flow/scripts/hold_share.py $(TOP_REPORTS)/6_final.cells.tsv --hold-cells '$(HOLD_CELL_NAMES)' \
	  --delay-masters '$(HOLD_DELAY_MASTERS)' --not-hold '$(HOLD_EXEMPT_NAMES)' \
	  --max-pct $(MAX_HOLD_SHARE_PCT) --json $(TOP_REPORTS)/6_final.hold_share.json
	$(PYTHON) flow/scripts/netlist_cell_counts.py $(TOP_DIR)/6_final.v --json $(TOP_REPORTS)/6_final.cells.json \
	  --max-slvt-pct $(MAX_SLVT_PCT)

# GDS AND PICTURE
# KLayout streams the top's DEF with the kit's cell layouts and places the partition's GDS at each of
# the four partitions.
TOP_KLAYOUT := klayout -zz -rx
TOP_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit's SRAM has no layout, so its cells inside the partitions stay empty.
TOP_GDS_ALLOW_EMPTY := fakeram.*

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_PART_GDS) flow/scripts/top_gds.py
	$(call run_logged,$(TOP_KLAYOUT) -rd design_def=$(TOP_DIR)/6_final.def -rd lyt=$(TOP_LYT) \
	  -rd lefs="$(TOP_LEF_FILES)" -rd cell_gds="$(TOP_CELL_GDS)" -rd partition_gds=$(TOP_PART_GDS) \
	  -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' -rd out=$@ -r flow/scripts/top_gds.py,$(TOP_LOGS)/6_final_gds.log)

$(TOP_REPORTS)/layout.png: $(TOP_DIR)/6_final.gds flow/scripts/top_image.py
	$(call run_logged,$(TOP_KLAYOUT) -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@ \
	  -r flow/scripts/top_image.py,$(TOP_LOGS)/layout_image.log)

# FLAT TIMING
# Both levels' final netlists and parasitics, the partition's read once for each copy, at the slow and
# the fast corner in both modes. A sign-off run's layout/final.v and parasitics/CORNER.spef of each
# level can stand in for them. The clock report then takes the clock arrivals of the slow corner in func.
FLAT_DIR := $(GRADE_BUILD)/flat
FLAT_RUNS := func_$(SETUP_CORNER) func_$(HOLD_CORNER) shift_$(SETUP_CORNER) shift_$(HOLD_CORNER)
FLAT_TOP_NETLIST := $(TOP_DIR)/6_final.v
FLAT_TOP_SPEF := $(TOP_DIR)/6_final.spef
FLAT_PART_NETLIST := $(TOP_PART_DIR)/6_final.v
FLAT_PART_SPEF := $(TOP_PART_DIR)/6_final.spef
FLAT_PARTITIONS := u_part0 u_part1 u_part2 u_part3

.PHONY: flat-timing clock-report
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).summary.txt)
clock-report: $(FLAT_DIR)/clock_report.txt

$(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).summary.txt): $(FLAT_DIR)/%.summary.txt: $(TOP_DIR)/6_final.odb \
  $(TOP_PART_DIR)/6_final.odb scripts/flat_timing.tcl scripts/annotation.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	@mkdir -p $(FLAT_DIR)
	$(call run_logged,FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SETUP_CORNER=$(SETUP_CORNER) FLAT_LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" \
	  FLAT_SDC=constraints/$(TOP)$(SDC_SUFFIX).$(word 1,$(subst _, ,$*)).sdc TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) PARTITION_NETLIST=$(FLAT_PART_NETLIST) PARTITION_SPEF=$(FLAT_PART_SPEF) \
	  PARTITIONS="$(FLAT_PARTITIONS)" FLAT_OUT=$(FLAT_DIR) sta -no_splash -exit scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log)

$(FLAT_DIR)/clock_report.txt: $(FLAT_DIR)/func_$(SETUP_CORNER).summary.txt scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(FLAT_DIR)/clock_arrivals.tsv --def $(TOP_DIR)/6_final.def --report $@ \
	  --handoff $(FLAT_DIR)/clock_handoff.tsv

# ANNOTATION CASE
# The count of drivers without parasitics keeps every loaded driver and leaves out open outputs.
.PHONY: annotation-cases
annotation-cases:
	CASE_LIBS="$(LIBS_SS)" sta -no_splash -exit tests/cases/annotation/check.tcl

# FLOORPLAN AND SCAN CHECKS
# The check reads a level's placed DEF with the flow's layer settings. Each bad case under
# tests/cases/floorplan must fail on its own item, and each good one pass.
CHECK_FLOORPLAN := openroad -python -no_init -exit flow/scripts/check_floorplan.py
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_CASE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(FLOORPLAN_CASES)/sgc_partition.lef
# A derivative passes its own die, ratio and pin band.
TOP_CHECK_ARGS :=
PART_CHECK_ARGS :=
layer_range = --min-layer $(word 1,$(subst -, ,$(1))) --max-layer $(word 2,$(subst -, ,$(1)))

top-check: $(TOP_DIR)/3_2_place_dp.odb
	$(CHECK_FLOORPLAN) top --def $(TOP_DIR)/3_2_place_dp.def $(addprefix --lef ,$(TOP_LEF_FILES)) \
	  $(call layer_range,$(TOP_SIGNAL_LAYERS)) $(TOP_CHECK_ARGS)

# The routed top too, where the check also finds any signal wire over the monitor keep-out.
top-check-final: $(TOP_DIR)/6_final.odb
	$(CHECK_FLOORPLAN) top --def $(TOP_DIR)/6_final.def $(addprefix --lef ,$(TOP_LEF_FILES)) \
	  $(call layer_range,$(TOP_SIGNAL_LAYERS)) $(TOP_CHECK_ARGS)

part-check: $(PART_DIR)/3_1_place_gp.odb
	$(CHECK_FLOORPLAN) partition --def $(PART_DIR)/3_1_place_gp.def $(addprefix --lef ,$(LEF_FILES)) \
	  $(call layer_range,$(SIGNAL_LAYERS)) $(PART_CHECK_ARGS)

top-early: $(TOP_DIR)/3_2_place_dp.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/3_2_place_dp.def

floorplan-cases:
	@mkdir -p $(TOP_SCRATCH)
	grep -v '^#' $(FLOORPLAN_CASES)/cases.txt | while read -r name level outcome extra; do \
	  layers=M2-M7; \
	  [ $$level = partition ] && layers=M2-M6; \
	  status=0; \
	  $(CHECK_FLOORPLAN) $$level --def $(FLOORPLAN_CASES)/$$name.def $(addprefix --lef ,$(FLOORPLAN_CASE_LEFS)) \
	    --min-layer $${layers%-*} --max-layer $${layers#*-} $$extra > $(TOP_SCRATCH)/case.log 2>&1 || status=$$?; \
	  if [ $$outcome = pass ]; then \
	    [ $$status = 0 ] || { cat $(TOP_SCRATCH)/case.log; echo "$$name: should pass"; exit 1; }; \
	  else \
	    { [ $$status = 1 ] && grep -qF "FAIL $$outcome:" $(TOP_SCRATCH)/case.log; } \
	      || { cat $(TOP_SCRATCH)/case.log; echo "$$name: should fail on $$outcome"; exit 1; }; \
	  fi; \
	  echo "$$name $$extra: $$outcome as expected"; \
	done

# SIZES BY UNIT
.PHONY: unit-sizes unit-sizes-cases
# The top of release 1.1 is sized alone: its ECO partition is the 1.0 partition's, sized by make without GRADE.
unit-sizes: $(if $(filter $(ECO_GRADE),$(GRADE)),,$(PART_DIR)/1_synth.v) $(TOP_DIR)/1_synth.v
ifneq ($(GRADE),$(ECO_GRADE))
	$(PYTHON) flow/scripts/unit_sizes.py $(PART_DIR)/1_synth.v --rtl rtl --cell-counts $(PART_REPORTS)/1_synth.cells.json \
	  --json $(PART_REPORTS)/1_synth.units.json
endif
	$(PYTHON) flow/scripts/netlist_cell_counts.py $(TOP_DIR)/1_synth.v --json $(TOP_REPORTS)/1_synth.cells.json \
	  --max-slvt-pct 100
	$(PYTHON) flow/scripts/unit_sizes.py $(TOP_DIR)/1_synth.v --rtl rtl --cell-counts $(TOP_REPORTS)/1_synth.cells.json \
	  --json $(TOP_REPORTS)/1_synth.units.json

unit-sizes-cases:
	@mkdir -p $(TOP_SCRATCH)
	status=0; \
	$(PYTHON) flow/scripts/unit_sizes.py tests/cases/unit_sizes/unknown_prefix.v --rtl rtl \
	  --json $(TOP_SCRATCH)/unit_sizes_case.json 2> $(TOP_SCRATCH)/unit_sizes_case.log || status=$$?; \
	{ [ $$status = 1 ] && grep -qxFf tests/cases/unit_sizes/unknown_prefix.expected $(TOP_SCRATCH)/unit_sizes_case.log; } \
	  || { cat $(TOP_SCRATCH)/unit_sizes_case.log; echo "unknown_prefix: should fail"; exit 1; }
	@echo "unknown_prefix: fails as expected"
