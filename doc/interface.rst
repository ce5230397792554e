Interface
=========

Grunion-BVH answers node requests from two traversal units (TUs) with decoded 8-wide BVH nodes. It fetches missing
treelets from the cluster L1 and is controlled over APB. This note gives everything that can be seen at the pins and in
the registers. A testbench that follows it needs nothing else.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 943 ps. Every port except APB is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``pclk``
     - in
     - APB clock, 5 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - Test mode. Held at 0 in functional mode.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs. Chains 0 to 7 lie in the bank partitions (two each), 8 to 14 in the core logic of the spine
       and 15 in the ``pclk`` domain.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. In functional mode they show the last flop of each chain and carry no meaning.

Each reset must be held asserted for at least 40 ns. That covers two ``pclk`` cycles for the synchronized copy of the
core reset in the APB domain, two ``clk`` cycles for the reverse copy, and the core's reset pipeline to the partitions,
with margin. Either reset can be asserted alone, at any time, in any phase of the other clock.

A core reset (``rst_n``) alone:

- empties every queue and table of the core: requests already accepted get no response, parked rays are dropped, every
  slot becomes invalid and reference counts become zero;
- returns the applied configuration to its reset values (``P`` = 0, ``NODE_BASE`` = 0, enabled);
- drops every outstanding line request. The L1's side of the miss and fill ports is in the ``rst_n`` domain, so the L1
  must also drop every line that it still owes when ``rst_n`` is asserted;
- makes every APB access to a core register finish with ``PSLVERR`` until the core is out of reset. An access that the
  core completed before the assertion can still finish without ``PSLVERR`` until the fourth rising ``pclk`` edge
  after it, and the reset then undoes its effect;
- leaves the APB registers (``CTRL``, ``PINNED``, ``NODE_BASE``) as they are.

An APB reset (``presetn``) alone:

- returns the APB registers to their reset values and abandons an APB access in progress;
- leaves the core running on its applied configuration, with its tables, queues and traffic untouched;
- never applies a partly transferred command or configuration. A command whose transfer is cut by ``presetn`` is either
  applied whole or dropped.

While its reset is asserted, and until the logic behind it is out of reset, no port accepts a transfer:
``tup_req_ready``, ``fill_ready`` and ``apb_pready`` are low, and ``tup_rsp_valid`` and ``miss_valid`` are low.

Counting the first rising edge of a clock after a reset's release as edge 1, the ports come out of reset as follows
(RTL simulation, every release in the bench's runs, and for the core registers the two-flop copy of ``rst_n`` in
``pclk``):

.. list-table::
   :header-rows: 1

   * - Reset released
     - Port
     - First cycle of service
   * - ``rst_n``
     - ``tu0_req_ready`` and ``tu1_req_ready``
     - Both are high from ``clk`` edge 4, so a request offered in the first cycle after the release is accepted at
       edge 5.
   * - ``rst_n``
     - core registers (``COMMAND`` to ``REPLAYS``)
     - An access whose setup phase begins at ``pclk`` edge 3 or later is served. One that begins at edge 1 or earlier
       finishes with ``PSLVERR``, and one at edge 2 can do either, by the phase of the clocks.
   * - ``presetn``
     - APB registers (``ID``, ``CTRL``, ``PINNED``, ``NODE_BASE``)
     - An access whose setup phase begins at ``pclk`` edge 2 or later completes without wait states. One that begins
       earlier gets wait states until then, two when it begins before edge 1 and one when it begins at edge 1.
   * - ``presetn``
     - core registers (``COMMAND`` to ``REPLAYS``)
     - An access whose setup phase begins at ``pclk`` edge 4 or later has the wait states given in APB registers.
       One that begins at edge k below 4 waits 4 − k cycles more, unless it is a write to a read-only register or
       a ``COMMAND`` value other than 1 to 3, which has the wait states of the APB registers' row above.

Both releases pass a two-stage reset synchronizer, so a release that falls close to a clock edge can take one edge
more.

Traversal ports
---------------

There are two identical ports, ``tu0_`` and ``tu1_``. Both use valid/ready handshakes: a transfer takes place at a rising
edge of ``clk`` where valid and ready are both high. Once valid is asserted, it stays asserted and the payload stays
stable until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tuP_req_valid``
     - in
     - 1
     - Request valid
   * - ``tuP_req_ready``
     - out
     - 1
     - Request ready, driven from a register
   * - ``tuP_req_index``
     - in
     - 24
     - Node index
   * - ``tuP_req_tag``
     - in
     - 8
     - Ray tag, returned with the response
   * - ``tuP_req_octant``
     - in
     - 3
     - Ray octant, bit ``a`` set when the ray's direction along axis ``a`` (0 = x) is negative
   * - ``tuP_rsp_valid``
     - out
     - 1
     - Response valid
   * - ``tuP_rsp_ready``
     - in
     - 1
     - Response ready
   * - ``tuP_rsp_node``
     - out
     - 768
     - Decoded node
   * - ``tuP_rsp_tag``
     - out
     - 8
     - Tag of the request

Each port accepts at most one request a cycle and gives at most one response a cycle. Every accepted request gets
exactly one response on the same port, as long as ``tuP_rsp_ready`` is eventually high. Responses of one port may come in
any order, and the tag names the ray. The TU must keep tags of outstanding requests distinct if it needs to tell them
apart; the store does not look at them.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A request accepted at edge ``a`` for a resident node, with no bank conflict, no fill write to its bank and the port's
output free, gets ``tuP_rsp_valid`` driven high by edge ``a + 8``. So the response can transfer at edge ``a + 9`` at the
earliest. The latency figure counts the cycles from the accepting edge to the edge that drives ``tuP_rsp_valid`` high
(8 here). The architectural limit is 10.

This latency holds when no earlier request of the same port is still in the lookup, since a request waits there
behind the earlier ones. One case comes from the pairs: when both ports miss different new treelets in the same
cycle, the lookup takes one port's claim first, by the turn in section Where requests meet, and holds the other
port's miss for two cycles, so a hit right behind that miss gets its ``tuP_rsp_valid`` two cycles later than the
figure above.

With both ports offering a request every cycle to resident nodes spread evenly over the four banks, and both
``rsp_ready`` high, the store returns at least 1.5 nodes a cycle over both ports (1.75 expected). A fill streaming at one
beat a cycle lowers that to about 1.66.

Decoded node
~~~~~~~~~~~~

The response carries a 128-bit header and eight 80-bit child records.

.. list-table::
   :header-rows: 1

   * - Bits of ``tuP_rsp_node``
     - Field
   * - [31:0], [63:32], [95:64]
     - Parent origin x, y, z (IEEE single precision, as stored)
   * - [103:96], [111:104], [119:112]
     - Exponents x, y, z
   * - [127:120]
     - ``imask``, the internal-child mask
   * - [128 + 80i +: 80]
     - Child record ``i``, for ``i`` = 0 to 7

.. list-table::
   :header-rows: 1

   * - Bits of a child record
     - Field
   * - [7:0], [15:8], [23:16]
     - Near plane x, y, z
   * - [31:24], [39:32], [47:40]
     - Far plane x, y, z
   * - [71:48]
     - Index (24 bits)
   * - [79:72]
     - Meta byte, as stored

For axis ``a``, the near plane is the stored high plane when octant bit ``a`` is set, and the low plane otherwise. The
far plane is the other one. The index is:

- for an internal child (``imask`` bit ``i`` set, whatever its meta byte): ``child_base + popcount(imask & ((1 << i) - 1))``;
- for a leaf (``imask`` bit clear, meta byte nonzero): ``triangle_base + meta[4:0]``;
- for an empty slot (``imask`` bit clear, meta byte zero): 0.

Both sums use the low 24 bits of the stored base and wrap modulo 2^24. A base with upper bits set is a software error
that the store does not check.

Stored node
~~~~~~~~~~~

A node is stored as five 128-bit words, which is also the order in which its beats arrive on the fill port.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0], [63:32], [95:64]
     - Origin x, y, z
   * - 0
     - [103:96], [111:104], [119:112], [127:120]
     - Exponents x, y, z, ``imask``
   * - 1
     - [31:0], [63:32]
     - ``child_base``, ``triangle_base``
   * - 1
     - [64 + 8i +: 8]
     - Meta byte of child ``i``
   * - 2, 3, 4
     - [8i +: 8]
     - Low plane of child ``i``, for axis x, y, z
   * - 2, 3, 4
     - [64 + 8i +: 8]
     - High plane of child ``i``, for axis x, y, z

Residency as seen at the ports
------------------------------

Node ``n`` belongs to treelet ``t = n[23:5]``, which holds 32 nodes. Treelets 0 to ``P - 1`` are pinned and the others
are managed. A request for a node whose treelet is not resident parks inside the store and is answered once the treelet
has been fetched. The TU sees only a longer latency. The store's parameter ``PARK_ENTRIES`` (default 56, accepted
from 32 to 56) sets the park table's size, and each port parks in its own half of ``PARK_ENTRIES`` / 2 entries.
Every response carries the node's contents as the L1 returned them for the applied ``NODE_BASE``.

A managed treelet can be evicted to make room for another one. It is never evicted while a request that has hit or
parked on it is not yet answered. A request still waiting for its lookup holds no reference, so its treelet can be
evicted and is then fetched again. With ``M = 32 - P`` managed slots, a port whose output is held off never blocks the
other port's misses for longer than the other port's own traffic needs.

A miss on a new treelet takes an empty managed slot first, lowest slot first. When none is empty, it evicts the
resident treelets in turn, from the slot after the one that the last managed fetch took, wrapping from slot 31 to slot
``P``. A treelet that is skipped because requests for it are still outstanding is evicted only when the turn comes
round to its slot again. So the order of eviction is the order of fetching only until a treelet has been skipped,
and it is not least-recently-used. When the other port's lookup hits the slot in turn in the same cycle, the claim
takes the highest-numbered eligible resident slot instead, if that is another one.

Miss and fill ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``miss_valid``
     - out
     - 1
     - Line request valid
   * - ``miss_ready``
     - in
     - 1
     - Line request ready
   * - ``miss_line``
     - out
     - 32
     - Address of a 128-byte line
   * - ``fill_valid``
     - in
     - 1
     - Fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - Fill beat ready, driven from a register
   * - ``fill_data``
     - in
     - 128
     - Fill beat

Both are valid/ready handshakes with the same rules as the traversal ports. The rules for the L1 are:

- A treelet ``t`` is fetched as 20 line requests, ``NODE_BASE + 20t`` to ``NODE_BASE + 20t + 19``, in that order, with
  the ``NODE_BASE`` applied when the refill was queued. The address wraps modulo 2^32.
- The L1 returns eight beats for each line, in the order the lines were requested, with no tag. Beat ``k`` of a treelet
  (``k`` = 0 to 159, counting over its 20 lines) is word ``k mod 5`` of its local node ``k div 5``. Within a line, beat
  ``j`` holds bytes ``16j`` to ``16j + 15`` of the line, byte ``16j + b`` on ``fill_data[8b +: 8]``.
- The L1 may insert any gaps between beats and may hold ``miss_ready`` low for any time. ``fill_ready`` is low while no
  line is owed, so a beat is never accepted early.
- The store keeps at most two treelets (40 lines) outstanding. A treelet is outstanding from its start to its last beat,
  and the next one starts only after the last line request of the one before has transferred.
- On a core reset the L1 drops every line that it still owes (see Clocks and resets).

APB registers
-------------

APB follows AMBA 3 APB with ``PREADY`` and ``PSLVERR``. Addresses are byte addresses, and accesses are 32 bits wide.
Registers marked "APB" live in the ``pclk`` domain and answer without wait states. Registers marked "core" live in the
``clk`` domain: the access is carried across by a request and acknowledge handshake and finishes with four wait
states at the clock periods of Clocks and resets, or five when its setup phase begins at the edge at which an
access that crossed finished. A ``COMMAND`` write while ``BUSY`` is set crosses too. Accesses that fail on
their own terms are refused in the ``pclk`` domain without wait states and with ``PSLVERR`` = 1, and change
nothing: an access to a core register while the core is in reset (a read then returns 0), a write to a read-only
register, a ``COMMAND`` write of a value other than 1 to 3, and an access to an address that is not listed (which
reads 0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x47420001
     - Block identifier
   * - 0x004
     - ``CTRL``
     - APB
     - RW
     - 0x1
     - Bit 0 ``ENABLE``: staged enable. Other bits read 0. Writes to the other bits are ignored without ``PSLVERR``
   * - 0x008
     - ``PINNED``
     - APB
     - RW
     - 0x0
     - Bits [4:0]: staged number of pinned treelets ``P``, 0 to 30. A write whose 32-bit value is above 30
       finishes with ``PSLVERR`` and leaves the register unchanged
   * - 0x00C
     - ``NODE_BASE``
     - APB
     - RW
     - 0x0
     - Staged line address of treelet 0
   * - 0x010
     - ``COMMAND``
     - core
     - WO
     - none
     - Starts a command: 1 ``APPLY``, 2 ``PRELOAD``, 3 ``FLUSH``. Any other value, or a write while ``BUSY`` is set,
       finishes with ``PSLVERR`` and starts nothing. Reads return 0 without ``PSLVERR``
   * - 0x014
     - ``STATUS``
     - core
     - RO
     - 0x1
     - Bit 0 ``ENABLE`` applied, bit 1 ``BUSY``, bits [12:8] ``P`` applied
   * - 0x018
     - ``APPLIED_BASE``
     - core
     - RO
     - 0x0
     - ``NODE_BASE`` applied
   * - 0x020
     - ``HITS``
     - core
     - RO
     - 0x0
     - Lookups that found their treelet resident (wraps). Each request is counted once, when its lookup hits or
       parks
   * - 0x024
     - ``MISSES``
     - core
     - RO
     - 0x0
     - Lookups that parked (wraps). Each request is counted once, when its lookup hits or parks
   * - 0x028
     - ``REFILLS``
     - core
     - RO
     - 0x0
     - Treelets fetched (wraps)
   * - 0x02C
     - ``REPLAYS``
     - core
     - RO
     - 0x0
     - Responses dropped to replay (wraps)

Commands
~~~~~~~~

The staged registers take effect only through a command, so a write of ``CTRL``, ``PINNED`` or ``NODE_BASE`` alone
changes nothing in the core. The ``COMMAND`` write finishes once the core has taken the command, and ``BUSY`` stays set
until the command is complete.

- ``APPLY`` copies ``CTRL``, ``PINNED`` and ``NODE_BASE`` into the core. It quiesces first: the core stops looking up new
  requests, waits until no slot has a reference and no refill is outstanding, invalidates every slot (pinned ones too),
  applies the values and resumes. ``BUSY`` clears on resume.
- ``PRELOAD`` quiesces the same way, then sets pinned slots 0 to ``P - 1`` filling and fetches treelets 0 to ``P - 1``
  in order. Lookups resume at once, and a request for a pinned treelet still being fetched parks until its last beat.
  ``BUSY`` clears when the last preloaded treelet is resident.
- ``FLUSH`` quiesces, invalidates every managed slot and resumes. ``BUSY`` clears on resume.

For ``APPLY`` and ``FLUSH``, ``BUSY`` clears four ``clk`` cycles after the last response that holds a reference has
transferred and no line is owed.

While ``ENABLE`` is applied as 0, both ``tuP_req_ready`` are low. Requests already accepted are still answered.

A pinned treelet that is not resident when a request reaches it (after ``APPLY`` and before ``PRELOAD``, for example) is
fetched into its own slot as a managed treelet would be, so the request is answered and a later ``PRELOAD`` can
quiesce.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both ports request nodes in one bank in the same cycle
     - Both are answered. One port's read waits a cycle. The ports take turns when they meet. One turn serves all
       four banks and passes at every meeting.
   * - Both ports miss the same treelet in the same cycle
     - The treelet is fetched once (one run of 20 line requests) and both requests are answered.
   * - Both ports miss different treelets in the same cycle
     - Both treelets are fetched. The ports take turns: the port whose miss waited at the last such meeting goes
       first, and port 0 after a core reset. The turn passes only at a meeting at which both misses could be
       claimed. A miss that waits for its own park entry or hold limit leaves the turn where it was. The other
       port's miss, and the requests behind it, wait two cycles. Both requests are answered.
   * - One port keeps missing new treelets while the other port misses
     - The ports still take turns, so a miss waits behind at most one treelet of the other port. Counted from the
       cycle in which a request is accepted while no earlier request of its port is waiting, at most five other
       treelets start (their first line request is offered on ``miss_valid``) before its own. This holds while fewer
       than ``PARK_ENTRIES`` / 2 of the port's requests have parked and are not yet answered and its unanswered
       requests name fewer than ``M - 1`` managed treelets, and while no command is taken and no ``PRELOAD`` is
       fetching.
   * - A request reaches a treelet in the cycle in which its last beat is written
     - The request is answered with the new data.
   * - Woken, replayed and new requests of one port
     - All are answered. Order between them is free.
   * - A fill write and a read meet on one bank
     - The fill write goes first, and the read is answered with a delay of one cycle or more.
   * - ``tuP_rsp_ready`` held low
     - The port's pending responses wait. The other port keeps working, including its misses.
   * - A command while requests are in flight
     - Every accepted request is answered. A request accepted before the ``COMMAND`` write finishes, or while
       ``BUSY`` is set, is answered from the old or the new ``NODE_BASE``; one accepted after ``BUSY`` clears, from the
       new one. ``FLUSH`` and ``PRELOAD`` change no data.
   * - A second command while ``BUSY`` is set
     - The write finishes with ``PSLVERR`` and is ignored.
   * - An APB access to a core register during a core reset
     - It finishes with ``PSLVERR``. A write has no effect and a read returns 0.
   * - A command transfer cut by ``presetn``
     - The command is applied whole or not at all. The core never applies a mixture of old and new values.

Integration rules
-----------------

- The port timing budgets count from the mean clock arrival at the port registers. The TUs' and the L1's clocks must
  reach their own flops at that arrival, within the tolerance given in the integration notes, for the 613 ps and
  425 ps outside budgets to hold.
- The traversal ports sit on the south edge, port 0 west of the spine axis and port 1 east of it. Fill, miss, APB,
  clocks, resets and test pins sit on the north edge.
