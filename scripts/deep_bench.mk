# Deep-capture derivative: testbench runs in the team's simulator with the read checker

# The checker is bound into every capture memory here and not in sign-off, which takes no bench that
# reaches inside the design. +read_check makes the bench fail when no checker is bound.
DEEP_BENCH_OUT = $(DEEP_BUILD)/bench
DEEP_BENCH_FILES := -Itb tb/tern_tb_pkg.sv tb/tern_dpd_tb.sv tb/tern_sram_read_check.sv
DEEP_SIM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
DEEP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design_deep.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
DEEP_RUN_RTL ?= $(DEEP_RTL_FILES)
DEEP_RUN_ARGS ?=
DEEP_RUN_LOG ?= $(DEEP_BENCH_OUT)/run.log

.PHONY: deep-bench-run deep-sim deep-bench-bad

# One run into a log. It passes only on the bench's pass line and a clean exit.
deep-bench-run:
	@mkdir -p $(dir $(DEEP_RUN_LOG))
	@test -n "$(DEEP_PERIOD_NS)" || { echo "FAIL: no core_clk period in design_deep.json"; exit 1; }
	$(call simulate,$(DEEP_RUN_LOG),BENCH PASS,^ERROR|^BENCH|read check,\
	  $(call SIM_RUN,tern_dpd_tb) $(DEEP_SIM_MODELS) $(DEEP_RUN_RTL) $(DEEP_BENCH_FILES) +read_check \
	  $(DEEP_RUN_ARGS) +period_ns=$(DEEP_PERIOD_NS))

# Every run of the derivative's bench, at the seeds and plusargs of its design file
deep-sim: deep-rtl
	@mkdir -p $(DEEP_BENCH_OUT)
	python3 -c 'import json; [print(run) for run in json.load(open("design_deep.json"))["bench"]["plusargs"]]' \
	  > $(DEEP_BENCH_OUT)/runs.txt
	@test -s $(DEEP_BENCH_OUT)/runs.txt || { echo "FAIL: design_deep.json lists no runs"; exit 1; }
	@run=0; while read -r plusargs; do \
	  run=$$((run + 1)); echo "== $$plusargs"; \
	  $(MAKE) -s --no-print-directory deep-bench-run DEEP_RUN_LOG=$(DEEP_BENCH_OUT)/run$$run.log \
	    DEEP_RUN_ARGS="$$plusargs" || exit 1; \
	done < $(DEEP_BENCH_OUT)/runs.txt
	@echo "all $$(wc -l < $(DEEP_BENCH_OUT)/runs.txt) runs of the derivative's bench passed with the read checker"

# The read checker, and the wrapper's own assertions, on two copies of the RTL: a wrapper that
# loads its read data one edge early, and a correlation that enables the forward memory at every edge. The functional checks pass on both
# copies, because the simulated memory has its data out within the cycle, so only the checker's
# message fails the run. The same run must pass on the RTL as it stands. A third copy, whose
# correlation lasts one cycle too long, must fail the capture run's length check.
DEEP_BAD_OUT = $(DEEP_BENCH_OUT)/bad
DEEP_BAD_CASES := read_load_early enable_every_edge corr_one_cycle_long
DEEP_BAD_RUN := +test=apb +seed=2 +cap_depth=1024
DEEP_BAD_LENGTH_RUN := +test=capture +seed=9 +cap_depth=1024
deep_bad_rtl = $(patsubst $(DEEP_RTL)/%,$(DEEP_BAD_OUT)/$(1)/rtl/%,$(DEEP_RTL_FILES))

deep-bench-bad: CHECKS_OUT = $(DEEP_BUILD)/checks
deep-bench-bad: deep-rtl
	@rm -rf $(DEEP_BAD_OUT) && mkdir -p $(DEEP_BAD_OUT) $(CHECKS_OUT)/bad
	@echo "== $(DEEP_BAD_RUN) on the RTL as it stands"
	$(MAKE) -s --no-print-directory deep-bench-run DEEP_RUN_LOG=$(DEEP_BAD_OUT)/rtl.log DEEP_RUN_ARGS='$(DEEP_BAD_RUN)'
	for case in $(DEEP_BAD_CASES); do \
	  mkdir -p $(DEEP_BAD_OUT)/$$case/rtl && cp $(DEEP_RTL_FILES) $(DEEP_BAD_OUT)/$$case/rtl/ && \
	  patch --batch --forward -d $(DEEP_BAD_OUT)/$$case -p1 < tests/cases/bad_deep/$$case.patch \
	    > $(DEEP_BAD_OUT)/$$case/applied.txt || exit 1; \
	done
	$(call expect_failure,deep_read_load_early,deep-bench-run DEEP_RUN_RTL='$(call deep_bad_rtl,read_load_early)' \
	  DEEP_RUN_LOG=$(DEEP_BAD_OUT)/read_load_early.log DEEP_RUN_ARGS='$(DEEP_BAD_RUN)',\
	  read check: read data loaded off m+2)
	@grep -q -F u_mem_drive.read_data_at_second_edge $(DEEP_BAD_OUT)/read_load_early.log \
	  || { echo "FAIL: the wrapper's read data assertion passed on read_load_early"; exit 1; }
	$(call expect_failure,deep_enable_every_edge,deep-bench-run DEEP_RUN_RTL='$(call deep_bad_rtl,enable_every_edge)' \
	  DEEP_RUN_LOG=$(DEEP_BAD_OUT)/enable_every_edge.log DEEP_RUN_ARGS='$(DEEP_BAD_RUN)',\
	  read check: enable at consecutive edges)
	@grep -q -F u_mem_fwd.enable_at_every_second_edge $(DEEP_BAD_OUT)/enable_every_edge.log \
	  || { echo "FAIL: the wrapper's enable assertion passed on enable_every_edge"; exit 1; }
	$(call expect_failure,deep_corr_one_cycle_long,deep-bench-run DEEP_RUN_RTL='$(call deep_bad_rtl,corr_one_cycle_long)' \
	  DEEP_RUN_LOG=$(DEEP_BAD_OUT)/corr_one_cycle_long.log DEEP_RUN_ARGS='$(DEEP_BAD_LENGTH_RUN)',\
	  correlation of 1024 rows: CORR_BUSY high at delta)
	@echo "the read checker and the wrapper's assertions failed on the first two copies and the length check on the third, and the apb run passed on the RTL as it stands"
