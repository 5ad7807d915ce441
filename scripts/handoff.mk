# Hand-off views of both levels
#
#   make handoff | handoff-tile | handoff-top
#
# Each level's views come from its final database in its build folder
# (HANDOFF_TILE_BUILD, HANDOFF_TOP_BUILD) and go to HANDOFF_OUT/LEVEL/:
# GDS, abstract LEF, Liberty at SS, TT and FF, the Verilog netlist, SPEF
# for each corner, the SDC of each mode resolved into one file, the Vt
# report, the sign-off power of the workload run, and for the top the flat
# power reports of power-ratio. Views that a level's flow writes are
# copied; the top's LEF and Liberty are written by
# scripts/handoff_views.tcl. Nothing of the flow is built here, so run
# make LEVEL=proj_tile gds views, make top-gds, make signoff and make
# power-ratio first. A missing source fails the target, and so does a
# report that sign-off or power-ratio made on another netlist than the one
# handed off. A mtime check would not do: the flow's stages are stamped by
# content, and a stage that runs again with the same result leaves the
# views after it untouched and older. MANIFEST.txt in each folder holds the
# sha256 of every file, so that sha256sum -c MANIFEST.txt checks a copy.

SHELL := /bin/bash
BUILD_ROOT ?= build
KIT_DIR ?= $(BUILD_ROOT)/kit
HANDOFF_OUT ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)

# Sources: each level's build folder and sign-off folder, the tile views
# that the top was built around, and the reports of power-ratio
HANDOFF_TILE_BUILD ?= $(BUILD_ROOT)/proj_tile
HANDOFF_TOP_BUILD ?= $(BUILD_ROOT)/proj_top
HANDOFF_TOP_TILE_VIEWS ?= $(HANDOFF_TILE_BUILD)
HANDOFF_SIGNOFF_TILE ?= $(BUILD_ROOT)/signoff/proj_tile
HANDOFF_SIGNOFF_TOP ?= $(BUILD_ROOT)/signoff/proj_top
HANDOFF_POWER_REPORTS ?= $(if $(HIER_REPORT),$(HIER_REPORT),$(BUILD_ROOT)/hier/signoff/reports)

HANDOFF_CORNERS := ss tt ff

# Power-ratio's reports, all of the flat block (top and 16 tiles): idle
# over full load at SS (judged) and TT by level, and the timer's power
# reports of the full-load, empty-events and no-frames windows at SS and
# TT and of the default activity at SS
HANDOFF_FLAT_POWER := power_ratio_SS.txt power_ratio_TT.txt power_default_SS.txt \
  $(foreach window,full_load empty_events no_frames,$(foreach corner,SS TT,power_$(window)_$(corner).txt))

.PHONY: handoff handoff-tile handoff-top

# One level after the other, so that one timer session runs at a time
.NOTPARALLEL: handoff
handoff: handoff-tile handoff-top

# Session environment of each level for handoff_views.tcl
HANDOFF_ENV_proj_tile = env FLOW_SCRIPTS=flow/scripts LEVEL_DIR=flow/tile LEVEL_BUILD=$(HANDOFF_WORK)/proj_tile \
  KIT_DIR=$(KIT_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_OUT=$(HANDOFF_OUT)/proj_tile.partial \
  HANDOFF_DB=$(HANDOFF_TILE_BUILD)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TILE_BUILD)/6_final.spef
HANDOFF_ENV_proj_top = env FLOW_SCRIPTS=flow/scripts LEVEL_DIR=flow/top LEVEL_BUILD=$(HANDOFF_WORK)/proj_top \
  KIT_DIR=$(KIT_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_OUT=$(HANDOFF_OUT)/proj_top.partial \
  HANDOFF_DB=$(HANDOFF_TOP_BUILD)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_BUILD)/6_final.spef \
  TILE_LEF=$(HANDOFF_TOP_TILE_VIEWS)/proj_tile.lef \
  $(foreach corner,SS TT FF,TILE_LIB_$(corner)=$(HANDOFF_TOP_TILE_VIEWS)/proj_tile_$(call lc,$(corner)).lib)
lc = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# Fail on every source that is missing
#   $(1) level, $(2) files
define handoff_require
	@missing=0; \
	for file in $(2); do \
	  test -f $$file || { echo "handoff $(1): missing $$file"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff $(1): FAIL, build the missing sources first"; exit 1; fi
endef

# Fail when a report was made on another netlist than the one handed off
#   $(1) level, $(2) netlist that the report read, $(3) netlist handed off
define handoff_same
	@test -f $(2) || { echo "handoff $(1): FAIL, missing $(2)"; exit 1; }
	@cmp -s $(2) $(3) || { echo "handoff $(1): FAIL, $(2) differs from $(3), so its reports belong to another layout"; \
	  exit 1; }
endef

# Fail when the flat power reports read other netlists than those handed
# off; power_ratio_TT.txt names the folders of both levels on its first line
define handoff_flat_views
	@header=$$(head -n 1 $(HANDOFF_POWER_REPORTS)/power_ratio_TT.txt); \
	tile=$$(sed -n 's/^power_ratio TT: tile \(.*\), top \(.*\)$$/\1/p' <<< "$$header"); \
	top=$$(sed -n 's/^power_ratio TT: tile \(.*\), top \(.*\)$$/\2/p' <<< "$$header"); \
	test -n "$$tile" -a -n "$$top" || { echo "handoff proj_top: FAIL, power_ratio_TT.txt names no views: $$header"; exit 1; }; \
	for pair in "$$tile:$(HANDOFF_TILE_BUILD)" "$$top:$(HANDOFF_TOP_BUILD)"; do \
	  cmp -s $${pair%%:*}/layout/final.v $${pair#*:}/6_final.v || { \
	    echo "handoff proj_top: FAIL, the flat power reports read $${pair%%:*}/layout/final.v, not $${pair#*:}/6_final.v"; \
	    exit 1; }; \
	done
endef

# Start the level's folder anew; it takes its name when it is complete
#   $(1) level
define handoff_start
	@rm -rf $(HANDOFF_OUT)/$(1).partial $(HANDOFF_WORK)/$(1)
	@mkdir -p $(HANDOFF_OUT)/$(1).partial $(HANDOFF_WORK)/$(1)
	@echo "handoff $(1): collecting in $(HANDOFF_OUT)/$(1).partial, logs in $(HANDOFF_WORK)/$(1)"
endef

# Copy the views that the flow and the sign-off wrote
#   $(1) level, $(2) build folder, $(3) sign-off folder
define handoff_copy
	@cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1).partial/$(1).gds
	@cp $(2)/6_final.v $(HANDOFF_OUT)/$(1).partial/$(1).v
	@for corner in $(HANDOFF_CORNERS); do cp $(2)/6_final.spef $(HANDOFF_OUT)/$(1).partial/$(1)_$$corner.spef; done
	@cp $(3)/power/instances.tsv $(HANDOFF_OUT)/$(1).partial/$(1).power_full_load_TT.tsv
	@echo "handoff $(1): copied GDS, netlist, SPEF and sign-off power"
endef

# Run one session of handoff_views.tcl and check its output
#   $(1) level, $(2) view, $(3) settings, $(4) log name, $(5) file written
define handoff_session
	@echo "handoff $(1): writing $(5)"
	@$(HANDOFF_ENV_$(1)) HANDOFF_VIEW=$(2) $(3) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl \
	  > $(HANDOFF_WORK)/$(1)/$(4).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)/$(4).log; \
	  echo "handoff $(1): FAIL, $(4) ended with an error"; exit 1; }
	@test -s $(HANDOFF_OUT)/$(1).partial/$(5) || { echo "handoff $(1): FAIL, $(5) not written"; exit 1; }
endef

# SDC of each mode, resolved on the final layout
#   $(1) level
define handoff_sdc
$(call handoff_session,$(1),sdc,SDC_FILE=constraints/$(1).func.sdc HANDOFF_MODE=func,sdc_func,$(1).func.sdc)
$(call handoff_session,$(1),sdc,SDC_FILE=constraints/$(1).shift.sdc HANDOFF_MODE=shift,sdc_shift,$(1).shift.sdc)
endef

# Liberty of one corner, from the flow's SDC as the tile's views are
#   $(1) level, $(2) corner
define handoff_lib
$(call handoff_session,$(1),lib,SDC_FILE=constraints/$(1).sdc VIEW_CORNER=$(2),lib_$(2),$(1)_$(call lc,$(2)).lib)
endef

# Vt mix of the final database. A target that the mix misses is reported,
# not a reason to stop the hand-off; a check that gives no verdict is.
#   $(1) level, $(2) build folder
define handoff_vt
	@echo "handoff $(1): Vt report of $(2)/6_final.odb"
	@env CHECK_LEVEL=$(1) CHECK_DB=$(2)/6_final.odb openroad -no_init -exit -threads 1 scripts/vt_mix.tcl \
	  > $(HANDOFF_WORK)/$(1)/vt_mix.log 2>&1; \
	grep -v -e '^OpenROAD ' -e '^Features included' -e '^This program is licensed' \
	  -e '^Components of this program' -e '^\[INFO ORD-0030\]' $(HANDOFF_WORK)/$(1)/vt_mix.log \
	  > $(HANDOFF_OUT)/$(1).partial/$(1).vt_mix.txt; \
	verdict=$$(grep -E '^vt_mix $(1): (PASS|FAIL)$$' $(HANDOFF_OUT)/$(1).partial/$(1).vt_mix.txt); \
	test -n "$$verdict" || { tail -n 5 $(HANDOFF_WORK)/$(1)/vt_mix.log; echo "handoff $(1): FAIL, no Vt verdict"; exit 1; }; \
	echo "handoff $(1): $$verdict"
endef

# Sums of every file, then the folder takes the level's name
#   $(1) level
define handoff_finish
	@cd $(HANDOFF_OUT)/$(1).partial && sha256sum $$(ls | sort) > MANIFEST.txt
	@rm -rf $(HANDOFF_OUT)/$(1)
	@mv $(HANDOFF_OUT)/$(1).partial $(HANDOFF_OUT)/$(1)
	@echo "handoff $(1): $$(($$(wc -l < $(HANDOFF_OUT)/$(1)/MANIFEST.txt))) files in $(HANDOFF_OUT)/$(1), sums in MANIFEST.txt"
endef

# Tile: its flow writes the LEF and the Liberty
HANDOFF_TILE_VIEWS := $(HANDOFF_TILE_BUILD)/6_final.gds $(HANDOFF_TILE_BUILD)/proj_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_BUILD)/proj_tile_$(corner).lib)
HANDOFF_TILE_SOURCES := $(HANDOFF_TILE_BUILD)/6_final.odb $(HANDOFF_TILE_BUILD)/6_final.v \
  $(HANDOFF_TILE_BUILD)/6_final.spef $(HANDOFF_TILE_VIEWS) $(HANDOFF_SIGNOFF_TILE)/power/instances.tsv \
  $(KIT_DIR)/lib.sha256 constraints/proj_tile.func.sdc constraints/proj_tile.shift.sdc

handoff-tile:
	$(call handoff_require,proj_tile,$(HANDOFF_TILE_SOURCES))
	$(call handoff_same,proj_tile,$(HANDOFF_SIGNOFF_TILE)/layout/final.v,$(HANDOFF_TILE_BUILD)/6_final.v)
	$(call handoff_start,proj_tile)
	$(call handoff_copy,proj_tile,$(HANDOFF_TILE_BUILD),$(HANDOFF_SIGNOFF_TILE))
	@cp $(HANDOFF_TILE_BUILD)/proj_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_BUILD)/proj_tile_$(corner).lib) \
	  $(HANDOFF_OUT)/proj_tile.partial/
	@echo "handoff proj_tile: copied the flow's LEF and Liberty"
	$(call handoff_sdc,proj_tile)
	$(call handoff_vt,proj_tile,$(HANDOFF_TILE_BUILD))
	$(call handoff_finish,proj_tile)

# Top: its LEF and Liberty are written here, with the tile's Liberty views
# in every tile instance; the flat power reports join the top's folder
HANDOFF_TOP_SOURCES := $(HANDOFF_TOP_BUILD)/6_final.odb $(HANDOFF_TOP_BUILD)/6_final.v \
  $(HANDOFF_TOP_BUILD)/6_final.spef $(HANDOFF_TOP_BUILD)/6_final.gds $(HANDOFF_SIGNOFF_TOP)/power/instances.tsv \
  $(HANDOFF_TOP_TILE_VIEWS)/proj_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_TILE_VIEWS)/proj_tile_$(corner).lib) \
  $(addprefix $(HANDOFF_POWER_REPORTS)/,$(HANDOFF_FLAT_POWER)) $(KIT_DIR)/lib.sha256 \
  constraints/proj_top.sdc constraints/proj_top.func.sdc constraints/proj_top.shift.sdc

handoff-top:
	$(call handoff_require,proj_top,$(HANDOFF_TOP_SOURCES))
	$(call handoff_same,proj_top,$(HANDOFF_SIGNOFF_TOP)/layout/final.v,$(HANDOFF_TOP_BUILD)/6_final.v)
	$(handoff_flat_views)
	$(call handoff_start,proj_top)
	$(call handoff_copy,proj_top,$(HANDOFF_TOP_BUILD),$(HANDOFF_SIGNOFF_TOP))
	@for report in $(HANDOFF_FLAT_POWER); do cp $(HANDOFF_POWER_REPORTS)/$$report $(HANDOFF_OUT)/proj_top.partial/proj_top.flat_$$report; done
	@echo "handoff proj_top: copied the flat power reports of $(HANDOFF_POWER_REPORTS)"
	$(call handoff_session,proj_top,lef,SDC_FILE=constraints/proj_top.sdc,lef,proj_top.lef)
	$(call handoff_lib,proj_top,SS)
	$(call handoff_lib,proj_top,TT)
	$(call handoff_lib,proj_top,FF)
	$(call handoff_sdc,proj_top)
	$(call handoff_vt,proj_top,$(HANDOFF_TOP_BUILD))
	$(call handoff_finish,proj_top)
