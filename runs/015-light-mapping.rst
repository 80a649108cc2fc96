015 Light ABC mapping on the frozen outline
===========================================

Run 013's netlist held 151,840 cells besides buffers and ties against the
sign-off ceiling of 150,000. Of its 15,340 inverters, about 11,400 sit right
after a flop, since the only flop with a scan twin has QN alone, and the
platform's ABC speed script restructures the logic five times over. Trials
outside the flow, each compared with the flow's netlist by ABC's equivalence
check with every flop cut, gave:

.. list-table:: Synthesis trials (unplaced slack at SS, no wires)
   :header-rows: 1

   * - Mapping
     - Cells besides buffers and ties
     - Worst slack
     - Register to register
   * - platform speed script (run 013)
     - 151,844
     - +320.0 ps
     - +631.8 ps
   * - ABC_AREA = 1
     - 162,661
     - +339.2 ps
     - +649.4 ps
   * - inverter on D instead of QN
     - 145,803
     - +302.6 ps
     - +622.8 ps
   * - one light pass (``&dch; &nf -p``, then buffering and sizing)
     - 141,223
     - +349.5 ps
     - +608.1 ps

The flow takes the light pass, through ``flow/synth.tcl``, which swaps the
script of the platform's ``abc`` call. Differences of 20 ps between the
trials are within what ABC's output load alone moves them, so the
register-to-register figure is judged after placement.

The core stays as frozen at RTL freeze (360.45 × 224.64 µm), so the start
utilization is 48.6% where run 013 had 49.96%. A first try let the floorplan
size the core from the new netlist again, which shrank the die to 357.80 ×
223.83 µm. That breaks the freeze, so the run was stopped at the start of
detailed routing.

.. list-table:: Run 014 (speed mapping) and run 015 (light mapping) on the same floorplan and clock settings
   :header-rows: 1

   * - Stage
     - Run 014
     - Run 015
   * - placement, worst setup slack
     - +137.4 ps
     - +105.6 ps
   * - placement, register to register
     - +188.8 ps
     - +207.8 ps
   * - tree stage, registers' latency at SS (M7 RC)
     - 344.1 to 398.9 ps
     - 335.4 to 399.8 ps
   * - hold buffers, tree stage
     - 17,605
     - 17,263
   * - global route, setup at SS and hold at FF
     - +32.9 ps, -12.3 ps (hold margin 5 ps)
     - +51.6 ps, +2.3 ps (hold margin 20 ps)
   * - global route, registers' latency at SS
     - 353.9 to 405.2 ps
     - 344.7 to 417.1 ps
   * - hold buffers, global-route stage
     - 593
     - 39,758

The worst placed path is still the host ready input into the host output
stage, which lost 32 ps to the lighter mapping, while the register paths
gained 19 ps. The 20 ps hold margin took 39,758 buffers at global route,
57,021 in all. The last buffers of their chains drive 37,949 scan inputs,
1,276 data inputs and 6,992 other pins: a chain link between neighbouring
flops has almost no delay of its own.

Clock-pin slew
--------------

Run 013's sign-off found 17 register clock pins over the 60 ps slew limit at
TT. The trees of runs 013 and 015 were compared on the same estimate (global
route after the tree stage, slow corner), where 60 ps counts as a marker:

.. list-table:: Register clock pins over 60 ps at SS, global route after the tree stage
   :header-rows: 1

   * - Tree
     - Pins over 60 ps
     - Worst
   * - run 013, built for M5's RC, clock on M4 to M7
     - 38
     - 123.2 ps
   * - run 015, built for M7's RC, clock on M5 to M7
     - 334
     - 120.4 ps
   * - run 015's tree, clock on M4 to M7
     - 337
     - 118.1 ps
   * - run 015 placement, clusters of 30 µm in place of 60 µm
     - 275
     - 173.0 ps

These estimates run high: run 013's worst pin read 123.2 ps here and 90.1 ps
in sign-off. The worst pins sit on leaf nets of the staging rows' gated
clocks, 8 to 12 registers over 40 to 64 µm behind one BUFx24. Built for M7's
RC, the tree leaves longer leaf wires than the routed M5 and M6 wires can
drive within 60 ps, and the clock's lowest layer makes no difference. Smaller
clusters help little. The M7 setting stays in this run, because it gains 20 to
26 ps of insertion delay and both targets are missed either way. The leaf nets
need their own buffering after the tree, which is not yet in the flow.

Routing and sign-off checks
---------------------------

Detailed routing took 88 minutes at eight threads and left no marker and no
antenna violation. With the M7 bars gone, 18 mm of signal wire went to M7,
against 1.3 mm in run 013. The final database holds 226,388 instances before
fill, 46,621 µm² of cells (58% of the core). Flow extraction gave +76.3 ps of
setup at SS and -12.9 ps of hold at FF.

The full ``signoff run`` takes 2 h 40 min on this database's size, so run
015 was judged by ``--only`` runs on the checks its changes touch::

    FAIL  size    2 of 3 items passed   (only the stale pending row)
    FAIL  drc     3 of 4 items passed   (only the stale pending row; 171 of 851 windows)
    OPEN  slack   32 of 36 items passed
      fail hold/func/FF: -0.020781 ns, scan_in[0] to g_port[0].u_ingress_port.write_data[71]$_DFF_P_/SI;
           122 of 91612 endpoints miss
    OPEN  electrical  11 of 13 items passed
      fail slew/func/SS: 2 pins over; worst place22651/A 0.3483 ns (at most 0.32)

.. list-table:: Run 013 (full sign-off) and run 015 (``--only``)
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 015
   * - cells besides buffers and ties
     - 151,840
     - 141,223
   * - DRC markers judged
     - 55 (M7.W.2, M9.W.5)
     - 0
   * - setup at SS
     - +30.5 ps
     - +84.2 ps
   * - hold at FF, endpoints missing
     - -12.9 ps, 60
     - -20.8 ps, 122
   * - hold at TT
     - +1.0 ps
     - -10.0 ps, 10 endpoints
   * - slew misses at SS
     - 69, worst 416 ps
     - 2, worst 348 ps
   * - clock insertion at SS, skew
     - 396.6 ps, 66.5 ps
     - 393.1 ps, 76.2 ps
   * - register clock pins over 60 ps at TT
     - 17, worst 90.1 ps
     - 208, worst 104.5 ps
   * - static drop, VDD and VSS
     - 1.73%, 1.37%
     - 1.77%, 3.03%

The 20 ps hold margin did not reach the port paths. 119 of the 122 misses at
FF start at input ports, whose budgets count from the mean clock arrival, and
end at ingress registers. Every endpoint had at least +2.3 ps at global route,
so these paths lost more than 20 ps between the global-route estimate and
sign-off's extraction. The scan shift passed through all 16 chains of the
final netlist, SLVT is 2.55% of the instances, and structure and equivalence
passed on the new netlist.
The drop analysis (``--only ir,lvs``) passed LVS and failed the drop on VSS::

    fail drop/VSS: 3.0317 % (at most 3), 21.2 mV at clkbuf_6_62_0_clk_regs (329.346, 189.54)
    pass drop/VDD: 1.7671 % (at most 3), 12.4 mV at clkbuf_leaf_150_clk_regs (259.956, 165.51)

Over 20 µm squares the VSS drop stays under 10 mV everywhere but in the strip
just above the north SRAMs (y = 180 to 200 µm), where four squares read 17 to
21 mV. Run 013's grid read 1.37% on VSS. In the grid of run 015 the VSS M6
strap nearest the north SRAMs' top edge lies at y = 187.24 to 187.52 µm, on
the edge itself (the SRAMs end at 187.49 µm), while the M5 straps stop at the
SRAMs' 2 µm halo. The rails in the 8.5 µm between the halo and the next VSS M6
strap (y = 198.04 µm) are therefore fed from one side only, whereas a VDD
strap runs through the middle of the strip (y = 192.64 µm). Run 013's grid had
the same M5 and M6 straps, with its M8 straps stacked on the M6 straps over
their whole length. A VSS strap inside that strip, or more M6 to M8 joins,
should lift it; neither was tried.

The clock check (``--only slack,clocks,electrical``, 93 minutes, most of it
in the timing audits) confirmed the estimate of the tree::

    fail slew/func/TT: 104.45 ps (at most 60), g_port[3].u_staging_buffer.g_row[13].value[11]$_DFF_P_/CLK;
         208 of 44622 pins over

Its other eight items passed. Not run on this database: the full
``signoff run``.
