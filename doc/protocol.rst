Slot protocol models
====================

The hub keeps 32 treelet slots. Each slot has a state (invalid, filling,
resident), a tag and a reference count for each port. Rays that miss park on a
slot, a refill loads it, and the rays are woken when it reads resident. A
response that meets a full foot register is dropped to the replay queue and
keeps its reference. The hazard of the design is a refill of a slot that a
woken, issued or replayed ray still reads.

We checked this protocol with two Murphi models before the hub RTL is written.
Both are run by rumur through ``make model``. They live in ``model/murphi/``.

Message model
-------------

``slot_messages.m`` treats every unit as an independent agent. Any enabled step
can follow any other, so it explores every order in which requests, lookups,
issues, responses, refill writes, completions and commands can meet. A refill
write or a completion that finds its slot in a state that does not expect it is
an error.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - ports
     - 2, one ray each
   * - slots
     - 3 (slot 0 pinned while P is 1, P is 0 or 1)
   * - treelets
     - 4 (treelet 0 pinned while P is 1)
   * - park entries
     - 1 a port
   * - refills outstanding
     - 2
   * - commands
     - preload, flush, change of P together with ``NODE_BASE``

A request enters the port queue and its lookup either hits, parks on a filling
slot, claims a victim, refills an invalid pinned slot or stalls. Issue,
arrival at the foot, drop to replay and the taking of a response are separate
steps. A refill is written in one step and its completion reaches the table in
a later step. A change of ``NODE_BASE`` leaves every slot holding stale data.

Cycle model
-----------

``hub_cycle.m`` has one rule, the clock edge. Its inputs are the request of
each port, both ``rsp_ready`` values, the victim each port's lookup would pick
and whether the L1 delivers a write this cycle. Every table is read at the
start of the cycle and written at its end, as the RTL will do.

.. list-table::
   :header-rows: 1

   * - stage
     - model
   * - request queue
     - one entry a port, registered ``req_ready``
   * - lookup request
     - one register a port with the tag compare of every slot, corrected for the claims of each cycle
   * - lookup decision
     - both ports as a pair, treelet table with tag match, victim choice, reference limit
   * - slot flags
     - victim candidate, zero and limit flags, registered from the state at the end of each cycle
   * - park table
     - one entry a port, halves split by port, room flag registered from the state at the end of each cycle
   * - issue
     - one read a port a cycle, replay first, then the registered woken candidate, then the issue register
   * - bank pipeline
     - one stage
   * - foot
     - one response register a port, drop to replay while it is held
   * - refill controller
     - two treelets outstanding, two writes a treelet, slot resident from the cycle after the last write

Port 0 has two rays and port 1 has one. The model has two managed slots
(M = 2, the case P = 30) and three treelets, which is the smallest size at
which two new treelets compete for one victim.

Properties
----------

Both models check the same properties.

- Ownership. A victim has both counts at zero when it is claimed, and no refill
  write reaches a slot while any ray holds a read on it (issue register, bank
  pipeline, foot or replay).
- Data. Every ray that holds a read finds its slot resident and holding its own
  treelet, and every response taken carries the ray's treelet.
- Order. A read, woken or not, is issued only after the last write of its
  treelet.
- Table. The counts equal the references that the rays hold, a treelet has at
  most one valid slot, a parked ray waits on a valid slot tagged with its
  treelet, and (cycle model) every filling slot has a refill queued.
- Deadlock. rumur's stuttering check: no reachable state in which every step
  leaves the state unchanged.
- Progress. Two liveness properties, each requiring that from every reachable
  state a state is reachable in which the property holds. Port 1 can always
  drain every ray it has. While port 0's ``rsp_ready`` is free, every ray of
  both ports can drain and every command can end.

The start state chooses port 0's output mode. It is free, held low for ever
from the reset, or held low for ever from a point that the checker chooses.
So port 1's progress is checked with port 0 stalled from any reachable state.

Results
-------

The runs were made by ``make model`` with four threads, after
``rumur --threads 4`` and ``cc -O2 -mcx16``, each under ``timeout 300``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - seconds
     - result
   * - ``slot_messages.m``
     - 873,560
     - 2,592,677
     - 40
     - no error found
   * - ``hub_cycle.m``
     - 76,881
     - 938,875
     - 76
     - no error found

The cycle model's few states are explored in about 20 seconds. Most of its
time is spent proving the two liveness properties. The cycle model also
checks, at every decision, that the registered match of each port equals a
tag compare against the table of that cycle, and that the registered victim,
zero and limit flags equal the ones that the table of that cycle gives. It
checks in the same way that each port's registered park room equals the free
entries of its half, and that each port's registered woken candidate is the
first woken ray of that cycle. The decision and issue read these registers,
and the checks show that they decide as the tables of the cycle would. The
registers are functions of the state, so they add no states.

What the models leave out
-------------------------

- Banks, bank conflicts and the fill's bank reservation. Issue never loses a
  cycle to a conflict in the cycle model.
- The bank pipeline is one stage instead of four, so fewer reads are in flight
  when a foot register fills.
- A refill is two writes (first and last) instead of 20 lines of eight beats.
  The L1 returns refills in request order and its timing is free.
- The request queue is one entry deep, and the skid between the queue and the
  request register is left out, since it only delays requests in order and
  holds no reference. The replay queue takes the lowest ray index first
  instead of the oldest, which gives the same set of states here.
- A reference is added to its count at the decision. The RTL adds it a cycle
  later and counts the pending bit in every flag that reads the count, which
  gives the same flags. The model's registered flags are formed from its
  counts at the end of the cycle, which the RTL forms from the next counts and
  the pending references.
- A claim is written into the table at the decision. The RTL writes it a
  cycle later, shows the slot as filling to the decision of that cycle and
  counts the claim against the refill queue's room, which gives the same
  decisions. The model's request register therefore needs only the
  correction for the claim of its own cycle, and the RTL's second correction,
  for the claim being written, is not in the model.
- The park table of the RTL registers each park, its entry and each issue
  take as they come and applies them to its entries a cycle later, with a
  parked ray's data read from its register until then. The model applies
  them at the decision. The RTL forms the room and the woken candidate from
  those registers, and they equal the values that the model checks, in the
  same way as the counts and their pending bits above.
- The lookup does not stop for the cycle after a change of ``P``, since the
  cycle model has no commands.
- The message model has one ray a port, so the reference limit has no work in
  it. The cycle model has no commands and no pinned slot. Both are covered by
  the other model.
- Only M = 2 is checked. A run of the cycle model with three managed slots
  and four treelets (same commands, ``timeout 300``) had explored about
  410,000 states when its time limit stopped it, so M = 3 is not checked.
- APB, the clock crossing, resets, the miss handshake and the value of
  ``NODE_BASE`` beyond making every slot stale.
- Progress is checked as "can always reach", so a starving arbiter is not
  found. Round robin between ports is left to the bench.

Decisions where the plan is silent
----------------------------------

- The park halves are split by port, so each port's lookup checks only its own
  half. The shared-table rule that port 1 parks only with two free entries is
  then not needed.
- Free park entries are counted at the start of the cycle. An entry freed by an
  issue is reused from the next cycle.
- A hit goes to the issue register of its port. The lookup of that port stalls
  while the register holds a hit that does not issue in the same cycle.
- A victim is never a filling slot. Among resident victims the models allow any
  choice, which covers the least-recently-allocated order.
- A lookup that needs a refill stalls its port while the refill controller
  holds two treelets.
- Preload affects the pinned slots, flush the managed slots, and a change of P
  or ``NODE_BASE`` every slot. A command applies only when no refill is
  outstanding at all, not only for the affected slots.
- While a command waits, both lookups stop. A port whose ``rsp_ready`` is held
  low therefore holds the command, and with it the other port. We accept this.
  Software issues commands only while both traversal units take responses, and
  the models start commands only in the free output mode.

Rules settled by the models
---------------------------

The hub RTL must follow these rules. With all of them the committed models find
no error.

#. The lookup of both ports is one decision. Port 0's outcome is applied
   first and port 1 sees it in the same cycle. When both miss the same new
   treelet, port 0 claims one slot and port 1 parks on it. When they miss
   different new treelets, they take two different victims, or one of them
   stalls. The models always let port 0 claim first. The RTL's claim turn,
   which gives the claim to port 1 at every other such meeting, is not
   modelled. With the turn at port 1, port 0's claim stalls and port 1 claims
   with port 0's lookup taking nothing, which is a case the models reach with
   port 0 stalled for other reasons.
#. A slot is excluded from the victims of one port only when the other port's
   lookup takes a reference on it in the same cycle (hit or park). A lookup that
   stalls does not protect the slot it matched.
#. A victim is a managed slot that is not filling and whose two counts are
   zero. Invalid slots are taken before resident ones.
#. A park entry may issue in any cycle in which its slot reads resident. A
   slot reads resident from the cycle after its last write command issues.
#. A lookup whose pinned slot is invalid marks that slot filling with the
   pinned treelet, queues its refill and parks, exactly as for a managed
   claim. It needs a free park entry and a free refill entry, or its port
   stalls.
#. Reference limit. A lookup of a port that would take a reference (hit, park
   or claim) on a managed slot where that port's count is zero stalls that
   port, and only that port, when the port already holds references on
   M - 1 managed slots. References on pinned slots do not count. This replaces
   the limit on claims alone.
#. A quiescing command stops both lookups, waits until every affected slot has
   both counts at zero, no refill is outstanding and no completion is pending,
   then invalidates the affected entries and applies the change. Preload then
   marks the pinned slots filling and queues their refills.
#. Issue of a port pauses while its foot register holds a response and its
   ``rsp_ready`` is low. A response that reaches a held foot register goes to
   the replay queue with its reference. Replayed reads issue first, then woken
   rays, then the issue register.

Counterexamples
---------------

Each fault switch at the top of a model brings back an earlier fault of the
plan, or a reading of it that the models reject. ``make model-faults`` builds
every variant with its switch set and fails unless each one reports an error
within the time limit. All twelve did (run of ``make model model-faults``). The
traces below are shortened to the steps that matter. Cycles count from the
first request.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - case
     - switch and model
     - bench stimulus
     - error the model reports
   * - DR-1
     - ``UNPAIRED_LOOKUP``, cycle
     - After reset, both ports present a request for the same new treelet A in
       cycle 0. Both lookups run in cycle 1 with one victim.
     - Port 1 claims the slot that port 0 claimed in the same cycle
       (victim with references). The bench must see one refill of A and both
       responses correct. Repeat with two new treelets and one free slot.
   * - DR-2
     - ``EVENT_WAKE``, cycle
     - Port 0 misses treelet A in cycle 0 and parks. Port 1 requests A so that
       its lookup falls in the cycle in which A's last write issues.
     - Deadlock. Port 1's ray stays parked on a resident slot and is never
       answered. The bench sweeps port 1's request across every cycle around
       A's completion.
   * - DR-3
     - ``RESIDENT_ONLY_VICTIM``, both models
     - After reset (and again after a flush), both ports request the same new
       treelet in cycle 0.
     - Deadlock. No victim exists, both lookups stall for ever.
   * - DR-5
     - ``UNQUIESCED_COMMANDS``, message
     - With P = 1 and pinned slot 0 invalid, port 1 requests treelet 0 and
       parks while slot 0 fills. A change of P to 0 is written before the
       refill ends.
     - A parked ray waits on an invalidated slot, so its refill would land in
       a slot that is no longer filling. The bench issues each command with rays
       parked, woken, in flight and in replay, with backpressure.
   * - DR-6
     - ``M2_RULE_CLAIMS_ONLY``, cycle
     - M = 2. Port 0 holds ``rsp_ready`` low from reset. Port 1 misses A
       (slot 0), port 0 misses B (slot 1, a claim allowed at M - 2 = 0 held
       slots), then port 0 hits A after port 1's response is taken. Port 1
       then requests C.
     - Deadlock. Port 0 holds references on both managed slots, so port 1's
       miss on C finds no victim. Port 1 must answer C with port 0 stalled.
   * - pinned refill
     - ``PINNED_PARK_WITHOUT_REFILL``, message
     - P = 1 after reset or a change of ``NODE_BASE``, pinned slot 0 invalid.
       Port 0 requests node 0, port 1 requests node 0, then a preload is
       written.
     - A parked ray waits on an invalid slot. With that invariant removed,
       the run ends in deadlock. The preload waits for port 0's count and
       port 1 waits for the preload.
   * - victim guard
     - ``STALLED_LOOKUP_GUARDS_VICTIM``, cycle
     - M = 2, port 0's ``rsp_ready`` low from reset. Port 1 misses A, port 0
       misses B, port 1 takes A's response. Port 0 then requests A, which the
       reference limit stalls, and port 1 requests C.
     - Deadlock. Port 0's stalled lookup matches A and keeps it out of port 1's
       victims for ever.
   * - claim forwarding
     - ``UNFORWARDED_CLAIM``, cycle
     - Port 0 misses A and claims slot 0 while port 1's request for A enters
       the lookup's request register in the same cycle. Repeat with port 1's
       request held by a full park half.
     - The registered match of port 1 differs from the tag compare. Port 1
       would otherwise find no match and claim a second slot for A.
   * - stale flags
     - ``STALE_FLAGS``, cycle
     - After reset port 1 misses treelet A and claims slot 0. In the next
       cycle port 0 misses a new treelet B, with slot 0 as its victim. Repeat
       with a hit and a park in place of the claim.
     - The registered victim flag of slot 0 still shows it free, although it
       is filling and holds port 1's reference, since the flags were formed
       before the claim. Port 0 would claim it too and overwrite A.
   * - stale park room
     - ``STALE_PARK_ROOM``, cycle
     - Port 0 misses treelet A and parks, which fills its half of the park
       table. Its next request misses as well.
     - The registered park room of port 0 still shows a free entry in the
       next cycle, since it was formed before the park. The next miss would
       park in a full half and one park entry would be lost.
   * - stale woken candidate
     - ``STALE_WOKEN_CANDIDATE``, cycle
     - Port 0 misses treelet A and parks. A's refill completes, and the woken
       ray issues in the next cycle.
     - The registered woken candidate still names the ray that has just
       issued, since the take of that cycle was left out. The ray would be
       issued twice and its count released twice.

Each row becomes a testbench case that drives the stimulus in the order given
and checks that every ray is answered with its own treelet's node.
