# HAND-OFF
# Views, netlists, parasitics, constraints and reports of both levels, taken
# from the final databases into build/handoff/LEVEL. Where a flow script has
# changed since a level was routed, the stage hashes ask for a new route, so
# existing databases are kept with make's -o:
#   make -o build/pwo_port/final.odb -o build/honiara_pwo/final.odb handoff
.PHONY: handoff views-top test-handoff test-boundary check-boundary

HANDOFF      = build/handoff
HANDOFF_WORK = build/handoff_work
PYTHON_EXE  ?= python3

handoff: $(HANDOFF)/MANIFEST.txt

# TOP VIEWS
# The partition's are PORT_VIEWS. The top's are written by the same script,
# one corner per session, each reading the partition's view of its corner.
TOP_VIEWS_HANDOFF = $(TOP)/views/honiara_pwo.lef $(TOP)/views/honiara_pwo_slow.lib \
                    $(TOP)/views/honiara_pwo_typical.lib $(TOP)/views/honiara_pwo_fast.lib

$(TOP)/hash/views: $(TOP)/final.odb $(VIEW_TCL) flow/scripts/handoff_views.tcl \
                   flow/honiara_pwo/config.mk $(COMMON_TCL) constraints/honiara_pwo_func.sdc $(PORT_VIEWS) FORCE
	$(hash)

$(TOP_VIEWS_HANDOFF) &: $(TOP)/hash/views
	$(STAGE_MAKE) LEVEL=honiara_pwo STAGE=view_delays LOG=view_delays_slow CORNER=WC VIEW=slow
	$(STAGE_MAKE) LEVEL=honiara_pwo STAGE=views SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl \
	  LOG=views_slow CORNER=WC VIEW=slow
	$(STAGE_MAKE) LEVEL=honiara_pwo STAGE=view_delays LOG=view_delays_typical CORNER=TC VIEW=typical
	$(STAGE_MAKE) LEVEL=honiara_pwo STAGE=views SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl \
	  LOG=views_typical CORNER=TC VIEW=typical
	$(STAGE_MAKE) LEVEL=honiara_pwo STAGE=view_delays LOG=view_delays_fast CORNER=BC VIEW=fast
	$(STAGE_MAKE) LEVEL=honiara_pwo STAGE=views SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl \
	  LOG=views_fast CORNER=BC VIEW=fast

views-top: $(TOP_VIEWS_HANDOFF)

# LEVEL FILES
# $(1) level, $(2) its GDS check's arguments beyond the file and top cell,
# $(3) the views of the blocks inside it
define handoff_level
HANDOFF_$(1) = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typical.lib _fast.lib .v _pg.v .spef \
                 _func.sdc _shift.sdc) $(HANDOFF)/$(1)/gds_check.txt $(HANDOFF)/$(1)/boundary_timing.rpt

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: build/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/$(1).%: build/$(1)/final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/final.$$* $$@

$(HANDOFF)/$(1)/$(1)_pg.v: build/$(1)/final.odb flow/scripts/handoff_netlist.tcl
	@mkdir -p $$(@D)
	$$(STAGE_MAKE) LEVEL=$(1) STAGE=handoff_netlist NETLIST=$$(CURDIR)/$$@

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/gds_check.txt: $(HANDOFF)/$(1)/$(1).gds scripts/handoff_gds.py
	$$(PYTHON_EXE) scripts/handoff_gds.py --gds $$< --top $(1) $(2) > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@

# BOUNDARY TIMING
# The level's own timing at every signal port against its view's, at SS and FF.
$(HANDOFF_WORK)/$(1)/timing/own_slow.tsv: CORNER_NAME = WC
$(HANDOFF_WORK)/$(1)/timing/own_fast.tsv: CORNER_NAME = BC

$(HANDOFF_WORK)/$(1)/timing/own_%.tsv: build/$(1)/final.odb flow/scripts/handoff_timing.tcl flow/scripts/level_timing.tcl \
                                       flow/scripts/handoff_boundary.tcl $(COMMON_TCL) constraints/$(1)_func.sdc $(3)
	$$(STAGE_MAKE) LEVEL=$(1) STAGE=handoff_timing LOG=handoff_timing_$$* CORNER=$$(CORNER_NAME) VIEW=$$* \
	  HANDOFF_TIMING=$$(CURDIR)/$$(@D)

$(HANDOFF_WORK)/$(1)/timing/view_%.tsv: $(HANDOFF_WORK)/$(1)/timing/own_%.tsv build/$(1)/views/$(1)_%.lib \
                                        flow/scripts/handoff_view_timing.tcl
	@DESIGN_NAME=$(1) VIEW=$$* VIEW_LIB=build/$(1)/views/$(1)_$$*.lib HANDOFF_TIMING=$$(@D) \
	  /usr/bin/time -f "handoff_view_timing_$$* %e s %M kB" -o build/$(1)/logs/handoff_view_timing_$$*.time \
	  sta -no_splash -exit flow/scripts/handoff_view_timing.tcl > build/$(1)/logs/handoff_view_timing_$$*.log 2>&1 \
	  || { tail -20 build/$(1)/logs/handoff_view_timing_$$*.log; exit 1; }
	@cat build/$(1)/logs/handoff_view_timing_$$*.time

# An optimistic view is reported and fails check-boundary, so that the
# hand-off is still built; a comparison that could not run stops it.
$(HANDOFF)/$(1)/boundary_timing.rpt: $(addprefix $(HANDOFF_WORK)/$(1)/timing/,own_slow.tsv own_fast.tsv \
                                       view_slow.tsv view_fast.tsv) scripts/handoff_boundary.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_boundary.py --level $(1) --work $(HANDOFF_WORK)/$(1)/timing --out $$@ --fail-on missing

# HOLD-FIX ROWS
# One session for each mode and corner, as check-hold-fix runs them, on the
# final database only.
$(HANDOFF_WORK)/$(1)/reports/hold_fix_%.rpt: build/$(1)/final.odb scripts/check_hold_fix.tcl $(TIMING_TCL) \
                                             constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(COMMON_TCL) $(3)
	$$(STAGE_MAKE) LEVEL=$(1) STAGE=check SCRIPT=$$(CURDIR)/scripts/check_hold_fix.tcl LOG=handoff_hold_fix_$$* \
	  DATABASE=$$(CURDIR)/build/$(1)/final.odb SPEF=$$(CURDIR)/build/$(1)/final.spef \
	  SDC_FILE=$$(CURDIR)/constraints/$(1)_$$(word 1,$$(subst _, ,$$*)).sdc \
	  MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) REPORT_DIR=$$(CURDIR)/$$(@D)
endef

$(eval $(call handoff_level,pwo_port))
$(eval $(call handoff_level,honiara_pwo,--block pwo_port --block-gds $(PORT)/final.gds --def $(TOP)/final.def,$(PORT_VIEWS)))

# VIEWS AGAINST THEIR LEVELS
CHECKS += check-boundary

check-boundary: $(HANDOFF)/pwo_port/boundary_timing.rpt $(HANDOFF)/honiara_pwo/boundary_timing.rpt
	@mkdir -p build/checks/boundary; failed=0; \
	for level in pwo_port honiara_pwo; do \
	  python3 scripts/handoff_boundary.py --level $$level --work $(HANDOFF_WORK)/$$level/timing \
	    --out build/checks/boundary/$$level.rpt > build/checks/boundary/$$level.log || failed=1; \
	  grep -E '^(PASS|FAIL)' build/checks/boundary/$$level.log; \
	done; [ $$failed -eq 0 ]

# HOLD-FIX AREA
# A share over the limit is reported; a missing figure stops the hand-off.
HOLD_FIX_ROWS = $(foreach level,pwo_port honiara_pwo,$(foreach mode,func shift,$(foreach corner,WC BC, \
                  $(HANDOFF_WORK)/$(level)/reports/hold_fix_$(mode)_$(corner).rpt)))

$(HANDOFF)/hold_fix.rpt: $(HOLD_FIX_ROWS) scripts/hold_fix_report.py
	@mkdir -p $(@D)
	python3 scripts/hold_fix_report.py --build $(HANDOFF_WORK) --levels pwo_port honiara_pwo --out $@.new \
	  --fail-on missing || { rm -f $@.new; exit 1; }
	mv $@.new $@

# MANIFEST
# Rewritten on every run, because it records the checkout's state.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_pwo_port) $(HANDOFF_honiara_pwo) $(HANDOFF)/hold_fix.rpt \
                         scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --databases $(PORT)/final.odb $(TOP)/final.odb \
	  --out $@

# BAD INPUTS
# The GDS check must fail on a top with a partition reference removed, the
# hold-fix table on a missing row, and the boundary comparison on a partition
# view whose hold arcs at rel_grant are 40 ps too small at FF. All start from a
# finished hand-off, which is not named as a prerequisite, so that this never
# starts a rebuild.
HANDOFF_CHECKS = build/checks/handoff

test-handoff:
	rm -rf $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_CHECKS)/rows
	$(PYTHON_EXE) tests/cases/handoff/drop_partition.py $(HANDOFF)/honiara_pwo/honiara_pwo.gds $(HANDOFF_CHECKS)/top.gds
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_CHECKS)/top.gds --top honiara_pwo --block pwo_port \
	  --block-gds $(PORT)/final.gds --def $(TOP)/final.def > $(HANDOFF_CHECKS)/gds.log; test $$? -ne 0
	grep '^FAIL gds:placements 3 references' $(HANDOFF_CHECKS)/gds.log
	cp -r $(HANDOFF_WORK)/pwo_port $(HANDOFF_WORK)/honiara_pwo $(HANDOFF_CHECKS)/rows/
	rm $(HANDOFF_CHECKS)/rows/honiara_pwo/reports/hold_fix_shift_BC.rpt
	python3 scripts/hold_fix_report.py --build $(HANDOFF_CHECKS)/rows --levels pwo_port honiara_pwo \
	  --out $(HANDOFF_CHECKS)/hold_fix.rpt --fail-on missing > $(HANDOFF_CHECKS)/hold_fix.log; test $$? -ne 0
	grep '^FAIL hold_fix:honiara_pwo:shift:BC no readable row' $(HANDOFF_CHECKS)/hold_fix.log
	$(MAKE) --no-print-directory test-boundary

BOUNDARY_CHECKS = build/checks/boundary_bad

test-boundary:
	rm -rf $(BOUNDARY_CHECKS)
	mkdir -p $(BOUNDARY_CHECKS)
	! grep '^FAIL boundary:pwo_port:FF earliest input at rel_grant' $(HANDOFF)/pwo_port/boundary_timing.rpt
	cp -r $(HANDOFF_WORK)/pwo_port/timing $(BOUNDARY_CHECKS)/work
	$(PYTHON_EXE) tests/cases/handoff/loosen_hold.py $(PORT)/views/pwo_port_fast.lib $(BOUNDARY_CHECKS)/pwo_port_fast.lib \
	  rel_grant 40
	DESIGN_NAME=pwo_port VIEW=fast VIEW_LIB=$(BOUNDARY_CHECKS)/pwo_port_fast.lib HANDOFF_TIMING=$(BOUNDARY_CHECKS)/work \
	  sta -no_splash -exit flow/scripts/handoff_view_timing.tcl > $(BOUNDARY_CHECKS)/view.log 2>&1
	python3 scripts/handoff_boundary.py --level pwo_port --work $(BOUNDARY_CHECKS)/work \
	  --out $(BOUNDARY_CHECKS)/boundary.rpt > $(BOUNDARY_CHECKS)/boundary.log; test $$? -ne 0
	grep '^FAIL boundary:pwo_port:FF earliest input at rel_grant' $(BOUNDARY_CHECKS)/boundary.log
