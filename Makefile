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
CASES := losses layers_reload layers_reset link_hold regmap sync_latency adc_config trace_reject_reset usb_rate layers_two smoke disturbances same_pulse config_change
CASES += $(filter-out $(CASES) full_% netlist_%,$(notdir $(patsubst %/scenario,%,$(wildcard tests/cases/top/*/scenario))))

# Steps that wait for the model start in this order once it is built, so the
# longest of them come first.
TEST_STEPS := flow-selftest tb-selftest mutation chip-rules lint \
              model-build model-selftest model-tests library host-tests \
              $(UNITS:%=unit-%) \
              build-icarus-fpga build-icarus-behav build-verilator-fpga build-verilator-behav \
              $(CASES:%=icarus-behav-%) icarus-fpga-smoke \
              $(CASES:%=verilator-fpga-%) verilator-behav-smoke \
              synth pack constraints hold-selftest txe-selftest regions-selftest mutation-selftest \
              coverage-selftest fourstate fourstate-selftest

.PHONY: test print-steps model full pnr ioring coverage netlist clean $(TEST_STEPS:%=step-%)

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

# host program encoder and decoder
step-host-tests:
	$(STEP) host-tests 300 python3 -m pytest -q -p no:cacheprovider host/tests

# unit testbenches
$(UNITS:%=step-unit-%): step-unit-%:
	$(STEP) unit-$* 2700 tb/unit/$*/run.sh

# top-level testbench: one build per simulator and wrapper-cell set
step-build-icarus-fpga step-build-icarus-behav step-build-verilator-fpga step-build-verilator-behav: step-build-%:
	$(STEP) build-$* 1500 flow/top_sim.sh build $(subst -, ,$*)

$(CASES:%=step-icarus-fpga-%): step-icarus-fpga-%: step-build-icarus-fpga step-model-build
	$(STEP) icarus-fpga-$* 2700 flow/top_sim.sh run icarus fpga $*

$(CASES:%=step-icarus-behav-%): step-icarus-behav-%: step-build-icarus-behav step-model-build
	$(STEP) icarus-behav-$* 2700 flow/top_sim.sh run icarus behav $*

$(CASES:%=step-verilator-fpga-%): step-verilator-fpga-%: step-build-verilator-fpga step-model-build
	$(STEP) verilator-fpga-$* 2700 flow/top_sim.sh run verilator fpga $*

$(CASES:%=step-verilator-behav-%): step-verilator-behav-%: step-build-verilator-behav step-model-build
	$(STEP) verilator-behav-$* 2700 flow/top_sim.sh run verilator behav $*

# synthesis and packing with the board constraints
step-synth:
	$(STEP) synth 1800 flow/synth.sh $(TOP)/synth

step-pack: step-synth
	$(STEP) pack 900 flow/pack.sh $(TOP)/synth/pet_proto_top.json $(TOP)/pack

# board constraints against the pin plan, and the planted faults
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

# The unit and constraints checks of the fault table take their unchanged
# run from their own steps, which run the same command on the same tree.
step-mutation: step-model-build $(UNITS:%=step-unit-%) step-constraints
	$(STEP) mutation 1800 tests/mutation/run.sh --baselines-from $(CI)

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
