# Host memory layout and counter tree

import formats

LEVELS = 6
CONTEXTS = 1 << 20

# typed from the interface table, checked against the level sizes by the self-test
LEVEL_OFFSET = {1: 0x000000, 2: 0x800000, 3: 0x900000, 4: 0x920000, 5: 0x924000, 6: 0x924800}

OKAY = 0
SLVERR = 2


def nodes_at_level(level):
    return 1 << (20 - 3 * level)


def context_address(bases, context):
    return bases["ctx"] + 64 * context


def mac_address(bases, context):
    return bases["mac"] + 8 * context


def node_address(bases, level, index):
    assert 1 <= level <= LEVELS and 0 <= index < nodes_at_level(level)
    return bases["tree"] + LEVEL_OFFSET[level] + 64 * index


def context_counter_owner(context):
    """The leaf that holds a context's counter, and the counter's position in it."""
    return (1, context >> 3), context & 7


def node_counter_owner(level, index):
    """The parent node (None for the on-chip root) and the counter's position."""
    if level < LEVELS:
        return (level + 1, index >> 3), index & 7
    return None, index


class BusError(Exception):
    def __init__(self, address):
        super().__init__(hex(address))
        self.address = address


class HostMemory:
    """Sparse byte memory behind the NoC, with a log of AXI transactions and injected errors."""

    def __init__(self):
        self.beats = {}
        self.log = []
        self.failing_reads = {}
        self.failing_writes = {}

    # injected errors: the next `count` transactions at this address answer SLVERR
    def fail_read(self, address, count=1):
        self.failing_reads[address] = self.failing_reads.get(address, 0) + count

    def fail_write(self, address, count=1):
        self.failing_writes[address] = self.failing_writes.get(address, 0) + count

    def _take_failure(self, table, address):
        if table.get(address, 0) > 0:
            table[address] -= 1
            return True
        return False

    def peek(self, address, length):
        """Little-endian value of `length` bytes, without a transaction."""
        value = 0
        for n in range(length):
            beat = self.beats.get((address + n) & ~31)
            byte = beat[(address + n) & 31] if beat else 0
            value |= byte << (8 * n)
        return value

    def poke(self, address, length, value):
        for n in range(length):
            beat = self.beats.setdefault((address + n) & ~31, bytearray(32))
            beat[(address + n) & 31] = (value >> (8 * n)) & 0xFF

    def read(self, address, beats):
        """An INCR burst of 32-byte beats; returns the data as one little-endian integer."""
        assert address % 32 == 0
        self.log.append(("read", address, beats, None))
        if self._take_failure(self.failing_reads, address):
            raise BusError(address)
        return self.peek(address, 32 * beats)

    def write(self, address, beats, value, strobes=None):
        """Strobes are one 32-bit mask for each beat; None sets every strobe."""
        assert address % 32 == 0
        if strobes is None:
            strobes = [0xFFFFFFFF] * beats
        self.log.append(("write", address, beats, list(strobes)))
        if self._take_failure(self.failing_writes, address):
            raise BusError(address)
        for b in range(beats):
            for lane in range(32):
                if (strobes[b] >> lane) & 1:
                    byte = (value >> (8 * (32 * b + lane))) & 0xFF
                    self.poke(address + 32 * b + lane, 1, byte)

    def reads_since(self, mark):
        return [entry for entry in self.log[mark:] if entry[0] == "read"]


def mac_transaction(bases, context):
    """AXI address, byte lane and strobe of the MAC of a context."""
    address = mac_address(bases, context)
    lane = address % 32
    return address - lane, lane, 0xFF << lane


class IntegrityError(Exception):
    def __init__(self, kind, address):
        super().__init__(f"kind {kind} at {address:#x}")
        self.kind = kind
        self.address = address


def verify_image(memory, keys, bases, root):
    """Check every written node and context from the root down.

    Returns {context: plaintext} for every context whose counter is not zero. Raises IntegrityError
    on the first context or node that does not verify. Reads use peek, so the log is untouched.
    """
    aes_key, hash_key = keys
    plaintexts = {}
    pending = [(LEVELS, j, root[j]) for j in range(nodes_at_level(LEVELS)) if root[j]]
    while pending:
        level, index, parent_counter = pending.pop()
        address = node_address(bases, level, index)
        bits = memory.peek(address, 64)
        counters, mac = formats.unpack_node(bits)
        if formats.node_mac(aes_key, hash_key, address, parent_counter, bits & ((1 << 448) - 1)) != mac:
            raise IntegrityError(2, address)
        for c, counter in enumerate(counters):
            if counter == 0:
                continue
            child = 8 * index + c
            if level > 1:
                pending.append((level - 1, child, counter))
                continue
            address = context_address(bases, child)
            ciphertext = memory.peek(address, 64)
            mac = memory.peek(mac_address(bases, child), 8)
            if formats.context_mac(aes_key, hash_key, address, counter, ciphertext) != mac:
                raise IntegrityError(1, address)
            plaintexts[child] = formats.encrypt_context(aes_key, address, counter, ciphertext)
    return plaintexts
