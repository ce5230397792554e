grunion_bvh: edge pins clear of the supply stacks, five-cut partition stacks, sixteen router passes
====================================================================================================

Run top-69 in ``runs.csv``, and the trial bank-28 of the ECO stage's router session. Top-69 takes the frozen RTL
(commit ee12ca9), the floorplan, corridors and hub fence of top-65 and top-67 and the partition of bank-27. Timing
at the top rests on the partition's views and the SRAM's typical-only model, so its figures are estimates.

Causes
------

Two systematic misses of top-65 came from the floorplan and the grid, not from the router's convergence:

- 36 of the router's markers after its fifth pass lay at the die's south and north edges, at ten x positions
  21.6 um apart (52.0, 73.6, 95.2, ... 203.2 um). Each is a pin wire on M5 or M7 against the stacked vias that
  rise from the edge row's M2 rail to an M9 strap (for example ``tu0_rsp_node[498]`` on M7 at x 73.728 um, 1 nm
  from the stack's M7 landing, x 73.583 to 73.729 um, at y 0.51 to 0.57 um). The pins were placed every 0.096 um
  without regard to the strap columns.
- 124 of the 265 DRC markers of top-65's sign-off run were M6.W.2 (M6 at most 640 nm tall) at the partitions'
  spine edges (x 92.0 and 161.1 um, every 5.4 um in y). The grid joins each partition's 0.12 um M5 straps to the
  1.6 um M8 straps over it with a column of 14 cuts at 0.114 um, and the stack's M6 landing, on a horizontal layer,
  was 0.054 um wide and 1.536 um tall.

Fixes
-----

- ``flow/grunion_bvh/floorplan.tcl``: the edge pins skip 0.25 um either side of each M9 strap's centre (5.4 um
  inside the core and every 10.8 um after). The traversal pins of each port now span 81.8 um (78.2 um before).
- ``flow/grunion_bvh/pdn.tcl``: the partitions' M5 to M8 stacks take at most five cuts (``-max_rows 5``), an M6
  landing 0.51 um tall. The database's vias confirm it (``VIA56_5_1``, ``via6_7_120_1600_5_1``).
- ``mk/top_route.mk``: the detailed route may run 16 passes (``ROUTE_PASSES``), since top-65's fifth pass still
  halved the count.

Run top-69
----------

From the floorplan on 12 threads. Placement equal to top-65's in form (``REGION`` lines identical), WNS +1.6 ps
after repair; after the tree WNS -68.1 ps (top-65: -59.6 ps). Global route without overflow, WNS -75.9 ps (top-67:
-52.7 ps), TNS -87,911.8 ps, hold +10.0 ps, 54,867 cells and 7,663.5 um2; the worst path before repair is the
lookup's claim into the skid register through an INVx1 with 264 ps of slew, hub logic that the edge pins do not
touch. Band use within 2% of top-67 on every layer (M5 in y 120 to 160 um 81.6%, against 79.5%).

Detailed route on 12 threads with a bound of 16 passes, 2 h 44 min, peak 28.5 GB:

====  ==========  ==========
pass  top-65      top-69
====  ==========  ==========
0     31,151      29,803
1     12,174      11,397
2     11,459      11,262
3     2,580       2,145
4     1,202       1,306
5                 953
6                 815
7                 702
8                 592
9                 557
10                294
11                193
12                157
13                157
14                148
15                136
====  ==========  ==========

The tenth pass, where the router doubles the cost of a marker's shapes, halved the count again; from the twelfth
it fell by less than a tenth a pass. No marker is left at the die's edges. Of the 136, 125 lie between y 40 and
100 um and 119 of them in x 126 to 129 um, y 85 to 97 um: the response select at the axis, next to the M2 to M9
stack column of the strap centred at x 127.656 um, among the south partitions' response wires (``bank_node``
nets in 38 markers) and the select's own nets. Ten more lie at x 95 um, y 20 um, at the spine's west edge. By
kind: 56 shorts, 48 end-of-line keep-outs, 14 spacing, 10 end-of-line spacing, 8 cut spacing.

ECO router session (trial bank-28)
----------------------------------

The ECO stage's router assigned tracks to every net with guides, over the wires already there, which routed all
of top-65's nets again. On bank-27's routed database, with the wires of 215 nets cleared (every 40th net) and the
guides of all other nets removed, the router's track assignment took only the cleared nets (719 vertical and 581
horizontal wires, against 33,866 and 26,669 with every net's guides), and its passes left 1,328, 117, 110, 108
and 108 markers. All 108 left are M1 and M2 spacing between the clock nets that the trial cleared and the rails;
the ECO's own repair touches no clock net. A pass took as long as a pass of the full route (about 8 minutes on 3
threads), since every region held a cleared net. ``flow/grunion_bvh/eco.tcl`` now removes the guides of the nets
that keep their wires, and keeps them aside for a net that DRT-1231 makes it clear. The stage stays off
(``TOP_ECO=0``): on the top its first three passes would take about an hour, and it has not run there.

Fill, GDS and sign-off of top-69
--------------------------------

Fill, extraction, the GDS with the partition in all four copies and the tap report ran on the router's database
(``TOP_ECO=0``) on 12 threads in 5 minutes, and ``signoff run`` ran in full on it (``-D top_dir=build/top69``, 14
jobs, 30 minutes). Verdict: SIGNOFF FAIL, 21 groups passed; failed: slack; open: routing, ir, drc, lvs, electrical,
levels, goals, record. A second full run of the same layout with ``--record`` (11 jobs) gave the same figures and
wrote them to ``runs/signoff.csv``, the first row of the top there; its record item failed only on the pending
row that said no row existed, which is now removed.

==========================  ===================================  ===================================
item                        top-65                               top-69
==========================  ===================================  ===================================
routing check               1,172 violations, 364 shorts         138 violations, 53 shorts
DRC, judged rules           265 markers in 16 rules              9 markers in 4 rules
M6.W.2                      124 markers                          none
LVS shorts                  111                                  21
setup at SS                 -88.6 ps, 1,992 endpoints            -92.7 ps, 1,929 endpoints
output setup at SS          met                                  -9.4 ps on 3 endpoints
hold at FF                  met                                  +4.0 ps
slew over 320 ps at SS      150 pins, 563.3 ps                   174 pins, 557.3 ps
IR at a partition terminal  8.17% VDD, 5.44% VSS                 9.44% VDD, 7.08% VSS
worst spine cell IR         2.26%                                2.12%
mutants                     26 of 30, control 20 of 20           26 of 30, control 20 of 20
==========================  ===================================  ===================================

- The router's markers that sign-off sees lie where the router left them: 126 of the 138 in x 125.5 to 129.6 um,
  y 85 to 97 um, between the south partitions' response wires, the select's nets and the M2 to M9 stack column of
  the M9 strap centred at x 127.656 um, 1.08 um east of the axis; 10 at the spine's west edge near x 95 um, y 18
  um, among corridor landings and the select's first gates; one at x 119.8 um, y 92.5 um and one on the same
  stack column at y 24.0 um. The DRC deck's 9 judged markers are at the same
  place.
- Output setup misses on three node bits at the far end of traversal port 1 (``tu1_rsp_node[757]``), whose pins
  moved outward by up to 4.2 um when the pins left the strap columns.
- The partitions' lumped terminals drop 8.9 mV more: each M5 to M8 stack now has five cuts instead of fourteen.
  The spine's worst cell drops less than in top-65. The fix for the next run is more cuts in separate columns,
  each with its own M6 landing under 0.64 um, not the fourteen-cut column.
- Taps at SS: spread 11.2 ps, insertion 463.6 ps, skew 82.4 ps (tap report; its insertion rests partly on
  unannotated leaf nets, see the record of top-65); at FF 9.0, 293.7 and 57.6 ps.

Flat timing (flat-06) on top-69 and bank-27, extracted: SS func setup -96.3 ps (TNS -110,698 ps), hold +6.8 ps at
SS and +4.0 ps at FF, shift met at both corners; across the partition boundary spine to partition setup +208.7 ps
and hold +90.5 ps at SS (+32.1 ps at FF), partition to spine +138.1 and +136.9 ps (+63.5 ps hold at FF); tap spread
11.2 ps and boundary skew 84.9 ps. The own check of flat timing fails on setup at SS only.

What is left
------------

- The response select at the axis beside the stack column: move the column out of the select (the strap's offset,
  or no stacks from the rails to that strap between y 0 and 100 um) or keep the select's cells off it, judged at
  the router's first passes in that box.
- The ECO stage on the top, now that its router session takes only the cleared nets.
- More cuts into the partitions' M5 straps in separate columns, for the IR drop.
