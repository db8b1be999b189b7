# Elbaite-TQ hand-off views

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Sources: the final databases, sign-off folders and own shift IR runs of both levels
HANDOFF_TILE ?= $(BUILD)/tq_shard
HANDOFF_TOP ?= $(OWN_TOP_BUILD)
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/tq_shard
HANDOFF_TOP_SIGNOFF ?= $(OWN_TOP_SIGNOFF)
HANDOFF_TILE_SHIFT_IR ?= $(OWN_REPORTS)/shift_ir/tq_shard
HANDOFF_TOP_SHIFT_IR ?= $(OWN_REPORTS)/shift_ir/elbaite_tq
HANDOFF_TILE_SHIFT_VCD ?= $(SIM_BUILD)/shift/tile/shift.vcd
HANDOFF_TOP_SHIFT_VCD ?= $(SIM_BUILD)/shift/top/shift.vcd
HANDOFF_OUT ?= $(BUILD)/handoff$(OWN_TOP_SUFFIX)

# Bump feed points, die outline and tile bodies of the top
HANDOFF_TOP_FLOW ?= $(HANDOFF_TOP)

HANDOFF_THREADS ?= 4
HANDOFF_RUN ?=

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/flow/handoff
H = $(HANDOFF_OUT)
HANDOFF_CORNERS = slow fast typical
HANDOFF_SHIFT_CORNERS = slow fast
handoff_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_WORK=$(abspath $(H))/work

HANDOFF_FILES = \
  gds/elbaite_tq.gds lef/elbaite_tq.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/elbaite_tq_$(corner).lib sdc/elbaite_tq_func_$(corner).sdc) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),lib/elbaite_tq_shift_$(corner).lib sdc/elbaite_tq_shift_$(corner).sdc) \
  netlist/elbaite_tq.v netlist/tq_shard.v \
  $(foreach corner,$(HANDOFF_CORNERS),spef/elbaite_tq_$(corner).spef spef/tq_shard_$(corner).spef) \
  scan/elbaite_tq.chains.json scan/tq_shard.chains.json db/elbaite_tq.odb db/tq_shard.odb \
  $(foreach mode,func shift,$(foreach level,elbaite_tq tq_shard,$(foreach rail,VDD VSS,ir/$(mode)/$(level)/$(rail).voltage.csv))) \
  ir/func/elbaite_tq.activity.tcl.gz ir/func/tq_shard.activity.tcl.gz \
  ir/shift/elbaite_tq.shift.vcd.gz ir/shift/tq_shard.shift.vcd.gz \
  ir/summary.txt ir/elbaite_tq_ir_func.png ir/elbaite_tq_ir_shift.png \
  readback/elbaite_tq.lef.log \
  $(foreach corner,$(HANDOFF_CORNERS),readback/elbaite_tq_$(corner).lib.log) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),readback/elbaite_tq_shift_$(corner).lib.log) \
  $(foreach corner,$(HANDOFF_CORNERS),readback/elbaite_tq_$(corner).spef.log readback/tq_shard_$(corner).spef.log)

.PHONY: handoff handoff-readback FORCE
FORCE:

handoff: $(H)/MANIFEST

handoff-readback: $(addprefix $(H)/,$(filter readback/%,$(HANDOFF_FILES)))

# Record where a file came from, for the manifest
define handoff_origin
	@mkdir -p $(dir $(H)/.origin/$(patsubst $(H)/%,%,$@))
	@echo "$(1)" > $(H)/.origin/$(patsubst $(H)/%,%,$@)
endef

# Copy a file of a source folder, gzipped when the target ends in .gz
define handoff_copy
$(H)/$(1): $(2)
	@mkdir -p $$(dir $$@)
	$(if $(filter %.gz,$(1)),gzip -c $$< > $$@.partial,cp $$< $$@.partial)
	@mv $$@.partial $$@
	$$(call handoff_origin,copy of $$(abspath $$<) dated $$$$(date -u -r $$< +%Y-%m-%dT%H:%MZ))
endef

# Netlists, chains and routed databases
$(eval $(call handoff_copy,netlist/elbaite_tq.v,$(HANDOFF_TOP)/views/elbaite_tq.v))
$(eval $(call handoff_copy,netlist/tq_shard.v,$(HANDOFF_TILE)/views/tq_shard.v))
$(eval $(call handoff_copy,scan/elbaite_tq.chains.json,$(HANDOFF_TOP)/views/elbaite_tq.chains.json))
$(eval $(call handoff_copy,scan/tq_shard.chains.json,$(HANDOFF_TILE)/views/tq_shard.chains.json))
$(eval $(call handoff_copy,db/elbaite_tq.odb,$(HANDOFF_TOP)/final/6_final.odb))
$(eval $(call handoff_copy,db/tq_shard.odb,$(HANDOFF_TILE)/final/6_final.odb))

# IR results and the activity behind them
$(foreach rail,VDD VSS,\
  $(eval $(call handoff_copy,ir/func/elbaite_tq/$(rail).voltage.csv,$(HANDOFF_TOP_SIGNOFF)/ir/$(rail).voltage.csv)) \
  $(eval $(call handoff_copy,ir/func/tq_shard/$(rail).voltage.csv,$(HANDOFF_TILE_SIGNOFF)/ir/$(rail).voltage.csv)) \
  $(eval $(call handoff_copy,ir/shift/elbaite_tq/$(rail).voltage.csv,$(HANDOFF_TOP_SHIFT_IR)/$(rail).voltage.csv)) \
  $(eval $(call handoff_copy,ir/shift/tq_shard/$(rail).voltage.csv,$(HANDOFF_TILE_SHIFT_IR)/$(rail).voltage.csv)))
$(eval $(call handoff_copy,ir/func/elbaite_tq.activity.tcl.gz,$(HANDOFF_TOP_SIGNOFF)/activity/activity.tcl))
$(eval $(call handoff_copy,ir/func/tq_shard.activity.tcl.gz,$(HANDOFF_TILE_SIGNOFF)/activity/activity.tcl))
$(eval $(call handoff_copy,ir/shift/elbaite_tq.shift.vcd.gz,$(HANDOFF_TOP_SHIFT_VCD)))
$(eval $(call handoff_copy,ir/shift/tq_shard.shift.vcd.gz,$(HANDOFF_TILE_SHIFT_VCD)))

# Inputs that other targets write
define handoff_needed
$(1):
	@echo "handoff: $$@ is missing; $(2) writes it"; exit 1
endef
$(foreach folder,$(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TILE_SIGNOFF),\
  $(eval $(call handoff_needed,$(folder)/report.json,signoff run))\
  $(eval $(call handoff_needed,$(folder)/activity/activity.tcl,signoff run)))
$(foreach folder,$(HANDOFF_TOP_SHIFT_IR) $(HANDOFF_TILE_SHIFT_IR),\
  $(eval $(call handoff_needed,$(folder)/summary.txt,make own-shift-ir))\
  $(foreach rail,VDD VSS,$(eval $(call handoff_needed,$(folder)/$(rail).voltage.csv,make own-shift-ir))))

# Shift VCDs: make signoff's plain shift simulation deletes the dump that the
# own shift IR wrote, so a missing VCD of the build folder is written again
# by the same simulation (the own checks' netlist and chains, the same seed)
define handoff_vcd
$(1):
	@if [ "$(abspath $(1))" != "$(abspath $(SIM_BUILD))/shift/$(2)/shift.vcd" ]; then \
	  echo "handoff: $$@ is missing; $(3) writes it"; exit 1; fi
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) shift-sim-$(2) SHIFT_VCD=1 \
	  SHIFT_TOP_NETLIST=$(OWN_TOP_NETLIST) SHIFT_TOP_CHAINS=$(OWN_TOP_CHAINS) \
	  SHIFT_TILE_NETLIST=$(OWN_TILE_NETLIST) SHIFT_TILE_CHAINS=$(OWN_TILE_CHAINS)
endef
$(eval $(call handoff_vcd,$(HANDOFF_TOP_SHIFT_VCD),top,make own-shift-ir-top))
$(eval $(call handoff_vcd,$(HANDOFF_TILE_SHIFT_VCD),tile,make own-shift-ir-tile))

# Merged GDS: the top flow's own, streamed only when it is missing from that folder
HANDOFF_GDS_TARGET = $(if $(filter $(abspath $(BUILD))/elbaite_tq,$(abspath $(HANDOFF_TOP))),top-gds)

$(H)/gds/elbaite_tq.gds: $(wildcard $(HANDOFF_TOP)/final/6_final.gds)
	@mkdir -p $(dir $@)
	@if [ ! -s $(HANDOFF_TOP)/final/6_final.gds ]; then \
	  if [ -z "$(HANDOFF_GDS_TARGET)" ]; then \
	    echo "handoff: $(HANDOFF_TOP) holds no final/6_final.gds"; exit 1; fi; \
	  $(MAKE) --no-print-directory $(HANDOFF_GDS_TARGET); fi
	cp $(HANDOFF_TOP)/final/6_final.gds $@.partial
	@mv $@.partial $@
	$(call handoff_origin,copy of $(abspath $(HANDOFF_TOP))/final/6_final.gds dated $$(date -u -r $(HANDOFF_TOP)/final/6_final.gds +%Y-%m-%dT%H:%MZ))

# Bump feed points: the top flow's own, written when they are missing from the flow's folder
$(HANDOFF_TOP_FLOW)/bumps.tsv:
	@if [ "$(abspath $(HANDOFF_TOP_FLOW))" != "$(abspath $(BUILD))/elbaite_tq" ]; then \
	  echo "handoff: $(HANDOFF_TOP_FLOW) holds no bumps.tsv"; exit 1; fi
	$(MAKE) --no-print-directory top-bumps

# Parasitics: sign-off's own, extracted here only when a sign-off folder has none
define handoff_spef
$(H)/spef/$(1)_$(2).spef: $(wildcard $(3)/parasitics/$(call handoff_tag,$(2)).spef)
	@mkdir -p $$(dir $$@) $(H)/work
	@if [ -s $(3)/parasitics/$(call handoff_tag,$(2)).spef ]; then \
	  cp $(3)/parasitics/$(call handoff_tag,$(2)).spef $$@.partial; \
	  echo "copy of $$(abspath $(3))/parasitics/$(call handoff_tag,$(2)).spef dated $$$$(date -u -r $(3)/parasitics/$(call handoff_tag,$(2)).spef +%Y-%m-%dT%H:%MZ)" > $$@.origin; \
	else \
	  echo "handoff: $(3) has no $(call handoff_tag,$(2)).spef, extracting $(1)"; \
	  HANDOFF_DB=$(4) HANDOFF_SPEF=$$@.partial FLOW_HOME=$(FLOW_HOME) $(HANDOFF_OPENROAD) -exit $(HANDOFF_SCRIPTS)/extract.tcl \
	    > $(H)/work/$(1)_$(2).extract.log 2>&1 || { tail -20 $(H)/work/$(1)_$(2).extract.log; exit 1; }; \
	  echo "extracted by flow/handoff/extract.tcl from $$(abspath $(4))" > $$@.origin; \
	fi
	@mv $$@.partial $$@
	@mkdir -p $$(dir $(H)/.origin/spef/) && mv $$@.origin $(H)/.origin/spef/$(1)_$(2).spef
endef
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_spef,elbaite_tq,$(corner),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP)/final/6_final.odb)) \
  $(eval $(call handoff_spef,tq_shard,$(corner),$(HANDOFF_TILE_SIGNOFF),$(HANDOFF_TILE)/final/6_final.odb)))

# LEF abstract
$(H)/lef/elbaite_tq.lef: $(HANDOFF_TOP)/final/6_final.odb $(HANDOFF_TOP_FLOW)/bumps.tsv $(HANDOFF_SCRIPTS)/abstract.py
	@mkdir -p $(dir $@)
	@mkdir -p $(H)/work
	@HANDOFF_DB=$< HANDOFF_BUMPS=$(HANDOFF_TOP_FLOW)/bumps.tsv HANDOFF_LEF=$@.partial \
	  openroad -python -no_splash -threads 1 -exit $(HANDOFF_SCRIPTS)/abstract.py > $(H)/work/abstract.log 2>&1 \
	  || { tail -5 $(H)/work/abstract.log; exit 1; }
	@grep "^handoff:" $(H)/work/abstract.log
	@mv $@.partial $@
	$(call handoff_origin,written by flow/handoff/abstract.py from $(abspath $<) and $(abspath $(HANDOFF_TOP_FLOW))/bumps.tsv)

# Liberty views, one session a corner and mode
define handoff_liberty
	@mkdir -p $(dir $@) $(H)/work
	@HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIB=$@ HANDOFF_TILE_LIB=$(3) HANDOFF_DB=$(HANDOFF_TOP)/final/6_final.odb \
	  HANDOFF_SPEF=$(H)/spef/elbaite_tq_$(2).spef HANDOFF_SDC=constraints/elbaite_tq.$(1).sdc $(HANDOFF_ENV) \
	  $(HANDOFF_OPENROAD) -exit $(HANDOFF_SCRIPTS)/liberty.tcl > $(H)/work/$(notdir $@).log 2>&1 \
	  || { rm -f $@; tail -20 $(H)/work/$(notdir $@).log; echo "handoff: $(notdir $@) failed"; exit 1; }
	@grep "^handoff:\|^worst slack" $(H)/work/$(notdir $@).log
	$(call handoff_origin,written by flow/handoff/liberty.tcl from $(abspath $(HANDOFF_TOP))/final/6_final.odb with spef/elbaite_tq_$(2).spef and $(abspath $(3)))
endef

$(H)/lib/elbaite_tq_%.lib: $(HANDOFF_TOP)/final/6_final.odb $(H)/spef/elbaite_tq_%.spef $(HANDOFF_TILE)/views/tq_shard_%.lib \
  constraints/elbaite_tq.func.sdc $(HANDOFF_SCRIPTS)/liberty.tcl
	$(call handoff_liberty,func,$*,$(HANDOFF_TILE)/views/tq_shard_$*.lib)

$(H)/lib/elbaite_tq_shift_%.lib: $(HANDOFF_TOP)/final/6_final.odb $(H)/spef/elbaite_tq_%.spef $(HANDOFF_TILE)/views/tq_shard_shift_%.lib \
  constraints/elbaite_tq.shift.sdc $(HANDOFF_SCRIPTS)/liberty.tcl
	$(call handoff_liberty,shift,$*,$(HANDOFF_TILE)/views/tq_shard_shift_$*.lib)

# Ports-only constraints, from the clock arrivals of the matching Liberty session
$(H)/sdc/elbaite_tq_func_%.sdc: $(H)/lib/elbaite_tq_%.lib constraints/elbaite_tq.func.sdc $(HANDOFF_SCRIPTS)/sdc.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/sdc.py constraints/elbaite_tq.func.sdc $(H)/work/elbaite_tq_$*.latency.tsv func $(call handoff_tag,$*) $@
	$(call handoff_origin,written by flow/handoff/sdc.py from constraints/elbaite_tq.func.sdc and the clock arrivals of lib/elbaite_tq_$*.lib)

$(H)/sdc/elbaite_tq_shift_%.sdc: $(H)/lib/elbaite_tq_shift_%.lib constraints/elbaite_tq.shift.sdc $(HANDOFF_SCRIPTS)/sdc.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/sdc.py constraints/elbaite_tq.shift.sdc $(H)/work/elbaite_tq_shift_$*.latency.tsv shift $(call handoff_tag,$*) $@
	$(call handoff_origin,written by flow/handoff/sdc.py from constraints/elbaite_tq.shift.sdc and the clock arrivals of lib/elbaite_tq_shift_$*.lib)

# Read-back of each view, which fails the target when a view does not load
$(H)/work/ports.tsv: $(H)/netlist/elbaite_tq.v $(HANDOFF_SCRIPTS)/ports.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/ports.py $< elbaite_tq $@

define handoff_readback
	@mkdir -p $(dir $@)
	@( $(1) 2>&1; echo "readback: exit $$?" ) > $@.partial
	@grep "^readback:" $@.partial | grep -v "^readback: exit"
	@grep -q "^readback: exit 0$$" $@.partial || { mv $@.partial $@.failed; echo "handoff: read-back failed, see $@.failed"; exit 1; }
	@mv $@.partial $@
	$(call handoff_origin,read-back by flow/handoff/$(2))
endef

$(H)/readback/elbaite_tq.lef.log: $(H)/lef/elbaite_tq.lef $(H)/work/ports.tsv $(HANDOFF_SCRIPTS)/readback.tcl
	$(call handoff_readback,HANDOFF_KIND=lef HANDOFF_VIEW=$< HANDOFF_PORTS=$(H)/work/ports.tsv \
	  HANDOFF_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(HANDOFF_OPENROAD) -exit $(HANDOFF_SCRIPTS)/readback.tcl,readback.tcl in OpenROAD against work/ports.tsv)

$(H)/readback/%.lib.log: $(H)/lib/%.lib $(H)/work/ports.tsv $(HANDOFF_SCRIPTS)/readback.tcl
	$(call handoff_readback,HANDOFF_KIND=liberty HANDOFF_VIEW=$< HANDOFF_PORTS=$(H)/work/ports.tsv \
	  $(HANDOFF_OPENROAD) -exit $(HANDOFF_SCRIPTS)/readback.tcl,readback.tcl in OpenROAD against work/ports.tsv)

$(H)/readback/elbaite_tq_%.spef.log: $(H)/spef/elbaite_tq_%.spef $(H)/netlist/elbaite_tq.v $(HANDOFF_SCRIPTS)/spef_check.tcl
	$(call handoff_readback,HANDOFF_DESIGN=elbaite_tq HANDOFF_SPEF=$< HANDOFF_NETLIST=$(H)/netlist/elbaite_tq.v \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE)/views/tq_shard_typical.lib FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_STA) -exit $(HANDOFF_SCRIPTS)/spef_check.tcl,spef_check.tcl in OpenSTA with netlist/elbaite_tq.v)

$(H)/readback/tq_shard_%.spef.log: $(H)/spef/tq_shard_%.spef $(H)/netlist/tq_shard.v $(HANDOFF_SCRIPTS)/spef_check.tcl
	$(call handoff_readback,HANDOFF_DESIGN=tq_shard HANDOFF_SPEF=$< HANDOFF_NETLIST=$(H)/netlist/tq_shard.v FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_STA) -exit $(HANDOFF_SCRIPTS)/spef_check.tcl,spef_check.tcl in OpenSTA with netlist/tq_shard.v)

# Toggle rates of each mode's activity
define handoff_toggles
	@mkdir -p $(dir $@)
	@HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_ACTIVITY=$(3) HANDOFF_NETLIST=$(4) HANDOFF_SDC=constraints/$(1).shift.sdc \
	  HANDOFF_TILE_POWER_LIB=$(H)/work/tq_shard.power.lib HANDOFF_SRAM_POWER_LIB=$(H)/work/fakeram7_64x256.power.lib \
	  HANDOFF_TOGGLES=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_STA) -exit $(HANDOFF_SCRIPTS)/toggles.tcl > $(H)/work/$(2)_$(1).toggles.log 2>&1; \
	  status=$$?; grep "^toggles:" $(H)/work/$(2)_$(1).toggles.log; \
	  if [ $$status -ne 0 ] || grep -q "^toggles: FAIL" $(H)/work/$(2)_$(1).toggles.log; then rm -f $@; exit 1; fi
endef

$(H)/work/tq_shard.power.lib: $(HANDOFF_TILE)/views/tq_shard_typical.lib $(HANDOFF_SCRIPTS)/power_view.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/power_view.py $< $@

$(H)/work/fakeram7_64x256.power.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(HANDOFF_SCRIPTS)/power_view.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/power_view.py $< $@

HANDOFF_POWER_VIEWS = $(H)/work/tq_shard.power.lib $(H)/work/fakeram7_64x256.power.lib

$(H)/work/func_elbaite_tq.toggles.tsv: $(HANDOFF_TOP_SIGNOFF)/activity/activity.tcl $(H)/netlist/elbaite_tq.v $(HANDOFF_POWER_VIEWS) $(HANDOFF_SCRIPTS)/toggles.tcl
	$(call handoff_toggles,elbaite_tq,func,$<,$(H)/netlist/elbaite_tq.v)

$(H)/work/func_tq_shard.toggles.tsv: $(HANDOFF_TILE_SIGNOFF)/activity/activity.tcl $(H)/netlist/tq_shard.v $(HANDOFF_SCRIPTS)/toggles.tcl
	$(call handoff_toggles,tq_shard,func,$<,$(H)/netlist/tq_shard.v)

$(H)/work/shift_elbaite_tq.toggles.tsv: $(HANDOFF_TOP_SHIFT_VCD) $(H)/netlist/elbaite_tq.v $(HANDOFF_POWER_VIEWS) $(HANDOFF_SCRIPTS)/toggles.tcl
	$(call handoff_toggles,elbaite_tq,shift,$<,$(H)/netlist/elbaite_tq.v)

$(H)/work/shift_tq_shard.toggles.tsv: $(HANDOFF_TILE_SHIFT_VCD) $(H)/netlist/tq_shard.v $(HANDOFF_SCRIPTS)/toggles.tcl
	$(call handoff_toggles,tq_shard,shift,$<,$(H)/netlist/tq_shard.v)

# IR summary and maps
HANDOFF_TOGGLE_FILES = $(foreach mode,func shift,$(foreach level,elbaite_tq tq_shard,$(H)/work/$(mode)_$(level).toggles.tsv))

$(H)/ir/summary.txt: $(HANDOFF_TOGGLE_FILES) $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_TILE_SIGNOFF)/report.json \
  $(HANDOFF_TOP_SHIFT_IR)/summary.txt $(HANDOFF_TILE_SHIFT_IR)/summary.txt $(HANDOFF_SCRIPTS)/ir_summary.py
	@mkdir -p $(dir $@)
	HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) HANDOFF_TILE_SIGNOFF=$(HANDOFF_TILE_SIGNOFF) \
	  HANDOFF_TOP_SHIFT_IR=$(HANDOFF_TOP_SHIFT_IR) HANDOFF_TILE_SHIFT_IR=$(HANDOFF_TILE_SHIFT_IR) \
	  HANDOFF_TOP_LIMITS=signoff/elbaite_tq.limits.toml HANDOFF_TILE_LIMITS=signoff/tq_shard.limits.toml \
	  HANDOFF_TOGGLES_TOP_FUNC=$(H)/work/func_elbaite_tq.toggles.tsv HANDOFF_TOGGLES_TILE_FUNC=$(H)/work/func_tq_shard.toggles.tsv \
	  HANDOFF_TOGGLES_TOP_SHIFT=$(H)/work/shift_elbaite_tq.toggles.tsv HANDOFF_TOGGLES_TILE_SHIFT=$(H)/work/shift_tq_shard.toggles.tsv \
	  HANDOFF_IR_SUMMARY=$@ $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/ir_summary.py
	$(call handoff_origin,written by flow/handoff/ir_summary.py from $(abspath $(HANDOFF_TOP_SIGNOFF)) $(abspath $(HANDOFF_TILE_SIGNOFF)) $(abspath $(HANDOFF_TOP_SHIFT_IR)) $(abspath $(HANDOFF_TILE_SHIFT_IR)))

define handoff_map
	@mkdir -p $(dir $@)
	klayout -zz -rd vdd_csv=$(1)/VDD.voltage.csv -rd vss_csv=$(1)/VSS.voltage.csv -rd supply_volts=0.7 \
	  -rd die_outline=$(HANDOFF_TOP_FLOW)/die_outline.txt -rd tile_bodies=$(HANDOFF_TOP_FLOW)/tile_bodies.tsv \
	  -rd title="$(2)" -rd output=$@ -r $(HANDOFF_SCRIPTS)/ir_map.py
	$(call handoff_origin,drawn by flow/handoff/ir_map.py from $(patsubst $(H)/%,%,$(1)))
endef

$(H)/ir/elbaite_tq_ir_func.png: $(H)/ir/func/elbaite_tq/VDD.voltage.csv $(H)/ir/func/elbaite_tq/VSS.voltage.csv $(HANDOFF_SCRIPTS)/ir_map.py
	$(call handoff_map,$(H)/ir/func/elbaite_tq,functional mode)

$(H)/ir/elbaite_tq_ir_shift.png: $(H)/ir/shift/elbaite_tq/VDD.voltage.csv $(H)/ir/shift/elbaite_tq/VSS.voltage.csv $(HANDOFF_SCRIPTS)/ir_map.py
	$(call handoff_map,$(H)/ir/shift/elbaite_tq,shift mode)

# Manifest, written again on every run so that it shows the checkout as it is
$(H)/MANIFEST: $(addprefix $(H)/,$(HANDOFF_FILES)) $(HANDOFF_SCRIPTS)/manifest.py FORCE
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py $(H) $(HANDOFF_ROOT) "$(HANDOFF_RUN)"
