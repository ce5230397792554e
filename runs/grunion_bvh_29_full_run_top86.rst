grunion_bvh: full run top-86 with the clock tree fixes of top-85, and the clock trim (top-87, top-88)
=====================================================================================================

Run top-86 in ``runs.csv``: ``make -j2 -k signoff-top signoff-taps signoff-own handoff NUM_CORES=4 TOP_THREADS=12
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on a clone of 7cc8fb9. The clone's build folder took the partition (bank-31,
with its sign-off) and the top's stages up to placement from the clone of top-85, and the stamps rebuilt by content
from the clock tree on. Its changes over top-85, all in the clock tree stage, answer the three misses of top-85
(record ``grunion_bvh_28_full_run_top85.rst``):

- each root buffer of a select tree stands beside its tap buffer, out of the select multiplexers at the spine axis;
- a gate with 25 to 48 registers drives them through two BUFx12, one at the centre of each half of its registers
  (11 gates; only the two fill gates keep a tree);
- the taken flags (64 registers) take a tap of their own, 20 ps after the response group.

Results of top-86
-----------------

=========================================  =====================  =====================
Figure                                     top-85                 top-86
=========================================  =====================  =====================
Global route WNS, ready inputs, outputs    +0.1, +4.1, +0.1 ps    +0.2, +17.2, -3.2 ps
Router markers after each pass             29,739 ... 17, 17, 5, 5  30,113 ... 9, 5, 3, 3, 3
Routed, before / after the swap            -33.6 / -0.5 ps        -33.7 / +7.2 ps
Setup at SS, sign-off                      +0.1 ps                +7.2 ps
Hold at FF, sign-off                       +3.5 ps                +4.0 ps
Routing and LVS in sign-off                1 M2 short, 1 V3 cut   3 M2 shorts
Clock slew at TT                           48.1 ps                45.1 ps
Port skew at SS (47.2 ps at most)          35.7 ps                52.8 ps
Tap report at SS: spread, insertion, skew  9.4, 492.3, 113.0 ps   7.3, 485.8, 102.2 ps
Tap report at FF                           7.8, 310.0, 71.0 ps    6.0, 306.2, 68.2 ps
Flat timing, SS func setup                 -8.1 ps (flat-15)      -0.4 ps (flat-16)
Hold buffers (logs, database)              2,740, 2,740           2,496, 2,496
=========================================  =====================  =====================

Detailed routing took 1 h 00 min on 12 threads (peak 28.7 GB). No marker is left at the select tree's root. The
last three markers are M2 shorts between signal nets among both ports' select multiplexers, 2 to 20 um from where
the root stood: ``bank_node[2166]`` with ``u_rsp_port1/_2539_`` at x 122.6 um, y 87.1 um, ``u_rsp_port0/_2596_``
with ``u_rsp_port0/_2643_`` at x 122.0 um, y 85.7 um, and ``u_rsp_port0/_3597_`` with ``u_rsp_port0/_3610_`` at
x 113.5 um, y 64.7 um. Top-76 left its two shorts in the same multiplexers. Sign-off's routing check and LVS find
all three.

The command gate's registers are no longer among the latest. The taken flags are: their tap came 40.6 ps after the
response group on extraction, where the tree stage had balanced it 20 ps after on placement estimates, so they
stood 52.8 ps after the port registers' mean arrival (sign-off allows 47.2 ps) and set the tap report's skew
(102.2 ps). Flat timing missed by 0.4 ps on ``tu0_rsp_ready`` to ``u_rsp_port0/rsp_valid``, a path through a hold
buffer, which sign-off read as met. Verdict: SIGNOFF FAIL with 22 groups passed; failed routing, LVS (the shorts)
and clocks (port skew, and the stale pending row of the clock slew at TT); open ir, electrical, levels and goals.

Clock trim at the swap stage (top-87, top-88)
---------------------------------------------

The swap stage now moves the taken flags' tap back on extraction: the buffers of its delay chain take their SLVT
masters, one at a time from the tap backwards (same footprint, wires unchanged), until the flags stand at most
``TAKEN_SKEW`` after the response group and the tap report's skew at SS is within 95 ps.

Trial top-87 ran the trim after the threshold swap on top-86's routed database. Five of the eight buffers moved the
flags from 40.6 to 20.5 ps after the response group and the skew from 102.2 to 95.4 ps (tap report 7.3 / 479.0 /
95.4 ps, the lookup's second-word registers now latest), but the stage's setup fell from +7.2 to +1.8 ps and flat
timing (flat-17) missed by 8.0 ps on the ready paths into the flags, which ran through an AND5x1 and an AND2x2 in
RVT that the swap, already done, no longer took. Its sign-off was stopped.

Run top-88 (commit 2ae5c78, same routed database) runs the trim before the threshold swap, guarded by hold alone.
The trim took six buffers: the flags 16.5 ps after the response group, the skew 95.4 ps. The swap then took
1,082 cells in eight rounds and ended at +7.2 ps on its own timer, hold +4.0 ps.

=========================================  =====================  =====================
Figure                                     top-86                 top-88
=========================================  =====================  =====================
Taken flags after the response group       40.6 ps                16.5 ps
Setup at SS, sign-off                      +7.2 ps                +7.0 ps
Ready inputs / node outputs, sign-off SS   (not read)             +7.0 / +11.6 ps
Hold at FF, sign-off                       +4.0 ps                +4.0 ps
Port skew at SS (47.2 ps at most)          52.8 ps                31.6 ps
Clock slew at TT                           45.1 ps                45.1 ps
Tap report at SS: spread, insertion, skew  7.3, 485.8, 102.2 ps   7.3, 479.0, 95.4 ps
Tap report at FF                           6.0, 306.2, 68.2 ps    6.0, 306.2, 68.2 ps
Flat timing, SS func setup                 -0.4 ps (flat-16)      -1.3 ps (flat-18)
SLVT share of cells                        19.6%                  19.7%
=========================================  =====================  =====================

Tap report of top-88 at SS (``build/grunion_bvh/reports/6_taps_SS.rpt``)::

    tap u_bank0 186.4
    tap u_bank1 186.8
    tap u_bank2 193.7
    tap u_bank3 193.5
    spread 7.3 limit 15
    partition flops 1497 min 205.1 mean 242.5 max 266.0
    spine flops 6903 min 383.6 mean 431.1 max 479.0
    insertion 479.0 limit 595
    skew 95.4 limit 100

Sign-off of top-88 (signoff run -j 10 --record, with the pending list of 2ae5c78, which lists the three shorts
and drops the row of the clock slew at TT) reads SIGNOFF OPEN with 23 groups passed; open: routing and LVS (the
three shorts), IR, electrical (179 corridor landings over 320 ps, 538.9 ps), levels (the partition's verdict) and
goals. The clock group passes. Flat timing (flat-18) misses by 1.3 ps on ``tu0_rsp_ready`` to
``u_rsp_port0/rsp_valid``, a path through the hold buffer ``hold1422`` (34 ps) that sign-off reads as met: flat timing
counts the port budget from the mean arrival over the registers of both levels, sign-off from one reference register
of the top (on the ready path of top-85 the input's clock stood at 439.9 ps in flat timing and at 431.7 ps in
sign-off). The taken flags meet in flat timing. Every other own check passes
but the partition's utilization; the hold buffer check reads 2,496 cells in the logs and in the database.
``make handoff`` copied 19 files (805.6 MB, handoff-07).

Next
----

- The shorts: the select multiplexers of both ports sit at the spine axis. One site of padding on each side of their
  3,148 AO22 and AO221 cells (trial top-89, placement only) moved almost nothing (legalized HPWL 998,780 um against
  998,766 um), since they fill only 30 to 35% of the rows there, so the crowding lies in the wires that cross the
  axis, not in the cells. Keeping the two ports' multiplexers apart, or guiding the crossing bits to their own
  layers there, is the next step; it needs a run from placement (about 3 h).
- Flat timing: the ready path to ``rsp_valid`` carries a hold buffer of 34 ps; its hold need comes from the input's
  early arrival, so the flat miss is to be read with the hold paths of that input.
- The trim overshot its target by one buffer (16.5 ps for 20 ps), since each step is about 4 ps.

The stages of top-88 ran on three clones (placement from top-80's, the clock tree to the route from 7cc8fb9, the swap
stage on from 2ae5c78). Their scripts equal those of later commits, stage by stage, so ``make signoff`` on a clean
clone should rebuild the same databases at the same thread counts; no clean-clone run has checked that yet.

Pictures: ``grunion_bvh_route_top86.png`` (routed) and ``grunion_bvh_global_route_top86.png`` (global route).
