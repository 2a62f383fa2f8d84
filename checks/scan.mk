# SCAN SHIFT AND SLVT SHARE
SCAN_RUN := $(BUILD)/scan-check
SCAN_SLICE_SOURCE ?= $(SLICE)
SCAN_TOP_SOURCE ?= $(TOP)
SCAN_LEVEL_FILES := place.v place.def place.log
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
# no longer matches its source at the end fails.
scan-snapshot:
	@mkdir -p $(SCAN_RUN)/harq_slice $(SCAN_RUN)/harq_top
	cp $(addprefix $(SCAN_SLICE_SOURCE)/,$(SCAN_LEVEL_FILES)) $(SCAN_RUN)/harq_slice/
	cp $(addprefix $(SCAN_TOP_SOURCE)/,$(SCAN_LEVEL_FILES)) $(SCAN_RUN)/harq_top/
	for file in $(SCAN_LEVEL_FILES); do \
	  cmp $(SCAN_SLICE_SOURCE)/$$file $(SCAN_RUN)/harq_slice/$$file || exit 1; \
	  cmp $(SCAN_TOP_SOURCE)/$$file $(SCAN_RUN)/harq_top/$$file || exit 1; \
	done

# Every chain of both placed levels, the top with the slice netlist under it,
# and one slice netlist with two links swapped
check-scan: scan-snapshot
	python3 checks/scan_cells.py --models $(SCAN_MODELS) --flavour L --flavour SL --output $(SCAN_RUN)/cells.v
	python3 checks/scan_lengths.py --level $(SCAN_RUN)/harq_slice/place.log --output $(SCAN_RUN)/harq_slice_lengths.txt
	python3 checks/scan_lengths.py --level $(SCAN_RUN)/harq_top/place.log --partition $(SCAN_RUN)/harq_slice/place.log \
	  --output $(SCAN_RUN)/harq_top_lengths.txt

	$(call simulate,$(SCAN_SOURCES) $(SCAN_RUN)/harq_slice/place.v checks/scan_shift_tb.sv \
	  $(call scan_defines,harq_slice,4,$(SCAN_SLICE_CYCLES)),scan_shift_tb,$(SCAN_RUN)/harq_slice.log) \
	  || { grep -h "^SCAN" $(SCAN_RUN)/harq_slice.log; exit 1; }
	grep -h "^SCAN" $(SCAN_RUN)/harq_slice.log
	grep -q "^SCAN PASS" $(SCAN_RUN)/harq_slice.log

	$(call simulate,$(SCAN_SOURCES) $(SCAN_RUN)/harq_slice/place.v $(SCAN_RUN)/harq_top/place.v checks/scan_shift_tb.sv \
	  $(call scan_defines,harq_top,32,$(SCAN_TOP_CYCLES)),scan_shift_tb,$(SCAN_RUN)/harq_top.log) \
	  || { grep -h "^SCAN" $(SCAN_RUN)/harq_top.log; exit 1; }
	grep -h "^SCAN" $(SCAN_RUN)/harq_top.log
	grep -q "^SCAN PASS" $(SCAN_RUN)/harq_top.log

	python3 tests/cases/scan_swap_links.py $(SCAN_RUN)/harq_slice/place.v $(SCAN_RUN)/swapped_links.v
	! $(call simulate,$(SCAN_SOURCES) $(SCAN_RUN)/swapped_links.v checks/scan_shift_tb.sv \
	  $(call scan_defines,harq_slice,4,$(SCAN_SLICE_CYCLES)),scan_shift_tb,$(SCAN_RUN)/swapped_links.log)
	grep -h "^SCAN" $(SCAN_RUN)/swapped_links.log
	grep -q "^SCAN FAIL" $(SCAN_RUN)/swapped_links.log

# Share of SLVT cells over eight slices and the top, and one slice DEF with
# every logic cell in SLVT
check-slvt: scan-snapshot
	python3 checks/slvt_share.py --top harq_top=$(SCAN_RUN)/harq_top/place.def \
	  --partition harq_slice=$(SCAN_RUN)/harq_slice/place.def --limit $(SLVT_LIMIT) | tee $(SCAN_RUN)/slvt_share.log
	python3 tests/cases/slvt_logic.py $(SCAN_RUN)/harq_slice/place.def $(SCAN_RUN)/slvt_logic.def
	! python3 checks/slvt_share.py --top harq_top=$(SCAN_RUN)/harq_top/place.def \
	  --partition harq_slice=$(SCAN_RUN)/slvt_logic.def --limit $(SLVT_LIMIT) > $(SCAN_RUN)/slvt_logic.log
	grep -h "^block\|^FAIL" $(SCAN_RUN)/slvt_logic.log
	grep -q "^FAIL slvt_share" $(SCAN_RUN)/slvt_logic.log
