# ----------------------------------------------------------------------------
# Makefile: synthesis, layout, GDS and sign-off of sdm
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS := 8
BUILD   := build/sdm
SCRATCH := build/unit_flow

# Sign-off's extraction of the routed base
BASE_EXTRACT := $(BUILD)/extract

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

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SDC_FUNC    := constraints/sdm_func.sdc
SDC_SHIFT   := constraints/sdm_shift.sdc
SDC_FILES   := $(SDC_FUNC) $(SDC_SHIFT) constraints/sdm_environment.sdc /opt/signoff/sdc.tcl
FLOW_TCL    := flow/common.tcl flow/settings.tcl

# The delivered block is release 1.1. Its RTL and bench are copies of rtl/
# and tb/ with the patches of eco/ applied, so that rtl/ and tb/ keep
# release 1.0 as its own check runs it.
SRC         := build/src
SRC_PATCHES := eco/release_1_1.patch eco/release_1_2.patch eco/release_1_3.patch
SRC_RTL      = $(addprefix $(SRC)/,$(RTL_FILES))
SRC_BENCH    = $(addprefix $(SRC)/,$(BENCH_FILES))

$(SRC)/patched: $(SRC_PATCHES) $(RTL_FILES) $(BENCH_FILES) tb/README.rst
	@rm -rf $(SRC) && mkdir -p $(SRC)
	@cp --parents $(RTL_FILES) $(BENCH_FILES) tb/README.rst $(SRC)/
	for patch in $(SRC_PATCHES); do patch -d $(SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	@touch $@

sources: $(SRC)/patched

include tools/flow.mk
include tools/eco.mk


.PHONY: test-vt-share
.PHONY: all ci libs sources synth synth-eco-clock floorplan place cts route final gds equiv early \
        check-floorplan test-floorplan-check vt-share vt-share-final timing picture clock-check signoff \
        signoff-scripts lock-design design-files sim clean FORCE signoff-base

all: gds

ci: place check-floorplan test-floorplan-check vt-share test-vt-share early equiv test-pin-order pin-table-check random-start \
    prove-all bank-image test-bank-image stall-runs test-bench-checks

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

$(BUILD)/synth.key: $(SRC)/patched tools/synth.tcl tools/flow.mk $(SDC_FILES) $(SDM_MACRO_LIBS) FORCE
	$(call update_key,$(SDM_DONT_USE) $(SDM_SLOW_LIBS) $(RTL_FILES) $(shell cat $(SRC_RTL) 2>/dev/null | sha256sum))

$(BUILD)/synth/synth.v: $(BUILD)/synth.key
	$(call run_synth,$(BUILD)/synth)

vt-share: $(BUILD)/synth/synth.v
	python3 scripts/check_vt_share.py --max-percent 35 $<

# The share check must fail on a bound that the netlist breaks.
test-vt-share: $(BUILD)/synth/synth.v
	@if python3 scripts/check_vt_share.py --max-percent 5 $< > $(BUILD)/vt_share_bad.log 2>&1; then \
	  echo "check_vt_share.py passed a 5% bound"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/vt_share_bad.log

# The same RTL synthesized for the ECO clock, to hold its SLVT share too.
synth-eco-clock: $(SCRATCH)/eco_clock/synth.v
	python3 scripts/check_vt_share.py --max-percent 35 $<

$(SCRATCH)/eco_clock/synth.v: $(BUILD)/synth.key
	$(call run_synth,$(SCRATCH)/eco_clock,833.333)

# ============================================================================
# Floorplan and placement
# ============================================================================

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.key: $(BUILD)/synth/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_positions.tcl \
                          flow/pdn.tcl \
                          flow/scan_swap.tcl $(FLOW_TCL) $(SDC_FILES) $(SDM_MACRO_LIBS) FORCE
	$(call update_key,$(SDM_DONT_USE))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/2_floorplan.log,SDM_NETLIST=$(BUILD)/synth/synth.v)

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.key: $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_TCL) \
                      $(SDC_FILES) FORCE
	$(call update_key,$(SDM_DONT_USE))

$(BUILD)/3_place.odb: $(BUILD)/3_place.key
	$(call run_layout,flow/place.tcl,$(BUILD)/3_place.log)

# ============================================================================
# Clock tree, routing and final views
# ============================================================================

# Stages from the tree on time SS and FF together, so that hold is repaired
# at both corners.
BOTH_CORNERS := SDM_CORNERS="slow fast"

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.key: $(BUILD)/3_place.odb flow/cts.tcl flow/tree_route.tcl flow/cts_repair.tcl $(FLOW_TCL) \
                    $(SDC_FILES) FORCE
	$(call update_key,$(SDM_DONT_USE))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.key
	$(call run_layout,flow/cts.tcl,$(BUILD)/4_1_tree.log,$(BOTH_CORNERS))
	$(call run_layout,flow/tree_route.tcl,$(BUILD)/4_1_tree_route.log,$(BOTH_CORNERS))
	$(call run_layout,flow/cts_repair.tcl,$(BUILD)/4_cts.log,$(BOTH_CORNERS))

route: $(BUILD)/5_route.odb

$(BUILD)/5_route.key: $(BUILD)/4_cts.odb flow/route.tcl $(FLOW_TCL) $(SDC_FILES) FORCE
	$(call update_key,$(SDM_DONT_USE))

$(BUILD)/5_route.odb: $(BUILD)/5_route.key
	$(call run_layout,flow/route.tcl,$(BUILD)/5_route.log,$(BOTH_CORNERS))

final: $(BUILD)/6_final.odb

$(BUILD)/6_final.key: $(BUILD)/5_route.odb flow/final.tcl $(FLOW_TCL) $(SDC_FILES) FORCE
	$(call update_key,)

$(BUILD)/6_final.odb: $(BUILD)/6_final.key
	$(call run_layout,flow/final.tcl,$(BUILD)/6_final.log,$(BOTH_CORNERS))

# ============================================================================
# GDS and pictures
# ============================================================================

# The kit ships no layout of the fakeram macros, so they stay empty cells
# and sign-off takes them as black boxes by their LEF pins.
KIT_GDS := $(foreach vt,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/stream_gds.py
	python3 flow/stream_gds.py --def $(BUILD)/6_final.def --top sdm --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(SDM_TECH_LEF) $(SDM_CELL_LEFS) $(SDM_MACRO_LEFS) --cells $(KIT_GDS) --allow-empty 'fake.*' \
	  --out $@ > $(BUILD)/6_final_gds.log 2>&1 || { cat $(BUILD)/6_final_gds.log; exit 1; }
	@tail -1 $(BUILD)/6_final_gds.log

picture: $(BUILD)/3_place.png $(BUILD)/6_final.png

$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	SDM_PICTURE_DEF=$(BUILD)/$*.def SDM_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$*_picture.log 2>&1

# ============================================================================
# Timing reports
# ============================================================================

# make timing STAGE=4_cts reports a stage at SS, at SS with the ECO period
# and at FF. Routed stages are extracted.
STAGE ?= 3_place

timing: $(BUILD)/$(STAGE).odb
	$(call run_layout,flow/report.tcl,$(BUILD)/$(STAGE)_ss.log,SDM_REPORT_STAGE=$(STAGE) SDM_REPORT=$(STAGE)_ss \
	  $(if $(filter 3_place,$(STAGE)),SDM_CONGESTION=1))
	$(call run_layout,flow/report.tcl,$(BUILD)/$(STAGE)_ss_eco.log,SDM_REPORT_STAGE=$(STAGE) SDM_REPORT=$(STAGE)_ss_eco \
	  SDM_CLK_PERIOD=833.333)
	$(call run_layout,flow/report.tcl,$(BUILD)/$(STAGE)_ff.log,SDM_REPORT_STAGE=$(STAGE) SDM_REPORT=$(STAGE)_ff SDM_CORNERS=fast)
	@head -4 $(BUILD)/$(STAGE)_ss.rpt $(BUILD)/$(STAGE)_ss_eco.rpt $(BUILD)/$(STAGE)_ff.rpt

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

lock-design: $(SRC)/patched
	signoff run signoff/sdm.toml --only lock,design

equiv: $(BUILD)/3_place.odb
	$(run_equiv)

# Port registers of the built tree against the 1.2 GHz bounds, at SS and FF,
# with sign-off's extraction of the routed layout
clock-check: $(BUILD)/6_final.odb $(BASE_EXTRACT)/parasitics/SS.spef
	python3 scripts/check_clock.py --layout $(BUILD)/6_final.def --spef $(BASE_EXTRACT)/parasitics/SS.spef \
	  --out $(BUILD)/clock --period 833.333 --bound clk=41.6 --bound aclk=83.3

# ============================================================================
# Sign-off
# ============================================================================

# Sign-off's own extraction of each routed database. The ECO round, the
# clock checks and the hand-off views all start from it. The design
# description names the patched copies, which must exist, but a new bench
# patch changes no layout.
$(BASE_EXTRACT)/parasitics/SS.spef $(BASE_EXTRACT)/parasitics/FF.spef &: $(BUILD)/6_final.odb $(SDM_MACRO_LIBS) \
                                                                       | $(SRC)/patched
	signoff run signoff/sdm.toml --only parasitics --out $(BASE_EXTRACT) > $(BUILD)/extract.log 2>&1 || \
	  { cat $(BUILD)/extract.log; exit 1; }
	@tail -2 $(BUILD)/extract.log

$(ECO_EXTRACT)/parasitics/SS.spef $(ECO_EXTRACT)/parasitics/FF.spef &: $(ECO_BUILD)/7_eco.odb $(SDM_MACRO_LIBS) \
                                                                     | $(SRC)/patched
	signoff run signoff/sdm_eco.toml --only parasitics --out $(ECO_EXTRACT) > $(ECO_BUILD)/extract.log 2>&1 || \
	  { cat $(ECO_BUILD)/extract.log; exit 1; }
	@tail -2 $(ECO_BUILD)/extract.log

# The base, its own netlist checks, the ECO round on it, then the ECO's
# sign-off and checks, in this order. One whole run goes at a time, about
# 20 minutes and 5 GB each. Every part runs even where an earlier one
# failed, and the target then fails. No recipe calls make, so make -n only
# prints the commands.
ifneq ($(filter signoff release,$(MAKECMDGOALS)),)
MAKEFLAGS += --keep-going
endif
.NOTPARALLEL: signoff release

NETLIST   := $(BUILD)/6_final.v
CHECK_DIR := $(BUILD)/checks

signoff: signoff-base signoff-scripts eco eco-signoff eco-signoff-scripts random-start-eco test-random-start-gates

signoff-base: $(BUILD)/6_final.gds $(SRC)/patched $(SDM_MACRO_LIBS)
	signoff run signoff/sdm.toml $(SIGNOFF_FLAGS)

signoff-scripts: clock-check scan-shift test-scan-shift four-state test-four-state vt-share-final

# The SLVT share of each delivered database, on its routed netlist
vt-share-final: $(BUILD)/6_final.odb
	python3 scripts/check_vt_share.py --max-percent 35 $(BUILD)/6_final.v

eco-signoff: $(SRC)/patched
eco-signoff-scripts: eco-vt-share

eco-vt-share: $(ECO_BUILD)/7_eco.odb
	python3 scripts/check_vt_share.py --max-percent 35 $(ECO_BUILD)/7_eco.v

# Release 1.0 under the stalls that release 1.1 specifies: the delivered
# bench's stall run on the 1.0 RTL, in its observe mode, which prints what
# differs from the new rule instead of failing
STALL_RECORD := build/stall_record
STALL_FILES   = $(SIM_MODELS) $(RTL_FILES) $(SRC_BENCH)

stall-record: $(SRC)/patched
	@mkdir -p $(STALL_RECORD)
	$(call run_sim,$(BENCH_TOP),$(STALL_FILES),+test=stalls +seed=4 +observe +period_ns=0.833333,1,$(STALL_RECORD)/at_833.log)
	$(call run_sim,$(BENCH_TOP),$(STALL_FILES),+test=stalls +seed=4 +observe +period_ns=0.869565,1,$(STALL_RECORD)/at_870.log)
	@grep -h "^OBSERVE" $(STALL_RECORD)/at_*.log | grep -v " rule: " | cut -c1-160

# ============================================================================
# Bench runs outside sign-off
# ============================================================================

# The bench from random register values on the routed netlist of the
# 1.2 GHz database, with the runs and seeds of random-start
RANDOM_START_PERIOD := 0.833333

RANDOM_START_GATE_RUNS = $(foreach run,$(RANDOM_START_RUNS),--run '+test=$(run) +period_ns=$(RANDOM_START_PERIOD)')

random-start-eco: $(ECO_BUILD)/7_eco.odb $(SRC)/patched
	$(RANDOM_START_GATES) --netlist $(ECO_BUILD)/7_eco.v --sources $(SRC_BENCH) $(RANDOM_START_GATE_RUNS) \
	  --seeds $(RANDOM_START_SEEDS) --out $(ECO_BUILD)/random_start

# The same on a netlist whose pcs_valid register is held at one value
test-random-start-gates: $(ECO_BUILD)/7_eco.odb $(SRC)/patched
	$(call expect_failure,$(RANDOM_START_GATES) --netlist $(ECO_BUILD)/7_eco.v --sources $(SRC_BENCH) \
	  --run '+test=workload +period_ns=$(RANDOM_START_PERIOD)' --seeds 1 --out $(ECO_BUILD)/random_start_cut \
	  --edits tests/cases/random_start_cut.edit,$(ECO_BUILD)/random_start_cut.log,^FAIL random start 1: .test=workload)

# Runs of the delivered bench that sign-off's bench time leaves out, in the
# simulator
BENCH_RUN_DIR  := build/bench_runs
SRC_SOURCES     = $(SRC_RTL) $(SRC_BENCH)
PERIOD_1_2GHZ  := 0.833333
PERIOD_1_15GHZ := 0.869565

# The long stalls with the decoder that keeps its frames, and sign-off's
# stall run at the 1.15 GHz frame period, where the end of backlog drops is
# 22T
stall-runs: $(SRC)/patched
	$(BENCH_RUNS) --sources $(SRC_SOURCES) --label "stall run" --jobs 3 --out $(BENCH_RUN_DIR)/stalls \
	  --run '+test=stalls +seed=4 +decoder=keep +period_ns=$(PERIOD_1_2GHZ)' \
	  --run '+test=stalls +seed=4 +decoder=keep +period_ns=$(PERIOD_1_15GHZ)' \
	  --run '+test=stalls +seed=4 +period_ns=$(PERIOD_1_15GHZ)'

# Every counter to 0xFFFF through the ports, about 25 minutes with four
# runs at once
SATURATION_RUNS := stale drop backlog expired short long

saturation: $(SRC)/patched
	$(BENCH_RUNS) --sources $(SRC_SOURCES) --label saturation --jobs 4 --timeout 7200 --out $(BENCH_RUN_DIR)/saturation \
	  $(foreach counter,$(SATURATION_RUNS),--run '+test=saturate +counter=$(counter) +period_ns=$(PERIOD_1_2GHZ)')

# $(call bench_failure,NAME,COPY,PLUSARGS,PATTERN): the run must fail for
# the reason given, on a copy of the delivered RTL with the mutant COPY, on
# that RTL as it is (-), on the release 1.0 RTL of rtl/ (rtl) or on that
# RTL with a mutant (rtl+MUTANT)
define bench_failure
	@rm -rf $(BENCH_RUN_DIR)/failing/$(1) && mkdir -p $(BENCH_RUN_DIR)/failing/$(1)/rtl
	@case "$(2)" in \
	  -) cp $(SRC)/rtl/*.sv $(BENCH_RUN_DIR)/failing/$(1)/rtl/ ;; \
	  rtl) cp rtl/*.sv $(BENCH_RUN_DIR)/failing/$(1)/rtl/ ;; \
	  rtl+*) python3 tests/proofs/mutate.py $(patsubst rtl+%,%,$(2)) $(BENCH_RUN_DIR)/failing/$(1)/rtl --rtl rtl > /dev/null ;; \
	  *) python3 tests/proofs/mutate.py $(2) $(BENCH_RUN_DIR)/failing/$(1)/rtl --rtl $(SRC)/rtl > /dev/null ;; \
	esac
	$(call expect_failure,$(BENCH_RUNS) --sources $(addprefix $(BENCH_RUN_DIR)/failing/$(1)/,$(RTL_FILES)) $(SRC_BENCH) \
	  --label "bench check" --out $(BENCH_RUN_DIR)/failing/$(1)/run --run '$(3) +period_ns=$(PERIOD_1_2GHZ)',\
	  $(BENCH_RUN_DIR)/failing/$(1).log,$(4))
endef

# The bench's checks, each on the bad input that it must fail: the decoder
# advice of release 1.1 and slots that are never owed in the own-label
# check, a late backlog drop bound, clears and status writes that lose to a
# backlog drop, a counter that wraps or that a clear at 0xFFFF does not
# reset, a lost beat that sets no status bit, the resolver before its
# mends, and release 1.0 behind a slow PCS port
test-bench-checks: $(SRC)/patched
	$(call bench_failure,decoder_advice,-,+test=stalls +seed=4 +decoder=drop_only,where its own is)
	$(call bench_failure,owed_ignored,owed_ignored,+test=stalls +seed=4,never reach the PCS port)
	$(call bench_failure,backlog_bound,-,+test=stalls +seed=4 +backlog_bound=4,at or after r \+ 4T)
	$(call bench_failure,event_beats_clear,event_beats_clear,+test=stalls +seed=4,BACKLOG_COUNT reads)
	$(call bench_failure,status_clear_last,status_clear_last,+test=stalls +seed=4,STATUS.backlog written 1)
	$(call bench_failure,counter_wrap,counter_wrap,+test=saturate +counter=stale,STALE_COUNT at saturation)
	$(call bench_failure,saturated_event_beats_clear,saturated_event_beats_clear,+test=saturate +counter=stale,after the clear)
	$(call bench_failure,lost_beat_unflagged,lost_beat_unflagged,+test=overrun,overrun_lost)
	$(call bench_failure,claim_pad_unset,claim_pad_unset,+test=padding,PCS frame of [0-9]+ beats)
	$(call bench_failure,claim_pad_unset_1_0,rtl+claim_pad_unset,+test=padding,PCS frame of [0-9]+ beats)
	$(call bench_failure,close_by_generation,close_by_generation,+test=long_tail,frame [0-9]+ PCS beat [0-9]+: pcs_label)
	$(call bench_failure,release_1_0_slow_port,rtl,+test=blank_order,frame [0-9]+ PCS beat [0-9]+: pcs_label)

# ============================================================================
# Simulation
# ============================================================================

SIM_MODELS  := sim/fakeram_256x128.sv sim/fakeregfile_32x46.sv $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SEED    ?= 1
SIM_ARGS    ?= +test=workload

sim: $(SRC)/patched
	@mkdir -p $(BUILD)/sim
	$(call run_sim,$(BENCH_TOP),$(SIM_MODELS) $(SRC_RTL) $(SRC_BENCH),$(SIM_ARGS),$(SIM_SEED),$(BUILD)/sim/sim.log)

design-files:
	python3 scripts/check_design_files.py design.json rtl

include tools/sim.mk

clean:
	rm -rf $(BUILD) $(SCRATCH)

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: test model-test function function-1-0 function-start function-wait

test: model-test function-start function-1-0 ci function-wait

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# Function checks of the delivered RTL, and of release 1.0 in rtl/ and tb/
function: $(SRC)/patched
	signoff run signoff/sdm.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

function-1-0:
	signoff run signoff/sdm_1_0.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_1_0

# The function check of the delivered RTL runs in the background from the
# start of the test, because the build of its bench keeps one core busy
# for most of its run. function-wait prints its log and fails if it failed
# or ended without an exit status.
FUNCTION := build/signoff/function

function-start: $(SRC)/patched
	@mkdir -p build/signoff && rm -f $(FUNCTION).status $(FUNCTION).pid
	@{ signoff run signoff/sdm.toml --only lock,design,bench,coverage,mutants --out $(FUNCTION) \
	    > $(FUNCTION).log 2>&1; echo $$? > $(FUNCTION).status; } < /dev/null > /dev/null 2>&1 & \
	  echo $$! > $(FUNCTION).pid
	@echo "started: signoff run signoff/sdm.toml --only lock,design,bench,coverage,mutants in the background"

function-wait:
	@test -s $(FUNCTION).pid || { echo "FAIL function check of sdm: it was not started"; exit 1; }
	@while kill -0 $$(cat $(FUNCTION).pid) 2> /dev/null; do sleep 5; done
	@cat $(FUNCTION).log
	@test -s $(FUNCTION).status || { echo "FAIL function check of sdm: no exit status"; exit 1; }
	@test "$$(cat $(FUNCTION).status)" = 0 || \
	  { echo "FAIL function check of sdm: exit $$(cat $(FUNCTION).status)"; exit 1; }

# ============================================================================
# Mutation survivors
# ============================================================================

PROOF_DIR := $(BUILD)/proofs

.PHONY: prove-survivors test-prove-survivors prove-survivors-1-1 test-prove-survivors-1-1 prove-all

# Survivor proofs, ring order and counters, four side by side
prove-survivors:
	python3 tests/proofs/prove.py --out $(PROOF_DIR) --rtl rtl --jobs 4

# Every proof must fail with each of its controls
test-prove-survivors:
	python3 tests/proofs/prove.py --out $(PROOF_DIR) --rtl rtl --control --jobs 4

# The same on the delivered RTL of release 1.1
prove-survivors-1-1: $(SRC)/patched
	python3 tests/proofs/prove.py --out $(PROOF_DIR)_1_1 --rtl $(SRC)/rtl --jobs 4

test-prove-survivors-1-1: $(SRC)/patched
	python3 tests/proofs/prove.py --out $(PROOF_DIR)_1_1 --rtl $(SRC)/rtl --control --jobs 4

# The four targets above in one pool of eight, for the continuous
# integration
prove-all: $(SRC)/patched
	python3 tests/proofs/prove.py --out $(PROOF_DIR) --rtl rtl --also $(PROOF_DIR)_1_1 $(SRC)/rtl --both --jobs 8

include tools/mutants.mk

# ============================================================================
# Hand-off
# ============================================================================

.PHONY: pin-order pin-order-check pin-table-check test-pin-order views release
.PHONY: random-start-eco test-random-start-gates stall-runs saturation test-bench-checks stall-record eco-vt-share

# Both sign-offs at the release bars with their checks, then the views of
# both databases and the pin order checked against the committed document
release: SIGNOFF_FLAGS = --release
release: signoff views pin-order-check

VIEWS := build/views

# ============================================================================
# Pin order
# ============================================================================

# The pins are frozen, so the order is written from both routed databases
# and the script fails where their pins differ.
PIN_ORDER := build/pin_order.rst

pin-order: $(PIN_ORDER)

$(PIN_ORDER): $(BUILD)/6_final.odb $(ECO_BUILD)/7_eco.odb scripts/pin_order.py
	python3 scripts/pin_order.py --def $(BUILD)/6_final.def --def $(ECO_BUILD)/7_eco.def --out $@

pin-order-check: $(PIN_ORDER)
	@diff -u doc/pin_order.rst $(PIN_ORDER) > $(PIN_ORDER).diff || \
	  { head -40 $(PIN_ORDER).diff; echo "FAIL pin order: doc/pin_order.rst differs from $(PIN_ORDER)"; exit 1; }
	@echo "PASS pin order: doc/pin_order.rst equals $(PIN_ORDER)"

# The flow places every pin from a table written from the pin order, which
# must equal the committed table.
pin-table-check:
	@mkdir -p $(VIEWS)/logs
	python3 scripts/pin_table.py doc/pin_order.rst --out $(VIEWS)/logs/pin_positions.tcl
	@diff -u flow/pin_positions.tcl $(VIEWS)/logs/pin_positions.tcl || \
	  { echo "FAIL pin table: flow/pin_positions.tcl differs from the pin order"; exit 1; }

# The script must fail on two DEFs that differ in one pin, and pass on one
# DEF given twice.
test-pin-order:
	@mkdir -p $(VIEWS)/logs
	@python3 scripts/pin_order.py --def tests/cases/pin_order_base.def --def tests/cases/pin_order_base.def \
	  --out $(VIEWS)/logs/pin_order_same.rst
	@if python3 scripts/pin_order.py --def tests/cases/pin_order_base.def --def tests/cases/pin_order_moved.def \
	    --out $(VIEWS)/logs/pin_order_moved.rst > $(VIEWS)/logs/pin_order_moved.log 2>&1; then \
	  echo "pin_order.py passed two DEFs whose pins differ"; exit 1; \
	fi
	@grep -q "^FAIL pin order: pin pcs_valid, port 0: position " $(VIEWS)/logs/pin_order_moved.log || \
	  { cat $(VIEWS)/logs/pin_order_moved.log; echo "pin_order.py did not name the moved pin"; exit 1; }
	@echo "pin_order.py fails on DEFs whose pins differ, as it must:"
	@cat $(VIEWS)/logs/pin_order_moved.log

# ============================================================================
# Views
# ============================================================================

# Each database gets its GDS, netlist and abstract, the SDC of both modes
# as the layout tool writes them with the database's period, sign-off's
# parasitics at SS and FF, and a timing view of each corner. Every corner
# is timed in a session of its own, because with both loaded the fast view
# takes the slow clock-to-output.
views: $(VIEWS)/sdm/MANIFEST $(VIEWS)/sdm_eco/MANIFEST

# $(call write_views,LAYOUT,STAGE_DIR,STAGE,FOLDER,PARASITICS,TITLE,VARIABLES)
define write_views
	@rm -rf $(4) && mkdir -p $(4) $(VIEWS)/logs
	$(call $(1),flow/views.tcl,$(VIEWS)/logs/$(notdir $(4))_func.log,\
	  SDM_VIEW_STAGE=$(3) SDM_VIEW_DIR=$(4) SDM_VIEW_PARASITICS=$(5) $(7))
	$(call $(1),flow/views.tcl,$(VIEWS)/logs/$(notdir $(4))_shift.log,\
	  SDM_VIEW_STAGE=$(3) SDM_VIEW_DIR=$(4) SDM_VIEW_PARASITICS=$(5) SDM_SDC=$(SDC_SHIFT) $(7))
	$(call $(1),flow/views.tcl,$(VIEWS)/logs/$(notdir $(4))_ss.log,\
	  SDM_VIEW_STAGE=$(3) SDM_VIEW_DIR=$(4) SDM_VIEW_PARASITICS=$(5) SDM_VIEW_LIBERTY=1 SDM_CORNERS=slow $(7))
	$(call $(1),flow/views.tcl,$(VIEWS)/logs/$(notdir $(4))_ff.log,\
	  SDM_VIEW_STAGE=$(3) SDM_VIEW_DIR=$(4) SDM_VIEW_PARASITICS=$(5) SDM_VIEW_LIBERTY=1 SDM_CORNERS=fast $(7))
	cp $(2)/$(3).gds $(4)/sdm.gds
	cp $(2)/$(3).v $(4)/sdm.v
	cp $(5)/SS.spef $(4)/sdm_SS.spef
	cp $(5)/FF.spef $(4)/sdm_FF.spef
	@cd $(4) && { echo "# $(6)"; echo "# from $(2)/$(3).* and $(5)"; sha256sum sdm*; } > MANIFEST.new
	@mv $(4)/MANIFEST.new $(4)/MANIFEST && ls -l $(4)
endef

$(VIEWS)/sdm/MANIFEST: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BASE_EXTRACT)/parasitics/SS.spef \
                       $(BASE_EXTRACT)/parasitics/FF.spef flow/views.tcl $(FLOW_TCL) $(SDC_FILES)
	$(call write_views,run_layout,$(BUILD),6_final,$(@D),$(BASE_EXTRACT)/parasitics,sdm at 1.15 GHz,)

$(VIEWS)/sdm_eco/MANIFEST: $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.gds $(ECO_EXTRACT)/parasitics/SS.spef \
                           $(ECO_EXTRACT)/parasitics/FF.spef flow/views.tcl $(FLOW_TCL) $(SDC_FILES)
	$(call write_views,eco_layout,$(ECO_BUILD),7_eco,$(@D),$(ECO_EXTRACT)/parasitics,sdm at 1.2 GHz after the ECO,\
	  SDM_CLK_PERIOD=$(ECO_PERIOD))
