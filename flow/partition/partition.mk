PART := sgc_partition
PART_DESIGN := $(PART)$(GRADE_SUFFIX)
PART_DIR := $(GRADE_BUILD)/$(PART)
PART_SCRATCH := $(GRADE_BUILD)/flow_part
PART_LOGS := $(PART_DIR)/logs
PART_REPORTS := $(PART_DIR)/reports
PART_STAMPS := $(PART_DIR)/stamps
PART_RTL := $(call design_files,$(PART_DESIGN))
PART_SDC := constraints/$(PART)$(SDC_SUFFIX).func.sdc
PART_SHIFT_SDC := constraints/$(PART)$(SDC_SUFFIX).shift.sdc

include flow/partition/config.mk

.PHONY: part-synth part-floorplan part-scan part-pdn part-place-global part-place part-cts part-route-global \
  part-route part-final part-gds part-image part-views part-equiv

part-synth: $(PART_DIR)/1_synth.v
part-floorplan: $(PART_DIR)/2_1_floorplan.odb
part-scan: $(PART_DIR)/2_2_scan.odb
part-pdn: $(PART_DIR)/2_3_pdn.odb
part-place-global: $(PART_DIR)/3_1_place_gp.odb
part-place: $(PART_DIR)/3_2_place_dp.odb
part-cts: $(PART_DIR)/4_1_cts.odb
part-route-global: $(PART_DIR)/5_1_route_global.odb
part-route: $(PART_DIR)/5_2_route.odb
part-final: $(PART_DIR)/6_final.odb
part-gds: $(PART_DIR)/6_final.gds
part-image: $(PART_REPORTS)/layout.png
part-views: $(PART_DIR)/views/$(PART).lef
part-equiv: $(PART_SCRATCH)/equiv/passed

clean-partition:
	rm -rf $(PART_DIR) $(PART_SCRATCH)

# STAGE INPUTS
# A stage runs again when the stamp of its inputs changes: the hashes of its files, the tools'
# versions and its settings. Files common to the router's stages come first.
PART_COMMON := flow/common/open.tcl flow/common/checks.tcl tools/router_stage.tcl $(LEF_FILES) $(LIBS_SS) \
  $(PART_SHIFT_SDC)
part_stamp = @$(STAMP) $@ $(1) tools/tools.mk --text "$(TOOL_VERSIONS)" $(addprefix --setting ,DONT_USE_CELLS $(2))
PART_STAGE_ENV = DESIGN=$(PART) LIB_FILES="$(LIBS_SS)" SDC_FILE=$(PART_DIR)/1_synth.sdc \
  SCRATCH=$(PART_SCRATCH) REPORTS=$(PART_REPORTS)

# SYNTHESIS
$(PART_STAMPS)/synth: FORCE
	$(call part_stamp,$(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) flow/scripts/netlist_cell_counts.py \
	  $(LEF_FILES) $(LIBS_SS),$(SYNTH_SETTINGS))

$(PART_DIR)/1_synth.v: $(PART_STAMPS)/synth
	@mkdir -p $(PART_LOGS) $(PART_REPORTS)
	rm -rf $(PART_DIR)/synth_stages
	$(call run_logged,SYNTH_TOP=$(PART) SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=$(PART_SDC) \
	  SYNTH_LIBS="$(call cell_libs,SS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_BLACKBOXES="" \
	  SYNTH_LEFS="$(LEF_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(PART_DIR)/synth_stages SYNTH_REPORTS=$(PART_REPORTS)/1_synth $(SYNTH_RUN),$(PART_LOGS)/1_synth.log)
	cp $(PART_SDC) $(PART_DIR)/1_synth.sdc
	$(PYTHON) flow/scripts/netlist_cell_counts.py $@ --json $(PART_REPORTS)/1_synth.cells.json \
	  --max-slvt-pct $(MAX_SLVT_PCT)

# FLOORPLAN
$(PART_STAMPS)/floorplan: $(PART_DIR)/1_synth.v FORCE
	$(call part_stamp,$(PART_DIR)/1_synth.v $(PART_DIR)/1_synth.sdc $(PART_COMMON) flow/partition/floorplan.tcl \
	  flow/common/scan.tcl flow/scripts/partition_floorplan.py flow/scripts/partition_pins.py,$(FLOORPLAN_SETTINGS))

$(PART_DIR)/2_1_floorplan.odb: $(PART_STAMPS)/floorplan
	@mkdir -p $(PART_SCRATCH)
	$(call run_logged,$(PART_STAGE_ENV) IN_NETLIST=$(PART_DIR)/1_synth.v OUT_DB=$@ \
	  $(call router_run,flow/partition/floorplan.tcl),$(PART_LOGS)/2_1_floorplan.log)

# SCAN SWAP
$(PART_STAMPS)/scan: $(PART_DIR)/2_1_floorplan.odb FORCE
	$(call part_stamp,$(PART_DIR)/2_1_floorplan.odb $(PART_COMMON) flow/common/scan_swap.tcl flow/common/scan.tcl)

$(PART_DIR)/2_2_scan.odb: $(PART_STAMPS)/scan
	$(call run_logged,$(PART_STAGE_ENV) IN_DB=$(PART_DIR)/2_1_floorplan.odb OUT_DB=$@ \
	  $(call router_run,flow/common/scan_swap.tcl),$(PART_LOGS)/2_2_scan.log)

# POWER GRID
$(PART_STAMPS)/pdn: $(PART_DIR)/2_2_scan.odb FORCE
	$(call part_stamp,$(PART_DIR)/2_2_scan.odb $(PART_COMMON) flow/partition/pdn.tcl,$(PDN_SETTINGS))

$(PART_DIR)/2_3_pdn.odb: $(PART_STAMPS)/pdn
	$(call run_logged,$(PART_STAGE_ENV) IN_DB=$(PART_DIR)/2_2_scan.odb OUT_DB=$@ \
	  $(call router_run,flow/partition/pdn.tcl),$(PART_LOGS)/2_3_pdn.log)

# GLOBAL PLACEMENT AND SCAN STITCH
$(PART_STAMPS)/place_gp: $(PART_DIR)/2_3_pdn.odb FORCE
	$(call part_stamp,$(PART_DIR)/2_3_pdn.odb $(PART_COMMON) flow/common/place_global.tcl \
	  flow/common/scan_stitch.tcl flow/scripts/scan_chains.py,$(PLACE_SETTINGS) $(SCAN_SETTINGS))

$(PART_DIR)/3_1_place_gp.odb: $(PART_STAMPS)/place_gp
	$(call run_logged,$(PART_STAGE_ENV) IN_DB=$(PART_DIR)/2_3_pdn.odb OUT_DB=$@ \
	  OUT_NETLIST=$(PART_DIR)/3_1_place_gp.v OUT_DEF=$(PART_DIR)/3_1_place_gp.def \
	  SCAN_CHAIN_FILE=$(PART_DIR)/scan_chains.txt \
	  $(call router_run,flow/common/place_global.tcl),$(PART_LOGS)/3_1_place_gp.log)

# REPAIR AND DETAILED PLACEMENT
$(PART_STAMPS)/place_dp: $(PART_DIR)/3_1_place_gp.odb FORCE
	$(call part_stamp,$(PART_DIR)/3_1_place_gp.odb $(PART_COMMON) flow/common/place_detail.tcl \
	  flow/common/reports.tcl flow/common/clocks.tcl,$(PLACE_SETTINGS))

$(PART_DIR)/3_2_place_dp.odb: $(PART_STAMPS)/place_dp
	$(call run_logged,$(PART_STAGE_ENV) IN_DB=$(PART_DIR)/3_1_place_gp.odb OUT_DB=$@ \
	  OUT_DEF=$(PART_DIR)/3_2_place_dp.def \
	  $(call router_run,flow/common/place_detail.tcl),$(PART_LOGS)/3_2_place_dp.log)

# CLOCK TREE AND TIMING REPAIR
# From here on the slow corner is loaded for setup and the fast one for hold. The SRAM's one typical view
# serves both, so the fast corner reads a copy under another library name.
PART_FAST_SRAM_LIB := $(PART_SCRATCH)/libs/$(notdir $(basename $(SRAM_LIB)))_$(HOLD_CORNER).lib
PART_TIMED_ENV = $(PART_STAGE_ENV) CORNERS="$(SETUP_CORNER) $(HOLD_CORNER)" SHIFT_SDC_FILE=$(PART_SHIFT_SDC) \
  LIB_FILES_$(SETUP_CORNER)="$(LIBS_$(SETUP_CORNER))" \
  LIB_FILES_$(HOLD_CORNER)="$(call cell_libs,$(HOLD_CORNER)) $(PART_FAST_SRAM_LIB)"

$(PART_FAST_SRAM_LIB): $(SRAM_LIB)
	@mkdir -p $(dir $@)
	sed '1s/^library(\([a-z0-9_]*\))/library(\1_$(HOLD_CORNER))/' $< > $@

# The low-power revision's build names a step of its own, which hangs the SRAMs' clock gates on the tree.
PART_CTS_TCL = flow/partition/cts.tcl

$(PART_STAMPS)/cts: $(PART_DIR)/3_2_place_dp.odb $(PART_FAST_SRAM_LIB) FORCE
	$(call part_stamp,$(PART_DIR)/3_2_place_dp.odb $(PART_COMMON) $(LIBS_$(HOLD_CORNER)) $(PART_CTS_TCL) \
	  flow/common/clocks.tcl flow/common/reports.tcl,$(CTS_SETTINGS) $(SRAM_CLOCK_SETTINGS) $(REPAIR_SETTINGS))

$(PART_DIR)/4_1_cts.odb: $(PART_STAMPS)/cts
	$(call run_logged,$(PART_TIMED_ENV) IN_DB=$(PART_DIR)/3_2_place_dp.odb OUT_DB=$@ \
	  OUT_DEF=$(PART_DIR)/4_1_cts.def \
	  $(call router_run,$(PART_CTS_TCL)),$(PART_LOGS)/4_1_cts.log)

# GLOBAL ROUTE AND REPAIR ON ROUTES
$(PART_STAMPS)/route_global: $(PART_DIR)/4_1_cts.odb FORCE
	$(call part_stamp,$(PART_DIR)/4_1_cts.odb $(PART_COMMON) $(LIBS_$(HOLD_CORNER)) flow/common/route_global.tcl \
	  flow/common/reports.tcl flow/common/clocks.tcl,$(CTS_SETTINGS) $(REPAIR_SETTINGS))

$(PART_DIR)/5_1_route_global.odb: $(PART_STAMPS)/route_global
	$(call run_logged,$(PART_TIMED_ENV) CLOCK_TREE_BUILT=1 IN_DB=$(PART_DIR)/4_1_cts.odb OUT_DB=$@ \
	  $(call router_run,flow/common/route_global.tcl),$(PART_LOGS)/5_1_route_global.log)

# DETAILED ROUTE
$(PART_STAMPS)/route: $(PART_DIR)/5_1_route_global.odb FORCE
	$(call part_stamp,$(PART_DIR)/5_1_route_global.odb $(PART_COMMON) $(LIBS_$(HOLD_CORNER)) flow/common/route_detail.tcl \
	  flow/common/reports.tcl flow/common/clocks.tcl,$(CTS_SETTINGS))

$(PART_DIR)/5_2_route.odb: $(PART_STAMPS)/route
	$(call run_logged,$(PART_TIMED_ENV) CLOCK_TREE_BUILT=1 IN_DB=$(PART_DIR)/5_1_route_global.odb OUT_DB=$@ \
	  $(call router_run,flow/common/route_detail.tcl),$(PART_LOGS)/5_2_route.log)

# FILL, FINAL DATABASE AND EXTRACTED TIMING
# The hold cells' share of the cell area and the share of SLVT cells are held to their limits.
$(PART_STAMPS)/final: $(PART_DIR)/5_2_route.odb FORCE
	$(call part_stamp,$(PART_DIR)/5_2_route.odb $(PART_COMMON) $(LIBS_$(HOLD_CORNER)) flow/common/finish.tcl \
	  flow/common/reports.tcl flow/common/clocks.tcl flow/scripts/hold_share.py flow/scripts/netlist_cell_counts.py,\
	  $(CTS_SETTINGS) $(FILL_SETTINGS) $(HOLD_SHARE_SETTINGS))

$(PART_DIR)/6_final.odb: $(PART_STAMPS)/final
	$(call run_logged,$(PART_TIMED_ENV) CLOCK_TREE_BUILT=1 IN_DB=$(PART_DIR)/5_2_route.odb OUT_DB=$@ \
	  OUT_DEF=$(PART_DIR)/6_final.def OUT_NETLIST=$(PART_DIR)/6_final.v OUT_SPEF=$(PART_DIR)/6_final.spef \
	  $(call router_run,flow/common/finish.tcl),$(PART_LOGS)/6_final.log)
	$(PYTHON) flow/scripts/hold_share.py $(PART_REPORTS)/6_final.cells.tsv --hold-cells '$(HOLD_CELL_NAMES)' \
	  --delay-masters '$(HOLD_DELAY_MASTERS)' --not-hold '$(HOLD_EXEMPT_NAMES)' \
	  --max-pct $(MAX_HOLD_SHARE_PCT) --json $(PART_REPORTS)/6_final.hold_share.json
	$(PYTHON) flow/scripts/netlist_cell_counts.py $(PART_DIR)/6_final.v --json $(PART_REPORTS)/6_final.cells.json \
	  --max-slvt-pct $(MAX_SLVT_PCT)

# The final stage writes these beside the database. The recipe makes make read their new dates.
$(PART_DIR)/6_final.def $(PART_DIR)/6_final.v $(PART_DIR)/6_final.spef: $(PART_DIR)/6_final.odb
	@test -f $@

# GDS
# The cells' own layouts are merged into the final DEF. The SRAM has no layout in the kit and stays an
# empty cell, which sign-off takes as a black box with its LEF pins.
PART_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_DIR)/6_final.gds: $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.def flow/scripts/merge_gds.py $(PART_CELL_GDS)
	$(call run_logged,$(PYTHON) flow/scripts/merge_gds.py $(PART_DIR)/6_final.def $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(PART_CELL_GDS)) \
	  --black-box $(SRAM_MASTER),$(PART_LOGS)/6_final_gds.log)

# LAYOUT PICTURE
# M3 to M6 and the outlines: the rows' wells, implants and fill would hide the wiring.
$(PART_REPORTS)/layout.png: $(PART_DIR)/6_final.gds flow/scripts/layout_image.py
	$(call run_logged,$(PYTHON) flow/scripts/layout_image.py $< $@ --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --show 30 40 50 60 235,$(PART_LOGS)/layout_image.log)

# VIEWS FOR THE TOP
# One session a corner, from the routed layout and its extraction, with the clocks propagated, and from
# the constraints without their driving cells, so that no view carries the slow corner's delays or the
# driver's delay on the clock port.
PART_VIEWS_DB := $(PART_DIR)/6_final.odb
PART_VIEWS := $(PART_DIR)/views
PART_VIEWS_ENV = DESIGN=$(PART) SDC_FILE=$(PART_VIEWS)/$(PART).views.sdc IN_DB=$(PART_VIEWS_DB) \
  SPEF_FILE=$(PART_DIR)/6_final.spef CLOCK_TREE_BUILT=1

$(PART_STAMPS)/views: $(PART_VIEWS_DB) FORCE
	$(call part_stamp,$(PART_VIEWS_DB) $(PART_DIR)/6_final.spef $(PART_SDC) $(PART_COMMON) flow/common/views.tcl \
	  $(LIBS_TT) $(LIBS_FF))

$(PART_VIEWS)/$(PART).lef: $(PART_STAMPS)/views
	@mkdir -p $(PART_VIEWS)
	sed '/set_driving_cell/d' $(PART_SDC) > $(PART_VIEWS)/$(PART).views.sdc
	$(foreach corner,SS TT FF,$(call run_logged,$(PART_VIEWS_ENV) LIB_FILES="$(LIBS_$(corner))" CORNER=$(corner) \
	  OUT_LIB=$(PART_VIEWS)/$(PART)_$(corner).lib \
	  $(call router_run,flow/common/views.tcl),$(PART_LOGS)/views_$(corner).log);)
	$(call run_logged,$(PART_VIEWS_ENV) LIB_FILES="$(LIBS_SS)" OUT_LEF=$@ \
	  $(call router_run,flow/common/views.tcl),$(PART_LOGS)/views_lef.log)

# EQUIVALENCE OF THE PLACED NETLIST
# Scan is compared in functional mode: scan_en is held low and the scan outputs are taken off both
# netlists.
PART_EQUIV := $(realpath $(GRADE_BUILD))/flow_part/equiv

$(PART_STAMPS)/equiv: $(PART_DIR)/3_1_place_gp.odb FORCE
	$(call part_stamp,$(PART_DIR)/3_1_place_gp.v $(PART_DIR)/synth_stages $(PART_RTL) $(LIBS_SS) \
	  flow/scripts/netlist_remove_ports.py tools/equiv_job.py)

$(PART_SCRATCH)/equiv/passed: $(PART_STAMPS)/equiv
	rm -rf $(PART_EQUIV)
	mkdir -p $(PART_EQUIV)/in
	$(call run_logged,$(call synth_reference,$(PART),$(LIBS_SS),$(PART_RTL),$(PART_EQUIV)/in/ref.v,scan_out),$(PART_LOGS)/equiv_reference.log)
	$(PYTHON) flow/scripts/netlist_remove_ports.py $(PART_DIR)/3_1_place_gp.v $(PART_EQUIV)/in/netlist.v \
	  --top $(PART) --port scan_out
	cp -r $(PART_DIR)/synth_stages $(PART_EQUIV)/in/stages
	$(call run_logged,$(call equiv_run,$(PART_EQUIV),$(PART),$(LIBS_SS),clk,scan_en=0),$(PART_LOGS)/equiv.log)
	touch $@

# HOLD SHARE CASES
# The hold share check must pass the good table and fail each bad one.
HOLD_SHARE_CASES := tests/cases/hold_share
.PHONY: hold-share-cases

hold-share-cases:
	$(PYTHON) flow/scripts/hold_share.py $(HOLD_SHARE_CASES)/within_limit.tsv --hold-cells '$(HOLD_CELL_NAMES)' \
	  --delay-masters '$(HOLD_DELAY_MASTERS)' --not-hold '$(HOLD_EXEMPT_NAMES)' \
	  --max-pct $(MAX_HOLD_SHARE_PCT)
	$(foreach case,over_limit malformed delay_masters,if $(PYTHON) flow/scripts/hold_share.py $(HOLD_SHARE_CASES)/$(case).tsv \
	  --hold-cells '$(HOLD_CELL_NAMES)' --delay-masters '$(HOLD_DELAY_MASTERS)' \
	  --not-hold '$(HOLD_EXEMPT_NAMES)' --max-pct $(MAX_HOLD_SHARE_PCT); then echo "$(case): passed, but must fail"; exit 1; fi; \
	  echo "$(case): failed as it must";)

# CELLS IN THE SRAM CHANNELS
# Cells and hold cells in each channel of the SRAM row, and at the mouth of the first one.
.PHONY: part-channels
part-channels: $(PART_DIR)/6_final.odb
	$(foreach stage,3_2_place_dp 6_final,echo "$(stage)"; \
	  openroad -python -no_init -exit flow/scripts/channel_cells.py --def $(PART_DIR)/$(stage).def \
	  $(addprefix --lef ,$(LEF_FILES));)
