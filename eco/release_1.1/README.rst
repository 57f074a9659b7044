Readout parity ECO of release 1.1
=================================

These are the patches, scripts, make fragments and sign-off configurations
of release 1.1's functional ECO, which added the readout parity to release
1.0's routed top (``jet_array_eco``). Release 2.0 has the parity in its RTL
and lays the top out from it, so it needs none of them.

Each file sits below this folder at the path that it has in the tree at
03e59bb, the commit of release 1.1, and equals that commit's copy. They
run there, from a checkout of 03e59bb: ``make eco-final`` for the stage on
the routed top, ``make eco-flat-timing``, ``eco-targets``,
``eco-scan-shift``, ``eco-fourstate`` and ``eco-handoff`` for the
project's own checks, and ``signoff run signoff/jet_array_eco.toml`` for
sign-off (run records Readout parity ECO and Release 1.1). Nothing in this
tree's build, ``make signoff`` or CI reads them.
