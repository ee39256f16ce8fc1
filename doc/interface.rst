Interface
=========

This document gives everything that can be seen at the ports of ``flagtail`` and of its engine partition
``lll_engine``, and the register map. The testbench is written from it, so every rule that a check needs
is stated here once. Data formats and the arithmetic of the reduction are in the specification
(``doc/specification.rst``, sections Data formats and Arithmetic).

Clocks and resets
-----------------

=============  =====  ==========================================================================
Port           Dir    Description
=============  =====  ==========================================================================
clk            in     Core clock, 7.518 ns (133 MHz); 40 ns in scan shift
reg_clk        in     Register clock, 15.036 ns, rising edges aligned with every second ``clk`` edge
rst_n          in     Core reset, active low, asserted asynchronously, released through a synchronizer
reg_rst_n      in     Register reset, active low, asserted asynchronously, released through a synchronizer
=============  =====  ==========================================================================

``reg_clk`` is derived from the same source as ``clk`` and is edge-aligned with it. The two domains are
timed as one synchronous system. Only levels cross between them (configuration, status, counters and
command toggles), so a value changes at most once per register-clock cycle as seen from either side.

Minimum reset lengths:

==========  ==========================  ===============================================================
Reset       Minimum low time            What must be cleared
==========  ==========================  ===============================================================
rst_n       16 ``clk`` cycles           top and partition synchronizers (2 + 2 cycles), the synchronous
                                        reset stage (2), the partition link registers and credits
reg_rst_n   8 ``reg_clk`` cycles        synchronizer (2), the synchronous reset stage (2), AXI skid
                                        buffers
both        the longer of the two
==========  ==========================  ===============================================================

What each reset does:

* ``rst_n`` alone clears the dispatcher, the four engines, the collector, the BIST controller, the
  status flags and the event counters. Every tone inside the block is lost. The register bank keeps its
  configuration and keeps answering on AXI4-Lite. While the core is in reset ``rin_ready`` and
  ``det_valid`` are low. After ``rst_n`` alone the dispatcher resynchronizes to the tone framing: it keeps
  ``rin_ready`` high and drops every beat up to and including the next beat that carries ``rin_last``,
  counting them in ``DROPPED_BEATS`` and showing ``STATUS.RESYNC`` meanwhile. The detector must be reset
  together with ``rst_n``. A ``COMMAND`` write while the core is in reset is answered ``OKAY`` and carried
  out once the core leaves reset (see Commands). After ``rst_n`` alone, ``rin_last`` must be low on beats 0
  to 2 until the resynchronization has ended.
* ``reg_rst_n`` alone returns every register to its reset value and ends any AXI transfer in progress
  without a response. While the register domain is in reset all five AXI ready and valid outputs are low.
  The core keeps running: a slot in progress keeps the delta and cap that it sampled at its first beat,
  and the next slot samples the reset values. The core's command toggles follow the register bank's
  without acting on them, so no command is issued by a reset.
* Both together is the power-on reset. The dispatcher then starts without resynchronizing: the first beat
  after reset is beat 0 of a tone and of a slot.

The dispatcher takes the power-on decision from the ``clk``-domain synchronizer of ``reg_rst_n``: the
reset is a power-on reset if that synchronizer was in reset in any of the last four ``clk`` cycles of the
core reset. At the pins this gives:

======================================================  ======================
Release of ``reg_rst_n`` against that of ``rst_n``       Taken as
======================================================  ======================
Later, in the same ``clk`` cycle, or one cycle earlier  Power-on reset
2 to 5 ``clk`` cycles earlier                           Either
6 or more ``clk`` cycles earlier, or not asserted       ``rst_n`` alone
======================================================  ======================

Registers that the other domain reads (configuration, stress and command toggles in the register domain,
status and counters in the core domain) are reset by a second reset of their own domain whose assertion
also passes through two flops, so they change only at a clock edge.

R stream (input, west edge)
---------------------------

=============  =====  =====  ================================================================
Port           Dir    Bits   Description
=============  =====  =====  ================================================================
rin_valid      in     1      Beat valid
rin_ready      out    1      Beat accepted when high together with ``rin_valid``
rin_data       in     64     R word (layout below); beat ``j`` of a tone carries R word ``j``
rin_last       in     1      Sampled on beat 3 only: this tone is the last tone of its slot
                             (on every beat during a resynchronization)
=============  =====  =====  ================================================================

A tone is four beats. The block counts beats from 0 after reset and after each resynchronization, so the
upstream unit must never drop or repeat a beat. ``rin_ready`` comes from a register. The first accepted beat
of a slot (the first beat after reset, after a tone with ``rin_last``, or after a fill timeout) samples
``DELTA`` and ``SWAP_CAP``, and every tone of the slot is reduced with those values.

Detector stream (output, east edge)
-----------------------------------

=============  =====  =====  ================================================================
Port           Dir    Bits   Description
=============  =====  =====  ================================================================
det_valid      out    1      Beat valid
det_ready      in     1      Beat taken when high together with ``det_valid``
det_data       out    128    ``{T word j, R word j}`` for beat ``j`` of a tone
det_status     out    2      Tone status, the same on all four beats: bit 0 cap reached, bit 1 format limit
det_last       out    1      High on beat 3 of the slot's last tone
=============  =====  =====  ================================================================

Tones leave in the order in which they arrived. Once ``det_valid`` is high, it and the beat stay unchanged
until the beat is taken. ``det_ready`` may change in any cycle, and it is used directly as the load enable
of the output register, so one cycle of backpressure never loses or repeats a beat.

AXI4-Lite (north edge, register clock)
---------------------------------------

The slave has an 8-bit byte address and 32-bit data. Address bits 1:0 are ignored.

==================  =====  =====
Port                Dir    Bits
==================  =====  =====
s_axil_awvalid      in     1
s_axil_awready      out    1
s_axil_awaddr       in     8
s_axil_awprot       in     3
s_axil_wvalid       in     1
s_axil_wready       out    1
s_axil_wdata        in     32
s_axil_wstrb        in     4
s_axil_bvalid       out    1
s_axil_bready       in     1
s_axil_bresp        out    2
s_axil_arvalid      in     1
s_axil_arready      out    1
s_axil_araddr       in     8
s_axil_arprot       in     3
s_axil_rvalid       out    1
s_axil_rready       in     1
s_axil_rdata        out    32
s_axil_rresp        out    2
==================  =====  =====

* A write is taken when both ``awvalid`` and ``wvalid`` are high; ``awready`` and ``wready`` are then high
  together for that one cycle. The slave never takes an address without its data or the reverse.
* At most two write responses and two read responses wait in the slave. ``bready`` and ``rready`` drive the
  load enable of their output register directly.
* ``awprot`` and ``arprot`` are ignored. ``wstrb`` selects the bytes written.
* Responses are ``OKAY`` (0) for a mapped address. A read of an unmapped address returns ``SLVERR`` (2)
  with data 0. A write to an unmapped address or to a read-only register returns ``SLVERR`` and changes
  nothing.
* When a read and a write of the same register are taken in the same cycle, the read returns the value
  from before the write. Read and write responses are independent, so their order on the two channels is
  free.

Register map
------------

=======  ==============  ======  ===========  =========================================================
Offset   Name            Access  Reset        Fields
=======  ==============  ======  ===========  =========================================================
0x00     ID              RO      0x4C4C4C01   Block identifier
0x04     CTRL            RW      0x0          [0] STRESS
0x08     DELTA           RW      0xC0         [7:0] Lovasz delta, unsigned, in units of 1/256 (0xC0 is 0.75)
0x0C     SWAP_CAP        RW      0x10         [5:0] most swaps per tone (0 to 63)
0x10     FILL_TIMEOUT    RW      0x3E8        [15:0] idle cycles that close a slot; 0 disables
0x14     COMMAND         WO      0x0          [0] BIST_START, [1] CLEAR_COUNTS; a 1 issues the command
0x18     STATUS          RO      0x10         [0] BIST_BUSY, [1] BIST_DONE, [2] BIST_FAIL, [3] BIST_REFUSED,
                                              [4] IDLE, [5] RESYNC
0x1C     BIST_FAIL_MAP   RO      0x0          [15:0] one bit per macro, bit ``4e+m`` for engine ``e``,
                                              macro ``m`` (0 R bank 0, 1 R bank 1, 2 T bank 0, 3 T bank 1)
0x20     TONES_IN        RO      0x0          Tones accepted (32 bits, wraps)
0x24     TONES_OUT       RO      0x0          Tones delivered
0x28     CAP_TONES       RO      0x0          Tones that left with status bit 0
0x2C     FORMAT_TONES    RO      0x0          Tones that left with status bit 1
0x30     DROPPED_BEATS   RO      0x0          Beats dropped while resynchronizing
=======  ==============  ======  ===========  =========================================================

Unused bits read 0. ``COMMAND`` reads 0 and returns ``OKAY``. ``STATUS`` bits 0 to 3, ``BIST_FAIL_MAP``
and the counters live in the core domain: ``rst_n`` clears them and ``reg_rst_n`` does not.
``STATUS.IDLE`` is 1 when no tone is held anywhere in the block and BIST is not running. A tone is held from
its first accepted beat. During a resynchronization ``IDLE`` may read 0 for up to six core cycles after a
dropped beat.

Commands. Each command bit toggles a flop in the register domain, and the core acts once on each change.
Two writes of one command bit in consecutive register cycles issue it twice. The core acts on a command
at the end of the core cycle that begins at the register-clock edge after the write's handshake. A
command that ``rst_n`` finds not yet acted on is carried out once when the core leaves reset, however
often it was written meanwhile. A command acted on before ``rst_n`` is asserted is ended by the reset
with the rest of the core. A register reset discards commands that wait in this way.

* ``BIST_START`` starts memory BIST if the block is idle when the core acts on it and no R beat is
  accepted at the next two clk edges. BIST then clears ``BIST_DONE``, ``BIST_FAIL``, ``BIST_REFUSED`` and
  ``BIST_FAIL_MAP``, sets ``BIST_BUSY``, holds ``rin_ready`` and ``det_valid`` low, runs, and ends with
  ``BIST_DONE`` set and ``BIST_FAIL`` showing whether any macro failed. ``BIST_DONE`` is set at most 5,200
  core cycles after the handshake of the ``BIST_START`` write, or after ``rst_n`` rises for a write that
  waited for the core to leave reset. A start that finds a tone held anywhere in the block, or BIST
  already running, is refused: it sets ``BIST_REFUSED`` and changes nothing else. A ``BIST_START`` during
  a resynchronization runs if no tone is held and no beat is accepted in those cycles, dropped beats
  included. ``rin_ready`` is then low until BIST ends, and the resynchronization goes on after it.
* ``CLEAR_COUNTS`` sets the five counters to 0. An event in the same cycle is lost.

Register writes during a slot. A write acts at the register-clock edge after its handshake, two core cycles
later. A slot whose first beat is accepted at that edge or later samples the new ``DELTA`` and ``SWAP_CAP``.
``FILL_TIMEOUT`` takes effect in the core cycle that begins at that edge and restarts the idle count, so no
timeout fires in that cycle. The core registers ``CTRL.STRESS`` at the next core-clock edge, and
``rin_ready`` and ``det_valid`` follow it from the edge after that.

Stress mode
-----------

While ``CTRL.STRESS`` is 1 the block runs its power workload: ``rin_ready`` stays high and the dispatcher
takes a beat every cycle, writing it where a fill bank is free and dropping it otherwise; ``det_valid`` stays
high and the collector sends a beat every cycle, re-reading the last bank it drained when no finished tone
waits; every SRAM that no port uses in a cycle performs a read. The engines reduce whatever their banks hold.
Output data, status and framing are not meaningful in this mode, and the counters are not defined. The
handshake rules above still hold. After ``STRESS`` is cleared, the block must be reset with ``rst_n`` before
functional traffic.

Collisions and their outcome
----------------------------

==============================================  =================================================================
Case                                            Outcome
==============================================  =================================================================
Load and drain of one bank                      Cannot meet: a bank is loaded again only after it has been drained
                                                completely
AXI read and write of one register, one cycle   The read returns the old value
Register write during a slot                    Acts at the register-clock edge after its handshake (see
                                                Register writes during a slot)
``BIST_START`` against R traffic                Refused if a tone is held when the core acts or a beat is
                                                accepted at the next two clk edges; otherwise the streams stop
                                                until BIST is done
``BIST_START`` while BIST runs                  Refused
``STRESS`` changed during traffic               Tones in flight are not meaningful; ``rst_n`` is needed after
                                                clearing it
``rst_n`` alone                                 See Clocks and resets; resynchronization on ``rin_last``
``reg_rst_n`` alone                             Registers to reset values, no command issued, core unaffected
Both resets                                     Power-on state, no resynchronization, if ``reg_rst_n`` is
                                                released no earlier than one ``clk`` cycle before ``rst_n``
                                                (see Clocks and resets)
``COMMAND`` write during ``rst_n``              ``OKAY``; carried out once when the core leaves reset
Missing ``rin_last``                            After ``FILL_TIMEOUT`` cycles with ``rin_ready`` high, ``rin_valid``
                                                low and the dispatcher between tones, every open fill bank closes
                                                and the last tone taken leaves with ``det_last``; the next beat
                                                starts a new slot. A cycle with ``rin_ready`` low, or a beat,
                                                restarts the count. The count runs only while a fill bank is
                                                open.
``rin_valid`` low in the middle of a tone       The dispatcher waits; the fill timeout does not run mid-tone
==============================================  =================================================================

Test ports (north edge)
-----------------------

=============  =====  =====  ================================================================
Port           Dir    Bits   Description
=============  =====  =====  ================================================================
test_mode      in     1      Scan test: clock gates open, reset synchronizers bypassed
scan_en        in     1      Scan shift enable
scan_in        in     8      Chain inputs
scan_out       out    8      Chain outputs
=============  =====  =====  ================================================================

In functional and memory-BIST operation ``test_mode`` and ``scan_en`` are 0. The chains are stitched by the
implementation flow; in the RTL ``scan_out`` is 0.

Engine partition ports
----------------------

``lll_engine`` has one clock pin (``clk``) and one reset pin (``rst_n``) at the middle of its north edge. Every
other port exists twice, with the prefix ``north_`` on the north edge and ``south_`` on the south edge, at the
same x position. The partition uses the OR of the two copies of an input, registered once (test inputs are
not registered), and drives both copies of an output from one register. The top ties the copy that faces
away from the spine to 0 and leaves the other output copy open.

Each name below stands for ``north_NAME`` and ``south_NAME``.

==================  =====  =====  =================================================================
Port                Dir    Bits   Description
==================  =====  =====  =================================================================
ld_valid            in     1      R beat for the fill bank
ld_data             in     64     R word
ld_close            in     1      Close the fill bank after this cycle (may come with a beat)
ld_close_last       in     1      With ``ld_close``: the bank ends the slot
ld_bank_free        out    1      One-cycle pulse: a bank has been drained and is free
cfg_delta           in     8      Slot delta, sampled with the first beat written into a bank
cfg_cap             in     6      Slot swap cap, sampled with the first beat written into a bank
cfg_stress          in     1      Stress mode
ul_valid            out    1      Output beat
ul_data             out    128    ``{T word, R word}``
ul_status           out    2      Tone status
ul_slot_last        out    1      The beat belongs to the slot's last tone
ul_credit           in     1      One-cycle pulse: the collector has freed one beat of its buffer
bist_en             in     1      ``A_BIST_EN`` of all four macros
bist_op             in     2      0 none, 1 write, 2 read and compare, 3 read
bist_addr           in     8      Word address
bist_pattern        in     2      [0] checkerboard, [1] inverted
bist_clear          in     1      Clear the fail flags
st_busy             out    1      A bank holds a tone or the engine is reducing
st_bist_fail        out    4      Sticky fail flag per macro
st_cap_event        out    1      One-cycle pulse: a tone finished with the cap reached
st_format_event     out    1      One-cycle pulse: a tone finished at the format limit
test_mode           in     1      As at the top
scan_en             in     1      As at the top
scan_in             in     4      Partition chain inputs
scan_out            out    4      Partition chain outputs
==================  =====  =====  =================================================================

Load link. The dispatcher sends the four beats of each tone in order, one per cycle at most. The engine
writes them into its fill bank; the first beat into an empty bank opens it. After reset each engine fills
R bank 0 first, and the banks then alternate. R word ``j`` of tone ``t`` of a bank is stored unchanged in
word ``4t+j``. The dispatcher closes the fill bank with ``ld_close`` at the end of a slot and on a fill
timeout. A fill bank that reaches 64 tones closes with the next accepted beat, in a cycle with
``rin_ready`` low, at the slot's end or on a fill timeout. A close of an empty bank is ignored. The engine
has two banks, so the dispatcher starts with two bank credits for each engine, takes one when it opens a
bank and gets one back with each ``ld_bank_free``. There is no ready on the load link. The partition
leaves reset at the second ``clk`` edge after its ``rst_n`` rises, and nothing is sent on its links before
the third.

Unload link. The engine drains its finished banks in order, one tone after another, four beats a tone.
It starts with eight beat credits, spends one for each ``ul_valid`` and gets one back with each ``ul_credit``.
The collector holds an eight-beat buffer for each engine.

BIST link. The controller broadcasts one operation per cycle to the four macros of every engine. The data
written, and expected on a compare, is ``bist_pattern[1]`` XOR (``bist_pattern[0]`` AND (bit index + address)
odd). A compare mismatch sets the macro's fail flag, which stays set until ``bist_clear``. The engine holds
both memory enables of a macro low in the cycle before and the cycle after every change of ``bist_en``.
An operation presented in the cycle in which ``bist_en`` rises, or in the last cycle before it falls, is
not performed.
