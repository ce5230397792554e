grunion_bvh: supply straps clear of the spine's axis, partition feeds every 5.4 um
===================================================================================

Run top-70 in ``runs.csv``. Top-70 takes the frozen RTL (commit ee12ca9), the floorplan, corridors and hub fence
of top-69 and the partition of bank-27, with the two grid changes below. Timing at the top rests on the
partition's views and the SRAM's typical-only model, so its figures are estimates.

Causes
------

- Of the 136 router markers that top-69 left after 16 passes, 126 lay in x 125.5 to 129.6 um, y 85 to 97 um: the
  response select of both traversal ports at the spine's axis (x 126.576 um), among the select's own nets and the
  south partitions' response wires, beside the M2 to M9 stack column of the M9 strap centred at x 127.656 um,
  1.08 um east of the axis. 17 of them name VDD, on M3, M4 or M6 at x 127.57 to 127.74 um, the stack's landings.
  Cell density there is 25 to 40% in 2 um bins, no higher than elsewhere in the foot, so the cells were not the
  cause; the column took tracks from the place where both ports' select wires meet. The M9 straps stood 5.4 um
  inside the core and every 10.8 um after, without regard to the axis.
- The grid's worst node is a partition's terminal, where the IR solver puts the partition's whole current on one
  node of one M5 strap. With the M8 straps every 10.8 um per supply the current reached that node through the
  five-cut stacks of two crossings 3.5 and 7 um away (u_bank3, top-69: 2.5 mA and 1.9 mA in the M5 strap).

Fixes
-----

- ``flow/grunion_bvh/pdn.tcl``: the M9 straps' offset is computed from the placed partitions so that the spine's
  axis lies half-way between two straps, 5.4 um from each (9.72 um inside the core; 5.4 um before).
  ``flow/grunion_bvh/floorplan.tcl`` keeps the edge pins off the same centres.
- ``flow/grunion_bvh/pdn.tcl``: the M8 straps over the partitions stand every 5.4 um per supply (10.8 um before),
  1.1 um apart; M8 carries no signals. The sign-off's feed points (``[power]`` in ``signoff/grunion_bvh.toml``) are
  written again by ``make top-ir`` for the moved straps.

Run top-70
----------

From the floorplan on 12 threads. The own IR estimate on the placed top (``make top-ir``, TT) gives 4.78% on VDD
and 5.34% on VSS at the partitions' terminals, against 8.38% and 6.44% for top-69's placement; the spine's worst
cell is within 0.1 mV of top-69's on VDD. Global route without overflow, WNS -59.9 ps (top-69: -75.9 ps), TNS
-58,546.9 ps, 54,911 cells; band use within 3% of top-69 on every layer; 462 of 480 corridor nets on M7 over a
south partition (446).

Detailed route on 12 threads with a bound of 16 passes, 1 h 52 min, peak 29.2 GB:

====  ==========  ==========
pass  top-69      top-70
====  ==========  ==========
0     29,803      31,776
1     11,397      12,073
2     11,262      11,359
3     2,145       2,231
4     1,306       985
5     953         541
6     815         399
7     702         230
8     592         198
9     557         181
10    294         65
11    193         52
12    157         43
13    157         32
14    148         31
15    136         31
====  ==========  ==========

After the second pass the spot beside the axis held 303 markers against 609 in top-69, and after the fifth 26
against 433. Of the 31 left, 22 lie at the spine's west edge (x 94 to 95 um, y 18 to 19.4 um) among the corridor
landings and the select's first gates, 6 beside the stack column of the strap at x 121.176 um (5.4 um west of the
axis), and 3 at x 128 to 129.4 um, y 93 to 95 um.

Fill, GDS and sign-off
----------------------

Fill, extraction, the GDS and the tap report on the router's database (``TOP_ECO=0``), 12 threads, 4 minutes;
``signoff run`` in full (``-D top_dir=build/top70``, 12 jobs, 38 minutes). Verdict: SIGNOFF OPEN, 22 groups passed;
open, each on the pending list: routing, ir, drc, lvs, slack, electrical, levels, goals. Flat timing flat-07 on
both extracted levels ran beside it.

==========================  ===================================  ===================================
item                        top-69                               top-70
==========================  ===================================  ===================================
routing check               138 violations, 53 shorts            29 violations, 9 shorts
DRC, judged rules           9 markers in 4 rules                 2 markers of M4.S.2
LVS shorts                  21                                   8
setup at SS                 -92.7 ps, 1,929 endpoints            -86.3 ps, 2,062 endpoints
output setup at SS          -9.4 ps on 3 endpoints               -3.1 ps on 1 endpoint
slew over 320 ps at SS      174 pins, 557.3 ps                   172 pins, 540.0 ps
IR at a partition terminal  9.44% VDD, 7.08% VSS                 5.14% VDD, 5.53% VSS
taps at SS                  11.2 / 463.6 / 82.4 ps               9.2 / 459.1 / 78.9 ps
flat SS func setup          -96.3 ps (flat-06)                   -92.8 ps (flat-07)
==========================  ===================================  ===================================

Taps are spread / insertion / skew. The IR figures rest on the lumped partition terminals and the SRAM's
typical-only power, and are estimates.

- Routing, DRC and LVS shorts fall to a quarter; the remaining markers sit at the spine's west edge, among the
  corridor landings, and beside the strap column 5.4 um west of the axis. Next: keep the corridor landings'
  rows clear of the select's first gates at x 94 to 95 um, y 18 to 20 um, then the ECO stage on the routed top.
- The response registers' ready inputs and node outputs cannot both be met by moving their clock (setup row in
  the pending list); the fix is in the RTL.
- The corridor spans' slew is set by their wire (about 210 um unbuffered), not by the launch buffer.

Pictures: ``grunion_bvh_route_top70.png`` (routed) and ``grunion_bvh_global_route_top70.png`` (congestion map).
