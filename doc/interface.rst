Visalia-ICC interface
=====================

Visalia-ICC keeps 512 connection contexts of 64 bytes on chip and spills them to host
memory. A spilled context is encrypted with AES-128 in counter mode and carries a 64-bit
Carter-Wegman MAC. The write counters that bind each MAC form an 8-ary tree in host memory,
and the four counters at its root stay on chip. This page gives what is seen at the ports
and registers, fully enough to verify the block from it. All numbers that a testbench needs
are given here once.

Clocks and resets
-----------------

=============== ========= ==================================================================
Port            Direction Meaning
=============== ========= ==================================================================
``clk``         in        Core clock, 943.4 ps (1.06 GHz).
``lite_clk``    in        Register-interface clock, twice the ``clk`` period, rising edges
                          aligned with rising edges of ``clk``. It is made outside the block
                          from the same source and is synchronous to ``clk``.
``rst_n``       in        Core reset, active low, synchronous to ``clk``.
``lite_rst_n``  in        Register-interface reset, active low, synchronous to ``lite_clk``.
=============== ========= ==================================================================

Every flip-flop resets synchronously. A reset must stay low for its minimum length:

============== =================== ============================================================
Reset          Minimum low time    What it must clear
============== =================== ============================================================
``rst_n``      16 ``clk`` cycles   The port handshake registers and the registered reset flag
                                   (1 cycle), every other ``clk`` register, gated or not, from
                                   the flag (1 cycle after it), and the register interface's
                                   view of the core reset (two ``lite_clk`` cycles, so four
                                   ``clk`` cycles). The longest of these is 4 cycles, so 16
                                   leaves 12 cycles of margin.
``lite_rst_n`` 8 ``lite_clk``      The register-interface channel logic (1 cycle), its
               cycles              registered reset flag (1 cycle), and the core side of the
                                   request/acknowledge handshake, which must see the request
                                   fall and drop its acknowledge (two ``lite_clk`` cycles).
============== =================== ============================================================

What each reset does on its own:

- ``rst_n`` low clears the enable bit, the keys, the bases, the root counters, the error log,
  every valid and dirty bit of both caches, the pending queue and the sequencer. While it is
  low, ``req_ready``, ``rsp_valid`` and every ``m_axi_*`` valid and ready are 0, and the
  register interface accepts no transfer (``s_axil_awready``, ``s_axil_wready`` and
  ``s_axil_arready`` are 0 from the first ``lite_clk`` edge that sees ``rst_n`` low). A register
  access that is still open at that edge, or is taken at it, is answered SLVERR (a read
  returns 0). The registers reset, so it has no lasting effect. The NoC must be reset together with the block, as AXI4 requires of both ends of a
  link: no response of a transaction issued before the reset may arrive after it.
- ``lite_rst_n`` low clears the register-interface channel logic and ``irq``. While it is low
  every ``s_axil_*`` output is 0. The core registers keep their values, and the cache keeps
  serving the packet pipeline. A register access that the core side had already taken
  completes inside the core, and its answer is dropped.
- Both resets together do both.

The ``rst_n`` port drives only the port handshake registers (``req_ready``, ``rsp_valid``,
``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready``),
the register interface and a registered reset flag. Every other ``clk`` register resets from
the flag, so it clears one cycle after the handshake registers at the start of a reset and is
held one cycle longer at its end. At the first edge that sees ``rst_n`` high the handshake
registers take their next values from state that is already cleared, so they stay 0. A
transfer that the port takes at the first edge that sees ``rst_n`` low is dropped at the next
edge. Every synchronous reset clears a register in one edge, so the pipeline stages and the
pending queue need no cycles of their own.

After ``rst_n`` rises the block is disabled, so ``req_ready`` stays 0 until software sets the
enable bit. A write offered after the first ``lite_clk`` edge that samples both resets high is
accepted at the next edge, and a read one edge later. The ready signals are
registers, and a read waits one cycle so that a write offered with it goes first.

Packet-pipeline port (west edge)
--------------------------------

=============== ========= ==================================================================
Port            Direction Meaning
=============== ========= ==================================================================
``req_valid``   in        A request is offered.
``req_ready``   out       A register output. A request is accepted at a rising edge of
                          ``clk`` where ``req_valid`` and ``req_ready`` are both 1.
``req_op``      in        0 lookup, 1 update.
``req_id``      in        20-bit connection ID.
``req_data``    in        512-bit context, written by an update; ignored by a lookup.
``rsp_valid``   out       A response is given in this cycle. There is no ready: the packet
                          pipeline reserves room for every request that it issues.
``rsp_id``      out       The ``req_id`` of the request answered.
``rsp_status``  out       See below.
``rsp_data``    out       For a lookup with status 0 or 1, the context. Otherwise 0.
=============== ========= ==================================================================

``rsp_status``:

===== ============================================================================
Code  Meaning
===== ============================================================================
0     Hit, answered by the hit pipeline.
1     Served by the sequencer: a miss, or a request that waited in the pending
      queue (behind a request with the same ID, or because its context was
      being evicted).
2     Integrity failure. A context, its MAC or a tree node read from host memory
      did not verify. Nothing was installed.
3     Bus error. A read or a write on the NoC returned SLVERR or DECERR.
===== ============================================================================

Every accepted request gets exactly one response. A context that was never written (its
counter is 0) reads as all zeros, with no host read.

Latency and throughput. A request answered with status 0 has ``rsp_valid`` high exactly five
cycles after its acceptance: accepted at edge 0, the response is sampled by the packet
pipeline at edge 5. With ``req_valid`` held high and every request a hit, one request is
accepted and one answered in every cycle, so 64 back-to-back hits take 63 + 5 = 68 cycles
from the acceptance of the first to the response of the last.

``req_ready`` is 0 while the block is disabled, while a flush holds the port (see `Flush`_),
in a cycle that the sequencer takes for its own tag or bank access, and while the pending queue
(four entries) might not have room for every request in flight: the queue entries, the
requests in S0 and S1 and the one that would be accepted may not add up to more than three. The
packet pipeline must not assume a request is accepted before it sees ``req_ready`` high.

Cache organisation. The cache has 128 sets of four ways. Set = ``req_id[6:0]``, tag =
``req_id[19:7]``. The victim in a set is the lowest-numbered invalid way, else the way chosen
by the set's tree-PLRU bits. Tree-PLRU: bit 0 selects the pair (0: ways 0 and 1, 1: ways 2
and 3), bit 1 the way within pair 0, bit 2 the way within pair 1; every hit and every install
sets the bits to point away from the way used.

Which requests wait. A request goes to the pending queue, and is answered with status 1, when
any of these holds at stage S2:

- its context is not in the cache (a miss);
- a request with the same ID is in the queue or is being served by the sequencer;
- it hits the way that the sequencer is evicting or filling in its set, counted from stage S2
  of the queue probe that starts the operation (so an update one cycle behind that probe
  waits).

Every other request is a hit and is answered with status 0 within the bound, even while the
sequencer serves another request of the same set. The queue is served in order, one request
at a time.

Ordering and outcomes where requests meet:

======================================= =====================================================
Case                                    Outcome
======================================= =====================================================
Two requests with one ID                Answered in request order. The second sees the
                                        first's effect: an update then a lookup returns the
                                        updated context; a lookup then an update returns the
                                        old one.
Two requests of one set, other IDs      Independent. A hit is answered under the other's miss
                                        (status 0), unless it hits the way being replaced.
                                        Their relative response order is free; match by
                                        ``rsp_id``.
Requests of other sets                  Independent; response order is free.
Update that misses                      The slot is allocated without a host read (the whole
                                        context is written). A dirty victim is written back
                                        first.
Lookup of a never-written context       Answered with zeros and status 1; the slot holds the
                                        zero context, clean.
Register write during traffic           Keys, bases and root cannot change while enabled
                                        (SLVERR). Control writes act between operations: a
                                        flush waits for the operation in progress.
NoC read to a line with a write open    Never issued. The block issues no read to an address
                                        until every write to it has its response.
======================================= =====================================================

NoC master (east edge)
----------------------

An AXI4 master with 256-bit data, 64-bit addresses and all five channels. Every transaction
uses ID 0, burst INCR (``2'b01``) and size 32 bytes (``3'b101``). ``*_id`` inputs are
ignored, and so is ``m_axi_rlast``, because the block counts the beats of its own requests. The block accepts read data and write responses whenever it has a transaction open
(``m_axi_rready`` and ``m_axi_bready`` may be held low only while nothing is open). Byte k of
a beat is ``data[8k+7:8k]``, and the byte at the lowest address is byte 0 of the first beat.

============== ================================== ======== ======================================
Item           Address                            Beats    Data
============== ================================== ======== ======================================
Context i      ``CTX_BASE + 64*i``                2        Ciphertext bits 255:0, then 511:256.
MAC of i       ``(MAC_BASE + 8*i)`` rounded down  1        The 8-byte MAC at byte lanes
               to 32 bytes                                 ``(MAC_BASE + 8*i) mod 32`` and up.
                                                           MAC bits 63:0 are
                                                           ``data[8L+63:8L]`` with L that lane.
                                                           A write sets ``wstrb`` for those 8
                                                           lanes only.
Node (k, j)    ``TREE_BASE + OFF(k) + 64*j``      2        Node bits 255:0, then 511:256.
============== ================================== ======== ======================================

Context and node writes have all 32 strobes set. A response other than OKAY on any read beat,
or on a write, is a bus error.

The block keeps every write ordered before any later read of the same address: it waits for
the write response. A victim context or node stays valid and dirty until its write response
is OKAY, and an operation ends only after all its write responses.

Host memory and the counter tree
--------------------------------

Context i (i = connection ID, 0 to 2^20 - 1) is 64 bytes at ``CTX_BASE + 64*i``. Its MAC is
8 bytes at ``MAC_BASE + 8*i``. Tree level k (1 to 6) has 2^(20-3k) nodes of 64 bytes; node
(k, j) is at ``TREE_BASE + OFF(k) + 64*j``:

===== ================ ===============
Level Nodes            OFF(k)
===== ================ ===============
1     131,072 (leaves) ``0x000000``
2     16,384           ``0x800000``
3     2,048            ``0x900000``
4     256              ``0x920000``
5     32               ``0x924000``
6     4                ``0x924800``
===== ================ ===============

A node holds eight 56-bit counters, counter c at bits [56c+55:56c], and its MAC at bits
[511:448]. Each counter belongs to one child:

- counter of context i: leaf (1, i >> 3), counter i mod 8;
- counter of node (k, j), k < 6: node (k+1, j >> 3), counter j mod 8;
- counter of node (6, j): root counter j, on chip (registers ``ROOT*``).

A counter is incremented by one each time its child is written to host memory, before the
write, and is never decremented. A 56-bit counter cannot reach 2^56 - 1 in service, and the
block does not handle its overflow. A zero counter means that its child was never written: the
child is taken as all zeros, with no host read and no check.

Cryptographic formats. A nonce is the 128-bit AES input block

``N(type, addr, ctr, blk) = {type[1:0], addr[63:6], ctr[55:0], blk[1:0], 10'b0}``

where bits [127:120] are byte 0 of the AES input (FIPS 197 byte order). The AES output uses
the same order, so bits [63:0] of an output are its bytes 8 to 15. Type 0 is keystream,
1 is context MAC and 2 is node MAC. ``addr`` is the host address of the context or node, so
two instances with one key never share a nonce. K is the AES-128 key, with ``AES_KEY0`` bits
31:24 as key byte 0.

- Keystream: ciphertext bits [128b+127:128b] = plaintext bits [128b+127:128b] XOR
  AES_K(N(0, context address, ctr, b)), for b = 0 to 3, where ctr is the context's counter.
- Hash: H(w1, ..., wn) over 64-bit words is the Horner sum acc := (acc XOR w) * KH from
  acc = 0, in GF(2^64) modulo x^64 + x^4 + x^3 + x + 1, with bit i as the coefficient of x^i
  and KH the hash key.
- Context MAC = H(c0, ..., c7) XOR AES_K(N(1, context address, ctr, 0))[63:0], with
  ck = ciphertext bits [64k+63:64k].
- Node MAC = H(n0, ..., n6) XOR AES_K(N(2, node address, pctr, 0))[63:0], with nk = node bits
  [64k+63:64k] and pctr the parent's counter for the node.

Operations of the sequencer
---------------------------

The sequencer serves the pending queue one request at a time.

- Lookup miss: if the victim is valid and dirty it is written back first (its leaf is made
  cached, the leaf counter is incremented, the context is encrypted and MACed, and context
  and MAC are written). Then the requested leaf is made cached, the ciphertext and MAC are
  read, decrypted and checked, the context is installed clean and the request is answered.
- Update miss: the victim is written back if dirty, the new context is installed dirty, and
  the request is answered. Nothing is read from host memory for the context.
- Making a leaf cached (a walk): the deepest cached ancestor is found (the root counters are
  always on chip); then for each level down a counter-cache slot is allocated, the node is read
  and checked against its parent's counter, and installed. Allocation evicts a node with no
  cached child that is not on the current walk; a dirty one is written back first (its parent's
  counter is incremented and its MAC recomputed with the new value).
- Errors: a failed check or a read error installs nothing, logs the address and answers
  status 2 or 3. If the victim was written back before the fill failed, it stays valid and
  dirty, and is written again with a new counter when it is next evicted. A write error leaves the victim valid and dirty, logs the address and
  answers status 3. A counter is never decremented, so a retry uses a fresh nonce.

Registers (AXI4-Lite, south edge)
---------------------------------

The AXI4-Lite slave has a 12-bit address and 32-bit data, on ``lite_clk``. Registers are
32 bits at 4-byte-aligned addresses. An address whose bits 1:0 are not 0 is unmapped. A write must have all four strobes set; a write with
other strobes, to an unmapped address, to a read-only register or to a protected register
while enabled is answered SLVERR and changes nothing. A read of an unmapped address is
answered SLVERR with data 0. Keys read as 0.

=========== ================== ====== =========================================================
Offset      Name               Access Content
=========== ================== ====== =========================================================
``0x000``   ``ID``             R      ``0x56490001``
``0x004``   ``CTRL``           R/W    bit 0 ``ENABLE``; bits 1 ``FLUSH``, 2 ``RESUME`` and
                                      3 ``DISCARD`` act on a write and read as 0; bits 31:4
                                      are ignored and read as 0
``0x008``   ``STATUS``         R      bit 0 ``ENABLED``, 1 ``FLUSH_BUSY``, 2 ``FLUSH_DONE``,
                                      3 ``FLUSH_FAILED``, 4 ``HOLD`` (the port is held by a
                                      flush), 5 ``IDLE`` (pipeline, queue and sequencer empty)
``0x00C``   ``IRQ_STATUS``     R/W1C  bit 0 ``FLUSH_END``, bit 1 ``ERROR``; ``ERROR`` is set by
                                      every failed operation
``0x010``   ``IRQ_ENABLE``     R/W    bits 1:0, as ``IRQ_STATUS``
``0x014``   ``ERR_COUNT``      R      failed operations since ``rst_n``, saturating at 2^32 - 1;
                                      an operation logs only its first error in time
``0x018``   ``ERR_INFO``       R      bits 2:0 kind of the last error (1 context MAC, 2 node
                                      MAC, 3 read error, 4 write error); bit 31 set once an
                                      error was logged
``0x020``   ``ERR_ADDR_LO``    R      address of the last error, bits 31:0: the context or node
                                      address for a failed check, the transaction address
                                      (for a MAC the 32-byte beat address) for a bus error
``0x024``   ``ERR_ADDR_HI``    R      bits 63:32
``0x040``   ``AES_KEY0``       W, P   key bits 127:96 (key byte 0 in bits 31:24)
``0x044``   ``AES_KEY1``       W, P   key bits 95:64
``0x048``   ``AES_KEY2``       W, P   key bits 63:32
``0x04C``   ``AES_KEY3``       W, P   key bits 31:0
``0x050``   ``HASH_KEY_LO``    W, P   hash key bits 31:0
``0x054``   ``HASH_KEY_HI``    W, P   hash key bits 63:32
``0x060``   ``CTX_BASE_LO``    R/W, P bits 31:6 of the base (bits 5:0 read as 0)
``0x064``   ``CTX_BASE_HI``    R/W, P bits 63:32
``0x068``   ``MAC_BASE_LO``    R/W, P bits 31:3 (bits 2:0 read as 0)
``0x06C``   ``MAC_BASE_HI``    R/W, P bits 63:32
``0x070``   ``TREE_BASE_LO``   R/W, P bits 31:6 (bits 5:0 read as 0)
``0x074``   ``TREE_BASE_HI``   R/W, P bits 63:32
``0x080``   ``ROOT0_LO``       R/W, P root counter 0, bits 31:0
``0x084``   ``ROOT0_HI``       R/W, P root counter 0, bits 55:32 in bits 23:0
``0x088``   ``ROOT1_LO``       R/W, P root counter 1, as above; then ``ROOT1_HI`` at
                                      ``0x08C``, ``ROOT2`` at ``0x090`` and ``0x094``,
                                      ``ROOT3`` at ``0x098`` and ``0x09C``
=========== ================== ====== =========================================================

P marks a protected register: writable only while ``ENABLED`` is 0. All registers reset on
``rst_n`` only. ``irq`` is 1 while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is 1; it is a
register output on ``lite_clk``.

The register interface accepts one transfer at a time. A write is accepted when both the
address and the data have been offered (they may come in either order); a read and a write
offered in the same cycle are taken write first.

Control
-------

A write to ``CTRL`` is decided as follows. It is answered OKAY and acts, or is answered
SLVERR and changes nothing.

============================ ============================================= ====================
State                        Written value                                 Outcome
============================ ============================================= ====================
disabled                     ``ENABLE`` = 1, hash key not zero             enabled
disabled                     ``ENABLE`` = 1, hash key zero                 SLVERR
disabled                     ``ENABLE`` = 0                                OKAY, no change
enabled, disable waiting     any                                           SLVERR
enabled, no flush running    ``ENABLE`` = 1, ``FLUSH`` = 1                 flush starts
enabled, flush done or       ``ENABLE`` = 1, ``RESUME`` = 1                traffic resumes
failed
enabled, ``FLUSH_DONE``      ``ENABLE`` = 0, ``DISCARD`` = 0               disable waits, then
                                                                           disabled, both
                                                                           caches invalidated
enabled                      ``ENABLE`` = 0, ``DISCARD`` = 1, no flush     disable waits, then
                             running                                       disabled, both
                                                                           caches invalidated,
                                                                           dirty data dropped,
                                                                           keys and root
                                                                           cleared
enabled                      ``ENABLE`` = 0 otherwise                      SLVERR
enabled, flush running       ``FLUSH`` or ``RESUME``                       SLVERR
any                          ``FLUSH`` and ``RESUME`` together             SLVERR
enabled, no flush done       ``ENABLE`` = 1, ``RESUME`` = 1                OKAY, no change
enabled                      ``ENABLE`` = 1, no other bit                  OKAY, no change
============================ ============================================= ====================

The rows are taken in this order of priority. ``FLUSH`` and ``RESUME`` together are refused
first. While disabled only ``ENABLE`` acts, and ``FLUSH``, ``RESUME`` and ``DISCARD`` are
ignored. During a flush, ``FLUSH``, ``RESUME`` or ``ENABLE`` = 0 is refused. With ``ENABLE`` = 1,
``DISCARD`` is ignored. With ``ENABLE`` = 0 the block disables if ``FLUSH_DONE`` or ``DISCARD``
is set, whatever the ``FLUSH`` and ``RESUME`` bits.

A disable acts between operations. It sets ``req_ready`` to 0 at once and waits until the
pipeline, the pending queue and the sequencer are idle. The operation in progress and every
request accepted before the disable are served under the old keys and root, and each request
is answered once, as in traffic. Then the disable acts: both caches are invalidated, a
``DISCARD`` clears the keys and root, and ``ENABLED``, ``HOLD``, ``FLUSH_DONE`` and
``FLUSH_FAILED`` fall to 0. While the disable waits, ``ENABLED`` reads 1, so the protected
registers refuse writes, and every ``CTRL`` write is answered SLVERR. Software polls
``STATUS`` until ``ENABLED`` reads 0.

Flush
~~~~~

A flush sets ``HOLD`` and ``FLUSH_BUSY``, clears ``FLUSH_DONE`` and ``FLUSH_FAILED``, and holds
``req_ready`` at 0. It lets the requests
already accepted drain through the pipeline and the pending queue (their updates are part of
the flush), writes back every dirty context, then every dirty node, leaves first, waits for
the last write response, and ends:

- ``FLUSH_DONE``: nothing is dirty. The root registers are then current and stay so while
  ``HOLD`` is 1, so software can read and save them with the keys.
- ``FLUSH_FAILED``: a dirty context or node could not be written back (a failed check on its
  walk, or a write error). The error is logged, that line and every line not yet written stay
  dirty, and ``FLUSH_DONE`` stays 0. A failed flush counts as one failed operation: it adds one
  to ``ERR_COUNT``, logs its first error and sets ``IRQ_STATUS.ERROR`` as well as
  ``FLUSH_END``.

Either end sets ``IRQ_STATUS.FLUSH_END``. ``HOLD`` stays 1 after the flush ends, until
software writes ``RESUME`` (which clears ``FLUSH_DONE`` and ``FLUSH_FAILED``) or disables
the block, which clears all three. After a failed flush software can resume, flush again, or disable with
``DISCARD``.

A disable with ``DISCARD`` clears the AES key, the hash key and the four root counters, and
keeps the bases. It acts once the requests accepted before it have been answered under the old
keys and root, and ``ENABLED`` reads 1 until then (see `Control`_). A dropped dirty line can hold a counter whose write already left the block
(even one answered with an error), so the old key must never be used with the old tree again.
``ENABLE`` is then refused until a new hash key is written, and the data in host memory is
lost.

Keys and root after a core reset. After ``rst_n`` the root is zero. Software must then load a
new AES key and a new hash key with a zero root, unless it holds a key and root pair that it
read after a ``FLUSH_DONE`` and the block has not been enabled for traffic since: no
``RESUME`` and no ``ENABLE`` was written after that ``FLUSH_DONE``. Once traffic runs again,
host memory moves past the saved root, so reloading that pair would repeat nonces. The block
cannot tell these cases apart after a reset, so the rule is software's.

Scan
----

=============== ========= ==================================================================
Port            Direction Meaning
=============== ========= ==================================================================
``scan_en``     in        0 in functional mode. 1 shifts every chain. It also opens every
                          clock gate.
``scan_in``     in        Eight chain inputs.
``scan_out``    out       Eight chain outputs. Chains invert (the scan flip-flops have only
                          an inverted output), and no chain mixes ``clk`` and ``lite_clk``
                          flip-flops. Shift runs at 100 MHz on both clocks.
=============== ========= ==================================================================

Software must pulse ``rst_n`` before and after scan shift. This clears the keys.
