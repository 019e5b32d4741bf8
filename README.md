# Sorata-FFT

Sorata-FFT is the DMT transform engine of one VDSL2 line. Per symbol of 26,496
dsp_clk cycles it computes one 8192-point real FFT (receive) and one 8192-point
real IFFT (transmit), each as a 4096-point complex transform in radix-4 passes
plus a split pass, on words of two 13-bit mantissas that share a 5-bit exponent.
The block is flat, in IHP SG13G2 at 105.984 MHz, with twelve two-port and three
single-port 1024x32 SRAMs. The datapath and all SRAMs are on the switched supply
VDD_SW, and a strip along the south edge holds the AHB-Lite registers, the power
sequencer and the output clamps on VDD_AON.

## Release 1.0

Release 1.0 is run L5, built from a clean clone of commit 5c81caf with the RTL
frozen at commit 5338f16. On it `make signoff SIGNOFF_ARGS=--record` ended
**SIGNOFF PASS** (29 checks passed, none open), the project's own checks passed
(scan shift, reset X, power-off simulation, clock report, TopMetal2 spacing),
and the memory BIST and power-off simulations passed on the final netlist.
The release run `signoff run signoff/sorata_fft.toml --release` on the same
layout, from commit ddfdace with its figures recorded, also ended SIGNOFF PASS
(30 checks passed, record included). The kit's extra DRC rules, which a
release leaves out at this size, were run once with `make drc-extra` and found
nothing. runs/l5_release.rst holds the record and the report lines.

![Routed layout of run L5](runs/layout_l5.png)

## Targets and measured results

The table gives each target of the requirements against the figure measured
on run L5 (runs/README.rst lists the runs).

| Target | Required | Measured | Source |
|---|---|---|---|
| dsp_clk setup, slow corner | 105.984 MHz, 0.28 ns uncertainty, 5% OCV | +0.939 ns slack | sign-off slack |
| hold, every corner | 0.05 ns uncertainty | +0.103 ns slack | sign-off slack |
| hclk | 50 MHz, asynchronous | met (inside the slack above) | sign-off slack |
| hresetn release | on an hclk edge, within the bus budget | recovery +8.31 ns, removal +0.26 ns | sign-off slack |
| scan shift | 25 MHz | met, +3.84 ns in shift at slow | sign-off slack |
| port budgets | 3.8 ns streams, 10 ns AHB | held by the constraints, sdc check passes | sign-off sdc |
| modes | func, swoff, shift | all three timed at slow, typical and fast | sign-off corners |
| bank read to result write | at most 13 cycles | 13 cycles worst, every pass of both profiles | model's schedule check; RTL assertion in every bench run |
| throughput | one real transform in at most 7,400 cycles | 7,260 cycles a slot | bench, workload |
| static IR drop, each VDD | 2% at 1.25 times peak power (1.6% at peak) | 0.95% VDD_SW, 0.10% VDD_AON, 1.07% VSS at 179.0 mW | sign-off ir and power |
| utilization | 52% | 51.8% | clock report |
| outline | about 1.6:1, long edge south | 3,742.1 x 2,339.8 um core (1.60:1), die 8.89 mm2 | sign-off placement |
| instances | about 32,000 | 53,009 after synthesis, 62,517 after layout | see below |
| signal layers | Metal1 to Metal5 | routing check passes with Metal5 as top layer | sign-off routing |
| DRC and LVS | clean, no waiver | both pass, the kit's extra rules too | sign-off drc, lvs; make drc-extra |
| power-off simulation | no output or AON register unknown, then bit-exact | passes on the final netlist | own checks |
| memory BIST on the final netlist | passes, and sees a fault | passes from three random starts and all ones; a stuck cell in each macro is reported | sign-off gatesim, bench |
| scan chains | full scan, chains within one domain | 16 chains, 6,784 flops, shift passes | own checks |
| SRAM clock advance | at least 0.7 ns slow, 0.3 ns fast | at least 0.851 ns slow, 0.371 ns fast | clock report |

The requirements estimate about 32,000 instances. The block has 53,009 after
synthesis and 62,517 after layout, with PRODUCT_W already at the lowest value
of its range. runs/sizing.rst gives the sizing runs and why the estimate does
not hold: the butterfly datapath alone takes about 22,500 instances and the
four stream converters about 18,000. The count lies within the specification's
ceiling of 64,000 cells, which the size check holds, and function was neither
padded nor cut to move it.

## Hand-off views

`make handoff` writes the views below into `build/handoff/` from the final
layout, and then checks them against it. doc/integration.rst describes them.

| View | Files |
|---|---|
| GDS | gds/sorata_fft.gds |
| LEF abstract | lef/sorata_fft.lef: signal pins in pin order on the south edge, VDD_SW, VDD_AON and VSS on TopMetal2, obstructions on every layer used |
| Liberty | lib/sorata_fft_MODE_CORNER.lib for the power states func and swoff at slow, typ and fast, with pg_pins and related supplies taken from the layout |
| Netlist | verilog/sorata_fft.v, and verilog/sorata_fft_pg.v with supply ports |
| SPEF | spef/sorata_fft_CORNER.spef, one for each corner |
| SDC | constraints/func.sdc, swoff.sdc and shift.sdc, with the port budgets |
| UPF | upf/sorata_fft.upf |
| Pin order | sorata_fft_pins.csv, generated from the layout |

## Closed and open

Closed in this release: the mutant bar (26 of 30, from 24), global-route
overflow before detailed routing (0, from 4 tracks, and the flow now stops on
any), hresetn timed as an hclk input with recovery and removal checked, a
scripted post-route ECO stage in `make gds`, the kit's extra DRC rules run
once, and the supply-aware hand-off views.

Open, and weaknesses known:

- The instance count misses the estimate of about 32,000, as stated above.
- The kit's density rules were not run, and the block has no metal fill.
- Four mutants of the draw change no output under any input (tb/README.rst).
- pwr_good's asynchronous fault capture is listed in the crossings as scheme
  other, which the sign-off command prints as not verified.
- A command can be reported as refused after a dsp_rst_n in the acknowledge
  window, and the status mirrors can be torn by a supply fault
  (doc/integration.rst gives what firmware must do).
- The ECO stage times all modes and corners in one session, which is sound
  only while the block has no generated clock.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `sorata_fft` |
| tb/ | self-checking top-level testbench (eleven runs) and the SRAM models |
| model/ | bit-exact reference model, schedule check, vector generator |
| tests/ | generated vectors (tests/cases), unit tests, netlist-level testbenches |
| constraints/ | SDC of the modes func, swoff and shift |
| upf/ | power intent |
| flow/ | floorplan, macro and pin placement, power grid, scan, clock tree and routing hooks |
| scripts/ | the project's own checks of what sign-off does not measure |
| signoff/ | sign-off configuration, the specification's limits, crossings |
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
simulations and reports, TopMetal2 spacing); `SIGNOFF_ARGS=--record` records
its figures in runs/signoff.csv. After it, `make release` runs the sign-off
command's release bars, `make drc-extra` the kit's extra DRC rules (over half an
hour), and `make handoff` writes the hand-off views. `make gds` stops at GDS,
and `make cases` generates the vectors again after a change of PRODUCT_W.
