# BASE OF A METAL-ONLY FIX
# The base is the routed layout of a released commit, built again from that commit alone in
# build/base/<rev>/src, as the pin view's base is, with the thread count that tools/tools.mk pins.
# Its DEF must hash to the value recorded for the release in BASE_HASHES, or the fix stops before
# any edit.
BASE_HASHES := flow/base_def.sha256

.PHONY: base base-bad base-hash metal-eco patch-wires-bad

base: $(BASE_BUILD)/final.def.checked

# The base's own flow runs from a plain export of the commit, with none of this make's settings. The
# shift check's figures come with it, for the floorplan check of a fix on this base. Variables given on
# make's command line reach a sub-make through the environment as well, so the fix stage's own (a spare
# patch, folders) are taken out there too: the base must not read a patch that is not in its commit.
BASE_ENV_UNSET := MAKEFLAGS MAKEOVERRIDES BUILD_DIR NETLIST SDC_FILE SDC_SHIFT_FILE SPARE_PATCH FLOORPLAN_DIR \
  PATCH PATCH_BUILD BASE_REV LEF_NEW

$(BASE_BUILD)/final.def:
	@echo "base $(BASE_REV): export and build"
	@rm -rf $(BASE_ROOT)
	@mkdir -p $(BASE_ROOT)
	@git archive --format=tar $(BASE_REV) | tar -x -C $(BASE_ROOT)
	@cd $(BASE_ROOT) && env $(foreach name,$(BASE_ENV_UNSET),-u $(name)) \
	  $(MAKE) --no-print-directory gds shift_check > build.log 2>&1 || { tail -30 build.log; exit 1; }
	@test -f $@ || { echo "the base build wrote no $@"; exit 1; }

# The DEF $(1) against the hash recorded for BASE_REV in $(2)
define check_base_hash
	@commit=$$(git rev-parse --verify $(BASE_REV)^{commit}) || exit 1; \
	expected=$$(awk -v commit=$$commit '$$1 == commit { print $$2 }' $(2)); \
	found=$$(sha256sum < $(1) | cut -d' ' -f1); \
	test -n "$$expected" || { echo "$(2) has no hash for $$commit"; exit 1; }; \
	test "$$found" = "$$expected" || { echo "the base $$commit differs from the release: $$found, released $$expected"; exit 1; }; \
	echo "base $$commit: final.def equals the released one ($$found)"
endef

$(BASE_BUILD)/final.def.checked: $(BASE_BUILD)/final.def $(BASE_HASHES)
	@rm -f $@
	$(call check_base_hash,$<,$(BASE_HASHES))
	@touch $@

# The comparison must reject a DEF that differs from the release by one line.
base-bad: $(BASE_BUILD)/final.def
	@{ cat $<; echo "# one more line"; } > $(BASE_BUILD)/final_bad.def
	@if $(MAKE) --no-print-directory base-hash-of BASE_DEF=$(BASE_BUILD)/final_bad.def > $(BASE_BUILD)/base_bad.log 2>&1; then \
	  cat $(BASE_BUILD)/base_bad.log; echo "a changed base passed the hash"; exit 1; \
	fi
	@grep 'differs from the release' $(BASE_BUILD)/base_bad.log

.PHONY: base-hash-of
base-hash-of:
	$(call check_base_hash,$(BASE_DEF),$(BASE_HASHES))

# Run once at a release, on the DEF of its closing run. It replaces the release's line in BASE_HASHES.
RELEASED_DEF ?= $(BUILD_DIR)/final.def

base-hash:
	@test -f $(RELEASED_DEF) || { echo "no $(RELEASED_DEF)"; exit 1; }
	@commit=$$(git rev-parse --verify $(BASE_REV)^{commit}) || exit 1; \
	hash=$$(sha256sum < $(RELEASED_DEF) | cut -d' ' -f1); \
	{ echo "# SHA-256 of the released final.def of each base commit, written by make base-hash"; \
	  test -f $(BASE_HASHES) && grep -v "^#\|^$$commit " $(BASE_HASHES); \
	  echo "$$commit $$hash"; } > $(BASE_HASHES).new && mv $(BASE_HASHES).new $(BASE_HASHES); \
	echo "$$commit $$hash"

# PATCH
# A patch of netlist edits on spare cells, applied to the base's routed database in a folder of its
# own. Only the nets whose pins change are routed again. The stage fails when a cell, filler or
# decap moved, or a net changed its pins outside the patch.
PATCH_INPUTS = $(BASE_BUILD)/final.def.checked $(PATCH) flow/metal_eco.tcl $(ROUTE_COMMON) $(SDC_FILE)

metal-eco: $(PATCH_BUILD)/final.gds $(PATCH_BUILD)/final.v $(PATCH_BUILD)/chains.txt

$(PATCH_BUILD)/stamps/patch.stamp: $(PATCH_INPUTS) FORCE
	@mkdir -p $(@D) $(PATCH_BUILD)/logs $(PATCH_BUILD)/reports
	$(call stamp,$(PATCH_INPUTS))

$(PATCH_BUILD)/final.odb: $(PATCH_BUILD)/stamps/patch.stamp
	@echo "stage patch, $(PATCH) on base $(BASE_REV)"
	@rm -f $@ $(PATCH_BUILD)/final.def
	@BUILD_DIR=$(PATCH_BUILD) PATCH_BASE=$(BASE_BUILD)/final.odb PATCH_FILE=$(PATCH) \
	  $(PNR_TOOL) flow/metal_eco.tcl > $(PATCH_BUILD)/logs/patch.log 2>&1 \
	  || { tail -30 $(PATCH_BUILD)/logs/patch.log; exit 1; }
	@test -f $@ || { echo "stage patch wrote no $@"; exit 1; }
	@$(CHECK_PYTHON) scripts/compare_wires.py --base $(BASE_BUILD)/final.def --patched $(PATCH_BUILD)/final.def \
	  --nets $(PATCH_BUILD)/reports/patch.nets --report $(PATCH_BUILD)/reports/patch.wires \
	  || { rm -f $@; exit 1; }

# The chains keep the base's lengths. A patch that puts a spare flop in a register's place gives it that
# register's scan position.
$(PATCH_BUILD)/chains.txt: $(BASE_BUILD)/final.def.checked
	cp $(BASE_BUILD)/chains.txt $@

$(PATCH_BUILD)/final.gds: $(PATCH_BUILD)/final.odb scripts/def_to_gds.py
	@echo "stage patch gds"
	$(call def_to_gds,$(PATCH_BUILD)/final.def,$@,$(PATCH_BUILD)/logs/gds.log)

$(PATCH_BUILD)/final.v: $(PATCH_BUILD)/final.odb scripts/write_netlist.tcl
	@NETLIST_DB=$< NETLIST_FILE=$@ NETLIST_LEAVE_OUT="$(PHYSICAL_CELLS)" $(PNR_TOOL) scripts/write_netlist.tcl \
	  > $(PATCH_BUILD)/logs/netlist.log 2>&1 || { rm -f $@; tail -20 $(PATCH_BUILD)/logs/netlist.log; exit 1; }
	@test -s $@ || { echo "no netlist written from $<"; exit 1; }

# The comparison must reject a moved cell and a net whose pins changed outside the patch.
WIRES_BAD := tests/cases/wires_bad

patch-wires-bad:
	@mkdir -p $(PATCH_BUILD)/logs
	@if $(CHECK_PYTHON) scripts/compare_wires.py --base $(WIRES_BAD)/base.def --patched $(WIRES_BAD)/patched.def \
	    --nets $(WIRES_BAD)/patch.nets --report $(PATCH_BUILD)/logs/wires_bad.txt > $(PATCH_BUILD)/logs/wires_bad.log 2>&1; then \
	  cat $(PATCH_BUILD)/logs/wires_bad.log; echo "compare_wires passed its bad case"; exit 1; \
	elif [ "$$(grep -c '^MISS' $(PATCH_BUILD)/logs/wires_bad.log)" != 2 ] || grep -q 'cannot read' $(PATCH_BUILD)/logs/wires_bad.log; then \
	  cat $(PATCH_BUILD)/logs/wires_bad.log; echo "compare_wires failed its bad case without its two misses"; exit 1; \
	fi
	@grep '^MISS' $(PATCH_BUILD)/logs/wires_bad.log

# CHANGE BY REGISTER
# The base's synthesized netlist against the current one: the register inputs whose fan-in function
# changed, each settled by a proof, and the gates that carry the change. It is the map for a patch.
CHANGE_REPORT = $(PATCH_BUILD)/reports/change_registers.txt

.PHONY: change-registers

change-registers: $(BUILD_DIR)/synth.v $(BASE_BUILD)/final.def.checked
	@mkdir -p $(PATCH_BUILD)/reports
	$(CHECK_PYTHON) scripts/netlist_diff.py --old $(BASE_BUILD)/synth.v --new $(BUILD_DIR)/synth.v \
	  $(foreach lib,$(SLOW_LIBS) $(SLOW_RVT_LIBS) $(MACRO_LIBS),--liberty $(lib)) --report $(CHANGE_REPORT)

# The default patch on its rebuilt base, and the spare check of the patched layout
.PHONY: ci-fix

ci-fix:
	@$(MAKE) --no-print-directory metal-eco
	@$(MAKE) --no-print-directory BUILD_DIR=$(PATCH_BUILD) SPARE_PATCH=$(PATCH) check-spares

# LEF PINS
# An abstract must keep every pin of the base release. The base's views come from the base's
# own flow, in its folder.
# The base's views count as made only with their stamp, which a failed views run leaves out.
BASE_LEF = $(BASE_BUILD)/views/$(TOP).lef
BASE_VIEWS = $(BASE_BUILD)/views.stamp
LEF_PINS_BAD = $(BUILD_DIR)/checks/lef_pins_bad.lef

.PHONY: lef-pins lef-pins-bad

$(BASE_VIEWS): $(BASE_BUILD)/final.def.checked
	@cd $(BASE_ROOT) && env $(foreach name,$(BASE_ENV_UNSET),-u $(name)) \
	  $(MAKE) --no-print-directory views > views.log 2>&1 || { tail -30 views.log; exit 1; }
	@test -f $@ && test -f $(BASE_LEF) || { echo "the base's views wrote no $@ or $(BASE_LEF)"; exit 1; }

# The abstract compared: a fix's by default, the full flow's at a release
LEF_NEW ?= $(PATCH_BUILD)/views/$(TOP).lef

lef-pins: $(BASE_VIEWS)
	@test -f $(LEF_NEW) || { echo "MISS cannot read: no $(LEF_NEW)"; exit 2; }
	$(CHECK_PYTHON) scripts/lef_pins.py --old $(BASE_LEF) --new $(LEF_NEW)

# The bad abstract is the compared one with its first pin rectangle moved by one 48 nm track.
lef-pins-bad: $(BASE_VIEWS)
	@mkdir -p $(dir $(LEF_PINS_BAD))
	@awk '!done && /^ *RECT / { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); done = 1 } { print }' \
	  $(LEF_NEW) > $(LEF_PINS_BAD)
	@if $(CHECK_PYTHON) scripts/lef_pins.py --old $(BASE_LEF) --new $(LEF_PINS_BAD) > $(LEF_PINS_BAD).log 2>&1; then \
	  cat $(LEF_PINS_BAD).log; echo "lef_pins passed its bad case"; exit 1; \
	elif ! grep -q '^MISS pin .* changed' $(LEF_PINS_BAD).log; then \
	  cat $(LEF_PINS_BAD).log; echo "lef_pins failed its bad case without a moved pin"; exit 1; \
	fi
	@grep '^MISS' $(LEF_PINS_BAD).log
