.. ---------------------------------------------------------------------------
.. a0_tools.rst  Pattern tools on release 3.0's netlist
.. ---------------------------------------------------------------------------

Run A0: pattern tools on release 3.0
====================================

1. Setup
--------

Release 3.1 takes its scan patterns from a stuck-at pattern generator, fed by
a netlist-to-BENCH converter, with the project's own fault simulation giving
the figures. Both tools were installed by ``tools/dft_tools.mk`` and run on the
final netlist of release 3.0 (run R3, ``6_final.v``, sha256 ``fb267d19...``)
before make takes them into the hand-off. The typical Liberty of the cells and
of the two SRAM types was read. Every target ran through ``make -f
tools/dft_tools.mk`` with ``DFT_TOOLS_HOME`` set to a scratch folder outside
the checkout, on a machine that other jobs shared, so run times vary by about
a fifth.

The outcome of each step is given in the table.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Wall time
     - Peak memory
   * - ``make dft-tools``
     - nl2bench 0.13.0 installed, pinned
     - 12.7 s, 13.1 s
     - n/a
   * - ``make quaigh-install``
     - fails in the build script of rustsat-kissat
     - 45.5 s
     - n/a
   * - ``make bench-of-netlist``, final netlist
     - fails at an assertion on a macro bus pin
     - 9.8 to 14.8 s
     - 629 MB
   * - cut of the final netlist (Yosys)
     - 7,098 flops, 116 clock gates and 15 macros removed
     - 7.4 s
     - n/a
   * - ``make bench-of-netlist``, cut netlist
     - BENCH of 4.86 MB written
     - 11.2 to 13.5 s
     - 556 MB
   * - ``fault cut`` (fault-dft)
     - cut netlist written
     - 80.1 s
     - 251 MB
   * - ``fault atpg`` (fault-dft)
     - stops at an illegal instruction, no pattern
     - 112 to 135 s
     - 222 MB

2. Pattern generator
--------------------

``make quaigh-install`` runs ``cargo install quaigh --version 0.0.6 --locked``
with CARGO_HOME and the build folder below ``build/dft_tools/quaigh`` and an
empty HOME. Every crate downloaded, and the build stopped in the build script
of the solver binding, which clones the solver's source from a code host that
this machine cannot reach::

    error: failed to run custom build command for `rustsat-kissat v0.1.6`
      Could not clone repository https://github.com/arminbiere/kissat.git: failed to resolve address for github.com: Name or service not known; class=Net (12)
    error: failed to compile `quaigh v0.0.6`, intermediate artifacts can be found at `.../quaigh/target`.
    quaigh-install: cargo exit status 101 after 45.5 s

quaigh 0.0.6 asks for rustsat-kissat 0.1, and 0.1.6 is the last of that
series. Its deterministic step calls the solver for every fault that the
random patterns leave, so a build without it would not serve. No other source
of the solver was tried. The generator therefore has no run time on this
netlist, and the figure of review finding Q8 stays unmeasured.

3. Converter on the final netlist
---------------------------------

The converter was run on the final netlist as it stands::

    make bench-of-netlist DFT_NETLIST=build/results/ihp-sg13g2/sorata_fft/r30/6_final.v

It stopped after 9.8 to 14.8 s::

    ERROR: Assert `++it == cs.end()' failed in kernel/rtlil.cc:5852.
    bench-of-netlist: nl2bench exit status 1 after 14.8 s

nl2bench reads the netlist through its own Yosys (pyosys 0.60) without the
cell library and takes every cell connection as one bit. The first macro's
``A_ADDR`` (10 bits) breaks that. Two further runs on copies of the netlist
showed the next faults. With the macros deleted it stops at the first flop,
because the flop's Q function is its internal state::

    AssertionError: Unrecognized input port IQ in u_aon.g_dsp_spare[0].u_spare.g_ff[0].g_drive_1.u_ff of kind sg13g2_sdfrbpq_1

With the flops deleted as well, it stops at the first clock gate, whose GCLK
has a state function and no function (``TypeError: 'NoneType' object is not
subscriptable``). The converter serves only on a netlist that has been cut
down to its combinational logic.

4. Converter on a cut netlist
-----------------------------

A cut was written by Yosys in a scratch folder. Each flop's D net was exposed
as an output, except where it is another flop's Q net (1,326 nets), the flops,
clock gates and macros were deleted, and each flop's Q net became an input::

    expose @flop_d @flop_q %d @ports %d
    delete t:sg13g2_sdfrbpq_* t:sg13g2_slgcp_* t:RM_*
    expose -input @flop_q

``make bench-of-netlist`` on that copy then passed in 11.2 to 13.5 s::

    bench-of-netlist: nl2bench exit status 0 after 13.5 s
    bench-of-netlist: 7435 inputs, 5942 outputs, 120393 gates

The BENCH holds 133,772 lines (4,857,979 bytes) of two-input AND, OR and XOR,
NOT, BUF and constants, in the netlist's instance order rather than in signal
order. The converter removed 5,684 of the cut's 57,843 cells, which had no
load once the flops and macros were gone: the clock trees with their delay
cells, the scan-enable trees, the hold buffers on scan paths, the buffers and
ties in front of the macros, and the spare cells. Their faults are missing
from the BENCH.

The macros' outputs were handled as follows. The 456 read data nets that reach
a read capture register directly were set to constant 0 (``VSS``), where the
capture model has an unknown. The other 24 read data nets (21 of bank 10 and 3
of bank 11) reach their register through a buffer that the layout's repair
placed, and these are used in the BENCH but never defined. A generator given
this BENCH would credit the stuck-at-1 faults on the 456 paths as detected,
where the capture model leaves them unknown, much as review finding Q2
describes for macro outputs taken as free inputs.

Two checks were run on the BENCH, each outside the project:

* ABC's ``cec -n`` proved it equal to Yosys's own reading of the cut with the
  cell Liberty (both 7,435 inputs, 5,942 outputs and 73,400 AND nodes), with
  undriven nets set to 0 on both sides. A copy with one AND changed to OR
  failed at one output.
* Random vectors on the BENCH and on the capture model of the project's fault
  simulation (``dft/netlist_model.py`` as it stood, model built in 15.7 s)
  were compared at the 311 measured outputs and the 7,098 flop D pins, with
  the flops' Q and every input drawn at random. All 7,409 points agreed on
  512 vectors (seed 1) and on 300 vectors (seed 2), wherever the model is
  known. The model was unknown at the 480 read data points. The same copy
  with one AND changed to OR differed at one D pin in 112 of the 512 vectors.

5. fault-dft trial
------------------

fault-dft 0.9.4 installed from PyPI into a venv in 17.6 s, and was tried for
20 minutes on the final netlist. ``fault cut`` with both flop types, dsp_clk as
the clock and dsp_rst_n as the reset passed in 80.1 s, once the macros were
given as port declarations only. It fails on the PDK's SRAM models, which its
Verilog parser cannot read, and it takes a comma-separated list of model files
as one file name. The cut keeps only the D pin of each flop, so the logic that
drives SCD, SCE and RESET_B loses its load, and it leaves the clock gates and
macros in the netlist. ``fault atpg`` on that cut, with the kit's cell models
and dsp_clk as the clock, stopped three times, after 121 s with 100 vectors
and after 112 s and 135 s with 10, with no message. The debugger placed the
trap in its compaction step, on an empty list of vector and coverage pairs.
The trial was stopped there, so fault-dft gave no pattern and no figure.

6. Not done
-----------

The generator's run time and coverage on this netlist are not known, since it
did not build. The cut of section 4 and both checks were scratch runs and are
not part of the project, and the checks compare the logic function only. No
fault list, fault class or coverage was taken from the BENCH. The buffers on
24 read data nets of banks 10 and 11 were found in this run and are not yet
checked against the specification's rule that the read data enters its
register with no logic before it.
