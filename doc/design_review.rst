Design review
=============

The plan of Visalia-ICC was reviewed before any RTL was written, by reviewers who had only the
requirements and the plan. Each finding below is a fault shown by a concrete failing case. The
plan was then fixed, and no requirement was eased. DR-1 to DR-8 come from the first review and
DR-9 to DR-12 from a second review of the fixed plan, whose decisions are now part of the
*Visalia-ICC interface*. MC-1 to MC-5 are the faults that the Murphi models found later (page
*Model check of the ordering and replay rules*, section "What the models found"). RT-1 is a fault
of the RTL found by a directed case after release 1.2. Their fixes are in the interface and the
RTL.

Severity is high where the case breaks a stated requirement, loses data or weakens the
cryptographic protection. It is medium where the case misses a budget or leaves an outcome
undefined without loss of data.

The last column names the checks that cover each finding. Every check named there passes,
apart from those named as not run.
``+test=NAME`` is a run of the top-level testbench on the integrated RTL
(``make -f tb/bench.mk run TEST=NAME``). "Model" is a case of ``python3 model/test_model.py``.
"Murphi" is a check of ``make -C model/murphi model``, in which each named broken variant must
fail. "Unit" is a case of the request pipeline's unit bench (``make -f tests/unit/pipe.mk
pipe``). Checks that do not exist yet are named as not run.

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
     - ``+test=workload`` (``hit_latency_cycles`` 5, ``hit_burst_cycles`` 68). ``+test=hits``:
       hits of a set under a miss of that set and under its victim's write-back.
   * - DR-2
     - A flush reads a dirty context while a hit drives the same bank port. An update that hits
       a line during its write-back is marked clean when the write-back ends, and is lost. The
       root is then not current.
     - High
     - A flush holds ``req_ready`` low, drains the pipeline and the pending queue, writes back
       contexts and then nodes leaves first, and waits for the last write response.
     - ``+test=flush``: a flush in mid-traffic with updates, then the image verifies from the
       root. Model ``flush_image_verifies``.
   * - DR-3
     - A dirty victim is written back with a new counter, and the next request for it reads the
       old ciphertext before the write lands, since AXI4 does not order a read after an open
       write. The read fails its check. A write error after the slot was reused loses the victim.
     - High
     - A victim stays valid and dirty until its write response is OKAY, an operation ends after
       all its write responses, and no read is issued to an address with a write open. A write
       error answers status 3 and leaves the victim dirty. Counters never go back.
     - ``+test=misses``: refetch behind held write responses. ``+test=bus_errors``: write errors
       on context, MAC and node write-backs. Model ``evict_then_refetch``,
       ``write_error_keeps_victim``. Murphi ``tree``, ``tree_no_write_wait``,
       ``tree_release_at_issue``.
   * - DR-4
     - Two instances loaded with one key write context 7 at counter 1. They use the same
       keystream and the same MAC mask, which exposes the XOR of the plaintexts and the hash key.
     - High
     - The nonce holds the host address of the context or node, so no two instances or slots
       share one.
     - ``+test=integrity``: a context moved to the address of another with the same counter
       fails with status 2. Model ``nonce_fields``, ``moved_ciphertext_fails``.
   * - DR-5
     - After a core reset an eviction runs under the zero key and zero bases. A key written in
       four words while dirty data is cached tears an eviction.
     - High
     - An enable bit, cleared by ``rst_n``, keeps ``req_ready`` at 0. Keys, bases and root are
       writable only while disabled. Enable is refused with a zero hash key, and disable needs a
       completed flush and invalidates both caches.
     - ``+test=registers``: protected registers while enabled, enable with a zero hash key, a
       request in the first cycle after reset. Model ``control_rules``.
   * - DR-6
     - With the register-file clock gate closed, ``rst_n`` does not reach the keys, bases and
       root, which keep their values through reset and into scan shift. Gated AES and hash
       control flops keep their power-up values.
     - High
     - Every gate's enable is its functional enable OR a registered reset flag of its domain.
       The minimum reset length counts that cycle. Software pulses ``rst_n`` before and after
       scan shift.
     - ``+test=reset_lengths``: both resets at their minimum lengths from a random start, each
       alone in mid-traffic, and in each cycle of a register transfer. The four-state
       simulation after reset is not written yet.
   * - DR-7
     - Each counter-cache macro has 521 signal pins on one edge. Facing the pinless back of a
       bank, the 1,042 nets need at least 21.6 um of channel at 75% track use, and the first
       floorplan left about 6 um.
     - Medium
     - Both counter-cache macros stand against the east edge with their pins facing west and at
       least 25 um clear in front. The bank address pins face one central channel that holds
       the tag macro.
     - ``make floorplan`` checks the 25 um clearance (25.0 um found), and ``make place`` places
       the design. Global routing, which shows the overflow, has not been run.
   * - DR-8
     - Two engines of two round stages each give four blocks in 21 cycles, so the fifth block of
       a fill ends at cycle 42 instead of about 30.
     - Medium
     - Each engine has three round stages and carries three blocks. Two engines carry the five
       blocks of a fill in one pass of 31 cycles, one engine in 62.
     - ``make -f tb/bench.mk engines``: ``fill_crypto_cycles`` 48 with two engines and 80 with
       one, the setting in use.
   * - DR-9
     - After an unplanned core reset, software reloads a key and root that it saved at an
       earlier flush, although traffic resumed after that flush. Host memory has moved past the
       saved root, so keystream blocks and MAC masks are used twice.
     - High
     - Software rule in the interface (Keys and root after a core reset). A saved pair is valid
       only until the next ``RESUME`` (extended by MC-1). The hardware shows root and keys as zero after
       ``rst_n``, since it cannot tell the cases apart.
     - ``+test=resets``: after a core reset in mid-traffic the key is zero and every context
       reads as zeros, and a pair saved at a flush is reloaded. Model ``core_reset_clears``.
       Murphi ``tree_reload_after_resume``.
   * - DR-10
     - Nothing was defined for traffic that resumes after a flush, so clearing enable after it
       could discard updates made since the flush.
     - High
     - ``HOLD`` keeps ``req_ready`` low after the flush ends, until ``RESUME`` or disable.
       Disable is accepted only with ``FLUSH_DONE``, or with ``DISCARD``.
     - ``+test=flush``: the port held after ``FLUSH_DONE`` until ``RESUME``, control writes
       during a flush. Model ``control_rules``, ``failed_flush_holds``.
   * - DR-11
     - Hits to resident contexts were queued behind a miss of their set, so they missed the
       five-cycle bound.
     - High
     - A request waits only when it misses, when a request with the same ID is queued or being
       served, or when it hits the way being replaced. Order is kept per ID only.
     - ``+test=hits`` as for DR-1. ``+test=misses``: back-to-back hits of one set. Murphi
       ``pipe``, ``pipe_queue3``, ``pipe_no_same_id_wait``.
   * - DR-12
     - A flush had no defined outcome when a dirty context could not be written back.
     - Medium
     - The flush ends with ``FLUSH_FAILED`` and the error logged. That line and every line not
       yet written stay dirty, and ``HOLD`` stays. Software resumes, flushes again or disables
       with ``DISCARD``.
     - ``+test=flush``: failed flushes of a context and of a node, a second flush that retries
       the line, then one that ends with ``FLUSH_DONE``. Model ``failed_flush_holds``.
   * - MC-1
     - Software flushes, saves the key and root, disables and enables without ``RESUME``, runs
       traffic, takes a core reset and reloads the pair. The next eviction repeats a nonce.
     - High
     - Software rule in the interface (Keys and root after a core reset). A saved pair is valid
       only while no ``RESUME`` and no ``ENABLE`` was written after its ``FLUSH_DONE``.
     - Murphi ``tree``, ``tree_reload_as_written``. ``+test=resets`` covers the allowed reload.
       The bench does not record nonces, so it cannot show a repeat.
   * - MC-2
     - ``DISCARD`` drops a dirty leaf whose context write already left the block, even one
       answered SLVERR. Enabled again under the same key and root, the next write of that
       context uses the same counter.
     - High
     - ``DISCARD`` clears the AES key, the hash key and the root counters, as ``rst_n`` does.
       ``ENABLE`` is then refused until a new hash key is written.
     - Murphi ``tree_discard_keeps_key``. ``+test=flush``: the keys and root are cleared and
       ``ENABLE`` is refused after ``DISCARD``, also after a failed flush. ``+test=registers``,
       ``+test=stress``.
   * - MC-3
     - ``req_ready`` is a register, so its value admits a request at the next edge. Room only
       for the request in S2 and the two behind it lets the queue overflow, and a request is
       lost.
     - High
     - ``req_ready`` for the next cycle is 1 only if the queue entries, the requests in S0 and S1
       and the one accepted at this edge add up to at most three.
     - Murphi ``pipe_ready_as_written``. Unit ``queue_full``: no request reaches S2 with the
       queue full. ``+test=workload`` (``hit_burst_cycles`` 68), ``+test=stress``.
   * - MC-4
     - The victim-way lock starts at S3. An update one cycle behind the probe hits the victim
       way at S2 and writes the bank after the probe read the line. The write-back sends the
       old line, and the update is lost.
     - High
     - The probe sets the operation's set and victim way at its own S2.
     - Murphi ``pipe_late_lock``. Unit ``victim_update_behind_probe``,
       ``victim_update_two_behind``, ``victim_update_ahead_of_probe``. No top-level run aims
       at this cycle.
   * - MC-5
     - The operation counts as over when END_ERROR is taken. A probe of the same queue head
       is injected before END_ERROR pops it at S2, and the failed request is answered twice.
     - High
     - The operation stays active until the END_ERROR slot reaches S2 and pops the head, and
       no probe is injected while an operation is active.
     - Murphi ``pipe_probe_after_error``. Unit ``end_error``, ``random``. ``+test=integrity``,
       ``+test=bus_errors``: each failed request is answered once.
   * - RT-1
     - A disable with ``DISCARD``, written while an operation runs or requests wait in the pending
       queue, cleared the keys and root and lowered ``ENABLED`` at the ``CTRL`` write, while the
       operation and the queued requests went on. A dirty victim was written back under the
       all-zero keys; a key written after the OKAY encrypted the old tree's victim with a nonce of
       the new tree; queued lookups read nodes below the cleared root and were answered with
       status 2, counted in ``ERR_COUNT``.
     - High
     - A disable acts between operations (*Visalia-ICC interface*, section "Control"): it closes
       the port and waits until the pipeline, the queue and the sequencer are idle, serving the
       accepted requests under the old keys and root; the keys, the root and ``ENABLED`` change at
       the invalidate pulse. While it waits every ``CTRL`` write and every protected write is
       refused.
     - Directed bench ``make -f tests/disable/disable.mk run`` (cases A to E, AES_ENGINES 1 and 2)
       and ``before``, in which cases A to C and E fail on the pre-mend register block; case E also
       fails with the disable's one-cycle arming removed. Register unit
       bench (``make -f tests/unit/regs.mk``): the disable's wait.

.. review-table-end

Compact derivative
------------------

The findings below concern the first arrangement of the compact derivative (*Visalia-ICC
specification*, section "Compact floorplan"), before it was placed. Each is answered by a run,
recorded under ``runs/compact/``. CR-5 lists what was left to the runs rather than judged by
reading; CR-6 and CR-7 are findings of the runs themselves.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Finding
     - Case
     - Decision
     - Run
   * - CR-1
     - The outline is the derivative's own target. At 43,250 um2 of die the derivative is at 57.7%
       utilization, not the 46% of the released outline; a check that holds every build to 46%
       fails the derivative, and one that holds none lets the released outline drift.
     - The released revisions keep the 46% outline. ``flow/compact/settings.tcl`` states the
       derivative's die limit (43,250 um2) and utilization (57.7%), and
       ``scripts/check_floorplan.tcl`` holds each build to the figures of the settings it reads:
       the released ones (die at most 54,100 um2, 46%) by default.
     - ``make compact_check_floorplan``: die 43,245.9 um2, utilization 57.7%, 0 failed.
       ``make compact_check_floorplan_bad``: the derivative held to the released figures fails
       (utilization 57.7% against 46.0%, counter-cache arrangement), the released floorplan
       held to the derivative's fails (die 54,070.4 um2, utilization 45.9%), and a placement
       with one gate moved into the counter-cache channel fails (``runs/compact/checks.txt``).
   * - CR-2
     - Regions sized by unit. The south-west (69.27 x 64.11 um, 4,448 um2 free) cannot hold the
       AES engine, the hash, the sequencer and the register interface together: 3,864 um2 of
       cells, 87% before the tree, while the east strip would stay nearly empty.
     - Regions are sized from the freeze netlist's cell area by unit (section "Regions by unit"
       of the specification). No region is planned above 45% before the tree; the hash and the
       counter-cache logic go east. Global placement runs at 50% target density, so that no bin
       fills beyond the cap.
     - ``scripts/unit_regions.py`` on each trial's placement and on the record build's
       (``runs/compact/trials.rst``, ``runs/compact/place-units.csv``). The placer put the
       counter-cache logic in the east strip as planned, but the hash and part of the tag state
       in the south-west and the AES engine in the central channel; every region holds 45.4% or
       less (south-west 35.2%). Density and unit pictures in ``runs/compact/``.
   * - CR-3
     - The released scripts stay frozen. Writing the new arrangement into
       ``flow/floorplan.tcl`` would change the script from which the frozen base, and so both
       ECO revisions, are rebuilt.
     - The derivative's floorplan and power grid are ``flow/compact/floorplan.tcl`` and
       ``flow/compact/pdn.tcl``. The base's stage scripts gained two things whose defaults keep
       the base's behaviour: ``flow/config.tcl`` reads ``FLOW_SETTINGS`` where it is set, and
       holds the global route's layer adjustment that ``flow/grt.tcl`` set before (the same
       0.25); the die limit for the floorplan check is a new variable no stage reads.
     - ``make final`` in a clean clone of commit ``076c44d``, whose stage inputs equal those of the
       later commits of this work: the final netlist and DEF byte-equal to release 1.1's, the
       SPEF equal but for its date, the GDS but for its dates (``runs/compact/base-rebuild.txt``).
       CI's placement repeat check found the base's placement equal to its reference record
       (commit ``f9ccbcc``). ``make eco`` and ``make eco115`` were not rebuilt; the release run
       does that.
   * - CR-4
     - The counter-cache channel is the pins' escape, not a placement region. In R0 and MY every
       one of the 1,042 signal pins faces a pin of the other macro; the escapes take about 65%
       of the 25 um mouth's vertical tracks before the straps, so logic placed there blocks them.
     - The channel (25.2 um) is a soft placement blockage: global placement keeps logic out, and
       only the pins' own cells (buffers, inverters, the gate that a pin drives) are legalized
       there. A hard blockage was tried and made detailed placement fail on 40 such cells. M5
       to M7 over the macros carry escapes.
     - ``make compact_check_place`` on the record build: 5 gates in the channel, each on a
       macro pin's net, no other logic (trial B: 10; ``runs/compact/checks.txt``). Global route of each trial and of the record build: 0 overflow; the
       channel's mean usage 35.5% and its mouth's 36.8% (largest gcell 63.9%), power straps
       included (``runs/compact/trials.rst``, ``runs/compact/grt-regions.txt``,
       ``runs/compact/grt-congestion.png``).
   * - CR-5
     - Not judged by reading: static drop with the denser cells, and the paths between the
       counter cache, the sequencer, the AES engine and the NoC pins.
     - Left to the runs.
     - Static drop: the sign-off run's ``ir`` check on the derivative. Paths:
       ``scripts/report_key_paths.tcl`` at placement and global route (into and out of the
       counter-cache macros, from and to the NoC pins), and the sign-off run's timing. On the
       second record build (``runs/compact/build2/``): static drop 1.81% on each rail (limit
       3%), at the tag macro; after global route the tag-to-bank path +90.6 ps, into the
       counter-cache macros +274.1 ps, out of them +420.5 ps, NoC inputs +24.6 ps, NoC outputs
       +133.1 ps, the hash loop -2.5 ps before the post-route repairs; on the final database
       setup +0.4 ps at SS (``rst_active`` to a clock-gate enable of the AES engine).
   * - CR-6
     - Found by a run: the first record build's clock insertion reached 375.9 ps at SS (limit
       350 ps). The trunk from the clock port buffer ran about 160 um to the roots at the
       default width and read 171.9 ps of slew at the root's input.
     - The derivative has a clock-tree script of its own (``flow/compact/cts.tcl``): the
       trunks at the kit's second legal width, a model rule during the stage so that the
       balancing sees them, double spacing on the upper tree. The base keeps ``flow/cts.tcl``.
     - Seven runs from the tree stage (``runs/compact/trials.rst``, section on the clock
       tree). Second record build, extracted: registers at most 335.5 ps at SS, skew
       92.0 ps; clock-pin slew 39.9 ps at TT (``runs/compact/build2/clock-tree.txt``,
       ``signoff-items.txt``).
   * - CR-7
     - Found by a run: a non-default rule's spacing must meet the LEF's spacing tables. The
       trunk rule asked double spacing (0.048 um on M4 and M5, 0.064 um on M6 and M7); the
       LEF asks 0.072 um from any wire wider than 0.025 or 0.033 um. The router spaced the
       trunks by the rule and reported no violation.
     - Both trunk rules ask 0.072 um on every layer, and every net that carries the model rule
       at the end of the tree stage takes the routing rule (a ``lite_clk`` delay net had kept
       the model rule, 0.12 um wide on M2 and M3).
     - The second record build's ``signoff run --record`` failed its routing check on 35
       errors, 33 beside the trunks and 2 on that delay net (``runs/compact/build2/signoff.txt``).
       The third record build, with the fix, failed the same check on 33 errors beside the
       ``clk`` trunk at 0.024 um spacing (``runs/compact/build3/signoff.txt``): the router
       keeps neither the rule's spacing nor the LEF's wide-metal spacing from a wide trunk.
       Cause, from checks in a box around the trunk on that build's final database: the
       detailed router's own check found 0 markers on the trunk as routed and 0 with the rule
       removed in memory; on the nets file that the sign-off routing check writes, where the
       widened segments are plain shapes, it found 40, and 0 spacing markers once those shapes
       were taken out. It does not see the width of a path segment that a rule widens. The trunk spacing stage (``flow/compact/trunk_space.tcl``, ``make
       compact_route_space``, after the second post-route ECO round) adds those shapes, checks
       a box 1 um around them and routes the signal nets in its markers again. On the third
       record build its first attempt found 44 markers beside the trunks and routed 18 nets
       again; its second found 0 (``runs/compact/build3-space/space-fill.txt``). The record run
       on that database, ``make signoff_compact SIGNOFF_ARGS=--record`` at commit ``5011e43``,
       ended ``SIGNOFF PASS`` with 28 checks passed, ``routing`` 6 of 6
       (``runs/compact/build3-space/signoff.txt``). Closed.
