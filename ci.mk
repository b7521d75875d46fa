CI_THREADS ?= 4
# the sign-off runs spread mutants and gate runs over more cores than the flow's pinned count
CI_SIGNOFF_JOBS ?= 12
CI_LOGS = $(BUILD)/ci
comma := ,

# mutants join the function checks once the bench passes, coverage from RTL freeze on
CI_MUTANTS ?= 1
CI_COVERAGE ?= 1
CI_FUNCTION = lock,design,bench$(if $(filter 1,$(CI_COVERAGE)),$(comma)coverage)$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# the top's early check runs on its synthesized netlist, or on its placed DEF if given here
CI_TOP_EARLY ?= $(TOP)/synth.v

# the four-state check runs when present, and is required once set to "required"
CI_XCHECK ?= required

CI_STEPS = tools function-port function-top function-port-w4 function-top-w4 flow-port flow-top early-port early-top equiv-port \
  floorplan-port floorplan-top floorplan-cases xcheck eco bench-extra faults
CI_SETTINGS = SYNTH_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS)

# every step runs in order and the first failure stops the rest, unless make is given -k
.PHONY: ci
ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.not_run; : > $(CI_LOGS)/times.txt; \
	passed=0; failed=0; not_run=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory ci-$$step $(CI_SETTINGS); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ -e $(CI_LOGS)/$$step.not_run ]; then \
	    not_run="$$not_run $$step"; result="not run"; \
	  elif [ $$status -eq 0 ]; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  printf '%-16s %-8s %5d s\n' $$step "$$result" $$seconds | tee -a $(CI_LOGS)/times.txt; \
	  if [ $$failed -gt 0 ] && [ -z "$(findstring k,$(firstword -$(MAKEFLAGS)))" ]; then break; fi; \
	done; \
	echo "$$passed passed, $$failed failed$${not_run:+, not run:$$not_run}"; \
	[ $$failed -eq 0 ]

# installed tools, which no package provides
.PHONY: ci-tools
ci-tools:
	@absent=""; \
	for tool in $(SYNTH) $(firstword $(PNR)) $(SIM) $(EQUIV) signoff; do \
	  command -v $$tool > /dev/null || absent="$$absent $$tool"; \
	done; \
	if [ -n "$$absent" ]; then echo "ci: not installed:$$absent"; exit 1; fi

# function of both levels
# a verdict line must close the run, and the lock must really have been compared
define ci_signoff
	@mkdir -p $(CI_LOGS)
	@signoff run signoff/$(1).toml -j $(CI_SIGNOFF_JOBS) $(2) --out $(3) > $(CI_LOGS)/$(notdir $(3)).log 2>&1; status=$$?; \
	cat $(CI_LOGS)/$(notdir $(3)).log; \
	grep -q '^SIGNOFF ' $(CI_LOGS)/$(notdir $(3)).log || { echo "ci: no verdict from signoff"; exit 1; }; \
	grep -q '^PASS *lock ' $(CI_LOGS)/$(notdir $(3)).log || { echo "ci: the locked limits were not compared"; exit 1; }; \
	exit $$status
endef

.PHONY: ci-function-port ci-function-top
ci-function-port:
	$(call ci_signoff,dmig_port,--only $(CI_FUNCTION),$(BUILD)/signoff/ci_port_function)
ci-function-top:
	$(call ci_signoff,dmig_top,--only $(CI_FUNCTION),$(BUILD)/signoff/ci_top_function)

# the same at four ways, on the derivative's patched copy of the RTL
.PHONY: ci-function-port-w4 ci-function-top-w4
ci-function-port-w4: $(W4)/rtl.stamp
	$(call ci_signoff,dmig_port_w4,--only $(CI_FUNCTION),$(BUILD)/signoff/ci_port_w4_function)
ci-function-top-w4: $(W4)/rtl.stamp
	$(call ci_signoff,dmig_top_w4,--only $(CI_FUNCTION),$(BUILD)/signoff/ci_top_w4_function)

# flow
# the partition through global placement, then the top, whose floorplan check needs its layout
.PHONY: ci-flow-port ci-flow-top
ci-flow-port: flow-ci
ci-flow-top: gplace-top

# early sign-off of constraints and taps
.PHONY: ci-early-port ci-early-top
ci-early-port: $(PORT)/gplace.odb
	$(call ci_signoff,dmig_port,--early $(PORT)/gplace.def,$(BUILD)/signoff/ci_port_early)
ci-early-top: $(if $(filter %.def,$(CI_TOP_EARLY)),$(TOP)/gplace.odb,$(CI_TOP_EARLY))
	$(call ci_signoff,dmig_top,--early $(CI_TOP_EARLY),$(BUILD)/signoff/ci_top_early)

# equivalence of the last netlist of the partition's flow
.PHONY: ci-equiv-port
ci-equiv-port: equiv-port

# floorplan and scan targets
FLOORPLAN_CHECK = $(PNR) tests/floorplan/check.tcl
PORT_CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PORT_MACRO_LEFS)
TOP_CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)

.PHONY: ci-floorplan-port ci-floorplan-top ci-floorplan-cases
ci-floorplan-port: $(PORT)/gplace.odb
	@mkdir -p $(CI_LOGS)
	@CHECK_LEVEL=dmig_port CHECK_DEF=$(PORT)/gplace.def CHECK_SETTINGS=flow/dmig_port/settings.tcl \
	CHECK_LEFS="$(PORT_CHECK_LEFS)" $(FLOORPLAN_CHECK) > $(CI_LOGS)/floorplan_port.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|floorplan|Error)' $(CI_LOGS)/floorplan_port.log; exit $$status
ci-floorplan-top: $(TOP)/gplace.odb
	@mkdir -p $(CI_LOGS)
	@CHECK_LEVEL=dmig_top CHECK_DEF=$(TOP)/gplace.def CHECK_SETTINGS=flow/dmig_top/settings.tcl \
	CHECK_LEFS="$(TOP_CHECK_LEFS)" BLOCK_SCAN_REPORT=$(PORT)/scan_chains.rpt \
	$(FLOORPLAN_CHECK) > $(CI_LOGS)/floorplan_top.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|floorplan|Error)' $(CI_LOGS)/floorplan_top.log; exit $$status

# every bad case must fail on the rule that it names
ci-floorplan-cases: $(PORT)/gplace.odb $(TOP)/gplace.odb
	@PORT_DEF=$(PORT)/gplace.def TOP_DEF=$(TOP)/gplace.def \
	PORT_SETTINGS=flow/dmig_port/settings.tcl TOP_SETTINGS=flow/dmig_top/settings.tcl \
	PORT_LEFS="$(PORT_CHECK_LEFS)" TOP_LEFS="$(TOP_CHECK_LEFS)" CHECK_COMMAND="$(FLOORPLAN_CHECK)" \
	BLOCK_SCAN_REPORT=$(PORT)/scan_chains.rpt \
	tests/floorplan/cases.sh $(CI_LOGS)/floorplan_cases $(sort $(wildcard tests/cases/floorplan/*))

# four-state simulation after reset
.PHONY: ci-xcheck
ci-xcheck:
	@if [ -e tests/xcheck/run.sh ]; then \
	  tests/xcheck/run.sh; \
	elif [ "$(CI_XCHECK)" = required ]; then \
	  echo "ci: tests/xcheck/run.sh is required but missing"; exit 1; \
	else \
	  echo "ci: tests/xcheck/run.sh is not in the tree yet"; mkdir -p $(CI_LOGS); touch $(CI_LOGS)/xcheck.not_run; \
	fi

# the late change's directed tests
.PHONY: ci-eco
ci-eco: eco-test

# directed tests of the top outside the sign-off bench: they pass on the RTL, and
# the bad copy of the RTL (each .sed in tests/bench_extra applied to its file) must fail them
BENCH_EXTRA = $(BUILD)/bench_extra
.PHONY: bench-extra ci-bench-extra
bench-extra:
	@tests/bench_extra/run.sh rtl $(BENCH_EXTRA)/rtl
	@rm -rf $(BENCH_EXTRA)/bad_rtl && mkdir -p $(BENCH_EXTRA) && cp -r rtl $(BENCH_EXTRA)/bad_rtl && \
	sed -i -f tests/bench_extra/miss_fifo_no_reset.sed $(BENCH_EXTRA)/bad_rtl/top/dmig_l2_miss_fifo.sv && \
	! cmp -s rtl/top/dmig_l2_miss_fifo.sv $(BENCH_EXTRA)/bad_rtl/top/dmig_l2_miss_fifo.sv || \
	{ echo "bench-extra FAIL: the bad copy equals the RTL"; exit 1; }
	@if tests/bench_extra/run.sh $(BENCH_EXTRA)/bad_rtl $(BENCH_EXTRA)/bad > $(BENCH_EXTRA)/bad.log 2>&1; then \
	  echo "bench-extra FAIL: the tests pass on the miss queue without its pointer reset"; exit 1; \
	elif ! grep -q "verdict 'BENCH FAIL" $(BENCH_EXTRA)/bad.log; then \
	  echo "bench-extra FAIL: the run on the bad copy ended without the bench's FAIL line"; cat $(BENCH_EXTRA)/bad.log; exit 1; \
	else \
	  echo "bench-extra: the tests fail on the miss queue without its pointer reset, as they must"; \
	fi
ci-bench-extra: bench-extra

# one-line faults of the RTL (tests/cases/faults): the test named in each must pass on
# the RTL and fail on the faulty copy with its own error line
.PHONY: faults ci-faults
faults:
	@tests/faults/run.sh $(BUILD)/faults
ci-faults: faults
