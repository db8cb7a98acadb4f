# ---------------------------------------------------------------------------
# Makefile : synthesis and physical flow of chitral_ulsw
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

# Each layout has its own settings, sources, constraints, sign-off
# configuration and build folder, and runs the same stage scripts. The
# default is release 1.6's; make LAYOUT=chitral_ulsw_4bank builds the
# four-bank derivative.
LAYOUT ?= chitral_ulsw

ifeq ($(LAYOUT),chitral_ulsw)
SETTINGS        = flow/settings.mk
RTL_FILE_LIST   = rtl/files.f
# The layout is built to the 1.25 GHz grade's functional constraints, which
# read the 1.125 GHz part's and set the grade's periods.
SDC_FUNC        = constraints/func_1g25.sdc
SDC_FUNC_FILES  = $(SDC_FUNC) constraints/func.sdc
SDC_SHIFT       = constraints/shift.sdc
SDC_SHIFT_FILES = $(SDC_SHIFT)
EARLY_OUT       = build/signoff_early_flow
BAD_OUTLINE     = 1.1
# Hand-off constraints, as mode:source. Both grades' functional files are
# handed off.
HANDOFF_MODES   = func:constraints/func.sdc func_1g25:constraints/func_1g25.sdc shift:$(SDC_SHIFT)
OWN_SIMS_BASE   = build/own_sims
BANK_MACRO      = fakeram_256x64
RELEASE_PACKAGE = rtl/release_pkg.sv
BANK_WRAPPER    = rtl/ram_256x64.sv
REPLAY_UNIT     = rtl/replay.sv
BANK_PATCHES    = gate_held_open gate_misses_read
GATE_DEFINES    =
UNIT_SIMS       = status-unit status-unit-bad memory-gate memory-gate-bad replay-unit replay-unit-bad \
                  link-reset link-reset-bad
GRADE_SIMS      = own-sims-1g25
LAYOUT_PICTURE  = doc/layout.png
MARKED_PICTURE  = doc/layout_marked.png
else ifeq ($(LAYOUT),chitral_ulsw_4bank)
SETTINGS        = flow/settings_4bank.mk
RTL_FILE_LIST   = rtl/files_4bank.f
SDC_FUNC        = constraints/func_4bank.sdc
SDC_FUNC_FILES  = $(SDC_FUNC) constraints/func.sdc
SDC_SHIFT       = constraints/shift_4bank.sdc
SDC_SHIFT_FILES = $(SDC_SHIFT) constraints/shift.sdc
EARLY_OUT       = build/signoff_early_4bank
BAD_OUTLINE     = 1.6
HANDOFF_MODES   = func:$(SDC_FUNC) shift:$(SDC_SHIFT)
OWN_SIMS_BASE   = build/own_sims_4bank
BANK_MACRO      = fakeram_256x128
RELEASE_PACKAGE = rtl/release_4bank_pkg.sv
BANK_WRAPPER    = rtl/ram_256x128.sv
REPLAY_UNIT     = rtl/replay_4bank.sv
BANK_PATCHES    = gate_held_open_4bank gate_misses_read_4bank
GATE_DEFINES    = +define+FOUR_BANKS
UNIT_SIMS       = memory-gate memory-gate-bad replay-check replay-check-bad replay-unit replay-unit-bad \
                  link-reset link-reset-bad
GRADE_SIMS      =
LAYOUT_PICTURE  = doc/layout_4bank.png
MARKED_PICTURE  =
else
$(error unknown layout $(LAYOUT): chitral_ulsw or chitral_ulsw_4bank)
endif

HANDOFF_CHECKS  = check-sdc-bad check-views-bad

include $(SETTINGS)
include tools/tools.mk

DESIGN_TOP     = chitral_ulsw
BUILD          = build/$(LAYOUT)
HASHES         = $(BUILD)/hashes
LOGS           = $(BUILD)/logs
REPORTS        = $(BUILD)/reports
SIGNOFF_CONFIG = signoff/$(LAYOUT).toml

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_FILE_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]')

LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS   = INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
               OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
LIBS_SLOW    = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS)))) \
               $(foreach macro,$(MACRO_MASTERS),$(LIB_DIR)/$(macro).lib)
LIBS_FAST    = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst _SS_,_FF_,$(subst %,$(vt),$(LIB_GROUPS)))))
LIBS_TYPICAL = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst _SS_,_TT_,$(subst %,$(vt),$(LIB_GROUPS)))))
SYNTH_DIR    = $(BUILD)/synth
SYNTH_LIBS   = $(LIBS_SLOW)

export DESIGN_TOP RTL_FILE_LIST SYNTH_DIR LIBS_SLOW LIBS_FAST LIBS_TYPICAL SDC_FUNC SDC_SHIFT REPORTS
export $(shell sed -n 's/^\([A-Z_][A-Z0-9_]*\)[[:space:]]*=.*/\1/p' $(SETTINGS))

# ---------------------------------------------------------------------------
# Content hashes
# ---------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each hash file holds the hash of the stage before it and the sums of its
# own inputs, and is rewritten only when that text changes.
# $(call stage_hash,hashes folder,name,previous,values,files)
define stage_hash
$(1)/$(2): $(addprefix $(1)/,$(3)) FORCE
	@mkdir -p $(1)
	@{ cat $(addprefix $(1)/,$(3)) /dev/null; echo "$(4)"; sha256sum $(5); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(2) changed"; fi
endef

$(HASHES)/tools: FORCE
	@mkdir -p $(HASHES)
	@{ $(TOOL_VERSIONS); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SHARED_INPUTS = flow/load.tcl flow/technology.tcl flow/netlist.tcl

# Settings that each stage reads, by name and value
SYNTH_SETTINGS     = THREADS PLATFORM_DIR MACRO_MASTERS DONT_USE_CELLS
FLOORPLAN_SETTINGS = THREADS SITE TAP_MASTER OUTLINE_WIDTH OUTLINE_HEIGHT ASPECT_RATIO NOTCH_WIDTH_SHARE NOTCH_HEIGHT_SHARE \
                     CORE_MARGIN BANK_CHANNEL WEST_STRIP MACRO_HALO TAP_DISTANCE PIN_LAYER_HORIZONTAL \
                     PIN_LAYER_VERTICAL PIN_LENGTH NOTCH_PIN_SETBACK LINK_PIN_PITCH SAMPLE_PIN_PITCH TEST_PIN_PITCH
GRID_SETTINGS      = THREADS RAIL_PITCH STRAP_PITCH_M5 STRAP_PITCH_M6 STRAP_PITCH_M7 STRAP_PITCH_TOP
PLACE_SETTINGS     = THREADS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED PLACE_KEEP_RESIZE SETUP_BUFFERING PORT_BUFFER SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT \
                     BANK_TREE_BUFFER BANK_TREE_DRIVE SPARE_SHARE SPARE_VT SPARE_MASTERS SPARE_TIE SPARE_UNITS SPARE_UNIT_CLUSTERS SPARE_ROOT_CLEARANCE
SCAN_SETTINGS      = THREADS SCAN_CHAINS
STITCH_SETTINGS    = $(SCAN_SETTINGS) SCAN_LENGTH_SLACK SCAN_LOCKUP_CELL SCAN_CLOCK_PAIRS
CTS_SETTINGS       = THREADS DONT_USE_CELLS SCAN_LOCKUP_CELL MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_WIRE_LAYER CTS_ROOT_GATE CTS_CHAIN_GATE CTS_MEMORY_GATE CTS_ROOT_MUX CTS_ROOT_VT CTS_BUFFER_VT \
                     CTS_BUFFER_SIZES CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER TX_CLOCK_LEAD TX_DELAY_SIZES
REPAIR_SETTINGS    = THREADS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_WIRE_LAYER SETUP_MARGIN SETUP_BUFFERING HOLD_MARGIN \
                     DESIGN_RULE_MARGIN
ROUTE_SETTINGS     = $(REPAIR_SETTINGS) ROUTING_ADJUSTMENT
DETAIL_SETTINGS    = THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_WIRE_LAYER FILL_CELLS
values = $(foreach name,$(1),$(name)=$($(name)))

$(eval $(call stage_hash,$(HASHES),synth,tools,$(DESIGN_TOP) $(LIBS_SLOW) $(call values,$(SYNTH_SETTINGS)),$(RTL_FILE_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FUNC_FILES) $(SHARED_INPUTS)))
$(eval $(call stage_hash,$(HASHES),floorplan,synth,$(call values,$(FLOORPLAN_SETTINGS)),flow/floorplan.tcl))
$(eval $(call stage_hash,$(HASHES),grid,floorplan,$(call values,$(GRID_SETTINGS)),flow/power_grid.tcl))
$(eval $(call stage_hash,$(HASHES),scan_swap,grid,$(call values,$(SCAN_SETTINGS)),flow/scan_swap.tcl))
$(eval $(call stage_hash,$(HASHES),global_place,scan_swap,$(call values,$(PLACE_SETTINGS)),flow/global_place.tcl flow/pin_cells.tcl flow/spare_cells.tcl $(SDC_FUNC_FILES)))
$(eval $(call stage_hash,$(HASHES),scan_stitch,global_place,$(call values,$(STITCH_SETTINGS)),flow/scan_stitch.tcl $(SDC_FUNC_FILES)))
$(eval $(call stage_hash,$(HASHES),detail_place,scan_stitch,$(call values,$(PLACE_SETTINGS)),flow/detail_place.tcl flow/pin_cells.tcl $(SDC_FUNC_FILES) $(SDC_SHIFT_FILES)))
$(eval $(call stage_hash,$(HASHES),clock_tree,detail_place,$(call values,$(CTS_SETTINGS)),flow/clock_tree.tcl))
$(eval $(call stage_hash,$(HASHES),repair,clock_tree,$(LIBS_FAST) $(call values,$(REPAIR_SETTINGS)),flow/repair.tcl flow/scenes.tcl flow/extract.tcl $(LAYOUT_HOOKS) $(SDC_FUNC_FILES) $(SDC_SHIFT_FILES)))
$(eval $(call stage_hash,$(HASHES),global_route,repair,$(call values,$(ROUTE_SETTINGS)),flow/global_route.tcl))
$(eval $(call stage_hash,$(HASHES),detail_route,global_route,$(call values,$(DETAIL_SETTINGS)),flow/detail_route.tcl))
$(eval $(call stage_hash,$(HASHES),eco,detail_route,$(call values,$(REPAIR_SETTINGS) FILL_CELLS LEAKAGE_SLACK),flow/eco.tcl flow/routed_repair.tcl $(LAYOUT_HOOKS)))
$(eval $(call stage_hash,$(HASHES),final,eco,,flow/final.tcl flow/write_gds.py))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(HASHES)/synth
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(call run_synthesis,$(LOGS)/synth.log)

# $(call layout_stage,number_name,script,previous checkpoint)
define layout_stage
$(BUILD)/$(1).odb: $(HASHES)/$(subst $(firstword $(subst _, ,$(1)))_,,$(1)) | $(3)
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE_ODB=$$@ STAGE_DEF=$(BUILD)/$(1).def PREVIOUS=$(3) SYNTH_NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v \
	  $$(call run_layout,$(2),$(LOGS)/$(1).log)
endef

# $(call layout_sessions,number_name,script,previous checkpoint,corners)
# One session for each corner in turn, each on the database of the one
# before; timing is judged with one corner loaded at a time.
define layout_sessions
$(BUILD)/$(1).odb: $(HASHES)/$(subst $(firstword $(subst _, ,$(1)))_,,$(1)) | $(3)
	@mkdir -p $(LOGS) $(REPORTS)
	@previous=$(3); session=0; for corner in $(4); do \
	  session=$$$$((session + 1)); name=$(1)_$$$${session}_$$$$corner; echo "$$$$name"; \
	  STAGE_ODB=$(BUILD)/$$$$name.odb STAGE_DEF=$(BUILD)/$(1).def STAGE_NAME=$$$$name CORNER=$$$$corner \
	    PREVIOUS=$$$$previous SYNTH_NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v $$(call run_layout,$(2),$(LOGS)/$$$$name.log) || exit 1; \
	  previous=$(BUILD)/$$$$name.odb; done; cp $$$$previous $$@
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_DIR)/$(DESIGN_TOP).v))
$(eval $(call layout_stage,2_grid,flow/power_grid.tcl,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,flow/scan_swap.tcl,$(BUILD)/2_grid.odb))
$(eval $(call layout_stage,4_global_place,flow/global_place.tcl,$(BUILD)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/4_global_place.odb))
$(eval $(call layout_stage,6_detail_place,flow/detail_place.tcl,$(BUILD)/5_scan_stitch.odb))
$(eval $(call layout_stage,7_clock_tree,flow/clock_tree.tcl,$(BUILD)/6_detail_place.odb))
$(eval $(call layout_sessions,8_repair,flow/repair.tcl,$(BUILD)/7_clock_tree.odb,slow fast))
$(eval $(call layout_sessions,9_global_route,flow/global_route.tcl,$(BUILD)/8_repair.odb,slow fast))
$(eval $(call layout_stage,10_detail_route,flow/detail_route.tcl,$(BUILD)/9_global_route.odb))
$(eval $(call layout_sessions,11_eco,flow/eco.tcl,$(BUILD)/10_detail_route.odb,slow fast slow))

# Final database, netlist and parasitics, then the GDS by the open tools' merge
FINAL_DIR = $(BUILD)/final
KLAYOUT_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FINAL_DIR

$(FINAL_DIR)/$(DESIGN_TOP).def: $(HASHES)/final | $(BUILD)/11_eco.odb
	@mkdir -p $(FINAL_DIR) $(LOGS) $(REPORTS)
	PREVIOUS=$(BUILD)/11_eco.odb CORNER=slow $(call run_layout,flow/final.tcl,$(LOGS)/12_final_slow.log)
	PREVIOUS=$(BUILD)/11_eco.odb CORNER=typical $(call run_layout,flow/final.tcl,$(LOGS)/12_final_typical.log)
	PREVIOUS=$(BUILD)/11_eco.odb CORNER=fast $(call run_layout,flow/final.tcl,$(LOGS)/12_final_fast.log)

# $(call gds_rule,final folder)
define gds_rule
$(1)/$(DESIGN_TOP).gds: $(1)/$(DESIGN_TOP).def
	python3 flow/write_gds.py --def $$< --technology $(KLAYOUT_TECHNOLOGY) --top $(DESIGN_TOP) --out $$@ \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) $(addprefix --empty ,$(MACRO_MASTERS))
endef
$(eval $(call gds_rule,$(FINAL_DIR)))

.PHONY: synth floorplan grid scan_swap global_place scan_stitch detail_place clock_tree repair global_route detail_route eco final
synth:        $(SYNTH_DIR)/$(DESIGN_TOP).v
floorplan:    $(BUILD)/1_floorplan.odb
grid:         $(BUILD)/2_grid.odb
scan_swap:    $(BUILD)/3_scan_swap.odb
global_place: $(BUILD)/4_global_place.odb
scan_stitch:  $(BUILD)/5_scan_stitch.odb
detail_place: $(BUILD)/6_detail_place.odb
clock_tree:   $(BUILD)/7_clock_tree.odb
repair:       $(BUILD)/8_repair.odb
global_route: $(BUILD)/9_global_route.odb
detail_route: $(BUILD)/10_detail_route.odb
eco:          $(BUILD)/11_eco.odb
final:        $(FINAL_DIR)/$(DESIGN_TOP).gds

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Synthesis through global placement and scan stitching, then the design
# checks: unconstrained endpoints, constraints that match nothing, macro
# legality and supply connections.
.PHONY: ci-flow
ci-flow: $(BUILD)/5_scan_stitch.odb
	@mkdir -p $(REPORTS)
	CHECK_ODB=$< CHECK_SDC=$(SDC_FUNC) CHECK_REPORT=$(REPORTS)/check_func.rpt \
	  CHECK_UNCONSTRAINED=$(REPORTS)/unconstrained_func.txt $(call run_layout,flow/check_design.tcl,$(LOGS)/check_func.log)
	CHECK_ODB=$< CHECK_SDC=$(SDC_SHIFT) CHECK_REPORT=$(REPORTS)/check_shift.rpt \
	  CHECK_UNCONSTRAINED=$(REPORTS)/unconstrained_shift.txt $(call run_layout,flow/check_design.tcl,$(LOGS)/check_shift.log)
	@sort -u $(REPORTS)/unconstrained_func.txt > $(REPORTS)/unconstrained_func.sorted
	@sort -u $(REPORTS)/unconstrained_shift.txt > $(REPORTS)/unconstrained_shift.sorted
	@comm -12 $(REPORTS)/unconstrained_func.sorted $(REPORTS)/unconstrained_shift.sorted > $(REPORTS)/unconstrained.txt
	@tail -n 1 $(REPORTS)/check_func.rpt $(REPORTS)/check_shift.rpt
	@if [ -s $(REPORTS)/unconstrained.txt ]; then \
	  echo "FAIL: $$(wc -l < $(REPORTS)/unconstrained.txt) endpoints or ports are unconstrained in every mode:"; \
	  head -20 $(REPORTS)/unconstrained.txt; false; \
	else echo "PASS: every endpoint and port is constrained in some mode"; fi

# The design check must fail on constraints that name a missing register.
.PHONY: check-design-bad
check-design-bad: $(BUILD)/5_scan_stitch.odb
	@mkdir -p $(REPORTS)
	@if CHECK_ODB=$< CHECK_SDC=tests/cases/unmatched.sdc CHECK_REPORT=$(REPORTS)/check_bad.rpt \
	  CHECK_UNCONSTRAINED=$(REPORTS)/unconstrained_bad.txt $(call run_layout,flow/check_design.tcl,$(LOGS)/check_bad.log) \
	  > /dev/null 2>&1; then echo "FAIL: the design check passed constraints that match nothing"; false; \
	else grep FAULT $(REPORTS)/check_bad.rpt; echo "The design check rejects the unmatched constraint."; fi

.PHONY: check-floorplan check-floorplan-bad
PLACED_DEF = $(BUILD)/6_detail_place.def
STITCHED_DEF = $(BUILD)/5_scan_stitch.def
check-floorplan: $(BUILD)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --start-def $(STITCHED_DEF) --settings $(SETTINGS) \
	  --platform $(PLATFORM_DIR)

# The check must fail on the recorded bad floorplan, whose scan-stitched
# design is drawn on another release's outline.
check-floorplan-bad: $(BUILD)/6_detail_place.odb
	python3 tests/cases/bad_floorplan.py $(PLACED_DEF) $(BUILD)/bad_floorplan.def $(STITCHED_DEF) $(BUILD)/bad_start.def \
	  $(BAD_OUTLINE)
	@if python3 scripts/check_floorplan.py --def $(BUILD)/bad_floorplan.def --start-def $(BUILD)/bad_start.def \
	  --settings $(SETTINGS) --platform $(PLATFORM_DIR) > $(REPORTS)/check_floorplan_bad.txt; then \
	  echo "FAIL: the floorplan check passed the bad floorplan"; false; \
	else grep FAULT $(REPORTS)/check_floorplan_bad.txt; echo "The floorplan check rejects the bad floorplan."; fi

.PHONY: signoff-early
signoff-early: $(BUILD)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_detail_place.def -j $(THREADS) --out $(EARLY_OUT)

# The flow's part of continuous integration
.PHONY: ci-layout
ci-layout: ci-flow check-design-bad equivalence check-floorplan check-floorplan-bad signoff-early

# ---------------------------------------------------------------------------
# Equivalence of the last ci-flow netlist with the RTL
# ---------------------------------------------------------------------------

EQUIVALENCE_DIR = $(BUILD)/equivalence
.PHONY: equivalence
equivalence: $(BUILD)/5_scan_stitch.odb
	@mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(call run_reference,$(RTL_FILE_LIST),$(EQUIVALENCE_DIR)/inputs/reference.v,$(LOGS)/reference.log)
	PREVIOUS=$(BUILD)/5_scan_stitch.odb NETLIST_OUT=$(EQUIVALENCE_DIR)/inputs/netlist.v \
	  $(call run_layout,flow/write_netlist.tcl,$(LOGS)/write_netlist.log)
	rm -rf $(EQUIVALENCE_DIR)/inputs/stages && cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	$(call equivalence_job,$(EQUIVALENCE_DIR))
	$(call run_equivalence,$(EQUIVALENCE_DIR))

.PHONY: clean FORCE
clean:
	rm -rf $(BUILD)
FORCE:

# ---------------------------------------------------------------------------
# Models and generated files
# ---------------------------------------------------------------------------

include formal/formal.mk

# The derivative's settings repeat release 1.6's line for line but for the
# banner and these values.
DERIVATIVE_SETTINGS = flow/settings_4bank.mk
DERIVATIVE_OWN      = MACRO_MASTERS OUTLINE_WIDTH OUTLINE_HEIGHT BANK_CHANNEL
check_settings = python3 scripts/check_settings.py --base flow/settings.mk --derivative $(1) \
  $(addprefix --allow ,$(DERIVATIVE_OWN))

# Reference model properties, generated files that match their generators,
# and the derivative's settings
.PHONY: check-model check-settings-bad
check-model:
	python3 -m unittest discover -s model
	python3 model/coefficients.py --check
	python3 tests/cases/generate.py --check
	python3 tests/cases/generate.py --grade 1g25 --check
	python3 tests/cases/generate.py --derivative 4bank --check
	python3 scripts/grade_design.py --check
	$(call check_settings,$(DERIVATIVE_SETTINGS))

# The check must fail on a copy of the derivative's settings with a
# placement density of its own.
SETTINGS_BAD = build/check_settings/settings_4bank.mk
check-settings-bad:
	@mkdir -p $(dir $(SETTINGS_BAD))
	sed 's/^\(PLACE_DENSITY *= *\)0\.64$$/\10.66/' $(DERIVATIVE_SETTINGS) > $(SETTINGS_BAD)
	@grep -q '^PLACE_DENSITY *= *0\.66$$' $(SETTINGS_BAD) || { echo "FAIL: no placement density to change in $(DERIVATIVE_SETTINGS)"; false; }
	@if $(call check_settings,$(SETTINGS_BAD)) > $(dir $(SETTINGS_BAD))bad.txt; then \
	  echo "FAIL: the settings check passed a placement density of 0.66"; false; \
	elif ! grep -q '^FAULT: .*PLACE_DENSITY' $(dir $(SETTINGS_BAD))bad.txt; then \
	  cat $(dir $(SETTINGS_BAD))bad.txt; echo "FAIL: the settings check failed without naming PLACE_DENSITY"; false; \
	else grep -E '^(FAULT|FAIL)' $(dir $(SETTINGS_BAD))bad.txt; \
	  echo "The settings check rejects the derivative's settings with a placement density of 0.66."; fi

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Both layouts through detailed placement with their checks, the sign-off
# command's checks that need no layout, the model and generated files, the
# replay check and the unit benches. Two jobs run at a time at CI_THREADS
# each, the longest first, and the output of each job is held until it ends
# so that the two do not interleave. The scan shift, test mode exit,
# four-state and reset simulations are left to the own checks of make
# signoff.
LAYOUTS      = chitral_ulsw chitral_ulsw_4bank
CI_THREADS   = 4
CI_SIGNOFF   = lock,design,bench,coverage,mutants
CI_GRADE     = lock,design,bench
CI_JOBS      = $(addprefix ci-layout-,$(LAYOUTS)) $(addprefix ci-signoff-,$(LAYOUTS)) ci-signoff-chitral_ulsw_1g25 \
               check-model check-settings-bad replay-check replay-check-bad status-unit status-unit-bad \
               link-reset link-reset-bad memory-gate memory-gate-bad replay-unit replay-unit-bad

.PHONY: ci ci-jobs $(addprefix ci-layout-,$(LAYOUTS)) $(addprefix ci-signoff-,$(LAYOUTS) chitral_ulsw_1g25)
ci:
	$(MAKE) -j 2 --output-sync=recurse THREADS=$(CI_THREADS) ci-jobs

ci-jobs: $(CI_JOBS)

$(addprefix ci-layout-,$(LAYOUTS)): ci-layout-%:
	$(MAKE) LAYOUT=$* ci-layout

$(addprefix ci-signoff-,$(LAYOUTS)): ci-signoff-%:
	signoff run signoff/$*.toml --only $(CI_SIGNOFF) -j $(THREADS) --out build/signoff_ci/$*

ci-signoff-chitral_ulsw_1g25:
	signoff run signoff/chitral_ulsw_1g25.toml --only $(CI_GRADE) -j $(THREADS) --out build/signoff_ci/chitral_ulsw_1g25

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Both layouts from an empty build folder to GDS, then the sign-off command
# with the release bars, which hold the figures to runs/signoff.csv, on
# release 1.6 at both grades and on the derivative, and the own checks of
# each layout. The two flows run side by side, since neither peaks above
# 2.8 GB. Each sign-off runs alone, since it takes up to 36 GB. A release
# run may not write the record: signoff-record writes it from runs of its
# own, after a change that moves the figures.
SIGNOFF_NAMES = chitral_ulsw chitral_ulsw_1g25 chitral_ulsw_4bank
SIGNOFF_FLAGS = --release

# $(call signoff_config,name,flags)
define signoff_config
	signoff run signoff/$(1).toml $(2) --out build/signoff/$(1)

endef

.PHONY: signoff signoff-run signoff-record own-checks $(addprefix final-,$(LAYOUTS))
signoff:
	rm -rf $(addprefix build/,$(LAYOUTS))
	$(MAKE) -j 2 --output-sync=recurse $(addprefix final-,$(LAYOUTS))
	$(MAKE) signoff-run
	$(MAKE) LAYOUT=chitral_ulsw own-checks
	$(MAKE) LAYOUT=chitral_ulsw_4bank own-checks

$(addprefix final-,$(LAYOUTS)): final-%:
	$(MAKE) LAYOUT=$* final

signoff-run: $(addprefix final-,$(LAYOUTS))
	$(foreach name,$(SIGNOFF_NAMES),$(call signoff_config,$(name),$(SIGNOFF_FLAGS)))

signoff-record: $(addprefix final-,$(LAYOUTS))
	$(foreach name,$(SIGNOFF_NAMES),$(call signoff_config,$(name),--record))

# Every own figure is taken from the final layout that the sign-off judges.
# The four-bank derivative has one grade, so its own checks run at 1.125 GHz alone.
own-checks: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(MAKE) clock-report clock-report-bad gating-report gating-report-bad $(HANDOFF_CHECKS)
	$(MAKE) check-floorplan check-floorplan-bad PLACED_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def
	$(MAKE) own-sims SCAN_ODB=$(FINAL_DIR)/$(DESIGN_TOP).odb
	$(if $(GRADE_SIMS),$(MAKE) $(GRADE_SIMS) SCAN_ODB=$(FINAL_DIR)/$(DESIGN_TOP).odb)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# GDS, netlist and parasitics of the final layout, each mode's constraints
# standing alone (HANDOFF_MODES), its LEF abstract, and a timing view for
# each corner from a session of its own. Files that only the checks read go
# to HANDOFF_DIR.
VIEW_DIR        = $(BUILD)/views
HANDOFF_DIR     = $(BUILD)/handoff
MACRO_LIBS      = $(foreach macro,$(MACRO_MASTERS),$(LIB_DIR)/$(macro).lib)
HANDOFF_SESSION = HANDOFF_ODB=$(FINAL_DIR)/$(DESIGN_TOP).odb HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef
VIEW_CONTEXT    = $(HANDOFF_DIR)/views_context.sdc

# The hand-off sessions only read the final layout, and run at
# HANDOFF_THREADS. Every stage hash holds THREADS, so a THREADS on the
# command line would rebuild the layout from synthesis.
HANDOFF_THREADS = $(THREADS)
run_handoff     = $(if $(HANDOFF_THREADS),,$(error HANDOFF_THREADS is empty)) \
  $(foreach THREADS,$(firstword $(HANDOFF_THREADS)),$(call run_layout,$(1),$(2)))

# $(call handoff_sdc,mode,source constraints)
handoff_sdc = HANDOFF_MODE=$(1) HANDOFF_SDC=$(2) HANDOFF_OUT=$(VIEW_DIR)/$(DESIGN_TOP).$(1).sdc \
  HANDOFF_RECORD=$(HANDOFF_DIR)/$(1).reference $(HANDOFF_SESSION) \
  $(call run_handoff,scripts/handoff_sdc.tcl,$(LOGS)/handoff_$(1).log)

# $(call view_corner,corner,libraries,context constraints,folder)
view_corner = VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_SDC=$(3) VIEW_DIR=$(4) VIEW_WORK=$(HANDOFF_DIR) \
  VIEW_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef PREVIOUS=$(FINAL_DIR)/$(DESIGN_TOP).odb \
  $(call run_handoff,flow/views.tcl,$(LOGS)/views_$(1).log)

.PHONY: views
views: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(VIEW_DIR) $(HANDOFF_DIR) $(LOGS)
	for pair in $(HANDOFF_MODES); do mode=$${pair%%:*}; \
	  $(call handoff_sdc,$$mode,$${pair#*:}) || exit 1; done
	{ echo "# Generated by make views: $(DESIGN_TOP).func.sdc without its driving cells"; \
	  sed '/^[[:space:]]*set_driving_cell/d' $(VIEW_DIR)/$(DESIGN_TOP).func.sdc; } > $(VIEW_CONTEXT)
	$(call view_corner,ss,$(LIBS_SLOW),$(VIEW_CONTEXT),$(VIEW_DIR))
	$(call view_corner,ff,$(LIBS_FAST) $(MACRO_LIBS),$(VIEW_CONTEXT),$(VIEW_DIR))
	cp $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).spef $(VIEW_DIR)/
	@ls $(VIEW_DIR)

# ---------------------------------------------------------------------------
# Hand-off constraints against the originals
# ---------------------------------------------------------------------------

# Worst slack of every path group and port, both corners, in a session like
# the generator's; the hand-off file must give the original's figures.
SDC_TOLERANCE = 0.01

HANDOFF_NAMES = $(foreach pair,$(HANDOFF_MODES),$(firstword $(subst :, ,$(pair))))

# $(call slack_table,constraints,table,log)
slack_table = TABLE_SDC=$(1) TABLE_OUT=$(2) $(HANDOFF_SESSION) $(call run_handoff,scripts/slack_table.tcl,$(3))

.PHONY: check-sdc check-sdc-bad
check-sdc: views
	@for pair in $(HANDOFF_MODES); do mode=$${pair%%:*}; \
	  $(call slack_table,$${pair#*:},$(HANDOFF_DIR)/$$mode.original.slack,$(LOGS)/slack_$$mode.log) || exit 1; \
	  $(call slack_table,$(VIEW_DIR)/$(DESIGN_TOP).$$mode.sdc,$(HANDOFF_DIR)/$$mode.handoff.slack,$(LOGS)/slack_$$mode.handoff.log) || exit 1; \
	done
	@status=0; for mode in $(HANDOFF_NAMES); do python3 scripts/compare_slack.py --tolerance $(SDC_TOLERANCE) --label $$mode \
	  $(HANDOFF_DIR)/$$mode.original.slack $(HANDOFF_DIR)/$$mode.handoff.slack || status=1; done; \
	if [ $$status -ne 0 ]; then echo "FAIL: the hand-off constraints time the layout otherwise"; false; \
	else echo "PASS: the hand-off constraints give the originals' slacks"; fi

# The comparison must fail on a hand-off file whose link budgets lost their
# reference pin, as the arrival procedure answers before the clock tree, and
# on one without the memories' derate.
check-sdc-bad: check-sdc
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEW_DIR)/$(DESIGN_TOP).func.sdc > $(HANDOFF_DIR)/func.unreferenced.sdc
	@$(call slack_table,$(HANDOFF_DIR)/func.unreferenced.sdc,$(HANDOFF_DIR)/func.unreferenced.slack,$(LOGS)/slack_func.unreferenced.log)
	@if python3 scripts/compare_slack.py --tolerance $(SDC_TOLERANCE) --label "func without reference pin" \
	  $(HANDOFF_DIR)/func.original.slack $(HANDOFF_DIR)/func.unreferenced.slack > $(REPORTS)/check_sdc_bad.txt; then \
	  echo "FAIL: the comparison passed constraints without the reference pin"; false; \
	else head -4 $(REPORTS)/check_sdc_bad.txt; echo "The comparison rejects the constraints without the reference pin."; fi
	grep -v '^set_timing_derate .*get_lib_cells' $(VIEW_DIR)/$(DESIGN_TOP).func.sdc > $(HANDOFF_DIR)/func.underated.sdc
	@$(call slack_table,$(HANDOFF_DIR)/func.underated.sdc,$(HANDOFF_DIR)/func.underated.slack,$(LOGS)/slack_func.underated.log)
	@if python3 scripts/compare_slack.py --tolerance $(SDC_TOLERANCE) --label "func without memory derate" \
	  $(HANDOFF_DIR)/func.original.slack $(HANDOFF_DIR)/func.underated.slack > $(REPORTS)/check_sdc_underated.txt; then \
	  echo "FAIL: the comparison passed constraints without the memory derate"; false; \
	else head -4 $(REPORTS)/check_sdc_underated.txt; echo "The comparison rejects the constraints without the memory derate."; fi

# ---------------------------------------------------------------------------
# Hand-off views check
# ---------------------------------------------------------------------------

# The timing views' constraints, the abstract's outline, obstructions and
# pins, and the interface slacks of a parent that reads the abstract and
# each corner's timing view against the flat layout's at that corner. The
# views may read at most 1.5 ps more slack than the flat layout and at most
# 30 ps less. The flat layout takes back the reconvergence pessimism of the
# clk_mac tree that a launching register shares with the reference pin,
# which the parent cannot see. That credit is at most the derates' spread of
# 10% on the clk_mac insertion at SS: 26.5 ps on release 1.6's layout and
# 30.3 ps on the four-bank derivative's. The tolerance stays at 30 ps, so the
# derivative's check may fail by up to 0.3 ps on views that are right.
BOUNDARY_ABOVE = 1.5
BOUNDARY_BELOW = 30.0

# $(call boundary,side,corner,libraries,table,extra variables)
boundary = BOUNDARY_SIDE=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_LIBS="$(3)" BOUNDARY_OUT=$(4) \
  BOUNDARY_ODB=$(FINAL_DIR)/$(DESIGN_TOP).odb BOUNDARY_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef \
  BOUNDARY_RECORD=$(HANDOFF_DIR)/func.reference BOUNDARY_WORK=$(HANDOFF_DIR) $(5) \
  $(call run_handoff,scripts/boundary_timing.tcl,$(LOGS)/boundary_$(1)_$(2).log)
boundary_flat = $(call boundary,flat,$(1),$(2),$(HANDOFF_DIR)/boundary_flat_$(1).slack,BOUNDARY_SDC=$(VIEW_DIR)/$(DESIGN_TOP).func.sdc)
boundary_view = $(call boundary,view,$(1),$(2),$(4),BOUNDARY_SDC=tests/cases/boundary_top.sdc \
  BOUNDARY_LEF=$(VIEW_DIR)/$(DESIGN_TOP).lef BOUNDARY_VIEW=$(3))
compare_boundary = python3 scripts/compare_slack.py --tolerance $(BOUNDARY_ABOVE) --below $(BOUNDARY_BELOW) \
  --label "$(1)" $(HANDOFF_DIR)/boundary_flat_$(2).slack $(3)

check_context = test -s $(1) && ! grep -nE "^[^\#]*set_driving_cell" $(1)
check_abstract = python3 scripts/check_abstract.py --lef $(1) --def $(FINAL_DIR)/$(DESIGN_TOP).def \
  --technology $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --liberty $(VIEW_DIR)/$(DESIGN_TOP).ss.lib \
  --settings $(or $(2),$(SETTINGS))

.PHONY: check-views check-views-bad
check-views: views
	@$(call check_context,$(VIEW_CONTEXT)) || { echo "FAIL: the timing views were written with driving cells"; false; }
	$(call check_abstract,$(VIEW_DIR)/$(DESIGN_TOP).lef)
	$(call boundary_flat,ss,$(LIBS_SLOW))
	$(call boundary_flat,ff,$(LIBS_FAST) $(MACRO_LIBS))
	$(call boundary_view,ss,$(LIBS_SLOW),$(VIEW_DIR)/$(DESIGN_TOP).ss.lib,$(HANDOFF_DIR)/boundary_view_ss.slack)
	$(call boundary_view,ff,$(LIBS_FAST) $(MACRO_LIBS),$(VIEW_DIR)/$(DESIGN_TOP).ff.lib,$(HANDOFF_DIR)/boundary_view_ff.slack)
	@status=0; for corner in ss ff; do \
	  $(call compare_boundary,boundary $$corner,$$corner,$(HANDOFF_DIR)/boundary_view_$$corner.slack) || status=1; done; \
	if [ $$status -ne 0 ]; then echo "FAIL: the views time the interfaces otherwise than the flat layout"; false; \
	else echo "PASS: constraints, abstract and timing views of the hand-off agree with the flat layout"; fi

# Each part must fail on its bad input: constraints with the driving cells
# as the views' context, the abstract as the writer leaves it, which blocks
# the notch and the supply layers, the abstract against settings with
# release 1.0's width, and the FF view read as the SS one.
check-views-bad: check-views
	@if $(call check_context,$(VIEW_DIR)/$(DESIGN_TOP).func.sdc) > /dev/null; then \
	  echo "FAIL: the context check passed constraints with driving cells"; false; \
	else echo "The context check rejects constraints with driving cells."; fi
	@if $(call check_abstract,$(HANDOFF_DIR)/$(DESIGN_TOP).abstract.lef) > $(REPORTS)/check_abstract_bad.txt; then \
	  echo "FAIL: the abstract check passed the writer's abstract"; false; \
	else grep FAULT $(REPORTS)/check_abstract_bad.txt; \
	  echo "The abstract check rejects the writer's abstract."; fi
	@sed -E 's/^(OUTLINE_WIDTH +=).*/\1 216.324/' $(SETTINGS) > $(HANDOFF_DIR)/settings_wide.mk
	@if $(call check_abstract,$(VIEW_DIR)/$(DESIGN_TOP).lef,$(HANDOFF_DIR)/settings_wide.mk) \
	  > $(REPORTS)/check_abstract_wide.txt; then \
	  echo "FAIL: the abstract check passed settings with a width of 216.324 um"; false; \
	else grep FAULT $(REPORTS)/check_abstract_wide.txt; \
	  echo "The abstract check rejects settings with a width of 216.324 um."; fi
	$(call boundary_view,ss,$(LIBS_SLOW),$(VIEW_DIR)/$(DESIGN_TOP).ff.lib,$(HANDOFF_DIR)/boundary_swapped_ss.slack)
	@if $(call compare_boundary,boundary ss with the FF view,ss,$(HANDOFF_DIR)/boundary_swapped_ss.slack) \
	  > $(REPORTS)/check_views_bad.txt; then \
	  echo "FAIL: the boundary comparison passed the FF view at SS"; false; \
	else head -4 $(REPORTS)/check_views_bad.txt; echo "The boundary comparison rejects the FF view at SS."; fi

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

CLOCK_LIMITS  = CLOCK_INSERTION_DAC=350 CLOCK_INSERTION_DIVIDED=420 CLOCK_SKEW_LIMIT=80
CLOCK_CORNERS = slow typical fast
CLOCK_MODES   = func shift
clock_check = CLOCK_ODB=$(FINAL_DIR)/$(DESIGN_TOP).odb CLOCK_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef CLOCK_REPORT=$(1) \
  $(CLOCK_LIMITS) $(2) $(call run_layout,scripts/clock_report.tcl,$(3))

# Both modes at every corner, a session each
.PHONY: clock-report clock-report-bad
clock-report: $(FINAL_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/clock_report.rpt; status=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  CORNER=$$corner CLOCK_MODE=$$mode $(call clock_check,$(REPORTS)/clock_report_$${corner}_$$mode.rpt,,$(LOGS)/clock_report_$${corner}_$$mode.log) \
	    > /dev/null || status=1; \
	  cat $(REPORTS)/clock_report_$${corner}_$$mode.rpt >> $(REPORTS)/clock_report.rpt || status=1; echo >> $(REPORTS)/clock_report.rpt; \
	done; done; cat $(REPORTS)/clock_report.rpt; \
	if [ $$status -ne 0 ]; then echo "FAIL: a clock figure misses its limit or a session failed"; exit 1; fi; \
	echo "PASS: insertion and skew within their limits in both modes at every corner"

# The check must fail where the skew limit is tighter than the tree.
clock-report-bad: $(FINAL_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(REPORTS) $(LOGS)
	@if CORNER=slow CLOCK_MODE=shift $(call clock_check,$(REPORTS)/clock_report_bad.rpt,CLOCK_SKEW_LIMIT=5,$(LOGS)/clock_report_bad.log) \
	  > /dev/null 2>&1; then echo "FAIL: the clock check passed a 5 ps skew limit"; false; \
	else grep -c FAULT $(REPORTS)/clock_report_bad.rpt; echo "The clock check rejects a 5 ps skew limit."; fi

# ---------------------------------------------------------------------------
# Clock gate checks
# ---------------------------------------------------------------------------

# Setup and hold at the enable and test enable of every clock gate, in both
# modes at every corner, a session each
gating_check = GATING_ODB=$(FINAL_DIR)/$(DESIGN_TOP).odb GATING_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef GATING_REPORT=$(1) \
  GATING_MARGIN=$(2) $(call run_layout,scripts/gating_report.tcl,$(3))

.PHONY: gating-report gating-report-bad
gating-report: $(FINAL_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/gating_report.rpt; status=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  CORNER=$$corner GATING_MODE=$$mode $(call gating_check,$(REPORTS)/gating_report_$${corner}_$$mode.rpt,0,$(LOGS)/gating_report_$${corner}_$$mode.log) \
	    > /dev/null || status=1; \
	  cat $(REPORTS)/gating_report_$${corner}_$$mode.rpt >> $(REPORTS)/gating_report.rpt || status=1; echo >> $(REPORTS)/gating_report.rpt; \
	done; done; grep -E "gates, worst|FAULT" $(REPORTS)/gating_report.rpt; \
	if [ $$status -ne 0 ]; then echo "FAIL: a clock gate check misses or a session failed"; exit 1; fi; \
	echo "PASS: every clock gate check is met in both modes at every corner"

# The check must fail where each check must keep a full clk_dac period.
gating-report-bad: $(FINAL_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(REPORTS) $(LOGS)
	@if CORNER=slow GATING_MODE=func $(call gating_check,$(REPORTS)/gating_report_bad.rpt,889,$(LOGS)/gating_report_bad.log) \
	  > /dev/null 2>&1; then echo "FAIL: the clock gate check passed a margin of 889 ps"; false; \
	else grep -c FAULT $(REPORTS)/gating_report_bad.rpt; echo "The clock gate check rejects a margin of 889 ps."; fi

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

# Drawn by OpenROAD's viewer without a display; the picture is committed as
# doc/layout.png. doc/layout_marked.png marks the spare cells in red and the
# memory clock gates in green over the placed cells.
.PHONY: layout-picture
layout-picture: $(FINAL_DIR)/$(DESIGN_TOP).def
	PICTURE_DEF=$< PICTURE_FILE=$(LAYOUT_PICTURE) PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/layout_picture.log; false; }
	$(if $(MARKED_PICTURE),python3 scripts/marked_picture.py --def $< $(addprefix --lef ,$(CELL_LEFS)) --out $(MARKED_PICTURE) \
	  --mark 'spare_*:ff3030' --mark 'u_replay.u_bank*.u_gate.u_icg:30ff30' --mark 'u_seqmap.u_map*.u_gate.u_icg:30ff30')

# The placed design of a layout, drawn the same two ways into its reports:
# the viewer's picture and the cells with the replay unit in red, the bank
# write data trees in blue and the memory clock gates in green.
PLACEMENT_PICTURE = $(REPORTS)/placement
.PHONY: placement-picture
placement-picture: $(BUILD)/6_detail_place.odb
	@mkdir -p $(REPORTS) $(LOGS)
	PICTURE_DEF=$(BUILD)/6_detail_place.def PICTURE_FILE=$(PLACEMENT_PICTURE).png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/placement_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/placement_picture.log; false; }
	python3 scripts/marked_picture.py --def $(BUILD)/6_detail_place.def $(addprefix --lef ,$(CELL_LEFS)) --size 1.5 \
	  --out $(PLACEMENT_PICTURE)_marked.png --mark 'u_replay.u_bank*.u_gate.u_icg:30ff30' \
	  --mark 'u_seqmap.u_map*.u_gate.u_icg:30ff30' --mark 'bank_row*:3060ff' --mark 'u_replay.*:ff3030'

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Name, master and place of every spare cell of the final layout, committed
# as doc/spare_cells.csv once the layout is final. After a change in spare
# cells, SPARE_ROLES names the CSV (header spare,role) that gives each used
# spare its new role, and the table gains a role column. SPARE_LEFT names a
# second CSV with the unused spares by master, for the grid clusters and
# for each unit cluster.
SPARE_DEF   = $(FINAL_DIR)/$(DESIGN_TOP).def
SPARE_TABLE = doc/spare_cells.csv
SPARE_ROLES =
SPARE_LEFT  =
SPARE_TABLE_ARGUMENTS = $(if $(SPARE_ROLES),--roles $(SPARE_ROLES)) \
                        $(if $(SPARE_LEFT),--left $(SPARE_LEFT) --units $(SPARE_UNITS) --unit-clusters $(SPARE_UNIT_CLUSTERS))
.PHONY: spare-table spare-table-bad
spare-table: $(SPARE_DEF) $(SPARE_ROLES)
	python3 scripts/spare_table.py --def $(SPARE_DEF) --out $(SPARE_TABLE) $(SPARE_TABLE_ARGUMENTS)

# A role for a cell that the DEF does not have must fail.
spare-table-bad: $(SPARE_DEF)
	@mkdir -p $(BUILD)/spare_table
	@printf 'spare,role\nspare_9999_NAND2x1_0,planted role\n' > $(BUILD)/spare_table/roles_bad.csv
	@if python3 scripts/spare_table.py --def $(SPARE_DEF) --out $(BUILD)/spare_table/table_bad.csv \
	  --roles $(BUILD)/spare_table/roles_bad.csv > $(BUILD)/spare_table/bad.log; then \
	  echo "FAIL: the spare table took a role for spare_9999_NAND2x1_0"; exit 1; \
	elif ! grep -q '^FAULT: .*spare_9999_NAND2x1_0' $(BUILD)/spare_table/bad.log; then \
	  cat $(BUILD)/spare_table/bad.log; echo "FAIL: the spare table stopped without naming spare_9999_NAND2x1_0"; exit 1; \
	else cat $(BUILD)/spare_table/bad.log; echo "The spare table rejects a role for a cell that the DEF does not have."; fi

# ---------------------------------------------------------------------------
# Inspection
# ---------------------------------------------------------------------------

# Runs SCRIPT in a layout session with the flow's settings, on the checkpoint
# ODB, and prints its log.
.PHONY: inspect
inspect:
	@mkdir -p $(LOGS)
	@PREVIOUS=$(ODB) $(call run_layout,$(SCRIPT),$(LOGS)/inspect.log); cat $(LOGS)/inspect.log

# Worst setup paths of CLASS_ODB by class (chain datapath, cutover select,
# divided-clock crossings, tx outputs, memories, MAC side) at SS in the
# functional mode, with the count under zero and under the goal. The final
# layout takes its extracted parasitics, any other stage the placement
# estimate. A class without paths fails the report.
CLASS_ODB   = $(FINAL_DIR)/$(DESIGN_TOP).odb
CLASS_SPEF  = $(if $(filter $(FINAL_DIR)/%,$(CLASS_ODB)),$(FINAL_DIR)/$(DESIGN_TOP).spef)
CLASS_GOAL  = 20
CLASS_NAME  = $(basename $(notdir $(CLASS_ODB)))
.PHONY: path-classes
path-classes:
	@test -f $(CLASS_ODB) || { echo "FAIL: $(CLASS_ODB) is missing"; false; }
	@mkdir -p $(REPORTS) $(LOGS)
	@CLASS_ODB=$(CLASS_ODB) CLASS_SPEF=$(CLASS_SPEF) CLASS_GOAL=$(CLASS_GOAL) \
	  CLASS_REPORT=$(REPORTS)/path_classes_$(CLASS_NAME).rpt \
	  $(call run_layout,scripts/path_classes.tcl,$(LOGS)/path_classes_$(CLASS_NAME).log) \
	  || { echo "FAIL: the path classes of $(CLASS_ODB) are incomplete"; false; }
	@cat $(REPORTS)/path_classes_$(CLASS_NAME).rpt

# Inserted buffers, rebuilt gates and hold buffers of BUFFER_ODB by the
# class of the net behind them. The database is read as it stands, never
# rebuilt from here. A buffer whose root net fits no class, or a database
# without inserted buffers, fails the report.
BUFFER_ODB = $(FINAL_DIR)/$(DESIGN_TOP).odb
.PHONY: buffer-report
buffer-report:
	@test -f $(BUFFER_ODB) || { echo "FAIL: $(BUFFER_ODB) is missing"; false; }
	@mkdir -p $(REPORTS) $(LOGS) && rm -f $(REPORTS)/buffer_classes.rpt
	@BUFFER_ODB=$(BUFFER_ODB) BUFFER_REPORT=$(REPORTS)/buffer_classes.rpt \
	  $(call run_layout,scripts/buffer_classes.tcl,$(LOGS)/buffer_classes.log) \
	  || { echo "FAIL: the buffer report of $(BUFFER_ODB) is incomplete, $$(grep -cs FAULT $(REPORTS)/buffer_classes.rpt) faults"; false; }
	@cat $(REPORTS)/buffer_classes.rpt

# ---------------------------------------------------------------------------
# Global route congestion
# ---------------------------------------------------------------------------

# Overflow of the global route stage's first route, before its repair,
# routed again from CONGESTION_ODB as it stands in a session that writes no
# database. At the pinned thread count the route repeats exactly, so the
# figures are those of the stage's slow session. A report without its total,
# or a total above 0, fails.
CONGESTION_ODB     = $(BUILD)/8_repair.odb
CONGESTION_REPORT  = $(REPORTS)/congestion.rpt
CONGESTION_MARKERS = $(REPORTS)/congestion_markers.rpt

# $(call congestion_run,layer adjustment,report,markers,log)
congestion_run = CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_ODB_SHA=$$(sha256sum < $(CONGESTION_ODB) | cut -d ' ' -f 1) \
  CONGESTION_REPORT=$(2) CONGESTION_MARKERS=$(3) ROUTING_ADJUSTMENT=$(1) CORNER=slow \
  $(call run_layout,scripts/congestion.tcl,$(4))

# $(call congestion_check,report)
congestion_check = overflow=$$(sed -n 's/^Total overflow  *\([0-9][0-9]*\)$$/\1/p' $(1)); \
  if [ -z "$$overflow" ]; then echo "FAIL: $(1) gives no total overflow"; false; \
  elif [ "$$overflow" -ne 0 ]; then echo "FAIL: global routing in $(1) ends with an overflow of $$overflow tracks"; false; \
  else echo "PASS: global routing in $(1) ends without overflow"; fi

.PHONY: congestion congestion-bad
congestion:
	@test -f $(CONGESTION_ODB) || { echo "FAIL: $(CONGESTION_ODB) is missing"; false; }
	@mkdir -p $(REPORTS) $(LOGS) && rm -f $(CONGESTION_REPORT)
	@$(call congestion_run,$(ROUTING_ADJUSTMENT),$(CONGESTION_REPORT),$(CONGESTION_MARKERS),$(LOGS)/congestion.log)
	@cat $(CONGESTION_REPORT)
	@$(call congestion_check,$(CONGESTION_REPORT))

# The check must fail on the report without its total line, and on the same
# database routed at a layer adjustment of 0.95, which must give a report
# with an overflow above 0.
CONGESTION_BAD = $(REPORTS)/congestion_bad
congestion-bad: congestion
	@grep -v '^Total overflow' $(CONGESTION_REPORT) > $(CONGESTION_BAD)_no_total.rpt
	@if ($(call congestion_check,$(CONGESTION_BAD)_no_total.rpt)); then \
	  echo "FAIL: the congestion check passed a report without its total"; false; \
	else echo "The congestion check rejects a report without its total."; fi
	@rm -f $(CONGESTION_BAD).rpt
	@$(call congestion_run,0.95,$(CONGESTION_BAD).rpt,$(CONGESTION_BAD)_markers.rpt,$(LOGS)/congestion_bad.log)
	@if ($(call congestion_check,$(CONGESTION_BAD).rpt)); then \
	  echo "FAIL: the congestion check passed the route at a layer adjustment of 0.95"; false; \
	elif ! grep -q -E '^Total overflow +[1-9]' $(CONGESTION_BAD).rpt; then \
	  echo "FAIL: the route at a layer adjustment of 0.95 gave no overflow figure"; false; \
	else sed -n '/^Overflow in tracks/,$$p' $(CONGESTION_BAD).rpt; \
	  echo "The congestion check rejects the route at a layer adjustment of 0.95."; fi

# ---------------------------------------------------------------------------
# Own simulations
# ---------------------------------------------------------------------------

# Clock ratio of the own simulations. OWN_SIM_GRADE=1g25 runs the benches
# at the clk_dac period of design_1g25.json, plays the grade's cases
# (NAME_1g25) and writes to a folder of its own; left empty, they run at
# 1.125 GHz as before. The scan shift has no functional clock, so only its
# folder follows the grade.
OWN_SIM_GRADE =
GRADE_SUFFIX  = $(if $(OWN_SIM_GRADE),_$(OWN_SIM_GRADE))
ifneq ($(OWN_SIM_GRADE),)
ifneq ($(LAYOUT),chitral_ulsw)
$(error OWN_SIM_GRADE=$(OWN_SIM_GRADE): $(LAYOUT) has the 1.125 GHz grade alone)
endif
GRADE_PERIOD_NS := $(shell python3 -c 'import json, sys; print(*[clock["period_ns"] for clock in \
  json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_dac"])' design_$(OWN_SIM_GRADE).json 2> /dev/null)
ifeq ($(words $(GRADE_PERIOD_NS)),0)
$(error OWN_SIM_GRADE=$(OWN_SIM_GRADE): design_$(OWN_SIM_GRADE).json gives no clk_dac period)
endif
endif
GRADE_OPTIONS = $(if $(OWN_SIM_GRADE),+period_ns=$(GRADE_PERIOD_NS))
GRADE_MODEL   = $(if $(OWN_SIM_GRADE),--grade $(OWN_SIM_GRADE))

OWN_SIMS     = $(OWN_SIMS_BASE)$(GRADE_SUFFIX)
SCAN_SIM     = $(OWN_SIMS)/scan
SCAN_ODB     = $(BUILD)/5_scan_stitch.odb
SCAN_REPORT  = $(REPORTS)/scan_chains.rpt
CELL_MODELS  = $(PLATFORM_DIR)/verilog/stdcell
RAM_MODELS   = $(PLATFORM_DIR)/verilog/$(BANK_MACRO).v $(PLATFORM_DIR)/verilog/fakeram7_64x28.sv

# The kit models only the RVT cells, so the LVT and SLVT names are made from
# run-time copies.
$(OWN_SIMS)/cells/files.f: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	@ls $^ > $@
	@for model in $^; do for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  echo $(@D)/$$(basename $$model .v)_$$vt.v >> $@; done; done

# The stitched database is read as it stands, never rebuilt from here.
.PHONY: scan-sim scan-sim-bad
scan-sim: $(OWN_SIMS)/cells/files.f
	@test -f $(SCAN_ODB) -a -f $(SCAN_REPORT) || { echo "FAIL: $(SCAN_ODB) or $(SCAN_REPORT) is missing"; false; }
	@mkdir -p $(SCAN_SIM)
	$(call write_scan_netlist,$(SCAN_ODB),$(SCAN_SIM)/netlist.v,$(SCAN_SIM)/netlist.log)
	@awk 'NR > 1 {printf "@%x %x\n", $$1, $$2}' $(SCAN_REPORT) > $(SCAN_SIM)/lengths.hex
	@{ cat $<; ls $(RAM_MODELS); echo $(SCAN_SIM)/netlist.v; echo sim/scan_shift_tb.sv; } > $(SCAN_SIM)/files.f
	@$(call run_simulation,$(SCAN_SIM)/files.f,scan_shift_tb,$(SCAN_SIM)/scan.log,$(GATE_SIMULATION_OPTIONS) \
	  +lengths=$(SCAN_SIM)/lengths.hex) || { grep -v '^warning' $(SCAN_SIM)/scan.log | tail -20; false; }
	@grep -E '^chain|SCAN' $(SCAN_SIM)/scan.log

# The shift must fail on a netlist with two scan inputs swapped.
scan-sim-bad: scan-sim
	python3 sim/swap_scan.py $(SCAN_SIM)/netlist.v $(SCAN_SIM)/netlist_swapped.v
	@sed 's|$(SCAN_SIM)/netlist.v|$(SCAN_SIM)/netlist_swapped.v|' $(SCAN_SIM)/files.f > $(SCAN_SIM)/files_swapped.f
	@if $(call run_simulation,$(SCAN_SIM)/files_swapped.f,scan_shift_tb,$(SCAN_SIM)/scan_swapped.log,$(GATE_SIMULATION_OPTIONS) \
	  +lengths=$(SCAN_SIM)/lengths.hex); then echo "FAIL: the scan shift passed a netlist with swapped scan inputs"; false; \
	else grep -E 'BROKEN|SCAN FAIL' $(SCAN_SIM)/scan_swapped.log; echo "The scan shift rejects the swapped netlist."; fi

# Test mode exit: the scan shift's netlist is loaded with a random stream in
# test mode, both resets follow, and a bench case must then pass. The RAMs
# take the project's models, since the kit's 64x28 model is an empty box.
TEST_EXIT_SIM   = $(OWN_SIMS)/test_exit
TEST_EXIT_CASE  = reset_dac
TEST_EXIT_FILES = $(TEST_EXIT_SIM)/files.f

# $(call test_exit_run,resets,log)
test_exit_run = $(call run_simulation,$(TEST_EXIT_FILES),test_exit_tb,$(2),$(GATE_SIMULATION_OPTIONS) \
  +lengths=$(SCAN_SIM)/lengths.hex +case=$(TEST_EXIT_CASE)$(GRADE_SUFFIX) +resets=$(1) $(GRADE_OPTIONS))

.PHONY: test-exit test-exit-bad
test-exit: scan-sim
	@mkdir -p $(TEST_EXIT_SIM)
	@{ cat $(OWN_SIMS)/cells/files.f; echo models/$(BANK_MACRO).sv; echo models/fakeram7_64x28.sv; \
	  echo $(SCAN_SIM)/netlist.v; echo sim/test_exit_tb.sv; echo +incdir+sim; } > $(TEST_EXIT_FILES)
	@$(call test_exit_run,both,$(TEST_EXIT_SIM)/both.log) || { grep -v '^warning' $(TEST_EXIT_SIM)/both.log | tail -20; false; }
	@grep -E '^(SHIFT|RESETS|WORDS)|TESTEXIT' $(TEST_EXIT_SIM)/both.log

# The case must fail when the converter reset alone follows test mode, since
# the MAC side keeps the packet count that the scan load left.
test-exit-bad: test-exit
	@if $(call test_exit_run,converter,$(TEST_EXIT_SIM)/converter.log); then \
	  echo "FAIL: the test mode exit passed with the converter reset alone"; false; \
	elif ! grep -q 'TESTEXIT FAIL' $(TEST_EXIT_SIM)/converter.log; then \
	  echo "FAIL: the run with the converter reset alone ended without a verdict"; \
	  grep -v '^warning' $(TEST_EXIT_SIM)/converter.log | tail -12; false; \
	else grep -E '^(RESETS|WORDS)' $(TEST_EXIT_SIM)/converter.log; grep -m 3 '^ERROR' $(TEST_EXIT_SIM)/converter.log; \
	  grep 'TESTEXIT FAIL' $(TEST_EXIT_SIM)/converter.log; \
	  echo "The test mode exit rejects the converter reset alone."; fi

# RTL runs take the kit's models of the wrapped cells and the project's RAM
# models.
RTL_SIM_FILES = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) models/$(BANK_MACRO).sv models/fakeram7_64x28.sv $(RTL_FILES)
XCHECK_SIM    = $(OWN_SIMS)/xcheck
XCHECK_FILES  = $(XCHECK_SIM)/files.f

$(XCHECK_FILES): FORCE
	@mkdir -p $(@D)
	@{ ls $(RTL_SIM_FILES) sim/reset_xcheck_tb.sv; echo +incdir+sim; } > $@

.PHONY: xcheck xcheck-bad
xcheck: $(XCHECK_FILES)
	@$(call run_simulation,$(XCHECK_FILES),reset_xcheck_tb,$(XCHECK_SIM)/xcheck.log,$(GRADE_OPTIONS)) || { tail -12 $(XCHECK_SIM)/xcheck.log; false; }
	@grep XCHECK $(XCHECK_SIM)/xcheck.log

# $(call unit_run,folder,top,log,tag,summary pattern,bench,options): a
# unit bench on folder/files.f, whose log must hold TAG PASS and no TAG FAIL
# and whose simulator must exit 0; it ends with an empty line, so that a
# foreach gives one recipe line a run
define unit_run
	@log=$(1)/$(3); \
	$(call run_simulation,$(1)/files.f,$(2),$$log,$(7)); status=$$?; \
	grep -E '^$(5)' $$log; \
	if grep -q '$(4) FAIL' $$log; then grep -m 20 '$(4) FAIL' $$log; echo "FAIL: the $(6) failed"; false; \
	elif [ $$status -ne 0 ]; then tail -20 $$log; echo "FAIL: the simulator exited with $$status"; false; \
	elif ! grep -q '^$(4) PASS' $$log; then tail -20 $$log; echo "FAIL: the $(6) gave no verdict"; false; \
	else echo "PASS: the $(6) passed"; fi

endef

# $(call unit_bad,folder,top,log,tag,bench,options,name): the bench on a
# copy of the RTL patched with sim/name.patch, in folder/name, must fail with
# its verdict
define unit_bad
$(call patched_rtl,$(1)/$(7),sim/$(7).patch,$(1)/files.f)
	@log=$(1)/$(7)/$(3); \
	if $(call run_simulation,$(1)/$(7)/files.f,$(2),$$log,$(6)); then \
	  echo "FAIL: the $(5) passed sim/$(7).patch"; false; \
	elif ! grep -q '$(4) FAIL' $$log; then \
	  tail -20 $$log; echo "FAIL: the $(5) stopped on sim/$(7).patch without a verdict"; false; \
	else grep -m 3 '$(4) FAIL' $$log; echo "The $(5) rejects sim/$(7).patch."; fi

endef

# $(call patched_rtl,folder,patch,file list): a copy of rtl/ in the folder
# with the patch applied, and the file list pointed at it as folder/files.f
define patched_rtl
	@rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/
	patch -s -d $(1) -p1 < $(2)
	@sed 's|^rtl/|$(1)/rtl/|' $(3) > $(1)/files.f
endef

# $(call xcheck_bad,name,patch,pattern of the faults shown): the run on a
# patched copy of the RTL must fail with its verdict and show the pattern
define xcheck_bad
$(call patched_rtl,$(XCHECK_SIM)/$(1),$(2),$(XCHECK_FILES))
	@if $(call run_simulation,$(XCHECK_SIM)/$(1)/files.f,reset_xcheck_tb,$(XCHECK_SIM)/$(1)/xcheck.log,$(GRADE_OPTIONS)); then \
	  echo "FAIL: the four-state run passed $(2)"; false; \
	elif ! grep -q 'XCHECK FAIL' $(XCHECK_SIM)/$(1)/xcheck.log || ! grep -q -E '$(3)' $(XCHECK_SIM)/$(1)/xcheck.log; then \
	  echo "FAIL: the four-state run on $(2) failed without showing '$(3)'"; tail -12 $(XCHECK_SIM)/$(1)/xcheck.log; false; \
	else grep -m 2 -E '$(3)' $(XCHECK_SIM)/$(1)/xcheck.log; grep 'XCHECK FAIL' $(XCHECK_SIM)/$(1)/xcheck.log; \
	  echo "The four-state run rejects $(2)."; fi
endef

# The check must fail on copies of the RTL whose tx_valid or tx_data
# registers lack their reset, on one whose chain clocks stop at the release
# without a flush, and on one whose clk_half enables take the flush inverted.
xcheck-bad: $(XCHECK_FILES)
	$(call xcheck_bad,no_reset_tx_valid,sim/no_reset_tx_valid.patch,unknown output:.* tx0_valid)
	$(call xcheck_bad,no_output_reset,sim/no_output_reset.patch,unknown output:.* tx0_data)
	$(call xcheck_bad,no_chain_flush,sim/no_chain_flush.patch,unknown at the end: u_chain1)
	$(call xcheck_bad,inverted_half_flush,sim/inverted_half_flush.patch,chain clock fault: chain 1 clk_half)

# The reset runs play the cutover case as generated, in which the new chain's
# first frame follows the frame before it, and a copy with every strobe moved
# clear of the frame before it, so that each frame starts from its own
# strobe. The reference model gives each valid sample and its place in its
# run of frames. Every seed must pass and give the same RESULT line.
PHASE_SIM   = $(OWN_SIMS)/phase
PHASE_SEEDS = 1 2 3 4 5 6 7 8 9 10
PHASE_CASE  = tests/cases/cutover$(GRADE_SUFFIX)
PHASE_FILES = $(PHASE_SIM)/files.f

# $(call phase_run,file list,stimulus,expected prefix,seed,log)
phase_run = $(call run_simulation,$(1),reset_phase_tb,$(5),+seed=$(4) +stim=$(2) +expect=$(3) $(GRADE_OPTIONS))

# $(call phase_seeds,name,stimulus)
define phase_seeds
	@rm -f $(PHASE_SIM)/$(1)_results.txt
	@for seed in $(PHASE_SEEDS); do \
	  log=$(PHASE_SIM)/$(1)_seed$$seed.log; \
	  $(call phase_run,$(PHASE_FILES),$(2),$(PHASE_SIM)/$(1),$$seed,$$log) \
	    || { grep -E -v '^(warning|rtl/)' $$log | tail -12; exit 1; }; \
	  grep -q '^PHASE PASS' $$log || { echo "FAIL: seed $$seed of $(1) gave no verdict"; exit 1; }; \
	  grep -E '^(SEED|CUTOVER|SAMPLES)' $$log; grep '^RESULT' $$log >> $(PHASE_SIM)/$(1)_results.txt; done
	@if [ $$(wc -l < $(PHASE_SIM)/$(1)_results.txt) -ne $(words $(PHASE_SEEDS)) ]; then \
	  echo "FAIL: $$(wc -l < $(PHASE_SIM)/$(1)_results.txt) RESULT lines from $(words $(PHASE_SEEDS)) $(1) runs"; false; \
	elif [ $$(sort -u $(PHASE_SIM)/$(1)_results.txt | wc -l) -ne 1 ]; then \
	  echo "FAIL: the $(1) runs differ"; sort $(PHASE_SIM)/$(1)_results.txt | uniq -c; false; \
	else echo "PASS: $$(wc -l < $(PHASE_SIM)/$(1)_results.txt) $(1) runs agree: $$(sort -u $(PHASE_SIM)/$(1)_results.txt)"; fi
endef

$(PHASE_FILES): FORCE
	@mkdir -p $(@D)
	@{ ls $(RTL_SIM_FILES) sim/reset_phase_tb.sv; echo +incdir+sim; } > $@

.PHONY: reset-sim reset-sim-case reset-sim-spaced reset-sim-bad
reset-sim: reset-sim-case reset-sim-spaced

reset-sim-case: $(PHASE_FILES)
	python3 sim/expected_samples.py --stim $(PHASE_CASE).stim.hex --out $(PHASE_SIM)/cutover --same-as $(PHASE_CASE) $(GRADE_MODEL)
	$(call phase_seeds,cutover,$(PHASE_CASE).stim.hex)

reset-sim-spaced: $(PHASE_FILES)
	python3 sim/space_strobes.py $(PHASE_CASE).stim.hex $(PHASE_SIM)/cutover_spaced.stim.hex 12288
	python3 sim/expected_samples.py --stim $(PHASE_SIM)/cutover_spaced.stim.hex --out $(PHASE_SIM)/cutover_spaced $(GRADE_MODEL)
	$(call phase_seeds,cutover_spaced,$(PHASE_SIM)/cutover_spaced.stim.hex)

# $(call phase_bad,name,patch,pattern of the faults shown): seed 11 of the
# case as generated on a patched copy of the RTL must fail
define phase_bad
$(call patched_rtl,$(PHASE_SIM)/$(1),$(2),$(PHASE_FILES))
	@if $(call phase_run,$(PHASE_SIM)/$(1)/files.f,$(PHASE_CASE).stim.hex,$(PHASE_SIM)/cutover,11,$(PHASE_SIM)/$(1)/seed11.log); then \
	  echo "FAIL: the reset run passed $(2)"; false; \
	elif ! grep -q 'PHASE FAIL' $(PHASE_SIM)/$(1)/seed11.log; then \
	  echo "FAIL: seed 11 on $(2) ended without a verdict"; tail -12 $(PHASE_SIM)/$(1)/seed11.log; false; \
	else grep -m 2 -E '$(3)' $(PHASE_SIM)/$(1)/seed11.log; grep -E '^(SAMPLES|RESULT)' $(PHASE_SIM)/$(1)/seed11.log; \
	  if grep -q -x -F -f $(PHASE_SIM)/cutover_results.txt $(PHASE_SIM)/$(1)/seed11.log; then \
	    echo "FAIL: seed 11 on $(2) gives the RESULT of the good runs"; false; fi; \
	  echo "The reset run rejects $(2)."; fi
endef

# The runs must fail on a copy of the RTL whose divider starts in another
# phase, and on one that leaves a symbol free between back-to-back frames.
reset-sim-bad: reset-sim-case
	$(call phase_bad,shifted_divider,sim/shifted_divider.patch,first rises)
	$(call phase_bad,cutover_gap,sim/cutover_gap.patch,places it)

# The reset runs of the case as generated on the scan shift's netlist, the
# final layout's under own-checks. The netlist's handshake and sequence
# registers have no reset and stay unknown from an unknown start, so each
# seed starts every flop at random values of its own. Every seed must pass
# and give the RESULT line of the RTL runs.
PHASE_GATES       = $(PHASE_SIM)/gates
PHASE_GATE_FILES  = $(PHASE_GATES)/files.f

# $(call phase_gate_run,file list,seed,log)
phase_gate_run = $(call run_simulation,$(1),reset_phase_tb,$(3),$(GATE_SIMULATION_OPTIONS) $(call random_start,$(2)) \
  +seed=$(2) +stim=$(PHASE_CASE).stim.hex +expect=$(PHASE_SIM)/cutover $(GRADE_OPTIONS))

.PHONY: reset-sim-gates reset-sim-gates-bad
reset-sim-gates: scan-sim reset-sim-case
	@mkdir -p $(PHASE_GATES) && rm -f $(PHASE_GATES)/results.txt
	@{ cat $(OWN_SIMS)/cells/files.f; echo models/$(BANK_MACRO).sv; echo models/fakeram7_64x28.sv; \
	  echo $(SCAN_SIM)/netlist.v; echo sim/reset_phase_tb.sv; echo +incdir+sim; echo +define+GATE_PROBES; } > $(PHASE_GATE_FILES)
	@for seed in $(PHASE_SEEDS); do \
	  log=$(PHASE_GATES)/seed$$seed.log; \
	  $(call phase_gate_run,$(PHASE_GATE_FILES),$$seed,$$log) || { grep -E -v '^warning' $$log | tail -12; exit 1; }; \
	  grep -q '^PHASE PASS' $$log || { echo "FAIL: seed $$seed on the netlist gave no verdict"; exit 1; }; \
	  grep -E '^(SEED|CUTOVER|SAMPLES)' $$log; grep '^RESULT' $$log >> $(PHASE_GATES)/results.txt; done
	@if [ $$(wc -l < $(PHASE_GATES)/results.txt) -ne $(words $(PHASE_SEEDS)) ]; then \
	  echo "FAIL: $$(wc -l < $(PHASE_GATES)/results.txt) RESULT lines from $(words $(PHASE_SEEDS)) runs on the netlist"; false; \
	elif [ "$$(sort -u $(PHASE_GATES)/results.txt)" != "$$(sort -u $(PHASE_SIM)/cutover_results.txt)" ]; then \
	  echo "FAIL: the runs on the netlist differ from the RTL runs"; sort $(PHASE_GATES)/results.txt | uniq -c; false; \
	else echo "PASS: $(words $(PHASE_SEEDS)) runs on the netlist agree with the RTL runs: $$(sort -u $(PHASE_GATES)/results.txt)"; fi

# Seed 11 must fail on a netlist copy whose clk_half and clk_qtr root
# multiplexers take each other's gated clock.
reset-sim-gates-bad: reset-sim-gates
	python3 sim/swap_roots.py $(SCAN_SIM)/netlist.v $(PHASE_GATES)/netlist_swapped.v
	@sed 's|$(SCAN_SIM)/netlist.v|$(PHASE_GATES)/netlist_swapped.v|' $(PHASE_GATE_FILES) > $(PHASE_GATES)/files_swapped.f
	@log=$(PHASE_GATES)/swapped_seed11.log; \
	if $(call phase_gate_run,$(PHASE_GATES)/files_swapped.f,11,$$log); then \
	  echo "FAIL: the reset run passed the netlist with swapped root clocks"; false; \
	elif ! grep -q 'PHASE FAIL' $$log; then \
	  echo "FAIL: the run on the swapped netlist ended without a verdict"; tail -12 $$log; false; \
	else grep -m 2 -E 'rises' $$log; grep -E '^(SAMPLES|RESULT)' $$log; \
	  echo "The reset run on the netlist rejects the swapped root clocks."; fi

# Macro accesses: the top-level testbench runs one case under a monitor that
# counts, for each macro, the clk_qtr cycles with ce_in high, and for each
# chain and each group of holding registers the edges of its clock. The case
# must pass and every count must be printed.
ACCESS_SIM   = $(OWN_SIMS)/macro_access
ACCESS_CASE  = workload
ACCESS_LOG   = $(ACCESS_SIM)/$(ACCESS_CASE).log
ACCESS_LINES = 25

.PHONY: macro-access
macro-access:
	@mkdir -p $(ACCESS_SIM)
	@printf '%s\n' $(RTL_SIM_FILES) tb/chitral_ulsw_tb.sv sim/macro_access_tb.sv > $(ACCESS_SIM)/files.f
	@$(call run_simulation,$(ACCESS_SIM)/files.f,macro_access_tb,$(ACCESS_LOG),+case=$(ACCESS_CASE)) \
	  || { grep -v '^warning' $(ACCESS_LOG) | tail -20; false; }
	@grep -q '^BENCH PASS' $(ACCESS_LOG) || { grep -v '^warning' $(ACCESS_LOG) | tail -20; \
	  echo "FAIL: case $(ACCESS_CASE) did not pass under the monitor"; false; }
	@if [ $$(grep -c '^ACCESS' $(ACCESS_LOG)) -ne $(ACCESS_LINES) ]; then \
	  echo "FAIL: $$(grep -c '^ACCESS' $(ACCESS_LOG)) ACCESS lines in $(ACCESS_LOG), not $(ACCESS_LINES)"; false; fi
	@grep '^ACCESS' $(ACCESS_LOG)

# ---------------------------------------------------------------------------
# Status unit
# ---------------------------------------------------------------------------

# The OVERFLOW count's own bench: saturation, a read-back lost in the full
# merge queue, drops in the clearing cycle and both resets. The log must
# hold STATUS PASS and no STATUS FAIL, and the simulator must exit 0.
STATUS_SIM     = $(OWN_SIMS)/status_unit
STATUS_RTL     = rtl/release_pkg.sv rtl/chitral_pkg.sv rtl/sync_bit.sv rtl/fifo_async.sv rtl/status_link.sv rtl/status.sv
STATUS_PATCHES = status_lost_read_clears status_clear_over_drop status_count_wraps status_fifo_drop_uncounted

.PHONY: status-unit status-unit-bad
status-unit:
	@mkdir -p $(STATUS_SIM)
	@printf '%s\n' $(STATUS_RTL) sim/status_unit_tb.sv > $(STATUS_SIM)/files.f
	$(call unit_run,$(STATUS_SIM),status_unit_tb,status.log,STATUS,STATUS (SCENARIO|CHECKED),status unit bench)

# The bench must fail on copies of the status unit that clear the count on
# a read-back lost in the full queue, that let the clear win over the drops
# of its cycle, that let the count wrap, and that leave drops at the status
# FIFO uncounted.
status-unit-bad: status-unit
	$(foreach name,$(STATUS_PATCHES),$(call unit_bad,$(STATUS_SIM),status_unit_tb,status.log,STATUS,status unit bench,,$(name)))

# ---------------------------------------------------------------------------
# Memory clock gates
# ---------------------------------------------------------------------------

# The replay banks and the sequence maps with the kit's clock gate model.
# Each macro's gated clock must pulse in exactly the clk_qtr cycles that read
# or write it, and in every cycle with scan_en, and every rd_out must equal
# that of a copy of the macro on the ungated clock. The log must hold
# MEMGATE PASS and no MEMGATE FAIL, and the simulator must exit 0.
GATE_SIM     = $(OWN_SIMS)/memory_gate
GATE_RTL     = $(RELEASE_PACKAGE) rtl/chitral_pkg.sv rtl/clock_gate.sv $(BANK_WRAPPER) rtl/ram_64x28.sv $(REPLAY_UNIT) rtl/seqmap.sv
GATE_SOURCES = $(strip models/$(BANK_MACRO).sv models/fakeram7_64x28.sv $(GATE_RTL) $(GATE_DEFINES) sim/memory_gate_tb.sv)
GATE_PATCHES = $(BANK_PATCHES) map_gate_held_open map_gate_write_only

.PHONY: memory-gate memory-gate-bad
memory-gate:
	@mkdir -p $(GATE_SIM)
	@{ ls $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v); \
	  printf '%s\n' $(GATE_SOURCES); } > $(GATE_SIM)/files.f
	$(call unit_run,$(GATE_SIM),memory_gate_tb,memory_gate.log,MEMGATE,MEMGATE (SCENARIO|MACRO|CHECKED),memory gate bench)

# The bench must fail on copies whose bank gate is held open, whose bank
# gate leaves out the second reader's accesses while ce_in keeps them, whose
# map gate is held open, and whose map gate passes writes only.
memory-gate-bad: memory-gate
	$(foreach name,$(GATE_PATCHES),$(call unit_bad,$(GATE_SIM),memory_gate_tb,memory_gate.log,MEMGATE,memory gate bench,,$(name)))

# ---------------------------------------------------------------------------
# Four-bank replay reads
# ---------------------------------------------------------------------------

# Every run of the bench on the four-bank derivative's RTL, under a monitor
# that answers each read from flat banks written as release 1.6 writes them.
# A word that differs or changes at the edge that takes it, a row read before
# its fill, or a post into a full write queue fails the run. Each log must
# hold REPLAY PASS and BENCH PASS, and the simulator must exit 0.
REPLAY_SIM     = $(OWN_SIMS)/replay_check
REPLAY_DESIGN  = design_4bank.json
REPLAY_RTL     = $(shell sed -e 's|//.*||' rtl/files_4bank.f | grep -v '^[[:space:]]*$$')
REPLAY_PATCHES = odd_word_low_half

# $(call replay_runs,file list,folder): every run of the bench, a log each
define replay_runs
status=0; index=0; \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(REPLAY_DESIGN) \
	  > $(2)/plusargs.txt || exit 1; \
	while read -r arguments; do index=$$((index + 1)); log=$(2)/run$$index.log; \
	  $(call run_simulation,$(1),replay_check_tb,$$log,$$arguments) || status=1; \
	  if ! grep -q '^REPLAY PASS' $$log || ! grep -q '^BENCH PASS' $$log; then status=1; fi; \
	  echo "$$arguments: $$(grep -E '^(BENCH|REPLAY) (PASS|FAIL)' $$log | head -3 | tr '\n' ' ')"; \
	done < $(2)/plusargs.txt; exit $$status
endef

.PHONY: replay-check replay-check-bad
replay-check:
	@mkdir -p $(REPLAY_SIM)
	@{ ls $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v); \
	  printf '%s\n' models/fakeram_256x128.sv models/fakeram7_64x28.sv $(REPLAY_RTL) tb/chitral_ulsw_tb.sv sim/replay_check_tb.sv; } \
	  > $(REPLAY_SIM)/files.f
	@($(call replay_runs,$(REPLAY_SIM)/files.f,$(REPLAY_SIM))) \
	  && echo "PASS: every read of the four-bank replay unit gives release 1.6's word" \
	  || { echo "FAIL: the replay check failed"; false; }
	@grep -h -E '^REPLAY (source|queue)' $(REPLAY_SIM)/run1.log

# $(call replay_bad,name): a patched copy of the RTL must fail the check
define replay_bad
$(call patched_rtl,$(REPLAY_SIM)/$(1),sim/$(1).patch,$(REPLAY_SIM)/files.f)
	@if ($(call replay_runs,$(REPLAY_SIM)/$(1)/files.f,$(REPLAY_SIM)/$(1))) > $(REPLAY_SIM)/$(1)/runs.txt; then \
	  echo "FAIL: the replay check passed sim/$(1).patch"; false; \
	elif ! grep -q '^REPLAY FAIL' $(REPLAY_SIM)/$(1)/run*.log; then \
	  cat $(REPLAY_SIM)/$(1)/runs.txt; echo "FAIL: the replay check stopped on sim/$(1).patch without a verdict"; false; \
	else grep -h -m 1 '^REPLAY FAIL' $(REPLAY_SIM)/$(1)/run1.log; echo "The replay check rejects sim/$(1).patch."; fi

endef

# The check must fail on a copy whose odd word takes the low half of the
# reader's row.
replay-check-bad: replay-check
	$(foreach name,$(REPLAY_PATCHES),$(call replay_bad,$(name)))

# ---------------------------------------------------------------------------
# Four-bank replay unit
# ---------------------------------------------------------------------------

# The four-bank replay unit alone, with the kit's clock gate model, against a
# flat memory: every word read, every row written at the macro pins, and the
# macros' contents after each case. Each seed runs the directed cases and
# random traffic of its own. Every log must hold REPLAY PASS and no REPLAY
# FAIL, and the simulator must exit 0.
REPLAY_UNIT_SIM     = $(OWN_SIMS)/replay_unit
REPLAY_UNIT_RTL     = rtl/release_4bank_pkg.sv rtl/chitral_pkg.sv rtl/clock_gate.sv rtl/ram_256x128.sv rtl/replay_4bank.sv
REPLAY_UNIT_SEEDS   = 1 2 3 4
REPLAY_UNIT_PATCHES = replay_last_odd_dropped replay_writer_first replay_reset_late replay_odd_slot_offset

.PHONY: replay-unit replay-unit-bad
replay-unit:
	@mkdir -p $(REPLAY_UNIT_SIM)
	@{ ls $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v); \
	  printf '%s\n' models/fakeram_256x128.sv $(REPLAY_UNIT_RTL) sim/replay_unit_tb.sv; } > $(REPLAY_UNIT_SIM)/files.f
	$(foreach seed,$(REPLAY_UNIT_SEEDS),$(call unit_run,$(REPLAY_UNIT_SIM),replay_unit_tb,seed$(seed).log,REPLAY,REPLAY (CASE|MEETS|RESETS|CHECKED),replay unit bench on seed $(seed),+seed=$(seed)))

replay-unit-bad: replay-unit
	$(foreach name,$(REPLAY_UNIT_PATCHES),$(call unit_bad,$(REPLAY_UNIT_SIM),replay_unit_tb,seed1.log,REPLAY,replay unit bench,+seed=1,$(name)))

# ---------------------------------------------------------------------------
# Link at a converter reset
# ---------------------------------------------------------------------------

# The top level on the RTL under a MAC that takes the link outputs 800 ps
# before each clk_mac edge. rst_dac_n falls late in a cycle with a frame word
# waiting, and the frame after the release must be stored and played with
# its register-shaped payload left alone. Both targets run at 1.125 GHz and
# at every further grade of the layout, or at the grade of OWN_SIM_GRADE
# alone. The log must hold LINKRESET PASS and no LINKRESET FAIL, and the
# simulator must exit 0.
LINK_SIM    = $(OWN_SIMS)/link_reset
LINK_FILES  = $(LINK_SIM)/files.f
LINK_PATCH  = async_converter_reset
LINK_GRADES = $(if $(OWN_SIM_GRADE),,$(patsubst own-sims-%,%,$(GRADE_SIMS)))

# $(call link_grade,target,grade)
define link_grade
	$(MAKE) $(1) OWN_SIM_GRADE=$(2)

endef

# The list is written whole and then moved, since the runs of both targets
# at a further grade may write it at once.
$(LINK_FILES): FORCE
	@mkdir -p $(@D)
	@{ ls $(RTL_SIM_FILES) sim/link_reset_tb.sv; echo +incdir+sim; } > $@.$$$$ && mv -f $@.$$$$ $@

.PHONY: link-reset link-reset-bad
link-reset: $(LINK_FILES)
	$(call unit_run,$(LINK_SIM),link_reset_tb,link_reset.log,LINKRESET,(PERIODS|LINKRESET (CUT|CHECKED)),link reset bench,$(GRADE_OPTIONS))
	$(foreach grade,$(LINK_GRADES),$(call link_grade,link-reset,$(grade)))

# The bench must fail in every cut on a copy whose converter reset reaches
# ing_ready inside a clk_mac cycle, as before the flip-flops after its
# synchronizer.
link-reset-bad: $(LINK_FILES)
	$(call unit_bad,$(LINK_SIM),link_reset_tb,link_reset.log,LINKRESET,link reset bench,$(GRADE_OPTIONS),$(LINK_PATCH))
	@log=$(LINK_SIM)/$(LINK_PATCH)/link_reset.log; \
	if grep -q '^LINKRESET CUT.* 0 faults$$' $$log; then \
	  grep '^LINKRESET CUT' $$log; echo "FAIL: a cut passed sim/$(LINK_PATCH).patch"; false; \
	else grep -E '^PERIODS' $$log; grep '^LINKRESET CUT' $$log; \
	  echo "Every cut fails on sim/$(LINK_PATCH).patch."; fi
	$(foreach grade,$(LINK_GRADES),$(call link_grade,link-reset-bad,$(grade)))

# ---------------------------------------------------------------------------
# All own simulations with their failing inputs
# ---------------------------------------------------------------------------

.PHONY: own-sims own-sims-1g25
own-sims: scan-sim scan-sim-bad test-exit test-exit-bad xcheck xcheck-bad reset-sim reset-sim-bad \
          reset-sim-gates reset-sim-gates-bad $(UNIT_SIMS)

# The reset runs, the four-state run and the test mode exit with their
# failing inputs at the 1.25 GHz grade's clk_dac period, and the scan shift
# whose netlist the test mode exit and the netlist's reset runs take
own-sims-1g25:
	$(MAKE) scan-sim scan-sim-bad test-exit test-exit-bad xcheck xcheck-bad reset-sim reset-sim-bad \
	  reset-sim-gates reset-sim-gates-bad OWN_SIM_GRADE=1g25

# ---------------------------------------------------------------------------
# ECO on a routed layout
# ---------------------------------------------------------------------------

include flow/eco.mk
include flow/gds_layers.mk

