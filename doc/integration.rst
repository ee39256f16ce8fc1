Integration notes
=================

These notes are for the team that places flagtail in the receiver chip. The ports, registers and their
behaviour are in ``doc/interface.rst``; this page covers what the chip must provide around the block.

Clocks and resets
-----------------

``clk`` (133 MHz) and ``reg_clk`` (66.5 MHz) must come from one source with their rising edges aligned,
because every path between the two domains is timed as synchronous and no synchronizer sits on them. The
block's clock insertion delay is budgeted at 5.1 ns from its clock pins to any flop or macro, so the
neighbours balance to that figure. Both resets may be asserted at any time. The detector must be reset
together with ``rst_n``, and the QR unit must keep counting beats across a core reset, since the block
resynchronizes on the next ``rin_last`` after ``rst_n`` alone. The minimum reset lengths are 16 core
cycles for ``rst_n`` and 8 register cycles for ``reg_rst_n``.

Pins and timing budgets
-----------------------

=====================  =============  ================================================================
Interface              Edge           Budget against the clock at the block pin
=====================  =============  ================================================================
R stream (``rin_*``)   West           3.4 ns in and out, core clock
Detector (``det_*``)   East           3.0 ns in and out, core clock
AXI4-Lite              North          7.5 ns in and out, register clock
Test ports             North          set by the test team; ``test_mode`` and ``scan_en`` are static
                                      in functional operation
Clocks and resets      North centre
=====================  =============  ================================================================

Power
-----

The block has one supply pair. Each rail must be fed only at five TopMetal2 taps of the chip ring: three
on the north edge at x = W/6, W/2 and 5W/6 and two on the south edge at W/4 and 3W/4, VDD and VSS side by
side. The static drop limit of 2% per rail at 1.25 times virus power is shared as 0.9% at the top level
and 0.7% inside each partition. The power workload is the testbench run ``+test=virus``, which sets the
stress bit in ``CTRL``.

Hand-off views
--------------

The release will carry, for the top and for the engine partition, the GDS, the LEF, Liberty views for the
slow, typical and fast corners (each written in its own session), the netlist, the SPEF and the SDC of each
mode (``func``, ``shift``, ``mbist``), and the IR maps at virus power before and after the grid fixes.
At this stage only the partition's placement abstract exists (``make abstract``); the routed views are not
built yet.

Test
----

Scan has eight chains at the top pins, each joining two partition chains and part of the top's flops, and
is shifted at 25 MHz (40 ns). Memory BIST is started through ``COMMAND.BIST_START`` and runs March C- on all
16 SRAMs at the core clock in about 5,200 cycles; the result is in ``STATUS`` and ``BIST_FAIL_MAP``.
