Verification
============

The top-level testbench ``p2pr_tb`` (``tb/p2pr_tb.sv``) is written from the
Interface document alone. It drives every port of ``p2pr`` as the root ports,
their links, the coherent fabric and the configuration master would, predicts
every output from its own model of the interface, and checks the pins cycle by
cycle. It does not look inside the design, override a parameter, use DPI or
write files, so the same bench runs on the RTL and on the netlists.

Verilator builds it with ``--binary --timing``. Each run is selected by
plusargs, and ``+period_ns`` sets the clock period (1.25 ns by default, and
the sign-off always adds ``+period_ns=1.25``). A run ends with ``BENCH PASS``
as its last line, or with ``BENCH FAIL`` after any failed check. Every failed
check prints a line that starts with ``BENCH FAIL`` and gives the cycle, the
port and what was expected and seen. A run stops after ten failures, on a
watchdog, or when its traffic has not drained within the test's limit.

Environment
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - Behaviour
   * - root port drivers
     - one per ingress port, each sending a queue of beats with optional idle
       cycles between them. Valid and data are held until the transfer, and
       the data lines carry random values while valid is low.
   * - TLPs
     - memory writes with 3DW and 4DW headers, with and without digest,
       memory reads, completions with and without data, messages, and random
       other Fmt and Type values, laid out as in the Interface document
       (section Packets). Header fields the unit does not decode are random.
   * - egress sinks and host sinks
     - ready set each cycle from a percentage for each port, or held low
   * - link model
     - one ack on ``ackN_*`` for each write whose ``eop`` transferred on
       ``egressN_*``, a set or random delay later, one ack per cycle. A test
       can withhold the acks of one source at one port. At reset the link
       drops every ack it owes.
   * - configuration master
     - request words on ``cfg_in_*`` with random ignored header bits, and
       ``cfg_out_ready`` from a percentage
   * - reset
     - ``rst_n`` low from time zero for 20 cycles, then as each test asks.
       During a reset the drivers can present random beats, acks and
       configuration words, which the unit must ignore.

The random stream is seeded by ``+seed`` through ``$urandom``.

Reference model
---------------

The model watches the accepted beats at each ingress port and applies the
framing rules of the Interface document (section Packets). A beat without a
packet, a packet cut by a new ``sop``, a packet of more than 18 beats and a
memory write whose beat count differs from 1 + ⌈(Length + TD) / 4⌉ (Length 0
taken as 1024) are dropped and set the model's framing flag of that port.
Every other TLP is kept with its beats, its source and the cycle of its
header beat.

The model keeps the configuration registers from the words accepted on
``cfg_in_*``, with their reset values and widths, and predicts every read
response in request order. It keeps a log of window and enable writes, so
that the destination of a memory write can be decided against the registers
as they stood when its header was accepted. A write accepted 8 or more
cycles before the header is applied, one accepted more than 8 cycles after
it is not, and for the writes in between every prefix is an allowed outcome.
The destination is then the lowest enabled window other than the source's
own that holds address bits [63:20], or the source's host stream.

Checks
------

These checks run in every cycle of every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - routing
     - a memory write appears only on a destination allowed for it, and
       every other TLP on ``hostS_*`` of its source S
   * - data
     - every beat equals the accepted beat, ``sop`` is on the first beat
       and ``eop`` on the last, and ``egressN_source`` is the source on
       every beat. Packets on one egress port never interleave.
   * - loss and duplication
     - the TLPs of one source appear in their arrival order, a TLP that no
       accepted good TLP explains fails, and at the end every accepted good
       TLP has left exactly once
   * - producer-consumer order
     - when the first beat of a TLP of source S is valid on destination X,
       the acks from every other peer Y for S, counted before that cycle,
       number at least the earlier TLPs of S that appeared on Y, and the
       ``eop`` transfers on ``hostS_*`` number at least its earlier host TLPs
   * - counter limit
     - a write of source S appears on peer X only while fewer than 63 earlier
       writes of S to X are unacked
   * - valid and ready
     - on every egress, host and ``cfg_out`` stream, valid and data stay
       unchanged from the first cycle of a beat until its transfer
   * - reset
     - every valid and ready output is low as sampled from the third edge
       after the first edge that samples ``rst_n`` low, through the second
       edge after the first edge that samples it high, and transfers in that
       span change nothing
   * - disabled port
     - no ``sop`` is accepted on a port 8 or more cycles after the write
       that cleared its enable
   * - configuration
     - every read response equals the model's register value
   * - error flags
     - ``FRAMING_ERROR`` and ``ACK_ERROR`` read as the model predicts, which
       every run checks at its end
   * - drain
     - every run ends with all queues, acks and reads drained

The ack flag of a port is predicted set when an ack arrives for a source that
has no write to that port on the wire or waiting, and unknown when such a
write is still undecided. A flag bit whose port had an error event or a clear
in the last 16 cycles is masked in a read, because the unit sets its flags a
few cycles after the pins.

Runs
----

The runs below are the plusargs entries of ``design.json``. Together they
take under 2 s of simulation on the RTL, after a build of about one minute
on two threads.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Drives
     - Checks besides the common ones
     - Covers
   * - ``+test=workload``
     - All eight ports alternate 256-byte peer writes (17 beats) with 64-byte
       host writes (5 beats), 45 pairs each, port S writing to port S+1's
       window. Acks 40 cycles after each write's last egress beat, every
       ready high.
     - ``FIGURE pair_cycles``, the worst port's mean cycles per pair from
       the host ``eop`` of pair 5 to that of pair 44, at most 100
     - pair rate, activity for power
   * - ``+test=release``
     - For each source, a 2-beat or 17-beat write to a peer whose ack is
       withheld, then a held host TLP (1, 5 or 18 beats) completely received
       before the ack is let go.
     - ``FIGURE release_cycles``, the worst count of cycles from
       ``ackN_valid`` at the pins to the first valid beat on ``hostS_*``, at
       most 5
     - latency
   * - ``+test=random +seed=1`` to ``3``
     - 250 random TLPs per source of every kind and size up to 18 beats,
       4% of them framing errors, random idle cycles, every egress, host and
       ``cfg_out`` ready random in every cycle, ack delays of 1 to 80 cycles,
       random windows with overlaps and empty ones, and during traffic
       window writes, port disables, withheld acks, flag clears and reads.
     - read-back of every window register at the end
     - R6, routing and order under load
   * - ``+test=config``
     - Reads of all 256 addresses after reset, random writes to every
       address and reads again. Writes at both edges of every window from
       every source. Windows 0, 1, 2, 5 and 6 overlapping, each source's own
       included, with ports 1 and 2 enabled and then disabled. Port 3
       disabled while its queue is full and its own TLP half sent. Window
       and enable writes while eight sources stream into the moving window.
     - reset values, widths, unmapped addresses, the ±8-cycle decode rule,
       the queue of a disabled port draining and its acks counting
     - R7, configuration
   * - ``+test=reset``
     - Four resets of 16 cycles at random points of random traffic with
       acks in flight, one of them two resets one cycle apart, noise on
       every input during reset, then a reset alone, two back to back, one
       cutting a configuration write, and two with an ack in the last cycles
       before the reset. After each, a TLP on every ingress port, an ack on
       every port and a register read in the first cycle after reset.
     - the acks after reset set every bit of ``ACK_ERROR``, the read returns
       the reset value, a host write after the reset waits for its own
       write's ack
     - R5, reset
   * - ``+test=errors``
     - Each framing case on all eight ports at once, read and cleared before
       the next: 80 beats in a row without ``sop`` (more than the staging
       rows at any depth), a packet cut by ``sop``, 19-beat TLPs, length
       mismatches both ways, Length 0 and a TD mismatch. Then
       one case on each port, a dropped write ahead of a host TLP, 18-beat
       writes with TD set to a peer and to host, stray acks on three ports,
       and random traffic with 30% errors.
     - ``FRAMING_ERROR`` = FF after each case, then 7F and ``ACK_ERROR`` =
       49, cleared in parts, and no ingress stall in the 80 beats without
       ``sop``, since a dropped beat holds no staging row
     - R7, S1
   * - ``+test=saturate``
     - Source 0 sends 70 writes to port 2 while port 2's link withholds its
       acks, then a host TLP and a write to port 3. Source 1 writes to port
       2 and to host meanwhile. The acks are then let go one at a time.
     - exactly 63 writes appear, each later ack lets exactly one more
       through, source 1 is not held
     - counter limit
   * - ``+test=rate``
     - Source 0 streams 17-, 5- and 3-beat writes back to back into port 5,
       source 1 17-beat writes into port 6 and source 2 host TLPs of the
       same sizes, then sources 1 to 4 together stream mixed sizes into
       port 6.
     - no ingress stall once a stream has started, and at most 4 idle
       cycles on ``egress6_*`` while it has writes waiting
     - R1, R2
   * - ``+test=queue``
     - Port 2's queue filled with egress ready low, then a 2-beat write of
       source 0 to port 2 and a host write. Then one source of 17-beat and
       six of 9-beat writes contending for port 2. Then for each read
       position 1 to 5 of a 5-beat write, egress stopped and seven 17-beat
       and one 9-beat write queued behind it. Then, with egress stopped, two
       2-beat writes of source 1 and eighteen of sources 0 and 3 to 7, so
       that all 16 descriptors are held while the descriptor at the read
       position is source 1's and later writes of other sources arrive and
       wait for a descriptor.
     - the host write does not pass the write, every source's wait is at
       most 320 cycles (a full queue, one packet of every source and the
       pipeline), every beat intact with the ring full, and every beat
       showing its own source on ``egress2_source`` with the descriptors
       full
     - R3, R4, S2
   * - ``+test=ordering``
     - The cases of the Ordering model document: stray acks before traffic
       and with a header beat, a write held by a full queue followed by a
       host TLP or a write to another peer, host TLPs with the host stream
       not ready, two peer writes and a host TLP in a row, and an owed ack
       dropped by a reset with acks during and right after it.
     - the flag and order checks of that document, ingress held before 63
       host TLPs, ``FIGURE release_cycles`` at most 5
     - ordering model

Results
-------

On the RTL of this checkout (``STAGE_DEPTH`` 1) every run passes. The
coverage and mutant figures come from
``signoff run signoff/p2pr.toml --only coverage,mutants``, and the one
surviving mutant is described under Not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``pair_cycles``
     - 77
     - 100
   * - ``release_cycles`` (release and ordering runs)
     - 4
     - 5
   * - RTL lines covered
     - 100%
     - 90%
   * - RTL branches covered
     - 99.7%
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 26
   * - mutants caught, control logic
     - 20 of 20
     - 14

Interpretations
---------------

The Interface document leaves these points open, and the bench reads them as
follows.

* With several window writes within 8 cycles of a header, any prefix of them
  may have been applied when it is decoded.
* A TLP appears when its first beat is valid, whether or not it transfers,
  and an ack or ``eop`` transfer counts only from the cycle after it is seen
  at the pins.

Staging depth sweep
-------------------

``make depth-sweep`` (``scripts/depth_sweep.sh``) builds the bench once for
each ``STAGE_DEPTH`` from 1 to 4, with the depth set on the ``dut`` instance
of a copy of the bench, and runs the workload and rate streams. It reads the
row count back from the simulation (18 × depth + 6), ``pair_cycles`` from the
workload run and the ingress stalls of sources 0 to 2 from the rate run, and
fails on a failed run, a missing figure or ``pair_cycles`` over 100.
``make depth-sweep-selftest`` feeds it a limit of 21 cycles and a log with the
figure removed, and both must fail.

.. list-table:: Depth sweep on this checkout's RTL
   :header-rows: 1

   * - Depth
     - Rows
     - pair_cycles
     - Ingress rate, sources 0 to 2
   * - 1
     - 24
     - 77
     - 100%
   * - 2
     - 42
     - 77
     - 100%
   * - 3
     - 60
     - 77
     - 100%
   * - 4
     - 78
     - 77
     - 100%

The sweep shows no depth dependence. ``pair_cycles`` is set by the 40-cycle
ack delay of the workload rather than by staging space, and the rate stream
stalls at none of the depths, so the sweep would not yet reveal a fault that
only a shallow staging buffer exposes.

Not checked
-----------

The bench does not check the edges at which a flag is set and cleared, nor
that a set and a clear at the same edge leave the flag set, because it masks
flag bits near each event and clear, as described under Checks. It checks a
disabled port 8 cycles after the write rather than from the fifth edge,
reports the first ingress transfer after a reset rather than checking it, and
drives no ack at the second edge after the first edge that samples ``rst_n``
high.
``scan_out`` is not checked by the bench; the scan shift simulation of the
final netlist covers the chains. How much free queue space the arbiter
waits for before a grant is seen at the pins only as a few cycles of delay
near a full queue, which the beats held in the egress buffers hide, so a fit
compare that asks for two more beats than needed passes. A trial with that
fault in the arbiters of peers 2 and 7, for every source, passed all twelve
runs. The surviving mutant of the sign-off draw is such a fault, but in the
compare for source 7 in the arbiter of peer 7. No input reaches it, because a
source never requests its own port (Interface document, section Routing),
and it is therefore redundant logic rather than a gap in the bench.
