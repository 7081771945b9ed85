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

# With SYNTH_SLVT = 0, synthesis maps to LVT and RVT only, and SLVT enters through timing repair alone.
SYNTH_SLVT ?= 0
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) $(if $(filter 0,$(SYNTH_SLVT)),*_ASAP7_75t_SL)

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_EXTRA)

OPENROAD_RUN = FLOW_VARIANT=$(FLOW_VARIANT) PLACE_SITE=asap7sc7p5t SHAD_RROI_SDC_DIR=$(CURDIR)/flow/constraints \
  RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: scan-stitch synth outline outline-freeze floorplan place-global place cts route final eco eco-vt flow-step flow-defs flow-ci flow-checks flow-early flow-timing flow-final-checks flow-targets flow-spread flow-fanout flow-ir flow-picture flow-clean

# SYNTHESIS
synth:
	$(ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' synth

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
# Synthesis must finish before the outline is derived, also under make -j, and ORFS itself runs serially.
.NOTPARALLEL: floorplan

floorplan: synth outline
	@if [ -f $(FLOW_RESULTS)/2_1_floorplan.odb ] && [ $(FLOW_OUTLINE) -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then \
	  rm -f $(FLOW_RESULTS)/2_*; fi
	$(ORFS) floorplan
	@if [ $(FLOW_OUTLINE) = $(FLOW_RESULTS)/outline.mk ] && [ $(FLOW_RESULTS)/1_synth.odb -nt $(FLOW_OUTLINE) ]; then \
	  echo "The RTL changed during the run and synthesis is newer than the outline: run make floorplan again."; \
	  exit 1; fi

place-global: floorplan
	$(ORFS) 3_3_place_gp

# The stock tree stage reads 3_place.odb, a copy of detailed placement, so the repaired placement takes its place.
place: floorplan
	$(ORFS) place
	$(ORFS) place_repair_timing
	@if [ $(FLOW_RESULTS)/3_6_place_repair_timing.odb -nt $(FLOW_RESULTS)/3_place.odb ]; then \
	  cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb; fi

# CLOCK TREE, ROUTING AND GDS
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# ECO
# The routed database of the variant is extracted and repaired in a variant of its own (eco). Its
# 5_route.odb is extracted again and takes threshold-voltage swaps only, with no new routing, in the
# final variant, whose 5_route.odb then goes through fill, the final report and the GDS.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/shad_rroi/$(ECO_VARIANT)
FINAL_VARIANT = final
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/shad_rroi/$(FINAL_VARIANT)
# Setup that the swap works to at SS in the flow's own extraction, in ps.
ECO_VT_SETUP_TARGET = 10
# Threads of the ECO stage, whose detailed route of every signal net is the longest step of the flow
ECO_NUM_CORES = 12

final: route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FINAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-defs FLOW_VARIANT=$(FINAL_VARIANT)

eco: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb flow/scripts/eco.tcl
	mkdir -p $(ECO_RESULTS)
	rm -f $@ $(ECO_RESULTS)/5_route_extracted.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
	  ECO_STEP=extract > /dev/null
	test -f $(ECO_RESULTS)/5_route_extracted.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
	  ECO_STEP=repair NUM_CORES=$(ECO_NUM_CORES) > /dev/null
	grep -h 'FLW-098' $(FLOW_LOGS)/5_4_eco.log
	test -f $@

eco-vt: $(FINAL_RESULTS)/5_route.odb

$(FINAL_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_route.odb flow/scripts/eco_vt.tcl
	mkdir -p $(FINAL_RESULTS)
	rm -f $@ $(FINAL_RESULTS)/5_route_eco_extracted.spef $(FINAL_RESULTS)/5_5_vt_swaps.txt
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt_extract \
	  FINAL_RESULTS=$(abspath $(FINAL_RESULTS)) ECO_STEP=extract ECO_VT_SETUP_TARGET=$(ECO_VT_SETUP_TARGET) > /dev/null
	test -f $(FINAL_RESULTS)/5_route_eco_extracted.spef
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt \
	  FINAL_RESULTS=$(abspath $(FINAL_RESULTS)) ECO_STEP=swap ECO_VT_SETUP_TARGET=$(ECO_VT_SETUP_TARGET) > /dev/null
	grep -h 'FLW-097[124579]' $(FLOW_WORK)/logs/asap7/shad_rroi/$(ECO_VARIANT)/5_5_vt.log
	test -f $(FINAL_RESULTS)/5_5_vt_swaps.txt
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt_apply \
	  FINAL_RESULTS=$(abspath $(FINAL_RESULTS)) ECO_STEP=apply ECO_VT_SETUP_TARGET=$(ECO_VT_SETUP_TARGET) > /dev/null
	grep -h 'FLW-09[67][18]' $(FLOW_WORK)/logs/asap7/shad_rroi/$(ECO_VARIANT)/5_5_vt_apply.log
	test -f $@

$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) do-gds

# One stage alone, on the saved database of the stage before, whatever make thinks of its age (FLOW_STEP=4_1_cts and so on).
flow-step:
	$(ORFS) do-$(FLOW_STEP)

# A DEF of each stage's database, beside it. The final variant holds only the last two stages.
flow-defs:
	for stage in 2_floorplan 3_place 4_cts 5_route 6_final; do \
	  [ -f $(FLOW_RESULTS)/$$stage.odb ] || continue; \
	  [ -f $(FLOW_RESULTS)/$$stage.def ] && [ $(FLOW_RESULTS)/$$stage.def -nt $(FLOW_RESULTS)/$$stage.odb ] && continue; \
	  STAGE=$$stage $(OPENROAD_RUN) flow/scripts/write_def.tcl > $(FLOW_LOGS)/write_def_$$stage.log 2>&1 || \
	  { tail -5 $(FLOW_LOGS)/write_def_$$stage.log; exit 1; }; done

# CHECKS
flow-checks:
	for mode in func shift flow grid; do \
	  CHECK_MODE=$$mode $(OPENROAD_RUN) flow/scripts/ci_checks.tcl > $(FLOW_LOGS)/ci_checks_$$mode.log 2>&1 || \
	  { tail -40 $(FLOW_LOGS)/ci_checks_$$mode.log; exit 1; }; tail -1 $(FLOW_LOGS)/ci_checks_$$mode.log; done
	$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1 || \
	  { cat $(FLOW_LOGS)/check_floorplan.log; exit 1; }
	cat $(FLOW_LOGS)/check_floorplan.log

# The floorplan, scan and routing-layer targets held on the final layout, chains included.
flow-final-checks:
	CHECK_ODB=$(FINAL_RESULTS)/6_final.odb CHECK_CHAINS=1 $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_final.log 2>&1; \
	  status=$$?; cat $(FLOW_LOGS)/check_final.log; exit $$status

flow-early:
	signoff run signoff/shad_rroi.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

# CI skips the stage metrics reports, about a minute and a half at global placement.
flow-ci:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-global FLOW_EXTRA=SKIP_REPORT_METRICS=1
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-checks flow-early

# REPORTS
flow-timing:
	$(OPENROAD_RUN) flow/scripts/timing_report.tcl > $(FLOW_REPORTS)/timing_summary.txt 2>&1
	grep -v 'STA-1212' $(FLOW_REPORTS)/timing_summary.txt

# Project targets on the placed database: IoU stage spread and register fanout. The SLVT share is read
# from the final netlist (make own-checks), since synthesis maps no SLVT and repair adds it.
FLOW_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(FLOW_LIB_DIR)/fakeram_256x64.lib $(FLOW_LIB_DIR)/fakeram7_128x64.lib
FLOW_PLACED = $(FLOW_RESULTS)/3_6_place_repair_timing.odb

flow-targets:
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-spread || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-fanout || status=1; \
	exit $$status

# IoU stage spread, on the placed database with wire estimates or, with FLOW_SPREAD_ODB and SPEF, after routing.
FLOW_SPREAD_ODB ?= $(FLOW_PLACED)
flow-spread:
	ODB=$(FLOW_SPREAD_ODB) SDC=flow/constraints/shad_rroi_func.sdc LIBS="$(FLOW_SS_LIBS)" SPEF=$(SPEF) CLOCK_TREE_BUILT=$(if $(SPEF),1,0) \
	  RC_TCL=flow/scripts/parasitics.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT=$(FLOW_REPORTS)/stage_spread.txt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/stage_spread.tcl > $(FLOW_LOGS)/stage_spread.log 2>&1; \
	  status=$$?; cat $(FLOW_REPORTS)/stage_spread.txt; tail -2 $(FLOW_LOGS)/stage_spread.log; exit $$status

flow-fanout:
	ODB=$(FLOW_PLACED) LIBS="$(FLOW_SS_LIBS)" REPORT=$(FLOW_REPORTS)/register_fanout.txt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/register_fanout.tcl > $(FLOW_LOGS)/register_fanout.log 2>&1; \
	  status=$$?; head -20 $(FLOW_REPORTS)/register_fanout.txt; tail -2 $(FLOW_LOGS)/register_fanout.log; exit $$status

# Scan chains stitched by placement on the repaired placement (not yet part of the placement target).
scan-stitch: $(FLOW_PLACED)
	SCAN_STITCH_ODB=$(FLOW_PLACED) SCAN_STITCH_OUTPUT=$(FLOW_RESULTS)/3_7_scan_stitch.odb SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/scan_stitch.tcl > $(FLOW_LOGS)/scan_stitch.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/scan_stitch.log; exit 1; }
	grep FLW- $(FLOW_LOGS)/scan_stitch.log

flow-ir:
	$(OPENROAD_RUN) flow/scripts/ir_estimate.tcl > $(FLOW_REPORTS)/ir_estimate.txt 2>&1
	grep -E 'PSM-|Total|Worstcase|Average' $(FLOW_REPORTS)/ir_estimate.txt

# The committed layout picture: instance boxes of the final database, one colour a unit.
flow-picture:
	ODB=$(FINAL_RESULTS)/6_final.odb BOXES=$(FLOW_REPORTS)/final_boxes.txt \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > $(FLOW_LOGS)/layout_boxes.log 2>&1
	python3 scripts/layout_picture.py $(FLOW_REPORTS)/final_boxes.txt runs/layout.png

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/shad_rroi/$(FLOW_VARIANT) $(FLOW_LOGS) $(FLOW_REPORTS) \
	  $(FLOW_WORK)/objects/asap7/shad_rroi/$(FLOW_VARIANT)
