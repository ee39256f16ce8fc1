Runs
====

One line per implementation run that decided something. Figures are at the slow corner
(slow_1p08V_125C) with 5% OCV and 225 ps setup uncertainty unless a column says otherwise. A record of each
run, with the tool's lines, the diagnosis and the fix that followed, is in the file named in the first
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - `place-1 <placement_1.rst>`_
     - fe9f64d
     - lll_engine
     - placement (ideal clocks)
     - -0.29
     - -0.83
     - not judged
     - not routed
     - not run
     - 534,200 (synthesis, without ABC buffers)
     - 51.1%
   * - `place-1 <placement_1.rst>`_
     - fe9f64d
     - flagtail
     - placement (ideal clocks), on the partition's abstract
     - -0.60
     - -38.6
     - not judged
     - not routed
     - not run
     - 428,500 (top cells only)
     - partitions fill 91% of the core
   * - `place-2 <placement_2.rst>`_
     - ab9a49d
     - flagtail
     - placement (ideal clocks), on the partition's abstract of place-1
     - +0.07
     - 0.00
     - not judged
     - not routed
     - not run
     - top cells only, 17,897 at synthesis
     - partitions fill 91% of the core
   * - `place-3 <placement_3.rst>`_
     - c087ec1
     - lll_engine
     - placement (ideal clocks), overlapped core, new outline
     - -1.07
     - -14.65
     - not judged
     - not routed
     - not run
     - 883,900 (placed cells)
     - 50.9%
   * - `place-3 <placement_3.rst>`_
     - c087ec1
     - flagtail
     - placement (ideal clocks), on the abstract of place-3
     - -0.34
     - -2.17
     - not judged
     - not routed
     - not run
     - 583,300 (placed top cells)
     - 97.0% with the partitions counted as macros
   * - `place-4 <placement_4.rst>`_
     - 1942e93
     - lll_engine
     - placement (ideal clocks), new synthesis, scan stitched
     - -0.35
     - -4.91
     - -0.70 (before hold repair)
     - not routed
     - not run
     - 45,913 cells at synthesis
     - not measured
   * - `route-1 <route_1.rst>`_
     - 1942e93
     - lll_engine
     - global routing only (scratch), pins over the SRAM column
     - not judged
     - not judged
     - not judged
     - 13,035 to 14,417
     - not run
     - not judged
     - not judged
   * - `place-5 <placement_5.rst>`_
     - 8643427
     - lll_engine
     - placement, pins east of the SRAM column
     - -0.13
     - -0.89
     - -0.71 (before hold repair)
     - not routed
     - not run
     - not kept
     - not kept
   * - `cts-2 <placement_5.rst>`_
     - 8643427
     - lll_engine
     - clock tree with setup and hold repair
     - -0.31
     - -6.98
     - +0.04
     - route-2 stopped with overflow
     - not run
     - 1,318,200 (with SRAMs)
     - 53.4%
   * - `place-6 <route_3.rst>`_
     - 97ec213
     - lll_engine
     - placement, SRAM pairs by bank type
     - -0.65
     - -46.12
     - -0.69 (before hold repair)
     - not routed
     - not run
     - 1,240,800 (with SRAMs)
     - 50%
   * - `cts-3 <route_3.rst>`_
     - 97ec213
     - lll_engine
     - clock tree with setup and hold repair
     - -0.81
     - -19.29
     - +0.04
     - not routed
     - not run
     - 1,321,300 (with SRAMs)
     - 54%
   * - `route-3 <route_3.rst>`_
     - 6bbf8f3 and after
     - lll_engine
     - global routing, antenna repair, detailed routing
     - -2.67 (global route)
     - -209.39
     - -1.02
     - 3,970
     - 5,934 after the third of 64 iterations, still running when recorded
     - not measured
     - not measured
   * - `gr-a <placement_7.rst>`_
     - c3c7912 netlist
     - lll_engine
     - placement and ten global-route iterations, rows beside the column blocked
     - -0.38
     - -2.55
     - not judged
     - 2,370
     - not routed in detail
     - not kept
     - not kept
   * - `gr-b <placement_7.rst>`_
     - c3c7912 netlist
     - lll_engine
     - placement and global routing, column as high as the core
     - -1.50
     - -21.89
     - not judged
     - 2,033
     - not routed in detail
     - not kept
     - 50%
   * - `place-7 <placement_7.rst>`_
     - c3c7912 netlist
     - lll_engine
     - placement and global routing, 40 um cell bands; then with split channel nets
     - -0.91
     - -12.10
     - -0.71 (before hold repair)
     - 258; 7 with split nets
     - not routed in detail
     - 1,236,000 (with SRAMs)
     - 50%
   * - `place-8 <placement_7.rst>`_
     - c5a30f9 (40 um bands)
     - lll_engine
     - placement, norm-sum levels kept
     - -0.30
     - -1.22
     - -0.70 (before hold repair)
     - not routed
     - not run
     - 1,237,100 (with SRAMs)
     - 50%
   * - `cts-4 <placement_7.rst>`_
     - c5a30f9 (40 um bands)
     - lll_engine
     - clock tree; stopped in the last legalization (DPL-0036, 14 cells)
     - not reached
     - not reached
     - not reached
     - not routed
     - not run
     - not kept
     - not kept
   * - `place-9 <route_5.rst>`_
     - a742b89
     - lll_engine
     - placement, 70 um cell bands
     - -0.82
     - -15.82
     - -0.70 (before hold repair)
     - not routed
     - not run
     - not kept
     - 50%
   * - `cts-5 <route_5.rst>`_
     - a742b89
     - lll_engine
     - clock tree with setup and hold repair
     - -1.11
     - -26.37
     - +0.04
     - not routed
     - not run
     - 1,384,600 (with SRAMs)
     - 56%
   * - `route-5 <route_5.rst>`_
     - a742b89
     - lll_engine
     - routed, extracted, GDS, abstract; whole sign-off run
     - -2.62 (sign-off)
     - -189.2 (sign-off)
     - -0.15 (sign-off)
     - 0
     - 0 (router and sign-off DRC); 35 antenna nets
     - 1,386,200 (with SRAMs)
     - 56%
   * - `top-1 to top-6 <top_cts_1.rst>`_
     - 7ec2507 with scratch changes
     - flagtail
     - clock tree on the previous partition abstract; legalization failed or moved the tree
     - -15.9 (top-6)
     - not kept
     - not reached
     - not routed
     - not run
     - 586,000 (top cells)
     - 58% of the rows with the margins
   * - `top-7 <top_cts_2.rst>`_
     - 3134330 (scratch, route-5 abstract)
     - flagtail
     - clock tree on a 201.6 um spine, with gate copies, partition clock chains and a root delay chain
     - -2.36 (one scan path into reg_clk); -0.29 on clk
     - -15.01
     - +0.04
     - not routed
     - not run
     - not kept
     - not kept
   * - `top-8 <top_route_1.rst>`_
     - 3134330 (scratch, route-5 abstract)
     - flagtail
     - global routing of top-7
     - not judged
     - not judged
     - not judged
     - 30,694
     - not run
     - not kept
     - not kept
   * - `place-10, cts-6 <route_6.rst>`_
     - 3134330 (RTL 40d7b66)
     - lll_engine
     - placement; clock tree with setup and hold repair
     - -0.23 (recorded as -1.23 before, see route_7.rst); -0.51
     - -0.64; -2.45
     - +0.04 (cts-6)
     - not routed
     - not run
     - 1,368,600 (with SRAMs, cts-6)
     - 50%; 55%
   * - `route-6, eco-1 <route_6.rst>`_
     - 3134330 (RTL 40d7b66)
     - lll_engine
     - routed; ECO on the extracted layout, routed again; GDS, abstract; whole sign-off run
     - -2.04 before the ECO, -0.66 after (flow's extraction); -0.744 (sign-off)
     - -24.19, -6.10; -22.49 (sign-off)
     - -0.24, 0.00; +0.048 (sign-off)
     - 0
     - 0 (router and sign-off DRC); 40 antenna nets
     - not kept
     - 55%
   * - `top-9 <top_route_1.rst>`_
     - 50c6f46 (scratch, route-5 abstract)
     - flagtail
     - placement, clock tree and global routing with all of the top's logic in a 264.6 um spine
     - -2.73 (placement); -3.20 (clock tree)
     - -465 (clock tree)
     - met (clock tree)
     - 527,814
     - not run
     - not kept
     - not kept
   * - `eco-2 <route_6.rst>`_
     - 4818d3f ECO stage (scratch, on route-6)
     - lll_engine
     - ECO with antenna rounds and far-sink clock buffers, routed again
     - -0.67 (flow's extraction)
     - -8.42
     - -0.18
     - 0
     - 0 (router); 1 antenna net
     - not kept
     - not kept
   * - `eco-3 <route_6.rst>`_
     - 55e4f0d ECO stage (scratch, on route-6)
     - lll_engine
     - ECO with antenna rounds, routed again
     - -0.72 (flow's extraction)
     - -5.41
     - 0.00
     - 0
     - 0 (router); 7 antenna nets
     - not kept
     - not kept
   * - `top route-2 <top_route_2.rst>`_
     - 3b4b370, ECO stage of 4818d3f (scratch, route-6 abstract)
     - flagtail
     - placement, tree, routing, ECO, GDS; whole sign-off run (SIGNOFF FAIL, 22 checks pass)
     - +0.03 (placement); +0.07 (tree); -0.82 (flow's extraction after the ECO); -0.549 (sign-off, func), -1.165 (sign-off, shift recovery)
     - 0.00 (placement); -32.59 (ECO); see the record
     - +0.04 (tree); -0.07 (ECO); -0.050 (sign-off)
     - 0
     - 0 (router and sign-off DRC, partitions as black boxes); 0 antenna nets
     - 691,078 (top cells)
     - 88.3% (with the partitions)
   * - `top route-3 <top_route_2.rst>`_
     - 15d21dc (scratch, route-6 abstract)
     - flagtail
     - placement, tree, routing, ECO, GDS; partial sign-off run (layout, logic and timing checks)
     - +0.08 (placement); +0.06 (tree); -2.20 (flow's extraction after the ECO); -0.301 (sign-off, func), -2.725 (sign-off, scan_out[5] output)
     - 0.00 (placement); -5.85 (ECO)
     - +0.09 (tree); +0.07 (ECO); +0.091 (sign-off)
     - 0
     - 0 (router); 0 antenna nets; DRC not run
     - 746,990 (top cells)
     - 88.8% (with the partitions)
   * - `eco-4 <route_6.rst>`_
     - a51f001 ECO stage (scratch, on route-6)
     - lll_engine
     - ECO with a 1.0 ns data slew bound, every net routed again; finish
     - -1.35 (flow's extraction)
     - -128.7
     - -0.38
     - 0
     - 0 (router); 8 antenna nets
     - not kept
     - not kept
   * - `top route-4 <top_route_4.rst>`_
     - a51f001 (scratch, route-6 abstract)
     - flagtail
     - new outline and TopMetal2 grid; placement, tree, routing, ECO, GDS; whole sign-off run
     - +0.06 (placement); +0.06 (tree); -1.18 (flow's extraction after the ECO); -0.515 (sign-off, func), -1.532 (sign-off, scan_out[2] output)
     - 0.00 (placement); -2.09 (ECO)
     - +0.09 (tree); +0.06 (ECO); met (sign-off)
     - 0
     - 0 (router); sign-off antenna and LVS pass; DRC see the record
     - not measured
     - not measured
   * - `place-11 <route_7.rst>`_
     - cc8144a (RTL 40d7b66)
     - lll_engine
     - placement with the 1.0 ns data slew bound
     - -0.06
     - -0.06
     - -0.70 (before hold repair)
     - not routed
     - not run
     - 47,296 cells at synthesis
     - not measured
   * - `top route-5 <top_route_5.rst>`_
     - cc8144a (scratch, route-6 abstract)
     - flagtail
     - floorplan to GDS with the corrected TopMetal2 grid; whole sign-off run (SIGNOFF FAIL on two stale pending rows; 23 checks pass)
     - +0.06 (placement); +0.06 (tree); -0.82 (global route); -0.84 (flow's extraction after the ECO); -1.257 (sign-off, func), -0.087 (sign-off, shift recovery)
     - 0.00 (placement); -7.02 (ECO); -14.5 (sign-off)
     - +0.09 (tree); +0.07 (ECO); +0.092 (sign-off)
     - 0
     - 0 (router, before and after the ECO; sign-off DRC clean); antenna rounds left 1 net, sign-off antenna passes
     - not measured
     - not measured
   * - `cts-7, route-7, eco-5 <route_7.rst>`_
     - cc8144a; ECO stage with kept global routes (d08e64d)
     - lll_engine
     - clock tree, routing, ECO, GDS, abstract; whole sign-off run (SIGNOFF FAIL on a stale pending row; 22 checks pass)
     - -0.34 (tree); -1.06 (global route); -1.49 before the ECO, -0.49 after (flow's extraction); -0.477 (sign-off)
     - -1.00; -92.98; -12.27, -7.17; -2.72 (sign-off)
     - +0.04 (tree); -0.12, +0.03 (ECO); +0.051 (sign-off)
     - 0
     - 0 (router and sign-off DRC); 0 antenna nets
     - 1,008,600 (sign-off)
     - not measured
   * - `place-12, cts-8, route-8 <route_8.rst>`_
     - 1368fdc (RTL 40d7b66), scratch
     - lll_engine
     - placement on fitted wires, 2,077.92 x 1,288.98 um outline, port and SRAM output buffers, shared ties, clock gates split by extent; clock tree; routing with setup sizing on global-route parasitics; ECO: the first attempt failed in legalization beside the R banks, the second (channel middles open) was stopped after 45 minutes of incremental global routing that did not converge
     - -1.48 (placement); -4.37 (tree); -4.75 before, -2.51 after the global-route sizing; -2.80 before the ECO (flow's extraction, corner scale)
     - -26.78; -325.81; -486.81, -394.82; -383.37
     - -0.70 (placement, before hold repair); +0.04 (tree); -0.27 (global route); -0.24 (before the ECO)
     - 0 (24 extra iterations)
     - 0 (router); antenna rounds 67, 9, 3 nets
     - 1,084,160 after the tree (55% of the core)
     - 47.1% (placement), 55% (tree)
   * - `place-13, cts-9, route-9 <route_9.rst>`_
     - d3c88a0, scratch
     - lll_engine
     - seed table at all 16 places, bank clock gates whole; placement to GDS; ECO with its second setup repair buffering on estimates
     - -0.71 (placement); -0.85 (tree); -1.67 (global route after sizing); -1.05 before the ECO, -2.02 after (30 buffers in series from the ECO's second repair)
     - -11.17; -39.73; -130.71; -54.77, -135.54
     - -0.69 (placement, before hold repair); -0.09 (tree); -0.06, +0.04 (ECO)
     - 0
     - 0 (router); antenna rounds 3 nets, ECO 1 net
     - 1,089,928 after the tree
     - 49% (placement), 55% (tree)
   * - `cts-10, route-10 <route_9.rst>`_
     - f393be7, scratch, on place-13
     - lll_engine
     - tree with band buffers and balancing (skew 0.332 ns at slow); routing; ECO with the fix of 86a5418: repair -0.686 ns on the extraction, -0.894 ns on estimates after legalization, then the incremental global routing of 1,102 nets stopped on congestion (GRT-0232); a second ECO with the fallback of 9885ae1 in progress
     - -0.845 (tree); -1.60 (global route after sizing); -1.03 before the ECO
     - -37.99; -131.69; -62.69
     - +0.02 (tree)
     - 0
     - 0 (router); antenna rounds 6, 3, 1 nets
     - 1,092,100 after routing
     - 55% (tree)
   * - `cts-11, route-11 <route_9.rst>`_
     - 33efa51, scratch, on place-13
     - lll_engine
     - tree at 400 um stages without the builder's delay buffers (2.31 to 2.66 ns, skew 0.350 ns at slow); routing; ECO stopped in its full rerouting (GRT-0232 in the incremental one) once the RTL changed
     - -1.01 (tree); -1.49 (global route after sizing); -1.09 before the ECO
     - -39.00; -133.25; -46.62
     - +0.01 (tree); -0.12 before the ECO
     - 0
     - 0 (router)
     - 1,069,097 after the tree
     - 54% (tree)
   * - `cts-12 <route_9.rst>`_
     - aa84529, scratch, on place-13
     - lll_engine
     - tree balanced to a 0.15 ns window (2.375 to 2.668 ns at slow)
     - -0.77 (tree)
     - -28.03
     - -0.01 (tree)
     - not routed
     - not routed
     - not measured
     - 54% (tree)
   * - `place-14, cts-13 <place_14.rst>`_
     - 61acbe7 (engine logic restructured), flow of aa84529, scratch
     - lll_engine
     - synthesis to the tree stage
     - -0.05 (placement); -0.17 (tree, scan enable ports); +0.018 (tree, register paths)
     - -0.25; -2.35
     - +0.03 (tree)
     - not routed
     - not routed
     - 1,060,339 after the tree
     - 47.7% (placement), 53.9% (tree)
   * - `release of 3da2e09 <place_14.rst>`_
     - 3da2e09, clean clone, ``make signoff``
     - lll_engine
     - synthesis to detailed routing, stopped (its RTL failed to compile in Icarus for the four-state reset check)
     - +0.08 (placement); +0.01 (tree); -0.41 (global route), -0.10 (after sizing)
     - 0.00; 0.00; -31.89, -0.37
     - +0.03 (tree); -0.12 (global route)
     - 0
     - not finished
     - 1,058,997 after the tree
     - 53.9% (tree)
   * - `release of 0f3721e <place_14.rst>`_
     - 0f3721e, clean clone, ``make signoff``
     - lll_engine
     - in progress (the ECO when this row was written)
     - +0.05 (placement); +0.02 (tree); -0.56 (global route), -1.49 (after sizing: one net of 0.52 pF); -0.85 before the ECO (four endpoints behind that net, then -0.08)
     - 0.00; 0.00; -27.70, -8.47; -2.83
     - +0.02 (tree); -0.03 (global route); -0.03 before the ECO
     - 0
     - 0 (router)
     - not measured
     - not measured
   * - `release-3 <release_3.rst>`_
     - 356dad3, clean clone, ``make signoff``; finish stage of 10ed0a0
     - lll_engine
     - synthesis to the abstract; sign-off and the top's flow running
     - -0.11 (placement); -0.48 (tree, two clock-gating checks); -0.60 (global route), +0.01 (after three repair rounds); -0.18 before the ECO; -0.008 after it
     - -0.11; -0.67; -28.27, 0.00; -1.02; -0.01
     - +0.03 (tree); -0.38 (global route); -0.45 before the ECO; +0.03 after it
     - 0
     - 0 (router, after the ECO)
     - 1,059,144
     - 53.9% (final)
   * - `release-4 <release_4.rst>`_
     - ebf25a2 in release-3's clone, then c5eb655 (ECO refill); stages with unchanged inputs kept
     - lll_engine
     - ECO to sign-off, twice; first sign-off FAIL on DRC only (open row gaps), mutants open
     - -0.20 before the ECO; +0.01 after it; +0.158 (sign-off, func and mbist)
     - -1.19; 0.00; 0.00 (sign-off)
     - -0.51 before the ECO; +0.03 after it; +0.058 (sign-off, fast)
     - 0
     - 0 (router); antenna rounds 31, 5 (diodes beside the gates), 0; sign-off antenna pass
     - 1,059,926
     - 53.9% (final)
   * - `release-4 top <release_4.rst>`_
     - c5eb655's flow in release-3's clone (at 6c138e5 for sign-off), on the release-4 partition's views
     - flagtail
     - floorplan to finish; sign-off 24 checks pass, IR and LVS in error (stale taps, partition record missing), DRC not ended at the record
     - -0.09 (placement); -0.13 (tree); +0.14 (global route); +0.06 before the ECO; +0.09 after it; +0.276 (sign-off, func and mbist); +0.010 flat with the partitions
     - -0.27 (tree); 0.00 (sign-off)
     - -0.52 (placement); +0.08 (tree); -0.05 (global route); -0.04 before the ECO; +0.06 after it; +0.093 (sign-off, fast); +0.024 flat
     - 0
     - 0 (router, after the ECO); antenna rounds 19, 0 (route) and 75, 5, 3, 0 (ECO, one refill); sign-off routing and antenna pass
     - not recorded (the sign-off run had not ended)
     - die 13.92 mm2
   * - `release-5 <release_5.rst>`_
     - flow of 88c2c3c with the diode search of 41a25c2, RTL of 91e5b3d; every stage from synthesis
     - lll_engine
     - synthesis to sign-off: SIGNOFF OPEN, mutants only; clock-path slew 0.265 ns at slow (2 pins over 0.200)
     - -0.32 (tree); +0.025 (global route, second round); -0.02 before the ECO; -0.00 after it; +0.122 (sign-off, func and mbist)
     - -0.45; 0.00; -0.10; 0.00; 0.00 (sign-off)
     - -0.01 (tree); -0.10 before the ECO; +0.04 after it; +0.069 (sign-off, fast)
     - 0
     - 0 (router); antenna rounds 46, 6, 4 (route) and 31, 4, 3, 1, 0 (ECO); sign-off DRC, LVS and antenna pass
     - 1,062,919
     - 54.0% (final)
   * - `release-5 top <release_5.rst>`_
     - flow of ba2ad31 on the release-5 partition's views
     - flagtail
     - floorplan to sign-off: SIGNOFF OPEN, mutants and levels only; clock-path slew 0.733 ns on one trunk net
     - -0.29 (tree); +0.05 (global route); -0.00 before the ECO; +0.03 after it; +0.134 (sign-off, func and mbist)
     - -0.29; 0.00; 0.00; 0.00 (sign-off)
     - +0.08 (tree); -0.15 (global route); -0.03 before the ECO; +0.07 after it; +0.105 (sign-off)
     - 0
     - 0 (router); antenna rounds 26, 1, 0 (route) and 85, 5, 1, 0 (ECO); sign-off DRC, LVS and antenna pass
     - 745,978 (sign-off, top cells)
     - die 13.92 mm2
   * - `release-6 <release_6.rst>`_
     - 7328551, scratch clone; stages to routing kept from release-5 (same inputs)
     - lll_engine
     - ECO (routed clock repair, 3 repeaters) to sign-off: SIGNOFF OPEN, mutants only; clock-path slew 0.177 ns at slow
     - -0.02 before the ECO; +0.05 after it; +0.191 (sign-off, func and mbist)
     - -0.10; 0.00; 0.00 (sign-off)
     - -0.10 before the ECO; +0.04 after it; +0.068 (sign-off, fast)
     - 0
     - 0 (router); antenna rounds 36, 4, 3, 1, 0 (ECO); sign-off DRC, LVS and antenna pass
     - 1,063,229
     - 54.05% (final)
   * - `release-6 top <release_6.rst>`_
     - 7328551, scratch clone, on the release-6 partition's views
     - flagtail
     - floorplan to sign-off: SIGNOFF OPEN, mutants and levels only; clock-path slew 0.186 ns at slow (flat); flat clk skew 1.133 ns
     - -0.31 (tree); +0.06 (global route); -0.13 before the ECO; +0.10 after it; +0.227 (sign-off, func and mbist); +0.053 flat
     - -0.31; 0.00; -0.22; 0.00; 0.00 (sign-off)
     - +0.06 (tree); -0.12 (global route); -0.04 before the ECO; +0.04 after it; +0.087 (sign-off); +0.040 flat
     - 0
     - 0 (router); antenna rounds 22, 2, 0 (route) and 69, 4, 1, 0 (ECO); sign-off DRC, LVS and antenna pass
     - 743,792 (sign-off, top cells)
     - die 13.92 mm2
   * - `top route-6 <top_route_6.rst>`_
     - 1368fdc with the merge select of 3990353, scratch, on route-8's clock-tree views
     - flagtail
     - floorplan to finish; sign-off's slack, clocks, electrical, routing, antenna, placement and goals checks
     - -0.16 (placement); -0.06 (tree); +0.17 (global route after sizing); +0.16 (flow's extraction after the ECO); +0.279 (sign-off, func)
     - -0.16; -0.07; 0.00; 0.00; 0.00 (sign-off)
     - +0.07 (tree); +0.09 (global route); +0.06 (ECO); +0.096 (sign-off)
     - 0
     - 0 (router, after the ECO); antenna rounds 81, 3, 0; sign-off routing and antenna pass
     - 747,980 (sign-off, top cells)
     - die 13.92 mm2 (goal 14 mm2)
