Partition with the ECO stage, and its second sign-off run
=========================================================

Flow of 3134330 (RTL of 40d7b66, synthesized without state re-encoding), ``make THREADS=8
lll_engine-route``, then the ECO, finish, GDS and abstract stages run one by one with the same
commands as the Makefile's (ECO on 10 threads), then ``signoff run signoff/lll_engine.toml -j 8
--record``. The later commits change the partition's stages only by hooks that the partition does
not use and by the removal of an unused procedure. Figures are the flow's own unless a line says
sign-off.

Placement and clock tree (place-10, cts-6)
------------------------------------------

Synthesis gave 47,296 cells. Placement came out at -0.23 ns (TNS -0.64 ns; first recorded here as
-1.23 ns and -8.49 ns, which no report of the run holds, see ``route_7.rst``), on the multiplier of lane
0 (``b_in`` into ``high_term``), with 41 channel-split buffers and 80 chained rebuffer cells removed.
After the tree, the first setup repair reached -0.52 ns; 454 chained rebuffer cells were then removed,
followed by the electrical repair of 38aafb1 (four buffers, where cts-5 had left nets of 380 fF), and
1,121 hold buffers went in. The stage ended at -0.51 ns (TNS -2.45 ns) and hold +0.04 ns on placement
parasitics, 55% of the core.

Routing (route-6)
-----------------

==================================  ====================================================
Step                                Result
==================================  ====================================================
Global routing                      no overflow on any layer
Timing on global-route parasitics   -1.20 ns, TNS -107.6 ns; hold -0.33 ns
Antenna repair, margin 30%          293 violations, then 76, then 5, then 0: 328 diodes
                                    and 128 jumpers
Detailed routing                    20,937 violations after the first pass, 4,553,
                                    3,909, 42, 2, 2, then 0; 32 minutes on 8 threads
``check_antennas`` after routing    28 nets
==================================  ====================================================

ECO stage (eco-1)
-----------------

The ECO reads the routed layout, extracts it, places diodes where the routed wiring breaks the antenna
ratio, repairs slew and capacitance, setup and then hold on the extracted parasitics, legalizes only
new and resized cells, and routes every signal net again from the updated global routes.

Routing only the changed nets did not work. With the router's own wiring read back from the database,
detailed routing stopped with DRT-1010 ("unsupported non-orthogonal wire") on 29 nets, all of them on
SRAM or port pins. With those nets unrouted as well, its first pass met 175,000 violations, against
about 20,000 when routing from scratch, and was stopped. Every signal net is therefore routed again.

===========================  ===================  ===================
Figure                       route-6 (extracted)  after the ECO
===========================  ===================  ===================
Setup WNS / TNS (ns)         -2.04 / -24.19       -0.66 / -6.10
Hold WNS / TNS (ns)          -0.24 / -26.71       0.00 / 0.00
Antenna nets                 28                   40
Detailed routing             0 violations         0 violations
===========================  ===================  ===================

The ECO found 28 nets over the antenna ratio and added 52 diodes, 19 buffers and 5 resized cells for
slew and capacitance (36 nets), 160 cells sized up for setup, and 511 hold buffers. Detailed routing took 23 minutes on 10 threads. Two nets of the sequencer (``_19441_``, 4.67
ns of slew at the slow corner) and one of ``rot_value[153]`` (0.33 pF) were not repaired. The new
routing breaks the antenna ratio on 40 nets, more than before the ECO, since the diodes were placed
for the old routing.

A trap met on the way: OpenROAD reads a stage's script while it runs it, so editing the script of a
running stage broke the first ECO run at its last line, and the stage was run again.

Sign-off run on eco-1
---------------------

``signoff run signoff/lll_engine.toml -j 8 --record`` on route-6 with eco-1, stopped during its DRC
decks after 28 minutes, once the routing check had shown the missing patches. It therefore left no
``report.json`` and no line in ``runs/signoff.csv``; the verdicts below are from its console output.

============  =======  ==================================================================================
Check         Result   Figures and cause
============  =======  ==================================================================================
lock, design  pass
size          pass     47,296 cells at synthesis
bench         pass     15 items (the top's bench, the partition tested where it stands)
gatesim       pass     24 of 24 runs on the synthesized and final netlists, random starts and all ones
coverage      pass
structure     pass
crossings     pass     5 items, the ``rst_n`` reset crossing among them
equiv         pass
rtl           pass     every register proved equal to the RTL (1,373 differed on route-5, from
                       re-encoded state machines)
placement     pass
grid, macros  pass
parasitics    pass
corners       pass
sdc           pass
exceptions    pass
constrained   pass
power         pass
ir            pass     ideal supplies on the 81 TopMetal1 pin shapes of each rail
lvs           pass
slack         fail     setup -0.744 ns in func and mbist at the slow corner, lane 0's multiplier
                       (``b_in[9]`` to ``high_term[30]``), 141 of 11,306 endpoints, TNS -22.49 ns;
                       every hold item passes
electrical    fail     slew: 5 pins, worst ``u_core/u_sequencer/_36851_/A1`` 5.207 ns (limit 2.507);
                       capacitance: 14 pins, worst ``place19987/X`` 681.6 fF (limit 600)
clocks        fail     clock-pin slew at the typical corner: 22 of 5,316 pins over 150 ps, worst
                       290.98 ps at ``u_core/u_sequencer/r_wr_data[14]``
antenna       fail     40 nets, worst ratio 791.6 on ``north_ld_data[42]`` (Metal4)
routing       fail     9,567 minimum-area violations on Metal2 to Metal4 and 7 Metal2 spacing
                       violations: the ECO wrote its database after extraction, which drops the
                       router's patches
drc           not run  stopped
============  =======  ==================================================================================

The ECO stage writes its database before the extraction since the commit after 50c6f46.

Sign-off run on eco-1 with the router's patches
-----------------------------------------------

The ECO stage of 40c6e25 was run again on route-6 (same repair, same 0 routing violations, setup
-0.66 ns and hold 0.00 ns in the flow's extraction, 40 antenna nets), this time writing its database
before the extraction, then the finish and GDS stages, then ``signoff run signoff/lll_engine.toml -j 12
--record``. Every check gave the verdict of the run above, except that routing now passes (6 of 6
items). Slack, electrical, clocks, antenna and mutants are open, each on its row of
``signoff/pending``.

The DRC decks passed (3 of 3 items, 57 minutes; density was not checked). The verdict was SIGNOFF
OPEN: 23 checks passed, and mutants, antenna, slack, clocks and electrical are open. The run took 58
minutes on 12 threads, and its figures are in ``runs/signoff.csv`` (power 108.8 mW on the virus run,
setup slack -0.744 ns, hold slack +0.048 ns).

ECO runs eco-2 and eco-3 (scratch)
----------------------------------

Both start from route-6's routed database, on five and six threads, and neither was taken to
sign-off in this round.

eco-2 added antenna rounds inside the routing session (diodes, then detailed routing of the changed
nets, three rounds at most), repair margins of 25% on slew and capacitance, and a buffer at the far
sinks of every clock net over 140 ps at the slow corner (13 nets, among them the sequencer's
``r_wr_data`` net that sign-off measured at 291 ps). The antenna rounds left 32, 3 and then 1 net over
the ratio, against 40 nets after eco-1. Hold, however, ended at -0.18 ns (TNS -4.5 ns) on scan paths
into those far sinks, whose clock now came up to 0.5 ns later. The new clock nets had no wires when
hold was repaired, so their delay was not seen::

    eco-2 after repair    setup -0.67 ns (TNS -8.42)   hold -0.18 ns (TNS -4.50)

The clock buffers were then taken out of the ECO stage, since they belong before hold repair on a
tree with parasitics, that is in the clock-tree stage. eco-3 runs the ECO stage without them.

eco-3 ran the ECO stage of 55e4f0d (antenna rounds and 25% repair margins, no clock buffers) on five
threads in 1 hour 57 minutes. Three rounds left 39, 9 and then 7 nets over the ratio, and the flow's
extraction gave::

    eco-3 after repair    setup -0.72 ns (TNS -5.41)   hold 0.00 ns

It was not taken through the abstract and sign-off in this round, so route-6 with eco-1 stays the
partition's signed-off layout.

ECO run eco-4 (scratch)
-----------------------

eco-4 ran the ECO stage of a51f001 on route-6's routed database, six threads, 1 hour 49 minutes,
then the finish stage. Two changes came in for it: the flow's data slew bound of 1.0 ns, which sign-off's worst
path called for (a ``sg13g2_nand4_1`` in lane 0's multiplier drove 85 fF at 1.53 ns of slew, 1.28 ns
in one stage), and a setup margin of 0.3 ns. Before routing, the repair looked good: 1,469 slew
violations fixed (691 buffers, 1,163 cells resized), setup from -1.58 ns to -0.32 ns in the
repair's own report, 524 hold buffers and 40 new cells moved off the macros before legalization.

The ECO stage then routes every net again from scratch, clock nets included. On the partition that
moved the clock tree's arrivals: the worst path after extraction launches at 3.50 ns and captures
at 2.47 ns, 1 ns of skew that the tree did not have::

    eco-4 final       setup -1.35 ns (TNS -128.7)   hold -0.38 ns (TNS -229.2)
    antenna rounds    127, 13, then 8 nets over the ratio
    electrical        one slew pin at 3.05 ns, one capacitance pin at 0.45 pF

eco-4 is therefore not taken to sign-off, and route-6 with eco-1 stays the partition's signed-off
layout. The ECO stage needs to keep the clock nets' routing (or route them first, as the route stage
does) before it can serve the partition.
