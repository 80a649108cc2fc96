013 SRAMs on the tracks, chains by clock leaf, and the first full route
=====================================================================

The committed flow was run from the floorplan to the final database with
two changes from run 011. The floorplan now places each SRAM so that its
signal pins lie on the M4 tracks (30 nm down for the south SRAMs, 18 nm up
for the north ones), which run 012 had tried by hand on a routed database.
The tree stage then reorders each scan chain by clock leaf ahead of hold
repair::

    scan_reorder: 44622 flops in 16 chains, leaf changes along the chains 34029 before and 5454 after, 20 idle buffers removed
    5_cts_tree slow: setup WNS 89.6 ps, hold WNS -92.1 ps
    5_cts_tree fast: setup WNS 313.2 ps, hold WNS -88.4 ps
    [INFO RSZ-0032] Inserted 18334 hold buffers.
    5_cts slow: setup WNS 61.6 ps, hold WNS 21.7 ps
    5_cts fast: setup WNS 300.4 ps, hold WNS 4.3 ps

On the tree of run 010 the reorder alone took the hold misses at the slow
corner from 20,058 endpoints to 3,165, since a shift path inside one leaf has
no uncommon clock path. The misses left are the steps from leaf to leaf, the
SRAM inputs and short register-to-register paths across branches.

.. list-table:: Tree stage
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 013
   * - hold buffers
     - 32,422
     - 18,334
   * - cell area after the tree stage (µm²)
     - 45,930
     - 44,932
   * - register latency at SS, late, placement estimate (ps)
     - 366.8 to 456.4
     - 375.1 to 456.6
   * - tree stage run time
     - 11 min
     - 6 min

Global routing and its repair took 8.5 minutes, against over an hour in run
011 before the hold repair moved to placement parasitics::

    Total         10708363       3102401           28.97%             0 /  0 /  0
    6_1_grt_repair slow: setup WNS 35.6 ps, hold WNS 10.4 ps
    6_1_grt_repair fast: setup WNS 264.1 ps, hold WNS -6.0 ps

Clock tree trials
-----------------

While the design was routed, the tree builder was run again on the placed
database of this run with the stage's own settings and one change at a
time, and the register latency was read at SS (late arrival) on placement
parasitics. The first row repeats the committed stage exactly.

.. list-table:: Register latency at SS, late, placement estimate
   :header-rows: 1

   * - Trial
     - Latency (ps)
     - Mean (ps)
   * - committed: SLVT BUFx8 to x16f, 30 sinks in 60 µm, M5 clock RC
     - 375.1 to 456.6
     - 404.2
   * - 20 sinks in 40 µm
     - 375.1 to 469.7
     - 406.4
   * - 50 sinks in 80 µm, BUFx24 allowed
     - 395.5 to 475.1
     - 426.2
   * - 60 sinks in 100 µm, BUFx24 allowed
     - 407.4 to 490.6
     - 428.4
   * - BUFx24 leaves, BUFx24 allowed
     - 407.4 to 487.5
     - 427.4
   * - clock RC of M6
     - 359.3 to 419.3
     - 377.6
   * - clock RC of M7
     - 337.4 to 399.2
     - 358.7

Cluster size makes no difference and BUFx24 in the builder's list makes
every level slower, so the stage keeps its settings. The wire is the lever.
With the clock on M7, latency falls by 38 to 57 ps, because the trunks from
the west pin to the die centre and the upper H-tree levels are long and M7's
resistance per µm is about half of M5's. That still leaves the latest
register near 380 ps at the midpoint of its early and late arrival, over the
350 ps limit. Carrying it into the flow needs the clock nets' routing layers
raised to M6 and M7. A trial of that gave a tree stage with 17,301 hold
buffers and registers at 339.8 to 402.2 ps (late, mean 361.7 ps), but with
every clock net, leaves included, held to M6 and M7, global routing still
had overflow after 22 extra passes (25 minutes) and was stopped. The leaf
nets need their via stacks down to each register, so only the trunk nets
can move up, and the flow has no per-net layer range yet.

The latest register of the committed tree shows where the time goes::

     1   16.62   73.63   38.86   38.86 ^ clk (in)
     2   18.03   32.31   42.78   81.65 ^ wire31899/Y (BUFx12_ASAP7_75t_L)
     1    9.79   17.59   39.18  120.83 ^ delaybuf_41_core_clk/Y (BUFx24_ASAP7_75t_SL)
     1    2.11   11.65   27.14  147.97 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
     2   15.54   18.08   22.29  170.26 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
     ...
     9   36.43   29.06   29.63  323.86 ^ clkbuf_6_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    23   20.30   27.04   62.78  386.64 ^ clkbuf_leaf_499_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                 36.29    7.83  394.48 ^ g_port[0].u_dest_queue.capture_data[32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The port and the repeater that the builder puts on the 180 µm wire from the
west pin to the tree's root cost 82 ps before the root. The 14,966
free-running registers sit behind a 39 ps delay buffer that balances them
against the 29,656 gated ones, whose clock gates are reached in five stages
and which add three more below the gate.

Detailed routing
----------------

The first detailed route ran with the trunk's double-width rule. It fell
from 82,775 violations after the first pass to about 300 by the fifteenth,
where it stalled, and every one left was a RECTONLY marker on M4 to M6::

    [INFO DRT-0199]   Number of violations = 285.
    Viol/Layer          M4     M5     M6
    Rect Only          174    108      3

Every layer of the kit allows only rectangles, and a double-width wire that
meets a via or a narrower pin makes an L-shaped union. The route was stopped
and started again from the saved global route, with the trunk keeping its
double spacing at default width. The second route reached zero after five
passes and the router's last clean-up, in 98 minutes::

    [INFO DRT-0199]   Number of violations = 77591.
    [INFO DRT-0199]   Number of violations = 11353.
    [INFO DRT-0199]   Number of violations = 7882.
    [INFO DRT-0199]   Number of violations = 163.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 DRC markers

Finishing placed 1,167,545 fillers, removed the RTL's scan_out tie that
stitching had left without a load, streamed the GDS and extracted both
corners::

    finish: 1 tie cells without a load removed
    6_final slow: setup WNS 45.2 ps, hold WNS -0.2 ps
    6_final fast: setup WNS 263.5 ps, hold WNS -12.9 ps

.. list-table:: Route and finish
   :header-rows: 1

   * - Figure
     - Value
   * - signal wire length
     - 1,803,890 µm, M2 to M7
   * - vias
     - 2,318,631
   * - router markers, antenna violations
     - 0, 0
   * - cell area, utilization
     - 44,963 µm², 56%
   * - SLVT share (standard cells)
     - 2.99%, all of it clock buffers
   * - setup and hold WNS, slow corner, extracted
     - +45.2 ps, -0.2 ps
   * - setup and hold WNS, fast corner, extracted
     - +263.5 ps, -12.9 ps
   * - run time, tree stage to GDS
     - 6 + 8.5 + 98 + 7 minutes

Clock on the routed database
----------------------------

``make check-clock`` measured the final database with extracted parasitics,
one corner and mode a session. Skew meets 80 ps at every corner; the
insertion delay misses 350 ps at SS only::

    SS func: insertion 396.6 ps, skew 66.5 ps, 44622 registers 332.5 to 396.6 ps, 8 SRAMs 330.0 to 369.9 ps
    FAIL SS func: insertion 396.6 ps over 350 ps at g_port[2].u_dest_queue.capture_data[35]$_DFFE_PP_/CLK
    TT func: insertion 321.3 ps, skew 62.1 ps, 44622 registers 260.6 to 321.3 ps, 8 SRAMs 259.2 to 290.9 ps
    FF func: insertion 285.2 ps, skew 61.7 ps, 44622 registers 224.0 to 285.2 ps, 8 SRAMs 223.6 to 250.7 ps

The shift mode gave the same figures. The hold misses left at the fast
corner are a few short paths of up to 12.9 ps; the post-route repair stage
(``make eco``) is written for them and was not run in this run.

Sign-off
--------

``signoff run signoff/p2pr.toml -j 8 --record`` was started on the final
database while the project's checks ran beside it. After 53 minutes the
machine's out-of-memory killer stopped it, when the command held 22 GB and
two ``--only`` runs and the clock self-test shared the machine, so it
recorded nothing. The checks it had judged by then::

    PASS  lock, design, bench, coverage, mutants
    OPEN  size         1 of 2 items passed, 50 s
            fail cells: 1.5184e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    pass, apart from their stale pending rows: gatesim (final netlist included), equiv, rtl,
          structure, antenna, crossings, grid, placement, macros, lvs, power

Runs with ``--only`` on the same database gave the drop and the DRC misses::

    Worstcase IR drop: 1.21e-02 V     Percentage drop  : 1.73 %     (VDD)
    Worstcase IR drop: 9.60e-03 V     Percentage drop  : 1.37 %     (VSS)
    fail rule/M7.W.2: 42 of 'Max. horizontal width of M7 : 640nm' at (181.31, 100.98) ...
    fail rule/M9.W.5: 13 of 'Max. width of M9 : 2000nm' at (118.81, 113.40) ...

The deck allows M9 no wider than 2 µm, so the plan's 16 µm strap under each
bump must become several narrower straps. The M7 markers sit at the power
grid's via stacks and were not yet traced further.

The stopped run had written its timing reports for every corner and mode but
shift at TT. They carry no verdict, and read as follows.

.. list-table:: From the stopped run's timing reports
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Slew misses
   * - SS
     - +30.5
     - +6.9
     - 70, worst 416 ps against 320 ps
   * - TT
     - +171.8
     - +1.0
     -
   * - FF
     - +251.0
     - -12.9
     - 0

The project's checks on the same database: the scan shift passed through all
16 chains; its three cases, the clock check's two cases, and the cell check's
two cases failed as they must; SLVT is 2.99% of the standard cells.

Full sign-off run
-----------------

``signoff run signoff/p2pr.toml -j 8 --record`` was run again on the same
database with the machine to itself, apart from OpenROAD runs of a few GB.
It took 2 h 39 min and peaked at 22.9 GB, of which the routing check's
tiles and the timing audits of each mode took the last hour and a half. It
recorded its figures in runs/signoff.csv::

    SIGNOFF FAIL p2pr (not signed off): 16 passed; failed: routing, corners, parasitics, sdc,
      constrained, exceptions, goals, record; open: size, drc, slack, clocks, electrical

The eight failed checks failed only on their stale pending rows, which named
the stopped run; nothing else failed under them, and the rows were removed.
What remains:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - size
     - 151,840 cells against 150,000
   * - drc
     - M7.W.2 on 42 M7 bars, M9.W.5 on 13 M9 straps
   * - slack
     - hold -12.9 ps at FF in both modes, 60 of 91,612 endpoints
   * - electrical
     - slew at SS on 69 pins, worst 416 ps against 320 ps, one pin at TT
   * - clocks
     - clock-pin slew at TT of 90.1 ps against 60 ps on 17 pins

The clock-pin slew is new. The 17 pins are head registers of ports 2 and 4,
and the worst reads about 90 ps at SS, TT and FF alike, so
the slew is in the leaf wire and not in its buffer. Setup is +30.5 ps at SS,
power 110.1 mW, and the drop 1.73% on VDD. Not run on this database: the
post-route repair stage.
