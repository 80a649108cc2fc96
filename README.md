# polypore-p2pr

`p2pr` is the peer-to-peer posted-write ordering unit of a PCIe root complex
with eight root ports. A memory write whose address falls in another root
port's downstream window is queued for that port and leaves on its egress
stream; every other TLP leaves in order on the source's host stream to the
coherent fabric. A TLP is released only when its source has no write
outstanding to any other destination, so producer-consumer order holds
across peers and host memory. The block is one flat hardened level in ASAP7
with eight fakeram7_64x256 SRAMs, built for 800 MHz at the SS corner.

![routed p2pr](doc/layout.png)

The picture is the final database of run 015: the eight SRAMs of the
destination queues, ports 0 to 3 along the south edge and 4 to 7 along the
north edge, the crossbar band between them, the host streams on the east
edge, and configuration, clock and scan on the west edge.

## Status

The design is **not signed off**. The full-size netlist has been taken through
every stage to a routed database with no router marker, a GDS and extracted
timing twice. On run 013's database `signoff run signoff/p2pr.toml` ran to its
end in both modes and left five checks open. Run 015 took the fixes that run
called for (a power grid within the deck, a lighter synthesis mapping, more
hold margin, slew repair on global-route parasitics, clock wires on M5 to M7)
and was judged by `signoff run --only` on the checks that those changes touch:
size, DRC, LVS, drop, timing, electrical, clocks, structure, equivalence, RTL
match and gate-level simulation. A full run takes 2 h 40 min on this machine
and has not yet been made on run 015's database. The misses are listed below
and in `signoff/pending`.

### RTL freeze

The RTL is frozen at commit 3ccd36c, the last commit that changed `rtl/`.
Run 015 changed the synthesis mapping, not the RTL, and kept the outline.
The outline is 362.61 × 226.80 µm (82,240 µm²), with a core of
360.45 × 224.64 µm. From here on an RTL change needs a reason from a report,
a review finding or a failing test.

### Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | setup WNS +76.3 ps at the slow corner and +296.4 ps at the fast one, extracted in the flow | 015 |
| setup in sign-off | not negative | +84.2 ps at SS in func | 015 `--only` |
| hold | not negative | -20.8 ps at FF on 122 of 91,612 endpoints and -10.0 ps at TT on 10, in both modes, 119 of the FF misses from input ports; +4.2 ps at SS | 015 `--only` |
| slew | Liberty's and the SDC's limits | 2 misses at SS, worst 348 ps against 320 ps; none at TT and FF | 015 `--only` |
| clock-pin slew | 60 ps at TT | 104.5 ps on 208 of 44,622 register clock pins (run 013: 90.1 ps on 17) | 015 `--only` |
| clock insertion delay | 350 ps at every corner | 393.1 ps at SS, 314.8 at TT, 277.4 at FF, SRAM clock pins included | 015 |
| clock skew | 80 ps at every corner | 76.2 ps at SS, 68.4 at TT, 67.3 at FF | 015 |
| scan shift | 16 chains | all 44,622 flops in 16 chains of 2,788 or 2,789 shift in order through the final netlist | 015 |
| instances | about 50,000, sign-off ceiling 1.5 × 100,000 | 141,223 cells besides buffers and ties after synthesis (151,840 in run 013); 226,388 instances routed, with 57,021 hold buffers, taps and SRAMs included | 015 |
| outline | 1.6:1 at 50%, fixed at RTL freeze | 362.61 × 226.80 µm as frozen, 48.6% at the floorplan, 58% routed | 015 |
| pin edges and order | as planned | floorplan check passed on the placed database | 015 |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router markers, 0 antenna violations | 015 |
| SLVT share | at most 35% of instances | 2.55%, all clock buffers; no SLVT flop | 015 |
| static IR drop | 3% per rail | 1.77% on VDD (12.4 mV) and 3.03% on VSS (21.2 mV), over the limit at spots just above the north SRAMs; 35 bumps a rail (run 013: 1.73% and 1.37%) | 015 `--only` |
| DRC | the kit's deck, no class beyond a stock block's | passed, in 171 of 851 windows (run 013: 42 markers of M7.W.2 and 13 of M9.W.5) | 015 `--only` |
| LVS | every pin and port on its net | passed (wiring traced to the cells' pins; the kit has no device deck) | 015 `--only` |
| peer and host write pair | at most 100 cycles | 77, and 77 at every `STAGE_DEPTH` from 1 to 4 | bench `test=workload` |
| flush ack to released host beat | at most 5 cycles | 4 | bench `test=release` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 013 sign-off |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 013 sign-off |

The open items, each with its figure in `signoff/pending`:

- The clock insertion delay misses 350 ps at SS by 43 ps. The wire from the
  west pin to the die centre and eight to ten SLVT buffers on the builder's
  H-tree set it. Three attempts missed it: the builder's own settings (runs
  010 and 013, only SLVT buffers helped), and a tree built for M7's RC with
  the clock held to M5 to M7 once the power grid left M7 free (runs 014 and
  015, 3.5 ps gained on the routed database). Fewer stages are needed (the
  Clock tree document, Open items).
- Hold misses of up to 20.8 ps at FF and 10.0 ps at TT, almost all on input
  ports into the ingress registers, whose clock arrives later than the mean
  arrival that port budgets count from. The post-route repair stage
  (`make repair`) would take them, and its detailed route takes up every net
  again, about as long as the first route.
- Clock-pin slew: run 013's database had 17 register clock pins over 60 ps
  at TT. Run 015's tree, built for M7's RC, leaves longer leaf wires, and on
  global-route parasitics at SS 334 pins were over 60 ps against 38 for run
  013's tree. Sign-off reads 208 pins over at TT, worst 104.5 ps. The leaf
  nets need buffering of their own after the tree.
- Two slew misses at SS, worst 348 ps against 320 ps (69 in run 013).
- Static drop on VSS is 3.03% against 3%, at spots 20 to 21 mV deep in the
  strip just above the north SRAMs (run 015). Run 013's grid, whose M8 straps
  stood straight on the M6 straps, read 1.37%. The new grid joins M6 to M8
  only where an M7 strap crosses, every 10.8 µm, and that strip needs more
  of those joins.
- The non-posted side queue (design review S3) is not built; the
  Integration notes give the rule that the fabric must keep.
- One mutant survives (port 7's arbiter fit compare for source 7), which no
  input can reach, since no window decoder returns its own port.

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
| `make signoff` | the whole build to GDS, then every project check below and the full `signoff run`; all of them run, and the failures are listed at the end |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run` of the bench alone |
| `make model` | the Murphi ordering models (outside CI) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth floorplan pdn place cts groute route finish` | the flow stages, each writing a database under `build/flow`, rebuilt when the content of its inputs changes |
| `make check-floorplan-selftest` | frozen outline, utilization, pin side and order, macro and scan checks on the placed database, and their failing cases |
| `make check-clock-selftest` | insertion delay and skew at SS, TT and FF in both modes on the final database, and the cases that must fail |
| `make check-port-reference-selftest` | port budgets against the mean clock arrival on the clock-tree database, and the bare-clock case that must fail |
| `make check-cells-selftest` | threshold-voltage shares and SLVT flops on the final database, and the cases that must fail |
| `make scan-shift-selftest` | a shift through all 16 chains of the final netlist against the chain list, and the cases that must fail |
| `make depth-sweep-selftest` | the workload and rate streams at `STAGE_DEPTH` 1 to 4 (design review R2), and the cases that must fail |
| `make repair` | repair on the routed database's extracted parasitics and a new detailed route; `finish` reads the routed database directly, because the router takes up every net again and the round costs about as much as the first route |
| `make power-sources` | writes the bump feed points of `signoff/p2pr.power.toml` from the power grid |

`signoff` itself measures timing, routing, DRC, LVS, power and drop. The
project's own scripts cover only what it does not: the scan shift, the
four-state reset simulation, clock insertion and skew, utilization, SLVT
share, pin sides and order, and the depth sweep. No item of the command is open as a fault of the tool.

A cold `make ci` took 30 minutes on this machine, over the
20-minute aim.

`build/` is a scratch folder and may be a link to a cache outside the
checkout. Everything in it is rebuilt from committed files.

## Documents

The documents in `doc/` are written as a reference manual: Specification
(the design, its targets and sizes), Interface (what is seen at the ports and
registers), Microarchitecture (the unit boundaries), Floorplan (die, pins,
SRAMs, power grid and scan chains), Clock tree, Ordering model, Verification
(the test plan), Design review and Integration notes. Runs are recorded in
`runs/`.
