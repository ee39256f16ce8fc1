# flagtail-lll

flagtail is the lattice-reduction preprocessor of a 4x4 LTE small-cell receiver. For every tone it takes
the upper-triangular channel factor R from the QR unit (16-bit components, four 64-bit beats), runs
complex LLL on it (size reduction, Lovasz test, column swaps restored by a Givens rotation), and sends the
reduced R and the unimodular T (8-bit components) to the detector on a 128-bit stream. It is built on IHP
SG13G2 for 133 MHz as a top level (`flagtail`) with four copies of one hardened engine partition
(`lll_engine`), each holding four 256x64 SRAMs. Configuration and memory BIST go over AXI4-Lite.

![flagtail after routing (top route-4, scratch run of the flow of a51f001 on the route-6 partitions with eco-1): four engine partitions under the north-south TopMetal2 straps of the power grid, the edge straps along the north and south edges and the spine straps between the rows; picture by flow/image.tcl](doc/images/flagtail_routed.png)

![lll_engine partition after routing (release-4, second pass on the flow of c5eb655, outline 2,077.92 x 1,288.98 um; every sign-off check passes but the mutation draw): the SRAM column on the west edge under the Metal5 straps, cell area and routing to the east; picture by flow/image.tcl, reduced to 900 pixels and 64 colours with ImageMagick](doc/images/lll_engine_routed.png)

The design is **not signed off**. No single run of one commit has yet taken both levels through
`make signoff`. Release-4 (`runs/release_4.rst`) took both levels from the flow of c5eb655 (the clone at
6c138e5 at its end) to GDS. The partition's sign-off passes 28 checks, DRC, LVS, slack, antenna,
electrical, clocks and IR among them, and leaves only the mutation draw open (SIGNOFF OPEN). The top's
whole sign-off run on that pair passes 24 checks, slack (every mode and corner), clocks, electrical,
routing, antenna, equivalence, gate-level simulation, the RTL comparison and the bench among them; its
IR check stopped on stale supply taps in the configuration (fixed in 3cc534d), its LVS took the partition
as unproven because the partition's own record was missing at the time, and its DRC was still running at
this commit. With the partition's record in place and the new taps, the top's IR passes (0.75% on VDD,
stacked 0.86%); its LVS was still running at this commit. Flat timing of the pair meets setup and hold
in every mode at slow and fast. Since then:

* The engine's slowest logic was restructured without any change at a unit's ports in any cycle
  (61acbe7, `runs/place_14.rst`): the lanes keep each product in carry-save form, `eng_rsqrt` and
  `eng_lovasz` build their sums as kept carry-save and prefix trees, and the sequencer's lane issue
  uses one-hot selects. On place-14 the partition reads -0.05 ns after placement (place-13: -0.71 ns)
  and its register paths +0.018 ns after the tree (cts-12 on place-13: -0.77 ns). The remaining
  tree-stage miss, scan enable at the functional period (-0.17 ns), is a flow constraint that
  sign-off does not time, and the flow now gives it 15 ns (5796432).
* The partition's tree is balanced to a 0.15 ns window (aa84529): its ends part at the clock pin, so
  the derate counts on both, and the worst paths' capture clock came 0.5 ns before their launch clock
  with a 0.3 ns window (cts-11: -1.01 ns, cts-12: -0.77 ns on the same placement).
* The top's tree now allows for the partition's latency as the partition's slow view measures it,
  instead of a fixed 2.5 ns (3da2e09).
* Release-3, a `make signoff` from a clean clone of 356dad3 (`runs/release_3.rst`), holds the
  sequencer's fixed reciprocal restore (707cb48) and the route stage's repair rounds on global-route
  parasitics (356dad3), which took global routing from -0.60 ns to +0.01 ns with no slew or
  capacitance violation, where sizing alone had left -1.49 ns on the run of 0f3721e. Its partition
  routed with no violations, and sign-off met setup (+0.144 ns) and hold (+0.057 ns) in every mode and
  corner for the first time, with LVS, routing, equivalence and the bench passing. Sign-off failed
  antenna (3 nets left after the ECO's three rounds) and clock fanout (5 bank clock buffers driving 16
  branches), and the abstract had first stopped because the tree's balancing buffers share their
  output nets' names, which OpenSTA's SPEF reader takes for pins. The ECO and finish stages now rename
  those nets, split clock buffers over the fanout limit and run up to six antenna rounds (10ed0a0,
  6240c37).
* Release-4 (`runs/release_4.rst`) continued in the same clone on ebf25a2 and then c5eb655, with make
  keeping every stage whose inputs had not changed. Six rounds of `repair_antennas` had left three
  270 um Metal2 runs over the ratio, with their diodes joined on Metal3. From the second round on, the
  ECO now puts a diode in the free sites nearest to each gate still over the ratio, in line with the
  pin where it can (`flow/antenna.tcl`), and the rounds went 31, 5, 0. The partition's sign-off then
  passed 27 checks, among them slack (setup +0.158 ns at slow, hold +0.058 ns at fast), antenna,
  electrical (fanout included), clocks (worst clock pin 82.9 ps), IR (0.108% on VDD) and LVS. Only
  DRC failed, on 4,347 NWell and 302 pSD notches: the round that placed only such diodes was followed
  by a filler placement that placed none. The ECO now counts the fillers after each round and fills
  again where they fall short (c5eb655), and the second pass filled 91,381 gaps there. That pass's
  sign-off gave SIGNOFF OPEN: 28 checks pass, DRC among them, and only the mutation draw (25 of 30
  against 26) stays open. The top's ECO ran the same rounds (75, 5, 3 and 0 antenna nets, with one
  refill), and its finished layout met setup and hold in every mode and corner of sign-off's slack
  check, with flat timing of the pair at +0.010 ns setup (slow) and +0.024 ns hold (fast).
* The top (route-6, on the clock-tree views of the partition's route-8) meets setup (+0.279 ns) and
  hold (+0.096 ns) in every mode and corner of sign-off's slack check, and passes the clock,
  electrical, routing, antenna and placement checks on a die of 13.92 mm2. DRC, LVS, IR and the
  function checks were not run on it.
* The partition's Liberty views are shifted to flat timing at every port (5099e31): 0 of 1,978 port
  slacks over 50 ps at slow, typical and fast on route-7 (1,411 before, up to 0.33 ns optimistic).

Every miss is listed below and in `signoff/pending`.

## Targets and measured results

Figures are at the slow corner (slow_1p08V_125C) with 5% OCV and 225 ps setup uncertainty, and each
row names its run and commit. Function figures come from the testbench on the RTL of 40d7b66, frozen
(CI runs of 50c6f46 and 56a7e72), and again on the RTL of 61acbe7, whose engine logic was rearranged
for timing with the same behaviour at every port (the same bench figures). The partition's layout comes from a scratch run of the flow of
cc8144a with the ECO stage of d08e64d (runs place-11, cts-7, route-7, eco-5; `runs/route_7.rst`),
and its sign-off figures from `signoff run signoff/lll_engine.toml -j 7 --record` on that layout.
The top's layout (route-5) comes from a scratch run of the flow of cc8144a on the abstract of the
earlier partition layout (route-6 with eco-1), and its sign-off figures from `signoff run
signoff/flagtail.toml -j 6 --record` on that layout (`runs/top_route_5.rst`). Own measurements
(flat clock, strict antenna, scan shift) are still those of route-4 on route-6, and flat timing is
that of route-5 with route-6 inside on the constraints of c8a8302, using sign-off's netlists and
parasitics of both levels. The top's route-6 and the partition's route-8 (`runs/top_route_6.rst`,
`runs/route_8.rst`) come from scratch runs of the flow of 1368fdc. The runs are listed in
`runs/README.rst`.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, partition, placement | 7.518 ns (133 MHz), within 5% | place-14 (61acbe7, fitted wires): -0.05 ns, TNS -0.25 ns; after its tree (cts-13) +0.018 ns on register paths and -0.17 ns on scan enable, which the flow times at the functional period only before 5796432; place-13 (d3c88a0): -0.71 ns, route-9 before its ECO -1.05 ns | runs/place_14.rst, runs/route_9.rst | nearly met at placement and tree; not yet routed |
| Core clock, partition, sign-off | setup and hold not negative | release-4 (ECO of ebf25a2, and again of c5eb655 with the same figures): setup +0.158 ns at slow in func and mbist (`rot_k[0]` to lane 1's `b_in[9]`), hold +0.058 ns at fast, met in every mode and corner; release-3's first partition +0.144 ns and +0.057 ns | `signoff run signoff/lll_engine.toml` in release-4 (`runs/release_4.rst`) | met |
| Core clock, top, placement and tree | 7.518 ns | +0.06 ns after placement, +0.06 ns setup and +0.09 ns hold after the tree (route-4, and route-5 on the flow of cc8144a) | runs/top_route_4.rst, runs/route_7.rst | met |
| Core clock, top, sign-off | setup and hold not negative | release-4 (routed on the release-4 partition's views): setup +0.276 ns at slow in func and mbist (`u_merge_west/read_pointer[4]` to `out_data[127]`), +18.529 ns in shift; hold +0.093 ns at fast; 63 of 63 items in every mode and corner; route-6: +0.279 ns and +0.096 ns | `signoff run signoff/flagtail.toml` in release-4 (`runs/release_4.rst`) | met |
| Flat timing across the hierarchy | setup and hold not negative | release-4 pair (both levels' sign-off netlists and extraction): setup +0.010 ns at slow in func and mbist (the partition's own `rot_k[0]` to lane 1's `b_in[9]`), +18.506 ns in shift; hold +0.024 ns at fast (inside `u_eng2`) and +0.138 ns at slow; across the partition edge +0.332 ns setup and +0.111 ns hold | `scripts/flat_timing.tcl` with the commands of `make measurements` (`runs/release_4.rst`) | met in every mode at slow and fast |
| Register clock | 15.036 ns, edge-aligned | more than +3.7 ns at the top's placement (ab9a49d) | runs/placement_2.rst | met at placement |
| Throughput | one tone every 44 cycles | 42.10 cycles a tone after tone 256, over 128,640 tones in 60 samples (41.26 to 43.14 a sample); 41.90 on the 1,344 counted tones of `rayleigh.hex` | testbench `+test=rayleigh` on seeds 1 to 60 (Throughput run below) | met; 42 (168 over four engines) missed |
| 1,200-tone slot | within 66,500 cycles | 54,070 cycles on `rayleigh.hex`, 52,995 to 55,845 in the 60 samples | `signoff run signoff/flagtail.toml --only bench`, figure bench_slot_cycles; Throughput run below | met |
| Three-lane throughput | at most 55 cycles a tone | 45.27 | `python3 scripts/checks/three_lanes.py` | met |
| Swap-rotate loop | at most 30 cycles | 27 at 4 lanes, 29 at 3 | `tests/engine/run_core.sh -l 4`, `-l 3` | met |
| Engine budget | 168 cycles a tone at 4 to 6 lanes, 210 at 3 | 169.9 and 183.3 on one engine alone; 168.4 (42.10 x 4) with four engines in the testbench | `tests/engine/run_core.sh` on `rayleigh.hex`; Throughput run below | 4 lanes missed by 1.9 cycles alone and by 0.4 in the block |
| Bit-exact against the reference model | every tone | every vector file at 4 and 3 lanes, all 12 testbench runs pass (RTL of 61acbe7, with output identical to that of the frozen RTL) | `tests/engine/run_core.sh`, bench check | met on the RTL |
| Gate-level simulation | bench passes on the netlists | 24 of 24 runs pass on each level's synthesized and final netlists, from random starts and from all ones | both levels' sign-off runs, gatesim | met |
| Netlist against RTL | proved equal | both levels: final netlist equal to the synthesized one (equiv) and to the RTL (rtl; at the top 4 of 20,364 compare points rest on 20,000 random cycles) | both levels' sign-off runs, equiv and rtl | met |
| Coverage | 90% of lines and branches | 99.3% and 97.7% (top), 99.5% and 98.1% (partition, RTL of 61acbe7) | `signoff run --only coverage` | met |
| Mutants, top | 26 of 30, 14 of 20 in control | 25 of 30 and 14 of 20 on 356dad3 with `lovasz_left.hex` (24 of 30 before it); one sequencer survivor (`!corner_b_ready` in the mu slot) has only a bounded check | sign-off's mutants check, `--only lock,design,bench,coverage,mutants`, on 356dad3 with the new vector file | general draw missed by one, listed |
| Mutants, partition | 26 of 30, 14 of 20 in control | 25 of 30, 14 of 20 with one set aside (release-4 and CI of 1d07128; 22 of 30 on d3c88a0); the BIST survivors fail the fault-injection bench and four sequencer survivors are answered by proofs, both outside sign-off's bench | partition sign-off in release-4; `make bist-faults`, `make formal` | general draw missed, listed; control met |
| Memory BIST with planted faults | every macro, faults found in the right macro | 13 runs pass on the RTL and on the synthesized netlists; the short set (3 runs) passes on the final netlists (partition route-7, top route-5) with layout delays at the slow and fast corners | `tests/bist/run.sh`, `make bist-faults`, `make bist-final` | met on those netlists |
| Partition size | 17,000 cells planned, size check 51,000 | 47,296 cells in the synthesized netlist (40d7b66) | sign-off size check | size check met, 2.8 times the plan |
| Top size | 11,000 cells planned, size check 33,000 | 15,153 cells in the synthesized netlist; 28,105 placed cells after routing (6,471 of them tie cells) | top sign-off run on route-2 | size check met |
| Partition utilization | 52% | release-4 final: 53.9% (1,059,926 um2 of cells, 372,722 um2 of macros, 2,656,537 um2 core); place-14: 47.7% at placement, 53.9% after the tree | runs/release_4.rst, runs/place_14.rst | missed after the tree |
| Outline goals | partition at most 2.7 mm2, top at most 14 mm2 | partition 2.678 mm2 (2,077.92 x 1,288.98 um), top 13.92 mm2 (4,569.60 x 3,046.68 um) | sign-off's goals check on top route-6 | met |
| Channel between partitions | at most 30 um | 29.76 um | `scripts/check_floorplan.tcl` | met |
| Block outline | 1.5:1 | 4,569.60 x 3,046.68 um (1.49986:1) on route-8's partition, edge margins of 102.06 um for the power grid | `runs/top_route_6.rst` | met |
| Clock insertion and skew, partition | 5.1 ns, 0.7 ns | release-4 (sign-off's netlist and extraction): slow 2.195 to 2.816 ns (skew 0.621 ns), typical 1.391 to 1.828 ns (0.437 ns), the same in func, shift and mbist; cts-13 (place-14): slow 2.552 to 2.822 ns | `scripts/clock_tree.tcl` with the commands of `make measurements`; runs/route_9.rst | met |
| Clock-pin slew | 150 ps at the typical corner | partition release-4: 0 of 5,336 pins over, worst 82.9 ps, port-register skew 0.196 ns at slow (route-7: 17 pins over, worst 413.6 ps); top route-6: 0 of 6,499 pins over, worst 73.4 ps, with the reset synchronizers placed among their registers (route-5: 2 pins at 169 ps) | both levels' sign-off runs, clocks | met (partition release-4, top route-6) |
| Routing, partition | no global-route overflow, no DRC | release-4: no overflow, 0 violations after detailed routing and after the ECO, antenna rounds 31, 5, 0; second pass (c5eb655) sign-off's DRC (862 rules, density not checked), routing, LVS and antenna checks pass. The first pass failed DRC on 4,347 NW.b and 302 pSD.b errors in row gaps left without fillers | release-4 and its sign-off runs | met |
| Static IR drop, partition | 2% per rail at 1.25 x virus power | release-4: 1.3 mV (0.108%) on VDD, 1.15 mV (0.096%) on VSS, power 113 mW on the virus run (ideal supplies on the 81 TopMetal1 pin shapes of each rail); route-7: 0.087% and 0.078% | partition sign-off run, ir | met at the partition |
| Static IR drop, top | 0.9% per rail at virus power, fed at the five taps | release-4 (taps of 3cc534d, each partition at its own run's 113 mW, 508 mW in all): 0.75% on VDD (9.03 mV), 0.55% on VSS (6.62 mV); route-5: 0.665% and 0.506% | `signoff run signoff/flagtail.toml --only lvs,power,ir,levels` on release-4 (the taps in a copy of the configuration; `runs/release_4.rst`) | met |
| Static IR drop, stacked | 1.6% at virus power, 2% at 1.25 times | release-4: 10.33 mV (0.860%) on VDD at `u_eng3`, 6.34 mV (0.528%) on VSS at `u_eng2` (route-5 with route-7: 0.749% and 0.448%) | `scripts/ir_stack.py` on the release-4 pair | met |
| Clock insertion and skew, flat top | 5.1 ns, 0.7 ns | route-4, clk: slow 3.17 to 4.19 ns (skew 1.02 ns), typical 2.02 to 2.69 (0.67), fast 1.39 to 1.89 (0.51); reg_clk: slow 2.52 to 4.06 (1.53), typical 0.99, fast 0.69; the same in every mode | `scripts/clock_tree.tcl` | insertion met, skew missed at slow (clk, reg_clk) and typical (reg_clk) |
| Routing, top | no overflow, no DRC | route-5: global routing without overflow, 0 violations after detailed routing and after the ECO; sign-off's routing, antenna and LVS checks pass, and its DRC finds nothing with the grid of bbc5def (route-4: 2,006 items; partitions as black boxes, density not checked) | route-5 and its sign-off run | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line wider than 5 um over 50 um | closest 5.000 um (release-4 top; route-5 the same) | `scripts/check_tm2_spacing.py` on the top's final GDS | met |
| Scan shift on the final netlists | every chain shifts | top 8 chains, 27,850 bits; partition 4 chains, 21,520 bits; 0 mismatches | `scripts/scan/run.sh` on sign-off's netlists of route-4 and of route-6 with eco-1 | met |
| Antennas across the partition edge | ratio at most 220 with the stricter deck | route-3: 67 nets over (worst 1,460), 33 of them partition outputs behind ECO buffers; route-4: 55 nets over (worst 737), 19 of them at ECO buffers behind partition outputs, 32 inside the partition | `scripts/checks/strict_antenna.py` | partition route-7 with eco-5 alone: no item in 31 categories (23 minutes); top `topm` (route-5 with the ECO of fb35f49, on route-6's partition): 3 top nets and 47 inside route-6's partition (route-4: 20 and 32) |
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
bit-exact reference model with its vectors, the full-size RTL of both levels, frozen at 40d7b66 with
three timing changes after freeze, each justified by a run's report and each with the same behaviour at
the changed units' ports (the merge stage's select copies of 3990353 after top route-5, the seed table
of d3c88a0 after place-12, and the engine logic of 61acbe7 after cts-12),
the self-checking top-level testbench (12 runs, all pass), coverage, the own function checks
(four-state reset, crossing-register resets, virus activity, three-lane throughput;
`doc/own_checks.rst`), the memory BIST fault-injection bench (RTL, synthesized and final netlists)
and four proofs on the sequencer, constraints for the three modes of both levels with the resets
budgeted across the hierarchy, scan stitching with its own shift simulation, the own measurement
scripts (`doc/measurements.rst`), the flow stages from synthesis to GDS with an ECO stage and the
partition's abstract from its routed layout, wire parasitics fitted to sign-off's extraction with its
corner scales, the hand-off views (`make handoff`) and their checks, the IR maps before and after the
grid fixes from sign-off's own analysis (`make ir-maps`), the top's power grid (stacked drop 0.94%
at 1.25 times virus power against 2%), and the outline goals of both levels. On release-4 the top
closes setup, hold, clock slew, port skew and electrical rules at sign-off, and flat timing of the pair
meets setup and hold. The partition's release-4 sign-off passes DRC, LVS, routing, antenna, IR, hold,
the RTL comparison and gate-level simulation; the top's last whole run with DRC, LVS and IR passing is
route-5. CI (`make test` on a clean clone with an empty home) passes on c4fbe5c (72 minutes at four
cores, beside the release run). CI of 6c138e5 had failed: the proof `sequencer_lane_pairs` passed its
1,800 s limit under ABC's anytime schedule, which c4fbe5c turns off. Later commits change the top's
supply taps in its sign-off configuration (CI's sign-off runs do not reach the IR check, and `signoff
validate` reads the file as valid), documents and run records only.

Open:

- The partition's layout (release-4) passes every sign-off check but the mutation draw, which keeps it
  at SIGNOFF OPEN. The top's whole sign-off run on release-4 has IR and LVS in error (stale supply taps,
  since fixed; the partition's record missing while it ran) and its DRC had not ended at this commit.
  Run again with the partition's record and the new taps (`--only lvs,power,ir,levels`), IR passes and
  LVS had not ended. A whole top run of one commit that passes all but the mutation draw is still to
  come; `runs/release_4.rst` gives each check.
- Hand-off views, IR maps and BIST on the final netlists have not been made from the release-4 pair.
- Partition utilization: 53.9% in release-4 (1,059,926 um2 of cells and 372,722 um2 of macros on
  2,656,537 um2) against 52%, one point allowed. The clock tree's `sg13g2_buf_16` cells take about
  111,000 um2 and the repair buffers 97,000 um2.
- The ECO's diode search takes its rows around the lower edge of the gate's instance, which is wrong
  for a pin of a macro or partition (`doc/implementation.rst`). No such pin has been over the ratio
  after a round yet.
- The partition's Liberty views now match flat timing at its ports under sign-off's port drivers, but
  have no clock-slew index: with an ideal clock they read up to 0.08 ns optimistic on input setup.
- Flat clock insertion and skew of the top were not measured on release-4: the first run was stopped after
  74 minutes, slowed by swapping beside the sign-off runs, so route-4's figures (skew 1.02 ns on clk and
  1.53 ns on reg_clk at slow) are the newest at the top. The partition alone meets 0.7 ns (0.621 ns at
  slow, 0.437 ns at typical).
- The strict antenna check has not been run on release-4's top.
- `make signoff` has not yet finished from a clean checkout. Release-4 is the run of 356dad3 resumed in
  the same clone on later commits, with make keeping the stages whose inputs had not changed. The
  partition alone takes about 2 hours 50 minutes from synthesis to the abstract, its ECO to the abstract
  about an hour, its sign-off about an hour, the top's flow about two hours and its sign-off one to
  three, so the whole run needs more than the six hours asked for. The Makefile runs the partition's
  sign-off beside the top's flow and stamps each step's wall time. The two levels' sign-off runs must
  not run DRC at the same time: on this machine (47 GB) that ended runs for want of memory in release-4,
  where a top DRC alone took about 45 GB. The strict antenna check now runs among the own measurements
  (e03cebc), after release-4 had started.
- Mutation draws: partition 25 of 30, top 25 of 30 with `lovasz_left.hex` (listed in
  `signoff/pending`); the partition's control draw is 14 of 20 and the top's 14 of 20, both at their bar. Sign-off's bench may not reach inside the design, so the
  fault-injection bench that catches the BIST survivors cannot count there.
- Function: a random search of 30,000 tones on the engine bench found 3 whose output differed from the
  reference model, on the RTL of 61acbe7 and on the older RTL of aa84529. The loop runs ahead of update
  jobs that have not yet committed, and when an overflow of such an update dropped a swap at k = 3 that
  followed a swap at k = 4, the abort recomputed the reciprocal of r33 from the rounded root, where the
  model keeps the first swap's rsqrt(N) (and likewise r22 after swaps at k = 3 and 2). The sequencer now
  saves that reciprocal as the swap starts and gives it back if the abort drops the swap (707cb48). The
  new vector file `swap_format.hex` (64 model tones, in the `corners` run) fails on the RTL before the
  fix (37 of 64 tones) and passes with it, and 60,000 further random tones give no mismatch. Release-4's
  partition holds this RTL, and its sign-off leaves only the mutation draw open.
- The engine misses its budget of 168 cycles a tone at four lanes. Alone it averages 169.9, and in the
  block the four engines take 42.10 cycles a tone over 128,640 tones, against the 42 that four engines at
  168 would give. The testbench holds the block to 42 and passes on `rayleigh.hex` (41.90), a favourable
  sample, while 35 of the 60 samples of the Throughput run are over 42. The requirements' 44 cycles a
  tone and the 66,500-cycle slot are met.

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
