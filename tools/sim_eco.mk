# Simulation of the release 4.1 ECO

# Testbench on the patched sources
ECO_BENCH_DIR    := $(BUILD)/eco/tb
ECO_NEW_RUNS     := store_address
ECO_BENCH_RUNS   := $(BENCH_RUNS) $(ECO_NEW_RUNS)
ECO_BENCH_FILES   = $(ECO_SRC)/model/mxu_model.sv $(call design_list,mxu_top_eco,files) \
  $(ECO_SRC)/rtl/macros/fakeregfile_64x64.sv $(ECO_SRC)/tb/tb_mxu.sv
ECO_XCHECK_RUNS  := core_reset ring_node ring store_address

.PHONY: eco-bench eco-ring-chain eco-xcheck eco-xcheck-netlist eco-bench-netlist eco-bench-base eco-bench-base-netlist \
  $(addprefix eco-bench-,$(ECO_BENCH_RUNS))

eco-bench: $(addprefix eco-bench-,$(ECO_BENCH_RUNS)) eco-ring-chain

# Run one test of the patched bench and pass only on a last line of BENCH PASS
$(addprefix eco-bench-,$(ECO_BENCH_RUNS)): eco-bench-%: $$(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco bench: run $*"
	@$(BENCH_POPPY) $(ECO_BENCH_FILES) $(BENCH_CELL_MODELS) +test=$* +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO_BENCH_DIR)/$*.log 2>&1; \
	result=$$(tail -n 1 $(ECO_BENCH_DIR)/$*.log); \
	echo "eco bench: $*: $${result:-no output} ($(ECO_BENCH_DIR)/$*.log)"; \
	test "$$result" = "BENCH PASS"

# Two units chained on one ring
eco-ring-chain: $$(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco bench: run ring_chain with two units"
	@$(BENCH_POPPY) +define+RING_CHAIN $(ECO_BENCH_FILES) $(BENCH_CELL_MODELS) +test=ring_chain \
	  +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_DIR)/ring_chain.log 2>&1; \
	result=$$(tail -n 1 $(ECO_BENCH_DIR)/ring_chain.log); \
	echo "eco bench: ring_chain: $${result:-no output} ($(ECO_BENCH_DIR)/ring_chain.log)"; \
	test "$$result" = "BENCH PASS"

# Four-state runs of the patched bench on the patched RTL
eco-xcheck: $$(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	@status=0; \
	for run in $(ECO_XCHECK_RUNS); do \
	  echo "eco xcheck: four-state run of $$run"; \
	  $(BENCH_POPPY) $(ECO_BENCH_FILES) $(BENCH_CELL_MODELS) +test=$$run +xcheck +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ECO_BENCH_DIR)/xcheck_$$run.log 2>&1; \
	  grep -m 5 'unknown' $(ECO_BENCH_DIR)/xcheck_$$run.log || true; \
	  result=$$(tail -n 1 $(ECO_BENCH_DIR)/xcheck_$$run.log); \
	  echo "eco xcheck: $$run: $${result:-no output} ($(ECO_BENCH_DIR)/xcheck_$$run.log)"; \
	  test "$$result" = "BENCH PASS" && ! grep -q 'unknown' $(ECO_BENCH_DIR)/xcheck_$$run.log || status=1; \
	done; \
	exit $$status

# Runs of the patched bench on a top netlist
# The slices stay RTL, and the cells come from the kit's models without
# delays, as in the scan shift simulation. $(call eco_netlist_run,NETLIST,RUN,LOG,OPTIONS)
eco_netlist_files = $(ECO_SRC)/model/mxu_model.sv $(1) $(call design_list,mxu_slice,files) \
  rtl/macros/fakeregfile_64x64.sv $(ECO_SRC)/tb/tb_mxu.sv $(SCAN_MODELS) $(SCAN_DIR)/cells_lvt.v
eco_netlist_run = $(SCAN_POPPY) --top tb_mxu $(call eco_netlist_files,$(1)) +test=$(2) $(4) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1

# Four-state runs on the ECO'd netlist
eco-xcheck-netlist: $$(ECO_SRC)/applied $$(ECO_DIR)/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@mkdir -p $(ECO_BENCH_DIR)
	@status=0; \
	for run in $(ECO_XCHECK_RUNS); do \
	  echo "eco xcheck: four-state run of $$run on the ECO'd top"; \
	  $(call eco_netlist_run,$(ECO_DIR)/6_final.v,$$run,$(ECO_BENCH_DIR)/xcheck_netlist_$$run.log,+xcheck); \
	  grep -m 5 'unknown' $(ECO_BENCH_DIR)/xcheck_netlist_$$run.log || true; \
	  result=$$(tail -n 1 $(ECO_BENCH_DIR)/xcheck_netlist_$$run.log); \
	  echo "eco xcheck: $$run on the ECO'd top: $${result:-no output} ($(ECO_BENCH_DIR)/xcheck_netlist_$$run.log)"; \
	  test "$$result" = "BENCH PASS" && ! grep -q 'unknown' $(ECO_BENCH_DIR)/xcheck_netlist_$$run.log || status=1; \
	done; \
	exit $$status

# The runs with the new checks on the ECO'd netlist, which must pass
ECO_NETLIST_RUNS := store_address ring core_reset ring_reset

eco-bench-netlist: $$(ECO_SRC)/applied $$(ECO_DIR)/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@mkdir -p $(ECO_BENCH_DIR)
	@status=0; \
	for run in $(ECO_NETLIST_RUNS); do \
	  echo "eco bench: $$run on the ECO'd top"; \
	  $(call eco_netlist_run,$(ECO_DIR)/6_final.v,$$run,$(ECO_BENCH_DIR)/netlist_$$run.log,); \
	  result=$$(tail -n 1 $(ECO_BENCH_DIR)/netlist_$$run.log); \
	  echo "eco bench: $$run on the ECO'd top: $${result:-no output} ($(ECO_BENCH_DIR)/netlist_$$run.log)"; \
	  test "$$result" = "BENCH PASS" || status=1; \
	done; \
	exit $$status

# The patched bench on release 4.0, which must fail at the new checks
# The run passes here only when the bench ends in BENCH FAIL with a line of
# the alignment check: ERROR bit 5 that stays clear after a STORE with bits
# 4:0 of its address set. The 4.0 REVISION fails it too.
ECO_BASE_RUNS := store_address
eco_base_expect = grep -E "ERROR bit 5 read 0 after an unaligned STORE" $(1)
ECO_BASE_FILES = $(ECO_SRC)/model/mxu_model.sv $(call design_list,mxu_top,files) rtl/macros/fakeregfile_64x64.sv \
  $(ECO_SRC)/tb/tb_mxu.sv $(BENCH_CELL_MODELS)

eco-bench-base: $$(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	@status=0; \
	for run in $(ECO_BASE_RUNS); do \
	  $(BENCH_POPPY) $(ECO_BASE_FILES) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_DIR)/base_$$run.log 2>&1; \
	  result=$$(tail -n 1 $(ECO_BENCH_DIR)/base_$$run.log); \
	  if [ "$$result" = "BENCH FAIL" ] && $(call eco_base_expect,$(ECO_BENCH_DIR)/base_$$run.log) > /dev/null; then \
	    grep -m 2 -E "^ERROR" $(ECO_BENCH_DIR)/base_$$run.log; \
	    echo "PASS  $$run fails on the 4.0 RTL: $$($(call eco_base_expect,$(ECO_BENCH_DIR)/base_$$run.log) | head -1)"; \
	  else \
	    echo "FAIL  $$run on the 4.0 RTL ended in $${result:-no output} without a line of the new checks"; status=1; \
	  fi; \
	done; \
	exit $$status

eco-bench-base-netlist: $$(ECO_SRC)/applied $(BUILD)/mxu_top/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@mkdir -p $(ECO_BENCH_DIR)
	@status=0; \
	for run in $(ECO_BASE_RUNS); do \
	  $(call eco_netlist_run,$(BUILD)/mxu_top/6_final.v,$$run,$(ECO_BENCH_DIR)/base_netlist_$$run.log,); \
	  result=$$(tail -n 1 $(ECO_BENCH_DIR)/base_netlist_$$run.log); \
	  if [ "$$result" = "BENCH FAIL" ] && $(call eco_base_expect,$(ECO_BENCH_DIR)/base_netlist_$$run.log) > /dev/null; then \
	    grep -m 2 -E "^ERROR" $(ECO_BENCH_DIR)/base_netlist_$$run.log; \
	    echo "PASS  $$run fails on the routed 4.0 top: $$($(call eco_base_expect,$(ECO_BENCH_DIR)/base_netlist_$$run.log) | head -1)"; \
	  else \
	    echo "FAIL  $$run on the routed 4.0 top ended in $${result:-no output} without a line of the new checks"; status=1; \
	  fi; \
	done; \
	exit $$status
