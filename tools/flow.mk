# ----------------------------------------------------------------------------
# flow.mk: command lines of the synthesis, layout and proof tools
# ----------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# $(call run_synth,FOLDER,CLOCK_PERIOD)
# The delivered RTL is copied first, so that the equivalence reference is
# built from exactly the text that was synthesized.
define run_synth
	@rm -rf $(1)/rtl && mkdir -p $(1)
	@cd $(SRC) && cp --parents $(RTL_FILES) $(CURDIR)/$(1)/
	@echo "synthesis of sdm$(if $(2), at $(2) ps) in $(1)"
	@SYNTH_OUT=$(1) SYNTH_TOP=sdm SYNTH_THREADS=$(THREADS) $(if $(2),SYNTH_CLK_PERIOD=$(2)) \
	SYNTH_CELL_LIBS="$(SDM_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SDM_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SDM_DONT_USE)" SYNTH_RTL="$(addprefix $(1)/,$(RTL_FILES))" SYNTH_SDC=$(SDC_FUNC) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-046" $(1)/synth.log || true
endef

# ============================================================================
# Layout
# ============================================================================

# The hook holds the layout tool's own settings, so every stage depends on it.
LAYOUT_HOOK := tools/layout_hook.tcl
FLOW_TCL    += $(LAYOUT_HOOK)

# $(call run_layout,SCRIPT,LOG,VARIABLES)
define run_layout
	@echo "layout: $(1) $(3)"
	@SDM_STAGE_DIR=$(BUILD) SDM_SDC=$(SDC_FUNC) SDM_LAYOUT_HOOK=$(LAYOUT_HOOK) $(3) \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below. The
# path is taken when a recipe runs, because a clean checkout has no build
# folder yet when make reads this file.
EQUIV_DIR      = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equiv
comma         := ,
space         := $(subst x,,x x)
EQUIV_LIBERTY  = $(subst $(space),$(comma)$(space),$(strip \
                   $(foreach lib,$(SDM_SLOW_LIBS) in/fakeram_256x128.lib in/fakeregfile_32x46.lib,'$(lib)')))

define run_equiv
	@echo "equivalence of $(BUILD)/3_place.v and the synthesized RTL in $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@cp $(SDM_MACRO_LIBS) $(EQUIV_DIR)/in/
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@$(SYNTH_TOOL) ref --top sdm $(foreach lib,$(SDM_SLOW_LIBS) $(SDM_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v \
	  $(addprefix $(BUILD)/synth/,$(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 scripts/remove_output_port.py scan_out $(BUILD)/3_place.v $(EQUIV_DIR)/in/net.v
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	@grep "Verdict" $(EQUIV_DIR)/equiv.log
endef

# ============================================================================
# Simulation
# ============================================================================

# $(call run_sim,TOP,FILES,PLUSARGS,SEED,LOG)
define run_sim
	$(SIM_TOOL) sim $(2) --top $(1) --seed $(4) $(3) > $(5) 2>&1 || { tail -30 $(5); exit 1; }
	@tail -3 $(5)
endef
