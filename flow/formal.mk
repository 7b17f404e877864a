# RESET LENGTH PROOF
FORMAL_DIR := tests/formal/core_reset
FORMAL_OUT := $(BUILD)/formal
FORMAL_TIMEOUT_S := 120
FORMAL_TOOLS := sby yosys yosys-smtbmc yices yices-smt2

.PHONY: reset-proof reset-proof-tools

# sby takes the paths in [files] from its working folder, so it runs from the repository's root.
# A run that exceeds its time limit is killed and fails. $(call formal_run,SBY_FILE,TASK,RUN)
formal_run = /usr/bin/time -f %e -o $(FORMAL_OUT)/$(3).time timeout $(FORMAL_TIMEOUT_S) \
  sby -j 2 -f -d $(FORMAL_OUT)/$(3) $(FORMAL_DIR)/$(1) $(2) > $(FORMAL_OUT)/$(3).log 2>&1

# $(call formal_pass,SBY_FILE,TASK,RUN)
define formal_pass
	$(call formal_run,$(1),$(2),$(3)) \
	  || { tail -n 20 $(FORMAL_OUT)/$(3).log; echo "reset-proof: $(3) did not pass"; exit 1; }
	@grep -q '^PASS' $(FORMAL_OUT)/$(3)/status \
	  || { tail -n 20 $(FORMAL_OUT)/$(3).log; echo "reset-proof: $(3) did not pass"; exit 1; }
	@echo "reset-proof: $(3) PASS in $$(tail -n 1 $(FORMAL_OUT)/$(3).time) s"
endef

reset-proof-tools:
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "reset-proof: $$tool is not on PATH"; exit 1; }; \
	done

# The bad case asks for runs of nine cycles. Only a FAIL of sby (exit code 2) with a counterexample
# trace is accepted, because a time-out or an error gives another code.
reset-proof: reset-proof-tools
	@mkdir -p $(FORMAL_OUT)
	$(call formal_pass,powerup.sby,,powerup)
	$(call formal_pass,reset_runs.sby,prove,reset_runs_prove)
	$(call formal_pass,reset_runs.sby,cover,reset_runs_cover)

	status=0; \
	$(call formal_run,reset_runs_bad.sby,,reset_runs_bad) || status=$$?; \
	[ $$status -eq 2 ] \
	  && grep -q '^FAIL' $(FORMAL_OUT)/reset_runs_bad/status \
	  && [ -s $(FORMAL_OUT)/reset_runs_bad/engine_0/trace.vcd ] \
	  || { tail -n 20 $(FORMAL_OUT)/reset_runs_bad.log; echo "reset-proof: reset_runs_bad should fail"; exit 1; }
	@echo "reset-proof: reset_runs_bad FAIL as expected in $$(tail -n 1 $(FORMAL_OUT)/reset_runs_bad.time) s," \
	  "trace in $(FORMAL_OUT)/reset_runs_bad/engine_0/trace.vcd"

# STATUS READS AND WRITES ACROSS RING AND CORE RESETS
# Three proofs on each repaired RTL set of the repair bench (1.1's, which the 1.25 GHz grade and the
# low-power revision share, and the derivative's with the rules-per-leaf code): counters_held on the
# core side alone, ring_reset_reads and ring_reset_writes across both clocks with the counters cut off;
# the first two share the state of counters_dirty. The cover tasks of the first two must reach every
# cover statement; ring_reset_writes shows its conditions reached by tasks that must fail with a trace.
# ring_reset_reads must fail on the RTL without rtl_ring_reset.patch, on the repaired RTL with
# must_fail_ring_reset_ack.diff, and with a ring clock faster than the interface's (task fast_ring).
# Each proof must also fail on copies of the repaired RTL with one of its must-fail diffs (below), never
# applied to the design. Only a FAIL of sby (exit code 2) with a counterexample trace is accepted there,
# because a time-out or an error gives another code. Each run has a folder of its own, where rtl links to
# the RTL set and tests to the repository's tests.
RING_PROOF_OUT := $(FORMAL_OUT)/ring_reset
RING_PROOF_TIMEOUT_S := 1800
RING_PROOF_SETS := wildcard_ports rule_count
RING_PROOF_HELD_TASKS := prove_p0 prove_p1 prove_p2 prove_p3 cover
RING_PROOF_READS_TASKS := prove cover
RING_PROOF_WRITES_TASKS := prove
# ring_reset_writes shows that its checks' conditions are reached by tasks that must fail (see its harness).
# These tasks and its must-fail runs take minutes each, so they run on 1.1's RTL set alone, whose write
# path (below) equals the derivative's file by file, as ring-reset-proof-write-path checks; the ring nodes
# differ in word 1 of a status read alone.
RING_PROOF_WRITES_REACH := reach_take reach_drop reach_drop_taken
RING_PROOF_WRITES_SET := wildcard_ports
RING_PROOF_WRITE_PATH := sgc_write_cdc.sv sgc_write_ctrl.sv sgc_core_reset.sv sgc_sync.sv sgc_clock_gate.sv

# Must-fail diffs as NAME:PROOF:TASK, each in tests/formal/ring_reset/must_fail_NAME.diff:
# settled, a clearing pass that ends without comparing the Gray registers with the counts;
# take_ack, a core that takes a write while it still sees the acknowledge of its reset report;
# take_busy, a core that takes a write while it is busy with one.
RING_PROOF_MUST_FAIL := settled:counters_held:prove_p0
RING_PROOF_WRITES_MUST_FAIL := take_ack:ring_reset_writes:prove take_busy:ring_reset_writes:prove

ring_proof_rtl_good = $(REPAIR_BENCH_DIR)/$(1)/src/rtl
ring_proof_rtl_unrepaired = $(REPAIR_BENCH_RING_UNREPAIRED)/$(1)/rtl
ring_proof_rtl_ack = $(REPAIR_BENCH_ACK_RTL)/$(1)/rtl

# $(call ring_proof_run,RUN_DIR,RTL_DIR,SBY_BASE,TASK): runs one task in RUN_DIR/SBY_BASE_TASK and returns
# sby's exit code.
ring_proof_run = rm -rf $(1)/$(3)_$(4) && mkdir -p $(1) && ln -sfn $(abspath $(2)) $(1)/rtl \
  && ln -sfn $(abspath tests) $(1)/tests && cd $(1) && /usr/bin/time -f %e -o $(3)_$(4).time \
  timeout $(RING_PROOF_TIMEOUT_S) sby -f -d $(3)_$(4) tests/formal/ring_reset/$(3).sby $(4) > $(3)_$(4).log 2>&1

# $(call ring_proof_pass_rule,SET,SBY_BASE,TASK)
define ring_proof_pass_rule
ring-reset-proof-$(1)-$(2)-$(3): ring-reset-proof-sources
	@( $$(call ring_proof_run,$(RING_PROOF_OUT)/$(1),$(call ring_proof_rtl_good,$(1)),$(2),$(3)) ) \
	  || { tail -n 20 $(RING_PROOF_OUT)/$(1)/$(2)_$(3).log; echo "ring-reset-proof: $(1) $(2) $(3) did not pass"; exit 1; }
	@grep -q '^PASS' $(RING_PROOF_OUT)/$(1)/$(2)_$(3)/status \
	  || { tail -n 20 $(RING_PROOF_OUT)/$(1)/$(2)_$(3).log; echo "ring-reset-proof: $(1) $(2) $(3) did not pass"; exit 1; }
	@echo "ring-reset-proof: $(1) $(2) $(3) PASS in $$$$(tail -n 1 $(RING_PROOF_OUT)/$(1)/$(2)_$(3).time) s"
RING_PROOF_TARGETS += ring-reset-proof-$(1)-$(2)-$(3)
endef

# $(call ring_proof_fail_rule,NAME,RTL_DIR,SBY_BASE,TASK)
define ring_proof_fail_rule
ring-reset-proof-$(1)-$(3)-$(4): ring-reset-proof-sources
	@status=0; \
	( $$(call ring_proof_run,$(RING_PROOF_OUT)/$(1),$(2),$(3),$(4)) ) || status=$$$$?; \
	[ $$$$status -eq 2 ] \
	  && grep -q '^FAIL' $(RING_PROOF_OUT)/$(1)/$(3)_$(4)/status \
	  && [ -s $(RING_PROOF_OUT)/$(1)/$(3)_$(4)/engine_0/trace.vcd ] \
	  || { tail -n 20 $(RING_PROOF_OUT)/$(1)/$(3)_$(4).log; \
	       echo "ring-reset-proof: $(1) $(3) $(4) should fail"; exit 1; }
	@echo "ring-reset-proof: $(1) $(3) $(4) FAIL as expected in" \
	  "$$$$(tail -n 1 $(RING_PROOF_OUT)/$(1)/$(3)_$(4).time) s," \
	  "trace in $(RING_PROOF_OUT)/$(1)/$(3)_$(4)/engine_0/trace.vcd"
RING_PROOF_TARGETS += ring-reset-proof-$(1)-$(3)-$(4)
endef

# $(call ring_proof_rtl_mutant,NAME,SET): a copy of the repaired RTL set with must_fail_NAME.diff.
ring_proof_rtl_mutant = $(RING_PROOF_OUT)/must_fail_rtl/$(1)/$(2)/rtl

$(RING_PROOF_OUT)/must_fail_rtl/%/patched: $(REPAIR_BENCH_DIR)/patched $(wildcard tests/formal/ring_reset/must_fail_*.diff)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(call ring_proof_rtl_good,$(notdir $*)) $(@D)/
	patch -p1 --no-backup-if-mismatch -s -d $(@D) < tests/formal/ring_reset/must_fail_$(patsubst %/,%,$(dir $*)).diff
	touch $@

# $(call ring_proof_must_fail_rules,NAME:PROOF:TASK,SET)
define ring_proof_must_fail_rules
$(eval rp_name := $(word 1,$(subst :, ,$(1))))
$(eval rp_proof := $(word 2,$(subst :, ,$(1))))
$(eval rp_task := $(word 3,$(subst :, ,$(1))))
$(eval $(call ring_proof_fail_rule,$(rp_name)_$(2),$(call ring_proof_rtl_mutant,$(rp_name),$(2)),$(rp_proof),$(rp_task)))
$(eval ring-reset-proof-$(rp_name)_$(2)-$(rp_proof)-$(rp_task): $(RING_PROOF_OUT)/must_fail_rtl/$(rp_name)/$(2)/patched)
endef

RING_PROOF_TARGETS :=
$(foreach set,$(RING_PROOF_SETS), \
  $(foreach task,$(RING_PROOF_HELD_TASKS),$(eval $(call ring_proof_pass_rule,$(set),counters_held,$(task)))) \
  $(foreach task,$(RING_PROOF_READS_TASKS),$(eval $(call ring_proof_pass_rule,$(set),ring_reset_reads,$(task)))) \
  $(foreach task,$(RING_PROOF_WRITES_TASKS),$(eval $(call ring_proof_pass_rule,$(set),ring_reset_writes,$(task)))) \
  $(eval $(call ring_proof_fail_rule,$(set),$(call ring_proof_rtl_good,$(set)),ring_reset_reads,fast_ring)) \
  $(eval $(call ring_proof_fail_rule,unrepaired_$(set),$(call ring_proof_rtl_unrepaired,$(set)),ring_reset_reads,prove)) \
  $(eval $(call ring_proof_fail_rule,ack_$(set),$(call ring_proof_rtl_ack,$(set)),ring_reset_reads,prove)) \
  $(foreach case,$(RING_PROOF_MUST_FAIL),$(call ring_proof_must_fail_rules,$(case),$(set))))

# The runs that CI makes: all but the write proof's reach tasks and must-fail runs.
RING_PROOF_CI_TARGETS := $(RING_PROOF_TARGETS) ring-reset-proof-write-path

$(foreach task,$(RING_PROOF_WRITES_REACH), \
  $(eval $(call ring_proof_fail_rule,$(RING_PROOF_WRITES_SET),$(call ring_proof_rtl_good,$(RING_PROOF_WRITES_SET)),ring_reset_writes,$(task))))
$(foreach case,$(RING_PROOF_WRITES_MUST_FAIL),$(call ring_proof_must_fail_rules,$(case),$(RING_PROOF_WRITES_SET)))

.PHONY: ring-reset-proof ring-reset-proof-ci ring-reset-proof-sources ring-reset-proof-tools \
  ring-reset-proof-write-path $(RING_PROOF_TARGETS)

# The proofs take the property directed reachability engine of yosys-abc.
ring-reset-proof-tools:
	@for tool in $(FORMAL_TOOLS) yosys-abc; do \
	  command -v $$tool > /dev/null || { echo "ring-reset-proof: $$tool is not on PATH"; exit 1; }; \
	done

ring-reset-proof-sources: ring-reset-proof-tools $(REPAIR_BENCH_DIR)/patched

ring-reset-proof-write-path: ring-reset-proof-sources
	@for file in $(RING_PROOF_WRITE_PATH); do \
	  cmp $(call ring_proof_rtl_good,wildcard_ports)/$$file $(call ring_proof_rtl_good,rule_count)/$$file \
	    || { echo "ring-reset-proof: $$file differs between the RTL sets"; exit 1; }; \
	done
	@echo "ring-reset-proof: the write path is the same file by file in both RTL sets"

ring-reset-proof: $(RING_PROOF_TARGETS) ring-reset-proof-write-path
	@echo "ring-reset-proof: $(words $(RING_PROOF_TARGETS)) runs as expected"

ring-reset-proof-ci: $(RING_PROOF_CI_TARGETS)
	@echo "ring-reset-proof-ci: $(words $(RING_PROOF_CI_TARGETS)) runs as expected"
