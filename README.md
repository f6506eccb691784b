# Aosta-DLT: dirty-line tracker cluster

Aosta-DLT is the dirty-line tracker of a four-slice last-level-cache cluster,
in ASAP7 at 1.1 GHz (909 ps). It records which lines each slice dirties in the
current epoch, and after an epoch flip it walks the closing epoch's lines and
asks each slice to clean them. A four-hash Bloom filter per epoch parity
answers the checkpoint engine's page queries. Four hardened, mirrored tracker
partitions (`dlt_tracker`, one per slice, ten SRAMs each) sit in the
quadrants around a spine that holds the epoch sequencer, the page merge, the
Bloom filters (eight two-port macros) and the APB registers (`dlt_cluster`).

![Placed block, partitions as abstracts](runs/p04_cluster_place.png)

The specification is in `doc/` (start at `doc/spec.rst`; what is seen at
the ports and registers is in `doc/interface.rst`).

## Status

The design is **not signed off**. The RTL and testbench are complete at full
size, and both levels are placed on the designed floorplan. Clock trees,
scan stitching, routing, GDS and the full `signoff` runs are the next work.
The placement and synthesis figures below come from run r04, made on commit
6e59f87. The bench figures come from `make test` in a clean clone of commit
d7c65ed, and the mutant scores from `signoff run --only bench,mutants` on the
commit that added the longer walk-skip case. Run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Events accepted, all 16 bank ports offering | 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Page inserts, one stream alone | 980 per 1,000 cycles | 1,000 | bench `workload` |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | top 26 of 30 and 19 of 20; partition 26 of 30 and 18 of 20 | `signoff --only bench,mutants` |
| Partition cells (synthesis, depth 16) | estimate 25,000 | 23,290 | r04 |
| Top cells of its own (synthesis) | estimate 11,000 | 7,079 | r04 |
| Partition utilization | 53% | 52.05% | r04 |
| Plain channels | 12 um | 10.80 and 10.58 um edge, 9.72 um middle | r03 |
| Partition setup at SS, placed, ideal clocks | WNS no worse than -45 ps | 0 ps (worst +5.7 ps) | r04 |
| Top setup at SS, placed, ideal clocks | WNS no worse than -45 ps | 0 ps (worst +15.6 ps) | r04 |
| Scan chains | 1,500 flops | open: not stitched (5 chains planned per partition) | - |
| Insertion delay, skew, tap spread | 595 ps, 100 ps, 15 ps | open: no clock tree yet | - |
| Hold at SS and FF, hold buffers | met, under 10% of area | open: no clock tree yet | - |
| SLVT share | 25% of cells | 0% (LVT and RVT only) | r01 |
| Static IR drop | 2.25% top, 0.75% partition | open: not analysed | - |
| Flat timing over both levels | met | open: not routed | - |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout's Python module, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` needs the Debian
package rumur.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` at both levels, the flow of both levels through
placement (it fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), `signoff run --early`
on the placed partition and the synthesized top, and the floorplan check
(`tools/check_floorplan.py`). On this machine it takes about 35 to 45 minutes, of
which the mutants take 11 to 18 minutes a level; that is over the 20-minute
aim.

Other targets: `make synth-<level>`, `floorplan-<level>`, `pdn-<level>`,
`place-<level>`, `abstract-dlt_tracker`, `views` (the two-port macro's
generated views) and `model` (the Murphi models, outside CI). A stage is
redone only when the content of its inputs changes. `build/` is a link to a
cache folder made by hand; a clean checkout builds into a plain folder.

## Closed and open

Closed in this state of the repository:

- the specification, the interface note, the design review table and the
  Murphi models (`make model`, both pass)
- the full RTL of both levels and the block testbench, whose twelve runs pass
  at both levels
- both levels synthesized and placed on the designed floorplan with setup met
  at SS (r04), and the floorplan check passing but for the scan chains

Open:

- scan chains are swapped in but not stitched
- clock trees, hold, routing, GDS, hand-off views, the full `signoff` runs,
  flat timing and supply drop
- five max-slew misses at the top after placement (r04)
- known test gaps: no run fills a page queue to its last entries, so a
  stuck write enable of page-queue entry 7 survives; the bench does not give
  an insert latency, and its twelve runs take 33 to 35 s of the 40 s allowed
  on a loaded machine
- coverage, which CI runs from RTL freeze on

The open items of `signoff` and of the project's own checks are listed in
`signoff/pending` with their reasons.
