EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

# the partition's global-placed netlist against its RTL
EQUIV_PORT = $(BUILD)/equiv/dmig_port
EQUIV_PORT_NETLIST ?= $(PORT)/gplace.v
EQUIV_REF_LIBS = $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(PORT_MACRO_LIBS)
EQUIV_LIBS = $(LIB_FILES) $(PORT_MACRO_LIBS)
comma := ,

# scan outputs are stitched only in the netlist, and taps and spare cells have no function
.PHONY: equiv-port
equiv-port: $(PORT)/gplace.odb
	@echo "dmig_port: equivalence of $(EQUIV_PORT_NETLIST) with the RTL"
	@rm -rf $(EQUIV_PORT) && mkdir -p $(EQUIV_PORT)/in
	@$(SYNTH) ref --top dmig_port $(if $(REMAP_WAYS),-G REMAP_WAYS=$(REMAP_WAYS)) \
	  $(foreach lib,$(EQUIV_REF_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_PORT)/in/ref.findings -o $(EQUIV_PORT)/in/ref.v $(PORT_RTL) > $(EQUIV_PORT)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_PORT)/ref.log; exit 1; }
	@python3 tools/equiv/netlist_copy.py $(EQUIV_PORT_NETLIST) $(EQUIV_PORT)/in/net.v \
	  --remove-port scan_out --remove-master 'TAPCELL_*' --remove-instance 'spare_*'
	@cp -r $(PORT)/stages $(EQUIV_PORT)/in/stages
	@sed -e 's|@TOP@|dmig_port|g' -e "s|@CLOCKS@|'clk'|" -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e "s|@LIBS@|$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))|" \
	  tools/equiv/job.yaml.in > $(EQUIV_PORT)/job.yaml
	@cd $(EQUIV_PORT) && cd "$$(pwd -P)" && \
	  timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | tail -1; \
	  if [ $$status -ne 0 ]; then echo "dmig_port: equivalence failed (exit $$status), see $(EQUIV_PORT)/run.log"; exit 1; fi
