First placement
===============

The floorplan and placement stages were run on the synthesized netlist of
commit ``c2a91f8`` (104,844 cells, 31,480 registers) with::

   make floorplan place check_floorplan place_image

The run takes about two minutes on six threads. The picture beside this
record (``place_first.png``) shows the placed cells in grey and the macros
hatched, without wires.

.. image:: place_first.png
   :width: 420

Floorplan
---------

The die is 300 x 300 um. The 250 x 300 um outline of the plan would have run
at 66% with this netlist, and 250 x 350 um breaks the aspect limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 300 x 300 um, aspect 1.0
   * - Core
     - 295.68 x 295.68 um, 87,409 um2
   * - Utilization at the floorplan (cells, scan flops, taps, macros)
     - 56.2%
   * - Channel between facing SRAMs
     - 32.44 um
   * - Keep-out
     - 187.5 to 212.5 um in x and y, 18.7 um above the macro row
   * - Bumps
     - 36, with 54 VDD and 54 VSS source points on the M9 straps
   * - Scan
     - 31,472 scan flops in 16 chains of 1,967

Placed results
--------------

Timing is at the SS corner with ideal clocks, the macros' typical Liberty and
the derates of the mode's constraints, on wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
   * - func
     - -50.4
     - -1,424
   * - mbist
     - -50.4
     - -1,424
   * - capture
     - +1,488
     - 0
   * - shift
     - +1,488
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, without taps and macros
     - 114,390
   * - Cell area
     - 19,678 um2
   * - Utilization after placement
     - 57.0%
   * - Cell threshold mix (LVT, RVT, SLVT)
     - 25%, 61%, 14%
   * - Global route overflow (trial, stock layer adjustment of 0.25)
     - 40 gcell edges, tightest 105% at (114, 283) um
   * - Largest distance of a cell from a tap
     - 12.5 um

The floorplan check passes on both the floorplan and the placed layout. It
was also run once on a copy of the placed layout with a buffer moved into the
keep-out, ``axi_arvalid`` moved to the south edge, one SRAM turned to ``MX``
and ``scan_out[3]`` disconnected. It exited with 1 and printed::

   check_floorplan: FAIL 1 cells inside the keep-out, first _5156_
   check_floorplan: FAIL port axi_arvalid on the south edge, expected north
   check_floorplan: FAIL g_bank\[5\].u_bank.u_record.u_macro in orientation MX
   check_floorplan: FAIL g_bank\[5\].u_bank.u_record.u_macro at y -164.44 um, off the core's south edge
   check_floorplan: chain 3 stops after 1907 flops
   check_floorplan: FAIL 15 scan chains traced from scan_in to scan_out, expected 16
   check_floorplan: 5 failures

Causes and fixes
----------------

The first flow placed once without timing, stitched the chains on that
placement and then placed again for timing, with ``repair_design`` only. The
chain nets, drawn on the first placement, pulled flops away from their logic.
One output register of the crossbar stood at x = 22 um while its data came
from x = 150 um and its load sat at x = 110 um. The chains are now stitched on
the timing-driven placement, which is not redone.

Long nets between units were buffered for slew only. A bank's frontier mask
register drove 22 fF across 110 um from an ``SDFHx1`` (215 ps), because the
scan flops were barred from resizing as they are in synthesis. The flow now
runs ``repair_timing -setup`` after ``repair_design`` and leaves ``SDFH``
cells free to be resized.

Regions that held each bank's logic, the crossbar output registers and the
ring node in their channels were tried and dropped. Repair buffers join no
group, so legalization pushed them out of the channels, by up to 200 um, and
the bank mask, ``ecc_flip`` and ``mbist_active`` broadcasts lost up to 600 ps.
Adding the new buffers to the regions before legalization made this worse,
because the channel mouths then overfilled and cells were moved down the
channel.

The table gives the same netlist through each version of the flow.

.. list-table::
   :header-rows: 1

   * - Flow
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - First flow
     - -193.2
     - -8,911
     - 370
   * - Regions, chains stitched late, ``repair_timing``
     - -279.0
     - -3,515
     - 45
   * - As above, repair buffers joined to the regions
     - -607.8
     - -45,070
     - 338
   * - As above, with a 30 um channel mouth
     - -396.6
     - -24,503
     - 409
   * - No regions, chains stitched late, ``repair_timing`` (committed)
     - -50.4
     - -1,424
     - 145
   * - Committed flow, placement seed 2
     - -15.2
     - -35
     - 4
   * - Committed flow, placement seed 3
     - +10.7
     - 0
     - 0

The spread over seeds is about 60 ps, because the remaining misses are near
paths of 10 to 20 gates that repair can or cannot close. The seed stays at 1.

Worst paths
-----------

Every failing path is bound by logic. Wire and buffers take under 120 ps on
each of them, so the fixes belong in the RTL.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Gates
     - Cause
   * - -50.4
     - ``g_bank[4].u_bank.stage4_depth``
     - ``u_record.u_macro/wd_in``
     - 11
     - SEC-DED check bits, ECC injection and the test mux ahead of the SRAM
       input (515 ps of logic)
   * - -37.3
     - ``u_xbar.g_input[2].u_input.late_count``
     - ``g_output[4].u_output.u_reserve_arbiter.priority_mask``
     - 17
     - slot reservation and arbiter in one cycle
   * - -36.6
     - ``u_xbar.g_output[7].u_output.reserved``
     - ``u_xbar.g_input[5].u_input.in_ready``
     - 17
     - reservation back to the input ready
   * - -32.1
     - ``g_bank[5].u_bank.stage4_parent``
     - ``u_record.u_macro/wd_in``
     - 10
     - as the first row
   * - -15.2
     - ``g_walker[6].u_walker.offset_high``
     - ``g_walker[6].u_walker.list_empty``
     - 16
     - offset compare
   * - -12.4
     - ``g_walker[1].u_walker.read_pointer``
     - ``g_walker[1].u_walker.slots_held``
     - 16
     - beat slot count
   * - -11.5
     - ``g_bank[6].u_bank.stage3_hit``
     - ``g_bank[6].u_bank.scan_refund``
     - 10
     - scan credit refund

The eight record macros account for the worst misses. A register between the
encoder and the SRAM input, or the encoding moved one stage earlier, leaves
the SRAM with a register next to its pins, as the plan intends.

Not checked
-----------

Hold, the clock tree, routing, parasitic extraction and the IR drop were not
run, and the timing above has ideal clocks. The bump sources were generated
but not yet read by sign-off. ``signoff run --early`` was not run on this
layout. The hold buffer strips along the SRAM pin edges have not been filled
by a hold repair, so their size is untested. With regions gone, the bank
logic sits mainly near the regfiles and the channel mouths, and the lower
channels are nearly empty.
