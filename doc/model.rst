Reference model
===============

The reference model is a bit-exact Python version of the specification's Arithmetic section. It takes a
tone's input R, the delta ``D`` and the swap cap, and returns the reduced R, the transform T, the status
bits and the number of swaps, exactly as the engine must produce them. It uses plain Python integers, so
there is no rounding anywhere except where the specification asks for it. NumPy is used only to draw the
Rayleigh channels.

The engine is debugged against the vectors in ``tests/cases/``, which the model writes, and against the
checks below, which every output tone of the model passes.

=========================  ==================================================================================
File                       Contents
=========================  ==================================================================================
``model/lll_model.py``     ``rsqrt``, ``recip``, size reduction, Lovasz test, swap and rotation, the loop and
                           final pass (``reduce_tone``), packing of R and T words, vector lines
``model/checks.py``        The output checks (Lovasz, size reduction, unimodular T, Gram matrix)
``model/channels.py``      Rayleigh tones and the input scale
``model/stats.py``         Exit rates and swap counts on Rayleigh tones
``model/cycle_model.py``   Cycles per tone of one engine at 3 to 6 lanes
``model/gen_vectors.py``   Writes ``tests/cases/*.hex`` and ``tests/cases/README.rst``
``tests/model/``           The model's own tests
=========================  ==================================================================================

Everything runs from the repository root with Python 3.11 and NumPy, and the tests also need pytest::

    python3 -m pytest tests/model          # about 35 s
    python3 -m model.gen_vectors           # rewrites tests/cases/, about 17 s
    python3 -m model.stats --tones 100000 --check
    python3 -m model.cycle_model

``reduce_tone`` also returns the list of operations it made (each size reduction with its outcome, each
test and each swap). The cycle model replays that list, and the vector generator uses it to find the place
of a format exit.

Input scale
-----------

A Rayleigh tone is the R factor of a 4x4 channel H with i.i.d. CN(0,1) entries, taken from NumPy's QR and
turned so that the diagonal is real and non-negative. Every component is multiplied by the scale and
rounded to the nearest integer. The generator is ``numpy.random.default_rng`` with the fixed seed
20261224, so the files come out the same on every run.

The scale is **4096 LSB per unit of channel amplitude**. A column norm of R is the norm of a column of H,
whose square follows a Gamma(4, 1) law with mean 4. A typical diagonal entry is therefore about 2 units
(8,192 LSB, 13 bits), and full scale is 8 units, which a column norm exceeds with a probability far below
1e-20. The largest input component in the 100,000 tones of the statistics below is 17,767 LSB. We keep
about one bit of headroom above the input because the loop itself lifts entries. A size reduction adds
``mu`` times column ``i`` to the rows above, and a rotation mixes two rows. The exit rates below show what a
larger scale costs.

==========  ============  ============  ====================
Scale       Cap exits     Format exits  Format status (any)
==========  ============  ============  ====================
4096        7             0             1
5120        6             7             9
6144        6             35            39
8192        4             326           383
==========  ============  ============  ====================

Each row is 100,000 tones from ``python3 -m model.stats --tones 100000 --seed 1 --scale N``.

Reciprocal square root error
----------------------------

``rsqrt`` depends on its operand only through the shift ``h`` and the mantissa ``f``, and ``x * 4^h`` lies in
``[f * 2^16, (f+1) * 2^16)``. Running every ``f`` from 2^14 to 2^16 therefore bounds the error for every
32-bit operand, truncation of ``f`` included. The largest relative error of ``y * 2^(h-30)`` against
``1/sqrt(x)`` is 6.59e-5, and that of ``recip(d)`` over every diagonal value from 1 to 32,767 is 6.39e-5.
The model states both as **7e-5** (``RSQRT_REL_ERROR`` and ``RECIP_REL_ERROR``), and
``tests/model/test_arith.py`` checks them exhaustively.

Note that the Newton step limits ``y`` to 32,767, so ``rsqrt(4^n)`` comes out just below the true value. For
example ``recip(64)`` is ``32767 * 2^-21``, and 160/64 rounds to ``mu = 2``, not 3.

Reciprocal held after a swap
----------------------------

After a swap the engine keeps ``rsqrt(N)`` as the reciprocal of the new ``r(k-1,k-1)``, which is ``sqrt(N)``
rounded to an integer ``n``. A quotient against it is off by up to ``0.5/n`` of its size, and the size is at
most 128.5 while ``mu`` is in range, so a pair reduced with such a reciprocal may be left up to 64.25 LSB
beyond ``r_ii/2``, plus the 2.29 LSB of the reciprocal itself. The model records which pairs were last
reduced with a held norm reciprocal (``norm_reciprocal_pairs``), and the size-reduction check allows
67 LSB for those and 2 LSB for every other pair. On Rayleigh channels ``n`` is thousands of LSB and the
difference is below one LSB. One tone of the 1,600 in ``rayleigh.hex`` comes out differently from a
``recip`` of the rounded diagonal.

Output checks
-------------

Every check returns a list of failures, and ``check_tone`` runs all of them on one tone. The model's tests
show each check failing on a corrupted tone.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Check
     - Rule
     - Seen to fail on
   * - Lovasz
     - ``D * d^2 <= 256 * N`` for k = 2 to 4, with ``N = 0`` passing, unless the cap or format status is set
     - An unreduced tone
   * - Size reduction
     - ``2 |x| <= r_ii + 4`` for the real and imaginary part ``x`` of every ``r_ij``, except pairs with
       ``r_ii = 0`` and pairs that the final pass skipped for the format limit
     - ``r12 = 503`` against ``r11 = 1000``
   * - Unimodular T
     - ``det(T)`` is 1, -1, i or -i, computed exactly in Gaussian integers
     - One T entry changed by 1
   * - Gram matrix
     - ``|R_out^H R_out - T^H R_in^H R_in T|`` within the bound below, entry by entry
     - One R part changed by 200, an all-zero output

Size-reduction tolerance
~~~~~~~~~~~~~~~~~~~~~~~~

Let ``x`` be a real or imaginary part of ``r_ij`` before the reduction. The model computes ``mu`` as
``x * y * 2^-s`` rounded to the nearest integer, and ``y * 2^-s`` is ``(1 + e) / r_ii`` with ``|e| <= 7e-5``.
So ``|x/r_ii * (1 + e) - mu| <= 1/2``, and the new part ``x - mu * r_ii`` is at most
``r_ii/2 + |x| * |e|`` in magnitude. With ``|x| <= 32768`` the tolerance is 2.29 LSB. Both sides are
integers or half-integers, so the rule is ``2 |x| <= r_ii + 4`` (a tolerance of 2 LSB).

A pair against a zero diagonal entry is never reduced, because its ``mu`` is 0, and the check leaves it out.

Gram matrix bound
~~~~~~~~~~~~~~~~~

Size reductions are exact integer column operations on R and T together, so without swaps the two Gram
matrices are equal and the check is exact. Each swap rounds. We compare the computed rotation with the
exact unitary matrix ``G`` that maps ``(a, b)`` to ``(sqrt(N), 0)``. The quantized coefficients differ from
``G`` by at most ``eta = 7e-5 + sqrt(6) * 2^-15 = 1.45e-4`` in 2-norm (the reciprocal error plus half an LSB
of 2^-14 on each of the six coefficient parts). The swap's error ``F`` lies in rows ``k-1`` and ``k``, and its
columns are bounded as follows:

* column ``k-1``: ``(7e-5 + 2^-14) * sqrt(N) + 1/2``, from the new diagonal,
* column ``k``: ``eta * d + sqrt(3)/2``, from three rounded parts,
* each column ``m > k``: ``eta * |(u, v)| + 1``, from four rounded parts.

Writing the rounded result as an exact rotation of a perturbed input gives
``R_out = Q^H (R_in + E) T`` with ``|E| <= e_G = sum over swaps of |F| * |T^-1|``, where ``T`` is the
transform right after that swap and both norms are Frobenius norms. T is unimodular, so ``T^-1`` is its
adjugate and the model computes it exactly. Entry ``(p, q)`` of the two Gram matrices then differs by at
most::

    e_G * (|R_in t_p| * |t_q| + |t_p| * |R_in t_q|) + e_G^2 * |t_p| * |t_q|

where ``t_p`` is column ``p`` of T. The model accumulates ``e_G`` as it reduces (``track_error=True``), so
the check needs the model's run of the input tone. Over the 100,000 tones of the statistics below, the
mean ``e_G`` of a tone with swaps is 27.9 LSB, and the largest difference seen is 17.1% of its bound.

Statistics on Rayleigh tones
----------------------------

The figures below come from ``python3 -m model.stats --tones 100000 --check``, which draws 100,000 tones
with the default seed, reduces them at ``D = 192`` and cap 16 (the reset values) and checks every one.
No tone fails a check. The run takes about seven minutes.

===========  =========  ========
Exit         Tones      Rate
===========  =========  ========
Normal       99,995     99.995%
Cap          4          0.004%
Format       1          0.001%
===========  =========  ========

One tone has the format status, the one that took the format exit. The mean is 3.656 swaps a tone and the
median 3. Of the 15 tones that make 16 swaps, 4 still fail a test afterwards and take the cap exit.

=======  ======  =======  ======  =======  ======
Swaps    Tones   Swaps    Tones   Swaps    Tones
=======  ======  =======  ======  =======  ======
0        5,299   6        8,346   12       138
1        9,782   7        4,431   13       58
2        15,810  8        2,410   14       25
3        19,536  9        1,140   15       13
4        17,805  10       584     16       15
5        14,323  11       285
=======  ======  =======  ======  =======  ======

The 1,600 tones of ``rayleigh.hex`` average 3.69 swaps, with no cap or format exit.

Cycle model
-----------

The cycle model estimates how many cycles one engine spends on a tone. It replays the model's list of
operations on a dependency schedule with the latencies of the engine budget in the specification, because
the engine's own schedule document does not exist yet. The multiplier array has ``NUM_LANES`` lanes, each
taking one real 16x16 product a cycle, and a product is usable three cycles after issue (issue and two
stages). The reciprocal square root is an 8-cycle pipeline with its own multipliers that accepts one
operand a cycle.

=================================  =========  ==========================================================
Operation                          Cycles     Products on the lanes
=================================  =========  ==========================================================
Reciprocal of a diagonal entry     3 + 8      1 square, then ``rsqrt``
``mu``                             4          2, then one cycle of rounding and range check
Update of row ``i``                3          2, which the test needs first
Rest of the update                 free       4 per row above ``i`` and 16 for T, in free lane slots
Squares of the test                3          3 (``Re a``, ``Im a``, ``b``)
Compare                            1          none, ``D * d^2`` is formed when ``d`` changes
Sequencing after a failed test     2          none
Norm reciprocal                    8          none
New ``r(k-1,k-1)``                 1          none, from the ``rsqrt`` unit's own multiplier
Givens coefficients                3          3
New ``r(k-1,k)`` and ``r(k,k)``    4          3, then rounding
Rotation of columns ``m > k``      free       12 per column, before anything reads them
=================================  =========  ==========================================================

Work that the next decision needs goes first, and the rest of an update or rotation fills lane slots
that the critical path leaves free. A step starts when the previous decision is made. The loading and
write-back of a tone are taken as hidden by the prefetch copy and the banks, so they cost nothing here.
When ``mu`` is 0 the update is not issued, since it would change nothing. The tones are the 1,600 of
``rayleigh.hex`` at ``D = 192`` and cap 16, with 3.69 swaps and 9.23 tests a tone.

.. list-table:: Mean cycles a tone of one engine
   :header-rows: 1

   * - Options of ``python3 -m model.cycle_model``
     - 3 lanes
     - 4 lanes
     - 5 lanes
     - 6 lanes
   * - none
     - 160.4
     - 156.4
     - 155.6
     - 154.3
   * - ``--root-cycles 2``
     - 164.8
     - 157.8
     - 157.1
     - 155.8
   * - ``--no-skip``
     - 173.9
     - 168.4
     - 167.4
     - 165.4
   * - ``--no-skip --root-cycles 2``
     - 178.5
     - 169.9
     - 168.9
     - 166.9
   * - Budget
     - 210
     - 168
     -
     -

Three lanes meet their budget of 210 cycles in every variant. Four lanes meet 168 with about 10 cycles to
spare when the update is skipped at ``mu = 0``, and miss it by a cycle or two when every update is issued.
The budget's own sum without any overlap (10 for the reciprocals, 11 a step, 15 more a swap and 14 for the
final pass) gives 180.9 cycles, so the engine reaches 168 only if the work after a swap overlaps the
rotation, as the specification's Engine section describes, and if it skips empty updates. More lanes help
little, because the critical path rarely issues more than three products in a cycle.

The longest swap-rotate recurrence, from a failed test to the next decision, is 15 cycles after a swap at
``k > 2`` and 28 cycles after a swap at ``k = 2`` (29 at three lanes with a two-cycle root), against the
specification's limit of 30. After a swap at ``k = 2`` the next step reduces the pair (1, 2) against the new
r11, whose held reciprocal is ``rsqrt(N)`` of the swap, so ``mu`` can start as soon as the new ``r(1,2)`` is
rotated. An earlier version of the arithmetic took ``recip`` of the rounded new diagonal there, which put a
square and a second ``rsqrt`` into the loop and gave 33 cycles.

Test vectors
------------

``python3 -m model.gen_vectors`` writes every file in ``tests/cases/`` and the table of files in
``tests/cases/README.rst``, and it runs ``check_tone`` on every tone first. ``tests/model/test_vectors.py``
fails if the stored files differ from what the generator writes now.

The power workload (``virus.hex``) rests on a property of the rounding at ``D = 255``. For some small 2x2
blocks on columns 1 and 2 (entries of 64 to 127 LSB), the rounding of the rotated entries leaves the pair
failing the test again right after the swap, so the loop swaps at ``k = 2`` until the cap. The generator
draws such blocks, keeps those that reach 63 swaps, and adds large random entries in rows 1 and 2 of
columns 3 and 4 (up to 90 times the smaller diagonal entry, so that the final pass stays within range) and
large r33, r44 and r34. Every swap rotates those two columns. All 256 tones reach the cap of 63 swaps
without the format status. Between consecutive swaps of a tone, a 16-bit operand of the rotation changes
8.0 of its bits on average, a figure that the generator writes into ``tests/cases/README.rst``.

Open points
-----------

* **Lovasz condition on a zero column.** The specification's output condition
  ``D * r(k-1,k-1)^2 <= 256 * (|r(k-1,k)|^2 + r(k,k)^2)`` fails for a zero column behind a non-zero one,
  which the loop lets pass because ``N = 0``. The checks apply the loop's rule and let ``N = 0`` pass.
* **Size reduction against a zero diagonal.** A pair ``(i, j)`` with ``r_ii = 0`` has ``mu = 0`` and is never
  reduced, so the specification's size-reduction condition cannot hold for it. The checks leave such pairs
  out.
* **Test after a swap uses the stored diagonal.** The test at ``k-1`` after a swap at ``k`` must square the
  stored new diagonal, not reuse the norm ``N``. In 24 of the 108 tones of ``lovasz_round.hex`` the two give
  different decisions.
* **Cycling at D near 256.** At ``D = 255`` the rounding can make the loop swap the same pair back and forth
  (see Test vectors), so only the cap ends such a tone. This is the intended use of the cap, but it means
  the loop does not end by itself for every input.
* **Both status bits.** A cap exit followed by an overflow in the final pass sets both bits (status 3).
  ``cap_format.hex`` covers this case.
* **The Gram bound needs the run.** The bound grows with each swap and with the norm of ``T^-1`` at that
  point, so a check from the output alone would have to re-run the model, as ``check_tone`` does.
