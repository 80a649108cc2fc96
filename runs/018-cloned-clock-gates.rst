018 Cloned clock gates, routed, and the first ECO database
==========================================================

Run 017's final netlist failed sign-off's gate-level workload because of the
scan reorder fault, which the flow has fixed and guards since. This run
rebuilt the design from the floorplan with that fix and with the clock gates
cloned down to clusters of their registers as the flow's tree (run 017's
best trial at the tree stage), routed it, and took the closed database
through the kit-update ECO for the first time. Synthesis is run 015's
netlist, unchanged.

The flow ran from commit ``5096e20`` with the changes of this run's commit:
``P2PR_CLOCK_TREE`` now defaults to ``cloned``, the last slew repair at
global route has a 25% margin (15% before), and the ECO's detailed route
takes every net from its guide.

Tree stage
----------

Each of the 256 clock gates was copied once for each cluster of at most 24
of its registers within 30 µm (3,241 copies), each copy at its cluster's
centroid. A root buffer held at the pin drives the builder's tree to the
gates and the free-running registers, and no tree is built behind a gate.
The SRAM clock buffers were placed on the taps nearest the registers' mean.

.. list-table:: Tree and global route, run 018 (run 017's builder tree in brackets)
   :header-rows: 1

   * - Item
     - Run 018
   * - registers at SS, tree stage (placement estimates)
     - 323.0 to 423.6 ps, mean 359.4 ps (342.9 to 423.3, mean 373.9)
   * - register clock pins over 72 ps at SS, tree stage
     - 0, up to 71.7 ps (207, up to 102.3)
   * - SRAM clock pins at SS, tree stage
     - 351.0 to 364.0 ps
   * - registers at SS, global route
     - 322.4 to 420.5 ps, mean 361.8 ps
   * - register clock pins over 72 ps at SS, global route
     - 58, up to 77.3 ps
   * - hold buffers, tree stage and global route
     - 10,970 and 1,183 (15,220 and 1,288)
   * - setup and hold after global-route repair
     - +30.6 ps at SS, -9.0 ps at FF (+32.8, -2.9)
   * - global-route overflow
     - 0

The hold misses left at global route (FF) are SRAM write-data inputs
(``wd_in``) behind the word registers of the destination queues: the SRAM's
50 ps hold time against a register clocked 20 ps earlier. Repair at the
tree stage had met them on placement estimates.

Route and finish
----------------

Detailed route ended with no violations after 85 minutes (5,103 s). The
finishing stage's extraction gave +60.3 ps of setup at SS and -21.4 ps of
hold at FF. The design area is 42,572 µm² (53%), with 172,420 standard cells
besides tap, fill and decap, and 8 SRAMs.

.. list-table:: Checks on run 018's closed database
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only slack,clocks,electrical`` (6,212 s, 7.0 GB)
     - setup +56.4 ps at SS; hold -21.4 ps at FF on 714 of 94,853 endpoints
       and -5.3 ps at TT on 5; no slew, capacitance or fanout miss (worst
       slew 312 ps at SS); clock-pin slew at TT 61.7 ps on 6 of 44,622 pins
   * - ``signoff run --only gatesim`` (488 s)
     - passed, every bench run from three random starts and all ones
   * - ``make check-clock``
     - insertion 418.4 / 346.5 / 312.4 ps and skew 116.5 / 106.8 / 104.7 ps
       at SS / TT / FF, both modes; fails on insertion at SS and on skew
   * - ``make check-clock-selftest``
     - both cases failed as they must
   * - ``make scan-shift-selftest``
     - all 16 chains shift; both cases failed as they must
   * - ``make check-cells-selftest``
     - SLVT 0.60%, no SLVT flop; both cases failed as they must
   * - ``make check-floorplan-selftest``
     - passed; four cases failed as they must
   * - ``make check-port-reference-selftest``
     - passed after the check was mended (below); the bare-clock case failed
       as it must

The port reference check read only the LVT and RVT libraries, so the clock
stopped at the cloned tree's SLVT root buffer and the check failed on a
valid database ("no clock tree"). It now reads the SLVT buffers too.

Every hold miss at FF runs from a free-running ingress register of a port
into a gated staging-row register of the same port. On the worst path the
ingress register's clock arrives at 204.5 ps and the staging register's at
279.0 ps: the builder's leaf buffer above the row's gate copy drives ten
copies at 25.5 fF and takes 59.8 ps, against 18.4 ps for a leaf of 30
free-running registers at 20.6 fF. The data path is 61 ps. Routed, the
skew at SS grew to 116.5 ps from 100.6 ps at the tree stage.

ECO
---

``make eco`` ran on the closed database with the kit update (``make kit``:
104 banned cells, 1,240 rows of the extraction rules scaled).

.. list-table:: ECO steps, run 018
   :header-rows: 1

   * - Step
     - Result
   * - extraction on the updated rules (89 s)
     - closed database on the updated rules: setup +27.0 ps at SS (+60.3 on
       the installed rules), hold -21.4 ps at FF
   * - banned cells replaced
     - 13,142 INVx1 to INVx2 in place, 43 AOI221x1 split into two cells;
       9,517 of the swapped cells moved when legalised with the rest locked;
       hold at FF then -30.3 ps
   * - repair on the extracted parasitics
     - 41 buffers on 42 slew misses; 1,001 hold buffers on 1,890 endpoints;
       setup +28.8 ps at SS and hold +5.0 ps at FF; 1,085 cells added
   * - incremental global route (318 s for both steps)
     - no overflow
   * - detailed route of every net from its guide (88.8 min, 29.9 GB)
     - 0 markers, 0 antenna violations
   * - fill, GDS, extraction on the updated rules
     - setup +38.4 ps at SS, hold -0.3 ps at FF; 42,841 µm² (53%)

The checks on the ECO database are listed in the Kit update and ECO
document (Results). ``make views-selftest`` and ``make eco-views`` built the
nine hand-off views of both databases, and the views check passed on both
with the 3,327 ports of ``p2pr``; its three cases failed as they must.

``signoff run --only ir`` on the closed database (1,583 s) read 3.04%
(21.2 mV) on VDD, over the 3% limit, at the tree's BUFx24 clock buffer
``clkbuf_5_31__f_clock_root`` at (221.0, 177.9) on the top edge of port 6's
SRAM, and 2.78% (19.5 mV) on VSS at (324.8, 189.5). Run 015 read 1.77% and
3.03%. The M6 straps beside the SRAM edges brought VSS under the limit; the
rise on VDD has not yet been traced.

CI (``.ci/run``) passed on a clean clone of commit ``104a8a0`` with an empty
HOME in 1,310 s, while three sign-off runs shared the machine.

On the ECO database the same check (1,543 s) read 3.13% (21.9 mV) on VDD at
the same clock buffer and 2.80% on VSS.
