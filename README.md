# Aosta-DLT: dirty-line tracker cluster

Aosta-DLT is the dirty-line tracker of a four-slice last-level-cache cluster,
in ASAP7 at 1.1 GHz (909 ps). It records which lines each slice dirties in the
current epoch, and after an epoch flip it walks the closing epoch's lines and
asks each slice to clean them. A four-hash Bloom filter per epoch parity
answers the checkpoint engine's page queries. Four hardened, mirrored tracker
partitions (`dlt_tracker`, one per slice, ten SRAMs each) sit in the
quadrants around a spine that holds the epoch sequencer, the page merge, the
Bloom filters (eight two-port macros) and the APB registers (`dlt_cluster`).

![Routed top, partitions as abstracts (run r08)](runs/p08_cluster_final.png)

The specification is in `doc/` (start at `doc/spec.rst`; what is seen at
the ports and registers is in `doc/interface.rst`).

## Status

The design is **not signed off**. The table's figures come from run r08
(flow of commit 946209f; `runs/r08_clock_gates_spine_eco.rst`), unless a row
names r09. Run r09 (flow of commits a86fcc7 and later;
`runs/r09_clock_leaves_touch_up.rst`) splits wide clock leaves in the ECO
stage, adds an ECO touch-up stage that routes only the touched nets, and
gives the top's partition grid a smaller halo. In r09 the partition's clock
pins over the 60 ps slew limit fell from 713 to 137 after the ECO stage,
but its hold moved to -74.1 ps, and the touch-up's route of the touched nets
stopped with DRT-1231, so that stage routes every net again; that run was
still going when this state was landed. The top was built again from the
floorplan on r08's routed partition views and reached setup +2.3 ps and hold
+2.2 ps after the touch-up. `signoff` on it (`runs/r09/signoff_dlt_cluster.txt`):
FAIL with 25 checks passed, DRC and clock slew now passing; failed are one
setup endpoint (-38.1 ps at SS, `slc2_cr_ready` into `u_trk2`), port skew
(57.8 ps at SS on `u_regs.clean_fire[3]`) and `signoff`'s IR drop on VSS
(3.67% at `u_trk0`, which passed in r08), with levels and record open. In r08 `signoff` gave FAIL on both levels (partition 23 checks
passed, top 24).

RTL freeze: the RTL is frozen at commit 6e59f87. The runs and reviews since
called for no RTL change; the bench gained a partition bench and STATUS reads
at a core reset's first edges (commit ae9e804), which pass on that RTL.

The figures below come from the runs named in the table. Run r08's come
from the flow of commit 946209f, with the top placed and routed on the
partition's views from its clock tree stage and judged on its routed views.
In run r06 the
top and the partition's stages up to the clock tree ran on the flow of
commit 5a93848, and the partition's global route, detailed route and views
on that of commit bde4235 (global routing without hold repair, views with
the scan arcs). The scan output buffers came after both levels were
stitched. Run r07 judged r06's final databases. A clean `make signoff` on
this commit therefore differs from r06 where the run records say. Layout
figures rest on the memories' typical-only views and are estimates. The
bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` at both levels on the same RTL and bench.
Run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Events accepted, all 16 bank ports offering | 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Page inserts, one stream alone | 980 per 1,000 cycles | 1,000 | bench `workload` |
| Coverage, lines and branches | 90% | top 100% and 100%, partition 100% and 100%, one walker branch excluded with its reason | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 19 of 20; partition 26 of 30 and 19 of 20 with the partition bench (18 by the block bench alone) | `signoff --only mutants`, after commit ae9e804 |
| Control outputs known after reset, four-state | all | 48 of 48 over 600 cycles | `make test-four-state` |
| Partition cells (synthesis) | estimate 25,000 | 23,290 | r04 |
| Partition utilization | 53% | open: 43.7% at placement, 44.4% on the final partition, the outline made taller for routing | r05, r08 `check-utilization` |
| Outline | about 1.6:1 | open: 350.352 x 237.6 um, 1.47:1, with the taller partitions | r05 |
| Plain channels | 12 um | 10.80 and 10.58 um edge, 9.72 um middle | r08, `check-utilization` |
| Scan chains | 1,500 flops, one domain each | partition 5 of at most 1,344; top 734, 733 (clk) and 48 (pclk) | r08, `check-chains` |
| Partition setup and hold, flow's own report after extraction | met | open: setup +4.2 ps at SS, hold -17.3 ps at FF after the ECO stage (-66.2 ps before it) | r08 |
| Partition routing | no violation | open: 2 router violations after the ECO stage's routing (none after the route stage), 208,750 um of wire | r08 |
| Partition, full `signoff` | SIGNOFF PASS | open: FAIL with 23 passed; slack (hold -18.4 ps at FF on 7 endpoints) and electrical (14 slew pins) fail, routing (2 markers), clocks (port skew 112.3 ps, clock slew 154.4 ps at bank 0's ingress) and record open | r08 |
| Top setup and hold, flow's own report after extraction | met | setup +40.8 ps at SS, hold +2.5 ps at FF, on the partition's clock-tree views | r08 |
| Top, full `signoff` | SIGNOFF PASS | open: FAIL with 25 passed; DRC and clock slew pass; failed: setup -38.1 ps on 1 endpoint, port skew 57.8 ps, IR drop on VSS 3.67%; levels and record open | r09, on r08's partition |
| Insertion delay | 595 ps | 493.6 ps at SS, 345.7 ps at FF, flat over both levels | r08, `check-clock` |
| Skew over every flop and SRAM clock pin | 100 ps | open: 181.5 ps at SS, 137.5 ps at FF, latest at bank 0's ingress entries | r08, `check-clock` |
| H-tree tap spread | 15 ps | 7.3 ps at SS, 4.5 ps at FF | r08, `check-clock` |
| Hold buffers | under 10% of cell area | partition 4.21%, block 4.26%, top within 10% | r08, `check-area` |
| SLVT share | 25% of cells | 0% of 115,659 cells (LVT and RVT only) | r08, `check-area` |
| Static IR drop | 2.25% top, 0.75% partition | open: partition 2.18% and 2.30% (r08); top 2.47% and 3.61% (VDD, VSS) with assumed 50 um bumps, both on partition instances, no top cell over 2.25% (5.14% in r08); `signoff`'s own IR check passes at both levels | r08, r09 `check-ir` |
| Flat timing over both levels | met | open: setup -26.1 ps at SS on the block inputs into the partitions, hold -7.7 ps at FF; spine to partition and partition to spine met | r08, `check-flat-timing` |
| Scan shift through every chain | pass | partition 5 of 5 chains; top 23 of 23 chains (34,940 bits) with the partitions' netlists | r08, `scan-sim-LEVEL` |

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

- the partition's `signoff` misses of run r08 (hold -18.4 ps on 7 spine
  input endpoints, 14 slew pins, 2 router markers left by the ECO stage's
  routing, port skew and clock slew at bank 0's ingress entries), the top's
  one clock slew pin (`lookup_page[0]`) and its levels and record items,
  and the skew, flat timing, utilization and IR misses in the table
- bank 0's ingress entries: their gated branches are routed later than the
  placement estimates that the tree stage balances (up to 112 ps after the
  mean at SS); moving the gates up the tree on those estimates changed
  nothing (run r08)
- the ECO stage routes every net again once it changes anything (97 minutes
  on the partition in r08), because a route of only the touched nets stood
  at 447,834 markers half-way through its first pass in a trial; its hold
  repair judges the wires before that routing, so hold can move after it
- the top runs on the partition's clock-tree views; a top run on the routed
  partition's views rebuilds it from the floorplan, since every stage reads
  the views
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
- the clock tree of the partition: leaf drivers stand up to 20 um from
  their registers and gated branches' leaves span up to 45 um; splitting them
  after routing (r09) unbalanced the merge branches, so the split belongs in
  the tree stage ahead of balancing, with clock gates cloned per register
  cluster
- the partition's touch-up route: DRT-1231 on a register's D pin among new
  hold buffers made it route every net again in r09
- the partition's IR drop: its hot spots are the ingress clock buffers beside
  the count memory, where the M5 strap pair falls in the memory keep-out and
  the cells are fed along the rails; wider M5 straps, M4 straps every 5.4 um
  and a smaller memory grid halo are the next change (not run)
- the top's IR figure for the partition instances: the drop analysis draws a
  partition's current at the M5 nodes on its centre line, so that figure
  depends on where the top's straps lie against that line

The open items of `signoff` and of the project's own checks are listed in
`signoff/pending` with their reasons.
