# Own checks across the hierarchy
#
#   make flat-timing | clock-report | power-ratio | ir-sum
#
# flat-timing, clock-report and power-ratio read both levels' final
# netlists and parasitics. HIER_SOURCE picks where they come from, and
# HIER_TILE_SOURCE or HIER_TOP_SOURCE picks it for one level alone: signoff
# (the default) reads a sign-off folder (layout/final.v and
# parasitics/CORNER.spef), flow reads 6_final.v and 6_final.spef of the
# level's build folder, and placed reads its $(HIER_ESTIMATE_STAGE).odb
# with parasitics estimated from the placement, whose figures are
# estimates. ir-sum reads each level's sign-off report.json. Every input
# folder is a make variable. Reports go to build/hier/RUN/reports. A
# missing input fails the check.

SHELL := /bin/bash
HIER_BUILD ?= build/hier
HIER_SOURCE ?= signoff
HIER_TILE_SOURCE ?= $(HIER_SOURCE)
HIER_TOP_SOURCE ?= $(HIER_SOURCE)
HIER_THREADS ?= 2
HIER_ESTIMATE_STAGE ?= 4_place

# Input folders; the sign-off folders are those that signoff run writes by default
HIER_SIGNOFF_TILE ?= build/signoff/proj_tile
HIER_SIGNOFF_TOP ?= build/signoff/proj_top
HIER_TILE_BUILD ?= build/proj_tile
HIER_TOP_BUILD ?= build/proj_top
HIER_RTL ?= rtl

HIER_RUN ?= $(if $(filter $(HIER_TILE_SOURCE),$(HIER_TOP_SOURCE)),$(HIER_TILE_SOURCE),tile_$(HIER_TILE_SOURCE)-top_$(HIER_TOP_SOURCE))
HIER_REPORT ?= $(HIER_BUILD)/$(HIER_RUN)/reports
HIER_STA := sta -no_init -exit -threads 1
HIER_OPENROAD := openroad -no_init -exit -threads 1

$(foreach source,$(HIER_TILE_SOURCE) $(HIER_TOP_SOURCE),$(if $(filter $(source),signoff flow placed),,\
  $(error HIER_SOURCE, HIER_TILE_SOURCE and HIER_TOP_SOURCE are signoff, flow or placed, not $(source))))

# Each level's build folder, and the folder that holds its layout/final.v
# and parasitics/CORNER.spef
HIER_BUILD_proj_tile := $(HIER_TILE_BUILD)
HIER_BUILD_proj_top := $(HIER_TOP_BUILD)
hier_views = $(if $(filter signoff,$(2)),$(3),$(HIER_BUILD)/$(2)/$(1))
HIER_TILE_OUT ?= $(call hier_views,proj_tile,$(HIER_TILE_SOURCE),$(HIER_SIGNOFF_TILE))
HIER_TOP_OUT ?= $(call hier_views,proj_top,$(HIER_TOP_SOURCE),$(HIER_SIGNOFF_TOP))
HIER_PREPARE := $(patsubst hier-signoff-%,,hier-$(HIER_TILE_SOURCE)-proj_tile hier-$(HIER_TOP_SOURCE)-proj_top)

HIER_ENV := env HIER_TILE_OUT=$(HIER_TILE_OUT) HIER_TOP_OUT=$(HIER_TOP_OUT) HIER_REPORT=$(HIER_REPORT)

.PHONY: flat-timing clock-report power-ratio ir-sum

# Run a script and keep its output; the pipe keeps the script's exit status
#   $(1) command, $(2) output name
define hier_run
	@mkdir -p $(HIER_REPORT)
	@set -o pipefail; $(1) 2>&1 | grep --line-buffered -v -e '^OpenSTA ' -e '^License GPLv3' \
	  -e '^This is free software' -e '^under certain conditions' -e '^This program comes with' \
	  -e '^$$' -e 'timing group from output port' | tee $(HIER_REPORT)/$(2).txt
endef

# Run several targets, at most HIER_THREADS at once, then print each one's
# table and verdict
#   $(1) name, $(2) targets, $(3) output names
define hier_group
	@echo "$(1): running $(2), $(HIER_THREADS) at once, outputs in $(HIER_REPORT)"
	@status=0; \
	for name in $(3); do rm -f $(HIER_REPORT)/$$name.txt; done; \
	printf '%s\n' $(2) | xargs -P $(HIER_THREADS) -I{} $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s {} HIER_PREPARE= \
	  > /dev/null 2>&1 || status=1; \
	for name in $(3); do \
	  verdict=$$(grep -E '^[a-z_]+ .*: (PASS|FAIL)' $(HIER_REPORT)/$$name.txt 2>/dev/null | tail -1); \
	  grep -v -E '^[a-z_]+ .*: (PASS|FAIL)' $(HIER_REPORT)/$$name.txt 2>/dev/null; \
	  echo "$${verdict:-$$name: FAIL (no verdict, see $(HIER_REPORT)/$$name.txt)}"; \
	  case "$$verdict" in *": PASS"*) ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi; \
	echo "$(1): PASS"
endef

# A level's final views from its flow, linked in the folder layout of a
# sign-off run; the kit has one set of extraction rules, so one SPEF serves
# every corner. Relative links keep a copy of the project on its own files.
hier-flow-%:
	@for file in $(HIER_BUILD_$*)/6_final.v $(HIER_BUILD_$*)/6_final.spef; do \
	  test -f $$file || { echo "FAIL  inputs: $$file does not exist"; exit 1; }; \
	done
	@mkdir -p $(HIER_BUILD)/flow/$*/layout $(HIER_BUILD)/flow/$*/parasitics
	@rm -f $(HIER_BUILD)/flow/$*/estimate.txt
	@ln -sfr $(HIER_BUILD_$*)/6_final.v $(HIER_BUILD)/flow/$*/layout/final.v
	@for corner in SS TT FF; do \
	  ln -sfr $(HIER_BUILD_$*)/6_final.spef $(HIER_BUILD)/flow/$*/parasitics/$$corner.spef; \
	done
	@echo "hier-flow $*: final views of $(HIER_BUILD_$*) in $(HIER_BUILD)/flow/$*"

# Netlist and estimated parasitics of an unrouted database, written again
# when the database or the script is newer, or the database another one
hier-placed-%:
	@database=$(HIER_BUILD_$*)/$(HIER_ESTIMATE_STAGE).odb; \
	out=$(HIER_BUILD)/placed/$*; \
	test -f $$database || { echo "FAIL  inputs: $$database does not exist"; exit 1; }; \
	if [ $$out/estimate.txt -nt $$database ] && [ $$out/estimate.txt -nt scripts/hier_estimate.tcl ] \
	  && grep -q -F "database $$database," $$out/estimate.txt; then \
	  echo "hier-placed $*: estimate of $$database is up to date"; exit 0; \
	fi; \
	rm -f $$out/estimate.txt; \
	mkdir -p $$out; \
	echo "hier-placed $*: estimating $$database, log in $$out/estimate.log"; \
	env HIER_LEVEL=$* HIER_DB=$$database HIER_OUT=$$out $(HIER_OPENROAD) scripts/hier_estimate.tcl \
	  > $$out/estimate.log 2>&1 || { grep -E '^FAIL|Error' $$out/estimate.log; rm -f $$out/estimate.txt; exit 1; }; \
	grep '^hier_estimate' $$out/estimate.log

# Flat timing, one session for each mode and corner; scan_en is the shift
# mode with scan_en released, timed at its SE pins
HIER_TIMING_RUNS := func-SS func-FF shift-SS shift-FF scan_en-SS scan_en-FF

flat-timing: $(HIER_PREPARE)
	$(call hier_group,flat-timing,$(addprefix flat-timing-,$(HIER_TIMING_RUNS)),$(addprefix flat_timing_,$(subst -,_,$(HIER_TIMING_RUNS))))

flat-timing-%: $(HIER_PREPARE)
	$(call hier_run,$(HIER_ENV) HIER_MODE=$(word 1,$(subst -, ,$*)) HIER_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(HIER_STA) scripts/flat_timing.tcl,flat_timing_$(subst -,_,$*))

# Clock insertion and skew, one session for each corner
HIER_CLOCK_CORNERS := SS TT FF

clock-report: $(HIER_PREPARE)
	$(call hier_group,clock-report,$(addprefix clock-report-,$(HIER_CLOCK_CORNERS)),$(addprefix clock_report_,$(HIER_CLOCK_CORNERS)))

clock-report-%: $(HIER_PREPARE)
	$(call hier_run,$(HIER_ENV) HIER_CORNER=$* $(HIER_STA) scripts/clock_report.tcl,clock_report_$*)

# Switching activity of the bench's workload and idle runs over their power
# windows, in two steps, since one build of the bench on both netlists took
# 73 minutes and 14 GB. First the bench runs on the top's netlist with the
# tiles' RTL. power_probe.sv records every tile's ports in every cycle, and
# power_dump.sv writes the activity of each power window that the bench
# prints. Then the tile's netlist alone replays each tile's recording
# (power_replay.sv) and writes the activity of the same windows, and its
# outputs must equal the recorded ones. power_window.svh says how a window's
# activity is written. POWER_WHOLE_RUN=1 stretches every window over the
# whole run, which the bench refuses.
POWER_BUILD ?= $(HIER_BUILD)/$(HIER_RUN)/power
BENCH_PERIOD_NS ?= 0.941
POWER_WHOLE_RUN ?=
POWER_RUNS := workload idle
POWER_TILES := $(shell seq 0 15)
POWER_TILE_NETLIST := $(HIER_TILE_OUT)/layout/final.v
POWER_TOP_NETLIST := $(HIER_TOP_OUT)/layout/final.v
POWER_RTL := $(HIER_RTL)/common/proj_pkg.sv $(filter-out %/proj_pkg.sv,$(sort $(wildcard $(HIER_RTL)/common/*.sv))) \
  $(sort $(wildcard $(HIER_RTL)/tile/*.sv))
POWER_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv
POWER_TOP_SOURCES := scripts/power_trace.vlt $(POWER_RTL) $(POWER_BUILD)/cells.v $(POWER_MODELS) $(POWER_TOP_NETLIST) \
  tb/proj_top_tb.sv scripts/power_probe.sv scripts/power_dump.sv
POWER_TILE_SOURCES := scripts/power_trace.vlt $(HIER_RTL)/common/proj_pkg.sv $(POWER_BUILD)/cells.v $(POWER_MODELS) \
  $(POWER_TILE_NETLIST) scripts/power_replay.sv
POWER_INCLUDES := $(wildcard tb/*.svh) scripts/power_record.svh scripts/power_window.svh
# The bench's own flags, with activity tracing; --trace-underscore keeps the
# nets that synthesis names _N_, which tracing leaves out by default
POWER_VERILATOR = verilator --binary --timing -j $(HIER_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Itb -Iscripts \
  -Wno-PINMISSING --x-initial unique --x-assign unique --trace-saif --trace-underscore -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(POWER_BUILD)/cells.v: scripts/power_cells.tcl
	@mkdir -p $(@D)
	@echo "power: cell models from the kit's typical Liberty"
	@POWER_CELLS=$@ yosys -q -l $(POWER_BUILD)/cells.log -c scripts/power_cells.tcl > /dev/null \
	  || { echo "FAIL  cells: see $(POWER_BUILD)/cells.log"; rm -f $@; exit 1; }

# Build one bench
#   $(1) top module, $(2) folder, $(3) sources
define power_build
	@for file in $(filter-out $(POWER_BUILD)/cells.v,$(3)); do \
	  test -f $$file || { echo "FAIL  inputs: $$file does not exist"; exit 1; }; \
	done
	@echo "power: building $(1), log in $(2)/build.log"
	@mkdir -p $(2)
	@start=$$(date +%s); \
	/usr/bin/time -f 'power: built $(1) in %e s, %M kB at most' -o $(2)/time.txt \
	  $(POWER_VERILATOR) --top-module $(1) --Mdir $(2)/obj $(3) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "FAIL  build: $(1), see $(2)/build.log"; exit 1; }; \
	cat $(2)/time.txt
endef

$(POWER_BUILD)/top/obj/Vpower_dump: $(POWER_TOP_SOURCES) $(POWER_INCLUDES)
	$(call power_build,power_dump,$(POWER_BUILD)/top,$(filter-out %.svh,$^))

$(POWER_BUILD)/tile/obj/Vpower_replay: $(POWER_TILE_SOURCES) $(POWER_INCLUDES)
	$(call power_build,power_replay,$(POWER_BUILD)/tile,$(filter-out %.svh,$^))

# A run of the bench passes on the top's netlist and leaves the top's
# activity of each power window, the windows (windows.txt: name, start and
# end in ns) and each tile's recording. The marker is kept, since make
# otherwise deletes it as an intermediate of tiles.done. With
# POWER_WHOLE_RUN the bench runs again whatever the marker's age.
.PRECIOUS: $(POWER_BUILD)/%/top.done
.PHONY: power-again
$(POWER_BUILD)/%/top.done: $(POWER_BUILD)/top/obj/Vpower_dump $(if $(POWER_WHOLE_RUN),power-again)
	@echo "power: run $* on the top's netlist, log in $(POWER_BUILD)/$*/top.log"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$< +test=$* +period_ns=$(BENCH_PERIOD_NS) +saif=$(@D)/top +record=$(@D) $(if $(POWER_WHOLE_RUN),+power_window_whole) \
	  > $(@D)/top.log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(@D)/top.log | tail -1); \
	if [ "$$verdict" != "BENCH PASS" ] || grep -q -E '^%(Error|Fatal)|^power_dump: FAIL' $(@D)/top.log; then \
	  grep -E '^(MISMATCH|WATCHDOG|WINDOW|CASE|power_dump|%Error|%Fatal)' $(@D)/top.log | head -5; \
	  echo "FAIL  activity: run $* on the top's netlist gave $${verdict:-no verdict}, see $(@D)/top.log"; \
	  exit 1; \
	fi; \
	sed -n -E 's/^WINDOW ([a-z_]+): cycles [0-9]+ to [0-9]+, [0-9]+ cycles, ([0-9.]+) to ([0-9.]+) ns, .*/\1 \2 \3/p' \
	  $(@D)/top.log > $(@D)/windows.txt; \
	test -s $(@D)/windows.txt || { echo "FAIL  activity: run $* printed no power window, see $(@D)/top.log"; exit 1; }; \
	for name in $$(cut -d ' ' -f 1 $(@D)/windows.txt); do \
	  for file in $(@D)/top.$$name.before.saif $(@D)/top.$$name.saif; do \
	    test -s $$file || { echo "FAIL  activity: run $* left no $$file"; exit 1; }; \
	  done; \
	done; \
	for tile in $(POWER_TILES); do \
	  test -s $(@D)/tile_$$tile.trace || { echo "FAIL  activity: run $* left no recording of u_tile_$$tile"; exit 1; }; \
	done; \
	grep -E '^(WINDOW|SUMMARY|power_window)' $(@D)/top.log; \
	touch $@

# Each tile's netlist replays its recording, HIER_THREADS at a time, and
# writes the activity of the same windows
$(POWER_BUILD)/%/tiles.done: $(POWER_BUILD)/%/top.done $(POWER_BUILD)/tile/obj/Vpower_replay
	@echo "power: run $* on the tile's netlist, each of $(words $(POWER_TILES)) recordings, logs in $(@D)"
	@rm -f $@
	@printf '%s\n' $(POWER_TILES) | xargs -P $(HIER_THREADS) -I{} sh -c \
	  '$(POWER_BUILD)/tile/obj/Vpower_replay +trace=$(@D)/tile_{}.trace +period_ns=$(BENCH_PERIOD_NS) \
	    +windows=$(@D)/windows.txt +saif=$(@D)/tile_{} > $(@D)/tile_{}.log 2>&1'; \
	status=0; \
	for tile in $(POWER_TILES); do \
	  verdict=$$(grep -E '^REPLAY (PASS|FAIL)' $(@D)/tile_$$tile.log | tail -1); \
	  missing=""; \
	  for name in $$(cut -d ' ' -f 1 $(@D)/windows.txt); do \
	    for file in $(@D)/tile_$$tile.$$name.before.saif $(@D)/tile_$$tile.$$name.saif; do \
	      test -s $$file || missing="$$missing $$file"; \
	    done; \
	  done; \
	  if [ "$$verdict" != "REPLAY PASS" ] || [ -n "$$missing" ] || grep -q -E '^%(Error|Fatal)' $(@D)/tile_$$tile.log; then \
	    grep -E '^(MISMATCH|REPLAY tile|%Error|%Fatal)' $(@D)/tile_$$tile.log | head -3; \
	    echo "FAIL  activity: replay of u_tile_$$tile in run $* gave $${verdict:-no verdict}$${missing:+, and left no$$missing}, see $(@D)/tile_$$tile.log"; \
	    status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	grep -h -E '^(REPLAY|power_window)' $(@D)/tile_0.log; \
	touch $@

# Activity of both runs, then the power at SS (which judges the ratio) and
# at TT, one session each; power-ratio-CORNER reads the activity as it stands
power-ratio: $(HIER_PREPARE)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory HIER_PREPARE= \
	  $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/tiles.done)
	$(call hier_group,power-ratio,power-ratio-SS power-ratio-TT,power_ratio_SS power_ratio_TT)

power-ratio-%: $(HIER_PREPARE)
	$(call hier_run,$(HIER_ENV) HIER_CORNER=$* POWER_BUILD=$(POWER_BUILD) $(HIER_STA) scripts/power_ratio.tcl,power_ratio_$*)

# Static drop of both levels, summed per rail
IR_TILE_REPORT ?= $(HIER_SIGNOFF_TILE)/report.json
IR_TOP_REPORT ?= $(HIER_SIGNOFF_TOP)/report.json

ir-sum:
	$(call hier_run,env IR_TILE_REPORT=$(IR_TILE_REPORT) IR_TOP_REPORT=$(IR_TOP_REPORT) tclsh scripts/ir_sum.tcl,ir_sum)
