# Sorata-FFT

Sorata-FFT is the DMT transform engine of one VDSL2 line. Per symbol of 26,496
dsp_clk cycles it computes one 8192-point real FFT (receive) and one 8192-point
real IFFT (transmit), each as a 4096-point complex transform in radix-4 passes
plus a split pass, on words of two 13-bit mantissas that share a 5-bit exponent.
The block is flat, in IHP SG13G2 at 105.984 MHz, with twelve two-port and three
single-port 1024x32 SRAMs. The datapath and all SRAMs are on the switched supply
VDD_SW, and a strip along the south edge holds the AHB-Lite registers, the power
sequencer and the output clamps on VDD_AON.

The repository holds two parts. The full part is described first, and its
current release is 3.1. Sorata-FFT-2K is a derivative for the 2048-point
profiles alone, on twelve two-port and three single-port 512x32 SRAMs in a
die of 5.98 mm2, whose release 1.0 is laid out and passes every sign-off
group but the mutant group, whose figure differs between runs because
sign-off's proof of one mutant ends or is cut at its CPU limit depending on
the machine's load, so it is not signed off (see Sorata-FFT-2K release 1.0
below). Both parts carry the sequencer mend of r31/mend.patch:
a power-down written in UP before pwr_good has risen records no supply
fault, the STATUS flags that a power-up or a fault clears read 0 from the
edge that enters ON or FAULT, and the root gate's request after hresetn
waits for the gate's answer, so sw_clk has no edge once the gate has been
seen closed. Both also carry the handshake mend of r31/handshake.patch: a
request that the sequencer withdraws while its answer is not seen is
cleared from its dsp_clk synchronizer at once, so a request that a
dsp_rst_n release took again cannot open the root gate or the clamps after
the power-down, with dsp_clk stopped for any length. Both carry the answer
mend of r31/answer.patch as well: the sequencer leaves DOWN only on a sample
of the clamps taken after ON was left, and sees the handshake clamps
through a synchronizer of their own, so that after a dsp_rst_n release the
root gate never closes under open handshake clamps and no clamp is open in
WAIT_OFF or OFF, with dsp_clk running or stopped. Both were laid out again
with the three mends and signed off in one clean clone, runs R15 for
release 3.1 and T10 for the 2K part (runs/answer_release.rst).

Release 3.1 is a new base with the function of release 3.0 and the mend,
whose test logic lets scan patterns reach the logic in front of the SRAMs
and the power-off clamps, and whose hand-off gains the stuck-at patterns as
a STIL view. Its figures come from run R15, made in a clean clone that
followed main up to commit b90507d (final DEF sha256 b6ff3e52...): the
layout by `make r31-build`, the sign-off of `make r31` with `--record`, its
own checks and `make r31-release`, and `make r31-test`, `make handoff`,
`make shelf-power`, `make test-power`, `make r31-trials`, `make
r31-equivalence-30` and `make r31-drc-extra` on the same layout
(runs/answer_release.rst, section 2). The layouts before the answer mend
(run R13, DEF sha256 7c0431e4...), before the handshake mend (run R12, DEF
sha256 041b6bce...) and before the sequencer mend (runs R5, R9 and R11, DEF
sha256 0bd978f7...) and their records stay in runs/handshake_release.rst,
runs/mend_release.rst, runs/r31_release.rst and runs/fft2k_release.rst.

![Release 3.1 (run R15): clock gates and their branches, the always-clocked branch in green, bank and table gates in yellow, other SW gates in cyan, AON gates in magenta, spare gates in red](runs/layout_r15.png)

## Targets and measured results

The table gives each target of the requirements and of release 3.1 against
the figure measured on run R15 (runs/README.rst lists every run).

| Target | Required | Measured | Source |
|---|---|---|---|
| dsp_clk setup, slow corner | 105.984 MHz, 0.28 ns uncertainty, 5% OCV | +0.359 ns slack | sign-off slack |
| hold, every corner | 0.05 ns uncertainty | +0.065 ns slack | sign-off slack |
| hclk | 50 MHz, asynchronous | met (inside the slack above) | sign-off slack |
| scan shift and capture | 25 MHz, tester budgets | met, +2.35 ns in shift and capture at slow | sign-off slack |
| port budgets | 3.8 ns streams, 10 ns AHB | held by the constraints, sdc check passes | sign-off sdc |
| modes | func, swoff, shift, capture | all four timed at slow, typical and fast | sign-off corners |
| port registers | within 500 ps of the mean, the limit for a block with macros | 0.158 ns at worst in func (the stream stop's hs_open flop on dsp_clk at slow), 0.172 ns in shift | sign-off clocks |
| bank read to result write | at most 13 cycles | 13 cycles worst, every pass of both profiles | model's schedule check; RTL assertion in every bench run |
| throughput | one real transform in at most 7,400 cycles | 7,260 cycles a slot | bench, workload |
| static IR drop, each VDD | 2% at 1.25 times peak power (1.6% at peak) | 0.89% VDD_SW, 0.06% VDD_AON, 1.06% VSS at 173.8 mW | sign-off ir and power |
| peak window power | at most 179.0 mW (release 3.0 target, kept) | 173.82 mW (173.84 mW before the answer mend, 172.92 mW before the handshake mend, 172.83 mW before the sequencer mend, 173.89 mW in 3.0) | sign-off power, goals |
| VDD_SW off, bus idle | at most 0.50 mW at typ | 0.386 mW (0.403 mW before the answer mend, 0.389 mW before the handshake mend, 0.349 mW before the sequencer mend, 0.337 mW in 3.0) | shelf power |
| VDD_SW off, STATUS read every 16 hclk | at most 0.55 mW at typ | 0.393 mW (0.412 mW, 0.397 mW, 0.355 mW, 0.344 mW) | shelf power |
| VDD_SW off, dsp_clk stopped | reported | 0.283 mW (0.300 mW, 0.281 mW, 0.250 mW, 0.244 mW) | shelf power |
| SW powered, transform disabled | at most 6.0 mW at typ | 4.492 mW (4.190 mW, 4.211 mW, 4.065 mW, 4.069 mW) | shelf power |
| utilization | 52% | 52.8% | sign-off placement |
| outline | about 1.6:1, long edge south | 3,742.1 x 2,339.8 um core (1.60:1), die 8.89 mm2 | sign-off placement |
| instances | about 32,000 (ceiling 64,000 after synthesis) | 57,330 after synthesis, 68,363 in the final netlist (macros aside) | see below |
| signal layers | Metal1 to Metal5 | routing check passes with Metal5 as top layer | sign-off routing |
| DRC and LVS | clean, no waiver | both pass, and the kit's extra rules pass too (`make r31-drc-extra`, 4,194 s on a loaded machine) | sign-off drc, lvs |
| power-off simulation | no output or AON register unknown, then bit-exact | passes on the final netlist, clamp test bits at test_mode 0 | own checks |
| memory BIST on the final netlist | passes, and sees a fault | passes from three random starts and all ones; a stuck cell in each macro is reported | sign-off gatesim, bench |
| scan chains | full scan, chains within one domain | 16 chains, 7,322 flops, shift passes through every gate | own checks |
| SRAM clock advance | at least 0.7 ns slow, 0.3 ns fast | 0.935 ns slow, 0.410 ns fast at the least (bank 6), with the extracted wires | clock report |
| stuck-at test coverage, scan patterns alone | at least 98.0% of the final netlist | 98.38% (fault coverage 95.50%) | own fault simulation, `make r31-test` |
| scan patterns | STIL view, chain test first, unknown bits masked | 1,145 patterns after the chain test, in `make handoff` | netlist pattern bench |
| tester time | reported, at 25 MHz | 574,005 cycles, 22.96 ms | fault simulation's report |
| scan test power | below the peak window's sign-off power | 31.9 mW in shift, 28.9 mW in capture at typ (highest cycle 43.3 mW), 8 patterns | test power, shelf-power method |

The requirements estimate about 32,000 instances. The block has 55,246 after
synthesis and 65,115 after layout in release 3.0, of which 1,545 are spare
cells with their gates and tie pairs and 16 are revision ties, with PRODUCT_W
already at the lowest value of its range. runs/sizing.rst gives the sizing
runs and why the estimate does not hold: the butterfly datapath alone takes about 22,500 instances and the
four stream converters about 18,000. The count lies within the specification's
ceiling of 64,000 cells for synthesis, which the size check holds. Function
was neither padded nor cut to move the count.

## Power of releases 3.0 and 3.1

The power of each state at the typical corner is given in the table, in mW,
measured on the layouts of runs R2 (release 2.1), R3 (release 3.0), R9
(release 3.1 before the mends, R5's layout), R12 (release 3.1 with the
sequencer mend), R13 (with the handshake mend) and R15 (release 3.1) by the
shelf-power method (runs/r30_baseline.rst, runs/r30_release.rst,
runs/r31_release.rst, runs/mend_release.rst, runs/handshake_release.rst,
runs/answer_release.rst). The peak window is sign-off's
figure. The observation flops of 3.1 sit behind gates that only test_mode
opens, and the XOR cells of the observation trees, which read functional
nets, are inside the 3.1 figures.

| State | 2.1 (R2) | 3.0 (R3) | 3.1 (R9) | 3.1 (R12) | 3.1 (R13) | 3.1 (R15) | Target |
|---|---|---|---|---|---|---|---|
| VDD_SW off, bus idle, dsp_clk running | 1.825 | 0.337 | 0.349 | 0.389 | 0.403 | 0.386 | at most 0.50 |
| VDD_SW off, STATUS read every 16 hclk cycles | 1.828 | 0.344 | 0.355 | 0.397 | 0.412 | 0.393 | at most 0.55 |
| VDD_SW off, dsp_clk stopped | 1.116 | 0.244 | 0.250 | 0.281 | 0.300 | 0.283 | reported |
| SW powered, transform disabled | 18.053 | 4.069 | 4.065 | 4.211 | 4.190 | 4.492 | at most 6.0 |
| peak window | 180.82 | 173.89 | 172.83 | 172.92 | 173.84 | 173.82 | at most 179.0 |

## Test of release 3.1

The stuck-at figures of the final netlist are given in the table, from the
project's own pin-level, three-valued fault simulation (`dft/`, runs R9, R12, R13 and R15) under
the protocol of the Sorata-FFT Specification, section 13. The baseline on
release 3.0's final netlist is run A3 (runs/a3_shift.rst), the program of
R9 on the pattern set of run A1 (runs/a1_baseline.rst), which gave 96.74%
before the shift cycles of the loads were graded. Patterns pulse one clock
each at 25 MHz, and the chain test comes first.

| Figure | 3.0 (A3) | 3.1 (R9) | 3.1 (R12) | 3.1 (R13) | 3.1 (R15) |
|---|---|---|---|---|---|
| faults, uncollapsed (collapsed) | 453,620 (283,493) | 474,910 (294,536) | 470,214 (293,132) | 471,782 (293,901) | 472,592 (294,033) |
| detected (DT), of which by the shift of a load | 425,992, 480 | 453,373, 465 | 448,940, 488 | 450,687, 489 | 451,335, 458 |
| ATPG-untestable (AU) | 13,264 | 7,003 | 6,755 | 6,535 | 6,736 |
| undetected (UD), of which possibly detected | 594, 497 | 698, 512 | 691, 525 | 704, 521 | 711, 515 |
| tied (TI), unused (UU), blocked (BL) | 9,131, 4,623, 16 | 9,131, 4,691, 14 | 9,131, 4,683, 14 | 9,131, 4,711, 14 | 9,131, 4,665, 14 |
| test coverage | 96.85% | 98.33% | 98.37% | 98.42% | 98.38% |
| fault coverage | 93.91% | 95.47% | 95.48% | 95.53% | 95.50% |
| patterns after the chain test | 1,212 | 1,256 | 1,236 | 1,287 | 1,145 |
| tester time at 25 MHz | 23.52 ms | 25.18 ms | 24.78 ms | 25.80 ms | 22.96 ms |
| masked unload bits | 517,376 | 533,088 | 527,200 | 552,064 | 481,152 |
| shift and capture power, typ | 43.9 and 45.9 mW (8 patterns) | 31.5 and 30.2 mW (8 patterns) | 31.7 and 31.2 mW (8 patterns) | 31.9 and 33.4 mW (8 patterns) | 31.9 and 28.9 mW (8 patterns) |

The registry's pattern generator (quaigh 0.0.6) does not build on this
machine, because its SAT solver binding clones the solver's source from a
code host, and the BENCH converter (nl2bench 0.13.0) reads only a netlist cut
to its combinational logic (run A0, runs/a0_tools.rst). The project's own
program therefore generates the patterns as well, by random patterns and a
deterministic search on the capture model. Transition-delay (at-speed)
faults, test compression and IDDQ are not done in this release.

## Sorata-FFT-2K release 1.0

Sorata-FFT-2K is the derivative for line cards that run only the 2048-point
profiles (Sorata-FFT Specification, section 14). It has release 3.1's
function restricted to that profile, with one 4096-point real transform a
slot, on twelve RM_IHPSG13_2P_512x32_c2_bm_bist banks and three
RM_IHPSG13_1P_512x32_c2_bm_bist tables, in an outline of its own. Its clocks,
ports, pin order and pitch, register map, window rules and stream protocol
are release 3.1's, so the same neighbor and driver serve both parts. An
accepted write of an odd octant word t is stored at table address t[9:1] and
an even word is dropped, CTRL.PROFILE reads 1, and the ID reads 0x5F0F1002.
Its sources are fft2k/rtl.patch and fft2k/bench.patch on the 3.1 patches
(fft2k/README.rst, fft2k/bench.rst), its layout flow/fft2k/, and its sign-off
configuration signoff/sorata_fft_2k.toml. The banks stand in two flanks of
three pairs around horizontal channels that open onto the logic field, with
the tables at the north of the field (runs/layout_t10.png, run T10). The 2K RTL was
frozen after the first full pass (runs T1 and T2, runs/fft2k_first_pass.rst),
and a later RTL change needs a reason from a report, a review or a failing
test.

The part is not signed off. In the whole sign-off of run T10, on the
sources with the three mends, every group passes and the mutant group
catches 26 of the 30 mutants of its draw "all" (86.7%, bar 85%), because
sign-off proves mutant 9 (the multiplier bit that `make fft2k-cmult-proof`
shows harmless) equivalent; the row of the mutant group in signoff/pending
then holds nothing, and the run ends SIGNOFF FAIL on that row. CI's
sign-off subset at commit b90507d failed on the row in the same way, while
a run of the mutant group alone on the same sources left mutant 9 a
survivor, 25 of 30 (83.3%). The proof took 18.0 s of CPU on a lightly
loaded machine and 19.5 s beside a running mutant group when run by hand,
and sign-off cuts every proof at 20 s of CPU, a limit that its patience
setting does not change, so whether it ends depends on the machine's load,
and with the row or without it some runs fail (runs/answer_release.rst,
section 5). The row therefore starts with 'tool:', `make fft2k-cmult-proof`
stands in for the proof, and CI runs the 2K groups of the sources without
the mutant group. A reason is shown for survivors 8 and 13 by proofs that
rest on stated assumptions, and for neither of 4 and 29, the lost resets of
the butterfly mode and of rd_addr (fft2k/bench.rst, section 6).

The table gives the 2K targets against the figures of run T10, the 2K layout with the three mends in R15's clean clone, with its patterns, power and trials made in the same clone (runs/answer_release.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS of signoff/sorata_fft_2k.toml, with --record and then --release | not signed off: the whole sign-off of T10 fails only the pending row of the mutant group, whose draw reaches 26 of 30 there and 25 of 30 in a run of the group alone (see above) | sign-off |
| dsp_clk setup, slow corner | 105.984 MHz, 0.28 ns uncertainty, 5% OCV | +0.620 ns slack | sign-off slack |
| hold, every corner | 0.05 ns uncertainty | +0.070 ns slack | sign-off slack |
| scan shift and capture | 25 MHz, tester budgets | +2.545 ns at slow | sign-off slack |
| port budgets | the full part's | sdc check passes | sign-off sdc |
| throughput | one 4096-point real transform a slot in at most 3,700 cycles | 3,676 cycles | bench, 2K workload |
| die | at most 6.1 mm2, 52% utilization, 1.6:1, long edge south | 3,084.5 x 1,939.1 um, 5.981 mm2, 52.2% | sign-off placement and goals |
| cells after synthesis | under 64,000, against an estimate of about 56,000 | 56,565 in sign-off's count (56,580 in synthesis's), 67,258 in the final netlist (macros aside) | sign-off size |
| static IR drop, each VDD | 1.6% at the peak window's power | 0.65% VDD_SW, 0.05% VDD_AON, 0.78% VSS | sign-off ir |
| peak window power | at most 179.0 mW, beside release 3.1's 173.82 mW | 142.75 mW | sign-off power and goals |
| energy per symbol | reported | at most 9.90 uJ (peak window power over two slots), against 23.8 uJ for 3.1 | from the two figures above |
| VDD_SW off, bus idle | at most 0.50 mW at typ | 0.327 mW | shelf power |
| VDD_SW off, STATUS read every 16 hclk | at most 0.55 mW at typ | 0.335 mW | shelf power |
| VDD_SW off, dsp_clk stopped | reported | 0.231 mW | shelf power |
| SW powered, transform disabled | at most 6.0 mW at typ | 4.263 mW | shelf power |
| function | every 2K bench run on the RTL and the final netlist | 16 of 16 bench items and 24 of 24 netlist items pass | sign-off bench and gatesim |
| side-by-side run | equal to release 3.1 in the 2048-point profile | 5,632 output beats and 153 register reads equal over 93,780 cycles, and the run with one odd twiddle word changed differs | `make fft2k-side-by-side` |
| power-off simulation | no output or AON register unknown with SW unknown, then bit-exact | passes on the final netlist, clamp test bits at test_mode 0 | own checks |
| memory BIST | all 15 macros at once over 512 words, seeing a stuck cell in each | passes on the final netlist, and the stuck cell of each macro is reported | sign-off gatesim, bench |
| read capture | no cell between a DOUT pin and its register | 480 of 480 read data pins drive their register alone | `make fft2k-read-capture-check` |
| SRAM clock advance | at least 0.7 ns slow, 0.3 ns fast | 1.107 ns slow (bank 2), 0.466 ns fast (bank 9) | clock report |
| stuck-at test coverage, scan alone | at least 98.0% of the final netlist | 98.33% (fault coverage 95.44%) | `make fft2k-test` |
| scan patterns | STIL, pattern bench on every pattern and at least 32 serially | 1,261 patterns, 0 mismatches in parallel and on 32 serially | netlist pattern bench |
| tester time | reported, at 25 MHz | 621,893 cycles, 24.88 ms | fault simulation's report |
| test power | below the 2K peak window | 30.1 mW in shift, 31.7 mW in capture at typ | test power |
| mutants | sign-off's mutant group, every survivor with a better test or a shown reason | 26 of 30 (86.7%) in T10's whole sign-off, where sign-off proves mutant 9 equivalent, and 25 of 30 (83.3%, bar 85%) where its proof is cut at sign-off's CPU limit; CI leaves the group out (tool row in signoff/pending); survivor 9 shown harmless by a committed proof, in CI, survivors 8 and 13 by proofs that rest on stated assumptions; 4 and 29 without a shown reason | sign-off mutants, fft2k/bench.rst |

The stuck-at figures of the 2K final netlist are given in the table, from the
project's fault simulation under release 3.1's protocol.

| Figure | 2K (T3) | 2K (T4) | 2K (T7) | 2K (T10) |
|---|---|---|---|---|
| faults, uncollapsed (collapsed) | 462,468 (289,112) | 462,106 (288,788) | 464,328 (288,906) | 465,510 (289,751) |
| detected (DT), of which by the shift of a load | 441,437, 507 | 440,999, 474 | 443,422, 500 | 444,280, 476 |
| ATPG-untestable (AU) | 6,546 | 6,740 | 6,543 | 6,763 |
| undetected (UD), of which possibly detected | 766, 550 | 660, 553 | 676, 549 | 768, 551 |
| tied (TI), unused (UU), blocked (BL) | 9,044, 4,653, 22 | 9,044, 4,645, 18 | 9,044, 4,625, 18 | 9,044, 4,637, 18 |
| test coverage | 98.37% | 98.35% | 98.40% | 98.33% |
| fault coverage | 95.45% | 95.43% | 95.50% | 95.44% |
| patterns after the chain test | 1,098 | 1,082 | 1,340 | 1,261 |
| tester time at 25 MHz | 21.67 ms | 21.35 ms | 26.43 ms | 24.88 ms |
| masked unload bits | 462,208 | 453,984 | 571,584 | 541,216 |
| shift and capture power, typ | 30.3 and 25.7 mW (8 patterns, H2) | 30.6 and 26.7 mW (8 patterns) | 30.2 and 28.8 mW (8 patterns) | 30.1 and 31.7 mW (8 patterns) |

The fault verdict check of the 2K final netlist (`make fft2k-fault-check`,
100 faults of each kind as in run A3) was started twice on T3's netlist
and did not finish in the session, since each capture fault takes five to
ten minutes on a shared machine (runs/fft2k_release.rst, section 6). It was
not run on T4's, T7's or T10's netlist, so no verdict of the 2K fault list is reported.

## Releases

The releases are given in the table. Each was built from a clean clone of
its source commit by the first make target, with `SIGNOFF_ARGS=--record`,
and judged by the second. In R9's clean clone of 0db03f4 the final DEF files
of releases 1.0 to 3.0, and of 3.1 before the mend, were rebuilt
byte-identical to their release runs, and release 3.0 was signed off again
there (run R10). In the clean clones of R12, R13 and R15 release 1.0's DEF rebuilt equal to
L5's. The repository carries no tags, so a release is
named by that commit and by the sha256 of its final DEF, which identifies
the layout. The digests are those of the final DEFs that were rebuilt in the
clean clone of commit d655cad (runs R3 and R4), which the run records give
as byte-identical to those of the release runs. The release runs of 1.0 and
1.1 ran on the same builds from the commits that recorded their figures
(ddfdace and cfba242).

| Release | Run | Source commit | Make targets | Final DEF, sha256 |
|---|---|---|---|---|
| 1.0 | L5 | 5c81caf | `make signoff`, `make release` | `ec790156684e8c1559a9255c42172397176b911cdad544386c03f899410110d3` |
| 1.1 | E2 | 2570bb8 | `make eco`, `make eco-release` | `4d76971b53ebc36be442c1af021154e95aff7e71df2ef12952b4e124e7b05250` |
| 2.0 | R1 | 5f0b502 | `make r20`, `make r20-release` | `57a908a8d38663d1b8c159a233a093615dee69db6e523b660a42082ee5012283` |
| 2.1 | R2 | 146ac63 | `make r21`, `make r21-release` | `d01a2993ad2a17d6cb681f873e0acb77fdcafff1d5508d71036454ebc6e0afb5` |
| 3.0 | R3 | d655cad | `make r30`, `make r30-release` | `981723773451336338f91e089356cfc7e0c82560295526261ce8db426e111fff` |
| 3.1 | R15 | b90507d | `make r31`, `make r31-release`; `make r31-test`, `make handoff` | `b6ff3e5280d8f5d545e12569392948b5de92799c31ee6ddaaf864f1129fa6443` |
| 2K 1.0 | T10 (not signed off) | b90507d | `make fft2k`, `make fft2k-release`; `make fft2k-test`, `make fft2k-handoff` | `765a781012cb7dcb6d4081f8de8bcfcf199cdf51a6e8e3d690bce42d6262107d` |

Release 3.1 and the 2K part were laid out again with the answer mend.
With the sequencer and handshake mends, release 3.1 was run R13 and the 2K
part run T7 (commit fef3bf9, final DEFs
`7c0431e416ec651b11f21c5f29f24f65c7e211b2c519e8408d2b8e2c6f7163e5` and
`6421d758ba8014bd3c36abc812f1223f94ea1351df20deb12e9b479ea44ea23d`); with
the sequencer mend alone, release 3.1 was run R12 and the 2K part run
T4 (commit 002bf04, final DEFs
`041b6bce70ccc162146745a66ff1a477fcbd305931ca4a63d8fdd03e4634161f` and
`69d28066cb0952f80f0aa0bfbfbbeab6579b25db601de2189d4f10ca4777b8eb`); before
both mends, release 3.1 was runs R5, R9 and R11 (commits f6b12ff, 0db03f4
and 19ff5f1, final DEF `0bd978f74d9c4801b1384850c4343660a34c795fea87b098218bc95aa5dbf27d`)
and the 2K part run T3 (commit 8e0e7e1, final DEF
`3014c16f96e49910dba76c11c3eb4c3973dec76a270976dc5be5650257f969ab`). Those
layouts are made at those commits; no script or patch of an earlier ECO or
metal change is applied to the new layouts, and the trials in metal run on
a copy of each as before. The 2K flow gained density caps at its channels'
mouths, a scan stitch that keeps a synchronizer's first stage off the
chain ends also when its data is a tied net, and a repair that keeps its
buffers (runs/handshake_release.rst, section 3), and its mouth caps now
reach 30 um beyond each channel (runs/answer_release.rst, section 3).
Release 3.1's flow works as before, with the number of its rib mouths' caps
a setting; both flows build the scan_en level that joins more than eight
tops in the AON strip, and move the AHB registers' resets onto hresetn's
own net where synthesis feeds them through cells of its own. Release 1.0's
DEF rebuilt equal with both steps, and the 2K DEF was the same before and
after the reset step.

Release 3.1 is release 3.0 with the sequencer, handshake and answer mends
(r31/mend.patch, r31/handshake.patch, r31/answer.patch, r31/README.rst,
section 7) and test logic for the scan patterns (the
Sorata-FFT Specification, section 13): every macro's enables held at 0 under
test_mode, every untied macro input pin observed through XOR trees into
observation flops behind gates that only test_mode opens, clamp test bits,
and the AON terms that test_mode masks observed. Its ID reads 0x5F0F3101 with
the revision field still on tie pairs, and apart from the mend its
function, ports, pins, pin order and outline are release 3.0's. Its sources are r31/rtl.patch,
the three mend patches and r31/bench.patch on the 3.0 patches (r31/README.rst, r31/bench.rst), its
layout flow/r31/, its constraints constraints/r31/, and its fault simulation
dft/. The review findings Q1 to Q8 of its plan and D1 to D9 of its test
section are in doc/design_review.rst.

Release 3.0 gates the dsp_clk tree at its root in the AON strip and balances
a short always-clocked branch for the stream stop against it, gates the hclk
registers of AON by group, each bank's read and write side, the tables and
every other SW unit while the engine is idle, and puts every spare flop behind
a gate whose enable is a tie pair, low in the base (Sorata-FFT Release 3.0
Plan; Sorata-FFT Specification, section 10). No port or register changes, the
ID reads 0x5F0F3001, and ports, pins, pin order and outline are release 1.0's,
which the frozen table of its sign-off checks. The review findings P1 to P5 of
the plan and G1 to G10 of the specification are in doc/design_review.rst with
their covering runs. Its sources are r30/rtl.patch and r30/bench.patch on the
2.1 patches, and its layout flow/r30/. The bench checks of 3.0 and the bad RTL
patches that each must fail are described in r30/bench.rst, the trials in
metal (a spare flop put into the root gate's enable by a Metal2 change, every
revision bit and every tie pair switched on Metal2) in runs/r30_trials.rst.

Release 2.1 (run R2) is a metal-only ECO on release 2.0 that lets dsp_clk
stop at any time during a command. It was signed off again in R3's clean
clone as run R4 (`make r21 SIGNOFF_ARGS=--record`, SIGNOFF PASS, 30 passed,
own checks passing, and `make r21-release`, also SIGNOFF PASS, 31 passed),
with the final layouts of 2.0 and 2.1 byte-identical to those of runs R1 and
R2. Release 2.0 (run R1) is release 1.1 with spare cells and a
metal-programmable ID revision. Release
1.1 (run E2) is release 1.0 with one functional ECO in the crossing between
SW and AON, and release 1.0 is run L5. In the clean clone of run R3 the final
layouts of releases 1.0, 1.1 and 2.0 rebuilt byte-identical to those of their
release runs. runs/r21_release.rst, runs/r20_release.rst,
runs/eco_release.rst and runs/l5_release.rst hold their records.

## Hand-off views

`make handoff` writes the views below into `build/handoff/` from the final
layout of release 3.1, after `make r31`, and then checks them against it
(`HANDOFF_RESULTS` set to `build/results/ihp-sg13g2/sorata_fft/r30`, `.../r21`,
`.../r20`, `.../eco` or `.../base`, with `HANDOFF_SDC` set to `constraints/r30` or
`constraints`, gives those of the earlier releases). doc/integration.rst
describes them. For run R15 `make handoff` wrote every view and checked them,
and its STIL view equals the one that `make r31-test` wrote there.

| View | Files |
|---|---|
| GDS | gds/sorata_fft.gds |
| LEF abstract | lef/sorata_fft.lef: signal pins in pin order on the south edge, VDD_SW, VDD_AON and VSS on TopMetal2, obstructions on every layer used |
| Liberty | lib/sorata_fft_MODE_CORNER.lib for the power states func and swoff at slow, typ and fast, with pg_pins and related supplies taken from the layout |
| Netlist | verilog/sorata_fft.v, and verilog/sorata_fft_pg.v with supply ports |
| SPEF | spef/sorata_fft_CORNER.spef, one for each corner |
| SDC | constraints/func.sdc, swoff.sdc, shift.sdc and capture.sdc, with the port budgets |
| UPF | upf/sorata_fft.upf |
| Pin order | sorata_fft_pins.csv, generated from the layout |
| Scan chains | sorata_fft_scan_chains.txt: each chain's scan-in and scan-out port, clock, length and flop order, traced from the final netlist and checked against it |
| Scan patterns | sorata_fft_patterns.stil: STIL (IEEE 1450) of the stuck-at patterns generated from the final netlist, the chain test first, unknown bits masked |

## Closed and open

Closed with the sequencer mend, in release 3.1 and Sorata-FFT-2K 1.0 (runs
R12 and T4, runs/mend_release.rst):

- POWER.ON = 0 written in UP before pwr_good has risen ends in OFF with
  STATUS.FAULT at 0, since the fault flop stays armed in DOWN only when DOWN
  is entered from ON.
- TW_LOADED, CMD_REFUSED and CMD_LOST read 0 in every STATUS read that shows
  ON after a power-up, and TW_LOADED in every read that shows FAULT = 1,
  since they are cleared at the edge that enters ON or FAULT.
- After both resets sw_clk has no edge once the root gate has been seen
  closed, with dsp_clk stopped or slow, since the request after hresetn
  waits for the gate's answer or for the stop timeout.
- Each fault has a check of the project's bench (the sequencer check in the
  power run of both parts) that fails without r31/mend.patch (`make
  r31-sequencer-bad`, `make fft2k-sequencer-bad`, both in CI) and passes
  with it. Both parts were laid out again, release 3.1 was signed off again
  (SIGNOFF PASS with `--record` and with `--release`) and the 2K part's
  sign-off ended SIGNOFF OPEN on the mutant group alone, as before.

Closed with the handshake mend, in release 3.1 and Sorata-FFT-2K 1.0 (runs
R13 and T7, runs/handshake_release.rst):

- A dsp_rst_n released at any time in ON, with dsp_clk stopped at any point
  after it, no longer lets a request that the dsp_rst_n took again act after
  the power-down: a request that the sequencer withdraws while its answer is
  not seen is cleared from its dsp_clk synchronizer at once
  (r31/handshake.patch, r31/README.rst, section 7), so sw_clk has no edge
  in OFF, nor in WAIT_OFF once the gate has been seen closed, and no clamp
  opens again after ON, at any dsp_clk period. The bench's dsp_rst_n stop
  check (dsp_clk stopped after each of the first six edges after the
  release, a power-down while it is stopped, and a restart in DOWN, WAIT_OFF
  and OFF) fails on both parts without the patch (`make r31-handshake-bad`,
  `make fft2k-handshake-bad`, both in CI) and passes with it, and every bench
  run of both parts passes. An answered request is withdrawn through its
  synchronizer as before, so no timing of a power-down, hresetn or
  dsp_rst_n changed.
- Both parts were laid out again with it. Release 3.1 is signed off again
  (run R13: SIGNOFF PASS with `--record` and with `--release`, every own
  check passing); the 2K part passes every group but the mutant group,
  whose figure depends on the run (above).

Closed with the answer mend, in release 3.1 and Sorata-FFT-2K 1.0 (runs
R15 and T10, runs/answer_release.rst):

- After a dsp_rst_n release in ON, a power-down whose hclk edge leaves ON
  while the stream stop's answer is still crossing to hclk no longer closes
  the root gate under open handshake clamps, nor leaves a clamp open in
  WAIT_OFF or OFF when dsp_clk stops: two hclk flops (open_check) hold the
  request on the edge that leaves ON with the clamps seen closed and on the
  next two, so DOWN is left only on a sample taken after ON was left, or
  at the stop timeout, and the handshake clamps reach the sequencer through
  a synchronizer of their own (r31/answer.patch, r31/README.rst, section
  7). A power-down during dsp_rst_n now drops pwr_req at hclk edge 5, within
  release 3.0's rule of 9.
- The bench's answer check (80 points: the edge that leaves ON from 2 ns
  before to 40 ns after the fifth dsp_clk edge after the release, with
  dsp_clk running or stopped after its edge 4, 5 or 6 and started again in
  OFF, DOWN or WAIT_OFF, and a load switch that drops pwr_good 5 ns after
  pwr_req) fails on both parts without the patch (`make r31-answer-bad`,
  `make fft2k-answer-bad`, both in CI) and passes with it, and every bench
  run of both parts passes.
- The earlier weakness in which the two clamp flops resolve apart where
  open_cancel's clear meets a dsp_clk edge is now seen by the sequencer
  through that synchronizer, which holds DOWN until the clamps close; no
  test drives the sampling case itself.
- Both parts were laid out again. Release 3.1 is signed off again (run R15:
  SIGNOFF PASS with `--record` and with `--release`, every own check
  passing, release 3.0's RTL with the mends equivalent to its netlist); the
  2K part passes every group but the mutant group (above).

Closed in release 3.1:

- Scan patterns at 98.38% stuck-at test coverage of the final netlist (target
  98.0%), 1,145 patterns and 22.96 ms at 25 MHz, delivered as a STIL view of
  `make handoff`, and the netlist pattern bench passes on every pattern (run
  R15; 98.42% on R13, 98.37% on R12, 98.33% on R9); the baseline on release
  3.0 is 96.85% (run A3).
- The test logic costs 2,082 instances after synthesis (55,246 to 57,328
  before the mends; 57,357 with the sequencer mend, 57,787 with the
  handshake mend and 57,330 with all three, in sign-off's count), under the
  ceiling of 64,000, and the peak window power stays at 173.82 mW (R15), the
  shelf and idle figures within their targets.
- The SRAM clock advance: the clock report had timed the tree without the
  extracted wires, since its session never gave the extraction to the timer.
  With the wires the least advance of release 3.1 is 0.935 ns slow and
  0.410 ns fast (bank 6, R15; 1.029 and 0.453 ns at bank 11 on R13, 0.941
  and 0.423 ns at bank 10 on R12, 0.941 and 0.400 ns at bank 8 on R9)
  against 0.7 and 0.3 ns, and every own check passes on run R15. Releases 1.0 to 2.1 keep at least 0.993 ns slow and 0.429 ns
  fast, measured again with the wires on R9's rebuilt layouts.
- Release 3.0 signed off again from R9's clean clone (run R10): its final
  DEF equals R3's, the sign-off with `--record` and `make r30-release` end
  SIGNOFF PASS with R3's figures, and every own check passes.
- The fault verdicts of the project's fault simulation equal the netlist
  simulation's on release 3.0's final netlist: 300 of 300 faults, 100 of
  each kind, agree (run A3, `make fault-check`, 3 hours 58 minutes). The three
  SCE faults on which run A1's check failed are now credited to the shift of
  a load.
- The 3.0 layout's weaknesses, measured on R5's layout (runs/r31_release.rst,
  section 6), which R9 rebuilt byte-identical: slot_transmit's worst stage
  from 1.11 ns to 0.41 ns of slew, no clock gate with a private repeater (16
  in R3), scan_en 6 levels (9), the free branch's routed balance within
  0.07 ns of the mean. These were not measured again on R12's, R13's or
  R15's layout.
- The integration notes' outline, main figures and throughput figures are
  R15's, their other layout figures R5's, each named with its run, and the
  repository's releases are named by commit and DEF digest in the table
  above.

Open, and weaknesses known:

- The mutant draws of the mended 3.1 sources pass their bars (26 of 30 in
  "all", 16 of 20 in "control", runs R12, R13 and R15), and none of R15's
  eight survivors (4, 9, 13 and 29; 98, 106, 107 and 112) has a reason
  shown by a committed check on the 3.1 sources. In the draw before the mend the control mutants
  98 and 107 survived, and an earlier claim of property checks and a
  side-by-side run for them, whose scripts were never committed, is
  withdrawn (r31/bench.rst, section 7).
- A dsp_rst_n of the shortest length closes the clamps for about 123 ns.
  With hclk slower than about 8 MHz no hclk edge may fall in that time, so
  ON can be left on a sample of the open clamps taken before the reset, and
  neither the answer mend's check nor open_cancel starts; a request that
  crossed before ON was left could then open the clamps after DOWN was left
  on a later sample of 0. This follows from reasoning on the RTL, at an
  hclk far below its rated 50 MHz; no test drives it.
- The mirrors and counters are cleared one hclk edge after the entry into
  UP, so a STATUS or counter read in the first cycle of UP can still show
  the values of the last run. No rule in the interface states that edge,
  and it was left as it is.
- After hresetn with dsp_clk running PSTATE now reaches OFF at about the
  tenth hclk edge instead of the fifth, because the root gate opens and
  closes once (runs/mend_release.rst, section 1).
- Every clock report in the records before commit ab888f2 timed the tree
  without wires, so their SRAM advance figures are low; those of releases 1.0
  to 3.1 were measured again (above), the others were not.
- R15 and T10 were made in one clean clone at commit b90507d, after two
  starts that stopped (runs/answer_release.rst, section 2). The later
  commits change documents, the pending row's text and the 2K part of CI;
  no run was repeated from a checkout of the last commit.
- On R15's layout 22 read data pins (19 of bank 4, one each of banks 6
  and 10 and of twiddle table 0) reach their capture register through a
  buffer that repair added, against the rule that nothing sits between a
  macro's DOUT and its register (two on R13's layout, one on R12's, 37 on
  R5's, where the registers lay up to 640 um from their pins inside each
  wrapper's fence). The cause of the rise on bank 4 was not traced.
- Release 3.1's flow keeps release 3.0's scan stitch, whose test of a
  synchronizer's first stage misses one whose data is a tied net; the 2K
  flow adds a test by name (runs/handshake_release.rst, section 3). No
  chain of R15 ends on a first stage, which sign-off's crossings group
  checks, but a later 3.1 layout could.
- Synthesis of 3.1 with the handshake mend gave 430 cells more than with
  the sequencer mend alone, and with the answer mend 457 fewer than with
  the handshake mend, though it adds four flops and a few gates; neither
  change was traced (r31/README.rst, section 6, gives the first).
- The coverage margin is 0.38 points (R15). About 2,700 faults lie in logic that no
  input sensitizes in the stream converters and the datapath, and 360 tree
  nodes that join complementary BIST data pins stay at 1. No fault is
  credited to the memory BIST.
- The shift grading selects its faults by a static rule and loads only the
  first 32 patterns serially, so a fault whose shift effect needs an X path,
  or a later pattern, stays AU or UD. The fault verdict check runs the
  undetected faults serially only up to pattern 15, the last that the shift
  grading credits on release 3.0, and it has a result for release 3.0's
  netlist alone. On release 3.1's final netlist before the mend (R9) it was
  started with 100 faults of each kind, ran its chain test and 95 of its 201
  capture and undetected rows in 4 h 43 min on a shared machine, and was
  stopped there to leave the cores to the closing runs, so it gives no
  verdict (runs/fft2k_release.rst, section 6). It was not run on R12's,
  R13's or R15's netlist.
- The registry's pattern generator does not build here, so its figure is no
  cross-check of the project's; the BENCH converter serves only a netlist cut
  to its logic.
- The post-route repair's SRAM advance step would put delay cells before the
  earliest launch registers of a macro short of the advance; no flow run has
  needed it, and its mending path ran only in a trial session.
- On R5's layout the west corridor beside bank 1 was the tightest
  global-routing area (111% guide usage, no edge over capacity), and chain
  14's longest hop grew to 611 um; neither cause was traced, and neither was
  measured again on R12's, R13's or R15's layout.
- Setup slack is +0.359 ns (R15) against +0.830 ns in release 3.0 (+0.420
  ns on R13's layout, +0.774 ns on R12's, +0.613 ns on R5's).
- The kit's density rules and metal fill are not done. The kit's extra DRC
  rules pass on 3.1 (run R15, `make r31-drc-extra`).
- The bench runs take 71 s together in sign-off's simulator in R15 (58 s in
  R13, before the answer check), over the 40 s guide.
- The instance count misses the estimate of about 32,000 (see above).
- Transition-delay faults, compression and IDDQ are not done.
- Flow scripts copied from frozen 3.0 scripts (free_branch.tcl, clock_entry.tcl,
  eco.tcl) repeat their procedures, because the frozen files must stay
  byte-identical.

Closed in Sorata-FFT-2K 1.0:

- The part is laid out from its netlist to GDS in an outline of 5.981 mm2
  (goal at most 6.1 mm2) with the banks in two flanks, and every sign-off
  group but the mutant group passes on its final layout (run T10, as in T2
  to T7 before the answer mend): setup +0.620 ns, hold +0.070 ns, 3,676
  cycles a slot (goal 3,700), 142.75 mW in the peak window, IR drop at most
  0.78%, DRC and LVS.
- Every own check of release 3.1 passes on the 2K layout, the SRAM clock
  advance at least 1.107 ns slow and 0.466 ns fast (K5).
- The read capture registers stand at their DOUT pins (53.7 um away at
  most on T1's layout), with no cell between on T10's, which `make fft2k-read-capture-check` holds
  and its bad run shows failing (in release 3.1 the same check fails on 22
  pins, which stay listed above).
- The side-by-side run with release 3.1 gives equal output beats at equal
  cycles and equal register reads, and fails with one odd twiddle word
  changed (K2, K4, K8).
- 98.33% stuck-at test coverage by scan alone on the final netlist, 1,261
  patterns in 24.88 ms, the pattern bench passing on every pattern (T10).
- The review rows K1 to K8 have their covering runs in doc/design_review.rst.

Open in Sorata-FFT-2K 1.0:

- Not signed off: the mutant group catches 26 of 30 of its draw "all" in
  T10's whole sign-off and in CI's subset at b90507d, where sign-off proves
  mutant 9 equivalent, and 25 of 30 (83.3%, bar 85%) in a run of the group
  alone, where the proof is cut at sign-off's CPU limit of 20 s (18.0 to
  19.5 s of CPU by hand). The row in signoff/pending, which now starts with
  'tool:', fails the whole sign-off whenever the proof ends, and without it
  the sign-off fails whenever it does not, so neither `make fft2k` nor
  `make fft2k-release` can be relied on to pass. CI runs the 2K groups of
  the sources without the mutant group, with `make fft2k-cmult-proof` in
  its place. Of the survivors, 9 is shown harmless by `make
  fft2k-cmult-proof`, 8 by `make fft2k-slot-gate-proof` and 13 by `make
  fft2k-seq-gate-proof`, the last two on assumptions that they state and do
  not prove, and 4 and 29 have no shown reason (fft2k/bench.rst, section 6).
  No better test was added: 8 and 13 change only a gated clock's activity,
  which the bench may not probe inside the design, and 4 and 29 lose the
  reset of pipeline registers that are loaded before any use.
- The fault verdict check of the 2K final netlist did not finish on T3's
  netlist and was not run on T4's, T7's or T10's (above).
- The 2K bench runs take 50 s together in sign-off's simulator in T10, over
  the 40 s guide.
- The shelf figures moved from T7 to T10 (0.029 to 0.032 mW lower with
  VDD_SW off, 0.035 mW lower powered and idle), and release 3.1's from R13
  to R15 (0.017 to 0.019 mW lower with VDD_SW off, 0.30 mW higher powered
  and idle); the changes were not broken down.
- The 2K flow keeps repair's buffers after the clock tree (SKIP_BUFFER_REMOVAL),
  because the repair that removed them left a pin on a destroyed net; the
  cause inside the repair was not traced (runs/handshake_release.rst,
  section 3).
- The kit's density rules and metal fill were not run on the 2K layout.
  Its extra DRC rules pass on T10's layout (`make fft2k-drc-extra`,
  4,102 s on a loaded machine).
- The tables' row and the converters were placed by the placer inside the
  field, without regions of their own; channel 1 west's mouth is the most
  crowded place (97% of one layer's tracks in its busiest 20 um on T1's
  layout, 86% on T4's); T5 stopped at global routing there, and with the
  mouths' density caps of T6 and T7 the router's tightest area moved to the
  east flank (115% at global routing in T6); T8 stopped at global routing
  beside bank 7's corner at channel 1 east's mouth, which the caps' skirt
  mends in T9 and T10, and the crowding there was not measured again.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file, top `sorata_fft` |
| tb/ | self-checking top-level testbench (twelve runs with the bench patches) and the SRAM models |
| model/ | bit-exact reference model, schedule check, vector generator |
| tests/ | generated vectors (tests/cases), unit tests, netlist-level testbenches, SRAM lockstep bench, scan view test, the side-by-side run of Sorata-FFT-2K against release 3.1 (tests/side_by_side) |
| constraints/ | SDC of the modes func, swoff, shift and capture, and those of release 3.0 in constraints/r30 |
| upf/ | power intent |
| flow/ | floorplan, macro and pin placement, power grid, scan, clock tree and routing hooks of release 1.0, of releases 2.0 to 3.1 in flow/r20, flow/r21, flow/r30 and flow/r31, and of Sorata-FFT-2K in flow/fft2k |
| scripts/ | the project's own checks of what sign-off does not measure |
| signoff/ | sign-off configurations of every release, the specification's limits, crossings, the ECO's frozen table |
| eco/, r20/, r21/, r30/, r31/ | releases 1.1, 2.0, 2.1, 3.0 and 3.1 as patches on the sources of the release before, with their edit lists, trials and bad RTL patches |
| fft2k/ | Sorata-FFT-2K release 1.0 as RTL and bench patches on the 3.1 sources, with its bad patches and records |
| doc/ | specification, interface, release plans, review table, integration notes |
| runs/ | table of runs, run records and layout pictures |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the synthesis, layout, simulation and equivalence tools that
tools/README.rst lists with their versions and steps. OpenROAD-flow-scripts and
the IHP SG13G2 PDK must be installed (`$FLOW_HOME`, `$PDK_ROOT`), with Verilator,
Yosys, OpenROAD and KLayout.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's schedule check, the document check, the unit benches, the
SRAM lockstep bench and its wrong-model check, the ECO's bench sweeps on both
RTLs, the clock stop sweep on the 2.0 RTL (which must fail) and every bench run
on the 2.1 RTL, and for release 3.0 every bench run, the bad RTL patches (each
must fail its check) and the 3.0 bench on the 2.1 RTL. For release 3.1 it runs
every bench run on the 3.1 RTL, the bench's sequencer check on the 3.1 and
2K RTL without the mend (`make r31-sequencer-bad`, `make
fft2k-sequencer-bad`, which must fail with each fault) and without the
handshake mend (`make r31-handshake-bad`, `make fft2k-handshake-bad`) and
without the answer mend (`make r31-answer-bad`, `make fft2k-answer-bad`),
the sign-off groups lock, design, bench, coverage and mutants, and the bad-input checks of the fault simulation (`make
dft-check`, on a small netlist) and of the netlist pattern bench (`make
pattern-bench-small-bad`). For Sorata-FFT-2K (`make fft2k-ci`) it runs every
2K bench run and the bad patches that each must fail, the 2K unit benches and
their bad patches, the side-by-side run against release 3.1 and its bad
input, the test logic check on its bad patches, the sign-off groups lock,
design, bench and coverage without the mutant group, whose verdict depends
on the machine's load (signoff/pending), with `make fft2k-cmult-proof` in
its place, and
synthesis and the flow through placement with the floorplan check and its
bad run, equivalence of the placed netlist with the RTL and the early
sign-off run. Release 3.1's synthesis, flow through placement and test logic
bad patches moved out of CI when the 2K flow joined it, to keep CI near its
aim, and run by `make r31-ci`. The fault simulation of a final netlist (about
20 minutes), the pattern bench on it (about 5 minutes) and the fault verdict
check (several hours on a shared machine) run outside CI, by `make r31-test`,
`make fft2k-test`, `make fault-check` and `make fft2k-fault-check`. A
Rehearsals of `.ci/run` from a clean clone, with an empty HOME and only the
system folders on PATH, ran on a machine loaded with the closing runs. At
commit fef3bf9 every step passed up to the 2K sign-off subset, which failed
on the mutant row that that commit had removed (57 minutes 42 seconds to
that point); at commit cc462e7, which restores the row, `make fft2k-ci
fft2k-sequencer-bad fft2k-handshake-bad`, every step from that one on,
passed in the same clone in 27 minutes 24 seconds. A whole rehearsal from
a clean clone of commit 1ae1793, with no other run on the machine, passed
in 38 minutes 56 seconds, over CI's 20-minute aim; the later commits change
only the README. CI passed at the landing of ffdd836 in 1,843 seconds and
failed at b90507d after 1,812 seconds on the 2K mutant row (Sorata-FFT-2K
release 1.0, above), which led to the 2K part of CI named here. A whole
rehearsal from a clean clone of commit 630a8d5, with an empty HOME and the
system PATH, passed in 38 minutes 35 seconds with no other run on the
machine; the later commits change only documents. The lock group is not applicable in a clone with no lock
folder beside it.

`make fft2k` synthesizes the 2K part, lays it out, runs the whole sign-off of
signoff/sorata_fft_2k.toml and then the project's own checks of the 2K
layout (`make fft2k-checks`: scan shift, power-off, reset and clock
simulations and reports, TopMetal2 spacing, the floorplan, read capture,
spare, region and utilization checks), and `make fft2k-release` runs its
release bars. `make fft2k-test` runs the fault simulation of the 2K final
netlist, holds its test coverage to 98.0% and runs the netlist pattern bench;
`make fft2k-handoff`, `make fft2k-shelf-power`, `make fft2k-test-power`,
`make fft2k-trials` and `make fft2k-drc-extra` do for the 2K part what the
targets below do for release 3.1. `make fft2k-side-by-side` compares the 2K
part with release 3.1 on the same stimulus, and `make fft2k-cmult-proof`,
`make fft2k-slot-gate-proof` and `make fft2k-seq-gate-proof` are the proofs
for the mutant survivors (fft2k/bench.rst, section 6).

`make r31` builds release 1.0 if its layout is missing, then the 3.1 sources,
netlist and layout, runs the whole sign-off of release 3.1 and then the
project's own checks, and `make r31-release` runs its release bars; `make
r31-test` runs the fault simulation of 3.1's final netlist, holds its test
coverage to 98.0% and runs the netlist pattern bench, and `make fault-check`
draws a sample of faults and compares their verdicts with the netlist
simulation. `make r30` builds release 1.0 if its layout is missing, then the 3.0 sources,
netlist and layout, runs the whole sign-off of release 3.0 and then the
project's own checks (scan shift, power-off, reset and clock simulations and
reports, TopMetal2 spacing); `SIGNOFF_ARGS=--record` records its figures in
runs/signoff.csv, and `make r30-release` runs the release bars. `make signoff`,
`make eco`, `make r20` and `make r21` do the same for releases 1.0, 1.1, 2.0
and 2.1 (run `make eco` before `make r20`, since its rebuild of release 1.0
clears every layout variant), each with its own release target. `make
r30-trials` runs the trials in metal on the 3.0 layout (`make r31-trials` on
the 3.1 layout), `make handoff` writes
the hand-off views, `make shelf-power` measures the shelf power of a layout
and `make peak-breakdown` breaks a sign-off run's peak window down by unit and
clock branch, and `make r31-drc-extra` runs the kit's extra DRC rules (about
an hour on a shared machine; `drc-extra`, `eco-drc-extra`, `r20-drc-extra`,
`r21-drc-extra` and `r30-drc-extra` on the earlier releases).
