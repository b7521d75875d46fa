FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
REMAP_WAYS ?=
RTL_ROOT ?= rtl
# a derivative's settings, sourced after each level's own (flow/$(FLOW_VARIANT)/LEVEL.tcl)
FLOW_VARIANT ?=
VARIANT_SETTINGS = $(if $(FLOW_VARIANT),$(sort $(wildcard flow/$(FLOW_VARIANT)/*.tcl)))

# kit
KIT_LIBS = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_FILES = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# DFFHQx4 has no scan twin, and the xp cells crowd the pins
# synthesis also keeps the scan flops back, which the layout takes in by swapping
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICGx*DC*
DONT_USE = $(LAYOUT_DONT_USE) SDF*

# the fast corner, for hold from the clock tree on
FAST_LIB_FILES = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)

# cell layouts for the GDS, and the platform's layer map; the kit's macros have a LEF view only
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

# the typical corner, for the partition's third timing model
TYPICAL_LIB_FILES = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

# levels
PORT = $(BUILD)/dmig_port
TOP = $(BUILD)/dmig_top
COMMON_RTL = $(sort $(wildcard $(RTL_ROOT)/common/*.sv))
PORT_RTL = $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/port/*.sv))
TOP_RTL = $(PORT_RTL) $(sort $(wildcard $(RTL_ROOT)/top/*.sv))

PORT_MACROS = fakeram_256x64 fakeram7_256x34
TOP_MACROS = fakeram_256x128 fakeram7_2048x39
PORT_VIEWS = $(PORT)/final.lef $(PORT)/final_slow.lib $(PORT)/final_fast.lib $(PORT)/final_typical.lib

FLOW_COMMON = flow/platform.tcl
FLOW_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PNR_THREADS) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIB_FILES="$(LIB_FILES)" DONT_USE="$(LAYOUT_DONT_USE)" \
  BLOCK_SCAN_REPORT=$(PORT)/scan_chains.rpt SIGNOFF_MODE=func $(if $(FLOW_VARIANT),FLOW_VARIANT=$(FLOW_VARIANT))

# content stamps
# a stage reruns when the contents of its inputs or its settings change, whatever the file dates say
FORCE:
.PHONY: FORCE
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
$(PORT)/synth.inputs: $(PORT_RTL) constraints/dmig_port.sdc $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(LIB_FILES) $(DONT_USE) ways=$(REMAP_WAYS))
$(TOP)/synth.inputs: $(TOP_RTL) constraints/dmig_top.sdc $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(LIB_FILES) $(DONT_USE))

$(PORT)/synth.v: $(PORT)/synth.inputs
	@echo "dmig_port: synthesis"
	@SYNTH_TOP=dmig_port SYNTH_DIR=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(foreach m,$(PORT_MACROS),$(KIT_LIBS)/$(m).lib)" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(foreach m,$(PORT_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="" \
	SYNTH_PARAMETERS="$(if $(REMAP_WAYS),REMAP_WAYS=$(REMAP_WAYS))" \
	SYNTH_FILES="$(PORT_RTL)" SYNTH_SDC=constraints/dmig_port.sdc SIGNOFF_MODE=func \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

$(TOP)/synth.v: $(TOP)/synth.inputs
	@echo "dmig_top: synthesis"
	@SYNTH_TOP=dmig_top SYNTH_DIR=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(KIT_LIBS)/$(m).lib)" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="dmig_port" SYNTH_PARAMETERS="" \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/dmig_top.sdc SIGNOFF_MODE=func \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# layout stages, one script and one database each
# arguments: level, build folder, constraints, macro views (LEF, then Liberty), further inputs of the floorplan and of the chains,
# the macros' fast Liberty, and the GDS of hardened blocks
define layout_stages
$(2)/floorplan.inputs: $(2)/synth.v $(3) $(FLOW_COMMON) flow/floorplan.tcl $(foreach f,settings macros pins grid,flow/$(1)/$(f).tcl) $(VARIANT_SETTINGS) $(wildcard flow/$(1)/rows.tcl) $(6) FORCE
	$$(call content_stamp,$(PNR_VERSION) $(LIB_FILES) $(LAYOUT_DONT_USE) $(4) $(5) $(PNR_THREADS))
$(2)/scan.inputs: $(2)/floorplan.odb $(3) flow/scan_swap.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl $(VARIANT_SETTINGS) FORCE
	$$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS))
$(2)/gplace.inputs: $(2)/scan.odb $(3) flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(wildcard flow/$(1)/settings.tcl $(VARIANT_SETTINGS) flow/$(1)/spares.tcl flow/$(1)/regions.tcl) $(7) FORCE
	$$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS))
$(2)/place.inputs: $(2)/gplace.odb $(3) flow/detail_place.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl $(VARIANT_SETTINGS) FORCE
	$$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS))
$(2)/cts.inputs: $(2)/place.odb $(3) flow/clock_tree.tcl flow/boundary_hold.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl $(VARIANT_SETTINGS) $(6) FORCE
	$$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(FAST_LIB_FILES) $(8) $(PNR_CLOCK_TREE_ARGS_$(1)))
$(2)/route.inputs: $(2)/cts.odb $(3) flow/route.tcl flow/boundary_hold.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl $(VARIANT_SETTINGS) $(6) FORCE
	$$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(FAST_LIB_FILES) $(8))
$(2)/shift_hold.inputs: $(2)/route.odb $(3) flow/shift_hold.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl $(VARIANT_SETTINGS) $(6) FORCE
	$$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(FAST_LIB_FILES) $(8))
$(2)/final.inputs: $(2)/$(FINAL_FROM_$(1)).odb $(3) flow/final.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl $(VARIANT_SETTINGS) $(6) FORCE
	$$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(FAST_LIB_FILES) $(8) $(FINAL_FROM_$(1)))
$(2)/gds.inputs: $(2)/final.def flow/gds.py $(9) FORCE
	$$(call content_stamp,$(TECH_LEF) $(CELL_LEFS) $(4) $(GDS_FILES))

$(2)/final.gds: $(2)/gds.inputs
	@echo "$(1): gds"
	@$(PYTHON_EXE) flow/gds.py --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(4) \
	--gds $(GDS_FILES) $(if $(9),--block $(9)) --allow-empty fakeram $(2)/final.def $$@ > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }

# every stage writes its DEF beside its database
$(2)/%.def: $(2)/%.odb ;

$(2)/%.odb: $(2)/%.inputs
	@echo "$(1): $$*"
	@$(FLOW_ENV) LEVEL=$(1) RESULTS_DIR=$(2) SDC_FILE=$(3) MACRO_LEFS="$(4)" MACRO_LIBS="$(5)" \
	$$(if $$(filter $$*,$(CORNER_STAGES)),FAST_LIB_FILES="$(FAST_LIB_FILES)" FAST_MACRO_LIBS="$(8)") \
	CLOCK_TREE_ARGS="$(PNR_CLOCK_TREE_ARGS_$(1))" FINAL_FROM=$(FINAL_FROM_$(1)) \
	$$(PNR) -log $(2)/$$*.log flow/$$(STAGE_SCRIPT_$$*).tcl > /dev/null || { tail -20 $(2)/$$*.log; exit 1; }
endef

STAGE_SCRIPT_floorplan = floorplan
STAGE_SCRIPT_scan = scan_swap
STAGE_SCRIPT_gplace = global_place
STAGE_SCRIPT_place = detail_place
STAGE_SCRIPT_cts = clock_tree
STAGE_SCRIPT_route = route
STAGE_SCRIPT_shift_hold = shift_hold
STAGE_SCRIPT_final = final

# the top's shift paths through the reset bypasses get a hold repair of their own before fill
FINAL_FROM_dmig_port = route
FINAL_FROM_dmig_top = shift_hold

# stages that time and repair at both corners
CORNER_STAGES = cts route shift_hold final

PORT_MACRO_LEFS = $(foreach m,$(PORT_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
PORT_MACRO_LIBS = $(foreach m,$(PORT_MACROS),$(KIT_LIBS)/$(m).lib)
TOP_MACRO_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PORT)/final.lef
TOP_MACRO_LIBS = $(foreach m,$(TOP_MACROS),$(KIT_LIBS)/$(m).lib) $(PORT)/final_slow.lib
TOP_FAST_MACRO_LIBS = $(foreach m,$(TOP_MACROS),$(KIT_LIBS)/$(m).lib) $(PORT)/final_fast.lib

$(eval $(call layout_stages,dmig_port,$(PORT),constraints/dmig_port.sdc,$(PORT_MACRO_LEFS),$(PORT_MACRO_LIBS),,,$(PORT_MACRO_LIBS),))
$(eval $(call layout_stages,dmig_top,$(TOP),constraints/dmig_top.sdc,$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS),$(PORT_VIEWS),$(PORT)/scan_chains.rpt,$(TOP_FAST_MACRO_LIBS),$(PORT)/final.gds))

# the routed partition's abstract and one timing model a corner, each corner in a session of its own
$(PORT)/views.inputs: $(PORT)/final.odb flow/views.tcl $(FLOW_COMMON) constraints/dmig_port.sdc FORCE
	$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES))
$(PORT_VIEWS) &: $(PORT)/views.inputs
	@echo "dmig_port: views"
	@$(FLOW_ENV) LEVEL=dmig_port RESULTS_DIR=$(PORT) SDC_FILE=constraints/dmig_port.sdc VIEW_CORNER=slow \
	MACRO_LEFS="$(PORT_MACRO_LEFS)" MACRO_LIBS="$(PORT_MACRO_LIBS)" $(PNR) -log $(PORT)/views_slow.log flow/views.tcl > /dev/null || { tail -20 $(PORT)/views_slow.log; exit 1; }
	@$(FLOW_ENV) LIB_FILES="$(FAST_LIB_FILES)" LEVEL=dmig_port RESULTS_DIR=$(PORT) SDC_FILE=constraints/dmig_port.sdc VIEW_CORNER=fast \
	MACRO_LEFS="$(PORT_MACRO_LEFS)" MACRO_LIBS="$(PORT_MACRO_LIBS)" $(PNR) -log $(PORT)/views_fast.log flow/views.tcl > /dev/null || { tail -20 $(PORT)/views_fast.log; exit 1; }
	@$(FLOW_ENV) LIB_FILES="$(TYPICAL_LIB_FILES)" LEVEL=dmig_port RESULTS_DIR=$(PORT) SDC_FILE=constraints/dmig_port.sdc VIEW_CORNER=typical \
	MACRO_LEFS="$(PORT_MACRO_LEFS)" MACRO_LIBS="$(PORT_MACRO_LIBS)" $(PNR) -log $(PORT)/views_typical.log flow/views.tcl > /dev/null || { tail -20 $(PORT)/views_typical.log; exit 1; }

# targets
.PHONY: synth-port floorplan-port scan-port gplace-port place-port cts-port route-port final-port gds-port views-port
.PHONY: synth-top floorplan-top scan-top gplace-top place-top cts-top route-top final-top gds-top flow-ci cell-counts
synth-port: $(PORT)/synth.v
floorplan-port: $(PORT)/floorplan.odb
scan-port: $(PORT)/scan.odb
gplace-port: $(PORT)/gplace.odb
place-port: $(PORT)/place.odb
cts-port: $(PORT)/cts.odb
route-port: $(PORT)/route.odb
final-port: $(PORT)/final.odb
gds-port: $(PORT)/final.gds
views-port: $(PORT_VIEWS)
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
gplace-top: $(TOP)/gplace.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# the continuous-integration part of the flow: the partition through global placement
flow-ci: gplace-port

# cell counts of a synthesized netlist: all cells, buffers, inverters, flops and macros
COUNT_CELLS = awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_[LRS]+ /{all++; if ($$1 ~ /^BUF/) buf++; else if ($$1 ~ /^INV/) inv++; if ($$1 ~ /^(DFF|SDF)/) flop++} /^ *fakeram/{macro++} END{printf "cells %d buffers %d inverters %d logic %d flops %d macros %d\n", all, buf, inv, all-buf, flop, macro}'

cell-counts: $(PORT)/synth.v $(TOP)/synth.v
	@for ways in 3 4 5; do \
	  $(MAKE) --no-print-directory BUILD=$(BUILD)/ways$$ways REMAP_WAYS=$$ways $(BUILD)/ways$$ways/dmig_port/synth.v >/dev/null || exit 1; \
	  printf 'dmig_port REMAP_WAYS=%s: ' $$ways; $(COUNT_CELLS) $(BUILD)/ways$$ways/dmig_port/synth.v; \
	done
	@printf 'dmig_port: '; $(COUNT_CELLS) $(PORT)/synth.v
	@printf 'dmig_top: '; $(COUNT_CELLS) $(TOP)/synth.v

# flat timing of the routed levels, each partition copy with its own extraction
FLAT_MACRO_LEFS = $(PORT_MACRO_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
FLAT_MACRO_LIBS = $(PORT_MACRO_LIBS) $(foreach m,$(TOP_MACROS),$(KIT_LIBS)/$(m).lib)
$(TOP)/flat.inputs: $(TOP)/final.odb $(PORT)/final.odb constraints/dmig_top.sdc flow/flat_timing.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(LIB_FILES) $(FAST_LIB_FILES))
$(TOP)/flat_slack.rpt: $(TOP)/flat.inputs
	@echo "dmig_top: flat timing"
	@$(FLOW_ENV) RESULTS_DIR=$(TOP) BLOCK_RESULTS_DIR=$(PORT) SDC_FILE=constraints/dmig_top.sdc \
	MACRO_LEFS="$(FLAT_MACRO_LEFS)" MACRO_LIBS="$(FLAT_MACRO_LIBS)" FAST_LIB_FILES="$(FAST_LIB_FILES)" FAST_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	$(PNR) -log $(TOP)/flat.log flow/flat_timing.tcl > /dev/null || { tail -20 $(TOP)/flat.log; exit 1; }

# flat timing one corner a session, in both modes, as sign-off reads each corner
FLAT_CORNERS = slow fast typical
FLAT_MODES = func shift
FLAT_LIBS_slow = $(LIB_FILES)
FLAT_LIBS_fast = $(FAST_LIB_FILES)
FLAT_LIBS_typical = $(TYPICAL_LIB_FILES)
$(TOP)/final.v $(TOP)/final.spef $(PORT)/final.v $(PORT)/final.spef: %: $(TOP)/final.odb $(PORT)/final.odb ;

# arguments: top results, partition results, mode, corner
define flat_corner
$(1)/flat_$(3)_$(4).inputs: $(1)/final.v $(1)/final.spef $(2)/final.v $(2)/final.spef constraints/dmig_top.sdc flow/flat_timing.tcl $(FLOW_COMMON) FORCE
	$$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(FLAT_LIBS_$(4)) $(FLAT_MACRO_LIBS))
$(1)/flat_$(3)_$(4)_slack.rpt: $(1)/flat_$(3)_$(4).inputs
	@echo "$(1): flat timing, $(3) at $(4)"
	@$(FLOW_ENV) LIB_FILES="$(FLAT_LIBS_$(4))" SIGNOFF_MODE=$(3) FLAT_NAME=flat_$(3)_$(4) RESULTS_DIR=$(1) BLOCK_RESULTS_DIR=$(2) \
	SDC_FILE=constraints/dmig_top.sdc MACRO_LEFS="$(FLAT_MACRO_LEFS)" MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	$(PNR) -log $(1)/flat_$(3)_$(4).log flow/flat_timing.tcl > /dev/null || { tail -20 $(1)/flat_$(3)_$(4).log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_corner,$(TOP),$(PORT),$(mode),$(corner)))))
FLAT_CORNER_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TOP)/flat_$(mode)_$(corner)_slack.rpt))

.PHONY: flat-timing
flat-timing: $(TOP)/flat_slack.rpt $(FLAT_CORNER_REPORTS)

# placed cells by origin at each saved stage, a session a stage
ORIGIN_STAGES_dmig_port = floorplan scan gplace place cts route final
ORIGIN_STAGES_dmig_top = floorplan scan gplace place cts route shift_hold final
define cell_origins
$(2)/cell_origins.rpt: $(2)/final.odb flow/cell_origins.tcl
	@rm -f $$@.new
	@for stage in $$(ORIGIN_STAGES_$(1)); do \
	  RESULTS_DIR=$(2) STAGE=$$$$stage REPORT=$$@.new $$(PNR) -log $(2)/cell_origins_$$$$stage.log flow/cell_origins.tcl > /dev/null \
	  || { tail -5 $(2)/cell_origins_$$$$stage.log; rm -f $$@.new; exit 1; }; \
	done
	@mv $$@.new $$@
	@cat $$@
endef
$(eval $(call cell_origins,dmig_port,$(PORT)))
$(eval $(call cell_origins,dmig_top,$(TOP)))

.PHONY: cell-origins
cell-origins: $(PORT)/cell_origins.rpt $(TOP)/cell_origins.rpt

# the routed top's repair buffers by the nets that they drive
$(TOP)/repair_buffers.rpt: $(TOP)/final.odb flow/repair_buffers.tcl
	@RESULTS_DIR=$(TOP) REPORT=$@.new $(PNR) -log $(TOP)/repair_buffers.log flow/repair_buffers.tcl > /dev/null \
	|| { tail -5 $(TOP)/repair_buffers.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: repair-buffers
repair-buffers: $(TOP)/repair_buffers.rpt

# pictures of a level's layout, drawn by KLayout from its DEF
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS)

$(PORT)/%.png: $(PORT)/%.def flow/pictures.py
	$(PYTHON_EXE) flow/pictures.py $@ $< $(PICTURE_LEFS) $(PORT_MACRO_LEFS)
$(TOP)/%.png: $(TOP)/%.def flow/pictures.py
	$(PYTHON_EXE) flow/pictures.py $@ $< $(PICTURE_LEFS) $(TOP_MACRO_LEFS)

.PHONY: pictures
pictures: $(foreach stage,place final,$(PORT)/$(stage).png $(TOP)/$(stage).png)

# static drop estimate of the routed top, one supply net a session, in OpenROAD from the DEF
# the partitions' power is their own sign-off figure (power_mw of the partition's run 60)
IR_PARTITION_W ?= 0.0368
IR_ACTIVITY ?= 0.1
IR_ESTIMATE_LIBS = $(TYPICAL_LIB_FILES) $(foreach m,$(TOP_MACROS),$(KIT_LIBS)/$(m).lib) $(PORT)/final_typical.lib
$(TOP)/ir_%.voltage.csv: $(TOP)/final.def $(TOP)/final.spef $(PORT)/final.lef flow/ir_estimate.tcl
	@echo "dmig_top: drop estimate, $*"
	@RESULTS_DIR=$(TOP) IR_NET=$* PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PORT)/final.lef" \
	LIB_FILES="$(IR_ESTIMATE_LIBS)" MACRO_LIBS= DEF_FILE=$(TOP)/final.def SPEF_FILE=$(TOP)/final.spef \
	SIGNOFF_MODE=func SDC_FILE=constraints/dmig_top.sdc IR_ACTIVITY=$(IR_ACTIVITY) IR_VOLTS=0.7 IR_PARTITION=dmig_port IR_PARTITION_W=$(IR_PARTITION_W) \
	openroad -no_splash -no_init -threads $(PNR_THREADS) -exit -log $(TOP)/ir_$*.log flow/ir_estimate.tcl > /dev/null \
	|| { tail -20 $(TOP)/ir_$*.log; exit 1; }
$(TOP)/ir_estimate.rpt: $(TOP)/ir_VDD.voltage.csv $(TOP)/ir_VSS.voltage.csv
	@grep -h -A9 "IR report" $(TOP)/ir_VDD.log $(TOP)/ir_VSS.log > $@ || { echo "no IR report in $(TOP)/ir_*.log"; rm -f $@; exit 1; }
	@cat $@

.PHONY: ir-estimate
ir-estimate: $(TOP)/ir_estimate.rpt
