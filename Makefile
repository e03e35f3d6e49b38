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
include tb/gate_windows.mk
include tb/fill_depth.mk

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
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/extract.tcl flow/common/pdn.tcl flow/common/scan.tcl flow/pvc_part/setup.tcl flow/pvc_part/floorplan.tcl flow/common/pin_plan.tcl flow/pvc_part/pin_plan.txt,$(PNR_VERSION))

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(call part_layout,floorplan)

.PHONY: floorplan
floorplan: $(PART)/floorplan.odb

$(PART)/place.stamp: $(PART)/floorplan.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/extract.tcl flow/common/place.tcl flow/common/scan.tcl flow/common/spares.tcl flow/pvc_part/setup.tcl flow/pvc_part/place.tcl,$(PNR_VERSION))

$(PART)/place.odb: $(PART)/place.stamp
	$(call part_layout,place)

.PHONY: place
place: $(PART)/place.odb

$(PART)/cts.stamp: $(PART)/place.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/extract.tcl flow/common/scan.tcl flow/common/cts.tcl flow/common/report.tcl flow/pvc_part/setup.tcl flow/pvc_part/cts.tcl tools/layout_hooks.tcl,$(PNR_VERSION))

$(PART)/cts.odb: $(PART)/cts.stamp
	$(call part_layout,cts)

.PHONY: cts
cts: $(PART)/cts.odb

# detailed routing is the long step, so it gets more threads
$(PART)/route.stamp: $(PART)/cts.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/extract.tcl flow/common/report.tcl flow/pvc_part/setup.tcl flow/pvc_part/route.tcl,$(PNR_VERSION))

$(PART)/route.odb: THREADS = 8
$(PART)/route.odb: $(PART)/route.stamp
	$(call part_layout,route)

.PHONY: route
route: $(PART)/route.odb

$(PART)/eco.stamp: $(PART)/route.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/extract.tcl flow/common/report.tcl flow/common/eco.tcl flow/pvc_part/setup.tcl flow/pvc_part/eco.tcl,$(PNR_VERSION))

$(PART)/eco.odb: THREADS = 8
$(PART)/eco.odb: $(PART)/eco.stamp
	$(call part_layout,eco)

.PHONY: eco
eco: $(PART)/eco.odb

$(PART)/finish.stamp: $(PART)/eco.odb FORCE
	@$(call stamp,$@,$< constraints/pvc_part/func.sdc flow/common/setup.tcl flow/common/extract.tcl flow/common/report.tcl flow/common/spares.tcl flow/pvc_part/setup.tcl flow/pvc_part/finish.tcl,$(PNR_VERSION))

$(PART)/final.odb $(PART)/final.def $(PART)/final.v $(PART)/final.spef &: $(PART)/finish.stamp
	$(call part_layout,finish)

# GDS: the routed DEF with the kit's cell layouts; the SRAM has no layout in the kit
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The dates in the GDS headers are cleared, so that the same routed design
# gives the same bytes, and the stream is redone only when an input changes.
GDS_INPUTS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) scripts/gds_clear_dates.py

$(PART)/gds.stamp: $(PART)/final.def FORCE
	@$(call stamp,$@,$< $(GDS_INPUTS),$(shell klayout -v))

$(PART)/final.gds: $(PART)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PART)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(PART)
	cd $(PART) && GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=pvc_part -rd in_def=final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee gds.log
	python3 scripts/gds_clear_dates.py $@

.PHONY: final gds
final: $(PART)/final.odb
gds: $(PART)/final.gds

# picture of the routed partition
$(PART)/final.png: $(PART)/final.def flow/pvc_part/picture.tcl scripts/shrink_png.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART)/final.def PICTURE_PNG=$(PART)/final_full.png \
	  PICTURE_ZOOM_PNG=$(PART)/final_row_end_full.png PICTURE_SPARE_PNG=$(PART)/final_spare_full.png \
	  openroad -no_splash -gui -exit flow/pvc_part/picture.tcl > $(PART)/final_picture.log 2>&1
	python3 scripts/shrink_png.py $(PART)/final_full.png $@
	python3 scripts/shrink_png.py $(PART)/final_row_end_full.png $(PART)/final_row_end.png
	cp $(PART)/final_spare_full.png $(PART)/final_spare.png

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

# read indices of the lane's buffer and fetch queue, in range for every input
# after a reset; formal/lane_index_check.sv holds the assertions
LANE_INDEX := $(BUILD)/formal/lane_index
# each task keeps its status database in its own folder, because one shared
# by both targets is corrupted when they run side by side
lane_index_job = sby -f -j 1 -d $(LANE_INDEX)_$(1) formal/lane_index.sby $(1)

.PHONY: prove-lane-index prove-lane-index-bad
prove-lane-index:
	@mkdir -p $(dir $(LANE_INDEX))
	@if $(call lane_index_job,prove) > $(LANE_INDEX)_prove.log 2>&1 && grep -q 'DONE (PASS' $(LANE_INDEX)_prove.log; then \
	  grep -E 'summary: (Elapsed clock|successful)|DONE' $(LANE_INDEX)_prove.log; \
	  echo "PASS prove-lane-index: buffer and fetch queue read indices in range"; \
	else { grep -E 'summary|DONE|ERROR' $(LANE_INDEX)_prove.log || true; } | tail -8; \
	  echo "FAIL prove-lane-index: see $(LANE_INDEX)_prove.log"; exit 1; fi

# a copy of the lane with one read pointer that never wraps must give a
# counterexample on that pointer's assertion
prove-lane-index-bad:
	@mkdir -p $(LANE_INDEX)_bad
	@sed "s/advance(read_ptr, PTR_BITS'(ARRAY - 1))/read_ptr + 1'b1/" rtl/pvc_lane.sv > $(LANE_INDEX)_bad/buffer_wrap_removed.sv
	@sed "s/advance(item_read_ptr, PTR_BITS'(DEPTH - 1))/item_read_ptr + 1'b1/" rtl/pvc_lane.sv > $(LANE_INDEX)_bad/queue_wrap_removed.sv
	@status=0; for task in buffer_wrap_removed queue_wrap_removed; do \
	  log=$(LANE_INDEX)_$$task.log; \
	  if cmp -s rtl/pvc_lane.sv $(LANE_INDEX)_bad/$$task.sv; then echo "no wrap to remove for $$task"; status=1; continue; fi; \
	  if LANE_INDEX_BAD_LANE=$(LANE_INDEX)_bad/$$task.sv $(call lane_index_job,$$task) > $$log 2>&1; then \
	    echo "the proof passed a lane without the wrap ($$task)"; status=1; continue; fi; \
	  grep -E 'failed assertion|DONE' $$log || true; \
	  grep -q 'DONE (FAIL' $$log && grep -q 'returned FAIL for basecase' $$log && \
	    grep -q "failed assertion .*$${task%_wrap_removed}_read_in_range" $$log || { echo "no counterexample for $$task"; status=1; }; \
	done; exit $$status

# READY and VERIFYING differ in name only: a slot table in which one slot
# never moves to VERIFYING gives the same ports as the design, for each slot.
# The equality rests on the rule that a record with page tag 3 carries the
# length error, which the record_page task proves on the partition
VERIFYING := $(BUILD)/formal/verifying_state
verifying_job = sby -f -j 1 -d $(VERIFYING)_$(1) formal/verifying_state.sby $(2)
verifying_passed = grep -q 'DONE (PASS' $(VERIFYING)_$(1).log
# $(call verifying_copy,SED_EXPRESSION,FILE): the slot table renamed and changed
verifying_copy = sed -e 's/^module pvc_slot_table (/module pvc_slot_table_changed (/' -e $(1) rtl/pvc_slot_table.sv > $(2) && \
  ! cmp -s <(sed 's/^module pvc_slot_table_changed (/module pvc_slot_table (/' $(2)) rtl/pvc_slot_table.sv

.PHONY: prove-verifying-state prove-verifying-state-bad
prove-verifying-state:
	@mkdir -p $(VERIFYING)_copies
	@status=0; \
	if $(call verifying_job,record_page,record_page) > $(VERIFYING)_record_page.log 2>&1 && $(call verifying_passed,record_page); then \
	  grep -E 'summary: (Elapsed clock|successful)' $(VERIFYING)_record_page.log; \
	else grep -E 'summary|DONE|ERROR' $(VERIFYING)_record_page.log | tail -6; status=1; fi; \
	for slot in 0 1 2 3 4 5 6 7; do \
	  copy=$(VERIFYING)_copies/never_verifying_$$slot.sv; \
	  $(call verifying_copy,"s/^          state\[s\] <= VERIFYING;/          if (s != $$slot) state[s] <= VERIFYING;/",$$copy) || \
	    { echo "no VERIFYING assignment to change for slot $$slot"; status=1; continue; }; \
	  if VERIFYING_CHANGED=$$PWD/$$copy $(call verifying_job,slot$$slot,prove) > $(VERIFYING)_slot$$slot.log 2>&1 && \
	    $(call verifying_passed,slot$$slot); then \
	    grep -E 'summary: Elapsed clock' $(VERIFYING)_slot$$slot.log | sed "s/summary:/slot $$slot:/"; \
	  else grep -E 'summary|DONE|ERROR' $(VERIFYING)_slot$$slot.log | tail -6; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS prove-verifying-state: slot table ports unchanged without the move to VERIFYING, every slot"; \
	else echo "FAIL prove-verifying-state: see $(VERIFYING)_*.log"; exit 1; fi

# each of these must give a counterexample: a lane that lets page tag 3 pass
# without the length error, a slot 7 that records no pair, and the changed
# slot 7 without the page rule on its record inputs. The lane's copy also takes
# codewords of four beats as whole, so that its counterexample fits the depth
prove-verifying-state-bad:
	@mkdir -p $(VERIFYING)_copies
	@status=0; \
	sed "s/9'(pvc_pkg::BEATS_PER_CODEWORD - 1) || beat_tag.page == 2'd3;/9'd3;/" rtl/pvc_lane.sv > $(VERIFYING)_copies/page_unflagged.sv; \
	if cmp -s rtl/pvc_lane.sv $(VERIFYING)_copies/page_unflagged.sv; then echo "no page term to remove"; status=1; \
	elif VERIFYING_LANE=$$PWD/$(VERIFYING)_copies/page_unflagged.sv $(call verifying_job,page_unflagged,page_unflagged) \
	  > $(VERIFYING)_page_unflagged.log 2>&1; then echo "the proof passed a lane without the page term"; status=1; \
	else grep -E 'failed assertion|DONE' $(VERIFYING)_page_unflagged.log; \
	  grep -q 'DONE (FAIL' $(VERIFYING)_page_unflagged.log && grep -q 'failed assertion .*_page_flagged' $(VERIFYING)_page_unflagged.log || \
	    { echo "no counterexample for page_unflagged"; status=1; }; fi; \
	$(call verifying_copy,"s/^        if (sets_pair \&\& record_slot == 3'(s)) begin/        if (sets_pair \&\& record_slot == 3'(s) \&\& s != 7) begin/",$(VERIFYING)_copies/slot_stuck.sv) || \
	  { echo "no pair update to change"; status=1; }; \
	$(call verifying_copy,"s/^          state\[s\] <= VERIFYING;/          if (s != 7) state[s] <= VERIFYING;/",$(VERIFYING)_copies/never_verifying_7.sv) || \
	  { echo "no VERIFYING assignment to change"; status=1; }; \
	for task in slot_stuck no_page_rule; do \
	  copy=$$( [ $$task = slot_stuck ] && echo slot_stuck || echo never_verifying_7 ); \
	  if VERIFYING_CHANGED=$$PWD/$(VERIFYING)_copies/$$copy.sv $(call verifying_job,$$task,$$task) > $(VERIFYING)_$$task.log 2>&1; then \
	    echo "the proof passed $$task"; status=1; continue; fi; \
	  grep -E 'failed assertion|DONE' $(VERIFYING)_$$task.log; \
	  grep -q 'DONE (FAIL' $(VERIFYING)_$$task.log && grep -q 'failed assertion .*ports_equal' $(VERIFYING)_$$task.log || \
	    { echo "no counterexample for $$task"; status=1; }; \
	done; exit $$status

# macro 1 fill-sink queue of the partition at one entry at most, for every
# input: the lane's fetch rules on the lane alone, then the queue on the
# partition with the lanes' fetch decisions cut free under those rules
FILL_PROOF := $(BUILD)/formal/fill_depth
fill_proof_job = sby -f -j 1 -d $(FILL_PROOF)_$(1) formal/fill_depth.sby $(1)

.PHONY: prove-fill-depth prove-fill-depth-bad
prove-fill-depth:
	@mkdir -p $(dir $(FILL_PROOF))
	@status=0; for task in part lane; do \
	  log=$(FILL_PROOF)_$$task.log; \
	  if $(call fill_proof_job,$$task) > $$log 2>&1 && grep -q 'DONE (PASS' $$log; then \
	    grep -E 'summary: (Elapsed clock|engine_0|successful)|DONE' $$log; \
	  else { grep -E 'summary|DONE|ERROR' $$log || true; } | tail -8; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS prove-fill-depth: fetch rules of the lane, macro 1 queue at most 1 entry"; \
	else echo "FAIL prove-fill-depth: see $(FILL_PROOF)_*.log"; exit 1; fi

# a lane that lets a new word overtake its fetch queue, a bank that holds fill
# back while a lane asks for either macro, and a limit of 0 entries must each
# give a counterexample
prove-fill-depth-bad:
	@mkdir -p $(FILL_PROOF)_bad
	@sed "s/assign load_item = item_empty ? new_item/assign load_item = item_arrives ? new_item/" rtl/pvc_lane.sv > $(FILL_PROOF)_bad/lane.sv
	@sed "s/fill_valid\[m\] \&\& !lane0_wants\[m\] \&\& !lane1_wants\[m\]/fill_valid[m] \&\& lane_valid == 2'b00/" rtl/pvc_bank.sv > $(FILL_PROOF)_bad/bank.sv
	@status=0; \
	if cmp -s rtl/pvc_lane.sv $(FILL_PROOF)_bad/lane.sv || cmp -s rtl/pvc_bank.sv $(FILL_PROOF)_bad/bank.sv; then \
	  echo "no line to break in the lane or the bank"; exit 1; fi; \
	for task in lane_broken bank_broken limit_zero; do \
	  log=$(FILL_PROOF)_$$task.log; \
	  if FILL_DEPTH_BAD_LANE=$(FILL_PROOF)_bad/lane.sv FILL_DEPTH_BAD_BANK=$(FILL_PROOF)_bad/bank.sv \
	     $(call fill_proof_job,$$task) > $$log 2>&1; then \
	    echo "the proof passed $$task"; status=1; continue; fi; \
	  grep -E 'failed assertion|DONE' $$log || true; \
	  case $$task in lane_broken) property=macro1_after_macro0 ;; *) property=macro1_queue_bound ;; esac; \
	  grep -q 'DONE (FAIL' $$log && grep -q "failed assertion .*$$property" $$log || { echo "no counterexample for $$task"; status=1; }; \
	done; exit $$status

# floorplan and scan targets, on the placed design and on one floorplanned too large
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PART)/place.odb
	CHECK_DB=$(PART)/place.odb RESULTS_DIR=$(PART) $(call layout,scripts/check_floorplan.tcl,$(PART)/check_floorplan.log)

# A floorplan at 60% utilization is a new outline, so its pins come from the
# pin placer and a plan of its own. The placed partition, held to a plan with
# one pin moved by a track, fails the pin rule.
check-floorplan-bad: $(PART)/synth/pvc_part.v $(PART)/place.odb
	rm -rf $(BUILD)/pvc_part_bad && mkdir -p $(BUILD)/pvc_part_bad
	RESULTS_DIR=$(BUILD)/pvc_part_bad NETLIST=$(PART)/synth/pvc_part.v UTILIZATION=0.60 PIN_PLACER=1 \
	  $(call layout,flow/pvc_part/floorplan.tcl,$(BUILD)/pvc_part_bad/floorplan.log) > /dev/null
	python3 scripts/pin_plan.py $(BUILD)/pvc_part_bad/floorplan.def --source "the floorplan at 60% utilization" \
	  > $(BUILD)/pvc_part_bad/pin_plan.txt
	if CHECK_DB=$(BUILD)/pvc_part_bad/floorplan.odb RESULTS_DIR=$(BUILD)/pvc_part_bad PIN_PLAN=$(BUILD)/pvc_part_bad/pin_plan.txt \
	  $(call layout,scripts/check_floorplan.tcl,$(BUILD)/pvc_part_bad/check_floorplan.log); then \
	  echo "the check passed a floorplan at 60% utilization"; exit 1; fi
	grep -q '^FAIL utilization' $(BUILD)/pvc_part_bad/check_floorplan.log
	grep -q '^PASS pin_plan' $(BUILD)/pvc_part_bad/check_floorplan.log
	python3 tests/cases/pin_plan/bad_plans.py flow/pvc_part/pin_plan.txt $(BUILD)/pvc_part_bad moved
	if CHECK_DB=$(PART)/place.odb RESULTS_DIR=$(BUILD)/pvc_part_bad PIN_PLAN=$(BUILD)/pvc_part_bad/moved.txt \
	  $(call layout,scripts/check_floorplan.tcl,$(BUILD)/pvc_part_bad/check_moved.log); then \
	  echo "the check passed a pin one track off its plan"; exit 1; fi
	grep -E '^FAIL pin_plan' $(BUILD)/pvc_part_bad/check_moved.log

# Bad pin plans stop the floorplan stage: a port without a row, a row without
# a port, and rows off their edge, off the die and off the routing grid.
PIN_PLAN_FAULTS := missing extra edge die grid
.PHONY: check-pin-plan-bad
check-pin-plan-bad: $(PART)/synth/pvc_part.v
	@rm -rf $(BUILD)/pin_plan_bad && mkdir -p $(BUILD)/pin_plan_bad
	@python3 tests/cases/pin_plan/bad_plans.py flow/pvc_part/pin_plan.txt $(BUILD)/pin_plan_bad $(PIN_PLAN_FAULTS)
	@status=0; for fault in $(PIN_PLAN_FAULTS); do \
	  mkdir -p $(BUILD)/pin_plan_bad/$$fault; \
	  if RESULTS_DIR=$(BUILD)/pin_plan_bad/$$fault NETLIST=$(PART)/synth/pvc_part.v PIN_PLAN=$(BUILD)/pin_plan_bad/$$fault.txt \
	    $(call layout,flow/pvc_part/floorplan.tcl,$(BUILD)/pin_plan_bad/$$fault/floorplan.log) > /dev/null; then \
	    echo "FAIL $$fault: the floorplan stage took the plan"; status=1; continue; fi; \
	  expected=$$(sed -n 's/^# expect: //p' $(BUILD)/pin_plan_bad/$$fault.txt); \
	  if grep -q "^pin plan: .*$$expected" $(BUILD)/pin_plan_bad/$$fault/floorplan.log; then \
	    echo "PASS $$fault: $$(grep -m1 "^pin plan: .*$$expected" $(BUILD)/pin_plan_bad/$$fault/floorplan.log)"; \
	  else echo "FAIL $$fault: the stage stopped, but not on \"$$expected\""; status=1; fi; \
	done; exit $$status

# A new plan for a derivative or a new outline, from the pin placer and the
# current netlist: build/pin_plan/LEVEL.txt. Nothing in make signoff calls it;
# a plan is taken by copying it over flow/LEVEL/pin_plan.txt.
.PHONY: pin-plan pin-plan-part pin-plan-top
pin-plan: pin-plan-part pin-plan-top

pin-plan-part: $(PART)/synth/pvc_part.v
	rm -rf $(BUILD)/pin_plan/pvc_part && mkdir -p $(BUILD)/pin_plan/pvc_part
	RESULTS_DIR=$(BUILD)/pin_plan/pvc_part NETLIST=$(PART)/synth/pvc_part.v PIN_PLACER=1 \
	  $(call layout,flow/pvc_part/floorplan.tcl,$(BUILD)/pin_plan/pvc_part/floorplan.log) > /dev/null
	python3 scripts/pin_plan.py $(BUILD)/pin_plan/pvc_part/floorplan.def \
	  --source "the pin placer on the partition netlist $$(sha256sum $(PART)/synth/pvc_part.v | cut -c1-16)" \
	  > $(BUILD)/pin_plan/pvc_part.txt

pin-plan-top: $(TOP)/synth/pvc_top.v $(PART_LEF)
	rm -rf $(BUILD)/pin_plan/pvc_top && mkdir -p $(BUILD)/pin_plan/pvc_top/reports
	TOP_NETLIST=$(TOP)/synth/pvc_top.v TOP_SDC=$(TOP_SDC) TOP_OUT=$(BUILD)/pin_plan/pvc_top PIN_PLACER=1 \
	  $(call layout,flow/pvc_top/floorplan.tcl,$(BUILD)/pin_plan/pvc_top/floorplan.log) > /dev/null
	python3 scripts/pin_plan.py $(BUILD)/pin_plan/pvc_top/floorplan.def \
	  --source "the pin placer on the top netlist $$(sha256sum $(TOP)/synth/pvc_top.v | cut -c1-16) and partition abstract $$(sha256sum $(PART_LEF) | cut -c1-16)" \
	  > $(BUILD)/pin_plan/pvc_top.txt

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
# the sign-off function checks build nothing, so they run beside the layout
# chain, whose steps share build folders and so run one after another
CI_BESIDE := ci-part-design ci-top-design ci-model
CI_CHAIN := ci-place ci-equiv ci-early-part ci-early-top ci-gate-bench ci-check-floorplan ci-check-floorplan-bad \
  ci-check-pin-plan-bad ci-stats
CI_CHECKS := $(CI_BESIDE) $(CI_CHAIN)
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci $(CI_CHECKS)
ci-part-design:
	signoff run signoff/pvc_part.toml --only $(CI_FUNCTION) --out $(BUILD)/ci/part
ci-top-design:
	signoff run signoff/pvc_top.toml --only $(CI_FUNCTION) --out $(BUILD)/ci/top
ci-model: model
ci-place: place
ci-equiv: equiv
ci-early-part: early-part
ci-early-top: early-top
ci-gate-bench: check-gate-bench
ci-check-floorplan: check-floorplan
ci-check-floorplan-bad: check-floorplan-bad
ci-check-pin-plan-bad: check-pin-plan-bad
ci-stats: place-stats

ci_one = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1) > $(BUILD)/ci/$(1).log 2>&1; then \
    echo "PASS $(1) ($$(( $$(date +%s) - start )) s)" > $(BUILD)/ci/$(1).verdict; \
  else \
    echo "FAIL $(1) ($$(( $$(date +%s) - start )) s)" > $(BUILD)/ci/$(1).verdict; \
  fi

ci:
	@mkdir -p $(BUILD)/ci; rm -f $(BUILD)/ci/*.verdict; \
	$(foreach check,$(CI_BESIDE),( $(call ci_one,$(check)) ) & ) \
	$(foreach check,$(CI_CHAIN),$(call ci_one,$(check)); ) \
	wait; passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  verdict=$$(cat $(BUILD)/ci/$$check.verdict 2>/dev/null || echo "FAIL $$check (no verdict)"); \
	  echo "$$verdict"; \
	  case "$$verdict" in PASS*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)); tail -n 15 $(BUILD)/ci/$$check.log ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# views for the top, one session a corner, from constraints without the
# input drivers (a timing model would count the clock driver into every arc)
VIEW_CORNERS := SS TT FF
PART_VIEWS := $(PART)/views/pvc_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/pvc_part_$(corner).lib)

$(PART)/views/func_view.sdc: constraints/pvc_part/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART)/views.stamp: $(PART)/final.odb $(PART)/final.spef $(PART)/views/func_view.sdc FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) flow/common/setup.tcl flow/common/extract.tcl flow/pvc_part/setup.tcl flow/pvc_part/views.tcl,$(PNR_VERSION))

$(PART)/views/pvc_part_%.lib $(PART)/views/pvc_part_%.insertion &: $(PART)/views.stamp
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

# own sign-off checks, on the layouts and extractions of both levels' sign-off runs
OWN := $(BUILD)/own_checks
PART_SIGNOFF := $(BUILD)/signoff/pvc_part-full
TOP_SIGNOFF := $(BUILD)/signoff/pvc_top-full
OWN_PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
OWN_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
OWN_PART_PARASITICS ?= $(PART_SIGNOFF)/parasitics
OWN_TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
OWN_TOP_DB ?= $(TOP)/final.odb

# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4

OWN_CHECKS := check-flat-timing check-clock-tree check-scan-shift check-reset-x check-floorplan-final \
  check-gating check-slvt check-power check-gate-windows check-fill-depth check-views

.PHONY: signoff signoff-base $(OWN_CHECKS)
# signoff-base is another name for signoff: both sign off the configurations
# in signoff/ (release 1.3 signed off a metal-only change of its own)
signoff-base: signoff

signoff: $(PART)/final.def $(PART)/final.gds $(PART_VIEWS) $(TOP)/final.def $(TOP)/final.gds
	@mkdir -p $(OWN); status=0; \
	signoff run signoff/pvc_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(PART_SIGNOFF) || status=1; \
	signoff run signoff/pvc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(OWN)/$$check.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) $$check" $(OWN)/$$check.log | tail -1 || echo "FAIL $$check: no verdict"; \
	done; \
	exit $$status

# worst slack of each interface's port paths in both levels' sign-off runs
.PHONY: port-budgets
port-budgets:
	@python3 scripts/port_budgets.py $(PART_SIGNOFF) --design pvc_part
	@python3 scripts/port_budgets.py $(TOP_SIGNOFF) --design pvc_top

# flat timing, one session for each corner and mode
flat_inputs = FLAT_CORNER=$(1) FLAT_PART_NETLIST=$(OWN_PART_NETLIST) FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) \
  FLAT_PART_SPEF=$(OWN_PART_PARASITICS)/$(1).spef FLAT_TOP_SPEF=$(OWN_TOP_PARASITICS)/$(1).spef

check-flat-timing:
	@rm -rf $(OWN)/flat && mkdir -p $(OWN)/flat
	@for corner in SS FF; do for mode in func shift; do \
	  $(call flat_inputs,$$corner) FLAT_MODE=$$mode FLAT_RESULT=$(OWN)/flat/$${corner}_$$mode.result \
	    $(call layout,scripts/check_flat_timing.tcl,$(OWN)/flat/$${corner}_$$mode.log) > /dev/null || true; \
	done; done
	@python3 scripts/flat_timing_verdict.py $(OWN)/flat/*.result

# a clock period cut to 400 ps must give negative slack
check-flat-timing-bad:
	@rm -rf $(OWN)/flat_bad && mkdir -p $(OWN)/flat_bad
	sed 's/-name clk -period 833.3/-name clk -period 400/' constraints/pvc_top/func.sdc > $(OWN)/flat_bad/func.sdc
	@$(call flat_inputs,SS) FLAT_MODE=func FLAT_SDC=$(OWN)/flat_bad/func.sdc FLAT_RESULT=$(OWN)/flat_bad/SS_func.result \
	  $(call layout,scripts/check_flat_timing.tcl,$(OWN)/flat_bad/SS_func.log) > /dev/null
	@if python3 scripts/flat_timing_verdict.py $(OWN)/flat_bad/SS_func.result; then \
	  echo "the check passed a 400 ps clock"; exit 1; fi

# the partition's clock tree by buffers, levels and sinks, for the records
.PHONY: clock-tree-stats
clock-tree-stats: $(PART)/final.odb
	@CHECK_DB=$(PART)/final.odb $(call layout,scripts/clock_tree_stats.tcl,$(PART)/clock_tree_stats.log) | \
	  grep -E '^(clock|sinks|buffer|register|nets)'

check-clock-tree:
	@mkdir -p $(OWN)/clock
	@$(call flat_inputs,FF) CLOCK_RESULT=$(OWN)/clock/clock_FF.result \
	  $(call layout,scripts/check_clock_tree.tcl,$(OWN)/clock/clock_FF.log) | grep -E '^(PASS|FAIL|INFO)'
	@$(call flat_inputs,SS) CLOCK_RESULT=$(OWN)/clock/clock.result \
	  $(call layout,scripts/check_clock_tree.tcl,$(OWN)/clock/clock.log) | grep -E '^(PASS|FAIL|INFO)'

# the top before its clock tree is built must fail, and so must the routed
# tree against a target 20 ps above or below the plan's
check-clock-tree-bad:
	@mkdir -p $(OWN)/clock_bad $(OWN)/clock_bad_615 $(OWN)/clock_bad_575
	@if $(MAKE) --no-print-directory check-clock-tree OWN=$(OWN)/clock_bad \
	  OWN_TOP_NETLIST=$(BUILD)/pvc_top/layout/place.v; then echo "the check passed a top without a clock tree"; exit 1; fi
	@if CLOCK_HIERARCHY_TARGET=615 $(MAKE) --no-print-directory check-clock-tree OWN=$(OWN)/clock_bad_615; then \
	  echo "the check passed a hierarchy 20 ps before its target"; exit 1; fi
	@if CLOCK_HIERARCHY_TARGET=575 $(MAKE) --no-print-directory check-clock-tree OWN=$(OWN)/clock_bad_575; then \
	  echo "the check passed a hierarchy 20 ps after its target"; exit 1; fi

# The kit's cell models are RVT only, so each flavour gets a renamed copy.
OWN_MODELS := $(OWN)/models/stamp
$(OWN_MODELS): $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
	rm -rf $(@D) && mkdir -p $(@D)
	for vt in R L SL; do for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; done; done
	touch $@

# the kit's SRAM model merges writes into old data, so the testbench's model stands in
gate_files = ls $(OWN)/models/*.v; echo tb/models/fakeram_256x128.v

# the testbench on the netlists of both levels, as the power runs take it, with
# no RTL file in the list
# $(call power_files,DIR,PART_NETLIST,TOP_NETLIST)
POWER_TOPS := pvc_tb power_window sram_enable_watch
power_files = { python3 scripts/sram_enable_watch.py $(2) $(1)/sram_enable_watch.sv && \
  { $(gate_files); echo $(2) $(3) $(BENCH_FILES) scripts/power_window.sv $(1)/sram_enable_watch.sv | tr ' ' '\n'; } \
  > $(1)/files.f; }

# the power runs' file list must build, which the function checks do not try,
# since they build the testbench with the RTL
GATE_BENCH := $(BUILD)/gate_bench
.PHONY: check-gate-bench
check-gate-bench: $(OWN_MODELS) $(PART)/synth/pvc_part.v $(TOP)/synth/pvc_top.v
	@rm -rf $(GATE_BENCH) && mkdir -p $(GATE_BENCH)
	@$(call power_files,$(GATE_BENCH),$(PART)/synth/pvc_part.v,$(TOP)/synth/pvc_top.v) > /dev/null
	@if $(call elaborate_gates,$(GATE_BENCH)/files.f,$(POWER_TOPS)) > $(GATE_BENCH)/build.log 2>&1; then \
	  echo "PASS check-gate-bench: the testbench builds on the synthesized netlists of both levels"; \
	else \
	  grep -i -m 3 error $(GATE_BENCH)/build.log; \
	  echo "FAIL check-gate-bench: the testbench does not build on the synthesized netlists"; exit 1; \
	fi

# scan shift through every chain of one level
# $(call scan_shift,DIR,NETLIST,CHAINS,PARTITION_NETLIST)
scan_shift = rm -rf $(1) && mkdir -p $(1); traced=0; simulated=0; \
  python3 scripts/scan_chains.py $(2) --chains $(3) $(if $(4),--partition $(4)) --svh $(1)/chains_pkg.sv \
    > $(1)/chains.log || traced=$$?; \
  { $(gate_files); echo $(4) $(2) $(1)/chains_pkg.sv scripts/scan_shift_tb.sv | tr ' ' '\n'; } > $(1)/files.f; \
  $(call simulate_gates,$(1)/files.f,scan_shift_tb,1,) > $(1)/sim.log 2>&1 || simulated=$$?; \
  shifted=$$(grep -c 'bits out after' $(1)/sim.log || true); \
  echo "$(notdir $(1)): $$shifted of $(3) chains shift through"; grep -h FAIL $(1)/chains.log || true; \
  test $$traced -eq 0 -a $$simulated -eq 0 -a $$shifted -eq $(3)

check-scan-shift: $(OWN_MODELS)
	@status=0; \
	$(call scan_shift,$(OWN)/scan_partition,$(OWN_PART_NETLIST),4,) || status=1; \
	$(call scan_shift,$(OWN)/scan_top,$(OWN_TOP_NETLIST),36,$(OWN_PART_NETLIST)) || status=1; \
	longest=$$(awk '$$1 == "chain" && $$4 > max { max = $$4 } END { print max + 0 }' $(OWN)/scan_top/chains.log); \
	echo "$$([ $$status -eq 0 ] && echo PASS || echo FAIL) check-scan-shift: 4 partition and 36 top chains, longest $$longest flops"; \
	exit $$status

# one scan flop without its scan enable must break its chain
check-scan-shift-bad: $(OWN_MODELS)
	@mkdir -p $(OWN)/bad
	@python3 scripts/break_netlist.py scan-enable $(OWN_PART_NETLIST) $(OWN)/bad/scan_enable.v
	@if $(call scan_shift,$(OWN)/scan_bad,$(OWN)/bad/scan_enable.v,4,); then \
	  echo "the check passed a scan flop without scan enable"; exit 1; fi

# reset in four states, RTL and routed netlists of both levels
# $(call reset_x,DIR,FILES,LEVEL_DEFINE,SIMULATE)
reset_x = rm -rf $(1) && mkdir -p $(1); simulated=0; \
  echo '$(3)' > $(1)/level.sv; \
  { $(2); echo $(1)/level.sv scripts/reset_x_tb.sv | tr ' ' '\n'; } > $(1)/files.f; \
  $(call $(4),$(1)/files.f,reset_x_tb,1,) > $(1)/sim.log 2>&1 || simulated=$$?; \
  echo "$(notdir $(1)): $$(grep -h -E 'control outputs|error' $(1)/sim.log | head -3 || true)"; \
  test $$simulated -eq 0

RESET_RTL_FILES := echo $(TOP_RTL) tb/models/fakeram_256x128.v tb/models/ICGx2_ASAP7_75t_R.v | tr ' ' '\n'
PARTITION_DEFINE := `define RESET_PARTITION

check-reset-x: $(OWN_MODELS)
	@status=0; \
	$(call reset_x,$(OWN)/reset_top_rtl,$(RESET_RTL_FILES),,simulate) || status=1; \
	$(call reset_x,$(OWN)/reset_top_gates,$(gate_files); echo $(OWN_PART_NETLIST) $(OWN_TOP_NETLIST),,simulate_gates) || status=1; \
	$(call reset_x,$(OWN)/reset_partition_rtl,$(RESET_RTL_FILES),$(PARTITION_DEFINE),simulate) || status=1; \
	$(call reset_x,$(OWN)/reset_partition_gates,$(gate_files); echo $(OWN_PART_NETLIST),$(PARTITION_DEFINE),simulate_gates) || status=1; \
	echo "$$([ $$status -eq 0 ] && echo PASS || echo FAIL) check-reset-x: control outputs after reset on RTL and routed netlists of both levels"; \
	exit $$status

# a ready output whose driver reads an undriven net must be seen
check-reset-x-bad: $(OWN_MODELS)
	@mkdir -p $(OWN)/bad
	@python3 scripts/break_netlist.py float-output $(OWN_PART_NETLIST) $(OWN)/bad/float_output.v --port 'rd_ready[0]'
	@if $(call reset_x,$(OWN)/reset_bad,$(gate_files); echo $(OWN)/bad/float_output.v,$(PARTITION_DEFINE),simulate_gates); then \
	  echo "the check passed an unknown rd_ready[0]"; exit 1; fi

# floorplan rules on both routed levels
check-floorplan-final:
	@mkdir -p $(OWN)/floorplan; status=0; \
	CHECK_DB=$(PART)/final.odb RESULTS_DIR=$(OWN)/floorplan \
	  $(call layout,scripts/check_floorplan.tcl,$(OWN)/floorplan/partition.log) > /dev/null || status=1; \
	CHECK_DB=$(OWN_TOP_DB) $(call layout,scripts/check_top_floorplan.tcl,$(OWN)/floorplan/top.log) > /dev/null || status=1; \
	grep -h -E '^(PASS|FAIL|INFO)' $(OWN)/floorplan/partition.log $(OWN)/floorplan/top.log; \
	failed=$$(cat $(OWN)/floorplan/partition.log $(OWN)/floorplan/top.log | grep -c '^FAIL' || true); \
	echo "$$([ $$status -eq 0 ] && echo PASS || echo FAIL) check-floorplan-final: $$failed rules failed at the two levels"; \
	exit $$status

# a partition moved out of the row must be seen
check-floorplan-final-bad:
	@mkdir -p $(OWN)/bad
	@CHECK_DB=$(BUILD)/pvc_top/layout/place.odb BAD_DB=$(OWN)/bad/top_moved.odb \
	  $(call layout,tests/cases/own_checks/move_partition.tcl,$(OWN)/bad/move_partition.log) > /dev/null
	@if CHECK_DB=$(OWN)/bad/top_moved.odb $(call layout,scripts/check_top_floorplan.tcl,$(OWN)/bad/top_moved.log) > /dev/null; then \
	  echo "the check passed a partition out of its row"; exit 1; fi
	@grep -E '^FAIL partition_row' $(OWN)/bad/top_moved.log

check-gating:
	@python3 scripts/check_shares.py gating $(OWN_PART_NETLIST) $(OWN_TOP_NETLIST)

check-gating-bad:
	@mkdir -p $(OWN)/bad
	@python3 scripts/break_netlist.py open-gates $(OWN_PART_NETLIST) $(OWN)/bad/open_gates.v
	@if python3 scripts/check_shares.py gating $(OWN)/bad/open_gates.v $(OWN_TOP_NETLIST); then \
	  echo "the check passed clock gates that are always open"; exit 1; fi

check-slvt:
	@python3 scripts/check_shares.py slvt $(OWN_PART_NETLIST) $(OWN_TOP_NETLIST)

check-slvt-bad:
	@mkdir -p $(OWN)/bad
	@python3 scripts/break_netlist.py slvt $(OWN_PART_NETLIST) $(OWN)/bad/slvt.v
	@if python3 scripts/check_shares.py slvt $(OWN)/bad/slvt.v $(OWN_TOP_NETLIST); then \
	  echo "the check passed an all-SLVT partition"; exit 1; fi

# Power ratios come from the testbench's own runs on the routed netlists. A
# first run finds the window and counts SRAM enables, and a second dumps the
# window alone. A run that the testbench fails gives no figure.
POWER_RUNS := idle partial workload
# the partial run loads partitions 0 and 5
POWER_BUSY := 0 5

check-power: $(OWN_MODELS)
	@rm -rf $(OWN)/power && mkdir -p $(OWN)/power
	@$(call power_files,$(OWN)/power,$(OWN_PART_NETLIST),$(OWN_TOP_NETLIST))
	@for run in $(POWER_RUNS); do \
	  $(call simulate_gates,$(OWN)/power/files.f,$(POWER_TOPS),1,+test=$$run +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(OWN)/power/$$run.log 2>&1 || true; \
	  start=$$(awk '$$1 == "FIGURE" && $$2 ~ /_start_ns$$/ { print $$3 }' $(OWN)/power/$$run.log); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 ~ /_end_ns$$/ { print $$3 }' $(OWN)/power/$$run.log); \
	  echo "$$run: $$(grep -h '^BENCH' $(OWN)/power/$$run.log), window $$start to $$end ns"; \
	  if grep -q '^BENCH PASS' $(OWN)/power/$$run.log && [ -n "$$start" ] && [ -n "$$end" ]; then \
	    $(call simulate_gates,$(OWN)/power/files.f,$(POWER_TOPS),1,+test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	      +power_vcd=$(OWN)/power/$$run.vcd +window_start_ns=$$start +window_end_ns=$$end) > $(OWN)/power/$${run}_dump.log 2>&1 || true; \
	    $(call flat_inputs,SS) POWER_RUN=$$run POWER_VCD=$(OWN)/power/$$run.vcd POWER_RESULT=$(OWN)/power/$$run.result \
	      $(call layout,scripts/report_power.tcl,$(OWN)/power/$${run}_power.log) | grep -E '^(power|FAIL)' || true; \
	    rm -f $(OWN)/power/$$run.vcd; \
	  fi; \
	done
	@python3 scripts/power_ratios.py --idle $(OWN)/power/idle.result --partial $(OWN)/power/partial.result \
	  --workload $(OWN)/power/workload.result --partial-log $(OWN)/power/partial.log --busy $(POWER_BUSY)

# full-load activity given as the idle and partial runs must fail
check-power-bad:
	@if python3 scripts/power_ratios.py --idle $(OWN)/power/workload.result --partial $(OWN)/power/workload.result \
	  --workload $(OWN)/power/workload.result --partial-log $(OWN)/power/workload.log --busy $(POWER_BUSY); then \
	  echo "the check passed full-load activity as idle"; exit 1; fi
include flow/views.mk
include flow/spares.mk
include scripts/power_reports.mk
