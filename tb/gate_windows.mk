# top clock gates around the idle windows of the bench's idle and gated runs
GATE_WINDOWS_DIR ?= $(BUILD)/gate_windows
GATE_WINDOWS_RUNS := idle gated
GATE_WINDOWS_JOBS ?= 4
GATE_WINDOWS_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) scripts/gate_windows_tb.sv

# $(call gate_windows,DIR,DEFINES)
gate_windows = rm -rf $(1) && mkdir -p $(1) && status=0 && \
  { $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(GATE_WINDOWS_JOBS) $(2) \
      --top-module gate_windows_tb -Mdir $(1)/obj $(GATE_WINDOWS_FILES) > $(1)/build.log 2>&1 || \
    { tail -20 $(1)/build.log; status=1; }; } && \
  if [ $$status -eq 0 ]; then for run in $(GATE_WINDOWS_RUNS); do \
    $(1)/obj/Vgate_windows_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$run.log 2>&1 || status=1; \
    grep -q '^BENCH PASS' $(1)/$$run.log || status=1; \
    grep -q '^gate windows: PASS' $(1)/$$run.log || status=1; \
    echo "$$run: $$(grep '^gate windows: [PF]' $(1)/$$run.log || echo 'no verdict')"; \
  done; fi; test $$status -eq 0

.PHONY: check-gate-windows check-gate-windows-bad
check-gate-windows:
	@if $(call gate_windows,$(GATE_WINDOWS_DIR),); then \
	  echo "PASS check-gate-windows: every top gate closed in each idle window of $(GATE_WINDOWS_RUNS) and open for the first transfer after it"; \
	else echo "FAIL check-gate-windows: see $(GATE_WINDOWS_DIR)"; grep -h '^GATE WINDOW ERROR' $(GATE_WINDOWS_DIR)/*.log | head -5; exit 1; fi

# a pair gate whose enable is forced high must be seen
check-gate-windows-bad:
	@if $(call gate_windows,$(GATE_WINDOWS_DIR)_bad,-DGATE_WINDOWS_BAD); then \
	  echo "the check passed a pair gate that never closes"; exit 1; fi
	@grep -q 'g_pair_gate\[2\].u_gate open' $(GATE_WINDOWS_DIR)_bad/idle.log
