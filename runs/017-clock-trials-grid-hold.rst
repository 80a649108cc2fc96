017 Clock trees, grid beside the SRAMs, hold margin on the ports
===============================================================

Run 015 left four classes open that this run addressed at their causes: the
clock insertion delay and the clock-pin slew, the VSS drop above the north
SRAMs, and hold, which a blanket 20 ps margin had paid for with 57,021
buffers while still missing on input ports. Synthesis, floorplan and
placement inputs are run 015's, except the power grid.

Power grid
----------

The core's M5 straps stop at the SRAM halo, so the rails between a halo edge
and the first M6 strap of a net beyond it are fed from one side. Above the
north SRAMs the VSS strap lay on their top edge, and the next was 8.7 µm up.
The grid script now adds an M6 strap of a net 1.2 µm outside a halo edge
wherever that net's first strap lies more than half a pitch away, or midway
to it where the other net's strap stands there. Four were added::

    pdn: extra M6 VDD strap at 137.488 um
    pdn: extra M6 VDD strap at 33.480 um
    pdn: extra M6 VDD strap at 92.880 um
    pdn: extra M6 VSS strap at 190.688 um

Clock trees
-----------

Each trial was judged after the tree on run 017's placement, on placement
estimates at SS with M7's clock RC, from the registers' clock pins (gates and
SRAMs left out). The stage budget and the path of the scripted tree are in
the Clock tree document.

.. list-table:: Tree trials at SS (placement estimates)
   :header-rows: 1

   * - Tree
     - Registers (ps)
     - Mean (ps)
     - Pins over 72 ps
   * - builder, run 015's settings (routed below)
     - 342.9 to 423.3
     - 373.9
     - 207, up to 102.3 ps
   * - builder, clusters of 20 within 40 µm, gates at their registers' centroid
     - 336.7 to 439.4
     - 371.4
     - 244, up to 130.7 ps
   * - script to the taps, builder below them (run 015's placement)
     - 449 to 521
     -
     -
   * - script throughout, free-running taps delayed to the gated ones
     - 374.5 to 430.3
     - 403.5
     - 0, up to 47.6 ps
   * - gates cloned, one copy for each cluster of at most 24 registers within
       30 µm (3,241 copies of 256 gates), builder to the gates
     - 327.4 to 434.8
     - 365.6
     - 0, up to 71.9 ps
   * - the same, gate clusters of 10 within 40 µm and levels balanced
     - 327.4 to 423.9
     - 368.4
     - 0, up to 71.7 ps
   * - the same, with a root buffer held at the pin
     - 323.0 to 423.6
     - 359.4
     - 0, up to 71.7 ps
   * - the same, clock wires over 80 µm repeated after the tree
     - 370.5 to 496.5
     - 409.4
     - 0, up to 71.7 ps

The scripted tree reached its taps at 235 ps: each H stage drives 30 to 50 fF
over 90 to 180 µm and gets input edges of 40 to 90 ps. Its gated registers
came last, because a staging row's 128 registers spread over the whole
staging area and its gate drove up to fourteen leaf buffers (63 fF, 105 ps).

Cloning the gates down to the leaf clusters gave the best spread and mean and
left no clock pin over 72 ps at SS, the slew aim at TT. Its latest registers
(the top 1%, from 413 ps) hang on leaf buffers that the builder put far from
their parent (one stage of 98 ps for a leaf of ten gates), so the insertion
delay is no lower than the builder's. The flow keeps the builder's tree with
run 015's settings; the scripted and cloned trees stay selectable
(``P2PR_CLOCK_TREE=scripted`` or ``cloned``) for the next round.

Hold
----

Chains are now ordered by the tree: leaf groups sorted by their path of nets
from the pin, so sibling leaves follow one another. The global-route stage
repairs hold with a 5 ps margin and lowers the input ports' minimum delay by
15 ps for that repair alone, since 119 of run 015's 122 sign-off misses came
from input ports.

.. list-table:: Hold repair, run 015 and run 017
   :header-rows: 1

   * - Stage
     - Run 015
     - Run 017
   * - tree stage, endpoints short (margin 5 ps)
     - 6,302
     - 3,973
   * - tree stage, buffers
     - 17,263
     - 15,220
   * - global route, endpoints short
     - 41,766 (margin 20 ps)
     - 1,085 (margin 5 ps, ports 15 ps)
   * - global route, buffers
     - 39,758
     - 1,288
   * - global route after repair, hold at FF
     - +2.3 ps
     - -2.9 ps
   * - global route after repair, setup at SS
     - +51.6 ps
     - +32.8 ps

Route and checks
----------------

The flow built run 017 from commit ``acdb03c`` with the builder's tree. The
detailed route ended with no violations in 80 minutes, and the design area
fell from 46,621 µm² (58%) to 43,677 µm² (54%) with the 40,000 fewer hold
buffers. The flow's extraction gave +19.3 ps of setup at SS and -9.9 ps of
hold at FF.

.. list-table:: Sign-off ``--only`` runs on run 017's final database
   :header-rows: 1

   * - Check
     - Run 015
     - Run 017
   * - drc
     - passed
     - passed (1,692 s)
   * - lvs
     - passed
     - passed
   * - size
     - passed
     - passed
   * - slack, setup at SS
     - +84.2 ps
     - +19.3 ps
   * - slack, hold
     - -20.8 ps at FF on 122 endpoints, 119 from input ports; -10.0 ps at TT
     - -9.9 ps at FF on 68 endpoints, none from input ports; TT met
   * - electrical, slew
     - 2 pins at SS, worst 348 ps
     - 31 pins at SS, worst 332 ps; 1 at TT and 10 at FF, on clock gates'
       SE pins (326 to 334 ps)
   * - clocks, clock-pin slew at TT
     - 104.5 ps on 208 pins
     - 102.1 ps on 240 pins
   * - ir
     - VSS 3.03%, VDD 1.77%
     - not measured: the workload failed on the final netlist (below)

The project's clock script read 408.1 ps of insertion and 83.6 ps of skew at
SS (323.9 and 71.3 ps at TT, 281.4 and 66.3 ps at FF), worse than run 015's
393.1 and 76.2 ps, so the builder's tree on this placement breaks the skew
limit as well.

Functional failure
------------------

Sign-off ran the workload on the final netlist for the drop analysis, and it
failed::

    BENCH FAIL cycle 628: egress5 shows TLP 108 of source 4 (header at cycle
    541, page 3c500004019), expected on host

``signoff run --only gatesim`` then failed the workload, three random runs
and the configuration run on the final netlist from every start state, while
the synthesized netlist passed every run. Every failure involved source 4.
Comparing the fan-in of every register and clock-gate enable of port 4
between the synthesized netlist and each stage's database found one register,
``g_port[4].u_staging_buffer.ring_beats[12][1]``, whose hold path read port
6's ``window_decoder.address[32]`` in place of its own output from the tree
stage on. The scan reorder had moved the first pin of the old path from a
chain's last flop to ``scan_out``, and on that chain the pin was a slew buffer
that also drove the register's own feedback. Run 015 had no such shared
buffer at a chain's end.

The reorder now connects ``scan_out`` straight to the last flop's output and
leaves the old path idle, and it fails the stage when any pin other than an
SI pin changes its net. On run 017's placement the corrected script passes
(44,622 flops in 16 chains, 99 idle buffers removed), and the old exit step
with the new guard fails with ``16 pins besides SI changed nets, first
output31853/A``. Run 017's database is therefore not a candidate for closure;
the next run starts again from the tree stage.
