Release 1.0: the release runs of both levels
=============================================

The release runs used a clean checkout of commit 2a2aa12, whose
``runs/signoff.csv`` holds the figures of the whole sign-off run in ``make
signoff`` at 0a726df (lane R6, top T9). The build folder of that run was
linked in, and ``STAGE_CHECK=1 make -k handoff`` found all 35 stages up to
date by the content of their inputs, so nothing was rebuilt. Both levels ran
side by side, each with its own output folder::

   signoff run signoff/ple_lane.toml --release -j 4 --out build/signoff_release/ple_lane
   signoff run signoff/ple_top.toml --release -j 11 --out build/signoff_release/ple_top

Results
-------

Both reports carry ``"release": true`` and nothing not run::

   SIGNOFF PASS ple_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ple_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ple_lane``
     - ``ple_top``
   * - setup slack (ns)
     - 0.031659
     - 0.010168
   * - hold slack (ns)
     - 0.003002
     - 0.001182
   * - power (mW, an estimate at the top)
     - 3.0094
     - 226.75
   * - signal wire (um)
     - 2.0324e+05
     - 7.6515e+05
   * - die area (um2)
     - 8429.3
     - 1.646e+05
   * - record check
     - 18 of 18 figures equal to the record
     - 18 of 18 figures equal to the record
   * - run time
     - 3,346 s
     - 12,793 s

The top's ``levels`` check read the lane's whole run of ``make signoff``
(``build/signoff/ple_lane/report.json``, PASS), not the lane's release
run. The drc check ran on 36 windows or a fifth of the die's, whichever is
more, as every run does on this kit (36 of 90 in the lane, 332 of 1,660 at
the top), and no other draw of windows was run. The top's routing check again found no rule
violation once the tile-edge markers were left out.

Not run
-------

The project's own scripts did not run again for the release; their
results are those of ``make signoff`` at 0a726df. ``make handoff`` was
not rerun, since its stages were up to date.
