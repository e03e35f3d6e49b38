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

# abstracts and timing views of both levels against their final layouts
check_views = python3 scripts/check_views.py --design $(1) --def $(2) --lef $(3) \
  $(foreach corner,$(VIEW_CORNERS),--lib $(4)_$(corner).lib)

.PHONY: check-views check-views-bad
check-views: $(PART_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS) $(PART)/final.def $(TOP)/final.def scripts/check_views.py
	@status=0; \
	$(call check_views,pvc_part,$(PART)/final.def,$(PART_HANDOFF)/pvc_part.lef,$(PART_HANDOFF)/pvc_part) || status=1; \
	$(call check_views,pvc_top,$(TOP)/final.def,$(TOP_HANDOFF)/pvc_top.lef,$(TOP_HANDOFF)/pvc_top) || status=1; \
	echo "$$([ $$status -eq 0 ] && echo PASS || echo FAIL) check-views: LEF and Liberty of both levels against their layouts"; \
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
