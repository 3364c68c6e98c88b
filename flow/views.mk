VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_CORNERS = ss tt ff
VIEWS_FROM ?= $(GRID_RESULTS)
VIEWS_INPUTS = $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.gds $(VIEWS_FROM)/6_final.spef constraints/func.sdc
VIEWS_FILES = qe_engine.gds qe_engine.lef qe_engine.v qe_engine_pg.v qe_engine.spef qe_engine.sdc qe_engine_pins.txt \
  $(foreach corner,$(VIEWS_CORNERS),qe_engine_$(corner).lib)
VIEWS_SDC = $(FLOW_RESULTS)/7_views.sdc

# libraries of each corner, as the flow and the platform list them
VIEWS_LIBS_ss = SLOW_LIB_FILES
VIEWS_LIBS_tt = TC_NLDM_LIB_FILES ADDITIONAL_LIBS
VIEWS_LIBS_ff = FAST_LIB_FILES

# The flow's own variables are read back from ORFS, so the lists follow
# flow/config.mk and the Vt flavours it sets.
views_orfs = $$($(ORFS) $(addprefix print-,$(1)) | sed -n $(foreach name,$(1),-e 's|^$(name): ||p') | paste -sd ' ' -)

VIEWS_OPENROAD = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_FROM)/6_final.odb \
  VIEWS_SPEF=$(VIEWS_FROM)/6_final.spef VIEWS_SDC=$(VIEWS_SDC) \
  openroad -exit -no_splash -threads $(FLOW_CORES)

.PHONY: views views-inputs views-layout $(addprefix views-,$(VIEWS_CORNERS))

views: views-layout $(addprefix views-,$(VIEWS_CORNERS))
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS_DIR)/qe_engine.gds
	cp $(VIEWS_FROM)/6_final.spef $(VIEWS_DIR)/qe_engine.spef
	VIEWS_STEP=abstract VIEWS_TECH_LEF="$(call views_orfs,TECH_LEF)" \
	  $(VIEWS_OPENROAD) -log $(FLOW_LOGS)/7_views_abstract.log flow/views.tcl
	set -o pipefail; VIEWS_STEP=models VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  VIEWS_LIBS="$(call views_orfs,$(VIEWS_LIBS_ss))" \
	  sta -no_splash -exit -threads $(FLOW_CORES) flow/views.tcl 2>&1 | tee $(FLOW_LOGS)/7_views_models.log
	@if grep -E '^\[(WARNING|ERROR)' $(FLOW_LOGS)/7_views_abstract.log || grep -E '^(Warning|Error)' $(FLOW_LOGS)/7_views_models.log; then \
	  echo "views: the views read back with warnings"; exit 1; \
	fi
	@for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views: $(VIEWS_DIR)/$$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_DIR)"

# inputs and constraints
# Views of an earlier run are removed first, so that a step that fails
# leaves no old file behind to pass the final check.
views-inputs:
	@for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR) $(FLOW_LOGS)
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $(VIEWS_SDC)
	@if grep -n set_driving_cell $(VIEWS_SDC); then echo "views: set_driving_cell left in $(VIEWS_SDC)"; exit 1; fi

views-layout: views-inputs
	VIEWS_STEP=layout $(VIEWS_OPENROAD) -log $(FLOW_LOGS)/7_views_layout.log flow/views.tcl

# one session a corner
$(addprefix views-,$(VIEWS_CORNERS)): views-%: views-inputs
	VIEWS_STEP=timing VIEWS_CORNER=$* VIEWS_LIBS="$(call views_orfs,$(VIEWS_LIBS_$*))" \
	  VIEWS_PLATFORM_TCL="$(call views_orfs,PLATFORM_TCL)" \
	  $(VIEWS_OPENROAD) -log $(FLOW_LOGS)/7_views_$*.log flow/views.tcl
