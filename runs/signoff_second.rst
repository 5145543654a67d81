Sign-off with the specification's macro power
=============================================

The whole sign-off was run a second time, on the routed layout that the flow
rebuilt from a clean build folder at ``9cfe713`` (the layout scripts are those
of ``b986e13``; the RTL is frozen at ``b2c490f``), with the configuration of
``6f4d985``::

   signoff run signoff/bfs_tile.toml --record -j 4

The run started at 13:48 and took 2 hours 40 minutes on four jobs, beside a
CI run in a fresh clone for its first hour. Its last line is::

   SIGNOFF PASS bfs_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record The picture beside this record
(``signoff_second.png``) is that layout.

.. image:: signoff_second.png
   :width: 420

What changed
------------

The first run failed the static drop at 5.14% on VDD and 5.30% on VSS. Its
``power/instances.tsv`` showed why: the kit's memory views charge 1.345 pJ
for each edge of a clock pin, so each register file drew 8.2 mW and each SRAM
4.2 mW, 165 mW for the 24 macros. The specification takes them at 2.5, 1.0
and 0.8 mW at full activity, 34.4 mW in all (Plan of bfs_tile, section Power
grid). ``make macro-power`` now writes copies of the three views for
sign-off, with every power table and the leakage scaled so that a clock edge
every cycle at 1.5 GHz gives the specification's figure, and the
configuration reads them at every corner. Their timing tables are the kit's,
so every timing figure is as before. The grid was not changed.

A run of the ir check alone on the same layout (``--only ir``, before the
pending rows were removed) read the same drop as this run.

Correction, from the run record "Macro power counted once": the scaled views
carried the specification's macro power, and the limits add the same figures
to every macro instance through ``power.macro_mw``, so this run counted the
macros twice (69.2 mW for the macro group against 34.4 mW). Its power of
112.6 mW and its drop of 1.34% and 1.33% are therefore high. With views that
carry no power of their own, the same layout reads 78.2 mW and 1.07% on VDD
and 1.03% on VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or note
   * - lock, rebuilt, design, size, structure
     - pass
     - 65,822 of the 160,000 cells allowed; 20,584 registers
   * - bench, coverage, goals
     - pass
     - visit rate 0.9729 (goal 0.75); 99.86% of lines, 99.67% of branches
   * - mutants
     - pass
     - 28 of 30 (93.3%, bar 85%) and 18 of 20 control mutants (90%, bar 70%)
   * - gatesim
     - pass
     - 24 of 24, on the synthesized and the routed netlist
   * - equiv, rtl
     - pass
     - routed netlist equal to the synthesized one; 305 of 64,315 RTL compare
       points rest on 20,000 random cycles, not on a proof
   * - crossings
     - pass
     - 14 of 14
   * - placement, macros, grid, routing, lvs
     - pass
     - 0 router violations; no LVS deck for ASAP7: metal traced to the cells'
       pins, 0 opens and 0 shorts
   * - drc
     - pass
     - 0 violations; the deck ran on 150 of the die's 750 windows, and 177,778
       markers in 16 rules that stock blocks break too are not judged
   * - sdc, constrained, exceptions
     - pass
     - 32 exceptions on 288 endpoints, 171,839 endpoints timed
   * - corners, parasitics, slack, electrical
     - pass
     - 72 slack items in four modes at SS, TT and FF
   * - clocks
     - pass
     - skew 38 ps, port-register skew at most 7.9 ps on ``core_clk`` against
       33.3 ps, clock slew 27.5 ps against 60 ps
   * - power
     - pass
     - 112.6 mW at TT over the busy window (estimate)
   * - ir
     - pass
     - 1.34% on VDD, 1.33% on VSS, against 2.4%
   * - frozen, antenna, levels, faults
     - not applicable
     - nothing frozen; the kit has no antenna rules; one level; no project
       faults listed
   * - record
     - not applicable
     - this run wrote ``runs/signoff.csv``

Worst slack by mode, in ps, the same as in the first run:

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
     - +3.3
     - +101.8
     - +149.3
     - +16.6
     - +9.7
     - +1.7
   * - shift, capture
     - +1,590.9
     - +1,711.9
     - +1,778.1
     - +16.6
     - +9.7
     - +1.7

The worst setup path at SS is ``axi_rdata[210]`` into the AXI reader's capture
register, and the worst hold path at FF a scan link from ``u_tile_regs`` into
a bank register's scan input.

Power and drop
--------------

Power over the workload's busy window (1,222 to 4,029 ns of ``test=workload``)
at TT is 113 mW, against 243 mW in the first run. The instance list holds
78.2 mW: 34.8 mW in the 24 macros and 43.5 mW in the cells, the cells'
figure being the same as in the first run.
Sign-off splits the 112.6 mW as 62.6 mW internal, 14.6 mW switching and
1.0 mW leakage, and by group as 69.2 mW macro, 23.5 mW sequential, 11.2 mW
clock and 8.8 mW combinational.

.. code-block:: text

   pass drop/VDD: 1.3406 % (at most 2.4), 9.38 mV at macro_clock_buffer13036 (150.336, 133.11)
   pass drop/VSS: 1.3279 % (at most 2.4), 9.29 mV at macro_clock_buffer13033 (99.522, 108)

The worst points are now cells in the bank channels, beside the register
files. At 1.25 times the workload's power the drop scales to about 1.7%,
against the specification's 3%. Power and drop rest on the specification's
macro figures and are estimates.

Not finished or not checked
---------------------------

Every check ran to its end. What the run left out, as its notes say:

- DRC ran on 150 of the die's 750 windows, drawn by sign-off; the other 600
  were not checked in this run.
- The macros are black boxes taken as their LEF pins in DRC and LVS, and
  paths that touch them are timed with their typical views at every corner.
- The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
- Four mutants survive, the same four as in the first run (12, 20, 90 and
  103); the run record "First sign-off run" gives each one's reason.
