# Release 1.3: a saturated count in any state relocates, whatever the check
# mask. The frozen files build release 1.2's layouts as before. This change
# patches a copy of the RTL, bench, model and cases, edits the routed
# partition on its spare cells, and signs both levels off with the patched
# partition in place of the base one.
SATURATED_NAME := saturated_relocate
SATURATED_DIR := eco/$(SATURATED_NAME)
SATURATED := $(BUILD)/eco/$(SATURATED_NAME)
SATURATED_SOURCE := $(SATURATED)/source
SATURATED_PART := $(SATURATED)/pvc_part
SATURATED_TOP := $(SATURATED)/pvc_top
SATURATED_PART_SIGNOFF := $(BUILD)/signoff/pvc_part-saturated-relocate
SATURATED_TOP_SIGNOFF := $(BUILD)/signoff/pvc_top-saturated-relocate

SATURATED_PART_RTL := $(addprefix $(SATURATED_SOURCE)/,$(PART_RTL))
SATURATED_TOP_RTL := $(addprefix $(SATURATED_SOURCE)/,$(TOP_RTL))
SATURATED_TOP_COPIES := $(addprefix $(SATURATED_TOP)/,final.odb final.def final.v final.spef)
SATURATED_FROZEN = $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

# patched copy
$(SATURATED)/source.stamp: FORCE
	@$(call stamp,$@,$(SATURATED_DIR)/function.patch $(SATURATED_FROZEN),)

$(SATURATED_SOURCE)/patched: $(SATURATED)/source.stamp
	rm -rf $(SATURATED_SOURCE) && mkdir -p $(SATURATED_SOURCE)
	cp -r rtl tb model tests $(SATURATED_SOURCE)/
	patch -d $(SATURATED_SOURCE) -p1 --forward --no-backup-if-mismatch < $(SATURATED_DIR)/function.patch
	touch $@

.PHONY: saturated-source saturated-model ci-saturated-source ci-saturated-model ci-saturated-design
saturated-source: $(SATURATED_SOURCE)/patched

saturated-model: $(SATURATED_SOURCE)/patched
	cd $(SATURATED_SOURCE) && $(MODEL_PYTHON) -B -m unittest discover -v -s model -t .

# in CI: the patch applies, and the patched model, design description and bench pass
ci-saturated-source: saturated-source
ci-saturated-model: saturated-model
ci-saturated-design: saturated-source
	signoff run $(SATURATED_DIR)/pvc_part.toml --only design,bench --out $(BUILD)/ci/saturated

# The fault patches of the frozen files, aimed at the patched copy. The bench
# reads only the copy, so a fault planted in rtl/ would change nothing there.
SATURATED_FAULTS := $(patsubst tests/cases/faults/%,$(SATURATED)/faults/%,$(wildcard tests/cases/faults/*.patch))

$(SATURATED)/faults/%.patch: tests/cases/faults/%.patch
	mkdir -p $(@D)
	sed -E 's#^(---|\+\+\+) ([ab])/#\1 \2/$(SATURATED_SOURCE)/#' $< > $@

# synthesis of both levels from the patched copy, for the equivalence checks
$(SATURATED_PART)/synth.stamp: $(SATURATED_SOURCE)/patched FORCE
	@$(call stamp,$@,$(SATURATED_PART_RTL) constraints/pvc_part/func.sdc tools/synth.tcl,$(DONT_USE) $(SYNTH_VERSION))

$(SATURATED_PART)/synth/pvc_part.v: $(SATURATED_PART)/synth.stamp
	$(call synthesize,pvc_part,$(SATURATED_PART)/synth,constraints/pvc_part/func.sdc,$(SATURATED_PART_RTL),)

$(SATURATED_TOP)/synth.stamp: $(SATURATED_SOURCE)/patched FORCE
	@$(call stamp,$@,$(SATURATED_TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(DONT_USE) $(SYNTH_VERSION))

$(SATURATED_TOP)/synth/pvc_top.v: $(SATURATED_TOP)/synth.stamp
	$(call synthesize,pvc_top,$(SATURATED_TOP)/synth,$(TOP_SDC),$(SATURATED_TOP_RTL),pvc_part)

# The change's sub-make below names the edited layout as its partition, so it
# must not see these rules a second time.
ifndef SATURATED_INSIDE
# the edits on the routed partition of release 1.2; the stage fails if any
# cell was added, removed, moved or resized
$(SATURATED_PART)/eco.stamp: $(PART)/final.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/extract.tcl flow/common/report.tcl \
	  flow/common/spares.tcl flow/common/eco.tcl flow/common/spare_eco.tcl flow/pvc_part/setup.tcl $(SATURATED_DIR)/edits.tcl,$(PNR_VERSION))

$(SATURATED_PART)/final.odb: THREADS = 8
$(SATURATED_PART)/final.odb $(SATURATED_PART)/final.def $(SATURATED_PART)/final.v $(SATURATED_PART)/final.spef \
  $(SATURATED_PART)/final_spares.csv &: $(SATURATED_PART)/eco.stamp
	mkdir -p $(SATURATED_PART) && ECO_SETUP=flow/pvc_part/setup.tcl ECO_DB=$(PART)/final.odb ECO_EDITS=$(SATURATED_DIR)/edits.tcl \
	  ECO_OUT=$(SATURATED_PART) ECO_NAME=$(SATURATED_NAME) ECO_STAGE=final RESULTS_DIR=$(SATURATED_PART) \
	  $(call layout,flow/common/spare_eco.tcl,$(SATURATED_PART)/eco.log) && $(call check_layout_log,$(SATURATED_PART)/eco.log)

# The top's layout is release 1.2's. The change's top folder holds a copy,
# and its frozen check compares it with the base top, read into a database
# that the check can open, since the check takes no start that equals the
# final file.
$(SATURATED_TOP_COPIES): $(SATURATED_TOP)/%: $(TOP)/%
	mkdir -p $(@D) && rm -f $@ && cp $< $@

$(SATURATED_TOP)/base.odb: $(TOP)/final.def $(PART_LEF) scripts/def_database.tcl
	mkdir -p $(@D) && DATABASE_LEFS=$(PART_LEF) DATABASE_DEF=$(TOP)/final.def DATABASE_ODB=$@ \
	  openroad -threads 1 -no_splash -exit scripts/def_database.tcl > $(SATURATED_TOP)/base.log 2>&1
endif

# The frozen rules build the rest: GDS, views, hand-off, own checks and power
# reports, with the change's folders in place of the base ones. The edited
# layout and the top's copy are taken as given (-o), so that those rules never
# rebuild them from the frozen chain.
SATURATED_GIVEN := $(addprefix $(SATURATED_PART)/,final.odb final.def final.v final.spef) $(SATURATED_TOP_COPIES)
SATURATED_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(SATURATED_GIVEN)) SATURATED_INSIDE=1 \
  PART=$(SATURATED_PART) TOP=$(SATURATED_TOP) HANDOFF=$(SATURATED)/views OWN=$(SATURATED)/own_checks \
  REPORTS=$(SATURATED)/power_reports GATE_WINDOWS_DIR=$(SATURATED)/gate_windows FILL_DEPTH_DIR=$(SATURATED)/fill_depth \
  PART_SIGNOFF=$(SATURATED_PART_SIGNOFF) TOP_SIGNOFF=$(SATURATED_TOP_SIGNOFF) \
  PART_VIEW=$(SATURATED_PART)/views/pvc_part.lef PART_LEF=$(SATURATED_PART)/views/pvc_part.lef \
  PART_VIEW_DIR=$(SATURATED_PART)/views PART_GDS=$(SATURATED_PART)/final.gds \
  PART_LIBS="$(foreach corner,SS TT FF,$(SATURATED_PART)/views/pvc_part_$(corner).lib $(SATURATED_PART)/views/pvc_part_$(corner).insertion)" \
  TOP_RTL="$(SATURATED_TOP_RTL)" BENCH_RTL="$(SATURATED_TOP_RTL)" BENCH_FILES="$(addprefix $(SATURATED_SOURCE)/,$(BENCH_FILES))"

SATURATED_LAYOUTS := $(SATURATED_PART)/final.gds $(SATURATED_PART)/views/pvc_part.lef \
  $(foreach corner,SS TT FF,$(SATURATED_PART)/views/pvc_part_$(corner).lib) $(SATURATED_TOP)/final.gds

.PHONY: saturated-layouts saturated-signoff saturated-views saturated-power-reports saturated-port-budgets saturated-spare-map saturated-paths saturated-picture
saturated-layouts: $(SATURATED_GIVEN) $(SATURATED_PART)/final_spares.csv $(SATURATED_TOP)/base.odb
	$(SATURATED_MAKE) $(SATURATED_LAYOUTS)

# sign-off of both levels with the change's configurations, then the own
# checks on the patched build
saturated-signoff: saturated-layouts $(SATURATED_PART)/synth/pvc_part.v $(SATURATED_TOP)/synth/pvc_top.v $(SATURATED_FAULTS)
	@mkdir -p $(SATURATED)/own_checks; status=0; \
	signoff run $(SATURATED_DIR)/pvc_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SATURATED_PART_SIGNOFF) || status=1; \
	signoff run $(SATURATED_DIR)/pvc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SATURATED_TOP_SIGNOFF) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(SATURATED_MAKE) $$check > $(SATURATED)/own_checks/$$check.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) $$check" $(SATURATED)/own_checks/$$check.log | tail -1 || echo "FAIL $$check: no verdict"; \
	done; \
	exit $$status

saturated-views: saturated-layouts
	$(SATURATED_MAKE) views

saturated-power-reports: saturated-layouts
	$(SATURATED_MAKE) power-reports

saturated-port-budgets:
	$(SATURATED_MAKE) port-budgets

# the change's spare map in handoff/, beside the base's
saturated-spare-map: $(SATURATED_PART)/final_spares.csv
	cp $< handoff/pvc_part_$(SATURATED_NAME)_spares.csv

# slack through the change's nets on the partition's sign-off netlist and
# extraction, one session a corner
saturated-paths:
	@for corner in SS FF; do \
	  RESULTS_DIR=$(SATURATED) PATHS_CORNER=$$corner PATHS_NETLIST=$(SATURATED_PART_SIGNOFF)/layout/final.v \
	    PATHS_SPEF=$(SATURATED_PART_SIGNOFF)/parasitics/$$corner.spef PATHS_NETS='saturated_relocate_*' \
	    $(call layout,scripts/eco_paths.tcl,$(SATURATED)/paths_$$corner.log) | grep -E '^(paths|FAIL)'; \
	done

# picture of the change: its spares, the cells whose pins it moved, its nets
$(SATURATED_PART)/change.png: $(SATURATED_PART)/final.def flow/pvc_part/change_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_NETS='saturated_relocate_*' PICTURE_PNG=$@ \
	  openroad -no_splash -gui -exit flow/pvc_part/change_picture.tcl > $(SATURATED_PART)/change_picture.log 2>&1

saturated-picture: $(SATURATED_PART)/change.png
