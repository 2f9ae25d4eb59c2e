# Eresma-RMP

Eresma-RMP is the remote vector-load port of one vector core: it takes load
descriptors from the core's load unit, forms one 48-bit address for every
enabled 64-bit element (strided or indexed, with a mask and a count of up to
256), sends the requests to 16 word-interleaved memory nodes under per-node
credits, collects the replies in any order in a buffer of sixteen
`fakeregfile_64x64` banks, and drains each vector to the load unit in element
order, eight elements per cycle. It is a flat ASAP7 block, `rmp`, at 1.125 GHz.

![placed layout](runs/place-2.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and notes for the node top in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through detailed placement are done; clock tree,
routing, GDS and the full sign-off run have not been made yet. Figures below
come from commit 9ae3209 unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| cells at synthesis | about 48,000 (N from 2 to 6) | 50,547 at N = 2 (48,628 on the first RTL) | runs/sizing.rst, runs/place-2.rst |
| drain cycles per vector, workload at a 56-cycle memory round trip | at most 32 | 32.00 | `make bench`, test=workload |
| drain cycles per vector, 127-cycle memory round trip | reported | 67.64 | `make bench`, test=rt127 |
| return pin to drain pin | at most 8 cycles | 5 | `make bench`, test=workload |
| credit grant and count update | one cycle; next request 2 cycles after a reply | 2 cycles | `make bench`, test=onenode |
| placed setup at SS (ideal clocks) | -44 ps or better | -16.7 ps (TNS -127 ps), an estimate since the banks have a typical view only | runs/place-2.rst |
| outline | north-south 1.6 x east-west | die 120.96 x 193.54 um (1.6000), core 116.64 x 189.00 um | runs/place-2.rst |
| starting utilization | 52% with spares | 51.9% planned, 53.6% placed with taps and repair buffers | runs/place-2.rst |
| SLVT share | at most 25% of cells | 6.4% placed | runs/place-2.rst |
| spares | at least 2% of cell area, one cluster within 15 um | 92 clusters, 2.64% of cell area, worst distance 13.2 um | runs/place-2.rst |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20 | `make mutants` |
| hold, routing, DRC, LVS, IR drop, power | sign-off limits | not run | |

Open items: clock tree, routing, GDS and the whole `signoff run`; coverage
(from RTL freeze on); gate-level simulation; the respin. Four mutants survive
(listed in runs/place-2.rst) and have no better test yet.

## Use

You need the installed tools of the build machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3.11 and `rumur` (Debian package) for the protocol models.

The test command is `make ci`, which `.ci/run` calls. It took 35 minutes on
8 threads from a clean checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the flow through placement, `signoff run --early` on the placed database, and the placed-design check with its planted failure |
| `make bench` | `signoff run signoff/rmp.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, taps, scan swap, global placement, scan stitching, spares and detailed placement in build/flow |
| `make scan-flush` | shifts a pattern through every chain of the placed netlist (Icarus, outside CI) |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the Python reference model |

Make build/ a link to a folder outside the checkout before a long run.
