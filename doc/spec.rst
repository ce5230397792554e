Specification
=============

Grunion-BVH is the BVH node store of one ray-tracing cluster. It holds 1,024 compressed 8-wide nodes in four bank
partitions and serves two traversal units (TUs) at 1.06 GHz in ASAP7. The upper levels of a scene are pinned in the
banks, and lower treelets are streamed through the rest of the same banks when a ray first needs them.

The pins, the node formats, the latency seen at the ports, the register map, the commands, the resets as seen from
outside and the outcome wherever requests meet are given in the note Interface. This note gives the design behind
them: the units, the slot protocol, the pipeline, the sizes, the floorplan, the clocks, power and test.

Design
------

The top level ``grunion_bvh`` contains a central spine and four copies of the bank partition ``bvh_bank``:
``u_bank0`` (NW), ``u_bank1`` (NE), ``u_bank2`` (SW) and ``u_bank3`` (SE). The spine is divided into three places.
The foot lies along the south edge and holds the traversal port registers and the response select. The hub lies at
the spine's centre and holds the residency tables and the issue logic. The head lies along the north edge and holds
the refill, fill, APB and clock entry.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - ``bvh_bank``
     - ``bank_sram`` x5
     - Wrapper of the ``fakeram_256x128`` macro
   * - ``bvh_bank``
     - ``bank_fill``
     - Four-word node buffer and the write of a whole row
   * - ``bvh_bank``
     - ``bank_read``
     - Command register, macro control, metadata aligned to the read
   * - ``bvh_bank``
     - ``node_decode``
     - Index rebuild, octant plane order, partition output register
   * - spine, foot
     - ``port_in`` x2, ``rsp_port`` x2
     - Request queues, 4:1 response select, output register, drop to replay
   * - spine, hub
     - ``lookup``, ``treelet_table``, ``park_table``, ``issue``, ``replay_queue``
     - Residency, references, arbitration
   * - spine, head
     - ``refill_ctrl``, ``fill_steer``, ``apb_regs``, ``cdc_handshake``
     - Line requests, fill sequencing and bank reservation, registers
   * - both
     - ``clk_gate``, ``sync_cell``, ``rst_sync``
     - Wrappers of the clock gate, synchronizer and reset synchronizer

Nodes and treelets
------------------

A node is stored as one row of 640 bits across the five macros of a bank, macro ``w`` holding word ``w``. The word
layout is in the Interface note, section Stored node, and the 768-bit response in section Decoded node. The decoder
rebuilds each child's index from the node's base by a prefix count over ``imask`` and orders the planes by the ray's
octant. It works on the five words of one row and needs nothing else.

A treelet is 32 consecutive nodes. Node ``n`` lies in treelet ``n[23:5]`` and in bank ``n[1:0]``, so a treelet
spreads eight rows over each bank and consecutive nodes of one treelet fall in different banks. A slot ``s`` is the
set of rows ``{s, 0}`` to ``{s, 7}`` in all four banks, and node ``n`` of the treelet in slot ``s`` sits at row
``{s, n[4:2]}``.

We chose 32 nodes for these reasons:

- 32 nodes of 80 bytes are exactly 2,560 bytes, or 20 lines of 128 bytes, so a refill carries no padding. Only
  multiples of eight nodes fill whole lines.
- The 1,024 rows of the four banks then give 32 slots, which a 5-bit slot number and a 32-entry tag CAM cover. Treelets
  of 64 nodes would leave 16 slots, too few to pin the upper levels and still stream, and treelets of 8 nodes would
  need a 128-entry CAM in the lookup stage.
- A treelet of 32 nodes holds about three levels of a typical 8-wide subtree below its root, so a ray usually takes
  several nodes from each treelet that it enters.

The bank command carries 20 bits of metadata (``cmd_meta``), which the bank returns unchanged with the response
(``rsp_meta``). The foot uses them to deliver, count and replay the response.

.. list-table::
   :header-rows: 1

   * - Bits of ``cmd_meta``
     - Field
   * - [2:0]
     - Ray octant
   * - [10:3]
     - Row ``{slot, node[4:2]}``
   * - [18:11]
     - Ray tag
   * - [19]
     - Spare, driven 0

The bank of a response, and so ``node[1:0]``, is known at the foot from the select, so a replayed read can be
rebuilt from the metadata alone.

Pipeline and latency
--------------------

A resident hit without a bank conflict takes eight cycles from the accepting edge to the edge that drives
``tuP_rsp_valid``. The architectural limit is ten. The request passes a skid stage in the hub (E0b) and the lookup has
two stages (E1a and E1b), so the edges after them keep their numbers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - E0
     - Request captured in the port queue
     - foot
   * - E0b
     - Request skid, two entries a port
     - hub
   * - E1a
     - Lookup request: the skid's first entry and its tag compare against every slot
     - hub
   * - E1b
     - Lookup decision: pinned check, slot state, hold limit, victim, hit or park, reference taken
     - hub
   * - E2
     - Issue: one read a port a cycle, and per bank the fill write first, then round robin between the ports
     - hub
   * - E3
     - Command register at the partition pins
     - bank
   * - E4
     - Macro read
     - bank
   * - E5
     - Decode into the partition output register
     - bank
   * - E6
     - 4:1 port select and the port's response register, ``tuP_rsp_valid``
     - foot

Every bank has the same fixed latency and never stalls, and a port issues at most one read a cycle. So at most one
response a port reaches the foot in any cycle, and the port select is a one-hot select that travels from issue beside
the read. No response buffer is sized for the reads in flight.

The long stages are these:

- E4 to E5 is the macro read plus the decode. The macro takes about 240 ps to its output (218 ps in the typical view
  plus a 10% derate, an estimate), which leaves about 620 ps for a 7-bit prefix count, a 24-bit add and the plane
  swap.
- E5 to E6 carries a north bank's response about 250 um to the foot, part of it over a south partition.
- E0 to E0b carries the request about 200 um from the foot to the hub. The queue's pop is decided by a flop in the
  hub, the skid's room, so nothing returns from the decision to the foot.
- E0b to E1a is the tag compare against the 32-entry CAM with the claim correction, from flops in the hub.
- E1a to E1b is the pair decision. It starts from flops, because every slot flag that it reads and the park table's
  room are registered from the tables' next state. The counters take its references, and the table and the refill
  queue its claim, one cycle later, so the decision ends at flops.
- E1b to E2 is issue. It reads its candidates from registers (the replay queue's head, the park table's woken
  candidate and the hit buffer's head), and only its takes return to the park table and the hit buffer.

One more stage may be added where a placed path needs it, which keeps a hit at nine cycles at most and leaves one
cycle for a fill write on its bank. The first three paths above are where it would go.

Throughput
----------

The target is 1.5 nodes a cycle over both ports on bank-uniform resident traffic with both ports offering every
cycle and both ``rsp_ready`` high.

Without a fill, the only loss is a bank conflict at issue. The two ports' candidate reads fall on one bank with a
probability of one in four, and each meeting costs one port one cycle. So the store delivers
2 - 1/4 = 1.75 nodes a cycle.

A fill streaming at one beat a cycle writes one node every five cycles, and each write closes its bank to reads for
one cycle. Nodes of a treelet arrive in order, so the closed bank rotates and each bank is closed once every 20
cycles. In a cycle with one bank closed, each candidate lies on that bank with a probability of 1/4, and the cycle
delivers 21/16 = 1.31 nodes on average instead of 1.75. One cycle in five is such a cycle, so the rate is
1.75 - 0.44/5 = 1.66 nodes a cycle.

Both figures assume that a waiting candidate's bank is drawn afresh each cycle. The workload run measures the real
figure.

Residency and the slot protocol
-------------------------------

Slots and states
~~~~~~~~~~~~~~~~

Slots 0 to ``P - 1`` are pinned, and slot ``t`` always holds treelet ``t``. Slots ``P`` to 31 are managed. ``P`` is
the applied number of pinned treelets (0 to 30), and ``M = 32 - P`` is the number of managed slots, at least 2.

Each slot has a state, a 19-bit tag and one reference count for each port. The table also keeps the slot that the
last managed claim took, where the search for a resident victim starts.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - invalid
     - Holds no treelet. A lookup never matches its tag.
     - A claim (to filling)
   * - filling
     - Claimed, with its refill queued or in progress. Lookups on it park.
     - The last write command of its refill (to resident), a core reset
   * - resident
     - All 32 nodes written. Lookups on it hit, and its park entries are woken.
     - Its choice as a victim (to filling), a quiescing command or a core reset (to invalid)

The reference count of a slot for port ``p`` counts the rays of port ``p`` that name the slot: parked rays, woken rays
waiting to issue, and reads in flight or waiting in the replay queue or the foot register. A reference is taken at
lookup and released when the response transfers at the port. A replayed read keeps its reference. So a slot's counts
reach zero only when no ray of either port can read it again, and a slot is refilled only while both counts are
zero. This is the rule that keeps a woken ray's treelet from being overwritten under it.

A reference taken by the decision is added to the counter one cycle later. Until then its pending bit counts as a
reference in the zero flags, the victim choice and the hold limit, so each of them sees the exact count. The refill
queue's room likewise counts a claim that is still on its way to the queue.

The flags that the decision reads come from registers: the slot states with the last claim applied, each port's zero
flags, the eligible slots, each slot's victim and alternate bits kept with their eligibility, each port's pending
first references, the comparisons of each held count with ``P`` and the room of each park half. Each is exact for
the cycle that reads it. The slot states and the zero flags take the references and the claim of the decision that
ends in the same cycle through one gate a slot. The eligible, victim, alternate and first-reference flags take only
the table's next state, and the references and the claim of that decision, which the pending bits and the claim
register hold, are masked in at the start of the next cycle. The decision reduces the flags at the start of its
cycle (the victim's validity and the hold limit). So a slot referenced or claimed in one cycle is never a victim in
the next, and no flag is a cycle stale.
The refill controller registers its queue's room with and without a claim on its way, and the lookup chooses
between the two with its own claim register.

Lookup
~~~~~~

The lookup takes a candidate of each port into its request register and decides both ports' requests as a pair in
the next cycle. Between the request queue and the request register each port has a two-entry skid in the hub, and
every request passes through it. The queue pops its head whenever the skid's second entry is free, and the candidate
is the skid's first entry. Requests keep their order, and a request reaches the decision two cycles after its
capture when nothing waits ahead of it. The decision reads the slot table, the park table's free entries and the refill queue's
room as they stand at the start of its cycle, and writes them at its end. For each port, the outcome follows from the
treelet ``t`` of the request.

The request register also holds the tag compare of every slot and the pinned check. A claim is written into the
table one cycle after its decision, and in that cycle the decision sees the claimed slot as filling. So a head is
compared against tags that miss up to two claims (the one decided in its cycle and the one being written), and for
those slots the register takes the compare of the request's treelet with the claimer's treelet instead. A request
held by a stall is corrected the same way in every cycle, and its pinned check is made again. Slot states and counts
are read only by the decision, so the match is the one a single-cycle lookup would see. Lookups stop for the cycle
after ``P`` is applied, so that the pinned check and the hold limit see the new value. A port's request register
takes the next request in the cycle in which its decision hits or parks, so each port still looks up one request a
cycle.

.. list-table::
   :header-rows: 1

   * - Treelet
     - Slot state
     - Outcome
   * - pinned (``t < P``)
     - resident
     - Hit, take a reference, go to issue
   * - pinned
     - filling
     - Park, take a reference
   * - pinned
     - invalid
     - Claim slot ``t``, set it filling, queue its refill, park
   * - managed, tag matches
     - resident
     - Hit
   * - managed, tag matches
     - filling
     - Park
   * - managed, no match
     -
     - Claim a victim, set its tag and filling, queue its refill, park

A pinned slot is invalid after ``APPLY`` until ``PRELOAD`` fills it. A request that reaches it then is served as a
managed miss would be, in the pinned treelet's own slot, so the parked ray drains and a later ``PRELOAD`` can quiesce.

A port's lookup stalls, and its request stays in the request register, when one of these holds:

- the hit needs the port's hit buffer, whose two entries are full;
- the request would park and the port's half of the park table is full (an entry freed by an issue is reused from
  the next cycle);
- the request needs a refill and the refill queue has no room;
- the request needs a victim and none exists;
- the lookup would break the hold limit below;
- the port needs a claim in a cycle in which the other port claims another treelet;
- a quiescing command has stopped lookups.

A stall holds only its own port. Woken and replayed reads do not pass through the lookup, so they still drain.

The pair rules settle the cases where both ports' requests meet. Port 0's outcome is applied first, and port 1's
lookup sees it in the same cycle, except that the claim turn below can give the cycle's claim to port 1.

- Both miss the same new treelet. Port 0 claims one slot and queues one refill, whatever the turn, and both rays
  park on it.
- Both can claim, for different new treelets. The lookup makes one claim a cycle, and a registered turn decides
  which port claims. The other port stalls, and the turn passes to it, so it claims first at the next such meeting.
  The turn is port 0's after a core reset. In the cycle after the claim the victim register still holds the
  claimed victim, which is no longer eligible, so the waiting port stalls again for want of a victim. It claims in
  the cycle after, if a victim and refill room are there.
- Each port parks in its own half of the park table, so the two parks of one cycle never compete for an entry.
  Port 1 needs one free entry in its own half, not two in a shared table.

A request that waits behind an earlier request of its port in the lookup waits as long as that request stalls. So
the hit latency given in section Pipeline and latency holds for a request when no earlier request of its port is
still in the lookup. The pair rules add one case of this. When both ports miss different new treelets in one cycle,
the port without the turn stalls for two cycles, and a hit right behind its miss reaches its ``tuP_rsp_valid`` two
cycles later than the stated latency. A probe on the lookup showed the two stalled decisions in the bench's pairs
run, before the turn was added.

The turn bounds the wait of a miss while the other port keeps claiming. Claims are limited by the refill queue's
room, which frees once for each treelet started, and by the victim, which is missing in the cycle after each claim.
At each meeting in which both ports could take the freed room or the victim, the turn gives it to the port that
lost the last meeting, so a miss waits behind at most one claim of the other port. Counted from the cycle in which
a request is accepted while no earlier request of its port waits for its lookup, at most five other treelets start
(offer their first line request on ``miss_valid``) before its own: the four that the refill queue can hold by then
and one more of the other port. This holds while the waiting port has a free entry in its half of the park table
and is below its hold limit, and while no command is taken and no preload is fetched. The bench's pairs run checks
the bound with each port streaming, and the turn order in seven meetings after two core resets.

Victim rule
~~~~~~~~~~~

A victim is a managed slot that is invalid or resident and has both counts at zero. In the cycle of the claim the
other port's lookup must also take no reference on it (hit or park). A filling slot is never a victim. The choice is
made in this order:

- invalid slots first, lowest number first;
- then resident slots in turn, starting from the slot after the one that the last managed claim took and wrapping
  from slot 31 to the lowest managed slot;
- when the other port's lookup hits the slot so chosen, the claiming port takes the highest-numbered eligible
  resident slot instead, if that is another one.

The choice is made a cycle ahead from the registered flags. When the chosen slot is claimed or takes a reference,
the choice of the next cycle is usually the same slot, now not eligible, so that cycle has no victim and the choice
moves on in the cycle after.

As long as no resident slot is passed over, the turn order is the order of allocation, and the oldest claim goes
first. The two orders differ once a slot is passed over because it holds a reference. That slot then waits until
the turn comes round again, although it is now the oldest claim. We keep the turn order, because a
least-recently-allocated choice needs an age order of the 32 slots (496 flops and a 32-way select of the oldest
slot in the cycle ahead), and the protocol is safe with any eligible victim.

A lookup that stalls does not protect the slot that it would hit. Otherwise a port held at its hold limit would retry
a hit on the one slot that it leaves free in every cycle, and the other port could never claim it.

Hold limit
~~~~~~~~~~

A port may hold references on at most ``M - 1`` managed slots. Any lookup (hit, park or claim) that would give the
port a reference on one more managed slot while it already holds ``M - 1`` stalls that port only. Pinned slots do not
count.

The limit covers hits as well as claims, because a hit keeps a reference as long as a claim does (a response held in
the foot register, another dropped to replay). So a port whose ``rsp_ready`` is held low keeps at least one managed
slot free of its references. The other port holds references only on slots that its own traffic can drain, so that
slot becomes a victim for it within its own traffic's time. ``P`` is at most 30 so that ``M - 1`` is at least 1 and
each port can use a managed slot.

Park and wake
~~~~~~~~~~~~~

A park entry holds the ray's slot, local node, tag and octant. Waking is a standing condition: an entry whose slot
reads resident may issue in any cycle. A slot reads resident from the cycle after its last write command issues. So
a ray that parks in the cycle in which that write issues still finds the slot resident a cycle later and issues.
Woken rays issue without a second lookup.

The park decision, its entry and the issue take reach the park table late in the cycle. The table registers them
as they come and applies them in the next cycle. A parked entry counts as held from that cycle, and its data is
written at the end of it and read from the register until then, so a ray parked in the cycle before its treelet's
completion is still woken. Each half's room and woken candidate are exact in the cycle that reads them:

- The room follows from two registered counts (at least one and at least two free entries) and two registered bits
  for the change that the park and the take made to the count. A park without a take lowers it, and a take
  without a park raises it. These bits drive nothing else, so the decision reads the room two gates after flops.
- The candidate is the lowest woken entry. Its choices with and without the present candidate are both registered,
  and the registered take selects between them, so a taken entry is never offered again.

Issue
~~~~~

Each port offers at most one read a cycle to issue, chosen in this order:

#. the oldest entry of its replay queue;
#. the woken candidate of its park half, the lowest woken entry;
#. the hit from its lookup.

A woken entry cannot be passed over for long, because a port's woken entries are all released within one treelet's
completion and a treelet takes at least 160 fill cycles. Per bank, a fill write goes first, and the two ports then
take turns when their reads fall on the same bank. One turn serves all four banks and passes at every meeting. A
port's issue pauses while its foot register holds a response and its ``rsp_ready`` is low.

Refill and fill
~~~~~~~~~~~~~~~

A claim, managed or pinned, puts its slot and treelet in the refill queue, a first-in first-out list in the order of
the claims. A claim needs room in the queue, or its port stalls. A ``PRELOAD`` does not use the queue. It starts a
preload counter over slots 0 to ``P - 1``. The refill controller starts a treelet when fewer than two are outstanding,
taking from the counter and the queue in turn when both wait, the counter first. The turn is kept from one ``PRELOAD``
to the next, and a core reset gives it to the counter. A treelet is outstanding from its start to its last beat, and
the next one starts only after the last line request of the one before has transferred. The controller sends the
treelet's 20 line requests in order, from the ``NODE_BASE`` applied when the refill was queued. A treelet's lines
carry out of the low five address bits at most once, so the high part's increment is registered a cycle ahead and
``miss_ready`` selects only between registered addresses.

The fill steer counts the beats of the oldest outstanding treelet. Beat ``k`` (0 to 159) is word ``k mod 5`` of local
node ``k div 5``, so it goes to bank ``(k div 5) mod 4`` at row ``{slot, (k div 5)[4:2]}``. Words 0 to 3 wait in the
bank's node buffer, and word 4 writes all five macros of the row in one cycle. The fill steer reserves that bank at
issue one cycle ahead, so that no read command is captured by the bank at the same edge as a word-4 beat.

The slot becomes resident, and its park entries are woken, in the cycle after the write command of beat 159 has
issued. Banks take their commands in order, so a woken read always sees the new data. A resident slot that is
chosen as a victim is overwritten only through this same path, and only while no ray references it.

Replay
~~~~~~

When a response reaches a foot register that still holds an unaccepted response, it is dropped and its read goes to
that port's replay queue with its reference. The replay queue re-issues it ahead of woken and new reads. Response
order at a port is therefore free, and the tag names the ray.

Quiescing commands
~~~~~~~~~~~~~~~~~~

``APPLY``, ``PRELOAD`` and ``FLUSH`` are quiescing commands. When the core takes one, it stops both lookups. Requests
already accepted stay in the port queues, while parked, woken, replayed and issued reads drain. The command proceeds
once every count of every slot is zero and the refill queue and the outstanding refills are empty.

- ``APPLY`` invalidates every slot, then applies the enable, ``P`` and ``NODE_BASE`` values that travelled with the
  command.
- ``FLUSH`` invalidates the managed slots.
- ``PRELOAD`` sets pinned slots 0 to ``P - 1`` filling and starts the preload counter, so they are fetched in
  order. ``BUSY`` clears when the last of them is resident.

Lookups resume after each of these steps. A quiesce waits on the TUs. While a command waits, both lookups are
stopped, so a port whose ``rsp_ready`` is held low with responses pending holds the command and, with it, the other
port. We accept this, and software issues a command only while both TUs take responses. The values applied, the
visible order and ``BUSY`` are given in the Interface note, section Commands.

The command sequence sits in the head, and the stop is needed at the start of the hub's decision. The head
therefore sends the next cycle's stop (a command taken, or the quiesce going on without its step, or ``P`` applied
in this cycle), and the lookup registers it beside the decision, so lookups stop in the same cycles as they would
from the head's own state.

Protocol models
~~~~~~~~~~~~~~~

The slot protocol (claims, counts, park, wake, refill, replay and the quiescing commands) is checked in Murphi by a
message model and a cycle model of the hub, described in the note Slot protocol models. That note lists the
properties that they check, the sizes at which they run (two managed slots), what they leave out and the faults that
they find. The rules that they settle are the ones written in this section. The models stall a claim while two
treelets are outstanding, which is the queue-room stall above with a queue of no entries.

Miss and fill interface
-----------------------

The rules that the L1 must follow are in the Interface note, section Miss and fill ports. The store relies on three of
them:

- Lines come back in the order they were requested, with eight beats each and no tag, so the fill steer needs only a
  beat counter.
- The store bounds the lines outstanding and takes a beat only while one is owed, so the L1 needs no flow control
  of its own on the fill port.
- The L1's side of both ports is in the ``rst_n`` domain. On a core reset the store forgets every outstanding line,
  so the L1 must drop every line that it still owes. Otherwise the first beats after the reset would fill the next
  treelet with old data.

Within a beat, byte ``16j + b`` of line ``j``'s data sits in ``fill_data[8b +: 8]``, so a node's words reach the
macros in the byte order in which software writes them.

APB and the command path
------------------------

``ID``, ``CTRL``, ``PINNED`` and ``NODE_BASE`` live in the ``pclk`` domain and answer without wait states. The core
registers are reached through a four-phase request and acknowledge handshake with held data:

#. The ``pclk`` side loads the held data (the access, its address, its write data and the staged ``CTRL``, ``PINNED``
   and ``NODE_BASE``) and raises the request at the same edge.
#. The request crosses a two-flop ``sync_cell`` into ``clk``. The core then captures the held data into its staging
   registers.
#. The core checks and carries out the access and raises the acknowledge with its response (read data and error).
#. The acknowledge crosses a ``sync_cell`` into ``pclk``. The ``pclk`` side finishes the access with ``PREADY`` and
   drops the request, and the core drops the acknowledge when it sees that.

The held data is stable from the edge at which the request rises until the acknowledge returns, so it crosses
without synchronizers. The core captures it at least two ``clk`` edges after the request's first synchronizer sample,
and its paths are constrained with a datapath-only maximum delay of one ``clk`` period, so it has settled at the
capture. The response data crosses back the same way.

A command travels with the staged values of its moment, so a later write of ``PINNED`` cannot change an ``APPLY`` in
progress. The ``COMMAND`` write finishes when the core has taken the command, and ``BUSY`` follows the command to its
end.

A ``presetn`` alone can clear the held data and the request in the ``pclk`` cycle before the core captures the held
data, while the request is still in the core's synchronizer. So the core applies what it captured only if its
synchronized copy of ``presetn`` stays inactive for the synchronizer's full latency plus one cycle (three ``clk``
cycles) after the capture. Otherwise it discards the staging registers and sends no acknowledge. A command is then
applied whole or not at all, and never as a mixture of old and new values.

Resets
------

Each domain has its own ``rst_sync``: asynchronous assertion, release after two flops of its own clock. In mode
``shift`` the synchronizer output follows the pin, so scan controls reset. Each domain also keeps a synchronized copy
of the other domain's reset, which clears its side of the handshake.

The handshake outputs are gated by an asynchronously asserted reset, so that no transfer is accepted between the
assertion and the next clock edge. The core reset has a one-flop copy for this at each edge, one for the traversal
ports on the south edge and one for the fill and miss ports on the north edge. Each copy is asserted with the core
synchronizer and released one cycle after it, together with the spine's first reset station, so no handshake
output depends on a wire from the far end of the spine.

A core reset (``rst_n``) alone does this:

- It clears every valid bit, slot state, count, queue and table of the spine and the partitions. The partitions
  receive a synchronous ``rst_n`` through the spine's reset pipeline, one registered station after the ``rst_sync``,
  which clears their command, fill and output valid bits. Data registers have no reset.
- It returns the applied configuration to its reset values and forgets every outstanding line.
- In the ``pclk`` domain, the copy of ``rst_n`` clears the request and makes every access to a core register finish
  with ``PSLVERR``. The APB registers keep their values.
- ``tuP_req_ready`` stays low until the reset station has released, so no command reaches a partition in reset.
  It is high from ``clk`` edge 4 after the release (two synchronizer flops, the station and the ready register), as
  the Interface note gives.

An APB reset (``presetn``) alone clears the ``pclk`` side, its held data and the request, and abandons an access in
progress. In the core, the copy of ``presetn`` clears the acknowledge and discards staged data under the rule above.
The applied configuration, the tables and the traffic are untouched, and a command already taken runs to its end.

The minimum length of each reset comes from the synchronizers and pipelines that it must clear while it is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - What must be cleared while it is asserted
     - Cycles
     - Time
   * - ``rst_n``
     - Its copy in ``pclk`` (two flops plus one cycle of phase)
     - 3 ``pclk``
     - 15 ns
   * - ``rst_n``
     - The ``pclk`` side's acknowledge synchronizer, drained while the request is held clear
     - 2 ``pclk``
     - 10 ns
   * - ``rst_n``
     - The reset pipeline, so that the spine and the partitions are in reset together (the station, the partitions'
       registers and one cycle of phase)
     - 3 ``clk``
     - 2.8 ns
   * - ``presetn``
     - Its copy in ``clk`` and the staging check window
     - 6 ``clk``
     - 5.7 ns
   * - ``presetn``
     - The ``pclk`` side's acknowledge synchronizer, drained after the core clears the acknowledge
     - 2 ``pclk``
     - 10 ns

The pipeline runs in parallel with the ``pclk`` copy, so ``rst_n`` needs 25 ns and ``presetn`` about 16 ns. We set
the minimum at 40 ns (8 ``pclk`` cycles, 43 ``clk`` cycles) for both resets. That leaves three ``pclk`` cycles of
margin over the longer need, for the unknown phase of an asynchronous pulse against both clocks.

Sizes
-----

Park table
~~~~~~~~~~

The park table has ``PARK_ENTRIES`` = 56 entries, split evenly between the ports. Its size sets performance, not
correctness: a full half stalls only its own port's lookups, and parked rays still drain. A half should hold a port's
whole in-flight window while its misses are fetched, so that its hits on other treelets go on. A TU's short-stack
loop is sized around the ten-cycle limit, and we assume that a TU keeps about ten more rays in its own box-test and
stack stages, which is about 20 rays a port. Twenty-four entries a half would hold that with a margin of four.

An entry holds a valid bit, the slot (5 bits), the local node (5), the tag (8) and the octant (3), which is 22 flops,
so the table is about 1,230 flops plus its wake and allocation logic. Any size from 32 to 56 entries is accepted
after trial synthesis, and the size is set to come nearest to the planned 89,000 cells in all. The first synthesis
(runs bank-00 and top-00, with 48 entries) gave 5,243 cells for the partition and 29,141 for the top's own logic,
50,113 in all with four copies. That is far below the plan, because the partition's logic needs far less than the
18,000 cells it was planned at, so we take the largest size, 56 entries (28 a port). We neither pad the design nor
cut its function to meet the planned count.

Replay queue
~~~~~~~~~~~~

Each port has an 8-entry replay queue, sized from the window of reads that can still arrive after a port's output
stalls. A read issued at E2 passes four registers before the foot (the issue register, the command register, the
macro output and the partition output register). The pause is decided from the registered stall and costs one more
cycle. The queue keeps room for three spare stages after issue, which gives 4 + 1 + 3 = 8, although only one remains
within the latency limit since the lookup and the skid took one each. Issue from new and woken reads resumes only when the queue is
empty, so the queue and the reads in flight together never exceed that window.

Reference counts
~~~~~~~~~~~~~~~~

One port can hold on one slot at most a full half of the park table (28 entries at the upper size), the replay window
(8) and the request, lookup, issue and foot registers (4), which is 40 references. Each count is 6 bits wide (at most 63),
which gives 384 flops for the 32 slots and both ports.

Refill queue
~~~~~~~~~~~~

The refill queue has four entries of slot and treelet (24 bits each). Two treelets outstanding keep the fill port
busy, since the L1 returns the second one's lines while the first one's are written. Four queued claims behind them
let each port queue two more misses before it stalls. A deeper queue would only park more rays, because each queued
treelet waits at least 160 fill cycles for every treelet ahead of it.

Request queue
~~~~~~~~~~~~~

Each port's request queue has four entries, so that ``tuP_req_ready`` can be driven from a register with one request
of slack and the queue still covers the foot-to-hub distance if a stage is added on that path. The skid in the hub
adds two entries. Two are the fewest with which the queue pops from a flop and a port still moves one request a
cycle, since a skid entry is taken only at the end of a cycle in which the decision hits or parks. Ready counts only
the queue's own entries.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ee12ca9 (the retimed hub, an eight-cycle hit). A later change needs a reason from a
report, a review or a failing test. At that commit synthesis gives 5,243 cells for the partition and 36,875 for the
top's own logic (run top-53), 57,847 in all with four copies, against the 89,000 of the plan.

With the partition at its 54% outline of 84.24 x 187.92 um, the spine of 64.8 um, the 10.8 um channel, the 23.76 um
foot and the 19.44 um head, the die comes to 240.192 x 429.84 um (103,244 um2). We hold that area as the goal. The
die built today is 253.152 x 460.08 um (116,470 um2), since the partition keeps its routable outline. The goal was
first set with a spine of 50.112 um (225.504 x 429.84 um), and the spine was widened after detailed routing showed
that the response wires do not route in it (see Spine below).

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition holds five macros of 16.72 x 84 um, which is 7,022 um2, and about 2,500 um2 of standard cells (about
18,000 cells). At 54% utilization that needs 17,630 um2. A 2:1 rectangle of that area is about 94 x 188 um, with its
long side on the spine. Utilization at 94 x 188 um is 53.9%.

At RTL freeze (see RTL freeze below) the partition's routed cells take 1,171 um2 (run bank-22), so with the macros
it needs 8,193 um2, and 54% gives a core of about 15,200 um2. The outline that follows is 84.24 x 187.92 um, with
the long side on the spine. It keeps the 17 um band between the macro rows and drops the 8 um bands along the north
and south edges, and its global route overflows 2,209 times over the north-east and south-east macros (run
bank-23). The built partition therefore keeps 90.72 x 203.04 um at 46.4% until a macro arrangement routes at 54%,
and 84.24 x 187.92 um is the goal.

The partition routes M1 to M5. Its supply straps are on M5 and are its supply pins. The west copies (``u_bank0``,
``u_bank2``) are placed in R0 and the east copies (``u_bank1``, ``u_bank3``) in MY, so the east pair is the same
abstract mirrored about Y.

The macros stay in R0 or MY so that their pin edge, 267 signal pins on M4 along an 84 um side, stays vertical. M4 is
horizontal and the macro's M4 obstruction covers its body, so a pin is reached only by an M4 wire from the open side.
Every pin edge faces an open channel of about 12 um or the logic area, and two macros may face each other across one
channel. We start with two rows of macros (three and two) and a band between them that runs east to the
spine-facing edge and carries the read data, the fill data and the addresses. The decoder sits in the band and the
east part, the output register at the south end of the spine-facing edge, and the fill buffer words beside their
macros. Placement may change this where congestion or timing calls for it.

All partition pins (about 970) are on the spine-facing edge, on M4. At every second M4 track they take about
94 um of the 188 um edge. They are grouped by interface: the response pins at the south end, the command pins in the
middle beside the clock pin, and the fill pins at the north end. In every copy the response pins then face the foot.

Die
~~~

The die is 253.152 x 460.08 um with the built partition of 90.72 x 203.04 um. Across, it holds two partitions,
the spine (64.8 um) and 3.456 um of edge on each side. Down, it holds two partitions, the channel between them
(10.8 um), the foot strip (23.76 um) and the head strip (19.44 um). With the goal outline of 84.24 x 187.92 um the
same arrangement gives the die of 240.192 x 429.84 um in section RTL freeze.

The plain channel between the north and south partitions is 10.8 um, within the 12 um limit. It holds the launch
buffers of the north banks' response bits that leave the spine for the M7 corridors over the south partitions,
right below the north partitions' response pins.

Spine
~~~~~

The spine is 64.8 um wide and runs north to south between the partition columns. It holds the hub, the
repeaters of its buses and the north-south buses themselves on M3, M5 and M7. Across 64.8 um these layers give about
4,150 raw tracks (about 1,800 on M3, 1,350 on M5 and 1,010 on M7). The plan's 50 um gave 3,210, which global routing
fitted without overflow, but the detailed router then left 141,537 markers, every one in the spine beside the
partitions' response pins (run top-57). Each copy brings its 789 response wires into the spine within 76 um of
its edge, so the width at those pins, not the track count along the spine, decides. The fill bus (128 bits) runs from the head down the
spine, and the command buses fan out from the hub to the four partitions' command pins.

The north banks' responses (2 x 776 bits) run south to the foot. The 240 node bits of each north partition whose
pins lie nearest the channel (the south 24 um of its response pins) leave the spine in the channel and run on M7
over the spine side of the south partition below, in a corridor 28 um wide that the grid keeps free of via stacks.
A launch buffer in the channel and a landing buffer in the foot strip stand on one vertical line for each bit, so
the straight path of about 210 um over the partition is the only short one. The columns avoid the M9 straps,
whose stacks reach the rails in the channel and the foot, and spread over 16 rows at each end. Both buffers and
the net between them are fixed and kept out of timing repair, which would otherwise put repeaters back into the
spine. The other 1,072 north bits, the fill bus and the command buses run in the spine. Top signals route to M7,
and M8 and M9 carry power only.

Routing plan
~~~~~~~~~~~~

The global route of top-61 shows where the detailed router fails. Its first pass left about 35 markers a micron
of spine where M3 was filled to 69% of its tracks, and 220 to 260 where M3 was filled to 93 to 96% and M2 to 63
to 75%. M5 was at 65% at most and M7 at 38%, because the global router takes the lowest free layer. We therefore
derate M3 to 65% and M2 to 75% in global routing, so that traffic that no longer fits there climbs to M5 and M7
instead of packing M3. The partitions block M1 to M5, so the derate acts on the spine, the channels, the head and
the foot. The figures are wires across each band, read from the global route's guides, against raw tracks across
the spine's 64.8 um. The supply stacks take about 0.3 um of each vertical layer every 10.8 um, which is about 3% of
the tracks.

.. list-table::
   :header-rows: 1

   * - Band (y, um)
     - Content
     - Layer
     - Tracks
     - top-61
     - Plan
   * - 40 to 120
     - Response select, south partitions' response pins, north responses passing
     - M3
     - 1,800
     - 1,733 (96%)
     - 1,170 (65%) at most
   * -
     -
     - M5
     - 1,350
     - 899 (67%)
     - 1,010 (75%) at most
   * -
     -
     - M7
     - 1,013
     - 152 (15%)
     - 760 (75%) at most
   * - 160 to 280
     - Hub, channel, north partitions' response pins from y 239
     - M3
     - 1,800
     - 1,670 (93%)
     - 1,170 (65%) at most
   * -
     -
     - M5
     - 1,350
     - 876 (65%)
     - 1,010 (75%) at most
   * -
     -
     - M7
     - 1,013
     - 388 (38%)
     - 760 (75%) at most

In the 40 to 120 band the vertical wires of top-61 add up to 2,784. The corridor bits made 396 of them, and their
landed wires climb back from the foot strip to select gates at y 45 to 80, so the relief there is about 250 to
300 wires, which leaves about 2,500 against the 2,940 that the plan allows. The foot band (y 0 to 40) gains about
200 landed wires. In the hub's band the vertical wires add up to 2,934 against 2,940, since the corridor bits
still run in the spine from their pins down to the channel inside that band. The band therefore has no spare
and is judged by its use at global route and by the router's markers there. So the hub's cells stand between
the top of the south partitions' response pins and the channel (y 99.9 to 226.8 um), and none stands in the band
where the north partitions' response pins enter the spine (y 239 to 314 um). With the hub there, the spine's M3
use between y 160 and 280 um at global route fell from 67% to 54%, and the router's second pass left 2,393 markers
there against 9,080, and 31 between y 238 and 320 um (runs top-64 and top-65). The H-tree's branches run on M6 and
M7 inside the spine and are among the wires counted. M5 and M7 are not derated, so the plan's bounds on them are
read from the use report of each global route rather than enforced by it.

Each corridor carries 240 wires on M7 over about 22 um of columns clear of the straps (about 340 tracks, 70%).
The launch buffers' inputs enter the channel from the spine's edge on M2, M4 and M6.

The corridor wire is about 210 um of M7 from a BUFx8 in LVT. At the platform's 12.5 ohm and 0.147 fF a micron
that is 2.6 kohm and 31 fF, about 35 ps of wire delay. With the driver's own output slew the slew at the landing
buffer is about 130 ps at SS. The path lies inside the E5 to E6 stage, whose top share is the period less the
partition's 570 ps output delay, the same as for every other response bit (see the note Partition budgets).

The extracted wires carry more than this estimate. In the final SPEF of run top-88 the span of bit 801 (launch and
landing 212.8 um apart) carries 56.5 fF and 4.6 kohm in all, 3.9 kohm of it in its one long M7 segment, so the
kit's extraction rules give at least 18 ohm a micron where the platform's figure is 12.5. Its landing's slew is
538.9 ps at SS in the sign-off of top-90. In top-95 165 landings are over the 320 ps limit, the worst at 543.3 ps
(listed as open).

Response wiring at the foot
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port's 4:1 select and its response register stand together at the spine's south end, between the south
partitions' response pins. The north banks' responses come down inside the spine, and the south banks' enter it
from both sides. Each response bit then leaves the select as one wire, from its register to its pin.

We first put the registers and their load selects beside their pins. The synthesized select reads a term of
``tuP_rsp_ready`` in three of its four gates, so each bit pulled three or four wires into the strip along the
south edge, and 6,818 nets had to cross the foot's top edge against 6,054 tracks (run top-12). With select and
register together the same cuts use less than half of their tracks, and global routing ends without overflow
(run top-23). The foot stays 23.76 um tall. The count by cut and layer is in
the run record of the response funnel.

The gates that drive the node pins (an inverter behind each register's inverted output) keep two free sites on
each side. Without them the west port's inverters packed against the spine's edge at the top of the foot strip,
where the node wires leave the spine under the partition, and 22 of the router's last 31 markers stayed there (run
top-70). Placed freely instead, the inverters went to their pins, and the far node bits lost about 50 ps at global
route, since each register then drove its whole wire through small repeaters (first trial of run top-71).

Traversal pins
~~~~~~~~~~~~~~

The requirement places the traversal ports on the south edge at the spine foot. The two ports have 1,630 pins. With
one pin every 0.192 um on each of M5 and M7 (every fourth M5 track and every third M7 track, leaving tracks for the
registers' access and the foot's own wiring), they need about 160 um of the south edge, and the spine is 64.8 um wide.
So port 0 is packed west of the spine axis and port 1 east of it, as close to the spine as the tracks allow. No pin
stands within 0.25 um of an M9 strap's centre, where the supply stacks rise from the edge rows and leave a pin's
wire no way into the die (run top-65). The ports therefore sit across the spine's foot and about 50 um to each side
of it, not within its width. The
``tuP_rsp_ready`` and ``tuP_rsp_valid`` pins sit next to the axis, under the response registers, and the tag and
node bits spread outward from them.

Timing budgets
--------------

The core period is 943 ps at SS (0.63 V, 100 C), with 30 ps setup and 8 ps hold uncertainty and 5% OCV. Hold is also
closed at FF. The budgets below count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Outside
     - Inside after uncertainty
     - Planned inside, after derates
   * - Traversal request and response
     - 943 ps
     - 613 ps
     - 300 ps
     - 250 ps
   * - Fill and miss
     - 943 ps
     - 425 ps
     - 488 ps
     - about 440 ps
   * - APB
     - 5 ns
     - 2.5 ns
     - 2.47 ns
     - about 2.4 ns

The late derate on the data and the early derate on the capturing register's clock take 15 to 50 ps, depending on
the path's length and the clock's insertion. We therefore plan the inside of a traversal path at 250 ps. Every
traversal input is captured in a flop next to its pin and every traversal output is driven from a flop next to its
pin.

The hardest path is ``tuP_rsp_ready``, which must reach the load select of the 776-bit response register within
250 ps. Its fanout tree is built in LVT or SLVT, with a select in front of each flop rather than a clock gate enable,
whose setup would fall one subtree earlier. Synthesis forms the hold select from the inverted port in an OA21 behind
a buffer and an inverter, three gates and 83 ps in run top-73, so the placement stage rebuilds it as one NOR2 of
the port and of a NOR2 of the register side. Each bit then took the select through a NAND2 and an OA21 before its
flop, 79 ps of the worst ready path in the sign-off of run top-76b. The placement stage rebuilds each such pair as
one AOI22 that reads the select in both polarities, with an inverter of its own on the new value, off the ready
path; the tree carries both polarities, a buffer and an inverter side by side at each leaf. In trial top-80a this
took the select path at the tree stage from +2.9 to +22.6 ps, and the worst ready path then ran through the port's
other branch, into the taken flags. The partition's port budgets are written from placed paths and kept with the
partition constraints.

After detailed routing, every cell on a path that ends within 10 ps of its setup limit at SS takes the SLVT master
of its own size, where the hold slack at FF at each of its pins is at least 12 ps. The three flavors of a cell
differ only in their implants, so the routed wires stay. The SLVT share must stay within the 35% of the
requirements (24.9% after the swap in trial top-74s2).

Clock plan
----------

``clk`` enters on the north edge at the spine. A trunk on M7 brings it to the hub, where a scripted H-tree on M6 and
M7 drives one tap at each partition's clock pin. The pin sits at the middle of the spine-facing edge, so the four taps
are mirror images about the hub. The spine's own registers are clocked from the same root and balanced to the tap
arrival plus the partition's internal insertion, so that a spine station and a partition register see the same
arrival. ``pclk`` has its own small tree at the head.

The registers that capture from ``tuP_rsp_ready`` (the response registers with their valid, stall and taken
flags, about 1,630) have a tap of their own, balanced 30 ps later than the rest of the spine. The same registers
drive the node outputs, so their ready paths and their output paths share the two port budgets, and the later
clock moves time from the outputs to the ready paths. In run top-70 the ready paths missed by 86 ps while the far
node bits met. Run top-71 clocked them 60 ps later: sign-off then read the ready paths at -25.0 ps and the node
outputs at -47.5 ps, but the registers stood up to 55.7 ps after the mean arrival, where sign-off allows 5% of the
period (47.2 ps), and the latest spine register came 121.3 ps after the earliest partition register at SS, over
the 100 ps skew limit. Both limits bound the offset, so it is 30 ps, which by top-71's figures balances the two
paths at about -36 ps each (an estimate). At global route of trial top-72 it left the ready paths at -41.8 ps and the
node outputs at -8.7 ps. In the sign-off of run top-73 the port skew passed and the skew of the clock plan was
96.6 ps at SS, while the ready paths missed by 57.0 ps and the node outputs by 27.5 ps. The release run (top-74)
read 96.8 ps, -64.9 ps and -26.0 ps. Hold into these registers from the rest of the spine loses
the same amount at SS and less at FF, and is repaired like any other hold path.

Of these registers, the taken flags of both ports (``taken_select``, 64 registers) end the ready input's longest
branch, an input buffer, a BUFx2, two wire buffers and two AND4 gates. In the sign-off of run top-85 that path met
by 0.1 ps at SS and flat timing missed it by 8.1 ps, while every path out of the flags had 101 ps to spare. The flags
therefore have a tap of their own, 20 ps after the response registers (50 ps after the spine's target).

A few more spine registers are clocked off the common target on purpose (useful skew), each where sign-off of run
top-71 showed a wide slack on one side of the register and a miss on the other:

.. list-table::
   :header-rows: 1

   * - Registers
     - Offset
     - Top-71 at SS: slack at D, worst path out
   * - ``u_park_table`` take_last (2)
     - 40 ps early
     - +147 ps; -51.8 ps into the lookup's second-word clock gate
   * - ``u_fill_steer`` bank_fill_row (7)
     - 40 ps early
     - +750 ps; -37.4 ps into the park table's fill data
   * - ``u_park_table`` keep_data and rest_data (84)
     - 30 ps late
     - -37.4 ps; +718 ps
   * - ``u_refill_ctrl`` outstanding_slot (10) and line_high (27)
     - 30 ps late
     - -29.9 ps from ``fill_valid``, -4.7 ps from ``miss_ready``; +743 ps
   * - ``u_lookup`` equal (64) and new_entry (42)
     - 30 ps late
     - -19.2 and -4.9 ps; +715 ps
   * - ``u_treelet_table`` at_limit, near_limit, zero0, zero1 (68)
     - 30 ps late
     - -17.2 ps; +342 ps
   * - ``u_port_in0/1`` entry_valid (8)
     - 30 ps late
     - -14.8 ps from ``tu1_req_valid``; +717 ps
   * - ``u_lookup`` second-word clock gates (2) and their 42 registers
     - 30 ps late
     - gate enable -51.8 ps; registers +97 ps at D, +714 ps out

The offsets stay inside the skew limit: the earliest partition register stands about 42 ps before the spine's
target, so the early groups do not lower the minimum, and the late groups end level with the response registers.
Each group is brought to its target by a chain of delay buffers in front of its tap; a chain step is 25 to 35 ps, so
the last buffer of each chain takes whichever of six buffer masters brings the group's mean nearest its target
(within 3 ps at the tree of run top-73, against up to 12 ps off without it in trial top-73a).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Tap arrival spread
     - 15 ps
   * - Insertion delay to any flop
     - 595 ps
   * - Skew, flat across both levels
     - 100 ps

A clock gate with at most 24 registers has no tree of its own: it moves to the centre of its registers, takes the
SLVT master of twice the drive and drives one BUFx12 beside it, which drives the registers. In the tap report of
run top-76b the latest registers stood behind the lookup's second-word gate, an ICGx1 that drove a tree of three
buffers to 21 registers: 28 ps in the gate and 63 ps below it, which put the skew at 104.6 ps at SS. The gated
branches as a whole came 20 to 78 ps after the free hub group on extraction, while the placement estimate that
balances them had put them within 8 ps of it. Run top-80 let each such gate drive its registers directly as an
ICGx5: the skew fell to 89.5 ps at SS, but 593 register clock pins missed the 60 ps slew limit at TT (up to
90.9 ps), because placement had left the gates about 40 um from their registers. With the gate moved and the
buffer beside it (run top-85) the clock slew met the limit (48.1 ps at TT).

A gate with 25 to 48 registers drives them the same way through two BUFx12, one at the centre of each half of its
registers, split along their longer spread. In run top-85 such gates still had trees, and the 40 registers of the
core control's command gate came latest in the tap report (492.3 ps at SS, skew 113.0 ps): an ICGx1 with a 92.7 ps
clock slew at its input, then two levels of buffers. Only the two fill gates (128 registers each) keep a tree.

The tree builder puts a tree's root buffer at the centre of its registers. For the select's trees that is the spine
axis among both ports' select multiplexers, where the router's last markers of runs top-80 and top-85 lay against
the root's nets (in top-85 an M2 short). Each root buffer of a select tree therefore stands beside its tap buffer.

After routing, the swap stage trims the tree on extracted wires by VT swaps of its buffers, which keep their
footprint and wires. The taken flags' delay chain takes SLVT masters until the flags stand at most 20 ps after the
response group, and while the tap report's skew at SS is over 95 ps the buffer that drives the latest register takes
its SLVT master (run top-95: 100.1 to 95.3 ps).

Hold between spine stations and mirrored partitions depends on the tap arrivals. It is closed on every
partition-to-spine path at both corners with 5% OCV, and hold buffers stay under 10% of cell area.

The port budgets count from the mean clock arrival at the port registers, so the TUs' and the L1's clocks must be
balanced to that arrival. As an integration requirement, the clock at the TUs' and the L1's own port flops must
arrive at the store's measured mean arrival within a tolerance. Both figures are pending the clock tree run. They
are taken from its tap report and given in the integration notes, where the Interface note's integration rules point.

Power plan
----------

Each partition has an M1 and M2 rail grid and M5 straps. The top has M8 and M9 straps with stacked vias down to the
partition straps and to the spine's grid, with feed points over the macro rows at 25 um or closer. A stack from a
partition's M5 strap to an M8 strap has at most five cuts in its column, so that its M6 landing, on a horizontal
layer, stays under M6's 0.64 um limit on height (rule M6.W.2; fourteen cuts made it 1.536 um in run top-65).

The M8 straps over the partitions stand every 5.4 um per supply, so that each M5 strap is fed every 5.4 um along
the macro rows; at 10.8 um (run top-69) the five-cut stacks carried a partition's current through half as many
crossings. The M9 straps stand every 10.8 um, alternately VDD and VSS, placed so that the spine's axis lies
half-way between two of them, 5.4 um from each: the response select of both traversal ports packs at the axis, and
a strap 1.08 um beside it (run top-69) left the router's markers beside its stack column.

The static drop limit is 3% per rail at TT. The partition and the top share it, since their drops add: 0.5% inside a
partition and 2.5% at the top. The top carries the larger share because the macro current enters through the top
grid. Each macro is counted at 3 mW on top of its Liberty power, about 6 mW each and about 30 mW over a partition's
five macros, an estimate.

The first top IR estimate (run ir-01, on the placed top-23 with its grid, at TT) feeds every M9 strap over the four
macro rows, 21 um apart, and counts each partition at its own sign-off power (33.9 mW). The spine's cells see at most
2.42% on VDD and 1.61% on VSS, against the top's 2.5%. At the partitions' own supply terminals the solver reads 7.37%
and 4.85%, because it puts each partition's whole current on one node a supply pin. That figure is not yet
separated from the real drop at the pins, and all of these are estimates.

Test
----

The design is fully scanned with clock gating. Every flop is a scan flop (``SDFHx1``, whose output is inverted),
chains are stitched by location within one clock domain, and every clock gate takes ``scan_en`` on its test enable.
Shift runs in mode ``shift`` at 100 MHz. Chains hold at most 1,000 flops, and there are 16 of them.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops (estimate)
     - Chains
   * - Each partition
     - about 1,500 (output register 789, node buffer 512, fill and command registers 172)
     - 2
   * - Spine core
     - about 5,400 (response registers 1,554, treelet table 1,216, park table 1,056, queues 624, head and control)
     - 7
   * - ``pclk`` domain
     - about 190 (APB registers, held data, handshake and synchronizers)
     - 1

Seven core chains leave room for about 1,600 more flops, which the spare pipeline stages would need. The chain
numbering at the pins is in the Interface note, section Clocks and resets. The flop counts are checked against the
synthesized netlist, and the chains are stitched after placement.
