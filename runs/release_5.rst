Release run 5: both levels again for the reset, command and clock-slew repairs
==============================================================================

Three faults needed one new layout. The top's power-on decision compared two independent reset
synchronizers, so a one-cycle split between them made a power-on reset resynchronize and drop the first
slot; a ``COMMAND`` write during ``rst_n`` was answered and lost; and the clock-path slew limit that
both trees are built to (0.200 ns in the flow SDC) was never judged on a layout, because
``scripts/clock_tree.tcl`` read it only from the mode constraints, which set none. The RTL repairs are
91e5b3d, the measurement and the tree stage's slew repair 0be3d4f and 88c2c3c. The build folder of
earlier runs was gone, so every stage ran from synthesis, on this machine's 15 cores with eight flow
threads.

Partition tree stage
--------------------

The tree builder's own tree left 43 clock nets over 170 ps at slow on placement parasitics, all
driven by ``sg13g2_buf_16``: H-tree segments of the 400 um buffer distance (worst 0.39 ns), leaf nets
from the SRAM column's branch points (up to 0.74 ns) and the banks' gated roots. ``repair_clock_slew``
(``flow/cts.tcl``) gives each such net a repeater halfway to each quadrant's slow loads, a buffer at the
clock pin and one size more for an undersized buffer. The first try missed the port net, whose loads
are driven by the SDC's ``sg13g2_buf_4`` at the pin over 600 um to the root: the stage's result read
278 ps there at slow and 209 ps at fast. A second try, with unlegalized repeaters between passes,
diverged (44, 59, 91 ... 170 nets over). The third, legalized after each pass and with the pin
buffer, is the one that ran::

    Clock slew repair: 84 repeaters, 0 buffers resized, 0 nets still over
    Clock balance pass 4: 5344 sinks from 2.610 to 2.892 ns
    Clock slew repair: 10 repeaters, 0 buffers resized, 0 nets still over

``scripts/clock_tree.tcl`` on ``cts.odb`` (func, placement parasitics):

=======  ==============  ===========  ==========  =================  =================
Corner   Insertion (ns)  Skew (ns)    Mean (ns)   Worst tree pin     Worst sink
=======  ==============  ===========  ==========  =================  =================
slow     2.511 to 2.805  0.294        2.677       158 ps             105 ps
typ      1.673 to 1.877  0.204        1.787       131 ps             89 ps
fast     1.193 to 1.377  0.184        1.282       129 ps             85 ps
=======  ==============  ===========  ==========  =================  =================

Before the pin buffer the same stage read 278 ps at the root buffer's input at slow (FAIL), with the
rest of the tree within the limit.

Partition flow
--------------

=============================  =====================================================================
Stage                          Result (flow's figures, slow corner)
=============================  =====================================================================
Tree stage                     setup -0.32 ns (TNS -0.45 ns), a bank's clock-gating check behind a
                               0.9 ns ``channel_split`` buffer; hold -0.01 ns
Global route, two rounds       setup -0.098 ns with 51 slew violations, then +0.025 ns with none
Detailed route                 0 violations; antenna rounds 46, 6, 4 nets
Before the ECO (extraction)    setup -0.02 ns (TNS -0.10 ns), hold -0.10 ns (TNS -0.64 ns)
ECO                            31, 4, 3, 1, 0 nets over the antenna ratio in its rounds; after it
                               setup -0.00 ns, hold +0.04 ns
=============================  =====================================================================

The first ECO ended with one net, ``u_banks/t_rdata[85]``, still over the antenna ratio (241): its
gate stands in a full stretch of rows beside the SRAM column, and no diode site lay within the search
window. The diode search now tries a window three times as large (41a25c2), and the ECO above is the
second, run again from the same route database.

Partition sign-off
------------------

``signoff run signoff/lll_engine.toml -j 5 --record`` on the partition of this run: ``SIGNOFF OPEN
lll_engine: 28 passed; open: mutants`` (2,180 s). Setup +0.122 ns (func and mbist, slow), hold +0.069 ns
(fast), 0 DRC and router violations, LVS, antenna, IR 0.116% (1.39 mV), power 115.19 mW, 51,733
synthesized cells, 67,433 placed, cell area 1,062,919 um2 (54.0% with the macros), clock skew
0.420 ns and sink slew 64.5 ps at the typical corner. Mutants: 25 of 30, as on the earlier draw.

Clock tree of the signed partition
----------------------------------

``scripts/clock_tree.tcl`` on sign-off's netlist and SPEF (every mode gives the same figures):

=======  ==============  ===========  ===========================================  ==========
Corner   Insertion (ns)  Skew (ns)    Worst tree pin (limit 0.200 ns)              Worst sink
=======  ==============  ===========  ===========================================  ==========
slow     2.528 to 3.028  0.500        0.265 ns at ``clock_band_17/A`` (FAIL, 2)    95 ps
typ      1.625 to 1.950  0.325        0.219 ns at ``clock_band_17/A`` (FAIL, 1)    67 ps
fast     1.124 to 1.373  0.248        0.186 ns at ``clock_band_17/A``              51 ps
=======  ==============  ===========  ===========================================  ==========

The two pins over the limit are the inputs of the band-crossing buffers ``clock_band_17`` and
``clock_band_18`` (0.265 and 0.247 ns at slow). Each is driven by a leaf buffer north of the SRAM
column, 450 um away, and the route goes round the column on Metal4 and Metal5 (its guides run to
x = 813 um and back), about 965 um with 0.23 to 0.26 pF of wire. On placement parasitics, which draw
the net straight across the macros, the tree stage saw it under 0.170 ns. The flow's own extraction
gives the same 0.265 ns as sign-off's.

Top flow
--------

The top's tree stage repaired 114 clock nets over 170 ps to 5 in its first pass (144 repeaters) and
to 1 in its second. The one left, 0.757 ns on placement parasitics, is a trunk net of ``reg_clk`` from
a repeater in the north strip at (1368, 2952) to the spine at (1351, 1633): the halfway repeaters land
on ``u_eng0`` and legalization puts them back at its edge. Routed, the net goes east along the north
strip, down the channel between ``u_eng0`` and ``u_eng1`` and back west along the spine, 3,236 um
(0.787 ns on the route stage's extraction).

=============================  =====================================================================
Stage                          Result (flow's figures, slow corner)
=============================  =====================================================================
Tree stage                     setup -0.29 ns, hold +0.08 ns
Global route                   setup +0.05 ns, hold -0.15 ns (TNS -2.81 ns)
Detailed route                 antenna rounds 26, 1, 0 nets
Before the ECO (extraction)    setup -0.00 ns, hold -0.03 ns (TNS -0.11 ns)
ECO                            antenna rounds 85, 5, 1, 0 nets; setup +0.03 ns, hold +0.07 ns
=============================  =====================================================================

The top's flat clock tree on the flow's final netlist and SPEF with the signed partition inside
(func, slow): ``clk`` 3.089 to 4.325 ns, skew 1.236 ns (FAIL against 0.7 ns); ``reg_clk`` 4.068 to
4.662 ns, skew 0.594 ns. Tree pins over 0.200 ns: the eight band-crossing inputs of the four
partitions (0.265 and 0.247 ns) and ``clock_slew24915/A`` on the trunk net above, 0.733 ns.

Top sign-off
------------

``signoff run signoff/flagtail.toml -j 6 --record`` on the top of this run, with the partition's
record above: ``SIGNOFF OPEN flagtail: 28 passed; open: mutants, levels``. ``levels`` is open because
the partition's own record is OPEN (its mutation draw); every other check of the top passes, DRC
(862 rules, 0 violations, partitions as black boxes, density not checked; 3,645 s) and LVS among
them. This is the first whole top run of one pair in which nothing but the mutation draw is open.
Setup +0.134 ns at slow in func and mbist (``u_merge_west/read_pointer[0]`` to ``out_data[125]``),
+18.836 ns in shift; hold +0.105 ns. IR 0.766% on VDD (9.19 mV at ``u_eng3``) and 0.635% on VSS
(7.62 mV), against 0.9%, with each partition at its run's power; power 517.3 mW on the virus run.
Clock-pin slew 65.7 ps at typical (0 of 6,504 pins over 150 ps), port skew 0.278 ns (clk) and
0.220 ns (reg_clk) at slow. 13,821 synthesized cells, 29,722 placed; 208,295 cells in all levels.
Mutants 25 of 30 and control 14 of 20, as before.

The clock-path slew misses above (0.265 ns in each partition, 0.733 ns on the top's trunk net) are
not judged by sign-off; ``make measurements`` fails on them. They led to the routed repair of
release-6 (``runs/release_6.rst``).
