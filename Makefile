# Elbaite-TQ

BUILD ?= build
NUM_CORES ?= 8
export BUILD NUM_CORES

# Top of the own checks, simulations and hand-off: release 1.2's top
OWN_TOP_BUILD ?= $(BUILD)/elbaite_tq
OWN_TOP_NAME = $(notdir $(OWN_TOP_BUILD))
OWN_TOP_SIGNOFF ?= $(BUILD)/signoff/$(OWN_TOP_NAME)

# Another top, given as OWN_TOP_BUILD, gets its own folders (own_checks_NAME,
# sim_NAME, handoff_NAME)
OWN_TOP_SUFFIX = $(if $(filter elbaite_tq,$(OWN_TOP_NAME)),,_$(patsubst elbaite_tq_%,%,$(OWN_TOP_NAME)))

.PHONY: all bench model ci ci-function ci-flow ci-early signoff signoff-tile signoff-top clean handoff
all: ci

include eco/sources.mk
include flow/tile.mk
include flow/top.mk
-include flow/signoff.mk
-include sim/sim.mk
-include flow/handoff.mk

# Bench, coverage and mutants on the RTL at both levels. The top's RTL and
# bench are release 1.2's patched copies (eco/sources.mk).
bench: eco-sources
	signoff run signoff/tq_shard.toml --only lock,design,bench
	signoff run signoff/elbaite_tq.toml --only lock,design,bench

# Coverage joins at RTL freeze
ci-function: eco-sources
	signoff run signoff/tq_shard.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/elbaite_tq.toml --only lock,design,bench,coverage,mutants

# Tile through global placement, and its floorplan targets
ci-flow: tile-global
	$(MAKE) tile-check TILE_CHECK_DB=$(BUILD)/tq_shard/4_global.odb

# Constraints and taps before routing
ci-early: eco-sources tile-global top-synth
	signoff run signoff/tq_shard.toml --early $(BUILD)/tq_shard/4_global.odb
	signoff run signoff/elbaite_tq.toml --early $(BUILD)/elbaite_tq/synth/1_synth.v

ci: ci-function ci-flow ci-early

# Both levels from the sources to GDS, then sign-off and the project's own
# checks. Every step runs, and the target fails at the end if any failed.
signoff-tile: tile-gds tile-views
	signoff run signoff/tq_shard.toml -j $(NUM_CORES)

# The top reads the tile's views; the tile's own sign-off is signoff-tile,
# which make signoff runs once before this
signoff-top: eco-sources tile-gds tile-views top-gds top-views
	signoff run signoff/elbaite_tq.toml -j $(NUM_CORES)

signoff:
	@failed=""; \
	for target in signoff-tile signoff-top own-checks shift-sim xcheck-sim assert-sim; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

# Reference model and protocol models, outside CI
model:
	$(MAKE) -C model murphi test

clean:
	rm -rf $(BUILD)/tq_shard $(BUILD)/elbaite_tq $(BUILD)/signoff $(BUILD)/eco
