Scan test
=========

Every register in flagtail is a scan flop (``sg13g2_sdfrbpq_1`` or ``_2``), swapped in at the floorplan. The
chains are stitched after global placement by ``flow/scan.tcl``, which orders each chain by location, adds a
lockup latch where a chain changes clock and checks the result before it writes ``scan.odb``. Scan shift runs
at 25 MHz (40 ns) on both ``clk`` and ``reg_clk``, edge-aligned.

Chains
------

The engine partition has four chains. Chain ``i`` starts at the OR of ``north_scan_in[i]`` and
``south_scan_in[i]``, because the top uses only one copy of each port and ties the other to 0, and its last
flop drives both ``north_scan_out[i]`` and ``south_scan_out[i]`` through one buffer each. The partition has
one clock, so its chains need no lockup latch.

The top has eight chains at its pins. Each one runs through a chain of the upper engine in its column, then
the same chain of the lower engine, and ends in a segment of the top's own flops:

=========  ===============================  ===============================  =====================
Pin chain  Upper engine                     Lower engine                     Top segment
=========  ===============================  ===============================  =====================
0 to 3     ``u_eng0``, chain c, from        ``u_eng2``, chain c, from        after ``u_eng2``
           ``south_scan_in``                ``north_scan_in``
4 to 7     ``u_eng1``, chain c - 4          ``u_eng3``, chain c - 4          after ``u_eng3``
=========  ===============================  ===============================  =====================

``top_tap`` already joins the pins and the partitions in the RTL. The stage finds the end of the lower
engine's chain by following each ``scan_in`` pin through buffers and partition pins, starts the top segment
on that engine's ``north_scan_out`` net and drives ``scan_out[c]`` from the segment's last flop through a
buffer. The partitions are hard blocks at the top, so only the top's own flops are stitched there.

Order and balance
-----------------

The stage groups the level's flops by clock root, traced back through buffers and clock gates to a port, and
lays each group out as a serpentine over rows of the placement. The row height is twice the mean flop
spacing, which keeps most steps to a neighbour. The groups are joined end to end, the head's clock first,
and the sequence is cut into as many pieces as there are chains, with lengths that differ by one at most.
Each chain then takes the piece with an end nearest its head. A chain's own flops therefore never differ by
more than one between chains, and at the top the full lengths differ by at most three, since the partition
chains differ by one as well.

At the top ``clk`` has about 6,260 flops and ``reg_clk`` about 195. The ``reg_clk`` flops form the tail of
one piece, so one chain changes clock once and every other chain stays on ``clk``. Because the partitions'
flops are all on ``clk``, a segment always starts on ``clk`` and a chain never changes clock twice.

Lockup latches
--------------

Where a chain goes from one clock to another, the stage puts an ``sg13g2_dllrq_1`` between the two flops.
Its ``GATE_N`` is on the launching flop's clock net and its ``RESET_B`` on a tie-high cell of its own. The
latch is transparent while the launching clock is low, so it holds the launched bit through the high half of
the cycle and the capturing flop still sees the old bit if its own clock arrives late. A lockup latch adds
no shift cycle. Latches are not allowed in the netlist by default, so the sign-off configuration must list
``scan_lockup_*`` under ``[[allow]]`` as latches.

Chain ends
----------

No chain may end on a synchronizer's first stage. The stage treats a flop as one when its reset pin comes
straight from a port (both stages of ``reset_sync``), or when its D comes from a port, a tie, a reset net or
a flop of another clock (the first stage of ``reset_sync_full``, and ``top_command``'s copy of the register
bank's toggles). The rule also takes in some plain input registers, which only keeps them from the last
place. When the last flop of a chain is such a flop, the nearest flop of the same clock that is not one
takes its place.

Test mode, enables and resets
-----------------------------

=====================  =============================================================================
Signal                 Path
=====================  =============================================================================
Clock gate ``SCE``     The level's test mode, joined at the floorplan: ``test_mode`` at the top, the
                       OR of ``north_test_mode`` and ``south_test_mode`` in the partition. Every gate
                       is open in scan test.
Flop ``SCE``           The level's scan enable, joined by the scan stage: ``test_mode && scan_en``
                       from ``top_tap`` at the top, and a new OR of ``north_scan_en`` and
                       ``south_scan_en`` in the partition.
Flop ``RESET_B``       Through ``reset_sync``, which passes the raw reset pin straight through in test
                       mode, so the tester holds ``rst_n`` and ``reg_rst_n`` high during shift.
=====================  =============================================================================

The flow's SDC leaves the scan enable free, so that placement and repair time the shift paths and hold
repair after the clock tree covers them too.

Cells added by the stage
------------------------

=============================  ============================  =============================================
Cell                           Name                          Placed at
=============================  ============================  =============================================
``sg13g2_or2_1``               ``scan_head_or_<i>``          the chain's first flop (partition)
``sg13g2_or2_1``               ``scan_enable_or``            between the two ``scan_en`` pins (partition)
``sg13g2_dllrq_1``             ``scan_lockup_<c>_<n>``       the capturing flop
``sg13g2_tiehi``               ``scan_lockup_<c>_<n>_tie``   the capturing flop
``sg13g2_buf_2``               ``scan_tail_buffer_<c>_<k>``  the chain's last flop, one for each
                                                             ``scan_out`` copy
=============================  ============================  =============================================

The cells are placed on top of the named cell, and detailed placement in the next stage legalizes them.

Chain report
------------

The stage traces every chain again from the database, starting at each ``scan_in`` pin and following
``SCD``, lockup latches, buffers and partition pins to the ``scan_out`` pins, and writes
``build/<level>/scan_chains.txt`` with one row a chain:

=================  ===========================================================================
Column             Meaning
=================  ===========================================================================
chain              Bit index of the chain's ``scan_in`` and ``scan_out`` pins
scan_in            The chain's input pins
head_net           Net on the first scan element's input
length             Shift cycles from ``scan_in`` to ``scan_out``: own flops plus partition chains
flops              The level's own flops in the chain
through            Partition chains on the way, as ``instance:chain``
clock_changes      Clock changes along the chain
lockups            Lockup latches in the chain
wire_um            Sum of the Manhattan steps between scan elements
first, last        First and last own flop
scan_out           Pins that the chain drives
=================  ===========================================================================

At the top the partition chain lengths come from the partition's own report in ``build/lll_engine``. The
stage fails, after writing the report, when:

* a chain is open, forks, or does not reach exactly its own ``scan_out`` pins;
* the two ``scan_in`` copies of a partition chain do not lead into the same chain;
* a scan flop is in no chain or in two, or has no scan enable;
* the level's own chain lengths differ by more than one;
* a chain changes clock without a lockup latch clocked by the launching clock, or changes clock twice;
* a chain ends on a synchronizer's first stage.

The same check runs alone on any database with ``scripts/scan/check_chains.tcl`` (``ODB`` and ``REPORT``
in the environment).

Shift simulation
----------------

``scripts/scan/run.sh`` simulates a netlist of one level with Verilator:

.. code-block:: sh

   scripts/scan/run.sh lll_engine build/lll_engine/scan.v build/lll_engine/scan_chains.txt
   scripts/scan/run.sh flagtail build/flagtail/scan.v build/flagtail/scan_chains.txt build/lll_engine/scan.v

The top's run links the partition's netlist, so that the four engine instances shift too. The cell models
are written by Yosys from the kit's typical Liberty, and the clock gates, which the Liberty describes by a
state table, come from ``scripts/scan/clock_gates.v``. The SRAM is replaced by a stub whose outputs are 0,
since shift never reads it. ``scripts/scan/make_bench.py`` writes the testbench from the netlist's port list
and the chain report.

The testbench holds both resets high, sets ``test_mode`` and ``scan_en`` on one copy of the scan ports and
0 on the other, and toggles every clock at 40 ns. It shifts a pseudo-random sequence of twice the longest
chain's length plus 16 bits into every chain, a separate sequence for each chain, and compares each
``scan_out`` pin just before every rising edge with the bit that went in exactly ``length`` edges earlier.
In the partition it does this once through the ``south_`` copies and once through the ``north_`` copies,
and checks both ``scan_out`` copies each time. The run ends with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``,
and the script fails on anything but a pass.

Verilator has two states only. We start every register and undriven net from a random value
(``--x-initial unique`` with ``+verilator+rand+reset+2``), so an unknown that reached ``scan_out`` would show
up as a mismatch, but the run does not see X as such.

To see the simulation fail, ``scripts/scan/break_chain.py`` writes a copy of the netlist in which the last
flop of one chain has its ``SCD`` tied to 0:

.. code-block:: sh

   python3 scripts/scan/break_chain.py build/lll_engine/scan.v build/lll_engine/scan_chains.txt 1 build/lll_engine/scan_broken.v
   scripts/scan/run.sh lll_engine build/lll_engine/scan_broken.v build/lll_engine/scan_chains.txt

Likewise ``scripts/scan/break_db.tcl`` damages a stitched database (``DAMAGE=lockup`` joins the flop behind
each lockup latch straight to the launching flop, ``DAMAGE=end`` moves a reset synchronizer's first stage to
the end of chain 0) and runs the chain check on it.

Results
-------

The stage and the simulation were run on the global placement of both levels, with the partition from a
synthesis older than the current RTL, so the lengths will move with the next full run. Times are on four
threads.

=================================  ==========================  ===================================
Figure                             lll_engine                  flagtail
=================================  ==========================  ===================================
Scan flops                         5,293                       6,454 (6,259 ``clk``, 195 ``reg_clk``)
Own flops per chain                1,323 to 1,324              806 to 807
Chain length (shift cycles)        1,323 to 1,324              3,452 to 3,455
Lockup latches                     0                           1 (chain 1, ``clk`` to ``reg_clk``)
Scan wire per chain                30 to 36 mm                 20 to 30 mm
Stage run time                     1.5 min                     2.5 min
Shift simulation                   pass, 21,452 bits checked   pass, 27,782 bits checked
Verilator build and shift          105 s and 3 s               271 s and 24 s
=================================  ==========================  ===================================

The failing inputs behaved as they must. With chain 1 of the partition cut at its last flop, the simulation
reported 2,724 mismatches on chain 1 alone and ``SCAN SHIFT FAIL``. With the lockup latch taken out of the
top's chain 1, the check stopped with "clock changes from clk to reg_clk without a lockup after 612 flops",
and with ``u_reset_sync/stage1`` moved to the end of the partition's chain 0 it stopped with "ends on a
synchronizer first stage".

Not run yet: the simulation on routed netlists, where the clock tree and hold buffers sit on the chains
(the trace and the testbench look through buffers and clock gates, but this is untested), and any check of
X in a four-state simulator.
