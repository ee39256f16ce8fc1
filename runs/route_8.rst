Partition route-8: fitted wire parasitics, the larger outline and the closure changes
====================================================================================

Flow of 1368fdc (RTL of 40d7b66), run in a scratch checkout with the Makefile's commands: synthesis to
placement on eight threads (``place-12``), the clock tree on seven (``cts-8``), then routing, ECO and
finish on seven. The flow constraints are those of 3990353 (the reset bounds of c8a8302 came later, and
only sign-off reads them). Figures are the flow's own unless a line says sign-off.

What changed against route-7
----------------------------

* Wire parasitics fitted to route-7's routed layout and sign-off's extraction (``flow/rc_fit.tcl``),
  with each corner's capacitance scaled as sign-off scales its own (1.12 at slow, 0.88 at fast), in
  every estimate and in the ECO's and finish's extraction. The ECO's setup margin went from 0.3 to
  0.1 ns.
* Outline 2,077.92 x 1,288.98 um (core 2.657 mm2), for 52% with route-7's final cells.
* Port buffers (``sg13g2_buf_4``, 207 inputs and 288 outputs) and a ``sg13g2_buf_4`` at every SRAM output.
* Tie cells shared, at most eight loads in each 20 um square.
* Clock gates split into groups of at most 64 registers within 150 um, each with a copy of the gate.
* Setup repair on global-route parasitics, and global routing that stops on overflow.

Placement (place-12)
--------------------

On the fitted wires the placement reads worse than place-11 did on the kit's (``place_timing.rpt``,
slow corner, ideal clocks)::

    worst slack max -1.48   tns max -26.78
    -1.485  u_core/u_sequencer/recip_request[1]  ->  u_core/u_rsqrt/square0[9]

Setup repair started at -2.86 ns (TNS -272 ns, 3,809 endpoints) and stopped at -1.60 ns. The same
placement database of place-11 reads -0.40 ns on the fitted wires and -0.06 ns on the kit's, and
route-7's detailed routing read -1.49 ns, so the fitted wires now show at placement what routing
showed before. Utilization at placement is 47.1% (cells 878,369 um2, macros 372,722 um2, core
2,656,537 um2; ``scripts/check_floorplan.tcl`` passes).

Clock tree (cts-8)
------------------

Splitting the clock gates made 602 copies, and the tree builder built 2,759 clock buffers (2,080 on
cts-7), 521 of the gated nets with three each. The root tree of the registers has at least 13
buffers in every path, since the clock wire now carries its cuts (2.5 ohm/um against 0.63 before).
Register clock arrivals at the slow corner on placement estimates (``scripts``-free sta session on
``cts.odb``, 5,316 register clock pins, SRAMs not counted)::

    min 2.78   5%: 2.91   median 3.01   95%: 3.19   max 3.57 ns
    ungated registers  2.78 to 3.57 ns (median 2.94)
    gated registers    2.86 to 3.29 ns (median 3.06)

So 90% of the registers lie within 0.28 ns, and the spread of 0.79 ns comes from a few ends: the
partition's load-data input registers at 3.44 to 3.46 ns and the low end at 2.78 ns.

The stage ended at setup -4.37 ns (TNS -325.8 ns) and hold +0.04 ns, with 1,379 hold buffers. The
worst paths are the enables of the bank wrappers' clock-gate copies: 16 copies of one gate stand along
an SRAM's 784 um pin edge, and their enable net, buffered again after the split, reaches them through
five ``sg13g2_buf_1`` at 0.6 to 0.8 ns of slew, while the gates' clock arrives 1.1 ns before the
launching register's. The split that fixed the sequencer's long leaf nets broke the bank enables, which
route-7 did not have. The area grew by 206,000 um2 in this stage (126,000 on cts-7), to 55% of the
core.

Global routing and its repair
-----------------------------

Global routing converged after 24 extra iterations with no overflow (45% of the grid in use, Metal2
62%, Metal3 65%). The first attempt repaired slew and capacitance on global-route parasitics (309
buffers), after which legalization moved cells up to 322 um, and a setup repair then left two of a
bank's registers with no place (DPL-0036). The stage now repairs setup by sizing and pin swaps alone
there: -4.75 ns before, -2.14 ns after the repair's own count and -2.51 ns (TNS -394.8 ns) after the
incremental route, with 880 resized cells.

Detailed routing
----------------

The route stage's detailed routing went from 24,036 violations after the first pass to 0, and its
antenna rounds left 67, 9 and then 3 nets over the ratio.

ECO
---

The flow's extraction with the corner scale reads setup -2.80 ns (TNS -383.4 ns) and hold -0.24 ns
before the ECO. The first attempt stopped in its first legalization: 106 of the repair's buffers
(``wire*`` and ``load_slew*`` cells beside the R banks) found no place (DPL-0036), since the rows
along the SRAMs' pin edges were full. The ECO stage now removes the channels' placement blockages
where the level sets ``eco_open_channels``, so that its buffers may stand in the channels' middles,
and the second attempt legalized every cell. Its setup repair reached -1.564 ns (TNS -134.8 ns,
363 cells sized up, 486 pin swaps) with a bank clock-gate enable as the worst endpoint, and hold
repair put in 182 buffers.

The second attempt did not finish. After the repair it rerouted the 3,506 nets that the repair and
the legalization had touched, incrementally along the kept global routes, and with overflow no
longer allowed the router went round eight passes over 45 minutes without converging, so the run
was stopped. The buffers that now stood in the channels' middles put their nets through the
channels' east mouths, where route-7's ECO had allowed the overflow and left it to the detailed
router. No routed ECO, finish, GDS or sign-off of route-8 exists.

What the run showed, and what follows from it:

=====================================  ==========================  ==========================
Figure                                 route-7 (kit's wires)       route-8 (fitted wires)
=====================================  ==========================  ==========================
Placement, setup                       -0.06 ns                    -1.48 ns
After the tree, setup / hold           -0.34 / +0.04 ns            -4.37 / +0.04 ns
Global route, setup                    -1.06 ns                    -2.51 ns (after sizing)
Before the ECO, setup / hold           -1.49 / -0.12 ns            -2.80 / -0.24 ns
Cells after the tree                   997,015 um2                 1,084,160 um2
Utilization after the tree             55% (core 2.469 mm2)        55% (core 2.657 mm2)
Clock buffers                          2,080                       2,759
=====================================  ==========================  ==========================

* The fitted wires move the partition's timing problem from the ECO to placement, where it can be
  seen, but the logic from the sequencer into the reciprocal square root and lane 0's multiplier
  still misses by about 1.5 ns there, which the RTL or a deeper repair must recover.
* Splitting clock gates by extent must leave the bank wrappers' gates whole (their registers follow
  an SRAM's 784 um pin edge) and split only gates whose registers form separate clusters.
* The rows along the SRAMs' pin edges are the scarce resource: the 256 SRAM output buffers, the
  clock-gate copies and the hold buffers all stand there. Wider bands or fewer cells there come before
  any further buffering at global route or in the ECO.

Not run on route-8: detailed routing after the ECO, finish, GDS, abstract, sign-off and every own
measurement.
