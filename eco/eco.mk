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
