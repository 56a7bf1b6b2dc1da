Integration notes for the prs parser block
==========================================

These notes list what the chip must provide around ``prs`` and what it can rely
on. Port timing, formats and registers are in the interface document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - requirement
   * - clk_core
     - 900 MHz, from the chip's core clock tree.
   * - clk_cfg
     - clk_core divided by 2, rising edges aligned with clk_core's. The arrival
       at the clk_cfg pin may differ from clk_core's by at most 20 ps either way;
       the block's constraints add those 20 ps to the uncertainty between the
       two clocks. In scan shift the chip bypasses the divider, so clk_cfg is the
       tester clock itself (100 MHz), equal to clk_core.
   * - tck
     - Up to 50 MHz, asynchronous to both.

Both clock pins sit at the north-west corner, and the block's trees start there.

Resets
------

rst_core_n and rst_cfg_n are synchronous to their clocks and may be asserted
alone or together, for one cycle or more. Neither needs a sequence against the
other. Software should wait four clk_cfg cycles after the release of rst_core_n
before its first access; an earlier access gets SLVERR or is served, as the
interface document states. trst_n is asynchronous and resets only the TAP.
tms must be high while trst_n is released, so that the TAP stays in
Test-Logic-Reset whichever tck edge first sees the release.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - delay outside the block
   * - in_* (head input, in_ready included)
     - north
     - 500 ps of the 1,111 ps period, on clk_core
   * - out_* (header vector, out_ready included)
     - west
     - 555 ps, on clk_core
   * - cfg_* (AXI4-Lite)
     - south edge of the west leg
     - 1,000 ps of the 2,222 ps period, on clk_cfg
   * - rst_core_n, rst_cfg_n
     - beside the clock pins, beside the AXI pins
     - as set in the block's constraints

Budgets count from the mean clock arrival at the block's registers. Inputs are
driven by a BUFx2 and outputs see 10 fF at the block's edge.

Power
-----

The block is fed from the chip's bump array at 50 um pitch, VDD and VSS
alternating, first bump centre at (25, 25) um from the lower-left corner of the
block's bounding box. Bumps over the notch belong to the neighbour. The block's
grid uses M8 and M9 for its mesh, so the chip routes no signals there over the
block. The block's IR share is 2.4% of the supply at the power-virus power; the
chip's grid above the bumps takes its own share.

Test
----

The eight scan chains run from scan_in[i] to scan_out[i] on clk_core (and
clk_cfg, equal to it in shift). scan_en and test_mode must be held at 0 in
operation. Memory BIST is started and read through the TAP (interface document,
section Test access port and scan); software must rewrite the extract programs
after a run.

Hand-off files
--------------

``make views`` writes the block's views of the final routed database, and
``make signoff`` adds the sign-off reports and the activity. Paths are under
the build folder.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - flow/views/prs.gds, prs.lef
     - layout with the cells merged, and its abstract with every occupied
       layer as an obstruction
   * - flow/views/prs.v, prs.spef
     - netlist without fill cells, and its parasitics
   * - flow/views/prs.sdc
     - functional constraints as the block was closed with them
   * - flow/views/prs_SS.lib, prs_TT.lib, prs_FF.lib
     - timing models, one corner each, written from prs_model.sdc, which is
       prs.sdc without the driving cells
   * - checks/power/virus.vcd, workload.vcd
     - activity of the power virus and of the sustained workload on the final
       netlist, over the bench's steady window
   * - checks/ir_map/VDD_ir_map.png, VSS_ir_map.png
     - static IR drop at 1.25 times the virus power
   * - signoff/prs/timing/MODE/CORNER/
     - setup, hold and electrical reports of each mode (func, shift, mbist) at
       SS, TT and FF

The clock insertion delay that the timing models carry was 371 ps at SS,
278 ps at TT and 227 ps at FF for clk_core in the last whole sign-off run
(signoff_3 in the runs), with clk_cfg within 10 ps of it. Hold inside the
block kept at least 6.5 ps at FF there, for the few ps that flat timing at
the chip reads worse than the block alone. The chip's tree should meet the block's
clock pins with that in mind, so that ports between the block and its
neighbours keep their budgets.
