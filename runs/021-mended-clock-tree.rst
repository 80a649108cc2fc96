021 Mended clock tree
=====================

Run 020's routed database still missed the clock targets by far: before its
post-route repair, the registers lay at 312.3 to 433.6 ps at SS on its
extracted parasitics (runs/020). This run traced the tree's late side stage
by stage on run 020's tree-stage database and mends the builder's tree
before the SRAMs are tapped (``flow/clock_split.tcl``, Clock tree document,
Mended tree). It was built with ``make`` at eight threads from the
floorplan to global route in a separate checkout of commit ``1d601db`` (the
same content as the main checkout's, so the stages' keys carry over), beside
run 020's post-route detailed route. It is not yet routed.

Trace of run 020's tree
-----------------------

At the tree stage (placement estimates, SS) run 020's registers lay at 307.3
to 411.2 ps. By unit, only port 7's staging buffer stood out: 2,266 of its
3,447 registers over 370 ps, with a median of 382 ps, against at most 378
ps for every other unit. Its latest register's path from the pin:

.. list-table:: Latest register of run 020's tree stage (port 7, staging row 3), output arrival at SS
   :header-rows: 1

   * - Stage
     - Place (µm)
     - Loads
     - Arrival (ps)
   * - root buffer at the pin
     - 1.6, 113.4
     - 1
     - 31.3
   * - long-wire repeater (BUFx10 LVT)
     - 90.8, 113.7
     - 2
     - 74.1
   * - ``clkbuf_0_clock_root``
     - 170.4, 115.3
     - 2
     - 119.0
   * - ``clkbuf_1_1_0``
     - 205.5, 115.0
     - 2
     - 144.3
   * - ``clkbuf_2_3_0`` (single load)
     - 228.0, 130.4
     - 1
     - 170.1
   * - ``clkbuf_2_3_1``
     - 189.5, 137.7
     - 2
     - 195.2
   * - ``clkbuf_3_7_0``
     - 217.9, 147.4
     - 4
     - 221.7
   * - ``clkbuf_5_31_0``, beside port 6's SRAM
     - 220.6, 174.2
     - 16
     - 249.4
   * - ``clkbuf_leaf_171``
     - 306.6, 212.2
     - 10
     - 354.9
   * - gate copy (ICGx4)
     - 305.4, 212.2
     - 17
     - 408.1

The leaf stage behind ``clkbuf_5_31_0`` took 105 ps over 124 µm, where a
level stage takes about 27 ps, and ``clkbuf_2_3_0`` is a buffer with one
load that sends the clock 46 µm back towards its parent. The builder puts
such a single-load buffer on each first-level segment of both of its trees,
and the register tree's root stands 0.7 µm ahead of its first buffer.

Trials at the tree stage
------------------------

Each trial ran the tree stage alone on run 020's placement, in a scratch
folder at four threads, with the trial's copy of the flow. The figures are
the registers' late arrival at SS on placement estimates, as the flow
reports it (``make check-clock`` takes the midpoint of early and late,
about 5% lower).

.. list-table:: Tree-stage trials
   :header-rows: 1

   * - Trial
     - Registers (ps)
     - Hold buffers
   * - run 020's tree
     - 307.3 to 411.2
     - 13,990
   * - every stage over 55 ps split; trunk repeater SLVT
     - 300.9 to 387.5
     - 12,505
   * - stages over 45 ps into the last levels and over 65 ps above split;
       early branches delayed by a 62 ps window
     - 311.0 to 375.4
     - 13,630
   * - and single-load buffers between two ``clkbuf`` buffers removed
     - 298.5 to 362.7
     - 13,533
   * - and single-load buffers between any two tree buffers removed
     - 287.9 to 349.8
     - 10,230
   * - the same with 55 ps above the last levels
     - 287.9 to 349.8
     - not read
   * - each split buffer kept in place with its copy on the far half, and a
       BUFx24 repeater on the trunk
     - 296.2 to 357.8
     - not read

The fifth trial, with a 55 ps window, is the flow of run 021. The sixth
changed two things at once and was not taken; which of them cost the 8 ps
was not read.

Run 021 to global route
-----------------------

.. list-table:: Run 021 against run 020 (``make``, eight threads)
   :header-rows: 1

   * - Stage
     - Run 021
     - Run 020
   * - tree stage, registers at SS
     - 291.7 to 349.8 ps, mean 319.1 ps
     - 307.3 to 411.2 ps, mean 347.2 ps
   * - tree stage, hold buffers
     - 11,240
     - 13,990
   * - tree stage, the mending
     - 7 single-load buffers removed, 28 copies of slow stages, 305 delay
       buffers in three rounds
     - none
   * - global route, registers at SS
     - 291.6 to 350.7 ps
     - 309.7 to 400.1 ps
   * - global route, setup at SS and hold at FF after repair
     - +36.4 ps, -9.0 ps
     - +35.1 ps, -8.6 ps
   * - global route, register clock pins over 72 ps at SS
     - 21
     - 32
   * - global route, overflow; design area
     - 0; 42,639 µm² (53%)
     - 0; 42,790 µm² (53%)

Run 020's latest register read 400.1 ps late at global route, 433.6 ps late
on the first route's extraction, and 400.3 ps on the midpoint at sign-off
(``make check-clock``, skew 109.8 ps).

Route, repair and finish
------------------------

The stages from the detailed route on were built with ``make finish`` at
eight threads in the main checkout at commit ``fdbf928``, whose stages up to
the touch-up have the same inputs as ``1d601db``, so the global route of the
separate checkout was kept. A first detailed route, started in the session
before, was stopped by the session's end in its post-processing and was
run again whole.

.. list-table:: Run 021 from the detailed route to the final database
   :header-rows: 1

   * - Stage
     - Result
   * - detailed route
     - 0 markers, 5,275 s, peak 29.1 GB
   * - routed database on its extraction (repair stage's first report)
     - setup +53.0 ps at SS, hold -11.5 ps at FF; registers 292.8 to 361.6
       ps late at SS, mean 326.6 ps; register clock-pin slew up to 82.8 ps
       at SS, 201 pins over 72 ps
   * - ``make check-clock``'s script on the routed database (run by hand on
       ``6_route.odb``)
     - insertion 334.7 ps and skew 62.2 ps at SS, 270.0 and 54.3 ps at TT,
       241.1 and 56.3 ps at FF
   * - post-route repair
     - 1 leaf split (a BUFx16f leaf of 30 registers, 58.9 ps at SS); 141
       slew buffers on 126 nets and 3 cells resized; 1,212 hold buffers for
       1,099 endpoints; hold +8.0 ps at FF on estimates
   * - repair route, every net from its guide
     - 0 markers, 4,676 s, peak 29.1 GB
   * - touch-up on the repaired database's extraction
     - no hold miss (+6.1 ps at FF); no cell changed, nothing to route
   * - final database
     - setup +54.3 ps at SS, hold +6.1 ps at FF (the flow's two-corner
       session); 42,742 µm² of cells, 53%
   * - ``make check-clock`` on the final database
     - **passed**: insertion 334.6 ps and skew 61.4 ps at SS, 270.0 and
       53.5 ps at TT, 241.4 and 56.7 ps at FF, the same in both modes;
       registers 273.2 to 334.6 ps and SRAM clock pins 297.1 to 319.6 ps at
       SS (612 s)

This is the first routed database within the clock targets: 15.4 ps under
the 350 ps insertion limit and 18.6 ps under the 80 ps skew limit at SS,
against 400.3 ps and 109.8 ps for run 020. The plan's aim for the first
closure, 320 ps and 70 ps so that the kit update's added capacitance keeps
both (Specification, Clock), is met for skew and missed by 14.6 ps for
insertion; run 022's ECO of run 020 added 4.0 ps of insertion and 2.0 ps of
skew at SS.

Sign-off and project checks
---------------------------

With ``build/flow`` pointing at run 021's folder, the full ``signoff run
signoff/p2pr.toml --record`` gave **SIGNOFF PASS** with 28 checks in 7,185
s (peak 23.0 GB), beside the project checks at four threads:

.. list-table:: Run 021's closed database
   :header-rows: 1

   * - Item
     - Result
   * - setup (``full``)
     - +54.0 ps at SS, +213.7 at TT, +293.7 at FF, from ``host1_ready``
   * - hold (``full``), both modes
     - +5.8 ps at FF (from ``ingress6_valid``), +13.3 at TT, +22.1 at SS
   * - slew (``full``)
     - no miss; worst 282.1 ps at FF on a clock gate copy's SE pin
   * - register clock-pin slew at TT (``full``)
     - 55.2 ps, no pin over 60 ps
   * - port skew at SS (``full``)
     - 30.0 ps against 62.5 ps, mean register arrival 304 ps
   * - static drop (``full``)
     - 1.73% on VDD (12.1 mV), 1.78% on VSS (12.5 mV); 114.4 mW
   * - DRC, LVS, routing, placement, gate-level bench (``full``)
     - passed
   * - ``make check-clock-selftest``
     - passed as above, and its two cases fail as they must
   * - ``make check-cells-selftest``
     - SLVT 0.77% (1,343 cells, all clock buffers), no SLVT flop; 174,516
       standard cells besides tap, fill and decap; its cases fail as they
       must
   * - ``make scan-shift-selftest``
     - all 16 chains (2,788 or 2,789 flops) shift in order through the
       final netlist; its three cases fail as they must
   * - ``make check-port-reference-selftest``
     - passed, and the bare-clock case fails as it must
   * - ``make check-floorplan-selftest``
     - 6 checks passed on the placed database, and its cases fail as they
       must
   * - ``make views`` (``VIEWS_OUT=build/views-021``)
     - all 9 views with the 3,327 ports (762 s); mean register arrival
       304.0 ps at SS and 213.0 ps at FF in the functional mode

On the kit update's extraction rules (``make updated-rc-timing`` on run
021's final database, before any ECO change), setup read +1.0 ps at SS and
hold +6.1 ps at FF, the clock 342.6 ps of insertion and 65.5 ps of skew at
SS (276.2 and 56.5 ps at TT, 245.5 and 57.9 ps at FF), and 8 register
clock pins read over 60 ps at TT (worst 60.7 ps): within both clock limits,
with 7.4 ps of insertion to spare for what the ECO adds.

Run 021 is therefore the closed database. The ECO on it (run 024) was
started once the sign-off had passed; a first start beside the sign-off
was stopped by a memory guard when free memory fell under 3 GB, after its
extraction and ECO stage had been kept.
