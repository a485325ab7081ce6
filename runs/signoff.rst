=========================
Sign-off of run full-4
=========================

``signoff run signoff/lavalier_hcl.toml --record`` on the final database and
GDS of run full-4 (RTL of commit d52c141, flow of commit fbb62af), in all
three modes and at the three corners. The checks below had finished when
this record was written; the lines are the command's own.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  bench        17 of 17 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 97 s
    FAIL  structure    4 of 6 items passed, 141 s
            fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_7_1, scan_lockup_7_2
            fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": pwdata[10], pwdata[11], pwdata[12], pwdata[13], pwdata[14] and 19 more
    PASS  equiv        6 of 6 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 534 s
    PASS  gatesim      22 of 22 items passed, 735 s
    PASS  grid         7 of 7 items passed, 896 s
    PASS  placement    4 of 4 items passed, 948 s
    PASS  power        6 of 6 items passed, 1175 s

The two structure items lacked entries in the configuration: the lockup
latches of the scan chains and the upper write-data bits, which no register
holds. Both are now listed under ``[[allow]]`` with their reasons, and the
next run will show whether that settles them.

The project's own checks ran beside it, on the same database, netlist and
parasitics (``build/signoff/own``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_chains.sh``
     - PASS: 8 chains of 2,070 and 2,071 flip-flops, 2 lockup latches
   * - ``scripts/scan_shift_sim.sh``
     - PASS: 0 mismatches and no X on every chain
   * - ``scripts/pulse_test.sh``
     - PASS at ss_100C_1v60 and ff_n40C_1v95 (``runs/pulse_test.txt``)
   * - ``scripts/utilization.sh``
     - 51.05% (cells 1,295,126 um2, taps 67,407 um2, macros 1,619,526 um2)
   * - ``scripts/clock_tree.sh``
     - FAIL: clk_core insertion 4.568 ns and skew 1.020 ns, clk_link
       3.126 ns and 0.588 ns, 7 clock-tree pins over 0.75 ns of slew, all at
       ss_100C_1v60; tt and ff pass
