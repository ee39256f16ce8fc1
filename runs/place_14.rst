Partition place-14: the engine's logic restructured for the slow corner
======================================================================

RTL of 61acbe7 with the flow of aa84529 (the tree balanced to 0.15 ns), run in a scratch checkout with
``make THREADS=8 lll_engine-cts``: synthesis, floorplan, grid, placement, scan, placement repair and the
clock-tree stage (``place-14``, ``cts-13``). Figures are the flow's own at the slow corner, on the wires
fitted to sign-off's extraction.

Cause
-----

After the tree rework of place-13 the partition still missed setup by 0.77 to 1.01 ns (cts-11, cts-12),
and every path near the worst was logic inside ``u_core``:

* the sequencer's operand choice for lanes 0 and 1, 7.0 ns from ``state[2]`` through the priority
  decode of the decision-path products, the suppression of the diagonal squares, a fanout tree and the
  operand multiplexer;
* the lanes' multipliers, whose partial-product tree was followed by a 3.4 ns carry chain in the same
  cycle;
* the first Newton step of ``eng_rsqrt``, and the choice of N in ``eng_lovasz`` feeding its stage 0.

Timed on the synthesized partition with an ideal clock, no wire load, the fanout buffered, the 5% late
derate and 225 ps of uncertainty, these paths had +0.78 to +1.1 ns, and on the same measure a path needs
about +1.9 ns to meet timing after placement and the tree.

Fix
---

Each unit was rearranged without any change at its ports in any cycle (61acbe7, described in the unit's
section of ``doc/engine.rst``). The lanes keep each product as a carry-save pair between their first and
second stage, ``eng_rsqrt`` writes its products and Newton steps as carry-save trees with parallel-prefix
adders that logic mapping keeps, ``eng_lovasz`` registers N after its choice, and the sequencer forms
one-hot operation selects with ``mu_ready`` deciding last. Lockstep simulation of each old module against
its new one (2 to 5 million random cycles), exhaustive products for the lanes and an induction proof for
``eng_lovasz`` show the same outputs in every cycle, and the engine bench gives the same output at four
and three lanes.

Results
-------

On the measure above, the worst register path of the core goes from +0.78 to +2.01 ns (a ``mu`` rounding
path inside the sequencer). Synthesis grows from 1,082,660 to 1,096,711 um2.

==========================================  ========================  ========================
Figure (slow)                               place-13, cts-12          place-14, cts-13
==========================================  ========================  ========================
RTL, flow                                   d3c88a0, aa84529          61acbe7, aa84529
Setup after placement                       -0.71 ns (TNS -11.2)      -0.05 ns (TNS -0.25)
Clock sinks after balancing                 2.375 to 2.668 ns         2.552 to 2.822 ns
Setup after the tree, all paths             -0.77 ns (TNS -28.0)      -0.17 ns (TNS -2.35)
Setup after the tree, register paths        -0.77 ns                  +0.018 ns
Hold after the tree                         -0.01 ns                  +0.03 ns
Hold buffers                                1,359                     1,449
Cells and macros over the core              54%                       53.9%
==========================================  ========================  ========================

The tree stage's worst paths are now the scan enable ports into the scan flops::

    -0.174  south_scan_en  ->  u_banks/g_phase[0].u_r_bank/macro_din[41]
    -0.172  south_scan_en  ->  u_boundary/ld_data[11]

Sign-off holds scan enable by case analysis in every mode, and on the tester it changes only between
shift and capture with the 40 ns shift clock, so the flow now gives it the 15 ns that the top gives its
own part of the net (5796432). Among register paths the worst are ``col_d`` into the norm of
``eng_lovasz`` (+0.018 ns), the lane operands (+0.06 to +0.1 ns) and the second Newton step's squares
(+0.08 ns).

Not run on place-14: routing, the ECO and sign-off. The partition of the release run (``make signoff``
on 3da2e09) starts from the same RTL with the scan enable constraint.

Leaf buffers and hold margin (cts-14)
-------------------------------------

The tree stage of place-14 was run again on the release run's placement (3da2e09, with the scan enable
constraint) with two changes that are not in the flow: ``sg13g2_buf_8`` instead of ``sg13g2_buf_16`` as
the tree builder's sink buffer, and a hold margin of 0.03 ns instead of 0.05 ns. Against the release
run's own tree stage on the same placement:

=======================================  ===================  ===================
Figure (slow, estimates)                 release tree stage   cts-14
=======================================  ===================  ===================
Clock sinks after balancing              2.552 to 2.822 ns    2.616 to 2.893 ns
Setup after the stage                    +0.01 ns             +0.08 ns
Hold after the stage                     +0.03 ns             -0.056 ns
Hold buffers                             1,449                1,220
Clock tree and delay cells               115,909 um2          101,020 um2
Cells and macros over the core           53.9%                53.15%
=======================================  ===================  ===================

The hold misses of cts-14 are all at the data inputs of the R bank 0 SRAM (``A_DIN[50]`` -0.056 ns and
six more), which the stage's hold repair left, so the lower margin is not safe at the macros as it
stands. The smaller leaf buffers alone are worth about 0.6 points of utilization and were not routed.

Release runs
------------

``make signoff THREADS=10`` from a clean clone of 3da2e09 (the RTL of 61acbe7 with the scan enable
constraint and the measured partition latency) met setup at placement (+0.08 ns) and after the tree
(+0.01 ns, hold +0.03 ns). Global routing read -0.41 ns (TNS -31.9 ns) and -0.10 ns after the route
stage's sizing, with hold at -0.12 ns on those parasitics. It was stopped in detailed routing, because
its RTL did not compile in Icarus for the four-state reset check (unpacked array parameters, replaced
by constant functions in 0f3721e).

The same target from a clean clone of 0f3721e met setup at placement (+0.05 ns) and after the tree
(+0.02 ns, hold +0.02 ns, sinks 2.348 to 2.629 ns, 1,345 hold buffers). Its global routing read
-0.56 ns before and -1.49 ns after the sizing, but with TNS -8.5 ns from four endpoints only: after the
sizing's legalization a ``sg13g2_buf_1`` in the sequencer drives 0.52 pF of global route, at 3.2 ns of
slew::

    4  0.517  3.242  1.997  7.855 ^ u_core/u_sequencer/place24177/X (sg13g2_buf_1)
    -1.487  u_core/u_sequencer/update_j[0] -> u_core/u_sequencer/g_check[1].second_minuend[7]

The route stage repairs only setup on global-route parasitics, by sizing, so that net waits for the
ECO's electrical repair on the extraction. Detailed routing ended with no violations, and on the flow's
extraction before the ECO the partition reads -0.85 ns with TNS -2.83 ns: the four ``second_minuend``
endpoints behind that net, then -0.08 ns on the lane operands::

    -0.854  u_core/u_sequencer/update_j[0]  ->  u_core/u_sequencer/g_check[1].second_minuend[7]
    -0.078  u_core/u_sequencer/rot_k[1]     ->  u_core/u_mularray/g_lane[1].b_in[1]

Hold reads -0.03 ns. The run goes on through the ECO, the partition's sign-off and the top.
