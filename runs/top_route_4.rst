Top route-4: north-south TopMetal2 over the partitions
======================================================

Scratch run of the top on the partition's abstract of route-6 with eco-1, flow of a51f001, eight
threads, from the floorplan to the finish stage, then ``signoff run signoff/flagtail.toml -j 12
--record``.

Cause
-----

Sign-off read 19.4% of static drop on VDD and 11.2% on VSS on route-2, against the top's share of
0.9%. The top's TopMetal2 was a mesh of 5 um east-west straps that crossed the partitions and joined
their TopMetal1 only at the crossings, and the taps sat on 8 um edge straps. Current from the taps
reached that mesh only through the TopMetal1 of the side margins and the channel, so the whole
partition current ran sideways through 5 um straps up to 2 mm long. The north-south straps over the
partitions' TopMetal1, which the plan asks for, had not been built, because pdngen lays TopMetal2 only
east-west and the straps of the two rails cross.

Fix
---

``flow/flagtail_straps.tcl`` draws the whole TopMetal2 level after pdngen (``doc/implementation.rst``,
Power grid): a 26 um north-south strap over every TopMetal1 strap of every partition, joined to it by
TopVia2 along its length, edge straps and spine straps, and a TopMetal1 jumper wherever a strap meets
the other rail first. The edge margins grew from 30.24 um (south) and 60.48 um (north) to 102.06 um
each, so that the edge straps are 39 um a rail, and the side margins to 200.16 um to keep the outline
at 1.5:1. Each tap stands on a TopVia2 array down to a TopMetal1 pad, since the IR solver takes a source
only at vias inside its box. The widths were chosen with OpenROAD's ``analyze_power_grid`` at the power
grid stage before the run was started, which estimated 0.63% on VDD.

The same run brought two timing changes: delay stages on the leaf nets of port registers that arrive
early (``balance_port_registers``), and new ECO cells moved off the partitions before legalization.

Results
-------

=====================================  ===========================  ===========================
Figure                                 route-3                      route-4
=====================================  ===========================  ===========================
Outline                                4,263.36 x 2,842.56 um        4,434.24 x 2,955.96 um
Setup after placement                  +0.08 ns                     +0.06 ns
Setup / hold after the tree            +0.06 / +0.09 ns             +0.06 / +0.09 ns
Port registers after the tree (flow)   not balanced                 3.25 to 3.86 ns, mean 3.70 ns
Global routing overflow                0                            0 (4.04 million um)
Detailed routing (route, ECO)          0 / 0 violations             0 / 0 violations
Static IR drop, VDD / VSS (sign-off)   not run (19.4% / 11.2%       0.63% / 0.47% (7.50 / 5.61 mV)
                                       on route-2)
Stacked IR drop, worst rail            not run                      7.82 mV (0.65%) at ``u_eng2``
Port registers (sign-off clocks)       0.68 ns from the mean        within the limit
Setup (sign-off, func, slow)           -0.30 ns                     -0.51 ns (merge-stage select)
Output setup (sign-off)                -2.72 ns (``scan_out[5]``)   -1.53 ns (``scan_out[2]``)
Recovery in shift (sign-off)           -0.41 ns                     -0.08 ns
Hold (sign-off)                        +0.091 ns                    met
=====================================  ===========================  ===========================

The sign-off IR check reads::

    Net VDD  Total power 4.94e-01 W  Worstcase IR drop 7.50e-03 V  Percentage drop 0.63 %
    Net VSS  Total power 4.94e-01 W  Worstcase IR drop 5.61e-03 V  Percentage drop 0.47 %

The worst VDD point is a clock buffer of the spine (``clkbuf_5_8_0_clk_spine27065`` at 1,020 um,
1,572 um), the point farthest from every tap, as the estimate had it. The maps first committed with
this record were drawn from route-4's files, and the picture of the old grid then was not sign-off's:
route-2's voltage file was not kept, so it came from ``analyze_power_grid`` on route-3's layout with the
old grid, the partitions at 108.8 mW each and 54 mW spread evenly over the top's cells, which read
24.7%. Those pictures have since been replaced by sign-off's own analysis of route-5's layout with the
present grid and with route-2's grid redrawn (implementation notes, IR drop at virus power).

``scripts/ir_stack.py`` adds the top's drop at each partition to the partition's own worst drop
(route-6 with eco-1): VDD 7.82 mV (0.65%) at ``u_eng2`` and VSS 5.10 mV (0.43%) at ``u_eng3``, against
1.6%. ``scripts/check_tm2_spacing.py`` passes on the GDS: the closest run over 50 um beside a TopMetal2
line wider than 5 um is 5.000 um. Global TopMetal2 density is 66.2% at the power grid stage, against
70%.

Own measurements
----------------

On sign-off's netlists and parasitics of route-4 and of the partition's route-6 with eco-1, every mode
and corner (``scripts/clock_tree.tcl``, ``scripts/flat_timing.tcl``; the partition's parasitics come
from ``signoff run signoff/lll_engine.toml --only parasitics`` on that layout)::

    clock        corner  min_ns  mean_ns  max_ns  skew_ns
    clk          slow    3.174   3.707    4.193   1.019   FAIL
    clk          typ     2.017   2.376    2.691   0.674   pass
    clk          fast    1.385   1.637    1.892   0.508   pass
    reg_clk      slow    2.524   3.553    4.059   1.534   FAIL
    reg_clk      typ     1.677   2.340    2.667   0.990   FAIL
    reg_clk      fast    1.194   1.658    1.885   0.692   pass
    lll_engine   slow    2.395   2.588    2.946   0.551   pass   (alone, from its clock pin)

    flat timing  mode    corner  setup WNS  setup TNS   hold WNS
                 func    slow    -1.893     -242.1      +0.106
                 mbist   slow    -1.893     -242.1      +0.106
                 shift   slow    -2.016     -1004.5     +0.106
                 any     fast    +1.700 (+2.258 shift)  +0.015

The clock figures are the same in func, shift and mbist. In shift the worst flat path runs from
``rst_n`` through the top's reset bypass and then the partition's into its registers (-2.008 ns
against the 5.0 ns bound), which neither level's own run sees whole. The worst path across a
partition edge in func is +0.235 ns (``scan_in[1]`` into ``u_eng0``). ``scripts/scan/run.sh`` shifts
every chain of the top's final netlist (8 chains, 27,850 bits) and of the partition's (4 chains,
21,520 bits) without a mismatch.

DRC
---

Sign-off's DRC check (2 hours 13 minutes) found the new TopMetal2 level's faults, all in deck ``back``::

    TV2.b   1,404   Min. TopVia2 space: 1.06 um
    TV2.a     440   Min. and max. TopVia2 width: 0.9 um
    TM1.b     162   Min. TopMetal1 space or notch: 1.64 um

Where a jumper partly overlapped a TopMetal1 strap of its own rail (the east column, whose partitions'
straps do not line up with the top's), the jumper's via array landed over the strap's own array, and
the merged cuts broke both TopVia2 rules. The TM1.b items are the jumpers' ends 1.0 um from the
partitions' pins. Since bbc5def jumpers and tap pads keep 2 um from every top strap and 2.0 um from the
partition's edge. A region check on the power grid stage (and on route-4's database with its TopMetal2
level drawn again by the new script) finds no TopMetal1 space under 1.64 um and no TopVia2 cut off
size or under 1.06 um apart. The estimated drop of that grid is 0.74% on VDD and 0.45% on VSS. The
front-end, wells and extra decks reported nothing. The run's verdict is SIGNOFF FAIL: 23 checks pass,
ir fails only on its stale pending row, drc fails as above, and mutants, slack, clocks, electrical and
levels are open.

ECO of 80b387f on route-4 (scratch)
-----------------------------------

The ECO stage of 80b387f (second electrical repair after legalization, diodes placed again behind new
buffers at partition pins) ran on route-4's routed database with four threads in 2 hours 19 minutes,
then the finish stage. Its antenna rounds left 64, 7 and then 0 nets over the ratio, and the flow's
extraction reads::

    route-4 ECO     setup -1.18 ns (TNS -2.09)   hold +0.06 ns
    80b387f ECO     setup +0.06 ns (TNS  0.00)   hold +0.05 ns

It has the route-4 grid (before bbc5def) and has not been through sign-off.

What is still open
------------------

* The port-register balance took 392 delay stages of ``sg13g2_buf_8``, one a round and ten rounds,
  and left the earliest register 0.44 ns before the mean in the flow. Sign-off passes it, but a
  count from the measured stage delay would need far fewer cells.
* The ECO's repair stood buffers over the partitions with no extracted wire on their new nets, and
  moving them to the partition's edge left three ``sg13g2_buf_1`` driving 0.43 to 0.56 pF (3.75 ns of
  slew, -1.53 ns on ``scan_out[2]``). The ECO stage of 80b387f repairs again on placement estimates
  after legalization; tried on route-4's routed database up to global routing, it left a worst slew of
  2.16 ns, at partition output pins.
* Flat clock skew at the slow corner (1.02 ns on clk, 1.53 ns on reg_clk) and flat setup at the
  slow corner, above.
* Setup -0.51 ns on the merge stages' select paths at sign-off's slow corner, which the flow's own
  extraction read at -0.13 ns after the ECO, against +0.07 ns in the repair's report before routing.
* Recovery -0.08 ns in shift from ``rst_n`` through the reset bypass into 28 registers.
* Two clock pins of the register clock's reset synchronizer over 150 ps at the typical corner
  (167 ps).
* Diodes: ``scripts/checks/strict_antenna.py`` fails on route-4's GDS (62 minutes, one thread)::

      strict_antenna FAIL: 550 of 636 items on 111 gate shapes, worst 736.7 on Ant.b_Metal4

  That is 55 nets over 220: 20 at the top, 19 of them at the inputs of ECO buffers behind partition
  outputs (``wire287xx``, up to 684.5), 3 partition inputs and 32 nets inside the partition, the same
  as on route-3. The ECO stage of 91e7942 places the partition-pin diodes again after its repair;
  route-4 was run before that change.
* Sign-off DRC on the new grid, above; the fix has not been through sign-off.
* The route stage took 78 minutes and the ECO stage 85 minutes (eight threads), against 25 to 35 and
  45 on route-3.
