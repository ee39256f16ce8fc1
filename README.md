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

Figures come from commit fe9f64d (RTL and flow) unless a row says otherwise, at the slow corner
(slow_1p08V_125C) with 5% OCV and 225 ps setup uncertainty. The runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 7.518 ns (133 MHz) | partition WNS -0.29 ns, top WNS -0.60 ns at placement, ideal clocks | runs/placement_1.rst | partition within 5%, top not |
| Register clock | 15.036 ns, edge-aligned | timed with the core clock | constraints/ | not yet judged |
| Throughput | one tone every 44 cycles | 67.3 cycles a tone (engine about 270 cycles a tone) | testbench `+test=rayleigh` with assertions off | missed |
| 1,200-tone slot | within 66,500 cycles | 84,082 cycles | same run | missed |
| Swap-rotate loop | at most 30 cycles | 46 cycles at 4 lanes | engine unit bench `tests/engine/run_core.sh` | missed |
| Engine budget (cycle model) | 168 cycles a tone at 4 lanes, 210 at 3 | 156.4 and 160.4 | `python3 -m model.cycle_model` | met by the model, not yet by the RTL |
| Bit-exact against the reference model | every tone | 2,325 of 2,325 vector tones in the core's unit bench | `tests/engine/run_core.sh` | met |
| Partition size | 17,000 cells planned | 39,777 cells, 534,200 um2 | first synthesis | over, outline set from the measurement |
| Top size | 11,000 cells planned | 19,134 cells | first synthesis | over |
| Partition utilization | 52% | 51.1% at placement | runs/placement_1.rst | met at placement |
| Channel between partitions | at most 30 um | 29.76 um | `scripts/check_floorplan.tcl` | met |
| Block outline | 1.5:1 | 3,758.40 x 2,502.36 um (1.502:1) | floorplan | met |
| Clock insertion and skew | 5.1 ns, 0.7 ns | no clock tree yet | | open |
| Static IR drop | 2% per rail at 1.25 x virus power | not run | | open |
| Format-limit exits on Rayleigh channels | listed deviation | 1 in 100,000 tones | `python3 -m model.stats --tones 100000` | recorded |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the
bit-exact reference model with its vectors, the full-size RTL of both levels, the self-checking
top-level testbench, constraints for the three modes of both levels, the flow through placement with the
partition's abstract, and CI.

Open, each listed in `signoff/pending` where the command judges it:

- The engine's swap-rotate loop (46 cycles against 30) and its throughput (about 270 cycles a tone
  against 168). The core runs its phases one after another; the overlapped schedule that the cycle model
  describes is not in the RTL yet. Every testbench run that swaps stops on the engine's own assertion.
- The top's placement timing (-0.60 ns) on the collector's output stage and the dispatcher's timeout
  compare.
- Both levels are more than twice their planned size.
- Scan stitching, clock trees, routing, GDS, power and IR, and the sign-off run itself.

Deviation from the requirements: a tone whose size reduction would need a T entry outside 8 bits leaves
with the format status bit set, meeting neither condition, as the specification's Arithmetic section
states.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 PDK
(`PDK_ROOT`), and Python 3.11 with NumPy and pytest.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model tests, `signoff run --only lock,design,bench` on both levels, synthesis of both levels and the partition through global placement with the floorplan check, and `signoff run --early` on both levels |
| `make place` | Both levels through placement, the top on the partition's abstract |
| `make abstract` | The partition's LEF and one Liberty view per corner |
| `python3 -m model.gen_vectors` | Writes the test vectors in `tests/cases/` |
| `python3 -m model.cycle_model` | Engine cycles a tone at 3 to 6 lanes |

`build/` is created by the flow; it may be a link to a cache folder. Documents: `doc/specification.rst`
(the plan, with floorplan and clocking), `doc/interface.rst` (ports and registers), `doc/engine.rst`,
`doc/model.rst`, `doc/verification.rst`, `doc/implementation.rst`, `doc/design_review.rst`.
