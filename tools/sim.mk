# Simulation of the top-level testbench

BENCH_DIR         := build/tb
BENCH_RUNS        := workload fast_l2 four_cores swap_race store_stream slow_core core_reset ring_reset ring order ring_node stalls store_address
BENCH_PERIOD_NS   := 1.0
BENCH_FILES       := model/mxu_model.sv $(sort $(wildcard rtl/*.sv)) rtl/macros/fakeregfile_64x64.sv tb/tb_mxu.sv
BENCH_CELL_MODELS := /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_POPPY       := poppy sim --top tb_mxu --threads 4 --build-threads 4
BENCH_VERILATOR   := verilator --binary --timing -Wno-fatal -j 4 --top-module tb_mxu

.PHONY: bench bench-verilator xcheck xcheck-netlist ring-chain $(addprefix bench-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS)) ring-chain

# Failed assertions as the simulators report them
# Poppy prints "ERROR: FILE:LINE: [ProcAssertFail] concurrent assertion
# failed" (or "immediate assertion failed") with the time and scope on the
# next line, goes on to the testbench's own last line and exits 1. Verilator
# prints "%Error: FILE:LINE: Assertion failed in SCOPE" and stops.
SIM_ASSERT_FAILED := assertion failed

# Judge a run: $(call sim_verdict,LABEL,LOG,STATUS,LAST)
# The run passes only on its last line LAST with exit status 0 and no failed
# assertion in its log, since a testbench can still end in its own pass line
# after an assertion failed.
sim_verdict = sim_last=$$(tail -n 1 $(2)); \
  sim_asserts=$$(grep -c -i '$(SIM_ASSERT_FAILED)' $(2) || true); \
  grep -i -A 1 -m 5 '$(SIM_ASSERT_FAILED)' $(2) | grep -v '^--$$' || true; \
  echo "$(1): $${sim_last:-no output}, exit status $(3), $$sim_asserts failed assertions ($(2))"; \
  test "$$sim_last" = "$(4)" && test "$(3)" = 0 && test "$$sim_asserts" = 0

# Run one test in the simulator and judge it
$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	@mkdir -p $(BENCH_DIR)
	@echo "bench: run $*"
	@$(BENCH_POPPY) $(BENCH_FILES) $(BENCH_CELL_MODELS) +test=$* +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/$*.log 2>&1 && status=0 || status=$$?; \
	$(call sim_verdict,bench: $*,$(BENCH_DIR)/$*.log,$$status,BENCH PASS)

# Build the bench in Verilator as sign-off does, and time every run
bench-verilator:
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) $(BENCH_CELL_MODELS) > $(BENCH_DIR)/verilator_build.log 2>&1
	@status=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  begin=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/Vtb_mxu +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator_$$run.log 2>&1 \
	    && run_status=0 || run_status=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/verilator_$$run.log | tail -n 1); \
	  asserts=$$(grep -c -i '$(SIM_ASSERT_FAILED)' $(BENCH_DIR)/verilator_$$run.log || true); \
	  grep -i -m 5 '$(SIM_ASSERT_FAILED)' $(BENCH_DIR)/verilator_$$run.log || true; \
	  echo "bench-verilator: $$run: $${result:-no result}, exit status $$run_status, $$asserts failed assertions, in $$(echo "$$(date +%s.%N) - $$begin" | bc) s"; \
	  test "$$result" = "BENCH PASS" && test "$$run_status" = 0 && test "$$asserts" = 0 || status=1; \
	done; \
	echo "bench-verilator: all runs in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$status

# Two units chained on one ring
# Sign-off's testbench holds one design under test, so the second unit is
# built only here.
ring-chain:
	@mkdir -p $(BENCH_DIR)
	@echo "bench: run ring_chain with two units"
	@$(BENCH_POPPY) +define+RING_CHAIN $(BENCH_FILES) $(BENCH_CELL_MODELS) +test=ring_chain \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/ring_chain.log 2>&1 && status=0 || status=$$?; \
	$(call sim_verdict,bench: ring_chain,$(BENCH_DIR)/ring_chain.log,$$status,BENCH PASS)

# Run short tests in four states, where the bench fails on any unknown control output after reset
XCHECK_RUNS := core_reset ring_node ring store_address

xcheck:
	@mkdir -p $(BENCH_DIR)
	@status=0; \
	for run in $(XCHECK_RUNS); do \
	  echo "xcheck: four-state run of $$run"; \
	  $(BENCH_POPPY) $(BENCH_FILES) $(BENCH_CELL_MODELS) +test=$$run +xcheck +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/xcheck_$$run.log 2>&1 && run_status=0 || run_status=$$?; \
	  grep -m 5 'unknown' $(BENCH_DIR)/xcheck_$$run.log || true; \
	  if { $(call sim_verdict,xcheck: $$run,$(BENCH_DIR)/xcheck_$$run.log,$$run_status,BENCH PASS); } \
	    && ! grep -q 'unknown' $(BENCH_DIR)/xcheck_$$run.log; then :; else status=1; fi; \
	done; \
	exit $$status

# The same runs on the routed top's netlist
# The slices stay RTL, and the cells come from the kit's models without
# delays, as in the scan shift simulation.
XCHECK_NETLIST_FILES = model/mxu_model.sv $(BUILD)/mxu_top/6_final.v $(call design_list,mxu_slice,files) \
  rtl/macros/fakeregfile_64x64.sv tb/tb_mxu.sv $(SCAN_MODELS) $(SCAN_DIR)/cells_lvt.v

xcheck-netlist: $(BUILD)/mxu_top/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@mkdir -p $(BENCH_DIR)
	@status=0; \
	for run in $(XCHECK_RUNS); do \
	  echo "xcheck: four-state run of $$run on the routed top"; \
	  $(SCAN_POPPY) --top tb_mxu $(XCHECK_NETLIST_FILES) +test=$$run +xcheck +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/xcheck_netlist_$$run.log 2>&1 && run_status=0 || run_status=$$?; \
	  grep -m 5 'unknown' $(BENCH_DIR)/xcheck_netlist_$$run.log || true; \
	  if { $(call sim_verdict,xcheck: $$run on the routed top,$(BENCH_DIR)/xcheck_netlist_$$run.log,$$run_status,BENCH PASS); } \
	    && ! grep -q 'unknown' $(BENCH_DIR)/xcheck_netlist_$$run.log; then :; else status=1; fi; \
	done; \
	exit $$status

# The stall run on a copy of the RTL with the stall rule of release 2.1
# The run must end in BENCH FAIL with a failure line of every case named
# here, one name a field. The mutant changes only what the stall counter
# counts, which no assertion checks, so it must also exit with status 0 and
# fail no assertion.
STALLS_MUTANT_DIR   = $(BENCH_DIR)/mutant
STALLS_MUTANT_PATCH := tests/cases/stalls_head_mac.patch
STALLS_MUTANT_FILES = $(patsubst rtl/%,$(STALLS_MUTANT_DIR)/rtl/%,$(BENCH_FILES))
STALLS_NEW_CASES    := MACs on slots never loaded;MACs behind a LOAD held in the command buffer

.PHONY: bench-stalls-mutant bench-netlist

bench-stalls-mutant:
	@rm -rf $(STALLS_MUTANT_DIR) && mkdir -p $(STALLS_MUTANT_DIR)
	@cp -r rtl $(STALLS_MUTANT_DIR)/rtl
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(STALLS_MUTANT_DIR) \
	  < $(STALLS_MUTANT_PATCH) > $(STALLS_MUTANT_DIR)/patch.log 2>&1 \
	  || { cat $(STALLS_MUTANT_DIR)/patch.log; echo "FAIL  $(STALLS_MUTANT_PATCH) does not apply to rtl/"; exit 1; }
	@echo "bench: run stalls on $(STALLS_MUTANT_DIR)/rtl, patched with $(STALLS_MUTANT_PATCH)"
	@$(BENCH_POPPY) $(STALLS_MUTANT_FILES) $(BENCH_CELL_MODELS) +test=stalls +period_ns=$(BENCH_PERIOD_NS) \
	  > $(STALLS_MUTANT_DIR)/stalls.log 2>&1 && run_status=0 || run_status=$$?; \
	log=$(STALLS_MUTANT_DIR)/stalls.log; \
	status=0; \
	$(call sim_verdict,bench: stalls on the mutant,$$log,$$run_status,BENCH FAIL) \
	  || { echo "FAIL  the mutant must end in BENCH FAIL, with exit status 0 and no failed assertion"; status=1; }; \
	cases='$(STALLS_NEW_CASES)'; IFS=';'; \
	for name in $$cases; do \
	  line=$$(grep '^ERROR' $$log | grep -F -m 1 "$$name: STALLS grew by" || true); \
	  if [ -n "$$line" ]; then \
	    echo "PASS  $$line"; \
	  else \
	    echo "FAIL  no failure line of the case $$name"; status=1; \
	  fi; \
	done; \
	exit $$status

# A short run on a copy of the RTL with one assertion made false
# The testbench still ends in BENCH PASS, so the run must fail on the
# assertion alone, with a failure line that names the patched assertion by
# the file and line of its assert statement.
ASSERT_BAD_DIR    = $(BENCH_DIR)/assert-bad
ASSERT_BAD_PATCH  := tests/cases/assert_grant_latency.patch
ASSERT_BAD_SOURCE := rtl/mxu_top.sv
ASSERT_BAD_TEXT   := b0111
ASSERT_BAD_RUN    := core_reset
ASSERT_BAD_FILES  = $(patsubst rtl/%,$(ASSERT_BAD_DIR)/rtl/%,$(BENCH_FILES))

.PHONY: assert-bad

assert-bad:
	@rm -rf $(ASSERT_BAD_DIR) && mkdir -p $(ASSERT_BAD_DIR)
	@cp -r rtl $(ASSERT_BAD_DIR)/rtl
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ASSERT_BAD_DIR) \
	  < $(ASSERT_BAD_PATCH) > $(ASSERT_BAD_DIR)/patch.log 2>&1 \
	  || { cat $(ASSERT_BAD_DIR)/patch.log; echo "FAIL  $(ASSERT_BAD_PATCH) does not apply to rtl/"; exit 1; }
	@line=$$(awk '/assert property/ { start = NR } index($$0, "$(ASSERT_BAD_TEXT)") { print start; exit }' \
	  $(ASSERT_BAD_DIR)/$(ASSERT_BAD_SOURCE)); \
	test -n "$$line" || { echo "FAIL  no assertion with $(ASSERT_BAD_TEXT) in $(ASSERT_BAD_DIR)/$(ASSERT_BAD_SOURCE)"; exit 1; }; \
	name=$(ASSERT_BAD_DIR)/$(ASSERT_BAD_SOURCE):$$line; \
	log=$(ASSERT_BAD_DIR)/$(ASSERT_BAD_RUN).log; \
	echo "bench: run $(ASSERT_BAD_RUN) on $(ASSERT_BAD_DIR)/rtl, where the assertion at $$name is false"; \
	$(BENCH_POPPY) $(ASSERT_BAD_FILES) $(BENCH_CELL_MODELS) +test=$(ASSERT_BAD_RUN) +period_ns=$(BENCH_PERIOD_NS) \
	  > $$log 2>&1 && run_status=0 || run_status=$$?; \
	if $(call sim_verdict,bench: $(ASSERT_BAD_RUN) with a false assertion,$$log,$$run_status,BENCH PASS); then \
	  echo "FAIL  the run passed with a false assertion"; exit 1; \
	fi; \
	status=0; \
	test "$$(tail -n 1 $$log)" = "BENCH PASS" \
	  || { echo "FAIL  the testbench must end in BENCH PASS, so that the assertion alone fails the run"; status=1; }; \
	found=$$(grep -m 1 "^ERROR: $$name: .*$(SIM_ASSERT_FAILED)" $$log || true); \
	if [ -n "$$found" ]; then echo "PASS  $$found"; else echo "FAIL  no failure line names $$name"; status=1; fi; \
	exit $$status

# The runs of the stall and register checks on the routed top's netlist
# The slices stay RTL, as in the four-state runs above.
NETLIST_RUNS := stalls ring core_reset ring_reset store_address

bench-netlist: $(BUILD)/mxu_top/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@mkdir -p $(BENCH_DIR)
	@status=0; \
	for run in $(NETLIST_RUNS); do \
	  echo "bench: run $$run on the routed top"; \
	  $(SCAN_POPPY) --top tb_mxu $(XCHECK_NETLIST_FILES) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/netlist_$$run.log 2>&1 && run_status=0 || run_status=$$?; \
	  grep -m 10 '^ERROR ' $(BENCH_DIR)/netlist_$$run.log || true; \
	  $(call sim_verdict,bench: $$run on the routed top,$(BENCH_DIR)/netlist_$$run.log,$$run_status,BENCH PASS) \
	    || status=1; \
	done; \
	exit $$status

# Short reset run
# rst_n and ring_rst_n are pulsed alone for one to three cycles of their own
# clocks in mid-traffic. The run on the working RTL must pass. The same run
# on release 4.2's RTL, read from its commit into the build folder, must
# fail with a failure line of each assertion named here, the grant latency
# checks whose windows reached back across a pulse in that release.
RESET_DIR        = $(BUILD)/reset
RESET_BENCH      := tests/reset/tb_short_reset.sv
RESET_POPPY      := poppy sim --top tb_short_reset --threads 4 --build-threads 4
RESET_FILES      := model/mxu_model.sv $(sort $(wildcard rtl/*.sv)) rtl/macros/fakeregfile_64x64.sv
RESET_OLD_COMMIT := bc8660d4e9129c411b777a13ac028a46c11624c6
RESET_OLD_DIR    = $(RESET_DIR)/release-4.2
RESET_OLD_FAILS  := rtl/mxu_top.sv:475 rtl/mxu_top.sv:477

.PHONY: short-reset short-reset-bad

short-reset:
	@mkdir -p $(RESET_DIR)
	@echo "short-reset: run $(RESET_BENCH) on rtl/"
	@start=$$(date +%s); \
	$(RESET_POPPY) $(RESET_FILES) $(BENCH_CELL_MODELS) $(RESET_BENCH) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(RESET_DIR)/short_reset.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(short reset|ERROR )' $(RESET_DIR)/short_reset.log || true; \
	echo "short-reset: simulated in $$(( $$(date +%s) - start )) s"; \
	$(call sim_verdict,short-reset,$(RESET_DIR)/short_reset.log,$$status,SHORT RESET PASS)

short-reset-bad:
	@rm -rf $(RESET_OLD_DIR) && mkdir -p $(RESET_OLD_DIR)
	@git archive --format=tar $(RESET_OLD_COMMIT) rtl | tar -x -C $(RESET_OLD_DIR) \
	  || { echo "FAIL  rtl/ of $(RESET_OLD_COMMIT) cannot be read"; exit 1; }
	@echo "short-reset-bad: run $(RESET_BENCH) on release 4.2's RTL ($(RESET_OLD_DIR)/rtl, commit $(RESET_OLD_COMMIT))"
	@log=$(RESET_OLD_DIR)/short_reset.log; \
	files=$$(ls $(RESET_OLD_DIR)/rtl/*.sv | sort); \
	$(RESET_POPPY) model/mxu_model.sv $$files $(RESET_OLD_DIR)/rtl/macros/fakeregfile_64x64.sv $(BENCH_CELL_MODELS) \
	  $(RESET_BENCH) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && run_status=0 || run_status=$$?; \
	grep -E '^short reset: rst_n low' $$log || true; \
	if $(call sim_verdict,short-reset-bad,$$log,$$run_status,SHORT RESET PASS); then \
	  echo "FAIL  release 4.2's RTL passed the short reset run"; exit 1; \
	fi; \
	status=0; \
	for name in $(RESET_OLD_FAILS); do \
	  found=$$(grep -m 1 "^ERROR: $(RESET_OLD_DIR)/$$name: .*$(SIM_ASSERT_FAILED)" $$log || true); \
	  if [ -n "$$found" ]; then echo "PASS  $$found"; else echo "FAIL  no failure line of the assertion at $$name"; status=1; fi; \
	done; \
	exit $$status

# Mid-cycle reset run
# rst_n and ring_rst_n each fall between two edges of their clock, in the
# cycle in which the status or CTRL holding register loads, at three points
# of the cycle. The run on the working RTL must pass. The same run on
# release 4.3's RTL, whose load and start terms held the reset, must fail
# with a line of each term.
MID_RESET_BENCH      := tests/reset/tb_reset_mid_cycle.sv
MID_RESET_POPPY      := poppy sim --top tb_reset_mid_cycle --threads 4 --build-threads 4
MID_RESET_OLD_COMMIT := 778684d26c8c85eb06464daa63c3067b3e427f3b
MID_RESET_OLD_DIR    = $(RESET_DIR)/release-4.3
MID_RESET_OLD_FAILS  := "CTRL start term went to 0" "status load term went to 0"

.PHONY: reset-mid-cycle reset-mid-cycle-bad

reset-mid-cycle:
	@mkdir -p $(RESET_DIR)
	@echo "reset-mid-cycle: run $(MID_RESET_BENCH) on rtl/"
	@$(MID_RESET_POPPY) $(RESET_FILES) $(BENCH_CELL_MODELS) $(MID_RESET_BENCH) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(RESET_DIR)/reset_mid_cycle.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(reset mid cycle|ERROR )' $(RESET_DIR)/reset_mid_cycle.log || true; \
	$(call sim_verdict,reset-mid-cycle,$(RESET_DIR)/reset_mid_cycle.log,$$status,RESET MID CYCLE PASS)

reset-mid-cycle-bad:
	@rm -rf $(MID_RESET_OLD_DIR) && mkdir -p $(MID_RESET_OLD_DIR)
	@git archive --format=tar $(MID_RESET_OLD_COMMIT) rtl model | tar -x -C $(MID_RESET_OLD_DIR) \
	  || { echo "FAIL  rtl/ of $(MID_RESET_OLD_COMMIT) cannot be read"; exit 1; }
	@echo "reset-mid-cycle-bad: run $(MID_RESET_BENCH) on release 4.3's RTL ($(MID_RESET_OLD_DIR)/rtl, commit $(MID_RESET_OLD_COMMIT))"
	@log=$(MID_RESET_OLD_DIR)/reset_mid_cycle.log; \
	files=$$(ls $(MID_RESET_OLD_DIR)/rtl/*.sv | sort); \
	$(MID_RESET_POPPY) $(MID_RESET_OLD_DIR)/model/mxu_model.sv $$files $(MID_RESET_OLD_DIR)/rtl/macros/fakeregfile_64x64.sv \
	  $(BENCH_CELL_MODELS) $(MID_RESET_BENCH) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && run_status=0 || run_status=$$?; \
	grep -E '^reset mid cycle: [0-9]' $$log || true; \
	if $(call sim_verdict,reset-mid-cycle-bad,$$log,$$run_status,RESET MID CYCLE PASS); then \
	  echo "FAIL  release 4.3's RTL passed the mid-cycle reset run"; exit 1; \
	fi; \
	status=0; \
	for text in $(MID_RESET_OLD_FAILS); do \
	  found=$$(grep -m 1 "^ERROR .*$$text" $$log || true); \
	  if [ -n "$$found" ]; then echo "PASS  $$found"; else echo "FAIL  no line with: $$text"; status=1; fi; \
	done; \
	exit $$status

# Slice reset run
# One mxu_slice at its ports, at COLUMNS 6 and 8: a reset from power-up,
# then operations and drains with resets of one to four cycles among them;
# drain_data must be zero from the second cycle of every reset and in every
# cycle without a drain request two edges before. Each seed draws the
# slice's start state at random (the simulator's two-state trial on
# mxu_slice) and the traffic; one more run per width starts from X in four
# states. The run on the working RTL must pass for every seed. The same run
# on a copy of rtl/ with the reset term of drain_loaded inverted
# (tests/cases/drain_loaded_reset.patch) must fail at each width with a line
# of the power-up reset.
SLICE_RESET_DIR     = $(BUILD)/slice_reset
SLICE_RESET_BENCH   := tests/reset/tb_slice_reset.sv
SLICE_RESET_POPPY   := poppy sim --top tb_slice_reset --threads 1 --build-threads 1
SLICE_RESET_FILES   = $(mxu_slice_RTL) rtl/macros/fakeregfile_64x64.sv
SLICE_RESET_COLUMNS := 6 8
SLICE_RESET_SEEDS   := $(shell seq 1 32)
SLICE_RESET_PATCH   := tests/cases/drain_loaded_reset.patch
SLICE_RESET_BAD_DIR = $(SLICE_RESET_DIR)/mutant

# Run every width and seed on the files in $(1), logs into $(2); prints
# one line a width, labelled $(3), and leaves the number of runs that did
# not pass in failed
slice_reset_runs = failed=0; \
  for columns in $(SLICE_RESET_COLUMNS); do \
    passed_runs=0; failed_runs=""; \
    for seed in four-state $(SLICE_RESET_SEEDS); do \
      log=$(2)/columns$${columns}_$$seed.log; \
      if [ $$seed = four-state ]; then state=""; traffic=1; \
      else state="--two-state=random:$$seed --two-state-module mxu_slice"; traffic=$$seed; fi; \
      $(SLICE_RESET_POPPY) -G COLUMNS=$$columns $$state $(1) $(BENCH_CELL_MODELS) $(SLICE_RESET_BENCH) \
        +seed=$$traffic +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && run_status=0 || run_status=$$?; \
      if ( $(call sim_verdict,slice-reset COLUMNS=$$columns seed $$seed,$$log,$$run_status,SLICE RESET PASS) ) > /dev/null; then \
        passed_runs=$$((passed_runs + 1)); \
      else \
        failed_runs="$$failed_runs $$seed"; failed=$$((failed + 1)); \
      fi; \
    done; \
    echo "$(3): COLUMNS=$$columns: $$passed_runs runs passed, failed:$${failed_runs:- none}"; \
  done

.PHONY: slice-reset slice-reset-bad

slice-reset:
	@rm -rf $(SLICE_RESET_DIR)/rtl && mkdir -p $(SLICE_RESET_DIR)/rtl
	@echo "slice-reset: run $(SLICE_RESET_BENCH) on rtl/ at COLUMNS $(SLICE_RESET_COLUMNS), four states and seeds $(firstword $(SLICE_RESET_SEEDS)) to $(lastword $(SLICE_RESET_SEEDS))"
	@$(call slice_reset_runs,$(SLICE_RESET_FILES),$(SLICE_RESET_DIR)/rtl,slice-reset); \
	for log in $(SLICE_RESET_DIR)/rtl/*.log; do \
	  tail -n 1 $$log | grep -qx 'SLICE RESET PASS' || { echo "$$log:"; grep -m 5 -E '^ERROR|$(SIM_ASSERT_FAILED)' $$log; tail -n 1 $$log; }; \
	done; \
	grep -h '^slice reset: [0-9]' $(SLICE_RESET_DIR)/rtl/columns6_1.log $(SLICE_RESET_DIR)/rtl/columns8_1.log || true; \
	test $$failed = 0 && echo "PASS  slice-reset: every run passed" || { echo "FAIL  slice-reset: $$failed runs failed"; exit 1; }

slice-reset-bad:
	@rm -rf $(SLICE_RESET_BAD_DIR) && mkdir -p $(SLICE_RESET_BAD_DIR)/logs
	@cp -r rtl $(SLICE_RESET_BAD_DIR)/rtl
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(SLICE_RESET_BAD_DIR) \
	  < $(SLICE_RESET_PATCH) > $(SLICE_RESET_BAD_DIR)/patch.log 2>&1 \
	  || { cat $(SLICE_RESET_BAD_DIR)/patch.log; echo "FAIL  $(SLICE_RESET_PATCH) does not apply to rtl/"; exit 1; }
	@echo "slice-reset-bad: run $(SLICE_RESET_BENCH) on $(SLICE_RESET_BAD_DIR)/rtl, patched with $(SLICE_RESET_PATCH)"
	@$(call slice_reset_runs,$(patsubst rtl/%,$(SLICE_RESET_BAD_DIR)/rtl/%,$(SLICE_RESET_FILES)),$(SLICE_RESET_BAD_DIR)/logs,slice-reset-bad); \
	status=0; \
	for columns in $(SLICE_RESET_COLUMNS); do \
	  found=$$(grep -h -m 1 '^ERROR slice reset: edge 2, rst_n 0: ' $(SLICE_RESET_BAD_DIR)/logs/columns$${columns}_*.log | head -n 1 | cut -c 1-120); \
	  if [ -n "$$found" ]; then echo "PASS  COLUMNS=$$columns: $$found..."; \
	  else echo "FAIL  COLUMNS=$$columns: no run of the mutant failed in the power-up reset"; status=1; fi; \
	done; \
	exit $$status

# Lockstep run of the reference RTL and the working RTL at the top's pins
# The reference is read from its commit and renamed at run time, so that
# both releases elaborate in one simulation with the same inputs. Its
# concurrent assertions are taken out, and any assertion failure of the
# working RTL fails the run.
LOCKSTEP_DIR      = $(BUILD)/lockstep
LOCKSTEP_COMMIT   := 4801c55a1d40e3b6950ad30164e34a1f24af5ef1
LOCKSTEP_SEED     ?= 1
LOCKSTEP_SEEDS    ?= 1 2 3 4
LOCKSTEP_CYCLES   ?= 300000
LOCKSTEP_BENCH    := tests/lockstep/tb_lockstep.sv
LOCKSTEP_WORKING  := $(sort $(wildcard rtl/*.sv)) rtl/macros/fakeregfile_64x64.sv
LOCKSTEP_POPPY    := poppy sim --top tb_lockstep --timescale 1ns/1ps --threads 4 --build-threads 4
LOCKSTEP_REVISION = $(LOCKSTEP_DIR)/reference/revision
# REVISION of the working RTL in hex; by default read from rtl/mxu_ring_node.sv
LOCKSTEP_WORKING_REVISION ?=
# Mutants, each with the port that must differ where one is named
LOCKSTEP_MUTANTS  := merge_enable:l2_st_data drain_enable buffer_enable unused_read:ring_out_data \
  swaps_read:ring_out_data revision_metal:ring_out_data
# A mutant whose pins agree with the reference but whose assertion fails
# at the credits above the full count. It runs to the end, so it runs a
# tenth of the cycles, which still hold every event that the bench requires.
LOCKSTEP_ASSERTION_MUTANT := credit_check
LOCKSTEP_ASSERTION_TEXT   := !credit_overflow
LOCKSTEP_ASSERTION_CYCLES ?= 30000

# Simulate both releases: $(1) name, $(2) working files, $(3) log, $(4) seed,
# $(5) cycles. Progress lines of the bench are shown as they come, and the
# exit status is kept for the verdict.
define lockstep_simulate
	echo "lockstep: $(1): seed $(4), $(5) cycles, against $(LOCKSTEP_COMMIT)"; \
	start=$$(date +%s); \
	{ $(LOCKSTEP_POPPY) -f $(LOCKSTEP_DIR)/reference/files.f $(2) $(BENCH_CELL_MODELS) $(LOCKSTEP_BENCH) \
	    +seed=$(4) +cycles=$(5) +period_ns=$(BENCH_PERIOD_NS) $$(cat $(LOCKSTEP_REVISION).args) \
	    && echo 0 > $(3).status || echo $$? > $(3).status; } \
	  2>&1 | tee $(3) \
	  | { grep --line-buffered -E '^(cycle [0-9]+: |first mismatch|MISMATCH|known difference|no known difference)' || true; } \
	  | sed -u "s/^/lockstep: $(1): /"; \
	echo "lockstep: $(1): simulated in $$(( $$(date +%s) - start )) s"
endef

.PHONY: lockstep lockstep-seeds lockstep-bad lockstep-reference

lockstep-reference:
	@mkdir -p $(LOCKSTEP_DIR)
	@$(PYTHON) scripts/lockstep.py reference --commit $(LOCKSTEP_COMMIT) --bench $(LOCKSTEP_BENCH) \
	  --out $(LOCKSTEP_DIR)/reference $(if $(LOCKSTEP_WORKING_REVISION),--revision-working $(LOCKSTEP_WORKING_REVISION))

# Pass only on LOCKSTEP PASS with no mismatch, no assertion failure and the
# known difference as the reference step read it
lockstep: lockstep-reference
	@$(call lockstep_simulate,rtl,$(LOCKSTEP_WORKING),$(LOCKSTEP_DIR)/lockstep.log,$(LOCKSTEP_SEED),$(LOCKSTEP_CYCLES))
	@$(PYTHON) scripts/lockstep.py verdict --name "lockstep rtl" --expect pass --revision $(LOCKSTEP_REVISION).json \
	  --log $(LOCKSTEP_DIR)/lockstep.log --status $$(cat $(LOCKSTEP_DIR)/lockstep.log.status)

# The same run for each seed of the list, each with its own log and verdict
lockstep-seeds: lockstep-reference
	@status=0; passed=0; failed=""; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/seed_$$seed.log; \
	  $(call lockstep_simulate,seed $$seed,$(LOCKSTEP_WORKING),$$log,$$seed,$(LOCKSTEP_CYCLES)); \
	  if $(PYTHON) scripts/lockstep.py verdict --name "lockstep seed $$seed" --expect pass \
	      --revision $(LOCKSTEP_REVISION).json --log $$log --status $$(cat $$log.status); then \
	    passed=$$((passed + 1)); \
	  else \
	    status=1; failed="$$failed $$seed"; \
	  fi; \
	done; \
	echo "lockstep: $$passed of $(words $(LOCKSTEP_SEEDS)) seeds passed$${failed:+, failed:$$failed}"; \
	exit $$status

# The same run on each mutant of the working RTL, which must end in
# LOCKSTEP FAIL, and on the assertion mutant, which must fail on its
# assertion alone
lockstep-bad: lockstep-reference
	@status=0; \
	for entry in $(LOCKSTEP_MUTANTS); do \
	  mutant=$${entry%%:*}; port=$${entry#$$mutant}; port=$${port#:}; \
	  out=$(LOCKSTEP_DIR)/mutant_$$mutant; \
	  $(PYTHON) scripts/lockstep.py mutant --name $$mutant --out $$out || { status=1; continue; }; \
	  $(call lockstep_simulate,$$mutant,-f $$out/files.f,$$out/lockstep.log,$(LOCKSTEP_SEED),$(LOCKSTEP_CYCLES)); \
	  $(PYTHON) scripts/lockstep.py verdict --name "lockstep-bad $$mutant" --expect fail $${port:+--port $$port} \
	    --revision $(LOCKSTEP_REVISION).json --log $$out/lockstep.log --status $$(cat $$out/lockstep.log.status) \
	    || status=1; \
	done; \
	mutant=$(LOCKSTEP_ASSERTION_MUTANT); out=$(LOCKSTEP_DIR)/mutant_$$mutant; \
	if $(PYTHON) scripts/lockstep.py mutant --name $$mutant --out $$out; then \
	  $(call lockstep_simulate,$$mutant,-f $$out/files.f,$$out/lockstep.log,$(LOCKSTEP_SEED),$(LOCKSTEP_ASSERTION_CYCLES)); \
	  $(PYTHON) scripts/lockstep.py verdict --name "lockstep-bad $$mutant" --expect assertion \
	    --assertion '$(LOCKSTEP_ASSERTION_TEXT)' --revision $(LOCKSTEP_REVISION).json \
	    --log $$out/lockstep.log --status $$(cat $$out/lockstep.log.status) || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status
