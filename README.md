# Sorata-FFT

Sorata-FFT is the DMT transform engine of one VDSL2 line. Per symbol of 26,496
dsp_clk cycles it computes one 8192-point real FFT (receive) and one 8192-point
real IFFT (transmit), each as a 4096-point complex transform in radix-4 passes
plus a split pass, on words of two 13-bit mantissas that share a 5-bit exponent.
The block is flat, in IHP SG13G2 at 105.984 MHz, with twelve two-port and three
single-port 1024x32 SRAMs. The datapath and all SRAMs are on the switched supply
VDD_SW, and a strip along the south edge holds the AHB-Lite registers, the power
sequencer and the output clamps on VDD_AON. The design is **not signed off**:
the open items stand in `signoff/pending` and below.

![Routed layout of run L4](runs/layout_l4.png)

## Targets and measured results

The table gives each target of the requirements against the figure measured,
with the run that gave it (runs/README.rst lists the runs).

| Target | Required | Measured | Run |
|---|---|---|---|
| dsp_clk setup, slow corner | 105.984 MHz, 0.28 ns uncertainty, 5% OCV | +0.206 ns slack | L4, sign-off slack |
| hold, every corner | 0.05 ns uncertainty | +0.113 ns slack | L4, sign-off slack |
| hclk | 50 MHz, asynchronous | met (inside the slack above) | L4 |
| scan shift | 25 MHz | met, +3.41 ns in shift at slow | L4 |
| port budgets | 3.8 ns streams, 10 ns AHB | held by the constraints, sdc check passes | L4 |
| modes | func, swoff, shift | all three timed at slow, typical and fast | L4 |
| bank read to result write | at most 13 cycles | 13 cycles worst, every pass of both profiles | model's schedule check; RTL assertion in every bench run |
| throughput | one real transform in at most 7,400 cycles | 7,260 cycles a slot | bench, workload |
| static IR drop, each VDD | 2% at 1.25 times peak power (1.6% at peak) | 0.88% VDD_SW, 0.08% VDD_AON, 1.07% VSS at 176.7 mW | L4, sign-off ir and power |
| utilization | 52% | 51.7% | L4, clock report |
| outline | about 1.6:1, long edge south | 3,741.6 x 2,339.8 um core (1.60:1) | L4 |
| instances | about 32,000 | 52,984 after synthesis, 61,809 after layout (miss, see runs/sizing.rst) | S1, L4 |
| signal layers | Metal1 to Metal5 | routing check passes with Metal5 as top layer | L4 |
| DRC and LVS | clean, no waiver | both pass (extra and density rules not run) | L4 |
| power-off simulation | no output or AON register unknown, then bit-exact | passes on the final netlist | L4, own checks |
| memory BIST on the final netlist | passes | passes from three random starts and all ones | L4, sign-off gatesim |
| scan chains | full scan, chains within one domain | 16 chains, 6,784 flops, shift passes | L4, own checks |
| SRAM clock advance | at least 0.7 ns slow, 0.3 ns fast | at least 0.764 ns slow, 0.336 ns fast | L4, clock report |

The whole sign-off run on L4, repeated with `--record` to write
runs/signoff.csv, ended SIGNOFF OPEN: 28 checks passed, and mutants stand open
at 24 of 30 caught against 26 (signoff/pending).

The figures of the sign-off command are its own; see runs/ for the report
lines. Run L4 was built from a clean clone of commit c194bf9 with the RTL frozen at
commit 5338f16.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `sorata_fft` |
| tb/ | self-checking top-level testbench (ten runs) |
| model/ | bit-exact reference model, schedule check, vector generator |
| tests/ | generated vectors (tests/cases), unit tests, netlist-level testbenches |
| constraints/ | SDC of the modes func, swoff and shift |
| upf/ | power intent |
| flow/ | floorplan, macro and pin placement, power grid, scan, clock tree and routing hooks |
| scripts/ | the project's own checks of what sign-off does not measure |
| signoff/ | sign-off configuration, the specification's limits, crossings, open items |
| doc/ | specification, interface, review table, integration notes |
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

It runs the model's schedule check, the document check, the sign-off groups
lock, design, bench, coverage and mutants, synthesis and the flow through
placement with its floorplan check, equivalence of the placed netlist with the
RTL, and the early sign-off run on the placed design.

`make signoff` builds from a clean checkout to GDS, runs the whole sign-off and
then the project's own checks (scan shift, power-off, reset and clock
simulations and reports, TopMetal2 spacing). `make gds` stops at GDS, and
`make cases` generates the vectors again after a change of PRODUCT_W.
