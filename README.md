# Eresma-RMP

Eresma-RMP is the remote vector-load port of one vector core: it takes load
descriptors from the core's load unit, forms one 48-bit address for every
enabled 64-bit element (strided or indexed, with a mask and a count of up to
256), sends the requests to 16 word-interleaved memory nodes under per-node
credits, collects the replies in any order in a buffer of sixteen
`fakeregfile_64x64` banks, and drains each vector to the load unit in element
order, eight elements per cycle. It is a flat ASAP7 block, `rmp`, at 1.125 GHz.

![routed layout of the signed-off base](runs/eco-4.png)

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst),
[ECO stage](doc/eco.rst), [releases](doc/releases.rst) and
[known weaknesses](doc/weaknesses.rst). Run records are in [runs/](runs/).

## Targets

Power figures are estimates on the banks' typical-only view.

| target | specification | release 1.0.1 (run) | release 1.1 target | release 1.1 (run) |
|---|---|---|---|---|
| standard-cell power, workload at TT (`power_mw` less `macro_power_mw`) | reported | 31.85 mW (signoff-10) | at most 27.1 mW (15% less) | 26.44 mW base, 26.45 mW respin, from sign-offs that failed the TT clock slew (signoff-12) |
| clock network, sequential and leakage power | reported | 14.43, 14.42 and 2.22 mW (signoff-10) | reported | 13.24, 9.68 and 2.17 mW before the ECO stage (route-4) |
| register clock spread on the extraction, SS, TT, FF | 40, 30 and 25 ps (goals) | 65.8, 59.2 and 55.3 ps (signoff-10) | within the goals | attempts 1 and 2 on the extraction: 87.4, 69.2, 60.3 ps (route-4) and 60.7, 49.3, 48.7 ps (route-5); attempt 3, the flow's present tree: 32.7, 27.0, 31.6 ps predicted (cts-10), 53.1, 47.2, 45.8 ps on the extraction (signoff-12) |
| every locked limit and mission target, both revisions | SIGNOFF PASS | SIGNOFF PASS (signoff-10) | SIGNOFF PASS | not reached: SIGNOFF FAIL for both revisions on the clock slew at TT alone, 124 pins up to 102.1 ps against 60; every other check passed (signoff-12) |
| cells at synthesis | about 48,000 planned; about 55,700 corrected (specification, Size) | 62,043 (signoff-10) | reported against the corrected planned size | 55,134 base, 55,070 respin (sign-off, signoff-12; 55,628 before the lane leveling, cts-8) |
| DRC windows checked | 55 of 273 a run | base 5 draws 60.8%, respin 13 draws 79.5% (drc-1) | at least 79.5% on each revision, the respin's changed-wire windows included | not run |

Other figures of release 1.0.1 (blank where a revision was not measured):

| figure | specification | base | respin | run |
|---|---|---|---|---|
| drain cycles per vector, 56 and 127-cycle round trip | at most 32, reported | 32.00, 67.64 | same | signoff-10 |
| setup, func, SS / TT / FF | 0 ps or better | +17.8 / +126.9 / +172.3 ps | +17.8 / +126.8 / +172.2 ps | signoff-10 |
| setup, shift, SS | 0 ps or better | +188.4 ps | +172.4 ps | signoff-10 |
| hold, FF / TT / SS | 0 ps or better | +11.8 / +16.4 / +25.2 ps | same | signoff-10 |
| port-register skew, SS / TT / FF | within 44 ps of their mean | 34.2 / 31.3 / 29.3 ps | 34.1 / 31.3 / 29.2 ps, latency within 0.1 ps of the base's | signoff-10 |
| static drop, VDD / VSS | 3% a rail, 1.5% the block's goal | 0.81% / 0.74% | same | signoff-10, ir-1 |
| utilization, start / placed / after ECO | 52% at the start | 51.9 / 53.9 / 57.5% | | place-4, signoff-10 |
| SLVT share, placed / after ECO | at most 25% | 7.0 / 10.6% | | place-4, signoff-10 |
| routing | M1 to M7, no violation | 0 violations, router check clean | 0 of 75,915 nets open, 0 shorts | eco-4, signoff-10 |
| equivalence | proved | 10,440 registers, 1,078 outputs | 10,440 registers | signoff-10 |
| coverage, lines / branches | 90% | 100 / 99.05% | 100 / 99.07% | signoff-10 |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same | signoff-10 |
| scan | 8 chains, one domain each | 7 on clk, 1 on pclk, each flushes | | signoff-10 |
| pins | M4, M6 east and west, M5 north | 2,395 on their edges | | signoff-10 |
| respin gates, XOR below M1, clock wires | at most 30 a change on spares, empty, the base's | | 16 and 16 (1 spare flop), empty, 0 of 1,078 nets differ | signoff-10 |

## Status

Release 1.0.1 is commit 57552fb and is signed off. One `make signoff` at that
commit gave SIGNOFF PASS for `rmp` (28 checks) and `rmp_respin` (29 checks)
with the lock compared (run signoff-10). On that build both `--release` runs
passed, and the views of each revision read back 48 of 48.

To rebuild release 1.0.1, clone the repository, check out 57552fb, link
build/ to an empty folder outside the checkout and run `make signoff` (about
2.5 hours on the build machine, signoff-10).

Release 1.1 is in work at this commit and is not signed off: the signed-off
release and the layout picture are 1.0.1's. The 1.1 figures above are from
run records of this release's RTL and flow, and power figures are estimates.
What stands so far:

- The RTL gates the clocks of 3,754 flops in nine registers through
  `rmp_gated_register`, frozen at commit d4b6081 (specification, Register clock
  gating). The bench passes, coverage passes, mutants read 30 of 30 and 19 of
  20 with one survivor argued equivalent (mutants-2), and the change was
  reviewed once (design review, rows 16 to 21).
- The first full build (signoff-11, at commit 6795318's flow, tree G2) ran
  from an empty folder through the ECO stage and both respin steps, and
  repeated route-5 and eco-6 exactly. Its ECO stage routed clean (setup
  +16.70, hold +10.92 ps on its own extraction) and swapped SLVT from 7.06% to
  2.11%. The respin's gate check then failed on 4,281 fillers whose flavour
  changed, because the leakage recovery ran after the fillers were placed;
  the leakage step now places the fillers again, which on that build gave
  the respin's fillers exactly, but has not yet run in a build. A sign-off of
  the base alone from that build measured 25.71 mW in standard cells (goal
  27.1) and failed the clock slew at TT: 2,088 register clock pins up to
  179.5 ps against 60 (signoff-11). The cause is the register gates: the
  gate trim chose ICGx1 to ICGx3 to delay early gates, and each drives its
  flops directly. The trim now takes ICGx4 and larger (commit a1474ee); on
  the next build's clock-tree estimate at TT no pin was over 60 ps, the worst
  33.6 ps, but its routed sign-off read 124 pins over (signoff-12, below).
- The clock tree: attempt 1 (route-4) and attempt 2 (route-5) miss the goals
  on the extraction. Attempt 3, in the flow from this commit, delays the
  leaves of each region to its register gates' mean and uses corrections
  measured on attempt 2 itself (cts-10: 32.7, 27.0 and 31.6 ps predicted at
  SS, TT and FF). Routed in signoff-12 it read 53.1, 47.2 and 45.8 ps on the
  extraction, so all three attempts miss the goals.
- The AGU holds issue after a wait for queue room until every lane of the
  waiting group is level (commit b7665d9; specification, Pipeline), so
  unit-stride vectors that follow contention at the nodes drain at 32.00
  cycles a vector, where the RTL before read up to 32.91. A second bench,
  tb/rmp_stream_tb.sv, holds six such streams to their bounds; sign-off's
  coverage and mutant checks run it, the bench check and a release run do
  not (stream-1). The first bench passes unchanged with the same figures.
  Where credit limits are short of the round trip the leveling costs up to
  0.55 cycles a vector more than before (known weaknesses).
- The stray-flag patch is rebased (the hash patch applies as it was); the
  respin's bench passes on both patches and on each alone. The pin comparison
  with 1.0.1's abstract is part of `make views` (`views-pins`).
- The drain reads a ready head group also when its read stage, skid and
  output register are empty, so a beat is offered whatever `drain_ready`
  does (commit 83f03dc). Before, no beat was offered while `drain_ready`
  stayed low. A third bench, tb/rmp_drain_tb.sv, holds it with `drain_ready`
  held low and with a load unit that follows `drain_valid`; both runs fail on
  the RTL before the mend and pass on it, the first bench's figures are
  unchanged, and the pipeline model passes on the mended rule (drain-1).
- Register gates whose flops span more than 8 um are split, each part with a
  copy of the gate (commit 3eeaf92): the 122 gates of the RTL became 439 in
  signoff-13.

The last finished layout is signoff-12 (the lane leveling and the gate trim
from ICGx4, built at commits 0a3bc71 to 7fe6562): both revisions routed, the
ECO stage converged, the respin's gate, clock-wire and GDS checks passed, and
sign-off of both revisions failed on one check alone, the clock slew at TT:
124 register clock pins up to 102.1 ps against 60, behind five ICGx4 gates
whose leaf nets span 10 to 22 um. Its setup was +19.8 ps, hold +13.9 ps,
standard-cell power 26.44 mW (estimate, goal 27.1), and the register clock
spread on the extraction 53.1, 47.2 and 45.8 ps at SS, TT and FF. Its RTL has
the drain fault above.

signoff-13, the build of the mended drain with the register gates split
(flow of commit 4233d71, ECO stage of commit 43bf436), has not finished: its
base routed clean (0 violations, setup +15.3 ps and hold +15.0 ps at global
route), and sign-off's clocks check alone on that routed base passed 16 of 16
items with the TT clock slew at 33.8 ps at worst, no pin over 60 (signoff-12:
124 pins, up to 102.1 ps). Its ECO stage routed its first whole-block round
clean after four DRT-1231 retries and the route was clean after seven rounds,
but its timing on its own extraction of the result read setup -12.01 ps
(+10.15 ps before the stage), so the stage stopped; the respin's steps and
the sign-off of both revisions have not run on it. The release 1.1 column of the targets table gives
signoff-12's figures and those of earlier runs, as named there.

Open for 1.1: signoff-13's ECO stage (setup -12.01 ps after its reroute), the respin's steps and a clean `make
signoff` of both revisions on the mended RTL; the register clock spread, which misses the
goals by 13 to 21 ps in signoff-12; DRC draws, the release runs, the views
(with the pin comparison) and the integration notes. The 98 compare points
that the rtl check leaves to random runs are context bits that the copies
without reset hold at zero when N = 2, and no synthesis naming decides them
(rtl-points-1). Known weaknesses of 1.1 so far are listed in the
[known weaknesses](doc/weaknesses.rst).

Release 1.0.1 keeps what release 1.1 mends: its RTL and bench drained
unit-stride vectors on unrelated bases at up to 32.58 cycles a vector on the
four draws run on it (credits-1), against 32. Its drain also offers no beat
while `drain_ready` stays low, so a load unit that raises `drain_ready` only
once `drain_valid` is high, as the interface allows, waits forever; both runs
of the drain bench fail on its RTL (drain-1).

## Use

You need `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3.11 and `rumur` (Debian package) for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): the base's lock, design, bench, coverage and mutants (the last two with the stream and drain benches too), then the respin's patched copy, its marker check's planted failures and the respin's lock, design and bench (`make respin-ci`), beside the flow to placement with the early sign-off, the placed-design check with its planted faults and the clock report's planted failure |
| `make bench` | sign-off's lock, design and bench checks |
| `make place`, `make cts`, `make route`, `make finish` | the flow in build/flow, synthesis to GDS |
| `make ir-quick` | static drop on the placed database, estimated |
| `make eco` | ECO stage on the routed database (`eco` variant) |
| `make signoff` | both revisions built and signed off, with the own and respin checks (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_JOBS` 6, `FLOW_THREADS` 8, `ECO_THREADS` 14) |
| `make own-checks` | final-design check, clock report, reset simulation and scan flush |
| `make views` | hand-off views of `VIEWS_VARIANT` (default `eco`), each read back |
| `make respin`, `make respin-bench` | the respin's patched copies in build/respin (`hash`, `stray`, `both`) and their bench; a copy takes the tracked files of the work tree, uncommitted changes included and untracked files left out, and fails unless it holds a marker of each patch (`make respin-markers-bad` plants copies without) |
| `make respin-synth`, `make respin-eco` | patched RTL's synthesis and the two spare-cell ECO steps |
| `make respin-gates`, `make clock-wires`, `make gds-xor` | respin gates, clock wires against the base's, XOR below M1 (`-bad` targets plant faults) |
| `make port-latency`, `make port-latency-compare` | port-register clock latency by corner, and a compare of two tables |
| `make clock-regions`, `make clock-layers`, `make place-density` | clock arrival by region, clock wire by layer, density of a box (`-bad` targets too) |
| `make gate-enables`, `make scan-enable-report` | worst enable slack of each gated register at SS, and the `scan_en` tree at each corner (`-bad` target too) |
| `$PYTHON_EXE scripts/drc_windows.py NAME=FOLDER ...` | windows that sampled DRC runs checked, `--changed` for a respin's wires |
| `make power-sources` | bump feed points for `BUMP_PITCH`, `BUMP_VDD_X`, `BUMP_VDD_Y` |
| `make model` | the two Murphi models (outside CI) |
| `make proofs`, `make proofs-bad` | SymbiYosys proofs of four mutants and their planted failures (outside CI) |
| `make cases` | tests/cases from the Python reference model |

Make build/ a link to a folder outside the checkout before a long run. A flow
stage or ECO round is kept while its inputs are unchanged (`flow/stamps.py`),
so a new checkout on the same build folder starts from the first changed
stage. The GDS is streamed again when the layer file's LEF paths do not resolve
(`flow/lyt_paths.py`), because a copied build folder once lost the cells' vias
(run signoff-1).
