# Sorata-FFT

Sorata-FFT is the DMT transform engine of one VDSL2 line. Per symbol of 26,496
dsp_clk cycles it computes one 8192-point real FFT (receive) and one 8192-point
real IFFT (transmit), each as a 4096-point complex transform in radix-4 passes
plus a split pass, on words of two 13-bit mantissas that share a 5-bit exponent.
The block is flat, in IHP SG13G2 at 105.984 MHz, with twelve two-port and three
single-port 1024x32 SRAMs. The datapath and all SRAMs are on the switched supply
VDD_SW, and a strip along the south edge holds the AHB-Lite registers, the power
sequencer and the output clamps on VDD_AON.

The current release is 3.0, a new base with the function of release 2.1 and
clock gating that recovers the power of a line that carries no traffic. Its
figures below come from run R3, `make r30 SIGNOFF_ARGS=--record` on a clean
clone of commit d655cad, which ended **SIGNOFF PASS** (30 passed) with the
project's own checks passing, and whose release run (`make r30-release`)
also ended SIGNOFF PASS (31 passed, the record check included).

![Release 3.0 (run R3): clock gates and their branches, the always-clocked branch in green, bank and table gates in yellow, other SW gates in cyan, AON gates in magenta, spare gates in red](runs/layout_r30.png)

## Targets and measured results

The table gives each target of the requirements against the figure measured
on run R3 (runs/README.rst lists every run).

| Target | Required | Measured | Source |
|---|---|---|---|
| dsp_clk setup, slow corner | 105.984 MHz, 0.28 ns uncertainty, 5% OCV | +0.830 ns slack | sign-off slack |
| hold, every corner | 0.05 ns uncertainty | +0.118 ns slack | sign-off slack |
| hclk | 50 MHz, asynchronous | met (inside the slack above) | sign-off slack |
| scan shift and capture | 25 MHz, tester budgets | met, +2.07 ns in shift and capture at slow | sign-off slack |
| port budgets | 3.8 ns streams, 10 ns AHB | held by the constraints, sdc check passes | sign-off sdc |
| modes | func, swoff, shift, capture | all four timed at slow, typical and fast | sign-off corners |
| port registers | within 300 ps of the mean | dsp_clk 0.205 ns, hclk 0.045 ns at worst | sign-off clocks |
| bank read to result write | at most 13 cycles | 13 cycles worst, every pass of both profiles | model's schedule check; RTL assertion in every bench run |
| throughput | one real transform in at most 7,400 cycles | 7,260 cycles a slot | bench, workload |
| static IR drop, each VDD | 2% at 1.25 times peak power (1.6% at peak) | 0.90% VDD_SW, 0.05% VDD_AON, 1.05% VSS at 173.9 mW | sign-off ir and power |
| peak window power | at most 179.0 mW (release 3.0 target) | 173.9 mW (180.8 mW in release 2.1) | sign-off power, goals |
| VDD_SW off, bus idle | at most 0.50 mW at typ | 0.337 mW (1.82 mW in 2.1) | shelf power |
| VDD_SW off, STATUS read every 16 hclk | at most 0.55 mW at typ | 0.344 mW (1.83 mW) | shelf power |
| VDD_SW off, dsp_clk stopped | reported | 0.244 mW (1.12 mW) | shelf power |
| SW powered, transform disabled | at most 6.0 mW at typ | 4.069 mW (18.05 mW) | shelf power |
| utilization | 52% | 52.3% | sign-off placement |
| outline | about 1.6:1, long edge south | 3,742.1 x 2,339.8 um core (1.60:1), die 8.89 mm2 | sign-off placement |
| instances | about 32,000 | 55,246 after synthesis, 65,115 after layout | see below |
| signal layers | Metal1 to Metal5 | routing check passes with Metal5 as top layer | sign-off routing |
| DRC and LVS | clean, no waiver | both pass, the kit's extra rules too (`make r30-drc-extra`, 2,066 s) | sign-off drc, lvs |
| power-off simulation | no output or AON register unknown, then bit-exact | passes on the final netlist | own checks |
| memory BIST on the final netlist | passes, and sees a fault | passes from three random starts and all ones; a stuck cell in each macro is reported | sign-off gatesim, bench |
| scan chains | full scan, chains within one domain | 16 chains, 7,098 flops, shift passes through every gate | own checks |
| SRAM clock advance | at least 0.7 ns slow, 0.3 ns fast | at least 0.779 ns slow, 0.340 ns fast | clock report |

The requirements estimate about 32,000 instances. The block has 55,246 after
synthesis and 65,115 after layout in release 3.0, of which 1,545 are spare
cells with their gates and tie pairs and 16 are revision ties, with PRODUCT_W
already at the lowest value of its range. runs/sizing.rst gives the sizing
runs and why the estimate does not hold: the butterfly datapath alone takes about 22,500 instances and the
four stream converters about 18,000. The count lies within the specification's
ceiling of 64,000 cells for synthesis, which the size check holds. Function
was neither padded nor cut to move the count.

## Power of release 3.0

The power of each state at the typical corner is given in the table, in mW,
measured on the layouts of runs R2 (release 2.1) and R3 (release 3.0) by the
shelf-power method (runs/r30_baseline.rst, runs/r30_release.rst). The peak
window is sign-off's figure.

| State | 2.1 (R2) | 3.0 (R3) | 3.0 target |
|---|---|---|---|
| VDD_SW off, bus idle, dsp_clk running | 1.825 | 0.337 | at most 0.50 |
| VDD_SW off, STATUS read every 16 hclk cycles | 1.828 | 0.344 | at most 0.55 |
| VDD_SW off, dsp_clk stopped | 1.116 | 0.244 | reported |
| SW powered, transform disabled | 18.053 | 4.069 | at most 6.0 |
| peak window | 180.82 | 173.89 | at most 179.0 |

## Releases

The releases are given in the table. Each was built from a clean clone of
its source commit by the first make target, with `SIGNOFF_ARGS=--record`,
and judged by the second. The repository carries no tags, so a release is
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
| 3.1 | not yet run | | | |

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
layout of release 3.0, after `make r30`, and then checks them against it
(`HANDOFF_RESULTS` set to `build/results/ihp-sg13g2/sorata_fft/r21`, `.../r20`,
`.../eco` or `.../base` with `HANDOFF_SDC=constraints` gives those of the earlier
releases). doc/integration.rst describes them. On the layout of run R3 the
target passed, with 16 chains and 7,098 scan flops in the scan chain view.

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

No test-pattern generator is installed, so no scan patterns and no fault
coverage are delivered.

## Closed and open

Closed in release 3.0:

- Shelf and idle power: 0.337 mW with VDD_SW off and 4.069 mW powered but
  idle at typ, against 1.82 and 18.05 mW in release 2.1, and 173.9 mW in the
  peak window against 180.8 mW.
- The 2.0 layout's weaknesses: setup slack is back at +0.830 ns, since every
  register beside an SRAM now takes the advance delay with its neighbours
  (the cause of the fall to +0.452 ns, runs/r30_baseline.rst). On the layout
  flow's last run before R3, with the same flow, slot_transmit reached the
  banks through a buffer tree (worst stage a buf_1 on 129 fF), the hresetn
  tree was 4 levels deep, the AON dsp_clk reset passed 2 to 3 buffers and
  scan chain 14's longest hop was 288 um (576 um in 2.0); these were not
  measured again on R3.
- Every tie pair of the spare gates and every revision bit switches on Metal2
  alone (77 of 77 on R3's layout), and the P3 change, a dsp_clk spare flop in
  the root gate's enable, powers up in a netlist simulation.
- The kit's extra DRC rules on the 2.1 layout pass (runs/r30_baseline.rst), and
  the worst setup path of R1 is corrected in runs/r20_release.rst.

Open, and weaknesses known:

- The instance count misses the estimate of about 32,000, as stated above.
- The closing runs R3 and R4 ran on a clean clone of commit d655cad. The
  commits after it change the CI target, the shelf-power script's sum check,
  documents and records, none of which `make r30` or `make r21` reads.
- On the kit's SRAM models the twiddle and fault runs fail on the 3.0 checks
  that read the write record of the project's SRAM model, which the kit's
  model does not keep; the other eight runs pass on both netlists
  (runs/r30_release.rst).
- The bench runs take 59 s in sign-off's simulator, over the 40 s that its
  help gives as a guide, because the gated clocks double the simulator's
  scheduling work. No check was dropped to shorten them.
- Two control mutants survive with no reason shown that no input changes an
  output (the reset flush term and one bank's read-gate hold); r30/bench.rst
  lists every survivor.
- Synchronizers resolving late and the short pulse of a gate closed by a
  fault are not simulated with cell delays, so review cases G3, G4 and G10 rest
  on their arguments and on bad RTL patches that model them.
- The scan_en tree is 10 to 11 levels deep, because placement buffers the
  port net ahead of the tree. A trunk gave 6 levels but overflowed global
  routing at the spine's west corridor beside bank 1, which stands at
  capacity.
- 20 clock gates have repeaters above them that serve only them, and these
  toggle whenever the root gate is open.
- The kit's density rules were not run, and the block has no metal fill.
- pwr_good's asynchronous fault capture and dsp_rst_n in capture are listed in
  the crossings as scheme other, which the sign-off command prints as not
  verified.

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
the early sign-off run on the placed design. A rehearsal of `.ci/run` from a
clean clone of commit 8ea50a9 with an empty HOME passed in 18 minutes 30
seconds on an otherwise idle machine, 10 of them in the 3.0 sign-off groups
(26 minutes in an earlier rehearsal, while a whole sign-off run shared the
machine).

`make r30` builds release 1.0 if its layout is missing, then the 3.0 sources,
netlist and layout, runs the whole sign-off of release 3.0 and then the
project's own checks (scan shift, power-off, reset and clock simulations and
reports, TopMetal2 spacing); `SIGNOFF_ARGS=--record` records its figures in
runs/signoff.csv, and `make r30-release` runs the release bars. `make signoff`,
`make eco`, `make r20` and `make r21` do the same for releases 1.0, 1.1, 2.0
and 2.1 (run `make eco` before `make r20`, since its rebuild of release 1.0
clears every layout variant), each with its own release target. `make
r30-trials` runs the trials in metal on the 3.0 layout, `make handoff` writes
the hand-off views, `make shelf-power` measures the shelf power of a layout
and `make peak-breakdown` breaks a sign-off run's peak window down by unit and
clock branch, and `make r30-drc-extra` runs the kit's extra DRC rules (about
half an hour; `drc-extra`, `eco-drc-extra`, `r20-drc-extra` and
`r21-drc-extra` on the earlier releases).
