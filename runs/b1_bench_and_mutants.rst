B1: bench and mutants on the RTL
================================

The bench's twelve runs passed on the RTL under ``signoff run --only bench``
at commit 388552b (24 of 24 items, with ``FIGURE channel_utilization_pct
100.00``), but the first mutant check failed before it drew a mutant:

::

   ERROR mutants      0 of 1 items passed, 100 s
           error run: with no mutant on, run test=workload of ple_tb does not pass on
           the RTL as Yosys reads it: BENCH FAIL: 16 errors in run workload, first:
           t=115.740 ns: wake rule: lane 1 transfer accepted at edge 126,
           stat_lane_active low at edge 130

Diagnosis
---------

The mutant check simulates the RTL as Yosys reads it, flattened. The same
bench built from the project's own Yosys read of the RTL passed, also with random initial
values, so that read was examined: 50 memories, all of them the
``stage`` array of ``ple_sync``. The unpacked array with one reset write and
one data write per stage became a memory with four write ports, and the
netlist that the check writes from it did not keep their order. Every data
synchronizer (Gray pointers, peer reset status, the register port's request
and acknowledge) was affected.

With ``ple_sync`` rewritten as a shift of one packed vector, the workload
passed, and the next run showed a second case:

::

   ERROR [regs] t=7161.700 ns: register 0x04 (RATE_TABLE after class 2 to rate 1):
         read 000000c4, expected 000000d4 under mask ffffffff

The rate table was written through a variable part-select,
``rate_table[2*request_class_q +: 2]``, which the same path got wrong. It and
the one other variable-index write in the RTL (the queue's ``noted`` flags)
are now written by constant index in a loop over the classes and dies. The
queue's own unit test (72 runs at window sizes 4, 8 and 12) passed again
after the change.

Result
------

.. list-table::
   :header-rows: 1

   * - Commit
     - bench
     - mutants, all
     - mutants, control
   * - 388552b
     - 24 of 24
     - error, bench fails with no mutant on
     - error
   * - 5fdebbc
     - 24 of 24
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
   * - 3627dba
     - 24 of 24
     - 27 of 30
     - 17 of 20

The figures for 3627dba come from the bench's own mutant run before it was
committed. The survivors are listed in the README and get better tests.
