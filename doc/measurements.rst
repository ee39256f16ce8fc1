Layout and timing measurements
==============================

flagtail is signed off level by level, and the sign-off command times the top against the partition's
abstract. Four of the specification's targets cannot be seen that way: the clock insertion delay down to
the flops and macros inside the partitions, timing of the paths that cross the partition boundary, the
IR drop of the two levels added together, and the TopMetal2 rule TM2.bR, which the kit's DRC deck
checks only among its recommended rules. We measure these ourselves with four scripts in ``scripts/``. Each one
prints its figures, ends with a ``PASS`` or ``FAIL`` line and exits with 1 when the bar is missed or when
an input is missing or cannot be read.

The scripts read either the flow's files (``build/<level>/final.odb``, ``final.v``, ``final.spef``,
``final.gds``) or the ones that sign-off writes under its output folder (``layout/final.v``,
``parasitics/<corner>.spef`` and ``ir/<net>.voltage.csv``). Note that the flow extracts one SPEF for all
corners, while sign-off extracts the slow corner with maximum RC and the fast corner with minimum RC. Only
sign-off's files give the figures that count.

Clock insertion and skew
------------------------

``scripts/clock_tree.tcl`` times one level in one mode at one corner with propagated clocks and reads the
clock arrival at every sink pin by pin. A sink is a clock pin whose cell does not pass the clock on: every
flop, both clock pins of each SRAM (``A_CLK`` and ``A_BIST_CLK``) and, at the top, the partitions' ``clk``
pins. When the partition's netlist and SPEF are given as well, the top is read flat and the sinks are the
flops and SRAMs inside the four partitions instead. We do not use ``report_clock_skew`` for this, because
it pairs the early arrival at one register with the late arrival at another and so reads far more than
the spread of the arrivals.

The insertion delay of a sink is its late rising arrival, which includes the 5% late derate and the
driving cell that the SDC sets at the clock pin. For each clock the script prints the count of sinks and
the earliest, mean and latest insertion. The skew is the latest minus the earliest across the whole
level, and a flat top also gets the spread inside each partition. The run fails when the latest insertion is over
the specification's 5.1 ns, the skew is over its 0.7 ns, or a register clock pin has no clock.

The same run holds every pin of the clock tree (buffers, inverters, clock gates, muxes and sinks) to the
clock-path transition limit that the flow builds the tree to, 0.200 ns in the level's flow SDC
(``set_max_transition -clock_path``). The mode constraints do not repeat that limit, so the script reads
it from the flow SDC (``SLEW_SDC`` names another file) and applies it in every mode and corner, together
with any tighter limit of the mode's own SDC. A flow SDC without the limit stops the run. It prints the
worst tree and sink slew and the ten worst pins over the limit. Sign-off holds clock-pin slew at the
typical corner to 150 ps in its own check.

A run takes a placed or routed database in OpenROAD, or netlists in OpenSTA. Environment variables select
the inputs:

================== ===========================================================================
Variable           Meaning
================== ===========================================================================
LEVEL              ``lll_engine`` or ``flagtail`` (kit views, top module, default SDC)
MODE, CORNER       ``func``, ``shift`` or ``mbist``, and ``slow``, ``typ`` or ``fast``
ODB                database to read (OpenROAD only)
NETLIST            netlist to read instead (OpenSTA)
PARASITICS         a SPEF, ``estimate`` (from placement, ODB only) or ``none``
PARTITION_NETLIST  the partition's netlist, for a flat top
PARTITION_SPEF     the partition's SPEF, read under each ``lll_engine`` instance
SDC, TOP           a different SDC or top module, for the test inputs
SLEW_SDC           the file that gives the clock-path transition limit (default the flow SDC)
================== ===========================================================================

A loaded net without parasitics stops a run that reads a SPEF. A database is read in OpenROAD and
netlists in OpenSTA. For the partition after routing, the nine runs on the flow's files are::

    for mode in func shift mbist; do
      for corner in slow typ fast; do
        LEVEL=lll_engine MODE=$mode CORNER=$corner ODB=build/lll_engine/final.odb \
          PARASITICS=build/lll_engine/final.spef \
          openroad -exit -no_init -threads 3 scripts/clock_tree.tcl
      done
    done

On sign-off's files, with ``OUT`` its output folder and ``SPEF`` the file of the same corner::

    LEVEL=lll_engine MODE=$mode CORNER=$corner NETLIST=OUT/layout/final.v PARASITICS=OUT/parasitics/SPEF \
      sta -threads 3 -exit -no_init -no_splash scripts/clock_tree.tcl

The top is read flat from both levels' files::

    LEVEL=flagtail MODE=$mode CORNER=$corner \
      NETLIST=TOP_OUT/layout/final.v PARASITICS=TOP_OUT/parasitics/SPEF \
      PARTITION_NETLIST=ENGINE_OUT/layout/final.v PARTITION_SPEF=ENGINE_OUT/parasitics/SPEF \
      sta -threads 3 -exit -no_init -no_splash scripts/clock_tree.tcl

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with the partition's netlist as the module under
``u_eng0`` to ``u_eng3``, reads the cell and SRAM Liberty of one corner, the top's SPEF and the
partition's SPEF under each instance, and the top's SDC of one mode. It prints the setup and hold WNS and
TNS of the whole design, then the ten worst setup and hold paths through the partitions' pins, with the
full report of the worst. It fails on any negative slack, on a partition instance that the netlist leaves
empty and on a loaded net without parasitics. Setup binds at the slow corner and hold at the fast one,
but both are judged at both::

    for mode in func shift mbist; do
      for corner in slow fast; do
        MODE=$mode CORNER=$corner \
          TOP_NETLIST=TOP_OUT/layout/final.v PARASITICS=TOP_OUT/parasitics/SPEF \
          PARTITION_NETLIST=ENGINE_OUT/layout/final.v PARTITION_SPEF=ENGINE_OUT/parasitics/SPEF \
          sta -threads 3 -exit -no_init -no_splash scripts/flat_timing.tcl
      done
    done

A session of the flat top takes about three minutes.

Stacked IR drop
---------------

The static drop limit is shared between the levels, because the top's TopMetal2 mesh feeds each
partition along its TopMetal1 straps and the two drops add. ``scripts/ir_stack.py`` reads each level's
voltage files from ``analyze_power_grid`` (sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``).
Each row holds an instance, its supply terminal, a layer, a position and a voltage. For each rail and
each partition instance it adds the top's worst drop at that instance's supply pins to the partition's
worst drop anywhere inside, and holds the sum to 1.6% of 1.2 V (19.2 mV). It also prints each level's
worst drop against its own share, 0.9% for the top and 0.7% for the partition, which sign-off judges in
its own runs.

Note that the voltage file gives one node for each supply terminal of an instance. For a partition
that is the node where the solver joins the partition's pin shapes, so the top's figure is the drop at
the partition's supply pins as a whole and not at the weakest strap. Every cell of the partition counts,
filler cells included, so its figure can be slightly above sign-off's::

    python3 scripts/ir_stack.py TOP_OUT/ir ENGINE_OUT/ir

IR drop maps
------------

``scripts/ir_map.py`` draws one rail's static drop as a picture from the same voltage file: bins of a
few micrometres, each coloured by the worst drop of the supply terminals in it, from blue (none) to red
(the worst of the map, which the script prints with its share of the supply). It checks nothing; it
stops with ``FAIL`` on a missing or unreadable file (seen on a file with a wrong header). It drew the
first maps, of the partition's run route-5::

    python3 scripts/ir_map.py OUT/ir/VDD.voltage.csv lll_engine_ir_vdd.png --bin 8
    python3 scripts/ir_map.py OUT/ir/VSS.voltage.csv lll_engine_ir_vss.png --supply 0 --bin 8

The maps in ``doc/images/`` now come from ``scripts/ir_maps.py`` (``make ir-maps``), which draws both
levels before and after the grid fixes on one scale per level, with the worst point and the known
risks marked (implementation notes, IR drop at virus power).

TopMetal2 spacing
-----------------

On IHP a TopMetal2 line wider than 5 um must keep 5 um to its neighbours where they run side by side for
more than 50 um (TM2.bR). The top grid's edge straps are up to 8 um wide, so the rule applies to power
straps as much as to signals. ``scripts/check_tm2_spacing.py`` uses the KLayout module on
a GDS, or on a DEF with the kit's LEF files and layer map, and works on drawn TopMetal2 (134/0). It keeps
the parts of each merged shape that are wider than 5 um (a line of exactly 5 um is not), then looks for
any TopMetal2 closer than 5 um to them with a projected run of more than 50 um. It prints the closest
such run for the record and each violation with its place::

    python3 scripts/check_tm2_spacing.py build/flagtail/final.gds

    K=$PDK_ROOT/ihp-sg13g2
    python3 scripts/check_tm2_spacing.py build/flagtail/final.def --map $K/libs.tech/klayout/tech/sg13g2.map \
      --lef $K/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef --lef build/lll_engine/lll_engine.lef

Test inputs
-----------

Each check was seen to fail on a small bad input in ``tests/cases/layout/``. The Python files there
write their netlists or GDS into a folder of our choice.

==============================  =========================  ================================================
Input                           Check                      Result
==============================  =========================  ================================================
``tm2_straps.py``               TM2.bR                     FAIL for two 6 um straps 4 um apart over 60 um.
                                                           PASS with ``--space 5``, ``--length 50`` or
                                                           ``--width 5``
``clock_chain.py`` with         insertion and skew         FAIL for 80 buffers (insertion and skew) and
``clock_chain.sdc``                                        for 12 (skew only), PASS for 2
``clock_chain.py`` with         tree slew                  FAIL against a 5 ps clock-path limit (12
``clock_chain_slew.sdc``                                   buffers: 24 pins over). With the flow SDC's
                                                           0.200 ns the same pins pass. A ``SLEW_SDC``
                                                           without a clock-path limit stops the run
``flat_pair.py`` with           flat timing                FAIL (setup) for 120 buffers inside the
``flat_pair.sdc``                                          partition, PASS for 10
``ir_over/``                    stacked IR drop            FAIL on VDD at ``u_eng0``: 11.5 mV at the top
                                                           and 8.5 mV inside, 1.667%
``antenna_reader.tcl`` with     the ECO's antenna report   Stops on the unknown ``Diode:`` line. With
``antenna_report_bad.rpt``      reader                     ``antenna_report.rpt`` (release-3's first ECO)
                                                           it lists the three violating gate pins
==============================  =========================  ================================================

For example::

    python3 tests/cases/layout/clock_chain.py /tmp/measure/clock_chain.v --stages 12
    LEVEL=lll_engine TOP=clock_chain MODE=func CORNER=slow NETLIST=/tmp/measure/clock_chain.v \
      SDC=tests/cases/layout/clock_chain.sdc PARASITICS=none \
      sta -exit -no_init -no_splash scripts/clock_tree.tcl

    python3 tests/cases/layout/flat_pair.py /tmp/measure/flat_pair
    MODE=func CORNER=slow TOP_NETLIST=/tmp/measure/flat_pair/top.v \
      PARTITION_NETLIST=/tmp/measure/flat_pair/partition.v SDC=tests/cases/layout/flat_pair.sdc \
      PARASITICS=none sta -exit -no_init -no_splash scripts/flat_timing.tcl

    python3 scripts/ir_stack.py tests/cases/layout/ir_over/top tests/cases/layout/ir_over/partition

    tclsh tests/cases/layout/antenna_reader.tcl tests/cases/layout/antenna_report_bad.rpt

The antenna report reader has one known gap. A ``Pin:`` or ``Net:`` line in a form that it does not
parse is passed over like the layer lines, and the violations below it then go to the pin before it
(or stop the reader where there is none). OpenROAD's report has kept one form in every run so far.

A SPEF that leaves out the clock nets (as ``estimate_parasitics -spef_file`` writes it) also stops
``clock_tree.tcl`` with "loaded drivers have no parasitics".

Results
-------

The README's table gives the newest figure of each measurement with the run that made it, and each
run's record in ``runs/`` gives the rest.
