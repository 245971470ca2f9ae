TOP := rxfe
BUILD_DIR ?= build/$(TOP)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := synth
.PHONY: synth equiv equiv-placed equiv-placed-bad clean check-tools FORCE

include tools/tools.mk

# SOURCES
# Packages come first, because the whole list is read as one compilation unit.
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
MACROS := fakeregfile_64x64 fakeram7_128x64 fakeram_256x64
MACRO_MODELS := $(foreach macro,$(MACROS),macros/$(macro).sv)
SDC_FUNC := constraints/rxfe_func.sdc
SDC_SHIFT := constraints/rxfe_shift.sdc
PLACED_NETLIST = $(BUILD_DIR)/detail_place.v

# KIT VIEWS
# Slow corner, LVT first because the first library sets the units, then SLVT for late paths.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
slow_views = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIBS := $(call slow_views,LVT) $(call slow_views,SLVT)
# Timing-driven placement also resizes into RVT, so the placed netlist needs these as well.
SLOW_RVT_LIBS := $(call slow_views,RVT)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# RELEASE LAYOUT
# A metal-only patch goes onto the layout of release 1.3, rebuilt from its commit in a folder of its
# own. The full flow's folder holds the netlist synthesized from the current RTL, which is the patch's
# reference, and the next full spin.
PATCH ?= flow/patches/eco_trial_13.patch
PATCH_BUILD ?= build/eco_trial
BASE_REV ?= fa67908
BASE_ROOT = build/base/$(BASE_REV)/src
BASE_BUILD = $(BASE_ROOT)/build/$(TOP)

# The chip floorplan holds the pins of release 1.2, so the full flow's sign-off compares its pins,
# outline and abstract with that release's layout, whatever the base of a patch.
PINS_REV := 37d0555

EQUIV_THREADS ?= 4
# A passing proof takes under half a minute, but reporting a difference has taken up to 215 s. A job
# still running after ten minutes has stalled, and ends with no answer, which fails CI's step.
EQUIV_WALL_S ?= 600

# BUILD FOLDER
# A checkout builds into a plain build/ folder. A working copy that should keep its results beyond the
# work tree gets build/ as a link into a cache folder, made by hand, so that a clean checkout always
# starts empty.
build:
	mkdir -p build

$(BUILD_DIR)/logs: | build
	mkdir -p $@

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and the tool versions. It is rewritten, and its date
# moves, only when that content changes, so that a touched but unchanged file redoes nothing.
define stamp
	@printf '%s\n' "$(TOOL_VERSIONS)" > $@.new
	@sha256sum $(1) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = $(RTL_FILES) $(MACRO_MODELS) $(SDC_FUNC) tools/synth.tcl tools/tools.mk \
  $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS)

$(BUILD_DIR)/synth.stamp: FORCE | $(BUILD_DIR)/logs
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD_DIR)/equiv.stamp: $(BUILD_DIR)/synth.v FORCE | $(BUILD_DIR)/logs
	$(call stamp,$(BUILD_DIR)/synth.v $(RTL_FILES) $(MACRO_MODELS) tools/tools.mk)

# The hints of synthesis guide the placed proof, so synth.v is among its inputs.
$(BUILD_DIR)/equiv_placed.stamp: $(PLACED_NETLIST) $(BUILD_DIR)/synth.v FORCE | $(BUILD_DIR)/logs
	$(call stamp,$(PLACED_NETLIST) $(BUILD_DIR)/synth.v $(RTL_FILES) $(MACRO_MODELS) tools/tools.mk)

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	@$(MAKE) --no-print-directory check-tools
	$(SYNTH_RECIPE)

# EQUIVALENCE
equiv: $(BUILD_DIR)/equiv.pass

$(BUILD_DIR)/equiv.pass: $(BUILD_DIR)/equiv.stamp
	@rm -f $@
	$(EQUIV_RECIPE)
	@touch $@

equiv-placed: $(BUILD_DIR)/equiv_placed.pass

$(BUILD_DIR)/equiv_placed.pass: $(BUILD_DIR)/equiv_placed.stamp
	@rm -f $@
	$(EQUIV_PLACED_RECIPE)
	@touch $@

# The bad netlist is the placed one with its first two-input AND made an OR, and the proof must find
# the difference.
EQUIV_BAD_NETLIST = $(BUILD_DIR)/detail_place_bad.v

equiv-placed-bad: $(PLACED_NETLIST) $(BUILD_DIR)/synth.v
	@sed '0,/^ AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /' $< > $(EQUIV_BAD_NETLIST)
	@test "$$(diff $< $(EQUIV_BAD_NETLIST) | grep -c '^>')" -eq 1 || { echo "no AND2 cell changed in $<"; exit 1; }
	$(EQUIV_PLACED_BAD_RECIPE)

clean:
	rm -rf $(BUILD_DIR)

FORCE:

include flow/flow.mk
include flow/metal_eco.mk
-include scripts/checks.mk

# SLOWER GRADE
# The testbench at the 1.0625 GHz grade: design.json with clk_core at 941 ps, for signoff/rxfe_941.toml.
.PHONY: design-941

design-941: build/design_941.json

build/design_941.json: design.json | build
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  c = [c for c in d["clocks"] if c["port"] == "clk_core"]; assert len(c) == 1, "no clk_core in design.json"; \
	  c[0]["period_ns"] = c[0]["target_ns"] = 0.941; json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh
