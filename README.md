# Aosta-DLT: dirty-line tracker cluster

Aosta-DLT is the dirty-line tracker of a four-slice last-level-cache cluster,
in ASAP7 at 1.1 GHz (909 ps). It records which lines each slice dirties in the
current epoch, and after an epoch flip it walks the closing epoch's lines and
asks each slice to clean them. A four-hash Bloom filter per epoch parity
answers the checkpoint engine's page queries. Four hardened, mirrored tracker
partitions (`dlt_tracker`, one per slice, ten SRAMs each) sit in the
quadrants around a spine that holds the epoch sequencer, the page merge, the
Bloom filters (eight two-port macros) and the APB registers (`dlt_cluster`).

![Routed top, partitions as abstracts (run r16)](runs/p16_cluster_final.png)

The specification is in `doc/` (start at `doc/spec.rst`; what is seen at
the ports and registers is in `doc/interface.rst`).

## Status

The design is **not signed off**. The table's figures come from run r16
(`runs/r16_outline_full_pass.rst`): the partition at the outline of the 53%
target (137.376 x 101.52 um, floorplan of run r14) from its floorplan to GDS
and views on commits b8f7bc5 to 00020bb, then the top on those views on
commit 206dd19 with the M8 and M9 pitch of 9.28 um set after it (committed
with this README), `signoff` on the partition and then the top with
`--record` (`runs/signoff.csv`), and the project's own checks. The RTL and
its synthesized netlists are those of run r10.

`signoff` on the partition: SIGNOFF OPEN with 27 checks passed; only slack
is open, hold -3.9 ps at FF on 5 spine input endpoints. Setup, port skew,
clock slew, routing, DRC, LVS and IR (0.50% and 0.55%) pass, and the die
meets its 14,000 um2 goal. `signoff` on the top: FAIL with 27 checks
passed; IR drop 2.30% (VDD) and 2.26% (VSS) against 2.25% failed, with no
pending row during the run (one is listed now), and levels is open on the
partition's run. Setup, hold, clocks, routing, DRC and LVS pass, and the die
meets its 76,000 um2 goal. Flat timing misses hold by 6.0 ps at FF on
partition-to-spine paths, and the clock skew is 138.8 ps against 100 ps.

RTL freeze: the RTL is frozen at commit 6e59f87. The runs and reviews since
called for no RTL change.

Layout figures rest on the memories' typical-only views and are estimates.
The bench, coverage and mutant figures come from `signoff` in run r16 at
both levels. Run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Events accepted, all 16 bank ports offering | 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Page inserts, one stream alone | 980 per 1,000 cycles | 1,000 | bench `workload` |
| Coverage, lines and branches | 90% | top 100% and 100%, partition 100% and 100%, one walker branch excluded with its reason | r16 `signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 19 of 20; partition 26 of 30 and 19 of 20 with the partition bench (18 by the block bench alone) | r16 `signoff` |
| Control outputs known after reset, four-state | all | 48 of 48 over 600 cycles | r16 `make test-four-state` |
| Partition cells (synthesis) | estimate 25,000 | 23,290 | r04 |
| Partition utilization | 53% | 51.9% at placement, 52.8% of placed cells on the final partition (59.8% with the clock tree and hold buffers) | r16 `check-floorplan`, `check-utilization` |
| Outline | about 1.6:1; die 14,000 um2 partition, 76,000 um2 top | 350.352 x 216.0 um, 1.62:1; 13,946 um2 and 75,676 um2 | r16 `signoff` |
| Plain channels | 12 um | 10.80 and 10.58 um edge, 9.72 um middle; the partition's band between its memory rows holds cells | r16 `check-floorplan` |
| Scan chains | 1,500 flops, one domain each | partition 5 of at most 1,344; top 23 chains with the partitions' | r16 `check-chains` |
| Partition setup and hold, flow's own report after extraction | met | setup +0.6 ps at SS; open: hold -3.9 ps at FF after the touch-up | r16 |
| Partition routing | no violation | 0 markers, and the ECO and touch-up routes of touched nets only took 12 and 8 minutes | r16 |
| Partition, full `signoff` | SIGNOFF PASS | open: OPEN with 27 passed; hold -3.9 ps at FF on 5 spine inputs | r16 |
| Top setup and hold, flow's own report after extraction | met | setup +39.8 ps at SS, hold +0.8 ps at FF, on the partition's final views | r16 |
| Top, full `signoff` | SIGNOFF PASS | open: FAIL with 27 passed; IR drop 2.30% (VDD) and 2.26% (VSS); levels open | r16 |
| Insertion delay | 595 ps | 475.3 ps at SS, 329.0 ps at FF, flat over both levels | r16, `check-clock` |
| Skew over every flop and SRAM clock pin | 100 ps | open: 138.8 ps at SS, 112.5 ps at FF, latest at the partitions' gated bank branches | r16, `check-clock` |
| H-tree tap spread | 15 ps | 7.9 ps at SS, 4.6 ps at FF | r16, `check-clock` |
| Hold buffers | under 10% of cell area | partition 4.94%, top 4.91%, block 4.94% | r16, `check-area` |
| SLVT share | 25% of cells | 0% of 118,133 cells (LVT and RVT only) | r16, `check-area` |
| Static IR drop | 2.25% top, 0.75% partition, 3% together | open: `signoff`: partition 0.50% and 0.55%, top 2.30% and 2.26% (VDD, VSS); own check with assumed 50 um bumps: partition 1.02% and 1.05%, top 2.81% and 2.98%, together 3.83% and 4.04% | r16 `signoff`, `check-ir` |
| Flat timing over both levels | met | setup +3.0 ps at SS; open: hold -6.0 ps at FF on partition-to-spine paths (+4.8 ps at SS) | r16, `check-flat-timing` |
| Scan shift through every chain | pass | partition 5 of 5 chains; top 23 of 23 chains with the partitions' netlists | r16, `scan-sim-LEVEL` |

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
they took 17.4 minutes, most of it the two levels' mutants (run r16).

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

Closed in this state of the repository:

- the specification, the interface note, the design review table and the
  Murphi models (`make model`, both pass)
- the full RTL of both levels (frozen at commit 6e59f87), the block
  testbench, whose twelve runs pass at both levels, and the partition bench,
  with coverage at 100% of lines and branches after one excluded walker
  branch
- the flow from synthesis to GDS under make: clock trees (the top's H-tree
  script, its tap report in `build/dlt_cluster/5_0_tree_htree.rpt`), scan
  stitching by clock leaf, hold repair, routing on M2 to M5 in the partition
  and M2 to M7 at the top, ECO routing of touched nets only, fill,
  extraction and GDS
- the partition at the outline of the 53% target (runs r11 to r15, r14
  adopted after two reviews of its floorplan note), and both die-area goals
- the project's own checks, each seen to fail on a bad input: scan shift
  simulation, four-state reset run, flat timing, clock insertion and skew
  with the tap spread, hold-buffer area and SLVT share, utilization and
  channels, chain tracing, and IR drop per rail and for both levels together
- CI with its steps side by side, 17.4 minutes in a clean clone

Open:

- the partition's hold at its spine inputs (-3.9 ps at FF in `signoff`) and
  flat hold at FF (-6.0 ps on partition-to-spine paths): their registers are
  clocked 24 ps after the mean arrival that the port budgets count from, and
  the touch-up's hold repair stops with RSZ-0064; a scripted insertion of
  delay cells on the endpoints that it leaves is the next step
- the clock skew (138.8 ps at SS): the gated bank branches' nets take about
  twice their placement estimate on the global routes (run r14), and the
  tree stage still balances on those estimates; balancing on global-route
  parasitics, or a skew ECO on extracted ones, has not been written
- the top's IR drop in `signoff` (2.30% and 2.26%), which follows where the
  top's M8 straps lie against the partitions' centre lines, and the IR
  targets in the project's own check with assumed bumps (the specification
  names no bump map)
- the top's port registers at scan chain ends behind late gated branches
  cannot move to another leaf behind their gate; a chain end on an ungated
  register would avoid it
- known test gaps: the block bench cannot fill a page queue (the spine pops
  every fourth cycle), so a stuck write enable of page-queue entry 7
  survives the block bench's mutants and with them the release bar; the
  partition bench (`tb/dlt_tracker_tb.sv`) catches it
- the clock tree repair and global route stages read the constraints before
  any parasitics, so their port budgets count from another register than
  sign-off's; the ECO, touch-up and final stages read them again

The open items of `signoff` and of the project's own checks are listed in
`signoff/pending` with their reasons.
