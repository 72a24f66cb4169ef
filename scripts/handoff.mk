# Hand-off checks, the west pin page and the manifest, included by the top-level Makefile

# Inputs
# Any hand-off folder can be given, such as HANDOFF_DIR=build/tern_dpd_eco/handoff for the
# rounding revision. Its manifest is named after the folder above it.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_OUT ?= $(BUILD)/handoff_checks
HANDOFF_NAME = $(notdir $(patsubst %/,%,$(dir $(patsubst %/,%,$(HANDOFF_DIR)))))
HANDOFF_LEF = $(HANDOFF_DIR)/$(TOP).lef
MANIFEST ?= runs/$(HANDOFF_NAME)_handoff.rst
MANIFEST_RUN ?=
MANIFEST_CORNERS ?= $(or $(HANDOFF_CORNERS),slow typ fast)
MANIFEST_MODES ?= $(or $(HANDOFF_MODES),func shift)
MANIFEST_ARGS = --top $(TOP) --corners $(MANIFEST_CORNERS) --modes $(MANIFEST_MODES)

# The LEF is checked against the committed page, which also serves a revision that has no
# floorplan report of its own.
WEST_PINS_DOC ?= doc/west_pins.rst
WEST_PINS_RUN ?= r08
WEST_PIN_REPORT ?= $(BUILD)/reports/west_pin_order.txt
WEST_PIN_ORDER ?= $(WEST_PINS_DOC)
WEST_PINS_CASE := tests/cases/west_pins_swapped

.PHONY: west-pins-doc check-west-pins-doc check-west-pins check-west-pins-bad
.PHONY: handoff-paths handoff-manifest check-handoff check-handoff-bad

# West-edge pins
# A report of the older three-column form takes its layers from the hand-off's LEF.
WEST_PINS_TITLE ?= West-edge pins
WEST_PINS_TARGET ?= west-pins-doc
west_pins_doc = python3 scripts/west_pins.py doc $(1) --run $(WEST_PINS_RUN) \
	$(if $(wildcard $(HANDOFF_LEF)),--lef $(HANDOFF_LEF)) --title "$(WEST_PINS_TITLE)" --make-target $(WEST_PINS_TARGET)

# A level whose floorplan run is not recorded yet has no run to name, and its page fails.
west_pins_run_given = test -n "$(WEST_PINS_RUN)" || { echo "FAIL: no WEST_PINS_RUN for $(WEST_PINS_DOC)"; exit 1; }

west-pins-doc:
	@$(west_pins_run_given)
	$(call west_pins_doc,$(WEST_PIN_REPORT)) --out $(WEST_PINS_DOC)

check-west-pins-doc:
	@$(west_pins_run_given)
	$(call west_pins_doc,$(WEST_PIN_REPORT)) --check $(WEST_PINS_DOC)

check-west-pins:
	python3 scripts/west_pins.py check $(WEST_PIN_ORDER) $(HANDOFF_LEF)

# Paths and manifest
handoff-paths:
	python3 scripts/manifest.py paths $(HANDOFF_DIR)

# The manifest is committed under runs/, so it is written only for a folder that passes the
# other hand-off checks, and it names the run.
handoff-manifest:
	@test -n "$(MANIFEST_RUN)" || { echo "FAIL: give MANIFEST_RUN, the run whose layout $(HANDOFF_DIR) holds"; exit 1; }
	python3 scripts/west_pins.py check $(WEST_PIN_ORDER) $(HANDOFF_LEF)
	python3 scripts/manifest.py paths $(HANDOFF_DIR)
	python3 scripts/manifest.py write $(HANDOFF_DIR) $(MANIFEST_ARGS) --run $(MANIFEST_RUN) --out $(MANIFEST)

# Every check runs, and the target fails if any of them did
check-handoff:
	@mkdir -p $(HANDOFF_OUT)
	@failed=""; \
	echo "== west pins"; python3 scripts/west_pins.py check $(WEST_PIN_ORDER) $(HANDOFF_LEF) || failed="$$failed west-pins"; \
	echo "== paths"; python3 scripts/manifest.py paths $(HANDOFF_DIR) || failed="$$failed paths"; \
	echo "== views"; python3 scripts/manifest.py write $(HANDOFF_DIR) $(MANIFEST_ARGS) \
	  --out $(HANDOFF_OUT)/manifest.rst || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; \
	echo "hand-off checks passed on $(HANDOFF_DIR)"

# Bad inputs
# Each check must fail on its bad input with the message that names the fault. Arguments:
# case name, command, expected message, a second expected message or none.
define handoff_expect_failure
	@echo "== bad case $(1)"
	@if $(2) > $(HANDOFF_OUT)/bad/$(1).log 2>&1; then \
	  echo "FAIL: the check passed on the bad case $(1), log $(HANDOFF_OUT)/bad/$(1).log"; exit 1; fi
	@for message in '$(strip $(3))' $(if $(strip $(4)),'$(strip $(4))'); do \
	  grep -m 1 -F -- "$$message" $(HANDOFF_OUT)/bad/$(1).log || { \
	    echo "FAIL: $(1) failed without '$$message', log $(HANDOFF_OUT)/bad/$(1).log"; exit 1; }; \
	done
endef

# Copies of the hand-off are hard links where the file system allows, since the views are
# large. A file that a case changes is removed first and written anew, so that the change
# never reaches the original through its link.
handoff_copy = rm -rf $(1) && mkdir -p $(1) && \
	for file in $(HANDOFF_DIR)/*; do ln "$$file" $(1)/ 2>/dev/null || cp "$$file" $(1)/; done

check-west-pins-bad:
	@mkdir -p $(HANDOFF_OUT)/bad
	python3 $(WEST_PINS_CASE)/swap_pins.py $(HANDOFF_LEF) $(HANDOFF_OUT)/bad/west_pins_swapped.lef frame_strobe tx_in_valid
	$(call handoff_expect_failure,west_pins_swapped,python3 scripts/west_pins.py check $(WEST_PIN_ORDER) \
	  $(HANDOFF_OUT)/bad/west_pins_swapped.lef,FAIL: west pin 51: expected frame_strobe,the LEF has tx_in_valid)
	python3 $(WEST_PINS_CASE)/swap_pins.py $(WEST_PIN_REPORT) $(HANDOFF_OUT)/bad/west_pin_order.txt frame_strobe tx_in_valid
	$(call handoff_expect_failure,west_pins_stale_doc,$(call west_pins_doc,$(HANDOFF_OUT)/bad/west_pin_order.txt) \
	  --check $(WEST_PINS_DOC),FAIL: $(WEST_PINS_DOC) is not current)
	@echo "the west pin checks failed on every bad input as expected"

check-handoff-bad:
	@mkdir -p $(HANDOFF_OUT)/bad
	rm -rf $(HANDOFF_OUT)/bad/empty_handoff && mkdir -p $(HANDOFF_OUT)/bad/empty_handoff
	$(call handoff_expect_failure,empty_handoff,python3 scripts/manifest.py write $(HANDOFF_OUT)/bad/empty_handoff \
	  $(MANIFEST_ARGS) --out $(HANDOFF_OUT)/bad/empty_handoff.rst,FAIL: no files in)
	$(call handoff_copy,$(HANDOFF_OUT)/bad/missing_sdc)
	rm $(HANDOFF_OUT)/bad/missing_sdc/$(TOP)_shift.sdc
	$(call handoff_expect_failure,missing_sdc,python3 scripts/manifest.py write $(HANDOFF_OUT)/bad/missing_sdc \
	  $(MANIFEST_ARGS) --out $(HANDOFF_OUT)/bad/missing_sdc.rst,missing $(TOP)_shift.sdc)
	$(call handoff_copy,$(HANDOFF_OUT)/bad/machine_path)
	rm $(HANDOFF_OUT)/bad/machine_path/$(TOP)_func.sdc
	{ cat $(HANDOFF_DIR)/$(TOP)_func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_OUT)/bad/machine_path/$(TOP)_func.sdc
	$(call handoff_expect_failure,machine_path,python3 scripts/manifest.py paths $(HANDOFF_OUT)/bad/machine_path,\
	  /opt/signoff/sdc.tcl,FAIL: paths of this machine in $(TOP)_func.sdc)
	rm -rf $(HANDOFF_OUT)/bad/missing_sdc $(HANDOFF_OUT)/bad/machine_path
	@echo "the hand-off checks failed on every bad input as expected"
