.. ---------------------------------------------------------------------------
.. README.rst  Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

Runs
=====  ============  ===========  ==========  ==========  ===========  ==========  =====  ===========  =========================
Run    Date          Stage        WNS (ns)    TNS (ns)    Hold (ns)    Overflow    DRC    Cell area    Record
=====  ============  ===========  ==========  ==========  ===========  ==========  =====  ===========  =========================
S1     2026-12-25    synthesis    n/a         n/a         n/a          n/a         n/a    n/a          sizing.rst
L1     2026-12-25    GDS          +0.502      0           +0.072       5,528       0      0.964 mm2    l1_first_layout.rst
L2     2026-12-25    GDS          +0.478      0           +0.029       2,974       0      0.965 mm2    l2_ties_pins.rst
L3     2026-12-25    GDS          -0.212      -0.366      +0.072       1           0      0.947 mm2    l3_fenced_registers.rst
=====  ============  ===========  ==========  ==========  ===========  ==========  =====  ===========  =========================
