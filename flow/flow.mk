# Implementation flow, one target for each stage of a level
#
#   make LEVEL=proj_tile synth | floorplan | scan | pdn | place | stitch | cts
#                        | grt | route | final | gds | views | vt
#
# A stage runs again only when the content of its inputs changes: its
# scripts, settings, RTL, constraints, the checkpoint before it, the thread
# count and the tool's version. Each stage keeps the hash of those inputs in
# build/LEVEL/stamps/, because the checkout is laid anew while build/ stays.

LEVEL ?= proj_tile
FLOW_THREADS ?= 8
BUILD_ROOT ?= build
LEVEL_BUILD ?= $(BUILD_ROOT)/$(LEVEL)
KIT_DIR ?= $(BUILD_ROOT)/kit

FLOW_SCRIPTS := flow/scripts
LEVEL_DIR_proj_tile := flow/tile
LEVEL_DIR_proj_top := flow/top
LEVEL_DIR := $(LEVEL_DIR_$(LEVEL))

# RTL of each level, the package first
RTL_COMMON := rtl/common/proj_pkg.sv $(filter-out rtl/common/proj_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_proj_tile := $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
RTL_proj_top := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))
RTL_FILES ?= $(RTL_$(LEVEL))

# The flow's constraints leave scan_en free, so that shift paths are timed too
SDC_FILE ?= constraints/$(LEVEL).sdc

# Liberty of the kit, unpacked once into run-time copies that every tool reads
KIT_LIBS := $(sort $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*))))

FLOW_ENV := env FLOW_SCRIPTS=$(FLOW_SCRIPTS) LEVEL_DIR=$(LEVEL_DIR) \
  LEVEL_BUILD=$(LEVEL_BUILD) KIT_DIR=$(KIT_DIR) FLOW_THREADS=$(FLOW_THREADS) \
  RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) YOSYS_MAX_THREADS=$(FLOW_THREADS)
YOSYS := yosys -c
OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)
YOSYS_VERSION = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version </dev/null)

SETTINGS := $(FLOW_SCRIPTS)/kit.tcl $(LEVEL_DIR)/settings.tcl $(LEVEL_BUILD)/stamps/kit.sha256
OPENROAD_COMMON := $(FLOW_SCRIPTS)/common.tcl $(SETTINGS)

# Peak memory of each stage into logs/STAGE.time, where GNU
# time is installed; the stamp does not depend on it
STAGE_TIMER = $(if $(wildcard /usr/bin/time),/usr/bin/time -f %M -o $(LEVEL_BUILD)/logs/$(1).time)

# Run a stage when the hash of its inputs differs from its stamp
#   $(1) stage, $(2) input files, $(3) output file, $(4) command, $(5) tool version
define run_stage
	@mkdir -p $(LEVEL_BUILD)/logs $(LEVEL_BUILD)/stamps
	@for file in $(2); do \
	  test -f $$file || { echo "$(LEVEL) $(1): missing input $$file"; exit 1; }; \
	done; \
	hash=$$( { echo "$(FLOW_THREADS) $(5)"; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	stamp=$(LEVEL_BUILD)/stamps/$(1).sha256; \
	if [ -f $(3) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(LEVEL) $(1): up to date"; \
	else \
	  rm -f $$stamp $(LEVEL_BUILD)/logs/$(1).time; \
	  echo "$(LEVEL) $(1): running, log in $(LEVEL_BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  $(FLOW_ENV) $(STAGE_TIMER) $(4) > $(LEVEL_BUILD)/logs/$(1).log 2>&1 || { \
	    tail -n 20 $(LEVEL_BUILD)/logs/$(1).log; echo "$(LEVEL) $(1): failed"; exit 1; }; \
	  test -f $(3) || { echo "$(LEVEL) $(1): $(3) not written"; exit 1; }; \
	  echo "$$hash" > $$stamp; \
	  echo "$$(( $$(date +%s) - start ))" > $(LEVEL_BUILD)/logs/$(1).seconds; \
	  test ! -f $(LEVEL_BUILD)/logs/$(1).time || echo "$(1) peak $$(tail -1 $(LEVEL_BUILD)/logs/$(1).time) kB" ; \
	  echo "$(LEVEL) $(1): done in $$(cat $(LEVEL_BUILD)/logs/$(1).seconds) s"; \
	fi
endef

.PHONY: kit synth floorplan scan pdn place stitch cts grt route vt final gds views constraints-check

# Unpack the Liberty files; the stamp is the hash of the packed originals
kit:
	@mkdir -p $(KIT_DIR)/lib $(LEVEL_BUILD)/stamps
	@test -n "$(KIT_LIBS)" || { echo "kit: no ASAP7 Liberty under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	@hash=$$(sha256sum $(KIT_LIBS) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(KIT_DIR)/lib.sha256 2>/dev/null)" != "$$hash" ]; then \
	  echo "kit: unpacking Liberty into $(KIT_DIR)/lib"; \
	  for lib in $(KIT_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $(KIT_DIR)/lib/$$name ;; *) cp $$lib $(KIT_DIR)/lib/$$name ;; esac; \
	  done; \
	  echo "$$hash" > $(KIT_DIR)/lib.sha256; \
	fi; \
	cmp -s $(KIT_DIR)/lib.sha256 $(LEVEL_BUILD)/stamps/kit.sha256 || cp $(KIT_DIR)/lib.sha256 $(LEVEL_BUILD)/stamps/kit.sha256

synth: kit
	$(call run_stage,synth,$(FLOW_SCRIPTS)/synth.tcl $(SETTINGS) $(RTL_FILES),$(LEVEL_BUILD)/1_synth.v,$(YOSYS) $(FLOW_SCRIPTS)/synth.tcl,$(YOSYS_VERSION))

floorplan: synth
	$(call run_stage,floorplan,$(FLOW_SCRIPTS)/floorplan.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(LEVEL_DIR)/pins.tcl $(LEVEL_BUILD)/1_synth.v,$(LEVEL_BUILD)/2_floorplan.odb,$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl,$(OPENROAD_VERSION))

scan: floorplan
	$(call run_stage,scan,$(FLOW_SCRIPTS)/scan.tcl $(OPENROAD_COMMON) $(LEVEL_BUILD)/2_floorplan.odb,$(LEVEL_BUILD)/2_scan.odb,$(OPENROAD) $(FLOW_SCRIPTS)/scan.tcl,$(OPENROAD_VERSION))

pdn: scan
	$(call run_stage,pdn,$(FLOW_SCRIPTS)/pdn.tcl $(OPENROAD_COMMON) $(LEVEL_DIR)/grid.tcl $(LEVEL_BUILD)/2_scan.odb,$(LEVEL_BUILD)/3_pdn.odb,$(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl,$(OPENROAD_VERSION))

place: pdn
	$(call run_stage,place,$(FLOW_SCRIPTS)/place.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(wildcard $(LEVEL_DIR)/pre_global_place.tcl $(LEVEL_DIR)/post_place.tcl) $(LEVEL_BUILD)/3_pdn.odb,$(LEVEL_BUILD)/4_place.odb,$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl,$(OPENROAD_VERSION))

stitch: place
	$(call run_stage,stitch,$(FLOW_SCRIPTS)/scan_stitch.tcl $(OPENROAD_COMMON) $(LEVEL_BUILD)/4_place.odb,$(LEVEL_BUILD)/4_stitch.odb,$(OPENROAD) $(FLOW_SCRIPTS)/scan_stitch.tcl,$(OPENROAD_VERSION))

cts: stitch
	$(call run_stage,cts,$(FLOW_SCRIPTS)/cts.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(LEVEL_BUILD)/4_stitch.odb,$(LEVEL_BUILD)/4_cts.odb,$(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl,$(OPENROAD_VERSION))

grt: cts
	$(call run_stage,grt,$(FLOW_SCRIPTS)/grt.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(LEVEL_BUILD)/4_cts.odb,$(LEVEL_BUILD)/5_grt.odb,$(OPENROAD) $(FLOW_SCRIPTS)/grt.tcl,$(OPENROAD_VERSION))

route: grt
	$(call run_stage,route,$(FLOW_SCRIPTS)/route.tcl $(OPENROAD_COMMON) $(LEVEL_BUILD)/5_grt.odb,$(LEVEL_BUILD)/5_route.odb,$(OPENROAD) $(FLOW_SCRIPTS)/route.tcl,$(OPENROAD_VERSION))

# The constraint check on the synthesised level, then on a copy of its SDC
# without the lines that constrain scan_en, on which the check must stop
# with unconstrained endpoints (a check seen to fail on a bad input)
CONSTRAINTS_FAULT_SDC := $(LEVEL_BUILD)/faults/no_scan_en.sdc

constraints-check: synth
	@mkdir -p $(LEVEL_BUILD)/faults $(LEVEL_BUILD)/logs
	@$(FLOW_ENV) CHECK_NAME=check $(OPENROAD) $(FLOW_SCRIPTS)/check_constraints.tcl > $(LEVEL_BUILD)/logs/constraints_check.log 2>&1 \
	  || { tail -n 20 $(LEVEL_BUILD)/logs/constraints_check.log; echo "constraints-check $(LEVEL): FAIL on $(SDC_FILE)"; exit 1; }
	@grep '^check_constraints' $(LEVEL_BUILD)/logs/constraints_check.log
	@grep -v -F '[get_ports scan_en]' $(SDC_FILE) > $(CONSTRAINTS_FAULT_SDC); \
	removed=$$(( $$(wc -l < $(SDC_FILE)) - $$(wc -l < $(CONSTRAINTS_FAULT_SDC)) )); \
	test $$removed -gt 0 || { echo "constraints-check $(LEVEL): FAIL, no scan_en line to remove from $(SDC_FILE)"; exit 1; }; \
	if $(FLOW_ENV) SDC_FILE=$(CONSTRAINTS_FAULT_SDC) CHECK_NAME=fault $(OPENROAD) $(FLOW_SCRIPTS)/check_constraints.tcl \
	  > $(LEVEL_BUILD)/logs/constraints_fault.log 2>&1; then \
	  echo "constraints-check $(LEVEL): FAIL, the check passed $(CONSTRAINTS_FAULT_SDC) ($$removed scan_en lines removed)"; exit 1; \
	fi; \
	grep -q 'unconstrained endpoints, listed in' $(LEVEL_BUILD)/logs/constraints_fault.log \
	  || { tail -n 5 $(LEVEL_BUILD)/logs/constraints_fault.log; echo "constraints-check $(LEVEL): FAIL, the fault stopped for another reason"; exit 1; }; \
	echo "constraints-check $(LEVEL): the fault ($$removed scan_en lines removed) stops the check: $$(grep -o 'check_constraints fault: [0-9]* unconstrained endpoints' $(LEVEL_BUILD)/logs/constraints_fault.log)"; \
	echo "constraints-check $(LEVEL): PASS"

# Leakage and Vt step on the routed database (flow/scripts/vt_recover.tcl):
# writes 5_vt.odb and reports/vt_*.txt. The final stage reads 5_vt.odb, so
# that the signed-off database is the recovered one (Requirements, item 7:
# close first, then the Vt mix with no loss of setup or hold).
vt: route
	$(call run_stage,vt,$(FLOW_SCRIPTS)/vt_recover.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(LEVEL_BUILD)/5_route.odb,$(LEVEL_BUILD)/5_vt.odb,env VT_INPUT=5_route.odb VT_OUTPUT=5_vt.odb $(OPENROAD) $(FLOW_SCRIPTS)/vt_recover.tcl,$(OPENROAD_VERSION))

final: vt
	$(call run_stage,final,$(FLOW_SCRIPTS)/final.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(LEVEL_BUILD)/5_vt.odb,$(LEVEL_BUILD)/6_final.odb,env FINAL_INPUT=5_vt.odb $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl,$(OPENROAD_VERSION))

# Stream the final DEF with the kit's cell layouts. KLayout reads the LEF
# paths of the run-time layer file that final.tcl writes beside the DEF.
KLAYOUT_VERSION = $(shell klayout -v)
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: final
	$(call run_stage,gds,$(LEVEL_BUILD)/6_final.def $(LEVEL_BUILD)/klayout.lyt $(KIT_GDS),$(LEVEL_BUILD)/6_final.gds,klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(LEVEL_BUILD)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(LEVEL_BUILD)/6_final.gds -rd tech_file=$(LEVEL_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(KLAYOUT_VERSION))

# Abstract and timing views, each timing view in a session with one corner
VIEW_INPUTS := $(FLOW_SCRIPTS)/views.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(LEVEL_BUILD)/6_final.odb $(LEVEL_BUILD)/6_final.spef

views: final
	$(call run_stage,views_lef,$(VIEW_INPUTS),$(LEVEL_BUILD)/$(LEVEL).lef,$(OPENROAD) $(FLOW_SCRIPTS)/views.tcl,$(OPENROAD_VERSION))
	$(call run_stage,views_ss,$(VIEW_INPUTS),$(LEVEL_BUILD)/$(LEVEL)_ss.lib,env VIEW_CORNER=SS $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl,$(OPENROAD_VERSION))
	$(call run_stage,views_tt,$(VIEW_INPUTS),$(LEVEL_BUILD)/$(LEVEL)_tt.lib,env VIEW_CORNER=TT $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl,$(OPENROAD_VERSION))
	$(call run_stage,views_ff,$(VIEW_INPUTS),$(LEVEL_BUILD)/$(LEVEL)_ff.lib,env VIEW_CORNER=FF $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl,$(OPENROAD_VERSION))
