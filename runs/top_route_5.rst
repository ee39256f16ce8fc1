Top route-5: the committed flow with the corrected grid, and its ECO
====================================================================

Flow of cc8144a in a scratch checkout, on the partition's abstract of route-6 with eco-1: every
stage from the floorplan to the finish stage with the Makefile's commands on eight threads
(``STAGES="floorplan pdn global_place scan place cts route eco finish"``), then the GDS stage's
KLayout command. Figures are the flow's own unless a line says sign-off.

===========================  =====================================================================
Stage                        Result
===========================  =====================================================================
Floorplan, grid              outline 4,434.24 x 2,955.96 um; the grid script of bbc5def (jumpers
                             and tap pads 2 um from every strap and from the partitions); taps as
                             in the sign-off configuration
Placement                    +0.06 ns, TNS 0.00 ns (slow corner, ideal clocks)
Clock tree                   setup +0.06 ns, hold +0.09 ns; 544 port registers, 392 delay stages,
                             arrivals 3.253 to 3.864 ns against a mean of 3.695 ns
Global routing               no overflow (17.2% of the grid in use; Metal3 25.1%); 3,201 diodes at
                             partition pins; -0.82 ns setup on global-route parasitics
Detailed routing             0 violations; antenna rounds 22 nets, then 0 (49 diodes); 49 minutes
ECO                          before: setup -0.31 ns, hold -0.15 ns (flow's extraction);
                             repair: 146 buffers and 203 resized cells for slew (763 pins), 34
                             sized up for setup, 307 hold buffers; second electrical pass on
                             placement estimates: 128 buffers in 552 nets (523 slew, 50 fanout);
                             50 new diodes at partition pins; antenna rounds 74, 6, 1 nets;
                             0 routing violations; 73 minutes
After the ECO                setup -0.84 ns (TNS -7.02 ns), hold +0.07 ns; worst data slew 2.41 ns
                             (a partition output, ``u_eng0/south_ul_data[25]``, driving its wire to
                             a repair buffer), 33 pins over 2.0 ns, against the library's 2.51
===========================  =====================================================================

The ECO made setup worse. Its worst path (-0.838 ns) runs from ``u_merge_west/read_pointer[0]``
through its select tree, where the second electrical pass had put two ``sg13g2_buf_1`` for fanout
(``fanout28745``, ``fanout28744``: 122 and 140 fF, 0.63 and 0.96 ns), and no setup repair followed
that pass. The ECO stage now repairs setup and hold again after it (the commit after 066f6e8); that
stage is being run again on route-5's routed database as a scratch run (``topm``).

Sign-off run on route-5
-----------------------

``signoff run signoff/flagtail.toml -j 6 --record`` in the scratch checkout, with route-6's partition
views and its sign-off report beside it (no locked limits there, so lock was not compared). Verdict
SIGNOFF FAIL: 23 checks pass; drc and electrical fail only on their stale pending rows; mutants,
slack, clocks and levels (the partition's own run is open) are open. 2 hours 40 minutes, DRC 1 hour
57 minutes of it.

============  =======  ==================================================================================
Check         Result   Figures and cause
============  =======  ==================================================================================
drc           pass     the back-end deck's 862 rules find nothing: the TopMetal2 grid of bbc5def is clean
                       (route-4 had 2,006 items); it failed only on route-4's pending row (removed).
                       Partitions are black boxes here; density not checked
electrical    pass     every slew and capacitance item passes; the three ECO buffers of route-4 are
                       gone; it failed only on route-4's pending row (removed)
ir            pass     0.665% on VDD (7.98 mV), 0.506% on VSS (6.07 mV) against 0.9%; power 493.9 mW
lvs, routing  pass
antenna       pass
gatesim       pass     24 of 24
slack         open     setup -1.257 ns in func and mbist (24 of 13,618 endpoints, TNS -14.5 ns), the west
                       merge stage's select tree through the ECO's ``sg13g2_buf_1`` fanout buffers;
                       recovery -0.087 ns in shift (``rst_n``, 16 endpoints); hold +0.092 ns
clocks        open     2 clock pins at 169 ps at the typical corner: ``u_reg_reset/stage1`` and
                       ``stage2``, on a leaf net whose ``sg13g2_buf_16`` stands about 700 um away
mutants      open     25 of 30 and 17 of 20, as before
============  =======  ==================================================================================

ECO of fb35f49 on route-5 (scratch ``topm``)
--------------------------------------------

The ECO stage of fb35f49 (setup and hold repaired again after the second electrical pass) on
route-5's routed database, four threads, 2 hours 6 minutes, then the finish and GDS stages. The
second pass's repair added 17 buffers and sized up 13 cells for setup, and 683 hold buffers (hold
reads worse on placement estimates than on the extraction). Flow's extraction::

    topm after the ECO    setup -0.34 ns (TNS -1.79 ns)   hold +0.09 ns
    route-5's ECO         setup -0.84 ns (TNS -7.02 ns)   hold +0.07 ns
    antenna rounds        66, 2, then 0 nets over the ratio; 0 routing violations

Then ``signoff run signoff/flagtail.toml --only slack,electrical,clocks,routing,antenna -j 4``
(its checkout still held route-4's pending rows):

============  =======  ==================================================================================
Check         Result   Figures and cause
============  =======  ==================================================================================
slack         open     setup -0.708 ns in func and mbist (26 of 13,618 endpoints, TNS -7.57 ns), the same
                       select tree of the west merge stage (route-5: -1.257 ns); recovery in shift now met
                       (+0.103 ns); hold +0.101 ns
electrical    pass     it failed only on route-4's pending row
clocks        open     the same two reset-synchronizer clock pins, now 186.7 ps at the typical corner
routing       pass
antenna       pass
============  =======  ==================================================================================

DRC, LVS, IR and the rest of the sign-off were not run on ``topm``, so route-5 stays the top's
signed-off layout of record.

The strict antenna check on ``topm``'s GDS (48 minutes, one thread)::

    strict_antenna FAIL: 474 of 536 items on 91 gate shapes, worst 1196.9 on Ant.b_Metal4

Placed by cell (a scratch script after the one used on route-4), the distinct items are 47 inside
route-6's partition, which ``topm`` holds (route-7's partition alone shows none), and 3 at the top
(route-4: 20, 19 of them behind partition outputs), the worst of these 638.7 at a ``sg13g2_buf_4``
of the placement stage.

What bounds the top's setup now: on ``topm`` the worst path spends 5.5 ns in the fanout of
``u_merge_west/read_pointer[0]``: after ``fanout28745`` (``sg13g2_buf_1``, 130 fF) and ``fanout28744``
from the ECO, the placement stage's electrical repair had built the select net as a chain of seven
``sg13g2_buf_2`` (``place17898`` to ``place17885``), each driving six to nine loads and the next
buffer, 0.49 to 0.62 ns a stage. A tree of that fanout (about 60 loads under the library's fanout
limit of 8) needs two or three levels. Already on route-5's placement the select passes nine
buffers in series (4.8 ns from the clock pin to the last, +0.068 ns slack with ideal clocks).

One idea was judged at placement, in a scratch copy (``topn``) of route-5's scan database: the
placement stage's first electrical repair with gain-based buffering (``repair_design -buffer_gain
4.0``). Placement came out at +0.05 ns (route-5: +0.06 ns), but the select still passes fifteen
buffers in series, ``gain*`` and ``place*`` cells alternating, and reaches its last load at 5.1 ns.
It was not adopted. The loads of the select lie spread along the merge stage's output bits, so
that every repair strings its buffers after one another; a copy of the select register for each
group of output bits, or a region that keeps the stage's output flops together, would shorten it,
and neither has been tried.
