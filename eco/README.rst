..  -------------------------------------------------------------------------
..  README.rst  Sources of the release 1.1 functional ECO
..  -------------------------------------------------------------------------

=====================
Release 1.1 ECO files
=====================

The functional ECO of release 1.1 is kept as two unified diffs, so that the
frozen RTL and testbench of release 1.0 stay as they are. Its design is given
in Sorata-FFT Release 1.1 ECO Plan.

==============  ==============================================================
File            Content
==============  ==============================================================
rtl.patch       the change of the crossing between SW and AON, against rtl/
bench.patch     the command and snapshot sweeps and the new ID value, against
                tb/ and design.json
==============  ==============================================================

Both apply with ``patch -p1`` in a copy of the repository's root. Every hunk
must apply without fuzz. ``make eco-bench`` runs the sweeps on the RTL of
release 1.0, where they must fail, and every bench run on the patched RTL,
where all must pass. ``make eco`` applies both patches to a copy under
``build/eco/`` and builds and signs off the patched layout.
