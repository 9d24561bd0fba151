============================
Release 1.2's functional ECO
============================

These files are the functional ECO of release 1.2 (the scrub guarantee),
kept as they were at commit 942cfdc. They patched the routed layouts of
release 1.1 and are not part of the build or of CI: every later release
lays both levels out again from ``rtl/``, which holds the same change.

======================  ========================================================
File                    Content
======================  ========================================================
scrub_guarantee.patch   the change to the RTL and bench of release 1.1
start.sha256            the routed DEFs of release 1.1 that the ECO starts from
rebase_design.py        the design file of the patched copy, seen from the root
netlist_patch.py        the functional patch of the routed netlist, from the
                        routed and the newly synthesized netlists
layout.tcl              the placement and routing stage of the ECO
mobara_slice_eco.toml   sign-off configuration of the patched slice
mobara_chip_eco.toml    sign-off configuration of the patched chip
======================  ========================================================

They run at commit 942cfdc, where the two configurations lie in
``signoff/`` and ``make signoff`` builds release 1.1's layouts, applies the
patch to a copy of the project in ``build/eco/src``, runs the ECO stages
and signs both levels off. At later commits the Makefile has no target for
them.
