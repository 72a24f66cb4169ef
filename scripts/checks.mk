# Own sign-off scripts, for what the sign-off command does not measure

CHECKS_OUT ?= $(BUILD)/checks
CASES := tests/cases/own_checks
CHECK_TIMEOUT ?= 1800
comma := ,

# Inputs
# The routed netlist is used once it exists, the placed one until then.
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/2_place.v)
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
FLOORPLAN_DEF ?= $(BUILD)/1_floorplan.def
FINAL_DEF ?= $(BUILD)/6_final.def
FINAL_GDS ?= $(BUILD)/6_final.gds
CLOCK_SDC ?= $(SDC_FUNC)
ABSTRACT_LEF ?= $(BUILD)/handoff/tern_dpd.lef
CAPTURE_SDC ?= constraints/$(TOP)_capture.sdc
# The routed layout's extraction: the base revision keeps it from the route stage, since fill
# adds no wire, and the rounding revision writes its own after the ECO's reroute.
CAPTURE_SPEF ?= $(firstword $(wildcard $(BUILD)/6_final.spef) $(BUILD)/4_route.spef)
XPROP_ARGS ?=

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
KIT_LAYERS := $(KIT_KLAYOUT)/sg13g2.lyp
KIT_RULES := $(KIT_KLAYOUT)/drc/rule_decks/sg13g2_tech_default.json
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The clock tree check reads OpenROAD's latency report. The layout tool's report of derated
# latencies differs in form and leaves out pessimism removal, so that check stays in OpenROAD,
# which reads the layout as DEF. The outline and capture checks run in the layout tool.
OPENROAD_CHECK = openroad -exit -no_splash -threads $(THREADS)

OWN_CHECKS := check-scan-shift check-xprop-rtl check-xprop-netlist check-gds-topmetal2 check-outline check-clock-tree \
	check-lef-antenna check-capture-timing check-equivalent-mutants check-spares

.PHONY: own-checks own-checks-bad antenna-strict check-same-floorplan $(OWN_CHECKS)

# Every check runs, and the target fails if any of them did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Simulation into a log
# Passes only on the testbench's own pass line, so a crash or a time-out fails. Arguments:
# log, pass line, pattern of the lines to show, command.
define simulate
	timeout $(CHECK_TIMEOUT) $(4) > $(1) 2>&1 || { \
	  status=$$?; grep -m 20 -E '$(3)' $(1) || true; \
	  if [ $$status -eq 124 ]; then echo "FAIL: simulation timed out after $(CHECK_TIMEOUT) s, log $(1)"; \
	  else echo "FAIL: simulation exited with $$status, log $(1)"; fi; exit 1; }
	grep -m 20 -E '$(3)' $(1) || true
	grep -q '^$(2)' $(1) || { echo "FAIL: no '$(2)' line in $(1)"; exit 1; }
endef

# Scan shift
check-scan-shift:
	@mkdir -p $(CHECKS_OUT)/scan_shift
	python3 scripts/scan_chains.py $(SCAN_CHAINS) $(CHECK_NETLIST) $(CHECKS_OUT)/scan_shift/chains.args
	$(call simulate,$(CHECKS_OUT)/scan_shift/run.log,SCAN SHIFT PASS,^chain |scan chain|SCAN SHIFT,\
	  $(call SIM_NETLIST,scan_shift_tb) $(CHECK_NETLIST) tests/scan_shift/scan_shift_tb.sv \
	  $(call SIM_ARGS_FILE,$(CHECKS_OUT)/scan_shift/chains.args))

# Unknown control outputs after reset
XPROP_LINES := low for|unknown control output|XPROP

check-xprop-rtl:
	@mkdir -p $(CHECKS_OUT)/xprop
	$(call simulate,$(CHECKS_OUT)/xprop/rtl.log,XPROP PASS,$(XPROP_LINES),\
	  $(call SIM_RUN,xprop_tb) $(RTL_FILES) tests/xprop/xprop_tb.sv $(XPROP_ARGS))

check-xprop-netlist:
	@mkdir -p $(CHECKS_OUT)/xprop
	test -s $(CHECK_NETLIST) || { echo "FAIL: no netlist at $(CHECK_NETLIST)"; exit 1; }
	$(call simulate,$(CHECKS_OUT)/xprop/netlist.log,XPROP PASS,$(XPROP_LINES),\
	  $(call SIM_NETLIST,xprop_tb) $(CHECK_NETLIST) tests/xprop/xprop_tb.sv $(XPROP_ARGS))

# TopMetal2 in the GDS
check-gds-topmetal2:
	@mkdir -p $(CHECKS_OUT)
	$(KLAYOUT_PYTHON) scripts/check_gds_topmetal2.py $(FINAL_GDS) $(KIT_LAYERS) $(KIT_RULES) \
	  | tee $(CHECKS_OUT)/gds_topmetal2.log

# Outline at the floorplan
# OUTLINE_TOLERANCE, in points of utilization, is set by a speed grade alone, and OUTLINE_TARGETS
# (die width and height in um, utilization in %) by a derivative with an outline of its own.
OUTLINE_TOLERANCE ?=
OUTLINE_TARGETS ?=
check-outline:
	@mkdir -p $(CHECKS_OUT)/outline
	env FLOW_BUILD=$(CHECKS_OUT)/outline OUTLINE_DEF=$(FLOORPLAN_DEF) \
	  $(if $(OUTLINE_TOLERANCE),OUTLINE_UTILIZATION_TOLERANCE=$(OUTLINE_TOLERANCE)) \
	  $(if $(OUTLINE_TARGETS),OUTLINE_TARGETS="$(OUTLINE_TARGETS)") $(LAYOUT) scripts/check_outline.tcl \
	  > $(CHECKS_OUT)/outline/run.log 2>&1 || status=$$?; \
	sed -n '/^\(Floorplan DEF\|FAIL\)/,$$p' $(CHECKS_OUT)/outline/run.log; \
	test "$${status:-0}" -eq 0 && grep -q '^PASS:' $(CHECKS_OUT)/outline/run.log

# Clock skew and insertion delay
check-clock-tree:
	@mkdir -p $(CHECKS_OUT)/clock_tree
	failed=0; for corner in slow fast; do \
	  log=$(CHECKS_OUT)/clock_tree/$$corner.log; status=0; \
	  env FLOW_BUILD=$(CHECKS_OUT)/clock_tree CLOCK_DEF=$(FINAL_DEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=$$corner \
	    $(OPENROAD_CHECK) scripts/check_clock_tree.tcl > $$log 2>&1 || status=$$?; \
	  sed -n '/^\(Layout \|FAIL\)/,$$p' $$log; \
	  { test $$status -eq 0 && grep -q '^PASS:' $$log; } || failed=1; \
	done; test $$failed -eq 0

# Clock slew at every pin of the trees, at each corner and mode, on the flow's extraction
# The constraints set no slew limit on clock paths, and sign-off holds the flops' clock pins at
# the typical corner. This holds every pin of the trees, the root's input too, to the limit that
# the trees are built for. It also gives the routed length of each clock port's net and the root
# input's slew without that wire. It runs on demand and its result goes into the run record.
CLOCK_SLEW_SPEF ?= $(CAPTURE_SPEF)
.PHONY: clock-slew
clock-slew:
	@mkdir -p $(CHECKS_OUT)/clock_slew
	failed=0; for mode in func shift; do for corner in slow typ fast; do \
	  sdc=$(SDC_FUNC); if [ $$mode = shift ]; then sdc=$(SDC_SHIFT); fi; \
	  log=$(CHECKS_OUT)/clock_slew/$${mode}_$$corner.log; status=0; \
	  env FLOW_BUILD=$(CHECKS_OUT)/clock_slew CLOCK_DEF=$(FINAL_DEF) CLOCK_SDC=$$sdc CLOCK_SPEF=$(CLOCK_SLEW_SPEF) \
	    CLOCK_CORNER=$$corner $(OPENROAD_CHECK) scripts/check_clock_slew.tcl > $$log 2>&1 || status=$$?; \
	  echo "$$mode:"; sed -n '/^\(Layout \|FAIL\)/,$$p' $$log; \
	  { test $$status -eq 0 && grep -q '^PASS:' $$log; } || failed=1; \
	done; done; test $$failed -eq 0

# Setup slack of every clock gate's enable at slow, on the routed extraction. The gates listed
# in GATE_HELD must keep GATE_LEAST_NS. A limit no enable can meet must make the check fail.
GATE_HELD ?= eco/idle_gates.txt
GATE_LEAST_NS ?= 0.10
GATE_SPEF ?= $(CAPTURE_SPEF)
gate-slack:
	@mkdir -p $(CHECKS_OUT)/gate_slack
	env FLOW_BUILD=$(CHECKS_OUT)/gate_slack $(if $(FLOW_GRADE_SETTINGS),FLOW_GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS)) \
	  GATE_DEF=$(FINAL_DEF) GATE_SPEF=$(GATE_SPEF) GATE_SDC=$(SDC_FUNC) GATE_HELD=$(GATE_HELD) GATE_LEAST_NS=9.0 \
	  $(OPENROAD_CHECK) scripts/gate_slack.tcl > $(CHECKS_OUT)/gate_slack/unmeetable.log 2>&1 && exit 1 || true
	grep -q '^FAIL: the enable of .* under 9.0 ns' $(CHECKS_OUT)/gate_slack/unmeetable.log
	env FLOW_BUILD=$(CHECKS_OUT)/gate_slack $(if $(FLOW_GRADE_SETTINGS),FLOW_GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS)) \
	  GATE_DEF=$(FINAL_DEF) GATE_SPEF=$(GATE_SPEF) GATE_SDC=$(SDC_FUNC) GATE_HELD=$(GATE_HELD) GATE_LEAST_NS=$(GATE_LEAST_NS) \
	  $(OPENROAD_CHECK) scripts/gate_slack.tcl > $(CHECKS_OUT)/gate_slack/run.log 2>&1 || status=$$?; \
	sed -n '/^\(gate \|FAIL\)/,$$p' $(CHECKS_OUT)/gate_slack/run.log; \
	test "$${status:-0}" -eq 0 && grep -q '^PASS:' $(CHECKS_OUT)/gate_slack/run.log

# Workload power of the level's last sign-off run by class, on demand
SIGNOFF_POWER ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/power
.PHONY: power-classes
power-classes:
	python3 scripts/power_classes.py $(SIGNOFF_POWER) $(FINAL_DEF)

# Enable duty of every clock gate and load duty of every free-running group, from the workload run
# on the level's RTL with a value dump, the synthesized and routed netlists and the level's last
# sign-off power report. A copy of the dump without one gate's enable must make the script fail,
# and so must each bad reasons list.
DUTY_OUT ?= $(CHECKS_OUT)/duty
DUTY_PERIOD ?= 7.3
DUTY_RUN := +test=workload +seed=1
DUTY_CASES := tests/cases/ungated_reasons
.PHONY: enable-duty
enable-duty:
	@mkdir -p $(DUTY_OUT)
	$(MAKE) -s --no-print-directory bench-run BENCH_RUN_LOG=$(DUTY_OUT)/workload.log \
	  BENCH_RUN_ARGS='$(DUTY_RUN) +period_ns=$(DUTY_PERIOD) $(call SIM_DUMP,$(DUTY_OUT)/workload.vcd)'
	python3 scripts/enable_duty.py $(DUTY_OUT)/workload.vcd $(NETLIST) $(BUILD)/6_final.v $(SIGNOFF_POWER) \
	  scripts/ungated_reasons.txt > $(DUTY_OUT)/enable_duty.txt || { cat $(DUTY_OUT)/enable_duty.txt; exit 1; }
	grep -v '^\$$var .* enable \$$end' $(DUTY_OUT)/workload.vcd > $(DUTY_OUT)/no_enable.vcd
	! python3 scripts/enable_duty.py $(DUTY_OUT)/no_enable.vcd $(NETLIST) $(BUILD)/6_final.v $(SIGNOFF_POWER) \
	  scripts/ungated_reasons.txt > $(DUTY_OUT)/no_enable.txt
	grep -q '^FAIL: .* has no signal .*\.enable$$' $(DUTY_OUT)/no_enable.txt
	$(MAKE) -s --no-print-directory enable-duty-cases
	cat $(DUTY_OUT)/enable_duty.txt

# Bad reasons lists on the dump of the last enable-duty run
DUTY_INPUTS = $(DUTY_OUT)/workload.vcd $(NETLIST) $(BUILD)/6_final.v $(SIGNOFF_POWER)
.PHONY: enable-duty-cases
enable-duty-cases:
	! python3 scripts/enable_duty.py $(DUTY_INPUTS) $(DUTY_CASES)/unit_wide.txt > $(DUTY_OUT)/unit_wide.txt
	grep -q '^FAIL: .*: u_cap\.\* is a unit-wide pattern$$' $(DUTY_OUT)/unit_wide.txt
	! python3 scripts/enable_duty.py $(DUTY_INPUTS) $(DUTY_CASES)/no_line.txt > $(DUTY_OUT)/no_line.txt
	grep -q '^FAIL: u_est\.fwd_data_q has no line in the reasons list' $(DUTY_OUT)/no_line.txt
	! python3 scripts/enable_duty.py $(DUTY_INPUTS) $(DUTY_CASES)/busy_half.txt > $(DUTY_OUT)/busy_half.txt
	grep -q '^FAIL: u_fpd\.in_data_q is listed busy but loads .* at most half$$' $(DUTY_OUT)/busy_half.txt
	! python3 scripts/enable_duty.py $(DUTY_INPUTS) $(DUTY_CASES)/small_large.txt > $(DUTY_OUT)/small_large.txt
	grep -q '^FAIL: u_fpd\.in_data_q is listed small but has 32 flops, 8 or more$$' $(DUTY_OUT)/small_large.txt

# Spare cells and revision ties of a routed layout against the base floorplan's list
SPARE_LIST := build/$(TOP)/reports/spare_cells.txt
SPARE_DB ?= $(BUILD)/6_final.odb
check-spares:
	@mkdir -p $(CHECKS_OUT)/spares
	env SPARE_CHECK_DB=$(SPARE_DB) SPARE_LIST=$(SPARE_LIST) $(LAYOUT) scripts/check_spares.tcl \
	  > $(CHECKS_OUT)/spares/run.log 2>&1 || status=$$?; \
	grep '^\(PASS\|FAIL\)' $(CHECKS_OUT)/spares/run.log; \
	test "$${status:-0}" -eq 0 && grep -q '^PASS:' $(CHECKS_OUT)/spares/run.log

# Die, signal pins, macros and power grid of a speed grade against the base revision's layout
SAME_FLOORPLAN_REFERENCE ?= build/$(TOP)/6_final.def
check-same-floorplan:
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/compare_floorplans.py $(SAME_FLOORPLAN_REFERENCE) $(FINAL_DEF) | tee $(CHECKS_OUT)/same_floorplan.log

# Layers that a metal-only change holds, against the measured difference from its start
HELD_CONFIG ?= signoff/$(TOP)_metal.toml
HELD_LAYER_REPORT ?= build/$(TOP)_metal/reports/eco_layers.txt
check-held-layers:
	python3 scripts/check_held_layers.py --config $(HELD_CONFIG) --layers $(HELD_LAYER_REPORT)

# Setup and hold of the scan capture cycle, which neither sign-off mode times
check-capture-timing:
	@mkdir -p $(CHECKS_OUT)/capture
	failed=0; for corner in slow fast; do \
	  log=$(CHECKS_OUT)/capture/$$corner.log; status=0; \
	  env FLOW_BUILD=$(CHECKS_OUT)/capture CAPTURE_DEF=$(FINAL_DEF) CAPTURE_SPEF=$(CAPTURE_SPEF) \
	    CAPTURE_SDC=$(CAPTURE_SDC) CAPTURE_CORNER=$$corner \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_capture_timing.tcl > $$log 2>&1 || status=$$?; \
	  grep -E '^(capture |FAIL|PASS)' $$log || true; \
	  if [ $$status -eq 124 ]; then echo "FAIL: capture timing at $$corner timed out, log $$log"; fi; \
	  { test $$status -eq 0 && grep -q '^PASS:' $$log; } || { failed=1; echo "FAIL: capture timing at $$corner, log $$log"; }; \
	done; test $$failed -eq 0

# Multicycle paths of the capture memories' reads
# Lists every endpoint that the level's multicycle paths cover, with its setup and hold slack,
# and fails unless they are exactly the read-data registers' data pins. It reads the routed
# layout with its extraction once there is one, and the placed design with estimated wires
# before that.
MULTICYCLE_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/2_place.odb)
MULTICYCLE_SPEF ?= $(if $(wildcard $(BUILD)/6_final.odb),$(CAPTURE_SPEF))
MULTICYCLE_SDC ?= $(SDC_FUNC)
.PHONY: multicycle-report
multicycle-report:
	@mkdir -p $(CHECKS_OUT)/multicycle
	env FLOW_BUILD=$(CHECKS_OUT)/multicycle $(if $(FLOW_GRADE_SETTINGS),FLOW_GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS)) \
	  MULTICYCLE_DB=$(MULTICYCLE_DB) MULTICYCLE_SDC=$(MULTICYCLE_SDC) $(if $(MULTICYCLE_SPEF),MULTICYCLE_SPEF=$(MULTICYCLE_SPEF)) \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_multicycle.tcl > $(CHECKS_OUT)/multicycle/run.log 2>&1 || status=$$?; \
	sed -n '/^\(Design \|FAIL\)/,$$p' $(CHECKS_OUT)/multicycle/run.log; \
	if [ "$${status:-0}" -eq 124 ]; then echo "FAIL: the multicycle report timed out, log $(CHECKS_OUT)/multicycle/run.log"; fi; \
	test "$${status:-0}" -eq 0 && grep -q '^PASS:' $(CHECKS_OUT)/multicycle/run.log

# Released RTL
# The manifest holds the sha256 of every RTL file and every released patch as committed for
# RELEASED_LABEL. A later level changes the RTL only by a patch of its own, so none of these files
# may change, go missing or be joined by another RTL file. RELEASED_ROOT points the check at a copy.
RELEASED_MANIFEST := eco/released_rtl.sha256
RELEASED_COMMIT := abc92d4
RELEASED_LABEL := release 1.8
RELEASED_PATCHES := eco/wb_round.patch eco/frame_enable.patch eco/idle_hold.patch eco/idle_pins.patch eco/wb_round_delta.sv
RELEASED_ROOT ?= .
.PHONY: released-rtl released-rtl-bad released-rtl-manifest
released-rtl:
	@test -s $(RELEASED_MANIFEST) || { echo "FAIL: no manifest at $(RELEASED_MANIFEST)"; exit 1; }
	@status=0; count=0; \
	while read -r sum path extra; do \
	  if [[ -z "$$sum" || "$$sum" == \#* ]]; then continue; fi; \
	  if [[ ! "$$sum" =~ ^[0-9a-f]{64}$$ || -z "$$path" || -n "$$extra" ]]; then \
	    echo "FAIL: $(RELEASED_MANIFEST): unparsed line '$$sum $$path $$extra'"; status=1; continue; \
	  fi; \
	  count=$$((count + 1)); \
	  if [ ! -f "$(RELEASED_ROOT)/$$path" ]; then \
	    echo "FAIL: $$path is missing"; status=1; \
	  elif [ "$$(sha256sum < "$(RELEASED_ROOT)/$$path" | cut -c1-64)" != "$$sum" ]; then \
	    echo "FAIL: $$path differs from $(RELEASED_LABEL)"; status=1; \
	  fi; \
	done < $(RELEASED_MANIFEST); \
	for file in $(RELEASED_ROOT)/rtl/*.sv; do \
	  awk -v path="rtl/$${file##*/}" '$$2 == path {found = 1} END {exit !found}' $(RELEASED_MANIFEST) \
	    || { echo "FAIL: rtl/$${file##*/} is not in $(RELEASED_LABEL)"; status=1; }; \
	done; \
	if [ $$count -eq 0 ]; then echo "FAIL: $(RELEASED_MANIFEST) lists no file"; status=1; fi; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "PASS: $$count files equal $(RELEASED_LABEL) byte for byte, and rtl/ holds no other RTL file"

# The check on copies in the build folder: one byte changed, a file removed, a file added
RELEASED_CASES = $(CHECKS_OUT)/released_rtl
released-rtl-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	rm -rf $(RELEASED_CASES)
	for case in changed_byte missing_file new_file; do \
	  mkdir -p $(RELEASED_CASES)/$$case/eco && cp -r rtl $(RELEASED_CASES)/$$case/ && \
	  cp $(RELEASED_PATCHES) $(RELEASED_CASES)/$$case/eco/; \
	done
	sed -i '0,/parameter int NUM_ORDERS = 2/s//parameter int NUM_ORDERS = 3/' $(RELEASED_CASES)/changed_byte/rtl/$(TOP).sv
	test "$$(cmp -l rtl/$(TOP).sv $(RELEASED_CASES)/changed_byte/rtl/$(TOP).sv | wc -l)" -eq 1
	rm $(RELEASED_CASES)/missing_file/eco/frame_enable.patch
	cp rtl/tern_sync.sv $(RELEASED_CASES)/new_file/rtl/tern_sync_copy.sv
	$(call expect_failure,released_changed_byte,released-rtl RELEASED_ROOT=$(RELEASED_CASES)/changed_byte,\
	  FAIL: rtl/$(TOP).sv differs from $(RELEASED_LABEL))
	$(call expect_failure,released_missing_file,released-rtl RELEASED_ROOT=$(RELEASED_CASES)/missing_file,\
	  FAIL: eco/frame_enable.patch is missing)
	$(call expect_failure,released_new_file,released-rtl RELEASED_ROOT=$(RELEASED_CASES)/new_file,\
	  FAIL: rtl/tern_sync_copy.sv is not in $(RELEASED_LABEL))
	@echo "the released-RTL check failed on every bad copy as expected"

# Writes the manifest from the release commit itself, so that no working copy can leak in
released-rtl-manifest:
	{ echo "# sha256 of the RTL and the released patches of $(RELEASED_LABEL), commit $(RELEASED_COMMIT)."; \
	  echo "# Written by make released-rtl-manifest from git show $(RELEASED_COMMIT):PATH; do not edit."; \
	  for path in $$(git ls-tree --name-only $(RELEASED_COMMIT) rtl/ | grep '\.sv$$') $(RELEASED_PATCHES); do \
	    git cat-file -e $(RELEASED_COMMIT):$$path; \
	    printf '%s  %s\n' "$$(git show $(RELEASED_COMMIT):$$path | sha256sum | cut -c1-64)" $$path; \
	  done; } > $(RELEASED_MANIFEST).new
	mv $(RELEASED_MANIFEST).new $(RELEASED_MANIFEST)

# Surviving mutants that are equivalent to the design
# Each case under tests/cases/equivalent_mutants is a survivor of the sign-off draw written as an
# RTL edit. The mutated copy of the RTL is synthesized and proved equal to the unmutated module;
# the check fails unless every proof ends equivalent.
MUTANT_CASES ?= $(sort $(wildcard tests/cases/equivalent_mutants/*.txt))

.PHONY: mutant-equivalence
check-equivalent-mutants:
	@test -n "$(MUTANT_CASES)" || { echo "FAIL: no equivalent-mutant cases"; exit 1; }
	failed=0; for case in $(MUTANT_CASES); do \
	  $(MAKE) --no-print-directory mutant-equivalence MUTANT_CASE=$$case || failed=1; \
	done; test $$failed -eq 0

mutant-equivalence:
	@name=$(basename $(notdir $(MUTANT_CASE))); dir=$(CHECKS_OUT)/mutants/$$name; \
	rm -rf $$dir && mkdir -p $$dir/rtl $$dir/eq/in; \
	python3 scripts/apply_mutation.py $(MUTANT_CASE) $$dir/rtl $(RTL_FILES) > $$dir/case.txt \
	  || { cat $$dir/case.txt; echo "FAIL: mutant $$name: the mutation does not apply"; exit 1; }; \
	top=$$(sed -n 's/^top //p' $$dir/case.txt); clocks=$$(sed -n 's/^clocks //p' $$dir/case.txt); \
	$(call MUTANT_EQ_REFERENCE,$$dir/eq/in,$$top) $(RTL_FILES) > $$dir/reference.log 2>&1 \
	  || { tail -n 20 $$dir/reference.log; echo "FAIL: mutant $$name: no reference"; exit 1; }; \
	$(call MUTANT_EQ_SYNTH,$$dir/eq/in,$$top) $$dir/rtl/*.sv > $$dir/synth.log 2>&1 \
	  || { tail -n 20 $$dir/synth.log; echo "FAIL: mutant $$name: the mutated copy does not synthesize"; exit 1; }; \
	$(MUTANT_EQ_JOB) $$dir/eq $$top "$$clocks" $(MUTANT_EQ_BUDGET_S) $(THREADS); \
	cd "$$(realpath $$dir/eq)" && { $(MUTANT_EQ_RUN) && echo "PASS: mutant $$name is equivalent to $$top"; } \
	  || { echo "FAIL: mutant $$name: not proved equivalent to $$top, log $$dir/eq/run.log"; exit 1; }

# Antenna areas of the abstract's pins
check-lef-antenna:
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/check_lef_antenna.py $(ABSTRACT_LEF) | tee $(CHECKS_OUT)/lef_antenna.log

# Antennas in the GDS, stricter than the kit's deck
# The kit's deck lets a driver that joins a net only on a higher metal protect the lower ones.
# This copy counts a diode only on the metal that reaches it, which is how the chip's routes into
# the block's inputs will see it. It takes about ten minutes, so it runs on demand and its result
# goes into the run record. The copy lives in the build folder.
KIT_ANTENNA_DECK := $(KIT_KLAYOUT)/drc/rule_decks/antenna.drc
ANTENNA_OUT ?= $(CHECKS_OUT)/antenna

antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" $(KIT_ANTENNA_DECK) > $(ANTENNA_OUT)/strict.drc
	test $$(diff $(KIT_ANTENNA_DECK) $(ANTENNA_OUT)/strict.drc | grep -c '^>') -eq 4 \
	  || { echo "FAIL: the strict deck did not take all four edits, so the kit's deck has changed"; exit 1; }
	timeout $(CHECK_TIMEOUT) klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(FINAL_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb > $(ANTENNA_OUT)/run.log 2>&1 \
	  || { tail -n 20 $(ANTENNA_OUT)/run.log; echo "FAIL: the antenna deck did not finish"; exit 1; }
	python3 scripts/antenna_summary.py $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/run.log | tee $(ANTENNA_OUT)/summary.txt

# Bad inputs
# Each check must fail on its own bad input with the message that names the fault. Arguments:
# case name, make target and settings, expected message, a second expected message or none.
define expect_failure
	@echo "== bad case $(1)"
	@if $(MAKE) -s --no-print-directory $(2) > $(CHECKS_OUT)/bad/$(1).log 2>&1; then \
	  echo "FAIL: $(firstword $(2)) passed on the bad case $(1)"; exit 1; fi
	@for message in '$(strip $(3))' $(if $(strip $(4)),'$(strip $(4))'); do \
	  grep -m 1 -F "$$message" $(CHECKS_OUT)/bad/$(1).log || { \
	    echo "FAIL: $(firstword $(2)) failed on $(1) without '$$message', log $(CHECKS_OUT)/bad/$(1).log"; exit 1; }; \
	done
endef

# The kit's density rules on the GDS
# The block has no metal or Activ fill, since the chip fills after assembly. The summary lists
# each minimum-density marker as fill that the chip must add, and fails on any other marker.
# It takes about five minutes, so it runs on demand and its result goes into the run record.
KIT_DRC_RUNNER := $(KIT_KLAYOUT)/drc/run_drc.py
DENSITY_OUT ?= $(CHECKS_OUT)/density
DENSITY_THREADS ?= 4

.PHONY: density-kit
density-kit:
	@rm -rf $(DENSITY_OUT) && mkdir -p $(DENSITY_OUT)
	timeout $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) $(KIT_DRC_RUNNER) --path=$(abspath $(FINAL_GDS)) --topcell=$(TOP) \
	  --density_only --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(DENSITY_OUT)) > $(DENSITY_OUT)/runner.log 2>&1 \
	  || grep -q 'Violations were detected' $(DENSITY_OUT)/runner.log \
	  || { tail -n 20 $(DENSITY_OUT)/runner.log; echo "FAIL: the density deck did not finish"; exit 1; }
	python3 scripts/density_summary.py $(DENSITY_OUT)/*_density.lyrdb $(DENSITY_OUT)/*_density.log \
	  | tee $(DENSITY_OUT)/summary.txt

# Bad inputs of the spare, held-layer and pairing checks, on copies of the three layouts
METAL_CHECKS_OUT := build/$(TOP)_metal/checks
metal-checks-bad:
	@mkdir -p $(METAL_CHECKS_OUT)/bad $(CHECKS_OUT)/bad
	env CASE_DB=build/$(TOP)/6_final.odb CASE_OUT=$(METAL_CHECKS_OUT)/bad/spare_moved.odb \
	  $(LAYOUT) $(CASES)/spare_moved.tcl > $(METAL_CHECKS_OUT)/bad/spare_moved_case.log 2>&1
	$(call expect_failure,spare_moved,check-spares SPARE_DB=$(METAL_CHECKS_OUT)/bad/spare_moved.odb \
	  CHECKS_OUT=$(METAL_CHECKS_OUT)/bad,FAIL: spare_regfile_0_inv moved to,FAIL: spare_regfile_0_nand2 is sg13g2_nand2_2)
	grep -m 1 -F 'FAIL: spare_regfile_0_xor2 is not dont_touch' $(CHECKS_OUT)/bad/spare_moved.log
	env CASE_DB=build/$(TOP)_metal/6_final.odb CASE_OUT=$(METAL_CHECKS_OUT)/bad/spare_reset_tied.odb \
	  $(LAYOUT) $(CASES)/spare_reset_tied.tcl > $(METAL_CHECKS_OUT)/bad/spare_reset_tied_case.log 2>&1
	$(call expect_failure,spare_reset_tied,check-spares SPARE_DB=$(METAL_CHECKS_OUT)/bad/spare_reset_tied.odb \
	  CHECKS_OUT=$(METAL_CHECKS_OUT)/bad,FAIL: spare_fpdctl_2_flop0 is in use and keeps its reset tied off)
	sed -e 's/^\(TopMetal1 *ROUTING *\)0 *0 *0/\11 1 1/' -e '/^changed /s/$$/ TopMetal1/' \
	  -e '/^unchanged /s/ TopMetal1//' build/$(TOP)_metal/reports/eco_layers.txt > $(METAL_CHECKS_OUT)/bad/top_metal_layers.txt
	grep -q '^changed .* TopMetal1$$' $(METAL_CHECKS_OUT)/bad/top_metal_layers.txt
	$(call expect_failure,held_layers_changed,check-held-layers \
	  HELD_LAYER_REPORT=$(METAL_CHECKS_OUT)/bad/top_metal_layers.txt,FAIL: held layer TopMetal1 changed)
	@echo "== bad case wrong_pairing"
	rm -rf $(METAL_CHECKS_OUT)/bad/wrong_pairing && mkdir -p $(METAL_CHECKS_OUT)/bad/wrong_pairing
	! $(EQ_PAIR_JOB) build/$(TOP)_metal/synth/$(TOP).v build/$(TOP)_metal/6_final.v $(METAL_CHECKS_OUT)/bad/wrong_pairing \
	  $(TOP) "core_clk apb_pclk" 600 $(THREADS) $(CASES)/frame_enable_pairs_wrong.txt > $(METAL_CHECKS_OUT)/bad/wrong_pairing.log 2>&1
	grep -m 1 -F 'error: unused spare flop spare_fpdctl_2_flop0 reaches' $(METAL_CHECKS_OUT)/bad/wrong_pairing.log
	@echo "== bad case rounding_layout"
	rm -rf $(METAL_CHECKS_OUT)/bad/rounding_layout && mkdir -p $(METAL_CHECKS_OUT)/bad/rounding_layout
	$(EQ_PAIR_JOB) build/$(TOP)_metal/synth/$(TOP).v build/$(TOP)_eco/6_final.v $(METAL_CHECKS_OUT)/bad/rounding_layout \
	  $(TOP) "core_clk apb_pclk" 600 $(THREADS) eco/frame_enable_pairs.txt > $(METAL_CHECKS_OUT)/bad/rounding_layout.log 2>&1
	cd "$$(realpath $(METAL_CHECKS_OUT)/bad/rounding_layout)" && ! { $(EQ_RUN); }
	grep -m 1 'Verdict:' $(METAL_CHECKS_OUT)/bad/rounding_layout/run.log
	! grep -q 'Verdict: EQUIVALENT' $(METAL_CHECKS_OUT)/bad/rounding_layout/run.log
	@echo "the spare, held-layer and pairing checks failed on every bad input as expected"

own-checks-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	python3 $(CASES)/move_scan_flop.py $(SCAN_CHAINS) $(CHECKS_OUT)/bad/scan_chains.txt
	$(call expect_failure,scan_chains,check-scan-shift SCAN_CHAINS=$(CHECKS_OUT)/bad/scan_chains.txt \
	  CHECKS_OUT=$(CHECKS_OUT)/bad,scan chain 3: scan_out[3] is,scan chain 4: scan_out[4] is)
	$(call expect_failure,no_apb_reset,check-xprop-rtl XPROP_ARGS='$(call SIM_ARGS_FILE,$(CASES)/no_apb_reset.args)' \
	  CHECKS_OUT=$(CHECKS_OUT)/bad,unknown control output,XPROP FAIL)
	$(KLAYOUT_PYTHON) $(CASES)/topmetal2_lines.py $(KIT_LAYERS) $(CHECKS_OUT)/bad/topmetal2_lines.gds
	$(call expect_failure,topmetal2_lines,check-gds-topmetal2 FINAL_GDS=$(CHECKS_OUT)/bad/topmetal2_lines.gds \
	  CHECKS_OUT=$(CHECKS_OUT)/bad,1 of them beside a wide line,FAIL: TM2.bR: 3.00 um between TopMetal2 lines at (6.00$(comma) 0.00))
	$(call expect_failure,turned_die,check-outline FLOORPLAN_DEF=$(CASES)/turned_die.def CHECKS_OUT=$(CHECKS_OUT)/bad,\
	  FAIL: die aspect (height over width) 0.6667)
	$(call expect_failure,unbalanced_clock,check-clock-tree FINAL_DEF=$(CASES)/unbalanced_clock.def \
	  CLOCK_SDC=$(CASES)/unbalanced_clock.sdc CHECKS_OUT=$(CHECKS_OUT)/bad,FAIL: core_clk skew,FAIL: no clock tree for apb_pclk)
	$(call expect_failure,capture_tight_hold,check-capture-timing CAPTURE_SDC=$(CASES)/capture_tight_hold.sdc \
	  CHECKS_OUT=$(CHECKS_OUT)/bad,FAIL: capture hold slack)
	$(call expect_failure,capture_no_clock,check-capture-timing CAPTURE_SDC=$(CASES)/capture_no_clock.sdc \
	  CHECKS_OUT=$(CHECKS_OUT)/bad,FAIL: check_setup reports unclocked registers)
	$(call expect_failure,quotient_clamp_bit11_low,check-equivalent-mutants \
	  MUTANT_CASES=$(CASES)/quotient_clamp_bit11_low.txt CHECKS_OUT=$(CHECKS_OUT)/bad,\
	  Verdict: NOT-EQUIVALENT,FAIL: mutant quotient_clamp_bit11_low: not proved equivalent)
	python3 $(CASES)/strip_pin_diode.py $(ABSTRACT_LEF) $(CHECKS_OUT)/bad/no_pin_diode.lef
	$(call expect_failure,no_pin_diode,check-lef-antenna ABSTRACT_LEF=$(CHECKS_OUT)/bad/no_pin_diode.lef \
	  CHECKS_OUT=$(CHECKS_OUT)/bad,FAIL: input apb_psel: gate area)
	python3 $(CASES)/shift_macro.py $(SAME_FLOORPLAN_REFERENCE) $(CHECKS_OUT)/bad/shifted_macro.def
	$(call expect_failure,shifted_macro,check-same-floorplan FINAL_DEF=$(CHECKS_OUT)/bad/shifted_macro.def \
	  CHECKS_OUT=$(CHECKS_OUT)/bad,FAIL: macro u_grid.u_bank1.u_macro differs)
	python3 $(CASES)/density_marker.py $(CHECKS_OUT)/bad/density.lyrdb $(CHECKS_OUT)/bad/density.log
	@echo "== bad case density_marker"
	! python3 scripts/density_summary.py $(CHECKS_OUT)/bad/density.lyrdb $(CHECKS_OUT)/bad/density.log \
	  > $(CHECKS_OUT)/bad/density_marker.log
	grep -m 1 -F 'FAIL: M1.k: 1 markers' $(CHECKS_OUT)/bad/density_marker.log
	grep -m 1 -F 'FAIL: Metal1 density 61.50% is over its maximum' $(CHECKS_OUT)/bad/density_marker.log
	python3 $(CASES)/antenna_marker.py $(CHECKS_OUT)/bad/antenna.lyrdb $(CHECKS_OUT)/bad/antenna.log
	@echo "== bad case antenna_marker"
	! python3 scripts/antenna_summary.py $(CHECKS_OUT)/bad/antenna.lyrdb $(CHECKS_OUT)/bad/antenna.log \
	  > $(CHECKS_OUT)/bad/antenna_marker.log
	grep -m 1 -F 'FAIL: Ant.b_Metal2: 1 markers' $(CHECKS_OUT)/bad/antenna_marker.log
	@echo "own checks failed on every bad input as expected"

# The testbench's reset runs on a copy of the RTL whose core reset needs one core_clk cycle more than
# the minimum. reset_core must fail on the copy at both clock periods and pass on the RTL as it stands.
# reset_apb and reset_both cannot catch the copy, because an APB reset clears the bridge's request at once.
BAD_RESET_OUT := $(CHECKS_OUT)/bad_reset
BAD_RESET_RTL := $(patsubst rtl/%,$(BAD_RESET_OUT)/rtl/%,$(RTL_FILES))
BAD_RESET_RUN := +test=reset_core +seed=10
BENCH_RUN_RTL ?= $(RTL_FILES)
BENCH_RUN_ARGS ?=
BENCH_RUN_LOG ?= $(CHECKS_OUT)/bench_run.log

.PHONY: bench-run bench-bad-reset
bench-run:
	@mkdir -p $(dir $(BENCH_RUN_LOG))
	$(call simulate,$(BENCH_RUN_LOG),BENCH PASS,^ERROR|^BENCH,\
	  $(call SIM_RUN,tern_dpd_tb) $(BENCH_RUN_RTL) -Itb tb/tern_tb_pkg.sv tb/tern_dpd_tb.sv $(BENCH_RUN_ARGS))

bench-bad-reset:
	@rm -rf $(BAD_RESET_OUT) && mkdir -p $(BAD_RESET_OUT)/rtl $(CHECKS_OUT)/bad
	cp $(RTL_FILES) $(BAD_RESET_OUT)/rtl/
	patch --batch --forward -d $(BAD_RESET_OUT) -p1 < $(CASES)/core_reset_one_cycle_long.patch > $(BAD_RESET_OUT)/applied.txt
	@for period in 7.3 6.666; do \
	  echo "== reset_core at $$period ns on the RTL as it stands"; \
	  $(MAKE) -s --no-print-directory bench-run BENCH_RUN_LOG=$(BAD_RESET_OUT)/rtl_$$period.log \
	    BENCH_RUN_ARGS='$(BAD_RESET_RUN) +period_ns='$$period || exit 1; \
	done
	$(call expect_failure,core_reset_one_cycle_long_7.3,bench-run BENCH_RUN_RTL='$(BAD_RESET_RTL)' \
	  BENCH_RUN_LOG=$(BAD_RESET_OUT)/copy_7.3.log BENCH_RUN_ARGS='$(BAD_RESET_RUN) +period_ns=7.3',\
	  EST_FLOOR after the reset read 0014:,first read after the reset gave)
	$(call expect_failure,core_reset_one_cycle_long_6.666,bench-run BENCH_RUN_RTL='$(BAD_RESET_RTL)' \
	  BENCH_RUN_LOG=$(BAD_RESET_OUT)/copy_6.666.log BENCH_RUN_ARGS='$(BAD_RESET_RUN) +period_ns=6.666',\
	  EST_FLOOR after the reset read 0014:,first read after the reset gave)
	@echo "reset_core failed on the copy at 7.3 and 6.666 ns and passed on the RTL as it stands"
