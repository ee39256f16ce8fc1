Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each
working concrete cases through it. Every finding below was shown with a failing case. The plan now carries
the fix, and the last column names the test or run that covers it. A second set of cases (R1 to R6) was
worked through the plan later and is kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Power virus with back-to-back swaps: a 64-tone bank takes over 5,000 cycles, so both streams would
       run at 6 to 19% of full rate and the IR maps would rest on less than the required workload.
     - Serious
     - The stress bit makes the dispatcher take a beat and the collector send a beat every cycle, and every
       idle SRAM performs a read.
     - ``+test=virus`` prints the stream fractions (1.0 and 1.0); the virus activity check
       (``doc/own_checks.rst``) measures every bank busy in 100% of the window
   * - 2
     - A one-cycle core event falls between two register-clock edges and is missed; a one-cycle register
       strobe is seen at two core edges and acts twice. Static timing passes both.
     - Serious
     - Only levels cross: counters and sticky flags live in the core domain, and each command toggles a flop
       on which the core acts once.
     - ``+test=axi`` issues commands at both phases of ``reg_clk``
   * - 3
     - At exactly 176 cycles per engine a 1,200-tone slot takes at least 54,515 cycles (45.4 a tone),
       because the first fill and the last short banks add to the mean.
     - Serious
     - Engine mean budgeted at 168 cycles (4 lanes) and 210 (3 lanes); ``cycles_per_tone`` is the steady-state
       rate after tone 256, and a whole slot is checked against 66,500 cycles.
     - Cycle model; ``+test=rayleigh``; three-lane throughput run
   * - 4
     - A registered ready input loses a beat on one low cycle and repeats one on low-then-high; a registered
       ``bready`` or ``rready`` gives two responses. A valid/ready link registered on both sides of the
       partition edge does the same.
     - Serious
     - Ready inputs drive the load enable of their output register directly, with a two-entry skid buffer;
       partition links use credits.
     - ``+test=backpressure``; the bench's no-loss, no-repeat checks
   * - 5
     - ``rst_n`` alone at beat 2 of a tone: beat 2 is taken as beat 0 and every later tone of the slot is
       built from halves of two tones.
     - Serious
     - After ``rst_n`` alone the dispatcher drops beats through the next ``rin_last``; the detector is reset
       with ``rst_n``.
     - ``+test=resets`` at each beat of a tone
   * - 6
     - ``reg_rst_n`` alone changes delta or cap asynchronously inside the dispatcher's capture window.
     - Serious
     - Registers read by the other domain are reset synchronously after their domain's synchronizer (see R6).
     - ``+test=resets``; the crossing-register reset check (``doc/own_checks.rst``)
   * - 7
     - A zero column: the Lovasz test fails against a zero norm and a rotation with ``c = s = 0`` erases two
       rows, while both conditions and unimodularity still pass.
     - Serious
     - A zero diagonal has reciprocal 0; a pair with a zero norm passes the test; the model checks the
       output's Gram matrix against the input's.
     - ``zero_column`` vectors in the model tests and ``+test=corners``
   * - 8
     - A lane read as a complex multiplier gives 16 real 16x16 multipliers, close to the whole partition's
       cell estimate.
     - Serious
     - A lane is one real 16x16 multiply-accumulate; the trial synthesis sets ``NUM_LANES`` and the outline.
     - First synthesis cell count by unit, in ``runs/``
   * - 9
     - With vertical partition TopMetal1 and horizontal top TopMetal2, north-south current runs in the
       partitions' own TopMetal1, which neither level's analysis counts (about 2.4% at 1.25 times virus
       power).
     - Serious
     - Top TopMetal2 north-south straps over the partitions' TopMetal1 straps, joined along their length;
       a stacked-drop script adds the levels.
     - Top and partition IR runs; stacked-drop script; IR maps (none run yet)
   * - 10
     - SRAM clock-to-output of 5.15 to 5.4 ns at the slow corner leaves about 1.5 ns, too little for a
       compare or the drain route in the read cycle.
     - Minor
     - Read data captured in a register beside each macro; nothing else in the read cycle.
     - Slow-corner timing of the macro read paths in every mode
   * - 11
     - The format-limit exit lets a tone leave meeting neither condition without reaching the cap.
     - Minor
     - Listed as a deviation; the model reports its rate on Rayleigh channels.
     - Model statistics; ``format_limit`` vectors
   * - 12
     - ``det_status`` has no storage, since the R and T words are full.
     - Minor
     - A 2-bit status store per tone and phase beside the banks.
     - ``+test=corners`` checks each status bit on the output
   * - 13
     - ``A_BIST_EN`` changing next to a stress read or a BIST write breaks the macro's datasheet rule.
     - Minor
     - The collar holds both memory enables low in the cycle before and after every change.
     - Assertion in the SRAM wrapper
   * - 14
     - BIST started after a slot's last tone while engines still reduce overwrites the remaining tones.
     - Minor
     - A start is refused while any bank, the dispatcher or the collector holds a tone.
     - ``+test=bist``
   * - 15
     - Cap 1 with a swap at k = 2 leaves three pairs unreduced.
     - Minor
     - The final pass covers every pair the loop left unreduced, whatever the exit.
     - ``cap0`` and ``cap1`` vectors
   * - 16
     - A lost ``rin_last`` followed by a pause strands the last tones of each engine, and the next slot joins
       the old banks.
     - Minor
     - ``FILL_TIMEOUT`` closes the open banks as if ``rin_last`` had come.
     - ``+test=timeout``
   * - R1
     - The fill timeout also ran under backpressure: with ``det_ready`` low for 1,100 cycles and
       ``rin_ready`` low, 1,000 cycles without a beat closed the banks and split a slot that the upstream
       unit never paused.
     - Serious
     - The idle count runs only while ``rin_ready`` is high, ``rin_valid`` is low and the dispatcher is between
       tones; a cycle with ``rin_ready`` low or a beat restarts it.
     - ``+test=timeout`` with a long ``det_ready`` low period
   * - R2
     - The overlapped Lovasz test after a swap used the unrounded norm. With delta 0.75, r11 = 20, r22 = 25,
       r23 = 3+2i, r33 = 17 and r44 = 100, the stored r22 becomes 17 and the tone leaves with
       300 > 289 on pair (1, 2) and no status bit.
     - Serious
     - Every Lovasz test uses the squares of the stored entries, the new diagonal included.
     - ``lovasz_round`` vectors and the model's Lovasz check
   * - R3
     - After the format exit the final pass recomputed the same ``mu = 200`` and applied it to R while T
       could not hold it, so R and T no longer belonged together; a normal exit could also overflow T in
       the final pass with no status.
     - Serious
     - The overflow rule holds in the final pass too: an update that would overflow any entry is skipped
       whole and sets the format status.
     - ``format_limit`` vectors, including final-pass overflows
   * - R4
     - In a swap step the lanes issue about 55 products in 26 to 28 cycles, so the virus left the multipliers
       idle about half the time.
     - Serious
     - In stress mode every idle lane and every idle reciprocal-square-root multiplier gets toggling
       operands each cycle, and the results are discarded.
     - ``+test=virus`` power run; the virus activity check (``doc/own_checks.rst``) finds every lane
       toggling in at least 99.9% of the window
   * - R5
     - After one BIST start the toggle and the core's copy are both 1. ``rst_n`` alone clears the copy, or
       ``reg_rst_n`` alone clears the toggle, and the core sees a change and starts BIST with no command.
     - Serious
     - While either domain is in reset, and in the first core cycle after both are out of it, the core copies
       the toggles without acting on them.
     - ``+test=resets`` after an odd number of commands
   * - R6
     - The synchronizer asserts its reset asynchronously, so a delta register with a synchronous reset from it
       can still change inside the core's capture window when ``reg_rst_n`` falls.
     - Serious
     - Registers read by the other domain take their reset from a second stage whose assertion also passes
       two flops; the minimum reset lengths include it.
     - ``+test=resets``; the crossing-register reset check (``doc/own_checks.rst``) finds 217 flops in
       14 registers, none with an asynchronous reset
