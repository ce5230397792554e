grunion_bvh: port budgets read as sign-off reads them, and a later clock for the response registers
=====================================================================================================

Runs top-70r, top-71a, top-71b and top-71 in ``runs.csv``. Top-71 takes the frozen RTL (commit ee12ca9), the
floorplan, grid and corridors of top-70 and the partition of bank-27. Timing at the top rests on the partition's
views and the SRAM's typical-only model, so its figures are estimates.

Causes
------

- The SDC counts the traversal, fill and miss budgets from the register nearest the mean clock arrival
  (``at_mean_arrival``). The flow's stages read the SDC right after the database, before any parasitics, and with
  both corners loaded. The register chosen then was ``u_cdc_handshake/staging[1]``, at 383.6 ps at SS on the
  routed top-70, while sign-off, which reads the SDC after its extraction with one corner loaded, chose
  ``u_park_table/g_port[0].park_data_last[8]`` at 434.4 ps. Every repair of top-70 therefore saw the port inputs
  about 50 ps looser and the outputs about 50 ps tighter than sign-off: global route showed the ready paths at
  -54 ps, sign-off at -86.3 ps. Read after the placement estimate, the flow's choice lies within 6 ps of
  sign-off's (output required time 739.9 ps against 734.4 ps on top-70).
- OpenROAD writes the top's SPEF with the divider ``/`` and leaves the slashes of the flat names unescaped, and
  its own reader then takes ``u_rsp_port0/_0739_`` for a net inside an instance ``u_rsp_port0``. Read back in the
  final report, the ECO and the tap report, 35,366 drivers of top-70 had no parasitics, without a warning. The
  flat timing, which reads the netlist with ``sta``, was not affected (no loaded driver without parasitics).
- 926 drivers stayed without parasitics even in sign-off's own extraction: the buffers and nets of the gated
  clock trees, which the tree builder names after the gated net (``u_treelet_table/g_slot[8].tag_clk``).
- Top-70's ready paths missed by 86.3 ps while the far node outputs met. Of the far bits' 308 ps output path, 192
  ps lay in the response register (a single-strength scan flop driving 12 fF) and the inverter after it.

Fixes
-----

- ``flow/grunion_bvh/corners.tcl``: the SDC is read after a placement estimate of the parasitics.
- ``flow/grunion_bvh/load.tcl``: the top's SPEF is written with the divider ``|`` and read with it; a file
  without it is refused, and the tap report stops on any driver without parasitics.
- ``flow/grunion_bvh/cts.tcl``: the gated clock nets get plain names before the tree is built. The registers
  captured from ``tuP_rsp_ready``, found by tracing the ready nets forward to the first registers (1,630), get a
  tap of their own, balanced 60 ps later than the other spine groups.
- ``flow/grunion_bvh/place.tcl``: the cells that drive output pins from the foot get two sites of padding on each
  side, and each edge's copy of the core reset is fenced with its edge.

Trials
------

====================  ==========================  ===========  ============  ========  ===========
run                   change                      ready (ps)   outputs (ps)  WNS (ps)  TNS (ps)
====================  ==========================  ===========  ============  ========  ===========
top-70r               top-70, reference fixed     -71.8        +17.2         -71.8     -84,145
top-71b               drivers unfenced, skew 60   -45.7        -80.6         -89.7     -51,545
top-71                drivers padded, skew 60     -20.3        -22.0         -47.3     -10,279
====================  ==========================  ===========  ============  ========  ===========

All at global route after repair, in the flow's reading (top-70r: top-70's database routed again in one session).
In top-71a and top-71b the output drivers were left out of the foot's fence. They went to their pins, each
register then drove its whole wire through small repeaters, and the outputs lost about 50 ps. In top-71a the
south reset copy, free as before, went to the die's east edge in the channel and its paths to the handshake
outputs missed by 278 ps after the tree; top-71a was stopped there.

Detailed route
--------------

Top-71 (made with ``RESPONSE_SKEW=60``, the default at the time) on 12 threads with a bound of 16 passes, 2 h 17
min, peak 29.2 GB; a CI run shared the machine for the first half hour.

====  ==========  ==========
pass  top-70      top-71
====  ==========  ==========
0     31,776      31,575
1     12,073      11,572
2     11,359      11,254
3     2,231       2,025
4     985         830
5     541         408
6     399         307
7     230         252
8     198         216
9     181         198
10    65          70
11    52          42
12    43          26
13    32          18
14    31          18
15    31          18
====  ==========  ==========

Two of the 18 are left at the spine's west edge in the foot, where top-70 had 22. The other 16 lie beside the stack
columns of the M9 straps 5.4 um either side of the axis (x 121.176 and 131.976 um, y 64 to 96 um), in the response
select, and 8 of them short a signal wire to a supply.

Sign-off
--------

``signoff run signoff/grunion_bvh.toml -D top_dir=build/top71 -j 12 --record`` (31 min): SIGNOFF FAIL with 20
groups passed. Figures of ``scripts/port_slack.py`` for the port rows.

=========================  ===================  ===================
item                       top-70               top-71
=========================  ===================  ===================
setup at SS                -86.3 ps, 2,062      -51.8 ps, 1,095
setup TNS at SS            -104.2 ns            -10.3 ns
ready inputs at SS         -86.3 ps             -25.0 ps
node outputs at SS         -3.1 ps, 1           -47.5 ps, 610
fill inputs at SS          -47.4 ps             -29.9 ps
hold at FF                 +0.4 ps              +0.7 ps
port skew                  passed               55.7 ps (limit 47.2)
routing, shorts            29, 9                15, 13
DRC markers                2 (M4.S.2)           2 (M6.S.1)
LVS shorts                 8                    8
slew over 320 ps           172 pins             171 pins
=========================  ===================  ===================

The worst setup path is now in the hub: the lookup's clock gate enable, about 790 ps of logic from the park table
through the issue stage, checked at the gate's clock pin about 130 ps before its registers, with 69 ps of gate
setup. The tap report of the extracted top gives a spread of 8.7 ps and insertion of 510.5 ps at SS, but a skew of
121.3 ps, and fails; flat timing (flat-08) gives -52.2 ps at SS and a boundary skew of 107.8 ps. The 60 ps offset
broke both skew limits, so the flow's default is now 30 ps, not yet run.

ECO trial
---------

The ECO stage ran on a copy of top-71's routed database (top-71e). The extracted timing read every loaded driver
with parasitics and repeated sign-off's setup (-51.8 ps) and hold (+0.7 ps). It cleared the 23 nets at the
router's markers and one repaired cell's nets, and removed the guides of the 57,780 routed nets, so that the router
would take only the cleared ones. The router's first pass still ended with 4,662,633 markers, and the session then
stopped on its connectivity check, with pins not reached on thousands of the nets whose guides had been removed
(15 min 46 s, peak 38.7 GB). The stage does not work at the top as written, and the last markers have to be kept
out before routing: the 16 beside the supply stacks at the axis point at the stack columns in the response select.
