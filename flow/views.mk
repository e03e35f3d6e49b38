HANDOFF := $(BUILD)/views
PART_HANDOFF := $(HANDOFF)/pvc_part
TOP_HANDOFF := $(HANDOFF)/pvc_top
VIEW_MODES := func shift

copy_view = mkdir -p $(@D) && cp $< $@

# partition: its layout, netlist and the views that the top reads
# The kit's extraction rules hold one model, so the finish stage's SPEF stands
# for every corner. The constraints are the sign-off sources of each mode.
PART_HANDOFF_VIEWS := $(addprefix $(PART_HANDOFF)/pvc_part,.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

$(PART_HANDOFF)/pvc_part.gds: $(PART)/final.gds
	$(copy_view)

$(PART_HANDOFF)/pvc_part.v: $(PART)/final.v
	$(copy_view)

$(PART_HANDOFF)/pvc_part.lef: $(PART)/views/pvc_part.lef
	$(copy_view)

$(PART_HANDOFF)/pvc_part_%.lib: $(PART)/views/pvc_part_%.lib
	$(copy_view)

$(PART_HANDOFF)/pvc_part_%.spef: $(PART)/final.spef
	$(copy_view)

$(PART_HANDOFF)/pvc_part_%.sdc: constraints/pvc_part/%.sdc
	$(copy_view)

# top: timing views and parasitics one session a corner, constraints one
# session a mode, all on the final database with the partition's views
TOP_HANDOFF_VIEWS := $(addprefix $(TOP_HANDOFF)/pvc_top,.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

top_views = mkdir -p $(TOP)/views && \
  TOP_SDC=$(TOP_SDC) TOP_OUT=$(TOP_LAYOUT) TOP_FINAL=$(TOP) VIEW_DIR=$(TOP_HANDOFF) $(1) \
  $(call layout,flow/pvc_top/views.tcl,$(TOP)/views/$(2).log) && \
  $(call check_layout_log,$(TOP)/views/$(2).log)

$(TOP)/views/func_view.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/views.stamp: $(TOP)/final.odb $(TOP)/views/func_view.sdc $(PART_LEF) $(PART_LIBS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(foreach mode,$(VIEW_MODES),constraints/pvc_top/$(mode).sdc) \
	  $(TOP_SETUP) flow/pvc_top/views.tcl,$(PNR_VERSION))

$(TOP_HANDOFF)/pvc_top_%.lib $(TOP_HANDOFF)/pvc_top_%.spef: $(TOP)/views.stamp
	$(call top_views,VIEW_CORNER=$* VIEW_SDC=$(TOP)/views/func_view.sdc,views_$*)

$(TOP_HANDOFF)/pvc_top.lef: $(TOP_HANDOFF)/pvc_top_SS.lib
	test -f $@

$(TOP_HANDOFF)/pvc_top_%.sdc: $(TOP)/views.stamp
	$(call top_views,VIEW_MODE=$* VIEW_SDC=constraints/pvc_top/$*.sdc,views_$*)

$(TOP_HANDOFF)/pvc_top.gds: $(TOP)/final.gds
	$(copy_view)

$(TOP_HANDOFF)/pvc_top.v: $(TOP)/final.v
	$(copy_view)

views: $(PART_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS)

# port timing of each level's views against its flat netlists, under the
# same neutral constraints, at each input slew (ps) and output load (fF)
VIEW_TIMING := $(HANDOFF)/timing
VIEW_TIMING_CORNERS := SS FF
VIEW_TIMING_POINTS := 10/2 80/20
VIEW_TIMING_LIMIT := 5
VIEW_TIMING_RESULTS := $(foreach level,pvc_part pvc_top,$(foreach corner,$(VIEW_TIMING_CORNERS),\
  $(foreach side,flat view,$(VIEW_TIMING)/$(level)_$(corner)_$(side).result)))

# $(call view_timing,LEVEL,CORNER,SIDE,INPUTS,RESULT)
view_timing = mkdir -p $(dir $(5)) && rm -f $(5) && VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_SIDE=$(3) \
  VIEW_SDC=constraints/$(1)/func.sdc VIEW_POINTS="$(VIEW_TIMING_POINTS)" VIEW_PCLK_INPUTS="apb_* presetn" \
  VIEW_RESULT=$(5) $(4) $(call layout,scripts/view_timing.tcl,$(basename $(5)).log) > /dev/null

$(VIEW_TIMING)/%_harness.v: $(BUILD)/%/final.v scripts/view_harness.py
	mkdir -p $(@D)
	python3 scripts/view_harness.py $< $* $@

$(VIEW_TIMING)/pvc_part_%_flat.result: $(PART)/final.v $(PART)/final.spef scripts/view_timing.tcl constraints/pvc_part/func.sdc
	$(call view_timing,pvc_part,$*,flat,VIEW_NETLIST=$(PART)/final.v VIEW_SPEF=$(PART)/final.spef,$@)

$(VIEW_TIMING)/pvc_part_%_view.result: $(PART_HANDOFF)/pvc_part_%.lib $(VIEW_TIMING)/pvc_part_harness.v scripts/view_timing.tcl constraints/pvc_part/func.sdc
	$(call view_timing,pvc_part,$*,view,VIEW_LIB=$< VIEW_NETLIST=$(VIEW_TIMING)/pvc_part_harness.v,$@)

$(VIEW_TIMING)/pvc_top_%_flat.result: $(PART)/final.v $(PART)/final.spef $(TOP)/final.v $(TOP_HANDOFF)/pvc_top_%.spef \
  scripts/view_timing.tcl scripts/flat_design.tcl constraints/pvc_top/func.sdc
	$(call view_timing,pvc_top,$*,flat,FLAT_CORNER=$* FLAT_PART_NETLIST=$(PART)/final.v FLAT_PART_SPEF=$(PART)/final.spef \
	  FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP_HANDOFF)/pvc_top_$*.spef,$@)

$(VIEW_TIMING)/pvc_top_%_view.result: $(TOP_HANDOFF)/pvc_top_%.lib $(VIEW_TIMING)/pvc_top_harness.v scripts/view_timing.tcl constraints/pvc_top/func.sdc
	$(call view_timing,pvc_top,$*,view,VIEW_LIB=$< VIEW_NETLIST=$(VIEW_TIMING)/pvc_top_harness.v,$@)

# the partition's views in the top against the flat hierarchy, under the top's constraints
VIEW_CONTEXT_RESULTS := $(foreach corner,$(VIEW_TIMING_CORNERS),\
  $(foreach side,flat view,$(VIEW_TIMING)/pvc_part_$(corner)_context_$(side).result))
view_context = VIEW_CONTEXT=1 FLAT_CORNER=$(1) FLAT_PART_NETLIST=$(PART)/final.v FLAT_PART_SPEF=$(PART)/final.spef \
  FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP_HANDOFF)/pvc_top_$(1).spef

# the flat side launches the top's port delays from the register that the view side chose
$(filter %_flat.result,$(VIEW_CONTEXT_RESULTS)): $(VIEW_TIMING)/pvc_part_%_context_flat.result: $(PART)/final.v $(PART)/final.spef $(TOP)/final.v $(TOP_HANDOFF)/pvc_top_%.spef \
  $(VIEW_TIMING)/pvc_part_%_context_view.result scripts/view_timing.tcl scripts/flat_design.tcl constraints/pvc_top/func.sdc
	$(call view_timing,pvc_part,$*,flat,$(call view_context,$*) VIEW_SDC=constraints/pvc_top/func.sdc \
	  VIEW_REFERENCE=$(VIEW_TIMING)/pvc_part_$*_context_view.result,$@)

$(filter %_view.result,$(VIEW_CONTEXT_RESULTS)): $(VIEW_TIMING)/pvc_part_%_context_view.result: $(PART_HANDOFF)/pvc_part_%.lib $(TOP)/final.v $(TOP_HANDOFF)/pvc_top_%.spef \
  scripts/view_timing.tcl constraints/pvc_top/func.sdc
	$(call view_timing,pvc_part,$*,view,$(call view_context,$*) VIEW_LIB=$< VIEW_SDC=constraints/pvc_top/func.sdc,$@)

check_view_timing = python3 scripts/check_view_timing.py --limit $(VIEW_TIMING_LIMIT) $(1)
check_view_context = $(call check_view_timing,$(1) --context constraints/pvc_part/func.sdc --levels pvc_part --corners $(2))

# abstracts and timing views of both levels against their final layouts
check_views = python3 scripts/check_views.py --design $(1) --def $(2) --lef $(3) \
  $(foreach corner,$(VIEW_CORNERS),--lib $(4)_$(corner).lib)

.PHONY: check-views check-views-bad check-views-timing-bad check-views-context-bad
check-views: $(PART_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS) $(PART)/final.def $(TOP)/final.def scripts/check_views.py \
  $(VIEW_TIMING_RESULTS) $(VIEW_CONTEXT_RESULTS) scripts/check_view_timing.py
	@status=0; \
	$(call check_views,pvc_part,$(PART)/final.def,$(PART_HANDOFF)/pvc_part.lef,$(PART_HANDOFF)/pvc_part) || status=1; \
	$(call check_views,pvc_top,$(TOP)/final.def,$(TOP_HANDOFF)/pvc_top.lef,$(TOP_HANDOFF)/pvc_top) || status=1; \
	$(call check_view_timing,$(VIEW_TIMING) --levels pvc_part pvc_top --corners $(VIEW_TIMING_CORNERS)) || status=1; \
	$(call check_view_context,$(VIEW_TIMING),$(VIEW_TIMING_CORNERS)) || status=1; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "$$verdict check-views: LEF and Liberty of both levels against their layouts, arcs within $(VIEW_TIMING_LIMIT) ps of the flat netlists, alone and in the top"; \
	exit $$status

# a top abstract 50 um narrower than the die, without its ground pin and with
# act_valid as an input, and timing views with rd_data one bit short
check-views-bad: $(TOP_HANDOFF_VIEWS) $(TOP)/final.def scripts/check_views.py
	@rm -rf $(HANDOFF)/bad && mkdir -p $(HANDOFF)/bad
	@sed -e 's/^\(  SIZE \)[0-9.]* BY/\11400 BY/' -e '/^  PIN VSS$$/,/^  END VSS$$/d' \
	  -e '/^  PIN act_valid$$/,/^  END act_valid$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(TOP_HANDOFF)/pvc_top.lef > $(HANDOFF)/bad/pvc_top.lef
	@for corner in $(VIEW_CORNERS); do \
	  sed '/type ("rd_data")/,/}/s/bit_width : 512;/bit_width : 511;/' $(TOP_HANDOFF)/pvc_top_$$corner.lib \
	    > $(HANDOFF)/bad/pvc_top_$$corner.lib; \
	done
	@if $(call check_views,pvc_top,$(TOP)/final.def,$(HANDOFF)/bad/pvc_top.lef,$(HANDOFF)/bad/pvc_top) \
	  > $(HANDOFF)/bad/check_views.log; then \
	  echo "the check passed a broken abstract and timing view"; cat $(HANDOFF)/bad/check_views.log; exit 1; fi
	@grep -E '^FAIL' $(HANDOFF)/bad/check_views.log
	@for rule in size power direction bus; do \
	  grep -q "^FAIL lef_$$rule\|^FAIL lib_$$rule" $(HANDOFF)/bad/check_views.log || \
	    { echo "the check missed the broken $$rule"; exit 1; }; \
	done

# the partition's view at SS with the delays of one output 20 ps faster must fail
check-views-timing-bad: $(PART_HANDOFF)/pvc_part_SS.lib $(VIEW_TIMING)/pvc_part_SS_flat.result \
  $(VIEW_TIMING)/pvc_part_harness.v scripts/view_arc_faster.py scripts/check_view_timing.py
	@rm -rf $(VIEW_TIMING)/bad && mkdir -p $(VIEW_TIMING)/bad
	@python3 scripts/view_arc_faster.py $< 'rd_ready[1]' 20 $(VIEW_TIMING)/bad/pvc_part_SS.lib
	@cp $(VIEW_TIMING)/pvc_part_SS_flat.result $(VIEW_TIMING)/bad/
	@$(call view_timing,pvc_part,SS,view,VIEW_LIB=$(VIEW_TIMING)/bad/pvc_part_SS.lib \
	  VIEW_NETLIST=$(VIEW_TIMING)/pvc_part_harness.v,$(VIEW_TIMING)/bad/pvc_part_SS_view.result)
	@if $(call check_view_timing,$(VIEW_TIMING)/bad --levels pvc_part --corners SS) > $(VIEW_TIMING)/bad/check.log; then \
	  echo "the check passed a view with rd_ready[1] 20 ps faster"; cat $(VIEW_TIMING)/bad/check.log; exit 1; fi
	@cat $(VIEW_TIMING)/bad/check.log
	@grep -q '^  rd_ready\[1\] max_fall' $(VIEW_TIMING)/bad/check.log || { echo "the check did not name rd_ready[1]"; exit 1; }

# the partition's view at SS with the setup of one read-return input 20 ps
# shorter must fail in the top
check-views-context-bad: $(PART_HANDOFF)/pvc_part_SS.lib $(VIEW_TIMING)/pvc_part_SS_context_flat.result \
  $(TOP)/final.v $(TOP_HANDOFF)/pvc_top_SS.spef scripts/view_arc_faster.py scripts/check_view_timing.py
	@rm -rf $(VIEW_TIMING)/context_bad && mkdir -p $(VIEW_TIMING)/context_bad
	@python3 scripts/view_arc_faster.py --setup $< 'rd_data[13]' 20 $(VIEW_TIMING)/context_bad/pvc_part_SS.lib
	@cp $(VIEW_TIMING)/pvc_part_SS_context_flat.result $(VIEW_TIMING)/context_bad/
	@$(call view_timing,pvc_part,SS,view,$(call view_context,SS) VIEW_LIB=$(VIEW_TIMING)/context_bad/pvc_part_SS.lib \
	  VIEW_SDC=constraints/pvc_top/func.sdc,$(VIEW_TIMING)/context_bad/pvc_part_SS_context_view.result)
	@if $(call check_view_context,$(VIEW_TIMING)/context_bad,SS) > $(VIEW_TIMING)/context_bad/check.log; then \
	  echo "the check passed a view with the setup of rd_data[13] 20 ps shorter"; cat $(VIEW_TIMING)/context_bad/check.log; exit 1; fi
	@grep -E '^(PASS|FAIL)|optimistic' $(VIEW_TIMING)/context_bad/check.log | head -6
	@grep -q '^  u_part[0-7]/rd_data\[13\] setup at top' $(VIEW_TIMING)/context_bad/check.log || \
	  { echo "the check did not name rd_data[13]"; exit 1; }

# checksums of the final files and hand-off views of both levels, for the
# release records
.PHONY: checksums
checksums: views
	scripts/final_checksums.sh $(PART) $(TOP) $(HANDOFF)
