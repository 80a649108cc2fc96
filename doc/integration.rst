Integration notes
=================

``p2pr`` is one hardened block with one clock, one synchronous reset and one
supply domain. Four copies serve the four root complexes of the IO die. The
block is handed off as a set of views of its final database, and again as the
same set for the ECO database once the kit update has been taken.

Views
-----

``make views`` writes the views of the finishing stage's database
(``6_final.odb`` in ``FLOW_OUT``) to ``build/views``, and ``make eco-views``
those of the ECO database (``ECO_ODB``, by default ``build/eco/6_eco_hold.odb``, the
ECO's last stage) to
``build/eco-views``. The folders can be moved with ``VIEWS_OUT`` and
``ECO_VIEWS_OUT``. Each view has a rule of its own, so ``make -j`` builds them
in parallel, and the views are never committed. The rules depend on the
database file, not on the flow's stage targets, so no flow stage is rebuilt
for them.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Left out
   * - ``p2pr.gds``
     - layout streamed from the database with the kit's cell layouts, block
       pins copied onto their drawn layers
     - SRAM layout, metal density fill
   * - ``p2pr.v``
     - gate-level netlist with the scan chains stitched
     - fill and tap cells, supply pins
   * - ``p2pr.pg.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell
     - fill and tap cells
   * - ``p2pr.lef``
     - abstract with the signal pins at the die edge, ``VDD`` and ``VSS`` on
       the M9 straps, and an obstruction over the whole block on M1 to M9
     - antenna data, the shapes inside the block
   * - ``p2pr_slow.lib``, ``p2pr_fast.lib``
     - boundary timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), in
       the functional mode
     - paths inside the block, TT, the shift mode, power
   * - ``p2pr.spef``
     - parasitics of every signal net
     - supply nets
   * - ``p2pr_func.sdc``, ``p2pr_shift.sdc``
     - the committed constraints of each mode as read on the built tree
     - nothing

The GDS is streamed from a DEF of the database in the same way as the
finishing stage's, and for the final database it differs from that stage's
GDS only in its time stamps. The kit ships no layout for ``fakeram7_64x256``,
and the eight SRAMs stand in the GDS as empty cells of that name. The parent
must merge the SRAM's layout before its own DRC and LVS.

The LEF covers every layer from M1 to M9 over the whole block, because the
block leaves no free track to a parent router. The kit's technology LEF has
no antenna rules, so the abstract carries no antenna areas.

The timing models are written by ``write_timing_model`` on the SPEF view, in
one OpenROAD session for each corner, because with both corners loaded the
fast model would take the slow corner's clock-to-output. Each session reads
the functional mode's constraints with the clock propagated on the built tree
and ``scan_en`` free, but without ``set_driving_cell``. The model would
otherwise count the driving cell of the clock port into every arc, which
hides about 25 ps of hold from the parent. Setup, hold and clock-to-output
count from the ``clk`` pin and include the block's own tree. Every port is
registered next to its pin, and the models have no combinational arc.
``scan_en`` has setup and hold arcs to ``clk``, which the parent times at the
shift clock (Scan). ``VDD`` and ``VSS`` are written as ``pg_pin``.

The SPEF is extracted from the routed database with the kit's
``rcx_patterns.rules`` (``RCX_RULES``). For the ECO database the rules are the
kit update's copy in ``build/kit`` (``ECO_RCX_RULES``), whose M2 to M5
capacitance is 15% higher, once the kit update has been built. The kit has one
set of rules, so one SPEF serves both corners. For the final database the
SPEF equals the finishing stage's ``6_final.spef``.

The SDC of each mode is written by ``write_sdc`` after the committed
constraints have been read with the tree built and the SPEF at both corners.
The functional SDC holds ``scan_en`` at 0, and the shift SDC times it with its
input budget. Times are in ps and loads in fF, as in the kit's Liberty. Every
port delay refers to the register clock pin nearest the mean clock arrival
(``-reference_pin``), so the SDC is read with the netlist and the SPEF.

``make views`` and ``make eco-views`` end with ``flow/views_check.py``, which
fails on any view that is missing or empty. The netlist's ports are the
reference: the LEF and both models must have a pin for each of them and no
other, beside the supplies. The check also reads the design name in the SPEF
and the GDS, the clock period and propagated clock of each SDC, ``scan_en``
held at 0 in the functional SDC and given 40% of the period in the shift SDC,
and the setup and hold arcs of ``scan_en`` in both models. ``make views-selftest`` spoils one view in each case of
``tests/cases/views_*.sh`` and requires the check to fail on it.

Clock and reset
---------------

``clk`` enters at the middle of the west edge. The block's port budgets count
from the mean clock arrival at its own registers, so the parent must clock
the neighbouring root ports and the fabric interface at that latency at each
corner, within the block's skew target, from the same source as ``clk``.

.. list-table:: Clock latency of run 021's closed database and of its ECO database (run 024)
   :header-rows: 1

   * - Corner
     - Insertion delay (ps), closed / ECO
     - Skew (ps), closed / ECO
     - Mean register arrival (ps), closed / ECO
   * - SS
     - 334.6 / 341.2
     - 61.4 / 64.7
     - 304.0 / 308.6
   * - TT
     - 270.0 / 275.1
     - 53.5 / 55.8
     - 243.8 / 247.4
   * - FF
     - 241.4 / 245.1
     - 56.7 / 57.7
     - 213.0 / 216.1

Insertion delay and skew are those of ``make check-clock`` and ``make
eco-clock`` (the ECO database on the kit update's extraction rules). The
mean arrival is the one that the port budgets count from, as the views of
each database read it in the functional mode at SS and FF. It is printed in
the SDC view's log (``build/views/logs/sdc_func.log``,
``build/eco-views/logs/sdc_func.log``) for every database that is handed
off. The views write no TT model, so the TT figures are those of the full
sign-off runs of runs 021 and 024, whose mean at SS and FF equals the views'.
The limits are 350 ps of insertion delay and 80 ps of skew at every corner,
and both databases meet both at every corner. The neighbours are built to
the ECO database's figures, the database that is handed off last; the kit
update's capacitance makes it 3 to 5 ps later than the closed database.
Run 020's databases, which missed both limits, read 400.3 and 404.3 ps at
SS (runs/020 and 023).

``rst_n`` is synchronous to ``clk`` and must be asserted for at least 16
cycles, together with the root ports' links and the fabric interface, which
must drop their pending acks and partial TLPs at the same time.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pin layers
     - Budget outside the block
   * - root ports 0 to 3
     - south, west to east
     - M5, M7
     - 500 ps on ingress and egress, 625 ps on acks
   * - root ports 4 to 7
     - north, west to east
     - M5, M7
     - 500 ps on ingress and egress, 625 ps on acks
   * - host streams 0 to 7
     - east, south to north
     - M4, M6
     - 650 ps
   * - configuration, clock, reset, scan
     - west
     - M6
     - 450 ps, scan at 40% of the period

A budget is the longest delay outside the block, and the shortest is 0 ps on
every port in both directions. Inputs are timed with a BUFx4_ASAP7_75t_R
driver and outputs with a 4 fF load. The pin order within each group is given
in the Floorplan document (Pins).

Each root port's link must return exactly one flush ack for every write
delivered on its egress stream, carrying the write's ``egressN_source``.
Root ports must send no TLP prefix. The unit takes a prefix (Fmt 100) for the
first header double word of a TLP that is not a memory write, so a prefixed
write to a peer window would go to host (the Interface document, Packets and
Routing).

The fabric must accept every TLP on a host stream without waiting for any
completion or other TLP that passes through this unit. Host streams are
strictly in order per source, and non-posted requests share them with posted
writes and completions. A fabric that holds ``hostN_ready`` low until its
non-posted buffers drain can therefore deadlock two root ports that read each
other's memory. The non-posted side queue that would remove this rule is not
built (the Design review, S3).

Supplies
--------

``VDD`` and ``VSS`` form one domain. The supply pins are the M9 straps, in
groups of four 1.8 µm straps 4.2 µm apart, one group under each bump column.
The nets alternate every 25 µm, so each rail has a column every 50 µm. The
block's static drop was measured with a 16 µm bump over each group at five
rows 50 µm apart, fed at one point on each of the four straps under the pad,
so the parent's bumps must stand at these places. Coordinates count from the
lower-left corner of the die, as in the LEF.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump column centres, x (µm)
     - Bump rows, y (µm)
     - Bumps
   * - ``VDD``
     - 50.905 to 350.905, every 50
     - 13.4 to 213.4, every 50
     - 35
   * - ``VSS``
     - 25.905 to 325.905, every 50
     - 13.4 to 213.4, every 50
     - 35

Run 021's closed database read 1.73% of static drop on ``VDD`` and 1.78% on
``VSS`` against the 3% limit in its full sign-off, and its ECO database (run
024) 1.73% and 1.86%; run 020's read 1.73% and 2.80% (the Floorplan
document, Power grid), and run 020's ECO database (runs 022 and 023) 1.73%
and 2.93%. The drop of the bumps, the package and the parent's own grid is not
included and adds to the block's.

SRAMs
-----

The kit gives ``fakeram7_64x256`` a typical Liberty view alone and no
simulation model. Both timing models and the block's own timing read that one
view at SS and FF with a 10% derate, the drop analysis counts each SRAM at
6 mW, and gate-level simulation of ``p2pr.v`` uses the project's model
(``tb/models/fakeram7_64x256.sv``). Every figure that rests on the SRAM is
therefore an estimate. No port reaches an SRAM without a register between
them, so the boundary models do not depend on its view, but the block's slack
on the SRAM paths does.

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]`` with ``scan_en``
high and the shift clock at 10 ns. Each chain's polarity alternates at every
flop, so a pattern shifted out is inverted once for each flop of the chain
with an odd count. The SRAMs are outside the chains.

``scan_en`` changes only in scan test, between the last shift and the capture
and again after it. Like every scan port it has 40% of the shift period
outside the block, so each change must reach the pin within 4,000 ps of the
mean clock arrival and no earlier than that arrival. Sign-off times it in
shift mode to every SE pin and every clock gate's test enable, for setup at SS
and hold at FF. In the functional mode it must be held low.
