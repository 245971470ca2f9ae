# TOOL COMMANDS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr -threads 8 -exit
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Simulator run of one top, and its option for a gate netlist without timing
SIM_RUN := $(SIM_TOOL) sim --top
SIM_GATE_OPTIONS := -nospecify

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
# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one level below. The scan outputs are taken off both designs, because the
# chains are stitched after synthesis, and scan_en is held low.
EQUIV_DIR = $(BUILD_DIR)/eqcheck
EQUIV_LIB_ARGS = $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib))
EQUIV_BOX_ARGS = $(foreach macro,$(MACROS),--blackbox $(macro))
EQUIV_LIB_LIST = $(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))
EQUIV_CLOCKS = 'clk_core', 'clk_adc', 'clk_bb', 'clk_scan'

define EQUIV_RECIPE
	@echo "equivalence of $(BUILD_DIR)/synth.v with the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH_TOOL) ref --top rxfe $(EQUIV_LIB_ARGS) $(EQUIV_BOX_ARGS) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) $(MACRO_MODELS) \
	  > $(BUILD_DIR)/logs/equiv_ref.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/equiv_ref.log; exit 1; }
	@sed -e '1,/);/ s/,[[:space:]]*scan_out\([[:space:]]*[,)]\)/\1/' \
	  -e 's/^\([[:space:]]*\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	  $(BUILD_DIR)/synth.v > $(EQUIV_DIR)/in/net.v
	@! grep -q 'output .*scan_out' $(EQUIV_DIR)/in/net.v || { echo "scan_out is still a port of the netlist copy"; exit 1; }
	@cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'rxfe'" \
	  "verilog_design2_top: 'rxfe'" \
	  "liberty_files: [$(EQUIV_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/job.yaml
	@cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/run.log
endef

comma := ,
space := $(subst ,, )
