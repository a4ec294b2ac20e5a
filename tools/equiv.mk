# Equivalence of the layout netlists with the RTL, included by the Makefile

EQUIV_WALL ?= 600

# slow-corner cells, as synthesis reads them
EQUIV_LIBS := $(realpath $(foreach vt,RVT LVT SLVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))

# quoted list for the job file
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
equiv_list = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(foreach item,$(1),'$(item)'))]

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/ below it.
# Only exit 0 passes: 1 is a difference and 2 means no answer in the budget.
# equiv_rules LEVEL,TARGET,STAGE,RTL,BLACK_BOXES,MACRO_LIBS
define equiv_rules
$(OUT)/$(1)/equiv/inputs.sha: $(OUT)/$(1)/$(3)/inputs.sha FORCE
	@mkdir -p $$(@D)
	@scripts/stamp $$@ $$< $(4) tools/equiv.mk tools/equiv/netlist.tcl tools/equiv/$(1).yaml -- $(EQUIV_WALL)

$(OUT)/$(1)/equiv/equivalent: $(OUT)/$(1)/equiv/inputs.sha | $(OUT)/$(1)/$(3)/$(1).odb
	@echo "equivalence of $(1) ($(3)): $(OUT)/$(1)/equiv/run.log"
	@test -n "$(EQUIV_LIBS)" || { echo "no cell libraries under $(PLATFORM_DIR)"; exit 1; }
	@rm -rf $$@ $(OUT)/$(1)/equiv/in
	@mkdir -p $(OUT)/$(1)/equiv/in
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(6)) $(addprefix --blackbox ,$(5)) \
	  --remove-port scan_out --threads $(THREADS) --findings $(OUT)/$(1)/equiv/in/ref.findings \
	  -o $(OUT)/$(1)/equiv/in/ref.v $(4) > $(OUT)/$(1)/equiv/ref.log 2>&1 \
	  || { tail -20 $(OUT)/$(1)/equiv/ref.log; exit 1; }
	@INPUT_DB=$(OUT)/$(1)/$(3)/$(1).odb REMOVED_PORTS="scan_out*" NETLIST_OUT=$(OUT)/$(1)/equiv/in/net.v \
	  $(PNR_RUN) tools/equiv/netlist.tcl > $(OUT)/$(1)/equiv/netlist.log 2>&1 \
	  || { tail -20 $(OUT)/$(1)/equiv/netlist.log; exit 1; }
	@cp -r $(OUT)/$(1)/synth/stages $(OUT)/$(1)/equiv/in/stages
	@{ cat tools/equiv/$(1).yaml; \
	  echo "liberty_files: $$(call equiv_list,$(EQUIV_LIBS) $(realpath $(6)))"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; } > $(OUT)/$(1)/equiv/job.yaml
	@cd $$$$(realpath $(OUT)/$(1)/equiv) || exit 1; \
	  start=$$$$(date +%s); \
	  $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; \
	  seconds=$$$$(($$$$(date +%s) - start)); \
	  verdict=$$$$(grep -o 'Verdict: .*' run.log || echo "no verdict"); \
	  echo "$$$$verdict" | cut -c1-160; \
	  echo "equivalence of $(1): exit $$$$status after $$$$seconds s"; \
	  if [ $$$$status -ne 0 ]; then grep diagnosis run.log | cut -c1-300 | head -8; exit 1; fi; \
	  echo "$$$$verdict" > equivalent

$(2): $(OUT)/$(1)/equiv/equivalent
.PHONY: $(2)
endef

$(eval $(call equiv_rules,$(TILE),equiv-tile,gpl,$(TILE_RTL),,))
$(eval $(call equiv_rules,$(TOP),equiv-top,place,$(TOP_RTL),$(TILE),$(SRAM_LIB)))
