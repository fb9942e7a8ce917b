# Clock tree, routing, finishing and hand-off stages

.PHONY: handoff $(foreach level,$(LEVELS),$(level)-cts $(level)-route $(level)-eco $(level)-finish $(level)-handoff $(level)-signoff)

# Fast corner views of the macros
# The memory has a typical view only. A copy under another library name
# serves the fast corner, since a library can be read only once a session.
MEMORY_LIB_FAST := $(BUILD)/kit/fakeregfile_64x64_fast.lib
mxu_slice_FAST_MACRO_LIBS := $(MEMORY_LIB_FAST)
mxu_top_FAST_MACRO_LIBS := $(BUILD)/mxu_slice/handoff/mxu_slice_FF.lib
mxu_top_TYPICAL_MACRO_LIBS := $(BUILD)/mxu_slice/handoff/mxu_slice_TT.lib

# Routed slice at the top
# From the clock tree on, the top times the slice by the views of its routed
# layout, and its GDS holds the slice's.
mxu_top_BACKEND_MACRO_LIBS := $(BUILD)/mxu_slice/handoff/mxu_slice_SS.lib $(MEMORY_LIB)
mxu_top_MACRO_GDS := $(BUILD)/mxu_slice/6_final.gds
mxu_top_BACKEND_INPUTS := flow/htree.tcl $(mxu_top_BACKEND_MACRO_LIBS) $(mxu_top_FAST_MACRO_LIBS) $(mxu_top_TYPICAL_MACRO_LIBS) \
  $(BUILD)/mxu_slice/handoff/mxu_slice_SS.clock $(BUILD)/mxu_slice/handoff/mxu_slice_FF.clock

$(MEMORY_LIB_FAST): $(MEMORY_LIB)
	@mkdir -p $(@D)
	@sed 's/^library *( *fakeregfile_64x64 *)/library (fakeregfile_64x64_fast)/' $< > $@

backend_env = $(call stage_env,$(1)) FAST_MACRO_LIBS="$($(1)_FAST_MACRO_LIBS)" \
  $(if $($(1)_TYPICAL_MACRO_LIBS),TYPICAL_MACRO_LIBS="$($(1)_TYPICAL_MACRO_LIBS)") \
  $(if $($(1)_BACKEND_MACRO_LIBS),MACRO_LIBS="$($(1)_BACKEND_MACRO_LIBS)")
backend_inputs = flow/corners.tcl tools/backend.mk $($(1)_COMMON) tools/stage.tcl $($(1)_BACKEND_INPUTS)

define backend_rules

# Clock tree
$(BUILD)/$(1)/stamps/cts.sum: $(BUILD)/$(1)/stamps/place.sum $$($(1)_BACKEND_INPUTS) $$($(1)_FAST_MACRO_LIBS) FORCE
	$$(call stamp,$$@,$$< flow/cts.tcl $$(call backend_inputs,$(1)),$$(call route_corners,flow/cts.tcl,LOG))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts.sum $(BUILD)/$(1)/3_place.odb $$($(1)_FAST_MACRO_LIBS)
	@echo "$(1): clock tree"
	@$$(call backend_env,$(1)) $$(call route_corners,flow/cts.tcl,$(BUILD)/$(1)/4_cts.log,placement power_grid clocked timed) \
	  || { tail -20 $(BUILD)/$(1)/4_cts.log; exit 1; }
	@grep -E "^(cts|tree|hold buffers):" $(BUILD)/$(1)/4_cts.log || true

$(1)-cts: $(BUILD)/$(1)/4_cts.odb

# Routing
$(BUILD)/$(1)/stamps/route.sum: $(BUILD)/$(1)/stamps/cts.sum FORCE
	$$(call stamp,$$@,$$< flow/route.tcl $$(call backend_inputs,$(1)),$$(call route_corners,flow/route.tcl,LOG))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/route.sum $(BUILD)/$(1)/4_cts.odb
	@echo "$(1): routing"
	@$$(call backend_env,$(1)) $$(call route_corners,flow/route.tcl,$(BUILD)/$(1)/5_route.log,placement power_grid routed route_violations clocked timed) \
	  || { tail -20 $(BUILD)/$(1)/5_route.log; exit 1; }
	@grep -E "^(route|global|hold buffers):" $(BUILD)/$(1)/5_route.log || true

$(1)-route: $(BUILD)/$(1)/5_route.odb

# Timing ECO on the routed database
$(BUILD)/$(1)/stamps/eco.sum: $(BUILD)/$(1)/stamps/route.sum FORCE
	$$(call stamp,$$@,$$< flow/eco.tcl $$(call backend_inputs,$(1)),$$(call route_corners,flow/eco.tcl,LOG) $$(eco_env))

$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/stamps/eco.sum $(BUILD)/$(1)/5_route.odb
	@echo "$(1): timing ECO"
	@$$(call backend_env,$(1)) $$(eco_env) $$(call route_corners,flow/eco.tcl,$(BUILD)/$(1)/5_eco.log,placement power_grid routed route_violations clocked timed) \
	  || { tail -20 $(BUILD)/$(1)/5_eco.log; exit 1; }
	@grep -E "^(eco|hold buffers):" $(BUILD)/$(1)/5_eco.log || true

$(1)-eco: $(BUILD)/$(1)/5_eco.odb

# Final database, GDS and picture
$(BUILD)/$(1)/stamps/finish.sum: $(BUILD)/$(1)/stamps/eco.sum FORCE
	$$(call stamp,$$@,$$< flow/finish.tcl scripts/merge_gds.py scripts/layout_picture.tcl $$(call backend_inputs,$(1)) $$($(1)_MACRO_GDS),\
	  $$(call route_corners,flow/finish.tcl,LOG) $$(call merge_gds,DEF,GDS,LEFS) $$(PLATFORM_GDS))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/finish.sum $(BUILD)/$(1)/5_eco.odb
	@echo "$(1): final database, GDS and picture"
	@$$(call backend_env,$(1)) $$(call route_corners,flow/finish.tcl,$(BUILD)/$(1)/6_final.log,placement power_grid routed clocked timed) \
	  || { tail -20 $(BUILD)/$(1)/6_final.log; exit 1; }
	@$$(call merge_gds,$(BUILD)/$(1)/6_final.def,$(BUILD)/$(1)/6_final.gds,$$($(1)_MACRO_LEFS)) \
	  $$(foreach gds,$$($(1)_MACRO_GDS),--gds $$(gds)) > $(BUILD)/$(1)/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/6_final_gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/6_final_gds.log
	@DEF=$(BUILD)/$(1)/6_final.def IMAGE=$(BUILD)/$(1)/6_final.png LEFS="$$($(1)_MACRO_LEFS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/$(1)/6_final_png.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/6_final_png.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/6_final_png.log

$(1)-finish: $(BUILD)/$(1)/6_final.odb

# Hand-off views, one session a corner and a mode
# The typical view serves the level above at sign-off's typical corner.
# The views' SDC leaves out set_driving_cell, which the timing model would
# count into every arc from a port. The SDC of each mode is written from the
# constraints as sign-off reads them.
$(BUILD)/$(1)/stamps/handoff.sum: $(BUILD)/$(1)/stamps/finish.sum FORCE
	$$(call stamp,$$@,$$< flow/handoff.tcl flow/handoff_sdc.tcl $$(call backend_inputs,$(1)),$$(call route_views,flow/handoff.tcl,LOG) $$(call route_modes,flow/handoff_sdc.tcl,LOG))

$(BUILD)/$(1)/handoff/$(1).lef: $(BUILD)/$(1)/stamps/handoff.sum $(BUILD)/$(1)/6_final.odb
	@echo "$(1): hand-off views"
	@rm -rf $(BUILD)/$(1)/handoff && mkdir -p $(BUILD)/$(1)/handoff
	@grep -v "^ *set_driving_cell" constraints/$(1).sdc > $(BUILD)/$(1)/handoff/$(1)_views.sdc
	@for corner in slow fast typical; do \
	  $$(call backend_env,$(1)) SDC_FILE=$(BUILD)/$(1)/handoff/$(1)_views.sdc VIEW_CORNER=$$$$corner \
	    $$(call route_views,flow/handoff.tcl,$(BUILD)/$(1)/handoff/$$$$corner.log,) \
	    || { tail -20 $(BUILD)/$(1)/handoff/$$$$corner.log; exit 1; }; \
	  grep -E "^handoff:" $(BUILD)/$(1)/handoff/$$$$corner.log; \
	done
	@for mode in func shift; do \
	  $$(call backend_env,$(1)) SDC_MODE=$$$$mode \
	    $$(call route_modes,flow/handoff_sdc.tcl,$(BUILD)/$(1)/handoff/$$$$mode.log,) \
	    || { tail -20 $(BUILD)/$(1)/handoff/$$$$mode.log; exit 1; }; \
	  grep -E "^handoff:" $(BUILD)/$(1)/handoff/$$$$mode.log; \
	done
	@cp $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/handoff/$(1).gds
	@echo "handoff: layout in $(BUILD)/$(1)/handoff/$(1).gds"

$(BUILD)/$(1)/handoff/$(1)_SS.lib $(BUILD)/$(1)/handoff/$(1)_FF.lib $(BUILD)/$(1)/handoff/$(1)_TT.lib \
  $(BUILD)/$(1)/handoff/$(1)_SS.clock $(BUILD)/$(1)/handoff/$(1)_FF.clock: $(BUILD)/$(1)/handoff/$(1).lef ;

$(1)-handoff: $(BUILD)/$(1)/handoff/$(1).lef

# Whole sign-off
$(1)-signoff: $(BUILD)/$(1)/6_final.odb
	@echo "$(1): sign-off"
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$(1).log 2>&1; \
	  status=$$$$?; grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) " $(BUILD)/signoff/$(1).log || true; tail -1 $(BUILD)/signoff/$(1).log; \
	  exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# Hand-off views of both levels
handoff: mxu_slice-handoff mxu_top-handoff
