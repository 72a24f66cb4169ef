# Tool commands and options, included by the top-level Makefile

SYNTH_THREADS ?= 8
THREADS ?= 8

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Memories that only one level uses; that level's variables name them.
EXTRA_SRAMS ?=
SLOW_LIBS := \
	$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(foreach sram,$(EXTRA_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# Synthesis
# The run record turns a failed SDC command, which is otherwise only a warning, into a
# non-zero exit. The at_mean_arrival procedure is read from the sign-off folder.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
# The cells' slow Liberty; a level may name another copy of the same kit's views.
SYNTH_CELL_LIB ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_ENV = SYNTH_FILE_LIST=$(1)/files.f NUM_ORDERS=$(NUM_ORDERS) SDC_FUNC=$(SDC_FUNC) SYNTH_CELL_LIB=$(SYNTH_CELL_LIB) \
	SDC_LIBRARY_DIR=/opt/signoff SYNTH_OUT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) EXTRA_SRAMS="$(EXTRA_SRAMS)"
SYNTH_RUN = env $(call SYNTH_ENV,$(1)) gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT)

# The rounding ECO's added logic, synthesized alone. Arguments: output folder, source files.
ECO_SYNTH_SCRIPT := tools/eco_synth.tcl
ECO_SYNTH_RUN = env ECO_SYNTH_OUT=$(1) ECO_SYNTH_FILES="$(2)" ECO_SYNTH_SDC=$(3) SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(1)/run.json $(ECO_SYNTH_SCRIPT)

# Layout
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# GDS and pictures
# Open tools: KLayout's Python merges the GDS and OpenROAD draws the layout picture.
GDS_PYTHON := $(PYTHON_EXE)
GDS_VERSION := $(shell $(GDS_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)
GDS_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
GDS_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
GDS_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	$(foreach sram,$(EXTRA_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
	$(foreach sram,$(EXTRA_SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
PICTURE = env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Simulation
# SRAM models are the kit's behavioural ones; the clock gate and tie cells have models of our own.
SIM_MODELS := \
	-DFUNCTIONAL \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(foreach sram,$(EXTRA_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tb/models/sg13g2_slgcp_1.sv \
	tb/models/sg13g2_tiehi.sv \
	tb/models/sg13g2_tielo.sv
SIM_RUN = poppy sim --threads $(THREADS) --top $(1) $(SIM_MODELS)
# A value dump of the whole run, arrays included. Argument: the dump file.
SIM_DUMP = -vcd $(1) +vcd_arrays

# Equivalence
# The reference is the RTL as word-level cells with scan_out removed. The job compares the
# placed netlist, scan included, with scan_en held at 0 and both clocks counted. With two
# clocks the pulse rule is turned off, so glitches and crossings are left to other checks.
EQ_VERSION := $(shell eqcheck --version 2>/dev/null)
EQ_BUDGET_S ?= 1800
EQ_REFERENCE = gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	-G NUM_ORDERS=$(NUM_ORDERS) --remove-port scan_out --threads $(THREADS) \
	--findings $(1)/ref.findings -o $(1)/ref.v
EQ_JOB_SCRIPT := tools/equivalence_job.tcl
EQ_JOB = env EXTRA_SRAMS="$(EXTRA_SRAMS)" tclsh $(EQ_JOB_SCRIPT)
EQ_RUN = eqcheck --config job.yaml > run.log 2>&1 && grep -m 1 'Verdict: EQUIVALENT' run.log > passed.txt

# A routed netlist after an ECO is compared with its revision's own synthesis register by
# register, and that synthesis with the RTL as above. A direct comparison of a routed netlist
# with the RTL did not finish in 900 s, for the base and the ECO alike.
EQ_PAIR_JOB_SCRIPT := tools/equivalence_pair_job.tcl
EQ_PAIR_JOB = tclsh $(EQ_PAIR_JOB_SCRIPT)

# Equivalent mutants
# A mutant that survives the sign-off draw is written as an RTL edit. The unmutated module is the
# reference, the mutated copy is synthesized with its stages as hints, and eqcheck must find them
# equal. Arguments: work folder, top module; then the RTL files.
MUTANT_EQ_REFERENCE = gatesyn ref --top $(2) --lib $(firstword $(SLOW_LIBS)) --threads $(THREADS) \
	--findings $(1)/ref.findings -o $(1)/ref.v
MUTANT_EQ_SYNTH = gatesyn --top $(2) --lib $(firstword $(SLOW_LIBS)) \
	--lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef --same-polarity --threads $(THREADS) \
	--stages $(1)/stages -o $(1)/netlist.v
MUTANT_EQ_JOB = tclsh tools/mutant_equivalence_job.tcl
MUTANT_EQ_BUDGET_S ?= 600
MUTANT_EQ_RUN = status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; grep -m 1 'Verdict:' run.log || true; \
	test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' run.log

# Idle clock gates of the grade
# Each unit is proved apart. The golden is the frame-enable RTL as word-level cells, and the
# candidate is the gated RTL synthesized with every register kept, its stages as hints.
# Arguments: work folder, top module, file list, parameters (NAME=VALUE words).
IDLE_EQ_REFERENCE = gatesyn ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	$$(for parameter in $(4); do printf -- '-G %s ' $$parameter; done) --threads $(THREADS) --findings $(1)/ref.findings -o $(1)/ref.v -f $(3)
IDLE_EQ_SYNTH_SCRIPT := tools/unit_synth.tcl
IDLE_EQ_SYNTH = env UNIT_TOP=$(2) UNIT_FILE_LIST=$(3) UNIT_PARAMETERS="$(4)" UNIT_OUT=$(1) UNIT_THREADS=$(THREADS) \
	gatesyn --run-record $(1)/run.json $(IDLE_EQ_SYNTH_SCRIPT)
IDLE_EQ_JOB_SCRIPT := tools/idle_equivalence_job.tcl
IDLE_EQ_JOB = tclsh $(IDLE_EQ_JOB_SCRIPT)
IDLE_EQ_BUDGET_S ?= 900
# The checker kept about eight cores busy at threads: 4 in a reset-mode job, so the run is
# bound to THREADS cores. The outer time limit only catches a run that overstays its budget.
IDLE_EQ_RUN = timeout $$(( $(IDLE_EQ_BUDGET_S) + 300 )) taskset -c 0-$$(( $(THREADS) - 1 )) \
	eqcheck --config job.yaml > run.log 2>&1

# Netlist simulation
# A placed or routed netlist runs on the kit's cell models from an unknown start, with the
# specify blocks off. The SRAMs take the same behavioural models as in the RTL runs.
SIM_NETLIST_MODELS := \
	-DFUNCTIONAL -nospecify \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(foreach sram,$(EXTRA_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_NETLIST = poppy sim --threads $(THREADS) --top $(1) $(SIM_NETLIST_MODELS)
SIM_ARGS_FILE = -f $(1)
