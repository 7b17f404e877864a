# 1.25 GHZ GRADE
# The RTL of release 1.1, synthesized and laid out afresh for a period of 0.8 ns, in the partition outline,
# pins and top floorplan of release 1.1, so that the chip can take either grade. `make GRADE=1250 TARGET`
# runs any stage or check of the partition or the top for this grade, and the grade-* targets below call it.
ifeq ($(GRADE),1250)

# The patched copy of the 1.0 RTL that release 1.1 simulates.
$(PART_STAMPS)/synth $(TOP_STAMPS)/synth: $(ECO_SRC)/patched
SIM_RTL := $(ECO_SRC)/rtl

# SYNTHESIS
# LVT in place of RVT, and SLVT where timing needs it. The cells that the RTL instantiates keep their
# threshold voltage. The layout's repairs take cells with slack back to RVT.
export GRADE_SYNTH_DONT_USE := *_ASAP7_75t_R
SYNTH_DONT_USE += $(GRADE_SYNTH_DONT_USE)
SYNTH_SETTINGS += GRADE_SYNTH_DONT_USE

# FLOORPLAN
# The outline of 1.1: the SRAM row gives the width, and the height is fixed.
export FIXED_DIE_HEIGHT := 154.98
FLOORPLAN_SETTINGS += FIXED_DIE_HEIGHT

endif

GRADE_MAKE := $(MAKE) GRADE=1250

.PHONY: grade-part grade-top grade-flat-timing grade-handoff

grade-part:
	$(GRADE_MAKE) part-gds part-views part-image

grade-top:
	$(GRADE_MAKE) top-gds top-image

grade-flat-timing:
	$(GRADE_MAKE) flat-timing clock-report

grade-handoff:
	$(GRADE_MAKE) handoff
