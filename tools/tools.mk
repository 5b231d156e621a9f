# Tool commands and the rules that run them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
KLAYOUT := klayout
THREADS := 4

FORCE:

# A tool that is missing or does not answer fails the run.
.PHONY: tool-versions
tool-versions:
	$(SYNTH) --version
	$(PNR) -version
	$(SIM) --version
	$(EQUIV) --version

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
VIEWS_DIR := build/views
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

# Views of the placed partition
# The top reads whatever views VIEWS_DIR holds: the routed partition's once they are written, else
# these, which are written again whenever the placement is newer. Views are written in one session
# for each corner, since a session with several corners gives the fast view the slow corner's
# clock-to-output.
PART_PLACED_VIEWS := $(VIEWS_DIR)/mpic_part.lef

$(PART_PLACED_VIEWS): $(LAYOUT_DIR)/mpic_part/place.odb flow/part/abstract.tcl
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=SS,abstract_SS)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=TT,abstract_TT)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=FF,abstract_FF)

views-part: $(PART_PLACED_VIEWS)

# Partition from placement to GDS
# Each stage reads the database of the one before, so make restarts at the stage whose script or
# inputs changed.
PART_LAYOUT := $(LAYOUT_DIR)/mpic_part
PART_STAGE_INPUTS := $(addprefix flow/common/,platform.tcl pins.tcl scan_swap.tcl scan_stitch.tcl) flow/part/settings.tcl \
	$(PART_SDC) $(wildcard tools/hooks/*.tcl)

$(PART_LAYOUT)/place.odb: $(PART_NETLIST) flow/part/floorplan.tcl flow/part/place.tcl $(PART_STAGE_INPUTS)
	$(call PNR_RUN,mpic_part,flow/part/floorplan.tcl,,floorplan)
	$(call PNR_RUN,mpic_part,flow/part/place.tcl,,place)

$(PART_LAYOUT)/cts.odb: $(PART_LAYOUT)/place.odb flow/part/cts.tcl $(PART_STAGE_INPUTS)
	$(call PNR_RUN,mpic_part,flow/part/cts.tcl,,cts)

$(PART_LAYOUT)/final.def: $(PART_LAYOUT)/cts.odb flow/part/route.tcl $(PART_STAGE_INPUTS)
	$(call PNR_RUN,mpic_part,flow/part/route.tcl,,route)

cts-part: $(PART_LAYOUT)/cts.odb

route-part: $(PART_LAYOUT)/final.def

# GDS
# The technology file gets this layout's LEFs by paths from the DEF's folder, where KLayout looks for
# them. The SRAM has no layout of its own, so its cell stays empty.
PART_CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds
PART_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(PART_LAYOUT)/final.gds: $(PART_LAYOUT)/final.def
	@echo "GDS of mpic_part"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(@D)
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=mpic_part -rd in_def=$< \
	    -rd in_files="$(PART_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
	    -rd out_file=$(@:.gds=_new.gds) -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; rm -f $(@:.gds=_new.gds); exit 1; }
	@mv $(@:.gds=_new.gds) $@

gds-part: $(PART_LAYOUT)/final.gds

# Views of the routed partition for the top's sign-off, one session for each corner as above
PART_VIEWS_DIR := build/views

views-part-final: $(PART_LAYOUT)/final.gds
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=SS ABSTRACT_STAGE=final VIEWS_DIR=$(PART_VIEWS_DIR),abstract_final_SS)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=TT ABSTRACT_STAGE=final VIEWS_DIR=$(PART_VIEWS_DIR),abstract_final_TT)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=FF ABSTRACT_STAGE=final VIEWS_DIR=$(PART_VIEWS_DIR),abstract_final_FF)
	cp $(PART_LAYOUT)/final.gds $(PART_VIEWS_DIR)/mpic_part.gds

# Top to placement
TOP_LAYOUT := $(LAYOUT_DIR)/mpic_top
TOP_PLACED_DEF := $(TOP_LAYOUT)/place.def
TOP_LATE_SCRIPTS := flow/top/cts.tcl flow/top/route.tcl
TOP_STAGE_INPUTS := $(wildcard flow/common/*.tcl) $(filter-out $(TOP_LATE_SCRIPTS),$(wildcard flow/top/*.tcl)) $(TOP_SDC) \
	$(wildcard tools/hooks/*.tcl)

$(TOP_LAYOUT)/floorplan.odb: $(TOP_NETLIST) $(PART_PLACED_VIEWS) $(TOP_STAGE_INPUTS)
	$(call PNR_RUN,mpic_top,flow/top/floorplan.tcl,,floorplan)

$(TOP_PLACED_DEF): $(TOP_LAYOUT)/floorplan.odb $(TOP_STAGE_INPUTS)
	$(call PNR_RUN,mpic_top,flow/top/place.tcl,,place)

floorplan-top: $(TOP_LAYOUT)/floorplan.odb

place-top: $(TOP_PLACED_DEF)

# Top from placement to GDS, stage by stage as for the partition
$(TOP_LAYOUT)/cts.odb: $(TOP_PLACED_DEF) flow/top/cts.tcl $(TOP_STAGE_INPUTS)
	$(call PNR_RUN,mpic_top,flow/top/cts.tcl,,cts)

$(TOP_LAYOUT)/final.def: $(TOP_LAYOUT)/cts.odb flow/top/route.tcl $(TOP_STAGE_INPUTS)
	$(call PNR_RUN,mpic_top,flow/top/route.tcl,,route)

.PHONY: cts-top route-top gds-top

cts-top: $(TOP_LAYOUT)/cts.odb

route-top: $(TOP_LAYOUT)/final.def

# The partition's own GDS fills the eight copies, so its LEF joins the technology file and its stream the inputs.
TOP_CELL_GDS := $(PART_CELL_GDS) $(VIEWS_DIR)/mpic_part.gds
TOP_LEFS := $(PART_LEFS) $(VIEWS_DIR)/mpic_part.lef

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(VIEWS_DIR)/mpic_part.gds
	@echo "GDS of mpic_top"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(@D)
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=mpic_top -rd in_def=$< \
	    -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
	    -rd out_file=$(@:.gds=_new.gds) -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; rm -f $(@:.gds=_new.gds); exit 1; }
	@mv $(@:.gds=_new.gds) $@

gds-top: $(TOP_LAYOUT)/final.gds

# Floorplan check of each placed level, in OpenROAD itself
define CHECK_RUN
@echo "floorplan check of $(1)"
@CHECK_DEF=$(2) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) openroad -threads $(THREADS) -exit \
    flow/check_floorplan.tcl > $(LAYOUT_DIR)/$(1)/check_floorplan.log 2>&1 \
    || { grep -h "^FAIL" $(LAYOUT_DIR)/$(1)/check_floorplan.log; tail -3 $(LAYOUT_DIR)/$(1)/check_floorplan.log; exit 1; }
@tail -1 $(LAYOUT_DIR)/$(1)/check_floorplan.log
endef

floorplan-check: $(PART_LAYOUT)/place.odb $(TOP_PLACED_DEF)
	$(call CHECK_RUN,mpic_part,$(PART_PLACED_DEF))
	$(call CHECK_RUN,mpic_top,$(TOP_PLACED_DEF))

# Gate of a placed level
# The router only warns when an SDC names an object that the design lacks, or leaves a command
# with nothing to act on, so the gate's log is also searched for those warnings.
PNR_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|nothing is named|does nothing)

define PNR_GATE
@mkdir -p $(LAYOUT_DIR)/$(1)
@echo "layout gate $(2) of $(1)"
@log=$(LAYOUT_DIR)/$(1)/$(2).log; \
    DESIGN_SDC=$(layout_sdc.$(1)) LAYOUT_DIR=$(LAYOUT_DIR)/$(1) THREADS=$(THREADS) $(3) \
    $(PNR) -threads $(THREADS) -exit flow/common/ci_gates.tcl > $$log 2>&1; status=$$?; \
    grep -E '^(FAIL|ci_gates) ' $$log || tail -20 $$log; \
    if grep -E '$(PNR_UNMATCHED)' $$log; then \
        echo "FAIL  constraints: the SDC names objects that match nothing, see $$log"; status=1; \
    fi; \
    exit $$status
endef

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

# Scan shift simulation
# Each level's bench runs from the repository's root with the flops' clock-to-output delays. The kit's
# timing checks are off, because they judge D in shift too, where SE leaves it unselected.
SCAN_DIR := build/checks/scan
SCAN_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,RVT LVT SLVT, \
	$(SCAN_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(SCAN_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(SCAN_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) $(SCAN_NLDM)/fakeregfile_128x64.lib

# The routed netlist once it exists, else the placed one
scan_netlist = $(firstword $(wildcard $(LAYOUT_DIR)/$(1)/final.v) $(LAYOUT_DIR)/$(1)/place.v)

define SCAN_RUN
@python3 scripts/scan_shift.py --level $(1) --netlist $(call scan_netlist,$(1)) \
    --chains $(LAYOUT_DIR)/$(1)/reports/scan_chains.rpt $(2) --model tb/models/fakeregfile_128x64.v \
    $(addprefix --liberty ,$(SCAN_LIBS)) --out $(SCAN_DIR)/$(1) \
    --simulate "$(SIM) sim -f $(SCAN_DIR)/$(1)/sources.f --top scan_shift_bench --seed 1 \
        --threads $(THREADS) --build-threads $(THREADS) -sdf_mtm max +notimingchecks"
endef

check-scan-part:
	$(call SCAN_RUN,mpic_part)

check-scan-top:
	$(call SCAN_RUN,mpic_top,--part-netlist $(call scan_netlist,mpic_part) \
	    --part-chains $(LAYOUT_DIR)/mpic_part/reports/scan_chains.rpt)
