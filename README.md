# Eresma-RMP

Eresma-RMP is the remote vector-load port of one vector core: it takes load
descriptors from the core's load unit, forms one 48-bit address for every
enabled 64-bit element (strided or indexed, with a mask and a count of up to
256), sends the requests to 16 word-interleaved memory nodes under per-node
credits, collects the replies in any order in a buffer of sixteen
`fakeregfile_64x64` banks, and drains each vector to the load unit in element
order, eight elements per cycle. It is a flat ASAP7 block, `rmp`, at 1.125 GHz.

![routed layout](runs/route-1.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and notes for the node top in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. The RTL is frozen at commit f432db6, with a
die of 126.360 x 202.176 um (core 122.040 x 197.640 um) from 51.9% starting
utilization. The flow runs from synthesis through scan, clock trees, routing
and the GDS, and `make signoff` has run the whole sign-off in both modes at
SS, TT and FF. Its verdict was **SIGNOFF FAIL** on five checks (ir, drc,
slack, clocks, electrical). Each failing item now stands in `signoff/pending`
with its figure, which was written while that run was going, so the run
itself did not read it; a later run of the two fastest of those checks read
them as open. Figures come from `make signoff` on commit c7349ef (run record
signoff-2) unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 48,000 (N from 2 to 6) | 62,043 at synthesis at N = 2, 73,718 placed and routed | signoff-2 |
| drain cycles per vector, 56-cycle memory round trip | at most 32 | 32.00 | bench, test=workload |
| drain cycles per vector, 127-cycle round trip | reported | 67.64 | bench, test=rt127 |
| return pin to drain pin | at most 8 cycles | 5 | bench (goal) |
| credit grant and count update | one cycle (2 cycles from reply pin to request pin) | 2 | bench (goal), every node |
| setup at SS, func | 0 ps or better | -5.1 ps, 3 of 22,006 endpoints (TT +111.9 ps) | signoff-2, pending |
| hold at FF, func and shift | 0 ps or better | -2.1 ps, 5 endpoints, the same in shift mode | signoff-2, pending |
| clock skew at the port registers | at most 44 ps | 80 ps at SS, 133 of 2,952 port registers over | signoff-2, pending |
| clock skew, registers (own report) | reported | 124 ps at SS, 107 ps at FF; banks 20 ps ahead of the register mean | `make clock-report`, route-1 |
| static IR drop | at most 3% per rail | 25.2% on VDD, 34.6% on VSS (an estimate) | signoff-2, pending |
| power, workload at 888.888 ps, TT | reported | 77.0 mW: 45.1 mW banks with their 1.5 mW each, 14.8 mW clock, 2.2 mW leakage | signoff-2 (an estimate: banks have a typical view only) |
| outline | north-south 1.6 x east-west | 1.6000 | `make check-final` |
| utilization | 52% at the start, with spares | 51.9% at the start, 57.5% routed | signoff-2 |
| SLVT share | at most 25% of cells | 7.7% | `make check-final` |
| spares | at least 2% of cell area, one cluster within 15 um | 96 clusters, 2.89%, worst distance 13.5 um | `make check-final` |
| pins | M4 and M6 east and west, M5 north | all 2,395 on their edges and layers | `make check-final` |
| routing | M1 to M7, no overflow, no violation | M2 to M7, overflow 0, 0 router violations | route-1 |
| DRC, LVS | no class of error beyond a stock block's | 1,262 markers of two V8 rules in the grid's via arrays, in the 55 windows checked; LVS passes | signoff-2 |
| coverage | 90% of lines and branches | 100% and 99.05% | `make coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 | `make mutants` |
| scan | 8 chains by location, each in one clock domain | 7 x 1,479-1,480 on clk, 54 on pclk; every chain shifts | `make scan-flush` |
| reset | no control output unknown after reset | none unknown | `make reset-x` |

Open items:

- Setup and hold miss by a few picoseconds after routing, and the scan outputs
  have no port buffer. The routed-database ECO meant to clear them does not
  work yet (run record eco-1).
- The clock tree's skew (124 ps at SS) puts 133 request-pin registers 80 ps
  behind the mean clock arrival.
- The power grid drops far more than 3%, and its M8-to-M9 via arrays break
  two V8 rules. It needs a denser M8 and M9 mesh with a wider cut pitch,
  drawn again from the floorplan, which reruns the whole flow. Its M2-to-M9
  stacks also cross the M8 straps of the other net; the final-report hook cuts
  those straps, and the grid script should not make them.
- `make signoff` ran in the working checkout, each flow stage kept by its
  input stamps from the runs route-1 and signoff-1; a full rebuild from an
  empty build folder by `make signoff` has not been run (the CI rebuilds
  through placement).
- The outline is computed from the netlist, not yet pinned in the flow.
- The respin, the hand-off views and the metal-only ECO are not started.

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
