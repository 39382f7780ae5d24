# Munia-ME

Munia-ME is the integer motion search engine of a 360-degree streaming encoder
SoC. For each command it searches a 64x32 range of integer candidates around a
search center for one 16x16 luma block of a viewport tile, with padding at the
tile edges and a weighted vector cost, and returns the best vector and SAD of
the block and of its four 8x8 quarters. It is one flat ASAP7 block of 59,874
placed cells and seven SRAMs at 1.0 GHz, built with 8 candidate columns.

This is release 1.1, commit 7eb1be1, built by run r16. Release 1.1 takes
release 1.0's hold repair down to what the design needs: 1,137 hold cells
in place of 4,661, with the same RTL, floorplan and sign-off bar. The
figures below are release 1.1's.

## Releases

| Release | Commit | Run | Setup SS / hold FF, closed | TT power, closed / recovered | TT leakage, closed / recovered | Placed cells | Hold cells |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 6ffec0a | r12 | +5.8 / +5.3 ps | 64.04 / 62.93 mW | 1.067 / 0.920 mW | 63,395 | 4,661 |
| 1.1 | 7eb1be1 | r16 | +37.2 / +5.4 ps | 63.90 / 62.79 mW | 1.067 / 0.921 mW | 59,874 | 1,137 |

A released commit rebuilds from its own files, for example
`git checkout 7eb1be1 && make signoff` from a clean checkout with an empty
build folder. Each row gives the closed block's setup at SS and hold at FF,
and the TT power on the testbench workload. Release 1.1's hold repair and
its figures against release 1.0 are in the run record of r16.

![Cells of the recovered database by unit, run r16](runs/r16_layout.png)

The picture shows the recovered database of run r16: SRAMs grey, SAD array
red, aligner orange, loader blue, cost unit green, sequencer purple, command
queue brown.

## Targets

Every figure is from run r16, one `make signoff` from a clean checkout of
commit 0799f4f, whose flow files are release 1.1's. The closed block is the database after the
timing ECO. The recovered block is that database after the Vt recovery ECO,
which is what is handed off. Timing, clocks, IR drop and power are `signoff
run` figures on extracted parasitics with 5% OCV. Vt shares, insertion delay
and skew come from the own checks.

| Target | Limit | Closed block | Recovered block |
| --- | --- | --- | --- |
| Setup at SS, `func` | slack >= 0 | +37.2 ps (TT +134.6, FF +194.4) | +13.5 ps (TT +127.0, FF +190.2) |
| Setup at SS, `shift` | slack >= 0 | +4,798.3 ps | +4,795.3 ps |
| Hold at SS and FF, `func` | slack >= 0 | +14.5 ps at SS, +5.4 ps at FF | +31.1 ps at SS, +12.1 ps at FF |
| Hold at SS and FF, `shift` | slack >= 0 | +14.5 ps at SS, +5.4 ps at FF | +31.1 ps at SS, +12.1 ps at FF |
| Leakage at TT | below the closed block's | 1.067 mW | 0.921 mW |
| RVT share | at least 35% after recovery | 51.8% | 94.8% |
| SLVT share | at most 25% | 19.4% | 0.9% |
| Insertion delay at SS | at most 350 ps | 280.2 ps | 279.9 ps |
| Clock skew at SS | at most 80 ps | 70.6 ps | 70.2 ps |
| Static IR drop | at most 3% a rail | 2.06% (14.4 mV) | 2.03% (14.2 mV) |
| Power at TT on the workload | estimate | 63.90 mW | 62.79 mW |
| Die area | 33,700 to 33,900 um2 | 33,834.1 um2 (205.152 x 164.922 um) | the same |
| Aspect ratio | 1.0 to 1.25 | 1.244 | the same |
| Utilization | 46% at the floorplan | 45.0% at the floorplan, 47.6% final | the same |
| Cells | about 50,000 (limit 100,000) | 58,666 synthesized, 59,874 placed | the same |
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

Release 1.1 (commit 7eb1be1, run r16) gives **SIGNOFF PASS** on both
databases: `signoff/munia_me.toml` on the closed block and
`signoff/munia_me_recovery.toml` on the recovered block, each with
`--record` and then with `--release` once the run's figures were recorded in
`runs/signoff.csv`. Its own checks and `make check-views` passed on the
run's own databases. Release 1.0 (commit 6ffec0a, run r12) signed off the
same way.

Release 1.1 changes the hold repair and the timing ECO, and nothing else:

* The scan chains are stitched again on the built clock tree, so that flops
  under one leaf buffer or clock gate follow each other. Links that cross
  leaf groups fell from 5,833 to 1,139, and scan-link hold cells from 3,964
  to 416 (r16 at global route, against r10-a, release 1.0's flow).
* The hold margin is 12 ps, from the measured gap between the flow's hold at
  global route and sign-off's (`make hold-gap`, *Munia-ME design plan*, Hold
  repair).
* Each AXI read-channel input gets the least hold delay that meets 35 ps, in
  place of one `HB4xp67`. The worst read-data input has +38.7 ps of setup
  at SS and +31.1 ps of hold at FF on the closed block (release 1.0: +5.8
  and +5.3), and +22.2 and +37.6 ps on the recovered block.
* The timing ECO applies the flow's dont-use list before its slew repair.
  Without it, the repair took `HB1xp67` delay cells as buffers, which failed
  sign-off's electrical check in r14 and r15.

Against release 1.0 the closed block has 1,137 hold cells (4,661), 59,874
placed cells (63,395), 9,140.3 um2 of cell area (9,502.6) and 63.90 mW at
TT on the workload (64.04); the recovered block 62.79 mW (62.93). The read
buffer region of r13-b was taken to GDS in r14 and dropped, since it cost
0.33 mW (runs r13 and r14).

Open:

* Leakage did not fall: 1.067 mW closed and 0.921 mW recovered at TT,
  against 1.067 and 0.920 in release 1.0. The SRAMs' 0.90 mW is most of it
  and is untouched by a Vt swap. The recovery spends the closed block's
  setup slack down to its 10 ps floor, and left 0.9% SLVT against 0.7%.
* The clock skew at SS rose from 64.7 to 70.6 ps, against an 80 ps limit.
* The timing ECO still times the nets that it adds on wire load models
  (EST-0027), so a new net's wire is not counted when the buffer is chosen.
  Estimating the nets on placement first stopped `repair_design` with
  EST-0104. The ECO's 11 buffers passed sign-off in r16.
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
floorplan check and `signoff run --early` on the placed database. From a clean
checkout, with an empty home folder, it took 12.0 minutes on this machine at
commit 0ca1ce0, beside a flow run at 8 threads.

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
| `eco/` | the Vt recovery ECO |
| `signoff/` | sign-off configurations and the locked limits |
| `tests/` | own checks beside sign-off, and the faults they are seen to fail on |
| `doc/` | specification, interface, plan, integration notes |
| `runs/` | run table and run records |
