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
