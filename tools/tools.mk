# Tool commands and the rules that run them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
KLAYOUT := klayout
THREADS := 4

# Synthesis and layout give results that depend on their thread count, so they run at a fixed one,
# whatever THREADS gives the checks and sign-off.
FLOW_THREADS := 4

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

# The production top with the table read-back is synthesized from the patched copy of the RTL.
synth_top.mpic_top_readback := mpic_top
synth_vt.mpic_top_readback := LVT RVT
synth_sdc.mpic_top_readback = $(TOP_SDC)
synth_macros.mpic_top_readback :=
synth_boxes.mpic_top_readback := mpic_part
synth_resets.mpic_top_readback := rst_sym_n apb_presetn
synth_parameters.mpic_top_readback = $(TOP_PARAMETERS)
synth_rtl.mpic_top_readback = $(addprefix $(READBACK_DIR)/,$(RTL))

# The 64 GBd derivative is synthesized from its patched copy with the production constraints.
synth_top.mpic64_part := mpic_part
synth_vt.mpic64_part := LVT RVT
synth_sdc.mpic64_part = $(PART_SDC)
synth_macros.mpic64_part := $(SRAM_LIB)
synth_boxes.mpic64_part :=
synth_resets.mpic64_part := rst_sym_n
synth_rtl.mpic64_part = $(addprefix $(MPIC64_DIR)/,$(RTL))
synth_revision.mpic64_part := production

synth_top.mpic64_top := mpic_top
synth_vt.mpic64_top := LVT RVT
synth_sdc.mpic64_top = $(TOP_SDC)
synth_macros.mpic64_top :=
synth_boxes.mpic64_top := mpic_part
synth_resets.mpic64_top := rst_sym_n apb_presetn
synth_rtl.mpic64_top = $(addprefix $(MPIC64_DIR)/,$(RTL))
synth_revision.mpic64_top := production

synth_rtl = $(or $(synth_rtl.$(1)),$(RTL))
synth_libs = $(call asap7_libs,$(synth_vt.$(1))) $(synth_macros.$(1))
synth_settings = $(synth_top.$*) | $(synth_boxes.$*) | $(synth_resets.$*) | $(synth_parameters.$*) | \
	$(call synth_libs,$*) | $(SYNTH_DONT_USE)$(if $(synth_revision.$*), | $(synth_revision.$*))

# The key holds the content of every input, so a fresh checkout with new file dates
# does not trigger a run, and any edit does.
.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256

$(SYNTH_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -f "$(synth_sdc.$*)" || { echo "missing constraints for $*: '$(synth_sdc.$*)'" >&2; exit 1; }
	@test -n "$(call synth_rtl,$*)" || { echo "no RTL for $*" >&2; exit 1; }
	@{ $(SYNTH) --version; echo "$(synth_settings)"; \
	   sha256sum tools/synth.tcl $(synth_sdc.$*) $(call synth_rtl,$*); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/%/netlist.v: $(SYNTH_DIR)/%/inputs.sha256
	@echo "synthesis of $*"
	@rm -rf $(@D)/stages $@
	@SYNTH_TOP="$(synth_top.$*)" SYNTH_OUT="$(@D)" SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(call asap7_libs,$(synth_vt.$*))" SYNTH_MACRO_LIBS="$(synth_macros.$*)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES="$(call synth_rtl,$*)" SYNTH_BLACKBOXES="$(synth_boxes.$*)" SYNTH_PARAMETERS="$(synth_parameters.$*)" \
	SYNTH_RESETS="$(synth_resets.$*)" SYNTH_SDC="$(synth_sdc.$*)" SYNTH_SDC_DIR=/opt/signoff \
	$(if $(synth_revision.$*),MPIC_REVISION=$(synth_revision.$*)) \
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
    VIEWS_DIR=$(VIEWS_DIR) FLOW_HOOKS=tools/hooks THREADS=$(FLOW_THREADS) $(3) \
    $(PNR) -threads $(FLOW_THREADS) -exit $(2) > $(LAYOUT_DIR)/$(1)/$(4).log 2>&1 \
    || { tail -20 $(LAYOUT_DIR)/$(1)/$(4).log; exit 1; }
endef

# Content keys
# A stage runs again when what it reads changes in content, not when a fresh checkout or a restored
# build folder gives the files new dates. The key of TARGET is the checksum list of its inputs, kept in
# TARGET.key and rewritten only when it differs, and TARGET depends on that key alone.
define CONTENT_KEY
$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# ECO delta of the table read-back, synthesized alone
DELTA_NETLIST := $(SYNTH_DIR)/mpic_readback_delta/netlist.v

$(eval $(call CONTENT_KEY,$(DELTA_NETLIST),eco/readback_delta.v eco/readback_delta.sdc tools/synth_delta.tcl))
$(DELTA_NETLIST): $(DELTA_NETLIST).key
	@echo "synthesis of the read-back delta"
	@rm -rf $(@D)/stages $@
	@SYNTH_TOP=mpic_readback_delta SYNTH_OUT=$(@D) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(call asap7_libs,LVT RVT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES=eco/readback_delta.v SYNTH_SDC=eco/readback_delta.sdc \
	$(SYNTH) tools/synth_delta.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

floorplan-part: $(PART_NETLIST)
	$(call PNR_RUN,mpic_part,flow/part/floorplan.tcl,,floorplan)

place-part: floorplan-part
	$(call PNR_RUN,mpic_part,flow/part/place.tcl,,place)

# Partition from placement to GDS
# Each stage reads the database of the one before, so make restarts at the stage whose script or
# inputs changed.
PART_LAYOUT := $(LAYOUT_DIR)/mpic_part
PART_STAGE_INPUTS := $(addprefix flow/common/,platform.tcl pins.tcl scan_swap.tcl scan_stitch.tcl) flow/part/settings.tcl \
	$(PART_SDC) $(addprefix tools/hooks/,after_sdc.tcl after_tree.tcl after_place.tcl after_route.tcl)

$(eval $(call CONTENT_KEY,$(PART_LAYOUT)/place.odb,$(PART_NETLIST) flow/part/floorplan.tcl flow/part/place.tcl \
	$(PART_STAGE_INPUTS)))
$(PART_LAYOUT)/place.odb: $(PART_LAYOUT)/place.odb.key
	$(call PNR_RUN,mpic_part,flow/part/floorplan.tcl,,floorplan)
	$(call PNR_RUN,mpic_part,flow/part/place.tcl,,place)

$(eval $(call CONTENT_KEY,$(PART_LAYOUT)/cts.odb,$(PART_LAYOUT)/place.odb flow/part/cts.tcl $(PART_STAGE_INPUTS)))
$(PART_LAYOUT)/cts.odb: $(PART_LAYOUT)/cts.odb.key
	$(call PNR_RUN,mpic_part,flow/part/cts.tcl,,cts)

$(eval $(call CONTENT_KEY,$(PART_LAYOUT)/final.def,$(PART_LAYOUT)/cts.odb flow/part/route.tcl $(PART_STAGE_INPUTS)))
$(PART_LAYOUT)/final.def: $(PART_LAYOUT)/final.def.key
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

$(eval $(call CONTENT_KEY,$(PART_LAYOUT)/final.gds,$(PART_LAYOUT)/final.def))
$(PART_LAYOUT)/final.gds: $(PART_LAYOUT)/final.gds.key
	@echo "GDS of mpic_part"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(@D)
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=mpic_part -rd in_def=$(PART_LAYOUT)/final.def \
	    -rd in_files="$(PART_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
	    -rd out_file=$(@:.gds=_new.gds) -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; rm -f $(@:.gds=_new.gds); exit 1; }
	@mv $(@:.gds=_new.gds) $@

gds-part: $(PART_LAYOUT)/final.gds

# Partition views
# The top and its sign-off read the partition's LEF, Liberty and GDS in VIEWS_DIR. The routed
# partition's views go there for the top's own build, and the placed partition's for the early top
# that CI places. Whichever set was written last stands there, with its stamp, and the other stamp is
# removed, so a top stage that read the other set runs again. Views are written in one session for
# each corner, since a session with several corners gives the fast view the slow corner's
# clock-to-output.
PART_VIEWS := $(VIEWS_DIR)/routed.stamp
PART_PLACED_VIEWS := $(VIEWS_DIR)/placed.stamp

$(eval $(call CONTENT_KEY,$(PART_PLACED_VIEWS),$(PART_LAYOUT)/place.odb flow/part/abstract.tcl tools/hooks/before_views.tcl))
$(PART_PLACED_VIEWS): $(PART_PLACED_VIEWS).key
	@rm -f $(PART_VIEWS)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=SS,abstract_SS)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=TT,abstract_TT)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=FF,abstract_FF)
	@cp $< $@

$(eval $(call CONTENT_KEY,$(PART_VIEWS),$(PART_LAYOUT)/final.gds flow/part/abstract.tcl tools/hooks/before_views.tcl))
$(PART_VIEWS): $(PART_VIEWS).key
	@rm -f $(PART_PLACED_VIEWS)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=SS ABSTRACT_STAGE=final,abstract_final_SS)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=TT ABSTRACT_STAGE=final,abstract_final_TT)
	$(call PNR_RUN,mpic_part,flow/part/abstract.tcl,CORNER=FF ABSTRACT_STAGE=final,abstract_final_FF)
	@cp $(PART_LAYOUT)/final.gds $(VIEWS_DIR)/mpic_part.gds
	@cp $< $@

views-part: $(PART_PLACED_VIEWS)

views-part-final: $(PART_VIEWS)

# Top to placement
# The top is built on the routed partition's views, or on the placed partition's where TOP_VIEWS
# names them, as CI's early run does.
TOP_LAYOUT := $(LAYOUT_DIR)/mpic_top
TOP_PLACED_DEF := $(TOP_LAYOUT)/place.def
TOP_VIEWS ?= $(PART_VIEWS)
TOP_STAGE_INPUTS := $(addprefix flow/common/,platform.tcl pins.tcl scan_swap.tcl scan_stitch.tcl) flow/top/settings.tcl \
	$(TOP_SDC) $(addprefix tools/hooks/,after_sdc.tcl after_place.tcl)

$(eval $(call CONTENT_KEY,$(TOP_LAYOUT)/floorplan.odb,$(TOP_NETLIST) $(TOP_VIEWS) flow/top/floorplan.tcl \
	$(TOP_STAGE_INPUTS)))
$(TOP_LAYOUT)/floorplan.odb: $(TOP_LAYOUT)/floorplan.odb.key
	$(call PNR_RUN,mpic_top,flow/top/floorplan.tcl,,floorplan)

$(eval $(call CONTENT_KEY,$(TOP_PLACED_DEF),$(TOP_LAYOUT)/floorplan.odb flow/top/place.tcl flow/top/scan_order.tcl \
	$(TOP_STAGE_INPUTS)))
$(TOP_PLACED_DEF): $(TOP_PLACED_DEF).key
	$(call PNR_RUN,mpic_top,flow/top/place.tcl,,place)

floorplan-top: $(TOP_LAYOUT)/floorplan.odb

place-top: $(TOP_PLACED_DEF)

# Top from placement to GDS, stage by stage as for the partition
$(eval $(call CONTENT_KEY,$(TOP_LAYOUT)/cts.odb,$(TOP_PLACED_DEF) flow/top/cts.tcl $(TOP_STAGE_INPUTS)))
$(TOP_LAYOUT)/cts.odb: $(TOP_LAYOUT)/cts.odb.key
	$(call PNR_RUN,mpic_top,flow/top/cts.tcl,,cts)

$(eval $(call CONTENT_KEY,$(TOP_LAYOUT)/final.def,$(TOP_LAYOUT)/cts.odb flow/top/route.tcl tools/hooks/route_top.tcl \
	tools/hooks/after_route_top.tcl \
	$(TOP_STAGE_INPUTS)))
$(TOP_LAYOUT)/final.def: $(TOP_LAYOUT)/final.def.key
	$(call PNR_RUN,mpic_top,flow/top/route.tcl,,route)

.PHONY: cts-top route-top gds-top ir-estimate-top

cts-top: $(TOP_LAYOUT)/cts.odb

route-top: $(TOP_LAYOUT)/final.def

# The partition's own GDS fills the eight copies, so its LEF joins the technology file and its stream the inputs.
TOP_CELL_GDS := $(PART_CELL_GDS) $(VIEWS_DIR)/mpic_part.gds
TOP_LEFS := $(PART_LEFS) $(VIEWS_DIR)/mpic_part.lef

$(eval $(call CONTENT_KEY,$(TOP_LAYOUT)/final.gds,$(TOP_LAYOUT)/final.def $(TOP_VIEWS)))
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.gds.key
	@echo "GDS of mpic_top"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(@D)
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=mpic_top -rd in_def=$(TOP_LAYOUT)/final.def \
	    -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
	    -rd out_file=$(@:.gds=_new.gds) -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; rm -f $(@:.gds=_new.gds); exit 1; }
	@mv $(@:.gds=_new.gds) $@

gds-top: $(TOP_LAYOUT)/final.gds

# Static IR drop estimate of the top's grid and bumps, in OpenROAD as sign-off's analysis runs, on the
# floorplan or on IR_STAGE's DEF
ir-estimate-top: $(TOP_LAYOUT)/floorplan.odb
	@LAYOUT_DIR=$(TOP_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) openroad -threads $(THREADS) -exit \
	    flow/top/ir_estimate.tcl > $(TOP_LAYOUT)/ir_estimate.log 2>&1 || { tail -20 $(TOP_LAYOUT)/ir_estimate.log; exit 1; }
	@grep "^IR estimate" $(TOP_LAYOUT)/ir_estimate.log

# Floorplan check of each placed level, in OpenROAD itself
define CHECK_RUN
@echo "floorplan check of $(1)"
@CHECK_DEF=$(2) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) openroad -threads $(THREADS) -exit \
    flow/check_floorplan.tcl > $(LAYOUT_DIR)/$(1)/check_floorplan.log 2>&1 \
    || { grep -h "^FAIL" $(LAYOUT_DIR)/$(1)/check_floorplan.log; tail -3 $(LAYOUT_DIR)/$(1)/check_floorplan.log; exit 1; }
@tail -1 $(LAYOUT_DIR)/$(1)/check_floorplan.log
endef

# It judges the placed levels that are there, as CI's early run leaves them, and builds nothing.
floorplan-check:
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

# Checker run of a written job
# Only exit 0 passes. A difference ends as 1 and a search that gives no answer as 2, and both fail.
define EQUIV_CHECK
@cd $$(realpath $(1)) && start=$$(date +%s) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
    echo "$$(grep -ho 'Verdict: [A-Z -]*(exit [0-9]*)' eqcheck.out), $$(( $$(date +%s) - start )) s" | tee result.new; \
    test $$status -eq 0 && mv result.new result.txt
endef

# Partition against the RTL of the checkout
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
$(call EQUIV_CHECK,$(1))
endef

# Top against a given RTL, with the partitions as black boxes
# Arguments: the folder, the netlist, the RTL files, the stages of their synthesis and further options of
# the job. The reference writes the box file that both designs read. A routed netlist holds tap and fill
# cells, which have no function. The top has two clocks, so the job turns the checker's control rule off,
# and the proof then covers neither glitches on clocks and resets nor the crossings between clk_sym and
# apb_pclk. Those are judged by the crossing check of sign-off.
EQUIV_TOP_CLOCKS := clk_sym apb_pclk
EQUIV_LAYOUT_CELLS := TAPCELL* FILLER*
EQUIV_TOP_BUDGET := 1200

define EQUIV_RUN_TOP
@echo "equivalence of $(2)"
@rm -rf $(1) && mkdir -p $(1)/in
@$(SYNTH) ref --top mpic_top $(addprefix --lib ,$(call synth_libs,mpic_top)) \
    $(addprefix --blackbox ,$(synth_boxes.mpic_top)) $(addprefix -G ,$(synth_parameters.mpic_top)) \
    --remove-port scan_out --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(3) \
    > $(1)/reference.log 2>&1 || { cat $(1)/reference.log; exit 1; }
@python3 tools/eqcheck_job.py --top mpic_top --netlist $(2) $(if $(4),--stages $(4)) --folder $(1) \
    --libs $(call synth_libs,mpic_top) --clocks $(EQUIV_TOP_CLOCKS) --constant scan_en=0 \
    --remove-port scan_out --ignore-cells $(foreach cell,$(EQUIV_LAYOUT_CELLS),'$(cell)') $(5) \
    --budget $(EQUIV_TOP_BUDGET) --threads $(THREADS)
$(call EQUIV_CHECK,$(1))
endef

# A level synthesized from its own RTL, such as the derivative's partition, against that RTL
# Arguments: the folder, the level's synthesis name, the netlist and further options of the job.
define EQUIV_RUN_LEVEL
@echo "equivalence of $(3)"
@rm -rf $(1) && mkdir -p $(1)/in
@$(SYNTH) ref --top $(synth_top.$(2)) $(addprefix --lib ,$(call synth_libs,$(2))) \
    $(addprefix -G ,$(synth_parameters.$(2))) --remove-port scan_out \
    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(call synth_rtl,$(2)) > $(1)/reference.log 2>&1 \
    || { cat $(1)/reference.log; exit 1; }
@python3 tools/eqcheck_job.py --top $(synth_top.$(2)) --netlist $(3) --stages $(SYNTH_DIR)/$(2)/stages --folder $(1) \
    --libs $(call synth_libs,$(2)) --clocks clk_sym --constant scan_en=0 \
    --remove-port scan_out $(4) --threads $(THREADS)
$(call EQUIV_CHECK,$(1))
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
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,RVT LVT SLVT, \
	$(SCAN_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(SCAN_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(SCAN_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) $(SCAN_NLDM)/fakeregfile_128x64.lib

# The routed netlist once it exists, else the placed one, unless PART_SCAN_NETLIST or TOP_SCAN_NETLIST
# names another
scan_netlist = $(firstword $(wildcard $(LAYOUT_DIR)/$(1)/final.v) $(LAYOUT_DIR)/$(1)/place.v)
PART_SCAN_NETLIST ?= $(call scan_netlist,mpic_part)
TOP_SCAN_NETLIST ?= $(call scan_netlist,mpic_top)

define SCAN_RUN
@python3 scripts/scan_shift.py --level $(1) --netlist $(2) \
    --chains $(or $(SCAN_CHAINS_$(1)),$(LAYOUT_DIR)/$(1)/reports/scan_chains.rpt) $(3) --model tb/models/fakeregfile_128x64.v \
    $(addprefix --liberty ,$(SCAN_LIBS)) --out $(SCAN_DIR)/$(1) \
    --simulate "$(SIM) sim -f $(SCAN_DIR)/$(1)/sources.f --top scan_shift_bench --seed 1 \
        --threads $(THREADS) --build-threads $(THREADS) -sdf_mtm max +notimingchecks"
endef

check-scan-part:
	$(call SCAN_RUN,mpic_part,$(PART_SCAN_NETLIST))

PART_SCAN_CHAINS ?= $(LAYOUT_DIR)/mpic_part/reports/scan_chains.rpt

check-scan-top:
	$(call SCAN_RUN,mpic_top,$(TOP_SCAN_NETLIST),--part-netlist $(PART_SCAN_NETLIST) --part-chains $(PART_SCAN_CHAINS))

# Four-state reset simulation
# The netlist starts from X and runs with zero delays. Arguments: the file list and the bench's module.
reset_x_simulate = $(SIM) sim -f $(1) --top $(2) -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS)
