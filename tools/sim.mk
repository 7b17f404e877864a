# SIMULATOR
SIM := poppy
SIM_THREADS := 2
SIM_SEED := 1
SIM_TIMEOUT_S := 900
SIM_OUT := $(GRADE_BUILD)/sim

# The partition's build folder and the RTL folder: 1.0's, the ECO's for release 1.1, or the grade's.
SIM_PART_DIR := $(GRADE_BUILD)/sgc_partition
SIM_TOP_DIR := $(GRADE_BUILD)/feltre_sgc
SIM_RTL := rtl

# Four states from X. Netlists use the kit's cell models without their specify blocks. A run that
# exceeds its time limit is killed and fails. $(call sim_run,FILE_LIST,TOP,FOLDER)
sim_run = /usr/bin/time -f %e -o $(3)/sim.time timeout $(SIM_TIMEOUT_S) \
  $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) -nospecify

STDCELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(STDCELL_MODELS)/empty.v
SRAM_MODEL := tb/models/fakeram_256x128.sv
$(if $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v),,$(error no ASAP7 cell models in $(STDCELL_MODELS)))

.PHONY: scan-shift scan-shift-part scan-shift-top scan-cases xcheck xcheck-rtl xcheck-part xcheck-top xcheck-cases

# SCAN SHIFT
# Every chain of a level shifts a random pattern with scan_en high and the resets inactive, from the
# level's latest stitched netlist. The top runs with the partitions' netlists inside.
SCAN_PART_LEFS := $(LEF_FILES)
SCAN_TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SIM_PART_DIR)/views/sgc_partition.lef
SCAN_PREPARE := $(PYTHON) scripts/scan_shift.py prepare $(addprefix --kit-model ,$(KIT_MODELS)) \
  --model $(SRAM_MODEL) --high rst_n --high ring_rst_n

# $(call scan_shift_run,FOLDER,ARGUMENTS)
define scan_shift_run
	@mkdir -p $(1)
	$(SCAN_PREPARE) --out $(1) $(2)
	$(call run_logged,$(call sim_run,$(1)/files.f,scan_shift_tb,$(1)),$(1)/sim.log)
	$(PYTHON) scripts/scan_shift.py check --out $(1)
endef

scan-shift: scan-shift-part scan-shift-top

scan-shift-part:
	$(call scan_shift_run,$(SIM_OUT)/scan/partition,--module sgc_partition --level-dir $(SIM_PART_DIR) \
	  $(addprefix --lef ,$(SCAN_PART_LEFS)))

scan-shift-top:
	$(call scan_shift_run,$(SIM_OUT)/scan/top,--module feltre_sgc --level-dir $(SIM_TOP_DIR) \
	  --partition-dir $(SIM_PART_DIR) $(addprefix --lef ,$(SCAN_TOP_LEFS) $(SRAM_LEF)))

# Cases made from each level's latest netlist: each bad one must fail on its own chains, and the good
# one pass on all.
SCAN_CASES := tests/cases/scan
SCAN_CASES_OUT := $(SIM_OUT)/cases/scan
SCAN_LEVEL_partition := --module sgc_partition --level-dir $(SIM_PART_DIR)
SCAN_LEVEL_top := --module feltre_sgc --level-dir $(GRADE_BUILD)/feltre_sgc --partition-dir $(SIM_PART_DIR) \
  $(addprefix --lef ,$(SCAN_TOP_LEFS) $(SRAM_LEF))

scan-cases:
	$(PYTHON) scripts/scan_shift.py netlist --level-dir $(SIM_PART_DIR) $(addprefix --lef ,$(SCAN_PART_LEFS)) \
	  --out $(SCAN_CASES_OUT)/partition
	$(PYTHON) scripts/scan_shift.py netlist --level-dir $(GRADE_BUILD)/feltre_sgc $(addprefix --lef ,$(SCAN_TOP_LEFS)) \
	  --out $(SCAN_CASES_OUT)/top
	$(PYTHON) $(SCAN_CASES)/make_scan_cases.py --out $(SCAN_CASES_OUT) \
	  --partition-netlist $(SCAN_CASES_OUT)/partition/netlist.v --partition-chains $(SIM_PART_DIR)/scan_chains.txt \
	  --top-netlist $(SCAN_CASES_OUT)/top/netlist.v --top-chains $(GRADE_BUILD)/feltre_sgc/scan_chains.txt
	grep -v '^#' $(SCAN_CASES)/cases.txt | while read -r name level expected; do \
	  folder=$(SCAN_CASES_OUT)/$$name; \
	  [ $$level = top ] && arguments="$(SCAN_LEVEL_top)" || arguments="$(SCAN_LEVEL_partition)"; \
	  $(SCAN_PREPARE) --out $$folder $$arguments --netlist $$folder/netlist.v > $$folder/prepare.log; \
	  $(call sim_run,$$folder/files.f,scan_shift_tb,$$folder) > $$folder/sim.log 2>&1 \
	    || { tail -n 20 $$folder/sim.log; echo "$$name: the simulation failed"; exit 1; }; \
	  $(PYTHON) scripts/scan_shift.py check --out $$folder > $$folder/check.log || true; \
	  [ "$$(cat $$folder/failed_chains.txt)" = "$$expected" ] \
	    || { cat $$folder/check.log; echo "$$name: failing chains should be $$expected"; exit 1; }; \
	  echo "$$name: failing chains $$expected as expected"; \
	done

# FOUR-STATE RESET CHECK
# Both resets, then each alone, with requests and the ring idle. Once the resets have acted, no
# control output may be unknown. The RTL and the synthesized netlists run the same benches; the top's
# netlist holds the partition's.
XCHECK_PART_BENCH := tb/xcheck_partition_tb.sv
XCHECK_TOP_BENCH := tb/xcheck_top_tb.sv
XCHECK_PART_NETLIST := $(SIM_PART_DIR)/1_synth.v
XCHECK_TOP_NETLIST := $(GRADE_BUILD)/feltre_sgc/1_synth.v

XCHECK_FILES_rtl_partition = $(patsubst rtl/%,$(SIM_RTL)/%,$(call design_files,sgc_partition)) $(XCHECK_PART_BENCH)
XCHECK_FILES_rtl_top = $(patsubst rtl/%,$(SIM_RTL)/%,$(call design_files,feltre_sgc)) $(XCHECK_TOP_BENCH)
XCHECK_FILES_synth_partition = $(XCHECK_PART_NETLIST) $(XCHECK_PART_BENCH)
XCHECK_FILES_synth_top = $(XCHECK_TOP_NETLIST) $(XCHECK_PART_NETLIST) $(XCHECK_TOP_BENCH)
XCHECK_OUT := $(SIM_OUT)/xcheck

# File list of a run: cell models, the SRAM model, the design and the bench. Cells that the RTL instantiates
# at another threshold voltage than the kit models get renamed models too. $(call xcheck_list,RUN)
define xcheck_list
	@mkdir -p $(XCHECK_OUT)/$(1)
	@for file in $(XCHECK_FILES_$(1)); do [ -f $$file ] || { echo "xcheck $(1): $$file is missing"; exit 1; }; done
	$(PYTHON) scripts/cell_models.py $(filter %.v %.sv,$(XCHECK_FILES_$(1))) $(addprefix --kit-model ,$(KIT_MODELS)) \
	  --out $(XCHECK_OUT)/$(1) --list $(XCHECK_OUT)/$(1)/files.f
	printf '%s\n' $(abspath $(SRAM_MODEL) $(XCHECK_FILES_$(1))) >> $(XCHECK_OUT)/$(1)/files.f
endef

# $(call xcheck_run,RUN,BENCH_MODULE)
define xcheck_run
	$(call xcheck_list,$(1))
	$(call run_logged,$(call sim_run,$(XCHECK_OUT)/$(1)/files.f,$(2),$(XCHECK_OUT)/$(1)),$(XCHECK_OUT)/$(1)/sim.log)
	@grep -q '^XCHECK PASS' $(XCHECK_OUT)/$(1)/sim.log || { tail -n 20 $(XCHECK_OUT)/$(1)/sim.log; exit 1; }
	@echo "$$(grep '^XCHECK PASS' $(XCHECK_OUT)/$(1)/sim.log) in $$(cat $(XCHECK_OUT)/$(1)/sim.time) s"
endef

xcheck: xcheck-rtl xcheck-part xcheck-top

xcheck-rtl:
	$(call xcheck_run,rtl_partition,xcheck_partition_tb)
	$(call xcheck_run,rtl_top,xcheck_top_tb)

xcheck-part:
	$(call xcheck_run,synth_partition,xcheck_partition_tb)

xcheck-top:
	$(call xcheck_run,synth_top,xcheck_top_tb)

# Each case replaces one file of a run and must fail with its output unknown.
XCHECK_CASES := tests/cases/xcheck
XCHECK_CASES_OUT := $(SIM_OUT)/cases/xcheck

xcheck-cases:
	$(call xcheck_list,rtl_partition)
	$(call xcheck_list,rtl_top)
	$(call xcheck_list,synth_partition)
	$(PYTHON) $(XCHECK_CASES)/make_xcheck_cases.py --partition-netlist $(XCHECK_PART_NETLIST) --out $(XCHECK_CASES_OUT)
	grep -v '^#' $(XCHECK_CASES)/cases.txt | while read -r name run bench original expected; do \
	  folder=$(XCHECK_CASES_OUT)/$$name; \
	  replaced=$(CURDIR)/$$original; \
	  grep -qxF $$replaced $(XCHECK_OUT)/$$run/files.f || { echo "$$name: $$original is not in run $$run"; exit 1; }; \
	  sed "s#^$$replaced\$$#$$(realpath $$folder)/$$(basename $$original)#" $(XCHECK_OUT)/$$run/files.f > $$folder/files.f; \
	  status=0; \
	  $(call sim_run,$$folder/files.f,$$bench,$$folder) > $$folder/sim.log 2>&1 || status=$$?; \
	  { [ $$status = 1 ] && grep -q "$$expected is [01]*[xz]" $$folder/sim.log; } \
	    || { tail -n 20 $$folder/sim.log; echo "$$name: should fail with $$expected unknown"; exit 1; }; \
	  echo "$$name: fails with $$expected unknown as expected"; \
	done
