020 Side-edge straps, routed and judged
=======================================

Run 020 is the flow of commit ``687f038``: run 018's cloned clock gates and
run 019's post-route repair, with M5 straps beside the SRAMs' side edges in
the power grid (Floorplan, Power grid) and no clock buffer moved after the
route. Synthesis is run 015's netlist. Its floorplan to global route were
built in the previous session (runs/019); this session routed it, repaired
it, finished it and ran the full sign-off on it, all with ``make`` at eight
threads in ``build/flow-020``.

Route, repair and finish
------------------------

.. list-table:: Run 020 after global route
   :header-rows: 1

   * - Step
     - Result
   * - detailed route
     - 0 violations, 0 antenna violations; 89 min (5,348 s), peak 29.1 GB
   * - before repair, on the route's extraction
     - setup +50.1 ps at SS, hold -39.3 ps at FF; registers at 312.3 to
       433.6 ps at SS (309.7 to 400.1 ps at global route); 187 register
       clock pins over 72 ps at SS
   * - repair
     - 2 leaf nets split (``clkbuf_leaf_14`` and ``clkbuf_leaf_484`` of the
       register tree, 59.8 and 66.9 ps); 182 slew buffers in 158 nets, 2
       cells resized; 1,172 hold buffers on 1,789 endpoints; +8.0 ps of
       hold at FF and +50.1 ps of setup at SS on the estimates; 1,356
       cells added; 360 s
   * - every net routed again from its guide
     - 0 violations, 0 antenna violations; 85 min (5,092 s), peak 29.5 GB
   * - finish
     - setup +42.9 ps at SS; hold -7.6 ps at FF on five input-port paths
       into ingress registers of ports 0, 2 and 3 (below); 42,896 µm² of
       cells (53%), 176,816 standard cells besides tap, fill and decap

The finishing stage's hold figure is not sign-off's. ``finish.tcl`` read
the constraints when it opened the database, before any parasitics, and
the constraints take the register nearest the mean clock arrival at that
moment as the reference of every port budget. Read the way sign-off reads
them, after the SPEF, the repaired database (before fill) gives +1.2 ps at
FF (hold touch-up trial, below). The full sign-off was started with the
pending row for hold kept, on the finishing stage's figure; it was stopped
after 13 minutes, the row removed, and started again. From run 021 the
finishing stage reads the constraints again after the SPEF.

Hold touch-up trial
-------------------

``flow/touchup.tcl`` (``make touchup`` from run 021, between repair and
finish) ran on run 020's repaired database in a scratch folder: its own
extraction (RCX, 2 min), then setup +42.9 ps at SS and hold +1.2 ps at FF,
and hold repair with a 4 ps margin found 8 endpoints and added 3 buffers
(+4.2 ps on the estimates), leaving 6 nets to route again. Its detailed
route did not run: it could not share the machine with the full sign-off.

Checks
------

.. list-table:: Project checks on run 020's database
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock-selftest``
     - both cases failed as they must
   * - ``make check-cells-selftest``
     - SLVT 0.58% (1,017 cells), no SLVT flop; both cases failed as they
       must
   * - ``make scan-shift-selftest``
     - all 16 chains shift (44,622 flops); both cases failed as they must
   * - ``make check-port-reference-selftest``
     - failed on the check's own reading (below), then passed once
       mended: the launch 2.8 ps from the registers' mean late arrival;
       the bare-clock case failed as it must

The port reference check read the constraints before the placement
parasitics and compared the input's launch, a late arrival, with the mean
of the registers' latencies taken midway between early and late. On run
020's tree that made it fail by 35 to 80 ps on a reference that neither the
flow nor sign-off uses. It now reads the parasitics first and compares with
the mean late arrival. On run 019 it had passed because the register taken
as reference lay 16 ps before the mean.
