# Release 1.1 ECO: ring node number straps on the routed top
# The released sources stay as they are. The patches in eco/ are applied to a
# copy, and the ECO works on the released top's routed database.

ECO := mxu_top_eco
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/ring_node_rtl.patch eco/ring_node_constraints.patch eco/ring_node_testbench.patch
ECO_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.sv constraints/*.sdc tests/scan/*.sv)
ECO_SDC := $(ECO_SRC)/constraints/mxu_top.sdc
ECO_RTL = $(call design_list,$(ECO),files)
ECO_SETTINGS := flow/settings/mxu_top_eco.tcl
ECO_CELL_LIBS := $(CELL_LIBS_SS) $(BUILD)/mxu_slice/handoff/mxu_slice_SS.lib
ECO_PORT_BUFFER := $(shell sed -n 's/^set port_buffer //p' flow/settings/mxu_top.tcl)

.PHONY: eco-sources $(ECO)-synth $(ECO)-cone $(ECO)-target $(ECO)-route $(ECO)-eco $(ECO)-finish $(ECO)-handoff \
  $(ECO)-equivalence $(ECO)-signoff $(ECO)-design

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

# Environment of the ECO's stages: the top's, with the patched sources
eco_stage_env = $(call backend_env,mxu_top) RESULTS_DIR=$(ECO_DIR) SDC_FILE=$(ECO_SDC) RTL_FILES="$(ECO_RTL)" \
  SETTINGS=$(ECO_SETTINGS)
eco_inputs = $(call backend_inputs,mxu_top) $(ECO_SETTINGS) $(ECO_SDC)

# Synthesis of the patched RTL
$(ECO_DIR)/stamps/synth.sum: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(ECO_RTL) designs/$(ECO).json tools/synth.tcl $(ECO_SDC) $(mxu_top_MACRO_LIBS),$(tool_versions) $(call synthesize,LOG))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth.sum
	@echo "$(ECO): synthesis of the patched RTL"
	@rm -rf $(ECO_DIR)/1_synth_stages
	@$(call stage_env,mxu_top) RESULTS_DIR=$(ECO_DIR) SDC_FILE=$(ECO_SDC) RTL_FILES="$(ECO_RTL)" \
	  $(call synthesize,$(ECO_DIR)/1_synth.log) || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }

$(ECO)-synth: $(ECO_DIR)/1_synth.v

# Changed cone against the released layout
$(ECO_DIR)/stamps/cone.sum: $(ECO_DIR)/stamps/synth.sum $(BUILD)/mxu_top/stamps/finish.sum FORCE
	$(call stamp,$@,$(ECO_DIR)/stamps/synth.sum $(BUILD)/mxu_top/stamps/finish.sum scripts/eco_cone.py $(ECO_CELL_LIBS),$(ECO_PORT_BUFFER))

$(ECO_DIR)/eco_cone.tcl: $(ECO_DIR)/stamps/cone.sum $(ECO_DIR)/1_synth.v $(BUILD)/mxu_top/6_final.odb
	@echo "$(ECO): changed cone"
	@$(PYTHON) scripts/eco_cone.py --patched $(ECO_DIR)/1_synth.v --database $(BUILD)/mxu_top/6_final.v \
	  --def $(BUILD)/mxu_top/6_final.def --top mxu_top $(foreach lib,$(ECO_CELL_LIBS),--liberty $(lib)) \
	  --port-buffer $(ECO_PORT_BUFFER) --skip-output 'scan_out*' --out $@ > $(ECO_DIR)/eco_cone.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/eco_cone.log; exit 1; }
	@grep -E "changed|to add|without loads|matches" $(ECO_DIR)/eco_cone.log | grep -v "changed sink"

$(ECO)-cone: $(ECO_DIR)/eco_cone.tcl

# Netlist that the ECO aims at: the released netlist with the cone copied in
$(ECO_DIR)/stamps/target.sum: $(ECO_DIR)/stamps/cone.sum FORCE
	$(call stamp,$@,$< flow/ring_node_target.tcl $(eco_inputs),$(call route,flow/ring_node_target.tcl,LOG))

$(ECO_DIR)/eco_target.v: $(ECO_DIR)/stamps/target.sum $(ECO_DIR)/eco_cone.tcl
	@echo "$(ECO): netlist that the ECO aims at"
	@$(eco_stage_env) START_DB=$(BUILD)/mxu_top/6_final.odb ECO_CONE=$(ECO_DIR)/eco_cone.tcl \
	  $(call route,flow/ring_node_target.tcl,$(ECO_DIR)/eco_target.log,) || { tail -20 $(ECO_DIR)/eco_target.log; exit 1; }
	@grep -E "^target:" $(ECO_DIR)/eco_target.log

$(ECO)-target: $(ECO_DIR)/eco_target.v

# Functional ECO on the released routed database
$(ECO_DIR)/stamps/route.sum: $(ECO_DIR)/stamps/target.sum FORCE
	$(call stamp,$@,$< flow/ring_node_eco.tcl $(ECO_NETLIST_UPDATE) $(eco_inputs),$(call route_eco,flow/ring_node_eco.tcl,LOG))

$(ECO_DIR)/5_route.odb: $(ECO_DIR)/stamps/route.sum $(ECO_DIR)/eco_target.v
	@echo "$(ECO): functional ECO on the released top"
	@$(eco_stage_env) START_DB=$(BUILD)/mxu_top/6_final.odb START_SPEF=$(BUILD)/mxu_top/6_final.spef \
	  ECO_CONE=$(ECO_DIR)/eco_cone.tcl ECO_TARGET=$(ECO_DIR)/eco_target.v ECO_NETLIST_UPDATE=$(ECO_NETLIST_UPDATE) \
	  $(call route_eco,flow/ring_node_eco.tcl,$(ECO_DIR)/5_route.log,placement power_grid routed route_violations clocked timed) \
	  || { tail -20 $(ECO_DIR)/5_route.log; exit 1; }
	@grep -E "^(eco|before|after):" $(ECO_DIR)/5_route.log | grep -v "^eco: eco_"

$(ECO)-route: $(ECO_DIR)/5_route.odb

# Timing ECO, only where a margin is missed
$(ECO_DIR)/stamps/eco.sum: $(ECO_DIR)/stamps/route.sum FORCE
	$(call stamp,$@,$< flow/eco.tcl $(eco_inputs),$(call route_corners,flow/eco.tcl,LOG) $(eco_env))

$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/stamps/eco.sum $(ECO_DIR)/5_route.odb
	@echo "$(ECO): timing ECO"
	@$(eco_stage_env) $(eco_env) $(call route_corners,flow/eco.tcl,$(ECO_DIR)/5_eco.log,placement power_grid routed route_violations clocked timed) \
	  || { tail -20 $(ECO_DIR)/5_eco.log; exit 1; }
	@grep -E "^(eco|hold buffers):" $(ECO_DIR)/5_eco.log || true

$(ECO)-eco: $(ECO_DIR)/5_eco.odb

# Final database, GDS and picture
$(ECO_DIR)/stamps/finish.sum: $(ECO_DIR)/stamps/eco.sum FORCE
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

# Equivalence of the ECO'd netlist with the patched RTL
$(ECO_DIR)/equivalence/passed: $(ECO_DIR)/6_final.odb
	@echo "$(ECO): equivalence of the ECO'd netlist with the patched RTL"
	@rm -f $@
	@$(call equivalence,$(realpath $(BUILD))/$(ECO)/equivalence,mxu_top,$(ECO_DIR)/6_final.v,\
	  $(ECO_DIR)/1_synth_stages,$(abspath $(CELL_LIBS_SS) $(mxu_top_MACRO_LIBS)),$(mxu_top_BLACKBOXES),\
	  $(mxu_top_CLOCKS),$(ECO_RTL)) || { tail -5 $(ECO_DIR)/equivalence/equivalence.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(ECO_DIR)/equivalence/equivalence.log
	@touch $@

$(ECO)-equivalence: $(ECO_DIR)/equivalence/passed

# Front-end checks of the ECO in sign-off
$(ECO)-design: $(ECO_SRC)/applied
	@echo "$(ECO): sign-off of the lock, design and bench"
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(ECO).toml --only lock,design,bench --out $(BUILD)/signoff/$(ECO).ci -j $(THREADS) \
	  > $(BUILD)/signoff/$(ECO)-design.log 2>&1 || { grep -E "^(PASS|FAIL|ERROR|N/A) |^ +(fail|error)" $(BUILD)/signoff/$(ECO)-design.log; exit 1; }
	@tail -1 $(BUILD)/signoff/$(ECO)-design.log

# Whole sign-off of the ECO
$(ECO)-signoff: $(ECO_DIR)/6_final.odb $(BUILD)/mxu_slice/handoff/mxu_slice.lef
	@echo "$(ECO): sign-off"
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(ECO).toml --out $(BUILD)/signoff/$(ECO) -j $(THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$(ECO).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) " $(BUILD)/signoff/$(ECO).log || true; tail -1 $(BUILD)/signoff/$(ECO).log; \
	  exit $$status

# The same check must fail on the ECO'd netlist with one new XNOR made an XOR
$(ECO)-equivalence-bad: $(ECO_DIR)/6_final.odb
	@echo "$(ECO): equivalence of a netlist with one new XNOR made an XOR"
	@mkdir -p $(ECO_DIR)/checks
	@sed -E '0,/XNOR2x2_ASAP7_75t_R eco_/s//XOR2x2_ASAP7_75t_R eco_/' $(ECO_DIR)/6_final.v > $(ECO_DIR)/checks/xor.v
	@test "$$(diff $(ECO_DIR)/6_final.v $(ECO_DIR)/checks/xor.v | grep -c '^>')" = 1 || { echo "FAIL  no new XNOR to change"; exit 1; }
	@if $(call equivalence,$(realpath $(BUILD))/$(ECO)/equivalence-bad,mxu_top,$(ECO_DIR)/checks/xor.v,\
	    $(ECO_DIR)/1_synth_stages,$(abspath $(CELL_LIBS_SS) $(mxu_top_MACRO_LIBS)),$(mxu_top_BLACKBOXES),\
	    $(mxu_top_CLOCKS),$(ECO_RTL)); then \
	  echo "FAIL  the check passed a netlist with a wrong gate"; exit 1; \
	elif grep -q "Verdict: NOT" $(ECO_DIR)/equivalence-bad/equivalence.log; then \
	  grep -o "Verdict: [A-Z_]*" $(ECO_DIR)/equivalence-bad/equivalence.log; echo "PASS  the check caught the wrong gate"; \
	else \
	  tail -5 $(ECO_DIR)/equivalence-bad/equivalence.log; echo "FAIL  the check stopped without a verdict"; exit 1; \
	fi

# Own checks on the ECO'd top
# The top's flat timing, slice budgets and target checks run again on the
# ECO'd layout and the patched constraints, with their results in a folder of
# their own. The slices are those of release 1.0.
ECO_TARGETS := TOP_DIR=$(ECO_DIR) TOP_SDC=$(ECO_SDC) TARGETS_DIR=$(BUILD)/targets-eco BENCH_DIR=$(ECO_BENCH_DIR) \
  BENCH_RUNS="$(ECO_BENCH_RUNS)"

.PHONY: eco-flat-timing eco-flat-timing-bad eco-slice-budgets eco-slice-budgets-bad check-targets-$(ECO) \
  check-targets-$(ECO)-bad

eco-flat-timing eco-flat-timing-bad eco-slice-budgets eco-slice-budgets-bad: eco-%: $(ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory $* $(ECO_TARGETS)

check-targets-$(ECO) check-targets-$(ECO)-bad: check-targets-$(ECO)%: $(ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory check-targets-mxu_top$* $(ECO_TARGETS)

# Hand-off views of the ECO'd top beside those of both levels
handoff: $(ECO)-handoff
