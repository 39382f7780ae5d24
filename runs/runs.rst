Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) in ``func`` mode with 5% OCV, from the flow's own report on
estimated parasitics and ideal clocks unless the record says otherwise. Hold is
at FF. Cell area counts the standard cells alone up to r02 and the
standard cells with the seven SRAMs (6,086 um2) from r03 on. Rows that reach
GDS give the sign-off run's figures on extracted parasitics: setup at SS in
``func`` mode, and hold as the worst of both modes at all corners. DRC is the
router's count of violations. The records beside this table give the cause and
the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 18 20 9 9 12 10 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - 2715f77
     - synthesis, 16 columns
     -
     -
     -
     -
     -
     - 17,447
   * - r01
     - 2715f77
     - synthesis, 8 columns
     -
     -
     -
     -
     -
     - 14,788
   * - r02a
     - 2715f77
     - power grid, 16 columns (PSM-0069)
     -
     -
     -
     -
     -
     -
   * - r02b
     - a138ec6
     - placement, check failed (keep-out)
     - +90
     - 0
     - -14.2
     - 0
     -
     - 8,671
   * - r02c
     - 8f70ffb
     - placement, checks pass
     - +94
     - 0
     - -14.0
     - 0
     -
     - 8,671

   * - r03
     - 1abface
     - clock tree; misses 350 ps and 80 ps
     - -18
     - -18
     - +12
     -
     -
     - 15,360
   * - r03
     - 1abface
     - global route, lockup path bounded
     - +6
     - 0
     - +5
     - 0
     -
     - 16,014

   * - r04
     - e630098
     - clock tree, gates cloned; 332.4 ps, 80.4 ps
     -
     -
     -
     -
     -
     -
   * - r04
     - e630098
     - global route; 318.6 ps, 70.9 ps
     - +11
     - 0
     - +15
     - 0
     -
     - 15,886
   * - r04b
     - e630098
     - clock tree with cfg_clk tree; 332.4 ps, 75.0 ps
     -
     -
     -
     -
     -
     -
   * - r04b
     - e630098
     - global route; 307.3 ps, 59.6 ps
     - +12
     - 0
     - +15
     - 0
     -
     - 15,874
   * - r05
     - cc50a4f
     - placement
     - +102
     - 0
     - -9.9
     - 0
     -
     - 14,903
   * - r05
     - cc50a4f
     - clock tree; 343.1 ps, 77.0 ps
     - +12
     - 0
     - +15
     -
     -
     - 15,222
   * - r05
     - cc50a4f
     - global route; 314.5 ps, 62.5 ps
     - +9
     - 0
     - +15
     - 0
     -
     - 15,838
   * - r06
     - 4ab4520
     - GDS; sign-off fails slack (shift hold), clocks, routing, ir
     - +8
     - 0
     - -128
     - 0
     - 1
     - 15,838
   * - r07
     - 215cae1
     - detailed route; stopped in a rebuild
     - +11
     - 0
     -
     - 0
     - 1
     - 15,886
   * - r08
     - 4147766
     - GDS; sign-off fails electrical (slew)
     - +48
     - 0
     - +3.5
     - 0
     - 0
     - 15,862
   * - r08 ECO
     - 296123a
     - ECO stage; SIGNOFF PASS
     - +49
     - 0
     - +1.3
     - 0
     - 0
     - 15,920
   * - r10-pre
     - 2082493
     - global route (r08 flow on the fixed outline)
     - +29.5
     - 0
     - +14.7
     - 0
     -
     - 15,862
   * - r10-a
     - aa4d6a2
     - global route (delay cells, early SRAM clock)
     - +23.3
     - 0
     - +14.6
     - 0
     -
     - 15,753
   * - r10-b
     - aa4d6a2 and banks R0
     - global route; banks left MX
     - +1.0
     - 0
     - +15.0
     - 0
     -
     - 15,894
   * - r11
     - aa4d6a2
     - GDS; sign-off fails record alone
     - +11
     - 0
     - +1.8
     - 0
     - 0
     - 15,753
   * - r11 ECO
     - aa4d6a2
     - ECO stage; every limit met, record of r08 not renewed
     - +6
     - 0
     - +5.3
     - 0
     - 0
     - 15,755
   * - r12 ECO
     - 6ffec0a
     - clean ``make signoff``; SIGNOFF PASS, release 1.0 closed block
     - +6
     - 0
     - +5.3
     - 0
     - 0
     - 15,755
   * - r12 recovery
     - 6ffec0a
     - Vt recovery ECO; SIGNOFF PASS, release 1.0
     - +6
     - 0
     - +9.8
     - 0
     - 0
     - 15,755
   * - r13-a
     - 2a9d58d and the scan restitch
     - global route on r12's placement, chains on the tree's leaves
     - +20.9
     - 0
     - +15.0
     - 0
     -
     - 15,438
   * - r13-b
     - e69d217
     - global route; scan order, read buffer region, 12 ps margin
     - +0.4
     - 0
     - +12.1
     - 0
     -
     - 15,461
   * - r13-c
     - e69d217, 15 ps margin
     - global route; 529 hold cells more than r13-b
     - +0.8
     - 0
     - +15.0
     - 0
     -
     - 15,516
   * - r14 ECO
     - b49b015
     - r13-b to GDS; SIGNOFF FAIL on electrical alone, 0.33 mW over r12
     - +14
     - 0
     - +7.5
     - 0
     - 0
     - 15,461
   * - r15 ECO
     - 92e3ab6
     - release 1.0's placement with r13's hold repair; SIGNOFF FAIL on
       electrical alone (the ECO's delay-cell buffer)
     - +36
     - 0
     - +5.3
     - 0
     - 0
     - 15,393
   * - r15-b ECO
     - 0799f4f
     - r15's routed block with the corrected ECO; electrical and slack
       passed, nothing else run
     - +37
     - 0
     - +5.4
     - 0
     - 0
     - 15,393
   * - r16 ECO
     - 0799f4f
     - release 1.1: r15-b's flow from a clean checkout; SIGNOFF PASS on
       both databases with ``--record`` and ``--release``
     - +37
     - 0
     - +5.4
     - 0
     - 0
     - 15,393
   * - r17-a
     - 45a41a2 less its clock gate change
     - global route: fixed pins, spares and revision ties
     - +9.1
     - 0
     - +12.0
     - 0
     -
     - 15,322
   * - r17-b
     - 45a41a2
     - global route: clock gates delayed to the 99th percentile
     - +5.8
     - 0
     - +12.0
     - 0
     -
     - 15,291
   * - r17 ECO
     - 47f3753, ae9c752
     - release 1.2: pins, spares and revision ties from a clean checkout;
       the timing ECO started again after DRT-1231; SIGNOFF PASS on both
       databases with ``--release``
     - +31
     - 0
     - +7.4
     - 0
     - 0
     - 15,292
   * - r18 global route
     - c1cb8b3
     - global route: column load in pieces
     - +6.8
     - 0
     - +12.1
     - 0
     -
     - 15,240
   * - r18 ECO
     - c1cb8b3, 3388f2e
     - release 1.3: the column load in pieces, from a clean checkout in one
       ``make signoff``; SIGNOFF PASS on both databases with ``--release``
     - +35
     - 0
     - +1.9
     - 0
     - 0
     - 15,240

Records:

* `r01_first_synthesis.rst`: the first cell count and the choice of 8 columns.
* `r02_placement.rst`: the trial netlist through placement.
* `r03_clock_tree_trial.rst`: the first clock tree and global route.
* `r04_clock_tree.rst`: clock gates cloned by location, and the sign-off probe
  that sent the design back to synthesis.
* `r05_first_full_pass.rst`: the first run from synthesis through global
  route on the frozen RTL.
* `r06_first_signoff.rst`: the same flow to GDS, and the first whole sign-off
  run.
* `r07_clock_alignment.rst`: the aligned ``cfg_clk`` tree and shift-mode hold
  in the flow.
* `r08_first_pass_closed.rst`: the denser grid and spaced SRAMs to GDS, and
  the ECO stage that closed the first pass.
* `r09_own_checks_seen_failing.rst`: the four-state simulation, the Vt mix
  check and the scan chain check, each on a bad input.
* `r10_hold_and_orientation_trials.rst`: the hold-buffer breakdown, the delay
  cells and early SRAM clock, and the banks at R0, judged at global route.
* `r11_closure.rst`: the r10-a flow to GDS with its ECO stage, and its worst
  paths.
* `r12_release.rst`: release 1.0, the clean rebuild with both ECOs, the
  recovery's before-and-after figures and the hand-off views.
* `r13_hold_recovery_grt.rst`: the scan chains on the clock tree's leaves,
  the hold margins from the measured gap and the read buffer at the north
  edge, judged at global route.
* `r14_read_buffer_region.rst`: r13-b to GDS, the electrical miss of its
  timing ECO, and the power that the read buffer region cost.
* `r15_hold_repair_closed.rst`: r13's hold repair on release 1.0's
  placement to GDS, and the delay cells that the timing ECO took as buffers.
* `r16_release.rst`: release 1.1, the clean rebuild with the corrected ECO,
  and its figures against release 1.0.
* `r17_release.rst`: release 1.2, fixed pins, spare cells and revision
  ties, the clock gate delay, the timing ECO's restart, and the rehearsal
  of the metal-only stage.
* `r18_release.rst`: release 1.3, the column load in pieces that mends the
  16-column throughput on tall tiles, and the full-range workload.
