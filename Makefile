SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/tools.mk

BUILD := build
SIGNOFF_HOME := /opt/signoff
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# kit views
VTS := R L SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_R
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6p67DC* ICGx8DC*
export DONT_USE

# rtl in dependency order
PART_RTL := $(addprefix rtl/,pvc_pkg.sv pvc_sync.sv pvc_rst_sync.sv pvc_clk_gate.sv \
  pvc_sram_256x128.sv pvc_compare.sv pvc_lane.sv pvc_bank.sv pvc_fill_sink.sv \
  pvc_verdict.sv pvc_slot_table.sv pvc_rec_out.sv pvc_part.sv)
TOP_RTL := $(PART_RTL) $(addprefix rtl/,pvc_fill_dist.sv pvc_merge_node.sv pvc_rec_merge.sv \
  pvc_act_queue.sv pvc_apb.sv pvc_regs.sv pvc_top.sv)

# content stamps: a stamp changes only when the named files or words change
# $(call stamp,FILE,INPUTS,WORDS)
stamp = mkdir -p $(dir $(1)) && \
  { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

-include model/model.mk tb/bench.mk flow/pvc_top/top.mk

PART := $(BUILD)/pvc_part

# synthesis
$(PART)/synth.stamp: FORCE
	@$(call stamp,$@,$(PART_RTL) constraints/pvc_part/func.sdc tools/synth.tcl,$(DONT_USE) $(SYNTH_VERSION))

$(PART)/synth/pvc_part.v: $(PART)/synth.stamp
	$(call synthesize,pvc_part,$(PART)/synth,constraints/pvc_part/func.sdc,$(PART_RTL),)

.PHONY: synth
synth: $(PART)/synth/pvc_part.v

# layout of the partition
part_layout = mkdir -p $(PART) && RESULTS_DIR=$(PART) NETLIST=$(PART)/synth/pvc_part.v \
  $(call layout,flow/pvc_part/$(1).tcl,$(PART)/$(1).log) && \
  $(call check_layout_log,$(PART)/$(1).log)

$(PART)/floorplan.stamp: $(PART)/synth/pvc_part.v FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/pdn.tcl flow/common/scan.tcl flow/pvc_part/setup.tcl flow/pvc_part/floorplan.tcl,$(PNR_VERSION))

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(call part_layout,floorplan)

.PHONY: floorplan
floorplan: $(PART)/floorplan.odb

$(PART)/place.stamp: $(PART)/floorplan.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/place.tcl flow/common/scan.tcl flow/pvc_part/setup.tcl flow/pvc_part/place.tcl,$(PNR_VERSION))

$(PART)/place.odb: $(PART)/place.stamp
	$(call part_layout,place)

.PHONY: place
place: $(PART)/place.odb

$(PART)/cts.stamp: $(PART)/place.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/scan.tcl flow/common/cts.tcl flow/common/report.tcl flow/pvc_part/setup.tcl flow/pvc_part/cts.tcl tools/layout_hooks.tcl,$(PNR_VERSION))

$(PART)/cts.odb: $(PART)/cts.stamp
	$(call part_layout,cts)

.PHONY: cts
cts: $(PART)/cts.odb

# detailed routing is the long step, so it gets more threads
$(PART)/route.stamp: $(PART)/cts.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/report.tcl flow/pvc_part/setup.tcl flow/pvc_part/route.tcl,$(PNR_VERSION))

$(PART)/route.odb: THREADS = 8
$(PART)/route.odb: $(PART)/route.stamp
	$(call part_layout,route)

.PHONY: route
route: $(PART)/route.odb

$(PART)/eco.stamp: $(PART)/route.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/report.tcl flow/common/eco.tcl flow/pvc_part/setup.tcl flow/pvc_part/eco.tcl,$(PNR_VERSION))

$(PART)/eco.odb: THREADS = 8
$(PART)/eco.odb: $(PART)/eco.stamp
	$(call part_layout,eco)

.PHONY: eco
eco: $(PART)/eco.odb

$(PART)/finish.stamp: $(PART)/eco.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/report.tcl flow/pvc_part/setup.tcl flow/pvc_part/finish.tcl,$(PNR_VERSION))

$(PART)/final.odb $(PART)/final.def $(PART)/final.v $(PART)/final.spef &: $(PART)/finish.stamp
	$(call part_layout,finish)

# GDS: the routed DEF with the kit's cell layouts; the SRAM has no layout in the kit
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART)/final.gds: $(PART)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PART)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(PART)
	cd $(PART) && GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=pvc_part -rd in_def=final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee gds.log

.PHONY: final gds
final: $(PART)/final.odb
gds: $(PART)/final.gds

# picture of the routed partition
$(PART)/final.png: $(PART)/final.def flow/pvc_part/picture.tcl scripts/shrink_png.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART)/final.def PICTURE_PNG=$(PART)/final_full.png \
	  openroad -no_splash -gui -exit flow/pvc_part/picture.tcl > $(PART)/final_picture.log 2>&1
	python3 scripts/shrink_png.py $(PART)/final_full.png $@

.PHONY: final-picture
final-picture: $(PART)/final.png

# equivalence of the placed netlist with the RTL
$(PART)/equiv/passed: $(PART)/place.odb
	rm -f $@
	$(call prove,pvc_part,$(PART_RTL),$(PART)/place.v,$(PART)/synth/hints,$(PART)/equiv,scan_out,scan_en test_mode) 2>&1 | tee $(PART)/equiv.log
	touch $@

.PHONY: equiv
equiv: $(PART)/equiv/passed

# synthesis figures: threshold-voltage mix and clock-gating share
.PHONY: synth-stats place-stats
synth-stats: $(PART)/synth/pvc_part.v
	python3 scripts/netlist_stats.py $< --max-slvt-pct 35 --min-gated-pct 92

place-stats: $(PART)/place.odb
	python3 scripts/netlist_stats.py $(PART)/place.v --max-slvt-pct 35 --min-gated-pct 92

# floorplan and scan targets, on the placed design and on one floorplanned too large
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PART)/place.odb
	CHECK_DB=$(PART)/place.odb RESULTS_DIR=$(PART) $(call layout,scripts/check_floorplan.tcl,$(PART)/check_floorplan.log)

check-floorplan-bad: $(PART)/synth/pvc_part.v
	rm -rf $(BUILD)/pvc_part_bad && mkdir -p $(BUILD)/pvc_part_bad
	RESULTS_DIR=$(BUILD)/pvc_part_bad NETLIST=$(PART)/synth/pvc_part.v UTILIZATION=0.60 \
	  $(call layout,flow/pvc_part/floorplan.tcl,$(BUILD)/pvc_part_bad/floorplan.log) > /dev/null
	if CHECK_DB=$(BUILD)/pvc_part_bad/floorplan.odb RESULTS_DIR=$(BUILD)/pvc_part_bad \
	  $(call layout,scripts/check_floorplan.tcl,$(BUILD)/pvc_part_bad/check_floorplan.log); then \
	  echo "the check passed a floorplan at 60% utilization"; exit 1; fi
	grep -q '^FAIL utilization' $(BUILD)/pvc_part_bad/check_floorplan.log

# picture of the placed partition
.PHONY: picture
picture: $(PART)/place.png

$(PART)/place.png: $(PART)/place.odb scripts/picture.tcl scripts/shrink_png.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART)/place.def PICTURE_PNG=$(PART)/place_full.png \
	  openroad -no_splash -gui -exit scripts/picture.tcl > $(PART)/picture.log 2>&1
	python3 scripts/shrink_png.py $(PART)/place_full.png $@

# sign-off runs
.PHONY: early-part early-top
early-part: $(PART)/place.odb
	signoff run signoff/pvc_part.toml --early $(PART)/place.def --out $(BUILD)/signoff/pvc_part-early

early-top: $(BUILD)/pvc_top/synth/pvc_top.v
	signoff run signoff/pvc_top.toml --early $< --out $(BUILD)/signoff/pvc_top-early

# continuous integration
CI_CHECKS := ci-model ci-part-design ci-top-design ci-place ci-equiv ci-early-part ci-early-top \
  ci-check-floorplan ci-check-floorplan-bad ci-stats

.PHONY: ci $(CI_CHECKS)
ci-part-design:
	signoff run signoff/pvc_part.toml --only lock,design,bench --out $(BUILD)/ci/part
ci-top-design:
	signoff run signoff/pvc_top.toml --only lock,design,bench --out $(BUILD)/ci/top
ci-model: model
ci-place: place
ci-equiv: equiv
ci-early-part: early-part
ci-early-top: early-top
ci-check-floorplan: check-floorplan
ci-check-floorplan-bad: check-floorplan-bad
ci-stats: place-stats

ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/ci/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$check ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$check ($$(( $$(date +%s) - start )) s)"; tail -n 15 $(BUILD)/ci/$$check.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# views for the top, one session a corner, from constraints without the
# input drivers (a timing model would count the clock driver into every arc)
VIEW_CORNERS := SS TT FF
PART_VIEWS := $(PART)/views/pvc_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/pvc_part_$(corner).lib)

$(PART)/views/func_view.sdc: constraints/pvc_part/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PART)/views/pvc_part_%.lib: $(PART)/final.odb $(PART)/final.spef $(PART)/views/func_view.sdc flow/pvc_part/views.tcl
	VIEW_CORNER=$* VIEW_SDC=$(PART)/views/func_view.sdc RESULTS_DIR=$(PART) \
	  $(call layout,flow/pvc_part/views.tcl,$(PART)/views_$*.log) && $(call check_layout_log,$(PART)/views_$*.log)

$(PART)/views/pvc_part.lef: $(PART)/views/pvc_part_SS.lib
	test -f $@

.PHONY: views
views: $(PART_VIEWS)

# sign-off of the routed partition: whole, or its timing alone between layouts
.PHONY: signoff-part signoff-part-timing
signoff-part: $(PART)/final.def $(PART)/final.gds
	signoff run signoff/pvc_part.toml --out $(BUILD)/signoff/pvc_part-full

signoff-part-timing: $(PART)/final.def
	signoff run signoff/pvc_part.toml --only slack,electrical,clocks --out $(BUILD)/signoff/pvc_part-timing
