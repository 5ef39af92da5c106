Lionfish-DCC interface specification
====================================

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. Each cached line sits in HBM with a 64-bit tag word in the
channel's metadata bits, so one HBM read returns the line, its hit status and its directory
state. The HBM cache is direct mapped and inclusive of every socket's copies: a line that any
socket holds is present in HBM, and its tag word names the holders. This page specifies what
you see at the ports and in the ring registers. It is complete enough to write a checking
testbench from.

All clk_mem ports are synchronous to the rising edge of ``clk_mem`` (800 MHz). Every output port
is driven straight from a register, and every input port other than the ready inputs goes
straight into a register, so no path runs combinationally from an input port to an output port.
``msh_rsp_ready``, ``msh_vic_ready`` and ``msh_snp_ready`` also select the loads of their port
registers, and ``msh_rsp_ready`` in addition chooses whether a new response goes to the port
register or to a queue slot and releases the tracker entry whose response it accepts.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_mem``, ``clk_ring``, ``scan_clk``
     - in
     - 1
     - 800 MHz main clock, 100 MHz ring clock (asynchronous), 100 MHz scan shift clock
   * - ``rst_mem_n``, ``rst_ring_n``
     - in
     - 1
     - resets of the ``clk_mem`` and ``clk_ring`` domains, active low, asserted asynchronously
   * - ``ch_rd_valid``, ``ch_rd_data``, ``ch_rd_tag``, ``ch_rd_id``
     - in
     - 1, 512, 64, 8
     - read return from the channel controller: line, tag word and ID
   * - ``ch_rd_credit``
     - out
     - 1
     - one read-return credit for each cycle it is high
   * - ``ch_cmd_rd_valid``, ``ch_cmd_rd_set``, ``ch_cmd_rd_id``
     - out
     - 1, 24, 8
     - command read slot: read the set and return it with this ID
   * - ``ch_cmd_wr_valid``, ``ch_cmd_wr_line``, ``ch_cmd_wr_set``, ``ch_cmd_wr_data``, ``ch_cmd_wr_tag``
     - out
     - 1, 1, 24, 512, 64
     - command write slot: write the tag word, and the line too when ``ch_cmd_wr_line`` is 1
   * - ``ch_cmd_credit_rd``, ``ch_cmd_credit_wr``
     - in
     - 1, 1
     - one command credit of each slot for each cycle it is high
   * - ``msh_req_valid``, ``msh_req_ready``, ``msh_req_data``
     - in, out, in
     - 1, 1, 96
     - mesh requests
   * - ``msh_wb_valid``, ``msh_wb_ready``, ``msh_wb_kind``, ``msh_wb_entry``, ``msh_wb_socket``, ``msh_wb_mask``, ``msh_wb_data``
     - in, out, in...
     - 1, 1, 2, 6, 3, 64, 512
     - writeback data, snoop responses and DDR5 fills, each naming a tracker entry
   * - ``msh_rsp_valid``, ``msh_rsp_ready``, ``msh_rsp_status``, ``msh_rsp_socket``, ``msh_rsp_txn``, ``msh_rsp_entry``, ``msh_rsp_data``
     - out, in, out...
     - 1, 1, 3, 3, 24, 6, 512
     - responses to the requesting socket
   * - ``msh_vic_valid``, ``msh_vic_ready``, ``msh_vic_addr``, ``msh_vic_data``
     - out, in, out, out
     - 1, 1, 46, 512
     - dirty lines evicted from HBM, bound for DDR5
   * - ``msh_snp_valid``, ``msh_snp_ready``, ``msh_snp_data``
     - out, in, out
     - 1, 1, 80
     - snoops to sockets
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, in, out, out
     - 1, 16, 1, 16
     - daisy-chained register ring, ``clk_ring`` domain
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - scan test: 16 chains shifted by ``scan_clk``

Addresses and the tag word
--------------------------

A line address is the physical address bits 51:6 (46 bits). Its bits 5:0 select the channel,
which is constant for this block and held in the ring register CHANNEL. Bits 29:6 are the HBM
set index (24 bits, 16 M sets of one line, 1 GiB) and bits 45:30 the tag (16 bits).

The tag word is 56 payload bits protected by 8 check bits of a Hsiao SEC-DED code.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - tag
     - address tag of the line in the set
   * - 16
     - valid
     - the set holds a line
   * - 17
     - dirty
     - the HBM copy differs from DDR5
   * - 19:18
     - state
     - directory state: 0 invalid (no socket holds the line), 1 shared, 2 remote-owned, 3 poisoned set (the poison marker)
   * - 27:20
     - vector
     - sharer vector (shared) or the owner's bit alone (remote-owned), bit k for socket k
   * - 55:28
     - reserved
     - written as 0
   * - 63:56
     - check
     - check bit k is the XOR of the payload bits whose code column has bit k set

The code column of payload bit i is the i-th 8-bit value of weight three in increasing numeric
order (bit 0 has 8'b0000_0111, bit 55 has 8'b1110_0000). Check bit k has the column with only
bit k set. On a read the syndrome (recomputed check XOR received check) is decoded: zero is
clean, a payload column flips that payload bit, a single set bit is a check-bit error and counts
as a corrected word, and any other syndrome is uncorrectable. A corrected word counts in
CE_COUNT. An uncorrectable word
is handled as in `Uncorrectable tag words`_.

Channel controller link
-----------------------

Command slots
~~~~~~~~~~~~~

``ch_cmd`` carries one read slot and one write slot in each cycle. Each slot has its own credit
counter in the block. The counters are zero after reset, each cycle with ``ch_cmd_credit_rd``
(or ``ch_cmd_credit_wr``) high adds one, and each command sent in that slot takes one. The block
counts up to 63 credits of each slot, so the controller must never hold out more than 63. The block never sends a command without a credit. After ``rst_mem_n`` the controller returns its
initial credits by pulsing the credit inputs. The first pulse that counts is the one at the
fourth ``clk_mem`` edge after the reset, as `Resets`_ gives for every port.

A read command (``ch_cmd_rd_valid``) reads set ``ch_cmd_rd_set`` and names the tracker entry in
``ch_cmd_rd_id`` (bits 5:0; bits 7:6 are 0). A write command (``ch_cmd_wr_valid``) writes the tag
word ``ch_cmd_wr_tag`` to set ``ch_cmd_wr_set``, and with ``ch_cmd_wr_line`` at 1 also the line
``ch_cmd_wr_data``. With ``ch_cmd_wr_line`` at 0 the data bus carries no meaning. The block sends
each tag word with a correct check byte.

Between commands the fields of each slot hold the values of the slot's last command, so that
they do not toggle while the slot is idle. After ``rst_mem_n`` the fields of both slots are 0
until the slot's first command, except ``ch_cmd_wr_data``, which changes only with a command
whose ``ch_cmd_wr_line`` is 1 and has no value before the first one. Around a ``rst_mem_n``
assertion, ``ch_cmd_wr_data`` can change without a command at the edge before the assertion and
at the first two edges in reset, or the first three when the pin falls within the setup time of
the first, because a line write that the reset cuts off still loads its data at
the reset's first edges.

The controller must perform commands to one set in the order they leave the block: a read
sent in a later cycle than a write to the same set, or in the same cycle, returns the written
tag word and line. Within one cycle the write slot goes first.

Read returns
~~~~~~~~~~~~

A read returns one beat on ``ch_rd`` with the set's line, its tag word and the ID of the read.
Bits 7:6 of ``ch_rd_id`` are ignored. The block returns one ``ch_rd`` credit, by raising
``ch_rd_credit`` for one cycle, in the same cycle as each read command leaves, because the
return slot of a read is reserved with its tracker entry. The controller needs a credit to send
a beat and holds none after reset. The controller returns each read exactly once, in any
order. A read may return in any cycle after its command. Beats offered while ``rst_mem_n`` is
asserted are ignored.

Mesh links
----------

Every mesh link is a valid/ready link. A transfer happens in a cycle where both valid and
ready are high. A sender holds valid and its payload unchanged until the transfer. The block
raises its ready outputs and valid outputs only from registers, and never lowers a valid
before its transfer.

Requests
~~~~~~~~

.. list-table:: ``msh_req_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:0
     - address
     - line address; bits 5:0 (channel) are not used by this block
   * - 48:46
     - op
     - 1 read shared (RD_S), 2 read for ownership (RD_X), 3 writeback (WB); other codes must not be sent
   * - 51:49
     - socket
     - requesting socket
   * - 75:52
     - txn
     - transaction tag, returned unchanged in the response; (socket, txn) is unique among a socket's open requests
   * - 95:76
     - reserved
     - not used by this block

A request is accepted whenever a tracker entry is free, except while the tracker stops allocations
for a parked pass (plan, Completion passes): once ``ch_rd`` has carried a beat in TRACKER_DEPTH
consecutive cycles after a cycle without a read command, no request takes an entry and no read
leaves until a cycle without a beat, and ``msh_req_ready`` falls when the intake queue is full.
Requests from any sockets may name the
same line or set; `Ordering and races`_ gives the outcome. A writeback (WB) announces that the
socket, the line's owner, wants to write the line back. The block answers it with
RSP_WB_GO naming an entry once every earlier entry of the same set has been released, and the
socket then sends its data on ``msh_wb``. Holding the go-ahead back keeps the owner's data in
its cache while an earlier request of the set may still recall it.

Writeback data, snoop responses and fills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``msh_wb`` message names a tracker entry in ``msh_wb_entry``, so it never needs a new
entry and never waits behind ``msh_req``.

.. list-table::
   :header-rows: 1

   * - ``msh_wb_kind``
     - name
     - sent by
     - meaning
   * - 0
     - WB_DATA
     - the socket that received RSP_WB_GO
     - writeback data; byte k of ``msh_wb_data`` is written where ``msh_wb_mask`` bit k is 1
   * - 1
     - WB_ACK
     - a snooped socket
     - acknowledgement without data, from socket ``msh_wb_socket``
   * - 2
     - WB_RECALL
     - the socket that received SNP_RECALL
     - acknowledgement with the whole line (the owner's copy); mask ignored
   * - 3
     - WB_FILL
     - the mesh stop, after RSP_FILL
     - the whole line read from DDR5; mask and socket ignored

A message that names an entry not waiting for that kind of message (a free entry, an
acknowledgement from a socket that was not snooped, a second WB_DATA or WB_FILL) is accepted
and dropped. The block judges this when it takes the message from its queue, so such a message
can act on the entry's next request. ``msh_wb`` accepts one message a cycle while the write
buffer's single port is free. A stream of
writebacks alone runs at one every two cycles, because each needs a write buffer write and a
merge read on one single-port memory pair. ``msh_wb_ready`` is low in the cycles that this takes.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``msh_rsp_status``
     - name
     - meaning
   * - 0
     - RSP_DATA
     - the line, for RD_S or RD_X, in ``msh_rsp_data``
   * - 1
     - RSP_FILL
     - the line missed in HBM. The mesh stop reads it from DDR5, gives it to the requester, and returns it on ``msh_wb`` as WB_FILL naming ``msh_rsp_entry``
   * - 2
     - RSP_WB_GO
     - send the writeback data for ``msh_rsp_txn`` as WB_DATA naming ``msh_rsp_entry``
   * - 3
     - RSP_POISON
     - the line's set is poisoned (see `Uncorrectable tag words`_); the requester gets no data and must treat the line as poisoned

``msh_rsp_socket`` and ``msh_rsp_txn`` are those of the request. ``msh_rsp_data`` is zero except
for RSP_DATA. Responses leave in any order. The entry named by a response stays held at least
until ``msh_rsp`` has accepted that response, and the entry named by RSP_FILL and RSP_WB_GO
until its WB_FILL or WB_DATA has arrived as well. The entry named by RSP_DATA and RSP_POISON is
for information only. It can be given to another request once the response has been accepted,
so a read command that names it again is at ``ch_cmd`` two cycles after that acceptance at the
earliest.

Victims and snoops
~~~~~~~~~~~~~~~~~~

``msh_vic`` carries a dirty line evicted from HBM, with its full 46-bit line address (channel bits
from CHANNEL). Victims leave in any order.

The snoops of one decision leave in consecutive sends, one a cycle while ``msh_snp_ready`` is
high, lowest socket first, with no snoop of another entry between them. Decisions send their
snoops in the order of their cycle 4 (`Latency and throughput`_), which is the order of the tag
words that decide them. The first snoop of a decision is at ``msh_snp`` in its cycle 4 or in the
cycle after the last snoop of the decision before it is taken, whichever is later. A decision
therefore waits only for snoops of earlier decisions, at most 8 x (TRACKER_DEPTH - 1) of them,
because only the other entries can owe snoops and each owes at most 8.

.. list-table:: ``msh_snp_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - kind
     - 1 SNP_INV (invalidate, answer WB_ACK), 2 SNP_RECALL (give up the line, answer WB_RECALL with the data or WB_ACK without)
   * - 4:2
     - target
     - snooped socket
   * - 10:5
     - entry
     - tracker entry to name in the answer
   * - 56:11
     - address
     - line address, channel bits from CHANNEL
   * - 79:57
     - reserved
     - 0

What the mesh and software must guarantee
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block relies on these rules of the mesh stop, the sockets and the software that drives the
register ring. The message model in ``model/`` checks the protocol under them.

1. Every snoop is answered by exactly one ``msh_wb`` message from the snooped socket naming the
   snoop's entry: WB_ACK for SNP_INV, and WB_RECALL or WB_ACK for SNP_RECALL. A socket answers
   a snoop without waiting for any of its own requests.
2. After RSP_WB_GO the socket sends exactly one WB_DATA for that entry. A socket keeps the data
   of a line that it is writing back until it has sent WB_DATA, and answers a SNP_RECALL for
   that line with WB_RECALL and that data.
3. After RSP_FILL the mesh stop sends exactly one WB_FILL for that entry, read from DDR5 after
   every victim that it accepted on ``msh_vic`` before it accepted the RSP_FILL.
4. A DDR5 read that the mesh stop issues after accepting a victim returns that victim's data.
5. ``msh_rsp``, ``msh_vic`` and ``msh_snp`` are eventually accepted without waiting for the
   block to accept anything, and ``msh_wb`` messages are sent without waiting for ``msh_req``.
6. Sockets drop clean lines silently, and an owner writes a modified line back (WB) before it
   drops it.
7. The mesh stop delivers to each socket the responses from ``msh_rsp`` (for RSP_FILL, the line
   that it reads from DDR5) and the snoops from ``msh_snp`` in the order of the cycles in which
   it accepted them. A snoop accepted in a later cycle than a response to the same socket never
   reaches the socket first. A snoop and a response accepted in the same cycle may arrive in
   either order, because the block never sends them for the same set in one cycle.
8. A socket has at most one request open for each line. A read is open from its transfer on
   ``msh_req`` until its response (for RSP_FILL, the DDR5 line) has reached the socket, and a WB
   until the socket has sent its WB_DATA. A socket that is writing a line back therefore sends
   no request for that line before its WB_DATA.
9. Software writes COMMAND.SCRUB for a poisoned set only after every socket has given up its
   copies of the lines of that set and has received every response for them. The scrub clears
   the set's directory, so a copy kept past the scrub would be one that no tag word records.
   After the scrub every line address of the set counts as lost, and any dirty data that HBM
   held for the set is discarded. This holds as well when the marker was caused by a transient
   error on the channel link and the stored word was sound.

Transactions
------------

The outcome of each request depends on the tag word read from HBM. Let s be the requesting
socket, A the requested line and V the line that the set holds. The tables below apply to a
correct or corrected word whose state is 0, 1 or 2. A word that the block never writes, such as
remote-owned with other than one vector bit, comes only from an error beyond the code, and its
outcome is free. A request whose set is poisoned is served as `Uncorrectable tag words`_ gives
instead.

Reads that hit
~~~~~~~~~~~~~~

A read hits when the tag word is valid and its tag equals A's.

.. list-table::
   :header-rows: 1

   * - op
     - state read
     - snoops
     - response
     - state written
   * - RD_S
     - invalid
     - none
     - RSP_DATA from HBM
     - shared, {s}
   * - RD_S
     - shared, vector v
     - none
     - RSP_DATA from HBM
     - shared, v with s
   * - RD_S
     - remote-owned by s
     - none
     - RSP_DATA from HBM
     - shared, {s}
   * - RD_S or RD_X
     - remote-owned by o, o not s
     - SNP_RECALL to o
     - RSP_DATA, the owner's data if it sent WB_RECALL, else HBM's
     - RD_S: shared, {s}; RD_X: remote-owned by s
   * - RD_X
     - invalid, or shared with no socket but s, or remote-owned by s
     - none
     - RSP_DATA from HBM
     - remote-owned by s
   * - RD_X
     - shared, vector v with other sockets
     - SNP_INV to each socket of v but s
     - RSP_DATA from HBM, after every WB_ACK
     - remote-owned by s

The dirty bit written is the dirty bit read, or 1 when the owner sent WB_RECALL. Each read that
hits writes its tag word back: a line write with the owner's data when the owner sent
WB_RECALL, otherwise a tag-word write.

Reads that miss
~~~~~~~~~~~~~~~

A read misses when the tag word is not valid or names another tag. The block replaces V with A.
It first takes V back from every socket that holds it, because the tag word is V's only
directory record.

.. list-table::
   :header-rows: 1

   * - V's state
     - snoops, for V
     - victim on ``msh_vic``
   * - not valid, or invalid state
     - none
     - V with HBM's data when V is dirty, else none
   * - shared, vector v
     - SNP_INV to each socket of v
     - V with HBM's data when V is dirty, else none
   * - remote-owned by o
     - SNP_RECALL to o
     - V with the owner's data if o sent WB_RECALL, else with HBM's data when V is dirty, else none

After every answer is in, the victim (if any) and the response RSP_FILL leave. A victim with the
owner's data is also written to HBM as V, with tag word {V, valid, dirty, invalid state, empty
vector}. That line write is at ``ch_cmd`` no later than the cycle in which the victim is first at
``msh_vic``. When WB_FILL arrives, the block writes the line with tag word {A, valid, clean,
shared {s}} for RD_S or {A, valid, clean, remote-owned by s} for RD_X. This fill write leaves
only after ``msh_vic`` has accepted the victim, so a miss with a victim waits for both WB_FILL
and that acceptance. A miss whose victim carries the owner's data makes two writes to the set.

Writebacks
~~~~~~~~~~

A WB is answered with RSP_WB_GO once every earlier entry of its set has been released. Its
data is merged when both the data and the tag word are in.

.. list-table::
   :header-rows: 1

   * - tag word read
     - outcome
   * - hit, remote-owned by s
     - line write: HBM's line with the bytes of WB_DATA whose mask bit is 1, tag word {A, valid, dirty, invalid state, empty vector}
   * - any other (miss, or s not the owner)
     - the data is stale (the line was recalled after s sent the WB, and the recall carried the same data); it is dropped and nothing is written

Because the cache is inclusive, a writeback from the owner always hits. A miss happens only when
the line was recalled or replaced while the WB was on its way, and then its data already
reached HBM or DDR5 with the recall.

Uncorrectable tag words
~~~~~~~~~~~~~~~~~~~~~~~

An uncorrectable word is read twice before the block acts on it, because a transient error on
the channel link makes a good word read as uncorrectable (`Read retry`_). A poisoned read is the
tag-word read that decides a request and whose word is uncorrectable, or a read whose word
decodes, after any correction, to state 3. A set is poisoned from the deciding read that returns
an uncorrectable tag word for it until its scrub. The record is kept in HBM itself. After the uncorrectable read the
block writes the poison marker to the set: a tag-word write (``ch_cmd_wr_line`` at 0) of the payload with state 3 and
every other bit 0, which is 64'h0C00_0000_000C_0000 with its check byte. A later read that
returns the marker, with or without a corrected bit error, finds the set poisoned as well. The
set therefore stays poisoned whether the error was in the stored word or only on the link, for
any number of sets, and across ``rst_mem_n``. Note that the marker overwrites the set's
directory record, which the block could not read.

A request that finds its set poisoned is served as below. No snoop or victim leaves the set,
and a WB still gets its RSP_WB_GO, as every WB does.

.. list-table::
   :header-rows: 1

   * - tag word read
     - RD_S or RD_X
     - WB
   * - uncorrectable
     - RSP_POISON and the marker write
     - the WB data is dropped, and the marker is written
   * - the marker
     - RSP_POISON, nothing written
     - the WB data is dropped, nothing written

No request writes a poisoned set except with the marker, so only the scrub clears it. The
marker write is ordered like any tag-word write. The entry can be released as soon as the write is
granted its write slot, one cycle before the write leaves the block, so the next request of the
set sends its read no earlier than the cycle in which the write leaves. A write and a read of one
set that leave in the same cycle are performed write first, so that read returns the marker.

Every poisoned read is reported to the register ring. The first one records its set in UE_SET
and sets UE, and one at another set while UE is 1 sets UE_MORE. A marker read with a corrected
bit error is reported both as a poisoned read and as a corrected word, so it also counts in
CE_COUNT. A set that is still poisoned after CLEAR or ``rst_mem_n`` is therefore recorded
again at its next read, and you can find the poisoned sets that traffic reaches through
UE_SET, one after each CLEAR.

Every request to the set is poisoned until you write COMMAND.SCRUB with that set in SCRUB_SET,
after you have dealt with the loss as rule 9 of `What the mesh and software must guarantee`_
asks. The scrub is ordered with requests like a request. It waits until every earlier entry of
the set has been released, including the marker write of an earlier uncorrectable read, and
then writes the tag word {tag 0, not valid, clean, invalid state, empty vector} (64'h0) over
the marker. A request that took its entry before the scrub is served from the word as it was,
so it is poisoned when the set was, and one that took its entry after the scrub reads the
cleared word. SCRUB_BUSY is 1 from the command until the scrub write has left.

``rst_mem_n`` drops a scrub that has not yet written and clears SCRUB_BUSY, so a dropped scrub
looks like a finished one. After a ``rst_mem_n`` (STATUS.MEM_RESET read as 1), you must write
COMMAND.SCRUB again for every set whose scrub you had not seen finish, with SCRUB_BUSY read as 0
while MEM_RESET was 0, before the reset. Rule 9 applies to the repeated scrub as to the first.

A ``rst_mem_n`` that falls between an uncorrectable read and its marker write leaves the set as
HBM holds it, because the reset clears the entry that owed the write.

Read retry
~~~~~~~~~~

A first read is the first tag-word read of a tracker entry. When a first read returns an
uncorrectable word, it decides nothing. Its beat is dropped as it enters the decision stage:
nothing leaves on ``msh_rsp``, ``msh_snp``, ``msh_vic`` or the write slot for it, nothing is
reported as a poisoned read, and RETRY_COUNT in the register ring counts it. The entry stays
live with its place in the order of its set, and it sends its read once more on the read slot,
under the same arbitration and credit rules as any read. The second read always decides.

.. list-table::
   :header-rows: 1

   * - first read
     - second read
     - outcome
   * - correct or corrected
     - none
     - served from the first read
   * - uncorrectable
     - correct or corrected
     - served from the second read as if it were the first, with no marker write and no UE
   * - uncorrectable
     - uncorrectable
     - a poisoned read, served as in the table above (RSP_POISON or a dropped WB, and the marker write)
   * - uncorrectable
     - the marker
     - a poisoned read, served as in the table above with nothing written (a link error on the first read of a set that was poisoned already)
   * - the marker
     - none
     - a poisoned read; the marker is a correct word and is not read again

A corrected word counts in CE_COUNT whichever read returns it. A WB whose first read is
uncorrectable still gets its RSP_WB_GO as soon as no older entry of its set is live, and its
WB_DATA is kept in ``wbuf`` until the second read decides whether it merges. The retry of an
entry is cleared when the entry is taken again, so every request gets one retry. Release 1.2
has no retry, and there every uncorrectable read is a poisoned read.

The decision latency of a request with a retry is an exception, given under `Latency and
throughput`_.

Latency and throughput
----------------------

Let cycle 0 be the cycle in which a tag word is at ``ch_rd``. With the mesh link ready and
nothing ahead of it, the decision is at the mesh port in cycle 4: the response of a read that
needs no snoop at ``msh_rsp``, or the first snoop at ``msh_snp``. This is within the required 5
cycles. The victim of a miss without snoops is at ``msh_vic`` in cycle 4, and the tag-word
write of a hit, or the marker write after an uncorrectable word, at ``ch_cmd`` in cycle 4.

Exception: a first snoop waits for the snoops of earlier decisions that ``msh_snp`` still owes,
because the port sends one snoop a cycle and keeps the decisions in the order of their tag words
(`Victims and snoops`_). With ``msh_snp_ready`` high from cycle 4 on, it is at ``msh_snp`` in
cycle 4 + n, where n counts the snoops of earlier decisions that are at ``msh_snp`` in cycle 4
or later. With n bounded as given there, the first snoop is at ``msh_snp`` by cycle
4 + 8 x (TRACKER_DEPTH - 1), which is cycle 236 at TRACKER_DEPTH 30.

Exception: a tag word that a retry replaces (`Read retry`_) decides nothing, so the 5-cycle bound
is counted from the tag word that decides, the second one. Counted from the first tag word, the
decision of a retried request comes after the second read's round trip. With the read slot free,
the retry read is at ``ch_cmd`` in cycle 4 (C0 in cycle 1, the arbiter's grant in cycle 2, the
candidate register in cycle 3), its tag word at ``ch_rd`` in cycle 28 and the decision at the
mesh port in cycle 32. The block can't tell a link error from
a stored one without reading again, and deciding on the first read would overwrite a good
directory record with the marker.

A retry holds its entry for one more read round trip and takes one more read slot. In a stream
of hits at one line a cycle, the request allocated in the cycle of the retry read can't read at
once, and from then on each request reads through the read arbiter, two cycles after its
allocation, because a request reads at once only when no older entry waits to read. Each entry
is then held 32 cycles, and the 30 entries carry 30/32 = 0.94 lines a cycle until no request
takes an entry for two consecutive cycles. This misses the rate of one line a cycle that a
stream of hits needs, and it is listed as a miss (``signoff/pending``, ``stream_rate``).

An entry is held from the request until its snoops are answered, its victim and its response
have been accepted on ``msh_vic`` and ``msh_rsp``, and a pass has taken its tag-word write, which
leaves the block one cycle later. A hit needing no snoop, with ``msh_rsp`` ready, lets an entry be taken again
every 30 cycles at a 24-cycle read latency, so TRACKER_DEPTH entries sustain
min(1, TRACKER_DEPTH / 30) lines a cycle. The block has 30 entries, so a stream of hits runs at
one line a cycle. A miss also holds its entry through the DDR5 fill. With F cycles from the transfer of
RSP_FILL to the transfer of WB_FILL, a stream of misses sustains min(1, TRACKER_DEPTH / (32 + F))
lines a cycle. Writebacks alone run at 0.5 a cycle.

Ordering and races
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one line, in consecutive cycles or later
     - both are served in the order accepted; the second waits until the first's entry is free and then reads HBM, so it sees the tag word written by the first
   * - two requests to different lines of one set
     - as above: the second waits for the first, then reads the set again
   * - a request to a line whose victim has not yet been accepted on ``msh_vic``
     - it waits, because the victim's entry holds the set until the victim is accepted
   * - a WB racing a SNP_RECALL of the same line
     - if the WB has the older entry, it merges and the later read finds the line invalid with no snoop; otherwise the owner answers the recall with WB_RECALL and the WB's data is dropped as stale
   * - a response and a snoop of a later request to the same set
     - the snoop leaves only after ``msh_rsp`` has accepted the response, because the later request waits for the earlier entry, which is held until then
   * - a snoop answer racing a new request to the same set
     - the answer enters on ``msh_wb`` without waiting; the request waits for the entry to free
   * - two snoop answers for one entry in consecutive cycles
     - each updates the entry's directory state in one cycle, and the second sees the first's update
   * - tracker full
     - ``msh_req`` takes up to two requests into its intake queue, then ``msh_req_ready`` is low until an entry frees; ``msh_wb`` is not affected
   * - ``msh_rsp``, ``msh_vic`` or ``msh_snp`` stalled
     - the affected entries wait with their data in the buffers; nothing is lost, and decoding stops only when the tracker is full
   * - return buffer bank conflict
     - none: the line of entry e goes to address e of the pair that is not being read in that cycle
   * - request and scrub to one set
     - in the order they took their entries; a scrub behind an uncorrectable read writes after that read's marker
   * - WB_DATA before or after the tag word returns
     - either order gives the same result
   * - a later request to the set of an entry whose first read was uncorrectable
     - it waits behind that entry as behind any earlier entry of the set, and reads the set only after the entry is released, so it finds the word as the second read left it: the marker after an uncorrectable or a marker read, otherwise the entry's tag-word write, or the word as it was where the entry wrote none (a stale WB)
   * - a request to another set while an entry waits for its second read
     - served as usual; the retry read takes one read slot like any read
   * - a scrub of a set while an entry of the set waits for its second read
     - the scrub waits behind that entry as behind any earlier entry of the set, so it writes after every write that the second read's outcome makes (the marker, the tag-word write, or a miss's line write after WB_FILL)
   * - ``rst_mem_n`` while an entry waits for its second read
     - the reset clears the entry and its retry, and the channel controller drops the outstanding read with its link state, so nothing is written to the set and no response is sent; the set stays as HBM holds it, and a request after the reset starts with a first read

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_mem_n``
     - 64 ``clk_mem`` cycles
     - clears the tracker, the buffers' state, all credit counters, the response, victim and snoop queues and UE, UE_MORE, CE, UE_SET, CE_COUNT, RETRY_COUNT and SCRUB_BUSY. CHANNEL keeps its value. At assertion ``msh_req_ready``, ``msh_wb_ready``, ``ch_rd_credit`` and every valid output fall at once (asynchronously). ``ch_rd`` beats are ignored. The ring keeps working, STATUS.MEM_RESET is 1, and ring accesses are refused as the register ring specification states under Refusal.
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
     - clears the ring node, SCRUB_SET, REFUSED and the ring side's mirror of the status. The clk_mem side keeps serving traffic, and CHANNEL keeps its value. The node follows the header and data framing of ``ring_in`` through the reset, so the data word of a transaction already under way upstream is never taken as a header, and it is dropped when its header was dropped.
   * - both
     - the longer of the two
     - both of the above

The channel controller and the mesh stop reset their link state with ``rst_mem_n``, so both ends
restart credit counts together and no transfer is open across a reset. Because the tracker is
cleared, ``rst_mem_n`` alone must only be used when the mesh stop has also dropped every snoop
answer, WB_DATA and WB_FILL still on its way to the block, and when the sockets' copies of this
channel's lines are discarded too: otherwise the tag words in HBM no longer describe the
sockets' copies. The channel controller must still perform every command that left the block
before the reset, and the mesh stop must still write to DDR5 every victim that it accepted.

Data that HBM or DDR5 holds is kept through ``rst_mem_n``, and after the reset each line reads one
value until it is written. A miss keeps this wherever the reset falls, because HBM gives up a line
only once DDR5 has its data, and never marks a line present whose data is older than DDR5's:

- A line that HBM holds clean has the same data in DDR5, so the fill write can replace it at
  any time.
- A dirty victim stays valid and dirty in HBM until the fill write, which leaves only after
  ``msh_vic`` has accepted the victim.
- A victim with the owner's data is written to HBM, dirty, no later than it is first at
  ``msh_vic``, so HBM has that data before DDR5 can have it.

Data that was only in a socket or in the block's buffers when the reset fell (WB_DATA or
WB_RECALL data not yet written to HBM) is lost with the sockets' copies, and the line keeps the
value that HBM or DDR5 held.

CHANNEL is a register of the ``clk_mem`` domain without a reset. Software writes it once after
power-up, before the first request, and neither reset changes it.

First transfers after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge n is the n-th rising edge of the reset's own clock after its reset pin rises. Each reset
passes a two-flop synchronizer whose output rises after edge 2. The reset of a port ends after
the last edge at which the logic behind the port is held in reset, which is edge 2 for every port
except the credit inputs, whose capture registers are held through edge 3. The table gives, for
each port, that last edge and the first edge at which a transfer, a credit pulse or a ring word
counts, both after a reset alone and after both resets. No port takes a transfer before edge 3.

.. list-table::
   :header-rows: 1

   * - port
     - held in reset through edge
     - first edge that counts
     - before it
   * - ``ch_cmd_credit_rd``, ``ch_cmd_credit_wr``
     - 3 of ``clk_mem``
     - 4 of ``clk_mem``
     - pulses at edges 1 to 3 are not counted
   * - ``msh_req``, ``msh_wb``
     - 2 of ``clk_mem``
     - 4 of ``clk_mem``
     - the ready output rises after edge 3, so a transfer offered from edge 4 on is taken in its first cycle
   * - ``ch_rd``
     - 2 of ``clk_mem``
     - 3 of ``clk_mem``
     - beats at edges 1 and 2 are ignored; no beat is due before the first ``ch_rd_credit``, which is high no earlier than the cycle after edge 5
   * - ``msh_rsp``, ``msh_vic``, ``msh_snp``
     - 2 of ``clk_mem``
     - not applicable
     - the valid outputs stay low until the block has something to send, so the ready inputs have no effect
   * - ``ring_in``
     - 2 of ``clk_ring``
     - 3 of ``clk_ring``
     - words at edges 1 and 2 are dropped; the word at edge 3 is taken as a header unless the word at edge 2 was a header, in which case it is that header's data word and is dropped

``rst_mem_n`` is timed as a ``clk_mem`` input, so edge 1 is exact. ``rst_ring_n`` is asynchronous
to ``clk_ring``, and an edge that falls within the recovery time of its synchronizer may not
count. A ring master that does not time ``rst_ring_n`` to ``clk_ring`` therefore sends its first
word at edge 4 to be safe.

Register ring
-------------

The register ring, its registers and its crossings to ``clk_mem`` are specified in the
Register ring document.

Scan
----

In shift mode ``scan_mode`` is 1, ``scan_clk`` clocks both domains, and ``scan_en`` at 1 shifts the
16 chains from ``scan_in[k]`` to ``scan_out[k]``. Scan flops in ASAP7 have only an inverting output,
so a chain may invert its data. With ``scan_mode`` at 0, ``scan_out`` carries no meaning.
