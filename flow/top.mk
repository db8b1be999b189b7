# Elbaite-TQ top level flow

BUILD ?= build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD := $(abspath $(BUILD))/elbaite_tq
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/elbaite_tq/base
TOP_TILE_VIEWS ?= $(abspath $(BUILD))/tq_shard/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/tq_shard.lef
TOP_TILE_GDS ?= $(abspath $(BUILD))/tq_shard/final/6_final.gds
TOP_TILE_CHAINS ?= $(TOP_TILE_VIEWS)/tq_shard.chains.json

# Tile timing views, CORNER standing for slow, fast and typical. Give it
# empty to time the top with the tiles as black boxes.
TOP_TILE_LIB ?= $(TOP_TILE_VIEWS)/tq_shard_CORNER.lib
TOP_TILE_LIBS = $(if $(TOP_TILE_LIB),$(foreach corner,slow fast typical,$(subst CORNER,$(corner),$(TOP_TILE_LIB))))
# Shift-mode views, which every session that times shift mode reads
# (settings.tcl, use_shift_views). A view that serves both modes goes here
# under the functional views' name.
TOP_TILE_SHIFT_LIB ?= $(if $(TOP_TILE_LIB),$(TOP_TILE_VIEWS)/tq_shard_shift_CORNER.lib)
TOP_TILE_SHIFT_LIBS = $(if $(TOP_TILE_SHIFT_LIB),$(foreach corner,slow fast,$(subst CORNER,$(corner),$(TOP_TILE_SHIFT_LIB))))

# Yosys maps plain flops to DFFHQx4, which has no scan twin, so it joins the
# platform's own list here, where the platform can't overwrite it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_ORFS) \
  NUM_CORES=$(NUM_CORES) \
  TOP_TILE_PORTS=$(TOP_BUILD)/tq_shard_ports.v \
  TOP_RTL_DIR=$(ECO_SRC)/rtl \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_ENV = TOP_ROOT=$(TOP_ROOT) TOP_BUILD=$(TOP_BUILD) TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) \
  TOP_TILE_SHIFT_LIB=$(TOP_TILE_SHIFT_LIB) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES) PYTHON_EXE=$(PYTHON_EXE)
TOP_OPENROAD = $(TOP_ENV) openroad -no_init -threads $(NUM_CORES)

# Release 1.2's RTL: the patched copies of eco/sources.mk. The tile's ports
# come from release 1.1's tile RTL, which no patch touches.
TOP_RTL = $(patsubst $(TOP_ROOT)/%,$(ECO_SRC)/%,$(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_TILE_RTL = $(wildcard $(TOP_ROOT)/rtl/*.sv)
TOP_SETUP = $(TOP_ROOT)/flow/top/settings.tcl $(TOP_ROOT)/rtl/tq_pkg.sv
TOP_FUNC_SDC = $(TOP_ROOT)/constraints/elbaite_tq.func.sdc
TOP_SHIFT_SDC = $(TOP_ROOT)/constraints/elbaite_tq.shift.sdc
TOP_MACROS = $(TOP_ROOT)/flow/top/macros.tcl

# Write a stamp of the inputs' content; its date moves only when they change
define top_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOP_TILE_LEF) $(TOP_TILE_LIB)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one of the top's OpenROAD stages, printing its progress lines
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: $(1) started"
	@start=$$(date +%s); $(TOP_OPENROAD) -exit $(TOP_ROOT)/flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(1).log; echo "top: $(1) failed, see $(TOP_BUILD)/logs/$(1).log"; exit 1; }; \
	  grep -h "^top:\|^STATUS:" $(TOP_BUILD)/logs/$(1).log; \
	  echo "top: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: top-synth top-floorplan top-scan top-pdn top-pins top-bumps top-ir top-ir-placed top-ir-routed top-image top-floorplan-image \
  top-global top-stitch top-place top-cts top-repair top-shift top-groute top-groute-shift top-route top-eco top-patch top-patch-placed \
  top-final top-gds top-chains \
  top-views top-power-sources top-clean FORCE
FORCE:

top-synth: $(TOP_BUILD)/synth/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/2_scan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-pins: $(TOP_BUILD)/4_pins.odb
top-bumps: $(TOP_BUILD)/bumps.toml
top-global: $(TOP_BUILD)/5_1_global.odb
top-stitch: $(TOP_BUILD)/5_2_stitch.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-repair: $(TOP_BUILD)/7_repair.odb
top-shift: $(TOP_BUILD)/7_shift.odb
top-groute: $(TOP_BUILD)/8_groute.odb
top-groute-shift: $(TOP_BUILD)/8_groute_shift.odb
top-route: $(TOP_BUILD)/9_route.odb
top-eco: $(TOP_BUILD)/9_eco_setup.odb
top-patch: $(TOP_BUILD)/9_eco_patch.odb
top-patch-placed: $(TOP_BUILD)/9_eco_patch_placed.odb
top-final: $(TOP_BUILD)/final/6_final.odb
top-gds: $(TOP_BUILD)/final/6_final.gds
top-chains: $(TOP_BUILD)/views/elbaite_tq.chains.json
top-views: $(TOP_BUILD)/views/elbaite_tq.v $(TOP_BUILD)/views/elbaite_tq.chains.json

# Synthesis
$(TOP_BUILD)/tq_shard_ports.v: $(TOP_TILE_RTL)
	mkdir -p $(TOP_BUILD)
	cd $(TOP_ROOT) && yosys -q -l $(TOP_BUILD)/tq_shard_ports.log \
	  -p "read_slang --top tq_shard rtl/tq_pkg.sv $(filter-out %/tq_pkg.sv,$(sort $(TOP_TILE_RTL))); blackbox tq_shard; write_verilog -blackboxes $@"

# The flow stops at the netlist, because its own database step needs the tile's LEF.
$(TOP_BUILD)/stamps/1_synth.sum: $(TOP_BUILD)/tq_shard_ports.v $(TOP_RTL) $(TOP_ROOT)/flow/top/config.mk $(TOP_FUNC_SDC) FORCE
	$(call top_stamp)

$(TOP_BUILD)/synth/1_synth.v: $(TOP_BUILD)/stamps/1_synth.sum
	rm -rf $(TOP_RESULTS) $(TOP_ORFS)/objects/asap7/elbaite_tq
	$(TOP_ORFS_MAKE) $(TOP_RESULTS)/1_2_yosys.v
	mkdir -p $(TOP_BUILD)/synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	$(PYTHON_EXE) $(TOP_ROOT)/flow/top/cell_count.py $(TOP_ORFS)/reports/asap7/elbaite_tq/base/synth_stat.txt > $(TOP_BUILD)/synth/cells.txt
	cat $(TOP_BUILD)/synth/cells.txt

# Floorplan, tiles, SRAMs, rows, taps and regions
$(TOP_BUILD)/stamps/2_floorplan.sum: $(TOP_BUILD)/synth/1_synth.v $(TOP_TILE_LEF) $(TOP_ROOT)/flow/top/floorplan.tcl $(TOP_ROOT)/flow/top/taps.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) FORCE
	$(call top_stamp)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/2_floorplan.sum
	$(call top_stage,floorplan)

# Scan flops
$(TOP_BUILD)/stamps/2_scan.sum: $(TOP_BUILD)/2_floorplan.odb $(TOP_ROOT)/flow/top/scan.tcl $(TOP_ROOT)/flow/top/phases.tcl $(TOP_SETUP) $(TOP_SHIFT_SDC) FORCE
	$(call top_stamp)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/stamps/2_scan.sum
	$(call top_stage,scan)

# Power grid
$(TOP_BUILD)/stamps/3_pdn.sum: $(TOP_BUILD)/2_scan.odb $(TOP_ROOT)/flow/top/pdn.tcl $(TOP_MACROS) $(TOP_SETUP) FORCE
	$(call top_stamp)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/stamps/3_pdn.sum
	$(call top_stage,pdn)

# Pins
$(TOP_BUILD)/stamps/4_pins.sum: $(TOP_BUILD)/3_pdn.odb $(TOP_ROOT)/flow/top/pins.tcl $(TOP_SETUP) FORCE
	$(call top_stamp)

$(TOP_BUILD)/4_pins.odb: $(TOP_BUILD)/stamps/4_pins.sum
	$(call top_stage,pins)

# Bump feed points
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/3_pdn.odb $(TOP_ROOT)/flow/top/bumps.py
	TOP_BUILD=$(TOP_BUILD) openroad -no_init -threads $(NUM_CORES) -log $(TOP_BUILD)/bumps.log -exit -python $(TOP_ROOT)/flow/top/bumps.py

# Power sources of the signoff configuration, from the bump feed points
top-power-sources: $(TOP_BUILD)/bumps.toml
	$(PYTHON_EXE) $(TOP_ROOT)/flow/top/power_sources.py $(TOP_BUILD)/bumps.toml $(TOP_ROOT)/signoff/elbaite_tq.toml

# Early static IR drop with estimated loads
top-ir: $(TOP_BUILD)/ir/3_pdn/report.txt
top-ir-placed: $(TOP_BUILD)/ir/5_place/report.txt
top-ir-routed: $(TOP_BUILD)/ir/8_groute/report.txt

$(TOP_BUILD)/ir/%/report.txt: $(TOP_BUILD)/%.odb $(TOP_BUILD)/bumps.toml $(TOP_ROOT)/flow/top/ir.tcl
	TOP_IR_STAGE=$* $(TOP_OPENROAD) -log $(TOP_BUILD)/ir_$*.log -exit $(TOP_ROOT)/flow/top/ir.tcl

top-image: $(TOP_BUILD)/elbaite_tq_routed.png
top-floorplan-image: $(TOP_BUILD)/floorplan.png

$(TOP_BUILD)/elbaite_tq_routed.png: $(TOP_BUILD)/final/6_final.odb $(TOP_ROOT)/flow/top/routed_image.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -gui -log $(TOP_BUILD)/logs/routed_image.log $(TOP_ROOT)/flow/top/routed_image.tcl

$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/4_pins.odb $(TOP_BUILD)/bumps.toml $(TOP_ROOT)/flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -gui -log $(TOP_BUILD)/image.log $(TOP_ROOT)/flow/top/image.tcl

# Global placement
$(TOP_BUILD)/stamps/5_1_global.sum: $(TOP_BUILD)/4_pins.odb $(TOP_ROOT)/flow/top/global.tcl $(TOP_MACROS) $(TOP_SETUP) $(TOP_FUNC_SDC) \
  $(TOP_TILE_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/5_1_global.odb: $(TOP_BUILD)/stamps/5_1_global.sum
	$(call top_stage,global)

# Scan chains of the top's own logic
$(TOP_BUILD)/stamps/5_2_stitch.sum: $(TOP_BUILD)/5_1_global.odb $(TOP_ROOT)/flow/top/stitch.tcl $(TOP_ROOT)/flow/top/phases.tcl \
  $(TOP_ROOT)/flow/scan/stitch.tcl $(TOP_SETUP) $(TOP_SHIFT_SDC) FORCE
	$(call top_stamp)

$(TOP_BUILD)/5_2_stitch.odb: $(TOP_BUILD)/stamps/5_2_stitch.sum
	$(call top_stage,stitch)

# Port buffers, repair and legal placement
$(TOP_BUILD)/stamps/5_place.sum: $(TOP_BUILD)/5_2_stitch.odb $(TOP_ROOT)/flow/top/place.tcl $(TOP_ROOT)/flow/top/place_check.py \
  $(TOP_MACROS) $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_TILE_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/stamps/5_place.sum
	$(call top_stage,place)

# Clock tree
$(TOP_BUILD)/stamps/6_cts.sum: $(TOP_BUILD)/5_place.odb $(TOP_ROOT)/flow/top/cts.tcl $(TOP_ROOT)/flow/top/clocks.tcl \
  $(TOP_MACROS) $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_TILE_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/stamps/6_cts.sum
	$(call top_stage,cts)

# Setup and hold repair in functional mode
$(TOP_BUILD)/stamps/7_repair.sum: $(TOP_BUILD)/6_cts.odb $(TOP_ROOT)/flow/top/repair.tcl $(TOP_MACROS) $(TOP_SETUP) \
  $(TOP_FUNC_SDC) $(TOP_TILE_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/7_repair.odb: $(TOP_BUILD)/stamps/7_repair.sum
	$(call top_stage,repair)

# Hold repair in shift mode
$(TOP_BUILD)/stamps/7_shift.sum: $(TOP_BUILD)/7_repair.odb $(TOP_ROOT)/flow/top/shift.tcl $(TOP_MACROS) $(TOP_SETUP) \
  $(TOP_SHIFT_SDC) $(TOP_TILE_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/7_shift.odb: $(TOP_BUILD)/stamps/7_shift.sum
	$(call top_stage,shift)

# Global routing and repair
$(TOP_BUILD)/stamps/8_groute.sum: $(TOP_BUILD)/7_shift.odb $(TOP_ROOT)/flow/top/groute.tcl $(TOP_ROOT)/flow/top/boundary.tcl \
  $(TOP_MACROS) $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_TILE_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/8_groute.odb: $(TOP_BUILD)/stamps/8_groute.sum
	$(call top_stage,groute)

# Hold repair in shift mode on the global routes, with the tiles' shift-mode
# views and the functional setup slack that the functional stage wrote
$(TOP_BUILD)/stamps/8_groute_shift.sum: $(TOP_BUILD)/8_groute.odb $(TOP_ROOT)/flow/top/groute_shift.tcl \
  $(TOP_ROOT)/flow/top/boundary.tcl $(TOP_MACROS) $(TOP_SETUP) $(TOP_SHIFT_SDC) $(TOP_TILE_SHIFT_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/8_groute_shift.odb: $(TOP_BUILD)/stamps/8_groute_shift.sum
	$(call top_stage,groute_shift)

# Detailed routing
$(TOP_BUILD)/stamps/9_route.sum: $(TOP_BUILD)/8_groute_shift.odb $(TOP_ROOT)/flow/top/route.tcl $(TOP_SETUP) FORCE
	$(call top_stamp)

$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/stamps/9_route.sum
	$(call top_stage,route)

# Setup ECO by threshold swaps, chosen on the extracted route and applied
# in a session without extraction
$(TOP_BUILD)/stamps/9_eco_setup.sum: $(TOP_BUILD)/9_route.odb $(TOP_ROOT)/flow/top/eco_setup.tcl $(TOP_ROOT)/flow/top/eco_apply.tcl \
  $(TOP_ROOT)/flow/top/slvt.tcl $(TOP_ROOT)/flow/top/boundary.tcl \
  $(TOP_MACROS) $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_TILE_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/9_eco_setup.odb: $(TOP_BUILD)/stamps/9_eco_setup.sum
	@mkdir -p $(TOP_BUILD)/logs
	@TOP_ECO_SOURCE=9_route TOP_ECO_TARGET=9_eco_setup $(TOP_OPENROAD) -exit $(TOP_ROOT)/flow/top/eco_setup.tcl \
	  > $(TOP_BUILD)/logs/9_eco_setup.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/9_eco_setup.log; exit 1; }
	@grep -h "^top: setup ECO" $(TOP_BUILD)/logs/9_eco_setup.log
	@TOP_ECO_SOURCE=9_route TOP_ECO_TARGET=9_eco_setup $(TOP_OPENROAD) -exit $(TOP_ROOT)/flow/top/eco_apply.tcl \
	  > $(TOP_BUILD)/logs/9_eco_apply.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/9_eco_apply.log; exit 1; }
	@grep -h "^top:" $(TOP_BUILD)/logs/9_eco_apply.log

# Hold patch on the route's own wires: the functional setup guard, then
# delay cells in functional mode and in shift mode (flow/top/eco.tcl), each
# session a log of its own
define top_patch
	@$(2) $(TOP_OPENROAD) -exit $(TOP_ROOT)/flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(3).log; echo "top: $(3) failed, see $(TOP_BUILD)/logs/$(3).log"; exit 1; }
	@grep -h "^top:\|^STATUS:" $(TOP_BUILD)/logs/$(3).log
endef

$(TOP_BUILD)/stamps/9_eco_patch_placed.sum: $(TOP_BUILD)/9_eco_setup.odb $(TOP_ROOT)/flow/top/patch.tcl $(TOP_ROOT)/flow/top/eco.tcl \
  $(TOP_ROOT)/flow/top/patch_common.tcl $(TOP_ROOT)/flow/top/wires.tcl \
  $(TOP_ROOT)/flow/top/sites.tcl $(TOP_ROOT)/flow/top/slvt.tcl $(TOP_ROOT)/flow/top/boundary.tcl \
  $(TOP_MACROS) $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_TILE_LIBS) $(TOP_TILE_SHIFT_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/9_eco_patch_placed.odb: $(TOP_BUILD)/stamps/9_eco_patch_placed.sum
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: hold patch started"
	@test -s $(TOP_BUILD)/reports/9_eco_setup.spef || { echo "top: no extraction of the setup ECO's wires"; exit 1; }
	$(call top_patch,patch,TOP_PATCH_STEP=guard,9_eco_patch_guard)
	$(call top_patch,eco,TOP_ECO_MODE=func TOP_ECO_SOURCE=9_eco_setup TOP_ECO_TARGET=9_eco_patch_func,9_eco_patch_func)
	$(call top_patch,eco,TOP_ECO_MODE=shift TOP_ECO_SOURCE=9_eco_patch_func TOP_ECO_TARGET=9_eco_patch_placed,9_eco_patch_shift)

# The changed nets' route and its check, in rounds until the check is clean
$(TOP_BUILD)/stamps/9_eco_patch.sum: $(TOP_BUILD)/9_eco_patch_placed.odb $(TOP_ROOT)/flow/top/patch_route.tcl \
  $(TOP_ROOT)/flow/top/patch_common.tcl $(TOP_ROOT)/flow/top/wires.tcl $(TOP_ROOT)/flow/top/sites.tcl \
  $(TOP_ROOT)/flow/top/slvt.tcl $(TOP_ROOT)/flow/top/boundary.tcl \
  $(TOP_MACROS) $(TOP_SETUP) $(TOP_SHIFT_SDC) $(TOP_TILE_LIBS) $(TOP_TILE_SHIFT_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/9_eco_patch.odb: $(TOP_BUILD)/stamps/9_eco_patch.sum
	@rm -f $(TOP_BUILD)/reports/9_eco_patch.keepouts.txt $(TOP_BUILD)/reports/9_eco_patch.marker_counts.txt $(TOP_BUILD)/reports/9_eco_patch.freed.txt $(TOP_BUILD)/reports/9_eco_patch.reroute.txt
	@round=1; while :; do \
	  echo "top: patch route and check, round $$round"; \
	  TOP_PATCH_STEP=route $(TOP_OPENROAD) -exit $(TOP_ROOT)/flow/top/patch_route.tcl > $(TOP_BUILD)/logs/9_eco_patch_route_$$round.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/9_eco_patch_route_$$round.log; echo "top: patch route failed"; exit 1; }; \
	  grep -h "^top:" $(TOP_BUILD)/logs/9_eco_patch_route_$$round.log; \
	  TOP_PATCH_STEP=merge $(TOP_OPENROAD) -exit $(TOP_ROOT)/flow/top/patch_route.tcl > $(TOP_BUILD)/logs/9_eco_patch_merge_$$round.log 2>&1; \
	  status=$$?; grep -h "^top:\|^STATUS:" $(TOP_BUILD)/logs/9_eco_patch_merge_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -ge 6 ]; then \
	    tail -20 $(TOP_BUILD)/logs/9_eco_patch_merge_$$round.log; echo "top: patch merge failed in round $$round"; exit 1; fi; \
	  round=$$((round + 1)); \
	done

# Fill, final database and netlist
$(TOP_BUILD)/stamps/final.sum: $(TOP_BUILD)/9_eco_patch.odb $(TOP_ROOT)/flow/top/final.tcl $(TOP_MACROS) $(TOP_SETUP) \
  $(TOP_FUNC_SDC) $(TOP_TILE_LIBS) FORCE
	$(call top_stamp)

$(TOP_BUILD)/final/6_final.odb: $(TOP_BUILD)/stamps/final.sum
	$(call top_stage,final)

# The final stage writes both. The recipe makes make read their dates again,
# so that the GDS follows a new DEF in the same run.
$(TOP_BUILD)/final/6_final.def $(TOP_BUILD)/views/elbaite_tq.v: $(TOP_BUILD)/final/6_final.odb
	@test -s $@

# GDS, merged with the cells' and the tile's layouts. The SRAM has no layout
# in the platform, so its cell alone may stay empty.
TOP_GDS_FILES = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(TOP_TILE_GDS)

$(TOP_BUILD)/final/6_final.gds: $(TOP_BUILD)/final/6_final.def $(TOP_GDS_FILES) $(TOP_TILE_LEF)
	@test -s $(TOP_TILE_GDS) || { echo "top: no tile layout $(TOP_TILE_GDS)"; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/final/klayout.lyt --reference-dir $(TOP_BUILD)/final \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TOP_TILE_LEF)
	GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz -rd design_name=elbaite_tq -rd in_def=$(TOP_BUILD)/final/6_final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd layer_map= -rd out_file=$(TOP_BUILD)/final/6_final.partial.gds \
	  -rd tech_file=$(TOP_BUILD)/final/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; echo "top: GDS merge failed, see $(TOP_BUILD)/logs/gds.log"; exit 1; }
	@! grep -i "warning.*via\|error" $(TOP_BUILD)/logs/gds.log || { echo "top: the stream-out warned or failed"; exit 1; }
	mv $(TOP_BUILD)/final/6_final.partial.gds $@
	@echo "top: wrote $@"

# Chain definitions, the top's own chains traced on the final database and the tile chains as block entries
$(TOP_BUILD)/views/elbaite_tq.chains.json: $(TOP_BUILD)/final/6_final.odb $(TOP_BUILD)/reports/5_2_own_chains.json \
  $(TOP_TILE_CHAINS) $(TOP_ROOT)/flow/top/chains.py
	$(TOP_ENV) TOP_TILE_CHAINS=$(TOP_TILE_CHAINS) openroad -no_init -threads 1 -exit -python $(TOP_ROOT)/flow/top/chains.py \
	  > $(TOP_BUILD)/logs/chains.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/chains.log; exit 1; }
	@grep -h "^top:" $(TOP_BUILD)/logs/chains.log

$(TOP_BUILD)/reports/5_2_own_chains.json: $(TOP_BUILD)/5_2_stitch.odb

top-clean:
	rm -rf $(TOP_BUILD)
