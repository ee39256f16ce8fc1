Top route-2: port pins over the side margins and tie cells at the partitions' edges
===================================================================================

Scratch run of the top on the partition's abstract of route-6 with eco-1, flow of 3b4b370, eight
threads, from synthesis to detailed routing.

Cause
-----

The congestion report of ``top_route_1.rst`` was read this time. Every overflowing cell but a few
hundred lay over the north partitions, where the abstract leaves no capacity, and the nets behind
them were of three kinds. The tie cells of the partitions' far-side inputs (412 nets) stood in the
spine, since global placement pulls every cell of no region there, and their nets ran around the
partitions to the far edges (213,000 um). The AXI4-Lite and test nets ran from their pins over the
channel to the spine. Placement repair buffered them on straight lines over the partitions, and
legalization moved 2,200 of those buffers and cells of the collector into the north strip, up to
1.5 mm away. Half-perimeter wire length after placement was 6.7 million um.

Fix
---

The floorplan script now places the AXI4-Lite pins over the west side margin and the test pins over
the east one, and the core reaches into the side margins and five rows under the lower row of
partitions. Each tie cell of a partition pin joins the region that it stands in (north strip, spine
or the band under the partitions), and global placement keeps it beside its pin. Its timing
buffers, which it leaves on straight lines over the partitions, are moved into their region before
the regions are removed.

Results
-------

=================================  =================  ==================
Figure                             top-9 (264.6 um)   route-2
=================================  =================  ==================
Tie nets to partition pins         213,425 um         5,189 um
HPWL after placement               6,732,367 um       2,500,322 um
Setup after placement              -2.73 ns           +0.03 ns
Setup / hold after the tree        -3.20 / met        +0.07 / +0.04 ns
Global routing overflow            527,814            0
Detailed routing                   not run            0 violations
=================================  =================  ==================

Global routing ran without overflow on the first pass::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          363914         90296           24.81%             0 /  0 /  0
    Metal3          463494        154861           33.41%             0 /  0 /  0
    Metal4          435912         44476           10.20%             0 /  0 /  0
    Metal5          568429        124162           21.84%             0 /  0 /  0

Detailed routing went from 14,569 violations to 0 in four passes (17 minutes), with 3.06 million um of
wire and 212,761 vias. After it, check_antennas found 22 nets over the ratio, and the timing on the
global routes' parasitics was -0.33 ns setup and -0.49 ns hold, both for the ECO stage that follows.

ECO and sign-off
----------------

The ECO stage (flow of 4818d3f) ran on route-2: repair on extracted parasitics, every signal net routed
again, then three antenna rounds (22, 15, 3 and then 0 nets over the ratio), with 0 routing
violations. The flow's extraction then gave -0.82 ns setup, on the 5 ns bound from ``rst_n`` through
the reset bypass (a ``sg13g2_buf_1`` drove 260 fF of the reset tree), and -0.07 ns hold. The 24 clock
repeaters of the partitions had the names of their nets, which Yosys refuses, so the ECO database
was renamed by hand before the finish stage (the flow now names them ``u_engN_clock_repeater_K``).

``signoff run signoff/flagtail.toml -j 3 --record`` on that layout, with the partition of route-6 and
eco-1 inside, took 2 hours 14 minutes. Its verdict was SIGNOFF FAIL with 22 checks passing, among
them DRC (the partitions as black boxes, whose own run passed), LVS, routing, antenna, equiv, rtl,
gatesim (24 of 24), power (488.9 mW on the virus run, 435.4 mW of it in the partitions) and
placement:

============  ======  ==========================================================================
Check         Result  Items
============  ======  ==========================================================================
structure     fail    28 unread AXI4-Lite inputs not listed (protection, address bits 1:0, data
                      bits 31:16 and their strobes): listed since
crossings     fail    the two reset synchronizers not listed: listed since
electrical    fail    177 ports on flops with no buffer; ``out_data[18]`` 304 fF against 300
slack         fail    setup -0.549 ns (merge stage select to ``out_data``, 46 endpoints), hold
                      -0.050 ns (one scan input), recovery -1.165 ns in shift (``rst_n`` through
                      the reset bypass, 76 endpoints)
clocks        fail    port registers 0.706 ns from the mean arrival (limit 0.5)
ir            fail    19.36% on VDD (232 mV), 11.20% on VSS, against 0.9%
mutants       open    25 of 30, listed
levels        open    the partition's own run is OPEN
============  ======  ==========================================================================

The drop map shows where the supply breaks. The north strip near the taps stays at 1.199 V, while
every cell in and between the partitions sits near 1.0 V. The top's TopMetal1 stops at the partitions'
halo, and its TopMetal2 mesh runs east-west over the partitions, where it meets their TopMetal1 straps.
The edge straps therefore reach the mesh only through the TopMetal1 of the side margins and the
channel, each 4 um wide and some 1,400 um long. The plan's remedy, north-south TopMetal2 over the
partitions' TopMetal1 joined along its length, is not built yet.

The flat clock measurement of this layout (``scripts/clock_tree.tcl``, slow corner, func) found the
top's registers from 2.59 ns and the partitions' from 3.40 to 4.07 ns, a skew of 1.48 ns against
0.7 ns, and 1.38 ns of slew on the wire from ``reg_clk`` to its first delay stage. Flat timing
(``scripts/flat_timing.tcl``) gave -0.91 ns setup and -0.064 ns hold, and -0.159 ns on the worst
boundary path (a partition's ``ul_valid`` into the collector's clock gate).

Fixes for the next run (route-3): a buffer at every port, a 1.0 ns slew bound in the flow's
constraints, 0.3 ns of setup margin and 0.1 ns of hold margin at the ECO, the delay chain sized to
bring the top's registers to the partitions' mean arrival, the long clock-port wires buffered, and a
diode beside each partition pin and each gate that a partition drives (the abstract has no antenna
values, so the check above did not see those inputs).

Route-3
-------

Scratch run of the flow of 15d21dc from placement, on the same floorplan and abstract, eight threads.
Placement buffered 75 inputs and 182 outputs and met setup (+0.08 ns). The tree's delay chain took 9
stages of 99 ps and brought the top's registers to 3.66 ns against a target of 3.65 ns, and
``repair_clock_nets`` buffered the wire from ``reg_clk``; setup +0.06 ns and hold +0.09 ns. The
route stage placed 3,878 diodes at the partitions' pins before global routing, which again had no
overflow, and its antenna rounds took 10 nets to 0.

The first ECO stopped in global routing (GRT-0232), and the second, with overflow allowed, stopped
when its first antenna round met congested guides (DRT-0352): the incremental router had counted the
old routes of every net whose wiring was already removed. Routed from scratch, the third ECO had no
overflow, 0 violations after detailed routing, and 80, 10 and then 0 nets over the antenna ratio,
with 3.14 million um of wire. On the flow's extraction::

                     before the ECO    after the ECO
    setup (ns)       -0.25             -2.20
    hold (ns)        -0.05             +0.07

The reset bound from ``rst_n`` improved from -0.82 to -0.13 ns, and hold was met. The new worst path
is ``scan_out[5]`` in func: the ECO's slew repair put a ``sg13g2_buf_1`` on its long net, and
legalization then moved it far from the line it was placed on, so it drives 670 fF with 4.2 ns of
slew. The ECO legalizes its buffers with the top's wide displacement bound, which lets a buffer
placed over a partition land hundreds of microns away. That is the next thing to fix in the ECO.

``signoff run signoff/flagtail.toml -j 10 --only`` with the layout, logic and timing checks (not the
function checks, power, IR, DRC, LVS or levels) on route-3 gave SIGNOFF PARTIAL with 16 checks
passing, structure, crossings and antenna among them, and hold met in every mode and corner
(+0.091 ns):

==========================  ===================================  ===================================
Item                        route-2 (whole run)                  route-3 (partial run)
==========================  ===================================  ===================================
setup, func, slow           -0.549 ns, 46 endpoints              -0.301 ns, 8 endpoints
output setup, func, slow    met                                  -2.725 ns on ``scan_out[5]``
recovery, shift, slow       -1.165 ns, 76 endpoints              -0.412 ns, 34 endpoints
hold, worst corner          -0.050 ns                            +0.091 ns
port registers from mean    0.706 ns                             0.682 ns (limit 0.5)
electrical                  177 ports unbuffered, 1 pin          ports buffered; 14 slew and 4
                                                                 capacitance pins, all on the ECO's
                                                                 moved buffers
==========================  ===================================  ===================================

The port registers still spread 0.68 ns: the dispatcher's input registers at 3.0 ns against a mean
of 3.69 ns, so the top's own tree needs its port registers balanced too, not only its mean.

The flat clock measurement of route-3 (func, slow, on the partial run's parasitics) found clk from
3.18 to 4.16 ns, a skew of 0.98 ns (1.48 ns on route-2), with the partitions' registers from 3.43 to
4.06 ns, and reg_clk from 2.56 to 3.13 ns. The top's own registers now sit at the partitions' mean,
but their own spread and the partitions' (0.63 ns) together still exceed 0.7 ns.
