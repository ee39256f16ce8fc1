Top clock tree: taller spine, gate copies and a partition branch of its own
===========================================================================

Scratch runs of the top from synthesis to the clock tree, on the partition's abstract of route-5 (the
same size and pins as the present partition), three threads, with the flow of 3134330. They follow
``top_cts_1.rst``, where legalization after the tree failed in an over-full spine.

Causes found
------------

The spine was simply too small for the collector. Its 6,455 flops and their trees filled the rows to
73% before the tree. The spine is now 201.6 um (48 rows) and the side margins are wider, so the
outline stays 1.5:1 (4,169.28 x 2,779.56 um). Global placement then needs a density of 0.65 over the
spine, the north strip and the channel, which hold no more than the top's own cells.

Each merge-buffer entry has one clock gate for its 131 flops, and placement spreads those flops along
the spine by bit. One tree for each gate then ran the length of the collector: 34 such trees took
3,891 buffers (44,000 um2) with path depths of 12. The flow now copies every gate with more than 32
sinks, once for each group of nearby sinks (halving the set along its longer side), and places each
copy at its group's centre. That gave 258 copies.

The tree builder balanced every gated branch against the partitions' internal clock latency, with
delay buffers at each branch (660 in ``top_cts_1.rst``). It now builds without that balancing, and one
delay chain in front of the top's trees matches it instead. The chain is measured: four stages are
added, the slack change on the paths out of and into the partitions gives the stage delay, and the
rest follow from half the difference of those slacks.

With one root for all the top's sinks, the tree spanned the spine and the north strip over the
partitions, whose rows it cannot use, and its leaves sat 4.5 ns from the root. The spine and the strip
now have a root each. The tree builder also drove two partitions from one buffer over 2.5 mm of wire
(0.9 pF, a slew of 3.8 ns at the partition's pin), because it groups the partitions by their origin and
cannot lay buffers over them. Each partition's clock pin now gets a chain of its own from the tree's
root at the middle of the channel, down or up the channel and along the spine or the strip, with a
buffer every 300 um. The four chains are nearly equal in length.

Two constraints of the flow's own SDC held repair back. The port budgets of ``scan_en`` and
``test_mode`` count from the registers' mean clock arrival, which is 7.5 ns at the top after the tree,
so their bound of two cycles left 4 ns for a 6,500-flop fanout, and 11,700 scan-enable pins failed.
The flow now bounds them from the port alone. Sign-off's shift mode still times ``scan_en`` against
the 40 ns shift clock.

Results
-------

=============================  ===========================  ==============================================
Figure                         top_cts_1 (top-6)            this run
=============================  ===========================  ==============================================
Legalization after the tree    passed only with 1.5 mm of   passed, largest move 655 um (a repeater)
                               displacement
Clock buffers                  748 delay buffers and more   258 gate copies, 24 partition repeaters,
                                                            15 delay stages on each of three roots
Partition clock arrival        not measured                 1.348 to 1.357 ns (slow, estimated wires)
Interface slack                not measured                 out of the partitions +1.03 ns, into them
                                                            +0.98 ns, after the chain
Setup WNS, clk                 -15.9 ns                     -0.29 ns (``det_ready`` into the output skid's
                                                            gate copies, 3.0 ns input budget)
Setup WNS, reg_clk             not measured                 -2.37 ns, one scan path from a lockup latch
                                                            into the register bank (timed here at the
                                                            core period; shift runs at 40 ns)
Hold                           not measured                 met after 1,671 hold buffers
=============================  ===========================  ==============================================

From the stage's report (``cts_timing.rpt``)::

    worst slack max -2.36
    tns max -15.01
    worst slack min 0.04
    tns min 0.00

Not judged here: routing, the top on the present partition's abstract, and sign-off. The clock-pin
slew at the partitions was not measured on this run.
