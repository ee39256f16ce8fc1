Verification
============

The top-level testbench (``tb/flagtail_tb.sv``) checks ``flagtail`` at its ports against the reference model's
test vectors and against the rules of the interface. It was written from the specification and the interface
alone, without reading the RTL, and the design stands once in it as instance ``dut``. The checks added later
against mutation survivors were designed from the same documents. The RTL line that a survivor names was read
only to judge whether the ports can show it at all, except for the ``norm_carry`` vectors (see Mutation
testing). Each run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. The engine
partition has no bench of its own and is tested where it stands, as ``dut.u_eng0``.

How the bench works
-------------------

``clk`` runs at the period given by ``+period_ns`` and ``reg_clk`` toggles on every rising ``clk`` edge, so the
two are edge-aligned at twice the period. Every input changes 0.2 ns after a clock edge and every output is
sampled at the edge itself.

The R stream driver takes beats from a queue and behaves like a well-mannered QR unit: once ``rin_valid`` is
high, the beat stays until it is taken, and it never drops or repeats a beat. Idle cycles carry random data.
When beat 3 of a tone is taken, the bench appends the tone to a queue of expected tones, together with whether
it ends its slot. Each detector beat is compared bit for bit with ``{T word j, R word j}``, ``det_status`` and
``det_last`` of the head of that queue. A beat that arrives with nothing expected is reported as lost framing
or a repeated beat, and a run that ends with tones still expected fails, so a beat can be neither lost nor
repeated on either stream without a failure.

After ``rst_n`` alone the bench drops beats up to and including the next beat with ``rin_last``, as the
dispatcher must, and counts them. The bench also keeps its own copies of the five counters and compares them
with the registers whenever the block is drained.

Register accesses go through one AXI4-Lite master process. A transfer can be driven at either phase of
``reg_clk``, that is just after a ``reg_clk`` rising edge or just after the ``clk`` edge in the middle of the
register cycle. ``bready`` and ``rready`` can be held high, held low or dropped at random.

Checks made in every cycle of every run:

* While ``rst_n`` is low, ``rin_ready`` and ``det_valid`` are low. While ``reg_rst_n`` is low, ``awready``,
  ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low. The first eight cycles after time 0 are not judged,
  because a gate-level run starts from random flop values that the reset synchronizers need a few edges to clear.
* A detector beat that is not taken stays unchanged, with ``det_valid`` high, until it is taken. The same holds
  for write and read responses.
* A write address is never taken without its data, or the reverse.
* At most two writes and at most two reads have been taken and not yet answered.

Every run has a watchdog, stops after 200 errors and prints a ``SUMMARY`` line with its cycle count, tones in
and out, detector beats, register accesses and errors.

The assertions in the RTL also stop a run. Each of them judges nothing until its module has seen its own reset
asserted, because a gate-level run starts from random flop values and its first clock edges come before the
reset has acted. The flag that records the reset (``reset_seen``) is set only by the action of an assertion on
the reset, so synthesis drops it with the assertions and no register changes. After the reset every assertion
checks what it checked before. To see that a guarded assertion still fails, we tied ``b_room`` of the register
bank low in a local copy of the RTL. The response-room assertion then stopped ``axi`` at 1,823 ns, at the first
write after reset, from random starts and from a plain one.

Runs
----

The review findings are numbered as in the design review.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - What it checks
     - Covers
   * - ``rayleigh``
     - The Rayleigh vectors (1,600 tones) at full input rate with ``det_ready`` high, in slots of 1,200 tones
       and one of 400, every beat compared. Prints the figures below and fails if the first slot takes more than
       66,500 cycles or if ``cycles_per_tone`` is above 42.
     - Throughput goal, finding 3
   * - ``virus``
     - Power workload: ``CTRL.STRESS`` set with D = 255 and cap 63, the virus vectors fed with ``rin_valid`` and
       ``det_ready`` high. In the window ``rin_ready`` and ``det_valid`` must stay high. Output data are not
       checked.
     - Power workload, findings 1 and R4
   * - ``backpressure``
     - 240 Rayleigh tones in slots of 70, 1, 129 and 40 tones with random ``det_ready`` backpressure (30% single
       cycles and bursts of up to 24 cycles), 20% random gaps on ``rin_valid`` and random ``bready`` and
       ``rready``, with register reads and writes alongside. ``TONES_IN`` never goes back.
     - Finding 4
   * - ``config``
     - Five back-to-back slots from ``cap0``, ``cap1``, ``rayleigh``, ``corner_delta255`` and ``corner_delta0``,
       so that the cap and D both change. Values for a slot are written either in the gap just before its first
       beat or just after the first beat of the slot before it, and the values written after the last slot
       starts must not reach it.
     - Register writes during a slot, finding 15
   * - ``axi``
     - Reset values, read-write fields and unused bits, byte strobes, ``SLVERR`` on read-only and unmapped
       addresses, ignored address bits 1:0, a read and a write of one register taken in one cycle (the read
       returns the old value), address before data and data before address, responses held back, back-to-back
       writes, 60 random accesses against a register model, ``CLEAR_COUNTS`` and ``BIST_START`` at both phases,
       and two ``BIST_START`` writes in consecutive register cycles (the second is refused).
     - Register map, finding 2
   * - ``resets``
     - Power-on reset with an access on both ports in the first cycle after it. ``rst_n`` alone just after beat
       0, 1, 2 and 3 of a tone in mid-slot: ``STATUS.RESYNC`` seen, the expected number of beats dropped within
       that many cycles plus 16, ``DROPPED_BEATS`` and the next slot right. The register bank answers during
       ``rst_n``. ``rst_n`` alone after one ``BIST_START`` issues nothing. ``reg_rst_n`` alone in mid-slot,
       after one ``BIST_START`` and one ``CLEAR_COUNTS`` and with a read response held: registers back to reset
       values, the running slot keeps its values, the next slot takes the reset values, no command issued. Both
       resets in mid-traffic, ``reg_rst_n`` released with ``rst_n`` and one or two cycles later. Each reset
       asserted 0 to 3 cycles after a ``BIST_START`` write is taken.
     - Findings 5, 6, R5 and R6
   * - ``bist``
     - A start while a slot's tones are still in the block is refused and the tones come out right. A start on
       an idle block runs to ``BIST_DONE`` without ``BIST_FAIL`` and with ``BIST_FAIL_MAP`` at 0, a second start
       during it is refused, and neither stream moves while it runs. A start against a slot about to begin is
       either refused or holds the streams. ``rst_n`` alone then clears ``STATUS`` bits 0 to 3, seen in the
       first read after it, and ``BIST_FAIL_MAP`` reads 0.
     - Memory BIST, finding 14
   * - ``corners``
     - ``zero_column``, ``format_limit``, ``lovasz_round``, ``corner``, ``cap_format``, ``corner_delta0``,
       ``corner_delta255``, the first eight ``virus`` tones, ``norm_carry``, ``seed_table``, ``swap_format``,
       ``lovasz_left`` and ``dropped_swap`` as back-to-back slots with random backpressure.
       Every file is then sent again behind one, two and three leading tones, so each tone is reduced once by
       every engine (tone ``i`` of a slot goes to engine ``i mod 4``). Both status bits must occur, and the
       counters must match.
     - Findings 7, 11, 12, R2 and R3, carry of the norm adder, seed-square table, reciprocals after a
       format exit, carry of the left side D * d^2, reciprocal after a dropped swap
   * - ``timeout``
     - A slot without ``rin_last`` closes at the reset ``FILL_TIMEOUT`` and the next slot takes new values. A
       ``FILL_TIMEOUT`` written in an idle gap restarts the count. A gap of 90 cycles between tones and one of
       400 cycles inside a tone at ``FILL_TIMEOUT`` 100 do not split the slot. ``FILL_TIMEOUT`` 0 closes
       nothing. ``det_ready`` held low until ``rin_ready`` has been low for 500 cycles does not close the slot.
     - Findings 16 and R1
   * - ``stress``
     - ``CTRL.STRESS`` set in mid-traffic with random backpressure, the handshake rules and the stress-mode
       levels checked for 1,000 cycles, then cleared, followed by ``rst_n`` alone and a correct slot.
     - Stress mode
   * - ``framing``
     - Slots of 1, 2, 3, 5, 64, 65, 256 and 257 tones of the ``cap0`` vectors with random gaps, random
       backpressure and random ``rin_last`` on beats 0 to 2, which must be ignored.
     - Bank closing, tone order
   * - ``status``
     - Two slots of 512 tones, which fill both banks of every engine. The first mixes ``rayleigh`` tones (status 0)
       with ``format_limit`` tones (status 2) at cap 16, the second ``cap0`` tones (status 1) with ``cap_format``
       tones (status 3) at cap 0, with random backpressure. The file of each tone is chosen by one bit of its
       place in its bank, and each bank uses another bit.
     - Status store, tone status

Findings 8, 9 and 10 are covered by synthesis, IR and timing runs, and finding 13 by an assertion in the SRAM
wrapper, not by this bench.

Figures
-------

====================  ========  ===================================================================================
Figure                Run       Definition
====================  ========  ===================================================================================
cycles_per_tone       rayleigh  Cycles from the last beat of tone 256 to the last beat of the last tone at the
                                detector port, divided by the number of tones after tone 256 (at most 42)
slot_cycles           rayleigh  Cycles from the first beat of the first 1,200-tone slot taken to its ``det_last``
                                beat taken, both included (at most 66,500)
virus_from_ns         virus     Start of the power window, 2,048 cycles after ``CTRL.STRESS`` is written
virus_to_ns           virus     End of the power window, 8,192 cycles later
virus_rin_fraction    virus     Fraction of window cycles with an R beat taken
virus_det_fraction    virus     Fraction of window cycles with a detector beat taken
bist_cycles           bist      Cycles from the ``BIST_START`` write to the status read that shows the end of BIST
cycles                all       Cycles of the run
====================  ========  ===================================================================================

The limit of 42 cycles a tone is the specification's 168 cycles a tone for each engine over four engines,
which is tighter than the 44 of the requirements. ``rayleigh.hex`` gives 41.90 and passes, but it is a
favourable sample: over 128,640 tones of other seeds the block averages 42.10 (README, Throughput run), so
the 42 is missed on a large sample and a bench on another sample can fail on it. Any change that slows the
engines on Rayleigh tones shows here first.

The bank access fractions of the power workload are inside the design, where a bench may not look, so the
virus run does not measure them. They come from the switching activity of the virus window.

Memory BIST with planted faults
-------------------------------

No port can make a macro fail, so every BIST run of the top-level testbench passes. A second testbench
(``tests/bist/bist_fault_tb.sv``) therefore plants faults in the storage array of the kit's SRAM model
(``memory`` of ``i_SRAM_1P_behavioral_bm_bist`` in each wrapper's ``u_macro``) and checks that BIST finds
them. It reaches inside the design, which the sign-off's bench may not do (the design check fails on a
hierarchical reference below ``dut``), so it is not one of the sign-off runs and the sign-off's mutation
check does not run it. ``tests/bist/run.sh rtl`` (``make bist-faults``) builds it with Verilator from the
RTL files of ``design.json`` and the kit's model. ``run.sh synth`` runs it in Icarus on both levels'
synthesized netlists in ``build/`` with the kit's cell models, and ``run.sh final`` on their final netlists
with the delays of the layout (see below). The script passes only when the last line is ``BENCH PASS`` and
no line reports a failure. A missing netlist or a failed build fails it too.

The bench drives ``flagtail`` through its ports alone: both resets, then one BIST run after another,
each started with ``BIST_START`` over AXI4-Lite and polled through ``STATUS`` until ``BIST_BUSY`` falls.
After each run it checks:

* ``STATUS`` shows ``BIST_DONE`` set, ``BIST_REFUSED`` clear and ``BIST_FAIL`` set exactly when a fault
  was planted,
* ``BIST_FAIL_MAP`` equal to the bits of the faulty macros and no other,
* both copies (``north_`` and ``south_``) of every partition's ``st_bist_fail`` equal to that engine's
  four bits of the map,
* that every planted fault acted at least once during the run, so a fault that misses its cell cannot
  pass as a clean macro.

Faults act at the falling clock edge, after the macro's writes at the rising edge and before its next
reads. Macro ``m`` is engine ``m / 4`` and bank ``m mod 4``, as in ``BIST_FAIL_MAP``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - Model
     - Planted in
   * - Stuck-at 0 and stuck-at 1
     - The bit is set back to its stuck value whenever it holds the other one
     - At 0 in engine 0 R bank 0 and engine 3 T bank 0, at 1 in engine 1 T bank 1 and engine 2 R bank 1
   * - Coupling
     - A rising aggressor bit inverts the victim bit (engine 1 R bank 0) or forces it to 0 (engine 3 T
       bank 1)
     - Words 0x40 and 0x41, words 0xA0 and 0x31
   * - Linked coupling
     - Rising bit 5 of word 1 or of word 5 inverts bit 5 of word 2
     - Engine 0 T bank 1, engine 3 R bank 1
   * - Two addresses on one word
     - A write that changes word 0x12 also lands in word 0x93
     - Engine 2 T bank 0
   * - Word never written
     - Word 0x7E goes back to 0x0123456789ABCDEF after every write
     - Engine 0 R bank 1
   * - One fault in each engine
     - Stuck-at 1, never written, coupling and stuck-at 0 together (map 0x1824)
     - Engine 0 T bank 0, engine 1 R bank 1, engine 2 T bank 1, engine 3 R bank 0

The linked coupling is there for the BIST address. March C- finds every single coupling in any visit
order, as long as the down elements run the up order backwards. Word 2 lies between its two aggressors
in the address order, so every element that raises them flips it once before reading it. In an order
that visits both aggressors before the victim (bit 2 of the address inverted, for example) the two
flips cancel and the fault hides.

The first and the last run have no fault and must pass. After the four-engine run the bench asserts
``rst_n`` 0.2 ns after a clock edge, and every partition's fail outputs must be 0 by 0.5 ns before the
next edge, because the partition's reset is asserted asynchronously. The bench prints when they reach 0.
After the reset ``STATUS`` bits 0 to 3 and ``BIST_FAIL_MAP`` must read 0.

On the RTL of 3990353 all 13 runs pass, each BIST ending 5,166 cycles after its ``BIST_START`` write
(5,165 for the first), in 57 s with the build (``tests/bist/run.sh rtl``, log in
``build/bist_fault/rtl/run.log``). Icarus needs about two minutes for each BIST run of the whole block,
so on a netlist the script runs only the first run, the four-engine run with the reset check and the last
run (``+short``), unless ``-a`` asks for all 13. We ran both on the synthesized netlists of the
partition's route-7 and the top's route-5, which the last sign-off runs judged. The short set passes in
8 minutes with the build (``tests/bist/run.sh synth``) and all 13 runs pass in 28 minutes of simulation
(``-a``). Those runs sampled the fail outputs once, a quarter of a period after ``rst_n``. With the
reset check of today (watched until 0.5 ns before the next edge) ``run.sh rtl`` passes all 13 runs in 60 s
and ``run.sh synth`` the short set in 6 min 40 s with the build, on the RTL of 8ad4aa9 and the same
netlists, and in both the fail outputs are 0 at the first 0.1 ns step.

Each check was seen to fail. With ``BIST_FAIL_MAP`` expected at 0x0100 for the fault in engine 2 R bank 1
the run fails on the map and on engine 2's fail outputs. With the write into the model's array removed
(faults that never take effect) every faulty run fails on ``STATUS``, the map and the fail outputs. On
copies of the RTL that carry the sign-off's BIST survivors by hand, the bench fails as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Mutant
     - First failing run
   * - BIST memory enable stuck at 0 (engine 1 T bank 1)
     - Stuck-at 1 in engine 1 T bank 1 (``STATUS`` 0x12, map 0)
   * - BIST write enable stuck at 1 (engine 3 T bank 1)
     - Coupling in engine 3 T bank 1, because every compare reads back the word it writes
   * - Fail output register of ``eng_boundary`` without reset (engine 3)
     - The reset check (then a single sample a quarter period after ``rst_n`` falls), with engine 3's fail
       outputs still at 0001
   * - Bit 2 of the registered BIST address inverted (T bank 1 of every engine)
     - Linked coupling in engine 0 T bank 1 (map 0)
   * - ``!mode_change`` stuck at 0 in the BIST memory enable (T bank 1 of every engine)
     - Stuck-at 1 in engine 1 T bank 1

Final netlists with layout delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In zero delay the bench fails on the final netlists from its first register read, which returns 0.
Icarus evaluates the buffers of the clock tree one after another in zero time with the kit's cell models,
which have no delay, so a flop can see data launched at the same edge. Verilator, which the sign-off uses
for gate-level runs, cannot take the kit's cell models instead, because it does not model their
sequential primitives (a kit flop built with them does not capture). ``run.sh final`` therefore runs the
bench in Icarus on sign-off's final netlists (``build/signoff/<level>/layout/final.v``, the top's with the
four partitions' netlist inside) with the delays of one corner from sign-off's parasitics
(``build/signoff/<level>/parasitics/<corner>.spef``). ``-c slow`` (the default) or ``-c fast`` picks the
corner, and ``make bist-final`` runs both (``bist-final-slow`` and ``bist-final-fast``) into
``build/bist_fault/final_<corner>``.

For each level ``tests/bist/write_sdf.tcl`` reads the kit's Liberty of the corner, the SRAM's Liberty,
the netlist and the SPEF into OpenSTA and writes SDF. It stops when a driver with loads has no
parasitics. At the top the partitions are cells of their abstract Liberty
(``build/lll_engine/lll_engine_<corner>.lib``), so the top's SDF holds the wires up to the partition pins
and the partition's own SDF everything inside. The wire delays into and out of a partition therefore rest
on the abstract's pin capacitances. The slow run takes the SDF's maximum values and the fast run its
minimum values. At the fast corner the SRAM's Liberty is its -55 C view.

Icarus 13 did not take this SDF through ``$sdf_annotate``. We saw three things:

* With ``-gspecify`` it refuses the kit's cell models (``sorry: ifnone with an edge-sensitive path is not
  supported``, 68 paths in ``sg13g2_stdcell.v``).
* It splits an SDF instance path at every dot, also at an escaped one, so an instance of the partition
  whose name holds a generate block (``u_banks/g_phase[0].u_r_bank/u_macro``, 8,675 names) is not found
  (on a test netlist, ``SDF ERROR: ... Cannot find g[0] in scope tb.dut.u_sub``).
* It looks up every SDF cell and pin by a linear search of its scope. With the first two worked around
  (ifnone removed, dots renamed), the block's run had read 9.3 MB of the top's 14.8 MB of SDF after
  14 min 46 s, all of it wire delays, and had not reached the four partitions (31 MB each, 60,000 cells
  in one flat scope). A chain of 4,000 buffers took 1.9 s to annotate and one of 8,000 took 8.8 s.

On a small netlist ``$sdf_annotate`` did apply both IOPATH delays (an IOPATH without an edge sets both
edge-sensitive paths of the kit's models) and, with ``-ginterconnect``, INTERCONNECT delays, also across
module ports. So the delays can be taken, and it is the size of this block that makes it too slow.

``tests/bist/timed_netlist.py`` therefore puts the same SDF into the netlists as instance parameters. It
writes copies of the kit's cell models and of the SRAM model into the run folder, in which every path
delay is a parameter and the ``ifnone`` conditions are gone (each ``ifnone`` path repeats a conditional
path of the same pins, which gets the same delay). The delayed copies of the inputs that the kit's timing
checks declare (``delayed_D``, ``A_DIN_DELAY``) carry the wire delay into their pin, since Icarus runs no
timing checks. Each instance then gets the IOPATH delays of its SDF cell, each one plus the wire delay into
the path's input pin, and at the top the wire delays into the partitions' input pins go on assignments in
front of them. The SRAM's read delay (5.28 ns at slow) goes on an assignment after the core model, because
Icarus prints a warning at every change of a 64-bit path. Left out are the wire into an output port of a
level, the spread between the bits of one SRAM bus pin (the worst bit stands for all), and the
conditional delays, for which OpenSTA's unconditional value stands. A cell type with delays but no SDF
cell stops the script, and a path that the models lack stops the build. The kit's Liberty has no arc
from the SRAM's ``A_BIST_CLK``, which shares its net with ``A_CLK`` here, so that pin gets the read delay of
``A_CLK``. A second top, ``tests/bist/bist_clock_check.sv``, prints the clock delay at engine 0's R bank 0
macro and fails the run if it is 0. It reads 3.678 ns at slow and 1.561 ns at fast, in the range of our
flat clock measurement of route-4 (3.17 to 4.19 ns and 1.39 to 1.89 ns).

The runs below are the short set on sign-off's final netlists of the partition's route-7 with eco-5 and
the top's route-5 (built on route-6's partition views, whose ports are those of route-7), with sign-off's
SPEF of each corner for both levels. Each was started as ``tests/bist/run.sh -c CORNER final`` on a
scratch copy of the repository with the defaults of ``make bist-final``, three cores in all, and its time
includes the SDF, the timed netlists and the build (about 4 minutes, 10.6 GB at the peak). Every BIST run
of the block takes about 13 minutes of simulation. The table gives the end of the three BIST runs and the
time from ``rst_n`` to the last fail output at 0 (in steps of 0.1 ns).

==============================  ======  ============  ======================  ==============  ======
Run                             Corner  Time          BIST end (cycles)       Fail outputs 0  Result
==============================  ======  ============  ======================  ==============  ======
Short set                       slow    33 min 4 s    5,171, 5,172 and 5,172  4.4 ns          pass
Short set                       fast    32 min 50 s   5,171, 5,172 and 5,172  1.9 ns          pass
Short set, map 0x2824 expected  slow    33 min 14 s   5,171, 5,172 and 5,172  4.4 ns          fail
==============================  ======  ============  ======================  ==============  ======

The BIST end is counted from the ``BIST_START`` write to the poll that finds ``BIST_BUSY`` low, and it
reads 6 cycles more than on the RTL and the synthesized netlists (5,165 and 5,166). Note that this count
includes the register accesses, whose handshakes the bench samples at its own clock edge, and that the
outputs of the timed netlists arrive after that edge. The last run is the check on a bad input. The bench
expects engine 3's fault in R bank 1 (map 0x2824) where it was planted in R bank 0, and the run fails with
``BIST_FAIL_MAP 00001824, expected 2824`` and ``engine 3 st_bist_fail north 0001 south 0001, expected
0010`` (``BENCH FAIL (2 errors)``). The guards of the scripts were also seen to fail. The partition's
netlist with the top's SPEF stops ``write_sdf.tcl`` (``64347 loaded drivers have no parasitics``), and with
the top's SDF it stops ``timed_netlist.py`` (``59221 cells ... have no SDF cell``).

A first slow run, still with the old reset check, failed only there: a quarter of a period after
``rst_n`` every engine's fail outputs still held the map (``engine 0 fail outputs 01000100 while rst_n is
low``). The reset reaches the ports through the top's and the partition's synchronizers and reset trees,
which takes 4.4 ns at slow (1.9 ns at fast, so the old check passed there by less than 0.1 ns). The
interface asks only that ``rst_n`` be asserted asynchronously, so the check now waits until 0.5 ns before
the next edge. Up to that point the first slow run, and the first fast and bad-input runs, gave the same
lines as the runs above. They were stopped before their last BIST run.

The simulation shows that BIST, its status read over AXI4-Lite and the fault detection work on the final
netlists with one set of delays at each corner, with the clock tree, the SRAMs' read delay and the march
at 7.518 ns. It carries no on-chip variation or clock uncertainty and runs no timing checks, so a setup or
hold violation shows only where it changes a captured value. The timing of the at-speed BIST paths is
covered by sign-off's slack check in mode ``mbist``, which puts every SRAM on its BIST port. There hold is
met at both levels in every corner (+0.051 ns on the partition, +0.092 ns at the top), and the setup misses
(-0.477 ns in lane 0's multiplier of the partition, -1.257 ns in the top's west merge stage) are on paths
that BIST does not exercise. The 10 other BIST runs of ``-a`` and the typical corner were not run on the
final netlists, and ``make bist-final`` itself was not run (only the script with the same arguments).

Mutation testing
----------------

The sign-off mutation check repeats every run on single-bit mutants of the RTL. At the top level each mutant
sits in one instance. The partition has its own draw, in which the mutant sits in the module ``lll_engine`` and
so in all four engines. The last full runs gave (the top's on a checkout of 356dad3 with ``lovasz_left.hex``,
below):

==========  ========  =======  ============  ========
Level       Draw      RTL of   Caught        Needed
==========  ========  =======  ============  ========
flagtail    general   356dad3  25 of 30      26
flagtail    control   356dad3  14 of 20      14
lll_engine  general   61acbe7  25 of 30      26
lll_engine  control   61acbe7  15 of 20      14
==========  ========  =======  ============  ========

The partition's draw left two kinds of survivor that the ports can show, and we added a check for each:

* A status written to one place of the status store also lands in another (tone 3 of a bank ends up with the
  status of the bank's last tone). Only the short corner files mix status words, so no earlier run filled a
  bank with a mix. The ``status`` run fills every bank with one, and it fails on this mutant in its first
  slot. Status bit 0 changes only from one slot to the next, because no file of one D and cap holds tones
  with and without it.
* A ``source_ready`` term of the sequencer stuck at 1 slows every engine, and ``rayleigh`` measures 42.73
  cycles a tone. The run now fails above the specification's 42.

The guards of the ``status`` run were also seen to fail: a mix that takes both halves from ``cap0`` sends no
tone with status 3, and a mix of ``cap0`` with ``rayleigh`` differs in D and cap.

Both checks added earlier were seen to fail on a bad design. With a carry of the engine 0 multiplier array
stuck at 0, a ``corner_delta255`` tone that passes on another engine in the plain slot fails in the slot
shifted by one, which sends it to engine 0. A copy of the BIST controller whose status flags ignore ``rst_n``
fails the read in ``bist`` with ``STATUS`` 0x3A.

The partition's control draw reached 14 of 20 on the RTL of commit b0bbd03, because one survivor, the
``rot_count`` load, was proved equivalent there (in 2 s) and its replacement is caught. Since the norm
change of commit c3c7912 the same proof stays undecided within its time limit, so the load counts as a
survivor again and the control draw was 13 of 20. On the RTL of d3c88a0 the proof of that load finishes again, so it is replaced, and the control draw is 14 of 20. The rise at the top level from 24 to 26 also comes
from the draw and not from the new checks. The new adders of ``eng_lovasz`` took two places of the draw, and
the two survivors that they displaced (bit 17 of the ``mu`` overflow test, which is always masked, and a
redundant ``abort_count`` term) are no longer drawn.

On the RTL of commit c5a30f9, where the levels of the norm sums are kept through ABC, the partition's
general draw took one of the new adder lines. Mutant 18 drops the term of the lane norm's carry tree that
carries out of bits 0 to 6 across bits 7 to 22 (level 4, position 22), so bit 23 of N flips whenever the
sum and carry words of the carry-save step propagate through all of those bits. That happens in about one
test in 2^17, and no vector made it in a test close enough to its decision for 2^23 to change the
outcome. The file ``norm_carry.hex`` now holds eight tones whose first test at k = 2, right after a size
reduction, makes that carry within 2^23 of the decision. Four of them pass the test and four swap. The
``corners`` run sends them through every engine, and it fails on the mutant from the first of them
(vector 469) on. Note that these tones were chosen with the structure of the norm adder in mind, which
the specification does not give. The draw is now 22 of 30.

The same RTL moved the top level's general draw too, to 25 of 30 (listed in ``signoff/pending``). Its
new survivor, bit 1 of ``abort_count`` dropped from the test ``abort_count == 0`` of the Lovasz start
(engine 1), is answered in the table below with the other four.

Commit d3c88a0 made the seed-square table of ``eng_rsqrt`` 16 times larger: the square is now looked up at
each of the 16 places where the leading bit pair of the operand can stand, and place p reads the window
x[2p+1:2p-4]. The first mutation check on that RTL drew bit 12 of the entry for window 28 at place 2 (mutant 0
of the partition's general draw), and it survived. No input can reach it. At place 2 the operand is its own
window, so it would have to be 28, and every operand is either the square of a diagonal entry or the N of a
test, a sum of three squares, which 28 (4 x 7) is not. Even so the entry would change nothing, because stage 1
multiplies the square by f[9:0] alone, and f[9:0] is 0 for every operand at places 0 to 2. Place 15 holds N of
2^30 and more, whose test always passes, so its result is dropped as well.

Operands can reach 661 of the 768 entries: the 53 values from 1 to 63 that are sums of three squares at places
0 to 2, every window at places 3 to 14, and windows 16 to 47 at place 15. All earlier vector files together
reach 391 of them, and 237 through a failed test. ``seed_table.hex`` (227 tones at D = 255) reaches all 661,
and every entry up to place 14 through the N of a failed test, whose swap uses the result. Most of its tones
have r11 = r22 = r33 and a short column 4, so the tests at k = 4, 3 and 2 fail in turn, and the model picks
column 4 so that each N lands in a wanted window with f[9:0] near 1012, where the most bits of a square reach
the result. The ``corners`` run sends the file through every engine. A copy of the bench that printed the
operands of engine 0's unit (not kept) saw all 1,926 operands that the model lists for the file. By hand we
inverted bit 12 of the entry at place 8, window 28, and bit 14 at place 14, window 63, in copies of
``eng_rsqrt`` (not kept). ``corners`` fails on both in ``seed_table`` tones, and ``rayleigh`` passes on both.
A scratch model of the engine's arithmetic counts 7,824 single-bit changes of entries at places 3 to 14 that
alter the result of some reachable operand, and the file shows 2,820 of them at the outputs. The rest, most of
them low bits that matter only for a few values of f[9:0], would need more operands per entry.

With the file in ``corners``, ``signoff run signoff/lll_engine.toml -j 3 --only
lock,design,bench,coverage,mutants`` on the RTL of d3c88a0 gives 22 of 30 and 14 of 20, the general draw with
mutant 0 among its survivors, and the control draw with the ``rot_count`` load proved equivalent (CI run of 93f167e). Coverage is 99.5% of lines and 97.6% of branches. The twelve runs
take 15.7 s together (11.4 s before), and ``corners`` takes 86,712 cycles (45,190 before) against its
watchdog of 100,000.

Commit 61acbe7 restructured ``eng_sequencer``, ``eng_mularray``, ``eng_rsqrt`` and ``eng_lovasz`` for the
slow corner, with the same behaviour at every unit's ports. The draw follows each expression's text, so it
moved. On a checkout of 61acbe7 the same command gives 25 of 30 in the general draw and 15 of 20 in the
control draw. Three of the five general survivors are known from earlier draws (bit 2 of the BIST address, the
stress term of the R bank 1 read and the raw reset under ``test_mode``). The two new ones are in
``eng_sequencer``, and neither changes anything that is read (Survivors, below), so no vector can catch
them and the general draw stays one short of its 26. A second run on a checkout of 35b6a8a, whose RTL is
that of 61acbe7 and which holds the two new proofs, gave 25 of 30 and 15 of 20 again with the same
survivors, and coverage of 99.5% of lines and 98.1% of branches. Its bench check reported 73 s for the
twelve runs (54 s in the first run), and the mutation check's own runs without a mutant took 24.4 s
(``corners`` 6.5 s, ``rayleigh`` 6.2 s). The machine was shared with other runs at a load of about 10 on
15 cores, so these times are not comparable with the 15.7 s above.

The top level's draw moved with the same RTL. In the CI run of 0f3721e (``--only
lock,design,bench,coverage,mutants`` at four cores) it gives 24 of 30, with two more mutants proved
equivalent, and its control draw passes. That run took 30.6 minutes for the top's mutants, against about 10
minutes for the partition's. The CI run of 356dad3, whose sequencer differs only in the reciprocal given
back after an abort, draws the same six general survivors (mutants 0, 2, 4, 18, 23 and 29). Four of them
are answered below. The two new ones are in engine 1's sequencer.

Mutant 29, bit 29 of ``generate_bits`` in ``g_left[0]`` stuck at 0, drops the generate term of bits 5 and 6
(level 1, position 6) from the carry tree that sums the low half of D * d^2. The sequencer multiplies D by the
two halves of d^2, split at bit 15, in eight rows that carry-save steps reduce to two, and each half ends in
its own Kogge-Stone tree. At D = 255, 2,304 of the 32,768 values of a half then come out wrong, between 21,888
too low and 10,880 too high, and a test decided closer than that to D * d^2 goes the other way. At the reset D
of 192 the term changes no sum. Of the committed files only those at D = 255 reach it. In ``seed_table`` 29
tests use such a square and none is decided within reach. In ``virus`` 511 tests do, and all 63 tests of tone
21 would flip, but the virus run checks no output data and ``corners`` takes only the first eight virus tones.
``lovasz_left.hex`` now holds eight tones at D = 255 whose first test, at k = 2 right after a size reduction,
is decided that close to D * d^2. Four of them pass the test and four swap. The generator builds the tree
bit for bit and keeps a tone only where the test without the term goes the other way. The ``corners`` run
sends the file through every engine. A copy of the RTL with the term at 0 in every engine fails ``corners``
at the first of these tones (vector 768), and the other eleven runs pass. As with ``norm_carry``, the tones
were chosen with the structure of the adder in mind, which the specification does not give.

Mutant 23, ``!corner_b_ready`` stuck at 1 in ``mu_slot``, changes nothing that the bench can see (Survivors,
below), so the general draw stays one short of its 26.

With ``lovasz_left.hex`` in ``corners``, ``signoff run signoff/flagtail.toml -j 2 --only
lock,design,bench,coverage,mutants`` on a checkout of 356dad3 that holds the new file, generator, bench line
and check (not yet committed there) gives 25 of 30 in the general draw and 14 of 20 in the control draw, at
its bar. Mutant 29 is caught in ``corners`` at vector 773, the sixth tone of the file, which the plain slot
sends to engine 1. The general survivors are mutants 0, 2, 4, 18 and 23. Three control survivors were not in
the draw of 3990353 and have not been examined yet: mutant 99 (``square_request[index] && ready`` stuck at 0
in ``diagonal_wanted``, engine 1), mutant 100 (the case match of ``if (!rot_valid)`` stuck at 1 for
``coef_g_valid``, engine 3) and mutant 103 (``select_row`` inverted as the condition of the ``row_old_re``
load, engine 3). Coverage is 99.4% of lines and 98.0% of branches. The run took 46 minutes at two cores.

The bench check of that run reported 66 s for the twelve runs (``corners`` 17.9 s, ``rayleigh`` 16.9 s), on a
machine at a load of 10 to 15 on 15 cores, and the mutation check's own runs without a mutant took 26.6 s
(``corners`` 7.6 s). ``corners`` now takes 96,468 cycles, 94,456 before, against its watchdog of 100,000.
Run back to back on the same machine, ``corners`` took 22.4 s and 20.1 s with the bench of 356dad3 and
20.6 s and 19.8 s with the new one, so the 2% more cycles are lost in the spread of the load.

Reciprocal after a dropped swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A swap whose rotation leaves the 16-bit range is not made (specification, Swap and Givens rotation), so the
reciprocal held for ``r(k,k)`` stays what it was before it (specification, Reciprocal of a diagonal entry).
Where the last swap to change ``r(k,k)`` was a swap at k + 1, that is the ``rsqrt(N)`` of that swap, and not
``recip`` of the stored entry. The engine starts the reciprocal of the rotation's new ``r(k,k)`` before it
knows that the rotation overflows, so it has to give the held one back when the swap is dropped, at k = 2 and
at k = 3. No earlier vector file holds such a swap, by a scratch run of the model's loop over every file (not
kept): ``format_limit`` has rotations that overflow, but none at k = 2 or 3 with such a reciprocal held, and
``swap_format`` ends in the update after a swap that was made. A copy of the RTL that gives the reciprocal
back only for a swap at k = 4 (line ``recip_restore`` of ``eng_sequencer`` with ``rot_k == 3'd4``, in every
engine) passed all twelve runs of the bench before this file.

``dropped_swap.hex`` now holds 32 tones at the reset D and cap, 16 ending in such a swap at k = 2 and 16 at
k = 3. The generator runs the loop of the model, and keeps a tone only where the final pass gives another R or T
when the reciprocal of the new ``r(k,k)`` that the dropped rotation computed stands in for the held one. The
tones have ``r(k-1,k-1)`` and ``r(k,k)`` of 24,000 LSB and more and a small ``r(k+1,k+1)``, so a swap at k + 1
comes first and the swap at k lifts a rotated entry of column k + 1 out of range. On the copy above,
``corners`` fails at vector 776, the first tone of the file, in the plain slot, and goes on to its error
limit; the other eleven runs pass. The engine bench (``tests/engine/run_core.sh``) on that copy matches none
of the 32 tones, and on the RTL all 32. How often the engine starts that reciprocal before the overflow is
known depends on its schedule, which the specification does not give. Of 121 tones at k = 3 from an earlier
search (not kept) the copy differed in 119. The generator keeps tones by the model's condition alone, and the
copy differs in all 32 of the file. ``corners`` now takes 101,862 cycles (96,468 before), against its watchdog
of 120,000.

Survivors
~~~~~~~~~

The survivors below change nothing that the interface lets a bench see, so we answer them with a reason.
Where the mutant sits in the BIST path, the fault-injection bench (Memory BIST with planted faults) also
fails on it, and some sequencer mutants are answered by a proof (Proofs on the sequencer, below). The
sign-off's mutation check runs neither, so its counts stay as they are. Both levels' mutation checks, run
again on 3990353 with ``--only mutants``, gave the same survivors as the runs before. At the top level the
engine named is the one that carries the mutant.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Top-level mutant
     - Why the ports cannot show it
   * - ``eng_sequencer``: reservations after a failed test always set (engine 2)
     - Only the schedule of engine 2 changes, and every result stays bit-exact. In ``rayleigh`` the figures
       move from 41.90 to 41.91 cycles a tone and from 54,070 to 54,082 slot cycles, inside the
       specification's 42 and 66,500.
   * - ``eng_boundary``: the BIST fail output register without reset (engine 3)
     - The register is loaded in every cycle from the sticky fail flags, which ``rst_n`` clears, so it is 0
       long before the reset ends. It shows only at the partition's fail outputs, after a failing BIST and
       before the first clock edge of the reset, and no port can make a macro fail. The fault-injection
       bench checks those outputs a quarter period after ``rst_n`` falls and fails on this mutant.
   * - ``eng_sequencer``: bit 1 of ``abort_count`` dropped from ``abort_count == 0`` of the Lovasz start
       (engine 1)
     - The term is redundant. A test starts only in ``S_SQUARE_WAIT``, ``S_ZERO`` or ``S_MU``, and a
       one-step induction on ``eng_sequencer`` alone (Yosys ``sat``, every input free, run by hand and not
       kept in the repository) shows that
       ``abort_count`` is nonzero only in ``S_ABORT`` of ``PHASE_RUN``. The sign-off's proof over the whole
       level stays undecided.
   * - ``reset_sync``: first stage without reset (engine 0)
     - Engine 0 leaves a later ``rst_n`` one ``clk`` cycle before the rest of the core. Nothing reaches an
       engine in that cycle.
   * - ``eng_banks``: bit 0 of the tone count of bank 0 stuck at 1 where an empty closed bank is skipped
       (engine 1)
     - A bank is closed without a whole tone only in stress mode, which may close it in mid-tone. After stress
       the interface requires ``rst_n`` and defines no output.
   * - ``eng_sequencer``: ``!corner_b_ready`` stuck at 1 in ``mu_slot`` (engine 1)
     - The mu slot then also opens when corner b is the first operation ready, and a mu or its old squares
       ready in that cycle would go out on lane 0 with it, their operands ORed and the tag of the mu. We
       found no such cycle. After a swap at k = 2 the next mu waits for the corner entries, which arrive 3
       cycles after corner b. After a swap at k = 3 or 4 it waits for r(k-2,k) from the update job of column k.
       In every such rotation that we ran (62,377 of them, over every vector file, 8,000 random tones and
       12,600 tones that swap at k = 2, pass at k = 2 and fail at k = 3) the mu was ready 10, 9, 7 or 5
       cycles before corner b, and the mutant acts only if it becomes ready 2 cycles or less before.
       ``sequencer_corner_b`` below checks the property for 60 cycles after a reset, but we have no proof
       for every cycle.
   * - ``eng_sequencer``: the ``mu_a_im`` load inverted (engine 1, control)
     - It differs only if a second ``mu`` is issued between one ``mu`` result and its row update. No vector
       does this on any engine, and ``sequencer_mu`` below proves that it changes nothing that is read.
   * - ``sram_256x64``: BIST memory enable stuck at 0 (engine 1, T bank 1, control)
     - The macro takes no BIST access and makes no compare. Only a faulty macro would show it, and the
       fault-injection bench fails on it (stuck-at 1 in engine 1 T bank 1).
   * - ``sram_256x64``: BIST write enable stuck at 1 (engine 3, T bank 1, control)
     - Every BIST read also writes the pattern that it expects and returns it, so a fault-free macro still
       passes. The same holds for a faulty one, since a compare never reads the array, and the
       fault-injection bench fails on the coupling planted in engine 3 T bank 1.

For the partition's survivors we looked further than the runs. We compared every output port of the four
engines, cycle by cycle, with and without the mutant over the twelve runs, and over about 5,900 more tones
that the model wrote for this search and that are not kept: log-uniform random entries, Rayleigh channels at
scales from 40 to 20,000 LSB and with small r22 and r33, D from 0 to 255 and caps from 0 to 63. Each file was
also sent behind one, two and three leading tones, with random backpressure. For the survivors in
``eng_sequencer`` we also counted the cycles in which the mutated term differs from the original one. That
looks inside the design, so it only gives the reason and is not part of the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Partition mutant
     - Why the ports cannot show it
   * - ``eng_rsqrt``: bit 12 of the seed square for window 28 at place 2 inverted
     - No operand is 28, and at place 2 the square is multiplied by f[9:0] = 0 (Mutation testing, above).
   * - ``sram_256x64``: bit 2 of the registered BIST address inverted (T bank 1)
     - March C- then visits the same words in another order. The checkerboard depends only on address bit 0,
       so a fault-free macro passes and ends holding the same words as without the mutant. In the new order
       both aggressors of the linked coupling in the fault-injection bench come before its victim, so the
       fault hides and the bench fails.
   * - ``sram_256x64``: BIST memory enable stuck at 0 (T bank 1)
     - The macro takes no BIST access and makes no compare, so a fault-free macro passes. The
       fault-injection bench fails on it (stuck-at 1 in engine 1 T bank 1).
   * - ``eng_banks``: the stress term of the R bank 1 read stuck at 1
     - The bank also reads at the stress address in idle cycles. Its read register then changes only in
       cycles in which neither the core nor the drain takes the data. No port changed in any cycle.
   * - ``reset_sync``: the raw reset inverted where ``test_mode`` selects it (R bank 0)
     - It acts only with ``test_mode`` high. The interface defines no functional operation in scan test,
       where the clock gates are open, so the bench keeps ``test_mode`` low.
   * - ``eng_sequencer``: the ``rot_count`` load taken while no rotation is valid (control)
     - Proved to change no output on the RTL of b0bbd03. The sign-off's proof is undecided on the present
       RTL, and no run of the bench shows a difference at the ports. ``sequencer_rot_idle`` below proves
       that a load in every cycle without a valid rotation changes nothing that is read. If the mutant
       is read instead as a load in every ``S_SWAP`` cycle, also while a rotation is valid, the same kind of
       proof stayed undecided after 20 minutes with cut points (run by hand, not kept).
   * - ``eng_sequencer``: a row result taken during an abort (``queued_j``), ``OP_NONE`` decoded as
       ``OP_SQUARE`` for the lane issue, and the control mutants of ``swap_result`` (``latest_y``), the
       ``cap`` load and ``state == S_SWAP`` (``rot_a_im``)
     - The mutated term differs from the original in some cycles, but the value that it changes is not used
       then, and no port changed in any cycle. The extra lane issue of ``OP_NONE``, for example, travels with
       the tag of no operation, so nothing reads its product.
   * - ``eng_sequencer``: the control mutants of ``bulk_active[0]`` in ``lanes_free`` and of ``queued_bad``
     - Proved to change nothing (``sequencer_lanes`` and ``sequencer_queued`` below).
   * - ``eng_sequencer``: the row-result condition stuck at 1 in the load of ``queued_j`` (61acbe7)
     - ``queued_j`` then also takes ``row_j`` in every cycle in which an update job is busy and does not
       finish. A row update is selected only while no row is queued or in the lanes, so ``row_j`` holds
       still while a row is queued, and a load at any other time is overwritten before it is used.
       ``queued_j`` is read only with ``queued_valid`` set, or copied into ``update_j``, which is read only
       with ``update_valid`` set. ``sequencer_queued_j`` below proves both reads unchanged.
   * - ``eng_sequencer``: bit 0 of ``-Re c`` inverted where lane 0 would start ``Im v'`` of a rotated
       column (61acbe7)
     - Lane 0 never starts that product. Lanes 0 and 1 take background work only together, and every job
       has an even number of background outputs (8 or 4 for a rotation, 4, 6 or 8 for an update), so with
       four lanes lane 0 starts only rotation outputs 3, 5, 7 and 9 and never ``Im v'`` (outputs 6 and 10).
       ``sequencer_lane_pairs`` below proves it. Lane 1 does start those products. The same change on
       lane 1, in a copy of the sequencer run in the ``eng_core`` bench (not kept), fails ``rayleigh``,
       ``cap1``, ``format_limit`` and ``virus``, and the copy that inverts the bit on lane 0 passes every
       file. In 30,000 random tones (Rayleigh at scales of 30 to 20,000 LSB, log-uniform entries, small
       tones and shrunken diagonals, D and cap varied) lane 0 never started the product. With three lanes
       lane 2 starts alone and the property fails, so a three-lane build would need its own answer.
   * - ``eng_sequencer``: the ``recip_valid`` set for r11 stuck at 1, bit 0 of ``update_started + 1`` stuck
       at 1, and bit 4 of the ``update_value`` write (control)
     - The mutated term never differed from the original in any cycle that we ran. We have not proved that
       these terms cannot differ. For ``update_started`` a stronger property, at most one update job
       started in a cycle, fails on the sequencer alone: with free inputs lanes 2 and 3 start update jobs
       together 23 cycles after reset, and the mutant's description does not say which lane's count it
       sits in. For the other two we did not work out which assignment of the sequencer carries the mutant.

Proofs on the sequencer
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's own proof runs over the whole level and stays undecided for several sequencer mutants. We
prove smaller properties on ``eng_sequencer`` alone instead, with every input free, so they hold whatever
the rest of the engine does. Each proof (``tests/formal/NAME.sby``) reads the RTL with ``read_slang``,
makes the signals it needs ports with Yosys ``expose`` and asserts its property in a small wrapper
(``tests/formal/NAME.sv``). Every register starts at 0 and ``rst_n`` is free, so the states checked
include every state after a reset. The sequencer's own assertions are removed rather than assumed.
``sequencer_mu`` also cuts the wide data registers (``update_value``, ``rot_value``, the staged results, the
squares and the like) to free values with ``cutpoint``, which can only add behaviour, because without the
cuts it did not finish in 15 minutes. Since the reciprocal restore of 707cb48 it also cuts the reciprocal
bookkeeping (``recip_valid``, ``recip_need``, ``recip_flight``, ``recip_ignore`` and the restore's own
registers), since with the data cuts alone it ran past 40 minutes. ``sequencer_lane_pairs`` cuts the
restore's four registers (``recip_saved_y``, ``recip_saved_h``, ``recip_saved_norm``, ``recip_from_norm``),
without which it ran past 30 minutes. ABC's ``pdr`` decides each proof. By default sby runs it with its
anytime schedule, whose per-pass limits are in wall-clock time, so a proof's time depended on the machine's
load: ``sequencer_lane_pairs`` took 18 s to 2 minutes in CI runs, 28 s and 4.5 minutes in two runs on an
idle machine, and passed the 1,800 s limit in a CI run of 6c138e5, which failed on it. Every ``pdr`` proof
now passes ``-l``, which toggles that schedule off. The search is then the same on every run: three runs
of ``sequencer_lane_pairs`` printed the same frames and clause counts and proved it in 2.2 to 3.2 s of
``pdr`` time (16 s with the model's preparation), and ``sequencer_mu`` took 225 s. ``make formal`` runs them, and
sby returns 0 only for a proof, so a counterexample, an undecided result or the 1,800 s limit fails the
target.

For a register that a mutant loads differently, the wrapper keeps a copy loaded the mutant's way and
asserts that the copy equals the real register in every cycle in which the sequencer reads it. The reads
were found in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 44 10 28

   * - Proof
     - Property
     - Time
     - Bad input that fails it
   * - ``sequencer_lanes``
     - ``bulk_active[0]`` is never set without ``bulk_active[1]``, so the ``lanes_free`` mutant reads the
       same value
     - 15 s
     - ``bulk_active`` reset to 0001 (counterexample at step 2)
   * - ``sequencer_mu``
     - A copy of ``mu_a_im`` loaded in every cycle without a ``mu`` result equals ``mu_a_im`` whenever a row
       update is issued or a zero ``mu`` is taken for the test, its only reads
     - 4 min 45 s
     - ``mu_a_im`` loaded inverted (step 16); from ``mu_issue_a_re`` with the new cuts (step 15)
   * - ``sequencer_queued``
     - A row update goes straight to the update job only while no row update is queued
     - 14 s
     - The claim that no row update ever goes straight to the update job (step 19)
   * - ``sequencer_rot_idle``
     - A copy of ``rot_count`` loaded in every cycle without a valid rotation equals ``rot_count`` whenever
       a rotation is valid, the only time it is read
     - 15 s
     - ``rot_count`` loaded with ``norm_count + 1`` (step 21)
   * - ``sequencer_queued_j``
     - A copy of ``queued_j`` loaded with ``row_j`` in every cycle in which an update job is busy and does
       not finish equals ``queued_j`` whenever ``queued_valid`` is set. A copy of ``update_j`` that takes it
       where ``update_j`` takes ``queued_j`` equals ``update_j`` whenever ``update_valid`` is set.
     - 16 s
     - The first claim made for every cycle (step 21)
   * - ``sequencer_lane_pairs``
     - Lane 0 never starts the first product of rotation output 6 or 10 (``Im v'``), the only product that
       takes the inverted bit
     - 6 min 30 s
     - The same proof on a three-lane sequencer (step 35)
   * - ``sequencer_corner_b``
     - No mu and no old squares are ready in a cycle in which corner b is the first operation ready for
       open lanes, with the valid and tag stages of ``eng_rsqrt`` and ``eng_lovasz`` in the wrapper
       (bounded, 60 cycles)
     - 3 min 41 s
     - ``eng_rsqrt`` and ``eng_lovasz`` left free as in the other proofs (step 37)

The ``queued_bad`` mutant changes ``queued_bad`` only when a row update goes straight to the update job
(it clears the flag there, and a load of the new row's range flag would act at the same time). By
``sequencer_queued`` no row update is queued then, and ``queued_valid`` is set only together with a new
``queued_bad``. So a changed ``queued_bad`` reaches ``update_bad`` only in a cycle that also clears
``update_valid``, and ``update_bad`` is read only through ``update_complete``, which needs
``update_valid``. Both assignments that set ``update_valid`` again also write ``update_bad``. This last
step rests on reading the RTL, not on the proof.

The times come from one ``make formal`` on the RTL of 3990353 (6 minutes in all, beside a sign-off
mutation run on three cores), except those of ``sequencer_mu`` and ``sequencer_lane_pairs``, which come from
one ``make formal`` on db5c1d2 (741 s for the six proofs then kept, beside a 10-thread layout run). With
their new cuts, ``sequencer_mu`` still fails on a copy that loads ``mu_a_im`` from ``mu_issue_a_re``
(step 15), and ``sequencer_lane_pairs`` on the three-lane sequencer (``abc bmc3``, step 35). The bad inputs were copies of ``eng_sequencer.sv`` or of the
wrapper run through the same script. For ``sequencer_queued`` we found no short broken sequencer: with a
row already queued after reset and the row issue no longer waiting for it, no row update starts within
40 cycles, so the failing claim there also shows that a row update does reach the checked cycle.

``sequencer_corner_b`` differs from the others in two ways, and it does not answer mutant 23. Its wrapper
holds the valid and tag stages of ``eng_rsqrt`` (y 8 cycles and the root 10 cycles after a request) and of
``eng_lovasz`` (N 1 cycle and the decision 2 cycles after the start), and only their data stay free. With
those inputs free as well, the property fails at step 37, after a swap at k = 3 whose test decided early:
the update job of column 3 writes r13, for which the mu of the pair (1, 2) waits, in the cycle of corner b.
It is also a bounded check and not a proof. ABC's ``bmc3`` finds no failing trace within 60 cycles of a
start from zeros, which covers the first swaps of a tone but not a tone with a long queue of jobs. ``pdr``
did not decide the property, in 8 minutes as it stands and in 18 minutes with the data registers of
``sequencer_mu`` cut, and both runs were stopped. Its time comes from one run on the RTL of 356dad3, with
sby called as ``make formal`` calls it, beside a sign-off mutation run on two cores.

The proofs ``sequencer_queued_j`` and ``sequencer_lane_pairs`` answer the draw of 61acbe7. Their times come
from one run of each on that RTL, with sby called as ``make formal`` calls it, the two side by side. A copy
of ``eng_sequencer.sv`` whose row issue no longer waits for a queued row also fails ``sequencer_queued_j``
(step 48), which shows that the proof rests on that wait. ``pdr`` did not decide this copy or the three-lane
sequencer within 30 minutes, so both counterexamples were found with ``abc bmc3`` to a depth of 60.

Decisions taken where the documents are open
--------------------------------------------

* "At most two responses wait in the slave" is checked as at most two transfers taken and not yet answered.
* A value whose write response has been received before a slot's first beat must be used by that slot, and a
  value written after the first beat must not. Nothing is assumed about the cycles in between.
* ``det_last`` after a fill timeout must come no earlier than ``FILL_TIMEOUT`` cycles after the last beat taken.
  The gaps that must not close a slot are kept 10% below ``FILL_TIMEOUT``.
* ``STATUS`` is first compared with its reset value 20 cycles after reset, once the core is out of reset.
* Bench inputs are copied to the pins by one module-level process, because a pin written from a class method
  does not wake the design's combinational logic in Verilator.
* ``test_mode`` and ``scan_en`` stay low in every run. The interface defines functional operation only with
  them low, and in scan test the clock gates are open.

Running it
----------

Verilator builds the bench with ``--binary --timing`` and ``+define+FUNCTIONAL`` from the RTL files listed in
``design.json``, the bench and the kit's SRAM model (``RM_IHPSG13_1P_256x64_c2_bm_bist.v`` with
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``). Each run starts from the repository root, because the vectors are
read from ``tests/cases/``, for example with ``+test=rayleigh +period_ns=7.518``. The sign-off command runs the
same set from ``design.json``.
