Top route-2: port pins over the side margins and tie cells at the partitions' edges
===================================================================================

Scratch run of the top on the partition's abstract of route-6 with eco-1, flow of 3b4b370, eight
threads, from synthesis to detailed routing.

Cause
-----

The congestion report of ``top_route_1.rst`` was read this time. Every overflowing cell but a few
hundred lay over the north partitions, where the abstract leaves no capacity, and the nets behind
them were of three kinds. The tie cells of the partitions' far-side inputs (412 nets) stood in the
spine, since global placement pulls every cell of no region there, and their nets ran around the
partitions to the far edges (213,000 um). The AXI4-Lite and test nets ran from their pins over the
channel to the spine. Placement repair buffered them on straight lines over the partitions, and
legalization moved 2,200 of those buffers and cells of the collector into the north strip, up to
1.5 mm away. Half-perimeter wire length after placement was 6.7 million um.

Fix
---

The floorplan script now places the AXI4-Lite pins over the west side margin and the test pins over
the east one, and the core reaches into the side margins and five rows under the lower row of
partitions. Each tie cell of a partition pin joins the region that it stands in (north strip, spine
or the band under the partitions), and global placement keeps it beside its pin. Its timing
buffers, which it leaves on straight lines over the partitions, are moved into their region before
the regions are removed.

Results
-------

=================================  =================  ==================
Figure                             top-9 (264.6 um)   route-2
=================================  =================  ==================
Tie nets to partition pins         213,425 um         5,189 um
HPWL after placement               6,732,367 um       2,500,322 um
Setup after placement              -2.73 ns           +0.03 ns
Setup / hold after the tree        -3.20 / met        +0.07 / +0.04 ns
Global routing overflow            527,814            0
Detailed routing                   not run            0 violations
=================================  =================  ==================

Global routing ran without overflow on the first pass::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          363914         90296           24.81%             0 /  0 /  0
    Metal3          463494        154861           33.41%             0 /  0 /  0
    Metal4          435912         44476           10.20%             0 /  0 /  0
    Metal5          568429        124162           21.84%             0 /  0 /  0

Detailed routing went from 14,569 violations to 0 in four passes (17 minutes), with 3.06 million um of
wire and 212,761 vias. After it, check_antennas found 22 nets over the ratio, and the timing on the
global routes' parasitics was -0.33 ns setup and -0.49 ns hold, both for the ECO stage that follows.
