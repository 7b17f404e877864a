SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules --no-builtin-variables

.PHONY: all ci-flow clean-partition FORCE
all: part-views part-gds part-image

# COMMON SETTINGS
THREADS := 8
PYTHON := python3
BUILD := build
STAMP := $(PYTHON) flow/scripts/stamp.py
$(shell mkdir -p $(BUILD))

# SPEED GRADE
# GRADE=1250 builds the 1.25 GHz grade under build/1250, from its own design descriptions, constraints
# and settings. Without it, make builds the 1.125 GHz grade of releases 1.0 and 1.1.
GRADE :=
GRADE_BUILD := $(BUILD)$(if $(GRADE),/$(GRADE))
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
# GRADE=wildcard_ports builds the top of release 1.1 under build/wildcard_ports, around the ECO partition of
# release 1.1 (flow/eco.mk), with the constraints of 1.0.
ECO_GRADE := wildcard_ports
SDC_SUFFIX := $(if $(filter $(ECO_GRADE),$(GRADE)),,$(GRADE_SUFFIX))
$(shell mkdir -p $(GRADE_BUILD))

# A tool's run with its output in a log, whose end is shown when it fails: $(call run_logged,COMMAND,LOG)
run_logged = ( $(1) ) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: $(2)"; exit 1; }

export THREADS PYTHON

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
$(if $(wildcard $(TECH_LEF)),,$(error the ASAP7 platform is not at $(PLATFORM_DIR): set FLOW_HOME))

# Liberty of one corner (SS, TT or FF) for every threshold voltage in VTS.
cell_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The SRAM has a typical view only, and its Liberty is in ns: it is read last at every corner.
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
LIBS_SS := $(call cell_libs,SS) $(SRAM_LIB)
LIBS_TT := $(call cell_libs,TT) $(SRAM_LIB)
LIBS_FF := $(call cell_libs,FF) $(SRAM_LIB)

# DFFHQx4 has no scan twin, and the scan swap covers only rising-edge flops without set or clear.
# FAx1 comes in one weak size only: its sum output took 280 ps at the slow corner on the parity trees.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* FAx1*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*

export PLATFORM_DIR LEF_FILES DONT_USE_CELLS

# Files of a design from its description in designs/.
design_files = $(or $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/$(1).json),$(error no RTL files found in designs/$(1).json))

include tools/tools.mk
include tools/sim.mk
include flow/partition/partition.mk
include $(wildcard flow/top.mk)
include flow/eco.mk
include flow/handoff.mk
include flow/handoff_sdc.mk
include flow/signoff.mk
include flow/ci.mk
include flow/grade.mk
include flow/derivative.mk
include flow/lp.mk
include flow/rule_count.mk
include flow/rule_count_bench.mk
include $(wildcard flow/repair_bench.mk)
include flow/spares.mk
include flow/power.mk
include flow/lp_model.mk
include flow/lp_reports.mk

# The partition of the 1.25 GHz grade. The patched sources are made by this make, so that the parallel
# jobs of CI, which read them too, make them once.
ci-flow: eco-sources
	$(GRADE_MAKE) part-place-global part-check part-equiv
	@echo "ci-flow: sgc_partition of the 1.25 GHz grade placed, checked and proved equal to its RTL"

FORCE:
include flow/formal.mk
include flow/drop_in.mk
