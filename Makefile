# Vestibule-MXU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD := build
LEVELS := mxu_slice mxu_top
PYTHON := python3
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 4

include tools/*.mk

.PHONY: all model ci signoff picture pins pins-bad pins-4.2 power-groups supply-bumps clean FORCE mxu_slice-columns $(foreach level,$(LEVELS),$(level)-metal-fix $(level)-synth $(level)-floorplan \
  $(level)-scan $(level)-pdn $(level)-place $(level)-equivalence $(level)-early $(level)-design \
  $(level)-check-floorplan $(level)-check-floorplan-bad $(level)-check-floorplan-final $(level)-views)

.DEFAULT_GOAL := all
all: mxu_slice-place mxu_top-place

# Design files, read from the design description
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["$(2)"]))')

# Kit views
MEMORY_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MEMORY_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Level settings
mxu_slice_MACRO_LIBS := $(MEMORY_LIB)
mxu_slice_MACRO_LEFS := $(MEMORY_LEF)
mxu_slice_BLACKBOXES :=
mxu_top_MACRO_LIBS := $(BUILD)/mxu_slice/views/mxu_slice_SS.lib $(MEMORY_LIB)
mxu_top_MACRO_LEFS := $(BUILD)/mxu_slice/views/mxu_slice.lef $(MEMORY_LEF)
mxu_top_BLACKBOXES := mxu_slice
mxu_slice_CLOCKS := clk
mxu_top_CLOCKS := clk ring_clk

# Environment of every stage of a level
stage_env = DESIGN_TOP=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(THREADS) SDC_FILE=constraints/$(1).sdc SETTINGS=flow/settings/$(1).tcl \
  RTL_FILES="$(call design_list,$(1),files)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" BLACKBOXES="$($(1)_BLACKBOXES)"

# Content stamps
# A stage reruns when the hash of its inputs changes, not their dates. The
# stamp is rewritten only then, so make sees it as new only then.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Spare cell faults for the floorplan check, each with the item it must fail
spare_faults := count:spare_count distance:spare_distance tie:spare_ties place:spare_places
# Faults in the cells that the ring node's clusters take beyond the mix
spare_faults_mxu_top := extras:spare_units extra_clock:spare_units
# Outline faults of the levels with a limit on the die's width and height
outline_faults_mxu_top := width:outline_width height:outline_height

define level_rules
$(1)_RTL = $$(call design_list,$(1),files)
$(1)_COMMON := flow/settings/$(1).tcl flow/platform.tcl constraints/$(1).sdc

# Synthesis
$(BUILD)/$(1)/stamps/synth.sum: FORCE $$$$($(1)_MACRO_LIBS)
	$$(call stamp,$$@,$$($(1)_RTL) designs/$(1).json tools/synth.tcl constraints/$(1).sdc $$($(1)_MACRO_LIBS),$$(tool_versions) $$(call synthesize,LOG))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.sum
	@echo "$(1): synthesis"
	@mkdir -p $$(@D)
	@rm -rf $(BUILD)/$(1)/1_synth_stages
	@$$(call stage_env,$(1)) $$(call synthesize,$(BUILD)/$(1)/1_synth.log) || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@$$(call synthesis_summary,$(BUILD)/$(1)/1_synth.log)

$(1)-synth: $(BUILD)/$(1)/1_synth.v

# Floorplan
$(BUILD)/$(1)/stamps/floorplan.sum: $(BUILD)/$(1)/stamps/synth.sum FORCE
	$$(call stamp,$$@,$$< flow/floorplan.tcl $$($(1)_COMMON) $$($(1)_MACRO_LEFS) tools/stage.tcl,$$(call route,flow/floorplan.tcl,LOG))

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sum $(BUILD)/$(1)/1_synth.v
	@echo "$(1): floorplan"
	@$$(call stage_env,$(1)) $$(call route,flow/floorplan.tcl,$(BUILD)/$(1)/2_1_floorplan.log) || { tail -20 $(BUILD)/$(1)/2_1_floorplan.log; exit 1; }

$(1)-floorplan: $(BUILD)/$(1)/2_1_floorplan.odb

# Scan flop swap
$(BUILD)/$(1)/stamps/scan.sum: $(BUILD)/$(1)/stamps/floorplan.sum FORCE
	$$(call stamp,$$@,$$< flow/scan_swap.tcl $$($(1)_COMMON) tools/stage.tcl,$$(call route,flow/scan_swap.tcl,LOG))

$(BUILD)/$(1)/2_2_scan.odb: $(BUILD)/$(1)/stamps/scan.sum $(BUILD)/$(1)/2_1_floorplan.odb
	@echo "$(1): scan flop swap"
	@$$(call stage_env,$(1)) $$(call route,flow/scan_swap.tcl,$(BUILD)/$(1)/2_2_scan.log) || { tail -20 $(BUILD)/$(1)/2_2_scan.log; exit 1; }

$(1)-scan: $(BUILD)/$(1)/2_2_scan.odb

# Power grid
$(BUILD)/$(1)/stamps/pdn.sum: $(BUILD)/$(1)/stamps/scan.sum FORCE
	$$(call stamp,$$@,$$< flow/pdn.tcl $$($(1)_COMMON) tools/stage.tcl,$$(call route,flow/pdn.tcl,LOG))

$(BUILD)/$(1)/2_3_pdn.odb: $(BUILD)/$(1)/stamps/pdn.sum $(BUILD)/$(1)/2_2_scan.odb
	@echo "$(1): power grid"
	@$$(call stage_env,$(1)) $$(call route,flow/pdn.tcl,$(BUILD)/$(1)/2_3_pdn.log,power_grid) || { tail -20 $(BUILD)/$(1)/2_3_pdn.log; exit 1; }

$(1)-pdn: $(BUILD)/$(1)/2_3_pdn.odb

# Placement
$(BUILD)/$(1)/stamps/place.sum: $(BUILD)/$(1)/stamps/pdn.sum FORCE
	$$(call stamp,$$@,$$< flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_report.tcl $$($(1)_COMMON) tools/stage.tcl,$$(call route,flow/place.tcl,LOG))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place.sum $(BUILD)/$(1)/2_3_pdn.odb
	@echo "$(1): placement"
	@$$(call stage_env,$(1)) $$(call route,flow/place.tcl,$(BUILD)/$(1)/3_place.log,placement power_grid timed) || { tail -20 $(BUILD)/$(1)/3_place.log; exit 1; }
	@grep -E "^(placed|scan chain|setup)" $(BUILD)/$(1)/3_place.log || true

$(1)-place: $(BUILD)/$(1)/3_place.odb

# Views for the level above, one corner a session
$(BUILD)/$(1)/stamps/views.sum: $(BUILD)/$(1)/stamps/place.sum FORCE
	$$(call stamp,$$@,$$< flow/views.tcl $$($(1)_COMMON) tools/stage.tcl,$$(call route,flow/views.tcl,LOG))

$(BUILD)/$(1)/views/$(1)_SS.lib: $(BUILD)/$(1)/stamps/views.sum $(BUILD)/$(1)/3_place.odb
	@echo "$(1): views"
	@for corner in FF TT SS; do \
	  CORNER=$$$$corner $$(call stage_env,$(1)) $$(call route,flow/views.tcl,$(BUILD)/$(1)/5_views_$$$$corner.log) \
	    || { tail -20 $(BUILD)/$(1)/5_views_$$$$corner.log; exit 1; }; \
	done

$(1)-views: $(BUILD)/$(1)/views/$(1)_SS.lib

# Equivalence of the placed netlist with the RTL
$(BUILD)/$(1)/4_equivalence/passed: $(BUILD)/$(1)/3_place.odb
	@echo "$(1): equivalence of the placed netlist"
	@rm -f $$@
	@$$(call equivalence,$$(realpath $(BUILD))/$(1)/4_equivalence,$(1),$(BUILD)/$(1)/3_place.v,\
	  $(BUILD)/$(1)/1_synth_stages,$$(abspath $$(CELL_LIBS_SS) $$($(1)_MACRO_LIBS)),$$($(1)_BLACKBOXES),\
	  $$($(1)_CLOCKS),$$($(1)_RTL)) || { tail -5 $(BUILD)/$(1)/4_equivalence/equivalence.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(BUILD)/$(1)/4_equivalence/equivalence.log
	@touch $$@

$(1)-equivalence: $(BUILD)/$(1)/4_equivalence/passed

# Front-end checks in sign-off, one level at a time
$(1)-design:
	@echo "$(1): sign-off of the lock, design, bench, coverage and mutants"
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(1).ci -j $(THREADS) \
	  > $(BUILD)/signoff/$(1)-design.log 2>&1 || { grep -E "^(PASS|FAIL|ERROR|N/A) |^ +(fail|error)" $(BUILD)/signoff/$(1)-design.log; exit 1; }
	@tail -1 $(BUILD)/signoff/$(1)-design.log

# Floorplan and scan targets on the placed layout
check_env_$(1) = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
  SYNTH_NETLIST=$(BUILD)/$(1)/1_synth.v

$(1)-check-floorplan: $(BUILD)/$(1)/3_place.odb
	@echo "$(1): floorplan and scan targets"
	@$$(check_env_$(1)) DEF=$(BUILD)/$(1)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl

# The same targets on the final layout, which shows that the spares
# came through the tree, routing and repair as placed
$(1)-check-floorplan-final: $(BUILD)/$(1)/6_final.odb
	@echo "$(1): floorplan and scan targets on the final layout"
	@$$(check_env_$(1)) DEF=$(BUILD)/$(1)/6_final.def $(OPENROAD) scripts/check_floorplan.tcl

# The same check must fail on a layout with one pin moved off its edge, and
# on each fault in the spare cells
$(1)-check-floorplan-bad: $(BUILD)/$(1)/3_place.odb
	@echo "$(1): floorplan check on a layout with one pin moved"
	@mkdir -p $(BUILD)/$(1)/checks
	@$$(check_env_$(1)) DEF=$(BUILD)/$(1)/3_place.def BAD_DEF=$(BUILD)/$(1)/checks/moved_pin.def \
	  $(OPENROAD) tests/cases/move_pin.tcl
	@if $$(check_env_$(1)) DEF=$(BUILD)/$(1)/checks/moved_pin.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/$(1)/checks/moved_pin.log 2>&1; then \
	  echo "FAIL  the check passed a layout with a pin off its edge"; exit 1; \
	elif grep -q "^FAIL  pins:" $(BUILD)/$(1)/checks/moved_pin.log; then \
	  grep "^FAIL" $(BUILD)/$(1)/checks/moved_pin.log; echo "PASS  the check caught the moved pin"; \
	else \
	  tail -5 $(BUILD)/$(1)/checks/moved_pin.log; echo "FAIL  the check stopped without naming the pin"; exit 1; \
	fi
	@for case in $(spare_faults) $(spare_faults_$(1)); do \
	  fault=$$$${case%%:*}; item=$$$${case##*:}; \
	  echo "$(1): floorplan check on a layout with the spare fault $$$$fault"; \
	  $$(check_env_$(1)) DEF=$(BUILD)/$(1)/3_place.def BAD_DEF=$(BUILD)/$(1)/checks/spare_$$$$fault.def SPARE_FAULT=$$$$fault \
	    $(OPENROAD) tests/cases/spare_fault.tcl | grep -vE "^\[INFO" || exit 1; \
	  if $$(check_env_$(1)) DEF=$(BUILD)/$(1)/checks/spare_$$$$fault.def $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(BUILD)/$(1)/checks/spare_$$$$fault.log 2>&1; then \
	    echo "FAIL  the check passed a layout with the spare fault $$$$fault"; exit 1; \
	  elif grep -q "^FAIL  $$$$item:" $(BUILD)/$(1)/checks/spare_$$$$fault.log; then \
	    grep "^FAIL" $(BUILD)/$(1)/checks/spare_$$$$fault.log; echo "PASS  the check caught the spare fault $$$$fault"; \
	  else \
	    tail -5 $(BUILD)/$(1)/checks/spare_$$$$fault.log; echo "FAIL  the check missed $$$$item on the spare fault $$$$fault"; exit 1; \
	  fi; \
	done
	@for case in $(outline_faults_$(1)); do \
	  fault=$$$${case%%:*}; item=$$$${case##*:}; \
	  echo "$(1): floorplan check on a layout with the die's $$$$fault beyond its limit"; \
	  $$(check_env_$(1)) DEF=$(BUILD)/$(1)/3_place.def BAD_DEF=$(BUILD)/$(1)/checks/outline_$$$$fault.def GROW=$$$$fault \
	    $(OPENROAD) tests/cases/grow_die.tcl | grep -vE "^\[INFO" || exit 1; \
	  if $$(check_env_$(1)) DEF=$(BUILD)/$(1)/checks/outline_$$$$fault.def $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(BUILD)/$(1)/checks/outline_$$$$fault.log 2>&1; then \
	    echo "FAIL  the check passed a layout with the die's $$$$fault beyond its limit"; exit 1; \
	  elif grep -q "^FAIL  $$$$item:" $(BUILD)/$(1)/checks/outline_$$$$fault.log; then \
	    grep "^FAIL" $(BUILD)/$(1)/checks/outline_$$$$fault.log; echo "PASS  the check caught the die's $$$$fault"; \
	  else \
	    tail -5 $(BUILD)/$(1)/checks/outline_$$$$fault.log; echo "FAIL  the check missed $$$$item on the die's $$$$fault"; exit 1; \
	  fi; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

mxu_slice-early: mxu_slice-place
	@echo "mxu_slice: early sign-off of the placed layout"
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/mxu_slice.toml --early $(BUILD)/mxu_slice/3_place.def -j $(THREADS) \
	  > $(BUILD)/signoff/mxu_slice-early.log 2>&1 || { grep -E "^(FAIL|ERROR) |^ +(fail|error)" $(BUILD)/signoff/mxu_slice-early.log; exit 1; }
	@tail -1 $(BUILD)/signoff/mxu_slice-early.log

# The top's early run reads its placed layout, with the placed slice's
# views that the top's placement used, so that the paths into and out of
# the slices and the exceptions on them are judged.
mxu_top-early: mxu_top-place
	@echo "mxu_top: early sign-off of the placed layout, with the placed slice's views"
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/mxu_top.toml --early $(BUILD)/mxu_top/3_place.def -j $(THREADS) \
	  $(foreach corner,slow:SS typical:TT fast:FF,-D slice_$(firstword $(subst :, ,$(corner)))=$(BUILD)/mxu_slice/views/mxu_slice_$(lastword $(subst :, ,$(corner))).lib) \
	  > $(BUILD)/signoff/mxu_top-early.log 2>&1 || { grep -E "^(FAIL|ERROR) |^ +(fail|error)" $(BUILD)/signoff/mxu_top-early.log; exit 1; }
	@tail -1 $(BUILD)/signoff/mxu_top-early.log

# Slice widths
# COLUMNS elaborates at 6 and 8 and stops with a message at 7.
mxu_slice-columns:
	@echo "mxu_slice: elaboration at COLUMNS 6, 7 and 8"
	@mkdir -p $(BUILD)/mxu_slice/columns
	@for columns in 6 8; do \
	  $(call elaborate,mxu_slice,COLUMNS=$$columns,$(CELL_LIBS_SS) $(MEMORY_LIB),$(BUILD)/mxu_slice/columns/$$columns.sv,$(mxu_slice_RTL)) \
	    > $(BUILD)/mxu_slice/columns/$$columns.log 2>&1 || { tail -3 $(BUILD)/mxu_slice/columns/$$columns.log; exit 1; }; \
	  echo "PASS  COLUMNS=$$columns elaborates"; \
	done
	@if $(call elaborate,mxu_slice,COLUMNS=7,$(CELL_LIBS_SS) $(MEMORY_LIB),$(BUILD)/mxu_slice/columns/7.sv,$(mxu_slice_RTL)) \
	    > $(BUILD)/mxu_slice/columns/7.log 2>&1; then \
	  echo "FAIL  COLUMNS=7 elaborates"; exit 1; \
	elif grep -q "COLUMNS is 7" $(BUILD)/mxu_slice/columns/7.log; then \
	  echo "PASS  COLUMNS=7 stops: $$(grep -o 'mxu_slice: COLUMNS is 7.*' $(BUILD)/mxu_slice/columns/7.log | head -1)"; \
	else \
	  tail -3 $(BUILD)/mxu_slice/columns/7.log; echo "FAIL  COLUMNS=7 stops without its message"; exit 1; \
	fi

# Continuous integration
# Every step runs, whatever came before, and the summary counts them.
CI_STEPS := mxu_slice-design mxu_top-design ring-chain lockstep lockstep-bad mxu_slice-columns mxu_slice-place \
  mxu_slice-equivalence mxu_slice-early mxu_top-early mxu_slice-check-floorplan mxu_slice-check-floorplan-bad \
  mxu_top-check-floorplan mxu_top-check-floorplan-bad bench-stalls-mutant assert-bad short-reset short-reset-bad \
  reset-mid-cycle reset-mid-cycle-bad slice-reset slice-reset-bad

ci:
	@passed=0; failed=0; missed=""; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; echo "== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "failed:$$missed"; fi; \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off, outside CI
# Both levels from their sources to GDS, the metal-only trials, the
# sign-off runs, and the project's own checks with their bad-input cases.
# Every step runs, whatever came before, and the summary counts them. Each
# testbench runs before the target check that reads its figures.
SIGNOFF_STEPS := bench bench-stalls-mutant assert-bad short-reset short-reset-bad reset-mid-cycle reset-mid-cycle-bad slice-reset slice-reset-bad xcheck lockstep-seeds lockstep-bad mxu_slice-signoff mxu_slice-handoff mxu_top-signoff mxu_top-handoff pins pins-bad pins-4.2 congestion-map congestion-map-bad power-groups \
  power-consumers power-consumers-bad power-pins power-pins-bad xcheck-netlist bench-netlist \
  mxu_slice-check-floorplan mxu_slice-check-floorplan-bad mxu_slice-check-floorplan-final \
  mxu_top-check-floorplan mxu_top-check-floorplan-bad mxu_top-check-floorplan-final mxu_slice-metal-fix mxu_top-metal-fix \
  flat-timing flat-timing-bad grant-slack slice-budgets slice-budgets-bad \
  check-targets-mxu_slice check-targets-mxu_slice-bad check-targets-mxu_top check-targets-mxu_top-bad check-targets-mxu_top-offset-bad \
  scan-shift-mxu_slice scan-shift-mxu_slice-bad scan-shift-mxu_top scan-shift-mxu_top-bad

signoff:
	@passed=0; failed=0; missed=""; begin=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; echo "== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "failed:$$missed"; fi; \
	echo "signoff: $$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Metal-only trial of each routed level
# The trial's map (tests/cases/metal_fix_LEVEL.map) gives a named pin one
# more qualifying term, from the spare NAND2 and an inverter of the nearest
# cluster, with the cluster's tie-high as the term. It runs through the
# metal-only ECO stage (flow/eco.mk): map check and its bad case, the ECO,
# the final database, the comparison with the level's synthesis and the
# slack report. Sign-off's frozen check then judges that the base layers,
# pins and outline stand unchanged. The slice's case is a bank's clock gate
# enable, the top's a ready of the scheduler (the register of a core's
# ready operation on a bank's tile), as in the review of the spare plan.
define metal_fix_rule
$(1)-metal-fix: $(1)_fix-map $(1)_fix-map-bad $(1)_fix-compare $(1)_fix-slack
	@echo "$(1): frozen check of the metal-only trial"
	@mkdir -p $$(BUILD)/signoff
	@signoff run tests/cases/metal_fix_$(1).toml --only frozen --out $$(BUILD)/signoff/$(1)-fix -j $$(THREADS) -v \
	  > $$(BUILD)/signoff/$(1)-fix.log 2>&1; status=$$$$?; \
	  grep -E "^(PASS|FAIL|ERROR|N/A) |^ +(pass|fail|error|note)|figures:|SIGNOFF" $$(BUILD)/signoff/$(1)-fix.log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call metal_fix_rule,$(level))))

# Pictures of both final layouts, cells coloured by unit
# A spare cluster in use by a metal-only change is framed twice.
picture: $(BUILD)/mxu_top/6_final.odb $(BUILD)/mxu_slice/6_final.odb $(BUILD)/mxu_slice/handoff/mxu_slice.lef
	@LEVEL=mxu_top DEF=$(BUILD)/mxu_top/6_final.def IMAGE=doc/mxu_top_layout.png \
	  LEFS="$(BUILD)/mxu_slice/handoff/mxu_slice.lef $(MEMORY_LEF)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/layout_units.tcl | grep -E "^(picture:|Error|\[ERROR)"
	@LEVEL=mxu_slice DEF=$(BUILD)/mxu_slice/6_final.def IMAGE=doc/mxu_slice_layout.png \
	  LEFS="$(MEMORY_LEF)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/layout_units.tcl | grep -E "^(picture:|Error|\[ERROR)"

# Pins of both abstracts against release 3.0's and the plan of release 4.0
# Every pin keeps the edge, layer and order along its edge of release 3.0,
# whose pins are release 2.2's tables in tests/cases, and stands where the
# plan in tests/cases puts it. The outline must be the plan's.
pins: $(foreach level,$(LEVELS),$(BUILD)/$(level)/handoff/$(level).lef)
	@status=0; \
	for level in $(LEVELS); do \
	  echo "$$level: pins against release 3.0 and the plan"; \
	  $(PYTHON) scripts/lef_pins.py tests/cases/pins_$${level}_2.2.tsv tests/cases/pin_plan_$$level.tsv \
	    $(BUILD)/$$level/handoff/$$level.lef || status=1; \
	done; \
	exit $$status

# The same check must fail on a top abstract with scan_in[0] and scan_in[1]
# swapped, in the order, and on one with scan_in[0] moved off the south edge,
# in the edges
pins-bad: $(BUILD)/mxu_top/handoff/mxu_top.lef
	@mkdir -p $(BUILD)/mxu_top/checks
	@echo "mxu_top: pins against an abstract with scan_in[0] and scan_in[1] swapped"
	@awk -v first='scan_in[0]' -v second='scan_in[1]' 'FNR == 1 { pass++ } \
	  $$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	  $$1 == "RECT" && (pin == first || pin == second) { \
	    if (pass == 1) { shape[pin] = $$0; count[pin]++; next } \
	    $$0 = shape[pin == first ? second : first] } \
	  pass == 2 { print } \
	  END { if (count[first] != 1 || count[second] != 1) { print "pins-bad: " first " or " second " has not one shape" > "/dev/stderr"; exit 1 } }' \
	  $(BUILD)/mxu_top/handoff/mxu_top.lef $(BUILD)/mxu_top/handoff/mxu_top.lef > $(BUILD)/mxu_top/checks/swapped_pins.lef
	@if $(PYTHON) scripts/lef_pins.py tests/cases/pins_mxu_top_2.2.tsv tests/cases/pin_plan_mxu_top.tsv \
	    $(BUILD)/mxu_top/checks/swapped_pins.lef > $(BUILD)/mxu_top/checks/swapped_pins.log 2>&1; then \
	  echo "FAIL  the check passed a swapped pair"; exit 1; \
	elif grep -q "^FAIL  mxu_top: order" $(BUILD)/mxu_top/checks/swapped_pins.log \
	    && grep -qF "scan_in[0] and scan_in[1] swapped" $(BUILD)/mxu_top/checks/swapped_pins.log; then \
	  grep -F -e "FAIL  mxu_top: order" -e "swapped," $(BUILD)/mxu_top/checks/swapped_pins.log; \
	  echo "PASS  the check caught the swapped pair"; \
	else \
	  tail -3 $(BUILD)/mxu_top/checks/swapped_pins.log; echo "FAIL  the order check did not name scan_in[0] and scan_in[1]"; exit 1; \
	fi
	@echo "mxu_top: pins against an abstract with scan_in[0] moved off the south edge"
	@awk '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	  pin == "scan_in[0]" && $$1 == "RECT" { $$3 += 0.144; $$5 += 0.144; moved++ } { print } \
	  END { if (moved != 1) { print "pins-bad: scan_in[0] has not one shape" > "/dev/stderr"; exit 1 } }' \
	  $(BUILD)/mxu_top/handoff/mxu_top.lef > $(BUILD)/mxu_top/checks/moved_pin.lef
	@if $(PYTHON) scripts/lef_pins.py tests/cases/pins_mxu_top_2.2.tsv tests/cases/pin_plan_mxu_top.tsv \
	    $(BUILD)/mxu_top/checks/moved_pin.lef > $(BUILD)/mxu_top/checks/moved_pin.log 2>&1; then \
	  echo "FAIL  the check passed a moved pin"; exit 1; \
	elif grep -q "^FAIL  mxu_top: edges" $(BUILD)/mxu_top/checks/moved_pin.log \
	    && grep -qF "scan_in[0]: bottom edge became inside" $(BUILD)/mxu_top/checks/moved_pin.log; then \
	  grep -F -e "FAIL  mxu_top: edges" -e "scan_in[0]: bottom" $(BUILD)/mxu_top/checks/moved_pin.log; \
	  echo "PASS  the check caught the moved pin"; \
	else \
	  tail -3 $(BUILD)/mxu_top/checks/moved_pin.log; echo "FAIL  the edge check did not name scan_in[0]"; exit 1; \
	fi

# Pins of both abstracts against release 4.2's
# Releases 4.3 and 4.4 change the top's base layers alone, so every pin
# keeps its shapes and each abstract its outline. The tables were written from the
# abstracts of release 4.2. The same check must fail on the top abstract
# with scan_in[0] moved, which pins-bad writes.
pins-4.2: $(foreach level,$(LEVELS),$(BUILD)/$(level)/handoff/$(level).lef)
	@status=0; \
	for level in $(LEVELS); do \
	  echo "$$level: pins and outline against release 4.2"; \
	  $(PYTHON) scripts/lef_pins.py --same-shapes tests/cases/pins_$${level}_4.2.tsv tests/cases/pin_plan_$$level.tsv \
	    $(BUILD)/$$level/handoff/$$level.lef || status=1; \
	done; \
	echo "mxu_top: pins against release 4.2 on an abstract with scan_in[0] moved"; \
	if $(PYTHON) scripts/lef_pins.py --same-shapes tests/cases/pins_mxu_top_4.2.tsv tests/cases/pin_plan_mxu_top.tsv \
	    $(BUILD)/mxu_top/checks/moved_pin.lef > $(BUILD)/mxu_top/checks/moved_pin_4.2.log 2>&1; then \
	  echo "FAIL  the check passed a moved pin"; status=1; \
	elif grep -q "^FAIL  mxu_top: shapes, 1 of" $(BUILD)/mxu_top/checks/moved_pin_4.2.log; then \
	  grep "^FAIL  mxu_top: shapes" $(BUILD)/mxu_top/checks/moved_pin_4.2.log; echo "PASS  the check caught the moved pin"; \
	else \
	  tail -3 $(BUILD)/mxu_top/checks/moved_pin_4.2.log; echo "FAIL  the shape check did not name one pin"; status=1; \
	fi; \
	exit $$status

# Supply bumps of the top's sign-off, from its power grid
supply-bumps: $(BUILD)/mxu_top/2_3_pdn.odb
	@$(PYTHON) scripts/supply_bumps.py --def $(BUILD)/mxu_top/2_3_pdn.def --toml signoff/mxu_top.toml

# Workload power by group and level, from both sign-off runs
power-groups:
	@mkdir -p $(BUILD)/signoff
	@$(PYTHON) scripts/power_groups.py --slice $(BUILD)/signoff/mxu_slice/report.json \
	  --top $(BUILD)/signoff/mxu_top/report.json > $(BUILD)/signoff/power_groups.txt
	@cat $(BUILD)/signoff/power_groups.txt

# Largest workload power consumers of each level, by unit and group
.PHONY: power-consumers power-consumers-bad
power-consumers:
	@mkdir -p $(BUILD)/signoff
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/power_consumers.py --level $$level --table $(BUILD)/signoff/$$level/power/instances.tsv \
	    --netlist $(BUILD)/signoff/$$level/layout/final.v > $(BUILD)/signoff/power_consumers_$$level.txt; \
	  cat $(BUILD)/signoff/power_consumers_$$level.txt; echo; \
	done

# The same report must stop on a slice table with the row of one memory cut short
# The cut table stays in a temporary folder, so the build keeps only the reports.
power-consumers-bad:
	@echo "mxu_slice: power consumers from a table with a short row"
	@work=$$(mktemp -d); trap 'rm -rf "$$work"' EXIT; \
	table=$(BUILD)/signoff/mxu_slice/power/instances.tsv; \
	line=$$(awk -F '\t' '$$1 == "g_memory[1].u_memory.u_macro" { print NR }' $$table); \
	if [ -z "$$line" ]; then echo "FAIL  no row of g_memory[1].u_memory.u_macro in $$table"; exit 1; fi; \
	awk -F '\t' -v OFS='\t' -v line=$$line 'NR == line { NF = 5 } { print }' $$table > $$work/instances.tsv; \
	if $(PYTHON) scripts/power_consumers.py --level mxu_slice --table $$work/instances.tsv \
	    --netlist $(BUILD)/signoff/mxu_slice/layout/final.v > $$work/report.txt 2> $$work/report.log; then \
	  echo "FAIL  the report passed a short row"; exit 1; \
	elif grep -q "line $$line: 5 columns" $$work/report.log; then \
	  tail -1 $$work/report.log; echo "PASS  the report stopped on line $$line"; \
	else \
	  tail -3 $$work/report.log; echo "FAIL  the report stopped without naming line $$line"; exit 1; \
	fi

# Register power by pin of each level, from its sign-off run
.PHONY: power-pins power-pins-bad
POWER_OPENROAD := openroad -no_init -no_splash -exit -threads 2
power_pins = LEVEL=$(1) SIGNOFF_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(3) $(POWER_OPENROAD) scripts/register_pins.tcl

power-pins:
	@mkdir -p $(BUILD)/signoff
	@for level in $(LEVELS); do \
	  $(call power_pins,$$level,$(BUILD)/signoff/$$level,$(BUILD)/signoff/power_pins_$$level.txt) \
	    2>&1 | tee $(BUILD)/signoff/power_pins_$$level.log | grep -E "^(pins:|FAIL|Error)" | grep -v "table written" \
	    || { echo "FAIL  $$level: register power by pin stopped"; exit 1; }; \
	  echo; cat $(BUILD)/signoff/power_pins_$$level.txt; echo; \
	done

# The same table must stop on a slice folder without activity, on a slice
# activity without the clock pins of its drain registers, and on the top's
# groups read from a slice folder
power-pins-bad:
	@work=$$(mktemp -d); trap 'rm -rf "$$work"' EXIT; \
	source=$$(realpath $(BUILD)/signoff/mxu_slice); \
	mkdir -p $$work/no_activity $$work/no_clock/activity; \
	for folder in layout parasitics power; do \
	  ln -s $$source/$$folder $$work/no_activity/$$folder; ln -s $$source/$$folder $$work/no_clock/$$folder; \
	done; \
	awk '!(index($$0, "drain_") && index($$0, ".CLK)"))' $$source/activity/activity.tcl > $$work/no_clock/activity/activity.tcl; \
	status=0; \
	for case in "mxu_slice:no_activity:inputs: no file" "mxu_slice:no_clock:activity: 256 pins of Drain data" \
	    "mxu_top:no_clock:groups: Drain merge data matches no flop"; do \
	  level=$${case%%:*}; rest=$${case#*:}; folder=$${rest%%:*}; expected=$${rest#*:}; \
	  echo "$$level: register power by pin from the slice folder $$folder"; \
	  if $(call power_pins,$$level,$$work/$$folder,$$work/table.txt) > $$work/$$folder.log 2>&1; then \
	    echo "FAIL  the table passed the folder $$folder as $$level"; status=1; \
	  elif grep -qF "FAIL  $$expected" $$work/$$folder.log; then \
	    grep "^FAIL" $$work/$$folder.log; echo "PASS  the table stopped on the folder $$folder"; \
	  else \
	    tail -3 $$work/$$folder.log; echo "FAIL  the table stopped without the line FAIL  $$expected"; status=1; \
	  fi; \
	done; \
	exit $$status

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level) $(BUILD)/$(level)_fix)

# Clock tree, routing, finishing and hand-off views
include flow/backend.mk
include flow/eco.mk
