# ---------------------------------------------------------------------------
# eco.mk : functional or metal ECO on a routed layout
# ---------------------------------------------------------------------------

# The cones of the changed registers are taken from the current synthesis
# and copied into the final database of an earlier layout.
ECO_BUILD   ?= build/eco
ECO_HASHES  = $(ECO_BUILD)/hashes
ECO_LOGS    = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_FINAL   = $(ECO_BUILD)/final
ECO_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
ECO_LEFS    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBERTY = $(filter-out $(MACRO_LIBS),$(LIBS_SLOW))

# Kind of ECO: the cones of changed registers copied in (cones), or the
# changed logic in spare cells by a change of wiring alone (spares). The
# final stage takes the last database of the kind.
ECO_KIND           ?= cones
ECO_ROUTING_LAYERS ?= M2-M5
ifeq ($(ECO_KIND),spares)
ECO_LAST      = $(ECO_BUILD)/3_spare_splice.odb
ECO_LAST_HASH = spare_splice
else
ECO_LAST      = $(ECO_BUILD)/2_repair.odb
ECO_LAST_HASH = eco_repair
endif

# Start layout and change list
# ECO_START is the prefix of the start layout's final files, whose .odb and
# .v are read. ECO_CHANGES is the change list, whose form depends on
# ECO_KIND. For cones it lists one changed register a line, a name without
# an index standing for every bit, and a line "compare UNIT" makes the
# unit's other registers take their new cones too where their next state is
# not proved equal. For spares it describes the new register in keyword
# lines (address, select, value, width, prefix, top_layer, shows and
# unknown), as release 1.5's eco/revision_changes.txt (commit edab3fd)
# does. Every ECO target fails here without them.
.PHONY: eco-inputs
eco-inputs:
	@if [ -z "$(ECO_START)" ]; then \
	  echo "FAIL: ECO_START is not set. Give the prefix of the start layout's final files, such as ECO_START=build/release/final/$(DESIGN_TOP)."; false; \
	elif [ -z "$(ECO_CHANGES)" ]; then \
	  echo "FAIL: ECO_CHANGES is not set. Give the file that lists the changed registers."; false; fi
	@for file in $(ECO_START).odb $(ECO_START).v $(ECO_CHANGES); do \
	  test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

# ---------------------------------------------------------------------------
# Content hashes
# ---------------------------------------------------------------------------

$(eval $(call stage_hash,$(ECO_HASHES),eco_cones,,$(ECO_LEFS) $(ECO_LIBERTY),scripts/eco_cones.py $(ECO_CHANGES) $(ECO_NETLIST) $(ECO_START).v))
$(eval $(call stage_hash,$(ECO_HASHES),eco_stage,eco_cones,$(call values,$(REPAIR_SETTINGS) FILL_CELLS),$(HASHES)/tools $(ECO_START).odb \
  flow/eco_cones.tcl flow/eco_hold.tcl $(SHARED_INPUTS) flow/scenes.tcl flow/extract.tcl $(SDC_FUNC_FILES) $(SDC_SHIFT)))
$(eval $(call stage_hash,$(ECO_HASHES),eco_repair,eco_stage,$(call values,$(REPAIR_SETTINGS) FILL_CELLS),flow/eco_repair.tcl \
  flow/routed_repair.tcl flow/eco_hold.tcl $(LAYOUT_HOOKS)))
$(eval $(call stage_hash,$(ECO_HASHES),eco_final,$(ECO_LAST_HASH),,flow/final.tcl flow/write_gds.py))

# The inputs are checked ahead of the netlist, whose synthesis takes long.
$(ECO_HASHES)/eco_cones: eco-inputs $(ECO_NETLIST)
$(ECO_HASHES)/eco_stage: $(HASHES)/tools

# ---------------------------------------------------------------------------
# Cones of the changed registers
# ---------------------------------------------------------------------------

# Gates that the start layout already has, by proof, are read from it.
$(ECO_BUILD)/patch.txt: $(ECO_HASHES)/eco_cones
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_cones.py --new $(ECO_NETLIST) --layout $(ECO_START).v \
	  --changed $(ECO_CHANGES) $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --patch $@ --report $(ECO_REPORTS)/cones.rpt

# ---------------------------------------------------------------------------
# Stages on the routed database
# ---------------------------------------------------------------------------

# The first stage copies the cones, sweeps the dead gates, places and
# routes the new cells, with a checkpoint after each step. The next two
# time the result at the fast and slow corners and mend what misses.
ECO_ENV = ECO_PATCH=$(ECO_BUILD)/patch.txt ECO_START_CELLS=$(ECO_BUILD)/start_cells.txt REPORTS=$(ECO_REPORTS)

$(ECO_BUILD)/1_eco.odb: $(ECO_HASHES)/eco_stage | $(ECO_BUILD)/patch.txt
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) PREVIOUS=$(ECO_START).odb CORNER=slow STAGE_NAME=1_eco STAGE_ODB=$@ STAGE_DEF=$(ECO_BUILD)/1_eco.def \
	  $(call run_layout,flow/eco_cones.tcl,$(ECO_LOGS)/1_eco.log)

$(ECO_BUILD)/2_repair.odb: $(ECO_HASHES)/eco_repair | $(ECO_BUILD)/1_eco.odb
	@previous=$(ECO_BUILD)/1_eco.odb; session=0; for corner in fast slow; do \
	  session=$$((session + 1)); name=2_repair_$${session}_$$corner; echo "$$name"; \
	  $(ECO_ENV) STAGE_ODB=$(ECO_BUILD)/$$name.odb STAGE_DEF=$(ECO_BUILD)/2_repair.def STAGE_NAME=$$name CORNER=$$corner \
	    PREVIOUS=$$previous $(call run_layout,flow/eco_repair.tcl,$(ECO_LOGS)/$$name.log) || exit 1; \
	  previous=$(ECO_BUILD)/$$name.odb; done; cp $$previous $@

# ---------------------------------------------------------------------------
# Metal-only change in spare cells
# ---------------------------------------------------------------------------

# With ECO_KIND = spares, ECO_CHANGES is the change list of
# scripts/spare_eco.py, which maps the changed logic onto the start layout's
# spare cells. The edit rewires them, the changed nets are routed on
# ECO_ROUTING_LAYERS with every other wire held, and their wiring is spliced
# into the edited database. No cell is added, moved or resized.
# With ECO_RETIE, a new value, the patch only moves the tie pins of the
# start layout's tie table ECO_TIES, which its own mapping wrote.
ifeq ($(ECO_RETIE),)
$(eval $(call stage_hash,$(ECO_HASHES),spare_map,,$(ECO_LEFS) $(ECO_LIBERTY),scripts/spare_eco.py scripts/eco_cones.py \
  $(ECO_CHANGES) $(ECO_NETLIST) $(ECO_START).v $(ECO_START).def))
else
$(eval $(call stage_hash,$(ECO_HASHES),spare_map,,ECO_RETIE=$(ECO_RETIE),scripts/spare_retie.py $(ECO_TIES) $(ECO_START).v))
endif
$(eval $(call stage_hash,$(ECO_HASHES),spare_edit,spare_map,THREADS=$(THREADS),$(HASHES)/tools $(ECO_START).odb \
  flow/spare_edit.tcl $(SHARED_INPUTS)))
$(eval $(call stage_hash,$(ECO_HASHES),spare_route,spare_edit,THREADS=$(THREADS) $(ECO_ROUTING_LAYERS),flow/spare_route.tcl))
$(eval $(call stage_hash,$(ECO_HASHES),spare_splice,spare_route,,scripts/splice_routes.py flow/spare_splice.tcl))

$(ECO_HASHES)/spare_map: eco-inputs $(ECO_NETLIST)
$(ECO_HASHES)/spare_edit: $(HASHES)/tools

SPARE_ENV = ECO_PATCH=$(ECO_BUILD)/spare_patch.txt ECO_NETS=$(ECO_BUILD)/changed_nets.txt REPORTS=$(ECO_REPORTS)

$(ECO_BUILD)/spare_patch.txt: $(ECO_HASHES)/spare_map
	@mkdir -p $(ECO_REPORTS)
ifneq ($(ECO_RETIE),)
	python3 scripts/spare_retie.py --ties $(ECO_TIES) --layout $(ECO_START).v --value $(ECO_RETIE) --patch $@
else
	python3 scripts/spare_eco.py --layout $(ECO_START).v --def $(ECO_START).def --new $(ECO_NETLIST) \
	  --changes $(ECO_CHANGES) $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --patch $@ --mapping $(ECO_BUILD)/spare_roles.csv --ties $(ECO_BUILD)/spare_ties.csv \
	  --report $(ECO_REPORTS)/spare_map.rpt
endif

$(ECO_BUILD)/1_spare_edit.odb: $(ECO_HASHES)/spare_edit | $(ECO_BUILD)/spare_patch.txt
	@mkdir -p $(ECO_LOGS)
	$(SPARE_ENV) PREVIOUS=$(ECO_START).odb CORNER=slow STAGE_ODB=$@ STAGE_DEF=$(ECO_BUILD)/1_spare_edit.def \
	  $(call run_layout,flow/spare_edit.tcl,$(ECO_LOGS)/1_spare_edit.log)

$(ECO_BUILD)/2_spare_route.def: $(ECO_HASHES)/spare_route | $(ECO_BUILD)/1_spare_edit.odb
	$(SPARE_ENV) ECO_EDIT_DEF=$(ECO_BUILD)/1_spare_edit.def ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) \
	  ECO_DRC_REPORT=$(ECO_REPORTS)/2_spare_route_drc.rpt STAGE_DEF=$@ \
	  $(call run_layout,flow/spare_route.tcl,$(ECO_LOGS)/2_spare_route.log)

$(ECO_BUILD)/3_spare_splice.odb: $(ECO_HASHES)/spare_splice | $(ECO_BUILD)/2_spare_route.def
	python3 scripts/splice_routes.py --edited $(ECO_BUILD)/1_spare_edit.def --routed $(ECO_BUILD)/2_spare_route.def \
	  --nets $(ECO_BUILD)/changed_nets.txt --out $(ECO_BUILD)/3_spare_spliced.def
	$(SPARE_ENV) ECO_SPLICED_DEF=$(ECO_BUILD)/3_spare_spliced.def CORNER=slow \
	  STAGE_ODB=$@ STAGE_DEF=$(ECO_BUILD)/3_spare_splice.def $(call run_layout,flow/spare_splice.tcl,$(ECO_LOGS)/3_spare_splice.log)

.PHONY: spare-map spare-edit spare-route spare-splice
spare-map:    $(ECO_BUILD)/spare_patch.txt
spare-edit:   $(ECO_BUILD)/1_spare_edit.odb
spare-route:  $(ECO_BUILD)/2_spare_route.def
spare-splice: $(ECO_BUILD)/3_spare_splice.odb

# The sub-make of eco-views takes the ECO's final folder for the base's, and
# reads its files as they stand.
ifneq ($(abspath $(ECO_FINAL)),$(abspath $(FINAL_DIR)))
$(ECO_FINAL)/$(DESIGN_TOP).def: $(ECO_HASHES)/eco_final | $(ECO_LAST)
	@mkdir -p $(ECO_FINAL) $(ECO_LOGS) $(ECO_REPORTS)
	for corner in slow typical fast; do \
	  FINAL_DIR=$(ECO_FINAL) REPORTS=$(ECO_REPORTS) PREVIOUS=$(ECO_LAST) CORNER=$$corner \
	    $(call run_layout,flow/final.tcl,$(ECO_LOGS)/3_final_$$corner.log) || exit 1; done

$(eval $(call gds_rule,$(ECO_FINAL)))
endif

.PHONY: eco-cones eco-stage eco-repair eco-final
eco-cones:  $(ECO_BUILD)/patch.txt
eco-stage:  $(ECO_BUILD)/1_eco.odb
eco-repair: $(ECO_BUILD)/2_repair.odb
eco-final:  $(ECO_FINAL)/$(DESIGN_TOP).gds

# ---------------------------------------------------------------------------
# Paths, pictures and views of the ECO
# ---------------------------------------------------------------------------

# Worst paths into the reconnected registers and through the ECO's cells
.PHONY: eco-paths
eco-paths: $(ECO_FINAL)/$(DESIGN_TOP).def
	@for corner in slow fast; do \
	  CORNER=$$corner PREVIOUS=$(ECO_FINAL)/$(DESIGN_TOP).odb PATHS_SPEF=$(ECO_FINAL)/$(DESIGN_TOP).spef \
	    ECO_PATCH=$(ECO_BUILD)/patch.txt ECO_START_CELLS=$(ECO_BUILD)/start_cells.txt \
	    PATHS_REPORT=$(ECO_REPORTS)/eco_paths_$$corner.rpt \
	    $(call run_layout,scripts/eco_paths.tcl,$(ECO_LOGS)/eco_paths_$$corner.log) || exit 1; done
	@grep -h -E "^Startpoint|^Endpoint|slack" $(ECO_REPORTS)/eco_paths_slow.rpt | head -12

# The ECO's cells in red in the whole layout and in their region
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/$(DESIGN_TOP).def
	python3 scripts/eco_picture.py --def $< --start-cells $(ECO_BUILD)/start_cells.txt \
	  $(addprefix --lef ,$(ECO_LEFS)) --whole $(ECO_BUILD)/eco_layout.png --region $(ECO_BUILD)/eco_region.png

# The base's hand-off views and their checks, on the ECO's final layout
ECO_VIEW_VARS = -o $(ECO_FINAL)/$(DESIGN_TOP).def -o $(ECO_FINAL)/$(DESIGN_TOP).gds FINAL_DIR=$(ECO_FINAL) \
                VIEW_DIR=$(ECO_BUILD)/views HANDOFF_DIR=$(ECO_BUILD)/handoff LOGS=$(ECO_LOGS) REPORTS=$(ECO_REPORTS)

.PHONY: eco-views
eco-views: $(ECO_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) $(ECO_VIEW_VARS) check-sdc check-views
