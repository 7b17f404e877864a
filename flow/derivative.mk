# TWO-RULE DERIVATIVE
# RULES_PER_LEAF at 2: one leaf SRAM in each partition, eight in all, in an outline of its own. Its sources
# are the patched copy of release 1.1 with the patches in derivative/r2, and its cases are made again
# from its own model, with the derivative's own case beside them. `make GRADE=r2 TARGET` runs any stage
# or check of either level under build/r2.
DERIVATIVE := r2
DERIVATIVE_DIR := $(BUILD)/$(DERIVATIVE)
DERIVATIVE_SRC := $(DERIVATIVE_DIR)/src
DERIVATIVE_STAMPS := $(DERIVATIVE_DIR)/stamps
DERIVATIVE_PATCHES := $(sort $(wildcard derivative/$(DERIVATIVE)/*.patch))
DERIVATIVE_MAKE := $(MAKE) GRADE=$(DERIVATIVE)

# The sources of release 1.4 with the rules-per-leaf code, from which the top is built (flow/rule_count.mk).
RULE_COUNT := rule_count
RULE_COUNT_DIR := $(BUILD)/$(DERIVATIVE)/$(RULE_COUNT)
RULE_COUNT_SRC := $(RULE_COUNT_DIR)/src

.PHONY: derivative-sources

derivative-sources: $(DERIVATIVE_SRC)/patched

# SOURCES
$(DERIVATIVE_STAMPS)/sources: $(ECO_SRC)/patched FORCE
	@mkdir -p $(DERIVATIVE_STAMPS)
	@$(STAMP) $@ $(DERIVATIVE_PATCHES) derivative/$(DERIVATIVE)/make_cases.py $(addprefix $(ECO_SRC)/,$(ECO_COPIED))

$(DERIVATIVE_SRC)/patched: $(DERIVATIVE_STAMPS)/sources
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cd $(ECO_SRC) && cp -r --parents $(ECO_COPIED) $(abspath $(DERIVATIVE_SRC))/
	find $(DERIVATIVE_SRC) -name __pycache__ -prune -exec rm -rf {} +
	$(foreach patch,$(DERIVATIVE_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(DERIVATIVE_SRC) < $(patch);)
	rm -f $(DERIVATIVE_SRC)/tests/cases/*.hex
	$(PYTHON) $(DERIVATIVE_SRC)/tests/cases/make_cases.py --out $(DERIVATIVE_SRC)/tests/cases \
	  > $(DERIVATIVE_DIR)/cases.log
	$(PYTHON) derivative/$(DERIVATIVE)/make_cases.py --src $(DERIVATIVE_SRC) --out $(DERIVATIVE_SRC)/tests/cases \
	  >> $(DERIVATIVE_DIR)/cases.log
	touch $@

ifeq ($(GRADE),$(DERIVATIVE))

# The top is built from the sources with the rules-per-leaf code (flow/rule_count.mk) and the repair, whose
# partition files equal the derivative's.
$(PART_STAMPS)/synth: $(DERIVATIVE_SRC)/patched
$(TOP_STAMPS)/synth: $(RULE_COUNT_SRC)/patched
SIM_RTL := $(RULE_COUNT_SRC)/rtl

# FLOORPLAN
# One leaf SRAM, beside the rule match at the east end of the row. The outline is wider than the row, so
# that the die comes out at 1.29, and its channels widen to 9.1 um. It was frozen at the first global
# placement, which measured 52.9%. The pin band starts lower, so that the pins keep four M4 tracks apart
# under the shorter row. The spares take 1% of the cell area.
export SRAM_ROW := channel level1:MX level2:R180 channel level3:MX level4:R180 channel \
  level5:MX level6:R180 channel level7:MX leaf0:R180 channel
export FIXED_DIE_WIDTH := 181.44
export FIXED_DIE_HEIGHT := 147.96
export SPARE_AREA_PCT := 1.0
export PIN_BAND_BOTTOM := 3.5
FLOORPLAN_SETTINGS += FIXED_DIE_WIDTH FIXED_DIE_HEIGHT SPARE_AREA_PCT
PIN_BAND_CHECK := $(PIN_BAND_BOTTOM) 60.832  # to 2 um below the SRAM row

# BUDGET REPAIR
# The routed top leaves u_part0's parity_error 7.2 ps over its budget at SS (387.2 ps against 380.0): the
# partition pin reaches u_spine0's response parity register through three repeaters and an AND gate, all
# RVT, across the spine. The final stage gives that path SLVT cells (flow/top/finish.tcl). At commit
# 2dba179 the same repair named release 1.6's four cells (TOP_BUDGET_SLVT).
export TOP_BUDGET_SLVT_PATHS := u_part0/parity_error:u_spine0.response_parity_a
PART_CHECK_ARGS := --pin-band $(PIN_BAND_CHECK)

# SPARE CELLS
# About 1% of each level's cell area, in clusters: eight in the partition, four at the top, half on each
# side. The number of tie-low cells sets the number of clusters. Buffers and delay cells are there for
# hold fixes, and the top has spare registers in both clock domains.
PART_SPARE_CELLS := tielo:TIELOx1_ASAP7_75t_R:8 tiehi:TIEHIx1_ASAP7_75t_R:8 inv:INVx2_ASAP7_75t_R:16 \
  nand2:NAND2x1_ASAP7_75t_R:16 nor2:NOR2x1_ASAP7_75t_R:16 ao22:AO22x1_ASAP7_75t_R:16 \
  or3:OR3x1_ASAP7_75t_R:16 and3:AND3x1_ASAP7_75t_R:16 or2:OR2x2_ASAP7_75t_SL:16 buf:BUFx2_ASAP7_75t_R:8 \
  delay:HB1xp67_ASAP7_75t_R:8 reg:SDFHx1_ASAP7_75t_R:40
TOP_SPARE_CELLS := tielo:TIELOx1_ASAP7_75t_R:4 tiehi:TIEHIx1_ASAP7_75t_R:4 inv:INVx2_ASAP7_75t_R:8 \
  nand2:NAND2x1_ASAP7_75t_R:8 nor2:NOR2x1_ASAP7_75t_R:8 ao22:AO22x1_ASAP7_75t_R:8 \
  or3:OR3x1_ASAP7_75t_R:8 and3:AND3x1_ASAP7_75t_R:8 or2:OR2x2_ASAP7_75t_SL:8 buf:BUFx2_ASAP7_75t_R:4 \
  delay:HB1xp67_ASAP7_75t_R:4 reg:SDFHx1_ASAP7_75t_R:20 ringreg:SDFHx1_ASAP7_75t_R:4:ring_clk

# TOP
export TOP_DIE := 424.88 328.68

# The spine's M5 straps at the partition's pitch, phased so that the outer pairs stand about 3 um inside
# the spine's edges and no pair covers the clk pin. At 1.1's pitch, counted from the core's edge, the
# spine's corners were 10 um from a strap, which set the top's worst drop at the 1.25 GHz grade.
export TOP_PDN_M5 := 0.12 0.072 5.4 0.42
TOP_CHECK_ARGS := --die $(TOP_DIE) --ratio 1.29 --pin-band $(PIN_BAND_CHECK)

endif

# SRAM ROW CASES
# The floorplan must stop on a partition netlist whose SRAMs differ from the row it plans: with the
# derivative's settings, a netlist of nine SRAMs fails and one of eight passes.
SRAM_ROW_CASES := tests/cases/sram_row
SRAM_ROW_OUT := $(DERIVATIVE_DIR)/sram_row_cases

.PHONY: sram-row-cases derivative-sram-row-cases

derivative-sram-row-cases:
	$(DERIVATIVE_MAKE) sram-row-cases

sram-row-cases:
	@mkdir -p $(SRAM_ROW_OUT)
	$(PYTHON) flow/scripts/partition_floorplan.py $(SRAM_ROW_CASES)/eight_srams.txt --outline $(SRAM_ROW_OUT)/outline.tcl \
	  --macros $(SRAM_ROW_OUT)/macros.tcl --summary $(SRAM_ROW_OUT)/summary.json
	status=0; \
	$(PYTHON) flow/scripts/partition_floorplan.py $(SRAM_ROW_CASES)/nine_srams.txt --outline $(SRAM_ROW_OUT)/outline.tcl \
	  --macros $(SRAM_ROW_OUT)/macros.tcl --summary $(SRAM_ROW_OUT)/summary.json > $(SRAM_ROW_OUT)/nine.log 2>&1 \
	  || status=$$?; \
	{ [ $$status = 1 ] && grep -q "the SRAM row plans" $(SRAM_ROW_OUT)/nine.log; } \
	  || { cat $(SRAM_ROW_OUT)/nine.log; echo "nine_srams: the floorplan should stop"; exit 1; }
	@echo "nine_srams: the floorplan stops as expected"
