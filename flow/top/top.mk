# Projector top flow, one target for each stage
#
#   make top-synth | top-floorplan | top-scan | top-pdn | top-place
#        | top-cts | top-grt | top-route | top-rcx | top-eco | top-eco2 | top-vt | top-final
#        | top-gds
#
# The stages run the shared scripts of flow/scripts with the top's settings
# and steps from flow/top, and the top's own floorplan. The tile is read as
# its abstract (TILE_LEF) and, once its flow has written them, its Liberty
# views; without them the tile has no timing arcs. A stage runs again only
# when the content of its inputs changes, as in flow/flow.mk: each keeps the
# hash of its inputs in build/proj_top/stamps/. The kit's Liberty comes from
# the target kit of flow/flow.mk.

BUILD_ROOT ?= build
KIT_DIR ?= $(BUILD_ROOT)/kit
TOP_BUILD ?= $(BUILD_ROOT)/proj_top
# Eight threads for the stages, twelve for detailed routing (68 minutes and
# 15.2 GB for top-route-2 on this count). The counts are part of the
# stamps, so that a rebuild on the same counts repeats the run.
TOP_THREADS ?= 8
TOP_ROUTE_THREADS ?= 12
TOP_SCRIPTS ?= flow/scripts
TOP_DIR := flow/top
TOP_SDC ?= constraints/proj_top.sdc

# The tile's RTL gives its ports; synthesis keeps it a black box
TOP_RTL := rtl/common/proj_pkg.sv \
  $(filter-out rtl/common/proj_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Views of the hardened tile, written by its flow
TILE_BUILD ?= $(BUILD_ROOT)/proj_tile
TILE_LEF ?= $(TILE_BUILD)/proj_tile.lef
TILE_LIB_SS ?= $(wildcard $(TILE_BUILD)/proj_tile_ss.lib)
TILE_LIB_TT ?= $(wildcard $(TILE_BUILD)/proj_tile_tt.lib)
TILE_LIB_FF ?= $(wildcard $(TILE_BUILD)/proj_tile_ff.lib)
TILE_VIEWS := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)

TOP_ENV := env FLOW_SCRIPTS=$(TOP_SCRIPTS) LEVEL_DIR=$(TOP_DIR) \
  LEVEL_BUILD=$(TOP_BUILD) KIT_DIR=$(KIT_DIR) FLOW_THREADS=$(TOP_THREADS) \
  RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) YOSYS_MAX_THREADS=$(TOP_THREADS) \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_TT=$(TILE_LIB_TT) \
  TILE_LIB_FF=$(TILE_LIB_FF)
TOP_YOSYS := yosys -c
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)
TOP_YOSYS_VERSION = $(shell yosys -V)
TOP_OPENROAD_VERSION = $(shell openroad -version </dev/null)

TOP_SETTINGS := $(TOP_SCRIPTS)/kit.tcl $(TOP_DIR)/settings.tcl
TOP_COMMON := $(TOP_SCRIPTS)/common.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TILE_VIEWS) \
  $(TOP_BUILD)/stamps/kit.sha256

# Peak memory of each stage into logs/STAGE.time, as in flow/flow.mk
TOP_STAGE_TIMER = $(if $(wildcard /usr/bin/time),/usr/bin/time -f %M -o $(TOP_BUILD)/logs/$(1).time)

# Run a stage when the hash of its inputs differs from its stamp
#   $(1) stage, $(2) input files, $(3) output file, $(4) command, $(5) tool version
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/stamps
	@for file in $(2); do \
	  test -f $$file || { echo "proj_top $(1): missing input $$file"; exit 1; }; \
	done; \
	hash=$$( { echo "$(TOP_THREADS) $(5)"; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	stamp=$(TOP_BUILD)/stamps/$(1).sha256; \
	if [ -f $(3) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "proj_top $(1): up to date"; \
	else \
	  rm -f $$stamp $(TOP_BUILD)/logs/$(1).time; \
	  echo "proj_top $(1): running, log in $(TOP_BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  $(TOP_ENV) $(TOP_STAGE_TIMER) $(4) > $(TOP_BUILD)/logs/$(1).log 2>&1 || { \
	    tail -n 20 $(TOP_BUILD)/logs/$(1).log; echo "proj_top $(1): failed"; exit 1; }; \
	  test -f $(3) || { echo "proj_top $(1): $(3) not written"; exit 1; }; \
	  echo "$$hash" > $$stamp; \
	  echo "$$(( $$(date +%s) - start ))" > $(TOP_BUILD)/logs/$(1).seconds; \
	  test ! -f $(TOP_BUILD)/logs/$(1).time || echo "$(1) peak $$(tail -1 $(TOP_BUILD)/logs/$(1).time) kB" ; \
	  echo "proj_top $(1): done in $$(cat $(TOP_BUILD)/logs/$(1).seconds) s"; \
	fi
endef

.PHONY: top-kit top-synth top-floorplan top-scan top-pdn top-place top-cts top-grt top-route \
  top-rcx top-eco top-eco2 top-eco3 top-hold top-vt top-final top-gds

# Take the stamp of the unpacked Liberty from the kit target
top-kit: kit
	@mkdir -p $(TOP_BUILD)/stamps
	@cmp -s $(KIT_DIR)/lib.sha256 $(TOP_BUILD)/stamps/kit.sha256 || cp $(KIT_DIR)/lib.sha256 $(TOP_BUILD)/stamps/kit.sha256

top-synth: top-kit
	$(call top_stage,synth,$(TOP_SCRIPTS)/synth.tcl $(TOP_SETTINGS) $(TOP_RTL) $(TOP_BUILD)/stamps/kit.sha256,$(TOP_BUILD)/1_synth.v,$(TOP_YOSYS) $(TOP_SCRIPTS)/synth.tcl,$(TOP_YOSYS_VERSION))

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_DIR)/floorplan.tcl $(TOP_DIR)/pins.tcl $(TOP_COMMON) $(TOP_BUILD)/1_synth.v,$(TOP_BUILD)/2_floorplan.odb,$(TOP_OPENROAD) $(TOP_DIR)/floorplan.tcl,$(TOP_OPENROAD_VERSION))

top-scan: top-floorplan
	$(call top_stage,scan,$(TOP_SCRIPTS)/scan.tcl $(TOP_COMMON) $(TOP_BUILD)/2_floorplan.odb,$(TOP_BUILD)/2_scan.odb,$(TOP_OPENROAD) $(TOP_SCRIPTS)/scan.tcl,$(TOP_OPENROAD_VERSION))

top-pdn: top-scan
	$(call top_stage,pdn,$(TOP_SCRIPTS)/pdn.tcl $(TOP_DIR)/grid.tcl $(TOP_COMMON) $(TOP_BUILD)/2_scan.odb,$(TOP_BUILD)/3_pdn.odb,$(TOP_OPENROAD) $(TOP_SCRIPTS)/pdn.tcl,$(TOP_OPENROAD_VERSION))

top-place: top-pdn
	$(call top_stage,place,$(TOP_SCRIPTS)/place.tcl $(TOP_DIR)/pre_global_place.tcl $(TOP_DIR)/post_place.tcl $(TOP_COMMON) $(TOP_BUILD)/3_pdn.odb,$(TOP_BUILD)/4_place.odb,$(TOP_OPENROAD) $(TOP_SCRIPTS)/place.tcl,$(TOP_OPENROAD_VERSION))

top-cts: top-place
	$(call top_stage,cts,$(TOP_DIR)/cts.tcl $(TOP_DIR)/clock_balance.tcl $(TOP_COMMON) $(TOP_BUILD)/4_place.odb,$(TOP_BUILD)/4_cts.odb,$(TOP_OPENROAD) $(TOP_DIR)/cts.tcl,$(TOP_OPENROAD_VERSION))

top-grt: top-cts
	$(call top_stage,grt,$(TOP_DIR)/grt.tcl $(TOP_DIR)/clock_balance.tcl $(TOP_COMMON) $(TOP_BUILD)/4_cts.odb,$(TOP_BUILD)/5_grt.odb,$(TOP_OPENROAD) $(TOP_DIR)/grt.tcl,$(TOP_OPENROAD_VERSION))

top-route: top-grt
	$(call top_stage,route,$(TOP_SCRIPTS)/route.tcl $(TOP_COMMON) $(TOP_BUILD)/5_grt.odb,$(TOP_BUILD)/5_route.odb,env FLOW_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) $(TOP_SCRIPTS)/route.tcl,$(TOP_OPENROAD_VERSION) $(TOP_ROUTE_THREADS))

# Extraction of the routed top, then an ECO on the extracted wires: the
# clock's leaves and lane branch, slew, capacitance, setup and hold, with
# the changed nets routed again
top-rcx: top-route
	$(call top_stage,rcx,$(TOP_DIR)/rcx.tcl $(TOP_COMMON) $(TOP_BUILD)/5_route.odb,$(TOP_BUILD)/5_route.spef,$(TOP_OPENROAD) $(TOP_DIR)/rcx.tcl,$(TOP_OPENROAD_VERSION))

top-eco: top-rcx
	$(call top_stage,eco,$(TOP_DIR)/eco.tcl $(TOP_DIR)/clock_balance.tcl $(TOP_DIR)/clock_eco.tcl $(TOP_DIR)/view_gaps.tcl $(TOP_COMMON) $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.spef,$(TOP_BUILD)/5_eco.odb,env FLOW_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) $(TOP_DIR)/eco.tcl,$(TOP_OPENROAD_VERSION) $(TOP_ROUTE_THREADS))

# A second ECO round on the first round's result and its extracted wires:
# the detailed router moves the wires that a round's repairs were timed
# on, and top-eco-3's first round left one hold miss of 1.8 ps at SS and
# late lanes that only its own extraction showed
top-eco2: top-eco
	$(call top_stage,eco2,$(TOP_DIR)/eco.tcl $(TOP_DIR)/clock_balance.tcl $(TOP_DIR)/clock_eco.tcl $(TOP_DIR)/view_gaps.tcl $(TOP_COMMON) $(TOP_BUILD)/5_eco.odb $(TOP_BUILD)/5_eco.spef,$(TOP_BUILD)/5_eco2.odb,env FLOW_THREADS=$(TOP_ROUTE_THREADS) ECO_INPUT=5_eco.odb ECO_PARASITICS=5_eco.spef ECO_OUTPUT=5_eco2.odb ECO_NAME=eco2 openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) $(TOP_DIR)/eco.tcl,$(TOP_OPENROAD_VERSION) $(TOP_ROUTE_THREADS))

# A third round on the second round's result: in top-route-4 the second
# round's hold buffers, placed against estimated setup, left -30.7 ps of
# setup at SS once routed; the third repairs setup on the extracted wires,
# and its hold repair keeps setup room for its own route. The third leaves
# the clock as the second extracted it (ECO_CLOCK=0): its own clock
# changes would be timed on wires not yet extracted (top-route-7)
top-eco3: top-eco2
	$(call top_stage,eco3,$(TOP_DIR)/eco.tcl $(TOP_DIR)/clock_balance.tcl $(TOP_DIR)/clock_eco.tcl $(TOP_DIR)/view_gaps.tcl $(TOP_COMMON) $(TOP_BUILD)/5_eco2.odb $(TOP_BUILD)/5_eco2.spef,$(TOP_BUILD)/5_eco3.odb,env FLOW_THREADS=$(TOP_ROUTE_THREADS) ECO_INPUT=5_eco2.odb ECO_PARASITICS=5_eco2.spef ECO_OUTPUT=5_eco3.odb ECO_NAME=eco3 ECO_CLOCK=0 openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) $(TOP_DIR)/eco.tcl,$(TOP_OPENROAD_VERSION) $(TOP_ROUTE_THREADS))

# The last hold misses, by delay cells at their load pins where setup has
# room (flow/top/hold_eco.tcl), on the third round's result
top-hold: top-eco3
	$(call top_stage,hold,$(TOP_DIR)/hold_eco.tcl $(TOP_DIR)/view_gaps.tcl $(TOP_COMMON) $(TOP_BUILD)/5_eco3.odb $(TOP_BUILD)/5_eco3.spef,$(TOP_BUILD)/5_hold.odb,env FLOW_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) $(TOP_DIR)/hold_eco.tcl,$(TOP_OPENROAD_VERSION) $(TOP_ROUTE_THREADS))

# With TOP_ECO=1, the default, the three ECO rounds and the hold stage
# repair the routed database and the Vt step reads the hold stage's
# result; TOP_ECO=0 reads the routed database as top-route-3 did
TOP_ECO ?= 1
TOP_VT_INPUT := $(if $(filter 1,$(TOP_ECO)),5_hold.odb,5_route.odb)

# Leakage and Vt step (flow/scripts/vt_recover.tcl): writes 5_vt.odb and
# reports/vt_*.txt. It reads the top's SDC with the margins at the tiles'
# clock pins (flow/top/vt_timing.sdc). The final stage reads 5_vt.odb, so that the signed-off
# database is the recovered one (Requirements, item 7: close first, then
# the Vt mix with no loss of setup or hold).
top-vt: $(if $(filter 1,$(TOP_ECO)),top-hold,top-route)
	$(call top_stage,vt,$(TOP_SCRIPTS)/vt_recover.tcl $(TOP_COMMON) $(TOP_DIR)/vt_timing.sdc $(TOP_DIR)/view_gaps.tcl $(TOP_DIR)/clock_balance.tcl $(TOP_BUILD)/$(TOP_VT_INPUT),$(TOP_BUILD)/5_vt.odb,env VT_INPUT=$(TOP_VT_INPUT) VT_OUTPUT=5_vt.odb SDC_FILE=$(TOP_DIR)/vt_timing.sdc $(TOP_OPENROAD) $(TOP_SCRIPTS)/vt_recover.tcl,$(TOP_OPENROAD_VERSION))

top-final: top-vt
	$(call top_stage,final,$(TOP_SCRIPTS)/final.tcl $(TOP_COMMON) $(TOP_BUILD)/5_vt.odb,$(TOP_BUILD)/6_final.odb,env FINAL_INPUT=5_vt.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/final.tcl,$(TOP_OPENROAD_VERSION))

# Stream the final DEF with the kit's cell layouts and the tile's GDS. The
# run-time layer file that final.tcl writes names the kit's LEFs only, so a
# copy of it also names the SRAM's and the tile's, with paths from the
# DEF's folder. The SRAM has no layout in the kit, so its cells stay empty.
# TOP_TILE_GDS streams the top with another routed tile of the same abstract
TOP_TILE_GDS ?= $(TILE_BUILD)/6_final.gds
TOP_GDS_INPUTS := $(KIT_GDS) $(TOP_TILE_GDS)
TOP_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(TILE_LEF)

$(TOP_BUILD)/klayout_top.lyt: $(TOP_BUILD)/klayout.lyt $(TOP_MACRO_LEFS)
	sed 's|</lef-files>|</lef-files>$(foreach lef,$(TOP_MACRO_LEFS),<lef-files>$(shell realpath --relative-to=$(TOP_BUILD) $(lef))</lef-files>)|' $< > $@

top-gds: top-final $(TOP_BUILD)/klayout_top.lyt
	$(call top_stage,gds,$(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout_top.lyt $(TOP_GDS_INPUTS),$(TOP_BUILD)/6_final.gds,env GDS_ALLOW_EMPTY=fakeram7_256x32 klayout -zz -rd design_name=proj_top -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file= -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_BUILD)/klayout_top.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(KLAYOUT_VERSION))
