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

**Release 1.0.1 is commit 57552fb.** At that commit, `make signoff` in a clean
checkout with build/ linked to an empty folder built both revisions to GDS and
gave SIGNOFF PASS for the base `rmp` (28 checks) and for the metal-only respin
`rmp_respin` (29 checks, the [frozen] table among them), with the lock
compared and the project's own checks and the respin's checks passing beside
them (run signoff-10, 2 hours 29 minutes). runs/signoff.csv is that run's
record. On that build `signoff run signoff/rmp.toml --release` and `signoff
run signoff/rmp_respin.toml --release` gave SIGNOFF PASS (29 and 30 checks,
the record compared), and `make views` and `make views VIEWS_VARIANT=respin`
built the views of both revisions, each read back 48 of 48. Every figure below
comes from that commit's runs unless its run says otherwise. Later commits add
run records, documents, proofs of two mutants and a report option, and change
no input of the build.

Release 1.0.1 changes nothing in the base's RTL, placement or routing. The
base was rebuilt to the same layout, and its 17 recorded figures are
signoff-9's, byte for byte. Since release 1.0 (commit 00d8a6a):

- The respin's route never reroutes a clock net. Release 1.0's hash step had
  rerouted two clock leaf nets as held nets, which kept the tree's cells but
  changed their wires. A marker against a clock wire now becomes a routing
  blockage for the signal net, and `make clock-wires` compares every clock
  net's wires and vias of each step with the base's (0 of 1,078 differ in
  signoff-10). The hash step now reroutes 13 held nets in 3 rounds, where it
  rerouted 19 in 5.
- A respin step may lose at most 2 ps of worst slack, the most that a round
  without edits lost (1.53 ps), and may not end below 0 ps of setup or hold
  at either corner of its session. The former 15 ps rested on margins that
  the base's ECO stage did not leave (ECO document, Checks).
- The testbench checks what the mutants of four further draws showed it
  missing, and the last survivors are proved equivalent by SymbiYosys, one of
  them under a rule on replies that the interface does not state (run
  mutants-1). The respin's bench patch is rebased onto it.
- Sign-off feeds the grid from 14 bumps a rail on a 25.272 um grid at the
  worst of seven offsets, set as inputs, and holds the block to its 1.5%
  share of the 3% limit as a goal. The drop reads 0.81% on VDD, where release
  1.0's 20 bumps read 0.62% (runs ir-1 and signoff-10).
- `make signoff` runs the respin's steps before the two sign-offs, since the
  steps' route check was killed for memory beside the base's sign-off.
- The hand-off SPEF and Liberty views take the kit's via resistances, which
  the views' extraction had left at zero.
- The documents carry the timing margins derived again from route-3,
  signoff-4 and eco-4, the planned cell count from the frozen netlist, the
  cause of the register clock spread (clock-1), the north-west corner
  (floorplan-1), the IR table (ir-1) and further DRC draws (drc-1).

The base's RTL is frozen at commit f432db6, and the flow takes the outline
fixed at that freeze: a die of 126.360 x 202.176 um (core 122.040 x 197.640
um) from 51.9% starting utilization.

The respin carries both changes on spare cells of the signed-off base, each
change its own patch and its own ECO step. Each step routes its changed nets
in a scratch session with every other wire held, checks the result with the
router's own checker with every net ordinary, and reroutes a held signal net
that a marker names in the next round. In signoff-10 the hash step rerouted 63
changed and 13 held nets in 3 rounds, the stray step 41 and 6 in 2, as in
respin-6. The XOR of the layers below M1 is empty, each change takes 16 gates
of the 30 allowed, and the earliest, mean and latest clock arrival of every
port-register group at SS, TT and FF is the base's within 0.1 ps (`make
port-latency`). The picture of the delivered respin over its base, rerouted
nets drawn in black, is in the record of signoff-10.

Base revision, signed off (release 1.0.1, commit 57552fb: every sign-off
figure is signoff-10's, which repeated signoff-9's but for the drop at the
new bump grid; the placement figures are place-4's; each run names its
record in runs/):

| target | specification | measured | run |
|---|---|---|---|
| cells | about 48,000 planned, N from 2 to 6; 62,043 carried, with its cause (specification, Size) | 62,043 at synthesis at N = 2 (56,634 without buffers and ties), 76,672 placed after the ECO | signoff-10 |
| drain cycles per vector, 56-cycle memory round trip | at most 32 | 32.00 | signoff-10 (bench, test=workload) |
| drain cycles per vector, 127-cycle round trip | reported | 67.64 | signoff-10 (bench, test=rt127) |
| return pin to drain pin | at most 8 cycles | 5 | signoff-10 (goal) |
| credit grant and count update | one cycle (2 cycles from reply pin to request pin) | 2 | signoff-10 (goal), every node |
| setup, func and shift | 0 ps or better at SS, TT and FF | +17.8 ps at SS (func); +126.9 ps at TT, +172.3 ps at FF; shift +188.4 ps at SS | signoff-10 |
| hold, func and shift | 0 ps or better at SS, TT and FF | +11.8 ps at FF, +16.4 ps at TT, +25.2 ps at SS | signoff-10 |
| clock skew at the port registers | within 44 ps of their mean | 34.2 ps at SS, 31.3 at TT, 29.3 at FF | signoff-10 |
| clock skew and insertion, registers (own report, extracted) | 40 ps at SS, 30 at TT, 25 at FF; insertion 360, 270, 220 ps (goals) | spread 65.8, 59.2 and 55.3 ps (goals missed); mean insertion 332.5, 252.1 and 206.9 ps | `make own-checks` in signoff-10 |
| static IR drop | at most 3% per rail, of which 1.5% is the block's (goal) | 0.81% on VDD, 0.74% on VSS at 14 bumps a rail of an assumed 25.272 um grid at the worst offset found (estimates), other pitches and offsets in ir-1 | signoff-10 |
| power, workload at 888.888 ps, TT | reported | 76.96 mW: 45.1 mW banks, 14.4 mW clock, 2.2 mW leakage (estimates) | signoff-10 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | every pin within its limits at every corner; every port buffered | signoff-10 |
| outline | fixed at freeze, north-south 1.6 x east-west | 126.360 x 202.176 um, 1.6000 | signoff-10 (goal, `make own-checks`) |
| utilization | 52% at the start (cells with scan and spares, plus banks, over the core) | 51.9% at the start, 53.9% placed, 57.5% after the ECO, all by that definition | place-4; `make own-checks` in signoff-10 |
| SLVT share | at most 25% of cells | 7.0% placed; 10.6% after the ECO (8,150 of 76,672 cells without taps and fill) | place-4; `make own-checks` in signoff-10 |
| spares | at least 2% of cell area, one cluster within 15 um | 97 clusters, 3.21% placed and 2.89% after the ECO, worst distance 13.6 um | place-4; `make own-checks` in signoff-10 |
| pins | M4 and M6 east and west, M5 north | all 2,395 on their edges and layers | `make own-checks` in signoff-10 |
| routing | M1 to M7, no violation | M2 to M7, 0 router violations, sign-off's router check clean; global route overflow 0 (route-3) | eco-4, signoff-10 |
| DRC, LVS | no class of error beyond a stock block's | both pass | signoff-10 |
| equivalence | final netlist equal to the synthesized one | 10,440 registers and 1,078 outputs proved equal | signoff-10 |
| coverage | 90% of lines and branches | 100% and 99.05% | signoff-10 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff-10 |
| scan | 8 chains by location, each in one clock domain | 7 x 1,479-1,480 on clk, 54 on pclk, each scan output on a port buffer; every chain flushes | `make own-checks` in signoff-10 |
| CI | about 20 minutes | 10.7 minutes (641 s) at the landing of commit 00d8a6a | CI |

Respin (metal-only, both changes on the signed-off base; release 1.0.1,
commit 57552fb: figures from signoff-10, which repeated respin-6's route):

| target | specification | measured | run |
|---|---|---|---|
| patched bench | passes, with directed tests of both changes | passes on both changes and on each alone; coverage 100% of lines and 99.07% of branches; mutants 30 of 30, 20 of 20 in control logic | signoff-10 (bench, coverage, mutants); each change alone by `make respin-bench` in signoff-10's clone |
| gates per change | at most 30, spare cells only | hash 16 XOR2, no flop; stray flag 16 gates and one spare flop; no cell added, moved or resized | signoff-10 (`make respin-gates`, frozen) |
| wires changed | metal and vias only | 123 nets rerouted (hash 63 changed and 13 held, stray 41 and 6); every clock net's wires and vias (1,078 nets), every other wire, the placement and the clock tree's cells the base's | signoff-10 (respin steps, `make clock-wires`, frozen) |
| clock latency of the port registers | as the base | earliest, mean and latest arrival of every port-register group at SS, TT and FF within 0.1 ps of the base's | `make port-latency` on signoff-10's build |
| equivalence to the patched RTL | proved by sign-off | 10,440 registers proved equal to the patched netlist; the patched netlist matches the patched RTL, 98 of 34,934 compare points on 20,000 random cycles rather than a proof | signoff-10 (equiv, rtl) |
| layers below M1 | XOR empty | empty, all 32 layers, base against the delivered respin | `make gds-xor` in signoff-10 |
| timing | as the base | setup +17.8 ps at SS, hold +11.8 ps at FF, port skew 34.1 ps | signoff-10 |
| routing and DRC | as the base | router check clean (0 of 75,915 nets open, 0 shorts); deck clean beyond the stock classes on 13 draws, 217 of 273 windows | signoff-10, drc-1 |
| sign-off at every base target | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with `--release`, 30 | signoff-10 |
| views | built and read back | 48 of 48 read back, and 48 of 48 for the base's views | `make views VIEWS_VARIANT=respin` and `make views` on signoff-10's build |

Open items and known weaknesses. No locked limit is missed; one goal of the
clock tree (the register spread) is:

- The register clock spread on the extraction (65.8 ps at SS) misses the
  tree's goal of 40 ps, though sign-off's port-register skew passes. The
  cause is known (run clock-1, specification, Clock tree): the router gives
  clock nets no layer range, so most region wire lies on M2 and M3 where the
  tree was built for M5, and the balance leaves gaps smaller than one delay
  buffer between regions. The repair changes the base's layout and waits for
  the next base build, as does the use of the sparse north-west corner (run
  floorplan-1).
- DRC is sampled. Sign-off's deck checks 55 of the die's 273 windows a run.
  Five draws of the base covered 166 windows (60.8%). Thirteen draws of
  the respin on release 1.0.1's build covered 217 (79.5%), among them 69 of
  the 75 windows that its changed wires touch, and all passed (run drc-1).
- Mutant 108 of seed 11 is proved equivalent only under a rule on replies
  that the interface does not state (a reply for an odd group 4 cycles
  before its beat), and only bit 0 of lane 0's read word is in the proof
  (run mutants-1). Sign-off's own proof settles none of the four proved
  mutants, so each still counts as a survivor in its draw.
- The bump grid is assumed. The drop was analysed at 7 offsets of the
  25.272 um pitch, and a worse offset may lie between them (run ir-1).
- The respin's route, found by runs and by reasoning: the router's checker,
  run over one merged box, also reports markers between held nets alone (235
  and 261 in signoff-10's last rounds of the two steps, where sign-off's
  router check finds none), so a false marker against a rerouted net would
  reroute a held net needlessly; a held wire is copied only within 10 um of
  the rerouted nets; and the scratch route on 14 threads did not repeat
  exactly once (9 held nets met in the hash step's first round of an earlier
  run, against 11 in respin-5 and in signoff-9).
- The flow's slew repair chains `scan_en` through up to 69 buffers. The
  final-design check follows such a chain to its end and passed in signoff-7
  and signoff-10, but `scan_en` is static in both modes and is not timed.
- The ECO session loads two corners, so the port budgets of the written SDC
  follow a register chosen across them. The stage tightens each budget by
  that register's offset from each corner's mean; its hold read 1.8 ps below
  sign-off's before the edits and equal after them.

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
| `make signoff` | both revisions: the flow and the ECO stage, the respin's synthesis and two ECO steps, then `signoff run signoff/rmp.toml --record` beside the project's own checks (`make own-checks`, logged in build/own_checks.log) and, beside it, `signoff run signoff/rmp_respin.toml --record` beside the respin's checks (gate count, clock wires, XOR below M1 and their planted faults, logged in build/respin_checks.log); `SIGNOFF_FLAGS=--release` applies the release bars instead of recording, and `SIGNOFF_JOBS` sets sign-off's cores (6); the flow runs on 8 threads (`FLOW_THREADS`) and the ECO rounds on 14 (`ECO_THREADS`), as the recorded runs did |
| `make own-checks` | final-design check, clock report, four-state reset simulation and scan flush on the final database, each with its planted failure |
| `make views` | hand-off views of a variant (`VIEWS_VARIANT`, default the signed-off `eco`), each read back, in build/views |
| `make respin`, `make respin-bench` | the patched sources of the respin in build/respin and their bench |
| `make respin-synth`, `make respin-eco` | synthesis of the patched RTL, and the two spare-cell ECO steps on the signed-off base, each routing its changed nets in a scratch session with every other wire held, checked by the router's checker, and rerouting a held signal net that a check names, for at most six rounds; a marker against a clock net becomes a blockage for the signal net instead |
| `make respin-gates`, `make clock-wires`, `make gds-xor` | gates and spares each respin step takes, every clock net's wires and vias of each step against the base's, and the XOR of the layers below M1 (with `-bad` targets that plant faults) |
| `make port-latency`, `make port-latency-compare` | clock latency of each sign-off port-register group at SS, TT and FF, one corner a session, and a compare of two such tables |
| `make clock-regions`, `make clock-layers`, `make place-density` | the register clock arrival by balance region, clock wire length by layer, and the placed density of a box (reports, with `-bad` targets) |
| `$PYTHON_EXE scripts/drc_windows.py NAME=FOLDER ...` | the die windows that sampled runs of sign-off's drc checked (`--seed N` draws others), the share of the die they cover together, and with `--changed` the windows that a respin's changed wires touch (from `scripts/layout_boxes.py`) |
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
