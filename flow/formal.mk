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
