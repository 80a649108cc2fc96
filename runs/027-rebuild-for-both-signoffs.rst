027 Rebuild for the sign-off of both databases
===============================================

The ECO database has no full sign-off with a verdict on the SDC that times
``scan_en`` in shift mode (runs/025, runs/026), and the build folder with
run 026's databases was not on this machine. Run 027 builds both databases
again from commit ``c2c43ab``, to run the full ``signoff run --record`` of
the closed and then of the ECO database on the constraints and bench of
this checkout. No file that a flow stage reads has changed since run 026;
commit ``c2c43ab`` changed only the bench and the Verification document.

The machine is about twice as slow as run 026's (placement 1,189 s against
625 s), so the flow alone takes more than one session, and each stage is
kept in the build folder for the next.

Gate-level bench on the synthesis netlist
-----------------------------------------

``signoff run signoff/p2pr.toml --only gatesim -j 4`` on the synthesis
netlist of this run, before any later stage existed (``--out`` of its own,
log ``build/so-gatesim-synth.log``). All twelve runs of the bench, the new
case of ``test=queue`` among them, passed on the synthesis netlist from
three random starts and from all ones; the final-netlist half failed as it
must, with no ``6_final.odb`` yet::

    error final/build: files.odb: there is no file build/flow/6_final.odb
    pass synth/test=queue: passes from seed1, seed2, seed3, ones

Closed database
---------------

``make finish THREADS=8`` (log ``build/finish-027.log``).

.. list-table:: Run 027's flow against run 026
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, floorplan, power grid, placement
     - 184 s, 39 s, 220 s and 1,189 s (run 026: 92, 27 and 625 s for
       placement)
   * - clock tree (1,198 s)
     - registers 291.7 to 349.8 ps at SS, mean 319.1 ps, and 11,240 hold
       buffers, as run 026
   * - global route (2,469 s)
     - setup +36.4 ps at SS and hold -9.0 ps at FF after its repair
       (1,297 hold buffers, 42,639 µm² of cells, 53%), no overflow;
       registers 291.6 to 350.7 ps late at SS, mean 321.0 ps. Runs 025 and
       026 read +33.5 and -8.7 ps here with the same buffer count and
       area; run 021 read +36.4 and -9.0 ps
   * - detailed route (12,291 s)
     - 0 markers, peak 29.1 GB (run 026: 5,636 s, peak 28.6 GB)
   * - routed database on its extraction (repair stage's first report)
     - setup +53.0 ps at SS, hold -11.5 ps at FF; registers 292.8 to 361.6
       ps late at SS, mean 326.6 ps, 201 clock pins over 72 ps (run 026:
       +47.2 and -10.1 ps, 294.0 to 362.0 ps, mean 327.4 ps, 184 pins)
   * - post-route repair, global-route part (688 s)
     - 1 leaf net split (``clkbuf_leaf_14_clock_root_regs``, 30 registers,
       58.9 ps at SS; run 026 split 2), 141 slew buffers on 126 nets, 3
       cells resized, 1,212 hold buffers (run 026: 144 on 127 nets, 5 and
       1,434); setup +53.0 ps at SS and hold +8.0 ps at FF on estimates
   * - repair route, every net from its guide
     - started and stopped at once: it takes about three hours on this
       machine, more than was left of the session; the kept
       ``6_repair_groute.odb`` is its input

From the global route on, run 027's figures differ from run 026's, so its
closed database is a database of its own, not run 025's rebuilt: run 025's
sign-off does not carry over to it, and its own full sign-off is the one
that counts for it.

Still to come, each stage from the kept one before it: the repair route,
touch-up and final database (``make finish THREADS=8``), the full
``signoff run signoff/p2pr.toml --record``, then ``make eco THREADS=8``,
``make eco-checks``, ``make eco-views``, ``make scan-en-paths
PATHS_ODB=build/eco/6_eco_hold.odb`` and the full ``signoff run
signoff/p2pr_eco.toml --record``.
