.. ---------------------------------------------------------------------------
.. fft2k_test.rst  Sorata-FFT-2K netlist checks, scan test and hand-off
.. ---------------------------------------------------------------------------

H1 and H2: test and hand-off of the first 2K layout
===================================================

1. Netlists
-----------

The 2K part's test, netlist checks and hand-off views are release 3.1's,
run on the 2K netlists through the 2K make targets (``tools/fft2k_test.mk``)
with the 512-word macros, the 2K top module and the 2K workload cases. The
netlist benches of release 3.1 are locked and instantiate the full part's top
module, so each target runs a copy of each bench in the build folder with
``sorata_fft_2k`` in its place, and fails unless exactly one line changed. The
power-off bench reads the 2K workload (512-beat frames) under the file names
it expects, beside the full part's octant of 1,024 words, which the 2K part
loads unchanged.

The netlists were copied from the layout runs as they appeared, and the
checks ran on the copies. They are given in the following table.

========  ==========================================  ===========  =========  ============================
Run       Netlist                                     Instances    sha256     Runs on it
========  ==========================================  ===========  =========  ============================
(trial)   first synthesized netlist                   56,539       e55434cc   reset X, ideal-scan estimate
H1        its placement, scan chains stitched         63,113       8977b71e   fault simulation, pattern
          (DEF 267bd089)                                                      bench, scan shift, reset X,
                                                                              power-off
H2        final layout of the same placement          66,566       842cf6ad   every target of this record
          (DEF 3014c16f)
========  ==========================================  ===========  =========  ============================

The instance counts are the fault simulation's, which leaves out fill, tap and
decap cells. H2's final DEF was rebuilt byte-identical by a later run of the
layout flow. Every run used three threads on a machine that the other
layout, bench and sign-off work used as well.

2. Coverage
-----------

``make fft2k-test`` ran the project's fault simulation on H2's final
netlist, held its test coverage to the specification's 98.0% and ran the
netlist pattern bench. The fault simulation took 1,631 s and ended::

    faultsim: 462468 faults (289112 collapsed), DT 441437 AU 6546 UD 766 (possibly detected 550)
              TI 9044 UU 4653 BL 22, test coverage 98.37%, fault coverage 95.45%, 1098 patterns
    test coverage 98.37 %, at least 98.0 % needed

The figures are given beside those of release 3.1 (run R9) in the following
table.

============================  ======================  ======================
Figure                        3.1 (R9)                2K (H2)
============================  ======================  ======================
Faults (collapsed)            474,910 (294,536)       462,468 (289,112)
DT (of them by shift)         453,373 (465)           441,437 (507)
AU                            7,003                   6,546
UD (possibly detected)        698 (512)               766 (550)
TI, UU, BL                    9,131, 4,691, 14        9,044, 4,653, 22
Test coverage                 98.33%                  98.37%
Fault coverage                95.47%                  95.45%
Patterns (dsp_clk, hclk,      1,256 (1,128, 126, 2)   1,098 (976, 120, 2)
reset)
Chains                        14 of 498 or 499,       14 of 490 or 491,
                              304 and 35              303 and 35
Tester time at 25 MHz         629,505 cycles,         541,697 cycles,
                              25.18 ms                21.67 ms
Masked unload bits            533,088                 462,208
============================  ======================  ======================

The banks reach 94.58% and the twiddle tables 93.88%, against 94.7% and
93.8% in release 3.1 (run R5). What stays untestable is of the kinds that release
3.1's record lists: the read capture registers behind the black-box macros
(1,440 AU and 548 UD faults of cause macro_output), logic that no input
sensitizes in the stream converters and the datapath (3,178 faults of cause
other), the clock-gate enables of the spare cells and the registers (703),
the terms that test_mode holds (528), and 523 faults in front of the macros,
108 of them in the clock buffers of the macro clock pins.

Two earlier figures are estimates. On the synthesized netlist the ideal-scan
mode, which loads and unloads every flop directly, gave a trial figure of
98.45%, and the program's own check then failed on 434 observation flop D
faults that have no load on Q before the chains are stitched, as on release
3.1's V3 trial (run A2). On H1's placed netlist the estimate is 97.55%
(fault coverage 94.57%, 1,110 patterns, 21.90 ms), under the target, with the
banks at 88.22% and the tables at 91.10%. There 4,063 AU faults lie in front of
the macros, since the repair buffers on the macro input nets stand between
the observation taps and the pins until the layout moves each tap onto its
pin's own net. On the final netlist that cause falls to 523 faults.

3. Netlist pattern bench
------------------------

The netlist bench read the STIL view of H2's patterns back and applied it to
the final netlist::

    parallel: 1098 patterns, 323320 output bits, 17536 scan_out bits, 7455470 unload bits;
              0 mismatches, 0 load errors, in 205.0 s
    serial:   chain test and 32 patterns, 227381 scan_out bits; 0 mismatches, in 4.1 s
    macro enables while scan_en is 1: 0 at 1, 0 unknown; while test_mode is 1: 0 at 1, 0 unknown

The same bench passed on H1's placed netlist with its own 1,110 patterns (0
mismatches in parallel and serially). ``make fft2k-test-bad`` then failed each
check on its bad input, as it must: the coverage gate on a bar 0.01 points
above the figure and on a report without the coverage line, and the bench on
one flipped expected bit of pattern 1
(``u_sw.g_bank[0].u_bank.u_observe.g_ff[11].u_ff = 0, expected 1``, 1
mismatch).

4. Own checks
-------------

``make fft2k-own-checks`` passed every check on H2's final layout. Its
first run failed the clock report, because the target named a folder of 2K
mode constraints that does not exist. The 2K layout and sign-off take
release 3.1's mode constraints, and the target now does too. The results are
given in the following table.

=============================  ==================================================================
Check                          Result on H2
=============================  ==================================================================
Scan shift                     16 chains, 7,211 flops, every chain passes
Reset X                        412 hclk and 874 dsp_clk checks, no control output unknown
Power-off at test_mode 0       64,463 SW nets forced unknown over 63,614 SW instances, 338 AON
                               register outputs watched, 314 hclk and 666 dsp_clk checks while
                               unknown, then 512 beats each way bit-exact after power-up
SRAM clock advance             least 1.108 ns slow (bank 1) and 0.475 ns fast (bank 9), against
                               0.7 and 0.3 ns, with 1,508 of 67,755 nets without parasitics
Clock slew                     0.275 ns on dsp_clk at the slow corner, no limit set
TopMetal2 spacing              138 shapes, no TM2.bR violation
=============================  ==================================================================

The scan shift, reset X and power-off checks also passed on H1's placed
netlist, and the reset X check on the synthesized netlist.

5. Hand-off views
-----------------

``make fft2k-handoff`` wrote every view of H2 and held them to the layout
with the checks of release 3.1, with 0 faults::

    Supply pin VDD_SW: POWER, 6 shapes on TopMetal2
    Supply pin VDD_AON: POWER, 4 shapes on TopMetal2
    Supply pin VSS: GROUND, 6 shapes on TopMetal2
    Signal pins in the abstract: 648
    check_views.py: sorata_fft_2k_swoff_slow_1p08V_125C.lib: state sw_off, 648 pins, 274 off, 176 arcs
    check_views.py: sorata_fft_2k.lef: 648 signal pins on the south edge in order
    check_views.py: 0 faults

The views are the GDS, the LEF abstract with the three supply pins, Liberty
of both power states at three corners, the UPF, the netlist with and without
supplies, SPEF at three corners, the resolved SDC of the four modes, the pin
order, the scan chains and the STIL view. The view sessions run the full
part's session script with its block name replaced on its six lines. The
hand-off generated the patterns again from the hand-off netlist, and its STIL
view is byte-identical to that of ``make fft2k-test`` (sha256 97b9ac5c...).
The scan chain view check failed, as it must, on a swapped view and on a
rewired netlist. The resolved constraints read back alone gave the slack of
the committed ones, at the slow corner +0.499 ns setup and +0.326 ns hold in
func and swoff, and +3.207 ns and +0.306 ns in shift.

The full part's views are unchanged by the 2K settings. The view check finds
0 faults on release 3.1's views of run R9 with its default top module, and
fails on the 2K views when given the full part's name (supply ports missing
from the netlist, SPEF design sorata_fft_2k). The STIL writer gives R9's
pattern view byte-identical. With make's dry run, the full part's own checks,
hand-off, shelf and test power, 3.1 test and trials give the commands of
before, apart from line breaks and arguments equal to their defaults, and
the scan shift and reset X checks pass on R9's final netlist with the locked
benches.

6. Power
--------

``make fft2k-shelf-power`` measured H2 with its hand-off parasitics. The
figures are given in mW in the following table, beside release 3.1's run R9.

=============================================  ===========  ===========  ==========
State at typ                                   3.1 (R9)     2K (H2)      Target
=============================================  ===========  ===========  ==========
VDD_SW off, bus idle, dsp_clk running          0.349        0.383        0.50
VDD_SW off, STATUS read every 16 hclk          0.355        0.392        0.55
VDD_SW off, dsp_clk stopped                    0.250        0.292        reported
SW powered, transform disabled                 4.065        4.380        6.0
=============================================  ===========  ===========  ==========

At the slow corner the same states draw 0.312, 0.320, 0.241 and 3.641 mW.
Every figure meets its target. The figures with VDD_SW off rise by 0.03 to
0.04 mW against release 3.1, all of it in the AON domain, and the powered
idle figure by 0.32 mW. Neither rise was broken down further.

``make fft2k-test-power`` simulated eight patterns of seed 1 (130, 242, 276,
523, 778, 921, 968 and 1015) serially on H2's final netlist, 5,414 cycles
with one window for every load and every capture, and summed the power by
rail with the hand-off parasitics. Its first run took the specification's
179.0 mW as the limit, since no sign-off report of the 2K configuration was
at hand. It was run again against the peak window's 143.05 mW that T2's
sign-off measured on the same layout (``FFT2K_PEAK_POWER=143.05``) and gave
the same figures. The report, in mW::

    corner           kind     cycles  AON      SW       total   windows        peak cycle
    typ_1p20V_25C    shift      5405  1.282   29.061   30.343   29.800-30.741   41.705
    typ_1p20V_25C    capture       8  0.857   24.879   25.736   10.716-33.475   33.475
    slow_1p08V_125C  shift      5405  1.071   24.513   25.584   25.115-25.929   34.398
    slow_1p08V_125C  capture       8  0.687   20.286   20.973    8.337-27.386   27.386
    Limit: peak window sign-off power 143.050 mW, held by the averages at every corner.
    PASS test power

Shift and capture power at typ are 30.3 and 25.7 mW, against 31.5 and 30.2
mW for release 3.1, far below the peak window, so sign-off's IR drop
covers the test. The highest single cycle measured is 41.7 mW, not a proven
maximum. ``make fft2k-test-power-bad`` summed the same sessions against a
limit 1 uW under the highest average and failed on that figure alone (shift
power 30.343 mW against 30.342 mW), as it must.

7. Trials in metal
------------------

``make fft2k-trials`` ran the trials in metal of release 3.0 on a copy of
H2's layout. Its first run failed the power-off simulation of the P3 trial,
because the trial recipe gave that simulation no cases, so it ran the full
part's 4096-point workload on the 2K netlist and the first rx_tone beats
differed (from beat 15 at 250.8 us). The trial's power-off run now takes the
given cases, and ``fft2k-trials`` gives it the 2K workload. The second run
passed every trial::

    PASS: only Metal2 changed, on 2 nets
    ID reads 5f0f1002, 5f0f1002 expected
    SW_READY at 3791.0 ns, spare flop 1, 1 rise(s) since the request
    OFF at 6764.0 ns, spare flop 0, 1 fall(s) since the request, 0 root gate edges in OFF
    PASS trial simulation
    PASS scan shift
    PASS reset X check
    PASS power-off simulation
    PASS the spare stage on sw_clk stalls the power-up, as expected
    PASS bit 0: ID reads 5f0f1102, 5f0f1102 expected
    ...
    PASS bit 7: ID reads 5f0f9002, 5f0f9002 expected
    PASS the ID check fails on an unswitched bit, as expected
    77 of 77 pairs switch

The P3 change puts an AON dsp_clk spare flop into the root gate's enable,
and its switch step changed Metal2 alone, on 2 nets. Each of the eight revision bits on its own flips its bit of
the revision field 0x10, and the 77 tie pairs (the gates of 54 SW clusters,
13 AON clusters and 2 dsp_clk groups, and the 8 revision bits) each switch on
Metal2 alone, as on release 3.1.

8. Fault verdicts
-----------------

The verdict check of the fault list (``make fft2k-fault-check``, 100 faults
of each kind) was started on H2's netlist with three simulations side by
side. It drew 300 faults with seed 1 (100 credited to the chain test, 100 to
a capture, 100 undetected, none of them credited to a serial load) and ran
the serial chain test of all of them in 199 s. Each capture and undetected
fault then runs every one of the 1,098 patterns, and on the busy machine a
row took five to ten minutes, so the 201 rows would have needed more than
five hours. The run was stopped after 17 rows to leave the cores to the
hand-off. A second run with 40 faults of each kind was stopped at its start,
since the same 100-per-kind check was already running on the same netlist
(sha256 842cf6ad...) in another build folder. No verdict of the 2K fault
list is reported here.

9. Not run and open
-------------------

* The fault verdict check did not finish in this record (section 8), so the
  coverage of H2 rests on the fault simulation and on the netlist bench's
  agreement with its good machine on every pattern.
* The limit of the test power run was given by hand from T2's record
  (143.05 mW), because T2's sign-off report was not on this machine. The
  target reads it from the report or from the 2K row of runs/signoff.csv,
  which no recorded 2K run has written yet.
* The shelf power script reports the figures and does not hold them to their
  targets. The comparison with 0.50, 0.55 and 6.0 mW is this record's.
* No fault is credited to the memory BIST (class DB). Transition-delay faults,
  compression and IDDQ are not done, as in release 3.1.
* The clock report gives no arrival spread in func and swoff (min and mean
  read -inf), since some registers have no clock arrival there. Release 3.1's
  report reads the same.
* Every figure is of one layout. A later 2K layout needs every target of this
  record again, the fault simulation first.
