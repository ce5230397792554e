# Grunion-BVH

Grunion-BVH is the BVH node store of one ray-tracing cluster. It holds 1,024 compressed 8-wide nodes (80 bytes each)
in four bank partitions of five 256x128 SRAMs, and answers two traversal units with 768-bit decoded nodes at
1.06 GHz in ASAP7. Upper levels of the scene stay pinned, and lower treelets are fetched from the cluster L1 on a
miss. The partition `bvh_bank` is hardened once and placed four times, in mirrored pairs around a central spine
that holds the request and response crossbar, the residency tables, the refill controller and the APB registers.

![Routed top level (run top-73)](runs/grunion_bvh_route_top73.png)

The design is **not signed off**. Every check of the partition passes on its routed database (run bank-24, rebuilt
on a new machine as bank-27 with equal figures); its verdict is SIGNOFF OPEN because the die-area goal of the locked
limits stands in `signoff/pending` with the partition's utilization. The top has been through GDS and a full
`signoff run` six times; the latest is run top-73, recorded in `runs/signoff.csv`. Top-73 clocks the response
registers 30 ps after the spine's target (60 ps in top-71), clocks a few hub registers early or late where
sign-off showed slack on one side and a miss on the other (specification, section Clock plan), and keeps the
placement off the supply stacks beside the spine's axis. Its sign-off (SIGNOFF FAIL, 20 groups passed) now passes
the port skew, and the tap report passes spread, insertion and skew at both corners (skew 96.6 ps at SS, 121.3 ps
in top-71). It fails on setup at SS (-57.0 ps on 1,803 endpoints, led by the traversal ready inputs; the hub's
clock gate enable went from -51.8 to -30.8 ps) and output setup (-27.5 ps), on 35 router markers in one cluster
of the response select (10 shorts, 4 DRC markers, 6 LVS shorts), on the slew of the corridor spans, on the IR drop
at the partitions' lumped terminals, and on two items that top-73 broke and whose fixes the flow now holds but no
full run has used: 145 n-wells without a tap between the two stack keep-outs (the fill left the keep-outs empty)
and the clock slew at four entry_valid registers at TT (69.6 ps against 60 ps). Every other failed item stands in
`signoff/pending` with its figure and cause. The RTL is frozen at commit ee12ca9.

## Targets and results

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Resident hit latency | 10 cycles at most | 8 cycles | bench run latency, ee12ca9 | met |
| Hit throughput, bank-uniform | 1.5 nodes a cycle or more | 1.747 (1.661 with a fill streaming) | bench run workload, ee12ca9 | met |
| Bench | every run passes | 12 of 12 | `signoff run`, top-61, bench of 1571437 on the RTL of ee12ca9 | met |
| Line and branch coverage | 90% | 650 of 650 lines, 283 of 284 branches | `signoff run`, top-61 | met |
| Mutants, top's draw | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | `signoff run`, top-69, with the bench of 4623e99 | met |
| Mutants, partition's draw | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run`, bank-24 | met |
| Partition setup and output setup at SS | 0 | +3.2 ps and +3.4 ps | bank-24 (equal to bank-22), e5a00fb | met |
| Partition hold at FF | 0 | +3.8 ps | bank-24 | met, less than flat timing's 4 to 6 ps |
| Partition clock slew at TT | 60 ps | 57.3 ps | bank-24 | met |
| Partition IR drop | 0.5% | 0.38% | bank-24 | met |
| Partition DRC, LVS, routing, equivalence, gate simulation | clean | clean | bank-24 | met |
| Partition hold buffers | under 10% of cell area | 7.1% (1,036 cells, 83.7 um2) | bank-22, own check | met |
| Partition utilization | 54% | 46.4%; three arrangements at 54% overflow global route | bank-22; bank-23, bank-25, bank-26 | open, pending |
| Top setup at SS, placed | WNS -47 ps or better at this stage | -1.4 ps | top-65, 35df217 | met at placement |
| Top setup at SS, global route | 0 | -51.0 ps, TNS -39,639 ps, the ready inputs (top-71: -47.3 ps, TNS -10,279 ps, with the response registers 60 ps later) | top-73, 9db5eac | open, estimate |
| Top setup at SS, routed | 0 | -57.0 ps (1,803 endpoints, 49.4 ns in all; 1,536 of them the ready inputs, the hub's worst -38.6 ps); output setup -27.5 ps on 135 node bits; top-71: -51.8 ps and -47.5 ps | `signoff run`, top-73, 9db5eac | open, pending, estimate |
| Top hold at SS and FF, routed | 0 | +24.8 ps at SS, +1.4 ps at FF (sign-off); +6.8 ps at SS and +1.4 ps at FF flat (flat-09) | `signoff run`, top-73; flat-09 | met, estimate |
| Top slew | 320 ps at most | 175 pins over, 538.5 ps at the worst corridor landing buffer | `signoff run`, top-73 | open, pending, estimate |
| Top clock slew at TT | 60 ps at most | 69.6 ps at four entry_valid clock pins of the traversal ports, on a late tap shared with other registers of the select band (top-71 met); the flow now gives each useful-skew entry its own tap (15.9 ps on the placement estimate of trial top-74a), not yet run through sign-off | `signoff run`, top-73 | open, fix not yet run |
| Traversal ready inside the block | 613 ps outside | input setup -57.0 ps at SS with the response registers clocked 30 ps later (top-73); at 60 ps -25.0 ps (top-71), but that offset broke the port skew and the 100 ps skew limit; port skew passes in top-73 | `signoff run`, top-73 | open, pending, estimate |
| Top global route | no overflow | 0 | top-73 | met |
| Top detailed route, DRC, LVS | clean | 41 router violations after 16 passes (top-71: 18), 35 in sign-off's routing check (10 shorts), all in one cluster of the response select west of the axis and none beside the supply stacks (top-71: 16); 4 DRC markers of M4.S.2 on 245 of the die's 1,222 windows; 6 LVS shorts; 145 n-wells without a tap between the stack keep-outs, which the fill stage now fills (wells item passes on top-73f, LVS only) | `signoff run`, top-73 | open, pending |
| Top die area | 103,245 um2 at most (goal) | 116,470 um2 | top-61 to top-69 | open, pending |
| Tap spread, insertion, skew | 15 ps, 595 ps, 100 ps | spread 9.1 ps, insertion 481.6 ps and skew 96.6 ps at SS; 7.4, 305.5 and 66.3 ps at FF (tap report); boundary skew 92.6 ps at SS (flat-09); top-71 with a 60 ps offset: skew 121.3 ps | tap report of top-73, flat-09 | met, estimate |
| Flat timing across both levels | closed | SS func -63.5 ps, TNS -60,269.9 ps (flat-08 on top-71: -52.2 ps); hold +6.8 ps at SS and +1.4 ps at FF; every crossing met at both corners | flat-09 | open, estimate |
| Top IR drop | 2.5% | 5.14% VDD, 5.53% VSS at a partition's lumped terminal (equal in top-70, top-71 and top-73; top-69: 9.44% and 7.08%, before the M8 straps over the partitions went to 5.4 um per supply); 2.12% VDD at the worst spine cell (top-69) | `signoff run`, top-73 | open, pending, estimate |
| SLVT share of cells | 35% at most | 21.2% partition, 21.5% top | bank-22, top-65 | met |
| Cells in all | about 89,000 planned | 57,847 at RTL freeze | top-53 synthesis | below plan |

Figures at the top rest on the partition's views and on the SRAM's typical-only view, and are estimates. The
runs table and a record of each run that decided something are in `runs/`.

## What is closed and what is open

Closed:

- The specification, the interface, the review table and the Murphi models of the slot protocol. Their runs find no
  error, and each of the twelve fault variants gives a counterexample.
- The RTL of both levels at full size, frozen, with the testbench passing every run and the throughput and latency
  met. Coverage runs in CI.
- The partition: floorplan, grid, scan chains, clock tree, routing, GDS and views. Every check of its `signoff run`
  passes (runs bank-24 and bank-27); the die-area goal is open with its utilization, below.
- The top taken from synthesis through the H-tree, global and detailed routing, fill, extraction and the GDS, with
  `signoff run` in both modes at every corner (runs top-61, top-65, top-69, top-70, top-71 and top-73). Equivalence, the
  RTL match, gate simulation, crossings, constraints, hold, power, the grid and the mutants pass in top-73.
- Port skew and the clock plan's skew: with the response registers 30 ps after the spine's target, sign-off's port
  skew passes and the tap report gives 96.6 ps of skew at SS (limit 100 ps; top-71 at 60 ps: 121.3 ps), with
  flat timing's boundary skew at 92.6 ps (run top-73, flat-09).
- The flow's own timing reads the port budgets as sign-off does (the SDC after the parasitics), and its SPEF is
  written and read with the divider `|`, so that no loaded driver of the top is left without parasitics (35,366
  were in top-70's final report, ECO and tap report).
- The routing plan of the spine (specification, section Routing plan), reviewed against the requirements (review
  rows R4-1 to R4-10), and the hub placed clear of the north partitions' response pins (run top-65): global route
  without overflow, and the band where those pins enter the spine is clean after the router's second pass.
- The edge pins clear of the supply stacks and the partitions' stacks within M6's height limit (run top-69): no
  router marker at the die's edges, and no M6 width marker.
- The untapped n-wells: the fill stage gives the top's taps the partition's master, and the wells item passes in
  the full sign-off of top-65.
- The tap report, flat timing on both extracted levels and the own checks (utilization, SLVT share, hold buffers,
  channels and pin sides, scan shift, four-state, taps, flat timing). On the routed top of top-65 every own check
  passes but the partition's utilization and flat timing's setup at SS, both listed below; on top-69 the tap
  report and flat timing were run again (flat-06), with the same result.
- The hand-off views (`make handoff`, run handoff-01, from top-61) and the integration notes.

Open, listed in `signoff/pending` or in the runs table:

- The top's detailed route: 16 router passes leave 41 violations (run top-73; top-71: 18), all in one cluster of
  the response select between the west M9 stack column and the axis, where the select's clock root meets the
  response ports' select nets; the keep-out along the stack columns cleared the 16 markers of top-71 there. DRC (4
  markers), routing (35) and 6 LVS shorts fail. The ECO stage, which also reroutes the nets at the router's
  markers, does not work at the top: on a copy of top-71 (trial top-71e) the router's first pass over the routed
  database ended with 4.66 million markers and the session stopped on its connectivity check, on nets whose guides
  it had removed. The flow does without it; the markers have to be kept out at placement.
- Two items that top-73 broke, with their fixes in the flow but not yet in a full run: 145 n-wells without a tap
  between the two stack keep-outs, since the fill left the keep-outs empty (the fill stage now removes the
  placement blockages first; on top-73's route with that fill, run top-73f, sign-off's wells item passes),
  and the clock slew at TT on four entry_valid clock pins (69.6 ps against 60 ps), on a late tap shared with other
  registers of the select band (each useful-skew entry now takes its own tap; in trial top-74a those clock pins read at most 15.9 ps on the
  placement estimate, against 64.5 ps for top-73 read the same way).
- Top setup at SS: -57.0 ps routed on 1,803 endpoints (top-73; top-71: -51.8 ps on 1,095). 1,536 of them are the
  traversal ready inputs (-57.0 ps), and the node outputs miss by 27.5 ps; together the two paths need about 85 ps
  more than their 600 ps, and the port skew and the 100 ps skew limit bound the offset between them to about 30 ps.
  Three attempts have missed the ready paths (a tree built by location, the 60 ps offset of top-71, and useful skew
  with the 30 ps offset in top-73); what is left needs a register stage on the ready path, a change of the frozen
  RTL. The hub's paths are at -38.6 ps (the fill steer's done_slot into the park table), -31.4 ps (the lookup's
  claimed select) and -30.8 ps (the clock gate enable, -51.8 ps in top-71).
- The corridor spans' landings: 175 pins over the 320 ps slew limit (top-73); each span runs about 210 um
  unbuffered and its wire sets the slew. A wider rule on M7 does not fit: the technology LEF allows M7 widths of
  0.032 um and then 0.16 um or more, so a wider span takes 0.16 um and its spacing, which leaves at most about 145
  such tracks across a 28 um corridor for its 240 spans.
- The top's IR drop at the partitions' lumped terminals (5.14% VDD, 5.53% VSS in top-70, top-71 and top-73); a
  lumped terminal leaves out how the current divides over the partition's M5 straps. The worst spine cell drops
  2.12% (top-69).
- Hold at FF has 1.4 ps left at the top (top-73, sign-off and flat timing alike).
- CI's mutant draw of the top meets its bar (26 of 30) only when the proof that sets mutant 18 aside finishes
  within the command's minute; beside a router run it did not, and the CI step failed (note Verification).
- The partition's 54% utilization and the die-area goals: three macro arrangements at 54% overflow global route.
- The 14 asynchronously cleared synchronizer flops of the top are not scan flops, since no ASAP7 scan flop has an
  asynchronous reset.

## Hand-off

`make handoff` copies into `build/handoff` the cluster GDS with the partition in all four copies, the partition's
GDS, LEF and Liberty at SS, TT and FF, the netlist of each level, the SPEF of each level at each corner, the SDC of
each level and mode, and a manifest with each file's size and sha256. The note Integration (`doc/integration.rst`)
gives the outline, pins, orientations, power, clock latency, resets and constraints for a chip team, and the note
Partition budgets (`doc/budgets.rst`) the partition's port budgets. The views come from top-61 and bank-24 until a
top run signs off.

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
| `make model`, `make model-faults` | The Murphi models and their fault variants (outside CI, a few minutes) |
| `make bank-place`, `make bank-route`, `make bank-gds`, `make bank-views` | Partition flow stage by stage, and its views for the top |
| `make top-place`, `make top-stitch`, `make top-cts`, `make top-route`, `make top-gds` | Top flow stage by stage |
| `make top-eco` | ECO on the routed top: hold and slew repair on extracted wires and more router passes (`TOP_ECO=1` makes the fill stage take its result). Not in the default flow: at the top its router session routes every net again over the existing wires (top-65, top-71e) |
| `make flat-timing`, `make top-ir`, `make checks` | Flat timing, the top IR estimate, the own checks |
| `make handoff` | The hand-off views of both levels with their manifest, in `build/handoff` |

`make ci` closes with a line `N passed, N failed` and fails on any failed step.
