# hand-off power and static drop reports
REPORTS := $(BUILD)/power_reports
REPORT_RUNS := idle partial workload
REPORT_INPUTS := $(OWN_PART_NETLIST) $(OWN_TOP_NETLIST) $(OWN_PART_PARASITICS)/SS.spef $(OWN_TOP_PARASITICS)/SS.spef
# full-load power is raised by this factor for the drop limit
IR_MARGIN := 1.25

.PHONY: power-reports power-reports-bad
.NOTINTERMEDIATE: $(REPORTS)/activity/%.log $(REPORTS)/power/%.power

# activity: a first run finds the window, a second dumps it
$(REPORTS)/activity/files.f: $(OWN_MODELS) $(OWN_PART_NETLIST) $(OWN_TOP_NETLIST) scripts/power_window.sv
	@mkdir -p $(@D)
	@$(call power_files,$(@D),$(OWN_PART_NETLIST),$(OWN_TOP_NETLIST)) > /dev/null

report_simulate = $(call simulate_gates,$(REPORTS)/activity/files.f,$(POWER_TOPS),1,\
  +test=$(1) +period_ns=$(BENCH_PERIOD_NS) $(2))

$(REPORTS)/activity/%.log: $(REPORTS)/activity/files.f $(BENCH_FILES)
	@$(call report_simulate,$*,) > $@.part 2>&1 || true
	@mv $@.part $@

# The dump is large, so it lives only as long as the power session that reads it.
$(REPORTS)/power/%.power: $(REPORTS)/activity/%.log $(REPORT_INPUTS) scripts/power_levels.tcl scripts/flat_design.tcl
	@mkdir -p $(@D)
	@window=$$(python3 scripts/power_reports.py window $<) || { echo "$$window"; exit 1; }; \
	$(call report_simulate,$*,+power_vcd=$(@D)/$*.vcd $$window) > $(@D)/$*_dump.log 2>&1 || true; \
	status=0; \
	$(call flat_inputs,SS) POWER_RUN=$* POWER_VCD=$(@D)/$*.vcd POWER_OUT=$(@D) \
	  $(call layout,scripts/power_levels.tcl,$(@D)/$*.log) > /dev/null || status=$$?; \
	rm -f $(@D)/$*.vcd; \
	grep -h -E '^(power|FAIL)' $(@D)/$*.log || true; \
	exit $$status

# static drop, and at full load also with the margin
# The drop is solved by the open tool that sign-off's drop check runs, so that
# the figures compare with its. On the partition's sign-off load the layout
# tool's solver read 16% higher than sign-off, and this one 0.5%.
OWN_PART_LAYOUT ?= $(dir $(OWN_PART_NETLIST))final.odb
OWN_TOP_LAYOUT ?= $(dir $(OWN_TOP_NETLIST))final.odb
report_scales = $(if $(filter workload,$(1)),1 $(IR_MARGIN),1)

$(REPORTS)/ir/sources.txt: flow/pvc_top/bumps.toml scripts/power_reports.py
	@mkdir -p $(@D)
	@python3 scripts/power_reports.py sources $< $@

# $(call ir_drop,LEVEL,LAYOUT,LOADS,RUN[,.view])
ir_drop = IR_LEVEL=$(1) IR_LAYOUT=$(2) IR_LOAD_NAMES='$(3)' IR_LOADS=$(REPORTS)/power/$(4)$(5).loads \
  IR_SCALES="$(call report_scales,$(4))" IR_KEEP_SCALE=$(if $(5),none,$(IR_MARGIN)) \
  IR_SOURCES=$(REPORTS)/ir/sources.txt IR_RESULT=$(REPORTS)/ir/$(4).$(1)$(5).result \
  openroad -threads 1 -no_splash -exit scripts/ir_drop.tcl > $(REPORTS)/ir/$(4).$(1)$(5).log 2>&1 || status=$$?; \
  grep -h -E '^(ir|FAIL)' $(REPORTS)/ir/$(4).$(1)$(5).log | sed 's/^ir /ir$(5) /' || true

$(REPORTS)/ir/%.part.result: $(REPORTS)/power/%.power $(OWN_PART_LAYOUT) scripts/ir_drop.tcl
	@mkdir -p $(@D); rm -f $@; status=0; \
	$(call ir_drop,part,$(OWN_PART_LAYOUT),u_part*,$*); \
	exit $$status

$(REPORTS)/ir/%.top.result: $(REPORTS)/power/%.power $(OWN_TOP_LAYOUT) $(REPORTS)/ir/sources.txt scripts/ir_drop.tcl
	@mkdir -p $(@D); rm -f $@; status=0; \
	$(call ir_drop,top,$(OWN_TOP_LAYOUT),top,$*); \
	exit $$status

# the same drops with every SRAM at its view's own power, reported beside the
# judged ones
$(REPORTS)/ir/%.part.view.result: $(REPORTS)/power/%.power $(OWN_PART_LAYOUT) scripts/ir_drop.tcl
	@mkdir -p $(@D); rm -f $@; status=0; \
	$(call ir_drop,part,$(OWN_PART_LAYOUT),u_part*,$*,.view); \
	exit $$status

$(REPORTS)/ir/%.top.view.result: $(REPORTS)/power/%.power $(OWN_TOP_LAYOUT) $(REPORTS)/ir/sources.txt scripts/ir_drop.tcl
	@mkdir -p $(@D); rm -f $@; status=0; \
	$(call ir_drop,top,$(OWN_TOP_LAYOUT),top,$*,.view); \
	exit $$status

# the simulations and power sessions take all threads each, the drop
# solutions one each
report_make = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

power-reports: $(OWN_MODELS)
	@$(report_make) -j 1 $(foreach run,$(REPORT_RUNS),$(REPORTS)/power/$(run).power)
	@$(report_make) -j $(THREADS) $(foreach run,$(REPORT_RUNS),$(foreach level,top part,\
	  $(REPORTS)/ir/$(run).$(level).result $(REPORTS)/ir/$(run).$(level).view.result))
	@python3 scripts/power_reports.py summary $(REPORTS) --runs $(REPORT_RUNS) \
	  --full workload --margin $(IR_MARGIN)

# full-load power by group, clock tree section and unit, from the same window
# and activity as the power reports
BREAKDOWN := $(REPORTS)/breakdown

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: $(REPORTS)/activity/workload.log $(REPORT_INPUTS) scripts/power_breakdown.tcl \
  scripts/power_breakdown.py scripts/flat_design.tcl
	@mkdir -p $(BREAKDOWN)
	@window=$$(python3 scripts/power_reports.py window $<) || { echo "$$window"; exit 1; }; \
	$(call report_simulate,workload,+power_vcd=$(BREAKDOWN)/workload.vcd $$window) > $(BREAKDOWN)/workload_dump.log 2>&1 || true; \
	status=0; \
	$(call flat_inputs,SS) POWER_RUN=workload POWER_VCD=$(BREAKDOWN)/workload.vcd POWER_OUT=$(BREAKDOWN) \
	  $(call layout,scripts/power_breakdown.tcl,$(BREAKDOWN)/workload.log) > /dev/null || status=$$?; \
	rm -f $(BREAKDOWN)/workload.vcd; \
	grep -h -E '^(breakdown|FAIL)' $(BREAKDOWN)/workload.log || true; \
	[ $$status -eq 0 ] && python3 scripts/power_breakdown.py $(BREAKDOWN)/workload | tee $(BREAKDOWN)/workload.txt

# cells of one partition copy left out must fail the sums
power-breakdown-bad:
	@rm -rf $(BREAKDOWN)/bad && mkdir -p $(BREAKDOWN)/bad
	@grep -v '^u_part7' $(BREAKDOWN)/workload.cells > $(BREAKDOWN)/bad/workload.cells
	@cp $(BREAKDOWN)/workload.pins $(BREAKDOWN)/workload.summary $(BREAKDOWN)/bad
	@if python3 scripts/power_breakdown.py $(BREAKDOWN)/bad/workload > $(BREAKDOWN)/bad/workload.txt; then \
	  echo "the breakdown passed without one partition copy"; exit 1; fi
	@grep -h '^FAIL' $(BREAKDOWN)/bad/workload.txt

# a run log without its window, a dump of the top's own nets alone, and
# reports that lack the full-load drop with the SRAM view's power must each
# give a FAIL line
power-reports-bad: $(REPORTS)/activity/idle.log
	@rm -rf $(REPORTS)/bad && mkdir -p $(REPORTS)/bad
	@grep -v '^FIGURE' $< > $(REPORTS)/bad/idle_without_window.log
	@if python3 scripts/power_reports.py window $(REPORTS)/bad/idle_without_window.log; then \
	  echo "the report passed a run without a window"; exit 1; fi
	@$(call report_simulate,idle,+power_vcd=$(REPORTS)/bad/idle.vcd $$(python3 scripts/power_reports.py window $<)) \
	  > $(REPORTS)/bad/idle_dump.log 2>&1 || true
	@python3 scripts/power_cut_dump.py $(REPORTS)/bad/idle.vcd $(REPORTS)/bad/idle_top_only.vcd \
	  --drop $(foreach copy,0 1 2 3 4 5 6 7,u_part$(copy)) > /dev/null
	@rm -f $(REPORTS)/bad/idle.vcd
	@if $(call flat_inputs,SS) POWER_RUN=idle POWER_VCD=$(REPORTS)/bad/idle_top_only.vcd POWER_OUT=$(REPORTS)/bad \
	  $(call layout,scripts/power_levels.tcl,$(REPORTS)/bad/idle_top_only.log) > /dev/null; then \
	  echo "the report passed a dump of the top's nets alone"; exit 1; fi
	@grep -h '^FAIL' $(REPORTS)/bad/idle_top_only.log
	@grep -q '^FAIL idle: the activity covers' $(REPORTS)/bad/idle_top_only.log
	@mkdir -p $(addprefix $(REPORTS)/bad/no_view/,activity power ir)
	@cp $(foreach run,$(REPORT_RUNS),$(REPORTS)/activity/$(run).log) $(REPORTS)/bad/no_view/activity
	@cp $(foreach run,$(REPORT_RUNS),$(REPORTS)/power/$(run).power) $(REPORTS)/bad/no_view/power
	@cp $(REPORTS)/ir/*.result $(REPORTS)/bad/no_view/ir
	@rm $(REPORTS)/bad/no_view/ir/workload.top.view.result
	@if python3 scripts/power_reports.py summary $(REPORTS)/bad/no_view --runs $(REPORT_RUNS) --full workload \
	  --margin $(IR_MARGIN) > $(REPORTS)/bad/no_view.log; then echo "the report passed without the view's drop"; exit 1; fi
	@grep -h '^FAIL workload' $(REPORTS)/bad/no_view.log
