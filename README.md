# Aosta-DLT: dirty-line tracker cluster

Aosta-DLT is the dirty-line tracker of a four-slice last-level-cache cluster,
in ASAP7 at 1.1 GHz (909 ps). It records which lines each slice dirties in the
current epoch, and after an epoch flip it walks the closing epoch's lines and
asks each slice to clean them. A four-hash Bloom filter per epoch parity
answers the checkpoint engine's page queries. Four hardened, mirrored tracker
partitions (`dlt_tracker`, one per slice, ten SRAMs each) sit in the
quadrants around a spine that holds the epoch sequencer, the page merge, the
Bloom filters (eight two-port macros) and the APB registers (`dlt_cluster`).

![Routed top with its four partitions, from the merged GDS (runs r24 and r26)](runs/p24_cluster_gds.png)

The picture shows the top's merged GDS with the partitions' layouts in it:
cells in grey, M2 to M7 in colour, the M1 rails and the M8 and M9 supply
straps left out. The specification starts at `doc/spec.rst`; the ports and
registers are in `doc/interface.rst`, chip integration in
`doc/integration.rst` and the flow in `doc/flow.rst`.

## Open items and weaknesses

- The functional ECO that adds `OVERFLOWS` (release 1.3) is defined in
  `doc/interface.rst`, planned and reviewed (`doc/eco1.rst`, and the review
  in `doc/design_review.rst`), and its RTL and bench patches in `eco/eco1/`
  pass `make test-eco1` with the ECO's sign-off configuration
  (`signoff/dlt_cluster_eco1.toml`: lock, design and bench). The ECO stage
  on the routed top and release 1.3 are not built, so the configuration's
  layout checks and `[frozen]` table have not run.
- Further mutant draws (`signoff run --only mutants --seed N`, seeds 11
  to 13) left survivors at both levels. Each now has a test that catches it
  or a reason in `doc/mutants.rst`. The top's draw of seed 11 stays at 24
  of 30, below the 85% bar, with survivors that are equivalent or change
  only what the specification leaves free. Three such survivors are not
  equivalent: which slot of four a waiting probe wins (seed 11, top 22),
  the length of an overflow walk (seed 12, partition 11), and the APB
  outputs outside an access (seed 13, top 101).
- Partition mutant 95 of the release's draw is caught only by the
  partition's own bench, which a release does not count; no block-bench
  test can reach it (`doc/mutants.rst`).

Known weaknesses, none of them a missed target:

- The top's hold margin is +5.0 ps at FF, and its hold buffers are 5.58%
  of its cell area (1,085), since the partition's views carry the derates
  on their input arcs (run r24). They were not counted by cause.
- The partition's spine inputs close with +5.4 ps of setup at SS and
  +3.5 ps of hold at FF. Their registers stand on the ungated clock
  branch, which grows less from FF to SS than the gated entries.
- The top's port registers spread up to 32.8 ps from the mean arrival
  (`u_regs.clean_fire[2]`) against sign-off's 45.5 ps.
- The views' derate differences are read at each input's loads as a whole,
  and the view script's stop FLW-0033 has not been seen to fail.
- Two clock-gate copies in the partition clock one register each, and the
  top's chain ends behind late gated branches cannot move to another leaf.
- Against the slow corner's 0.63 V, the top's IR drop in the own check is
  2.19% of its 2.25% and both levels together 2.85% of 3% (see
  `doc/integration.rst`).
- The bench's twelve runs take about 27 s together on a loaded machine, of
  the 40 s that `signoff` allows, and `signoff` allows no more runs.
  Further tests run after another test in the same run (`+then=`).

The closure work's history and earlier attempts are in `runs/history.rst`,
and each run's record is in `runs/`.

## Release

Release 1.2 is commit eb497d9, signed off by run r26
(`runs/r26_release.rst`): one `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout with the locked limits beside it gave SIGNOFF PASS with the
release bars at both levels (partition 29 passed, top 30 passed, `lock` and
`levels` among them), and every own check passed. Its databases are byte
for byte those of runs r24 and r25, apart from the dates in GDS and SPEF.
The figures below are run r26's. Releases are named by their commit and
run. The commits after eb497d9 add documents, run records, and the next
ECO's patches, sign-off configuration and test target. They change no input
of the flow, and the top's sign-off configuration only moved its shared
part into `signoff/dlt_cluster.common.toml`, with the same content, for the
ECO's configuration to include.

| Release | Commit | Run | Signed off | What it lacked |
|---|---|---|---|---|
| 1.0 | 893d4d4 | r18 (`runs/r18_release.rst`) | no | partition hold at its spine inputs -3.9 ps at FF, the top's levels check, flat hold -0.6 ps, clock skew 143.8 ps |
| 1.1 | 8fd83fc | r21 (`runs/r21_grid_eco.rst`) | no | the block's clock skew, 145.5 ps at SS against 100 ps in the project's own check (its `signoff run --release` passed at both levels) |
| 1.2 | eb497d9 | r26 (`runs/r26_release.rst`) | yes | nothing that the targets ask |

The RTL is frozen at commit 6e59f87. Layout figures rest on the memories'
typical-only views and are estimates.

## Targets

| Target | Limit | Measured (run r26) | Source |
|---|---|---|---|
| Events accepted, all 16 bank ports offering | 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Page inserts, one stream alone | 980 per 1,000 cycles | 1,000 | bench `workload` |
| Coverage, lines and branches | 90% | 100% and 100% at both levels, one walker branch excluded with its reason | `signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20 by the block bench alone, top 26 of 30 and 19 of 20; further draws in `doc/mutants.rst` | `signoff` |
| Control outputs known after reset, four-state | all | 48 of 48 over 600 cycles | `test-four-state` |
| Partition cells (synthesis) | estimate 25,000 | 23,290 | `signoff` |
| Partition utilization | 53% | 51.9% at placement, 52.8% of placed cells on the final partition | `check-floorplan`, `check-utilization` |
| Outline | about 1.6:1; die 14,000 um2 partition, 76,000 um2 top | 350.352 x 216.0 um, 1.62:1; 13,946 um2 and 75,676 um2 | `signoff` goals |
| Plain channels | 12 um | 10.80 and 10.58 um at the edges, 9.72 um in the middle | `check-utilization` |
| Scan chains | 1,500 flops, one domain each | partition 5 chains, at most 1,344; top 23 chains, at most 1,344 | `check-chains` |
| Scan shift through every chain | pass | partition 5 of 5, top 23 of 23 | `scan-sim-LEVEL` |
| Partition setup, SS, both modes | met | +5.4 ps | `signoff` |
| Partition hold, SS and FF, both modes | met | +2.0 ps at FF | `signoff` |
| Partition routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Partition, `signoff --release` | SIGNOFF PASS | SIGNOFF PASS, 29 passed | `signoff` |
| Top setup, SS, both modes | met | +31.7 ps | `signoff` |
| Top hold, SS and FF, both modes | met | +5.0 ps at FF | `signoff` |
| Top routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Top, `signoff --release` | SIGNOFF PASS | SIGNOFF PASS, 30 passed, lock and levels among them | `signoff` |
| Flat timing over both levels | met | setup +11.6 ps at SS, hold +1.9 ps at FF; block inputs into the partitions +37.5 and +9.3 ps | `check-flat-timing` |
| Insertion delay | 595 ps | 387.5 ps at SS, 267.7 ps at FF | `check-clock` |
| Skew over every flop and SRAM clock pin | 100 ps | 78.3 ps at SS, 69.0 ps at FF | `check-clock` |
| Port skew (`signoff`) | 45.5 ps | partition 39.0 ps, top 32.8 ps | `signoff` |
| H-tree tap spread | 15 ps | 5.0 ps at SS, 2.0 ps at FF | `check-clock`, `htree_taps.rpt` |
| Hold buffers | under 10% of cell area | partition 3.56%, top 5.58%, block 3.71% | `check-area` |
| SLVT share | 25% of cells | 0% of 114,727 cells | `check-area` |
| Static IR drop, `signoff`, share of 0.7 V | 0.75% partition, 2.25% top | partition 0.34% and 0.33%, top 1.95% and 1.42% (VDD, VSS); against 0.63 V 0.38%, 0.37%, 2.16% and 1.58% | `signoff` |
| Static IR drop, own check with assumed bumps, share of 0.7 V | 0.75% partition, 2.25% top, 3% together | partition 0.59% and 0.55%; top 1.97% and 1.69%; together 2.56% and 2.24%; against 0.63 V 0.66%, 0.61%, 2.19%, 1.88%, 2.85% and 2.49% | `check-ir` |


## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and its Python module, Python 3 with pytest, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` needs the Debian
package rumur.

## Use

The test command, which CI runs through `.ci/run`:

    make -j 5 --output-sync=target test SIGNOFF_CORES=4 THREADS=4

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the four-state reset
simulation, the partition's flow through placement, `signoff run --early`
on the placed partition and the synthesized top, the floorplan check on
both placed levels, and `test-eco1`: the ECO's patches applied to a copy of
the sources, with the model's tests, the ECO configuration's `lock`,
`design` and `bench`, and the wrap test there. In a clean clone with an empty HOME, commit b4961b3
took 13.9 minutes (`runs/r26/ci_times.txt`).

    make signoff

builds both levels from a clean checkout to GDS and the hand-off views
(`make handoff`, into `build/handoff/LEVEL/`), runs `signoff` on the
partition and then on the top, and then the project's own checks:
`check-floorplan`, `test-four-state`, `check-flat-timing`, `check-clock`,
`check-area`, `check-chains`, `check-ir`, `check-utilization` and
`scan-sim-LEVEL`. Every step runs, and the target fails at the end if any
failed. It takes about two hours on eight threads. `build/` may be a link
to a cache folder; a clean checkout builds into a plain folder.
