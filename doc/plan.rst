Visalia-ICC specification
=========================

Visalia-ICC is the connection-context cache of a trusted-IO DPU. It keeps 512 contexts of
64 bytes on chip and spills the others to host memory. A spilled context is encrypted with
AES-128 in counter mode and carries a 64-bit Carter-Wegman MAC, bound to its host address and
to a write counter. The counters form an 8-ary tree in host memory, and the four counters at
its root stay on chip. The DPU carries four instances, one for each 200 Gb/s port.

The block is one flat ASAP7 design, from SystemVerilog RTL to GDS. It is signed off at 1.06 GHz
(943.4 ps) at SS, 0.63 V and 100 C. The next stepping reaches 1.10 GHz (909.1 ps) by timing ECO
on the frozen routed database.

This page describes how the design works and how it is built. What is seen at the ports and
registers is specified in *Visalia-ICC interface*, which this page refers to and does not
repeat. Parts that are not yet built or measured are marked as such.

Targets
-------

=============================== ==========================================================
Target                          Value
=============================== ==========================================================
Core clock                      943.4 ps (1.06 GHz), 909.1 ps (1.10 GHz) after the ECO
Corner                          SS, 0.63 V, 100 C, with hold also checked at FF
Hit latency                     response sampled 5 cycles after acceptance, one a cycle
Size                            about 52,000 cells and 11 SRAM macros
Outline                         rectangle, height 1.6 times the width
Utilization at RTL freeze       46%
Clock insertion delay           at most 350 ps at SS
SLVT share                      at most 35% of cells (25% planned for the base)
Static IR drop                  at most 3% on each rail
Signal layers                   M1 to M7, with M8 and M9 for power
ECO change                      at most 3% of instances added or moved
=============================== ==========================================================

Units
-----

The block is built from the units below. The top module ``visalia_icc`` holds the registered
reset flag and the instances, and it connects every unit. The RTL is in ``rtl/``. The whole
RTL lints clean in Verilator with ``-Wall``, and the ten runs of the top-level testbench pass on
it (see `Verification`_).

.. list-table::
   :header-rows: 1
   :widths: 16 24 44 16

   * - Unit
     - Module
     - Content
     - State
   * - Request pipeline
     - ``vi_req_pipe``
     - Stages S0 to S4, the pending queue, ``req_ready``, slot injection and the response port
     - connected, tested at top level
   * - Tag array
     - ``vi_tag``
     - The tag macro, the valid, dirty and PLRU flops, the way compare, the victim choice and the
       lowest dirty slot
     - connected, tested at top level
   * - Data store
     - ``vi_data``
     - Eight data banks, the group select and the line register
     - connected, tested at top level
   * - Counter cache
     - ``vi_ctr_cache``
     - Two macros, tags in flops, lookup, victim and dirty searches, and the node buffer
     - connected, tested at top level
   * - Sequencer
     - ``vi_seq``
     - Fill, eviction, tree walk, node write-back, flush, the address unit and the context buffer
     - connected, tested at top level
   * - AES job scheduler
     - ``vi_seq_crypto``
     - Nonces of a job, and the split of its blocks over one or two engines
     - connected, tested at top level
   * - NoC master
     - ``vi_axi_m``
     - AXI4 reads and writes of contexts, MACs and nodes, with the open transactions in issue order
     - connected, tested at top level
   * - AES engine
     - ``vi_aes``
     - Forward AES-128 with three round stages and three lanes, cycle counter and clock gate
     - connected, tested at top level
   * - AES round
     - ``vi_aes_round``
     - Round datapath and its ring of three registers
     - connected, tested at top level
   * - AES key schedule
     - ``vi_aes_key``
     - Round keys computed on the fly
     - connected, tested at top level
   * - S-box
     - ``vi_sbox_front``, ``vi_sbox_back``, ``vi_sbox_pkg``, ``vi_sbox``
     - Composite-field S-box in two halves and its field arithmetic. ``vi_sbox`` joins the
       halves for the unit bench and is not part of the block.
     - connected, tested at top level
   * - Hash
     - ``vi_ghash64``
     - GF(2^64) Horner hash, two cycles a word
     - connected, tested at top level
   * - Register interface
     - ``vi_lite``
     - AXI4-Lite channel logic on ``lite_clk``
     - connected, tested at top level
   * - Registers
     - ``vi_regs``
     - Keys, bases, root counters, control, status and the error log, on ``clk``
     - connected, tested at top level
   * - Wrappers
     - ``vi_sram_256x128``, ``vi_sram_64x256``, ``vi_sram_128x64``, ``vi_clock_gate``
     - One wrapper for each macro kind and for the clock gate cell ``ICGx1_ASAP7_75t_R``
     - connected, tested at top level

The request pipeline instantiates the tag array and the data store. The sequencer instantiates
the counter cache, the NoC master, the AES job scheduler, the AES engines and the hash. The
scheduler drives the engines through their start and done ports. The number of AES engines is
the parameter ``AES_ENGINES`` of ``visalia_icc``, 1 or 2. It is 1, for the reasons given in
`Size`_.

RTL rules
~~~~~~~~~

The RTL is read by two front ends. Verilator builds the testbench, and Yosys with ``read_slang``
builds the netlist and the RTL that the sign-off mutant check simulates. The code keeps to
constructs that both read alike.

Yosys reads a part-select with a variable base on the left of an assignment
(``x[16*i +: 16] <= y``) as a write of the lowest slice only. Verilator reads it correctly, so
the bench passed while the netlist issued host addresses with only bits 15:0 set. Such a write
is coded as a loop over the slices, each a constant part-select under a compare of the index.
The address sum in ``vi_seq`` and the counter update of the node buffer in ``vi_ctr_cache``
are written this way. A part-select with a variable base on the right side is read correctly
by both.

Assertions are immediate assertions inside ``always`` blocks. Synthesis ignores them
(``--ignore-assertions``).

Size
----

The requirements plan about 52,000 cells and accept one or two AES engines. The first estimate
of this plan, made before the RTL, came to about 36,300 cells with two engines. The first
synthesis of the whole RTL gave 76,336 cells flat with two engines. One engine is about 7,700
cells, so ``AES_ENGINES`` is 1, the setting nearest 52,000.

The table gives the cells of each unit from ``make synth`` with ``AES_ENGINES`` = 1 (report
``build/flow/reports/1_synth_units.txt``). For that report each unit is mapped on its own. A
row gives the unit's own logic, without the units listed below it. The netlist that the flow
places is mapped flat, across the units, and has 67,983 cells, of which 12,633 are flops
(``build/flow/reports/1_synth_stat.txt``).

==================================== =================== ================= ========= ========
Unit                                 Module              Plan estimate     Cells     Flops
==================================== =================== ================= ========= ========
AES engine                           ``vi_aes``          6,300             7,685     677
Hash                                 ``vi_ghash64``      4,600             5,997     129
Counter cache                        ``vi_ctr_cache``    5,000             13,202    2,445
Tag array                            ``vi_tag``          3,000             9,211     1,505
Data store                           ``vi_data``         (in the buffers)  2,733     513
Request pipeline, own logic          ``vi_req_pipe``     2,000             11,637    3,861
Sequencer, own logic                 ``vi_seq``          2,000             15,596    1,476
AES job scheduler                    ``vi_seq_crypto``   (in sequencer)    2,326     502
NoC master                           ``vi_axi_m``        1,500             2,969     762
Registers and root                   ``vi_regs``         2,000             3,159     739
Register interface                   ``vi_lite``         (in registers)    443       94
Line, response and sequencer buffers (in the units)      3,600             (above)   (above)
Whole block, one engine              ``visalia_icc``     30,000            74,962    12,704
==================================== =================== ================= ========= ========

The units' own synthesis scripts in ``tests/unit/`` give close figures. The request pipeline is
23,519 cells with its children. The sequencer with its children is 52,052 cells with two engines
and 45,433 with one.

The block is above 52,000 cells because most of its logic is wide state in flops, with a load
select on every bit. The first estimate counted too little of it.

======================================== ===================================================
Cause                                    Where and how much
======================================== ===================================================
Buffers of 512 bits                      The S0 and S1 request data, the line register, the
                                         response register, the context buffer and the
                                         counter-cache node buffer, 3,072 flops.
Pending-queue entries of 512 bits        Four entries, because an update that waits keeps
                                         its whole context, 2,048 flops.
Counter-cache tags and CAM               64 tags of level and index (1,280 flops), compared
                                         with each lookup in one cycle, with the valid,
                                         dirty, reference and child-count flops and the
                                         searches over 64 slots.
Tag-array state                          512 valid, 512 dirty and 384 PLRU flops, read and
                                         written by set in S2, and the search for the lowest
                                         dirty slot of 512.
======================================== ===================================================

No cell was added to reach a size, and no function was removed to cut it. The 52,000 of the
requirements is an estimate, and the one setting that they name, the engine count, is already
at its smaller end.

Hit pipeline
------------

A request passes five stages, one edge each. A request accepted at edge 0 is answered by the
response register at edge 4, and the packet pipeline samples the response at edge 5.

===== ===== ========================================================================================
Edge  Stage Work
===== ===== ========================================================================================
0     S0    The request is registered at the west edge. ``req_ready`` is a register output.
1     S1    The tag macro reads the row of set ``req_id[6:0]``.
2     S2    The tag row is compared with the tag ``req_id[19:7]`` and the valid bits. The hit way
            selects the bank row and drives the ``ce`` and ``we`` of the four banks of its group in
            the same cycle. The banks read, or write for an update hit. The valid, dirty and PLRU
            flops are written.
3     S3    The bank outputs pass the group select into the line register. Each bank pair's
            channel holds one quarter of it.
4     S4    The line register loads the response register at the west edge, and ``rsp_valid``
            rises.
===== ===== ========================================================================================

The path from the tag macro's output through the compare to the bank address is the one path
that pipelining cannot remove, because the five-cycle bound fixes the stages. The floorplan
keeps it short. The line register is the only load of the bank outputs. It feeds the response
register and the sequencer's context buffer, in which the keystream XOR is applied, so no bank
output drives more than one destination. The bank enables, the row bit and the write enable are
formed as ORs of the hit bits, each selected early, to shorten this path. In the pipeline's unit
synthesis and trial placement (``make -f tests/unit/pipe.mk pipe-timing``) the S2 path has
+108.9 ps of slack at 943.4 ps at SS.

Waiting requests
~~~~~~~~~~~~~~~~

At S2 a request either completes as a hit or enters the four-entry pending queue. The rules are
in *Visalia-ICC interface*, section "Which requests wait". A hit to a resident context
completes with status 0 even while the sequencer serves another request of the same set. Order
is kept per ID only.

The queue is served in order, one request at a time. While no operation is active and no probe
is in flight, the pipeline injects the queue head as a probe. A probe that hits at S2 is
answered as a hit with status 1 and leaves the queue. A probe that misses records its set and
victim way at its own S2. It starts an operation at S3 and hands the sequencer the victim way,
its valid and dirty bits, its tag and the victim line from the line register. From the probe's
S2 until the operation ends, the pipeline sends to the queue every new request with the
operation's ID and every request that hits the victim way of its set.

This lock must start at the probe's own S2, not at S3. An update that follows the probe by one
cycle reaches S2 while the probe is in S3. Under a lock set at S3 it would hit the victim way and
write the bank after the probe had read the victim line, and the write-back would lose the
update.

The operation ends for the pipeline when its END_OK or END_ERROR slot reaches S2. The END_ERROR
slot answers and pops the queue head there. No probe is injected while an operation is active,
so the failed head cannot be probed and served a second time.

``req_ready`` is registered. It is 1 only while the block is enabled, ``HOLD`` is 0 and the
sequencer needs no slot, and while the queue has room for every request that may still enter it.
``vi_req_pipe`` counts the queued requests, the requests in S0 and S1 and the one accepted at the
current edge, and keeps that sum at most three, so the request that ``req_ready`` admits at the
next edge also has an entry.

Sequencer slots
~~~~~~~~~~~~~~~

The sequencer reaches the tag macro and the banks only through pipeline slots. The pipeline
makes a slot by holding ``req_ready`` low for one cycle, so a command waits one or two cycles
and no accepted hit is delayed.

=========== =========================================================================================
Command     Effect
=========== =========================================================================================
INSTALL     Writes the tag of one way at S1. At S2 it writes the line into the four banks of the group
            when asked, and sets valid, dirty as given and the PLRU bits.
END_OK      Ends the operation at its S2. The queue head is probed again, hits, and is answered with
            status 1.
END_ERROR   Ends the operation at its S2. The queue head is answered there with the given error status
            and leaves the queue. Nothing else changes.
READ_SLOT   Reads the tag and the line of one slot, as the flush needs.
CLEAN_SLOT  Clears the dirty bit of one slot after its write-back.
=========== =========================================================================================

An update miss is served with INSTALL of the request's data (dirty) and END_OK, so the probe
writes the same data again and is answered with status 1 and zero data. A lookup miss is served
with INSTALL of the decrypted context (clean) and END_OK.

Memories
--------

The block holds eleven SRAM macros of the ASAP7 kit. Their timing views are typical only, so
every timing figure that involves a macro is an estimate, with a 10% derate.

=============== ========= ===================== ============= ==================== =============== =========================
Use             Instances Macro                 Words x bits  Size (um)            Area (um2)      Content
=============== ========= ===================== ============= ==================== =============== =========================
Data banks      8         ``fakeram_256x128``   256 x 128     16.72 x 84.0         1,404.5 each    Quarter q of 256 lines
Counter cache   2         ``fakeram7_64x256``   64 x 256      33.25 x 46.8         1,556.1 each    One half of 64 nodes
Tag array       1         ``fakeram7_128x64``   128 x 64      16.72 x 21.6         361.2           Four tags of each set
=============== ========= ===================== ============= ==================== =============== =========================

The macro area is 8 x 1,404.5 + 2 x 1,556.1 + 361.2 = 14,709 um2.

Tag array
~~~~~~~~~

The tag macro holds one row for each of the 128 sets. Way w uses bits [16w+12:16w] for its
13-bit tag, and bits [16w+15:16w+13] are 0. The valid and dirty bits (512 each) and the three
tree-PLRU bits of each set are flops, so they can be read and written in S2 of every request.
The victim rule is in *Visalia-ICC interface*, section "Cache organisation".

Data store
~~~~~~~~~~

A context lives in slot {set, way} of 512. Its quarter q (bits [128q+127:128q]) is held in bank
q when way[0] is 0 (group 0) and in bank q+4 when way[0] is 1 (group 1). The bank row is
{set, way[1]}, 8 bits. A hit therefore reads or writes the four banks of one group, and banks
Dq and Dq+4 form pair q, which shares one channel and one quarter of the line register.

Counter cache
~~~~~~~~~~~~~

The counter cache holds 64 nodes, fully associative. Node bits 255:0 are in the first macro and
bits 511:256 in the second, at the same address. The tags are flops. Each slot has a valid bit,
a dirty bit, the level (3 bits), the index (17 bits), the number of cached children (4 bits) and
a reference bit for the allocation. A lookup compares the level and index of all 64 slots in one
cycle, and an encoder shared by the three searches gives the slot in the next.

A cached node keeps no MAC on chip. Its MAC is checked when it is read from host memory and
computed again when it is written back. The macros therefore hold the node's level and index in
bits 467:448 in place of the MAC, so a node read from a macro brings its own address. This
replaces a 64-way read multiplexer of the tag flops, and it took the counter cache from 16,654 to
14,622 cells in its unit synthesis.

Counter tree and host memory
----------------------------

The host memory layout, the offsets ``OFF(k)`` of the six tree levels, the node format and the
ownership of each counter are given in *Visalia-ICC interface*, section "Host memory and the
counter tree". So are the nonce, keystream and MAC formats. The root counters of the four
level-6 nodes are flops in ``vi_regs``.

The counter cache keeps one invariant. The parent of every cached node is cached, or is the
root. A node may be evicted only when it has no cached child and is not on the current walk.
Any allocation policy that keeps this invariant is correct. ``vi_ctr_cache`` takes an invalid
slot first. Otherwise it takes the next node that may go after a clock hand, passing over nodes
whose reference bit is set and clearing those bits. The reference model evicts the least
recently used node that may go. The node counters in host memory depend on the policy and on the
timing of requests, so a testbench checks a host image by verifying it from the root and
comparing the plaintexts, not by comparing bits.

Sequencer
---------

The sequencer serves one operation at a time. The operations and their error outcomes are
given in *Visalia-ICC interface*, section "Operations of the sequencer". This section gives
how they are carried out.

A lookup miss with a dirty victim first writes the victim back. Its leaf is made cached, its
counter is incremented, the four keystream blocks and the MAC mask are computed, the line is
encrypted and hashed, and the context (two beats) and the MAC (one beat, eight strobes) are
written. The requested leaf is then made cached, and the ciphertext and MAC are read. The five
AES blocks of the fill start as soon as the counter is known, before the read data arrives. The
eight ciphertext words are hashed as the beats arrive, in 16 cycles. The context is decrypted,
checked and installed clean, and the request is answered.

An update miss writes back a dirty victim in the same way and installs the new context dirty.
It reads nothing from host memory. When a fill fails after its victim was written back, nothing
is installed and the victim stays in its way, valid and dirty, so it is written again with a
new counter when it next leaves.

A walk finds the deepest cached ancestor of the leaf. For each level below it, a slot is
allocated, the node is read and its MAC is checked against the parent's counter, and the node
is installed clean. A node whose parent counter is 0 is taken as all zeros without a read.
Allocating a slot may evict a dirty node, which is written back first. Its parent's counter is
incremented, its MAC is recomputed with that value, and it is written in two beats.

Every write keeps its victim valid and dirty until its response is OKAY. An operation ends only
after all its write responses, and no read is issued to an address with a write open.

One context buffer of 512 bits serves the victim and the fill. It takes the victim line from the
line register, and the keystream XOR turns it into ciphertext in place. The fill takes the buffer
only after the victim's write data has left, and then holds the ciphertext beats and the
plaintext. A separate write-back buffer and fill buffer were planned at first. Sharing them took
the sequencer's own logic from 18,238 to 14,927 cells in its unit synthesis.

Flush
~~~~~

A flush sets ``HOLD`` and drains the pipeline and the queue. It then writes back the dirty
contexts one at a time, lowest slot first, each with READ_SLOT, a walk, the writes and
CLEAN_SLOT after the OKAY, until no context is dirty. It then writes back the dirty nodes level
by level from the leaves, so each parent is written after its last child has moved its counter.
The outcomes and the software rules that follow are in *Visalia-ICC interface*, section "Flush".

A disable with ``DISCARD`` drops the dirty data and clears the AES key, the hash key and the four
root counters, as ``rst_n`` does. Like every disable, it acts between operations: ``vi_regs``
lowers ``enable``, which closes the request port, and keeps ``ENABLED``, the keys and the root
until the pipeline, the pending queue and the sequencer are idle. The requests accepted before
it are served under the old keys meanwhile. The invalidate pulse then invalidates both caches,
clears the keys and root, and lowers ``ENABLED``. The wait is armed one cycle after the
``CTRL`` write, so that a request that the port's ready register still admits at that edge is
seen in stage S0. A dropped dirty leaf can hold a counter whose context write has
already left the block, even one answered with an error. Under the old key and root the next
write of that context would then repeat its nonce. The message model of the counter tree found
this case.

AES engines and hash
--------------------

Each AES engine cuts the round into three pipeline stages and carries three blocks, one in each
stage, under one key. The ring of registers in ``vi_aes_round`` runs from the state register
through the first S-box half into the middle register, through the second S-box half and
ShiftRows into the substituted register, and through MixColumns and AddRoundKey back into the
state register. The three lanes enter the ring at different registers at the start, so each
block does one round every three cycles. ``vi_aes_key`` computes each round key from the one
before with four S-boxes cut in the same way and loads it once in three cycles.

The S-box works in the composite field GF(((2^2)^2)^2) in polynomial bases. ``vi_sbox_front``
maps the byte into the composite field and forms the norm, and ``vi_sbox_back`` inverts the
norm, completes the inverse and applies the merged inverse map and affine transform of
FIPS 197, section 5.1.1.

An engine takes its blocks in cycle 0 and raises ``done`` in cycle 31, when it can take the next
start. Ten rounds of three cycles take 30 cycles, and loading takes one. A fill needs five AES
blocks (four keystream blocks and one MAC mask). Two engines carry them in one pass of 31
cycles, and one engine needs two passes, 62 cycles. ``vi_seq_crypto`` gives keystream blocks 0 to
2 to engine 0, and block 3 and the mask to engine 1. With one engine it runs blocks 0 to 2 first,
then block 3 and the mask. A node needs only its mask.

The testbench measures the fill at the ports as ``fill_crypto_cycles``. It counts from the read
address handshake of the context to the cycle in which the response is sampled, with reads
answered one cycle after the request and the leaf cached. The figure includes the two context
beats and the MAC beat, the AES work not hidden behind the read, the eight hash words, the MAC
compare, the install and the pass through the hit pipeline.

=============== ======================== ======================================================
``AES_ENGINES`` ``fill_crypto_cycles``   Run
=============== ======================== ======================================================
1               80                       ``+test=workload``, and ``make -f tb/bench.mk engines``
2               48                       ``make -f tb/bench.mk engines``
=============== ======================== ======================================================

With one engine the second AES pass adds 32 cycles to the fill.

The reason for three stages is the round delay. A single-cycle round has about 16 levels of
S-box logic and 5 more for MixColumns, AddRoundKey and the input select. With an XOR2 delay of
about 36 ps unloaded at SS in LVT, that is about 900 ps with derates. This is an estimate, not a
measurement. The period leaves 915.1 ps after the 3% setup uncertainty at 1.06 GHz, which is too
little once the flop's own delay and setup are counted, and 881.8 ps at 1.10 GHz, which is less
than the round. Three stages of about 330 ps leave margin and let the engines use slower,
low-leakage cells, which keeps the SLVT share down.

``vi_ghash64`` computes the Horner hash with a 64 x 32 carry-less multiplier, two cycles a
word. The first cycle multiplies the operand (accumulator XOR word) by the high half of the hash
key. The second multiplies it by the low half and adds the first product times x^32, reduced.
The accumulator is a loop that cannot be pipelined, so the 64 x 32 product and its reduction
must close in one cycle, and they are the hash's critical path. A context needs 8 words
(16 cycles) and a node 7 words (14 cycles).

Clocks
------

============ ============================== ======================================================
Clock        Period                         Source
============ ============================== ======================================================
``clk``      943.4 ps, 909.1 ps after the   Core clock from the port.
             ECO
``lite_clk`` twice the ``clk`` period       Made outside the block from the same source as
                                            ``clk``, with rising edges aligned with ``clk``.
============ ============================== ======================================================

The two clocks are synchronous, and the paths between them are timed as such. The crossing
between ``vi_lite`` and ``vi_regs`` is a four-phase request and acknowledge with the data held
stable, so it needs no synchronizer.

The SRAM clock pins hang on their own branch of the clock tree, about 50 ps ahead of the
register mean, so the macros' 50 ps input hold needs few buffers. The insertion delay is at
most 350 ps at SS for every sink, the macros included.

Resets
------

Both resets are synchronous and active low, and every flop resets on the reset of its unit.
The ASAP7 scan flops have no reset pin, so the reset is part of each flop's data logic. A
registered flag in the top (``rst_active``) is 1 from the second cycle of ``rst_n`` to the first
cycle after it rises. Every ``clk`` flop resets from this flag, except the port handshake flops
whose value the interface fixes while ``rst_n`` is low: ``req_ready`` and ``rsp_valid`` in
``vi_req_pipe``, and ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready``
and ``m_axi_bready`` in ``vi_axi_m``. These few flops keep ``rst_n``. The port arrives 40% of the
period into the cycle, and its buffer tree to about 12,600 flops made every setup miss of the
first routed pass at SS, so the flag keeps the port off the register paths. The flag also opens
every clock gate of the ``clk`` domain, so the flops behind a closed gate reset at the same edge
as the others. ``vi_lite`` has no clock gate and no flag of its own. It samples ``rst_n``
directly at each ``lite_clk`` edge, since the two clocks form one synchronous pair. From the
first edge that sees ``rst_n`` low it holds its ready signals at 0 and answers an open transfer
with SLVERR.

The minimum length of each reset, and what it must clear, are in *Visalia-ICC interface*,
section "Clocks and resets". The length of ``rst_n`` follows from one cycle for the handshake
flops and the flag, one more for every other ``clk`` flop, and the two ``lite_clk`` cycles that
``vi_lite`` needs to see the core in reset. That is 4 ``clk`` cycles, and 16 leaves 12 of
margin. The length of ``lite_rst_n`` follows from its channel logic, its own flag and the
handshake, whose core side must see the request fall.
The same section says what each reset does alone and what the ports show while it is low.

Modes and scan
--------------

The block has two modes. In functional mode (``func``) ``scan_en`` is 0. In scan shift mode
(``shift``) ``scan_en`` is 1, both clocks run at 100 MHz, and every chain shifts. The constraints
hold ``scan_en`` by case analysis in each mode.

Every flop becomes a scan flop (``SDFH`` cells of the kit). The flow swaps the flops before
global placement and stitches the chains by location after it, with the project's own OpenDB
scripts (``flow/scan_swap.tcl`` and ``flow/scan_stitch.tcl``). There are eight chains, and no
chain mixes ``clk`` and ``lite_clk`` flops. The ``clk`` chains are balanced by length. The
``SDFH`` cells have only an inverted output, so a value shifted through a chain of n flops comes
out inverted when n is odd. In the RTL ``scan_out`` is tied low, and the stitching connects it.
Software pulses ``rst_n`` before and after scan shift, which clears the keys.

The placement run of `Floorplan`_ built seven ``clk`` chains of 1,791 or 1,792 flops and one
``lite_clk`` chain of 94 flops (``build/flow/reports/4_place_chains.txt``). The scan shift
simulation through every chain has not been written yet.

Clock gating
------------

``vi_clock_gate`` wraps ``ICGx1_ASAP7_75t_R``. Its enable is the group's functional enable OR
``rst_active``, and its test enable is ``scan_en``, so every gate is open during reset and shift.
With one AES engine the block has 30 gates.

================================ ================ ===== ===============================================
Gated group                      Module           Gates Functional enable
================================ ================ ===== ===============================================
Each AES engine                  ``vi_aes``       1     busy, or a start
Hash                             ``vi_ghash64``   1     the second cycle of a word, a word offered, or a
                                                        clear
Context buffer                   ``vi_seq``       1     a load of the victim or update line, a context
                                                        beat from the NoC, or the keystream XOR
Counter-cache node buffer        ``vi_ctr_cache`` 1     a node read, a load of either half, a clear or a
                                                        counter update
Pending-queue entry data         ``vi_req_pipe``  4     a request at S2 written into that entry
Protected register words         ``vi_regs``      20    a write of that word, its root update, or a
                                                        clear by ``DISCARD``
Error log                        ``vi_regs``      1     an error report
Control and interrupt flops      ``vi_regs``      1     a register access, a flush end, an error or
                                                        the invalidate pulse
================================ ================ ===== ===============================================

Each queue entry is written at the tail for every request that reaches S2, and only its valid
bit waits for the hit decision. The gates took the request pipeline from 29,768 to 23,557 cells
in its unit synthesis. The protected words are the four AES key words, the two hash key words,
the six base words and the eight root words. A gated word needs no select to hold its value, so
a gate for each word took ``vi_regs`` and ``vi_lite`` together from 4,452 to 3,562 cells.

Floorplan
---------

The outline is a rectangle whose height is 1.6 times its width. Utilization is the area of the
standard cells and macros over the core area, 46% at RTL freeze, because the design is bound by
its wiring. The core area is (cell area + 14,709 um2) / 0.46, and the width is the square root of
the area divided by 1.6. The cell area counts each flop as its scan flop.

``make floorplan`` sizes the core from the netlist. For the netlist at RTL freeze (commit
``6ad8f7b``) it found 8,271.1 um2 of cells, 920.9 um2 more for the scan swap (9,192.0 um2 of
standard cells in all) and 14,709.2 um2 of macros. It made the core 180.252 x 288.630 um
(52,026 um2) and the die 184.572 x 292.950 um (54,070 um2), with 45.9% utilization after the
scan swap.
For the netlist of the current RTL, with the disable mend (commit ``3a32188``), it found
8,291.0 um2 of cells, 921.1 um2 for the scan swap and the same macros, and made the core
180.306 x 288.630 um (52,042 um2) and the die 184.626 x 292.950 um (54,086 um2), with 46.0%
utilization after the scan swap (``runs/mend/base-build1.txt``).

.. code-block:: text

                             north
      +-----------------------------------------------------+
      | w |D2>|ch|<D6|   |D3>|ch|<D7|    context buffer,    |  top pair-row, flush north,
      | e |  tag, compare, bank address drivers             |  address pins at the bottom
    W | s |D0>|ch|<D4|   |D1>|ch|<D5|    AXI-M              | E  bottom pair-row,
      | t  request S0-S1   sequencer           |    |<CC0|     address pins at the top
      |    lite, regs    AES  AES  hash        |    |<CC1|  CC0, CC1 flush east,
      +-----------------------------------------------------+  pins west
                             south

The data store forms two pair-rows of two bank pairs. The two banks of pair q are mirrored so
that their pins face a shared vertical channel of at least 15 um, which holds that quarter's
group select, line register and write-data buffers. A pair is therefore at least
2 x 16.72 + 15 = 48.44 um wide. The address pins of ``fakeram_256x128`` sit near one end of its
pin edge. The bottom row is oriented with them at the top (R0 and MY) and the top row with them
at the bottom (MX and R180), so all eight address groups face one central horizontal channel of
at least 25 um. The two rows and the channel are at least 2 x 84.0 + 25 = 193 um tall.

The tag macro sits at the west end of the central channel, and the S2 compare and the bank
address drivers run along the channel. A strip of at least 15 um between the west edge and the
banks holds the S0 request registers and the S4 response register, with their bits in the order
of the quarters beside them.

Both counter-cache macros are stacked against the east edge at the south-east corner, with their
pins facing west and at least 25 um clear in front of them, because 1,042 signal pins escape
there. A gap of 4.32 um between the two macros gives the pins at the north end of the lower one
room to escape. The stack is 2 x 46.8 + 4.32 = 97.92 um tall and takes 33.25 + 25 = 58.25 um of
the width. The AES engines,
the hash and the sequencer sit in the south between the counter cache and the request logic. The
context buffer and the NoC master sit east of the data store, beside the NoC pins.

A macro is flush with the core edge or at least 15 um from it, because rows under 14 um get no
taps. Channels are filled with logic only where the congestion map allows, and hold soft
blockages otherwise. A soft blockage 8 um deep keeps cells out of the pin escape in front of the
counter cache. ``flow/floorplan.tcl`` checks every channel and clearance against the core and
stops when one does not fit. For the core above it reported:

======================================= ======================================= ==========
Item                                    Required                                Found
======================================= ======================================= ==========
West strip                              at least 15 um                          15.0 um
Pair channel                            at least 15 um                          15.12 um
Central channel                         at least 25 um and the tag macro        25.2 um
Clearance in front of the counter cache at least 25 um                          25.0 um
Bottom pair-row above the south edge    at least 15 um                          95.43 um
Logic east of the data store            at least 15 um wide                     68.13 um
Counter cache below the north edge      at least 15 um                          190.71 um
======================================= ======================================= ==========

``make place`` placed the same netlist with timing-driven global placement, repair in rounds
and detailed placement. The figures below are from the run at RTL freeze (commit ``77c399b`` of
the flow on the RTL of ``6ad8f7b``, ``build/flow/reports/4_place_summary.txt``). Timing is from
placement estimates with an ideal clock, and the macros have typical views only, so the timing
figures are estimates.

=============================== =====================================================
Figure                          Value
=============================== =====================================================
Core                            180.252 x 288.630 um
Utilization after repair        47.1% (cells, taps and macros over the core)
Standard cells                  71,648, of which 2 SLVT
Setup WNS at SS                 +1.0 ps
Setup TNS at SS                 0 ps
=============================== =====================================================

The repair buffers raise the 45.9% of the floorplan to 47.1%. Before RTL freeze every
endpoint that missed at placement was reached from ``rst_n``, which then drove the synchronous
reset of about 12,600 flip-flops after an input delay of 40% of the period. Every register but
the port handshake flops now resets from the registered flag (`Resets`_), and placement meets
setup with two SLVT cells. On the placement of commit ``939e3a4`` the named paths had margin:
the S2 tag-to-bank path +156 ps, the hash loop +12.9 ps and the AES stages +68 ps
(``runs/place/key_paths.txt``).

============ ===================================================== ==========
Edge         Ports                                                 Pins
============ ===================================================== ==========
West         Packet pipeline, ``req_*`` and ``rsp_*``              1,070
East         NoC master, ``m_axi_*``, beside logic only, not       730
             beside the counter cache
South        ``s_axil_*``, ``irq``, clocks, resets and scan         128
North        none                                                  0
============ ===================================================== ==========

The power grid is a mesh on M8 and M9, with the block's supply pins on M9. Below M8 there are
only the cells' M1 and M2 rails, M5 straps every 10.8 um that reach them, M5 straps every 5.4 um
over the macros' M4 pins, and the via stacks. Signals and clocks route on M1 to M7. The macros
block M1 to M4 only, so M5 to M7 run over them. The static drop must stay within 3% on each rail with 5 mW for each data bank,
3 mW for each counter-cache macro and 2 mW for the tag macro, 48 mW in all. At RTL freeze the
sign-off run read 4.28% on VDD and 3.87% on VSS, at 106 mW for the whole block, over the limit
(``runs/signoff-freeze.rst``). The worst point lies at the east core edge, where the last M5
strap of the 10.8 um pitch is 7 um inside the core and the cells beyond it hang on the M1 and M2
rails alone. The M5 straps must reach within half a pitch of both core edges, and the pitch may
have to be shorter. This changes the grid, so the flow is rerun from the power grid.

Compact floorplan
-----------------

The compact derivative (level ``visalia_icc_compact``) is the same RTL, synthesis, constraints,
clocks, modes, pins and pin sides in a smaller outline: at most 43,250 um2 of die, 80% of the
54,070 um2 of releases 1.0 to 1.2, still 1.6:1. It is signed off at 1.06 GHz against every base limit. The
outline is the derivative's own target. The released revisions keep the 46% outline above, and the
floorplan check (``scripts/check_floorplan.tcl``) holds each build to its own outline and
utilization: the released figures by default, the compact ones where ``flow/compact/settings.tcl``
is read. The derivative's floorplan and power grid are ``flow/compact/floorplan.tcl`` and
``flow/compact/pdn.tcl``; the later stages are the base's scripts, run by
``flow/compact/compact.mk`` into ``build/compact/`` with the derivative's settings.

Outline
~~~~~~~

``flow/compact/floorplan.tcl`` takes the widest core on the 0.054 um site grid whose height, on
the 0.27 um row grid and at most 1.6 times the width, keeps the die (core plus the 2.16 um margin
on each side) within 43,250 um2. Run ``make compact_floorplan`` (log
``build/compact/logs/2_floorplan.log``) gave these figures.

=============================== =============================================================
Figure                          Value
=============================== =============================================================
Core                            160.974 x 257.310 um, 41,420.2 um2, height/width 1.5985
Die                             165.294 x 261.630 um, 43,245.9 um2 (limit 43,250 um2)
Standard cells                  8,271.1 um2, 9,192.0 um2 with the scan swap
Macros                          14,709.2 um2
Utilization after the scan swap 57.7% (released: 45.9%)
Free area outside the macros    26,711.0 um2, of which standard cells cover 34.4%
=============================== =============================================================

The synthesis netlist of ``make compact_synth`` is byte-equal to the base's
(``make compact_synth_equal``).

Arrangement
~~~~~~~~~~~

.. code-block:: text

                              north
      +---------------------------------------------+
      | w |D2>|ch|<D6|   |D3>|ch|<D7|  east strip   |  data store as released, flush north,
      | e |  tag, compare, bank address drivers     |  112.12 x 193.20 um
    W | s |D0>|ch|<D4|   |D1>|ch|<D5|  48.85 um     | E  NoC pins on the east edge above
      | t                                 wide      |    the counter cache only
      |  south-west        | band above the pair    |  band 17.31 um tall
      |  69.27 x 64.11 um  |CC0>|  ch  |<CC1|       |  CC pair flush south, CC1 flush east,
      |                    |    | 25.2 |    |       |  pins facing the shared channel
      +---------------------------------------------+
                              south

The data store keeps its released shape and place relative to the north edge: two pair-rows,
pair channels of 15.12 um, the central channel of 25.2 um with the tag macro at its west end,
and the west strip of 15 um. Its block is 112.12 x 193.20 um, so the bottom pair-row starts
64.11 um above the south edge. That leaves a strip of 48.85 um east of the data store and a band
of 64.11 um south of it. The released counter-cache stack (33.25 um plus 25 um clear in front,
97.92 um tall) fits in neither.

Both counter-cache macros therefore sit flush with the south edge. CC1 (``u_sram_high``, node
bits 511:256) is flush with the east edge in R0 with its pins west. CC0 (``u_sram_low``, bits
255:0) is mirrored (MY) with its pins east. Every one of the 1,042 signal pins faces a pin of the
other macro across one shared channel of 25.2 um. The pair is 91.70 um wide and 46.8 um tall,
which leaves a band of 17.31 um between its top and the bottom pair-row (rows under 14 um get no
taps). The channel is the pins' escape, not a placement region: a soft placement blockage
covers it, so global placement keeps logic out, and only the pins' own cells are legalized there:
the buffers and inverters that repair puts on the pins' nets and the gate that a pin drives. A hard
blockage left 40 such cells, placed at their pins, without a legal site in reach of detailed
placement (``runs/compact/trials.rst``). M5 to M7 over the two macros carry escapes as well.

=================== ======= ================ ======================== =========================
Macro               Orient  Place (um)       Signal pins face         Address pins
=================== ======= ================ ======================== =========================
D0, D1 (bottom row) MY      x 15.00, 63.56;  east, the pair channel   north end, the central
                            y 64.11                                   channel
D4, D5 (bottom row) R0      x 46.84, 95.40;  west, the pair channel   north end
                            y 64.11
D2, D3 (top row)    R180    x 15.00, 63.56;  east, the pair channel   south end, the central
                            y 173.31                                  channel
D6, D7 (top row)    MX      x 46.84, 95.40;  west, the pair channel   south end
                            y 173.31
Tag                 MY      x 15.00,         east, the compare logic  (one group)
                            y 149.91
CC0 ``u_sram_low``  MY      x 69.27, y 0     east, the shared channel
CC1 ``u_sram_high`` R0      x 127.72, y 0    west, the shared channel
=================== ======= ================ ======================== =========================

Places are the lower-left corners in core coordinates before the flow snaps pins to tracks.

======================================= ======================================= ==========
Item                                    Required                                Found
======================================= ======================================= ==========
West strip                              at least 15 um                          15.0 um
Pair channel                            at least 15 um                          15.12 um
Central channel                         at least 25 um and the tag macro        25.2 um
Counter-cache channel                   at least 25 um                          25.2 um
Bottom pair-row above the south edge    at least 15 um                          64.11 um
Logic east of the data store            at least 15 um wide                     48.85 um
Band above the counter cache            at least 15 um tall                     17.31 um
South-west logic west of CC0            at least 15 um wide                     69.27 um
======================================= ======================================= ==========

Regions by unit
~~~~~~~~~~~~~~~

The regions are sized from the freeze netlist's cell area by unit, not from the first estimates.
The table takes each unit's cell area from ``build/compact/reports/1_synth_units.txt`` (each unit
mapped on its own, so 3% above the flat netlist) and adds 0.073 um2 a flop for the scan swap.
The free areas are those of ``scripts/unit_regions.py`` (points of a 0.5 um grid outside the
macros, so within about 3% of the exact rectangles).

=============================== ========== =================================================
Unit                            Cell area  Planned region
=============================== ========== =================================================
Request pipeline, own logic     1,990 um2  west strip, pair channels, central channel
Tag state                       1,119 um2  west strip and central channel, beside the tag
Data store                      334 um2    pair channels
Sequencer with its job          1,905 um2  control in the south-west; context and
scheduler                                  write-back buffers in the east strip
AES engine                      892 um2    south-west
Registers and interface         494 um2    south-west, beside the ``s_axil_*`` pins
Counter cache                   1,772 um2  band above the pair and east strip above CC1
Hash                            573 um2    east strip, where node words and NoC data arrive
NoC master                      421 um2    east strip, beside the NoC pins
=============================== ========== =================================================

=============================== ========== ===================== ============ ========
Region                          Free area  Planned units         Cells        Density
=============================== ========== ===================== ============ ========
Data store channels and west    10,122 um2 request pipeline, tag about 3,450  34%
strip                                      state, data store     um2
South-west                      4,448 um2  AES engine, registers about 2,000  45%
                                           and interface,        um2
                                           sequencer control
East strip and band above the   10,908 um2 counter cache, hash,  about 4,050  37%
counter cache                              NoC master, sequencer um2
                                           buffers
Counter-cache channel           1,175 um2  pins' buffers only    0            0%
=============================== ========== ===================== ============ ========

The south-west cannot hold the AES engine, the hash, the sequencer and the register interface
together: they are about 3,860 um2, 87% of its free area before the tree. The hash and the
counter-cache logic go east, and the sequencer's buffers with them, so that no region is planned
above 45% before the tree and repair.

Global placement runs at 50% target density (``flow/compact/settings.tcl``; the base's is 62%),
so that no bin fills beyond the cap. The regions are not fenced: the placer puts each cell where
its wires pull it. In the record build it put the counter-cache logic in the east strip as
planned, but the hash and part of the tag state in the south-west and the AES engine in the
central channel; every region stayed at 45.4% or less (``runs/compact/place-units.csv``). At the
base's 62% the data store's channels reached 50 to 54%, and setup after global route missed by
23.7 ps on the S0 request registers (``runs/compact/trials.rst``, trial A).

Global route holds back 20% of each layer's tracks for the detailed router (the base's is 25%).
With 25%, the third record build's global route kept one congestion marker after its repairs:
27 nets crossing a gcell of 26 vertical tracks at the north end of pair channel 0, where the
banks' pin escapes turn into the central channel. The first route had none, the router's layer
table showed no overflow, and a second full route kept the marker (``runs/compact/trials.rst``,
section on the third record build).

Pins
~~~~

============ ===================================================== ========== ===================
Edge         Ports                                                 Pins       Span
============ ===================================================== ========== ===================
West         packet pipeline, ``req_*`` and ``rsp_*``              1,070      quarters 0 and 1
                                                                              beside the bottom
                                                                              pair-row (83 um),
                                                                              2 and 3 beside the
                                                                              top (82 um),
                                                                              control beside the
                                                                              central channel
East         NoC master, ``m_axi_*``, above the counter cache      730        203.5 um
South        ``s_axil_*``, ``irq``, clocks, resets and scan        128        65.3 um, west of
                                                                              CC0
North        none                                                  0
============ ===================================================== ========== ===================

The bottom quarters' pins lie beside the bottom pair-row only, since the south-west below it
holds the AES engine and the sequencer. The clock pin takes the east end of the south span (67.4 to
69.4 um from the west die edge), nearest the clock tree's roots near the middle of the block, with
the reset and scan-enable pins beside it. With the clock pin at 47.2 um (trial B) the trunk from
the port buffer to the root of the gates' tree was 183 um, against 141 um in the released outline,
and the registers' insertion at SS reached 351.7 ps after global route.

Power grid
~~~~~~~~~~

``flow/compact/pdn.tcl`` draws the released scheme: M1 and M2 rails, M5 straps, the M8 and M9
mesh with the supply pins on M9, and M5 straps over the macros' M4 pins. The M5 pitch is fitted to
the compact core: 31 straps at 5.299 um (released 5.4 um), the first and last 1.0 um inside the
west and east core edges, so that each core edge lies within 1.05 um of a strap and every macro
channel holds a strap. The macros dissipate the same 48 mW in 80% of the area.

Clock tree
~~~~~~~~~~

The tree roots sit near the middle of the block, about 20 um east and 140 um north of the clock
pin (released: 5 and 137 um), and the farthest sinks lie about 95 um across and 257 um up from it
(released: about 90 and 289 um), so insertion was expected near the released 325 ps at SS. On
the first build with the base's script (``flow/cts.tcl``) it was 375.9 ps extracted (limit
350 ps; ``runs/compact/build1/clock-tree.txt``), against 319.5 ps with placement parasitics. The
trunk from the clock port buffer ran about 160 um to the two roots, 32 um of it on M3, and read
57 ps of wire delay and 171.9 ps of slew at the root's input (released: 114.8 ps); every tree net
read slower than the placement estimate, which models clock wires on M5 alone.

The derivative therefore has a clock-tree script of its own, ``flow/compact/cts.tcl`` (make's
``CTS_TCL``; the base keeps ``flow/cts.tcl``). It is the base's script with two additions:

- The two trunks, the nets from the clock port buffers to the tree roots, take the kit's second
  legal width, 0.12 um on M4 and M5 and 0.16 um on M6 and M7 (the width tables allow 0.024 or
  0.12 um on M4 and M5 and 0.032 or 0.16 um on M6 and M7, so double width is no legal width),
  with 0.072 um spacing. That is the LEF's spacing from any wire wider than 0.025 um on M4 and M5
  or 0.033 um on M6 and M7. On the second record build, whose rule asked double spacing (0.048
  and 0.064 um), the sign-off's routing check found 33 spacing errors beside the trunks that the
  router had not reported. With 0.072 um the third record build's check found 33 again beside
  the ``clk`` trunk, with neighbours at 0.024 um. The detailed router's own check does not see
  the width of a path segment that a rule widens, so it keeps neither spacing from it. The trunk
  spacing stage (``flow/compact/trunk_space.tcl``, ``make compact_route_space``), after the
  second post-route ECO round, writes those segments as plain shapes of the same size, checks a
  box 1 um around them, and routes the signal nets in its markers again, one attempt a session,
  at most three. On the third record build it routed 18 nets again after 44 markers and then
  found none; the record run on the result passed the routing check
  (``runs/compact/build3-space/``). Global route takes M5 for about 139 of the ``clk`` trunk's 173 um. In run s7 the
  latest register came 41.8 ps earlier after global route than with double spacing alone
  (305.1 against 346.9 ps) and the mean 34.3 ps earlier.
- Every other clock net that drives no register or macro clock pin (the upper levels of both
  trees, the clock gates' inputs, the SRAM taps) gets double spacing on M4 to M7, the clock
  layers, before the balancing and again at the end of the stage.

The placement estimate models every clock wire on M5 and reads a rule's width only when the rule
sets every layer. Until the end of the stage the trunks therefore carry a model rule with the same
widths on every layer, so that ``lite_clk`` and the SRAM branches are balanced against the
registers' arrival with the wide trunk; the routing rule, on M4 to M7 only, replaces it on every
net that carries it before the database is written (the balancing's delay buffers on ``lite_clk``
split a trunk, and their nets take its rule). Balanced without it, the ``lite_clk`` registers arrived 35.7 ps after those
of ``clk`` in run s7. Forms tried and left out (``runs/compact/trials.rst``, section on the clock
tree):

============================================ ===============================================
Form                                         Result
============================================ ===============================================
Double width and spacing on every layer      Detailed route's first pass took 34 minutes,
                                             4 h 22 min of CPU time and 28 GB, and left
                                             46,747 violations (base: 11 minutes, 15 GB,
                                             38,925); stopped
Double width and spacing on M4 to M7         Global route's estimate: latest register
                                             293.7 ps (first build 355.5 ps); detailed
                                             route kept about 400 RECTONLY markers on M4
                                             and M5 after 16 passes; stopped
The second width on the 171 upper nets       Global route stopped on GRT-0228 (an edge
whose pins span 15 um or more                usage of 65,458 against 3,300)
The trunk wide on M6 and M7 only             Global route took M5 for 141 of its 194 um;
                                             latest register 334.7 ps
Clock-gate groups bounded to 30 or 20 um     341 or 493 gates; the registers' mean 9 to
as well as to 32 registers                   12 ps later with placement parasitics
The widest upper nets split between their    Latest register not earlier with placement
driver and a clone of it                     parasitics (325.5 against 319.5 ps); one
                                             gcell overflowed in each of three global routes
The single tree buffer behind each clock     Latest register 330.3 ps with placement
gate removed, so that the gate drives its    parasitics, against 319.5 ps without: the
cluster buffers                              ICGx2 drove four buffers over up to 40 um
============================================ ===============================================

Constraints
-----------

The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``, in ps. Setup
uncertainty is 3% of each clock's period and hold uncertainty 8 ps. Cells and nets have 5% early
and late derates, and the SRAMs 10%. Port delays count from the mean clock
arrival at the registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF.

======== ============ ==================== ===================
Mode     Clock        Period               Setup uncertainty
======== ============ ==================== ===================
func     ``clk``      943.4 ps             28.3 ps
func     ``lite_clk`` 1,886.8 ps           56.6 ps
shift    both         10,000 ps            300 ps
======== ============ ==================== ===================

============================== ============ ==================== =====================
Ports                          Clock        Budget each way      At 1.06 GHz
============================== ============ ==================== =====================
``req_*``, ``rsp_*``           ``clk``      40% of the period    377.4 ps
``m_axi_*``                    ``clk``      50% of the period    471.7 ps
``s_axil_*``, ``irq``          ``lite_clk`` 45% of its period    849.1 ps
``rst_n``                      ``clk``      40% of the period    377.4 ps
``lite_rst_n``                 ``lite_clk`` 40% of its period    754.7 ps
Scan ports in shift            both         40% of 10 ns         4,000 ps
============================== ============ ==================== =====================

After the ECO the same shares apply to 909.1 ps and 1,818.2 ps. Every timing exception has a
written reason, and a multicycle or false path inside one clock also has a proof or a bench
assertion.

Placement reads ``func.sdc`` with ``scan_en`` left free, so that the scan-enable net is buffered
like any other. ``scan_en`` then has an input delay of 0, a whole ``clk`` period, because only
shift mode uses it. The sign-off constraints hold it by case analysis.

Verification
------------

The reference model in ``model/`` is written in Python 3.11 with the standard library only.
``model/visalia_model.py`` models the cache at the level of whole requests, and its modules model
AES-128 (``aes128.py``), the GF(2^64) hash (``gf64.py``), the nonce and MAC formats
(``formats.py``) and the host memory and tree (``host.py``). It checks a host image from the root
counters down. Each request completes before the next, so a hit that waited in the queue is
answered with status 1 by the block and with status 0 by the model.

``python3 model/test_model.py`` runs the model's self-test. It checks FIPS 197, Appendix C.1 and
Appendix B, hand-checked GF(2^64) products, the nonce fields, the level offsets, the PLRU victim
order, and the cache cases of the design review. It passes with 25 cases. A copy with the last
digit of the C.1 ciphertext changed fails two cases and exits with 1.

``model/gen_vectors.py`` writes the vectors that the testbench reads with ``$readmemh``. Both
files begin with a comment line that names the generator.

================================= ===============================================================
File                              Content
================================= ===============================================================
``tests/cases/aes_vectors.hex``   16 vectors of three 128-bit words: key, plaintext, ciphertext.
                                  The first is FIPS 197, Appendix C.1. The others come from a
                                  fixed seed, with nonce-shaped plaintexts of all three types.
``tests/cases/hash_vectors.hex``  16 vectors of eleven 64-bit words: H, n, w1 to w8 (unused words
                                  0) and the digest, for n from 1 to 8.
================================= ===============================================================

The self-checking top-level testbench is in ``tb/``. It runs on Verilator with an AXI4 memory
model (random latency, held write responses and error injection), an AXI4-Lite master, a
packet-pipeline driver and a scoreboard. The scoreboard checks every response against the last
update of its ID, its status and, for status 0, its latency of five cycles. Every run also
verifies the host image from the root with the bench's own AES and hash functions.
``design.json`` lists the ten runs that sign-off runs. Run one with
``make -f tb/bench.mk run TEST=NAME`` and all with ``make -f tb/bench.mk all``.

================== ===========================================================================
Run                Content
================== ===========================================================================
``workload``       AES and hash functions against FIPS 197, Appendix C.1 and the vector files,
                   64 back-to-back hits, a fill with a cached leaf, a mix of 1,500 requests at
                   one a cycle, a flush and the verification
``hits``           hits and updates back to back, order per ID, hits of a set under a miss of
                   that set and under the write-back of its dirty victim
``misses``         the victim rule and tree-PLRU in every set, clean and dirty victims, a
                   refetch behind held write responses, 96 dirty leaves, a six-level walk
``integrity``      tampered ciphertext, MAC, leaf counter and node MAC, a moved context, a
                   replayed context and a replayed leaf
``bus_errors``     read errors on nodes, contexts and MACs, write errors on context, MAC and
                   node write-backs, and a later eviction that verifies
``flush``          a flush in mid-traffic, ``HOLD`` until ``RESUME``, control writes during a
                   flush, disable, ``DISCARD``, failed flushes of a context and of a node
``registers``      reset values, the register map, strobes, protected registers while enabled,
                   enable with a zero hash key, interrupts, a request after reset
``resets``         each reset alone in mid-traffic with an access right after it, the zero key
                   after ``rst_n``, and the reload of a saved key and root
``reset_lengths``  both resets at their minimum lengths from a random start, each alone in
                   mid-traffic, and resets in each cycle of a register transfer
``stress``         random traffic over a few hot sets with held writes, and flushes, disables
                   and discards between four segments
================== ===========================================================================

``make -f tb/bench.mk all`` also runs ``+test=counters``, which fills from a tree with large
counters built by the bench and checks the carries of the 56-bit increment. It is not listed in
``design.json``, so sign-off does not run it.

The run ``+test=workload`` prints ``FIGURE hit_latency_cycles N``, the largest distance from
acceptance to ``rsp_valid`` over every response with status 0, and ``FIGURE hit_burst_cycles N``,
the cycles from the acceptance of the first of 64 back-to-back hit lookups to the response of the
last. It also prints ``fill_crypto_cycles`` (see `AES engines and hash`_) and the window of the
sustained mix for the power analysis.

Results on the integrated RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make -f tb/bench.mk all``
     - All eleven runs pass.
   * - ``make -f tests/disable/disable.mk run`` and ``before``
     - A disable while requests are in progress (cases A to E, ``tests/disable/README.rst``):
       30 of 30 runs pass on the RTL of commit 3a32188; cases A to C and E fail in 24 of 24 runs
       on the register block before the disable mend.
   * - ``signoff run signoff/visalia_icc.toml --only lock,design,bench``
     - Design and bench pass, with ``bench_hit_latency_cycles`` 5, ``bench_hit_burst_cycles`` 68
       and ``bench_fill_crypto_cycles`` 80. The lock check reports not run.
   * - ``signoff run signoff/visalia_icc.toml --only coverage,mutants``
     - Both pass, with 7 surviving mutants listed as notes.
   * - ``make -C model/murphi model``
     - Every check passes (page *Model check of the ordering and replay rules*).

A later run of the mutant check caught 25 of 30 mutants (83.3% against the limit of 85%) and
failed. The run at RTL freeze passed, as the table below shows.

Results at RTL freeze (commit 6ad8f7b), from the complete sign-off run recorded in
``runs/signoff-freeze.rst`` and the project's own targets:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command or check
     - Result
   * - ``signoff`` checks ``bench``, ``coverage``, ``mutants``
     - Pass: 99.7% of lines, 98.4% of branches; 90% of all mutants and 95% of control
       mutants caught. The four survivors (2, 21, 26, 107) are argued in
       ``runs/signoff-freeze.rst`` as not visible at the ports.
   * - ``make xprop`` (four-state simulation after reset)
     - 25 passed on the RTL.
   * - ``make scan_flush`` and ``make scan_flush_final`` (scan shift simulation)
     - 9 passed on the placed netlist and 9 on the final netlist: 8 chains, 12,633 of 12,633
       flops (``runs/freeze/scan_flush.txt``).
   * - ``signoff`` checks ``gatesim`` and ``equiv``
     - Pass on the final netlist; equivalence compares the netlists with ``scan_en`` at 0.
   * - ``signoff`` checks after placement (timing, electrical, clocks, routing, DRC, LVS, power, IR)
     - Run in full at RTL freeze. Two items stayed open, static IR drop and one slew pin; the
       closure of both is recorded in ``runs/README.rst``.

At release 1.0 the complete sign-off runs of both levels, the 1.06 GHz base and the 1.10 GHz ECO
revision, and the project's own steps on both final databases (floorplan rules, clock tree at
SS, TT and FF, scan flush through the eight chains, four-state reset run) are recorded in
``runs/signoff-release.rst``.

Design review
-------------

The plan was reviewed before the RTL, and each finding below was fixed in the plan or in
*Visalia-ICC interface*. The rows MC-1 to MC-5 are the faults that the model check found later.
The same table is kept on the page *Design review*.

.. include:: design_review.rst
   :start-after: .. review-table-start
   :end-before: .. review-table-end
