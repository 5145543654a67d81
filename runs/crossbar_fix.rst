Crossbar lock-out fix
=====================

The review of the crossbar's reservation step found that a source fed one
visit a cycle could hold an output, or its own input, reserved in every
cycle, so that a single visit of another list waited for as long as that
traffic lasted (Design review of bfs_tile, X10 and X11). In a unit
simulation of the crossbar RTL of ``b2c490f`` both visits were still waiting
after 2,000 cycles, with the output reserved in 1,989 of them. The fix of
``77310c2`` holds off a reservation while a request waits behind one. This
record gives what the fix cost and how it closed.

Function
--------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``b2c490f``
     - RTL of ``77310c2``
   * - ``make xbar-fairness``, longest wait of a ready visit
     - 982 cycles (fails, bound 135)
     - 16 cycles (passes); 15 to 17 over seeds 1 to 6
   * - ``test=workload``, visits per cycle per walker
     - 0.9729
     - 0.9383 (goal 0.75)
   * - ``make xbar-latency``
     - 45 paths at four cycles
     - 45 paths at four cycles

All twelve testbench runs pass on the fixed RTL, and the new assertion in
``xbar_output`` fails in ``test=workload`` and ``test=heavy`` when output 5's
arbiter is kept from advancing, as the surviving mutant 103 does.

Layout
------

The layout flow was run from synthesis to the final database on the fixed
netlist with the flow scripts of ``a1588ab``. The first attempt stopped in
the clock tree step (ODB-1200): the two clock pins of one queue register
file chose different nearest leaves of the tree, and the buffer that takes
them together found them on different nets. ``a1588ab`` lets a macro's
other clock pins follow its first, which leaves the frozen netlist's result
unchanged. The figures are the router's own, worst of the four modes, in ps, from the build folders of the two runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Frozen netlist (``9cfe713``), setup SS / hold FF
     - Fixed netlist, setup SS / hold FF
   * - Placement
     - -17.9 / (not timed)
     - -1.3 / (not timed)
   * - Clock tree, after repair
     - +1.9 / +5.3
     - +0.2 / +5.4
   * - Detailed route
     - +1.0 / -3.7 (31 endpoints)
     - +2.0 / -6.3 (6 endpoints)
   * - ECO (hold repair)
     - +0.2 / +5.1
     - +3.8 / +5.2 (241 cells added)

The ECO stage ended with no router violation. Synthesis gives 66,106 cells
against 65,945 before. The assertions do not change the netlist: synthesis
of the RTL with and without them wrote the same file.
