Top global routing: the channel between strip and spine
=======================================================

Scratch runs of the top on the partition's abstract of route-5, three threads, after the clock tree of
``top_cts_2.rst``. None reached detailed routing.

First global route
------------------

On the 201.6 um spine with the clock tree of ``top_cts_2.rst``, global routing ran its 30 congestion
iterations in 25 minutes and left 30,694 overflowing crossings::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          142654        100689           70.58%             1 /  3 / 11281
    Metal3          250216        189721           75.82%             5 /  1 / 15604
    Metal4          346802        135273           39.01%             1 /  4 / 2119
    Metal5          421811        235542           55.84%             6 /  1 / 1690

Almost every overflowing cell of the congestion report lies over the north partitions (x 1,250 to
2,500 um, y 1,600 to 2,600 um), where the partitions' abstract leaves no capacity. Those are nets
between the north strip and the spine. Placement had split connected logic between the two, since it
estimates wires straight across the partitions: of the register bank, the counters and the command
block, which belong in the strip, and of the dispatcher (13,600 um2), the BIST controller (8,400 um2)
and the collector (33,200 um2), which belong in the spine, large parts stood on the wrong side. 250
nets then ran from the strip to the spine, and only the 29.76 um channel (about 100 vertical tracks
after the routing adjustments) and the far side margins join them.

Placement regions
-----------------

Two placement regions, the strip for the register bank, the counters, the command block, the test
access port and the register clock's resets, and the spine for every other cell, kept the modules on
their sides (global placement, 226.8 um spine). The same 250 nets still had to pass the channel, and
global routing was still iterating on overflow after 14 minutes; the run was stopped.

With the AXI4-Lite slave in the spine, only the AXI4-Lite and test ports (about 100 nets) need the
channel. The strip now keeps only the test access port, the spine is 264.6 um, and the regions guide
global placement only. Placement repair on that floorplan buffered the long port nets along their
straight lines over the north partitions, and legalization had to move those buffers up to 700 um
(``legalize_args``). Timing repair then started from -9.57 ns (``rin_ready`` in the dispatcher, 1,159
endpoints) and ended at -2.73 ns; after the clock tree (17 delay stages) setup was -3.20 ns (TNS -465
ns) and hold was met. Global routing of that placement (flow of 50c6f46 with an empty strip group
skipped) was far worse than the first::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          380592        597178          156.91%             2 /  9 / 373051
    Metal3          463828        441734           95.24%             9 /  2 / 103252
    Metal4          457558        222654           48.66%             3 /  8 / 44016
    Metal5          573595        256479           44.71%             6 /  1 / 7495

The wire demand more than doubled (1.52 million against 0.66 million), so packing all of the top into
the spine, with the repair buffers that legalization moved hundreds of microns, is not the answer
either. The congestion map of this run was not examined.

Open
----

The top has no routed layout. Candidates for the next run: the register bank and counters back in
the strip with their crossings counted and kept under the channel's capacity (about 100 tracks), the
long port nets buffered along their real route down the channel before timing repair, and the
congestion map of each attempt read before the next.
