# flagtail-lll

flagtail is the lattice-reduction preprocessor of a 4x4 LTE small-cell receiver. For every tone it takes
the upper-triangular channel factor R from the QR unit (16-bit components, four 64-bit beats), runs
complex LLL on it (size reduction, Lovasz test, column swaps restored by a Givens rotation), and sends the
reduced R and the unimodular T (8-bit components) to the detector on a 128-bit stream. It is built on IHP
SG13G2 for 133 MHz as a top level (`flagtail`) with four copies of one hardened engine partition
(`lll_engine`), each holding four 256x64 SRAMs. Configuration and memory BIST go over AXI4-Lite.

![flagtail after routing (release-6, 7328551, outline 4,569.60 x 3,046.68 um): four engine partitions under the north-south TopMetal2 straps of the power grid, the edge straps along the north and south edges and the spine between the rows; picture by flow/image.tcl, reduced to 900 pixels and 64 colours with ImageMagick](doc/images/flagtail_routed.png)

![lll_engine partition after routing (release-6, 7328551, outline 2,077.92 x 1,288.98 um; every sign-off check passes but the mutation draw): the SRAM column on the west edge under the Metal5 straps, cell area and routing to the east; picture by flow/image.tcl, reduced to 900 pixels and 64 colours with ImageMagick](doc/images/lll_engine_routed.png)

The design is **not signed off**. Release-6 (`runs/release_6.rst`) took both levels through layout
and `signoff run --record` from one commit, 7328551: the partition from its ECO on the routed
database of release-5 (its tree stage, run again on 7328551, gives the same database byte for byte),
the top from its floorplan on the partition's new views. At both levels every sign-off check passes except the mutation draw (25 of 30
caught against 26), so both verdicts are SIGNOFF OPEN; the top's `levels` check is open only because
it carries the partition's verdict. Partition: setup +0.191 ns, hold +0.068 ns, IR 0.120%, DRC and LVS
clean. Top: setup +0.227 ns, hold +0.087 ns, IR 0.772%, DRC and LVS clean. The own measurements on
that pair meet flat timing (setup +0.053 ns, hold +0.040 ns), the clock-path slew limit of 0.200 ns
at every pin of both trees in every mode and corner (worst 0.186 ns at slow), the stacked IR drop and
the TopMetal2 rule, and every scan chain shifts; the top's flat clock skew (1.133 ns at slow against
0.7 ns) is over its limit. Earlier runs are listed in `runs/README.rst`, each with its record.

Every miss is listed below and in `signoff/pending`.

## Targets and measured results

Figures are at the slow corner (slow_1p08V_125C) with 5% OCV and 225 ps setup uncertainty, and each
row names its run and commit. Layout figures come from release-6 (7328551, `runs/release_6.rst`):
sign-off's figures from `signoff run signoff/<level>.toml --record` on each level, and the own
measurements from the commands of `make measurements` and `make scan-sim-<level>` on sign-off's
netlists and parasitics of both levels. Function figures come from the testbench on the RTL of
91e5b3d, which both levels of release-6 hold, with the same bench figures as the frozen RTL of
40d7b66 and its timing changes (61acbe7, 707cb48). Rows that name an older run were not measured
again on release-6. The runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, partition, placement | 7.518 ns (133 MHz), within 5% | place-14 (61acbe7, fitted wires): -0.05 ns, TNS -0.25 ns; after its tree (cts-13) +0.018 ns on register paths and -0.17 ns on scan enable, which the flow times at the functional period only before 5796432; place-13 (d3c88a0): -0.71 ns, route-9 before its ECO -1.05 ns | runs/place_14.rst, runs/route_9.rst | nearly met at placement and tree; not yet routed |
| Core clock, partition, sign-off | setup and hold not negative | release-6: setup +0.191 ns at slow in func and mbist (`u_sequencer/update_wait` to a register-file clock gate), hold +0.068 ns at fast, met in every mode and corner; release-5 +0.122 ns and +0.069 ns | `signoff run signoff/lll_engine.toml --record` on release-6 (`runs/release_6.rst`) | met |
| Core clock, top, placement and tree | 7.518 ns | release-6: -0.31 ns after the tree (TNS -0.31 ns), +0.06 ns at global route, -0.13 ns before the ECO and +0.10 ns after it; hold +0.04 ns after the ECO | runs/release_6.rst | met after the ECO |
| Core clock, top, sign-off | setup and hold not negative | release-6 (on the release-6 partition's views): setup +0.227 ns at slow in func and mbist (`u_merge_east/read_pointer_copy[6]` to `out_data[96]`), hold +0.087 ns, 63 of 63 items in every mode and corner; release-5 +0.134 ns and +0.105 ns | `signoff run signoff/flagtail.toml --record` on release-6 | met |
| Flat timing across the hierarchy | setup and hold not negative | release-6 pair (both levels' sign-off netlists and extraction): setup +0.053 ns at slow in func and mbist, hold +0.040 ns at fast and +0.147 ns at slow; shift met at both corners | `scripts/flat_timing.tcl` with the commands of `make measurements` (`runs/release_6.rst`) | met in every mode at slow and fast |
| Register clock | 15.036 ns, edge-aligned | more than +3.7 ns at the top's placement (ab9a49d) | runs/placement_2.rst | met at placement |
| Throughput | one tone every 44 cycles | 42.10 cycles a tone after tone 256, over 128,640 tones in 60 samples (41.26 to 43.14 a sample); 41.90 on the 1,344 counted tones of `rayleigh.hex` | testbench `+test=rayleigh` on seeds 1 to 60 (Throughput run below) | met; 42 (168 over four engines) missed |
| 1,200-tone slot | within 66,500 cycles | 54,070 cycles on `rayleigh.hex`, 52,995 to 55,845 in the 60 samples | `signoff run signoff/flagtail.toml --only bench`, figure bench_slot_cycles; Throughput run below | met |
| Three-lane throughput | at most 55 cycles a tone | 45.27 | `python3 scripts/checks/three_lanes.py` | met |
| Swap-rotate loop | at most 30 cycles | 27 at 4 lanes, 29 at 3 | `tests/engine/run_core.sh -l 4`, `-l 3` | met |
| Engine budget | 168 cycles a tone at 4 to 6 lanes, 210 at 3 | 169.9 and 183.3 on one engine alone; 168.4 (42.10 x 4) with four engines in the testbench | `tests/engine/run_core.sh` on `rayleigh.hex`; Throughput run below | 4 lanes missed by 1.9 cycles alone and by 0.4 in the block |
| Bit-exact against the reference model | every tone | every vector file at 4 and 3 lanes, all 12 testbench runs pass (RTL of 61acbe7, with output identical to that of the frozen RTL); `dropped_swap.hex` (reciprocal given back after a dropped swap) passes at 4 and 3 lanes and in `corners` on f05f2b0 | `tests/engine/run_core.sh`, bench check | met on the RTL |
| Gate-level simulation | bench passes on the netlists | 24 of 24 runs pass on each level's synthesized and final netlists, from random starts and from all ones (release-6) | both levels' sign-off runs, gatesim | met |
| Netlist against RTL | proved equal | both levels of release-6: final netlist equal to the synthesized one (equiv) and to the RTL (rtl; at the top 4 of 20,679 compare points rest on 20,000 random cycles) | both levels' sign-off runs, equiv and rtl | met |
| Coverage | 90% of lines and branches | 99.4% and 98.0% (top), 99.5% and 98.1% (partition), release-6 sign-off runs | sign-off's coverage check | met |
| Mutants, top | 26 of 30, 14 of 20 in control | 25 of 30 and 14 of 20 on 356dad3 with `lovasz_left.hex` (24 of 30 before it), the same draw and survivors on f05f2b0 with `dropped_swap.hex`; one sequencer survivor (`!corner_b_ready` in the mu slot) has only a bounded check | sign-off's mutants check, `--only lock,design,bench,coverage,mutants`, on 356dad3 with the new vector file | general draw missed by one, listed |
| Mutants, partition | 26 of 30, 14 of 20 in control | 25 of 30, 14 of 20 with one set aside (release-4 and CI of 1d07128, again on f05f2b0; 22 of 30 on d3c88a0); the BIST survivors fail the fault-injection bench and four sequencer survivors are answered by proofs, both outside sign-off's bench | partition sign-off in release-4; `make bist-faults`, `make formal` | general draw missed, listed; control met |
| Memory BIST with planted faults | every macro, faults found in the right macro | 13 runs pass on the RTL and on the synthesized netlists; the short set passes on release-6's final netlists of both levels with layout delays at the slow and fast corners (fault-free BIST ends 5,171 cycles after the start, 5,172 with four engines) | `tests/bist/run.sh`, `make bist-faults`, `make bist-final` | met |
| Partition size | 17,000 cells planned, size check 51,000 | 47,296 cells in the synthesized netlist (40d7b66) | sign-off size check | size check met, 2.8 times the plan |
| Top size | 11,000 cells planned, size check 33,000 | 15,153 cells in the synthesized netlist; 28,105 placed cells after routing (6,471 of them tie cells) | top sign-off run on route-2 | size check met |
| Partition utilization | 52% | release-6 final: 54.05% (1,063,229 um2 of cells, 372,722 um2 of macros, 2,656,537 um2 core); place-14: 47.7% at placement, 53.9% after the tree | partition sign-off on release-6, runs/place_14.rst | missed by two points |
| Outline goals | partition at most 2.7 mm2, top at most 14 mm2 | partition 2.678 mm2 (2,077.92 x 1,288.98 um), top 13.92 mm2 (4,569.60 x 3,046.68 um) | sign-off's goals check on top route-6 | met |
| Channel between partitions | at most 30 um | 29.76 um | `scripts/check_floorplan.tcl` | met |
| Block outline | 1.5:1 | 4,569.60 x 3,046.68 um (1.49986:1) on route-8's partition, edge margins of 102.06 um for the power grid | `runs/top_route_6.rst` | met |
| Clock insertion and skew, partition | 5.1 ns, 0.7 ns | release-6 (sign-off's netlist and extraction): slow 2.527 to 3.013 ns (skew 0.486 ns), typical 1.627 to 1.940 ns (0.313 ns), fast 1.125 to 1.333 ns (0.208 ns), the same in func, shift and mbist | `scripts/clock_tree.tcl` with the commands of `make measurements` | met |
| Clock-path slew, every tree pin | 0.200 ns (the flow SDC's `set_max_transition -clock_path`), built to it at slow | release-6, both trees, every mode: partition alone slow 0.177 ns (`clkbuf_0_u_boundary/_114__copy20/A`), typical 0.143 ns, fast 0.125 ns; top flat with the partitions inside slow 0.186 ns (`clkbuf_0_u_collector/u_merge_east/_2260__copy2/A`), typical 0.143 ns, fast 0.125 ns; 0 pins over. Release-5: 0.265 ns in each partition and 0.733 ns on a top trunk net at slow | `scripts/clock_tree.tcl` with the commands of `make measurements` (`runs/release_6.rst`) | met |
| Clock-pin slew | 150 ps at the typical corner | release-6: partition worst 63.9 ps of 5,336 pins, top worst 55.3 ps of 6,504 pins, 0 over; top port-register skew 0.382 ns on clk at slow in func (0.5 ns allowed; 0.634 ns in shift, 1.2 ns allowed), partition 0.235 ns | both levels' sign-off runs, clocks | met |
| Routing, partition | no global-route overflow, no DRC | release-6: no overflow, 0 violations after detailed routing and after the ECO (antenna rounds 36, 4, 3, 1, 0); sign-off's DRC (862 rules, density not checked), routing, LVS and antenna checks pass | release-6 and its sign-off run | met |
| Static IR drop, partition | 2% per rail at 1.25 x virus power | release-6: 1.44 mV (0.120%) on VDD, 1.16 mV (0.097%) on VSS, power 115.2 mW on the virus run (ideal supplies on the TopMetal1 pin shapes of each rail) | partition sign-off run, ir | met at the partition |
| Static IR drop, top | 0.9% per rail at virus power, fed at the five taps | release-6 (each partition at its run's 115 mW, 517.6 mW in all): 0.772% on VDD (9.26 mV), 0.647% on VSS (7.76 mV) | top sign-off run on release-6, ir | met |
| Static IR drop, stacked | 1.6% at virus power, 2% at 1.25 times | release-6: 10.64 mV (0.887%) on VDD at `u_eng3`, 6.45 mV (0.538%) on VSS at `u_eng2` | `scripts/ir_stack.py` on the release-6 pair | met |
| Clock insertion and skew, flat top | 5.1 ns, 0.7 ns | release-6, clk: slow 3.174 to 4.307 ns (skew 1.133 ns), typical 2.022 to 2.735 ns (0.713 ns), fast 1.397 to 1.880 ns (0.483 ns); reg_clk: slow 4.181 to 4.769 ns (0.588 ns), typical 0.380 ns, fast 0.255 ns; the same in every mode | `scripts/clock_tree.tcl` with the commands of `make measurements` | insertion met; clk skew missed at slow and typical |
| Routing, top | no overflow, no DRC | release-6: global routing without overflow, 0 violations after detailed routing and after the ECO (antenna rounds 22, 2, 0 and 69, 4, 1, 0); sign-off's DRC (862 rules, partitions as black boxes, density not checked), routing, antenna and LVS checks pass | release-6 and its sign-off run | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line wider than 5 um over 50 um | closest 5.000 um (release-6 top) | `scripts/check_tm2_spacing.py` on the top's final GDS | met |
| Scan shift on the final netlists | every chain shifts | release-6: top 8 chains, 27,977 bits; partition 4 chains, 21,600 bits; 0 mismatches | `make scan-sim-<level>` on sign-off's netlists of release-6 | met |
| Antennas across the partition edge | ratio at most 220 with the stricter deck | release-6 top GDS with the partitions inside: no item in 31 categories (26.0 minutes); route-4: 55 nets over (worst 737) | `scripts/checks/strict_antenna.py` under `make measurements` | met on release-6 |
| Format-limit exits on Rayleigh channels | listed deviation | 1 in 100,000 tones | `python3 -m model.stats --tones 100000` | recorded |

### Throughput run

The throughput figure is the mean of 60 runs of the testbench's `rayleigh` test on the RTL of 707cb48,
each on 2,400 i.i.d. Rayleigh tones at the reset delta and cap, written by the project's generator with
the seeds 1 to 60. The test sends them as two 1,200-tone slots back to back at full rate, with the
detector always ready, and counts the 2,144 tones after tone 256. Every run counts the same number of
tones, so the figure is the mean of their `FIGURE cycles_per_tone` lines. A run whose figure is over 42
ends in `BENCH FAIL` on that limit alone. From the repository root, with `out` a scratch folder outside
the checkout:

```sh
out=/tmp/flagtail_throughput
mkdir -p $out
models=$(python3 -c "import sys; sys.path.insert(0, 'scripts/checks'); import checklib; print(' '.join(checklib.sram_models()))")
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -CFLAGS -O1 \
  --top-module flagtail_tb -Mdir $out/obj -o bench $models $files tb/flagtail_tb.sv
for seed in $(seq 1 60); do
  mkdir -p $out/seed_$seed/tests/cases
  python3 -c "import sys; from model.channels import rayleigh_set; from model.gen_vectors import CaseFile, file_text; from model.lll_model import DELTA_RESET, CAP_RESET; open(sys.argv[2], 'w').write(file_text(CaseFile('rayleigh.hex', DELTA_RESET, CAP_RESET, '', rayleigh_set(2400, int(sys.argv[1])))))" $seed $out/seed_$seed/tests/cases/rayleigh.hex
  (cd $out/seed_$seed && $out/obj/bench +test=rayleigh > run.log)
done
grep -h "FIGURE cycles_per_tone" $out/seed_*/run.log | awk '{sum += $3} END {printf "%.2f over %d runs\n", sum / NR, NR}'
```

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the
bit-exact reference model with its vectors, the full-size RTL of both levels (frozen at 40d7b66; the
changes since, each with its test or its evidence of unchanged port behaviour, are the timing changes
of 3990353, d3c88a0 and 61acbe7, the reciprocal restore of 707cb48, and 91e5b3d: the top's power-on
decision no longer depends on which reset synchronizer releases first, and a command written while
`rst_n` holds the core is carried out once the core leaves reset), the self-checking top-level
testbench (12 runs, all pass), coverage, the own function checks (`doc/own_checks.rst`), the memory
BIST fault-injection bench and the sequencer proofs, constraints for the three modes of both levels,
scan stitching with its own shift simulation, the own measurement scripts (`doc/measurements.rst`;
the clock measurement holds every tree pin to the flow SDC's clock-path limit), the flow from
synthesis to GDS with an ECO stage that also repairs clock nets routed round macros, the partition's
abstract, fitted wire parasitics, the hand-off views and IR maps (`make handoff`, `make ir-maps`), the
top's power grid, and the outline goals. On release-6 every sign-off check but the mutation draw
passes at both levels, and flat timing, clock-path slew, stacked IR, the TopMetal2 rule and scan
shift are met, and the memory BIST bench passes on its final netlists. CI (`make test` on a clean
clone with an empty home) passed on f05f2b0 (52 minutes at four cores); later commits change
documents only.

Open:

- Mutation draws: partition 25 of 30, top 25 of 30 with `lovasz_left.hex`, against 26 (listed in
  `signoff/pending`); the control draws are 14 of 20, at their bar. They keep both sign-off verdicts
  at SIGNOFF OPEN. Sign-off's bench may not reach inside the design, so the fault-injection bench that
  catches the BIST survivors cannot count there.
- The top's flat clock skew: on release-6, clk spreads 1.133 ns at slow and 0.713 ns at typical
  against 0.7 ns (reg_clk 0.588 ns). The earliest sinks are the top's own registers (3.174 ns at
  slow) and the latest inside the partitions (4.307 ns); `make measurements` fails on it.
- Partition utilization: 54.05% on release-6 against 52%, one point allowed. The clock tree's
  `sg13g2_buf_16` cells take about 111,000 um2 and the repair buffers about 97,000 um2 (release-4).
- The engine misses its budget of 168 cycles a tone at four lanes: 169.9 alone, and 42.10 cycles a
  tone over 128,640 tones for the block against the 42 that four engines at 168 would give. The
  testbench holds the block to 42 and passes on `rayleigh.hex` (41.90), a favourable sample; 35 of
  the 60 samples of the Throughput run are over 42. The requirements' 44 cycles a tone and the
  66,500-cycle slot are met.
- `make signoff` has not run from a clean checkout in one go. Release-6 reused the partition's stages
  up to routing from release-5 (same inputs); release-5 ran the partition from synthesis to its
  abstract in about three and a half hours, with an ECO run twice. Release-6's partition ECO to
  abstract took 53 minutes, its sign-off 44, the top's flow 55 and its sign-off 55; the own
  measurements take about an hour in sequence. The two levels' sign-off runs must not run DRC at the
  same time on a 47 GB machine.
- The ECO's diode search takes its rows around the lower edge of the gate's instance, which is wrong
  for a pin of a macro or partition (`doc/implementation.rst`). No such pin has been over the ratio
  after a round yet.
- The partition's Liberty views match flat timing at its ports under sign-off's port drivers, but
  have no clock-slew index: with an ideal clock they read up to 0.08 ns optimistic on input setup.
- The testbench runs in Verilator (and in sign-off's own simulator); Icarus Verilog 13 does not
  compile it (unpacked structs) nor the sequencer's RTL (an assignment pattern with `default`). The
  four-state reset check therefore runs Icarus on a Yosys elaboration of those modules
  (`doc/own_checks.rst`).
- The partition's Liberty views read output slacks up to 48 ps more optimistic than flat timing on
  release-6 (`make handoff-checks`, tolerance 50 ps; `signoff/pending`, handoff_views).

Deviation from the requirements: a tone whose size reduction would need a T entry outside 8 bits leaves
with the format status bit set, meeting neither condition, as the specification's Arithmetic section
states.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 PDK
(`PDK_ROOT`), SymbiYosys (`sby`), and Python 3.11 with NumPy and pytest.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the own function checks, the sequencer proofs and the BIST fault bench on the RTL, synthesis of both levels and the partition through scan stitching with the floorplan check, and `signoff run --early` on both levels |
| `make lll_engine-finish` | The partition from its RTL to the final database, netlist, parasitics and GDS |
| `make abstract` | The partition's LEF and one Liberty view per corner, from its routed layout |
| `make flagtail-finish` | The top on the partition's abstract, to its GDS |
| `make signoff` | Both levels to GDS, `signoff run` on each (the partition's beside the top's flow), the own measurements (clock tree, flat timing, stacked IR drop, TopMetal2 spacing, scan shift, function checks), the hand-off views with their checks, the IR maps, and the memory BIST bench on both levels' final netlists at the slow and fast corners; wall times in `build/signoff/wall_times.txt` |
| `make handoff`, `make handoff-checks` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both levels in `build/handoff/<level>/`, from the signed-off run, and their checks (LEF against GDS, Liberty against flat timing) |
| `make ir-maps` | IR maps of both rails and levels before and after the grid fixes, in `build/ir_maps/` |
| `make formal`, `make bist-faults`, `make bist-final` | Proofs on the sequencer; the memory BIST fault bench on the RTL, and on the final netlists with layout delays |
| `make rc-fit` | Fits the flow's wire parasitics (`flow/rc_fit.tcl`) to a routed partition and its sign-off extraction |
| `make own-checks` | Four-state reset, crossing-register resets, virus activity, three-lane throughput (`doc/own_checks.rst`) |
| `python3 -m model.gen_vectors` | Writes the test vectors in `tests/cases/` |
| `python3 -m model.cycle_model` | Engine cycles a tone at 3 to 6 lanes |

`build/` is created by the flow; it may be a link to a cache folder. Documents: `doc/specification.rst`
(the plan, with floorplan and clocking), `doc/interface.rst` (ports and registers), `doc/engine.rst`,
`doc/model.rst`, `doc/verification.rst`, `doc/own_checks.rst`, `doc/dft.rst`, `doc/implementation.rst`,
`doc/measurements.rst`, `doc/design_review.rst`.
