016 Post-route repair on extracted parasitics
=============================================

Run 015's sign-off failed hold at FF on 122 endpoints, worst -20.8 ps, and
slew at SS on two pins, worst 348 ps against 320 ps. Every one of the hold
endpoints had at least +2.3 ps at global route. This run finds where the
flow's estimates and sign-off's extraction part on those paths, and runs the
post-route repair stage (``make repair``) on run 015's routed database with
an incremental detailed route.

Port paths at FF
----------------

Sign-off's misses, by startpoint (FF, func; shift gave the same):

.. list-table::
   :header-rows: 1

   * - Start
     - Endpoints
     - Worst
   * - ingress data inputs, 51 of them on port 2 and 29 on port 3
     - 101
     - -15.6 ps
   * - ingress framing (sop, eop, valid)
     - 9
     - -8.9 ps
   * - ready inputs (egress3, egress7, host3, host6)
     - 5
     - -17.6 ps
   * - ``scan_in[0]`` and ``scan_in[1]``
     - 2
     - -20.8 ps
   * - flush acks
     - 2
     - -0.2 ps
   * - registers (chain links into SI)
     - 3
     - -3.1 ps

Apart from the three chain links, each ends at an ingress register or a ready
input's own register at the die's south or north edge. Each of these paths
was timed in the flow's own sessions on run 015's databases, and split into
its launch (the input delay's reference register, early), its data path, and
its capture (the register's clock, late). The means over the 119 port paths
at FF:

.. list-table:: Hold at FF on sign-off's 119 port-path misses, means (ps)
   :header-rows: 1

   * - Parasitics, reference register
     - Reference
     - Data path
     - Capture
     - Slack
     - Worst of the 122
   * - placement estimate, read with the constraints (hold repair's view)
     - 227.3
     - 71.3
     - 257.5
     - +25.9
     - +10.4
   * - global-route estimate, read with the constraints
     - 222.7
     - 70.9
     - 258.6
     - +19.3
     - +3.6
   * - global-route estimate, chosen on it
     - 212.4
     - 70.9
     - 258.6
     - +9.0
     - -4.1
   * - extracted, read with the constraints
     - 228.3
     - 65.7
     - 275.1
     - +3.0
     - -12.9
   * - extracted, chosen on it
     - 220.8
     - 65.7
     - 275.1
     - -4.5
     - -20.4
   * - sign-off
     - 220.4
     - 
     - 
     - -4.8
     - -20.8

The registers' mean clock arrival at FF was 228.3 ps on placement
parasitics, 227.6 ps at global route and 237.7 ps extracted.

Three things part the flow from sign-off:

* The reference register. ``at_mean_arrival`` picks the register nearest the
  mean clock arrival as the timer sees it when the constraints are read, and
  every flow stage read them before any parasitics were set. The register it
  picked, ``g_port[4].u_dest_arbiter.beat_eop``, is clocked 10.3 ps later
  than the one nearest the mean at global route and 7.5 ps later once
  extracted, so every port path looked that much better in the flow. Sign-off
  reads the constraints after its parasitics. With them read after the SPEF,
  the flow's worst hold at FF went from -12.9 ps to -20.4 ps, and setup at SS
  from +76.3 ps to +83.5 ps, against sign-off's -20.8 ps and +84.2 ps.
* The capture clock. The ingress registers are clocked 16.5 ps later
  extracted than at global route. The tree above their leaf buffers gained
  10.1 ps, as the mean did, and their leaf stage (buffer and leaf net) 7.1 ps
  more: 35.0 ps at global route against 42.1 ps extracted. On the worst path
  ``clkbuf_leaf_499_clk_regs``, which drives 30 registers, went from 40.6 ps
  to 51.7 ps.
* The data wires. Extracted, the data paths are 5.2 ps faster than their
  global-route estimate. On the worst path the wire from ``scan_in[0]``'s
  input buffer to the SI pin fell from 47.5 ps to 25.8 ps.

With the reference chosen on each, these account for the 13.5 ps that the
mean slack lost from global route to extraction (+8.4 ps from the reference,
-16.5 ps from the capture clock, -5.2 ps from the data wires, -0.2 ps from
the hold time). Wire parasitics themselves do not differ: the flow's SPEF of
run 015's final database is byte for byte sign-off's, apart from its date.
The corner makes 0.4 ps: with both corners loaded, the flow's reference is
the register nearest the mean at SS and FF together, and sign-off's the one
nearest it at FF alone.

The 20 ps margin of the global-route stage added no buffer to these paths
(see the table of hold buffers below): on placement parasitics, and with the
reference read before them, the worst of these endpoints stood at +10.4 ps,
and that stage's repair ended with RSZ-0064 at +11.2 ps.

Repair stage
------------

``flow/repair.tcl`` reads the routed database, sets placement estimates,
reads the SPEF of both corners over them and only then the constraints, so
its reference register is chosen on extracted parasitics as sign-off's is.
The placement estimates stay on the nets that repair changes. In incremental
global routing it repairs slew and load with margins of 10%, then hold with a
5 ps margin and a 10 ps setup margin, legalises with every unchanged cell
locked, and destroys the wires of the nets whose pins changed::

    6_repair_before slow: setup WNS 83.5 ps, hold WNS 3.4 ps
    6_repair_before fast: setup WNS 306.0 ps, hold WNS -20.4 ps
    [INFO RSZ-0038] Inserted 30 buffers in 22 nets.
    [INFO RSZ-0046] Found 296 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 325 hold buffers.
    6_repair_estimated slow: setup WNS 37.6 ps, hold WNS 19.9 ps
    6_repair_estimated fast: setup WNS 286.7 ps, hold WNS 5.0 ps
    repair: 359 cells added, 359 new or resized, 709 of 221180 nets without wires, 6066 guides

The first attempt left every net's guides in place. The global route's guides
stay on each net after detailed routing, and ``global_route -end_incremental``
replaces only those of the nets it routes again, so the router read all of
them, assigned tracks to all of them and began its first pass over the whole
die as on an unrouted database::

    [INFO DRT-0157] Number of guides:     2225569
    [INFO DRT-0184] Done with 1021350 vertical wires in 13 frboxes and 776812 horizontal wires in 8 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:38, memory = 21308.12 (MB).

Run 015's full route read 2,223,068 guides, assigned 1,020,262 vertical
wires and stood at 1:52 and 13 GB at the same point. The process held 32 GB
by then and was stopped. The stage now clears the guides of every net that
keeps its wires, so that only the 709 nets without wires carry guides.

The second attempt, with the guides cleared, reached the router's first pass
at 10.0 GB (10.5 GB peak) against 21.3 GB for the first, and was stopped
there to free the machine for other runs, so it is not yet shown that the
router keeps the routed nets or how long the pass takes.

Sign-off
--------

No repaired database was written, so sign-off has not judged one. The
figures above are the flow's own, on run 015's extracted parasitics.

Hold buffers by endpoint
------------------------

``scripts/hold_buffers.tcl`` counts a database's hold buffers (``hold*``) by
what their chains reach. It follows each buffer's output through further hold
and plain buffers to the pins they end at, and its input back through them to
its start. A buffer whose chain starts at an input port counts as port path;
otherwise a chain that reaches an SI pin counts as scan input, one that
reaches a D pin or an SRAM pin as data, and the rest as other pins (logic
inputs and scan enables). With an earlier database given, the buffers already
in it are counted apart::

    HOLD_ODB=build/flow/6_route.odb HOLD_EARLIER=build/flow/5_cts.odb \
      openroad -no_init -exit scripts/hold_buffers.tcl

.. list-table:: Run 015's hold buffers
   :header-rows: 1

   * - Kind
     - Tree stage (margin 5 ps)
     - Global-route stage (margin 20 ps)
   * - port path
     - 4,725
     - 0
   * - scan input
     - 3,504
     - 38,563
   * - data (D and SRAM pins)
     - 3,313
     - 270
   * - other pins
     - 5,721
     - 925
   * - all
     - 17,263
     - 39,758

Of the 20 ps margin's buffers, 97% went to scan inputs and none to a port
path.

Not run
-------

- The detailed route of the repair stage to its end, and sign-off on its
  database.
- The hold-buffer count of run 017, whose scan reorder has since been fixed.
- The repair stage stays out of the chain to ``finish`` until its route is
  shown to take up only the changed nets.
