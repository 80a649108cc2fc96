Clock tree
==========

``p2pr`` has one clock, ``core_clk``, on the pin ``clk`` at mid-height on the
west edge. It reaches 44,622 registers, 256 clock gates (``clock_gate``,
ICGx2) and the clock pins of the eight queue SRAMs. About a third of the
registers are free-running and two thirds sit behind the gates, mostly in the
staging rows. From run 018 each clock gate is cloned down to clusters of its
registers (``flow/clock_clone.tcl``), and the tool's tree builder builds one
tree from a root buffer at the pin to the gates' copies and the free-running
registers (``flow/cts.tcl``). ``P2PR_CLOCK_TREE=builder`` selects the
builder's own tree of runs 010 to 017, described below, and ``scripted`` the
trial of run 017. The routed tree is measured by
``scripts/clock_report.tcl``.

Structure
---------

The builder works from the pin with the clock wire RC of M7, and the clock
nets are routed on M5 to M7. Up to run 013 the tree was built for M5's RC (19
Ω/µm) and routed on M4 to M7, and the power grid's M7 bars kept the clock off
M7 altogether (15 µm of clock wire on M7 in run 013). The builder treats the
clock gates as sinks of a tree of their own, builds a separate H-tree for each
gated net, and balances the gated and free branches against each other with
delay buffers near the root. Registers are grouped in clusters of at most 30
within 60 µm, each driven by one leaf buffer.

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
kept about 300 such markers on M4 to M6 through its later passes.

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
the largest less the smallest. The shift mode leaves ``scan_en`` free, so
every gated register is clocked in both modes. OpenSTA passes no clock edge
through an ICG whose SE is held at 1.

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

The final database of run 015 was measured with extracted parasitics. Both
modes read the same tree and gave the same figures.

.. list-table:: Insertion delay and skew, final database, run 015 (run 013 in brackets)
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Registers (ps)
     - SRAM clock pins (ps)
   * - SS
     - 393.1 (396.6)
     - 76.2 (66.5)
     - 316.9 to 393.1
     - 330.5 to 374.4
   * - TT
     - 314.8 (321.3)
     - 68.4 (62.1)
     - 246.4 to 314.8
     - 257.0 to 294.5
   * - FF
     - 277.4 (285.2)
     - 67.3 (61.7)
     - 210.1 to 277.4
     - 219.2 to 254.0

Skew meets 80 ps at every corner, and the insertion delay misses 350 ps at
SS by 43.1 ps. The latest sink is a register of port 3's staging row 17,
behind a gated branch, and the SRAM clock pins sit within the registers'
spread at every corner. The tree built for M7's RC brought the latest
register 3.5 ps earlier than run 013's and widened the skew by 10 ps, far
less than the 20 to 26 ps that global routing had promised.

Stage budget
------------

On the frozen outline the farthest region lies about 380 µm of wire from the
clock pin. At SS an SLVT BUFx24 with a few tens of femtofarads costs 25 to 35
ps, a clock gate with its load 30 to 40 ps, and 100 µm of M7 about 10 ps of
wire delay plus the slower input edge it gives the next stage. The 320 ps aim
then allows about nine stages from the pin to a register, with the wire, and
the 350 ps limit about ten.

.. list-table:: Stage budget at SS against the trial tree built by script (run 017, placement estimates)
   :header-rows: 1

   * - Stage
     - Budget (ps)
     - Trial, latest register (ps)
   * - pin and root buffer, trunk to the die centre (181 µm)
     - 60
     - 101.3 at the centre buffer's output
   * - H to the half and slice nodes (two stages, 150 µm)
     - 70
     - 101.6
   * - region tap
     - 30
     - 32.0
   * - clock gate, or a mid buffer on a free tap
     - 40
     - 79.6, a gate with a delay buffer ahead of it
   * - mid buffer behind a gate spread over its staging rows
     - 35
     - 41.9
   * - leaf buffer and its wires
     - 35
     - 41.3
   * - total
     - 270 (free) to 320 (gated)
     - 397.7

Scripted tree
-------------

Run 017 tried a tree built by script (``flow/clock_top.tcl``, selected with
``P2PR_CLOCK_TREE=scripted``): a root buffer at the pin, a trunk to the die
centre, an H of BUFx24 to one node per slice, and two taps per region (half a
slice), one for the region's clock gates and one for its free-running sinks.
Each gate was placed at the centroid of its registers. The builder first
built the local trees below the taps and the gates, and put a root buffer and
three or four levels below each, so the latest registers were at 450 to 520 ps.
The script then built the local trees itself, with two levels below a
free-running tap (mid and leaf buffers over clusters of at most 24 sinks
within 30 µm) and leaf buffers behind each gate. Balancing added delay
buffers ahead of the early taps and gates.

The taps were reached at 235 ps, far over the budget, because each H stage
drives 30 to 50 fF over 90 to 180 µm and sees 40 to 90 ps input edges. The
gated registers came last: a staging row's 128 registers spread over the
whole staging area, so its gate drove ten to fourteen leaf buffers (63 fF,
105 ps) or a mid buffer. Before balancing the groups spread from 297 to 400
ps; after it the registers lay at 375 to 430 ps against 342 to 407 ps for the
builder's tree on the same placement, so run 017 kept the builder's tree.
Clusters of 20 within 40 µm in the builder, with the gates at their
centroids, put the latest register at 439 ps and left 244 register clock pins
over 72 ps at SS, so run 015's clusters are kept as well.

Cloned clock gates
------------------

Run 018 routed the tree with cloned gates. Each of the 256 gates is copied
once for each cluster of at most 24 of its registers within 30 µm, halving
the register set at the median of its longer side until every part is small
and short enough, and each copy (ICGx4 for more than eight registers, ICGx2
otherwise) is placed at its cluster's centroid with the gate's clock, enable
and test enable. 3,241 copies were added. A BUFx24 SLVT root buffer is held at
the pin, and the builder, given only the root buffer's net, builds one tree
to the copies and the free-running registers with the copies clustered in
groups of ten within 40 µm and its levels balanced. No tree is built behind
a copy.

.. list-table:: Cloned gates, run 018 (run 017's builder tree in brackets)
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Registers (ps)
     - SRAM clock pins (ps)
   * - SS
     - 418.4 (408.1)
     - 116.5 (83.6)
     - 301.9 to 418.4
     - 335.7 to 344.2
   * - TT
     - 346.5 (323.9)
     - 106.8 (71.3)
     - 239.7 to 346.5
     - 266.3 to 272.4
   * - FF
     - 312.4 (281.4)
     - 104.7 (66.3)
     - 207.7 to 312.4
     - 230.2 to 236.2

At the tree stage the registers lay at 323.0 to 423.6 ps at SS on placement
estimates, and no register clock pin was over 72 ps. Routed, the earliest
register (a free-running one of port 1's staging buffer) came 21 ps earlier
and the latest (a gated one of port 7's staging row 2) 5 ps earlier, so the
skew grew from 100.6 ps at the tree stage to 116.5 ps, against 80. The late
side is the builder's leaf level above the copies: a leaf buffer drives about
ten copies spread over tens of microns, and at FF one such stage took 59.8 ps
against 18 ps for a leaf of 30 free-running registers (run 018, sign-off's
hold report). The same skew set run 018's hold misses at FF, from
free-running ingress registers into gated staging rows. The cloned gates
therefore need their own level between the tree and the copies, or the
builder's leaves placed at the copies' centroids. The builder's tree of run
017 remains the better one on insertion and skew. The flow still selects the
cloned gates, because run 018's database and its ECO were built with them and
``make finish`` must rebuild that database.

Mended tree
-----------

Run 020's routed database read 312.3 to 433.6 ps at SS on its extracted
parasitics before repair. Traced stage by stage on its tree-stage
estimates, the late side had two causes, neither in the gate copies:

* Around the SRAMs the builder's nodes are pushed off their sub-regions.
  ``clkbuf_5_31_0_clock_root``, a fifth-level buffer beside port 6's SRAM,
  drove 16 leaves up to 124 µm away, and that stage took 90 to 105 ps
  against about 30 ps for a level stage; port 7's staging rows behind it
  came last, at up to 410 ps, with 2,266 of their 3,447 registers over
  370 ps.
* Every path carried a buffer with a single load: the builder puts one on
  each segment of its first levels (``clkbuf_2_N_0`` ahead of
  ``clkbuf_2_N_1``, 46 µm of wire back towards the parent), and the
  register tree's root stood 0.7 µm ahead of its first buffer. Each cost
  a stage of about 27 ps on every register behind it.

From run 021 ``flow/clock_split.tcl`` mends the builder's tree before the
SRAMs are tapped and timing is repaired. It removes the single-load
buffers where driver and load are both tree buffers and makes the trunk's
long-wire repeater SLVT; it splits each stage slower than 45 ps into the
last levels, or 55 ps above them, giving a copy of the buffer half of the
loads, each buffer at its half's centroid, in up to four rounds; and it
puts a BUFx4 SLVT ahead of each gate copy or leaf buffer whose earliest
register lies more than 55 ps below the latest, in up to three rounds.

The flow's figures below are late arrivals at SS (``arrival_max_rise``,
with the 5% derate), as every stage reports them; ``make check-clock``
takes the midpoint of early and late, about 5% lower. Run 020's tree
stage read 411.2 ps late for its latest register, and its routed database
400.3 ps on the midpoint.

.. list-table:: Tree stage at SS on placement estimates (late arrival), run 020's placement
   :header-rows: 1

   * - Tree
     - Registers (ps)
     - Spread (ps)
     - Hold buffers at the tree stage
   * - run 020, the builder's tree with cloned gates
     - 307.3 to 411.2, mean 347.2
     - 103.9
     - 13,990
   * - every stage slower than 55 ps split, trunk repeater SLVT
     - 300.9 to 387.5
     - 86.6
     - 12,505
   * - 45 ps into the last levels and 65 ps above, early branches
       delayed (62 ps window)
     - 311.0 to 375.4
     - 64.4
     - 13,630
   * - and single-load buffers removed between ``clkbuf`` buffers
     - 298.5 to 362.7
     - 64.2
     - 13,533
   * - and between any two tree buffers (the register tree's root too)
     - 287.9 to 349.8, mean 317.0
     - 61.9
     - 10,230
   * - run 021's flow (55 ps window)
     - 291.7 to 349.8, mean 319.1
     - 58.1
     - 11,240

The trials were run in a scratch folder on run 020's placement at four
threads; run 021's row comes from ``make`` at eight threads on its own
placement of the same inputs. A trial that kept each split buffer in place
and gave its copy the far half, with a BUFx24 repeater on the trunk, read
296.2 to 357.8 ps and was not taken. The latest registers are now port 5's
staging rows behind gate copies of 17 registers (ICGx4, about 52 ps against
44 ps for a copy of eight). The trunk from the pin to the two tree roots
still takes 112 ps of the 350 ps.

Routed, run 021's tree is the first within both clock targets. On the
routed database's extraction its registers lay at 292.8 to 361.6 ps late at
SS (run 020: 312.3 to 433.6 ps). After the post-route repair, which split
one leaf, ``make check-clock`` read on the final database:

.. list-table:: ``make check-clock`` on run 021's final database (midpoint of early and late), both modes
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Registers (ps)
     - SRAM clock pins (ps)
   * - SS
     - 334.6
     - 61.4
     - 273.2 to 334.6
     - 297.1 to 319.6
   * - TT
     - 270.0
     - 53.5
     - 216.4 to 270.0
     - 237.3 to 258.5
   * - FF
     - 241.4
     - 56.7
     - 184.7 to 241.4
     - 205.7 to 227.5

That is 15.4 ps under the 350 ps limit at SS, where run 020 read 400.3
ps, but 14.6 ps over the 320 ps that the first closure aims at
(Specification, Clock). Run 022's ECO of run 020 added 4.0 ps of insertion
and 2.0 ps of skew at SS.

Repair of the routed tree
-------------------------

The post-route repair stage (``make repair``, ``flow/repair.tcl``, from run
019) changes the routed tree in two places before it repairs hold, and
keeps every other clock buffer's master and place.

* A leaf net of a clock buffer whose register clock pins reach more than 58
  ps at SS on the extracted parasitics gets a copy of its buffer on the same
  input, which takes the half of the registers farthest from the buffer and
  stands at their centroid. Run 018's six register clock pins over 60 ps at
  TT (61.7 ps) lay on two such leaves, each a BUFx16f driving 30 registers,
  where the same pins read 62.6 and 66.1 ps at SS; the clock gates' copies
  read at most 57.9 ps at TT although up to 83.5 ps at SS, since their
  slew grows more from TT to SS than a wire-bound leaf's. Those two leaves
  were split in run 019.
* Run 019 also moved each clock buffer of x16 or x24 drive in the strip
  between an SRAM halo's side edge and the first M5 strap beyond it that
  shared a rail with another such buffer out of the strip, since the rails
  there were fed from one end only (Floorplan, Power grid). It moved six,
  among them the two BUFx24 buffers of the fifth level beside port 6's SRAM
  that set run 018's 3.04% VDD drop, by 11.7 and 12.1 µm, and the drop fell
  to 1.74%. But the move lengthened that buffer's net to its 16 leaves, the
  SPEF that repair reads kept the old wire, and the gated rows of port 7
  behind it came about 20 ps later at FF than repair saw, so three endpoints missed
  hold by up to 7.3 ps after the route. From run 020 the grid has M5 straps
  beside the side edges instead, and no clock buffer moves after the route.

Open items
----------

The rest of this section describes the state before run 021, whose mended
tree met both limits (Mended tree); the 320 ps aim of the first closure is
still missed. The insertion delay is set by the number of stages and by the wire from the
west pin to the die centre. The port and the repeater on that 180 µm wire
cost about 80 ps before the root, the builder's binary H-tree then puts eight
to ten SLVT buffers between the root and a register at about 25 ps each at
SS, and the free-running registers carry a 39 ps delay buffer that balances
them against the gated ones. Run 010 and run 013 tried the builder's own
settings (buffer sizes and Vt, cluster size and diameter, buffer distance,
clustering levels, BUFx24 leaves) and only the SLVT buffers helped.

The clock wire was the third attempt. Once the power grid left M7 free (run
014), the tree was built for M7's RC and the clock nets held to M5 to M7.
Global routing put the latest register 20 to 26 ps earlier, the routed
database 3.5 ps earlier (run 015), because the router still laid the leaf
wires on M2 to M4 and the trunks on M5 and M6 and used M7 for 230 µm of
clock. The trunks alone would need M6 and M7, which the flow cannot yet set
per net. The 350 ps limit therefore also needs fewer stages, for example
clock gates cloned down to the leaf clusters so that gated and free
registers share one tree depth without the delay buffer.

The tree built for M7's RC also leaves longer leaf wires than the routed
layers drive within the 60 ps that sign-off allows at a register clock pin
at TT. On global-route parasitics at SS, 334 register clock pins were over
60 ps against 38 with run 013's tree, the worst on the gated clocks of
port 3's staging rows, and sign-off read 208 pins over 60 ps at TT, worst
104.5 ps (run 015). Those leaf nets need buffering of their own after the
tree.
