Release run 3: make signoff of 356dad3
======================================

``make signoff THREADS=10 PARTITION_SIGNOFF_CORES=5 SIGNOFF_CORES=8`` from a clean clone of 356dad3,
which holds the sequencer's reciprocal restore (707cb48) and the route stage's repair rounds on
global-route parasitics (356dad3). The two release runs before it are in ``runs/place_14.rst``. The
machine also ran CI, proofs and a mutation check beside it, so its wall times are upper bounds.

Partition
---------

=============================  =====================================================================
Stage                          Result (flow's figures, slow corner)
=============================  =====================================================================
Placement                      -0.11 ns (TNS -0.11 ns), hold -0.69 ns before the tree
Clock tree                     -0.48 ns (TNS -0.67 ns) on two clock-gating checks of R bank 0, whose
                               gate sits 0.69 ns early in the tree; 1,377 hold buffers, hold +0.03 ns
Global routing                 no overflow; -0.60 ns (TNS -28.3 ns) and hold -0.10 ns before repair
Repair rounds                  -0.280 ns with 66 slew and 1 capacitance violations; -0.023 ns with
                               2 slew violations; +0.012 ns with none (217, 144 and 75 s)
After the rounds               +0.01 ns, hold -0.38 ns (TNS -1.78 ns)
Detailed routing               0 violations; antenna rounds 36, 9 and 6 nets
Before the ECO (extraction)    -0.18 ns (TNS -1.02 ns) on clock-gating checks of the register file's
                               gate copies from ``update_wait``; hold -0.45 ns (TNS -2.35 ns)
ECO                            first pass on the extraction: 246 slew and 14 fanout violations (113
                               buffers), 14 setup endpoints (sizing), 285 hold endpoints (259 hold
                               buffers); second pass: 46 slew violations (31 buffers), 2 hold
                               buffers; every signal net routed again (65,967), antenna rounds 33, 4
                               and 3 nets
After the ECO (extraction)     setup +0.003 ns (``state[2]`` to lane 1's ``b_in[4]``), hold +0.04 ns;
                               16 pins over the 1 ns slew limit, worst 1.48 ns, all on sequencer
                               nets and their repair buffers
Cells                          1,059,144 um2 of cells and 372,722 um2 of macros on 2,656,537 um2,
                               53.9%; clock tree 110,738 um2 (2,635 cells), hold and delay cells
                               26,748 um2
=============================  =====================================================================

The rounds did what sizing alone could not on the release run of 0f3721e, where global route went from
-0.56 to -1.49 ns after the sizing and the ECO started from -0.85 ns behind one net of 0.52 pF. Here
the ECO started from -0.18 ns.

The partition's own flow, from synthesis to the abstract, took 2 hours 50 minutes (10:18 to 13:08),
of which routing with its antenna rounds took 68 minutes and the ECO 52 minutes.

First partition sign-off
------------------------

``signoff run signoff/lll_engine.toml -j 5 --record`` on the finish stage of 10ed0a0, beside the top's
flow, was stopped after 41 minutes, once its results had shown three fixes to make. What it had
reported by then:

=============  ==========================================================================================
Check          Result
=============  ==========================================================================================
slack          setup +0.144 ns at slow in func and mbist (``update_i[1]`` to lane 1's ``b_in[7]``), hold
               +0.057 ns at fast, every mode and corner met; the stale pending row failed the check
electrical     fanout: 5 pins over, the root buffers of the banks' gated clocks with 16 branch buffers
               each (limit 8); slew and capacitance met
antenna        3 nets over the ratio on Metal2 (252.6, 271.7 and 251.5 against 200), left by the ECO's
               third and last antenna round
lvs, routing   pass
equiv, bench   pass
placement      pass (also size, structure, grid, crossings, macros, parasitics, corners)
=============  ==========================================================================================

Not reached before the stop: clocks, DRC, IR, power, gate-level simulation, the RTL comparison, coverage
and mutants.

Sign-off reads setup 0.15 ns better than the flow's own extraction after the ECO (-0.008 ns). The
flow's report also lists 16 pins over 1 ns of slew at slow, which sign-off's electrical check, on its own
extraction and limits, does not.

Fixes and restart
-----------------

The ECO now renames the nets that share an instance's name before it extracts (its first run had read
the 610 clock drivers of the tree's balancing buffers without parasitics), copies each clock buffer over
the fanout limit and gives the copy half its loads, and runs up to six antenna rounds (6240c37). The
stale slack and electrical rows left ``signoff/pending`` (9bda0c2). The run was restarted on 9bda0c2 in
the same clone at 13:58, and make redid the ECO and every stage after it. Its partition ECO, sign-off
and the top are recorded below as they finish.

Restarted ECO
-------------

The restarted ECO renamed 445 nets, copied 5 clock buffers and routed every net again. Its antenna
rounds found 31, 5, 3, 3, 3 and 3 nets over the ratio: the last three nets do not yield to diodes, so more
rounds alone will not clear them and sign-off's antenna check is expected to fail again on this layout.
Those nets need another remedy (jumpers to a higher layer, or their wiring destroyed and routed again)
in a later ECO. The rest of this run was still going when this record was written.
