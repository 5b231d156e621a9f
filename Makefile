# Chinchilla-MPIC build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

RTL := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*))
PART_SDC := constraints/mpic_part.sdc
TOP_SDC := constraints/mpic_top.sdc

# Lane parameter overrides for a trial synthesis, empty for the design itself
PART_PARAMETERS :=
TOP_PARAMETERS :=

# The clock gate wrapper instantiates a kit cell, so the RTL is read with the kit's model of it.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := tb/mpic_tb.sv $(sort $(wildcard tb/models/*.v)) $(RTL) $(CELL_MODELS)
BENCH_RUNS := workload gaps rare offsets_min offsets_max half concentrate phase_step sym_reset apb_reset min_resets

include tools/tools.mk

.PHONY: cases model-test lint bench bench-verilator sim-bench synth-part synth-top equiv-part equiv-part-placed \
	floorplan-part place-part views-part floorplan-top place-top floorplan-check signoff-ci early ci

# Model
cases:
	python3 model/cases.py

model-test:
	@test -n "$(wildcard model/test_*.py)" || { echo "no model tests (model/test_*.py)" >&2; exit 1; }
	python3 -m unittest discover -s model -p 'test_*.py'

# Lint
build/lint/kit.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "%s"\n' '$(CELL_MODELS)' > $@

# The kit's cell model has timing blocks that Verilator skips and a timescale that the RTL lacks.
lint: build/lint/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module mpic_top build/lint/kit.vlt \
	    $(RTL) $(sort $(wildcard tb/models/*.v)) $(CELL_MODELS)

# Bench
bench: bench-verilator sim-bench

build/bench/verilator/Vmpic_tb: $(BENCH_FILES) build/lint/kit.vlt
	mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module mpic_tb -Mdir $(@D) \
	    build/lint/kit.vlt $(BENCH_FILES) > build/bench/verilator.log 2>&1 \
	    || { tail -30 build/bench/verilator.log; exit 1; }

bench-verilator: build/bench/verilator/Vmpic_tb
	@failed=0; for run in $(BENCH_RUNS); do \
	    $< +test=$$run > build/bench/$$run.log 2>&1 && grep -q "BENCH PASS" build/bench/$$run.log \
	        && echo "pass $$run" || { echo "FAIL $$run"; failed=1; }; \
	done; exit $$failed

# Synthesis
synth-part: $(PART_NETLIST)

synth-top: $(TOP_NETLIST)

# Equivalence
equiv-part: $(EQ_DIR)/mpic_part/result.txt

equiv-part-placed: $(EQ_DIR)/mpic_part_placed/result.txt

# Sign-off checks for every landing
signoff-ci:
	signoff run signoff/mpic_top.toml --only lock,design,bench
	signoff run signoff/mpic_part.toml --only lock,design,bench

early: place-part synth-top
	signoff run signoff/mpic_part.toml --early $(PART_PLACED_DEF)
	signoff run signoff/mpic_top.toml --early $(TOP_NETLIST)

ci: signoff-ci place-part equiv-part-placed early floorplan-check
