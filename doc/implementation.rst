Implementation
==============

flagtail is built in two levels. The engine partition ``lll_engine`` is synthesized, floorplanned and
placed on its own, and its abstract (a LEF and one Liberty view per corner, written from the placed
partition) is then used four times at the top level ``flagtail``. Both levels run through the same
Yosys and OpenROAD scripts in ``flow/``, one script per stage, each leaving a checkpoint database in
``build/<level>/``. This note explains how the outlines, the macro and pin placement, the clocks and
the power grids were derived, so that a new colleague can follow or change them.

Partition floorplan
-------------------

Measured area
~~~~~~~~~~~~~

The outline comes from the first synthesis of the engine RTL with ``NUM_LANES`` at 4. Yosys keeps
every unit in its own module, so the cells can be counted by unit. ABC adds buffers for its own load
model, which the floorplan stage removes again, so they are left out of the area below.

==================  =======  =========  =====  ===========
Unit                Cells    Buffers    Flops  Area (um2)
==================  =======  =========  =====  ===========
eng_boundary            366          0    241      13,000
eng_banks             1,287         92    119      16,200
eng_status_store      1,484        112    256      22,900
sram_256x64 (x4)      1,372          0    712      40,600
eng_regfile           2,384        142    828      55,000
eng_mularray          9,241        445    589     110,800
eng_rsqrt             7,900        438    496      94,800
eng_lovasz            2,619        105     83      27,800
eng_sequencer        13,117      1,894    966     152,900
reset_sync                7          0      2         100
**Total**            39,777      3,228  4,292     534,200
==================  =======  =========  =====  ===========

The four wrapper rows count the collar and capture registers only. The macros add 4 x 93,180 um2
(784.48 x 118.78 um each), which is 372,700 um2. The count is more than twice the planned 17,000
cells per partition, mostly in the sequencer, the multiplier array and the reciprocal square root,
so the outline below is set from this measurement and not from the plan's first guess.

Outline
~~~~~~~

Utilization is standard cells plus macros over the core area, and the target is 52% in the final
layout. From synthesis to the final layout the cell area grows, so the outline is sized from the
placed area with an allowance for what comes later:

=======================================  ===========  ===================================
Step                                     Cells (um2)  Reason
=======================================  ===========  ===================================
Synthesis, without ABC buffers              534,200
Floorplan                                   628,000   scan twins (+10 um2 a flop), 4,357
                                                      tie cells on reset pins and SRAM
                                                      mask inputs
Placement                                   676,300   buffering and sizing (+8%)
Final (estimate)                            716,800   clock tree and hold repair (+6%)
=======================================  ===========  ===================================

With the macros the final estimate is 1,089,500 um2, which needs a core of 2.10 mm2 at 52%.

The partition must also fit the top. The top is a 1.5:1 rectangle of two partition columns with a
29.76 um channel and two 30.24 um edge margins across, and of two partition rows, the 151.2 um
spine, the 60.48 um north strip and a 30.24 um south margin up. Its ratio gives the partition's width
from its height:

.. math::

   2W + 90.24 = 1.5\,(2H + 241.92) \quad\Rightarrow\quad W = 1.5\,H + 136.3

The spine has since grown to 264.6 um, and wider side margins keep the ratio (see Top floorplan).

The height is rounded to whole rows (3.78 um) and the width to whole sites (0.48 um). The first outline,
1,834.08 x 1,130.22 um, came from the first synthesis. The overlapped engine core then grew the placed cell
area to 854,700 um2, which filled that outline to 59.8%. With 6% more for the clock tree and hold repair,
cells and macros came to 1,278,700 um2, which needed a core of 2.46 mm2 at 52%, and the outline became
2,002.08 x 1,243.62 um (329 rows, core 2.47 mm2).

That estimate was short. The final layout of route-7 holds 1,008,610 um2 of cells, with 4,357 tie cells,
about 1,400 repair buffers from placement and 1,345 hold buffers, so cells and macros filled the core to
56%. At 52% the same layout needs a core of 2.656 mm2. The outline is now 2,077.92 x 1,288.98 um (341
rows, core 2,073.12 x 1,281.42 um = 2.657 mm2, die 2.678 mm2 against the outline goal of 2.7 mm2), and
both sides grew by about 3.7%, so the top keeps its 1.5:1 ratio. Tie cells are now shared (see Flow),
which takes about 2,700 of them out again.

Macro column
~~~~~~~~~~~~

The four SRAMs stand in one column on the west edge of the core that fills the core's height, as two
facing pairs: {T bank 1, T bank 0} to the south and {R bank 1, R bank 0} to the north, so that each
bank multiplexer has both its macros in one channel. The macro's pins all lie on one long edge. The
upper macro of each pair stands in R0 with its pins down, and the lower one in MX with its pins up, so
both pin edges face the logic channel between them. The outer macros stand on the core's south and
north edges, and the two inner ones back to back, 12 um apart (two halos, no rows). Each channel is
then 374.47 um high. Rows are kept in a 70 um band along the pin edge of each macro, for the wrapper
registers, the BIST collars and the hold buffers at the macro inputs (40 um bands overflowed with those
buffers in the clock-tree stage's last legalization, cts-4), whose read data must be captured right beside the macro (its
clock-to-output is 5.15 to 5.4 ns at the slow corner); the rows between the two bands of a channel are
blocked, so its middle is free for the wires that leave through the channel's east end.

The column got there in three steps, each judged at global routing (runs route-3, gr-a, gr-b and place-7
in ``runs/``):

* A 70 um channel in a column centred in the core height (place-6, route-3) let the placer fill the
  rows above and below the column with core logic, about 8,400 cells, whose nets to the channels
  crossed the macros: 3,970 overflowing track crossings, all over the macros. Blocking those rows left
  2,370, now at the mouths of the channels, through which about 350 nets leave the R channel.
* A column as high as the core, with its channels open to cells over their whole height, took core
  logic into the channels, which then talked to each other across the inner macros: 2,033.
* With the bands, 258 remained, from eight nets with loads in both channels (the test-mode net of
  the clock gates' test enables, the BIST address). ``split_channel_nets`` (``flow/open.tcl``) now gives
  each channel that holds a net's loads but not its driver a buffer of its own at the channel's east
  end, after each repair step of placement and of the clock-tree stage. It leaves clock nets alone:
  in route-5 it had split the clock net itself at placement, and the tree kept that ``sg13g2_buf_2``.

The macros are found by their master and told apart by the end of their instance path
(``g_phase[0].u_r_bank`` and so on), which is set in ``flow/lll_engine.tcl``. ``place_macro`` moves
each one by up to 0.42 um in x to put its pins on the Metal2 tracks. Rows are cut 6 um around every
macro, which keeps standard cells off the macro edges.

The engine core fills the east part of the core. The boundary registers sit in the strips along the
north and south edges, next to their pins, and the placer puts them there without a fence.

Pins
~~~~

Every port but ``clk`` and ``rst_n`` exists twice, ``north_X`` on the north edge and ``south_X`` on
the south edge, at exactly the same x. The pins are Metal2, 2.88 um apart (six tracks), in groups
that follow the data flow from west to east, with 14.4 um between groups. The first group starts
20 um east of the SRAM column:

==========  ===============================================================
Group       Ports
==========  ===============================================================
load        ld_valid, ld_close, ld_close_last, ld_data, ld_bank_free
unload      ul_credit, ul_valid, ul_slot_last, ul_status, ul_data
bist        bist_en, bist_op, bist_addr, bist_pattern, bist_clear,
            st_bist_fail
config      cfg_delta, cfg_cap, cfg_stress
status      st_busy, st_cap_event, st_format_event
test        test_mode, scan_en, scan_in, scan_out
==========  ===============================================================

The SRAM blocks Metal3 completely and leaves no vertical track free on Metal2 and Metal4 across it,
so no wire crosses the macro column from north to south. The first layout put the load, unload and
BIST groups over the column, and global routing then overflowed by about 13,000 track crossings, all
over the macros (run route-1 in ``runs/``). With the pins east of the column, the wires from the
edges run down beside the column and turn west into the channels on Metal3 and Metal5. At the top,
the dispatcher at the west end of the spine and the collector's merge stage between each vertical
pair of partitions reach them without crossing a partition. ``clk`` and ``rst_n`` sit at the middle
of the north edge, where the upper row is clocked from the north strip and the lower row from the
spine.

Top floorplan
-------------

The outline follows from the partition's size in its abstract:

* height: 102.06 + H + 264.6 + H + 102.06 um
* width: 1.5 times the height, which leaves a side margin M on each side of 2M + 2W + 29.76 um

The two edge margins are set by the power grid (see Power grid below). At 30.24 um (south) and
60.48 um (north) the TopMetal2 edge straps could be at most 3 and 18 um wide a rail, and the top's
static drop came out at 19.4% on route-2 against 0.9%.

The spine was 151.2 um at first. Its rows were then 73% full after placement repair, most of it in
the collector's 6,455 flops, and the clock tree's buffers found no room near their sinks
(``runs/top_cts_1.rst``). At 264.6 um (70 rows) the spine holds all of the top's cells at about 60%
before the tree. With the present partition (W = 2,077.92 um, H = 1,288.98 um) the side margin is
192.00 um and the top is 4,569.60 x 3,046.68 um (13.92 mm2, against the outline goal of 14 mm2), a
ratio of 1.49986 (the margin is rounded to whole sites, and both edge margins are 27 rows).

The partitions block every signal layer, so between the north strip and the spine only the channel
(about 100 vertical tracks) and the side margins (about 470 each) carry wires. Placement does not see
that. With the register bank, the command block and the event counters in the strip, 250 nets ran
between strip and spine and global routing overflowed by 30,700 crossings over the north
partitions. With all of the top's logic in the spine and the AXI4-Lite pins over the channel,
placement repair laid the port nets' buffers on straight lines over the partitions, legalization
moved them up to 1.5 mm, and the overflow grew to 527,814 (``runs/top_route_1.rst``). Three changes
removed it:

* The AXI4-Lite pins stand over the west side margin and the test pins over the east one. Their
  nets run down the margins to the spine, and the channel keeps only the clock and reset nets of
  the north partitions.
* Each partition input that faces away from the spine is tied by a cell beside its pin: in the
  north strip for the upper row, and in a band of five rows under the lower row. Before, 412 such
  tie nets ran from the spine around the partitions (213,000 um of wire).
* The core reaches into the side margins and under the lower row, so that the tie cells and the
  repair buffers of the port nets find rows on their route. Placement regions (spine, strip and
  band) hold every cell on its side during global placement, the timing buffers that it stood over a
  partition are first moved into their region, and the regions are then removed, so that later
  buffers may stand anywhere.

Global routing of that placement had no overflow (run top-route-2 in ``runs/``).

The four partitions stand in R0: ``u_eng0`` north-west, ``u_eng1`` north-east, ``u_eng2`` south-west
and ``u_eng3`` south-east. The channel between the columns is 29.76 um (62 sites), inside the
specification's 30 um. The spine between
the rows holds the dispatcher at its west end, the collector's merge stages under each column, the
output stage at its east end, the BIST controller at its centre, the register bank at the west end
below its pins, and the event counters and the test access port wherever placement puts them. The
north strip and the band under the lower row hold the tie cells of the partitions' outer port
copies and the repeaters of the north partitions' clock. Placement spreads a merge stage's buffers
and output register along the spine by bit, and on route-5's placement the read select that drove
all 131 bits passed nine buffers in series. Each merge stage therefore holds its two read pointers
and its buffer select in four copies, one for each group of 33 output bits (32 in the last).

The R stream pins are Metal3 on the west edge and the detector pins Metal3 on the east edge, both
centred on the spine, 0.84 um apart. On the north edge the clocks and resets sit at the centre over
the channel, the AXI4-Lite pins over the west side margin at 0.96 um and the test pins over the east
one at 2.88 um, all Metal2.

Clocking
--------

=======  =========  ===========  ======  ==============================================
Clock    Port       func, mbist  shift   Domain
=======  =========  ===========  ======  ==============================================
clk      clk        7.518 ns     40 ns   everything but the register bank
reg_clk  reg_clk    15.036 ns    40 ns   AXI4-Lite slave and register bank (top only)
=======  =========  ===========  ======  ==============================================

``reg_clk`` comes from the same source as ``clk``, so the two clocks are defined on their own ports
and timed together, with no clock groups. Uncertainty is 225 ps for setup and 50 ps for hold, and
every mode derates cells and nets by 5% early and late.

The specification allows 5.1 ns of insertion delay from the block's clock pin to any register or
macro, and 0.7 ns of skew across the block, and the top is measured flat with the four partitions in
it. We split the insertion as follows (slow corner, the flow's fitted wires, placement parasitics):

================================================  ========  ==========================
Part                                              Budget    Clock-tree stage
================================================  ========  ==========================
Top, clock port to each partition's clock pin     1.8 ns    1.69 ns (top tree on route-8's views, 93f167e)
Partition, clock pin to its registers and SRAMs   2.9 ns    2.55 to 2.82 ns (cts-13)
Flat, latest sink                                 5.1 ns    4.55 ns (the top's port registers), not yet measured flat
================================================  ========  ==========================

The top's own registers are balanced to the partitions' mean, the arrival at their clock pins plus the
partition's mean register arrival that its slow view measures (2.5 ns on place-13, 2.69 ns on place-14),
so the flat spread is the partition's own 0.27 to 0.35 ns plus how far the top's registers and its port registers stand from that
mean. The partition's farthest sink lies about 2.3 mm from its clock pin, and a ``sg13g2_buf_16``
stage costs 0.10 to 0.13 ns while 400 um of its wire costs 0.02 to 0.06 ns, so the partition's tree is
shortest with few stages, and its floor is about 2 ns.

The partition's tree is built by the tree builder with stages 400 um apart, and
``flow/clock_balance.tcl`` then reworks it (``after_clock_tree`` in ``flow/lll_engine.tcl``):

* The builder's own delay buffers are removed. It balances the registers' tree against the clock
  gates' trees on estimated averages, and on place-13 it put about 1 ns of delay buffers in front of
  most sinks, the latest ones included.
* Loads that a tree net reaches across the SRAM column get a buffer in their own band. The builder
  moves branch points off the macros and the blocked channel middles to the nearest free row, and on
  route-8 leaf nets from there crossed the macros for up to 1,000 um, so the load-data registers at
  the pin edge arrived 0.45 ns after the median and saw up to 0.7 ns of slew.
* The early parts of the tree are delayed, top-down, to within 0.15 ns of the latest sink, with delay
  cells in front of the highest cell whose whole subtree is early.

The window is tighter than the skew budget needs, because the registers' tree and the clock gates'
trees part at the clock pin. The 5% derate then counts on the whole latency of both ends of a path,
about 0.24 ns at 2.45 ns, and no common path gives any of it back. With a 0.30 ns window the worst
paths of cts-11 had their capture clock 0.5 ns before their launch clock, and with 0.15 ns (cts-12, the
same placement) 0.3 ns, which took the stage from -1.01 to -0.77 ns for the same number of hold buffers.

On place-13 the 0.30 ns window gave 2.31 to 2.66 ns at slow (3.02 to 3.36 ns with the builder's delay buffers and
180 um stages, cts-10; 2.78 to 3.57 ns on route-8) and 1.05 to 1.34 ns at fast. The bank wrappers'
clock gates are not split, since their registers follow an SRAM's 784 um pin edge, and on route-8 their
16 copies each, with the enable buffered again along that edge, missed setup by 4.37 ns.

Clock gates are inferred by Yosys (``clockgate``) on ``sg13g2_slgcp_1``, which has a test enable
(SCE). Synthesis ties SCE low, and the floorplan stage connects it to the level's test mode: at the
top the ``test_mode`` port, and in a partition the output of the OR of ``north_test_mode`` and
``south_test_mode`` in ``eng_boundary``. The script finds that OR by query and stops if it finds
anything but one OR gate. In scan test every gate is then open. A register set is gated only when it
has four flops or more.

The top builds its trees in ``before_clock_tree`` and ``after_clock_tree`` of ``flow/flagtail.tcl``.
Every clock gate with more than 32 sinks is copied once for each group of nearby sinks, since
placement spreads a merge-buffer entry's 131 flops along the spine by bit. The top's own sinks of
``clk`` hang on a root buffer of their own, and the tree builder runs without the partitions'
internal latency. Each partition's clock pin then gets a chain of ``sg13g2_buf_16`` from the tree's
root in the middle of the channel, evenly spaced at most 600 um apart, which puts the four pins within
15 ps of each other (1.685 to 1.698 ns at the slow corner on route-8's views; 1.93 ns with 300 um
stages and the last one beside the pin). Last, a delay chain in front of each root of the top's own
trees brings the top's registers to the partitions' registers: the mean arrival at the partitions'
clock pins plus the partition's own mean insertion delay (2.5 ns at the slow corner). Each clock's
chain is counted on its own registers after ``repair_clock_nets`` has buffered the wire from its port,
four stages measured and the rest following. On top route-6 both clocks took the stages that ``clk``
needed, and ``reg_clk``'s shallower tree left its registers at 2.6 ns while its port registers were
delayed to 3.7 ns, a skew of 1.11 ns on ``reg_clk`` at slow. Counted apart, ``clk`` takes 7 stages
and ``reg_clk`` 16, both land within 0.04 ns of the target, and the register clock's spread at the
tree stage is 0.55 ns (1.09 ns before). The chain first took half the difference between the setup
slack into and out of the partitions, which left the top's registers at 2.6 ns against 3.4 to 4.1 ns
inside the partitions, a flat skew of 1.48 ns (``runs/top_route_2.rst``).

Sign-off holds the registers on port paths within 0.5 ns of the mean arrival. On route-3 the
dispatcher's input registers sat 0.68 ns early, at the ends of short branches. ``balance_port_registers``
finds the top's registers that an input reaches or an output is reached from through logic (544 on
route-4, resets and test controls aside), and gives the early ones of each leaf net a delay stage of
their own, one a round, until they are within 0.2 ns of the mean or ten rounds have passed. On route-4
that took 392 stages and left them at 3.25 to 3.86 ns against a mean of 3.70 ns, and sign-off passes
them in every mode and corner. A count from the measured stage delay would need far fewer cells.

Constraints
-----------

The constraints are in ``constraints/``, one file per level and mode, built from shared parts:

=============================  ================================================================
File                           Contents
=============================  ================================================================
``<level>_clocks.sdc``         Clocks at the functional periods, uncertainty
``<level>_ports.sdc``          Derates, drivers and loads, port budgets
``<level>_func.sdc``           Clocks, functional case analysis, ports, reset bounds
``<level>_shift.sdc``          Clocks at 40 ns, shift case analysis, ports, clocked resets
``<level>_mbist.sdc``          Clocks, BIST case analysis, ports, reset bounds
``<level>_flow.sdc``           What the flow reads: clocks, test mode at 0, ports, reset bounds
``lll_engine_abstract.sdc``    Clocks and derates without port drivers, for the abstract
=============================  ================================================================

Case analysis by mode:

======  =================  ===========  ======================================================
Mode    test_mode          scan_en      BIST enable
======  =================  ===========  ======================================================
func    0                  0            every macro's ``A_BIST_EN`` 0; at the top, every
                                        partition's ``*_bist_en`` input 0
shift   1                  1            free
mbist   0                  0            every macro's ``A_BIST_EN`` 1 in the partition; free at
                                        the top, so that its change at the start and end of a
                                        march is timed
======  =================  ===========  ======================================================

The flow's SDC leaves ``scan_en`` free, so that placement and repair time the shift paths at the
functional period too. ``test_mode`` is held at 0 there, because it is static in every mode and its
paths into the reset bypass and the clock gates would otherwise be timed against a 3.5 ns input
delay that never applies.

Port budgets are counted from the mean clock arrival at the registers (``at_mean_arrival``):

=======================  ==========  ===========  ====================================
Ports                    Clock       In / out     Set by
=======================  ==========  ===========  ====================================
rin_*                    clk         3.4 / 3.4    specification
det_*                    clk         3.0 / 3.0    specification
s_axil_*                 reg_clk     7.5 / 7.5    specification
test_mode, scan_*        clk         3.5 / 3.5    project (top)
north_*, south_*         clk         3.5 / 3.5    project (partition)
rst_n, reg_rst_n         by mode     see below    project
=======================  ==========  ===========  ====================================

A partition input is registered once behind the OR of its two copies, so a copy can have to cross the
whole partition height (about 1.1 mm) before its register. The same holds for an output register
driving both copies. We therefore keep 4.0 ns of the cycle inside the partition and give 3.5 ns to
the top, where the longest link is the dispatcher at the west end of the spine feeding the east
partitions (about 1.9 mm). The minimum delays are 0 on every port. The resets are asserted
asynchronously and released through synchronizers. Their bounds depend on the mode and are derived
in the next section. Every input is driven by
``sg13g2_buf_4`` and every output loads 10 fF.

Reset timing across the hierarchy
---------------------------------

``rst_n`` enters the top in the middle of its north edge and goes to ``u_core_reset``, a
``reset_sync`` whose two stages it clears asynchronously and which releases them on ``clk``. The
synchronized reset ``core_rst_n`` clears the top's core registers and is the ``rst_n`` of all four
partitions, where ``u_reset_sync`` synchronizes it a second time. ``reg_rst_n`` stays at the top and
has one synchronizer in each clock (``u_reg_reset`` on ``reg_clk``, ``u_reg_reset_in_core`` on
``clk``). In scan test every ``reset_sync`` passes its raw input straight to its output, so ``rst_n``
then reaches every register of both levels through two bypass muxes in series, and the tester drives
it in step with the shift clock.

Each of these paths has its own flat requirement, and the two levels share it as follows:

=================================  ===========  =======================  ======================  ======================
Path                               Modes        Flat requirement         Top                     Partition
=================================  ===========  =======================  ======================  ======================
``rst_n`` and ``reg_rst_n`` to     func, mbist  5.0 ns of wire and gate  5.0 ns bound            none
the top's synchronizers                         delay
``core_rst_n`` to each             func, mbist  recovery within one      3.5 ns from the mean    2.5 ns bound,
partition's synchronizer                        ``clk`` cycle            clock arrival to the    recovery time
                                                                         partition pin           included
``rst_n`` through both bypasses    shift        recovery and removal     input delay 3.5 ns      input delay 10.0 ns
to every register                               within one 40 ns cycle   late and 0 ns early,    late and 0.5 ns early
                                                                         6.5 ns late and at
                                                                         least 0.5 ns early to
                                                                         the partition pin
``reg_rst_n`` through its          shift        as above, on             input delay 3.5 ns      none
bypasses                                        ``reg_clk``              late and 0 ns early
=================================  ===========  =======================  ======================  ======================

Until now each level bounded its ``rst_n`` by 5.0 ns alone in every mode, and the flat timing read
the top's 5.0 ns for paths that cross both levels. The reset lines have therefore moved from the
ports files into the mode files, since they now differ by mode.

Functional modes
~~~~~~~~~~~~~~~~

In func and mbist the raw resets reach nothing but the top's own synchronizers, so the top's bound is
the whole flat requirement and stays at 5.0 ns. On route-5 ``rst_n`` uses 0.38 ns of it and
``reg_rst_n`` 1.44 ns at the slow corner (slack +4.31 and +3.17 ns).

The partition's ``rst_n`` is not raw in these modes. It is ``core_rst_n``, launched by
``u_core_reset/stage2`` on a ``clk`` edge, so the flat path into the partition's synchronizer is a
recovery check within one cycle, and the partition's bound is its share of that cycle. We split it as
for a link input. The top gets 3.5 ns from the mean clock arrival to the partition pin, and the
partition 2.5 ns of wire and gate delay. Because the bound is a ``set_max_delay -ignore_clock_latency``,
the 2.5 ns include the synchronizer's recovery time. With the setup uncertainty this leaves

   7.518 - 3.5 - 2.5 - 0.225 = 1.29 ns

for the launching clock to arrive later than the capturing one. The flat clock spread at the slow
corner is 1.02 ns (route-4). The old 5.0 ns would have left -1.21 ns, so the two bounds did not add
up, although no layout came close to using them. Flat on route-5, the top spends 2.61 ns from the
clock pin of ``stage2`` to the synchronizer of ``u_eng0`` (the flop's clock to output, the mux and
the spine's reset buffers), the partition's own wire adds nothing measurable, and the recovery slack
is +4.34 ns at the slow corner. Alone, route-6's partition meets the new bound by 2.16 ns at the slow
corner and 2.38 ns at the fast corner, since its synchronizer stands 0.10 ns from its pin.

Scan shift
~~~~~~~~~~

With both levels at 5.0 ns, the flat path through both bypasses missed by 2.16 ns at the slow corner.
It takes 2.74 ns at the top (input buffer, the bypass mux of ``u_core_reset``, five buffers and a
0.51 ns wire along the spine), 3.73 ns inside ``u_eng0`` (its bypass mux and four buffers, two of
them ``sg13g2_buf_1`` at 1.03 and 1.32 ns) and 0.69 ns of recovery time at a register of lane 0's
multiplier. No split of 5.0 ns can hold a tree that reaches about 27,600 registers over 4.4 mm, and
none is needed, because the release is a synchronous event of a 40 ns cycle.

The top therefore gives ``rst_n`` the test inputs' budget against ``clk`` (3.5 ns late, 0 ns early,
from the mean clock arrival, as for ``scan_in``), and ``reg_rst_n`` the same against ``reg_clk``.
The partition gives its ``rst_n`` 10.0 ns late, which is the tester's 3.5 ns plus 6.5 ns for the top's
path to the partition pin. Both levels count from the mean arrival of the same clock, so the flat
check

   3.5 + t(top) + t(partition) + t(recovery) <= 40 - 0.225 + (capture clock - mean clock)

follows from the partition's own check whenever the top keeps its path within 6.5 ns. The early side
is shared the same way. The partition's synchronizer stands beside its pin and its clock leaf arrives
0.36 ns after the partition's mean, so with 0 ns early it would miss removal alone by 0.12 ns (slow)
and 0.10 ns (fast). Flat on route-5, the top's shortest path to a partition pin is 1.56 ns at the
slow corner and 0.66 ns at the fast one, so the partition takes 0.5 ns early and then meets removal
alone by 0.38 and 0.40 ns.

Removal stays checked in shift. No false path and no multicycle path inside a clock was added for the
resets, so none needs a proof. The exceptions that remain are the bounds of the functional modes and
of the flow, each a ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on an input
that is asynchronous at its level, with its reason beside it in the SDC.

Implementation flow
~~~~~~~~~~~~~~~~~~~

The flow's SDCs leave test mode free, so one bound covers the functional paths and the bypass paths
together. The top keeps 5.0 ns from both resets. The partition keeps 5.0 ns from ``rst_n`` into every
register and 2.5 ns to the two stages of ``u_reset_sync``. Both are tighter than the shift budget, so
a layout that meets the flow also meets shift. The flow does not repair hold on reset paths, so the
removal margins in shift rest on the tree as built (+0.12 ns at the top's own synchronizer at the
fast corner, below).

Flat timing results
~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.tcl`` was run with three threads in every mode at both corners on sign-off's
netlists and parasitics of top route-5 and of partition route-6 with eco-1, the views route-5 was
built on, first with the old constraints and then with the new ones. The path splits come from the
same sessions. Slack in ns:

=====  ======  ======================  ======================  ==============  ==============
Mode   Corner  Setup before (TNS)      Setup after (TNS)       Hold before     Hold after
=====  ======  ======================  ======================  ==============  ==============
func   slow    -1.382 (-248.9)         -1.382 (-248.9)         +0.106          +0.106
shift  slow    -2.160 (-1,243.6)       +18.312 (0)             +0.106          +0.106
mbist  slow    -1.382 (-248.9)         -1.382 (-248.9)         +0.106          +0.106
func   fast    +2.230                  +2.230                  +0.015          +0.015
shift  fast    +2.151                  +19.239                 +0.015          +0.015
mbist  fast    +2.230                  +2.230                  +0.015          +0.015
=====  ======  ======================  ======================  ==============  ==============

The worst paths, after the change unless noted:

==============  =======  ====================================================================  ==========================
Mode, corner    Slack    Path                                                                  Split and cause
==============  =======  ====================================================================  ==========================
func and        -1.382   ``u_collector/u_merge_west/read_pointer[0]`` to ``out_data[6]``       top only. The west merge
mbist, slow                                                                                    stage's select tree
                                                                                               (route-5's sign-off reads
                                                                                               -1.257 ns)
func and        -0.910   ``u_eng2/u_core/u_mularray/g_lane[0].b_in[9]`` to ``high_term[30]``   partition only, route-6's
mbist, slow                                                                                    known miss (-0.928 ns
                                                                                               alone)
func and        +2.230   ``scan_in[1]`` to the scan input of                                   at slow 3.5 ns tester,
mbist, fast              ``u_eng0/u_core/u_sequencer/staged_result[132]``                      1.84 ns top, 1.12 ns
                         (+0.133 ns at slow, the worst path across a partition edge)           inside (0.92 ns of it a
                                                                                               hold delay cell)
shift, slow     -2.160   before: ``rst_n`` through both bypasses to the reset of               2.74 ns top, 3.73 ns
                         ``u_eng0/u_core/u_mularray/g_lane[0].negate_low_mid``                 partition, against one
                                                                                               5.0 ns bound
shift, slow     +18.312  ``u_collector/u_merge_west/buffer[0][935]`` through the lockup        top only, the chain's
                         latch ``scan_lockup_4_0`` to ``u_regbank/u_b_skid/held_count[1]``     step from ``clk`` to
                                                                                               ``reg_clk``
shift, slow     +28.656  ``rst_n`` to the reset of ``u_eng0/u_core/u_sequencer/recip_ahead``   2.74 ns top, 3.73 ns
                         (removal +0.359 at ``u_core_reset``, +1.290 into ``u_eng2``)          partition
shift, fast     +33.198  the same path (removal +0.116 at ``u_core_reset``, +0.479 into        1.31 ns top, 1.32 ns
                         ``u_eng2``)                                                           partition
every mode,     +0.106   ``u_engN/u_banks/g_phase[0].u_r_bank/macro_din[14]`` to the SRAM's    partition only
slow, hold               ``A_DIN[14]``
every mode,     +0.015   ``u_engN/u_banks/g_phase[1].u_t_bank/rdata[38]`` to                   partition only
fast, hold               ``u_boundary/north_ul_data[102]``
==============  =======  ====================================================================  ==========================

In func and mbist the flat result is the two levels' own worst paths. Our sta sessions read the same
-1.382 ns for the top alone on the partition's abstract and -0.928 ns for the partition alone, so no
path that crosses the edge and no clock difference between the partition's tree and the top's limits
them. The merge stage's path reads 0.125 ns worse here than in sign-off's slack check, which we have
not traced. The worst path across an edge in these modes is a scan input, whose budgets do not add
up: the top's pin and the partition's pin both assume 3.5 ns outside, while the top's wire between
them takes 1.84 ns. It holds only because the partition's own part is short, and in func and mbist it
is never exercised. The worst hold path across an edge is ``u_eng0/u_boundary/north_ul_data[100]`` to
``u_collector/u_merge_west/buffer[0][493]`` (+0.125 ns at slow) and
``u_eng1/u_boundary/north_ul_data[69]`` to ``u_collector/u_merge_east/buffer[0][724]`` (+0.113 ns at
fast).

Sign-off's ``sdc`` check passes on the partition with the new constraints (route-7 with eco-5, 29 of 29
items), once the partition's configuration gives ``rst_n`` its shift budget. Sign-off's timing checks
have not been run on the new constraints at either level. The flat run reads only the top's
SDC, so the partition's new budgets were checked in our own sta sessions, with the partition alone on
route-6's netlist and parasitics (func, shift and mbist at slow, func and shift at fast) and with the
top alone on route-6's abstract (shift at both corners, func at slow, mbist at fast). The top alone
meets removal of ``rst_n`` in shift by 0.61 ns at slow and 0.18 ns at fast.

Power grid
----------

The partition's grid has three layers:

===========  ===========  ======  =======  ==========  ============================================
Layer        Direction    Width   Pitch    Where       Joins
===========  ===========  ======  =======  ==========  ============================================
Metal1       horizontal   0.44    3.78     every row   TopMetal1 by via stacks
Metal5       horizontal   2.0     12.0     over SRAMs  SRAM Metal4 supply pins and TopMetal1
TopMetal1    vertical     4.0     75.6     everywhere  the partition's supply pins
===========  ===========  ======  =======  ==========  ============================================

The SRAM's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run upright on Metal4 over the macro, so the
Metal5 straps cross every one of them. ``VDD!`` only covers the lower third of the macro and
``VDDARRAY!`` the upper two thirds, which is why the Metal5 pitch is as fine as 12 um: each of them is
crossed by at least one VDD strap. Both join VDD.

The top's grid has Metal1 rails and TopMetal1 straps (4 um, 75.6 um pitch) for its own cells, in
line with the straps of the west partitions. Its TopMetal2 is drawn by ``flow/flagtail_straps.tcl``
after pdngen, since pdngen lays a stripe only in its layer's preferred direction and TopMetal2 runs
east-west:

* North-south straps, 26 um wide, one over each TopMetal1 strap of every partition and joined to it
  by TopVia2 along its whole length. Each grows away from its pair partner, so that the pair keeps
  5 um apart.
* Edge straps along the north and south edges (39.1 um a rail, laid as two straps) and spine straps
  (115.8 um a rail, laid as four), none wider than 30 um, 5 um apart.
* TopMetal1 jumpers. Each rail's north-south straps run straight into the first strap of their own
  rail. Where the first strap belongs to the other rail, the strap stops 5 um short of it and a
  TopMetal1 jumper (up to 24 um wide) in the top's own area passes under it to the next strap of its
  rail. At the north edge VDD is outside and VSS inside, in the spine VDD is north and VSS south, and
  at the south edge VSS is outside, so every north-south strap jumps once.

The 5 um spaces are what the kit's TM2.bR rule asks of TopMetal2 lines wider than 5 um that run side
by side for more than 50 um. No line is wider than 30 um, the widest without slits (Slt.c.TM2), and
the north-south width is kept at 26 um by the 70% bound on global TopMetal2 density (TM2.d).

Each rail is fed only at five taps on its outermost edge strap, at x = W/6, W/2 and 5W/6 on the
north edge and W/4 and 3W/4 on the south edge, VDD and VSS side by side at the same x. The power grid
stage prints their positions, which are the ``power.sources`` of ``signoff/flagtail.toml``. The IR
solver takes a source only at vias inside its 8 um box, and a plain strap has none between its
crossings, so each tap stands on a TopVia2 array down to a TopMetal1 pad. Without it, the tap at W/6
counted for nothing and the west half of the VDD grid read 12.6 mV in place of 7.2 mV.

The widths were chosen by OpenROAD's ``analyze_power_grid`` with the partitions drawing 108.8 mW
each (the route-2 virus figure) and 54 mW spread evenly over the top's cells:

=====================================================  ========  =======
Top grid, worst VDD drop                               mV        of 1.2 V
=====================================================  ========  =======
Route-2 sign-off: mesh across the partitions           232       19.4%
Route-3 layout redrawn: straps 20 um, edges 18 um      15.3      1.3%
Route-4 power grid stage: straps 26 um, edges 39 um    7.6       0.63%
Route-4 sign-off (virus power 494 mW)                  7.50      0.63%
=====================================================  ========  =======

Most of the drop is in the north-south straps between the edges and the spine, which is the
point farthest from every tap. On VSS sign-off read 5.61 mV (0.47%). With each partition's own worst
drop added, the stack reaches 7.82 mV (0.65%) against 1.6% (``runs/top_route_4.rst``).

IR drop at virus power
~~~~~~~~~~~~~~~~~~~~~~

The IR figures and maps here all come from sign-off's own ``ir`` check, a static solution at the
power of the virus run. The top is fed at its five taps a rail and sees each partition as one node
that draws the partition's own virus power. The partition is fed at its 81 TopMetal1 pin shapes a
rail. ``make ir-maps`` (``flow/ir_maps.mk``) draws the maps from the sign-off folders of
``make signoff``. For the maps before the fixes it takes the top's finished layout, removes every
special wire of both rails and lets ``flow/grid_before.tcl`` draw the route-2 grid again with pdngen
(5 um east-west TopMetal2 pairs at 75.6 um over the partitions, 8 um edge straps, no north-south
straps and no tap pads). The same check then runs on that database with
``signoff run signoff/flagtail_grid_before.toml --only ir``. Placement, signal wiring, netlist and
parasitics are those of the finished layout, so only the grid differs. Sign-off lets no included file
override another, so ``signoff/flagtail_grid_before.toml`` is a copy of ``signoff/flagtail.toml`` with
its own database and the taps moved onto the old edge straps, and must be kept in step with it.

Each map bins the supply pins of the level's own cells in 7.56 um squares (two rows, so that both
rails have pins in every bin) and shows the worst drop in each. All maps of a level share one colour
scale, logarithmic from 0.1 to 120 mV for the top and linear from 0 to 1.2 mV for the partition. The
worst point is circled, and grey marks bins without a pin of the level's own cells, the partitions
included at the top. The known risks of the specification are outlined from each partition's
``final.odb`` (``scripts/ir_regions.tcl``). These are the multiplier arrays and the register file,
each as its densest 50 um tiles that hold 60% of its cell area, together with the SRAM macros and the
clock buffers that drive the register file's flops.

What the grid fixes bought
^^^^^^^^^^^^^^^^^^^^^^^^^^

===================================  ===========================  =================  ================
Top grid                             Layout and run               VDD                VSS
===================================  ===========================  =================  ================
Route-2: east-west mesh only         route-2, its sign-off        232 mV (19.4%)     134 mV (11.2%)
Route-2, drawn again                 route-5, ``make ir-maps``    104.0 mV (8.67%)   114.9 mV (9.57%)
North-south straps (a51f001)         route-4, its sign-off        7.50 mV (0.63%)    5.61 mV (0.47%)
Same, DRC clearances (bbc5def)       route-5, its sign-off        7.98 mV (0.665%)   6.07 mV (0.506%)
Route-2, drawn again                 release-6, ``make ir-maps``  170.9 mV (14.24%)  123.4 mV (10.28%)
Present grid                         release-6, its sign-off      9.26 mV (0.772%)   7.76 mV (0.647%)
===================================  ===========================  =================  ================

The second and fourth rows share one layout and one netlist (495 mW and 494 mW of virus power, the
difference being the partition's own run, then route-7's 109.1 mW), as do the last two (517.6 mW,
with release-6's partition at 115.2 mW); on release-6 the fixes take the worst drop from 170.9 to
9.26 mV on VDD and from 123.4 to 7.76 mV on VSS. On route-5 the first fix takes the worst drop
from 104.0 to 7.98 mV on VDD and from 114.9 to 6.07 mV on VSS, about 13 and 19 times less. At the
partitions' nodes it brings VDD from 86.2 mV (north row) and 96.1 mV (south row) to 5.5 to 8.0 mV,
and VSS from 93.4 and 110.5 mV to 2.8 to 4.4 mV. On the old grid the partition current can reach its
TopMetal1 only where a 5 um east-west strap crosses it, and the edge straps reach that mesh only
through the top's TopMetal1 in the side margins and the channel. The before maps show it. On VDD the
north edge stays near 4 mV from W/6 to 5W/6, the 8 um south edge strap climbs to 38 mV between its
two taps, and the spine reaches 104 mV. The fix also widened the edge straps from 8 to 39 um a rail and
put a pad under each tap, and we did not run these parts apart from the north-south straps.

The second fix (bbc5def) keeps every jumper and tap pad 2 um from the top's TopMetal1 straps, moves
the jumpers to 2.0 um from the partitions and lets a tap that a strap of its own rail crosses use
that strap's vias. It took sign-off's DRC from 2,006 items (route-4) to none (route-5), at a cost of
0.48 mV on VDD and 0.46 mV on VSS between the two sign-off runs, whose placements also differ.

Route-2's own run read 19.4%, where the same grid on route-5's layout reads 8.67%. The route-5 outline
is wider (side margins of 200.16 um against 114.72 um), so each side margin holds three full-height
TopMetal1 straps a rail where route-2's held two, and these carry the edge straps' current to the
mesh. We have not run the old grid on route-2's outline again to confirm that this is the whole
difference. The earlier before picture, an own ``analyze_power_grid`` run on route-3's layout with
the partitions' power spread evenly (24.7%), is replaced by these maps.

.. figure:: images/flagtail_ir_vdd_before.png

   Top VDD on the route-2 grid, drawn again on release-6's layout (sign-off ``ir``, ``make ir-maps``)

.. figure:: images/flagtail_ir_vdd.png

   Top VDD on the present grid (release-6 sign-off)

.. figure:: images/flagtail_ir_vss_before.png

   Top VSS on the route-2 grid, drawn again on release-6's layout

.. figure:: images/flagtail_ir_vss.png

   Top VSS on the present grid (release-6 sign-off)

The partition's grid has not changed since its first run (``flow/lll_engine_pdn.tcl`` and its
settings are as first committed), so it has no before map. On route-7 with eco-5 both worst points
lie where the specification expects the hot spots, beside the SRAM column between the register file
and the multiplier arrays. VDD reads 1.04 mV (0.087%) at ``ANTENNA_379`` (799.9, 748.4), at the
north-east corner of the third SRAM from the south and at the west edge of the register file. VSS
reads 0.94 mV (0.078%) at ``clkbuf_7_104_0_clk_regs`` (883.9, 1002.1), a clock-tree buffer at the
corner of the north multiplier array that feeds leaf buffers of lane 0's multiplier flops. Both are
an eighth of the partition's 0.7% share, because a TopMetal1 pair runs over the cells every 75.6 um
and the partition's analysis takes its pins as ideal supplies. What the TopMetal1 and TopMetal2
carry above them is counted in the top's solution. On release-6 VDD reads 1.44 mV (0.120%) at
the clock repeater ``clock_route37687`` (799.4, 551.4) east of the SRAM column, and VSS 1.16 mV
(0.097%) at a hold buffer beside the second R bank (525.3, 782.7); the maps below are release-6's.
On release-6's top the route-2 grid reads 170.9 mV on VDD, against 104.0 mV on route-5's layout;
the two layouts differ in placement and in the taps, which ce6714f moved to the present outline,
and we have not run them apart.

.. figure:: images/lll_engine_ir_vdd.png

   Partition VDD (release-6, partition sign-off)

.. figure:: images/lll_engine_ir_vss.png

   Partition VSS (release-6, partition sign-off)

Stacked drop at 1.25 times virus power
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The limit is 2% (24 mV) a rail at 1.25 times virus power. The static solution is linear in the cells'
currents, so ``scripts/ir_stack.py --power-scale 1.25`` scales both levels' drops by 1.25 and judges
the sum at each partition against 2%, and each level against its share scaled alike (1.125% for the
top, 0.875% for a partition). On the top's route-5 sign-off with the partition's route-7 sign-off:

=====  ==========  ========  ==========  ===================
Rail   Worst at    Top       Partition   Stack
=====  ==========  ========  ==========  ===================
VDD    ``u_eng3``  9.93 mV   1.30 mV     11.23 mV (0.936%)
VSS    ``u_eng2``  5.54 mV   1.18 mV     6.72 mV (0.560%)
=====  ==========  ========  ==========  ===================

Both rails keep more than half of the 24 mV. With the route-2 grid on the same layout the stack is
121.5 mV (10.1%) on VDD and 139.3 mV (11.6%) on VSS, and the script fails. The top of route-5 was
built on route-6's partition abstract, and the partition's figures are route-7's.

Flow
----

``make`` drives every stage. A stage is redone when the content of one of its inputs changes: each
stage depends on a signature file (``build/<level>/<stage>.inputs``) holding the MD5 sums of its
scripts, settings, constraints and the previous stage's output, which is rewritten only when one of
them differs. OpenROAD and Yosys use 8 threads (``make THREADS=n`` changes it).

============  ===========================  ===================================  ==========================
Stage         Script                       Checkpoint                           Target
============  ===========================  ===================================  ==========================
synth         ``flow/synth.tcl``           ``synth.v``                          ``<level>-synth``
floorplan     ``flow/floorplan.tcl``       ``floorplan.odb``                    ``<level>-floorplan``
pdn           ``flow/pdn.tcl``             ``pdn.odb``                          ``<level>-pdn``
global place  ``flow/global_place.tcl``    ``global_place.odb``                 ``<level>-global_place``
scan          ``flow/scan.tcl``            ``scan.odb``, chain report           ``<level>-scan``
place         ``flow/place.tcl``           ``place.odb``                        ``<level>-place``
clock tree    ``flow/cts.tcl``             ``cts.odb``                          ``<level>-cts``
route         ``flow/route.tcl``           ``global_route.odb``,                ``<level>-route``
                                           ``route.odb``
ECO           ``flow/eco.tcl``             ``eco.odb``                          ``<level>-eco``
finish        ``flow/finish.tcl``          ``final.odb``, ``.def``, ``.v``,     ``<level>-finish``
                                           ``.spef``
GDS           ``flow/stream.py``           ``final.gds``                        ``<level>-finish``
abstract      ``flow/abstract.tcl``        ``lll_engine.lef``, ``_*.lib``       ``abstract``
picture       ``flow/image.tcl``           ``place.png``                        ``<level>-image``
============  ===========================  ===================================  ==========================

The settings of each level are in ``flow/lll_engine.tcl`` and ``flow/flagtail.tcl``, arranged by
stage, and its outline, macros and pins in ``flow/<level>_floorplan.tcl`` and its grid in
``flow/<level>_pdn.tcl``. Settings that both levels share, such as the clock-tree buffers and the
global-route adjustments, are in ``flow/config.tcl``.

Synthesis reads the RTL with ``read_slang`` and keeps every module. The top reads only the
partition's port list (``read_verilog -lib``). Every multiply and multiply-add becomes a carry-save
tree with one final adder (``maccmap``), and every adder a Kogge-Stone carry tree. ABC then maps each
module for delay against a 4.5 ns target. The target lies well inside the 7.518 ns period, because
ABC maps one module at a time and takes its inputs as arriving at the clock edge. With Yosys's array
multipliers and Brent-Kung trees and a target near the period, ABC turned the final adders of
``eng_rsqrt`` and the norm sums of ``eng_lovasz`` into ripple carries, which missed the period by
1.1 to 1.3 ns after placement. The Kogge-Stone trees cost about 400 cells in the partition.

Wire parasitics
~~~~~~~~~~~~~~~

Placement, the tree and global routing estimate wires from per-micron resistance and capacitance,
and the ECO and finish stages extract the routed layout. Both now follow sign-off's own extraction.

The kit's correlation file (``setRC.tcl``) came from other designs. Fitted net by net to route-7's
layout and sign-off's extraction at the typical corner (52,476 signal nets), it is off in three ways.
It takes Metal2 at 2.5 ohm/um where the layout extracts 0.45, it takes a cut at 2 ohm where the
technology and sign-off take 20, and its clock wire, which the tree stage set to Metal4 alone, has no
cuts at all. A routed net here has a cut every 9.7 um, which adds about 2 ohm/um, so the tree was
balanced on a quarter of the clock nets' real resistance. ``scripts/fit_rc.py`` fits each layer's
resistance and capacitance by least squares on the routed length per layer (the capacitance within
13% of the total), adds the cuts at the technology's resistance, and derives the placement value per
micron of Steiner length from the layer mix, the cuts per micron and the detour of routing over the
half-perimeter of two- and three-pin nets (1.03). It writes ``flow/rc_fit.tcl``, which is committed,
and ``make rc-fit`` writes it again from a routed partition and its sign-off. Signal wires then come
to 2.56 ohm/um and 0.176 fF/um at the typical corner, against the kit's 2.07 and 0.173.

Sign-off scales its extraction by 1.12 at the slow corner and 0.88 at the fast one. The flow read one
extraction for both corners, so its slow corner was 12% short on capacitance and its fast corner 12%
long, which cost extra hold buffers. The ECO stage stood a 0.3 ns setup margin in for it. Every stage
now scales the estimates of each corner alike (``corner_cap_scale``), and the ECO and finish stages
read their extraction into each corner with the same scale (``read_corner_spef``), so the ECO's
setup margin is down to 0.1 ns. On place-11's database the fitted values read -0.40 ns where the
kit's read -0.06 ns, and route-7's detailed routing read -1.49 ns.

Global placement is timing-driven at the real clock. A first legalization follows, and the stage
stops on an unplaced cell, a cell off the grid's rails (``check_power_grid``) or an unconstrained
endpoint. Scan inputs of flops are not counted as unconstrained until the chains are stitched. Every
SDC is read through ``read_constraints``, which stops on a name that matches nothing. The place stage
repairs slew, capacitance and fanout, then setup with a 50 ps margin at the slow corner. It then
removes every ``rebuffer`` cell that drives another one, because repair can string dozens of them on a
side path, which then becomes the worst path, and sizes again without buffering.

The scan stage stitches the chains after global placement (``doc/dft.rst``). The place stage first
puts a ``sg13g2_buf_4`` at every port that switches (``port_buffer_cell``), which sign-off's
electrical check asks for: at the top from the start, at the partition since route-7's sign-off
found 237 ports meeting logic directly. In the partition it also puts a ``sg13g2_buf_4`` at every SRAM
output pin (``macro_output_buffer``), since route-7 left one ``A_DOUT`` pin at 65.9 fF against the
macro's 64 fF. Synthesis gives every reset pin without a reset and every SRAM mask input its own tie
cell, and ``repair_tie_fanout`` places each beside its load. ``share_tie_cells`` then lets one tie cell
serve up to eight loads (the kit's fanout limit) in each 20 um square, which took 4,762 tie cells to
2,063 on place-11's database. It then
repairs slew, capacitance and fanout, then setup with a 50 ps margin at the slow corner. It then
removes every ``rebuffer`` cell that drives another one, because repair can string dozens of them on
a side path, which then becomes the worst path, repairs slew and capacitance again (the removed
chains took their nets' buffering with them; added after route-5, where the clock-tree stage removed
798 of them and left nets of 380 fF), and sizes again without buffering.

Before the tree, every clock gate whose registers spread over more than 150 um (width plus height)
or number more than 64 is copied, one copy for each group of nearby registers (``split_clock_gates``,
as at the top). The tree builder clusters each gated clock apart, and in route-7 it drew leaf nets of
400 to 900 um across the sequencer's write-data registers, which sit beside both banks: a
``sg13g2_buf_16`` drove five sinks over 350 um, with 414 ps of slew at sign-off's typical corner.

The clock-tree stage builds the tree with leaf clusters of at most eight sinks (the kit's fanout
limit), reads the SDC again so that the port budgets count from the built tree, and repairs setup,
then hold at the fast corner with a 50 ps margin, then setup again by sizing alone, since hold
buffers on shared nets can slow long paths. It uses ``sg13g2_buf_8`` and ``sg13g2_buf_16``, leaf
clusters of 40 um and buffers 60 um apart; with ``sg13g2_buf_4``, 60 um clusters and 100 um the clock
pins saw 280 ps at the typical corner (cts-3), and on route-5 they see 94 ps (sign-off's bar 150 ps).
The tree builder does not take the SDC's 200 ps clock-path limit into account, so the stage repairs
the tree to 170 ps at the slow corner on placement parasitics, once after the tree and once after the
level's own tree repairs, leaving 30 ps for routing. The clock pin gets a ``sg13g2_buf_16`` beside it,
since the tree's root stands in the middle of its sinks and the port's own driver (``sg13g2_buf_4`` in
the SDC) saw 278 ps at the root buffer over that wire. A buffer of the tree whose load is over the target
grows one size, and where the largest buffer or a clock gate drives the net, a repeater goes halfway to
each quadrant's slow loads. On the partition this took 46 nets over 170 ps to none with 94 repeaters,
and the tree stage's worst tree pin reads 158 ps at slow on placement parasitics.
``scripts/clock_tree.tcl`` judges the final layout at every corner against 200 ps.

The route stage routes globally with capacity held back on each layer (65% on Metal2, which carries
the pin access, 50% on Metal3 and 15% above) and stops on overflow. It then repairs on global-route
parasitics in rounds. Each round repairs slew and capacitance with 10% margins (buffers only on the
nets that break a limit), then setup by sizing and pin swaps with a 50 ps margin, legalizes, and routes
the changed nets again incrementally. A round's reroute can lengthen the nets that it touched, so the
rounds repeat, at most three, until no rule is broken and setup is met. On route-7 the partition read
-0.06 ns at placement, -1.06 ns at global route and -1.49 ns after detailed routing, and with no
repair in between the ECO had to close it all. Sizing alone was not enough either: on the release run
of 0f3721e it took global route from -0.56 to -1.49 ns, because 73 sequencer pins were already over
the slew limit and the sized loads and rerouted nets left one buffer driving 0.52 pF. With the rounds,
the same tree database read -0.11 ns and then +0.04 ns with no rule broken, in 4.5 minutes at four
threads. Buffering for setup at this point was tried on route-8 and left no room in the rows along
the SRAMs' pin edges: after 309 buffers of the electrical repair, legalization moved cells up to
322 um, and after the setup repair it failed on two of a bank's registers. With the
rounds on the fixed RTL of 707cb48 (release run of 356dad3), global route read +0.01 ns after three
rounds (-0.28 and -0.02 ns before).

The stage then repairs antennas with diodes and jumpers in up to five rounds with a 30% margin (``repair_antennas``, each
round rerouting what it touched), fills the rows and routes in detail; ``check_antennas`` reports what
is left (28 nets on route-6, 35 on route-5 with a 10% margin).

The ECO stage then repairs on the routed layout. It extracts it, places diodes where the routed
wiring breaks the antenna ratio, repairs slew and capacitance with 25% margins, setup with a margin
of 20 ps (300 ps at the top, since sign-off's slow corner scales the extracted capacitance by 1.12)
and hold with 50 ps (100 ps at the top) on the extracted parasitics (one extraction serves both
corners), and legalizes only new and resized cells. It then removes the wiring of every signal net
and routes them all again, globally from scratch and then in detail: routing only the changed nets
stopped on DRT-1010 at SRAM and port pins, with those nets unrouted too the router's first pass met
175,000 violations (``runs/route_6.rst``), and incremental global routing overflowed on the top. On
route-6 it took setup from -2.04 to -0.66 ns and hold from -0.24 to 0.00 ns. It writes its database
before the final extraction, which drops the router's patches.

Before that repair, the ECO judges the clock nets on the route stage's extraction. Placement
parasitics draw a net straight across the macros, but Metal2 to Metal4 are blocked over them, so a
clock net whose ends lie on either side of a macro is routed round it: on release-5 the partition's
leaf nets into the band-crossing buffers ``clock_band_17`` and ``clock_band_18`` ran about 965 um
round the SRAM column (0.265 ns at sign-off's slow corner), and the top's ``reg_clk`` trunk from the
north strip to the spine ran 3,236 um round ``u_eng0`` (0.733 ns). Each clock net with a load over
185 ps at slow gets ``sg13g2_buf_16`` repeaters evenly spaced along the path of its global-route
guides, at most 700 um apart, each moved just clear of the nearest macro halo, so that a repeater
in the channel between two partitions stays in the channel. The flow's extraction read the same
slews as sign-off's on release-5, and the 15 ps below the 200 ps limit are for the nets that the ECO
routes again. On release-6 this put 3 repeaters in the partition and 4 at the top
(``runs/release_6.rst``).

Three fixes came out of release-3's partition sign-off (``runs/release_3.rst``). The tree's balancing
buffers named their output nets after themselves, and OpenSTA reads a SPEF node ``net:index`` as a pin of
the instance of that name, so 610 clock drivers had no parasitics in the ECO and in the abstract's fit.
The ECO and finish stages now rename such nets before they extract (``flow/net_names.tcl``). The tree
builder gave the root buffer of each bank's gated clock its 16 branch buffers directly, against the
kit's fanout limit of 8, which sign-off's electrical check counts at every corner, so the ECO now
copies each clock buffer over the limit and hands half its loads to the copy before its second pass.
Three nets were left over the antenna ratio after three rounds (33, 4 and 3 nets), and six rounds on
the restarted run did no better (31, 5, 3, 3, 3, 3). Each of the three is a 270 um Metal2 run across
the blocked middle of the T-bank channel into a gate, joined to its driver only through Metal3 at the
far end, so the gate's own Metal2 piece holds the whole run (ratios 252 to 272 against 200).
``repair_antennas`` put its diodes 35 to 53 um down the wire, where the router joined them to the net
on Metal3, which does not protect the gate while Metal2 is etched. From the second round on, the ECO
therefore places its own diode in the free sites nearest to each gate pin that a round left over the
ratio, preferring sites straight above or below the pin, since Metal2 is the vertical layer, and
routes that net again (``flow/antenna.tcl``). On the ECO database of release-3's first attempt, one
such round cleared two of the three nets (diodes 8 and 20 um from the pin). The third had its diode
9.5 um along the row and stayed over. With the preference for sites in line with the pin its diode
went 2.6 um off and 15 um down, and the net passed (0 nets over, each round 10 minutes at four to
eight threads, run by hand on that database).
The search takes its rows around the lower edge of the gate's instance, which for a standard cell is
its own row. For a pin of a macro or partition it is the wrong place, since the diode then goes near
the macro's lower edge, however far the pin lies from it. No such pin has been over the ratio after a
round yet, and the ECO's log names each diode's pin, so a case on the top would show there.

In release-4 the round that placed only such diodes was followed by a filler placement that placed
none, and the partition went to sign-off with open row gaps (4,347 NWell and 302 pSD notch errors).
A scratch session reproduced it only after ``repair_antennas``, a filler placement and a detailed
route in that order. Each round therefore counts the fillers against the first placement, and below
99% it reloads the placer's rows by a detailed placement with every cell locked and fills again; the
stage stops if that also falls short. On release-4's second pass this refilled 91,381 gaps, and DRC
passed (``runs/release_4.rst``). The top's ECO in release-4 met the same fault in its third antenna
round, again one that placed only diodes beside the gates: 0 fillers against 169,127, and the refill
placed 169,130.

Routing every net from fresh global routes moved the partition's clock arrivals: eco-4, after a
repair of 691 buffers and 1,163 resized cells, launched its worst path at 3.50 ns and captured it at
2.47 ns, a skew of 1 ns that the tree did not have. On the partition (``eco_keep_routes`` in its
configuration) the ECO stage therefore sets the global router up on the routed design (where it
routes no net, since every net has wiring) and lets it follow the repair in incremental mode: only
the nets that the repair touched get new global routes, and every other net, the clock tree's
among them, keeps the route stage's guides, which the database holds. Detailed routing then starts
from scratch along them. The new routes are made without the other nets' use of the grid, which a
new session's router does not count (on route-7, 1,346 nets were rerouted). The top keeps global routing from scratch.

Both routing stages end with antenna rounds in the routing session itself: ``check_antennas``, diodes
where it finds a net over the ratio, and detailed routing of the changed nets, three rounds at most in
the route stage and six in the ECO.
A later session cannot route again on the wiring that it reads back (DRT-1010). On the top's route-2
the rounds took the ECO from 22 nets to 0, and on the partition (eco-3) from 39 to 7.

The partition's abstract has no antenna values, so ``check_antennas`` at the top sees neither the
gates inside a partition that a top-level wire reaches nor the drivers behind its outputs. Before
global routing the top therefore places a diode beside each partition input that it drives and beside
each of its own gates that a partition output drives (4,665 diodes on route-3). The ECO stage does the
same again after its repair, on every partition net that has no diode, since its buffers come between
a partition output and the diode that stood at the old load (``scripts/checks/strict_antenna.py``
found 33 such nets on route-3).

The ECO stage repairs on the extracted parasitics, on which the nets that it makes have no wire, and
moves each new cell that it stood over a partition or macro to the macro's edge, on the side of its
nets, before legalization. A second electrical repair then runs on placement estimates for every net,
so that a buffer moved to the edge of a partition is sized for the wire that it now drives (route-4
had three ``sg13g2_buf_1`` cells driving 0.43 to 0.56 pF). That pass buffers with small cells and
without regard to timing: on the top's route-5 it put two ``sg13g2_buf_1`` into the select tree of
a merge stage for fanout (0.96 ns in one stage), and setup went from -0.31 ns before the ECO to -0.84
ns after it. Setup and hold are now repaired again on the same estimates before the last
legalization.

Global routing stops the run on overflow, in the route stage and in the ECO, and the congestion
report (``route_congestion.rpt``) lists every cell that overflowed. The finish stage writes the final database,
DEF and netlist before extraction, which drops the router's patches, then extracts parasitics with
the platform's OpenRCX rules and reports timing on them. ``flow/stream.py`` writes the GDS from the
DEF with KLayout, reading each master's layout from the kit's GDS, and at the top the partition's
GDS. It stops when a placed master has no layout.

The partition's abstract is written from its routed database with its extracted parasitics, so the
top sees the partition's real clock latency (the timing model's clock-tree path), which the top's
tree then balances against. Each Liberty view is written in a session that loads only its own
corner, because with several corners loaded every view gets the slow corner's clock-to-output. The
abstract SDC sets no port drivers, which the timing model would otherwise count into every arc.
``write_timing_model`` also sets the derates aside, so the same step times the partition on the
model and flat at the ports of its sign-off (``scripts/view_timing.tcl``), and
``scripts/fit_liberty.py`` shifts each constraint by the difference in slack and each
clock-to-output delay to where its setup and hold errors are equal. The integration notes (Hand-off
views and View checks) give the reasons and the route-7 figures.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to the floorplan and
scan targets. It fails on:

* a macro that is unplaced, outside the core, off the manufacturing grid or overlapping another;
* a standard cell inside a macro's keep-out;
* partition utilization above 52%;
* a pin on the wrong edge or above Metal5, a ``north_X`` without its ``south_X`` at the same x, or a
  clock or reset pin more than 20 um from the middle of its edge;
* SRAM pairs that do not face each other across their channel, or an SRAM off the west edge;
* a partition that is not in R0 or not in its array position, a channel between partitions wider
  than 30 um, or a top outline more than 2% off 1.5:1;
* a flop without its scan twin;
* signal or clock routing layers outside Metal2 to Metal5.

The scan stage traces every chain itself and fails on an unbalanced chain, a clock change without a
lockup latch or a chain that ends on a synchronizer's first stage. ``make ci-flow`` synthesizes both
levels, runs the partition through scan stitching and runs the floorplan check on the result.

Status
------

The figures below are at the slow corner with scan flops, clock gates, 5% OCV and 225 ps of
uncertainty, with parasitics estimated from placement unless a row says otherwise. Each column names
its run in ``runs/``.

=========================  ======================  ======================  ======================
Figure                     lll_engine, place-5     lll_engine, cts-3       flagtail, place-3
=========================  ======================  ======================  ======================
Cells after synthesis      45,913                  45,913                  16,833 (older RTL)
Outline (um)               2,002.08 x 1,243.62     2,002.08 x 1,243.62     4,094.40 x 2,729.16
Utilization                not kept                54%                     97% (partitions)
WNS (ns)                   -0.13                   -0.81                   -0.34
TNS (ns)                   -0.89                   -19.29                  -2.17
=========================  ======================  ======================  ======================

place-5 met the 5% target with the SRAM pairs {R0, T0} and {R1, T1}, but global routing overflowed
over the macros. With the pairs by bank type (place-6, cts-3) less overflow remains, but the column
still splits the west part of the partition, and the norm sums of the Lovasz compare start behind a
binary column index (route-3). The top was last placed on the abstract of place-3, before the
synthesis and floorplan changes of this round.

Not yet built or run: a routed and finished partition, the top on its abstract, the top's TopMetal2
north-south straps over the partitions (which the partitions now join only where a horizontal
TopMetal2 strap crosses them), IR analysis and the sign-off runs.
