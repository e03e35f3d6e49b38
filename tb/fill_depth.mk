# fill-sink queue depth in every bench run, from a checker bound into each fill sink
FILL_DEPTH_DIR ?= $(BUILD)/fill_depth
FILL_DEPTH_JOBS ?= 4
FILL_DEPTH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) scripts/fill_depth_tb.sv

# a run passes with BENCH PASS and eight clean checker reports; its line gives
# the highest occupancy of each macro's queue over the eight partitions
# $(call fill_depth,DIR,DEFINES)
fill_depth = rm -rf $(1) && mkdir -p $(1) && status=0 && \
  { $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(FILL_DEPTH_JOBS) $(2) \
      --top-module fill_depth_tb -Mdir $(1)/obj $(FILL_DEPTH_FILES) > $(1)/build.log 2>&1 || \
    { tail -20 $(1)/build.log; status=1; }; } && \
  if [ $$status -eq 0 ]; then for run in $(BENCH_RUNS); do \
    $(1)/obj/Vfill_depth_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$run.log 2>&1 || status=1; \
    grep -q '^BENCH PASS' $(1)/$$run.log || status=1; \
    reports=$$(grep -c '^fill depth:.* errors 0$$' $(1)/$$run.log || true); \
    [ "$$reports" -eq 8 ] || status=1; \
    awk -v run=$$run -v reports=$$reports '/^fill depth:/ { if ($$6 > m0) m0 = $$6; if ($$9 > m1) m1 = $$9 } \
      END { printf "%-10s macro 0 queue %d, macro 1 queue %d, %d of 8 partitions clean\n", run, m0, m1, reports }' \
      $(1)/$$run.log | tee -a $(1)/summary.txt; \
  done; else echo "no bench: see $(1)/build.log" > $(1)/summary.txt; fi; test $$status -eq 0

.PHONY: check-fill-depth check-fill-depth-bad
check-fill-depth:
	@if $(call fill_depth,$(FILL_DEPTH_DIR),); then \
	  highest=$$(awk '$$5 + 0 > m0 { m0 = $$5 + 0; r0 = $$1 } $$9 + 0 > m1 { m1 = $$9 + 0; r1 = $$1 } \
	    END { printf "macro 0 %d (%s), macro 1 %d (%s)", m0, r0, m1, r1 }' $(FILL_DEPTH_DIR)/summary.txt); \
	  echo "PASS check-fill-depth: no fill-sink queue above 15 (macro 0) or 1 (macro 1) of 16 entries and no overflow in $(words $(BENCH_RUNS)) runs, highest $$highest"; \
	else echo "FAIL check-fill-depth: see $(FILL_DEPTH_DIR)"; grep -h '^FILL DEPTH ERROR' $(FILL_DEPTH_DIR)/*.log | head -5; exit 1; fi

# limits one below what the backlog run reaches, 14 for macro 0 and 0 for
# macro 1, must each be seen
check-fill-depth-bad:
	@if $(call fill_depth,$(FILL_DEPTH_DIR)_bad,-DFILL_DEPTH_BAD); then \
	  echo "the check passed a macro 0 limit of 14 entries"; exit 1; fi
	@grep -q '^FILL DEPTH ERROR.*macro 0 queue holds 15 entries, above 14' $(FILL_DEPTH_DIR)_bad/backlog.log
	@if $(call fill_depth,$(FILL_DEPTH_DIR)_bad_macro1,-DFILL_DEPTH_BAD_MACRO1); then \
	  echo "the check passed a macro 1 limit of 0 entries"; exit 1; fi
	@grep -q '^FILL DEPTH ERROR.*macro 1 queue holds 1 entries, above 0' $(FILL_DEPTH_DIR)_bad_macro1/backlog.log
