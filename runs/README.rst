.. ---------------------------------------------------------------------------
.. README.rst  Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

Runs
====

Every run that decided something is listed in the table, with a record of its
own. Slacks are the sign-off command's, read from extracted parasitics, and are
the worst over the modes func, swoff and shift, so L3's figures are those of the
shift mode's recovery check (func and swoff had +0.519 ns there). Overflow is
the global router's before detailed routing, in edges for L1 and L2 and in
tracks after. DRC counts the router's violations; the kit's deck passed on L1,
L4 and L5. L5 is the release candidate, signed off with SIGNOFF PASS. Area is
the standard-cell area without fill, on a core of 8.75 mm2 in every run.
L6 and L7 rebuild release 1.0 with the capture mode, whose slack is counted
from L6 on, and give the same layout as L5. E1 and E2 are the functional ECO of
release 1.1 on that layout, which routes incrementally with no global-route
stage of its own. E1 failed sign-off on a naming fault of the ECO stage, and E2
is release 1.1, signed off with SIGNOFF PASS. P1 is the trial of spare cells
under the equivalence checks on a synthesized netlist, and R1 is release 2.0,
a new layout with spare cells, signed off with SIGNOFF PASS. L8 and E3
rebuild releases 1.0 and 1.1 under the limits' size_ratio of 1.0, with the
layouts of L7 and E2, and R2 is release 2.1, the metal-only ECO on R1, which
routes incrementally like the 1.1 ECO. B1 measures the power of release 2.1
on R2's layout before any change of release 3.0. X1 to X3 are development
layouts of release 3.0 (X3's slack is the layout flow's own, from its
extraction), C1 its sign-off groups of the sources, and R3 is release 3.0,
signed off with SIGNOFF PASS. R4 signs off release 2.1 again in R3's clean
clone, with the layouts of R1 and R2. A0 to A3 are the runs of the pattern
tools and the fault simulation on release 3.0's final netlist, F1 to F4 and D1
development layouts and a sign-off of release 3.1, and R5 is release 3.1,
signed off with SIGNOFF PASS. R6 rebuilt release 3.0 in R5's clone without
its sign-off. R7 and R8 were closing runs whose logs were lost when their
machine stopped, so no figure is taken from them. R9 is the closing run of
release 3.1 from a clean clone of commit 0db03f4, in which every release's
final DEF was rebuilt, and R10 signs off release 3.0 again in R9's clone. T1 is
the first layout of Sorata-FFT-2K, on a core of 5.87 mm2, and T2 its first
whole sign-off run. H1 and H2 are the 2K part's test, netlist checks and
hand-off views, on T1's placed and final netlists. R11 and T3 are the
closing runs of release 3.1 and of the 2K part in one clean clone, in which
every release's final DEF was rebuilt; T3 ends SIGNOFF OPEN on its mutant
group. R12 and T4 are the new layouts and sign-offs of release 3.1 and of
the 2K part with the sequencer mend, in one clean clone; T4 ends SIGNOFF
OPEN on its mutant group. R13 and T7 are the layouts and sign-offs of
release 3.1 and of the 2K part with the handshake mend as well, in one clean
clone; T5 is the first 2K layout of that netlist, which stopped at global
routing on one track over capacity, T6 a trial of the 2K flow's channel
mouth caps in the working build, stopped in detailed routing, and T7 ends
SIGNOFF OPEN on its mutant group. R14, T8, T9 and R16 are trials of the
answer mend in the working build, whose slacks are the layout flow's own:
R14 and T8 of the mend's first form, T8 stopped at global routing on one
track at channel 1 east's mouth, T9 the trial of the channel mouth skirt,
and R16 the trials of the hresetn tree after R15's second start stopped.
R15 and T10 are the layouts and sign-offs of release 3.1 and of the 2K part
with all three mends, in one clean clone; R15 is signed off with SIGNOFF
PASS, and T10 passes every group but the mutant group, whose verdict on
mutant 9 depends on the load of the machine. Other records: kit_models.rst (the SRAM models
against the kit's), shelf_power.rst (power with VDD_SW off and idle) and
r30_trials.rst (the trials in metal on release 3.0).

=====  ============  ===========  ==========  ==========  ===========  ==========  =====  ===========  =========================
Run    Date          Stage        WNS (ns)    TNS (ns)    Hold (ns)    Overflow    DRC    Cell area    Record
=====  ============  ===========  ==========  ==========  ===========  ==========  =====  ===========  =========================
S1     2026-12-25    synthesis    n/a         n/a         n/a          n/a         n/a    n/a          sizing.rst
L1     2026-12-25    GDS          +0.502      0           +0.072       5,528       0      0.964 mm2    l1_first_layout.rst
L2     2026-12-25    GDS          +0.478      0           +0.029       2,974       0      0.965 mm2    l2_ties_pins.rst
L3     2026-12-25    GDS          -0.212      -0.366      +0.072       1           0      0.947 mm2    l3_fenced_registers.rst
L4     2026-12-25    sign-off     +0.206      0           +0.113       4           0      0.941 mm2    l4_signoff.rst
L5     2026-12-25    release      +0.939      0           +0.103       0           0      0.948 mm2    l5_release.rst
L6     2026-12-25    sign-off     +0.939      0           +0.103       0           0      0.948 mm2    eco_release.rst
E1     2026-12-26    ECO          +0.942      0           +0.104       n/a         0      0.955 mm2    eco_release.rst
L7     2026-12-26    release 1.0  +0.939      0           +0.103       0           0      0.948 mm2    eco_release.rst
E2     2026-12-26    release 1.1  +0.942      0           +0.104       n/a         0      0.955 mm2    eco_release.rst
P1     2026-12-26    trial        n/a         n/a         n/a          n/a         n/a    n/a          spare_trial.rst
R1     2026-12-26    release 2.0  +0.452      0           +0.118       0           0      0.983 mm2    r20_release.rst
L8     2026-12-26    release 1.0  +0.939      0           +0.103       0           0      0.948 mm2    r21_release.rst
E3     2026-12-26    release 1.1  +0.942      0           +0.104       n/a         0      0.955 mm2    r21_release.rst
R2     2026-12-26    release 2.1  +0.452      0           +0.119       n/a         0      0.983 mm2    r21_release.rst
B1     2026-12-26    measurement  n/a         n/a         n/a          n/a         n/a    0.983 mm2    r30_baseline.rst
X1     2026-12-26    GDS          +0.645      0           +0.131       0           0      0.977 mm2    r30_release.rst
X2     2026-12-26    GDS          +0.606      0           +0.090       0           0      n/a          r30_release.rst
C1     2026-12-26    sources      n/a         n/a         n/a          n/a         n/a    n/a          r30_release.rst
X3     2026-12-26    GDS          +0.554      0           +0.124       0           0      n/a          r30_release.rst
R3     2026-12-26    release 3.0  +0.830      0           +0.118       0           0      0.985 mm2    r30_release.rst
R4     2026-12-26    release 2.1  +0.452      0           +0.119       n/a         0      0.983 mm2    r30_release.rst
A0     2026-12-26    tools        n/a         n/a         n/a          n/a         n/a    n/a          a0_tools.rst
A1     2026-12-26    test         n/a         n/a         n/a          n/a         n/a    0.985 mm2    a1_baseline.rst
A2     2026-12-26    trial        n/a         n/a         n/a          n/a         n/a    n/a          a2_trials.rst
F1     2026-12-26    GDS          +0.576      0           +0.090       0           0      n/a          r31_release.rst
F2     2026-12-26    GDS          +0.393      0           +0.062       0           0      n/a          r31_release.rst
F3     2026-12-26    GDS          +0.611      0           +0.099       0           0      n/a          r31_release.rst
D1     2026-12-26    sign-off     +0.611      0           +0.099       0           0      n/a          r31_release.rst
F4     2026-12-26    GDS          n/a         n/a         n/a          0           0      n/a          r31_release.rst
R5     2026-12-26    release 3.1  +0.613      0           +0.105       0           0      1.035 mm2    r31_release.rst
R6     2026-12-26    release 3.0  n/a         n/a         n/a          n/a         n/a    0.985 mm2    r31_release.rst
A3     2026-12-26    test         n/a         n/a         n/a          n/a         n/a    0.985 mm2    a3_shift.rst
R7     2026-12-26    closing      n/a         n/a         n/a          n/a         n/a    n/a          r31_release.rst
R8     2026-12-26    closing      n/a         n/a         n/a          n/a         n/a    n/a          r31_release.rst
R9     2026-12-26    release 3.1  +0.613      0           +0.105       0           0      1.035 mm2    r31_release.rst
R10    2026-12-27    release 3.0  +0.830      0           +0.118       0           0      0.985 mm2    r31_release.rst
T1     2026-12-27    GDS          +0.631      0           +0.116       0           0      1.010 mm2    fft2k_first_pass.rst
T2     2026-12-27    sign-off     +0.631      0           +0.116       0           0      1.010 mm2    fft2k_first_pass.rst
H1     2026-12-27    test         n/a         n/a         n/a          n/a         n/a    n/a          fft2k_test.rst
H2     2026-12-27    test         n/a         n/a         n/a          n/a         n/a    1.010 mm2    fft2k_test.rst
R11    2026-12-27    release 3.1  +0.613      0           +0.105       0           0      1.035 mm2    fft2k_release.rst
T3     2026-12-27    sign-off     +0.631      0           +0.116       0           0      1.010 mm2    fft2k_release.rst
R12    2026-12-27    release 3.1  +0.774      0           +0.095       0           0      1.039 mm2    mend_release.rst
T4     2026-12-27    sign-off     +0.600      0           +0.097       0           0      1.012 mm2    mend_release.rst
T5     2026-12-28    routing      +0.578      0           n/a          1           n/a    n/a          handshake_release.rst
T6     2026-12-28    trial        +0.123      0           n/a          0           n/a    n/a          handshake_release.rst
R13    2026-12-28    release 3.1  +0.420      0           +0.094       0           0      1.033 mm2    handshake_release.rst
T7     2026-12-28    sign-off     +0.699      0           +0.104       0           0      1.015 mm2    handshake_release.rst
R14    2026-12-28    trial        +0.522      0           n/a          0           0      n/a          answer_release.rst
T8     2026-12-28    routing      +0.447      0           n/a          1           n/a    n/a          answer_release.rst
T9     2026-12-28    trial        +0.501      0           +0.091       0           0      n/a          answer_release.rst
R16    2026-12-28    trial        +0.503      0           +0.127       0           0      n/a          answer_release.rst
R15    2026-12-28    release 3.1  +0.359      0           +0.065       0           0      1.036 mm2    answer_release.rst
T10    2026-12-28    sign-off     +0.620      0           +0.070       0           0      1.017 mm2    answer_release.rst
=====  ============  ===========  ==========  ==========  ===========  ==========  =====  ===========  =========================
