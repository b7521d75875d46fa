# hand-off views of both levels, before and after the late change
HANDOFF = $(BUILD)/handoff
HANDOFF_SETS = before after
HANDOFF_BUDGETS = signoff/dmig_port.toml

define handoff_set
$(HANDOFF)/$(1)/stamp: $(2)/final.odb $(2)/final.gds $(2)/final.v $(2)/final.spef $(2)/final.lef $(2)/final_slow.lib $(2)/final_fast.lib $(2)/final_typical.lib \
  $(5)/final.odb $(5)/final.v $(5)/final.spef $(3) $(4) flow/handoff.tcl flow/manifest.py $(FLOW_COMMON) constraints/dmig_port.sdc constraints/dmig_top.sdc
	@echo "hand-off: $(1)"
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/dmig_port $(HANDOFF)/$(1)/dmig_top
	@cp $(2)/final.odb $(2)/final.def $(2)/final.gds $(2)/final.v $(2)/final.spef $(2)/final.lef \
	  $(2)/final_slow.lib $(2)/final_fast.lib $(2)/final_typical.lib $(HANDOFF)/$(1)/dmig_port/
	@cp $(5)/final.odb $(5)/final.def $(5)/final.v $(5)/final.spef $(HANDOFF)/$(1)/dmig_top/
	@cp $(3) $(HANDOFF)/$(1)/dmig_top/final.gds
	@cp $(firstword $(dir $(4)))flat_*.rpt $(HANDOFF)/$(1)/dmig_top/
	@for level in dmig_port dmig_top; do \
	  for mode in func shift; do \
	    case $$$$level in \
	      dmig_port) lefs="$(PORT_MACRO_LEFS)"; libs="$(PORT_MACRO_LIBS)";; \
	      dmig_top) lefs="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(2)/final.lef"; libs="$(foreach m,$(TOP_MACROS),$(KIT_LIBS)/$(m).lib) $(2)/final_slow.lib";; \
	    esac; \
	    $(FLOW_ENV) SIGNOFF_MODE=$$$$mode HANDOFF_DB=$(HANDOFF)/$(1)/$$$$level/final.odb SDC_FILE=constraints/$$$$level.sdc \
	    HANDOFF_SDC=$(HANDOFF)/$(1)/$$$$level/$$$${level}_$$$$mode.sdc MACRO_LEFS="$$$$lefs" MACRO_LIBS="$$$$libs" \
	    $(PNR) -log $(HANDOFF)/$(1)/$$$$level/sdc_$$$$mode.log flow/handoff.tcl > /dev/null || { tail -20 $(HANDOFF)/$(1)/$$$$level/sdc_$$$$mode.log; exit 1; }; \
	  done; \
	done
	@sed -n '/^# partition budgets/,/^\[\[macro\]\]/p' $(HANDOFF_BUDGETS) | sed '$$$$d' > $(HANDOFF)/$(1)/dmig_port/budgets.toml
	@$(PYTHON_EXE) flow/manifest.py $(HANDOFF)/$(1) dmig_port=$(2) dmig_top=$(5) \
	  dmig_top/final.gds=$(3) dmig_top/flat_=$(firstword $(dir $(4))) > $(HANDOFF)/$(1)/manifest.txt
	@touch $$@
endef

$(eval $(call handoff_set,before,$(PORT),$(TOP)/final.gds,$(TOP)/flat_slack.rpt $(FLAT_CORNER_REPORTS),$(TOP)))
$(eval $(call handoff_set,after,$(ECO_PORT),$(ECO_TOP)/final.gds,$(ECO_TOP)/flat_slack.rpt $(ECO_FLAT_CORNER_REPORTS),$(ECO_TOP)))

# a derivative has the late change in its RTL, so it hands off one set
ifneq ($(FLOW_VARIANT),)
HANDOFF_SETS = $(FLOW_VARIANT)
HANDOFF_BUDGETS = signoff/dmig_port_$(FLOW_VARIANT).toml
$(eval $(call handoff_set,$(FLOW_VARIANT),$(PORT),$(TOP)/final.gds,$(TOP)/flat_slack.rpt $(FLAT_CORNER_REPORTS),$(TOP)))
endif

.PHONY: handoff
handoff: $(foreach set,$(HANDOFF_SETS),$(HANDOFF)/$(set)/stamp)
