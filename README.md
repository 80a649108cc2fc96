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

The picture is the final database of run 013: the eight SRAMs of the
destination queues, ports 0 to 3 along the south edge and 4 to 7 along the
north edge, the crossbar band between them, the host streams on the east
edge, and configuration, clock and scan on the west edge.

## Status

The design is **not signed off**. The full-size netlist has been taken through
every stage to a routed database with no router marker, a GDS and extracted
timing (run 013, `make finish`), and `signoff run signoff/p2pr.toml` ran on
it to its end in both modes. It passed 16 checks and left five open, which
are listed below and in `signoff/pending`: the instance count, DRC in the
power grid, small hold and slew misses, and the slew at a few register clock
pins. The clock insertion delay at SS, which the project's own check
measures, is also missed.

### RTL freeze

The RTL is frozen at commit 3ccd36c, the last commit that changed `rtl/`.
The outline is 362.61 × 226.80 µm (82,240 µm²), with a core of
360.45 × 224.64 µm. From here on an RTL change needs a reason from a report,
a review finding or a failing test.

### Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | setup WNS +45.2 ps at the slow corner and +263.5 ps at the fast one, extracted in the flow | 013 |
| setup in sign-off | not negative | +30.5 ps at SS in both modes | 013 sign-off |
| hold | not negative | -12.9 ps at FF in both modes on 60 of 91,612 endpoints, +1.0 ps at TT, +6.9 ps at SS | 013 sign-off |
| slew | Liberty's and the SDC's limits | 69 misses at SS, worst 416 ps against 320 ps, one at TT; none at FF | 013 sign-off |
| clock-pin slew | 60 ps at TT | 90.1 ps on 17 of 44,622 register clock pins | 013 sign-off |
| clock insertion delay | 350 ps at every corner | 396.6 ps at SS, 321.3 at TT, 285.2 at FF, SRAM clock pins included | 013 |
| clock skew | 80 ps at every corner | 66.5 ps at SS, 62.1 at TT, 61.7 at FF | 013 |
| scan shift | 16 chains | all 44,622 flops in 16 chains of 2,788 or 2,789 shift in order through the final netlist | 013 |
| instances | about 50,000, sign-off ceiling 1.5 × 100,000 | 151,840 cells besides buffers and ties after synthesis; 198,938 instances after the tree stage, taps and SRAMs included | 013 |
| outline | 1.6:1 at 50% | 362.61 × 226.80 µm, 49.96% at the floorplan, 56% routed | 013 |
| pin edges and order | as planned | floorplan check passed on the placed database | 013 |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router markers, 0 antenna violations | 013 |
| SLVT share | at most 35% of instances | 2.99%, all clock buffers; no SLVT flop | 013 |
| static IR drop | 3% per rail | 1.73% on VDD (12.1 mV) and 1.37% on VSS (9.6 mV), 35 bumps a rail | 013 |
| DRC | the kit's deck, no class beyond a stock block's | 42 markers of M7's maximum horizontal width at power vias and 13 of M9's maximum width of 2 µm on the 16 µm bump straps, in 171 of 851 windows | 013 |
| LVS | every pin and port on its net | passed (wiring traced to the cells' pins; the kit has no device deck) | 013 |
| peer and host write pair | at most 100 cycles | 77, and 77 at every `STAGE_DEPTH` from 1 to 4 | bench `test=workload` |
| flush ack to released host beat | at most 5 cycles | 4 | bench `test=release` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 013 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 013 |

The open items, each with its figure in `signoff/pending`:

- The clock insertion delay misses 350 ps at SS by 47 ps. The wire from the
  west pin to the die centre and eight to ten SLVT buffers on the builder's
  H-tree set it, and none of the builder's settings tried in runs 010 and 013
  helped beyond SLVT buffers. Clock trunks on M7 would save 40 to 57 ps
  (estimate), which needs a per-net layer range that the flow lacks, and
  fewer stages (the Clock tree document, Open items).
- Hold misses of up to 12.9 ps at the fast corner on a few short paths. The
  post-route repair stage (`make eco`) is written and has not been run.
- The kit's deck allows M9 no wider than 2 µm, and the plan's 16 µm bump
  straps break it; the straps under each bump must be split into narrower
  ones. M7 carries 42 markers of its maximum width at the power grid's via
  stacks.
- The instance count is 1.2% over the sign-off's ceiling. The plan counted
  27,000 flops at depth 1 and the RTL has 44,622; the area-oriented mapping
  of run 005 would bring the count under the ceiling and is not yet in the
  flow.
- The clock-pin slew at TT is over 60 ps on 17 head registers of ports 2
  and 4, at up to 90.1 ps. The figure is the same at every corner, so it
  comes from the leaf wire.
- Slew misses at SS on 69 pins, mostly inputs of the placement stage's
  repeaters, which the post-route repair stage is also meant to take.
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
| `make eco` | repair on the routed database's extracted parasitics and a new detailed route; `finish` reads the routed database directly, because the router takes up every net again and the round costs about as much as the first route |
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
