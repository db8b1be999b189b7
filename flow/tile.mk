# Shard tile flow

BUILD ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

TILE := $(BUILD)/tq_shard
TILE_SYNTH := $(TILE)/synth
TILE_DESIGN_JSON ?= designs/tq_shard.json
TILE_SOURCES = $(if $(wildcard $(TILE_DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN_JSON)))
TILE_SDC := constraints/tq_shard.func.sdc constraints/tq_shard.shift.sdc constraints/tq_shard.common.tcl
TILE_SETUP := flow/tile/setup.tcl flow/tile/settings.tcl
TILE_VIEWS := $(TILE)/views/tq_shard.lef $(foreach corner,slow fast typical,$(TILE)/views/tq_shard_$(corner).lib) $(TILE)/views/tq_shard.v \
  $(foreach corner,slow fast,$(TILE)/views/tq_shard_shift_$(corner).lib)

# The platform's own list is repeated here, because a value given on make's
# command line replaces it. DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/tile/config.mk TILE_DESIGN_JSON=$(TILE_DESIGN_JSON) \
	WORK_HOME=$(abspath $(TILE_SYNTH)) RESULTS_DIR=$(abspath $(TILE_SYNTH))/results \
	LOG_DIR=$(abspath $(TILE_SYNTH))/logs REPORTS_DIR=$(abspath $(TILE_SYNTH))/reports \
	OBJECTS_DIR=$(abspath $(TILE_SYNTH))/objects NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

# Write a stamp of the inputs' content; its date moves only when they change
define tile_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one of the tile's own OpenROAD stages
define tile_stage
	@mkdir -p $(TILE)/logs $(TILE)/reports
	@echo "tile: $(1) started"
	@start=$$(date +%s); TILE_BUILD=$(TILE) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/tile/$(1).tcl > $(TILE)/logs/$(notdir $(basename $@)).log 2>&1 \
		|| { tail -20 $(TILE)/logs/$(notdir $(basename $@)).log; echo "tile: $(1) failed, see $(TILE)/logs/$(notdir $(basename $@)).log"; exit 1; }; \
		grep -h "^tile:" $(TILE)/logs/$(notdir $(basename $@)).log; \
		echo "tile: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Run the hold ECO of one mode, routing again at the last one
define tile_eco
	@mkdir -p $(TILE)/logs $(TILE)/reports
	@echo "tile: $(1) ECO started"
	@TILE_ECO_MODE=$(1) TILE_ECO_SOURCE=$(2) TILE_ECO_TARGET=$(3) TILE_ECO_REROUTE=$(4) TILE_BUILD=$(TILE) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/tile/eco.tcl > $(TILE)/logs/$(3).log 2>&1 \
		|| { tail -20 $(TILE)/logs/$(3).log; echo "tile: $(1) ECO failed, see $(TILE)/logs/$(3).log"; exit 1; }; \
		grep -h "^tile:" $(TILE)/logs/$(3).log
endef

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-global tile-stitch tile-place tile-cts tile-shift tile-groute tile-route tile-eco tile-final tile-gds tile-views tile-image tile-report tile-check tile-early FORCE
FORCE:

tile-synth: $(TILE_SYNTH)/1_synth.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-scan: $(TILE)/2_scan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-global: $(TILE)/4_global.odb
tile-stitch: $(TILE)/5_stitch.odb
tile-place: $(TILE)/6_place.odb
tile-cts: $(TILE)/7_cts.odb
tile-shift: $(TILE)/7_shift.odb
tile-groute: $(TILE)/8_groute.odb
tile-route: $(TILE)/9_route.odb
tile-eco: $(TILE)/9_eco_setup.odb
tile-final: $(TILE)/final/6_final.odb
tile-gds: $(TILE)/final/6_final.gds
tile-views: $(TILE_VIEWS)
tile-report: $(TILE)/reports/6_place_timing.rpt $(TILE)/tq_shard_placed.png
tile-image: $(TILE)/tq_shard_routed.png

# Synthesis
$(TILE)/synth.sum: $(TILE_DESIGN_JSON) $(TILE_SOURCES) flow/tile/config.mk $(TILE_SDC) FORCE
	$(call tile_stamp,$(TILE_DONT_USE))

$(TILE_SYNTH)/1_synth.v: $(TILE)/synth.sum
	@test -n "$(TILE_SOURCES)" || { echo "tile: $(TILE_DESIGN_JSON) gives no sources"; exit 1; }
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	$(TILE_ORFS) synth-report
	cp $(TILE_SYNTH)/results/1_2_yosys.v $@
	@grep -A3 "Chip area" $(TILE_SYNTH)/reports/synth_stat.txt | head -4

# Floorplan, pins and taps
$(TILE)/1_floorplan.sum: $(TILE_SYNTH)/1_synth.v flow/tile/floorplan.tcl $(TILE_SETUP) FORCE
	$(call tile_stamp)

$(TILE)/1_floorplan.odb: $(TILE)/1_floorplan.sum
	$(call tile_stage,floorplan)

# Scan flops
$(TILE)/2_scan.sum: $(TILE)/1_floorplan.odb flow/tile/scan.tcl $(TILE_SETUP) FORCE
	$(call tile_stamp)

$(TILE)/2_scan.odb: $(TILE)/2_scan.sum
	$(call tile_stage,scan)

# Power grid
$(TILE)/3_pdn.sum: $(TILE)/2_scan.odb flow/tile/pdn.tcl $(TILE_SETUP) FORCE
	$(call tile_stamp)

$(TILE)/3_pdn.odb: $(TILE)/3_pdn.sum
	$(call tile_stage,pdn)

# Global placement
$(TILE)/4_global.sum: $(TILE)/3_pdn.odb flow/tile/global.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(call tile_stamp)

$(TILE)/4_global.odb: $(TILE)/4_global.sum
	$(call tile_stage,global)

# Chains on the global placement
$(TILE)/5_stitch.sum: $(TILE)/4_global.odb flow/tile/stitch.tcl flow/scan/stitch.tcl $(TILE_SETUP) FORCE
	$(call tile_stamp)

$(TILE)/5_stitch.odb: $(TILE)/5_stitch.sum
	$(call tile_stage,stitch)

# Port buffers, repair and detailed placement
$(TILE)/6_place.sum: $(TILE)/5_stitch.odb flow/tile/place.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(call tile_stamp)

$(TILE)/6_place.odb: $(TILE)/6_place.sum
	$(call tile_stage,place)

# Clock tree, and repair at both corners
$(TILE)/7_cts.sum: $(TILE)/6_place.odb flow/tile/cts.tcl flow/tile/clock_report.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(call tile_stamp)

$(TILE)/7_cts.odb: $(TILE)/7_cts.sum
	$(call tile_stage,cts)

# Hold repair in shift mode
$(TILE)/7_shift.sum: $(TILE)/7_cts.odb flow/tile/shift.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(call tile_stamp)

$(TILE)/7_shift.odb: $(TILE)/7_shift.sum
	$(call tile_stage,shift)

# Global routing and repair
$(TILE)/8_groute.sum: $(TILE)/7_shift.odb flow/tile/groute.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(call tile_stamp)

$(TILE)/8_groute.odb: $(TILE)/8_groute.sum
	$(call tile_stage,groute)

# Detailed routing
$(TILE)/9_route.sum: $(TILE)/8_groute.odb flow/tile/route.tcl $(TILE_SETUP) FORCE
	$(call tile_stamp)

$(TILE)/9_route.odb: $(TILE)/9_route.sum
	$(call tile_stage,route)

# Hold ECO on the extracted wires, functional mode and then shift mode
$(TILE)/9_eco_func.sum: $(TILE)/9_route.odb flow/tile/eco.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(call tile_stamp)

$(TILE)/9_eco_func.odb: $(TILE)/9_eco_func.sum
	$(call tile_eco,func,9_route,9_eco_func,0)

$(TILE)/9_eco_shift.sum: $(TILE)/9_eco_func.odb flow/tile/eco.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(call tile_stamp)

$(TILE)/9_eco_shift.odb: $(TILE)/9_eco_shift.sum
	$(call tile_eco,shift,9_eco_func,9_eco_shift,1)

# Setup ECO by threshold swaps on the final wires
$(TILE)/9_eco_setup.sum: $(TILE)/9_eco_shift.odb flow/tile/eco_setup.tcl flow/tile/eco_apply.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(call tile_stamp)

$(TILE)/9_eco_setup.odb: $(TILE)/9_eco_setup.sum
	@mkdir -p $(TILE)/logs
	@echo "tile: setup ECO started"
	@TILE_ECO_SOURCE=9_eco_shift TILE_ECO_TARGET=9_eco_setup TILE_BUILD=$(TILE) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/tile/eco_setup.tcl > $(TILE)/logs/9_eco_setup.log 2>&1 \
		|| { tail -20 $(TILE)/logs/9_eco_setup.log; echo "tile: setup ECO failed, see $(TILE)/logs/9_eco_setup.log"; exit 1; }; \
		grep -h "^tile:" $(TILE)/logs/9_eco_setup.log
	@TILE_ECO_SOURCE=9_eco_shift TILE_ECO_TARGET=9_eco_setup TILE_BUILD=$(TILE) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/tile/eco_apply.tcl > $(TILE)/logs/9_eco_apply.log 2>&1 \
		|| { tail -20 $(TILE)/logs/9_eco_apply.log; echo "tile: setup ECO failed, see $(TILE)/logs/9_eco_apply.log"; exit 1; }; \
		grep -h "^tile:" $(TILE)/logs/9_eco_apply.log

# Fill and the final database
$(TILE)/final.sum: $(TILE)/9_eco_setup.odb flow/tile/final.tcl $(TILE_SETUP) FORCE
	$(call tile_stamp)

$(TILE)/final/6_final.odb: $(TILE)/final.sum
	$(call tile_stage,final)

# Stream out with the standard cells' layouts
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TILE_GDS := $(foreach flavour,L R SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TILE)/final/6_final.gds: $(TILE)/final/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
		--output $(TILE)/final/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE)/final
	cd $(TILE)/final && klayout -zz -rd design_name=tq_shard -rd in_def=6_final.def -rd in_files="$(TILE_GDS)" \
		-rd seal_file="" -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(abspath $(TILE))/logs/gds.log 2>&1 \
		|| { tail -20 $(abspath $(TILE))/logs/gds.log; exit 1; }
	@! grep -i "warning.*via\|error" $(TILE)/logs/gds.log || { echo "tile: the stream-out warned or failed"; exit 1; }
	@test -s $@

# Hand-off views: abstract, one Liberty view a corner, netlist and parasitics

$(TILE)/views/tq_shard.lef: $(TILE)/final/6_final.odb flow/tile/abstract.py
	TILE_ABSTRACT_DB=$(TILE)/final/6_final.odb TILE_ABSTRACT_LEF=$@ openroad -python -no_splash -threads 1 -exit flow/tile/abstract.py

$(TILE)/views/tq_shard_%.lib: $(TILE)/final/6_final.odb flow/tile/views.tcl constraints/tq_shard.views.sdc $(TILE_SDC)
	@mkdir -p $(TILE)/logs
	TILE_VIEW_CORNER=$* TILE_BUILD=$(TILE) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/tile/views.tcl > $(TILE)/logs/views_$*.log 2>&1 \
		|| { tail -20 $(TILE)/logs/views_$*.log; exit 1; }

# Shift-mode views for the top flow's shift-mode hold repair alone
$(TILE)/views/tq_shard_shift_%.lib: $(TILE)/final/6_final.odb flow/tile/views.tcl constraints/tq_shard.shift_views.sdc $(TILE_SDC)
	@mkdir -p $(TILE)/logs
	TILE_VIEW_MODE=shift TILE_VIEW_CORNER=$* TILE_BUILD=$(TILE) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/tile/views.tcl > $(TILE)/logs/views_shift_$*.log 2>&1 \
		|| { tail -20 $(TILE)/logs/views_shift_$*.log; exit 1; }

$(TILE)/views/tq_shard.v: $(TILE)/final/6_final.odb
	@mkdir -p $(TILE)/views
	cp $(TILE)/final/6_final.v $@

# Placed timing and layout picture
$(TILE)/reports/%_timing.rpt: $(TILE)/%.odb flow/tile/report.tcl $(TILE_SETUP) $(TILE_SDC)
	@mkdir -p $(TILE)/logs $(TILE)/reports
	TILE_REPORT_STAGE=$* TILE_BUILD=$(TILE) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/tile/report.tcl > $(TILE)/logs/report_$*.log 2>&1 \
		|| { tail -20 $(TILE)/logs/report_$*.log; exit 1; }
	@grep -h "^tile:" $(TILE)/logs/report_$*.log

$(TILE)/tq_shard_%.png: flow/tile/image.tcl
	@mkdir -p $(TILE)/logs
	TILE_IMAGE_DB=$(TILE)/$(if $(filter routed,$*),final/6_final,6_place).odb TILE_IMAGE=$@ TILE_IMAGE_WIDTH=$(if $(filter routed,$*),400,1000) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads 1 -exit flow/tile/image.tcl > $(TILE)/logs/image_$*.log 2>&1 \
		|| { tail -20 $(TILE)/logs/image_$*.log; exit 1; }
	@test -s $@

# Floorplan and scan targets on the placed tile
TILE_CHECK_DB ?= $(TILE)/6_place.odb
tile-check: $(TILE_CHECK_DB)
	TILE_CHECK_DB=$(TILE_CHECK_DB) openroad -python -no_splash -threads 1 -exit flow/tile/check_floorplan.py

# Sign-off's early checks on the placed tile
tile-early: $(TILE)/6_place.odb
	signoff run signoff/tq_shard.toml --early $(TILE)/6_place.odb
