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
# equiv_rules LEVEL,TARGET,STAGE,RTL,BLACK_BOXES,MACRO_LIBS,FOLDER,SYNTH_DIR[,REGISTER_MAP]
define equiv_rules
$(7)/inputs.sha: $(OUT)/$(1)/$(3)/inputs.sha $(9) FORCE
	@mkdir -p $$(@D)
	@scripts/stamp $$@ $$< $(4) $(9) tools/equiv.mk tools/equiv/netlist.tcl tools/equiv/$(1).yaml -- $(EQUIV_WALL)

$(7)/equivalent: $(7)/inputs.sha | $(OUT)/$(1)/$(3)/$(1).odb
	@echo "equivalence of $(1) ($(3)): $(7)/run.log"
	@test -n "$(EQUIV_LIBS)" || { echo "no cell libraries under $(PLATFORM_DIR)"; exit 1; }
	@rm -rf $$@ $(7)/in
	@mkdir -p $(7)/in
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(6)) $(addprefix --blackbox ,$(5)) \
	  --remove-port scan_out --threads $(THREADS) --findings $(7)/in/ref.findings \
	  -o $(7)/in/ref.v $(4) > $(7)/ref.log 2>&1 \
	  || { tail -20 $(7)/ref.log; exit 1; }
	@INPUT_DB=$(OUT)/$(1)/$(3)/$(1).odb REMOVED_PORTS="scan_out*" NETLIST_OUT=$(7)/in/net.v REGISTER_MAP="$(9)" \
	  $(PNR_RUN) tools/equiv/netlist.tcl > $(7)/netlist.log 2>&1 \
	  || { tail -20 $(7)/netlist.log; exit 1; }
	@cp -r $(8)/stages $(7)/in/stages
	@{ cat tools/equiv/$(1).yaml; \
	  echo "liberty_files: $$(call equiv_list,$(EQUIV_LIBS) $(realpath $(6)))"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; } > $(7)/job.yaml
	@cd $$$$(realpath $(7)) || exit 1; \
	  start=$$$$(date +%s); \
	  $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; \
	  seconds=$$$$(($$$$(date +%s) - start)); \
	  verdict=$$$$(grep -o 'Verdict: .*' run.log || echo "no verdict"); \
	  echo "$$$$verdict" | cut -c1-160; \
	  echo "equivalence of $(1): exit $$$$status after $$$$seconds s"; \
	  if [ $$$$status -ne 0 ]; then grep diagnosis run.log | cut -c1-300 | head -8; exit 1; fi; \
	  echo "$$$$verdict" > equivalent

$(2): $(7)/equivalent
.PHONY: $(2)
endef

$(eval $(call equiv_rules,$(TILE),equiv-tile,gpl,$(TILE_SYNTH_RTL),,,$(OUT)/$(TILE)/equiv,$(OUT)/$(TILE)/synth))
$(eval $(call equiv_rules,$(TOP),equiv-top,place,$(TOP_SYNTH_RTL),$(TILE),$(SRAM_LIB),$(OUT)/$(TOP)/equiv,$(OUT)/$(TOP)/synth))

# the finished layouts
$(eval $(call equiv_rules,$(TILE),equiv-tile-final,finish,$(TILE_SYNTH_RTL),,,$(OUT)/$(TILE)/equiv_finish,$(OUT)/$(TILE)/synth))
$(eval $(call equiv_rules,$(TOP),equiv-top-final,finish,$(TOP_SYNTH_RTL),$(TILE),$(SRAM_LIB),$(OUT)/$(TOP)/equiv_finish,$(OUT)/$(TOP)/synth))
