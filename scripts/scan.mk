# Scan shift simulation and four-state reset check
#
#   make scan-flush-tile | scan-flush-top | xprop-tile | xprop-top
#   make xprop-tile-netlist | xprop-top-netlist
#
# The scan flush reads build/LEVEL/$(SCAN_STAGE).odb, the placed database
# unless SCAN_STAGE names another stage (6_final for the final database), or
# the netlist that SCAN_TILE_NETLIST or SCAN_TOP_NETLIST names (a .v file).
# The top's run simulates the tile's netlist in each tile instance. The
# four-state check runs the RTL of a level in Icarus on the cases that
# XPROP_TESTS names, and the -netlist targets run it on the level's final
# netlist (XPROP_TILE_NETLIST, XPROP_TOP_NETLIST), at the top with every tile
# instance as the tile's netlist. Output goes to build/scan_check/. A missing
# database, netlist, cell model or case fails the check.

SHELL := /bin/bash
BUILD_ROOT ?= build
SCAN_STAGE ?= 4_place
SCAN_OUT ?= $(BUILD_ROOT)/scan_check
SCAN_TILE_NETLIST ?= $(BUILD_ROOT)/proj_tile/$(SCAN_STAGE).odb
SCAN_TOP_NETLIST ?= $(BUILD_ROOT)/proj_top/$(SCAN_STAGE).odb

# At the top each tile is simulated as its netlist (about 5 minutes), or,
# with SCAN_TILE_MODEL=chains, as its traced chains alone (under a minute),
# which leaves the tile's inside to the tile's own flush
SCAN_TILE_MODEL ?= netlist

# Shift clock of 100 MHz (Requirements, item 5)
SCAN_SHIFT_PERIOD_NS ?= 10.0

XPROP_OUT ?= $(SCAN_OUT)/xprop
XPROP_TESTS ?= reset

# Final netlists of the four-state check on gate level
XPROP_TILE_NETLIST ?= $(BUILD_ROOT)/proj_tile/6_final.v
XPROP_TOP_NETLIST ?= $(BUILD_ROOT)/proj_top/6_final.v
XPROP_NETLIST_OUT ?= $(XPROP_OUT)/netlist

.PHONY: scan-flush-tile scan-flush-top xprop-tile xprop-top xprop-tile-netlist xprop-top-netlist

# Run the flush of a level and keep its output
#   $(1) level, $(2) its netlist or database, $(3) further arguments
define scan_flush
	@mkdir -p $(SCAN_OUT)
	@set -o pipefail; python3 scripts/scan_flush.py --level $(1) --netlist $(2) $(3) \
	  --out $(SCAN_OUT) --period-ns $(SCAN_SHIFT_PERIOD_NS) 2>&1 | tee $(SCAN_OUT)/scan_flush_$(1).txt
endef

scan-flush-tile:
	$(call scan_flush,proj_tile,$(SCAN_TILE_NETLIST))

scan-flush-top:
	$(call scan_flush,proj_top,$(SCAN_TOP_NETLIST),--tile-netlist $(SCAN_TILE_NETLIST) --tile-model $(SCAN_TILE_MODEL))

# RTL of each level for Icarus, the package first
XPROP_COMMON := rtl/common/proj_pkg.sv $(filter-out rtl/common/proj_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
XPROP_TILE_RTL := $(XPROP_COMMON) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard tb/models/*.sv))
XPROP_TOP_RTL := $(XPROP_TILE_RTL) $(filter-out rtl/top/proj_top.sv,$(sort $(wildcard rtl/top/*.sv))) \
  $(XPROP_OUT)/rtl/proj_top.sv

# Icarus can't parse a concurrent assertion, so the top is read from a copy
# without them, made anew on every run; the benches check them in Verilator
define xprop_top_copy
	@mkdir -p $(XPROP_OUT)/rtl
	@awk '/assert property/ { skip = 1 } skip { if (/;/) skip = 0; next } { print }' rtl/top/proj_top.sv \
	  > $(XPROP_OUT)/rtl/proj_top.sv
	@echo "xprop top: concurrent assertions left out for Icarus: $$(grep -c 'assert property' rtl/top/proj_top.sv)"
endef

# Build a level's bench and run each case, judged by its last verdict
#   $(1) level name, $(2) sources, $(3) name of the run and its files
define xprop_run
	@mkdir -p $(XPROP_OUT)
	@start=$$(date +%s.%N); \
	iverilog -g2012 -Itb -o $(XPROP_OUT)/$(3).vvp -s xprop_$(1)_tb $(2) tb/xprop_$(1)_tb.sv \
	  > $(XPROP_OUT)/$(3)_build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(XPROP_OUT)/$(3)_build.log | tail -20; \
	       echo "xprop $(3): FAIL, the bench does not build"; exit 1; }; \
	printf 'xprop %s: bench built in %.1f s\n' $(3) $$(awk "BEGIN { print $$(date +%s.%N) - $$start }")
	@failed=""; \
	for test in $(XPROP_TESTS); do \
	  log=$(XPROP_OUT)/$(3)_$$test.log; \
	  start=$$(date +%s.%N); \
	  vvp -n $(XPROP_OUT)/$(3).vvp +test=$$test > $$log 2>&1 && code=0 || code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -E '^XPROP (PASS|FAIL)' $$log | tail -1); \
	  grep -E '^(XPROP cycle|SUMMARY|CASE|WATCHDOG|no more)' $$log || true; \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "XPROP PASS" ]; then \
	    printf 'xprop %s %s: PASS in %.1f s\n' $(3) $$test $$seconds; \
	  else \
	    printf 'xprop %s %s: FAIL (exit %s, %s) in %.1f s, see %s\n' $(3) $$test $$code "$${verdict:-no verdict}" \
	      $$seconds $$log; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "xprop $(3): FAIL in$$failed"; exit 1; fi; \
	echo "xprop $(3): PASS"
endef

xprop-tile:
	$(call xprop_run,tile,$(XPROP_TILE_RTL),tile)

xprop-top:
	$(xprop_top_copy)
	$(call xprop_run,top,$(XPROP_TOP_RTL),top)

# Copy a level's final netlists and model their cells; sources.f lists the
# package, the models and the copies for Icarus
#   $(1) level, $(2) its netlist, $(3) further arguments
define xprop_netlist_sources
	@mkdir -p $(XPROP_NETLIST_OUT)
	@set -o pipefail; python3 scripts/xprop_netlist.py --level $(1) --netlist $(2) $(3) \
	  --out $(XPROP_NETLIST_OUT)/$(1) 2>&1 | tee $(XPROP_NETLIST_OUT)/$(1)_sources.txt
endef

xprop-tile-netlist:
	$(call xprop_netlist_sources,proj_tile,$(XPROP_TILE_NETLIST))
	$(call xprop_run,tile,-c $(XPROP_NETLIST_OUT)/proj_tile/sources.f,tile_netlist)

xprop-top-netlist:
	$(call xprop_netlist_sources,proj_top,$(XPROP_TOP_NETLIST),--tile-netlist $(XPROP_TILE_NETLIST))
	$(call xprop_run,top,-c $(XPROP_NETLIST_OUT)/proj_top/sources.f,top_netlist)
