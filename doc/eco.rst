Kit update and ECO
==================

``p2pr`` is closed on the installed ASAP7 kit and then taken through the kit
update by an ECO on the closed routed database. The RTL, constraints and flow
scripts stay as they are, so ``make finish`` still rebuilds the closed
database, and the ECO is a script that starts from it. The outline, the pins,
the SRAM placement and the clock tree are kept, and the ECO database is
signed off against the same limits as the closed one, on the updated
extraction rules.

Kit update
----------

The update bans a set of cells and raises the wire capacitance per unit
length on M2 to M5 by 15%, in the router's layer RC and in the extraction
rules alike. Nothing of the kit is committed. ``make kit`` runs
``eco/kit.tcl``, which writes an updated copy of the parts that change to
``build/kit`` (``KIT_DIR``).

.. list-table::
   :header-rows: 1

   * - File
     - Source in the platform
     - Change
   * - ``setRC.tcl``
     - ``setRC.tcl``
     - ``set_layer_rc -capacitance`` of M2, M3, M4 and M5 times 1.15
   * - ``rcx_patterns.rules``
     - ``rcx_patterns.rules``
     - coupling and fringe capacitance of every table row of a wire on M2
       to M5 (OVER, UNDER, OVERUNDER, DIAGUNDER) times 1.15, 1,240 rows
   * - ``banned_cells.txt``
     - the SS Liberty of LVT, RVT and SLVT
     - the banned cells and their class, one a line

Resistance is unchanged in both files, and so are the averaged
``set_wire_rc`` lines of ``setRC.tcl``, which serve only estimates before
global routing. A wire on M1, M6 or M7 keeps its own capacitance, including
its coupling to a neighbour on M2 to M5.

The banned list is derived from the five Liberty groups that the flow reads
(AO, INVBUF, OA, SEQ, SIMPLE) in LVT, RVT and SLVT, by this rule:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
     - Cells
   * - ``drive``
     - an inverter or buffer (one input, function ``A`` or ``!A``) whose
       drive in the name is below x2, where x1 is 1, xp67 is 0.67 and x5p33
       is 5.33, in every Vt
     - 21 (INVx1, INVxp33, INVxp67, HB1xp67 to HB4xp67)
   * - ``slvt-flop``
     - a cell with an ``ff`` group in the SLVT library
     - 17 (DFF* and SDF*)
   * - ``complex``
     - an AOI or OAI cell with more than four inputs, in every Vt, the
       compound inverting gate A2O1A1O1Ixp25 counted among them
     - 66

The list holds 104 cells. Latches and clock gates are not flops under this
rule, and the non-inverting AO and OA cells stay allowed at any input count.

ECO
---

``make eco`` starts from the finishing stage's database
(``ECO_INPUT``, by default ``$(FLOW_OUT)/6_final.odb``) and never rebuilds it,
so ``make finish`` must have run. It writes to ``ECO_OUT`` (by default
``build/eco``) in six steps, each kept while its inputs are unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Writes
   * - extraction of the closed database on the updated rules
     - ``eco/extract.tcl``
     - ``6_eco_input.spef``
   * - cell replacement, repair, legalisation, incremental global route
     - ``eco/eco.tcl``
     - ``6_eco_groute.odb``
   * - detailed route, fill, views
     - ``eco/route.tcl``
     - ``6_eco.odb``, ``6_eco.def``, ``6_eco.gds``, ``6_eco.v`` (without
       fill and taps), ``6_eco.spef`` (updated rules)
   * - touch-up: load-pin slew, slow clock gates and leaves, and hold on
       the routed database's own extraction, incremental global route
     - ``eco/touchup.tcl``
     - ``6_eco_touchup_groute.odb``, ``frozen_except_final.toml``
   * - detailed route of the changed nets (up to three attempts), fill,
       views
     - ``eco/touchup_route.sh``, ``eco/touchup_route.tcl``
     - ``6_eco_final.odb``, ``.def``, ``.gds``, ``.v``, ``.spef``
   * - hold: launching registers of the last hold misses to their RVT
       twin, no wire changed, views
     - ``eco/hold_vt.tcl``
     - ``6_eco_hold.odb``, ``.def``, ``.gds``, ``.v``, ``.spef``; the
       ECO's sign-off, checks and views read these

The ECO session reads the slow and fast corners as the flow sets them up,
the updated layer RC and the extracted parasitics of the closed database at
both corners. The kit update's banned list, the flow's own dont-use list and
SLVT are kept out of every repair. Fillers are removed first. Every banned
instance is then replaced.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Replacement
   * - inverter below x2
     - INVx2 of the same Vt, in place
   * - buffer below x2 (HB*xp67)
     - BUFx2 of the same Vt, in place
   * - SLVT flop
     - its LVT twin, in place
   * - AOI221, OAI221
     - AO22x1 or OA22x2 of the first four inputs, then NOR2x1 or NAND2x1 with C
   * - AOI222, OAI222
     - AO22x1 or OA22x2 of A and B, then AOI21x1 or OAI21x1 with C1 and C2
   * - AOI32, OAI32
     - AND3x1 or OR3x1 of A1 to A3, then AOI21x1 or OAI21x1 with B1 and B2

A banned cell with no replacement in this table stops the ECO with an error.

The swapped cells are legalised with every other cell locked, and their nets
lose their wires. These nets keep the closed database's global route, and the
detailed router extends a guide to a pin that moved out of it. The
incremental global route is left to the split gates and to what repair adds,
because on a routed database the global router counts the routed wires and
every guide alike. In a first trial that took up 8,678 of the swapped
cells' nets, it had not finished after 25 minutes.

Repair then mends slew and load limits with a 25% slew and a 15% load
margin (10% for both in run 018, whose database missed the slew limit on 15
pins after its new route, as the flow's last repair at global route keeps
25%), setup, and hold with a 5 ps margin, at both corners, on the extracted parasitics. Cells that
repair adds have no extracted parasitics, and are estimated without wires
(EST-0027). The clock buffers are kept out of repair, so the tree keeps its
masters and places. The clock gates are not marked, because repair would
stop with RSZ-3006 where it buffers ``scan_en`` to their SE pins. New and
changed cells are legalised with the rest locked, their nets lose their
wires, and the incremental global route runs with ``-allow_congestion``.
Without it the global router would rip up and reroute every net through a
gcell that the routed wires overflow in its model.

Every net is then routed again from its guide: the changed nets from the
incremental global route, the others from the closed database's. In the
first trial on run 015 the unchanged nets kept their wires, and the
router's first pass stood at half its way after 25 minutes with 74,243
violations. The flow's route of the whole design from its guides (run 017)
reached 40% of that pass in 7 minutes and ended it with 85,275. A kept wire
that reaches a pin away from the access point the router picks anew is
taken up as a violation, and 5,308 nets of that database had such a wire,
so keeping the wires cost time and saved none. The cells keep their
masters and places, the clock tree's included. The rows are filled as in
the finishing stage, and the views are written as there.

Touch-up
--------

Run 022's routed ECO database missed two sign-off items by a little
(runs/022): 14 SE pins of port 1's cloned clock gates at FF, up to 328.2
ps against 320 ps, and hold at FF by 0.4 ps on one path into port 0's
staging buffer. The slew misses lie at the far end of one ``scan_en`` net
whose BUFx24 driver puts out 16.8 ps, so the slew is the wire's, and
``repair_design``, which judges the slew at drivers, leaves it. The
touch-up (``eco/touchup.tcl``, from run 022) reads the routed database's
own extraction on the updated rules, and the constraints after it. It
lists every input pin whose slew at either corner is over 85% of the 320 ps
limit (``reports/6_eco_touchup_slew.rpt``), leaves the clock tree's pins
to the tree, and puts each net's listed loads behind one BUFx6f placed at
their centre. It then repairs hold with a 4 ps margin, legalises the new
cells with every other cell locked, and takes up only the wires of the nets
whose pins changed. ``eco/touchup_route.tcl`` routes those nets, fills the
rows again and writes its views as ``6_eco_final``, which the hold stage
(below) reads.

Run 022's sign-off also read 60.5 ps of register clock-pin slew at TT on 6
pins, against 60 ps. All six hang on one of port 3's cloned clock gates, an
ICGx2 driving 8 registers spread over 12 by 19 um, whose worst pin reads
90.3 ps at SS on the routed extraction: a gate's clock pins read about 1.5
times slower at SS than at TT. The touch-up therefore gives every ICGx1 or
ICGx2 whose gated net reaches a register clock pin over 80 ps at SS (about
53 ps at TT) the flow's ICGx4, and splits each leaf net of a clock buffer
with a register clock pin over 58 ps at SS, by the rule of the flow's
post-route repair (a copy of the buffer on the same input takes the far
half of the registers). A first trial at 58 ps for the gates as well took
2,027 of them, which would have moved most of the tree, and was stopped
before its route. Cells of the closed database that the touch-up moves
join the ECO's except list in ``frozen_except_final.toml``, which
``signoff/p2pr_eco.toml`` includes.

The router keeps the extracted wires of every other net, and takes up a
kept wire that meets a pin away from the access point that it picks anew.
Run 022's first touch-up routes stopped in their first pass with DRT-1231,
a pin without an access point: an SE pin of a register in port 0's staging
buffer, far from any new cell, on a net that had not changed (the router's
pin-access step alone, run on the same database, gives that pin an access
point). ``eco/touchup_route.sh`` therefore runs the route up to three
times: the pins that stopped an attempt are listed in
``6_eco_touchup_retry_pins.txt``, and the next attempt takes up the wires
of every signal net on their cells and routes them from their guides. Any
other failure ends the stage.

Slew pass
---------

The touch-up's route changes the wires that the touch-up judged. In run
024 it took up the wire of a ``scan_en`` net in port 2's staging buffer,
whose clock gates the touch-up had made larger and moved, and routed it
again: 89 loads behind a BUFx24 at (229, 79) um, none of them over the
touch-up's 272 ps on the routed ECO database (``wire43308/A`` read 220.6
ps) and up to 334.4 ps at FF after the touch-up route, though the wire had gained only 2.2 fF (33.9 to 36.2 fF)
and the driver put out 57.4 ps. Sign-off failed on 14 of its pins at FF,
7 at TT and 3 at SS (runs/024). ``eco/slew_pass.tcl`` (from run 024)
applies the touch-up's rule once more, to ``6_eco_final`` and its own
extraction: every input pin over 85% of the 320 ps limit at either corner
(``reports/6_eco_slew_before.rpt``), the clock tree's pins left out, goes
with the other listed loads of its net behind one BUFx6f at their centre.
Only the new buffers are legalised, every cell already placed is locked,
and the stage stops with an error if one of them moves, so the touch-up's
except list stands. Only the nets whose pins changed lose their wires and
are routed again; the rows are filled again, the views written as
``6_eco_slew``, and the pins over the limit itself on the new extraction
are counted (``reports/6_eco_slew_after.rpt``).

Hold stage
----------

The touch-up's route changes the parasitics that its hold repair
estimated: in run 023 a leaf split added a second buffer on a parent clock
net, the branch below it was clocked later, and two paths captured there
read -1.3 ps and -0.8 ps of hold at FF after the route, against +4.1 ps on
the estimates (runs/023). ``eco/hold_vt.tcl`` mends such last misses
without a route. It reads ``6_eco_slew.odb`` and its extraction, and for
each path under 2 ps of hold at FF swaps the launching register to its RVT
twin, which has the same size and pins and differs only in the implant,
so that every wire stays. A swap is kept only if every setup path from
that register keeps 5 ps at SS; a start without a twin, or one already
swapped, is left and the miss stays in the log. The stage then writes the
views again from the same wires and extracts them. Its paths are read
from the timer's reports (``reports/6_eco_hold_paths.rpt``), since
``find_timing_paths`` with a corner stopped this OpenROAD on an assertion.

Frozen cells
------------

Sign-off's frozen placement item fails on any cell of the start database
that moved or is gone, and the ECO must move some of the cells that it makes
wider: with every other cell locked, a swapped cell that finds no room where
it stands goes to the nearest free place (9,517 of 13,142 in run 018). The
ECO therefore writes ``frozen_except.toml`` beside its database, with the
closed database's cells that it moved or removed as ``[frozen]``'s
``except`` list and the reason. Only a cell whose master the ECO changed
(swapped or resized) may stand in it as moved, and only a split gate as
removed; any other cell that moved or went stops the ECO with an error.
The touch-up adds the closed database's cells that it moves (the clock
gates that it makes larger) and writes the whole list as
``frozen_except_final.toml``. ``signoff/p2pr_eco.toml`` includes that
file, so the ECO must have run
before its sign-off; every other start cell, the SRAMs among them, must
keep its place, and sign-off fails a name on the list that matches no
change.

The mechanism was tried on run 018's ECO database with a list written by a
second run of ``eco/eco.tcl`` on the same closed database (``signoff run
--only frozen``): placement passed with 9,517 allowed changes, and the
check failed on the 11 names of the second run that matched no change in
the first, as it must. The second run moved 9,485 cells against the first
run's 9,474; it differed in its slew margin (25% against 10%, so repair
resized other cells) and in its thread count (four against eight).

Running
-------

.. code-block:: sh

   make finish
   make kit
   make eco THREADS=8
   make eco-checks
   signoff run signoff/p2pr_eco.toml

``make check-banned BANNED_ODB=...`` counts banned instances on any
database, and ``make updated-rc-timing UPDATED_ODB=...`` times any routed
database on the updated rules without changing it. ``UPDATED_RULES`` points
it at other rules, for example the platform's, for a comparison.

.. list-table:: Checks on the ECO database (``make eco-checks``)
   :header-rows: 1

   * - Target
     - Check
   * - ``check-banned-selftest``
     - no banned instance (``scripts/check_banned.tcl``), and each
       ``tests/cases/banned_*.tcl`` case fails on its own class
   * - ``eco-clock``
     - insertion delay and skew at SS, TT and FF in both modes on the
       updated rules (``scripts/clock_report.tcl`` with ``CLOCK_RULES``)
   * - ``eco-scan-shift``
     - shift through all 16 chains of the ECO netlist against the closed
       database's chain list
   * - ``eco-cells``
     - SLVT share and SLVT flops (``scripts/check_cells.tcl``)

``signoff/p2pr_eco.toml`` includes the same locked limits and power sources
as ``signoff/p2pr.toml``, reads ``6_eco_hold.odb`` and ``6_eco_hold.gds`` (the folder
is the entry ``eco`` of ``[vars]``), times every corner on
``build/kit/rcx_patterns.rules``, and freezes the pins, their order, the
outline and the placement against ``build/flow/6_final.odb``.

Results
-------

Run 022 is the ECO of run 020's closed database, which a full sign-off had
passed (runs/022). It replaced 13,142 INVx1 cells with INVx2 and split 43
AOI221x1 cells; 9,549 of the closed database's cells moved when they were
legalised with every other cell locked, and stand in the except list with
the 43 split gates. Repair added 331 slew buffers and 338 hold buffers, and
every net was routed again from its guide in 120 minutes with no marker.
Its full sign-off gave SIGNOFF FAIL with 26 checks passed: hold -0.4 ps at
FF on one endpoint, 14 SE pins of port 1's clock gates over 320 ps at FF
(worst 328.2 ps), and register clock-pin slew 60.5 ps at TT on 6 pins.

Run 023 is the touch-up and hold stages on run 022's database (runs/023).
The touch-up put 144 slow loads of 9 nets behind buffers, split 2 buffer
leaves, made 17 clock gates larger and added 40 hold buffers; its route of
the 151 changed nets passed on the third attempt. The hold stage then
swapped two launching registers to RVT.

.. list-table:: Checks on run 023's ECO database (``6_eco_hold``)
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-banned-selftest``
     - no banned instance; the three cases failed as they must
   * - ``make eco-clock``
     - insertion 404.3 / 335.2 / 302.6 ps and skew 111.8 / 103.5 / 102.6 ps
       at SS / TT / FF in both modes; fails on insertion at SS and on skew
       at every corner, the closed database's tree (Clock tree document)
   * - ``make eco-scan-shift``
     - all 16 chains shift in order against the closed database's list
   * - ``make eco-cells``
     - 177,579 standard cells, SLVT 0.57%, no SLVT flop
   * - ``make eco-views``
     - all nine views, with the 3,327 ports of ``p2pr``; mean clock arrival
       336.7 ps at SS and 236.2 ps at FF
   * - ``signoff run signoff/p2pr_eco.toml --record``, in full
     - SIGNOFF PASS, 29 checks (11,570 s): setup +7.0 ps at SS, +185.0 at
       TT, +270.4 at FF; hold +0.4 ps at FF, +13.1 at TT, +19.8 at SS, both
       modes; worst slew 274.2 ps; register clock-pin slew 57.4 ps at TT;
       frozen pins, pin order, outline and placement with 9,604 allowed
       changes; static drop 1.73% on VDD and 2.93% on VSS; 116.4 mW at TT;
       DRC, LVS, routing, gatesim and the rest passed

Run 024 is the ECO of run 021's closed database, whose mended tree meets
the clock limits (runs/024). It swapped 13,142 banned cells and split 43
gates, added 366 slew and 37 hold buffers, and routed every net again in
5,652 s with no marker. The touch-up put 8 nets' slow loads behind
buffers, split 1 leaf, made 22 clock gates larger and added 11 hold
buffers, and its route of 108 nets passed on the first attempt. The first
full sign-off of that database failed on 14 load pins at FF (worst 334.4 ps)
of one net that the touch-up route had routed again, and the slew pass
(above) was added: it put 28 loads of 2 nets behind buffers and routed 4
nets with no marker. The hold stage swapped no register.

.. list-table:: Checks on run 024's ECO database (``6_eco_hold``)
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-banned-selftest``
     - no banned instance; the three cases failed as they must
   * - ``make eco-clock``
     - insertion 341.2 / 275.1 / 245.1 ps and skew 64.7 / 55.8 / 57.7 ps
       at SS / TT / FF in both modes: all six pairs within 350 and 80 ps
   * - ``make eco-scan-shift``
     - all 16 chains shift in order against the closed database's list
   * - ``make eco-cells``
     - 174,984 standard cells, SLVT 0.77% (1,344 cells), no SLVT flop
   * - ``make eco-views``
     - all nine views; mean clock arrival 308.6 ps at SS and 216.1 ps at FF
   * - ``signoff run signoff/p2pr_eco.toml --record``, in full
     - SIGNOFF PASS, 29 checks (7,719 s, peak 29.3 GB): setup +10.4 ps at
       SS, +204.3 at TT, +287.4 at FF; hold +4.1 ps at FF, +13.8 at TT,
       +22.2 at SS, both modes; worst slew 271.7 ps; register clock-pin
       slew 55.3 ps at TT; port skew 30.9 ps; frozen pins, pin order,
       outline and placement with 9,554 allowed changes; static drop 1.73%
       on VDD and 1.86% on VSS; 115.6 mW at TT; DRC, LVS, routing, gatesim
       and the rest passed

The checks and views of the table were run on the database before the slew
pass as well, and passed with the same figures but for the cell count
(174,982); the slew pass changes no clock net, no scan link and no cell's
threshold voltage.

Run 018's ECO, on run 018's closed database, was the first to run to its
end. It read +38.4 ps of setup at SS and +2.6 ps of hold at FF
(``--only``), 426.0 ps of insertion and 119.6 ps of skew, 15 slew misses at
FF and SS on SE pins, and a VDD drop of 3.13% at a clock buffer beside port
6's SRAM, where the closed database's grid then had a gap (Floorplan, Power
grid). It wrote no except list, so its moved cells failed frozen placement.
