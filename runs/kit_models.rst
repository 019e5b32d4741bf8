.. ---------------------------------------------------------------------------
.. kit_models.rst  Final netlists on the kit's SRAM models
.. ---------------------------------------------------------------------------

Final netlists on the kit's SRAM models
=======================================

1. Purpose
----------

Every bench run and every netlist run of the sign-off command reads the
project's own SRAM models in ``tb/``, which can carry a stuck cell for the BIST
fault run. Memory BIST on the final netlist therefore rested on those models
alone. Two runs check them against the functional models of the PDK: a
lockstep bench of each macro type, and the sign-off command's netlist bench
runs with the PDK's models in their place.

2. Lockstep of the models
-------------------------

The bench in ``tests/sram/`` drives the project's model and the PDK's model
of one macro type from the same pins and compares every output a quarter
period after each clock edge. An unknown bit in one model only is a mismatch,
and a bit unknown in both is counted and matches. The directed part covers
both ports at once, a write and a read of one word in one cycle on the two
ports, a write with REN set, byte and bit masks including an empty mask, MEN
low, and BIST_EN raised and lowered among functional traffic with and without
the guard cycles, on one port or both, with the unused clock stopped or
running. Random traffic follows on every input pin, with gated clock edges,
and a part with X and Z on the inputs. Writes of both ports to one word at
one edge are left out, because the macro does not define them. The bench
fails if any case never occurred.

``make sram-lockstep`` ran both macro types at 1,000,000 random cycles, and the
same bench ran for seeds 1 to 8. The outcome of seed 1 is given in the table.

=========  ===========  ==========  ==========  =====================
Macro      Cycles       Compares    Mismatches  Unknown bits matched
=========  ===========  ==========  ==========  =====================
2P         1,008,260    4,033,038   0           2,862,638
1P         1,006,388    2,012,775   0           1,431,152
=========  ===========  ==========  ==========  =====================

No seed found a difference, so the project's models were left unchanged.
``make sram-lockstep-bad`` runs the bench on four wrong copies of the array
model, with the write mask inverted, the written word not returned under REN,
the port clocks swapped, and BIST_EN taken as 0 while unknown. Each failed on
both macro types with mismatches, for example (single-port macro, then
two-port)::

    MISMATCH 20507.5 ns cycle 2051 port A (write with REN): own 06ec5ff6, kit 2050fd72
    MISMATCH 72907.5 ns cycle 7291 port A (random traffic with unknown inputs): own XXXaX0XX, kit c277c60f

The PDK's timing view, read without FUNCTIONAL, also matched in one run of
20,000 cycles on the two-port macro, with specify paths on and off.

3. Netlist runs on the PDK's models
-----------------------------------

The target ``kit-models-gatesim`` writes ``build/kit_models.toml``, a copy of
the sign-off configuration whose macro models name the PDK's wrapper and core
files, and ``build/kit_models.json``, a copy of the design file without the run
``+test=bist_fault +stuck_cell``, since the PDK's models carry no stuck cell.
The gatesim group ran on the synthesized and final netlists of release 1.0
(run L5) with::

    signoff run build/kit_models.toml --only gatesim -j 4 \
        -D results=RELEASE/build/results/ihp-sg13g2/sorata_fft/base \
        -D synth=RELEASE/build/synth/sorata_fft.v --out OUT

where ``RELEASE`` is the checkout in which release 1.0 was built and ``OUT``
a folder of its own. Its verdict was::

    PASS  gatesim      20 of 20 items passed, 634 s
    SIGNOFF PARTIAL sorata_fft (not signed off): 1 passed; not run: lock, ...

A second run through ``make kit-models-gatesim`` with the same ``-D`` values
in ``KIT_MODELS_ARGS`` gave the same verdict in 705 s. Every item passed from
seeds 1 to 3 and from all ones, the BIST run included
(``final/test=bist: passes from seed1, seed2, seed3, ones``). The models that
the netlist bench compiled were the PDK's, as its ``models.sv`` shows. The
group is compared with the release run on the project's models in the table.

=========================  =====================  =====================
Item                       Project's models (L5)  PDK's models
=========================  =====================  =====================
Runs on each netlist       11                     10
Items passed               22 of 22               20 of 20
Memory BIST, final         pass                   pass
BIST fault run             pass                   not run
=========================  =====================  =====================

The final netlist of release 1.1 (run E2) ran the same way through ``make
kit-models-gatesim-eco`` in the clean clone where ``make eco`` had built it.
Its configuration copy, ``build/eco/kit_models.toml``, adds the project's
array model file for the package of its write record, which the patched bench
imports, and leaves out the ECO's sweep run with the BIST fault run, since
both carry a stuck cell and the sweep needs the write record. Its verdict
was::

    PASS  gatesim      20 of 20 items passed, 572 s
    SIGNOFF PARTIAL sorata_fft_eco (not signed off): 1 passed; not run: lock, ...

4. Not checked
--------------

The BIST fault run cannot run on the PDK's models, so the stuck cell is
checked on the project's models only, and so is the ECO's sweep run. Two-port writes to one word at one edge
are not compared. Timing of the macros is not part of either run, since both
run the functional views with no delay.
