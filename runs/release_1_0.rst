Release 1.0 sign-off
====================

Release 1.0 was signed off on the layout of the fixed crossbar netlist
(run record Crossbar lock-out fix), rebuilt in a fresh clone whose build
folder was empty. The clone was made at ``d042574``. ``bash .ci/run`` built
and checked it there first (17 of 17 steps), then::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

ran the remaining checks of ``make checks`` and the whole sign-off with the
release bars. The flow scripts are those of ``526a023``, the sign-off
configuration that of ``526a023`` with the recorded figures of ``fee4d74``,
and the RTL that of ``d042574``. The sign-off itself took about 75
minutes. Its last line is::

   SIGNOFF PASS bfs_tile: 30 passed; not applicable: frozen, antenna, levels, faults

.. image:: release_routed.png
   :width: 420

The first release run
---------------------

The first run with the release bars, on the layout before ``526a023``,
failed one check::

   FAIL  electrical   21 of 25 items passed, 1784 s
           fail slew/func/SS: 4 pins over; worst u_mbist._179_/B 0.3293 ns (at most 0.32), u_mbist._180_/A2 0.3293 ns (at most 0.32)

The four pins are the loads of the ``mbist_en`` port buffer, in the memory
test and the level control. Every mode holds ``mbist_en`` constant, so the
flow's repair of slew and load passed that net by, as it had the scan
enable's tree before. The run was stopped, and the ECO stage of ``526a023``
lifts the case analysis of ``mbist_en`` too while it repairs. It put one
``BUFx3`` after the port buffer, 242 cells in all where the ECO before had
added 241, and the electrical check then passed all 25 items. The
layout's timing by the router was unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or note
   * - lock, rebuilt, design, size, structure
     - pass
     - 66,106 of the 160,000 cells allowed; 20,584 registers
   * - bench, coverage, goals
     - pass
     - visit rate 0.9383 (goal 0.75), die area 75,000 um2 (goal at most
       75,000); 99.86% of lines, 99.67% of branches; the twelve runs took
       27.4 s
   * - mutants
     - pass
     - 28 of 30 (93.3%, bar 85%) and 17 of 20 control mutants (85%, bar
       70%); survivors 12, 20, 90, 96 and 103 (Design review of bfs_tile,
       section Surviving mutants)
   * - gatesim, equiv, rtl
     - pass
     - 24 of 24 netlist runs; routed netlist equal to the synthesized one;
       314 of 64,315 RTL compare points rest on 20,000 random cycles, not on
       a proof
   * - crossings
     - pass
     - 14 of 14
   * - placement, macros, grid, routing, lvs
     - pass
     - 78,578 placed cells; 0 router violations; no LVS deck for ASAP7:
       metal traced to the cells' pins, 0 opens and 0 shorts
   * - drc
     - pass
     - 0 violations on 150 of the die's 750 windows; 178,412 markers in 16
       rules that stock blocks break too are not judged
   * - sdc, constrained, exceptions
     - pass
     - 32 exceptions on 288 endpoints, 171,839 endpoints timed
   * - corners, parasitics, slack, electrical
     - pass
     - 72 slack items in four modes at SS, TT and FF
   * - clocks
     - pass
     - skew 28.9 ps, port-register skew at most 20.1 ps, clock slew
       28.0 ps against 60 ps
   * - power
     - pass
     - 80.4 mW at TT over the busy window (estimate)
   * - ir
     - pass
     - 1.08% (7.59 mV) on VDD and 1.10% (7.69 mV) on VSS, against 2.4%
       (estimate)
   * - record
     - pass
     - 18 of 18 figures within 2% of ``runs/signoff.csv``
   * - frozen, antenna, levels, faults
     - not applicable
     - nothing frozen; the kit has no antenna rules; one level; no project
       faults listed

Worst slack by mode, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, mbist
     - +8.7
     - +107.2
     - +159.5
     - +17.9
     - +11.1
     - +2.4
   * - shift, capture
     - +1,546.2
     - +1,682.3
     - +1,756.4
     - +17.9
     - +11.1
     - +2.2

Power at TT over the workload's busy window (1,222 to 4,132 ns of
``test=workload``), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Power
   * - memory macros (34.4 from the specification, the rest switching at
       their pins)
     - 34.7
   * - registers
     - 23.4
   * - clock tree
     - 12.9
   * - logic
     - 9.3
   * - total (internal 30.8, switching 15.0, leakage 0.17)
     - 80.4

Not checked
-----------

- DRC ran on 150 of the die's 750 windows that sign-off drew; the other 600
  were not checked in this run.
- The memory macros have no layout, so DRC and LVS took them as their LEF
  abstracts, and their power and timing are the specification's and the
  kit's typical figures. Power and drop are estimates.
- Power comes from a simulation without cell delays, so glitch power is left
  out.
- The equivalence check compares the netlist with ``scan_en`` at 0, and the
  scan chains are checked by ``make scan-shift`` instead.
- Mode ``shift`` was not searched for crossings, since it only shifts the
  chains.
