First placement
===============

The floorplan and placement stages were run on the four-walker netlist that
synthesis gives at commit ``d2a6356`` (67,948 cells, 20,440 registers) with::

   make floorplan place check_floorplan place_image

The run takes about a minute on six threads. The picture beside this record
(``place_first.png``) shows the placed cells in grey and the macros hatched,
without wires.

.. image:: place_first.png
   :width: 420

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 250 x 300 um, aspect 1.2
   * - Core
     - 247.84 x 297.23 um, 73,665 um2
   * - Utilization at the floorplan (cells, scan flops, taps, macros)
     - 57.5%
   * - Channel between facing SRAMs
     - 20.48 um
   * - Keep-out
     - 154.17 to 179.17 um in x, 187.5 to 212.5 um in y, 18.7 um above the
       macro row
   * - Bumps
     - 30, with 48 VDD and 45 VSS source points on the M9 straps
   * - Scan
     - 20,432 scan flops in 16 chains of 1,277, every chain inverting

The eight-walker netlist that came first needed a 300 x 300 um die. At four
walkers that die ran at 48.5% and failed the floorplan check, so the die
went back to the planned 250 x 300 um. The core margins are 2.16 um on the
south side, which keeps the macros on the row and M4 track grid, and 1.08 or
0.54 um elsewhere, which holds the utilization inside 56 +/- 2%.

Placed results
--------------

Timing is at the SS corner with ideal clocks, the macros' typical Liberty and
the derates of each mode's constraints, on wires estimated from the
placement.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
   * - func
     - +11.2
     - 0
   * - mbist
     - +11.2
     - 0
   * - capture
     - +1,275
     - 0
   * - shift
     - +1,275
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, without taps and macros
     - 74,518
   * - Cell area
     - 12,729 um2
   * - Utilization after placement
     - 58.2%
   * - Cell threshold mix (LVT, RVT, SLVT)
     - 21%, 69%, 10%
   * - ``scan_en`` buffer tree
     - 1,073 leaf nets, at most 45 loads each
   * - Soft strips for hold buffers along the SRAM and regfile pin edges
     - 2,818 um2, 5% filled by placement
   * - Largest distance of a cell from a tap
     - 12.5 um
   * - Global route in a trial session (stock layer adjustment of 0.25)
     - 5 gcell edges over, tightest 97% at (85, 288) um under the AXI pins,
       17% of the tracks used, WNS -9.3 ps (one endpoint) on routed
       estimates
   * - Placement seeds 2 and 3
     - WNS +8.2 and +11.1 ps, no failing endpoint

The floorplan check passes on both layouts. ``signoff run --early`` on the
placed DEF passes lock, placement (taps), exceptions, constrained and sdc.

The check was also run once on a copy of an earlier placed layout with a
buffer moved into the keep-out, ``axi_arvalid`` moved to the south edge, one
SRAM turned to ``MX`` and ``scan_out[3]`` disconnected. It exited with 1 and
printed::

   check_floorplan: FAIL 1 cells inside the keep-out, first _5156_
   check_floorplan: FAIL port axi_arvalid on the south edge, expected north
   check_floorplan: FAIL g_bank\[5\].u_bank.u_record.u_macro in orientation MX
   check_floorplan: FAIL g_bank\[5\].u_bank.u_record.u_macro at y -164.44 um, off the core's south edge
   check_floorplan: chain 3 stops after 1907 flops
   check_floorplan: FAIL 15 scan chains traced from scan_in to scan_out, expected 16
   check_floorplan: 5 failures

It failed on its own once more on the 300 x 300 um die with four walkers::

   check_floorplan: FAIL utilization 48.5% (42386 um2 of cells and macros, 29786 um2 of macros, core 87409 um2), outside 56 +/- 2%

Causes and fixes
----------------

Most of the work was done on the eight-walker netlist of commit ``c2a91f8``
(104,844 cells), which the first flow placed at -193 ps.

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

The strips kept for hold buffers along the SRAM pin edges were first partial
blockages at 50%. The legalizer treated them as blocked: of 20 buffers put
into a strip, all 20 were pushed out. As soft blockages they keep global
placement out, and all 20 stayed. The regfile pin edges got the same strips
last, which moved the placed slack from +9.7 to +11.2 ps.

The early sign-off run failed ``constrained`` with ``core_clk to ring_clk:
no bound on the paths to u_ring_node.request_address[4]$_DFFE_PP_/SI``,
while the 80 flops of the ring clock were spread through one chain with 26
links into and out of the ring domain. With those flops opening a chain it
failed on ``u_ring_node.ring_out_data[7]$_DFF_P_/SI``, the chain's first flop,
whose scan input comes from a port timed on the core clock and cut by a
false path. The ring flops now sit together in the middle of one chain,
entered and left between flops, and the run passes.

The table gives the eight-walker netlist through each version of the flow.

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
   * - No regions, chains stitched late, ``repair_timing``
     - -50.4
     - -1,424
     - 145
   * - As above, soft strips, ring flops inside one chain
     - -29.2
     - -29
     - 1

The remaining eight-walker miss was logic: 20 gates from the crossbar's
reservation state to an input's ``read_select``.

Paths to watch
--------------

No path fails at four walkers. These are the closest, and each is bound by
its logic (10 to 20 gates), so a change of RTL can push them over:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
   * - +11.2
     - ``g_bank[5].u_bank.stage4_state_write``
   * - +17.6
     - ``u_xbar.g_input[1].u_input.read_select``
   * - +17.7
     - ``u_xbar.g_input[3].u_input.read_select``
   * - +18.7
     - ``g_bank[3].u_bank.stage4_state_write``
   * - +19.9
     - ``g_bank[7].u_bank.stage4_state_write``

At eight walkers the SRAM write path failed too: the SEC-DED check bits, the
ECC injection and the test mux lay between ``stage4_depth`` and ``wd_in``
(11 gates, 515 ps). A register next to the SRAM pins would take it out of
reach.

Not checked
-----------

Routing and parasitic extraction were not run, and the timing above has
ideal clocks. The clock tree and hold repair were only tried once, in a
trial session at the FF corner with stock settings. That trial added 1,500
clock cells and 11,626 hold buffers, and hold went from -368 ps to +4.0 ps
at 60.1% utilization with no cell displaced. Only 825 of those buffers went
into the macro row, so most of the hold repair is between registers, which
is for the clock tree stage to explain. Setup was not timed after that
trial. Every later stage that adds cells must legalize with the soft strips
in place.

The static drop was only estimated in a trial session, from the bump source
points, with an activity of 0.2 and the macros' Liberty power, which gives
the regfiles about ten times the statement's figures. The average drop on
VDD was 1.0%. The worst pins sat in the row of the core clock root, which
drives the whole clock net before the tree is built, and next came the
queue regfiles at 6.2% (38.7 mV), which scales to about 0.6% at the
statement's 0.8 mW. Sign-off has not yet read the bump sources.
