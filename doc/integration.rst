Integration notes for the prs parser block
==========================================

``prs`` is one flat ASAP7 block, an L inside a 274.32 um square whose
south-east quadrant is left to the chip. The datapath runs on clk_core at
900 MHz, the AXI4-Lite slave on clk_cfg at half that rate and the test access
port on tck. The chip gives the block its clocks, one reset per domain and
its supply from the bump array, and for test the tester clock, the scan
controls and the TAP. Port formats and registers are in the interface
document, and the reasons behind the floorplan and the clocking in the
specification.

The measured figures in these notes come from the whole sign-off run
signoff_3 in the runs table.

Outline and pins
----------------

The bounding box is 274.32 um square (75,251 um2) with its origin at the
lower-left corner. The block occupies the L of three quarters of it
(56,439 um2), and the notch is the quadrant from (137.16, 0) to
(274.32, 137.16) um.

Pins are grouped by interface on a fixed range of one edge and spread evenly
over it in bus order. Pins on the north and south edges are on M5, those on
the west and east edges on M4. Each port has a BUFx4 next to its pin.

.. list-table:: Pins of the signoff_3 layout
   :header-rows: 1

   * - ports
     - pins
     - edge
     - range along the edge (um)
     - layer
   * - clk_core, clk_cfg, rst_core_n
     - 3
     - north
     - 2.74 to 12.34 from the west end
     - M5
   * - head input (in_*, in_ready included)
     - 533
     - north
     - 15.09 to 192.02 from the west end
     - M5
   * - header vector (out_*, out_ready included)
     - 550
     - west
     - 68.58 to 256.49 from the south end
     - M4
   * - AXI4-Lite (cfg_*) and rst_cfg_n
     - 115
     - south, under the west leg
     - 13.72 to 123.44 from the west end
     - M5
   * - tck, tms, tdi, tdo, trst_n, scan_en, test_mode, scan_in[7:0],
       scan_out[7:0]
     - 23
     - east, beside the north leg
     - 141.27 to 157.73 from the south end
     - M4

That makes 1,224 signal pins. The test pins sit just above the notch, since
the east edge of the north leg starts at 137.16 um. Signals are routed on M2
to M7 and the power grid uses M1, M2 and M5 to M9, so the abstract obstructs
all metal layers over the block and the chip routes nothing across it.

The notch
---------

The notch is chip area. The specification plans the ingress buffer's
free-list logic there, and the block keeps out of it completely:

- a hard placement blockage covers the quadrant, and it holds no rows,
- routing obstructions on M1 to M9 and the pad layer cover it up to
  137.025 um, half a row below its top edge,
- no power grid, cell or wire of the block lies in it.

The obstructions stop short because the M1 and M2 rails of the block's row
just above the notch lie on its top edge. Shapes that the chip puts in the
notch must keep the usual spacing from those rails. The bumps over the notch
feed the neighbour, and the block takes no supply from them.

Note that the abstract written from the signoff_3 layout gives the full square
as its size and obstructs the whole square on every layer, the notch
included. A chip tool that reads it sees the notch as blocked, so the
neighbour has to be placed against the GDS, or the notch cut out of the
abstract's obstructions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func and mbist
     - shift
     - insertion at SS, TT, FF (signoff_3)
   * - clk_core
     - 900 MHz (1.111 ns) from the chip's core clock tree
     - tester clock, up to 100 MHz
     - 371, 278, 227 ps
   * - clk_cfg
     - clk_core divided by 2 outside the block, rising edges aligned
     - equal to clk_core, the chip's divider bypassed
     - 371, 273, 217 ps
   * - tck
     - up to 50 MHz, asynchronous to both
     - as in func
     - 104, 74, 57 ps

The insertion figures are the mean clock arrival at the block's port
registers as the sign-off clock check reported them, and the timing models
carry them. Inside the block clk_cfg is balanced to clk_core within 10 ps at
all three corners. The spread at the clk_core port registers was 25.9 ps at
SS in signoff_3.

The constraints define clk_cfg as clk_core divided by 2, and paths between
the two domains are timed flop to flop without synchronizers. The arrival at
the clk_cfg pin may therefore differ from clk_core's by at most 20 ps either
way, at each corner. The block's constraints add those 20 ps to the setup
and hold uncertainty between the two clocks.

In shift the chip must bypass its divider, so that clk_cfg is the tester
clock itself. With a divided clk_cfg, the clk_cfg flops behind the lockup
latches of chains 0 to 2 would take every other bit only.

Hold inside the block kept at least 6.5 ps at FF in signoff_3, for the few
ps that flat timing at the chip reads worse than the block alone. The chip's
tree should meet the block's clock pins so that the ports between the block
and its neighbours keep their budgets (section Port timing).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - kind
     - the chip provides
   * - rst_core_n
     - clk_core
     - synchronous, active low
     - the output of its reset synchronizer on clk_core, low for at least
       one cycle with the clock running
   * - rst_cfg_n
     - clk_cfg
     - synchronous, active low
     - the output of its reset synchronizer on clk_cfg, low for at least one
       cycle with the clock running
   * - trst_n
     - none
     - asynchronous, active low
     - a release with tms held high

rst_core_n and rst_cfg_n may be asserted alone or together, and neither needs
a sequence against the other. Software must wait four clk_cfg cycles after
the release of rst_core_n before its first access, because an earlier access
gets SLVERR or is served (interface document, section Resets). rst_core_n
also gates in_ready and out_valid through one AND gate, so it has a timed
path to both outputs. The extract programs are SRAM and are not reset, so
software writes all words that a valid row can select.

trst_n resets only the TAP. tms must be high while trst_n is released, so
that the TAP stays in Test-Logic-Reset whichever tck edge first sees the
release. A chip that does not use the TAP can hold trst_n low.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - in_* inputs, in_ready
     - clk_core
     - 500 ps of the 1,111 ps period
   * - out_* outputs, out_ready
     - clk_core
     - 555 ps
   * - cfg_*
     - clk_cfg
     - 1,000 ps of the 2,222 ps period
   * - rst_core_n
     - clk_core
     - 280 ps
   * - rst_cfg_n
     - clk_cfg
     - 560 ps
   * - tms, tdi
     - tck, falling edge
     - 4 ns
   * - tdo
     - tck, rising edge
     - 4 ns
   * - scan_in, scan_out
     - clk_core
     - 4 ns of the 10 ns tester cycle in shift, 500 ps in func and mbist
   * - scan_en, test_mode
     - none
     - constant in each mode, changed a whole tester cycle before use
   * - trst_n
     - none
     - untimed outside, and inside the release reaches all TAP flops within
       5 ns

Budgets count from the mean clock arrival at the block's registers. The
minimum delay outside is 0 ps on all ports. Inputs are assumed driven by a
BUFx2, and outputs see 10 fF at the block's edge.

.. list-table:: Worst slack in signoff_3 (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func and mbist
     - +52.8
     - +132.7
     - +153.6
   * - setup, shift
     - +689.6
     - +837.1
     - +917.1
   * - hold, all modes
     - +27.3
     - +16.3
     - +6.5

The worst setup path at SS is the transition loop inside engine 3. At TT and
FF it is the feed-through from rst_core_n to out_valid, which had +95.5 ps
at SS in signoff_3.

Power
-----

The block is fed from the chip's bump array at 50 um pitch, VDD and VSS
alternating in a checkerboard. The first bump centre is a VDD bump at
(25, 25) um from the block's lower-left corner, and the others follow at
50 um in x and y. The M9 mesh is aligned to that grid, so the block must be
placed unmirrored with its origin on it. A mirrored or shifted block puts its
straps off the pads.

.. list-table:: Bumps over the bounding box, by centre (um)
   :header-rows: 1
   :stub-columns: 1

   * - y / x
     - 25
     - 75
     - 125
     - 175
     - 225
   * - 225
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
     - (VSS)
     - (VDD)
   * - 75
     - VSS
     - VDD
     - VSS
     - (VDD)
     - (VSS)
   * - 25
     - VDD
     - VSS
     - VDD
     - (VSS)
     - (VDD)

Bumps in parentheses lie over the notch and feed the neighbour. The block
takes its supply from the other 19, ten VDD and nine VSS. Each bump lands on
a pad about 25 um across, and the feed points are the M9 straps of the pad's
net under it. The M9 straps are 2 um wide and alternate between VDD and VSS
at 3 um, so a pad covers about four straps of its own net. The analysis fed
the grid at five points along each of those strap segments, 220 points for
VDD and 205 for VSS.

The block's share of the chip's IR budget is 3% of the supply on each rail at
1.25 times the power-virus power, measured from ideal supplies at the feed
points. Static drop scales with current, so the share is 2.4% at the virus
power itself. The chip's network up to the bumps takes the rest of the chip's
budget.

.. list-table:: Static IR drop in signoff_3
   :header-rows: 1

   * - power
     - VDD
     - VSS
     - limit
   * - virus power, 53.3 mW
     - 1.30% (8.16 mV)
     - 0.98% (6.2 mV)
     - 2.4%
   * - 1.25 times the virus power
     - 1.62%
     - 1.23%
     - 3%

The first row is the sign-off IR check, the second the IR maps. The worst VDD
drop sits at engine 0's extract program, next to the notch's top edge,
where the nearest bumps feed the neighbour. The virus power is the mean over
the bench's steady window, and 26.7 mW of it is the macros' power from views
scaled to the specification's 3.5 and 0.8 mW. The standard cells drew
26.7 mW under the virus and 21.2 mW under the sustained workload in
signoff_3.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en, test_mode
     - what the chip must do
   * - func
     - clk_core 900 MHz, clk_cfg divided by 2, tck up to 50 MHz
     - 0, 0
     - Release the resets, program the block over AXI4-Lite and run
       traffic. Keep the TAP idle or trst_n low.
   * - shift
     - tester clock up to 100 MHz on clk_core, clk_cfg equal to it
     - 1, 1
     - Bypass the clock divider, keep the scan_in and scan_out paths outside
       the block within 4 ns, and shift 2,908 cycles per load.
   * - mbist
     - as func
     - 0, 0
     - Start the run through the TAP, keep taking header vectors until the
       block has drained, poll for done, then rewrite the extract programs.

Capture cycles (scan_en at 0, test_mode at 1) are not a mode of their own in
the constraints and were not timed apart from func.

Scan
----

All flops except the TAP's are scan flops. The flops were stitched by
location after the first global placement into eight chains of balanced
length, from scan_in[i] to scan_out[i]. A chain that passes from clk_core
flops to clk_cfg flops holds a lockup latch at that point.

.. list-table:: Scan chains of signoff_3
   :header-rows: 1

   * - chains
     - flops each
     - clocks
     - lockup latches
     - data at scan_out
   * - 0 to 2
     - 2,908
     - clk_core, clk_cfg
     - one each (scan_lockup_0 to scan_lockup_2)
     - as shifted in
   * - 3
     - 2,908
     - clk_core
     - none
     - as shifted in
   * - 4 to 7
     - 2,907
     - clk_core
     - none
     - inverted

That is 23,260 scan flops. The scan shift check on the final netlist of
signoff_3 passed 256 bits through each chain with these lengths and
inversions. The chain list in the hand-off gives the order of the flops in
each chain. scan_en and test_mode must be 0 in operation and during memory
BIST, and test_mode holds the clock gates open.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine on tck and resets on trst_n. It
serves identification and memory BIST only and has no boundary-scan
register, so EXTEST and SAMPLE/PRELOAD are not implemented and select
BYPASS. tdo changes on the falling edge of tck and is 0, not released,
outside Shift-IR and Shift-DR. A chip that shares tdo with other TAPs must
select it outside the block.

The instruction register has 4 bits, captures 0001 and holds IDCODE after
trst_n or Test-Logic-Reset. Registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - bits
     - captures
   * - 0001
     - IDCODE
     - identification
     - 32
     - 0x0A510001
   * - 1000
     - MBIST_START
     - BIST start request
     - 1
     - the present request. Update-DR sets the request to the shifted bit.
   * - 1001
     - MBIST_STATUS
     - BIST status
     - 16
     - [0] done, [1] any macro failed, [15:2] one fail bit per macro, all
       zero while done is 0
   * - 1111 and all others
     - BYPASS
     - bypass
     - 1
     - 0

The IDCODE value decodes as version 0, part number 0xA510 and manufacturer
code 0. The fail bits are in macro order: bits 2 to 9 are the low and high
head SRAMs of engines 0 to 3 (engine 0 low at bit 2), bits 10 to 13 the
extract programs of engines 0 to 3, and bits 14 and 15 the low and high
output FIFO SRAMs.

Memory BIST
-----------

A run tests all 14 macros at once with March C- at 900 MHz, first with solid
words and then with alternating bits. The chip runs it through the TAP:

1. With trst_n high, load MBIST_START and shift a 1 through Update-DR. A
   rising edge of the request starts a run, so after an earlier run shift a 0
   first.
2. The block drains. in_ready drops at the next head boundary and the heads
   in flight are parsed and delivered, so the chip must keep taking header
   vectors. The run then starts, with in_ready and out_valid low, and extract
   program accesses over AXI4-Lite get SLVERR until it ends.
3. Load MBIST_STATUS and repeat Capture-DR and Shift-DR until bit 0 (done)
   reads 1. done reaches tck through a two-flop synchronizer.
4. Read bit 1 and bits 15:2 from the same capture.
5. Rewrite the extract programs over AXI4-Lite and clear
   STATUS.PROGRAMS_LOST by writing 1. Rules and start entries are flops and
   are kept.

trst_n does not stop a run. rst_core_n stops it and clears done and the fail
bits.

A run takes 1,287 clk_core cycles from the drained block to in_ready rising,
about 1.43 us at 900 MHz, as the bench run mbist measured it in signoff_3 on
the RTL and on both netlists. The figure follows from the sequencer. March
C- has six elements with one, two, two, two, two and one operation per word,
so ten operations on each of 64 words take 640 cycles per background and
1,280 for both. The sequencer adds a few cycles to leave the drain and to
collect the last reads into the fail bits. The drain before the run depends
on the traffic and on out_ready, and the TAP accesses add their own tck
cycles.

Hand-off files
--------------

``make handoff`` writes the hand-off into build/handoff/, with a manifest
that lists the files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - GDS
     - the routed layout with the cells merged
   * - abstract LEF
     - outline, signal pins, VDD and VSS on the grid, obstructions
   * - Liberty
     - timing models, func at SS, TT and FF, shift at SS and FF
   * - netlist
     - final netlist without the cells that have no signal pin (fill, taps)
   * - SPEF
     - sign-off's parasitics, one file per corner
   * - SDC
     - constraints of func, shift and mbist, written flat in ps and fF
   * - power-virus activity
     - switching of the virus run on the final netlist over the bench's
       steady window (6,545.5 to 8,320.8 ns in signoff_3)
   * - IR maps
     - static drop of VDD and VSS at 1.25 times the virus power
   * - timing summary
     - sign-off timing results by mode and corner
   * - scan chain list
     - the flops of each chain in order

The mbist constraints are the func constraints whole, so the func models
serve mbist too. The models were written from constraints without the
driving cells, because a driving cell on a clock port would enter every arc
of the model, and the chip's own drivers then set the input transitions.

The models and figures have these limits:

- The SRAM macros have a typical-only timing view that serves every corner,
  derated by 10% in place of 5%. Paths through the SRAMs are estimates.
- Macro power rests on views scaled to the specification's 3.5 and 0.8 mW,
  so the power and IR figures are estimates.
- One set of RC rules served the slow and the fast corner in sign-off.
- The activity comes from a simulation without cell delays, so glitch power
  is left out.
- Equivalence with the RTL was proved with scan_en and test_mode at 0, and
  scan_out was not compared.
