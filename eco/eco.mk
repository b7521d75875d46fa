# the late change, as an ECO on the routed partition
# the frozen RTL and flow build the start database; the patches apply to a copy of the RTL
ECO = $(BUILD)/eco
ECO_RTL = $(ECO)/rtl
ECO_PORT = $(ECO)/dmig_port
ECO_TOP = $(ECO)/dmig_top
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_PORT_RTL = $(patsubst $(RTL_ROOT)/%,$(ECO_RTL)/%,$(PORT_RTL))
ECO_PORT_VIEWS = $(ECO_PORT)/final.lef $(ECO_PORT)/final_slow.lib $(ECO_PORT)/final_fast.lib $(ECO_PORT)/final_typical.lib

# patched copy of the RTL
$(ECO)/rtl.inputs: $(TOP_RTL) $(ECO_PATCHES) FORCE
	$(call content_stamp,)
$(ECO)/rtl.stamp: $(ECO)/rtl.inputs
	@echo "eco: patched RTL"
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL) && cp -r rtl/. $(ECO_RTL)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO) -p1 < $$patch || exit 1; done
	@touch $@
$(ECO_PORT_RTL): $(ECO)/rtl.stamp ;

# synthesis of the patched partition, which the equivalence of the ECO compares against
$(ECO_PORT)/synth.inputs: $(ECO)/rtl.stamp $(ECO_PORT_RTL) constraints/dmig_port.sdc $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(LIB_FILES) $(DONT_USE) ways=$(REMAP_WAYS))
$(ECO_PORT)/synth.v: $(ECO_PORT)/synth.inputs
	@echo "eco: dmig_port synthesis"
	@SYNTH_TOP=dmig_port SYNTH_DIR=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(PORT_MACRO_LIBS)" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(PORT_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="" \
	SYNTH_PARAMETERS="$(if $(REMAP_WAYS),REMAP_WAYS=$(REMAP_WAYS))" \
	SYNTH_FILES="$(ECO_PORT_RTL)" SYNTH_SDC=constraints/dmig_port.sdc SIGNOFF_MODE=func \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# the change on the routed database, then fill, extraction and reports as in the flow's last stage
$(ECO_PORT)/route.inputs: $(PORT)/final.odb $(PORT)/final.spef flow/eco.tcl flow/boundary_hold.tcl $(FLOW_COMMON) flow/dmig_port/settings.tcl constraints/dmig_port.sdc FORCE
	$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(FAST_LIB_FILES) $(PORT_MACRO_LIBS))
$(ECO_PORT)/route.odb: $(ECO_PORT)/route.inputs
	@echo "eco: dmig_port change and route"
	@$(FLOW_ENV) LEVEL=dmig_port RESULTS_DIR=$(ECO_PORT) SDC_FILE=constraints/dmig_port.sdc \
	START_DB=$(PORT)/final.odb START_SPEF=$(PORT)/final.spef \
	MACRO_LEFS="$(PORT_MACRO_LEFS)" MACRO_LIBS="$(PORT_MACRO_LIBS)" FAST_LIB_FILES="$(FAST_LIB_FILES)" FAST_MACRO_LIBS="$(PORT_MACRO_LIBS)" \
	$(PNR) -log $(ECO_PORT)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(ECO_PORT)/eco.log; exit 1; }
$(ECO_PORT)/final.inputs: $(ECO_PORT)/route.odb flow/final.tcl $(FLOW_COMMON) flow/dmig_port/settings.tcl constraints/dmig_port.sdc FORCE
	$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(FAST_LIB_FILES) $(PORT_MACRO_LIBS))
$(ECO_PORT)/final.odb: $(ECO_PORT)/final.inputs
	@echo "eco: dmig_port final"
	@$(FLOW_ENV) LEVEL=dmig_port RESULTS_DIR=$(ECO_PORT) SDC_FILE=constraints/dmig_port.sdc FINAL_FROM=route \
	MACRO_LEFS="$(PORT_MACRO_LEFS)" MACRO_LIBS="$(PORT_MACRO_LIBS)" FAST_LIB_FILES="$(FAST_LIB_FILES)" FAST_MACRO_LIBS="$(PORT_MACRO_LIBS)" \
	$(PNR) -log $(ECO_PORT)/final.log flow/final.tcl > /dev/null || { tail -20 $(ECO_PORT)/final.log; exit 1; }
$(ECO_PORT)/final.def $(ECO_PORT)/final.v $(ECO_PORT)/final.spef: $(ECO_PORT)/final.odb ;

$(ECO_PORT)/gds.inputs: $(ECO_PORT)/final.def flow/gds.py FORCE
	$(call content_stamp,$(TECH_LEF) $(CELL_LEFS) $(PORT_MACRO_LEFS) $(GDS_FILES))
$(ECO_PORT)/final.gds: $(ECO_PORT)/gds.inputs
	@echo "eco: dmig_port gds"
	@$(PYTHON_EXE) flow/gds.py --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(PORT_MACRO_LEFS) \
	--gds $(GDS_FILES) --allow-empty fakeram $(ECO_PORT)/final.def $@ > $(ECO_PORT)/gds.log 2>&1 || { tail -20 $(ECO_PORT)/gds.log; exit 1; }

# views, one corner a session; the abstract must equal the one that the top was built with
$(ECO_PORT)/views.inputs: $(ECO_PORT)/final.odb flow/views.tcl $(FLOW_COMMON) constraints/dmig_port.sdc FORCE
	$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES))
$(ECO_PORT_VIEWS) &: $(ECO_PORT)/views.inputs $(PORT)/final.lef
	@echo "eco: dmig_port views"
	@for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; typical) libs="$(TYPICAL_LIB_FILES)";; esac; \
	  $(FLOW_ENV) LIB_FILES="$$libs" LEVEL=dmig_port RESULTS_DIR=$(ECO_PORT) SDC_FILE=constraints/dmig_port.sdc VIEW_CORNER=$$corner \
	  MACRO_LEFS="$(PORT_MACRO_LEFS)" MACRO_LIBS="$(PORT_MACRO_LIBS)" $(PNR) -log $(ECO_PORT)/views_$$corner.log flow/views.tcl > /dev/null || { tail -20 $(ECO_PORT)/views_$$corner.log; exit 1; }; \
	done
	@cmp -s $(ECO_PORT)/final.lef $(PORT)/final.lef || { echo "eco: the partition's abstract changed"; diff $(PORT)/final.lef $(ECO_PORT)/final.lef | head -20; exit 1; }

# the top, built again from the patched RTL around the changed partition, whose abstract is the
# one that the frozen top was built with
ECO_TOP_RTL = $(patsubst $(RTL_ROOT)/%,$(ECO_RTL)/%,$(sort $(wildcard $(RTL_ROOT)/top/*.sv)))
ECO_TOP_MACRO_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(ECO_PORT)/final.lef
ECO_TOP_MACRO_LIBS = $(foreach m,$(TOP_MACROS),$(KIT_LIBS)/$(m).lib) $(ECO_PORT)/final_slow.lib
ECO_TOP_FAST_MACRO_LIBS = $(foreach m,$(TOP_MACROS),$(KIT_LIBS)/$(m).lib) $(ECO_PORT)/final_fast.lib
$(ECO_TOP_RTL): $(ECO)/rtl.stamp ;

$(ECO_TOP)/synth.inputs: $(ECO)/rtl.stamp $(ECO_PORT_RTL) $(ECO_TOP_RTL) constraints/dmig_top.sdc $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(LIB_FILES) $(DONT_USE))
$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.inputs
	@echo "eco: dmig_top synthesis"
	@SYNTH_TOP=dmig_top SYNTH_DIR=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(KIT_LIBS)/$(m).lib)" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="dmig_port" SYNTH_PARAMETERS="" \
	SYNTH_FILES="$(ECO_PORT_RTL) $(ECO_TOP_RTL)" SYNTH_SDC=constraints/dmig_top.sdc SIGNOFF_MODE=func \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

$(eval $(call layout_stages,dmig_top,$(ECO_TOP),constraints/dmig_top.sdc,$(ECO_TOP_MACRO_LEFS),$(ECO_TOP_MACRO_LIBS),$(ECO_PORT_VIEWS),$(PORT)/scan_chains.rpt,$(ECO_TOP_FAST_MACRO_LIBS),$(ECO_PORT)/final.gds))

# flat timing of the top with the changed partition
$(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_corner,$(ECO_TOP),$(ECO_PORT),$(mode),$(corner)))))
ECO_FLAT_CORNER_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(ECO_TOP)/flat_$(mode)_$(corner)_slack.rpt))
$(ECO_TOP)/flat.inputs: $(ECO_TOP)/final.odb $(ECO_PORT)/final.odb constraints/dmig_top.sdc flow/flat_timing.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(PNR_VERSION) $(PNR_THREADS) $(LIB_FILES) $(FAST_LIB_FILES))
$(ECO_TOP)/flat_slack.rpt: $(ECO_TOP)/flat.inputs
	@echo "eco: flat timing"
	@$(FLOW_ENV) RESULTS_DIR=$(ECO_TOP) BLOCK_RESULTS_DIR=$(ECO_PORT) SDC_FILE=constraints/dmig_top.sdc \
	MACRO_LEFS="$(FLAT_MACRO_LEFS)" MACRO_LIBS="$(FLAT_MACRO_LIBS)" FAST_LIB_FILES="$(FAST_LIB_FILES)" FAST_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	$(PNR) -log $(ECO_TOP)/flat.log flow/flat_timing.tcl > /dev/null || { tail -20 $(ECO_TOP)/flat.log; exit 1; }

.PHONY: eco-rtl eco-synth eco-port eco-top eco eco-pictures
eco-rtl: $(ECO)/rtl.stamp
eco-synth: $(ECO_PORT)/synth.v
eco-port: $(ECO_PORT)/final.gds $(ECO_PORT_VIEWS) $(ECO_PORT)/synth.v
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/flat_slack.rpt $(ECO_FLAT_CORNER_REPORTS)
eco: eco-port eco-top

# the directed tests of the change pass on the patched RTL and fail on the frozen one
.PHONY: eco-test
eco-test: $(ECO)/rtl.stamp
	@SIM_THREADS=$(CHECK_THREADS) tests/eco/run.sh $(ECO) $(ECO)/tests

# four-state run of the patched RTL
.PHONY: xcheck-eco
xcheck-eco: $(ECO)/rtl.stamp
	@mkdir -p $(ECO)/xcheck
	@ls $(ECO_RTL)/common/*.sv $(ECO_RTL)/port/*.sv $(ECO_RTL)/top/*.sv sim/macros/*.sv sim/cells/*.sv > $(ECO)/xcheck/files.f
	@for file in dmig_tb_env dmig_device_memory dmig_ref_model dmig_host_agent dmig_fabric_responder dmig_memory_responder dmig_tb; do \
	  echo "tb/$$file.sv" >> $(ECO)/xcheck/files.f; \
	done
	@tests/xcheck/run.sh $(ECO)/xcheck/files.f

# pictures of the changed partition and the top around it
$(ECO_PORT)/final.png: $(ECO_PORT)/final.def flow/pictures.py
	$(PYTHON_EXE) flow/pictures.py $@ $< $(PICTURE_LEFS) $(PORT_MACRO_LEFS)
$(ECO_TOP)/%.png: $(ECO_TOP)/%.def flow/pictures.py
	$(PYTHON_EXE) flow/pictures.py $@ $< $(PICTURE_LEFS) $(ECO_TOP_MACRO_LEFS)
# further seeded drc draws of the changed partition, in a folder of their own
.PHONY: drc-draws-eco drc-windows-eco
ECO_DRC = DRC_CONFIG=dmig_port_eco DRC_RUN_DIR=$(BUILD)/signoff/dmig_port_eco DRC_DRAWS=$(ECO)/drc_draws DRC_DEF=$(ECO_PORT)/final.def
drc-draws-eco: $(ECO_PORT)/final.gds
	@$(MAKE) --no-print-directory drc-draws $(ECO_DRC)
drc-windows-eco:
	@$(MAKE) --no-print-directory drc-windows $(ECO_DRC)

eco-pictures: $(ECO_PORT)/final.png $(ECO_TOP)/final.png

# release 1.0's top after the late change as built at commit 67484ab, the frozen top's routed
# database with the changed partition's layout merged in; no build or check uses it
ECO_REASSEMBLED = $(ECO)/dmig_top_reassembled
$(ECO_REASSEMBLED)/gds.inputs: $(TOP)/final.def $(ECO_PORT)/final.gds $(ECO_PORT)/final.lef flow/gds.py FORCE
	$(call content_stamp,$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(GDS_FILES))
$(ECO_REASSEMBLED)/final.gds: $(ECO_REASSEMBLED)/gds.inputs
	@echo "eco: dmig_top reassembled gds"
	@$(PYTHON_EXE) flow/gds.py --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(ECO_PORT)/final.lef \
	--gds $(GDS_FILES) --block $(ECO_PORT)/final.gds --allow-empty fakeram $(TOP)/final.def $@ > $(ECO_REASSEMBLED)/gds.log 2>&1 || { tail -20 $(ECO_REASSEMBLED)/gds.log; exit 1; }
.PHONY: eco-top-reassembled
eco-top-reassembled: $(ECO_REASSEMBLED)/final.gds
