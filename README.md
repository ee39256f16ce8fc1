# flagtail-lll

flagtail is the lattice-reduction preprocessor of a 4x4 LTE small-cell receiver. For every tone it takes
the upper-triangular channel factor R from the QR unit (16-bit components, four 64-bit beats), runs
complex LLL on it (size reduction, Lovasz test, column swaps restored by a Givens rotation), and sends the
reduced R and the unimodular T (8-bit components) to the detector on a 128-bit stream. It is built on IHP
SG13G2 for 133 MHz as a top level (`flagtail`) with four copies of one hardened engine partition
(`lll_engine`), each holding four 256x64 SRAMs. Configuration and memory BIST go over AXI4-Lite.

![flagtail after placement: four engine partitions around the spine, register strip on the north edge](doc/images/flagtail_placed.png)

The design is **not signed off**. It has been taken through placement at both levels; clock tree,
routing, GDS and the sign-off run are still to come.

## Targets and measured results

Figures come from commit c087ec1 (RTL 737398f and the flow) at the slow corner (slow_1p08V_125C) with 5%
OCV and 225 ps setup uncertainty, unless a row says otherwise. The runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, partition | 7.518 ns (133 MHz) | WNS -1.07 ns, TNS -14.65 ns at placement, ideal clocks | runs/placement_3.rst | missed (target within 5%, -0.38 ns) |
| Core clock, top | 7.518 ns | WNS -0.34 ns, TNS -2.17 ns at placement, ideal clocks | runs/placement_3.rst | within 5% |
| Register clock | 15.036 ns, edge-aligned | more than +3.7 ns at the top's placement (commit ab9a49d) | runs/placement_2.rst | met at placement |
| Throughput | one tone every 44 cycles | 41.9 cycles a tone after tone 256 | `signoff run signoff/flagtail.toml --only bench`, figure bench_cycles_per_tone | met |
| 1,200-tone slot | within 66,500 cycles | 54,070 cycles | same run, figure bench_slot_cycles | met |
| Swap-rotate loop | at most 30 cycles | 27 at 4 lanes, 29 at 3 | `tests/engine/run_core.sh -l 4`, `-l 3` | met |
| Engine budget | 168 cycles a tone at 4 lanes, 210 at 3 | 169.9 and 183.3 | same runs on `rayleigh.hex` | 4 lanes missed by 1.9 cycles, 3 lanes met |
| Bit-exact against the reference model | every tone | 2,325 of 2,325 vector tones, all 11 testbench runs pass | `tests/engine/run_core.sh`, bench check | met |
| Mutants | 85% of 30, 70% of 20 in control | 24 of 30 (80%), 17 of 20 | `signoff run signoff/flagtail.toml --only bench,mutants` | general draw missed, listed |
| Partition size | 17,000 cells planned, size check 51,000 | 51,715 cells without ABC buffers | first synthesis of 737398f | over |
| Top size | 11,000 cells planned | 16,833 cells without ABC buffers | same | over |
| Partition utilization | 52% | 50.9% at placement | runs/placement_3.rst | met at placement |
| Channel between partitions | at most 30 um | 29.76 um | `scripts/check_floorplan.tcl` | met |
| Block outline | 1.5:1 | 4,094.40 x 2,729.16 um (1.500:1) | floorplan | met |
| Clock insertion and skew | 5.1 ns, 0.7 ns | no clock tree yet | | open |
| Static IR drop | 2% per rail at 1.25 x virus power | not run | | open |
| Format-limit exits on Rayleigh channels | listed deviation | 1 in 100,000 tones | `python3 -m model.stats --tones 100000` | recorded |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the
bit-exact reference model with its vectors, the full-size RTL of both levels, the self-checking
top-level testbench (all runs pass), constraints for the three modes of both levels, the flow through
placement with the partition's abstract, and CI.

Open, each listed in `signoff/pending` where the command judges it:

- The partition misses placement timing by 1.07 ns, on the first stage of multiplier lane 3, the held
  norm sum of the Lovasz compare and the SRAM data inputs (runs/placement_3.rst).
- The engine averages 169.9 cycles a tone at four lanes against its budget of 168, although the block
  meets its 44 cycles a tone.
- The mutation score of the general draw is 80% against 85%. The six survivors and why the ports cannot
  show them are in `doc/verification.rst`.
- The partition has 51,715 cells against the size check's 51,000, and three times the plan.
  About 4,300 tie cells in each partition and 6,000 at the top drive one reset pin each.
- Scan stitching, clock trees, routing, GDS, power and IR, coverage, and the sign-off run itself.
- The structural check that the registers read by the other clock domain have no asynchronous reset
  (review case R6) is not written yet.

Deviation from the requirements: a tone whose size reduction would need a T entry outside 8 bits leaves
with the format status bit set, meeting neither condition, as the specification's Arithmetic section
states.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 PDK
(`PDK_ROOT`), and Python 3.11 with NumPy and pytest.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model tests, `signoff run --only lock,design,bench,mutants` on both levels, synthesis of both levels and the partition through global placement with the floorplan check, and `signoff run --early` on both levels |
| `make place` | Both levels through placement, the top on the partition's abstract |
| `make abstract` | The partition's LEF and one Liberty view per corner |
| `python3 -m model.gen_vectors` | Writes the test vectors in `tests/cases/` |
| `python3 -m model.cycle_model` | Engine cycles a tone at 3 to 6 lanes |

`build/` is created by the flow; it may be a link to a cache folder. Documents: `doc/specification.rst`
(the plan, with floorplan and clocking), `doc/interface.rst` (ports and registers), `doc/engine.rst`,
`doc/model.rst`, `doc/verification.rst`, `doc/implementation.rst`, `doc/design_review.rst`.
