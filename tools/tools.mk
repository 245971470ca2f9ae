# TOOL COMMANDS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr -threads 8 -exit
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Simulator run of one top, and its option for a gate netlist without timing
SIM_RUN := $(SIM_TOOL) sim --top
SIM_GATE_OPTIONS := -nospecify
# Threads of the run and of its build
SIM_THREAD_OPTIONS := --threads 4 --build-threads 4
# Short runs start faster on one thread
SIM_SINGLE_OPTIONS := --threads 1 --build-threads 1
# Start of the line of a failed assertion or $error, which is followed by a line with its time and scope
SIM_ERROR_LINE := ^ERROR:
# Start of module $(2) for start $(1): seedN draws every register and memory word from seed N, ones and
# zeros set them all, and four keeps the four-state run. The two-state mode is marked as a trial.
sim_start = $(if $(filter four,$(1)),,--two-state-module $(2) --two-state=$(strip \
  $(if $(filter ones,$(1)),1,$(if $(filter zeros,$(1)),0,random:$(patsubst seed%,%,$(1))))))

SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := 0.25.0 laypnr
SIM_VERSION := poppy 2026-12-14
EQUIV_VERSION := eqcheck 0.14.0

# VERSIONS
# A tool whose version differs from the one the flow was brought up with stops the build.
check-tools:
	@$(call check_version,$(SYNTH_TOOL) --version,$(SYNTH_VERSION))
	@$(call check_version,laypnr -version,$(PNR_VERSION))
	@$(call check_version,$(SIM_TOOL) --version,$(SIM_VERSION))
	@$(call check_version,$(EQUIV_TOOL) --version,$(EQUIV_VERSION))

check_version = found="$$($(1) 2>&1 | head -1)"; \
  case "$$found" in "$(2)"*) ;; *) echo "expected $(2), found: $$found"; exit 1 ;; esac

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)

# SYNTHESIS
# SYNTH_OUT, the file lists and the constraints reach tools/synth.tcl through the environment.
define SYNTH_RECIPE
	@echo "synthesis of $(TOP)"
	@rm -rf $(BUILD_DIR)/synth_stages
	@SYNTH_OUT=$(BUILD_DIR) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_SOURCES="$(RTL_FILES) $(MACRO_MODELS)" SYNTH_SDC=$(SDC_FUNC) \
	  $(SYNTH_TOOL) --run-record $(BUILD_DIR)/logs/synth.json tools/synth.tcl > $(BUILD_DIR)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]\|\[PROOF-001\]' $(BUILD_DIR)/logs/synth.log
endef

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links, so each job runs in the
# real folder with its inputs one level below. The scan outputs are taken off both designs, because
# the chains are stitched after synthesis, and scan_en is held low. The reference comes from the RTL
# with the macros as boxes.
EQUIV_BOX_ARGS = $(foreach macro,$(MACROS),--blackbox $(macro))
EQUIV_CLOCKS = 'clk_core', 'clk_adc', 'clk_bb', 'clk_scan'
equiv_lib_list = $(subst $(space),$(comma) ,$(foreach lib,$(1) $(MACRO_LIBS),'$(lib)'))

# The reference of the sources $(2), written into the job's folder $(1)
define equiv_reference
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) $(EQUIV_BOX_ARGS) \
	  --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(2) \
	  > $(BUILD_DIR)/logs/$(notdir $(1))_ref.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$(notdir $(1))_ref.log; exit 1; }
endef

# One job, run in folder $(1) on netlist $(2) with libraries $(3) and constants $(4), against the
# reference already in that folder. The checker's exit code is kept in the folder for the recipe that
# judges it.
define equiv_job
	@sed -z 's/,[[:space:]]*scan_out\([[:space:]]*[,)]\)/\1/' $(2) \
	  | sed 's/^\([[:space:]]*\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' > $(1)/in/net.v
	@! sed -n '1,/);/p' $(1)/in/net.v | grep -q 'scan_out' || { echo "scan_out is still in the port list of the netlist copy"; exit 1; }
	@! grep -q 'output .*scan_out' $(1)/in/net.v || { echo "scan_out is still an output of the netlist copy"; exit 1; }
	@cp -r $(BUILD_DIR)/synth_stages $(1)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(call equiv_lib_list,$(3))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: $(4)" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	@cd "$$(readlink -f $(1))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
endef

# Only exit 0 with its verdict line is a pass. No answer (2) within the budget fails like a difference.
define equiv_pass
	@code=$$(cat $(1)/exit_code 2>/dev/null); grep -h 'Verdict' $(1)/run.log; \
	if [ "$$code" != 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' $(1)/run.log; then \
	  tail -20 $(1)/run.log; echo "equivalence not proved (exit $${code:-none})"; exit 1; \
	fi
endef

# A bad netlist passes only when the checker reports a difference (exit 1). A pass, no answer, a
# refusal or a crash all fail.
define equiv_reject
	@code=$$(cat $(1)/exit_code 2>/dev/null); \
	if [ "$$code" = 0 ]; then \
	  grep -h 'Verdict' $(1)/run.log; echo "the bad netlist was proved equal to the RTL"; exit 1; \
	elif [ "$$code" != 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/run.log; then \
	  tail -20 $(1)/run.log; echo "the bad netlist ended without a difference (exit $${code:-none})"; exit 1; \
	fi
	@grep -h 'Found difference\|Verdict' $(1)/run.log
endef

# Synthesis maps to LVT and SLVT only, and holds scan_en alone.
define EQUIV_RECIPE
	@echo "equivalence of $(BUILD_DIR)/synth.v with the RTL"
	$(call equiv_reference,$(BUILD_DIR)/eqcheck,$(RTL_FILES) $(MACRO_MODELS))
	$(call equiv_job,$(BUILD_DIR)/eqcheck,$(BUILD_DIR)/synth.v,$(SLOW_LIBS),{scan_en: 0})
	$(call equiv_pass,$(BUILD_DIR)/eqcheck)
endef

# The placed netlist holds scan flops, lockup latches, RVT cells from placement, and repair and port
# buffers. It is compared in the functional mode, with scan_mode held low as well. The hints of
# synthesis still guide the search after the scan swap, and without them the job ends with no answer.
EQUIV_PLACED_LIBS = $(SLOW_LIBS) $(SLOW_RVT_LIBS)
EQUIV_PLACED_CONSTANTS = {scan_en: 0$(comma) scan_mode: 0}

define EQUIV_PLACED_RECIPE
	@echo "equivalence of $(PLACED_NETLIST) with the RTL"
	$(call equiv_reference,$(BUILD_DIR)/eqcheck_placed,$(RTL_FILES) $(MACRO_MODELS))
	$(call equiv_job,$(BUILD_DIR)/eqcheck_placed,$(PLACED_NETLIST),$(EQUIV_PLACED_LIBS),$(EQUIV_PLACED_CONSTANTS))
	$(call equiv_pass,$(BUILD_DIR)/eqcheck_placed)
endef

define EQUIV_PLACED_BAD_RECIPE
	@echo "equivalence of $(EQUIV_BAD_NETLIST) with the RTL, which must fail"
	$(call equiv_reference,$(BUILD_DIR)/eqcheck_placed_bad,$(RTL_FILES) $(MACRO_MODELS))
	$(call equiv_job,$(BUILD_DIR)/eqcheck_placed_bad,$(EQUIV_BAD_NETLIST),$(EQUIV_PLACED_LIBS),$(EQUIV_PLACED_CONSTANTS))
	$(call equiv_reject,$(BUILD_DIR)/eqcheck_placed_bad)
endef

# EQUIVALENCE WITH THE FROZEN RTL
# A change to the RTL after the freeze is proved to keep its behaviour: the netlist synthesized from
# the working tree against a reference written from the RTL and macro models of FROZEN_REV, which
# are taken from git into the build folder. Packages come first, as in RTL_FILES. The registers are
# free, so names only guide the search. Where the change renamed registers, FROZEN_NAMES gives sed
# rules that move the reference's wires to the new names, and a rename that meets a name already in
# use stops the check.
FROZEN_REV ?= 5a7af45
FROZEN_NAMES ?= tools/frozen_names.sed
FROZEN_DIR = $(BUILD_DIR)/frozen_rtl
FROZEN_EQUIV_DIR = $(BUILD_DIR)/eqcheck_frozen
FROZEN_FILES = $(shell git ls-tree --name-only $(FROZEN_REV) rtl/ | grep '_pkg\.sv$$') \
  $(shell git ls-tree --name-only $(FROZEN_REV) rtl/ | grep '\.sv$$' | grep -v '_pkg\.sv$$') $(MACRO_MODELS)
equiv_names = sed -n 's/^ *\(wire\|input\|output\) \(\[[^]]*\] \)\{0,1\}\(.*[^ ]\) *;$$/\3/p' $(1) | sort -u | wc -l

.PHONY: equiv-frozen
equiv-frozen: $(BUILD_DIR)/synth.v
	@echo "equivalence of $(BUILD_DIR)/synth.v with the RTL of $(FROZEN_REV)"
	@rm -rf $(FROZEN_DIR)
	@test -n "$(filter rtl/%,$(FROZEN_FILES))" || { echo "no RTL found at $(FROZEN_REV)"; exit 1; }
	@for file in $(FROZEN_FILES); do \
	  mkdir -p $(FROZEN_DIR)/$$(dirname $$file) && git show $(FROZEN_REV):$$file > $(FROZEN_DIR)/$$file || exit 1; \
	done
	$(call equiv_reference,$(FROZEN_EQUIV_DIR),$(addprefix $(FROZEN_DIR)/,$(FROZEN_FILES)))
	@if [ -n "$(FROZEN_NAMES)" ]; then \
	  mv $(FROZEN_EQUIV_DIR)/in/ref.v $(FROZEN_EQUIV_DIR)/ref_frozen_names.v && \
	  sed -E -f $(FROZEN_NAMES) $(FROZEN_EQUIV_DIR)/ref_frozen_names.v > $(FROZEN_EQUIV_DIR)/in/ref.v || exit 1; \
	  renamed=$$(diff $(FROZEN_EQUIV_DIR)/ref_frozen_names.v $(FROZEN_EQUIV_DIR)/in/ref.v | grep -c '^>'); \
	  [ "$$($(call equiv_names,$(FROZEN_EQUIV_DIR)/ref_frozen_names.v))" = "$$($(call equiv_names,$(FROZEN_EQUIV_DIR)/in/ref.v))" ] \
	    || { echo "$(FROZEN_NAMES) gives two wires of the reference one name"; exit 1; }; \
	  echo "$$renamed lines of the reference renamed by $(FROZEN_NAMES)"; \
	fi
	$(call equiv_job,$(FROZEN_EQUIV_DIR),$(BUILD_DIR)/synth.v,$(SLOW_LIBS),{scan_en: 0})
	$(call equiv_pass,$(FROZEN_EQUIV_DIR))

comma := ,
space := $(subst ,, )
