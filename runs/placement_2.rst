Top placement after the spine fixes
===================================

Commit ab9a49d, ``make THREADS=8 lll_engine-place abstract flagtail-place`` (the partition was up to date,
so only the top ran). Slow corner, ideal clocks, placement parasitics, scan flops, clock gates, 5% OCV and
225 ps uncertainty.

The worst path of place-1 (-0.60 ns) was not a clock path. It was the test-mode reset path from
``u_core_reset`` through the 5.0 ns bound of the reset into the asynchronous resets of the output skid
buffer at the east end of the spine, about 3.5 mm from the north strip. The two worst clock paths were the
collector's output decision (``u_merge_east/count`` to ``u_det_skid/held_first``, -0.53 ns) and the fill
timeout compare in front of ``rin_ready`` (-0.53 ns).

The fixes were made in the RTL. The skid buffer's data registers lost their reset (only its count is
reset, and an entry is read only once the count covers it), the collector's ``busy`` and ``hold`` became
registers, the merge stage now loads its sending state in one cycle and sends the four beats from flops
in the next four, and the dispatcher compares the idle count one cycle ahead into two flags, which keeps
the count of ``FILL_TIMEOUT`` idle cycles exactly as specified. The BIST start now looks at two cycles
of R traffic, and the interface says so.

========================  ========  ========  ======================================================
Run                       WNS (ns)  TNS (ns)  Worst path
========================  ========  ========  ======================================================
place-1                   -0.60     -38.6     ``u_core_reset`` to ``u_det_skid/held_second/RESET_B``
place-2                   +0.07      0.00     ``u_core_reset`` to ``u_det_skid/out_data/RESET_B``
========================  ========  ========  ======================================================

The top's synthesized cells fell from 20,371 to 17,897, mostly because the merge stages' read
multiplexers were split per engine. The top-level testbench gave the same pass and fail results before
and after (with the engine's recurrence assertion switched off in a scratch build, since it fires in
every run that swaps); the runs grew by one cycle a tone. Hold at the fast corner is +0.05 ns with ideal
clocks.

Not done: about 6,000 tie cells at the top (and 4,300 in each partition) each drive the reset pin of one
flop without a reset, because the placer's tie repair makes one cell per pin. Sharing a tie cell among
nearby pins is left for the next flow change.
