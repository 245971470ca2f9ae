# FLOORPLAN TO PLACEMENT
# PNR_TOOL runs one stage script to its end.
BUILD_DIR ?= build/rxfe
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(BUILD_DIR)/synth.v
SDC_FILE ?= constraints/rxfe_func.sdc
SDC_SHIFT_FILE ?= constraints/rxfe_shift.sdc
PICTURE_VIEWER ?= openroad
# The outline of the configuration: wide for rxfe, tall for the derivative rxfe_tall
FLOW_OUTLINE ?= wide
export BUILD_DIR PLATFORM_DIR NETLIST SDC_FILE SDC_SHIFT_FILE FLOW_OUTLINE

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/outline_$(FLOW_OUTLINE).tcl
FLOW_CHECK := PYTHONDONTWRITEBYTECODE=1 python3 scripts/check_floorplan.py

.PHONY: floorplan scan_swap pdn global_place spares scan_stitch shift_check detail_place place cts picture check-floorplan check-floorplan-bad ci-flow

floorplan: $(BUILD_DIR)/floorplan.odb
scan_swap: $(BUILD_DIR)/scan_swap.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
spares: $(BUILD_DIR)/spares.odb
scan_stitch: $(BUILD_DIR)/scan_stitch.odb
shift_check: $(BUILD_DIR)/reports/shift_check.figures
detail_place: $(BUILD_DIR)/detail_place.odb
cts: $(BUILD_DIR)/cts.odb
place: detail_place picture

# STAGES
# A stage depends on a stamp of its inputs' content, which the stamp macro rewrites only when that
# content or a tool version changes. A stage is thus redone for a changed input, not a newer date.
define stage_inputs
$(BUILD_DIR)/stamps/$(1).stamp: $(2) FORCE
	@mkdir -p $(BUILD_DIR)/stamps
	$$(call stamp,$(2))
endef

$(eval $(call stage_inputs,floorplan,$(NETLIST) $(SDC_FILE) flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,scan_swap,$(BUILD_DIR)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,pdn,$(BUILD_DIR)/scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,global_place,$(BUILD_DIR)/pdn.odb flow/global_place.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,spares,$(BUILD_DIR)/global_place.odb flow/spares.tcl flow/clock_trunk.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,scan_stitch,$(BUILD_DIR)/spares.odb flow/scan_stitch.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,detail_place,$(BUILD_DIR)/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)))

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/stamps/%.stamp
	@mkdir -p $(BUILD_DIR)/logs
	@echo "stage $*"
	@$(PNR_TOOL) flow/$*.tcl > $(BUILD_DIR)/logs/$*.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$*.log; exit 1; }
	@test -f $@ || { echo "stage $* wrote no $@"; exit 1; }

# CLOCK TREE
# The first session builds the trees and repairs the functional mode, the second balances the scan
# clock's branches and repairs shift hold. Each reads its own mode's constraints.
define run_script
	@mkdir -p $(BUILD_DIR)/logs
	@echo "stage $(1)"
	@$(PNR_TOOL) flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	@test -f $@ || { echo "stage $(1) wrote no $@"; exit 1; }
endef

$(eval $(call stage_inputs,cts_tree,$(BUILD_DIR)/detail_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/scan_order.tcl \
  $(SDC_FILE) $(FLOW_COMMON)))
$(eval $(call stage_inputs,cts,$(BUILD_DIR)/cts_tree.odb flow/cts_shift.tcl flow/clock_trunk.tcl $(SDC_SHIFT_FILE) $(FLOW_COMMON)))
$(eval $(call stage_inputs,shift_check,$(BUILD_DIR)/scan_stitch.odb $(SDC_SHIFT_FILE) flow/shift_check.tcl $(FLOW_COMMON)))

$(BUILD_DIR)/cts_tree.odb: $(BUILD_DIR)/stamps/cts_tree.stamp
	$(call run_script,cts)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/stamps/cts.stamp
	$(call run_script,cts_shift)

$(BUILD_DIR)/reports/shift_check.figures: $(BUILD_DIR)/stamps/shift_check.stamp
	@echo "stage shift_check"
	@$(PNR_TOOL) flow/shift_check.tcl > $(BUILD_DIR)/logs/shift_check.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/shift_check.log; exit 1; }

# PICTURES
# The supply mesh is left out of the DEF that is drawn, because its straps hide the cells.
picture: $(BUILD_DIR)/detail_place.png

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(BUILD_DIR)/$*.def > $(BUILD_DIR)/$*_cells.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/$*_cells.def PICTURE_PNG=$@ \
	  $(PICTURE_VIEWER) -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/logs/picture_$*.log 2>&1
	@test -f $@

# CHECKS
# A metal-only fix keeps its base's placement, which is judged in the base's folder.
FLOORPLAN_DIR ?= $(BUILD_DIR)

check-floorplan: $(FLOORPLAN_DIR)/detail_place.odb $(FLOORPLAN_DIR)/reports/shift_check.figures
	$(FLOW_CHECK) --def $(FLOORPLAN_DIR)/detail_place.def --chains $(FLOORPLAN_DIR)/chains.txt \
	  --reports $(FLOORPLAN_DIR)/reports --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

# The check must reject the broken cases, or it proves nothing. The committed case was drawn in the wide
# outline and is judged by its settings. The second is the configuration's own placed layout with one
# baseband pin moved to the middle of the west edge, which only a pin check can see. Where the outline
# runs the M8 straps to the die's side edges, the third is that layout with the first M8 strap ending
# 1.9 um short of the east edge.
MOVED_PIN := cfg_valid
MOVED_PIN_DEF = $(FLOORPLAN_DIR)/checks/floorplan_moved_pin.def
SHORT_STRAP_DEF = $(FLOORPLAN_DIR)/checks/floorplan_short_strap.def

check-floorplan-bad: $(FLOORPLAN_DIR)/detail_place.odb $(FLOORPLAN_DIR)/reports/shift_check.figures
	@mkdir -p $(BUILD_DIR)/logs $(FLOORPLAN_DIR)/checks
	@if FLOW_OUTLINE=wide $(FLOW_CHECK) --def tests/cases/floorplan_bad/placed.def --chains tests/cases/floorplan_bad/chains.txt \
	    --reports tests/cases/floorplan_bad/reports --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/logs/check_floorplan_bad.log; echo "check_floorplan passed a broken floorplan"; exit 1; \
	else \
	  grep -c '^MISS' $(BUILD_DIR)/logs/check_floorplan_bad.log | sed 's/^/broken floorplan rejected, misses: /'; \
	fi
	@half=$$(awk '/^DIEAREA/ { print int($$8 / 2); exit }' $(FLOORPLAN_DIR)/detail_place.def); \
	  sed '/^ *- $(MOVED_PIN) + NET/,/;/s/PLACED ( -*[0-9]* -*[0-9]* )/PLACED ( 42 '"$$half"' )/' \
	  $(FLOORPLAN_DIR)/detail_place.def > $(MOVED_PIN_DEF)
	@test "$$(diff $(FLOORPLAN_DIR)/detail_place.def $(MOVED_PIN_DEF) | grep -c '^>')" -eq 1 \
	  || { echo "pin $(MOVED_PIN) was not moved in $(MOVED_PIN_DEF)"; exit 1; }
	@if $(FLOW_CHECK) --def $(MOVED_PIN_DEF) --chains $(FLOORPLAN_DIR)/chains.txt --reports $(FLOORPLAN_DIR)/reports \
	    --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef > $(BUILD_DIR)/logs/check_floorplan_moved.log 2>&1; then \
	  cat $(BUILD_DIR)/logs/check_floorplan_moved.log; echo "check_floorplan passed a pin on the west edge"; exit 1; \
	elif grep -q '^MISS pins_' $(BUILD_DIR)/logs/check_floorplan_moved.log; then \
	  grep '^MISS' $(BUILD_DIR)/logs/check_floorplan_moved.log | sed 's/^/moved pin rejected: /'; \
	else \
	  tail -5 $(BUILD_DIR)/logs/check_floorplan_moved.log; echo "check_floorplan failed the moved pin without a pin miss"; exit 1; \
	fi
	@if ! grep -q '^set mesh_level_ends die' flow/outline_$(FLOW_OUTLINE).tcl; then \
	  echo "the $(FLOW_OUTLINE) outline keeps its M8 straps inside the die, so it has no short strap case"; exit 0; \
	fi; \
	east=$$(awk '/^DIEAREA/ { print $$7; exit }' $(FLOORPLAN_DIR)/detail_place.def); \
	sed '0,/\( M8 [0-9]* + SHAPE STRIPE ( [0-9]* [0-9]* ) ( \)'"$$east"' /s//\1'"$$((east - 1900))"' /' \
	  $(FLOORPLAN_DIR)/detail_place.def > $(SHORT_STRAP_DEF); \
	test "$$(diff $(FLOORPLAN_DIR)/detail_place.def $(SHORT_STRAP_DEF) | grep -c '^>')" -eq 1 \
	  || { echo "no M8 strap was cut short in $(SHORT_STRAP_DEF)"; exit 1; }; \
	if $(FLOW_CHECK) --def $(SHORT_STRAP_DEF) --chains $(FLOORPLAN_DIR)/chains.txt --reports $(FLOORPLAN_DIR)/reports \
	    --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef > $(BUILD_DIR)/logs/check_floorplan_short_strap.log 2>&1; then \
	  cat $(BUILD_DIR)/logs/check_floorplan_short_strap.log; echo "check_floorplan passed an M8 strap short of the east edge"; exit 1; \
	elif grep -q '^MISS m8_straps_to_west_east_edges' $(BUILD_DIR)/logs/check_floorplan_short_strap.log; then \
	  grep '^MISS' $(BUILD_DIR)/logs/check_floorplan_short_strap.log | sed 's/^/short strap rejected: /'; \
	else \
	  tail -5 $(BUILD_DIR)/logs/check_floorplan_short_strap.log; echo "check_floorplan failed the short strap without a strap miss"; exit 1; \
	fi

# PLACED NETLIST
# The netlist that the equivalence checker compares with the RTL. Taps and fill have no function and
# no view in the libraries, so they are left out.
PHYSICAL_CELLS := TAPCELL* FILLER*

$(BUILD_DIR)/detail_place.v: $(BUILD_DIR)/detail_place.odb scripts/write_netlist.tcl
	@echo "netlist of detail_place"
	@NETLIST_DB=$< NETLIST_FILE=$@ NETLIST_LEAVE_OUT="$(PHYSICAL_CELLS)" $(PNR_TOOL) scripts/write_netlist.tcl \
	  > $(BUILD_DIR)/logs/detail_place_netlist.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD_DIR)/logs/detail_place_netlist.log; exit 1; }
	@test -s $@ || { echo "no netlist written from $<"; exit 1; }
	@! grep -q '^ *TAPCELL\|^ *FILLER' $@ || { rm -f $@; echo "taps or fill left in $@"; exit 1; }

ci-flow: synth
	@mkdir -p $(BUILD_DIR)/logs
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan

# ROUTING TO GDS
.PHONY: global_route detail_route route eco gds timing-paths

ROUTE_COMMON := $(FLOW_COMMON) flow/route_setup.tcl

global_route: $(BUILD_DIR)/global_route.odb
detail_route: $(BUILD_DIR)/detail_route.odb
route: detail_route
eco: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(eval $(call stage_inputs,global_route,$(BUILD_DIR)/cts.odb flow/global_route.tcl $(ROUTE_COMMON)))
$(eval $(call stage_inputs,detail_route,$(BUILD_DIR)/global_route.odb flow/detail_route.tcl flow/decap.tcl flow/clock_trunk.tcl $(ROUTE_COMMON)))

# ECO
# A round in each mode, each in a session of its own: functional, then shift, then functional again,
# which normally finds nothing left and only confirms the layout. The last writes final.odb,
# final.def and final.spef.
define run_eco
	@echo "stage eco, $(1) mode"
	@ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(PNR_TOOL) flow/eco.tcl > $(BUILD_DIR)/logs/$(3).log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/$(3).log; exit 1; }
	@test -f $@ || { echo "stage eco wrote no $@"; exit 1; }
endef

ECO_COMMON := flow/eco.tcl flow/clock_trunk.tcl $(ROUTE_COMMON) $(SDC_FILE) $(SDC_SHIFT_FILE)

# A metal-only fix's folder gets its final layout from the patch stage (flow/metal_eco.mk), not from
# these rules.
ifneq ($(BUILD_DIR),$(PATCH_BUILD))
$(eval $(call stage_inputs,eco_func,$(BUILD_DIR)/detail_route.odb $(ECO_COMMON)))
$(eval $(call stage_inputs,eco_shift,$(BUILD_DIR)/eco_func.odb $(ECO_COMMON)))
$(eval $(call stage_inputs,final,$(BUILD_DIR)/eco_shift.odb $(ECO_COMMON)))

$(BUILD_DIR)/eco_func.odb: $(BUILD_DIR)/stamps/eco_func.stamp
	$(call run_eco,func,detail_route,eco_func)

$(BUILD_DIR)/eco_shift.odb: $(BUILD_DIR)/stamps/eco_shift.stamp
	$(call run_eco,shift,eco_func,eco_shift)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/stamps/final.stamp
	$(call run_eco,func,eco_shift,final)
endif

# WORST PATHS
# The five worst setup paths at SS and hold paths at FF of each mode, one session each, and the hold
# buffers by cause, for the run records.
PATH_RUNS := func_SS func_FF shift_SS shift_FF

timing-paths: $(BUILD_DIR)/final.odb
	@mkdir -p $(BUILD_DIR)/reports
	@for run in $(PATH_RUNS); do \
	  echo "worst paths $$run"; \
	  PATHS_MODE=$${run%_*} PATHS_CORNER=$${run#*_} PATHS_DB=$(BUILD_DIR)/final.odb \
	  PATHS_RESULT=$(BUILD_DIR)/reports/paths_$$run.txt $(PNR_TOOL) scripts/timing_paths.tcl \
	    > $(BUILD_DIR)/logs/paths_$$run.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/paths_$$run.log; exit 1; }; \
	done

# GDS
# The macros have no layout in the kit and stay empty cells.
KLAYOUT_PYTHON ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeram7_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The GDS of DEF $(1), written to $(2) with the log $(3)
define def_to_gds
	@$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--cells $(gds)) \
	  --allow-empty 'fake.*' --output $(2) > $(3) 2>&1 \
	  || { rm -f $(2); tail -20 $(3); exit 1; }
	@tail -1 $(3)
endef

ifneq ($(BUILD_DIR),$(PATCH_BUILD))
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb scripts/def_to_gds.py
	@echo "stage gds"
	$(call def_to_gds,$(BUILD_DIR)/final.def,$@,$(BUILD_DIR)/logs/gds.log)
endif

# HAND-OFF VIEWS
# One session each: a timing model per corner, the constraints of each mode with the abstract, netlist
# and parasitics, then each written SDC read again on its own. The trunk report comes from the clock
# check, so views of a layout that misses a clock limit are not made.
VIEW_SESSIONS := model_slow model_fast func shift sdc_func sdc_shift
VIEW_DIR := $(BUILD_DIR)/views

$(BUILD_DIR)/reports/trunk.rst: $(BUILD_DIR)/final.odb scripts/clock_latency.tcl scripts/check_clocks.py $(SDC_FILE) $(SDC_SHIFT_FILE)
	@$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(BUILD_DIR)/final.odb
	@test -f $@ || { echo "the clock check wrote no $@"; exit 1; }

$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/trunk.rst flow/views.tcl \
  scripts/check_abstract.py scripts/spare_view.py $(ROUTE_COMMON) $(SDC_FILE) $(SDC_SHIFT_FILE)
	@rm -f $@
	@mkdir -p $(VIEW_DIR)
	@for view in $(VIEW_SESSIONS); do \
	  echo "view $$view"; \
	  VIEW=$$view $(PNR_TOOL) flow/views.tcl > $(BUILD_DIR)/logs/views_$$view.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/logs/views_$$view.log; exit 1; }; \
	done
	@grep -h '^abstract:\|figures compared' $(BUILD_DIR)/logs/views_func.log $(BUILD_DIR)/logs/views_sdc_*.log
	cp $(BUILD_DIR)/final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(BUILD_DIR)/reports/trunk.rst $(VIEW_DIR)/trunk.rst
	cp $(BUILD_DIR)/chains.txt $(VIEW_DIR)/$(TOP)_chains.txt
	@$(CHECK_PYTHON) scripts/spare_view.py --def $(BUILD_DIR)/final.def --output $(VIEW_DIR)/$(TOP)_spares.txt \
	  $(if $(SPARE_PATCH),--patch $(SPARE_PATCH))
	@$(CHECK_PYTHON) scripts/check_abstract.py --lef $(VIEW_DIR)/$(TOP).lef > $(BUILD_DIR)/logs/views_abstract.log 2>&1 \
	  || { cat $(BUILD_DIR)/logs/views_abstract.log; exit 1; }
	@tail -1 $(BUILD_DIR)/logs/views_abstract.log
	@touch $@

# PIN VIEW
# The pins are fixed from release 1.1 on. The view is written from that release's final layout, which is
# rebuilt from its commit in a folder of its own, and pin-view-check compares a fresh view with the
# committed one.
PIN_VIEW := flow/pins.def
PIN_RELEASE ?= 85e088f
PIN_RELEASE_NAME ?= release 1.1
PIN_BASE = build/base/$(PIN_RELEASE)
PIN_BASE_DEF = $(PIN_BASE)/src/build/rxfe/final.def

.PHONY: pin-view pin-view-check

$(PIN_BASE_DEF):
	@rm -rf $(PIN_BASE)
	@mkdir -p $(PIN_BASE)/src
	git archive $(PIN_RELEASE) | tar -x -C $(PIN_BASE)/src
	$(MAKE) --no-print-directory -C $(PIN_BASE)/src eco

pin-view: $(PIN_BASE_DEF)
	python3 scripts/pin_view.py --def $< --source "$(PIN_RELEASE_NAME) (commit $(PIN_RELEASE)), final.def" \
	  --output $(PIN_VIEW)

pin-view-check: $(PIN_BASE_DEF)
	python3 scripts/pin_view.py --def $< --source "$(PIN_RELEASE_NAME) (commit $(PIN_RELEASE)), final.def" \
	  --output $(PIN_BASE)/pins.def
	@diff -q $(PIN_VIEW) $(PIN_BASE)/pins.def && echo "$(PIN_VIEW) equals the pin view of $(PIN_RELEASE_NAME)"

# SIGN-OFF
# Sign-off reads the files that its configuration names. The release is the full flow's layout in
# $(BUILD_DIR), judged by signoff/rxfe.toml, with the pins and outline of release 1.2 (PINS_REV) kept.
# Every check-* target of the project runs on it after the sign-off run, and then the comparison of its
# LEF pins with release 1.2's abstract. A failure anywhere fails the target. signoff-fix judges a
# metal-only patch in $(PATCH_BUILD) by SIGNOFF_FIX_CONFIG in the same way, with the placement checks
# on its base. Sign-off runs stay on lines of their own without $(MAKE), so that make -n does not
# start them.
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_FIX_CONFIG ?= signoff/$(TOP)_eco.toml
# For example --record, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = $(BUILD_DIR)/signoff.failed
FIX_FAILED = $(PATCH_BUILD)/signoff.failed
PROJECT_CHECKS = $(sort $(shell sed -n 's/^\(check-[A-Za-z0-9_-]*\):.*/\1/p' $(MAKEFILE_LIST)))
FIX_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(PATCH_BUILD) FLOORPLAN_DIR=$(BASE_BUILD) SPARE_PATCH=$(PATCH)
MASKS_REPORT = $(PATCH_BUILD)/reports/masks.txt

.PHONY: views views-fix signoff signoff-fix

views: $(BUILD_DIR)/views.stamp

views-fix: $(BASE_BUILD)/final.def.checked
	@$(FIX_MAKE) metal-eco $(PATCH_BUILD)/views.stamp

signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/views.stamp
	@test "$(BUILD_DIR)" = "build/$(TOP)" || { echo "signoff judges build/$(TOP), not $(BUILD_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory base BASE_REV=$(PINS_REV)
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	@for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; touch $(SIGNOFF_FAILED); }; \
	done
	@$(MAKE) --no-print-directory lef-pins lef-pins-bad LEF_NEW=$(BUILD_DIR)/views/$(TOP).lef BASE_REV=$(PINS_REV) \
	  || { echo "lef-pins failed"; touch $(SIGNOFF_FAILED); }
	@test ! -f $(SIGNOFF_FAILED) || { echo "sign-off or a project check failed"; exit 1; }

signoff-fix: $(BASE_BUILD)/final.def.checked
	@$(FIX_MAKE) metal-eco $(PATCH_BUILD)/views.stamp
	@rm -f $(FIX_FAILED)
	signoff run $(SIGNOFF_FIX_CONFIG) $(SIGNOFF_FLAGS) || touch $(FIX_FAILED)
	@for check in $(PROJECT_CHECKS); do \
	  $(FIX_MAKE) $$check || { echo "$$check failed"; touch $(FIX_FAILED); }; \
	done
	@$(FIX_MAKE) compare-gds > $(MASKS_REPORT) 2>&1 || { echo "compare-gds failed"; touch $(FIX_FAILED); }
	@cat $(MASKS_REPORT)
	@$(FIX_MAKE) compare-gds-bad || { echo "compare-gds-bad failed"; touch $(FIX_FAILED); }
	@$(FIX_MAKE) lef-pins lef-pins-bad || { echo "lef-pins failed"; touch $(FIX_FAILED); }
	@test ! -f $(FIX_FAILED) || { echo "sign-off or a project check failed"; exit 1; }

# DERIVATIVE
# rxfe_tall is the same netlist and constraints in the tall outline, built in a folder of its own and
# judged by signoff/rxfe_tall.toml. Every project check then runs on its layout.
TALL_BUILD := build/$(TOP)_tall
TALL_MAKE = $(MAKE) --no-print-directory FLOW_OUTLINE=tall BUILD_DIR=$(TALL_BUILD) NETLIST=$(TALL_BUILD)/synth.v
TALL_FAILED = $(TALL_BUILD)/signoff.failed

.PHONY: place-tall flow-tall views-tall signoff-tall ci-flow-tall

place-tall:
	@$(TALL_MAKE) place

flow-tall:
	@$(TALL_MAKE) gds

views-tall:
	@$(TALL_MAKE) views

ci-flow-tall:
	@$(TALL_MAKE) synth
	@$(TALL_MAKE) check-floorplan-bad
	@$(TALL_MAKE) check-floorplan

signoff-tall:
	@$(TALL_MAKE) gds views
	@rm -f $(TALL_FAILED)
	signoff run signoff/$(TOP)_tall.toml $(SIGNOFF_FLAGS) || touch $(TALL_FAILED)
	@for check in $(PROJECT_CHECKS); do \
	  $(TALL_MAKE) $$check || { echo "$$check failed"; touch $(TALL_FAILED); }; \
	done
	@test ! -f $(TALL_FAILED) || { echo "sign-off or a project check failed"; exit 1; }

# DRC BEYOND THE SAMPLE
# The sign-off command's drc check takes 55 of a die's 273 windows, drawn by its seed. drc-seeds runs
# that check alone on the final layout of FLOW_OUTLINE under each of DRC_SEEDS, each run in a folder of
# its own (make -j4 runs four side by side), and scripts/drc_windows.py tallies the windows drawn and
# the verdicts. The seeds are those whose draws, read from the window clips of started runs, added
# the most windows not yet drawn; seed 0 is the default draw of a sign-off run.
DRC_SEEDS_wide := 0 1 48 28 18 17 53 44 5 27 20 29 26 3 31 46
DRC_SEEDS_tall := 0 29 7 31 20 15 5 21 4 18 6 27 2 16 22 25
DRC_SEEDS ?= $(DRC_SEEDS_$(FLOW_OUTLINE))
DRC_SEED_CONFIG_wide := signoff/$(TOP).toml
DRC_SEED_CONFIG_tall := signoff/$(TOP)_tall.toml
DRC_SEED_JOBS ?= 3
DRC_SEED_DIR = $(BUILD_DIR)/drc_seeds
DRC_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: drc-seeds drc-seeds-tall drc-windows-bad

$(DRC_SEED_DIR)/s%/report.json: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def
	@mkdir -p $(DRC_SEED_DIR)
	@echo "drc seed $*"
	signoff run $(DRC_SEED_CONFIG_$(FLOW_OUTLINE)) --only drc --seed $* -j $(DRC_SEED_JOBS) --out $(@D) \
	  > $(DRC_SEED_DIR)/s$*.log 2>&1; tail -1 $(DRC_SEED_DIR)/s$*.log
	@# A drc that fails still writes its report, which the tally reads; a run that wrote none fails here.
	@test -f $@ || { tail -5 $(DRC_SEED_DIR)/s$*.log; exit 1; }

drc-seeds: $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_DIR)/s$(seed)/report.json)
	@$(CHECK_PYTHON) scripts/drc_windows.py --def $(BUILD_DIR)/final.def --layers $(DRC_LAYERS) --sample 55 \
	  $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_DIR)/s$(seed)) > $(BUILD_DIR)/reports/drc_seeds.txt; \
	  status=$$?; cat $(BUILD_DIR)/reports/drc_seeds.txt; exit $$status

drc-seeds-tall:
	@$(TALL_MAKE) drc-seeds

# The tally passes its good case and fails each bad one (tests/cases/drc_windows_bad/cases.py).
DRC_CASES = $(BUILD_DIR)/drc_windows_cases
drc-windows-bad:
	@rm -rf $(DRC_CASES)
	@$(CHECK_PYTHON) tests/cases/drc_windows_bad/cases.py $(DRC_CASES)
	@$(CHECK_PYTHON) scripts/drc_windows.py --def $(DRC_CASES)/die.def --layers $(DRC_LAYERS) --sample 55 \
	  $(DRC_CASES)/good/s1 > $(DRC_CASES)/good.log 2>&1 || { cat $(DRC_CASES)/good.log; echo "good case failed"; exit 1; }
	@for case in fail/s2 short/s3 note/s4; do \
	  if $(CHECK_PYTHON) scripts/drc_windows.py --def $(DRC_CASES)/die.def --layers $(DRC_LAYERS) --sample 55 \
	      $(DRC_CASES)/$$case > $(DRC_CASES)/bad.log 2>&1; then \
	    cat $(DRC_CASES)/bad.log; echo "bad case $$case passed"; exit 1; \
	  fi; \
	  echo "bad case $$case rejected: $$(tail -1 $(DRC_CASES)/bad.log)"; \
	done
