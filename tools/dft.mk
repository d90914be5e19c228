# Scan shift runs on each level's netlist and the four-state reset run on the RTL, in Poppy.
# Included by the project's Makefile, or run alone with make -f tools/dft.mk; paths are from
# the project's root.

POPPY        ?= poppy
PYTHON       ?= python3
PLATFORM_DIR ?= /tmp/queanbeyan-ssd-kit/asap7

DFT_DIR     ?= build/dft
DFT_THREADS ?= 3

# netlists
DFT_ENGINE_NETLIST ?= build/ssd_engine/final.v
DFT_TOP_RESULTS    ?= build/ssd_top/results/asap7/ssd_top/base
# The top's newest netlist with stitched chains: its final netlist once routed, else the
# latest stage from placement on.
DFT_TOP_CANDIDATES  = $(wildcard build/ssd_top/final.v $(DFT_TOP_RESULTS)/[3-6]_*.v)

# cell models
# The kit's Verilog has RVT cells only, so every netlist copy is mapped onto RVT, which has the
# same function. The kit's flops and clock gates are replaced by tests/models.
DFT_CELLS       = $(PLATFORM_DIR)/verilog/stdcell
DFT_CELL_MODELS = $(foreach group,AO INVBUF OA SIMPLE,$(DFT_CELLS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(DFT_CELLS)/empty.v tests/models/asap7_scan_cells.v
DFT_ENGINE_MACROS = rtl/models/fakeregfile_64x64.v
DFT_TOP_MACROS    = rtl/models/fakeram_256x128.v rtl/models/fakeram7_256x32.v

DFT_SIM   = $(POPPY) sim --timescale 1ns/1ps --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)
DFT_CHAIN = $(PYTHON) tests/scan/chain_lengths.py
DFT_SCAN_BENCH  = tests/scan/scan_shift_tb.sv
DFT_RESET_BENCH = tests/reset/reset_x_tb.sv
DFT_RESET_ARGS ?=
DFT_RTL = $(shell grep '^rtl/' tb/files.f)

# A run passes only when the simulator exits 0 and the bench's last line is its pass line.
# $(1) run folder, $(2) log, $(3) pass line, $(4) name
define dft_verdict
	@test "$$(cat $(1)/status)" = 0 && tail -n 1 $(1)/$(2) | grep -qx '$(3)' \
	  || { grep -m 20 -E 'ERROR|error|wrong|unknown' $(1)/$(2); echo "$(4): FAIL"; exit 1; }
	@echo "$(4): PASS in $$(( $$(date +%s) - $$(cat $(1)/start) )) s"
endef

# Copy of a netlist on RVT cells, with the hash of what was read. The source is copied once and
# every later step reads the copy, because the flow may rewrite it meanwhile.
# $(1) source (a shell word), $(2) copy
define dft_snapshot
	@source=$(1); test -f "$$source" || { echo "no netlist $$source"; exit 1; }; \
	  mkdir -p $(dir $(2)); cp "$$source" $(2).read; \
	  echo "$$(sha256sum < $(2).read | cut -c1-16)  $$source  $$(date -r "$$source" '+%F %T')" > $(2).source; \
	  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(2).read > $(2); rm $(2).read; cat $(2).source
endef

.PHONY: dft-kit scan-shift-engine scan-shift-top scan-shift-die scan-shift-selftest reset-x reset-x-selftest

dft-kit:
	@test -d $(DFT_CELLS) || { echo "no cell models in $(DFT_CELLS): run make kit"; exit 1; }

scan-shift-engine: dft-kit
	@rm -rf $(DFT_DIR)/engine && mkdir -p $(DFT_DIR)/engine
	@date +%s > $(DFT_DIR)/engine/start
	$(call dft_snapshot,$(DFT_ENGINE_NETLIST),$(DFT_DIR)/engine/ssd_engine.v)
	$(DFT_CHAIN) $(DFT_DIR)/engine/ssd_engine.v --module ssd_engine --chains 8 \
	  --include $(DFT_DIR)/engine/chains.svh --report $(DFT_DIR)/engine/chains.txt
	$(DFT_SIM) -nospecify +incdir+$(DFT_DIR)/engine $(DFT_SCAN_BENCH) $(DFT_DIR)/engine/ssd_engine.v \
	  $(DFT_CELL_MODELS) $(DFT_ENGINE_MACROS) --top scan_shift_tb > $(DFT_DIR)/engine/shift.log 2>&1; \
	  echo $$? > $(DFT_DIR)/engine/status
	$(call dft_verdict,$(DFT_DIR)/engine,shift.log,SCAN SHIFT PASS,scan shift engine)

# The engines are wires here, so each chain counts the top's own flops.
scan-shift-top: dft-kit
	@test -n "$(DFT_TOP_CANDIDATES)" || { echo "the top has no placed netlist yet"; exit 1; }
	@rm -rf $(DFT_DIR)/top && mkdir -p $(DFT_DIR)/top
	@date +%s > $(DFT_DIR)/top/start
	$(call dft_snapshot,$$(ls -t $(DFT_TOP_CANDIDATES) | head -n 1),$(DFT_DIR)/top/ssd_top.v)
	$(DFT_CHAIN) $(DFT_DIR)/top/ssd_top.v --module ssd_top --chains 9 --bypass-engines \
	  --include $(DFT_DIR)/top/chains.svh --report $(DFT_DIR)/top/chains.txt
	$(DFT_SIM) -nospecify -DSCAN_TOP_LEVEL +incdir+$(DFT_DIR)/top $(DFT_SCAN_BENCH) $(DFT_DIR)/top/ssd_top.v \
	  tests/scan/engine_bypass.v $(DFT_CELL_MODELS) $(DFT_TOP_MACROS) --top scan_shift_tb \
	  > $(DFT_DIR)/top/shift.log 2>&1; \
	  echo $$? > $(DFT_DIR)/top/status
	$(call dft_verdict,$(DFT_DIR)/top,shift.log,SCAN SHIFT PASS,scan shift top)

# whole die: the top's netlist with the engine's in all four instances
scan-shift-die: dft-kit
	@test -n "$(DFT_TOP_CANDIDATES)" || { echo "the top has no placed netlist yet"; exit 1; }
	@rm -rf $(DFT_DIR)/die && mkdir -p $(DFT_DIR)/die
	@date +%s > $(DFT_DIR)/die/start
	$(call dft_snapshot,$$(ls -t $(DFT_TOP_CANDIDATES) | head -n 1),$(DFT_DIR)/die/ssd_top.v)
	$(call dft_snapshot,$(DFT_ENGINE_NETLIST),$(DFT_DIR)/die/ssd_engine.v)
	$(DFT_CHAIN) $(DFT_DIR)/die/ssd_top.v --module ssd_top --chains 9 --engine $(DFT_DIR)/die/ssd_engine.v \
	  --include $(DFT_DIR)/die/chains.svh --report $(DFT_DIR)/die/chains.txt
	$(DFT_SIM) -nospecify -DSCAN_TOP_LEVEL +incdir+$(DFT_DIR)/die $(DFT_SCAN_BENCH) $(DFT_DIR)/die/ssd_top.v \
	  $(DFT_DIR)/die/ssd_engine.v $(DFT_CELL_MODELS) $(DFT_TOP_MACROS) $(DFT_ENGINE_MACROS) --top scan_shift_tb \
	  > $(DFT_DIR)/die/shift.log 2>&1; \
	  echo $$? > $(DFT_DIR)/die/status
	$(call dft_verdict,$(DFT_DIR)/die,shift.log,SCAN SHIFT PASS,scan shift die)

# The engine copy with one scan input of chain 3 tied low runs with the intact netlist's chain
# lengths. It must fail on chain 3 and on no other chain.
DFT_CUT_CHAIN = 3
scan-shift-selftest: dft-kit
	@rm -rf $(DFT_DIR)/selftest && mkdir -p $(DFT_DIR)/selftest
	$(call dft_snapshot,$(DFT_ENGINE_NETLIST),$(DFT_DIR)/selftest/ssd_engine.v)
	$(DFT_CHAIN) $(DFT_DIR)/selftest/ssd_engine.v --module ssd_engine --chains 8 \
	  --include $(DFT_DIR)/selftest/chains.svh --report $(DFT_DIR)/selftest/chains.txt
	$(DFT_CHAIN) $(DFT_DIR)/selftest/ssd_engine.v --module ssd_engine --chains 8 \
	  --cut $(DFT_CUT_CHAIN) --cut-netlist $(DFT_DIR)/selftest/ssd_engine_cut.v
	@! cmp -s $(DFT_DIR)/selftest/ssd_engine.v $(DFT_DIR)/selftest/ssd_engine_cut.v || { echo "the cut changed nothing"; exit 1; }
	$(DFT_SIM) -nospecify +incdir+$(DFT_DIR)/selftest $(DFT_SCAN_BENCH) $(DFT_DIR)/selftest/ssd_engine_cut.v \
	  $(DFT_CELL_MODELS) $(DFT_ENGINE_MACROS) --top scan_shift_tb > $(DFT_DIR)/selftest/shift.log 2>&1; \
	  echo $$? > $(DFT_DIR)/selftest/shift.status
	@grep -E '^chain [0-9]+: [0-9]+ flops' $(DFT_DIR)/selftest/shift.log
	@test "$$(cat $(DFT_DIR)/selftest/shift.status)" != 0 || { echo "scan shift selftest: the cut chain passed"; exit 1; }
	@tail -n 1 $(DFT_DIR)/selftest/shift.log | grep -qx 'SCAN SHIFT FAIL' || { echo "scan shift selftest: no failure verdict"; exit 1; }
	@grep -qE '^chain $(DFT_CUT_CHAIN): .* [1-9][0-9]* wrong$$' $(DFT_DIR)/selftest/shift.log \
	  || { echo "scan shift selftest: chain $(DFT_CUT_CHAIN) was not caught"; exit 1; }
	@test "$$(grep -cE '^chain [0-9]+: .* [1-9][0-9]* wrong$$' $(DFT_DIR)/selftest/shift.log)" = 1 \
	  || { echo "scan shift selftest: chains other than $(DFT_CUT_CHAIN) failed"; exit 1; }
	@echo "scan shift selftest: PASS (the cut chain $(DFT_CUT_CHAIN) failed, the others passed)"

reset-x:
	@mkdir -p $(DFT_DIR)/reset
	@date +%s > $(DFT_DIR)/reset/start
	$(DFT_SIM) --seed 1 $(DFT_RTL) $(DFT_RESET_BENCH) --top reset_x_tb $(DFT_RESET_ARGS) > $(DFT_DIR)/reset/reset_x.log 2>&1; \
	  echo $$? > $(DFT_DIR)/reset/status
	$(call dft_verdict,$(DFT_DIR)/reset,reset_x.log,RESET X PASS,reset x)

# Two bad inputs: a run that checks from the first edge, while reset is still on its way, and
# an RTL copy whose queue occupancy has no reset, which leaves alert_valid unknown.
DFT_PLANTED = $(DFT_DIR)/reset_planted
reset-x-selftest:
	@rm -rf $(DFT_PLANTED) && mkdir -p $(DFT_PLANTED)
	$(DFT_SIM) --seed 1 $(DFT_RTL) $(DFT_RESET_BENCH) --top reset_x_tb +check_from=1 \
	  > $(DFT_PLANTED)/early.log 2>&1; echo $$? > $(DFT_PLANTED)/early.status
	@test "$$(cat $(DFT_PLANTED)/early.status)" != 0 && tail -n 1 $(DFT_PLANTED)/early.log | grep -qx 'RESET X FAIL' \
	  || { echo "reset x selftest: the check from edge 1 passed"; exit 1; }
	cp -r rtl $(DFT_PLANTED)/rtl
	sed -i "/^ *occupancy <= 4'd0;$$/d" $(DFT_PLANTED)/rtl/ssd_queue.v
	@! cmp -s rtl/ssd_queue.v $(DFT_PLANTED)/rtl/ssd_queue.v || { echo "reset x selftest: the plant changed nothing"; exit 1; }
	$(DFT_SIM) --seed 1 $(addprefix $(DFT_PLANTED)/,$(DFT_RTL)) $(DFT_RESET_BENCH) --top reset_x_tb \
	  > $(DFT_PLANTED)/planted.log 2>&1; echo $$? > $(DFT_PLANTED)/planted.status
	@test "$$(cat $(DFT_PLANTED)/planted.status)" != 0 && tail -n 1 $(DFT_PLANTED)/planted.log | grep -qx 'RESET X FAIL' \
	  || { echo "reset x selftest: the planted RTL passed"; exit 1; }
	@grep -q '^alert_valid unknown' $(DFT_PLANTED)/planted.log || { echo "reset x selftest: alert_valid was not caught"; exit 1; }
	@echo "reset x selftest: PASS (both bad runs failed)"
