.. ---------------------------------------------------------------------------
.. README.rst  Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

Runs
====

Every run that decided something is listed in the table, with a record of its
own. Slacks are the sign-off command's, read from extracted parasitics where the
run reached routing, and from the flow's estimate otherwise. Area is the
standard-cell area without fill; the core is 8.75 mm2 in every run so far.

=====  ============  ===========  ==========  ==========  ===========  ==========  =====  ===========  =====================
Run    Date          Stage        WNS (ns)    TNS (ns)    Hold (ns)    Overflow    DRC    Cell area    Record
=====  ============  ===========  ==========  ==========  ===========  ==========  =====  ===========  =====================
S1     2026-12-25    synthesis    n/a         n/a         n/a          n/a         n/a    n/a          sizing.rst
L1     2026-12-25    GDS          +0.502      0           +0.072       5,528       0      0.964 mm2    l1_first_layout.rst
=====  ============  ===========  ==========  ==========  ===========  ==========  =====  ===========  =====================
