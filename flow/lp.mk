# LOW-POWER REVISION
# Release 1.5: the RTL of release 1.1 with each SRAM's clock gated by its own access, laid out afresh at
# 1.125 GHz in 1.1's partition outline, pins and top floorplan, as a drop-in for 1.1. Its sources are the
# patched copy of 1.0 that 1.1 simulates, with the patch in revision/lp applied to a copy of its RTL; the
# bench, model and cases are 1.1's, unchanged. `make GRADE=lp TARGET` runs any stage or check of either
# level under build/lp.
LP := lp
LP_DIR := $(BUILD)/$(LP)
LP_SRC := $(LP_DIR)/src
LP_STAMPS := $(LP_DIR)/stamps
LP_PATCHES := $(sort $(wildcard revision/$(LP)/*.patch))
LP_MAKE := $(MAKE) GRADE=$(LP)

# The revision's copy of the SRAM's simulation model, named in both of its sign-off configurations. Every
# other configuration, and the scan and four-state simulations, keep the locked model.
LP_SRAM_MODEL := revision/$(LP)/models/fakeram_256x128.sv

.PHONY: lp-sources

lp-sources: $(LP_SRC)/patched

$(LP_STAMPS)/sources: $(ECO_SRC)/patched FORCE
	@mkdir -p $(LP_STAMPS)
	@$(STAMP) $@ $(LP_PATCHES) $(wildcard $(ECO_SRC)/rtl/*.sv)

$(LP_SRC)/patched: $(LP_STAMPS)/sources
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(LP_SRC)/
	$(foreach patch,$(LP_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(LP_SRC) < $(patch);)
	touch $@

ifeq ($(GRADE),$(LP))

$(PART_STAMPS)/synth $(TOP_STAMPS)/synth: $(LP_SRC)/patched
SIM_RTL := $(LP_SRC)/rtl

# FLOORPLAN
# The outline of 1.1: the SRAM row gives the width, and the height is fixed.
export FIXED_DIE_HEIGHT := 154.98
FLOORPLAN_SETTINGS += FIXED_DIE_HEIGHT

# CLOCK TREE
# Each SRAM's clock gate, which drives the SRAM's clock pin, is hung on the tap of the register tree that
# brings the pin SRAM_CLOCK_LEAD ahead of the registers that drive its inputs, with the gate in the path.
# The first estimate of the gate's delay is SRAM_CLOCK_GATE_DELAY, in ps.
# The step has the name of 1.1's, so that the router's stage takes the same checks and options.
PART_CTS_TCL = revision/$(LP)/cts.tcl
export SRAM_CLOCK_GATE := ICGx4_ASAP7_75t_SL
export SRAM_CLOCK_GATE_CLOCK_PIN := CLK
export SRAM_CLOCK_GATE_DELAY := 55
SRAM_CLOCK_SETTINGS += SRAM_CLOCK_GATE SRAM_CLOCK_GATE_CLOCK_PIN SRAM_CLOCK_GATE_DELAY

endif

# DROP-IN
# The revision's partition abstract and top must fit 1.1's chip floorplan, as the 1.25 GHz grade must.
.PHONY: lp-drop-in
lp-drop-in: lp-sources
	$(MAKE) grade-drop-in DROP_IN_GRADE=$(LP)

# SIGN-OFF OF RELEASE 1.5
# Both levels built in full, every own check, sign-off of the partition, the power of the other placed
# copies, sign-off of the top, whose check of levels and power read the partition's report, and the
# hand-off with its SRAM clock table. Every step runs even when an earlier one
# fails, and the target fails at the end if any did; each level's verdict is its SIGNOFF line.
LP_OWN_CHECKS := part-check part-equiv top-check top-check-final unit-sizes part-channels scan-shift xcheck
LP_CHECKS := lp-drop-in lp-model-cases lp-access-counts lp-access-count-cases lp-enable-paths lp-sram-clocks-cases

.PHONY: signoff-lp
signoff-lp: lp-sources
	failed=""; \
	$(LP_MAKE) part-gds part-views part-image top-gds top-image flat-timing clock-report || failed="$$failed $(LP)"; \
	for check in $(LP_OWN_CHECKS); do \
	  $(LP_MAKE) $$check || failed="$$failed $$check/$(LP)"; \
	done; \
	for check in $(LP_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(call signoff_level,sgc_partition_$(LP)); \
	$(MAKE) lp-power-copies || failed="$$failed lp-power-copies"; \
	$(call signoff_level,feltre_sgc_$(LP)); \
	$(LP_MAKE) handoff || failed="$$failed handoff/$(LP)"; \
	$(MAKE) lp-sram-clocks || failed="$$failed lp-sram-clocks"; \
	if [ -n "$$failed" ]; then echo "signoff-lp: failed:$$failed"; exit 1; fi; \
	echo "signoff-lp: every own check and the hand-off passed, and no sign-off run failed;" \
	  "each level's verdict is its SIGNOFF line above"

# POWER OF EACH PLACED COPY
# The partition's figure is taken on u_part0, the busiest copy of the workload, and the top counts it four
# times. Each other copy's own figure comes from sign-off's power check on that copy's instance, each in
# an output folder of its own, from a design description that differs from the revision's only in the
# bench's instance. The partition's sign-off report of the same build is the first line of the table.
LP_COPIES := u_part1 u_part2 u_part3
LP_COPY_DIR := $(LP_DIR)/power_copies

.PHONY: lp-power-copies
lp-power-copies: lp-sources $(LP_DIR)/power/workload/accesses.tsv
	@mkdir -p $(LP_COPY_DIR)
	for copy in $(LP_COPIES); do \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["instance"] = "dut." + sys.argv[2]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' designs/sgc_partition_$(LP).json $$copy \
	    $(LP_COPY_DIR)/sgc_partition_$(LP)_$$copy.json; \
	  $(SIGNOFF_WRAP) signoff run signoff/sgc_partition_$(LP)_copy.toml -D copy=$$copy --only power -j $(SIGNOFF_JOBS) \
	    --out $(LP_COPY_DIR)/$$copy > $(LP_COPY_DIR)/$$copy.log 2>&1 || true; \
	done
	$(PYTHON) scripts/power_copies.py --copy u_part0=$(BUILD)/signoff/sgc_partition_$(LP)/report.json \
	  $(foreach copy,$(LP_COPIES),--copy $(copy)=$(LP_COPY_DIR)/$(copy)/report.json) --lookups $(WORKLOAD_DIR)/lookups.tsv --table $(LP_COPY_DIR)/copies.tsv

# The table must give a copy's energy per lookup, and fail on a report without the energy, on a missing
# report and on a copy without lookups.
LP_COPY_CASES := tests/cases/power_copies
.PHONY: lp-power-copies-cases
lp-power-copies-cases:
	@mkdir -p $(LP_COPY_DIR)/cases
	$(PYTHON) scripts/power_copies.py --copy u_part0=$(LP_COPY_CASES)/copy.json --lookups $(LP_COPY_CASES)/lookups.tsv \
	  --table $(LP_COPY_DIR)/cases/good.tsv | grep -qF "u_part0: 12.810 mW (SRAMs 12.400), 100 lookups, 128.1 pJ a lookup"
	@echo "good: 128.1 pJ a lookup, as it must"
	$(foreach case,u_part0=$(LP_COPY_CASES)/no_energy.json u_part0=$(LP_COPY_CASES)/missing.json \
	  u_part2=$(LP_COPY_CASES)/copy.json,if $(PYTHON) scripts/power_copies.py --copy $(case) \
	  --lookups $(LP_COPY_CASES)/lookups.tsv --table $(LP_COPY_DIR)/cases/bad.tsv; then \
	  echo "$(case): passed, but must fail"; exit 1; fi; echo "$(case): failed as it must";)
