# Eresma-RMP

Eresma-RMP is the remote vector-load port of one vector core: it takes load
descriptors from the core's load unit, forms one 48-bit address for every
enabled 64-bit element (strided or indexed, with a mask and a count of up to
256), sends the requests to 16 word-interleaved memory nodes under per-node
credits, collects the replies in any order in a buffer of sixteen
`fakeregfile_64x64` banks, and drains each vector to the load unit in element
order, eight elements per cycle. It is a flat ASAP7 block, `rmp`, at 1.125 GHz.

![routed layout of the signed-off base](runs/eco-4.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), notes for the node top in
[doc/integration.rst](doc/integration.rst) and the ECO stage in
[doc/eco.rst](doc/eco.rst). Run records are in [runs/](runs/).

## Status

**Release 1.0 is commit 00d8a6a.** At that commit, `make signoff` in a clean
checkout with build/ linked to an empty folder built both revisions to GDS and
gave SIGNOFF PASS for the base `rmp` (28 checks) and for the metal-only
respin `rmp_respin` (29 checks, the [frozen] table among them), with the lock
compared, the project's own checks and the respin's checks passing beside
them, and runs/signoff.csv written equal, byte for byte, to the committed
record (run signoff-9, 2 hours 41 minutes). On that build
`signoff run signoff/rmp.toml --release` and
`signoff run signoff/rmp_respin.toml --release` gave SIGNOFF PASS (29 and 30
checks, the record compared), and `make views` and
`make views VIEWS_VARIANT=respin` built the views of both revisions, each read
back 48 of 48. Every figure below comes from that commit's runs unless its run
says otherwise; signoff-9 repeated every sign-off figure of the earlier
passing runs (signoff-5 and signoff-7 for the base, signoff-8 for the respin).

The base's RTL is frozen at commit f432db6, and the flow takes the outline
fixed at that freeze: a die of 126.360 x 202.176 um (core 122.040 x 197.640
um) from 51.9% starting utilization.

The respin carries both changes on spare cells of the signed-off base, each
change its own patch and its own ECO step. Each step routes its changed nets
in a scratch session with every other wire held, checks the result with the
router's own checker with every net ordinary, and reroutes a held net that a
marker names in the next round: in signoff-9 the hash step rerouted 63
changed and 19 held nets in 5 rounds, the stray step 41 and 6 in 2, as in
respin-5. The XOR of the layers below M1 is empty, and each change takes 16
gates of the 30 allowed. Two earlier route forms failed sign-off's routing
and DRC checks (signoff-6, respin-3), and a third stopped on a net name it
could not look up (respin-5). The picture of the delivered respin over its
base, rerouted nets drawn in black, is in the record of signoff-9.

Base revision, signed off (release 1.0, commit 00d8a6a: every sign-off
figure is signoff-9's, which repeated signoff-5's and signoff-7's; the
placement figures are place-4's; each run names its record in runs/):

| target | specification | measured | run |
|---|---|---|---|
| cells | about 48,000 (N from 2 to 6) | 62,043 at synthesis at N = 2 (56,634 without buffers and ties), 76,672 placed after the ECO | signoff-9 |
| drain cycles per vector, 56-cycle memory round trip | at most 32 | 32.00 | signoff-9 (bench, test=workload) |
| drain cycles per vector, 127-cycle round trip | reported | 67.64 | signoff-9 (bench, test=rt127) |
| return pin to drain pin | at most 8 cycles | 5 | signoff-9 (goal) |
| credit grant and count update | one cycle (2 cycles from reply pin to request pin) | 2 | signoff-9 (goal), every node |
| setup, func and shift | 0 ps or better at SS, TT and FF | +17.8 ps at SS (func); +126.9 ps at TT, +172.3 ps at FF; shift +188.4 ps at SS | signoff-9 |
| hold, func and shift | 0 ps or better at SS, TT and FF | +11.8 ps at FF, +16.4 ps at TT, +25.2 ps at SS | signoff-9 |
| clock skew at the port registers | within 44 ps of their mean | 34.2 ps at SS, 31.3 at TT, 29.3 at FF | signoff-9 |
| clock skew and insertion, registers (own report, extracted) | 40 ps at SS, 30 at TT, 25 at FF; insertion 360, 270, 220 ps (goals) | spread 65.8, 59.2 and 55.3 ps (goals missed); mean insertion 332.5, 252.1 and 206.9 ps | `make own-checks` in signoff-9 |
| static IR drop | at most 3% per rail, of which 1.5% is the block's | 0.62% on VDD, 0.74% on VSS at 20 bumps a rail of an assumed 25.272 um grid (estimates), other grids in ir-1 | signoff-9 |
| power, workload at 888.888 ps, TT | reported | 76.96 mW: 45.1 mW banks, 14.4 mW clock, 2.2 mW leakage (estimates) | signoff-9 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | every pin within its limits at every corner; every port buffered | signoff-9 |
| outline | fixed at freeze, north-south 1.6 x east-west | 126.360 x 202.176 um, 1.6000 | signoff-9 (goal, `make own-checks`) |
| utilization | 52% at the start, with spares | 51.9% at the start, 53.9% placed, 57.5% after the ECO (cells and spares over the core less the banks) | place-4; `make own-checks` in signoff-9 |
| SLVT share | at most 25% of cells | 7.0% placed, 10.6% after the ECO's sweep | place-4; `make own-checks` in signoff-9 |
| spares | at least 2% of cell area, one cluster within 15 um | 97 clusters, 3.21%, worst distance 13.6 um | place-4 |
| pins | M4 and M6 east and west, M5 north | all 2,395 on their edges and layers | `make own-checks` in signoff-9 |
| routing | M1 to M7, no violation | M2 to M7, 0 router violations, sign-off's router check clean; global route overflow 0 (route-3) | eco-4, signoff-9 |
| DRC, LVS | no class of error beyond a stock block's | both pass | signoff-9 |
| equivalence | final netlist equal to the synthesized one | 10,440 registers and 1,078 outputs proved equal | signoff-9 |
| coverage | 90% of lines and branches | 100% and 99.05% | signoff-9 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff-9 |
| scan | 8 chains by location, each in one clock domain | 7 x 1,479-1,480 on clk, 54 on pclk, each scan output on a port buffer; every chain flushes | `make own-checks` in signoff-9 |
| CI | about 20 minutes | 10.7 minutes (641 s) at the landing of commit 00d8a6a | CI |

Respin (metal-only, both changes on the signed-off base; release 1.0,
commit 00d8a6a: figures from signoff-9, which repeated respin-5's and
signoff-8's):

| target | specification | measured | run |
|---|---|---|---|
| patched bench | passes, with directed tests of both changes | passes on both changes and on each alone; coverage 100% of lines and 99.07% of branches; mutants 30 of 30, 20 of 20 in control logic | signoff-9 (bench, coverage, mutants); each change alone by `make respin-bench` in signoff-9's clone |
| gates per change | at most 30, spare cells only | hash 16 XOR2, no flop; stray flag 16 gates and one spare flop; no cell added, moved or resized | signoff-9 (`make respin-gates`, frozen) |
| wires changed | metal and vias only | 129 nets rerouted (hash 63 changed and 19 held, stray 41 and 6, among them two clock leaf nets); every other wire, the placement and the clock tree's cells the base's | signoff-9 (respin steps, frozen) |
| equivalence to the patched RTL | proved by sign-off | 10,440 registers proved equal to the patched netlist; the patched netlist matches the patched RTL, 98 of 34,934 compare points on 20,000 random cycles rather than a proof | signoff-9 (equiv, rtl) |
| layers below M1 | XOR empty | empty, all 32 layers, base against the delivered respin | `make gds-xor` in signoff-9 |
| timing | as the base | setup +17.8 ps at SS, hold +11.8 ps at FF, port skew 34.1 ps | signoff-9 |
| routing and DRC | as the base | router check clean (0 of 75,915 nets open, 0 shorts); deck clean beyond the stock classes | signoff-9 |
| sign-off at every base target | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with `--release`, 30 | signoff-9 |
| views | built and read back | 48 of 48 read back, and 48 of 48 for the base's views | `make views VIEWS_VARIANT=respin` and `make views` on signoff-9's build |

Open items and known weaknesses. No locked limit is missed; one goal of the
clock tree (the register spread) is:

- The respin's route, found by runs and by reasoning: the router's checker,
  run over one merged box, also reports markers between held nets alone (235
  and 261 in signoff-9's two steps, where sign-off's router check finds
  none), so a false marker against a rerouted net would reroute a held net
  needlessly; a held wire is copied only within 10 um of the rerouted nets;
  the scratch route on 14 threads did not repeat exactly once (9 held nets
  met in the hash step's first round of an earlier run, against 11 in
  respin-5 and in signoff-9); and clock leaf nets can be rerouted as held
  nets (two in the hash step), which keeps the tree's cells but changes
  their wires.
- The register clock spread on the extraction (65.8 ps at SS) misses the
  tree's goal of 40 ps, though sign-off's port-register skew passes; the
  balance works on placement estimates.
- The flow's slew repair chains `scan_en` through up to 69 buffers. The
  final-design check follows such a chain to its end and passed in signoff-7
  and signoff-9, but `scan_en` is static in both modes and is not timed.
- The ECO session loads two corners, so the port budgets of the written SDC
  follow a register chosen across them. The stage tightens each budget by
  that register's offset from each corner's mean; its hold read 1.8 ps below
  sign-off's before the edits and equal after them.
- The planted-fault cases of the respin's checks are written to
  /var/cache/rmp-respin-checks (`RESPIN_CHECKS_WORK`), outside the build
  folder, so two checkouts on one machine share that folder.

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
| `make signoff` | both revisions: the flow and the ECO stage, `signoff run signoff/rmp.toml --record` beside the project's own checks (`make own-checks`, logged in build/own_checks.log); beside it the respin's synthesis and two ECO steps, then `signoff run signoff/rmp_respin.toml --record` beside the respin's checks (gate count, clock wires, XOR below M1 and their planted faults, logged in build/respin_checks.log); `SIGNOFF_FLAGS=--release` applies the release bars instead of recording, and `SIGNOFF_JOBS` sets sign-off's cores (6); the flow runs on 8 threads (`FLOW_THREADS`) and the ECO rounds on 14 (`ECO_THREADS`), as the recorded runs did |
| `make own-checks` | final-design check, clock report, four-state reset simulation and scan flush on the final database, each with its planted failure |
| `make views` | hand-off views of a variant (`VIEWS_VARIANT`, default the signed-off `eco`), each read back, in build/views |
| `make respin`, `make respin-bench` | the patched sources of the respin in build/respin and their bench |
| `make respin-synth`, `make respin-eco` | synthesis of the patched RTL, and the two spare-cell ECO steps on the signed-off base, each routing its changed nets in a scratch session with every other wire held, checked by the router's checker, and rerouting a held signal net that a check names, for at most six rounds; a marker against a clock net becomes a blockage for the signal net instead |
| `make respin-gates`, `make clock-wires`, `make gds-xor` | gates and spares each respin step takes, every clock net's wires and vias of each step against the base's, and the XOR of the layers below M1 (with `-bad` targets that plant faults) |
| `make port-latency`, `make port-latency-compare` | clock latency of each sign-off port-register group at SS, TT and FF, one corner a session, and a compare of two such tables |
| `make clock-regions`, `make clock-layers`, `make place-density` | the register clock arrival by balance region, clock wire length by layer, and the placed density of a box (reports, with `-bad` targets) |
| `$PYTHON_EXE scripts/drc_windows.py NAME=FOLDER ...` | the die windows that sampled runs of sign-off's drc checked (`--seed N` draws others), and the share of the die they cover together |
| `make power-sources` | the supply bump feed points for sign-off, for a bump pitch and grid offset (`BUMP_PITCH`, `BUMP_VDD_X`, `BUMP_VDD_Y`) |
| `make model` | the two Murphi models (outside CI) |
| `make proofs`, `make proofs-bad` | SymbiYosys proofs that four mutants change no valid output (one under a rule on replies), and each proof failing on its planted mutant (outside CI) |
| `make cases` | regenerates tests/cases from the Python reference model |

Make build/ a link to a folder outside the checkout before a long run. Each
flow stage is kept while the content of its inputs is unchanged
(`flow/stamps.py`), and so is an ECO round, so a new checkout with the same
build folder starts from the first changed stage. The GDS layer file names the
LEFs relative to the results folder, so it is written again, and the GDS
streamed again, whenever one of its paths does not resolve from there
(`flow/lyt_paths.py`); a build folder copied to another path had streamed a
GDS that lost the cells' vias (run record signoff-1).
