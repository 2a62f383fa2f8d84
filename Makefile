SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all
all: flow

include tools/tools.mk

# FLOW SETTINGS
BUILD := build
SLICE := $(BUILD)/flow-harq_slice
TOP := $(BUILD)/flow-harq_top
THREADS ?= 8

SLICE_FILELIST ?= rtl/harq_slice.f
TOP_FILELIST ?= rtl/harq_top.f
SLICE_SDC ?= constraints/harq_slice.sdc
TOP_SDC ?= constraints/harq_top.sdc
SDC_DIRS ?= /opt/signoff

# The machine's flow scripts and kit platforms, where its environment gives no other place
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT PYTHON_EXE
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L SL
VT_NAMES := LVT SLVT

cell_libs = $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SRAMS := fakeram_256x128 fakeram7_256x34 fakeregfile_128x64
SRAM_LIBS := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The kit's weakest cells and the flops without a scan twin are never used.
# Synthesis also leaves out the scan flops, which come by the scan swap.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
DONT_USE_CELLS := $(LAYOUT_DONT_USE) SDF*

SLICE_LIBS_SS := $(call cell_libs,SS) $(SRAM_LIBS)
SLICE_LIBS_FF := $(call cell_libs,FF) $(SRAM_LIBS)
SLICE_LIBS_TT := $(call cell_libs,TT) $(SRAM_LIBS)
SLICE_LEFS := $(CELL_LEFS) $(SRAM_LEFS)
# A session with both corners reads the SRAMs' one view twice, the second time
# as a run-time copy under a library name of its own.
FAST_SRAM_LIBS := $(foreach m,$(SRAMS),$(BUILD)/libs/$(m)_fast.lib)
SLICE_TREE_LIBS_FF := $(call cell_libs,FF) $(FAST_SRAM_LIBS)
SLICE_VIEWS := $(SLICE)/abstract
SLICE_FINAL_VIEWS := $(SLICE)/abstract_final
TOP_LIBS_SS := $(call cell_libs,SS) $(SLICE_VIEWS)/harq_slice_ss.lib
TOP_LEFS := $(CELL_LEFS) $(SLICE_VIEWS)/harq_slice.lef
# From its clock tree on, the top reads the routed slice's views. Views of the
# slice's tree put its latency 40 ps over the routed slice's, which a top
# balanced to them pays in hold.
SLICE_TREE_VIEWS := $(SLICE_FINAL_VIEWS)
TOP_TREE_LIBS_SS := $(call cell_libs,SS) $(SLICE_TREE_VIEWS)/harq_slice_ss.lib
TOP_TREE_LIBS_FF := $(call cell_libs,FF) $(SLICE_TREE_VIEWS)/harq_slice_ff.lib

# Sources named by a file list, with paths from the root or from the list.
list_sources = $(1) $(wildcard $(foreach word,$(shell sed -e 's|//.*||' -e 's|#.*||' $(1) 2>/dev/null | tr ' ' '\n' | grep -v '^[+-]'),$(word) $(dir $(1))$(word)))

# A stage runs again only when the content of its inputs or settings changes:
# the stamp is rewritten, and so made newer, only when its hash differs.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(sort $(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

flow_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

FLOW_COMMON := flow/read_views.tcl $(PNR_HOOK) tools/tools.mk
SLICE_FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/pins.tcl flow/harq_slice.tcl flow/slice_floorplan.tcl flow/slice_power.tcl flow/scan_swap.tcl
TOP_FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/pins.tcl flow/harq_top.tcl flow/top_floorplan.tcl flow/top_power.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/link_regions.tcl flow/link_repeaters.tcl

.PHONY: FORCE
FORCE:

# SLICE
$(SLICE)/synth.stamp: FORCE
	$(call stamp,$(call list_sources,$(SLICE_FILELIST)) $(SLICE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(SYNTH_VERSION) $(SLICE_LIBS_SS) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DERATE))

$(SLICE)/synth/harq_slice.v: $(SLICE)/synth.stamp
	@echo "== $@"
	@mkdir -p $(SLICE)/synth
	@$(call synthesize,harq_slice,$(SLICE_FILELIST),$(SLICE_SDC),$(SLICE_LIBS_SS),,$(SLICE)/synth) > $(SLICE)/synth.log 2>&1

$(SLICE)/floorplan.stamp: $(SLICE)/synth/harq_slice.v FORCE
	$(call stamp,$(SLICE)/synth/harq_slice.v $(SLICE_SDC) $(SLICE_FLOORPLAN_SCRIPTS),$(PNR_VERSION) $(LAYOUT_DONT_USE) $(SLICE_LIBS_SS) $(SLICE_LEFS))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	@echo "== $@"
	@$(flow_env) LEVEL=harq_slice RUN_DIR=$(SLICE) NETLIST=$(SLICE)/synth/harq_slice.v SDC_FILE=$(SLICE_SDC) \
	  LEF_FILES="$(SLICE_LEFS)" LIB_FILES="$(SLICE_LIBS_SS)" \
	  $(call layout,flow/slice_floorplan.tcl,$(PNR_FLOORPLAN_CHECKS)) > $(SLICE)/floorplan.log 2>&1

$(SLICE)/place.stamp: $(SLICE)/floorplan.odb FORCE
	$(call stamp,$(SLICE)/floorplan.odb $(SLICE_SDC) $(PLACE_SCRIPTS) flow/harq_slice.tcl,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(SLICE_LIBS_SS) $(SLICE_LEFS))

$(SLICE)/place.odb: $(SLICE)/place.stamp
	@echo "== $@"
	@$(flow_env) LEVEL=harq_slice RUN_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) \
	  LEF_FILES="$(SLICE_LEFS)" LIB_FILES="$(SLICE_LIBS_SS)" \
	  $(call layout,flow/place.tcl,$(PNR_PLACE_CHECKS)) > $(SLICE)/place.log 2>&1

$(SLICE)/views.stamp: $(SLICE)/place.odb FORCE
	$(call stamp,$(SLICE)/place.odb $(SLICE_SDC) flow/abstract.tcl $(FLOW_COMMON),$(PNR_VERSION) $(LAYOUT_DONT_USE) $(SLICE_LIBS_SS) $(SLICE_LIBS_FF) $(SLICE_LIBS_TT))

# Each corner's view is written in a session of its own, from the placed
# slice for the top's placement and from the slice's tree for the top's tree.
view_libs_ss := $(SLICE_LIBS_SS)
view_libs_ff := $(SLICE_LIBS_FF)
view_libs_tt := $(SLICE_LIBS_TT)
write_view = $(flow_env) RUN_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) PORT_DRIVER= SCAN_SETUP=1 \
  VIEW_STAGE=$(1) VIEW_DIR=$(dir $@) VIEW_CORNER=$(2) LEF_FILES="$(SLICE_LEFS)" LIB_FILES="$(view_libs_$(2))" \
  $(call layout,flow/abstract.tcl,$(PNR_PLACE_CHECKS)) > $(SLICE)/abstract_$(1)_$(2).log 2>&1

$(SLICE_VIEWS)/harq_slice_%.lib: $(SLICE)/views.stamp
	@echo "== $@"
	@$(call write_view,place,$*)

$(SLICE_VIEWS)/harq_slice.lef: $(SLICE_VIEWS)/harq_slice_ss.lib

# TOP
$(TOP)/synth.stamp: $(SLICE_VIEWS)/harq_slice_ss.lib FORCE
	$(call stamp,$(call list_sources,$(TOP_FILELIST)) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLICE_VIEWS)/harq_slice_ss.lib,\
	  $(SYNTH_VERSION) $(TOP_LIBS_SS) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DERATE))

$(TOP)/synth/harq_top.v: $(TOP)/synth.stamp
	@echo "== $@"
	@mkdir -p $(TOP)/synth
	@$(call synthesize,harq_top,$(TOP_FILELIST),$(TOP_SDC),$(TOP_LIBS_SS),harq_slice,$(TOP)/synth) > $(TOP)/synth.log 2>&1

$(TOP)/floorplan.stamp: $(TOP)/synth/harq_top.v $(SLICE_VIEWS)/harq_slice.lef FORCE
	$(call stamp,$(TOP)/synth/harq_top.v $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) $(SLICE_VIEWS)/harq_slice.lef,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(TOP_LIBS_SS) $(TOP_LEFS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	@echo "== $@"
	@$(flow_env) LEVEL=harq_top RUN_DIR=$(TOP) NETLIST=$(TOP)/synth/harq_top.v SDC_FILE=$(TOP_SDC) \
	  LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_LIBS_SS)" \
	  $(call layout,flow/top_floorplan.tcl,$(PNR_FLOORPLAN_CHECKS)) > $(TOP)/floorplan.log 2>&1

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb $(TOP_SDC) $(PLACE_SCRIPTS) flow/harq_top.tcl $(SLICE_VIEWS)/harq_slice_ss.lib,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(TOP_LIBS_SS) $(TOP_LEFS))

$(TOP)/place.odb: $(TOP)/place.stamp
	@echo "== $@"
	@$(flow_env) LEVEL=harq_top RUN_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
	  LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_LIBS_SS)" \
	  $(call layout,flow/place.tcl,$(PNR_PLACE_CHECKS)) > $(TOP)/place.log 2>&1

# CLOCK TREE
$(BUILD)/libs/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@sed '1s/^library($*)/library($*_fast)/' $< > $@

CTS_SCRIPTS := $(FLOW_COMMON) flow/cts.tcl flow/macro_clock.tcl flow/top_clock.tcl flow/clock_spread.tcl

$(SLICE)/cts.stamp: $(SLICE)/place.odb $(FAST_SRAM_LIBS) FORCE
	$(call stamp,$(SLICE)/place.odb $(SLICE_SDC) $(CTS_SCRIPTS) flow/harq_slice.tcl $(FAST_SRAM_LIBS),$(PNR_VERSION) $(LAYOUT_DONT_USE) $(SLICE_LIBS_SS) $(SLICE_TREE_LIBS_FF) $(SLICE_LEFS))

$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	@echo "== $@"
	@$(flow_env) LEVEL=harq_slice RUN_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) \
	  LEF_FILES="$(SLICE_LEFS)" LIB_FILES="$(SLICE_LIBS_SS)" FAST_LIB_FILES="$(SLICE_TREE_LIBS_FF)" \
	  $(call layout,flow/cts.tcl,$(PNR_CTS_CHECKS)) > $(SLICE)/cts.log 2>&1

$(TOP)/cts.stamp: $(TOP)/place.odb $(SLICE_TREE_VIEWS)/harq_slice_ss.lib $(SLICE_TREE_VIEWS)/harq_slice_ff.lib FORCE
	$(call stamp,$(TOP)/place.odb $(TOP_SDC) $(CTS_SCRIPTS) flow/harq_top.tcl $(SLICE_TREE_VIEWS)/harq_slice_ss.lib $(SLICE_TREE_VIEWS)/harq_slice_ff.lib,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(TOP_TREE_LIBS_SS) $(TOP_TREE_LIBS_FF) $(TOP_LEFS))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	@echo "== $@"
	@$(flow_env) LEVEL=harq_top RUN_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
	  LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_TREE_LIBS_SS)" FAST_LIB_FILES="$(TOP_TREE_LIBS_FF)" \
	  $(call layout,flow/cts.tcl,$(PNR_CTS_CHECKS)) > $(TOP)/cts.log 2>&1

# GLOBAL ROUTE
GRT_SCRIPTS := $(FLOW_COMMON) flow/global_route.tcl flow/macro_clock.tcl flow/top_clock.tcl flow/clock_spread.tcl flow/link_repeaters.tcl

$(SLICE)/grt.stamp: $(SLICE)/cts.odb FORCE
	$(call stamp,$(SLICE)/cts.odb $(SLICE_SDC) $(GRT_SCRIPTS) flow/harq_slice.tcl $(FAST_SRAM_LIBS),$(PNR_VERSION) $(LAYOUT_DONT_USE) $(SLICE_LIBS_SS) $(SLICE_TREE_LIBS_FF) $(SLICE_LEFS))

$(SLICE)/grt.odb: $(SLICE)/grt.stamp
	@echo "== $@"
	@$(flow_env) LEVEL=harq_slice RUN_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) \
	  LEF_FILES="$(SLICE_LEFS)" LIB_FILES="$(SLICE_LIBS_SS)" FAST_LIB_FILES="$(SLICE_TREE_LIBS_FF)" \
	  $(call layout,flow/global_route.tcl,$(PNR_ROUTE_CHECKS)) > $(SLICE)/grt.log 2>&1

$(TOP)/grt.stamp: $(TOP)/cts.odb FORCE
	$(call stamp,$(TOP)/cts.odb $(TOP_SDC) $(GRT_SCRIPTS) flow/harq_top.tcl flow/harq_top_route.tcl $(SLICE_TREE_VIEWS)/harq_slice_ss.lib $(SLICE_TREE_VIEWS)/harq_slice_ff.lib,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(TOP_TREE_LIBS_SS) $(TOP_TREE_LIBS_FF) $(TOP_LEFS))

$(TOP)/grt.odb: $(TOP)/grt.stamp
	@echo "== $@"
	@$(flow_env) LEVEL=harq_top RUN_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
	  LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_TREE_LIBS_SS)" FAST_LIB_FILES="$(TOP_TREE_LIBS_FF)" \
	  $(call layout,flow/global_route.tcl,$(PNR_ROUTE_CHECKS)) > $(TOP)/grt.log 2>&1

# The ECO's egress pins at the west end, routed on the top's global route
$(TOP)/grt_egress_west.def: $(TOP)/grt.odb flow/top_egress_west.tcl flow/pins.tcl flow/harq_top.tcl $(TOP_SDC)
	@echo "== $@"
	@$(flow_env) RUN_DIR=$(TOP) SDC_FILE=$(TOP_SDC) LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_TREE_LIBS_SS)" \
	  $(call layout,flow/top_egress_west.tcl,) > $(TOP)/grt_egress_west.log 2>&1

# DETAILED ROUTE TO GDS
# Routing stages of a level whose layout may keep router violations read
# this hook too.
PNR_ROUTE_HOOK := tools/route_hook.tcl
PNR_REPAIR_HOOK := tools/route_repair.tcl

# Each level from its global route to the final database, outside CI for
# now. The top reads the routed slice's views.
SLICE_ROUTE_INPUTS := $(SLICE_SDC) flow/harq_slice.tcl $(FAST_SRAM_LIBS) $(FLOW_COMMON)
SLICE_ROUTE_SETTINGS := $(PNR_VERSION) $(LAYOUT_DONT_USE) $(SLICE_LIBS_SS) $(SLICE_TREE_LIBS_FF) $(SLICE_LEFS)
TOP_ROUTE_INPUTS := $(TOP_SDC) flow/harq_top.tcl flow/harq_top_route.tcl $(PNR_ROUTE_HOOK) $(SLICE_TREE_VIEWS)/harq_slice_ss.lib $(SLICE_TREE_VIEWS)/harq_slice_ff.lib $(FLOW_COMMON)
TOP_ROUTE_SETTINGS := $(PNR_VERSION) $(LAYOUT_DONT_USE) $(TOP_TREE_LIBS_SS) $(TOP_TREE_LIBS_FF) $(TOP_LEFS)

slice_layout = $(flow_env) LEVEL=harq_slice RUN_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) \
  LEF_FILES="$(SLICE_LEFS)" LIB_FILES="$(SLICE_LIBS_SS)" FAST_LIB_FILES="$(SLICE_TREE_LIBS_FF)" \
  $(call layout,$(1),$(2)) > $(SLICE)/$(3).log 2>&1
top_layout = $(flow_env) LEVEL=harq_top RUN_DIR=$(TOP) SDC_FILE=$(TOP_SDC) PNR_ROUTE_HOOK=$(CURDIR)/$(PNR_ROUTE_HOOK) PNR_REPAIR_HOOK=$(CURDIR)/$(PNR_REPAIR_HOOK) \
  LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_TREE_LIBS_SS)" FAST_LIB_FILES="$(TOP_TREE_LIBS_FF)" \
  $(call layout,$(1),$(2)) > $(TOP)/$(3).log 2>&1

# The top's first detailed routes end with violations: its stages still write
# their layouts, and sign-off's routing check counts the violations.
slice_route_checks = $(PNR_DETAIL_ROUTE_CHECKS)
top_route_checks = $(PNR_OPEN_ROUTE_CHECKS)

# route_stages(level, run folder, inputs, settings, inputs of the final
# fixes alone): detailed route, final fixes, fillers and the final database,
# each from the one before
define route_stages
$(2)/route.stamp: $(2)/grt.odb FORCE
	$$(call stamp,$(2)/grt.odb $(3) flow/detail_route.tcl,$(4))

$(2)/route.odb: $(2)/route.stamp
	@echo "== $$@"
	@$$(call $(1)_layout,flow/detail_route.tcl,$$($(1)_route_checks),route)

$(2)/fixes.stamp: $(2)/route.odb FORCE
	$$(call stamp,$(2)/route.odb $(3) flow/final_fixes.tcl $(5),$(4))

$(2)/fixes.odb: $(2)/fixes.stamp
	@echo "== $$@"
	@$$(call $(1)_layout,flow/final_fixes.tcl,$$($(1)_route_checks),fixes)

$(2)/fill.stamp: $(2)/fixes.odb FORCE
	$$(call stamp,$(2)/fixes.odb $(3) flow/fill.tcl,$(4))

$(2)/fill.odb: $(2)/fill.stamp
	@echo "== $$@"
	@$$(call $(1)_layout,flow/fill.tcl,$$($(1)_route_checks),fill)

$(2)/final.stamp: $(2)/fill.odb FORCE
	$$(call stamp,$(2)/fill.odb $(3) flow/finish.tcl,$(4))

$(2)/final.odb: $(2)/final.stamp
	@echo "== $$@"
	@$$(call $(1)_layout,flow/finish.tcl,$$($(1)_route_checks),final)
endef

$(eval $(call route_stages,slice,$(SLICE),$(SLICE_ROUTE_INPUTS),$(SLICE_ROUTE_SETTINGS)))
$(eval $(call route_stages,top,$(TOP),$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_SETTINGS),flow/harq_top_fixes.tcl $(PNR_REPAIR_HOOK)))

# The netlists that the equivalence proof reads: the slice's final one, written
# with its final layout, and the top's after its detailed route
$(SLICE)/final.v: $(SLICE)/final.odb ;

$(TOP)/route.v: $(TOP)/route.odb flow/route_netlist.tcl
	@echo "== $@"
	@$(call top_layout,flow/route_netlist.tcl,,route_netlist)

# GDS
# None of the platform's SRAMs has a layout: each stays an empty cell, which
# sign-off takes for a black box.
SLICE_GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final.gds: $(SLICE)/final.odb flow/gds.py
	@echo "== $@"
	@$(PYTHON_EXE) flow/gds.py --def $(SLICE)/final.def --top harq_slice \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) --gds $(SLICE_GDS_FILES) \
	  --allow-empty 'fake.*' --out $@ > $(SLICE)/gds.log 2>&1

# The top takes each slice's layout from the slice's own GDS.
$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds flow/gds.py
	@echo "== $@"
	@$(PYTHON_EXE) flow/gds.py --def $(TOP)/final.def --top harq_top \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(SLICE_GDS_FILES) $(SLICE)/final.gds \
	  --allow-empty 'fake.*' --out $@ > $(TOP)/gds.log 2>&1

# VIEWS OF THE ROUTED SLICE
$(SLICE)/final_views.stamp: $(SLICE)/final.odb FORCE
	$(call stamp,$(SLICE)/final.odb $(SLICE)/final_ss.spef $(SLICE_SDC) flow/final_views.tcl $(FLOW_COMMON),$(PNR_VERSION) $(LAYOUT_DONT_USE) $(SLICE_LIBS_SS) $(SLICE_LIBS_FF) $(SLICE_LIBS_TT))

$(SLICE_FINAL_VIEWS)/harq_slice_%.lib: $(SLICE)/final_views.stamp
	@echo "== $@"
	@$(flow_env) RUN_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) PORT_DRIVER= SCAN_SETUP=1 \
	  VIEW_DIR=$(dir $@) VIEW_CORNER=$* LEF_FILES="$(SLICE_LEFS)" LIB_FILES="$(view_libs_$*)" \
	  $(call layout,flow/final_views.tcl,) > $(SLICE)/abstract_final_$*.log 2>&1

$(SLICE_FINAL_VIEWS)/harq_slice.lef: $(SLICE_FINAL_VIEWS)/harq_slice_ss.lib

runs/harq_top_route.png: $(TOP)/final.odb flow/picture.tcl
	@echo "== $@"
	@LEF_FILES="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.5 PICTURE_DENSITY=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(TOP)/picture_route.log 2>&1

runs/harq_slice_route.png: $(SLICE)/final.odb flow/picture.tcl
	@echo "== $@"
	@LEF_FILES="$(SLICE_LEFS)" PICTURE_DEF=$(SLICE)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.2 PICTURE_DENSITY=0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(SLICE)/picture_route.log 2>&1

.PHONY: slice-route slice-final top-route top-final
.NOTPARALLEL: slice-route slice-final top-route top-final
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.gds $(SLICE_FINAL_VIEWS)/harq_slice_ss.lib $(SLICE_FINAL_VIEWS)/harq_slice_ff.lib \
  $(SLICE_FINAL_VIEWS)/harq_slice_tt.lib runs/harq_slice_route.png
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.gds runs/harq_top_route.png

# ECO REVISION
# The revision is taken on the base's final database: new egress pins, the
# revision's port budgets, repair, then the router, fill and the final
# database in a folder of its own. A run on a base database built elsewhere,
# or kept as it stands, sets BASE_DB to it and BASE_BUILD empty.
ECO := $(BUILD)/flow-harq_top_eco
ECO_SDC := constraints/harq_top_eco.sdc
BASE_DB ?= $(TOP)/final.odb
BASE_BUILD ?= $(BASE_DB)
ECO_INPUTS := $(ECO_SDC) eco/eco_settings.tcl eco/eco_nets.tcl flow/pins.tcl $(TOP_ROUTE_INPUTS)

eco_layout = @mkdir -p $(ECO) && $(flow_env) LEVEL=harq_top RUN_DIR=$(ECO) ECO_DIR=$(CURDIR)/eco BASE_DB=$(BASE_DB) \
  SDC_FILE=$(ECO_SDC) PNR_ROUTE_HOOK=$(CURDIR)/$(PNR_ROUTE_HOOK) \
  LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_TREE_LIBS_SS)" FAST_LIB_FILES="$(TOP_TREE_LIBS_FF)" \
  $(call layout,$(1),$(2)) > $(ECO)/$(3).log 2>&1

$(ECO)/grt.stamp: $(BASE_BUILD) FORCE
	$(call stamp,$(BASE_DB) eco/eco_grt.tcl $(ECO_INPUTS),$(TOP_ROUTE_SETTINGS))

$(ECO)/grt.odb: $(ECO)/grt.stamp
	@echo "== $@"
	$(call eco_layout,eco/eco_grt.tcl,$(PNR_ROUTE_CHECKS),grt)

$(ECO)/route.stamp: $(ECO)/grt.odb FORCE
	$(call stamp,$(ECO)/grt.odb $(ECO)/eco_nets.txt eco/eco_route.tcl $(ECO_INPUTS),$(TOP_ROUTE_SETTINGS))

$(ECO)/route.odb: $(ECO)/route.stamp
	@echo "== $@"
	$(call eco_layout,eco/eco_route.tcl,$(top_route_checks),route)

$(ECO)/fill.stamp: $(ECO)/route.odb FORCE
	$(call stamp,$(ECO)/route.odb eco/eco_fill.tcl $(ECO_INPUTS),$(TOP_ROUTE_SETTINGS))

$(ECO)/fill.odb: $(ECO)/fill.stamp
	@echo "== $@"
	$(call eco_layout,eco/eco_fill.tcl,$(top_route_checks),fill)

$(ECO)/final.stamp: $(ECO)/fill.odb FORCE
	$(call stamp,$(ECO)/fill.odb flow/finish.tcl $(ECO_INPUTS),$(TOP_ROUTE_SETTINGS))

$(ECO)/final.odb: $(ECO)/final.stamp
	@echo "== $@"
	$(call eco_layout,flow/finish.tcl,$(top_route_checks),final)

$(ECO)/final.v: $(ECO)/final.odb ;

$(ECO)/final.gds: $(ECO)/final.odb $(SLICE)/final.gds flow/gds.py
	@echo "== $@"
	@$(PYTHON_EXE) flow/gds.py --def $(ECO)/final.def --top harq_top \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(SLICE_GDS_FILES) $(SLICE)/final.gds \
	  --allow-empty 'fake.*' --out $@ > $(ECO)/gds.log 2>&1

# CHANGES AGAINST THE BASE
# Instances added, removed, resized and moved at each level against the
# revision's limits, the slice master, and the clock cells and insertion
# delay of both revisions on their extracted wires, with the worst slack of
# each port group. The revision takes the slice as it is, so the slice is
# compared with itself.
BASE_DEF ?= $(basename $(BASE_DB)).def
BASE_SPEF ?= $(basename $(BASE_DB))_ss.spef

clock_report = @mkdir -p $(ECO)/reports && $(flow_env) ECO_DIR=$(CURDIR)/eco CLOCK_DB=$(1) CLOCK_SPEF=$(2) \
  CLOCK_SPEF_FAST=$(subst _ss.spef,_ff.spef,$(2)) SDC_FILE=$(3) CLOCK_REPORT=$(4) CLOCK_TAG=$(5) RUN_DIR=$(ECO) LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_TREE_LIBS_SS)" FAST_LIB_FILES="$(TOP_TREE_LIBS_FF)" \
  $(call layout,eco/clock_cells.tcl,) > $(basename $(4)).log 2>&1

$(ECO)/reports/clock_base.txt: $(BASE_BUILD) eco/clock_cells.tcl eco/eco_nets.tcl
	@echo "== $@"
	$(call clock_report,$(BASE_DB),$(BASE_SPEF),$(TOP_SDC),$@,final_base)

$(ECO)/reports/clock_eco.txt: $(ECO)/final.odb eco/clock_cells.tcl eco/eco_nets.tcl
	@echo "== $@"
	$(call clock_report,$(ECO)/final.odb,$(ECO)/final_ss.spef,$(ECO_SDC),$@,final_eco)

.PHONY: eco-changes
eco-changes: $(ECO)/reports/clock_base.txt $(ECO)/reports/clock_eco.txt
	python3 checks/eco_changes.py --top $(BASE_DEF) $(ECO)/final.def --slice $(SLICE)/final.def $(SLICE)/final.def \
	  --clocks $(ECO)/reports/clock_base.txt $(ECO)/reports/clock_eco.txt --output $(ECO)/reports/eco_changes.rpt

.PHONY: eco-grt eco-route eco-final
.NOTPARALLEL: eco-grt eco-route eco-final
eco-grt: $(ECO)/grt.odb
eco-route: $(ECO)/route.odb
eco-final: $(ECO)/final.gds

# HAND-OFF VIEWS
# Each revision's GDS, abstract LEF, Liberty of SS, TT and FF (each corner in
# a session of its own), the final netlists and parasitics of the top and the
# slice, and the constraints of each mode as the timer reads them, in
# build/handoff/REVISION/. The base's views come from BASE_DB's folder.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := harq_top.gds harq_top.lef harq_top_ss.lib harq_top_tt.lib harq_top_ff.lib harq_top.v harq_slice.v \
  harq_top_ss.spef harq_top_tt.spef harq_top_ff.spef harq_slice_ss.spef harq_slice_tt.spef harq_slice_ff.spef \
  harq_top_func.sdc harq_top_shift.sdc
HANDOFF_SCAN_PORTS := --input scan_en --input scan_in=32 --output scan_out=32
handoff_libs_ss := $(call cell_libs,SS) $(SLICE_FINAL_VIEWS)/harq_slice_ss.lib
handoff_libs_tt := $(call cell_libs,TT) $(SLICE_FINAL_VIEWS)/harq_slice_tt.lib
handoff_libs_ff := $(call cell_libs,FF) $(SLICE_FINAL_VIEWS)/harq_slice_ff.lib

# handoff(revision, run folder, constraints, final database's prerequisite,
# GDS's prerequisite)
define handoff
$(HANDOFF)/$(1)/harq_top_%.lib: $(4) $(3) $(TOP_SDC) flow/handoff_views.tcl
	@echo "== $$@"
	@mkdir -p $$(dir $$@)
	@$$(flow_env) VIEW_DB=$(2)/final.odb VIEW_SPEF=$(2)/final_$$*.spef VIEW_CORNER=$$* VIEW_DIR=$$(dir $$@) \
	  SDC_FILE=$(3) PORT_DRIVER= SCAN_SETUP=1 LEF_FILES="$$(TOP_LEFS)" LIB_FILES="$$(handoff_libs_$$*)" \
	  $$(call layout,flow/handoff_views.tcl,) > $$(basename $$@).log 2>&1

$(HANDOFF)/$(1)/harq_top.lef: $(HANDOFF)/$(1)/harq_top_ss.lib ;

$(HANDOFF)/$(1)/harq_top_%.sdc: $(4) $(3) $(TOP_SDC) flow/handoff_views.tcl
	@echo "== $$@"
	@mkdir -p $$(dir $$@)
	@$$(flow_env) VIEW_DB=$(2)/final.odb VIEW_SPEF=$(2)/final_ss.spef VIEW_CORNER=ss VIEW_DIR=$$(dir $$@) VIEW_SDC=$$@ \
	  SDC_FILE=$(3) SIGNOFF_MODE=$$* LEF_FILES="$$(TOP_LEFS)" LIB_FILES="$$(handoff_libs_ss)" \
	  $$(call layout,flow/handoff_views.tcl,) > $$(basename $$@).log 2>&1

$(HANDOFF)/$(1)/harq_top.gds: $(5)
	@mkdir -p $$(dir $$@)
	cp $(2)/final.gds $$@

$(HANDOFF)/$(1)/harq_top.v: $(4)
	@mkdir -p $$(dir $$@)
	cp $(2)/final.v $$@

$(HANDOFF)/$(1)/harq_top_%.spef: $(4)
	@mkdir -p $$(dir $$@)
	cp $(2)/final_$$*.spef $$@

$(HANDOFF)/$(1)/harq_slice.v: $(SLICE)/final.v
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/harq_slice_%.spef: $(SLICE)/final.odb
	@mkdir -p $$(dir $$@)
	cp $(SLICE)/final_$$*.spef $$@

# Every corner's view must carry the scan ports' arcs, and a copy without the
# scan inputs' setup must fail.
.PHONY: check-handoff-$(1)
check-handoff-$(1): $(foreach corner,ss tt ff,$(HANDOFF)/$(1)/harq_top_$(corner).lib)
	python3 checks/liberty_scan_arcs.py $$^ $(HANDOFF_SCAN_PORTS)
	python3 tests/cases/liberty_drop_scan_setup.py $(HANDOFF)/$(1)/harq_top_ss.lib $(HANDOFF)/$(1)/scan_setup_dropped.lib
	! python3 checks/liberty_scan_arcs.py $(HANDOFF)/$(1)/scan_setup_dropped.lib $(HANDOFF_SCAN_PORTS)

.PHONY: handoff-$(1)
.NOTPARALLEL: handoff-$(1)
handoff-$(1): $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(1)/$(view)) check-handoff-$(1)
endef

$(eval $(call handoff,base,$(patsubst %/,%,$(dir $(BASE_DB))),$(TOP_SDC),$(BASE_BUILD),$(if $(BASE_BUILD),$(TOP)/final.gds)))
$(eval $(call handoff,eco,$(ECO),$(ECO_SDC),$(ECO)/final.odb,$(ECO)/final.gds))

.PHONY: handoff
handoff: handoff-base handoff-eco

# MODELLED BUMPS
# The top's feed points for the static drop, in the sign-off configurations
# of both revisions.
# The target rewrites the block from the mesh settings and fails when the
# committed text differed.
.PHONY: bumps
bumps:
	python3 flow/bumps.py --settings flow/harq_top.tcl --grid flow/top_power.tcl --config signoff/harq_top.toml
	python3 flow/bumps.py --settings flow/harq_top.tcl --grid flow/top_power.tcl --config signoff/harq_top_eco.toml

# STATIC DROP BY JOIN
# The top's drop from the bumps to the slices' current points, level by level,
# from the last sign-off run's static analysis. A current file with a field
# that is not a number must be rejected.
IR_RUN ?= $(BUILD)/signoff/harq_top
.PHONY: ir-joins
ir-joins:
	@mkdir -p $(BUILD)/checks/ir_bad
	python3 flow/ir_joins.py --ir $(IR_RUN)/ir --def $(IR_RUN)/layout/final.def --lef $(SLICE_VIEWS)/harq_slice.lef
	cp $(IR_RUN)/ir/VDD.tcl $(BUILD)/checks/ir_bad/
	head -n 1000 $(IR_RUN)/ir/VDD.current.csv | sed '500s/,[^,]*$$/,1.0e-3mA/' > $(BUILD)/checks/ir_bad/VDD.current.csv
	! python3 flow/ir_joins.py --ir $(BUILD)/checks/ir_bad --def $(IR_RUN)/layout/final.def \
	  --lef $(SLICE_VIEWS)/harq_slice.lef --nets VDD 2> $(BUILD)/checks/ir_bad.log
	grep -q "is not a number" $(BUILD)/checks/ir_bad.log

# SIGN-OFF
# Every level from its sources to GDS, the ECO revision on the base's final
# layout, then the sign-off command at each level and revision, slice first,
# and the project's checks. Every step runs; the target fails if
# any failed.
.PHONY: signoff
signoff: slice-final top-final eco-final
	@failed=0; \
	signoff run signoff/harq_slice.toml --record -j 4 || failed=1; \
	signoff run signoff/harq_top.toml --record -j 4 || failed=1; \
	signoff run signoff/harq_top_eco.toml --record -j 4 || failed=1; \
	$(MAKE) --no-print-directory -k check-four-state check-floorplan check-delivered check-flat-timing || failed=1; \
	$(MAKE) --no-print-directory -k check-eco-budgets eco-changes equiv-eco check-handoff-base check-handoff-eco || failed=1; \
	exit $$failed

# PICTURES
# Congestion maps, from the route guides and the tracks in the router's log
runs/%_congestion.png: $(BUILD)/flow-%/grt.odb flow/congestion_map.py
	@echo "== $@"
	@python3 flow/congestion_map.py $(BUILD)/flow-$*/grt.guide $(BUILD)/flow-$*/grt.log $@

runs/harq_top_egress_west_congestion.png: $(TOP)/grt_egress_west.def flow/congestion_map.py
	@echo "== $@"
	@python3 flow/congestion_map.py $(TOP)/grt_egress_west.guide $(TOP)/grt_egress_west.log $@

runs/%_place.png: $(BUILD)/flow-%/place.odb flow/picture.tcl
	@echo "== $@"
	@LEF_FILES="$(if $(filter harq_top,$*),$(TOP_LEFS),$(SLICE_LEFS))" PICTURE_DEF=$(BUILD)/flow-$*/place.def \
	  PICTURE_FILE=$@ PICTURE_RESOLUTION=$(if $(filter harq_top,$*),0.5,0.2) PICTURE_DENSITY=$(if $(filter harq_top,$*),1,0) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/flow-$*/picture.log 2>&1

# FLOW TARGETS
# Each layout session takes THREADS cores, so the stages run one at a time.
.PHONY: flow slice top ci-flow cts route
.NOTPARALLEL: flow slice top ci-flow cts route
slice: $(SLICE)/place.odb $(SLICE_VIEWS)/harq_slice_ss.lib $(SLICE_VIEWS)/harq_slice_ff.lib \
  $(SLICE_VIEWS)/harq_slice_tt.lib runs/harq_slice_place.png
top: $(TOP)/place.odb runs/harq_top_place.png
flow: slice top

# The clock tree of both levels, outside CI for now
cts: $(SLICE)/cts.odb $(TOP)/cts.odb

# Global route of both levels, outside CI for now
route: $(SLICE)/grt.odb $(TOP)/grt.odb runs/harq_slice_congestion.png runs/harq_top_congestion.png \
  runs/harq_top_egress_west_congestion.png

# Both levels at full size through placement; a constraint that matches
# nothing stops either tool, and an unconstrained endpoint, an illegal macro
# or an unconnected supply fails the stage scripts.
ci-flow:
	$(MAKE) FLOW_STRICT=1 flow

include tools/simulate.mk
include checks/checks.mk
include checks/scan.mk
include tools/equiv.mk
