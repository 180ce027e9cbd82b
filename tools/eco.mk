# ----------------------------------------------------------------------------
# eco.mk: layout and equivalence command lines of the 1.2 GHz ECO
# ----------------------------------------------------------------------------

ECO_BUILD   := build/sdm_eco
ECO_PERIOD  := 833.333
ECO_THREADS := 4
ECO_TIMING  := $(ECO_BUILD)/timing

.PHONY: eco eco-equiv eco-record eco-signoff eco-signoff-scripts eco-clock-check

eco: $(ECO_BUILD)/7_eco.gds eco-equiv eco-record

# $(call eco_layout,SCRIPT,LOG,VARIABLES)
define eco_layout
	@echo "layout: $(1) $(3)"
	@SDM_STAGE_DIR=$(ECO_BUILD) SDM_SDC=$(SDC_FUNC) SDM_LAYOUT_HOOK=$(LAYOUT_HOOK) $(3) \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(ECO_THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# ============================================================================
# Start database
# ============================================================================

# The round works on a copy of the base database, which stays the frozen
# reference for the equivalence check and sign-off. It always starts from
# sign-off's own extraction of that database, made by the Makefile.
ECO_EXTRACT := $(ECO_BUILD)/extract

$(ECO_BUILD)/start.odb: $(BUILD)/6_final.odb $(BASE_EXTRACT)/parasitics/SS.spef $(BASE_EXTRACT)/parasitics/FF.spef
	@rm -rf $(ECO_BUILD) && mkdir -p $(ECO_BUILD)/parasitics
	cp $(BUILD)/6_final.def $(ECO_BUILD)/start.def
	cp $(BUILD)/6_final.v $(ECO_BUILD)/start.v
	cp $(BUILD)/synth/synth.v $(ECO_BUILD)/synth.v
	cp $(BASE_EXTRACT)/parasitics/SS.spef $(BASE_EXTRACT)/parasitics/FF.spef $(ECO_BUILD)/parasitics/
	cp $(BUILD)/6_final.odb $(ECO_BUILD)/start.odb

# ============================================================================
# Round 1
# ============================================================================

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/start.odb eco/round1.tcl $(FLOW_TCL) $(SDC_FILES)
	$(call eco_layout,eco/round1.tcl,$(ECO_BUILD)/7_eco.log,SDM_CORNERS="slow fast" SDM_CLK_PERIOD=$(ECO_PERIOD) \
	  SDM_ECO_DB=$(ECO_BUILD)/start.odb SDM_ECO_PARASITICS=$(ECO_BUILD)/parasitics)
	@grep -E "^(worst slack|tns|frozen clock|ends padded|nets to route)|RSZ-00(32|33|46|98)|RSZ-0132" $(ECO_BUILD)/7_eco.log

$(ECO_BUILD)/7_eco.gds: $(ECO_BUILD)/7_eco.odb flow/stream_gds.py
	python3 flow/stream_gds.py --def $(ECO_BUILD)/7_eco.def --top sdm --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(SDM_TECH_LEF) $(SDM_CELL_LEFS) $(SDM_MACRO_LEFS) --cells $(KIT_GDS) --allow-empty 'fake.*' \
	  --out $@ > $(ECO_BUILD)/7_eco_gds.log 2>&1 || { cat $(ECO_BUILD)/7_eco_gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/7_eco_gds.log

# ============================================================================
# Equivalence with the frozen netlist
# ============================================================================

# Both netlists carry the same scan chains and register names, so they are
# compared register by register with every input free, macros at their pins.
ECO_EQUIV_DIR  = $(realpath $(dir $(ECO_BUILD)))/$(notdir $(ECO_BUILD))/equiv

define eco_equiv_job
input_paths: ['in/start.v', 'in/eco.v']
verilog_design1_top: 'sdm'
verilog_design2_top: 'sdm'
liberty_files: [$(EQUIV_LIBERTY)]
registers: paired
clock: ['clk', 'aclk']
budget_wall_s: 1800
threads: $(ECO_THREADS)
report_json: 'report.json'
endef
export eco_equiv_job

eco-equiv: $(ECO_BUILD)/7_eco.odb
	@echo "equivalence of $(ECO_BUILD)/7_eco.v and $(ECO_BUILD)/start.v in $(ECO_EQUIV_DIR)"
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	@cp $(ECO_BUILD)/start.v $(ECO_EQUIV_DIR)/in/start.v
	@cp $(ECO_BUILD)/7_eco.v $(ECO_EQUIV_DIR)/in/eco.v
	@cp $(SDM_MACRO_LIBS) $(ECO_EQUIV_DIR)/in/
	@echo "$$eco_equiv_job" > $(ECO_EQUIV_DIR)/job.yaml
	@cd $(ECO_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	@grep "Verdict" $(ECO_EQUIV_DIR)/equiv.log

# ============================================================================
# Round record
# ============================================================================

# Start and ECO database are extracted alike by the layout tool and timed
# one mode and corner a session, as sign-off does.
$(ECO_TIMING)/%.spef: $(ECO_BUILD)/%.odb eco/extract.tcl $(FLOW_TCL)
	@mkdir -p $(@D)
	$(call eco_layout,eco/extract.tcl,$(ECO_TIMING)/$*_extract.log,SDM_ECO_DB=$< SDM_ECO_SPEF=$@)

# $(call eco_timing,DATABASE,MODE,CORNER,NAME)
define eco_timing
	$(call eco_layout,eco/timing.tcl,$(ECO_TIMING)/$(1)_$(2)_$(4).log,SDM_CORNERS=$(3) SDM_SDC=constraints/sdm_$(2).sdc \
	  SDM_CLK_PERIOD=$(ECO_PERIOD) SDM_ECO_DB=$(ECO_BUILD)/$(1).odb SDM_ECO_SPEF=$(ECO_TIMING)/$(1).spef \
	  SDM_ECO_REPORT=$(ECO_TIMING)/$(1)_$(2)_$(4))

endef

$(ECO_BUILD)/round1.rpt: $(ECO_TIMING)/start.spef $(ECO_TIMING)/7_eco.spef eco/timing.tcl scripts/eco_report.py \
                         scripts/check_vt_share.py $(FLOW_TCL) $(SDC_FILES)
	$(foreach database,start 7_eco,$(foreach mode,func shift,\
	  $(call eco_timing,$(database),$(mode),slow,ss)$(call eco_timing,$(database),$(mode),fast,ff)))
	python3 scripts/eco_report.py --start $(ECO_BUILD)/start.def --eco $(ECO_BUILD)/7_eco.def --netlist $(ECO_BUILD)/7_eco.v \
	  --timing $(ECO_TIMING) --max-touched 3 --max-slvt 35 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && cat $@

eco-record: $(ECO_BUILD)/round1.rpt

# ============================================================================
# Sign-off at 1.2 GHz
# ============================================================================

# One whole run at a time, as for the base. The project's own netlist and
# clock checks run on the ECO database after it.
.PHONY: eco-scan-shift eco-four-state

eco-signoff: $(ECO_BUILD)/7_eco.gds $(SDM_MACRO_LIBS)
	signoff run signoff/sdm_eco.toml $(SIGNOFF_FLAGS)

eco-signoff-scripts: eco-clock-check eco-scan-shift eco-four-state

eco-scan-shift eco-four-state: NETLIST = $(ECO_BUILD)/7_eco.v
eco-scan-shift eco-four-state: CHECK_DIR = $(ECO_BUILD)/checks

eco-scan-shift: $(ECO_BUILD)/7_eco.odb
	$(SCAN_SHIFT) --out $(CHECK_DIR)/scan_shift

eco-four-state: $(ECO_BUILD)/7_eco.odb
	$(FOUR_STATE) --out $(CHECK_DIR)/four_state

eco-clock-check: $(ECO_BUILD)/7_eco.odb $(ECO_EXTRACT)/parasitics/SS.spef
	python3 scripts/check_clock.py --layout $(ECO_BUILD)/7_eco.def --spef $(ECO_EXTRACT)/parasitics/SS.spef \
	  --out $(ECO_BUILD)/clock --period $(ECO_PERIOD) --bound clk=41.6 --bound aclk=83.3
