# Sorata-FFT

Sorata-FFT is the DMT transform engine of one VDSL2 line. Per symbol of 26,496
dsp_clk cycles it computes one 8192-point real FFT (receive) and one 8192-point
real IFFT (transmit), each as a 4096-point complex transform in radix-4 passes
plus a split pass, on words of two 13-bit mantissas that share a 5-bit exponent.
The block is flat, in IHP SG13G2 at 105.984 MHz, with twelve two-port and three
single-port 1024x32 SRAMs. The datapath and all SRAMs are on the switched supply
VDD_SW, and a strip along the south edge holds the AHB-Lite registers, the power
sequencer and the output clamps on VDD_AON.

The current release is 3.1, a new base with the function of release 3.0
whose test logic lets scan patterns reach the logic in front of the SRAMs
and the power-off clamps, and whose hand-off gains the stuck-at patterns as
a STIL view. Its figures come from run R9, a clean clone of commit 0db03f4
in which the final layouts of every release were rebuilt byte-identical to
those of their release runs (release 3.1's is that of run R5, DEF sha256
0bd978f7...): `make r31 SIGNOFF_ARGS=--record`, `make r31-release`, `make
r31-test`, `make handoff` and `make shelf-power`. Release 3.0 was signed off
again in the same clone (run R10). The commits after 0db03f4 change CI and
documents only. runs/r31_release.rst is the record.

![Release 3.1 (runs R5 and R9): clock gates and their branches, the always-clocked branch in green, bank and table gates in yellow, other SW gates in cyan, AON gates in magenta, spare gates in red](runs/layout_r31.png)

## Targets and measured results

The table gives each target of the requirements and of release 3.1 against
the figure measured on run R9, whose final DEF is that of run R5
(runs/README.rst lists every run).

| Target | Required | Measured | Source |
|---|---|---|---|
| dsp_clk setup, slow corner | 105.984 MHz, 0.28 ns uncertainty, 5% OCV | +0.613 ns slack | sign-off slack |
| hold, every corner | 0.05 ns uncertainty | +0.105 ns slack | sign-off slack |
| hclk | 50 MHz, asynchronous | met (inside the slack above) | sign-off slack |
| scan shift and capture | 25 MHz, tester budgets | met, +1.37 ns in shift and capture at slow | sign-off slack |
| port budgets | 3.8 ns streams, 10 ns AHB | held by the constraints, sdc check passes | sign-off sdc |
| modes | func, swoff, shift, capture | all four timed at slow, typical and fast | sign-off corners |
| port registers | within 300 ps of the mean | 0.218 ns at worst | sign-off clocks |
| bank read to result write | at most 13 cycles | 13 cycles worst, every pass of both profiles | model's schedule check; RTL assertion in every bench run |
| throughput | one real transform in at most 7,400 cycles | 7,260 cycles a slot | bench, workload |
| static IR drop, each VDD | 2% at 1.25 times peak power (1.6% at peak) | 0.90% VDD_SW, 0.05% VDD_AON, 1.06% VSS at 172.8 mW | sign-off ir and power |
| peak window power | at most 179.0 mW (release 3.0 target, kept) | 172.8 mW (173.9 mW in 3.0) | sign-off power, goals |
| VDD_SW off, bus idle | at most 0.50 mW at typ | 0.349 mW (0.337 mW in 3.0) | shelf power |
| VDD_SW off, STATUS read every 16 hclk | at most 0.55 mW at typ | 0.355 mW (0.344 mW) | shelf power |
| VDD_SW off, dsp_clk stopped | reported | 0.250 mW (0.244 mW) | shelf power |
| SW powered, transform disabled | at most 6.0 mW at typ | 4.065 mW (4.069 mW) | shelf power |
| utilization | 52% | 52.8% | sign-off placement |
| outline | about 1.6:1, long edge south | 3,742.1 x 2,339.8 um core (1.60:1), die 8.89 mm2 | sign-off placement |
| instances | about 32,000 (ceiling 64,000 after synthesis) | 57,328 after synthesis, 69,005 after layout | see below |
| signal layers | Metal1 to Metal5 | routing check passes with Metal5 as top layer | sign-off routing |
| DRC and LVS | clean, no waiver | both pass, and the kit's extra rules pass too (`make r31-drc-extra`, 3,106 s) | sign-off drc, lvs |
| power-off simulation | no output or AON register unknown, then bit-exact | passes on the final netlist, clamp test bits at test_mode 0 | own checks |
| memory BIST on the final netlist | passes, and sees a fault | passes from three random starts and all ones; a stuck cell in each macro is reported | sign-off gatesim, bench |
| scan chains | full scan, chains within one domain | 16 chains, 7,317 flops, shift passes through every gate | own checks |
| SRAM clock advance | at least 0.7 ns slow, 0.3 ns fast | 0.941 ns slow, 0.400 ns fast at the least (bank 8), with the extracted wires | clock report |
| stuck-at test coverage, scan patterns alone | at least 98.0% of the final netlist | 98.33% (fault coverage 95.47%) | own fault simulation, `make r31-test` |
| scan patterns | STIL view, chain test first, unknown bits masked | 1,256 patterns after the chain test, in `make handoff` | netlist pattern bench |
| tester time | reported, at 25 MHz | 629,505 cycles, 25.18 ms | fault simulation's report |
| scan test power | below the peak window's sign-off power | 31.5 mW in shift, 30.2 mW in capture at typ (highest cycle 41.3 mW), 8 patterns | test power, shelf-power method |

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
measured on the layouts of runs R2 (release 2.1), R3 (release 3.0) and R9
(release 3.1, R5's layout) by the shelf-power method (runs/r30_baseline.rst,
runs/r30_release.rst, runs/r31_release.rst). The peak window is sign-off's
figure. The observation flops of 3.1 sit behind gates that only test_mode
opens, and the XOR cells of the observation trees, which read functional
nets, are inside the 3.1 figures.

| State | 2.1 (R2) | 3.0 (R3) | 3.1 (R9) | Target |
|---|---|---|---|---|
| VDD_SW off, bus idle, dsp_clk running | 1.825 | 0.337 | 0.349 | at most 0.50 |
| VDD_SW off, STATUS read every 16 hclk cycles | 1.828 | 0.344 | 0.355 | at most 0.55 |
| VDD_SW off, dsp_clk stopped | 1.116 | 0.244 | 0.250 | reported |
| SW powered, transform disabled | 18.053 | 4.069 | 4.065 | at most 6.0 |
| peak window | 180.82 | 173.89 | 172.83 | at most 179.0 |

## Test of release 3.1

The stuck-at figures of the final netlist are given in the table, from the
project's own pin-level, three-valued fault simulation (`dft/`, run R9) under
the protocol of the Sorata-FFT Specification, section 13. The baseline on
release 3.0's final netlist is run A3 (runs/a3_shift.rst), the program of
R9 on the pattern set of run A1 (runs/a1_baseline.rst), which gave 96.74%
before the shift cycles of the loads were graded. Patterns pulse one clock
each at 25 MHz, and the chain test comes first.

| Figure | 3.0 (A3) | 3.1 (R9) |
|---|---|---|
| faults, uncollapsed (collapsed) | 453,620 (283,493) | 474,910 (294,536) |
| detected (DT), of which by the shift of a load | 425,992, 480 | 453,373, 465 |
| ATPG-untestable (AU) | 13,264 | 7,003 |
| undetected (UD), of which possibly detected | 594, 497 | 698, 512 |
| tied (TI), unused (UU), blocked (BL) | 9,131, 4,623, 16 | 9,131, 4,691, 14 |
| test coverage | 96.85% | 98.33% |
| fault coverage | 93.91% | 95.47% |
| patterns after the chain test | 1,212 | 1,256 |
| tester time at 25 MHz | 23.52 ms | 25.18 ms |
| masked unload bits | 517,376 | 533,088 |
| shift and capture power, typ | 43.9 and 45.9 mW (8 patterns) | 31.5 and 30.2 mW (8 patterns) |

The registry's pattern generator (quaigh 0.0.6) does not build on this
machine, because its SAT solver binding clones the solver's source from a
code host, and the BENCH converter (nl2bench 0.13.0) reads only a netlist cut
to its combinational logic (run A0, runs/a0_tools.rst). The project's own
program therefore generates the patterns as well, by random patterns and a
deterministic search on the capture model. Transition-delay (at-speed)
faults, test compression and IDDQ are not done in this release.

## Releases

The releases are given in the table. Each was built from a clean clone of
its source commit by the first make target, with `SIGNOFF_ARGS=--record`,
and judged by the second. In R9's clean clone of 0db03f4 the final DEF files
of releases 1.0 to 3.1 were rebuilt byte-identical to those in the table,
and release 3.0 was signed off again there (run R10). The repository carries no tags, so a release is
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
| 3.1 | R5, R9 | f6b12ff (R5), 0db03f4 (R9) | `make r31`, `make r31-release`; `make r31-test`, `make handoff` | `0bd978f74d9c4801b1384850c4343660a34c795fea87b098218bc95aa5dbf27d` |

Release 3.1 is release 3.0 with test logic for the scan patterns (the
Sorata-FFT Specification, section 13): every macro's enables held at 0 under
test_mode, every untied macro input pin observed through XOR trees into
observation flops behind gates that only test_mode opens, clamp test bits,
and the AON terms that test_mode masks observed. Its ID reads 0x5F0F3101 with
the revision field still on tie pairs, and its function, ports, pins, pin
order and outline are release 3.0's. Its sources are r31/rtl.patch and
r31/bench.patch on the 3.0 patches (r31/README.rst, r31/bench.rst), its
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
describes them. In run R9 `make handoff` wrote every view and checked them,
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

Closed in release 3.1:

- Scan patterns at 98.33% stuck-at test coverage of the final netlist (target
  98.0%), 1,256 patterns and 25.18 ms at 25 MHz, delivered as a STIL view of
  `make handoff`, and the netlist pattern bench passes on every pattern (run
  R9); the baseline on release 3.0 is 96.85% (run A3).
- The test logic costs 2,082 instances after synthesis (55,246 to 57,328),
  under the ceiling of 64,000, and the peak window power stays at 172.83 mW,
  the shelf and idle figures within their targets.
- The SRAM clock advance: the clock report had timed the tree without the
  extracted wires, since its session never gave the extraction to the timer.
  With the wires the least advance of release 3.1 is 0.941 ns slow and
  0.400 ns fast (bank 8) against 0.7 and 0.3 ns, and every own check passes
  on run R9. Releases 1.0 to 2.1 keep at least 0.993 ns slow and 0.429 ns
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
  0.07 ns of the mean.
- The integration notes' layout figures come from the release handed off,
  each with its run, and the repository's releases are named by commit and
  DEF digest in the table above.
- The two control mutants of 3.0 without a reason (98, every SW gate held
  open, and 107, bank 3's read gate without its hold) change no output:
  property checks of the gated registers and a side-by-side run over every
  bench run show it (r31/bench.rst).

Open, and weaknesses known:

- Every clock report in the records before commit ab888f2 timed the tree
  without wires, so their SRAM advance figures are low; those of releases 1.0
  to 3.1 were measured again (above), the others were not.
- R9 was made from a clean clone of commit 0db03f4. The commits after it
  change CI's package step, documents and records, none of which the layout,
  sign-off or patterns read.
- 37 read data pins reach their capture register through 51 buffers that
  placement's repair added, against the rule that nothing sits between a
  macro's DOUT and its register; the registers can lie up to 640 um from their
  pins inside each wrapper's fence. Their faults are untestable.
- The coverage margin is 0.33 points. About 2,700 faults lie in logic that no
  input sensitizes in the stream converters and the datapath, and 360 tree
  nodes that join complementary BIST data pins stay at 1. No fault is
  credited to the memory BIST.
- The shift grading selects its faults by a static rule and loads only the
  first 32 patterns serially, so a fault whose shift effect needs an X path,
  or a later pattern, stays AU or UD. The fault verdict check runs the
  undetected faults serially only up to pattern 15, the last that the shift
  grading credits on release 3.0, and ran on release 3.0's netlist alone.
- The registry's pattern generator does not build here, so its figure is no
  cross-check of the project's; the BENCH converter serves only a netlist cut
  to its logic.
- The post-route repair's SRAM advance step would put delay cells before the
  earliest launch registers of a macro short of the advance; no flow run has
  needed it, and its mending path ran only in a trial session.
- The west corridor beside bank 1 is the tightest global-routing area (111%
  guide usage, no edge over capacity), and chain 14's longest hop grew to
  611 um; neither cause was traced.
- Setup slack is +0.613 ns against +0.830 ns in release 3.0.
- The kit's density rules and metal fill are not done. The kit's extra DRC
  rules pass on 3.1 (run R9, `make r31-drc-extra`).
- The bench runs take 55 to 58 s in sign-off's simulator, over the 40 s guide.
- The instance count misses the estimate of about 32,000 (see above).
- Transition-delay faults, compression and IDDQ are not done.
- Flow scripts copied from frozen 3.0 scripts (free_branch.tcl, clock_entry.tcl,
  eco.tcl) repeat their procedures, because the frozen files must stay
  byte-identical.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file, top `sorata_fft` |
| tb/ | self-checking top-level testbench (twelve runs with the bench patches) and the SRAM models |
| model/ | bit-exact reference model, schedule check, vector generator |
| tests/ | generated vectors (tests/cases), unit tests, netlist-level testbenches, SRAM lockstep bench, scan view test |
| constraints/ | SDC of the modes func, swoff, shift and capture, and those of release 3.0 in constraints/r30 |
| upf/ | power intent |
| flow/ | floorplan, macro and pin placement, power grid, scan, clock tree and routing hooks of release 1.0, and of releases 2.0, 2.1 and 3.0 in flow/r20, flow/r21 and flow/r30 |
| scripts/ | the project's own checks of what sign-off does not measure |
| signoff/ | sign-off configurations of every release, the specification's limits, crossings, the ECO's frozen table |
| eco/, r20/, r21/, r30/ | releases 1.1, 2.0, 2.1 and 3.0 as patches on the sources of the release before, with their edit lists, trials and bad RTL patches |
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
must fail its check), the 3.0 bench on the 2.1 RTL, the sign-off groups lock,
design, bench, coverage and mutants, synthesis and the flow through placement
with its floorplan check, equivalence of the placed netlist with the RTL, and
the early sign-off run on the placed design. For release 3.1 it runs every
bench run on the 3.1 RTL, the test logic check on its bad patches, the same
sign-off groups, synthesis and the flow through placement with the same
checks, and the bad-input checks of the fault simulation (`make dft-check`,
on a small netlist) and of the netlist pattern bench (`make
pattern-bench-small-bad`). The fault simulation of the final netlist (about
17 minutes), the pattern bench on it (about 4 minutes) and the fault verdict
check (several hours on a shared machine) run outside CI, by `make r31-test` and `make
fault-check`. A rehearsal of `.ci/run` from a
clean clone of commit 3553ad9, with an empty HOME and only the system folders
on PATH, passed in 22 minutes 49 seconds on an otherwise idle machine, near
the aim of 20 minutes; one of commit 3206336 took 43 minutes 14 seconds
while the whole sign-off of release 3.1, the fault verdict check and the
pattern runs of run R9 shared the machine. The lock group is not applicable
there, since no lock folder lies beside such a clone.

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
