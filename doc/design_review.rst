Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below
comes with the case that fails, and the plan was fixed before the specification was written. Rows DR-1 to DR-13 are
that review. Rows R2-1 to R2-6 come from a second reading of the plan while the specification and the reference model
were written, and were settled in the specification. Rows R4-1 to R4-10 come from a review of the spine's routing
plan (specification, section Routing plan) against the requirements and the specification, made after its global
route and before its detailed route. Rows R5-1 and R5-2 come from a traffic case that failed on the frozen RTL and
from a reading of the top's constraints against the requirements, after the layout was signed off as open.

The last column names the run that must show the fix: a testbench run (by its name), the Murphi models described in
the note Slot protocol models, or a flow run. A run marked planned does not exist in the project yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - DR-1
     - Both ports miss in one cycle. On the same new treelet, each port claims a slot, so one treelet gets two slots
       and two refills, and the CAM matches twice. On two new treelets with one eligible victim, both take it, the
       second treelet's woken rays read the first one's nodes, and its refill overwrites a referenced slot. With one
       free park entry left, both ports park and one entry is lost.
     - high
     - The lookup decides both ports as a pair. A shared miss claims one slot and parks both rays on it. Two new
       treelets get two distinct victims, or port 1 stalls for the cycle. Park entries are split per port, so the two
       parks of a cycle never compete for one entry.
     - Cycle model, unpaired lookup as a fault to be found. Bench run pairs (passes).
   * - DR-2
     - A ray looks up a treelet in the cycle in which its last beat is written. It reads the slot as filling and
       parks, but the wake was an event of that cycle. The ray is never answered and its slot's count never returns to
       zero.
     - high
     - Waking is a standing condition. Any park entry whose slot reads resident may issue in any cycle.
     - Cycle model, event wake as a fault to be found. Bench run wake, a lookup in every cycle from 8 before to 10 after
       a treelet's completion (passes).
   * - DR-3
     - A victim had to be resident. After a reset or a flush every managed slot is invalid, so the first miss finds no
       victim and its port stalls for ever.
     - high
     - Invalid managed slots are victims and are taken before resident ones.
     - Both models, resident-only victims as a fault to be found. Bench runs misses, wake and protocol, the first miss
       after each reset and after a flush (pass).
   * - DR-4
     - ``rst_n`` alone is asserted while the L1 still owes beats of one treelet. After the reset the store requests
       another treelet, and the old beats arrive first with no tag. The new treelet is filled with old data and every
       later treelet is shifted.
     - high
     - The L1's side of the miss and fill ports is in the ``rst_n`` domain and drops the lines it owes on a core
       reset. The Interface note states this as a rule for the L1.
     - Bench run resets, a core reset in the middle of a refill with the bench's L1 obeying the rule, then
       refills with checked data (passes).
   * - DR-5
     - ``P``, ``NODE_BASE``, a preload or a flush changes while rays hold references. A slot that becomes pinned is
       rewritten while a replayed ray still references it, and a filling slot's beats land in a slot that is now
       pinned.
     - high
     - ``APPLY``, ``PRELOAD`` and ``FLUSH`` quiesce. Lookups stop, every count drains to zero, no refill is queued or
       outstanding, the affected slots are invalidated, and then the change applies.
     - Message model with the commands, unquiesced commands as a fault to be found. Bench run commands, each command
       under traffic with backpressure (passes).
   * - DR-6
     - One port's output is held off for 1,000 cycles. Its woken rays keep references on every managed slot, so the
       other port's next miss finds no victim and that port stops too. With ``P`` = 32 there was no managed slot at
       all.
     - medium
     - Park entries are split per port, counts are kept per port, a port holds references on at most ``M - 1``
       managed slots (R2-2 replaced the plan's ``M - 2`` rule on claims), and ``P`` is at most 30.
     - Cycle model, progress of port 1 while port 0 is stalled. Bench run stall, one port's
       ``rsp_ready`` held low while the other misses (passes).
   * - DR-7
     - Each fill beat closed its bank for a cycle, five in a row for each node. With a fill streaming, throughput fell
       to about 1.0 node a cycle and a hit could take 11 cycles.
     - medium
     - The bank's fill path holds four beats and writes the whole row in one cycle with the fifth. About 1.66 nodes
       a cycle with a fill streaming.
     - Bench run workload, with and without a concurrent fill, both figures recorded (passes: 1.749 and 1.657).
   * - DR-8
     - The throughput figure was explained as each port losing one cycle in four, which gives 1.5 nodes a cycle, not
       1.75.
     - low
     - The text now says that the heads meet one cycle in four and each meeting costs one port one cycle.
     - Bench run workload, its figure (1.749 nodes a cycle).
   * - DR-9
     - Macros turned by 90 degrees put the M4 pin edge horizontal. M4 is horizontal and on-grid only, the macro's M4
       obstruction covers the edge, and the M4 enclosure of the only V4 via overhangs a 0.024 um pin, so no pin can be
       reached. The supply stripes would also run parallel to the M5 straps.
     - high
     - Macros stay in R0 or MY with their pin edges facing open channels, and the M5 straps cross the supply
       stripes.
     - Partition placement run bank-05 with the floorplan check, macro orientation and channels (passes). Pin access without detailed-route access
       errors, and macros reaching the grid, in the routed partition (run bank-13: router clean, grid and macros
       checks pass).
   * - DR-10
     - The pipeline put the port select at the foot and the floorplan put it in the hub. Counting only M7 for
       north-south runs over the south partitions, the response traffic needs most of the die's M7, with long
       unbuffered runs over hard partitions.
     - high
     - The select is at the foot. The spine is about 50 um wide with repeaters and carries about 1,000 response
       bits, the rest use a reserved M7 corridor over each south partition, and the unbuffered run is budgeted in the
       E5 to E6 stage. R2-3 reopens the crossing at the foot.
     - Top global route without overflow, with its congestion map (run top-23: none; run top-12 had 78,494).
       Placed timing of the E5 to E6 paths (run top-12, in the note Partition budgets).
   * - DR-11
     - With each macro at about 6 mW (Liberty plus 3 mW), the top grid carries the drop that decides the margin, yet
       the plan gave the top 2% and the partition 1%.
     - medium
     - The split is 0.5% for the partition and 2.5% for the top, with feed points over the macro rows at 25 um or
       closer and a first top IR estimate at RTL freeze.
     - Sign-off IR at both levels (partition 0.40% in run bank-13; top planned). Top IR estimate at RTL freeze
       (planned).
   * - DR-12
     - The inside budgets left out the 5% derates. ``tup_rsp_ready`` has 250 to 285 ps, not 300 ps, and an ICG
       enable would lose another subtree of time.
     - medium
     - Inside budgets are stated net of derates (250 ps), and the ready tree is planned in LVT or SLVT with a select
       in front of each flop.
     - Placed and final timing of the ``tup_rsp_ready`` paths at SS (run top-12: 329 ps inside against 250; with
       ready as the last select, 299 ps in top-13 and 335 ps in top-15, where ten buffers of the tree lie between
       the pin and the select, open; final planned).
   * - DR-13
     - The 1,630 traversal pins cannot all sit in the spine's width, so the ports do not sit at the spine foot as the
       requirements say, and the plan did not record it.
     - low
     - The ports are packed on each side of the spine axis as close as the tracks allow, and the specification
       records the deviation (section Traversal pins).
     - Pin placement check of the top in CI, sides and spans (planned).
   * - R2-1
     - After ``APPLY`` and before ``PRELOAD`` every pinned slot is invalid. A request for a pinned treelet parks on
       its slot, but no refill is ever queued for it. The ray is never answered, its count stays above zero, and a
       later ``PRELOAD`` can never quiesce.
     - high
     - A lookup that finds its pinned slot invalid sets it filling and queues its refill, as for a managed miss, and
       parks the ray on it.
     - Message model, a pinned park without refill as a fault to be found. Bench run commands, a request to a
       pinned treelet between ``APPLY`` and ``PRELOAD`` (passes).
   * - R2-2
     - The plan's ``M - 2`` rule bounds only claims. A port whose ``rsp_ready`` is held low claims ``M - 2`` slots
       and then hits the other two, which keep references through its foot register and replay queue. It then holds
       all ``M`` managed slots, and the other port's next miss finds no victim.
     - medium
     - A port may hold references on at most ``M - 1`` managed slots. Any lookup (hit, park or claim) that would take
       it past that stalls that port only. ``P`` stays at most 30.
     - Cycle model, the claims-only rule as a fault to be found. Bench run stall (passes).
   * - R2-3
     - With all four banks' responses (4 x 776) carried to the foot, about 2,552 wires cross the spine at the bottom
       of the south partitions, against about 3,210 raw tracks on M3, M5 and M7 before power, clock and other buses.
     - high
     - Each port's select and response register stand together at the spine's south end, so each bit leaves as
       one wire to its pin, and the ready and valid pins sit at the axis. The count by cut and layer showed that
       registers fenced at their pins pulled three or four wires a bit into the strip (6,818 nets against 6,054
       tracks across the foot's top edge). Detailed routing then showed that the funnel does not route in a
       spine of 50 um: two router passes left 179,372 and 141,537 markers, every one in the spine beside the
       partitions' response pins (runs top-37 and top-57). The spine is widened to 64.8 um, which adds about 30%
       of the tracks between the partition edges.
     - Top global route without overflow (run top-23, and top-17 with the retimed hub), with the foot's cuts by
       layer in the run record of the response funnel. Detailed routing at 50 um in runs top-37 and top-57 (the
       record of the route of the frozen RTL), and at 64.8 um in run top-61.
   * - R2-4
     - The sign-off counts port budgets from the mean clock arrival at the port registers. If the TUs' and the L1's
       clocks arrive earlier or later than that, the 613 ps and 425 ps outside budgets no longer hold at the real
       boundary.
     - medium
     - Integration requirement: the TUs' and the L1's clocks are balanced to the store's measured mean arrival at its
       port registers, within a tolerance. The arrival and the tolerance are pending the clock tree run.
     - Clock tree run, tap report with the mean arrival at the port registers (planned).
   * - R2-5
     - ``presetn`` alone is asserted in the ``pclk`` cycle before the core captures a command's held data. The held
       data is cleared while the request is still in the core's synchronizer, so the core captures and applies a
       mixture of old and reset values.
     - high
     - The core captures into staging registers and applies them only if its synchronized copy of ``presetn`` stays
       inactive for the synchronizer's full latency plus one cycle. Otherwise it discards them, so a command is applied
       whole or not at all.
     - Bench run apb_reset, ``presetn`` swept over a command transfer (passes). Bench run resets (passes).
   * - R2-6
     - The victim rule excluded any slot that a lookup of the same cycle hits, including a lookup that stalls. A port
       held at its ``M - 1`` limit retries a hit on the one slot that it leaves free in every cycle, so that slot never
       becomes the other port's victim and the other port stalls with it. The reference model's hold-limit test and
       the cycle model both found this.
     - medium
     - Only a lookup that takes effect protects its slot from being a victim in that cycle. A stalled lookup does not.
     - Cycle model, a stalled lookup guarding its slot as a fault to be found. Bench run stall (passes).
   * - R3-1
     - The E1 lookup does not fit one cycle. From the request queue's read pointer through the tag compare of 32
       slots, the pair decision and the reference count update, the placed top had about 1,690 ps of logic against
       about 880 ps (run top-10, WNS -765 ps).
     - high
     - The lookup is split into a request stage, which registers the queue head, its tag compare and its pinned check,
       and a decision stage. A claim made between the two stages is forwarded into the registered compare, and
       references and claims reach the tables a cycle later while every flag counts them as taken. A resident hit
       takes seven cycles, within the limit of ten.
     - Cycle model with the request register, and an unforwarded claim as a fault to be found. Every bench run, with
       latency 7 and 1.742 nodes a cycle. Run top-12 (WNS -236 ps, open).
   * - R3-2
     - The two-stage lookup still ended at the request queue's pop in the foot, and its decision began after about
       440 ps of AND and OR trees behind the managed-slot register, the victim check and the hold limit (run
       top-12, WNS -236 ps). Behind it, the path from the queue's read select through 200 um of wire to the
       registered tag compare was at -110 ps.
     - high
     - Every request passes a two-entry skid in the hub, which the queue pops from a flop, and the tag compare
       starts from the skid. The decision reads per-slot flags registered from the table's next state, with the
       references and the claim of its own cycle included, and reduces them at the start of its cycle. The refill
       queue's room is chosen in the hub. A resident hit takes eight cycles, within the limit of ten.
     - Cycle model with the registered flags, and flags formed from the start of the cycle as a fault to be found.
       Every bench run, with latency 8 and 1.747 nodes a cycle. Runs top-13 to top-16 (WNS -259, -107, -197
       and -128 ps, each ending on the next path of the hub, open).
   * - R3-3
     - Run top-16 (WNS -128 ps) ended on the park table's woken select, the first woken entry of 28 and its 21-bit
       select, running through issue's bank arbitration and back into the park table's valid bits and the hit
       buffer. Behind it, the park room was an AND of 28 valid bits ahead of the decision (about -104 ps). With
       both registered (run top-40, -132.9 ps), the hub's module-by-module synthesis took the late park and take
       as early inputs and merged them into the room and free-entry reductions, the decision's park entry fanned
       out to 28 entries (-61.3 ps), and the slot table's victim flags ended at -75.0 ps the same way.
     - high
     - The park table registers the park, its entry and the take as they come and applies them a cycle later,
       forms its room from registered free counts and its own change bits, and registers both woken candidates.
       The victim, alternate, eligible and first-reference flags take only the slot table's next state and mask
       the registered references and claim at the read. The entry's slot number is encoded before the late
       choice. Every flag stays exact, and a resident hit still takes eight cycles.
     - Cycle model with the registered room and woken candidate, each formed without the cycle's park or take as
       a fault to be found. Every bench run, with latency 8 and 1.747 nodes a cycle. Runs top-40 to top-44 (WNS
       -132.9, -105.1, -98.1, -101.1 and -117.8 ps, the last four ending on the foot's ``tuP_rsp_ready`` select,
       with the hub's worst at -91.6, -38.9, -62.1 and -81.0 ps, the last from the core's ``lookup_stop`` through
       the decision into the skid, open).
   * - R3-4
     - The specification took resident victims in least-recently-allocated order, and the victim register takes
       them in turn from the slot after the last managed claim. The two differ once a referenced slot is passed
       over. With slots claimed in the order 5, 6, 7 and slot 5 referenced when its turn comes, slot 6 is taken,
       and slot 5 is taken again only after the turn has wrapped past slot 31, although it is the oldest claim.
     - low
     - The specification (Victim rule) and the Interface note (Residency as seen at the ports) state the turn order.
       An exact least-recently-allocated choice needs an age order of the 32 slots, 496 flops and a 32-way select of
       the oldest slot ahead of the victim register, and the protocol is safe with any eligible victim, as both
       Murphi models allow.
     - Bench run misses, victim order case, where no slot is passed over (passes). A passed-over slot is not
       tested, and the reference model still takes the oldest claim (open).
   * - R3-5
     - Both ports miss different new treelets in one cycle. The specification gave each port its own victim, but the
       lookup makes one claim a cycle, and the victim register then holds port 0's victim, no longer eligible, for
       one more cycle. Port 1's miss stalls for two cycles, and a hit right behind it reaches ``tu1_rsp_valid`` ten
       cycles after it was accepted instead of eight.
     - low
     - The specification (Lookup) and the Interface note (Latency and throughput) state that the hit latency holds
       when no earlier request of the port is still in the lookup, and name this case. Ten cycles is within the
       architectural limit. A second claim in the same cycle would need a second victim and a second write into
       the refill queue inside the decision, which is the stage that the placed runs end on.
     - Bench run pairs (passes). With a probe on the lookup, each of its 82 pairs of different new treelets showed
       port 1 stalled for two decisions before its claim.
   * - R3-6
     - The quiescing command's stop is formed from the command state in the head and reaches the hub's decision
       through four wire buffers, 351 ps into the cycle, and the decision then misses by 81 ps (run top-52).
     - medium
     - The head sends the next cycle's stop, and the lookup registers it beside the decision. Lookups stop in the
       same cycles as before.
     - A bounded equivalence check of the old and new stop over 30 cycles after a reset, the bench (all runs pass,
       commands included) and run top-53 (placed WNS -43.1 ps).
   * - R4-1
     - The placement reaches the clock tree through a DEF, which carries no dont-touch, so repair at the tree and at
       global routing may buffer the corridor spans and resize their fixed buffers. In top-62 it did, and the
       legalizer could not place the repeater on the span (DPL-0036).
     - high
     - The clock tree stage marks the corridor cells, their spans and the ready trees again after reading the DEF
       and stops if the cells and spans do not pair up.
     - Run top-63: 960 cells, 480 spans and 148 ready tree nets marked at the tree, global route without overflow.
   * - R4-2
     - A derate of the spine alone by region underflowed in the gcells that the supply stacks close (GRT-0113 in
       top-55), and a stage that fails only on overflow would pass such a route.
     - high
     - The derate is set by layer, which acts on the spine, channels, head and foot because the partitions block
       M1 to M5, and the global route stage fails on GRT-0113.
     - Run top-63: no GRT-0113, M3 derated to 65% and M2 to 75%, no overflow.
   * - R4-3
     - The derate's figure rests on one router pass of top-61, whose report holds at most 10,000 markers a kind, and
       M2 holds 7,630 of the 20,941 markers in the funnel band at 63% use.
     - medium
     - M2 is derated to 75% as well as M3 to 65%, and the detailed route records its violations after every pass.
     - Run top-63, detailed route with its count after each pass.
   * - R4-4
     - M5 and M7 are not derated, so the plan's bound of 75% on them is not enforced.
     - low
     - The bound is read from the use report of each global route (67.1% and 24.1% in the funnel band, 69.9% and
       49.2% in the hub's band in top-63).
     - Run top-63, use report of the global route.
   * - R4-5
     - The plan counted 480 wires of relief in the funnel band, but the corridor bits made only 396 vertical wires
       there, their landed wires climb back to select gates at y 45 to 80, and the channel lies inside the hub's
       band, so the hub's band has no spare.
     - medium
     - The counts in the specification are corrected, and the bands are judged by their measured use and markers.
     - Run top-63: M3 in the funnel band 61.9% (1,733 wires in top-61, 1,115 now), hub's band 66.5%.
   * - R4-6
     - A BUFx4 drives 210 um of M7 with 132 ps of slew at the landing buffer, over the flow's 120 ps, on nets that
       repair may not touch.
     - low
     - The launch buffer is a BUFx8. The flow's 120 ps is a placement target, and the library's limit of 320 ps
       holds on global route parasitics.
     - Run top-63: on global route parasitics one landing buffer of 480 has 345.9 ps against 320 ps
       (``corridor_bank_node_805``), open. Flat timing on the final top.
   * - R4-7
     - The corridor is free of via stacks only over the partition. The M9 straps' stacks reach the rails in the
       channel and the foot at x 73.7 and 84.5 um (west) and 160.1, 170.9 and 181.7 um (east), where launch and
       landing columns stood.
     - high
     - The columns are chosen on the site grid clear of every M9 strap by 0.3 um, found from the grid, and spread
       over 16 rows at each end.
     - Run top-63, detailed route and sign-off DRC in the channel and the foot.
   * - R4-8
     - Keeping the corridor free of feed points takes the top's feeds from about five M5 strap pairs of each south
       partition, which cost the south copies 14 to 16 mV in run ir-01.
     - medium
     - Not changed in this run. The drop is read on the clean route.
     - Sign-off IR on the routed top (open).
   * - R4-9
     - The H-tree shares M7 along the axis with the buses that the derate pushes up.
     - low
     - Judged by the tap report on the extracted top.
     - Tap report of top-63 (0.4 ps of spread at the tree, before routing).
   * - R4-10
     - The corridors take 480 of about 3,000 north-south bits over the partitions, and the fill bus stays in the
       spine though its arrival at the south copies is over its budget.
     - low
     - A corridor for the fill bus over the north partitions is not planned. The fill arrival is read at sign-off.
     - Sign-off input setup of ``fill_*`` at the partitions (open).
   * - R5-1
     - One port misses a new treelet in every request while the other port misses once. Port 1's claim was allowed
       only in a cycle in which port 0 made none. The refill queue stays full, each entry that frees goes to port
       0's waiting claim, and after a claim the victim is missing for a cycle, so port 0 wins again. With port 0
       offering 40 new treelets, port 1's treelet was fetched 41st, and its first request, accepted at cycle 30,
       was answered at cycle 6,577. Under a steady stream port 1 is never answered.
     - high
     - A registered claim turn: when both ports can claim different treelets, the port with the turn claims, and the
       turn passes to the port that waited. A shared miss still joins on port 0's claim. The specification (Lookup)
       and the Interface note (Where requests meet) state the bound of at most five other treelets ahead of a miss.
     - Bench run pairs, claim turn phases (38 other treelets ahead on the old lookup, 5 and 4 with the turn), and
       the reference model's test of claims in turn. Run top-95: the lookup's paths came to -30.1 ps on extraction
       before the swap stage, which closed them; sign-off setup +0.4 ps at SS.
   * - R5-2
     - ``scan_en`` and ``test_mode`` were held constant in both modes at the top, so no check covered ``scan_en``
       from its pin to the spine's scan flops, its clock gates and the partitions' ``scan_en`` pins, nor
       ``test_mode`` through the synchronizers' bypass.
     - medium
     - Scan runs at the shift rate only, as the requirements' modes allow. Both pins stay low in ``func`` and are
       free in ``shift`` with 50 ps outside on ``clk``, so the shift and capture paths, the scan enable tree and the
       bypass are timed with hold. The reset pins' crossings through the bypass in ``shift`` are listed for the
       sign-off. Timing ``scan_en`` at the core period in ``func`` was tried first and failed at
       placement (trial top-95a), because the south partitions take it 330 um from the pin.
     - Run top-95: shift setup +54.5 ps at SS and hold +2.9 ps at FF in sign-off, flat timing +48.6 ps (flat-21).
