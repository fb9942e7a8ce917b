# Scan shift simulation of the stitched netlists

SCAN_DIR      := build/scan
SCAN_KIT      := /opt/orfs/flow/platforms/asap7/verilog/stdcell
SCAN_MODELS   := $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_TT_*.v)) $(SCAN_KIT)/empty.v
SCAN_POPPY    := poppy sim -nospecify --threads 4 --build-threads 4
SCAN_BENCH    := tests/scan/scan_shift.sv
SCAN_TB_DIR   := tests/scan
SCAN_MEMORY   := rtl/macros/fakeregfile_64x64.sv
SCAN_CUT_mxu_slice := 2
SCAN_CUT_mxu_top   := 20

.PHONY: scan-shift-mxu_slice scan-shift-mxu_slice-bad scan-shift-mxu_top scan-shift-mxu_top-bad scan-models

# Pick the routed netlist, else the placed one
scan_netlist = $$(if [ -f build/$(1)/6_final.v ]; then echo build/$(1)/6_final.v; else echo build/$(1)/3_place.v; fi)

# Count the scan flops that a netlist instantiates
# The spare flip-flops are scan flops on no chain, so they are left out.
scan_flops = grep -E '^ *SDF[HL]x[0-9]+_ASAP7_75t_[RL] ' $(1) | grep -c -v -E '^ *[A-Za-z0-9_]+ spare_c[0-9]+_'

# Count the spare flip-flops that a metal-only change joined to a chain,
# whose scan input is no longer on their cluster's tie
scan_spares_chained = awk '/^ *SDF[HL]x[0-9]+_ASAP7_75t_[RL] spare_c[0-9]+_/ { spare = 1; text = "" } \
  spare { text = text $$0 } spare && /;/ { if (text !~ /\.SI\(spare_c[0-9]+_low\)/) count++; spare = 0 } \
  END { print count + 0 }' $(1)

# Take the chain lengths that the flow printed, as "chain N L"
scan_lengths = sed -n -E 's/^scan chain ([0-9]+): ([0-9]+) flops.*/chain \1 \2/p' $(1)

# Make the low-Vt cells from the kit's regular-Vt models, which have the same functions. Drop the
# primitives from the copy, because the regular-Vt files already define them.
scan-models: $(SCAN_DIR)/cells_lvt.v

$(SCAN_DIR)/cells_lvt.v: $(SCAN_MODELS) tools/scan.mk
	@mkdir -p $(SCAN_DIR)
	@echo "scan: low-Vt cell models from $(words $(SCAN_MODELS)) kit files"
	@sed -E -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SCAN_MODELS) > $@

# Shift every chain of the slice
scan-shift-mxu_slice: $(SCAN_DIR)/cells_lvt.v
	@netlist=$(call scan_netlist,mxu_slice); \
	$(MAKE) --no-print-directory scan-run SCAN_LEVEL=mxu_slice SCAN_TB=tb_scan_slice SCAN_OUT=$(SCAN_DIR)/mxu_slice \
	  SCAN_NETLISTS="$$netlist" SCAN_EXPECT=pass

# Cut the input of one slice chain and expect the shift to fail
scan-shift-mxu_slice-bad: $(SCAN_DIR)/cells_lvt.v
	@netlist=$(call scan_netlist,mxu_slice); \
	mkdir -p $(SCAN_DIR)/mxu_slice-bad; \
	$(MAKE) --no-print-directory scan-cut SCAN_FROM=$$netlist SCAN_CUT=$(SCAN_CUT_mxu_slice) \
	  SCAN_TO=$(SCAN_DIR)/mxu_slice-bad/netlist.v; \
	$(MAKE) --no-print-directory scan-run SCAN_LEVEL=mxu_slice SCAN_TB=tb_scan_slice SCAN_OUT=$(SCAN_DIR)/mxu_slice-bad \
	  SCAN_NETLISTS="$(SCAN_DIR)/mxu_slice-bad/netlist.v" SCAN_EXPECT=fail SCAN_FAILED_CHAIN=$(SCAN_CUT_mxu_slice)

# Shift every chain of the top level, with the routed slice netlist in each slice
scan-shift-mxu_top: $(SCAN_DIR)/cells_lvt.v
	@netlist=$(call scan_netlist,mxu_top); \
	$(MAKE) --no-print-directory scan-run SCAN_LEVEL=mxu_top SCAN_TB=tb_scan_top SCAN_OUT=$(SCAN_DIR)/mxu_top \
	  SCAN_NETLISTS="$$netlist build/mxu_slice/6_final.v" SCAN_EXPECT=pass

# Cut the input of one of the top's own chains and expect the shift to fail
scan-shift-mxu_top-bad: $(SCAN_DIR)/cells_lvt.v
	@netlist=$(call scan_netlist,mxu_top); \
	mkdir -p $(SCAN_DIR)/mxu_top-bad; \
	$(MAKE) --no-print-directory scan-cut SCAN_FROM=$$netlist SCAN_CUT=$(SCAN_CUT_mxu_top) \
	  SCAN_TO=$(SCAN_DIR)/mxu_top-bad/netlist.v; \
	$(MAKE) --no-print-directory scan-run SCAN_LEVEL=mxu_top SCAN_TB=tb_scan_top SCAN_OUT=$(SCAN_DIR)/mxu_top-bad \
	  SCAN_NETLISTS="$(SCAN_DIR)/mxu_top-bad/netlist.v build/mxu_slice/6_final.v" SCAN_EXPECT=fail \
	  SCAN_FAILED_CHAIN=$(SCAN_CUT_mxu_top)

# Tie one chain's scan input low in a copy of the netlist, and check that exactly one pin changed
.PHONY: scan-cut
scan-cut:
	@test -f $(SCAN_FROM) || { echo "scan: no netlist $(SCAN_FROM)"; exit 1; }
	@sed -E "s/\(scan_in\[$(SCAN_CUT)\]\)/(1'b0)/" $(SCAN_FROM) > $(SCAN_TO)
	@changed=$$(diff $(SCAN_FROM) $(SCAN_TO) | grep -c '^>' || true); \
	echo "scan: $(SCAN_TO) has scan_in[$(SCAN_CUT)] tied low ($$changed pin changed)"; \
	test "$$changed" = 1

# Build the expected lengths, run the shift and judge its last line
# The top's own chains come from its placement log, or from the log of a
# metal-only change that joined spare flops to them (SCAN_LOG).
SCAN_LOG = build/$(SCAN_LEVEL)/3_place.log

.PHONY: scan-run
scan-run:
	@mkdir -p $(SCAN_OUT)
	@for file in $(SCAN_NETLISTS) $(SCAN_LOG); do \
	  test -f $$file || { echo "scan: $(SCAN_LEVEL): missing $$file"; exit 1; }; \
	done
	@if [ $(SCAN_LEVEL) = mxu_top ]; then \
	  test -f build/mxu_slice/3_place.log || { echo "scan: mxu_top: missing build/mxu_slice/3_place.log"; exit 1; }; \
	  for slice in 0 1 2 3; do \
	    $(call scan_lengths,build/mxu_slice/3_place.log) | awk -v slice=$$slice '{ print "chain", 4 * slice + $$2, $$3 }'; \
	  done > $(SCAN_OUT)/expected.txt; \
	  $(call scan_lengths,$(SCAN_LOG)) >> $(SCAN_OUT)/expected.txt; \
	  flops=$$(( $$($(call scan_flops,$(word 1,$(SCAN_NETLISTS)))) + $$($(call scan_spares_chained,$(word 1,$(SCAN_NETLISTS)))) \
	    + 4 * $$($(call scan_flops,build/mxu_slice/6_final.v)) )); \
	else \
	  $(call scan_lengths,$(SCAN_LOG)) > $(SCAN_OUT)/expected.txt; \
	  flops=$$(( $$($(call scan_flops,$(word 1,$(SCAN_NETLISTS)))) + $$($(call scan_spares_chained,$(word 1,$(SCAN_NETLISTS)))) )); \
	fi; \
	echo "scan: $(SCAN_LEVEL): $$(wc -l < $(SCAN_OUT)/expected.txt) chains from the flow's log, $$flops scan flops in $(SCAN_NETLISTS), spares on no chain left out"; \
	start=$$(date +%s); \
	$(SCAN_POPPY) --top $(SCAN_TB) $(SCAN_BENCH) $(SCAN_TB_DIR)/$(SCAN_TB).sv $(SCAN_NETLISTS) $(SCAN_MEMORY) \
	  $(SCAN_MODELS) $(SCAN_DIR)/cells_lvt.v +expected=$(SCAN_OUT)/expected.txt +flops=$$flops \
	  > $(SCAN_OUT)/shift.log 2>&1 || true; \
	grep -E '^(scan|ERROR)' $(SCAN_OUT)/shift.log | grep -v 'marker out' || true; \
	result=$$(tail -n 1 $(SCAN_OUT)/shift.log); \
	echo "scan: $(SCAN_LEVEL): $${result:-no output} in $$(( $$(date +%s) - start )) s ($(SCAN_OUT)/shift.log)"; \
	if [ $(SCAN_EXPECT) = pass ]; then \
	  test "$$result" = PASS; \
	else \
	  test "$$result" = FAIL && grep -q "^ERROR.*chain $(SCAN_FAILED_CHAIN): the pattern never passed" $(SCAN_OUT)/shift.log \
	    && echo "scan: $(SCAN_LEVEL): the cut chain $(SCAN_FAILED_CHAIN) failed as it must"; \
	fi
