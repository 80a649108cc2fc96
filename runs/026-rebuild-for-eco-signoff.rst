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
