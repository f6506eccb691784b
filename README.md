# Aosta-DLT: dirty-line tracker cluster

Aosta-DLT is the dirty-line tracker of a four-slice last-level-cache cluster,
in ASAP7 at 1.1 GHz (909 ps). It records which lines each slice dirties in the
current epoch, and after an epoch flip it walks the closing epoch's lines and
asks each slice to clean them. A four-hash Bloom filter per epoch parity
answers the checkpoint engine's page queries. Four hardened, mirrored tracker
partitions (`dlt_tracker`, one per slice, ten SRAMs each) sit in the
quadrants around a spine that holds the epoch sequencer, the page merge, the
Bloom filters (eight two-port macros) and the APB registers (`dlt_cluster`).

![Routed top with its four partitions, from the merged GDS (run r21)](runs/p21_cluster_gds.png)

The picture shows the top's merged GDS with the partitions' layouts in it:
fins and gates of the cells in grey, M2 to M7 in colour, and the M1 rails
and the M8 and M9 supply straps left out. The specification is in `doc/`
(start at `doc/spec.rst`; what is seen at the ports and registers is in
`doc/interface.rst`, and chip integration is in `doc/integration.rst`).

## Status

The figures below are those of run r21 (`runs/r21_grid_eco.rst`), whose
flow inputs are those of commit 1e8e1ff; the pending rows are those of
commit 451576e. Run r21 took the clean checkout of run r19, brought it to
commit 1e8e1ff and ran `make handoff`. The partition's stages up to the
extraction after routing stayed current; its two ECO stages and every top
stage ran again. `signoff run --record` then ran on the partition and the
top, and renewed `runs/signoff.csv`, and the own checks of `make signoff`
ran after it. A `make signoff` from a clean checkout of commit 451576e
(same flow inputs) then rebuilt both levels from synthesis with the same
flow and sign-off figures: SIGNOFF PASS for the partition (28 passed) and
the top (29 passed), the record and levels among them, and every own check
passing but the clock skew; it exited 2 on that check after 9,404 s
(`runs/r21/signoff_clean_checkout.txt`).

Release 1.1 (tag `release-1.1`) is this state: `signoff run --release`
passes at both levels, and the block's clock skew against the
requirements' 100 ps is open.

- `signoff` on the partition: **SIGNOFF PASS**, 27 checks passed.
  - setup +1.5 ps; hold +2.8 ps at FF;
  - port skew 28.6 ps;
  - IR drop 0.38% and 0.36%;
  - no routing marker, and DRC and LVS pass;
  - die 13,946 um2;
  - mutants 28 of 30, and 19 of 20 in control.
- `signoff` on the top: **SIGNOFF PASS**, 28 checks passed, levels among
  them.
  - setup +1.3 ps; hold +5.7 ps at FF;
  - port skew 41.0 ps against 45.5 ps;
  - IR drop 1.95% and 1.42% against 2.25%;
  - no routing marker, and DRC and LVS pass;
  - die 75,676 um2;
  - mutants 26 of 30, and 19 of 20 in control.
- `signoff run --release` on the same databases: **SIGNOFF PASS** at both
  levels, partition 28 passed and top 29 passed, the record among them
  (`runs/r21/signoff_release_*.txt`). The release bars judge `signoff`'s
  own checks; the project's clock-skew check below still fails.
- Lock was N/A in the clone, which has no locked limits beside it; `signoff
  lock` in the working repository passes.
- The project's own checks:
  - flat timing passes: hold +0.4 ps at FF, on a block input into the top's
    `lookup_page` registers, with +3.2 ps on block inputs into the
    partitions and +4.7 ps on the partitions' paths into the spine; setup
    +1.3 ps at SS.
  - The clock skew fails: 145.5 ps at SS and 111.4 ps at FF against
    100 ps. It is pending.
  - The partition's IR drop in the own check passes: 0.61% and 0.55%
    against 0.75%.
  - Every other own check passes.

The open item stands in `signoff/pending` with its figure and cause. The
list of open items below gives the attempts made on it.

Release 1.0 (tag `release-1.0`, run r18, `runs/r18_release.rst`) stays as it
was released: not signed off, with the partition's spine inputs and flat
hold open. The RTL is frozen at commit 6e59f87. Layout figures rest on the
memories' typical-only views and are estimates.

| Target | Limit | Measured (run r21) | Source |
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
| Partition setup, SS, both modes | met | +1.5 ps | `signoff` |
| Partition hold, SS and FF, both modes | met | +2.8 ps at FF | `signoff` |
| Partition routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Partition, full `signoff` | SIGNOFF PASS | SIGNOFF PASS, 27 passed | `signoff` |
| Top setup, SS, both modes | met | +1.3 ps | `signoff` |
| Top hold, SS and FF, both modes | met | +5.7 ps at FF | `signoff` |
| Top routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | `signoff` |
| Top, full `signoff` | SIGNOFF PASS | SIGNOFF PASS, 28 passed, levels among them | `signoff` |
| Flat timing over both levels | met | setup +1.3 ps at SS; hold +0.4 ps at FF (+3.2 ps on block inputs into the partitions, +4.7 ps on partition-to-spine paths) | `check-flat-timing` |
| Insertion delay | 595 ps | 470.4 ps at SS, 318.5 ps at FF | `check-clock` |
| Skew over every flop and SRAM clock pin | 100 ps | open: 145.5 ps at SS, 111.4 ps at FF | `check-clock` |
| Port skew (`signoff`) | 45.5 ps | partition 28.6 ps, top 41.0 ps | `signoff` |
| H-tree tap spread | 15 ps | 9.6 ps at SS, 5.8 ps at FF | `check-clock`, `htree_taps.rpt` |
| Hold buffers | under 10% of cell area | partition 5.00%, top 7.25%, block 5.17% | `check-area` |
| SLVT share | 25% of cells | 0% of 118,702 cells | `check-area` |
| Static IR drop, `signoff` | 0.75% partition, 2.25% top | partition 0.38% and 0.36%, top 1.95% and 1.42% (VDD, VSS) | `signoff` |
| Static IR drop, own check with assumed bumps | 0.75% partition, 2.25% top, 3% together | partition 0.61% and 0.55%; top 1.98% and 1.69%; together 2.58% and 2.24% | `check-ir` |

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
levels, the top placed on the partition's early views, with the scan chains
read from each level's database after the tree and stitching. The steps run side
by side (`make -j 5`, each `signoff` run with four jobs); in a clean clone
they took 16.4 minutes, most of it the two levels' mutants (commit 451576e,
`runs/r21/ci_times.txt`).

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
(`flow/scripts/clock_leaves.tcl`), mends the grid's reach in the partition
(`flow/scripts/grid_eco.tcl`: the via stacks that pdngen left out at a
memory row's halo line are copied in, and memory clock buffers at a rail's
end move nearer a stack), repairs slew, setup and hold on the routed
database with parasitics that `flow/scripts/extract.tcl` extracted in a
session of its own, and routes again only the nets that its changes touched
(`flow/scripts/eco_route.tcl`). The touch-up stage
(`flow/scripts/eco_touch.tcl`) repairs what that routing moved in the same
way. It then gives the buffers before any endpoint that still misses hold
the masters from `ECO_HOLD_SWAP_CELLS` that best balance setup at SS and
hold at FF (`flow/scripts/hold_swap.tcl`). At the top, both ECO stages
repair hold with a raised hold uncertainty at the partitions' clock pins
(`flow/scripts/partition_hold.tcl`), which sign-off never sees. If the detailed router stops with DRT-1231, the pin's cell and the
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

Closed:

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
- `signoff` at both levels: SIGNOFF PASS for the partition and for the top,
  levels among the top's checks (runs r19 and r21)
- the partition's IR drop in the project's own check, 0.61% and 0.55%
  against 0.75% (0.84% and 0.90% in r19), from the grid ECO on the routed
  partition: twelve VSS via stacks that pdngen had left out on the rail at
  the north memory row's halo line, and the two log memories' clock buffers
  moved 1.7 um to the next stacks (run r21)
- the floorplan check's scan-chain items, now read from the stitched
  database (run r21)
- the partition's hold at its spine inputs, +2.8 ps at FF (r21), from the
  touch-up's choice of buffers that balance setup at SS and hold at FF
  (run r19)
- flat hold, +0.4 ps at FF in r21 (+2.2 ps in r19), with the top's hold
  repair giving the paths into the partitions 10 ps more than its margin
  (run r19)
- the top's IR drop, 1.95% and 1.42% in `signoff` against 2.25% (M8 and M9
  at a 4.64 um pitch, run r17), and the drop of both levels together in the
  project's own check, 2.58% and 2.24% against 3% (r21)
- the project's own checks, each seen to fail on a bad input: scan shift
  simulation, four-state reset run, flat timing, clock insertion and skew
  with the tap spread, hold-buffer area and SLVT share, utilization and
  channels, chain tracing, and IR drop per rail and for both levels together
- CI with its steps side by side, 16.4 minutes in a clean clone with an
  empty HOME (commit 451576e)

Open, in `signoff/pending` with its figure:

- The clock skew, 145.5 ps at SS and 111.4 ps at FF against 100 ps (run
  r21), latest at the top's merge entries and at the partitions' gated bank
  branches, whose nets route about twice their placement estimate (run
  r14). Attempts: leaf clustering (r09), leaves cut at 24 um with their
  drivers at the centre of their registers (r10), and leaves cut at the
  memory columns (r16). Run r19 measured what a skew ECO would need: the
  partition alone spreads 135 ps at SS, and reaching 100 ps at the block
  means bringing the 170 flops later than 285.5 ps down to it (the latest
  by 48 ps), or delaying 5,754 flops. Run r21 studied, statically, a
  post-route ECO that only resizes the late branches' buffers and gates: it
  took the partition's spread to 114.9 ps, short of the 87 ps needed, and
  broke setup by 14.1 ps, so it was not adopted. What is left is wire RC of
  20 to 37 ps a hop, which needs the gated branches placed and routed
  again. The tree stage balances on placement estimates and sees a spread
  of 75.0 ps in the partition; global routing gives 134.8 ps and the routed
  partition 133.0 ps, so the gap opens where the clock nets are first
  routed. On the latest path
  the net from a leaf buffer to four clock gates and a bank's level-3
  buffer net take 24 and 38 ps more than estimated, at about twice the
  estimated capacitance. A trial that judged the tree stage's delay-buffer
  bypass on global-route parasitics brought the partition's spread at
  global route from 134.8 to 112.5 ps, but after detailed routing it stood
  at 135.5 ps against r21's 138.3 ps, the bank 2 scan mask branch 14 ps
  later than its global route said (`runs/r21/skew_study.txt`). It is not
  adopted, and global route proved no reliable judge of the tail.

Weaknesses, not pending rows:

- The spine inputs' room between setup at SS and hold at FF depends on
  where the ungated clock branch's leaves land, and r21 closes them with
  +1.5 ps of setup and +2.8 ps of hold. Run r20's placement left them no
  room at all. Their registers stand on the ungated branch, whose delay
  buffers and long leaf wire grow less from FF to SS than the gated entries
  that make up the mean arrival. A clock branch for them that grows like
  the mean has not been written. The grid ECO was put on the routed
  database for this reason.
- Flat hold is +0.4 ps at FF, on block input `qry_req_page[11]` into the
  top's `lookup_page[11]`. These port registers are clocked late (41.0 ps
  after the mean arrival in sign-off's port skew, against 45.5 ps), and the
  top alone reads +5.7 ps.
- The top's setup margin fell from +24.1 ps (r19) to +1.3 ps (r21). In
  r19 a DRT-1231 in the first ECO made the router route every net again;
  in r21 only the touched nets were routed. The worst path runs from the
  Bloom filter's clear copy register into a Bloom memory's write data,
  through two hold buffers and a chain of six repeaters in series that
  repair built (113 ps each); by estimate, a two-level tree would take about
  half.
- The top's port registers at scan chain ends behind late gated branches
  cannot move to another leaf behind their gate; a chain end on an ungated
  register would avoid it.
- The lock check is N/A in the clone, which has no locked limits beside
  it; the limits files are the locked ones (`signoff lock`, run in the
  working repository).
- The bench takes close to its declared 30 seconds on a loaded machine (about
  28 to 29 seconds while a flow ran beside it).
