Verification
============

The top-level testbench (``tb/flagtail_tb.sv``) checks ``flagtail`` at its ports against the reference model's
test vectors and against the rules of the interface. It was written from the specification and the interface
alone, without reading the RTL, and the design stands once in it as instance ``dut``. The checks added later
against mutation survivors were designed from the same documents. The RTL line that a survivor names was read
only to judge whether the ports can show it at all. Each run is selected with
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. The engine partition has no bench of its own and
is tested where it stands, as ``dut.u_eng0``.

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
       66,500 cycles.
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
       ``corner_delta255`` and the first eight ``virus`` tones as back-to-back slots with random backpressure.
       Every file is then sent again behind one, two and three leading tones, so each tone is reduced once by
       every engine (tone ``i`` of a slot goes to engine ``i mod 4``). Both status bits must occur, and the
       counters must match.
     - Findings 7, 11, 12, R2 and R3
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

Findings 8, 9 and 10 are covered by synthesis, IR and timing runs, and finding 13 by an assertion in the SRAM
wrapper, not by this bench.

Figures
-------

====================  ========  ===================================================================================
Figure                Run       Definition
====================  ========  ===================================================================================
cycles_per_tone       rayleigh  Cycles from the last beat of tone 256 to the last beat of the last tone at the
                                detector port, divided by the number of tones after tone 256 (target at most 44)
slot_cycles           rayleigh  Cycles from the first beat of the first 1,200-tone slot taken to its ``det_last``
                                beat taken, both included (at most 66,500)
virus_from_ns         virus     Start of the power window, 2,048 cycles after ``CTRL.STRESS`` is written
virus_to_ns           virus     End of the power window, 8,192 cycles later
virus_rin_fraction    virus     Fraction of window cycles with an R beat taken
virus_det_fraction    virus     Fraction of window cycles with a detector beat taken
bist_cycles           bist      Cycles from the ``BIST_START`` write to the status read that shows the end of BIST
cycles                all       Cycles of the run
====================  ========  ===================================================================================

The bank access fractions of the power workload are inside the design, where a bench may not look, so the
virus run does not measure them. They come from the switching activity of the virus window.

Mutation testing
----------------

The sign-off mutation check repeats every run on single-bit mutants of the RTL. The last full run caught 24 of
the 30 mutants of the general draw (26 are needed) and 17 of the 20 control mutants (14 are needed).

Both checks added for it were seen to fail on a bad design. With a carry of the engine 0 multiplier array
stuck at 0, a ``corner_delta255`` tone that passes on another engine in the plain slot fails in the slot
shifted by one, which sends it to engine 0. A copy of the BIST controller whose status flags ignore ``rst_n``
fails the new read in ``bist`` with ``STATUS`` 0x3A.

The survivors below change nothing that the interface lets a bench see, so we answer them with a reason
rather than a test. The engine named is the one that carries the mutant.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why the ports cannot show it
   * - ``eng_lovasz``: bit 17 of the biased imaginary part stuck at 1 in the ``mu`` overflow test (engine 1)
     - The shift ``s = 30 - h`` is at least 15 because ``h`` is at most 15, so the overflow mask clears every bit
       below ``s + 7``. Bit 17 is always masked.
   * - ``eng_sequencer``: ``abort_count`` bit 1 stuck at 0 in the Lovasz start (engine 1)
     - The count is nonzero only in the abort state, where no Lovasz test can start, so the term is redundant.
   * - ``eng_sequencer``: reservations after a failed test always set (engine 2)
     - Only the schedule of engine 2 changes, and every result stays bit-exact. In ``rayleigh`` the figures
       move from 41.90 to 41.91 cycles a tone and from 54,070 to 54,082 slot cycles, far inside the
       specification's limits, and a tighter bound would test the schedule rather than the specification.
   * - ``eng_boundary``: the BIST fail output register without reset (engine 3)
     - The register is loaded in every cycle from the sticky fail flags, which ``rst_n`` clears, so it is 0
       long before the reset ends. It would show only after a failing BIST, and no port can make a macro fail.
   * - ``reset_sync``: first stage without reset (engine 0)
     - Engine 0 leaves a later ``rst_n`` one ``clk`` cycle before the rest of the core. Nothing reaches an
       engine in that cycle.
   * - ``eng_banks``: bit 0 of the tone count of bank 0 stuck at 1 where an empty closed bank is skipped
       (engine 1)
     - A bank is closed without a whole tone only in stress mode, which may close it in mid-tone. After stress
       the interface requires ``rst_n`` and defines no output.
   * - ``eng_sequencer``: the ``mu_a_im`` load inverted (engine 1, control)
     - It differs only if a second ``mu`` is issued between one ``mu`` result and its row update. No vector
       does this on any engine, and we have not proved that none can.
   * - ``sram_256x64``: BIST memory enable stuck at 0 (engine 1, T bank 1, control)
     - The macro takes no BIST access and makes no compare. Only a faulty macro would show it.
   * - ``sram_256x64``: BIST write enable stuck at 1 (engine 3, T bank 1, control)
     - Every BIST read also writes the pattern that it expects, so a fault-free macro still passes.

Two survivors of the previous run (``coef_state`` bit 1 and a ``source_ready`` term of engine 2) left the
draw when the sequencer changed, and their replacements are caught, so the rise from 22 to 24 comes from the
draw and not from the new checks. The shifted slots and the virus tones did not catch any listed survivor.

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

Running it
----------

Verilator builds the bench with ``--binary --timing`` and ``+define+FUNCTIONAL`` from the RTL files listed in
``design.json``, the bench and the kit's SRAM model (``RM_IHPSG13_1P_256x64_c2_bm_bist.v`` with
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``). Each run starts from the repository root, because the vectors are
read from ``tests/cases/``, for example with ``+test=rayleigh +period_ns=7.518``. The sign-off command runs the
same set from ``design.json``.
