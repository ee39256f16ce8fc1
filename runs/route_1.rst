Partition global routing over the SRAM column
=============================================

Commit 1942e93, the partition's clock-tree database of an intermediate run (RTL b0bbd03, before the
second norm change), global routing only, in a scratch folder. Metal2 to Metal5.

The first routing stage did not converge: it was still removing overflow after 15 extra iterations
and was stopped. We ran global routing again with 30 iterations and lower capacity adjustments, to see
whether the cause was global:

========================================  ==========  ==========  ==========  ==========  ==========
Adjustment (Metal2, 3, 4, 5)              Metal2      Metal3      Metal4      Metal5      Total
========================================  ==========  ==========  ==========  ==========  ==========
0.50, 0.40, 0.15, 0.15                    5,262       2,754       5,616       785         14,417
0.35, 0.30, 0.10, 0.10                    5,112       2,386       4,764       773         13,035
========================================  ==========  ==========  ==========  ==========  ==========

Usage was 36 to 42% overall, and every overflowing global-route cell lay in the west part of the
partition, most of them over the macros, where the capacity is zero::

    ('Vertical congestion', 'west', 'capacity 0')     9,728
    ('Horizontal congestion', 'west', 'capacity 0')   2,204
    ('Horizontal congestion', 'west', 'capacity > 0')   959

The SRAM's LEF blocks Metal3 completely and leaves no vertical track on Metal2 or Metal4, so no wire
can cross the column from north to south. The load, unload and BIST pins (247 a side) stood over the
column, and their wires had to reach logic that sits east of it or in the channels between the
macros. The pins now start 20 um east of the column (8643427), and the run that follows routes with
the adjustments of the flow (0.65, 0.5, 0.15, 0.15).
