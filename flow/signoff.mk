# Own sign-off checks

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

OWN_TILE_DB ?= $(BUILD)/tq_shard/final/6_final.odb
OWN_TOP_DB ?= $(OWN_TOP_BUILD)/final/6_final.odb
OWN_TILE_CHAINS ?= $(BUILD)/tq_shard/views/tq_shard.chains.json
OWN_TOP_CHAINS ?= $(OWN_TOP_BUILD)/views/elbaite_tq.chains.json
OWN_TILE_NETLIST ?= $(BUILD)/tq_shard/views/tq_shard.v
OWN_TOP_NETLIST ?= $(OWN_TOP_BUILD)/views/elbaite_tq.v
OWN_TILE_LIB ?= $(BUILD)/tq_shard/views/tq_shard_typical.lib
OWN_TOP_PARASITICS ?= extracted
OWN_REPORTS ?= $(BUILD)/own_checks$(OWN_TOP_SUFFIX)
OWN_THREADS ?= 2

# Bump feed points of the top's grid
OWN_TOP_BUMPS ?= $(BUILD)/elbaite_tq/bumps.toml

OWN_PYTHON = FLOW_HOME=$(FLOW_HOME) openroad -python -no_splash -threads 1 -exit

OWN_CHECKS = own-hold-buffers own-slvt own-chains own-shift-phases own-utilization own-channels own-notch-overlap own-flat-timing own-shift-ir
.PHONY: own-checks $(OWN_CHECKS) own-shift-ir-tile own-shift-ir-top

# Run every check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

own-hold-buffers:
	$(OWN_PYTHON) flow/signoff/hold_buffers.py $(OWN_TILE_DB)

own-slvt:
	$(OWN_PYTHON) flow/signoff/slvt_share.py $(OWN_TILE_DB) $(OWN_TOP_DB)

own-chains:
	$(OWN_PYTHON) flow/signoff/chains.py $(OWN_TILE_DB) $(OWN_TILE_CHAINS) $(OWN_TOP_DB) $(OWN_TOP_CHAINS)

own-shift-phases:
	$(OWN_PYTHON) flow/signoff/shift_phases.py $(OWN_TILE_DB) $(OWN_TOP_DB)

own-utilization:
	$(OWN_PYTHON) flow/signoff/utilization.py $(OWN_TILE_DB)

own-channels:
	$(OWN_PYTHON) flow/signoff/channels.py $(OWN_TOP_DB)

own-notch-overlap:
	$(OWN_PYTHON) flow/signoff/notch_overlap.py $(OWN_TOP_DB)

# Run every mode and corner in a session of its own, and fail at the end if any session failed
own-flat-timing:
	@mkdir -p $(OWN_REPORTS)/flat
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(OWN_REPORTS)/flat/$$mode.$$corner.log; \
	    ( FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(OWN_REPORTS)/flat BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	      FLAT_TOP_BUILD=$(OWN_TOP_BUILD) FLAT_TOP_SIGNOFF=$(OWN_TOP_SIGNOFF) \
	      sta -no_init -no_splash -threads $(OWN_THREADS) -exit flow/signoff/flat_timing.tcl 2>&1; echo "flat: exit $$?" ) \
	      | tee $$log | grep --line-buffered "^flat:"; \
	    grep -q "^flat: exit 0$$" $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

# Run one shift IR session, print its progress and pass only on its own exit line
define shift_ir_run
	@mkdir -p $(OWN_REPORTS)/shift_ir/$(1)
	@( SHIFT_IR_DESIGN=$(1) SHIFT_IR_REPORTS=$(OWN_REPORTS)/shift_ir/$(1) FLOW_HOME=$(FLOW_HOME) $(2) \
	  openroad -no_init -no_splash -threads $(OWN_THREADS) -exit flow/signoff/shift_ir.tcl 2>&1; echo "shift_ir: exit $$?" ) \
	  | tee $(OWN_REPORTS)/shift_ir/$(1)/shift_ir.log | grep --line-buffered "^shift_ir:"
	@grep -q "^shift_ir: exit 0$$" $(OWN_REPORTS)/shift_ir/$(1)/shift_ir.log
endef

# Shift-mode IR drop of both levels, the tile first because each tile copy at the top takes its power
own-shift-ir:
	@failed=""; \
	for level in tile top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-shift-ir-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-shift-ir: failed:$$failed"; exit 1; fi

own-shift-ir-tile:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) shift-sim-tile SHIFT_VCD=1 \
	  SHIFT_TILE_NETLIST=$(OWN_TILE_NETLIST) SHIFT_TILE_CHAINS=$(OWN_TILE_CHAINS)
	$(call shift_ir_run,tq_shard,SHIFT_IR_DB=$(OWN_TILE_DB) SHIFT_IR_VCD=$(SIM_BUILD)/shift/tile/shift.vcd)

# The top's bump feed points are written by the top flow from its grid,
# when the run takes the build folder's own
own-shift-ir-top:
	$(if $(filter $(BUILD)/elbaite_tq/bumps.toml,$(OWN_TOP_BUMPS)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-bumps)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) shift-sim-top SHIFT_VCD=1 \
	  SHIFT_TOP_NETLIST=$(OWN_TOP_NETLIST) SHIFT_TOP_CHAINS=$(OWN_TOP_CHAINS) \
	  SHIFT_TILE_NETLIST=$(OWN_TILE_NETLIST) SHIFT_TILE_CHAINS=$(OWN_TILE_CHAINS)
	$(call shift_ir_run,elbaite_tq,SHIFT_IR_DB=$(OWN_TOP_DB) SHIFT_IR_VCD=$(SIM_BUILD)/shift/top/shift.vcd \
	  SHIFT_IR_TILE_LIB=$(OWN_TILE_LIB) SHIFT_IR_TILE_SUMMARY=$(OWN_REPORTS)/shift_ir/tq_shard/summary.txt \
	  SHIFT_IR_BUMPS=$(OWN_TOP_BUMPS) SHIFT_IR_PARASITICS=$(OWN_TOP_PARASITICS))
