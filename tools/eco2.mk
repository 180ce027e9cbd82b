# ----------------------------------------------------------------------------
# eco2.mk: synthesis, difference and layout command lines of release 1.1
# ----------------------------------------------------------------------------

ECO2_BUILD   := build/sdm_eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_THREADS := 4
ECO2_PERIOD  := 833.333

# The equivalence checker's own SAT solver decides which register pins the
# patch changes (eco/functional_patch.py).
SAT_SOLVER   := $(EQUIV_TOOL) sat

.PHONY: eco2 eco2-synth eco2-equiv eco2-record eco2-rtl-equiv

eco2: $(ECO2_BUILD)/8_eco.gds eco2-equiv eco2-record

# $(call eco2_layout,SCRIPT,LOG,VARIABLES)
define eco2_layout
	@echo "layout: $(1) $(3)"
	@SDM_STAGE_DIR=$(ECO2_BUILD) SDM_SDC=$(SDC_FUNC) SDM_LAYOUT_HOOK=$(LAYOUT_HOOK) $(3) \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(ECO2_THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

$(ECO2_BUILD)/synth.key: $(ECO2_SRC)/patched tools/synth.tcl tools/flow.mk tools/eco2.mk $(SDC_FILES) \
                         $(SDM_MACRO_LIBS) FORCE
	$(call update_key,$(SDM_DONT_USE) $(SDM_SLOW_LIBS) $(shell cat $(ECO2_RTL) 2>/dev/null | sha256sum))

$(ECO2_BUILD)/synth/synth.v: $(ECO2_BUILD)/synth.key
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "synthesis of the patched sdm in $(@D)"
	@SYNTH_OUT=$(@D) SYNTH_TOP=sdm SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SDM_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SDM_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SDM_DONT_USE)" SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC=$(SDC_FUNC) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

eco2-synth: $(ECO2_BUILD)/synth/synth.v

# ============================================================================
# Round
# ============================================================================

# The round works on a copy of the routed 1.2 GHz database of release 1.0,
# timed from sign-off's own extraction of it.
$(ECO2_BUILD)/start.odb: $(ECO_BUILD)/7_eco.odb $(ECO_EXTRACT)/parasitics/SS.spef $(ECO_EXTRACT)/parasitics/FF.spef
	@mkdir -p $(ECO2_BUILD)/parasitics
	cp $(ECO_BUILD)/7_eco.def $(ECO2_BUILD)/start.def
	cp $(ECO_BUILD)/7_eco.v $(ECO2_BUILD)/start.v
	cp $(ECO_EXTRACT)/parasitics/SS.spef $(ECO_EXTRACT)/parasitics/FF.spef $(ECO2_BUILD)/parasitics/
	cp $(ECO_BUILD)/7_eco.odb $@

$(ECO2_BUILD)/8_eco.key: $(ECO2_BUILD)/start.odb $(ECO2_BUILD)/patch.tcl eco/round2.tcl $(FLOW_TCL) $(SDC_FILES) FORCE
	$(call update_key,$(SDM_DONT_USE) $(ECO2_PERIOD))

$(ECO2_BUILD)/8_eco.odb: $(ECO2_BUILD)/8_eco.key
	$(call eco2_layout,eco/round2.tcl,$(ECO2_BUILD)/8_eco.log,SDM_CORNERS="slow fast" SDM_CLK_PERIOD=$(ECO2_PERIOD) \
	  SDM_ECO_DB=$(ECO2_BUILD)/start.odb SDM_ECO_PARASITICS=$(ECO2_BUILD)/parasitics SDM_ECO_PATCH=$(ECO2_BUILD)/patch.tcl)
	@grep -E "^(worst slack|tns|patch:|dead logic|ends padded|nets to route|cells:|new cells)" $(ECO2_BUILD)/8_eco.log

$(ECO2_BUILD)/8_eco.gds: $(ECO2_BUILD)/8_eco.odb flow/stream_gds.py
	python3 flow/stream_gds.py --def $(ECO2_BUILD)/8_eco.def --top sdm --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(SDM_TECH_LEF) $(SDM_CELL_LEFS) $(SDM_MACRO_LEFS) --cells $(KIT_GDS) --allow-empty 'fake.*' \
	  --out $@ > $(ECO2_BUILD)/8_eco_gds.log 2>&1 || { cat $(ECO2_BUILD)/8_eco_gds.log; exit 1; }
	@tail -1 $(ECO2_BUILD)/8_eco_gds.log

# ============================================================================
# Equivalence with the patched netlist
# ============================================================================

# The routed netlist against the patched RTL's netlist, register by
# register, as the first round is checked against its start.
ECO2_EQUIV_DIR = $(realpath $(dir $(ECO2_BUILD)))/$(notdir $(ECO2_BUILD))/equiv

define eco2_equiv_job
input_paths: ['in/patched.v', 'in/eco.v']
verilog_design1_top: 'sdm'
verilog_design2_top: 'sdm'
liberty_files: [$(EQUIV_LIBERTY)]
registers: paired
clock: ['clk', 'aclk']
constants: {scan_en: 0}
control_rule: off
budget_wall_s: 1800
threads: $(ECO2_THREADS)
report_json: 'report.json'
endef
export eco2_equiv_job

eco2-equiv: $(ECO2_BUILD)/8_eco.odb
	@echo "equivalence of $(ECO2_BUILD)/8_eco.v and $(ECO2_BUILD)/synth/synth.v in $(ECO2_EQUIV_DIR)"
	@rm -rf $(ECO2_EQUIV_DIR) && mkdir -p $(ECO2_EQUIV_DIR)/in
	@python3 scripts/remove_output_port.py scan_out $(ECO2_BUILD)/synth/synth.v $(ECO2_EQUIV_DIR)/in/patched.v
	@python3 scripts/remove_output_port.py scan_out $(ECO2_BUILD)/8_eco.v $(ECO2_EQUIV_DIR)/in/eco.v
	@cp $(SDM_MACRO_LIBS) $(ECO2_EQUIV_DIR)/in/
	@echo "$$eco2_equiv_job" > $(ECO2_EQUIV_DIR)/job.yaml
	@cd $(ECO2_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	@grep "Verdict" $(ECO2_EQUIV_DIR)/equiv.log

# ============================================================================
# Round record
# ============================================================================

# Start and patched database are extracted alike by the layout tool and
# timed one mode and corner a session, as in the first round.
ECO2_TIMING := $(ECO2_BUILD)/timing

$(ECO2_TIMING)/%.spef: $(ECO2_BUILD)/%.odb eco/extract.tcl $(FLOW_TCL)
	@mkdir -p $(@D)
	$(call eco2_layout,eco/extract.tcl,$(ECO2_TIMING)/$*_extract.log,SDM_ECO_DB=$< SDM_ECO_SPEF=$@)

# $(call eco2_timing,DATABASE,MODE,CORNER,NAME)
define eco2_timing
	$(call eco2_layout,eco/timing.tcl,$(ECO2_TIMING)/$(1)_$(2)_$(4).log,SDM_CORNERS=$(3) SDM_SDC=constraints/sdm_$(2).sdc \
	  SDM_CLK_PERIOD=$(ECO2_PERIOD) SDM_ECO_DB=$(ECO2_BUILD)/$(1).odb SDM_ECO_SPEF=$(ECO2_TIMING)/$(1).spef \
	  SDM_ECO_REPORT=$(ECO2_TIMING)/$(1)_$(2)_$(4))

endef

$(ECO2_BUILD)/round2.rpt: $(ECO2_TIMING)/start.spef $(ECO2_TIMING)/8_eco.spef eco/timing.tcl scripts/eco_report.py \
                          scripts/check_vt_share.py $(FLOW_TCL) $(SDC_FILES)
	$(foreach database,start 8_eco,$(foreach mode,func shift,\
	  $(call eco2_timing,$(database),$(mode),slow,ss)$(call eco2_timing,$(database),$(mode),fast,ff)))
	python3 scripts/eco_report.py --start $(ECO2_BUILD)/start.def --eco $(ECO2_BUILD)/8_eco.def \
	  --netlist $(ECO2_BUILD)/8_eco.v --timing $(ECO2_TIMING) --eco-name 8_eco --patch $(ECO2_BUILD)/patch.json \
	  --max-touched 2.9 --max-slvt 35 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && cat $@

eco2-record: $(ECO2_BUILD)/round2.rpt

# ============================================================================
# Patched netlist against the patched RTL
# ============================================================================

# As 'make equiv' does for release 1.0, with the reference built from the
# patched copies and the synthesized netlist of them
ECO2_RTL_EQUIV_DIR = $(realpath $(dir $(ECO2_BUILD)))/$(notdir $(ECO2_BUILD))/rtl_equiv

eco2-rtl-equiv: $(ECO2_BUILD)/synth/synth.v
	@echo "equivalence of $(ECO2_BUILD)/synth/synth.v and the patched RTL in $(ECO2_RTL_EQUIV_DIR)"
	@rm -rf $(ECO2_RTL_EQUIV_DIR) && mkdir -p $(ECO2_RTL_EQUIV_DIR)/in
	@cp $(SDM_MACRO_LIBS) $(ECO2_RTL_EQUIV_DIR)/in/
	@cp -r $(ECO2_BUILD)/synth/stages $(ECO2_RTL_EQUIV_DIR)/in/stages
	@$(SYNTH_TOOL) ref --top sdm $(foreach lib,$(SDM_SLOW_LIBS) $(SDM_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(ECO2_RTL_EQUIV_DIR)/in/findings.txt -o $(ECO2_RTL_EQUIV_DIR)/in/ref.v \
	  $(ECO2_RTL) > $(ECO2_RTL_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(ECO2_RTL_EQUIV_DIR)/ref.log; exit 1; }
	@python3 scripts/remove_output_port.py scan_out $(ECO2_BUILD)/synth/synth.v $(ECO2_RTL_EQUIV_DIR)/in/net.v
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(ECO2_RTL_EQUIV_DIR)/job.yaml
	@cd $(ECO2_RTL_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	@grep "Verdict" $(ECO2_RTL_EQUIV_DIR)/equiv.log

# Worst paths through the added cells, at SS for setup and at FF for hold
$(ECO2_TIMING)/new_paths_%.rpt: $(ECO2_TIMING)/8_eco.spef eco/new_paths.tcl $(FLOW_TCL) $(SDC_FILES)
	$(call eco2_layout,eco/new_paths.tcl,$(ECO2_TIMING)/new_paths_$*.log,SDM_CORNERS=$(if $(filter ss,$*),slow,fast) \
	  SDM_CLK_PERIOD=$(ECO2_PERIOD) SDM_ECO_DB=$(ECO2_BUILD)/8_eco.odb SDM_ECO_SPEF=$< SDM_ECO_ADDED='eco2_*')
	@sed -n '/^max_delay\|^min_delay/,$$p' $(ECO2_TIMING)/new_paths_$*.log > $@

eco2-record: $(ECO2_TIMING)/new_paths_ss.rpt $(ECO2_TIMING)/new_paths_ff.rpt
