# ---------------------------------------------------------------------------
# eco.mk : release 1.5, the REVISION register in spare cells
# ---------------------------------------------------------------------------

# Release 1.4's RTL, model, bench, cases and layout scripts stay as they are.
# The change is a patch that is applied to a copy under the revision's build
# folder. Its netlist is synthesized as the base's is, and the changed logic
# is built from release 1.4's spare cells by a change in the metal layers
# alone.
REVISION_BUILD   = build/$(DESIGN_TOP)_revision
REVISION_SOURCE  = $(REVISION_BUILD)/source
REVISION_HASHES  = $(REVISION_BUILD)/hashes
REVISION_LOGS    = $(REVISION_BUILD)/logs
REVISION_SYNTH   = $(REVISION_BUILD)/synth
REVISION_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
REVISION_COPIED  = rtl model tb tests/cases

REVISION_BASE_FILES = $(shell git ls-files $(REVISION_COPIED) 2>/dev/null)
$(eval $(call stage_hash,$(REVISION_HASHES),source,,$(REVISION_COPIED),$(REVISION_PATCHES) $(REVISION_BASE_FILES) eco/design.json))

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The copy holds release 1.4's committed files with the patches applied, and
# the cases that its generator writes from the patched model.
$(REVISION_SOURCE)/applied: $(REVISION_HASHES)/source
	rm -rf $(REVISION_SOURCE) && mkdir -p $(REVISION_SOURCE)
	git ls-files -z $(REVISION_COPIED) | xargs -0 cp --parents -t $(REVISION_SOURCE)
	for patch in $(REVISION_PATCHES); do patch -d $(REVISION_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|^\([^#/+-]\)|$(REVISION_SOURCE)/\1|' $(REVISION_SOURCE)/rtl/files.f > $(REVISION_SOURCE)/files.f
	python3 $(REVISION_SOURCE)/tests/cases/generate.py > $(REVISION_SOURCE)/generate.log
	cp eco/design.json $(REVISION_SOURCE)/design.json
	touch $@

.PHONY: revision-source
revision-source: $(REVISION_SOURCE)/applied

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

$(eval $(call stage_hash,$(REVISION_HASHES),synth,source,$(call values,$(SYNTH_SETTINGS)) $(LIBS_SLOW),$(HASHES)/tools tools/synth.tcl $(SDC_FUNC) $(SHARED_INPUTS)))
$(REVISION_HASHES)/synth: $(HASHES)/tools

$(REVISION_SYNTH)/$(DESIGN_TOP).v: $(REVISION_HASHES)/synth | $(REVISION_SOURCE)/applied
	@mkdir -p $(REVISION_SYNTH) $(REVISION_LOGS)
	RTL_FILE_LIST=$(REVISION_SOURCE)/files.f SYNTH_DIR=$(REVISION_SYNTH) $(call run_synthesis,$(REVISION_LOGS)/synth.log)

.PHONY: revision-synth
revision-synth: $(REVISION_SYNTH)/$(DESIGN_TOP).v

# ---------------------------------------------------------------------------
# Sign-off of the revision
# ---------------------------------------------------------------------------

REVISION_SIGNOFF_CONFIG = signoff/$(DESIGN_TOP)_revision.toml

# Continuous integration: the patches apply to a copy, and the revision's
# lock, design and bench checks pass on the patched RTL.
.PHONY: revision-ci
revision-ci: $(REVISION_SOURCE)/applied
	signoff run $(REVISION_SIGNOFF_CONFIG) --only lock,design,bench -j 6 --out build/signoff_revision_ci

# ---------------------------------------------------------------------------
# Metal-only ECO on release 1.4's routed layout
# ---------------------------------------------------------------------------

# The flow's ECO tools, with release 1.4's final files as the start, the
# change list of the register and the patched copy's netlist
REVISION_FINAL = $(REVISION_BUILD)/final
REVISION_ECO   = $(MAKE) ECO_KIND=spares ECO_BUILD=$(REVISION_BUILD) ECO_START=$(FINAL_DIR)/$(DESIGN_TOP) \
                 ECO_CHANGES=eco/revision_changes.txt ECO_NETLIST=$(REVISION_SYNTH)/$(DESIGN_TOP).v

.PHONY: revision-map revision-final
revision-map: $(REVISION_SYNTH)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(REVISION_ECO) spare-map

revision-final: $(REVISION_SYNTH)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(REVISION_ECO) eco-final

# ---------------------------------------------------------------------------
# Paths, picture, views and own checks of the revision
# ---------------------------------------------------------------------------

REVISION_KEEP      = -o $(REVISION_FINAL)/$(DESIGN_TOP).gds -o $(REVISION_FINAL)/$(DESIGN_TOP).def
REVISION_VIEW_VARS = FINAL_DIR=$(REVISION_FINAL) VIEW_DIR=$(REVISION_BUILD)/views HANDOFF_DIR=$(REVISION_BUILD)/handoff \
                     LOGS=$(REVISION_LOGS) REPORTS=$(REVISION_BUILD)/reports
REVISION_ROLES     = $(REVISION_BUILD)/spare_roles.csv

# Worst setup and hold paths through the used spares at the slow and fast
# corners
.PHONY: revision-paths
revision-paths: $(REVISION_FINAL)/$(DESIGN_TOP).gds
	@for corner in slow fast; do \
	  CORNER=$$corner PREVIOUS=$(REVISION_FINAL)/$(DESIGN_TOP).odb PATHS_SPEF=$(REVISION_FINAL)/$(DESIGN_TOP).spef \
	    SPARE_ROLES=$(REVISION_ROLES) PATHS_REPORT=$(REVISION_BUILD)/reports/spare_paths_$$corner.rpt \
	    $(call run_layout,scripts/spare_paths.tcl,$(REVISION_LOGS)/spare_paths_$$corner.log) || exit 1; done
	@grep -h -E "^Startpoint|^Endpoint|slack" $(REVISION_BUILD)/reports/spare_paths_slow.rpt | head -12

# The used spares in red in the whole layout and in their region
.PHONY: revision-picture
revision-picture: $(REVISION_FINAL)/$(DESIGN_TOP).gds
	python3 scripts/eco_picture.py --def $(REVISION_FINAL)/$(DESIGN_TOP).def --marked $(REVISION_ROLES) \
	  $(addprefix --lef ,$(ECO_LEFS)) --whole doc/revision_layout.png --region doc/revision_region.png

# The spare table of the revision's layout, each used spare with its role,
# and what is left by master and by cluster
.PHONY: revision-spare-table
revision-spare-table: $(REVISION_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) spare-table SPARE_DEF=$(REVISION_FINAL)/$(DESIGN_TOP).def SPARE_TABLE=doc/revision_spare_cells.csv \
	  SPARE_ROLES=$(REVISION_ROLES) SPARE_LEFT=doc/revision_spares_left.csv

# Hand-off views of the revision and their checks. The revision keeps the
# outline, pins and obstructions, so its abstract must be release 1.4's,
# byte for byte.
.PHONY: revision-views
revision-views: $(REVISION_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) $(REVISION_KEEP) $(REVISION_VIEW_VARS) check-sdc check-views
	$(MAKE) views
	@if cmp $(VIEW_DIR)/$(DESIGN_TOP).lef $(REVISION_BUILD)/views/$(DESIGN_TOP).lef; then \
	  echo "PASS: the revision's abstract equals release 1.4's"; \
	else echo "FAIL: the revision's abstract differs from release 1.4's"; false; fi

# Clock trees, memory gates, the scan shift through all 16 chains, the
# floorplan check, the views and the mask plan on the revision's layout,
# the spare table's bad input and the trial of a later value
.PHONY: revision-own-checks
revision-own-checks: $(REVISION_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) $(REVISION_KEEP) $(REVISION_VIEW_VARS) clock-report gating-report
	$(MAKE) scan-sim SCAN_ODB=$(REVISION_FINAL)/$(DESIGN_TOP).odb OWN_SIMS=build/own_sims_revision
	$(MAKE) -o $(BUILD)/6_detail_place.odb check-floorplan PLACED_DEF=$(REVISION_FINAL)/$(DESIGN_TOP).def
	$(MAKE) revision-views
	$(MAKE) gds-layers gds-layers-bad GDS_BASE=$(FINAL_DIR)/$(DESIGN_TOP).gds GDS_ECO=$(REVISION_FINAL)/$(DESIGN_TOP).gds \
	  GDS_LAYERS_REPORT=$(REVISION_BUILD)/reports/gds_layers.rpt
	$(MAKE) spare-table-bad
	$(MAKE) revision-trial

.PHONY: revision-signoff-run revision-signoff-record
revision-signoff-run: $(REVISION_FINAL)/$(DESIGN_TOP).gds
	signoff run $(REVISION_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP)_revision

revision-signoff-record: $(REVISION_FINAL)/$(DESIGN_TOP).gds
	signoff run $(REVISION_SIGNOFF_CONFIG) --record --out build/signoff/$(DESIGN_TOP)_revision

# The GDS is the result of the flow's ECO tools, whose own rule stands in
# their sub-make.
ifneq ($(abspath $(ECO_FINAL)),$(abspath $(REVISION_FINAL)))
$(REVISION_FINAL)/$(DESIGN_TOP).gds: $(REVISION_SYNTH)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).gds FORCE
	$(REVISION_ECO) eco-final
endif

# ---------------------------------------------------------------------------
# Trial of a later value set by metal alone
# ---------------------------------------------------------------------------

# A copy of the patched RTL with REVISION at REVISION_TRIAL_VALUE is
# synthesized, the revision's final layout takes that value by moving tie
# pins alone, and the sign-off's frozen and equivalence checks judge the
# result against the revision's layout and the copy's netlist. Nothing of
# it is released.
REVISION_TRIAL_VALUE = 0x0106
REVISION_TRIAL       = $(REVISION_BUILD)_trial
REVISION_TRIAL_CODE  = 16'h$(patsubst 0x%,%,$(REVISION_TRIAL_VALUE))

$(REVISION_TRIAL)/source/applied: $(REVISION_SOURCE)/applied
	rm -rf $(REVISION_TRIAL)/source && mkdir -p $(REVISION_TRIAL)
	cp -r $(REVISION_SOURCE) $(REVISION_TRIAL)/source
	sed -i "s/REVISION = 16'h[0-9A-Fa-f]*;/REVISION = $(REVISION_TRIAL_CODE);/" $(REVISION_TRIAL)/source/rtl/chitral_pkg.sv
	grep -q "REVISION = $(REVISION_TRIAL_CODE);" $(REVISION_TRIAL)/source/rtl/chitral_pkg.sv
	sed -i 's|$(REVISION_SOURCE)/|$(REVISION_TRIAL)/source/|' $(REVISION_TRIAL)/source/files.f $(REVISION_TRIAL)/source/design.json
	touch $@

$(REVISION_TRIAL)/synth/$(DESIGN_TOP).v: $(REVISION_TRIAL)/source/applied
	@mkdir -p $(REVISION_TRIAL)/synth $(REVISION_TRIAL)/logs
	RTL_FILE_LIST=$(REVISION_TRIAL)/source/files.f SYNTH_DIR=$(REVISION_TRIAL)/synth \
	  $(call run_synthesis,$(REVISION_TRIAL)/logs/synth.log)

.PHONY: revision-trial
revision-trial: $(REVISION_TRIAL)/synth/$(DESIGN_TOP).v $(REVISION_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) ECO_KIND=spares ECO_RETIE=$(REVISION_TRIAL_VALUE) ECO_TIES=$(REVISION_BUILD)/spare_ties.csv \
	  ECO_BUILD=$(REVISION_TRIAL) ECO_START=$(REVISION_FINAL)/$(DESIGN_TOP) ECO_CHANGES=eco/revision_changes.txt \
	  ECO_NETLIST=$(REVISION_TRIAL)/synth/$(DESIGN_TOP).v eco-final
	$(MAKE) gds-layers GDS_BASE=$(REVISION_FINAL)/$(DESIGN_TOP).gds GDS_ECO=$(REVISION_TRIAL)/final/$(DESIGN_TOP).gds \
	  GDS_LAYERS_REPORT=$(REVISION_TRIAL)/reports/gds_layers.rpt
	signoff run signoff/$(DESIGN_TOP)_revision_trial.toml --only frozen,equiv --out build/signoff/$(DESIGN_TOP)_revision_trial
