# ---------------------------------------------------------------------------
# eco.mk : release 1.3, the OVERFLOW read clear as an ECO on release 1.2
# ---------------------------------------------------------------------------

# Release 1.2's RTL, model, bench, cases and layout scripts stay as they are.
# The change is a patch that is applied to a copy under the ECO's build
# folder, whose netlist is synthesized as the base's is, and whose cones are
# copied into release 1.2's routed database by the ECO stages.
ECO_BUILD   = build/$(DESIGN_TOP)_eco
ECO_SOURCE  = $(ECO_BUILD)/source
ECO_HASHES  = $(ECO_BUILD)/hashes
ECO_LOGS    = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_SYNTH   = $(ECO_BUILD)/synth
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED  = rtl model tb tests/cases

# $(call eco_hash,name,previous hashes,values,files)
define eco_hash
$(ECO_HASHES)/$(1): $(addprefix $(ECO_HASHES)/,$(2)) FORCE
	@mkdir -p $(ECO_HASHES)
	@{ cat $(addprefix $(ECO_HASHES)/,$(2)) /dev/null; echo "$(3)"; sha256sum $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of ECO $(1) changed"; fi
endef

ECO_BASE_FILES = $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
$(eval $(call eco_hash,source,,$(ECO_COPIED),$(ECO_PATCHES) $(ECO_BASE_FILES) eco/design.json))

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The copy holds release 1.2's committed files with the patches applied, and
# the cases that its generator writes from the patched model.
$(ECO_SOURCE)/applied: $(ECO_HASHES)/source
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	git ls-files -z $(ECO_COPIED) | xargs -0 cp --parents -t $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|^\([^#/+-]\)|$(ECO_SOURCE)/\1|' $(ECO_SOURCE)/rtl/files.f > $(ECO_SOURCE)/files.f
	python3 $(ECO_SOURCE)/tests/cases/generate.py > $(ECO_SOURCE)/generate.log
	cp eco/design.json $(ECO_SOURCE)/design.json
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

$(eval $(call eco_hash,synth,source,$(call values,$(SYNTH_SETTINGS)) $(LIBS_SLOW),tools/synth.tcl $(SDC_FUNC) $(SHARED_INPUTS)))

$(ECO_SYNTH)/$(DESIGN_TOP).v: $(ECO_HASHES)/synth | $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_SYNTH) $(ECO_LOGS)
	RTL_FILE_LIST=$(ECO_SOURCE)/files.f SYNTH_DIR=$(ECO_SYNTH) $(call run_synthesis,$(ECO_LOGS)/synth.log)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/$(DESIGN_TOP).v

# ---------------------------------------------------------------------------
# Cones of the changed registers
# ---------------------------------------------------------------------------

# The new netlist's cones are copied into release 1.2's final database; the
# gates that the layout already has, by proof, are read from it.
ECO_START   = $(FINAL_DIR)/$(DESIGN_TOP)
ECO_LEFS    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBERTY = $(filter-out $(MACRO_LIBS),$(LIBS_SLOW))

# The base's own hash stands for its final database.
$(eval $(call eco_hash,cones,synth,$(ECO_LEFS) $(ECO_LIBERTY),scripts/eco_cones.py eco/changed_registers.txt $(HASHES)/final))
$(ECO_HASHES)/cones: $(HASHES)/final

$(ECO_BUILD)/patch.txt: $(ECO_HASHES)/cones | $(ECO_SYNTH)/$(DESIGN_TOP).v $(ECO_START).gds
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_cones.py --new $(ECO_SYNTH)/$(DESIGN_TOP).v --layout $(ECO_START).v \
	  --changed eco/changed_registers.txt $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --patch $@ --report $(ECO_REPORTS)/cones.rpt

.PHONY: eco-cones
eco-cones: $(ECO_BUILD)/patch.txt

# ---------------------------------------------------------------------------
# ECO stages on the routed database
# ---------------------------------------------------------------------------

# The first stage copies the cones, sweeps the dead gates, places and
# routes the new cells, with a checkpoint after each step; the next two
# time the result at the fast and slow corners and mend what misses.
ECO_ENV = ECO_PATCH=$(ECO_BUILD)/patch.txt ECO_START_CELLS=$(ECO_BUILD)/start_cells.txt ECO_REPORT=$(ECO_REPORTS)/1_eco_changes.rpt \
  ECO_REPORTS=$(ECO_REPORTS) SYNTH_NETLIST=$(ECO_SYNTH)/$(DESIGN_TOP).v REPORTS=$(ECO_REPORTS)

$(eval $(call eco_hash,eco_stage,cones,$(call values,$(REPAIR_SETTINGS) FILL_CELLS),flow/eco_cones.tcl flow/eco_hold.tcl $(SHARED_INPUTS) flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT)))

$(ECO_BUILD)/1_eco.odb: $(ECO_HASHES)/eco_stage | $(ECO_BUILD)/patch.txt
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) PREVIOUS=$(ECO_START).odb CORNER=slow STAGE_NAME=1_eco STAGE_ODB=$@ STAGE_DEF=$(ECO_BUILD)/1_eco.def \
	  ECO_CHECKPOINT=$(ECO_BUILD)/1_eco $(call run_layout,flow/eco_cones.tcl,$(ECO_LOGS)/1_eco.log)

.PHONY: eco-stage
eco-stage: $(ECO_BUILD)/1_eco.odb

$(eval $(call eco_hash,eco_repair,eco_stage,$(call values,$(REPAIR_SETTINGS) FILL_CELLS),flow/eco_repair.tcl $(LAYOUT_HOOKS)))

$(ECO_BUILD)/2_repair.odb: $(ECO_HASHES)/eco_repair | $(ECO_BUILD)/1_eco.odb
	@previous=$(ECO_BUILD)/1_eco.odb; session=0; for corner in fast slow; do \
	  session=$$((session + 1)); name=2_repair_$${session}_$$corner; echo "$$name"; \
	  $(ECO_ENV) STAGE_ODB=$(ECO_BUILD)/$$name.odb STAGE_DEF=$(ECO_BUILD)/2_repair.def STAGE_NAME=$$name CORNER=$$corner \
	    PREVIOUS=$$previous $(call run_layout,flow/eco_repair.tcl,$(ECO_LOGS)/$$name.log) || exit 1; \
	  previous=$(ECO_BUILD)/$$name.odb; done; cp $$previous $@

# ---------------------------------------------------------------------------
# Final database and GDS of the ECO
# ---------------------------------------------------------------------------

ECO_FINAL = $(ECO_BUILD)/final

$(eval $(call eco_hash,final,eco_repair,,flow/final.tcl flow/write_gds.py))

$(ECO_FINAL)/$(DESIGN_TOP).def: $(ECO_HASHES)/final | $(ECO_BUILD)/2_repair.odb
	@mkdir -p $(ECO_FINAL) $(ECO_LOGS) $(ECO_REPORTS)
	for corner in slow typical fast; do \
	  FINAL_DIR=$(ECO_FINAL) REPORTS=$(ECO_REPORTS) SYNTH_NETLIST=$(ECO_SYNTH)/$(DESIGN_TOP).v PREVIOUS=$(ECO_BUILD)/2_repair.odb \
	    CORNER=$$corner $(call run_layout,flow/final.tcl,$(ECO_LOGS)/3_final_$$corner.log) || exit 1; done

$(ECO_FINAL)/$(DESIGN_TOP).gds: $(ECO_FINAL)/$(DESIGN_TOP).def
	python3 flow/write_gds.py --def $< --technology $(KLAYOUT_TECHNOLOGY) --top $(DESIGN_TOP) --out $@ \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) $(addprefix --empty ,$(MACRO_MASTERS))

.PHONY: eco-repair eco-final
eco-repair: $(ECO_BUILD)/2_repair.odb
eco-final: $(ECO_FINAL)/$(DESIGN_TOP).gds

# Pictures of the ECO's cells in the whole layout and in their region
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/$(DESIGN_TOP).def
	$(PYTHON_EXE) scripts/eco_picture.py --def $< --start-cells $(ECO_BUILD)/start_cells.txt \
	  $(addprefix --lef ,$(ECO_LEFS)) --whole doc/eco_layout.png --region doc/eco_region.png

# ---------------------------------------------------------------------------
# Own checks and hand-off views of the ECO
# ---------------------------------------------------------------------------

# The base's own targets, pointed at the ECO's final database, which they
# read as it stands.
ECO_KEEP      = -o $(ECO_FINAL)/$(DESIGN_TOP).gds -o $(ECO_FINAL)/$(DESIGN_TOP).def
ECO_VIEW_VARS = FINAL_DIR=$(ECO_FINAL) VIEW_DIR=$(ECO_BUILD)/views HANDOFF_DIR=$(ECO_BUILD)/handoff \
                LOGS=$(ECO_LOGS) REPORTS=$(ECO_REPORTS)

# The ECO keeps the outline, pins and obstructions, so its abstract must be
# release 1.2's, byte for byte.
.PHONY: eco-views
eco-views: $(ECO_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) $(ECO_KEEP) $(ECO_VIEW_VARS) check-sdc check-views
	@test -s $(VIEW_DIR)/$(DESIGN_TOP).lef || { echo "FAIL: release 1.2's abstract $(VIEW_DIR)/$(DESIGN_TOP).lef is missing"; false; }
	@if cmp $(VIEW_DIR)/$(DESIGN_TOP).lef $(ECO_BUILD)/views/$(DESIGN_TOP).lef; then \
	  echo "PASS: the ECO's abstract equals release 1.2's"; \
	else echo "FAIL: the ECO's abstract differs from release 1.2's"; false; fi

# Clock trees, the scan shift through all 16 chains with release 1.2's
# lengths and the floorplan check on the ECO's final layout, its views, and
# the status unit bench on the patched copy
.PHONY: eco-own-checks
eco-own-checks: $(ECO_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) $(ECO_KEEP) $(ECO_VIEW_VARS) clock-report
	$(MAKE) scan-sim SCAN_ODB=$(ECO_FINAL)/$(DESIGN_TOP).odb OWN_SIMS=build/own_sims_eco
	$(MAKE) -o $(BUILD)/6_detail_place.odb check-floorplan PLACED_DEF=$(ECO_FINAL)/$(DESIGN_TOP).def
	$(MAKE) eco-views
	$(MAKE) eco-status-unit eco-status-unit-bad

# ---------------------------------------------------------------------------
# Sign-off of the ECO
# ---------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG = signoff/$(DESIGN_TOP)_eco.toml

.PHONY: eco-signoff-run eco-signoff-record eco-ci
eco-signoff-run: $(ECO_FINAL)/$(DESIGN_TOP).gds
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP)_eco

eco-signoff-record: $(ECO_FINAL)/$(DESIGN_TOP).gds
	signoff run $(ECO_SIGNOFF_CONFIG) --record --out build/signoff/$(DESIGN_TOP)_eco

# Continuous integration: the patches apply to a copy, and the ECO's lock,
# design and bench checks pass on the patched RTL.
eco-ci: $(ECO_SOURCE)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 6 --out build/signoff_eco_ci

# Worst paths into the changed registers and through the ECO's cells
.PHONY: eco-paths
eco-paths: $(ECO_FINAL)/$(DESIGN_TOP).def
	@for corner in slow fast; do \
	  CORNER=$$corner PREVIOUS=$(ECO_FINAL)/$(DESIGN_TOP).odb PATHS_SPEF=$(ECO_FINAL)/$(DESIGN_TOP).spef \
	    ECO_START_CELLS=$(ECO_BUILD)/start_cells.txt PATHS_REPORT=$(ECO_REPORTS)/eco_paths_$$corner.rpt \
	    $(call run_layout,scripts/eco_paths.tcl,$(ECO_LOGS)/eco_paths_$$corner.log) || exit 1; done
	@grep -h -E "^Startpoint|^Endpoint|slack" $(ECO_REPORTS)/eco_paths_slow.rpt | head -12

# Status unit bench of the OVERFLOW count
