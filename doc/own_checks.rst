Own function checks
===================

The sign-off command runs the testbench, but four properties of flagtail need a look inside the design or
a build that the bench may not make. We check them with short scripts in ``scripts/checks/``. Each one
runs from the repository root in under a minute, keeps its work in ``build/checks/``, prints a last line
ending in ``PASS`` or ``FAIL`` with its figures, and exits with 1 on a failure. A check that cannot run
(a missing tool or file, a tool error, a time-out, a log line it cannot read) prints ``FAIL: cannot run``
and exits with 1 as well.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Check
     - Command
     - Bar
   * - Four-state reset
     - ``python3 scripts/checks/reset_x.py``
     - No control output unknown after either reset
   * - Reset of crossing registers
     - ``python3 scripts/checks/crossing_resets.py [--level lll_engine]``
     - Reset pin tied off, synchronous reset from the own clock's ``reset_sync_full``
   * - Virus activity
     - ``python3 scripts/checks/virus_activity.py``
     - Every multiplier at least 0.90 of the power window, every bank 1.00
   * - Three-lane throughput
     - ``python3 scripts/checks/three_lanes.py``
     - ``cycles_per_tone`` at most 55 with three lanes

Four-state reset
----------------

Verilator has only two states, so we run this check in Icarus. The harness (``reset_x_tb.sv``) holds
``flagtail`` with its four partitions and the kit's behavioural model of the SRAM macros. It starts with
every flop unknown and the clocks running, asserts both resets at their minimum lengths (16 core cycles,
which are 8 register cycles) and releases them together. From then on it looks at the outputs in the
middle of every core cycle:

* ``rin_ready``, ``det_valid``, ``det_last``, ``det_status``, the five AXI ready and valid outputs,
  ``s_axil_bresp``, ``s_axil_rresp`` and ``scan_out`` must be 0 or 1 in every cycle,
* ``det_data`` and ``s_axil_rdata`` must be known while their valid is high.

After 64 idle cycles it writes and reads ``FILL_TIMEOUT``, reads ``STATUS``, sends the first Rayleigh tone
as a one-tone slot and compares the four detector beats with the reference model's result. It then applies
``rst_n`` alone and ``reg_rst_n`` alone at their minimum lengths, with idle cycles after each, and reads
``FILL_TIMEOUT`` back at its reset value.

Icarus cannot read ``eng_sequencer`` (an assignment pattern and packed arrays of an enum type). The script
therefore elaborates that one module with Yosys (``read_slang``, ``proc``, ``splitnets``) into plain
Verilog for the lane count of ``lll_engine``, and Icarus reads every other RTL file as written. The Yosys
version keeps an uninitialised register unknown, and it turns each ``if`` into a multiplexer that is
unknown when its select is, which is more pessimistic than the RTL. Concurrent assertions are left out
(``-gno-assertions``).

Reset of crossing registers
---------------------------

The specification requires that registers read by the other clock domain take their reset from
``reset_sync_full``, so that they change only at a clock edge. The script reads a synthesized netlist with
Yosys, flattens it and traces every flop's clock pin back to a clock port through buffers, inverters and
clock gates. A register is a crossing register when its output reaches, through combinational cells, a
data or enable pin of a flop, clock gate, macro or partition of the other clock. For each one the script
follows ``RESET_B`` back to its sources, which must be the tie-high cell alone, and follows the data input
back to the flops that feed it. A stage of its own clock's ``reset_sync_full`` must be among them. A reset
port there, a stage of ``reset_sync`` (asserted asynchronously) or a ``reset_sync_full`` stage of the other
clock is a violation. The second stage of ``reset_sync_full`` is itself read across, and it is the one
crossing register allowed to have no reset. The table in ``build/checks/crossing_resets/LEVEL/crossings.txt``
lists every crossing register with its clock, its reader, its reset pin and the stage that resets it.

The default netlist is ``build/LEVEL/synth.v``, and ``--netlist`` takes another. The partition has one
clock, so at that level the check only confirms that no crossing exists. The check reads the netlist from
synthesis, before scan, because the scan chains join the two domains.

Virus activity
--------------

The power workload (``+test=virus``) must keep every multiplier toggling and every bank busy. The bench may
not write files, so the script builds its own Verilator binary from the bench and a generated harness
(``activity_harness.py``) that holds the bench as ``tb`` and logs, at every core clock edge, whether each
multiplier's operand registers changed and whether each macro was accessed (``A_MEN`` or ``A_BIST_MEN``).
The multipliers are the lanes of ``eng_mularray`` (``a_in`` and ``b_in``) and the six multiplier stages of
``eng_rsqrt``. The fractions are taken over the power window that the run prints (``virus_from_ns`` to
``virus_to_ns``, 8,192 cycles).

Every multiplier must change its operands in at least 0.90 of the window's cycles, which is our own bar.
Every bank must be accessed in every cycle (1.00), because in stress mode every macro that no port uses
performs a read. The report also shows each core's busy level and the share of cycles in which each lane
takes a real product, without a bar.

Three-lane throughput
---------------------

Three lanes per engine must still reach 55 cycles a tone at the top. The bench may not override
parameters, so the script copies the RTL, sets the default of ``NUM_LANES`` in the copy of
``lll_engine.sv`` and builds the bench with the same harness, which prints the lane count of every engine.
The check fails unless all four engines report the requested count. It runs ``+test=rayleigh`` and takes
``FIGURE cycles_per_tone``. The bench also holds that run to the four-lane budget of 42 cycles a tone. That
one failure line is set aside and printed, while every other failure, a wrong tone or a slot over 66,500
cycles above all, still fails the check. ``--lanes`` and ``--bar`` change the lane count and the bar.

Results
-------

These are the results of the last run of each check, made on the RTL and testbench committed with this
page. The crossing check read a netlist synthesized from that RTL with ``flow/synth.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 52 14

   * - Check
     - Result
     - Figures
     - Run time
   * - Four-state reset
     - PASS
     - 621 cycles, no unknown control output, the tone bit-exact
     - 39 s
   * - Crossing registers, top
     - PASS
     - 217 flops in 14 registers, all with ``RESET_B`` tied off and reset through ``reset_sync_full``
     - 4 s
   * - Crossing registers, partition
     - PASS
     - One clock (5,371 state-holding cells), no crossing
     - 15 s
   * - Virus activity
     - PASS
     - Lowest multiplier 0.9996 (engine 0, lane 2), every bank 1.0000, every core busy 1.0000
     - 26 s
   * - Three-lane throughput
     - PASS
     - 45.27 cycles a tone, 58,086 cycles for the first 1,200-tone slot
     - 27 s

The crossing registers found at the top:

==================================  ====  =======  =======  =====================
Register                            Bits  Clock    Read by  Reset from
==================================  ====  =======  =======  =====================
``u_counters.tones_in``             32    clk      reg_clk  ``u_core_reset_full``
``u_counters.tones_out``            32    clk      reg_clk  ``u_core_reset_full``
``u_counters.cap_tones``            32    clk      reg_clk  ``u_core_reset_full``
``u_counters.format_tones``         32    clk      reg_clk  ``u_core_reset_full``
``u_counters.dropped_beats``        32    clk      reg_clk  ``u_core_reset_full``
``u_counters.status``               6     clk      reg_clk  ``u_core_reset_full``
``u_counters.fail_map``             16    clk      reg_clk  ``u_core_reset_full``
``u_regbank.stress``                1     reg_clk  clk      ``u_reg_reset_full``
``u_regbank.delta``                 8     reg_clk  clk      ``u_reg_reset_full``
``u_regbank.swap_cap``              6     reg_clk  clk      ``u_reg_reset_full``
``u_regbank.fill_timeout``          16    reg_clk  clk      ``u_reg_reset_full``
``u_regbank.fill_timeout_written``  1     reg_clk  clk      ``u_reg_reset_full``
``u_regbank.command_toggle``        2     reg_clk  clk      ``u_reg_reset_full``
``u_reg_reset_full.srst_n``         1     reg_clk  clk      its own first stage
==================================  ====  =======  =======  =====================

The last row is the second stage of the register domain's ``reset_sync_full``, which ``top_command`` reads
in the core domain. It has no reset of its own, as a synchronizer stage should.

Seen to fail
------------

Each check was run once on a bad input from ``tests/cases/checks/``, where the README says how each was
made.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Bad input and command option
     - Result
   * - Four-state reset
     - ``write_waiting`` of ``top_regbank`` without its reset
       (``--patch tests/cases/checks/reset_x_lost_reset.patch``)
     - FAIL: ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_bvalid`` unknown from the first write on,
       and the write gets no response
   * - Crossing registers
     - ``RESET_B`` of ``u_regbank.delta[0]`` on the register clock's reset synchronizer, written by
       ``rewire_reset.py`` (``--netlist build/checks/crossing_bad/synth.v``)
     - FAIL: 1 violation, ``RESET_B`` driven from ``reg_rst_n``, ``test_mode`` and ``u_reg_reset.stage2``
   * - Crossing registers
     - The register clock's ``reset_sync_full`` module renamed in the netlist, so that its stages are not
       known as such
     - FAIL: 35 violations, the 34 register-domain bits without a ``reset_sync_full`` stage and the
       stage itself
   * - Virus activity
     - Lane 1 of every engine without the stress pattern
       (``--patch tests/cases/checks/virus_lane_idle.patch``)
     - FAIL: lane 1 of engines 0 to 3 at 0.3838 to 0.3845, the share of its real products
   * - Three-lane throughput
     - Three lanes against 43 cycles a tone (``--bar 43``)
     - FAIL: 45.27 against 43. The same bar passes four lanes, at 41.90.

Limits
------

* Icarus reads the RTL except the sequencer as written, and it takes an unknown ``if`` condition as false.
  A register left without a reset in an ``if`` branch can therefore look known in the four-state check
  when it would not in the netlist. The sign-off gate-level runs from random starts cover that case. One
  run with the whole RTL elaborated by Yosys, which takes ten minutes to compile and is not part of the
  check, passed the power-on reset and the transaction as well.
* The four-state check drives one short transaction per port and looks at the top's ports only. It does
  not start BIST or stress mode.
* The crossing check finds synchronizer stages by the names of their modules (``reset_sync*`` and
  ``reset_sync_full*``), which synthesis keeps because every unit keeps its own module. It finds that a
  ``reset_sync_full`` stage reaches a register's data input, not that the stage really clears it.
* The virus check counts a cycle as active when any operand bit changes. It does not weigh how many bits
  change, which the power analysis takes from the same run.

Antennas across the partition edge
----------------------------------

One further check reads the top's layout rather than the RTL. Sign-off's antenna check works on the
partition's abstract, which carries no antenna gate areas, so it does not see a top-level wire that ends
on a gate inside a partition, nor the wiring inside a partition behind one of its outputs. The kit's
KLayout antenna deck reads the whole GDS, but it decides whether a net is protected by looking at the
finished net. A gate whose wiring reaches a driver or a diode only through a higher metal is then held to
the protected limit of 20,000, although every lower metal was etched while the gate had no path to
discharge. On the top this happens at partition outputs. In ``lll_engine`` the driver of
``north_st_busy`` reaches the two output pins through Metal5 and a Metal4 line the full height of the
partition, so at the top the gate that the output drives carries that Metal4 line as well as its own.

``strict_antenna.py`` writes a stricter copy of the kit's deck at run time, from the deck installed under
``$PDK_ROOT``, and no kit file is kept in the repository. The copy differs in three ways:

* the diode flag is cleared, so every net is held to the unprotected limits (Ant.b, a cumulative metal
  ratio of 200, and Ant.d, a cumulative via ratio of 20),
* a layer's ratio is set to zero only where the net, as joined by the layers up to that one, reaches more
  than 0.16 um² of diffusion,
* the deck looks up its rule values in the kit rather than next to the copy.

The sign-off tool's help gives the same edits as a ``sed`` command (``signoff help closing``, section
ihp-sg13g2). The script fails when any edit does not find exactly one line of the kit's deck, which keeps
a new kit release from quietly giving the old deck back.

The check takes the GDS, the top cell and an output folder, and it runs KLayout in batch with one thread
unless ``--threads`` says otherwise. On the top it runs for about three quarters of an hour, so we start it
with ``nice``:

.. code-block:: sh

   nice python3 scripts/checks/strict_antenna.py build/flagtail/final.gds flagtail build/antenna_check/top

The output folder receives the deck (``strict_antenna.drc``), KLayout's log (``antenna.log``) and its
report (``antenna.lyrdb``), which KLayout's marker browser opens. The same run without the script, once
the deck has been written:

.. code-block:: sh

   klayout -b -r build/antenna_check/top/strict_antenna.drc -rd input=build/flagtail/final.gds \
     -rd topcell=flagtail -rd report=build/antenna_check/top/antenna.lyrdb -rd threads=1

The report lists a gate shape under every rule and layer at which its net's cumulative ratio is over the
limit, so one net over the limit at Metal2 appears again at every layer up to TopMetal2. A gate usually
has two shapes, its n and p fingers. A net that lies wholly inside the partition is reported once, in the
``lll_engine`` cell, and stands for all four engines. The script prints every rule with its items, its
worst ratio and the items above the allowance, then a verdict line. A ratio up to 10% over the rule's
limit may stand (220 against 200, 22 against 20), and the check passes when no item is above that. The
rules that carry no ratio (Ant.a, Ant.c and the diode rules Ant.g to Ant.i) fail on any item. A time-out
of three hours, a KLayout error, a deck that stops before its last rule and a report without the
cumulative rules all end in ``FAIL: cannot run``.

We saw it fail on three small layouts built from the kit's ``sg13g2_inv_1``. The inverter's input carries
100 um of Metal1 and 300 um of Metal2, both 0.2 um wide, on 0.24 um² of gate, which gives ratios of 83.4
on Metal1 and 331.8 from Metal2 up. Each run took 5 s.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Case
     - This check
     - Kit's deck
   * - No driver on the net
     - FAIL, 331.8 from Metal2 up (12 items on 2 gate shapes)
     - FAIL
   * - A second inverter's output joined at the far end through Metal3
     - FAIL, 331.8 from Metal2 up
     - PASS
   * - The same output joined on Metal2
     - PASS
     - PASS

On route-3 of the top the check fails. KLayout took 46.2 minutes with one thread and 4.2 GB, and reported
682 items, 638 of them above the allowance:

.. code-block:: text

   Ant.b_Metal2            48 items, worst 576.1 (limit 200, allowed 220), 42 over
   Ant.b_Metal3            66 items, worst 584.2 (limit 200, allowed 220), 60 over
   Ant.b_Metal4           142 items, worst 1459.7 (limit 200, allowed 220), 134 over
   strict_antenna FAIL: 638 of 682 items on 134 gate shapes, worst 1459.7 on Ant.b_Metal4, 46.2 min

Metal5 to TopMetal2 repeat the Metal4 line, and every other rule is empty. The 142 shapes belong to 71 nets
with one gate each. Four of them lie between 200 and 220, and the other 67 are over the allowance:

.. list-table::
   :header-rows: 1
   :widths: 46 10 18 26

   * - Nets
     - Count
     - Ratios
     - Layer first over 220
   * - Partition output into a top wire buffer (``ul_data``, ``st_busy[1]``, ``st_bist_fail[6]``)
     - 33
     - 227 to 1,460
     - Metal4
   * - Partition input driven from the top (``u_eng0``, ``south_ld_close`` and
       ``south_bist_pattern[0]``)
     - 2
     - 258 and 231
     - Metal2 and Metal4
   * - Inside the partition, in all four engines
     - 32
     - 220 to 737
     - Metal2 (20), Metal3 (9), Metal4 (3)

The worst net is ``st_busy[1]``, from ``u_eng1`` to the wire buffer ``wire24196`` at 1,459.7. On each of the
33 output nets the top's diode is on the wire buffer's output, and the buffer's input, which the partition
output drives, has none. Of the 32 nets inside the partition, 23 are in ``u_banks``, most of them long Metal2
runs to hold buffers (``dlygate4sd3``) and to the ``macro_din`` flops. The kit's deck, run unchanged on the
same GDS in 53 minutes, reports no item at all.

On route-4 of the top (62 minutes) the check still fails, with 550 of 636 items above the allowance on
111 gate shapes and a worst ratio of 736.7. The 55 nets are 20 at the top, 19 of them at the inputs of ECO
buffers that partition outputs drive, 3 partition inputs, and the same 32 nets inside the partition. That
run's ECO stage came before the one that places the partition-pin diodes again after its repair.
