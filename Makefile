# Track-to-calorimeter projector
#
#   make test        model unit tests, generated cases up to date, both benches,
#                    the output buffer's mutant equivalence proofs
#   make ci          what CI runs: test, signoff lock/design/bench/mutants/coverage, the tile
#                    flow through placement, its constraint check and that check's fault,
#                    early sign-off of both levels
#   make LEVEL=proj_tile place, make top-place
#                    each level through placement
#   make signoff     the whole sign-off run of each level, recorded in runs/signoff.csv
#   make handoff     hand-off views of both levels in build/handoff (after results)
#   make results     every result from committed files: both levels to GDS and
#                    views, both sign-off runs, the final scan flush and the
#                    checks across the hierarchy

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff_runs
export TMPDIR ?= /tmp

.PHONY: help test model-test mutant-equiv cases cases-check ci place signoff-quick signoff-early signoff \
  signoff-tile signoff-top results

help:
	@sed -n '3,14p' Makefile

include tb/bench.mk
include flow/flow.mk
include flow/top/top.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/hier.mk
include scripts/handoff.mk

test: model-test cases-check bench mutant-equiv

# Proof that the output buffer's surviving mutants are equivalent at its
# ports, with a control mutation that must fail (scripts/mutant_equiv.py)
mutant-equiv:
	$(PYTHON) scripts/mutant_equiv.py build/formal/mutant_equiv

model-test:
	$(PYTHON) -m pytest -q model/

# Regenerate the bench cases; committed files must equal the generator's output
cases:
	$(PYTHON) tests/gen_cases.py

cases-check: cases
	@if [ -n "$$(git status --porcelain -- tests/cases)" ]; then \
	  git status --short -- tests/cases | head; \
	  echo "cases-check: tests/cases differs from tests/gen_cases.py's output"; exit 1; \
	fi; \
	echo "cases-check: tests/cases is up to date"

# Function checks of both levels, each in its own folder
signoff-quick:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/proj_tile.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/tile_quick
	$(SIGNOFF) run signoff/proj_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/top_quick

# Constraints and taps before routing: the placed tile, the top's netlist
signoff-early:
	$(SIGNOFF) run signoff/proj_tile.toml --early build/proj_tile/4_place.odb --out $(SIGNOFF_OUT)/tile_early
	$(SIGNOFF) run signoff/proj_top.toml --early build/proj_top/1_synth.v --out $(SIGNOFF_OUT)/top_early

ci: test signoff-quick
	$(MAKE) LEVEL=proj_tile place
	$(MAKE) LEVEL=proj_tile constraints-check
	$(MAKE) check-floorplan-tile vt-mix-tile
	$(MAKE) top-synth
	$(MAKE) signoff-early

# Whole sign-off runs, in the default folders build/signoff/NAME that the
# checks across the hierarchy read; each run's figures go to runs/signoff.csv
SIGNOFF_CORES ?= 8

signoff: signoff-tile signoff-top

signoff-tile:
	$(SIGNOFF) run signoff/proj_tile.toml -j $(SIGNOFF_CORES) --record

signoff-top:
	$(SIGNOFF) run signoff/proj_top.toml -j $(SIGNOFF_CORES) --record

# Every result from committed files, in order; each stage is skipped when
# the content of its inputs is unchanged. The tile's sign-off reads only the
# tile's build folder and runs beside the top's build, on
# SIGNOFF_TILE_CORES cores, while the top's detailed routes, its sign-off
# and the flat sessions each have the machine's memory to themselves.
SIGNOFF_TILE_CORES ?= 4

results:
	$(MAKE) LEVEL=proj_tile gds views
	$(MAKE) -j 2 top-gds signoff-tile SIGNOFF_CORES=$(SIGNOFF_TILE_CORES)
	$(MAKE) signoff-top
	$(MAKE) scan-flush-tile scan-flush-top SCAN_STAGE=6_final
	$(MAKE) xprop-tile-netlist xprop-top-netlist
	$(MAKE) flat-timing clock-report power-ratio ir-sum
