Release run 6: the routed clock-slew repair, both levels from one ECO stage
===========================================================================

Release-5 (``release_5.rst``) signed off both levels but for the mutation draw, and its own clock
measurement failed at both: the partition's band-crossing buffers ``clock_band_17`` and
``clock_band_18`` saw 0.265 and 0.247 ns at slow, and the top's ``reg_clk`` trunk from the north strip
to the spine 0.733 ns, against the flow SDC's 0.200 ns. Both nets are routed round macros, which the
tree stage's placement parasitics do not see. 7328551 adds a repair to the ECO stage: on the route
stage's extraction, each clock net with a load over 0.185 ns at slow gets ``sg13g2_buf_16`` repeaters
along the path of its global-route guides, at most 700 um apart and clear of the macro halos
(``doc/implementation.rst``).

How it ran
----------

In a clean clone of 7328551 (``/var/cache`` scratch), with eight flow threads. The partition's
stages from synthesis to routing were copied from release-5's build: make compares the content of each
stage's inputs, and among the partition's inputs only ``flow/eco.tcl`` and ``flow/cts.tcl`` had
changed since. The tree stage had been made with ``flow/cts.tcl`` of 88c2c3c, and ba2ad31 changed only
how the clock sources are gathered when there are several clocks; the partition has one, so its tree
database was kept by hand (dated after its new input signature) and the partition ran from its ECO.
The tree stage run again on 7328551 from the same placement, with eight threads, wrote a
database byte for byte equal to the one kept (MD5 eb5b858a...), so the kept stages are those that
7328551 makes. The partition's views changed, so the top ran every stage from its floorplan on this
commit. Sign-off ran with ``--record``, the partition with
``-j 5`` beside the top's flow, the top with ``-j 8`` alone. The clone has no locked-limits folder
beside it, so sign-off's ``lock`` check was not applicable there; ``signoff run --only lock`` on the
same commit in the project's checkout passes at both levels.

Wall time: partition ECO to abstract 04:34 to 05:27 UTC, partition sign-off to 06:11, top floorplan to
GDS 05:27 to 06:22, top sign-off 06:22 to 07:17.

Routed clock repair
-------------------

Partition, on the route database (the same as release-5's)::

    Routed clock slew: 3 nets over 0.185 ns
      clknet_7_33__leaf_clk_regs: 0.248 ns at 1 loads, routed path 965 um, repeaters at (804, 571)
      clknet_7_32__leaf_clk_regs: 0.245 ns at 1 loads, routed path 986 um, repeaters at (793, 547)
      u_core/u_regfile/_1147__copy1: 0.191 ns at 1 loads, routed path 51 um, repeaters at (871, 966)

The first two repeaters stand east of the SRAM column, halfway round it; the third is beside a
register-file clock gate. Top::

    Routed clock slew: 1 nets over 0.185 ns
      clock_slew24616_net: 0.755 ns at 1 loads, routed path 3190 um, repeaters at (1967, 1594) (2275, 1932) (2275, 2570) (2005, 2949)

Two of them in the 20 um of rows in the channel between ``u_eng0`` and ``u_eng1``, one on the spine
and one in the north strip.

Flow
----

=========================  ====================================================================
Stage                      Result (flow's figures, slow corner)
=========================  ====================================================================
Partition ECO              before: setup -0.02 ns, hold -0.10 ns (TNS -0.64 ns); 3 clock
                           repeaters, 95 + 41 buffers, 177 + 35 hold buffers; antenna rounds
                           36, 4, 3, 1, 0; after: setup +0.05 ns, hold +0.04 ns
Top tree stage             setup -0.31 ns, hold +0.06 ns; 0.758 ns left on the trunk net
Top global route           setup +0.06 ns, hold -0.12 ns (TNS -2.17 ns)
Top detailed route         antenna rounds 22, 2, 0
Top ECO                    before: setup -0.13 ns, hold -0.04 ns; 4 clock repeaters; antenna
                           rounds 69, 4, 1, 0; after: setup +0.10 ns, hold +0.04 ns
=========================  ====================================================================

Sign-off
--------

Partition: ``SIGNOFF OPEN lll_engine: 27 passed; open: mutants``. Setup +0.191 ns at slow (func and
mbist), hold +0.068 ns at fast; DRC, LVS, antenna, routing (0 violations), electrical, clocks (sink
slew 63.9 ps at typical), gate-level simulation and the RTL comparison pass; IR 0.120% on VDD
(1.44 mV) and 0.097% on VSS; power 115.23 mW; 67,448 placed cells, cell area 1,063,229 um2
(54.05% with the macros). Mutants 25 of 30 (bar 85%), control 14 of 20.

Top: ``SIGNOFF OPEN flagtail: 27 passed; open: mutants, levels``; ``levels`` carries the partition's
OPEN record. Setup +0.227 ns at slow (``u_merge_east/read_pointer_copy[6]`` to ``out_data[96]``), hold
+0.087 ns; DRC (862 rules, 0 violations, 3,270 s; partitions as black boxes, density not checked),
LVS, routing, antenna, electrical, clocks (sink slew 55.3 ps at typical, port skew within 0.5 ns),
gate-level simulation and the RTL comparison pass; IR 0.772% on VDD (9.26 mV) and 0.647% on VSS
against 0.9%; power 517.6 mW on the virus run; 29,541 placed cells. Mutants 25 of 30, control
14 of 20.

Own measurements
----------------

The commands of ``make measurements`` and ``make scan-sim-<level>``, run six at a time, on both levels'
sign-off netlists and parasitics.

Clock tree (``scripts/clock_tree.tcl``; func, shift and mbist give the same figures):

=========  =======  ===========================  ==========  ===================================================
Level      Corner   Insertion (ns)               Skew (ns)   Worst tree pin (limit 0.200 ns)
=========  =======  ===========================  ==========  ===================================================
partition  slow     2.527 to 3.013               0.486       0.177 ns at ``clkbuf_0_u_boundary/_114__copy20/A``
partition  typ      1.627 to 1.940               0.313       0.143 ns at ``clock_slew36338/A``
partition  fast     1.125 to 1.333               0.208       0.125 ns at ``clock_slew36338/A``
top, clk   slow     3.174 to 4.307               1.133 FAIL  0.186 ns at ``clkbuf_0_u_collector/u_merge_east/_2260__copy2/A``
top, clk   typ      2.022 to 2.735               0.713 FAIL  0.143 ns at ``u_eng0/clock_slew36338/A``
top, clk   fast     1.397 to 1.880               0.483       0.125 ns at ``u_eng0/clock_slew36338/A``
=========  =======  ===========================  ==========  ===================================================

The top is read flat with the four partitions inside (64,586 tree pins); ``reg_clk`` spreads 0.588,
0.380 and 0.255 ns. No tree pin of either level is over 0.200 ns in any mode or corner, where
release-5 had 0.265 ns in each partition and 0.733 ns on the top's trunk net. The top's runs fail on
the clk skew alone.

Flat timing (``scripts/flat_timing.tcl``): setup +0.053 ns at slow and +2.333 ns at fast, hold
+0.147 ns at slow and +0.040 ns at fast, in func and mbist; shift met at both corners. Stacked IR
(``scripts/ir_stack.py``): 10.64 mV (0.887%) on VDD at ``u_eng3`` and 6.45 mV (0.538%) on VSS at
``u_eng2``, against 1.6%. TopMetal2: closest run 5.000 um, TM2.bR holds. Scan shift: partition 4
chains, 21,600 bits; top 8 chains, 27,977 bits; 0 mismatches.

Memory BIST on the final netlists (``make bist-final``): the short set passes on both levels' sign-off
netlists with layout delays at slow and at fast; fault-free BIST ends 5,171 cycles after the start,
and 5,172 with four engines. Hand-off (``make handoff-checks``): LEF against GDS at both levels, and
the partition's Liberty against flat timing at slow, typical and fast, 0 of 1,978 port slacks over
50 ps (outputs read up to 0.048 ns optimistic). ``make ir-maps`` drew both levels' maps; on
the top the route-2 grid, drawn again on this layout, reads 170.9 mV on VDD and 123.4 mV on VSS.
Strict antenna on the top's GDS with the partitions inside: no item in 31 categories (26.0 minutes).
