# Aosta-DLT: dirty-line tracker cluster

Aosta-DLT is the dirty-line tracker of a four-slice last-level-cache cluster,
in ASAP7 at 1.1 GHz (909 ps). It records which lines each slice dirties in the
current epoch, and after an epoch flip it walks the closing epoch's lines and
asks each slice to clean them. A four-hash Bloom filter per epoch parity
answers the checkpoint engine's page queries. Four hardened, mirrored tracker
partitions (`dlt_tracker`, one per slice, ten SRAMs each) sit in the
quadrants around a spine that holds the epoch sequencer, the page merge, the
Bloom filters (eight two-port macros) and the APB registers (`dlt_cluster`).

![Routed top with its four partitions, from the merged GDS (run r27)](runs/p27_cluster_gds.png)

The picture shows the top's merged GDS with the partitions' layouts in it:
cells in grey, M2 to M7 in colour, the M1 rails and the M8 and M9 supply
straps left out. The specification starts at `doc/spec.rst`; the ports and
registers are in `doc/interface.rst`, chip integration in
`doc/integration.rst` and the flow in `doc/flow.rst`.

## Open items and weaknesses

- The partition's utilization misses 53% +/- 2%: 55.7% of its rows at
  placement and 56.8% of placed cells on the final partition (run
  r27). Release 1.3's walk fix gives each bank an entry queue and a log
  pointer, and the log the word of each bank's first entry (about 310 flops,
  synthesis area 3,809 against 3,543 um2), while the outline stays the
  locked 137.376 x 101.52 um. The item is pending (`signoff/pending`).
- The `OVERFLOWS` register (`doc/interface.rst`) is planned as a
  functional ECO and reviewed (`doc/eco1.rst`, `doc/design_review.rst`), on
  release 1.2's routed top. No release has it. Its RTL and bench patches in
  `eco/eco1/` apply to the sources of commit 1e8352a (`make -f Makefile -f
  eco/eco1/eco1.mk test-eco1` there), outside the build and CI, and the ECO
  stage itself is not written.
- The mutant draws beyond the default one (seeds 11 to 13) were made on
  release 1.2's RTL, and their reasons are kept in
  `runs/r26_mutant_reasons.rst`. They have not been drawn again on the
  current RTL.
- Partition control mutant 95 of the default draw is caught only by the
  partition's own bench, which a release does not count; no block-bench
  test can reach it (`doc/mutants.rst`).

Known weaknesses, none of them a missed target:

- The partition closes with +0.8 ps of setup at SS and +1.7 ps of hold at
  FF (run r27). Its spine inputs `pg_credit`, `ep_flip` and `ep_parity`
  stand on the ungated clock branch, which grows less from FF to SS than
  the port budget's reference, so their setup and hold window is a few ps
  wide. A flow stage (`flow/scripts/window_eco.tcl`) balances it on the
  routed database.
- The top closes with +1.5 ps of setup at SS (+31.7 ps in release 1.2):
  its first ECO stage puts 625 hold buffers in, after which the Bloom
  memories' write data and masks read -40.5 ps, and the touch-up's resizing
  leaves them at +1.5 ps. Its hold buffers are 7.28% of its cell area
  (1,452), and flat timing reads +1.5 ps of setup and +3.7 ps of hold.
- Against the slow corner's 0.63 V, the top's IR drop in the own check is
  2.26% of VDD, over its 2.25% share of 0.7 V, and both levels together
  2.84% of 3% (see `doc/integration.rst`).
- The views' derate differences are read at each input's loads as a whole,
  and the view script's stop FLW-0033 has not been seen to fail.
- Two clock-gate copies in the partition clock one register each, and the
  top's chain ends behind late gated branches cannot move to another leaf.
- The bench's twelve runs take 30 to 37 s together on a loaded machine, of
  the 40 s that `signoff` allows, and `signoff` allows no more runs.
  Further tests run after another test in the same run (`+then=`).
- Without events each bank's clean requests now span 190 cycles for 48
  lines (140 in release 1.2), since the banks share the slice's one request
  a cycle; the walk as a whole is no longer.

The closure work's history and earlier attempts are in `runs/history.rst`,
and each run's record is in `runs/`.

## Release

Release 1.3 is commit 939928f, run r27 (`runs/r27_release.rst`). Its
RTL repairs two faults of release 1.2: walk probes of different banks now
overlap whatever the log's order, and the query port takes no request at
the edge at which a core reset clears its logic. Both levels were laid out
again in a clean clone, and `signoff --release` gave SIGNOFF PASS at both
levels (partition 29 passed, top 30 passed, `lock` and `levels` among them).
The record says how the run was restarted and in which commits.
Every own check passed, with the partition's utilization pending (55.7%
of its rows at placement against 53% +/- 2%), so the release misses that
one target. The figures below are run r27's. Releases are named by their
commit and run.

| Release | Commit | Run | Signed off | What it lacked |
|---|---|---|---|---|
| 1.0 | 893d4d4 | r18 (`runs/r18_release.rst`) | no | partition hold at its spine inputs -3.9 ps at FF, the top's levels check, flat hold -0.6 ps, clock skew 143.8 ps |
| 1.1 | 8fd83fc | r21 (`runs/r21_grid_eco.rst`) | no | the block's clock skew, 145.5 ps at SS against 100 ps in the project's own check (its `signoff run --release` passed at both levels) |
| 1.2 | eb497d9 | r26 (`runs/r26_release.rst`) | yes | nothing that the targets ask; it has the two RTL faults that release 1.3 repairs |
| 1.3 | 939928f | r27 (`runs/r27_release.rst`) | yes, by `signoff`; one target missed | the partition's 53% utilization (55.7% at placement, pending) |

The RTL last changed at commit b2ea7b0. Layout figures rest on the memories'
typical-only views and are estimates.

## Targets

| Target | Limit | Measured (run r27) | Source |
|---|---|---|---|
| Events accepted, all 16 bank ports offering | 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Page inserts, one stream alone | 980 per 1,000 cycles | 1,000 | bench `workload` |
| Coverage, lines and branches | 90% | 100% and 100% at both levels, one walker branch excluded with its reason | `signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 17 of 20 by the block bench alone, top 26 of 30 and 18 of 20; survivors in `doc/mutants.rst` | `signoff` |
| Control outputs known after reset, four-state | all | 48 of 48 over 600 cycles | `test-four-state` |
| Partition cells (synthesis) | estimate 25,000 | 25,364 | `signoff` |
| Partition utilization | 53% | 55.7% at placement, 56.8% of placed cells on the final partition (pending) | `check-floorplan`, `check-utilization` |
| Outline | about 1.6:1; die 14,000 um2 partition, 76,000 um2 top | 350.352 x 216.0 um, 1.62:1; 13,946 um2 and 75,676 um2 | `signoff` goals |
| Plain channels | 12 um | 10.80 and 10.58 um at the edges, 9.72 um in the middle | `check-utilization` |
| Scan chains | 1,500 flops, one domain each | partition 5 chains, at most 1,406; top 23 chains, at most 1,406 | `check-chains` |
| Scan shift through every chain | pass | partition 5 of 5, top 23 of 23 | `scan-sim-LEVEL` |
| Partition setup, SS, both modes | met | +0.8 ps | `signoff` |
| Partition hold, SS and FF, both modes | met | +1.7 ps at FF | `signoff` |
| Partition routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Partition, `signoff --release` | SIGNOFF PASS | SIGNOFF PASS, 29 passed | `signoff` |
| Top setup, SS, both modes | met | +1.5 ps | `signoff` |
| Top hold, SS and FF, both modes | met | +11.5 ps at FF | `signoff` |
| Top routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Top, `signoff --release` | SIGNOFF PASS | SIGNOFF PASS, 30 passed, lock and levels among them | `signoff` |
| Flat timing over both levels | met | setup +1.5 ps at SS, hold +3.7 ps at FF; block inputs into the partitions +56.9 and +11.2 ps | `check-flat-timing` |
| Insertion delay | 595 ps | 406.7 ps at SS, 269.0 ps at FF | `check-clock` |
| Skew over every flop and SRAM clock pin | 100 ps | 82.6 ps at SS, 57.0 ps at FF | `check-clock` |
| Port skew (`signoff`) | 45.5 ps | partition 30.9 ps, top 30.7 ps | `signoff` |
| H-tree tap spread | 15 ps | 5.1 ps at SS, 2.2 ps at FF | `check-clock`, `htree_taps.rpt` |
| Hold buffers | under 10% of cell area | partition 3.58%, top 7.28%, block 3.84% | `check-area` |
| SLVT share | 25% of cells | 0% of 124,338 cells | `check-area` |
| Static IR drop, `signoff`, share of 0.7 V | 0.75% partition, 2.25% top | partition 0.32% and 0.31%, top 1.96% and 1.43% (VDD, VSS); against 0.63 V 0.36%, 0.34%, 2.18% and 1.59% | `signoff` |
| Static IR drop, own check with assumed bumps, share of 0.7 V | 0.75% partition, 2.25% top, 3% together | partition 0.52% and 0.50%; top 2.04% and 1.74%; together 2.56% and 2.24%; against 0.63 V 0.58%, 0.55%, 2.26%, 1.94%, 2.84% and 2.49% | `check-ir` |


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
on the placed partition and the synthesized top, and the floorplan check on
both placed levels. In a clean clone with an empty HOME, commit b2ea7b0
took 18.7 minutes beside run r27's flow (`runs/r27/ci_times.txt`).

    make signoff

builds both levels from a clean checkout to GDS and the hand-off views
(`make handoff`, into `build/handoff/LEVEL/`), runs `signoff` on the
partition and then on the top, and then the project's own checks:
`check-floorplan`, `test-four-state`, `check-flat-timing`, `check-clock`,
`check-area`, `check-chains`, `check-ir`, `check-utilization` and
`scan-sim-LEVEL`. Every step runs, and the target fails at the end if any
failed. It takes about two hours on eight threads. A release run passes
`SIGNOFF_FLAGS=--release`. `signoff` refuses `--release` together with
`--record`, so after a change that moves the recorded figures
(`runs/signoff.csv`), `signoff run signoff/LEVEL.toml --record` runs first
and the file is committed. `build/` may be a link
to a cache folder; a clean checkout builds into a plain folder.
