Partition route-9: the new seed-table stage, bank clock gates kept whole
========================================================================

Flow and RTL of d3c88a0, run in a scratch checkout with the Makefile's stage targets on ten threads
(``place-13``, ``cts-9``, ``route-9`` and its ECO, finish and GDS). Against route-8 it changes two
things: ``eng_rsqrt`` looks the seed square up at all 16 places of the leading bit pair beside the
count, and the bank wrappers' clock gates are no longer split. The ECO keeps the channels' middles
blocked again. Figures are the flow's own, at the slow corner.

Placement
---------

The path from the sequencer's request select into the seed table, -1.48 ns on place-12, is gone::

    worst slack max -0.71   tns max -11.17
    -0.713  u_core/u_rsqrt/seed1[6]  ->  u_core/u_rsqrt/y2[15]

The worst paths are now the first Newton step of ``eng_rsqrt`` (-0.71 ns), the sequencer's lane operand
select (-0.55 ns) and lane 1's multiplier (-0.52 ns). Synthesis grew by 22,900 um2 for the 16 tables
(``eng_rsqrt`` 10,330 cells), and placement is at 49% of the core (47.1% on place-12).

Clock tree
----------

With the bank wrappers' 23 gates kept whole, the split made 325 copies (602 on cts-8), and the stage
ended at setup -0.85 ns and hold -0.09 ns (cts-8: -4.37 and +0.04 ns) with 2,360 clock buffers (2,759)
and 680 hold buffers (1,379). The area is still 55% of the core. The worst paths all had their capture
clock 0.4 to 0.55 ns before their launch clock:

=======================================================  =========  =========  =======
Path                                                     Launch     Capture    Slack
=======================================================  =========  =========  =======
``u_rsqrt/seed1[2]`` to ``u_rsqrt/y2[15]``               3.272      2.856      -0.851
``g_lane[1].b_in[5]`` to ``g_lane[1].low_term[23]``      3.352      2.883      -0.841
``staged_result[68]`` to ``update_bad``                  3.350      2.808      -0.793
=======================================================  =========  =========  =======

The tree's own report gave 1.23 to 3.70 ns right after the builder, so the tree, and not only the
logic, was worth reworking before routing again (cts-10 and cts-11 below).

Routing and ECO
---------------

Global routing needed one round of extra iterations and left no overflow. Setup sizing on its
parasitics went from -1.58 to -1.56 ns by its own count and read -1.67 ns after the incremental route.
Detailed routing reached 0 violations, and its antenna rounds left 3 nets. Before the ECO, the flow's
extraction with the corner scale read setup -1.05 ns (TNS -54.8 ns) and hold -0.06 ns (route-8: -2.80
and -0.24 ns), with the channels' middles blocked, so legalization placed every cell.

The ECO's first repair, on the extraction, reached -0.763 ns; its second, on placement estimates after
legalization, reported -0.839 ns with 504 new buffers. After the reroute the layout reads -2.02 ns
(TNS -135.5 ns) and hold +0.04 ns. The worst path runs through 30 ``sg13g2_buf_1`` in series
(``rebuffer47716`` to ``rebuffer47743``) from ``staged_result[35]`` to ``update_value[21]``: the second
repair buffered on estimates, which gave such strings almost no wire, and routed they cost 3.6 ns. The
flow removes such strings after the placement and tree repairs, but not in the ECO. Since 86a5418 the
ECO's second setup repair only sizes and swaps. The ECO's routing reached 0 violations and one antenna
net.

==========================================  ===========================  ===========================
Figure                                      route-8                      route-9
==========================================  ===========================  ===========================
Placement, setup                            -1.48 ns                     -0.71 ns
After the tree, setup / hold                -4.37 / +0.04 ns             -0.85 / -0.09 ns
Clock buffers, hold buffers                 2,759, 1,379                 2,360, 680
Global route, setup (after sizing)          -2.51 ns                     -1.67 ns
Before the ECO, setup / hold                -2.80 / -0.24 ns             -1.05 / -0.06 ns
After the ECO, setup / hold                 (did not finish)             -2.02 / +0.04 ns
Utilization after the tree                  55%                          55%
==========================================  ===========================  ===========================

Not run on route-9: sign-off, abstract and every own measurement. Its GDS was written
(``make build/lll_engine/final.gds`` in the scratch checkout) but not checked.

Clock trees on the same placement
---------------------------------

Two reworks of the tree were run on place-13's placement, each through its whole clock-tree stage:

=========================================  ================  ================  ================
Figure (slow, fitted wires, estimates)     cts-9             cts-10            cts-11
=========================================  ================  ================  ================
Flow                                       d3c88a0           f393be7           33efa51
Arrivals, min to max                       3.03 to 3.70      3.02 to 3.36      2.31 to 2.66
Skew (all flops and SRAM clock pins)       0.667             0.332             0.350
Fast corner, skew                          0.457             0.237             0.294
Tree and delay cells                       2,635             2,524             2,314
Hold buffers                               680               1,676             1,357
Setup / hold after the stage               -0.85 / -0.09     -0.845 / +0.02    -1.01 / +0.01
Core utilization                           55%               55%               54%
=========================================  ================  ================  ================

cts-10 adds a buffer in their own band for loads that the tree reached across the SRAM column and a
balancing pass that delays the early parts of the tree to within 0.3 ns of the latest sink. cts-11
sets the tree's stages 400 um apart instead of 180 um and first takes out the tree builder's own delay
buffers, about 1 ns in front of most sinks. Setup after the stage did not follow the skew: the worst
paths are the same logic in all three, and cts-11's worst path has 0.51 ns between its launch and
capture clocks. cts-9's figures above come from the same measurement as the other two, so they differ
slightly from the stage's own report. cts-10 went on to route-10 and cts-11 to route-11 (in progress). Route-10 read -1.03 ns before its ECO,
as route-9 did. Its ECO, with the second repair sizing only, reached -0.686 ns on the extraction and
-0.894 ns on estimates after legalization, but the incremental global routing of its 1,102 changed nets
then stopped at once on congestion (GRT-0232). Since 9885ae1 the ECO routes every net again from
scratch when that happens, and a second ECO of route-10 runs with it.

cts-12 repeats cts-11 with the balancing window narrowed from 0.3 to 0.15 ns in four passes (aa84529).
The two trees that the tree builder makes, one for the registers and one for the clock gates and SRAMs,
part at the clock pin, so each end of a path carries its own 5% derate and no common path gives any of
it back. The worst paths' capture clock then arrived 0.5 ns before their launch clock::

    cts-11   2.584  launch  u_core/u_sequencer/state[2]   (late, derated)
             2.074  capture u_core/u_mularray/g_lane[1].a_in[2]   (early, derated)   slack -1.005
    cts-12   2.563  launch  u_core/u_sequencer/state[2]
             2.296  capture u_core/u_mularray/g_lane[1].a_in[2]                        slack -0.682

The sinks ended at 2.375 to 2.668 ns (0.29 ns), the stage at -0.77 ns (TNS -28.0 ns) and hold -0.01 ns
with 1,359 hold buffers, against -1.01 ns and 1,357 on cts-11.

Route-11 reached detailed routing with no violations and read -1.09 ns before its ECO on the flow's
extraction (hold -0.12 ns), the same sequencer paths as route-10. Its ECO met GRT-0232 again, went to
the full global routing of 9885ae1 as designed, and was stopped during its detailed routing once the
restructured engine logic (place-14, ``runs/place_14.rst``) made this RTL obsolete. Route-11 was not
signed off and its tree was not measured on sign-off's parasitics.
