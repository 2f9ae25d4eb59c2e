# Eresma-RMP

Eresma-RMP is the remote vector-load port of one vector core: it takes load
descriptors from the core's load unit, forms one 48-bit address for every
enabled 64-bit element (strided or indexed, with a mask and a count of up to
256), sends the requests to 16 word-interleaved memory nodes under per-node
credits, collects the replies in any order in a buffer of sixteen
`fakeregfile_64x64` banks, and drains each vector to the load unit in element
order, eight elements per cycle. It is a flat ASAP7 block, `rmp`, at 1.125 GHz.

![routed layout](runs/route-2.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), notes for the node top in
[doc/integration.rst](doc/integration.rst) and the ECO stage in
[doc/eco.rst](doc/eco.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. The RTL is frozen at commit f432db6, and the
flow takes the outline fixed at that freeze: a die of 126.360 x 202.176 um
(core 122.040 x 197.640 um) from 51.9% starting utilization. In this pass the
power grid was drawn again from the bumps down, the clock tree is designed
from the floorplan, the scan outputs get their port buffers in the flow, the
repair margins follow the gap measured in the first pass, and the flow has a
scripted ECO stage on the routed database. The last full flow run (place-3,
cts-6, route-2, on commits 577dfd8 to a101860) was signed off without the ECO
stage (signoff-3): **SIGNOFF FAIL**. Its netlist named the clock trunk's nets
like their buffers, so the checks that read the final netlist could not run;
that is fixed in the flow (commit 77943e9), and the database has to be built
again from the clock tree. Every miss stands in `signoff/pending` with its
figure.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 48,000 (N from 2 to 6) | 62,043 at synthesis at N = 2, 67,002 placed, 77,023 routed (utilization 58.6%) | place-3, signoff-3 |
| drain cycles per vector, 56-cycle memory round trip | at most 32 | 32.00 | bench, test=workload |
| drain cycles per vector, 127-cycle round trip | reported | 67.64 | bench, test=rt127 |
| return pin to drain pin | at most 8 cycles | 5 | bench (goal) |
| credit grant and count update | one cycle (2 cycles from reply pin to request pin) | 2 | bench (goal), every node |
| setup at SS, func | 0 ps or better | -53.8 ps, 1,349 of 22,007 endpoints (AGU mask enables) | signoff-3, pending |
| hold at FF, func and shift | 0 ps or better | passes | signoff-3 |
| clock skew at the port registers | within 44 ps of their mean | 19.9 ps, every port register inside the window (80 ps in the first pass); register skew 32.3 ps, clock slew 21 ps | signoff-3 |
| clock skew and insertion, registers (own report) | 40 ps at SS, 30 at TT, 25 at FF; insertion 360, 270, 220 ps (goals) | 30.6, 22.7 and 19.0 ps; insertion 333.5, 252.3 and 206.8 ps, on placement estimates | cts-6 (in cts-5) |
| static IR drop | at most 3% per rail | 0.62% on VDD, 0.55% on VSS (estimates; on a copy with the clock nets renamed) | signoff-3 |
| power, workload at 888.888 ps, TT | reported | 76.8 mW: 45.1 mW banks with their 1.5 mW each, 14.3 mW clock, 2.2 mW leakage (estimates) | signoff-3 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | 85 pins over 320 ps at SS (worst 399 ps); every port buffered | signoff-3, pending |
| outline | fixed at freeze, north-south 1.6 x east-west | 126.360 x 202.176 um, 1.6000 | `make check-placed`, place-3 |
| utilization | 52% at the start, with spares | 51.9% at the start, 53.9% placed | place-3 |
| SLVT share | at most 25% of cells | 7.0% placed | place-3 |
| spares | at least 2% of cell area, one cluster within 15 um | 96 clusters, 3.18%, worst distance 13.4 um | place-3 |
| pins | M4 and M6 east and west, M5 north | all 2,395 on their edges and layers | place-3 |
| routing | M1 to M7, no overflow, no violation | M2 to M7, overflow 0 (28.6%), 0 router violations; one M3 corner spacing in sign-off's own check | route-2, signoff-3, pending |
| DRC, LVS | no class of error beyond a stock block's | 505 markers of M6.W.2 in the grid's M5-to-M8 stacks and one M3.S.6, in the 55 windows checked; the V8 rules are clean; LVS passes | signoff-3, pending |
| coverage | 90% of lines and branches | 100% and 99.05% | signoff-3 |
| mutants | 26 of 30, 14 of 20 in control logic | pass | signoff-3 |
| scan | 8 chains by location, each in one clock domain | 7 x 1,479-1,480 on clk, 54 on pclk, each scan output on a port buffer | place-3 |
| CI | about 20 minutes | 40 minutes in the first pass; global placement since cut from 676 to 558 s | place-3 |

Respin (metal-only, both changes on the signed-off base):

| target | specification | measured | run |
|---|---|---|---|
| patched bench | passes, with directed tests of both changes | passes on both changes and on each alone; coverage 100% of lines and 99.07% of branches; mutants 30 of 30 | `make respin-bench` and the respin's coverage and mutants |
| gates per change | at most 30, spare cells only | hash 16 XOR2; stray flag 16 gates and one spare flop, on a copy of the clock-tree database (not routed) | `scripts/respin_gates.py` |
| equivalence to the patched RTL | proved by sign-off | not run (an own Yosys check of the edited clock-tree database only) | not run |
| layers below M1 | XOR empty | not run: the respin's ECO steps have not run on a routed base | not run |

Open items:

- Setup misses by 53.8 ps on the extracted layout, though placement estimates
  showed -5.4 ps after the tree; the worst paths are the enables of the AGU's
  mask flops. The ECO stage (`make eco`, repair by sizing and Vt, no
  buffering) has not finished on rmp; it had reached -38.3 ps before
  rerouting.
- 85 pins break the 320 ps slew limit on extracted parasitics; the ECO stage
  does not yet run repair_design.
- The grid's M5-to-M8 stacks break the maximum M6 width (M6.W.2), which needs
  a new floorplan stage and a full flow run.
- The rebuilt clock tree, route and `make signoff` from a clean checkout and an
  empty build folder have not run; nor have the respin's ECO steps, its
  sign-off, the XOR and the hand-off views on rmp (each was tested on a small
  design or a copy of the clock-tree database).
- Detailed routing took 115 minutes and 27 GB (route-2), against 68 in the
  first pass.

## Use

You need the installed tools of the build machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3.11 and `rumur` (Debian package) for the protocol models.

The test command is `make ci`, which `.ci/run` calls. It runs the RTL checks
beside the flow to placement.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, beside the flow through placement, `signoff run --early` on the placed database, the placed-design check and the clock report's planted failure |
| `make bench` | `signoff run signoff/rmp.toml --only lock,design,bench` |
| `make place`, `make cts`, `make route`, `make finish` | the flow in build/flow, from synthesis to the GDS |
| `make ir-quick` | the static drop on the placed database at the workload's power, an estimate for judging the grid before routing |
| `make eco` | the ECO stage on the routed database: extraction, setup and hold repair, incremental routing, fill and a new GDS in the `eco` variant |
| `make signoff` | the flow and the ECO stage, then `signoff run signoff/rmp.toml --record` beside the project's own checks (`make own-checks`, logged in build/own_checks.log) |
| `make own-checks` | final-design check, clock report, four-state reset simulation and scan flush on the final database, each with its planted failure |
| `make views` | hand-off views of a variant (`VIEWS_VARIANT`, default the signed-off `eco`), each read back, in build/views |
| `make respin`, `make respin-bench` | the patched sources of the respin in build/respin and their bench |
| `make respin-synth`, `make respin-eco` | synthesis of the patched RTL, and the two spare-cell ECO steps on the signed-off base |
| `make respin-gates`, `make gds-xor` | gates and spares each respin step takes, and the XOR of the layers below M1 (with `-bad` targets that plant faults) |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the Python reference model |

Make build/ a link to a folder outside the checkout before a long run. Each
flow stage is kept while the content of its inputs is unchanged
(`flow/stamps.py`), and so is an ECO round, so a new checkout with the same
build folder starts from the first changed stage. The GDS layer file names the
LEFs relative to the results folder, so it is written again before every
stream; a build folder copied to another path had streamed a GDS that lost
the cells' vias (run record signoff-1).
