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
