Model check of the ordering and replay rules
============================================

Two Murphi models check the rules of Visalia-ICC that order traffic to host memory and
protect it against replay, and the request pipeline that reads and writes the cache tables.
They are checked with Rumur. They were written alongside the sequencer and pipeline RTL, not
before it, and their findings were then put into the RTL and the interface. Each model
runs at the smallest size at which requests collide. Each rule that the models check is also
broken on purpose in a variant of the model, and the check must find that variant.

Run them with::

    make -C model/murphi model

The target generates each model and variant in ``build/murphi/``, compiles the verifier with
``gcc -std=c11 -O2 -mcx16`` and runs it with four threads. It fails when the correct model
gives any error, deadlock, invariant or liveness failure, or leaves a cover unreached, and
when a broken variant does not fail with its expected message. It is not part of CI.

Messages to host memory (``tree_messages.m``)
---------------------------------------------

The model holds the sequencer, the counter tree, host memory, an attacker and the software
that drives the register interface. Its messages are the four AXI4 message kinds: read
request, read data, write request and write response. Host memory applies open writes in any
order, may answer a read before it applies an open write (AXI4 does not order reads against
writes), and answers writes in issue order (one AXI ID). A write response can be OKAY or
SLVERR, with the write applied or not. A read can be answered SLVERR. Read data or a write
response that the sequencer does not expect in its state is an error.

A MAC is abstract: a line carries the address, key and counter that it was MACed with, and it
verifies if and only if all three match what the reader expects. The nonce of a write is
(address, key, counter). The attacker can keep one line that a write overwrites and later
serve it for any read (replay of an older value, or move to another address), and it can
serve any read with the current line of another address.

Sizes:

=============================== ===============================================================
Item                            Size
=============================== ===============================================================
Contexts                        3: contexts 0 and 1 share leaf 0, context 2 is under leaf 1
Tree                            Two levels: two leaves, root counters on chip
Context cache                   One entry
Counter cache                   One entry
Counters                        0 to 2
Context values                  0 (never written) and two update values
Keys                            The current key and the one software saved; older keys are
                                dropped, since no line MACed under them verifies
Attacker                        One kept line per run; moves of current lines at every read
Core resets                     One per run
=============================== ===============================================================

A request is started only while the counters that its miss can increment (the counter of a
dirty victim, its leaf's root counter, and the root counter of a dirty cached node) are below
2. A flush starts only while every counter is below 2. The software model enables, sends
lookups and updates, flushes, resumes, disables after a flush, discards, loads a new key with
a zero root, reloads the key and root that it saved at the last ``FLUSH_DONE``, and pulses
``rst_n``.

Checks:

=================== ===========================================================================
Check               Meaning
=================== ===========================================================================
Ownership           At most one valid copy of each context in the cache. A victim context and
                    a victim node stay valid and dirty while their write is open.
Data                A lookup returns the last value written to that ID. An integrity failure
                    (status 2) is allowed only on a read that the attacker answered.
Order               No read is issued to an address with a write open. No two writes are open
                    to one address. A dirty victim is not overwritten before its OKAY. A write
                    never uses a counter at or below the highest one already used at that
                    address under that key (nonce reuse).
Answers             Every request is answered exactly once.
Deadlock            No state without a successor (Rumur stuttering check), and from every state
                    the sequencer can reach a state with no operation and no open
                    transaction (liveness).
=================== ===========================================================================

A core reset also empties the sequencer, so the liveness check says something only in states
after the run's one reset. The reset case restarts the same traffic under a new key, so those
states cover the same behaviour.

Covers that must be reached: a read issued while a write to another line is open, a node read
served ahead of an open write, a dirty node written back by a walk, a context write error, a
failed flush, a core reset with a write open, a reload of the saved key and root, and the
rejection of a replayed context, a replayed node and a moved context.

What the model leaves out: AES and the hash (the MAC is abstract); the separate context and
MAC writes (one line stands for both, so a torn context and MAC write is not modelled);
bursts and beats; tree levels 2 to 6, so the leaves-first order of the flush and the rule that
a walk never evicts a node on its own path are not checked; caches larger than one entry and
the PLRU choice; hits under a miss (requests reach the sequencer only while it is idle; the
pipeline model covers hits under a miss); the register interface, ``lite_rst_n`` and the drain
of the pipeline at a flush; counters above 2 and more than one core reset per run.

Request pipeline (``request_pipe.m``)
--------------------------------------

The model advances one clock edge per rule. Its inputs in each cycle are the offered request
(none, or a lookup or update of any ID) and the choice of the sequencer. It holds the S0 and
S1 registers, the tag array, the valid, dirty and PLRU flops and the banks of one set, the
pending queue, ``req_ready`` as a register, and the operation lock. The sequencer is an
abstract agent. It starts an operation at the probe's miss, sees ``op_start`` one edge later,
waits any number of cycles, and then either writes the victim line back to its host copy and
sends INSTALL and END_OK, or sends END_ERROR with status 2 (lookup) or 3. Commands and probes
take a pipeline slot. While one waits, ``req_ready`` is held low, and the slot is used at the
first edge at which no request is accepted. No other stall or bypass is modelled.

S3 and S4 read and write no table, so the model folds them into a fixed delay of three edges:
a response is checked when its slot leaves S2, and a status 0 response must then be two edges
old, so that it reaches the port at edge 5.

Sizes:

=============================== ===============================================================
Item                            Size
=============================== ===============================================================
IDs                             3, all in one set
Ways                            2 (PLRU is one bit)
Pending queue                   2 entries; 3 entries in a second run without the drain check
Data                            One bit; every update inverts the last value of its ID, so a
                                lost update shows at the next lookup
=============================== ===============================================================

Checks:

=================== ===========================================================================
Check               Meaning
=================== ===========================================================================
Answers             Every accepted request is held exactly once (in S0, S1 or the queue) until
                    it is answered, and never answered twice.
Per-ID order        A response never overtakes an earlier request of the same ID.
Latency             A status 0 response comes exactly five cycles after acceptance.
Data                A lookup answered with status 0 or 1 returns the last update of its ID,
                    which covers the victim-way rule from the probe's own S2.
Queue               The pending queue never overflows, and a slot pops only its own entry.
Ownership           No two valid ways hold one ID.
Deadlock            Stuttering check, and from every state the pipe can answer every open
                    request (liveness, 2-entry run only).
=================== ===========================================================================

What the model leaves out: the flush and its READ_SLOT and CLEAN_SLOT commands, ``invalidate``,
``enable`` and ``hold``; resets; other sets; the sequencer's walk and NoC traffic (its host
copy is written at once when it goes on); the ``cmd_valid`` to ``cmd_ready`` handshake beyond
slot injection; the request data path beyond one bit; a ``req_valid`` that must stay high until
it is accepted (the model may withdraw an offer, which only adds behaviours).

Results
-------

Run of ``make -C model/murphi model``, four threads, on the project machine (AMD EPYC, 15
cores, shared). The whole target took 5 min 5 s of wall time, including code generation and
compilation.

=========================== ============ ============== ============ =============================
Check                       States       Rules fired    Time         Result
=========================== ============ ============== ============ =============================
``tree``                    8,669,134    26,383,434     70 s         No error, every cover hit
``pipe``                    1,171,689    10,102,743     52 s         No error
``pipe_queue3``             8,128,857    74,225,319     121 s        No error (no drain check)
=========================== ============ ============== ============ =============================

Each broken variant fails as it must. The step count is the length of the trace that Rumur
printed (with four threads the trace need not be the shortest one).

=============================== ================================================ =============
Variant                         Expected failure                                 Trace
=============================== ================================================ =============
``tree_reload_after_resume``    nonce reused at one line under one key           32 steps
``tree_reload_as_written``      nonce reused at one line under one key           30 steps
``tree_discard_keeps_key``      nonce reused at one line under one key           36 steps
``tree_release_at_issue``       integrity failure without an attack              27 steps
``tree_no_write_wait``          read issued to a line with a write open          29 steps
``pipe_late_lock``              lookup returned a value other than the last      40 edges
                                update
``pipe_ready_as_written``       pending queue overflow                           6 edges
``pipe_probe_after_error``      error response with an empty queue               15 edges
``pipe_no_same_id_wait``        response overtakes an earlier request of the     22 edges
                                same ID (3-entry queue)
=============================== ================================================ =============

What the models found
---------------------

The rules of the interface specification hold in both models, apart from the five faults
below. Each correction below is in the correct models.

1. **A saved key and root can be reloaded after traffic without a RESUME.** The rule in "Keys
   and root after a core reset" only forbids a reload once ``RESUME`` has been written. A
   disabled block can be enabled again without ``RESUME``. So software can flush, save the
   pair, disable, enable, run traffic, take a core reset and reload the pair. The next
   eviction then repeats a nonce (``tree_reload_as_written``). Correction: a saved pair may be
   loaded only if the block has not been enabled since the ``FLUSH_DONE`` at which it was
   read, by ``RESUME`` or by ``ENABLE``. ``tree_reload_after_resume`` shows that a reload after
   ``RESUME`` repeats a nonce too, as the specification says.
2. **DISCARD with the old key repeats nonces.** A discard drops dirty counter-cache nodes. A
   dropped leaf can hold a counter that a context write has already put on the NoC, and this
   holds even if the write was answered SLVERR. When the block is enabled again with the same
   key and root, the next write of that context uses the same counter
   (``tree_discard_keeps_key``). Correction in the model: ``DISCARD`` clears both keys and the
   root counters as ``rst_n`` does. ``ENABLE`` is then refused until a new hash key is written,
   and software must load a new key pair with a zero root. All data in host memory is lost
   after a discard.
3. **The pipeline's ``req_ready`` rule admits one request too many.** ``req_ready`` is a
   register, so the value computed in a cycle lets in a request at the next edge. Room for the
   request in S2 and the two behind it is not enough, and the queue overflows
   (``pipe_ready_as_written``). Correction: ``req_ready`` for the next cycle is 1 only if the
   queue, after this cycle's push and pop, has room for every request that will be in S0 or
   S1 after the edge and one more. With four entries and an empty queue this gives 3 of 4, so
   back-to-back hits still run at one per cycle.
4. **The victim-way rule must act from the probe's own S2.** The unit contracts start it at
   ``op_start`` (S3). An update accepted in the cycle after the probe then hits the victim way
   at its S2 and writes the bank after the probe read the victim line. The sequencer writes
   back the old line and installs over the way, so the update is lost (``pipe_late_lock``).
   Correction: the lock on ``op_id`` and ``op_way`` is set at the edge where the probe misses
   at S2.
5. **END_ERROR must block probes until it pops the head.** The head is popped at the S2 of the
   END_ERROR slot. If the operation counts as over when END_ERROR is taken, a probe of the
   same head can be injected first. The failed request is then served a second time and
   answered twice, and a later END_ERROR finds an empty queue (``pipe_probe_after_error``).
   Correction: an END_ERROR slot counts as a probe in flight until its S2.

The models also confirmed two points that need no change:

- The same-ID rule at S2 is needed, but a 2-entry queue hides the fault because of its room
  rule. With three entries, two lookups of one ID wait behind a miss, and the first one's probe
  installs the line. A third lookup of that ID, accepted right after that probe, then hits and
  is answered before the second one (``pipe_no_same_id_wait``).
- In the sequencer as specified, the rule that a victim stays valid and dirty until its OKAY
  already keeps every read away from an address with a write open, because lines are read only
  on a cache miss. The wait in the NoC master is a second safeguard. It matters as soon as a
  victim is freed when its write is issued (``tree_no_write_wait``). The same early release
  also loses the update when the write is answered SLVERR (``tree_release_at_issue``).

What the modeller decided
-------------------------

These points are not fixed by the specification or the unit contracts. The models take them
as stated here.

- A write uses its nonce when it is issued, whatever the response, since the ciphertext has
  been on the NoC.
- After a write is issued the sequencer may go on to the next read of the same operation. It
  installs into a victim's entry only after the victim's OKAY, and an operation ends only
  after all its responses.
- A core reset drops every open NoC transaction, as the specification requires of the NoC.
- Software saves the key and root at every ``FLUSH_DONE`` and forgets them once it may no
  longer load them.
- The operation ends for the pipe when the END_OK or END_ERROR slot is injected. The probe
  after END_OK is injected at the first free slot. The END_ERROR slot answers and pops the
  queue head at its S2.
- A probe and a command are injected at any edge at which no request is accepted.
  ``req_ready`` is held low while one of them waits.
- The INSTALL tag write at S1 merges the new tag into the copy of the row that the probe read.
  No other slot writes tags, so the copy is current.

Cases for the testbench
-----------------------

Each counterexample above becomes a testbench case. These cases are written at full size. "Set
s" is any set, and "A", "B" and "C" are IDs of set s. The host memory model of the bench
delays write responses and serves reads first unless a case says otherwise. In every case the
bench records the (address, counter) pair of every context and node write and flags a repeat.

================================ ==========================================================
Case                             Event sequence and expected outcome
================================ ==========================================================
Reload after disable             Enable, update A, flush to ``FLUSH_DONE``, read the key
(finding 1)                      and root. Disable, enable (no ``RESUME``), update A with
                                 other data, and evict A by misses to four other IDs of set
                                 s. Pulse ``rst_n``, reload the saved pair, enable, update A
                                 and evict it again. The bench must flag the repeated
                                 (address, counter) pair. This shows the software rule. The
                                 same sequence with a new key and zero root after the reset
                                 must not be flagged.
Reload after resume              As above, with ``RESUME`` in place of disable and enable.
                                 The bench must flag the repeat.
Discard after a write error      Update A, then miss on other IDs of set s until A is
(finding 2)                      evicted, with SLVERR on A's context write (status 3). Write
                                 ``DISCARD``, then ``ENABLE``. Expect SLVERR, because the
                                 keys were cleared. Load new keys with a zero root, enable,
                                 look up A. Expect zeros with status 1 and no repeated pair.
Queue room (finding 3)           With an empty queue, hold ``req_valid`` high with lookups of
                                 eight IDs that all miss, while host memory delays read
                                 data. Expect exactly one response for each, and no lost or
                                 extra response. Then send 64 back-to-back hits. They must
                                 take 68 cycles.
Update behind a probe            Make A dirty in the way that the PLRU bits of set s will
(finding 4)                      choose, with the other ways valid. Look up B (not cached),
                                 then offer an update of A with new data in each of the
                                 following 12 cycles, then look up A after B's response.
                                 Expect A's last update. After a flush, host memory must hold
                                 A's last update too.
Error, then next head            Corrupt the MAC of B in host memory. Look up B, then C (both
(finding 5)                      misses). Expect B answered once with status 2, C answered
                                 once with its own data and status 1, and ``ERR_COUNT`` up
                                 by exactly 1. Repeat with only B queued.
Same ID behind a probe           Look up A twice back to back (A not cached), then offer a
                                 lookup of A in every cycle for 20 cycles. Expect A's
                                 responses in request order. No status 0 response may come
                                 before the second status 1.
Write error on a victim          Update A, then look up B so that A is the victim, with
                                 SLVERR on A's context write. Expect status 3 for B. Look up
                                 A: expect status 0 and the updated data. Evict A again with
                                 OKAY. A later lookup of A must verify and return the data.
Node write-back before re-read   Fill the counter cache with dirty leaves. Evict dirty
                                 contexts whose walks write back a dirty leaf that the next
                                 walk of the same operation needs, while host memory holds
                                 write responses back. Expect no read address issued to an
                                 address with a write open, and every lookup verified.
================================ ==========================================================
