# Simulation of the ECO

# Testbench on the patched sources
ECO_BENCH_DIR   := $(BUILD)/eco/tb
ECO_BENCH_RUNS  := $(filter-out ring_node,$(BENCH_RUNS)) ring_node
ECO_BENCH_FILES  = $(ECO_SRC)/model/mxu_model.sv $(call design_list,mxu_top_eco,files) \
  $(ECO_SRC)/rtl/macros/fakeregfile_64x64.sv $(ECO_SRC)/tb/tb_mxu.sv

.PHONY: eco-bench eco-ring-chain eco-xcheck $(addprefix eco-bench-,$(ECO_BENCH_RUNS))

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
# Sign-off's testbench holds one design under test, so the second unit is
# built only here.
eco-ring-chain: $$(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco bench: run ring_chain with two units"
	@$(BENCH_POPPY) +define+RING_CHAIN $(ECO_BENCH_FILES) $(BENCH_CELL_MODELS) +test=ring_chain \
	  +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_DIR)/ring_chain.log 2>&1; \
	result=$$(tail -n 1 $(ECO_BENCH_DIR)/ring_chain.log); \
	echo "eco bench: ring_chain: $${result:-no output} ($(ECO_BENCH_DIR)/ring_chain.log)"; \
	test "$$result" = "BENCH PASS"

# Four-state run of the patched bench
eco-xcheck: $$(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco xcheck: four-state run of core_reset and ring_node"
	@status=0; \
	for run in core_reset ring_node; do \
	  $(BENCH_POPPY) $(ECO_BENCH_FILES) $(BENCH_CELL_MODELS) +test=$$run +xcheck +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ECO_BENCH_DIR)/xcheck_$$run.log 2>&1; \
	  grep -m 5 'unknown' $(ECO_BENCH_DIR)/xcheck_$$run.log || true; \
	  result=$$(tail -n 1 $(ECO_BENCH_DIR)/xcheck_$$run.log); \
	  echo "eco xcheck: $$run: $${result:-no output} ($(ECO_BENCH_DIR)/xcheck_$$run.log)"; \
	  test "$$result" = "BENCH PASS" && ! grep -q 'unknown' $(ECO_BENCH_DIR)/xcheck_$$run.log || status=1; \
	done; \
	exit $$status

# Four-state runs of the patched bench on the ECO'd netlist
# The slices stay RTL, and the cells come from the kit's models without
# delays, as in the scan shift simulation.
ECO_NETLIST_FILES = $(ECO_SRC)/model/mxu_model.sv $(ECO_DIR)/6_final.v $(call design_list,mxu_slice,files) \
  rtl/macros/fakeregfile_64x64.sv $(ECO_SRC)/tb/tb_mxu.sv $(SCAN_MODELS) $(SCAN_DIR)/cells_lvt.v

.PHONY: eco-xcheck-netlist

eco-xcheck-netlist: $$(ECO_SRC)/applied $$(ECO_DIR)/6_final.odb $(SCAN_DIR)/cells_lvt.v
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco xcheck: four-state runs of core_reset and ring_node on the ECO'd netlist"
	@status=0; \
	for run in core_reset ring_node; do \
	  $(SCAN_POPPY) --top tb_mxu $(ECO_NETLIST_FILES) +test=$$run +xcheck +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ECO_BENCH_DIR)/xcheck_netlist_$$run.log 2>&1; \
	  grep -m 5 'unknown' $(ECO_BENCH_DIR)/xcheck_netlist_$$run.log || true; \
	  result=$$(tail -n 1 $(ECO_BENCH_DIR)/xcheck_netlist_$$run.log); \
	  echo "eco xcheck: $$run on the netlist: $${result:-no output} ($(ECO_BENCH_DIR)/xcheck_netlist_$$run.log)"; \
	  test "$$result" = "BENCH PASS" && ! grep -q 'unknown' $(ECO_BENCH_DIR)/xcheck_netlist_$$run.log || status=1; \
	done; \
	exit $$status
