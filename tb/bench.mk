# Testbench builds and runs

BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 0.941

# Take the runs from the bench's plusargs in the design file, so that make runs what sign-off runs.
# An entry "+test=NAME +seed=N" becomes the run NAME_N.
bench_runs_of = $(if $(wildcard $(1)),$(shell python3 -c 'import json, re, sys; \
  runs = [re.sub(r"^\+test=(\S+)(?: \+seed=(\d+))?$$", lambda m: m[1] + ("_" + m[2] if m[2] else ""), p) \
          for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
  print(" ".join(runs))' $(1)))
BENCH_TOP_RUNS ?= $(call bench_runs_of,designs/proj_top.json)
BENCH_TILE_RUNS ?= $(call bench_runs_of,designs/proj_tile.json)

BENCH_SOURCES = rtl/common/proj_pkg.sv \
  $(filter-out rtl/common/proj_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.sv))
BENCH_INCLUDES = $(wildcard tb/*.svh)

# The X settings and the -O1 compile follow the sign-off build, so that a run behaves alike here and there.
BENCH_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Itb \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

BENCH_TOP_BIN = $(BENCH_BUILD)/top/Vproj_top_tb
BENCH_TILE_BIN = $(BENCH_BUILD)/tile/Vproj_tile_tb

.PHONY: bench bench-build bench-cases bench-clean

bench-build: $(BENCH_TOP_BIN) $(BENCH_TILE_BIN)

$(BENCH_TOP_BIN): tb/proj_top_tb.sv $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module proj_top_tb --Mdir $(@D) $(BENCH_SOURCES) tb/proj_top_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(BENCH_TILE_BIN): tb/proj_tile_tb.sv $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module proj_tile_tb --Mdir $(@D) $(BENCH_SOURCES) tb/proj_tile_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# Run one named run: a name NAME_N means +test=NAME +seed=N, as the bench reads NAME_N files for it.
# It passes when the bench exits cleanly and its last verdict is BENCH PASS.
define bench_run
args=$$(echo '$(3)' | sed -E -e 's/^(.+)_([0-9]+)$$/+test=\1 +seed=\2/' -e 't' -e 's/^/+test=/'); \
log=$(BENCH_BUILD)/$(1)/$(3).log; \
start=$$(date +%s.%N); \
$(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && code=0 || code=$$?; \
seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
grep -E '^(SUMMARY|FIGURE) ' $$log || true; \
if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%(Error|Fatal)|\$$readmem file not found' $$log; then \
  printf 'bench %s %s: pass in %.1f s\n' $(1) $(3) $$seconds; \
else \
  grep -E '^(MISMATCH|PROTOCOL|LATENCY|XCHECK|LISTS|WATCHDOG|CASE|MISSING)|^%(Error|Fatal)' $$log | head -20 || true; \
  printf 'bench %s %s: FAIL (exit %s, %s) in %.1f s, see %s\n' $(1) $(3) $$code "$${verdict:-no verdict}" $$seconds $$log; \
  exit 1; \
fi
endef

bench-top-%: $(BENCH_TOP_BIN)
	@$(call bench_run,top,$(BENCH_TOP_BIN),$*)

bench-tile-%: $(BENCH_TILE_BIN)
	@$(call bench_run,tile,$(BENCH_TILE_BIN),$*)

# Check that every case on disk is run and every run has its case
bench-cases:
	@status=0; \
	for bench in top tile; do \
	  if [ $$bench = top ]; then runs="$(BENCH_TOP_RUNS)"; else runs="$(BENCH_TILE_RUNS)"; fi; \
	  [ -n "$$runs" ] || { echo "bench $$bench: no runs, since its design file is missing or gives no plusargs"; status=1; }; \
	  for run in $$runs; do \
	    [ -s tests/cases/$$bench/$$run.stim ] || { echo "bench $$bench $$run: no case tests/cases/$$bench/$$run.stim"; status=1; }; \
	  done; \
	  for file in tests/cases/$$bench/*.stim; do \
	    [ -e "$$file" ] || continue; \
	    run=$$(basename $$file .stim); \
	    case " $$runs " in *" $$run "*) ;; *) echo "bench $$bench: case $$file is in no run list"; status=1 ;; esac; \
	  done; \
	done; \
	exit $$status

# Run every run of both benches, report each, and fail if any failed
bench: bench-build
	@failed=""; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-cases || failed="$$failed cases"; \
	for run in $(BENCH_TOP_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-top-$$run || failed="$$failed top/$$run"; \
	done; \
	for run in $(BENCH_TILE_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-tile-$$run || failed="$$failed tile/$$run"; \
	done; \
	echo "bench: all runs took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "bench: FAIL in$$failed"; exit 1; fi; \
	echo "bench: every run passed"

bench-clean:
	rm -rf $(BENCH_BUILD)/top $(BENCH_BUILD)/tile
