# Tool commands and the rules that run them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS := 4

FORCE:

# Kit views
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libs = $(foreach vt,$(1), \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIB := $(ASAP7_NLDM)/fakeregfile_128x64.lib

# Cells kept out of synthesis
# Every flop needs a scan twin for the swap after the floorplan, and the x4 flops with a Q
# output have none. The scan flops themselves and the latches are barred too, as are the
# small cells that the platform keeps out of layout.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*

# Simulation
BENCH_SIM_RUN := workload
BENCH_SIM_LOG := build/bench/simulator/$(BENCH_SIM_RUN).log

sim-bench: $(BENCH_FILES)
	@mkdir -p $(dir $(BENCH_SIM_LOG))
	$(SIM) sim $(BENCH_FILES) --top mpic_tb +test=$(BENCH_SIM_RUN) --seed 1 > $(BENCH_SIM_LOG) 2>&1 \
	    || { tail -20 $(BENCH_SIM_LOG); exit 1; }
	@grep -q "BENCH PASS" $(BENCH_SIM_LOG) || { tail -20 $(BENCH_SIM_LOG); exit 1; }

# Synthesis by level
SYNTH_DIR ?= build/synth
PART_NETLIST := $(SYNTH_DIR)/mpic_part/netlist.v
TOP_NETLIST := $(SYNTH_DIR)/mpic_top/netlist.v

synth_top.mpic_part := mpic_part
synth_vt.mpic_part := LVT RVT
synth_sdc.mpic_part = $(PART_SDC)
synth_macros.mpic_part := $(SRAM_LIB)
synth_boxes.mpic_part :=
synth_resets.mpic_part := rst_sym_n
synth_parameters.mpic_part = $(PART_PARAMETERS)

synth_top.mpic_top := mpic_top
synth_vt.mpic_top := LVT RVT
synth_sdc.mpic_top = $(TOP_SDC)
synth_macros.mpic_top :=
synth_boxes.mpic_top := mpic_part
synth_resets.mpic_top := rst_sym_n apb_presetn
synth_parameters.mpic_top = $(TOP_PARAMETERS)

synth_libs = $(call asap7_libs,$(synth_vt.$(1))) $(synth_macros.$(1))
synth_settings = $(synth_top.$*) | $(synth_boxes.$*) | $(synth_resets.$*) | $(synth_parameters.$*) | \
	$(call synth_libs,$*) | $(SYNTH_DONT_USE)

# The key holds the content of every input, so a fresh checkout with new file dates
# does not trigger a run, and any edit does.
.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256

$(SYNTH_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -f "$(synth_sdc.$*)" || { echo "missing constraints for $*: '$(synth_sdc.$*)'" >&2; exit 1; }
	@test -n "$(RTL)" || { echo "no RTL in rtl/" >&2; exit 1; }
	@{ $(SYNTH) --version; echo "$(synth_settings)"; \
	   sha256sum tools/synth.tcl $(synth_sdc.$*) $(CONSTRAINTS) $(RTL); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/%/netlist.v: $(SYNTH_DIR)/%/inputs.sha256
	@echo "synthesis of $*"
	@rm -rf $(@D)/stages $@
	@SYNTH_TOP="$(synth_top.$*)" SYNTH_OUT="$(@D)" SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(call asap7_libs,$(synth_vt.$*))" SYNTH_MACRO_LIBS="$(synth_macros.$*)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES="$(RTL)" SYNTH_BLACKBOXES="$(synth_boxes.$*)" SYNTH_PARAMETERS="$(synth_parameters.$*)" \
	SYNTH_RESETS="$(synth_resets.$*)" SYNTH_SDC="$(synth_sdc.$*)" SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/cells.rpt

# Layout
# Each step is a script of OpenROAD commands under flow/, run by the router from the
# repository's root with the level's netlist, constraints and folders in the environment.
# The router's own commands for named points of the flow stand in tools/hooks.
LAYOUT_DIR := build/layout
VIEWS_DIR := $(LAYOUT_DIR)/views
PART_PLACED_NETLIST := $(LAYOUT_DIR)/mpic_part/place.v
PART_PLACED_DEF := $(LAYOUT_DIR)/mpic_part/place.def

layout_netlist.mpic_part = $(PART_NETLIST)
layout_sdc.mpic_part = $(PART_SDC)
layout_netlist.mpic_top = $(TOP_NETLIST)
layout_sdc.mpic_top = $(TOP_SDC)

define PNR_RUN
@test -f $(2) || { echo "missing layout script $(2)" >&2; exit 1; }
@mkdir -p $(LAYOUT_DIR)/$(1)
@echo "layout step $(2) $(3)"
@DESIGN_NETLIST=$(layout_netlist.$(1)) DESIGN_SDC=$(layout_sdc.$(1)) LAYOUT_DIR=$(LAYOUT_DIR)/$(1) \
    VIEWS_DIR=$(VIEWS_DIR) FLOW_HOOKS=tools/hooks THREADS=$(THREADS) $(3) \
    $(PNR) -threads $(THREADS) -exit $(2) > $(LAYOUT_DIR)/$(1)/$(4).log 2>&1 \
    || { tail -20 $(LAYOUT_DIR)/$(1)/$(4).log; exit 1; }
endef

floorplan-part: $(PART_NETLIST)
	$(call PNR_RUN,mpic_part,flow/part/floorplan.tcl,,floorplan)

place-part: floorplan-part
	$(call PNR_RUN,mpic_part,flow/part/place.tcl,,place)

# Views are written in one session for each corner, since a session with several corners
# gives the fast view the slow corner's clock-to-output.
views-part: place-part
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=SS,abstract_SS)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=TT,abstract_TT)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=FF,abstract_FF)

floorplan-top: $(TOP_NETLIST) views-part
	$(call PNR_RUN,mpic_top,flow/top/floorplan.tcl,,floorplan)

place-top: floorplan-top
	$(call PNR_RUN,mpic_top,flow/top/place.tcl,,place)

floorplan-check: place-part
	$(call PNR_RUN,mpic_part,flow/check_floorplan.tcl,CHECK_DEF=$(PART_PLACED_DEF),check_floorplan)

# Equivalence
# The checker refuses inputs in its working folder and paths through a link, so each
# job runs in the real folder behind build/ with its inputs one folder below.
EQ_DIR := build/eq

define EQUIV_RUN
@echo "equivalence of $(3)"
@rm -rf $(1) && mkdir -p $(1)/in
@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(call synth_libs,$(2))) \
    $(addprefix -G ,$(synth_parameters.$(2))) --remove-port scan_out \
    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL) > $(1)/reference.log 2>&1 \
    || { cat $(1)/reference.log; exit 1; }
@python3 tools/eqcheck_job.py --top $(2) --netlist $(3) --stages $(SYNTH_DIR)/$(2)/stages --folder $(1) \
    --libs $(call synth_libs,$(2)) --clocks clk_sym --constant scan_en=0 \
    --remove-port scan_out $(4) --threads $(THREADS)
@cd $$(realpath $(1)) && start=$$(date +%s) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
    echo "$$(grep -ho 'Verdict: [A-Z -]*(exit [0-9]*)' eqcheck.out), $$(( $$(date +%s) - start )) s" | tee result.new; \
    test $$status -eq 0 && mv result.new result.txt
endef

$(EQ_DIR)/mpic_part/result.txt: $(PART_NETLIST) tools/eqcheck_job.py
	$(call EQUIV_RUN,$(@D),mpic_part,$(PART_NETLIST))

$(PART_PLACED_NETLIST): place-part
	@test -f $@ || { echo "placement left no netlist $@" >&2; exit 1; }

# Tap cells of the layout have no function.
$(EQ_DIR)/mpic_part_placed/result.txt: $(PART_PLACED_NETLIST) tools/eqcheck_job.py
	$(call EQUIV_RUN,$(@D),mpic_part,$(PART_PLACED_NETLIST),--ignore-cells 'TAPCELL*')
