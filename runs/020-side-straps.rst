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

Full sign-off
-------------

``signoff run signoff/p2pr.toml --record`` on run 020's database ran to its
end in 9,195 s (2 h 33 min, peak 21.0 GB): **SIGNOFF PASS**, 28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not
applicable.

.. list-table:: Full sign-off of run 020 (flow of commit ``687f038``)
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, structure, placement, coverage, equiv,
       mutants, crossings, gatesim, rtl, macros, grid, parasitics, corners,
       exceptions, constrained, sdc, goals
     - passed
   * - drc
     - passed; the deck ran on 171 of 851 windows
   * - lvs, routing
     - passed
   * - power
     - 115.2 mW on the workload at TT
   * - ir
     - VDD 1.73% (12.1 mV, at port 0's SRAM), VSS 2.80% (19.6 mV, at
       ``clkbuf_6_61_0_clock_root_regs`` above port 7's SRAM)
   * - electrical
     - no miss; worst slew 305.4 ps at FF on a gate copy's SE pin
   * - clocks
     - clock-pin slew 55.6 ps at TT, no pin over 60 ps; port skew 35.6,
       36.9 and 38.6 ps at SS, TT and FF against 62.5 ps
   * - slack
     - setup +42.9 ps at SS, +206.0 ps at TT, +285.1 ps at FF; hold +23.5
       ps at SS, +14.6 ps at TT and +1.2 ps at FF, in both modes
   * - record
     - 14 figures written to ``runs/signoff.csv``

``make check-clock`` (run directly on the database, since ``make`` would
have rebuilt it with the newer flow) read insertion 400.3, 332.2 and 300.1
ps and skew 109.8, 101.9 and 101.2 ps at SS, TT and FF in both modes, and
failed on both, as on run 019. Hold buffers: 13,990 at the tree stage,
1,182 at global route and 1,172 in the post-route repair (16,344).

Hand-off views
--------------

``make views-selftest`` on run 020's final database (``VIEWS_OUT`` in its
own folder, four threads, one view at a time) built all nine views (GDS,
netlist with and without supply pins, LEF, SPEF, slow and fast Liberty, the
SDC of each mode) in 1,212 s, peak 5.4 GB, and the views check found all
3,327 ports of ``p2pr`` in each; its three cases (an empty GDS, a LEF pin
and a Liberty pin left out) failed as they must.

Updated rules (C9)
------------------

``make updated-rc-timing`` on run 020's final database, extracted with the
kit update's rules (15% more capacitance on M2 to M5), 694 s at four
threads: setup -20.4 ps at SS on 13 endpoints, hold +0.8 ps at FF in both
modes, insertion 408.2 / 338.6 / 305.6 ps and skew 114.0 / 105.3 / 104.2
ps at SS / TT / FF, and register clock-pin slew up to 61.1 ps at TT on 8
pins. The closed database's +42.9 ps of setup thus falls by 63 ps, against
33 ps on run 018 and 9 ps on run 019. The script reports no paths, and the
13 missing paths were not read; on the kit's own rules sign-off's worst
setup path is ``reset_n``'s buffer tree of about 1 ns of M2 to M5 wire into
port 7's queue, which the added capacitance would slow most. The ECO repairs setup and slew on these rules; run 020's
ECO has not run.
