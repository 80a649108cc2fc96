025 scan_en timed in shift mode
===============================

Both sign-off modes held ``scan_en`` by case analysis, at 0 in func and at
1 in shift, so no corner or mode timed it to the 44,622 SE pins and the
clock gates' test enables. The flow leaves it free for hold repair but
drops its setup at the functional period, and the hand-off shift SDC and
the timing models held it too. In scan test it changes between the last
shift and the capture and again after it, with 40% of the 10 ns shift
period outside the block, so a slow net would corrupt the first cycle
after each change on the tester without showing in any simulation.

Commit ``93c2e66`` removes the case analysis from the shift mode and keeps
the scan input delay (4,000 ps max, 0 ps min, from the mean clock arrival).
The functional mode still holds ``scan_en`` at 0, and the flow's branch of
the SDC is unchanged. The hand-off shift SDC is written from the same file,
and the timing models drop the case analysis, so ``scan_en`` keeps its
setup and hold arcs. ``flow/views_check.py`` requires both, with two new
failing cases. The clock check, the CI placement check and the
updated-RC probe no longer free ``scan_en`` themselves in shift.

The databases of runs 021 and 024 were not on this machine, so run 025
rebuilds run 021's closed database from commit ``93c2e66`` (``make finish``,
eight threads). ``make scan-en-paths`` (``scripts/scan_en_paths.tcl``)
reports the worst paths from ``scan_en`` in shift mode, setup at SS and
hold at FF, for the old SDC (that of commit ``ec29572``, given as
``PATHS_SDC``) and the new one. It judges nothing. On the global-route
database it ran with ``PATHS_ODB=build/flow/6_1_grt.odb PATHS_SPEF=``,
which estimates the wires from placement.

Global route
------------

The tree stage gave run 021's figures: registers at 291.7 to 349.8 ps at
SS (mean 319.1 ps) and 11,240 hold buffers. Global route read setup
+33.5 ps at SS and hold -8.7 ps at FF after its repair (run 021: +36.4 and
-9.0 ps), with no overflow and 42,639 µm² of cells (53%).

On ``6_1_grt.odb``, with wires estimated from placement::

    scan_en paths: SS, p2pr_before.sdc, setup
    No paths found.
    scan_en paths: FF, p2pr_before.sdc, hold
    No paths found.

    g_port[0].u_host_port.host_data[60]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) 10168.13 8150.99 2017.14 (MET)
    reset_pin_n$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  251.27  275.59   24.32 (MET)

.. list-table:: Paths from ``scan_en`` in shift mode on run 025's global route, with placement wires
   :header-rows: 1

   * - SDC
     - Setup at SS
     - Hold at FF
   * - before (held at 1)
     - no path
     - no path
   * - after (timed)
     - +2,017.1 ps, arrival 8,151.0 ps at port 0's host register SE pins
     - +24.3 ps at ``reset_pin_n``'s SE pin

The setup path starts at the mean clock arrival (319.8 ps), adds the
4,000 ps outside and then runs 3,831 ps through a chain of about 60
BUFx16f buffers in series, the shape that repair gave the net at the first
placement (run 002). It meets the shift period with 2 ns to spare. The
hold path already carries two hold buffers from the flow's repair, which
times ``scan_en`` hold with the same 0 ps outside.

Detailed route
--------------

The detailed route ended with 0 markers in 10,832 s, twice run 021's
5,275 s on this slower machine, part of it beside a CI run. On
``6_route.odb``, before the routed repair, ``make views-selftest
VIEWS_ODB=build/flow/6_route.odb VIEWS_OUT=build/views-route`` wrote all
nine views and passed, and each of its five cases failed as it must,
the two new ones included::

    views: all 9 views in /work/main/build/views-route, with the 3327 ports of p2pr
    views_liberty_scan_en_untimed: failed on p2pr_fast.lib: no setup_rising arc on scan_en as expected
    views_shift_sdc_scan_en_held: failed on p2pr_shift.sdc: scan_en held at 1 as expected

The shift SDC keeps ``scan_en``'s input delay (4,000 ps max and 0 ps min
from the register clock pin nearest the mean arrival) and holds it at no
value. The functional SDC holds it at 0. The slow model gives ``scan_en`` a
setup constraint of 3,644.6 ps (rising) and 3,701.8 ps (falling) to
``clk``. The mean clock arrival reads 304.0 ps at SS and 213.2 ps at FF.

``make scan-en-paths`` on ``6_route.odb`` with that SPEF gives setup
+1,722.6 ps at SS (arrival 8,451.6 ps at port 0's host registers) and hold
+21.8 ps at FF (``reset_pin_n``'s SE pin). The routed wires cost 295 ps of
the global-route estimate's setup margin and 2.5 ps of its hold margin.

Routed repair and final database
--------------------------------

``make finish`` went on from the kept stages (log ``build/finish-025b.log``).

.. list-table:: Run 025 from the detailed route to the final database
   :header-rows: 1

   * - Stage
     - Result
   * - routed database on its extraction (repair stage's first report)
     - setup +47.2 ps at SS, hold -10.1 ps at FF; registers 294.0 to 362.0
       ps late at SS, mean 327.4 ps; register clock-pin slew up to 79.7 ps,
       184 pins over 72 ps
   * - post-route repair (673 s)
     - 2 leaf nets split (two BUFx16f leaves of 30 registers, 58.0 and
       67.9 ps at SS; run 021 split 1); 144 slew buffers on 127 nets and 5
       cells resized; 1,434 hold buffers; hold +8.0 ps at FF on estimates;
       1,585 cells new, resized or moved
   * - repair route, every net from its guide
     - 0 markers, 10,793 s (run 021: 4,676 s on the faster machine)
   * - touch-up on the repaired database's extraction (427 s)
     - no hold miss (+5.0 ps at FF); no cell changed, nothing to route
   * - final database (524 s)
     - setup +46.6 ps at SS, hold +5.0 ps at FF (the flow's two-corner
       session); 42,760 µm² of cells, 53%

``scan_en`` on the final database
---------------------------------

``make scan-en-paths`` on ``6_final.odb`` with its ``6_final.spef``, and
again with ``PATHS_SDC`` set to the SDC of commit ``ec29572``::

    scan_en paths: SS, p2pr_before.sdc, setup
    No paths found.
    scan_en paths: FF, p2pr_before.sdc, hold
    No paths found.

    scan_en paths: SS, p2pr.sdc, setup
    g_port[0].u_host_port.host_data[92]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) 10172.71 8456.55 1716.16 (MET)
    scan_en paths: FF, p2pr.sdc, hold
    reset_pin_n$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  252.97  279.16   26.19 (MET)

.. list-table:: Paths from ``scan_en`` in shift mode on run 025's final database, extracted
   :header-rows: 1

   * - SDC
     - Setup at SS
     - Hold at FF
   * - before (held at 1)
     - no path
     - no path
   * - after (timed)
     - +1,716.2 ps, arrival 8,456.6 ps at port 0's host register SE pins
     - +26.2 ps at ``reset_pin_n``'s SE pin

The setup path starts at 327.3 ps of clock arrival, adds the 4,000 ps
outside, and then passes 3 BUFx2 (two of them hold buffers) and 60
BUFx16f in series. Both paths meet with margin, so no ECO stage for
``scan_en`` is needed on this database.

Project checks on the final database
------------------------------------

.. list-table:: Run 025's closed database, project checks
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock``
     - **passed**: insertion 335.6 ps and skew 62.2 ps at SS, 270.7 and
       54.3 ps at TT, 238.8 and 54.1 ps at FF, the same in both modes;
       registers 273.4 to 335.6 ps and SRAM clock pins 296.9 to 315.9 ps at
       SS
   * - ``make check-clock-selftest``
     - its two cases fail as they must
   * - ``make check-cells-selftest``
     - SLVT 0.77% (1,344 cells), no SLVT flop; 174,752 standard cells
       besides tap, fill and decap; its two cases fail as they must
   * - ``make scan-shift-selftest``
     - all 16 chains (2,788 or 2,789 flops) shift in order through the
       final netlist; its three cases fail as they must
   * - ``make views-selftest``
     - all nine views with the 3,327 ports; mean clock arrival 304.0 ps at
       SS and 213.2 ps at FF in both modes; its five cases fail as they
       must
   * - ``make check-floorplan-selftest``, ``make check-port-reference-selftest``
     - passed on the placed and the tree database, and their cases fail as
       they must
   * - ``make xcheck xcheck-selftest depth-sweep-selftest``
     - passed, and their cases fail as they must

Sign-off
--------

The full ``signoff run signoff/p2pr.toml --record`` on this final database
started once it was written (log ``build/signoff-025.log``), beside the
project checks and the ECO's first stages, and gave **SIGNOFF PASS** with 28
checks in 14,544 s; the shift mode's and the functional mode's timing
audits took about 70 minutes each on one core. It recorded its figures in
runs/signoff.csv::

    SIGNOFF PASS p2pr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 025's closed database, full sign-off
   :header-rows: 1

   * - Item
     - Result
   * - setup
     - +46.8 ps at SS (from ``host1_ready``), +209.0 at TT, +290.0 at FF in
       func; in shift +1,716.2 ps at SS, on the ``scan_en`` path above
   * - hold, both modes
     - +5.0 ps at FF (into an SRAM of port 2), +14.5 at TT, +23.1 at SS
   * - slew
     - no miss; worst 288.4 ps at FF on a clock gate copy's SE pin
   * - register clock-pin slew at TT
     - 55.0 ps, no pin over 60 ps
   * - port skew at SS, func
     - 28.1 ps against 62.5 ps, mean register arrival 304 ps
   * - static drop
     - 1.73% on VDD (12.1 mV), 1.77% on VSS (12.4 mV); 114.5 mW
   * - coverage, mutants
     - 100% of lines and 99.7% of branches; 29 of 30 and 20 of 20
   * - DRC, LVS, routing, placement, gate-level bench, equivalence,
       crossings, exceptions, constrained, SDC
     - passed

ECO of this database
--------------------

``make eco THREADS=8`` ran its extraction and ECO stage beside the sign-off
and was stopped as its route began, since the route's 30 GB and the
sign-off's 23 GB do not fit side by side; both stages were kept. The next
session ran ``make eco THREADS=8`` again on the kept stages (log
``build/eco-025b.log``); its later stages read the files of commit
``cd5a893``. Its scripts are run 024's but for a comment in the slew pass,
and the SDC differs from run 024's only in the sign-off shift mode, which
the ECO's stages do not read.

.. list-table:: Run 025's ECO
   :header-rows: 1

   * - Stage
     - Result
   * - final database on the updated extraction rules (the ECO's own
       session)
     - setup -1.7 ps at SS, hold +5.0 ps at FF (run 021's: +1.0 and +6.1)
   * - ECO stage (542 s)
     - 13,141 banned inverters, buffers and flops swapped; 43 gates of more
       than four inputs split; 433 cells added in all; setup +27.7 ps at SS
       and hold +5.1 ps at FF on estimates; 9,515 cells moved and 43
       removed in the except list
   * - ECO route, every net from its guide
     - 0 markers, 13,825 s in all, peak 29.9 GB (run 024: 5,652 s on the
       faster machine); setup +14.5 ps at SS, hold +4.1 ps at FF on the
       updated rules (the flow's two-corner session); 42,988 µm² of cells,
       53%
   * - touch-up (global route, 430 s)
     - 127 load pins over 272 ps on 9 nets, put behind 9 new buffers; no
       leaf split; 18 clock gates ICGx2 to ICGx4 (14 of them moved); no
       hold miss; 27 cells new, resized or moved; 77 nets to route again;
       9,572 cells in the except list
   * - touch-up route, attempt 1
     - stopped after 28 minutes with DRT-1231 on one pin far from any
       change, ``u_config_regs.g_port[3].base_low_value[1]$_DFF_P_/SI``;
       ``eco/touchup_route.sh`` freed the nets of its cell and began the
       second attempt
   * - touch-up route, attempt 2
     - stopped at 70% of the first pass with DRT-1231 on two other pins
       far from any change, ``g_port[6].u_staging_buffer.g_row[2].value[92]$_DFF_P_/SE``
       and ``g_port[3].u_staging_buffer.g_row[19].value[15]$_DFF_P_/D``;
       the third and last attempt frees the nets of all three cells
   * - touch-up route, attempt 3
     - passed: 92 nets without a wire (15 of them freed on the three
       cells), 0 violations after the repair passes (1,526 after the
       first), 0 markers; with fill, GDS and extraction the stage took
       9,525 s over its three attempts; setup +14.5 ps at SS, hold +4.1 ps
       at FF; 42,989 µm² of cells, 53%
   * - slew pass (853 s)
     - 4 pins over 272 ps, all of them output ports (``scan_out[6]``
       322.1 ps, ``scan_out[4]`` 319.4, ``scan_out[12]`` 312.2,
       ``scan_out[11]`` 272.1, each at its worst corner with the SDC's
       4 fF load), which the pass leaves to their drivers; no load pin
       over 272 ps, no cell new, nothing routed again
   * - hold stage (821 s)
     - no register swapped; ``6_eco_hold``: setup +14.5 ps at SS, hold
       +4.1 ps at FF

``scan_en`` on the ECO database
-------------------------------

``make scan-en-paths PATHS_ODB=build/eco/6_eco_hold.odb`` with its
``6_eco_hold.spef`` (the updated rules), and again with ``PATHS_SDC`` set
to the SDC of commit ``ec29572``::

    scan_en paths: SS, p2pr_before.sdc, setup
    No paths found.
    scan_en paths: FF, p2pr_before.sdc, hold
    No paths found.

    scan_en paths: SS, p2pr.sdc, setup
    g_port[0].u_host_port.host_data[92]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) 10177.70 8525.72 1651.98 (MET)
    scan_en paths: FF, p2pr.sdc, hold
    reset_pin_n$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  255.38  285.44   30.06 (MET)

.. list-table:: Paths from ``scan_en`` in shift mode on run 025's ECO database, extracted on the updated rules
   :header-rows: 1

   * - SDC
     - Setup at SS
     - Hold at FF
   * - before (held at 1)
     - no path
     - no path
   * - after (timed)
     - +1,652.0 ps, arrival 8,525.7 ps at port 0's host register SE pins
     - +30.1 ps at ``reset_pin_n``'s SE pin

Both meet, 64.2 ps less setup margin than the closed database (the updated
rules' wires and the swapped buffers), so no ECO stage for ``scan_en`` is
needed on this database either.

Slew at the scan output ports
-----------------------------

The slew pass read ``scan_out[6]`` at 322.1 ps on the ECO database, with
the SDC's 4 fF load. A probe outside the repository (``openroad`` with
``set_max_transition 250`` and ``report_check_types -max_slew``) read the
same ports on the closed database's ``6_final.spef``: ``scan_out[4]``
296.3 ps, ``scan_out[6]`` 289.2, ``scan_out[12]`` 288.2 and
``scan_out[11]`` 261.8 at SS (286.9, 280.7, 278.8 and 252.6 at FF). The
drivers are the same cells on both databases (``scan_out[6]`` behind a
BUFx24), so the updated rules' wire between the driver and the pin makes
the difference. Neither the SDC nor Liberty sets a limit on a port, and
the sign-off's slew item judges cell pins, so no check fails on it; a
parent pin with a 320 ps limit would see more than that from
``scan_out[6]`` on the ECO database. It stays a listed weakness until an
ECO stage repairs it.

Checks and views of the ECO database
------------------------------------

``make eco-checks THREADS=8`` (log ``build/eco-checks-025.log``) and
``make eco-views`` (log ``build/eco-views-025.log``) ran side by side on
``6_eco_hold.odb``, beside the start of its sign-off, and both
passed::

    clock report: 6 of 6 corner and mode pairs within 350 ps insertion and 80 ps skew
    scan: 16 chains, 44622 flops, shift passed
    banned-cell check: 3 of 3 classes clear
    cell checks: 3 passed, 0 failed
    views: all 9 views in /work/main/build/eco-views, with the 3327 ports of p2pr

.. list-table:: Run 025's ECO database, project checks and views
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-clock`` (updated rules)
     - insertion 342.0 ps and skew 65.2 ps at SS, 275.5 and 56.5 ps at TT,
       242.3 and 55.8 ps at FF, the same in both modes; registers 276.8 to
       342.0 ps and SRAM clock pins 300.5 to 319.2 ps at SS
   * - ``make check-banned-selftest``
     - no banned inverter, buffer, SLVT flop or complex gate among the
       1,421,642 instances; its three cases fail as they must
   * - ``make eco-scan-shift``
     - all 16 chains (2,788 or 2,789 flops) shift in order through the ECO
       netlist against the closed database's chain list, in 630 s
   * - ``make eco-cells``
     - 175,194 standard cells besides tap, fill and decap (442 more than
       the closed database: the ECO stage's 433 and the touch-up's 9 load
       buffers); SLVT 0.77% (1,344 cells), no SLVT flop
   * - ``make eco-views``
     - all nine views with the 3,327 ports; mean clock arrival 308.8 ps at
       SS and 216.2 ps at FF in both modes; ``scan_en`` has setup and hold
       arcs to ``clk`` in both models (setup 3,714.0 ps rising at SS,
       2,194.5 ps at FF) and its input delay in the shift SDC

Sign-off of the ECO database, stopped
-------------------------------------

The full ``signoff run signoff/p2pr_eco.toml --record`` on ``6_eco_hold.odb``
started beside the checks and views above. Each item that it finished
passed: lock, design, size, bench, structure, coverage, mutants, placement,
equiv, crossings, grid, gatesim (24), frozen (5), macros, rtl, drc, lvs,
parasitics, electrical (13), slack (36), corners (14), power, exceptions,
constrained (19), clocks (10) and sdc (20), the last at 14,212 s. The
machine then stopped while the run was in its static drop analysis, and
the build folder, with both databases of this run and the sign-off's
output, was not on the machine that came back. The run gave no verdict
and recorded nothing in runs/signoff.csv, so the ECO database is not
signed off on this SDC.

Its timing outputs had been read before the stop:

.. list-table:: Run 025's ECO database, timing items of the stopped sign-off run (updated rules)
   :header-rows: 1

   * - Item
     - Result
   * - setup, func
     - +14.5 ps at SS (``reset_n`` register to port 2's arbiter
       ``beats_left[0]``), +200.2 at TT (from ``host1_ready``), +283.4 at
       FF (from ``host6_ready``)
   * - setup, shift
     - +1,652.0 ps at SS, from ``scan_en`` to port 0's host register
       ``host_data[92]`` SE pin, as ``make scan-en-paths`` gave; +2,684.5
       at TT, +3,276.5 at FF
   * - hold, both modes
     - +4.1 ps at FF (into port 0's queue ``pair_data[52]``), +14.5 at TT,
       +22.8 at SS
   * - slew
     - no miss; worst 271.4 ps at SS on a gate's input, 255.9 at TT, 268.7
       at FF on a clock gate's SE pin in port 1's staging rows
   * - register clock-pin slew at TT
     - 57.1 ps, no pin over 60 ps
   * - static drop
     - not reached; the power item passed, but its figure was not read
       before the stop

Run 026 rebuilds this run's databases from the committed files and signs
the ECO database off.
