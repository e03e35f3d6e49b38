TOP := $(BUILD)/pvc_top
TOP_SDC := constraints/pvc_top/func.sdc
TOP_LAYOUT := $(TOP)/layout

# The partition's own abstract once its flow has written it; until then one
# made from the partition's ports and this assumed outline (um).
PART_VIEW := $(BUILD)/pvc_part/views/pvc_part.lef
PART_OUTLINE := 200 130
PART_LEF := $(if $(wildcard $(PART_VIEW)),$(PART_VIEW),$(TOP)/pvc_part.lef)
export PART_LEF

top_layout = mkdir -p $(TOP_LAYOUT) && \
  TOP_NETLIST=$(TOP)/synth/pvc_top.v TOP_SDC=$(TOP_SDC) TOP_OUT=$(TOP_LAYOUT) \
  $(call layout,flow/pvc_top/$(1).tcl,$(TOP_LAYOUT)/$(1).log) && \
  $(call check_layout_log,$(TOP_LAYOUT)/$(1).log)

# synthesis, partitions as black boxes
$(TOP)/synth.stamp: FORCE
	@$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(DONT_USE) $(SYNTH_VERSION))

$(TOP)/synth/pvc_top.v: $(TOP)/synth.stamp
	$(call synthesize,pvc_top,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL),pvc_part)

$(TOP)/pvc_part.lef: flow/pvc_top/part_abstract.tcl rtl/pvc_part.sv
	tclsh flow/pvc_top/part_abstract.tcl rtl/pvc_part.sv $(PART_OUTLINE) $@

# floorplan: die, partitions, rows, taps, pins
$(TOP)/floorplan.stamp: $(TOP)/synth/pvc_top.v $(PART_LEF) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/pvc_top/setup.tcl flow/pvc_top/floorplan.tcl,$(PNR_VERSION))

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
$(TOP)/place.stamp: $(TOP_LAYOUT)/pdn.odb FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/pvc_top/place.tcl,$(PNR_VERSION))

$(TOP_LAYOUT)/place.odb: $(TOP)/place.stamp
	$(call top_layout,place)

# static drop from the bumps, partitions at the planned load
$(TOP_LAYOUT)/reports/ir_VDD.csv: $(TOP_LAYOUT)/place.odb $(TOP_LAYOUT)/VDD.vsrc $(TOP_LAYOUT)/VSS.vsrc flow/pvc_top/ir.tcl
	$(call top_layout,ir)

# picture of the placed top
$(TOP_LAYOUT)/place.png: $(TOP_LAYOUT)/place.odb flow/pvc_top/picture.tcl scripts/shrink_png.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_LAYOUT)/place.def PICTURE_PNG=$(TOP_LAYOUT)/place_full.png \
	  openroad -no_splash -gui -exit flow/pvc_top/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1
	python3 scripts/shrink_png.py $(TOP_LAYOUT)/place_full.png $@

.PHONY: top-synth top-floorplan top-pdn top-bumps top-place top-ir top-picture top-early
top-synth: $(TOP)/synth/pvc_top.v
top-floorplan: $(TOP_LAYOUT)/floorplan.odb
top-pdn: $(TOP_LAYOUT)/pdn.odb
top-bumps: $(TOP_LAYOUT)/bumps.toml
	cp $< flow/pvc_top/bumps.toml
top-place: $(TOP_LAYOUT)/place.odb
top-ir: $(TOP_LAYOUT)/reports/ir_VDD.csv
top-picture: $(TOP_LAYOUT)/place.png

top-early: $(TOP_LAYOUT)/place.odb
	signoff run signoff/pvc_top.toml --early $(TOP_LAYOUT)/place.def --out $(BUILD)/signoff/pvc_top-early-placed
