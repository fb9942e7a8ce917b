# Release 2.2: metal-only ECO on the routed top of release 2.1
# The released sources stay as they are, so make still rebuilds the 2.1
# databases. The patches in eco/ are applied to a copy, and the ECO works on
# the routed 2.1 top through its spare cells.

ECO := mxu_top_eco
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.sv constraints/*.sdc tests/scan/*.sv)
ECO_SDC := $(ECO_SRC)/constraints/mxu_top.sdc
ECO_RTL = $(call design_list,$(ECO),files)
ECO_SETTINGS := flow/settings/$(ECO).tcl
ECO_MAP := eco/stalls_revision.map

.PHONY: eco-sources $(ECO)-synth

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
# Sign-off's equivalence check judges the ECO'd netlist against it. The
# layout is never built from it.
$(ECO_DIR)/stamps/synth.sum: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(ECO_RTL) designs/$(ECO).json tools/synth.tcl $(ECO_SDC) $(mxu_top_MACRO_LIBS),$(tool_versions) $(call synthesize,LOG))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth.sum
	@echo "$(ECO): synthesis of the patched RTL"
	@mkdir -p $(@D)
	@rm -rf $(ECO_DIR)/1_synth_stages
	@$(call stage_env,mxu_top) RESULTS_DIR=$(ECO_DIR) SDC_FILE=$(ECO_SDC) RTL_FILES="$(ECO_RTL)" \
	  $(call synthesize,$(ECO_DIR)/1_synth.log) || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO_DIR)/1_synth.log)

$(ECO)-synth: $(ECO_DIR)/1_synth.v

# Environment of the ECO's stages: the top's, with the patched sources
eco_stage_env = $(call backend_env,mxu_top) RESULTS_DIR=$(ECO_DIR) SDC_FILE=$(ECO_SDC) RTL_FILES="$(ECO_RTL)" \
  SETTINGS=$(ECO_SETTINGS)
eco_inputs = $(call backend_inputs,mxu_top) $(ECO_SETTINGS) $(ECO_SDC)
ECO_CELL_LIBS = $(CELL_LIBS_SS) $(BUILD)/mxu_slice/handoff/mxu_slice_SS.lib $(MEMORY_LIB)
eco_map = $(PYTHON) scripts/eco_map.py --patched $(ECO_DIR)/1_synth.v --top mxu_top \
  $(foreach lib,$(ECO_CELL_LIBS),--liberty $(lib)) --settings flow/settings/mxu_top.tcl --skip-output 'scan_out*'

.PHONY: $(ECO)-map $(ECO)-map-bad $(ECO)-route $(ECO)-finish $(ECO)-slack $(ECO)-compare

# Mapped patch against the patched synthesis
# The routed 2.1 netlist with the map applied must match the patched
# netlist at every register, memory and output over random cycles.
$(ECO_DIR)/map.passed: $(ECO_DIR)/1_synth.v $(BUILD)/mxu_top/6_final.odb $(ECO_MAP) scripts/eco_map.py
	@echo "$(ECO): mapped patch against the patched synthesis"
	@rm -f $@
	@$(eco_map) --netlist $(BUILD)/mxu_top/6_final.v --map $(ECO_MAP) > $(ECO_DIR)/map.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/map.log; exit 1; }
	@grep -E "differ|every sink|group|goal|spare cells" $(ECO_DIR)/map.log | grep -v "differs at"
	@touch $@

$(ECO)-map: $(ECO_DIR)/map.passed

# The same check must fail on a map with one gate of the wrong kind
$(ECO)-map-bad: $(ECO_DIR)/map.passed
	@echo "$(ECO): mapped patch with a NAND2 in place of a NOR2"
	@mkdir -p $(ECO_DIR)/checks
	@sed '0,/^gate revision nor2 /s//gate revision nand2 /' $(ECO_MAP) > $(ECO_DIR)/checks/wrong_gate.map
	@test "$$(diff $(ECO_MAP) $(ECO_DIR)/checks/wrong_gate.map | grep -c '^>')" = 1 || { echo "FAIL  no NOR2 to change"; exit 1; }
	@if $(eco_map) --netlist $(BUILD)/mxu_top/6_final.v --map $(ECO_DIR)/checks/wrong_gate.map \
	    > $(ECO_DIR)/checks/wrong_gate.log 2>&1; then \
	  echo "FAIL  the check passed a map with a wrong gate"; exit 1; \
	elif grep -q "sinks still differ after the map" $(ECO_DIR)/checks/wrong_gate.log; then \
	  grep "mapped: differs at" $(ECO_DIR)/checks/wrong_gate.log; echo "PASS  the check caught the wrong gate"; \
	else \
	  tail -5 $(ECO_DIR)/checks/wrong_gate.log; echo "FAIL  the check stopped without comparing"; exit 1; \
	fi

# Metal-only ECO on the routed 2.1 top
$(ECO_DIR)/stamps/route.sum: $(BUILD)/mxu_top/stamps/finish.sum FORCE
	$(call stamp,$@,$< $(ECO_MAP) flow/metal_eco.tcl $(eco_inputs),$(call route_corners,flow/metal_eco.tcl,LOG))

$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/stamps/route.sum $(BUILD)/mxu_top/6_final.odb | $(ECO_DIR)/map.passed
	@echo "$(ECO): metal-only ECO on the routed 2.1 top"
	@cp $(BUILD)/mxu_top/6_final.odb $(ECO_DIR)/5_start.odb
	@$(eco_stage_env) ECO_MAP=$(ECO_MAP) \
	  $(call route_corners,flow/metal_eco.tcl,$(ECO_DIR)/5_eco.log,placement power_grid routed route_violations clocked timed) \
	  || { tail -20 $(ECO_DIR)/5_eco.log; exit 1; }
	@grep -E "^metal_eco:" $(ECO_DIR)/5_eco.log

$(ECO)-route: $(ECO_DIR)/5_eco.odb

# Final database, GDS and picture
$(ECO_DIR)/stamps/finish.sum: $(ECO_DIR)/stamps/route.sum FORCE
	$(call stamp,$@,$< flow/finish.tcl scripts/merge_gds.py scripts/layout_picture.tcl $(eco_inputs) $(mxu_top_MACRO_GDS),\
	  $(call route_corners,flow/finish.tcl,LOG) $(call merge_gds,DEF,GDS,LEFS) $(PLATFORM_GDS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/finish.sum $(ECO_DIR)/5_eco.odb
	@echo "$(ECO): final database, GDS and picture"
	@$(eco_stage_env) $(call route_corners,flow/finish.tcl,$(ECO_DIR)/6_final.log,placement power_grid routed clocked timed) \
	  || { tail -20 $(ECO_DIR)/6_final.log; exit 1; }
	@$(call merge_gds,$(ECO_DIR)/6_final.def,$(ECO_DIR)/6_final.gds,$(mxu_top_MACRO_LEFS)) \
	  $(foreach gds,$(mxu_top_MACRO_GDS),--gds $(gds)) > $(ECO_DIR)/6_final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/6_final_gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/6_final_gds.log
	@DEF=$(ECO_DIR)/6_final.def IMAGE=$(ECO_DIR)/6_final.png LEFS="$(mxu_top_MACRO_LEFS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/layout_picture.tcl > $(ECO_DIR)/6_final_png.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/6_final_png.log; exit 1; }
	@tail -1 $(ECO_DIR)/6_final_png.log

$(ECO)-finish: $(ECO_DIR)/6_final.odb

# ECO'd netlist against the patched synthesis, by random simulation
$(ECO)-compare: $(ECO_DIR)/6_final.odb $(ECO_DIR)/1_synth.v
	@echo "$(ECO): ECO'd netlist against the patched synthesis"
	@$(eco_map) --netlist $(ECO_DIR)/6_final.v > $(ECO_DIR)/compare.log 2>&1 || { tail -5 $(ECO_DIR)/compare.log; exit 1; }
	@grep -E "differ|every sink" $(ECO_DIR)/compare.log

# Slack through every changed net, before and after
# The routed 2.1 top is timed on its own extraction, the ECO'd top on its
# new one, one corner a session.
eco_slack_session = $(eco_stage_env) RESULTS_DIR=$(1) SLACK_DB=6_final.odb SLACK_SPEF=$(1)/6_final.spef SLACK_CORNER=$(2) \
  ECO_MAP=$(ECO_MAP) $(call route_corners,flow/metal_eco_slack.tcl,$(ECO_DIR)/slack_$(3)_$(2).log,)

$(ECO_DIR)/slack.txt: $(ECO_DIR)/6_final.odb flow/metal_eco_slack.tcl
	@echo "$(ECO): slack through the changed nets"
	@for corner in slow fast; do \
	  $(call eco_slack_session,$(BUILD)/mxu_top,$$corner,before) || { tail -5 $(ECO_DIR)/slack_before_$$corner.log; exit 1; }; \
	  $(call eco_slack_session,$(ECO_DIR),$$corner,after) || { tail -5 $(ECO_DIR)/slack_after_$$corner.log; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_slack_table.py $(ECO_DIR)/slack_before_slow.log $(ECO_DIR)/slack_after_slow.log \
	  $(ECO_DIR)/slack_before_fast.log $(ECO_DIR)/slack_after_fast.log > $@
	@cat $@

$(ECO)-slack: $(ECO_DIR)/slack.txt

# Hand-off views of the ECO'd top, one session a corner and a mode
$(ECO_DIR)/stamps/handoff.sum: $(ECO_DIR)/stamps/finish.sum FORCE
	$(call stamp,$@,$< flow/handoff.tcl flow/handoff_sdc.tcl $(eco_inputs),$(call route_views,flow/handoff.tcl,LOG) $(call route_modes,flow/handoff_sdc.tcl,LOG))

$(ECO_DIR)/handoff/mxu_top.lef: $(ECO_DIR)/stamps/handoff.sum $(ECO_DIR)/6_final.odb
	@echo "$(ECO): hand-off views"
	@rm -rf $(ECO_DIR)/handoff && mkdir -p $(ECO_DIR)/handoff
	@grep -v "^ *set_driving_cell" $(ECO_SDC) > $(ECO_DIR)/handoff/mxu_top_views.sdc
	@for corner in slow fast typical; do \
	  $(eco_stage_env) SDC_FILE=$(ECO_DIR)/handoff/mxu_top_views.sdc VIEW_CORNER=$$corner \
	    $(call route_views,flow/handoff.tcl,$(ECO_DIR)/handoff/$$corner.log,) \
	    || { tail -20 $(ECO_DIR)/handoff/$$corner.log; exit 1; }; \
	  grep -E "^handoff:" $(ECO_DIR)/handoff/$$corner.log; \
	done
	@for mode in func shift; do \
	  $(eco_stage_env) SDC_MODE=$$mode \
	    $(call route_modes,flow/handoff_sdc.tcl,$(ECO_DIR)/handoff/$$mode.log,) \
	    || { tail -20 $(ECO_DIR)/handoff/$$mode.log; exit 1; }; \
	  grep -E "^handoff:" $(ECO_DIR)/handoff/$$mode.log; \
	done
	@cp $(ECO_DIR)/6_final.gds $(ECO_DIR)/handoff/mxu_top.gds
	@echo "handoff: layout in $(ECO_DIR)/handoff/mxu_top.gds"

$(ECO)-handoff: $(ECO_DIR)/handoff/mxu_top.lef

handoff: $(ECO)-handoff

# Pins and outline of the ECO'd abstract against release 2.1's
.PHONY: $(ECO)-pins
$(ECO)-pins: $(ECO_DIR)/handoff/mxu_top.lef $(BUILD)/mxu_top/handoff/mxu_top.lef
	@echo "$(ECO): pins and outline against release 2.1"
	@$(PYTHON) scripts/lef_pins.py $(BUILD)/mxu_top/handoff/mxu_top.lef $(ECO_DIR)/handoff/mxu_top.lef
	@test "$$(grep -E '^ *SIZE ' $(BUILD)/mxu_top/handoff/mxu_top.lef)" = "$$(grep -E '^ *SIZE ' $(ECO_DIR)/handoff/mxu_top.lef)" \
	  || { echo "FAIL  the outline differs"; exit 1; }
	@echo "PASS  outline $$(grep -E '^ *SIZE ' $(ECO_DIR)/handoff/mxu_top.lef | sed 's/ *;//; s/^ *//')"

# Equivalence of the ECO'd netlist with the patched RTL
.PHONY: $(ECO)-equivalence $(ECO)-equivalence-bad
$(ECO_DIR)/equivalence/passed: $(ECO_DIR)/6_final.odb $(ECO_DIR)/1_synth.v
	@echo "$(ECO): equivalence of the ECO'd netlist with the patched RTL"
	@rm -f $@
	@$(call equivalence,$(realpath $(BUILD))/$(ECO)/equivalence,mxu_top,$(ECO_DIR)/6_final.v,\
	  $(ECO_DIR)/1_synth_stages,$(abspath $(CELL_LIBS_SS) $(mxu_top_MACRO_LIBS)),$(mxu_top_BLACKBOXES),\
	  $(mxu_top_CLOCKS),$(ECO_RTL)) || { tail -5 $(ECO_DIR)/equivalence/equivalence.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(ECO_DIR)/equivalence/equivalence.log
	@touch $@

$(ECO)-equivalence: $(ECO_DIR)/equivalence/passed

# The same check must fail on the ECO'd netlist with one spare NOR2 made a NAND2
$(ECO)-equivalence-bad: $(ECO_DIR)/6_final.odb $(ECO_DIR)/1_synth.v
	@echo "$(ECO): equivalence of a netlist with the spare spare_c13_nor2_1 made a NAND2"
	@mkdir -p $(ECO_DIR)/checks
	@sed -E 's/^( *)NOR2x1_ASAP7_75t_L spare_c13_nor2_1 /\1NAND2x1_ASAP7_75t_L spare_c13_nor2_1 /' $(ECO_DIR)/6_final.v \
	  > $(ECO_DIR)/checks/nand.v
	@test "$$(diff $(ECO_DIR)/6_final.v $(ECO_DIR)/checks/nand.v | grep -c '^>')" = 1 || { echo "FAIL  no spare NOR2 to change"; exit 1; }
	@if $(call equivalence,$(realpath $(BUILD))/$(ECO)/equivalence-bad,mxu_top,$(ECO_DIR)/checks/nand.v,\
	    $(ECO_DIR)/1_synth_stages,$(abspath $(CELL_LIBS_SS) $(mxu_top_MACRO_LIBS)),$(mxu_top_BLACKBOXES),\
	    $(mxu_top_CLOCKS),$(ECO_RTL)); then \
	  echo "FAIL  the check passed a netlist with a wrong gate"; exit 1; \
	elif grep -q "Verdict: NOT" $(ECO_DIR)/equivalence-bad/equivalence.log; then \
	  grep -o "Verdict: [A-Z_]*" $(ECO_DIR)/equivalence-bad/equivalence.log; echo "PASS  the check caught the wrong gate"; \
	else \
	  tail -5 $(ECO_DIR)/equivalence-bad/equivalence.log; echo "FAIL  the check stopped without a verdict"; exit 1; \
	fi

# Front-end checks of the ECO in sign-off
.PHONY: $(ECO)-design $(ECO)-signoff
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
# again on the ECO'd layout with the 2.1 slices, with their results in
# folders of their own.
ECO_TARGETS = TOP_DIR=$(ECO_DIR) TOP_SDC=$(ECO_SDC) TARGETS_DIR=$(BUILD)/targets-eco BENCH_DIR=$(ECO_BENCH_DIR) \
  BENCH_RUNS="$(ECO_BENCH_RUNS)"

.PHONY: eco-flat-timing eco-flat-timing-bad eco-slice-budgets eco-slice-budgets-bad check-targets-$(ECO) \
  check-targets-$(ECO)-bad check-targets-$(ECO)-offset-bad scan-shift-$(ECO) scan-shift-$(ECO)-bad

eco-flat-timing eco-flat-timing-bad eco-slice-budgets eco-slice-budgets-bad: eco-%: $(ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory $* $(ECO_TARGETS)

check-targets-$(ECO) check-targets-$(ECO)-bad check-targets-$(ECO)-offset-bad: check-targets-$(ECO)%: $(ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory check-targets-mxu_top$* $(ECO_TARGETS)

scan-shift-$(ECO): $(ECO_DIR)/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@$(MAKE) --no-print-directory scan-run SCAN_LEVEL=mxu_top SCAN_TB=tb_scan_top SCAN_OUT=$(SCAN_DIR)/$(ECO) \
	  SCAN_NETLISTS="$(ECO_DIR)/6_final.v $(BUILD)/mxu_slice/6_final.v" SCAN_EXPECT=pass

scan-shift-$(ECO)-bad: $(ECO_DIR)/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@mkdir -p $(SCAN_DIR)/$(ECO)-bad
	@$(MAKE) --no-print-directory scan-cut SCAN_FROM=$(ECO_DIR)/6_final.v SCAN_CUT=$(SCAN_CUT_mxu_top) \
	  SCAN_TO=$(SCAN_DIR)/$(ECO)-bad/netlist.v
	@$(MAKE) --no-print-directory scan-run SCAN_LEVEL=mxu_top SCAN_TB=tb_scan_top SCAN_OUT=$(SCAN_DIR)/$(ECO)-bad \
	  SCAN_NETLISTS="$(SCAN_DIR)/$(ECO)-bad/netlist.v $(BUILD)/mxu_slice/6_final.v" SCAN_EXPECT=fail \
	  SCAN_FAILED_CHAIN=$(SCAN_CUT_mxu_top)
