from collections import deque
from dataclasses import dataclass, field

# SIZES
BANKS = 4
ROWS = 256
WORDS = 5
SLOTS = 32
TREELET_NODES = 32
LINE_BYTES = 128
BEAT_BYTES = 16
BEATS_PER_LINE = LINE_BYTES // BEAT_BYTES
LINES_PER_TREELET = TREELET_NODES * WORDS * BEAT_BYTES // LINE_BYTES
BEATS_PER_TREELET = LINES_PER_TREELET * BEATS_PER_LINE
MAX_PINNED = 30
PARK_ENTRIES = 48
PARK_PER_PORT = PARK_ENTRIES // 2
REPLAY_ENTRIES = 8
COUNT_LIMIT = 63
QUEUE_DEPTH = 4
OUTSTANDING_TREELETS = 2
REFILL_QUEUE_ENTRIES = 4
FLIGHT_CYCLES = 4

INDEX_MASK = (1 << 24) - 1
LINE_MASK = (1 << 32) - 1

# REGISTER MAP
ID_VALUE = 0x47420001
ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_PINNED = 0x008
ADDRESS_NODE_BASE = 0x00C
ADDRESS_COMMAND = 0x010
ADDRESS_STATUS = 0x014
ADDRESS_APPLIED_BASE = 0x018
ADDRESS_HITS = 0x020
ADDRESS_MISSES = 0x024
ADDRESS_REFILLS = 0x028
ADDRESS_REPLAYS = 0x02C
CORE_ADDRESSES = (ADDRESS_COMMAND, ADDRESS_STATUS, ADDRESS_APPLIED_BASE, ADDRESS_HITS, ADDRESS_MISSES,
                  ADDRESS_REFILLS, ADDRESS_REPLAYS)

APPLY = 1
PRELOAD = 2
FLUSH = 3

INVALID = "invalid"
FILLING = "filling"
RESIDENT = "resident"


# NODE FORMAT

@dataclass
class Node:
    origin: tuple = (0, 0, 0)
    exponent: tuple = (0, 0, 0)
    imask: int = 0
    child_base: int = 0
    triangle_base: int = 0
    meta: tuple = (0,) * 8
    low: tuple = ((0,) * 8,) * 3
    high: tuple = ((0,) * 8,) * 3


def _field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def encode_node(node):
    word0 = 0
    for axis in range(3):
        word0 |= (node.origin[axis] & 0xFFFFFFFF) << (32 * axis)
        word0 |= (node.exponent[axis] & 0xFF) << (96 + 8 * axis)
    word0 |= (node.imask & 0xFF) << 120

    word1 = (node.child_base & 0xFFFFFFFF) | (node.triangle_base & 0xFFFFFFFF) << 32
    for i in range(8):
        word1 |= (node.meta[i] & 0xFF) << (64 + 8 * i)

    planes = []
    for axis in range(3):
        word = 0
        for i in range(8):
            word |= (node.low[axis][i] & 0xFF) << (8 * i)
            word |= (node.high[axis][i] & 0xFF) << (64 + 8 * i)
        planes.append(word)
    return [word0, word1] + planes


def unpack_node(words):
    word0, word1 = words[0], words[1]
    return Node(
        origin=tuple(_field(word0, 32 * axis, 32) for axis in range(3)),
        exponent=tuple(_field(word0, 96 + 8 * axis, 8) for axis in range(3)),
        imask=_field(word0, 120, 8),
        child_base=_field(word1, 0, 32),
        triangle_base=_field(word1, 32, 32),
        meta=tuple(_field(word1, 64 + 8 * i, 8) for i in range(8)),
        low=tuple(tuple(_field(words[2 + axis], 8 * i, 8) for i in range(8)) for axis in range(3)),
        high=tuple(tuple(_field(words[2 + axis], 64 + 8 * i, 8) for i in range(8)) for axis in range(3)),
    )


def child_index(node, i):
    if (node.imask >> i) & 1:
        below = node.imask & ((1 << i) - 1)
        return (node.child_base + bin(below).count("1")) & INDEX_MASK
    if node.meta[i] != 0:
        return (node.triangle_base + (node.meta[i] & 0x1F)) & INDEX_MASK
    return 0


def decode_node(words, octant):
    node = unpack_node(words)
    value = words[0] & ((1 << 128) - 1)
    for i in range(8):
        record = 0
        for axis in range(3):
            if (octant >> axis) & 1:
                near, far = node.high[axis][i], node.low[axis][i]
            else:
                near, far = node.low[axis][i], node.high[axis][i]
            record |= near << (8 * axis)
            record |= far << (24 + 8 * axis)
        record |= child_index(node, i) << 48
        record |= node.meta[i] << 72
        value |= record << (128 + 80 * i)
    return value


def split_decoded(value):
    header = value & ((1 << 128) - 1)
    children = []
    for i in range(8):
        record = _field(value, 128 + 80 * i, 80)
        children.append({
            "near": tuple(_field(record, 8 * axis, 8) for axis in range(3)),
            "far": tuple(_field(record, 24 + 8 * axis, 8) for axis in range(3)),
            "index": _field(record, 48, 24),
            "meta": _field(record, 72, 8),
        })
    return header, children


# NODE PLACEMENT

def treelet_of(index):
    return (index >> 5) & 0x7FFFF


def bank_of(index):
    return index & 3


def row_of(slot, index):
    return (slot << 3) | ((index >> 2) & 7)


def treelet_beats(nodes):
    words = [encode_node(node) for node in nodes]
    return [words[k // WORDS][k % WORDS] for k in range(BEATS_PER_TREELET)]


def line_address(node_base, treelet, line):
    return (node_base + LINES_PER_TREELET * treelet + line) & LINE_MASK


def beat_bytes(beat):
    return beat.to_bytes(BEAT_BYTES, "little")


# L1 IMAGE

class MemoryImage:
    """Node lines as the cluster L1 returns them, eight beats a line."""

    def __init__(self):
        self.lines = {}
        self.nodes = {}

    def store_treelet(self, node_base, treelet, nodes):
        beats = treelet_beats(nodes)
        for line in range(LINES_PER_TREELET):
            address = line_address(node_base, treelet, line)
            self.lines[address] = beats[BEATS_PER_LINE * line:BEATS_PER_LINE * (line + 1)]
        for local, node in enumerate(nodes):
            self.nodes[(node_base, (treelet << 5) | local)] = encode_node(node)

    def line(self, address):
        return self.lines.get(address, [0] * BEATS_PER_LINE)

    def words(self, node_base, index):
        return self.nodes.get((node_base, index), [0] * WORDS)

    def expected(self, node_base, index, octant):
        return decode_node(self.words(node_base, index), octant)


class L1:
    """Returns every requested line in request order, one beat a cycle after a fixed delay."""

    def __init__(self, image, delay=6):
        self.image = image
        self.delay = delay
        self.owed = deque()
        self.requests = []

    def request(self, address, cycle):
        self.requests.append(address)
        for beat in self.image.line(address):
            self.owed.append((cycle + self.delay, beat))

    def offer(self, cycle):
        if self.owed and self.owed[0][0] <= cycle:
            return self.owed[0][1]
        return None

    def take(self):
        self.owed.popleft()

    def reset(self):
        self.owed.clear()


# SLOT PROTOCOL

@dataclass
class Slot:
    tag: int = 0
    state: str = INVALID
    count: list = field(default_factory=lambda: [0, 0])
    allocated: int = 0


@dataclass
class Read:
    port: int
    slot: int
    index: int
    tag: int
    octant: int


@dataclass
class Refill:
    slot: int
    treelet: int
    node_base: int
    lines_sent: int = 0
    beats: int = 0


class Store:
    def __init__(self, image=None):
        self.image = image if image is not None else MemoryImage()
        self.staged_enable = 1
        self.staged_pinned = 0
        self.staged_base = 0
        self.core_in_reset = False
        self.apb_in_reset = False
        self.banks = [[[0] * WORDS for _ in range(ROWS)] for _ in range(BANKS)]
        self.cycle = 0
        self._clear_core()

    def _clear_core(self):
        self.pinned = 0
        self.node_base = 0
        self.enable = 1
        self.slots = [Slot() for _ in range(SLOTS)]
        self.allocations = 0
        self.last_claim = SLOTS - 1
        self.queue = [deque(), deque()]
        self.lookup_out = [None, None]
        self.park = [[], []]
        self.replay = [deque(), deque()]
        self.flight = []
        self.foot = [None, None]
        self.stalled = [False, False]
        self.refill_queue = deque()
        self.preload_next = 0
        self.preload_end = 0
        self.preload_turn = True
        self.outstanding = deque()
        self.node_buffer = [[0] * 4 for _ in range(BANKS)]
        self.closed_banks = set()
        self.turn = [0] * BANKS
        self.command = None
        self.preload_pending = False
        self.busy = False
        self.hits = 0
        self.misses = 0
        self.refills = 0
        self.replays = 0
        self.owed_beats = 0
        self.lookup_stall = [None, None]
        self.claim_turn = 0

    # RESETS

    def set_core_reset(self, asserted):
        if asserted:
            self._clear_core()
        self.core_in_reset = asserted

    def set_apb_reset(self, asserted):
        if asserted:
            self.staged_enable = 1
            self.staged_pinned = 0
            self.staged_base = 0
        self.apb_in_reset = asserted

    # APB

    def apb_write(self, address, data):
        """Returns PSLVERR."""
        if self.apb_in_reset:
            raise RuntimeError("APB access during presetn")
        if address == ADDRESS_CTRL:
            self.staged_enable = data & 1
            return False
        if address == ADDRESS_PINNED:
            if (data & 0x1F) > MAX_PINNED or data >> 5:
                return True
            self.staged_pinned = data & 0x1F
            return False
        if address == ADDRESS_NODE_BASE:
            self.staged_base = data & LINE_MASK
            return False
        if address == ADDRESS_COMMAND:
            if self.core_in_reset:
                return True
            return not self.start_command(data)
        return True

    def apb_read(self, address):
        """Returns (PRDATA, PSLVERR)."""
        if self.apb_in_reset:
            raise RuntimeError("APB access during presetn")
        if address in CORE_ADDRESSES and self.core_in_reset:
            return 0, True
        values = {
            ADDRESS_ID: ID_VALUE,
            ADDRESS_CTRL: self.staged_enable,
            ADDRESS_PINNED: self.staged_pinned,
            ADDRESS_NODE_BASE: self.staged_base,
            ADDRESS_COMMAND: 0,
            ADDRESS_STATUS: self.enable | int(self.busy) << 1 | self.pinned << 8,
            ADDRESS_APPLIED_BASE: self.node_base,
            ADDRESS_HITS: self.hits & LINE_MASK,
            ADDRESS_MISSES: self.misses & LINE_MASK,
            ADDRESS_REFILLS: self.refills & LINE_MASK,
            ADDRESS_REPLAYS: self.replays & LINE_MASK,
        }
        if address not in values:
            return 0, True
        return values[address], False

    def start_command(self, kind, staged=None):
        """Takes a command with the staged values that travel with it; False is a rejected write."""
        if kind not in (APPLY, PRELOAD, FLUSH) or self.busy:
            return False
        if staged is None:
            staged = (self.staged_enable, self.staged_pinned, self.staged_base)
        self.command = (kind, staged)
        self.busy = True
        return True

    # PORTS

    def request_ready(self, port):
        return not self.core_in_reset and self.enable == 1 and len(self.queue[port]) < QUEUE_DEPTH

    def offer_request(self, port, index, tag, octant):
        """One request offered in this cycle; returns whether it transferred."""
        if not self.request_ready(port):
            return False
        self.queue[port].append(Read(port, -1, index & INDEX_MASK, tag & 0xFF, octant & 7))
        return True

    def fill_ready(self):
        return not self.core_in_reset and self.owed_beats > 0

    # RESIDENCY QUERIES

    @property
    def managed(self):
        return SLOTS - self.pinned

    def held_slots(self, port):
        return sum(1 for s in range(self.pinned, SLOTS) if self.slots[s].count[port] > 0)

    def references(self):
        return sum(slot.count[0] + slot.count[1] for slot in self.slots)

    def find_slot(self, treelet):
        if treelet < self.pinned:
            return treelet
        for s in range(self.pinned, SLOTS):
            slot = self.slots[s]
            if slot.state != INVALID and slot.tag == treelet:
                return s
        return None

    def victim(self, excluded):
        candidates = [s for s in range(self.pinned, SLOTS)
                      if self.slots[s].state != FILLING
                      and self.slots[s].count == [0, 0]]
        invalid = [s for s in candidates if self.slots[s].state == INVALID and s not in excluded]
        if invalid:
            return invalid[0]
        resident = [s for s in candidates if self.slots[s].state == RESIDENT]
        if not resident:
            return None

        # Resident slots in turn from the slot after the last managed claim. When the other port takes the
        # slot so chosen, the highest-numbered eligible one stands in.
        managed = SLOTS - self.pinned
        turn = min(resident, key=lambda s: (s - self.last_claim - 1) % managed)
        if turn not in excluded:
            return turn
        others = [s for s in resident if s not in excluded]
        return max(others) if others else None

    def _take_reference(self, port, slot):
        self.slots[slot].count[port] += 1
        assert self.slots[slot].count[port] <= COUNT_LIMIT

    def _set_filling(self, slot, treelet):
        self.slots[slot].tag = treelet
        self.slots[slot].state = FILLING
        self.allocations += 1
        self.slots[slot].allocated = self.allocations
        if slot >= self.pinned:
            self.last_claim = slot

    def _queue_refill(self, slot, treelet):
        self._set_filling(slot, treelet)
        self.refill_queue.append(Refill(slot, treelet, self.node_base))

    def _exceeds_hold_limit(self, port, slot):
        """A lookup that adds a managed slot to the port's referenced set beyond M - 1 stalls."""
        if slot < self.pinned or self.slots[slot].count[port] > 0:
            return False
        return self.held_slots(port) >= self.managed - 1

    # LOOKUP

    def _lookup_pair(self):
        self.lookup_stall = [None, None]
        if self.command is not None:
            return
        plans = [None, None]
        for port in (0, 1):
            if self.queue[port] and self.lookup_out[port] is None:
                request = self.queue[port][0]
                plans[port] = (request, treelet_of(request.index), self.find_slot(treelet_of(request.index)))

        # A lookup that stalls does not protect its slot, or a held port could starve the other one.
        hit_slots = set()
        for port, plan in enumerate(plans):
            if plan is None or plan[2] is None:
                continue
            if self.slots[plan[2]].state == RESIDENT and not self._exceeds_hold_limit(port, plan[2]):
                hit_slots.add(plan[2])

        # When the refill queue has room for one claim and the ports miss different treelets, the turn decides,
        # and it passes to the port that waited.
        claimed = {}
        order = (1, 0) if self.claim_turn else (0, 1)
        for port in order:
            if plans[port] is None:
                continue
            request, treelet, slot = plans[port]
            outcome = None

            if slot is None and treelet in claimed:
                slot = claimed[treelet]
            if slot is not None:
                state = self.slots[slot].state
                if self._exceeds_hold_limit(port, slot):
                    outcome = "hold limit"
                elif state == RESIDENT:
                    outcome = "hit"
                elif len(self.park[port]) >= PARK_PER_PORT:
                    outcome = "park full"
                elif state == FILLING:
                    outcome = "park"
                elif len(self.refill_queue) >= REFILL_QUEUE_ENTRIES:
                    outcome = "refill queue full"
                else:
                    outcome = "pinned claim"
            else:
                victim = self.victim(hit_slots | set(claimed.values()))
                if len(self.park[port]) >= PARK_PER_PORT:
                    outcome = "park full"
                elif len(self.refill_queue) >= REFILL_QUEUE_ENTRIES:
                    outcome = "refill queue full"
                elif victim is None:
                    outcome = "no victim"
                elif self._exceeds_hold_limit(port, victim):
                    outcome = "hold limit"
                else:
                    outcome = "claim"
                    slot = victim

            if outcome in ("pinned claim", "claim"):
                self._queue_refill(slot, treelet)
                claimed[treelet] = slot

            if outcome in ("hit", "park", "pinned claim", "claim"):
                self.queue[port].popleft()
                request.slot = slot
                self._take_reference(port, slot)
                if outcome == "hit":
                    self.hits += 1
                    self.lookup_out[port] = request
                else:
                    self.misses += 1
                    self.park[port].append(request)
            else:
                self.lookup_stall[port] = outcome

        first, second = order
        if (plans[first] is not None and plans[second] is not None and plans[first][1] in claimed
                and self.lookup_stall[second] == "refill queue full" and plans[second][1] != plans[first][1]):
            self.claim_turn = second

    # ISSUE

    def _read_data(self, read):
        words = self.banks[bank_of(read.index)][row_of(read.slot, read.index)]
        return decode_node(words, read.octant)

    def _candidate(self, port):
        if self.stalled[port]:
            return None, None
        if self.replay[port]:
            return self.replay[port][0], "replay"
        for entry in self.park[port]:
            if self.slots[entry.slot].state == RESIDENT:
                return entry, "woken"
        if self.lookup_out[port] is not None:
            return self.lookup_out[port], "hit"
        return None, None

    def _issue(self):
        chosen = [self._candidate(port) for port in (0, 1)]
        banks = [bank_of(read.index) if read is not None else None for read, _ in chosen]
        grant = [read is not None and banks[port] not in self.closed_banks for port, (read, _) in enumerate(chosen)]
        if grant[0] and grant[1] and banks[0] == banks[1]:
            loser = 1 - self.turn[banks[0]]
            grant[loser] = False
            self.turn[banks[0]] = loser

        for port in (0, 1):
            if not grant[port]:
                continue
            read, source = chosen[port]
            if source == "replay":
                self.replay[port].popleft()
            elif source == "woken":
                self.park[port].remove(read)
            else:
                self.lookup_out[port] = None
            self.flight.append((self.cycle + FLIGHT_CYCLES, read, self._read_data(read)))

    # FOOT

    def _foot(self, ready):
        taken = []
        for port in (0, 1):
            self.stalled[port] = False
            if self.foot[port] is None:
                continue
            if ready[port]:
                read, value = self.foot[port]
                self.slots[read.slot].count[port] -= 1
                assert self.slots[read.slot].count[port] >= 0
                taken.append((port, read.tag, value))
                self.foot[port] = None
            else:
                self.stalled[port] = True

        remaining = []
        for arrival, read, value in self.flight:
            if arrival > self.cycle:
                remaining.append((arrival, read, value))
            elif self.foot[read.port] is None:
                self.foot[read.port] = (read, value)
            else:
                self.replay[read.port].append(read)
                assert len(self.replay[read.port]) <= REPLAY_ENTRIES
                self.replays += 1
        self.flight = remaining
        return taken

    # REFILL AND FILL

    def _next_line(self):
        for refill in self.outstanding:
            if refill.lines_sent < LINES_PER_TREELET:
                return refill
        if len(self.outstanding) >= OUTSTANDING_TREELETS:
            return None
        preload_waits = self.preload_next < self.preload_end
        if preload_waits and (self.preload_turn or not self.refill_queue):
            refill = Refill(self.preload_next, self.preload_next, self.node_base)
            self.preload_next += 1
            self.preload_turn = False
        elif self.refill_queue:
            refill = self.refill_queue.popleft()
            self.preload_turn = True
        else:
            return None
        self.outstanding.append(refill)
        return refill

    def _fill(self, beat):
        refill = self.outstanding[0]
        k = refill.beats
        local = k // WORDS
        word = k % WORDS
        bank = local & 3
        if word < 4:
            self.node_buffer[bank][word] = beat
        else:
            row = row_of(refill.slot, local)
            self.banks[bank][row] = self.node_buffer[bank][:] + [beat]
            self.closed_banks.add(bank)
        refill.beats += 1
        self.owed_beats -= 1
        if refill.beats == BEATS_PER_TREELET:
            self.outstanding.popleft()
            self.slots[refill.slot].state = RESIDENT
            self.refills += 1

    # COMMANDS

    def _quiet(self):
        return (self.references() == 0 and not self.refill_queue and not self.outstanding
                and self.preload_next == self.preload_end)

    def _command_step(self):
        if self.command is None:
            if self.preload_pending and all(self.slots[s].state == RESIDENT for s in range(self.pinned)):
                self.preload_pending = False
                self.busy = False
            return
        kind, staged = self.command
        if kind is None or not self._quiet():
            return
        if kind == APPLY:
            self.enable, self.pinned, self.node_base = staged
            for slot in self.slots:
                slot.state = INVALID
        elif kind == FLUSH:
            for s in range(self.pinned, SLOTS):
                self.slots[s].state = INVALID
        else:
            for s in range(self.pinned):
                self._set_filling(s, s)
            self.preload_next = 0
            self.preload_end = self.pinned
            self.preload_pending = True
        self.command = None
        if kind != PRELOAD:
            self.busy = False

    # CYCLE

    def step(self, ready=(True, True), fill_beat=None, miss_ready=True):
        """One clk cycle. Returns (responses taken, line request or None, fill beat taken)."""
        if self.core_in_reset:
            self.cycle += 1
            return [], None, False

        # The lookup sees the table of the cycle's start, as the registered table does, so a ray can
        # park on a slot whose last beat is written in the same cycle.
        self._lookup_pair()

        beat_taken = False
        if fill_beat is not None and self.owed_beats > 0:
            self._fill(fill_beat)
            beat_taken = True

        taken = self._foot(ready)
        self._issue()
        self.closed_banks = set()

        line = None
        refill = self._next_line()
        if refill is not None and miss_ready:
            line = line_address(refill.node_base, refill.treelet, refill.lines_sent)
            refill.lines_sent += 1
            self.owed_beats += BEATS_PER_LINE

        self._command_step()
        self.cycle += 1
        return taken, line, beat_taken


# HARNESS

class Cluster:
    """The store with the L1 and two traversal units that offer requests from lists."""

    def __init__(self, image, l1_delay=6):
        self.image = image
        self.store = Store(image)
        self.l1 = L1(image, l1_delay)
        self.pending = [deque(), deque()]
        self.responses = [[], []]
        self.ready = [True, True]
        self.fill_enabled = True
        self.line_log = []

    def offer(self, port, index, tag, octant):
        self.pending[port].append((index, tag, octant))

    def step(self):
        store = self.store
        beat = None
        if self.fill_enabled and store.fill_ready():
            beat = self.l1.offer(store.cycle)
        for port in (0, 1):
            if self.pending[port]:
                index, tag, octant = self.pending[port][0]
                if store.offer_request(port, index, tag, octant):
                    self.pending[port].popleft()
        cycle = store.cycle
        taken, line, beat_taken = store.step(tuple(self.ready), beat)
        if beat_taken:
            self.l1.take()
        if line is not None:
            self.l1.request(line, cycle)
            self.line_log.append(line)
        for port, tag, value in taken:
            self.responses[port].append((tag, value))
        return taken

    def idle(self):
        store = self.store
        return (not any(self.pending) and not any(store.queue) and store.references() == 0
                and not store.refill_queue and not store.outstanding and store.command is None
                and not store.preload_pending)

    def run(self, limit=20000):
        for _ in range(limit):
            self.step()
            if self.idle():
                return True
        return False

    def set_core_reset(self, asserted):
        self.store.set_core_reset(asserted)
        if asserted:
            self.l1.reset()
