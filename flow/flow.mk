# FLOORPLAN TO PLACEMENT
# PNR_TOOL runs one stage script to its end.
BUILD_DIR ?= build/rxfe
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(BUILD_DIR)/synth.v
SDC_FILE ?= constraints/rxfe_func.sdc
SDC_SHIFT_FILE ?= constraints/rxfe_shift.sdc
PICTURE_VIEWER ?= openroad
export BUILD_DIR PLATFORM_DIR NETLIST SDC_FILE SDC_SHIFT_FILE

FLOW_COMMON := flow/setup.tcl flow/settings.tcl
FLOW_CHECK := python3 scripts/check_floorplan.py

.PHONY: floorplan scan_swap pdn global_place scan_stitch shift_check detail_place place picture check-floorplan check-floorplan-bad ci-flow

floorplan: $(BUILD_DIR)/floorplan.odb
scan_swap: $(BUILD_DIR)/scan_swap.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
scan_stitch: $(BUILD_DIR)/scan_stitch.odb
shift_check: $(BUILD_DIR)/reports/shift_check.figures
detail_place: $(BUILD_DIR)/detail_place.odb
place: detail_place picture

# STAGES
$(BUILD_DIR)/floorplan.odb: $(NETLIST) $(SDC_FILE)
$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan_swap.odb
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/global_place.odb
$(BUILD_DIR)/detail_place.odb: $(BUILD_DIR)/scan_stitch.odb

$(BUILD_DIR)/%.odb: flow/%.tcl $(FLOW_COMMON)
	@mkdir -p $(BUILD_DIR)/logs
	@echo "stage $*"
	@$(PNR_TOOL) flow/$*.tcl > $(BUILD_DIR)/logs/$*.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$*.log; exit 1; }
	@test -f $@ || { echo "stage $* wrote no $@"; exit 1; }

$(BUILD_DIR)/reports/shift_check.figures: $(BUILD_DIR)/scan_stitch.odb $(SDC_SHIFT_FILE) flow/shift_check.tcl $(FLOW_COMMON)
	@echo "stage shift_check"
	@$(PNR_TOOL) flow/shift_check.tcl > $(BUILD_DIR)/logs/shift_check.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/shift_check.log; exit 1; }

# PICTURE
picture: $(BUILD_DIR)/detail_place.png

$(BUILD_DIR)/detail_place.png: $(BUILD_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/detail_place.def PICTURE_PNG=$@ \
	  $(PICTURE_VIEWER) -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1
	@test -f $@

# CHECKS
check-floorplan: $(BUILD_DIR)/detail_place.odb $(BUILD_DIR)/reports/shift_check.figures
	$(FLOW_CHECK) --def $(BUILD_DIR)/detail_place.def --chains $(BUILD_DIR)/chains.txt \
	  --reports $(BUILD_DIR)/reports --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

# The check must reject the broken case, or it proves nothing.
check-floorplan-bad:
	@mkdir -p $(BUILD_DIR)/logs
	@if $(FLOW_CHECK) --def tests/cases/floorplan_bad/placed.def --chains tests/cases/floorplan_bad/chains.txt \
	    --reports tests/cases/floorplan_bad/reports --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/logs/check_floorplan_bad.log; echo "check_floorplan passed a broken floorplan"; exit 1; \
	else \
	  grep -c '^MISS' $(BUILD_DIR)/logs/check_floorplan_bad.log | sed 's/^/broken floorplan rejected, misses: /'; \
	fi

ci-flow: synth
	@mkdir -p $(BUILD_DIR)/logs
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan
