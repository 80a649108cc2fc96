026 Rebuild of run 025 for the ECO sign-off
===========================================

Run 025's ECO sign-off stopped with the machine before its verdict, and the
build folder, with run 025's closed and ECO databases, was not on the
machine that came back (runs/025). Run 026 builds both again from the
committed files, the flow with ``make finish`` at its eight threads (log
``build/finish-025c.log``), so that the ECO database can be signed off on
the SDC that times ``scan_en`` in shift mode. The flow's inputs are those
of run 025: no file that a flow stage reads has changed since commit
``93c2e66``.

Closed database
---------------

Each stage is compared with run 025's figures.

.. list-table:: Run 026's flow against run 025
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, floorplan, power grid, placement
     - 92 s, 27 s, and 625 s for placement
   * - clock tree (649 s)
     - registers 291.7 to 349.8 ps at SS, mean 319.1 ps, and 11,240 hold
       buffers, as run 025
   * - global route (1,881 s)
     - setup +33.5 ps at SS and hold -8.7 ps at FF after its repair (1,297
       hold buffers), 42,639 µm² of cells (53%), as run 025
   * - detailed route
     - 0 markers in 5,636 s, peak 28.6 GB (run 025: 10,832 s, part of it
       beside a CI run)
   * - routed database on its extraction (repair stage's first report)
     - setup +47.2 ps at SS, hold -10.1 ps at FF; registers 294.0 to 362.0
       ps late at SS, mean 327.4 ps, 184 clock pins over 72 ps, as run 025
   * - post-route repair (429 s)
     - the same 2 leaf nets split (58.0 and 67.9 ps at SS), 144 slew
       buffers on 127 nets, 5 cells resized, 1,434 hold buffers, hold
       +8.0 ps at FF on estimates, 1,585 cells new, resized or moved, as
       run 025
   * - repair route, every net from its guide
     - 0 markers in 5,778 s, peak 29.0 GB (run 025: 10,793 s)
   * - touch-up on the repaired database's extraction (318 s)
     - no hold miss (+5.0 ps at FF); no cell changed, nothing to route, as
       run 025
   * - final database (358 s)
     - setup +46.6 ps at SS, hold +5.0 ps at FF (the flow's two-corner
       session); 42,760 µm² of cells, 53%, as run 025

``make doc/layout.png`` from this final database gives a picture whose
pixels all equal those of the committed one, made from run 025's final
database (ImageMagick ``compare -metric AE``: 0 pixels differ; the files
differ only in their metadata, so the committed picture is kept). With
every stage's figures equal as well, run 026's closed database is taken as
run 025's rebuilt. Run 025's full sign-off of that database (SIGNOFF PASS,
28 checks) is not run again here; the ECO sign-off below reads this
rebuild.

ECO
---

``make eco THREADS=8`` on this final database (log ``build/eco-026.log``),
with the scripts of commit ``cd5a893`` (unchanged since), as run 025's.

.. list-table:: Run 026's ECO against run 025's
   :header-rows: 1

   * - Stage
     - Result
   * - final database on the updated extraction rules (the ECO's own
       session)
     - setup -1.7 ps at SS, hold +5.0 ps at FF, as run 025
   * - ECO stage (330 s)
     - 13,141 banned inverters, buffers and flops swapped; 43 gates of more
       than four inputs split; 433 cells added in all; setup +27.7 ps at SS
       and hold +5.1 ps at FF on estimates; 9,515 cells moved and 43
       removed in the except list, as run 025
   * - ECO route, every net from its guide
     - began at the end of this session's time and was stopped with it;
       the next session builds it from the kept ECO stage

Still to come: the ECO route, touch-up, slew pass and hold stage, then
``make eco-checks``, ``make eco-views`` and the full ``signoff run
signoff/p2pr_eco.toml --record`` on ``6_eco_hold.odb``.
