# Elbaite-TQ release 1.2 sources: release 1.1's RTL, bench and simulation
# files with the late changes' patches applied, in copies in the build folder
# (specification, section Late changes). The top flow, the top's sign-off
# and the own simulations of the top read these copies.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SRC := $(abspath $(BUILD))/eco/src
ECO_PATCHES := $(ECO_ROOT)/eco/rtl.patch $(ECO_ROOT)/eco/window.patch $(ECO_ROOT)/eco/tb.patch \
  $(ECO_ROOT)/eco/assert.patch $(ECO_ROOT)/eco/xcheck.patch

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/sources.sum

ECO_SOURCES = $(sort $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/tb/models/*.sv $(ECO_ROOT)/sim/assert/*.sv $(ECO_ROOT)/sim/xcheck/*.sv))
$(ECO_SRC)/sources.sum: $(ECO_SOURCES) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cd $(ECO_ROOT) && cp -r --parents $(patsubst $(ECO_ROOT)/%,%,$(ECO_SOURCES)) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@sha256sum $^ > $@
	@echo "eco: patched sources in $(ECO_SRC)"

# The patched RTL files come with the stamp
$(patsubst $(ECO_ROOT)/%,$(ECO_SRC)/%,$(ECO_SOURCES)): $(ECO_SRC)/sources.sum ;
