grunion_bvh: full run top-85 with the small clock gates moved to their registers
==================================================================================

Run top-85 in ``runs.csv``: ``make -j2 -k signoff NUM_CORES=4 TOP_THREADS=12 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clone of 7202c76. The clone's build folder took the partition of bank-31 and the top's
stages up to placement from the clone of top-80, and the stamps rebuilt by content from the clock tree on. Its one
change over top-80 is the clock tree stage of 67a9d90: each clock gate with at most 24 registers moves to the centre
of its registers as an ICGx2 in SLVT and drives them through one BUFx12 beside it. Its clock tree and global route
equal trial top-84 (+0.1 ps, no overflow, hold +10.0 ps).

Why
---

Top-80's sign-off failed the clock slew limit at TT on 593 of 6,991 clock pins (up to 90.9 ps), behind the gates that
drove their registers directly as ICGx5 from about 40 um away. Trial top-84 read 31.0 ps on the worst register clock
pin at TT on placement estimates with the moved gates.

Results
-------

=========================================  =====================  =====================
Figure                                     top-80                 top-85
=========================================  =====================  =====================
Global route WNS / TNS                     +0.2 / 0 ps            +0.1 / 0 ps
Router markers after each pass             30,675 ... 8, 8, 2, 2  29,739 ... 17, 17, 5, 5
Routed, before the swap (stage's timer)    -20.0 ps               -33.6 ps
Cells swapped to SLVT                      621 (208 flops)        939 (51 back to RVT)
Setup at SS, sign-off                      +9.3 ps                +0.1 ps
Hold at FF, sign-off                       +5.0 ps                +3.5 ps
Routing and LVS in sign-off                clean                  one M2 short, one V3 cut spacing
Clock slew at TT, sign-off                 593 pins over, 90.9    met, 48.1 ps
Tap report at SS: spread, insertion, skew  9.4, 473.5, 89.5 ps    9.4, 492.3, 113.0 ps
Tap report at FF                           7.5, 301.2, 63.3 ps    7.8, 310.0, 71.0 ps
Slew, pins over 320 ps at SS               168 (561.2 ps)         178 (555.9 ps)
SLVT share of cells                        18.8%                  19.2%
Flat timing, SS func setup                 +0.2 ps (flat-14)      -8.1 ps (flat-15)
=========================================  =====================  =====================

The moved gates closed the clock slew at TT: sign-off's clock slew figure is 48.1 ps and only the pending row of the
miss fails ("nothing fails under the pending row"). Three new misses came with it.

Router markers at the select's clock root. Detailed routing took 1 h 02 min on 12 threads (peak 26.4 GB). The
16 passes left 29,739, 10,805, 10,090, 1,398, 515, 260, 225, 156, 148, 55, 44, 33, 17, 17, 5 and 5 markers. Four of the
last five lie against ``clk_tap_select`` and ``clknet_0_clk_tap_select`` at x 125.9 um, y 88.6 um, where the tree
builder had put ``clkbuf_0_clk_tap_select``, the root buffer of the select group's tree, at the centre of its
registers: the spine axis in the middle of both ports' select multiplexers (114 cells in a 7 x 6 um box there, most
of them AO22 and AO221). Its nets carry the tree's double-spacing rule. Top-80's two last markers sat at the same
root. This time one of them is an M2 short between ``clk_tap_select`` and ``u_rsp_port0/_2834_``, which sign-off's
routing check and LVS find, and the fifth a V3 cut spacing marker of ``bank_node[2065]`` 1.3 um from it.

Tap skew. The tap report's latest registers at SS are the 40 behind the core control's command gate (492.3 ps),
against the earliest spine registers of the early useful-skew groups at 379.3 ps: 113.0 ps against 100 ps. That gate
still had a tree: an ICGx1 in RVT with a 92.7 ps clock slew at its input (40.9 ps in the gate), then two levels of
BUFx12 (31.6 and 28.2 ps). The next latest registers are those of the lookup's second-word gate (471.7 ps). The
gated group as a whole now balances to its target on estimates, so the deeper tree of the few gates with more than
24 registers stands out.

Ready path to the taken flags. Sign-off's setup at SS is +0.1 ps on ``tu0_rsp_ready`` to
``u_rsp_port0/taken_select[0]``: the input buffer, a BUFx2, two wire buffers and two AND4x1 (228 ps). Flat timing
references the port to another register and reads -8.1 ps on the same path (flat-15), so the own check fails. Every
path out of the taken flags had 101 ps to spare (read on top-85's final database at SS).

Other figures: hold +3.5 ps at FF, DRC clean, slew 178 pins over 320 ps (555.9 ps, corridor landings), IR 5.14% and
5.53%, power 164.3 mW, mutants 26 of 30. The hold buffer check reads 2,740 cells in the logs (2,599 at the clock
tree, 141 at global route) and 2,740 in the database. ``make handoff`` copied 19 files (807.7 MB, handoff-05).
Verdict: SIGNOFF FAIL with 22 groups passed; failed routing, LVS and clocks (the stale row); open ir, electrical,
levels and goals.

Fixes
-----

Committed for the next run, all in the clock tree stage (``cts.tcl``):

- each root buffer of a select tree moves beside its tap buffer, out of the select multiplexers (e688e96);
- a gate with 25 to 48 registers also drives them directly, through two BUFx12, one at the centre of each half of
  its registers split along their longer spread; this takes the command gate, the eight port entry gates (35
  registers each) and the two handshake gates (33 and 45) off the tree builder (7cc8fb9);
- the taken flags (64 registers) take a tap of their own, 20 ps after the response group (``TAKEN_SKEW``, 7cc8fb9).

Pictures: ``grunion_bvh_route_top85.png`` (routed) and ``grunion_bvh_global_route_top85.png`` (global route).
