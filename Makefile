# ----------------------------------------------------------------------------
# Makefile: synthesis, layout to placement and checks of sdm
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS := 8
BUILD   := build/sdm
SCRATCH := build/unit_flow
LANES   ?= 2

# ============================================================================
# Kit views
# ============================================================================

KIT      := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM
VT_TAGS  := R L SL

SDM_TECH_LEF   := $(KIT)/lef/asap7_tech_1x_201209.lef
SDM_CELL_LEFS  := $(foreach vt,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SDM_MACRO_LEFS := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_32x46.lef

cell_libs = $(foreach vt,$(VT_TAGS),\
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SDM_SLOW_LIBS  := $(strip $(call cell_libs,SS))
SDM_FAST_LIBS  := $(strip $(call cell_libs,FF))
SDM_MACRO_LIBS := $(BUILD)/lib/fakeram_256x128.lib $(BUILD)/lib/fakeregfile_32x46.lib

# Cells kept out of synthesis and repair: the kit's smallest cells crowd the
# routes, scan flops come only from the swap, and DFFHQx4 has no scan twin.
SDM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

export FLOW_HOME SDM_TECH_LEF SDM_CELL_LEFS SDM_MACRO_LEFS SDM_SLOW_LIBS SDM_FAST_LIBS SDM_MACRO_LIBS SDM_DONT_USE

# ============================================================================
# Sources
# ============================================================================

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  := constraints/sdm_func.sdc
SDC_SHIFT := constraints/sdm_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/sdm_environment.sdc /opt/signoff/sdc.tcl
FLOW_TCL  := flow/common.tcl flow/settings.tcl

include tools/flow.mk

.PHONY: all ci libs synth synth-lanes3 synth-eco-clock floorplan place equiv early check-floorplan \
        test-floorplan-check vt-share timing picture lock-design design-files sim clean FORCE

all: place

ci: place check-floorplan test-floorplan-check early equiv

# ============================================================================
# Stage keys
# ============================================================================

# A stage runs again only when the content of its inputs or settings has
# changed, whatever the files' dates say.
define update_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ============================================================================
# Macro views
# ============================================================================

# Sign-off and the flow read copies of the fakeram views without their power
# groups, because the stated macro power replaces the kit's placeholder.
libs: $(SDM_MACRO_LIBS)

$(BUILD)/lib/%.lib: $(KIT_LIBS)/%.lib scripts/strip_liberty_power.py
	@mkdir -p $(@D)
	python3 scripts/strip_liberty_power.py $< $@

# ============================================================================
# Synthesis
# ============================================================================

synth: $(BUILD)/synth/synth.v vt-share

$(BUILD)/synth.key: design.json $(RTL_FILES) tools/synth.tcl tools/flow.mk $(SDC_FILES) $(SDM_MACRO_LIBS) FORCE
	$(call update_key,LANES=$(LANES) $(SDM_DONT_USE) $(SDM_SLOW_LIBS))

$(BUILD)/synth/synth.v: $(BUILD)/synth.key
	$(call run_synth,$(BUILD)/synth,LANES=$(LANES))

synth-lanes3: $(SCRATCH)/lanes3/synth.v

$(SCRATCH)/lanes3/synth.v: $(BUILD)/synth.key
	$(call run_synth,$(SCRATCH)/lanes3,LANES=3)

vt-share: $(BUILD)/synth/synth.v
	python3 scripts/check_vt_share.py --max-percent 35 $<

# The same RTL synthesized for the ECO clock, to hold its SLVT share too.
synth-eco-clock: $(SCRATCH)/eco_clock/synth.v
	python3 scripts/check_vt_share.py --max-percent 35 $<

$(SCRATCH)/eco_clock/synth.v: $(BUILD)/synth.key
	$(call run_synth,$(SCRATCH)/eco_clock,LANES=$(LANES),833.333)

# ============================================================================
# Floorplan and placement
# ============================================================================

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.key: $(BUILD)/synth/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                          flow/scan_swap.tcl $(FLOW_TCL) $(SDC_FILES) $(SDM_MACRO_LIBS) FORCE
	$(call update_key,$(SDM_DONT_USE))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/2_floorplan.log,SDM_NETLIST=$(BUILD)/synth/synth.v)

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.key: $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl $(FLOW_TCL) \
                      $(SDC_FILES) FORCE
	$(call update_key,$(SDM_DONT_USE))

$(BUILD)/3_place.odb: $(BUILD)/3_place.key
	$(call run_layout,flow/place.tcl,$(BUILD)/3_place.log)

timing: $(BUILD)/3_place.odb
	$(call run_layout,flow/report_place.tcl,$(BUILD)/report_ss.log,SDM_REPORT=report_ss SDM_CONGESTION=1)
	$(call run_layout,flow/report_place.tcl,$(BUILD)/report_ss_eco.log,SDM_REPORT=report_ss_eco SDM_CLK_PERIOD=833.333)
	$(call run_layout,flow/report_place.tcl,$(BUILD)/report_ff.log,SDM_REPORT=report_ff SDM_CORNER=fast)
	@head -3 $(BUILD)/report_ss.rpt $(BUILD)/report_ss_eco.rpt $(BUILD)/report_ff.rpt

picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl
	SDM_PICTURE_DEF=$(BUILD)/3_place.def SDM_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --settings flow/settings.tcl \
	  --lef $(SDM_TECH_LEF) $(SDM_CELL_LEFS) $(SDM_MACRO_LEFS)

# The check must fail on a layout that breaks the floorplan rules.
test-floorplan-check:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
	    --lef $(SDM_TECH_LEF) $(SDM_CELL_LEFS) $(SDM_MACRO_LEFS) > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	fi
	@for rule in macro_orientation pin_sides scan_chains routing_layers; do \
	  grep -q "^FAIL $$rule " $(BUILD)/floorplan_bad.log || { cat $(BUILD)/floorplan_bad.log; echo "rule $$rule did not fail"; exit 1; }; \
	done
	@echo "check_floorplan.py fails on the bad floorplan, as it must:"
	@grep "^FAIL" $(BUILD)/floorplan_bad.log

early: $(BUILD)/3_place.odb $(SDM_MACRO_LIBS)
	signoff run signoff/sdm.toml --early $(BUILD)/3_place.def

lock-design:
	signoff run signoff/sdm.toml --only lock,design

equiv: $(BUILD)/3_place.odb
	$(run_equiv)

# ============================================================================
# Simulation
# ============================================================================

BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS  := sim/fakeram_256x128.sv sim/fakeregfile_32x46.sv $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SEED    ?= 1
SIM_ARGS    ?= +test=workload

sim:
	@mkdir -p $(BUILD)/sim
	$(call run_sim,$(BENCH_TOP),$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES),$(SIM_ARGS),$(SIM_SEED),$(BUILD)/sim/sim.log)

design-files:
	python3 scripts/check_design_files.py design.json rtl

clean:
	rm -rf $(BUILD) $(SCRATCH)
