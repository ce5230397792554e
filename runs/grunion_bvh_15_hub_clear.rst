grunion_bvh: the hub clear of the north pins' band, and the router's later passes
===================================================================================

Runs top-63b, top-65, top-65u and top-66 in ``runs.csv``. All take the frozen RTL (commit ee12ca9), the 64.8 um
spine, the corridors of runs top-62 and top-63 and the partition of bank-27, which is bank-24 rebuilt from the
committed files on a new machine with sign-off figures equal to bank-24's in every digit. Timing at the top rests on
the partition's views and the SRAM's typical-only model, so its figures are estimates.

Rebuild on the new machine
--------------------------

Top-63b is top-63's flow rebuilt from the committed files on 8 threads. Its placement equals top-63's in every
reported digit (WNS -26.3 ps, ``tu0_rsp_ready`` 266.0 ps and ``tu1_rsp_ready`` 272.6 ps inside), so the figures of
the earlier runs stand as the reference for this machine. The same stages run about three times faster here.

Cause
-----

After two router passes top-64 left 9,080 of its 15,260 markers between y 160 and 280 um. The hub's fence ran
from y 150.7 to 313.7 um, across the channel and across the band (y 239 to 314 um) where each north partition's
768 response pins enter the spine on M4, every 0.096 um, and turn south. The hub's 3,397 um2 of cells sat in the
wires' way there, and the band's M2, M3 and M5 ran at 62, 67 and 70% at global route.

Fix
---

``HUB_FENCE=clear``, now the default in ``flow/grunion_bvh/place.tcl``, fences the hub between the top of the
south partitions' response pins and the channel (y 99.9 to 226.8 um, 8,223 um2, 41% filled by the hub's cells) and
ends the foot at the top of those pins (y 99.9 um). The north pins' band holds no fenced cell, and the placement
density stays 0.45.

Run top-65
----------

On 7 threads. Placement: WNS -1.4 ps (top-63: -26.3 ps), the ready paths 261.4 and 262.7 ps inside (266.0 and
272.6 ps), 1,967 nets across the channel (2,535) and 2,610 across y 125.3 um (1,852), now inside the hub. After the
tree WNS -59.6 ps (top-63b: -76.4 ps). Global route without overflow, WNS -54.8 ps (top-63: -74.9 ps), TNS
-58,447.3 ps, hold +9.4 ps, 54,810 cells and 7,654.6 um2:

==================  =====  ============  ============
band, layer         tracks top-63        top-65
==================  =====  ============  ============
y 40-120, M2        2,222  950 (42.8%)   1,167 (52.5%)
y 40-120, M3        1,800  1,115 (61.9%) 1,123 (62.4%)
y 40-120, M5        1,350  906 (67.1%)   941 (69.7%)
y 120-160, M3       1,800  not reported  1,325 (73.6%)
y 120-160, M5       1,350  not reported  1,089 (80.7%)
y 160-280, M2       3,333  2,077 (62.3%) 1,373 (41.2%)
y 160-280, M3       1,800  1,197 (66.5%) 976 (54.2%)
y 160-280, M5       1,350  944 (69.9%)   843 (62.4%)
y 160-280, M7       1,013  498 (49.2%)   406 (40.1%)
==================  =====  ============  ============

441 of the 480 corridor spans run on M7 over a south partition (187 and 194 wires over each).

.. image:: grunion_bvh_global_route_top65.png

Two trials of the global route were not taken. With M4 to M7 derated by 0.25 as well, the partition's own
setting, top-63b's tree overflowed once and the stage stopped (top-63u), and top-65's routed without overflow
(top-65u) but pushed M3 to 78.9% between y 120 and 160 um and ended at WNS -67.0 ps and hold -86.0 ps. Top-66
pads each of the foot's 11,665 cells by two sites at legalization (``FOOT_PADDING=2``; global placement ignores
padding per cell); its global route uses the bands within 1% of top-65 and ends at WNS -55.6 ps. It was not routed.

Detailed route
--------------

On 12 threads with a bound of five passes, 79 minutes, peak 29.3 GB::

    [INFO DRT-0199]   Number of violations = 31151.
    [INFO DRT-0199]   Number of violations = 12174.
    [INFO DRT-0199]   Number of violations = 11459.
    [INFO DRT-0199]   Number of violations = 2580.
    [INFO DRT-0199]   Number of violations = 1202.

The first three passes route every net again with different offsets, and the count changes little between the
second and the third, as in top-64; from the fourth the router rips up only around its markers, and the count
fell by a factor of ten in two passes. Top-64 was stopped in its third pass, so its flat count did not mean that
the route had converged.

Markers by place, from the router's reports after the second and the fifth pass:

==============================  ============  ============
place                           pass 1        pass 4
==============================  ============  ============
spine, y 0 to 40 um (foot)      2,563         280
spine, y 40 to 100 um (select)  5,511         845
spine, y 100 to 120 um          254           0
spine, y 120 to 227 um (hub)    3,623         52
channel and north pins' band    32            0
head                            124           5
outside the spine               67            20
==============================  ============  ============

After the fourth pass the markers lie in the response select near the spine's axis (x 126 to 134 um holds 1,175
of the 2,580 after pass 3, most of them between y 80 and 100 um) and name the select's own nets first: the
select's cells, not the through traffic, are what is left. By layer M2 507, M3 265, M4 243; by kind end-of-line
keep-out first, then shorts.

ECO on the routed database
--------------------------

The ECO stage (``flow/grunion_bvh/eco.tcl``) ran for the first time on the routed top of top-65. Three faults of the
script showed in turn and are fixed:

- The corridor cells and nets kept the escapes of the bus names (``corridor_bank_node\_0\__span``), and the SPEF
  reader stopped on them (``STA-1670 ... syntax error``). ``corridors.tcl`` now drops the escapes when it names
  them, and the ECO and fill stages strip them from databases placed before.
- Nets that the hold repair creates have no wires, and destroying their wires crashed the session (signal 11 in
  ``odb::dbWire::destroy``).
- The incremental global route stopped on congestion (``GRT-0116``), since it counts every routed net's guides
  against the gcells; it now goes on with ``-allow_congestion``.

The repair added or resized 56 cells (hold -21.5 ps to +3.4 ps on the stage's own parasitics), and 112 nets lost their
wires. The router's session then assigned tracks to every net again (314,056 vertical wires, as on the unrouted
database) and counted 2.9 million markers at 60% of its first pass: it routed every net again over the wires
already there. That run was stopped. The flow keeps the router's database for the fill stage (``TOP_ECO=0``), and
the ECO stays open.

Extraction read through the database
------------------------------------

The stages that read the top's SPEF into the database (ECO, ``final.tcl``, ``taps.tcl``) leave most of the spine's
drivers without parasitics: the reader finds no instance or net for names such as ``u_apb_regs/_515_`` (STA-1648
and STA-1650, capped at 1,000 messages each), and ``report_parasitic_annotation`` counts 35,756 unannotated and
9,768 partly annotated drivers on the final database of top-65. Escaping the divider in the names did not change
the count. Their setup and hold figures are therefore not figures of the extracted top. Flat timing reads the same
SPEF onto the Verilog netlist, where every loaded driver is annotated (it checks this), and ``signoff run``
extracts for itself. The tap report's arrivals at the four partition taps run on the H-tree's own nets, which
carry no divider; its insertion and skew to the spine's flops may rest partly on unannotated leaf nets, which
was not checked.

Fill, GDS and sign-off of the five-pass route
---------------------------------------------

The fill stage, extraction, the GDS with the partition in all four copies and the tap report ran on the router's
database, and ``signoff run`` ran on it in full (``-D top_dir=build/top65``, three jobs; every group but the DRC
had reported after 110 minutes, and the DRC was taken from a run of its own with ``--only drc`` and ten jobs, 34
minutes):

- Setup at SS -88.6 ps on 1,992 endpoints (top-61: -131.5 ps on 2,320); output setup now passes. The worst path
  is ``tu1_rsp_ready`` into a response register: 293 ps inside, with the register's clock 65.5 ps before the
  ports' mean arrival, from which the 613 ps input delay counts. Register to register, flat timing (flat-05) gives
  -57.5 ps into ``u_core_ctrl/miss_events``, -51.1 ps into the park table and -49.7 ps into the lookup's compare.
- The router's check finds 1,172 violations (top-61: 96,491), 825 of them between y 40 and 100 um and 301 below
  y 40 um, 364 of them shorts; 36 sit at the die's north and south edges, between the pins and the rails' stacks.
  LVS finds 111 shorts (top-61: 2,339), and the wells item passes: the tap master swap of the fill stage cured the
  2,324 untapped n-wells.
- DRC on 245 of the die's 1,222 windows: 265 markers in 16 rules (top-61: 7,140 in 24). Spacing and bends on M4 to
  M7 and cuts V3 to V6 lie at the spine's axis between y 24 and 98 um and at the pins of the north and south
  edges; 124 are M6 shapes wider than 640 nm at x 92 um, y 278 to 284 um, beside the north-west partition's spine
  edge, the M6 width markers already seen over the partitions.
- The IR drop is 8.17% VDD and 5.44% VSS, to the digit that of top-61 with its 2,339 shorts. The worst node is
  ``u_bank3``'s terminal, which the solver reports as one node on M1 at the partition's centre carrying its
  34.2 mW; the worst spine cell drops 2.26% (``output1726``, 15.8 mV).
- Slew: 150 pins over 320 ps, the worst at corridor landing buffers (563.3 ps at SS). The global route took those
  spans from the launch buffer back into the spine and down it on M5 (``corridor_bank_node_63__span``: about
  206 um of M5 at x 96 um), although that path is about 17 um longer than the straight one over the partition on
  M7, so the global route's costs, not the length, chose it.
- Mutants: 26 of 30 caught, the bar, with mutant 18 set aside by rule and redrawn; control 20 of 20. The pending
  row is removed.
- Equivalence, the RTL match, bench, coverage, gate simulation, crossings, clocks, constraints, exceptions, corners,
  parasitics, power, placement, macros and the grid pass.

The whole run ended in 135 minutes (its DRC equal to the run of its own)::

    SIGNOFF FAIL grunion_bvh (not signed off): 20 passed; failed: mutants, lvs, slack, electrical; open: routing,
    ir, drc, levels, goals, record

Mutants, LVS and slack failed in part only because the pending rows of the mutants, the untapped wells and output
setup still stood while nothing failed under them; those rows are removed. A clean clone of commit 0595d3b
passed ``.ci/run`` (11 passed, 0 failed, 7 minutes).

Tap report and flat timing: spread 10.1 and 8.2 ps at SS and FF, insertion up to 479.3 ps (a partition flop) at
SS, boundary skew 81.8 ps; hold +6.8 ps at SS and +2.6 ps at FF; every crossing of a partition boundary met at both
corners. The own checks (``make -k checks`` on the final database) all pass but the partition's utilization.

Spans on M6 and M7 (top-67)
---------------------------

``global_route.tcl`` now marks the 480 spans as clock nets while it routes, so that they take the clock nets'
layer range, M6 and M7, and marks them as signal nets again before it writes the database. On top-65's tree the
spans with a vertical guide of more than 20 um on M2 to M5 in the spine fell from 62 to 47, and their M5 guides from
11,128 to 8,115 um; setup after repair came out 2.1 ps better (-52.7 ps) and the bands' use within 1.2 points
of top-65. The rest still run down the spine, so the marking is only part of a cure. The detailed route of top-67
left 31,351 violations after its first pass (top-65:
31,151) and was stopped in its second, to give the cores to the DRC of top-65.
