# flagtail-lll

flagtail is the lattice-reduction preprocessor of a 4x4 LTE small-cell receiver. For every tone it takes
the upper-triangular channel factor R from the QR unit (16-bit components, four 64-bit beats), runs
complex LLL on it (size reduction, Lovasz test, column swaps restored by a Givens rotation), and sends the
reduced R and the unimodular T (8-bit components) to the detector on a 128-bit stream. It is built on IHP
SG13G2 for 133 MHz as a top level (`flagtail`) with four copies of one hardened engine partition
(`lll_engine`), each holding four 256x64 SRAMs. Configuration and memory BIST go over AXI4-Lite.

![flagtail after routing (top route-2, scratch run of the flow of 3b4b370 with the ECO stage of 4818d3f, route-6 partitions): four engine partitions, the top's logic in the spine between them, the AXI4-Lite pins at the north-west corner and the test pins at the north-east corner with their wires down the side margins; picture by flow/image.tcl](doc/images/flagtail_routed.png)

![lll_engine partition after placement (place-8): the SRAM column on the west edge, as high as the core, with cell bands along the macros](doc/images/lll_engine_placed.png)

The design is **not signed off**. Both levels have been taken from their RTL to a routed GDS and
through `signoff run`. The partition (route-6 with its ECO stage) gets SIGNOFF OPEN: 23 checks pass,
among them hold, DRC, LVS, routing, IR, the RTL comparison and gate-level simulation, and setup still
misses by 0.74 ns. The top (route-2, on that partition) gets SIGNOFF FAIL: 22 checks pass, among them
DRC, LVS, routing, antenna, the RTL comparison and gate-level simulation, and IR drop (19.4% against
0.9%), slack, clock and electrical checks fail. Every miss is listed below and in `signoff/pending`.

## Targets and measured results

Figures are at the slow corner (slow_1p08V_125C) with 5% OCV and 225 ps setup uncertainty, and each
row names its run and commit. Function figures come from the testbench on the RTL of 40d7b66 (CI run
of 50c6f46). The partition's layout comes from the flow of 3134330 with the ECO stage of 50c6f46
(runs place-10, cts-6, route-6, eco-1), and its sign-off figures from `signoff run
signoff/lll_engine.toml` on that layout. The top's layout (route-2) comes from a scratch run of the
flow of 3b4b370 with the ECO stage of 4818d3f on that partition's abstract, and its sign-off figures
from `signoff run signoff/flagtail.toml` on that layout. The runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, partition, placement | 7.518 ns (133 MHz), within 5% | WNS -1.23 ns, TNS -8.49 ns (place-10; lane 0's multiplier); -0.30 ns on place-8 | runs/route_6.rst, runs/placement_7.rst | missed on place-10 |
| Core clock, partition, sign-off | setup and hold not negative | setup -0.74 ns in func and mbist (141 endpoints, TNS -22.5 ns), the multiplier of lane 0 from `b_in` to `high_term`; hold met in every mode and corner | route-6 with eco-1, `signoff run signoff/lll_engine.toml` | setup missed, listed |
| Core clock, top, placement and tree | 7.518 ns | +0.03 ns after placement, +0.07 ns setup and +0.04 ns hold after the tree (route-2) | runs/top_route_2.rst | met |
| Core clock, top, sign-off | setup and hold not negative | route-2 (whole run): setup -0.549 ns in func and mbist (merge-stage select paths, 46 endpoints), hold -0.050 ns (one scan input), recovery -1.165 ns in shift (`rst_n` through the reset bypass); route-3 (partial run): setup -0.301 ns, -2.725 ns on `scan_out[5]` through a moved ECO buffer, recovery -0.412 ns in shift, hold met (+0.091 ns) | `signoff run signoff/flagtail.toml` on route-2, and with `--only` on route-3 | missed, listed |
| Flat timing across the hierarchy | setup and hold not negative | setup -0.910 ns, hold -0.064 ns (func, slow; worst boundary path -0.159 ns) | `scripts/flat_timing.tcl` on route-2's sign-off netlists and parasitics | missed; fast corner and other modes not run |
| Register clock | 15.036 ns, edge-aligned | more than +3.7 ns at the top's placement (ab9a49d) | runs/placement_2.rst | met at placement |
| Throughput | one tone every 44 cycles | 41.9 cycles a tone after tone 256 | `signoff run signoff/flagtail.toml --only bench`, figure bench_cycles_per_tone | met |
| 1,200-tone slot | within 66,500 cycles | 54,070 cycles | same run, figure bench_slot_cycles | met |
| Three-lane throughput | at most 55 cycles a tone | 45.27 | `python3 scripts/checks/three_lanes.py` | met |
| Swap-rotate loop | at most 30 cycles | 27 at 4 lanes, 29 at 3 | `tests/engine/run_core.sh -l 4`, `-l 3` | met |
| Engine budget | 168 cycles a tone at 4 lanes, 210 at 3 | 169.9 and 183.3 on one engine alone; 167.6 (41.9 x 4) with four engines in the testbench | `tests/engine/run_core.sh` on `rayleigh.hex`; bench | 4 lanes alone missed by 1.9 cycles, met in the block |
| Bit-exact against the reference model | every tone | every vector file at 4 and 3 lanes, all 12 testbench runs pass (RTL) | `tests/engine/run_core.sh`, bench check | met on the RTL |
| Gate-level simulation | bench passes on the netlists | 24 of 24 runs pass on each level's synthesized and final netlists, from random starts and from all ones | both levels' sign-off runs, gatesim | met |
| Netlist against RTL | proved equal | both levels: final netlist equal to the synthesized one (equiv) and to the RTL (rtl; at the top 4 of 20,364 compare points rest on 20,000 random cycles) | both levels' sign-off runs, equiv and rtl | met |
| Coverage | 90% of lines and branches | 99.3% and 97.7% (top), 99.5% and 97.6% (partition) | `signoff run --only coverage` | met |
| Mutants, top | 26 of 30, 14 of 20 in control | 25 of 30, 17 of 20 | CI run of 50c6f46 | general draw missed by one, listed |
| Mutants, partition | 26 of 30, 14 of 20 in control | 22 of 30, 13 of 20 | CI run of 50c6f46 | both draws missed, listed |
| Partition size | 17,000 cells planned, size check 51,000 | 47,296 cells in the synthesized netlist (40d7b66) | sign-off size check | size check met, 2.8 times the plan |
| Top size | 11,000 cells planned, size check 33,000 | 15,153 cells in the synthesized netlist; 28,105 placed cells after routing (6,471 of them tie cells) | top sign-off run on route-2 | size check met |
| Partition utilization | 52% | 50% at placement, 55% after the clock tree (cts-6) | runs/route_6.rst | missed after the tree |
| Channel between partitions | at most 30 um | 29.76 um | `scripts/check_floorplan.tcl` | met |
| Block outline | 1.5:1 | 4,263.36 x 2,842.56 um (1.49984:1, spine 264.6 um) | top sign-off run on route-2 | met |
| Clock insertion and skew, partition | 5.1 ns, 0.7 ns | typical 1.52 to 1.95 ns, skew 0.43 ns (mode func, sign-off's parasitics of route-6 with eco-1) | `scripts/clock_tree.tcl` | met at the typical corner; slow and fast not measured on this layout |
| Clock-pin slew | 150 ps at the typical corner | 22 of 5,316 pins over, worst 291 ps, after the ECO routed every net again (94 ps on route-5) | partition sign-off run, clocks | missed, listed |
| Routing, partition | no global-route overflow, no DRC | no overflow, 0 violations after detailed routing and after the ECO's routing; sign-off's routing and LVS checks pass; 40 nets over the antenna ratio; sign-off DRC 0 violations (density not checked) | route-6, eco-1 and the sign-off run | antennas missed |
| Static IR drop, partition | 2% per rail at 1.25 x virus power | sign-off's ir check passes on route-6 with eco-1 (power 108.8 mW on the virus run) (ideal supplies on the 81 TopMetal1 pin shapes of each rail); 1.0 mV (0.08%) and 1.3 mV (0.11%) on route-5 | sign-off runs | met at the partition |
| Static IR drop, top | 0.9% per rail at virus power, fed at the five taps | 19.36% on VDD (232 mV), 11.20% on VSS, power 488.9 mW | top sign-off run on route-2 | missed, listed |
| Static IR drop, stacked | 1.6% at virus power | not run (top far over its share) | | open |
| Clock insertion and skew, flat top | 5.1 ns, 0.7 ns | route-2: 2.59 to 4.07 ns, skew 1.48 ns; route-3 (delay chain sized to the partitions' registers): 3.18 to 4.16 ns, skew 0.98 ns on clk, reg_clk 2.56 to 3.13 ns (func, slow, sign-off's parasitics) | `scripts/clock_tree.tcl` | insertion met, skew missed |
| Routing, top | no overflow, no DRC | global routing without overflow, 0 violations after detailed routing and after the ECO; sign-off's routing, antenna, LVS and DRC checks pass (partitions as black boxes, density not checked) | route-2 and its sign-off run | met |
| Format-limit exits on Rayleigh channels | listed deviation | 1 in 100,000 tones | `python3 -m model.stats --tones 100000` | recorded |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the
bit-exact reference model with its vectors, the full-size RTL of both levels, the self-checking
top-level testbench (12 runs, all pass), coverage, the own function checks (four-state reset,
crossing-register resets, virus activity, three-lane throughput; `doc/own_checks.rst`), constraints
for the three modes of both levels, scan stitching with its own shift simulation (`doc/dft.rst`), the
own measurement scripts (`doc/measurements.rst`), the flow stages from synthesis to GDS with an ECO
stage after routing and the partition's abstract taken from its routed layout, the partition's
floorplan, and the top's floorplan, which now routes without overflow (port pins over the side
margins, tie cells beside the partitions' far-side pins). At sign-off both levels pass DRC, LVS,
routing, the RTL comparison and gate-level simulation, and CI (`make test` on a clean clone of e5a7979)
passes.

Open:

- Partition sign-off (route-6 with eco-1): setup -0.74 ns on lane 0's multiplier; 5 slew and 14
  capacitance pins over their limits; 22 clock pins over 150 ps at the typical corner; 40 nets over
  the antenna ratio. Each is on a row of `signoff/pending` (`runs/route_6.rst`). A scratch ECO with
  antenna rounds (eco-3, ECO stage of 55e4f0d) brought the flow's antenna count from 40 to 7 nets
  with hold met and setup -0.72 ns, but it was not taken to sign-off.
- Top sign-off (route-2, whole run): static IR drop 19.4% on VDD and 11.2% on VSS against 0.9%,
  since the edge straps reach the TopMetal2 mesh over the partitions only through the TopMetal1 of
  the side margins and the channel; the north-south TopMetal2 straps over the partitions (review
  finding 9) are not built. Setup -0.55 ns, hold -0.05 ns and recovery -1.17 ns in shift; port
  registers 0.71 ns from the mean arrival against 0.5 ns; 177 ports with no buffer. Route-3, with
  the flow of 15d21dc (port buffers, a data slew bound, ECO margins, the delay chain sized to the
  partitions' registers, diodes at the partitions' pins), went through a partial run only (layout,
  logic and timing checks): hold met, structure, crossings and antenna pass, setup -0.30 ns,
  recovery -0.41 ns in shift, port registers 0.68 ns from the mean, and an ECO buffer that
  legalization moved far from its net gives -2.72 ns on `scan_out[5]` and most of the electrical
  misses (`runs/top_route_2.rst`). The top's verdict is also held open by the partition's.
- Own measurements on the top: flat timing and flat clock skew were run on route-2 in func at the
  slow corner only; the stacked IR drop, the TopMetal2 spacing check and the scan-shift simulation of
  the top's final netlist were not run. `make signoff` has not been run from a clean checkout.
- Partition timing at placement: -1.23 ns on place-10, against -0.30 ns on place-8.
- Partition utilization 55% after the clock tree, against 52%.
- Mutation draws: partition 22 of 30 and 13 of 20, top 25 of 30 (listed in `signoff/pending`); the
  survivors are answered in `doc/verification.rst`.
- RTL freeze is not declared.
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
