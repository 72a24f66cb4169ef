# Tern-DPD build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := tern_dpd
BUILD := build/$(TOP)
SYNTH_DIR := $(BUILD)/synth
SIGNOFF_CONFIG := signoff/$(TOP).toml
DESIGN_JSON := design.json

RTL_FILES := $(sort $(wildcard rtl/*.sv))
NUM_ORDERS ?= $(shell sed -n 's/^.*parameter *int *NUM_ORDERS *= *\([0-9][0-9]*\).*$$/\1/p' rtl/$(TOP).sv 2>/dev/null | head -n 1)

SDC_FUNC := constraints/tern_dpd_func.sdc
SDC_SHIFT := constraints/tern_dpd_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT)

# Each stage's own script is left out of the files that every stage depends on.
FLOW_STAGES := flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl flow/finish.tcl flow/stream_gds.py flow/handoff.tcl \
	flow/eco_wb_round.tcl flow/recover.tcl
FLOW_COMMON := $(filter-out $(FLOW_STAGES),$(sort $(wildcard flow/*)))

include tools/tools.mk
include scripts/checks.mk
include scripts/handoff.mk

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN := $(BUILD)/1_floorplan.odb
PLACED := $(BUILD)/2_place.odb $(BUILD)/2_place.def $(BUILD)/2_place.v
EQ_PASS := $(BUILD)/eq/passed.txt
CTS_DB := $(BUILD)/3_cts.odb
ROUTED := $(BUILD)/4_route.odb $(BUILD)/4_route.def $(BUILD)/4_route.spef
FINAL := $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v
FINAL_GDS := $(BUILD)/6_final.gds
FINAL_PICTURE := $(BUILD)/reports/6_final.png

# Power recovery after routing
# A layout that sets POWER_RECOVERY downsizes cells in passes on its routed database, each
# judged by the sign-off command's own timing, and finishes from the last pass that met.
POWER_RECOVERY ?=
RECOVER_MARGINS ?= 0.30 0.20 0.15
RECOVER_FLOOR ?= 0.10
RECOVERED := $(BUILD)/5_recover.odb $(BUILD)/5_recover.def
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)
FINISH_FROM = $(if $(POWER_RECOVERY),$(BUILD)/5_recover.odb,$(BUILD)/4_route.odb)

# A speed grade's settings file overrides the base revision's flow settings.
FLOW_GRADE_SETTINGS ?=
LAYOUT_ENV = FLOW_BUILD=$(BUILD) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) \
	FINISH_FROM=$(FINISH_FROM) $(if $(POWER_RECOVERY),FINISH_SPEF=$(BUILD)/6_final.spef) \
	$(if $(FLOW_GRADE_SETTINGS),FLOW_GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS)) $(if $(FLOORPLAN_LEVEL),FLOORPLAN_LEVEL=$(FLOORPLAN_LEVEL))

.PHONY: all synth floorplan place eq early check-floorplan check-floorplan-bad bench sim vectors ci clean FORCE
.PHONY: cts route recover finish gds layout signoff-run signoff handoff eco-rtl eco-diff-check bench-eco eco-layout eco-eq eco-handoff eco-room eco-synth signoff-base signoff-eco own-checks-base own-checks-eco check-handoff-all
.PHONY: metal-rtl metal-diff-check bench-metal metal-synth metal-layout metal-eq metal-handoff signoff-metal own-checks-metal
.PHONY: check-spares check-held-layers metal-checks-bad

all: place

# Main targets
.PHONY: help
help:
	@printf '%-32s %s\n' \
	  ci 'model tests, four benches with coverage and two with mutants, the flows to placement and their checks' \
	  signoff 'every level from the RTL to GDS and hand-off, the sign-off command and the own checks' \
	  synth 'base revision: synthesis' \
	  'floorplan place' 'base revision: floorplan, placement' \
	  'cts route finish gds' 'base revision: the later layout stages one by one' \
	  layout 'base revision: everything up to the GDS and its picture' \
	  'eq early' 'base revision: equivalence of the placed netlist, early sign-off on the placed layout' \
	  handoff 'base revision: LEF, Liberty, netlist, SPEF, SDC and GDS for the chip' \
	  'bench sim' 'base revision: sign-off bench with coverage and mutants, or the runs in the simulator' \
	  'eco-rtl eco-layout' 'rounding revision: patched RTL copy, ECO on the base layout' \
	  'eco-eq eco-handoff' 'rounding revision: equivalence and hand-off views' \
	  'eco-room bench-eco' 'rounding revision: room check of the ECO region, bench' \
	  'metal-rtl metal-layout' 'frame-enable revision: patched RTL copy, metal-only ECO' \
	  'metal-eq metal-handoff' 'frame-enable revision: equivalence and hand-off views' \
	  bench-metal 'frame-enable revision: bench at 7.30 ns' \
	  'grade-rtl grade-synth' '150 MHz grade: RTL copy, synthesis' \
	  'grade-place' '150 MHz grade: floorplan and placement' \
	  'grade-layout grade-eq' '150 MHz grade: layout to GDS with power recovery, equivalence' \
	  'grade-handoff' '150 MHz grade: hand-off views' \
	  'grade-early bench-grade' '150 MHz grade: early sign-off, bench at 6.666 ns' \
	  'compact-rtl compact-synth' 'compact derivative: RTL copy (the grade'"'"'s), synthesis' \
	  'compact-place compact-layout' 'compact derivative: floorplan and placement, layout to GDS' \
	  'compact-eq compact-handoff' 'compact derivative: equivalence, hand-off views' \
	  'compact-early bench-compact' 'compact derivative: early sign-off, bench at 7.30 ns' \
	  'compact-same-rtl' 'the derivative'"'"'s RTL against the grade'"'"'s, byte for byte' \
	  'compact-floorplan-check' 'the derivative'"'"'s floorplan against its own figures' \
	  'compact-checks-bad' 'those two checks on bad inputs, each must fail' \
	  'deep-rtl deep-synth' 'deep-capture derivative: RTL copy (frame-enable and its own patch), synthesis' \
	  'deep-place deep-layout' 'deep-capture derivative: floorplan and placement, layout to GDS' \
	  'deep-eq deep-handoff' 'deep-capture derivative: equivalence, hand-off views' \
	  'deep-early bench-deep' 'deep-capture derivative: early sign-off, bench at 7.30 ns' \
	  'deep-floorplan-check' 'the deep derivative'"'"'s floorplan against its own figures' \
	  'deep-multicycle-report' 'the capture memories'"'"' two-cycle reads, endpoint by endpoint with slack' \
	  'released-rtl' 'the RTL and released patches against release 1.8, byte for byte' \
	  'deep-checks-bad' 'those checks and the read checker on bad inputs, each must fail' \
	  'signoff-base signoff-eco' 'one level'"'"'s sign-off run (also signoff-metal, -grade, -compact, -deep)' \
	  'own-checks' 'own checks of the base revision (also own-checks-eco, -metal, -grade, -compact, -deep)' \
	  'own-checks-bad' 'own checks on their bad inputs, each must fail (also metal-checks-bad)' \
	  bench-bad-reset 'reset runs on an RTL copy whose core reset is one cycle too long, must fail' \
	  'antenna-strict density-kit' 'the strict antenna deck and the kit'"'"'s density deck on a GDS' \
	  clock-slew 'every clock tree pin against the trees'"'"' slew target, with the port wires' \
	  power-classes 'workload power of the last sign-off run by class' \
	  grade-duty 'enable duty of the grade'"'"'s clock gates and load duty of its free-running groups' \
	  'grade-idle-eq' '150 MHz grade: unit proofs of the idle clock gates against the frame-enable RTL' \
	  'idle-eq-selftest' 'those proofs on gates that miss a load, each must fail' \
	  'check-same-floorplan' 'a layout'"'"'s die, pins, macros and supply shapes against the base layout' \
	  'check-handoff handoff-manifest' 'hand-off views checked, and their manifest' \
	  check-equivalent-mutants 'proof that each listed surviving mutant equals the design'

# Input hashes
# A stage is redone when the hash of its inputs' contents changes. The hash file is
# rewritten only then, and each stage depends on its hash file alone. The stage's outputs
# are also removed when the hash changes, because this machine's clock has been seen to
# step back, and a new hash file could then look older than the outputs it invalidates.
define write_hash
	@mkdir -p $(dir $(1))
	@hash=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$hash" ]; then echo "$$hash" > $(1); rm -f $(4); fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(NUM_ORDERS)" || { echo "NUM_ORDERS not found in rtl/$(TOP).sv" >&2; exit 1; }
	$(call write_hash,$@,$(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FUNC) $(SYNTH_CELL_LIB),$(NUM_ORDERS) $(SYNTH_VERSION),$(NETLIST))

$(BUILD)/floorplan.sha256: $(NETLIST) FORCE
	$(call write_hash,$@,$(NETLIST) $(SYNTH_DIR)/stdcell_area_um2.txt flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES) tools/tools.mk,$(LAYOUT_VERSION),$(FLOORPLAN))

$(BUILD)/place.sha256: $(FLOORPLAN) FORCE
	$(call write_hash,$@,$(FLOORPLAN) flow/place.tcl $(FLOW_COMMON) $(SDC_FILES) tools/tools.mk,$(LAYOUT_VERSION),$(PLACED))

$(BUILD)/cts.sha256: $(PLACED) FORCE
	$(call write_hash,$@,$(BUILD)/2_place.odb flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES) tools/tools.mk,$(LAYOUT_VERSION),$(CTS_DB))

$(BUILD)/route.sha256: $(CTS_DB) FORCE
	$(call write_hash,$@,$(CTS_DB) flow/route.tcl $(FLOW_COMMON) $(SDC_FILES) tools/tools.mk,$(LAYOUT_VERSION),$(ROUTED))

$(BUILD)/recover.sha256: $(ROUTED) FORCE
	$(call write_hash,$@,$(BUILD)/4_route.odb flow/recover.tcl scripts/power_recovery.py $(FLOW_COMMON) $(SDC_FILES) \
	  $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG:.toml=.limits.toml) tools/tools.mk,$(LAYOUT_VERSION) $(SIGNOFF_VERSION) \
	  $(RECOVER_MARGINS) $(RECOVER_FLOOR),$(RECOVERED))

$(BUILD)/finish.sha256: $(FINISH_FROM) FORCE
	$(call write_hash,$@,$(FINISH_FROM) flow/finish.tcl scripts/check_spares.tcl $(FLOW_COMMON) tools/tools.mk,$(LAYOUT_VERSION),$(FINAL))

$(BUILD)/gds.sha256: $(FINAL) FORCE
	$(call write_hash,$@,$(BUILD)/6_final.def flow/stream_gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_TECH) $(GDS_MAP) tools/tools.mk,$(GDS_VERSION),$(FINAL_GDS))

$(BUILD)/picture.sha256: $(FINAL) FORCE
	$(call write_hash,$@,$(BUILD)/6_final.def flow/picture.tcl flow/settings.tcl tools/tools.mk,,$(FINAL_PICTURE))

$(BUILD)/eq.sha256: $(PLACED) FORCE
	$(call write_hash,$@,$(BUILD)/2_place.v $(NETLIST) $(RTL_FILES) $(EQ_JOB_SCRIPT) tools/tools.mk,$(NUM_ORDERS) $(EQ_VERSION) $(SYNTH_VERSION),$(EQ_PASS))

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(call SYNTH_RUN,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# Floorplan and placement
floorplan: $(FLOORPLAN)

$(FLOORPLAN): $(BUILD)/floorplan.sha256
	rm -f $@
	env $(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -n 40 $(BUILD)/floorplan.log; exit 1; }
	test -s $@

place: $(PLACED)

$(PLACED) &: $(BUILD)/place.sha256
	rm -f $(PLACED)
	env $(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -n 40 $(BUILD)/place.log; exit 1; }
	for file in $(PLACED); do test -s $$file; done

# Clock trees, routing and the final views
cts: $(CTS_DB)

$(CTS_DB): $(BUILD)/cts.sha256
	rm -f $@
	env $(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -n 40 $(BUILD)/cts.log; exit 1; }
	test -s $@

route: $(ROUTED)

$(ROUTED) &: $(BUILD)/route.sha256
	rm -f $(ROUTED)
	env $(LAYOUT_ENV) $(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -n 40 $(BUILD)/route.log; exit 1; }
	for file in $(ROUTED); do test -s $$file; done

# Each pass of the recovery gets a sign-off run of its own, so the stage takes a few minutes a pass.
recover: $(RECOVERED)

$(RECOVERED) &: $(BUILD)/recover.sha256
	rm -f $(RECOVERED)
	env $(LAYOUT_ENV) python3 scripts/power_recovery.py --layout "$(LAYOUT)" --config $(SIGNOFF_CONFIG) \
	  --margins "$(RECOVER_MARGINS)" --floor $(RECOVER_FLOOR) --jobs $(SIGNOFF_JOBS) > $(BUILD)/recover.log 2>&1 \
	  || { tail -n 40 $(BUILD)/recover.log; exit 1; }
	cat $(BUILD)/reports/5_recover.txt
	for file in $(RECOVERED); do test -s $$file; done

finish: $(FINAL)

# After a recovery, the final DEF must be exactly the one that the kept pass was judged on.
$(FINAL) &: $(BUILD)/finish.sha256
	rm -f $(FINAL)
	env $(LAYOUT_ENV) $(LAYOUT) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -n 40 $(BUILD)/finish.log; exit 1; }
	for file in $(FINAL); do test -s $$file; done
	$(if $(POWER_RECOVERY),cmp $(BUILD)/5_recover.def $(BUILD)/6_final.def)

# The kit's cell and SRAM layouts are merged into the streamed DEF.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(BUILD)/gds.sha256
	rm -f $@
	$(GDS_PYTHON) flow/stream_gds.py --def $(BUILD)/6_final.def --top $(TOP) --tech $(GDS_TECH) --map $(GDS_MAP) \
	  --lef $(GDS_LEFS) --cells $(GDS_CELLS) --out $@ > $(BUILD)/gds.log 2>&1 || { tail -n 20 $(BUILD)/gds.log; exit 1; }
	test -s $@

$(FINAL_PICTURE): $(BUILD)/picture.sha256
	env FLOW_BUILD=$(BUILD) PICTURE_STAGE=6_final $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -n 20 $(BUILD)/picture.log; exit 1; }
	test -s $@

layout: $(FINAL_GDS) $(FINAL_PICTURE)

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in
# the resolved build folder with its inputs one level below.
eq: $(EQ_PASS)

$(EQ_PASS): $(BUILD)/eq.sha256
	rm -rf $(BUILD)/eq
	mkdir -p $(BUILD)/eq/in
	$(call EQ_REFERENCE,$(BUILD)/eq/in) $(RTL_FILES) > $(BUILD)/eq/reference.log 2>&1 || { cat $(BUILD)/eq/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(BUILD)/eq/in/stages
	$(EQ_JOB) $(BUILD)/2_place.v $(BUILD)/eq $(TOP) "core_clk apb_pclk" $(EQ_BUDGET_S) $(THREADS)
	cd "$$(realpath $(BUILD)/eq)" && { $(EQ_RUN) || { tail -n 20 run.log; exit 1; }; }
	test -s $@

# Checks, run every time
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/2_place.def

signoff-run: $(FINAL) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG)

# Hand-off views for chip integration: LEF abstract, netlist, GDS, Liberty and SPEF for each
# corner, Liberty of the scan ports in shift, and the SDC of each mode, all under $(BUILD)/handoff
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SDC_PREFIX ?= constraints/$(TOP)

# Arguments: layout folder, and the environment of its layout stages
define handoff_views
	rm -rf $(1)/handoff $(1)/handoff_work
	mkdir -p $(1)/handoff $(1)/handoff_work
	for mode in $(HANDOFF_MODES); do \
	  grep -v '^set_driving_cell' $(HANDOFF_SDC_PREFIX)_$$mode.sdc > $(1)/handoff_work/$(TOP)_$${mode}_model.sdc; \
	  env $(2) HANDOFF_CORNER=slow HANDOFF_MODE=$$mode HANDOFF_VIEW=sdc HANDOFF_SDC=$(HANDOFF_SDC_PREFIX)_$$mode.sdc \
	    $(LAYOUT) flow/handoff.tcl > $(1)/handoff_work/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(1)/handoff_work/sdc_$$mode.log; exit 1; }; \
	  test -s $(1)/handoff/$(TOP)_$$mode.sdc; \
	done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(1)/handoff_work/$${mode}_$$corner.log; \
	  env $(2) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_VIEW=model \
	    $(LAYOUT) flow/handoff.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done; done
	cp $(1)/6_final.gds $(1)/handoff/$(TOP).gds
	cp $(1)/6_final.def $(1)/handoff/$(TOP).def
	cp $(1)/6_final.odb $(1)/handoff/$(TOP).odb
	cp $(BUILD)/reports/west_pin_order.txt $(BUILD)/reports/spare_cells.txt $(1)/handoff/
	ls -l $(1)/handoff
endef

handoff: $(FINAL) $(FINAL_GDS)
	$(call handoff_views,$(BUILD),$(LAYOUT_ENV))

check-floorplan: $(PLACED)
	env $(LAYOUT_ENV) $(LAYOUT) scripts/check_floorplan.tcl

# The floorplan check must reject a bank turned to face away from its channel
check-floorplan-bad: $(PLACED)
	mkdir -p $(BUILD)/cases
	env $(LAYOUT_ENV) $(LAYOUT) tests/cases/bad_floorplan/turn_bank.tcl > $(BUILD)/cases/turn_bank.log 2>&1
	! env $(LAYOUT_ENV) FLOORPLAN_CHECK_DB=$(BUILD)/cases/bad_floorplan.odb $(LAYOUT) \
	  scripts/check_floorplan.tcl > $(BUILD)/cases/bad_floorplan.log 2>&1
	grep -q 'FAIL: u_grid.u_bank2 is MX' $(BUILD)/cases/bad_floorplan.log

# Reference model tests, and the committed vectors against a fresh generation
vectors:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/gen_vectors.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).bench

# Rounding revision
# The base RTL stays as frozen. The revision's RTL is a copy with the patch in eco/ applied.
ECO_BUILD := build/$(TOP)_eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_PATCH := eco/wb_round.patch
ECO_CONFIG := signoff/$(TOP)_eco.toml

$(ECO_BUILD)/rtl.sha256: FORCE
	$(call write_hash,$@,$(RTL_FILES) $(ECO_PATCH),,$(ECO_RTL)/applied.txt)

$(ECO_RTL)/applied.txt: $(ECO_BUILD)/rtl.sha256
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	patch --batch --forward -d $(ECO_BUILD) -p1 < $(ECO_PATCH) > $@

eco-rtl: $(ECO_RTL)/applied.txt

# The patch may touch only the blend path and the register file, and add the rounding module
eco-diff-check: eco-rtl
	diff -rq rtl $(ECO_RTL) | sort > $(ECO_BUILD)/rtl_changes.txt || true
	printf '%s\n' "Files rtl/tern_grid_blend.sv and $(ECO_RTL)/tern_grid_blend.sv differ" \
	  "Files rtl/tern_regfile.sv and $(ECO_RTL)/tern_regfile.sv differ" \
	  "Only in $(ECO_RTL): applied.txt" "Only in $(ECO_RTL): tern_wb_round.sv" | sort > $(ECO_BUILD)/rtl_expected.txt
	diff $(ECO_BUILD)/rtl_expected.txt $(ECO_BUILD)/rtl_changes.txt

ECO_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench-eco: eco-rtl
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only $(ECO_BENCH_CHECKS) --out build/signoff/$(TOP)_eco.bench

# The revision's own synthesis is the reference netlist of its sign-off. Its layout is the ECO
# on the base revision's routed database, never a new run of the stages.
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES)) $(ECO_RTL)/tern_wb_round.sv
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_DELTA_DIR := $(ECO_BUILD)/delta
ECO_DELTA := $(ECO_DELTA_DIR)/tern_wb_round_delta.v
ECO_DELTA_FILES = $(ECO_RTL)/tern_wb_round.sv eco/wb_round_delta.sv
ECO_DELTA_SDC := constraints/tern_wb_round_delta.sdc
ECO_FINAL := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v
ECO_GDS := $(ECO_BUILD)/6_final.gds
ECO_PICTURE := $(ECO_BUILD)/reports/6_final.png
ECO_EQ_PASS := $(ECO_BUILD)/eq/passed.txt
ECO_LAYOUT_ENV = FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD) ECO_NETLIST=$(ECO_DELTA) SDC_FUNC=$(SDC_FUNC) \
	SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_RTL)/applied.txt FORCE
	$(call write_hash,$@,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FUNC),$(NUM_ORDERS) $(SYNTH_VERSION),$(ECO_NETLIST))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	$(call SYNTH_RUN,$(ECO_SYNTH_DIR)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/summary.txt

$(ECO_DELTA_DIR)/inputs.sha256: $(ECO_RTL)/applied.txt FORCE
	$(call write_hash,$@,$(ECO_DELTA_FILES) $(ECO_DELTA_SDC) $(ECO_SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION),$(ECO_DELTA))

$(ECO_DELTA): $(ECO_DELTA_DIR)/inputs.sha256
	$(call ECO_SYNTH_RUN,$(ECO_DELTA_DIR),$(ECO_DELTA_FILES),$(ECO_DELTA_SDC)) > $(ECO_DELTA_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_DELTA_DIR)/synth.log; exit 1; }
	test -s $@

$(ECO_BUILD)/eco.sha256: $(FINAL) $(ECO_DELTA) FORCE
	$(call write_hash,$@,$(BUILD)/6_final.odb $(BUILD)/reports/capped_regions.txt $(BUILD)/reports/scan_chains.txt \
	  $(ECO_DELTA) flow/eco_wb_round.tcl $(FLOW_COMMON) $(SDC_FUNC) tools/tools.mk,$(LAYOUT_VERSION),$(ECO_FINAL))

$(ECO_FINAL) &: $(ECO_BUILD)/eco.sha256
	rm -f $(ECO_FINAL)
	env $(ECO_LAYOUT_ENV) $(LAYOUT) flow/eco_wb_round.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -n 40 $(ECO_BUILD)/eco.log; exit 1; }
	for file in $(ECO_FINAL); do test -s $$file; done
	grep '^ECO:' $(ECO_BUILD)/eco.log
	cat $(ECO_BUILD)/reports/eco_timing_summary.txt
	head -n 1 $(ECO_BUILD)/reports/eco_cells.txt

$(ECO_BUILD)/gds.sha256: $(ECO_FINAL) FORCE
	$(call write_hash,$@,$(ECO_BUILD)/6_final.def flow/stream_gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_TECH) $(GDS_MAP) tools/tools.mk,$(GDS_VERSION),$(ECO_GDS))

$(ECO_GDS): $(ECO_BUILD)/gds.sha256
	rm -f $@
	$(GDS_PYTHON) flow/stream_gds.py --def $(ECO_BUILD)/6_final.def --top $(TOP) --tech $(GDS_TECH) --map $(GDS_MAP) \
	  --lef $(GDS_LEFS) --cells $(GDS_CELLS) --out $@ > $(ECO_BUILD)/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/gds.log; exit 1; }
	test -s $@

$(ECO_BUILD)/picture.sha256: $(ECO_FINAL) FORCE
	$(call write_hash,$@,$(ECO_BUILD)/6_final.def flow/picture.tcl flow/settings.tcl tools/tools.mk,,$(ECO_PICTURE))

$(ECO_PICTURE): $(ECO_BUILD)/picture.sha256
	env FLOW_BUILD=$(ECO_BUILD) PICTURE_STAGE=6_final $(PICTURE) flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || { tail -n 20 $(ECO_BUILD)/picture.log; exit 1; }
	test -s $@

eco-layout: $(ECO_GDS) $(ECO_PICTURE)

# The routed ECO netlist against the patched RTL, in two proofs: the revision's synthesis
# against its RTL, with the synthesis stages as hints, and the routed netlist against that
# synthesis, register by register.
$(ECO_BUILD)/eq.sha256: $(ECO_FINAL) $(ECO_NETLIST) FORCE
	$(call write_hash,$@,$(ECO_BUILD)/6_final.v $(ECO_NETLIST) $(ECO_RTL_FILES) $(EQ_JOB_SCRIPT) $(EQ_PAIR_JOB_SCRIPT) tools/tools.mk,$(NUM_ORDERS) $(EQ_VERSION) $(SYNTH_VERSION),$(ECO_EQ_PASS))

$(ECO_EQ_PASS): $(ECO_BUILD)/eq.sha256
	rm -rf $(ECO_BUILD)/eq
	mkdir -p $(ECO_BUILD)/eq/rtl/in $(ECO_BUILD)/eq/layout
	$(call EQ_REFERENCE,$(ECO_BUILD)/eq/rtl/in) $(ECO_RTL_FILES) > $(ECO_BUILD)/eq/rtl/reference.log 2>&1 \
	  || { cat $(ECO_BUILD)/eq/rtl/reference.log; exit 1; }
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_BUILD)/eq/rtl/in/stages
	$(EQ_JOB) $(ECO_NETLIST) $(ECO_BUILD)/eq/rtl $(TOP) "core_clk apb_pclk" $(EQ_BUDGET_S) $(THREADS)
	cd "$$(realpath $(ECO_BUILD)/eq/rtl)" && { $(EQ_RUN) || { tail -n 20 run.log; exit 1; }; }
	$(EQ_PAIR_JOB) $(ECO_NETLIST) $(ECO_BUILD)/6_final.v $(ECO_BUILD)/eq/layout $(TOP) "core_clk apb_pclk" $(EQ_BUDGET_S) $(THREADS)
	cd "$$(realpath $(ECO_BUILD)/eq/layout)" && { $(EQ_RUN) || { tail -n 20 run.log; exit 1; }; }
	cat $(ECO_BUILD)/eq/rtl/passed.txt $(ECO_BUILD)/eq/layout/passed.txt > $@

eco-eq: $(ECO_EQ_PASS)

eco-handoff: $(ECO_FINAL) $(ECO_GDS)
	$(call handoff_views,$(ECO_BUILD),$(ECO_LAYOUT_ENV))

# Room in the regions the ECO used, on the base layout and after the change
eco-room: $(ECO_FINAL)
	boxes=$$(awk '!/^#/ && NF == 5 {print "--box", $$1, $$2, $$3, $$4, $$5}' $(ECO_BUILD)/reports/eco_boxes.txt); \
	test -n "$$boxes" || { echo "no ECO boxes in $(ECO_BUILD)/reports/eco_boxes.txt"; exit 1; }; \
	for layout in $(BUILD) $(ECO_BUILD); do \
	  python3 scripts/region_room.py $$layout/6_final.def --regions $(BUILD)/reports/capped_regions.txt \
	    $$boxes --only write-back_stage --only register_file \
	    --only eco_write_back_stage --only eco_register_file > $$layout/reports/eco_room.txt \
	    || { cat $$layout/reports/eco_room.txt; exit 1; }; \
	done
	@echo "== before the ECO"; cat $(BUILD)/reports/eco_room.txt
	@echo "== after the ECO"; cat $(ECO_BUILD)/reports/eco_room.txt

# Frame-enable revision
# Its RTL is the rounding revision's with a second patch. Its layout is a metal-only ECO on the
# rounding revision's routed layout, made from spare cells: the netlist edit, the cut of the
# branches to pins that left their nets, and the route of the new branches, each a step of its own.
METAL_BUILD := build/$(TOP)_metal
METAL_RTL := $(METAL_BUILD)/rtl
METAL_PATCH := eco/frame_enable.patch
METAL_PAIRS := eco/frame_enable_pairs.txt
METAL_CONFIG := signoff/$(TOP)_metal.toml
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_RTL)/%,$(RTL_FILES)) $(METAL_RTL)/tern_wb_round.sv
METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_EDIT := $(METAL_BUILD)/eco_netlist.def $(METAL_BUILD)/eco_removed_pins.txt $(METAL_BUILD)/eco_touched_nets.txt
METAL_TRIMMED := $(METAL_BUILD)/eco_trimmed.def
METAL_FINAL := $(METAL_BUILD)/6_final.odb $(METAL_BUILD)/6_final.def $(METAL_BUILD)/6_final.v
METAL_GDS := $(METAL_BUILD)/6_final.gds
METAL_PICTURE := $(METAL_BUILD)/reports/6_final.png
METAL_LAYERS := $(METAL_BUILD)/reports/eco_layers.txt
METAL_EQ_PASS := $(METAL_BUILD)/eq/passed.txt
METAL_LAYOUT_ENV = FLOW_BUILD=$(METAL_BUILD) ECO_BASE=$(ECO_BUILD) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	THREADS=$(THREADS)
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef

$(METAL_BUILD)/rtl.sha256: FORCE
	$(call write_hash,$@,$(RTL_FILES) $(ECO_PATCH) $(METAL_PATCH),,$(METAL_RTL)/applied.txt)

$(METAL_RTL)/applied.txt: $(METAL_BUILD)/rtl.sha256
	rm -rf $(METAL_RTL)
	mkdir -p $(METAL_RTL)
	cp $(RTL_FILES) $(METAL_RTL)/
	patch --batch --forward -d $(METAL_BUILD) -p1 < $(ECO_PATCH) > $@
	patch --batch --forward -d $(METAL_BUILD) -p1 < $(METAL_PATCH) >> $@

metal-rtl: $(METAL_RTL)/applied.txt

# The second patch may touch only the predistorter and the register file
metal-diff-check: metal-rtl eco-rtl
	diff -rq $(ECO_RTL) $(METAL_RTL) | sort > $(METAL_BUILD)/rtl_changes.txt || true
	printf '%s\n' "Files $(ECO_RTL)/applied.txt and $(METAL_RTL)/applied.txt differ" \
	  "Files $(ECO_RTL)/tern_fpd.sv and $(METAL_RTL)/tern_fpd.sv differ" \
	  "Files $(ECO_RTL)/tern_regfile.sv and $(METAL_RTL)/tern_regfile.sv differ" | sort > $(METAL_BUILD)/rtl_expected.txt
	diff $(METAL_BUILD)/rtl_expected.txt $(METAL_BUILD)/rtl_changes.txt

bench-metal: metal-rtl
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP)_metal.bench

# The revision's own synthesis is the reference netlist of its sign-off and of its proofs.
$(METAL_SYNTH_DIR)/inputs.sha256: $(METAL_RTL)/applied.txt FORCE
	$(call write_hash,$@,$(METAL_RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FUNC),$(NUM_ORDERS) $(SYNTH_VERSION),$(METAL_NETLIST))

$(METAL_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha256
	rm -rf $(METAL_SYNTH_DIR)/stages
	printf '%s\n' $(METAL_RTL_FILES) > $(METAL_SYNTH_DIR)/files.f
	$(call SYNTH_RUN,$(METAL_SYNTH_DIR)) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	cat $(METAL_SYNTH_DIR)/summary.txt

metal-synth: $(METAL_NETLIST)

$(METAL_BUILD)/edit.sha256: $(ECO_FINAL) FORCE
	$(call write_hash,$@,$(ECO_BUILD)/6_final.odb flow/eco_frame_enable.tcl $(FLOW_COMMON) $(SDC_FUNC) tools/tools.mk,$(LAYOUT_VERSION),$(METAL_EDIT))

$(METAL_EDIT) &: $(METAL_BUILD)/edit.sha256
	rm -f $(METAL_EDIT)
	env $(METAL_LAYOUT_ENV) $(LAYOUT) flow/eco_frame_enable.tcl > $(METAL_BUILD)/eco.log 2>&1 || { tail -n 40 $(METAL_BUILD)/eco.log; exit 1; }
	grep '^ECO:' $(METAL_BUILD)/eco.log

$(METAL_TRIMMED): $(METAL_EDIT) flow/trim_stubs.py
	python3 flow/trim_stubs.py --def $(METAL_BUILD)/eco_netlist.def --removed $(METAL_BUILD)/eco_removed_pins.txt \
	  --lef $(TECH_LEF) --held-from Via3 --out $@

$(METAL_BUILD)/route.sha256: $(METAL_TRIMMED) FORCE
	$(call write_hash,$@,$(METAL_TRIMMED) $(METAL_BUILD)/eco_touched_nets.txt flow/eco_frame_enable_route.tcl $(FLOW_COMMON) \
	  $(SDC_FUNC) tools/tools.mk,$(LAYOUT_VERSION),$(METAL_FINAL))

$(METAL_FINAL) &: $(METAL_BUILD)/route.sha256
	rm -f $(METAL_FINAL)
	env $(METAL_LAYOUT_ENV) $(LAYOUT) flow/eco_frame_enable_route.tcl > $(METAL_BUILD)/route.log 2>&1 \
	  || { tail -n 40 $(METAL_BUILD)/route.log; exit 1; }
	for file in $(METAL_FINAL); do test -s $$file; done
	grep '^ECO route:' $(METAL_BUILD)/route.log
	cat $(METAL_BUILD)/reports/eco_timing_summary.txt
	env SPARE_CHECK_DB=$(METAL_BUILD)/6_final.odb SPARE_LIST=$(BUILD)/reports/spare_cells.txt \
	  $(LAYOUT) scripts/check_spares.tcl > $(METAL_BUILD)/spare_check.log 2>&1 || { grep FAIL $(METAL_BUILD)/spare_check.log; exit 1; }

# Layers whose wiring changed against the rounding revision's layout
$(METAL_LAYERS): $(METAL_FINAL) scripts/layer_diff.py
	python3 scripts/layer_diff.py --start $(ECO_BUILD)/6_final.def --result $(METAL_BUILD)/6_final.def --lef $(TECH_LEF) \
	  --out $@

$(METAL_BUILD)/gds.sha256: $(METAL_FINAL) FORCE
	$(call write_hash,$@,$(METAL_BUILD)/6_final.def flow/stream_gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_TECH) $(GDS_MAP) tools/tools.mk,$(GDS_VERSION),$(METAL_GDS))

$(METAL_GDS): $(METAL_BUILD)/gds.sha256
	rm -f $@
	$(GDS_PYTHON) flow/stream_gds.py --def $(METAL_BUILD)/6_final.def --top $(TOP) --tech $(GDS_TECH) --map $(GDS_MAP) \
	  --lef $(GDS_LEFS) --cells $(GDS_CELLS) --out $@ > $(METAL_BUILD)/gds.log 2>&1 || { tail -n 20 $(METAL_BUILD)/gds.log; exit 1; }
	test -s $@

$(METAL_BUILD)/picture.sha256: $(METAL_FINAL) FORCE
	$(call write_hash,$@,$(METAL_BUILD)/6_final.def flow/picture.tcl flow/settings.tcl tools/tools.mk,,$(METAL_PICTURE))

$(METAL_PICTURE): $(METAL_BUILD)/picture.sha256
	env FLOW_BUILD=$(METAL_BUILD) PICTURE_STAGE=6_final $(PICTURE) flow/picture.tcl > $(METAL_BUILD)/picture.log 2>&1 || { tail -n 20 $(METAL_BUILD)/picture.log; exit 1; }
	test -s $@

metal-layout: $(METAL_GDS) $(METAL_PICTURE) $(METAL_LAYERS)
	cat $(METAL_LAYERS)

# The routed netlist against the patched RTL, as for the rounding revision, with the used spare
# flop paired with its RTL register by the pairs file
$(METAL_BUILD)/eq.sha256: $(METAL_FINAL) $(METAL_NETLIST) FORCE
	$(call write_hash,$@,$(METAL_BUILD)/6_final.v $(METAL_NETLIST) $(METAL_RTL_FILES) $(METAL_PAIRS) $(EQ_JOB_SCRIPT) \
	  $(EQ_PAIR_JOB_SCRIPT) tools/tools.mk,$(NUM_ORDERS) $(EQ_VERSION) $(SYNTH_VERSION),$(METAL_EQ_PASS))

$(METAL_EQ_PASS): $(METAL_BUILD)/eq.sha256
	rm -rf $(METAL_BUILD)/eq
	mkdir -p $(METAL_BUILD)/eq/rtl/in $(METAL_BUILD)/eq/layout
	$(call EQ_REFERENCE,$(METAL_BUILD)/eq/rtl/in) $(METAL_RTL_FILES) > $(METAL_BUILD)/eq/rtl/reference.log 2>&1 \
	  || { cat $(METAL_BUILD)/eq/rtl/reference.log; exit 1; }
	cp -r $(METAL_SYNTH_DIR)/stages $(METAL_BUILD)/eq/rtl/in/stages
	$(EQ_JOB) $(METAL_NETLIST) $(METAL_BUILD)/eq/rtl $(TOP) "core_clk apb_pclk" $(EQ_BUDGET_S) $(THREADS)
	cd "$$(realpath $(METAL_BUILD)/eq/rtl)" && { $(EQ_RUN) || { tail -n 20 run.log; exit 1; }; }
	$(EQ_PAIR_JOB) $(METAL_NETLIST) $(METAL_BUILD)/6_final.v $(METAL_BUILD)/eq/layout $(TOP) "core_clk apb_pclk" \
	  $(EQ_BUDGET_S) $(THREADS) $(METAL_PAIRS)
	cd "$$(realpath $(METAL_BUILD)/eq/layout)" && { $(EQ_RUN) || { tail -n 20 run.log; exit 1; }; }
	cat $(METAL_BUILD)/eq/rtl/passed.txt $(METAL_BUILD)/eq/layout/passed.txt > $@

metal-eq: $(METAL_EQ_PASS)

metal-handoff: $(METAL_FINAL) $(METAL_GDS)
	$(call handoff_views,$(METAL_BUILD),$(METAL_LAYOUT_ENV))

# 150 MHz grade
# The frame-enable function at a 6.666 ns core clock, hardened from its RTL as a layout of its
# own on the base revision's die, pins, macro rows and power grid. Its targets are the base
# revision's, run on the grade's build folder, RTL copy, constraints and flow settings.
GRADE_BUILD := build/$(TOP)_150
GRADE_RTL := $(GRADE_BUILD)/rtl
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_RTL)/%,$(RTL_FILES)) $(GRADE_RTL)/tern_wb_round.sv
GRADE_CONFIG := signoff/$(TOP)_150.toml
GRADE_VARS = BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL_FILES)" DESIGN_JSON=design_150.json \
	SIGNOFF_CONFIG=$(GRADE_CONFIG) SDC_FUNC=constraints/$(TOP)_150_func.sdc SDC_SHIFT=constraints/$(TOP)_150_shift.sdc \
	CAPTURE_SDC=constraints/$(TOP)_150_capture.sdc HANDOFF_SDC_PREFIX=constraints/$(TOP)_150 \
	FLOW_GRADE_SETTINGS=flow/grade_150.tcl SPARE_LIST=$(GRADE_BUILD)/reports/spare_cells.txt OUTLINE_TOLERANCE=1.0 \
	SYNTH_CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	POWER_RECOVERY=1
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

# The grade alone gates idle free-running groups, in two patches on the frame-enable RTL. The
# first gates registers that hold their value while the gate is off, the second memory pin
# registers and what follows them. A copy with the first patch alone is kept for the proofs.
IDLE_HOLD_PATCH := eco/idle_hold.patch
IDLE_PINS_PATCH := eco/idle_pins.patch
GRADE_HOLD_RTL := $(GRADE_BUILD)/rtl_hold

$(GRADE_BUILD)/rtl.sha256: FORCE
	$(call write_hash,$@,$(RTL_FILES) $(ECO_PATCH) $(METAL_PATCH) $(IDLE_HOLD_PATCH) $(IDLE_PINS_PATCH),,$(GRADE_RTL)/applied.txt)

$(GRADE_RTL)/applied.txt: $(GRADE_BUILD)/rtl.sha256
	rm -rf $(GRADE_RTL) $(GRADE_HOLD_RTL)
	mkdir -p $(GRADE_RTL)
	cp $(RTL_FILES) $(GRADE_RTL)/
	patch --batch --forward -d $(GRADE_BUILD) -p1 < $(ECO_PATCH) > $@
	patch --batch --forward -d $(GRADE_BUILD) -p1 < $(METAL_PATCH) >> $@
	patch --batch --forward -d $(GRADE_BUILD) -p1 < $(IDLE_HOLD_PATCH) >> $@
	cp -r $(GRADE_RTL) $(GRADE_HOLD_RTL)
	patch --batch --forward -d $(GRADE_BUILD) -p1 < $(IDLE_PINS_PATCH) >> $@

.PHONY: grade-rtl grade-synth grade-place grade-layout grade-eq grade-handoff grade-early bench-grade signoff-grade
.PHONY: own-checks-grade
grade-rtl: $(GRADE_RTL)/applied.txt

grade-synth grade-place grade-layout grade-eq grade-handoff grade-early: grade-rtl
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

bench-grade: grade-rtl
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP)_150.bench

signoff-grade: grade-rtl
	$(GRADE_MAKE) signoff-level SIGNOFF_LOG=build/signoff_grade.log

# Enable and load duty of the grade's clock gates and free-running groups in the workload
.PHONY: grade-duty
grade-duty: grade-rtl
	$(GRADE_MAKE) enable-duty DUTY_PERIOD=6.666 CHECKS_OUT=$(GRADE_BUILD)/checks

# Proofs of the idle clock gates
# Each line of the list names a unit and its proof. A paired proof compares the copy with the
# holding gates against the frame-enable RTL register by register. An unpaired proof compares
# the full grade RTL with it at the unit's ports from the reset on, with both memory wrappers
# swapped for proof views that mask the macro pins while the memory is not enabled.
IDLE_PROOFS := eco/idle_proofs.txt
IDLE_EQ := $(GRADE_BUILD)/idle_eq
PROOF_SRAMS := eco/proof/tern_sram_256x32.sv eco/proof/tern_sram_64x64.sv
PROOF_BOXES := eco/proof/kit_boxes.sv
UNPAIRED_PROOF := scripts/unpaired_proof.sh
UNPAIRED_LIMIT_S ?= 900

$(IDLE_EQ)/inputs.sha256: $(METAL_RTL)/applied.txt $(GRADE_RTL)/applied.txt FORCE
	$(call write_hash,$@,$(IDLE_PROOFS) $(METAL_RTL)/*.sv $(GRADE_HOLD_RTL)/*.sv $(GRADE_RTL)/*.sv $(PROOF_SRAMS) \
	  $(PROOF_BOXES) $(UNPAIRED_PROOF) scripts/unpaired_model.py $(IDLE_EQ_SYNTH_SCRIPT) $(IDLE_EQ_JOB_SCRIPT) tools/tools.mk,\
	  $(NUM_ORDERS) $(EQ_VERSION) $(SYNTH_VERSION) $(shell yosys -V 2>/dev/null),$(IDLE_EQ)/passed.txt)

# The list is read in full before the first proof, and every proof runs even after one failed.
# A paired proof runs in the equivalence checker. An unpaired one, which the checker left
# undecided on both units after 840 s, runs in Yosys and ABC, with the unchanged submodules that
# its line names after the case kept as black boxes. A proof passes only on an equivalent verdict.
$(IDLE_EQ)/passed.txt: $(IDLE_EQ)/inputs.sha256
	find $(IDLE_EQ) -mindepth 1 -not -name inputs.sha256 -delete
	grep -v -E '^[[:space:]]*(#|$$)' $(IDLE_PROOFS) > $(IDLE_EQ)/jobs.txt || true
	test -s $(IDLE_EQ)/jobs.txt || { echo "FAIL: $(IDLE_PROOFS) lists no proof"; exit 1; }
	while read -r module case boxes; do \
	  [[ "$$module" =~ ^[A-Za-z_][A-Za-z0-9_]*$$ && "$$case" =~ ^(paired|unpaired)$$ ]] \
	    && [[ $$case = unpaired || -z "$$boxes" ]] && [[ "$$boxes" =~ ^[A-Za-z0-9_\ ]*$$ ]] \
	    || { echo "FAIL: $(IDLE_PROOFS): unparsed line '$$module $$case $$boxes'"; exit 1; }; \
	  grep -q -E "^module $$module\b" $(METAL_RTL)/*.sv && grep -q -E "^module $$module\b" $(GRADE_RTL)/*.sv \
	    || { echo "FAIL: $(IDLE_PROOFS): unknown module $$module"; exit 1; }; \
	done < $(IDLE_EQ)/jobs.txt
	test -z "$$(awk '{print $$1, $$2}' $(IDLE_EQ)/jobs.txt | sort | uniq -d)" \
	  || { echo "FAIL: $(IDLE_PROOFS) lists a proof twice"; exit 1; }
	failed=0; \
	while read -r module case boxes <&3; do \
	  dir=$(IDLE_EQ)/$${module}_$$case; mkdir -p $$dir/in; \
	  parameters=""; \
	  if grep -l -E "^module $$module\b" $(METAL_RTL)/*.sv | xargs grep -q -E 'parameter +int +NUM_ORDERS\b'; then \
	    parameters="NUM_ORDERS=$(NUM_ORDERS)"; \
	  fi; \
	  start=$$(date +%s.%N); status=0; verdict=""; \
	  if [ $$case = paired ]; then \
	    ls $(METAL_RTL)/*.sv > $$dir/golden.f; ls $(GRADE_HOLD_RTL)/*.sv > $$dir/candidate.f; \
	    if ! $(call IDLE_EQ_REFERENCE,$$dir/in,$$module,$$dir/golden.f,$$parameters) > $$dir/reference.log 2>&1; then \
	      tail -n 20 $$dir/reference.log; status=-; verdict=no-reference; \
	    elif ! $(call IDLE_EQ_SYNTH,$$dir/in,$$module,$$dir/candidate.f,$$parameters) > $$dir/synth.log 2>&1; then \
	      tail -n 20 $$dir/synth.log; status=-; verdict=no-synthesis; \
	    else \
	      $(IDLE_EQ_JOB) $$dir $$module $$case $(IDLE_EQ_BUDGET_S) $(THREADS); \
	      ( cd "$$(realpath $$dir)" && $(IDLE_EQ_RUN) ) || status=$$?; \
	      verdict=$$(grep -m 1 -o 'Verdict: [A-Z-]*' $$dir/run.log | cut -d ' ' -f 2 || true); \
	      if [ $$status -eq 124 ]; then verdict=timeout; fi; \
	      grep -m 1 'Verdict:' $$dir/run.log || true; \
	    fi; \
	    passed=$$( [ "$$status" = 0 ] && grep -q 'Verdict: EQUIVALENT' $$dir/run.log && echo yes || true ); \
	  else \
	    for list in golden candidate; do \
	      rtl=$(METAL_RTL); [ $$list = candidate ] && rtl=$(GRADE_RTL); \
	      { ls $$(realpath $$rtl)/*.sv | grep -v -E '/tern_sram_[0-9x]+\.sv$$'; realpath $(PROOF_SRAMS) $(PROOF_BOXES); } > $$dir/$$list.f; \
	    done; \
	    $(UNPAIRED_PROOF) $$dir/work $$module "$$parameters" $$dir/golden.f $$dir/candidate.f $(UNPAIRED_LIMIT_S) "$$boxes" \
	      > $$dir/run.log 2>&1 || status=$$?; \
	    grep -v '^Warning' $$dir/run.log | tail -n 3; \
	    verdict=$$(grep -o -m 1 -E 'Networks are [a-zA-Z ]+|no answer' $$dir/run.log | sed 's/Networks are //' | tr 'a-z ' 'A-Z-' || true); \
	    passed=$$( [ "$$status" = 0 ] && grep -q '^Networks are equivalent' $$dir/work/prove.log && echo yes || true ); \
	  fi; \
	  wall=$$(awk "BEGIN {printf \"%.0f\", $$(date +%s.%N) - $$start}"); \
	  printf '%-16s %-9s %-16s exit %-3s %6s s  %s\n' $$module $$case "$${verdict:-none}" $$status $$wall "$$boxes" >> $(IDLE_EQ)/summary.txt; \
	  if [ -n "$$passed" ]; then \
	    echo "PASS: $$module $$case"; \
	  else \
	    echo "FAIL: $$module $$case: $${verdict:-no verdict}, exit $$status, log $$dir/run.log"; failed=1; \
	  fi; \
	done 3< $(IDLE_EQ)/jobs.txt; \
	cat $(IDLE_EQ)/summary.txt; \
	test $$failed -eq 0
	cp $(IDLE_EQ)/summary.txt $@

.PHONY: grade-idle-eq idle-eq-selftest
grade-idle-eq: $(IDLE_EQ)/passed.txt

# Each bad patch misses one load of its group and must end not equivalent: the hold patch in
# the paired proof and the pins patch in the unpaired one, each in a build folder of its own.
# The pins case takes a good hold patch, so that only its own fault can fail it.
IDLE_CASES := tests/cases/idle_proofs
IDLE_SELFTEST := build/$(TOP)_150_idle_cases

idle-eq-selftest:
	@mkdir -p $(CHECKS_OUT)/bad
	$(call expect_failure,idle_bad_hold,grade-idle-eq GRADE_BUILD=$(IDLE_SELFTEST)/bad_hold \
	  IDLE_HOLD_PATCH=$(IDLE_CASES)/bad_hold.patch IDLE_PINS_PATCH=$(IDLE_CASES)/bad_pins.patch \
	  IDLE_PROOFS=$(IDLE_CASES)/capture_paired.txt,\
	  FAIL: tern_capture paired: NOT-EQUIVALENT$(comma) exit 1$(comma))
	$(call expect_failure,idle_bad_pins,grade-idle-eq GRADE_BUILD=$(IDLE_SELFTEST)/bad_pins \
	  IDLE_HOLD_PATCH=$(IDLE_CASES)/good_hold.patch IDLE_PINS_PATCH=$(IDLE_CASES)/bad_pins.patch \
	  IDLE_PROOFS=$(IDLE_CASES)/capture_unpaired.txt,\
	  FAIL: tern_capture unpaired: NOT-EQUIVALENT$(comma) exit 1$(comma))
	$(call expect_failure,idle_bad_list,grade-idle-eq GRADE_BUILD=$(IDLE_SELFTEST)/bad_list \
	  IDLE_HOLD_PATCH=$(IDLE_CASES)/bad_hold.patch IDLE_PINS_PATCH=$(IDLE_CASES)/bad_pins.patch \
	  IDLE_PROOFS=$(IDLE_CASES)/unknown_module.txt,\
	  FAIL: $(IDLE_CASES)/unknown_module.txt: unknown module tern_capture_unit)
	@echo "the idle clock gate proofs failed on every bad input as expected"

# The grade's own checks, and its floorplan held to the targets and to the base revision's layout.
# Its SDC sets a clock-path slew limit, which every pin of its trees must meet.
own-checks-grade: grade-rtl
	status=0; $(GRADE_MAKE) own-checks CHECKS_OUT=$(GRADE_BUILD)/checks || status=1; \
	echo "== clock-slew"; $(GRADE_MAKE) clock-slew CHECKS_OUT=$(GRADE_BUILD)/checks || status=1; \
	echo "== gate-slack"; $(GRADE_MAKE) gate-slack CHECKS_OUT=$(GRADE_BUILD)/checks || status=1; \
	echo "== check-same-floorplan"; $(GRADE_MAKE) check-same-floorplan CHECKS_OUT=$(GRADE_BUILD)/checks || status=1; \
	echo "== check-floorplan"; $(GRADE_MAKE) check-floorplan || status=1; \
	exit $$status

# Compact derivative
# The grade's RTL (rounding, frame-enable and idle-gate patches) hardened at the 7.30 ns core
# clock on a die of its own, 1089.60 x 1634.40 um. Its targets are the base revision's, run on its
# own build folder, RTL copy, constraints and flow settings. The released levels keep their
# outline, and nothing here is read by them.
COMPACT_BUILD := build/$(TOP)_compact
COMPACT_RTL := $(COMPACT_BUILD)/rtl
COMPACT_RTL_FILES := $(patsubst rtl/%,$(COMPACT_RTL)/%,$(RTL_FILES)) $(COMPACT_RTL)/tern_wb_round.sv
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
COMPACT_VARS = BUILD=$(COMPACT_BUILD) RTL_FILES="$(COMPACT_RTL_FILES)" DESIGN_JSON=design_compact.json \
	SIGNOFF_CONFIG=$(COMPACT_CONFIG) SDC_FUNC=constraints/$(TOP)_compact_func.sdc \
	SDC_SHIFT=constraints/$(TOP)_compact_shift.sdc CAPTURE_SDC=constraints/$(TOP)_compact_capture.sdc \
	HANDOFF_SDC_PREFIX=constraints/$(TOP)_compact FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) \
	SPARE_LIST=$(COMPACT_BUILD)/reports/spare_cells.txt OUTLINE_TOLERANCE=1.0 \
	OUTLINE_TARGETS="1089.60 1634.40 62.6" FLOORPLAN_LEVEL=compact \
	WEST_PINS_DOC=doc/west_pins_compact.rst WEST_PINS_RUN=$(COMPACT_PINS_RUN) WEST_PINS_TARGET=compact-west-pins-doc \
	WEST_PINS_TITLE="West-edge pins of the compact derivative" \
	SYNTH_CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)
# Flow settings of the derivative; a run record's floorplan attempt names its own file here
COMPACT_SETTINGS ?= flow/compact.tcl
# The run whose floorplan gives the derivative's west pin page
COMPACT_PINS_RUN := r22

$(COMPACT_BUILD)/rtl.sha256: FORCE
	$(call write_hash,$@,$(RTL_FILES) $(ECO_PATCH) $(METAL_PATCH) $(IDLE_HOLD_PATCH) $(IDLE_PINS_PATCH),,$(COMPACT_RTL)/applied.txt)

# The same three patches as the grade's, in the same order
$(COMPACT_RTL)/applied.txt: $(COMPACT_BUILD)/rtl.sha256
	rm -rf $(COMPACT_RTL)
	mkdir -p $(COMPACT_RTL)
	cp $(RTL_FILES) $(COMPACT_RTL)/
	patch --batch --forward -d $(COMPACT_BUILD) -p1 < $(ECO_PATCH) > $@
	patch --batch --forward -d $(COMPACT_BUILD) -p1 < $(METAL_PATCH) >> $@
	patch --batch --forward -d $(COMPACT_BUILD) -p1 < $(IDLE_HOLD_PATCH) >> $@
	patch --batch --forward -d $(COMPACT_BUILD) -p1 < $(IDLE_PINS_PATCH) >> $@

.PHONY: compact-rtl compact-synth compact-floorplan compact-place compact-layout compact-eq compact-handoff compact-early
.PHONY: bench-compact signoff-compact own-checks-compact compact-same-rtl compact-same-rtl-bad
.PHONY: compact-floorplan-check compact-floorplan-bad compact-west-pins-doc ci-compact-floorplan
compact-rtl: $(COMPACT_RTL)/applied.txt

compact-synth compact-floorplan compact-place compact-layout compact-eq compact-handoff compact-early: compact-rtl
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

bench-compact: compact-rtl
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(TOP)_compact.bench

signoff-compact: compact-rtl
	$(COMPACT_MAKE) signoff-level SIGNOFF_LOG=build/signoff_compact.log

# The derivative's RTL must be the grade's byte for byte: the same file names, each file equal.
SAME_RTL_REFERENCE ?= $(GRADE_RTL)
compact-same-rtl: compact-rtl grade-rtl
	@cd $(SAME_RTL_REFERENCE) && ls *.sv > $(CURDIR)/$(COMPACT_BUILD)/grade_rtl_files.txt
	@cd $(COMPACT_RTL) && ls *.sv > $(CURDIR)/$(COMPACT_BUILD)/compact_rtl_files.txt
	@cmp -s $(COMPACT_BUILD)/grade_rtl_files.txt $(COMPACT_BUILD)/compact_rtl_files.txt \
	  || { echo "FAIL: the derivative's RTL files differ in name from $(SAME_RTL_REFERENCE)"; exit 1; }
	@status=0; for file in $$(cat $(COMPACT_BUILD)/compact_rtl_files.txt); do \
	  cmp $(COMPACT_RTL)/$$file $(SAME_RTL_REFERENCE)/$$file || { echo "FAIL: $$file differs"; status=1; }; \
	done; test $$status -eq 0
	@echo "PASS: $$(wc -l < $(COMPACT_BUILD)/compact_rtl_files.txt) RTL files equal the grade's byte for byte," \
	  "sha256 of all $$(cat $(COMPACT_RTL)/*.sv | sha256sum | cut -c1-12)"

# The check must fail on an RTL copy with one changed byte.
compact-same-rtl-bad: compact-rtl grade-rtl
	@mkdir -p $(CHECKS_OUT)/bad
	rm -rf $(COMPACT_BUILD)/cases/rtl && mkdir -p $(COMPACT_BUILD)/cases && cp -r $(GRADE_RTL) $(COMPACT_BUILD)/cases/rtl
	sed -i '0,/parameter int NUM_ORDERS = 2/s//parameter int NUM_ORDERS = 3/' $(COMPACT_BUILD)/cases/rtl/$(TOP).sv
	$(call expect_failure,compact_changed_rtl,compact-same-rtl SAME_RTL_REFERENCE=$(COMPACT_BUILD)/cases/rtl,\
	  FAIL: $(TOP).sv differs)

# The derivative's floorplan, held to its own figures, and that check failing on a bad setting
compact-floorplan-check: compact-place
	$(COMPACT_MAKE) check-floorplan

# The bad setting narrows the passage between the macros of a row to 100 um.
compact-floorplan-bad: compact-place
	@mkdir -p $(CHECKS_OUT)/bad
	$(call expect_failure,compact_narrow_passage,check-floorplan $(COMPACT_VARS) \
	  FLOW_GRADE_SETTINGS=tests/cases/bad_floorplan/compact_narrow_passage.tcl,\
	  FAIL: flow setting row_passage is 100.0$(comma) the target is 120.0)

# The derivative's checks on bad inputs: its floorplan check on a narrowed passage, its RTL check
# on a changed byte
.PHONY: compact-checks-bad
compact-checks-bad: compact-floorplan-bad compact-same-rtl-bad

compact-west-pins-doc:
	$(COMPACT_MAKE) west-pins-doc

# The derivative's own checks. Its SDC sets a clock-path slew limit, which every pin of its trees
# must meet.
own-checks-compact: compact-rtl
	status=0; $(COMPACT_MAKE) own-checks CHECKS_OUT=$(COMPACT_BUILD)/checks || status=1; \
	echo "== clock-slew"; $(COMPACT_MAKE) clock-slew CHECKS_OUT=$(COMPACT_BUILD)/checks || status=1; \
	echo "== gate-slack"; $(COMPACT_MAKE) gate-slack CHECKS_OUT=$(COMPACT_BUILD)/checks || status=1; \
	echo "== check-floorplan"; $(COMPACT_MAKE) check-floorplan || status=1; \
	echo "== check-west-pins-doc"; $(COMPACT_MAKE) check-west-pins-doc || status=1; \
	echo "== compact-same-rtl"; $(MAKE) --no-print-directory compact-same-rtl || status=1; \
	exit $$status

# Deep-capture derivative
# The frame-enable function with captures of 1,024 rows on three RM_IHPSG13_1P_1024x32_c2_bm_bist
# memories, hardened at the 7.30 ns core clock on a die of its own, 1334.40 x 2001.60 um. Its RTL
# is the frame-enable revision's with a third patch, and its targets are the base revision's, run
# on its own build folder, RTL copy, constraints and flow settings. The released levels keep
# their RTL and outline, and nothing here is read by them.
DEEP_BUILD := build/$(TOP)_deep
DEEP_RTL := $(DEEP_BUILD)/rtl
DEEP_PATCH := eco/deep_capture.patch
DEEP_MEMORY := RM_IHPSG13_1P_1024x32_c2_bm_bist
DEEP_CONFIG := signoff/$(TOP)_deep.toml
# In the design file's order. deep-rtl holds the list to the frame-enable files and the new wrapper.
DEEP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_deep.json"))["files"]))' 2>/dev/null)
DEEP_EXPECTED_FILES := $(sort $(patsubst rtl/%,$(DEEP_RTL)/%,$(RTL_FILES)) $(DEEP_RTL)/tern_wb_round.sv \
	$(DEEP_RTL)/tern_sram_1024x32.sv)
DEEP_VARS = BUILD=$(DEEP_BUILD) RTL_FILES="$(DEEP_RTL_FILES)" DESIGN_JSON=design_deep.json \
	SIGNOFF_CONFIG=$(DEEP_CONFIG) SDC_FUNC=constraints/$(TOP)_deep_func.sdc \
	SDC_SHIFT=constraints/$(TOP)_deep_shift.sdc CAPTURE_SDC=constraints/$(TOP)_deep_capture.sdc \
	HANDOFF_SDC_PREFIX=constraints/$(TOP)_deep FLOW_GRADE_SETTINGS=$(DEEP_SETTINGS) EXTRA_SRAMS=$(DEEP_MEMORY) \
	SPARE_LIST=$(DEEP_BUILD)/reports/spare_cells.txt OUTLINE_TOLERANCE=1.0 \
	OUTLINE_TARGETS="1334.40 2001.60 52.0" FLOORPLAN_LEVEL=deep \
	WEST_PINS_DOC=doc/west_pins_deep.rst WEST_PINS_RUN=$(DEEP_PINS_RUN) WEST_PINS_TARGET=deep-west-pins-doc \
	WEST_PINS_TITLE="West-edge pins of the deep-capture derivative" GATE_HELD=$(DEEP_BUILD)/held_gates.txt \
	SYNTH_CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DEEP_MAKE = $(MAKE) --no-print-directory $(DEEP_VARS)
DEEP_SETTINGS ?= flow/deep.tcl
# The run whose floorplan gives the derivative's west pin page. It is set once that run is
# recorded, and the page's targets fail while it is empty.
DEEP_PINS_RUN ?= r25
# The derivative adds no idle gates. Its own are the read-data gates of the three capture memories.
DEEP_HELD_GATES := u_cap.u_mem_drive.u_read_gate u_cap.u_mem_fwd.u_read_gate u_cap.u_mem_rev.u_read_gate

$(DEEP_BUILD)/rtl.sha256: FORCE
	$(call write_hash,$@,$(RTL_FILES) $(ECO_PATCH) $(METAL_PATCH) $(DEEP_PATCH),$(DEEP_RTL_FILES),$(DEEP_RTL)/applied.txt)

# The frame-enable revision's two patches, then the derivative's own
$(DEEP_RTL)/applied.txt: $(DEEP_BUILD)/rtl.sha256
	rm -rf $(DEEP_RTL)
	mkdir -p $(DEEP_RTL)
	cp $(RTL_FILES) $(DEEP_RTL)/
	patch --batch --forward -d $(DEEP_BUILD) -p1 < $(ECO_PATCH) > $@
	patch --batch --forward -d $(DEEP_BUILD) -p1 < $(METAL_PATCH) >> $@
	patch --batch --forward -d $(DEEP_BUILD) -p1 < $(DEEP_PATCH) >> $@
	@test "$$(printf '%s\n' $(DEEP_RTL_FILES) | sort | tr '\n' ' ')" = "$$(ls $(DEEP_RTL)/*.sv | sort | tr '\n' ' ')" \
	  || { echo "FAIL: design_deep.json's files and the patched copy in $(DEEP_RTL) differ"; exit 1; }
	@test "$(sort $(DEEP_RTL_FILES))" = "$(DEEP_EXPECTED_FILES)" \
	  || { echo "FAIL: design_deep.json's files are not the frame-enable files and tern_sram_1024x32.sv"; exit 1; }

.PHONY: deep-rtl deep-synth deep-floorplan deep-place deep-layout deep-eq deep-handoff deep-early bench-deep
.PHONY: signoff-deep own-checks-deep deep-floorplan-check deep-floorplan-bad deep-west-pins-doc ci-deep-floorplan
.PHONY: deep-multicycle-report deep-multicycle-bad deep-checks-bad deep-held-gates
deep-rtl: $(DEEP_RTL)/applied.txt

deep-synth deep-floorplan deep-place deep-layout deep-eq deep-handoff deep-early: deep-rtl
	$(DEEP_MAKE) $(patsubst deep-%,%,$@)

DEEP_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench-deep: deep-rtl
	signoff run $(DEEP_CONFIG) -j $(SIGNOFF_JOBS) --only $(DEEP_BENCH_CHECKS) --out build/signoff/$(TOP)_deep.bench

signoff-deep: deep-rtl
	$(DEEP_MAKE) signoff-level SIGNOFF_LOG=build/signoff_deep.log

# The floorplan held to the derivative's own figures, and that check failing on a bad setting
deep-floorplan-check: deep-place
	$(DEEP_MAKE) check-floorplan

# The bad setting narrows the passage between the macros of a row to 100 um.
deep-floorplan-bad: deep-place
	@mkdir -p $(DEEP_BUILD)/checks/bad
	$(call expect_failure,deep_narrow_passage,check-floorplan $(DEEP_VARS) \
	  FLOW_GRADE_SETTINGS=tests/cases/bad_floorplan/deep_narrow_passage.tcl,\
	  FAIL: flow setting row_passage is 100.0$(comma) the target is 120.0)

deep-west-pins-doc:
	$(DEEP_MAKE) west-pins-doc

# Two-cycle reads of the capture memories, on the routed layout once there is one, else on the
# placed design. The bad case adds a multicycle path from the drive memory to every cell of the
# capture unit, which the report must refuse although it covers no further endpoint.
deep-multicycle-report: deep-rtl
	$(DEEP_MAKE) multicycle-report

deep-multicycle-bad: deep-rtl
	@mkdir -p $(DEEP_BUILD)/checks/bad
	$(call expect_failure,multicycle_whole_unit,multicycle-report $(DEEP_VARS) \
	  MULTICYCLE_SDC=tests/cases/bad_deep/multicycle_whole_unit.sdc,\
	  besides read-data register data pins)

# The derivative's checks on bad inputs: its floorplan check on a narrowed passage, the
# multicycle report on a widened path, the testbench's read checker on wrappers that break the
# two-cycle read, and the released-RTL check on a changed byte, a missing file and a new file
deep-checks-bad: deep-floorplan-bad deep-multicycle-bad deep-bench-bad
	$(DEEP_MAKE) released-rtl-bad

deep-checks-bad deep-floorplan-bad deep-multicycle-bad: CHECKS_OUT = $(DEEP_BUILD)/checks

deep-held-gates:
	@mkdir -p $(DEEP_BUILD)
	printf '%s\n' '# read-data gates of the capture memories' $(DEEP_HELD_GATES) > $(DEEP_BUILD)/held_gates.txt

# The derivative's own checks. Its SDC sets a clock-path slew limit, which every pin of its trees
# must meet, and holds the capture memories' reads to two cycles, which the multicycle report lists
# and the read checker asserts in every run of the bench in the team's simulator.
own-checks-deep: deep-rtl deep-held-gates
	status=0; $(DEEP_MAKE) own-checks CHECKS_OUT=$(DEEP_BUILD)/checks || status=1; \
	echo "== clock-slew"; $(DEEP_MAKE) clock-slew CHECKS_OUT=$(DEEP_BUILD)/checks || status=1; \
	echo "== gate-slack"; $(DEEP_MAKE) gate-slack CHECKS_OUT=$(DEEP_BUILD)/checks || status=1; \
	echo "== check-floorplan"; $(DEEP_MAKE) check-floorplan || status=1; \
	echo "== check-west-pins-doc"; $(DEEP_MAKE) check-west-pins-doc || status=1; \
	echo "== multicycle-report"; $(DEEP_MAKE) multicycle-report || status=1; \
	echo "== deep-sim"; $(MAKE) --no-print-directory deep-sim || status=1; \
	echo "== released-rtl"; $(DEEP_MAKE) released-rtl || status=1; \
	echo "== antenna-strict"; $(DEEP_MAKE) antenna-strict CHECKS_OUT=$(DEEP_BUILD)/checks || status=1; \
	echo "== density-kit"; $(DEEP_MAKE) density-kit CHECKS_OUT=$(DEEP_BUILD)/checks || status=1; \
	exit $$status

# The derivative's testbench runs in the team's simulator and the read checker's bad cases
include scripts/deep_bench.mk

# The testbench's own runs in the team's simulator, one per entry of the bench's plusargs
sim:
	mkdir -p $(BUILD)/sim
	python3 -c 'import json; bench = json.load(open("$(DESIGN_JSON)"))["bench"]; print(bench["top"]); print(" ".join(["-I" + folder for folder in bench["inc"]] + bench["files"])); [print(run) for run in bench["plusargs"]]' > $(BUILD)/sim/bench.txt
	bench_top=$$(sed -n 1p $(BUILD)/sim/bench.txt); bench_files=$$(sed -n 2p $(BUILD)/sim/bench.txt); \
	test $$(wc -l < $(BUILD)/sim/bench.txt) -ge 3 || { echo "sim: the bench lists no runs" >&2; exit 1; }; \
	run=0; tail -n +3 $(BUILD)/sim/bench.txt | while read -r plusargs; do \
	  run=$$((run + 1)); log=$(BUILD)/sim/run$$run.log; \
	  echo "sim: $$plusargs"; \
	  $(call SIM_RUN,$$bench_top) $(RTL_FILES) $$bench_files $$plusargs > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -n 20 $$log; exit 1; }; \
	done

# Everything from the RTL to GDS for the three revisions, the 150 MHz grade and the two
# derivatives, then the sign-off command and the own checks on each. The checks all run even if
# one fails, and the target fails if any did. Each step's wall time goes into
# build/signoff_steps.txt for the run record.
STEP_LOG := build/signoff_steps.txt
BUILD_STEPS := synth layout handoff eq eco-rtl eco-synth eco-layout eco-handoff eco-eq eco-room \
	metal-rtl metal-synth metal-layout metal-handoff metal-eq grade-rtl grade-idle-eq grade-synth grade-layout grade-handoff \
	grade-eq compact-rtl compact-synth compact-layout compact-handoff compact-eq deep-rtl deep-synth deep-layout \
	deep-handoff deep-eq
CHECK_STEPS := signoff-base own-checks-base signoff-eco own-checks-eco signoff-metal own-checks-metal \
	signoff-grade own-checks-grade grade-duty signoff-compact own-checks-compact compact-checks-bad signoff-deep \
	own-checks-deep deep-checks-bad check-handoff-all

define timed_step
	start=$$(date +%s.%N); status=0; $(MAKE) --no-print-directory $(1) || status=$$?; \
	printf '%-20s %8.1f s  exit %d\n' $(1) $$(awk "BEGIN {print $$(date +%s.%N) - $$start}") $$status >> $(STEP_LOG); \
	test $$status -eq 0
endef

signoff:
	mkdir -p build
	printf 'commit %s  threads %s  sign-off jobs %s  started %s\n' \
	  "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' (modified)')" $(THREADS) $(SIGNOFF_JOBS) \
	  "$$(date -u +%FT%TZ)" > $(STEP_LOG)
	for step in $(BUILD_STEPS); do $(call timed_step,$$step) || exit 1; done
	failed=""; for step in $(CHECK_STEPS); do $(call timed_step,$$step) || failed="$$failed $$step"; done; \
	cat $(STEP_LOG); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

eco-synth: $(ECO_NETLIST)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures, and
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=
# The sign-off command's own parallel jobs, apart from the layout's pinned thread count
SIGNOFF_JOBS ?= $(THREADS)

# Each revision's sign-off report goes into its hand-off folder beside the database it judged,
# with the paths of this machine made relative to the project.
signoff_report = sed -e "s|$$(realpath build)|build|g; s|$(CURDIR)/||g" $(1) > $(2)

signoff-base: $(FINAL) $(FINAL_GDS)
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_base.log \
	  || status=$$?; \
	if [ -d $(HANDOFF) ]; then $(call signoff_report,build/signoff_base.log,$(HANDOFF)/$(TOP)_signoff.txt); fi; \
	exit $$status

signoff-eco: $(ECO_FINAL) $(ECO_GDS)
	status=0; signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_eco.log \
	  || status=$$?; \
	if [ -d $(ECO_BUILD)/handoff ]; then $(call signoff_report,build/signoff_eco.log,$(ECO_BUILD)/handoff/$(TOP)_signoff.txt); fi; \
	exit $$status

signoff-metal: $(METAL_FINAL) $(METAL_GDS)
	status=0; signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_metal.log \
	  || status=$$?; \
	if [ -d $(METAL_BUILD)/handoff ]; then $(call signoff_report,build/signoff_metal.log,$(METAL_BUILD)/handoff/$(TOP)_signoff.txt); fi; \
	exit $$status

# Any level from its own build variables, as the grade's targets call it
SIGNOFF_LOG ?= build/signoff_$(TOP).log
signoff-level: $(FINAL) $(FINAL_GDS)
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG) || status=$$?; \
	if [ -d $(HANDOFF) ]; then $(call signoff_report,$(SIGNOFF_LOG),$(HANDOFF)/$(TOP)_signoff.txt); fi; \
	exit $$status

own-checks-base:
	$(MAKE) --no-print-directory own-checks

# The revision's own checks read its layout, its RTL and its hand-off, and the base floorplan
own-checks-eco:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	  FLOORPLAN_DEF=$(BUILD)/1_floorplan.def CHECKS_OUT=$(ECO_BUILD)/checks

# The frame-enable revision also checks that its held layers kept their wiring. Its ECO changes
# no scan connection, so its chains are the rounding revision's.
own-checks-metal:
	status=0; $(MAKE) --no-print-directory own-checks BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL_FILES)" \
	  FLOORPLAN_DEF=$(BUILD)/1_floorplan.def SCAN_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt \
	  CHECKS_OUT=$(METAL_BUILD)/checks || status=1; \
	echo "== check-held-layers"; $(MAKE) --no-print-directory check-held-layers || status=1; \
	exit $$status

check-handoff-all:
	$(MAKE) --no-print-directory check-handoff
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(ECO_BUILD)/handoff
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(METAL_BUILD)/handoff
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(GRADE_BUILD)/handoff
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(COMPACT_BUILD)/handoff WEST_PINS_DOC=doc/west_pins_compact.rst
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(DEEP_BUILD)/handoff WEST_PINS_DOC=doc/west_pins_deep.rst

# CI draws mutants in the base revision and the 150 MHz grade. The rounding revision's bench and
# coverage run here too, and its mutants in its sign-off run. The frame-enable revision has the
# grade's RTL, so CI runs that RTL's bench once, at the grade's period, and the 7.30 ns runs are
# left to the frame-enable revision's sign-off run. The grade's flow runs through placement as
# the base's does, and so does the compact derivative's, with its floorplan check and its RTL
# held to the grade's. The deep-capture derivative's flow runs through placement too, with its
# floorplan check, its multicycle report and the released-RTL check. Its bench and coverage run in
# a lane of their own, with its runs in the team's simulator under the read checker and that
# checker's bad cases, and its mutants in its sign-off run.
# The benches and the flow run side by side with their own share of the cores, four lanes at a
# time and 15 threads at most: the deep bench starts once the rounding revision's short lane is
# done, and the proofs once one of the mutant lanes is. Each lane is serial inside, and the RTL
# copies are made before the lanes start, so no two lanes write the same file.
.PHONY: ci ci-prepare ci-bench-base ci-bench-grade ci-bench-eco ci-bench-deep ci-flow ci-proofs
ci: ci-prepare
	$(MAKE) --no-print-directory -j4 --output-sync=recurse ci-bench-base ci-bench-grade ci-bench-eco ci-flow \
	  ci-bench-deep ci-proofs

.NOTPARALLEL: ci-prepare
ci-prepare: vectors eco-rtl metal-rtl grade-rtl compact-rtl deep-rtl

ci-bench-base:
	$(MAKE) --no-print-directory -j1 bench SIGNOFF_JOBS=4

ci-bench-grade:
	$(MAKE) --no-print-directory -j1 bench-grade SIGNOFF_JOBS=4

ci-bench-eco:
	$(MAKE) --no-print-directory -j1 bench-eco SIGNOFF_JOBS=3 ECO_BENCH_CHECKS=lock,design,bench,coverage

ci-bench-deep:
	$(MAKE) --no-print-directory -j1 THREADS=3 SIGNOFF_JOBS=3 DEEP_BENCH_CHECKS=lock,design,bench,coverage \
	  bench-deep deep-sim deep-bench-bad

ci-proofs:
	$(MAKE) --no-print-directory -j1 THREADS=2 grade-idle-eq idle-eq-selftest

ci-flow:
	$(MAKE) --no-print-directory -j1 THREADS=4 SYNTH_THREADS=4 check-equivalent-mutants eco-diff-check \
	  metal-diff-check synth floorplan place eq early check-floorplan check-floorplan-bad check-west-pins-doc \
	  grade-place grade-eq grade-early ci-grade-floorplan compact-place compact-eq compact-early ci-compact-floorplan \
	  deep-place deep-eq deep-early ci-deep-floorplan

# The derivative's floorplan held to its own figures, the check failing on a bad setting, its
# west pin page, and its RTL against the grade's
ci-compact-floorplan: compact-place
	$(MAKE) --no-print-directory compact-floorplan-check compact-floorplan-bad compact-same-rtl compact-same-rtl-bad
	$(COMPACT_MAKE) check-west-pins-doc

# The deep-capture derivative's floorplan against its own figures, its multicycle report, the
# released RTL and patches against release 1.8, each with its bad case, and its west pin page
ci-deep-floorplan: deep-place
	$(MAKE) --no-print-directory deep-floorplan-check deep-floorplan-bad deep-multicycle-report deep-multicycle-bad
	$(DEEP_MAKE) released-rtl
	$(DEEP_MAKE) released-rtl-bad
	$(DEEP_MAKE) check-west-pins-doc

.PHONY: ci-grade-floorplan
ci-grade-floorplan: grade-place place
	$(GRADE_MAKE) check-floorplan
	$(GRADE_MAKE) check-same-floorplan FINAL_DEF=$(GRADE_BUILD)/2_place.def SAME_FLOORPLAN_REFERENCE=$(BUILD)/2_place.def \
	  CHECKS_OUT=$(GRADE_BUILD)/checks

clean:
	rm -rf $(BUILD) build/signoff/$(TOP) build/signoff/$(TOP).early build/signoff/$(TOP).bench

FORCE:
