BENCH_DIR := build/bench
BENCH_TOP := pvc_tb
BENCH_FILES := $(shell cat tb/bench.f)
BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pvc_top.json'))['files']))")
BENCH_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx2_ASAP7_75t_R.v
BENCH_RUNS := workload partial idle latency random hazards resets gated actstall apb vectors backlog
BENCH_PERIOD_NS := 0.8333
BENCH_SIM := $(BENCH_DIR)/obj/V$(BENCH_TOP)
VERILATOR ?= verilator

# class members are read and written from the module, which the unused and undriven checks do not follow
BENCH_LINT_OFF := -Wno-UNUSEDSIGNAL -Wno-UNDRIVEN -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-DECLFILENAME \
                  -Wno-SYMRSVDWORD -Wno-ZERODLY

.PHONY: bench bench-lint

$(BENCH_DIR):
	mkdir -p $@

bench-lint: | $(BENCH_DIR)
	$(VERILATOR) --lint-only --timing --timescale 1ns/1ps -Wall -Wno-fatal $(BENCH_LINT_OFF) \
	  --top-module $(BENCH_TOP) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/lint.log 2>&1
	@if grep -E '^%(Warning|Error)[-A-Z]*: tb/pvc_tb' $(BENCH_DIR)/lint.log; then exit 1; fi

$(BENCH_SIM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) | $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# a run without a BENCH PASS verdict fails, a crash included
bench: $(BENCH_SIM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIM) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-10s %6.2f s  %s\n' $$run $$(awk "BEGIN { print $$end - $$start }") "$${verdict:-no verdict}"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
