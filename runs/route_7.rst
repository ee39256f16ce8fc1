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

Clock tree, routing and ECO (cts-7, route-7, eco-5)
---------------------------------------------------

=============================  =====================================================================
Stage                          Result
=============================  =====================================================================
Clock tree (cts-7)             setup -0.34 ns (TNS -1.00 ns; cts-6 -0.51 ns), hold +0.04 ns; 970 hold
                               buffers; worst path lane 0's multiplier and the sequencer's
                               ``update_bad``
Global routing                 no overflow (39% of the grid in use, Metal2 58%); -1.06 ns, TNS
                               -93.0 ns on global-route parasitics (route-6: -1.20 ns)
Detailed routing               0 violations (31 minutes on seven threads); antenna rounds 26, 3,
                               then 2 nets over the ratio
ECO (eco-5), before            setup -1.49 ns (TNS -12.27 ns), hold -0.12 ns on the flow's
                               extraction
ECO repair                     2 diodes; slew and capacitance: 90 buffers, 161 resized cells; setup:
                               304 cells sized up (its table went from -0.601 to -0.304 ns; the
                               0.3 ns margin appears to be counted in); 375 hold buffers; second electrical pass: 27 buffers, 13
                               resized cells; 28 new cells moved off the macros
ECO routing                    1,346 nets got new global routes, every other net kept the route
                               stage's guides; detailed routing from scratch, 20,823 violations after
                               the first pass, then 0; antenna rounds 38, 1, then 0 nets
After the ECO                  setup -0.49 ns (TNS -7.17 ns), hold +0.03 ns; 0 routing violations,
                               0 nets over the antenna ratio; 23 pins over the flow's 1.0 ns slew
                               bound (worst 1.99 ns, a sequencer net), none over the library's limit
=============================  =====================================================================

The clock arrivals stayed as routed. On the worst path the launch clock arrives at 2.506 ns before
the ECO and 2.498 ns after it, the capture clock at 2.125 and 2.124 ns; eco-4, which routed every
net from fresh global routes, had moved them by up to 1 ns. The worst path after the ECO is lane 0's
multiplier again (``g_lane[0].a_in[2]`` to ``high_term[31]``, -0.492 ns), whose capture flop's clock
arrives 0.38 ns before the launch flop's; then the sequencer's ``update_bad`` (-0.372 ns) and
``u_rsqrt`` (-0.245 ns). Setup after the new routing is 0.49 ns short of what the repair aimed at
on the old routing's parasitics.

Sign-off run on route-7 with eco-5
----------------------------------

The finish stage, the GDS stage's KLayout command and the four abstract views (one session each),
then ``signoff run signoff/lll_engine.toml -j 7 --record`` in the scratch checkout (which has no
locked limits beside it, so lock was not compared there; the locked limits are compared in the
project's own checkout). Verdict SIGNOFF FAIL: 22 checks pass, antenna fails only on its stale
pending row, and mutants, slack, clocks and electrical are open.

============  =======  ==================================================================================
Check         Result   Figures and cause
============  =======  ==================================================================================
antenna       pass     no net over the ratio; it failed only because the pending row of route-6's 40 nets
                       no longer matched anything (row removed)
drc           pass     3 of 3 items, 57 minutes; density not checked
routing, lvs  pass
ir            pass     1.04 mV (0.087%) on VDD, 0.94 mV (0.078%) on VSS; power 109.1 mW on the virus run
gatesim       pass     24 of 24
rtl, equiv    pass
slack         open     setup -0.477 ns in func and mbist at the slow corner (21 of 11,306 endpoints, TNS
                       -2.72 ns), lane 0's multiplier; hold +0.051 ns (route-6 with eco-1: -0.744 ns)
electrical    open     one capacitance pin: the SRAM output ``u_t_bank/u_macro/A_DOUT[54]`` of phase 0 at
                       65.9 fF against the macro's 64 fF; port_buffers: 237 ports meet logic with no
                       buffer between (178 on route-6). The slew and capacitance misses of eco-1 (5.2 ns,
                       682 fF) are gone
clocks        open     17 of 5,316 clock pins over 150 ps at the typical corner, worst 413.6 ps at
                       ``u_core/u_sequencer/r_wr_data[24]``: the leaf net ``clknet_5_7_0`` of the
                       sequencer's gated clock, driven by a ``sg13g2_buf_16``, spans 350 um for its five
                       sinks. The ECO kept the clock routing, so the tree stage drew it so
mutants      open     22 of 30 and 13 of 20, as before
============  =======  ==================================================================================

The top's static IR drop (route-5, below) stacked on this partition's, by ``scripts/ir_stack.py``:
8.99 mV (0.749%) on VDD at ``u_eng3``, 5.38 mV (0.448%) on VSS at ``u_eng2``, against 1.6%.

The strict antenna check (``scripts/checks/strict_antenna.py`` on this partition's GDS alone, 23
minutes) finds no item in its 31 categories; on route-4 it had found 32 nets inside route-6's
partition.
