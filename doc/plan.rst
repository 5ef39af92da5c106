Lionfish-DCC design plan
========================

Lionfish-DCC is the tag and directory controller of one HBM3 channel, built in ASAP7 at 800 MHz
(``clk_mem``, 1.25 ns) as one flat level, ``lionfish_dcc``. It decodes one returned line and
issues one tag-word write each cycle against a channel controller with a 24-cycle read
latency. What you see at the ports is in ``doc/interface.rst``. This page gives the inside:
units, pipeline, tracker, memories, clocks and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``lf_req_intake``
     - two-entry input queue of ``msh_req``, with a registered ready
   * - ``lf_tracker``
     - ``TRACKER_DEPTH`` entries of in-flight requests, the set compare at allocation, the
       dependency matrix, the read arbiter, every directory read-modify-write, entry release
   * - ``lf_tag_decoder``
     - C0 and C1: channel input register, SEC-DED syndrome and correction
   * - ``lf_dir_update``
     - C2: tag compare and the decision (new tag word, snoops, response, victim, write)
   * - ``lf_completion``
     - K0 and K1: completion passes, which read the buffers, merge and send a response, a
       tag-word or line write and a victim
   * - ``lf_snoop_issuer``
     - one snoop a cycle from the entries' pending snoop vectors to ``msh_snp``
   * - ``lf_wb_intake``
     - two-entry input queue of ``msh_wb``, with a registered ready
   * - ``lf_return_buffer``
     - ``rbuf`` pairs 0 and 1, one write and one read a cycle on different pairs
   * - ``lf_write_buffer``
     - ``wbuf`` pair and its byte masks in flip-flops
   * - ``lf_line_merge``
     - byte merge of a ``wbuf`` line over an ``rbuf`` line
   * - ``lf_victim_buffer``
     - ``vbuf`` pair, the victim bypass and ``msh_vic``
   * - ``lf_rsp_queue``
     - response queue and ``msh_rsp``
   * - ``lf_channel_out``
     - ``ch_cmd`` slots, credit counters, ``ch_rd_credit``, the check-byte encoder
   * - ``lf_ring``
     - register ring node, status registers and the crossings to ``clk_mem``
   * - wrappers
     - ``lf_sram_64x256``, ``lf_clock_gate``, ``lf_sync``, ``lf_reset_sync``, ``lf_clock_mux``,
       and the code modules ``lf_secded_encode`` and ``lf_secded_decode``

One entry, one slot
-------------------

Every memory slot that a transaction uses is addressed by its tracker entry number e. Its
line returns into address e of one ``rbuf`` pair, its writeback, recall or fill data goes to
address e of ``wbuf``, and its victim waits at address e of ``vbuf``. ``TRACKER_DEPTH`` is at most
48, so every slot fits in 64 words, and nothing needs a free list or a reservation: a recall's
``wbuf`` slot and a victim's ``vbuf`` slot exist as long as the entry does. Every ``msh_wb`` message
names its entry, so none of them waits for a resource behind ``msh_req``, which breaks the
deadlock of design-review finding DR-7.

An entry is released only when its response, its write and its victim have left (the victim
accepted on ``msh_vic``), its snoops are answered, and, for a writeback, its data has arrived.
Only ``TRACKER_DEPTH`` words of each pair are ever used, so the buffers hold at most that many
returned lines, dirty lines and victims, against the 128, 64 and 64 words that the memories
offer. The memories are the ones required; the unused words are the price of giving each slot
to an entry, which needs no free list and no reservation and removes the deadlock of DR-7.
A request whose set matches a live entry waits until that entry is released and then reads
HBM. This one rule orders same-line races (DR-6), same-set races of different lines, and a
request behind the victim of its own line.

Pipeline
--------

Cycle numbers count from the cycle in which a beat is at ``ch_rd`` (cycle 0).

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - port
     - ``ch_rd`` beat at the port, captured into the C0 register
   * - 1
     - C0
     - syndrome and correction of the tag word into the C1 register; the line is written to
       address e of the ``rbuf`` pair that K0 is not reading; entry e's static fields are looked
       up into the C1 register
   * - 2
     - C1, K0
     - tag compare and decision (``lf_dir_update``); entry e is updated at the end of the cycle;
       the fresh completion pass for e reads ``rbuf`` (and ``wbuf`` for a writeback)
   * - 3
     - K1
     - merge; the response, write and victim are loaded into their port registers; snoops of
       the decision are arbitrated and the first loaded into ``msh_snp``
   * - 4
     - port
     - response, first snoop, victim and tag-word write at their ports

Requests enter through ``lf_req_intake`` and take an entry one cycle after they are accepted,
except in a cycle that the tracker leaves without a read and an allocation for a parked pass
(see `Completion passes`_), when the request at the head waits for the next cycle.
When no live entry has the same set and no older entry is waiting to read, the read command is
loaded into the read slot in the allocation cycle itself. A hit whose fresh pass carries every
action it needs is released at the end of cycle 4, when ``msh_rsp`` accepts its response, so
with the port ready its entry can be taken again 30 cycles after it was last allocated.

Sustained rate
~~~~~~~~~~~~~~

A stream that holds each entry for L cycles runs at min(1, TRACKER_DEPTH / L) lines a cycle,
because a released entry is taken again in the next cycle. L counts from the allocation of an
entry to its next allocation. With the mesh links ready it is made up as follows, where F is the
mesh stop's fill latency, counted from the transfer of RSP_FILL on ``msh_rsp`` to the transfer
of WB_FILL on ``msh_wb``.

.. list-table::
   :header-rows: 1

   * - cycles
     - hit
     - miss
   * - 1
     - allocation, with the read command loaded into the read slot
     - as for a hit
   * - 24
     - read latency of the channel, from the command at ``ch_cmd`` to the beat at ``ch_rd``
     - as for a hit
   * - 5
     - cycles 0 to 4, ``msh_rsp`` accepts the response in cycle 4 and the entry is released at
       its end
     - cycles 0 to 4, ``msh_rsp`` accepts RSP_FILL in cycle 4
   * - F
     -
     - cycles 5 to 4 + F, ``msh_wb`` accepts WB_FILL in cycle 4 + F
   * - 1
     -
     - WB_FILL is at the head of ``lf_wb_intake``, the fill bypass loads it into the write slot
       and ``fill_wait`` clears at the end of the cycle
   * - 1
     -
     - the entry is released, because its release condition reads the registered ``fill_wait``
   * - total
     - 30
     - 32 + F

A stream of misses therefore runs at min(1, TRACKER_DEPTH / (32 + F)) lines a cycle, which is
30 / (32 + F) with 30 entries. A dirty victim goes to the ``msh_vic`` port register in cycle 4
beside the response and is accepted there, before WB_FILL can arrive, so the fill bypass does
not wait for it, and clean and dirty misses run at the same
rate. The rate assumes that ``msh_rsp``, ``msh_vic`` and ``msh_wb`` do not stall, and that the
channel controller has a read credit for each allocation and a write credit for each fill
bypass. Misses stay under one line a cycle at any fill latency,
so the line rate asked for in design-review case DR-1 is reached by hits only.

The bench run ``dirty_miss`` measures a stream of clean misses and then one of dirty misses, each
over 1,000 cycles, and fails when either is below 98% of the formula taken with the entries and
fill latency that it observes. The plusarg ``+fill_latency=N`` sets F (4 cycles by default). The
runs below are on the RTL of run release-4 (475e193), with the other plusargs of the regression
run (``+verilator+rand+reset+2 +verilator+seed+2``).

.. list-table::
   :header-rows: 1

   * - bench run
     - F
     - 30 / (32 + F)
     - clean misses
     - dirty misses
   * - ``+test=dirty_miss``
     - 4
     - 0.833
     - 0.832
     - 0.832
   * - ``+test=dirty_miss +fill_latency=12``
     - 12
     - 0.682
     - 0.682
     - 0.681

Tracker
-------

Entry fields
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - written by
   * - ``valid``
     - 1
     - allocation, release
   * - ``op``
     - 2
     - allocation: RD_S, RD_X, WB or SCRUB
   * - ``socket``, ``txn``, ``set``, ``tag``
     - 3, 24, 24, 16
     - allocation
   * - ``dep``
     - ``TRACKER_DEPTH``
     - allocation (live entries of the same set); a column is cleared when its entry is
       released
   * - ``issued``
     - 1
     - read arbiter (set at allocation for SCRUB)
   * - ``decided``
     - 1
     - decision (set at allocation for SCRUB)
   * - ``pair``
     - 1
     - C0: the ``rbuf`` pair that holds the line
   * - ``vtag``
     - 16
     - decision: the tag of the line the set held
   * - ``new_word``
     - 28
     - decision: tag word payload bits 27:0 to write
   * - ``snp_kind``, ``snp_victim``
     - 1, 1
     - decision: SNP_INV or SNP_RECALL; the snoops address the old line (``vtag``)
   * - ``snp_todo``
     - 8
     - decision; the snoop issuer clears a bit per snoop sent
   * - ``snp_wait``
     - 8
     - decision; WB_ACK and WB_RECALL clear the sender's bit
   * - ``rsp_todo``, ``rsp_status``
     - 1, 2
     - allocation (RSP_WB_GO for WB), decision; cleared by the pass that sends it
   * - ``wr_todo``, ``wr_line``
     - 1, 1
     - decision or WB_FILL; cleared by the pass or the fill bypass that sends it, but not by
       the line write of a recalled victim
   * - ``fill_wait``
     - 1
     - decision (miss); cleared by WB_FILL
   * - ``vic_todo``, ``vic_dirty``
     - 1, 1
     - decision; cleared by the pass that handles the victim
   * - ``rsp_pend``
     - 1
     - set by the pass that sends the response; cleared when ``msh_rsp`` accepts it
   * - ``vic_pend``
     - 1
     - set by that pass when a victim is sent; cleared when ``msh_vic`` accepts it
   * - ``wdata``
     - 1
     - WB_DATA, WB_RECALL or a WB_FILL written to ``wbuf``
   * - ``retried``
     - 1
     - C0: an uncorrectable first read; held clear while the entry is free

Every field is a flip-flop, and every event on an entry is a read-modify-write of these
fields completed in one cycle. Events on one entry in one cycle touch different fields, and an
event in the next cycle sees the result. This is the one-cycle directory read-modify-write of
the specification: acknowledgements arriving in consecutive cycles each clear their own
``snp_wait`` bit, and a request to the set in the next cycle finds the entry live.

Allocation
~~~~~~~~~~

Each cycle the tracker takes the head of ``lf_req_intake`` (or a pending scrub from the ring,
which goes first) into the lowest free entry. The head's set index is compared with the set of
every live entry. The matches become the new entry's ``dep`` row. An entry released in the same
cycle still matches, and its bit clears at the next edge with the rest of its column (see
`Entry release`_). A WB entry starts with ``rsp_todo`` and RSP_WB_GO. The go-ahead waits for an empty ``dep``
row, so that the owner still holds its data while an earlier entry of the set may recall it.
The decision never changes the response fields of a WB entry. A SCRUB entry starts issued and decided, with ``wr_todo``, a tag-word write and
``new_word`` zero.

Read issue
~~~~~~~~~~

An entry that is live, not issued, not SCRUB and has an empty ``dep`` row may read. One such
entry a cycle, by round robin, goes to the read slot of ``lf_channel_out`` while a read credit is
available, and is marked issued. When none is waiting, the request being allocated reads in the
same cycle if its ``dep`` row is empty.

Decision
~~~~~~~~

``lf_dir_update`` computes, from the corrected tag word and the entry's op, socket and tag, the
outcome of the tables in ``doc/interface.rst``: hit, the snoop vector and kind, whether they
address the old line, ``new_word`` (with the dirty bit read), the response status, the write
(tag word, merged line, or line on fill), the victim and its dirty bit, and UE or CE events for
the ring. A WB_RECALL that arrives for a read that hit sets ``wr_line`` and the dirty bit of
``new_word``, so the owner's data is written to HBM. For a miss it does not, since the recalled
data belongs to the victim and the fill is written clean. The victim's pass writes that data to
HBM under ``vtag`` instead (see `Completion passes`_).

An uncorrectable word, or a word whose state is 3 (the poison marker), gives RSP_POISON for a
read and a drop for a WB, with no snoop or victim, and a UE event for the ring. After an
uncorrectable word the decision also sets ``wr_todo`` with the marker in ``new_word``, a
tag-word write that goes through the completion passes like the write of a hit, so the set's
next entry reads the marker. A WB entry carries its line only when it merges (``wr_line``),
so a poisoned WB whose data is already in ``wbuf`` writes the marker alone and drops the data.

Read retry
~~~~~~~~~~

The beat of an uncorrectable first read is dropped before it reaches the
decision. In C0 the decoder's ``uncorrectable`` flag is combined with the C0 entry's
``retried`` bit. When the word is uncorrectable and the entry has not been retried, the beat
is a retry (``c0_retry``): ``c1_valid`` and the entry's ``c1_select`` bit are not loaded, the
entry's ``issued`` is cleared and its ``retried`` is set. The line that C0 wrote to ``rbuf`` is
overwritten by the second read. With no C1 beat there is no decision, no fresh pass, no snoop,
no UE event and no release, since the fresh-pass release needs the entry in C1 and every other
release needs ``decided``. The entry keeps its ``dep`` row, asks the read arbiter again and
reads under the rules of `Read issue`_. Its second beat finds ``retried`` set and decides as in
`Decision`_. ``c0_retry`` is registered once more (``retry_seen``) and sent to the ring as
``mem_retry_valid``, which counts RETRY_COUNT in ``lf_ring_status``.

The drop is made in C0 and not in C1 so that only the loads of registers change. Dropping in
C1 would gate ``decide_select``, the fresh pass and the release rule, which the decision cycle
of the tracker loop carries. The decision clock gates are not changed: for a dropped beat their
enable stays low, since it is ``c1_select``.

Entry release
~~~~~~~~~~~~~

An entry is released at the end of a cycle in which it is live, decided and has an empty
``dep`` row, no ``snp_todo``, ``snp_wait``, ``rsp_todo``, ``wr_todo``, ``vic_todo``, ``vic_pend`` or
``fill_wait``, and, for a WB, ``wdata``. Its ``rsp_pend`` must be clear, or ``msh_rsp`` must accept
its response in that cycle. Holding the entry until then keeps the set's next entry from
reading, and so from snooping, while the response can still be overtaken at the mesh stop. It
is also released at the end of its fresh pass's K0 cycle when that pass carries every action
the decision asks for, sends no victim and no response, and no response of the entry is still
waiting, which happens for a WB whose RSP_WB_GO has left. Its
column of every ``dep`` row clears at the next edge, including the row of an entry allocated in
the release cycle, which still counts the released entry. That keeps the release path out of
the allocation loop, and the released entry is taken again no earlier than the edge that clears its column.
The K1 register holds all the fields that K1 needs, so a released entry may be taken again
while its last pass is in K1.

A ``msh_wb`` message that names an entry not waiting for it is dropped: WB_ACK and WB_RECALL
act only on a set ``snp_wait`` bit of their socket, WB_DATA only on a WB entry without
``wdata``, and WB_FILL only on an entry with ``fill_wait``.

Completion passes
-----------------

A completion pass handles one entry in two cycles. In K0 it reads address e of the entry's
``rbuf`` pair and, when the entry has ``wdata`` and the pass carries a line, address e of
``wbuf``, and latches the
entry's fields and byte mask into the K1 register. In K1 the merged line (``wbuf`` bytes where
the mask is set, ``rbuf`` bytes elsewhere, and ``rbuf`` alone without ``wdata``) goes to every
output that the pass carries: ``lf_rsp_queue`` (RSP_DATA only; other statuses carry zero data),
the write slot of ``lf_channel_out``, and ``lf_victim_buffer``. The pass clears the entry's todo
flags in K0, so no other pass takes the same action.

A pass carries each action whose conditions hold in K0:

.. list-table::
   :header-rows: 1

   * - action
     - conditions
   * - response
     - ``rsp_todo`` and space reserved in ``lf_rsp_queue``; for RSP_WB_GO an empty ``dep`` row;
       otherwise decided, no ``snp_todo`` or ``snp_wait``, and no ``vic_todo`` left after this pass
   * - write
     - ``wr_todo``, decided, no ``snp_todo`` or ``snp_wait``, no ``fill_wait`` or ``vic_pend``,
       ``wdata`` if it is a line write, empty ``dep`` row, and a write credit reserved
   * - victim
     - ``vic_todo``, decided, no ``snp_todo`` or ``snp_wait``; the victim is sent when
       ``vic_dirty`` or ``wdata`` (recalled data), otherwise only the flag clears; with
       ``wdata``, also a write credit reserved

RSP_FILL never leaves ahead of its victim, because WB_FILL overwrites ``wbuf`` address e, which
may hold the recalled data of the victim.

A pass that sends a victim with recalled data also writes that line to HBM as the victim's own,
with tag word {``vtag``, valid, dirty, invalid state, empty vector}. The write and the victim
come from the same merged line in K1, so the write is at ``ch_cmd`` no later than the victim is
at ``msh_vic``. Without a write credit in K0 the pass carries neither the victim nor the
response. The write leaves ``wr_todo`` set, because the fill write is still owed. HBM thus holds
the recalled data until the fill write, and a ``rst_mem_n`` after DDR5 has taken the victim
leaves HBM and DDR5 with the same data for that line.

Each cycle K0 takes the fresh pass of the entry in C1, if there is one. Its actions come from
the decision made in the same cycle and need no snoop. What it cannot carry (for want of a
credit, queue space, or writeback data) is left in the entry's todo flags. In other cycles K0
takes a parked pass of an entry with an action ready. Two round robins choose it, one among
the entries with RSP_WB_GO ready and one among the entries with any other action ready, each
with its own position, which moves only when its choice is taken. The go-ahead goes first,
because the writer's data and the entry's release wait for it, except in the choice right
after one in which it went first while another action was waiting. A steady WB stream
therefore gets every choice when nothing else waits and every second choice otherwise, which
keeps the writeback run at one WB every two cycles, since C0 takes every other cycle there and
a choice is made in each of the others. The parked pass is chosen one cycle ahead, and no
choice is made in a cycle whose C0 register holds a beat, since K0 then runs a fresh pass and
the round robin would skip a chosen entry. Fresh passes come first because they carry the
5-cycle latency.

A parked action that stays ready gets its pass within 2 x TRACKER_DEPTH - 1 choices, because
at most TRACKER_DEPTH - 1 others of its round robin go before it and its round robin wins at
least every second choice. Choices are made only in cycles whose C0 register is empty, and a
stream of one line a cycle leaves none, so the tracker makes them. In a cycle whose C0 register
holds a beat, while an entry other than the one in K0 has a write, a victim or a decided
response ready, it leaves the next cycle without a read and without an allocation, unless a
slot left empty earlier has not yet been followed by a cycle with an empty C0 register. At a
24-cycle read latency the empty slot reaches C0 26 cycles later, so while an action waits a
choice is made at least every 28 cycles, and an action that waits alone gets its pass 28
cycles after it becomes ready. A WB's RSP_WB_GO leaves no slot empty before the WB is decided,
because the fresh pass of its own beat carries it.

A read may return in any cycle after its command, so the channel can fill the empty slot with a
later read. At a fixed latency, at most TRACKER_DEPTH beats reach C0 between the empty slot
and its empty cycle, because each comes from a read of its own live entry. Once TRACKER_DEPTH
beats have followed the slot and C0 still holds a beat, the tracker leaves every cycle without
a read and an allocation until C0 is empty. At most TRACKER_DEPTH reads are outstanding, so C0
is empty within TRACKER_DEPTH cycles more. While an action waits, a choice is therefore made
at least every 2 x TRACKER_DEPTH + 4 cycles whatever the read timing, and a parked action gets
its pass within (2 x TRACKER_DEPTH + 4) x (2 x TRACKER_DEPTH - 1) cycles of becoming ready
(3,776 at TRACKER_DEPTH 30 and 9,500 at 48). Each empty slot costs the stream one line. At a
fixed latency with no other empty cycle every slot serves a parked pass, so the cost is one
cycle for each parked pass, and a stream of hits that parks nothing keeps one line a cycle.

A WB_FILL at the head of ``lf_wb_intake`` is written straight to the write slot of
``lf_channel_out`` (the fill bypass) in a cycle where K1 carries no write, a credit is left
after K0's reservation, and the entry has no ``vic_pend``. Otherwise it is written to ``wbuf``,
and a later pass writes it. A bypassed fill costs no ``wbuf`` access, so a stream of misses is
limited only by the time that each entry waits for its fill (see `Sustained rate`_). The fill
write waits for ``msh_vic`` to accept the victim because ``rst_mem_n`` clears ``vbuf`` and the
``msh_vic`` register. A fill written earlier would leave the victim's only copy in the block.

Memories
--------

Eight ``fakeram7_64x256`` macros (64 words of 256 bits, 33.25 x 46.8 um, single port, pins on one
46.8 um edge on M4) are used in pairs, the low and high 256 bits of a line at the same
address. They read in 218 ps and need 50 ps of setup and hold. Their view is typical only, so
timing takes their delays 10% longer and their setup and hold times 10% larger (55 ps) in
every mode and corner, and the SRAM-path figures are estimates.

.. list-table::
   :header-rows: 1

   * - pair
     - written
     - read
     - port use
   * - ``rbuf`` pair 0 and pair 1
     - C0, address e of the pair not read in that cycle
     - K0
     - one write and one read a cycle in different pairs, so no bank conflict exists
   * - ``wbuf``
     - ``msh_wb`` head (WB_DATA, WB_RECALL, WB_FILL not bypassed)
     - K0
     - K0's read goes first; the ``msh_wb`` head waits, and ``msh_wb_ready`` falls when the queue
       fills
   * - ``vbuf``
     - K1, when ``msh_vic`` cannot take the victim
     - drain
     - the write goes first; a drain read is speculative, and a drained victim that finds the
       port register busy is read again later

A victim goes from K1 straight into the ``msh_vic`` port register whenever that register is free
in that cycle, even when ``vbuf`` holds older victims. Victims leave in any order. ``vbuf`` can never
overflow, because each victim occupies its own entry's slot. A drained line that arrives at the
port register takes it ahead of a K1 victim, which then goes to ``vbuf``, so older victims drain
even in a steady stream.

The byte masks of ``wbuf`` are flip-flops beside it (``TRACKER_DEPTH`` x 64). A WB_DATA stores its
mask, and WB_RECALL and a written WB_FILL store all ones.

Module interfaces
-----------------

Signals named here connect the units in ``rtl/lionfish_dcc.sv``. E is ``TRACKER_DEPTH``. Every
clk_mem module takes ``clk`` and ``rst_n`` (the synchronized ``clk_mem`` reset asserted on an
edge, used synchronously). Modules with port registers that clear asynchronously also take
``rst_async_n`` (the copy of that reset asserted at once, used as an asynchronous clear).

``lf_req_intake``: ``msh_req_*`` ports; ``head_valid``, ``head_op[2:0]``, ``head_socket[2:0]``,
``head_txn[23:0]``, ``head_set[23:0]``, ``head_tag[15:0]`` out; ``pop`` in. Two entries; the ready
register is high when at most one entry will be full at the end of the cycle.

``lf_wb_intake``: ``msh_wb_*`` ports; ``head_valid``, ``head_kind[1:0]``, ``head_entry[5:0]``,
``head_socket[2:0]``, ``head_mask[63:0]``, ``head_data[511:0]`` out; ``pop`` in. Same queue rule.

``lf_tag_decoder``: ``ch_rd_*`` ports; ``c0_valid``, ``c0_entry[5:0]``, ``c0_data[511:0]`` out (the
C0 register); ``c1_valid``, ``c1_entry[5:0]``, ``c1_payload[55:0]``, ``c1_corrected``,
``c1_uncorrectable`` out (the C1 register). Beats are ignored while reset is asserted.

``lf_return_buffer``: ``write_enable``, ``write_pair``, ``write_address[5:0]``,
``write_data[511:0]``, ``read_enable``, ``read_pair``, ``read_address[5:0]`` in; ``read_data[511:0]``
out, valid in the cycle after ``read_enable``. A write and a read in one cycle never use the same
pair. Macro instances ``u_pair0_low``, ``u_pair0_high``, ``u_pair1_low``, ``u_pair1_high``.

``lf_write_buffer``: ``read_enable``, ``read_address[5:0]`` in, ``read_data[511:0]`` out (next
cycle); ``write_enable``, ``write_address[5:0]``, ``write_data[511:0]``, ``write_mask[63:0]`` in;
``mask_address[5:0]`` in, ``mask[63:0]`` out (combinational from the mask flip-flops). Never a read
and a write in one cycle. Macro instances ``u_low``, ``u_high``.

``lf_line_merge``: ``base[511:0]``, ``over[511:0]``, ``mask[63:0]``, ``use_over`` in; ``line[511:0]``
out.

``lf_victim_buffer``: ``push_valid``, ``push_entry[5:0]``, ``push_address[45:0]``,
``push_data[511:0]`` in (K1); ``drain_entry[5:0]`` out and ``drain_address[45:0]`` in (the address of
a ``vbuf`` victim, looked up in the tracker); ``msh_vic_*`` ports; ``accept_valid``,
``accept_entry[5:0]`` out, for the cycle in which ``msh_vic`` accepts a victim. Macro instances
``u_low``, ``u_high``.

``lf_rsp_queue``: ``reserve`` in (K0), ``space`` out (a reservation may be made this cycle);
``push_valid``, ``push_status[2:0]``, ``push_socket[2:0]``, ``push_txn[23:0]``, ``push_entry[5:0]``,
``push_data[511:0]`` in (K1); ``msh_rsp_*`` ports; ``accept_valid``, ``accept_entry[5:0]`` out, for the
cycle in which ``msh_rsp`` accepts a response. The queue holds three responses, the
``msh_rsp`` port register and two slots behind it. The port register reloads in the cycle in
which its response is accepted, from the oldest slot or else from the push, and a push into an
empty queue reaches the port register at the end of the same cycle. ``space`` assumes that no
response leaves, counting the port register, the slots and the reservation of the cycle
before, and is 1 while that count is 2 or less. With ``msh_rsp_ready`` high it therefore allows
one reservation every cycle, which the 30-cycle loop of a hit needs.

``lf_channel_out``: ``read_credit`` out (a read may be issued this cycle), ``read_issue``,
``read_set[23:0]``, ``read_entry[5:0]`` in; ``write_credit`` out (a write credit is free for K0 to
reserve), ``write_spare`` out (a second credit is free, for the fill bypass in the same cycle),
``write_reserve`` in (K0), ``write_push``, ``write_line``, ``write_set[23:0]``,
``write_data[511:0]``, ``write_word[27:0]`` in (K1 or the fill bypass; the module encodes the
check byte); ``ch_cmd_*`` and ``ch_rd_credit`` ports.

``lf_ring``: see ``doc/ring.rst``; at ``clk_mem`` it gives ``mem_channel[5:0]`` and the scrub
request, and takes the UE and CE events.

The tracker, decision, completion and snoop issuer (``lf_tracker``, ``lf_dir_update``,
``lf_completion``, ``lf_snoop_issuer``) connect to each other as their author finds best. To the
modules above they present the signals named there.

Clocks and resets
-----------------

``clk_mem`` and ``clk_ring`` each enter through ``lf_clock_mux``, which selects ``scan_clk`` when
``scan_mode`` is 1. Each reset passes ``lf_reset_sync`` in its own domain, and the ring crossings
take the other domain's reset through an ``lf_reset_sync`` of their own. ``lf_reset_sync`` gives
two copies from two chains of two flops, both released on the second edge after the pin rises. One
is asserted at once. The other comes from a chain whose last flop has no asynchronous reset, so it
is asserted on the first edge after the pin falls, or on the second when the fall is within the
setup time of the first. Every register is reset synchronously from the copy asserted on an edge,
so that no load decision sees an assertion inside a cycle, except the synchronizer stages, the
reset synchronizers, and the port registers that must fall at once when reset is asserted:
``msh_req_ready``, ``msh_wb_ready``, ``ch_rd_credit``, ``msh_rsp_valid``, ``msh_vic_valid``,
``msh_snp_valid``, ``ch_cmd_rd_valid``, ``ch_cmd_wr_valid`` and ``ring_out_valid``. Those clear
asynchronously from the copy asserted at once, which reaches nothing else, so no transfer
completes on the edge where reset is asserted (DR-11). They are not scan flops. The ``ch_cmd``
credit capture registers stay in reset for one cycle longer than the rest, so that the first
credit pulse, like the first ``msh_req`` and ``msh_wb`` transfer, is taken at the fourth
``clk_mem`` edge after ``rst_mem_n`` rises.

Skew schedule
~~~~~~~~~~~~~

One ``clk_mem`` tree enters on the west edge and is rooted near the die centre, with at most
350 ps of insertion delay and 80 ps of skew outside the scheduled offsets. Offsets made of buffer
delay shrink at the fast corner to about 0.6 of their slow value, so each group has an offset at
each corner, and routed arrivals must lie within 20 ps of the offset of their corner. An offset
is measured from the mean arrival of the unscheduled sinks at the same corner, and an arrival is
the midpoint of its early and late value.

The table below is the content of ``flow/lionfish_dcc/skew_schedule.csv``, which the clock tree
script reads. A group's sinks are the registers and SRAMs whose instance names match one of its
patterns.

.. csv-table::
   :file: ../flow/lionfish_dcc/skew_schedule.csv
   :header-rows: 1
   :widths: 12 20 8 8 52

``flow/lib/clock.tcl`` builds the ``clk_mem`` tree in these parts:

- Each clock mux stays beside its pin and drives root buffers placed next to it.
- Every clock gate, SRAM and set of scheduled registers becomes a branch, and the other
  registers are split by location into tiles of at most 96, each a branch. A gate whose
  registers number more than 72, or spread over more than 60 um of width plus height, is copied
  with the same enables, one copy for each cluster of its registers. Every branch then drives
  one level of leaf buffers of at most 24 registers each, and each SRAM gets a buffer of its
  own. A gate drives its registers with no leaf only where they are at most 12 and lie within
  30 um: a copy that drove 9 registers over 60 um gave 64.5 ps of clock-pin slew at TT (run
  release-6).
- The branches on time are grouped by location into regions of at most 40 branches. Each region
  and each scheduled group, the intake group too, has a feed: a root buffer beside the mux, a
  repeater every 120 um and a hub in the middle of its branches, which drives them through taps.
  A scheduled group thus is aligned apart from the regions; as branches of regional feeds, the
  intake registers came out 27.9 ps late at SS routed (run release-6).
- Alignment passes at SS delay each feed at the mux until its latest branch is on time, and then
  pad each early branch at its own root until it lies within 10 ps of its target. The fast
  corner follows from the same cells.
- The feeds of the regions and of the intake group are routed at double spacing and default
  width, so that their capacitance stays near the tree's estimate on M5. At the default rule,
  feeds that cross the dense centre carried 20.5 to 22.8 fF where about 18 fF was estimated, and
  routing added 15.5 ps to the insertion delay (run release-7). At double spacing the same
  segments carry 11.9 to 15.0 fF (run release-11). Wider feeds do not work with this router.
  Its ECO route left nets of a wide rule open and placed signal wires at minimum spacing beside
  them (run release-10). The early groups' feeds keep the default rule.

``clk_ring`` gets its tree from ``clock_tree_synthesis``. Every clock cell except the pads and
one ``clk_ring`` dummy load is SLVT. The latest branches set the insertion delay, so the tree
avoids extra levels rather than buffering the early ones less. Before the gates were copied, the
tracker's entry gates (69 registers spread over the tracker) took a second level of leaves and
the gates of over 500 registers a third, and those branches arrived up to 40 ps after the mean.
``make skew-report`` measures every sink at SS and FF, one corner a session, and writes the
report handed to the top level (``build/lionfish_dcc/skew_schedule.txt``). It fails on any miss
of the limits above.

Scan shift runs through the same tree. The chains are stitched by location at global placement,
by clock group from the latest to the earliest, so that a chain only passes into an earlier
group. Once the tree is built, each chain is ordered again within each run of one group, leaf by
leaf, the nearest leaf next. A hop between two registers of one leaf needs no hold buffer,
because they share their clock path up to the leaf buffer. On release-4's placement this took
the hops between leaves from 9,251 to 2,206 and the hold buffers after the tree from 7,172 to
3,308, together with the gate copies. A chain that passes between domains gets a lockup latch.
Because ``scan_clk`` drives both trees in shift mode, the ``clk_ring`` tree is delayed at its
root to the ``clk_mem`` mean. The flow repairs hold in each mode with both corners loaded, so
that no hold fix breaks setup at the other corner, and then checks each mode with one corner
loaded a session, as sign-off times it. Hold repair leaves the paths from port registers to
output ports alone, because a hold buffer shared with the scan path there would spend the output
budget of a register clocked early.

Every repair session reads the SDC after the parasitics, as sign-off does. The port budgets
count from the register nearest the mean clock arrival, and the SDC picks that register from
the arrivals known when it is read. On release-4's database, read before the wires, it picked a
register 20 ps from sign-off's at FF, and the flow saw the ``msh_wb_data`` inputs' hold 21 ps
better than sign-off did.

Channel output budget
~~~~~~~~~~~~~~~~~~~~~

The output delay of the ``ch_cmd_*`` and ``ch_rd_credit`` outputs, 810 ps, is counted from the
``clk_mem`` edge at the block's clock pin, so the insertion delay of the launching register is
part of the path. A register of the channel command group has 1,250 - 810 = 440 ps from that
edge to its output pin. Sign-off takes the 38 ps setup uncertainty off this and scales every delay
of the launching path, the clock tree included, by the 5% late derate. That leaves
402 / 1.05 = 382.9 ps of nominal delay. The group is clocked 100 ps early, at 250 ps against the
350 ps insertion delay, so 132.9 ps remain for the register's clock-to-output, the output stage
and the wire to the pin.

The table compares this budget with ``ch_cmd_wr_data[163]``, the worst channel output of run
release-4 in sign-off's SS setup report (``timing/func/SS/setup.rpt``). The measured terms are
the reported delays divided by 1.05, and ``runs/excerpts/release-4-output-budget.txt`` holds the
path.

.. list-table::
   :header-rows: 1

   * - term
     - budget (ps)
     - run release-4 (ps)
   * - clock period less the output delay
     - 440.0
     - 440.0
   * - setup uncertainty
     - 38.0
     - 38.0
   * - insertion delay of the channel command group
     - 250.0
     - 267.7
   * - clock-to-output of the register (``SDFHx1``, SLVT)
     -
     - 54.2
   * - output stage: the inverter on QN, a placement repair buffer and the port buffer
     -
     - 66.4
   * - wire to the pin
     -
     - 1.7
   * - clock-to-output, output stage and wire
     - 132.9
     - 122.3
   * - 5% late derate of the insertion delay, clock-to-output, output stage and wire
     - 19.1
     - 19.5
   * - slack
     - 0.0
     - -7.5

The register and its output stage used 122.3 ps, 10.6 ps less than their budget. The clock
reached the register 17.7 ps later than planned (18.6 ps with the derate), and the path misses by
7.5 ps. The group's mean arrival at SS in the routed skew report is 254.9 ps (339.2 ps less
84.3 ps), and this register lies at the late end of the group's range (-114.2 to -71.9 ps), so
the spread inside the group takes the margin. The report counts the wire into each cell in that
cell's delay, except at the register's clock pin (0.8 ps, part of the insertion delay) and at the
output pin.

Size
----

``TRACKER_DEPTH`` is 30, the smallest depth at which a stream of hits runs at one line a cycle
(see `Sustained rate`_). In run release-4 the synthesized netlist holds 49,146 standard cells
besides the eight SRAMs: 12,858 flip-flops, 101 clock gates, 5,077 buffers, 5,885 inverters, two
tie cells and 25,223 other gates. The table gives what each step of the flow adds. The counts
leave out taps, fill and decap, and are taken by instance name and master from each stage's
database of run release-4.

.. list-table::
   :header-rows: 1

   * - step
     - cells added
     - cells after the stage
   * - synthesis
     -
     - 49,146
   * - scan replacement, 12,836 flip-flops changed in place to scan flops (the 22 with an
       asynchronous clear stay)
     - 0
     -
   * - tie cells, one for each load (98 in place of the netlist's two)
     - 96
     - 49,242 (floorplan)
   * - global placement with timing-driven repair (6,853 buffers added, 5,003 netlist buffers
       and 16 tie cells removed)
     - 1,834
     -
   * - scan stitching, one lockup latch
     - 1
     -
   * - port buffers (1,283 input, 1,804 output)
     - 3,087
     - 54,164 (global placement)
   * - placement repair of slew, capacitance, fanout and setup
     - 456
     - 54,620 (placement)
   * - ``clk_mem`` tree: 1,265 buffers under the clock gates and tiles, 79 tile buffers, 96
       alignment pads, 38 delay buffers, and 67 root, feed, repeater, hub, tap, group and SRAM
       buffers
     - 1,545
     -
   * - ``clk_ring`` tree: its root buffer, 25 buffers and 8 dummy loads from
       ``clock_tree_synthesis``, and 9 delay buffers
     - 43
     -
   * - timing repair after the tree (64 buffers added, 5 removed)
     - 59
     -
   * - scan split buffers, which take the scan inputs off the nets from port registers to
       output ports
     - 1,776
     -
   * - hold buffers after the tree (7,172, then 405 in ``func`` and 59 in ``shift``)
     - 7,636
     - 65,679 (clock tree)
   * - hold buffers on global-route parasitics
     - 88
     - 65,767 (routed)
   * - hold buffers of the hold ECO on the routed database
     - 84
     - 65,851 (hold ECO)
   * - threshold swap ECO (726 cells change master)
     - 0
     - 65,851 (final)

Against the estimate of about 48,000 instances, the synthesized count is 2.4% higher, the placed
count 14% and the routed count 37%. Of the 11,231 cells added after placement, 7,808 are hold
buffers (``HB4xp67``), 1,776 split the scan paths, 1,588 make up the two clock trees and 59 come
from timing repair. The clock gates themselves come from synthesis, and the tree only sizes them.

In run release-6, on the same placement, the routed count is 62,683. The clock gate copies add
589 gates and take away the second and third levels of leaves under the large gates, and the
scan chains, ordered by clock leaf, need 3,805 hold buffers on the routed database in place of
7,808. In run release-7 (placement run again on the new power grid, 54,620 cells) the routed
count is 63,316: leaves under the gate copies whose registers spread over 30 um, and 4,106 hold
buffers. Run release-11, routed on release-7's tree with the feeds at double spacing, has 63,296
and 4,086 hold buffers. Run release-r3, on release 2.0's RTL, synthesizes 49,999 cells, places
55,702 and routes 64,143, of which 3,992 are hold buffers and delay cells.

Floorplan
---------

The outline is 248.67 x 165.78 um (1.5:1, 614 rows high), with a 2.16 um core margin, so the
core is 244.35 x 161.46 um. It was sized from the floorplan of run trial-d30 (30 tracker
entries): 8,034 um2 of standard cells with scan flops and 12,449 um2 of macros give 51.92% of
the core, against the 52% start.

.. code-block:: text

    north: msh_* pins (1,879)
   +--------------------------------------------------------------------+
   | mesh band: request and writeback intake, response, victim and      |
   | snoop port registers                                               |
   +----+-------+-------+-------+--------------+-------+-------+-------+-+
   |ring| rbuf  | chan  | rbuf  |  tracker,    | wbuf  | chan  | vbuf  | |
   |clk | pair0 | W     | pair1 |  decision,   | MY    | E     | R0    | |
   |rst | MY    | 24 um | R0    |  completion, |       | 24 um |       | |
   |scan|       |       |       |  snoop issuer|       |       |       | |
   +----+-------+-------+-------+--------------+-------+-------+-------+-+
   | channel band: C0/C1 registers, tag decoder, command registers      |
   +--------------------------------------------------------------------+
    south: ch_* pins (1,223)                west edge: clocks, resets, ring, scan (73)

Each pair is a column of two macros, stacked on the 2.16 um row pitch halfway between the bands.
The two ``rbuf`` pairs face each other across the west logic channel and ``wbuf`` and ``vbuf``
across the east one, so each macro's pin edge faces the registers that read and write it. The
channel between a pair is 24 um: it holds each pair's 512 data inputs, read data and the hold
buffers of the SRAM inputs. A 10.8 um strip along the west edge holds the ``clk_ring`` logic,
the reset synchronizers and the clock muxes. Every macro has a 3.0 x 2.2 um halo.

The pin counts fit on one layer each: 1,879 north pins on 244.4 um leave 0.130 um a pin, 2.7 M5
tracks, and 1,223 south pins leave 0.200 um. The command write data leave from the east half of
the south edge, under ``wbuf``, which supplies the merged line, and the channel inputs spread
over the whole edge. North, the response pins sit over the ``rbuf`` columns and the victim pins
over ``vbuf``.

``runs/units-release-1.2.png`` shows the placed cells of run release-12, the rebuild of release
1.2, coloured by unit (``scripts/unit_picture.py`` on its placed DEF). Registers take their unit
from their instance names, and the numbered logic cells of synthesis take that of the registers
they feed. You can see that the SRAM columns, the pins and most units sit where the floorplan
puts them. The intake queues, the response queue and the response, victim and snoop port
registers run along the north edge, the writeback merger fills the channel between ``wbuf`` and
``vbuf``, and the channel band holds the command registers, the tag decoder's C1 stage and the
``wbuf`` byte masks. Three groups do not. The ring sits mostly in the west channel beside the
lower macro of ``rbuf`` pair 0, and the west strip holds only the clock muxes, the reset
synchronizers and about a fifth of the ring's registers. The tag decoder's C0 data registers
share that channel, next to the ``rbuf`` inputs that they drive, instead of the channel band.
The tracker fills the centre but reaches into both bands, with its dependency matrix
(``u_tracker.dep``) in the north band above ``rbuf`` pair 0 and about a fifth of its registers
in the south band. The directory updater has no registers, so only the few cells that drive its
named outputs show its colour, at the foot of the centre column.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows. M5, M6 and M7 straps run over the whole core at a 5.4 um pitch,
so every macro column is crossed by M7 straps, and the macros' M4 supply stripes join the M5
straps that cross them. M8 and M9 straps (1.6 um wide, 10 um pitch) stand for the top-level grid.
The M6 to M7 and M8 to M9 connections use spaced cut arrays, because the default arrays break the
via spacing rules. The grid generator leaves out every via that reaches into a macro grid's halo,
so that halo is half a row shorter in y than the placement halo. With the two equal, the south
halo edge fell on the VSS rail at the top of the last row of cells under each SRAM column, that
rail had no via to M5 for 43 um, and a row of buffers on it dropped 3.40% (run release-6).

For static IR analysis the supplies are fed by bumps of each rail on a 50 um checkerboard, each
over a 16 um pad on M9, and every strap under a pad is a feed point (``scripts/bump_sources.py``
writes the points into the sign-off configuration). Each macro counts 5 mW. The whole 3% is
measured from the pads to the cells in this block's run, and the hot spots over the macro
columns are reported on their own.
