Verification
============

We verify Grunion-BVH at its pins with one self-checking testbench, ``grunion_bvh_tb``. It was written from the
Interface note, the Specification and the note Slot protocol models, without reading the RTL. The RTL was read only to
find the cause of a failure or of a surviving mutant. The design stands once, as ``dut``, and the bank partition is
tested where it stands: the runs of the partition's sign-off are the same runs, with ``dut.u_bank0`` named as its
instance.

Testbench
---------

The bench plays every party around the store.

- Two traversal units. Each offers requests under the valid and ready rules, keeps the tags of its outstanding
  requests distinct, and drives ``rsp_ready`` always high, at random, held low, or in bursts of random length.
- The cluster L1. It takes line requests with ``miss_ready`` backpressure, returns eight beats a line in request
  order with any gaps, and can be held back to an exact beat count. It is in the ``rst_n`` domain, so it drops every
  owed line on a core reset.
- The APB master, in the ``presetn`` domain. It abandons an access when ``presetn`` is asserted.

The L1's memory image is a hash of the line address and the beat, so no image is stored. Each byte of a beat is zero,
all ones, a small value or random. That spread gives internal, leaf and empty children, ``imask`` values from 0 to
0xFF, and child and triangle bases close to 2^24, so that index sums wrap. Every run prints how many children of each
kind it checked. Bases are random 32-bit values, so line addresses wrap too.

For every response the bench rebuilds the five stored words of the node from the applied ``NODE_BASE`` and the node
index, then decodes them by the rules of the Interface note (planes ordered by octant, index by child kind) and
compares all 768 bits. While a command is in flight, a request may be answered from the old or the new base, as the
Interface note allows.

Checks
~~~~~~

These hold in every run. A run with any failed check ends with ``BENCH FAIL``.

- Every accepted request gets exactly one response on its own port, with its tag and the expected node. A response
  whose tag has no outstanding request is an error, and so is a request left unanswered when a run drains.
- ``tuP_rsp_valid`` and ``miss_valid`` stay high with a stable payload until they are taken.
- A request that the bench marks as timed is a resident hit with no bank conflict and the port's output free. It
  must drive ``tuP_rsp_valid`` high within the eight cycles of the Interface note.
- While ``rst_n`` is low, ``tuP_req_ready`` and ``fill_ready`` are low and ``tuP_rsp_valid`` and ``miss_valid``
  are low. While ``presetn`` is low, ``apb_pready`` is low. The first few cycles of the power-on reset are not
  judged, because a netlist's flops start from any value. After ``rst_n`` is released, both ``tuP_req_ready``
  rise within the bound of the Interface note.
- Line requests come as runs of 20 consecutive lines that start at ``NODE_BASE + 20t`` for the applied base. No more
  than 40 lines are owed, and ``fill_ready`` is low while none is owed.
- While ``ENABLE`` is applied as 0, both ``tuP_req_ready`` are low.
- A watchdog ends every run with ``BENCH FAIL``.

Runs
----

There are twelve runs. Each is selected by ``+test=NAME`` and seeded by ``+seed=N``, and the sign-off appends the
core clock period. ``pclk`` runs at 5 ns with a random phase, and every reset pulse is applied at a random phase of
both clocks.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20

   * - Run
     - What it drives and checks
     - Covers
   * - workload
     - ``P`` = 16, preloaded. Both ports offer a resident node every cycle, spread over the four banks, with
       ``rsp_ready`` high. After a warm-up, a window of 4,000 cycles gives ``FIGURE hit_nodes_per_cycle`` (responses
       over both ports a cycle), and neither port may get under 40% of them. A second window of 4,000 cycles adds a new
       treelet every 128 cycles, so that a fill streams at one beat a cycle, and gives
       ``FIGURE hit_nodes_per_cycle_fill``. The counters are checked at the end. This is the power workload.
     - DR-7, DR-8
   * - latency
     - ``P`` = 4, preloaded. Single requests and pairs on different banks, each with the pipeline empty. Prints
       ``FIGURE hit_latency_cycles``, the largest count from the accepting edge to the edge that drives
       ``tuP_rsp_valid`` high, and fails above the eight cycles of the Interface note.
     - latency
   * - misses
     - Cold misses with fill gaps of 30% and ``miss_ready`` high 60% of cycles. First 48 treelets spread over the
       whole 19-bit range in 32 managed slots, including treelets 0 and 0x7FFFF, then 12 treelets in five managed
       slots with pinned treelets that were never preloaded. Then the victim order. Thirty-two treelets claimed one
       at a time fill every managed slot and four new treelets follow, each with no reference held. The 28 newer
       claims must then hit, and the four oldest must be fetched again. Then the victim order past a held slot, and
       last the alternate victim: with ``P`` of 28, port 0 hits slot 28 in the cycle that port 1 claims, so port 1
       takes slot 31, slots 28 to 30 must then hit and slot 31's treelet must be fetched again.
       After 32 claims in turn, a new treelet is claimed while slot 0 holds an unanswered response, and a second one
       after its release. Slot 0 must still hit although it holds the oldest claim, slots 1 and 2 are taken, and
       slot 0 is taken only when 29 more claims have brought the turn round to it.
     - DR-3, eviction under pressure, victim order
   * - race
     - Four managed slots and then two, shared by both ports, with responses held off in bursts and at random. Woken
       rays wait to issue and drop to replay while their slots would be the next victims. Then 32 treelets in the 32
       managed slots, where no treelet may be fetched twice because none has to make room, first at random and then
       each treelet in turn requested by both ports every cycle. Each port, held off with a reference on one slot,
       must still claim a slot for a new treelet, since it is far below its limit of ``M - 1``. Then each port in
       turn offers 40 requests for one new treelet with ``P`` = 12, the L1 held and its ``rsp_ready`` low, so that a
       full half of the park table, then its replays and its hit buffer hold references on one slot. The other port
       meanwhile takes victims through all other managed slots. The treelet must be fetched once and every ray
       answered with its own node. Last, 40 treelets in the 32 slots with responses held on both ports.
     - the race, replay
   * - pairs
     - Both ports miss one new treelet in one cycle (fetched once), and two new treelets in one cycle, seven times
       after two core resets (each fetched once, the port with the turn first, port 0 at the first meeting after each
       reset). With ``P`` = 29 and the other two managed slots holding unanswered responses, both miss
       in one cycle with one victim, and at most one of their treelets may be fetched until the responses are taken.
       Then the lookup's forwarding of a claim. One port claims a new treelet, and the other port's request is
       accepted one, two or three cycles later for the same treelet (fetched once), or in the same cycle or one to
       three cycles later for a treelet that differs from it in one bit alone. That runs for each of the 19 bits, in
       both directions and from both ports, and each treelet must be fetched once. Every case starts with the
       refill path idle, so that no claim waits for room, and fails if the two requests are not accepted the
       intended number of cycles apart.
       Then a timed hit follows right behind a miss, on one port alone or on both ports missing one treelet in one
       cycle. Then, with the L1 held, both ports keep missing every cycle until the park table is full, with pairs
       of new treelets among them. Last, the claim turn: after a core reset one port offers 40 requests on 40 new
       treelets, and at cycle 30 the other port misses once with five more requests on the same treelet. At most
       five other treelets may start between that miss's acceptance and its own first line request, and every
       request is answered. This runs with each port streaming. On the lookup before the turn the same run found
       38 other treelets ahead of port 1's miss.
     - DR-1, claim forwarding, R5-1
   * - wake
     - The last beat of a treelet and a lookup of it are placed at every offset from 8 cycles before to 10 cycles
       after, with both ports near the centre. The offsets reached are printed. Then the fresh bypass in 112 cases.
       In each half of the park table, at every entry from 27 down to 0, a new ray parks in the last cycle before
       its treelet completes, with a hit right behind it. The rays below it in its half are parked on a treelet
       fetched later, so the new ray is the first woken entry. Each entry is driven once alone and once with a woken
       ray of the same port below it, held by the port's output and released so that it is taken in the cycle of
       completion. ``MISSES`` must count exactly the lookups placed to park, so every new ray parked and every hit
       behind it hit. Woken reads issue ahead of hits (Specification, section Issue), so the hit must be answered
       after nine cycles, one cycle behind the new ray, and with a take the new ray must be answered in the cycle
       after the woken ray below it. Otherwise the case was not built and the run fails. The rays of one port are
       checked as a set, since the Interface note leaves the order of woken, replayed and new requests free. Then the first miss after a core reset (offered during the reset),
       after ``FLUSH`` (a treelet resident before it must be fetched again), after ``APPLY`` and after an APB reset.
     - DR-2, DR-3, the fresh bypass
   * - resets
     - Three rounds from random traffic of random length. Each reset alone in mid-traffic and both together, all at
       40 ns. A request is offered during each core reset and taken after it, and a core register is accessed during
       it (``PSLVERR`` and read data 0). The first APB access after each reset reads ``STATUS``. Afterwards the
       applied configuration, the staged registers and the counters are checked. Then a core reset at six points of a
       refill (during the line requests, after 3, 27, 80, 150 and 159 beats), followed by refills whose data is
       checked. Last, a core reset of 40 ns at 60 offsets 1 ns apart from the start of an ``APPLY`` write of a new
       ``P`` and base, with requests on port 1. The write must finish, the core must leave reset with ``P`` = 0,
       ``NODE_BASE`` = 0 and enabled, and ``PINNED`` and ``NODE_BASE`` must keep the staged values. Whether each
       write finished with ``PSLVERR`` is printed. A core reset in each cycle of a read of bank 0 and after each
       reset a bank-0 request in the first cycle after the release, and the first ``STATUS`` read from the first
       ``pclk`` edge after it.
     - DR-4, resets, a core reset during a command transfer
   * - commands
     - Random traffic with ``rsp_ready`` in bursts, fill gaps and miss backpressure, with ten commands in turn:
       ``APPLY`` with a new ``P`` and base, ``PRELOAD``, ``FLUSH``, ``ENABLE`` applied as 0 and back, and a base change.
       Then a request for pinned treelet 3 after ``APPLY`` of ``P`` = 8 and before ``PRELOAD``, with the L1 held.
       ``PRELOAD`` must stay busy, then complete, fetching treelet 3 and then 0 to 7 in order. Later requests to the
       pinned treelets fetch nothing.
     - DR-5, R2-1
   * - stall
     - ``P`` = 30 and then 29. One port's ``rsp_ready`` is held low while it holds references on new treelets. The
       other port then misses five times, and each miss must be answered within 3,000 cycles. Both directions. Then
       ``P`` = 16 and 0, with one port's responses held off in bursts of up to 300 cycles while the other port's new
       treelets take victims in turn through all managed slots, so that every slot comes up as a victim while the
       held port reads it. Last, with ``P`` = 0 and 32 treelets claimed in slot order, port 1 holds references with
       ``rsp_ready`` low on six slots of one parity at a time (even slots, then odd slots, in three groups each)
       while port 0 claims until the victim turn has passed every held slot. ``HITS``, ``MISSES`` and the fetch log
       must show the references on the intended slots, and every held response must carry its own node.
     - DR-6, R2-2, R2-6, the ``M - 1`` case, port 1's count on one slot read in place of its neighbour's
   * - apb
     - Reset values of every register, read and write of the staged registers, ``PSLVERR`` for unlisted addresses
       (including unaligned ones), ``P`` above 30, bad command values, a command while ``BUSY`` and core registers
       during a core reset. Exact ``HITS``, ``MISSES`` and ``REFILLS`` after a known sequence, ``REPLAYS`` nonzero
       after hits behind a held response. ``ENABLE`` as 0, and an APB reset that keeps the applied configuration.
     - registers
   * - apb_reset
     - An ``APPLY`` with ``ENABLE``, ``P`` and the base each inverted against the applied values, with ``presetn``
       asserted for 40 ns at 192 offsets 0.25 ns apart, from 0.15 to 47.9 ns after the start of the ``COMMAND``
       write. The core must end with the old or the new values as a whole, never a mixture, and with the new ones
       when the write completed. A reset asserted within two ``clk`` periods of the edge that samples the setup
       phase must drop the command, since the core applies a capture only while its copy of ``presetn`` stays
       inactive for three cycles after it (Specification, APB and the command path). Requests run meanwhile on port
       1. The outcome at each offset is printed. After each reset the first access reads ``STATUS`` from the first
       ``pclk`` edge after the release, and the staged registers must read their reset values.
     - R2-5, the core's copy of ``presetn``
   * - protocol
     - The counterexamples of the note Slot protocol models, each in the order given there: DR-1 after a core reset
       and with one free slot, DR-2 on port 1 across the completion, DR-3 after a core reset and after ``FLUSH``,
       DR-5 with a change of ``P`` written over a parked ray, DR-6 and the victim guard with port 0 held from the
       reset, and the pinned refill followed by ``PRELOAD``.
     - counterexamples

Every run also counts the wait states of each APB access (cycles with ``PSEL`` and ``PENABLE`` high and ``PREADY``
low) and holds each class to the Interface note: 0 for registers marked APB, for unlisted addresses and for core
register accesses that are refused in the ``pclk`` domain (core in reset, read-only register, bad ``COMMAND``
value), and 4 for every access that crosses, ``COMMAND`` while ``BUSY`` included. Accesses cut by a reset, those
within three ``pclk`` cycles of a core reset's assertion and core register or unlisted accesses within eight cycles
of an APB reset's release are not judged. The resets run ends with a core register read at ``pclk`` edges 0 to 3
after the release of ``rst_n`` over 20 release phases, and the apb_reset run with APB register reads and writes at
edges 0 to 3 after the release of ``presetn`` over 8 phases, each held to the table of the first cycle of service.
The apb run fails if any class goes unjudged.

Every run ends with a drain: new requests stop, both ``rsp_ready`` go high, and every outstanding request must be
answered. Most runs then compare ``HITS + MISSES`` with the requests accepted since the last core reset and
``REFILLS`` with the treelets fetched.

Results
-------

The sign-off of run top-95 ran the twelve runs with the bench of commit 0ae28b9 on the RTL of commit 4177473 (the
claim turn): every run passed, in 9.2 s of simulation together, with ``hit_nodes_per_cycle`` 1.746,
``hit_nodes_per_cycle_fill`` 1.635 and ``hit_latency_cycles`` 8, lines 655 of 655 and branches 286 of 287, and the
mutant draws caught 27 of 30 and 20 of 20 (survivors 4, 20 and 23). The fill figure moved from 1.661 when the APB
master's drive moved off the clock edge, which changes the phase of the commands in the workload run, and the
resets run now finishes the cut ``APPLY`` write with ``PSLVERR`` at offsets 0 to 14 ns. The table below and the
mutant figures after it are those of the earlier results, which come from ``signoff run signoff/grunion_bvh.toml
--only lock,design,bench,coverage,mutants --out build/signoff/tb9_top -j 2`` with the bench of commit 1571437 on the
frozen RTL of commit ee12ca9. ``signoff run
signoff/bvh_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/tb9_bank -j 2`` runs the same
twelve runs for the partition, with all four copies tested through the top. Every run passed, and the twelve runs
took 18.0 s of simulation together at the top and 26.0 s for the partition, against the 40 s allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Result
     - Time
     - Figures
   * - workload
     - 1
     - pass
     - 0.63 s
     - ``hit_nodes_per_cycle`` 1.747, ``hit_nodes_per_cycle_fill`` 1.661, 1.765 on managed treelets
   * - latency
     - 2
     - pass
     - 0.14 s
     - ``hit_latency_cycles`` 8
   * - misses
     - 3
     - pass
     - 1.54 s
     -
   * - race
     - 4
     - pass
     - 1.44 s
     -
   * - pairs
     - 5
     - pass
     - 4.19 s
     -
   * - wake
     - 6
     - pass
     - 2.25 s
     - lookups placed from 8 cycles before to 10 after the last beat, 1,798 lookups parked in the 112 fresh
       bypass cases as placed
   * - resets
     - 7
     - pass
     - 2.68 s
     - core reset into an ``APPLY`` write: ``PSLVERR`` at offsets 0 to 18 ns, completed at 19 to 59 ns
   * - commands
     - 8
     - pass
     - 1.09 s
     -
   * - stall
     - 9
     - pass
     - 2.20 s
     -
   * - apb
     - 10
     - pass
     - 0.20 s
     -
   * - apb_reset
     - 11
     - pass
     - 1.35 s
     - command dropped at offsets 0 to 13 ns, applied at 14 to 47 ns
   * - protocol
     - 12
     - pass
     - 0.35 s
     -

The times are the simulator's wall times in the sign-off's logs, on a machine shared with other runs, and they vary
with its load. The stall run took 10.7 s in the partition's run (10.6 s of CPU time) and 2.20 s in the top's. Runs of
a build made by hand from the same sources took between 1.0 and 2.3 s, and once 9.6 s, always for the same 63 us of
simulated time.

The workload's figures meet the target of 1.5 nodes a cycle and match the 1.75 and 1.66 expected. Resident hits on
managed treelets give 1.765, with both ports served equally (1,765 responses each).

Faults found
~~~~~~~~~~~~

The first bench runs on the RTL failed in two runs, both on faults of the RTL against the Interface note. Both are
fixed in the RTL, and the runs now pass.

- misses. The refill controller formed ``20t`` in 23 bits, but ``20t`` needs 24 bits for treelets from 0x66667 up.
  Every such treelet was fetched from a line 2^23 below the right one, and its rays were answered with another
  treelet's data. At 474.5 ns (seed 3) the store requested line 0xE8DD851A for treelet 0x66E00 with ``NODE_BASE``
  0xE8DCED1A, where 0xE95D851A was due. Only the misses run spreads its treelets over the whole 19-bit range. The
  other runs keep theirs below 0x60000.
- resets. The first access to a core register after an APB reset alone finished with ``PSLVERR``, although the core
  was never in reset. The APB side's copy of the core reset was cleared by ``presetn`` and read "core in reset" for a
  few ``pclk`` cycles after the release. At 3457.6 ns (seed 7) a read of ``STATUS`` that ended 15.6 ns after
  ``presetn`` was released gave ``PSLVERR``, and the same happened in all three rounds of the run.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The same two sign-off runs give these results for coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Partition
     - Bar
   * - line coverage
     - 650 of 650 (100%)
     - 52 of 52 (100%)
     - 90%
   * - branch coverage
     - 283 of 284 (99.6%)
     - 26 of 26 (100%)
     - 90%
   * - mutants, all modules
     - 26 of 30 caught (86.7%)
     - 28 of 30 caught (93.3%)
     - 85%
   * - mutants, control logic
     - 20 of 20 caught (100%)
     - 17 of 20 caught (85%)
     - 70%

The branch not reached is the test mode arm of the reset synchronizer. The partition's survivors change only its
response valid bit, its output register between responses or the spare metadata bit 19, none of which the spine
reads.

In the control draw of the top, one mutant was proved to change no output and was replaced. It drops the core reset
from the clear of the handshake's core side, which is cleared in a core reset all the same, since the core's copy of
``presetn`` is reset with the core.

The fresh bypass survivor of the earlier draw, bit 14 of port 0's fresh flags stuck at 0 in the data of the park
table's second choice, is now caught by the wake run. With it, the candidate offered after a take in the cycle of
completion carries entry 14's old data merged into the new ray's, and the run fails on that ray's response at entry
14 of port 0 (the node differs from the one requested). We also ran the wake run on four bad copies of the park table,
each with one fresh flag cut in another place. Two cut it in the first choice's data at entry 14 of port 0, once where
the bypass register is selected and once where the stale entry is left out. One cuts it where the second choice
selects the bypass register at entry 5 of port 1, and one in the wake of entry 20 of port 1. Each copy failed the run.

The full sign-off run on the routed top of top-65 (``signoff run signoff/grunion_bvh.toml -D
top_dir=build/top65 -j 3``, commit 23c2fb4) catches 26 of 30 in the draw over all modules and meets its bar (26):
it set mutant 18 (the bank's read valid in reset) aside by rule and redrew it, and the four survivors are mutants
4, 11, 20 and 23 below. Its control draw catches 20 of 20. The earlier full run on top-61 (commit 921e15c) caught
25 of 30, with mutant 18 among its five survivors. The full run on top-69 (``-D top_dir=build/top69 -j 14``, commit
b2ac92a's layout) catches 26 of 30 again with the same four survivors; in that run mutant 17 (an SRAM address bit
inverted at a macro pin) was set aside by rule, and mutant 18 was proved equivalent rather than set aside. Its
control draw catches 20 of 20.

Whether mutant 18 is set aside depends on the proof finishing within the command's minute. A clean clone of commit
4bdab85 ran ``make ci`` (four cores) beside a detailed route on twelve threads, and its draw of the top caught 25 of
30 with mutant 18 among the survivors, so that CI step failed; on an idle machine the same draw caught 26 of 30
(clean clones of db8b010 and d375019). This is a weakness of the check's margin, not of the bench.

Each survivor changes a value that no output reads in any state that the design can reach, so no test at the pins
can catch it. The reasons follow, with the exact change of each mutant.

- Mutant 20, ``resident[3]`` stuck at 1 in ``eligible & resident`` (``resident_eligible``, slot table). The
  resident turn reads that term only when no eligible slot is invalid, and an eligible slot 3 is then resident
  anyway. The alternate victim (the highest-numbered eligible resident slot) changes only while slot 3 is invalid
  and eligible, and the first victim is then an invalid slot. The alternate is used only when the other port's
  lookup hits the first victim, and an invalid slot is never hit, since a slot leaves the invalid state only by a
  claim, and no slot is invalidated while its refill is outstanding. The victim order therefore stays the same at
  ``miss_line``.
- Mutant 11, ``issue_select[2]`` stuck at 1 in the OR of port 0's issue select, in the count of reads owed to port
  0. The mutant counts port 0's issue register as full in every cycle. The room check (at most seven owed) is read
  only for woken and new reads, and those issue only with the replay queue empty. Then at most four reads are past
  the issue register (the command register, the macro read, the partition output register and the cycle after the
  foot, in which a drop is on its way to the replay queue) and one is in it, so the count is at most five with or without the mutant. The check can never stall an issue, so it
  decides no output.
- Mutant 23, bit 5 of port 1's count on slot 12 never set on the way up. It changes the count only on a step from
  31 to 32, so it needs 32 references of one port on one slot. The Specification, section Reference counts, gives
  40 (a park half of 28, the replay window of 8 and four registers), but these hold the same rays and are never
  full together on one slot. A slot is claimed only with both counts at zero, and while it fills every lookup on it
  parks, so a port's count is at most the 28 entries of its half. Once the slot is resident, new references come
  only from hits into the two-entry hit buffer, and the buffer issues only when the port has no woken ray and an
  empty replay queue. So while any woken ray of the slot waits the count is at most 28 + 2 = 30, and once they
  have all issued it is at most the eight reads of the window after issue plus the two of the hit buffer. The hold
  limit and ``P`` of at most 30 bound the slots that a port holds, not the references on one slot. So 30 holds, 32
  is never reached, and the 6-bit counts of the Specification keep their margin.
- Mutant 4, the second stage of the acknowledge synchronizer on the ``pclk`` side never reset. In an APB reset it
  still loads the first stage, which is cleared at once, so it differs only from the assertion of ``presetn`` to
  the next ``pclk`` edge. In that time ``apb_pready`` is gated by the reset, and at that edge every register of the
  ``pclk`` side takes its synchronous reset. The only register that it can still change is the held access, which
  the next access loads again before it raises its request. After the release it agrees with the RTL.
  The sign-off's proof log still shows this mutant reaching an output, because its model of the spread leaves
  ``test_mode`` free. In test mode the synchronizer's reset follows the ``presetn`` pin, so a pulse with no ``pclk``
  edge in it clears the first stage and leaves the second one set, which is shorter than the 40 ns that every reset
  must last. A model check made by hand outside the sign-off (SymbiYosys, ``abc pdr``) compares the ``pclk`` side,
  the handshake and both reset synchronizers with the same logic holding mutant 4, under any inputs, resets and
  order of clock edges, from a start of zeros. It proves that every output of that logic stays the same with
  ``test_mode`` at 0. With ``test_mode`` free it finds ``apb_pready`` differing, and with an acknowledge
  synchronizer of one stage in place of the mutant it fails with ``test_mode`` at 0 as well. Its files are not kept in
  the repository, so it is not repeated by any target.
- Mutant 18, bank 0's read valid set instead of cleared in a core reset. It opens the clock gates of the
  partition's output register, which then loads the decode of the macro's output, and it raises the partition's
  response valid for one cycle after the release. The spine never reads that valid, and the foot takes a
  partition's output only for a read that it issued itself, which reloads the register first.

We checked these reasons in simulation with builds made by hand from the same sources, outside the sign-off. One
build holds the RTL and a copy with one mutant side by side, drives both from the bench and compares every output
except ``scan_out`` at each falling edge of both clocks. It flagged a copy with another ``ID`` value at the first
read of ``ID``. In all twelve runs, with the checks below, none of the five mutants changed an output. Inside, each
mutant but mutant 23 did change its own signal, and the change went no further: the alternate victim of mutant 20 in
ten runs, port 0's count of owed reads of mutant 11 in all twelve, the synchronized acknowledge of mutant 4 at 53
falling edges of the apb_reset run and bank 0's read valid of mutant 18 in every core reset after power-on. Port 1's
count on slot 12 never took the step of mutant 23. A build that read the counters inside gave at most 30 references
of one port on one slot (slot 12 in the race run), and at most five reads owed while the replay queue was empty,
with the room check never low.

The bench now also drives the cases of the Specification that lie nearest to these mutants, although they cannot
catch them.

- misses. The alternate victim. With ``P`` = 28 and slots 28 to 31 claimed in turn, port 0 hits slot 28, whose turn
  it is, in the cycle in which port 1 claims a new treelet. Port 1 must take slot 31, the highest-numbered
  eligible resident slot (Specification, section Victim rule), so the treelets of slots 28 to 30 must then hit
  and that of slot 31 must be fetched again. The run fails if the two requests are not accepted in one cycle.
- resets. A core reset in each cycle of a read of bank 0, from 1 to 10 cycles after its acceptance, and after each
  of these resets and of the 60 resets across an ``APPLY`` write, a request for bank 0 offered in the first cycle
  after the release. It must be accepted at edge 5, or at edge 6 when the release falls close to an edge (Interface
  note, section Clocks and resets), and answered with its node. After each of the 60 resets the first APB access
  starts at the first ``pclk`` edge after the release and reads ``STATUS``, which must give 0x1, or ``PSLVERR``
  and 0 while the core is still in reset.
- apb_reset. After each of the 48 APB resets across the ``COMMAND`` write, the first access starts at the first
  ``pclk`` edge after the release and reads ``STATUS``. The core was not reset, so it must finish without
  ``PSLVERR``, enabled and with the old or the new ``P``.

Each check that the bench adds was run once on a bad input and failed there.

- The count of parked lookups in the fresh bypass failed on a copy of the bench that offers each new ray one cycle
  earlier, so that the hit behind it parks too (1,906 lookups parked where 1,798 were placed).
- The victim order past a held slot failed on a copy of the bench without the held response. The treelet of slot 0
  was then evicted by the first new treelet and fetched again.
- The core reset during an ``APPLY`` write failed on a copy of the RTL in which the ``pclk`` side keeps its request
  through the core reset. The core then took the command after the reset (``STATUS`` 0x00000003, busy) and
  fetched lines from the new base.
- The victim order without a passed-over slot failed on a copy of the slot table that takes the newest resident slot,
  and the full park half hung the race run at its next ``APPLY`` on a copy whose counts wrap at eight.
- The alternate victim failed on a copy of the slot table whose alternate is the lowest eligible resident slot
  after the victim. Port 1 then took slot 29, and the treelets of slots 29 and 30 were fetched again.
- The first request after a core reset failed on a copy of the RTL that holds port 0's request ready and valid
  low for five more cycles after the reset (accepted at edge 9).
- The first ``STATUS`` read after a core reset failed on a copy of the RTL that returns the register's data with
  ``PSLVERR`` (0x00000001 with ``PSLVERR``).
- The first ``STATUS`` read after an APB reset failed on a copy of the RTL without the wait for the settled copy of
  the core reset, the fault found earlier (``PSLVERR`` at every offset).

What is not covered
-------------------

- Fairness between the ports is checked only over the workload window (40% at least), not cycle by cycle.
- A write to a read-only register (``ID``, ``STATUS``) is not checked for ``PSLVERR``, because the Interface note
  does not say what it returns.
- ``PARK_ENTRIES`` is not visible at the pins, so the nearly full park table is reached by keeping both ports missing
  until they stall, not at an exact count.
- The park table order and the refill queue order are free at the pins and not checked, except that the treelet
  of the port with the claim turn is fetched first when both ports miss new treelets in one cycle. The turn order
  is checked only in meetings with an empty refill queue and free slots. Meetings with one victim left, or in the
  forwarding rounds, pass the turn too, and the bench neither follows the turn there nor checks their order.
- The claim turn's bound (at most five other treelets ahead of a miss while the other port streams) is met
  exactly, with five, when port 0 streams. The order of claims is read from the order of the first line requests,
  which follows it because the refill queue keeps claims in order.
- The victim order past a held slot is checked for one slot, held by port 0 through one claim, and the alternate
  victim once, for slot 28 hit by port 0 in the cycle of port 1's claim. Several slots passed over in one turn are
  not driven on purpose.
- A hit right behind the waiting port's miss is not timed when both ports miss two different new treelets in one
  cycle. The
  Interface note gives that hit two cycles more than the hit latency, and the bench does not hold it to that figure.
- The first edges after each reset are checked only against the bounds of the Interface note (``tuP_req_ready``
  within 8 cycles of the core reset's release). A copy of the bench measured ``tuP_req_ready`` high from the fourth
  rising edge of ``clk`` after the release, and an APB access started at the first ``pclk`` edge after the release
  of ``presetn`` answered with one wait state.
- Scan shift, ``test_mode`` and four-state behaviour after reset are left to their own scripts.
- The bench's APB master drove its outputs at the ``pclk`` edge from a task that the edge woke, and Verilator let
  the slave's flops see them at that same edge, so every access had one wait state more than the Interface note
  gives until the master was moved 0.1 ns after the edge. Figures measured before that change at the APB port
  were off by one edge.
- The resets run fails with seed 10 ("tu0_req_ready high during core reset") with this bench and with the bench
  before the wait-state checks: its 1 ns core-reset sweep over the ``APPLY`` write can assert ``rst_n`` exactly on
  a ``clk`` edge, where the bench's monitor races with the design. The sign-off's seed 7 does not reach that case.
  Seeds 100 to 119 of all twelve runs pass.
- A core register read at ``pclk`` edge 1 after an APB reset's release took 7 wait states (195 reads), as the
  Interface note gives (Clocks and resets). The bench records it without judging it.
- A core reset is swept over an ``APPLY`` write only, not over ``PRELOAD`` or ``FLUSH`` writes. Whether the cut
  write finishes with ``PSLVERR`` is printed and not judged, because the Interface note fixes only the state that
  the reset leaves.
- The pins show when each ray of a fresh bypass case is answered, not which register of the park table offered
  it. A copy of the bench that read the park table inside showed all 112 cases as planned on the RTL of commit
  ee12ca9. The new ray was offered from the bypass register at every entry of both halves, as the first choice in
  the 56 cases alone and as the choice after a take in the cycle of completion in the other 56. Copies of the bench
  that release the held port one cycle earlier or later miss the second form, and each fails the run on the
  timing of the answers.

Checks outside the sign-off
---------------------------

Six scripts of our own judge the targets that ``signoff`` does not measure. Each reads the database or netlist named
on its command line, prints its figures with the specification's limit, and exits non-zero on a miss. A missing file,
an unread section or a line it cannot parse also fails it. ``make bank-checks``, ``make top-checks``, ``make
scan-shift`` and ``make four-state`` run them, and ``make checks-test`` runs each once on a current database and once
on a bad input from ``tests/cases``, which it must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30

   * - Check
     - What it reads and counts
     - Limit
   * - ``check_utilization.py``
     - A placed or routed database. Standard cells (taps counted, fillers not) and macros over the core area. At the
       top, the spine's own cells over the area of its rows.
     - 54% for the partition, met within 3 points. The top has no figure.
   * - ``check_vt_share.py``
     - A synthesized or final netlist, or a database. SLVT cells over all standard cells, with taps, fillers, end
       caps and macros left out. Submodules count once for every instance.
     - 35% at most, at synthesis and after routing.
   * - ``check_hold_buffers.py``
     - A database, and the logs of the stages that repaired hold. Buffers named ``holdN``, which is how
       ``repair_timing -hold`` names them, over the cell area. The database may hold fewer than the logs
       inserted, never more, and none at all only when the logs inserted none. The top's stages count the cells
       that each hold repair added in a line of their own, with how many carry the ``holdN`` name, and a repair
       whose added cells do not all carry it fails the check; a log without that line, as the partition's are,
       is read for RSZ-0032. In run top-76 the RSZ-0032 line of the clock tree stage said 1,114 where the stage
       had added 2,746 cells, 2,745 of them named ``holdN`` (its databases before and after hold repair,
       counted), so that line is not a count of the buffers at the top.
     - Under 10% of the cell area.
   * - ``check_channels.py``
     - The top's database. Gaps between partitions in one column, the gap from each partition's spine-facing edge
       to the spine's rows on every row beside it, partition orientations, partition pins on the spine-facing edge,
       traversal pins on the south edge (port 0 west of the spine axis) and the rest on the north edge.
     - Plain channels of 12 um at most.
   * - ``scan_shift.py``
     - Final netlists, the top's first. Each chain is traced from ``scan_in[i]`` through buffers, inverters, the SI
       and QN pins of its flops and the partitions' own chains to ``scan_out[i]``. It is then loaded and unloaded
       in Icarus at 100 MHz with ``scan_en`` and ``test_mode`` high, and every unloaded bit is compared with the
       loaded one, inverted when the chain has an odd count of inversions.
     - 1,000 flops a chain, every scan flop on a chain.
   * - ``four_state.v``
     - The RTL with ``sim/fakeram_256x128.v``, run by ``four_state.sh``. Every register starts unknown, and both
       resets are held for their 40 ns minimum. The valid, ready and APB handshake outputs are sampled on both edges
       of both clocks for 300 ``clk`` cycles after the release.
     - No sample X or Z.

The scan shift simulation uses the kit's Verilog models of the R flavor for every cell, since the kit models no
other flavor and the flavors share one function. Each SDFHx1 drives its chain from QN, so a chain of n flops with no
other inverter has parity n mod 2. The four-state run holds every input idle and every ready input low, so that a
register left unknown by reset keeps its value. It does not drive traffic and does not run on a netlist.

Results
~~~~~~~

The figures below come from the commands of ``mk/checks.mk`` on the routed partition of run bank-13, the placed top
of run top-12 and the RTL of commit 0c07b5f. The hold buffer figure of the partition was taken with the clock tree
log and the console output of its global route stage, since that stage's own log is not in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18

   * - Check and level
     - Figure
     - Result
   * - Utilization, partition
     - 46.3% (cells 1,257 um2, macros 7,022 um2, core 17,877 um2)
     - miss
   * - Utilization, top
     - 76.2% with the partitions, the spine's own 25.0% of its rows
     - figures only
   * - SLVT, partition
     - 13.0% synthesized (684 of 5,243), 10.9% routed (878 of 8,071)
     - met
   * - SLVT, top
     - 26.7% synthesized (8,536 of 31,925), 19.5% placed (10,164 of 52,174)
     - met, not yet routed
   * - Hold buffers, partition
     - 5.8% (917 buffers, 66.8 of 1,147.8 um2, 918 inserted by the logs)
     - met
   * - Hold buffers, top
     - none, since hold is not repaired at placement
     - not yet measured
   * - Channels and pin sides, top
     - 10.8 um between north and south partitions, 2.05 um from each partition to the spine's rows, 969 of 969
       pins on the spine-facing edge of every copy, 1,913 of 1,913 top pins on their edge
     - met
   * - Scan shift, partition
     - two chains of 749 and 748 flops (1,497 in all), 757 and 758 bits unloaded as loaded
     - met
   * - Scan shift, top
     - no final netlist yet
     - not run
   * - Four-state
     - 706 samples of 8 outputs, none unknown
     - met

On the top's placed netlist, written from the database of run top-12, the trace passes chains 0 to 7 through the
four partitions and finds chains 8 to 15 of the spine and the ``pclk`` domain not yet stitched, with 6,130 scan flops
on no chain. The shift itself was not simulated there.

In the make of run top-80 (``make -k signoff``), on the final databases of both levels, every own check passed but
the partition's utilization (46.4%): the SLVT share, the top's hold buffers (2,699 cells counted by the logs, 2,542
at the clock tree and 157 at global route, and 2,699 in the database, 2.5% of the cell area), channels and pin
sides, scan shift of both levels (sixteen chains at the top, every bit unloaded as loaded), four-state (706 samples,
none unknown), the tap report at SS and FF and flat timing (flat-14).

In the make of run top-88 (the swap stage on, from top-86's routed database), two own checks fail: the partition's
utilization, as before, and flat timing (flat-18), which misses setup at SS by 1.3 ps on ``tu0_rsp_ready`` to
``u_rsp_port0/rsp_valid``, a path through the hold buffer ``hold1422`` (34 ps) that sign-off reads as met; flat
timing counts the port budget from the mean arrival over the registers of both levels, which lay 8.2 ps later
than sign-off's reference register on the ready path of top-85. The tap report passes at SS (95.4 ps of skew) and FF (68.2 ps). The SLVT share
(19.7% at the top), the hold buffers (2,496 counted by the logs, 2,377 at the clock tree and 119 at global route,
and 2,496 in the database, 2.3% of the cell area), channels and pin sides, scan shift and four-state pass. In top-85
and top-86 the tap report failed at SS (113.0 and 102.2 ps), and flat timing missed by 8.1 ps (flat-15) and 0.4 ps
(flat-16).

In the make of run top-90 (the router's bound at 64 passes, and hold buffers taken by the threshold swap), every own
check passes but the partition's utilization: flat timing meets setup at SS by 0.5 ps (flat-19) with hold +6.8 ps at
SS and +4.0 ps at FF, the tap report passes at SS and FF with the figures of top-88, and the hold buffers are 2,496
by the logs and in the database. The same layout had three sign-offs and one run of the mutant check alone, with the
same draw. The first sign-off caught 27 of 30 (survivors 4, 20 and 23; mutants 11 and 18 not among them). The
second, with nothing else running on the machine, caught 25 of 30: the proofs of mutants 11 and 18 ran out of the
check's 20 s of CPU a proof and ended undecided, so both stood as survivors, and the check failed its bar of 26. The
run of the check alone caught 26 of 30 (mutant 18 proved equivalent, 11 undecided). The third, with the
configuration's patience raised to 8, which the proofs' cap does not follow (each proof still ran under ``prlimit
--cpu=20``), caught 27 of 30 beside a CI run. So on the same design and bench the draw's result moves between 25 and
27 with the proofs' timing alone, and since mutants 4, 20 and 23 survive in each of these runs, the check passes
only when at least one of the two proofs finishes. A CI run on a clean clone of 12de726, on an idle machine, then
failed its first step on the same draw (25 of 30, the logs of both proofs empty after their 20 s), where the clean
clones of 58bd256, 705b85e and 7777ede had passed it; the same step with one job at a time caught 27 of 30 in 14 min
40 s (mutant 11 proved in 22 s of wall time).

A CI run of 74b0105 failed on the same draw again (25 of 30, mutants 11 and 18 among the survivors). To see what
the proofs need, the design's miter and mutant 11's netlist were kept from a run of the check alone at four jobs
(record 31) and the check's two proof scripts were run on them again by hand: the first, a combinational check,
took 5.3 s of CPU, and the second, the sequential proof that decides the mutant, took 15.9 s alone and 14.0 to 14.2 s
in each of four copies run side by side, against the cap of 20 s. Of those 15.9 s, reading and joining the two
netlists takes 3.0 s and the register correspondence about 7 s before the proof itself starts. In another CI
run of 74b0105 on a clean clone (four jobs), which passed, the same proof took 20 s of wall time and finished; in a run of the check at
two jobs it took 14 s and the draw caught 27 of 30. CI therefore runs the top's function checks on two jobs. This
narrows the spread but does not remove it: the proof needs about three quarters of its cap on an idle machine, and
the command's patience, which its help says multiplies every tool's time-out, does not reach that cap.

The make of run top-92 (``make signoff`` from a clean checkout of 74b0105, record 31) rebuilt top-90's databases
unchanged and ran the whole sign-off at ten jobs. Its draw caught 26 of 30: mutant 18 was proved equivalent and
replaced, mutant 11's proof ran out of its 20 s, and the survivors were mutants 4, 11, 20 and 23. Its control draw
caught 20 of 20. In the same make every own check passed but the partition's utilization: the tap report at SS and
FF, flat timing (flat-20, +0.5 ps at SS, hold +6.8 ps at SS and +4.0 ps at FF), the hold buffers (2,496 by the logs
and in the database), the SLVT share, channels and pin sides, scan shift through all 16 chains of the top and both
of the partition, and four-state (706 samples of 8 control outputs, none unknown).

The draws after the claim turn (RTL of 4177473) are new ones. A clean-clone CI run of 664a54c caught 26 of 30 with
mutant 24 (port 1's zero test of one slot reading its neighbour's count) among the survivors, and 19 of 20 in
control with mutant 111 (the core's copy of ``presetn`` stuck live). Both are caught since 260cc9f by the stall and
apb_reset runs (record 32). The make of run top-95 then caught 27 of 30 (mutants 11 and 18 proved equivalent and
replaced, survivors 4, 20 and 23) and 20 of 20, and the clean-clone CI run of 7cf040a caught 27 of 30. In the same make
every own check passed but the partition's utilization: the tap report at SS (95.3 ps of skew) and FF (69.7 ps),
flat timing (flat-21: +1.1 ps at SS in func and +48.6 ps in shift, hold +6.8 ps at SS and +2.9 ps at FF), the hold
buffers (2.4% of the cell area), the SLVT share (20.5% at the top), channels and pin sides, scan shift through all
16 chains of the top and both of the partition, and four-state.
