# flagtail-lll

flagtail is the lattice-reduction preprocessor of a 4x4 LTE small-cell receiver. For every tone it takes
the upper-triangular channel factor R from the QR unit (16-bit components, four 64-bit beats), runs
complex LLL on it (size reduction, Lovasz test, column swaps restored by a Givens rotation), and sends the
reduced R and the unimodular T (8-bit components) to the detector on a 128-bit stream. It is built on IHP
SG13G2 for 133 MHz as a top level (`flagtail`) with four copies of one hardened engine partition
(`lll_engine`), each holding four 256x64 SRAMs. Configuration and memory BIST go over AXI4-Lite.

![flagtail after placement: four engine partitions around the spine, register strip on the north edge](doc/images/flagtail_placed.png)

The design is **not signed off**. Both levels have been synthesized and placed, and the partition has been taken
through its clock tree into routing. Timing, routing, the top on the routed partition and the sign-off
runs are still open; the lists below say exactly where each stands.

## Targets and measured results

Figures are at the slow corner (slow_1p08V_125C) with 5% OCV and 225 ps setup uncertainty, and each
row names its run and commit. Function figures come from the testbench at commit 6bbf8f3 (RTL c3c7912). The runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, partition | 7.518 ns (133 MHz), placement within 5% | WNS -0.13 ns, TNS -0.89 ns at placement (place-5, 8643427); with the SRAM pairs by bank type -0.65 ns at placement, -0.81 ns after the clock tree, -2.67 ns on global-route parasitics (route-3, 97ec213) | runs/placement_5.rst, runs/route_3.rst | met at placement on 8643427, missed on the present floorplan |
| Core clock, top | 7.518 ns | WNS -0.34 ns at placement on the partition abstract of place-3 (c087ec1) | runs/placement_3.rst | met then, not rerun on the present partition |
| Register clock | 15.036 ns, edge-aligned | more than +3.7 ns at the top's placement (ab9a49d) | runs/placement_2.rst | met at placement |
| Throughput | one tone every 44 cycles | 41.9 cycles a tone after tone 256 | `signoff run signoff/flagtail.toml --only bench`, figure bench_cycles_per_tone | met |
| 1,200-tone slot | within 66,500 cycles | 54,070 cycles | same run, figure bench_slot_cycles | met |
| Three-lane throughput | at most 55 cycles a tone | 45.27 | `python3 scripts/checks/three_lanes.py` | met |
| Swap-rotate loop | at most 30 cycles | 27 at 4 lanes, 29 at 3 | `tests/engine/run_core.sh -l 4`, `-l 3` | met |
| Engine budget | 168 cycles a tone at 4 lanes, 210 at 3 | 169.9 and 183.3 on one engine alone; 167.6 (41.9 x 4) with four engines in the testbench | `tests/engine/run_core.sh` on `rayleigh.hex`; bench | 4 lanes alone missed by 1.9 cycles, met in the block |
| Bit-exact against the reference model | every tone | every vector file at 4 and 3 lanes, all 12 testbench runs pass | `tests/engine/run_core.sh`, bench check | met |
| Coverage | 90% of lines and branches | 99.3% and 97.7% (top), 99.5% and 97.6% (partition) | `signoff run --only coverage` | met |
| Mutants, top | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff run signoff/flagtail.toml --only bench,mutants` | met |
| Mutants, partition | 26 of 30, 14 of 20 in control | 22 of 30, 13 of 20 | `signoff run signoff/lll_engine.toml --only bench,mutants` | both draws missed, listed |
| Partition size | 17,000 cells planned, size check 51,000 | 46,048 cells in the synthesized netlist (c3c7912) | `signoff run --only size` | size check met, 2.7 times the plan |
| Top size | 11,000 cells planned, size check 33,000 | 15,180 cells in the synthesized netlist | synthesis of 885cb86 | size check met |
| Partition utilization | 52% | 50% at placement, 54% after the clock tree (cts-3) | runs/route_3.rst | missed after the tree |
| Channel between partitions | at most 30 um | 29.76 um | `scripts/check_floorplan.tcl` | met |
| Block outline | 1.5:1 | 4,094.40 x 2,729.16 um (1.500:1) | floorplan | met |
| Clock insertion and skew, partition | 5.1 ns, 0.7 ns | 2.47 to 2.93 ns, skew 0.47 ns at the slow corner (cts-3, placement parasitics) | `scripts/clock_tree.tcl` | met before routing |
| Clock-pin slew | 150 ps at the typical corner | 280 ps (cts-3) | same | missed |
| Routing, partition | no global-route overflow, no DRC | 3,970 crossings over the SRAMs; detailed routing at 5,934 violations after its third iteration, still running when recorded (route-3) | runs/route_3.rst | missed |
| Static IR drop | 2% per rail at 1.25 x virus power | not run | | open |
| Format-limit exits on Rayleigh channels | listed deviation | 1 in 100,000 tones | `python3 -m model.stats --tones 100000` | recorded |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the
bit-exact reference model with its vectors, the full-size RTL of both levels, the self-checking
top-level testbench (12 runs, all pass), coverage, the top's mutation score, the own function checks
(four-state reset, crossing-register resets, virus activity, three-lane throughput; `doc/own_checks.rst`),
constraints for the three modes of both levels, scan stitching with its own shift simulation
(`doc/dft.rst`), the own measurement scripts (`doc/measurements.rst`), the flow stages from synthesis
to GDS with the partition's abstract taken from its routed layout, and CI.

Open:

- Partition layout. The SRAM column blocks every wire across it, and the placer puts core logic on
  both sides of it, so global routing keeps 3,970 overflowing crossings over the macros (route-3).
  Next: a fence for the bank logic beside the channels' east ends, or a column across the whole
  height. Detailed routing, the final views, the GDS and the partition's sign-off run follow from it.
- Partition timing: -0.81 ns after the clock tree. The norm sums of the Lovasz compare start behind a
  binary column index (a one-hot copy is the fix), and the bank address paths follow the detour around
  the column. Clock-pin slew is 280 ps against 150 ps at the typical corner.
- Partition utilization 54% after the clock tree, against 52%.
- The route stage does not yet repair on global-route parasitics or place antenna diodes: with the
  present overflow both ran past 10 to 20 minutes without ending (runs/route_3.rst).
- The top on the routed partition's abstract: its clock tree, routing, GDS and sign-off run, and its
  TopMetal2 north-south straps over the partitions (review finding 9).
- Power, IR drop, flat timing and the stacked-drop script on real layouts; the measurement scripts are
  written and were seen to fail on bad inputs, but have run only on the placed and clock-tree databases.
- The partition's mutation draws: 22 of 30 against 26, and 13 of 20 control mutants against 14. The
  survivors and why the ports cannot show them are in `doc/verification.rst` (listed in
  `signoff/pending`).
- RTL freeze is not declared, because the partition's timing fix is an RTL change.
- The engine alone averages 169.9 cycles a tone at four lanes against 168; in the block the four
  engines reach 41.9 cycles a tone, which the testbench holds to 42.

Deviation from the requirements: a tone whose size reduction would need a T entry outside 8 bits leaves
with the format status bit set, meeting neither condition, as the specification's Arithmetic section
states.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 PDK
(`PDK_ROOT`), and Python 3.11 with NumPy and pytest.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the own function checks, synthesis of both levels and the partition through scan stitching with the floorplan check, and `signoff run --early` on both levels |
| `make lll_engine-finish` | The partition from its RTL to the final database, netlist, parasitics and GDS |
| `make abstract` | The partition's LEF and one Liberty view per corner, from its routed layout |
| `make flagtail-finish` | The top on the partition's abstract, to its GDS |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the own measurements (clock tree, flat timing, stacked IR drop, TopMetal2 spacing, scan shift, function checks) |
| `make own-checks` | Four-state reset, crossing-register resets, virus activity, three-lane throughput (`doc/own_checks.rst`) |
| `python3 -m model.gen_vectors` | Writes the test vectors in `tests/cases/` |
| `python3 -m model.cycle_model` | Engine cycles a tone at 3 to 6 lanes |

`build/` is created by the flow; it may be a link to a cache folder. Documents: `doc/specification.rst`
(the plan, with floorplan and clocking), `doc/interface.rst` (ports and registers), `doc/engine.rst`,
`doc/model.rst`, `doc/verification.rst`, `doc/own_checks.rst`, `doc/dft.rst`, `doc/implementation.rst`,
`doc/measurements.rst`, `doc/design_review.rst`.
