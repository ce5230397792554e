# Grunion-BVH

Grunion-BVH is the BVH node store of one ray-tracing cluster. It holds 1,024 compressed 8-wide nodes (80 bytes each)
in four bank partitions of five 256x128 SRAMs, and answers two traversal units with 768-bit decoded nodes at
1.06 GHz in ASAP7. Upper levels of the scene stay pinned, and lower treelets are fetched from the cluster L1 on a
miss. The partition `bvh_bank` is hardened once and placed four times, in mirrored pairs around a central spine
that holds the request and response crossbar, the residency tables, the refill controller and the APB registers.

![Routed top level (run top-95)](runs/grunion_bvh_route_top95.png)

The design is **not signed off**. Its latest full run is top-95 (record runs/grunion_bvh_32_claim_turn_top95.rst):
the top laid out from synthesis with the spine's claim turn (RTL of 4177473) and the swap stage of e7cf9c8, on the
partition of bank-33, and signed off with the bench and constraints of 0ae28b9, which time the test pins in shift.
Both sign-offs read SIGNOFF OPEN, with every failing item on the pending list: the top (25 groups passed) meets
setup at every corner in both modes (+0.4 ps at SS on the node outputs), hold (+2.9 ps at FF), the clock checks,
routing, DRC and LVS, and the partition (27 groups passed) is open on its die-area goal alone. The tap report, flat
timing across both levels and every own check but the partition's utilization pass. What keeps the top open is the
slew of the corridor spans (165 landings over 320 ps), the IR drop at the partitions' lumped terminals (5.14% and
5.53% against 2.5%), and the partition's 46.4% utilization with the die-area goals that follow from it.

The partition's RTL is frozen at ee12ca9. The spine's RTL changed once after that freeze, for the claim turn of the
lookup (Specification, Lookup), which a traffic case of the bench showed to be needed: one port's stream of misses
on new treelets held the other port's miss for as long as the stream lasted. Release 1.0 is commit 17ebf6b (tag
`release-1.0`), from before that change; its release run and the runs since are described in the runs table and the
records in `runs/`. No ECO script or metal patch of an earlier layout is carried over: the flow's own stages build
top-95, and `make top-eco` stays outside the default flow as before.

## Targets and results

Figures of the top are those of top-95 (the sign-off of e7cf9c8's layout with the bench and constraints of 0ae28b9)
unless a row names another run. The partition's layout is that of bank-32, rebuilt as bank-33 from the same files.

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Resident hit latency | 10 cycles at most | 8 cycles | bench run latency, top-95 | met |
| Hit throughput, bank-uniform | 1.5 nodes a cycle or more | 1.746 (1.635 with a fill streaming) | bench run workload, top-95 | met |
| Every accepted request answered, one port streaming misses | answered, and at most five other treelets offering their first line request ahead of a miss (Interface note) | 5 and 4 other treelets (38 on the lookup before the turn) | bench run pairs, top-95 | met |
| Bench | every run passes | 12 of 12 runs | `signoff run`, top-95 and bank-33 | met |
| Line and branch coverage | 90% | 655 of 655 lines, 286 of 287 branches | `signoff run`, top-95 | met |
| Mutants, top's draw | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff run`, top-95 | met |
| Mutants, partition's draw | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run`, bank-33 | met |
| Partition setup and output setup at SS | 0 | +3.2 ps and +3.4 ps | bank-33 (equal since bank-24) | met |
| Partition hold at FF | 0 | +3.8 ps | bank-33 | met |
| Partition clock slew at TT | 60 ps | 57.3 ps | bank-33 | met |
| Partition IR drop | 0.5% | 0.38% | bank-33 | met |
| Partition DRC, LVS, routing, equivalence, gate simulation | clean | clean | bank-33 | met |
| Partition hold buffers | under 10% of cell area | 7.1% | own check, top-95's make | met |
| Partition utilization | 54% | 46.4%; three arrangements at 54% overflow global route | bank-22; bank-23, bank-25, bank-26 | open, pending |
| Top setup at SS, func | 0 | +0.4 ps on the node outputs, +9.3 ps on the ready inputs (top-90: +7.2 ps) | `signoff run`, top-95 | met, estimate |
| Top setup at SS, shift (test pins timed) | 0 | +54.5 ps | `signoff run`, top-95 | met, estimate |
| Top hold at SS and FF | 0 | +2.9 ps at FF (top-90: +4.0 ps) | `signoff run`, top-95 | met, estimate |
| Top slew | 320 ps at most | 165 pins over, 543.3 ps at the worst corridor landing buffer (top-90: 179, 538.9 ps) | `signoff run`, top-95 | open, pending, estimate |
| Top clock slew at TT | 60 ps at most | 38.9 ps | `signoff run`, top-95 | met, estimate |
| Port skew at SS | 47.2 ps at most | 45.8 ps (top-90: 31.6 ps) | `signoff run`, top-95 | met, estimate |
| Top global route | no overflow | 0 | top-95 | met |
| Top detailed route, DRC, LVS | clean | clean after 9 passes | `signoff run`, top-95 | met |
| Top hold buffers | under 10% of cell area | 2.4% | own check, top-95's make | met |
| Top die area | 103,245 um2 at most (goal) | 116,470 um2 | top-61 to top-95 | open, pending |
| Tap spread, insertion, skew | 15 ps, 595 ps, 100 ps | 12.1 ps, 476.3 ps and 95.3 ps at SS; 10.0, 306.7 and 69.7 ps at FF | tap report of top-95 | met, estimate |
| Flat timing across both levels | closed | SS func +1.1 ps, SS shift +48.6 ps; hold +6.8 ps at SS and +2.9 ps at FF | flat-21 | met, estimate |
| Top IR drop | 2.5% | 5.14% VDD, 5.53% VSS at a partition's lumped terminal (equal since top-70); 2.39% VDD and 2.09% VSS at the worst cell in top-90, not read again | `signoff run`, top-95 | open, pending, estimate |
| SLVT share of cells | 35% at most | 21.2% partition, 20.5% top after the swap | own check, top-95's make | met |

Figures at the top rest on the partition's views and on the SRAM's typical-only view, and are estimates. The
runs table and a record of each run that decided something are in `runs/`.

## What is closed and what is open

Closed:

- The specification, the interface, the review table and the Murphi models of the slot protocol. Their runs find no
  error, and each of the twelve fault variants gives a counterexample. The models keep port 0 first at every claim
  and do not model the claim turn (note Slot protocol models).
- The RTL of both levels at full size, with the testbench passing every run, the throughput and latency met, and
  the claim turn's bound checked in the pairs run. Coverage runs in CI.
- The partition: floorplan, grid, scan chains, clock tree, routing, GDS and views.
- The top from synthesis through the H-tree, global and detailed routing, fill, extraction and the GDS, clean in
  routing, DRC and LVS (top-95). Equivalence, the RTL match, bench, gate simulation, crossings, constraints,
  hold, power, the grid and the mutants pass.
- Setup and hold of the top at every corner in both modes, with `scan_en` and `test_mode` timed in shift, the
  clock checks, and the tap report (top-95).
- Flat timing on both extracted levels and the own checks (SLVT share, hold buffers, channels and pin sides, scan
  shift, four-state, taps, flat timing). In top-95 every own check passes but the partition's utilization.
- The hand-off views (`make handoff`) and the integration notes.

Open, listed in `signoff/pending` or in the runs table:

- Setup at SS is met by 0.4 ps on the node outputs and port skew by 1.4 ps (top-95). On extraction the response
  group arrived at 449.6 ps, early against its placement target 30 ps after the spine's groups, and the swap
  stage's own session counts the port budgets from another reference register than the sign-off, so the stage
  cannot balance the ready inputs against the node outputs (trial top-95r, record 32).
- The corridor spans' landings: 165 pins over the 320 ps slew limit (top-95). Each span runs about 210 um
  unbuffered and its wire sets the slew. A wider M7 rule does not fit in the corridor, and the requirements'
  Targets keep M8 and M9 for power at the top (trial top-93 only measured what that rule costs).
- The top's IR drop at the partitions' lumped terminals (5.14% VDD, 5.53% VSS, equal since top-70). A lumped
  terminal leaves out how the current divides over the partition's M5 straps. Away from the terminals the worst
  cell dropped 2.39% in top-90, under 2.5%; top-95 was not read again there.
- The partition's 54% utilization and the die-area goals: three macro arrangements at 54% overflow global route.
- The mutant proofs run under a cap of 20 s of CPU that the configuration's patience does not reach, a fault of
  the command (tool). The draw met its bar with 27 of 30 in top-95 and in CI, and CI runs the top's function
  checks on two jobs to keep the proofs inside the cap. The survivors 4, 20 and 23 cannot change an output in any
  state that the Specification allows (note Verification).
- The Murphi models keep port 0 first at every claim and do not model the claim turn.
- The 14 asynchronously cleared synchronizer flops of the top are not scan flops, since no ASAP7 scan flop has an
  asynchronous reset.
- The ECO stage does not work at the top (trial top-71e: the router's first pass over the routed database ended
  with 4.66 million markers), so the threshold swap and the skew trim, which need no new wire, are the only changes
  after routing.
- No make from a clean checkout has built top-95; the partition was built from the committed files in a build
  folder of its own and copied in.

## Hand-off

`make handoff` copies into `build/handoff` the cluster GDS with the partition in all four copies, the partition's
GDS, LEF and Liberty at SS, TT and FF, the netlist of each level, the SPEF of each level at each corner, the SDC of
each level and mode, and a manifest with each file's size and sha256. The note Integration (`doc/integration.rst`)
gives the outline, pins, orientations, power, clock latency, resets and constraints for a chip team, and the note
Partition budgets (`doc/budgets.rst`) the partition's port budgets. `make handoff` builds both levels first, so it
also works from a clean checkout (handoff-03, the clean clone of top-76b). The views of release 1.0 come from its
release run (top-74 and bank-29, run handoff-02), and those of top-95 from its clone (handoff-10).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file |
| `sim/` | Behavioural model of the SRAM macro |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/` | Tests of the reference model and of the own checks, with their cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages of each level |
| `scripts/` | Own checks, flat timing and the CI script |
| `signoff/` | Sign-off configuration of each level, the locked limits and the pending list |
| `designs/` | Design descriptions for the sign-off |
| `doc/` | Specification, interface, protocol models, budgets, verification, review table |
| `runs/` | Runs table, run records, layout pictures |

## Building and testing

The tools are those of the `chip` machine: OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys, Icarus Verilog,
Verilator, Python 3 with pytest, rumur for the protocol models, and the installed `signoff` command, which is the
project's sign-off. `build/` holds every result and may be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, model tests, the tap and flat timing checks on their cases, bench, coverage and mutants at both levels, partition flow to placement with its floorplan check, early sign-off of both levels |
| `make signoff` | Both levels from the committed files to GDS, `signoff run` on each, the tap report at SS and FF, flat timing, the own checks and the hand-off views (`make -k signoff` runs every step) |
| `make release` | `make -k signoff`, then `signoff run --release` on each level; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. Release 1.0 was made with `make -j2 release NUM_CORES=4 TOP_THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record` |
| `make model`, `make model-faults` | The Murphi models and their fault variants (outside CI, a few minutes) |
| `make bank-place`, `make bank-route`, `make bank-gds`, `make bank-views` | Partition flow stage by stage, and its views for the top |
| `make top-place`, `make top-stitch`, `make top-cts`, `make top-route`, `make top-gds` | Top flow stage by stage |
| `make top-eco` | ECO on the routed top: hold and slew repair on extracted wires and more router passes (`TOP_ECO=1` makes the fill stage take its result). Not in the default flow: at the top its router session routes every net again over the existing wires (top-65, top-71e) |
| `make flat-timing`, `make top-ir`, `make checks` | Flat timing, the top IR estimate, the own checks |
| `make handoff` | The hand-off views of both levels with their manifest, in `build/handoff` |

`make ci` closes with a line `N passed, N failed` and fails on any failed step.
