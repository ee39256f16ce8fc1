Both levels with the overlapped engine core
===========================================

Commit c087ec1, ``make THREADS=8 lll_engine-place abstract flagtail-place``. Slow corner, ideal clocks,
placement parasitics, scan flops, clock gates, 5% OCV and 225 ps setup uncertainty.

The engine core now overlaps its work (``doc/engine.rst``). The block meets its throughput in the top-level
testbench (``bench_cycles_per_tone`` 41.9 against 44, a 1,200-tone slot in 54,070 cycles against 66,500)
and the swap-rotate loop takes 27 cycles against 30. The price is area. The partition's synthesis grew to
60,436 cells, of which 8,721 are ABC buffers, so 51,715 remain against the planned 17,000 and the size
check's 51,000 (1.5 times the ceiling of 34,000). The earlier run (commit f6df0f0) placed it in the old
outline at 59.8%, which the floorplan check failed, so the outline was set again from the placed area:

=========================  ======================  ======================
Outline                    Before                  Now
=========================  ======================  ======================
lll_engine die (um)        1,834.08 x 1,130.22     2,002.08 x 1,243.62
flagtail die (um)          3,758.40 x 2,502.36     4,094.40 x 2,729.16
Partition utilization      59.8% (failed)          50.9%
=========================  ======================  ======================

Partition timing missed the 5% target. The worst paths are the first stage of multiplier lane 3, whose
split mode computes both parts of a T product in one lane, the held norm sum in ``eng_lovasz``, and the
register-to-macro data inputs of the SRAMs::

    u_core/u_mularray/g_lane[3].b_in[8] -> g_lane[3].high_term[31]      -1.07 ns
    u_core/u_mularray/g_lane[3].a_in[2] -> g_lane[3].low_term[19]       -0.93 ns
    u_core/u_sequencer/state[9]        -> u_lovasz/held_norm[31]        -0.59 ns
    u_banks/g_phase[0].u_r_bank/macro_din[14] -> u_macro                -0.31 ns

The core alone had met within 0.25 ns with a plain ``abc -D 6000`` mapping, so part of the gap is the
flow's own ABC script on these carry chains. The top is within its target. Its worst paths are the
test-mode reset bound from the ``rst_n`` pin to the lower partitions and the east skid buffer, which grew
with the die.

===========  ========  ========  ===============
Level        WNS (ns)  TNS (ns)  Target (-0.38)
===========  ========  ========  ===============
lll_engine   -1.07     -14.65    missed
flagtail     -0.34     -2.17     met
===========  ========  ========  ===============

Not run: clock tree, hold repair, routing and extraction.
