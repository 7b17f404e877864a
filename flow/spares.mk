# SPARE CELLS
# A build that carries spare cells sets PART_SPARE_CELLS and TOP_SPARE_CELLS, each a list of
# kind:master:count words. The level's global placement then makes them, and its stamp takes the list,
# the macro halo that they keep clear of and the script. Without either setting, the level builds as
# before.
SPARE_SCRIPT := flow/common/spares.tcl
SPARE_LIST := openroad -python -no_init -exit flow/scripts/spare_list.py

ifneq ($(strip $(PART_SPARE_CELLS) $(TOP_SPARE_CELLS)),)
export SPARE_SCRIPT_HASH := $(firstword $(shell sha256sum $(SPARE_SCRIPT)))
endif

ifneq ($(strip $(PART_SPARE_CELLS)),)
export PART_SPARE_CELLS
PLACE_SETTINGS += PART_SPARE_CELLS SPARE_SCRIPT_HASH SRAM_HALO
PART_STAGE_ENV += SPARE_CELLS="$(PART_SPARE_CELLS)" SPARE_MACRO_HALO=$(SRAM_HALO)
endif

ifneq ($(strip $(TOP_SPARE_CELLS)),)
export TOP_SPARE_CELLS
TOP_PLACE_SETTINGS += TOP_SPARE_CELLS SPARE_SCRIPT_HASH TOP_MACRO_HALO
TOP_STAGE_ENV += SPARE_CELLS="$(TOP_SPARE_CELLS)" SPARE_MACRO_HALO=$(TOP_MACRO_HALO)
endif

# SPARE LISTS
# The list and check of a level's spares, on the final DEF or on the DEF of SPARE_STAGE.
.PHONY: part-spares top-spares spares-cases
SPARE_STAGE := 6_final

part-spares: $(PART_DIR)/$(SPARE_STAGE).odb
	$(SPARE_LIST) --def $(PART_DIR)/$(SPARE_STAGE).def $(addprefix --lef ,$(LEF_FILES)) \
	  --cells "$(PART_SPARE_CELLS)" --tsv $(PART_REPORTS)/$(SPARE_STAGE).spares.tsv

top-spares: $(TOP_DIR)/$(SPARE_STAGE).odb
	$(SPARE_LIST) --def $(TOP_DIR)/$(SPARE_STAGE).def $(addprefix --lef ,$(TOP_LEF_FILES)) \
	  --cells "$(TOP_SPARE_CELLS)" --tsv $(TOP_REPORTS)/$(SPARE_STAGE).spares.tsv

# SPARE LIST CASES
# The good case must pass, and each bad one fail on its own item.
SPARE_CASES := tests/cases/spares

spares-cases:
	grep -v '^#' $(SPARE_CASES)/cases.txt | while read -r name outcome arguments; do \
	  status=0; \
	  $(SPARE_LIST) --def $(SPARE_CASES)/$$name.def $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) \
	    --cells "$$(grep -v '^#' $(SPARE_CASES)/cells.txt)" $$arguments > $(BUILD)/spares_case.log 2>&1 || status=$$?; \
	  if [ $$outcome = pass ]; then \
	    [ $$status = 0 ] || { cat $(BUILD)/spares_case.log; echo "$$name: should pass"; exit 1; }; \
	  else \
	    { [ $$status = 1 ] && grep -qF "FAIL $$outcome:" $(BUILD)/spares_case.log; } \
	      || { cat $(BUILD)/spares_case.log; echo "$$name: should fail on $$outcome"; exit 1; }; \
	  fi; \
	  echo "$$name $$arguments: $$outcome as expected"; \
	done

# HAND-OFF
# Each level's spare list from its routed layout.
ifneq ($(strip $(PART_SPARE_CELLS)),)
$(HANDOFF)/contents.txt: $(HANDOFF)/$(PART).spares.tsv

$(HANDOFF)/$(PART).spares.tsv: $(PART_DIR)/6_final.odb flow/scripts/spare_list.py
	@mkdir -p $(HANDOFF)
	$(SPARE_LIST) --def $(PART_DIR)/6_final.def $(addprefix --lef ,$(LEF_FILES)) \
	  --cells "$(PART_SPARE_CELLS)" --tsv $@
endif

ifneq ($(strip $(TOP_SPARE_CELLS)),)
$(HANDOFF)/contents.txt: $(HANDOFF)/$(TOP).spares.tsv

# A metal-only change's hand-off names the spares that it took.
HANDOFF_TAKEN_SPARES :=

$(HANDOFF)/$(TOP).spares.tsv: $(HANDOFF_ROUTED_TOP)/6_final.odb flow/scripts/spare_list.py
	@mkdir -p $(HANDOFF)
	$(SPARE_LIST) --def $(HANDOFF_ROUTED_TOP)/6_final.def $(addprefix --lef ,$(TOP_LEF_FILES)) \
	  --cells "$(TOP_SPARE_CELLS)" --taken "$(HANDOFF_TAKEN_SPARES)" --tsv $@
endif
