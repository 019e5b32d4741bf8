# Sorata-FFT

Sorata-FFT is the DMT transform engine of one VDSL2 line. Per symbol of 26,496
dsp_clk cycles it computes one 8192-point real FFT (receive) and one 8192-point
real IFFT (transmit), each as a 4096-point complex transform in radix-4 passes
plus a split pass, on words of two 13-bit mantissas that share a 5-bit exponent.
The block is flat, in IHP SG13G2 at 105.984 MHz, with twelve two-port and three
single-port 1024x32 SRAMs. The datapath and all SRAMs are on the switched supply
VDD_SW, and a strip along the south edge holds the AHB-Lite registers, the power
sequencer and the output clamps on VDD_AON.

## Release 2.1

Release 2.1 is a metal-only ECO on the layout of release 2.0. It removes the
interface rule of releases 1.1 and 2.0 that dsp_clk must run while a command
is on the channel: SW now reports a busy level through the status clamp and a
two-flop synchronizer, and the command channel holds a withdrawn request until
SW has seen it, so an answer of SW completes only its own request for any stop
of dsp_clk and any dsp_rst_n or pwr_good event (Sorata-FFT Release 2.1 ECO
Plan, its review findings T1 to T13 in doc/design_review.rst). The ID reads
0x5F0F2101.

The change was made only by rewiring 16 spare cells and two revision ties of
the 2.0 base, in a scripted stage on its routed database (`make r21`): no cell
was added, removed, moved or resized, fill and every layer above Metal5 stayed
as they were, and the revision bit moved on Metal2 alone. The clock stop sweep
fails on the 2.0 RTL and passes on 2.1 (`make r21-bench-old`, `make
r21-bench`). The sources are r21/rtl.patch, r21/bench.patch and
r21/spares.patch on top of the 2.0 patches, and the change is the edit list
r21/edits.tcl.

From a clean clone of commit 146ac63, `make r21 SIGNOFF_ARGS=--record` (run
R2) ended **SIGNOFF PASS** (30 passed), with the frozen check keeping ports,
pins, pin order, outline, placement, base layers and TopVia1 to TopMetal2 (0
changes each), the goals at 0 cells added, removed, moved and resized and 67
nets rerouted (at most 100), equiv proving all 7,073 registers against the
synthesized 2.1 RTL, and the own checks passing (scan shift, reset X, power-off
simulation, clock report, TopMetal2 spacing). `make r21-release`
(`signoff run --release`) ended SIGNOFF PASS (31 passed, the record
check included). R2 has +0.452 ns of setup slack, +0.119 ns of
hold slack and 180.8 mW at peak, as R1, and the figures of this README are
R2's. Releases 1.0 and 1.1 were signed off again from a clean clone of
a29ea62 under the new size limit (runs L8 and E3, each SIGNOFF PASS with its
release run passing) and 2.0 from 5f0b502 (R1); their layouts rebuild
byte-identical at 146ac63. runs/r21_release.rst records R2 with the spares
used, the nets and layers changed and the slack before and after.

![Used spares of run R2 and their new wires](runs/layout_r21.png)

## Release 2.0

Release 2.0 has the function of release 1.1 and a new layout with spare cells,
so that a later change can be made in metal alone. 54 clusters in SW and 13 in
the AON strip, placed by one grid rule, hold scan flops of each clock of their
domain, simple gates, buffers and inverters in two strengths, a delay cell and
tap buffers on the reset, scan-enable and clamp-enable nets (Sorata-FFT
Specification, Floorplan). Each bit of the ID register's revision field has a
tie-high and a tie-low cell beside its read gate, reachable by a change of
Metal2, and the ID reads 0x5F0F2001. Ports, pins, pin order and outline are
those of release 1.0, which the 2.0 sign-off checks with a frozen table.

The sources are made by r20/rtl.patch and r20/bench.patch on top of the 1.1
patches, and the layout by its own flow configuration (flow/r20/), so that the
frozen RTL and scripts of release 1.0 stay as they are. `make r20` builds
release 1.0 if its layout is missing, then the 2.0 sources, netlist and layout,
and runs signoff/sorata_fft_r20.toml and the own checks on it. Run it after
`make eco`, whose rebuild of release 1.0 clears every layout variant.

From a clean clone of commit 5f0b502, `make r20 SIGNOFF_ARGS=--record` (run
R1) ended **SIGNOFF PASS** (30 passed, frozen included), with the own checks
passing (scan shift, reset X, power-off simulation, clock report, TopMetal2
spacing), and `make r20-release` (`signoff run --release`) ended SIGNOFF PASS (31
passed, the record check included).
runs/r20_release.rst records R1 with its spare figures. R1 has +0.452 ns of
setup slack and +0.118 ns of hold slack, 64,502 instances and 180.8 mW at peak.
The spares cost 1.00 mW of clock power at typ, and the longer AON clock trees
raise shelf power with VDD_SW off from 1.25 to 1.82 mW.

![Routed layout of run R1, spare clusters in yellow](runs/layout_r20.png)

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO in the crossing between SW
and AON, which removes the two limitations of the register interface that
release 1.0 documents (doc/eco.rst gives the design, its review findings are
in doc/design_review.rst). A SW reset can no longer make a carried-out command
read as refused: SW answers on one of two lines, acknowledges a command one
edge after its table write, and a command whose answer is lost sets the new
STATUS.CMD_LOST. A supply fault can no longer tear the status mirrors: each
snapshot is held in AON and committed three hclk edges after the copy, only
while no fault has been seen. The ID register reads 0x5F0F1101.

The ECO is kept as eco/rtl.patch and eco/bench.patch, so that the frozen RTL
and layout scripts still rebuild release 1.0 exactly. `make eco` rebuilds
release 1.0, applies both patches to a copy under build/eco/, synthesizes it,
imports the changed logic into the routed database of release 1.0, places the
new cells with every start cell fixed, routes incrementally, repairs, extracts
and writes the GDS, then runs the ECO's own sign-off configuration
(signoff/sorata_fft_eco.toml, with a frozen table from the release 1.0 layout)
and the project's own checks on the patched layout.

From a clean clone of commit 2570bb8, `make signoff SIGNOFF_ARGS=--record`
(run L7, release 1.0) ended **SIGNOFF PASS** (29 passed) and `make eco
SIGNOFF_ARGS=--record` (run E2, release 1.1) ended **SIGNOFF PASS** (30
passed, frozen and the ECO's targets included), each with the own checks
passing (scan shift, reset X, power-off simulation, clock report, TopMetal2
spacing). With their figures recorded, `make release` and `make eco-release`
(`signoff run --release` on each configuration) both ended SIGNOFF PASS, with
the record check included. runs/eco_release.rst records all of these.

The ECO added 561 cells and removed 380, resized none, moved no start cell and
rerouted 1,440 nets, against the targets of 1,500, 400, 50, 0 and 2,000 set
before its first run. The block has no spare cells, so a metal-only change was
not possible.

![Routed layout of run E2, new cells in yellow](runs/layout_e2.png)

## Release 1.0

Release 1.0 is run L5, built from a clean clone of commit 5c81caf with the RTL
frozen at commit 5338f16, and signed off with SIGNOFF PASS with its release run
passing. It was rebuilt for release 1.1 with scan capture as a fourth sign-off
mode (runs L6 and L7, the same layout). runs/l5_release.rst holds its record.

## Targets and measured results

The table gives each target of the requirements against the figure measured
on runs R1 (release 2.0) and R2 (release 2.1), which agree on every figure of
the table but hold slack, +0.119 ns on R2 (runs/README.rst lists the runs).

| Target | Required | Measured | Source |
|---|---|---|---|
| dsp_clk setup, slow corner | 105.984 MHz, 0.28 ns uncertainty, 5% OCV | +0.452 ns slack | sign-off slack |
| hold, every corner | 0.05 ns uncertainty | +0.118 ns slack | sign-off slack |
| hclk | 50 MHz, asynchronous | met (inside the slack above) | sign-off slack |
| hresetn release | on an hclk edge, within the bus budget | recovery +6.71 ns, removal +0.18 ns | sign-off slack |
| scan shift and capture | 25 MHz, tester budgets | met, +0.94 ns in shift and capture at slow (a spare tap's open output under the dsp_rst_n bound) | sign-off slack |
| port budgets | 3.8 ns streams, 10 ns AHB | held by the constraints, sdc check passes | sign-off sdc |
| modes | func, swoff, shift, capture | all four timed at slow, typical and fast | sign-off corners |
| bank read to result write | at most 13 cycles | 13 cycles worst, every pass of both profiles | model's schedule check; RTL assertion in every bench run |
| throughput | one real transform in at most 7,400 cycles | 7,260 cycles a slot | bench, workload |
| static IR drop, each VDD | 2% at 1.25 times peak power (1.6% at peak) | 0.93% VDD_SW, 0.11% VDD_AON, 1.07% VSS at 180.8 mW | sign-off ir and power |
| utilization | 52% | 52.2% | sign-off placement |
| outline | about 1.6:1, long edge south | 3,742.1 x 2,339.8 um core (1.60:1), die 8.89 mm2 | sign-off placement |
| instances | about 32,000 | 54,854 after synthesis, 64,502 after layout | see below |
| signal layers | Metal1 to Metal5 | routing check passes with Metal5 as top layer | sign-off routing |
| DRC and LVS | clean, no waiver | both pass, the kit's extra rules too | sign-off drc, lvs; make drc-extra |
| power-off simulation | no output or AON register unknown, then bit-exact | passes on the final netlist | own checks |
| memory BIST on the final netlist | passes, and sees a fault | passes from three random starts and all ones; a stuck cell in each macro is reported; passes on the kit's SRAM models too (runs L5, E2 and R1) | sign-off gatesim, bench; runs/kit_models.rst |
| scan chains | full scan, chains within one domain | 16 chains, 7,073 flops (214 spares), shift passes, view handed off | own checks, scan chain view |
| SRAM clock advance | at least 0.7 ns slow, 0.3 ns fast | at least 0.763 ns slow, 0.334 ns fast | clock report |
| command outcome after dsp_rst_n | never reported refused when carried out | 0 of 390 sweep points contradict the outcome | bench eco_sweeps |
| mirrors after a supply fault | the last snapshot copied whole | 0 of 36 fault points torn | bench eco_sweeps |
| shelf power | measured | 1.82 mW with VDD_SW off, 18.05 mW powered but idle, at typ | runs/r20_release.rst |

The requirements estimate about 32,000 instances. The block has 54,854 after
synthesis and 64,502 after layout in release 2.0, of which 1,338 are spare
cells and 16 revision ties (53,113 and 62,698 in release 1.1, 53,009 and
62,517 in release 1.0), with PRODUCT_W already at the lowest value of its
range. runs/sizing.rst gives the sizing runs and why the estimate does not
hold: the butterfly datapath alone takes about 22,500 instances and the four
stream converters about 18,000. The count lies within the specification's
ceiling of 64,000 cells, which the size check holds: since the limits set
size_ratio = 1.0 the check allows 64,000 rather than 96,000. On the netlists
of runs L7 and E2 it passed with 49,882 and 50,021 cells, buffers and ties
aside (`signoff run --only size` on 2026-12-26), and on that of R1 with 51,445,
1,018 of them spares. Function was neither padded nor cut to move the count.

## Hand-off views

`make handoff` writes the views below into `build/handoff/` from the final
layout of release 2.1, after `make r21`, and then checks them against it
(`HANDOFF_RESULTS` set to `build/results/ihp-sg13g2/sorata_fft/r20`, `.../eco`
or `.../base` gives those of releases 2.0, 1.1 and 1.0). doc/integration.rst
describes them. On the layouts of runs R1 and R2 the target passed, with 16
chains and 7,073 scan flops in the scan chain view.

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

Closed in release 2.1:

- dsp_clk may stop at any time: an answer of SW completes only its own
  request, for any stop of dsp_clk and any dsp_rst_n or pwr_good event in the
  handshake. The interface rule of releases 1.1 and 2.0 is removed.
- The change was made in metal alone from the spares of release 2.0, with no
  cell added, removed, moved or resized, and the revision set on Metal2.

Closed in release 2.0:

- The block has spare cells for metal-only changes, placed by one rule in
  every region, connected so that sign-off's scan, equivalence and power-off
  checks hold (runs/r20_release.rst), and a metal-programmable ID revision.
- The AON strip has room: no 100 um window under the spine is above 38.4%
  (51% in release 1.0).
- The size check holds the synthesized count to 64,000 itself.

Closed in release 1.1:

- The two limitations of the register interface, by the ECO (section above).
  The bench's command and snapshot sweeps fail on the release 1.0 RTL and pass
  on the patched RTL (`make eco-bench`).
- Scan capture is a sign-off mode of both configurations, and passes on both.
- The scan chains are handed off as a view generated from the final layout and
  checked against its netlist.
- The project's SRAM models run in lockstep with the kit's functional models
  in CI (no difference found; a wrong copy of the model fails), and the final
  netlists' bench runs of both releases passed on the kit's models
  (runs/kit_models.rst).
- Shelf and idle power are measured (runs/shelf_power.rst): on run E2,
  1.25 mW with VDD_SW off and 16.22 mW powered but idle at typ, against
  179.2 mW at peak (1.05 and 15.98 mW on release 1.0).
- The unit benches under tests/unit run in CI (`make units`, 41 s) on the
  project's SRAM models, and all pass.
- The control mutants that survive (bank 8 guard, beat_valid_q and busy of the
  receive fill) have reasons in tb/README.rst why no input changes an output.

Open, and weaknesses known:

- The instance count misses the estimate of about 32,000, as stated above.
- The kit's density rules were not run, and the block has no metal fill. The
  kit's extra DRC rules passed on runs L5 and E2 (`make drc-extra`, `make
  eco-drc-extra`) and on R1 (`make r20-drc-extra`).
- In releases 1.1 and 2.0, dsp_clk must run whenever PSTATE is UP or ON. If
  it stops between a command's execution and its acknowledge, the late
  acknowledge can answer the next request. Release 2.1 removes the rule. In
  2.1, a command held back by a stopped dsp_clk keeps the channel busy until
  dsp_clk runs again or firmware powers SW down (doc/interface.rst, section
  4.2).
- A synchronizer stage resolving late is not simulated, so the 2.1 crossing,
  like that of 1.1, rests on the argument of its plan, and no MTBF was
  computed for the new synchronizer.
- Shelf power with VDD_SW off rose by a fifth from release 1.0 to 1.1
  (1.05 to 1.25 mW at typ), because the 72 AON flops that the ECO added are
  clocked at all times (AON has no clock gate of its own). Release 2.0 carries
  1.1's function, so the rise stays, and its AON spare flops and the clock
  trees that reach them along the whole strip add another 0.57 mW (1.82 mW).
- The slot_transmit flag still drives the write data of every bank through an
  inv_1 on 235 fF (runs/r20_release.rst). The path meets timing by 0.60 ns.
- The AON dsp_clk reset reaches the strip's end clusters through about 20
  repair buffers, and the hresetn tree is 10 levels deep in release 2.0.
- A synchronizer's first stage resolving late is not simulated, so that part
  of the ECO rests on the argument in doc/eco.rst. The snapshot sweep sees a
  mix of two snapshots only in PARITY_COUNT.
- In release 1.1, legalization placed 172 new cells more than 12 rows from
  their connections (up to 226.6 um), because the rows around the AON register
  block and the command receiver were full. Release 2.0 is a new layout with
  room there.
- pwr_good's asynchronous fault capture and dsp_rst_n in capture are listed in
  the crossings as scheme other, which the sign-off command prints as not
  verified.
- The post-route hold repair of release 1.0 (`route-eco`) and the ECO's repair
  time all modes and corners in one session, sound only while the block has no
  generated clock.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `sorata_fft` |
| tb/ | self-checking top-level testbench (eleven runs; twelve with the ECO's bench patch) and the SRAM models |
| model/ | bit-exact reference model, schedule check, vector generator |
| tests/ | generated vectors (tests/cases), unit tests, netlist-level testbenches, SRAM lockstep bench, scan view test |
| constraints/ | SDC of the modes func, swoff, shift and capture |
| upf/ | power intent |
| flow/ | floorplan, macro and pin placement, power grid, scan, clock tree and routing hooks |
| scripts/ | the project's own checks of what sign-off does not measure |
| signoff/ | sign-off configurations of releases 1.0, 1.1, 2.0 and 2.1, the specification's limits, crossings, the ECO's frozen table |
| eco/ | the release 1.1 ECO as an RTL patch and a bench patch |
| r20/ | release 2.0 as an RTL patch and a bench patch on top of release 1.1 (spares, revision field) |
| r21/ | release 2.1 as RTL, bench and spare-mask patches on top of release 2.0, the metal edit list, and the spare trial |
| doc/ | specification, interface, ECO plan, review table, integration notes |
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
on the 2.1 RTL, the sign-off groups lock, design, bench, coverage and mutants, synthesis
and the flow through placement with its floorplan check, equivalence of the
placed netlist with the RTL, and the early sign-off run on the placed design.

`make signoff` builds release 1.0 from a clean checkout to GDS, runs the whole
sign-off and then the project's own checks (scan shift, power-off, reset and
clock simulations and reports, TopMetal2 spacing); `SIGNOFF_ARGS=--record`
records its figures in runs/signoff.csv. `make eco` does the same for release
1.1: it rebuilds release 1.0, applies the ECO and signs off the patched
layout with its own configuration and the own checks. After them, `make
release` and `make eco-release` run the sign-off command's release bars on
each. `make r20` builds and signs off release 2.0 (after `make eco`), and
`make r20-release` runs its release bars, and `make r21` and `make
r21-release` do the same for release 2.1 on the layout of 2.0. `make handoff`
writes the hand-off views of release 2.1, `make shelf-power` measures the shelf power of a layout,
and `make drc-extra` runs the kit's extra DRC rules (over half an hour,
`eco-drc-extra` and `r20-drc-extra` on the later releases). `make gds` stops at the GDS of
release 1.0, and `make cases` generates the vectors again after a change of
PRODUCT_W.
