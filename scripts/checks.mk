# PROJECT CHECKS
# Targets that sign-off does not measure, each run on the latest database,
# netlist and parasitics of each level.
CHECK_LEVELS = pwo_port honiara_pwo
CHECK_FLOW   = $(MAKE) -s -f flow/scripts/stage.mk FLOW_HOME=$(FLOW_HOME) THREADS=$(CHECK_THREADS)
CHECK_THREADS ?= 4

latest = $(firstword $(wildcard $(addprefix build/$(1)/,$(2))))
check_database = $(CURDIR)/$(call latest,$(1),final.odb route.odb global_route.odb cts.odb placed.odb)

# Inside a loop over the levels the level is a shell variable, so the latest
# database is found by the shell.
shell_database = $$(for stage in final route global_route cts placed; do \
                   [ -e build/$(1)/$$stage.odb ] && { echo $(CURDIR)/build/$(1)/$$stage.odb; break; }; done)
check_netlist  = $(call latest,$(1),final.v placed.v)
check_spef     = $(call latest,$(1),final.spef)
check_libs     = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/scripts/stage.mk --eval 'print: ; @echo $$(LIB_FILES)' print \
                   LEVEL=honiara_pwo CORNER=$(1))

# The stitcher is sourced by detailed placement, so it joins that stage's hash.
build/pwo_port/hash/detail_place build/honiara_pwo/hash/detail_place: flow/scripts/scan_stitch.tcl

.PHONY: checks test-checks test-hold-fix check-scan-shift check-reset-x check-utilization check-channels check-clocks \
        check-slvt check-hold-fix check-ir check-flat-timing check-scan-func

CHECKS = check-scan-shift check-reset-x check-utilization check-channels check-clocks check-slvt \
         check-hold-fix check-ir check-flat-timing check-scan-func

# Every check runs even after a failure, and the last line counts them.
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SCAN SHIFT
check-scan-shift:
	python3 scripts/scan_shift.py --module pwo_port --netlist $(call check_netlist,pwo_port) \
	  --chains build/pwo_port/reports/scan_chains.rpt --work build/checks/scan_shift/pwo_port
	python3 scripts/scan_shift.py --module honiara_pwo \
	  --netlist $(call check_netlist,honiara_pwo) $(call check_netlist,pwo_port) \
	  --models rtl/models/fakeregfile_128x64.sv --chains build/honiara_pwo/reports/scan_chains.rpt \
	  --work build/checks/scan_shift/honiara_pwo

# FOUR-STATE RESET
check-reset-x:
	python3 scripts/reset_x.py --work build/checks/reset_x

# FLOORPLAN TARGETS
check-utilization:
	@for level in $(CHECK_LEVELS); do \
	  $(CHECK_FLOW) LEVEL=$$level STAGE=check SCRIPT=$(CURDIR)/scripts/check_utilization.tcl \
	    LOG=check_utilization DATABASE=$(call shell_database,$$level) \
	    FLOORPLAN_DATABASE=$(CURDIR)/build/$$level/floorplan.odb > /dev/null 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO)|ERROR' build/$$level/logs/check_utilization.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-channels:
	@$(CHECK_FLOW) LEVEL=honiara_pwo STAGE=check SCRIPT=$(CURDIR)/scripts/check_channels.tcl LOG=check_channels \
	  DATABASE=$(call check_database,honiara_pwo) > /dev/null 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|ERROR' build/honiara_pwo/logs/check_channels.log; [ $$status -eq 0 ]

check-slvt:
	@for level in $(CHECK_LEVELS); do \
	  $(CHECK_FLOW) LEVEL=$$level STAGE=check SCRIPT=$(CURDIR)/scripts/check_slvt.tcl LOG=check_slvt \
	    DATABASE=$(call shell_database,$$level) > /dev/null 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|ERROR' build/$$level/logs/check_slvt.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# CLOCKS
check-clocks:
	@failed=0; for level in $(CHECK_LEVELS); do \
	  spef=$(CURDIR)/build/$$level/final.spef; \
	  $(CHECK_FLOW) LEVEL=$$level STAGE=check SCRIPT=$(CURDIR)/scripts/check_clocks.tcl LOG=check_clocks \
	    DATABASE=$(call shell_database,$$level) SPEF=$$spef > /dev/null 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|INFO)|ERROR' build/$$level/logs/check_clocks.log; \
	done; [ $$failed -eq 0 ]

# HOLD-FIX AREA
# One session for each mode and corner, as sign-off times them.
check-hold-fix:
	@for level in $(CHECK_LEVELS); do for mode in func shift; do for corner in WC BC; do \
	  $(CHECK_FLOW) LEVEL=$$level STAGE=check SCRIPT=$(CURDIR)/scripts/check_hold_fix.tcl \
	    LOG=check_hold_fix_$${mode}_$$corner DATABASE=$(call shell_database,$$level) \
	    SDC_FILE=$(CURDIR)/constraints/$${level}_$$mode.sdc SPEF=$(CURDIR)/build/$$level/final.spef \
	    MODE=$$mode CORNER=$$corner > /dev/null 2>&1 \
	  || grep -E 'ERROR|Error' build/$$level/logs/check_hold_fix_$${mode}_$$corner.log; \
	done; done; done; \
	python3 scripts/hold_fix_report.py --build build --levels $(CHECK_LEVELS)

# STATIC DROP
IR_REPORT_pwo_port    ?= build/signoff/pwo_port/report.json
IR_REPORT_honiara_pwo ?= build/signoff/honiara_pwo/report.json

check-ir:
	@failed=0; for level in $(CHECK_LEVELS); do \
	  report=$(IR_REPORT_pwo_port); [ $$level = honiara_pwo ] && report=$(IR_REPORT_honiara_pwo); \
	  python3 scripts/check_ir.py --level $$level --report $$report || failed=1; \
	done; [ $$failed -eq 0 ]

# FLAT TIMING
# Without a routed top the placed netlists are timed without parasitics.
check-flat-timing:
	@mkdir -p build/checks/flat_timing; failed=0; \
	for mode in func shift; do for corner in WC BC; do \
	  libs="$(call check_libs,WC)"; [ $$corner = BC ] && libs="$(call check_libs,BC)"; \
	  LIB_FILES="$$libs" TOP_NETLIST=$(call check_netlist,honiara_pwo) PORT_NETLIST=$(call check_netlist,pwo_port) \
	  TOP_SPEF="$(call check_spef,honiara_pwo)" PORT_SPEF="$(call check_spef,pwo_port)" \
	  MODE=$$mode CORNER=$$corner SDC_FILE=constraints/honiara_pwo_$$mode.sdc \
	  PORT_SDC=constraints/pwo_port_$$mode.sdc THREADS=$(CHECK_THREADS) \
	    sta -no_splash -exit scripts/flat_sta.tcl > build/checks/flat_timing/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|INFO)|^Error' build/checks/flat_timing/$${mode}_$$corner.log; \
	done; done; [ $$failed -eq 0 ]

# SCAN INPUTS IN FUNC
# The functional SDC of each level drops setup from its scan inputs. The
# partition is checked alone and the top flat, with both netlists.
check-scan-func:
	@mkdir -p build/checks/scan_func; failed=0; \
	LIB_FILES="$(call check_libs,WC)" NETLISTS="$(call check_netlist,pwo_port)" DESIGN=pwo_port \
	  SDC_FILE=constraints/pwo_port_func.sdc \
	  sta -no_splash -exit scripts/check_scan_func.tcl > build/checks/scan_func/pwo_port.log 2>&1 || failed=1; \
	LIB_FILES="$(call check_libs,WC)" NETLISTS="$(call check_netlist,pwo_port) $(call check_netlist,honiara_pwo)" \
	  DESIGN=honiara_pwo SDC_FILE=constraints/honiara_pwo_func.sdc \
	  sta -no_splash -exit scripts/check_scan_func.tcl > build/checks/scan_func/honiara_pwo.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL)|^Error' build/checks/scan_func/pwo_port.log build/checks/scan_func/honiara_pwo.log; \
	[ $$failed -eq 0 ]

# BAD INPUTS
# Each check is run once on an input planted with a fault and must fail on it.
test-checks:
	tests/cases/run_bad_inputs.sh

# The hold-fix check alone, on a small placed case that it builds itself.
test-hold-fix:
	tests/cases/hold_fix/run.sh
