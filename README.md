# Aosta-DLT: dirty-line tracker cluster

Aosta-DLT is the dirty-line tracker of a four-slice last-level-cache cluster,
in ASAP7 at 1.1 GHz (909 ps). It records which lines each slice dirties in the
current epoch, and after an epoch flip it walks the closing epoch's lines and
asks each slice to clean them. A four-hash Bloom filter per epoch parity
answers the checkpoint engine's page queries. Four hardened, mirrored tracker
partitions (`dlt_tracker`, one per slice, ten SRAMs each) sit in the
quadrants around a spine that holds the epoch sequencer, the page merge, the
Bloom filters (eight two-port macros) and the APB registers (`dlt_cluster`).

![Routed top with its four partitions, from the merged GDS (run r18)](runs/p18_cluster_gds.png)

The picture shows the top's merged GDS with the partitions' layouts in it:
fins and gates of the cells in grey, M2 to M7 in colour, and the M1 rails
and the M8 and M9 supply straps left out. The specification is in `doc/`
(start at `doc/spec.rst`; what is seen at the ports and registers is in
`doc/interface.rst`, and chip integration is in `doc/integration.rst`).

## Release 1.0

Release 1.0 is tagged `release-1.0`. Its figures are those of commit
d9b09cf, whose flow inputs are those of commit e1af6b8, from run r18
(`runs/r18_release.rst`): a clean clone of commit e1af6b8 built both
levels with `make handoff`, was brought to commit d9b09cf (pending rows,
documents and the README only, so every one of the 66 flow stages stayed
current), and ran `make signoff`. The top's figures moved with the new
power grid, so `signoff --record` then ran again on the top and renewed its
rows of `runs/signoff.csv`.

**The release is not signed off.** Neither level reaches SIGNOFF PASS:

- `signoff` on the partition: SIGNOFF OPEN, 27 checks passed. Hold misses
  by 3.9 ps at FF on 5 of 14,066 endpoints, the spine inputs, against the
  partition's own port budget. Every other check passes: setup +0.6 ps,
  port skew 28.5 ps, routing, DRC, LVS, IR drop 0.50% and 0.55%, die
  13,946 um2, mutants 28 of 30 and 19 of 20 in control.
- `signoff` on the top: SIGNOFF OPEN, 27 checks passed, in the run with
  `--record`; the run inside `make signoff` failed only on the record
  figures that this change moved. Levels is open, because the
  partition's run is OPEN. Every other check passes: setup +16.0 ps, hold
  +5.3 ps, routing, DRC, LVS, IR drop 1.95% and 1.42% against 2.25%, die
  75,676 um2.
- The project's own checks: flat timing misses hold by 0.6 ps at FF on
  block inputs into the partitions (1.2 ps in all), and the clock skew is 143.8 ps against
  100 ps. The partition's IR drop in the own check (0.84% and 0.90% against
  0.75%) is pending. Every other own check passes.

Each of these stands in `signoff/pending` with its figure and cause, and
the list of open items below gives the attempts made on each.

The RTL is frozen at commit 6e59f87. Layout figures rest on the memories'
typical-only views and are estimates.

| Target | Limit | Measured (run r18) | Source |
|---|---|---|---|
| Events accepted, all 16 bank ports offering | 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Page inserts, one stream alone | 980 per 1,000 cycles | 1,000 | bench `workload` |
| Coverage, lines and branches | 90% | 100% and 100% at both levels, one walker branch excluded with its reason | `signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20; top 26 of 30 and 19 of 20; every survivor is equivalent (`doc/mutants.rst`) | `signoff` |
| Control outputs known after reset, four-state | all | 48 of 48 over 600 cycles | `test-four-state` |
| Partition cells (synthesis) | estimate 25,000 | 23,290 | `signoff` |
| Partition utilization | 53% | 51.9% at placement, 52.8% of placed cells on the final partition | `check-floorplan`, `check-utilization` |
| Outline | about 1.6:1; die 14,000 um2 partition, 76,000 um2 top | 350.352 x 216.0 um, 1.62:1; 13,946 um2 and 75,676 um2 | `signoff` goals |
| Plain channels | 12 um | 10.80 and 10.58 um at the edges, 9.72 um in the middle | `check-utilization` |
| Scan chains | 1,500 flops, one domain each | partition 5 chains, at most 1,344; top 23 chains, at most 1,344 | `check-chains` |
| Scan shift through every chain | pass | partition 5 of 5, top 23 of 23 | `scan-sim-LEVEL` |
| Partition setup, SS, both modes | met | +0.6 ps | `signoff` |
| Partition hold, SS and FF, both modes | met | open: -3.9 ps at FF on 5 spine inputs; +25.5 ps at SS | `signoff` |
| Partition routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Partition, full `signoff` | SIGNOFF PASS | open: OPEN, 27 passed, slack open | `signoff` |
| Top setup, SS, both modes | met | +16.0 ps | `signoff` |
| Top hold, SS and FF, both modes | met | +5.3 ps at FF, +20.6 ps at SS | `signoff` |
| Top routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Top, full `signoff` | SIGNOFF PASS | open: OPEN, 27 passed, levels open (the partition's run is OPEN) | `signoff` |
| Flat timing over both levels | met | setup +3.0 ps at SS; open: hold -0.6 ps at FF on block inputs into the partitions, 1.2 ps in all (+7.5 ps on partition-to-spine paths) | `check-flat-timing` |
| Insertion delay | 595 ps | 482.0 ps at SS, 334.3 ps at FF | `check-clock` |
| Skew over every flop and SRAM clock pin | 100 ps | open: 143.8 ps at SS, 116.7 ps at FF | `check-clock` |
| Port skew (partition, `signoff`) | 45.5 ps | 28.5 ps | `signoff` |
| H-tree tap spread | 15 ps | 13.4 ps at SS, 9.2 ps at FF | `check-clock`, `htree_taps.rpt` |
| Hold buffers | under 10% of cell area | partition 4.94%, top 7.11%, block 5.10% | `check-area` |
| SLVT share | 25% of cells | 0% of 118,594 cells | `check-area` |
| Static IR drop, `signoff` | 0.75% partition, 2.25% top | partition 0.50% and 0.55%, top 1.95% and 1.42% (VDD, VSS) | `signoff` |
| Static IR drop, own check with assumed bumps | 0.75% partition, 2.25% top, 3% together | open: partition 0.84% and 0.90%; top 1.98% and 1.69%; together 2.82% and 2.59% | `check-ir` |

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
simulation (`tests/four_state/run.sh`), the partition's flow through
placement, `signoff run --early` on the placed partition and the synthesized
top, and the floorplan check (`tools/check_floorplan.py`) on both placed
levels, the top placed on the partition's early views. The steps run side
by side (`make -j 5`, each `signoff` run with four jobs); in a clean clone
they took 16.3 minutes, most of it the two levels' mutants (commit ce05939,
`runs/r18/ci_times.txt`).

    make signoff

builds both levels from a clean checkout to GDS and the hand-off views
(`make handoff`, into `build/handoff/LEVEL/`: GDS, LEF, Liberty for SS, TT
and FF, netlist, SPEF and the constraints of both modes, the partition's
constraints being its budgets; the partition's slack on each port group;
the H-tree script, its tap report at SS and FF, and a picture of the top's
GDS), runs `signoff` on the partition and then on the top, and then the
project's own checks: `check-floorplan`, `test-four-state`,
`check-flat-timing`, `check-clock`, `check-area`, `check-chains`, `check-ir`,
`check-utilization` and `scan-sim-LEVEL`. Every step runs, and the target
fails at the end if any failed.

Stage targets: `synth-`, `floorplan-`, `pdn-`, `place-`, `tree-`, `stitch-`,
`cts-`, `grt-`, `route-`, `eco-`, `eco-touch-`, `final-`, `gds-` and
`abstract-LEVEL`. The ECO stage (`flow/scripts/eco.tcl`) splits clock leaves
whose registers span more than 24 um or a memory column
(`flow/scripts/clock_leaves.tcl`), repairs slew, setup and hold on the routed
database with parasitics that `flow/scripts/extract.tcl` extracted in a
session of its own, and routes again only the nets that its changes touched
(`flow/scripts/eco_route.tcl`). The touch-up stage
(`flow/scripts/eco_touch.tcl`) repairs what that routing moved in the same
way. If the detailed router stops with DRT-1231, the pin's cell and the
changed cells beside it move apart and every net is routed again. The tree
stage (`flow/scripts/cts_tree.tcl`) builds the tree and then, before it
judges the tree on estimates, cuts leaves whose registers span more than
`CLOCK_LEAF_SPAN` (24 um) or stand on both sides of a memory column into
parts with a driver each, and moves every other leaf driver to the centre of
its registers. `make clock-arrivals-LEVEL DB=... PARASITICS=...` reports the
clock arrival at every register and memory of a database. A stage is redone only
when the content of its inputs, its command or the settings sections that
it or an earlier stage reads change: `flow/scripts/with_settings.sh` exports
the level's `config.mk` at run time, so that an edit of the clock tree or ECO
settings leaves the floorplan and placement current. The thread count is
part of the command, so it is left at its default of 8. `BLOCK_VIEWS=ready` runs the top on the
partition's views as they stand (`abstract-cts-dlt_tracker` writes them from
the partition's clock tree stage). `build/` is a link to a cache folder made
by hand; a clean checkout builds into a plain folder.

## Closed and open

Closed in release 1.0:

- the specification, the interface note, the design review table and the
  Murphi models (`make model`, both pass)
- the full RTL of both levels (frozen at commit 6e59f87), the block
  testbench, whose twelve runs pass at both levels, and the partition
  bench, with coverage at 100% of lines and branches after one excluded
  walker branch; every surviving mutant is equivalent to the design, with
  its reason in `doc/mutants.rst`
- the flow from synthesis to GDS under make: clock trees (the top's H-tree
  script and its tap report), scan stitching by clock leaf, hold repair,
  routing on M2 to M5 in the partition and M2 to M7 at the top, ECO routing
  of touched nets only, fill, extraction, GDS and the hand-off views
- the partition at the outline of the 53% target (runs r11 to r15, r14
  adopted after two reviews of its floorplan note), and both die-area goals
- the top's IR drop, 1.95% and 1.42% in `signoff` against 2.25% (M8 and M9
  at a 4.64 um pitch, run r17), and the drop of both levels together in the
  project's own check, 2.82% and 2.59% against 3%
- flat hold on the partitions' paths into the spine (+7.5 ps at FF)
- the project's own checks, each seen to fail on a bad input: scan shift
  simulation, four-state reset run, flat timing, clock insertion and skew
  with the tap spread, hold-buffer area and SLVT share, utilization and
  channels, chain tracing, and IR drop per rail and for both levels together
- CI with its steps side by side, 16.3 minutes in a clean clone (commit
  ce05939)

Open, each in `signoff/pending` with its figure:

- The partition's hold at its spine inputs, -3.9 ps at FF against its port
  budget (`signoff`). The registers hang on a clock leaf behind a long wire,
  whose delay does not grow at SS as cell delay does, so they are clocked
  24 ps after the mean arrival at FF and close to it at SS. Setup and hold
  together leave the path a window of 2.9 ps, in which no delay cell fits.
  Attempts: port registers moved towards the mean arrival in the tree
  stage (from run r10, -17.1 ps then), the touch-up's hold repair on
  extracted wires (r16, -3.9 ps), and port registers moved on extracted
  wires, judged at both corners (r17), which found no closer leaf within
  20 um for them. The next step is a
  clock branch for the spine-port registers built of cells in the tree
  stage. Flat timing reads these paths with 29.6 ps of hold, since the spine
  launches them from registers. The top's levels check stays open with it.
- The clock skew, 143.8 ps at SS against 100 ps, latest at the partitions'
  gated bank branches, whose nets route about twice their placement
  estimate (run r14). Attempts: leaf clustering (r09), leaves cut at 24 um
  with their drivers at the centre of their registers (r10), and leaves cut
  at the memory columns (r16). Balancing on global-route parasitics, or a
  skew ECO on extracted ones, has not been written.
- Flat hold, -0.6 ps at FF on block inputs into the partitions (1.2 ps in
  all), where
  the top on the partitions' views read +5.3 ps.
- The partition's IR drop in the project's own check, fed at the top's via
  stacks, 0.84% and 0.90% against 0.75%; `signoff` reads 0.50% and 0.55%
  on the partition.
- The top's port registers at scan chain ends behind late gated branches
  cannot move to another leaf behind their gate; a chain end on an ungated
  register would avoid it.
- `signoff --release` was not run, since items are pending. The lock check
  is N/A in the release clone, which has no locked limits beside it; the
  limits files are the locked ones (`signoff lock`, run in the working
  repository).
- The bench takes close to its declared 30 seconds on a loaded machine (about
  28 to 29 seconds while a flow ran beside it).
