022 Kit-update ECO of run 020
=============================

The ECO of the kit update (Kit update and ECO document) ran on run 020's
closed database, which a full sign-off had passed (runs/020), with the ECO
scripts of commit ``5cc3ddb``: ``make eco THREADS=8
FLOW_OUT=build/flow-020 ECO_OUT=build/eco-020``. It is the first ECO with
the flow's 25% slew margin and the first that writes its ``[frozen]``
except list. The kit update itself (``make kit``) was the same as before:
104 banned cells and 1,240 rows of the extraction rules scaled.

ECO steps
---------

.. list-table:: ECO steps, run 022 (on run 020's closed database)
   :header-rows: 1

   * - Step
     - Result
   * - extraction on the updated rules (123 s)
     - closed database on the updated rules: setup -20.4 ps at SS, hold
       -7.2 ps at FF (both corners in one session, as the flow reads them)
   * - banned cells replaced
     - 13,142 INVx1 to INVx2 in place, 43 AOI221x1 split into two cells;
       setup -20.5 ps at SS, hold -7.2 ps at FF
   * - repair on the extracted parasitics
     - 331 slew buffers in 286 nets (292 slew misses), 6 cells resized;
       one cell given another Vt by setup repair; 338 hold buffers on 340
       endpoints; setup +17.0 ps at SS and hold +5.0 ps at FF on the
       estimates; 712 cells added in all
   * - legalisation with every unchanged cell locked
     - 9,549 cells of the closed database moved (each a swapped or resized
       cell), 43 removed (the split gates), written to
       ``frozen_except.toml``
   * - incremental global route (387 s for both steps)
     - no overflow
   * - detailed route of every net from its guide (119.7 min, 30.2 GB)
     - 0 markers after 14 iterations and the stubborn-tile passes; 0
       antenna violations
   * - fill, GDS, extraction on the updated rules
     - setup +7.2 ps at SS, hold -0.4 ps at FF (the flow's two-corner
       session); 43,141 µm² of cells (53%)

The whole ECO took 8,799 s (2 h 27 min) at eight threads, with a peak of
31.0 GB, against 6,750 s for run 018's ECO: the detailed route needed 120
minutes against 89.

The setup misses of the closed database on the updated rules all lay in
port 7's destination queue, behind the buffer tree of the ``reset_n``
register (Design review, C9). Slew repair buffered that tree, and setup at
SS rose from -20.5 to +17.0 ps on the estimates and ended at +7.2 ps after
the route.

Checks on the ECO database
--------------------------

``make eco-checks THREADS=4`` (1,377 s), beside the full sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-banned-selftest``
     - no banned instance in any class; the three cases failed on their
       own class, as they must
   * - ``eco-clock``
     - insertion 404.3 / 335.2 / 302.6 ps and skew 111.8 / 103.5 / 102.6
       ps at SS / TT / FF in both modes; registers 292.6 to 404.3 ps at SS,
       SRAMs 322.0 to 352.5 ps; fails on insertion at SS and on skew at
       every corner (the closed database reads 400.3 ps and 109.8 ps at SS)
   * - ``eco-scan-shift``
     - all 16 chains, 44,622 flops, shift in order against the closed
       database's chain list (366 s)
   * - ``eco-cells``
     - SLVT 0.57% (1,017 cells, the clock buffers), no SLVT flop

Sign-off
--------

``signoff run signoff/p2pr_eco.toml --record`` ran in full on the ECO
database (``6_eco.odb`` and ``6_eco.gds``; the configuration then read
those files), beside the ECO's checks and views, and gave SIGNOFF FAIL: 26 checks passed, and slack, clocks and
electrical failed (11,075 s, peak 27.8 GB). The rows of those three misses
were added to the pending list while the run went on, after it had read
the list.

.. list-table:: Full sign-off of run 022's ECO database (updated rules)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +7.2 ps at SS, +185.3 at TT, +268.7 at FF; hold +21.5 ps at
       SS, +13.2 at TT and **-0.4 ps at FF** on one of 94,871 endpoints
       (``g_port[0].u_ingress_port.write_data[57]`` to
       ``g_port[0].u_staging_buffer.g_row[22].value[57]``), in both modes
   * - electrical
     - **14 SE pins over 320 ps at FF**, worst 328.2 ps
       (``g_port[1].u_staging_buffer.g_row[1].u_row_gate.u_icg_clone_4/SE``),
       in both modes; none at SS or TT
   * - frozen
     - pins, pin order, outline and placement pass, with the 9,549 moved
       and 43 removed cells of the ECO's except list
   * - drc, lvs, grid, gatesim, equiv, crossings, coverage, mutants, bench
     - passed
   * - clocks
     - **register clock-pin slew 60.5 ps at TT** against 60 ps on 6 of
       44,622 pins (``g_port[3].u_staging_buffer.g_row[12].value[122]``),
       in both modes; insertion and skew are not judged by sign-off
   * - ir
     - static drop 1.73% on VDD (12.1 mV) and 2.93% on VSS (20.5 mV)
       against 3%; the closed database reads 1.73% and 2.80%
   * - power, routing, placement, sdc, exceptions, constrained, corners,
       parasitics, macros, goals
     - passed; 116.4 mW at TT (the closed database 115.2 mW)

The 14 slew misses are all loads of one net (``net46040``), which a BUFx24
(``wire46063``, a repeater of the closed flow's repair) drives to 100 SE
pins of port 1's cloned clock gates with 80 fF. The driver's output slew is
16.8 ps and its input's 122 ps; the far loads, about 25 µm from it, see
328.2 ps, so the slew is the wire's. ``repair_design`` judges the slew at
drivers and did not act on it, even with its 25% margin. Run 018's ECO
database had the same kind of miss on 13 pins.

Touch-up
--------

The touch-up stage (``eco/touchup.tcl`` and ``eco/touchup_route.tcl``,
Kit update and ECO document, Touch-up) was written from these misses and
run on the routed ECO database with ``make eco THREADS=8``, whose earlier
steps were kept. Its first two tries stopped on errors of the script: a pin
looked up by its name in the database, and a clock-tree pin that
``insert_buffer`` refused (RSZ-3017); both were mended before the run
below.

.. list-table:: Touch-up of run 022's ECO database
   :header-rows: 1

   * - Step
     - Result
   * - own extraction read, constraints after it
     - setup +7.2 ps at SS, hold -0.4 ps at FF
   * - load pins over 272 ps (85% of the limit) at either corner
     - 148 pins listed; one clock-tree pin left to the tree
       (``clkbuf_leaf_327_clock_root/A``, 273.7 ps); 9 nets, 144 loads put
       behind 9 BUFx6f at their centres (46 loads of ``net46040``)
   * - hold repair, 4 ps margin
     - 3 buffers on 8 endpoints; hold +4.2 ps at FF on the estimates
   * - legalisation and incremental global route (366 s)
     - 12 new cells, no other cell moved; 24 nets to route again
   * - detailed route of the 24 nets
     - not run to its end: started beside the full sign-off under a 22 GB
       cap on its memory, so that it could not take the sign-off's memory,
       it stopped out of memory at 10% of its first pass (16.6 GB resident,
       after 14 minutes of pin access over the whole design), and it was
       not started again in this session

The touch-up therefore has no routed database yet, and the figures of run
022 above are those of ``6_eco.odb``. The next step is ``make eco`` alone
on the machine, which keeps every earlier step, then ``make eco-checks``,
``make eco-views`` and a full ``signoff run signoff/p2pr_eco.toml`` on
``6_eco_final.odb``.
