# ----------------------------------------------------------------------------
# sim.mk: simulator command lines of the bench and netlist checks
# ----------------------------------------------------------------------------

SIM_TOOL    ?= poppy
SIM_THREADS ?= 4
NETLIST     ?= build/sdm/3_place.v
CHECK_DIR   ?= build/unit_scripts

STDCELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS := $(addprefix $(STDCELL_MODEL_DIR)/, \
                 asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                 asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
               sim/fakeram_256x128.sv sim/fakeregfile_32x46.sv

# The scripts fill in {files} and {top}. Timing is off, so every register
# starts at X and nothing but the function is simulated.
GATE_SIM := $(SIM_TOOL) sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1

SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(NETLIST) --models $(GATE_MODELS) --simulate '$(GATE_SIM)'
FOUR_STATE = python3 scripts/four_state.py --netlist $(NETLIST) --models $(GATE_MODELS) --simulate '$(GATE_SIM)'

.PHONY: scan-shift test-scan-shift four-state test-four-state random-start

# $(call expect_failure,COMMAND,LOG,PATTERN)
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$(2): the check passed a broken netlist"; exit 1; fi
	@grep -Eq '$(3)' $(2) || { cat $(2); echo "$(2): the check failed for another reason"; exit 1; }
	@grep '^FAIL' $(2)
endef

# ============================================================================
# Scan shift
# ============================================================================

scan-shift:
	$(SCAN_SHIFT) --out $(CHECK_DIR)/scan_shift

test-scan-shift:
	$(call expect_failure,$(SCAN_SHIFT) --out $(CHECK_DIR)/scan_cut --edits tests/cases/scan_cut.edit,$(CHECK_DIR)/scan_cut.log,^FAIL scan shift: chain [0-9]+ after)
	$(call expect_failure,$(SCAN_SHIFT) --out $(CHECK_DIR)/scan_gate --edits tests/cases/scan_gate.edit,$(CHECK_DIR)/scan_gate.log,^FAIL scan shift: chain [0-9]+: [1-9])

# ============================================================================
# Four-state reset
# ============================================================================

four-state:
	$(FOUR_STATE) --out $(CHECK_DIR)/four_state

test-four-state:
	$(call expect_failure,$(FOUR_STATE) --out $(CHECK_DIR)/four_state_cut --edits tests/cases/four_state_cut.edit,$(CHECK_DIR)/four_state_cut.log,^FAIL four-state: .*pcs_valid)

# ============================================================================
# Random start
# ============================================================================

# Every register of sdm starts from values that the simulator draws for each
# seed, and the design's assertions are judged from the first edge, so one
# that relies on a reset it has not yet seen fails here.
RANDOM_START_SEEDS ?= 1 2 3
RANDOM_START_RUNS  ?= workload core_reset
RANDOM_START_DIR   ?= $(BUILD)/random_start
RANDOM_START_SIM    = $(SIM_TOOL) sim $(SIM_MODELS) $(SRC_RTL) $(SRC_BENCH) --top $(BENCH_TOP) \
                        --threads $(SIM_THREADS) --seed 1 --two-state-module sdm

random-start: $(SRC)/patched
	@mkdir -p $(RANDOM_START_DIR)
	@status=0; runs=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	  for run in $(RANDOM_START_RUNS); do \
	    runs=$$((runs + 1)); \
	    log=$(RANDOM_START_DIR)/$$run.seed$$seed.log; \
	    if $(RANDOM_START_SIM) --two-state=random:$$seed +test=$$run > $$log 2>&1 && \
	       grep -q '^BENCH PASS' $$log && ! grep -Eq 'BENCH FAIL|assertion failed' $$log; then \
	      echo "PASS random start $$seed: $$run"; \
	    else \
	      echo "FAIL random start $$seed: $$run, see $$log"; \
	      grep -E -A1 'BENCH FAIL|assertion failed' $$log | head -6 || true; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$runs -eq 0 ]; then echo "FAIL random start: no run or seed given"; status=1; fi; \
	exit $$status

# ============================================================================
# Random start of the routed netlists
# ============================================================================

# The bench on a routed netlist, every cell model of sdm started from the
# values that the simulator draws for {seed}
GATE_RANDOM_SIM := $(SIM_TOOL) sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads 2 --seed 1 \
                     --two-state=random:{seed} --two-state-module sdm {args}

RANDOM_START_GATES = python3 scripts/bench_runs.py --models $(GATE_MODELS) --top $(BENCH_TOP) \
                       --simulate '$(GATE_RANDOM_SIM)' --label "random start" --jobs 4

# ============================================================================
# Long bench runs
# ============================================================================

# Runs of the delivered bench that sign-off's bench time leaves out, on
# the RTL, one thread each
BENCH_RUN_SIM := $(SIM_TOOL) sim -f {files} --top {top} --threads 1 --seed 1 {args}

BENCH_RUNS = python3 scripts/bench_runs.py --models $(SIM_MODELS) --top $(BENCH_TOP) --simulate '$(BENCH_RUN_SIM)'
