TOP := $(BUILD)/pvc_top
TOP_SDC := constraints/pvc_top/func.sdc
TOP_LAYOUT := $(TOP)/layout

# the partition's own abstract and timing views, from its final layout
PART_VIEW := $(BUILD)/pvc_part/views/pvc_part.lef
PART_LEF := $(PART_VIEW)
PART_VIEW_DIR := $(BUILD)/pvc_part/views
PART_GDS := $(BUILD)/pvc_part/final.gds
PART_LIBS := $(foreach corner,SS TT FF,$(PART_VIEW_DIR)/pvc_part_$(corner).lib $(PART_VIEW_DIR)/pvc_part_$(corner).insertion)
export PART_LEF PART_VIEW_DIR

# flow files that every layout stage reads
TOP_SETUP := flow/common/setup.tcl flow/common/extract.tcl flow/pvc_top/setup.tcl tools/layout_hooks.tcl

top_layout = mkdir -p $(TOP_LAYOUT)/reports && \
  TOP_NETLIST=$(TOP)/synth/pvc_top.v TOP_SDC=$(TOP_SDC) TOP_OUT=$(TOP_LAYOUT) TOP_FINAL=$(TOP) \
  $(call layout,flow/pvc_top/$(1).tcl,$(TOP_LAYOUT)/$(1).log) && \
  $(call check_layout_log,$(TOP_LAYOUT)/$(1).log)

# synthesis, partitions as black boxes
$(TOP)/synth.stamp: FORCE
	@$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(DONT_USE) $(SYNTH_VERSION))

$(TOP)/synth/pvc_top.v: $(TOP)/synth.stamp
	$(call synthesize,pvc_top,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL),pvc_part)

# floorplan: die, partitions, rows, taps, pins
$(TOP)/floorplan.stamp: $(TOP)/synth/pvc_top.v $(PART_LEF) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SETUP) flow/common/scan.tcl flow/pvc_top/floorplan.tcl flow/common/pin_plan.tcl flow/pvc_top/pin_plan.txt,$(PNR_VERSION))

$(TOP_LAYOUT)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call top_layout,floorplan)

# power grid
$(TOP)/pdn.stamp: $(TOP_LAYOUT)/floorplan.odb FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) flow/pvc_top/pdn.tcl,$(PNR_VERSION))

$(TOP_LAYOUT)/pdn.odb: $(TOP)/pdn.stamp
	$(call top_layout,pdn)

# bump feed points; top-bumps copies them into the project, where the
# sign-off configuration reads them
$(TOP_LAYOUT)/bumps.toml $(TOP_LAYOUT)/VDD.vsrc $(TOP_LAYOUT)/VSS.vsrc &: $(TOP_LAYOUT)/pdn.odb flow/pvc_top/bumps.tcl
	$(call top_layout,bumps)

# placement
$(TOP)/place.stamp: $(TOP_LAYOUT)/pdn.odb $(PART_LIBS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SETUP) flow/common/scan.tcl flow/common/spares.tcl flow/pvc_top/scan.tcl flow/pvc_top/place.tcl,$(PNR_VERSION))

$(TOP_LAYOUT)/place.odb: $(TOP)/place.stamp
	$(call top_layout,place)

# clock tree, then repair at SS and FF
$(TOP)/cts.stamp: $(TOP_LAYOUT)/place.odb $(PART_LIBS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SETUP) flow/common/scan.tcl flow/common/report.tcl flow/pvc_top/cts.tcl,$(PNR_VERSION))

$(TOP_LAYOUT)/cts.odb: $(TOP)/cts.stamp
	$(call top_layout,cts)

# global and detailed routing, fill; the long step gets more threads
$(TOP)/route.stamp: $(TOP_LAYOUT)/cts.odb $(PART_LIBS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SETUP) flow/common/report.tcl flow/pvc_top/route.tcl,$(PNR_VERSION))

$(TOP_LAYOUT)/route.odb: THREADS = 8
$(TOP_LAYOUT)/route.odb: $(TOP)/route.stamp
	$(call top_layout,route)

# one round of repair on the extracted layout
$(TOP)/eco.stamp: $(TOP_LAYOUT)/route.odb $(PART_LIBS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SETUP) flow/common/report.tcl flow/common/eco.tcl flow/pvc_top/eco.tcl,$(PNR_VERSION))

$(TOP_LAYOUT)/eco.odb: THREADS = 8
$(TOP_LAYOUT)/eco.odb: $(TOP)/eco.stamp
	$(call top_layout,eco)

# final database, netlist and SPEF where the sign-off configuration reads them
$(TOP)/finish.stamp: $(TOP_LAYOUT)/eco.odb $(PART_LIBS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SETUP) flow/common/report.tcl flow/common/spares.tcl flow/pvc_top/finish.tcl,$(PNR_VERSION))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/finish.stamp
	$(call top_layout,finish)

# GDS: the routed DEF with the kit's cell layouts and the partition's own GDS;
# the SRAM inside the partition has no layout in the kit
$(TOP)/gds.stamp: $(TOP)/final.def $(PART_GDS) $(PART_LEF) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(GDS_INPUTS),$(shell klayout -v))

$(TOP)/final.gds: $(TOP)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PART_LEF) --reference-dir $(TOP)
	cd $(TOP) && GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=pvc_top -rd in_def=final.def \
	  -rd in_files="$(CELL_GDS) $(abspath $(PART_GDS))" -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt \
	  -rd out_file=final.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee gds.log
	python3 scripts/gds_clear_dates.py $@

# picture of the routed top
$(TOP)/final.png: $(TOP)/final.def flow/pvc_top/final_picture.tcl scripts/shrink_png.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(TOP)/final_full.png \
	  PICTURE_ZOOM_PNG=$(TOP)/final_centre_full.png \
	  openroad -no_splash -gui -exit flow/pvc_top/final_picture.tcl > $(TOP)/final_picture.log 2>&1
	cp $(TOP)/final_full.png $@
	python3 scripts/shrink_png.py $(TOP)/final_centre_full.png $(TOP)/final_centre.png

# static drop from the bumps, partitions at the planned load
$(TOP_LAYOUT)/reports/ir_VDD.csv: $(TOP_LAYOUT)/place.odb $(TOP_LAYOUT)/VDD.vsrc $(TOP_LAYOUT)/VSS.vsrc flow/pvc_top/ir.tcl
	$(call top_layout,ir)

# picture of the placed top
$(TOP_LAYOUT)/place.png: $(TOP_LAYOUT)/place.odb flow/pvc_top/picture.tcl scripts/shrink_png.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_LAYOUT)/place.def PICTURE_PNG=$(TOP_LAYOUT)/place_full.png \
	  openroad -no_splash -gui -exit flow/pvc_top/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1
	python3 scripts/shrink_png.py $(TOP_LAYOUT)/place_full.png $@

.PHONY: top-synth top-floorplan top-pdn top-bumps top-place top-cts top-route top-eco top-final top-gds top-final-picture top-signoff top-signoff-timing top-ir top-picture top-early
top-synth: $(TOP)/synth/pvc_top.v
top-floorplan: $(TOP_LAYOUT)/floorplan.odb
top-pdn: $(TOP_LAYOUT)/pdn.odb
top-bumps: $(TOP_LAYOUT)/bumps.toml
	cp $< flow/pvc_top/bumps.toml
top-place: $(TOP_LAYOUT)/place.odb
top-cts: $(TOP_LAYOUT)/cts.odb
top-route: $(TOP_LAYOUT)/route.odb
top-eco: $(TOP_LAYOUT)/eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-final-picture: $(TOP)/final.png
top-ir: $(TOP_LAYOUT)/reports/ir_VDD.csv
top-picture: $(TOP_LAYOUT)/place.png

top-early: $(TOP_LAYOUT)/place.odb
	signoff run signoff/pvc_top.toml --early $(TOP_LAYOUT)/place.def --out $(BUILD)/signoff/pvc_top-early-placed

# sign-off of the routed top: whole, or its timing alone between layouts
top-signoff: $(TOP)/final.def $(TOP)/final.gds
	signoff run signoff/pvc_top.toml -j 4 --out $(BUILD)/signoff/pvc_top-full

top-signoff-timing: $(TOP)/final.def
	signoff run signoff/pvc_top.toml -j 4 --only slack,electrical,clocks --out $(BUILD)/signoff/pvc_top-timing

# A top plan with one read-return port a track off its partition pin stops
# the floorplan stage.
.PHONY: check-top-pin-plan-bad
check-top-pin-plan-bad: $(TOP)/synth/pvc_top.v $(PART_LEF)
	@rm -rf $(BUILD)/pin_plan_bad/top && mkdir -p $(BUILD)/pin_plan_bad/top/reports
	@awk '!done && $$1 ~ /^rd_valid/ { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); done = 1; print "# moved: " $$1 } { print }' \
	  flow/pvc_top/pin_plan.txt > $(BUILD)/pin_plan_bad/top/moved.txt
	@if TOP_NETLIST=$(TOP)/synth/pvc_top.v TOP_SDC=$(TOP_SDC) TOP_OUT=$(BUILD)/pin_plan_bad/top PIN_PLAN=$(BUILD)/pin_plan_bad/top/moved.txt \
	  $(call layout,flow/pvc_top/floorplan.tcl,$(BUILD)/pin_plan_bad/top/floorplan.log) > /dev/null; then \
	  echo "FAIL the floorplan stage took a read-return port off its partition pin"; exit 1; fi
	@grep -m1 "^# moved" $(BUILD)/pin_plan_bad/top/moved.txt
	@grep -E "read-return ports not straight below" $(BUILD)/pin_plan_bad/top/floorplan.log | grep -v "^\s*error" | head -1

