Partition placement within the target
=====================================

Commit 1942e93 (RTL c3c7912), ``make THREADS=8 lll_engine-place``. Slow corner, ideal clocks, placement
parasitics, scan flops stitched into four chains, clock gates, 5% OCV and 225 ps setup uncertainty.

place-3 missed the 5% target by 0.69 ns. Its worst paths were carry chains: the first stage of
multiplier lane 3, the held-norm sum of ``eng_lovasz`` and, once those improved, the second stage of
``eng_rsqrt``. Reading the mapped paths showed 20 to 40 stages of ``a21oi``/``o21ai`` or ``nand2``
pairs, that is ripple carries, although Yosys writes its adders as Brent-Kung trees. Three causes:

* Yosys maps ``$mul`` to an array multiplier whose partial sums chain through the whole array.
* ABC maps each module alone, with its inputs arriving at the clock edge, so a sum that starts late in
  the cycle looked fast enough to fold into a ripple carry. The area-led script (``map -B 0.9``) did
  this everywhere, and a delay target only where the target was tight.
* The held-norm sum began after the sequencer's state decode, 1.9 ns into the cycle.

The fixes, in the order tried (unplaced slack from a quick STA of the synthesized netlist):

==========================================================  ==============  ==============  ========
Synthesis                                                   Worst path      Unplaced        Cells
==========================================================  ==============  ==============  ========
area script (place-3)                                       lane 3 stage 1  -1.07 (placed)  60,436
``abc -D 7000``                                             held norm       -1.24           44,993
``abc -D 4500``                                             held norm       -0.34           44,993
``maccmap`` (carry-save multipliers), ``abc -D 4500``       rsqrt square    -0.01           45,503
``maccmap``, Kogge-Stone adders, ``abc -D 4500``            held norm       +0.19           45,913
==========================================================  ==============  ==============  ========

A Booth encoding (``synth -booth``) was tried as well and made the reciprocal square root 1.66 ns
slower. Targets of 1.0, 2.0 and 3.5 ns gave the same netlist as 4.5 ns. In the RTL the norm sums were
written out as a carry-save step and a Kogge-Stone adder (b0bbd03), and the norm is now formed from
the held squares and from the squares of the entry before each, and chosen after the register
(c3c7912), so that the state decode no longer precedes the adder. Both are bit-exact on every vector
file, with unchanged cycle counts.

The ABC buffers are gone with the default script, so the partition's synthesized netlist holds
45,913 cells (logic only, ties and buffers included) against the size check's 51,000.

=====================  ==========  ==========
Figure                 place-3     place-4
=====================  ==========  ==========
WNS (ns)               -1.07       -0.35
TNS (ns)               -14.65      -4.91
Target (-0.38)         missed      met
=====================  ==========  ==========

Worst paths now::

    u_core/u_rsqrt/shift[8][1]          -> u_core/u_rsqrt/root[2]           -0.348
    u_core/u_mularray/result[1]         -> u_core/u_sequencer/update_bad    -0.346
    u_core/u_sequencer/k[1]             -> u_core/u_lovasz/lane_norm[31]    -0.318
    u_core/u_mularray/g_lane[0].a_in[0] -> g_lane[0].low_term[23]           -0.212

Hold is not repaired before the tree, so the SRAM data inputs show -0.29 ns at the fast corner.
The top was not placed in this run, since its abstract now comes from the routed partition.
