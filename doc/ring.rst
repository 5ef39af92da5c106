Register ring
=============

The register ring node of Lionfish-DCC sits in the ``clk_ring`` domain (100 MHz) on the west
edge. Words arrive on ``ring_in_valid`` and ``ring_in_data[15:0]`` and leave on
``ring_out_valid`` and ``ring_out_data[15:0]``. Each word passes through the node in exactly two
``clk_ring`` cycles, through an input port register and an output port register. The
configuration registers and a mirror of the error status are held in the node. The error
status itself and the scrub request live in ``clk_mem``, and they reach the node through two
toggle handshakes, one in each direction.

Word format
-----------

A transaction is a header word followed by its data word in the next cycle. A valid word is a
header unless the word in the cycle before it was a header, in which case it is that header's
data word. A cycle without a valid word ends the pair, so a header that is followed by a gap
has no data word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 15:14
     - op
     - 01 read, 10 write, 00 and 11 do nothing
   * - 13:12
     - status
     - 00 pending, 01 done, 10 refused, 11 passes unchanged
   * - 11:7
     - hop count
     - number of nodes still to pass
   * - 6:0
     - address
     - register address in the target node

A header is live when its op is read or write and its status is pending. The node treats each
header as follows.

.. list-table::
   :header-rows: 1

   * - header
     - what leaves the node
   * - not live
     - the header and its data word, unchanged
   * - live, hop count not zero
     - the header with the hop count less one, and its data word unchanged
   * - live, hop count zero, no data word
     - the header unchanged, and nothing is executed
   * - live, hop count zero, with a data word
     - the header with status done or refused, after the access is executed

A read that is done replaces the data word with the register's value. A write that is done
takes the data word into the register, and the data word leaves unchanged. A refused access
changes nothing, and its data word leaves unchanged. Note that the decision looks at the data
word while it is still on ``ring_in_data``, because the header leaves before its data word is
registered. The 5 ns input budget of the ring ports leaves 5 ns for that logic.

Registers
---------

Unused register bits read 0. Addresses that are not listed read 0, ignore writes, and answer
done.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - read only
     - 0x4C46
     - block identifier
   * - 0x01
     - CHANNEL
     - read, write
     - none
     - bits 5:0, the channel number, which is the low six bits of every line address this block serves; software writes it once after power-up, and neither reset changes it
   * - 0x02
     - STATUS
     - read only
     - 0x0020
     - see the next table
   * - 0x03
     - UE_SET_LO
     - read only
     - 0
     - set index bits 15:0 of the first poisoned read
   * - 0x04
     - UE_SET_HI
     - read only
     - 0
     - bits 7:0, set index bits 23:16 of the first poisoned read
   * - 0x05
     - CE_COUNT
     - read only
     - 0
     - number of corrected tag words, saturating at 0xFFFF
   * - 0x06
     - SCRUB_SET_LO
     - read, write
     - 0
     - set index bits 15:0 for SCRUB
   * - 0x07
     - SCRUB_SET_HI
     - read, write
     - 0
     - bits 7:0, set index bits 23:16 for SCRUB
   * - 0x08
     - COMMAND
     - write only, reads 0
     - 0
     - bit 0 SCRUB, bit 1 CLEAR, bit 2 CLEAR_REFUSED
   * - 0x09
     - RETRY_COUNT
     - read only
     - 0
     - bits 7:0, the number of uncorrectable first reads that were read again (interface specification, Read retry), saturating at 0xFF

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - name
     - set by
     - cleared by
   * - 0
     - UE
     - a poisoned read
     - CLEAR, ``rst_mem_n``
   * - 1
     - UE_MORE
     - a poisoned read at another set than UE_SET while UE is 1
     - CLEAR, ``rst_mem_n``
   * - 2
     - CE
     - a corrected tag word
     - CLEAR, ``rst_mem_n``
   * - 3
     - SCRUB_BUSY
     - an accepted SCRUB
     - the scrub write leaving the block (``mem_scrub_done``), ``rst_mem_n``
   * - 4
     - REFUSED
     - a refused ring access
     - CLEAR_REFUSED, ``rst_ring_n``
   * - 5
     - MEM_RESET
     - either reset
     - the first status snapshot from ``clk_mem`` after both resets have ended

Poisoned reads are defined in the interface specification under Uncorrectable tag words. A
poisoned set is reported at each of its reads until its scrub. While MEM_RESET is 1, bits 3:0
of STATUS read 0. UE_SET keeps the first poisoned set until a later poisoned read finds UE at 0,
so CLEAR does not change it. A CLEAR in the same ``clk_mem`` cycle as an error report clears first and then records the report. Setting
COMMAND bits 0 and 1 together scrubs and clears in one transfer.

RETRY_COUNT is cleared by CLEAR and by ``rst_mem_n``. It counts each ``mem_retry_valid`` pulse,
and a CLEAR taken in the cycle of a pulse leaves it at 1, as CE_COUNT does. It travels in the
same status snapshot as CE_COUNT, so the bound below for an error report holds for it too. Unlike UE_SET_LO, UE_SET_HI and CE_COUNT, a read of
RETRY_COUNT is never refused, and while MEM_RESET is 1 it reads 0. Release 1.2 has no
RETRY_COUNT, and address 0x09 reads 0 there.

Crossings
---------

A command crosses from ``clk_ring`` to ``clk_mem`` as 32 bits, {SCRUB, CLEAR,
SCRUB_SET[23:0], CHANNEL[5:0]}, held in ``clk_ring`` registers together with a toggle. A
transfer is opened by every accepted write of CHANNEL, by every accepted write of COMMAND with
SCRUB or CLEAR set, and once after both sides have left reset (the automatic transfer, with
SCRUB and CLEAR at 0). When the ``clk_mem`` side sees the synchronized toggle change, it takes
the held bits in one ``clk_mem`` cycle. It drives CHANNEL on ``mem_channel``, clears UE,
UE_MORE, CE and CE_COUNT for CLEAR, and raises ``mem_scrub_valid`` with ``mem_scrub_set`` for
SCRUB.

The status crosses from ``clk_mem`` to ``clk_ring`` as 53 bits, {RETRY_COUNT[7:0], command
toggle last taken, UE, UE_MORE, CE, SCRUB_BUSY, UE_SET[23:0], CE_COUNT[15:0]}, also held with a
toggle (45 bits without RETRY_COUNT in release 1.2). The
``clk_mem`` side sends a new snapshot as soon as the previous one is acknowledged through a
synchronizer, so the mirror is refreshed all the time. Reads of STATUS bits 3:0, UE_SET_LO,
UE_SET_HI, CE_COUNT and RETRY_COUNT return the mirror.

The command toggle returns to the node inside the status snapshot, and a command transfer
closes when a snapshot arrives that carries its toggle. The ``clk_mem`` side takes a command
and updates its status in the same cycle, so a snapshot that closes a transfer already shows
the command's effect. From an accepted SCRUB until its transfer has closed, SCRUB_BUSY reads 1
from the node's own record. The bounds below hold with ``clk_mem`` at 800 MHz and ``clk_ring``
at 100 MHz.

.. list-table::
   :header-rows: 1

   * - event
     - bound
     - measured in the unit testbench
   * - command transfer open, from the data word of the write
     - at most 10 ``clk_ring`` cycles
     - 8 cycles, including one access
   * - a ``clk_mem`` error report reaching STATUS, UE_SET and CE_COUNT
     - at most 10 ``clk_ring`` cycles
     - 8 cycles, including one access
   * - CHANNEL and COMMAND writes accepted again after a reset
     - at most 20 ``clk_ring`` cycles after the later reset pin rises
     - 17 cycles, where a reset cuts a header from its data word

Refusal
-------

A refused access leaves with status refused and sets REFUSED, which the next access reads.
Nothing else changes, and the
data word passes unchanged. A COMMAND write that is refused does not apply its CLEAR_REFUSED
bit either. Software retries a refused access.

.. list-table::
   :header-rows: 1

   * - access
     - refused while
   * - write of CHANNEL, write of COMMAND with SCRUB or CLEAR
     - a command transfer is open, the automatic transfer has not yet closed, or MEM_RESET is 1
   * - write of COMMAND with SCRUB
     - also while SCRUB_BUSY reads 1
   * - read of UE_SET_LO, UE_SET_HI or CE_COUNT
     - MEM_RESET is 1
   * - every other access, including reads of STATUS and RETRY_COUNT and a COMMAND write of CLEAR_REFUSED alone
     - never

Because a second command is refused while one is open, commands reach ``clk_mem`` in the order
in which they were accepted, and ``mem_channel`` only takes values that were accepted on the
ring. CHANNEL and ``mem_channel`` have no reset, so before the first CHANNEL write after
power-up their value is undefined, and neither reset changes it. Only one scrub is outstanding
at a time. SCRUB_SET can be written while a transfer is open, and the next SCRUB uses the new
value.

``clk_mem`` ports
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``mem_channel[5:0]``
     - out
     - CHANNEL as applied in ``clk_mem``
   * - ``mem_scrub_valid``, ``mem_scrub_set[23:0]``
     - out
     - a scrub request, held until ``mem_scrub_taken``
   * - ``mem_scrub_taken``
     - in
     - one-cycle pulse, the core took the scrub request
   * - ``mem_scrub_done``
     - in
     - one-cycle pulse, the scrub write left the block, which clears SCRUB_BUSY
   * - ``mem_ue_valid``, ``mem_ue_set[23:0]``
     - in
     - one-cycle pulse for each poisoned read, with its set
   * - ``mem_ce_valid``
     - in
     - one-cycle pulse for each corrected tag word
   * - ``mem_retry_valid``
     - in
     - one-cycle pulse for each uncorrectable first read that is read again

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
   * - ``rst_ring_n``
     - the ring pipeline, SCRUB_SET, REFUSED and the mirror
   * - ``rst_mem_n``
     - UE, UE_MORE, CE, UE_SET, CE_COUNT, RETRY_COUNT, SCRUB_BUSY and ``mem_scrub_valid``

Both ends of each crossing are held in reset while either reset pin is asserted. Each side sees
both resets through copies that change only on edges of its own clock. A copy is asserted on the
first edge after its pin falls, or on the second when the pin falls within the setup time of the
first, and released on the second edge after its pin rises. Every register that a take or a send
loads therefore sees one decision per edge, and a reset never lands inside a take. While in reset,
each receiver follows the synchronized toggle, so a release never looks like a transfer. The held
words have no reset, so a reset never changes them while the other side may be taking them. Held
bits are taken only on a synchronized toggle change.

After ``rst_ring_n`` alone, SCRUB_SET and REFUSED read 0, and MEM_RESET reads 1 until the first
snapshot arrives. CHANNEL keeps its value in both domains, so the automatic transfer gives the
``clk_mem`` side the value it already has. A ring reset therefore never changes the addresses of
snoops and victims under live traffic.
The ``clk_mem`` status is kept. A command whose transfer was open when the reset began has
either been taken once or is dropped, and its answer on the ring can be lost with the rest of
the pipeline.

After ``rst_mem_n`` alone, the ``clk_mem`` status is 0 and ``mem_channel`` keeps its value, which
the automatic transfer sends again. A scrub request is dropped. The node's registers are kept, and
MEM_RESET reads 1 in every answer from the fourth ``clk_ring`` edge after the pin falls until the
first snapshot after the reset. A command accepted just before the reset reached the node can be
lost, and CHANNEL is sent again by the automatic transfer.

``ring_out_valid`` falls as soon as ``rst_ring_n`` is asserted, so no word leaves the node after
that. The rest of the node is reset from the copy described above, an edge later. A write whose
header arrived before the pin fell can therefore still be carried out by its data word at the
first edge after the fall, and its answer is lost. A header at that edge or later is dropped (at
the second edge or later when the fall is within the setup time of the first). The pin passes a
two-flop reset synchronizer, so the node stays in reset up to and including the second
``clk_ring`` edge after ``rst_ring_n`` rises, and the ring reset ends there. Words at those two
edges are dropped as well.

The upstream nodes may keep forwarding while this node alone is reset, so the first word after
the reset can be the data word of a transaction already under way. The node therefore follows
the framing of ``ring_in`` (a valid word is a data word when the word before it was a header) at
every edge, during its own reset too, in flip-flops that no reset clears. A data word after
the reset is never taken as a header. A data word whose header the node did not forward is
dropped as well, so the next node does not take it as a header either. The word at the third
edge is the first that the node takes. When it is a header, an access that starts there is
served. A ring master that does not time ``rst_ring_n`` to ``clk_ring`` starts at the fourth
edge, because an edge within the synchronizer's recovery time may not count.

The framing flip-flops hold no meaning at power-up or after scan shift. They follow ``ring_in``
again from the first edge at which ``ring_in_valid`` is low, so after power-up or scan shift the
ring master must leave ``ring_in_valid`` low for at least one ``clk_ring`` edge before its first
word. Upstream nodes that are in reset do so anyway.

Error reports on ``mem_ue_valid`` and ``mem_ce_valid`` are ignored while ``rst_mem_n`` is
asserted, and a report in the first ``clk_mem`` cycle after the release is recorded.

The minimum lengths that the logic needs are shown below, against those the specification
requires. The clock periods are T\ :sub:`ring` and T\ :sub:`mem`. A reset pin must last until the
toggles that it clears have passed the other side's synchronizer and been followed there. Its
copy in the other clock stays asserted for at least one cycle of that clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - reset pin
     - the logic needs
     - at 800 and 100 MHz
     - the specification requires
   * - ``rst_ring_n``
     - 3 T\ :sub:`ring` to clear the ``clk_ring`` toggle, plus 3 T\ :sub:`mem` to pass the ``clk_mem`` synchronizer and be followed
     - 4 ``clk_ring`` cycles
     - 8 ``clk_ring`` cycles
   * - ``rst_mem_n``
     - 3 T\ :sub:`ring` to clear the ``clk_ring`` toggle, plus 3 T\ :sub:`mem` to pass the ``clk_mem`` synchronizer and be followed
     - 27 ``clk_mem`` cycles
     - 64 ``clk_mem`` cycles

Clock-domain crossings
----------------------

Every signal that crosses between ``clk_ring`` and ``clk_mem`` belongs to one of the schemes
below. The instances are inside ``lf_ring``.

.. list-table::
   :header-rows: 1

   * - signal
     - scheme
     - receiving clock
   * - ``u_node.command_toggle`` into ``u_command_sync``
     - two-flop synchronizer
     - ``clk_mem``
   * - ``u_node.command_data``
     - held data, taken when ``u_command_sync`` shows a change
     - ``clk_mem``
   * - ``u_status.status_toggle`` into ``u_status_sync``
     - two-flop synchronizer
     - ``clk_ring``
   * - ``u_status.status_data``
     - held data, taken when ``u_status_sync`` shows a change
     - ``clk_ring``
   * - ``u_node.status_ack`` into ``u_status_ack_sync``
     - two-flop synchronizer
     - ``clk_mem``
   * - reset pin of ``clk_mem`` into ``u_mem_reset_sync``
     - reset synchronizer
     - ``clk_ring``
   * - reset pin of ``clk_ring`` into ``u_ring_reset_sync``
     - reset synchronizer
     - ``clk_mem``

The synchronizer flops are named ``stage_first`` and ``stage_last`` in ``lf_sync`` and
``lf_reset_sync``, and ``stage_first_sync`` and ``stage_last_sync`` for the copy of
``lf_reset_sync`` that is asserted on an edge. They are not scan flops, and neither is
``ring_out_valid``, which is cleared asynchronously by ``rst_ring_n``.

Unit testbenches
----------------

Run ``make -C tests/unit`` to build and run both testbenches with Verilator. Each prints its
progress and ends with a count of passed and failed checks.

.. list-table::
   :header-rows: 1

   * - testbench
     - what it checks
   * - ``lf_secded_tb``
     - the 56 payload columns against the table built from bit triples, 2,000 clean words, every single-bit error over 64 words, and all 2,016 double-bit errors over 6 words
   * - ``lf_ring_tb``
     - every register, refusal, scrub, error status and CE_COUNT saturation, framing and forwarding among traffic for other nodes, the bounds above, and resets of ``clk_ring``, ``clk_mem`` and both at their specified length in each of 112 ``clk_mem`` cycles of a transfer, for a CHANNEL write, a CLEAR, a SCRUB and no command, from a random start state, with an access in the first cycle after each reset, and that the resets and the take and send enables of each side change only on an edge of its own clock
