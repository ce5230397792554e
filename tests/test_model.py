import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import grunion_model as gm  # noqa: E402


# HELPERS

def random_node(rng):
    return gm.Node(
        origin=tuple(rng.getrandbits(32) for _ in range(3)),
        exponent=tuple(rng.getrandbits(8) for _ in range(3)),
        imask=rng.getrandbits(8),
        child_base=rng.getrandbits(32),
        triangle_base=rng.getrandbits(32),
        meta=tuple(rng.getrandbits(8) for _ in range(8)),
        low=tuple(tuple(rng.getrandbits(8) for _ in range(8)) for _ in range(3)),
        high=tuple(tuple(rng.getrandbits(8) for _ in range(8)) for _ in range(3)),
    )


def scene(treelets, node_base=0, seed=1):
    rng = random.Random(seed)
    image = gm.MemoryImage()
    for treelet in treelets:
        image.store_treelet(node_base, treelet, [random_node(rng) for _ in range(gm.TREELET_NODES)])
    return image


def run_until(cluster, condition, limit=20000):
    for _ in range(limit):
        cluster.step()
        if condition():
            return True
    return False


def apply_config(cluster, pinned=0, node_base=0, enable=1):
    store = cluster.store
    assert not store.apb_write(gm.ADDRESS_CTRL, enable)
    assert not store.apb_write(gm.ADDRESS_PINNED, pinned)
    assert not store.apb_write(gm.ADDRESS_NODE_BASE, node_base)
    assert not store.apb_write(gm.ADDRESS_COMMAND, gm.APPLY)
    assert run_until(cluster, lambda: not store.busy)


def check_responses(cluster, expected):
    """expected[port] is a list of (tag, value); order at a port is free."""
    for port in (0, 1):
        assert sorted(cluster.responses[port]) == sorted(expected[port])


def offer(cluster, expected, port, index, tag, octant, node_base=0):
    cluster.offer(port, index, tag, octant)
    expected[port].append((tag, cluster.image.expected(node_base, index, octant)))


# NODE FORMAT

PLANE_NODE = gm.Node(
    origin=(0x3F800000, 0xBF000000, 0x40490FDB),
    exponent=(0x81, 0x7F, 0x02),
    imask=0b00101101,
    child_base=1000,
    triangle_base=500,
    meta=(0x55, 0x2B, 0x00, 0x07, 0xE3, 0x00, 0x00, 0x00),
    low=tuple(tuple(16 * axis + i for i in range(8)) for axis in range(3)),
    high=tuple(tuple(128 + 16 * axis + i for i in range(8)) for axis in range(3)),
)

# Children 0, 2, 3 and 5 are internal, 1 and 4 are leaves, 6 and 7 are empty.
PLANE_NODE_INDEX = [1000, 511, 1001, 1002, 503, 1003, 0, 0]


@pytest.mark.parametrize("octant", range(8))
def test_decode_children_for_every_octant(octant):
    words = gm.encode_node(PLANE_NODE)
    header, children = gm.split_decoded(gm.decode_node(words, octant))

    assert header == words[0]
    for i, child in enumerate(children):
        for axis in range(3):
            low = 16 * axis + i
            high = 128 + 16 * axis + i
            if (octant >> axis) & 1:
                assert child["near"][axis] == high
                assert child["far"][axis] == low
            else:
                assert child["near"][axis] == low
                assert child["far"][axis] == high
        assert child["index"] == PLANE_NODE_INDEX[i]
        assert child["meta"] == PLANE_NODE.meta[i]


def test_stored_word_layout():
    words = gm.encode_node(PLANE_NODE)

    assert words[0] & 0xFFFFFFFF == 0x3F800000
    assert (words[0] >> 96) & 0xFF == 0x81
    assert words[0] >> 120 == 0b00101101
    assert words[1] & 0xFFFFFFFF == 1000
    assert (words[1] >> 32) & 0xFFFFFFFF == 500
    assert (words[1] >> (64 + 8 * 4)) & 0xFF == 0xE3
    assert (words[3] >> (64 + 8 * 2)) & 0xFF == 128 + 16 + 2
    assert gm.unpack_node(words) == PLANE_NODE


def test_index_wraps_modulo_2_to_24():
    internal = gm.Node(imask=0xFF, child_base=0x12FFFFFE, meta=(0,) * 8)
    leaf = gm.Node(imask=0x00, triangle_base=0xFFFFFFF0, meta=(0x1F, 0xFF, 0, 0, 0, 0, 0, 0))

    _, internal_children = gm.split_decoded(gm.decode_node(gm.encode_node(internal), 0))
    _, leaf_children = gm.split_decoded(gm.decode_node(gm.encode_node(leaf), 5))

    assert [child["index"] for child in internal_children] == [0xFFFFFE, 0xFFFFFF, 0, 1, 2, 3, 4, 5]
    assert [child["meta"] for child in internal_children] == [0] * 8
    assert gm.child_index(internal, 7) == 5
    assert gm.child_index(leaf, 1) == 0x00000F
    assert leaf_children[0]["index"] == 0x00000F
    assert leaf_children[1]["index"] == 0x00000F
    assert leaf_children[2]["index"] == 0


# REFILL

def test_beat_order_and_line_addresses():
    rng = random.Random(7)
    nodes = [random_node(rng) for _ in range(gm.TREELET_NODES)]
    beats = gm.treelet_beats(nodes)

    assert len(beats) == 160
    assert beats[0] == gm.encode_node(nodes[0])[0]
    assert beats[4] == gm.encode_node(nodes[0])[4]
    assert beats[5] == gm.encode_node(nodes[1])[0]
    assert beats[159] == gm.encode_node(nodes[31])[4]
    assert gm.line_address(0x1000, 3, 0) == 0x1000 + 60
    assert gm.line_address(0xFFFFFFF0, 1, 0) == 4

    image = gm.MemoryImage()
    image.store_treelet(0xFFFFFFF0, 1, nodes)
    assert image.line(4) == beats[0:8]
    assert image.line(4 + 19) == beats[152:160]
    assert gm.beat_bytes(beats[9])[0] == beats[9] & 0xFF


def test_refill_writes_every_row_in_order():
    image = scene([40], node_base=0x200)
    cluster = gm.Cluster(image)
    apply_config(cluster, node_base=0x200)
    expected = [[], []]

    offer(cluster, expected, 0, (40 << 5) | 13, 1, 3, node_base=0x200)
    assert cluster.run()

    check_responses(cluster, expected)
    assert cluster.line_log == [0x200 + 800 + j for j in range(20)]
    store = cluster.store
    slot = store.find_slot(40)
    for local in range(32):
        index = (40 << 5) | local
        assert store.banks[local & 3][gm.row_of(slot, index)] == image.words(0x200, index)


# RESIDENCY

def test_victim_needs_zero_counts_on_both_ports():
    store = gm.Store()
    for s, slot in enumerate(store.slots):
        slot.state = gm.RESIDENT
        slot.tag = 100 + s
        slot.allocated = 40 - s
        slot.count = [1, 0] if s % 2 else [0, 1]
    assert store.victim(set()) is None

    store.slots[9].count = [0, 0]
    store.slots[20].count = [0, 0]
    assert store.victim(set()) == 9
    assert store.victim({20}) == 9
    assert store.victim({9}) == 20

    store.slots[25].count = [0, 0]
    store.slots[25].state = gm.INVALID
    assert store.victim(set()) == 25

    store.slots[25].state = gm.FILLING
    assert store.victim(set()) == 9


def test_resident_victims_in_turn_from_the_last_claim():
    store = gm.Store()
    for s, slot in enumerate(store.slots):
        slot.state = gm.RESIDENT
        slot.tag = 100 + s
    store.last_claim = 12
    assert store.victim(set()) == 13

    store.slots[13].count = [1, 0]
    assert store.victim(set()) == 14

    store.last_claim = 31
    assert store.victim(set()) == 0
    assert store.victim({0}) == 31


def test_no_slot_is_refilled_while_referenced():
    treelets = list(range(48))
    image = scene(treelets, seed=3)
    cluster = gm.Cluster(image)
    store = cluster.store
    rng = random.Random(5)
    expected = [[], []]
    for n in range(300):
        port = n % 2
        treelet = rng.choice(treelets[:16]) if port == 0 else rng.choice(treelets)
        offer(cluster, expected, port, (treelet << 5) | rng.randrange(32), n & 0xFF, rng.randrange(8))

    for cycle in range(40000):
        cluster.ready = [cycle % 400 > 300, rng.random() < 0.8]
        before = [(slot.tag, slot.state, slot.count[:]) for slot in store.slots]
        cluster.step()
        for s, (tag, state, count) in enumerate(before):
            if count != [0, 0]:
                assert store.slots[s].tag == tag
                assert store.slots[s].state != gm.INVALID
        if cluster.idle():
            break

    assert cluster.idle()
    check_responses(cluster, expected)


def test_pinned_slot_left_invalid_is_fetched_on_demand():
    image = scene(range(4), node_base=0x80, seed=11)
    cluster = gm.Cluster(image)
    store = cluster.store
    apply_config(cluster, pinned=3, node_base=0x80)
    assert all(slot.state == gm.INVALID for slot in store.slots)
    expected = [[], []]

    offer(cluster, expected, 1, (1 << 5) | 30, 9, 6, node_base=0x80)
    assert cluster.run()

    check_responses(cluster, expected)
    assert store.slots[1].state == gm.RESIDENT
    assert store.slots[1].tag == 1
    assert cluster.line_log == [0x80 + 20 + j for j in range(20)]

    cluster.line_log.clear()
    assert store.start_command(gm.PRELOAD)
    assert run_until(cluster, lambda: not store.busy)
    assert cluster.line_log == [0x80 + j for j in range(60)]
    assert [slot.state for slot in store.slots[:3]] == [gm.RESIDENT] * 3


def test_held_port_leaves_a_slot_for_the_other_port():
    pinned = 28
    image = scene(range(pinned, 60), seed=13)
    cluster = gm.Cluster(image)
    store = cluster.store
    apply_config(cluster, pinned=pinned)
    managed = gm.SLOTS - pinned
    expected = [[], []]

    cluster.ready[0] = False
    for n, treelet in enumerate(range(30, 36)):
        offer(cluster, expected, 0, (treelet << 5) | n, n, 0)
    for n, treelet in enumerate(range(40, 56)):
        offer(cluster, expected, 1, (treelet << 5) | n, n, 1)

    def port1_done():
        return len(cluster.responses[1]) == len(expected[1])

    seen_limit = False
    for _ in range(20000):
        cluster.step()
        assert store.held_slots(0) <= managed - 1
        assert store.held_slots(1) <= managed - 1
        seen_limit = seen_limit or store.lookup_stall[0] == "hold limit"
        if port1_done():
            break
    assert port1_done()
    assert seen_limit
    assert cluster.responses[0] == []

    cluster.ready[0] = True
    assert cluster.run()
    check_responses(cluster, expected)


def test_hits_count_toward_the_hold_limit():
    pinned = 29
    image = scene(range(pinned, 40), seed=17)
    cluster = gm.Cluster(image)
    store = cluster.store
    apply_config(cluster, pinned=pinned)
    expected = [[], []]

    for treelet in (29, 30, 31):
        offer(cluster, expected, 1, treelet << 5, treelet, 0)
    assert cluster.run()

    cluster.ready[0] = False
    for treelet in (29, 30, 31):
        offer(cluster, expected, 0, (treelet << 5) | 1, treelet, 0)
    for _ in range(200):
        cluster.step()
    assert store.held_slots(0) == 2
    assert store.lookup_stall[0] == "hold limit"

    offer(cluster, expected, 1, 35 << 5, 35, 2)
    assert run_until(cluster, lambda: len(cluster.responses[1]) == 4)

    cluster.ready[0] = True
    assert cluster.run()
    check_responses(cluster, expected)


def test_both_ports_missing_one_treelet_fetch_it_once():
    image = scene([50, 51], seed=19)
    cluster = gm.Cluster(image)
    expected = [[], []]

    offer(cluster, expected, 0, (50 << 5) | 4, 1, 2)
    offer(cluster, expected, 1, (50 << 5) | 9, 2, 5)
    assert cluster.run()
    assert cluster.line_log == [1000 + j for j in range(20)]

    cluster.line_log.clear()
    offer(cluster, expected, 1, (51 << 5) | 1, 3, 0)
    offer(cluster, expected, 0, (52 << 5) | 1, 4, 0)
    assert cluster.run()
    assert cluster.line_log[0] == 1040
    assert cluster.line_log[20] == 1020
    check_responses(cluster, expected)


def test_claims_wait_for_room_in_the_refill_queue():
    treelets = list(range(100, 112))
    image = scene(treelets, seed=21)
    cluster = gm.Cluster(image)
    store = cluster.store
    expected = [[], []]

    for n, treelet in enumerate(treelets):
        offer(cluster, expected, n % 2, (treelet << 5) | n, n, n % 8)
    seen_full = False
    for _ in range(20000):
        cluster.step()
        assert len(store.refill_queue) <= 4
        assert len(store.outstanding) <= 2
        seen_full = seen_full or store.lookup_stall[0] == "refill queue full" or store.lookup_stall[1] == "refill queue full"
        if cluster.idle():
            break

    assert seen_full
    assert cluster.idle()
    check_responses(cluster, expected)
    assert sorted(cluster.line_log) == sorted(20 * t + j for t in treelets for j in range(20))


def test_claims_take_turns_when_one_port_keeps_missing():
    stream = list(range(200, 212))
    image = scene(stream + [300], seed=23)
    cluster = gm.Cluster(image)
    expected = [[], []]

    for n, treelet in enumerate(stream):
        offer(cluster, expected, 0, (treelet << 5) | n, n, n % 8)
    for _ in range(30):
        cluster.step()
    started = -(-len(cluster.line_log) // 20)
    offer(cluster, expected, 1, (300 << 5) | 3, 99, 1)
    assert cluster.run()

    order = [line // 20 for line in cluster.line_log[::20]]
    assert order.index(300) - started <= 5
    check_responses(cluster, expected)


@pytest.mark.parametrize("offset", range(-4, 5))
def test_ray_arriving_around_completion_is_woken(offset):
    image = scene([60], seed=23)
    cluster = gm.Cluster(image)
    store = cluster.store
    expected = [[], []]

    offer(cluster, expected, 0, 60 << 5, 1, 0)
    assert run_until(cluster, lambda: store.outstanding and store.outstanding[0].beats == 159 + min(offset, 0))
    for _ in range(max(offset, 0)):
        cluster.step()

    offer(cluster, expected, 1, (60 << 5) | 31, 2, 7)
    assert cluster.run(limit=200)
    check_responses(cluster, expected)


def test_dropped_responses_are_replayed_with_their_reference():
    image = scene([70, 71, 72], seed=29)
    cluster = gm.Cluster(image)
    store = cluster.store
    rng = random.Random(31)
    expected = [[], []]

    for n in range(3):
        offer(cluster, expected, 0, ((70 + n) << 5), n, 0)
    assert cluster.run()

    for n in range(120):
        offer(cluster, expected, 0, ((70 + n % 3) << 5) | rng.randrange(32), n, rng.randrange(8))
    for cycle in range(5000):
        cluster.ready[0] = cycle % 7 == 0
        cluster.step()
        if cluster.idle():
            break

    assert cluster.idle()
    assert store.replays > 0
    assert store.references() == 0
    check_responses(cluster, expected)


# COMMANDS

def test_command_register_rules():
    image = scene([80], seed=37)
    cluster = gm.Cluster(image)
    store = cluster.store

    assert store.apb_write(gm.ADDRESS_PINNED, 31)
    assert store.apb_read(gm.ADDRESS_PINNED) == (0, False)
    assert store.apb_write(gm.ADDRESS_COMMAND, 4)
    assert store.apb_read(gm.ADDRESS_ID) == (0x47420001, False)
    assert store.apb_read(0x030) == (0, True)

    expected = [[], []]
    offer(cluster, expected, 0, 80 << 5, 1, 0)
    cluster.step()
    cluster.step()
    assert not store.apb_write(gm.ADDRESS_COMMAND, gm.FLUSH)
    assert store.apb_read(gm.ADDRESS_STATUS)[0] & 2
    assert store.apb_write(gm.ADDRESS_COMMAND, gm.APPLY)
    assert cluster.run()
    assert not store.busy
    check_responses(cluster, expected)
    assert all(slot.state == gm.INVALID for slot in store.slots)


def test_apply_changes_base_and_enable():
    old = scene([90], node_base=0, seed=41)
    new = scene([90], node_base=0x4000, seed=43)
    old.lines.update(new.lines)
    old.nodes.update(new.nodes)
    cluster = gm.Cluster(old)
    store = cluster.store
    expected = [[], []]

    offer(cluster, expected, 0, (90 << 5) | 5, 1, 3)
    assert cluster.run()
    apply_config(cluster, pinned=2, node_base=0x4000)
    assert store.apb_read(gm.ADDRESS_STATUS) == (1 | 2 << 8, False)
    assert store.apb_read(gm.ADDRESS_APPLIED_BASE) == (0x4000, False)

    offer(cluster, expected, 1, (90 << 5) | 5, 2, 3, node_base=0x4000)
    assert cluster.run()
    check_responses(cluster, expected)

    apply_config(cluster, pinned=2, node_base=0x4000, enable=0)
    assert not store.request_ready(0)
    assert not store.request_ready(1)


def test_flush_keeps_pinned_and_preload_waits_for_last_treelet():
    image = scene(range(2), seed=47)
    image.nodes.update(scene([100], seed=53).nodes)
    image.lines.update(scene([100], seed=53).lines)
    cluster = gm.Cluster(image)
    store = cluster.store
    apply_config(cluster, pinned=2)
    expected = [[], []]

    assert store.start_command(gm.PRELOAD)
    offer(cluster, expected, 0, (1 << 5) | 3, 1, 4)
    offer(cluster, expected, 1, 100 << 5, 2, 4)
    cluster.step()
    assert store.busy
    assert run_until(cluster, lambda: not store.busy)
    assert [slot.state for slot in store.slots[:2]] == [gm.RESIDENT] * 2

    assert cluster.run()
    assert cluster.line_log == list(range(20)) + list(range(2000, 2020)) + list(range(20, 40))
    assert store.start_command(gm.FLUSH)
    assert run_until(cluster, lambda: not store.busy)
    assert [slot.state for slot in store.slots[:2]] == [gm.RESIDENT] * 2
    assert all(slot.state == gm.INVALID for slot in store.slots[2:])
    check_responses(cluster, expected)


# RESETS

def test_core_reset_mid_refill_drops_owed_lines():
    image = scene([110, 111], seed=59)
    cluster = gm.Cluster(image)
    store = cluster.store
    assert not store.apb_write(gm.ADDRESS_NODE_BASE, 0x10)
    expected = [[], []]

    cluster.offer(0, 110 << 5, 1, 0)
    assert run_until(cluster, lambda: store.outstanding and store.outstanding[0].beats == 70)
    cluster.set_core_reset(True)
    assert store.apb_read(gm.ADDRESS_STATUS) == (0, True)
    assert store.apb_write(gm.ADDRESS_COMMAND, gm.FLUSH)
    assert not store.request_ready(0)
    cluster.step()
    cluster.set_core_reset(False)

    assert store.apb_read(gm.ADDRESS_NODE_BASE) == (0x10, False)
    assert store.references() == 0
    assert all(slot.state == gm.INVALID for slot in store.slots)
    offer(cluster, expected, 1, (111 << 5) | 17, 2, 1)
    assert cluster.run()
    check_responses(cluster, expected)


def test_apb_reset_leaves_core_running():
    image = scene([120], node_base=0x300, seed=61)
    cluster = gm.Cluster(image)
    store = cluster.store
    apply_config(cluster, pinned=4, node_base=0x300)
    expected = [[], []]

    offer(cluster, expected, 0, (120 << 5) | 2, 1, 2, node_base=0x300)
    cluster.step()
    store.set_apb_reset(True)
    store.set_apb_reset(False)

    assert store.apb_read(gm.ADDRESS_PINNED) == (0, False)
    assert store.apb_read(gm.ADDRESS_STATUS) == (1 | 4 << 8, False)
    assert cluster.run()
    check_responses(cluster, expected)


# WORKLOAD

def test_random_traffic_is_answered_with_stored_contents():
    treelets = list(range(40))
    image = scene(treelets, seed=67)
    cluster = gm.Cluster(image)
    store = cluster.store
    rng = random.Random(71)
    apply_config(cluster, pinned=6)
    assert store.start_command(gm.PRELOAD)
    expected = [[], []]

    for n in range(800):
        port = rng.randrange(2)
        offer(cluster, expected, port, (rng.choice(treelets) << 5) | rng.randrange(32), n & 0xFF, rng.randrange(8))
    for _ in range(60000):
        cluster.ready = [rng.random() < 0.6, rng.random() < 0.9]
        cluster.step()
        assert store.held_slots(0) < store.managed
        assert store.held_slots(1) < store.managed
        if cluster.idle():
            break

    assert cluster.idle()
    assert store.references() == 0
    check_responses(cluster, expected)
