.. ---------------------------------------------------------------------------
.. a3_shift.rst  Shift grading and fault verdicts on release 3.0's netlist
.. ---------------------------------------------------------------------------

Run A3: shift grading and fault verdicts of release 3.0
=======================================================

1. Cause
--------

The fault verdict check of run A1 (section 8 of its record) failed on three
SCE stuck-at-0 faults that the fault list classed AU and that the netlist
simulation's serial chain test detected from every random start tried. In
the chain test's steady phases such a flop's D equals its SCD, so the fault
cannot be seen once every chain holds the 0011 stream. From a random start
the flop's D cone still holds unflushed values while its own chain already
carries the stream, so it shifts a wrong bit into the compared window. From
an unknown start those bits are X, so the chain test detects these faults
only by the luck of the start state. The loads of the first capture patterns
start from the known state after the chain test and detect them every time,
but the fault simulation did not grade the shift cycles of the loads. The AU
class was therefore a wrong claim, and the fault list was pessimistic.

2. Fix
------

The fault simulation now grades the shift after compaction, so the pattern
set does not change (commit 0db03f4, ``dft/README.rst`` section 2). The
chain test is simulated serially in three values from an all-X start, then
the loads, captures and unloads of the first 32 patterns, with every known
strobe compared. Only the collapsed AU and UD faults that can act in a shift
cycle are graded, 64 faults to a word. A known difference makes a fault DT
with cause ``shift``, credited to the pattern whose capture or unload shows
it (0 for the chain test). A fault that changes a shift cycle without a
known difference is UD rather than AU. A good-machine pass runs first and
stops the program if any compared bit differs from the pattern set.

The verdict check applies a shift-credited fault through the chains (the
chain test from the random start, then patterns 1 to k), since the parallel
load forces the SCD nets and would hide it. It also runs the undetected
faults and the control serially up to the last shift-credited pattern of
the list, beside the parallel runs of every pattern.

3. Baseline again
-----------------

A1 was run again in run R9's clean clone of commit 0db03f4, on R3's final
netlist as rebuilt there (sha256 ``fb267d19...``, with R3's final DEF), with
4 threads and seed 1::

    make dft-report DFT_BUILD=build/dft_a3 DFT_OUT=build/dft_a3/out \
        DFT_NETLIST=build/results/ihp-sg13g2/sorata_fft/r30/6_final.v

It took 755 s on a machine shared with the sign-off run, 343 s of it in the
shift grading. The same program with the shift grading turned off
(``--no-shift-grade``, on the same model with the same seed and threads)
gave A1's figures again in 403 s, and its pattern set file and STIL view are
byte-identical to those of A3, so the grading leaves the patterns as they
were. The figures of both runs are given in the table.

============================  ====================  ====================
Figure                        A1                    A3
============================  ====================  ====================
DT                            425,512               425,992
DT by shift                   none                  480
AU                            13,761                13,264
UD (possibly detected)        577 (480)             594 (497)
Test coverage                 96.74%                96.85%
Fault coverage                93.80%                93.91%
============================  ====================  ====================

The stage graded 1,137 collapsed faults. The 480 that it credits are all SCE
stuck-at-0 faults that were AU before (446 with the cause scan_en and 34
with clock_gate), and 17 more AU faults became UD, all possibly detected.
None is credited to the chain test, which from an unknown start only
possibly detects them. The credits fall on patterns 1 to 15 (328 on pattern
1, 24 on pattern 2 and 112 on pattern 3). With 16 patterns graded in place
of 32 the fault list came out the same. The three SCE faults of A1's check
are now DT by shift, at patterns 1 (``read_hold[3]``), 3 (``ctl_addr[221]``)
and 13 (``g_mult[2].u_cmult.y_re[5]``).

4. Verdict check
----------------

The verdict check ran on A3's list in R9's clone, with the check's four
simulations side by side and the macro enable assertions reported, since
release 3.0 does not hold the enables in test::

    make fault-check DFT_BUILD=build/dft_a3 DFT_OUT=build/dft_a3/out \
        DFT_NETLIST=build/results/ihp-sg13g2/sorata_fft/r30/6_final.v \
        PATTERN_NETLIST=build/results/ihp-sg13g2/sorata_fft/r30/6_final.v \
        PATTERN_SET=build/dft_a3/out/patterns.json FAULT_LIST=build/dft_a3/out/faults.txt \
        PATTERN_STIL=build/dft_a3/out/sorata_fft_patterns.stil \
        PATTERN_CHECKS=build/checks_a3/patterns MACRO_CHECK=report FAULT_JOBS=4

It drew 300 of the 453,620 faults with seed 1, 100 of each kind (chain
test, capture, not detected; one of the last is credited to a serial load
or unload). A first call with six simulations side by side stopped at once,
as the check allows four at most. The second ended with exit 0 after 14,257
s (3 hours 58 minutes, beside the sign-off runs)::

    chain test: 301 simulations in 143 s
    captures: 200 simulations, at most 126819 patterns in all, in 13976 s
    serial loads: 102 simulations, at most pattern 15, in 97 s
    kind         faults  agree    DT    PD    ND marked PD same first
    chain           100    100   100     0     0         0        100
    capture         100    100   100     0     0         0         99
    undetected      100    100     0     2    98         2
    NOTE 1 capture faults also fail the chain test from the random start
    control run without a fault: chain test ND, captures ND, serial loads to pattern 15 ND
    branch probe: 995 strobes, 925 with the net at the opposite value, 0 errors
    PASS fault verdicts, 300 of 300 agree

Every verdict of the sample equals the netlist simulation's: the chain test
faults are detected by the serial chain test from the random start, the
capture faults by their captures, and of the undetected faults none is
detected, and the two possibly detected are those the list marks so. One
capture fault of the sample is credited to the shift of a load (the SCE
stuck-at-0 of ``g_mult[0].u_cmult.y_im[10]``, at pattern 4); the random-start
chain test already detects it, so it is the capture fault whose first
detection differs, and the one of the NOTE line. The control run without a fault finds nothing,
and the branch probe shows that a branch fault reaches its pin alone.

Run A1's three disagreements were not drawn in this sample, so the same
program was run on them alone, with the same arguments and ``--sample``
naming their three lines of A3's list (the script called directly, in
R9's clone)::

    kind         faults  agree    DT    PD    ND marked PD same first
    capture           3      3     3     0     0         0          0
    NOTE 3 capture faults also fail the chain test from the random start
    PASS fault verdicts, 3 of 3 agree

They are listed DT by shift at patterns 1, 3 and 13, and the netlist
simulation detects them; here too the random-start chain test sees them
first, so their first detection differs from the list's; the check
compares the class and gives the first detection beside it.

5. Bad inputs
-------------

``make dft-check`` runs the small netlist without the shift grading, and its
class list then fails on the scan_out clamp fault that only a serial load
detects, alone. ``make fault-check-shift-bad`` takes the first
shift-credited fault of the list and one capture fault: both agree as
listed, and the check fails when the first is listed undetected. On release
3.0 that fault is the SCE stuck-at-0 of ``u_channel_gate.u_cell``, which the
random-start chain test misses and the serial run detects at pattern 2, as
listed. ``make fault-check-bad`` still fails on a turned-over verdict and on
a stem injection. Both ran on A3's list in R9's clone, with the variables of
section 4, and passed, that is, their bad inputs failed::

    ERROR line 363946: u_aon.u_ahb_regs.u_channel_gate.u_cell SCE stuck-at 0 is UD - (undetected)
          in the list, DT 2 in the netlist simulation
    PASS fault check shift test, the check fails on a shift-credited fault listed undetected
    ERROR line 361926: u_aon.u_ahb_regs.cmd_data[2]$_DFFE_PN0P_ SCE stuck-at 0 is UD - (undetected)
          in the list, DT 0 in the netlist simulation
    PASS fault check test, the check fails on one turned-over verdict and on a stem injection

``make dft-check`` passed in the rehearsal of CI from a clean clone of
commit 3206336 (README, section Commands).

6. Not run
----------

Faults that are DT already are not graded again in the shift, and the stage
selects faults by a static rule of what can act in a shift cycle, so a fault
whose shift effect needs an X path may be missed. Only the first 32 patterns
are loaded serially. The verdict check runs the undetected faults serially
only up to the last shift-credited pattern of the list.
