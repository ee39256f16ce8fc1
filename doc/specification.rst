flagtail specification
======================

flagtail is the lattice-reduction preprocessor of a 4x4 LTE small-cell receiver. For every tone it takes
the upper-triangular channel factor R from the QR unit, runs complex LLL on it, and hands the reduced R and
the unimodular transform T to the detector, so that ``R_out = Q^H R_in T`` for some unitary Q. The block is
built on IHP SG13G2 for 133 MHz as a top level (``flagtail``) holding four copies of one hardened engine
partition (``lll_engine``). Ports and registers are in ``doc/interface.rst``.

Data flow
---------

A tone is 16 components of 16 bits: the four real diagonal entries of R and its six complex entries above
the diagonal. It arrives as four 64-bit beats. Within a slot the dispatcher sends tone ``i`` to engine
``i mod 4``, counting from 0 at the first tone of each slot. Each engine writes its tones into the fill bank
of its R ping-pong pair, tone ``t`` of a bank at words ``4t`` to ``4t+3``. A fill bank closes at the slot's
last tone (``rin_last``) or on a fill timeout. The end of a slot closes the fill bank of every engine, so a
bank never holds tones of two slots. A fill bank that reaches 64 tones closes with the next accepted beat,
in a cycle with ``rin_ready`` low, at the slot's end or on a fill timeout. We keep it open until then so
that a fill timeout can still mark the slot's last tone. For example, take a slot of 256 tones at full rate
without ``rin_last`` and no input after it. With ``FILL_TIMEOUT`` at 0, tones 0 to 2 leave, and tone 3 and
every later tone wait for the next beat. With ``FILL_TIMEOUT`` at 1,000 they leave after the 1,000 idle
cycles, with ``det_last`` on tone 255.

An engine reduces the tones of a closed bank one after another. It reads a tone's four R words into its
register file, reduces it, writes the reduced R back in place and writes T into the T bank of the same
phase. When the bank is done the engine turns to its other bank, and the collector drains the finished one.
Output beat ``j`` of a tone is ``{T word j, R word j}``, read from the R and T banks of one phase in the same
cycle. The collector takes tones from the engines in dispatch order, so tones leave in the order in which
they came. A bank is filled again only after it has been drained.

Every tone is reduced with the delta and swap cap sampled at the first beat of its slot. Each finished tone
has two status bits, kept in a small status store beside the banks and sent on ``det_status``.

Data formats
------------

R components are 16-bit two's complement integers in units of one LSB. The diagonal entries are real and
must not be negative at the input; entries below the diagonal are zero and are not sent. T entries are
complex with 8-bit two's complement real and imaginary parts.

=======  ====================================================================
R word   Components 0 to 3 (component ``c`` in bits ``16c+15:16c``)
=======  ====================================================================
0        r11, r22, r33, r44
1        Re r12, Im r12, Re r13, Im r13
2        Re r14, Im r14, Re r23, Im r23
3        Re r24, Im r24, Re r34, Im r34
=======  ====================================================================

T word ``j`` is row ``j+1`` of T. Entry ``t(j+1, m+1)`` is in bits ``16m+15:16m``, with the real part in the
low byte and the imaginary part in the high byte.

The Lovasz delta is ``D/256`` with ``D`` the 8-bit ``DELTA`` register (0.75 after reset). The swap cap is the
6-bit ``SWAP_CAP`` register.

Arithmetic
----------

The engine and the reference model compute exactly the operations below, so their results agree bit for
bit. ``>>>`` is an arithmetic shift right (floor), and ``rnd14(P)`` is ``(P + 2^13) >>> 14``. A product of
two integers is exact.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(x)`` takes an unsigned 32-bit ``x`` and returns a 16-bit mantissa ``y`` and a shift ``h`` with
``1/sqrt(x)`` close to ``y * 2^(h-30)``.

1. If ``x`` is 0, the result is ``y = 0``, ``h = 0``.
2. ``h`` is the largest integer from 0 to 15 with ``x * 4^h < 2^32``. Let ``f = (x * 4^h) >> 16``, which lies in
   [2^14, 2^16).
3. The seed is ``y = SEED[f >> 10]``, where ``SEED[i] = floor(2^14 / sqrt((i + 0.5) / 64) + 0.5)`` for ``i`` from
   16 to 63.
4. Two Newton steps follow, each computing ``p = (y * y) >> 14``, ``q = (f * p) >> 16``,
   ``y = (y * (49152 - q)) >>> 15``, and then limiting ``y`` to at most 32767.

In the engine this is a pipeline of at most eight cycles with its own multipliers.

Reciprocal of a diagonal entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``recip(d) = rsqrt(d * d)``. The engine holds a reciprocal for each of r11, r22 and r33, and every size
reduction against ``r_ii`` uses the one held for it. When a tone is loaded, each is ``recip`` of its entry.
After a swap at ``k`` the reciprocal held for the new ``r(k-1,k-1)`` is ``rsqrt(N)`` of the swap itself, so the
next size reduction need not wait for a second reciprocal square root, and the one held for the new
``r(k,k)`` (for ``k`` up to 3) is ``recip`` of its new value. A zero diagonal entry has the reciprocal ``y = 0``,
so every ``mu`` against it is 0.

Note that ``rsqrt(N)`` stands for ``1/sqrt(N)``, while the stored diagonal is ``sqrt(N)`` rounded to an integer
``n``. A quotient against it is therefore off by up to ``0.5/n`` of its value, which is at most 64 LSB while
``mu`` is in range and far less on real channels. The model states the resulting size-reduction tolerance.

Size reduction of a pair
~~~~~~~~~~~~~~~~~~~~~~~~

Size reduction of the pair ``(i, j)``, with ``i < j``, subtracts ``mu`` times column ``i`` from column ``j``.
With ``(y, h) = recip(r_ii)`` and ``s = 30 - h``::

    Re mu = (Re r_ij * y + 2^(s-1)) >>> s
    Im mu = (Im r_ij * y + 2^(s-1)) >>> s

Then for rows ``l = 1 .. i`` of R and rows ``l = 1 .. 4`` of T::

    r_lj = r_lj - mu * r_li        (complex product, exact)
    t_lj = t_lj - mu * t_li

The update overflows if a part of ``mu`` lies outside [-128, 127], or if any new R part lies outside the
16-bit range or any new T part outside the 8-bit range. An update that overflows changes nothing, and it
sets the format status bit. A ``mu`` of 0 changes nothing.

Lovasz test
~~~~~~~~~~~

The test at index ``k`` uses the stored entries ``d = r(k-1,k-1)``, ``a = r(k-1,k)`` and ``b = r(k,k)``::

    L = D * d^2
    N = (Re a)^2 + (Im a)^2 + b^2

The pair fails the test when ``L > 256 * N`` and ``N`` is not 0. Both sides are exact integers (``L`` fits
38 bits, ``256 * N`` fits 40). A pair with ``N = 0`` passes, so a zero column is never swapped forward and a
rank-deficient tone is never erased by a zero rotation.

Swap and Givens rotation
~~~~~~~~~~~~~~~~~~~~~~~~

A failed test at ``k`` swaps columns ``k-1`` and ``k`` of R and T and restores the triangle with a complex
Givens rotation of rows ``k-1`` and ``k``. With ``(y, h) = rsqrt(N)``, ``f`` from step 2 of ``rsqrt(N)``, and
``s = 16 - h``, the coefficients in units of 2^-14 are::

    Re c = (Re a * y + 2^(s-1)) >>> s
    Im c = (Im a * y + 2^(s-1)) >>> s
    g    = (b * y + 2^(s-1)) >>> s

and the new entries, from the values before the swap::

    r(k-1,k-1) = (f * y + 2^(13+h)) >> (14+h)
    r(k-1,k)   = rnd14(Re c * d) + i rnd14(-(Im c * d))
    r(k,k)     = rnd14(g * d)

and for every column ``m`` from ``k+1`` to 4, with ``u = r(k-1,m)`` and ``v = r(k,m)``::

    Re u' = rnd14(Re c * Re u + Im c * Im u + g * Re v)
    Im u' = rnd14(Re c * Im u - Im c * Re u + g * Im v)
    Re v' = rnd14(g * Re u - Re c * Re v + Im c * Im v)
    Im v' = rnd14(g * Im u - Re c * Im v - Im c * Re v)

Rows above ``k-1`` of the two columns are exchanged unchanged, and so are the two columns of T. The
rotation keeps the diagonal real and positive. If any new R part, the new diagonal included, lies outside
the 16-bit range, the swap is not made, and it sets the format status bit.

The LLL loop
~~~~~~~~~~~~

::

    swaps = 0, k = 2
    while k <= 4:
        size-reduce the pair (k-1, k); on overflow end with the format status
        if the pair passes the Lovasz test: k = k + 1
        else if swaps = cap: end with the cap status
        else: swap at k; on overflow end with the format status
              swaps = swaps + 1, k = max(k-1, 2)

The final pass then size-reduces the pairs ``(i, j)`` for ``j`` from 2 to 4 and, within each ``j``, ``i`` from
``j-1`` down to 1. After a normal exit (``k`` passed 4) it leaves out the pairs ``(j-1, j)``, which the loop
left reduced; after a cap or format exit it takes every pair. An overflow in the final pass skips that pair's
update, sets the format status and goes on.

Output conditions
~~~~~~~~~~~~~~~~~

Every output tone meets the Lovasz condition ``D * r(k-1,k-1)^2 <= 256 * (|r(k-1,k)|^2 + r(k,k)^2)`` for
``k`` from 2 to 4, unless its cap or format status is set or the right side is 0 (a zero column, which the
loop lets pass). Pairs against a zero diagonal entry have ``mu = 0`` and are left as they are. Every output tone is size-reduced,
``|Re r_ij|`` and ``|Im r_ij|`` at most ``r_ii/2`` plus the tolerance of the reciprocal given in the model,
except pairs skipped for the format limit. T is unimodular, and the Gram matrix ``R_out^H R_out`` equals
``T^H R_in^H R_in T`` within the rounding bound that the model states.

Deviation. The format-limit exit lets a tone leave meeting neither condition without reaching the cap
(r11 = 100 and r12 = 20,000 LSBs need ``mu = 200``, beyond the 8-bit T). It comes from the 8-bit T format
of the requirements. The tone leaves with status bit 1, with R and T consistent, and the model reports how
often this happens on i.i.d. Rayleigh channels.

Test vectors
------------

The reference model writes the test vectors into ``tests/cases/`` as text files for ``$readmemh``. Each line is
one tone of 16 words of 64 bits, written as hexadecimal numbers separated by spaces:

=======  ===============================================================================
Word     Contents
=======  ===============================================================================
0        [7:0] swap cap, [15:8] ``D``, [17:16] expected status, [25:20] swaps made
1 - 4    input R words 0 to 3
5 - 8    expected output R words 0 to 3
9 - 12   expected T words 0 to 3
13 - 15  0
=======  ===============================================================================

All tones of one file use the same ``D`` and cap. Files are named after their content (``rayleigh.hex``,
``zero_column.hex``, ``cap0.hex``, ``cap1.hex``, ``format_limit.hex``, ``virus.hex`` and so on); the list with
the count of tones in each is in ``tests/cases/README.rst``.

Engine
------

A step of the loop at index ``k`` size-reduces the pair ``(k-1, k)`` and then makes the Lovasz test. A step
without a swap takes about 11 cycles, and a swap step about 26. The swap-rotate recurrence, from one
Lovasz decision to the next test on the rotated pair, is the loop that sets the clock. It must take at most
30 cycles, and pipelining cannot hide it. The rotation first issues the products that the next test needs.
After a swap at ``k > 2`` the next step works on the pair ``(k-2, k-1)``, whose rows above ``k-1`` the rotation
does not touch, so its size reduction overlaps the rotation. Its Lovasz test needs only the new stored
diagonal, which comes first out of the rotation.

The engine's budget is an average over i.i.d. Rayleigh channels at the reset delta and cap, in cycles a
tone: 168 with four to six lanes, and 210 with three. At 168 four engines would carry one tone every 42
cycles, which leaves room inside the 44 of the requirements for the first fill and the last short banks of
a slot. The block must average at most 44 cycles a tone on such channels, and a 1,200-tone slot must leave
it within 66,500 cycles, fill and drain included.

Engine structure
----------------

The partition holds the boundary registers (``eng_boundary``), the bank control with its four SRAM wrappers
and the status store (``eng_banks``), and the reduction core (``eng_core``), which contains the register file
(``eng_regfile``), the multiplier array (``eng_mularray``, ``NUM_LANES`` real 16x16 multiply-accumulate lanes,
4 by default), the reciprocal square root (``eng_rsqrt``), the Lovasz compare (``eng_lovasz``) and the swap
sequencer (``eng_sequencer``). The schedule of the core is described in ``doc/engine.rst``.

Bank control and core meet at the interface below. All signals are registered at their source.

================  =====  ======  ===============================================================
Signal            Dir    Bits    Description (direction seen from ``eng_core``)
================  =====  ======  ===============================================================
job_valid         in     1       A closed bank with at least one tone waits; held until ``job_done``
job_tones         in     7       Tones in the bank, 1 to 64, constant while ``job_valid``
job_delta         in     8       The bank's delta ``D``
job_cap           in     6       The bank's swap cap
job_done          out    1       One-cycle pulse: every tone of the job is written back
r_rd_en           out    1       Read one word of the job's R bank
r_rd_addr         out    8       Word address (tone ``t``, word ``j`` at ``4t+j``)
r_rd_data         in     64      The word, held in the third cycle after the ``r_rd_en`` cycle
r_wr_en           out    1       Write one word of the job's R bank; never in the same cycle as ``r_rd_en``
r_wr_addr         out    8
r_wr_data         out    64
t_wr_en           out    1       Write one word of the job's T bank
t_wr_addr         out    8
t_wr_data         out    64
st_wr_en          out    1       Write a tone's status into the status store
st_wr_tone        out    6
st_wr_status      out    2       [0] cap reached, [1] format limit
stress            in     1       Stress mode: idle multiplier lanes and the reciprocal square root's
                                 multipliers are fed toggling operands every cycle
busy              out    1       A tone is in the core
================  =====  ======  ===============================================================

A write issued in cycle ``n`` reaches the macro before a read issued in cycle ``n+1`` or later, so a read
after a write to the same address returns the new word. The core writes a tone's status before
``job_done``.

Memories
--------

Each engine has four RM_IHPSG13_1P_256x64_c2_bm_bist macros: R bank 0 and 1 and T bank 0 and 1. Every
macro sits in a wrapper (``sram_256x64``) that ties ``A_DLY`` to 1 and holds the BIST collar. The macro's
clock-to-output is 5.15 to 5.4 ns at the slow corner, so its read data is captured in a register beside it
and nothing else runs in the read cycle. Addresses and write data also pass a register beside the macro,
because the core sits at the far side of the partition. The collar holds both memory enables low in the
cycle before and the cycle after every change of ``A_BIST_EN``, as the macro's datasheet requires.

Top level
---------

=================  ==================  ==============================================================
Unit               Module              Place and job
=================  ==================  ==============================================================
Dispatcher         ``top_dispatcher``  West end of the spine. Framing, slot configuration, bank credits
Collector          ``top_collector``   Merge stage between each vertical pair of engines, output stage
                                       at the east end. Tone order, ``det_last``, backpressure
Register bank      ``top_regbank``     Spine, register clock. AXI4-Lite slave and registers
BIST controller    ``top_bist``        Centre of the spine. March C- on all 16 macros at the core clock
Test access port   ``top_tap``         Spine. Test mode, scan enable, reset bypass, chain ends
=================  ==================  ==============================================================

Memory BIST runs March C- (ten operations a word) with a solid and a checkerboard background on all 16
macros at once. The controller broadcasts each operation and every collar compares its own read data.
The interface gives the longest time from the ``BIST_START`` write to ``BIST_DONE`` (section Register
map). There is no JTAG controller; the test access port is the scan test controller.

Clocks, resets and modes
------------------------

=============  ===========  ===================  =============  ===========================================
Clock          Port         func and mbist       shift          Domain
=============  ===========  ===================  =============  ===========================================
Core clock     ``clk``      7.518 ns             40 ns          Everything but the register bank
Register       ``reg_clk``  15.036 ns            40 ns          AXI4-Lite slave and register bank
=============  ===========  ===================  =============  ===========================================

``reg_clk`` is an input, edge-aligned with ``clk`` by the clock source, and the two are timed as one
synchronous system without synchronizers. Both trees are balanced to one insertion delay, at most 5.1 ns
from the block's clock pin to any flop or macro pin in every mode, with at most 0.7 ns of skew. We budget
2.4 ns from the block pin to a partition's clock pin, 2.2 ns inside the partition and 0.5 ns of margin. The
top's own flops are balanced to the partitions' mean arrival.

Each domain's reset is asserted asynchronously and released through a two-flop synchronizer
(``reset_sync``). Registers that the other domain reads take their reset from a second, fully synchronous
stage (``reset_sync_full``). The interface gives each reset's minimum length and what it does alone.

=======  ============================  ================================================================
Mode     Constraints                   Case analysis
=======  ============================  ================================================================
func     ``constraints/*_func.sdc``    ``test_mode`` 0, ``scan_en`` 0, every macro's ``A_BIST_EN`` 0
shift    ``constraints/*_shift.sdc``   ``test_mode`` 1, ``scan_en`` 1
mbist    ``constraints/*_mbist.sdc``   ``test_mode`` 0, ``scan_en`` 0, every macro's ``A_BIST_EN`` 1
=======  ============================  ================================================================

Floorplan and power
-------------------

The block is a 1.5:1 rectangle. The four partitions stand in a 2x2 array, all in orientation R0: engine 0
north-west, 1 north-east, 2 south-west and 3 south-east. The channel between west and east partitions is at
most 30 um. Between the rows runs the spine, which holds all of the top's logic. The AXI4-Lite pins stand on the
north edge over the west side margin and the test pins over the east one, and their wires run down
the margins to the spine. The strip along the north edge and a band under the lower row hold the
tie cells of the partition ports that face away from the spine. The R stream enters on the west edge at the spine and the detector
stream leaves on the east edge at the spine. AXI4-Lite and test sit on the north edge.

Because all partitions stand in one orientation, the upper row meets the spine with its south edge and the
lower row with its north edge, which is why every partition port exists on both edges at the same x.
Partition utilization (cells and macros over the partition's core area) is 52%. In a partition the four
macros form a column on the west side as two facing pairs, {R0, T0} and {R1, T1}, whose pin edges face a
logic channel that holds the wrappers and collars. The core fills the east part.

Signals use Metal1 to Metal5. A partition's grid has Metal1 rails, horizontal Metal5 straps over the
macros' vertical Metal4 supply pins, and vertical TopMetal1 straps, which are its supply pins. The top grid
is TopMetal1 and a TopMetal2 mesh: straps along the north and south edges and across the spine, and
north-south straps that lie over the partitions' TopMetal1 straps and join them along their length. Each rail is fed only from five TopMetal2 taps of the chip ring, at
x = W/6, W/2 and 5W/6 on the north edge and W/4 and 3W/4 on the south edge. The static IR-drop limit is 2%
(24 mV) per rail at 1.25 times virus power, which is 1.6% at virus power. The levels' drops add, so it is
shared as 0.9% for the top and 0.7% inside a partition. Derivations of the outline, grid and margins are in
``doc/implementation.rst``.

Verification
------------

The reference model (``model/``) is bit-exact with the Arithmetic section and writes the test vectors. The
top-level testbench is self-checking and written from this specification and the interface; its runs and
what each covers are in ``doc/verification.rst``. The partition is tested where it stands, as ``dut.u_eng0``
of the top-level testbench.

RTL freeze
----------

The RTL is frozen at commit 40d7b66, the last change under ``rtl/``. The first complete sign-off runs of
both levels called for no RTL change: their misses lie in the layout, the clock tree, the ECO stage and the
test draw (``signoff/pending``). Coverage on the frozen RTL is 99.3% of lines and 97.6% of branches at the
top and 99.5% and 97.6% in the partition (``signoff run --only coverage`` in CI, commit 56a7e72). A later RTL
change needs a reason from a sign-off report, a review finding or a failing test, and the commit that makes
it names that reason.

