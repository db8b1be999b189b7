# Elbaite-TQ error clear as a functional ECO on the release 1.1 top

# Not part of the build. These stages ran at commit b698099, where the
# Makefile included this file; release 1.2 is laid out anew instead.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(abspath $(BUILD))/elbaite_tq_eco
ECO_SRC := $(abspath $(BUILD))/eco/src
ECO_PATCHES := $(ECO_ROOT)/eco/rtl.patch $(ECO_ROOT)/eco/tb.patch $(ECO_ROOT)/eco/assert.patch $(ECO_ROOT)/eco/xcheck.patch
ECO_RESULTS := $(ECO_BUILD)/orfs/results/asap7/elbaite_tq/base
ECO_ENV = $(TOP_ENV) TOP_BUILD=$(ECO_BUILD)
ECO_OPENROAD = $(ECO_ENV) openroad -no_init -threads $(NUM_CORES)

.PHONY: eco-sources eco-synth eco-cones eco-apply eco-repair eco-route eco-final eco-gds eco-views eco-image eco-clean

eco-sources: $(ECO_SRC)/sources.sum
eco-synth: $(ECO_BUILD)/synth/1_synth.v
eco-cones: $(ECO_BUILD)/cones.tcl
eco-apply: $(ECO_BUILD)/eco_apply.odb
eco-repair: $(ECO_BUILD)/9_eco_patch_placed.odb
eco-route: $(ECO_BUILD)/9_eco_patch.odb
eco-final: $(ECO_BUILD)/final/6_final.odb
eco-gds: $(ECO_BUILD)/final/6_final.gds
eco-views: $(ECO_BUILD)/views/elbaite_tq.v $(ECO_BUILD)/views/elbaite_tq.chains.json
eco-image: $(ECO_BUILD)/elbaite_tq_routed.png

# Run one of the ECO's OpenROAD sessions, printing its progress lines
define eco_session
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: $(2) started"
	@start=$$(date +%s); $(3) $(ECO_OPENROAD) -exit $(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/$(2).log; echo "eco: $(2) failed, see $(ECO_BUILD)/logs/$(2).log"; exit 1; }; \
	  grep -h "^eco:\|^top:\|^STATUS:" $(ECO_BUILD)/logs/$(2).log; \
	  echo "eco: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Patched copies of the RTL, the bench and the assertions
ECO_SOURCES = $(sort $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/tb/models/*.sv $(ECO_ROOT)/sim/assert/*.sv $(ECO_ROOT)/sim/xcheck/*.sv))
$(ECO_SRC)/sources.sum: $(ECO_SOURCES) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cd $(ECO_ROOT) && cp -r --parents $(patsubst $(ECO_ROOT)/%,%,$(ECO_SOURCES)) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@sha256sum $^ > $@
	@echo "eco: patched sources in $(ECO_SRC)"

# Synthesis of the patched RTL with the release's settings
ECO_RTL = $(ECO_SRC)/rtl/tq_pkg.sv $(filter-out %/tq_pkg.sv %/tq_shard.sv,$(patsubst $(ECO_ROOT)/%,$(ECO_SRC)/%,$(sort $(wildcard $(ECO_ROOT)/rtl/*.sv))))

$(ECO_BUILD)/stamps/synth.sum: $(ECO_SRC)/sources.sum $(TOP_BUILD)/tq_shard_ports.v $(TOP_ROOT)/flow/top/config.mk $(TOP_FUNC_SDC) FORCE
	$(call top_stamp)

$(ECO_BUILD)/synth/1_synth.v: $(ECO_BUILD)/stamps/synth.sum
	rm -rf $(ECO_BUILD)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk WORK_HOME=$(ECO_BUILD)/orfs \
	  NUM_CORES=$(NUM_CORES) TOP_TILE_PORTS=$(TOP_BUILD)/tq_shard_ports.v DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  VERILOG_FILES="$(ECO_RTL) $(TOP_BUILD)/tq_shard_ports.v" $(ECO_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO_BUILD)/synth
	cp $(ECO_RESULTS)/1_2_yosys.v $@
	$(PYTHON_EXE) $(TOP_ROOT)/flow/top/cell_count.py $(ECO_BUILD)/orfs/reports/asap7/elbaite_tq/base/synth_stat.txt > $(ECO_BUILD)/synth/cells.txt
	cat $(ECO_BUILD)/synth/cells.txt

# The changed registers and their cones, against the release's netlist
$(ECO_BUILD)/stamps/cones.sum: $(TOP_BUILD)/synth/1_synth.v $(ECO_BUILD)/synth/1_synth.v $(TOP_BUILD)/reports/5_2_own_chains.json \
  $(TOP_BUILD)/views/elbaite_tq.chains.json \
  $(ECO_ROOT)/eco/cones.py FORCE
	$(call top_stamp)

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/stamps/cones.sum
	$(PYTHON_EXE) $(ECO_ROOT)/eco/cones.py $(TOP_BUILD)/synth/1_synth.v $(ECO_BUILD)/synth/1_synth.v $(ECO_BUILD)/cones.json \
	  $(TOP_BUILD)/reports/5_2_own_chains.json $(TOP_BUILD)/views/elbaite_tq.chains.json | tee $(ECO_BUILD)/cones.log | grep -v "^cones: round"

# The cones in the released routed top, on free sites, with new flops stitched
$(ECO_BUILD)/stamps/eco_apply.sum: $(TOP_BUILD)/final/6_final.odb $(ECO_BUILD)/cones.tcl $(ECO_ROOT)/eco/apply.tcl $(ECO_ROOT)/eco/sites.tcl \
  $(ECO_ROOT)/eco/chains.py $(TOP_MACROS) $(TOP_SETUP) $(TOP_SHIFT_SDC) $(TOP_ROOT)/flow/top/sites.tcl $(TOP_ROOT)/flow/top/phases.tcl FORCE
	$(call top_stamp)

$(ECO_BUILD)/eco_apply.odb: $(ECO_BUILD)/stamps/eco_apply.sum
	$(call eco_session,$(ECO_ROOT)/eco/apply.tcl,eco_apply,ECO_START=$(TOP_BUILD)/final/6_final.odb ECO_CONES=$(ECO_BUILD)/cones.tcl)
	$(PYTHON_EXE) $(ECO_ROOT)/eco/chains.py $(TOP_BUILD)/reports/5_2_own_chains.json $(ECO_BUILD)/reports/eco_apply.txt \
	  $(ECO_BUILD)/reports/5_2_own_chains.json

# Slew, setup and hold on the changed paths, functional mode then shift mode
$(ECO_BUILD)/stamps/9_eco_patch_placed.sum: $(ECO_BUILD)/eco_apply.odb $(ECO_ROOT)/eco/repair.tcl $(ECO_ROOT)/eco/neighbours.tcl \
  $(ECO_ROOT)/eco/sites.tcl $(TOP_BUILD)/reports/9_eco_setup.spef \
  $(TOP_MACROS) $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_TILE_LIBS) $(TOP_TILE_SHIFT_LIBS) FORCE
	$(call top_stamp)

$(ECO_BUILD)/9_eco_patch_placed.odb: $(ECO_BUILD)/stamps/9_eco_patch_placed.sum
	@cp $(ECO_BUILD)/reports/eco_apply.txt $(ECO_BUILD)/reports/eco_record.txt
	@cp $(ECO_BUILD)/reports/eco_apply.nets.txt $(ECO_BUILD)/reports/eco_record.nets.txt
	$(call eco_session,$(ECO_ROOT)/eco/repair.tcl,eco_repair_func,ECO_MODE=func ECO_SOURCE=eco_apply ECO_TARGET=eco_repair_func ECO_RELEASE_SPEF=$(TOP_BUILD)/reports/9_eco_setup.spef)
	$(call eco_session,$(ECO_ROOT)/eco/repair.tcl,eco_repair_shift,ECO_MODE=shift ECO_SOURCE=eco_repair_func ECO_TARGET=9_eco_patch_placed ECO_RELEASE_SPEF=$(TOP_BUILD)/reports/9_eco_setup.spef)
	$(call eco_session,$(ECO_ROOT)/eco/neighbours.tcl,eco_neighbours)

# The changed nets' route and its check, in rounds until the check is clean,
# by the release's patch route sessions in the ECO's folder. A route that
# ends on markers against held nets is tried again with those nets given
# back to the router.
$(ECO_BUILD)/stamps/9_eco_patch.sum: $(ECO_BUILD)/9_eco_patch_placed.odb $(TOP_ROOT)/flow/top/patch_route.tcl \
  $(TOP_ROOT)/flow/top/patch_common.tcl $(TOP_ROOT)/flow/top/wires.tcl $(TOP_ROOT)/flow/top/sites.tcl \
  $(TOP_ROOT)/flow/top/slvt.tcl $(TOP_ROOT)/flow/top/boundary.tcl \
  $(TOP_MACROS) $(TOP_SETUP) $(TOP_SHIFT_SDC) $(TOP_TILE_LIBS) $(TOP_TILE_SHIFT_LIBS) FORCE
	$(call top_stamp)

$(ECO_BUILD)/9_eco_patch.odb: $(ECO_BUILD)/stamps/9_eco_patch.sum
	@rm -f $(ECO_BUILD)/reports/9_eco_patch.keepouts.txt $(ECO_BUILD)/reports/9_eco_patch.marker_counts.txt \
	  $(ECO_BUILD)/reports/9_eco_patch.freed.txt $(ECO_BUILD)/reports/9_eco_patch.reroute.txt
	@round=1; tries=0; while :; do \
	  echo "eco: route and check, round $$round"; \
	  if ! TOP_PATCH_STEP=route $(ECO_OPENROAD) -exit $(TOP_ROOT)/flow/top/patch_route.tcl > $(ECO_BUILD)/logs/9_eco_patch_route_$$round.log 2>&1; then \
	    tries=$$((tries + 1)); \
	    $(PYTHON_EXE) $(ECO_ROOT)/eco/free_nets.py $(ECO_BUILD)/reports || { tail -20 $(ECO_BUILD)/logs/9_eco_patch_route_$$round.log; echo "eco: route failed"; exit 1; }; \
	    if [ $$tries -ge 3 ]; then echo "eco: route failed three times"; exit 1; fi; \
	    continue; \
	  fi; \
	  grep -h "^top:" $(ECO_BUILD)/logs/9_eco_patch_route_$$round.log; \
	  TOP_PATCH_STEP=merge $(ECO_OPENROAD) -exit $(TOP_ROOT)/flow/top/patch_route.tcl > $(ECO_BUILD)/logs/9_eco_patch_merge_$$round.log 2>&1; \
	  status=$$?; grep -h "^top:\|^STATUS:" $(ECO_BUILD)/logs/9_eco_patch_merge_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -ge 6 ]; then \
	    tail -20 $(ECO_BUILD)/logs/9_eco_patch_merge_$$round.log; echo "eco: merge failed in round $$round"; exit 1; fi; \
	  round=$$((round + 1)); \
	done

# Fill, final database and netlist, by the release's final session
$(ECO_BUILD)/stamps/final.sum: $(ECO_BUILD)/9_eco_patch.odb $(TOP_ROOT)/flow/top/final.tcl $(TOP_MACROS) $(TOP_SETUP) \
  $(TOP_FUNC_SDC) $(TOP_TILE_LIBS) FORCE
	$(call top_stamp)

$(ECO_BUILD)/final/6_final.odb: $(ECO_BUILD)/stamps/final.sum
	$(call eco_session,$(TOP_ROOT)/flow/top/final.tcl,final)

$(ECO_BUILD)/final/6_final.def $(ECO_BUILD)/views/elbaite_tq.v: $(ECO_BUILD)/final/6_final.odb
	@test -s $@

# GDS, merged with the cells' and the tile's layouts, as the release's
$(ECO_BUILD)/final/6_final.gds: $(ECO_BUILD)/final/6_final.def $(TOP_GDS_FILES) $(TOP_TILE_LEF)
	@test -s $(TOP_TILE_GDS) || { echo "eco: no tile layout $(TOP_TILE_GDS)"; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/final/klayout.lyt --reference-dir $(ECO_BUILD)/final \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TOP_TILE_LEF)
	GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz -rd design_name=elbaite_tq -rd in_def=$(ECO_BUILD)/final/6_final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd layer_map= -rd out_file=$(ECO_BUILD)/final/6_final.partial.gds \
	  -rd tech_file=$(ECO_BUILD)/final/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; echo "eco: GDS merge failed, see $(ECO_BUILD)/logs/gds.log"; exit 1; }
	@! grep -i "warning.*via\|error" $(ECO_BUILD)/logs/gds.log || { echo "eco: the stream-out warned or failed"; exit 1; }
	mv $(ECO_BUILD)/final/6_final.partial.gds $@
	@echo "eco: wrote $@"

# Chain definitions, traced on the final database from the ECO's stitch record
$(ECO_BUILD)/views/elbaite_tq.chains.json: $(ECO_BUILD)/final/6_final.odb $(ECO_BUILD)/eco_apply.odb $(TOP_TILE_CHAINS) $(TOP_ROOT)/flow/top/chains.py
	$(ECO_ENV) TOP_TILE_CHAINS=$(TOP_TILE_CHAINS) openroad -no_init -threads 1 -exit -python $(TOP_ROOT)/flow/top/chains.py \
	  > $(ECO_BUILD)/logs/chains.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/chains.log; exit 1; }
	@grep -h "^top:" $(ECO_BUILD)/logs/chains.log

$(ECO_BUILD)/elbaite_tq_routed.png: $(ECO_BUILD)/final/6_final.odb $(TOP_ROOT)/flow/top/routed_image.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_OPENROAD) -gui -log $(ECO_BUILD)/logs/routed_image.log $(TOP_ROOT)/flow/top/routed_image.tcl

eco-clean:
	rm -rf $(ECO_BUILD) $(ECO_SRC)
