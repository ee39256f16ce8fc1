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
eng_mularray     ``NUM_LANES`` real 16x16 signed multiply-accumulate lanes, with a split mode for T
eng_rsqrt        Reciprocal square root: normalization, seed table and two Newton steps, and the root
                 ``(f*y + 2^(13+h)) >> (14+h)`` that becomes the new diagonal entry of a swap
eng_lovasz       Lovasz compare, and the rounding and range check of mu
eng_sequencer    The LLL loop, the final pass, the background jobs, reciprocals, loading and write-back
===============  ===================================================================================

How the core works
------------------

Everything the core computes goes through the lanes, except the Newton steps, the root, and ``D*d^2`` of
the Lovasz test, which have their own multipliers. A lane takes two 16-bit operands in the cycle in which
it is issued and shows the product, or the running sum of several products, in its result register three
cycles later.

We split the work of a step into two kinds. Lanes 0 and 1 carry the products that the next Lovasz decision
waits for: the two products of mu, the update of row ``i`` of the pair (``r_ij`` minus mu times the real
``r_ii``, so two products), the squares of the updated entry, the Givens coefficients and the three
rotated entries ``r(k-1,k)`` and ``r(k,k)``. Everything else of an update or a rotation (the rows above
``i``, the T rows, and the rotation of the columns after ``k``) is a background job. A background job
hands its outputs to whichever lane is free, lanes 2 and up at any time and lanes 0 and 1 when no
decision-path product is due in the next three cycles.

Jobs get a sequence number when they are made and commit in that order, each only when every one of its
results, the decision-path ones included, has passed its range check. The loop does not wait for a
commit. It runs ahead on values that are not committed yet (a rotated ``r(k-1,k)``, the swap's root and
its ``rsqrt(N)``, an entry that an open update job has already computed), and if a job overflows when it
reaches the head of the order, everything after it is dropped. The loop then ends with the format status,
as the specification's loop requires, and the result is the same as the reference model's.

T columns are never moved. The sequencer keeps a map from logical to physical T column, and a swap just
exchanges two of its entries. The rows above ``k-1`` of the two swapped R columns are exchanged in one
register-file write as soon as every older update has committed, and the rest of the swap is written when
the rotation commits. A mu that needs an exchanged entry before that reads it from its old place.

Decision-path products
----------------------

The table gives when each product on lanes 0 and 1 can be issued and when its result is used. Cycle
``c`` is the issue cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Product
     - Issued when
     - Result
   * - mu
     - the reciprocal of ``r_ii`` and ``r_ij`` are known
     - rounded and registered in ``c+4``
   * - squares of the old entry
     - the cycle after a loop mu
     - used by the test when mu is 0
   * - update of row ``i``
     - mu is registered and not 0, or in the decision cycle when the next pair's mu is already there
     - new ``r_ij`` in ``c+3``
   * - test squares
     - in ``c+3`` of the row update, straight from the lane result
     - Lovasz start in ``c+3``, decision in ``c+5``
   * - coefficients ``Re c``, ``Im c``
     - the cycle in which ``y`` of the swap's N leaves ``eng_rsqrt`` (decision + 7)
     - registered in ``c+4``
   * - coefficient ``g``
     - the cycle after
     - registered in ``c+4``
   * - rotated ``r(k-1,k)``
     - the coefficients are registered
     - registered in ``c+4``
   * - rotated ``r(k,k)``
     - ``g`` is registered
     - registered in ``c+4``
   * - diagonal squares
     - on lane 1 when it is free, whenever a diagonal entry changes
     - held for the test, with ``D*d^2`` formed as the square arrives, and fed to ``eng_rsqrt`` for a
       reciprocal

The next pair's mu is issued while the test of the current pair is still running, so after a pass the
row update can go out in the decision cycle. A step with a nonzero mu then takes 8 cycles from row update
to row update. With a zero mu the test starts in the cycle in which mu is registered and decides two
cycles later. If the test fails, the early mu is dropped.

The Lovasz compare gets the squares of ``a`` and ``b`` with its start and registers N one cycle later.
We form N twice, from the lane results and from the held squares, and choose between the two registers
afterwards, because the choice of squares is settled too late to go in front of the adder. The left side
``D*d^2`` is not formed in the test at all. When a diagonal square arrives, the sequencer multiplies it by
``D`` in two halves (split at bit 15 of ``d^2``) and keeps both products beside the square, so the test
only adds the halves and compares. ``D`` changes only at the start of a job, when no square is in
flight.

Reciprocals are computed beside the loop. Every diagonal square that is made is sent to ``eng_rsqrt``
when no test N is being sent, with tags 1 to 3. Each test sends its N with tags 4 to 7 in turn, because
tests can follow each other more closely than the latency of ``eng_rsqrt``. A reciprocal whose diagonal
entry has been replaced by a later swap before it arrives is dropped. The final pass reduces with the
reciprocals that the loop left. If an overflow drops a swap at ``k`` = 2 or 3 that the loop had already
started, the abort writes back the reciprocal of ``r(k,k)`` that the sequencer saved as that swap started,
provided it was the ``rsqrt(N)`` of the swap at ``k+1`` before it, and otherwise computes it again from the
stored entry. The reciprocals of the next tone are computed from the prefetch copy as soon as the final
pass has issued its last mu, and the next tone is promoted in the last write-back cycle of the one before it.

The issue logic of lanes 0 and 1 is arranged for the slow corner. Every operation has a one-hot select,
and the readiness of a mu is formed for the step's own pair and for the pair after a pass side by side.
``mu_ready`` still settles last, and the issue bit of a lane loads every operand register of that lane in
``eng_mularray``. The operands and issue bits of lanes 0 and 1 are therefore formed for both values of
``mu_ready`` and chosen by it in the last stage. The background assignment is formed in the same way for
both outcomes of the decision whether lanes 0 and 1 take background work, and the outputs each job has
left are kept in registers beside the outputs assigned. The range checks of row updates and background
results compare the high half of the lane sum with a short subtraction instead of forming the full
difference. The sum of ``D*d^2``, the increments that round the coefficients and the rotation outputs,
and the subtractions of background results, which are split into bytes, keep their carry logic through
logic mapping. The first pending reciprocal request is held as a one-hot register for the operand choice
of ``eng_rsqrt``. None of this changes the sequencer's ports in any cycle.

Background jobs
---------------

An update job has the R rows above ``i`` (from row ``i-1`` upwards, because the next mu reads row ``i-1``)
and the four T rows. A T row takes one lane in split mode. The lane then treats the two bytes of operand
``b`` as separate signed factors and sums their products into the two 16-bit halves of its result with no
carry between them. The first issue is ``Re mu`` times ``(Im t, Re t)`` and the second ``Im mu`` times
``(Re t, Im t)`` with the low half subtracted, which gives ``Re`` of ``mu*t`` in the low half and ``Im``
in the high half. Every sum fits 16 bits because mu and T parts lie in [-128, 127].

A rotation job has the four outputs of each column after ``k``. Each output is accumulated in one lane over
three issues that always carry ``Re c``, ``Im c`` and ``g`` as operand ``a``:

========  =========================  ===============================================================
Output    Value                      Operand ``b`` of the three issues
========  =========================  ===============================================================
0         ``Re u'``                  ``Re u``, ``Im u``, ``Re v``
1         ``Im u'``                  ``Im u``, ``Re u`` (negated), ``Im v``
2         ``Re v'``                  ``Re v`` (negated), ``Im v``, ``Re u``
3         ``Im v'``                  ``Im v`` (negated), ``Re v`` (negated), ``Im u``
========  =========================  ===============================================================

Here ``u = r(k-1,m)`` and ``v = r(k,m)``. A product marked negated is issued with its coefficient negated,
and the R rows of an update job issue ``Im mu`` negated in the same way. The sequencer takes these
negated operands from the coefficient and mu registers ahead of the operand choice, so a lane has no
adder on its inputs. Only the split mode of a T row still subtracts inside the lane, in the partial
products of its low half (see Multiplier lanes). Every rotation output is ``rnd14`` of the lane sum and
must fit 16 bits, and so must the root. After a swap at ``k`` = 3 or 4 the rotation takes lanes 0 and 1
ahead of the next step, because a swap at ``k-1`` would have to wait for it and the next step has time to
spare. A second swap waits until the first rotation has committed, since it reads rows that the first
one writes.

The swap-rotate recurrence
--------------------------

The architecture allows 30 cycles from a Lovasz decision to swap to the next Lovasz decision on the updated
pair. The sequencer counts these cycles (``recurrence_cycles``) and an assertion (``recurrence_budget``)
fails when the count passes 30. The longest case is a swap at ``k = 2`` followed by a nonzero mu, counted
from the decision (cycle 0):

======  ===================================================================
Cycle   Step
======  ===================================================================
0       decision to swap (``rsqrt(N)`` was started with N in cycle -1)
7       ``y`` arrives, ``Re c`` and ``Im c`` products issued
8       ``g`` product issued
9       root of the swap, the new ``r11``
11      coefficients registered, rotated ``r12`` products issued
12      rotated ``r22`` product issued
15      rotated ``r12`` registered, mu of the pair (1, 2) issued with ``rsqrt(N)``
19      mu registered, row update issued
22      new ``r12`` out of the lanes, test squares issued
25      Lovasz start (``r11^2`` and the new ``r22^2`` made on lane 1 before)
27      decision
======  ===================================================================

With a zero mu the decision comes in cycle 21. After a swap at ``k`` = 3 or 4 the next pair needs no rotated
value and decides in about 15 cycles. With three lanes the same chain holds, and the longest count of 29
comes from a swap that waits for the previous rotation to commit.

Loading and write-back
----------------------

Each tone's R words pass through the prefetch copy. At the start of a job the core reads tone 0 into it,
which costs about 8 cycles once per job. In the cycle in which a tone is promoted, the core starts reading
the next tone of the job into the copy. Reads are held back while the core writes, so ``r_rd_en`` and
``r_wr_en`` are never high in the same cycle. The write-back sends R word ``j`` and T word ``j`` together in
its cycle ``j`` and the status with word 3, once every job of the tone has committed. After the last tone of
the job ``job_done`` is pulsed in the cycle after the last write.

Multiplier lanes
----------------

A lane of ``eng_mularray`` has three register stages. The first stage builds the 16 partial products of
``a*b`` as rows and reduces them with six levels of 3:2 adders to a carry-save pair, which is registered
as the product. The sum stage reduces the pair and the base (the lane's previous sum, or 0) to two words
and adds them in a 32-bit adder built from 4-bit groups with a Kogge-Stone tree over the groups.

=============================================  ====  ================================================
Register                                       Bits  Contents
=============================================  ====  ================================================
``a_in``, ``b_in``                             16    Operands, or the stress pattern on an idle lane
``valid_in``, ``split_in``, ``negate_low_in``  1     Flags of the issued product
``accumulate_in``                              1     The next sum starts from the current one
``product_sum``, ``product_carry``             32    The product as a carry-save pair
``valid_mid``, ``split_mid``                   1     Flags of the product in the sum stage
``base``                                       32    The sum to which the next product is added
``sum``                                        32    The result, sign-extended to 34 bits at the port
=============================================  ====  ================================================

We keep the product in carry-save form because a full carry-propagate adder at the end of the first
stage did not fit the period at the slow corner. The sum stage already had a 3:2 step in front of its
adder, so taking a pair instead of the two aligned half products costs it nothing. Signs are handled
without sign extension. Some bits of each row are inverted and one constant row corrects the sum, so
every row is 16 bits wide. In split mode the rows of the high byte move up by 8 bits, the rows of
the low byte are cut at bit 15, and every carry out of bit 15 is dropped, both in the tree and in the
sum stage. The subtracted low half is formed as ``(~a)*b + b``, which equals ``-a*b``. The ``b`` term
goes in the constant row, so the sum stage needs no carry-in. Note that ABC maps a long adder as a ripple
when its own delay estimate still fits, so the group signals of the sum stage are kept through logic
mapping.

Stress mode
-----------

While ``stress`` is high every lane that is not issued in a cycle loads ``0xAAAA`` and ``0x5555`` as its two
operands, alternating with the inverted pair in the next cycle, and its result register keeps its value.
Each multiplier stage of ``eng_rsqrt`` loads the same patterns when the stage before it carries no operand.
The reduction results are the same as without stress.

Reciprocal square root
----------------------

``eng_rsqrt`` takes one operand per cycle. For an operand presented in cycle ``n`` it shows ``y``, ``h`` and
``f`` in cycle ``n+8`` and the root in cycle ``n+10``. A 3-bit tag travels with the operand.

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

The arithmetic is written out in the RTL, so that logic mapping keeps its depth. Every product, both
Newton steps and the root's sum are a carry-save tree of their rows followed by a two-input adder with a
parallel-prefix carry tree, and each node of a carry tree carries the ``keep`` attribute. Left to itself,
ABC rebuilt these adders as ripple carries, because in its own delay model they still met its target, and
stages 2 and 7 came out close to the period at the slow corner. The first deviation and both Newton steps
take Kogge-Stone trees. The other sums have time to spare and take Sklansky trees, which need fewer cells.
In stage 0 the leading pair is found as a one-hot vector, and the mantissa, the shift and the square are
chosen from the 16 places through and-or trees, with the groups of four pairs and the one-hot vector kept
for the same reason. The registers ``seed1``, ``y2``, ``y6`` and the root halves also carry ``keep``, so
that they keep their own names in the netlist. The registers are those of the version with plain
operators, except for the low byte of ``f*y[7:0]``, which never reaches the root and is no longer
registered, and every output is the same in every cycle.

The request from ``eng_lovasz`` starts at a register. N is chosen from its three sums ahead of the
register, and the Lovasz test takes ``left_side > N*2^8`` as the carry out of ``left_side + ~(N*2^8)``, so
that the test does not wait for the sum of the two halves of ``D*d^2``.

Measured results
----------------

The unit bench ``tests/engine/eng_core_tb.sv`` plays the bank side. It serves ``r_rd_data`` in the third
cycle after ``r_rd_en`` from a bank loaded from a vector file, runs the file as jobs of 64 tones, and
compares every R word, T word and status with the expected ones. Cycles per tone are counted from the
first ``job_valid`` to the last ``job_done``, so the load of the first tone of each job and every write-back
are included. A case fails on any mismatch, on a read and a write in one cycle, and on any failure of the
recurrence assertion::

    tests/engine/run_core.sh -l 4 rayleigh
    tests/engine/run_core.sh -l 3 rayleigh
    tests/engine/run_core.sh -s rayleigh        # the same with stress high
    tests/engine/run_core.sh -l 3 some/file.hex # a vector file given by its path
    tests/engine/run_rsqrt.sh                   # eng_rsqrt against the model, every mantissa

=========================================  ============  ============  ============
Figure                                     4 lanes       3 lanes       Limit
=========================================  ============  ============  ============
Tones matching, all 11 vector files        2325 of 2325  2325 of 2325
Cycles per tone on ``rayleigh.hex``         169.9         183.3         168 and 210
Longest swap-rotate recurrence             27            29            30
=========================================  ============  ============  ============

The stress runs give the same words. Because ``D*d^2`` is formed ahead of the test with the job's ``D``, we
also ran a file made of job-sized pieces with different ``D`` (tones 1 to 64 of ``virus.hex``, 1 to 64 of
``rayleigh.hex``, 65 to 128 of ``virus.hex`` and all of ``corner_delta0.hex``, so ``D`` goes from 255 to
192, 255 and 0). All 204 tones match at four and three lanes. The file is not kept in ``tests/cases/``,
since the model does not write it. Four lanes miss the throughput budget by about 2 cycles a tone. The rest
of that time is spent waiting for the background jobs of the final pass before write-back (about 8 cycles a
tone) and for a rotation before the next swap (about 2 cycles a swap).

Standalone synthesis
--------------------

We check the core alone with Yosys and OpenROAD before it goes into the partition. The check reads the six
files with ``read_slang``, removes the assertion (``chformal -remove``), maps adders to a parallel-prefix
structure (``+/choices/sklansky.v``), maps to the slow corner (``slow_1p08V_125C``) with ``abc -D 6000``,
and times the flat netlist at 7.518 ns with 225 ps of uncertainty and 5% derating after ``repair_design``
and ``repair_timing``.

=========================================  ============  ============  ============
Figure                                     Before        Now           Target
=========================================  ============  ============  ============
Cells of the flat core, four lanes         40,815        41,066        about 30,700 or fewer
Worst setup slack                          -0.97 ns      -0.25 ns      +0.2 ns
Total negative slack                       -9.22 ns      -0.72 ns      0
=========================================  ============  ============  ============

The timing is still not closed. In the version before, the worst endpoints were the operand registers of
lanes 0 and 1, whose path ran through the choice of the decision-path product and then through a 16-bit
negation inside the lane, and the norm and ``D*d^2`` registers of ``eng_lovasz``. We made three changes,
and the core stayed bit-exact after each of them:

==============================================================  ==========  ==========
Change                                                          WNS         TNS
==============================================================  ==========  ==========
None                                                            -0.97 ns    -9.22 ns
Negated operands ahead of the choice, ``D*d^2`` in one product  -1.13 ns    -11.65 ns
Norm and left side without enable, ``D*d^2`` in two halves      -0.26 ns    -0.46 ns
N from lane squares and from held squares in parallel           -0.25 ns    -0.72 ns
==============================================================  ==========  ==========

The first change cleared the lane operands, which now meet with about 0.02 ns after ``repair_timing``, but
it moved the 8x30 product of ``D*d^2`` behind the lane result, where it missed by 0.85 ns, and the norm
path, a three-input sum behind the choice of squares, missed by 1.13 ns. Splitting the product in two halves
of 8x15 bits brought the ``D*d^2`` registers to +0.13 ns. In the same run the norm, now loaded in every
cycle and summed through a carry-save stage and a written-out prefix adder, came to -0.26 ns. The third
change took the choice of squares off the lane-square path, but it did not improve the worst slack.

The worst paths now are:

==========================  ============  ===========================================================
Endpoint                    Slack         Path
==========================  ============  ===========================================================
``u_rsqrt.y2[15]``          -0.25 ns      Stage 2 of ``eng_rsqrt``, the first Newton step (16x11
                                          product subtracted from ``seed * 2^15``)
``u_lovasz.held_norm[31]``  -0.21 ns      Held squares and ``b^2`` chosen by ``k``, three-input sum
``u_lovasz.lane_norm[31]``  -0.19 ns      Lane squares and ``b^2``, three-input sum
==========================  ============  ===========================================================

Note that ``abc -D 6000`` builds the carry chain of each of these sums as a ripple of 25 to 30 gates (about
6 ns), because in its own delay model the path still fits 6 ns. Writing the norm adder out as a
parallel-prefix tree did not change that. Keeping the held squares as one sum, so that the held norm is a
two-input sum, gave -0.32 ns (the lane norm) and -0.20 ns (the held norm) in a trial run, so we did not keep
it. The loop and the cycle counts are the same as before (27 and 29 cycles, 169.9 and 183.3 cycles a tone).
Cells were counted on the flat core only, so there is no count by module for this version.

Later, on the partition floorplan with the full-height SRAM column, ABC at its 4.5 ns target still mapped
each norm sum as one cone about 30 cells deep, and the three norm registers missed by 0.91 ns at
placement (place-7 in ``runs/``). The carry-save step and each of the five Kogge-Stone levels of every
sum are now signals of their own with the ``keep`` attribute, which ABC must keep as cone boundaries.
Unplaced and without wires, the path from the column index to ``held_norm[31]`` fell from 6.47 to
3.65 ns, for 1,007 more cells in the partition (47,059 at synthesis). The core stayed bit-exact on every
vector file with the same cycle counts (``tests/engine/run_core.sh``: 169.88 cycles a tone on the
Rayleigh file, recurrence at most 27 cycles).
