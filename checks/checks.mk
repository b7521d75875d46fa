# the specification's targets that sign-off does not measure
INSERTION_LIMIT_PS = 600
SKEW_LIMIT_PS = 100
SLVT_LIMIT_PCT = 35
IR_LIMIT_PCT = 3
CHANNEL_MAX_UM = 12
PORT_ASPECT = 2
TOP_ASPECT = 3
PORT_TOP_LAYER = M6
TOP_SIGNAL_LAYER = M7
TOP_SUPPLY_LAYER = M9

# tolerances, derived in checks/README.rst
ASPECT_TOLERANCE_PCT = 10
PORT_UTILIZATION_PCT = 52
PORT_UTILIZATION_TOLERANCE_PCT = 0.5

CHECKS = $(BUILD)/checks
CHECK_THREADS ?= 4
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
NETLIST_SIM ?= tools/hooks/netlist_sim
CHECK_PORT_MACRO_LEFS = $(foreach m,$(PORT_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
CHECK_TOP_MACRO_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
CHECK_MACRO_LIBS = $(foreach m,$(PORT_MACROS) $(TOP_MACROS),$(KIT_LIBS)/$(m).lib)
IR_REPORTS = $(BUILD)/signoff/dmig_port/report.json=build/dmig_port/final.def $(BUILD)/signoff/dmig_top/report.json=build/dmig_top/final.def

# checks of the routed databases, which never start the flow
.PHONY: check-scan-port check-scan-top check-scan-top-eco check-targets check-targets-eco check-cases checks
check-scan-port:
	@CELL_MODELS=$(CELL_MODELS) NETLIST_SIM=$(NETLIST_SIM) SIM_THREADS=$(CHECK_THREADS) checks/scan_shift.sh dmig_port $(PORT)/final.v $(PORT)/scan_chains.rpt $(CHECKS)/scan_port

check-scan-top:
	@CELL_MODELS=$(CELL_MODELS) NETLIST_SIM=$(NETLIST_SIM) SIM_THREADS=$(CHECK_THREADS) checks/scan_shift.sh dmig_top $(TOP)/final.v $(TOP)/scan_chains.rpt $(CHECKS)/scan_top \
	dmig_port=$(PORT)/final.v=$(PORT)/scan_chains.rpt

check-targets: PNR_THREADS = $(CHECK_THREADS)
check-targets:
	@PNR="$(PNR)" PORT_DIR=$(PORT) TOP_DIR=$(TOP) SDC_FILE=constraints/dmig_top.sdc SIGNOFF_MODE=func \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CHECK_PORT_MACRO_LEFS) $(CHECK_TOP_MACRO_LEFS)" \
	PORT_MACRO_LEFS="$(CHECK_PORT_MACRO_LEFS)" TOP_MACRO_LEFS="$(CHECK_TOP_MACRO_LEFS)" \
	LIB_FILES="$(LIB_FILES)" MACRO_LIBS="$(CHECK_MACRO_LIBS)" \
	INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_REPORTS="$(IR_REPORTS)" CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
	PORT_ASPECT=$(PORT_ASPECT) TOP_ASPECT=$(TOP_ASPECT) ASPECT_TOLERANCE_PCT=$(ASPECT_TOLERANCE_PCT) \
	PORT_UTILIZATION_PCT=$(PORT_UTILIZATION_PCT) PORT_UTILIZATION_TOLERANCE_PCT=$(PORT_UTILIZATION_TOLERANCE_PCT) \
	PORT_TOP_LAYER=$(PORT_TOP_LAYER) TOP_SIGNAL_LAYER=$(TOP_SIGNAL_LAYER) TOP_SUPPLY_LAYER=$(TOP_SUPPLY_LAYER) \
	checks/targets.sh $(CHECKS)/targets

# the same targets and the top's chains after the late change
check-targets-eco:
	@$(MAKE) --no-print-directory check-targets PORT=$(ECO_PORT) TOP=$(ECO_TOP) CHECKS=$(CHECKS)/eco \
	IR_REPORTS="$(BUILD)/signoff/dmig_port_eco/report.json=$(ECO_PORT)/final.def $(BUILD)/signoff/dmig_top_eco/report.json=$(ECO_TOP)/final.def"

check-scan-top-eco:
	@CELL_MODELS=$(CELL_MODELS) NETLIST_SIM=$(NETLIST_SIM) SIM_THREADS=$(CHECK_THREADS) checks/scan_shift.sh dmig_top $(ECO_TOP)/final.v $(ECO_TOP)/scan_chains.rpt $(CHECKS)/eco/scan_top \
	dmig_port=$(ECO_PORT)/final.v=$(PORT)/scan_chains.rpt

checks: check-scan-port check-scan-top check-scan-top-eco check-targets check-targets-eco

# further drc draws of the partition, each a sign-off run of the drc check alone with its own
# seed and folder, and the count of the partition's windows that the draws have checked
DRC_SEEDS ?= 41 42 43 44 45 46 47 48
DRC_DRAW_THREADS ?= 3
DRC_CONFIG ?= dmig_port
DRC_RUN_DIR ?= $(BUILD)/signoff/$(DRC_CONFIG)
DRC_DRAWS ?= $(BUILD)/drc_draws
DRC_DEF ?= $(PORT)/final.def
DRC_DRAW_DIRS ?= $(DRC_RUN_DIR) $(patsubst %/drc,%,$(wildcard $(DRC_DRAWS)/s*/drc))
PORT_DRC_COLUMNS = 16
PORT_DRC_ROWS = 8
.PHONY: drc-draws drc-windows
drc-draws:
	@mkdir -p $(DRC_DRAWS)
	@for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(DRC_CONFIG).toml --only drc --seed $$seed -j $(DRC_DRAW_THREADS) --out $(DRC_DRAWS)/s$$seed \
	    > $(DRC_DRAWS)/s$$seed.log 2>&1; \
	  grep -q '^PASS  drc' $(DRC_DRAWS)/s$$seed.log || { tail -5 $(DRC_DRAWS)/s$$seed.log; echo "seed $$seed: drc did not pass"; exit 1; }; \
	  echo "seed $$seed: drc passed"; \
	done
	@$(MAKE) --no-print-directory drc-windows DRC_DRAW_DIRS="$(DRC_RUN_DIR) $(addprefix $(DRC_DRAWS)/s,$(DRC_SEEDS))"
drc-windows:
	@$(PYTHON_EXE) checks/drc_windows.py $(DRC_DEF) $(PORT_DRC_COLUMNS) $(PORT_DRC_ROWS) $(DRC_DRAW_DIRS)

# bad inputs
check-cases:
	@tests/cases/checks/run.sh $(CHECKS)/cases $(sort $(wildcard tests/cases/checks/*.sed))

# full sign-off, every step run even after a failure
# the layout keeps its pinned thread count, so that the rebuilt databases equal the ones in runs/
SIGNOFF_THREADS ?= 8
SIGNOFF_SETTINGS = SYNTH_THREADS=$(SIGNOFF_THREADS)
SIGNOFF_STEPS = build-port build-top build-eco signoff-port signoff-top signoff-port-eco signoff-top-eco \
  scan-port scan-top scan-top-eco targets targets-eco xcheck xcheck-eco eco-test

.PHONY: signoff $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff:
	@mkdir -p $(CHECKS); : > $(CHECKS)/signoff_summary.txt; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory signoff-step-$$step $(SIGNOFF_SETTINGS) > $(CHECKS)/signoff_$$step.log 2>&1; status=$$?; \
	  tail -n 30 $(CHECKS)/signoff_$$step.log; \
	  if [ $$status -eq 0 ]; then result=passed; else result=FAILED; failed=$$((failed + 1)); fi; \
	  printf '%-14s %-8s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS)/signoff_summary.txt; \
	done; \
	echo "== summary"; cat $(CHECKS)/signoff_summary.txt; \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	[ $$failed -eq 0 ]

signoff-step-build-port:
	@$(MAKE) --no-print-directory final-port gds-port views-port
signoff-step-build-top:
	@$(MAKE) --no-print-directory final-top gds-top flat-timing
signoff-step-build-eco:
	@$(MAKE) --no-print-directory eco

# only a PASS verdict counts, because OPEN leaves the level unsigned
# SIGNOFF_FLAGS = --release applies the release bars, under which nothing may be open
SIGNOFF_FLAGS ?=
define signoff_level
	@mkdir -p $(CHECKS)
	@signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(CHECKS)/signoff_$(1).log 2>&1; status=$$?; \
	tail -n 40 $(CHECKS)/signoff_$(1).log; \
	grep -q '^SIGNOFF PASS' $(CHECKS)/signoff_$(1).log || { echo "$(1): no SIGNOFF PASS (exit $$status)"; exit 1; }
endef
signoff-step-signoff-port:
	$(call signoff_level,dmig_port)
signoff-step-signoff-top:
	$(call signoff_level,dmig_top)
signoff-step-signoff-port-eco:
	$(call signoff_level,dmig_port_eco)
signoff-step-signoff-top-eco:
	$(call signoff_level,dmig_top_eco)

signoff-step-scan-port: check-scan-port
signoff-step-scan-top: check-scan-top
signoff-step-scan-top-eco: check-scan-top-eco
signoff-step-targets: check-targets
signoff-step-targets-eco: check-targets-eco
signoff-step-xcheck:
	@tests/xcheck/run.sh
signoff-step-xcheck-eco: xcheck-eco
signoff-step-eco-test: eco-test
