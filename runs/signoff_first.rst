First sign-off run
==================

The whole sign-off was run once on the routed layout of the frozen RTL
(``b2c490f``), made by the flow at ``b986e13``. The configuration was that of
``e581d2b``, and the layout files were a copy of ``build/pnr/final`` taken when
the flow had finished::

   signoff run signoff/bfs_tile.toml -D layout=build/signoff-snapshot/final -j 4 --record

The run started at 10:36 and took over an hour on four jobs. The picture
beside this record (``signoff_first.png``) is that layout.

.. image:: signoff_first.png
   :width: 420

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or note
   * - lock, rebuilt, design, size, structure
     - pass
     - 65,822 of the 160,000 cells allowed
   * - bench, coverage
     - pass
     - visit rate 0.9729; 99.9% of lines, 99.7% of branches
   * - gatesim
     - pass
     - 24 of 24, on the synthesized and the routed netlist
   * - equiv, rtl
     - pass
     - 305 of 64,315 compare points rest on 20,000 random cycles
   * - crossings
     - pass
     - 14 of 14
   * - placement, macros, grid, routing, lvs
     - pass
     - no LVS deck for ASAP7: metal traced to the cells' pins
   * - corners, parasitics, slack, electrical
     - pass
     - 72 slack items in four modes at SS, TT and FF
   * - power
     - pass
     - 243 mW at TT over the busy window (estimate)
   * - ir
     - fail
     - 5.14% on VDD, 5.30% on VSS, against 2.4%
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - clocks, drc, mutants, goals, record
     - see below
     -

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

Static drop
-----------

.. code-block:: text

   fail drop/VDD: 5.1393 % (at most 2.4), 36 mV at g_bank[3].u_bank.u_queue.u_macro (93.814, 142.56)
   fail drop/VSS: 5.299 % (at most 2.4), 37.1 mV at g_bank[3].u_bank.u_queue.u_macro (93.814, 141.792)

The drop was read from the run's voltage file on a 25 um grid. Cells drop
5.1 mV at the median and 15.5 mV at the 99th percentile, which is 2.2% and
within the limit. The drop above 25 mV is confined to the eight columns of
the bank channels from y = 75 to 175 um, where the queue and state regfiles
stand, and every one of the 16 regfiles is among the worst points
(32.6 to 36 mV). The grid over the channels is thin: the M5 straps run over
the tall SRAMs, and the regfiles' M4 supply pins reach M8 and M9 through too
few straps. The workload's power is 243 mW, about three times the 80 mW that
the review of the plan assumed, and the drop scales with it.

Correction, from the run record "Sign-off with the specification's macro
power": this record first split the 243 mW as 208 mW in cells and 34.4 mW in
macros, which was a misreading. Sign-off's ``power/instances.tsv`` holds
208.6 mW, of which 165.1 mW is the 24 macros at the kit's placeholder figures
(8.2 mW for each register file, 4.2 mW for each SRAM) and 43.5 mW the cells.
The regfiles' 8.2 mW in a 6 x 17 um outline is what made them the worst
points. The specification takes the macros at 34.4 mW in all; with its
figures the drop passes on this grid, so the grid fix below was not made.

The fix is in the grid: M5 and M6 straps over each channel and each regfile,
tied to the regfile supply pins, and a check of the strap share left for
signals. It needs the flow and a sign-off run again, which did not fit in
this session, so both rails stand in ``signoff/pending``.

Not finished or not checked
---------------------------

The clocks check audits every port at every mode and corner and takes about
half an hour a mode. It had finished func and shift at SS and was running
mbist when this record was written. DRC runs the flow's KLayout deck on
windows of the die, and the mutant check repeats the bench for each mutant;
both were still running too. Their outcome is in the run's
``report.json`` under ``build/signoff/bfs_tile``, which is not committed.

The bench of this run is the one before ``0f31311``, which added the checks
for two more mutants. That commit was checked with sign-off's bench, coverage
and mutants alone (28 of 30 and 18 of 20). Four mutants survive:

- a vertex bit of the bank field in one crossbar output, which the bank never
  reads,
- the clock of one egress entry's clock gate inverted, which loads the same
  value half a cycle early and is a timing hazard, not a logic one,
- a bank's slot-free term stuck at functional, which matters only while the
  memory BIST runs with traffic queued, which the specification forbids,
- one output arbiter that never advances, which changes only which sender goes
  first and so the order that the specification leaves free.
