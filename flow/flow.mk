FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/qe_engine/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/qe_engine/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/qe_engine/base
FLOW_CORES ?= 8

# The platform sets its own list, so DFFHQx4 (no scan twin) is added here.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(QE_RTL),QE_RTL=$(QE_RTL))

FLOW_RTL = $(if $(QE_RTL),$(wildcard $(QE_RTL)/*.sv),$(wildcard rtl/*.sv))

.PHONY: synth floorplan gp place cts grt route final clean-flow

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
gp: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/3_place_summary.txt
cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_REPORTS)/4_cts_summary.txt
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final_summary.txt

# synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) flow/synth.tcl constraints/func.sdc flow/config.mk
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) \
	  -log $(FLOW_LOGS)/1_3_unit_count.log flow/unit_count.tcl

# floorplan, one database a step
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.mk flow/area.tcl flow/outline.tcl \
  flow/floorplan.tcl flow/scan.tcl flow/bus_band.tcl flow/macros.tcl flow/pins.tcl
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/bumps.tcl flow/pdn.tcl flow/pdn_finish.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement
# The pins are fixed by the floorplan, so the stock pin placement step is
# replaced by a copy of the database.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/place.mk flow/stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/place_repair.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# reports at placement
$(FLOW_REPORTS)/3_place_summary.txt: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl flow/unit_count.tcl \
  flow/layout_image.py
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_STAGE=3_place \
	  openroad -exit -no_splash -threads $(FLOW_CORES) \
	  -log $(FLOW_LOGS)/3_7_unit_count.log flow/unit_count.tcl
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_REPORTS)/3_place_shapes.txt $(FLOW_REPORTS)/3_place.png

# clock tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/route.mk flow/cts_prepare.tcl flow/cts_finish.tcl \
  flow/cts_trim.tcl flow/restitch.tcl
	$(ORFS) do-4_1_cts do-4_cts

# routing, one database a step
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/grt_prepare.tcl
	$(ORFS) do-5_1_grt

# With the allocator's defaults, detailed routing on twelve threads peaked at
# 47.0 GB in its second pass, the whole machine. A fixed mmap threshold and
# eight arenas took that peak to 44.1 GB, for 6 to 12% more time a pass.
ROUTE_ALLOCATOR = MALLOC_ARENA_MAX=8 MALLOC_MMAP_THRESHOLD_=1048576
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ROUTE_ALLOCATOR) $(ORFS) do-5_2_route

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# fill, final report and layout
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb flow/final_prepare.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The final report writes the database and the extracted parasitics.
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef: $(FLOW_RESULTS)/6_final.gds
	test -f $@

# reports of a later stage, with the layout picture
$(FLOW_REPORTS)/%_summary.txt: $(FLOW_RESULTS)/%.odb flow/place_report.tcl flow/layout_image.py
	REPORT_STAGE=$* $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=$*_report
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_REPORTS)/$*_shapes.txt $(FLOW_REPORTS)/$*.png

clean-flow:
	rm -rf $(FLOW_WORK)
