# spare maps of both routed levels, as handed off
PART_SPARES := $(PART_HANDOFF)/pvc_part_spares.csv
TOP_SPARES := $(TOP_HANDOFF)/pvc_top_spares.csv

$(PART_SPARES): $(PART)/final.odb
	mkdir -p $(@D) && cp $(PART)/final_spares.csv $@

$(TOP_SPARES): $(TOP)/final.odb
	mkdir -p $(@D) && cp $(TOP)/final_spares.csv $@

views: $(PART_SPARES) $(TOP_SPARES)

# The committed maps in handoff/ must equal the built ones, which sign-off's
# rebuilt check compares. This target renews them after a layout change.
.PHONY: spare-maps
spare-maps: $(PART_SPARES) $(TOP_SPARES)
	mkdir -p handoff && cp $^ handoff/

# A partition placed with sets too far apart must fail its place stage.
SPARSE := $(BUILD)/pvc_part_sparse
SPARSE_PITCH := 120

.PHONY: check-spares-bad
check-spares-bad: $(PART)/floorplan.odb
	rm -rf $(SPARSE) && mkdir -p $(SPARSE)
	cp $(PART)/floorplan.odb $(SPARSE)/
	if RESULTS_DIR=$(SPARSE) SPARE_PITCH=$(SPARSE_PITCH) NETLIST=$(PART)/synth/pvc_part.v \
	  $(call layout,flow/pvc_part/place.tcl,$(SPARSE)/place.log) > /dev/null; then \
	  echo "the place stage passed spare sets at a pitch of $(SPARSE_PITCH) um"; exit 1; fi
	grep -E '^spares: ' $(SPARSE)/place.log
	grep -q 'over the limit' $(SPARSE)/place.log

# Metal-only ECO on spare cells, on a scratch copy of the routed partition. It
# is no part of the release build. The edits are a Tcl file that calls
# spare_connect and design_pin_connect, and sign-off's frozen check then
# compares the result with the routed partition.
SPARE_TRIAL := $(BUILD)/spare_trial
SPARE_EDITS ?= tests/cases/spare_trial/edits.tcl

.PHONY: spare-trial
spare-trial: $(PART)/final.odb $(PART)/final.def
	rm -rf $(SPARE_TRIAL) && mkdir -p $(SPARE_TRIAL)
	cp $(PART)/final.odb $(SPARE_TRIAL)/start.odb
	ECO_SETUP=flow/pvc_part/setup.tcl ECO_DB=$(SPARE_TRIAL)/start.odb ECO_EDITS=$(SPARE_EDITS) ECO_OUT=$(SPARE_TRIAL) \
	  RESULTS_DIR=$(SPARE_TRIAL) $(call layout,flow/common/spare_eco.tcl,$(SPARE_TRIAL)/spare_eco.log) > /dev/null
	grep -E '^spare eco: ' $(SPARE_TRIAL)/spare_eco.log
	sed -e 's|^def = .*|def = "$(SPARE_TRIAL)/spare_eco.def"|' -e '/^gds = /d' -e 's|^\[files\]|name = "pvc_part-spare-trial"\n\n[files]|' \
	  signoff/pvc_part.toml > $(SPARE_TRIAL)/frozen.toml
	printf '\n[frozen]\nstart = "$(PART)/final.def"\nkeep = ["base_layers"]\nreason = "%s"\n' \
	  "a metal-only ECO on spare cells leaves every cell and the fill in place" >> $(SPARE_TRIAL)/frozen.toml
	signoff run $(SPARE_TRIAL)/frozen.toml --only frozen --out $(SPARE_TRIAL)/signoff
