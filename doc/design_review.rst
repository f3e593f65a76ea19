Design review
=============

The plan of Visalia-ICC was reviewed before any RTL was written, by reviewers who had only the
requirements and the plan. Each finding below is a fault shown by a concrete failing case. The
plan was then fixed, and no requirement was eased. DR-1 to DR-8 come from the first review and
DR-9 to DR-12 from a second review of the fixed plan, whose decisions are now part of the
*Visalia-ICC interface*.

Severity is high where the case breaks a stated requirement, loses data or weakens the
cryptographic protection. It is medium where the case misses a budget or leaves an outcome
undefined without loss of data.

The last column names the run that covers each finding. Reference-model cases run with
``python3 model/test_model.py`` and pass. The testbench and the flow have not been run yet, so
the bench and flow runs in that column are the intended ones, and the column is to be completed
with the run names of the testbench once it exists. Only ``+test=workload`` is named so far.

.. review-table-start

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - A lookup misses at S2, and two hits accepted in the next two cycles wait for its fill
       because responses were kept in request order. The first hit is answered about 60 cycles
       after its acceptance, against the five-cycle bound.
     - High
     - Hits are served under a miss. Only requests that must wait enter the four-entry pending
       queue, and responses of other IDs may overtake (matched by ``rsp_id``). Sequencer
       accesses to the tag macro and the banks take slots made by holding ``req_ready`` low.
     - ``+test=workload`` (``hit_latency_cycles`` at most 5, ``hit_burst_cycles`` at most 68).
       Intended bench run with hits and misses interleaved at one request a cycle.
   * - DR-2
     - A flush reads a dirty context while a hit drives the same bank port. An update that hits
       a line during its write-back is marked clean when the write-back ends, and is lost. The
       root is then not current.
     - High
     - A flush holds ``req_ready`` low, drains the pipeline and the pending queue, writes back
       contexts and then nodes leaves first, and waits for the last write response.
     - Model ``flush_image_verifies``. Intended bench run with a flush in mid-traffic and updates
       to dirty lines, after which the memory image verifies from the root.
   * - DR-3
     - A dirty victim is written back with a new counter, and the next request for it reads the
       old ciphertext before the write lands, since AXI4 does not order a read after an open
       write. The read fails its check. A write error after the slot was reused loses the victim.
     - High
     - A victim stays valid and dirty until its write response is OKAY, an operation ends after
       all its write responses, and no read is issued to an address with a write open. A write
       error answers status 3 and leaves the victim dirty. Counters never go back.
     - Model ``evict_then_refetch`` and ``write_error_keeps_victim``. Intended bench run with
       write responses delayed behind reads, and write errors on context, MAC and node writes.
   * - DR-4
     - Two instances loaded with one key write context 7 at counter 1. They use the same
       keystream and the same MAC mask, which exposes the XOR of the plaintexts and the hash key.
     - High
     - The nonce holds the host address of the context or node, so no two instances or slots
       share one.
     - Model ``nonce_fields`` and ``moved_ciphertext_fails``. Intended bench run that moves a
       valid ciphertext and MAC to another context's address and expects status 2.
   * - DR-5
     - After a core reset an eviction runs under the zero key and zero bases. A key written in
       four words while dirty data is cached tears an eviction.
     - High
     - An enable bit, cleared by ``rst_n``, keeps ``req_ready`` at 0. Keys, bases and root are
       writable only while disabled. Enable is refused with a zero hash key, and disable needs a
       completed flush and invalidates both caches.
     - Model ``control_rules``. Intended bench run with writes to every protected register
       while enabled, enable with a zero hash key, and a request in the first cycle after reset.
   * - DR-6
     - With the register-file clock gate closed, ``rst_n`` does not reach the keys, bases and
       root, which keep their values through reset and into scan shift. Gated AES and hash
       control flops keep their power-up values.
     - High
     - Every gate's enable is its functional enable OR a registered reset flag of its domain.
       The minimum reset length counts that cycle. Software pulses ``rst_n`` before and after
       scan shift.
     - Intended bench run with each reset at its minimum length from a random start with the
       gates closed. Intended four-state simulation in which no control output is unknown after
       reset.
   * - DR-7
     - Each counter-cache macro has 521 signal pins on one edge. Facing the pinless back of a
       bank, the 1,042 nets need at least 21.6 um of channel at 75% track use, and the first
       floorplan left about 6 um.
     - Medium
     - Both counter-cache macros stand against the east edge with their pins facing west and at
       least 25 um clear in front. The bank address pins face one central channel that holds
       the tag macro.
     - Intended flow run: trial placement and global route, with no overflow in front of the
       counter cache.
   * - DR-8
     - Two engines of two round stages each give four blocks in 21 cycles, so the fifth block of
       a fill ends at cycle 42 instead of about 30.
     - Medium
     - Each engine has three round stages and carries three blocks. Two engines carry the five
       blocks of a fill in one pass of 31 cycles, one engine in 62.
     - Intended bench figure ``fill_crypto_cycles``, reported with ``AES_ENGINES`` = 1 and 2.
   * - DR-9
     - After an unplanned core reset, software reloads a key and root that it saved at an
       earlier flush, although traffic resumed after that flush. Host memory has moved past the
       saved root, so keystream blocks and MAC masks are used twice.
     - High
     - Software rule in the interface (Keys and root after a core reset). A saved pair is valid
       only until the next ``RESUME``. The hardware shows root and keys as zero after
       ``rst_n``, since it cannot tell the cases apart.
     - Model ``core_reset_clears``. Intended bench run with a core reset in mid-traffic, after
       which the root reads 0 and, under a new key, a context written before the reset reads as
       zeros.
   * - DR-10
     - Nothing was defined for traffic that resumes after a flush, so clearing enable after it
       could discard updates made since the flush.
     - High
     - ``HOLD`` keeps ``req_ready`` low after the flush ends, until ``RESUME`` or disable.
       Disable is accepted only with ``FLUSH_DONE``, or with ``DISCARD``.
     - Model ``control_rules`` and ``failed_flush_holds``. Intended bench run that offers
       requests after a flush and checks that none is accepted before ``RESUME``.
   * - DR-11
     - Hits to resident contexts were queued behind a miss of their set, so they missed the
       five-cycle bound.
     - High
     - A request waits only when it misses, when a request with the same ID is queued or being
       served, or when it hits the way being replaced. Order is kept per ID only.
     - ``+test=workload``. Intended bench run with hits to one set under a miss of that set.
       Intended model check of the request pipeline.
   * - DR-12
     - A flush had no defined outcome when a dirty context could not be written back.
     - Medium
     - The flush ends with ``FLUSH_FAILED`` and the error logged. That line and every line not
       yet written stay dirty, and ``HOLD`` stays. Software resumes, flushes again or disables
       with ``DISCARD``.
     - Model ``failed_flush_holds``. Intended bench run with a write error during a flush,
       followed by a second flush that ends with ``FLUSH_DONE``.

.. review-table-end
