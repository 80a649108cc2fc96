023 ECO touch-up of run 022
===========================

The ECO's touch-up stage (Kit update and ECO document, Touch-up) ran on run
022's routed ECO database with the scripts of commit ``3cf3b0b``: ``make
eco THREADS=8 FLOW_OUT=build/flow-020 ECO_OUT=build/eco-020``, which kept
every earlier step of run 022 and ran only the touch-up's two steps. It was
alone on the machine. The hold stage (``eco/hold_vt.tcl``, commit
``975ac32``) then ran on its database with the same command.

Touch-up steps
--------------

.. list-table:: Touch-up, run 023 (on run 022's ECO database)
   :header-rows: 1

   * - Step
     - Result
   * - own extraction read, constraints after it
     - setup +7.2 ps at SS, hold -0.4 ps at FF (the flow's two-corner
       session)
   * - load pins over 272 ps (85% of the limit) at either corner
     - 148 pins listed, one clock-tree pin left to the tree; 9 nets, 144
       loads behind 9 BUFx6f at their centres, as in run 022's trial
   * - slow leaf nets of clock buffers (a register clock pin over 58 ps
       at SS)
     - 2 split (``clkbuf_leaf_168`` and ``clkbuf_leaf_308``, each a
       BUFx16f with 30 registers, worst 60.0 and 59.9 ps), 15 registers to
       each copy
   * - clock gates (a register clock pin over 80 ps at SS)
     - 17 ICGx2 made ICGx4, 15 of them in port 3's staging buffer, the
       worst at 90.3 ps (``g_row[12].u_row_gate.u_icg_clone_18``, whose 6
       pins sign-off read over 60 ps at TT); a first trial at 58 ps took
       2,027 gates and was stopped before its route
   * - hold repair, 4 ps margin
     - 40 buffers on 169 endpoints under the margin; hold +4.1 ps at FF on
       the estimates; setup +7.2 ps at SS
   * - legalisation and incremental global route (354 s)
     - 68 cells new, resized or moved; 12 of the closed database's gates
       moved, which join the except list (9,604 names in
       ``frozen_except_final.toml``); 151 nets to route again
   * - detailed route, attempt 1 (24 min)
     - stopped at 40% of the first pass with DRT-1231 on
       ``g_port[0].u_staging_buffer.g_row[3].value[22]$_DFF_P_/SE``, the
       same pin as in the trial of run 022
   * - detailed route, attempt 2 (24 min), that register's 5 nets taken up
     - stopped at 70% of the first pass with DRT-1231 on
       ``g_port[7].u_dest_queue.pair_data[30]$_DFF_P_/SE``
   * - detailed route, attempt 3 (31 min of routing after 14 of pin access)
     - 0 violations after 3 passes (1,378, 53, 31, 1 and 0 on the way), 0
       markers, 0 antenna violations
   * - fill, GDS, extraction on the updated rules
     - setup +7.0 ps at SS, **hold -1.3 ps at FF** (flow's session);
       43,147 µm² of cells (53%)

The stage took 5,875 s for the route step and 354 s for the first, with a
peak of 30.6 GB. Neither stopped register lies near a new or changed
cell, and ``pin_access`` alone on the same database gave both pins an
access point; the router takes up a kept wire that meets a pin away from
the access point that it picks anew (1,378 violations after its first
pass, of 161 nets without a wire).

Hold after the route
--------------------

A timing session on ``6_eco_final.odb`` and its extraction (both corners,
the flow's way) reads two endpoints under zero at FF, both in port 3's
destination queue:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold at FF
   * - ``g_port[3].u_dest_queue.written_slot[1]$_SDFFE_PN0P_/D``, from
       ``word_address[0]`` (launch clock 205.4 ps, capture 278.4 ps)
     - -1.3 ps
   * - ``g_port[3].u_dest_queue.descriptor_beats[12][4]$_DFFE_PP_/SI``
     - -0.8 ps

The next endpoints read +4.1 ps and more. Both capture registers hang on
leaf ``clkbuf_leaf_352_clock_root_regs`` (46.9 ps of stage delay at FF),
whose own net is unchanged (21.24 fF in both extractions). Its parent net,
``clknet_6_38_0_clock_root_regs``, also drives ``clkbuf_leaf_308``, whose
split added a second BUFx16f on that net: the whole branch below
``clkbuf_6_38_0`` is clocked later, and hold falls on paths captured there.
The touch-up's hold repair saw the copy's pin but not its new wire (the
routed extraction has none for new nets), and read +4.1 ps. That split was
not needed for the limit at TT: buffer leaves read within about 5 ps of
their SS figure at TT (run 018: 61.7 ps at TT against 62 to 66 ps at SS),
and both split leaves read 60.0 ps and less at SS.

Sign-off of the touched-up database
-----------------------------------

``signoff run signoff/p2pr_eco.toml --record`` started on
``6_eco_final.odb`` and was stopped after 62 minutes, once its timing
reports were written, to make way for the hold stage's database. Its
reports (``build/signoff/p2pr_eco/timing``) read:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - hold at FF
     - -1.3 ps and -0.8 ps on the two endpoints above, +4.1 ps next, as
       the flow's session read them
   * - max slew, every corner
     - no pin over 320 ps; worst 274.2 ps at FF
       (``clkbuf_leaf_327_clock_root/A``) and 272.2 ps at SS on an SE pin
       (run 022: 14 SE pins over the limit, worst 328.2 ps)
   * - register clock-pin slew at TT
     - worst 57.4 ps (``g_port[7].u_staging_buffer.g_row[11].value[83]``),
       no pin over 60 ps (run 022: 60.5 ps on 6 pins)
   * - lock, design, size, bench, structure, coverage, mutants, equiv,
       gatesim, frozen (9,604 allowed changes), grid, rtl, drc, placement,
       lvs, crossings
     - passed before the stop

Hold stage
----------

``eco/hold_vt.tcl`` reads ``6_eco_final.odb`` and its extraction, and
swaps the launching register of each path under 2 ps of hold at FF to its
RVT twin, which shares the layout but for the implant, so that no wire
changes; a swap stays only if every setup path from that register keeps 5
ps at SS.

.. list-table:: Hold stage, run 023
   :header-rows: 1

   * - Step
     - Result
   * - ``g_port[3].u_dest_queue.word_address[0]$_DFF_P_``, SDFHx1 LVT to
       RVT
     - path to ``written_slot[1]`` from -1.3 ps; setup from it 756.0 ps at
       SS
   * - ``g_port[3].u_dest_queue.descriptor_beats[4][4]$_DFFE_PP_``, SDFHx1
       LVT to RVT
     - path to ``descriptor_beats[12][4]`` (SI) from -0.8 ps; setup from it
       505.4 ps at SS
   * - after the swaps, on a new extraction of the same wires (564 s)
     - setup +7.0 ps at SS, hold **+0.4 ps at FF**; the path to
       ``written_slot[1]`` is the worst, and with its launching register
       already RVT the stage has nothing more to swap on it

Checks on the hold stage's database
-----------------------------------

``make eco-checks THREADS=4`` (1,622 s), beside the full sign-off, on
``6_eco_hold.odb`` and ``6_eco_hold.v``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-banned-selftest``
     - no banned instance in any class; the three cases failed on their
       own class, as they must
   * - ``eco-clock``
     - insertion 404.3 / 335.2 / 302.6 ps and skew 111.8 / 103.5 / 102.6
       ps at SS / TT / FF in both modes, as on run 022's database;
       registers 292.6 to 404.3 ps at SS, SRAMs 322.0 to 352.3 ps; fails on
       insertion at SS and on skew at every corner
   * - ``eco-scan-shift``
     - all 16 chains, 44,622 flops, shift in order against the closed
       database's chain list
   * - ``eco-cells``
     - 177,579 standard cells; SLVT 0.57% (1,019 cells: the clock buffers
       and the two leaf copies), no SLVT flop

Full sign-off
-------------

``signoff run signoff/p2pr_eco.toml --record`` ran in full on
``6_eco_hold.odb`` and ``6_eco_hold.gds``, beside the ECO's checks, views
and a CI run on a clean clone, and gave **SIGNOFF PASS**: 29 checks
passed, with antenna, rebuilt, levels, faults and record not applicable
(11,570 s, peak 26.1 GB).

.. list-table:: Full sign-off of run 023's ECO database (updated rules)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +7.0 ps at SS, +185.0 at TT, +270.4 at FF; hold +19.8 ps at
       SS, +13.1 at TT, +0.4 at FF, in both modes (shift: setup over 5 ns)
   * - electrical
     - no slew, capacitance or fanout miss; worst slew 274.2 ps at FF
       (``clkbuf_leaf_327_clock_root/A``)
   * - clocks
     - register clock-pin slew 57.4 ps at TT
       (``g_port[7].u_staging_buffer.g_row[11].value[83]``), 0 of 44,622
       pins over 60 ps; port skew 37.0 / 38.5 / 40.3 ps at SS / TT / FF
       against 62.5 ps
   * - frozen
     - pins, pin order, outline and placement unchanged but for the 9,604
       names of ``frozen_except_final.toml``; no name on it without a change
   * - ir
     - 1.73% on VDD (12.1 mV, at port 0's SRAM) and 2.93% on VSS (20.5 mV,
       at ``clkbuf_6_62_0_clock_root_regs``) against 3%
   * - power
     - 116.4 mW at TT on the workload, 100% of pins annotated
   * - routing
     - 0 opens, shorts or rule violations in 180,776 signal nets, nothing
       above M7
   * - drc, lvs, grid, gatesim, equiv, crossings, coverage, mutants, bench,
       placement, macros, sdc, exceptions, constrained, corners,
       parasitics, structure, rtl, design, size, goals, lock
     - passed

Clock insertion delay and skew, which sign-off does not measure, still
miss (``make eco-clock`` above), and stay in the pending list.
