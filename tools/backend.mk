# Commands of the later stages

# GDS merge in KLayout's Python: $(call merge_gds,DEF,GDS,MACRO_LEFS)
PYTHON_EXE ?= python3
PLATFORM_GDS = $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge_gds = $(PYTHON_EXE) scripts/merge_gds.py --def $(1) --out $(2) \
  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach lef,$(3),--lef $(lef)) $(foreach gds,$(PLATFORM_GDS),--gds $(gds)) --allow-empty 'fakeregfile_.*'

# One router stage with the slow and fast corners loaded: $(call route_corners,SCRIPT,LOG,CHECKS)
# The fast RVT library gives XOR and XNOR cells non-unate arcs beside their
# unate ones, which the slow library lacks. The timer passes these by with
# STA-1122, and the unate arcs still time the cells. The closing checks name
# no corner, so they judge the first (STA-1556); the stage scripts print
# setup and hold at each corner themselves. The router keeps no density
# rules (DRT-9890), which the DRC deck judges instead.
route_corners = $(subst --no-guess,--no-guess --allow STA-1122 --allow STA-1556 --allow DRT-9890,$(call route,$(1),$(2),$(3)))

# One hand-off session: $(call route_views,SCRIPT,LOG,CHECKS)
# The top's timing model leaves out its set_max_delay exceptions on the
# ring crossings (LPN-0006), which only makes the model's arcs tighter.
route_views = $(subst --no-guess,--no-guess --allow LPN-0006,$(call route,$(1),$(2),$(3)))

# Options of the ECO's hold repair
# Only the ends inside the hold margin get buffers; without the option the
# repair also pads ends that meet it, for crosstalk that sign-off does not
# time (155 against 1,512 buffers on the top of top-r7).
eco_env = ECO_HOLD_OPTIONS=-hold_missed_only

# One session that writes a mode's constraints: $(call route_modes,SCRIPT,LOG,CHECKS)
# Case analysis on scan_en reaches the slices' timing models, whose inner
# gates the router cannot see (STA-3793). The session only writes the
# constraints, so it times nothing that the warning bears on.
route_modes = $(subst --no-guess,--no-guess --allow STA-3793,$(call route_views,$(1),$(2),$(3)))
