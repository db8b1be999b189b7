Late changes
============

Release 1.2 is release 1.1's RTL and testbench with the patches below, which
``make eco-sources`` (``sources.mk``) applies to copies in
``build/eco/src``. The top flow, the top's sign-off configuration and the
top's own simulations read those copies.

================  ============================================================
patch             change
================  ============================================================
``rtl.patch``     the ERROR clear, its handshake and the new ``ID``
``window.patch``  the narrower deadline window of the insert steering
``tb.patch``      the top testbench's tests of both changes
``assert.patch``  the error clear's assertions
``xcheck.patch``  the four-state reset testbench's new ``ID``
================  ============================================================

The other files made the error clear as an ECO on release 1.1's routed top:
``eco.mk`` with ``cones.py``, ``apply.tcl``, ``sites.tcl``, ``chains.py``,
``repair.tcl``, ``neighbours.tcl`` and ``free_nets.py``, and its sign-off
configuration in ``signoff/``. Release 1.2 is laid out anew, so they are not
part of the build or CI. They run at commit b698099, and runs/eco.rst records
what they gave.
