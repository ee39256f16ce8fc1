Partition with the SRAM pairs by bank type: placement, clock tree and routing
============================================================================

Commit 97ec213 for placement and the clock tree, then the route stage of 6bbf8f3 and of the commit
that carries this record (30 global-route iterations, no repair on global-route parasitics),
``make THREADS=8 lll_engine-route``. Slow corner, 5% OCV and 225 ps setup uncertainty.

The T banks now face each other across the lower channel and the R banks across the upper one, and
no cells are placed in the gap between the pairs. Global routing came down from 9,878 overflowing
track crossings (route-2, five iterations) to 3,887 after 67 iterations and 3,970 after 30, where it
stopped improving. Every one of them still lies over the macros::

    Vertical congestion,   west, capacity 0     3,379
    Horizontal congestion, west, capacity 0       374
    Horizontal congestion, west, capacity > 0     134

    t_wr_data 515, r_rdata 363, bist_addr 274, r_bank macro_dout 199, r_wdata 190, r_addr 161

The placer fills the rows above and below the SRAM column on the west side with core logic (about
5,000 multiplier-array cells above the column and 3,400 below it), and the write data, addresses and
read data of the banks then run between those cells and the channels, where no wire may cross a macro.
The column blocks more than the channels: it needs a fence that keeps the bank logic beside the
channels' east ends and the core logic off the west strips, or a column that fills the partition's
height.

=============================  ===========  ===========  =====================
Figure                         place-6      cts-3        global route (route-3)
=============================  ===========  ===========  =====================
WNS (ns)                       -0.65        -0.81        -2.67
TNS (ns)                       -46.12       -19.29       -209.39
Hold WNS, fast (ns)            -0.69        +0.04        -1.02
Design area, with SRAMs        50%          54%
=============================  ===========  ===========  =====================

Worst paths::

    place-6, cts-3  u_core/u_sequencer/col_d[0]   -> u_core/u_lovasz/old_norm[30]        -0.81 (cts-3)
                    u_core/u_mularray/result[1]   -> u_core/u_sequencer/update_bad       -0.74 (cts-3)
    global route    u_banks/drain_ptr             -> g_phase[1].u_r_bank/macro_addr[6]   -2.67

The column indices ``k - 1`` and ``k - 2`` pick the diagonal square and the left side that enter all
three norm sums, so a binary index decodes into 4:1 multiplexers of 32 bits ahead of the adders. A
one-hot copy of both indices would take a multiplexer level off these paths. The bank address path
follows the detour around the column.

Clock tree of cts-3, measured by ``scripts/clock_tree.tcl`` (mode func, placement parasitics):

=======  ===============  =========  =========  ==================  ==================
Corner   Insertion (ns)   Mean (ns)  Skew (ns)  Worst tree slew     Worst clock pin
=======  ===============  =========  =========  ==================  ==================
slow     2.47 to 2.93     2.68       0.47       344 ps              311 ps
typ      1.63 to 1.96     1.76       0.34       320 ps              280 ps
=======  ===============  =========  =========  ==================  ==================

The 200 ps clock-path limit of the flow's SDC did not reach the tree builder: its leaf buffers
(``sg13g2_buf_8``) drive clusters of eight sinks up to 60 um across, and ``repair_clock_nets`` only
splits long wires. The clock pins still see 280 ps at the typical corner, against sign-off's 150 ps.
Smaller clusters or stronger leaf buffers are the next step.

The clock-tree stage removed 272 chained rebuffer cells after its setup repair. Global-route repair
was left out of this route stage, because ``repair_design`` had run for over ten minutes on 63,000
nets without finishing. Antenna repair found 284 violations and placed 32 jumpers and 273 diodes in its first
round, but the incremental global routing after the diodes had not ended after 20 minutes, in two
runs (five rounds and one round). The stage now routes in detail without antenna repair, and
``check_antennas`` reports what is left.

Detailed routing (no global-route repair, no antenna diodes) was still running at the time of this
record. Its violation count after each iteration::

    iteration 0   27,256
    iteration 1    6,901
    iteration 2    5,934

Not reached: the end of detailed routing, the final views, the GDS, the sign-off run and the top on the
routed partition's abstract.
