# timing, clock and grid repair on the routed block
# The repair reads the final database of the base flow and writes a fill
# database of its own variant, from which the stock final report and GDS
# steps run. Two surveys come first, each in a session with one corner
# loaded: clock arrivals at the slow corner and clock edges at the typical
# corner.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/qe_engine/$(ECO_VARIANT)
# r13e's third routing left 6 endpoints short of hold at FF by up to 6.9 ps
# where the repair, blind to the new nets' wires, read +5 ps
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 5
ECO_CLOCK_SLEW ?= 55
ECO_PORT_SKEW ?= 35
ECO_PORT_LATE ?= 24
# a BUFx4 on a forward register's leaf net, about 25 ps at SS and 15 at FF
ECO_FORWARD_STEP ?= 25
ECO_FORWARD_HOLD_STEP ?= 15
ECO_ORFS = QE_ECO_FROM=$(FLOW_RESULTS) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_FROM = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_0_skew.txt: $(ECO_FROM) flow/eco_skew.tcl scripts/clock_skew.tcl
	mkdir -p $(ECO_RESULTS)
	QE_ECO_SURVEY=$@.partial QE_ROOT=$(CURDIR) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=6_0_skew
	mv $@.partial $@

$(ECO_RESULTS)/6_0_slew.txt: $(ECO_FROM) flow/eco_slew.tcl
	mkdir -p $(ECO_RESULTS)
	QE_ECO_SURVEY=$@.partial QE_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_slew
	mv $@.partial $@

# the repair, up to the global routing of the nets that it touched
$(ECO_RESULTS)/6_0_eco_edit.odb: $(ECO_FROM) $(ECO_RESULTS)/6_0_skew.txt $(ECO_RESULTS)/6_0_slew.txt flow/eco.tcl
	QE_ECO_SKEW=$(ECO_RESULTS)/6_0_skew.txt QE_ECO_SLEW=$(ECO_RESULTS)/6_0_slew.txt \
	QE_ECO_PORT_SKEW=$(ECO_PORT_SKEW) QE_ECO_PORT_LATE=$(ECO_PORT_LATE) QE_ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_L \
	QE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) QE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	QE_ECO_FORWARD_STEP=$(ECO_FORWARD_STEP) QE_ECO_FORWARD_HOLD_STEP=$(ECO_FORWARD_HOLD_STEP) \
	QE_ECO_FROM_REPORTS=$(FLOW_REPORTS) \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# detailed routing of the touched nets alone, the other wires held
# A routing that stops on DRT-1231 (a pin without an access point) names the
# pin in its log: the pin's net and the nets around its cell are freed as
# well, and the hold and the routing run again, ECO_ROUNDS times at most.
ECO_ROUNDS ?= 3
ECO_PINS = $(ECO_RESULTS)/6_0_eco_pins.txt
ECO_HOLD = QE_ECO_EDIT=$(ECO_RESULTS)/6_0_eco_edit.odb QE_ECO_TOUCHED=$(ECO_RESULTS)/6_0_eco_touched.txt \
  QE_ECO_CELLS=$(ECO_RESULTS)/6_0_eco_cells.txt QE_ECO_PINS=$(ECO_PINS) \
  QE_ECO_HELD=$(ECO_RESULTS)/6_0_eco_held.odb QE_ECO_HELD_NETS=$(ECO_RESULTS)/6_0_eco_held.txt \
  QE_ECO_FREED=$(ECO_RESULTS)/6_0_eco_freed.txt \
  QE_ECO_ROUTED_HELD=$(ECO_RESULTS)/6_0_eco_routed_held.odb QE_ECO_ROUTED=$(ECO_RESULTS)/6_0_eco_routed.odb \
  openroad -python -no_splash -exit flow/eco_hold.py
ECO_LOGS = $(FLOW_WORK)/logs/asap7/qe_engine/$(ECO_VARIANT)
$(ECO_RESULTS)/6_0_eco_routed_held.odb: $(ECO_RESULTS)/6_0_eco_edit.odb flow/eco_hold.py flow/eco_route.tcl
	mkdir -p $(ECO_LOGS)
	rm -f $(ECO_PINS) $@ $(ECO_LOGS)/6_0_eco_hold.log
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(ECO_HOLD) hold >> $(ECO_LOGS)/6_0_eco_hold.log 2>&1 || exit 1; \
	  DETAILED_ROUTE_END_ITERATION=24 $(ROUTE_ALLOCATOR) \
	  QE_ECO_ROUND= $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route && exit 0; \
	  cp $(ECO_LOGS)/6_0_eco_route.log $(ECO_LOGS)/6_0_eco_route_$$round.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(ECO_LOGS)/6_0_eco_route.log); \
	  if [ -z "$$pins" ]; then echo "eco: routing round $$round failed, not on DRT-1231"; exit 1; fi; \
	  if [ -f $(ECO_PINS) ] && grep -qxF "$$pins" $(ECO_PINS); then echo "eco: DRT-1231 again on $$pins"; exit 1; fi; \
	  echo "eco: routing round $$round stopped on DRT-1231 at $$pins, freed for the next round"; \
	  echo "$$pins" >> $(ECO_PINS); \
	done; \
	echo "eco: no routing completed in $(ECO_ROUNDS) rounds"; exit 1

$(ECO_RESULTS)/6_0_eco_routed.odb: $(ECO_RESULTS)/6_0_eco_routed_held.odb flow/eco_hold.py
	$(ECO_HOLD) release > $(ECO_LOGS)/6_0_eco_release.log 2>&1

# a round on the nets that the routing left with violations
# Both nets of each violation in the router's report, and the nets near
# their cells, are drawn again with every other wire held; the held nets
# of the first round take their guides from the edited database. In r13e
# the first round ended with one M3 short between a freed net and a held
# one, which the router could not move.
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/qe_engine/$(ECO_VARIANT)
ECO_CLEAN = QE_ECO_EDIT=$(ECO_RESULTS)/6_0_eco_routed.odb QE_ECO_TOUCHED=$(ECO_RESULTS)/6_0_eco_clean_nets.txt \
  QE_ECO_CELLS=/dev/null QE_ECO_PINS= QE_ECO_GUIDES=$(ECO_RESULTS)/6_0_eco_edit.odb \
  QE_ECO_HELD=$(ECO_RESULTS)/6_0_eco_clean_held.odb QE_ECO_HELD_NETS=$(ECO_RESULTS)/6_0_eco_clean_held.txt \
  QE_ECO_FREED=$(ECO_RESULTS)/6_0_eco_clean_freed.txt \
  QE_ECO_ROUTED_HELD=$(ECO_RESULTS)/6_0_eco_clean_routed_held.odb QE_ECO_ROUTED=$(ECO_RESULTS)/6_0_eco_clean.odb \
  openroad -python -no_splash -exit flow/eco_hold.py
$(ECO_RESULTS)/6_0_eco_clean.odb: $(ECO_RESULTS)/6_0_eco_routed.odb
	sed -n 's/^[[:space:]]*srcs: //p' $(ECO_REPORTS)/6_eco_drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
	  > $(ECO_RESULTS)/6_0_eco_clean_nets.txt
	if [ ! -s $(ECO_RESULTS)/6_0_eco_clean_nets.txt ]; then \
	  if grep -q 'violation type' $(ECO_REPORTS)/6_eco_drc.rpt; then echo "eco: violations without nets"; exit 1; fi; \
	  cp $< $@; exit 0; \
	fi; \
	echo "eco: $$(wc -l < $(ECO_RESULTS)/6_0_eco_clean_nets.txt) nets with routing violations drawn again"; \
	$(ECO_CLEAN) hold > $(ECO_LOGS)/6_0_eco_clean_hold.log 2>&1 || exit 1; \
	DETAILED_ROUTE_END_ITERATION=24 $(ROUTE_ALLOCATOR) QE_ECO_ROUND=_clean \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_clean_route || exit 1; \
	$(ECO_CLEAN) release > $(ECO_LOGS)/6_0_eco_clean_release.log 2>&1

# the router's check of the released block, strip by strip
# The router checks its rules between regular wires only, so the nets drawn
# beside held ones could break spacing rules against them that it did not
# report: r13e's release, signed off, read 447 routing markers (corner
# spacing, end-of-line keep-out and spacing, metal spacing, 4 shorts) where
# the router had reported 2. The router's own check (flow/eco_check.tcl),
# with every net regular, finds them; the whole block at once took more
# than the machine's memory, so it runs on four strips.
ECO_STRIPS = -1000000000 44145 88290 132435 1000000000
define eco_check
	rm -f $(2).*.rpt; \
	set -- $(ECO_STRIPS); i=0; \
	while [ $$# -gt 1 ]; do \
	  QE_ECO_CHECK_DB=$(1) QE_ECO_CHECK_STRIP="$$1 $$2" QE_ECO_CHECK_RPT=$(2).$$i.rpt \
	    openroad -no_splash -exit -threads $(FLOW_CORES) flow/eco_check.tcl > $(ECO_LOGS)/$(notdir $(2)).$$i.log 2>&1 || exit 1; \
	  grep -h "eco check:" $(ECO_LOGS)/$(notdir $(2)).$$i.log || exit 1; \
	  i=$$((i + 1)); shift; \
	done
endef
$(ECO_RESULTS)/6_0_eco_clean_check.done: $(ECO_RESULTS)/6_0_eco_clean.odb flow/eco_check.tcl
	$(call eco_check,$<,$(ECO_RESULTS)/6_0_eco_clean_check)
	touch $@

# a round on the violations of the released block
# Every net with a shape within ECO_ZONE um of a violation that the check
# found stays regular with its wire, and every other net is held: the
# router finds the violations between the regular wires with all its rules
# and redraws the nets at them inside its work areas, which are about
# 4 um wide here (7 global-routing cells of 0.57 um). A routing with no
# wire held, tried first, took 43 minutes a pass over the whole block for
# three passes and then stopped on DRT-1231.
ECO_ZONE ?= 2.0
ECO_ZONE_ENV = QE_ECO_EDIT=$(ECO_RESULTS)/6_0_eco_clean.odb QE_ECO_GUIDES=$(ECO_RESULTS)/6_0_eco_edit.odb \
  QE_ECO_MARKERS="$(wildcard $(ECO_RESULTS)/6_0_eco_clean_check.*.rpt)" QE_ECO_ZONE=$(ECO_ZONE) \
  QE_ECO_TOUCHED=/dev/null \
  QE_ECO_HELD=$(ECO_RESULTS)/6_0_eco_zone_held.odb QE_ECO_HELD_NETS=$(ECO_RESULTS)/6_0_eco_zone_held.txt \
  QE_ECO_FREED=$(ECO_RESULTS)/6_0_eco_zone_kept.txt \
  QE_ECO_ROUTED_HELD=$(ECO_RESULTS)/6_0_eco_zone_routed_held.odb QE_ECO_ROUTED=$(ECO_RESULTS)/6_0_eco_zone.odb
$(ECO_RESULTS)/6_0_eco_zone.odb: $(ECO_RESULTS)/6_0_eco_clean_check.done flow/eco_hold.py flow/eco_route.tcl
	if ! grep -q 'violation type' $(ECO_RESULTS)/6_0_eco_clean_check.*.rpt; then \
	  echo "eco: the check found no violation, so no round"; cp $(ECO_RESULTS)/6_0_eco_clean.odb $@; exit 0; \
	fi; \
	$(ECO_ZONE_ENV) openroad -python -no_splash -exit flow/eco_hold.py zone > $(ECO_LOGS)/6_0_eco_zone_hold.log 2>&1 || exit 1; \
	DETAILED_ROUTE_END_ITERATION=24 $(ROUTE_ALLOCATOR) QE_ECO_ROUND=_zone \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_zone_route || exit 1; \
	$(ECO_ZONE_ENV) openroad -python -no_splash -exit flow/eco_hold.py release > $(ECO_LOGS)/6_0_eco_zone_release.log 2>&1

# the check again on the block that goes to the top mesh
$(ECO_RESULTS)/6_0_eco_zone_check.done: $(ECO_RESULTS)/6_0_eco_zone.odb flow/eco_check.tcl
	$(call eco_check,$<,$(ECO_RESULTS)/6_0_eco_zone_check)
	touch $@

# top mesh and supplies
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco_zone.odb $(ECO_RESULTS)/6_0_eco_zone_check.done flow/eco_finish.tcl flow/eco_grid.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

# top mesh alone
# The metal-only part of the repair, in a variant of its own, for a block
# whose timing repair has not been routed.
GRID_RESULTS = $(FLOW_WORK)/results/asap7/qe_engine/grid
GRID_ORFS = QE_ECO_FROM=$(FLOW_RESULTS) $(ORFS) FLOW_VARIANT=grid

.PHONY: grid

grid: $(GRID_RESULTS)/6_final.gds

$(GRID_RESULTS)/6_1_fill.odb: $(ECO_FROM) flow/grid_only.tcl flow/eco_grid.tcl
	mkdir -p $(GRID_RESULTS)
	$(GRID_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grid_only.tcl RUN_LOG_NAME_STEM=6_0_grid

$(GRID_RESULTS)/6_final.gds: $(GRID_RESULTS)/6_1_fill.odb
	$(GRID_ORFS) do-6_report do-gds

# reports of the repaired block, with the layout picture
.PHONY: eco-report

eco-report: $(ECO_REPORTS)/6_final_summary.txt

$(ECO_REPORTS)/6_final_summary.txt: $(ECO_RESULTS)/6_final.gds flow/place_report.tcl flow/layout_image.py
	REPORT_STAGE=6_final $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=6_final_report
	$(PYTHON_EXE) flow/layout_image.py $(ECO_REPORTS)/6_final_shapes.txt $(ECO_REPORTS)/6_final.png
