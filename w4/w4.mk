# the four-way derivative: the frozen RTL with the late change and REMAP_WAYS = 4, built by the
# same flow in a folder of its own, with its settings in flow/w4
W4 = $(BUILD)/w4
W4_RTL = $(W4)/rtl
W4_PATCHES = $(sort $(wildcard eco/*.patch)) w4/remap_ways.patch
W4_SETTINGS = BUILD=$(W4) RTL_ROOT=$(W4_RTL) FLOW_VARIANT=w4 REMAP_WAYS=
W4_MAKE = $(MAKE) --no-print-directory $(W4_SETTINGS)

# patched copy of the RTL
$(W4)/rtl.inputs: $(TOP_RTL) $(W4_PATCHES) FORCE
	$(call content_stamp,)
$(W4)/rtl.stamp: $(W4)/rtl.inputs
	@echo "w4: patched RTL"
	@rm -rf $(W4_RTL) && mkdir -p $(W4_RTL) && cp -r rtl/. $(W4_RTL)/
	@for patch in $(W4_PATCHES); do patch -s -d $(W4) -p1 < $$patch || exit 1; done
	@touch $@

# any flow target of the derivative, such as w4-final-port or w4-cell-origins
.PHONY: w4-rtl
w4-rtl: $(W4)/rtl.stamp
w4-%: $(W4)/rtl.stamp
	@$(W4_MAKE) $*

# the targets of the specification that sign-off does not measure, on the derivative's runs
W4_IR_REPORTS = build/signoff/dmig_port_w4/report.json=$(W4)/dmig_port/final.def build/signoff/dmig_top_w4/report.json=$(W4)/dmig_top/final.def
.PHONY: check-targets-w4 check-scan-w4 xcheck-w4
check-targets-w4: $(W4)/rtl.stamp
	@$(W4_MAKE) check-targets CHECKS=$(W4)/checks IR_REPORTS="$(W4_IR_REPORTS)"
check-scan-w4: $(W4)/rtl.stamp
	@$(W4_MAKE) check-scan-port check-scan-top CHECKS=$(W4)/checks

# further drc draws of the derivative's partition, beside its sign-off run's own draw
# the deck divides its wider die into 17 by 9 windows
W4_DRC_GRID = PORT_DRC_COLUMNS=17 PORT_DRC_ROWS=9
.PHONY: drc-draws-w4 drc-windows-w4
drc-draws-w4: $(W4)/rtl.stamp
	@$(W4_MAKE) drc-draws DRC_CONFIG=dmig_port_w4 DRC_RUN_DIR=build/signoff/dmig_port_w4 $(W4_DRC_GRID)
drc-windows-w4: $(W4)/rtl.stamp
	@$(W4_MAKE) drc-windows DRC_CONFIG=dmig_port_w4 DRC_RUN_DIR=build/signoff/dmig_port_w4 $(W4_DRC_GRID)

# four-state run of the derivative's RTL
xcheck-w4: $(W4)/rtl.stamp
	@mkdir -p $(W4)/xcheck
	@ls $(W4_RTL)/common/*.sv $(W4_RTL)/port/*.sv $(W4_RTL)/top/*.sv sim/macros/*.sv sim/cells/*.sv > $(W4)/xcheck/files.f
	@for file in dmig_tb_env dmig_device_memory dmig_ref_model dmig_host_agent dmig_fabric_responder dmig_memory_responder dmig_tb; do \
	  echo "tb/$$file.sv" >> $(W4)/xcheck/files.f; \
	done
	@tests/xcheck/run.sh $(W4)/xcheck/files.f

# the derivative from RTL to GDS, its two sign-off runs and the project's checks, every step
# run even after a failure
W4_SIGNOFF_STEPS = build-port build-top signoff-port signoff-top scan targets xcheck
.PHONY: signoff-w4
signoff-w4:
	@mkdir -p $(W4)/checks; : > $(W4)/checks/signoff_summary.txt; failed=0; \
	for step in $(W4_SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory signoff-w4-step-$$step $(SIGNOFF_SETTINGS) > $(W4)/checks/signoff_$$step.log 2>&1; status=$$?; \
	  tail -n 30 $(W4)/checks/signoff_$$step.log; \
	  if [ $$status -eq 0 ]; then result=passed; else result=FAILED; failed=$$((failed + 1)); fi; \
	  printf '%-14s %-8s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(W4)/checks/signoff_summary.txt; \
	done; \
	echo "== summary"; cat $(W4)/checks/signoff_summary.txt; \
	echo "$$failed of $(words $(W4_SIGNOFF_STEPS)) steps failed"; \
	[ $$failed -eq 0 ]

.PHONY: $(addprefix signoff-w4-step-,$(W4_SIGNOFF_STEPS))
signoff-w4-step-build-port: $(W4)/rtl.stamp
	@$(W4_MAKE) final-port gds-port views-port
signoff-w4-step-build-top: $(W4)/rtl.stamp
	@$(W4_MAKE) final-top gds-top flat-timing
signoff-w4-step-signoff-port:
	$(call signoff_level,dmig_port_w4)
signoff-w4-step-signoff-top:
	$(call signoff_level,dmig_top_w4)
signoff-w4-step-scan: check-scan-w4
signoff-w4-step-targets: check-targets-w4
signoff-w4-step-xcheck: xcheck-w4
