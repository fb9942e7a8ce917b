# Flat timing and the targets outside sign-off

TARGETS_DIR   := $(BUILD)/targets
TOP_DIR       := $(BUILD)/mxu_top
TOP_SDC       := constraints/mxu_top.sdc
FLAT_TIMING   := laypnr -threads 4 -no_init -no_splash -exit
CHECK_TARGETS := laypnr -threads 4 -no_init -no_splash -exit
FLAT_CUT      := op_a_q[9]$$_DFF_P_

.PHONY: grant-slack port-slack path-groups path-groups-placed flat-timing flat-timing-bad slice-budgets slice-budgets-bad check-targets-mxu_slice \
  check-targets-mxu_slice-bad check-targets-mxu_top check-targets-mxu_top-bad check-targets-mxu_top-offset-bad

# Final netlists and parasitics of both levels
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LEF=$(MEMORY_LEF) MEMORY_LIB=$(MEMORY_LIB) TOP_SDC=$(TOP_SDC) \
  TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SPEF=$(TOP_DIR)/6_final.spef \
  SLICE_NETLIST=$(BUILD)/mxu_slice/6_final.v SLICE_SPEF=$(BUILD)/mxu_slice/6_final.spef

# One flat session: $(call flat_session,MODE,CORNER,OUT,ENV)
flat_session = $(flat_env) $(4) FLAT_OUT=$(3) SDC_MODE=$(1) FLAT_CORNER=$(2) $(FLAT_TIMING) scripts/flat_timing.tcl \
  > $(3)/$(1)_$(2).log 2>&1

# Time setup and hold in both modes at both corners
flat-timing:
	@mkdir -p $(TARGETS_DIR)/flat
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "flat: mode $$mode, $$corner corner"; \
	    $(call flat_session,$${mode},$${corner},$(TARGETS_DIR)/flat) || status=1; \
	    grep -E "^(flat:|FAIL)|ERROR|^Error" $(TARGETS_DIR)/flat/$${mode}_$${corner}.log \
	      || tail -5 $(TARGETS_DIR)/flat/$${mode}_$${corner}.log || true; \
	  done; \
	done; \
	exit $$status

# The same run must fail on a slice netlist with one port flop off its clock
flat-timing-bad:
	@mkdir -p $(TARGETS_DIR)/flat-bad
	@echo 'flat: slice netlist with the clock of $(FLAT_CUT) cut'
	@tclsh tests/cases/cut_clock.tcl $(BUILD)/mxu_slice/6_final.v '$(FLAT_CUT)' $(TARGETS_DIR)/flat-bad/mxu_slice.v
	@if $(call flat_session,func,slow,$(TARGETS_DIR)/flat-bad,SLICE_NETLIST=$(TARGETS_DIR)/flat-bad/mxu_slice.v); then \
	  echo "FAIL  flat timing passed a slice with an unclocked register"; exit 1; \
	elif grep -q "^FAIL  clocks:" $(TARGETS_DIR)/flat-bad/func_slow.log; then \
	  grep "^FAIL  clocks:" $(TARGETS_DIR)/flat-bad/func_slow.log; echo "PASS  flat timing caught the cut clock"; \
	else \
	  tail -5 $(TARGETS_DIR)/flat-bad/func_slow.log; echo "FAIL  flat timing stopped without naming the cut clock"; exit 1; \
	fi

# Setup paths by cause, flat at SS in mode func: $(call group_session,OUT,ENV)
group_session = $(flat_env) $(2) FLAT_OUT=$(1) SDC_MODE=func FLAT_CORNER=slow $(FLAT_TIMING) scripts/path_groups.tcl \
  > $(1)/func_slow.log 2>&1
placed_env = TOP_NETLIST=$(TOP_DIR)/3_place.v TOP_SPEF=$(TOP_DIR)/3_place.spef \
  SLICE_NETLIST=$(BUILD)/mxu_slice/3_place.v SLICE_SPEF=$(BUILD)/mxu_slice/3_place.spef FLAT_STAGE=placed

# Group the paths of the placed levels, with ideal clocks and estimated wires
path-groups-placed: mxu_top-place
	@mkdir -p $(TARGETS_DIR)/groups-placed
	@$(call group_session,$(TARGETS_DIR)/groups-placed,$(placed_env)) \
	  || { grep -E "^(flat:|FAIL)|ERROR|^Error" $(TARGETS_DIR)/groups-placed/func_slow.log; exit 1; }
	@grep -E "^(flat: setup|groups:)" $(TARGETS_DIR)/groups-placed/func_slow.log

# Group the paths of the routed levels
path-groups:
	@mkdir -p $(TARGETS_DIR)/groups
	@$(call group_session,$(TARGETS_DIR)/groups,) \
	  || { grep -E "^(flat:|FAIL)|ERROR|^Error" $(TARGETS_DIR)/groups/func_slow.log; exit 1; }
	@grep -E "^(flat: setup|groups:)" $(TARGETS_DIR)/groups/func_slow.log

# Slack of the top's ports by interface, setup at SS and hold at FF, on the hand-off's parasitics
port-slack:
	@mkdir -p $(TARGETS_DIR)/ports
	@for corner in slow fast; do \
	  $(call backend_env,mxu_top) SDC_MODE=func PORT_CORNER=$$corner $(FLAT_TIMING) scripts/port_slack.tcl \
	    > $(TARGETS_DIR)/ports/func_$$corner.log 2>&1 \
	    || { grep -E "^(ports:|FAIL)|ERROR|^Error" $(TARGETS_DIR)/ports/func_$$corner.log; exit 1; }; \
	  grep -E "^ports:" $(TARGETS_DIR)/ports/func_$$corner.log; \
	done

# One budget session in mode func: $(call budget_session,CORNER,OUT,ENV)
budget_session = $(flat_env) SLICE_SDC=constraints/mxu_slice.sdc $(3) FLAT_OUT=$(2) SDC_MODE=func FLAT_CORNER=$(1) \
  $(FLAT_TIMING) scripts/slice_budgets.tcl > $(2)/func_$(1).log 2>&1

# Measure the slice port budgets, latest times at the slow corner and earliest at the fast one
slice-budgets:
	@mkdir -p $(TARGETS_DIR)/budgets
	@status=0; \
	for corner in slow fast; do \
	  echo "budget: mode func, $$corner corner"; \
	  $(call budget_session,$${corner},$(TARGETS_DIR)/budgets) || status=1; \
	  grep -E "^(budget:|FAIL)|ERROR|^Error" $(TARGETS_DIR)/budgets/func_$${corner}.log \
	    || tail -5 $(TARGETS_DIR)/budgets/func_$${corner}.log || true; \
	done; \
	exit $$status

# The budgets must fail on parasitics whose wire to u_slice2/drain_valid has ten thousand times its resistance
slice-budgets-bad:
	@mkdir -p $(TARGETS_DIR)/budgets-bad
	@echo "budget: top parasitics with the wire to u_slice2/drain_valid made slow"
	@tclsh tests/cases/slow_wire.tcl $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef u_slice2 drain_valid 10000 \
	  $(TARGETS_DIR)/budgets-bad/mxu_top.spef
	@if $(call budget_session,slow,$(TARGETS_DIR)/budgets-bad,TOP_SPEF=$(TARGETS_DIR)/budgets-bad/mxu_top.spef); then \
	  echo "FAIL  the budget check passed a slow wire to u_slice2/drain_valid"; exit 1; \
	elif grep -q "^FAIL  u_slice2 drain inputs latest:" $(TARGETS_DIR)/budgets-bad/func_slow.log; then \
	  grep "^FAIL  u_slice2 drain inputs latest:" $(TARGETS_DIR)/budgets-bad/func_slow.log; \
	  echo "PASS  the budget check caught the slow wire"; \
	else \
	  tail -5 $(TARGETS_DIR)/budgets-bad/func_slow.log; \
	  echo "FAIL  the budget check stopped without naming u_slice2 drain inputs"; exit 1; \
	fi

# Layout, clock and bench figures of each level
check_targets_env_mxu_slice = LEVEL=mxu_slice DEF=$(BUILD)/mxu_slice/6_final.def MACRO_LEFS="$(mxu_slice_MACRO_LEFS)" \
  SETTINGS=flow/settings/mxu_slice.tcl SYNTH_NETLIST=$(BUILD)/mxu_slice/1_synth.v
check_targets_env_mxu_top = LEVEL=mxu_top DEF=$(TOP_DIR)/6_final.def MACRO_LEFS="$(mxu_top_MACRO_LEFS)" \
  FLAT_FIGURES=$(TARGETS_DIR)/flat/func_slow.figures HTREE=flow/htree.tcl \
  BENCH_LOGS="$(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/$(run).log)"

# One check: $(call check_targets,LEVEL,LOG,ENV)
check_targets = $(check_targets_env_$(1)) $(3) PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_TARGETS) scripts/check_targets.tcl > $(2) 2>&1

check-targets-mxu_slice check-targets-mxu_top: check-targets-%:
	@mkdir -p $(TARGETS_DIR)
	@echo "$*: targets outside sign-off"
	@status=0; \
	$(call check_targets,$*,$(TARGETS_DIR)/$*.log) || status=1; \
	grep -E "^(check:|PASS|FAIL)|ERROR|^Error" $(TARGETS_DIR)/$*.log || tail -5 $(TARGETS_DIR)/$*.log || true; \
	exit $$status

# The slice check must fail on settings at 60% utilization
check-targets-mxu_slice-bad:
	@mkdir -p $(TARGETS_DIR)
	@echo "mxu_slice: target check on settings at 60% utilization"
	@if $(call check_targets,mxu_slice,$(TARGETS_DIR)/mxu_slice-bad.log,SETTINGS=tests/cases/utilization_60.tcl); then \
	  echo "FAIL  the check passed a slice set to 60%"; exit 1; \
	elif grep -q "^FAIL  utilization_pct:" $(TARGETS_DIR)/mxu_slice-bad.log; then \
	  grep "^FAIL  utilization_pct:" $(TARGETS_DIR)/mxu_slice-bad.log; echo "PASS  the check caught the utilization"; \
	else \
	  tail -5 $(TARGETS_DIR)/mxu_slice-bad.log; echo "FAIL  the check stopped without naming the utilization"; exit 1; \
	fi

# The top check must fail on a workload log at 48 MACs per cycle
check-targets-mxu_top-bad:
	@mkdir -p $(TARGETS_DIR)
	@echo "mxu_top: target check on a workload log at 48 MACs per cycle"
	@if $(call check_targets,mxu_top,$(TARGETS_DIR)/mxu_top-bad.log,BENCH_LOGS=tests/cases/workload_48.log); then \
	  echo "FAIL  the check passed a workload at 48 MACs per cycle"; exit 1; \
	elif grep -q "^FAIL  bench_macs_per_cycle:" $(TARGETS_DIR)/mxu_top-bad.log; then \
	  grep "^FAIL  bench_macs_per_cycle:" $(TARGETS_DIR)/mxu_top-bad.log; echo "PASS  the check caught the throughput"; \
	else \
	  tail -5 $(TARGETS_DIR)/mxu_top-bad.log; echo "FAIL  the check stopped without naming the throughput"; exit 1; \
	fi

# The top check must also fail on flat figures with the top's registers 28 ps after the slices' at FF
check-targets-mxu_top-offset-bad:
	@mkdir -p $(TARGETS_DIR)/offset-bad
	@echo "mxu_top: target check on flat figures with an offset of +28 ps at FF"
	@cp $(TARGETS_DIR)/flat/func_slow.figures $(TARGETS_DIR)/offset-bad/func_slow.figures
	@sed 's/^clock_offset_ps .*/clock_offset_ps 28.0/' $(TARGETS_DIR)/flat/func_fast.figures > $(TARGETS_DIR)/offset-bad/func_fast.figures
	@if $(call check_targets,mxu_top,$(TARGETS_DIR)/mxu_top-offset-bad.log,FLAT_FIGURES=$(TARGETS_DIR)/offset-bad/func_slow.figures); then \
	  echo "FAIL  the check passed an offset of +28 ps"; exit 1; \
	elif grep -q "^FAIL  clock_offset_ps:" $(TARGETS_DIR)/mxu_top-offset-bad.log; then \
	  grep "^FAIL  clock_offset_ps:" $(TARGETS_DIR)/mxu_top-offset-bad.log; echo "PASS  the check caught the offset"; \
	else \
	  tail -5 $(TARGETS_DIR)/mxu_top-offset-bad.log; echo "FAIL  the check stopped without naming the offset"; exit 1; \
	fi

# Grant path slack through the ready terms, at SS on the routed top
grant-slack: $(TOP_DIR)/6_final.odb
	@mkdir -p $(TARGETS_DIR)
	@$(call backend_env,mxu_top) RESULTS_DIR=$(TOP_DIR) SLACK_DB=6_final.odb SLACK_SPEF=$(TOP_DIR)/6_final.spef SLACK_CORNER=slow \
	  $(call route_corners,scripts/grant_slack.tcl,$(TARGETS_DIR)/grant_slack.log,) || { tail -5 $(TARGETS_DIR)/grant_slack.log; exit 1; }
	@grep "^grant:" $(TARGETS_DIR)/grant_slack.log

# Congestion of the top's first global route at the spine's crossing
# The route runs once on the clock tree stage's layout without the rounds
# that remove overflow, and the report gives the usage around the crossing
# north of the channel with the nets that cross it.
CONGESTION_DIR := $(BUILD)/mxu_top/congestion
CONGESTION_ARGS := --window 72 57 118.5 100 --cut 80 86 100

.PHONY: congestion-map congestion-map-bad
congestion-map: $(TOP_DIR)/4_cts.odb
	@mkdir -p $(CONGESTION_DIR)
	@$(call backend_env,mxu_top) MAP_DIR=$(realpath $(BUILD))/mxu_top/congestion \
	  $(call route_corners,scripts/first_route_map.tcl,$(CONGESTION_DIR)/first_route.log,) \
	  || { tail -5 $(CONGESTION_DIR)/first_route.log; exit 1; }
	@grep -E "GRT-9038\] Overflow of the first|GRT-9011" $(CONGESTION_DIR)/first_route.log | sed 's/^\[INFO [A-Z0-9-]*\] /map: /' \
	  | tee $(CONGESTION_DIR)/figures.txt; test $$(wc -l < $(CONGESTION_DIR)/figures.txt) -eq 2 \
	  || { echo "FAIL  no overflow or tightest area in $(CONGESTION_DIR)/first_route.log"; exit 1; }
	@$(PYTHON) scripts/congestion_map.py --map $(CONGESTION_DIR)/first_route.tsv --guides $(CONGESTION_DIR)/first_route.guide \
	  --def $(TOP_DIR)/4_cts.def $(CONGESTION_ARGS) > $(CONGESTION_DIR)/report.txt
	@cat $(CONGESTION_DIR)/report.txt

# The report must stop on a map with one line cut short
congestion-map-bad:
	@echo "mxu_top: congestion report from a map with a short line"
	@work=$$(mktemp -d); trap 'rm -rf "$$work"' EXIT; \
	awk -F '\t' -v OFS='\t' 'NR == 1000 { NF = 4 } { print }' $(CONGESTION_DIR)/first_route.tsv > $$work/map.tsv; \
	if $(PYTHON) scripts/congestion_map.py --map $$work/map.tsv --guides $(CONGESTION_DIR)/first_route.guide \
	    --def $(TOP_DIR)/4_cts.def $(CONGESTION_ARGS) > $$work/report.txt 2> $$work/report.log; then \
	  echo "FAIL  the report passed a short line"; exit 1; \
	elif grep -q "line 1000: 4 fields" $$work/report.log; then \
	  cat $$work/report.log; echo "PASS  the report stopped on line 1000"; \
	else \
	  cat $$work/report.log; echo "FAIL  the report stopped without naming line 1000"; exit 1; \
	fi
