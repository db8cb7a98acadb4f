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
