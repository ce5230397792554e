Integration notes
=================

Grunion-BVH is placed as one hard block, ``grunion_bvh``, in each of the sixteen clusters. It holds four copies of
the bank partition ``bvh_bank`` around a central spine and connects to two traversal units, the cluster L1 and an
APB master. These notes give what a chip team needs to place and connect it. The ports and their behaviour are
specified in the note Interface, and the partition's port budgets in the note Partition budgets.

The block is not signed off. Release 1.0 is commit 17ebf6b, built by its release run (``make release`` on a clean
checkout; runs bank-29, top-74, flat-11 and handoff-02). The latest full run is top-95 (the top laid out from
synthesis with the claim turn of 4177473 and the swap stage of e7cf9c8, on the partition as bank-33, signed off with
the constraints of 0ae28b9), whose figures this note gives where it names no other run. Every check of the
partition passes, and its verdict is open on the die-area goal alone. In the top's sign-off of top-95 (SIGNOFF
OPEN), setup and hold are met at every corner in both modes, the clock checks pass, and routing, DRC and LVS are
clean; it stays open on the slew of corridor spans, the IR drop at the partitions' lumped terminals and the die-area
goal. Where a figure below names an earlier run, it has not been measured again. Figures
at the top rest on the partition's views and on the SRAM's typical-only view, so every top figure below is an
estimate.

Hand-off views
--------------

``make handoff`` copies the views from the final databases of both levels into ``build/handoff`` and writes
``manifest.txt`` with the size and sha256 of every file and the file that it was copied from.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``grunion_bvh/grunion_bvh.gds``
     - The block, with the partition's layout in all four copies
   * - ``grunion_bvh/grunion_bvh.v``
     - Routed netlist of the top, partitions as instances of ``bvh_bank``, without fillers and taps
   * - ``grunion_bvh/grunion_bvh_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of the top, partitions as blocks
   * - ``grunion_bvh/grunion_bvh_func.sdc``, ``_shift.sdc``
     - Constraints of the top by mode
   * - ``bvh_bank/bvh_bank.gds``, ``.lef``, ``.v``
     - Layout, abstract and routed netlist of the partition
   * - ``bvh_bank/bvh_bank_SS.lib``, ``_TT``, ``_FF``
     - Timing views of the routed partition, one corner each
   * - ``bvh_bank/bvh_bank_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of the partition
   * - ``bvh_bank/bvh_bank_func.sdc``, ``_shift.sdc``, ``_views.sdc``
     - Constraints of the partition by mode, and the clock-only SDC that its timing views were written with

Note the following about these views:

- ASAP7 has one set of extraction rules, so the flow extracts each level once and the SS, TT and FF files of a
  level are the same extraction (equal sha256 in the manifest). The top's files declare the hierarchy divider
  ``|``, because the top's net and instance names are flat and hold slashes (``u_rsp_port0/_0739_``). A reader
  that takes ``/`` for the divider finds no such instance and drops the net's parasitics. The sign-off command extracts again with the via
  resistances that it sets for the kit, so its timing did not read these files. Flat timing (run flat-11) and the
  tap report did.
- The SRAM ``fakeram_256x128`` is a black box. Its cells in both GDS files are empty, and its only timing view is
  typical. A chip team must merge a real macro layout and timing before tape-out.
- The SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which finds the reference register of the
  port budgets on the loaded design. A session without that file needs the reference pin given directly. In the
  sign-off of top-74 it is ``u_lookup/g_skid[0].skid_second[11]$_DFFE_PP_/CLK`` for ``clk`` and
  ``u_apb_regs/staged_pinned[2]$_SDFFE_PN0P_/CLK`` for ``pclk`` at SS.
- No abstract or timing view of the whole block is written. A chip team that places the block needs a LEF and a
  Liberty view of ``grunion_bvh``, and no target makes them yet.

Outline and placement
---------------------

The die is 253.152 x 460.08 um (116,470 um2), with the core at 3.456 um from the west and east edges. It was built
and checked in R0 only. The traversal ports face south, and fill, miss, APB, clocks, resets and test face north, so
the block is meant to stand with its south edge toward the traversal units.

Inside the block the partitions stand at fixed places:

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
   * - ``u_bank0`` (north-west)
     - 3.456, 237.6
     - R0
   * - ``u_bank1`` (north-east)
     - 158.976, 237.6
     - MY
   * - ``u_bank2`` (south-west)
     - 3.456, 23.76
     - R0
   * - ``u_bank3`` (south-east)
     - 158.976, 23.76
     - MY

The partition is 90.72 x 203.04 um and owns M1 to M5 over its whole outline. Its 969 signal pins are on M4 on the
spine-facing edge, and its supplies are 17 VDD and 17 VSS straps on M5, 0.12 um wide, every 5.4 um, over its whole
height. Its LEF has no ``SYMMETRY`` statement, so a tool that honours it must be told that MY is allowed.

The top routes signals on M2 to M7 (no wire on M1, per the sign-off of top-61) and uses M8 and M9 for power. The
block takes every layer up to M9 over its whole outline, so a chip route cannot pass over it.

Pins
----

Every signal pin is a 0.4 um shape at the die edge, on M5 (0.024 um wide) or M7 (0.032 um wide), alternating
along each group, and no pin stands within 0.25 um of an M9 strap's centre, where the supply stacks rise from
the edge rows. Positions are the pin centres in x, from the database of top-69.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - x (um)
     - Layers
   * - North
     - APB (``apb_*``)
     - 81
     - 114.7 to 122.8
     - M5, M7
   * - North
     - ``pclk``, ``presetn``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 37
     - 122.9 to 126.4
     - M5, M7
   * - North
     - ``clk``
     - 1
     - 126.5
     - M7
   * - North
     - Fill (``fill_valid``, ``fill_ready``, ``fill_data``)
     - 130
     - 126.8 to 140.1
     - M5, M7
   * - North
     - Miss (``miss_valid``, ``miss_ready``, ``miss_line``)
     - 34
     - 140.2 to 143.4
     - M5, M7
   * - South
     - Traversal port 0 (``tu0_*``)
     - 815
     - 44.3 to 126.1
     - M5, M7
   * - South
     - Traversal port 1 (``tu1_*``)
     - 815
     - 127.1 to 209.4
     - M5, M7

Each port's ``rsp_ready``, ``rsp_valid``, ``req_ready`` and ``req_valid`` pins sit next to the spine axis
(x = 126.6 um), and the node bits spread outward from it.

Power
-----

The supply pins are the M9 straps of the top grid, 1.6 um wide and 459 um long: 11 for VDD at x = 23.976 to
239.976 um and 11 for VSS at x = 13.176 to 229.176 um, each 21.6 um apart (centres, from run top-70's grid).

The block draws 163.2 mW at TT in the sign-off's workload, the sustained hit traffic of the testbench, with each
SRAM counted at 3 mW above its Liberty power for the full read rate (top-61, estimate). At 0.7 V that is 233 mA on
each rail. The four partitions take 136.8 mW of it, 34.2 mW each.

The specification allows 3% of static drop on each rail and shares it between the levels: 0.5% inside a partition
and 2.5% at the top. Both shares are taken from the M9 pins inward, so none of the 3% is left to the chip, and any
drop in the chip's grid up to the M9 pins comes on top of it. The sign-off's IR check feeds the M9 straps at ideal
supply over the four macro rows, at points 21 um apart in y (``[power]`` in ``signoff/grunion_bvh.toml``), so the
chip's grid must land on those straps over those rows. Measured so far:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - Partition
     - 0.5%
     - 0.38%
     - bank-24
   * - Top
     - 2.5%
     - 5.14% VDD at ``u_bank2`` and 5.53% VSS at ``u_bank3``, each partition as one terminal (estimate)
     - top-73 (equal in top-71)

Clock latency at the ports
--------------------------

The port budgets (613 ps outside for the traversal ports, 425 ps for fill and miss, 2.5 ns for APB) count from the
mean clock arrival at the block's registers, after the ``clk`` or ``pclk`` pin. The clock at the traversal units'
and the L1's own port flops must therefore arrive at the block's clock pin arrival plus this mean. The mean is the
midpoint of the early and late arrival, and the figures are the reference registers' arrivals in the sign-off of
top-95 on extraction:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 403.2
     - 309.3
     - 256.3
   * - ``pclk``
     - 86.1
     - 62.6
     - 49.7

Sign-off holds every port register within 5% of the period (47.2 ps) of the mean, and this passes in top-95 (45.8 ps;
top-90: 31.6 ps) with the response registers balanced 30 ps after the spine's target on placement estimates and their
taken flags 20 ps after those (in top-86 the flags came 41 ps after the response registers on extraction and stood
52.8 ps after the mean) (at 60 ps, in top-71, they stood up to 55.7 ps after the mean and the item failed;
Specification, section Clock plan). The tap report on the extracted top (``build/grunion_bvh/reports/6_taps.rpt``)
gives the same tree on the late edge, with the 5% derate: the mean over the spine's 6,904 flops is 432.9 ps at SS and
274.6 ps at FF, and the taps at the partitions' clock pins are at 183.2 to 195.3 ps and 121.5 to 131.5 ps (top-95).

A mismatch between the chip's arrival at a unit's flops and this mean moves the unit's edge against the budget
picosecond for picosecond. A unit clock that arrives early by some time takes that time from setup at the block's
outputs and from hold at the block's inputs, and a late one takes it from setup at the inputs and hold at the
outputs. The slack at the block's ports in the sign-off of top-95 (``scripts/port_slack.py`` on its timing facts)
sets the tolerance that is left today:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input setup SS / FF
     - Input hold SS / FF
     - Output setup SS / FF
     - Output hold SS / FF
     - Early, SS / FF
     - Late, SS / FF
   * - Traversal
     - 9.3 / 114.5
     - 22.4 / 4.3
     - 0.4 / 139.9
     - 118.9 / 59.9
     - 0.4 / 4.3
     - 9.3 / 59.9
   * - Fill and miss
     - 38.6 / 221.4
     - 46.0 / 21.5
     - 235.0 / 367.8
     - 126.9 / 58.2
     - 46.0 / 21.5
     - 38.6 / 58.2
   * - APB
     - 1,994.0 / 2,214.9
     - 54.3 / 23.2
     - 2,235.3 / 2,343.9
     - 137.4 / 66.1
     - 54.3 / 23.2
     - 137.4 / 66.1

Slack is in ps. The worst traversal input is ``tu0_rsp_ready`` at SS and FF, the worst traversal output at SS is
``tu1_rsp_node[756]``, the worst input hold at FF is ``tu1_req_index[6]``, and the worst fill input is
``fill_valid``. At SS the traversal units' clock has 0.4 ps of tolerance early and 9.3 ps late (top-90: 11.6 and 8.8
ps), and at FF 4.3 ps early.

Resets
------

Both resets are active low and asserted asynchronously, each released through its own two-flop synchronizer. Each
must be held for at least 40 ns, which is 8 ``pclk`` and 43 ``clk`` cycles. The lengths count clock edges, so both
clocks must run while a reset is asserted. The longest need is 25 ns for ``rst_n`` (its copy in the ``pclk``
domain and the acknowledge synchronizer) and about 16 ns for ``presetn``, and the rest is margin for the unknown
phase of the pulse against both clocks.

No order is required. Either reset may be asserted alone, at any time and in any phase of the other clock, or
both together, and they may be released in either order. While a reset is asserted no port accepts a transfer.
After ``rst_n`` is released both ``tuP_req_ready`` are high from ``clk`` edge 4. After ``presetn`` is released an
access to an APB register whose setup phase begins at ``pclk`` edge 2 or later has no wait states. The L1 is in the
``rst_n`` domain and must drop every line that it still owes when ``rst_n`` is asserted. The testbench applies each
reset at 40 ns alone, together and in mid-traffic, at random phases of both clocks (the note Verification).

Constraints by mode
-------------------

The top has two modes, ``func`` (``grunion_bvh_func.sdc``) and ``shift`` (``grunion_bvh_shift.sdc``). Both use 30 ps
of setup and 8 ps of hold uncertainty, 5% derates on cells and nets, a BUFx4 driving every input and 4 fF on every
output.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Port budgets (max, min 0)
   * - ``func``
     - ``clk`` 943 ps, ``pclk`` 5 ns
     - traversal 613 ps, fill and miss 425 ps, ``scan_in`` and ``scan_out`` 0 to 14 at 300 ps on ``clk``, APB
       2,500 ps and chain 15 at 1,500 ps on ``pclk``
   * - ``shift``
     - both 10 ns
     - every data port 3,000 ps on its own domain's clock, ``scan_en`` and ``test_mode`` 50 ps on ``clk``

Scan runs at the shift rate only, for both the shift and the capture cycles, and ``shift`` times both with
``scan_en`` and ``test_mode`` free. The tester must drive both within 50 ps of the clock's mean arrival at the
registers (the port budgets' reference, about 440 ps after the ``clk`` pin's edge at SS). Their paths into chain 15
and the APB side's reset fall under the crossing bound of one core period, which counts from that arrival, so
little time is left outside.

Every exception, with its reason:

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - ``func``
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - Both are held low in functional operation. They switch only in test, and ``shift`` times them.
   * - both
     - ``set_max_delay 943 -ignore_clock_latency`` from ``rst_n`` and ``presetn``, with ``set_false_path -hold``
     - Both resets assert asynchronously and release through ``rst_sync``. The bound keeps the assertion fan-out
       and the test bypass within one core period, and hold has no meaning at an asynchronous pin.
   * - both
     - ``set_max_delay 943 -ignore_clock_latency`` between ``clk`` and ``pclk``, with ``set_false_path -hold``
     - The clocks are asynchronous, and every crossing passes through ``sync_cell`` or the held-data handshake of
       ``cdc_handshake``, so the data only has to settle within one core period before the synchronized strobe
       samples it.
   * - ``shift``
     - ``set_false_path -setup`` from ``rst_n`` and ``presetn`` to every output
     - With ``test_mode`` high the resets reach the registers' clear pins, and through the clear arcs the outputs.
       The resets stay still for the whole shift, so those paths never carry a change.
   * - ``shift``
     - ``set_false_path -setup`` from ``test_mode`` to ``apb_pready``
     - ``test_mode`` reaches ``apb_pready`` through the APB reset's bypass. The tester sets it before the first access
       and holds it for the whole test, so that path never carries a change into an APB transfer.

The partition's SDC has no exception in ``func``. It derates the SRAM's cell delays by 10% on each side, since the
SRAM has a typical view only, and in ``shift`` it holds ``scan_en`` and ``test_mode`` at 1. The sign-off counts 16
exceptions over 802 endpoints at the top (top-95) and 2 over none at the partition (bank-33), and finds a reason for
each.

Sign-off
--------

``signoff run`` ran on both levels in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - What failed
   * - ``bvh_bank``
     - bank-33
     - SIGNOFF OPEN
     - only the die-area goal, which stands in the pending list; every layout figure equal to bank-29's
   * - ``grunion_bvh``
     - top-95
     - SIGNOFF OPEN
     - every failing item on the pending list: slew (165 pins, corridor spans), IR drop (5.53%), the partition's
       verdict and the die-area goal; routing, LVS and DRC clean; setup +0.4 ps at SS in func and +54.5 ps in shift,
       hold +2.9 ps, clock slew 38.9 ps at TT, port skew 45.8 ps; mutants 27 of 30; run with ``--record``, whose
       figures stand in ``runs/signoff.csv``
   * - ``grunion_bvh``
     - top-90
     - SIGNOFF OPEN
     - every failing item on the pending list: slew (179 pins, corridor spans), IR drop (5.53%), the partition's
       verdict and the die-area goal; routing, LVS and DRC clean; setup +7.2 ps at SS, hold +4.0 ps, clock slew
       45.1 ps at TT, port skew 31.6 ps; mutants 27 of 30; run with ``--record``, whose figures stand in
       ``runs/signoff.csv``. An earlier sign-off of the same layout failed on the mutant draw alone (25 of 30
       against 26), when the proofs that set mutants 11 and 18 aside ran out of time
   * - ``grunion_bvh``
     - top-88
     - SIGNOFF OPEN
     - every failing item on the pending list: routing and LVS (three M2 shorts among the select multiplexers), slew
       (179 pins, corridor spans), IR drop (5.53%), the partition's verdict and the die-area goal; setup +7.0 ps at
       SS, hold +4.0 ps, clock slew 45.1 ps at TT, port skew 31.6 ps, DRC clean
   * - ``grunion_bvh``
     - top-80
     - SIGNOFF FAIL
     - clocks on the slew at TT behind the small clock gates (593 pins, 90.9 ps), and routing, LVS and slack on
       pending rows of top-76b under which nothing failed any more; setup +9.3 ps at SS, hold +5.0 ps, routing, DRC
       and LVS clean
   * - ``bvh_bank``
     - bank-29 (release 1.0)
     - SIGNOFF OPEN; under the release bars SIGNOFF FAIL, on the
       goal
     - only the die-area goal, which stands in the pending list; every figure equal to bank-27's
   * - ``grunion_bvh``
     - top-74 (release 1.0)
     - SIGNOFF FAIL; under the release bars SIGNOFF FAIL
     - routing, DRC and LVS only on three pending rows of top-73 under which nothing failed any more (removed
       since); open: setup at SS (-64.9 ps, 1,826 endpoints, 1,581 of them the traversal ready inputs), output
       setup at SS (-26.0 ps, 77 endpoints), slew (173 pins, corridor spans), IR drop (5.53%), the partition's
       verdict and the die-area goal; run with ``--record``, whose figures stand in ``runs/signoff.csv``
   * - ``bvh_bank``
     - bank-24, bank-27
     - SIGNOFF PASS (bank-24), SIGNOFF OPEN (bank-27)
     - nothing in bank-24; in bank-27 only the die-area goal, which the locked limits gained after bank-24 and
       which stands in the pending list; antenna is not judged (the kit has no antenna rules)
   * - ``grunion_bvh``
     - top-73
     - SIGNOFF FAIL
     - LVS (145 n-wells without a tap between the supply-stack keep-outs, left empty by the fill; 6 shorts), clock
       slew at TT (69.6 ps on four entry_valid clock pins, limit 60 ps), setup at SS (-57.0 ps, 1,803 endpoints,
       1,536 of them the traversal ready inputs), output setup at SS (-27.5 ps, 135 endpoints), slew (175 pins,
       corridor spans), routing (35 violations, 10 shorts), DRC (4 markers of M4.S.2 on 245 of 1,222 windows), IR
       drop (5.53%); run with ``--record``, whose figures stand in ``runs/signoff.csv``
   * - ``grunion_bvh``
     - top-71
     - SIGNOFF FAIL
     - port skew (the response registers up to 55.7 ps from the mean arrival, limit 47.2 ps), setup at SS (-51.8 ps,
       1,095 endpoints, led by the hub's clock gate enables), output setup at SS (-47.5 ps, 610 endpoints), slew
       (171 pins, corridor spans), routing (15 violations, 13 shorts), DRC (2 markers of M6.S.1 on 245 of 1,222
       windows), LVS (8 shorts), IR drop (5.53%)
   * - ``grunion_bvh``
     - top-70
     - SIGNOFF OPEN
     - every failure on the pending list: setup at SS (-86.3 ps at the traversal ready inputs, 2,062 endpoints),
       output setup (-3.1 ps, 1 endpoint), slew (172 pins), routing (29 violations, 9 shorts), DRC (2 markers),
       LVS (8 shorts), IR drop (5.53%)
   * - ``grunion_bvh``
     - top-69
     - SIGNOFF FAIL
     - setup at SS (-92.7 ps at the traversal ready inputs, 1,929 endpoints), output setup at SS (-9.4 ps, 3
       endpoints), slew (174 pins, corridor spans), routing (138 violations, 53 shorts), DRC (9 markers in 4 rules
       on 245 of 1,222 windows), LVS (21 shorts), IR drop (9.44%); a second full run of the same layout with
       ``--record`` wrote the top's figures into ``runs/signoff.csv``, against which later runs are compared
   * - ``grunion_bvh``
     - top-65
     - SIGNOFF FAIL
     - setup at SS (-88.6 ps at the traversal ready inputs, 1,992 endpoints), slew (150 pins, corridor spans),
       routing (1,172 violations), DRC (265 markers in 16 rules on 245 of 1,222 windows, 124 of them M6 wider than 640 nm
       beside the north-west partition's spine edge), LVS (111 shorts), IR drop (8.17%), the record of figures
   * - ``grunion_bvh``
     - top-61
     - SIGNOFF FAIL
     - setup at SS (-131.5 ps in the lookup, 2,320 endpoints), output setup at SS (-26.8 ps, 34 endpoints),
       routing (96,491 violations), DRC (7,140 markers), LVS (2,339 shorts, 2,324 untapped n-wells), IR drop
       (8.17%), mutants (25 of 30), the record of figures

In top-74 equivalence, the RTL match, bench, coverage, gate simulation, crossings, clocks, constraints,
exceptions, corners, parasitics, power, placement, macros, the grid, mutants (26 of 30, control 20 of 20), hold
(+24.6 ps at SS, +0.6 ps at FF) and the port skew pass, and so do routing, DRC and LVS but for the stale pending
rows. Flat timing across both levels (run flat-11) fails only setup at SS in ``func`` (-75.7 ps); hold is +6.8 ps at
SS and +0.6 ps at FF, and every crossing of a partition boundary is met at both corners. The tap report passes at
both corners: spread 10.3 and 8.3 ps, insertion 481.9 and 308.0 ps, skew 96.8 and 70.0 ps at SS and FF; flat timing
gives 94.2 ps of boundary skew at SS.

In top-73 equivalence, the RTL match, bench, coverage, gate simulation, crossings, constraints, exceptions,
corners, parasitics, power, placement, macros, the grid, mutants, hold (+24.8 ps at SS, +1.4 ps at FF) and the port
skew pass. Flat timing across both levels (run flat-09) fails only setup at SS in ``func`` (-63.5 ps); hold is
+6.8 ps at SS and +1.4 ps at FF, and every crossing of a partition boundary is met at both corners. The tap report
passes at both corners: spread 9.1 and 7.4 ps, insertion 481.6 and 305.5 ps, skew 96.6 and 66.3 ps at SS and FF;
flat timing gives 92.6 ps of boundary skew at SS.

In top-71 equivalence, the RTL match, bench, coverage, gate simulation, crossings, constraints, exceptions,
corners, parasitics, power, placement, macros, the grid, mutants and hold pass (+19.0 ps at SS, +0.7 ps at FF).
Flat timing across both levels (run flat-08) fails only setup at SS in ``func`` (-52.2 ps); hold is +6.8 ps at SS
and +0.7 ps at FF, and every crossing of a partition boundary is met at both corners. The tap report's spread is
8.7 and 7.0 ps at SS and FF and its insertion 510.5 and 322.2 ps, but its skew of 121.3 ps at SS is over the 100 ps
limit, and flat timing gives 107.8 ps of boundary skew at SS; both come from the response registers' 60 ps offset.

In top-69 equivalence, the RTL match, bench, coverage, gate simulation, crossings, clocks, constraints, exceptions,
corners, parasitics, power, placement, macros, the grid, mutants (26 of 30, control 20 of 20) and hold pass, and
the wells item of LVS passes. Flat timing across both levels (run flat-06) fails only setup at SS in ``func``
(-96.3 ps); hold is +6.8 ps at SS and +4.0 ps at FF, and every crossing of a partition boundary is met at both
corners. The tap report's spread is 11.2 and 9.0 ps at SS and FF, and flat timing gives 84.9 ps of boundary skew
at SS.

In top-65 equivalence, the RTL match, bench, coverage, gate simulation, crossings, clocks, constraints, exceptions,
corners, parasitics, power, placement, macros, the grid, mutants (26 of 30, control 20 of 20), hold and output
setup pass, and the wells item of LVS passes. Flat timing across both levels (run flat-05) fails only setup at SS in ``func`` (-96.0 ps); hold is +6.8 ps
at SS and +2.6 ps at FF, and every crossing of a partition boundary is met at both corners. The tap report's
spread is 10.1 and 8.2 ps at SS and FF, and flat timing gives 479.3 ps of insertion and 81.8 ps of boundary skew at
SS. The paragraph below is the record of top-61.

At the top 23 checks pass, among them equivalence, the RTL match, gate simulation, crossings, clocks, electrical
and power, and every hold item of the slack check passes (+1.0 ps at FF). The ASAP7 kit has no LVS deck, so LVS
traces the GDS's metal to the cells' pins and extracts no device, and the SRAM is taken as its LEF pins. At the
top the DRC deck ran on 245 of the die's 1,222 windows. Flat timing across both levels (run flat-04) fails only
setup at SS in ``func``, at the same -131.5 ps. The tap report on the extracted top passes at both corners: spread
0.7 and 0.5 ps, insertion 450.4 and 283.6 ps, skew 70.3 and 46.8 ps against 15, 595 and 100 ps.

The partition abstract in R0 and MY
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - R0 (``u_bank0``, ``u_bank2``)
     - MY (``u_bank1``, ``u_bank3``)
     - Run
   * - LVS of the partition alone
     - passes, in the partition's own frame
     - not run in MY
     - bank-29
   * - DRC of the partition alone
     - passes (markers in rules that stock blocks break too are not judged)
     - not run in MY
     - bank-29
   * - GDS against the database at the top
     - no cell or wire differs
     - no cell or wire differs
     - top-74
   * - LVS at the top
     - passes: no short or open, every n-well tapped, every port labelled; the partitions are traced to their pins
       and not checked inside
     - the same
     - top-74
   * - DRC at the top
     - no judged marker on 245 of the die's 1,222 windows
     - the same
     - top-74
   * - Timing on the partition's Liberty views
     - every path at the partition pins meets setup and hold at SS, TT and FF (estimate)
     - the same
     - top-74
   * - Flat timing on both levels' extracted parasitics
     - every crossing into and out of ``u_bank0`` and ``u_bank2`` meets setup and hold at SS and FF (estimate)
     - the same for ``u_bank1`` and ``u_bank3``
     - flat-12

The worst crossing of each copy in flat-12, in ps (``func``; into the copy from the spine, out of it to the
spine):

=========  ======  ==================  ==================  ==================  ==================
Copy       Orient  into, setup at SS   into, hold SS / FF  out, setup at SS    out, hold SS / FF
=========  ======  ==================  ==================  ==================  ==================
u_bank0    R0      +463.6              +96.6 / +36.4       +180.0              +223.6 / +128.9
u_bank1    MY      +472.5              +98.2 / +40.2       +176.1              +260.0 / +158.7
u_bank2    R0      +173.6              +105.6 / +38.5      +395.6              +115.8 / +50.5
u_bank3    MY      +125.3              +113.1 / +45.0      +403.1              +114.8 / +52.2
=========  ======  ==================  ==================  ==================  ==================

So the partition's layout is proven clean on its own in R0 only, by its sign-off, and at the top in both
orientations as far as the top's checks reach, which trace the partitions to their pins. Timing across the
boundary holds for both orientations, on the views and flat, as estimates. Flat timing reads the partition's own
extraction on each copy, so coupling between the top's M6 and M7 wires and the partition's wires below them is not
counted.

What is open
------------

- The top's mutant draw, which met its bar in top-95 (27 of 30) and missed it in one sign-off of top-90 (25 of 30),
  since it depends on the proofs that set two mutants aside finishing in time.
- The node outputs' setup at SS (0.4 ps) and the port skew (45.8 ps against 47.2 ps) in top-95, which leave the
  traversal units' clock almost no tolerance early.
- The slew of the corridor spans (165 pins over 320 ps, top-95).
- The top IR drop at the partitions' lumped terminals (5.14% VDD and 5.53% VSS, top-95 as in top-74), with each
  partition's current spread over its supply straps not modelled; away from the terminals the worst cell dropped
  2.39% on VDD and 2.09% on VSS in top-88 and top-90, within 2.5% (not read again in top-95).
- The partition's 54% utilization (46.4% built) and the die area that follows from it.
- The SRAM's layout and its slow and fast timing, the via resistance in the handed-off parasitics, and a LEF and
  Liberty view of the whole block.
