Macro power counted once
========================

The second whole sign-off run counted the memory macros twice. The limits add
the specification's 2.5, 1.0 and 0.8 mW to every macro instance, and the
memory views that sign-off read had been scaled to the same figures, so the
macro group came to 69.2 mW against the 34.4 mW that the specification sets
for the 24 macros. From commit ``842d84d`` the views carry no internal power
and no leakage of their own (``make macro-views``), and their timing tables
are the kit's.

The power and ir checks were run again on the same routed layout as the
second whole run (flow at ``9cfe713``), with the configuration of
``6b218bf``::

   signoff run signoff/bfs_tile.toml --only power,ir --record --out build/signoff-power -j 4

It ended ``SIGNOFF PARTIAL``, with power and ir passing, in 30 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second whole run
     - Macro power counted once
   * - Power at the workload, TT
     - 112.6 mW
     - 78.2 mW
   * - Macro group
     - 69.2 mW
     - 34.7 mW (34.4 mW from the limits, 0.3 mW switching at the macro pins)
   * - Internal power
     - 62.6 mW
     - 29.0 mW
   * - Leakage
     - 0.99 mW
     - 0.15 mW
   * - Static drop, VDD
     - 1.34%
     - 1.07% (7.49 mV, at a macro clock buffer at 150.3, 133.1 um)
   * - Static drop, VSS
     - 1.33%
     - 1.03% (7.24 mV, at 99.5, 108.0 um)

The cells' share (clock 11.2 mW, registers 23.5 mW, logic 8.8 mW) is the same
in both runs. The macro figures are the specification's estimates at full
activity, not characterized power, so the total and the drop remain
estimates.
