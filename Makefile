SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8

# From the partition's global route on, its chain and the top's run side by
# side, so each level has its own share of the 15 cores.
pwo_port_THREADS    ?= 8
honiara_pwo_THREADS ?= 7

# The platform sets its own DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE  = $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
             DONT_USE_CELLS='$(DONT_USE)'
STAGE_MAKE = $(MAKE) -s -f flow/scripts/stage.mk FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
             DONT_USE_CELLS='$(DONT_USE)'

rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PORT = build/pwo_port
TOP  = build/honiara_pwo

PORT_RTL = $(call rtl_files,designs/pwo_port.json)
TOP_RTL  = $(call rtl_files,design.json)

COMMON_TCL = flow/scripts/open.tcl flow/scripts/stage.mk

.PHONY: all signoff-run-port synth-port scan-port floorplan-port pins-port pdn-port global-place-port place-port \
        cts-port global-route-port route-port eco-port final-port views-port synth-top scan-top floorplan-top \
        macros-top pins-top pdn-top global-place-top place-top cts-top global-route-top route-top \
        eco-top final-top signoff check-floorplan test-check-floorplan test-reset-path early early-port early-top model bench bench-assert test-bench-assert test-bench-latency bench-power-up test-power-up test-arbiter-order test-release-wrap power-sources mutants ci \
        clean FORCE

all: final-top views-port

# A stamp holds the hash of its inputs and is rewritten only when that
# changes, so a stage reruns on new content and never on a new date alone.
# Two makes in one tree can hash the same stage at once, so each writes a
# file of its own: with a shared one, one make read the other's half-written
# file and ran a stage again.
define hash
@mkdir -p $(dir $@)
@new=$@.$$$$; { echo $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
# $(1) level, $(2) RTL files
define synth_rule
build/$(1)/hash/synth: $(2) $(wildcard flow/$(1)/synth_*.tcl) flow/$(1)/config.mk constraints/$(1)_func.sdc FORCE
	$$(hash)

build/$(1)/synth.v: build/$(1)/hash/synth
	rm -rf build/$(1)/orfs
	mkdir -p build/$(1)/logs build/$(1)/reports
	/usr/bin/time -f "synth %e s %M kB" -o build/$(1)/logs/synth.time \
	  $$(ORFS_MAKE) NUM_CORES=$$($(1)_THREADS) DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(CURDIR)/build/$(1)/orfs \
	  $$(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > build/$(1)/logs/synth.log 2>&1 \
	  || { tail -30 build/$(1)/logs/synth.log; exit 1; }
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/reports/synth_stat.txt
	cat build/$(1)/logs/synth.time
endef

$(eval $(call synth_rule,pwo_port,$(PORT_RTL)))
$(eval $(call synth_rule,honiara_pwo,$(TOP_RTL)))

# OPENROAD STAGES
# $(1) level, $(2) stage script, $(3) input, $(4) output database, $(5) more inputs,
# $(6) "shift" where hold in scan shift is repaired after the stage, $(7) a
# level script run on the output ahead of that repair, in the fast corner alone
define stage_rule
build/$(1)/hash/$(2): build/$(1)/$(3) flow/scripts/$(2).tcl flow/$(1)/config.mk $(COMMON_TCL) \
                      constraints/$(1)_func.sdc $(5) $(if $(6),$(SHIFT_HOLD)) \
                      $(if $(7),flow/scripts/$(7).tcl constraints/$(1)_shift.sdc) FORCE
	$$(hash)

build/$(1)/$(4): build/$(1)/hash/$(2)
	$$(STAGE_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) STAGE=$(2)
	$(if $(7),$$(STAGE_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) STAGE=$(7) LOG=$(2)_$(7) DATABASE=$(4) \
	  TIMING_CORNERS=fast)
	$(if $(6),$$(STAGE_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) STAGE=shift_hold LOG=$(2)_shift_hold DATABASE=$(4))
endef

SHIFT_HOLD = flow/scripts/shift_hold.tcl constraints/$(1)_shift.sdc

# ECO
# A session holds the constraints of one mode only, so each mode is repaired
# in its own session and timed again in the other's. The func repair leaves
# its changed nets unrouted and writes each endpoint's func setup slack, which
# limits the shift repair, and the shift session routes both repairs' nets.
# $(1) level, $(2) more inputs
ECO_MAKE = $(STAGE_MAKE) STAGE=eco

define eco_rule
build/$(1)/hash/eco: build/$(1)/route.odb flow/scripts/eco.tcl flow/scripts/eco_reroute.tcl flow/$(1)/config.mk \
                     $(COMMON_TCL) $(TIMING_TCL) flow/scripts/route_$(1).tcl constraints/$(1)_func.sdc \
                     constraints/$(1)_shift.sdc $(2) FORCE
	$$(hash)

# A shift session whose route ends with markers leaves eco_unclean.odb, which
# a session of its own routes again (eco_reroute.tcl), and another after a
# stop on DRT-1231, up to three.
build/$(1)/eco.odb: build/$(1)/hash/eco
	rm -f build/$(1)/route.spef build/$(1)/eco_func.spef build/$(1)/eco.spef build/$(1)/reports/eco.rpt \
	  build/$(1)/eco_func_slacks.txt build/$(1)/eco_unclean.odb build/$(1)/eco_reroute_again
	$$(ECO_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) LOG=eco_shift_on_route ECO_MODE=shift ECO_INPUT=route.odb
	$$(ECO_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) LOG=eco_func ECO_MODE=func ECO_INPUT=route.odb ECO_OUTPUT=eco_func.odb ECO_ROUTE=0 \
	  ECO_FUNC_SLACKS=$$(CURDIR)/build/$(1)/eco_func_slacks.txt \
	  || { grep -q "ERROR RSZ-0074" build/$(1)/logs/eco_func.log && \
	       $$(ECO_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) LOG=eco_func_from_placement ECO_MODE=func ECO_INPUT=route.odb \
	         ECO_OUTPUT=eco_func.odb ECO_ROUTE=0 ECO_FUNC_SLACKS=$$(CURDIR)/build/$(1)/eco_func_slacks.txt \
	         ECO_FUNC_FROM_PLACEMENT=1; }
	$$(ECO_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) LOG=eco_shift ECO_MODE=shift ECO_INPUT=eco_func.odb ECO_OUTPUT=eco.odb \
	  ECO_HELD_ENDPOINTS=$$(CURDIR)/build/$(1)/eco_func_slacks.txt \
	  || { [ -e build/$(1)/eco_unclean.odb ] && for attempt in 1 2 3; do \
	         rm -f build/$(1)/eco_reroute_again; \
	         $$(ECO_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) LOG=eco_reroute_$$$$attempt REROUTE_ATTEMPT=$$$$attempt \
	           SCRIPT=$$(CURDIR)/flow/scripts/eco_reroute.tcl && break; \
	         [ -e build/$(1)/eco_reroute_again ] || exit 1; \
	       done; }
	$$(ECO_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) LOG=eco_func_on_eco ECO_MODE=func ECO_INPUT=eco.odb
	cat build/$(1)/reports/eco.rpt
endef

TIMING_TCL = flow/scripts/timing.tcl

$(eval $(call stage_rule,pwo_port,scan,synth.v,scan.odb))
$(eval $(call stage_rule,pwo_port,floorplan,scan.odb,floorplan.odb))
$(eval $(call stage_rule,pwo_port,pins,floorplan.odb,pins.odb,flow/scripts/pins_pwo_port.tcl))
$(eval $(call stage_rule,pwo_port,pdn,pins.odb,pdn.odb,flow/scripts/pdn_pwo_port.tcl))
$(eval $(call stage_rule,pwo_port,global_place,pdn.odb,global_place.odb,$(TIMING_TCL) flow/scripts/guides_pwo_port.tcl flow/scripts/place_pwo_port.tcl))
$(eval $(call stage_rule,pwo_port,detail_place,global_place.odb,placed.odb,$(TIMING_TCL)))
$(eval $(call stage_rule,pwo_port,cts,placed.odb,cts.odb,$(TIMING_TCL) flow/scripts/cts_pwo_port.tcl,shift))
$(eval $(call stage_rule,pwo_port,global_route,cts.odb,global_route.odb,$(TIMING_TCL) flow/scripts/route_pwo_port.tcl,shift))
$(eval $(call stage_rule,pwo_port,detail_route,global_route.odb,route.odb,$(TIMING_TCL)))
$(eval $(call eco_rule,pwo_port))
$(eval $(call stage_rule,pwo_port,final,eco.odb,final.odb,$(TIMING_TCL)))

# GDS
# $(1) level, $(2) GDS of the hardened blocks inside it
define gds_rule
build/$(1)/final.gds: build/$(1)/final.odb $(2)
	$$(STAGE_MAKE) THREADS=$$($(1)_THREADS) LEVEL=$(1) gds BLOCK_GDS='$$(addprefix $$(CURDIR)/,$(2))'
endef

$(eval $(call gds_rule,pwo_port))

# HAND-OFF VIEWS
PORT_VIEWS = $(PORT)/views/pwo_port.lef $(PORT)/views/pwo_port_slow.lib $(PORT)/views/pwo_port_typical.lib \
             $(PORT)/views/pwo_port_fast.lib \
             $(PORT)/views/pwo_port_slow.latency $(PORT)/views/pwo_port_typical.latency \
             $(PORT)/views/pwo_port_fast.latency

# One corner per session, because with both loaded the fast view takes the
# slow clock-to-output. Each corner's delays are written first, in a session
# of their own.
VIEW_TCL = flow/scripts/views.tcl flow/scripts/view_delays.tcl flow/scripts/level_timing.tcl \
           flow/scripts/view_database.tcl

$(PORT)/hash/views: $(PORT)/final.odb $(VIEW_TCL) flow/pwo_port/config.mk $(COMMON_TCL) \
                    constraints/pwo_port_func.sdc FORCE
	$(hash)

# $(1) database stage, $(2) log suffix
define view_sessions
	$(STAGE_MAKE) THREADS=$(pwo_port_THREADS) LEVEL=pwo_port VIEW_STAGE=$(1) STAGE=view_delays LOG=view_delays_slow$(2) CORNER=WC VIEW=slow
	$(STAGE_MAKE) THREADS=$(pwo_port_THREADS) LEVEL=pwo_port VIEW_STAGE=$(1) STAGE=views LOG=views_slow$(2) CORNER=WC VIEW=slow
	$(STAGE_MAKE) THREADS=$(pwo_port_THREADS) LEVEL=pwo_port VIEW_STAGE=$(1) STAGE=view_delays LOG=view_delays_typical$(2) CORNER=TC VIEW=typical
	$(STAGE_MAKE) THREADS=$(pwo_port_THREADS) LEVEL=pwo_port VIEW_STAGE=$(1) STAGE=views LOG=views_typical$(2) CORNER=TC VIEW=typical
	$(STAGE_MAKE) THREADS=$(pwo_port_THREADS) LEVEL=pwo_port VIEW_STAGE=$(1) STAGE=view_delays LOG=view_delays_fast$(2) CORNER=BC VIEW=fast
	$(STAGE_MAKE) THREADS=$(pwo_port_THREADS) LEVEL=pwo_port VIEW_STAGE=$(1) STAGE=views LOG=views_fast$(2) CORNER=BC VIEW=fast
endef

$(PORT_VIEWS) &: $(PORT)/hash/views
	$(call view_sessions,final,)

# The top is placed and routed on views of the partition's global route, and
# its ECO and sign-off read the final views, so the top's route runs beside
# the partition's.
PORT_EARLY_VIEWS = $(subst /views/,/views_early/,$(PORT_VIEWS))

$(PORT)/hash/views_early: $(PORT)/global_route.odb $(VIEW_TCL) flow/pwo_port/config.mk $(COMMON_TCL) \
                          constraints/pwo_port_func.sdc FORCE
	$(hash)

$(PORT_EARLY_VIEWS) &: $(PORT)/hash/views_early
	$(call view_sessions,global_route,_early)

# The kit has one set of extraction rules, so one SPEF serves every corner.
PORT_HANDOFF = $(PORT)/views/pwo_port.gds $(PORT)/views/pwo_port.v $(PORT)/views/pwo_port.spef \
               $(PORT)/views/pwo_port_func.sdc $(PORT)/views/pwo_port_shift.sdc

$(PORT)/views/pwo_port.gds: $(PORT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(PORT)/views/pwo_port.v $(PORT)/views/pwo_port.spef: $(PORT)/views/pwo_port.%: $(PORT)/final.odb
	@mkdir -p $(@D)
	cp $(PORT)/final.$* $@

$(PORT)/views/pwo_port_%.sdc: constraints/pwo_port_%.sdc
	@mkdir -p $(@D)
	cp $< $@

TOP_VIEWS = $(PORT_EARLY_VIEWS)

$(eval $(call stage_rule,honiara_pwo,scan,synth.v,scan.odb,$(TOP_VIEWS)))
$(eval $(call stage_rule,honiara_pwo,floorplan,scan.odb,floorplan.odb))
$(eval $(call stage_rule,honiara_pwo,macros,floorplan.odb,macros.odb))
$(eval $(call stage_rule,honiara_pwo,pins,macros.odb,pins.odb,flow/scripts/pins_honiara_pwo.tcl))
$(eval $(call stage_rule,honiara_pwo,pdn,pins.odb,pdn.odb,flow/scripts/pdn_honiara_pwo.tcl))

# The views' timing steers every stage that repairs, and a new view can leave
# the databases ahead of it unchanged, so those stages hash the views too.
$(eval $(call stage_rule,honiara_pwo,global_place,pdn.odb,global_place.odb,$(TIMING_TCL) flow/scripts/place_honiara_pwo.tcl $(TOP_VIEWS)))
$(eval $(call stage_rule,honiara_pwo,detail_place,global_place.odb,placed.odb,$(TIMING_TCL) $(TOP_VIEWS)))
$(eval $(call stage_rule,honiara_pwo,cts,placed.odb,cts.odb,$(TIMING_TCL) flow/scripts/cts_honiara_pwo.tcl $(TOP_VIEWS),shift))
$(eval $(call stage_rule,honiara_pwo,global_route,cts.odb,global_route.odb,$(TIMING_TCL) flow/scripts/route_honiara_pwo.tcl $(TOP_VIEWS),shift,scan_pins_honiara_pwo))
$(eval $(call stage_rule,honiara_pwo,detail_route,global_route.odb,route.odb,$(TIMING_TCL) $(TOP_VIEWS)))
$(eval $(call eco_rule,honiara_pwo,$(PORT_VIEWS)))
$(eval $(call stage_rule,honiara_pwo,final,eco.odb,final.odb,$(TIMING_TCL) $(PORT_VIEWS)))
$(eval $(call gds_rule,honiara_pwo,$(PORT)/final.gds))

synth-port:        $(PORT)/synth.v
scan-port:         $(PORT)/scan.odb
floorplan-port:    $(PORT)/floorplan.odb
pins-port:         $(PORT)/pins.odb
pdn-port:          $(PORT)/pdn.odb
global-place-port: $(PORT)/global_place.odb
place-port:        $(PORT)/placed.odb
cts-port:          $(PORT)/cts.odb
global-route-port: $(PORT)/global_route.odb
route-port:        $(PORT)/route.odb
eco-port:          $(PORT)/eco.odb
final-port:        $(PORT)/final.gds
views-port:        $(PORT_VIEWS) $(PORT_HANDOFF)

synth-top:         $(TOP)/synth.v
scan-top:          $(TOP)/scan.odb
floorplan-top:     $(TOP)/floorplan.odb
macros-top:        $(TOP)/macros.odb
pins-top:          $(TOP)/pins.odb
pdn-top:           $(TOP)/pdn.odb
global-place-top:  $(TOP)/global_place.odb
place-top:         $(TOP)/placed.odb
cts-top:           $(TOP)/cts.odb
global-route-top:  $(TOP)/global_route.odb
route-top:         $(TOP)/route.odb
eco-top:           $(TOP)/eco.odb
final-top:         $(TOP)/final.gds

# PICTURES
# The placement picture and congestion map committed under runs/.
pictures-%: build/%/placed.odb
	QT_QPA_PLATFORM=offscreen $(STAGE_MAKE) LEVEL=$* STAGE=pictures
	convert build/$*/pictures/placed.png -resize 700x -colors 64 runs/$*_placed.png
	grep -A12 "GRT-0096" build/$*/logs/pictures.log > runs/$*_congestion.txt

# The routed layout, the same with M5 and up left out, and the densest 20 um square of the router's
# markers on M2 to M4.
routed-pictures-%: build/%/final.odb
	QT_QPA_PLATFORM=offscreen $(STAGE_MAKE) LEVEL=$* STAGE=pictures_routed
	convert build/$*/pictures/routed.png -resize 700x -colors 64 runs/$*_routed.png
	convert build/$*/pictures/routed_cells.png -resize 700x -colors 64 runs/$*_routed_cells.png
	[ ! -e build/$*/pictures/violations.png ] || \
	  convert build/$*/pictures/violations.png -resize 400x -colors 64 runs/$*_violations.png

# The top's static drop from its sign-off run, red at its 2 % share (14 mV).
drop-maps: build/signoff/honiara_pwo/report.json
	for net in VDD VSS; do \
	  python3 scripts/drop_map.py --csv build/signoff/honiara_pwo/ir/$$net.voltage.csv \
	    $$([ $$net = VSS ] && echo --ground) --full-scale 14 --out build/signoff/drop_$$net.ppm && \
	  convert build/signoff/drop_$$net.ppm runs/honiara_pwo_drop_$$net.png || exit 1; \
	done

# FLOORPLAN AND SCAN TARGETS
# Each level is checked on its latest placement, global or detailed.
CHECK_MAKE = $(STAGE_MAKE) STAGE=check_floorplan SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

check-floorplan: $(PORT)/global_place.odb
	$(CHECK_MAKE) LEVEL=pwo_port DATABASE=$(CURDIR)/$(PORT)/$(if $(wildcard $(PORT)/placed.odb),placed,global_place).odb
	$(if $(wildcard $(TOP)/global_place.odb),$(CHECK_MAKE) LEVEL=honiara_pwo \
	  DATABASE=$(CURDIR)/$(TOP)/$(if $(wildcard $(TOP)/placed.odb),placed,global_place).odb)

test-check-floorplan: $(PORT)/global_place.odb
	tests/check_floorplan/run.sh

# RESET PATHS
# The top's func SDC must bound each raw reset through its synchroniser to a
# capture flop, and the same SDC without the preset and clear arcs must not.
test-reset-path: $(TOP)/synth.v $(PORT)/synth.v
	tests/cases/reset_path/run.sh

# SIGN-OFF
EARLY_PORT = $(if $(wildcard $(PORT)/placed.odb),$(PORT)/placed.odb,$(PORT)/global_place.odb)
EARLY_TOP  = $(if $(wildcard $(TOP)/placed.odb),$(TOP)/placed.odb,$(TOP)/synth.v)

early: early-port early-top

early-port: $(PORT)/global_place.odb
	signoff run signoff/pwo_port.toml -j $(THREADS) --early $(EARLY_PORT) --out build/signoff-pwo_port-early

early-top: $(TOP)/synth.v
	signoff run signoff/honiara_pwo.toml -j $(THREADS) --early $(EARLY_TOP) --out build/signoff-honiara_pwo-early

# Every level is built to GDS and judged, and the project's own checks run,
# even after a failure (make -k). The partition's sign-off run starts once its
# views are written, beside the top's route, which leaves it eight of the
# machine's fifteen cores; the top's run follows, since its check of its
# levels reads the partition's run under build/signoff.
SIGNOFF_PORT_JOBS ?= 8

signoff-run-port: views-port
	signoff run signoff/pwo_port.toml -j $(SIGNOFF_PORT_JOBS) --out build/signoff/pwo_port

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory -k -j 2 final-top signoff-run-port || failed=1; \
	signoff run signoff/honiara_pwo.toml -j $(SIGNOFF_JOBS) --out build/signoff/honiara_pwo || failed=1; \
	$(if $(wildcard scripts/checks.mk),$(MAKE) --no-print-directory checks || failed=1;) \
	[ $$failed -eq 0 ]

bench:
	signoff run signoff/pwo_port.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff-pwo_port-bench
	signoff run signoff/honiara_pwo.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff-honiara_pwo-bench

# Sign-off builds the bench without Verilator's --assert, so the RTL's own
# assertions are run here. The same-line run builds the partitions with 32
# entries, the top of the allowed depth, which the layout does not use.
bench-assert:
	python3 scripts/bench_assert.py design.json --out build/bench-assert --threads $(THREADS)
	python3 scripts/bench_assert.py design.json --out build/bench-assert-depth-32 --threads $(THREADS) \
	  --parameter pwo_port.QUEUE_DEPTH=32 --run "+test=same_line +seed=14"

test-bench-assert:
	tests/cases/bench_assert/run.sh
	THREADS=$(THREADS) tests/cases/age_order/run.sh
	THREADS=$(THREADS) tests/cases/zero_length/run.sh
	THREADS=$(THREADS) tests/cases/depth_32/run.sh

test-bench-latency:
	tests/cases/latency_grant/run.sh
	THREADS=$(THREADS) tests/cases/latency_release/run.sh
	THREADS=$(THREADS) tests/cases/latency_line_write/run.sh
	THREADS=$(THREADS) tests/cases/latency_queue_stop/run.sh
	THREADS=$(THREADS) tests/cases/flag_first_offer/run.sh

# The power-up case from random start states, with the RTL's assertions from the first edge, and the
# one-edge reset guard planted.
bench-power-up:
	python3 scripts/bench_assert.py design.json --out build/bench-power-up --threads $(THREADS) --random-starts 64 \
	  --run "+test=power_up +seed=15"

test-power-up:
	THREADS=$(THREADS) tests/cases/power_up/run.sh

# The line-write, release and RFO arbiters on the RTL and on a slang netlist, and the signed compare planted.
test-arbiter-order:
	tests/cases/arbiter_order/run.sh

# The release queue's slot checks with lines queued past the pointer wrap, and the four-bit distance planted.
test-release-wrap:
	tests/cases/release_wrap/run.sh

# The top's bump array follows its M9 straps.
power-sources: $(TOP)/pdn.odb
	DATABASE=$(CURDIR)/$(TOP)/pdn.odb OUTPUT=$(CURDIR)/$(TOP)/power_sources.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
	python3 -c 'import re,sys; t=open(sys.argv[1]).read(); b=open(sys.argv[2]).read().rstrip(); \
	  open(sys.argv[1],"w").write(re.sub(r"\[power\]\n.*?\n\]\n(?=\n)", lambda m: b+"\n", t, count=1, flags=re.S))' \
	  signoff/honiara_pwo.toml $(TOP)/power_sources.toml

# Mutant runs are independent simulations, so they take every core; the flow
# stages keep THREADS so that their results repeat.
SIGNOFF_JOBS ?= 14

mutants:
	signoff run signoff/pwo_port.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff-pwo_port-mutants
	signoff run signoff/honiara_pwo.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff-honiara_pwo-mutants

model:
	$(MAKE) -C model

-include scripts/checks.mk
-include scripts/handoff.mk

# Every step runs even after a failure, and the last line counts them. The
# partition is placed through detailed placement, which stitches its chains,
# so that its early run finds a path for the exception on its scan inputs.
CI_STEPS = bench bench-assert bench-power-up test-power-up test-arbiter-order test-release-wrap check-reset-x mutants place-port early test-reset-path check-floorplan test-check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(PORT) $(TOP) build/signoff-pwo_port-* build/signoff-honiara_pwo-*

FORCE:
