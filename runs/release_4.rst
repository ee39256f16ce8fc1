Release run 4: make signoff of ebf25a2, then of c5eb655
=======================================================

``make signoff THREADS=10 PARTITION_SIGNOFF_CORES=5 SIGNOFF_CORES=8`` in the clone of release-3, on
ebf25a2, which adds the ECO's diodes beside the gates (``flow/antenna.tcl``). Make compares the
content of each stage's inputs, so it kept release-3's partition flow up to the route stage and its
top flow up to the tree, whose inputs had not changed, and redid the partition's ECO and everything
after it. Before the partition's sign-off started, the clone was moved to f4cef3d, which differs from
ebf25a2 only in ``signoff/pending`` (the clocks row removed), a test input and the documents, so no
stage's inputs changed. CI ran beside it.

Partition
---------

=============================  =====================================================================
Stage                          Result (flow's figures, slow corner)
=============================  =====================================================================
Before the ECO (extraction)    -0.20 ns (TNS -1.19 ns), hold -0.51 ns (TNS -4.12 ns), now with the
                               parasitics of the 445 renamed clock nets
ECO                            first pass: 155 cells resized and 113 buffers for slew, capacitance and
                               fanout, 6 resized for setup, 269 hold buffers; 5 clock buffer copies;
                               second pass: 31 buffers, 6 resized, 26 hold buffers; every signal net
                               routed again
Antenna rounds                 31 nets over the ratio, then 5, then 0. The 5 were left by the first
                               round's ``repair_antennas``, and each got a diode beside its gate in
                               the second (0.1 to 15 um in y, 0.2 to 5.5 um off in x)
After the ECO (extraction)     setup +0.01 ns, hold +0.03 ns; 17 pins over the 1 ns slew limit in the
                               flow's report, worst 1.26 ns (``wire38145/A``)
Cells                          1,059,926 um2 of cells and 372,722 um2 of macros on 2,656,537 um2,
                               53.9%; clock tree 110,965 um2 (2,640 cells)
=============================  =====================================================================

The ECO took 49 minutes (17:22 to 18:11) and the partition was at its abstract at 18:18, 66 minutes
after the start.

Partition sign-off
------------------

``signoff run signoff/lll_engine.toml -j 5 --record``, beside the top's flow, took 56 minutes
(18:18 to 19:14). Verdict FAIL: 27 checks passed, DRC failed and mutants stayed open on their row.

=============  ==========================================================================================
Check          Result
=============  ==========================================================================================
slack          setup +0.158 ns at slow (func and mbist), hold +0.058 ns at fast, 63 of 63 items
antenna        pass
electrical     28 of 28 items, fanout included
clocks         pass, worst register clock pin 82.9 ps at typical, port-register skew 0.196 ns at slow
ir             VDD 0.108% (1.3 mV), VSS 0.096% (1.15 mV), against 0.7%
power          113 mW on the virus run at typical, 100% of pins annotated
lvs, equiv     pass
gatesim, rtl   pass
coverage       99.5% of lines, 98.1% of branches
mutants        25 of 30 (bar 26), control 14 of 20 (open, on its row)
drc            4,347 NW.b and 302 pSD.b errors (NWell and pSD notches), all in the gaps between cells
=============  ==========================================================================================

The DRC errors come from the ECO. Its database holds no filler cells (36,630 open gaps in the rows).
The second antenna round placed only diodes beside the gates, removed the fillers first, and its
``filler_placement`` then reported "Placed 0 filler instances", so every later stage had open rows.
The first round, where ``repair_antennas`` ran, filled 91,387 gaps. Three scratch sessions on
release-3's ECO database (fillers placed, removed and placed again, with diodes beside gates, with a
detailed route between, and with ``repair_antennas`` before) placed every filler each time. A fourth,
with ``repair_antennas``, filler placement and a detailed route in that order before the diodes beside
the gate, placed none, as the ECO had. The ECO now counts the fillers after each round against the first
placement, reloads the placer's rows by a detailed placement with every cell locked and fills again
where fewer than 99% went in, and stops the stage if that also falls short (c5eb655). In the fourth
session that fallback placed 91,416 fillers, against 91,418 before the new diode went in.

Top, first pass
---------------

The top's flow reused release-3's stages up to the tree, since the partition's views had not changed in
content. Its route stage found no overflow, and detailed routing ended with 0 violations. The antenna
rounds found 19 nets and then none. The ECO had started when the run was stopped.

=============================  =====================================================================
Stage                          Result (flow's figures, slow corner)
=============================  =====================================================================
Placement                      -0.09 ns, hold -0.52 ns before the tree
Clock tree                     -0.13 ns (TNS -0.27 ns), hold +0.08 ns
Global routing                 +0.14 ns, hold -0.05 ns; three repair rounds left 1 slew violation
=============================  =====================================================================

Second pass on c5eb655
----------------------

At 19:37 the run was stopped in the top's ECO, and the clone was moved to c5eb655 (and before the
partition's sign-off to 69a5bff, which changes only the text of a pending row and the documents). Make
redid the partition's ECO and every stage after it. The ECO repeated the first pass up to the second
antenna round, whose filler placement again placed none. The new check caught it::

    Antenna round 2: 5 nets over the ratio
    Diodes beside the gates of nets still over the ratio: 5
    [INFO DPL-0001] Placed 0 filler instances.
    Filler placement left 0 fillers against 91381 at first: placing again
    [INFO DPL-0001] Placed 91381 filler instances.
    Antenna round 3: 0 nets over the ratio

The partition reached its abstract at 20:39. Its sign-off, ``signoff run signoff/lll_engine.toml -j 5
--record``, took 71 minutes (20:39 to 21:50) beside the top's flow (DRC alone 70) and gave::

    SIGNOFF OPEN lll_engine (not signed off): 28 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults, record

Every figure of the first pass stood (setup +0.158 ns, hold +0.058 ns, worst clock pin 82.9 ps, IR
0.108% and 0.096%, 113 mW), and DRC passed its 862 rules (density not checked). The mutation draw is
25 of 30 against 26, with 14 of 20 in control, and stays on its pending row.

The partition's LEF came out the same as in the first pass, and its three Liberty views differ, so the
top's flow started again from its floorplan. Placement, tree and routing gave the first pass's figures
again (-0.09 ns, -0.13 ns, +0.14 ns at global route with one slew violation left, antenna rounds 19 and
0), and the route stage ended at 21:55.

The top's ECO and finish
------------------------

The top's ECO ended at 22:37 and its finish stage at 22:38, and the GDS stream was stopped by the end of
that session. The next session moved the clone to 6c138e5 (documents and run records only since 69a5bff)
and ran ``make signoff`` again: make found the partition and the top's ECO and finish up to date and
streamed the top's GDS (27 s).

=============================  =====================================================================
Stage                          Result (flow's figures, slow corner)
=============================  =====================================================================
Before the ECO (extraction)    setup +0.06 ns, hold -0.04 ns
ECO                            first pass: 109 slew and 4 fanout violations, 74 cells resized and 40
                               buffers; 1 cell resized for setup; 61 hold buffers; second pass: 23
                               resized and 33 buffers for 50 slew violations, 6 hold buffers
Antenna rounds                 75 nets, then 5, 3 and 0. Round 3 placed diodes beside the gates
                               only, and its filler placement again placed none; the count caught it
                               and the refill placed 169,130 fillers (169,127 at first)
After the ECO (extraction)     setup +0.09 ns, hold +0.06 ns; 3 pins over the 1 ns slew limit in the
                               flow's report (worst 1.24 ns)
=============================  =====================================================================

Flat timing across the hierarchy
--------------------------------

``scripts/flat_timing.tcl`` with the commands of ``make measurements``, on sign-off's netlists of both
levels and their extraction (each partition instance gets the partition's own SPEF), took 31 minutes for
the six runs (02:30 to 03:01). Every loaded driver had parasitics, and every run passed::

    mode   corner  setup_wns_ns  hold_wns_ns
    func   slow          0.010        0.138
    shift  slow         18.506        0.138
    mbist  slow          0.010        0.138
    func   fast          2.201        0.024
    shift  fast         19.278        0.024
    mbist  fast          2.201        0.024

The worst setup path at slow is the partition's own, ``u_eng1/u_core/u_sequencer/rot_k[0]`` to lane 1's
``b_in[9]`` (+0.158 ns in the partition's sign-off alone, 0.148 ns less when timed flat). The worst hold
path at fast is inside ``u_eng2``, into a T bank's ``macro_din[51]`` register (+0.058 ns in the
partition's sign-off). Across the partition edge the worst setup slack at slow is +0.332 ns
(``scan_in[1]`` into ``u_eng0``) and the worst hold slack at fast +0.111 ns (``u_eng1`` output
``north_ul_data[76]`` into the east merge buffer).

Sign-off of the pair
--------------------

The Makefile runs the partition's sign-off beside the top's flow and the top's after it. With the top's
flow already done, the partition's run was left in the background and the top's was started by hand
beside it (``-j 8`` and ``-j 5``). Both ran DRC together, the machine (47 GB, no swap) ran out of memory,
and the kernel ended the partition's sign-off and three of the top's DRC decks. The top's run was
started again alone at ``-j 6``, with a 24 GB swap file, and the partition's again beside it; the
partition's run was ended by the same cause twice more, at 11 GB, while the top's DRC held 30 to 40 GB.
A top DRC alone at ``-j 6`` peaked near 45 GB. Sign-off runs of the two levels must not run DRC at the
same time on this machine, which is the order the Makefile keeps.

The top's run found two faults of the project's own, neither in the layout:

* ``ir`` stopped with an error: the supply taps in ``signoff/flagtail.toml`` were those of the top's
  outline before 1368fdc (4,434 um wide), and lay on no strap of the present one. They are now the taps
  that the power grid stage prints (3cc534d). ``--only power,ir`` with those taps, before the partition's
  run had finished, passed: 0.287% on VDD and 0.300% on VSS. It counted no power for the partitions
  (55.71 mW), since sign-off takes a partition's power from that partition's own run, which was not there.
* ``lvs`` found the partition not shown clean: the top's LVS takes the partition as clean only from the
  partition's own sign-off record, which the ended runs had removed.

The partition's third start (``-j 4``, 03:48 to 05:20, beside the top's DRC) ran through and gave the
second pass's verdict again on the same database::

    SIGNOFF OPEN lll_engine (not signed off): 28 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults, record

Setup +0.158 ns at slow, hold +0.058 ns at fast, DRC (3 of 3, density not checked), LVS, antenna,
clocks (15 of 15, register skew 0.578 ns), IR 0.108% (1.30 mV), power 112.96 mW, gate-level simulation
(24 of 24), coverage and the RTL comparison pass; the mutation draw is 25 of 30 again, with
``bist_addr_q[2]`` of T bank 1 and the stress term of the R bank 1 read among the survivors. Its
figures are in ``runs/signoff.csv`` (written by ``--record``). The top's ``--only lvs,power,ir,levels``
with the new taps then started on that record at 05:20. Its power counts each partition at the 113 mW
of its own run (508 mW in all), and its IR check passed: VDD 9.03 mV (0.75%) and VSS 6.62 mV (0.55%)
against the top's 0.9% share. ``scripts/ir_stack.py`` on those voltage files and the partition's adds
the two levels at each partition::

    rail  instance  top_mV  top_% part_mV part_%  sum_mV  sum_%  result
    VDD   u_eng3      9.03  0.752    1.30  0.108   10.33  0.860  pass
    VSS   u_eng2      5.19  0.432    1.15  0.096    6.34  0.528  pass
    PASS: every rail within 1.6% of 1.2 V at every partition

Its LVS check was still running when this record was written.

The top's whole run (``signoff run signoff/flagtail.toml -j 6 --record``, from 00:40) gave, before its
DRC had ended::

    PASS  lock, size, design, placement, structure, equiv, antenna, grid, crossings, bench,
          parasitics, macros, electrical (28 of 28), slack (63 of 63), corners, power, routing,
          coverage, clocks (24 of 24), constrained, exceptions, sdc, gatesim (24 of 24), rtl
    ERROR ir      power.sources: ['TopMetal2', 739.04, 2942.77] lies on no wire of VDD
    ERROR lvs     inside/lll_engine: nothing shows that this macro is clean
    OPEN  mutants 25 of 30 (bar 26), the five survivors on its pending row

Setup is +0.276 ns at slow in func and mbist (``u_merge_west/read_pointer[4]`` to ``out_data[127]``)
and +18.529 ns in shift; hold is +0.093 ns at fast (``u_merge_east/out_data[21]`` to a buffer word).
The electrical check counts the ECO's diodes as capacitance and not as fanout, so the two nets that
the flow's report shows over the fanout limit of 8 (22 and 11 loads, diodes among them) pass there.

Clock trees
-----------

``scripts/clock_tree.tcl`` with the commands of ``make measurements``, on the partition's sign-off
netlist and extraction::

    corner   sinks  min_ns  mean_ns  max_ns  skew_ns
    slow      5344   2.195    2.602   2.816    0.621   (func, shift and mbist alike)
    typ       5344   1.391    1.656   1.828    0.437   (func, shift and mbist alike)

The runs of the top, which read both levels flat, took more than 25 minutes each beside the sign-off
runs and swapped; the first was stopped after 74 minutes, and the rest with it, to give the
partition's sign-off the memory. The fast corner of the partition and every run of the top were not
measured.
