# Simulation: lint and the testbench in Verilator (as sign-off runs it), and the
# testbench in Poppy. Included by the project's Makefile; paths are from its root.

VERILATOR ?= verilator
POPPY     ?= poppy

SIM_DIR      ?= build/sim
SIM_FILELIST ?= tb/files.f
SIM_TOP      ?= ssd_tb
SIM_DUT      ?= ssd_top
SIM_PERIOD   ?= 0.714
SIM_CASES_DIR ?=
SIM_SEED     ?= 1
SIM_THREADS  ?= 3
SIM_RUNS     ?= workload bursts epoch_wrap epoch_bits merge watch_sweep threshold overflow core_reset cfg_reset both_resets key_writes
RUN          ?= workload
SIM_PLUSARGS  = +test=$(RUN) +period_ns=$(SIM_PERIOD) $(if $(SIM_CASES_DIR),+cases=$(SIM_CASES_DIR))

SIM_FILES  := $(shell grep -v '^//' $(SIM_FILELIST))
SIM_RTL    := $(filter rtl/%,$(SIM_FILES))
SIM_BENCH  := $(filter tb/%,$(SIM_FILES))
SIM_CASES  := $(wildcard tests/cases/*/*.hex)
SIM_BINARY := $(SIM_DIR)/verilator/V$(SIM_TOP)

# A run passes only when its last line is BENCH PASS. Verilator's own
# trailer lines, which begin with "- ", are not the bench's.
define sim_verdict
	@grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { grep -m 20 -E 'ERROR|FAIL|Error' $(1); echo "$(2): FAIL"; exit 1; }
	@echo "$(2): PASS"
endef

.PHONY: sim-lint sim-build sim-verilator sim-poppy sim-poppy-random sim-all

sim-lint:
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) --lint-only --top-module $(SIM_DUT) $(SIM_RTL) > $(SIM_DIR)/lint.log 2>&1 \
	  || { cat $(SIM_DIR)/lint.log; exit 1; }

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_FILES) $(SIM_FILELIST)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) \
	  -Mdir $(SIM_DIR)/verilator -j $(SIM_THREADS) -f $(SIM_FILELIST) > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/verilator_build.log; exit 1; }

sim-verilator: $(SIM_BINARY) $(SIM_CASES)
	$(SIM_BINARY) +verilator+quiet $(SIM_PLUSARGS) > $(SIM_DIR)/verilator_$(RUN).log 2>&1 || true
	$(call sim_verdict,$(SIM_DIR)/verilator_$(RUN).log,verilator $(RUN))

sim-poppy: $(SIM_FILES) $(SIM_CASES)
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim -f $(SIM_FILELIST) --top $(SIM_TOP) --seed $(SIM_SEED) \
	  $(SIM_PLUSARGS) > $(SIM_DIR)/poppy_$(RUN).log 2>&1 || true
	$(call sim_verdict,$(SIM_DIR)/poppy_$(RUN).log,poppy $(RUN))

# The design starts from a random state instead of X; resets must clear it.
sim-poppy-random: $(SIM_FILES) $(SIM_CASES)
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim -f $(SIM_FILELIST) --top $(SIM_TOP) --seed $(SIM_SEED) \
	  --two-state=random:$(SIM_SEED) --two-state-module $(SIM_DUT) \
	  $(SIM_PLUSARGS) > $(SIM_DIR)/poppy_random_$(RUN).log 2>&1 || true
	$(call sim_verdict,$(SIM_DIR)/poppy_random_$(RUN).log,poppy random start $(RUN))

sim-all: $(SIM_BINARY)
	@status=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory sim-verilator RUN=$$run || status=1; \
	  $(MAKE) --no-print-directory sim-poppy RUN=$$run || status=1; \
	done; \
	exit $$status

# ECO 1: the testbench of the patched copy that flow/eco.mk makes (make eco1-src), run from
# that copy so that its file list and cases are the ones read. Its counter runs preset
# counters through an RTL path, so this build defines COUNTER_PRESETS and runs on the RTL only.
ECO1_SIM_SRC    ?= $(BUILD_DIR)/eco1/src
ECO1_SIM_DIR    ?= $(BUILD_DIR)/eco1/sim
ECO1_SIM_RUNS   ?= $(SIM_RUNS) counter_clear counter_stop clear_resets
ECO1_SIM_BINARY := $(ECO1_SIM_DIR)/verilator/V$(SIM_TOP)
ECO1_SIM_LOGS    = $(abspath $(ECO1_SIM_DIR))

.PHONY: eco1-sim-build eco1-sim-verilator eco1-sim-poppy eco1-sim-poppy-random eco1-sim-all

eco1-sim-build: $(ECO1_SIM_BINARY)

$(ECO1_SIM_BINARY): $(ECO1_SIM_SRC)/.done
	@mkdir -p $(ECO1_SIM_DIR)
	cd $(ECO1_SIM_SRC) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) \
	  -DCOUNTER_PRESETS -Mdir $(ECO1_SIM_LOGS)/verilator -j $(SIM_THREADS) -f tb/files.f \
	  > $(ECO1_SIM_LOGS)/verilator_build.log 2>&1 || { tail -40 $(ECO1_SIM_LOGS)/verilator_build.log; exit 1; }

eco1-sim-verilator: $(ECO1_SIM_BINARY)
	cd $(ECO1_SIM_SRC) && $(abspath $(ECO1_SIM_BINARY)) +verilator+quiet $(SIM_PLUSARGS) \
	  > $(ECO1_SIM_LOGS)/verilator_$(RUN).log 2>&1 || true
	$(call sim_verdict,$(ECO1_SIM_LOGS)/verilator_$(RUN).log,eco1 verilator $(RUN))

eco1-sim-poppy: $(ECO1_SIM_SRC)/.done
	@mkdir -p $(ECO1_SIM_DIR)
	cd $(ECO1_SIM_SRC) && $(POPPY) sim -f tb/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  +define+COUNTER_PRESETS $(SIM_PLUSARGS) > $(ECO1_SIM_LOGS)/poppy_$(RUN).log 2>&1 || true
	$(call sim_verdict,$(ECO1_SIM_LOGS)/poppy_$(RUN).log,eco1 poppy $(RUN))

eco1-sim-poppy-random: $(ECO1_SIM_SRC)/.done
	@mkdir -p $(ECO1_SIM_DIR)
	cd $(ECO1_SIM_SRC) && $(POPPY) sim -f tb/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --two-state=random:$(SIM_SEED) --two-state-module $(SIM_DUT) +define+COUNTER_PRESETS \
	  $(SIM_PLUSARGS) > $(ECO1_SIM_LOGS)/poppy_random_$(RUN).log 2>&1 || true
	$(call sim_verdict,$(ECO1_SIM_LOGS)/poppy_random_$(RUN).log,eco1 poppy random start $(RUN))

eco1-sim-all: $(ECO1_SIM_BINARY)
	@status=0; \
	for run in $(ECO1_SIM_RUNS); do \
	  $(MAKE) --no-print-directory eco1-sim-verilator RUN=$$run || status=1; \
	  $(MAKE) --no-print-directory eco1-sim-poppy RUN=$$run || status=1; \
	done; \
	exit $$status

# ECO 1's surviving mutants (eco/eco1/mutants) against the counter_stop run, each on its own copy
# of the patched sources, with an unmutated copy as the control that must pass. A survivor is
# listed and does not fail the target; a patch that does not apply, a failed build, a crash or a
# time-out does.
ECO1_MUTANTS_DIR  ?= $(BUILD_DIR)/eco1-mutants
ECO1_MUTANTS      ?= $(sort $(wildcard eco/eco1/mutants/*.patch))
ECO1_MUTANTS_RUN  ?= counter_stop

.PHONY: eco1-mutants-counter-stop
eco1-mutants-counter-stop: $(ECO1_SIM_SRC)/.done
	VERILATOR=$(VERILATOR) POPPY=$(POPPY) SIM_TOP=$(SIM_TOP) SIM_PERIOD=$(SIM_PERIOD) SIM_SEED=$(SIM_SEED) \
	  SIM_THREADS=$(SIM_THREADS) $(TOOLS_DIR)/eco1_mutants.sh $(ECO1_SIM_SRC) $(ECO1_MUTANTS_DIR) \
	  $(ECO1_MUTANTS_RUN) $(ECO1_MUTANTS)
