# polypore-p2pr

`p2pr` is the peer-to-peer posted-write ordering unit of a PCIe root complex
with eight root ports. A memory write whose address falls in another root
port's downstream window is queued for that port and leaves on its egress
stream; every other TLP leaves in order on the source's host stream to the
coherent fabric. A TLP is released only when its source has no write
outstanding to any other destination, so producer-consumer order holds
across peers and host memory. The block is one flat hardened level in ASAP7
with eight fakeram7_64x256 SRAMs, built for 800 MHz at the SS corner.

![ECO database of run 025](doc/layout_eco.png)

The picture is the ECO database of run 025, the kit update taken on run
025's closed database (`doc/layout.png`): the
eight SRAMs of the destination queues, ports 0 to 3 along the south edge
and 4 to 7 along the north edge, the crossbar band between them, the host
streams on the east edge, and configuration, clock and scan on the west
edge.

## Status

The closed database is signed off on the constraints of this checkout; the
ECO database is not.

- Closed database: run 025 (run 021's flow rebuilt from commit 93c2e66).
  Its full `signoff run signoff/p2pr.toml --record` gave **SIGNOFF PASS**
  (28 checks, 14,544 s, runs/025), with the shift mode timing `scan_en`
  against its 40% input budget: +1,716.2 ps setup at SS and +26.2 ps hold
  at FF. `make check-clock` passes: 335.6 ps of insertion and 62.2 ps of
  skew at SS against 350 and 80 ps.
- ECO database: the only full `signoff run signoff/p2pr_eco.toml --record`
  with a verdict is run 024's (**SIGNOFF PASS**, 29 checks, 7,719 s,
  runs/024), on the SDC before commit 93c2e66, which held `scan_en` at 1
  in shift mode and so timed no path from it. The ECO of run 025's closed
  database (rebuilt with equal figures in run 026) reads setup +14.5 ps at
  SS and hold +4.1 ps at FF on the updated rules, and `scan_en` +1,652.0
  ps setup at SS and +30.1 ps hold at FF in shift mode (`make
  scan-en-paths`); `make eco-checks` and `make eco-views` pass on it
  (runs/026). No full sign-off of it has given a verdict, so the ECO
  database is not signed off on this SDC. Run 027 is rebuilding both
  databases from this checkout for the full sign-off of each (runs/027).
- `make signoff` has not run to its end on a clean clone, so release 1.0
  is not marked.

Run 021's flow, now the flow of this checkout, mends the builder's tree
where run 020's trace found the late side: a stage of 90 to 105 ps behind a
buffer that the SRAMs had pushed off its sub-region, and a single-load
buffer on every path (Clock tree document, Mended tree).

### RTL freeze

The RTL is frozen at commit 3ccd36c, the last commit that changed `rtl/`.
Run 015 changed the synthesis mapping, not the RTL, and kept the outline.
The outline is 362.61 × 226.80 µm (82,240 µm²), with a core of
360.45 × 224.64 µm. From here on an RTL change needs a reason from a report,
a review finding or a failing test.

### Targets

The closed database's figures are run 025's, run 021's flow rebuilt from
commit 93c2e66 (its stages up to the detailed route) and 639e53a (the rest,
with the same inputs), and its full `signoff run` on the SDC that times
`scan_en` in shift mode (`full`, SIGNOFF PASS). The ECO database's are run
024's, signed off on the earlier SDC, which timed no path from `scan_en`:
the ECO of run 021's closed database,
its ECO, touch-up and first hold stage at commit 975ac32 (scripts
unchanged since), then the slew pass and the hold stage again at commit
5799418, timed on the kit update's extraction rules, with its full
`signoff run signoff/p2pr_eco.toml` (`full`). `--only`
marks a figure from `signoff run --only`; the others come from the
project's scripts or the bench.

| Target | Limit | Closed database, run 025 | ECO database, run 024 (of run 021) |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 1.25 ns, not negative | +46.8 ps, +209.0 at TT, +290.0 at FF (`full`) | +10.4 ps, +204.3 at TT, +287.4 at FF (`full`, updated rules) |
| `scan_en` in shift mode | 40% of the 10 ns period outside the block, setup at SS and hold at FF | +1,716.2 ps setup at SS (`full`), +26.2 ps hold at FF (`make scan-en-paths`); the old SDC gives no path | not timed on run 024's SDC; run 025's ECO database reads +1,652.0 ps setup at SS and +30.1 ps hold at FF (`make scan-en-paths`) |
| hold | not negative | +5.0 ps at FF, +14.5 at TT, +23.1 at SS, both modes (`full`) | +4.1 ps at FF, +13.8 at TT, +22.2 at SS, both modes (`full`) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no miss; worst slew 288.4 ps at FF on a clock gate copy's SE pin (`full`) | no miss; worst slew 271.7 ps at SS on a gate's input, 268.2 ps at FF on a buffer's input (`full`) |
| clock-pin slew | 60 ps at TT | 55.0 ps at TT, no pin over 60 ps (`full`) | 55.3 ps at TT, no pin over 60 ps (`full`) |
| clock insertion delay | 350 ps at every corner | 335.6 ps at SS, 270.7 at TT, 238.8 at FF, SRAM clock pins included (`make check-clock`) | 341.2 ps at SS, 275.1 at TT, 245.1 at FF, SRAM clock pins included (`make eco-clock`, updated rules) |
| clock skew | 80 ps at every corner | 62.2 ps at SS, 54.3 at TT, 54.1 at FF | 64.7 ps at SS, 55.8 at TT, 57.7 at FF |
| scan shift | 16 chains | all 44,622 flops in 16 chains of 2,788 or 2,789 shift in order through the final netlist | all 44,622 flops shift in order through the ECO netlist, against the closed database's chain list |
| gate-level workload | every bench run on the final netlist | passed (`full`) | passed, 24 items (`full`) |
| instances | the measured size, about 141,000 cells besides buffers and ties at `STAGE_DEPTH` 1 (the Specification, Sizing); sign-off ceiling 1.5 × 100,000 | 141,223 cells besides buffers and ties after synthesis (run 018's synthesis, as run 020's); 174,752 standard cells routed besides tap, fill and decap | 174,984 standard cells besides tap, fill and decap: 511 added (366 slew and 48 hold buffers, 10 load-split buffers, 1 clock leaf copy, 43 gates split into two cells each) and the 43 split gates removed |
| outline | 1.6:1 at 50%, fixed at RTL freeze | 362.61 × 226.80 µm as frozen; 42,760 µm² of cells, 53% | unchanged; 42,718 µm², 53% |
| pins, pin order, SRAM places | as planned, then frozen for the ECO | floorplan check passed on the placed database | frozen pins, pin order, outline and placement pass (`full`), with the ECO's except list of 9,554 cells: 9,497 that it widened and moved, 14 clock gates that the touch-up made larger and moved, and the 43 split gates |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router markers; routing and LVS pass (`full`) | routed on M2 to M7, 0 router markers; routing and LVS pass (`full`) |
| SLVT share | at most 35% of instances | 0.77% (1,344 cells, clock buffers); no SLVT flop | 0.77% (1,344 cells, the clock buffers and one leaf copy); no SLVT flop |
| banned cells of the kit update | none on the ECO database | not counted on the closed database | none (`make check-banned-selftest`); 13,142 banned inverters, buffers and flops swapped and 43 gates of more than four inputs split |
| static IR drop | 3% per rail | 1.73% on VDD (12.1 mV), 1.77% on VSS (12.4 mV) (`full`) | 1.73% on VDD (12.1 mV), 1.86% on VSS (13.0 mV) (`full`) |
| DRC | the kit's deck, no class beyond a stock block's | passed (`full`) | passed (`full`) |
| LVS | every pin and port on its net | passed (`full`) | passed (`full`) |
| peer and host write pair | at most 100 cycles | 77, and 77 at every `STAGE_DEPTH` from 1 to 4 (bench `test=workload`) | same RTL |
| flush ack to released host beat | at most 5 cycles | 4 (bench `test=release`) | same RTL |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (run 025 `full`, and CI) | same RTL; passed (`full`) |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 (run 025 `full`, and CI) | same RTL; passed (`full`) |

Earlier figures stand in the run table (`runs/table.csv`): run 023, the
ECO of run 020's closed database, passed sign-off too (setup +7.0 ps, hold
+0.4 ps at FF) but missed the clock (404.3 ps, skew 111.8 ps at SS), since
the ECO keeps the closed database's tree; run 020 passed sign-off with the
same miss (400.3 ps, 109.8 ps); run 019 had the same tree, repaired after
the route with a clock buffer moved (hold -7.3 ps at FF on 3 endpoints),
run 017 the builder's tree (insertion 408.1 ps, skew 83.6 ps at SS) and run
015 the best setup in sign-off (+84.2 ps).

No target is open on either database, and the pending list
(`signoff/pending`) is removed, since no row of it is left. What stays
open:

- The clock's insertion delay met its limit at the sixth attempt, run
  021's mended tree, after five routed attempts had missed: the builder's
  own settings (runs 010 and 013), a tree built for M7's RC on M5 to M7
  (runs 014 and 015), a tree built by script from the pin (run 017, at the
  tree stage), and clock gates cloned down to clusters of their registers
  (runs 018 to 020, and their ECO in runs 022 and 023). The plan's 320 ps
  aim for the first closure is missed by 14.6 ps on run 021 (334.6 ps at
  SS) and by 15.6 ps on its rebuild, run 025 (335.6 ps); the 350 ps limit
  is met on every database.
- The ECO's touch-up route reruns the router over the whole database and
  stopped twice with DRT-1231 on pins far from any change before it
  routed (runs/023), and again twice on run 025's ECO before its third and
  last attempt routed (runs/025); `eco/touchup_route.sh` retries at most three times,
  and the flow's touch-up route (`flow/touchup_route.sh`) does the same
  from commit fdbf928.
- On run 025's ECO database `scan_out[6]` reaches its pin at 322.1 ps
  with the SDC's 4 fF load (`scan_out[4]` 319.4 ps), over the 320 ps that
  Liberty allows a cell pin; no limit applies to a port, so no check
  fails on it. The closed database reads 289.2 and 296.3 ps (runs/025).
- The non-posted side queue (design review S3) is not built; the
  Integration notes give the rule that the fabric must keep.
- One mutant survives (port 7's arbiter fit compare for source 7), which no
  input can reach, since no window decoder returns its own port.
- The ECO database is not signed off on the SDC that times `scan_en` in
  shift mode (run 025's closed database is); run 027 rebuilds both
  databases for the full sign-off of each. `make signoff` has not yet run
  to its end on a clean clone (see Status), so release 1.0 is not marked.

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
version 1.6d), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
and Python 3. `make model` also needs Debian's `rumur`. Only `SIGNOFF PASS`
from `signoff run signoff/p2pr.toml` means signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them: lint, `signoff` lock, design, bench, coverage and mutants, the four-state reset check and its failing case, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check's failing cases |
| `make signoff` | the whole build to GDS, every project check below and the full `signoff run`, then the ECO, its checks and views and `signoff run signoff/p2pr_eco.toml`; all of them run, and the failures are listed at the end |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run` of the bench alone |
| `make model` | the Murphi ordering models (outside CI) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth floorplan pdn place cts groute route repair touchup finish` | the flow stages, each writing a database under `build/flow`, rebuilt when the content of its inputs changes |
| `make check-floorplan-selftest` | frozen outline, utilization, pin side and order, macro and scan checks on the placed database, and their failing cases |
| `make check-clock-selftest` | insertion delay and skew at SS, TT and FF in both modes on the final database, and the cases that must fail |
| `make check-port-reference-selftest` | port budgets against the mean clock arrival on the clock-tree database, and the bare-clock case that must fail |
| `make check-cells-selftest` | threshold-voltage shares and SLVT flops on the final database, and the cases that must fail |
| `make scan-shift-selftest` | a shift through all 16 chains of the final netlist against the chain list, and the cases that must fail |
| `make depth-sweep-selftest` | the workload and rate streams at `STAGE_DEPTH` 1 to 4 (design review R2), and the cases that must fail |
| `make repair` | the stage after `route`: slow leaf nets of the tree split, then slew, load and hold repaired on the routed database's extracted parasitics and every net routed again from its guide (runs/019) |
| `make touchup` | the stage between `repair` and `finish`: hold repaired once more on the repaired database's own extraction, and only the changed nets routed again (from run 021) |
| `make views`, `make eco-views`, `make views-selftest` | the hand-off views of the closed and the ECO database (GDS, netlists, LEF, slow and fast Liberty, SPEF, SDC of each mode) and their check, with failing cases |
| `make kit` | the kit update in `build/kit`: layer RC and extraction rules with 15% more capacitance on M2 to M5, and the banned-cell list from the Liberty |
| `make eco`, `make eco-checks` | the ECO on the closed database with its touch-up, slew pass and hold stages (Kit update and ECO document), then banned cells, clock, scan shift and SLVT share on the ECO's last database (`6_eco_hold`) |
| `make check-banned-selftest` | banned instances on the ECO database, and the cases that must fail |
| `make scan-en-paths PATHS_ODB=...` | the worst paths from `scan_en` in shift mode, setup at SS and hold at FF, for the run records (`PATHS_SDC` for other constraints, an empty `PATHS_SPEF` for wires estimated from placement) |
| `make updated-rc-timing UPDATED_ODB=...` | setup, hold and clock figures of a routed database on the updated extraction rules |
| `make doc/layout.png doc/layout_eco.png` | the README's pictures of the closed and the ECO database |
| `make power-sources` | writes the bump feed points of `signoff/p2pr.power.toml` from the power grid |

`signoff` itself measures timing, routing, DRC, LVS, power and drop. The
project's own scripts cover only what it does not: the scan shift, the
four-state reset simulation, clock insertion and skew, utilization, SLVT
share, pin sides and order, and the depth sweep. No item of the command is open as a fault of the tool.

With the bench, coverage and mutants beside the flow, a cold `make ci` took
18 minutes 38 seconds on a clean clone of commit b8024cf with an empty HOME,
21 minutes 50 seconds on a clean clone of commit 104a8a0 while three
sign-off runs shared the machine, and 19 minutes 34 seconds on a clean
clone of commit 687f038 with an empty HOME, and 22 minutes 20 seconds on a
clean clone of commit af0ea78 (run 021's flow) with an empty HOME while the
full sign-off of run 020 and a clock check shared the machine, and 26
minutes 36 seconds on a clean clone of commit 429aa99 (the ECO's touch-up
stage) with an empty HOME while the ECO's full sign-off shared the machine,
and 25 minutes 1 second on a clean clone of commit 975ac32 (the ECO's hold
stage) with an empty HOME while the full sign-off of run 023 shared the
machine, and 18 minutes 22 seconds on a clean clone of commit 791e88f (run
021's sign-off) with an empty HOME while run 024's ECO route shared the
machine, and 17 minutes 16 seconds on a clean clone of commit 5799418 (the
ECO's slew pass) with an empty HOME while run 024's full ECO sign-off and
the flow of the clean clone's `make signoff` shared the machine.

`build/` is a scratch folder and may be a link to a cache outside the
checkout. Everything in it is rebuilt from committed files.

## Documents

The documents in `doc/` are written as a reference manual: Specification
(the design, its targets and sizes), Interface (what is seen at the ports and
registers), Microarchitecture (the unit boundaries), Floorplan (die, pins,
SRAMs, power grid and scan chains), Clock tree, Ordering model, Verification
(the test plan), Design review and Integration notes. Runs are recorded in
`runs/`.
