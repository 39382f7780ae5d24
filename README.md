# Munia-ME

Munia-ME is the integer motion search engine of a 360-degree streaming encoder
SoC. For each command it searches a 64x32 range of integer candidates around a
search center for one 16x16 luma block of a viewport tile, with padding at the
tile edges and a weighted vector cost, and returns the best vector and SAD of
the block and of its four 8x8 quarters. It is one flat ASAP7 block of 60,358
placed cells and seven SRAMs at 1.0 GHz, built with 8 candidate columns.

This is release 1.2, commit d4439f9, built by run r17. Release 1.2 makes
the base layers ready for a metal-only fix: the pins are fixed at release
1.1's places, the block carries 59 groups of spare cells, the revision field
of the ID register can be changed in metal, and `make metal-eco` applies a
fix to the handed-off database. The function is release 1.1's. The figures
below are release 1.2's.

## Releases

| Release | Commit | Run | Setup SS / hold FF, closed | TT power, closed / recovered | TT leakage, closed / recovered | Placed cells | Hold cells |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 6ffec0a | r12 | +5.8 / +5.3 ps | 64.04 / 62.93 mW | 1.067 / 0.920 mW | 63,395 | 4,661 |
| 1.1 | 7eb1be1 | r16 | +37.2 / +5.4 ps | 63.90 / 62.79 mW | 1.067 / 0.921 mW | 59,874 | 1,137 |
| 1.2 | d4439f9 | r17 | +31.1 / +7.4 ps | 64.02 / 62.88 mW | 1.071 / 0.918 mW | 60,358 | 1,266 |

A released commit rebuilds from its own files, for example
`git checkout 7eb1be1 && make signoff` from a clean checkout with an empty
build folder. Each row gives the closed block's setup at SS and hold at FF,
and the TT power on the testbench workload. The run record of r17 gives
release 1.2's figures against release 1.1, and says how the run was made.

![Cells of the recovered database by unit, run r17](runs/r17_layout.png)

The picture shows the recovered database of run r17: SRAMs grey, SAD array
red, aligner orange, loader blue, cost unit green, sequencer purple, command
queue brown. The short grey marks are spare groups.

## Targets

Every figure is from run r17, built from commit 47f3753 to GDS, with the
timing ECO and the steps after it run at commits ae9c752 and 22b20db (see
Status). The closed block is the database after the timing ECO. The
recovered block is that database after the Vt recovery ECO, which is what is
handed off. Timing, clocks, IR drop and power are `signoff run` figures on
extracted parasitics with 5% OCV. Vt shares, insertion delay and skew come
from the own checks.

| Target | Limit | Closed block | Recovered block |
| --- | --- | --- | --- |
| Setup at SS, `func` | slack >= 0 | +31.1 ps (TT +149.6, FF +205.0) | +12.1 ps (TT +138.4, FF +202.5) |
| Setup at SS, `shift` | slack >= 0 | +4,795.5 ps | +4,792.6 ps |
| Hold at SS and FF, `func` | slack >= 0 | +28.4 ps at SS, +7.4 ps at FF | +37.1 ps at SS, +11.3 ps at FF |
| Hold at SS and FF, `shift` | slack >= 0 | +26.4 ps at SS, +7.4 ps at FF | +37.1 ps at SS, +11.3 ps at FF |
| Leakage at TT | below the closed block's | 1.071 mW | 0.918 mW |
| RVT share | at least 35% after recovery | 51.4% | 95.4% |
| SLVT share | at most 25% | 19.8% | 0.4% |
| Insertion delay at SS | at most 350 ps | 280.8 ps | 280.7 ps |
| Clock skew at SS | at most 80 ps | 69.5 ps | 69.4 ps |
| Static IR drop | at most 3% a rail | 2.04% (14.3 mV) | 2.02% (14.1 mV) |
| Power at TT on the workload | estimate | 64.02 mW | 62.88 mW |
| Die area | 33,700 to 33,900 um2 | 33,834.1 um2 (205.152 x 164.922 um) | the same |
| Aspect ratio | 1.0 to 1.25 | 1.244 | the same |
| Utilization | 46% at the floorplan | 45.0% at the floorplan, 47.9% final | the same |
| Cells | about 50,000 (limit 100,000) | 58,418 synthesized, 60,358 placed | the same |
| Spare cells | within 2% of the cell area | 531 cells, 67.1 um2 (0.73%), and 16 revision ties | the same |
| Cycles a block, scaled to 16 columns | at most 2,200 | 2,041.5 (4,083 at 8 columns) | the same RTL |
| Cycles a block, full ranges | figure only | 4,226 at 8 columns (2,113 scaled) | the same RTL |
| Result latency | at most 29 cycles | 18 | the same RTL |
| RTL coverage | 90% of lines and branches | 99.45% of lines, 99.12% of branches | the same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | the same RTL |
| Scan chains | 16, lengths within 5% | 16 of 694 to 695 flops, one lockup latch | the same |

Power and IR drop count the SRAM Liberty's clock energy (34.45 mW) as well as
the specification's SRAM power, and timing through the SRAMs rests on their
typical-only models, so these figures are estimates. The full-range figure
comes from a testbench run of ten whole search ranges across four tile edges.
The workload's 20 blocks lie on tile edges, so their ranges are clipped, and
the goal stays on that run.

## Status

Release 1.2 (commit d4439f9, run r17) gives **SIGNOFF PASS** on both
databases with `--release`: `signoff/munia_me.toml` on the closed block and
`signoff/munia_me_recovery.toml` on the recovered block, once the run's
figures were recorded in `runs/signoff.csv` by `--record`. Its own checks
and `make check-views` passed on the run's own databases. Releases 1.0 and
1.1 signed off the same way.

Release 1.2 changes these, and the function stays as it is:

* Every pin keeps release 1.1's layer, shape and place, from the pin file
  `flow/pins_1_1.txt`, and the closed block's sign-off holds ports, pins,
  pin order and outline to release 1.1's die (`[frozen]`).
* 59 groups of spare cells (an inverter, two NAND2, a NOR2, an AOI22, an
  XNOR2, a buffer and a scan flop, all RVT, on their own tie cell) lie on a
  grid of about 18 um, one a tile over the control units and every other
  tile over the datapath (*Munia-ME design plan*, Spare cells).
* Each bit of the ID register's revision (0x01) is a net of its own, driven
  by one cell of a tie pair beside the register bridge. This is the one RTL
  change since the freeze.
* `make metal-eco` applies a fix from `eco/` to the recovered database with
  spare cells alone, for `signoff/munia_me_metal.toml` to sign off (its
  rehearsal is open, below).
* The clock gates are delayed to the 99th percentile of the register
  arrivals rather than the latest register, which kept the skew at 69.5 ps.

Open:

* r17 is not one uninterrupted `make signoff`. It built the block to GDS
  and extracted it from a clean checkout of 47f3753, and the timing ECO then
  stopped on a pin without access point (DRT-1231). The ECO now starts
  again with that cell's wires removed, and the rest of the recipe ran by
  hand in the same build folder. A clean rebuild of the release commit in
  one piece was not run.
* The rehearsal of `make metal-eco` (one spare flop and eleven spare gates
  in the sequencer, function unchanged) routed clean on r17's recovered
  block and passed every check of `signoff/munia_me_metal.toml` that was
  run (setup +12.2 ps at SS, hold +11.3 ps at FF), but a full sign-off run
  without `--only` was not made, so it has no SIGNOFF PASS.
* The placement moved with the netlist, and the closed block has 129 more
  hold cells, 6 ps less setup at SS and 0.12 mW more TT power than release
  1.1.
* Leakage is flat: the SRAMs' 0.90 mW is most of it and no Vt swap touches
  it.
* The timing ECO still times the nets that it adds on wire load models
  (EST-0027), so a new net's wire is not counted when the buffer is chosen.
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
checkout, with an empty home folder, it took 20.8 minutes on this machine at
commit 47f3753, at the lowest priority beside a flow run at 8 threads.

The release is rebuilt from a clean checkout with an empty build folder by:

    make signoff

It took 2 hours 11 minutes at 8 threads in r16, so it stays out of CI. It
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
