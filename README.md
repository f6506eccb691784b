# Aosta-DLT: dirty-line tracker cluster

Aosta-DLT is the dirty-line tracker of a four-slice last-level-cache cluster,
in ASAP7 at 1.1 GHz (909 ps). It records which lines each slice dirties in the
current epoch, and after an epoch flip it walks the closing epoch's lines and
asks each slice to clean them. A four-hash Bloom filter per epoch parity
answers the checkpoint engine's page queries. Four hardened, mirrored tracker
partitions (`dlt_tracker`, one per slice, ten SRAMs each) sit in the
quadrants around a spine that holds the epoch sequencer, the page merge, the
Bloom filters (eight two-port macros) and the APB registers (`dlt_cluster`).

![Routed top, partitions as abstracts (run r10)](runs/p10_cluster_final.png)

The specification is in `doc/` (start at `doc/spec.rst`; what is seen at
the ports and registers is in `doc/interface.rst`).

## Status

The design is **not signed off**. The table's figures come from run r10
(`runs/r10_tree_leaves_full_pass.rst`), which built both levels from
synthesis in an empty build folder on the flow of commit 6920c0d and the
touch-up fix after it, the top on the partition's final views, and ran
`signoff` on the partition and then the top, with `--record`
(`runs/signoff.csv`). The partition's clock leaves are now cut in the tree
stage, and the constraints are read again once the extracted parasitics
are in, so that the flow's port budgets count from the register that
`signoff` picks.

`signoff` on the partition: FAIL with 22 checks passed; clock slew and
signal slew now pass; setup -5.7 ps and -3.9 ps (an output), hold -17.1 ps
at FF on 5 spine input endpoints, port skew 106.5 ps, 3 routing markers
and IR drop on VDD 0.77% against 0.75% fail or stay open. `signoff` on the
top: FAIL with 26 checks passed, setup, hold, clock slew, port skew, DRC
and LVS passing; IR drop on VSS (3.69%) and levels are open, and the clocks
check failed only on a pending row that named run r09's port skew miss,
removed since. Flat timing over both levels is met.

RTL freeze: the RTL is frozen at commit 6e59f87. The runs and reviews since
called for no RTL change.

Layout figures rest on the memories' typical-only views and are estimates.
The bench, coverage and mutant figures come from `signoff` in run r10 at
both levels. Run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Events accepted, all 16 bank ports offering | 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Page inserts, one stream alone | 980 per 1,000 cycles | 1,000 | bench `workload` |
| Coverage, lines and branches | 90% | top 100% and 100%, partition 100% and 100%, one walker branch excluded with its reason | r10 `signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 19 of 20; partition 26 of 30 and 19 of 20 with the partition bench (18 by the block bench alone) | `signoff --only mutants`, after commit ae9e804 |
| Control outputs known after reset, four-state | all | 48 of 48 over 600 cycles | r10 `make test-four-state` |
| Partition cells (synthesis) | estimate 25,000 | 23,290 | r04 |
| Partition utilization | 53% | open: 43.7% at placement, 44.5% on the final partition, the outline made taller for routing | r05, r10 `check-utilization` |
| Outline | about 1.6:1 | open: 350.352 x 237.6 um, 1.47:1, with the taller partitions | r05 |
| Plain channels | 12 um | 10.80 and 10.58 um edge, 9.72 um middle | r10, `check-floorplan` |
| Scan chains | 1,500 flops, one domain each | partition 5 of at most 1,344; top 23 chains with the partitions' | r10, `check-chains` |
| Partition setup and hold, flow's own report after extraction | met | open: setup -5.8 ps at SS, hold -17.2 ps at FF after the touch-up | r10 |
| Partition routing | no violation | open: 3 markers beside bank 0's count memory after the touch-up's routing of every net | r10 |
| Partition, full `signoff` | SIGNOFF PASS | open: FAIL with 22 passed; slack (setup -5.7 ps, hold -17.1 ps at FF on 5 endpoints), clocks (port skew 106.5 ps), IR (VDD 0.77%), routing (3 markers) | r10 |
| Top setup and hold, flow's own report after extraction | met | setup +28.5 ps at SS, hold +4.3 ps at FF, on the partition's final views | r10 |
| Top, full `signoff` | SIGNOFF PASS | open: FAIL with 26 passed; IR drop on VSS 3.69% and levels open; clocks failed only on a stale pending row | r10 |
| Insertion delay | 595 ps | 495.5 ps at SS, 339.3 ps at FF, flat over both levels | r10, `check-clock` |
| Skew over every flop and SRAM clock pin | 100 ps | open: 164.6 ps at SS, 123.8 ps at FF, latest at bank 0's ingress entries | r10, `check-clock` |
| H-tree tap spread | 15 ps | 5.4 ps at SS, 2.5 ps at FF | r10, `check-clock` |
| Hold buffers | under 10% of cell area | partition 5.34%, top 4.44%, block 5.28% | r10, `check-area` |
| SLVT share | 25% of cells | 0% of 121,812 cells (LVT and RVT only) | r10, `check-area` |
| Static IR drop | 2.25% top, 0.75% partition | open: partition 2.21% and 2.15%; top 2.72% and 3.99% (VDD, VSS) with assumed 50 um bumps, both on partition instances; `signoff`'s check: partition VDD 0.77%, top VSS 3.69% | r10 `check-ir`, `signoff` |
| Flat timing over both levels | met | setup +14.1 ps at SS, hold +1.0 ps at FF; block inputs into the partitions +17.8 ps | r10, `check-flat-timing` |
| Scan shift through every chain | pass | partition 5 of 5 chains; top 23 of 23 chains with the partitions' netlists | r10, `scan-sim-LEVEL` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and its Python module, Python 3 with pytest, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` needs the Debian
package rumur.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the four-state reset
simulation (`tests/four_state/run.sh`), the partition's flow through
placement, `signoff run --early` on the placed partition and the synthesized
top, and the floorplan check (`tools/check_floorplan.py`) on both placed
levels, the top placed on the partition's early views. The mutants take most of its time (about 22 minutes a
level on a loaded machine), so it is well over the 20-minute aim; its early
and floorplan steps took 15 minutes in a clean copy.

    make signoff

builds both levels from a clean checkout to GDS and the hand-off views
(`build/handoff/LEVEL/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF
and the constraints of both modes, the partition's constraints being its
budgets), runs `signoff` on the partition and then on the top, and then the
project's own checks: `check-floorplan`, `test-four-state`,
`check-flat-timing`, `check-clock`, `check-area`, `check-chains`, `check-ir`,
`check-utilization` and `scan-sim-LEVEL`. Every step runs, and the target
fails at the end if any failed.

Stage targets: `synth-`, `floorplan-`, `pdn-`, `place-`, `tree-`, `stitch-`,
`cts-`, `grt-`, `route-`, `eco-`, `eco-touch-`, `final-`, `gds-` and
`abstract-LEVEL`. The ECO stage (`flow/scripts/eco.tcl`) splits clock leaves
whose registers span more than 24 um (`flow/scripts/clock_leaves.tcl`),
repairs slew, setup and hold on the routed database with extracted
parasitics and, if it changed anything, routes all nets again from their
guides. The touch-up stage (`flow/scripts/eco_touch.tcl`) repairs what that
routing moved and routes again only the nets that it touched and those of
the router's markers. The tree stage
(`flow/scripts/cts_tree.tcl`) builds the tree and then, before it judges
the tree on estimates, cuts leaves whose registers span more than
`CLOCK_LEAF_SPAN` (24 um) into parts with a driver each and moves every
other leaf driver to the centre of its registers. A stage is redone only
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
  script below, its tap report in `build/dlt_cluster/5_0_tree_htree.rpt`),
  scan stitching by clock leaf, hold repair, routing on M2 to M5 in the
  partition and M2 to M7 at the top, fill, extraction and GDS
- the project's own checks, each seen to fail on a bad input: scan shift
  simulation, four-state reset run, flat timing, clock insertion and skew
  with the tap spread, hold-buffer area and SLVT share, utilization and
  channels, chain tracing, and IR drop per rail

Open:

- the partition's `signoff` misses of run r10 (setup -5.7 ps on 2
  endpoints and -3.9 ps on `pg_valid`, hold -17.1 ps on 5 spine input
  endpoints, port skew at bank 0's ingress entries, 3 router markers, IR
  drop on VDD 0.77%), the top's IR drop on VSS and levels, and the skew,
  utilization and IR misses in the table
- bank 0's ingress entries: their gated branches are routed later than the
  placement estimates that the tree stage balances (up to 112 ps after the
  mean at SS); moving the gates up the tree on those estimates changed
  nothing (run r08)
- the ECO stage routes every net again once it changes anything (97 minutes
  on the partition in r08), because a route of only the touched nets stood
  at 447,834 markers half-way through its first pass in a trial; its hold
  repair judges the wires before that routing, so hold can move after it
- the top's port registers at scan chain ends behind late gated branches
  (2 of 50 over 30 ps in r10, within sign-off's limit) cannot move to another
  leaf behind their gate; a chain end on an ungated register would avoid it
- the partition utilization of 53% and the outline of about 1.6:1, both
  missed because global routing on M2 to M5 overflowed at the 53% outline
  (r05); the partitions are 10.8 um taller, which gives 43.7% and 1.47:1
- the IR drop shares, which the placed databases miss with assumed feed
  points; the specification names no bump map
- known test gaps: the block bench cannot fill a page queue (the spine pops
  every fourth cycle), so a stuck write enable of page-queue entry 7
  survives the block bench's mutants and with them the release bar; the
  partition bench (`tb/dlt_tracker_tb.sv`) catches it. The bench takes 31 to
  36 s of the 40 s allowed on a loaded machine
- the partition's clock balance: the tree stage balances on placement
  estimates, and along bank 0's ingress branches every stage is 22 to 29 ps
  slower on global-route parasitics (run r10); gated branches' registers are
  spread over up to 45 um, so the builder's leaves are cut after it (278 in
  r10), one buffer deeper than the others
- the clock tree repair and global route stages read the constraints before
  any parasitics, so their port budgets count from another register than
  sign-off's; the ECO, touch-up and final stages read them again (run r10)
- the partition's touch-up stops its setup repair at RSZ-0074 and, with
  DRT-1231 on `g_bank[2].u_ingress.entry[499]/D`, routes every net again
- the partition's IR drop: its hot spots are the ingress clock buffers beside
  the count memory, where the M5 strap pair falls in the memory keep-out and
  the cells are fed along the rails; wider M5 straps, M4 straps every 5.4 um
  and a smaller memory grid halo are the next change (not run)
- the top's IR figure for the partition instances: the drop analysis draws a
  partition's current at the M5 nodes on its centre line, so that figure
  depends on where the top's straps lie against that line

The open items of `signoff` and of the project's own checks are listed in
`signoff/pending` with their reasons.
