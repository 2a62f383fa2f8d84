# EQUIVALENCE
EQUIV := eqcheck
EQUIV_THREADS := 4

# A job that finds no relation between the registers gives up by itself after
# about 14 minutes; a proof of either level takes under 30 s at 600 s or 3600 s.
EQUIV_WALL_S := 3600
EQUIV_RSS_GB := 16
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)

# Flow folders and the RTL tree they were built from
EQUIV_SLICE_RUN ?= $(SLICE)
EQUIV_TOP_RUN ?= $(TOP)
EQUIV_SOURCE_ROOT ?= $(CURDIR)
# The last netlist of each level's CI flow: the slice's final layout, the top's
# detailed route
EQUIV_SLICE_STAGE ?= final
EQUIV_TOP_STAGE ?= route
EQUIV_SLICE_NEEDS := $(if $(filter $(SLICE),$(EQUIV_SLICE_RUN)),$(SLICE)/$(EQUIV_SLICE_STAGE).v)
EQUIV_TOP_NEEDS := $(if $(filter $(TOP),$(EQUIV_TOP_RUN)),$(TOP)/$(EQUIV_TOP_STAGE).v)

EQUIV_SLICE_LIBS := $(call cell_libs,SS) $(SRAM_LIBS)
EQUIV_TOP_LIBS := $(call cell_libs,SS)

# The slice reads past the end of some arrays, which the reference holds as x
# (in/ref.findings lists them); such an x may take any value. The top has none.
EQUIV_SLICE_X := dont_care
EQUIV_TOP_X := free

# Scan outputs, tied low in the RTL
EQUIV_REMOVED_PORTS := scan_out

# equiv_snapshot(level, flow folder, file list, libraries, black boxes, folder, stage)
# The checker refuses a path through a link and inputs in its working folder,
# so the folder is the real one and the inputs lie in in/ below it.
define equiv_snapshot
	@case "$(6)" in /*/equiv-*) ;; *) echo "$(1): no build folder"; exit 1 ;; esac
	@test -f $(2)/$(7).v -a -f $(2)/synth/$(1).v -a -d $(2)/synth/stages || { echo "$(1): no $(7) netlist or synthesis stages in $(2)"; exit 1; }
	@sources=$$(sed -e 's|//.*||' -e 's|#.*||' $(EQUIV_SOURCE_ROOT)/$(3) | tr ' ' '\n' | grep -v '^[+-]' | grep .); \
	  for source in $(3) $$sources; do \
	    test $(EQUIV_SOURCE_ROOT)/$$source -ot $(2)/synth/$(1).v || { echo "$(1): $$source is newer than synthesis"; exit 1; }; \
	  done; \
	  rm -rf $(6) && mkdir -p $(6)/in && \
	  cd $(EQUIV_SOURCE_ROOT) && cp --parents $(3) $$sources $(6)/in/
	@cp $(2)/$(7).v $(6)/in/layout.v
	@cp -r $(2)/synth/stages $(6)/in/stages
	@cd $(6) && $(SYNTH) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --ignore-assertions --threads $(EQUIV_THREADS) \
	  --findings in/ref.findings -o in/ref.v \
	  $$(sed -e 's|//.*||' -e 's|#.*||' in/$(3) | tr ' ' '\n' | grep -v '^[+-]' | grep . | sed 's|^|in/|') > ref.log 2>&1 \
	  || { tail -n 20 $(6)/ref.log; exit 1; }
	@python3 tools/remove_ports.py $(6)/in/layout.v $(6)/in/net.v --top $(1) $(foreach port,$(EQUIV_REMOVED_PORTS),--port $(port))
	$(if $(5),$(call equiv_boxed_stages,$(6)))
endef

# equiv_boxed_stages(folder)
# The stages name the black boxes without defining them, and eqcheck leaves
# the whole ladder out for that ("harq_slice is defined nowhere"). Each stage
# gets the boxes' port list of the reference, so that the ladder guides the
# search. eqcheck believes nothing in its hints, so the claim is unchanged.
define equiv_boxed_stages
	@ls $(1)/in/stages/*.v > /dev/null && ! ls $(1)/in/stages/*.gz > /dev/null 2>&1 \
	  || { echo "$(notdir $(1)): stages missing or packed"; exit 1; }
	@for stage in $(1)/in/stages/*.v; do \
	  echo >> $$stage; \
	  sed '/generated-by/d' $(1)/in/ref.v.boxes >> $$stage; \
	done
endef

# equiv_job(level, libraries, golden x, netlist in in/, job file)
define equiv_job
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(4)', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(2),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(3)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: $(basename $(notdir $(5))).json"; \
	  echo "log_file: $(basename $(notdir $(5))).log"; } > $(5)
endef

# equiv_run(folder, job file, expected exits)
# Exit 0 is a proof, 1 a difference and 2 no answer, which fails too.
define equiv_run
	@cd $(1) && /usr/bin/time -v -o $(basename $(2)).time $(EQUIV) --config $(notdir $(2)) > $(basename $(2)).out 2>&1; \
	  status=$$?; \
	  grep -E 'Verdict|Found difference for' $(basename $(2)).out | cut -c1-400; \
	  echo "$(notdir $(1)) $(notdir $(2)): exit $$status, $$(grep -E 'Elapsed' $(basename $(2)).time | sed 's/.*: //') wall, \
	    $$(grep -E 'Maximum resident' $(basename $(2)).time | sed 's/.*: //') kB resident, $(EQUIV_VERSION)" | tee $(basename $(2)).summary; \
	  case " $(3) " in *" $$status "*) ;; *) exit 1 ;; esac
endef

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_SLICE_DIR = $(realpath $(BUILD))/equiv-harq_slice
EQUIV_TOP_DIR = $(realpath $(BUILD))/equiv-harq_top

.PHONY: equiv equiv-slice equiv-top equiv-bad equiv-top-bad
.NOTPARALLEL: equiv equiv-bad equiv-top-bad

equiv-slice: $(EQUIV_SLICE_NEEDS)
	@mkdir -p $(BUILD)
	$(call equiv_snapshot,harq_slice,$(EQUIV_SLICE_RUN),$(SLICE_FILELIST),$(EQUIV_SLICE_LIBS),,$(EQUIV_SLICE_DIR),$(EQUIV_SLICE_STAGE))
	$(call equiv_job,harq_slice,$(EQUIV_SLICE_LIBS),$(EQUIV_SLICE_X),net.v,$(EQUIV_SLICE_DIR)/job.yaml)
	$(call equiv_run,$(EQUIV_SLICE_DIR),$(EQUIV_SLICE_DIR)/job.yaml,0)

equiv-top: $(EQUIV_TOP_NEEDS)
	@mkdir -p $(BUILD)
	$(call equiv_snapshot,harq_top,$(EQUIV_TOP_RUN),$(TOP_FILELIST),$(EQUIV_TOP_LIBS),harq_slice,$(EQUIV_TOP_DIR),$(EQUIV_TOP_STAGE))
	$(call equiv_job,harq_top,$(EQUIV_TOP_LIBS),$(EQUIV_TOP_X),net.v,$(EQUIV_TOP_DIR)/job.yaml)
	$(call equiv_run,$(EQUIV_TOP_DIR),$(EQUIV_TOP_DIR)/job.yaml,0)

equiv: equiv-slice equiv-top

# BAD INPUT
# One gate's inputs swapped must end in exit 1, not in a pass or no answer.
EQUIV_BAD_DIR = $(realpath $(BUILD))/equiv-harq_slice-bad

equiv-bad: $(EQUIV_SLICE_NEEDS)
	@mkdir -p $(BUILD)
	$(call equiv_snapshot,harq_slice,$(EQUIV_SLICE_RUN),$(SLICE_FILELIST),$(EQUIV_SLICE_LIBS),,$(EQUIV_BAD_DIR),$(EQUIV_SLICE_STAGE))
	python3 tests/cases/swap_gate_inputs.py $(EQUIV_BAD_DIR)/in/net.v $(EQUIV_BAD_DIR)/in/bad.v
	$(call equiv_job,harq_slice,$(EQUIV_SLICE_LIBS),$(EQUIV_SLICE_X),bad.v,$(EQUIV_BAD_DIR)/job.yaml)
	$(call equiv_run,$(EQUIV_BAD_DIR),$(EQUIV_BAD_DIR)/job.yaml,1)

# The same at the top, where the stages carry the slice's port list. The
# top's outputs are all registered, so every AO21 gate feeds a register, and
# with free registers such a change ends as no answer (exit 2), not as a
# difference. The report must then list data pins that were seen to differ.
EQUIV_TOP_BAD_DIR = $(realpath $(BUILD))/equiv-harq_top-bad

equiv-top-bad: $(EQUIV_TOP_NEEDS)
	@mkdir -p $(BUILD)
	$(call equiv_snapshot,harq_top,$(EQUIV_TOP_RUN),$(TOP_FILELIST),$(EQUIV_TOP_LIBS),harq_slice,$(EQUIV_TOP_BAD_DIR),$(EQUIV_TOP_STAGE))
	python3 tests/cases/swap_gate_inputs.py $(EQUIV_TOP_BAD_DIR)/in/net.v $(EQUIV_TOP_BAD_DIR)/in/bad.v
	$(call equiv_job,harq_top,$(EQUIV_TOP_LIBS),$(EQUIV_TOP_X),bad.v,$(EQUIV_TOP_BAD_DIR)/job.yaml)
	$(call equiv_run,$(EQUIV_TOP_BAD_DIR),$(EQUIV_TOP_BAD_DIR)/job.yaml,1 2)
	@python3 -c "import json, sys; report = json.load(open('$(EQUIV_TOP_BAD_DIR)/job.json')); \
	  found = (report.get('diagnosis') or {}).get('failing_found', 0); \
	  print(f'harq_top-bad: {found} data pins seen to differ'); \
	  sys.exit(0 if report['exit_code'] == 1 or found > 0 else 1)"

# ECO REVISION
# The revision's final netlist against the base's final netlist, register by
# register (registers: paired), with no input held: the revision sizes cells
# and adds or removes buffers and inverters, and its registers, scan chains
# included, are the base's. The slice stays a black box, whose port list
# comes from a reference of the top's RTL.
EQUIV_ECO_DIR = $(realpath $(BUILD))/equiv-harq_top_eco
EQUIV_ECO_BASE ?= $(basename $(BASE_DB)).v

# equiv_eco_job(golden in in/, candidate in in/, job file)
define equiv_eco_job
	@{ echo "input_paths:"; \
	  echo "  - ['in/$(1)', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(2)', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'harq_top'"; \
	  echo "verilog_design2_top: 'harq_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_TOP_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: $(basename $(notdir $(3))).json"; \
	  echo "log_file: $(basename $(notdir $(3))).log"; } > $(3)
endef

# equiv_eco_snapshot(folder)
define equiv_eco_snapshot
	@case "$(1)" in /*/equiv-*) ;; *) echo "harq_top_eco: no build folder"; exit 1 ;; esac
	@test -f $(EQUIV_ECO_BASE) -a -f $(ECO)/final.v || { echo "harq_top_eco: no base or revision netlist"; exit 1; }
	@sources=$$(sed -e 's|//.*||' -e 's|#.*||' $(TOP_FILELIST) | tr ' ' '\n' | grep -v '^[+-]' | grep .); \
	  rm -rf $(1) && mkdir -p $(1)/in && cp --parents $(TOP_FILELIST) $$sources $(1)/in/
	@cp $(EQUIV_ECO_BASE) $(1)/in/base.v
	@cp $(ECO)/final.v $(1)/in/eco.v
	@cd $(1) && $(SYNTH) ref --top harq_top $(foreach lib,$(EQUIV_TOP_LIBS),--lib $(lib)) --blackbox harq_slice \
	  --ignore-assertions --threads $(EQUIV_THREADS) -o in/ref.v \
	  $$(sed -e 's|//.*||' -e 's|#.*||' in/$(TOP_FILELIST) | tr ' ' '\n' | grep -v '^[+-]' | grep . | sed 's|^|in/|') > ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
endef

.PHONY: equiv-eco equiv-eco-bad
.NOTPARALLEL: equiv-eco equiv-eco-bad

equiv-eco: $(ECO)/final.v
	@mkdir -p $(BUILD)
	$(call equiv_eco_snapshot,$(EQUIV_ECO_DIR))
	$(call equiv_eco_job,base.v,eco.v,$(EQUIV_ECO_DIR)/job.yaml)
	$(call equiv_run,$(EQUIV_ECO_DIR),$(EQUIV_ECO_DIR)/job.yaml,0)

# One gate's inputs swapped in the revision must end in exit 1.
EQUIV_ECO_BAD_DIR = $(realpath $(BUILD))/equiv-harq_top_eco-bad

equiv-eco-bad: $(ECO)/final.v
	@mkdir -p $(BUILD)
	$(call equiv_eco_snapshot,$(EQUIV_ECO_BAD_DIR))
	python3 tests/cases/swap_gate_inputs.py $(EQUIV_ECO_BAD_DIR)/in/eco.v $(EQUIV_ECO_BAD_DIR)/in/bad.v
	$(call equiv_eco_job,base.v,bad.v,$(EQUIV_ECO_BAD_DIR)/job.yaml)
	$(call equiv_run,$(EQUIV_ECO_BAD_DIR),$(EQUIV_ECO_BAD_DIR)/job.yaml,1)
