# PHYSICAL DESIGN FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/shad_rroi/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/shad_rroi/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/shad_rroi/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

OPENROAD_RUN = FLOW_VARIANT=$(FLOW_VARIANT) PLACE_SITE=asap7sc7p5t RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth outline outline-freeze floorplan place-global place flow-ci flow-checks flow-timing flow-clean

# SYNTHESIS
synth:
	$(ORFS) synth

# OUTLINE
# The frozen outline in flow/outline.mk wins over the one derived from this variant's synthesis.
FLOW_OUTLINE = $(if $(and $(wildcard flow/outline.mk),$(filter-out scratch,$(FLOW_VARIANT))),flow/outline.mk,$(FLOW_RESULTS)/outline.mk)

outline: $(FLOW_RESULTS)/outline.mk

$(FLOW_RESULTS)/outline.mk: $(FLOW_RESULTS)/1_synth.odb flow/scripts/outline.tcl
	$(OPENROAD_RUN) flow/scripts/outline.tcl > $(FLOW_LOGS)/outline.log
	cat $@

outline-freeze: $(FLOW_RESULTS)/outline.mk
	cp $< flow/outline.mk

# FLOORPLAN AND PLACEMENT
# Each target restarts from the newest saved stage database that is still up to date.
# ORFS does not see the outline as an input of the floorplan, so a newer outline drops the floorplan stages.
floorplan: synth outline
	@if [ -f $(FLOW_RESULTS)/2_1_floorplan.odb ] && [ $(FLOW_OUTLINE) -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then \
	  rm -f $(FLOW_RESULTS)/2_*; fi
	$(ORFS) floorplan

place-global: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place

# CHECKS
flow-checks: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(OPENROAD_RUN) flow/scripts/ci_checks.tcl 2>&1 | tee $(FLOW_LOGS)/ci_checks.log
	$(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

flow-ci: place-global
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-checks

flow-timing:
	$(OPENROAD_RUN) flow/scripts/timing_report.tcl 2>&1 | tee $(FLOW_REPORTS)/timing_summary.txt

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/shad_rroi/$(FLOW_VARIANT) $(FLOW_LOGS) $(FLOW_REPORTS) \
	  $(FLOW_WORK)/objects/asap7/shad_rroi/$(FLOW_VARIANT)
