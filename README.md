# Munia-ME

Munia-ME is the integer motion search engine of a 360-degree streaming encoder
SoC. For each command it searches a 64x32 range of integer candidates around a
search center for one 16x16 luma block of a viewport tile, with padding at the
tile edges and a weighted vector cost, and returns the best vector and SAD of
the block and of its four 8x8 quarters. It is one flat ASAP7 block of 60,010
placed cells and seven SRAMs at 1.0 GHz, built with 8 candidate columns.

This is release 1.3, commit 0cab64a, built by run r18. Release 1.3 mends the
loader, so that a tile change no longer holds the next window until the
tile's whole left and right columns have been read. With it a 16-column
build meets 2,200 cycles a block on tall tiles too. The throughput goal is
now held on a workload of 20 blocks with full 64x32 ranges, which also gives
the activity for power. Pins, spare cells and the metal-only stage are
release 1.2's. The figures below are release 1.3's.

## Releases

| Release | Commit | Run | Setup SS / hold FF, closed | TT power, closed / recovered | TT leakage, closed / recovered | Placed cells | Hold cells |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 6ffec0a | r12 | +5.8 / +5.3 ps | 64.04 / 62.93 mW | 1.067 / 0.920 mW | 63,395 | 4,661 |
| 1.1 | 7eb1be1 | r16 | +37.2 / +5.4 ps | 63.90 / 62.79 mW | 1.067 / 0.921 mW | 59,874 | 1,137 |
| 1.2 | d4439f9 | r17 | +31.1 / +7.4 ps | 64.02 / 62.88 mW | 1.071 / 0.918 mW | 60,358 | 1,266 |
| 1.3 | 0cab64a | r18 | +34.9 / +2.3 ps | 63.99 / 62.88 mW | 1.070 / 0.917 mW | 60,010 | 1,091 |

A released commit rebuilds from its own files, for example
`git checkout 7eb1be1 && make signoff` from a clean checkout with an empty
build folder. Each row gives the closed block's setup at SS and hold at FF,
and the TT power on that release's testbench workload (clipped ranges up to
1.2, full ranges from 1.3). The run record of r18 gives release 1.3's
figures against release 1.2, and says how the run was made.

![Cells of the recovered database by unit, run r18](runs/r18_layout.png)

The picture shows the recovered database of run r18: SRAMs grey, SAD array
red, aligner orange, loader blue, cost unit green, sequencer purple, command
queue brown. The short grey marks are spare groups.

## Targets

Every figure is from run r18, one `make signoff` from a clean checkout of
commit c1cb8b3, whose testbench was moved forward to commit 3388f2e before
its sign-off runs (see Status). The closed block is the database after the
timing ECO. The recovered block is that database after the Vt recovery ECO,
which is what is handed off. Timing, clocks, IR drop and power are `signoff
run` figures on extracted parasitics with 5% OCV. Vt shares, insertion delay
and skew come from the own checks. The throughput and latency figures come
from the testbench on the RTL.

| Target | Limit | Closed block | Recovered block |
| --- | --- | --- | --- |
| Setup at SS, `func` | slack >= 0 | +34.9 ps (TT +139.6, FF +199.8) | +15.1 ps (TT +131.9, FF +195.5) |
| Setup at SS, `shift` | slack >= 0 | +4,754.2 ps | +4,747.1 ps |
| Hold at SS, TT and FF, both modes | slack >= 0 | +1.9, +2.4 and +2.3 ps | +16.8, +9.4 and +5.1 ps |
| Leakage at TT | below the closed block's | 1.070 mW | 0.917 mW |
| RVT share | at least 35% after recovery | 51.6% | 95.9% |
| SLVT share | at most 25% | 20.0% | 0.3% |
| Insertion delay at SS | at most 350 ps | 285.1 ps | 284.7 ps |
| Clock skew at SS | at most 80 ps | 75.3 ps | 74.9 ps |
| Static IR drop | at most 3% a rail | 2.03% (14.2 mV) | 2.01% (14.1 mV) |
| Power at TT on the workload | estimate | 63.99 mW | 62.88 mW |
| Die area | 33,700 to 33,900 um2 | 33,834.1 um2 (205.152 x 164.922 um) | the same |
| Aspect ratio | 1.0 to 1.25 | 1.244 | the same |
| Utilization | 46% at the floorplan | 44.9% at the floorplan, 47.7% final | the same |
| Cells | about 50,000 (limit 100,000) | 58,510 synthesized, 60,010 placed | the same |
| Spare cells | within 2% of the cell area | 522 cells, 66.0 um2 (0.72%), and 16 revision ties | the same |
| Cycles a block on the workload, scaled to 16 columns | at most 2,200 | 2,104.5 (4,209 at 8 columns) | the same RTL |
| Cycles a block at 16 columns, 48x976 tiles (`make bench-16`) | at most 2,200 | 2,173.9 in both orders (4,221.8 at 8 columns) | the same RTL |
| Result latency | at most 29 cycles | 18 (22 at 16 columns) | the same RTL |
| RTL coverage | 90% of lines and branches | 99.59% of lines, 99.31% of branches | the same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | the same RTL |
| Scan chains | 16, lengths within 5% | 16 of 695 to 696 flops, one lockup latch | the same |

Power and IR drop count the SRAM Liberty's clock energy (34.47 mW) as well as
the specification's SRAM power, and timing through the SRAMs rests on their
typical-only models, so these figures are estimates. The workload is 20
blocks with full ranges over five 480x480 tiles, four tile changes, with the
ports held full. The 16-column figure comes from a copy of the design built
at 16 columns, which is not laid out. The closed block's worst hold paths
run from the scan input `scan_in[4]` into the first flop of its chain.

## Status

Release 1.3 (commit 0cab64a, run r18) gives **SIGNOFF PASS** on both
databases with `--release`: `signoff/munia_me.toml` on the closed block and
`signoff/munia_me_recovery.toml` on the recovered block, once the run's
figures were recorded in `runs/signoff.csv` by `--record`. Its own checks
and `make check-views` passed on the run's own databases. Releases 1.0 to
1.2 signed off the same way.

Release 1.3 changes these:

* A tile change's loader job reads the window's edge words, its rows and the
  tile's top and bottom rows. The left and right columns follow in pieces of
  64 rows, which start only while no window waits, and a window filled
  before they are complete reads its own column words first (*Munia-ME
  design plan*, Edge stores). A 16-column build then takes 2,173.9 cycles a
  block on 48x976 tiles, where it took 2,245.6 and 2,564.2 before.
* The testbench's workload holds the throughput goal on 20 full-range
  blocks and gives the activity for power. The old workload's corner blocks
  are the `corners` run, and `make bench-16` (in `make ci`) runs the
  `tall_tile` run at 16 and 8 columns.
* *Munia-ME interface* states the read order of a tile change, what the
  throughput figure covers, when `cmd_ready` rises, when an empty command
  retires, which commands an edge error flags, when `ERRORS` counts a beat,
  the register access time and the first transfer after each reset.

Since release 1.3 (commit d169d57, no RTL or layout change): the `edges`
run has a sixth phase. An empty tile change waits third in the queue, so
that the loader takes it in the cycle that the search before it ends, and
searches of its tile's left and right edges follow with flat blocks that
match only that tile's border. A loader that loads another entry's tile in
its place fails it. `make function` at d169d57 passed, with the coverage and
mutant figures in the targets table unchanged.

Open:

* r18 ran in one piece from a clean checkout of c1cb8b3, but its checkout
  was moved forward to 3388f2e during detailed routing, so that its
  sign-off runs used the new workload. The commits between change no file
  that a flow stage reads. A `make signoff` of the release commit itself
  was not run.
* The closed block's hold margin on the scan inputs is 1.9 ps at SS and
  2.3 ps at FF. It meets the target, and no repair was tried.
* The metal-only stage (`make metal-eco`, `signoff/munia_me_metal.toml`)
  was rehearsed with `eco/rehearsal.tcl` on release 1.2's recovered block,
  at commit e5e5a80, where it routed clean and passed every sign-off check
  that was run, without a full sign-off run. It was not run on release
  1.3's block.
* One mutant of 30 survives: it inverts bit 0 of the SAD array's hand-off
  shift count, which then keeps shifting zeros into the drained chain until
  the next pass loads it, so no port shows it. It is taken as equivalent.
* Leakage is flat: the SRAMs' 0.90 mW is most of it and no Vt swap touches
  it.
* The timing ECO still times the nets that it adds on wire load models
  (EST-0027), and it stops once on a pin without access point (DRT-1231)
  before its second attempt routes clean.
* The DRC deck runs on 72 of the die's 357 windows, as the sign-off command
  chooses. ASAP7 has no antenna rules. The block is flat, so flat timing
  across a hierarchy does not apply.

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout's Python module.

The test command, which CI runs, is:

    make ci

It runs the function checks (`signoff run signoff/munia_me.toml --only
lock,design,bench,mutants,coverage`) beside the flow through placement, the
floorplan check and `signoff run --early` on the placed database, and the
testbench's tall-tile run at 16 and 8 columns (`make bench-16`). From a clean
checkout, with an empty home folder, it took 18.2 minutes on this machine at
commit 3388f2e, at the lowest priority beside a flow run at 8 threads.

The release is rebuilt from a clean checkout with an empty build folder by:

    make signoff

It took 2 hours 59 minutes at 8 threads in r18, so it stays out of CI. It
builds the block to GDS, extracts it, runs the timing ECO, signs off the closed
block and runs the own checks on it, runs the recovery ECO, signs off the
recovered block and runs the own checks on it, and writes and checks the
hand-off views. The two sign-off runs compare their figures with
`runs/signoff.csv`; `SIGNOFF_FLAGS=--record` renews that file instead, and
`SIGNOFF_FLAGS=--release` applies the release bars.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench`, `make mutants`, `make function` | testbench runs, mutants and the function checks through `signoff` |
| `make bench-16` | the testbench's `tall_tile` run on a copy of the design at 16 columns, and at 8; the sign-off bench builds only the default of 8 |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` | flow stages in `build/flow` |
| `make check-floorplan` | floorplan, pin, macro and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make grt-report`, `make hold-report` | cells, slack and clock arrivals at global route, and the hold buffers by endpoint class, unit, mode and corner |
| `make hold-gap` | the flow's hold slack at global route against a sign-off run's (`SIGNOFF_OUT`), endpoint by endpoint |
| `make picture` | the cells of a database by unit (`PICTURE_STAGE`, `FLOW_VARIANT`) |
| `make xcheck` | four-state Icarus run: no unknown control output after reset |
| `make check-scan` | chain balance and a shift simulation through every chain |
| `make check-vt-mix`, `make check-clock-tree` | Vt shares, and insertion delay and skew at SS |
| `make own-checks` | all five own checks; `CHECK_STAGE` and `FLOW_VARIANT` pick the database |
| `make gds` | the flow to `6_final.gds` |
| `make pin-file` | the pin file and the frozen start DEF, from a release 1.1 build's pin placement (`PIN_SOURCE_ODB`) |
| `make metal-eco`, `make metal-eco-signoff` | a metal-only fix from `eco/` (`METAL_ECO_PATCH`) on the recovered database, as variant `metal`, and its sign-off |
| `make eco` | the timing ECO on the routed database with a sign-off run's parasitics (`ECO_PARASITICS`), as variant `eco` |
| `make recovery`, `make recovery-signoff` | the Vt recovery ECO on variant `eco` with a sign-off run's parasitics (`RECOVERY_PARASITICS`), as variant `recovery`, and its sign-off |
| `make views`, `make check-views` | the hand-off views in `build/views`, and the check that reads them back |

`build/` holds every generated file and is never committed.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `munia_me` |
| `sim/` | simulation models of the SRAM macros |
| `model/` | reference model of the search |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for each mode |
| `flow/` | flow settings and scripts by stage, and the hand-off views |
| `eco/` | the Vt recovery ECO, and metal-only fixes |
| `signoff/` | sign-off configurations and the locked limits |
| `tests/` | own checks beside sign-off, and the faults they are seen to fail on |
| `doc/` | specification, interface, plan, integration notes |
| `runs/` | run table and run records |
