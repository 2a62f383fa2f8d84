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
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/link_regions.tcl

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

CTS_SCRIPTS := $(FLOW_COMMON) flow/cts.tcl flow/macro_clock.tcl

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
GRT_SCRIPTS := $(FLOW_COMMON) flow/global_route.tcl flow/macro_clock.tcl flow/link_repeaters.tcl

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

# Each level from its global route to the final database, outside CI for
# now. The top reads the routed slice's views.
SLICE_ROUTE_INPUTS := $(SLICE_SDC) flow/harq_slice.tcl $(FAST_SRAM_LIBS) $(FLOW_COMMON)
SLICE_ROUTE_SETTINGS := $(PNR_VERSION) $(LAYOUT_DONT_USE) $(SLICE_LIBS_SS) $(SLICE_TREE_LIBS_FF) $(SLICE_LEFS)
TOP_ROUTE_INPUTS := $(TOP_SDC) flow/harq_top.tcl flow/harq_top_route.tcl $(PNR_ROUTE_HOOK) $(SLICE_TREE_VIEWS)/harq_slice_ss.lib $(SLICE_TREE_VIEWS)/harq_slice_ff.lib $(FLOW_COMMON)
TOP_ROUTE_SETTINGS := $(PNR_VERSION) $(LAYOUT_DONT_USE) $(TOP_TREE_LIBS_SS) $(TOP_TREE_LIBS_FF) $(TOP_LEFS)

slice_layout = $(flow_env) LEVEL=harq_slice RUN_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) \
  LEF_FILES="$(SLICE_LEFS)" LIB_FILES="$(SLICE_LIBS_SS)" FAST_LIB_FILES="$(SLICE_TREE_LIBS_FF)" \
  $(call layout,$(1),$(2)) > $(SLICE)/$(3).log 2>&1
top_layout = $(flow_env) LEVEL=harq_top RUN_DIR=$(TOP) SDC_FILE=$(TOP_SDC) PNR_ROUTE_HOOK=$(CURDIR)/$(PNR_ROUTE_HOOK) \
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
$(eval $(call route_stages,top,$(TOP),$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_SETTINGS),flow/harq_top_fixes.tcl))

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

# MODELLED BUMPS
# The top's feed points for the static drop, in its sign-off configuration.
# The target rewrites the block from the mesh settings and fails when the
# committed text differed.
.PHONY: bumps
bumps:
	python3 flow/bumps.py --settings flow/harq_top.tcl --grid flow/top_power.tcl --config signoff/harq_top.toml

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
# Every level from its sources to GDS, then the sign-off command at each level,
# slice first, and the project's checks. Every step runs; the target fails if
# any failed.
.PHONY: signoff
signoff: slice-final top-final
	@failed=0; \
	signoff run signoff/harq_slice.toml --record -j 4 || failed=1; \
	signoff run signoff/harq_top.toml --record -j 4 || failed=1; \
	$(MAKE) --no-print-directory check-four-state check-floorplan check-scan check-slvt check-flat-timing || failed=1; \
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
