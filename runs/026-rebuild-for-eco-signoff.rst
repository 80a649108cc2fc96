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
   * - ECO route, every net from its guide (log ``build/eco-026b.log``,
       the kept ECO stage resumed in the next session)
     - 0 markers in 6,625 s, peak 30.0 GB (run 025: 13,825 s); setup +14.5
       ps at SS, hold +4.1 ps at FF on the updated rules (the flow's
       two-corner session); 42,988 µm² of cells, 53%, as run 025
   * - touch-up (global route, 313 s)
     - 127 load pins over 272 ps on 9 nets, put behind 9 new buffers; 18
       clock gates ICGx2 to ICGx4 (14 of them moved); no hold miss; 77 nets
       to route again; 9,572 cells in the except list, as run 025
   * - touch-up route, attempts 1 and 2
     - each stopped with DRT-1231 on the pins of run 025's attempts
       (``u_config_regs.g_port[3].base_low_value[1]$_DFF_P_/SI``, then
       ``g_port[6].u_staging_buffer.g_row[2].value[92]$_DFF_P_/SE`` and
       ``g_port[3].u_staging_buffer.g_row[19].value[15]$_DFF_P_/D``)
   * - touch-up route, attempt 3
     - 92 nets without a wire (15 freed on the three cells), 1,526
       violations after the first pass and 0 after the repair passes, 0
       markers; 5,329 s over the three attempts with fill, GDS and
       extraction; setup +14.5 ps at SS, hold +4.1 ps at FF; 42,989 µm²,
       as run 025
   * - slew pass (641 s)
     - the same 4 output ports over 272 ps (``scan_out[6]`` 322.1 ps,
       ``scan_out[4]`` 319.4, ``scan_out[12]`` 312.2, ``scan_out[11]``
       272.1), left to their drivers; no load pin over 272 ps, nothing
       changed
   * - hold stage (492 s)
     - no register swapped; ``6_eco_hold``: setup +14.5 ps at SS, hold
       +4.1 ps at FF, 42,989 µm² of cells

Every ECO stage thus gives run 025's figures on the rebuilt database.

``scan_en`` on the ECO database
-------------------------------

``make scan-en-paths PATHS_ODB=build/eco/6_eco_hold.odb`` with its
``6_eco_hold.spef`` (the updated rules), first with ``PATHS_SDC`` set to
the SDC of commit ``ec29572`` (log ``build/scan-en-026.log``)::

    scan_en paths: SS, p2pr_before.sdc, setup
    No paths found.
    scan_en paths: FF, p2pr_before.sdc, hold
    No paths found.

    scan_en paths: SS, p2pr.sdc, setup
    g_port[0].u_host_port.host_data[92]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) 10177.70 8525.72 1651.98 (MET)
    scan_en paths: FF, p2pr.sdc, hold
    reset_pin_n$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  255.38  285.44   30.06 (MET)

The worst setup path from ``scan_en`` in shift mode has +1,652.0 ps at SS
and the worst hold path +30.1 ps at FF, as on run 025's ECO database.

Checks, views and picture of the ECO database
---------------------------------------------

Beside each other, on ``6_eco_hold.odb``:

- ``make eco-checks THREADS=8`` (log ``build/eco-checks-026.log``): every
  check passed. No banned instance (the three bad cases fail on their own
  class); 342.0 ps of insertion and 65.2 ps of skew at SS, 275.5 and 56.5
  at TT, 242.3 and 55.8 at FF on the updated rules, SRAM clock pins
  included; all 16 chains of 2,788 or 2,789 flops shift; SLVT 0.77% of
  the cells, no SLVT flop.
- ``make eco-views`` (log ``build/eco-views-026.log``): all 9 views pass
  their check, with the 3,327 ports of ``p2pr``.
- ``make doc/layout_eco.png``: every pixel equals the committed picture of
  run 025's ECO database (``compare -metric AE``: 0), so the committed file
  is kept.

Still to come: the full ``signoff run signoff/p2pr_eco.toml --record`` on
``6_eco_hold.odb``, which did not fit in this session's time once the ECO
had ended.
