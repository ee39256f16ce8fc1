First placement of both levels
==============================

Commit fe9f64d, ``make lll_engine-place abstract flagtail-place`` on 8 threads. Slow corner
(slow_1p08V_125C), ideal clocks, parasitics estimated from placement, scan flops and clock gates in,
5% OCV and 225 ps setup uncertainty.

Size
----

The first synthesis of the partition at ``NUM_LANES = 4`` gave 39,777 cells without ABC's buffers (534,200
um2 of cells and 372,700 um2 of macros), which is 2.3 times the planned 17,000. The top came to 19,134
cells against 11,000. Neither count was padded or cut. We set both outlines from the measured area.

======================  ============  =======  ==========
Unit                    Cells         Flops    Area (um2)
======================  ============  =======  ==========
eng_sequencer           13,117        966      152,900
eng_mularray (4 lanes)  9,241         589      110,800
eng_rsqrt               7,900         496      94,800
eng_lovasz              2,619         83       27,800
eng_regfile             2,384         828      55,000
eng_status_store        1,484         256      22,900
eng_banks               1,287         119      16,200
sram_256x64 (4)         1,372         712      40,600
eng_boundary            366           241      13,000
top_merge (2)           13,194        4,518    n/a
======================  ============  =======  ==========

The largest excess is in the core: the sequencer's operand selection over the whole register file, one
16x16 multiplier with its accumulator per lane (about 2,100 cells a lane, since the kit has no adder
cells), and the six narrow multipliers of the reciprocal square root. At the top the two merge stages hold
an eight-beat buffer per engine, 131 bits a beat, which alone is 4,500 flops. Three lanes would save about
2,300 cells of the partition's 39,777, so the lane count stays at 4, which the throughput needs.

Timing
------

The partition met the placement target (5% of the period, -0.38 ns). The worst path is inside the
reciprocal square root::

    u_core/u_rsqrt/seed1 -> y2      7.3 ns after the clock (16x16 product and subtraction in one cycle)

The top missed by 0.22 ns. Its worst paths run along the spine::

    u_collector/u_merge_east/count[2] -> u_det_skid/held_first[*]    -0.53 ns
    u_dispatcher/idle_count -> rin_ready                              -0.53 ns

repair_timing first strung 491 rebuffer cells in series on one path and took it from -0.33 to -1.24 ns,
so the placement script now removes chained rebuffer cells and resizes without buffering.

===========  ========  ========  ============
Level        WNS (ns)  TNS (ns)  Target
===========  ========  ========  ============
lll_engine   -0.29     -0.83     -0.38, met
flagtail     -0.60     -38.6     -0.38, missed
===========  ========  ========  ============

Not run: clock tree, hold repair, routing and extraction. Hold at the fast corner shows -0.31 ns on the
SRAM inputs before any repair.
