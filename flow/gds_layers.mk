# ---------------------------------------------------------------------------
# gds_layers.mk : an ECO's GDS against its base, layer by layer
# ---------------------------------------------------------------------------

# A metal-only change keeps M1, V5 and every layer above, the cells and
# their places, and routes its nets on M2 to M5. Both files are read as
# they stand, so the ECO's GDS is built first (make eco-final).
GDS_BASE          ?= $(if $(ECO_START),$(ECO_START).gds,$(FINAL_DIR)/$(DESIGN_TOP).gds)
GDS_ECO           ?= $(ECO_FINAL)/$(DESIGN_TOP).gds
GDS_LAYERS_ALLOW  ?= V1 M2 V2 M3 V3 M4 V4 M5
GDS_LAYERS_BUILD  ?= $(BUILD)/gds_layers
GDS_LAYERS_REPORT ?= $(GDS_LAYERS_BUILD)/gds_layers.rpt

# The LEF files are those of the GDS writer, whose reader numbers the
# placement blockage layer after them.
GDS_LAYERS = python3 scripts/gds_layers.py --top $(DESIGN_TOP) --technology $(KLAYOUT_TECHNOLOGY) \
             $(addprefix --lef ,$(CELL_LEFS))

.PHONY: gds-layers
gds-layers:
	@mkdir -p $(GDS_LAYERS_BUILD)
	$(GDS_LAYERS) --base $(GDS_BASE) --eco $(GDS_ECO) --allow $(GDS_LAYERS_ALLOW) --report $(GDS_LAYERS_REPORT)

# ---------------------------------------------------------------------------
# Failing inputs
# ---------------------------------------------------------------------------

# Copies of the base with one box each on M1 and M6, and with one on M3
# that the planned set then leaves out, must both fail. The boxes stand at
# the die's south-west corner, where only the die outline lies.
GDS_PLANT_BOX = 0.2,0.2,0.3,0.3

.PHONY: gds-layers-bad
gds-layers-bad:
	@mkdir -p $(GDS_LAYERS_BUILD)
	python3 scripts/gds_plant.py --gds $(GDS_BASE) --top $(DESIGN_TOP) --out $(GDS_LAYERS_BUILD)/planted_m1_m6.gds \
	  --box 19/0:$(GDS_PLANT_BOX) --box 60/0:$(GDS_PLANT_BOX)
	python3 scripts/gds_plant.py --gds $(GDS_BASE) --top $(DESIGN_TOP) --out $(GDS_LAYERS_BUILD)/planted_m3.gds \
	  --box 30/0:$(GDS_PLANT_BOX)
	@report=$(GDS_LAYERS_BUILD)/planted_m1_m6.rpt; \
	if $(GDS_LAYERS) --base $(GDS_BASE) --eco $(GDS_LAYERS_BUILD)/planted_m1_m6.gds --allow $(GDS_LAYERS_ALLOW) \
	  --report $$report > /dev/null; then \
	  cat $$report; echo "FAIL: the layer comparison passed boxes added on M1 and M6"; exit 1; fi; \
	for layer in M1 M6; do grep -q "^FAULT: $$layer (" $$report || \
	  { cat $$report; echo "FAIL: the layer comparison failed without naming $$layer"; exit 1; }; done; \
	grep '^FAIL' $$report
	@report=$(GDS_LAYERS_BUILD)/planted_m3.rpt; \
	if $(GDS_LAYERS) --base $(GDS_BASE) --eco $(GDS_LAYERS_BUILD)/planted_m3.gds \
	  --allow $(filter-out M3,$(GDS_LAYERS_ALLOW)) --report $$report > /dev/null; then \
	  cat $$report; echo "FAIL: the layer comparison passed a box on M3 with M3 left out of the plan"; exit 1; fi; \
	grep -q "^FAIL: M3 (" $$report || { cat $$report; echo "FAIL: the layer comparison failed without naming M3"; exit 1; }; \
	grep '^FAIL' $$report
	@echo "The layer comparison rejects both planted copies."
