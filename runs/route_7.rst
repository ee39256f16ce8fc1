Partition on the present flow: placement, and the ECO stage that keeps global routes
=====================================================================================

Flow of cc8144a (RTL of 40d7b66), run in a scratch checkout with the Makefile's commands: synthesis
to placement on six threads (``place-11``), then the clock tree, routing, ECO and finish stages on
seven threads, the ECO stage with the kept global routes of the commit after cc8144a. Figures are the
flow's own unless a line says sign-off.

Placement (place-11)
--------------------

Synthesis gave 47,296 cells, as for place-10. The flow differs from place-10's (3134330) by the data
slew bound of 1.0 ns in the partition's flow constraints, which repair now meets from placement on,
where place-10 left a ``sg13g2_nand4_1`` of lane 0's multiplier driving 75 fF at 1.36 ns of slew (1.15
ns in that one stage). The place stage's report (``place_timing.rpt``, slow corner, ideal clocks,
scan flops and clock gates in, 5% OCV, 225 ps uncertainty)::

    worst slack max -0.06   tns max -0.06   (one endpoint)
    -0.063  u_core/u_sequencer/staged_result[68]  ->  u_core/u_sequencer/update_bad
    +0.013  u_core/u_rsqrt/deviation1[1]          ->  u_core/u_rsqrt/y2[15]
    +0.027  u_core/u_mularray/g_lane[0].a_in[1]   ->  g_lane[0].high_term[31]
    +0.033  north_scan_en                         ->  u_banks/g_phase[0].u_t_bank/macro_din[56]

That is 0.8% of the 7.518 ns period, inside the 5% (0.376 ns) that placement is held to. The
electrical repair inserted 1,097 buffers in 152 nets and resized 40 cells, setup repair 295 buffers
and 320 resized cells; 180 chained rebuffer cells were removed, and 42 channel-split buffers went in.
Four output ports stay over the 1.0 ns slew bound (``north_scan_out[1]`` 1.33 ns, the worst), which
the tree stage's repair takes up.

Correction to place-10: the place stage's report of the run that route-6 came from reads ``worst
slack max -0.23``, ``tns max -0.64`` (the same lane 0 path, -0.225 ns), not the -1.23 ns and TNS -8.49
ns recorded for place-10 before; no report of that run kept in the build holds the earlier figures.

The top's placement on the same commit (top route-5, route-6 abstract) reads +0.06 ns, TNS 0.00 ns
(``place_timing.rpt``), and +0.06 ns setup and +0.09 ns hold after the tree.
