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
