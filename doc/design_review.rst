Design review
=============

The plan was reviewed against the requirements before design work, by reading alone, in
passes that worked concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second review later read the plan and the requirements and worked
six more cases. Each finding below has its failing case, its severity, the fix now in the
specification (``doc/plan.rst`` and ``doc/interface.rst``) or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs (``+test=NAME``). A row whose test or
run has not been run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Read misses with dirty victims need a ``vbuf`` write and a ``msh_vic`` read per line on one
       single-port pair, so decoding falls to half a line a cycle.
     - serious
     - Every pass reads the line back from ``rbuf``, and a victim goes from K1 straight into the
       ``msh_vic`` port register whenever it is free, even with older victims in ``vbuf``. ``vbuf``
       is written only when the port register is busy.
     - bench ``dirty_miss`` (line rate with fills, then ``msh_vic`` stalled); run release-7, sign-off ``bench`` (every item passed)
   * - DR-2
     - Writebacks alone need a ``wbuf`` write and a merge read each, so they run at one every
       two cycles.
     - serious
     - No fix within the required memories. The limit is specified, K0's read goes first and
       ``msh_wb_ready`` falls when the queue fills.
     - bench ``writeback`` (rate measured against 0.5); run release-7, sign-off ``bench`` (every item passed)
   * - DR-3
     - Responses released in order let a line waiting for acknowledgements delay later hits
       past 5 cycles.
     - serious
     - Responses leave in any order. A waiting line stays at its entry's ``rbuf`` address.
     - bench ``snoop`` (hits behind an ownership read, latency checked on each); run release-7, sign-off ``bench`` (every item passed)
   * - DR-4
     - After a long ``msh_rsp`` stall every free slot is in the pair being read, so writes and
       reads alternate.
     - serious
     - Each entry owns address e of both pairs, and the line goes to the pair not read in
       that cycle, so a conflict cannot arise.
     - bench ``rsp_stall`` (200-cycle stall at full input); run release-7, sign-off ``bench`` (every item passed)
   * - DR-5
     - A read of a remote-owned line returned the stale HBM copy, because the recalled data
       reached only ``wbuf``.
     - serious
     - Every pass merges ``wbuf`` over ``rbuf``, so the response carries the owner's data, and the
       line write carries it to HBM.
     - bench ``snoop`` (read of a remote-owned line); run release-7, sign-off ``bench`` (every item passed)
   * - DR-6
     - An entry released before its tag-word write left let a second socket read the old
       word and lose the first sharer.
     - serious
     - An entry is held until its write is in the port register, and a request to the set
       waits for it. The controller returns written words to later reads.
     - bench ``snoop`` (back-to-back reads from two sockets); ``model/pipeline.m``; bench in run release-7, sign-off ``bench`` (every item passed); models by ``make model`` at commit 17495ff (``model/README.rst``)
   * - DR-7
     - Acknowledgements queued behind new requests on ``msh_req`` deadlock a full tracker.
     - serious
     - Every ``msh_wb`` message names its entry and has its slot, and writebacks obtain an
       entry through ``msh_req`` with RSP_WB_GO, so nothing on ``msh_wb`` waits for an entry.
     - bench ``snoop`` (tracker full of entries awaiting acknowledgements); ``model/messages.m``; bench in run release-7, sign-off ``bench`` (every item passed); models by ``make model`` at commit 17495ff (``model/README.rst``)
   * - DR-8
     - An uncorrectable tag word treated as a miss erased a remote owner's record.
     - serious
     - An uncorrectable word is never treated as a miss. Reads get RSP_POISON, the set is
       recorded, and the word is replaced by a poison marker that keeps every later read of
       the set poisoned until the software scrub writes it invalid.
     - bench ``poison``; run release-7, sign-off ``bench`` (every item passed)
   * - DR-9
     - A reset of one side of a toggle handshake made a false transfer or replayed one.
     - serious
     - Both ends of each crossing are held in reset while either reset is asserted, the
       receiver reloads its last-seen toggle on release, and ring accesses during a
       ``clk_mem`` reset are refused and flagged.
     - bench ``ring_reset``; run release-7, sign-off ``bench`` (every item passed)
   * - DR-10
     - A short ``rst_mem_n`` with reads in flight took beats during reset and left credits out
       of step.
     - serious
     - Beats are ignored in reset, both ends reset their credits with ``rst_mem_n``, and the
       reset lasts at least 64 cycles.
     - bench ``mem_reset``; run release-7, sign-off ``bench`` (every item passed)
   * - DR-11
     - A synchronously cleared ready let a transfer complete on the edge where reset rises.
     - minor
     - Ready, credit and valid port registers clear asynchronously from the reset
       synchronizer and are not scan flops.
     - bench ``mem_reset`` (reset asserted while a transfer is offered); run release-7, sign-off ``bench`` (every item passed)
   * - DR-12
     - With one feed point a bump, a macro column's IR drop reaches about 4.1% against 3%.
     - serious
     - M7 straps over every macro column, each bump fed over its pad footprint on M9, and the
       whole 3% measured in this block's run, with the column hot spots checked on their own.
     - run release-7, sign-off ``ir`` with each bump fed at three points on each M9 strap under
       its 16 um pad: VDD 1.74%, VSS 2.00%; ``make ir-columns``: every SRAM column within
       1.39%. Run release-6 had VSS 3.40% on a rail under an SRAM column that had lost its vias
       to the halo of the SRAM grid (``runs/release-7.rst``)
   * - DR-13
     - Hold on about 2,100 SRAM input pins with the delay cells barred takes 9 to 11% of the
       cell area.
     - serious
     - The SRAM clocks are scheduled early, and the HB delay cells are allowed for hold repair.
     - run release-7: 3,521 hold buffers after the tree (359.4 um2, 3.65%), and 4,106 (419.1
       um2, 4.24%) counted by ``make check-cells`` on the routed database; ``make hold-classes``
       on run release-4's routed database counted 357 of its 7,808 on SRAM inputs
   * - DR-14
     - Offsets made of buffer delay shrink at the fast corner and miss a single planned value.
     - minor
     - The skew schedule gives each group an offset at SS and at FF, each checked at its own
       corner.
     - run release-11 on the routed database (``make skew-report``): channel commands
       -102.5/-71.1 ps against -100/-60, SRAMs -72.7/-43.2 ps against -70/-42 and intake
       +2.7/+3.2 ps against 0, each within 20 ps. Run release-7 had the channel commands at
       -81.9 ps at FF, outside, before the feeds were routed at double spacing
   * - DR-15
     - An early C1 does not help the tracker loop, which starts and ends on the entries.
     - minor
     - The early candidate is the intake register that feeds the compare, SLVT is allowed on
       the compare cone, and ``TRACKER_DEPTH`` is chosen with the loop slack in view.
     - run release-7, ``make tracker-loop`` on the routed database at SS, func mode, one corner
       loaded: +72.7 ps into ``u_tracker.dep``, +438.7 ps on the paths from the entry registers
       into it (run release-4: +33.1 ps; run release-2: +0.9 ps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Two lines of one set in flight together: the second writeback acts on the old tag word
       and overwrites the first's dirty line without a victim.
     - serious
     - The tracker compares set indices, not whole addresses, and any request waits for every
       live entry of its set.
     - bench ``set_conflict`` (two writebacks of one set); run release-7, sign-off ``bench`` (every item passed)
   * - SR-2
     - Replacing a line dropped its directory state while sockets still held it.
     - serious
     - A miss first snoops the old line's holders (SNP_INV to sharers, SNP_RECALL to the
       owner) and only then evicts it, with the owner's data if returned. The cache is
       inclusive of the sockets' copies.
     - bench ``set_conflict`` (replacement of shared and remote-owned lines);
       ``model/messages.m``; bench in run release-7, sign-off ``bench`` (every item passed); models by ``make model`` at commit 17495ff (``model/README.rst``)
   * - SR-3
     - A miss response overtook the same line's victim, so the requester read stale DDR5 data.
     - serious
     - The evicting entry is held until ``msh_vic`` accepts the victim, so a request for the
       victim line waits on its set. The mesh stop reads DDR5 after the victims it accepted.
     - bench ``set_conflict`` (request behind a stalled victim); run release-7, sign-off ``bench`` (every item passed)
   * - SR-4
     - A partial writeback that missed was merged with another line's bytes.
     - serious
     - A miss allocates with a DDR5 fill, so the cache is inclusive and an owner's writeback
       always hits. A writeback that misses, or whose writer is no longer the owner, carries
       stale data already delivered by a recall, and is dropped.
     - bench ``set_conflict`` (writeback racing a recall); ``model/messages.m``; bench in run release-7, sign-off ``bench`` (every item passed); models by ``make model`` at commit 17495ff (``model/README.rst``)
   * - SR-5
     - ``vbuf`` overflowed because nothing reserved its slots.
     - serious
     - A victim occupies its own entry's ``vbuf`` address, and a new victim takes the free port
       register even when ``vbuf`` is not empty.
     - bench ``dirty_miss`` (victims with ``msh_vic`` stalled and released); run release-7, sign-off ``bench`` (every item passed)
   * - SR-6
     - After an uncorrectable tag word, later requests were answered as uncached misses with
       stale DDR5 data.
     - serious
     - Every read of such a set is poisoned until the software scrub command rewrites its tag
       word as invalid. A poison marker written over the bad word keeps the record in HBM, so
       a transient channel error poisons the set as well.
     - bench ``poison``; run release-7, sign-off ``bench`` (every item passed)

Review of the revised specification
-----------------------------------

The specification changed after the bench and the protocol models ran: entries are held until
their response is accepted, a poisoned set keeps a marker word, the go-ahead of a writeback
goes first, and each port's first transfer after a reset is given. These changes were reviewed
in the same way, by reading the requirements and the specification and working cases through
them, and then reading the RTL only to confirm a finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The ``ch_cmd_rd_*`` and ``ch_rd_credit`` port registers are loaded from the read issue in
       the allocation cycle, not from K1 as the skew schedule's reason said, so clocking them
       100 ps early takes 100 ps from the worst placed path (``scrub_turn`` to the read credit
       count).
     - serious
     - The schedule's offset for the channel command group is set from the measured insertion
       delay, only as early as the output budget needs, and its reason names both inputs.
     - run release-2: placement times the channel outputs with the planned insertion delay and
       the offsets, and met them (+9.9 ps); on the routed database the channel group sits at
       -100.5 ps, and the worst channel output paths of the sign-off report at SS are
       ``ch_cmd_wr_data`` outputs (-5.8 ps after the ECO), none on the read issue; the schedule's
       reason still named K1 only; run release-6: the worst setup path at SS is this read issue, from
       ``scrub_turn`` into the enable of the read gate (-24.0 ps); run release-7: the reason
       names the allocation logic, the routed ECO sized the path up, and setup at SS is met
       (+5.0 ps, on a ``u_wbuf`` gate copy's enable; the channel outputs +8.7 ps)
   * - RR-2
     - Under a stream of writebacks every second cycle, RSP_WB_GO won every parked choice, so a
       parked RSP_DATA waiting for WB_ACK never got a pass.
     - serious
     - The go-ahead wins a choice only if it did not win the previous one while another action
       waited, so every ready action gets a pass within 2 x ``TRACKER_DEPTH`` - 1 choices.
     - bench ``writeback`` (rate with a parked writeback beside the stream); no bench case
       starves a parked response; run release-7, sign-off ``bench`` (every item passed)
   * - RR-3
     - After a transient channel error, the marker replaces a good tag word, and once the set is
       scrubbed a dirty line of the set is lost without any requester being told.
     - serious
     - Release 1.3 (ECO 1) reads an uncorrectable tag word again before it writes the marker
       (interface specification, Read retry). Release 1.2 has no retry: there the scrub discards
       every line of the set and software treats them as lost.
     - pipeline model with the retry (``make model``); bench ``retry_transient``,
       ``retry_persistent``, ``retry_wb``, ``retry_stream``, ``retry_same_set``,
       ``retry_scrub`` and ``retry_reset`` on the patched RTL; runs release-13 to release-21
       (ECO 1; release-21's ECO sign-off met every item, its verdict failing only on two pending
       rows since removed; not yet signed off from one clean clone)
   * - RR-4
     - Clocking the SRAMs 70 ps early costs the paths into their inputs the same time, and the
       ``vbuf`` drain search into the address pins had no slack at placement.
     - moderate
     - The SRAM offset is kept; the paths into the SRAM inputs are judged after the clock tree.
     - run release-2: the worst routed setup path at SS ends on a ``vbuf`` SRAM address pin
       (-6.8 ps from ``msh_vic_ready``), as this finding expected; run release-7: setup at SS
       is met (+5.0 ps), the worst path ending on a clock-gate enable
   * - RR-5
     - After ``rst_ring_n`` of this block alone, with the ring still forwarding, the first data
       word after the reset was taken as a header and could write CHANNEL in the next node.
     - moderate
     - The ring node follows the header and data framing through its reset, and drops a data
       word whose header it did not forward.
     - unit ring test (directed cut pair, and about 240 random resets that cut a pair); CI (``ci-unit``) on every landing
   * - RR-6
     - The 30-cycle hit loop depends on response queue rules that were not written down.
     - moderate
     - The specification gives the queue's depth, its reload in the cycle of acceptance and one
       reservation a cycle.
     - bench ``workload`` (``line_rate`` 1.00); run release-7, sign-off ``bench`` (every item passed)
   * - RR-7
     - Two sentences on the dependency row of an entry allocated in a release cycle
       contradicted each other.
     - minor
     - The released entry still counts, and a write and a read of one set in the same cycle
       leave write first.
     - bench ``set_conflict``; run release-7, sign-off ``bench`` (every item passed)
   * - RR-8
     - A credit pulse in the first cycle after the reset ended was dropped.
     - minor
     - The specification gives each port's last edge in reset, edge 3 for the credit inputs.
     - bench ``mem_reset``; run release-7, sign-off ``bench`` (every item passed)
   * - RR-9
     - "Poisoned" was defined in two ways.
     - minor
     - One definition: an uncorrectable word or a word in state 3. A corrected marker read also
       counts in CE_COUNT.
     - bench ``poison``; decision unit test (marker cases); bench in run release-7, sign-off ``bench`` (every item passed); unit test in CI (``ci-unit``)
   * - RR-10
     - A scrub dropped by ``rst_mem_n`` looked like a finished one.
     - minor
     - Software repeats any scrub whose completion it did not see before a ``rst_mem_n``.
     - none (a rule for software)

ECO 1 review
------------

The plan for ECO 1 (the read retry of RR-3) was reviewed by reading alone, against the
requirements, the interface specification and this plan as they stood in release 1.2, before
the patch was written. Its fixes are in the specification and in the ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1-1
     - An entry whose first read is uncorrectable asks for no action, so the fresh-pass release
       frees it at the end of the decision cycle. Its read is never sent again and the
       requester hangs, or another set takes the entry and gets this set's beat. A WB with its
       data in ``wbuf`` and RSP_WB_GO gone loses the owner's data with no marker and no UE.
     - serious
     - The beat is dropped before C1 (``c1_valid`` and ``c1_select`` are not loaded), so no
       decision, pass or release sees it. The drop sets the entry's retry flag and clears
       ``issued``, and the entry keeps its ``dep`` row.
     - pipeline model (no release before the deciding read; a beat only for a live entry
       waiting for it); bench ``retry_stream`` and ``retry_wb``
   * - E1-2
     - The first uncorrectable read still counts as a poisoned read, so UE and UE_SET name a
       set that the retry then reads correctly, and software scrubs a healthy set.
     - serious
     - A poisoned read is the read that decides. Only it sets UE and UE_SET. First reads count
       in RETRY_COUNT (ring address 0x09).
     - bench ``retry_transient`` (UE 0, RETRY_COUNT 1)
   * - E1-3
     - A copy of the fan-in cones of the changed registers duplicates the allocation compare and
       the read arbiter, 1,500 to 2,500 cells in the tracker centre.
     - serious
     - The ECO adds its own logic only (``eco/eco1_delta.sv``, 417 cells mapped): one AND gate
       ahead of each changed D pin, the retry decision, the flags and the counter, proved by
       equivalence with the patched RTL's synthesis.
     - run release-13: cells added against the goal, sign-off ``equiv``
   * - E1-4
     - The ECO's detailed route takes the feeds' double spacing off, and one rerouted feed cost
       8.1 ps of the 8.5 ps left under the insertion limit (run release-10).
     - serious
     - Every detailed route of the ECO holds the 133 feeds as fixed special wires, wider than
       the feeds by their rule's extra spacing on M3 to M7, and gives each feed its own wire back
       afterwards (``eco/feeds.tcl``). ``make feed-wires`` compares every feed's wires with
       release 1.2's, and the skew report runs before fill.
     - run release-13 (5 feeds moved), release-15 (none moved, but new wires at minimum spacing
       beside them: 352.3 ps), release-16, release-18 (none moved, ``make feed-wires``; 340.8 ps
       before fill), release-21 (none moved, ``make feed-wires`` passed; 341.0 ps before fill)
   * - E1-5
     - Most tracker registers sit behind per-entry clock gates. A retry flag on the allocation
       gate's leaf never records a retry, and on the decision gate's leaf the clear is lost.
     - serious
     - Each new register goes on a leaf of its own clock as the patched netlist gives it, an
       ungated ``clk_mem`` or ``clk_ring`` leaf in no schedule group, with at most 24 registers,
       and not on a leaf whose registers lie more than 200 um from its buffer in sum (run
       release-20: such a leaf, laid again, had 61.3 ps of clock-pin slew at TT).
     - sign-off ``equiv`` (clocks); bench ``retry_persistent``; run release-21 (sign-off
       ``clocks``: 55.1 ps at TT)

Once the patch was written, it was read against the specification in one more independent pass,
by reading and with an abstract cycle model of allocation and read issue.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1-6
     - The patched RTL ran against release 1.2's testbench, whose ``poison`` and ``mem_reset``
       tests expect the first uncorrectable read to poison the set.
     - serious
     - The ECO's testbench patch (``eco/eco1_tb.patch``) gives the reference model the retry
       and RETRY_COUNT, adapts ``poison`` and adds the seven retry tests.
     - bench on the patched RTL (``make eco1-bench``); CI step ``ci-eco1``
   * - E1-7
     - In a stream of hits at one line a cycle, a retry read takes a read slot, the request
       allocated then reads through the arbiter, and every later one too, because a request
       reads at allocation only when no older entry waits. Each entry is held 32 cycles, and
       the stream runs at 30/32 until no request takes an entry for two consecutive cycles.
       Release 1.2 does the same after a
       request that waits for its set.
     - moderate
     - None in ECO 1. Reading at allocation whenever the candidate register is empty ends it,
       but that changes the allocation loop and needs its set compare, which this patch does not
       reach. The specification states the rate, and it is listed as a miss
       (``stream_rate``).
     - ``make stream-rate`` (fails: 0.937 after the retries stop); bench ``retry_stream``
       prints the rates
   * - E1-8
     - The specification put a retried decision at 33 cycles after its first tag word; the
       patch gives 32.
     - minor
     - The specification gives cycle 32 with the read slot free.
     - bench (``bench_retry_latency`` 32)
   * - E1-9
     - The ordering table said a later request finds "the entry's own tag-word write", which
       a marker read, a stale WB or a miss does not make.
     - minor
     - The rows name what the second read leaves.
     - bench ``retry_same_set``, ``retry_scrub``
   * - E1-10
     - The design review still said that the retry was not built.
     - minor
     - RR-3 names the ECO, and this section holds its review.
     - this table

Faults found in release 1.3
---------------------------

Verification of release 1.3 (the RTL with the read retry, at TRACKER_DEPTH 30 and 48) found the
faults below. Each changes the RTL or the constraints, so release 2.0 is laid out again from
synthesis. Each bench test and check named below fails on the RTL before its mend.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V3-1
     - Three tag words in consecutive cycles, the first deciding two SNP_INV and the next two
       one SNP_RECALL each: the third decision, fresh in C1, took ``msh_snp`` ahead of the
       second, which waited, and its recall came 6 cycles after its tag word. A stream of
       two-snoop decisions every second cycle kept a waiting recall off the port for as long as
       it ran (523 cycles in 300 requests), since the round robin counted waiting decisions only.
     - serious
     - Decisions send their snoops in the order of their tag words, from a queue of entry
       numbers. A first snoop waits only for earlier decisions' snoops, at most
       8 x (TRACKER_DEPTH - 1), and is at ``msh_snp`` in cycle 4 + n behind n of them.
     - bench ``snoop_latency``, ``snoop_wait`` and the snoop order check of every run
   * - V3-2
     - Above 30 entries a stream of hits at one line a cycle never fills the tracker, so C0
       holds a beat in every cycle and no parked pass is chosen. A read's response after a
       recall, a miss's fill write and a WB's line write were held for the whole stream (6,078
       cycles at 48 entries).
     - serious
     - While another entry has a write, a victim or a decided response ready, the tracker leaves
       one read slot and allocation empty, and the parked choice takes the empty C0 cycle. At a
       24-cycle read latency a choice is made at least every 28 cycles, and each empty slot
       costs a stream one line. V4-1 covers a channel that fills the empty cycle.
     - bench ``parked_pass`` at 48 entries (``make -f tests/bench.mk bench-deep``)
   * - V3-3
     - A miss's fill write could leave while its dirty victim still waited for ``msh_vic``. A
       ``rst_mem_n`` then cleared the victim queue, and the victim's only copy was lost.
     - serious
     - The fill bypass and a parked write wait until the entry's victim has been accepted. With
       ``msh_vic`` ready the victim is accepted in cycle 4, before WB_FILL can come, so a stream
       of misses keeps its rate.
     - bench ``reset_victim``
   * - V3-4
     - A miss whose victim carries recalled data left the victim's tag word valid in HBM, with
       the data from before the owner's writes, until the fill write. A ``rst_mem_n`` after the
       victim's transfer left HBM marking a stale copy present, and the line changed value
       without a write.
     - serious
     - The pass that sends such a victim also writes the recalled line to HBM, dirty and with
       no sharer, no later than the victim is at ``msh_vic``. A recalled miss makes two writes
       to its set.
     - bench ``reset_recall``; the bench checks at each reset that every line reads what
       memory last took for it
   * - V3-5
     - The copy of ``rst_ring_n`` in ``clk_mem``, cleared at once by the pin, gated the load
       enables of the scrub request, the channel and the error status. An assertion inside the
       setup and hold window of the take's edge could load some bits and not others, so a scrub
       could write over a set that nobody named. The copy of ``rst_mem_n`` in ``clk_ring``, the
       node's own reset and the crossing synchronizers' clears had the same cause. Timing held
       ``rst_ring_n`` to a ``clk_mem`` cycle, so it reported the path as met.
     - serious
     - Each reset synchronizer gives a second copy that asserts on a clock edge. The copies that
       assert at once drive only asynchronous clears (port valids and readies), and all logic
       uses the edge copies. ``rst_ring_n`` is asynchronous to both clocks in the constraints,
       and the reset crossing waiver names the synchronizer stages only.
     - ``make check-resets`` (fails on the RTL before the mend); unit test ``lf_ring_tb``;
       bench ``ring_reset_command``
   * - V3-6
     - The SRAMs' typical-only view was derated on cell delays only, so their 50 ps setup and
       hold times were timed as the view gives them.
     - moderate
     - The constraints take the SRAMs' setup and hold times 10% larger (55 ps) in both modes.
       SRAM-path figures stay estimates.
     - both modes' SDC; layout timing of release 2.0
   * - V3-7
     - The bench's decision-latency check excused an obligation for good when its port carried
       an earlier output in its cycle 4, however late its own output came.
     - moderate
     - The check keeps the obligation while the port carries outputs with an earlier cause and
       counts the cycles against 5. A first snoop behind earlier decisions' snoops is the
       specification's stated exception, checked at cycle 4 + n exactly and counted.
     - every bench run (``decision_latency`` and ``decision_latency_exceptions`` figures)

Faults found in release 2.0
---------------------------

Verification of release 2.0 found the fault below. It changes the RTL, so release 2.0 is laid
out again from synthesis with its mend. The bench test named below fails on the RTL before the
mend.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V4-1
     - The empty read slot of V3-2 gives an empty C0 cycle only if every read keeps the same
       latency. A channel that returns later reads one cycle sooner for each cycle without a
       read command kept a beat in C0 in every cycle. The tracker then left no further slot
       empty, and a recalled read's response and line write were held for the whole stream
       (6,026 cycles at 30 entries, and the same at 48).
     - serious
     - Once TRACKER_DEPTH beats have followed the empty slot with no empty C0 cycle, the tracker
       stops reads and allocations until C0 is empty. A choice is made at least every
       2 x TRACKER_DEPTH + 4 cycles while an action waits, and a parked action gets its pass
       within (2 x TRACKER_DEPTH + 4) x (2 x TRACKER_DEPTH - 1) cycles.
     - bench ``parked_drain`` at 30 entries and at 48 (``make -f tests/bench.mk bench-deep``)
