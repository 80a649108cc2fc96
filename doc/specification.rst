Specification
=============

``p2pr`` orders peer-to-peer posted writes for one PCIe root complex of eight
root ports. Each root port streams its upstream TLPs into the unit. A memory
write whose address falls in another port's downstream memory window is queued
for that port and leaves on its egress stream. Every other TLP leaves in order
on the source's own host stream to the coherent fabric, which counts a write
as accepted at its last beat. A TLP is released only when its source has no
write outstanding to any other destination, so producer-consumer order holds
across peers and host memory.

The block is one flat hardened level in ASAP7. It runs at 800 MHz at the SS
corner (0.63 V, 100 C), holds eight fakeram7_64x256 SRAMs, and is closed
first on the stock kit and then on the updated kit by an ECO on the closed
database. The ports, packets, registers, ordering rule and reset seen at the
pins are specified in the Interface document. The internal unit boundaries
are in the Microarchitecture document, and the die, pins and power grid in
the Floorplan document.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock ``core_clk``
     - 1.25 ns at SS, 0.63 V, 100 C
   * - scan shift clock
     - 10 ns
   * - clock uncertainty
     - setup 40 ps, hold 10 ps
   * - on-chip variation
     - 5% on cells and nets, 10% on the SRAM (typical view only)
   * - clock insertion delay and skew
     - at most 350 ps and 80 ps at every corner, SRAM clock pins included
   * - ingress and egress delay
     - 500 ps
   * - flush ack delay
     - 625 ps
   * - host stream delay
     - 650 ps
   * - configuration and reset delay
     - 450 ps
   * - SLVT share
     - at most 35% of instances
   * - outline
     - 1.6:1 rectangle at 50% starting utilization, fixed at RTL freeze
   * - signal layers
     - M1 to M7, with M8 and M9 for power only
   * - static IR drop
     - at most 3% per rail, each SRAM counted at 6 mW
   * - peer and host write pair
     - at most 100 cycles with acks 40 cycles after egress
   * - flush ack to released host beat
     - at most 5 cycles without contention

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Function
   * - ``ingress_port``
     - 8
     - boundary registers, header capture, framing and length checks,
       staging writes, address lookup
   * - ``window_decoder``
     - 8
     - fourteen 44-bit compares with the source's own window masked,
       lowest port wins, pipelined, at the die centre
   * - ``staging_buffer``
     - 8
     - 18 × ``STAGE_DEPTH`` + 6 beat rows, one clock gate per row,
       store-and-forward, descriptors, head-beat register
   * - ``order_scoreboard``
     - 1
     - ack registers, outstanding counters, release decisions
   * - ``dest_arbiter``
     - 8
     - packet round robin without skipping, registered 8:1 beat multiplexer
   * - ``dest_queue``
     - 8
     - beat pairing across packets, ``queue_ram``, beat credits,
       16-entry descriptor FIFO, egress buffer
   * - ``host_port``
     - 8
     - in-order host stream, one stage across the die, output buffer at the
       east edge
   * - ``config_regs``
     - 1
     - request parser, window and enable registers, error flags, read
       responses
   * - ``queue_ram``
     - 8
     - wrapper of fakeram7_64x256
   * - ``clock_gate``
     - per enable
     - wrapper of the kit's integrated clock gate, test enable on ``scan_en``

Packet size
-----------

A TLP carries at most 256 bytes of payload. With its header beat and a
one-double-word digest, a 256-byte memory write takes
1 + ⌈(64 + 1) / 4⌉ = 18 beats, so 18 beats is the largest TLP, and beat
counts are 5 bits wide. Staging rows, queue credits and the framing check all
use 18.

Ordering
--------

The scoreboard holds, for each of the eight sources, a 6-bit counter for each
of the eight peers and one for host. A peer counter is incremented in the
cycle in which the source's write to that peer is released, and not at its
grant. A later TLP of the source can therefore never be decided before the
earlier write is counted, even while the destination's arbiter holds that
write back. A peer counter is decremented by each ack of that port carrying
that source. The host counter is incremented at the release of a host-bound
TLP and decremented at the transfer of its ``eop`` beat at the host pins.

A head TLP to destination X is released when every other counter of its
source is zero. The counter of X itself does not hold it back, since one
destination keeps its own order. A peer write also waits while the counter of
its destination is at 63, which bounds the counter when a link withholds
acks. The decision reads the counters with the current cycle's acks and host
completions applied, so the update and the decision take one cycle together.
A source has one TLP under decision at a time, in arrival order, and its next
TLP can be decided in the cycle after a release.

The host counter has no wait of its own. It counts host-bound TLPs that are
released and whose ``eop`` has not yet transferred at the host pins, and
those lie in the staging buffer (at most 16 complete TLPs) or in the host
port (at most 4 beats), so it cannot pass 20. The scoreboard asserts that it
never reaches 63.

All released TLPs of a source that are not yet read out have the same
destination, because a TLP to a different destination is not released while
they are outstanding. The source's single head bus therefore serves one
destination at a time, and no two arbiters can grant the same source at once.

The arbiter's pointer picks the next requesting source and waits for its
queue space. It never skips a source whose packet does not fit, because a
stream of smaller packets could otherwise hold an 18-beat write off without
bound. The destination queue drains on its own, so the wait cannot deadlock
with the ordering rule.

The ordering protocol and the scoreboard pipeline are model-checked as
described in the Ordering model document.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - From a flush ack to the released host beat
   * - 0
     - ``ackN_valid`` at the pins
   * - 1
     - ack register beside the port's pins, counters and decision at the
       centre
   * - 2
     - release register, head-beat register onto the head bus
   * - 3
     - head bus register in the source's slice, one stage across the die
   * - 4
     - host output register at the east edge, first beat valid at the pins

The limit is 5 cycles, so one stage is spare for the ack fan-in should timing
need it.

A peer write's first egress beat leaves about 12 cycles after its last
ingress beat: staging 1, decision 1, request and grant 2, head bus and
crossbar 2, pairing and SRAM write 3, SRAM read and egress 3. The window
decode overlaps the payload beats. Each staging buffer has six rows beyond its
whole-TLP capacity, which cover the release and grant of the next TLP while
the current one is read out, so one source sends back-to-back TLPs at one beat
per cycle at every ``STAGE_DEPTH``.

Pair rate
---------

With acks returned 40 cycles after a write's last egress beat, a port
alternating 17-beat peer writes with 5-beat host writes closes its loop as
follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ack at the pins to release of the held host write
     - 2
   * - release to the host write's ``eop`` transfer (5 beats)
     - 6
   * - host completion to the counter and the next release
     - 2
   * - release to the peer write's last egress beat (17 beats)
     - about 30
   * - last egress beat to its ack at the pins
     - 40
   * - total
     - about 80

The limit is 100 cycles. The sum does not depend on ``STAGE_DEPTH``, since
the staging buffer counts its space in beats and at depth 1 the next peer
write fills the rows beside a held host write.

Memories
--------

Each destination queue owns one fakeram7_64x256, which has 64 words of 256
bits in 33.25 × 46.8 µm, one port, every signal pin on one 46.8 µm edge on M4,
and no write mask. The queue writes it on even cycles and reads it on odd
cycles of a free-running phase. It is a ring of 128 beat slots with two beats
to a word, packed across packet boundaries, so every full word holds two
beats and the queue sustains one beat per cycle each way even for odd-length
packets. A lone beat in the pairing register when the input idles is written
as a half-valid word so that the egress can send it, and the word is written
again once its partner arrives.

Because the SRAM has no write mask, the rewrite of a half-valid word would
destroy the beat in its second slot if that slot already held an unread beat.
This happens only when the ring is exactly full and the read position is odd.
The queue therefore returns the space of a word's first slot only once both
halves of the word have been read. The queue holds seven 17-beat packets, and
the arbiter counts free space in beats.

The kit gives typical timing alone and no simulation model. SRAM paths carry a
10% derate, their figures are estimates, and the project keeps its own
simulation model of the SRAM.

Sizing
------

``STAGE_DEPTH`` is the number of 18-beat TLPs each staging buffer holds, 1 to
4. Each step adds 18 rows of 128 bits in each of the eight staging buffers,
about 18,400 flops with their read multiplexers. The first synthesis counted
165,311 instances at depth 1 and 200,532 at depth 2, with 44,622 and 63,254
flops, so depth 1, the value nearest the planned 50,000 instances, is set.

The design's size is the measured one, not the planned one: about 141,000
cells besides buffers and ties at depth 1 with the light mapping (141,223 in
run 015), plus the eight SRAMs. The flops set the count. Each port's 24
staging rows of 128 bits and the two-entry output buffers of the queues and
the host streams hold most of the 44,622 flops, and their read and load
multiplexers most of the logic. Function is neither padded nor cut to move
the count toward 50,000. The locked cell count stays at 100,000, and the
synthesized netlist must stay within sign-off's allowance of 1.5 times that.

Clock
-----

There is one clock domain. The staging rows, the configuration registers and
the queues' pairing registers are clock gated, and every gate whose registers
have a reset value has the reset ORed into its enable, so the synchronous
reset reaches them. The tree is built by the tool's tree builder from the west
pin, with the clock wire RC of M5, a large root buffer, and double spacing on
the upper trunk. The trunk is not widened, because double-width wires break
the kit's rule that every shape is a rectangle where they meet vias and
narrower pins (run 013). Each SRAM clock pin is disconnected before tree
building, then driven by its own buffer off the nearest tap and balanced
before timing repair. Flops are LVT, and the clock buffers are SLVT because
the insertion delay needs them (run 010). The first closure aims at 320 ps or
less of insertion delay at SS, 70 ps or less of skew at every corner and 55 ps
or less of clock-pin slew at TT, because the kit update adds capacitance to
the leaf wiring and the ECO cannot rebuild the tree.

Port delays are referenced to the mean clock arrival at the registers, so the
neighbouring root ports, which are built to the same insertion delay, are
accounted for at every corner.

Power
-----

VDD and VSS form one domain. The grid has followpin rails on M1 and M2, straps
on M5 and M6, and a mesh on M8 and M9 whose M9 straps are the block's supply
pins. Each SRAM gets a macro grid from its M4 supply pins. The static IR limit
is 3% per rail with each SRAM counted at 6 mW. The die's bumps are 16 µm pads
at a 50 µm pitch for each rail, modelled as a line of feed points across each
pad on an M9 strap at least as wide. The drop is budgeted at 2% in the mesh
and 1% in the straps, rails, vias and SRAM grids.

Scan
----

Full scan uses 16 chains of about equal length, two for each slice, and the
centre, host and configuration flops join the nearest slice's chains. The
flops are swapped to SDFH after the floorplan and the chains stitched by
location after global placement. SDFH has only an inverted output, so the
polarity alternates along a chain. Clock gates take ``scan_en`` on their test
enable. The SRAMs are outside the chains.

Threshold voltages
------------------

Flops are LVT, logic is LVT and RVT, and clock buffers are SLVT. SLVT is used
elsewhere only where repair needs it, at most 35% of instances.

Kit update
----------

After the first closure the kit update bans inverters and buffers below x2 in
every Vt, SLVT flops, and AOI and OAI cells of more than four inputs, and
raises wire capacitance per unit length on M2 to M5 by 15% in the router's
layer RC and in the extraction rules. A build script applies both to a copy of
the kit in the build folder. The ECO reads the closed routed database,
replaces every banned instance, repairs design rules and timing on the updated
RC, legalizes with unchanged cells locked, routes incrementally and writes its
own database and views. The outline, pins and macro placement stay fixed.

Reset
-----

The reset and its minimum length of 16 cycles are specified in the Interface
document. The 16 cycles cover the two reset register stages, the clock-gate
latches, and the staging, queue and egress pipelines, whose valid bits are
all cleared in that time.
