# Eresma-RMP

Eresma-RMP is the remote vector-load port of one vector core: it takes load
descriptors from the core's load unit, forms one 48-bit address for every
enabled 64-bit element (strided or indexed, with a mask and a count of up to
256), sends the requests to 16 word-interleaved memory nodes under per-node
credits, collects the replies in any order in a buffer of sixteen
`fakeregfile_64x64` banks, and drains each vector to the load unit in element
order, eight elements per cycle. It is a flat ASAP7 block, `rmp`, at 1.125 GHz.

![routed layout](runs/route-3.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), notes for the node top in
[doc/integration.rst](doc/integration.rst) and the ECO stage in
[doc/eco.rst](doc/eco.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**, and release 1.0 has not been made. The RTL
is frozen at commit f432db6, and the flow takes the outline fixed at that
freeze: a die of 126.360 x 202.176 um (core 122.040 x 197.640 um) from 51.9%
starting utilization.

The last full flow run was built in a clean clone with an empty build folder
(commits 30bf7c0 to caeff4f: place-4, cts-7, route-3). Its routed database,
signed off without the ECO stage (signoff-4, `signoff run` on the base
variant), fails only on slack: setup misses by 22.1 ps at SS and hold by
16.1 ps at FF. Every other check passes, DRC, LVS, equivalence, crossings,
the final netlist's simulation, power and IR drop included. The ECO stage,
which closes the timing on the extraction (+20.3 ps setup, +15.0 ps hold
before rerouting), stopped in its reroute with DRT-1231 (eco-3), so `make
signoff` did not reach the sign-off of the ECO database or the respin. Every figure below
names its run.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 48,000 (N from 2 to 6) | 62,043 at synthesis at N = 2 (56,634 without buffers and ties), 66,946 placed | signoff-4, place-4 |
| drain cycles per vector, 56-cycle memory round trip | at most 32 | 32.00 | bench, test=workload |
| drain cycles per vector, 127-cycle round trip | reported | 67.64 | bench, test=rt127 |
| return pin to drain pin | at most 8 cycles | 5 | bench (goal) |
| credit grant and count update | one cycle (2 cycles from reply pin to request pin) | 2 | bench (goal), every node |
| setup at SS, func | 0 ps or better | -22.1 ps, 252 of 22,008 endpoints, on the routed database without the ECO; +20.3 ps on its extraction after the ECO's edits, before rerouting (estimate of the stage, not signed off) | signoff-4, eco-3 |
| hold at FF, func and shift | 0 ps or better | -16.1 ps, 12 endpoints (ret_data inputs), without the ECO; +15.0 ps after the ECO's hold repair, before rerouting | signoff-4, eco-3 |
| clock skew and insertion, registers (own report, extracted) | 40 ps at SS, 30 at TT, 25 at FF; insertion 360, 270, 220 ps (goals) | spread 66.1, 59.4 and 55.5 ps (goals missed); mean insertion 332.7, 252.3 and 207.0 ps | `scripts/clock_report.sh` on route-3 |
| static IR drop | at most 3% per rail | 0.62% on VDD, 0.74% on VSS, with the node top's bumps as sources (estimates) | signoff-4 |
| power, workload at 888.888 ps, TT | reported | 76.79 mW: 45.1 mW banks with their 1.5 mW each, 14.4 mW clock, 2.2 mW leakage (estimates) | signoff-4 |
| clock skew at the port registers | within 44 ps of their mean | 34.2 ps at SS, 31.3 at TT, 29.3 at FF | signoff-4 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | every pin within its limits at every corner; every port buffered | signoff-4 |
| outline | fixed at freeze, north-south 1.6 x east-west | 126.360 x 202.176 um, 1.6000 | `make check-placed`, place-4 |
| utilization | 52% at the start, with spares | 51.9% at the start, 53.9% placed | place-4 |
| SLVT share | at most 25% of cells | 7.0% placed; 10.0% after the ECO's sweep | place-4, eco-3 |
| spares | at least 2% of cell area, one cluster within 15 um | 97 clusters, 3.21%, worst distance 13.6 um | place-4 |
| pins | M4 and M6 east and west, M5 north | all 2,395 on their edges and layers | place-4 |
| routing | M1 to M7, no overflow, no violation | M2 to M7, overflow 0 (26.3%), 0 router violations, sign-off's router check clean | route-3, signoff-4 |
| DRC, LVS | no class of error beyond a stock block's | DRC passes (the M6.W.2 stacks of signoff-3 are gone), LVS passes | signoff-4 |
| coverage | 90% of lines and branches | 100% and 99.05% | signoff-4 |
| mutants | 26 of 30, 14 of 20 in control logic | pass | signoff-4 |
| scan | 8 chains by location, each in one clock domain | 7 x 1,479-1,480 on clk, 54 on pclk, each scan output on a port buffer | place-4 |
| CI | about 20 minutes | 30.6 minutes (1,833 s) at the last landing | CI |

Respin (metal-only, both changes on the signed-off base):

| target | specification | measured | run |
|---|---|---|---|
| patched bench | passes, with directed tests of both changes | passes on both changes and on each alone; coverage 100% of lines and 99.07% of branches; mutants 30 of 30 | `make respin-bench` and the respin's coverage and mutants |
| gates per change | at most 30, spare cells only | hash 16 XOR2; stray flag 16 gates and one spare flop; both steps rewired and globally routed on route-2's database (stopped before the detailed route) | `scripts/respin_gates.py` (clock-tree copy), eco-2 |
| equivalence to the patched RTL | proved by sign-off | not run | not run |
| layers below M1 | XOR empty | not run: the respin's ECO steps have not run to the end on a routed base | not run |

Open items:

- The ECO stage has not yet finished on route-3. Both attempts stopped in the
  detailed router with DRT-1231 on the same flop's SI pin, a cell the edits
  did not touch; the stage now destroys that cell's wires and routes again,
  and the second route had not finished when the session stopped (eco-3).
  Until it finishes, setup (-22.1 ps) and hold (-16.1 ps) miss on the routed
  database.
- Hand-off views: `make views` read all 48 views back on the route-3
  database (base variant, not signed off); the views of the signed-off
  revisions have not been built.
- The ECO session reads hold at FF 14 ps more optimistically than sign-off on
  the input ports (-2.2 against -16.1 ps), since it loads both corners and
  the port budgets follow a mean clock arrival chosen across them; its 15 ps
  hold margin about covers that.
- The register clock spread on the extraction (66 ps at SS) misses the
  tree's goal of 40 ps, though sign-off's clocks check of the port registers
  passes; the balance works on placement estimates.
- Before the ECO's reroute about 5,000 nets had lost their wires, 3,600 of
  them unchanged; the cause was not found (eco-3).
- `make signoff` from a clean checkout and empty build folder has not run to
  its end: the respin's ECO steps, its sign-off, the XOR, the hand-off views
  on the new database and release 1.0 are still to come.
- CI takes about 30 minutes against the 20-minute aim.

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
| `make signoff` | both revisions: the flow and the ECO stage, `signoff run signoff/rmp.toml --record` beside the project's own checks (`make own-checks`, logged in build/own_checks.log); beside it the respin's synthesis and two ECO steps, then `signoff run signoff/rmp_respin.toml --record` beside the respin's checks (gate count, XOR below M1 and their planted faults, logged in build/respin_checks.log) |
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
LEFs relative to the results folder, so it is written again, and the GDS
streamed again, whenever one of its paths does not resolve from there
(`flow/lyt_paths.py`); a build folder copied to another path had streamed a
GDS that lost the cells' vias (run record signoff-1).
