grunion_bvh: useful skew in the hub, a trimmed balance and a keep-out along the supply stacks
===========================================================================================

Runs top-73a and top-73 in ``runs.csv``. Top-73 takes the frozen RTL (commit ee12ca9), the synthesized netlist
and partition views of top-71 (partition bank-27), and the scripts of commit 9db5eac. Timing at the top rests on
the partition's views and the SRAM's typical-only model, so its figures are estimates.

Causes
------

- In the sign-off of top-71 the worst register paths at SS ran from registers with wide slack at their own D pins
  into registers or a clock gate with hundreds of ps to spare after them: ``take_last`` of the park table (D
  +147 ps) into the lookup's second-word clock gate (-51.8 ps), the fill-row registers of the fill steer (D
  +750 ps) into the park table's fill data (-37.4 ps), ``fill_valid`` into the refill controller's
  ``outstanding_slot`` (-29.9 ps, +785 ps after it), the claimed select into the lookup's ``equal`` registers
  (-19.2 ps, +765 ps after them), and a few more of the same kind. The clock gate's check falls at its clock pin,
  125 ps before the launching register's clock in top-71.
- The response registers' offset of 60 ps (top-71) broke the port skew (55.7 ps against 47.2 ps) and the skew
  limit of the clock plan (121.3 ps against 100 ps). The offset is now 30 ps.
- The balance of each spine group adds BUFx4 buffers in front of its tap while the group is more than half a
  buffer early, so a group can end up to about 15 ps off its target. In trial top-73a (useful skew, no trim) the
  response group ended 5 ps and the largest hub group 12 ps under their targets, and the ready inputs read
  -60.3 ps at global route against -41.8 ps in top-72 with the same offset.
- 16 of top-71's 18 router markers lay beside the stack columns of the two M9 straps 5.4 um either side of the
  spine's axis, in the response select.

Fixes
-----

- ``flow/grunion_bvh/cts.tcl``: a table of useful-skew entries, each a register or gate pattern with its offset
  and its slacks at SS in top-71 (specification, section Clock plan): 9 launching registers 40 ps early, 345
  capturing registers and the two second-word gates 30 ps late. Each entry must match at least one sink.
  The last buffer of each balance chain takes whichever of six buffer masters brings the group's mean nearest
  its target.
- ``flow/grunion_bvh/place.tcl``: a 1.08 um placement keep-out along each of the two stack columns over the foot
  region's height, cut around the tap cells row by row (881 pieces).

Global route
------------

====================  ===========  ============  ========  ===========  ========
run                   ready (ps)   outputs (ps)  WNS (ps)  TNS (ps)     overflow
====================  ===========  ============  ========  ===========  ========
top-71 (offset 60)    -20.3        -22.0         -47.3     -10,279      0
top-72 (offset 30)    -41.8        -8.7          -46.5     -34,828      0
top-73a (no trim)     -60.7        +5.0          -60.7     -64,255      0
top-73                -51.0        -4.3          -51.0     -39,639      0
====================  ===========  ============  ========  ===========  ========

All after the last repair, in the flow's reading. At top-73's tree every balanced spine group lay within 3 ps of
its target. The lookup's second-word gate enable stood at -57.7 ps before the last repair: its launching register
is now clocked 83 ps after the gate's clock pin (125 ps in top-71's sign-off), but the path's logic read about
50 ps longer at this placement.

Detailed route
--------------

Top-73 on 12 threads with a bound of 16 passes, 2 h 36 min, peak 29.1 GB. Violations after each pass:
31,005, 11,185, 10,595, 1,467, 598, 298, 228, 198, 158, 91, 81, 66, 61, 50, 50, 41 (top-71: 31,575 to 18). The 41
markers lie in one cluster at x 116 to 126 um, y 88.5 to 91 um, where the select's clock tree root
(``clknet_0_clk_tap_select``) and the response ports' select nets meet: M2 end-of-line keep-out and spacing, and 10
shorts on M2 to M5. None lies beside the stack columns (top-71: 16); the cluster stands in the same band, between the
west column and the axis. The cell density there was not measured in this run.

Tap report (extracted top-73)
-----------------------------

=======  ==========  ==============  ==========
corner   spread      insertion       skew
=======  ==========  ==============  ==========
SS       9.1 ps      481.6 ps        96.6 ps
FF       7.4 ps      305.5 ps        66.3 ps
=======  ==========  ==============  ==========

Limits 15 ps, 595 ps and 100 ps: every figure passes (top-71: skew 121.3 ps at SS).

Sign-off (top-73)
-----------------

Full ``signoff run --record`` on 12 jobs: SIGNOFF FAIL, 20 groups passed.

==============================  ==================================  ==================================
item                            top-71                              top-73
==============================  ==================================  ==================================
port skew                       55.7 ps (limit 47.2), fail          pass
setup at SS                     -51.8 ps, 1,095 endpoints, 10.3 ns  -57.0 ps, 1,803 endpoints, 49.4 ns
ready inputs                    -25.0 ps                            -57.0 ps (1,536 endpoints)
node outputs                    -47.5 ps on 610                     -27.5 ps on 135
lookup gate enable (take_last)  -51.8 ps                            -30.8 ps
hold at SS / FF                 +19.0 / +0.7 ps                     +24.8 / +1.4 ps
clock slew at TT                pass                                69.6 ps on 4 pins (limit 60), fail
routing                         15 violations, 13 shorts            35 violations, 10 shorts
DRC                             2 markers (M6.S.1)                  4 markers (M4.S.2)
LVS                             8 shorts                            6 shorts, 145 untapped n-wells
slew                            171 pins, 560.3 ps                  175 pins, 538.5 ps
IR drop VDD / VSS               5.14% / 5.53%                       5.14% / 5.53%
==============================  ==================================  ==================================

The hub's paths gained 20 to 40 ps where the useful skew applied, and the worst hub path is now the fill steer's
``done_slot`` into the park table's fill data (-38.6 ps), which the table did not cover. The ready inputs lost
what the smaller offset gave the node outputs, and more: together the two paths miss by about 85 ps (top-71: 72).

Two new failures came with the run's changes:

- 145 n-wells reach no tap, all at x 126.576 um (the axis) between y 60 and 88 um. The keep-out blockages stayed in
  the routed database, so the fill left them empty, and each row between the two stack columns became a well
  without a tap. The fill stage now removes the database's placement blockages before it places fillers. That
  fix was applied to a copy of top-73's routed database (top-73f) and checked with ``signoff run --only lvs``: the
  wells item passes there, and only the 6 shorts of the router's markers remain.
- The clock pins of four ``entry_valid`` registers of the traversal ports had 69.6 ps of slew at TT (limit 60 ps).
  Those registers shared one late tap with 45 other registers of the select band (53 sinks); the leaf tree below
  it was not read in detail. Each useful-skew entry now takes a tap of its own in each location group (trial top-74a, clock tree
  and global route from top-73's placement).

Flat timing (flat-09) on the extracted top-73: SS ``func`` setup -63.5 ps, hold +6.8 ps at SS and +1.4 ps at FF,
every partition crossing met at both corners, boundary skew 92.6 ps at SS (flat-08: 107.8 ps).
