# PROJECT CHECKS
# Each check reads the final layout once it exists, and the latest stage before it until then. Flow
# outputs are read and never made, so that a check cannot start the layout flow.
CHECK_DIR = $(BUILD_DIR)/checks
CHECK_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
CASES := tests/cases
LAYOUT_STAGE = $(firstword $(foreach stage,final detail_place,$(if $(wildcard $(BUILD_DIR)/$(stage).odb),$(stage))))
CLOCK_STAGE = $(firstword $(foreach stage,final cts,$(if $(wildcard $(BUILD_DIR)/$(stage).odb),$(stage))))
LAYOUT_DB = $(BUILD_DIR)/$(LAYOUT_STAGE).odb
CLOCK_DB ?= $(BUILD_DIR)/$(CLOCK_STAGE).odb
KIT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell

.PHONY: checks checks-bad check-clocks check-gating check-layout check-spares check-xprop check-scan check-abstract \
  check-model check-release121 check-reset-release check-clocks-bad check-gating-bad check-layout-bad \
  check-spares-bad check-xprop-bad check-scan-bad check-abstract-bad check-model-bad check-release121-bad \
  check-reset-release-bad check-bench-reset-bad check-mutant-compare check-mutant-compare-bad check-cfg-regs \
  check-cfg-regs-bad model-bad-case check-release13 check-release13-bad check-bank-gates check-bank-gates-bad

checks: check-clocks check-gating check-layout check-spares check-xprop check-scan check-abstract check-model \
  check-release121 check-release13 check-reset-release check-mutant-compare check-cfg-regs check-bank-gates
checks-bad: check-clocks-bad check-gating-bad check-layout-bad check-spares-bad check-xprop-bad check-scan-bad \
  check-abstract-bad check-model-bad check-release121-bad check-reset-release-bad check-bench-reset-bad \
  check-mutant-compare-bad check-cfg-regs-bad check-release13-bad check-bank-gates-bad

$(CHECK_DIR):
	@mkdir -p $@ $(BUILD_DIR)/reports $(BUILD_DIR)/logs

# A bad case passes only when its check reads it and reports a miss.
define expect_failure
	@if ( $(2) ) > $(CHECK_DIR)/$(1)_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/$(1)_bad.log; echo "$(1) passed its bad case"; exit 1; \
	elif grep -q 'cannot read\|cannot open' $(CHECK_DIR)/$(1)_bad.log; then \
	  tail -20 $(CHECK_DIR)/$(1)_bad.log; echo "$(1) could not read its bad case"; exit 1; \
	elif ! grep -q '$(3)' $(CHECK_DIR)/$(1)_bad.log; then \
	  tail -20 $(CHECK_DIR)/$(1)_bad.log; echo "$(1) failed its bad case without a miss"; exit 1; \
	else \
	  echo "$(1) rejects its bad case, misses: $$(grep -c '$(3)' $(CHECK_DIR)/$(1)_bad.log)"; \
	fi
endef

# NETLIST FROM THE LAYOUT
# Rewritten on every call, because the layout is not a prerequisite.
$(CHECK_DIR)/netlist.v: FORCE | $(CHECK_DIR)
	@test -f "$(LAYOUT_DB)" || { echo "MISS cannot read: no final.odb or detail_place.odb in $(BUILD_DIR)"; exit 2; }
	@echo "netlist of $(LAYOUT_DB)"
	@NETLIST_DB=$(LAYOUT_DB) NETLIST_FILE=$@ $(PNR_TOOL) scripts/write_netlist.tcl > $(BUILD_DIR)/logs/check_netlist.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/check_netlist.log; exit 2; }

# CLOCKS
CLOCK_RUNS := func_SS func_FF shift_SS shift_FF

check-clocks: | $(CHECK_DIR)
	@test -f "$(CLOCK_DB)" || { echo "MISS cannot read: no final.odb or cts.odb in $(BUILD_DIR)"; exit 2; }
	@rm -f $(foreach run,$(CLOCK_RUNS),$(CHECK_DIR)/clocks_$(run).txt)
	@for run in $(CLOCK_RUNS); do \
	  echo "clock arrival in $(CLOCK_DB), $$run"; \
	  CLOCK_MODE=$${run%_*} CLOCK_CORNER=$${run#*_} CLOCK_DB=$(CLOCK_DB) CLOCK_RESULT=$(CHECK_DIR)/clocks_$$run.txt \
	    $(PNR_TOOL) scripts/clock_latency.tcl > $(BUILD_DIR)/logs/clocks_$$run.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/clocks_$$run.log; exit 2; }; \
	done
	$(CHECK_PYTHON) scripts/check_clocks.py --results $(CHECK_DIR) --trunk $(BUILD_DIR)/reports/trunk.rst

# The bad case is 22 ps over the insertion limit and 14 ps over the skew limit at SS, and has lost g_energy.
check-clocks-bad: | $(CHECK_DIR)
	$(call expect_failure,check_clocks,$(CHECK_PYTHON) scripts/check_clocks.py --results $(CASES)/clocks_bad,^MISS)

# CLOCK GATING
check-gating: $(CHECK_DIR)/netlist.v
	$(CHECK_PYTHON) scripts/check_gating.py --netlist $< --lef-dir $(PLATFORM_DIR)/lef

# The bad netlist has half its clk_core flops behind g_hb1 and one behind a gate of no region.
check-gating-bad: | $(CHECK_DIR)
	$(call expect_failure,check_gating,$(CHECK_PYTHON) scripts/check_gating.py \
	  --netlist $(CASES)/gating_bad/netlist.v --lef-dir $(PLATFORM_DIR)/lef,^MISS)

# UTILIZATION AND THRESHOLD MIX
LAYOUT_DEF = $(BUILD_DIR)/$(LAYOUT_STAGE).def

check-layout: | $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/check_layout.py --def $(LAYOUT_DEF) --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

# The bad layout packs its west half with SLVT cells and leaves the east half nearly empty. It was drawn in
# the wide outline and is judged by its settings.
check-layout-bad: | $(CHECK_DIR)
	$(call expect_failure,check_layout,FLOW_OUTLINE=wide $(CHECK_PYTHON) scripts/check_layout.py \
	  --def $(CASES)/layout_bad/final.def --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef,^MISS)

# SPARE CELLS
# SPARE_PATCH names the patch of a metal-only fix build, whose spares then count as used. It stays empty
# for the full flow's layout.
SPARE_PATCH ?=
SPARE_OPTIONS = --lef-dir $(PLATFORM_DIR)/lef $(if $(SPARE_PATCH),--patch $(SPARE_PATCH))

check-spares: $(CHECK_DIR)/netlist.v
	$(CHECK_PYTHON) scripts/check_spares.py --def $(LAYOUT_DEF) --netlist $< $(SPARE_OPTIONS)

# The bad cases are written from the layout under check: one without the cluster whose loss leaves the
# largest hole, one with a spare's output joined to a functional net, and one with a spare flop clocked
# from a data net that a buffer drives from clk_core. With a patch, a fourth has a used spare's output
# open again.
SPARES_BAD = $(CHECK_DIR)/spares_bad

check-spares-bad: $(CHECK_DIR)/netlist.v
	@rm -rf $(SPARES_BAD)
	@$(CHECK_PYTHON) scripts/spare_cases.py --def $(LAYOUT_DEF) --netlist $< $(SPARE_OPTIONS) \
	  --output $(SPARES_BAD) || { echo "no bad cases written from $(LAYOUT_DEF)"; exit 2; }
	$(call expect_failure,check_spares_hole,$(CHECK_PYTHON) scripts/check_spares.py --def $(SPARES_BAD)/hole/layout.def \
	  --netlist $(SPARES_BAD)/hole/netlist.v $(SPARE_OPTIONS),^MISS largest_distance_um)
	$(call expect_failure,check_spares_output,$(CHECK_PYTHON) scripts/check_spares.py --def $(LAYOUT_DEF) \
	  --netlist $(SPARES_BAD)/output/netlist.v $(SPARE_OPTIONS),^MISS spare_outputs_connected)
	$(call expect_failure,check_spares_clock,$(CHECK_PYTHON) scripts/check_spares.py --def $(LAYOUT_DEF) \
	  --netlist $(SPARES_BAD)/clock/netlist.v $(SPARE_OPTIONS),^MISS spare_clock_pins_off_regions)
	$(if $(SPARE_PATCH),$(call expect_failure,check_spares_used,$(CHECK_PYTHON) scripts/check_spares.py \
	  --def $(LAYOUT_DEF) --netlist $(SPARES_BAD)/used/netlist.v $(SPARE_OPTIONS),^MISS used_spares_driving_nothing))

# GDS BY LAYER
# A patched GDS against the GDS of its base, shape by shape on every layer. Only metal and via layers
# from M1 up may differ. The targets do not start with check-, because the full flow has no base to
# compare with.
GDS_OLD ?= $(BASE_BUILD)/final.gds
GDS_NEW ?= $(PATCH_BUILD)/final.gds
GDS_COMPARE = PYTHONDONTWRITEBYTECODE=1 $(KLAYOUT_PYTHON) scripts/compare_gds.py --top $(TOP) \
  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_BAD = $(CHECK_DIR)/gds_bad/final.gds

.PHONY: compare-gds compare-gds-bad

compare-gds: | $(CHECK_DIR)
	$(GDS_COMPARE) --old $(GDS_OLD) --new $(GDS_NEW)

# The bad case is GDS_NEW with one LVT cell instance swapped for its SLVT twin, written into the build
# folder.
compare-gds-bad: | $(CHECK_DIR)
	@rm -f $(GDS_BAD)
	@$(KLAYOUT_PYTHON) scripts/gds_cases.py --gds $(GDS_NEW) --top $(TOP) --output $(GDS_BAD) \
	  || { echo "no bad case written from $(GDS_NEW)"; exit 2; }
	$(call expect_failure,compare_gds,$(GDS_COMPARE) --old $(GDS_OLD) --new $(GDS_BAD),^MISS base_layers_changed)
	@grep '^MISS' $(CHECK_DIR)/compare_gds_bad.log

# UNKNOWNS AFTER RESET
XPROP_SOURCES = $(RTL_FILES) $(MACRO_MODELS) tb/kit_cells.sv

define run_xprop
	$(SIM_RUN) xprop_tb tests/xprop_tb.sv $(1) > $(CHECK_DIR)/xprop$(2).log 2>&1; status=$$?; \
	  grep -E '^(beats|clk_bb cycles|XPROP PASS)|MISS' $(CHECK_DIR)/xprop$(2).log; \
	  [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECK_DIR)/xprop$(2).log
endef

check-xprop: | $(CHECK_DIR)
	@$(call run_xprop,$(XPROP_SOURCES),)

# The bad case swaps in an energy detector whose flags have lost their reset.
XPROP_BAD_SOURCES = $(filter-out rtl/energy_detect.sv,$(XPROP_SOURCES)) $(CHECK_DIR)/xprop_bad/energy_detect.sv

# The bad case is the energy detector with the reset of its flags taken out, patched into a copy.
$(CHECK_DIR)/xprop_bad/energy_detect.sv: rtl/energy_detect.sv $(CASES)/xprop_bad/energy_detect.patch | $(CHECK_DIR)
	@mkdir -p $(dir $@)
	@cp rtl/energy_detect.sv $@
	@patch --quiet $@ $(CASES)/xprop_bad/energy_detect.patch

check-xprop-bad: $(CHECK_DIR)/xprop_bad/energy_detect.sv | $(CHECK_DIR)
	$(call expect_failure,check_xprop,$(call run_xprop,$(XPROP_BAD_SOURCES),_bad_run),MISS)

# SCAN SHIFT
$(CHECK_DIR)/kit_models.v: scripts/kit_models.py | $(CHECK_DIR)
	@$(CHECK_PYTHON) scripts/kit_models.py --model-dir $(KIT_MODEL_DIR) --output $@

# Lockup latches hold a bit for half a cycle and add no stage.
$(CHECK_DIR)/chain_lengths.txt: $(BUILD_DIR)/chains.txt | $(CHECK_DIR)
	@awk '!/^#/ && NF == 5 && $$4 !~ /^(DLL|DHL)/ { count[$$1]++ } END { for (chain in count) print chain, count[chain] }' \
	  $< | sort -n > $@
	@test -s $@ || { echo "MISS cannot read: no chain in $<"; exit 2; }

define run_scan
	$(SIM_RUN) scan_tb $(SIM_GATE_OPTIONS) +lengths=$(2) tests/scan_tb.sv $(1) $(CHECK_DIR)/kit_models.v \
	  > $(CHECK_DIR)/scan$(3).log 2>&1; status=$$?; \
	  grep -E '^(ok|MISS|ERROR)|chains shift|SCAN PASS|cannot' $(CHECK_DIR)/scan$(3).log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(CHECK_DIR)/scan$(3).log
endef

check-scan: $(CHECK_DIR)/netlist.v $(CHECK_DIR)/kit_models.v $(CHECK_DIR)/chain_lengths.txt
	@$(call run_scan,$(CHECK_DIR)/netlist.v $(MACRO_MODELS),$(CHECK_DIR)/chain_lengths.txt,)

# The bad netlist has a chain one stage short.
check-scan-bad: $(CHECK_DIR)/kit_models.v
	$(call expect_failure,check_scan,$(call run_scan,$(CASES)/scan_bad/rxfe.v,$(CASES)/scan_bad/lengths.txt,_bad_run),MISS)

# RELEASE 1.2.1 BESIDE THE CURRENT RTL
# Release 1.2.1's RTL is taken from git with every module renamed release121_NAME and simulated beside
# the current RTL: chsel alone under a sweep of bandwidth changes and core resets, and the whole block
# under every run of the main testbench, with the ports compared at every clk_bb edge and the changed
# units in every core cycle. The main testbench's own verdict is printed but not judged here, since
# sign-off's bench check judges it.
RELEASE121_REV := d083e42
RELEASE121_DIR = $(CHECK_DIR)/release121
RELEASE121_PERIODS ?= 0.833
RELEASE_RUNS = $(patsubst +test=%,%,$(shell cat tb/runs.txt))
RELEASE_COMPARE_JOBS := 4
BLOCK_COMPARE_SOURCES = $(RTL_FILES) $(MACRO_MODELS) tb/kit_cells.sv tb/rxfe_tb.sv
CHSEL_COMPARE_SOURCES = $(RTL_PACKAGES) rtl/chsel.sv rtl/chsel_filter.sv rtl/clock_gate.sv tb/kit_cells.sv
RELEASE121_BLOCK_SOURCES = $(BLOCK_COMPARE_SOURCES) $(RELEASE121_DIR)/rtl.sv tests/release_compare_tb.sv

# Release N's RTL is taken at RELEASEN_REV into releaseN/rtl.sv, its modules renamed releaseN_NAME.
$(CHECK_DIR)/release%/rtl.sv: FORCE | $(CHECK_DIR)
	@mkdir -p $(dir $@)
	@git diff --quiet $(RELEASE$*_REV) -- $(RTL_PACKAGES) \
	  || { echo "MISS cannot read: the packages differ from $(RELEASE$*_REV)"; exit 2; }
	@files=$$(git ls-tree --name-only $(RELEASE$*_REV) rtl/ | grep '\.sv$$' | grep -v '_pkg\.sv$$'); \
	  test -n "$$files" || { echo "MISS cannot read: no RTL at $(RELEASE$*_REV)"; exit 2; }; \
	  modules=$$(for file in $$files; do git show $(RELEASE$*_REV):$$file; done | sed -n 's/^module \([a-z0-9_]*\).*/\1/p'); \
	  rules=$$(for name in $$modules; do \
	    printf 's/^module %s\\b/module release$*_%s/;s/^( *)%s( +[#a-z_])/\\1release$*_%s\\2/;' $$name $$name $$name $$name; \
	  done); \
	  for file in $$files; do git show $(RELEASE$*_REV):$$file || exit 2; done | sed -E "$$rules" > $@

# A run passes only with exit 0 and its own pass line, so a failed assertion in either RTL fails it.
# The log ends with the simulator's exit status.
define simulate_release
	$(SIM_RUN) $(1) $(SIM_SINGLE_OPTIONS) $(2) > $(3) 2>&1; echo "EXIT $$?" >> $(3)
endef

# The simulator's assertion lines are counted, and the first five are shown with their time and scope.
define judge_release
	grep -E '^(COMPARE|DIFF|FIGURE|BENCH)|MISS|rror' $(1) | grep -v 'error_limit'; \
	  errors=$$(grep -c '$(SIM_ERROR_LINE)' $(1)); \
	  if [ $$errors -gt 0 ]; then \
	    grep -m 5 -A 1 --no-group-separator '$(SIM_ERROR_LINE)' $(1); echo "$$errors assertion lines"; \
	  fi; \
	  grep -q '^EXIT 0$$' $(1) && grep -q '^COMPARE PASS' $(1)
endef

compare_release = $(simulate_release); $(call judge_release,$(3))

# A block run beside release N is logged as releaseN/PERIOD/RUN.log, and its recipe always succeeds so
# that every run ends before the runs are judged in order.
$(CHECK_DIR)/release%.log:
	@mkdir -p $(dir $@)
	@$(call simulate_release,release_compare_tb,$(RELEASE$(call trace_word,1)_BLOCK_SOURCES) +test=$(call trace_word,3) \
	  +period_ns=$(call trace_word,2) +error_limit=100000,$@)

# Every run of the main testbench beside release $(1), named $(2)
define release_block_runs
	@rm -rf $(foreach period,$(RELEASE$(1)_PERIODS),$(RELEASE$(1)_DIR)/$(period))
	@$(MAKE) --no-print-directory -j $(RELEASE_COMPARE_JOBS) $(foreach period,$(RELEASE$(1)_PERIODS),\
	  $(foreach run,$(RELEASE_RUNS),$(RELEASE$(1)_DIR)/$(period)/$(run).log))
	@failed=0; \
	for period in $(RELEASE$(1)_PERIODS); do \
	  for run in $(RELEASE_RUNS); do \
	    echo "block run $$run at $$period ns"; \
	    { $(call judge_release,$(RELEASE$(1)_DIR)/$$period/$$run.log); } || failed=$$((failed + 1)); \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "MISS $$failed block runs differ from release $(2)"; exit 1; }
endef

check-release121: $(RELEASE121_DIR)/rtl.sv
	@echo "chsel sweep"
	@$(call compare_release,chsel_compare_tb,$(CHSEL_COMPARE_SOURCES) $< tests/chsel_compare_tb.sv,$(RELEASE121_DIR)/chsel.log) \
	  || { echo "MISS chsel differs from release 1.2.1"; exit 1; }
	$(call release_block_runs,121,1.2.1)

# The bad case is the current chsel with the sign bit of its registered sine picks inverted, run through
# the sweep and the bandwidth run of the block.
RELEASE121_BAD = $(RELEASE121_DIR)/bad/chsel.sv

$(RELEASE121_BAD): rtl/chsel.sv | $(CHECK_DIR)
	@mkdir -p $(dir $@)
	@sed "s/a_sin_pick\[lane\] <= pick(angle - 4'd4);/a_sin_pick[lane] <= pick(angle - 4'd4) ^ 4'b0100;/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 1 || { echo "no pick changed in $<"; exit 2; }

check-release121-bad: $(RELEASE121_DIR)/rtl.sv $(RELEASE121_BAD)
	$(call expect_failure,check_release121_chsel,$(call compare_release,chsel_compare_tb,$(filter-out rtl/chsel.sv,\
	  $(CHSEL_COMPARE_SOURCES)) $(RELEASE121_BAD) $< tests/chsel_compare_tb.sv,$(RELEASE121_DIR)/chsel_bad.log),^MISS)
	$(call expect_failure,check_release121_block,$(call compare_release,release_compare_tb,$(filter-out rtl/chsel.sv,\
	  $(BLOCK_COMPARE_SOURCES)) $(RELEASE121_BAD) $< tests/release_compare_tb.sv +test=bandwidth +period_ns=0.833 \
	  +error_limit=100000,$(RELEASE121_DIR)/block_bad.log),MISS)

# RELEASE 1.3 BESIDE THE CURRENT RTL
# Release 1.5 puts a clock gate in front of each flop bank below the regional gates and changes no
# function, so release 1.3's RTL is simulated beside it under every run of the main testbench at both
# grades. The ports are compared at every clk_bb edge and every gated bank in every core cycle outside the
# core reset, because a bank that missed a load may not reach a port within a run.
RELEASE13_REV := 2625853
RELEASE13_DIR = $(CHECK_DIR)/release13
RELEASE13_PERIODS ?= 0.833 0.941
RELEASE13_BLOCK_SOURCES = $(BLOCK_COMPARE_SOURCES) $(RELEASE13_DIR)/rtl.sv $(RELEASE13_DIR)/shadow.sv \
  tests/release_compare_tb.sv

# The shadow's module, labels and compared registers, read ahead of the testbench, which takes release
# 1.2.1's otherwise
$(RELEASE13_DIR)/shadow.sv: FORCE | $(CHECK_DIR)
	@mkdir -p $(dir $@)
	@printf '%s\n' '`define RELEASE_SHADOW release13_rxfe' '`define RELEASE_NEW "1.5"' '`define RELEASE_OLD "1.3"' \
	  '`define RELEASE_BANKS' > $@

check-release13: $(RELEASE13_DIR)/rtl.sv $(RELEASE13_DIR)/shadow.sv
	$(call release_block_runs,13,1.3)

# The bad case is the new chsel with the gate of accumulator row 1 opened a cycle late, its enable set from
# stage D in place of stage C, run through the bandwidth run at 833 ps. Row 1 then misses its loads.
RELEASE13_BAD = $(RELEASE13_DIR)/bad/chsel.sv

$(RELEASE13_BAD): rtl/chsel.sv $(CASES)/release13_bad/chsel.patch | $(CHECK_DIR)
	@mkdir -p $(dir $@)
	@cp $< $@
	@patch --quiet $@ $(CASES)/release13_bad/chsel.patch

# The second bad case is the new chsel with gb_taps opened on cfg_strobe_next alone, run through the config
# run at 833 ps, whose core reset meets written taps. The taps then keep their written values through the
# reset, and the reset exemption must not hide that. Its port misses and first tap registers are printed.
RELEASE13_RESET_BAD = $(RELEASE13_DIR)/reset_bad/chsel.sv

$(RELEASE13_RESET_BAD): rtl/chsel.sv | $(CHECK_DIR)
	@mkdir -p $(dir $@)
	@sed 's/taps_gate_enable \( *\)<= rst_core | cfg_strobe_next;/taps_gate_enable \1<= cfg_strobe_next;/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 1 || { echo "no enable of gb_taps changed in $<"; exit 2; }

check-release13-bad: $(RELEASE13_DIR)/rtl.sv $(RELEASE13_DIR)/shadow.sv $(RELEASE13_BAD) $(RELEASE13_RESET_BAD)
	$(call expect_failure,check_release13,$(call compare_release,release_compare_tb,$(filter-out rtl/chsel.sv,\
	  $(RELEASE13_BLOCK_SOURCES)) $(RELEASE13_BAD) +test=bandwidth +period_ns=0.833 +error_limit=100000,\
	  $(RELEASE13_DIR)/block_bad.log),MISS chsel\.lane[01]\.acc_[iq]\[1\])
	@grep '^MISS' $(CHECK_DIR)/check_release13_bad.log
	$(call expect_failure,check_release13_reset,$(call compare_release,release_compare_tb,$(filter-out rtl/chsel.sv,\
	  $(RELEASE13_BLOCK_SOURCES)) $(RELEASE13_RESET_BAD) +test=config +period_ns=0.833 +error_limit=100000,\
	  $(RELEASE13_DIR)/block_reset_bad.log),MISS chsel\.tap_\(shadow\|active\)\[)
	@grep -E '^MISS (cca_busy|cfg_ready|out_|scan_out|chsel\.tap_(shadow|active)\[0\])' $(CHECK_DIR)/check_release13_reset_bad.log

# RESET RELEASE
# The counts of the interface's reset release table, at the ports of the RTL, at both speed grades. A run
# passes only with exit 0 and its own pass line.
RESET_RELEASE_DIR = $(CHECK_DIR)/reset_release
RESET_RELEASE_PERIODS := 0.833 0.941
RESET_RELEASE_SOURCES = $(RTL_FILES) $(MACRO_MODELS) tb/kit_cells.sv tests/reset_release_tb.sv

define run_reset_release
	$(SIM_RUN) reset_release_tb $(SIM_SINGLE_OPTIONS) $(1) +period_ns=$(2) > $(3) 2>&1; status=$$?; \
	  grep -E '^(FIGURE|RELEASE)|MISS' $(3); \
	  [ $$status -eq 0 ] && grep -q '^RELEASE PASS' $(3)
endef

check-reset-release: | $(CHECK_DIR)
	@mkdir -p $(RESET_RELEASE_DIR)
	@failed=0; \
	for period in $(RESET_RELEASE_PERIODS); do \
	  echo "reset release at $$period ns"; \
	  { $(call run_reset_release,$(RESET_RELEASE_SOURCES),$$period,$(RESET_RELEASE_DIR)/$$period.log); } \
	    || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "MISS reset release counts differ at $$failed periods"; exit 1; }

# The bad case is the top with one more synchronizer stage behind the baseband reset, patched into a copy,
# which moves every baseband count one clk_bb edge later.
RESET_RELEASE_BAD = $(RESET_RELEASE_DIR)/bad/rxfe.sv

$(RESET_RELEASE_BAD): rtl/rxfe.sv $(CASES)/reset_release_bad/rxfe.patch | $(CHECK_DIR)
	@mkdir -p $(dir $@)
	@cp rtl/rxfe.sv $@
	@patch --quiet $@ $(CASES)/reset_release_bad/rxfe.patch

check-reset-release-bad: $(RESET_RELEASE_BAD)
	$(call expect_failure,check_reset_release,$(call run_reset_release,$(filter-out rtl/rxfe.sv,\
	  $(RESET_RELEASE_SOURCES)) $(RESET_RELEASE_BAD),0.833,$(RESET_RELEASE_DIR)/bad_run.log),^MISS baseband release)

# RESET RUNS OF THE MAIN TESTBENCH
# The reset runs of the main testbench at 833 ps, each on the top with one more synchronizer stage behind its own
# reset, patched into a copy. The baseband case is the one of the reset release check. A run passes only with
# exit 0 and its pass line, so each bad case must end with the run's own miss of that release. The core reset's
# second case writes the input FIFO's first word after a flush one clk_adc edge late, which only the first beat's
# window of reset_core can see.
BENCH_RESET_DIR = $(CHECK_DIR)/bench_reset
BENCH_RESET_CASES := adc core core_window bb
BENCH_RESET_TEST_adc := reset_adc
BENCH_RESET_TEST_core := reset_core
BENCH_RESET_TEST_core_window := reset_core
BENCH_RESET_TEST_bb := reset_bb
BENCH_RESET_FILE_adc := rxfe.sv
BENCH_RESET_FILE_core := rxfe.sv
BENCH_RESET_FILE_core_window := input_fifo.sv
BENCH_RESET_FILE_bb := rxfe.sv
BENCH_RESET_PATCH_adc := $(CASES)/bench_reset_adc_bad/rxfe.patch
BENCH_RESET_PATCH_core := $(CASES)/bench_reset_core_bad/rxfe.patch
BENCH_RESET_PATCH_core_window := $(CASES)/bench_reset_core_window_bad/input_fifo.patch
BENCH_RESET_PATCH_bb := $(CASES)/reset_release_bad/rxfe.patch
BENCH_RESET_COPIES := $(foreach case,$(BENCH_RESET_CASES),$(BENCH_RESET_DIR)/$(case)/$(BENCH_RESET_FILE_$(case)))

define bench_reset_copy
$(BENCH_RESET_DIR)/$(1)/$(BENCH_RESET_FILE_$(1)): rtl/$(BENCH_RESET_FILE_$(1)) $(BENCH_RESET_PATCH_$(1)) | $(CHECK_DIR)
	@mkdir -p $$(dir $$@)
	@cp $$< $$@
	@patch --quiet $$@ $(BENCH_RESET_PATCH_$(1))
endef
$(foreach case,$(BENCH_RESET_CASES),$(eval $(call bench_reset_copy,$(case))))

define run_bench_reset
	$(SIM_RUN) rxfe_tb $(SIM_SINGLE_OPTIONS) $(filter-out rtl/$(BENCH_RESET_FILE_$(1)),$(RTL_FILES)) \
	  $(BENCH_RESET_DIR)/$(1)/$(BENCH_RESET_FILE_$(1)) $(MACRO_MODELS) tb/kit_cells.sv tb/rxfe_tb.sv \
	  +test=$(BENCH_RESET_TEST_$(1)) +period_ns=0.833 > $(BENCH_RESET_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^BENCH|ERROR' $(BENCH_RESET_DIR)/$(1).log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_RESET_DIR)/$(1).log
endef

check-bench-reset-bad: $(BENCH_RESET_COPIES)
	$(call expect_failure,check_bench_reset_adc,$(call run_bench_reset,adc),ERROR converter release)
	$(call expect_failure,check_bench_reset_core,$(call run_bench_reset,core),ERROR core release)
	$(call expect_failure,check_bench_reset_core_window,$(call run_bench_reset,core_window),ERROR core release: first beat)
	$(call expect_failure,check_bench_reset_bb,$(call run_bench_reset,bb),ERROR baseband release)

# SURVIVING MUTANTS BESIDE THE RTL
# Each survivor of sign-off's mutant draw is patched into a copy of the RTL, and every run of the main
# testbench prints every output port at each edge of clk_bb and clk_scan (tests/port_trace_tb.sv). The
# printouts of each copy must equal those of the RTL, run by run. Sign-off's mutant check runs in two
# states from a random start, so these runs do too, from several starts. The RTL's two-state printouts
# must also agree with its four-state ones on every known bit, since the simulator marks its two-state
# mode as a trial. A mutant's printouts equal to the RTL's are deleted after the comparison, to save
# about 30 MB a start.
MUTANT_COMPARE_DIR = $(CHECK_DIR)/mutant_compare
MUTANT_SURVIVORS := 4 17 31 96
MUTANT_CAUGHT := 98
MUTANT_COMPARE_STARTS ?= seed1 seed2 ones
MUTANT_COMPARE_JOBS := 4
MUTANT_TRACE_SOURCES = $(MACRO_MODELS) tb/kit_cells.sv tb/rxfe_tb.sv tests/port_trace_tb.sv

# The runs and the clk_core period that sign-off's bench check takes from design.json. A run entry other
# than a plain +test=NAME leaves the list empty, which stops the check.
MUTANT_COMPARE_RUNS = $(shell $(CHECK_PYTHON) -c 'import json, re; entries = json.load(open("design.json"))["bench"]["plusargs"]; \
  print(*[entry[6:] for entry in entries] if all(re.fullmatch(r"\+test=\w+", entry) for entry in entries) else [])')
MUTANT_COMPARE_PERIOD = $(shell $(CHECK_PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

mutant_patches = $(wildcard $(CASES)/mutant_$(1)/*.patch)
mutant_copy_file = $(MUTANT_COMPARE_DIR)/rtl_$(1)/$(2).sv
mutant_copies = $(foreach patch,$(call mutant_patches,$(1)),$(call mutant_copy_file,$(1),$(basename $(notdir $(patch)))))
mutant_sources = $(if $(filter rtl,$(1)),$(RTL_FILES),$(foreach file,$(RTL_FILES),$(if $(wildcard \
  $(CASES)/mutant_$(1)/$(basename $(notdir $(file))).patch),$(call mutant_copy_file,$(1),$(basename $(notdir $(file)))),$(file))))

define mutant_copy_rule
$(call mutant_copy_file,$(1),$(2)): rtl/$(2).sv $(CASES)/mutant_$(1)/$(2).patch | $(CHECK_DIR)
	@mkdir -p $$(dir $$@)
	@cp $$< $$@
	@patch --quiet $$@ $(CASES)/mutant_$(1)/$(2).patch
	@! cmp -s $$< $$@ || { echo "MISS cannot read: $(CASES)/mutant_$(1)/$(2).patch changes nothing"; exit 2; }
endef
$(foreach mutant,$(MUTANT_SURVIVORS) $(MUTANT_CAUGHT),$(foreach patch,$(call mutant_patches,$(mutant)),\
  $(eval $(call mutant_copy_rule,$(mutant),$(basename $(notdir $(patch)))))))

# A trace is SET/DESIGN/START/RUN.log, where DESIGN is rtl or a mutant's number. Its run is judged only
# by the comparison, so the recipe always succeeds and appends the simulator's exit status.
trace_word = $(word $(1),$(subst /, ,$*))

$(MUTANT_COMPARE_DIR)/%.log:
	@mkdir -p $(dir $@)
	@$(SIM_RUN) port_trace_tb $(SIM_SINGLE_OPTIONS) $(call sim_start,$(call trace_word,3),$(TOP)) \
	  $(call mutant_sources,$(call trace_word,2)) $(MUTANT_TRACE_SOURCES) +test=$(call trace_word,4) \
	  +period_ns=$(MUTANT_COMPARE_PERIOD) > $@ 2>&1; echo "EXIT $$?" >> $@

mutant_traces = $(foreach design,$(2),$(foreach start,$(3),$(foreach run,$(MUTANT_COMPARE_RUNS),\
  $(MUTANT_COMPARE_DIR)/$(1)/$(design)/$(start)/$(run).log)))

define make_traces
	@test -n "$(MUTANT_COMPARE_RUNS)" || { echo "MISS cannot read: no plain +test=NAME runs in design.json"; exit 2; }
	@rm -rf $(MUTANT_COMPARE_DIR)/$(1)
	@echo "$(words $(2)) runs on $(MUTANT_COMPARE_JOBS) jobs at $(MUTANT_COMPARE_PERIOD) ns"
	@$(MAKE) --no-print-directory -j $(MUTANT_COMPARE_JOBS) $(2)
endef

define compare_traces
	$(CHECK_PYTHON) scripts/compare_traces.py $(MUTANT_COMPARE_DIR)/$(strip $(1)) $(MUTANT_COMPARE_DIR)/$(strip $(2)) --runs $(MUTANT_COMPARE_RUNS) $(3)
endef

check-mutant-compare: $(foreach mutant,$(MUTANT_SURVIVORS),$(call mutant_copies,$(mutant)))
	$(call make_traces,check,$(call mutant_traces,check,rtl,$(sort four $(MUTANT_COMPARE_STARTS))) \
	  $(call mutant_traces,check,$(MUTANT_SURVIVORS),$(MUTANT_COMPARE_STARTS)))
	@failed=0; \
	for start in $(MUTANT_COMPARE_STARTS); do \
	  [ $$start = four ] || $(call compare_traces,check/rtl/four,check/rtl/$$start,--known \
	    --label "RTL from $$start against four states") || failed=$$((failed + 1)); \
	  for mutant in $(MUTANT_SURVIVORS); do \
	    $(call compare_traces,check/rtl/$$start,check/$$mutant/$$start,--remove-same --label "mutant $$mutant from $$start") \
	      || failed=$$((failed + 1)); \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "MISS $$failed comparisons differ"; exit 1; }

# The bad case is caught mutant 98, the commit condition of the bandwidth register inverted, from the first
# start. Its printouts must differ from the RTL's, and must also fail the known-bit comparison with the
# RTL's four-state printouts.
MUTANT_BAD_START = $(firstword $(MUTANT_COMPARE_STARTS))

check-mutant-compare-bad: $(call mutant_copies,$(MUTANT_CAUGHT))
	$(call make_traces,bad,$(call mutant_traces,bad,rtl,$(sort four $(MUTANT_BAD_START))) \
	  $(call mutant_traces,bad,$(MUTANT_CAUGHT),$(MUTANT_BAD_START)))
	$(call expect_failure,check_mutant_compare,$(call compare_traces,bad/rtl/$(MUTANT_BAD_START),\
	  bad/$(MUTANT_CAUGHT)/$(MUTANT_BAD_START),--label "mutant $(MUTANT_CAUGHT)"),^MISS)
	$(call expect_failure,check_mutant_compare_known,$(call compare_traces,bad/rtl/four,\
	  bad/$(MUTANT_CAUGHT)/$(MUTANT_BAD_START),--known --label "mutant $(MUTANT_CAUGHT) against four states"),^MISS)

# CONFIGURATION REGISTERS
# cfg_regs behind the core reset synchronizer: shortest core resets swept over a sequence of commands,
# and a replay followed at once by a second replay or a read, with the replay owner raising replay_busy
# one or two cycles after the request. A run passes only with exit 0 and its own pass line.
CFG_REGS_DIR = $(CHECK_DIR)/cfg_regs
CFG_REGS_RESET_BAD = $(CFG_REGS_DIR)/reset_bad/cfg_regs.sv

define run_cfg_regs
	$(SIM_RUN) cfg_regs_tb $(SIM_SINGLE_OPTIONS) rtl/reset_sync.sv $(1) tests/cfg_regs_tb.sv > $(2) 2>&1; status=$$?; \
	  grep -E '^CFG|^FIGURE replay_settle live|MISS' $(2); \
	  [ $$status -eq 0 ] && grep -q '^CFG PASS' $(2)
endef

check-cfg-regs: | $(CHECK_DIR)
	@mkdir -p $(CFG_REGS_DIR)
	@$(call run_cfg_regs,rtl/cfg_regs.sv,$(CFG_REGS_DIR)/cfg_regs.log)

# The bad cases are mutant 31, whose settle counter is held in reset, and cfg_regs with the settle counter
# outside the core reset, patched into a copy.
$(CFG_REGS_RESET_BAD): rtl/cfg_regs.sv $(CASES)/cfg_regs_reset_bad/cfg_regs.patch | $(CHECK_DIR)
	@mkdir -p $(dir $@)
	@cp rtl/cfg_regs.sv $@
	@patch --quiet $@ $(CASES)/cfg_regs_reset_bad/cfg_regs.patch

check-cfg-regs-bad: $(call mutant_copy_file,31,cfg_regs) $(CFG_REGS_RESET_BAD)
	$(call expect_failure,check_cfg_regs_settle,$(call run_cfg_regs,$(call mutant_copy_file,31,cfg_regs),\
	  $(CFG_REGS_DIR)/settle_bad.log),MISS replay_req while)
	$(call expect_failure,check_cfg_regs_reset,$(call run_cfg_regs,$(CFG_REGS_RESET_BAD),\
	  $(CFG_REGS_DIR)/reset_bad.log),MISS replay_settle is)

# BANK GATES
# The gate-count bench on the RTL in the bandwidth run, at both speed grades, with the per-edge check of
# the bank loads bound in. A run passes only with exit 0 and the testbench's pass line.
BANK_GATES_DIR = $(CHECK_DIR)/bank_gates
BANK_GATES_PERIODS := 0.833 0.941
BANK_GATES_BENCH = $(MACRO_MODELS) tb/kit_cells.sv tb/rxfe_tb.sv tb/rxfe_gate_tb.sv tests/bank_load_check.sv

define run_bank_gates
	$(SIM_RUN) rxfe_gate_tb $(SIM_SINGLE_OPTIONS) $(1) $(BANK_GATES_BENCH) +test=bandwidth +period_ns=$(2) > $(3) 2>&1; \
	  status=$$?; grep -E '^BENCH|ERROR' $(3); \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(3)
endef

check-bank-gates: | $(CHECK_DIR)
	@mkdir -p $(BANK_GATES_DIR)
	@failed=0; \
	for period in $(BANK_GATES_PERIODS); do \
	  echo "gate-count bench at $$period ns"; \
	  { $(call run_bank_gates,$(RTL_FILES),$$period,$(BANK_GATES_DIR)/$$period.log); } || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "MISS the gate-count bench failed at $$failed periods"; exit 1; }

# The bad cases are copies of chsel with one bank gate broken: gb_acc1's enable register set from the D stage,
# a cycle late, gb_rotation shut in shift (its test enable tied low) and gb_taps held open (its enable tied
# high). Each must fail the gate-count bench at 0.833 ns, and its first failing line is printed. The late
# enable must fail the bound load check, not only the RTL's own assertion, because netlists carry no
# assertions. The first assertion line, if any, is printed as well.
BANK_GATES_BAD_CASES := late shift open
bank_gates_copy = $(BANK_GATES_DIR)/$(1)_bad/chsel.sv

define bank_gates_copy_rule
$(call bank_gates_copy,$(1)): rtl/chsel.sv $(CASES)/bank_gates_bad/chsel_$(1).patch | $(CHECK_DIR)
	@mkdir -p $$(dir $$@)
	@cp $$< $$@
	@patch --quiet $$@ $(CASES)/bank_gates_bad/chsel_$(1).patch
endef
$(foreach case,$(BANK_GATES_BAD_CASES),$(eval $(call bank_gates_copy_rule,$(case))))

run_bank_gates_bad = $(call run_bank_gates,$(filter-out rtl/chsel.sv,$(RTL_FILES)) $(call bank_gates_copy,$(1)),0.833,\
  $(BANK_GATES_DIR)/$(1)_bad.log)

check-bank-gates-bad: $(foreach case,$(BANK_GATES_BAD_CASES),$(call bank_gates_copy,$(case)))
	$(call expect_failure,check_bank_gates_late,$(call run_bank_gates_bad,late),\] ERROR)
	@grep -m 1 '\] ERROR' $(CHECK_DIR)/check_bank_gates_late_bad.log
	@grep -m 1 '^ERROR' $(BANK_GATES_DIR)/late_bad.log || true
	$(call expect_failure,check_bank_gates_shift,$(call run_bank_gates_bad,shift),ERROR shift: u_chsel.gb_rotation)
	@grep -m 1 ERROR $(CHECK_DIR)/check_bank_gates_shift_bad.log
	$(call expect_failure,check_bank_gates_open,$(call run_bank_gates_bad,open),ERROR streaming at code [0-3]: u_chsel.gb_taps)
	@grep -m 1 ERROR $(CHECK_DIR)/check_bank_gates_open_bad.log

# HAND-OFF VIEWS
# The views are read and never made here, like the layout.
VIEWS_MADE = test -f $(BUILD_DIR)/views.stamp || { echo "MISS cannot read: no views in $(BUILD_DIR)/views"; exit 2; }

check-abstract: | $(CHECK_DIR)
	@$(VIEWS_MADE)
	$(CHECK_PYTHON) scripts/check_abstract.py --lef $(BUILD_DIR)/views/$(TOP).lef

# The bad abstract is the one the router wrote before its obstructions were replaced: every layer is
# closed over the pins, M8 and M9 included. It is a view of the wide outline.
check-abstract-bad: | $(CHECK_DIR)
	$(call expect_failure,check_abstract,FLOW_OUTLINE=wide $(CHECK_PYTHON) scripts/check_abstract.py \
	  --lef $(CASES)/abstract_bad/rxfe.lef,^MISS)

# Each corner is timed flat first, because the model's session takes the latency at the reference
# pins from it.
MODEL_RUNS := flat_slow model_slow flat_fast model_fast

define time_model
	MODEL_SESSION=$(1) MODEL_CORNER=$(2) MODEL_VIEWS=$(BUILD_DIR)/views MODEL_DB=$(BUILD_DIR)/final.odb \
	  MODEL_LIB=$(3) MODEL_REFERENCES=$(CHECK_DIR)/model_flat_$(2).txt MODEL_RESULT=$(4) \
	  $(PNR_TOOL) scripts/check_model.tcl > $(BUILD_DIR)/logs/model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/model_$(1)_$(2).log; exit 2; }
endef

check-model: | $(CHECK_DIR)
	@$(VIEWS_MADE)
	@rm -f $(foreach run,$(MODEL_RUNS),$(CHECK_DIR)/model_$(run).txt)
	@for run in $(MODEL_RUNS); do \
	  session=$${run%_*}; corner=$${run#*_}; \
	  echo "port timing of the $$session design, $$corner corner"; \
	  $(call time_model,$$session,$$corner,$(BUILD_DIR)/views/$(TOP)_$$corner.lib,$(CHECK_DIR)/model_$$run.txt); \
	done
	$(CHECK_PYTHON) scripts/check_model.py --results $(CHECK_DIR) --models $(BUILD_DIR)/views

# The bad case is a pair of models written in one session with both corners loaded, timed against the
# flat layout. The slow model then has fast delays, and its setup slack reads about 200 ps too good.
check-model-bad: | $(CHECK_DIR)
	$(call expect_failure,check_model,$(CHECK_PYTHON) scripts/check_model.py --results $(CASES)/model_bad,^MISS)

# Writes the bad case again from the current layout, after check-model.
model-bad-case: | $(CHECK_DIR)
	@test -f $(CHECK_DIR)/model_flat_slow.txt -a -f $(CHECK_DIR)/model_flat_fast.txt \
	  || { echo "run make check-model first"; exit 2; }
	@mkdir -p $(CHECK_DIR)/model_bad
	@for corner in slow fast; do \
	  echo "model of the $$corner corner from a session of both"; \
	  MODEL_CORNER=$$corner MODEL_LIB=$(CHECK_DIR)/model_bad/$(TOP)_$$corner.lib \
	    $(PNR_TOOL) $(CASES)/model_bad/write_model.tcl > $(BUILD_DIR)/logs/model_bad_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/model_bad_$$corner.log; exit 2; }; \
	  $(call time_model,model,$$corner,$(CHECK_DIR)/model_bad/$(TOP)_$$corner.lib,$(CHECK_DIR)/model_bad/model_model_$$corner.txt); \
	  { echo "# Written by make model-bad-case"; cat $(CHECK_DIR)/model_flat_$$corner.txt; } \
	    > $(CASES)/model_bad/model_flat_$$corner.txt; \
	  { echo "# Written by make model-bad-case, timing a model written with both corners loaded"; \
	    cat $(CHECK_DIR)/model_bad/model_model_$$corner.txt; } > $(CASES)/model_bad/model_model_$$corner.txt; \
	done

# ENABLE DUTY
# The workload run with the enable of every flop bank counted at its clock, and the table of what a gate
# of each bank's own would save, priced from the sign-off power report. The targets do not start with
# check-, because sign-off runs every such target and this one rewrites a document.
DUTY_DIR = $(BUILD_DIR)/duty
DUTY_LOG = $(DUTY_DIR)/workload.log
DUTY_SOURCES = $(RTL_FILES) $(MACRO_MODELS) tb/kit_cells.sv tb/rxfe_tb.sv tb/enable_duty_tb.sv
DUTY_POWER ?= build/signoff/$(TOP)/power/instances.tsv
DUTY_RUN ?= duty-2
DUTY_TABLE ?= doc/enable_duty.rst
DUTY_PERIOD ?= $(MUTANT_COMPARE_PERIOD)

.PHONY: enable-duty enable-duty-bad

enable-duty: | $(CHECK_DIR)
	@mkdir -p $(DUTY_DIR)
	@echo "workload run of the enable-duty bench"
	@$(SIM_RUN) enable_duty_tb $(SIM_THREAD_OPTIONS) $(DUTY_SOURCES) +test=workload +period_ns=$(DUTY_PERIOD) > $(DUTY_LOG) 2>&1 \
	  || { grep -E 'ERROR|DUTY error' $(DUTY_LOG) | head -20; tail -5 $(DUTY_LOG); echo "the workload run failed"; exit 1; }
	$(CHECK_PYTHON) scripts/enable_duty.py --log $(DUTY_LOG) --power $(DUTY_POWER) --run $(DUTY_RUN) --output $(DUTY_TABLE)

# The bad case is the log of the last run cut short, which has lost its last banks and its end line.
enable-duty-bad: | $(CHECK_DIR)
	@test -f $(DUTY_LOG) || { echo "run make enable-duty first"; exit 2; }
	@head -n -4 $(DUTY_LOG) > $(DUTY_DIR)/workload_cut.log
	$(call expect_failure,enable_duty,$(CHECK_PYTHON) scripts/enable_duty.py --log $(DUTY_DIR)/workload_cut.log \
	  --power $(DUTY_POWER) --run $(DUTY_RUN),^MISS)

# GATE ACTIVITY
# The pulses of the regional gates while streaming and around single events, at the 1.2 GHz grade, at
# exactly 1/1.2 GHz and at the 1.0625 GHz grade, and the table of their ranges. The counts are measured and
# not judged, but a run that stops or a log that is incomplete fails the target. The targets do not start
# with check-, because sign-off runs every such target and this one judges no design figure.
GATE_ACTIVITY_DIR = $(BUILD_DIR)/gate_activity
GATE_ACTIVITY_PERIODS := 0.833 0.8333333333 0.941 0.9411764706
GATE_ACTIVITY_SOURCES = $(RTL_FILES) $(MACRO_MODELS) tb/kit_cells.sv tests/gate_activity_tb.sv
GATE_ACTIVITY_LOGS = $(foreach period,$(GATE_ACTIVITY_PERIODS),$(GATE_ACTIVITY_DIR)/$(period).log)

.PHONY: gate-activity gate-activity-bad

gate-activity:
	@mkdir -p $(GATE_ACTIVITY_DIR)
	@rm -f $(GATE_ACTIVITY_LOGS) $(GATE_ACTIVITY_DIR)/ranges.txt
	@for period in $(GATE_ACTIVITY_PERIODS); do \
	  echo "gate activity at $$period ns"; \
	  $(SIM_RUN) gate_activity_tb $(SIM_THREAD_OPTIONS) $(GATE_ACTIVITY_SOURCES) +period_ns=$$period \
	    +log=$(GATE_ACTIVITY_DIR)/$$period.log > $(GATE_ACTIVITY_DIR)/$$period.run 2>&1 \
	    || { tail -5 $(GATE_ACTIVITY_DIR)/$$period.run; echo "the run at $$period ns stopped"; exit 1; }; \
	done
	$(CHECK_PYTHON) scripts/gate_activity.py $(GATE_ACTIVITY_LOGS) --output $(GATE_ACTIVITY_DIR)/ranges.txt

# The bad cases are the log at 0.833 ns cut in half, which ends inside a line and has lost its later events and
# its end line, an empty log, the log with an event line of the six regional gates alone, as logs before the
# bank gates had, and the log without its first case.
GATE_ACTIVITY_CUT = $(GATE_ACTIVITY_DIR)/0.833_cut.log
GATE_ACTIVITY_EMPTY = $(GATE_ACTIVITY_DIR)/0.833_empty.log
GATE_ACTIVITY_SHORT = $(GATE_ACTIVITY_DIR)/0.833_short.log
GATE_ACTIVITY_MISSING = $(GATE_ACTIVITY_DIR)/0.833_missing.log

gate-activity-bad: | $(CHECK_DIR)
	@test -f $(GATE_ACTIVITY_DIR)/0.833.log || { echo "run make gate-activity first"; exit 2; }
	@head -c $$(( $$(wc -c < $(GATE_ACTIVITY_DIR)/0.833.log) / 2 )) $(GATE_ACTIVITY_DIR)/0.833.log > $(GATE_ACTIVITY_CUT)
	$(call expect_failure,gate_activity,$(CHECK_PYTHON) scripts/gate_activity.py $(GATE_ACTIVITY_CUT),^MISS)
	@grep '^MISS' $(CHECK_DIR)/gate_activity_bad.log
	@: > $(GATE_ACTIVITY_EMPTY)
	$(call expect_failure,gate_activity_empty,$(CHECK_PYTHON) scripts/gate_activity.py $(GATE_ACTIVITY_EMPTY),^MISS .*: empty log)
	@sed '1a event 0 quiet size 0 pulses 0 0 0 0 0 0' $(GATE_ACTIVITY_DIR)/0.833.log > $(GATE_ACTIVITY_SHORT)
	$(call expect_failure,gate_activity_short,$(CHECK_PYTHON) scripts/gate_activity.py $(GATE_ACTIVITY_SHORT),^MISS .*: unparsed line)
	@grep -v '^case 0 ' $(GATE_ACTIVITY_DIR)/0.833.log > $(GATE_ACTIVITY_MISSING)
	$(call expect_failure,gate_activity_missing,$(CHECK_PYTHON) scripts/gate_activity.py $(GATE_ACTIVITY_MISSING),^MISS .*: missing case)

# TRUNK STAGES
# Arrival and slew at each pin of the clk_core trunk, one session a corner, for the run records. The
# target does not start with check-, because it measures and judges nothing.
.PHONY: trunk-stages

trunk-stages: | $(CHECK_DIR)
	@test -f $(BUILD_DIR)/final.odb || { echo "no final.odb in $(BUILD_DIR)"; exit 2; }
	@for corner in SS FF; do \
	  TRUNK_CORNER=$$corner TRUNK_DB=$(BUILD_DIR)/final.odb TRUNK_RESULT=$(BUILD_DIR)/reports/trunk_stages_$$corner.txt \
	    $(PNR_TOOL) scripts/trunk_stages.tcl > $(BUILD_DIR)/logs/trunk_stages_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/trunk_stages_$$corner.log; exit 2; }; \
	  cat $(BUILD_DIR)/reports/trunk_stages_$$corner.txt; \
	done
