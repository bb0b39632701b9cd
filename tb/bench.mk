# ----------------------------------------------------------------------
# bench.mk   Testbench build and runs
# ----------------------------------------------------------------------

BENCH_BUILD   := build/bench
BENCH_TOP     := talus_tb
BENCH_BINARY  := $(BENCH_BUILD)/obj/V$(BENCH_TOP)
BENCH_THREADS ?= 4

BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_MODELS  := model/fakeram7_64x21.sv model/fakeram7_64x256.sv tb/cells/icg_cell.sv
BENCH_SOURCES := tb/talus_l2_model.sv tb/talus_ahb_master.sv tb/talus_bundle_checker.sv tb/talus_tb.sv

# The package comes first because the tag macro model reads it
BENCH_FILES   := tb/talus_tb_pkg.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)

BENCH_FLAGS   := --binary --timing --timescale 1ns/1ps --top-module $(BENCH_TOP) \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                 --build-jobs $(BENCH_THREADS) -Mdir $(BENCH_BUILD)/obj

# One line per run: its plusargs from design.json, then the core clock period
BENCH_RUNS_PY := import json; d = json.load(open("design.json")); \
                 [print(" ".join(a.split()), "+period_ns=%s" % d["clocks"][0]["period_ns"]) for a in d["bench"]["plusargs"]]

# Runs kept out of design.json, whose list is at the sign-off's limit of
# twelve. The first applies the workaround of erratum slow_core_invalidate
# and must pass. The second shows the fault and fails until the RTL changes.
BENCH_ERRATA  := "+test=invalidate_workaround +seed=7 +slow_core_ns=10" \
                 "+test=fabric_reset +seed=7 +slow_core_ns=10"
BENCH_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

# Runs the lines of file $(1) with logs in folder $(2); every run must end
# with BENCH PASS
define bench_runs
failed=0; \
while IFS= read -r arguments; do \
  name=$$(echo "$$arguments" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g'); \
  log=$(2)/$$name.log; \
  start=$$(date +%s%N); \
  $(BENCH_BINARY) $$arguments > $$log 2>&1 < /dev/null || true; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    printf '%-28s pass  %6d ms\n' "$$name" "$$milliseconds"; \
  else \
    printf '%-28s FAIL  %6d ms  (%s)\n' "$$name" "$$milliseconds" "$$log"; \
    grep -m 3 'BENCH' $$log || tail -n 3 $$log; \
    failed=1; \
  fi; \
done < $(1); \
grep -h '^FIGURE' $(2)/*.log | sort -u || true; \
exit $$failed
endef

.PHONY: sim sim-build sim-errata

sim-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) design.json tb/bench.mk
	@test -n "$(BENCH_RTL)" || { echo "sim: no RTL files in design.json"; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

sim: $(BENCH_BINARY)
	@python3 -c '$(BENCH_RUNS_PY)' > $(BENCH_BUILD)/runs.txt
	@test -s $(BENCH_BUILD)/runs.txt || { echo "sim: no bench plusargs in design.json"; exit 1; }
	@$(call bench_runs,$(BENCH_BUILD)/runs.txt,$(BENCH_BUILD))

sim-errata: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/errata
	@printf '%s +period_ns=$(BENCH_PERIOD)\n' $(BENCH_ERRATA) > $(BENCH_BUILD)/errata/runs.txt
	@$(call bench_runs,$(BENCH_BUILD)/errata/runs.txt,$(BENCH_BUILD)/errata)
