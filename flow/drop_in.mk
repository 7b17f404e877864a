# DROP-IN CHECK OF THE 1.25 GHZ GRADE
# The grade must fit the chip's floorplan of release 1.1 unchanged. Its partition abstract must keep the
# size and every pin of 1.1's, and its top must keep the die, the top pins, the places and orientations of
# the partitions and the blockages, the monitor keep-out among them.
DROP_IN_GRADE := 1250
DROP_IN_REFERENCE_LEF := $(ECO_VIEWS)/$(PART).lef
DROP_IN_REFERENCE_DEF := $(ECO_TOP_DIR)/6_final.def
DROP_IN_GRADE_LEF := $(BUILD)/$(DROP_IN_GRADE)/$(PART)/views/$(PART).lef
DROP_IN_GRADE_DEF := $(BUILD)/$(DROP_IN_GRADE)/$(TOP)/6_final.def
DROP_IN_CASES := tests/cases/drop_in

.PHONY: grade-drop-in grade-drop-in-cases

# The grade's files and 1.1's top are built by makes of their own, since GRADE changes the build folders.
grade-drop-in:
	$(MAKE) $(DROP_IN_REFERENCE_LEF)
	$(ECO_MAKE) top-final
	$(MAKE) GRADE=$(DROP_IN_GRADE) part-views top-final
	$(PYTHON) scripts/abstract_pins.py $(DROP_IN_REFERENCE_LEF) $(DROP_IN_GRADE_LEF) --macro $(PART)
	$(PYTHON) scripts/top_outline.py $(DROP_IN_REFERENCE_DEF) $(DROP_IN_GRADE_DEF) --master $(PART)

# A failing case must fail on its own item only.
grade-drop-in-cases:
	grep -v '^#' $(DROP_IN_CASES)/cases.txt | while read -r check reference candidate outcome; do \
	  option="--master $(PART)"; \
	  [ $$check = abstract_pins ] && option="--macro $(PART)"; \
	  status=0; \
	  output=$$($(PYTHON) scripts/$$check.py $$reference $$candidate $$option 2>&1) || status=$$?; \
	  if [ $$outcome = pass ]; then \
	    [ $$status = 0 ] || { echo "$$output"; echo "$$candidate: should pass"; exit 1; }; \
	  else \
	    failures=$$(grep -c "^FAIL" <<< "$$output" || true); \
	    named=$$(grep -c "^FAIL $$outcome:" <<< "$$output" || true); \
	    { [ $$status = 1 ] && [ $$named -gt 0 ] && [ $$named = $$failures ]; } \
	      || { echo "$$output"; echo "$$candidate: should fail on $$outcome alone"; exit 1; }; \
	    grep "^FAIL" <<< "$$output" | sed "s|^|$$(basename $$candidate): |"; \
	  fi; \
	  echo "$$(basename $$candidate) against $$(basename $$reference): $$outcome as expected"; \
	done
