Interface
=========

The unit has one clock (``clk``, SDC clock ``core_clk``) and one synchronous
active-low reset (``rst_n``). Every stream is a valid/ready stream, and a
transfer happens at a rising edge of ``clk`` at which both valid and ready are
high. A sender must hold valid and its data unchanged until the transfer, and
a receiver may raise or lower ready in any cycle. The unit keeps this rule on
its own outputs and relies on it at its inputs.

N is a root port number, 0 to 7. Directions are seen from the unit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``ingressN_valid``, ``ingressN_sop``, ``ingressN_eop``
     - in
     - 1 each
     - TLP beat from root port N, first and last beat flags
   * - ``ingressN_data``
     - in
     - 128
     - TLP beat
   * - ``ingressN_ready``
     - out
     - 1
     - the unit accepts a beat from root port N
   * - ``egressN_valid``, ``egressN_sop``, ``egressN_eop``
     - out
     - 1 each
     - queued peer write to root port N
   * - ``egressN_source``
     - out
     - 3
     - root port that sent the write, constant over the packet
   * - ``egressN_data``
     - out
     - 128
     - TLP beat
   * - ``egressN_ready``
     - in
     - 1
     - root port N accepts the beat
   * - ``ackN_valid``, ``ackN_source``
     - in
     - 1, 3
     - root port N's link accepted one write from root port ``ackN_source``
   * - ``hostN_valid``, ``hostN_sop``, ``hostN_eop``
     - out
     - 1 each
     - host-bound TLP of source N to the coherent fabric
   * - ``hostN_data``
     - out
     - 128
     - TLP beat
   * - ``hostN_ready``
     - in
     - 1
     - the fabric accepts the beat
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_ready``
     - in, in, out
     - 1, 32, 1
     - configuration request words
   * - ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_ready``
     - out, out, in
     - 1, 32, 1
     - configuration read responses
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     - scan shift enable and chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, low in the RTL until the chains are stitched

Packets
-------

A beat carries 128 bits. A TLP starts with a header beat (``sop`` high), which
holds the 3DW or 4DW header left-aligned, and its payload starts on the next
beat. The last beat has ``eop`` high, and a one-beat TLP has both flags on the
same beat. Header double words are placed as follows.

.. list-table::
   :header-rows: 1

   * - Bits of the header beat
     - Content
   * - [127:96]
     - DW0: Fmt [31:29], Type [28:24], TD [15], Length [9:0]
   * - [95:64]
     - DW1
   * - [63:32]
     - DW2: address [63:32] of a 4DW header, address [31:2] of a 3DW header
   * - [31:0]
     - DW3: address [31:2] of a 4DW header, unused in a 3DW header

A memory write has Fmt 010 (3DW) or 011 (4DW) and Type 00000. A 3DW address
has zeros in bits [63:32]. A Length of 0 means 1024 double words. A memory
write must have exactly 1 + ⌈(Length + TD) / 4⌉ beats. The largest TLP has 18
beats, which is a 256-byte write with a digest. Root ports send no payload
over 256 bytes. What the unit does with a memory write whose Length is over 64
and whose beat count meets the formula in at most 18 beats is not defined.

A TLP is dropped whole, and the sticky framing flag of its ingress port is
set, in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - What is dropped
   * - a beat with ``sop`` low while no TLP is in progress
     - that beat
   * - a beat with ``sop`` high while a TLP is in progress
     - the TLP in progress; the new beat starts a new TLP
   * - a TLP of more than 18 beats
     - every beat up to and including its ``eop``, or up to a beat with
       ``sop`` high, which starts a new TLP
   * - a memory write whose beat count differs from the formula
     - the whole write

A dropped TLP leaves no output and changes no counter. Every beat of a dropped
TLP is still accepted at the pins.

Routing
-------

Each port N has a downstream memory window, a base and an inclusive limit on
address bits [63:20], and an enable bit. A memory write from source S hits
window N when N is not S, port N is enabled, and base ≤ address[63:20] ≤ limit.
The lowest-numbered hit port is the destination. A memory write with no hit,
and every other TLP, goes to the host stream of its source. A write whose
address lies only in its source's own window therefore goes to host.

The destination is taken from the window and enable registers when the header
is decoded, a fixed number of cycles after the header beat is accepted. A
header accepted more than 8 cycles before a configuration write's last word is
accepted is decoded with the old value, and one accepted 8 or more cycles
after it with the new value. Between the two, either value can be used.

Every beat of a TLP leaves unchanged. A peer write leaves on
``egressD_*`` with ``egressD_source`` set to its source, and every other TLP
leaves on ``hostS_*`` of its source S.

Ordering
--------

The unit keeps, for each source S, one outstanding-write counter for each
peer destination and one for the host stream.

.. list-table::
   :header-rows: 1

   * - Counter
     - Incremented
     - Decremented
   * - peer D of source S
     - when a write of S to D is released
     - by each ``ackD_valid`` with ``ackD_source`` = S
   * - host of source S
     - when a TLP of S to host is released
     - when its ``eop`` beat transfers at the ``hostS_*`` pins

TLPs of one source are decided one at a time, in the order in which they
arrived. The oldest undecided TLP of source S to destination X is released
once every counter of S other than X's is zero. A write to peer X also waits
while the counter of X is 63. Acks that arrive in a cycle are applied before
the decision in that cycle. A release and an ack on the same counter in one
cycle leave a nonzero counter unchanged. On a zero counter the ack is dropped
and the release counts.

Seen at the pins, this gives the following rule, which the testbench checks:
when the first beat of a TLP of source S appears on destination X, every
earlier TLP of S to another destination Y has completed, meaning that its ack
has arrived from peer Y, or its ``eop`` has transferred at ``hostS_*``.
Acks carry no tag, so for a peer Y this means that the acks from Y for S
number at least the earlier writes of S to Y.

Order between different sources is free. Packets from several sources to one
peer are granted in packet round robin and never interleave. The search for
the next grant goes upwards in source number from the last source granted and
wraps from 7 to 0. A source's TLPs to one destination leave in their arrival
order.

An ack whose counter is zero is dropped and sets the sticky ack flag of the
port that sent it.

Latency and rate
----------------

From ``ackN_valid`` at the pins to the first beat of a held host-bound TLP at
its ``hostS_*`` pins takes at most 5 cycles, when the host stream is ready,
nothing else of that source is in flight, and the TLP was completely received
before the ack.

Each ingress port accepts one beat per cycle while its staging buffer has
room. A port that alternates 256-byte peer writes with 64-byte host writes,
with acks returned 40 cycles after each write's last egress beat, completes a
pair every 100 cycles or fewer.

Configuration
-------------

Requests arrive as 32-bit words on ``cfg_in_*``. A request starts with a
header word, and a write request has one data word after it. Read responses
leave on ``cfg_out_*`` as one word each, in request order. A read returns the
register as every earlier request left it, a clear by a write of 1 included,
and no later request changes a response that is still waiting. Writes have no
response.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [31]
     - 1 for a write, 0 for a read
   * - [30:8]
     - ignored
   * - [7:0]
     - register address

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Access
   * - 8N + 0
     - ``WINDOW_BASE_LO`` of port N
     - [31:0] = base address [51:20]
     - 0xFFFFFFFF
     - read, write
   * - 8N + 1
     - ``WINDOW_BASE_HI`` of port N
     - [11:0] = base address [63:52]
     - 0xFFF
     - read, write
   * - 8N + 2
     - ``WINDOW_LIMIT_LO`` of port N
     - [31:0] = limit address [51:20]
     - 0
     - read, write
   * - 8N + 3
     - ``WINDOW_LIMIT_HI`` of port N
     - [11:0] = limit address [63:52]
     - 0
     - read, write
   * - 8N + 4
     - ``PORT_CONTROL`` of port N
     - [0] = enable
     - 1
     - read, write
   * - 0x40
     - ``FRAMING_ERROR``
     - [7:0] = sticky flag of each ingress port
     - 0
     - read, write 1 to clear
   * - 0x41
     - ``ACK_ERROR``
     - [7:0] = sticky flag of each acking port
     - 0
     - read, write 1 to clear

Unused bits and unmapped addresses read as zero, and writes to them are
ignored. After reset every window is empty (base above limit) and every port
is enabled, so all traffic goes to host.

A framing flag is set at the second edge after the edge that accepts the beat
at which the drop is known. That beat is the stray beat, the new ``sop``, the
19th beat, or the ``eop`` of a memory write whose beat count is wrong. An ack
flag is set at the second edge after the edge that samples the dropped ack. A
write of 1 clears a flag at the second edge after its data word is accepted,
and a set and a clear at the same edge leave the flag set. A read sees every
such event accepted at least one edge before its header word.

A disabled port refuses ingress beats. From the fifth edge after the data word
of a ``PORT_CONTROL`` write is accepted, a disabled port takes no ``sop`` and
holds ``ingressN_ready`` low between packets, and an enabled port is ready
again. A TLP whose ``sop`` is accepted before that edge is accepted to its
``eop`` and forwarded. The port's destination queue still drains, its acks
still count, and its window is no longer hit.

Reset
-----

``rst_n`` must be held low for at least 16 cycles. It is asserted only
together with the root ports' links and the fabric interface, which drop their
pending acks and partial TLPs, so no ack for a write from before a reset
arrives after it.

The reset is registered at the pin and passes one more register stage, so the
logic sees it two cycles after the pins. With E and F the first rising edges
that sample ``rst_n`` low and high, every valid and ready output is low from
edge E+2 until edge F+2, and beats and acks sampled at edges E+3 to F+2 are
ignored. Every ``ingressN_ready`` and ``cfg_in_ready`` rises at edge F+2, so
the first transfer can happen at edge F+3. A reset discards everything the
unit holds, including TLPs and acks accepted just before it, and returns every
register to the value in the table above and every counter to zero.
