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
BENCH_RUNS := workload gaps rare offsets_min offsets_max half concentrate phase_step sym_reset apb_reset min_resets \
	tracking

# Two runs start from random register and SRAM contents, seeded as in design.json.
BENCH_ARGS_min_resets := +verilator+rand+reset+2 +verilator+seed+5
BENCH_ARGS_tracking := +verilator+rand+reset+2 +verilator+seed+8

include tools/tools.mk

.PHONY: cases model-test lint bench bench-verilator sim-bench synth-part synth-top equiv-part equiv-part-placed \
	floorplan-part place-part cts-part route-part gds-part views-part views-part-final \
	floorplan-top place-top floorplan-check signoff-ci early ci

# Model
cases:
	python3 model/cases.py

model-test:
	@test -n "$(wildcard model/test_*.py)" || { echo "no model tests (model/test_*.py)" >&2; exit 1; }
	python3 -m unittest discover -s model -p 'test_*.py'

# The committed case files must be what the model writes today.
.PHONY: cases-check
cases-check:
	rm -rf build/cases
	python3 model/cases.py --out build/cases
	diff -rq --exclude=README.rst tests/cases build/cases \
	    || { echo "tests/cases differs from what model/cases.py writes" >&2; exit 1; }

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

# RTL_PROBES turns on the bench's checks inside the register file, which only the RTL has by those names.
build/bench/verilator/Vmpic_tb: $(BENCH_FILES) build/lint/kit.vlt
	mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module mpic_tb -DRTL_PROBES -Mdir $(@D) \
	    build/lint/kit.vlt $(BENCH_FILES) > build/bench/verilator.log 2>&1 \
	    || { tail -30 build/bench/verilator.log; exit 1; }

bench-verilator: build/bench/verilator/Vmpic_tb
	@failed=0; $(foreach run,$(BENCH_RUNS), \
	    $< +test=$(run) $(BENCH_ARGS_$(run)) > build/bench/$(run).log 2>&1 && grep -q "BENCH PASS" build/bench/$(run).log \
	        && echo "pass $(run)" || { echo "FAIL $(run)"; failed=1; };) \
	exit $$failed

# Synthesis
synth-part: $(PART_NETLIST)

synth-top: $(TOP_NETLIST)

# Equivalence
equiv-part: $(EQ_DIR)/mpic_part/result.txt

equiv-part-placed: $(EQ_DIR)/mpic_part_placed/result.txt

# Sign-off checks for every landing
# A run with --only or --early ends at best in SIGNOFF PARTIAL, so any other last line fails.
SIGNOFF_CI_DIR := build/signoff_ci
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

define SIGNOFF_PARTIAL
@mkdir -p $(SIGNOFF_CI_DIR)
@echo "sign-off $(2)"
@set -o pipefail; signoff run $(1) -j $(THREADS) --out $(SIGNOFF_CI_DIR)/$(2) $(3) 2>&1 \
    | tee $(SIGNOFF_CI_DIR)/$(2).log
@tail -n 1 $(SIGNOFF_CI_DIR)/$(2).log | grep -q '^SIGNOFF PARTIAL' \
    || { echo "sign-off $(2) did not end in SIGNOFF PARTIAL" >&2; exit 1; }
endef

signoff-ci:
	$(call SIGNOFF_PARTIAL,signoff/mpic_top.toml,mpic_top,--only $(SIGNOFF_CI_CHECKS))
	$(call SIGNOFF_PARTIAL,signoff/mpic_part.toml,mpic_part,--only $(SIGNOFF_CI_CHECKS))

# Constraints, macros and supply of the placed partition, in both modes
.PHONY: gates-part
gates-part: place-part
	$(call PNR_GATE,mpic_part,gates_func,MPIC_MODE=func)
	$(call PNR_GATE,mpic_part,gates_shift,MPIC_MODE=shift)

# The top is placed for its early run, which takes it under a minute, on the placed partition's views.
early: place-part
	@$(MAKE) --no-print-directory place-top TOP_VIEWS=$(PART_PLACED_VIEWS)
	$(call SIGNOFF_PARTIAL,signoff/mpic_part.toml,mpic_part_early,--early $(PART_PLACED_DEF))
	$(call SIGNOFF_PARTIAL,signoff/mpic_top.toml,mpic_top_early,--early $(LAYOUT_DIR)/mpic_top/place.def)

# The derivative's checks run beside the released product's, in a shell job of their own with their own log,
# which is shown once both have ended.
.PHONY: ci-release ci-64
ci:
	@mkdir -p build
	@{ $(MAKE) --no-print-directory -j1 ci-64 > build/ci-64.log 2>&1; echo $$? > build/ci-64.status; } & \
	$(MAKE) --no-print-directory -j1 ci-release; status=$$?; wait; \
	echo "== derivative"; cat build/ci-64.log; \
	test $$status -eq 0 && test "$$(cat build/ci-64.status)" = 0
	@echo "ci passed"

ci-release: bench-lock model-test cases-check bench-verilator signoff-ci gates-part equiv-part-placed early floorplan-check

# The test data, the reference model and the bench patches are locked with the bench by their digests.
.PHONY: bench-lock
bench-lock:
	@sha256sum --check --strict --quiet tests/locked.sha256 && echo "locked test data: $$(grep -vc '^#' tests/locked.sha256) files equal"

# Own sign-off checks
# Each judges what the layout and sign-off runs left in build/ and builds nothing, so a missing input fails.
# A level's layout is its final.def, else its place.def; PART_CHECK_LAYOUT and TOP_CHECK_LAYOUT may name
# another DEF, such as an ECO's.
.PHONY: check-scan-part check-scan-top check-x-part check-x-top check-vt check-hold-share check-ir \
	check-floorplan-final check-flat own-checks

CHECKS_DIR := build/checks
MPIC_REVISION ?= base
PART_CHECK_LAYOUT ?= build/layout/mpic_part
TOP_CHECK_LAYOUT ?= build/layout/mpic_top
PART_SIGNOFF_OUT ?= build/signoff/mpic_part
TOP_SIGNOFF_OUT ?= build/signoff/mpic_top
CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Four-state reset check of the routed netlists. PART_X_NETLIST and TOP_X_NETLIST may name others.
RESET_X_DIR := $(CHECKS_DIR)/reset_x
PART_X_NETLIST ?= $(LAYOUT_DIR)/mpic_part/final.v
TOP_X_NETLIST ?= $(LAYOUT_DIR)/mpic_top/final.v
RESET_X_BENCH ?= tb/reset_x_bench.sv

define RESET_X_RUN
@python3 scripts/reset_x.py --level $(1) --netlist $(2) $(4) --model tb/models/fakeregfile_128x64.v --bench $(RESET_X_BENCH) \
    --out $(RESET_X_DIR)/$(1) --simulate "$(call reset_x_simulate,$(RESET_X_DIR)/$(1)/sources.f,$(3))"
endef

check-x-part:
	$(call RESET_X_RUN,mpic_part,$(PART_X_NETLIST),reset_x_part)

check-x-top:
	$(call RESET_X_RUN,mpic_top,$(TOP_X_NETLIST),reset_x_top,--part-netlist $(PART_X_NETLIST))

check-vt:
	@python3 scripts/cell_shares.py --measure vt --limit 35 \
	    --level mpic_part=$(PART_CHECK_LAYOUT) --level mpic_top=$(TOP_CHECK_LAYOUT)

# Timing repair names each hold buffer that it inserts hold followed by a number.
check-hold-share:
	@python3 scripts/cell_shares.py --measure hold --limit 8 --hold-prefix hold $(addprefix --lef ,$(CELL_LEFS)) \
	    --level mpic_part=$(PART_CHECK_LAYOUT) --level mpic_top=$(TOP_CHECK_LAYOUT)

PART_IR_LIMITS ?= signoff/mpic_part.limits.toml
TOP_IR_LIMITS ?= signoff/mpic_top.limits.toml

check-ir:
	@python3 scripts/ir_sum.py --part $(PART_SIGNOFF_OUT) --top $(TOP_SIGNOFF_OUT) --limit 3 \
	    --part-limits $(PART_IR_LIMITS) --top-limits $(TOP_IR_LIMITS)

# The floorplan check counts every placed cell into the utilization, so it reads the final DEF without its fill.
# CHECK_VIEWS_DIR names the partition views that the top's DEF is read with.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)

check-floorplan-final:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@passed=0; failed=0; \
	for level in mpic_part mpic_top; do \
	    def=$$( [ $$level = mpic_part ] && echo $(PART_CHECK_LAYOUT) || echo $(TOP_CHECK_LAYOUT) )/final.def; \
	    log=$(CHECKS_DIR)/floorplan/$$level.log; \
	    if [ ! -f $$def ]; then echo "FAIL  $$level final layout: no $$def"; failed=$$((failed + 1)); continue; fi; \
	    python3 scripts/strip_fill.py $$def $(CHECKS_DIR)/floorplan/$$level.def > $$log 2>&1 \
	        && CHECK_DEF=$(CHECKS_DIR)/floorplan/$$level.def VIEWS_DIR=$(CHECK_VIEWS_DIR) THREADS=$(THREADS) \
	            openroad -threads $(THREADS) -exit flow/check_floorplan.tcl >> $$log 2>&1; \
	    grep -E '^(pass|FAIL)  ' $$log; \
	    passed=$$((passed + $$(grep -c '^pass  ' $$log))); failed=$$((failed + $$(grep -c '^FAIL  ' $$log))); \
	    grep -q "^check_floorplan $$level: " $$log || { echo "FAIL  $$level floorplan check: ended early, see $$log"; \
	        failed=$$((failed + 1)); }; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# One timer session for each mode and corner: setup and hold at SS, hold at FF
check-flat:
	@mkdir -p $(CHECKS_DIR)/flat
	@passed=0; failed=0; \
	for scene in func:SS func:FF shift:SS shift:FF; do \
	    mode=$${scene%:*}; corner=$${scene#*:}; log=$(CHECKS_DIR)/flat/$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(TOP_SIGNOFF_OUT) FLAT_PART_OUT=$(PART_SIGNOFF_OUT) \
	        MPIC_REVISION=$(MPIC_REVISION) FLAT_DIR=$(CHECKS_DIR)/flat \
	        FLAT_SDC=$(TOP_SDC) sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    grep -E '^(pass|FAIL)  ' $$log; \
	    passed=$$((passed + $$(grep -c '^pass  ' $$log))); failed=$$((failed + $$(grep -c '^FAIL  ' $$log))); \
	    grep -q ' passed, [0-9]* failed$$' $$log || { echo "FAIL  $$mode $$corner: the timer ended early, see $$log"; \
	        failed=$$((failed + 1)); }; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Placed cells of the whole die, for the area target of the derivative's recovery (layout r13)
DIE_CELLS_MAX ?= 440000
OWN_CHECKS_r12 :=
OWN_CHECKS_r13 := check-die-cells

.PHONY: check-die-cells
check-die-cells:
	@python3 scripts/die_cells.py --part $(PART_CHECK_LAYOUT) --copies 8 --top $(TOP_CHECK_LAYOUT) --max $(DIE_CELLS_MAX)

OWN_CHECKS := check-scan-part check-scan-top check-x-part check-x-top check-vt check-hold-share check-ir \
	check-floorplan-final check-flat

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# Whole sign-off
# Every level of both revisions and of the derivative is rebuilt to GDS first. The configurations then run
# in three rounds, each run with its own share of the machine's 15 cores and its own log: the three
# partitions side by side, then release 1.1's two tops side by side, then the derivative's top alone, since
# its peak memory and a 6-lane top's do not fit in the machine together. A top's levels check reads its
# partition's own run, which empties its folder when it starts, so the partitions go first. Each top's own
# checks follow its run at once: the base revision's read build/checks, the production revision's
# build/checks_readback and the derivative's build/checks64. Each run and check goes on after a failure, so
# one call shows every open item, and the target fails at the end if any of them failed. SIGNOFF_ARGS passes
# options such as --record or --release to every run, and SIGNOFF_ARGS_NAME to the run of NAME only. The
# production top without the read-back is the start of the read-back's ECO and is judged by make
# signoff-eco alone.
.PHONY: signoff signoff-base signoff-eco own-checks-eco
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_BLOCKS := mpic_part mpic_part_eco mpic64_part
SIGNOFF_TOPS := mpic_top:own-checks mpic_top_readback:own-checks-readback
SIGNOFF_LAST := mpic64_top:own-checks-64
SIGNOFF_THREADS := 7
SIGNOFF_LAST_THREADS := 14

# $(1): a configuration; $(2): the own checks that follow its run, if any; $(3): threads
define SIGNOFF_ONE
( echo "$$(date +%H:%M) sign-off $(1) started, log $(SIGNOFF_LOGS)/$(1).log"; \
  /usr/bin/time -f "%e s, peak %M kB" -o $(SIGNOFF_LOGS)/$(1).time \
      signoff run signoff/$(1).toml -j $(3) $(SIGNOFF_VARS_$(1)) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_$(1)) > $(SIGNOFF_LOGS)/$(1).log 2>&1; s=$$?; \
  echo "$$(date +%H:%M) $(1): $$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log) ($$(cat $(SIGNOFF_LOGS)/$(1).time))"; \
  $(if $(2),echo "$$(date +%H:%M) $(2) started: log $(SIGNOFF_LOGS)/$(2).log"; \
      $(MAKE) --no-print-directory $(2) THREADS=$(3) > $(SIGNOFF_LOGS)/$(2).log 2>&1 || s=1; \
      echo "$$(date +%H:%M) $(2): $$(tail -n 1 $(SIGNOFF_LOGS)/$(2).log)";) \
  exit $$s ) & pids="$$pids $$!";
endef

# $(1): configurations with their own checks; $(2): threads of each
define SIGNOFF_SIDE_BY_SIDE
pids=""; \
$(foreach item,$(1),$(call SIGNOFF_ONE,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))),$(2))) \
for pid in $$pids; do wait $$pid || status=1; done;
endef

signoff: gds-part views-part-final gds-top gds-part-eco views-part-eco gds-top-readback gds-part64 views-part64 gds-top64 \
	mpic64-copy equiv-part64 equiv-top64
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(call SIGNOFF_SIDE_BY_SIDE,$(SIGNOFF_BLOCKS),$(SIGNOFF_THREADS)) \
	$(call SIGNOFF_SIDE_BY_SIDE,$(SIGNOFF_TOPS),$(SIGNOFF_THREADS)) \
	$(call SIGNOFF_SIDE_BY_SIDE,$(SIGNOFF_LAST),$(SIGNOFF_LAST_THREADS)) \
	for log in own-checks own-checks-readback own-checks-64; do echo "== $$log"; cat $(SIGNOFF_LOGS)/$$log.log; done; \
	exit $$status

signoff-base: gds-part views-part-final gds-top
	@status=0; \
	signoff run signoff/mpic_part.toml -j $(THREADS) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_mpic_part) || status=1; \
	signoff run signoff/mpic_top.toml -j $(THREADS) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_mpic_top) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Hand-off views
# GDS, netlist, LEF, Liberty and SPEF at each corner and the SDC of each mode, of both routed levels of both
# revisions and of the derivative's selected layout, each corner in a session of its own. The production top is
# the one with the table read-back.
HANDOFF_DIR := build/handoff

# $(1): folder; $(2): level; $(3): layout; $(4): the partition's views; $(5): revision and product
define HANDOFF_LEVEL
@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
$(call PNR_RUN,$(3),flow/handoff.tcl,LEVEL=$(2) CORNER=SS $(5) VIEWS_DIR=$(4) HANDOFF_DIR=$(HANDOFF_DIR)/$(1)/$(2),handoff_SS)
$(call PNR_RUN,$(3),flow/handoff.tcl,LEVEL=$(2) CORNER=TT $(5) VIEWS_DIR=$(4) HANDOFF_DIR=$(HANDOFF_DIR)/$(1)/$(2),handoff_TT)
$(call PNR_RUN,$(3),flow/handoff.tcl,LEVEL=$(2) CORNER=FF $(5) VIEWS_DIR=$(4) HANDOFF_DIR=$(HANDOFF_DIR)/$(1)/$(2),handoff_FF)
$(call PNR_RUN,$(3),flow/handoff.tcl,LEVEL=$(2) CORNER=SS $(5) MPIC_MODE=func SDC_ONLY=1 VIEWS_DIR=$(4) HANDOFF_DIR=$(HANDOFF_DIR)/$(1)/$(2),handoff_func)
$(call PNR_RUN,$(3),flow/handoff.tcl,LEVEL=$(2) CORNER=SS $(5) MPIC_MODE=shift SDC_ONLY=1 VIEWS_DIR=$(4) HANDOFF_DIR=$(HANDOFF_DIR)/$(1)/$(2),handoff_shift)
@cp $(LAYOUT_DIR)/$(3)/final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
endef

.PHONY: handoff
handoff: gds-part views-part-final gds-top gds-part-eco views-part-eco gds-top-readback gds-part64 views-part64 \
	gds-top64
	$(call HANDOFF_LEVEL,base,mpic_part,mpic_part,$(VIEWS_DIR),MPIC_REVISION=base)
	$(call HANDOFF_LEVEL,base,mpic_top,mpic_top,$(VIEWS_DIR),MPIC_REVISION=base)
	$(call HANDOFF_LEVEL,production,mpic_part,mpic_part_eco,$(ECO_VIEWS_DIR),MPIC_REVISION=production)
	$(call HANDOFF_LEVEL,production,mpic_top,mpic_top_readback,$(ECO_VIEWS_DIR),MPIC_REVISION=production)
	$(call HANDOFF_LEVEL,derivative,mpic_part,$(notdir $(PART64_LAYOUT)),$(VIEWS64_DIR),$(MPIC64_SETTINGS))
	$(call HANDOFF_LEVEL,derivative,mpic_top,$(notdir $(TOP64_LAYOUT)),$(VIEWS64_DIR),$(MPIC64_SETTINGS))

# Pictures
# OpenROAD draws each routed base level, the production top with the read-back and both levels of the
# derivative from their DEF, 800 pixels wide.
PICTURE_DIR := build/pictures

$(PICTURE_DIR)/mpic_part.png: gds-part
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/mpic_part/final.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/common/picture.tcl > $(PICTURE_DIR)/mpic_part.log 2>&1

$(PICTURE_DIR)/mpic_top.png: gds-top views-part-final
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/mpic_top/final.def PICTURE_LEFS=$(VIEWS_DIR)/mpic_part.lef \
	    PICTURE_PNG=$@ openroad -no_splash -exit flow/common/picture.tcl > $(PICTURE_DIR)/mpic_top.log 2>&1

$(PICTURE_DIR)/mpic_top_readback.png: gds-top-readback views-part-eco
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_READBACK_LAYOUT)/final.def PICTURE_LEFS=$(ECO_VIEWS_DIR)/mpic_part.lef \
	    PICTURE_PNG=$@ openroad -no_splash -exit flow/common/picture.tcl > $(PICTURE_DIR)/mpic_top_readback.log 2>&1

$(PICTURE_DIR)/mpic64_part.png: gds-part64
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART64_LAYOUT)/final.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/common/picture.tcl > $(PICTURE_DIR)/mpic64_part.log 2>&1

$(PICTURE_DIR)/mpic64_top.png: gds-top64 views-part64
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP64_LAYOUT)/final.def PICTURE_LEFS=$(VIEWS64_DIR)/mpic_part.lef \
	    PICTURE_PNG=$@ openroad -no_splash -exit flow/common/picture.tcl > $(PICTURE_DIR)/mpic64_top.log 2>&1

.PHONY: pictures
pictures: $(PICTURE_DIR)/mpic_part.png $(PICTURE_DIR)/mpic_top.png $(PICTURE_DIR)/mpic_top_readback.png \
	$(PICTURE_DIR)/mpic64_part.png $(PICTURE_DIR)/mpic64_top.png

# Rebuild digests
# runs/routed.sha256 holds the digests of the signed-off routed DEF and netlist of both levels of both revisions
# and of the derivative, and a rebuild from a clean checkout must give them again. The GDS files carry the time
# at which they were written, so they are left out.
ROUTED_FILES := $(foreach level,mpic_part mpic_top mpic_part_eco mpic_top_eco mpic_top_readback mpic64_part mpic64_top \
	mpic64_part_r13 mpic64_top_r13,$(LAYOUT_DIR)/$(level)/final.def $(LAYOUT_DIR)/$(level)/final.v)
ROUTED_LAYOUTS := gds-part gds-top gds-part-eco gds-top-eco gds-top-readback gds-part64-r12 gds-top64-r12 gds-part64-r13 \
	gds-top64-r13

.PHONY: routed-digests check-rebuild
routed-digests: $(ROUTED_LAYOUTS)
	{ echo '# written by make routed-digests, checked by make check-rebuild'; sha256sum $(ROUTED_FILES); } \
	    > runs/routed.sha256

check-rebuild: $(ROUTED_LAYOUTS)
	grep -v '^#' runs/routed.sha256 | sha256sum --check --strict -

# Production revision
# Each ECO reads its level's routed base and writes into a folder of its own, so the base stays as make
# builds it. The partition's ECO serves all eight copies, and the top's ECO reads its production views.
# Every step is keyed by content as the base's are.
.PHONY: eco-part gds-part-eco views-part-eco eco-top gds-top-eco check-eco-share

PART_ECO_LAYOUT := $(LAYOUT_DIR)/mpic_part_eco
TOP_ECO_LAYOUT := $(LAYOUT_DIR)/mpic_top_eco
ECO_VIEWS_DIR := build/views_eco
PART_ECO_VIEWS := $(ECO_VIEWS_DIR)/routed.stamp

layout_netlist.mpic_part_eco = $(PART_NETLIST)
layout_sdc.mpic_part_eco = $(PART_SDC)
layout_netlist.mpic_top_eco = $(TOP_NETLIST)
layout_sdc.mpic_top_eco = $(TOP_SDC)

define ECO_GDS
@echo "GDS of $(1), production"
@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
    --output $(@D)/klayout.lyt --lef-files $(2) --reference-dir $(@D)
@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(@D)/final.def \
    -rd in_files="$(3)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
    -rd out_file=$(@:.gds=_new.gds) -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
    || { tail -20 $(@D)/gds.log; rm -f $(@:.gds=_new.gds); exit 1; }
@mv $(@:.gds=_new.gds) $@
endef

# Partition
$(eval $(call CONTENT_KEY,$(PART_ECO_LAYOUT)/final.def,$(PART_LAYOUT)/final.def flow/part/eco.tcl $(PART_STAGE_INPUTS)))
$(PART_ECO_LAYOUT)/final.def: $(PART_ECO_LAYOUT)/final.def.key
	$(call PNR_RUN,mpic_part_eco,flow/part/eco.tcl,MPIC_REVISION=production BASE_LAYOUT_DIR=$(PART_LAYOUT),eco)

$(eval $(call CONTENT_KEY,$(PART_ECO_LAYOUT)/final.gds,$(PART_ECO_LAYOUT)/final.def))
$(PART_ECO_LAYOUT)/final.gds: $(PART_ECO_LAYOUT)/final.gds.key
	$(call ECO_GDS,mpic_part,$(PART_LEFS),$(PART_CELL_GDS))

# Views for the top, one session for each corner as for the base
PART_ECO_VIEW_SETTINGS = ABSTRACT_STAGE=final VIEWS_DIR=$(ECO_VIEWS_DIR) MPIC_REVISION=production

$(eval $(call CONTENT_KEY,$(PART_ECO_VIEWS),$(PART_ECO_LAYOUT)/final.gds flow/part/abstract.tcl tools/hooks/before_views.tcl))
$(PART_ECO_VIEWS): $(PART_ECO_VIEWS).key
	$(call PNR_RUN,mpic_part_eco,flow/part/abstract.tcl,CORNER=SS $(PART_ECO_VIEW_SETTINGS),abstract_final_SS)
	$(call PNR_RUN,mpic_part_eco,flow/part/abstract.tcl,CORNER=TT $(PART_ECO_VIEW_SETTINGS),abstract_final_TT)
	$(call PNR_RUN,mpic_part_eco,flow/part/abstract.tcl,CORNER=FF $(PART_ECO_VIEW_SETTINGS),abstract_final_FF)
	@cp $(PART_ECO_LAYOUT)/final.gds $(ECO_VIEWS_DIR)/mpic_part.gds
	@cp $< $@

eco-part: $(PART_ECO_LAYOUT)/final.def

gds-part-eco: $(PART_ECO_LAYOUT)/final.gds

views-part-eco: $(PART_ECO_VIEWS)

# Top
$(eval $(call CONTENT_KEY,$(TOP_ECO_LAYOUT)/final.def,$(TOP_LAYOUT)/final.def $(PART_ECO_VIEWS) flow/top/eco.tcl \
	tools/hooks/eco_top.tcl $(TOP_STAGE_INPUTS)))
$(TOP_ECO_LAYOUT)/final.def: $(TOP_ECO_LAYOUT)/final.def.key
	$(call PNR_RUN,mpic_top_eco,flow/top/eco.tcl,MPIC_REVISION=production BASE_LAYOUT_DIR=$(TOP_LAYOUT) VIEWS_DIR=$(ECO_VIEWS_DIR),eco)

$(eval $(call CONTENT_KEY,$(TOP_ECO_LAYOUT)/final.gds,$(TOP_ECO_LAYOUT)/final.def $(PART_ECO_VIEWS)))
$(TOP_ECO_LAYOUT)/final.gds: $(TOP_ECO_LAYOUT)/final.gds.key
	$(call ECO_GDS,mpic_top,$(PART_LEFS) $(ECO_VIEWS_DIR)/mpic_part.lef,$(PART_CELL_GDS) $(ECO_VIEWS_DIR)/mpic_part.gds)

eco-top: $(TOP_ECO_LAYOUT)/final.def

gds-top-eco: $(TOP_ECO_LAYOUT)/final.gds

# Cells changed by each ECO against its base, and the places of the macros
check-eco-share:
	@python3 scripts/eco_share.py --limit mpic_part=5 \
	    --level mpic_part $(PART_LAYOUT)/final.def $(PART_ECO_LAYOUT)/final.def \
	    --level mpic_top $(TOP_LAYOUT)/final.def $(TOP_ECO_LAYOUT)/final.def

# Own checks of the production revision, on the ECO's layouts, netlists and sign-off runs
ECO_CHECK_SETTINGS = MPIC_REVISION=production PART_CHECK_LAYOUT=$(PART_ECO_LAYOUT) TOP_CHECK_LAYOUT=$(TOP_ECO_LAYOUT) \
	PART_SIGNOFF_OUT=build/signoff/mpic_part_eco TOP_SIGNOFF_OUT=build/signoff/mpic_top_eco \
	PART_X_NETLIST=$(PART_ECO_LAYOUT)/final.v TOP_X_NETLIST=$(TOP_ECO_LAYOUT)/final.v \
	PART_SCAN_NETLIST=$(PART_ECO_LAYOUT)/final.v TOP_SCAN_NETLIST=$(TOP_ECO_LAYOUT)/final.v \
	CHECKS_DIR=build/checks_eco

own-checks-eco:
	@status=0; \
	$(MAKE) --no-print-directory check-eco-share || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS) || status=1; \
	exit $$status

# Whole sign-off of the production revision
signoff-eco: gds-part-eco views-part-eco gds-top-eco
	@status=0; \
	signoff run signoff/mpic_part_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_mpic_part_eco) || status=1; \
	signoff run signoff/mpic_top_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_mpic_top_eco) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# Production top with the table read-back
# The read-back is a late functional change of the production top. Its RTL, bench and model change is
# eco/readback.patch, applied to a copy in build/readback, whose synthesis is the equivalence reference.
# The layout change is a delta netlist written into the routed production top, then repaired on its
# extracted wires. The base revision and the production partition stay as they are.
.PHONY: readback-copy synth-top-readback insert-top-readback eco-top-readback gds-top-readback \
	check-readback-share own-checks-readback signoff-readback

READBACK_DIR := build/readback
READBACK_STAMP := $(READBACK_DIR)/design.json
READBACK_NETLIST := $(SYNTH_DIR)/mpic_top_readback/netlist.v
TOP_READBACK_LAYOUT := $(LAYOUT_DIR)/mpic_top_readback
READBACK_SOURCES := design.json $(sort $(wildcard designs/*.json)) $(RTL) \
	$(sort $(wildcard tb/*.sv tb/*.rst tb/models/*.v model/*.py model/*.rst))

# The copy replaces its whole folder, so its key stands beside it.
$(eval $(call CONTENT_KEY,$(READBACK_DIR)_copy,eco/readback.patch scripts/patched_copy.py $(READBACK_SOURCES)))
$(READBACK_STAMP): $(READBACK_DIR)_copy.key
	@echo "patched copy for the read-back"
	@python3 scripts/patched_copy.py --patch eco/readback.patch --out $(READBACK_DIR) > build/readback.log 2>&1 \
	    || { tail -20 build/readback.log; rm -f $@; exit 1; }

readback-copy: $(READBACK_STAMP)

# The synthesis key reads the patched RTL, so the copy comes first.
$(SYNTH_DIR)/mpic_top_readback/inputs.sha256: $(READBACK_STAMP)

synth-top-readback: $(READBACK_NETLIST)

layout_netlist.mpic_top_readback = $(READBACK_NETLIST)
layout_sdc.mpic_top_readback = $(TOP_SDC)

# Delta into the routed production top, with the base's scan chains as the order to extend
READBACK_INSERT_SETTINGS = MPIC_REVISION=production START_LAYOUT_DIR=$(TOP_ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	DELTA_NETLIST=$(DELTA_NETLIST) TOP_CHAINS=$(TOP_LAYOUT)/reports/scan_chains.rpt \
	PART_CHAINS=$(PART_LAYOUT)/reports/scan_chains.rpt

$(eval $(call CONTENT_KEY,$(TOP_READBACK_LAYOUT)/inserted.def,$(TOP_ECO_LAYOUT)/final.def $(PART_ECO_VIEWS) \
	$(DELTA_NETLIST) $(TOP_LAYOUT)/reports/scan_chains.rpt $(PART_LAYOUT)/reports/scan_chains.rpt flow/top/readback.tcl \
	flow/top/readback_delta.tcl tools/hooks/eco_top.tcl $(TOP_STAGE_INPUTS)))
$(TOP_READBACK_LAYOUT)/inserted.def: $(TOP_READBACK_LAYOUT)/inserted.def.key
	$(call PNR_RUN,mpic_top_readback,flow/top/readback.tcl,$(READBACK_INSERT_SETTINGS),insert)

# Repairs on the extracted wires of the inserted change
$(eval $(call CONTENT_KEY,$(TOP_READBACK_LAYOUT)/final.def,$(TOP_READBACK_LAYOUT)/inserted.def \
	flow/top/readback_repair.tcl tools/hooks/eco_top.tcl $(TOP_STAGE_INPUTS)))
$(TOP_READBACK_LAYOUT)/final.def: $(TOP_READBACK_LAYOUT)/final.def.key
	$(call PNR_RUN,mpic_top_readback,flow/top/readback_repair.tcl,MPIC_REVISION=production VIEWS_DIR=$(ECO_VIEWS_DIR),repair)

$(eval $(call CONTENT_KEY,$(TOP_READBACK_LAYOUT)/final.gds,$(TOP_READBACK_LAYOUT)/final.def $(PART_ECO_VIEWS)))
$(TOP_READBACK_LAYOUT)/final.gds: $(TOP_READBACK_LAYOUT)/final.gds.key
	$(call ECO_GDS,mpic_top,$(PART_LEFS) $(ECO_VIEWS_DIR)/mpic_part.lef,$(PART_CELL_GDS) $(ECO_VIEWS_DIR)/mpic_part.gds)

# Equivalence reference for sign-off: the production top's synthesized netlist with the same delta written in
READBACK_REFERENCE := $(SYNTH_DIR)/mpic_top_readback/reference.v

$(eval $(call CONTENT_KEY,$(READBACK_REFERENCE),$(TOP_NETLIST) $(DELTA_NETLIST) $(PART_ECO_VIEWS) \
	flow/top/readback_reference.tcl flow/top/readback_delta.tcl))
$(READBACK_REFERENCE): $(READBACK_REFERENCE).key
	$(call PNR_RUN,mpic_top_readback,flow/top/readback_reference.tcl,DESIGN_NETLIST=$(TOP_NETLIST) \
	    VIEWS_DIR=$(ECO_VIEWS_DIR) DELTA_NETLIST=$(DELTA_NETLIST) REFERENCE_NETLIST=$@,reference)

insert-top-readback: $(TOP_READBACK_LAYOUT)/inserted.def

eco-top-readback: $(TOP_READBACK_LAYOUT)/final.def

gds-top-readback: $(TOP_READBACK_LAYOUT)/final.gds $(READBACK_NETLIST) $(READBACK_REFERENCE)

# Equivalence of the routed read-back top with the patched RTL, the partitions compared at their pins
.PHONY: equiv-top-readback
equiv-top-readback: $(EQ_DIR)/mpic_top_readback/result.txt

$(EQ_DIR)/mpic_top_readback/result.txt: $(TOP_READBACK_LAYOUT)/final.def $(READBACK_NETLIST) tools/eqcheck_job.py
	$(call EQUIV_RUN_TOP,$(@D),$(TOP_READBACK_LAYOUT)/final.v,$(call synth_rtl,mpic_top_readback),$(SYNTH_DIR)/mpic_top_readback/stages)

# Cells added, resized or moved by the read-back and the repairs, against the production top
check-readback-share:
	@python3 scripts/eco_share.py --limit mpic_top=2 \
	    --level mpic_top $(TOP_ECO_LAYOUT)/final.def $(TOP_READBACK_LAYOUT)/final.def

# Own checks of the production revision with the read-back
READBACK_CHECK_SETTINGS = MPIC_REVISION=production PART_CHECK_LAYOUT=$(PART_ECO_LAYOUT) \
	TOP_CHECK_LAYOUT=$(TOP_READBACK_LAYOUT) PART_SIGNOFF_OUT=build/signoff/mpic_part_eco \
	TOP_SIGNOFF_OUT=build/signoff/mpic_top_readback PART_X_NETLIST=$(PART_ECO_LAYOUT)/final.v \
	TOP_X_NETLIST=$(TOP_READBACK_LAYOUT)/final.v PART_SCAN_NETLIST=$(PART_ECO_LAYOUT)/final.v \
	TOP_SCAN_NETLIST=$(TOP_READBACK_LAYOUT)/final.v SCAN_CHAINS_mpic_top=$(TOP_READBACK_LAYOUT)/reports/scan_chains.rpt \
	CHECKS_DIR=build/checks_readback

own-checks-readback:
	@status=0; \
	$(MAKE) --no-print-directory check-readback-share || status=1; \
	$(MAKE) --no-print-directory own-checks $(READBACK_CHECK_SETTINGS) || status=1; \
	exit $$status

signoff-readback: gds-part-eco views-part-eco gds-top-readback
	@status=0; \
	signoff run signoff/mpic_top_readback.toml -j $(THREADS) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_mpic_top_readback) || status=1; \
	$(MAKE) --no-print-directory own-checks-readback || status=1; \
	exit $$status

# 64 GBd derivative
# The derivative is the production revision at LANES = 8. Its RTL, bench and model are a copy in build/mpic64
# with the read-back's patch and then derivative/lanes8.patch applied, and the copy's model writes its case
# files. Both levels are synthesized from the copy and laid out afresh in folders of their own, with the
# production constraints from the first step and the derivative's sizes from the flow's settings.
.PHONY: mpic64-copy synth-part64 synth-top64

MPIC64_DIR := build/mpic64
MPIC64_STAMP := $(MPIC64_DIR)/design.json
MPIC64_PATCHES := eco/readback.patch derivative/lanes8.patch

# The copy replaces its whole folder, so its key stands beside it. The case files are written into it by a
# step of their own, so that synthesis waits for the RTL alone.
$(eval $(call CONTENT_KEY,$(MPIC64_DIR)_copy,$(MPIC64_PATCHES) scripts/patched_copy.py $(READBACK_SOURCES)))
$(MPIC64_STAMP): $(MPIC64_DIR)_copy.key
	@echo "patched copy for the 64 GBd derivative"
	@python3 scripts/patched_copy.py $(addprefix --patch ,$(MPIC64_PATCHES)) --no-cases --out $(MPIC64_DIR) \
	    > build/mpic64.log 2>&1 || { tail -20 build/mpic64.log; rm -f $@; exit 1; }

MPIC64_CASES := $(MPIC64_DIR)/tests/cases/written

$(MPIC64_CASES): $(MPIC64_STAMP)
	@echo "case files of the 64 GBd derivative"
	@rm -rf $(@D)
	@python3 $(MPIC64_DIR)/model/cases.py --out $(@D) > build/mpic64_cases.log 2>&1 \
	    || { tail -20 build/mpic64_cases.log; exit 1; }
	@touch $@

mpic64-copy: $(MPIC64_STAMP) $(MPIC64_CASES)

$(SYNTH_DIR)/mpic64_part/inputs.sha256 $(SYNTH_DIR)/mpic64_top/inputs.sha256: $(MPIC64_STAMP)

PART64_NETLIST := $(SYNTH_DIR)/mpic64_part/netlist.v
TOP64_NETLIST := $(SYNTH_DIR)/mpic64_top/netlist.v

synth-part64: $(PART64_NETLIST)

synth-top64: $(TOP64_NETLIST)

# Derivative layouts
# The derivative has two layout revisions from the same netlists and constraints. r12 is the first layout,
# signed off in release 1.2. r13 is its area and power recovery, laid out with MPIC_LAYOUT=recovery in
# folders of their own, so that both revisions build side by side. The partition's scripts serve both products
# and run with the production constraints and MPIC_PRODUCT=mpic64, which selects the derivative's sizes.
# DERIVATIVE_LAYOUT selects the revision that sign-off, the own checks, the views and the pictures take, r13
# by default since its top was laid out on the mended handshakes and r12's missed setup there.
DERIVATIVE_LAYOUT ?= r13
DERIVATIVE_REVISIONS := r12 r13
ifeq ($(filter $(DERIVATIVE_LAYOUT),$(DERIVATIVE_REVISIONS)),)
$(error DERIVATIVE_LAYOUT is $(DERIVATIVE_LAYOUT), one of $(DERIVATIVE_REVISIONS) expected)
endif

# $(1): layout revision; $(2): suffix of its folders; $(3): its flow settings
define DERIVATIVE_LAYOUT_RULES
PART64_LAYOUT_$(1) := $$(LAYOUT_DIR)/mpic64_part$(2)
TOP64_LAYOUT_$(1) := $$(LAYOUT_DIR)/mpic64_top$(2)
VIEWS64_DIR_$(1) := build/views64$(2)
PART64_VIEWS_$(1) := build/views64$(2)/routed.stamp
MPIC64_SETTINGS_$(1) := MPIC_PRODUCT=mpic64 MPIC_REVISION=production VIEWS_DIR=build/views64$(2) $(3)
layout_netlist.mpic64_part$(2) = $$(PART64_NETLIST)
layout_sdc.mpic64_part$(2) = $$(PART_SDC)
layout_netlist.mpic64_top$(2) = $$(TOP64_NETLIST)
layout_sdc.mpic64_top$(2) = $$(TOP_SDC)

# Partition
$$(eval $$(call CONTENT_KEY,$$(PART64_LAYOUT_$(1))/place.odb,$$(PART64_NETLIST) flow/part/floorplan.tcl \
	flow/part/place.tcl $$(PART_STAGE_INPUTS)))
$$(PART64_LAYOUT_$(1))/place.odb: $$(PART64_LAYOUT_$(1))/place.odb.key
	$$(call PNR_RUN,mpic64_part$(2),flow/part/floorplan.tcl,$$(MPIC64_SETTINGS_$(1)),floorplan)
	$$(call PNR_RUN,mpic64_part$(2),flow/part/place.tcl,$$(MPIC64_SETTINGS_$(1)),place)

$$(eval $$(call CONTENT_KEY,$$(PART64_LAYOUT_$(1))/cts.odb,$$(PART64_LAYOUT_$(1))/place.odb flow/part/cts.tcl \
	$$(PART_STAGE_INPUTS)))
$$(PART64_LAYOUT_$(1))/cts.odb: $$(PART64_LAYOUT_$(1))/cts.odb.key
	$$(call PNR_RUN,mpic64_part$(2),flow/part/cts.tcl,$$(MPIC64_SETTINGS_$(1)),cts)

$$(eval $$(call CONTENT_KEY,$$(PART64_LAYOUT_$(1))/final.def,$$(PART64_LAYOUT_$(1))/cts.odb flow/part/route.tcl \
	$$(PART_STAGE_INPUTS)))
$$(PART64_LAYOUT_$(1))/final.def: $$(PART64_LAYOUT_$(1))/final.def.key
	$$(call PNR_RUN,mpic64_part$(2),flow/part/route.tcl,$$(MPIC64_SETTINGS_$(1)),route)

$$(eval $$(call CONTENT_KEY,$$(PART64_LAYOUT_$(1))/final.gds,$$(PART64_LAYOUT_$(1))/final.def))
$$(PART64_LAYOUT_$(1))/final.gds: $$(PART64_LAYOUT_$(1))/final.gds.key
	$$(call ECO_GDS,mpic_part,$$(PART_LEFS),$$(PART_CELL_GDS))

# Views for the derivative top, one session for each corner
$$(eval $$(call CONTENT_KEY,$$(PART64_VIEWS_$(1)),$$(PART64_LAYOUT_$(1))/final.gds flow/part/abstract.tcl \
	tools/hooks/before_views.tcl))
$$(PART64_VIEWS_$(1)): $$(PART64_VIEWS_$(1)).key
	$$(call PNR_RUN,mpic64_part$(2),flow/part/abstract.tcl,CORNER=SS ABSTRACT_STAGE=final $$(MPIC64_SETTINGS_$(1)),abstract_final_SS)
	$$(call PNR_RUN,mpic64_part$(2),flow/part/abstract.tcl,CORNER=TT ABSTRACT_STAGE=final $$(MPIC64_SETTINGS_$(1)),abstract_final_TT)
	$$(call PNR_RUN,mpic64_part$(2),flow/part/abstract.tcl,CORNER=FF ABSTRACT_STAGE=final $$(MPIC64_SETTINGS_$(1)),abstract_final_FF)
	@cp $$(PART64_LAYOUT_$(1))/final.gds $$(VIEWS64_DIR_$(1))/mpic_part.gds
	@cp $$< $$@

# Top, built on the partition's routed views of the same revision
# Its placement, tree and routing read the views' timing, which can change while the abstract stays the same.
$$(VIEWS64_DIR_$(1))/mpic_part_SS.lib $$(VIEWS64_DIR_$(1))/mpic_part_FF.lib: $$(PART64_VIEWS_$(1))
PART64_TIMING_$(1) := $$(VIEWS64_DIR_$(1))/mpic_part_SS.lib $$(VIEWS64_DIR_$(1))/mpic_part_FF.lib

$$(eval $$(call CONTENT_KEY,$$(TOP64_LAYOUT_$(1))/floorplan.odb,$$(TOP64_NETLIST) $$(PART64_VIEWS_$(1)) \
	flow/top/floorplan.tcl $$(TOP_STAGE_INPUTS)))
$$(TOP64_LAYOUT_$(1))/floorplan.odb: $$(TOP64_LAYOUT_$(1))/floorplan.odb.key
	$$(call PNR_RUN,mpic64_top$(2),flow/top/floorplan.tcl,$$(MPIC64_SETTINGS_$(1)),floorplan)

$$(eval $$(call CONTENT_KEY,$$(TOP64_LAYOUT_$(1))/place.def,$$(TOP64_LAYOUT_$(1))/floorplan.odb flow/top/place.tcl \
	flow/top/scan_order.tcl $$(PART64_TIMING_$(1)) $$(TOP_STAGE_INPUTS)))
$$(TOP64_LAYOUT_$(1))/place.def: $$(TOP64_LAYOUT_$(1))/place.def.key
	$$(call PNR_RUN,mpic64_top$(2),flow/top/place.tcl,$$(MPIC64_SETTINGS_$(1)),place)

$$(eval $$(call CONTENT_KEY,$$(TOP64_LAYOUT_$(1))/cts.odb,$$(TOP64_LAYOUT_$(1))/place.def flow/top/cts.tcl \
	$$(PART64_TIMING_$(1)) $$(TOP_STAGE_INPUTS)))
$$(TOP64_LAYOUT_$(1))/cts.odb: $$(TOP64_LAYOUT_$(1))/cts.odb.key
	$$(call PNR_RUN,mpic64_top$(2),flow/top/cts.tcl,$$(MPIC64_SETTINGS_$(1)),cts)

$$(eval $$(call CONTENT_KEY,$$(TOP64_LAYOUT_$(1))/final.def,$$(TOP64_LAYOUT_$(1))/cts.odb flow/top/route.tcl \
	tools/hooks/route_top.tcl tools/hooks/after_route_top.tcl $$(PART64_TIMING_$(1)) $$(TOP_STAGE_INPUTS)))
$$(TOP64_LAYOUT_$(1))/final.def: $$(TOP64_LAYOUT_$(1))/final.def.key
	$$(call PNR_RUN,mpic64_top$(2),flow/top/route.tcl,$$(MPIC64_SETTINGS_$(1)),route)

$$(eval $$(call CONTENT_KEY,$$(TOP64_LAYOUT_$(1))/final.gds,$$(TOP64_LAYOUT_$(1))/final.def $$(PART64_VIEWS_$(1))))
$$(TOP64_LAYOUT_$(1))/final.gds: $$(TOP64_LAYOUT_$(1))/final.gds.key
	$$(call ECO_GDS,mpic_top,$$(PART_LEFS) $$(VIEWS64_DIR_$(1))/mpic_part.lef,$$(PART_CELL_GDS) $$(VIEWS64_DIR_$(1))/mpic_part.gds)

.PHONY: place-part64-$(1) cts-part64-$(1) route-part64-$(1) gds-part64-$(1) views-part64-$(1) floorplan-top64-$(1) \
	place-top64-$(1) cts-top64-$(1) route-top64-$(1) gds-top64-$(1)
place-part64-$(1): $$(PART64_LAYOUT_$(1))/place.odb
cts-part64-$(1): $$(PART64_LAYOUT_$(1))/cts.odb
route-part64-$(1): $$(PART64_LAYOUT_$(1))/final.def
gds-part64-$(1): $$(PART64_LAYOUT_$(1))/final.gds
views-part64-$(1): $$(PART64_VIEWS_$(1))
floorplan-top64-$(1): $$(TOP64_LAYOUT_$(1))/floorplan.odb
place-top64-$(1): $$(TOP64_LAYOUT_$(1))/place.def
cts-top64-$(1): $$(TOP64_LAYOUT_$(1))/cts.odb
route-top64-$(1): $$(TOP64_LAYOUT_$(1))/final.def
gds-top64-$(1): $$(TOP64_LAYOUT_$(1))/final.gds
endef

$(eval $(call DERIVATIVE_LAYOUT_RULES,r12,,))
$(eval $(call DERIVATIVE_LAYOUT_RULES,r13,_r13,MPIC_LAYOUT=recovery))

# The selected revision
# Sign-off takes the revision's files from signoff/revisions.
SIGNOFF_VARS_mpic64_part := -D revision=$(DERIVATIVE_LAYOUT)
SIGNOFF_VARS_mpic64_top := -D revision=$(DERIVATIVE_LAYOUT)
.PHONY: place-part64 cts-part64 route-part64 gds-part64 views-part64 floorplan-top64 place-top64 cts-top64 \
	route-top64 gds-top64 ir-estimate-top64
PART64_LAYOUT := $(PART64_LAYOUT_$(DERIVATIVE_LAYOUT))
TOP64_LAYOUT := $(TOP64_LAYOUT_$(DERIVATIVE_LAYOUT))
VIEWS64_DIR := $(VIEWS64_DIR_$(DERIVATIVE_LAYOUT))
PART64_VIEWS := $(PART64_VIEWS_$(DERIVATIVE_LAYOUT))
MPIC64_SETTINGS := $(MPIC64_SETTINGS_$(DERIVATIVE_LAYOUT))

place-part64: place-part64-$(DERIVATIVE_LAYOUT)

cts-part64: cts-part64-$(DERIVATIVE_LAYOUT)

route-part64: route-part64-$(DERIVATIVE_LAYOUT)

gds-part64: gds-part64-$(DERIVATIVE_LAYOUT)

views-part64: views-part64-$(DERIVATIVE_LAYOUT)

floorplan-top64: floorplan-top64-$(DERIVATIVE_LAYOUT)

place-top64: place-top64-$(DERIVATIVE_LAYOUT)

cts-top64: cts-top64-$(DERIVATIVE_LAYOUT)

route-top64: route-top64-$(DERIVATIVE_LAYOUT)

gds-top64: gds-top64-$(DERIVATIVE_LAYOUT)

ir-estimate-top64: $(TOP64_LAYOUT)/floorplan.odb
	@LAYOUT_DIR=$(TOP64_LAYOUT) VIEWS_DIR=$(VIEWS64_DIR) MPIC_PRODUCT=mpic64 THREADS=$(THREADS) openroad -threads $(THREADS) \
	    -exit flow/top/ir_estimate.tcl > $(TOP64_LAYOUT)/ir_estimate.log 2>&1 \
	    || { tail -20 $(TOP64_LAYOUT)/ir_estimate.log; exit 1; }
	@grep "^IR estimate" $(TOP64_LAYOUT)/ir_estimate.log

# Gate of a new partition view
# Before a top is built on the recovery's partition views, sign-off's slack check runs on release 1.2's routed
# top with those views, and flat timing on that top with the recovery's partition, from the partition's own
# sign-off run. A view that loses setup or flat hold there goes back to the partition. GATE64_TOP_OUT names
# release 1.2's top sign-off run and GATE64_PART_OUT the recovery's partition run.
GATE64_DIR := build/gate64
GATE64_TOP_OUT ?= build/signoff/mpic64_top
GATE64_PART_OUT ?= build/signoff/mpic64_part

.PHONY: gate-views64
gate-views64: views-part64-r13 gds-top64-r12 mpic64-copy
	@mkdir -p $(GATE64_DIR)
	@status=0; \
	signoff run signoff/mpic64_top.toml -D revision=r12_r13views --only slack -j $(THREADS) \
	    --out $(GATE64_DIR)/slack > $(GATE64_DIR)/slack.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(GATE64_DIR)/slack.log; tail -n 1 $(GATE64_DIR)/slack.log; \
	tail -n 1 $(GATE64_DIR)/slack.log | grep -q '^SIGNOFF PARTIAL' || status=1; \
	grep -q '^PASS  slack' $(GATE64_DIR)/slack.log || status=1; \
	$(MAKE) --no-print-directory check-flat MPIC_REVISION=production TOP_SIGNOFF_OUT=$(GATE64_TOP_OUT) \
	    PART_SIGNOFF_OUT=$(GATE64_PART_OUT) CHECKS_DIR=$(GATE64_DIR) || status=1; \
	exit $$status

# Own checks of the derivative, on its layouts, netlists, sign-off runs, patched bench and limits
MPIC64_CHECK_SETTINGS = MPIC_REVISION=production MPIC_PRODUCT=mpic64 CHECK_VIEWS_DIR=$(VIEWS64_DIR) \
	PART_CHECK_LAYOUT=$(PART64_LAYOUT) TOP_CHECK_LAYOUT=$(TOP64_LAYOUT) \
	PART_SIGNOFF_OUT=build/signoff/mpic64_part TOP_SIGNOFF_OUT=build/signoff/mpic64_top \
	PART_X_NETLIST=$(PART64_LAYOUT)/final.v TOP_X_NETLIST=$(TOP64_LAYOUT)/final.v \
	RESET_X_BENCH=$(MPIC64_DIR)/tb/reset_x_bench.sv \
	PART_SCAN_NETLIST=$(PART64_LAYOUT)/final.v TOP_SCAN_NETLIST=$(TOP64_LAYOUT)/final.v \
	SCAN_CHAINS_mpic_part=$(PART64_LAYOUT)/reports/scan_chains.rpt \
	SCAN_CHAINS_mpic_top=$(TOP64_LAYOUT)/reports/scan_chains.rpt PART_SCAN_CHAINS=$(PART64_LAYOUT)/reports/scan_chains.rpt \
	PART_IR_LIMITS=signoff/mpic64_part.limits.toml TOP_IR_LIMITS=signoff/mpic64_top.limits.toml \
	CHECKS_DIR=build/checks64

.PHONY: own-checks-64 signoff-64
own-checks-64: $(MPIC64_STAMP)
	@$(MAKE) --no-print-directory own-checks $(MPIC64_CHECK_SETTINGS) OWN_CHECKS='$(OWN_CHECKS) $(OWN_CHECKS_$(DERIVATIVE_LAYOUT))'

# Whole sign-off of the derivative alone
signoff-64: gds-part64 views-part64 gds-top64 $(MPIC64_CASES) equiv-part64 equiv-top64
	@status=0; \
	signoff run signoff/mpic64_part.toml -j $(THREADS) $(SIGNOFF_VARS_mpic64_part) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_mpic64_part) \
	    || status=1; \
	signoff run signoff/mpic64_top.toml -j $(THREADS) $(SIGNOFF_VARS_mpic64_top) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_mpic64_top) \
	    || status=1; \
	$(MAKE) --no-print-directory own-checks-64 || status=1; \
	exit $$status

# Checks of the derivative for every landing
# Its bench on the patched copy, and the early run on its placed partition
.PHONY: signoff-ci-64 early-64
SIGNOFF_CI64_CHECKS := lock,design,bench

signoff-ci-64: $(MPIC64_CASES)
	$(call SIGNOFF_PARTIAL,signoff/mpic64_top.toml,mpic64_top,$(SIGNOFF_VARS_mpic64_top) --only $(SIGNOFF_CI64_CHECKS))

early-64: place-part64
	$(call SIGNOFF_PARTIAL,signoff/mpic64_part.toml,mpic64_part_early,$(SIGNOFF_VARS_mpic64_part) --early $(PART64_LAYOUT)/place.def)

ci-64: signoff-ci-64 early-64 equiv-part64-placed

# Equivalence of the derivative's routed levels with its patched RTL, the top with the partitions as black
# boxes
.PHONY: equiv-part64 equiv-part64-placed equiv-top64
equiv-part64: $(EQ_DIR)/mpic64_part/result.txt

equiv-part64-placed: $(EQ_DIR)/mpic64_part_placed/result.txt

equiv-top64: $(EQ_DIR)/mpic64_top/result.txt

$(EQ_DIR)/mpic64_part/result.txt: $(PART64_LAYOUT)/final.def $(PART64_NETLIST) tools/eqcheck_job.py
	$(call EQUIV_RUN_LEVEL,$(@D),mpic64_part,$(PART64_LAYOUT)/final.v,--ignore-cells $(foreach cell,$(EQUIV_LAYOUT_CELLS),'$(cell)'))

$(EQ_DIR)/mpic64_part_placed/result.txt: $(PART64_LAYOUT)/place.odb $(PART64_NETLIST) tools/eqcheck_job.py
	$(call EQUIV_RUN_LEVEL,$(@D),mpic64_part,$(PART64_LAYOUT)/place.v,--ignore-cells 'TAPCELL*')

$(EQ_DIR)/mpic64_top/result.txt: $(TOP64_LAYOUT)/final.def $(TOP64_NETLIST) tools/eqcheck_job.py
	$(call EQUIV_RUN_TOP,$(@D),$(TOP64_LAYOUT)/final.v,$(call synth_rtl,mpic64_top),$(SYNTH_DIR)/mpic64_top/stages)
