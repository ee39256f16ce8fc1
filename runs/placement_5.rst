Partition placement and clock tree with the pins east of the SRAM column
========================================================================

Commit 8643427, ``make THREADS=8 lll_engine-route``, stopped in global routing (see route-2 below).
Slow corner, 5% OCV and 225 ps setup uncertainty, placement parasitics.

The pins of the load, unload and BIST groups now start 20 um east of the SRAM column (route-1), and
repair removes chained rebuffer cells after every setup repair, in the clock-tree stage too. In the
first clock-tree run a string of 34 ``rebuffer`` cells had grown on one multiplier input and made it
the worst path (-1.15 ns). The clock-tree stage now also ends with a sizing-only setup pass, because
hold buffers on shared nets had slowed the held-norm sum by 0.9 ns.

==========================  ===========  ====================
Figure                      place-5      cts-2 (propagated)
==========================  ===========  ====================
WNS (ns)                    -0.13        -0.31
TNS (ns)                    -0.89        -6.98
Hold WNS, fast (ns)         -0.71        +0.04
Hold buffers                             1,038
Design area, with SRAMs     not kept     53.4%
==========================  ===========  ====================

Worst paths after the tree::

    u_core/u_sequencer/k[1]             -> u_core/u_lovasz/old_norm[31]   -0.314
    u_core/u_sequencer/recip_request[0] -> u_core/u_rsqrt/square0[1]     -0.275
    u_core/u_sequencer/k[1]             -> u_core/u_lovasz/lane_norm[31]  -0.247

The column index ``k`` picks the diagonal square that enters all three norm sums, so its register
fans out to 96 multiplexer inputs ahead of the adders.

Clock tree, measured by ``scripts/clock_tree.tcl`` on this database with placement parasitics (mode
func; shift and mbist gave the same figures on the earlier tree):

=======  ======  ===============  =========  =========  ===========
Corner   Sinks   Insertion (ns)   Mean (ns)  Skew (ns)  Worst slew
=======  ======  ===============  =========  =========  ===========
slow     5,335   2.51 to 2.93     2.70       0.42       333 ps
typ      5,335   1.64 to 1.95     1.77       0.30       294 ps
fast     5,335   1.16 to 1.42     1.26       0.26       275 ps
=======  ======  ===============  =========  =========  ===========

Insertion and skew are inside the specification's 5.1 ns and 0.7 ns, but the partition takes
2.9 ns of the 5.1 ns, against the 2.2 ns that the implementation notes had set aside, and the clock
pins see 294 ps at the typical corner, against sign-off's 150 ps. The flow's SDC now limits
clock-path slew to 200 ps at the slow corner.

The flow's own ``report_clock_skew`` read 1.88 ns here, because with two corners loaded it compares
the slow corner's latest arrival with the fast corner's earliest.

route-2: global routing still overflowed. Its congestion report again put every overflow in the
west part, now on the bank data nets (``macro_dout``, ``r_rdata``, ``t_wr_data``, ``r_wdata``,
``t_rdata``): with the pairs {R0, T0} and {R1, T1}, each bank multiplexer joins macros in two channels,
and no wire crosses a macro. After 52 extra iterations the run was stopped. The pairs are now
{T1, T0} below and {R1, R0} above (97ec213), and no cells are placed in the gap between the pairs,
where they could be reached only from the east.
