# ---------------------------------------------------------------------------
# tools.mk : tool commands of the implementation flow
# ---------------------------------------------------------------------------

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIVALENCE_TOOL) --version

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The script reads its settings from the environment of the make run.
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); false; }

# Equivalence reference: the RTL without the scan outputs, which only the
# layout connects.
run_reference = $(SYNTHESIS_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(2).findings -o $(2) -f $(RTL_FILE_LIST) > $(3) 2>&1 || { tail -30 $(3); false; }

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Options of the router's own that the flow's procs take from a hook
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# One stage script in a fresh session, at the pinned thread count.
run_layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -40 $(2); false; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
run_equivalence = cd "$$(realpath $(1))" && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; \
  status=$$?; tail -20 equivalence.log; exit $$status

# Job of the equivalence check: scan_en is held at 0 and the scan outputs
# are off both designs. Crossings between the clocks are the subject of the
# timing constraints, so the pulse rule is off.
comma := ,
equivalence_job = printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(DESIGN_TOP)'" \
  "verilog_design2_top: '$(DESIGN_TOP)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk_dac', 'clk_mac', 'scan_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['inputs/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 3000" > $(1)/job.yaml

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIMULATION_TOOL    := poppy
SIMULATION_THREADS := 4

# $(call run_simulation,file list,top,log,options): four states, exit 1 on
# an error or a failed assertion
run_simulation = $(SIMULATION_TOOL) sim --threads $(SIMULATION_THREADS) -f $(1) --top $(2) $(4) > $(3) 2>&1

# Gate-level runs take the cells' functions without their timing.
GATE_SIMULATION_OPTIONS = -nospecify

# $(call random_start,seed): every sequential cell of a gate-level run starts
# at a value drawn from the seed, in place of unknown
random_start = -initreg random:$(1)

# $(call write_scan_netlist,database,netlist,log)
write_scan_netlist = SCAN_ODB=$(1) SCAN_NETLIST=$(2) $(LAYOUT_TOOL) -threads $(SIMULATION_THREADS) -no_splash \
  -exit sim/scan_netlist.tcl > $(3) 2>&1 || { tail -20 $(3); false; }
