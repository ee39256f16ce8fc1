Engine reduction core
=====================

``eng_core`` reduces the tones of one engine partition. Bank control hands it a job (a closed bank of 1 to
64 tones), and the core loads each tone's four R words, runs the LLL loop and the final pass of the
specification's Arithmetic section on it, and writes the reduced R, the T rows and the status back through
the interface of the specification's Engine structure section. Its ports are exactly the ones listed
there. The only parameter is ``NUM_LANES`` (default 4, legal 3 to 6), and the defaults are the design.

The core is built from five modules, one per file in ``rtl/engine/``:

===============  ===================================================================================
Module           Contents
===============  ===================================================================================
eng_regfile      R and T of the current tone, the reciprocals of r11 to r33, the prefetch copy of
                 the next tone's four R words
eng_mularray     ``NUM_LANES`` real 16x16 signed multiply-accumulate lanes
eng_rsqrt        Reciprocal square root: normalization, seed table and two Newton steps, and the root
                 ``(f*y + 2^(13+h)) >> (14+h)`` that becomes the new diagonal entry of a swap
eng_lovasz       Lovasz compare, and the rounding and range check of mu
eng_sequencer    The LLL loop, the final pass, the reciprocal job, loading and write-back
===============  ===================================================================================

How the core works
------------------

Everything the core computes goes through the lanes, except the Newton steps, the root, and ``D*d^2`` of
the Lovasz test, which have their own multipliers. A lane takes two 16-bit operands in the cycle in which
it is issued and shows the product, or the running sum of several products, in its result register three
cycles later. The sequencer issues fixed lists of products, waits for the results, checks each one for
range, and only then writes the register file. Nothing is committed until every result of an update or a
rotation has been checked, so an update that overflows leaves R and T exactly as they were.

The sequencer steps through phases. A size reduction of the pair ``(i, j)`` is a ``MU`` phase followed by an
``UPDATE`` phase. A Lovasz test is a ``TEST`` phase. A swap is ``SWAP_WAIT``, ``COEF`` and ``ROTATE``. The loop
runs ``MU``, ``UPDATE`` and ``TEST`` for ``k = 2`` and goes on as the specification's loop says. The final pass
runs ``PAIR`` (choose the next pair) and then ``MU`` and ``UPDATE`` for each pair it takes. ``WRITE`` sends the
tone back.

T columns are never moved. The sequencer keeps a map from logical to physical T column and a swap just
exchanges two entries of the map. Rows above ``k-1`` of the two swapped R columns are exchanged in the same
cycle in which the rotated entries are written.

Phases and their latency
------------------------

The table gives the cycles that each phase occupies, counted from its first cycle to the first cycle of
the next phase. ``R`` is the number of issue rounds, and the lane count enters only through it.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Phase
     - What it does
     - 4 lanes
     - 3 lanes
   * - MU
     - issue Re and Im of ``r_ij * y_i`` on lanes 0 and 1, round mu (registered at the end)
     - 4
     - 4
   * - UPDATE
     - check mu in its first cycle (stop there if it is 0 or out of range), then ``R`` rounds of 2 cycles, lane delay, check and commit, ``2R + 5`` cycles with ``R = ceil((8 + 2i)/L)``
     - zero mu 1, i = 1 or 2: 11, i = 3: 13
     - zero mu 1, i = 1 or 2: 13, i = 3: 15
   * - TEST
     - squares of Re a, Im a, b and d, then N and ``D*d^2``, decision in the last cycle
     - 6
     - 7
   * - SWAP_WAIT
     - wait for ``rsqrt(N)``, started during the test, and issue ``a*y`` and ``b*y`` in the cycle in which y arrives
     - 7
     - 7
   * - COEF
     - add the rounding bias, shift
     - 4
     - 4
   * - ROTATE
     - ``R`` rounds of 3 cycles, lane delay, check and commit, ``3R + 5`` cycles with ``R = ceil((3 + 4(4-k))/L)``
     - k = 2: 14, k = 3: 11, k = 4: 8
     - k = 2: 17, k = 3: 14, k = 4: 8
   * - PAIR
     - pick the next pair of the final pass
     - 1
     - 1
   * - WRITE
     - R and T words 0 to 3 together, status with word 3
     - 4
     - 4
   * - FETCH
     - promote the prefetch copy
     - 1 when the copy is there
     - 1 when the copy is there

In the loop the squares of the coming test do not wait for the update. They are issued in the second
``MU`` cycle, from the values before the update. If mu then turns out to be 0, those values are the right
ones, the first ``UPDATE`` cycle serves as the fourth cycle of the test, and the decision follows two
cycles later. A step with a zero mu therefore takes 7 cycles from ``MU`` to the decision instead of 11. If
mu is not 0 the early squares are dropped and the test runs in full after the update.

A ``MU`` phase waits in its first cycle until the reciprocal held for ``r_ii`` is valid. Reciprocals are
computed by a job that runs beside the phases. The job squares diagonal entry ``n`` on the last lane in
its cycle ``n``, feeds the square to ``eng_rsqrt`` in cycle ``n+3``, and the reciprocal is usable from cycle
``n+12``. The job runs in three cases:

* When the next tone is already in the prefetch copy, it starts in the first ``WRITE`` cycle of the
  current tone and squares the next tone's r11 to r33 from the copy. The first ``MU`` of the next tone then
  waits 7 cycles after the promote.
* When the copy arrives late, it starts in the cycle after the promote, and the first ``MU`` waits 12
  cycles.
* After a swap at ``k`` up to 3, it starts in the cycle after the commit and computes the reciprocal of
  the new ``r(k,k)``. The new ``r(k-1,k-1)`` gets the swap's own ``rsqrt(N)`` in the commit cycle, as the
  specification's Arithmetic section requires, so the pair that follows a swap never waits.

The job uses only the last lane, and a ``MU`` only lanes 0 and 1, so they never meet. While the job holds
the last lane, the early squares of the test are left out.

Lane assignment of products
---------------------------

In ``UPDATE`` and ``ROTATE`` each output value is accumulated in one lane over 2 or 3 consecutive issues.
Output ``o`` goes to lane ``o mod L`` in round ``o div L``. Products that are to be subtracted are issued with
the operand ``a`` negated.

Size reduction outputs (``mu`` is complex, ``x`` is the entry of column ``i`` in the same row):

=======================  ===========================  ===========================
Output                   First issue (a, b)           Second issue (a, b)
=======================  ===========================  ===========================
0 to 7, T rows 1 to 4,   ``Re mu``, ``Re x``          ``-Im mu``, ``Im x``
real part at even o
same, imaginary part     ``Re mu``, ``Im x``          ``Im mu``, ``Re x``
8 onwards, R rows 1      as for T                     as for T
to ``i``
=======================  ===========================  ===========================

The new value is the old entry of column ``j`` minus the lane result. T parts must fit 8 bits and R parts
16 bits.

Rotation outputs, with ``u = r(k-1, m)`` and ``v = r(k, m)`` for the columns ``m`` after ``k``. The three
issues always carry ``Re c``, ``Im c`` and ``g`` as operand ``a``, in that order:

========  =========================  ===============================================================
Output    Value                      Operand ``b`` of the three issues
========  =========================  ===============================================================
0         new ``Re r(k-1,k)``         ``d``, 0, 0
1         new ``Im r(k-1,k)``         0, ``d`` (negated), 0
2         new ``r(k,k)``              0, 0, ``d``
3 + 4n    ``Re u'`` of column k+1+n   ``Re u``, ``Im u``, ``Re v``
4 + 4n    ``Im u'``                   ``Im u``, ``Re u`` (negated), ``Im v``
5 + 4n    ``Re v'``                   ``Re v`` (negated), ``Im v``, ``Re u``
6 + 4n    ``Im v'``                   ``Im v`` (negated), ``Re v`` (negated), ``Im u``
========  =========================  ===============================================================

Every rotation output is ``rnd14`` of the lane sum and must fit 16 bits, and so must the root from
``eng_rsqrt``. The test and the coefficients use lanes 0 to 2 for ``Re a``, ``Im a`` and ``b``. The square of
``d`` uses lane 3, or lane 2 one cycle later when there are three lanes.

Reciprocal square root
----------------------

``eng_rsqrt`` takes one operand per cycle. For an operand presented in cycle ``n`` it shows ``y``, ``h`` and
``f`` in cycle ``n+8`` and the root in cycle ``n+10``. A 3-bit tag travels with the operand. Tags 1 to 3
mark the reciprocals of r11 to r33. Every test sends its N with tag 0 or 4, alternately, because two tests
can follow each other more closely than the latency, and a swap takes only the result of the latest one.

The Newton steps are not computed with full-width multipliers. For every mantissa ``f`` the value
``q = (f*p) >> 16`` of a step lies close to 2^14, so we compute only its deviation ``q - 2^14``. Over every
``f`` from 2^14 to 2^16 the first deviation lies between -497 and 495 and the second between -12 and 1. The
first fits bits 26 to 16 of ``f*p``, and the second fits bits 20 to 16, so only the low bits of those
products are formed. The first step's ``p`` and the part of ``f*p`` that comes from the index bits of ``f``
depend on the seed index alone and are tabled. The new ``y`` is then ``y*(2^15 - deviation) >> 15``, a
multiplication by an 11-bit or a 5-bit number. After the first step ``y`` never exceeds 32757, so only the
second step needs the limit to 32767. The unit bench checks the module against the reference model for
every mantissa.

==========  ====================================================================
Stage       Work
==========  ====================================================================
0           zero check, shift ``h`` and normalized ``f``, first step's ``p``
1           seed and table part of ``f*p``, ``f[9:0]*p``, first deviation
2           first Newton step
3, 4        ``y*y`` in two halves, ``p = y*y >> 14``
5, 6        low bits of ``f*p`` in two halves, second deviation
7           second Newton step and the limit
8, 9        ``f*y`` in two halves, root
==========  ====================================================================

Loading and write-back
----------------------

Each tone's R words pass through the prefetch copy. At the start of a job the core reads tone 0 into it,
which costs about 8 cycles once per job. In the cycle in which a tone is promoted from the copy to the
working registers, the core starts reading the next tone of the job into the copy. Those four reads are
issued on consecutive cycles and land three cycles later, long before the current tone is finished, so
every tone after the first starts one cycle after the previous one is written back. Reads are held back
while the core writes, so ``r_rd_en`` and ``r_wr_en`` are never high in the same cycle.

``WRITE`` sends R word ``j`` and T word ``j`` together in its cycle ``j`` and the status with word 3. After the
last tone of the job ``job_done`` is pulsed in the cycle after the last write, so the status store always
holds the status first. The core samples ``job_valid`` again from the cycle after ``job_done``.

Stress mode
-----------

While ``stress`` is high every lane that is not issued in a cycle loads ``0xAAAA`` and ``0x5555`` as its two
operands, alternating with the inverted pair in the next cycle, and its result register keeps its value.
Each multiplier stage of ``eng_rsqrt`` loads the same patterns when the stage before it carries no operand.
The reduction results are the same as without stress.

The swap-rotate recurrence
--------------------------

The architecture allows 30 cycles from a Lovasz decision to swap to the next Lovasz decision on the updated
pair. The sequencer counts these cycles (``recurrence_cycles``) and an assertion (``recurrence_budget``)
fails when the count passes 30. The present schedule does not meet the limit. The worst case with four
lanes is a swap at ``k = 2`` followed by a nonzero mu, counted from the decision (cycle 0):

======================================================  ======  ==========
Step                                                    Cycles  Ends in
======================================================  ======  ==========
wait for ``rsqrt(N)``, coefficient products issued        7       7
bias and shift of the coefficients                      4       11
rotation and its commit (``k = 2``)                      14      25
mu of the pair (1, 2)                                   4       29
update of column 2                                      11      40
squares, N, ``D*d^2`` and the compare                     6       46
======================================================  ======  ==========

With a zero mu after the swap the update takes 1 cycle and the loop closes in 36 cycles. With three lanes
the rotation, the update and the test take 3, 2 and 1 cycles more, which gives 52. The rsqrt wait is set
by the 8-cycle ``eng_rsqrt`` and the lane delay of 3 cycles, and both are fixed by timing. What would bring
the loop under 30 is to start ``MU`` of the next pair from the first rotation round (the new ``r(k-1,k)`` and
the held ``rsqrt(N)`` are known then) instead of after the commit, to overlap the reduction of the pair
``(k-2, k-1)`` with the rotation when ``k`` is 3 or 4 (it needs no rotated value), and to issue the squares
of the test from the update results as they leave the lanes.

Measured results
----------------

The unit bench ``tests/engine/eng_core_tb.sv`` plays the bank side. It serves ``r_rd_data`` in the third
cycle after ``r_rd_en`` from a bank loaded from a vector file, runs the file as jobs of 64 tones, and
compares every R word, T word and status with the expected ones. Cycles per tone are counted from the
first ``job_valid`` to the last ``job_done``, so the load of the first tone of each job and every write-back
are included. The runner builds the bench with Verilator and runs the named vector files, or all of
them. A case fails on any mismatch, on a read and a write in one cycle, and on any failure of the
recurrence assertion::

    tests/engine/run_core.sh -l 4 rayleigh
    tests/engine/run_core.sh -l 3 rayleigh
    tests/engine/run_core.sh -s rayleigh        # the same with stress high
    tests/engine/run_rsqrt.sh                   # eng_rsqrt against the model, every mantissa

=========================================  ============  ============  ============
Figure                                     4 lanes       3 lanes       Limit
=========================================  ============  ============  ============
Tones matching, all 11 vector files        2325 of 2325  2325 of 2325
Cycles per tone on ``rayleigh.hex``         269.9         299.8         168 and 210
Longest swap-rotate recurrence             46            52            30
=========================================  ============  ============  ============

The stress run gives the same words, and ``eng_rsqrt`` matches the model for all 49,152 mantissas with
and without stress. The throughput and the recurrence limits are not met, so every vector file with a
swap fails its case in the runner on the recurrence assertion even though all its words match.

Standalone synthesis
--------------------

We check the core alone with Yosys and OpenROAD before it goes into the partition. The check reads the six
files with ``read_slang``, removes the assertion (``chformal -remove``, or ``read_slang --ignore-assertions``
in a flow script), maps adders to a parallel-prefix structure (``+/choices/sklansky.v``), maps to the
slow corner (``slow_1p08V_125C``) with ``abc -D 6000``, and times the netlist at 7.518 ns with 225 ps of
uncertainty and 5% derating after ``repair_design`` and ``repair_timing``. Without the adder map Yosys
builds ripple carries, and the lane and rounding adders then set the worst paths.

=================  ==========  ==========
Module             Cells       Flip-flops
=================  ==========  ==========
eng_sequencer      10,778      973
eng_mularray       8,593       589
eng_rsqrt          7,406       496
eng_regfile        2,940       828
eng_lovasz         2,467       83
eng_core (flat)    30,745
=================  ==========  ==========

The module counts come from synthesizing each module alone, with four lanes. The worst setup slack of the
flat core is -0.07 ns (total -0.08 ns), at the overflow flag of the range checks and at stage 0 of
``eng_rsqrt``. It has no margin for the scan multiplexer (about 0.18 ns), and the core is about three
times the 10,000 to 11,000 cells planned for it.

