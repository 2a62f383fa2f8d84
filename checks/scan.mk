# SCAN SHIFT AND SLVT SHARE
# CI reads the placed netlists (SCAN_STAGE place). make signoff reads the
# delivered ones (SCAN_STAGE final), with the base's top and then with the
# revision's (SCAN_TOP_SOURCE). The stitched lengths come from each level's
# placement log in every case, since no later stage restitches a chain.
SCAN_STAGE ?= place
SCAN_RUN ?= $(BUILD)/scan-check
SCAN_SLICE_SOURCE ?= $(SLICE)
SCAN_TOP_SOURCE ?= $(TOP)
SCAN_SLICE_STITCH ?= $(SLICE)/place.log
SCAN_TOP_STITCH ?= $(TOP)/place.log
SCAN_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_SOURCES = $(SCAN_RUN)/cells.v $(MACRO_MODELS)
SLVT_LIMIT := 32

# Each level shifts a hundred cycles or more beyond its longest chain, and
# the bench wants at least 32 bits compared in each chain.
SCAN_SLICE_CYCLES := 2700
SCAN_TOP_CYCLES := 3600

# scan_defines(level, chains, cycles)
scan_defines = +define+SCAN_LEVEL=$(1) +define+SCAN_CHAINS=$(2) +define+SCAN_CYCLES=$(3) +scan_lengths=$(SCAN_RUN)/$(1)_lengths.txt

.PHONY: scan-snapshot check-scan check-slvt

# The flow may be rerunning: both levels are copied first, and a copy that
# no longer matches its source once all are taken fails.
scan_copies = $(SCAN_SLICE_SOURCE)/$(SCAN_STAGE).v:harq_slice/netlist.v \
  $(SCAN_SLICE_SOURCE)/$(SCAN_STAGE).def:harq_slice/layout.def $(SCAN_SLICE_STITCH):harq_slice/stitch.log \
  $(SCAN_TOP_SOURCE)/$(SCAN_STAGE).v:harq_top/netlist.v \
  $(SCAN_TOP_SOURCE)/$(SCAN_STAGE).def:harq_top/layout.def $(SCAN_TOP_STITCH):harq_top/stitch.log

scan-snapshot:
	@mkdir -p $(SCAN_RUN)/harq_slice $(SCAN_RUN)/harq_top
	@rm -f $(SCAN_RUN)/sources.txt
	for copy in $(scan_copies); do \
	  cp $${copy%%:*} $(SCAN_RUN)/$${copy##*:} || exit 1; \
	  echo "$${copy##*:} $$(sha256sum < $${copy%%:*} | cut -c1-16) $${copy%%:*}" >> $(SCAN_RUN)/sources.txt; \
	done
	for copy in $(scan_copies); do cmp $${copy%%:*} $(SCAN_RUN)/$${copy##*:} || exit 1; done
	cat $(SCAN_RUN)/sources.txt

# Every chain of both levels, the top with the slice netlist under it, and
# one slice netlist with two links swapped
check-scan: scan-snapshot
	python3 checks/scan_cells.py --models $(SCAN_MODELS) --flavour L --flavour SL --output $(SCAN_RUN)/cells.v
	python3 checks/scan_lengths.py --level $(SCAN_RUN)/harq_slice/stitch.log --output $(SCAN_RUN)/harq_slice_lengths.txt
	python3 checks/scan_lengths.py --level $(SCAN_RUN)/harq_top/stitch.log --partition $(SCAN_RUN)/harq_slice/stitch.log \
	  --output $(SCAN_RUN)/harq_top_lengths.txt

	$(call simulate,$(SCAN_SOURCES) $(SCAN_RUN)/harq_slice/netlist.v checks/scan_shift_tb.sv \
	  $(call scan_defines,harq_slice,4,$(SCAN_SLICE_CYCLES)),scan_shift_tb,$(SCAN_RUN)/harq_slice.log) \
	  || { grep -h "^SCAN" $(SCAN_RUN)/harq_slice.log; exit 1; }
	grep -h "^SCAN" $(SCAN_RUN)/harq_slice.log
	grep -q "^SCAN PASS" $(SCAN_RUN)/harq_slice.log

	$(call simulate,$(SCAN_SOURCES) $(SCAN_RUN)/harq_slice/netlist.v $(SCAN_RUN)/harq_top/netlist.v checks/scan_shift_tb.sv \
	  $(call scan_defines,harq_top,32,$(SCAN_TOP_CYCLES)),scan_shift_tb,$(SCAN_RUN)/harq_top.log) \
	  || { grep -h "^SCAN" $(SCAN_RUN)/harq_top.log; exit 1; }
	grep -h "^SCAN" $(SCAN_RUN)/harq_top.log
	grep -q "^SCAN PASS" $(SCAN_RUN)/harq_top.log

	python3 tests/cases/scan_swap_links.py $(SCAN_RUN)/harq_slice/netlist.v $(SCAN_RUN)/swapped_links.v
	! $(call simulate,$(SCAN_SOURCES) $(SCAN_RUN)/swapped_links.v checks/scan_shift_tb.sv \
	  $(call scan_defines,harq_slice,4,$(SCAN_SLICE_CYCLES)),scan_shift_tb,$(SCAN_RUN)/swapped_links.log)
	grep -h "^SCAN" $(SCAN_RUN)/swapped_links.log
	grep -q "^SCAN FAIL" $(SCAN_RUN)/swapped_links.log

# Share of SLVT cells over eight slices and the top, and one slice DEF with
# every logic cell in SLVT
check-slvt: scan-snapshot
	python3 checks/slvt_share.py --top harq_top=$(SCAN_RUN)/harq_top/layout.def \
	  --partition harq_slice=$(SCAN_RUN)/harq_slice/layout.def --limit $(SLVT_LIMIT) | tee $(SCAN_RUN)/slvt_share.log
	python3 tests/cases/slvt_logic.py $(SCAN_RUN)/harq_slice/layout.def $(SCAN_RUN)/slvt_logic.def
	! python3 checks/slvt_share.py --top harq_top=$(SCAN_RUN)/harq_top/layout.def \
	  --partition harq_slice=$(SCAN_RUN)/slvt_logic.def --limit $(SLVT_LIMIT) > $(SCAN_RUN)/slvt_logic.log
	grep -h "^block\|^FAIL" $(SCAN_RUN)/slvt_logic.log
	grep -q "^FAIL slvt_share" $(SCAN_RUN)/slvt_logic.log

# The delivered netlists and layouts: both levels' final ones, under the base's
# top and then under the revision's
.PHONY: check-delivered
check-delivered:
	$(MAKE) --no-print-directory check-scan check-slvt SCAN_STAGE=final SCAN_RUN=$(BUILD)/scan-base
	$(MAKE) --no-print-directory check-scan check-slvt SCAN_STAGE=final SCAN_TOP_SOURCE=$(ECO) SCAN_RUN=$(BUILD)/scan-eco
