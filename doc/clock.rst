Clock tree
==========

``p2pr`` has one clock, ``core_clk``, on the pin ``clk`` at mid-height on the
west edge. It reaches 44,622 registers, 256 clock gates (``clock_gate``,
ICGx2) and the clock pins of the eight queue SRAMs. About a third of the
registers are free-running and two thirds sit behind the gates, mostly in the
staging rows. The tree is built by the tool's tree builder in
``flow/cts.tcl`` and measured on the routed database by
``scripts/clock_report.tcl``.

Structure
---------

The builder works from the pin with the clock wire RC of M5 (19 Ω/µm), which
is the layer the trunks are expected on. It treats the clock gates as sinks
of a tree of their own, builds a separate H-tree for each gated net, and
balances the gated and free branches against each other with delay buffers
near the root. Registers are grouped in clusters of at most 30 within 60 µm,
each driven by one leaf buffer.

.. list-table:: Tree after the clock tree stage (run 013)
   :header-rows: 1

   * - Item
     - Value
   * - root buffer
     - BUFx24 SLVT, at the centre of the registers, fed from the pin through
       one repeater
   * - tree buffers
     - 3,589 BUFx24 and 2,110 BUFx16f, all SLVT
   * - buffers from the pin to a register
     - 8 to 12, clock gates not counted
   * - clock gates
     - 256, each driving its own H-tree of 2 to 287 registers
   * - SRAM clock buffers
     - 8 BUFx8 SLVT, one beside each SRAM clock pin
   * - trunk rule
     - double spacing on M4 to M7, on the 135 nets that drive only clock
       buffers

The builder's own rule (double spacing) is left off, because timing repair
after a tree that carries it stops with ODB-0445 on this kit. A trunk rule of
double width and spacing is assigned at the end of the tree stage instead,
and global routing and its repairs run with it. Before detailed routing the
trunk keeps only the double spacing, because with double width the router
could not keep the wires rectangular where they meet vias and narrower pins,
and the kit allows only rectangles on every layer. The first route of run 013
kept about 300 such markers on M4 to M6 through its later passes. Clock nets
are routed on M4 to M7.

Buffers are SLVT. With LVT buffers every stage cost about 30 ps at SS and the
registers' mean latency was estimated at 441 to 469 ps, against 389 ps with
SLVT, so the insertion delay needs them (run 010). They are kept out of data
repair, which stays on LVT and RVT, and they are a few percent of the
instances, far under the 35% that SLVT may take.

SRAM clock pins
---------------

The builder would put the SRAMs on a macro tree of their own, clocked well
before the registers. Each SRAM clock pin is therefore taken off ``clk``
before the tree is built. Afterwards it gets its own buffer in the pin
channel beside the pin, and the buffer is connected to the free-running tap
whose arrival, plus the buffer's own stage, comes nearest the registers' mean
latency, with 1 ps charged for every 5 µm of distance to the tap. The stage
is first estimated and then measured on the inserted buffer, and the tap is
chosen again with the measured figure. All of this happens before timing
repair, so repair sees the SRAMs on their final clock.

.. list-table:: SRAM clock latency at SS, late, after the tree stage (run 013, estimate)
   :header-rows: 1

   * - Item
     - Value
   * - register latency
     - 375.1 to 456.6 ps, mean 404.2 ps
   * - SRAM clock pins
     - 375.6 to 418.8 ps
   * - own stage (buffer and its wires)
     - 47 to 74 ps

Measurement
-----------

``make check-clock`` runs ``scripts/clock_report.tcl`` on the final database.
The script extracts parasitics once with the platform's RCX rules, then opens
one session for each corner (SS, TT, FF) and mode (func, shift). Each session
reads that corner's libraries, the SPEF and the committed SDC with the tree
built, and takes the latency of the rising edge at every register clock pin
(clock gates left out) and every SRAM clock pin as the midpoint of its early
and late arrival. The insertion delay is the largest latency and the skew is
the largest less the smallest. In shift mode the SDC is read with ``scan_en``
free, because OpenSTA passes no clock edge through an ICG whose SE is held at
1, and the gated registers would be left out.

The script fails when the insertion delay exceeds 350 ps or the skew 80 ps at
any corner and mode, and when it cannot measure: no database, a database that
is not routed, no clock, no register or SRAM clock pins, an unclocked sink, or
a session that stops without a result. ``make check-clock-selftest`` runs it
on two cases in ``tests/cases``: the clock buffer of one SRAM swapped for a
hold delay cell (it must fail on skew, with that SRAM as the latest sink), and
the clock port cut from the tree (it must fail on unclocked sinks). The self-test does
not wait for the final database to pass.

Results
-------

The final database of run 013 was measured with extracted parasitics. Both
modes read the same tree and gave the same figures.

.. list-table:: Insertion delay and skew, final database, run 013
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Registers (ps)
     - SRAM clock pins (ps)
   * - SS
     - 396.6
     - 66.5
     - 332.5 to 396.6
     - 330.0 to 369.9
   * - TT
     - 321.3
     - 62.1
     - 260.6 to 321.3
     - 259.2 to 290.9
   * - FF
     - 285.2
     - 61.7
     - 224.0 to 285.2
     - 223.6 to 250.7

Skew meets 80 ps at every corner, and the insertion delay misses 350 ps at
SS by 46.6 ps. The latest sink is a capture register of port 2's queue,
behind the free-running tree, and the SRAM clock pins sit within the
registers' spread at every corner.

Open items
----------

The insertion delay is set by the number of stages and by the wire from the
west pin to the die centre. The port and the repeater on that 180 µm wire
cost about 80 ps before the root, the builder's binary H-tree then puts eight
to ten SLVT buffers between the root and a register at about 25 ps each at
SS, and the free-running registers carry a 39 ps delay buffer that balances
them against the gated ones. Run 010 and run 013 tried the builder's own
settings (buffer sizes and Vt, cluster size and diameter, buffer distance,
clustering levels, BUFx24 leaves) and only the SLVT buffers helped.

The clock wire is the remaining lever. With the RC of M7 in place of M5 the
latest register fell from 456.6 to 399.2 ps at SS (late arrival, placement
estimate, run 013). Holding every clock net to M6 and M7 in global routing
left overflow, because each register's leaf needs its own via stack, so this
needs the trunk nets alone on M6 and M7, which the flow cannot yet set per
net. Even then the latest register would sit near 380 ps at the midpoint of
its early and late arrival, so the 350 ps limit also needs fewer stages,
for example clock gates cloned down to the leaf clusters so that gated and
free registers share one tree depth without the delay buffer.
