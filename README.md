# Aosta-DLT: dirty-line tracker cluster

Aosta-DLT is the dirty-line tracker of a four-slice last-level-cache cluster,
in ASAP7 at 1.1 GHz (909 ps). It records which lines each slice dirties in the
current epoch, and after an epoch flip it walks the closing epoch's lines and
asks each slice to clean them. A four-hash Bloom filter per epoch parity
answers the checkpoint engine's page queries. Four hardened, mirrored tracker
partitions (`dlt_tracker`, one per slice, ten SRAMs each) sit in the
quadrants around a spine that holds the epoch sequencer, the page merge, the
Bloom filters (eight two-port macros) and the APB registers (`dlt_cluster`).

![Routed top with its four partitions, from the merged GDS (run r34)](runs/p34_cluster_gds.png)

The picture shows the top's merged GDS with the partitions' layouts in it:
cells in grey, M2 to M7 in colour, the M1 rails and the M8 and M9 supply
straps left out. The specification starts at `doc/spec.rst`; the ports and
registers are in `doc/interface.rst`, chip integration in
`doc/integration.rst` and the flow in `doc/flow.rst`.

## Status

The design is not signed off. The current commit's layout, run r34
(`runs/r34_group_skip_layout.rst`), reached the final databases of both
levels. The partition misses timing at two spine inputs, and the block's
clock skew misses its target by 0.7 ps; the top's `signoff` run was not
made. What changed since the last full layout (run r31):

- The walker's banks skip the 16-word groups of the log that hold none of
  their entries, and read other banks' words inside their own groups at one
  a cycle (commit 5137a48, with commit 2eda303). Walks of full logs whose
  bank entries lie on both sides of other banks' entries now meet their
  bound: 1,025, 1,032 and 391 cycles in the partition bench against 1,080,
  1,080 and 440 (before: 1,288, 1,408 and 472), and 1,019, 1,048 and 392 in
  the block bench. The benches' `logorders` test holds these orders. One
  probe order still overruns, by 8 cycles (specification, section Walks).
- The group map costs 95.6 um2 of synthesized cells, which the 137.376 um
  outline could not hold within the 53% +/- 2 points target (about 55.0% at
  the end, run r33, `runs/r33_group_skip.rst`). The partition is now
  137.808 um wide, the widest outline within 14,600 um2. Run r34's final
  partition reads 54.7% by its placed cells (the script of
  `check-utilization` on its final database).
- The top's global route stage routes the H-tree's trunk, arms and legs
  alone and fixes their wires (commit c75c567). On run r30's top clock tree
  this brought the tap spread from 12.6 to 6.7 ps at SS and the block's skew
  from 103.4 to 97.3 ps (own `check-clock`). In run r34 the taps spread
  6.4 ps and the partitions' clock pins lie within 1.5 ps.

Open in run r34, the next work:

- Partition timing: `signoff` on the final partition gave SIGNOFF FAIL
  with 27 checks passed, setup -4.0 ps at SS and hold -3.0 ps at FF
  (`signoff/pending`), on the registers that capture `rst_n` and
  `wk_start`. Their clock comes through a channel copy of a leaf buffer
  whose delay a long wire from its parent sets, so it grows only 15% from
  FF to SS, and the registers are clocked 18 ps before the port budget's
  reference at SS and 38 ps after it at FF. No buffer chain fits the
  window that leaves, and a leaf move in the window stage found no closer
  leaf (run r35). The record gives the paths and the change to try in the
  clock tree stage. The record check also failed, since the recorded
  figures are run r31's. DRC, LVS, equivalence, IR (0.39%) and port skew
  (39.5 ps against 45.5 ps) passed.
- Own `check-clock` on run r34: 100.7 ps of skew at SS (78.0 ps at FF)
  against 100 ps (`signoff/pending`). The H-tree part is mended, so the
  spread is now the partitions' own trees (146.5 to 146.9 ps inside each),
  which the spine-input change builds again.
- Own `check-flat-timing` on run r34: hold -1.2 ps at FF on the paths from
  the partitions to the spine registers (`signoff/pending`); setup +9.2 ps.
  `check-ir`, `check-area`, `check-chains`, `check-floorplan` and
  `scan-sim` at both levels passed (`runs/r34/own_checks.txt`).
- The top of run r34 closes in the flow at +7.4 ps of setup and +7.0 ps of
  hold. Its `signoff` run, the records (`runs/signoff.csv` holds run r31's
  figures) and `test-four-state` have not been run on this layout (the
  four-state test reads the RTL and passed in CI on commit 230f01d).
- CI passed on commits 4a32154 and 230f01d, whose flow inputs are those of
  run r34, in 24.8 and 24.0 minutes beside run r34's flow
  (`runs/r34/ci_times.txt`).

The figures in the targets table are those of run r31
(`runs/r31_hold_window.rst`), on the RTL before commit 5137a48 and the
137.376 um outline, unless a row names another run or commit.

Other open items:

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
- Partition control mutant 94 of the default draw is caught only by the
  partition's own bench, which a release does not count; no block-bench
  test can reach it (`doc/mutants.rst`).
- `doc/integration.rst` still gives release 1.3's figures beside the
  current die. It is to describe the current block once a layout of it
  closes at both levels.

Known weaknesses, none of them a missed target:

- The spine inputs' setup and hold windows are a few ps wide: in run r31
  the partition closed with +3.3 ps of setup and +1.8 ps of hold, and in
  run r34 two of them missed (above). The touch-up ECO balances them on
  estimated wires, which for its new buffers are a wire-load model, and
  the window stage (`flow/scripts/window_eco.tcl`) balances them again on
  the routed database.
- One walk order of a probe, with one bank's entries one to a group among
  other banks' words, spans 1,088 cycles against 1,080 (specification,
  section Walks). It is not part of the bench.
- If an ECO route stops with DRT-1231, `eco_route.tcl` routes every net
  again from its guides, the H-tree's included, without the fixing of the
  global route stage (not seen so far).
- The partition's port skew is 39.5 ps at SS against 45.5 ps in run r34
  (run r31: 28.0 ps).
- The views' derate differences are read at each input's loads as a whole,
  and the view script's stop FLW-0033 has not been seen to fail.
- Two clock-gate copies in the partition clock one register each, and the
  top's chain ends behind late gated branches cannot move to another leaf.
- The bench's twelve runs take about 34 s together, of the 40 s that
  `signoff` allows, and `signoff` allows no more runs. Further tests run
  after another test in the same run (`+then=`).
- Without events each bank's clean requests span 190 cycles for 48 lines,
  since the banks share the slice's one request a cycle; the walk as a whole
  is no longer.

The closure work's history and earlier attempts are in `runs/history.rst`,
and each run's record is in `runs/`.

## Releases

Releases are named by their commit and run. Release 1.3 missed the
partition's 53% utilization, so it is not signed off. No release has been
made since: run r32, the release run of commit cc89618, was stopped on the
block's skew (`runs/r31_hold_window.rst`), and the RTL has changed since.

| Release | Commit | Run | Signed off | What it lacked |
|---|---|---|---|---|
| 1.0 | 893d4d4 | r18 (`runs/r18_release.rst`) | no | partition hold at its spine inputs -3.9 ps at FF, the top's levels check, flat hold -0.6 ps, clock skew 143.8 ps |
| 1.1 | 8fd83fc | r21 (`runs/r21_grid_eco.rst`) | no | the block's clock skew, 145.5 ps at SS against 100 ps in the project's own check (its `signoff run --release` passed at both levels) |
| 1.2 | eb497d9 | r26 (`runs/r26_release.rst`) | yes | nothing that the targets ask; it has the two RTL faults that release 1.3 repairs |
| 1.3 | 939928f | r27 (`runs/r27_release.rst`) | no | the partition's 53% utilization (55.7% at placement); `signoff --release` passed at both levels; its walks of full logs overrun in some orders |

The RTL last changed at commit 2eda303. Layout figures rest on the
memories' typical-only views and are estimates.

## Targets

| Target | Limit | Measured (run r31 unless named) | Source |
|---|---|---|---|
| Events accepted, all 16 bank ports offering | 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Page inserts, one stream alone | 980 per 1,000 cycles | 1,000 | bench `workload` |
| Full-log walk, every event port busy | 8 x (N - 1) + 64 cycles (1,080 for 128 lines a bank, 440 for 48); walk end within 32 cycles of the last request | partition 1,026, 1,019 and 1,025 cycles in three orders, and 1,025, 1,032 and 391 in the three split orders, end +2 in each; top 1,019 to 1,025 and 1,019, 1,048 and 392 (benches on commit 2eda303); one probe order 1,088 against 1,080 | benches `fulllog`, `logorders` |
| Coverage, lines and branches | 90% | 100% and 100% at both levels, one walker branch excluded with its reason | `signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20 by the block bench alone, top 26 of 30 and 18 of 20 (commit 2eda303); survivors in `doc/mutants.rst` | `signoff` |
| Control outputs known after reset, four-state | all | 48 of 48 over 600 cycles (CI on commit 693f158) | `test-four-state` |
| Partition cells (synthesis) | estimate 25,000 | 26,526 (run r34) | `signoff` |
| Partition utilization | 53% | 53.6% at placement, 54.7% of placed cells on the final partition (run r34, 137.808 um outline) | `check-floorplan`, `check-utilization` |
| Outline | about 1.6:1; die 14,600 um2 partition, 79,000 um2 top | 351.216 x 224.64 um, 1.56:1; 14,585.5 um2 and 78,897 um2 (run r34's floorplan) | `signoff` goals |
| Plain channels | 12 um | 10.80 and 10.58 um at the edges, 9.72 um in the middle | `check-utilization` |
| Scan chains | 1,500 flops, one domain each | partition 5 chains, at most 1,426; top 23 chains, at most 1,426 | `check-chains` |
| Scan shift through every chain | pass | partition 5 of 5 chains, top 23 of 23 | `scan-sim-LEVEL` |
| Partition setup, SS, both modes | met | +3.3 ps; run r34 -1.1 ps (flow's final report, missed) | `signoff` |
| Partition hold, SS and FF, both modes | met | +1.8 ps at FF; run r34 -2.6 ps (flow's final report, missed) | `signoff` |
| Partition routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Partition, `signoff` | SIGNOFF PASS | SIGNOFF PASS, 28 passed (release bars not run) | `signoff` |
| Top setup, SS, both modes | met | +15.2 ps | `signoff` |
| Top hold, SS and FF, both modes | met | +12.1 ps at FF | `signoff` |
| Top slew, capacitance, fanout | within the kit's limits | within them | `signoff` |
| Top routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Top, `signoff` | SIGNOFF PASS | SIGNOFF PASS, 29 passed (release bars not run) | `signoff` |
| Flat timing over both levels | met | setup +5.4 ps at SS, hold +3.8 ps at FF; block inputs into the partitions +25.3 and +12.9 ps; run r34 setup +9.2 ps, hold -1.2 ps at FF (pending) | `check-flat-timing` |
| Insertion delay | 595 ps | 408.1 ps at SS, 271.7 ps at FF; run r34 417.1 and 282.2 ps | `check-clock` |
| Skew over every flop and SRAM clock pin | 100 ps | 103.4 ps at SS, 71.9 ps at FF; run r34 100.7 ps at SS (pending), 78.0 ps at FF | `check-clock` |
| Port skew (`signoff`) | 45.5 ps | partition 28.0 ps, top 30.9 ps | `signoff` |
| H-tree tap spread | 15 ps | 12.6 ps at SS, 9.2 ps at FF; run r34 6.4 and 3.3 ps | `check-clock`, `htree_taps.rpt` |
| Hold buffers | under 10% of cell area | partition 2.87%, top 6.04%, block 3.09%; run r34 4.17%, 9.44% and 4.53% | `check-area` |
| SLVT share | 25% of cells | 0% of 124,224 cells | `check-area` |
| Static IR drop, `signoff`, share of 0.7 V | 0.75% partition, 2.25% top | partition 0.33%, top 1.40% (the worse rail) | `signoff` |
| Static IR drop, own check with assumed bumps, share of 0.7 V | 0.75% partition, 2.25% top, 3% together | partition 0.68% and 0.55%; top 1.69% and 1.72%; together 2.37% and 2.27%; against 0.63 V 0.75%, 0.61%, 1.88%, 1.91%, 2.63% and 2.52%; run r34 partition 0.51% and 0.64%, top 1.69% and 1.75%, together 2.20% and 2.40% | `check-ir` |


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
both placed levels. In a clean clone with an empty HOME, commit 53e3dd9
took 21.6 minutes (`runs/r31/ci_times.txt`), and commit 230f01d 24.0
minutes beside run r34's top flow (`runs/r34/ci_times.txt`).

    make signoff

builds both levels from a clean checkout to GDS and the hand-off views
(`make handoff`, into `build/handoff/LEVEL/`), runs `signoff` on the
partition and then on the top, and then the project's own checks:
`check-floorplan`, `test-four-state`, `check-flat-timing`, `check-clock`,
`check-area`, `check-chains`, `check-ir`, `check-utilization` and
`scan-sim-LEVEL`. Every step runs, and the target fails at the end if any
failed. On eight threads the flow takes about two hours and the two
`signoff` runs about one more. A release run passes
`SIGNOFF_FLAGS=--release`. `signoff` refuses `--release` together with
`--record`, so after a change that moves the recorded figures
(`runs/signoff.csv`), `signoff run signoff/LEVEL.toml --record` runs first
and the file is committed. `build/` may be a link
to a cache folder; a clean checkout builds into a plain folder.
