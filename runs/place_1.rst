First placement of the full netlist
===================================

This run took the synthesized netlist of the current RTL (four engines,
85,864 cells including the 14 macros) through the six layout stages with
``make place``. It was the first run on the real netlist and it set the
outline, so it decided the figures that the specification carries.

Outline
-------

The floorplan stage sizes the bounding box from the netlist. The standard
cells cover 14,028 um2 and the macros 15,912 um2 (LEF footprints), so the L
must hold 29,940 / 0.53 = 56,491 um2. The L is three quarters of the square, so
S = sqrt(56,491 / 0.75) = 274.45 um, rounded to two rows (0.54 um) as
274.32 um. Utilization over the L is then 53.05%. From ``1_floorplan.rpt``::

    cell_area_um2 14028.3
    macro_area_um2 15912.1
    side_exact_um 274.448
    side_um 274.320
    utilization 0.5305

The first estimate was 10,000 um2 of cells and S near 255 um. The netlist has
about 40% more cell area than that, mostly in registers (23,260 flops outside
the TAP against the planned 19,000), so the outline grew by 19 um a side.

Results
-------

Timing is at SS with the layout constraints (functional clocks, test controls
free), 35 ps setup uncertainty and 5% OCV, on estimated parasitics before the
clock tree.

============================  ================  =============
figure                        global placement  placement
============================  ================  =============
WNS (ps)                      -179.6            +81.5
TNS (ps)                      -4,445            0
standard cells                94,290            94,558
SLVT share of cells           9.1%              12.5%
utilization over the L        57.3%             57.5%
============================  ================  =============

The netlist had 85,850 standard cells. Timing-driven global placement added
8,440 buffers. The scan stage added 794 scan_en buffers, 8 scan-out buffers
and 3 lockup latches, and dropped the 8 buffers and the tie cell that held
scan_out low. The placement stage then inserted 2,161 buffers (6 of them for
hold), removed 2,924 and resized 63,176 cells, 45,313 of them to another
threshold voltage. No slew, capacitance or fanout limit is broken after
placement. Note that 553 output ports have no slew limit, so repair leaves
their drivers alone (out_data[416] reaches 204 ps).

The worst setup paths after placement, from ``6_place_paths.rpt``::

     81.5  u_engine[3].u_loop.loop_key[4]/QN   u_engine[3].u_loop.loop_key[14]/D
     82.8  u_engine[3].u_loop.current/QN       u_engine[3].u_loop.loop_key[11]/D
     84.5  rst_core_n                          in_ready
     85.9  u_engine[0].u_loop.loop_key[6]/QN   u_engine[0].u_loop.loop_key[4]/D
     88.9  u_engine[2].u_extract.u_program.u_macro/rd_out[4]  u_engine[2].u_extract.write_ending[0]/D
     90.9  rst_core_n                          out_valid
     93.9  u_engine[3].u_loop.loop_cursor[0]/QN  u_engine[3].u_loop.loop_key[13]/D
     95.3  u_engine[0].u_extract.write_register/QN  u_engine[0].u_extract.containers[31].value[2]/D
     97.2  u_engine[2].u_loop.loop_packet_limit[2]/QN  u_engine[2].u_loop.record_ending[0]/D

The transition loop leads (loop_key, loop_cursor and the head select back to
loop_key), then the reset feed-through to in_ready and out_valid and the
extract program's read data into the ending logic. The loop's 80 ps is little
for a path that the clock tree and routing will still lengthen.

Three earlier passes on the same day's RTL, a few edits apart, ended between
+47.7 and +80.5 ps, once with the CSR counter carry (u_csr.events[4] to
u_csr.counter[4].count[30]) in the lead. Single runs should not be read
closer than about 30 ps.

Scan
----

All 23,260 flops outside the TAP became SDFH flops. The eight chains hold
2,907 or 2,908 flops each, stitched in a serpentine order over 10.8 um bands,
with 7,200 to 10,000 um of links per chain. Chains 0 to 2 end in the AXI
slave's clk_cfg flops after their clk_core part, with one lockup latch on
clk_core at the change. No chain ends on a synchronizer's first stage.
scan_en drives 6 trunk buffers, 61 second-level buffers and 727 leaf buffers
of 32 loads each. The chain list is ``prs_scan_chains.json`` in the flow's
build folder.

Stage times
-----------

On four threads: floorplan 2 s, power grid 2 s, scan swap 1 s, global
placement 27 s, scan stitch 3 s, placement 33 s. Synthesis before them takes
about a minute.

Checks
------

``make floorplan_check`` passed all 25 items: outline, utilization over the L,
the notch (no cells, rows or grid, a placement blockage and an obstruction on
M1 to M9), pins by interface and edge, macro orientation and quadrant, no
signal layer above M7, and the chains. ``make floorplan_check_bad_case`` failed
the small bad layout in tests/cases on 17 items, as it must. Every placed cell
lies within 25 um of a tap in its own row.

``make power_sources`` wrote 95 feed points under 10 VDD and 9 VSS bumps. Six
bumps over the notch are left to the neighbouring bumps.

Not checked yet: the sign-off command's early run (constraints and taps),
hold, the clock tree, routing and IR drop. The macros have a typical view
only, so timing into and out of them is an estimate.
