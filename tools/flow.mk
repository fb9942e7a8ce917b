# Tool commands of the flow

THREADS := 8
empty :=
space := $(empty) $(empty)
comma := ,
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7

# Versions, part of every stage's stamp
tool_versions = $(shell gatesyn --version | head -1; laypnr --version | head -1; eqcheck --version | head -1)

# Synthesis: $(call synthesize,LOG)
synthesize = gatesyn --run-record $(basename $(1)).record tools/synth.tcl > $(1) 2>&1

# Last summary line of a synthesis log: $(call synthesis_summary,LOG)
synthesis_summary = grep -E "FLOW-040" $(1) | tail -1 || true

# One router stage: $(call route,SCRIPT,LOG,CHECKS)
# The stage ends at the first error, at an object that a constraint names and
# the design lacks, and at a miss of the checks named.
route = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" laypnr --no-guess -threads $(THREADS) -no_init -no_splash \
  -exit -log $(2) tools/stage.tcl > /dev/null

# Slow corner Liberty of the cells, as synthesis and the router read them
CELL_LIBS_SS = $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
  OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Equivalence of a netlist with the RTL: $(call equivalence,DIR,TOP,NETLIST,STAGES,LIBS,BOXES,CLOCKS,FILES)
# The checker refuses inputs reached through a link or lying in its working
# folder, so it runs in the real folder with its inputs one folder below.
# Scan is held off, and the scan outputs leave both designs.
equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
  gatesyn ref --top $(2) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
    --remove-port scan_out --threads $(THREADS) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(8) \
    > $(1)/ref.log 2>&1 && \
  tclsh scripts/drop_ports.tcl $(3) $(1)/in/net.v scan_out && \
  cp -r $(4) $(1)/in/stages && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(2)'"; \
    echo "verilog_design2_top: '$(2)'"; \
    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(5),'$(lib)'))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(7),'$(clock)'))]"; \
    $(if $(word 2,$(7)),echo "control_rule: off";) \
    echo "constants: {scan_en: 0}"; \
    echo "hints: ['in/stages']"; \
    echo "threads: $(THREADS)"; \
    echo "budget_wall_s: 1800"; \
    echo "report_json: 'report.json'"; } > $(1)/job.yaml && \
  (cd $(1) && eqcheck --config job.yaml > equivalence.log 2>&1)

# Elaboration at one parameter value: $(call elaborate,TOP,NAME=VALUE,LIBS,OUT,FILES)
elaborate = gatesyn elab --top $(1) -G $(2) $(foreach lib,$(3),--lib $(lib)) -o $(4) $(5)

# Tools that CI needs on the machine
REQUIRED_TOOLS := gatesyn laypnr eqcheck poppy openroad signoff

tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(REQUIRED_TOOLS) are installed"
