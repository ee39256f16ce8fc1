Integration notes
=================

flagtail reaches the chip as one hard block, a 4,434.24 x 2,955.96 um rectangle with four copies of the
engine partition ``lll_engine`` inside. Its ports and registers are described in ``doc/interface.rst``.
These notes give what the chip has to provide around the block and what it gets with it. Every figure
names the run that gave it. Top route-5 was built on the partition views of route-6 with eco-1, and the
partition has since moved on to route-7 with eco-5 (see Known gaps below).

Clocks
------

``clk`` (7.518 ns) and ``reg_clk`` (15.036 ns) must come from one source with their rising edges aligned,
because every path between the two domains is timed as synchronous and none of them has a synchronizer. In
scan shift both run at 40 ns. The neighbours balance their clocks to the block's insertion delay, which is
the mean clock arrival at the block's registers. Sign-off of top route-5 measured it on the top's own
registers. The top's tree is built so that its registers meet the partitions' registers, which lie the
partition's own insertion delay behind the partition clock pins:

==========================================  =========  =========  =========  ===============================
Mean arrival at the registers                slow       typical    fast       Run
==========================================  =========  =========  =========  ===============================
``clk`` pin to the top's registers           3.643 ns   2.310 ns   1.570 ns   top route-5, sign-off
``reg_clk`` pin to the register bank         3.291 ns   2.152 ns   1.516 ns   top route-5, sign-off
Partition ``clk`` pin to its registers       2.408 ns   1.539 ns   1.058 ns   partition route-7, sign-off
Partition ``clk`` pin, previous layout       2.441 ns   1.555 ns   1.066 ns   partition route-6, sign-off
==========================================  =========  =========  =========  ===============================

Each Liberty view of the partition comes with its mean register arrival at that corner
(``lll_engine_<corner>_clock_latency.txt`` beside the view), measured on the same parasitics, and the
top's flow balances its own registers to the slow one of the partition's abstract.

The figures are the same in every mode. Flat, with the partitions' netlists and parasitics, the ``clk``
registers of route-4 lie between 3.17 and 4.19 ns at the slow corner, 2.02 and 2.69 ns at the typical and
1.39 and 1.89 ns at the fast corner (``scripts/clock_tree.tcl``). The specification's limit is 5.1 ns at
every register.

Port timing
-----------

Every budget below counts from the clock as it arrives at the block's registers, which is the pin's edge
plus the mean arrival in the table above. An input budget of 3.4 ns at the slow corner therefore means that
the data must reach the pin no later than 3.643 + 3.4 = 7.043 ns after the clock edge at ``clk``, and an
output budget of 3.0 ns that the outside needs the data 3.0 ns before the next edge as it arrives at the
block's registers. Inputs are timed with an ``sg13g2_buf_4`` driving them and outputs with 10 fF of load,
and every minimum delay is 0.

===========================================================  =========  =============  ==============  =====
Ports                                                        Clock      Input delay    Output delay    Edge
===========================================================  =========  =============  ==============  =====
``rin_valid``, ``rin_data``, ``rin_last``                    clk        3.4 ns                         west
``rin_ready``                                                clk                       3.4 ns          west
``det_ready``                                                clk        3.0 ns                         east
``det_valid``, ``det_data``, ``det_status``, ``det_last``    clk                       3.0 ns          east
``s_axil_*`` inputs                                          reg_clk    7.5 ns                         north
``s_axil_*`` outputs                                         reg_clk                   7.5 ns          north
``test_mode``, ``scan_en``, ``scan_in``                      clk        3.5 ns                         north
``scan_out``                                                 clk                       3.5 ns          north
===========================================================  =========  =============  ==============  =====

In functional and BIST operation the resets carry no clocked budget. Each of them must reach the block's
synchronizers within 5.0 ns of its edge at the pin (``set_max_delay -ignore_clock_latency``), and its hold
is not checked. The hand-off SDC of the shift mode gives their timing in scan test.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers inside the block.

==============  ===========================  ===========================================================
Reset           Shortest assertion           Note
==============  ===========================  ===========================================================
``rst_n``       16 ``clk`` cycles            The detector must be reset with it. The QR unit must keep
                                             counting beats, since after ``rst_n`` alone the block waits
                                             for the next ``rin_last``.
``reg_rst_n``   8 ``reg_clk`` cycles         Registers return to their reset values and the core runs on.
both            the longer of the two        Power-on reset. Release ``reg_rst_n`` no earlier than one
                                             ``clk`` cycle before ``rst_n``. Released six or more cycles
                                             before, it gives ``rst_n`` alone, and in between either.
==============  ===========================  ===========================================================

Power
-----

The block has one supply pair, fed only at five TopMetal2 taps of each rail from the chip ring: three on the
north edge at x = W/6, W/2 and 5W/6 and two on the south edge at W/4 and 3W/4, VDD and VSS side by side.
Each tap stands on a TopVia2 array down to a TopMetal1 pad, and the ring must land on that pad's
TopMetal2. The static drop limit of 2% per rail at 1.25 times virus power is shared out as 0.9% for the top
and 0.7% for each partition. The workload is the testbench run ``+test=virus``, which sets ``CTRL.STRESS``.

Sign-off of top route-5 drew 493.9 mW on that workload (411.6 mA per rail at 1.2 V), and its static IR run
split the current between the taps as below. ``scripts/tap_currents.py`` adds up, for each tap, the
currents that the IR solver reports in the grid segments leaving the tap's TopMetal2, and checks that the
five add up to the power over the supply. ``make handoff`` writes the same table next to the views.

=====  ====  ==========  ==========  ============  =======
Net    Tap   x (um)      y (um)      Current (mA)  Share
=====  ====  ==========  ==========  ============  =======
VDD    1     739.04      2,942.77    115.2         28.0%
VDD    2     2,207.66    2,938.18    128.6         31.2%
VDD    3     3,695.20    2,942.77    108.8         26.4%
VDD    4     1,108.56    56.83       20.3          4.9%
VDD    5     3,332.30    61.42       38.8          9.4%
VSS    1     740.26      2,894.54    99.6          24.2%
VSS    2     2,217.12    2,899.13    92.1          22.4%
VSS    3     3,695.20    2,899.13    97.1          23.6%
VSS    4     1,118.26    17.78       60.0          14.6%
VSS    5     3,325.68    13.19       62.8          15.3%
=====  ====  ==========  ==========  ============  =======

The positions are the centres of the feed boxes that the solver used. Note that the south taps carry only
14% of the VDD current and 30% of the VSS current. The partition's own sign-off (route-7) drew 109.1 mW,
which is 90.9 mA per rail through its 81 TopMetal1 straps. The rail drops were 7.98 mV on VDD and 6.07 mV
on VSS at the top (route-5), and 8.99 mV stacked with the partition (route-5 with route-7,
``scripts/ir_stack.py``).

Pins
----

Signal pins are 0.2 um wide and 1 um deep, on Metal2 along the north edge and on Metal3 along the west and
east edges. Each bus runs in bit order, bit 0 first (west on the north edge, south on the others). Signal
routing inside the block uses Metal1 to Metal5, its grid uses TopMetal1 and TopMetal2, and the LEF obstructs
every layer from Metal1 to TopMetal2 over the whole width, from 3.15 um above the south edge to the north
edge.

======================  =====  ==========  ==========================================  =========
Pins                    Edge   Layer       Position (um, centre)                       Pitch
======================  =====  ==========  ==========================================  =========
``rin_valid``           west   Metal3      y = 1,450.26                                0.84 um
``rin_ready``                              y = 1,451.10
``rin_last``                               y = 1,451.94
``rin_data``                               y = 1,452.78 to 1,505.70
``det_valid``           east   Metal3      y = 1,422.54                                0.84 um
``det_ready``                              y = 1,423.38
``det_last``                               y = 1,424.22
``det_status``                             y = 1,425.06 to 1,425.90
``det_data``                               y = 1,426.74 to 1,533.42
``s_axil_*``            north  Metal2      x = 50.88 to 149.28                         0.96 um
``reg_clk``             north  Metal2      x = 2,212.80                                2.88 um
``reg_rst_n``                              x = 2,215.68
``clk``                                    x = 2,218.56
``rst_n``                                  x = 2,221.44
``test_mode``           north  Metal2      x = 4,309.44                                2.88 um
``scan_en``                                x = 4,312.80
``scan_in``                                x = 4,315.68 to 4,335.84
``scan_out``                               x = 4,338.72 to 4,358.88
======================  =====  ==========  ==========================================  =========

Every signal pin of the top LEF carries the antenna areas behind it: the gate area of the inputs it reaches
inside the block, the diffusion of its driver and diodes, and the wire area on each layer. The partition's
LEF carries the same for its own pins, so that the top's router and antenna check see the gates inside the
partitions. The top's LEF shows VDD and VSS as its whole grid, since the block has no supply pins of its
own, and the taps above are the only places where the ring may connect.

Modes
-----

==============  ==============  ============  ============================================================
Mode            ``test_mode``   ``scan_en``   Memory BIST
==============  ==============  ============  ============================================================
Functional      0               0             idle
Scan shift      1               1             not used, clocks at 40 ns
Scan capture    1               0             not used
Memory BIST     0               0             started by writing ``COMMAND.BIST_START``
==============  ==============  ============  ============================================================

``test_mode`` and ``scan_en`` are static in functional and BIST operation. In scan test every clock gate is
open and every reset synchronizer is bypassed. Eight chains run from ``scan_in`` to ``scan_out``, each
joining two partition chains and part of the top's flops (27,850 bits in all on route-4). The BIST ports of
the SRAMs and of the partitions are driven from the block's own BIST controller, so the chip sees none of
them. BIST runs March C- on all 16 SRAMs at the core clock, within the time that the interface gives
(section Register map), and leaves its result in ``STATUS`` and ``BIST_FAIL_MAP``.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/<level>/`` once both sign-off runs are
done, and ``make handoff-checks`` checks them. Before it copies anything, it compares every file that a
level's sign-off recorded (final database, GDS, netlists, constraints, RTL and, for the top, the partition's
views) with the file in the tree, and stops at the first that differs.

=========================  ===================================================================================
File                       Source
=========================  ===================================================================================
``<level>.gds``            The flow's ``final.gds``
``<level>.lef``            The partition's abstract that the top was built on (``flow/abstract.tcl``), and
                           the top's from its final database by the same script
``<level>_<corner>.lib``   ``write_timing_model`` on the final database and sign-off's extraction of that
                           corner, one OpenROAD session per corner (slow, typ, fast). The partition's arcs are
                           then fitted to flat timing (below), with the working files in
                           ``lll_engine_<corner>_fit/``
``<level>.v``, ``.pg.v``   Sign-off's export of the final database, without and with supply pins, less the
                           filler cells
``<level>_<corner>.spef``  Sign-off's extraction of each corner
``<level>_<mode>.sdc``     The mode's constraints (func, shift, mbist) as read on the final database, written
                           by ``write_sdc``, with the registers that the port budgets count from named
``flagtail_taps.txt``      Tap currents of the top's sign-off IR run
=========================  ===================================================================================

We hand off sign-off's SPEF and not the flow's ``final.spef``, because the timing, power and IR figures above
were signed off on it. The flow extracts once at nominal RC, while sign-off extracts the slow corner at
maximum and the fast corner at minimum RC. The netlist comes from the same export, so that its instance and
net names are the ones in the SPEF. The SDC files need no project script (the budgets' reference registers
are named in them), and they set propagated clocks.

The partition's Liberty views are written from an SDC with clocks and derates only, since a port driver in
it would be counted into every arc. They hold no mode, so scan paths are in them in every mode.

``write_timing_model`` sets the derates aside while it writes the model, and it times the ports with no
driver. The top derates the view's delay arcs itself, but not its setup and hold constraints, and the driver's
slew at ``clk`` slows the partition's root buffers, which the model does not see. So every partition view is
fitted to flat timing at the port conditions of the partition's own sign-off: an ``sg13g2_buf_4`` on every
input, ``clk`` included, 10 fF on every output and the 5% derate. ``flow/abstract.tcl`` writes the model and
then times the partition twice with ``scripts/view_timing.tcl``, once on the model and once flat on the
netlist and the same SPEF. ``scripts/fit_liberty.py`` adds to each setup and hold constraint, for a rising
and for a falling input, the slack that the model shows and flat timing does not.

A clock-to-output arc carries one delay for both checks, while flat timing spreads the latest and earliest
arrival further apart (the derate both ways, and even without derate 55 ps between the late and early clock
arrival at the register behind ``south_ul_data[120]`` at the slow corner). Each delay table is therefore moved to the point where
setup and hold are off by the same amount, which leaves both slightly optimistic (see View checks). The
script stops on a port that is in one table only, a check with a path in one view only, an arc type that it
does not fit, and a pin with arcs of two clocks. The flow's abstract is fitted the same way on the flow's
parasitics, so the top is also built on fitted views. The top's own views are written as before, without a
fit.

View checks
-----------

``scripts/checks/check_views.py layout`` reads a level's LEF and GDS (KLayout) and requires the GDS outline
to be the LEF's size, every signal pin to be a labelled pin shape of the same name, layer and rectangle, the
supply pins' shapes to be drawn metal of the block, and every drawn shape of a routing layer to lie under the
LEF's obstructions or pins of that layer. ``scripts/view_timing.tcl`` times the partition alone, once on its
Liberty view in a module with the same ports and once flat on its netlist and SPEF, with the abstract's
clocks and derates, the mode constraints' drivers and loads, and every other port at the clock edge.
``check_views.py timing`` then compares the setup and hold slack at every port, for a rising and for a
falling transition at the port. The Liberty view may differ from flat by at most 50 ps, the hold
uncertainty, at any port and corner, since a larger error on hold uses up the whole hold margin.

We ran both checks on scratch hand-offs of the present scripts. The first pairs top route-5 with the
route-6 partition, which is what the top was signed off on. The second holds the route-7 partition, whose
top has not been built yet.

=================================  ===================  ===================  ===================
LEF against GDS                    Partition route-6    Partition route-7    Top route-5
=================================  ===================  ===================  ===================
Signal pins                        496 match            496 match            326 match
Supply pins                        162 shapes match     162 shapes match     drawn in the GDS
Obstructions                       pass                 pass                 pass
=================================  ===================  ===================  ===================

The timing check was run on route-7 with sign-off's SPEF, once on the model as ``write_timing_model`` writes
it and once on the fitted view. Positive figures are slack that the Liberty view shows and flat timing does
not. Of the 495 ports, 207 are inputs and 288 outputs, and 1,978 slacks have a path in both views.

========  ======  ==================  ==================  ==================  ==================  ==========
Corner    View    Input setup (ns)    Input hold (ns)     Output setup (ns)   Output hold (ns)    Over 50 ps
========  ======  ==================  ==================  ==================  ==================  ==========
slow      model   +0.041 to +0.279    +0.137 to +0.331    +0.081 to +0.132    -0.066 to +0.001    1,411
slow      fitted  within 1 ps         within 1 ps         +0.026 to +0.040    +0.026 to +0.040    0
typical   model   +0.024 to +0.179    +0.095 to +0.219    +0.034 to +0.068    -0.020 to +0.026    967
typical   fitted  within 1 ps         within 1 ps         +0.020 to +0.030    +0.020 to +0.030    0
fast      model   +0.026 to +0.124    +0.058 to +0.142    +0.010 to +0.037    +0.005 to +0.037    776
fast      fitted  within 1 ps         within 1 ps         +0.017 to +0.025    +0.017 to +0.025    0
========  ======  ==================  ==================  ==================  ==================  ==========

We took the model's error apart at the slow corner by leaving the derate or the port drivers out of both
runs. With neither, the model agrees with flat timing at every input to within 1 ps, so its constraints are
right for ideal ports. The derate alone makes input setup 0.11 to 0.28 ns and input hold 0.11 to 0.22 ns
optimistic. The drivers alone move input setup by -0.13 to +0.01 ns and input hold by +0.01 to +0.14 ns,
because the top takes the driver's delay into the pin's lumped capacitance while flat timing sees the wire
behind it (0.46 pF at ``south_ld_data[9]``). With the drivers, the clock-to-output delays also come out 0.08
to 0.13 ns short, against at most 0.05 ns without them. The flow's own Liberty of route-6, which top route-5 was built and signed off on, was
written on the flow's nominal extraction and without the fit. It shows up to 0.87 ns of setup slack at the
slow corner that flat timing does not (``south_test_mode``, 0.24 ns on average).

The fit holds for the port conditions above. With an ideal clock at ``clk`` instead of the
``sg13g2_buf_4`` (route-7, slow), the fitted view reads 0.07 to 0.08 ns optimistic on input setup and 0.10 to
0.11 ns on output hold, and pessimistic by 0.08 to 0.09 ns on input hold and 0.04 to 0.07 ns on output setup.
At the fast corner the same errors stay within 31 ps.

Known gaps
----------

* The partition's views carry no clock slew, and they are fitted with an ``sg13g2_buf_4`` at ``clk``. The
  top's clock tree drives that pin with another slew, so at the slow corner its paths into and out of the
  partitions can be off by up to 0.11 ns (see View checks) and must be checked flat.
* The top's own Liberty views are not fitted, so they still leave the derate out of the setup and hold
  constraints at its inputs. Top route-5 was built and signed off on route-6 partition views without the fit.
* Top route-5 was signed off on the route-6 partition views. With the route-7 partition in the tree,
  ``make handoff`` writes the partition's views and stops at the top, because its sign-off read other files
  for ``final.gds``, ``lll_engine.lef`` and the three Liberty views of the partition. The route-6 LEF leaves
  Metal2 to Metal4 of route-7 uncovered along its west and east edges (up to 0.48 um beyond its obstruction),
  so route-5's top could have routed there.
* The partition's LEF now carries antenna areas. On top route-5 with the route-7 LEF, ``check_antennas``
  finds 3 nets over the cumulative ratio of 200 at partition inputs (``u_eng0/south_ld_close_last``,
  ``u_eng3/north_cfg_delta[0]`` and ``[5]``), where it found none with the route-6 LEF, which has no antenna
  areas. The top has not been routed on a LEF with antenna areas yet.
* The partial metal areas count wires only, not via landings, and no cut areas are written.
* A flat run of the top with each level's SPEF read separately leaves 161 loaded drivers without parasitics
  at the partition edges (route-5 with route-7): the partition outputs whose two copies share one net, and
  the top's loads behind partition outputs. We therefore compare the Liberty view with the partition alone.
* The SDC files name the register nearest the mean clock arrival over the slow and fast corners. Sign-off
  picks it for each corner on its own, so the typical corner can count from a different register.
