# Behavioural model of Visalia-ICC

import formats
import host
from host import BusError

SETS = 128
WAYS = 4
NODE_SLOTS = 64

LOOKUP = 0
UPDATE = 1

STATUS_HIT = 0
STATUS_SERVED = 1
STATUS_INTEGRITY = 2
STATUS_BUS = 3

ERROR_CONTEXT_MAC = 1
ERROR_NODE_MAC = 2
ERROR_READ = 3
ERROR_WRITE = 4

OKAY = "OKAY"
SLVERR = "SLVERR"

CTRL_ENABLE = 1
CTRL_FLUSH = 2
CTRL_RESUME = 4
CTRL_DISCARD = 8


class OperationFailed(Exception):
    def __init__(self, status, kind, address):
        super().__init__(f"status {status}, kind {kind} at {address:#x}")
        self.status = status
        self.kind = kind
        self.address = address


class Line:
    def __init__(self):
        self.valid = False
        self.dirty = False
        self.tag = 0
        self.data = 0


class ContextCache:
    """128 sets of four ways, tree-PLRU per set."""

    def __init__(self):
        self.lines = [[Line() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS

    def find(self, context):
        lines = self.lines[context % SETS]
        for way in range(WAYS):
            if lines[way].valid and lines[way].tag == context // SETS:
                return way
        return None

    def victim(self, set_index):
        for way in range(WAYS):
            if not self.lines[set_index][way].valid:
                return way
        bits = self.plru[set_index]
        if bits & 1 == 0:
            return (bits >> 1) & 1
        return 2 + ((bits >> 2) & 1)

    def touch(self, set_index, way):
        # point every bit on the way's path away from it
        bits = self.plru[set_index]
        if way < 2:
            bits |= 1
            bits = (bits & ~2) | (2 if way == 0 else 0)
        else:
            bits &= ~1
            bits = (bits & ~4) | (4 if way == 2 else 0)
        self.plru[set_index] = bits

    def dirty_slots(self):
        """Slots {set, way} that are dirty, lowest first."""
        return [4 * s + w for s in range(SETS) for w in range(WAYS) if self.lines[s][w].dirty]

    def invalidate(self):
        for lines in self.lines:
            for line in lines:
                line.valid = False
                line.dirty = False


class Node:
    def __init__(self, level, index, counters):
        self.level = level
        self.index = index
        self.counters = list(counters)
        self.dirty = False
        self.used = 0


class CounterCache:
    """64 nodes, fully associative. The model evicts the least recently used node that may go."""

    def __init__(self):
        self.slots = [None] * NODE_SLOTS
        self.clock = 0

    def get(self, level, index):
        for node in self.slots:
            if node and node.level == level and node.index == index:
                return node
        return None

    def use(self, node):
        self.clock += 1
        node.used = self.clock

    def cached_children(self, node):
        return sum(1 for other in self.slots
                   if other and other.level == node.level - 1 and other.index >> 3 == node.index)

    def nodes(self):
        return [node for node in self.slots if node]

    def check_invariant(self):
        for node in self.nodes():
            parent, _ = host.node_counter_owner(node.level, node.index)
            assert parent is None or self.get(*parent), f"node {node.level},{node.index} has no parent cached"
        keys = [(node.level, node.index) for node in self.nodes()]
        assert len(keys) == len(set(keys)), "a node is cached twice"

    def invalidate(self):
        self.slots = [None] * NODE_SLOTS


class VisaliaModel:
    """Request-level model: each request, flush and control write completes before the next starts.

    A hit that waited in the pending queue answers status 1 in the block, where this model answers 0.
    """

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else host.HostMemory()
        self.core_reset()

    # registers

    def core_reset(self):
        self.enabled = False
        self.hold = False
        self.flush_done = False
        self.flush_failed = False
        self.aes_key = 0
        self.hash_key = 0
        self.bases = {"ctx": 0, "mac": 0, "tree": 0}
        self.root = [0] * 4
        self.error_count = 0
        self.error_kind = 0
        self.error_logged = False
        self.error_address = 0
        self.irq_status = 0
        self.contexts = ContextCache()
        self.counters = CounterCache()

    def load(self, aes_key=None, hash_key=None, ctx_base=None, mac_base=None, tree_base=None, root=None):
        """Writes to the protected registers: refused while enabled."""
        if self.enabled:
            return SLVERR
        if aes_key is not None:
            self.aes_key = aes_key
        if hash_key is not None:
            self.hash_key = hash_key
        if ctx_base is not None:
            self.bases["ctx"] = ctx_base & ~63
        if mac_base is not None:
            self.bases["mac"] = mac_base & ~7
        if tree_base is not None:
            self.bases["tree"] = tree_base & ~63
        if root is not None:
            self.root = list(root)
        return OKAY

    def write_ctrl(self, value):
        enable = bool(value & CTRL_ENABLE)
        flush = bool(value & CTRL_FLUSH)
        resume = bool(value & CTRL_RESUME)
        discard = bool(value & CTRL_DISCARD)
        if flush and resume:
            return SLVERR

        # disabled: only ENABLE acts
        if not self.enabled:
            if not enable:
                return OKAY
            if self.hash_key == 0:
                return SLVERR
            self.enabled = True
            return OKAY

        # enabled, ENABLE kept
        if enable:
            if flush:
                self.flush()
            elif resume and (self.flush_done or self.flush_failed):
                self.hold = False
                self.flush_done = False
                self.flush_failed = False
            return OKAY

        # enabled, ENABLE cleared
        if self.flush_done or discard:
            self.enabled = False
            self.hold = False
            self.flush_done = False
            self.flush_failed = False
            self.contexts.invalidate()
            self.counters.invalidate()
            if discard:
                # dropped dirty lines may hold counters already used on the bus
                self.aes_key = 0
                self.hash_key = 0
                self.root = [0] * 4
            return OKAY
        return SLVERR

    def _log(self, failure):
        self.error_count = min(self.error_count + 1, (1 << 32) - 1)
        self.error_kind = failure.kind
        self.error_address = failure.address
        self.error_logged = True
        self.irq_status |= 2

    # counter tree

    def _parent_counter(self, level, index):
        parent, position = host.node_counter_owner(level, index)
        if parent is None:
            return self.root[position]
        node = self.counters.get(*parent)
        assert node, "parent of a cached node is not cached"
        return node.counters[position]

    def _bump_parent(self, level, index):
        parent, position = host.node_counter_owner(level, index)
        if parent is None:
            self.root[position] += 1
            assert self.root[position] <= formats.MASK56
            return self.root[position]
        node = self.counters.get(*parent)
        node.counters[position] += 1
        assert node.counters[position] <= formats.MASK56
        node.dirty = True
        return node.counters[position]

    def _write_node(self, node):
        # the parent's counter moves first and never goes back, even when the write fails
        counter = self._bump_parent(node.level, node.index)
        address = host.node_address(self.bases, node.level, node.index)
        bits = formats.pack_node(node.counters)
        mac = formats.node_mac(self.aes_key, self.hash_key, address, counter, bits)
        try:
            self.memory.write(address, 2, bits | (mac << 448))
        except BusError as error:
            raise OperationFailed(STATUS_BUS, ERROR_WRITE, error.address)
        node.dirty = False

    def _allocate(self, walk):
        for slot, node in enumerate(self.counters.slots):
            if node is None:
                return slot
        candidates = [(node.used, slot) for slot, node in enumerate(self.counters.slots)
                      if (node.level, node.index) not in walk and self.counters.cached_children(node) == 0]
        _, slot = min(candidates)
        node = self.counters.slots[slot]
        if node.dirty:
            self._write_node(node)
        self.counters.slots[slot] = None
        return slot

    def _walk(self, leaf_index):
        """Make leaf (1, leaf_index) cached, verifying each node read on the way down."""
        path = [(level, leaf_index >> (3 * (level - 1))) for level in range(1, host.LEVELS + 1)]
        start = host.LEVELS + 1
        for level, index in path:
            node = self.counters.get(level, index)
            if node:
                start = level
                break
        walk = set()
        for level, index in path[start - 1:]:
            self.counters.use(self.counters.get(level, index))
            walk.add((level, index))
        for level in range(start - 1, 0, -1):
            index = path[level - 1][1]
            counter = self._parent_counter(level, index)
            slot = self._allocate(walk)
            address = host.node_address(self.bases, level, index)
            if counter == 0:
                counters = [0] * 8
            else:
                try:
                    bits = self.memory.read(address, 2)
                except BusError as error:
                    raise OperationFailed(STATUS_BUS, ERROR_READ, error.address)
                counters, mac = formats.unpack_node(bits)
                expected = formats.node_mac(self.aes_key, self.hash_key, address, counter, bits & ((1 << 448) - 1))
                if mac != expected:
                    raise OperationFailed(STATUS_INTEGRITY, ERROR_NODE_MAC, address)
            node = Node(level, index, counters)
            self.counters.slots[slot] = node
            self.counters.use(node)
            walk.add((level, index))
        return self.counters.get(1, leaf_index)

    # contexts

    def _write_context(self, set_index, way):
        line = self.contexts.lines[set_index][way]
        context = line.tag * SETS + set_index
        (_, leaf_index), position = host.context_counter_owner(context)
        leaf = self._walk(leaf_index)
        leaf.counters[position] += 1
        assert leaf.counters[position] <= formats.MASK56
        leaf.dirty = True
        counter = leaf.counters[position]
        address = host.context_address(self.bases, context)
        ciphertext = formats.encrypt_context(self.aes_key, address, counter, line.data)
        mac = formats.context_mac(self.aes_key, self.hash_key, address, counter, ciphertext)
        mac_beat, lane, strobe = host.mac_transaction(self.bases, context)

        # both writes are issued, and the first error is the one logged
        failure = None
        for beat_address, beats, value, strobes in ((address, 2, ciphertext, None),
                                                    (mac_beat, 1, mac << (8 * lane), [strobe])):
            try:
                self.memory.write(beat_address, beats, value, strobes)
            except BusError as error:
                failure = failure or OperationFailed(STATUS_BUS, ERROR_WRITE, error.address)
        if failure:
            raise failure

    def _fetch_context(self, context):
        (_, leaf_index), position = host.context_counter_owner(context)
        leaf = self._walk(leaf_index)
        counter = leaf.counters[position]
        if counter == 0:
            return 0
        address = host.context_address(self.bases, context)
        mac_beat, lane, _ = host.mac_transaction(self.bases, context)
        try:
            ciphertext = self.memory.read(address, 2)
            mac = (self.memory.read(mac_beat, 1) >> (8 * lane)) & formats.MASK64
        except BusError as error:
            raise OperationFailed(STATUS_BUS, ERROR_READ, error.address)
        if formats.context_mac(self.aes_key, self.hash_key, address, counter, ciphertext) != mac:
            raise OperationFailed(STATUS_INTEGRITY, ERROR_CONTEXT_MAC, address)
        return formats.encrypt_context(self.aes_key, address, counter, ciphertext)

    def request(self, op, context, data=0):
        """One request on the packet-pipeline port. Returns (rsp_status, rsp_data)."""
        assert self.enabled and not self.hold, "req_ready is 0"
        assert 0 <= context < host.CONTEXTS and 0 <= data <= formats.MASK512
        set_index = context % SETS
        way = self.contexts.find(context)

        # hit
        if way is not None:
            line = self.contexts.lines[set_index][way]
            self.contexts.touch(set_index, way)
            if op == UPDATE:
                line.data = data
                line.dirty = True
                return STATUS_HIT, 0
            return STATUS_HIT, line.data

        # miss: write back a dirty victim, then fill or allocate
        # A victim whose fill then fails stays dirty, so it is written again later.
        way = self.contexts.victim(set_index)
        line = self.contexts.lines[set_index][way]
        try:
            if line.valid and line.dirty:
                self._write_context(set_index, way)
            if op == UPDATE:
                contents = data
            else:
                contents = self._fetch_context(context)
        except OperationFailed as failure:
            self._log(failure)
            return failure.status, 0
        line.valid = True
        line.dirty = op == UPDATE
        line.tag = context // SETS
        line.data = contents
        self.contexts.touch(set_index, way)
        return STATUS_SERVED, (0 if op == UPDATE else contents)

    # flush

    def flush(self):
        """Write back every dirty context, then every dirty node, leaves first. Returns True on FLUSH_DONE."""
        self.hold = True
        self.flush_done = False
        self.flush_failed = False
        try:
            for slot in self.contexts.dirty_slots():
                self._write_context(slot // WAYS, slot % WAYS)
                self.contexts.lines[slot // WAYS][slot % WAYS].dirty = False
            for level in range(1, host.LEVELS + 1):
                for node in self.counters.nodes():
                    if node.level == level and node.dirty:
                        self._write_node(node)
        except OperationFailed as failure:
            self._log(failure)
            self.flush_failed = True
        else:
            self.flush_done = True
        self.irq_status |= 1
        return self.flush_done

    def dirty_nodes(self):
        return [node for node in self.counters.nodes() if node.dirty]

    def verify(self):
        """The host image checked from the root registers: {context: plaintext} of every written context."""
        return host.verify_image(self.memory, (self.aes_key, self.hash_key), self.bases, self.root)
