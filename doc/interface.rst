PPE interface specification
===========================

The PPE takes packet descriptors on its west edge, runs the loaded XDP program on each one as
microcode in four stage tiles, and returns one verdict per descriptor on its east edge. The host
loads the microcode, sets the control registers and reads and writes the hash maps through a
register port on the north edge. This document gives everything that can be seen at those ports,
and is the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.19 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - the descriptor is taken at this edge if ``desc_valid`` is high
   * - ``desc_header``
     - in
     - 512
     - ``clk``
     - first 64 bytes of the packet (byte 0 in bits 511:504)
   * - ``desc_len``
     - in
     - 16
     - ``clk``
     - packet length in bytes
   * - ``desc_handle``
     - in
     - 16
     - ``clk``
     - buffer handle, returned with the verdict
   * - ``vout_valid``
     - out
     - 1
     - ``clk``
     - a verdict is offered
   * - ``vout_ready``
     - in
     - 1
     - ``clk``
     - the verdict is taken at this edge if ``vout_valid`` is high
   * - ``vout_header``
     - out
     - 512
     - ``clk``
     - rewritten header window
   * - ``vout_len``, ``vout_handle``
     - out
     - 16 each
     - ``clk``
     - the descriptor's length and handle
   * - ``vout_action``
     - out
     - 4
     - ``clk``
     - XDP action: 0 aborted, 1 drop, 2 pass, 3 transmit, 4 redirect
   * - ``vout_queue``
     - out
     - 12
     - ``clk``
     - queue or redirect target
   * - ``csr_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``csr_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``csr_req``
     - in
     - 1
     - ``csr_clk``
     - access request (four-phase)
   * - ``csr_ack``
     - out
     - 1
     - ``csr_clk``
     - access done
   * - ``csr_we``
     - in
     - 1
     - ``csr_clk``
     - 1 for a write
   * - ``csr_addr``
     - in
     - 20
     - ``csr_clk``
     - byte address, bits 1:0 ignored
   * - ``csr_wdata``
     - in
     - 32
     - ``csr_clk``
     - write data
   * - ``csr_rdata``
     - out
     - 32
     - ``csr_clk``
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, in, out
     - 1, 9, 9
     - shift
     - scan; hold ``scan_en`` low in functional mode

A byte offset ``i`` of the header window means bits ``511-8i`` down to ``504-8i``. Multi-byte
fields are in network order, so a 2-byte field at offset 12 is ``{byte 12, byte 13}``.

Descriptors and verdicts
------------------------

Both streams are valid/ready. A transfer happens at a rising edge of ``clk`` where valid and
ready are both high. ``desc_valid`` and the descriptor fields must stay stable until taken, and
``vout_*`` stay stable while ``vout_valid`` is high and ``vout_ready`` is low. ``desc_ready``
may depend on nothing but internal state, and ``vout_valid`` does not wait for ``vout_ready``.

Every descriptor produces exactly one verdict. Verdicts of one flow leave in the order their
descriptors arrived. Two descriptors belong to one flow when their flow hashes (below) are equal.
The order between flows is free.

The verdict's fields are taken from the context when the program ends:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``vout_action``
     - ``R0[3:0]`` if ``R0`` is 0 to 4, else 0. Always 0 for an aborted packet.
   * - ``vout_queue``
     - ``R1[11:0]``, or 0 for an aborted packet
   * - ``vout_header``
     - the header window after all header stores, with the IPv4 header checksum rewritten
   * - ``vout_len``, ``vout_handle``
     - as received

With one pass and no contention, a verdict leaves at most 44 cycles after its descriptor is taken.
With ``vout_ready`` held high and a program of two passes, the block sustains one descriptor every
two cycles.

Header extraction
-----------------

Each descriptor is parsed as it enters:

#. The Ethernet type is at offset 12. If it is 0x8100 or 0x88A8 a VLAN tag follows and the type is
   read again 4 bytes later, for at most two tags. The L3 offset is 14 plus 4 per tag.
#. IPv4 is type 0x0800 with version 4 in the first byte and a header length (IHL) of at least 5.
   The L4 offset is L3 plus 4 times IHL, the protocol is at L3+9, the addresses at L3+12 and L3+16.
#. IPv6 is type 0x86DD with version 6. The L4 offset is L3+40, the protocol (next header) is at
   L3+6, and the addresses at L3+8 and L3+24. Extension headers are not parsed.
#. For TCP (6) and UDP (17) over IPv4 or IPv6 the ports are the two 16-bit words at L4 and L4+2, or
   0 where they lie beyond byte 63, and 0 for other protocols.
#. For a frame that is neither IPv4 nor IPv6, L4 equals L3 and the protocol is 0.

The flow hash is the XOR of 16-bit words. For IPv4 these are the two words of each address, the
two ports and the protocol byte as the word 0x00pp. For IPv6 they are the eight words of each
address, the ports and the protocol. For anything else they are the six words of bytes 0 to 11.

For IPv4 the extractor also computes ``D = ~(V + C)`` in one's-complement arithmetic, where ``C``
is the received checksum word at L3+10 and ``V`` is the sum of every other 16-bit word of the IPv4
header (IHL times 4 bytes from L3) that lies within the 64-byte window. ``D`` is the sum of the
header words that lie beyond the window, so the checksum stays right when the options extend past
byte 63.

At the verdict the checksum word is replaced by ``~(V' + D)``, where ``V'`` is the same sum over the
final header window (same L3 and IHL as at extraction). A header with a wrong checksum therefore
leaves with the same error, and a header that no store changed leaves unchanged, except that a
received checksum word of 0xFFFF (negative zero, which a correct sender never writes) may leave as
0x0000.

Context and program
-------------------

A context holds the header window and four 64-bit registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Value when the packet is taken
   * - ``R0``
     - 0
   * - ``R1``
     - ``desc_len``
   * - ``R2``
     - the flow hash
   * - ``R3``
     - parse result: bits 6:0 L3 offset, 14:8 L4 offset, 23:16 protocol, 24 IPv4, 25 IPv6,
       26 TCP, 27 UDP, 29:28 VLAN tag count
   * - condition flag
     - 0

A program is a set of microcode words at one address in each tile's 64-word memory. A pass runs the
word at the current address in tile 0, then tile 1, 2 and 3. A packet's first pass uses the address
in ``START_ADDR``. A word may set the next address or end the program (``next`` field). If no word of
a pass sets it, the next pass uses the same address again. The program is normally written so that
only tile 3's word sets ``next``. If several words of a pass set it, the last tile's wins.

Within one tile the word acts in this order, each step seeing the results of the ones before:

#. Header load: one field of 1, 2, 4 or 8 bytes at ``base + offset``, zero-extended. Bytes beyond
   63 read as 0. Base ``len`` loads ``desc_len`` and ignores the offset and size. With the load
   disabled the loaded field is 0. L3 and L4 are the offsets found at extraction. Writing ``R3``
   does not move them.
#. ALU operations: ``ALU_OPS`` operations in parallel (one in this design). Each reads the registers and the
   flag as they were before this step. If two write the same register, or two compare, the higher-numbered
   operation wins.
#. Header store: the low 1, 2, 4 or 8 bytes of a register at ``base + offset``, in network order.
   Bytes beyond 63 are dropped. Base ``len`` stores nothing.
#. Map operation on this tile's map, with the registers and flag after the ALU step.
#. Next pass.

Each step except the load and the next pass has a predicate on the flag: always, if flag set, if
flag clear, or never.

Microcode word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - load enable
   * - 2:1
     - load size: 0 one byte, 1 two, 2 four, 3 eight
   * - 4:3
     - load base: 0 absolute, 1 L3, 2 L4, 3 ``len``
   * - 10:5
     - load offset, 0 to 63
   * - 16+48i ... 63+48i
     - ALU operation i (i = 0 to 2; operations at or beyond ``ALU_OPS`` are ignored)
   * - 160
     - store enable
   * - 162:161
     - store size, coded as the load size
   * - 164:163
     - store base
   * - 170:165
     - store offset
   * - 172:171
     - store source register
   * - 174:173
     - store predicate
   * - 179:176
     - map opcode
   * - 181:180
     - map key register
   * - 183:182
     - map value register (value to write, or the atomic operand)
   * - 185:184
     - map destination register
   * - 187:186
     - map predicate
   * - 192
     - next: set the next address (or end)
   * - 193
     - next: the program ends after this pass (only with bit 192 set)
   * - 199:194
     - next address
   * - others
     - reserved, written as 0

An ALU operation, at bit offset 16+48i:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - opcode
   * - 5:4
     - destination register
   * - 7:6
     - source: 0 register, 1 loaded field, 2 immediate sign-extended, 3 immediate shifted left 32
   * - 9:8
     - source register
   * - 11:10
     - predicate: 0 always, 1 if flag set, 2 if flag clear, 3 never
   * - 47:16
     - 32-bit immediate

.. list-table::
   :header-rows: 1

   * - Opcode
     - Operation
   * - 0
     - none
   * - 1, 2
     - ``dst + src``, ``dst - src``
   * - 3, 4, 8
     - ``dst | src``, ``dst & src``, ``dst ^ src``
   * - 5, 6, 10
     - ``dst << src[5:0]``, logical ``>>``, arithmetic ``>>``
   * - 7
     - ``-dst``
   * - 9
     - ``src``
   * - 11
     - flag = ``dst == src``
   * - 12, 13
     - flag = ``dst > src``, ``dst >= src``, unsigned
   * - 14
     - flag = ``dst > src``, signed
   * - 15
     - flag = ``(dst & src) != 0``

Opcodes 11 to 15 write the flag and leave the registers alone.

Maps
----

Each tile has its own map of 512 entries, each a 64-bit key and a 64-bit value, in 128 buckets of
four ways. A key's bucket is the XOR of its nine 7-bit groups (bits 6:0, 13:7, up to 62:56) and bit
63 (into bucket bit 0). An insert takes the lowest-numbered free way of the bucket. All entries are
empty after a core reset.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Operation
     - Flag
     - Destination register
   * - 0
     - none
     - unchanged
     - unchanged
   * - 1 lookup
     - read the entry
     - 1 if found
     - the value, or 0
   * - 2 update
     - overwrite the value if found, else insert
     - 1 unless the bucket is full
     - unchanged
   * - 3 delete
     - remove the entry
     - 1 if found
     - unchanged
   * - 8 to 13
     - atomics, final revision only (below)
     - 1 if found
     - the old value, or 0

In the final revision the atomics act on the value of an existing entry, and do nothing when the
key is absent: 8 fetch-add, 9 fetch-and, 10 fetch-or, 11 fetch-xor, 12 exchange (value becomes the
operand), 13 compare-exchange (the value becomes the operand if it equals the destination register's
value before the operation). In the base revision opcodes 8 to 15 abort the packet and leave the map
alone. In the final revision opcodes 14 and 15 still abort in the same way. Opcodes 4 to 7 do
nothing.

Every map operation takes effect in slot order. Any two operations on one tile's map, from packets
or from the register port, give the results they would give if each ran alone in the order the
slots passed the tile, whatever their distance. Back-to-back operations on one entry or one bucket
issue every cycle.

In the final revision the same rule settles every meeting of an atomic with another operation,
in adjacent slots too. An atomic never inserts, so an atomic that finds nothing takes no way and
leaves its bucket as it was. The meetings that a program or the host can arrange give these
outcomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Operations on one tile's map, in slot order
     - Outcome
   * - An insert of a key, then an atomic on it
     - The atomic finds the entry, sets the flag and returns the inserted value.
   * - A delete of a key, then an atomic on it
     - The atomic finds nothing. Its flag and destination register are 0, and the map is unchanged.
   * - An atomic on an absent key, then an insert of it
     - The atomic finds nothing, as above. The insert takes the lowest free way, as if the atomic
       had not run.
   * - An atomic, then a delete or an update of its key
     - The delete or update acts on the entry as the atomic left it.
   * - An atomic beside an insert or a delete of another key in its bucket, in either order
     - Neither changes the other's result. The atomic's entry keeps its way and value, and an
       insert takes the lowest free way.
   * - A register-port command and packets' atomics on one entry
     - The command takes one slot between the rise of ``csr_req`` and the rise of ``csr_ack``.
       Which slot it takes, and so which packets pass the tile before it, is free. The results
       follow that one order. ``MAP_RESULT`` holds the value after every atomic ahead of the
       command. An atomic behind an update acts on the written value, an atomic behind a delete
       finds nothing, and a lookup changes nothing.

Program passes and verdict order
--------------------------------

A packet takes an in-flight entry when it is granted, and gives it up when it leaves the last tile
for the verdict unit. At most 48 packets are in flight. A packet that has not finished goes around
again. A finished packet goes around again as an idle pass, keeping its verdict, while an older
packet of its flow is still in flight or while no verdict space is free. Idle passes run no
microcode and do not count as passes. Descriptors are granted in the order they were taken, except
that a held descriptor waits for its flow while younger ones of other flows pass it.

``CONTROL.map_updates`` states that the loaded program updates maps. While it is set, a descriptor
whose flow has a packet in flight is held back (up to four are held) until that packet has left,
and is then granted ahead of newer descriptors. So a flow never has two packets in flight, and each
packet sees every map update of the packets before it in the flow. While it is clear, several packets
of a flow may be in flight together, and only their verdict order is kept.

A packet is aborted when it has made ``PASS_LIMIT`` passes without finishing, when a base-revision
tile meets an atomic opcode, or when any of its passes is granted while ``CONTROL.abort_all`` is
set. An aborted packet makes no further map operations or header stores and leaves with action 0 at
the end of that pass. Its ALU operations still run, and its flag is left as they set it. An atomic opcode aborts
in the base revision whatever its predicate, and the same word's header store is suppressed too. A packet that has already finished keeps its verdict whatever happens to these settings later.

Every packet leaves in bounded time while ``vout_ready`` is high one cycle in N for some finite N.
One verdict slot is kept for the oldest finished packet that was refused for lack of space.

Register port
-------------

An access is a four-phase handshake on ``csr_clk``. The host raises ``csr_req`` with ``csr_we``,
``csr_addr`` and ``csr_wdata`` stable; the block raises ``csr_ack`` when the access is done (with
``csr_rdata`` for a read); the host lowers ``csr_req``; the block lowers ``csr_ack``. The host
raises ``csr_req`` again only after ``csr_ack`` is low. Addresses not listed read as 0 and ignore
writes, and ``MAP_CMD`` and ``UCODE_CMD`` read as 0. Bits outside a register's listed fields read as
0 and are ignored when written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - R
     - 0x50504500 (base), 0x50504501 (final)
     - identification and revision
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 0 ``pause`` (no new packet is granted, held ones included), 1 ``abort_all``, 2 ``map_updates``
   * - 0x008
     - ``STATUS``
     - R
     - 0x00010000
     - 5:0 packets in flight, 10:8 descriptors held, 16 ``quiet`` (none in flight)
   * - 0x00C
     - ``PASS_LIMIT``
     - RW
     - 8
     - 7:0 largest number of passes (0 and 1 both allow one)
   * - 0x010
     - ``START_ADDR``
     - RW
     - 0
     - 5:0 first microcode address
   * - 0x014
     - ``VERDICTS``
     - R
     - 0
     - verdicts taken at ``vout``, wraps
   * - 0x018
     - ``ABORTS``
     - R
     - 0
     - verdicts taken with action 0 from aborted packets, wraps
   * - 0x100, 0x104
     - ``MAP_KEY_LO``, ``_HI``
     - RW
     - 0
     - key of the next map command
   * - 0x108, 0x10C
     - ``MAP_VALUE_LO``, ``_HI``
     - RW
     - 0
     - value of the next map command
   * - 0x110
     - ``MAP_CMD``
     - W
     -
     - 1:0 operation (1 lookup, 2 update, 3 delete, 0 nothing), 5:4 tile
   * - 0x114
     - ``MAP_STATUS``
     - R
     - 0
     - 1:0 result of the last command: 0 done, 1 not found, 2 bucket full
   * - 0x118, 0x11C
     - ``MAP_RESULT_LO``, ``_HI``
     - R
     - 0
     - value of the entry before the last command, or 0 if absent
   * - 0x200 to 0x21C
     - ``UCODE_DATA0`` to ``7``
     - RW
     - 0
     - a microcode word, ``UCODE_DATA0`` holding bits 31:0
   * - 0x220
     - ``UCODE_CMD``
     - W
     -
     - 5:0 address, 9:8 tile, 12 write (1) or read (0)

A write to ``MAP_CMD`` or ``UCODE_CMD`` is acknowledged only when the command is done, so the
result registers are valid as soon as ``csr_ack`` rises. A ``MAP_CMD`` write with operation 0 does
nothing and leaves ``MAP_STATUS`` and ``MAP_RESULT`` unchanged. A map command takes effect in slot order
with packets, as above. A microcode read copies the word into ``UCODE_DATA0`` to ``7``.

Microcode may be written only while ``CONTROL.pause`` is set and ``STATUS.quiet`` reads 1. A packet
that is in flight while its microcode is written may run either word.

A register-port access has the first claim on the core's slots, so it completes within about 60
``clk`` cycles plus the crossing, whatever the traffic.

Registers below 0x100 are kept in the core and cleared by ``rst_n``. Those at 0x100 and above are
kept on the register port's side and cleared by ``csr_rst_n``.

Resets
------

Both resets are asserted asynchronously and released through two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Effect on the other side
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every packet, verdict and map entry, the core registers, the core's half of the register port
     - ``csr_ack`` stays low from the assertion until the core is out of reset. An access in progress is carried out after the reset and acknowledged then.
   * - ``csr_rst_n``
     - 4 ``csr_clk`` cycles
     - the register port's side and its registers
     - Packets run on. A map or microcode command in progress may or may not take effect, and its result is lost.

While ``rst_n`` is low, ``desc_ready`` and ``vout_valid`` are low from the very edge at which it
falls. ``desc_ready`` rises within 8 ``clk`` cycles after ``rst_n`` rises. While either reset is
low ``csr_ack`` is low, and an access started in the first ``csr_clk`` cycle after a reset ends is
carried out normally.
