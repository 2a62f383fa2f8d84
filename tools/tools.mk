# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := high
# Price of SLVT over LVT; at 0.3 synthesis gives 1 to 3% SLVT cells.
SYNTH_LEAK_PRICE := 0.3
SYNTH_DERATE := 0.05
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# synthesize(top, file list, sdc, libraries, black boxes, output folder)
define synthesize
	SYNTH_TOP=$(1) SYNTH_FILELIST=$(2) SYNTH_SDC=$(3) SYNTH_LIBS="$(4)" \
	SYNTH_BLACKBOX="$(5)" SYNTH_OUT=$(6) SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_DERATE=$(SYNTH_DERATE) \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_SDC_DIRS="$(SDC_DIRS)" \
	$(SYNTH) $(SYNTH_RUN_FLAGS) $(SYNTH_SCRIPT)
endef

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | tail -1)

PNR_HOOK := tools/pnr_hook.tcl
PNR_FLOORPLAN_CHECKS := power_grid
PNR_PLACE_CHECKS := placement power_grid clocked timed
PNR_CTS_CHECKS := placement power_grid clocked timed
PNR_ROUTE_CHECKS := placement power_grid clocked timed
PNR_DETAIL_ROUTE_CHECKS := placement power_grid routed route_violations antennas clocked timed
PNR_OPEN_ROUTE_CHECKS := placement power_grid routed antennas clocked timed

# layout(script, checks): runs one stage script of flow/
layout = PNR_HOOK=$(CURDIR)/$(PNR_HOOK) PNR_CHECKS="$(2)" $(PNR) $(PNR_RUN_FLAGS) -exit $(1)

# CI
# Under --no-guess both tools stop at a constraint that matches nothing.
# The top's file list holds the slice's RTL, for which the slice's Liberty
# view stands in (SV-003/cell-text).
ifeq ($(FLOW_STRICT),1)
SYNTH_RUN_FLAGS := --no-guess --allow SV-003/cell-text
PNR_RUN_FLAGS := --no-guess
endif
