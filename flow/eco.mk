# Metal-only ECO on a routed level

# Map check: $(call eco_map_check,LEVEL,REFERENCE)
# The level's macros are timing views without a function, so the check
# takes their outputs as free inputs. The scan outputs are left out, since
# the reference has no scan chains.
eco_map_check = $(PYTHON) scripts/eco_map.py --reference $(2) --top $(1) \
  $(foreach lib,$(CELL_LIBS_SS) $(or $($(1)_BACKEND_MACRO_LIBS),$($(1)_MACRO_LIBS)),--liberty $(lib)) \
  --settings flow/settings/$(1).tcl --skip-output 'scan_out*'

# Slack session of an ECO: $(call eco_slack_session,NAME,DIR,CORNER,WHEN)
# DIR holds the final database and extraction to time, the level's before
# the ECO and the ECO's after it.
eco_slack_session = $($(1)_ENV) RESULTS_DIR=$(2) SLACK_DB=6_final.odb SLACK_SPEF=$(2)/6_final.spef SLACK_CORNER=$(3) \
  ECO_MAP=$(BUILD)/$(1)/5_eco.map $(call route_corners,flow/metal_eco_slack.tcl,$(BUILD)/$(1)/slack_$(4)_$(3).log,)

# Rules of one ECO: $(call metal_eco_rules,NAME,LEVEL,MAP,REFERENCE,SDC)
# The ECO works in $(BUILD)/NAME on the final database of LEVEL. MAP puts
# the change on the spares, and REFERENCE is the synthesized netlist that
# the layout with the map applied must match: the level's own synthesis
# for a change that keeps the function, or the synthesis of the patched
# sources for a fix, which then needs a rule of its own. SDC defaults to
# the level's constraints.
define metal_eco_rules
$(1)_SDC := $(or $(5),constraints/$(2).sdc)
$(1)_ENV = $$(call backend_env,$(2)) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC)
$(1)_INPUTS = $$(sort $$(call backend_inputs,$(2)) $$($(1)_SDC))

.PHONY: $(1)-map $(1)-map-bad $(1)-route $(1)-finish $(1)-compare $(1)-slack

# Map against the reference
# The routed netlist with the map applied must match the reference at
# every register, memory and output over random cycles.
$(BUILD)/$(1)/map.passed: $(4) $(BUILD)/$(2)/6_final.odb $(3) scripts/eco_map.py
	@echo "$(1): map against the reference netlist"
	@mkdir -p $$(@D)
	@rm -f $$@
	@$$(call eco_map_check,$(2),$(4)) --netlist $(BUILD)/$(2)/6_final.v --map $(3) > $(BUILD)/$(1)/map.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/map.log; exit 1; }
	@grep -E "is net|differ|every sink|group|goal|spare cells" $(BUILD)/$(1)/map.log | grep -v "differs at"
	@touch $$@

$(1)-map: $(BUILD)/$(1)/map.passed

# The same check must fail on the map with its first NAND2 made a NOR2, or
# its first NOR2 a NAND2
$(1)-map-bad: $(BUILD)/$(1)/map.passed
	@echo "$(1): map with one gate of the wrong kind"
	@mkdir -p $(BUILD)/$(1)/checks
	@awk '!done && $$$$1 == "gate" && ($$$$3 == "nand2" || $$$$3 == "nor2") { $$$$3 = ($$$$3 == "nand2" ? "nor2" : "nand2"); done = 1 } { print }' \
	  $(3) > $(BUILD)/$(1)/checks/wrong_gate.map
	@changed="$$$$(diff $(3) $(BUILD)/$(1)/checks/wrong_gate.map | sed -n 's/^> //p' || true)"; \
	  test "$$$$(printf '%s\n' "$$$$changed" | grep -c .)" = 1 || { echo "FAIL  no NAND2 or NOR2 to change"; exit 1; }; \
	  echo "changed: $$$$changed"
	@if $$(call eco_map_check,$(2),$(4)) --netlist $(BUILD)/$(2)/6_final.v --map $(BUILD)/$(1)/checks/wrong_gate.map \
	    > $(BUILD)/$(1)/checks/wrong_gate.log 2>&1; then \
	  echo "FAIL  the check passed a map with a wrong gate"; exit 1; \
	elif grep -q "sinks still differ after the map" $(BUILD)/$(1)/checks/wrong_gate.log; then \
	  grep "mapped: differs at" $(BUILD)/$(1)/checks/wrong_gate.log; echo "PASS  the check caught the wrong gate"; \
	else \
	  tail -5 $(BUILD)/$(1)/checks/wrong_gate.log; echo "FAIL  the check stopped without comparing"; exit 1; \
	fi

# Metal-only ECO on the routed level
$(BUILD)/$(1)/stamps/route.sum: $(BUILD)/$(2)/stamps/finish.sum FORCE
	$$(call stamp,$$@,$$< $(3) flow/metal_eco.tcl scripts/def_net_changes.py $$($(1)_INPUTS),$$(call route_corners,flow/metal_eco.tcl,LOG))

$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/stamps/route.sum $(BUILD)/$(2)/6_final.odb | $(BUILD)/$(1)/map.passed
	@echo "$(1): metal-only ECO on the routed $(2)"
	@cp $(BUILD)/$(2)/6_final.odb $(BUILD)/$(1)/5_start.odb
	@$$($(1)_ENV) ECO_MAP=$(3) \
	  $$(call route_corners,flow/metal_eco.tcl,$(BUILD)/$(1)/5_eco.log,placement power_grid routed route_violations clocked timed) \
	  || { tail -20 $(BUILD)/$(1)/5_eco.log; exit 1; }
	@grep -E "^metal_eco:" $(BUILD)/$(1)/5_eco.log
	@$(PYTHON) scripts/def_net_changes.py --before $(BUILD)/$(2)/6_final.def --after $(BUILD)/$(1)/5_eco.def \
	  --changed $(BUILD)/$(1)/5_eco_nets.txt | tee $(BUILD)/$(1)/5_eco_nets.log

$(1)-route: $(BUILD)/$(1)/5_eco.odb

# Final database and GDS
$(BUILD)/$(1)/stamps/finish.sum: $(BUILD)/$(1)/stamps/route.sum FORCE
	$$(call stamp,$$@,$$< flow/finish.tcl scripts/merge_gds.py $$($(1)_INPUTS) $$($(2)_MACRO_GDS),\
	  $$(call route_corners,flow/finish.tcl,LOG) $$(call merge_gds,DEF,GDS,LEFS) $$(PLATFORM_GDS))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/finish.sum $(BUILD)/$(1)/5_eco.odb
	@echo "$(1): final database and GDS"
	@$$($(1)_ENV) $$(call route_corners,flow/finish.tcl,$(BUILD)/$(1)/6_final.log,placement power_grid routed clocked timed) \
	  || { tail -20 $(BUILD)/$(1)/6_final.log; exit 1; }
	@grep -E "^final:" $(BUILD)/$(1)/6_final.log
	@$$(call merge_gds,$(BUILD)/$(1)/6_final.def,$(BUILD)/$(1)/6_final.gds,$$($(2)_MACRO_LEFS)) \
	  $$(foreach gds,$$($(2)_MACRO_GDS),--gds $$(gds)) > $(BUILD)/$(1)/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/6_final_gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/6_final_gds.log

$(1)-finish: $(BUILD)/$(1)/6_final.odb

# Netlist of the final layout against the reference, by random simulation
$(1)-compare: $(BUILD)/$(1)/6_final.odb $(4)
	@echo "$(1): final netlist against the reference netlist"
	@$$(call eco_map_check,$(2),$(4)) --netlist $(BUILD)/$(1)/6_final.v --registers $(BUILD)/$(1)/5_eco.map \
	  > $(BUILD)/$(1)/compare.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/compare.log; exit 1; }
	@grep -E "differ|every sink" $(BUILD)/$(1)/compare.log

# Slack through every changed net, before and after
# The routed level is timed on its own extraction, the ECO's layout on its
# new one, one corner a session.
$(BUILD)/$(1)/slack.txt: $(BUILD)/$(1)/6_final.odb flow/metal_eco_slack.tcl scripts/eco_slack_table.py
	@echo "$(1): slack through the changed nets"
	@for corner in slow fast; do \
	  $$(call eco_slack_session,$(1),$(BUILD)/$(2),$$$$corner,before) || { tail -5 $(BUILD)/$(1)/slack_before_$$$$corner.log; exit 1; }; \
	  $$(call eco_slack_session,$(1),$(BUILD)/$(1),$$$$corner,after) || { tail -5 $(BUILD)/$(1)/slack_after_$$$$corner.log; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_slack_table.py $(BUILD)/$(1)/slack_before_slow.log $(BUILD)/$(1)/slack_after_slow.log \
	  $(BUILD)/$(1)/slack_before_fast.log $(BUILD)/$(1)/slack_after_fast.log > $$@
	@cat $$@

$(1)-slack: $(BUILD)/$(1)/slack.txt
endef

# Metal-only trial of each level
# The map adds one qualifying term to a pin of the routed level and keeps
# its function, so the level's own synthesis is the reference.
$(foreach level,$(LEVELS),$(eval $(call metal_eco_rules,$(level)_fix,$(level),tests/cases/metal_fix_$(level).map,$(BUILD)/$(level)/1_synth.v)))

# Release 4.1: ERROR bit 5 on the routed 4.0 top
# The released sources stay as they are, so make still rebuilds the 4.0
# databases. The patches in eco/ are applied to a copy, whose synthesis is
# the reference of the map and of sign-off's checks of the change, and the
# ECO works on the routed 4.0 top through its spare cells.
ECO := mxu_top_eco
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.sv constraints/*.sdc tests/scan/*.sv)
ECO_RTL = $(call design_list,$(ECO),files)
ECO_MAP := eco/store_address.map

.PHONY: eco-sources $(ECO)-synth $(ECO)-handoff $(ECO)-pins $(ECO)-pins-bad $(ECO)-equivalence $(ECO)-equivalence-bad \
  $(ECO)-design $(ECO)-signoff

# Patched copy of the sources
$(BUILD)/eco/stamps/sources.sum: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_SOURCES),patch -p1)

$(ECO_SRC)/applied: $(BUILD)/eco/stamps/sources.sum
	@echo "eco: patching a copy of the sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model constraints $(ECO_SRC)/ && cp -r tests/scan $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched RTL
# The map check and sign-off's equivalence judge the ECO'd netlist against
# it. No layout is built from it.
$(ECO_DIR)/stamps/synth.sum: $(ECO_SRC)/applied FORCE $$(mxu_top_MACRO_LIBS)
	$(call stamp,$@,$(ECO_RTL) designs/$(ECO).json tools/synth.tcl constraints/mxu_top.sdc $(mxu_top_MACRO_LIBS),$(tool_versions) $(call synthesize,LOG))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth.sum
	@echo "$(ECO): synthesis of the patched RTL"
	@mkdir -p $(@D)
	@rm -rf $(ECO_DIR)/1_synth_stages
	@$(call stage_env,mxu_top) RESULTS_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" \
	  $(call synthesize,$(ECO_DIR)/1_synth.log) || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO_DIR)/1_synth.log)

$(ECO)-synth: $(ECO_DIR)/1_synth.v

# Map check, ECO, final database, comparison and slack report
$(eval $(call metal_eco_rules,$(ECO),mxu_top,$(ECO_MAP),$(ECO_DIR)/1_synth.v))

# Hand-off views of the ECO'd top, one session a corner and a mode
$(ECO_DIR)/stamps/handoff.sum: $(ECO_DIR)/stamps/finish.sum FORCE
	$(call stamp,$@,$< flow/handoff.tcl flow/handoff_sdc.tcl $($(ECO)_INPUTS),$(call route_views,flow/handoff.tcl,LOG) $(call route_modes,flow/handoff_sdc.tcl,LOG))

$(ECO_DIR)/handoff/mxu_top.lef: $(ECO_DIR)/stamps/handoff.sum $(ECO_DIR)/6_final.odb
	@echo "$(ECO): hand-off views"
	@rm -rf $(ECO_DIR)/handoff && mkdir -p $(ECO_DIR)/handoff
	@grep -v "^ *set_driving_cell" constraints/mxu_top.sdc > $(ECO_DIR)/handoff/mxu_top_views.sdc
	@for corner in slow fast typical; do \
	  $($(ECO)_ENV) SDC_FILE=$(ECO_DIR)/handoff/mxu_top_views.sdc VIEW_CORNER=$$corner \
	    $(call route_views,flow/handoff.tcl,$(ECO_DIR)/handoff/$$corner.log,) \
	    || { tail -20 $(ECO_DIR)/handoff/$$corner.log; exit 1; }; \
	  grep -E "^handoff:" $(ECO_DIR)/handoff/$$corner.log; \
	done
	@for mode in func shift; do \
	  $($(ECO)_ENV) SDC_MODE=$$mode \
	    $(call route_modes,flow/handoff_sdc.tcl,$(ECO_DIR)/handoff/$$mode.log,) \
	    || { tail -20 $(ECO_DIR)/handoff/$$mode.log; exit 1; }; \
	  grep -E "^handoff:" $(ECO_DIR)/handoff/$$mode.log; \
	done
	@cp $(ECO_DIR)/6_final.gds $(ECO_DIR)/handoff/mxu_top.gds
	@echo "handoff: layout in $(ECO_DIR)/handoff/mxu_top.gds"

$(ECO)-handoff: $(ECO_DIR)/handoff/mxu_top.lef

handoff: $(ECO)-handoff

# Pins and outline of the ECO'd abstract against release 4.0's
# Beside the comparison by edge, layer, order and plan, every pin shape and
# the outline must be exactly those of the 4.0 abstract.
$(ECO)-pins: $(ECO_DIR)/handoff/mxu_top.lef $(BUILD)/mxu_top/handoff/mxu_top.lef
	@echo "$(ECO): pins and outline against release 4.0"
	@$(PYTHON) scripts/lef_pins.py $(BUILD)/mxu_top/handoff/mxu_top.lef tests/cases/pin_plan_mxu_top.tsv $(ECO_DIR)/handoff/mxu_top.lef
	@mkdir -p $(ECO_DIR)/checks
	@$(PYTHON) scripts/lef_pins.py --write $(ECO_DIR)/checks/pins_4.0.tsv $(BUILD)/mxu_top/handoff/mxu_top.lef
	@$(PYTHON) scripts/lef_pins.py --write $(ECO_DIR)/checks/pins_4.1.tsv $(ECO_DIR)/handoff/mxu_top.lef
	@if diff <(tail -n +2 $(ECO_DIR)/checks/pins_4.0.tsv) <(tail -n +2 $(ECO_DIR)/checks/pins_4.1.tsv) > $(ECO_DIR)/checks/pins.diff; then \
	  echo "PASS  every pin shape and the outline equal release 4.0's ($$(grep -c . $(ECO_DIR)/checks/pins_4.1.tsv) lines)"; \
	else \
	  head -5 $(ECO_DIR)/checks/pins.diff; echo "FAIL  pin shapes or the outline differ from release 4.0's"; exit 1; \
	fi

# The exact comparison must fail on the 4.0 abstract with scan_in[0] moved
# by one track
$(ECO)-pins-bad: $(BUILD)/mxu_top/handoff/mxu_top.lef
	@echo "$(ECO): pin shapes against an abstract with scan_in[0] moved by one track"
	@mkdir -p $(ECO_DIR)/checks
	@awk '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	  pin == "scan_in[0]" && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; moved++ } { print } \
	  END { if (moved != 1) { print "pins-bad: scan_in[0] has not one shape" > "/dev/stderr"; exit 1 } }' \
	  $(BUILD)/mxu_top/handoff/mxu_top.lef > $(ECO_DIR)/checks/moved_pin.lef
	@$(PYTHON) scripts/lef_pins.py --write $(ECO_DIR)/checks/pins_4.0.tsv $(BUILD)/mxu_top/handoff/mxu_top.lef
	@$(PYTHON) scripts/lef_pins.py --write $(ECO_DIR)/checks/pins_moved.tsv $(ECO_DIR)/checks/moved_pin.lef
	@if diff <(tail -n +2 $(ECO_DIR)/checks/pins_4.0.tsv) <(tail -n +2 $(ECO_DIR)/checks/pins_moved.tsv) > $(ECO_DIR)/checks/pins_moved.diff; then \
	  echo "FAIL  the comparison passed a moved pin"; exit 1; \
	elif grep -q "^> scan_in\[0\] " $(ECO_DIR)/checks/pins_moved.diff; then \
	  grep "^> scan_in\[0\] " $(ECO_DIR)/checks/pins_moved.diff; echo "PASS  the comparison caught the moved pin"; \
	else \
	  head -5 $(ECO_DIR)/checks/pins_moved.diff; echo "FAIL  the comparison did not name scan_in[0]"; exit 1; \
	fi

# Equivalence of the ECO'd netlist with the patched RTL
$(ECO_DIR)/equivalence/passed: $(ECO_DIR)/6_final.odb $(ECO_DIR)/1_synth.v
	@echo "$(ECO): equivalence of the ECO'd netlist with the patched RTL"
	@rm -f $@
	@$(call equivalence,$(realpath $(BUILD))/$(ECO)/equivalence,mxu_top,$(ECO_DIR)/6_final.v,\
	  $(ECO_DIR)/1_synth_stages,$(abspath $(CELL_LIBS_SS) $(mxu_top_MACRO_LIBS)),$(mxu_top_BLACKBOXES),\
	  $(mxu_top_CLOCKS),$(ECO_RTL)) || { tail -5 $(ECO_DIR)/equivalence/equivalence.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(ECO_DIR)/equivalence/equivalence.log
	@touch $@

$(ECO)-equivalence: $(ECO_DIR)/equivalence/passed

# The same check must fail on the ECO'd netlist with the flag's spare
# AOI21 made an OAI21, one wrong gate of the mapping
$(ECO)-equivalence-bad: $(ECO_DIR)/6_final.odb $(ECO_DIR)/1_synth.v
	@echo "$(ECO): equivalence of a netlist with spare_c05_aoi21_1 made an OAI21"
	@mkdir -p $(ECO_DIR)/checks
	@sed -E 's/^( *)AOI21x1_ASAP7_75t_L spare_c05_aoi21_1 /\1OAI21x1_ASAP7_75t_L spare_c05_aoi21_1 /' $(ECO_DIR)/6_final.v \
	  > $(ECO_DIR)/checks/wrong_gate.v
	@test "$$(diff $(ECO_DIR)/6_final.v $(ECO_DIR)/checks/wrong_gate.v | grep -c '^>')" = 1 || { echo "FAIL  no spare AOI21 to change"; exit 1; }
	@if $(call equivalence,$(realpath $(BUILD))/$(ECO)/equivalence-bad,mxu_top,$(ECO_DIR)/checks/wrong_gate.v,\
	    $(ECO_DIR)/1_synth_stages,$(abspath $(CELL_LIBS_SS) $(mxu_top_MACRO_LIBS)),$(mxu_top_BLACKBOXES),\
	    $(mxu_top_CLOCKS),$(ECO_RTL)); then \
	  echo "FAIL  the check passed a netlist with a wrong gate"; exit 1; \
	elif grep -q "Verdict: NOT" $(ECO_DIR)/equivalence-bad/equivalence.log; then \
	  grep -o "Verdict: [A-Z_]*" $(ECO_DIR)/equivalence-bad/equivalence.log; echo "PASS  the check caught the wrong gate"; \
	else \
	  tail -5 $(ECO_DIR)/equivalence-bad/equivalence.log; echo "FAIL  the check stopped without a verdict"; exit 1; \
	fi

# Front-end checks of the ECO in sign-off
$(ECO)-design: $(ECO_SRC)/applied
	@echo "$(ECO): sign-off of the lock, design and bench"
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(ECO).toml --only lock,design,bench --out $(BUILD)/signoff/$(ECO).ci -j $(THREADS) \
	  > $(BUILD)/signoff/$(ECO)-design.log 2>&1 || { grep -E "^(PASS|FAIL|ERROR|N/A) |^ +(fail|error)" $(BUILD)/signoff/$(ECO)-design.log; exit 1; }
	@tail -1 $(BUILD)/signoff/$(ECO)-design.log

# Whole sign-off of the ECO
$(ECO)-signoff: $(ECO_DIR)/6_final.odb $(ECO_DIR)/1_synth.v $(BUILD)/mxu_slice/handoff/mxu_slice.lef
	@echo "$(ECO): sign-off"
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(ECO).toml --out $(BUILD)/signoff/$(ECO) -j $(THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$(ECO).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) " $(BUILD)/signoff/$(ECO).log || true; tail -1 $(BUILD)/signoff/$(ECO).log; \
	  exit $$status

# Own checks on the ECO'd top
# The top's flat timing, slice budgets, target checks and scan shift run
# again on the ECO'd layout with the 4.0 slices, with their results in
# folders of their own.
ECO_TARGETS = TOP_DIR=$(ECO_DIR) TARGETS_DIR=$(BUILD)/targets-eco BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RUNS="$(ECO_BENCH_RUNS)"

.PHONY: eco-flat-timing eco-flat-timing-bad eco-slice-budgets eco-slice-budgets-bad check-targets-$(ECO) \
  check-targets-$(ECO)-bad check-targets-$(ECO)-offset-bad scan-shift-$(ECO) scan-shift-$(ECO)-bad

eco-flat-timing eco-flat-timing-bad eco-slice-budgets eco-slice-budgets-bad: eco-%: $(ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory $* $(ECO_TARGETS)

check-targets-$(ECO) check-targets-$(ECO)-bad check-targets-$(ECO)-offset-bad: check-targets-$(ECO)%: $(ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory check-targets-mxu_top$* $(ECO_TARGETS)

# Scan shift of the ECO'd top, whose chain lengths come from the ECO stage's log
scan-shift-$(ECO): $(ECO_DIR)/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@$(MAKE) --no-print-directory scan-run SCAN_LEVEL=mxu_top SCAN_TB=tb_scan_top SCAN_OUT=$(SCAN_DIR)/$(ECO) \
	  SCAN_NETLISTS="$(ECO_DIR)/6_final.v $(BUILD)/mxu_slice/6_final.v" SCAN_LOG=$(ECO_DIR)/5_eco.log SCAN_EXPECT=pass

scan-shift-$(ECO)-bad: $(ECO_DIR)/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@mkdir -p $(SCAN_DIR)/$(ECO)-bad
	@$(MAKE) --no-print-directory scan-cut SCAN_FROM=$(ECO_DIR)/6_final.v SCAN_CUT=$(SCAN_CUT_mxu_top) \
	  SCAN_TO=$(SCAN_DIR)/$(ECO)-bad/netlist.v
	@$(MAKE) --no-print-directory scan-run SCAN_LEVEL=mxu_top SCAN_TB=tb_scan_top SCAN_OUT=$(SCAN_DIR)/$(ECO)-bad \
	  SCAN_NETLISTS="$(SCAN_DIR)/$(ECO)-bad/netlist.v $(BUILD)/mxu_slice/6_final.v" SCAN_LOG=$(ECO_DIR)/5_eco.log \
	  SCAN_EXPECT=fail SCAN_FAILED_CHAIN=$(SCAN_CUT_mxu_top)
