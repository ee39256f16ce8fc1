Top route-6: the copied merge select, on the partition's clock-tree views
========================================================================

Flow of 1368fdc with the merge stage of 3990353, run in a scratch checkout on six threads
(``topq``). The top needs the partition's abstract from the floorplan on, and route-8's routed
partition came too late for this session, so the abstract was written from route-8's clock-tree
database (``cts.odb``) with placement estimates on the fitted wires, one corner a session, with the
same outline and pins as the routed partition. Its Liberty therefore leaves out the partition's
routing, and what follows judges the top's own changes, not the pair. The scratch script that wrote
that abstract is not kept.

What changed against route-5
----------------------------

* The merge stages' read pointers and buffer select come from four copies, one for each group of
  output bits (3990353).
* The fitted wire parasitics and per-corner capacitance scale of 1368fdc, setup sizing on
  global-route parasitics, and global routing that stops on overflow.
* The reset synchronizers' stages stand in the middle of their clock's registers (813 sinks of
  ``clk``, 96 of ``reg_clk``), placed there after global placement.
* The outline follows the partition's: 4,569.60 x 3,046.68 um (13.92 mm2, 1.49986:1, side margins
  of 192.00 um).

Stages
------

=============================  =====================================================================
Stage                          Result (flow's figures, slow corner)
=============================  =====================================================================
Placement                      -0.16 ns (TNS -0.16 ns), a reset recovery path; the worst ``clk``
                               path is the west merge stage's ``read_pointer[1]`` to ``out_data[125]``
                               at -0.159 ns (route-5: a chain of seven ``sg13g2_buf_2``, 5.5 ns)
Clock tree                     -0.06 ns, hold +0.07 ns; 257 clock-gate copies; delay chain of 7
                               stages (top registers 4.170 ns against the partition's 4.241 ns);
                               628 port registers within 3.991 to 4.512 ns of a 4.189 ns mean
Global routing                 no overflow (Metal2 21%, Metal3 23%); -0.01 ns before the sizing
                               repair, +0.17 ns and hold +0.09 ns after it
Detailed routing               0 violations; antenna rounds 29, 2, 1 nets
ECO                            -0.11 ns and hold +0.07 ns before; 24 and 25 buffers of the two
                               electrical passes, 35 hold buffers; global routing of 25,996 nets
                               from scratch, detailed routing to 0 violations, antenna rounds 81,
                               3, 0 nets
Finish                         setup +0.164 ns (``u_merge_east/read_pointer[3]`` to
                               ``out_data[124]``), hold +0.06 ns on the flow's extraction with the
                               corner scale
=============================  =====================================================================

The select copies did what route-5's report asked for: the merge paths that missed by 1.26 ns at
sign-off now have slack in every stage of the flow, and the worst one runs from a pointer copy of the
east stage.

Sign-off, part of it
--------------------

``signoff run signoff/flagtail.toml --only slack,clocks,electrical,routing,antenna,goals,placement -j 5``
on the routed top with the constraints of c8a8302, against the partition's clock-tree views (sign-off
times the partitions by their Liberty views, not flat)::

    PASS  placement    3 of 3
    PASS  antenna      1 of 1   (note: the inputs of lll_engine not checked, no ANTENNAGATEAREA in this LEF)
    PASS  electrical   28 of 28 (port_buffers: 0 ports meet logic with no buffer)
    PASS  routing      6 of 6
    FAIL  slack        63 of 64 (only the stale pending row flagtail:slack: nothing fails under it)
    FAIL  clocks       24 of 25 (only the stale pending row flagtail:clocks)
    ERROR goals        die_area_um2 1.3922e7 passes; bench_cycles_per_tone was not measured in this run

=======================================  ==================================  ==================================
Figure (slow corner unless named)        route-5 (route-6 partition views)   route-6 (route-8 clock-tree views)
=======================================  ==================================  ==================================
Setup, func and mbist                    -1.257 ns (merge select)            +0.279 ns (``u_merge_east``
                                                                             pointer copy to ``out_data[13]``)
Hold                                     +0.092 ns                           +0.096 ns
Recovery in shift                        -0.087 ns (5.0 ns bound)            +30.95 ns (clocked reset)
Removal in shift                         not a check                         +1.169 ns
Clock-pin slew, typical                  169 ps, 2 pins over                 73.4 ps, 0 of 6,499 over
Port registers, clk, func                within 0.5 ns                       0.472 ns from the mean (at most 0.5)
Electrical                               pass                                pass, 0 unbuffered ports
Die area                                 13.11 mm2                           13.92 mm2 (goal 14 mm2)
=======================================  ==================================  ==================================

The reset synchronizer of ``reg_clk`` now sits among its registers, and its clock pins are no longer
the worst. The port registers of ``clk`` use 0.472 of the 0.5 ns allowed in func and mbist, which
leaves little room when the routed partition's latency replaces the clock-tree estimate.

Not run on this layout: DRC, LVS, IR, power, the function checks, the levels check (the partition's
views are not those of a signed-off partition) and the own flat measurements, since the pair is not
consistent. The strict antenna check was not run either.
