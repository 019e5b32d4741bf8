.. ---------------------------------------------------------------------------
.. sizing.rst  Choice of PRODUCT_W from trial synthesis
.. ---------------------------------------------------------------------------

Sizing of PRODUCT_W
===================

1. Runs
-------

The whole block was synthesized at the slow corner (1.08 V, 125 C) with the
project's synthesis script and the flow's constraints, once for each value of
PRODUCT_W, on the RTL of commit 99507e6 with the region tops, slot controller
and command receiver as they stood in the working tree that day. Only the
package value differed between the runs. The instance count includes every
mapped cell and the 15 macros, and no buffer, because the script removes the
mapping buffers.

The counts are given in the table.

==========  ==========  ==========  ==========================
PRODUCT_W   Instances   Registers   Estimated setup margin
==========  ==========  ==========  ==========================
14          53,136      6,781       0.29 ns
16          55,763      6,796       0.33 ns
18          58,689      7,029       0.22 ns
==========  ==========  ==========  ==========================

2. Choice
---------

PRODUCT_W is set to 14, the value whose count comes nearest the planned 32,000
instances. Every value of the accepted range lies far above that figure, and
14 still leaves the block 21,000 instances over it. Neither padding nor
removing function is a remedy, so the count stands as measured and is reported
as a miss of the planned size. It lies within the specification's ceiling of
64,000 cells.

The butterfly datapath alone accounts for 22,500 of the instances at 14 (three
complex multipliers, about 60% of it), and the four stream converters for
about 18,000, of which each float-to-fixed output unit takes 6,200 with its
skid buffer. These were the largest items found in unit synthesis.

With PRODUCT_W at 14 the reference model's transforms of full-scale noise
reach 63 to 64 dB against a floating-point DFT, against 67 to 68 dB at 16.
