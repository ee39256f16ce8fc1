# flagtail-lll

flagtail is the lattice-reduction preprocessor of a 4x4 LTE small-cell receiver. For every tone it takes
the upper-triangular channel factor R from the QR unit (16-bit components, four 64-bit beats), runs
complex LLL on it (size reduction, Lovasz test, column swaps restored by a Givens rotation), and sends the
reduced R and the unimodular T (8-bit components) to the detector on a 128-bit stream. It is built on IHP
SG13G2 for 133 MHz as a top level (`flagtail`) with four copies of one hardened engine partition
(`lll_engine`), each holding four 256x64 SRAMs. Configuration and memory BIST go over AXI4-Lite.

![flagtail after routing (top route-4, scratch run of the flow of a51f001 on the route-6 partitions with eco-1): four engine partitions under the north-south TopMetal2 straps of the power grid, the edge straps along the north and south edges and the spine straps between the rows; picture by flow/image.tcl](doc/images/flagtail_routed.png)

![lll_engine partition after placement (place-11, flow of cc8144a): the SRAM column on the west edge, as high as the core, with cell bands along the macros; picture by flow/image.tcl, reduced to 900 pixels and 64 colours](doc/images/lll_engine_placed.png)

The design is **not signed off**. Both levels have been taken from their RTL to a routed GDS and
through `signoff run`. The partition (route-7 with its ECO stage eco-5, flow of cc8144a with the
ECO of d08e64d) passes 22 checks, among them DRC, LVS, routing, antenna (0 nets, 40 on route-6), IR,
hold, the RTL comparison and gate-level simulation; setup (-0.48 ns, -0.74 ns on route-6), 17 clock
pins, one SRAM output's load and 237 unbuffered ports keep it open. The top (route-5, flow of
cc8144a on route-6's partition views) passes 23 checks, DRC now among them with the corrected
TopMetal2 grid (2,006 items on route-4), static IR drop (0.67% on VDD, 0.51% on VSS against 0.9%),
electrical, LVS, routing and antenna; setup (-1.26 ns, from the ECO's second electrical pass, since
repaired in the flow), recovery in shift (-0.09 ns) and two clock pins keep it open. Both verdicts
read SIGNOFF FAIL only because each run still held pending rows for misses that it had fixed (removed
since). Every miss is listed below and in `signoff/pending`.

## Targets and measured results

Figures are at the slow corner (slow_1p08V_125C) with 5% OCV and 225 ps setup uncertainty, and each
row names its run and commit. Function figures come from the testbench on the RTL of 40d7b66, frozen
(CI runs of 50c6f46 and 56a7e72). The partition's layout comes from a scratch run of the flow of
cc8144a with the ECO stage of d08e64d (runs place-11, cts-7, route-7, eco-5; `runs/route_7.rst`),
and its sign-off figures from `signoff run signoff/lll_engine.toml -j 7 --record` on that layout.
The top's layout (route-5) comes from a scratch run of the flow of cc8144a on the abstract of the
earlier partition layout (route-6 with eco-1), and its sign-off figures from `signoff run
signoff/flagtail.toml -j 6 --record` on that layout (`runs/top_route_5.rst`). Own measurements
(flat timing, flat clock, strict antenna, scan shift) are still those of route-4 on route-6, using
sign-off's netlists and parasitics of both levels. The runs are listed in
`runs/README.rst`.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, partition, placement | 7.518 ns (133 MHz), within 5% | WNS -0.06 ns, TNS -0.06 ns (place-11, flow of cc8144a; one sequencer endpoint); place-10 (route-6's placement) -0.23 ns, TNS -0.64 ns | runs/route_7.rst | met |
| Core clock, partition, sign-off | setup and hold not negative | route-7 with eco-5: setup -0.477 ns in func and mbist (21 endpoints, TNS -2.72 ns), lane 0's multiplier from `a_in` to `high_term`, capture clock 0.38 ns early; hold +0.051 ns, met in every mode and corner (route-6 with eco-1: -0.744 ns) | `signoff run signoff/lll_engine.toml` on route-7 | setup missed, listed |
| Core clock, top, placement and tree | 7.518 ns | +0.06 ns after placement, +0.06 ns setup and +0.09 ns hold after the tree (route-4, and route-5 on the flow of cc8144a) | runs/top_route_4.rst, runs/route_7.rst | met |
| Core clock, top, sign-off | setup and hold not negative | route-5: setup -1.257 ns in func and mbist (west merge stage's select tree through two `sg13g2_buf_1` of the ECO's second electrical pass, 24 endpoints, TNS -14.5 ns), recovery -0.087 ns in shift (`rst_n`, 16 endpoints); hold +0.092 ns, met in every mode and corner (route-4: -0.515 ns) | `signoff run signoff/flagtail.toml` on route-5 | missed, listed; the ECO stage repairs setup after that pass since fb35f49 |
| Flat timing across the hierarchy | setup and hold not negative | route-4, slow: setup -1.893 ns in func and mbist, -2.016 ns in shift (`rst_n` through both reset bypasses into the partitions, -2.008 ns), hold +0.106 ns; the worst path across a partition edge in func is +0.235 ns; fast corner: setup +1.70 ns (+2.26 in shift), hold +0.015 ns in every mode | `scripts/flat_timing.tcl` on sign-off's netlists and parasitics | missed at the slow corner |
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
| Block outline | 1.5:1 | 4,434.24 x 2,955.96 um (1.50010:1), edge margins of 102.06 um for the power grid | `runs/top_route_4.rst` | met |
| Clock insertion and skew, partition | 5.1 ns, 0.7 ns | slow 2.40 to 2.95 ns (skew 0.55 ns), typical 1.52 to 1.95 ns (0.43), fast 1.04 to 1.38 ns (0.33), the same in func, shift and mbist (route-6 with eco-1) | `scripts/clock_tree.tcl` | met |
| Clock-pin slew | 150 ps at the typical corner | partition route-7: 17 of 5,316 pins over, worst 413.6 ps on a 350 um leaf net of the sequencer's gated clock drawn by the tree stage (route-6 with eco-1: 22 pins, 291 ps); top route-5: 2 pins at 169 ps, the register clock's reset synchronizer 700 um from its leaf buffer | both levels' sign-off runs, clocks | missed, listed |
| Routing, partition | no global-route overflow, no DRC | route-7: no overflow, 0 violations after detailed routing and after the ECO's routing; sign-off's routing, LVS and antenna checks pass (0 nets; 40 on route-6 with eco-1); sign-off DRC 0 violations (density not checked) | route-7, eco-5 and the sign-off run | met |
| Static IR drop, partition | 2% per rail at 1.25 x virus power | route-7 with eco-5: 1.04 mV (0.087%) on VDD, 0.94 mV (0.078%) on VSS, power 109.1 mW on the virus run (ideal supplies on the 81 TopMetal1 pin shapes of each rail) | partition sign-off run, ir | met at the partition |
| Static IR drop, top | 0.9% per rail at virus power, fed at the five taps | route-5: 0.665% on VDD (7.98 mV), 0.506% on VSS (6.07 mV), power 493.9 mW (route-4: 0.63% and 0.47%; route-2: 19.4% and 11.2%) | top sign-off run on route-5, ir | met |
| Static IR drop, stacked | 1.6% at virus power | 8.99 mV (0.749%) on VDD at `u_eng3`, 5.38 mV (0.448%) on VSS at `u_eng2` (top route-5 with partition route-7) | `scripts/ir_stack.py` on both levels' sign-off runs | met |
| Clock insertion and skew, flat top | 5.1 ns, 0.7 ns | route-4, clk: slow 3.17 to 4.19 ns (skew 1.02 ns), typical 2.02 to 2.69 (0.67), fast 1.39 to 1.89 (0.51); reg_clk: slow 2.52 to 4.06 (1.53), typical 0.99, fast 0.69; the same in every mode | `scripts/clock_tree.tcl` | insertion met, skew missed at slow (clk, reg_clk) and typical (reg_clk) |
| Routing, top | no overflow, no DRC | route-5: global routing without overflow, 0 violations after detailed routing and after the ECO; sign-off's routing, antenna and LVS checks pass, and its DRC finds nothing with the grid of bbc5def (route-4: 2,006 items; partitions as black boxes, density not checked) | route-5 and its sign-off run | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line wider than 5 um over 50 um | closest 5.000 um | `scripts/check_tm2_spacing.py` on route-5's GDS | met |
| Scan shift on the final netlists | every chain shifts | top 8 chains, 27,850 bits; partition 4 chains, 21,520 bits; 0 mismatches | `scripts/scan/run.sh` on sign-off's netlists of route-4 and of route-6 with eco-1 | met |
| Antennas across the partition edge | ratio at most 220 with the stricter deck | route-3: 67 nets over (worst 1,460), 33 of them partition outputs behind ECO buffers; route-4: 55 nets over (worst 737), 19 of them at ECO buffers behind partition outputs, 32 inside the partition | `scripts/checks/strict_antenna.py` | partition route-7 with eco-5 alone: no item in 31 categories (23 minutes); top `topm` (route-5 with the ECO of fb35f49, on route-6's partition): 3 top nets and 47 inside route-6's partition (route-4: 20 and 32) |
| Format-limit exits on Rayleigh channels | listed deviation | 1 in 100,000 tones | `python3 -m model.stats --tones 100000` | recorded |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the
bit-exact reference model with its vectors, the full-size RTL of both levels, frozen at 40d7b66
(`doc/specification.rst`, RTL freeze), the self-checking top-level testbench (12 runs, all pass),
coverage, the own function checks (four-state reset, crossing-register resets, virus activity,
three-lane throughput; `doc/own_checks.rst`), constraints for the three modes of both levels, scan
stitching with its own shift simulation, which passes on both levels' final netlists
(`doc/dft.rst`), the own measurement scripts (`doc/measurements.rst`), the flow stages from synthesis
to GDS with an ECO stage after routing and the partition's abstract taken from its routed layout,
placement within 5% of the period at both levels on the flow of cc8144a (partition -0.06 ns on
place-11, top +0.06 ns on route-5), the partition's floorplan, the top's floorplan, and the top's power grid, whose north-south
TopMetal2 straps over the partitions bring the top's static IR drop to 0.67% and the stacked drop to
0.75% against 1.6%. At sign-off both levels pass DRC, LVS, routing, antenna, IR, hold, the RTL
comparison and gate-level simulation (partition route-7, top route-5), and CI (`make test` on a clean clone of 8ef2f0a with an empty home, 38 minutes) passes.

Open:

- Partition sign-off (route-7 with eco-5, `runs/route_7.rst`): setup -0.477 ns on lane 0's
  multiplier, whose capture clock arrives 0.38 ns before its launch clock; 17 clock pins over 150 ps
  at the typical corner (worst 414 ps, a 350 um leaf net of the sequencer's gated clock from the
  tree stage); one SRAM output at 65.9 fF against 64 fF; 237 ports that meet logic with no buffer
  (178 on route-6, which the pending list did not name before). Port buffers are now in the
  partition's configuration and have not been run. The ECO stage now keeps the global routes of the
  nets that its repair leaves alone: the clock arrivals stayed within 8 ps (eco-4 had moved them by
  1 ns), and antenna rounds left no net.
- Top sign-off (route-5, `runs/top_route_5.rst`): setup -1.257 ns on the west merge stage's select
  tree, where the ECO's second electrical pass put two `sg13g2_buf_1` for fanout and no setup repair
  followed; recovery -0.087 ns in shift from `rst_n`; two clock pins of the register clock's reset
  synchronizer at 169 ps, about 700 um from their leaf buffer. The ECO stage of fb35f49 repairs setup
  and hold after that pass; run again on route-5's routed database (scratch, `topm`) it gave setup
  -0.34 ns and hold +0.09 ns in the flow's extraction (-0.84 ns and +0.07 ns on route-5), 0 routing
  violations and no net over the antenna ratio. Sign-off's timing, electrical, clock, routing and
  antenna checks alone on it: setup -0.708 ns (the same select tree), recovery in shift met
  (+0.103 ns), electrical, routing and antenna pass, the two clock pins at 187 ps; DRC, LVS, IR and
  the other checks were not run on it. The remaining setup miss is a chain of seven `sg13g2_buf_2`
  that placement's electrical repair built for the select's fanout (5.5 ns in all).
- The partition's port buffers (configured, not yet run) and a new top run on the partition's new
  views come next; the top's current layout sits on route-6's partition views. The top ran on route-6's partition
  views, not route-7's, and its verdict is also held open by the partition's.
- Flat timing on route-4 misses: setup -1.89 ns in func and mbist and -2.02 ns in shift at the slow
  corner, the shift figure from `rst_n` through the top's and the partition's reset bypasses
  (the 5.0 ns bound spans both levels' reset trees); hold is met (+0.106 ns), and the fast corner
  passes in every mode. Flat clock skew is
  1.02 ns on clk and 1.53 ns on reg_clk at the slow corner against 0.7 ns, insertion at most 4.19 ns.
- The strict antenna check found 67 nets over a ratio of 220 on route-3 (33 partition outputs behind
  ECO buffers, 32 inside the partition). On route-4 it finds 55 (worst 737): 20 top-level nets, 19
  of them at the inputs of ECO buffers that the repair put behind partition outputs, 3 partition
  inputs and the same 32 inside the partition. On the partition's route-7 with eco-5 alone it finds
  nothing. On `topm` (route-5 with the ECO of fb35f49) it finds 3 top nets (20 on route-4) and 47
  inside route-6's partition; it has not been run on a top that holds route-7.
- `make signoff` has not been run from a clean checkout (the two levels' flows and sign-off runs
  together take longer than a working session).
- Partition utilization 55% after the clock tree, against 52%.
- Mutation draws: partition 22 of 30 and 13 of 20, top 25 of 30 (listed in `signoff/pending`); the
  survivors are answered in `doc/verification.rst`.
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
