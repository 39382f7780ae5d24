r09: own checks seen failing
============================

Three of the own checks were run on a bad input and on the good one: the
four-state simulation (``tests/xcheck/``), the Vt mix check
(``tests/checks/vt_mix.tcl``) and the scan chain check
(``tests/scan/check_chains.tcl``). The good input is the RTL and the placed
database (``3_place.odb``, with its ``scan_chains.txt``) of a flow run at commit
aa4d6a2. Each bad input is planted in a copy of the project whose build folder
holds copies of those files, by a patch or a script in ``tests/faults/``.

The two database checks were called with the lines of their Makefile targets
at two threads, from the root of the copy::

   env VT_MIX_INPUT=build/flow/results/asap7/munia_me/base/3_place.odb \
     openroad -exit -no_splash -threads 2 tests/checks/vt_mix.tcl
   env CHECK_ODB=build/flow/results/asap7/munia_me/base/3_place.odb \
     openroad -exit -no_splash -threads 2 tests/scan/check_chains.tcl

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Check
     - Bad input
     - Good input
     - Bad input result
   * - ``make xcheck``
     - ``unreset_result_spare.patch``
     - 0 unknown, exit 0
     - 39,034 unknown, exit 2
   * - Vt mix
     - ``swap_vt.tcl``, LVT to SLVT
     - SLVT 20.4%, exit 0
     - SLVT 47.3%, exit 1
   * - Vt mix after recovery
     - ``swap_vt.tcl``, RVT to LVT
     - RVT 52.7%, exit 0
     - RVT 0.0%, exit 1
   * - Scan chains
     - ``move_scan_segment.tcl``
     - 694 to 695 flops, exit 0
     - 654 to 734 flops, exit 1

Four-state simulation
---------------------

The patch drops the reset of ``spare_valid`` in the result formatter.
``res_valid`` takes ``spare_valid | result_valid`` at the first edge after the
synchronized core reset falls, so it is unknown in that cycle. ``make xcheck``
on the patched copy printed::

   xcheck: 21 cycles in reset, 0 unknown so far
   xcheck: cycle 28: res_valid is x
   xcheck: both resets released at cycle 34
   xcheck: 233 idle cycles after release, 1 unknown so far
   ...
   xcheck: cycle 1032: cmd_ready is x
   ...
   xcheck: no result within 20000 cycles of the command
   xcheck: 20557 cycles checked, 39034 unknown control outputs, 0 unknown payloads, 1 other errors
   xcheck: FAIL
   xcheck: the testbench did not pass
   xcheck: FAIL
   make: *** [Makefile:99: xcheck] Error 1

The exit status was 2 (make). On the unpatched copy it printed
``xcheck: 4139 cycles checked, 0 unknown control outputs, 0 unknown payloads,
0 other errors`` and ``xcheck: PASS``, with exit status 0.

Vt mix
------

``swap_vt.tcl`` swaps every cell of one flavor to its twin of another with
``swapMaster`` and writes the database back. From LVT to SLVT it swapped
20,930 cells (the 15,226 LVT standard cells and 5,704 fill, decap and tap
cells), and the check printed::

   vt mix: SLVT   26810 cells   47.3%
   vt mix: LVT        0 cells    0.0%
   vt mix: RVT    29915 cells   52.7%
   vt mix: 56725 standard cells
   vt mix: SLVT 47.3% (at most 25%) FAIL
   vt mix: RVT 52.7% (not held to 35% before recovery)
   vt mix: FAIL

From RVT to LVT (``SWAP_VT_FROM=R SWAP_VT_TO=L``) it swapped 29,915 cells,
and the check with ``VT_MIX_AFTER_RECOVERY=1`` printed::

   vt mix: SLVT 20.4% (at most 25%) ok
   vt mix: RVT 0.0% (at least 35% after recovery) FAIL
   vt mix: FAIL

Both exited with status 1. On the good database the check printed
``vt mix: SLVT 20.4% (at most 25%) ok`` and ``vt mix: PASS`` with exit status
0, and with ``VT_MIX_AFTER_RECOVERY=1`` also ``vt mix: RVT 52.7% (at least 35%
after recovery) ok``.

Scan chains
-----------

``move_scan_segment.tcl`` takes flops 300 to 339 of chain 3, in the order of
the stitching report, closes chain 3 around them and splices them into chain 4
ahead of its flop 300. Every scan flop stays on a chain between its own ports,
so only the balance is wrong. The check printed::

   chain  3:  654 flops
   chain  4:  734 flops
   chain check: 11106 of 11106 scan flops on 16 chains, lengths 654 to 734 (spread 10.9%)
   Error: check_chains.tcl, 93 chain check failed: spread 10.9% is over 5%

and exited with status 1. On the good database it printed ``chain check:
11106 of 11106 scan flops on 16 chains, lengths 694 to 695 (spread 0.1%)`` and
``chain check: passed``, with exit status 0.

Faults in the sign-off configuration
------------------------------------

The four bad inputs are written as ``[[fault]]`` entries that run the commands
above. On a copy of the project with the entries added to
``signoff/munia_me.toml`` and the good build folder, ``signoff run
signoff/munia_me.toml --only faults -j 2`` printed
``PASS  faults  4 of 4 items passed, 10 s``. Its clean runs printed
``xcheck: PASS``, ``vt mix: PASS`` (twice) and ``chain check: passed``. The
database entries need ``build/flow/results/asap7/munia_me/base/3_place.odb``
in the build folder, and fail their clean run without it.

Not checked
-----------

The chain check's tracing faults (an open chain, a chain that starts at the
wrong port, a flop met twice, scan flops on no chain) were not planted. The
shift simulation (``tests/scan/run_shift.sh``) and the clock tree check were
not run on a bad input here.
