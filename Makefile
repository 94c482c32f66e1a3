# ============================================================================
# Makefile : test, implementation and model-checking targets
# ============================================================================
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

JOBS ?= $(shell nproc)
CI   := build/ci
TOP  := build/top
FULL := build/full
STEP := flow/step.sh $(CI)

# unit testbenches, each tb/unit/NAME/run.sh; one that is not there fails
UNITS := capture core host link supervisor speed_bridge
UNITS += $(filter-out $(UNITS),$(notdir $(wildcard tb/unit/*)))

# top-level scenarios, each tests/cases/top/NAME/scenario, the longest first
CASES := window_rate window_rate_no_refusals window_check window_check_short_depth window_reset losses layers_reload layers_reset link_hold regmap sync_latency adc_config trace_reject_reset usb_rate layers_two smoke disturbances same_pulse config_change
CASES += $(filter-out $(CASES) full_% netlist_%,$(notdir $(patsubst %/scenario,%,$(wildcard tests/cases/top/*/scenario))))

# Simulator and wrapper-cell pair of each scenario in CI, the longest first.
# A scenario with resets, library writes in traffic or trace reads runs with
# the behavioral cells, whose unknown SRAM words reach the checks (X in
# Icarus, a poison word in Verilator), and so does playback, whose played
# words would show the same way if the window played one never written.
# smoke runs in all four pairs.  A
# scenario in no list runs in Icarus with the behavioral cells and in
# Verilator with the FPGA cells, the two pairs of every scenario in make full.
ICARUS_BEHAV    := losses host_resync layers_reset layers_reload trace_reject_reset usb_corner \
                   reset_host_command reset_host play_reset_host
VERILATOR_BEHAV := window_check window_check_short_depth window_reset link_hold config_change adc_config reset_core \
                   regmap sync_latency trace_conditions usb_rate disturbances regmap_reset host_program window_read \
                   reset_sys_arm bitclock_stop regmap_timed play_resets play_handover playback
VERILATOR_FPGA  := window_rate window_rate_no_refusals same_pulse usb_rate_no_refusals layers_two
UNPAIRED        := $(filter-out smoke $(ICARUS_BEHAV) $(VERILATOR_BEHAV) $(VERILATOR_FPGA),$(CASES))

CI_RUNS := $(addprefix icarus-behav-,$(ICARUS_BEHAV) $(UNPAIRED) smoke) icarus-fpga-smoke \
           $(addprefix verilator-behav-,$(VERILATOR_BEHAV) smoke) \
           $(addprefix verilator-fpga-,$(UNPAIRED) $(VERILATOR_FPGA) smoke)

# Active rows of the fault table, each planted in a step of its own.  A row
# checked by the host unit or a top-level run takes minutes, because that
# check runs all of its cases or the whole scenario.
PLANTS     := $(addprefix plant-,$(shell python3 tests/mutation/run.py --list 2> /dev/null))
LONG_ROWS  := $(addprefix plant-,$(shell python3 tests/mutation/run.py --list --check tb/unit/host/run.sh \
                                         --check "flow/top_sim.sh icarus fpga smoke" --check tb/unit/supervisor/run.sh 2> /dev/null))
LONG_STEPS := synth unit-host unit-core $(LONG_ROWS) unit-capture-short unit-capture protocol rdc-selftest

# make -j starts the goals in list order and passes over a goal whose
# prerequisites have not ended until its next pass through the list.  The
# builds and the longest steps therefore come first, then the Icarus runs,
# which wait for the model, then the Verilator runs, which the list reaches
# about when their builds end, and the short checks last.
TEST_STEPS := model-build build-icarus-behav build-icarus-fpga build-verilator-behav build-verilator-fpga \
              $(LONG_STEPS) $(filter-out $(LONG_STEPS),$(PLANTS)) \
              tb-selftest $(filter icarus-%,$(CI_RUNS)) \
              tb-selftest-verilator $(filter verilator-%,$(CI_RUNS)) \
              fourstate fourstate-selftest flow-selftest model-selftest model-tests library \
              $(filter-out $(LONG_STEPS),$(UNITS:%=unit-%)) unit-status_cdc-stopped \
              lint chip-rules host-tests constraints hold-selftest txe-selftest regions-selftest \
              mutation-selftest coverage-selftest \
              pack rdc-check mutation

.PHONY: test print-steps model full impl pnr ioring coverage netlist clean $(TEST_STEPS:%=step-%)

# ============================================================================
# test
# ============================================================================
test:
	rm -rf $(CI) && mkdir -p $(CI)
	$(MAKE) --no-print-directory -k -j$(JOBS) $(TEST_STEPS:%=step-%) || true
	flow/summary.sh $(CI) $(TEST_STEPS)

print-steps:
	@echo $(TEST_STEPS)

# checks of the flow itself and of the chip rules
step-flow-selftest: step-model-build
	$(STEP) flow-selftest 600 flow/selftest.sh

step-tb-selftest: step-model-build
	$(STEP) tb-selftest 1500 flow/tb_selftest.sh

# the read of an unwritten word once more, on the Verilator build of the behavioral set
step-tb-selftest-verilator: step-model-build step-build-verilator-behav
	$(STEP) tb-selftest-verilator 300 flow/tb_selftest.sh verilator

step-chip-rules:
	$(STEP) chip-rules 300 flow/chip_rules.sh

step-lint:
	$(STEP) lint 900 flow/lint.sh

# bit-exact model
step-model-build:
	$(STEP) model-build 600 $(MAKE) -C model

step-model-selftest: step-model-build
	$(STEP) model-selftest 900 model/selftest.sh

step-model-tests: step-model-build
	$(STEP) model-tests 900 tests/model/run.sh

step-library: step-model-build
	$(STEP) library 120 flow/library_check.sh

# host program; the window tests run petmodel
step-host-tests: step-model-build
	$(STEP) host-tests 300 python3 -m pytest -q -p no:cacheprovider host/tests

# unit testbenches
$(UNITS:%=step-unit-%): step-unit-%:
	$(STEP) unit-$* 2700 tb/unit/$*/run.sh

# top-level testbench: one build per simulator and wrapper-cell set
step-build-icarus-fpga step-build-icarus-behav step-build-verilator-fpga step-build-verilator-behav: step-build-%:
	$(STEP) build-$* 1500 flow/top_sim.sh build $(subst -, ,$*)

$(patsubst %,step-%,$(filter icarus-behav-%,$(CI_RUNS))): step-icarus-behav-%: step-build-icarus-behav step-model-build
	$(STEP) icarus-behav-$* 2700 flow/top_sim.sh run icarus behav $*

$(patsubst %,step-%,$(filter icarus-fpga-%,$(CI_RUNS))): step-icarus-fpga-%: step-build-icarus-fpga step-model-build
	$(STEP) icarus-fpga-$* 2700 flow/top_sim.sh run icarus fpga $*

$(patsubst %,step-%,$(filter verilator-behav-%,$(CI_RUNS))): step-verilator-behav-%: step-build-verilator-behav step-model-build
	$(STEP) verilator-behav-$* 2700 flow/top_sim.sh run verilator behav $*

$(patsubst %,step-%,$(filter verilator-fpga-%,$(CI_RUNS))): step-verilator-fpga-%: step-build-verilator-fpga step-model-build
	$(STEP) verilator-fpga-$* 2700 flow/top_sim.sh run verilator fpga $*

# synthesis and packing with the board constraints
step-synth:
	$(STEP) synth 1800 flow/synth.sh $(TOP)/synth

step-pack: step-synth
	$(STEP) pack 900 flow/pack.sh $(TOP)/synth/pet_proto_top.json $(TOP)/pack

# reset-domain crossings of the synthesized netlist against the clock plan,
# and the check's own planted designs
step-rdc-check: step-synth
	$(STEP) rdc-check 600 flow/rdc_check.sh $(TOP)/synth/pet_proto_top.json $(TOP)/rdc

# Murphi models of the register queues and the gray FIFO cell with their
# mutants; the bridge ownership model, unchanged by the cell, runs in make full
step-protocol:
	$(STEP) protocol 1800 env MODEL_SKIP='bridge.*' protocol/run_models.sh $(CI)/protocol

step-rdc-selftest:
	$(STEP) rdc-selftest 600 flow/rdc_check_selftest.sh $(CI)/rdc-selftest

# board constraints against the pin plan
step-constraints:
	$(STEP) constraints 120 flow/constraints_check.py

# hold check of routed logs, against a probe that must fail on a fabric clock
step-hold-selftest:
	$(STEP) hold-selftest 300 flow/hold_check.sh selftest $(CI)/hold

# TXE# path check after routing, on a small design with and without plants
step-txe-selftest:
	$(STEP) txe-selftest 600 flow/txe_check_selftest.sh $(CI)/txe

# region script and check of place and route, on a small probe
step-regions-selftest:
	$(STEP) regions-selftest 300 flow/regions_selftest.sh $(CI)/regions

step-mutation-selftest:
	$(STEP) mutation-selftest 300 tests/mutation/selftest.sh

# Each planted fault runs in its own copy from the start.  The mutation step
# then sets every row against the unchanged run of its check, which is the
# result of the step that runs the same command on the same tree.
$(PLANTS:%=step-%): step-plant-%:
	$(STEP) plant-$* 3000 tests/mutation/run.sh --plant $* --results $(CI)/plants

step-unit-capture-short:
	$(STEP) unit-capture-short 2700 tb/unit/capture/run.sh short

# the 0.5 us bound of CAPTURE_A/B bits 7:0 kept through stopped cap clocks
step-unit-status_cdc-stopped:
	$(STEP) unit-status_cdc-stopped 600 tb/unit/status_cdc/run.sh stopped

# the window unit with its listed misses accepted, the baseline of its planted faults
step-mutation: $(PLANTS:%=step-%) $(UNITS:%=step-unit-%) step-unit-capture-short step-constraints \
               step-icarus-fpga-smoke
	$(STEP) mutation 300 tests/mutation/run.sh --collect --results $(CI)/plants --baselines-from $(CI)

# coverage check on planted reports, and the four-state run with its planted X
step-coverage-selftest:
	$(STEP) coverage-selftest 120 flow/coverage.sh selftest $(CI)/coverage

step-fourstate: step-model-build
	$(STEP) fourstate 600 flow/fourstate.sh run $(CI)/fourstate

step-fourstate-selftest: step-model-build
	$(STEP) fourstate-selftest 600 flow/fourstate.sh selftest $(CI)/fourstate-selftest

# ============================================================================
# implementation and long runs, outside CI
# ============================================================================
SEEDS  := 1 2 3 4
CLOCKS := clk_sys,clk_core,clk_link,clk_host,clk_sup,clk_cap_l,clk_cap_r

pnr:
	flow/synth.sh $(TOP)/synth
	flow/pnr.sh $(TOP)/synth/pet_proto_top.json $(TOP)/pnr 1
	flow/report.py --require $(CLOCKS) $(TOP)/pnr/report.json

# coverage and the netlist run go beside the seeds and the full-length runs;
# the model is built first, because all three build it otherwise at once
full:
	mkdir -p $(dir $(FULL))
	$(MAKE) -C model
	flow/coverage.sh run $(FULL)_coverage > $(FULL)_coverage.log 2>&1 & coverage=$$!; \
	flow/netlist_sim.sh netlist_smoke $(FULL)_netlist > $(FULL)_netlist.log 2>&1 & netlist=$$!; \
	status=0; \
	flow/full.sh $(FULL) $(SEEDS) || status=1; \
	wait $$coverage && echo "full: coverage pass" || { echo "full: coverage FAIL, see $(FULL)_coverage.log"; status=1; }; \
	wait $$netlist && echo "full: netlist smoke pass" || { echo "full: netlist smoke FAIL, see $(FULL)_netlist.log"; status=1; }; \
	exit $$status

# synthesis and the seeds with their reports alone, without the long runs
impl:
	FULL_SCOPE=implementation flow/full.sh $(FULL)_impl $(SEEDS)

coverage:
	flow/coverage.sh run build/coverage

netlist:
	flow/netlist_sim.sh netlist_smoke build/netlist

model:
	$(MAKE) -C protocol

ioring:
	flow/ioring/run.sh

clean:
	rm -rf $(CI) $(TOP) $(FULL) $(FULL)_coverage $(FULL)_netlist build/coverage build/netlist
